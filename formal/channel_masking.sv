// One channel and a record of which of its registers may differ from the
// other side of the equivalence. A set taint bit allows a difference, so a
// register is compared only through its masked copy, which is 0 while its
// taint is set. The taints follow the design's own control signals and are
// compared between the sides like every other signal.
module channel_masking (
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
  output logic         out_valid,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic [127:0] out_masked
);

  localparam int STAGES = 8;

  logic [127:0] out_data;
  logic         out_run;
  logic         launch;

  bwl_channel u_channel (.*);

  // Every record is set at a launch, so a run's record does not depend on
  // the one before it
  assign launch = u_channel.launch;

  // Long FIR output: sum capture, lane pair sums, total and output sample
  logic taint_capture;
  logic taint_pair;
  logic taint_pair_valid;
  logic taint_total;
  logic taint_total_valid;
  logic taint_strobe;
  logic taint_sample;

  always_ff @(posedge clk_dsp) begin
    taint_capture     <= u_channel.u_long_fir.halt;
    taint_pair        <= taint_capture || (!u_channel.u_long_fir.sum_capture && taint_pair);
    taint_pair_valid  <= !u_channel.u_long_fir.halt && taint_capture;
    taint_total       <= taint_pair_valid
                         || (u_channel.u_long_fir.pair_valid ? taint_pair : taint_total);
    taint_total_valid <= !u_channel.u_long_fir.halt && taint_pair_valid;
    taint_strobe      <= !u_channel.u_long_fir.halt && taint_total_valid;
    // The output sample counts as tainted between strobes, because mutant
    // 103 loads it on every cycle
    taint_sample      <= taint_total_valid || !u_channel.u_long_fir.total_valid || taint_total;
    if (launch) begin
      taint_pair        <= 1'b1;
      taint_total       <= 1'b1;
      taint_sample      <= 1'b1;
    end
  end

  // Interpolator controls
  logic             running;
  logic             test_enable;
  logic             pipeline_enable;
  logic             fire_read;
  logic             fire_window;
  logic             fire_result;
  logic [2:0]       result_stage;
  logic             top_window;
  logic [4:0]       read_address;
  logic [4:0]       write_address;
  logic [STAGES-1:0] window_select;
  logic [STAGES-1:0] chain_enable;
  logic [STAGES-1:0] pair_enable;
  logic             fir_enable;

  assign running         = u_channel.u_octave_interpolator.running;
  assign test_enable     = u_channel.u_octave_interpolator.test_enable;
  assign pipeline_enable = u_channel.u_octave_interpolator.pipeline_busy || test_enable;
  assign fire_read       = u_channel.u_octave_interpolator.fire[1];
  assign fire_window     = u_channel.u_octave_interpolator.fire[2];
  assign fire_result     = u_channel.u_octave_interpolator.fire[6];
  assign result_stage    = u_channel.u_octave_interpolator.stage[6];
  assign top_window      = u_channel.u_octave_interpolator.top[2];
  assign read_address    = u_channel.u_octave_interpolator.history_address[1];
  assign write_address   = u_channel.u_octave_interpolator.history_address[2];
  assign window_select   = u_channel.u_octave_interpolator.window_select;
  assign fir_enable      = u_channel.u_octave_interpolator.in_strobe || test_enable;

  for (genvar s = 0; s < STAGES; s++) begin : g_enable
    assign chain_enable[s] = u_channel.u_octave_interpolator.chain_load[s] || test_enable;
    assign pair_enable[s]  = u_channel.u_octave_interpolator.pair_load[s] || test_enable;
  end

  // Interpolator state
  logic                taint_busy;
  logic                taint_select;
  logic                taint_fir;
  logic [STAGES-2:0]   taint_pending;
  logic [4:0]          taint_chain [STAGES];
  logic [63:0]         taint_history;
  logic                taint_read;
  logic [3:0]          taint_pipeline;
  logic                taint_hold;
  logic                taint_out;
  logic [9:0]          taint_recent;

  logic                taint_newest;
  logic [4:0]          taint_window;

  always_comb begin
    taint_newest = taint_select;
    taint_window = {5{taint_select}};
    for (int s = 0; s < STAGES - 1; s++) begin
      if (window_select[s])
        taint_newest = taint_newest || taint_pending[s];
    end
    if (window_select[STAGES-1])
      taint_newest = taint_newest || taint_fir;
    for (int s = 0; s < STAGES; s++) begin
      if (window_select[s])
        taint_window = taint_window | taint_chain[s];
    end
    if (top_window)
      taint_newest = taint_select || taint_fir;
  end

  // The pipeline enable of mutant 96 differs only while the channel is
  // stopped. Even and odd pending samples share one taint bit.
  always_ff @(posedge clk_dsp) begin
    taint_busy   <= !running;
    taint_select <= taint_busy || (!pipeline_enable && taint_select);
    taint_fir    <= taint_strobe || (fir_enable ? taint_sample : taint_fir);

    for (int s = 0; s < STAGES; s++) begin
      if (taint_select && fire_window)
        taint_chain[s] <= '1;
      else if (chain_enable[s])
        taint_chain[s] <= {taint_chain[s][3:0], taint_newest};
    end
    for (int s = 0; s < STAGES - 1; s++) begin
      if (pair_enable[s])
        taint_pending[s] <= taint_pipeline[3];
    end

    if (fire_window)
      taint_history[{1'b0, write_address}] <= |taint_window[4:1];
    if (fire_read)
      taint_read <= taint_history[{1'b0, read_address}];

    // Pipeline stages 2 to 5, odd hold and output sample
    if (taint_busy) begin
      taint_pipeline <= '1;
      taint_hold     <= 1'b1;
      taint_out      <= 1'b1;
    end else if (pipeline_enable) begin
      taint_pipeline <= {taint_pipeline[2:0], taint_read || taint_newest || (|taint_window)};
      taint_hold     <= taint_pipeline[3];
      taint_out      <= (fire_result && result_stage == 3'd0) ? taint_pipeline[3] : taint_hold;
    end

    taint_recent <= {taint_recent[8:0], taint_out};

    if (launch) begin
      taint_select   <= 1'b1;
      taint_fir      <= 1'b1;
      taint_pending  <= '1;
      taint_history  <= '1;
      taint_read     <= 1'b1;
      for (int s = 0; s < STAGES; s++)
        taint_chain[s] <= '1;
    end
  end

  // Masked registers
  function automatic logic any_recent(input logic [9:0] recent, input int first, input int last);
    any_recent = 1'b0;
    for (int i = first; i <= last; i++)
      any_recent |= recent[i - 1];
  endfunction

  (* keep *) logic [15:0]  capture_masked;
  (* keep *) logic [81:0]  pair_masked;
  (* keep *) logic [26:0]  total_masked;
  (* keep *) logic [2:0]   valid_masked;
  (* keep *) logic [15:0]  sample_masked;
  (* keep *) logic         busy_masked;
  (* keep *) logic [7:0]   select_masked;
  (* keep *) logic [15:0]  fir_masked;
  (* keep *) logic [63:0]  read_masked;
  (* keep *) logic [15:0]  hold_masked;
  (* keep *) logic [15:0]  interpolated_masked;

  assign capture_masked = taint_capture ? '0 : u_channel.u_long_fir.sum_capture;
  assign pair_masked    = taint_pair ? '0 : {u_channel.u_long_fir.pair_sum[0], u_channel.u_long_fir.pair_sum[1]};
  assign total_masked   = taint_total ? '0 : u_channel.u_long_fir.total;
  assign valid_masked   = {taint_pair_valid ? 1'b0 : u_channel.u_long_fir.pair_valid,
                           taint_total_valid ? 1'b0 : u_channel.u_long_fir.total_valid,
                           taint_strobe ? 1'b0 : u_channel.u_long_fir.out_strobe};
  assign sample_masked  = taint_sample ? '0 : u_channel.u_long_fir.out_sample;

  assign busy_masked    = taint_busy ? '0 : u_channel.u_octave_interpolator.pipeline_busy;
  assign select_masked  = taint_select ? '0 : window_select;
  assign fir_masked     = taint_fir ? '0 : u_channel.u_octave_interpolator.fir_sample;
  assign read_masked    = taint_read ? '0 : u_channel.u_octave_interpolator.history_read;
  assign hold_masked    = taint_hold ? '0 : u_channel.u_octave_interpolator.odd_hold;
  assign interpolated_masked = taint_out ? '0 : u_channel.u_octave_interpolator.out_sample;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    (* keep *) logic [15:0] chain_masked [5];
    for (genvar k = 0; k < 5; k++) begin : g_tap
      assign chain_masked[k] = taint_chain[s][k] ? '0 : u_channel.u_octave_interpolator.g_window[s].chain_samples[k];
    end
    if (s < STAGES - 1) begin : g_pair
      (* keep *) logic [31:0] pending_masked;
      assign pending_masked = taint_pending[s] ? '0 : {u_channel.u_octave_interpolator.g_window[s].g_pair.even_sample,
                                                       u_channel.u_octave_interpolator.g_window[s].g_pair.odd_sample};
    end
  end

  for (genvar a = 0; a < 64; a++) begin : g_history
    (* keep *) logic [63:0] word_masked;
    assign word_masked = taint_history[a] ? '0 : u_channel.u_octave_interpolator.u_history.u_macro.mem[a];
  end

  // Pipeline stages 2 to 5 of the interpolator
  (* keep *) logic [63:0]  stage2_history_masked;
  (* keep *) logic [63:0]  stage2_recent_masked;
  (* keep *) logic [16:0]  stage2_inner_masked;
  (* keep *) logic [15:0]  stage2_odd_masked;
  (* keep *) logic [84:0]  stage3_pair_masked;
  (* keep *) logic [15:0]  stage3_odd_masked;
  (* keep *) logic [65:0]  stage4_carry_masked;
  (* keep *) logic [15:0]  stage4_odd_masked;
  (* keep *) logic [15:0]  stage5_result_masked;
  (* keep *) logic [15:0]  stage5_odd_masked;

  assign stage2_history_masked = taint_pipeline[0] ? '0 : u_channel.u_octave_interpolator.history;
  assign stage2_recent_masked  = taint_pipeline[0] ? '0 : {u_channel.u_octave_interpolator.recent[0], u_channel.u_octave_interpolator.recent[1],
                                                          u_channel.u_octave_interpolator.recent[2], u_channel.u_octave_interpolator.recent[3]};
  assign stage2_inner_masked   = taint_pipeline[0] ? '0 : u_channel.u_octave_interpolator.inner_sum;
  assign stage2_odd_masked     = taint_pipeline[0] ? '0 : u_channel.u_octave_interpolator.odd_result[3];
  assign stage3_pair_masked    = taint_pipeline[1] ? '0 : {u_channel.u_octave_interpolator.pair_sum[0], u_channel.u_octave_interpolator.pair_sum[1],
                                                          u_channel.u_octave_interpolator.pair_sum[2], u_channel.u_octave_interpolator.pair_sum[3],
                                                          u_channel.u_octave_interpolator.pair_sum[4]};
  assign stage3_odd_masked     = taint_pipeline[1] ? '0 : u_channel.u_octave_interpolator.odd_result[4];
  assign stage4_carry_masked   = taint_pipeline[2] ? '0 : {u_channel.u_octave_interpolator.u_datapath.carry_save[0],
                                                          u_channel.u_octave_interpolator.u_datapath.carry_save[1]};
  assign stage4_odd_masked     = taint_pipeline[2] ? '0 : u_channel.u_octave_interpolator.odd_result[5];
  assign stage5_result_masked  = taint_pipeline[3] ? '0 : u_channel.u_octave_interpolator.u_datapath.result;
  assign stage5_odd_masked     = taint_pipeline[3] ? '0 : u_channel.u_octave_interpolator.odd_result[6];

  // Polyphase interpolator and output register, by how many recent
  // interpolator samples each one holds
  (* keep *) logic [95:0]  tap_masked;
  (* keep *) logic [169:0] pre_add_masked;
  (* keep *) logic [216:0] phase_masked;
  (* keep *) logic [127:0] polyphase_masked;

  for (genvar j = 0; j < 6; j++) begin : g_polyphase_tap
    assign tap_masked[16*j +: 16] = any_recent(taint_recent, 1, j + 1) ? '0 : u_channel.u_polyphase_interpolator.tap[j];
  end

  assign pre_add_masked = any_recent(taint_recent, 1, 7) ? '0 :
                          {u_channel.u_polyphase_interpolator.sum05, u_channel.u_polyphase_interpolator.sum14,
                           u_channel.u_polyphase_interpolator.sum23, u_channel.u_polyphase_interpolator.diff05,
                           u_channel.u_polyphase_interpolator.diff14, u_channel.u_polyphase_interpolator.diff23,
                           u_channel.u_polyphase_interpolator.sum04, u_channel.u_polyphase_interpolator.sum13,
                           u_channel.u_polyphase_interpolator.diff04, u_channel.u_polyphase_interpolator.diff13};
  assign phase_masked   = any_recent(taint_recent, 1, 8) ? '0 :
                          {u_channel.u_polyphase_interpolator.sum_phase02, u_channel.u_polyphase_interpolator.diff_phase02,
                           u_channel.u_polyphase_interpolator.sum_phase37, u_channel.u_polyphase_interpolator.diff_phase37,
                           u_channel.u_polyphase_interpolator.sum_phase46, u_channel.u_polyphase_interpolator.diff_phase46,
                           u_channel.u_polyphase_interpolator.phase1};
  assign polyphase_masked = any_recent(taint_recent, 1, 9) ? '0 : u_channel.u_polyphase_interpolator.out_data;
`ifdef UNMASKED
  assign out_masked       = out_data;
`else
  assign out_masked       = any_recent(taint_recent, 1, 10) ? '0 : out_data;
`endif

endmodule
