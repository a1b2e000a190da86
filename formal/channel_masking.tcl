# Original against mutated channel, each with its taint record.
# Run by survivor_proof.sh from the repository root with WORK and MUTANT set
# (the mutated RTL file in WORK). UNMASKED compares out_data unmasked.
source formal/gate_enables.tcl
set work $::env(WORK)
set mutant $::env(MUTANT)
set extra {}
if {[info exists ::env(UNMASKED)]} {
  set extra {-D UNMASKED}
}
set channel_files {formal/icg_enable.v macros/fakeram7_128x64.v macros/fakeregfile_32x46.v
                   macros/fakeregfile_64x64.v rtl/clock_gate.sv rtl/sram_1r1w_64x64.sv
                   rtl/sram_1r1w_32x46.sv rtl/sram_1p_128x64.sv rtl/half_band_datapath.sv
                   rtl/polyphase_decimator.sv rtl/octave_decimator.sv rtl/fir_lane.sv
                   rtl/long_fir.sv rtl/octave_interpolator.sv rtl/polyphase_interpolator.sv
                   rtl/channel_sequencer.sv rtl/bwl_channel.sv formal/channel_masking.sv}

# The macro models return X for a read of the word being written. Both sides
# get 0 there, because an X drawn apart on the two sides is no difference of
# the design.
proc side {name files} {
  global extra work
  yosys read_slang {*}$extra --top channel_masking {*}$files
  yosys hierarchy -top channel_masking
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys cd channel_masking
  gate_enables clk_dsp $work
  yosys cd
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys setundef -zero
  yosys rename channel_masking $name
  yosys design -stash $name
}

side gold $channel_files
set mutated [file tail $mutant]
side gate [lmap f $channel_files {expr {[file tail $f] eq $mutated ? $mutant : $f}}]

# Everything downstream of the three mutated registers is compared only
# through the masked copies
yosys design -copy-from gold -as gold gold
yosys cd gold
yosys tee -q -o $work/channel_cone.txt select -list w:u_channel.u_octave_interpolator.pipeline_busy w:u_channel.u_long_fir.sum_capture w:u_channel.u_long_fir.out_sample %u %u %co* w:* %i
yosys cd
set blacklist [open $work/channel_blacklist.txt w]
foreach line [split [read [open $work/channel_cone.txt]] "\n"] {
  set wire [string range $line [expr {[string first / $line] + 1}] end]
  if {$wire eq "" || [string match {$*} $wire] || [string match *taint_* $wire]
      || [string match *_masked* $wire]} {
    continue
  }
  puts $blacklist $wire
}
close $blacklist
yosys design -reset

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make -blacklist $work/channel_blacklist.txt gold gate equiv
yosys setattr -set keep 1 w:*_masked*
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
