# Registers clocked by a kit clock gate become clock-enable registers on the
# free-running clock. The gate latches its enable while the clock is low, so
# at a rising edge it passes exactly the enable of the cycle that ends there.
# Run in the flattened top after opt_clean, with icg_enable.v as the gate's
# model, so that every gated clock net carries its gate's enable.
proc gate_enables {clock scratch} {
  set listing $scratch/gated_nets.txt
  yosys tee -q -o $listing select -list t:\$dff %x:+\[CLK\] w:* %i
  set nets {}
  foreach line [split [read [open $listing]] "\n"] {
    set net [string range $line [expr {[string first / $line] + 1}] end]
    if {$net ne "" && $net ne $clock} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set pattern [string map {\[ ? \] ?} $net]
    set registers "w:$pattern %co:+\[CLK\] t:\$dff %i"
    yosys tee -q -o $listing select -list {*}$registers
    set cells {}
    foreach line [split [read [open $listing]] "\n"] {
      if {$line ne ""} {
        lappend cells [string range $line [expr {[string first / $line] + 1}] end]
      }
    }
    yosys setparam -set EN_POLARITY 1'1 {*}$registers
    yosys chtype -set \$dffe {*}$registers
    foreach cell $cells {
      yosys connect -port $cell EN $net
      yosys connect -port $cell CLK $clock
    }
  }
  file delete $listing
  return [llength $nets]
}

# Called as "tcl gate_enables.tcl CLOCK SCRATCH" from an sby script
if {[info exists argv] && [llength $argv] == 2} {
  gate_enables {*}$argv
}
