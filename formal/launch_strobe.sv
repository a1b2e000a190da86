// One channel with its rate input held to the rates CONFIG accepts: the FIR
// input is never strobed in a launch cycle.
module launch_strobe (
  input  logic        clk_dsp,
  input  logic        rst_n,
  input  logic [79:0] in_data,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_rate,
  input  logic [1:0]  cfg_shape,
  input  logic        restart,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  input  logic        scan_en,
  input  logic [3:0]  scan_in
);

  logic         coef_ack;
  logic         coef_err;
  logic [31:0]  coef_rdata;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_run;
  logic [3:0]   scan_out;

  bwl_channel u_channel (.*);

  always_comb assert (!(u_channel.launch && u_channel.fir_input_strobe));

  // Rates 5 to 7 are refused by the register port (proved by config_rate).
  // Without this bound the check must fail.
`ifndef ANY_RATE
  always_comb begin
    assume (cfg_rate <= 3'd4);
    assert (u_channel.cfg_rate_q <= 3'd4);
    assert (u_channel.rate <= 3'd4);
  end
`endif

endmodule
