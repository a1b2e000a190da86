// Four-state reset check of bwl_top: unknown data inputs, both resets, clocks running
`timescale 1ns / 1ps
module four_state_tb;

  logic clk_dsp = 0;
  logic clk_reg = 0;
  logic rst_dsp_n = 0;
  logic rst_reg_n = 0;
  logic [511:0] acq_data;
  logic [3:0] acq_valid;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  // Every data input unknown; reg_req idles low and scan_en is low in function
  bwl_top dut (
    .clk_dsp   (clk_dsp),
    .clk_reg   (clk_reg),
    .rst_dsp_n (rst_dsp_n),
    .rst_reg_n (rst_reg_n),
    .adc_data  ('x),
    .acq_data  (acq_data),
    .acq_valid (acq_valid),
    .reg_req   (1'b0),
    .reg_write (1'bx),
    .reg_addr  ('x),
    .reg_wdata ('x),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   ('x),
    .scan_out  (scan_out)
  );

  always #0.4545 clk_dsp = !clk_dsp;
  always #10 clk_reg = !clk_reg;

  // Control outputs at every clk_dsp falling edge once checking has started
  bit checking = 0;
  int samples = 0;
  int unknown_control = 0;
  int unknown_data = 0;
  int valid = 0;

  always @(negedge clk_dsp) begin
    if (checking) begin
      samples++;
      valid += (acq_valid != 4'b0000);
      // Reduction instead of $isunknown, which Icarus gets wrong on a concatenation
      if ((^{acq_valid, reg_ack, reg_err}) === 1'bx) begin
        if (unknown_control < 5)
          $display("%t: acq_valid %b reg_ack %b reg_err %b", $time, acq_valid, reg_ack, reg_err);
        unknown_control++;
      end
      for (int c = 0; c < 4; c++) begin
        if (acq_valid[c] !== 1'b1 && acq_data[128*c +: 128] !== '0) begin
          if (unknown_data < 5)
            $display("%t: channel %0d acq_valid %b, acq_data %h", $time, c, acq_valid[c],
                     acq_data[128*c +: 128]);
          unknown_data++;
        end
      end
    end
  end

  // Reset for 10 clk_reg cycles, checked from the fifth of them, then 4 us running
  initial begin
    repeat (5) @(posedge clk_reg);
    checking = 1;
    repeat (5) @(posedge clk_reg);
    #3;
    rst_dsp_n = 1;
    rst_reg_n = 1;
    #4000;
    $display("%0d clk_dsp cycles checked, %0d with acq_valid high", samples, valid);
    $display("%0d with an unknown control output, %0d channel cycles with acq_data not 0 while acq_valid is low",
             unknown_control, unknown_data);
    if (unknown_control != 0 || unknown_data != 0 || samples < 4000)
      $display("FAIL: unknown or nonzero output");
    else
      $display("PASS: four-state reset");
    $finish;
  end

endmodule
