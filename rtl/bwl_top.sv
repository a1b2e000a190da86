// Owasco-BWL top: ADC capture, register port, four bwl_channel partitions and
// the east strip with bypass select, deskew and output registers per channel
module bwl_top (
  input  logic         clk_dsp,
  input  logic         clk_reg,
  input  logic         rst_dsp_n,
  input  logic         rst_reg_n,
  input  logic [319:0] adc_data,
  output logic [511:0] acq_data,
  output logic [3:0]   acq_valid,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic              rst_dsp;
  logic              rst_reg;
  logic              dsp_reset_seen;

  logic [319:0]      capture_data;

  logic              dsp_request;
  logic [1:0]        dsp_operation;
  logic [1:0]        dsp_channel;
  logic              dsp_write;
  logic [7:0]        dsp_address;
  logic [31:0]       dsp_wdata;
  logic [3:0][14:0]  shadow_config;
  logic              dsp_busy;
  logic              dsp_acknowledge;
  logic              dsp_error;
  logic [31:0]       dsp_rdata;

  logic [3:0]        applied_enable;
  logic [3:0][5:0]   applied_cycles;
  logic [3:0][2:0]   applied_samples;
  logic [3:0]        apply_strobe;

  logic [3:0]        lane_strobe;
  logic [3:0]        lane_enable;
  logic [3:0][5:0]   lane_cycles;
  logic [3:0][2:0]   lane_samples;

  logic [3:0]        channel_rst_n;
  logic [3:0]        cfg_enable;
  logic [3:0][2:0]   cfg_rate;
  logic [3:0][1:0]   cfg_shape;
  logic [3:0]        restart;
  logic [3:0]        coef_req;
  logic [3:0]        coef_write;
  logic [3:0][7:0]   coef_addr;
  logic [3:0][31:0]  coef_wdata;
  logic [3:0]        coef_ack;
  logic [3:0]        coef_err;
  logic [3:0][31:0]  coef_rdata;
  logic [3:0][127:0] limiter_data;
  logic [3:0]        limiter_valid;
  logic [3:0]        limiter_run;

  logic [3:0][127:0] select_data;
  logic [3:0]        select_valid;
  logic [3:0][127:0] current_data;
  logic [3:0]        current_valid;
  logic [3:0][127:0] shifted_data;
  logic [3:0]        shifted_valid;

  logic [3:0]        unused_scan;

  // Resets
  reset_synchronizer u_dsp_reset (
    .clk      (clk_dsp),
    .rst_in_n (rst_dsp_n),
    .rst_out  (rst_dsp)
  );

  reset_synchronizer u_reg_reset (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_n),
    .rst_out  (rst_reg)
  );

  // The clk_dsp reset as seen by the register port. Its first stages assert
  // at once, so even a short pulse ends a waiting clk_dsp access.
  reset_synchronizer u_dsp_reset_to_reg (
    .clk      (clk_reg),
    .rst_in_n (rst_dsp_n),
    .rst_out  (dsp_reset_seen)
  );

  // West edge
  adc_capture u_capture (
    .clk          (clk_dsp),
    .adc_data     (adc_data),
    .capture_data (capture_data)
  );

  // Register port and its clk_dsp side
  register_port u_register_port (
    .clk             (clk_reg),
    .rst             (rst_reg),
    .dsp_reset       (dsp_reset_seen),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata),
    .dsp_request     (dsp_request),
    .dsp_operation   (dsp_operation),
    .dsp_channel     (dsp_channel),
    .dsp_write       (dsp_write),
    .dsp_address     (dsp_address),
    .dsp_wdata       (dsp_wdata),
    .shadow_config   (shadow_config),
    .dsp_busy        (dsp_busy),
    .dsp_acknowledge (dsp_acknowledge),
    .dsp_error       (dsp_error),
    .dsp_rdata       (dsp_rdata)
  );

  coefficient_bridge u_bridge (
    .clk               (clk_dsp),
    .rst               (rst_dsp),
    .reset_seen        (dsp_reset_seen),
    .request           (dsp_request),
    .operation         (dsp_operation),
    .channel           (dsp_channel),
    .write             (dsp_write),
    .address           (dsp_address),
    .wdata             (dsp_wdata),
    .shadow_config     (shadow_config),
    .busy              (dsp_busy),
    .acknowledge       (dsp_acknowledge),
    .error             (dsp_error),
    .rdata             (dsp_rdata),
    .acquisition_valid (acq_valid),
    .applied_enable    (applied_enable),
    .applied_cycles    (applied_cycles),
    .applied_samples   (applied_samples),
    .apply_strobe      (apply_strobe),
    .channel_rst_n     (channel_rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_rate          (cfg_rate),
    .cfg_shape         (cfg_shape),
    .restart           (restart),
    .coef_req          (coef_req),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_ack          (coef_ack),
    .coef_err          (coef_err),
    .coef_rdata        (coef_rdata)
  );

  // Partitions
  bwl_channel u_channel0 (
    .clk_dsp     (clk_dsp),
    .rst_n       (channel_rst_n[0]),
    .in_data     (capture_data[80*0 +: 80]),
    .cfg_enable  (cfg_enable[0]),
    .cfg_rate    (cfg_rate[0]),
    .cfg_shape   (cfg_shape[0]),
    .restart     (restart[0]),
    .coef_req    (coef_req[0]),
    .coef_write  (coef_write[0]),
    .coef_addr   (coef_addr[0]),
    .coef_wdata  (coef_wdata[0]),
    .coef_ack    (coef_ack[0]),
    .coef_err    (coef_err[0]),
    .coef_rdata  (coef_rdata[0]),
    .out_data    (limiter_data[0]),
    .out_valid   (limiter_valid[0]),
    .out_run     (limiter_run[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*0 +: 4]),
    .scan_out    (scan_out[4*0 +: 4])
  );

  bwl_channel u_channel1 (
    .clk_dsp     (clk_dsp),
    .rst_n       (channel_rst_n[1]),
    .in_data     (capture_data[80*1 +: 80]),
    .cfg_enable  (cfg_enable[1]),
    .cfg_rate    (cfg_rate[1]),
    .cfg_shape   (cfg_shape[1]),
    .restart     (restart[1]),
    .coef_req    (coef_req[1]),
    .coef_write  (coef_write[1]),
    .coef_addr   (coef_addr[1]),
    .coef_wdata  (coef_wdata[1]),
    .coef_ack    (coef_ack[1]),
    .coef_err    (coef_err[1]),
    .coef_rdata  (coef_rdata[1]),
    .out_data    (limiter_data[1]),
    .out_valid   (limiter_valid[1]),
    .out_run     (limiter_run[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*1 +: 4]),
    .scan_out    (scan_out[4*1 +: 4])
  );

  bwl_channel u_channel2 (
    .clk_dsp     (clk_dsp),
    .rst_n       (channel_rst_n[2]),
    .in_data     (capture_data[80*2 +: 80]),
    .cfg_enable  (cfg_enable[2]),
    .cfg_rate    (cfg_rate[2]),
    .cfg_shape   (cfg_shape[2]),
    .restart     (restart[2]),
    .coef_req    (coef_req[2]),
    .coef_write  (coef_write[2]),
    .coef_addr   (coef_addr[2]),
    .coef_wdata  (coef_wdata[2]),
    .coef_ack    (coef_ack[2]),
    .coef_err    (coef_err[2]),
    .coef_rdata  (coef_rdata[2]),
    .out_data    (limiter_data[2]),
    .out_valid   (limiter_valid[2]),
    .out_run     (limiter_run[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*2 +: 4]),
    .scan_out    (scan_out[4*2 +: 4])
  );

  bwl_channel u_channel3 (
    .clk_dsp     (clk_dsp),
    .rst_n       (channel_rst_n[3]),
    .in_data     (capture_data[80*3 +: 80]),
    .cfg_enable  (cfg_enable[3]),
    .cfg_rate    (cfg_rate[3]),
    .cfg_shape   (cfg_shape[3]),
    .restart     (restart[3]),
    .coef_req    (coef_req[3]),
    .coef_write  (coef_write[3]),
    .coef_addr   (coef_addr[3]),
    .coef_wdata  (coef_wdata[3]),
    .coef_ack    (coef_ack[3]),
    .coef_err    (coef_err[3]),
    .coef_rdata  (coef_rdata[3]),
    .out_data    (limiter_data[3]),
    .out_valid   (limiter_valid[3]),
    .out_run     (limiter_run[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*3 +: 4]),
    .scan_out    (scan_out[4*3 +: 4])
  );

  // East strip
  for (genvar c = 0; c < 4; c++) begin : gen_lane
    // The strobe and settings cross the column from the bridge in a cycle of
    // their own, so the lane's settings and its valid clear all act one cycle
    // later than the bridge's APPLIED value changes.
    always_ff @(posedge clk_dsp) begin
      if (rst_dsp) begin
        lane_strobe[c]  <= 1'b0;
        lane_enable[c]  <= 1'b0;
        lane_cycles[c]  <= 6'd0;
        lane_samples[c] <= 3'd0;
      end else begin
        lane_strobe[c]  <= apply_strobe[c];
        lane_enable[c]  <= applied_enable[c];
        lane_cycles[c]  <= applied_cycles[c];
        lane_samples[c] <= applied_samples[c];
      end
    end

    bypass_select u_bypass_select (
      .clk            (clk_dsp),
      .rst            (rst_dsp),
      .clear          (lane_strobe[c]),
      .applied_enable (lane_enable[c]),
      .capture_data   (capture_data[80*c +: 80]),
      .limiter_data   (limiter_data[c]),
      .limiter_valid  (limiter_valid[c]),
      .limiter_run    (limiter_run[c]),
      .select_data    (select_data[c]),
      .select_valid   (select_valid[c])
    );

    deskew u_deskew (
      .clk            (clk_dsp),
      .rst            (rst_dsp),
      .clear          (lane_strobe[c]),
      .applied_cycles (lane_cycles[c]),
      .select_data    (select_data[c]),
      .select_valid   (select_valid[c]),
      .current_data   (current_data[c]),
      .current_valid  (current_valid[c])
    );

    sample_shifter u_sample_shifter (
      .clk             (clk_dsp),
      .rst             (rst_dsp),
      .clear           (lane_strobe[c]),
      .applied_samples (lane_samples[c]),
      .current_data    (current_data[c]),
      .current_valid   (current_valid[c]),
      .shifted_data    (shifted_data[c]),
      .shifted_valid   (shifted_valid[c])
    );

    acquisition_output u_output (
      .clk           (clk_dsp),
      .rst           (rst_dsp),
      .clear         (lane_strobe[c]),
      .shifted_data  (shifted_data[c]),
      .shifted_valid (shifted_valid[c]),
      .acq_data      (acq_data[128*c +: 128]),
      .acq_valid     (acq_valid[c])
    );
  end

  // Chains 16 to 19 are stitched by the flow
  assign scan_out[19:16] = 4'b0000;
  assign unused_scan     = scan_in[19:16];

endmodule
