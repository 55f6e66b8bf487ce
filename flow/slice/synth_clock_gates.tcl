# -----------------------------------------------------------------------------
# synth_clock_gates.tcl  Keeps the clock-gate wrappers' ICG cells
# -----------------------------------------------------------------------------

# The wrapper instantiates the kit's ICG itself, so no gate is inferred here.
# A missing ICG Liberty view would leave an empty module, hence the assertion.
select -assert-min 1 t:ICGx1_ASAP7_75t_R
setattr -set keep 1 t:ICGx1_ASAP7_75t_R
select -clear
