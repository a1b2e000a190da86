// Sequencer and long FIR of one channel, wired as in bwl_channel, with the
// FIR input stream left free. Read once as is and once with MUTANT defined
// over the mutated sequencer, as the two sides of an equivalence check.
module sequencer_fir (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_rate,
  input  logic [1:0]  cfg_shape,
  input  logic [15:0] in_sample,
  input  logic        in_strobe,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [31:0] coef_wdata,

  output logic [7:0]  phase,
  output logic        running,
  output logic        pending,
  output logic [2:0]  rate,
  output logic [1:0]  shape,
  output logic        valid,
  output logic [15:0] out_sample,
  output logic        out_strobe,
  output logic        coef_ack,
  output logic        coef_err,
  output logic [31:0] coef_rdata,
  output logic        settled,
  output logic        quiet_launch,
  output logic        launch_low
);

  logic launch;

`ifdef MUTANT
  channel_sequencer_mutant #(
`else
  channel_sequencer #(
`endif
    .LANES (3)
  ) u_sequencer (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .cfg_enable (cfg_enable),
    .cfg_rate   (cfg_rate),
    .cfg_shape  (cfg_shape),
    .phase      (phase),
    .running    (running),
    .pending    (pending),
    .launch     (launch),
    .rate       (rate),
    .shape      (shape),
    .valid      (valid)
  );

  long_fir #(
    .LANES (3)
  ) u_long_fir (
    .clk          (clk),
    .rst          (rst),
    .running      (running),
    .launch       (launch),
    .rate         (rate),
    .shape        (shape),
    .in_sample    (in_sample),
    .in_strobe    (in_strobe),
    .out_sample   (out_sample),
    .out_strobe   (out_strobe),
    .coef_allowed (!running && !pending),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_err     (coef_err),
    .coef_rdata   (coef_rdata)
  );

  // The channel never strobes the FIR input in a launch cycle (proved by
  // launch_strobe). Without this bound the two sides differ and the check
  // must fail.
`ifndef ANY_STROBE
  always_comb assume (!(launch && in_strobe));
`endif

  // Invariants, each matched against constant 1 on the other side. In the
  // original a start waits with the limiter stopped, and in the launch cycle
  // the sweep and sum pipeline of the FIR is empty. The mutant never launches.
`ifdef MUTANT
  assign settled      = 1'b1;
  assign quiet_launch = 1'b1;
  assign launch_low   = !launch;
`else
  logic sweep_idle;

  always_comb begin
    sweep_idle = 1'b1;
    for (int n = 0; n < 7; n++)
      sweep_idle &= !u_long_fir.sweep_on[n];
  end

  assign settled      = !(pending && running);
  assign quiet_launch = !launch || (sweep_idle && !u_long_fir.coef_read && !u_long_fir.sum_capture
                                    && !u_long_fir.pair_valid && !u_long_fir.total_valid
                                    && !u_long_fir.out_strobe);
  assign launch_low   = 1'b1;
`endif

endmodule
