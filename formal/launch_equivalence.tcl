# Original against mutated sequencer, with the long FIR behind both.
# Run by launch_proof.sh from the repository root with WORK set.
set work $::env(WORK)
set extra {}
if {[info exists ::env(ANY_STROBE)]} {
  set extra {-D ANY_STROBE}
}
set fir_files {rtl/long_fir.sv rtl/fir_lane.sv rtl/sram_1p_128x64.sv rtl/sram_1r1w_32x46.sv
               macros/fakeram7_128x64.v macros/fakeregfile_32x46.v formal/sequencer_fir.sv}

# The macro models return X for a read of the word being written. Both sides
# get 0 there, because an X drawn apart on the two sides is no difference of
# the design.
proc side {name defines sequencer} {
  global fir_files extra
  yosys read_slang {*}$defines {*}$extra --top sequencer_fir $sequencer {*}$fir_files
  yosys hierarchy -top sequencer_fir
  yosys proc
  yosys flatten
  yosys chformal -lower
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys setundef -zero
  yosys rename sequencer_fir $name
  yosys design -stash $name
}

side gold {} rtl/channel_sequencer.sv
side gate {-D MUTANT} $work/channel_sequencer_mutant.sv

# Matched signals, launch and halt aside
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make -blacklist formal/launch_blacklist.txt gold gate equiv
yosys hierarchy -top equiv
yosys opt_clean
yosys equiv_simple -seq 2
yosys equiv_struct
yosys equiv_simple -seq 2
yosys equiv_induct -set-assumes -seq 1
yosys equiv_status -assert
