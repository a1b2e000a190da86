`timescale 1ns/1ps

// Self-checking testbench of bwl_top
module bwl_tb;
  import bwl_reference_pkg::*;

  // Numbers from the specification
  localparam int BYPASS_LATENCY = 5;
  localparam int BYPASS_LATENCY_LIMIT = 6;
  localparam int LIMITER_LATENCY [0:4] = '{99, 163, 227, 419, 803};
  localparam int FILL [0:4] = '{2068, 7220, 14452, 28916, 57844};

  // Restart grid. With R the first clk_dsp edge that sees rst_dsp_n high, x[0] of a restart is
  // presented in pin cycle R + RESTART_GRID + 256n, and the partition launches RESTART_LAUNCH
  // cycles later. An APPLY taken up to RESTART_LEAD cycles after x[0] still makes that launch.
  localparam int RESTART_GRID = 1;
  localparam int RESTART_LAUNCH = 5;
  localparam int RESTART_LEAD = 1;

  // clk_dsp reset: first valid word presented RESET_FIRST_CAPTURE cycles after R, and outputs
  // cleared from RESET_ASSERT_CYCLES cycles after the fall
  localparam int RESET_FIRST_CAPTURE = 4;
  localparam int RESET_ASSERT_CYCLES = 3;

  // A bypass APPLY clears every valid bit after its strobe cycle (1) and the first word captured
  // after it reaches the pins in cycle 6 + d, or 7 + d with a sample shift.
  localparam int BYPASS_APPLY_REFILL = 5;

  // A COEF access is decided within three clk_reg cycles of its request.
  localparam int CLK_REG_CYCLES = 22;
  localparam int COEF_DECISION_CYCLES = 3 * CLK_REG_CYCLES;
  localparam int ALIGN_SHIFTS [4] = '{0, -16, -32, 12};

  // A CONFIG write changes its shadow on the first clk_reg edge after the request rises, and a
  // clk_reg reset clears the shadows on the third edge after the pin falls. One more clk_reg
  // cycle covers the clk_dsp registers up to the partition.
  localparam int CONFIG_TAKEN_CYCLES = 2 * CLK_REG_CYCLES;
  localparam int SHADOW_RESET_CYCLES = 4 * CLK_REG_CYCLES;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_APPLY = 16'h0002;
  localparam logic [31:0] ID_VALUE = 32'h4257_4C01;
  localparam logic [31:0] CONFIG_MASK = 32'h0007_3F3F;

  function automatic logic [15:0] config_address(int channel);
    return 16'(16'h0010 + 2 * channel);
  endfunction

  function automatic logic [15:0] applied_address(int channel);
    return 16'(16'h0011 + 2 * channel);
  endfunction

  function automatic logic [15:0] coef_address(int channel, int word, int half);
    return 16'(16'h1000 + 16'h0100 * channel + 2 * word + half);
  endfunction

  localparam int REGISTER_TIMEOUT = 400;

  // Ports
  logic clk_dsp = 0;
  logic clk_reg = 0;
  logic rst_dsp_n = 0;
  logic rst_reg_n = 0;
  logic [319:0] adc_data = '0;
  logic [511:0] acq_data;
  logic [3:0] acq_valid;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  bwl_top dut (
    .clk_dsp(clk_dsp),
    .clk_reg(clk_reg),
    .rst_dsp_n(rst_dsp_n),
    .rst_reg_n(rst_reg_n),
    .adc_data(adc_data),
    .acq_data(acq_data),
    .acq_valid(acq_valid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int unsigned seed;

  // Clocks
  real period_ns;
  int high_ps;
  int low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ps = int'($rtoi(period_ns * 500.0));
    low_ps = int'($rtoi(period_ns * 1000.0 + 0.5)) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk_dsp = 1;
      #(high_ps * 1ps);
      clk_dsp = 0;
    end
  end

  initial begin
    #7.321ns;
    forever begin
      clk_reg = 1;
      #10ns;
      clk_reg = 0;
      #10ns;
    end
  end

  // Stimulus and checking on clk_dsp
  longint cycle = 0;
  adc_source source [0:3];
  channel_checker channel_check [0:3];
  int copy_from [0:3] = '{-1, -1, -1, -1};
  bit compare_pairs = 0;
  longint pair_compared [0:1] = '{0, 0};
  longint marker_cycle = -1;
  longint marker_seen = -1;
  int marker_value = 0;

  // Restart window of one channel: nothing good from the request up to the new run's first word
  int watch_channel = -1;
  longint watch_from;
  longint watch_rise;

  function automatic void watch_restart();
    int c;
    if (watch_channel < 0 || cycle <= watch_from)
      return;
    c = watch_channel;
    if (cycle < watch_rise) begin
      if (acq_valid[c] !== 1'b0 || acq_data[128 * c +: 128] !== '0)
        bench_log::fail($sformatf("cycle %0d: channel %0d has acq_valid %b and acq_data %h after the APPLY of cycle %0d, before its first good word at %0d",
                                  cycle, c, acq_valid[c], acq_data[128 * c +: 128], watch_from, watch_rise));
    end
    else begin
      if (acq_valid[c] !== 1'b1)
        bench_log::fail($sformatf("cycle %0d: channel %0d has acq_valid %b where the restart's first good word is due",
                                  cycle, c, acq_valid[c]));
      watch_channel = -1;
    end
  endfunction

  initial begin
    for (int c = 0; c < 4; c++) begin
      channel_check[c] = new(c);
      channel_check[c].bypass_latency = BYPASS_LATENCY;
      channel_check[c].limiter_latency = LIMITER_LATENCY;
      channel_check[c].fill = FILL;
      channel_check[c].restart_grid = RESTART_GRID;
      channel_check[c].restart_lead = RESTART_LEAD;
      channel_check[c].first_capture = RESET_FIRST_CAPTURE;
      channel_check[c].reset_assert_cycles = RESET_ASSERT_CYCLES;
    end
  end

  always @(posedge clk_dsp) begin
    logic [319:0] next;
    cycle++;
    for (int c = 0; c < 4; c++)
      channel_check[c].tick(cycle, adc_data[80 * c +: 80], acq_data[128 * c +: 128], acq_valid[c], !rst_dsp_n);
    watch_restart();

    // equal settings and equal inputs give equal outputs
    if (compare_pairs)
      for (int pair = 0; pair < 2; pair++)
        if (acq_valid[2 * pair] && acq_valid[2 * pair + 1]) begin
          pair_compared[pair]++;
          if (acq_data[256 * pair +: 128] !== acq_data[256 * pair + 128 +: 128])
            bench_log::fail($sformatf("cycle %0d: channels %0d and %0d differ with equal settings and inputs",
                                      cycle, 2 * pair, 2 * pair + 1));
        end

    if (marker_cycle < 0 && marker_value != 0 && adc_data[9:0] == 10'(marker_value))
      marker_cycle = cycle;
    if (marker_cycle >= 0 && marker_seen < 0 && acq_valid[0]
        && acq_data[15:0] == 16'(32 * marker_value) && acq_data[31:16] == 16'(64 * marker_value))
      marker_seen = cycle;

    for (int c = 0; c < 4; c++)
      if (source[c] != null)
        next[80 * c +: 80] = source[c].next_word();
      else
        next[80 * c +: 80] = '0;
    for (int c = 0; c < 4; c++)
      if (copy_from[c] >= 0)
        next[80 * c +: 80] = next[80 * copy_from[c] +: 80];
    adc_data <= next;
  end

  // Reset events seen by the register host
  int dsp_reset_falls = 0;

  always @(negedge rst_dsp_n)
    dsp_reset_falls++;

  // Register port protocol, judged once the first resets have acted
  bit monitor_on = 0;
  logic monitor_req = 0;
  logic monitor_ack = 0;
  logic monitor_err = 0;
  logic [31:0] monitor_rdata = '0;
  int reg_reset_edges = 0;
  int reg_settle_edges = 0;

  // The port's reset passes two synchronizer stages and two flops, so reg_ack is low from the
  // fourth edge of a reset on.
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_edges++;
      reg_settle_edges = 6;
    end
    else begin
      reg_reset_edges = 0;
      if (reg_settle_edges > 0)
        reg_settle_edges--;
    end

    if (monitor_on && reg_reset_edges >= 4 && reg_ack !== 1'b0)
      bench_log::fail($sformatf("reg_ack is %b in clk_reg reset", reg_ack));
    if (monitor_on && rst_reg_n && reg_settle_edges == 0) begin
      if (reg_ack === 1'b1 && monitor_ack === 1'b0 && monitor_req !== 1'b1)
        bench_log::fail("reg_ack rose without reg_req");
      if (reg_ack === 1'b0 && monitor_ack === 1'b1 && monitor_req === 1'b1)
        bench_log::fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && monitor_ack === 1'b1 && (reg_err !== monitor_err || reg_rdata !== monitor_rdata))
        bench_log::fail("reg_err or reg_rdata changed while reg_ack was high");
    end
    monitor_req = reg_req;
    monitor_ack = reg_ack;
    monitor_err = reg_err;
    monitor_rdata = reg_rdata;
  end

  // Host view of the registers
  logic [31:0] config_shadow [0:3];
  logic [31:0] applied [0:3];
  logic [63:0] coef_memory [0:3][0:127];
  bit coef_known [0:3][0:127];
  logic [31:0] coef_holding [0:3];
  logic [31:0] carried [0:3];
  bit holding_known [0:3];

  // A clk_dsp reset clears the COEF holding registers to 0, so a high half written after it
  // stores a low half of 0. The bench starts with rst_dsp_n low.
  initial begin
    for (int c = 0; c < 4; c++) begin
      config_shadow[c] = '0;
      applied[c] = '0;
      coef_holding[c] = '0;
      holding_known[c] = 1;
      for (int w = 0; w < 128; w++)
        coef_known[c][w] = 0;
    end
  end

  always @(negedge rst_dsp_n) begin
    for (int c = 0; c < 4; c++) begin
      applied[c] = '0;
      coef_holding[c] = '0;
      holding_known[c] = 1;
    end
  end

  always @(negedge rst_reg_n)
    for (int c = 0; c < 4; c++)
      config_shadow[c] = '0;

  function automatic bit coefficients_of(int channel, logic [31:0] settings_word, output int coefficients [0:127]);
    channel_settings settings;
    int per_lane;
    int word;
    bit complete;
    settings = decode_settings(settings_word);
    per_lane = (settings.rate == 0) ? 16 : 32;
    complete = 1;
    foreach (coefficients[k])
      coefficients[k] = 0;
    for (int i = 0; i < per_lane; i++) begin
      word = 32 * settings.shape + i;
      if (!coef_known[channel][word])
        complete = 0;
      for (int lane = 0; lane < 3; lane++)
        coefficients[lane * per_lane + i] = int'($signed(coef_memory[channel][word][16 * lane +: 16]));
    end
    return complete;
  endfunction

  // expected answer of an access, from the host view
  function automatic void predict(bit write, logic [15:0] address, logic [31:0] data, longint request_cycle,
                                  output bit refused, output logic [31:0] value, output logic [31:0] care,
                                  output bit dsp_side);
    int channel;
    int word;
    refused = 0;
    value = '0;
    care = '1;
    dsp_side = 0;
    if (address == ADDRESS_ID) begin
      refused = write;
      value = write ? '0 : ID_VALUE;
    end
    else if (address == ADDRESS_STATUS) begin
      dsp_side = 1;
      refused = write;
      care = 32'hFFFF_FF00;
      if (!write)
        for (int c = 0; c < 4; c++) begin
          bit bit_value;
          care[c] = 1;
          value[c] = applied[c][0];
          if (channel_check[c].valid_stable(request_cycle - 64, bit_value)) begin
            care[4 + c] = 1;
            value[4 + c] = bit_value;
          end
        end
    end
    else if (address == ADDRESS_APPLY) begin
      dsp_side = 1;
      refused = !write;
    end
    else if (address >= 16'h0010 && address <= 16'h0017) begin
      channel = int'(address - 16'h0010) / 2;
      if (address[0] == 0) begin
        refused = write && data[3:1] > 3'd4;
        value = write ? '0 : config_shadow[channel];
      end
      else begin
        dsp_side = 1;
        refused = write;
        value = write ? '0 : applied[channel];
      end
    end
    else if (address >= 16'h1000 && address <= 16'h13FF) begin
      dsp_side = 1;
      channel = int'(address[9:8]);
      word = int'(address[7:1]);
      refused = applied[channel][0];
      if (!write) begin
        value = address[0] ? coef_memory[channel][word][63:32] : coef_memory[channel][word][31:0];
        if (!coef_known[channel][word])
          care = '0;
      end
    end
    else
      refused = 1;
    if (refused) begin
      value = '0;
      care = '1;
    end
  endfunction

  function automatic void commit(bit write, logic [15:0] address, logic [31:0] data);
    int channel;
    int word;
    if (!write)
      return;
    if (address >= 16'h0010 && address <= 16'h0017 && address[0] == 0)
      config_shadow[int'(address - 16'h0010) / 2] = data & CONFIG_MASK;
    else if (address == ADDRESS_APPLY) begin
      for (int c = 0; c < 4; c++)
        if (data[c])
          applied[c] = carried[c];
    end
    else if (address >= 16'h1000 && address <= 16'h13FF) begin
      channel = int'(address[9:8]);
      word = int'(address[7:1]);
      if (address[0] == 0) begin
        coef_holding[channel] = data;
        holding_known[channel] = 1;
      end
      else begin
        coef_memory[channel][word] = {data, coef_holding[channel]};
        coef_known[channel][word] = holding_known[channel];
      end
    end
  endfunction

  // Register host, four-phase
  longint last_request_cycle;
  longint last_acknowledge_cycle;
  int accesses = 0;

  // One process serves every access, so the four-phase code exists once.
  bit host_request = 0;
  realtime host_request_delay = 0;
  bit host_write;
  logic [15:0] host_address;
  logic [31:0] host_data;
  bit host_refused_by_reset;
  realtime host_pulse_delay;
  realtime host_pulse_width;
  bit host_pulse_reg;
  bit host_refused;
  logic [31:0] host_read_data;

  // refused_by_reset: the request meets a reset that the port still sees, so it must be refused
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output bit refused, output logic [31:0] read_data, input bit refused_by_reset = 0,
                        input realtime reset_pulse_delay = 0, input realtime reset_pulse_width = 0,
                        input bit pulse_reg = 0);
    host_write = write;
    host_address = address;
    host_data = data;
    host_refused_by_reset = refused_by_reset;
    host_pulse_delay = reset_pulse_delay;
    host_pulse_width = reset_pulse_width;
    host_pulse_reg = pulse_reg;
    host_request = 1;
    wait (host_request == 0);
    refused = host_refused;
    read_data = host_read_data;
  endtask

  initial
    forever begin
      wait (host_request == 1);
      serve_access();
      host_request = 0;
    end

  task automatic serve_access();
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    bit refused;
    logic [31:0] read_data;
    int waited;
    int falls;
    bit expect_refused;
    logic [31:0] expect_value;
    logic [31:0] care;
    bit dsp_side;
    bit reset_seen;
    bit completed_anyway;

    // The previous request is already low, so the new data may change now, and the request
    // rises at the first edge that shows reg_ack low.
    write = host_write;
    address = host_address;
    data = host_data;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : (32'hA5C3_0000 | 32'(address));
    waited = 0;
    do begin
      @(posedge clk_reg);
      if (++waited > REGISTER_TIMEOUT)
        abort("reg_ack stays high after the previous request fell");
    end while (reg_ack !== 1'b0);
    if (host_request_delay > 0)
      #(host_request_delay);
    reg_req <= 1'b1;
    last_request_cycle = cycle;
    falls = dsp_reset_falls;
    reset_seen = !rst_dsp_n;
    accesses++;

    // An APPLY carries the shadows of its request. One that a reset must refuse is kept from the
    // channel checkers, so that executing it anyway shows as a valid fall without APPLY.
    if (write && address == ADDRESS_APPLY && !host_refused_by_reset)
      for (int c = 0; c < 4; c++) begin
        carried[c] = config_shadow[c];
        if (data[c]) begin
          int coefficients [0:127];
          if (config_shadow[c][0] && !coefficients_of(c, config_shadow[c], coefficients))
            bench_log::fail($sformatf("bench: channel %0d starts with coefficients that were never written", c));
          channel_check[c].apply_request(cycle, decode_settings(config_shadow[c]), coefficients);
        end
      end

    if (host_pulse_width > 0 && !host_pulse_reg)
      fork
        begin
          #(host_pulse_delay);
          rst_dsp_n = 0;
          #(host_pulse_width);
          rst_dsp_n = 1;
        end
      join_none
    if (host_pulse_width > 0 && host_pulse_reg)
      fork
        begin
          #(host_pulse_delay);
          rst_reg_n = 0;
          #(host_pulse_width);
          rst_reg_n = 1;
        end
      join_none

    waited = 0;
    do begin
      @(posedge clk_reg);
      reset_seen |= !rst_dsp_n;
      if (++waited > REGISTER_TIMEOUT)
        abort($sformatf("no reg_ack for %s of 0x%04h", write ? "write" : "read", address));
    end while (reg_ack !== 1'b1);
    refused = reg_err;
    read_data = reg_rdata;
    last_acknowledge_cycle = cycle;
    reset_seen |= falls != dsp_reset_falls;

    predict(write, address, data, last_request_cycle, expect_refused, expect_value, care, dsp_side);
    // A clk_reg reset after the request reached clk_dsp lets the access complete there.
    completed_anyway = host_pulse_reg && dsp_side;
    if ((dsp_side && reset_seen) || host_refused_by_reset || host_pulse_reg) begin
      expect_refused = 1;
      expect_value = '0;
      care = '1;
    end
    if ((write || refused) && read_data !== '0)
      bench_log::fail($sformatf("cycle %0d: reg_rdata is 0x%08h for a %s of 0x%04h", cycle, read_data,
                                refused ? "refused access" : "write", address));
    if (refused !== expect_refused)
      bench_log::fail($sformatf("cycle %0d: %s of 0x%04h data 0x%08h: reg_err %b, expected %b", cycle,
                                write ? "write" : "read", address, data, refused, expect_refused));
    else if (!refused && !write && ((read_data ^ expect_value) & care) != 0)
      bench_log::fail($sformatf("cycle %0d: read of 0x%04h: 0x%08h, expected 0x%08h (bits 0x%08h)", cycle, address,
                                read_data, expect_value, care));
    if (!refused || completed_anyway)
      commit(write, address, data);

    if (write && address == ADDRESS_APPLY)
      for (int c = 0; c < 4; c++)
        if (data[c])
          channel_check[c].apply_acknowledge(cycle, refused && !completed_anyway);

    reg_req <= 1'b0;
    host_refused = refused;
    host_read_data = read_data;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    bit refused;
    logic [31:0] read_data;
    access(1, address, data, refused, read_data);
  endtask

  task automatic read_register(logic [15:0] address);
    bit refused;
    logic [31:0] read_data;
    access(0, address, '0, refused, read_data);
  endtask

  task automatic expect_refusal(bit write, logic [15:0] address, logic [31:0] data);
    bit refused;
    logic [31:0] read_data;
    access(write, address, data, refused, read_data);
    if (!refused)
      bench_log::fail($sformatf("%s of 0x%04h was not refused", write ? "write" : "read", address));
  endtask

  task automatic set_config(int channel, bit enable, int rate, int shape, int deskew_cycles = 0,
                            int deskew_samples = 0);
    channel_settings settings;
    settings.enable = enable;
    settings.rate = rate;
    settings.shape = shape;
    settings.deskew_cycles = deskew_cycles;
    settings.deskew_samples = deskew_samples;
    write_register(config_address(channel), encode_settings(settings));
  endtask

  task automatic apply(logic [3:0] mask);
    write_register(ADDRESS_APPLY, 32'(mask));
  endtask

  // Raise the APPLY request in a window of the restart grid. The default window follows a wrap,
  // so the restart is the next wrap whatever the handshake takes. The request rises one
  // clk_reg edge after the data.
  task automatic apply_aligned(logic [3:0] mask, int earliest = 4, int latest = 30);
    longint phase;
    forever begin
      @(posedge clk_reg);
      phase = (cycle + CLK_REG_CYCLES - channel_check[0].release_cycle - RESTART_GRID - RESTART_LEAD) % 256;
      if (phase < 0)
        phase += 256;
      if (phase >= earliest && phase < latest)
        break;
    end
    apply(mask);
  endtask

  // Coefficients
  logic [63:0] shape_words [0:31];

  task automatic read_shape(string name);
    int handle;
    string path;
    path = {"tests/cases/shape_", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      abort($sformatf("missing coefficient image %s", path));
    $fclose(handle);
    foreach (shape_words[i])
      shape_words[i] = 'x;
    $readmemh(path, shape_words);
    foreach (shape_words[i])
      if ($isunknown(shape_words[i]))
        abort($sformatf("coefficient image %s has fewer than 32 words", path));
  endtask

  // A short kernel with a DC gain of gain_quarters / 4, to drive the FIR into saturation
  // on the flat parts of a square wave.
  task automatic make_loud_shape(int rate_class, int gain_quarters);
    int per_lane;
    int half;
    int unit;
    per_lane = (rate_class == 0) ? 16 : 32;
    half = 3 * per_lane;
    unit = 32768 * gain_quarters / 4 / 20;
    foreach (shape_words[i])
      shape_words[i] = '0;
    for (int i = 0; i < 4; i++) begin
      int k;
      k = half - 1 - i;
      shape_words[k % per_lane][16 * (k / per_lane) +: 16] = 16'((4 - i) * unit);
    end
  endtask

  // ADC pattern that follows the signs of the loaded shape, one FIR input sample per block
  task automatic use_sign_pattern(int channel, int rate_class, int block_cycles);
    int per_lane;
    int half;
    int coefficient;
    per_lane = (rate_class == 0) ? 16 : 32;
    half = 3 * per_lane;
    source[channel] = new(seed + 99, STIMULUS_PATTERN);
    source[channel].pattern_length = 4 * half;
    source[channel].pattern_block = 8 * block_cycles;
    for (int k = 0; k < 2 * half; k++) begin
      int mirrored;
      mirrored = (k < half) ? k : 2 * half - 1 - k;
      coefficient = int'($signed(shape_words[mirrored % per_lane][16 * (mirrored / per_lane) +: 16]));
      source[channel].pattern[k] = (coefficient >= 0) ? 511 : -512;
      source[channel].pattern[k + 2 * half] = (coefficient >= 0) ? -512 : 511;
    end
  endtask

  task automatic load_shape(int channel, int slot, int rate_class);
    int count;
    count = (rate_class == 0) ? 16 : 32;
    for (int i = 0; i < count; i++) begin
      write_register(coef_address(channel, 32 * slot + i, 0), shape_words[i][31:0]);
      write_register(coef_address(channel, 32 * slot + i, 1), shape_words[i][63:32]);
    end
  endtask

  // The holding register keeps its value across high-half writes, so a shape whose low halves are
  // all equal is loaded with one low-half write and 32 high-half writes.
  task automatic load_shape_shared_low(int channel, int slot);
    foreach (shape_words[i])
      if (shape_words[i][31:0] !== shape_words[0][31:0])
        abort("bench: shape loaded with one low half has unequal low halves");
    write_register(coef_address(channel, 32 * slot, 0), shape_words[0][31:0]);
    for (int i = 0; i < 32; i++)
      write_register(coef_address(channel, 32 * slot + i, 1), shape_words[i][63:32]);
  endtask

  task automatic load_named_shape(int channel, int slot, string name);
    read_shape(name);
    load_shape(channel, slot, name.substr(0, 1) == "r0" ? 0 : 1);
  endtask

  // Waits
  task automatic wait_dsp(int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  task automatic wait_filled(logic [3:0] mask, int limit);
    longint deadline;
    bit done;
    deadline = cycle + limit;
    do begin
      @(posedge clk_dsp);
      done = 1;
      for (int c = 0; c < 4; c++)
        if (mask[c] && !(channel_check[c].risen && !channel_check[c].pending))
          done = 0;
    end while (!done && cycle < deadline);
    if (!done)
      bench_log::fail($sformatf("cycle %0d: channels %b not filled within %0d cycles", cycle, mask, limit));
  endtask

  task automatic start_up();
    rst_dsp_n = 0;
    rst_reg_n = 0;
    #53.3ns;
    rst_reg_n = 1;
    #7.77ns;
    rst_dsp_n = 1;
    wait_reg(12);
    monitor_on = 1;
  endtask

  task automatic new_sources(int mode);
    for (int c = 0; c < 4; c++)
      source[c] = new(seed * 4 + c + 1, mode);
  endtask

  // End of run
  bit finishing = 0;

  task automatic abort(string reason);
    bench_log::fail(reason);
    finish();
  endtask

  function automatic void finish();
    real lowest;
    real value;
    if (finishing)
      return;
    finishing = 1;
    lowest = 8.0;
    for (int c = 0; c < 4; c++) begin
      value = channel_check[c].samples_per_cycle();
      if (value >= 0.0 && value < lowest)
        lowest = value;
      $display("channel %0d: %0d words compared, %0d cycles counted, %0d samples matched", c,
               channel_check[c].compared_words, channel_check[c].counted_cycles, channel_check[c].matched_samples);
    end
    $display("FIGURE samples_per_cycle %0.3f", lowest);
    if (lowest < 8.0 && bench_log::failures == 0)
      bench_log::fail("fewer than 8 matching samples per cycle");
    $display("%0d register accesses, %0d clk_dsp cycles, run %s", accesses, cycle, test_name);
    if (bench_log::failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", bench_log::failures);
    $finish;
  endfunction

  // clk_reg edges, to place a reset release and the accesses after it
  realtime reg_edge_time = 0;
  longint reg_edges = 0;

  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
    reg_edges++;
  end

  // Watchdog
  realtime watchdog_limit = 2ms;

  initial begin
    #1ns;
    while ($realtime < watchdog_limit)
      #1us;
    abort($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
  end

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    case (test_name)
      "workload": run_workload();
      "rates": run_rates();
      "bypass": run_bypass();
      "deskew": run_deskew();
      "regport": run_regport();
      "reset_dsp": run_reset_dsp();
      "reset_reg": run_reset_reg();
      "reconfig": run_reconfig();
      "phase": run_phase();
      "saturation": run_saturation();
      "reset_sweep": run_reset_sweep();
      "restart_fill": run_restart_fill();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  // all four channels limiting at rates 0, 1, 0, 2
  task automatic run_workload();
    realtime window_start;
    watchdog_limit = 120us;
    new_sources(STIMULUS_MIXED);
    start_up();

    load_named_shape(3, 1, "r14_gauss");
    set_config(3, 1, 2, 1);
    apply_aligned(4'b1000);
    load_named_shape(1, 2, "r14_sharp");
    set_config(1, 1, 1, 2);
    apply_aligned(4'b0010);
    load_named_shape(0, 0, "r0_sharp");
    set_config(0, 1, 0, 0);
    load_named_shape(2, 3, "r0_gauss");
    set_config(2, 1, 0, 3);
    apply_aligned(4'b0101);
    wait_filled(4'b1111, 40000);

    window_start = $realtime;
    wait_dsp(6000);
    read_register(ADDRESS_STATUS);
    $display("FIGURE workload_start_ns %0.1f", window_start / 1ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime / 1ns);
  endtask

  // rates 1 to 3 on channels 0 to 2, then rate 4 on every channel
  task automatic run_rates();
    longint reset_cycle;
    watchdog_limit = 200us;
    new_sources(STIMULUS_MIXED);
    start_up();

    read_shape("r14_gauss");
    load_shape_shared_low(2, 1);
    set_config(2, 1, 3, 1);
    apply_aligned(4'b0100);
    read_shape("r14_sharp");
    load_shape(1, 3, 1);
    set_config(1, 1, 2, 3);
    apply_aligned(4'b0010);
    read_shape("r14_gauss");
    load_shape_shared_low(0, 2);
    set_config(0, 1, 1, 2);
    apply_aligned(4'b0001);
    read_shape("r14_sharp");
    load_shape(3, 2, 1);
    wait_filled(4'b0111, 40000);
    wait_dsp(500);

    // Rate 4 runs the last octave. A clk_reg reset while the starts wait for the wrap clears every
    // CONFIG shadow, and the channels must still run on the settings of the APPLY. The APPLY is
    // timed so that its restarts just miss a wrap.
    set_config(0, 1, 4, 2);
    set_config(1, 1, 4, 3);
    set_config(2, 1, 4, 1);
    set_config(3, 1, 4, 2);
    apply_aligned(4'b1111, 240, 252);
    #3.3ns;
    reset_cycle = cycle;
    rst_reg_n = 0;
    wait_reg(2);
    #4.4ns;
    rst_reg_n = 1;
    wait_filled(4'b1111, 70000);
    for (int c = 0; c < 4; c++)
      if (reset_cycle + SHADOW_RESET_CYCLES >= channel_check[c].start + RESTART_LAUNCH)
        $display("note: channel %0d launched at cycle %0d, before the clk_reg reset at %0d had cleared CONFIG",
                 c, channel_check[c].start + RESTART_LAUNCH, reset_cycle);
    wait_dsp(1500);
  endtask

  // limiter off: reset release, latency marker, stop and re-APPLY
  task automatic run_bypass();
    watchdog_limit = 60us;
    new_sources(STIMULUS_MIXED);
    source[0] = new(seed, STIMULUS_QUIET);
    start_up();
    wait_filled(4'b1111, 200);

    wait_dsp(37);
    marker_value = 7;
    source[0].marker_pending = 7;
    wait_dsp(40);
    if (marker_seen < 0)
      bench_log::fail("bypass marker did not reach acq_data");
    else begin
      $display("FIGURE bypass_latency_cycles %0d", marker_seen - marker_cycle);
      if (marker_seen - marker_cycle > BYPASS_LATENCY_LIMIT)
        bench_log::fail($sformatf("bypass latency %0d cycles", marker_seen - marker_cycle));
    end
    source[0] = new(seed + 17, STIMULUS_MIXED);

    // an APPLY that changes nothing still restarts the valid
    apply(4'b1111);
    wait_filled(4'b1111, 100);
    apply(4'b0000);
    wait_dsp(300);

    // limiter on and off again
    load_named_shape(1, 0, "r0_sharp");
    set_config(1, 1, 0, 0);
    apply_aligned(4'b0010);
    wait_dsp(500);
    set_config(1, 0, 0, 0);
    apply(4'b0010);
    wait_filled(4'b0010, 100);
    write_register(coef_address(1, 5, 0), 32'h1234_5678);
    write_register(coef_address(1, 5, 1), 32'h9ABC_DEF0);
    read_register(coef_address(1, 5, 0));
    read_register(coef_address(1, 5, 1));
    wait_dsp(500);
    check_fall_to_rise();
  endtask

  // A bypass APPLY drops acq_valid after the strobe cycle, and the first word captured after the
  // strobe raises it again 6 + d cycles after the strobe, or 7 + d with a sample shift.
  task automatic check_fall_to_rise();
    int count;
    count = 0;
    for (int c = 0; c < 4; c++)
      foreach (channel_check[c].fall_to_rise[i]) begin
        count++;
        if (channel_check[c].fall_to_rise[i] != BYPASS_APPLY_REFILL)
          bench_log::fail($sformatf("channel %0d: acq_valid rose %0d cycles after its fall, plus the deskew, expected %0d",
                                    c, channel_check[c].fall_to_rise[i], BYPASS_APPLY_REFILL));
      end
    if (count == 0)
      bench_log::fail("bench: no bypass APPLY dropped acq_valid");
  endtask

  // deskew in bypass and in the limiter
  task automatic run_deskew();
    watchdog_limit = 120us;
    new_sources(STIMULUS_MIXED);
    start_up();
    wait_filled(4'b1111, 200);

    set_config(0, 0, 0, 0, 0, 0);
    set_config(1, 0, 0, 0, 1, 0);
    set_config(2, 0, 0, 0, 63, 7);
    set_config(3, 0, 0, 0, 17, 3);
    apply(4'b1111);
    wait_filled(4'b1111, 200);
    wait_dsp(200);
    check_fall_to_rise();

    read_shape("r0_sharp");
    for (int c = 0; c < 4; c++)
      load_shape(c, 0, 0);
    set_config(0, 1, 0, 0, 0, 0);
    set_config(1, 1, 0, 0, 1, 0);
    set_config(2, 1, 0, 0, 63, 7);
    set_config(3, 1, 0, 0, 17, 3);
    apply_aligned(4'b1111);
    wait_filled(4'b1111, 4000);
    wait_dsp(300);

    set_config(0, 1, 0, 0, 5, 1);
    set_config(1, 1, 0, 0, 0, 7);
    set_config(2, 1, 0, 0, 62, 0);
    set_config(3, 1, 0, 0, 1, 1);
    apply_aligned(4'b1111);
    wait_filled(4'b1111, 4000);
    wait_dsp(300);
  endtask

  // refusals and readback
  task automatic run_regport();
    logic [15:0] unmapped [0:11] = '{16'h0003, 16'h0004, 16'h000F, 16'h0018, 16'h001F, 16'h0020, 16'h0100,
                                     16'h0FFF, 16'h1400, 16'h2000, 16'h8000, 16'hFFFF};
    bit refused;
    logic [31:0] read_data;
    longint pending_request;
    bit pending_met;
    watchdog_limit = 150us;
    new_sources(STIMULUS_MIXED);
    start_up();

    read_register(ADDRESS_ID);
    foreach (unmapped[i]) begin
      expect_refusal(0, unmapped[i], '0);
      expect_refusal(1, unmapped[i], 32'hFFFF_FFFF);
    end
    expect_refusal(1, ADDRESS_ID, 32'h0);
    expect_refusal(1, ADDRESS_STATUS, 32'hFF);

    // A high half written first after start-up stores a low half of 0
    write_register(coef_address(0, 21, 1), 32'h2468_ACE0);
    read_register(coef_address(0, 21, 0));
    read_register(coef_address(0, 21, 1));
    expect_refusal(0, ADDRESS_APPLY, '0);
    for (int c = 0; c < 4; c++)
      expect_refusal(1, applied_address(c), 32'h1);

    // CONFIG fields, ignored bits and refused rates
    write_register(config_address(0), 32'hFFFF_FFF9);
    read_register(config_address(0));
    write_register(config_address(1), 32'h0005_2A34);
    for (int rate = 5; rate < 8; rate++)
      expect_refusal(1, config_address(1), 32'(rate << 1) | 32'h0000_0100);
    for (int c = 0; c < 4; c++) begin
      read_register(config_address(c));
      read_register(applied_address(c));
    end
    write_register(config_address(0), 32'h0000_0000);
    write_register(config_address(1), 32'h0000_0000);

    // COEF halves: the low half waits in the holding register
    write_register(coef_address(2, 9, 0), 32'h1111_2222);
    write_register(coef_address(2, 9, 1), 32'h3333_4444);
    read_register(coef_address(2, 9, 0));
    read_register(coef_address(2, 9, 1));
    write_register(coef_address(2, 9, 0), 32'h5555_6666);
    read_register(coef_address(2, 9, 0));
    read_register(coef_address(2, 9, 1));
    write_register(coef_address(2, 9, 1), 32'h7777_8888);
    read_register(coef_address(2, 9, 0));
    read_register(coef_address(2, 9, 1));
    write_register(coef_address(3, 127, 0), 32'hCAFE_0001);
    write_register(coef_address(3, 127, 1), 32'hCAFE_0002);
    read_register(coef_address(3, 127, 1));
    read_register(coef_address(3, 127, 0));

    // COEF while running and while a start is pending
    read_shape("r0_gauss");
    load_shape(0, 0, 0);
    load_shape(1, 1, 0);
    // The APPLY arrives just after a launch, so the start waits almost a whole turn, and the
    // COEF write that follows is decided before the next one. The APPLY and the write take
    // 260 to 290 cycles, about as long as the turn, and the crossing's delay depends on the
    // clocks' phase, so the alignment is tried again, earlier or later.
    pending_met = 0;
    foreach (ALIGN_SHIFTS[attempt]) begin
      if (!pending_met) begin
        set_config(0, 0, 0, 0);
        apply(4'b0001);
        set_config(0, 1, 0, 0);
        apply_aligned(4'b0001, 230 + ALIGN_SHIFTS[attempt], 252 + ALIGN_SHIFTS[attempt]);
        $display("APPLY at cycle %0d, acknowledged at %0d", last_request_cycle, last_acknowledge_cycle);
        expect_refusal(1, coef_address(0, 3, 0), 32'h0);
        pending_request = last_request_cycle;
        expect_refusal(0, coef_address(0, 3, 1), '0);
        wait_filled(4'b0001, 4000);
        pending_met = pending_request + COEF_DECISION_CYCLES < channel_check[0].start + RESTART_LAUNCH;
        if (!pending_met)
          $display("COEF write at cycle %0d came after the launch at %0d, trying another alignment",
                   pending_request, channel_check[0].start + RESTART_LAUNCH);
      end
    end
    // Both refusals come from the applied enable, so they look the same at the pins. Where
    // no attempt landed in the wait, only the refusal while running was seen.
    if (!pending_met)
      $display("note: no COEF write met a pending start, the refusal was seen while running");
    set_config(1, 1, 0, 1, 2, 5);
    read_register(ADDRESS_STATUS);
    expect_refusal(1, coef_address(0, 3, 0), 32'h0);
    expect_refusal(0, coef_address(0, 40, 1), 32'h0);
    read_register(ADDRESS_STATUS);
    read_register(applied_address(0));
    apply_aligned(4'b0010);
    read_register(applied_address(1));
    wait_filled(4'b0011, 4000);
    read_register(ADDRESS_STATUS);

    // stop, then COEF at once
    set_config(0, 0, 0, 0);
    apply(4'b0001);
    write_register(coef_address(0, 3, 0), 32'hABCD_0123);
    write_register(coef_address(0, 3, 1), 32'h4567_89AB);
    read_register(coef_address(0, 3, 1));
    read_register(applied_address(0));
    wait_filled(4'b0011, 200);
    wait_dsp(100);
    read_register(ADDRESS_STATUS);
    apply(4'b0000);
    read_register(ADDRESS_STATUS);
    wait_dsp(200);
  endtask

  // clk_dsp reset alone
  task automatic run_reset_dsp();
    bit refused;
    logic [31:0] read_data;
    watchdog_limit = 120us;
    new_sources(STIMULUS_MIXED);
    start_up();

    read_shape("r0_sharp");
    load_shape(0, 0, 0);
    load_shape(2, 2, 0);
    set_config(0, 1, 0, 0);
    set_config(1, 0, 0, 0, 3, 2);
    set_config(2, 1, 0, 2, 9, 0);
    set_config(3, 0, 0, 1, 0, 0);
    apply_aligned(4'b0111);
    set_config(3, 1, 3, 1, 40, 6);
    wait_filled(4'b0111, 4000);
    wait_dsp(200);

    // A low half waits in channel 1's holding register when the reset comes
    write_register(coef_address(1, 40, 0), 32'h0BAD_C0DE);

    // long reset in mid-traffic
    #0.37ns;
    rst_dsp_n = 0;
    wait_reg(2);
    access(0, applied_address(0), '0, refused, read_data);
    access(0, config_address(3), '0, refused, read_data);
    access(0, ADDRESS_ID, '0, refused, read_data);
    access(1, coef_address(3, 0, 0), 32'h1, refused, read_data);

    // first clk_reg cycle after the reset
    @(posedge clk_reg);
    #12.1ns;
    rst_dsp_n = 1;
    access(0, applied_address(2), '0, refused, read_data, 1);
    wait_reg(10);
    for (int c = 0; c < 4; c++) begin
      read_register(applied_address(c));
      read_register(config_address(c));
    end
    read_register(coef_address(0, 7, 1));
    read_register(coef_address(2, 64 + 15, 0));
    read_register(ADDRESS_STATUS);
    // The reset cleared the holding register: the word takes a low half of 0
    write_register(coef_address(1, 40, 1), 32'h1357_9BDF);
    read_register(coef_address(1, 40, 0));
    read_register(coef_address(1, 40, 1));
    wait_dsp(300);

    // short pulse while a COEF read waits on clk_dsp
    access(0, coef_address(1, 3, 0), '0, refused, read_data, 0, 25ns, 2ns);
    wait_reg(10);
    read_register(ADDRESS_STATUS);

    // short pulse during an APPLY that starts a channel
    access(1, ADDRESS_APPLY, 32'h1, refused, read_data, 0, 25ns, 2ns);
    wait_reg(10);
    read_register(applied_address(0));
    read_register(ADDRESS_STATUS);
    wait_dsp(6000);
    read_register(ADDRESS_STATUS);
    read_register(applied_address(0));
  endtask

  // clk_reg reset alone
  task automatic run_reset_reg();
    bit refused;
    logic [31:0] read_data;
    watchdog_limit = 120us;
    new_sources(STIMULUS_MIXED);
    start_up();

    read_shape("r0_gauss");
    load_shape(0, 0, 0);
    load_shape(1, 0, 0);
    set_config(0, 1, 0, 0);
    set_config(1, 1, 0, 0, 11, 4);
    set_config(2, 0, 0, 0, 2, 1);
    apply_aligned(4'b0111);
    set_config(0, 0, 0, 0);
    set_config(3, 1, 1, 1, 3, 3);
    wait_filled(4'b0111, 4000);

    // long reset in mid-traffic
    #1.7ns;
    rst_reg_n = 0;
    wait_dsp(150);
    #2.2ns;
    rst_reg_n = 1;
    wait_reg(8);
    for (int c = 0; c < 4; c++) begin
      read_register(config_address(c));
      read_register(applied_address(c));
    end
    read_register(ADDRESS_STATUS);

    // request held high across a reset
    set_config(2, 1, 0, 0);
    set_config(3, 0, 0, 0, 5, 0);
    #3.3ns;
    rst_reg_n = 0;
    @(posedge clk_reg);
    reg_write <= 1;
    reg_addr <= ADDRESS_APPLY;
    reg_wdata <= 32'hF;
    @(posedge clk_reg);
    reg_req <= 1;
    wait_reg(4);
    #4.4ns;
    rst_reg_n = 1;
    held_request(refused, read_data);
    if (!refused)
      bench_log::fail("request held across the clk_reg reset was not refused");
    for (int c = 0; c < 4; c++) begin
      read_register(config_address(c));
      read_register(applied_address(c));
    end

    // same for a CONFIG write
    #3.3ns;
    rst_reg_n = 0;
    @(posedge clk_reg);
    reg_write <= 1;
    reg_addr <= config_address(1);
    reg_wdata <= 32'h0000_0033;
    @(posedge clk_reg);
    reg_req <= 1;
    wait_reg(3);
    #1.1ns;
    rst_reg_n = 1;
    held_request(refused, read_data);
    if (!refused)
      bench_log::fail("request held across the clk_reg reset was not refused");
    read_register(config_address(1));

    // clk_reg reset after an APPLY has reached clk_dsp: it completes there, and the host sees reg_err
    wait_reg(8);
    set_config(2, 0, 0, 0, 9, 2);
    access(1, ADDRESS_APPLY, 32'h4, refused, read_data, 0, 90ns, 60ns, 1);
    wait_reg(8);
    read_register(applied_address(2));
    read_register(config_address(2));

    // first clk_reg cycle after the reset
    #3.3ns;
    rst_reg_n = 0;
    wait_reg(3);
    #5.5ns;
    rst_reg_n = 1;
    access(1, config_address(2), 32'h0000_1103, refused, read_data, 1);
    read_register(config_address(2));
    read_register(ADDRESS_ID);
    wait_dsp(500);
  endtask

  // the host side of a request raised during reset
  task automatic held_request(output bit refused, output logic [31:0] read_data);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_reg);
      if (++waited > REGISTER_TIMEOUT)
        abort("no reg_ack for the request held across the clk_reg reset");
    end while (reg_ack !== 1'b1);
    refused = reg_err;
    read_data = reg_rdata;
    if (read_data !== '0)
      bench_log::fail($sformatf("reg_rdata is 0x%08h for a refused access", read_data));
    reg_req <= 0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      if (++waited > REGISTER_TIMEOUT)
        abort("reg_ack stays high after the held request");
    end while (reg_ack !== 1'b0);
  endtask

  // one channel reconfigured while the others run
  task automatic run_reconfig();
    bit refused;
    logic [31:0] read_data;
    longint config_request;
    bit config_met;
    watchdog_limit = 150us;
    new_sources(STIMULUS_MIXED);
    start_up();

    read_shape("r0_sharp");
    load_shape(0, 0, 0);
    load_shape(1, 0, 0);
    load_shape(3, 0, 0);
    read_shape("r0_gauss");
    load_shape(0, 1, 0);
    load_shape(3, 1, 0);
    set_config(0, 1, 0, 0);
    set_config(1, 1, 0, 0, 4, 0);
    set_config(3, 1, 0, 1, 0, 2);
    apply_aligned(4'b1011);
    wait_filled(4'b1011, 4000);
    wait_dsp(200);

    // stop channel 1 and load coefficients right away
    set_config(1, 0, 0, 0, 4, 0);
    apply(4'b0010);
    read_shape("r14_gauss");
    load_shape(1, 3, 1);
    set_config(1, 1, 1, 3, 0, 5);
    apply_aligned(4'b0010);
    access(1, coef_address(1, 96, 0), 32'h0, refused, read_data);
    if (!refused)
      bench_log::fail("COEF write after a start was not refused");

    // Shape change on a running channel. CONFIG 0 is rewritten with another rate and shape while
    // the start waits for the wrap, and the channel must still run on the settings of the APPLY.
    // The APPLY is timed so that its restart just misses a wrap. Where the crossing's delay lets
    // the start meet that wrap before the write, another alignment is tried.
    config_met = 0;
    foreach (ALIGN_SHIFTS[attempt]) begin
      if (!config_met) begin
        set_config(0, 1, 0, 1);
        apply_aligned(4'b0001, 240 + ALIGN_SHIFTS[attempt], 252 + ALIGN_SHIFTS[attempt]);
        set_config(0, 1, 1, 0);
        config_request = last_request_cycle;
        wait_filled(4'b0001, 4000);
        config_met = config_request + CONFIG_TAKEN_CYCLES < channel_check[0].start + RESTART_LAUNCH;
        if (!config_met)
          $display("CONFIG write at cycle %0d came after the launch at %0d, trying another alignment",
                   config_request, channel_check[0].start + RESTART_LAUNCH);
      end
    end
    if (!config_met)
      $display("note: no CONFIG write met a pending start");
    wait_filled(4'b1011, 12000);
    set_config(2, 1, 0, 0);
    read_shape("r0_gauss");
    load_shape(2, 0, 0);
    apply_aligned(4'b0100);
    wait_filled(4'b1111, 12000);
    wait_dsp(500);
  endtask

  // equal settings started at different wraps stay in phase
  task automatic run_phase();
    watchdog_limit = 150us;
    new_sources(STIMULUS_MIXED);
    copy_from[1] = 0;
    copy_from[3] = 2;
    start_up();
    compare_pairs = 1;

    read_shape("r14_sharp");
    load_shape(0, 2, 1);
    set_config(0, 1, 3, 2);
    apply_aligned(4'b0001);
    load_shape(1, 2, 1);
    set_config(1, 1, 3, 2);
    apply(4'b0010);
    read_shape("r0_gauss");
    load_shape(2, 1, 0);
    load_shape(3, 1, 0);
    set_config(2, 1, 0, 1);
    set_config(3, 1, 0, 1);
    apply(4'b0100);
    wait_dsp(3 * 256 + 71);
    apply(4'b1000);
    wait_filled(4'b1111, 40000);
    wait_dsp(1000);
    for (int pair = 0; pair < 2; pair++) begin
      if (pair_compared[pair] < 1000)
        bench_log::fail($sformatf("only %0d cycles compared between channels %0d and %0d", pair_compared[pair],
                                  2 * pair, 2 * pair + 1));
      if (channel_check[2 * pair].start == channel_check[2 * pair + 1].start)
        bench_log::fail($sformatf("bench: channels %0d and %0d restarted at the same wrap", 2 * pair, 2 * pair + 1));
    end
  endtask

  // full-scale square waves into loud and sharp shapes, and a sign pattern into the sharp shape
  task automatic run_saturation();
    watchdog_limit = 150us;
    new_sources(STIMULUS_SQUARE);
    source[1].square_half_period = 352;
    start_up();

    make_loud_shape(0, 12);
    load_shape(0, 3, 0);
    make_loud_shape(1, 10);
    load_shape(2, 0, 1);
    read_shape("r0_sharp");
    load_shape(1, 1, 0);
    load_shape(3, 2, 0);
    use_sign_pattern(3, 0, 16);
    set_config(0, 1, 0, 3);
    set_config(1, 1, 0, 1);
    set_config(2, 1, 1, 0, 2, 3);
    set_config(3, 1, 0, 2);
    apply_aligned(4'b1111);
    wait_filled(4'b1111, 12000);
    wait_dsp(4500);
    for (int c = 0; c < 4; c++)
      $display("channel %0d: output reached %0d and %0d", c, channel_check[c].highest, channel_check[c].lowest);
    for (int c = 0; c < 4; c++)
      if (c != 1 && (channel_check[c].highest != 32767 || channel_check[c].lowest != -32768))
        bench_log::fail($sformatf("channel %0d did not reach both rails", c));
  endtask

  // clk_dsp reset alone, swept over the phase counter in mid-traffic
  int sweep_resets = 0;
  longint release_edges;

  // first pin cycle at or after earliest that lies phase cycles after a launch slot
  function automatic longint phase_cycle(longint earliest, int phase);
    longint offset;
    offset = longint'(phase) - (earliest - channel_check[0].release_cycle - RESTART_GRID - RESTART_LAUNCH);
    offset = offset % 256;
    if (offset < 0)
      offset += 256;
    return earliest + offset;
  endfunction

  // The pin falls just after the edge of pin cycle fall and is seen low at width edges. A release
  // within 1 ns of a clk_reg edge is moved on by a cycle, so that the register port leaves its view
  // of the reset on the fourth clk_reg edge after the release.
  task automatic pulse_dsp_reset(longint fall, int width, realtime fall_delay, realtime rise_delay);
    if (cycle >= fall)
      abort($sformatf("bench: reset placed at cycle %0d, already past", fall));
    wait (cycle >= fall);
    #(fall_delay);
    rst_dsp_n = 0;
    wait (cycle >= fall + width);
    #(rise_delay);
    while ($realtime - reg_edge_time < 1ns || $realtime - reg_edge_time > 19ns) begin
      @(posedge clk_dsp);
      #(rise_delay);
    end
    rst_dsp_n = 1;
    release_edges = reg_edges;
    sweep_resets++;
  endtask

  // Waits until an access started next is first seen at clk_reg edge number after the release.
  // The host raises its request half a clk_reg cycle after an edge in this run, because a request
  // raised in the time step of an edge races with the port's sampling of it.
  task automatic await_reg_edge(int number);
    if (reg_edges >= release_edges + number - 1)
      abort($sformatf("bench: clk_reg edge %0d after the release already passed", number));
    if (number > 2) begin
      wait (reg_edges >= release_edges + number - 2);
      #1ns;
    end
  endtask

  // One reset in the traffic that the last APPLY started, then the first access after it and
  // the APPLY that starts the traffic again. The reset falls once the APPLY has been answered and
  // its launch has passed, at the given phase. The register port sees the clk_dsp reset up to the
  // fourth clk_reg edge after the release, so a clk_dsp access first seen at the second or fourth
  // edge must be refused, and one first seen at the fifth is served.
  task automatic sweep_step(int index, int phase, logic [3:0] mask, logic [3:0] filled = 4'b0000);
    localparam int WIDTHS [7] = '{1, 2, 3, 5, 8, 13, 30};
    localparam int COEF_WORDS [4] = '{32, 64, 32, 0};
    longint earliest;
    int channel;
    bit refused;
    logic [31:0] read_data;

    if (filled != 0)
      wait_filled(filled, 4000);
    earliest = phase_cycle(last_request_cycle + 120, 0);
    if (earliest < last_acknowledge_cycle + 70)
      earliest = last_acknowledge_cycle + 70;
    if (earliest < cycle + 2)
      earliest = cycle + 2;
    pulse_dsp_reset(phase_cycle(earliest, phase), WIDTHS[index % 7], (0.1 + 0.1 * (index % 7)) * 1ns,
                    (0.15 + 0.15 * (index % 5)) * 1ns);

    // first access, seen at edge 2, 4 or 5
    channel = (index / 8) % 4;
    case (index % 8)
      0: access(0, applied_address(channel), '0, refused, read_data, 1);
      1: begin
        await_reg_edge(5);
        access(1, ADDRESS_APPLY, 32'(mask), refused, read_data);
      end
      2: access(0, config_address(channel), '0, refused, read_data);
      3: begin
        await_reg_edge(4);
        access(0, ADDRESS_STATUS, '0, refused, read_data, 1);
      end
      4: begin
        await_reg_edge(5);
        access(0, coef_address(channel, COEF_WORDS[channel] + index % 16, index % 2), '0, refused, read_data);
      end
      5: access(1, ADDRESS_APPLY, 32'(mask), refused, read_data, 1);
      6: begin
        await_reg_edge(5);
        access(0, applied_address(channel), '0, refused, read_data);
      end
      default: begin
        await_reg_edge(4);
        access(1, ADDRESS_APPLY, 32'(mask), refused, read_data, 1);
      end
    endcase

    // traffic again, once the port is out of its view of the reset
    if (index % 8 != 1) begin
      if (reg_edges < release_edges + 3)
        await_reg_edge(5);
      apply(mask);
    end
  endtask

  task automatic run_reset_sweep();
    localparam int FILLED_PHASES [5] = '{13, 100, 171, 222, 250};
    watchdog_limit = 400us;
    host_request_delay = 10ns;
    new_sources(STIMULUS_MIXED);
    start_up();

    read_shape("r0_sharp");
    load_shape(0, 0, 0);
    read_shape("r0_gauss");
    load_shape(1, 0, 0);
    load_shape(3, 0, 0);
    read_shape("r14_gauss");
    load_shape_shared_low(0, 1);
    load_shape_shared_low(2, 1);
    read_shape("r14_sharp");
    load_shape(1, 2, 1);

    // rates 4, 3 and 2 beside a deskewed bypass, over the whole turn of the phase counter
    set_config(0, 1, 4, 1);
    set_config(1, 1, 3, 2);
    set_config(2, 1, 2, 1);
    set_config(3, 0, 0, 0, 9, 3);
    apply(4'b1111);
    for (int i = 0; i < 256; i++)
      sweep_step(i, i, 4'b1111);

    // rates 0 and 1, a deskewed limiter and the widest deskew in bypass
    set_config(0, 1, 0, 0);
    set_config(1, 1, 1, 2);
    set_config(2, 0, 0, 0, 63, 7);
    set_config(3, 1, 0, 0, 4, 2);
    apply(4'b1111);
    for (int i = 0; i < 32; i++)
      sweep_step(256 + i, i, 4'b1111);

    // resets while the rate-0 outputs are valid
    set_config(2, 1, 2, 1);
    apply(4'b1111);
    foreach (FILLED_PHASES[i])
      sweep_step(288 + i, FILLED_PHASES[i], 4'b1111, 4'b1001);

    // rates 0, 1 and 2 through their fill after the last reset
    wait_filled(4'b1111, 20000);
    wait_dsp(500);
    for (int c = 0; c < 4; c++) begin
      read_register(config_address(c));
      read_register(applied_address(c));
    end
    read_register(ADDRESS_STATUS);

    $display("%0d clk_dsp resets", sweep_resets);
    for (int c = 0; c < 4; c++)
      if (channel_check[c].releases != sweep_resets + 1 || channel_check[c].release_rises != sweep_resets + 1)
        bench_log::fail($sformatf("channel %0d: %0d releases seen and %0d bypass rises after them, expected %0d",
                                  c, channel_check[c].releases, channel_check[c].release_rises, sweep_resets + 1));
  endtask

  // Restart of a filling run near its first valid
  localparam int REG_PERIOD_PS = 20000;
  localparam int RESTART_AFTER_EDGE_2 = 5;
  localparam int OUTPUT_STAGES = 4;

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now / 1ps);
  endfunction

  // clk_dsp edges up to a time, as the clock generator places them
  function automatic longint dsp_edges_at(longint time_ps);
    return (time_ps - low_ps) / (low_ps + high_ps) + 1;
  endfunction

  // The partition sees a restart RESTART_AFTER_EDGE_2 cycles after the port's second clk_reg edge
  // with reg_req high, and those edges lie 22 cycles apart. A clk_dsp reset released at a chosen
  // cycle moves the wraps instead, so that the restart lands lead cycles from the first out_valid.
  task automatic restart_near_fill(int channel, int rate, int shape, int lead);
    logic [3:0] mask;
    longint edge_ps;
    longint request_ps;
    longint restart_pin;
    longint release_cycle;
    longint start;
    longint restart_start;
    mask = 4'(1 << channel);
    set_config(channel, 1, rate, shape);

    // request edge, then the release that suits it
    @(posedge clk_reg);
    edge_ps = now_ps();
    if (cycle != dsp_edges_at(edge_ps))
      abort($sformatf("bench: cycle %0d at %0d ps, the clock period gives %0d", cycle, edge_ps,
                      dsp_edges_at(edge_ps)));
    #1ns;
    rst_dsp_n = 0;
    request_ps = edge_ps;
    do begin
      request_ps += REG_PERIOD_PS;
      restart_pin = dsp_edges_at(request_ps + 2 * REG_PERIOD_PS) + RESTART_AFTER_EDGE_2;
      release_cycle = restart_pin - lead + OUTPUT_STAGES - LIMITER_LATENCY[rate] - FILL[rate] - RESTART_GRID - 2 * 256;
    end while (release_cycle < cycle + 10);
    wait (cycle == release_cycle - 1);
    #(high_ps * 1ps / 2);
    rst_dsp_n = 1;

    // fresh start, at the second wrap after the release
    wait_reg(6);
    apply_aligned(mask);
    start = release_cycle + RESTART_GRID;
    while (start <= last_request_cycle)
      start += 256;
    if (start != release_cycle + RESTART_GRID + 2 * 256)
      abort($sformatf("bench: channel %0d starts at cycle %0d, planned for %0d", channel, start,
                      release_cycle + RESTART_GRID + 2 * 256));

    // restart at rate 0 while the run fills
    set_config(channel, 1, 0, 0);
    restart_start = start;
    while (restart_start + RESTART_LAUNCH < restart_pin + 3)
      restart_start += 256;
    watch_from = dsp_edges_at(request_ps + longint'(host_request_delay / 1ps));
    watch_rise = restart_start + LIMITER_LATENCY[0] + FILL[0];
    if (now_ps() + 1000 > request_ps - REG_PERIOD_PS)
      abort($sformatf("bench: restart edge at %0d ps passed before the APPLY was ready", request_ps));
    #((request_ps - REG_PERIOD_PS - 1000 - now_ps()) * 1ps);
    @(posedge clk_reg);
    $display("channel %0d, rate %0d: restart request at cycle %0d, at the partition %0d cycles from out_valid, first good word due at %0d",
             channel, rate, watch_from, lead, watch_rise);
    watch_channel = channel;
    apply(mask);
    if (last_request_cycle != watch_from)
      abort($sformatf("bench: restart requested at cycle %0d, planned for %0d", last_request_cycle, watch_from));

    // STATUS while filling and once good
    read_register(ADDRESS_STATUS);
    wait (cycle >= watch_rise + 80);
    read_register(ADDRESS_STATUS);
  endtask

  // restarts just before and after the first valid of a filling run, at rates 0 and 1
  task automatic run_restart_fill();
    watchdog_limit = 250us;
    // A request raised in the time step of a clk_reg edge races with the port's sampling, so
    // requests rise mid-cycle here and the port first sees them at the next edge.
    host_request_delay = 10ns;
    new_sources(STIMULUS_MIXED);
    start_up();

    read_shape("r0_sharp");
    load_shape(0, 0, 0);
    load_shape(1, 0, 0);
    read_shape("r14_gauss");
    load_shape_shared_low(1, 2);

    for (int lead = -8; lead <= 2; lead++)
      restart_near_fill((lead % 2 == 0) ? 0 : 1, 0, 0, lead);
    for (int lead = -3; lead <= 0; lead++)
      restart_near_fill(1, 1, 2, lead);
  endtask

endmodule
