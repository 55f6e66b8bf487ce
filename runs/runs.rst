==============================
Boxtel-BIN implementation runs
==============================

1. Runs
=======

Every run that decided something is listed below with the stage it reached.
Slack is at the SS corner (0.63 V, 100 C) with 5% derates, 38 ps setup
uncertainty and ideal clocks until a clock tree exists. Area is the placed
standard-cell and macro area, or the standard-cell area of the top's spine.
A dash means the stage did not produce the figure. A commit marked with an
asterisk ran with changes in the working tree that the following commits hold;
'draft' marks a run of a script that was never committed.

================  ========  ==========  =========  ========  ======  ========  =====  ===============  ==========================
Run               Commit    Stage       WNS (ps)   TNS (ns)  Hold    Overflow  DRC    Area (um2)       Record
================  ========  ==========  =========  ========  ======  ========  =====  ===============  ==========================
slice-place-1     69ff44f   placement   -490.3     -1,464    --      --        --     15,673 (53.4%)   `slice_place_1.rst`_
slice-place-2     3a9ae7d   placement   +6.9       0.0       --      --        --     13,515 (53.0%)   `slice_place_2.rst`_
slice-place-3     e34271d   placement   +8.3       0.0       --      --        --     13,603 (53.0%)   `slice_place_3.rst`_
slice-cts-1       3a9ae7d   global rt.  -137.1     -11,256   -5.2    0         --     57% after tree   `slice_cts_1.rst`_
slice-cts-2       aee3ef1*  clock tree  -89.4      -10.3     +4.6    --        --     14,338 (56%)     `slice_cts_2.rst`_
slice-route-1     f48805e   global rt.  -53.3      -3.93     -9.7    0         --     14,321 (56%)     `slice_route_1.rst`_
top-place-1       aee3ef1*  placement   -4.6       -0.005    --      --        --     4,413 (spine)    `top_place_1.rst`_
top-cts-1         aee3ef1*  clock tree  +3.7       0.0       +7.8    --        --     5,058 (spine)    `top_cts_1.rst`_
top-route-1       aee3ef1*  det. rt.    -12.3      -0.029    -8.1    0         162    6,311 (spine)    `top_route_1.rst`_
top-route-2       e350278*  global rt.  -100.9     -16.2     -10.5   0         --     5,050 (spine)    `top_route_2.rst`_
top-grt-3         53b0f6b   global rt.  -253.5     -16.9     -54.4   0         --     stopped in hold  `top_grt_3.rst`_
slice-route-2     ecb78c4   det. rt.    -43.9      -1.83     -11.1   0         0      14,419 (56%)     `slice_route_2.rst`_
top-route-3       f066a51   det. rt.    -108.6     -0.645    -21.8   0         3      5,010 (spine)    `top_route_3.rst`_
slice-so-part-1   ecb78c4   sign-off    -49.3      -2.90     -7.9    0         0      14,339 (56.5%)   `signoff_part_1.rst`_
top-so-part-1     f066a51   sign-off    -110.1     -0.222    -21.8   0         3      4,941 (spine)    `signoff_part_1.rst`_
slice-so-1        ecb78c4   sign-off    -49.3      -2.90     -7.9    0         0      14,339 (56.5%)   `signoff_part_1.rst`_
top-route-4       c192f11   det. rt.    -77.8      -0.205    -6.8    0         0      4,882 (spine)    `top_route_4.rst`_
slice-eco-1       c3c1980   repair      -9.2       -0.099    -11.1   --        --     not finished     `slice_eco_1.rst`_
slice-so-2        7c63b14   sign-off    -49.3      -2.90     -7.9    0         0      14,339 (56.5%)   `signoff_2.rst`_
top-so-1          175068d   sign-off    +47.2      0.0       -6.8    0         86     4,814 (spine)    `signoff_2.rst`_
top-grt-5         88df015   global rt.  -1.0       -0.001    +7.5    0         --     trunk at 3x      `top_grt_5.rst`_
top-pdn-1         ed234fc   ir only     --         --        --      --        --     1.77/1.84% drop  `top_pdn_1.rst`_
slice-cts-3       7bd3b8a*  clock tree  +3.0       0.0       +8.4    --        --     55% (trial)      `slice_cts_3.rst`_
top-grt-6         a644596*  global rt.  +1.4       0.0       +8.0    0         --     pins 305-316 ps  `top_grt_6.rst`_
slice-route-3     82c07ae*  repair      +10.2      0.0       +7.8    0         0      13,913 (55%)     `slice_route_3.rst`_
top-route-5       82cc5a5   global rt.  +8.1       0.0       +8.3    0         --     det. rt. lost    `top_route_5.rst`_
slice-so-3        7bd3b8a   sign-off    -16.4      --        -3.2    0         0      13,828 (54.5%)   `signoff_3.rst`_
slice-so-5        b18deb7   sign-off    +7.9       0.0       +7.6    0         0      13,834 (54.5%)   `signoff_3.rst`_
top-route-6       82b4a8f   global rt.  +8.1       0.0       +5.1    0         --     4,945 (spine)    `top_route_6.rst`_
slice-route-4     82b4a8f*  repair      +10.2      0.0       +7.8    0         0      13,913 (55%)     `slice_route_4.rst`_
top-so-2          7f29980*  sign-off    met        0.0       -29.2   0         --     stopped          `signoff_4.rst`_
slice-route-5     7745fd0   repair      +10.2      0.0       +7.8    0         0      13,913 (55%)     `slice_route_5.rst`_
slice-so-6        d5fb402   sign-off    +7.9       0.0       +7.6    0         0      13,834 (54.5%)   `signoff_4.rst`_
top-route-7       d5fb402*  det. rt.    +32.2      0.0       -29.2   0         0      repair open      `top_route_7.rst`_
top-eco-1         2b10695   repair      -274.8     -17.5     +0.8    0         0      discarded        `top_eco_1.rst`_
top-eco-2         691eb92   repair      +33.9      0.0       +6.5    0         0      slew 6/2/2 pins  `top_eco_1.rst`_
trunk-width-1     2b10695*  trial       --         --        --      --        63     pins 370-380 ps  `top_eco_1.rst`_
top-eco-3         draft     repair      --         --        --      --        1.13M  stopped          `top_eco_1.rst`_
top-so-3          691eb92   sign-off    +39.8      0.0       -3.3    0         0      4,893 (spine)    `signoff_5.rst`_
top-touchup-1     3843336   repair      +33.9      0.0       +10.0   0         0      slew 0/0 SS/FF   `top_touchup_1.rst`_
top-so-4          3843336   sign-off    +40.2      0.0       +10.0   0         0      4,914 (spine)    `signoff_6.rst`_
top-so-5          fdbbd39   sign-off    +40.2      0.0       +10.0   0         0      OPEN: mutants    `signoff_6.rst`_
make-signoff-1    cc561b3   stopped     --         --        --      --        --     out of memory    `make_signoff_2.rst`_
make-signoff-2    cc561b3   sign-off    -43.0      -3.434    +10.0   0         0      FAIL (top)       `make_signoff_2.rst`_
top-touchup-2     bdceab3*  repair      +84.9      0.0       +7.7    0         0      slew 0/0 SS/FF   `make_signoff_2.rst`_
top-so-6          bdceab3   sign-off    +65.6      0.0       +7.7    0         0      FAIL: record     `make_signoff_2.rst`_
top-so-7          bdceab3   stopped     --         --        --      --        --     out of memory    `make_signoff_2.rst`_
top-so-8          53de28f   stopped     --         --        --      --        --     machine lost     `make_signoff_3.rst`_
make-signoff-3    28b71e6   sign-off    +65.6      0.0       +7.7    0         0      FAIL: record     `make_signoff_3.rst`_
slice-util-1      draft     placement   +5.8       0.0       --      --        --     52.08% (trial)   `slice_util_1.rst`_
slice-util-2      draft     placement   -5.8       -0.008    --      --        --     52.89% (trial)   `slice_util_1.rst`_
top-so-9          3477e7e   sign-off    +65.6      0.0       +7.7    0         0      OPEN: mutants    `make_signoff_3.rst`_
make-signoff-4    e0f1b73   sign-off    +27.2      0.0       +10.0   0         6      FAIL: routing    `make_signoff_4.rst`_
ndr-spacing-1     draft     repair      --         --        --      0         2      trial            `make_signoff_4.rst`_
ndr-spacing-2     draft     repair      --         --        --      0         0      trial            `make_signoff_4.rst`_
top-spacing-1     draft     repair      -4.6       -0.012    -22.1   0         0      trial            `make_signoff_4.rst`_
top-grt-7         c4bbe17   global      +11.7      0.0       +6.7    0         --     --               `make_signoff_4.rst`_
make-signoff-5    2fe92a0   sign-off    +19.2      0.0       +10.0   0         12     FAIL: routing    `make_signoff_5.rst`_
make-signoff-6    e75479a*  sign-off    +47.1      0.0       +10.0   0         0      OPEN: mutants    `make_signoff_6.rst`_
clock-trace-6     25358cc   sign-off    --         --        --      --        --     trace            `make_signoff_7.rst`_
ms4-cts           e0f1b73   clock tree  --         --        --      --        --     tree only        `make_signoff_7.rst`_
slice-tree-1      draft     clock tree  --         --        --      --        --     5 variants       `make_signoff_7.rst`_
make-signoff-7    362aefc   sign-off    +44.6      0.0       +10.0   0         0      OPEN: mutants    `make_signoff_7.rst`_
clock-trace-7     25358cc   sign-off    --         --        --      --        --     trace            `make_signoff_7.rst`_
================  ========  ==========  =========  ========  ======  ========  =====  ===============  ==========================

