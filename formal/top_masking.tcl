# Two tops with their partitions cut out: the gate side's partition words
# differ from the gold side's while out_valid is low.
# Run by survivor_proof.sh from the repository root with WORK set.
set work $::env(WORK)
set extra {}
if {[info exists ::env(UNMASKED)]} {
  set extra {-D UNMASKED}
}
set top_files {formal/icg_blackbox.v macros/fakeram7_128x64.v macros/fakeregfile_32x46.v
               macros/fakeregfile_64x64.v rtl/clock_gate.sv rtl/synchronizer.sv
               rtl/reset_synchronizer.sv rtl/sram_1r1w_64x64.sv rtl/sram_1r1w_32x46.sv
               rtl/sram_1p_128x64.sv rtl/adc_capture.sv rtl/register_port.sv
               rtl/coefficient_bridge.sv rtl/bypass_select.sv rtl/deskew.sv
               rtl/sample_shifter.sv rtl/acquisition_output.sv rtl/bwl_top.sv
               formal/channel_cut.sv formal/top_masking.sv}

# The clk_dsp reset and everything the register port hands to clk_dsp are
# cut as well, so the proof holds for any reset and any clk_reg timing.
set cut_nets {u_top.rst_dsp u_top.dsp_reset_seen u_top.dsp_request u_top.dsp_operation
              u_top.dsp_channel u_top.dsp_write u_top.dsp_address u_top.dsp_wdata
              u_top.shadow_config}

proc side {name defines} {
  global top_files extra cut_nets
  yosys read_slang {*}$defines {*}$extra --top top_masking {*}$top_files
  yosys hierarchy -top top_masking
  yosys proc
  yosys flatten
  yosys expose -evert t:channel_pins
  yosys expose -input {*}[lmap n $cut_nets {string cat w:$n}]
  yosys async2sync
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys setundef -zero
  yosys rename top_masking $name
  yosys design -stash $name
}

side gold {}
side gate {-D GATE}

# Every wire downstream of the partition words is left unmatched, except
# acq_data and the masked words
yosys design -copy-from gold -as gold gold
yosys cd gold
yosys tee -q -o $work/top_cone.txt select -list w:*u_pins.word* %co* w:* %i
yosys cd
set blacklist [open $work/top_blacklist.txt w]
foreach line [split [read [open $work/top_cone.txt]] "\n"] {
  set wire [string range $line [expr {[string first / $line] + 1}] end]
  if {$wire eq "" || [string match {$*} $wire] || [string match acq_data* $wire] || [string match *_masked* $wire]
      || [string match *u_pins.* $wire]} {
    continue
  }
  puts $blacklist $wire
}
close $blacklist
yosys design -reset

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make -blacklist $work/top_blacklist.txt gold gate equiv
yosys setattr -set keep 1 w:*_masked* w:*settings_follow
yosys hierarchy -top equiv
yosys opt_clean

# Base case from a start of zeros
yosys design -save matched
yosys equiv_miter -trigger base equiv
yosys hierarchy -top base
yosys sat -verify -set-init-zero -seq 3 -prove trigger 0 base
yosys design -load matched

# Forward merges only: a backward sweep would pair the raw registers behind
# the masked copies. Two steps of induction, because memory_map keeps the
# macro models' read-write collision state in registers that have no name
# to match.
yosys equiv_struct -fwd
yosys equiv_induct -seq 2
yosys equiv_status -assert
