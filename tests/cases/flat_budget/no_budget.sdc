# Bad input for the input-budget bound of scripts/flat_timing.tcl: no least
# input delay on the partition's functional inputs, so the check cannot find
# its bound and must fail (runs/checks_fail_once.rst).
set_input_delay {*}$dsp -max 545 $channel_inputs
