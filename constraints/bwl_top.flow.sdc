# bwl_top, place and route with functional clocks and scan_en free

set_units -time ps -capacitance fF

# Clocks
set dsp_period 909
set reg_period 20000
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at our own registers.
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set reg [at_mean_arrival clk_reg]

# ADC samples on clk_dsp, west edge
set_input_delay {*}$dsp -min 0 [get_ports adc_data*]
set_input_delay {*}$dsp -max 360 [get_ports adc_data*]

# Acquisition output on clk_dsp, east edge
set_output_delay {*}$dsp -min 0 [get_ports {acq_data* acq_valid*}]
set_output_delay {*}$dsp -max 450 [get_ports {acq_data* acq_valid*}]

# Register port on clk_reg, south edge
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -max 8000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_err reg_rdata*}]
set_output_delay {*}$reg -max 8000 [get_ports {reg_ack reg_err reg_rdata*}]

# Scan at 20% of the period, chains 0 to 16, 18 and 19 on clk_dsp and 17 on clk_reg
set dsp_chain_in {scan_en}
set dsp_chain_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 18 19} {
    lappend dsp_chain_in "scan_in\[$chain\]"
    lappend dsp_chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$dsp -min 0 [get_ports $dsp_chain_in]
set_input_delay {*}$dsp -max [expr {0.2 * $dsp_period}] [get_ports $dsp_chain_in]
set_output_delay {*}$dsp -min 0 [get_ports $dsp_chain_out]
set_output_delay {*}$dsp -max [expr {0.2 * $dsp_period}] [get_ports $dsp_chain_out]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[17]}]
set_input_delay {*}$reg -max [expr {0.2 * $reg_period}] [get_ports {scan_in[17]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[17]}]
set_output_delay {*}$reg -max [expr {0.2 * $reg_period}] [get_ports {scan_out[17]}]

# scan_en is left free so that the shift paths through the scan muxes get hold
# repair here. Sign-off holds scan_en in both of its modes and times shift at
# 10 ns, so we cut the setup checks from scan_en, which would otherwise be
# held to this functional clock.
set_false_path -setup -from [get_ports scan_en]

# Asynchronous resets
# Both resets assert asynchronously and are released through reset
# synchronizers, so they have no input delay. We bound them to 909 ps, one
# functional clk_dsp period, to keep the nets short, and drop their hold and
# removal checks.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_reg_n}]

# Crossings between clk_dsp and clk_reg
# Every crossing is a four-phase level handshake. The request or acknowledge
# passes a two-flop synchronizer, and its data is loaded at least one cycle
# before it rises and stays stable until the handshake ends. We bound every
# crossing path to 909 ps from the launching clock pin, so the data settles
# before its request or acknowledge is launched. The hold checks are dropped,
# as they have no meaning between asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_reg]

# Partition boundary
# Flat timing read up to 7 ps less hold across a partition's edge than this
# level reads on the partition's Liberty view, so the paths into a partition
# and the registers that partition outputs reach (the lanes' limiter words
# and the bridge's coefficient replies) carry 7 ps more hold uncertainty than
# the clock's own.
set boundary_hold 15
set partitions [get_cells u_channel*]
set_clock_uncertainty -hold $boundary_hold [get_pins -of_objects $partitions -filter "name == clk_dsp"]
set_clock_uncertainty -hold $boundary_hold [get_pins {gen_lane*.u_bypass_select/limiter_word*/CLK
    u_bridge/coef_ack_q*/CLK u_bridge/coef_err_q*/CLK u_bridge/coef_rdata_q*/CLK}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so they take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
