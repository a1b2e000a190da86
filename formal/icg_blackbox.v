// Kit clock gate, left as a black box: no proof here reads a gated register
(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
