`timescale 1ns/1ps

// Reference arithmetic of one channel, ADC stimulus and output checker for the bwl_top testbench
package bwl_reference_pkg;

  localparam int DECIMATOR_TAPS = 43;

  localparam int G [0:42] = '{
    -1, 0, 9, 16, 18, 0, -66, -144, -207, -256, -297, -288, -212, 0,
    468, 1056, 1674, 2304, 2918, 3456, 3888, 4096, 3888, 3456, 2918,
    2304, 1674, 1056, 468, 0, -212, -288, -297, -256, -207, -144, -66,
    0, 18, 16, 9, 0, -1
  };

  localparam int B [0:18] = '{
    121, 0, -617, 0, 1964, 0, -5357, 0, 20273, 32768,
    20273, 0, -5357, 0, 1964, 0, -617, 0, 121
  };

  function automatic int saturate(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // round half up, then saturate
  function automatic int round_shift(longint sum, int shift);
    longint rounded;
    rounded = (sum + (longint'(1) <<< (shift - 1))) >>> shift;
    return saturate(rounded);
  endfunction

  function automatic int adc_sample(logic [79:0] word, int index);
    logic signed [9:0] code;
    code = word[10 * index +: 10];
    return int'(code);
  endfunction

  function automatic int acq_sample(logic [127:0] word, int index);
    logic signed [15:0] code;
    code = word[16 * index +: 16];
    return int'(code);
  endfunction

  // Limiter arithmetic on the stream of one restart
  //
  // Every stored sample carries a flag that is set when it depends on a
  // sample from before the restart. History before index 0 is zero with the
  // flag set, so flagged outputs are never compared, and the first unflagged
  // word gives the fill t0 from the filter spans alone.
  class limiter_model;
    int rate;
    int octaves;
    int taps;
    int coef [0:127];
    longint t;

    int x_value [0:63];
    bit x_dirty [0:63];
    int q_value [0:8][0:31];
    bit q_dirty [0:8][0:31];
    int u_value [0:255];
    bit u_dirty [0:255];
    int r_value [0:8][0:15];
    bit r_dirty [0:8][0:15];

    int y_history [0:1023][0:7];
    bit y_dirty [0:1023];

    function new(int rate_setting, int coefficients [0:127]);
      rate = rate_setting;
      octaves = rate_setting + 4;
      taps = (rate_setting == 0) ? 96 : 192;
      coef = coefficients;
      t = 0;
      foreach (x_value[i]) begin
        x_value[i] = 0;
        x_dirty[i] = 1;
      end
      foreach (q_value[s, i]) begin
        q_value[s][i] = 0;
        q_dirty[s][i] = 1;
      end
      foreach (u_value[i]) begin
        u_value[i] = 0;
        u_dirty[i] = 1;
      end
      foreach (r_value[s, i]) begin
        r_value[s][i] = 0;
        r_dirty[s][i] = 1;
      end
      foreach (y_dirty[i])
        y_dirty[i] = 1;
    endfunction

    // one pin cycle: eight ADC codes in, eight output samples of word t out
    function void step(logic [79:0] word);
      longint sum;
      bit dirty;
      longint base;
      longint m;
      longint n;
      int value;

      base = 8 * t;
      for (int s = 0; s < 8; s++) begin
        x_value[int'((base + s) & 63)] = adc_sample(word, s);
        x_dirty[int'((base + s) & 63)] = 0;
      end

      // polyphase decimator
      sum = 0;
      dirty = 0;
      for (int k = 0; k < DECIMATOR_TAPS; k++) begin
        n = base + 7 - k;
        sum += longint'(G[k]) * x_value[int'(n & 63)];
        dirty |= x_dirty[int'(n & 63)];
      end
      q_value[0][int'(t & 31)] = round_shift(sum, 10);
      q_dirty[0][int'(t & 31)] = dirty;

      // octave decimator
      for (int s = 1; s <= octaves; s++) begin
        if ((t & ((longint'(1) <<< s) - 1)) == 0) begin
          m = t >>> s;
          sum = 0;
          dirty = 0;
          for (int k = 0; k < 19; k++) begin
            n = 2 * m - k;
            sum += longint'(B[k]) * q_value[s - 1][int'(n & 31)];
            dirty |= q_dirty[s - 1][int'(n & 31)];
          end
          q_value[s][int'(m & 31)] = round_shift(sum, 16);
          q_dirty[s][int'(m & 31)] = dirty;
        end
      end

      // long FIR
      if ((t & ((longint'(1) <<< octaves) - 1)) == 0) begin
        m = t >>> octaves;
        u_value[int'(m & 255)] = q_value[octaves][int'(m & 31)];
        u_dirty[int'(m & 255)] = q_dirty[octaves][int'(m & 31)];
        sum = 0;
        dirty = 0;
        for (int k = 0; k < taps / 2; k++) begin
          longint newer;
          longint older;
          newer = m - k;
          older = m - taps + 1 + k;
          sum += longint'(coef[k]) * (u_value[int'(newer & 255)] + u_value[int'(older & 255)]);
          dirty |= u_dirty[int'(newer & 255)] | u_dirty[int'(older & 255)];
        end
        r_value[octaves][int'(m & 15)] = round_shift(sum, 15);
        r_dirty[octaves][int'(m & 15)] = dirty;
      end

      // octave interpolator
      for (int s = octaves; s >= 1; s--) begin
        if ((t & ((longint'(1) <<< (s - 1)) - 1)) == 0) begin
          n = t >>> (s - 1);
          m = n >>> 1;
          if ((n & 1) == 0) begin
            sum = 0;
            dirty = 0;
            for (int j = 0; j < 10; j++) begin
              sum += longint'(2 * B[2 * j]) * r_value[s][int'((m - j) & 15)];
              dirty |= r_dirty[s][int'((m - j) & 15)];
            end
            value = round_shift(sum, 16);
          end
          else begin
            value = r_value[s][int'((m - 4) & 15)];
            dirty = r_dirty[s][int'((m - 4) & 15)];
          end
          r_value[s - 1][int'(n & 15)] = value;
          r_dirty[s - 1][int'(n & 15)] = dirty;
        end
      end

      // polyphase interpolator
      dirty = 0;
      for (int j = 0; j < 6; j++)
        dirty |= r_dirty[0][int'((t - j) & 15)];
      for (int p = 0; p < 8; p++) begin
        sum = 0;
        for (int j = 0; p + 8 * j < DECIMATOR_TAPS; j++)
          sum += longint'(G[p + 8 * j]) * r_value[0][int'((t - j) & 15)];
        y_history[int'(t & 1023)][p] = round_shift(sum, 12);
      end
      y_dirty[int'(t & 1023)] = dirty;

      t++;
    endfunction

    // output sample n of the stream, from the last 1024 words
    function bit sample(longint n, output int value);
      longint word;
      word = n >>> 3;
      if (n < 0 || word >= t || word < t - 1024) begin
        value = 0;
        return 0;
      end
      value = y_history[int'(word & 1023)][int'(n & 7)];
      return !y_dirty[int'(word & 1023)];
    endfunction

    function bit word_dirty(longint word);
      return y_dirty[int'(word & 1023)];
    endfunction
  endclass

  // ADC stimulus of one channel, deterministic from its seed
  localparam int STIMULUS_MIXED = 0;
  localparam int STIMULUS_SQUARE = 1;
  localparam int STIMULUS_QUIET = 2;
  localparam int STIMULUS_PATTERN = 3;

  class adc_source;
    int mode;
    int unsigned state;
    int noise_fast;
    int noise_slow;
    longint unsigned tone_phase [0:1];
    longint unsigned tone_step [0:1];
    int tone_amplitude [0:1];
    int burst_countdown;
    int burst_length;
    int burst_half_period;
    int burst_position;
    int burst_kind;
    int square_half_period;
    longint square_position;
    int marker_pending;
    int pattern [0:1023];
    int pattern_length;
    int pattern_block;
    static int sine [0:4095];
    static bit sine_ready = 0;

    function new(int unsigned seed, int stimulus_mode);
      real frequency;
      mode = stimulus_mode;
      state = seed * 32'h9E37_79B9 + 32'h1234_5677;
      if (state == 0)
        state = 1;
      if (!sine_ready) begin
        for (int i = 0; i < 4096; i++)
          sine[i] = int'($rtoi(16384.0 * $sin(2.0 * 3.14159265358979 * i / 4096.0)));
        sine_ready = 1;
      end
      noise_fast = 0;
      noise_slow = 0;

      // one tone in the 1.25 to 20 MHz bands, one far above them
      frequency = 0.4e6 + real'(random_range(0, 15000)) * 1.0e3;
      tone_step[0] = longint'(frequency / 8.8e9 * 4294967296.0 * 65536.0);
      frequency = 30.0e6 + real'(random_range(0, 400)) * 1.0e6;
      tone_step[1] = longint'(frequency / 8.8e9 * 4294967296.0 * 65536.0);
      tone_phase[0] = longint'(random_range(0, 65535)) << 32;
      tone_phase[1] = longint'(random_range(0, 65535)) << 32;
      tone_amplitude[0] = random_range(100, 220);
      tone_amplitude[1] = random_range(20, 90);
      burst_countdown = random_range(500, 3000);
      burst_length = 0;
      burst_position = 0;
      burst_kind = 0;
      burst_half_period = 1;
      square_half_period = 440;
      square_position = 0;
      marker_pending = 0;
      pattern_length = 1;
      pattern_block = 1;
      pattern[0] = 0;
    endfunction

    function int unsigned random();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random() % (high - low + 1));
    endfunction

    function int tone(int index);
      int unsigned angle;
      angle = int'(tone_phase[index] >> 36);
      tone_phase[index] += tone_step[index];
      return (tone_amplitude[index] * sine[angle & 4095]) >>> 14;
    endfunction

    function logic [79:0] next_word();
      logic [79:0] word;
      int value;
      int square_level;

      if (mode == STIMULUS_MIXED && burst_length == 0) begin
        burst_countdown--;
        if (burst_countdown <= 0) begin
          burst_kind = random_range(0, 2);
          burst_length = random_range(100, 900);
          burst_half_period = random_range(3, 300);
          burst_position = 0;
          burst_countdown = random_range(1500, 6000);
        end
      end

      for (int s = 0; s < 8; s++) begin
        case (mode)
          STIMULUS_SQUARE: begin
            value = ((square_position / (8 * square_half_period)) % 2 == 0) ? 511 : -512;
            square_position++;
          end
          STIMULUS_QUIET:
            value = 0;
          STIMULUS_PATTERN: begin
            value = pattern[int'((square_position / pattern_block) % pattern_length)];
            square_position++;
          end
          default: begin
            noise_fast += ((int'(random() & 1023) - 512) - noise_fast) >>> 3;
            noise_slow += (noise_fast - noise_slow) >>> 6;
            value = noise_slow + (noise_fast >>> 3) + tone(0) + tone(1);
            if (burst_length > 0) begin
              square_level = ((burst_position / (8 * burst_half_period)) % 2 == 0) ? 511 : -512;
              case (burst_kind)
                0: value = square_level;
                1: value = (burst_position < 4 * burst_length) ? 511 : -512;
                default: value = value + square_level / 2;
              endcase
              burst_position++;
            end
          end
        endcase
        if (value > 511)
          value = 511;
        if (value < -512)
          value = -512;
        word[10 * s +: 10] = value[9:0];
      end

      if (mode == STIMULUS_MIXED && burst_length > 0 && burst_position >= 8 * burst_length)
        burst_length = 0;

      if (marker_pending != 0) begin
        for (int s = 0; s < 8; s++)
          word[10 * s +: 10] = 10'(marker_pending * (s + 1));
        marker_pending = 0;
      end
      return word;
    endfunction
  endclass

  // failure log shared by every checker and the bench top
  class bench_log;
    static int failures = 0;
    static int printed = 0;

    static function void fail(string message);
      failures++;
      if (printed < 40) begin
        $display("BENCH FAIL %s", message);
        printed++;
      end
      else if (printed == 40) begin
        $display("BENCH FAIL further failures not printed");
        printed++;
      end
    endfunction
  endclass

  // settings of one channel, as in CONFIG and APPLIED
  typedef struct {
    bit enable;
    int rate;
    int shape;
    int deskew_cycles;
    int deskew_samples;
  } channel_settings;

  function automatic channel_settings decode_settings(logic [31:0] word);
    channel_settings settings;
    settings.enable = word[0];
    settings.rate = int'(word[3:1]);
    settings.shape = int'(word[5:4]);
    settings.deskew_cycles = int'(word[13:8]);
    settings.deskew_samples = int'(word[18:16]);
    return settings;
  endfunction

  function automatic logic [31:0] encode_settings(channel_settings settings);
    logic [31:0] word;
    word = '0;
    word[0] = settings.enable;
    word[3:1] = 3'(settings.rate);
    word[5:4] = 2'(settings.shape);
    word[13:8] = 6'(settings.deskew_cycles);
    word[18:16] = 3'(settings.deskew_samples);
    return word;
  endfunction

  // Output checker of one channel
  //
  // An epoch runs from one APPLY or clk_dsp reset to the next. The old epoch
  // is checked while acq_valid stays high after the APPLY request, and the
  // new one starts at the first low acq_valid. A limiting epoch can restart
  // at any wrap that the clk_dsp side could have met between the request and
  // the acknowledge, so each of those gets a model, and the rise of
  // acq_valid must select exactly one of them.
  class channel_checker;
    int channel;
    int bypass_latency;
    int limiter_latency [0:4];
    int fill [0:4];
    int restart_grid;
    int restart_lead;
    int first_capture;
    int reset_assert_cycles;

    logic [79:0] adc_history [0:1023];
    longint cycle;
    bit valid_previous;
    longint valid_change;

    bit in_reset;
    longint reset_fall;
    longint release_cycle;

    // current epoch
    channel_settings settings;
    int coef [0:127];
    bit risen;
    longint rise_earliest;
    longint rise_latest;
    longint candidate_start [$];
    limiter_model candidate_model [$];
    longint start;
    limiter_model model;
    bit missing_reported;

    // APPLY in flight
    bit pending;
    bit switched;
    longint request_cycle;
    channel_settings pending_settings;
    int pending_coef [0:127];

    // bypass valid after APPLY, relative to the valid fall
    longint fall_cycle;
    bit fall_seen;
    int fall_to_rise [$];

    // clk_dsp releases, and bypass rises exactly where a release put them
    int releases;
    int release_rises;
    bit release_epoch;

    // figures
    int highest;
    int lowest;
    longint counted_cycles;
    longint matched_samples;
    longint compared_words;

    function new(int channel_number);
      channel = channel_number;
      // the power-up reset counts from cycle 16, since the synchronizers need clock edges to act
      in_reset = 1;
      reset_fall = 16;
      release_cycle = 0;
      pending = 0;
      risen = 0;
      valid_previous = 0;
      valid_change = 0;
      counted_cycles = 0;
      highest = -32768;
      lowest = 32767;
      matched_samples = 0;
      compared_words = 0;
      settings = decode_settings(0);
      rise_earliest = 0;
      rise_latest = 0;
      fall_seen = 0;
      releases = 0;
      release_rises = 0;
      release_epoch = 0;
      foreach (adc_history[i])
        adc_history[i] = '0;
    endfunction

    function string label();
      return $sformatf("channel %0d cycle %0d", channel, cycle);
    endfunction

    function string describe(channel_settings value);
      if (value.enable)
        return $sformatf("limiter rate %0d shape %0d deskew %0d+%0d", value.rate, value.shape,
                         value.deskew_cycles, value.deskew_samples);
      return $sformatf("bypass deskew %0d+%0d", value.deskew_cycles, value.deskew_samples);
    endfunction

    function int shift_cycle(channel_settings value);
      return (value.deskew_samples != 0) ? 1 : 0;
    endfunction

    // pin cycle of x[0] for every wrap after a release
    function longint first_grid_after(longint wrap_cycle);
      longint offset;
      longint steps;
      offset = wrap_cycle - (release_cycle + restart_grid + restart_lead);
      if (offset < 0)
        steps = 0;
      else
        steps = offset / 256 + 1;
      return release_cycle + restart_grid + 256 * steps;
    endfunction

    function void enter_bypass(longint earliest, longint latest);
      candidate_start.delete();
      candidate_model.delete();
      model = null;
      risen = 0;
      missing_reported = 0;
      rise_earliest = earliest;
      rise_latest = latest;
    endfunction

    // clk_dsp edge: ADC word of this pin cycle, output word and valid seen at it
    function void tick(longint pin_cycle, logic [79:0] adc, logic [127:0] acq, logic valid, logic reset_low);
      cycle = pin_cycle;
      adc_history[int'(cycle & 1023)] = adc;

      if (valid !== valid_previous)
        valid_change = cycle;
      valid_previous = valid;

      if (reset_low) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_fall = cycle;
        end
        pending = 0;
        if (cycle - reset_fall >= reset_assert_cycles) begin
          if (valid !== 1'b0)
            bench_log::fail($sformatf("%s: acq_valid is %b in clk_dsp reset", label(), valid));
          if (acq !== '0)
            bench_log::fail($sformatf("%s: acq_data is %h in clk_dsp reset", label(), acq));
        end
        return;
      end

      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        releases++;
        release_epoch = 1;
        settings = decode_settings(0);
        enter_bypass(cycle + first_capture + bypass_latency, cycle + first_capture + bypass_latency);
        fall_seen = 0;
      end

      // a pulse shorter than the reset's own assertion delay
      if (cycle - reset_fall < reset_assert_cycles)
        return;

      if (valid === 1'b0 && acq !== '0)
        bench_log::fail($sformatf("%s: acq_data is %h while acq_valid is low", label(), acq));

      if (pending && !switched && valid !== 1'b1)
        switch_epoch();

      for (int i = 0; i < candidate_start.size(); i++)
        while (candidate_start[i] + candidate_model[i].t <= cycle)
          candidate_model[i].step(adc_history[int'((candidate_start[i] + candidate_model[i].t) & 1023)]);

      if (!risen) begin
        if (valid === 1'b1)
          rise();
        else if (valid !== 1'b0)
          bench_log::fail($sformatf("%s: acq_valid is %b", label(), valid));
        else
          check_missing_rise();
      end
      else if (valid !== 1'b1) begin
        bench_log::fail($sformatf("%s: acq_valid fell without APPLY or reset (%s)", label(), describe(settings)));
        risen = 0;
        rise_earliest = cycle + 1;
        rise_latest = cycle + 1;
        missing_reported = 1;
      end

      if (risen && valid === 1'b1)
        compare(acq);
      else if (!risen && !switched_waiting() && missing_reported)
        counted_cycles++;
    endfunction

    function bit switched_waiting();
      return pending && !switched;
    endfunction

    function void switch_epoch();
      longint shift_extra;
      switched = 1;
      release_epoch = 0;
      if (risen) begin
        fall_cycle = cycle;
        fall_seen = 1;
      end
      else
        fall_seen = 0;
      settings = pending_settings;
      coef = pending_coef;
      shift_extra = shift_cycle(settings);
      enter_bypass(request_cycle + 1 + bypass_latency + settings.deskew_cycles + shift_extra,
                   longint'(64'h7FFF_FFFF_FFFF_FFFF));
    endfunction

    function void check_missing_rise();
      longint latest;
      if (settings.enable && candidate_start.size() == 0)
        return;
      latest = rise_latest;
      if (settings.enable)
        latest = expected_rise(candidate_start[candidate_start.size() - 1]);
      if (cycle > latest && !missing_reported) begin
        bench_log::fail($sformatf("%s: acq_valid did not rise by cycle %0d (%s)", label(), latest, describe(settings)));
        missing_reported = 1;
        counted_cycles += cycle - latest - 1;
      end
    endfunction

    function longint expected_rise(longint restart);
      return restart + limiter_latency[settings.rate] + fill[settings.rate] + settings.deskew_cycles
             + shift_cycle(settings);
    endfunction

    function void rise();
      if (!settings.enable) begin
        if (!missing_reported && (cycle < rise_earliest || cycle > rise_latest))
          bench_log::fail($sformatf("%s: acq_valid rose outside cycles %0d to %0d (%s)", label(), rise_earliest,
                                    rise_latest, describe(settings)));
        if (release_epoch && cycle == rise_earliest)
          release_rises++;
        if (fall_seen)
          fall_to_rise.push_back(int'(cycle - fall_cycle) - settings.deskew_cycles - shift_cycle(settings));
        risen = 1;
        return;
      end
      for (int i = 0; i < candidate_start.size(); i++) begin
        if (!missing_reported && expected_rise(candidate_start[i]) == cycle) begin
          start = candidate_start[i];
          model = candidate_model[i];
          candidate_start = '{start};
          candidate_model = '{model};
          risen = 1;
          if (model.word_dirty(fill[settings.rate]) || !model.word_dirty(fill[settings.rate] - 1))
            bench_log::fail($sformatf("%s: fill %0d of rate %0d disagrees with the filter spans", label(),
                                      fill[settings.rate], settings.rate));
          return;
        end
      end
      if (missing_reported)
        ;
      else if (candidate_start.size() == 0)
        bench_log::fail($sformatf("%s: acq_valid rose before the APPLY was acknowledged (%s)", label(),
                                  describe(settings)));
      else begin
        string expected;
        expected = "";
        foreach (candidate_start[i])
          expected = {expected, $sformatf(" %0d", expected_rise(candidate_start[i]))};
        bench_log::fail($sformatf("%s: acq_valid rose, expected at one of cycles%s (%s)", label(), expected,
                                  describe(settings)));
      end
      // go on with the nearest candidate, so the data report shows what the outputs hold
      risen = 1;
      missing_reported = 1;
      model = null;
      start = 0;
      foreach (candidate_start[i])
        if (model == null || expected_rise(candidate_start[i]) <= cycle) begin
          model = candidate_model[i];
          start = candidate_start[i];
        end
      if (model != null)
        start = cycle - (expected_rise(start) - start);
    endfunction

    function bit expected_sample(longint word_cycle, int index, output int value);
      longint n;
      if (!settings.enable) begin
        longint pin;
        n = 8 * (word_cycle - bypass_latency - settings.deskew_cycles) + index - settings.deskew_samples;
        pin = n >>> 3;
        if (pin > cycle || pin <= cycle - 1024) begin
          value = 0;
          return 0;
        end
        value = 32 * adc_sample(adc_history[int'(pin & 1023)], int'(n & 7));
        return 1;
      end
      if (model == null) begin
        value = 0;
        return 0;
      end
      n = 8 * (word_cycle - start - limiter_latency[settings.rate] - settings.deskew_cycles) + index
          - settings.deskew_samples;
      return model.sample(n, value);
    endfunction

    function void compare(logic [127:0] acq);
      int value;
      int seen;
      int mismatches;
      string report;
      mismatches = 0;
      report = "";
      counted_cycles++;
      compared_words++;
      for (int j = 0; j < 8; j++) begin
        bit known;
        known = expected_sample(cycle, j, value);
        seen = acq_sample(acq, j);
        if (seen > highest)
          highest = seen;
        if (seen < lowest)
          lowest = seen;
        if (known && acq[16 * j +: 16] !== 16'(value))
          mismatches++;
        else if (!known)
          mismatches++;
        else
          matched_samples++;
        if (!known)
          report = {report, $sformatf(" [%0d] ? %0d", j, seen)};
        else
          report = {report, $sformatf(" [%0d] %0d %0d", j, value, seen)};
      end
      if (mismatches != 0)
        bench_log::fail($sformatf("%s: %0d samples differ (%s), expected seen:%s", label(), mismatches,
                                  describe(settings), report));
    endfunction

    // APPLY with this channel's mask bit, from the register host
    function void apply_request(longint request, channel_settings value, int coefficients [0:127]);
      if (in_reset)
        return;
      pending = 1;
      switched = 0;
      request_cycle = request;
      pending_settings = value;
      pending_coef = coefficients;
    endfunction

    function void apply_acknowledge(longint acknowledge, bit refused);
      longint grid;
      if (!pending)
        return;
      pending = 0;
      if (refused) begin
        if (switched)
          bench_log::fail($sformatf("%s: refused APPLY disturbed the channel", label()));
        return;
      end
      if (!switched) begin
        bench_log::fail($sformatf("%s: acq_valid did not drop after APPLY", label()));
        switch_epoch();
      end
      if (!settings.enable) begin
        rise_latest = acknowledge + bypass_latency + settings.deskew_cycles + shift_cycle(settings) + 1;
        return;
      end
      grid = first_grid_after(request_cycle - 8);
      while (grid + restart_lead <= acknowledge + 8) begin
        candidate_start.push_back(grid);
        grid += 256;
      end
      candidate_start.push_back(grid);
      foreach (candidate_start[i]) begin
        limiter_model candidate;
        if (candidate_start[i] <= cycle - 1000)
          bench_log::fail($sformatf("%s: restart candidate %0d is out of the ADC history", label(), candidate_start[i]));
        candidate = new(settings.rate, coef);
        candidate_model.push_back(candidate);
      end
    endfunction

    // STATUS expectations, known only while nothing is changing
    function bit valid_stable(longint since, output bit value);
      value = valid_previous;
      return valid_change < since && !in_reset;
    endfunction

    function real samples_per_cycle();
      if (counted_cycles == 0)
        return -1.0;
      return real'(matched_samples) / real'(counted_cycles);
    endfunction
  endclass
endpackage
