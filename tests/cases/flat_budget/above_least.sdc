# Bad input for the input-budget bound of scripts/flat_timing.tcl: a least
# input delay on the partition's functional inputs above any arrival that the
# top gives, so the check must fail (runs/checks_fail_once.rst).
set_input_delay {*}$dsp -min 60 $channel_inputs