.. _slice_place_1.rst: slice_place_1.rst
.. _slice_place_2.rst: slice_place_2.rst
.. _slice_place_3.rst: slice_place_3.rst
.. _slice_cts_1.rst: slice_cts_1.rst
.. _slice_cts_2.rst: slice_cts_2.rst
.. _slice_route_1.rst: slice_route_1.rst
.. _top_place_1.rst: top_place_1.rst
.. _top_cts_1.rst: top_cts_1.rst
.. _top_route_1.rst: top_route_1.rst
.. _top_route_2.rst: top_route_2.rst
.. _top_grt_3.rst: top_grt_3.rst
.. _slice_route_2.rst: slice_route_2.rst
.. _top_route_3.rst: top_route_3.rst
.. _signoff_part_1.rst: signoff_part_1.rst
.. _top_route_4.rst: top_route_4.rst
.. _slice_eco_1.rst: slice_eco_1.rst
.. _signoff_2.rst: signoff_2.rst
.. _top_grt_5.rst: top_grt_5.rst
.. _top_pdn_1.rst: top_pdn_1.rst
.. _slice_cts_3.rst: slice_cts_3.rst
.. _top_grt_6.rst: top_grt_6.rst
.. _slice_route_3.rst: slice_route_3.rst
.. _top_route_5.rst: top_route_5.rst
.. _signoff_3.rst: signoff_3.rst
.. _top_route_6.rst: top_route_6.rst
.. _slice_route_4.rst: slice_route_4.rst
.. _signoff_4.rst: signoff_4.rst
.. _slice_route_5.rst: slice_route_5.rst
.. _top_route_7.rst: top_route_7.rst
.. _top_eco_1.rst: top_eco_1.rst
.. _signoff_5.rst: signoff_5.rst
.. _top_touchup_1.rst: top_touchup_1.rst
.. _signoff_6.rst: signoff_6.rst
.. _make_signoff_2.rst: make_signoff_2.rst
.. _make_signoff_3.rst: make_signoff_3.rst
.. _make_signoff_4.rst: make_signoff_4.rst
.. _make_signoff_5.rst: make_signoff_5.rst
.. _make_signoff_6.rst: make_signoff_6.rst
.. _make_signoff_7.rst: make_signoff_7.rst
.. _slice_util_1.rst: slice_util_1.rst
