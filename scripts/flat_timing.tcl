# Usage: MODE=func|shift CORNER=slow|fast TOP_NETLIST=v CHANNEL_NETLIST=v [TOP_SPEF=s CHANNEL_SPEF=s] sta -exit scripts/flat_timing.tcl
#        ODB=placed.odb OUT=dir openroad -exit scripts/flat_timing.tcl   (a placed level's netlist and estimated SPEF)
# Flat timing of bwl_top with its four partitions linked from the partition's
# own netlist and parasitics. IDEAL_CLOCKS=1 before the clock tree is built.
proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

# Netlist and placement estimate of a placed level, for a run before routing
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
  foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
  foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  file mkdir $::env(OUT)
  estimate_parasitics -placement -spef_file $::env(OUT)/estimated.spef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(OUT)/netlist.v
  exit
}

suppress_msg 1212 1010
foreach name {MODE CORNER TOP_NETLIST CHANNEL_NETLIST} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner [dict get {slow SS fast FF} $::env(CORNER)]
set routed [info exists ::env(TOP_SPEF)]
foreach file [list $::env(TOP_NETLIST) $::env(CHANNEL_NETLIST) constraints/bwl_top.$mode.sdc \
    {*}[expr {$routed ? [list $::env(TOP_SPEF) $::env(CHANNEL_SPEF)] : {}}]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Libraries of the corner; the SRAMs have one view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes bwl_top]} {
  fail "link"
}

# Parasitics of each level, the partition's once per copy
if {$routed} {
  read_spef $::env(TOP_SPEF)
  foreach copy {0 1 2 3} {
    read_spef -path u_channel$copy $::env(CHANNEL_SPEF)
  }
}
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
if {!$ideal} {
  set ::clock_tree_built 1
}

