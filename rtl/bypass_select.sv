// Bypass and limiter path merge of one channel, in the east strip. The
// capture word lands in the bypass register after its crossing, the
// partition's word in the limiter register, and the select register takes
// one of them by the applied enable. The bypass sample is widened to Q11.5
// (gain 32). Every APPLY restarts the partition and flips the parity that
// the lane expects, and a limiter word counts as good only when the run bit
// that came with it matches. Words of the previous run, whether still in
// flight or produced before the restart reached the partition, are never
// marked good, whatever the partition's delay from restart to out_valid.
module bypass_select (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         applied_enable,
  input  logic [79:0]  capture_data,
  input  logic [127:0] limiter_data,
  input  logic         limiter_valid,
  input  logic         limiter_run,
  output logic [127:0] select_data,
  output logic         select_valid
);

  logic         enable;
  logic [79:0]  bypass_data;
  logic         capture_valid;
  logic         bypass_valid;
  logic [127:0] limiter_word;
  logic         limiter_word_valid;
  logic         limiter_word_run;
  logic         run_parity;
  logic [127:0] widened;

  // Bypass register, fed by the capture register alone
  always_ff @(posedge clk) begin
    bypass_data <= capture_data;
  end

  // Limiter register at the partition output
  always_ff @(posedge clk) begin
    limiter_word <= limiter_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      limiter_word_valid <= 1'b0;
      limiter_word_run   <= 1'b0;
    end else begin
      limiter_word_valid <= limiter_valid;
      limiter_word_run   <= limiter_run;
    end
  end

  // Path valids and local copy of the enable
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      capture_valid <= 1'b0;
      bypass_valid  <= 1'b0;
    end else begin
      capture_valid <= 1'b1;
      bypass_valid  <= capture_valid;
    end
  end

  // Parity of the restarts sent to the partition
  always_ff @(posedge clk) begin
    if (rst)
      run_parity <= 1'b0;
    else if (clear)
      run_parity <= !run_parity;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else begin
      enable <= applied_enable;
    end
  end

  // Sign-extend to 11 bits and append 5 fraction bits
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      widened[16*s +: 16] = {bypass_data[10*s+9], bypass_data[10*s +: 10], 5'b00000};
    end
  end

  // Select register
  always_ff @(posedge clk) begin
    if (enable) begin
      select_data <= limiter_word;
    end else begin
      select_data <= widened;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      select_valid <= 1'b0;
    end else if (enable) begin
      select_valid <= limiter_word_valid && (limiter_word_run == run_parity);
    end else begin
      select_valid <= bypass_valid;
    end
  end

endmodule
