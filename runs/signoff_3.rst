=====================================================
Slice sign-off on the rebuilt slice (slice-so-3 to 5)
=====================================================

The slice of run slice-route-3 was signed off three times with
``signoff run signoff/binner_slice.toml``, in the func and shift modes.

===========  ==============================  ===========  ========================  =======
Run          Database                        Commit       Command                   Time
===========  ==============================  ===========  ========================  =======
slice-so-3   slice-route-3 before repair     7bd3b8a      -j 4                      59 min
slice-so-4   slice-route-3 after repair      82c07ae      -j 7 --record             stopped
slice-so-5   slice-route-3 after repair      b18deb7      -j 8 --record             29 min
===========  ==============================  ===========  ========================  =======

slice-so-4 and slice-so-5 judged the repaired database in its own build
folder with ``-D slice_build=build/binner_slice_eco``; slice-so-5 wrote its
figures to runs/signoff.csv.

1. Before the repair (slice-so-3)
=================================

SIGNOFF FAIL. Slack and electrical were open, and mutants, clocks and
record failed::

    fail setup/func/SS: -0.016358 ns (at least 0), g_lane[0].u_lane/write_wait_valid[0]$_SDFF_PP0_/QN to g_lane[1].u_lane/wait_data[101]$_DFFE_PP_/D; 30 of 16961 endpoints miss
    fail hold/func/FF: -0.003179 ns (at least 0), u_coverage/s4_sum_x[61]$_DFF_P_/QN to u_coverage/g_step[2].b[9]$_DFFE_PP_/SI; 7 of 16961 endpoints miss
    fail slew/func/SS: 8 pins over; worst u_slice_in/g_entry[3].u_entry_gate.u_icg/SE 0.3752 ns (at most 0.32)
    fail all: 83.333 % (at least 85), 25 of 30 caught

Clocks failed only on its stale pending row: clock slew was 29.7 ps (95.2 ps
in slice-so-2) and the register skew 70.8 ps. The mutant draw had moved with
the new RTL; survivor 13, in the live tracker's new in-flight fold, got a
bench check (release_flight_sweep, seen to fail on it), and the others are
argued in the specification, section 12.3.

2. After the repair (slice-so-5)
================================

::

    SIGNOFF PASS binner_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

slice-so-4 had the same slack and electrical results and was stopped during
its mutant run, once the new bench check was in, so that the whole run could
start again with it.

=========================  =============  =============  =============
Figure                     slice-so-2     slice-so-3     slice-so-5
=========================  =============  =============  =============
Setup at SS                -49.3 ps       -16.4 ps       +7.9 ps
Hold at FF                 -7.9 ps        -3.2 ps        +7.6 ps
Clock slew at TT           95.2 ps        29.7 ps        29.7 ps
Register clock skew        70.6 ps        70.8 ps        70.7 ps
Mean register arrival      --             233.2 ps       233.2 ps
Port skew                  --             32.2 ps        32.2 ps
Slew misses at SS          1              8              0
Mutants, all / control     26/30, 19/20   25/30, 19/20   26/30, 19/20
Static IR drop             0.35%          0.32%          0.32%
Power                      75.3 mW        75.3 mW        75.35 mW
Utilization (sign-off)     56.5%          54.5%          54.5%
DRC markers                0              0              0
=========================  =============  =============  =============

The project's own checks ran on the repaired slice where they need no top:
check-scan's shift simulation (4 of 4 chains, lengths 1983, 1983, 1983,
1984) and scan-port proof pass on its final netlist, the cell list is clean
on its synthesized netlist, routed database and final netlist, and check-area
reads 53.18% for the placement input against 53% (54.51% routed). The clock
and flat-timing checks need a routed top on the same slice and have not run.
