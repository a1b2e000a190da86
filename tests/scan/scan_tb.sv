// Scan shift through every chain of a placed netlist (run by scripts/scan_shift.sh)
`timescale 1ns / 1ps
module scan_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 256;

  logic clk = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  bwl_top dut (
    .clk_dsp   (clk),
    .clk_reg   (clk),
    .rst_dsp_n (1'b1),
    .rst_reg_n (1'b1),
    .adc_data  ('0),
    .acq_data  (),
    .acq_valid (),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (),
    .reg_err   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  bwl_channel dut (
    .clk_dsp    (clk),
    .rst_n      (1'b1),
    .in_data    ('0),
    .cfg_enable (1'b0),
    .cfg_rate   ('0),
    .cfg_shape  ('0),
    .restart    (1'b0),
    .coef_req   (1'b0),
    .coef_write (1'b0),
    .coef_addr  ('0),
    .coef_wdata ('0),
    .coef_ack   (),
    .coef_err   (),
    .coef_rdata (),
    .out_data   (),
    .out_valid  (),
    .out_run    (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Shift clock, 10 ns, first rising edge after the first falling edge
  always #5 clk = !clk;

  int length [CHAINS];
  bit invert [CHAINS];
  logic [CHAINS-1:0] pattern [];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    string path;
    string line;
    int file;
    int chain;
    int chain_length;
    int inversions;
    int cycles;
    int seen;
    logic [CHAINS-1:0] word;
    logic expected;

    // Chain table from the netlist trace
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains= table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    seen = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %d", chain, chain_length, inversions) == 3) begin
        length[chain] = chain_length;
        invert[chain] = inversions[0];
        seen++;
      end
    end
    $fclose(file);
    if (seen != CHAINS) begin
      $display("FAIL: %0d chains in %s, expected %0d", seen, path, CHAINS);
      $finish;
    end

    // Walking one, walking zero, then random bits
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] + MARGIN > cycles)
        cycles = length[c] + MARGIN;
    end
    pattern = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      if (t < 16)
        pattern[t] = {CHAINS{t == 7}};
      else if (t < 32)
        pattern[t] = {CHAINS{t != 23}};
      else
        pattern[t] = {$urandom, $urandom};
    end

    // Drive at the falling edge, compare once the pattern has crossed the chain
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          word = pattern[t - length[c]];
          expected = word[c] ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            errors[c]++;
          end
        end
      end
      scan_in = pattern[t];
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d errors", c, length[c],
               invert[c] ? "inverting" : "non-inverting", checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] < MARGIN)
        seen = -1;
    end
    if (seen < 0)
      $display("FAIL: scan shift");
    else
      $display("PASS: scan shift");
    $finish;
  end

endmodule
