`timescale 1ns / 1ps

package scheldt_cal_tb_pkg;

  localparam int SEGMENTS = 63;
  localparam int TRIMS = 126;
  localparam int WINDOW = 1024;
  localparam int PERIOD = 512;
  localparam int TRAFFIC_LINES = 2560;
  localparam int HISTORY_BITS = 16;
  localparam int HISTORY = 1 << HISTORY_BITS;
  localparam int HISTORY_MASK = HISTORY - 1;

  localparam int K_CURRENT = 1024;
  localparam int K_DELAY = 1024;
  localparam int DITHER_STEP = 4;
  localparam int PLANT_GAIN = 31744;
  localparam int PLANT_OFFSET = 832;

  // xorshift random source, so that every simulator draws the same stream
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction
  endclass

  // trim k uses the Walsh code k + 1
  function automatic bit chip_positive(int trim, int chip);
    return ($countones((trim + 1) & chip) % 2) == 0;
  endfunction

  // period signs: x(i) = x(i - 28) xor x(i - 31), seeded with 0x5A5A5A5A
  class sign_source;
    bit terms [$];
    bit [127:0] cache [int];

    function new();
      for (int i = 0; i < 31; i++) terms.push_back(1'((32'h5A5A5A5A >> i) & 1));
    endfunction

    function bit term(int index);
      while (terms.size() <= index) terms.push_back(terms[terms.size() - 28] ^ terms[terms.size() - 31]);
      return terms[index];
    endfunction

    function bit [127:0] signs(int period);
      bit [127:0] vector = '0;
      if (period <= 0) return vector;
      if (cache.exists(period)) return cache[period];
      for (int k = 0; k < 128; k++) vector[k] = term(31 + 128 * (period - 1) + k);
      cache[period] = vector;
      return vector;
    endfunction
  endclass

  // capture arithmetic
  function automatic int residual(int adc, int sample, int gain, int offset);
    longint x = longint'(sample) - 8192;
    longint product = x * longint'(gain);
    longint term = product >>> 9;
    longint full = (longint'(adc) <<< 8) - term - longint'(offset);
    if (full > 524287) full = 524287;
    if (full < -524288) full = -524288;
    return int'(full);
  endfunction

  function automatic int magnitude(int value);
    int result = value < 0 ? -value : value;
    return result > 524287 ? 524287 : result;
  endfunction

  function automatic int integrate(int state, longint gradient, int shift);
    longint next_state = longint'(state) - (gradient >>> shift);
    if (next_state > 64'sd2147483647) next_state = 64'sd2147483647;
    if (next_state < -64'sd2147483648) next_state = -64'sd2147483648;
    return int'(next_state);
  endfunction

  function automatic int sign_extend(int value, int width);
    int shift = 32 - width;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic int port_index(int position);
    return (position % 2 == 0) ? position / 2 : 64 + position / 2;
  endfunction

  // the streams that the bench drove, and the engine's arithmetic on them
  class engine_model;
    bit [40:0] reference [HISTORY];
    bit [24:0] observation [HISTORY];
    bit chip_table [128][128];
    int state [128];

    function new();
      for (int trim = 0; trim < 128; trim++) begin
        for (int chip = 0; chip < 128; chip++) begin
          chip_table[trim][chip] = chip_positive(trim, chip);
        end
      end
      foreach (state[k]) state[k] = 0;
    endfunction

    function bit [20:0] reference_instant(longint instant);
      bit [40:0] word = reference[int'(instant >>> 1) & HISTORY_MASK];
      return {word[40], instant[0] ? word[39:20] : word[19:0]};
    endfunction

    function bit [12:0] observed_instant(longint word_index, int half);
      bit [24:0] word = observation[int'(word_index) & HISTORY_MASK];
      return {word[24], half == 1 ? word[23:12] : word[11:0]};
    endfunction

    function longint window_sum(longint reference_start, longint observation_start, int gain, int offset,
                                longint limit = 64'h7fffffffffffffff);
      longint sum = 0;
      for (int t = 0; t < WINDOW; t++) begin
        bit [20:0] instant = reference_instant(reference_start + t);
        bit [12:0] adc = observed_instant(observation_start + t / 2, t % 2);
        sum += magnitude(residual(sign_extend(int'(adc[11:0]), 12), int'(instant[13:0]), gain, offset));
        if (sum > limit) return sum;
      end
      return sum;
    endfunction

    function void window_gradients(longint reference_start, longint observation_start, int gain, int offset,
                                   int phase, bit [127:0] signs_previous, bit [127:0] signs_current,
                                   output longint gradient [128], output longint sum, output bit complete);
      bit [19:0] instants [WINDOW];
      bit [11:0] samples [WINDOW];
      complete = 1;
      for (int t = 0; t < WINDOW; t++) begin
        bit [20:0] instant = reference_instant(reference_start + t);
        bit [12:0] adc = observed_instant(observation_start + t / 2, t % 2);
        if (!instant[20] || !adc[12]) complete = 0;
        instants[t] = instant[19:0];
        samples[t] = adc[11:0];
      end
      block_gradients(instants, samples, gain, offset, phase, signs_previous, signs_current, gradient, sum);
    endfunction

    function void block_gradients(bit [19:0] instants [WINDOW], bit [11:0] samples [WINDOW], int gain, int offset,
                                  int phase, bit [127:0] signs_previous, bit [127:0] signs_current,
                                  output longint gradient [128], output longint sum);
      foreach (gradient[k]) gradient[k] = 0;
      sum = 0;
      for (int t = 0; t < WINDOW; t++) begin
        int m = magnitude(residual(sign_extend(int'(samples[t]), 12), int'(instants[t][13:0]), gain, offset));
        int code = int'(instants[t][13:8]);
        int prior = int'(instants[t][19:14]);
        int position = t + phase;
        int chip = (position & 1023) >> 3;
        bit [127:0] signs = position < WINDOW ? signs_previous : signs_current;
        int low = code < prior ? code : prior;
        int high = code < prior ? prior : code;
        sum += m;
        for (int s = 0; s < code; s++) begin
          gradient[s] += (chip_table[s][chip] ^ signs[s]) ? m : -m;
        end
        for (int s = low; s < high; s++) begin
          gradient[64 + s] += (chip_table[64 + s][chip] ^ signs[64 + s]) ? m : -m;
        end
      end
    endfunction

    // residual sums of one window at every pairing offset, for the alignment search
    function void offset_sums(longint reference_base, int reference_low, int reference_high, int reference_step,
                              longint observation_base, int observation_low, int observation_high, int gain,
                              int offset, longint target, ref int found_reference [$], ref int found_observation [$]);
      int span_reference = reference_high - reference_low + WINDOW;
      int span_observation = observation_high - observation_low + WINDOW / 2;
      int x [4096];
      int y [4096];
      for (int i = 0; i < span_reference; i++) begin
        bit [20:0] instant = reference_instant(reference_base + reference_low + i);
        x[i] = int'(instant[13:0]);
      end
      for (int i = 0; i < span_observation; i++) begin
        bit [12:0] even = observed_instant(observation_base + observation_low + i, 0);
        bit [12:0] odd = observed_instant(observation_base + observation_low + i, 1);
        y[2 * i] = sign_extend(int'(even[11:0]), 12);
        y[2 * i + 1] = sign_extend(int'(odd[11:0]), 12);
      end
      for (int r = reference_low; r <= reference_high; r += reference_step) begin
        for (int o = observation_low; o <= observation_high; o++) begin
          longint sum = 0;
          int xi = r - reference_low;
          int yi = 2 * (o - observation_low);
          for (int t = 0; t < WINDOW; t++) begin
            sum += magnitude(residual(y[yi + t], x[xi + t], gain, offset));
            if (sum > target) break;
          end
          if (sum == target) begin
            found_reference.push_back(r);
            found_observation.push_back(o);
          end
        end
      end
    endfunction
  endclass

  // plant of tests/cases/README.rst
  class plant_model;
    bit [39:0] traffic [TRAFFIC_LINES];
    int errors [128];
    int trim [128];
    int latency;
    int dither_latency;
    longint current_step = K_CURRENT;
    longint delay_step = K_DELAY;
    longint dither_step = DITHER_STEP;

    function automatic int adc(bit [19:0] instant, bit chips [128], bit dithered);
      longint a = (longint'(instant[13:0]) - 8192) * 65536;
      int code = int'(instant[13:8]);
      int prior = int'(instant[19:14]);
      longint product;
      for (int s = 0; s < SEGMENTS; s++) begin
        bit on = code > s;
        bit was_on = prior > s;
        longint dither = dithered ? (chips[s] ? dither_step : -dither_step) : 0;
        if (on) a += errors[s] + current_step * (trim[s] + dither);
        if (on != was_on) begin
          longint delay_dither = dithered ? (chips[64 + s] ? dither_step : -dither_step) : 0;
          longint charge = errors[64 + s] + delay_step * (trim[64 + s] + delay_dither);
          a -= on ? charge : -charge;
        end
      end
      product = (a * PLANT_GAIN + longint'(PLANT_OFFSET) * 33554432 + 64'sd4294967296) >>> 33;
      if (product > 2047) product = 2047;
      if (product < -2048) product = -2048;
      return int'(product);
    endfunction
  endclass

endpackage
