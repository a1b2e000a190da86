// The taint record of one channel is clear at the output whenever out_valid
// is high: every sample that may differ has left before the fill ends.
//
// The proof has two parts. The flush part starts from any launch and shows
// that the record is settled once the run reaches flush_cycles, for one
// rate per task. The hold part shows by induction that a settled record
// stays settled while the run lasts, taking the flush part's result as an
// assumption, and that out_valid only rises in a settled run.
module channel_fill (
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
  input  logic         scan_en,
  input  logic [3:0]   scan_in
);

  logic         coef_ack;
  logic         coef_err;
  logic [31:0]  coef_rdata;
  logic         out_valid;
  logic [3:0]   scan_out;
  logic [127:0] out_masked;

  channel_masking u_masking (.*);

  // Flush bound per rate, well below the fill of the same rate
  function automatic logic [17:0] flush_cycles(input logic [2:0] rate);
    case (rate)
      3'd0:    return 18'd`FLUSH_0;
      3'd1:    return 18'd`FLUSH_1;
      3'd2:    return 18'd`FLUSH_2;
      3'd3:    return 18'd`FLUSH_3;
      default: return 18'd`FLUSH_4;
    endcase
  endfunction

  logic        running;
  logic        pending;
  logic        launch;
  logic        valid;
  logic        rst;
  logic [2:0]  rate;
  logic [3:0]  top_stage;
  logic [7:0]  phase;
  logic [17:0] fill_count;
  logic [17:0] fill_target;
  logic        fire [3:6];
  logic        stage_zero_result;

  assign running     = u_masking.u_channel.running;
  assign pending     = u_masking.u_channel.pending;
  assign launch      = u_masking.u_channel.launch;
  assign valid       = u_masking.u_channel.valid;
  assign rst         = u_masking.u_channel.rst;
  assign rate        = u_masking.u_channel.rate;
  assign top_stage   = 4'(rate) + 4'd3;
  assign phase       = u_masking.u_channel.phase;
  assign fill_count  = u_masking.u_channel.u_sequencer.fill_count;
  assign fill_target = u_masking.u_channel.u_sequencer.fill_target;
  assign stage_zero_result = fire[6] && u_masking.u_channel.u_octave_interpolator.stage[6] == 3'd0;

  for (genvar c = 3; c <= 6; c++) begin : g_fire
    assign fire[c] = u_masking.u_channel.u_octave_interpolator.fire[c];
  end

  // Settled record: the long FIR output and every stage the rate uses are
  // clean, and the interpolator pipeline is clean in every cycle that
  // carries a firing
  logic settled;

  always_comb begin
    settled = !u_masking.taint_capture && !u_masking.taint_pair && !u_masking.taint_pair_valid
              && !u_masking.taint_total && !u_masking.taint_total_valid && !u_masking.taint_strobe
              && (!u_masking.u_channel.u_long_fir.out_strobe || !u_masking.taint_sample)
              && !u_masking.taint_busy && !u_masking.taint_select && !u_masking.taint_fir
              && !u_masking.taint_read
              && (!fire[3] || !u_masking.taint_pipeline[0]) && (!fire[4] || !u_masking.taint_pipeline[1])
              && (!fire[5] || !u_masking.taint_pipeline[2]) && (!fire[6] || !u_masking.taint_pipeline[3])
              && (stage_zero_result || !u_masking.taint_hold)
              && !u_masking.taint_out && u_masking.taint_recent == '0;
    for (int s = 0; s < 8; s++) begin
      if (4'(s) <= top_stage) begin
        settled &= u_masking.taint_chain[s] == '0;
        settled &= u_masking.taint_history[4*s +: 4] == '0;
        if (4'(s) < top_stage)
          settled &= !u_masking.taint_pending[s];
      end
    end
  end

`ifndef SIMULATION
  // Rates 5 to 7 are refused by the register port (proved by config_rate).
  // scan_en is held low in function, as the sign-off configuration holds it.
  always_comb begin
    assume (cfg_rate <= 3'd4);
    assume (!scan_en);
  end

`ifdef FLUSH
  // Any launch at the task's rate, then a run that no restart or reset ends.
  // Every other register starts free.
  logic first = 1'b1;

  always_ff @(posedge clk_dsp)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (launch && phase == 8'd0 && fill_count == '0 && running && !pending && !valid
              && rate == 3'd`FLUSH);
    assume (!rst && !u_masking.u_channel.restart_q);
    if (fill_count == flush_cycles(rate))
      assert (settled);
  end
`else
  always_comb begin
    if (running && !valid && fill_count == flush_cycles(rate))
      assume (settled);

    assert (!(pending && running));
    assert (!launch || (phase == 8'd0 && fill_count == '0 && running && !pending && !valid));
    assert (!valid || (running && fill_count == fill_target));
    assert (!running || fill_count < flush_cycles(rate) || settled);
    assert (!out_valid || u_masking.taint_recent == '0);
`ifdef WHILE_RUNNING
    // Must fail: the record is not clear from the start of a run
    assert (!running || u_masking.taint_recent == '0);
`endif
  end
`endif
`endif

endmodule
