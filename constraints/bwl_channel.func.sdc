# bwl_channel partition, functional mode

set_units -time ps -capacitance fF

# Clock
set dsp_period 909
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift off
set_case_analysis 0 [get_ports scan_en] ;# functional mode keeps the scan enable low

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at our own registers.
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]

# Partition ports
# Every functional port is registered here and at the top, and the top's clock
# tree is balanced to our registers. The top takes 545 ps (60%) of the 909 ps
# cycle for its register's clock-to-output and the buffered wire across the
# channel to our pin, or for the wire back and its register's setup. That
# leaves 909 - 545 - 27 = 337 ps here for the pin and our first or last
# register. The shift mode keeps the same 545 ps.
set channel_inputs [get_ports {rst_n in_data* cfg_enable cfg_rate* cfg_shape* restart
    coef_req coef_write coef_addr* coef_wdata*}]
set channel_outputs [get_ports {out_data* out_valid out_run coef_ack coef_err coef_rdata*}]
# Minimum input delay from the top's real launch, as a bound. Flat timing of
# release 1.0's routed levels at FF gave the earliest data at any input pin
# of the four partitions 45.3 ps after the partition's mean register clock
# (the top's launch register clocked up to 6 ps off that mean, its
# clock-to-output of at least 34.8 ps, and the inverter that drives the pin),
# and release 1.1's gave 37.5 ps, below the 40 ps taken then. A build with
# 30 ps (commit 2b21f14) gave 27.0 ps in func and 20.1 ps in shift at FF,
# where our mean register clock is 7 ps later, from the top's own launch
# (a capture register, its clock-to-output and an inverter) with no hold
# cell of the top on the path; the top's launch moves against our
# registers from one build of its tree to the next. The partition now takes
# 10 ps, 10.1 ps below that least, and the flat-timing check of every make
# signoff (scripts/flat_timing.tcl) fails when the least arrival at any
# partition input falls below this figure in either mode at either corner
# (runs/input_budget_2.rst). With 0 ps the in_data paths carried about
# 237 ps of hold cells at SS (runs/trunk_wire_1.rst).
set_input_delay {*}$dsp -min 10 $channel_inputs
set_input_delay {*}$dsp -max 545 $channel_inputs
set_output_delay {*}$dsp -min 0 $channel_outputs
set_output_delay {*}$dsp -max 545 $channel_outputs

# Scan chains at 30% of the period, the top's 20% at its own pins plus its
# wire to ours
set_input_delay {*}$dsp -min 0 [get_ports scan_in*]
set_input_delay {*}$dsp -max [expr {0.3 * $dsp_period}] [get_ports scan_in*]
set_output_delay {*}$dsp -min 0 [get_ports scan_out*]
set_output_delay {*}$dsp -max [expr {0.3 * $dsp_period}] [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take 10%.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories
