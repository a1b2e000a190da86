// bwl_top with its partitions cut out, and the east strip's data registers
// masked by the valid that travels with them. A masked word is compared
// between the two sides, the raw word is not.
module top_masking (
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

  bwl_top u_top (.*);

  for (genvar c = 0; c < 4; c++) begin : g_lane
    logic         limiter_seen;
    logic         select_seen;
    logic         zero_seen;
    logic         read_seen;
    logic         previous_seen;
    logic         current_seen;
    logic         shifted_seen;
    logic [63:0]  word_seen;
    logic [5:0]   cycles;
    logic [5:0]   write_pointer;
    logic [63:0]  valid_line;

    (* keep *) logic [127:0] limiter_masked;
    (* keep *) logic [127:0] select_masked;
    (* keep *) logic [127:0] zero_masked;
    (* keep *) logic [127:0] read_masked;
    (* keep *) logic [127:0] previous_masked;
    (* keep *) logic [127:0] current_masked;
    (* keep *) logic [127:0] shifted_masked;
    (* keep *) logic [63:0]  low_masked [64];
    (* keep *) logic [63:0]  high_masked [64];
    (* keep *) logic         settings_follow;

    assign cycles        = u_top.gen_lane[c].u_deskew.cycles;
    assign write_pointer = u_top.gen_lane[c].u_deskew.write_pointer;
    assign valid_line    = u_top.gen_lane[c].u_deskew.valid_line;

    // Valid of each data register
    assign limiter_seen  = u_top.gen_lane[c].u_bypass_select.limiter_word_valid;
    assign select_seen   = u_top.select_valid[c];
    assign zero_seen     = valid_line[0];
    assign read_seen     = cycles != 6'd0 && valid_line[cycles];
    assign previous_seen = u_top.gen_lane[c].u_sample_shifter.previous_valid;
    assign current_seen  = u_top.current_valid[c];
    assign shifted_seen  = u_top.shifted_valid[c];

    // A memory word is the select word of (write_pointer - 1 - address) mod 64
    // cycles ago, as long as the deskew has not changed since.
    for (genvar a = 0; a < 64; a++) begin : g_word
      assign word_seen[a]   = cycles != 6'd0 && valid_line[6'(write_pointer - 6'd1 - 6'(a))];
      assign low_masked[a]  = word_seen[a] ? u_top.gen_lane[c].u_deskew.u_low.u_macro.mem[a] : '0;
      assign high_masked[a] = word_seen[a] ? u_top.gen_lane[c].u_deskew.u_high.u_macro.mem[a] : '0;
    end

    assign limiter_masked  = limiter_seen ? u_top.gen_lane[c].u_bypass_select.limiter_word : '0;
    assign select_masked   = select_seen ? u_top.select_data[c] : '0;
    assign zero_masked     = zero_seen ? u_top.gen_lane[c].u_deskew.zero_word : '0;
    assign read_masked     = read_seen ? u_top.gen_lane[c].u_deskew.memory_word : '0;
    assign previous_masked = previous_seen ? u_top.gen_lane[c].u_sample_shifter.previous_data : '0;
    assign current_masked  = current_seen ? u_top.current_data[c] : '0;
    assign shifted_masked  = shifted_seen ? u_top.shifted_data[c] : '0;

    // The deskew setting only changes together with a clear of the valid line
`ifdef GATE
    assign settings_follow = 1'b1;
`else
    assign settings_follow = (u_top.lane_cycles[c] == cycles || u_top.lane_strobe[c])
                             && (u_top.applied_cycles[c] == u_top.lane_cycles[c] || u_top.apply_strobe[c]);
`endif
  end

endmodule