# Port budgets count from the top's own registers, as in the top's sign-off,
# where the partitions are macros and stay out of the mean clock arrival.
# The flat netlist shows their 21,192 registers, which moved the reference
# 21.4 ps earlier. So once the SDC has sourced the budget helper, its
# register list drops every clock pin inside a partition.
proc partition_free_latencies {command code result operation} {
  if {[lindex $command 1] ne "/opt/signoff/sdc.tcl" || [info commands ::clock_arrival::all_latencies] ne ""} {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![string match {u_channel[0-3]/*} [sta::get_full_name $pin]]} {
          dict set kept $clock $pin $corners
        }
      }
    }
    return $kept
  }
}
trace add execution source leave partition_free_latencies
read_sdc constraints/bwl_top.$mode.sdc
trace remove execution source leave partition_free_latencies
if {[info commands ::clock_arrival::all_latencies] eq ""} {
  fail "the SDC did not source the port budget helper"
}

# The partition's memories have a typical view only, as in its own constraints
foreach macro {fakeregfile_32x46 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Every driver with a load must have parasitics; unused macro outputs have none
if {$routed} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
      if {[llength $missing] == 5} {
        fail "loaded drivers without parasitics, e.g. $missing"
      }
    }
  }
  if {[llength $missing]} {
    fail "loaded drivers without parasitics: $missing"
  }
  puts "every loaded driver has parasitics"
}

# Whole design, then the paths that cross a partition's pins
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set boundary [get_pins -quiet {u_channel*/in_data* u_channel*/out_* u_channel*/cfg_* u_channel*/restart
  u_channel*/rst_n u_channel*/coef_*}]
if {[llength $boundary] == 0} {
  fail "no partition pins found"
}
puts "\nWorst endpoints of the whole design"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
puts "\nWorst setup paths across a partition boundary"
report_checks -through $boundary -path_delay max -group_path_count 5 -format end
puts "\nWorst hold paths across a partition boundary"
report_checks -through $boundary -path_delay min -group_path_count 5 -format end
report_checks -through $boundary -path_delay max -fields {fanout cap slew} -digits 1

# The partition's input budget as a bound: the earliest data at the
# partitions' input pins against the mean clk_dsp arrival at each
# partition's own registers, in the frame of the partition's port budgets.
# The least over every pin is the partition's real minimum input delay at
# this corner, and it must not fall below the least input delay that the
# partition's constraints of this mode take (CHANNEL_SDC names another file
# for a test). Release 1.1 took 40 ps where its own top gave 37.5 ps at FF.
set channel_sdc [expr {[info exists ::env(CHANNEL_SDC)] ? $::env(CHANNEL_SDC) : "constraints/bwl_channel.$mode.sdc"}]
if {![file readable $channel_sdc]} {
  fail "cannot read $channel_sdc"
}
set file [open $channel_sdc]
set budgets [regexp -all -inline -line {^\s*set_input_delay\s+\{\*\}\$dsp\s+-min\s+(\S+)\s+\$channel_inputs\s*$} [read $file]]
close $file
if {[llength $budgets] != 2 || ![string is double -strict [lindex $budgets 1]]} {
  fail "no single least input delay on \$channel_inputs in $channel_sdc"
}
set budget [lindex $budgets 1]
set scene [lindex [sta::scenes] 0]
set means {}
dict for {pin corners} [dict get [::clock_arrival::all_latencies] clk_dsp] {
  if {[regexp {^(u_channel[0-3])/} [sta::get_full_name $pin] -> copy]} {
    dict lappend means $copy [lindex [dict values $corners] 0]
  }
}
set least {}
foreach copy [lsort [dict keys $means]] {
  set values [dict get $means $copy]
  set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
  set groups {}
  # The earliest path through each input pin: the data's arrival at the
  # top's driver of the pin, and at the first cell inside the partition
  foreach pin [get_pins -quiet "$copy/in_data* $copy/cfg_* $copy/restart $copy/rst_n $copy/coef_*"] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set outside ""
    set inside ""
    foreach point [get_property [lindex $paths 0] points] {
      set name [get_full_name [get_property $point pin]]
      if {[string match "$copy/*" $name]} {
        set inside [get_property $point arrival]
        break
      }
      set outside [get_property $point arrival]
    }
    if {$outside eq "" || $inside eq ""} {
      continue
    }
    regsub {\[.*$} [get_full_name $pin] {} group
    set group [string range $group [string length $copy/] end]
    foreach {key value} [list $group [expr {$outside - $mean}] $group,inside [expr {$inside - $mean}]] {
      if {![dict exists $groups $key] || $value < [dict get $groups $key]} {
        dict set groups $key $value
      }
    }
  }
  if {![dict size $groups]} {
    fail "no arrival at the input pins of $copy"
  }
  dict for {group value} $groups {
    if {[string match *,inside $group]} {
      continue
    }
    puts [format "boundary %s %s: register mean %.1f ps, earliest data into %s: %.1f ps after it at the top's driver, %.1f ps at the first cell inside" \
      $::env(CORNER) $copy $mean $group $value [dict get $groups $group,inside]]
    lappend least $value
  }
}
if {![llength $least]} {
  fail "no arrival at a partition input"
}
set least [tcl::mathfunc::min {*}$least]
puts [format "boundary %s: earliest data at a partition input %.1f ps after the partition's mean register clock, budget %.1f ps (%s), margin %.1f ps" \
  $::env(CORNER) $least $budget $channel_sdc [expr {$least - $budget}]]

puts ""
puts [format "%-6s %-6s %-10s %-11s %12s %12s %12s" mode corner parasitics clocks "setup (ps)" "TNS (ps)" "hold (ps)"]
puts [format "%-6s %-6s %-10s %-11s %12.1f %12.1f %12.1f" $mode $::env(CORNER) [expr {$routed ? "SPEF" : "none"}] \
  [expr {$ideal ? "ideal" : "propagated"}] \
  [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
if {$setup < 0 || $hold < 0} {
  fail "negative slack in $mode at $::env(CORNER)"
}
if {$least < $budget} {
  fail [format "earliest data at a partition input %.1f ps after the partition's mean register clock, below its least input delay of %.1f ps" $least $budget]
}
puts "PASS: flat timing $mode $::env(CORNER)"
