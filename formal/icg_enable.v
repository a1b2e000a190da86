// Kit clock gate for the partition proofs: GCLK carries the gate's enable,
// and gate_enables.tcl turns every register behind it into a clock-enable
// register on the free-running clock
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  assign GCLK = ENA | SE;
endmodule
