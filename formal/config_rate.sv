// The register port refuses CONFIG rates above 4, so neither a shadow nor an
// applied rate ever exceeds 4 and no partition sees one.
module config_rate (
  input  logic         clk_dsp,
  input  logic         clk_reg,
  input  logic         rst_dsp_n,
  input  logic         rst_reg_n,
  input  logic [319:0] adc_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         scan_en,
  input  logic [19:0]  scan_in
);

  logic [511:0] acq_data;
  logic [3:0]   acq_valid;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  bwl_top u_top (.*);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      assert (u_top.shadow_config[c][3:1] <= 3'd4);
      assert (u_top.cfg_rate[c] <= 3'd4);
    end
  end

endmodule
