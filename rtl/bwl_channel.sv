// Channel partition: the limiter signal chain of one channel. Every
// functional input is registered on entry and every output leaves from a
// register, so the partition's ports carry no logic. scan_en goes straight to
// the clock gates and is never registered.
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 4'b0;

  // Input registers
  logic        rst;
  logic [79:0] in_data_q;
  logic        cfg_enable_q;
  logic [2:0]  cfg_rate_q;
  logic [1:0]  cfg_shape_q;
  logic        restart_q;
  logic        coef_req_q;
  logic        coef_write_q;
  logic [7:0]  coef_addr_q;
  logic [31:0] coef_wdata_q;

  always_ff @(posedge clk_dsp) begin
    rst          <= !rst_n;
    in_data_q    <= in_data;
    cfg_enable_q <= cfg_enable;
    cfg_rate_q   <= cfg_rate;
    cfg_shape_q  <= cfg_shape;
    coef_write_q <= coef_write;
    coef_addr_q  <= coef_addr;
    coef_wdata_q <= coef_wdata;
  end

  always_ff @(posedge clk_dsp) begin
    if (rst) begin
      restart_q  <= 1'b0;
      coef_req_q <= 1'b0;
    end else begin
      restart_q  <= restart;
      coef_req_q <= coef_req;
    end
  end

  // Sequencer
  logic [7:0] phase;
  logic       running;
  logic       pending;
  logic       launch;
  logic [2:0] rate;
  logic [1:0] shape;
  logic       valid;

  channel_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk        (clk_dsp),
    .rst        (rst),
    .restart    (restart_q),
    .cfg_enable (cfg_enable_q),
    .cfg_rate   (cfg_rate_q),
    .cfg_shape  (cfg_shape_q),
    .phase      (phase),
    .running    (running),
    .pending    (pending),
    .launch     (launch),
    .rate       (rate),
    .shape      (shape),
    .valid      (valid)
  );

  // Signal chain
  logic [15:0]  decimated;
  logic [15:0]  fir_input;
  logic         fir_input_strobe;
  logic [15:0]  fir_output;
  logic         fir_output_strobe;
  logic [15:0]  interpolated;
  logic [127:0] chain_output;

  polyphase_decimator u_polyphase_decimator (
    .clk        (clk_dsp),
    .rst        (rst),
    .in_data    (in_data_q),
    .out_sample (decimated)
  );

  octave_decimator u_octave_decimator (
    .clk        (clk_dsp),
    .rst        (rst),
    .scan_en    (scan_en),
    .phase      (phase),
    .rate       (rate),
    .running    (running),
    .in_sample  (decimated),
    .out_sample (fir_input),
    .out_strobe (fir_input_strobe)
  );

  long_fir #(
    .LANES (LANES)
  ) u_long_fir (
    .clk          (clk_dsp),
    .rst          (rst),
    .running      (running),
    .launch       (launch),
    .rate         (rate),
    .shape        (shape),
    .in_sample    (fir_input),
    .in_strobe    (fir_input_strobe),
    .out_sample   (fir_output),
    .out_strobe   (fir_output_strobe),
    .coef_allowed (!running && !pending),
    .coef_req     (coef_req_q),
    .coef_write   (coef_write_q),
    .coef_addr    (coef_addr_q),
    .coef_wdata   (coef_wdata_q),
    .coef_ack     (coef_ack),
    .coef_err     (coef_err),
    .coef_rdata   (coef_rdata)
  );

  octave_interpolator u_octave_interpolator (
    .clk        (clk_dsp),
    .rst        (rst),
    .scan_en    (scan_en),
    .phase      (phase),
    .rate       (rate),
    .running    (running),
    .in_sample  (fir_output),
    .in_strobe  (fir_output_strobe),
    .out_sample (interpolated)
  );

  polyphase_interpolator u_polyphase_interpolator (
    .clk        (clk_dsp),
    .rst        (rst),
    .in_sample  (interpolated),
    .out_data   (chain_output)
  );

  // Run parity
  // It flips at the edge where the sequencer drops valid for a restart, so
  // out_run and out_valid always belong to the same run at the pins.
  logic run;

  always_ff @(posedge clk_dsp) begin
    if (rst)
      run <= 1'b0;
    else if (restart_q)
      run <= !run;
  end

  // Output registers
  always_ff @(posedge clk_dsp) begin
    if (rst) begin
      out_data  <= '0;
      out_valid <= 1'b0;
      out_run   <= 1'b0;
    end else begin
      out_data  <= chain_output;
      out_valid <= valid;
      out_run   <= run;
    end
  end

endmodule
