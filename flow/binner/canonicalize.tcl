# ---------------------------------------------------------------------------
# canonicalize.tcl  Parameter-free slice instances in the top netlist
# ---------------------------------------------------------------------------

# Slice instance parameters
# slang leaves the slice's parameters, local ones included, on the black-box
# instances. The hardened slice has none, and OpenSTA cannot read a
# parameterized instance, so every parameter is dropped here.
set dump [tee -q -s result.string dump t:binner_slice]
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  setparam -unset $name t:binner_slice
}
