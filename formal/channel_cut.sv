// Partition cut out of the top. It connects to a black box whose pins become
// ports of the proof: its inputs are compared between the two sides, and its
// outputs are free inputs. The gate side shows another word than the
// gold side whenever out_valid is low, or always with UNMASKED.
(* blackbox *)
module channel_pins (
  input  logic         rst_n,
  input  logic [79:0]  in_data,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_rate,
  input  logic [1:0]   cfg_shape,
  input  logic         restart,
  input  logic         coef_req,
  input  logic         coef_write,
  input  logic [7:0]   coef_addr,
  input  logic [31:0]  coef_wdata,
  output logic         out_valid,
  output logic         out_run,
  output logic         coef_ack,
  output logic         coef_err,
  output logic [31:0]  coef_rdata,
  output logic [127:0] word,
  output logic [127:0] stale
);
endmodule

module bwl_channel #(
  parameter int LANES = 3
) (
  input  logic         clk_dsp,
  input  logic         rst_n,
  input  logic [79:0]  in_data,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_rate,
  input  logic [1:0]   cfg_shape,
  input  logic         restart,
  input  logic         coef_req,
  input  logic         coef_write,
  input  logic [7:0]   coef_addr,
  input  logic [31:0]  coef_wdata,
  output logic         coef_ack,
  output logic         coef_err,
  output logic [31:0]  coef_rdata,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_run,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic [127:0] word;
  logic [127:0] stale;

  channel_pins u_pins (
    .rst_n      (rst_n),
    .in_data    (in_data),
    .cfg_enable (cfg_enable),
    .cfg_rate   (cfg_rate),
    .cfg_shape  (cfg_shape),
    .restart    (restart),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .out_valid  (out_valid),
    .out_run    (out_run),
    .coef_ack   (coef_ack),
    .coef_err   (coef_err),
    .coef_rdata (coef_rdata),
    .word       (word),
    .stale      (stale)
  );

  assign scan_out = 4'b0;

`ifdef GATE
`ifdef UNMASKED
  assign out_data = stale;
`else
  assign out_data = out_valid ? word : stale;
`endif
`else
  assign out_data = word;
`endif

endmodule
