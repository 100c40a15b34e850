`timescale 1ns / 1ps

module scheldt_cal_tb;
  import scheldt_cal_tb_pkg::*;

  localparam int ADDRESS_CONTROL = 8'h00;
  localparam int ADDRESS_STATUS = 8'h01;
  localparam int ADDRESS_REF_DELAY = 8'h02;
  localparam int ADDRESS_CHIP_PHASE = 8'h03;
  localparam int ADDRESS_GAIN = 8'h04;
  localparam int ADDRESS_OFFSET = 8'h05;
  localparam int ADDRESS_STEP_SHIFT = 8'h06;
  localparam int ADDRESS_FIFO_START = 8'h07;
  localparam int ADDRESS_BLOCK_COUNT = 8'h08;
  localparam int ADDRESS_RESIDUAL_SUM = 8'h09;
  localparam int ADDRESS_TRIM_STATE = 8'h80;
  localparam int ADDRESS_SPARE = 8'h7F;

  localparam int CAL_ENABLE = 1;
  localparam int UPDATE_ENABLE = 2;
  localparam int CAPTURE_ABORTED = 1 << 0;
  localparam int ALIGNMENT_LOST = 1 << 1;
  localparam int FIFO_OVERFLOW = 1 << 2;
  localparam int FIFO_UNDERFLOW = 1 << 3;
  localparam int INIT_DONE = 1 << 8;
  localparam int BUSY = 1 << 9;
  localparam int UPDATE_ACTIVE = 1 << 10;

  localparam int OP_EMPTY = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RESPONSE = 3;

  localparam real RESET_NS = 400.0;
  // core cycles from the start of a ring frame to the service of its command
  localparam int ACCESS_LEAD = 199;

  // ports
  logic clk_core = 0;
  logic rst_core_n = 0;
  logic ref_valid = 0;
  logic [39:0] ref_data = '0;
  logic [125:0] dither_chip;
  logic trim_valid;
  logic [25:0] trim_data;
  logic trim_ready = 1;
  logic clk_obs = 0;
  logic rst_obs_n = 0;
  logic obs_valid = 0;
  logic [23:0] obs_data = '0;
  logic clk_ring = 0;
  logic rst_ring_n = 0;
  logic ring_data_in = 0;
  logic ring_frame_in = 0;
  logic ring_data_out;
  logic ring_frame_out;
  logic clk_scan = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  scheldt_cal dut (.*);

  // in shift mode clk_scan clocks every domain
  wire core_clock = test_mode ? clk_scan : clk_core;
  wire obs_clock = test_mode ? clk_scan : clk_obs;
  wire ring_clock = test_mode ? clk_scan : clk_ring;

  // settings
  string test = "workload";
  string cases = "tests/cases";
  int seed = 1;
  int blocks = 0;
  int error_scale = 8;
  int delay_error_scale = 4;
  int trim_scale = 8;
  int dither_step = 1;
  real core_period = 12.698;
  real obs_period = 12.698;
  real obs_phase = 4.0;
  real ring_period = 50.0;
  int command_cycles;

  random_source rng;
  sign_source signs;
  engine_model model;
  plant_model plant;
  int errors;

  // core side state
  longint core_cycle = 0;
  longint obs_index = 0;
  longint ring_cycle = 0;
  bit [125:0] chip_pattern [128];
  bit [125:0] dither_history [HISTORY];
  bit trim_valid_history [HISTORY];
  bit trim_ready_history [HISTORY];
  bit dither_known = 0;
  longint dither_origin = 0;
  longint core_release_cycle = 0;
  longint core_assert_cycle = -1;
  bit previous_core_reset_n = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  bit [25:0] previous_data = '0;
  bit [125:0] negedge_dither;
  bit negedge_valid;
  bit [25:0] negedge_data;
  bit negedge_sampled = 0;

  // stimulus plans
  bit reference_gap [longint];
  bit observation_gap [longint];
  longint ready_low_from = -1;
  longint ready_low_until = -1;
  bit ready_toggle = 0;
  int ready_toggle_percent = 50;

  // alignment
  bit aligned_o = 0;
  int align_r = -2;
  int align_o = 0;
  int passes = 0;
  longint schedule_window = -1;

  // updates
  int update_position = 0;
  bit update_open = 0;
  longint update_first_valid = 0;
  longint update_first_transfer = 0;
  longint update_last_transfer = 0;
  bit update_stalled = 0;
  bit [18:0] received [128];
  longint last_window = -1;
  longint last_update_end = -1;
  longint update_ends [$];
  int updates_done = 0;
  int block_count = 0;
  longint expected_step = 0;
  bit schedule_regular = 0;
  bit schedule_skip = 0;
  longint update_windows [$];
  longint aborted_windows [$];
  longint update_first_transfers [$];
  int update_cycles [$];

  typedef struct {
    int trim;
    int value;
    bit before_read;
  } trim_write_t;
  typedef struct {
    int trim;
    int value;
    bit after_update;
    bit has_value;
    bit has_expected;
    int expected;
  } trim_read_t;
  trim_write_t update_writes [$];
  trim_read_t update_reads [$];

  // configuration as the core holds it
  typedef struct {
    longint from;
    longint last;
    int address;
    int value;
  } config_write_t;
  config_write_t config_log [$];

  // ring
  bit [47:0] ring_replies [$];
  longint ring_reply_start [$];
  bit [47:0] ring_shift = '0;
  int ring_count = 0;
  longint ring_start = 0;

  bit ring_read_valid = 0;
  bit ring_read_pending = 0;
  bit [7:0] ring_pending_address = '0;
  bit [7:0] ring_last_address = '0;
  bit [31:0] ring_last_data = '0;
  bit ring_last_known = 1;
  typedef struct {
    bit [47:0] frame;
    bit [47:0] reply;
    longint last_edge;
    longint accept;
    int expect_accept;
  } ring_item_t;
  ring_item_t ring_items [$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_bench();
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // configuration bookkeeping
  function automatic int reset_value(int address);
    case (address)
      ADDRESS_REF_DELAY: return 4;
      ADDRESS_GAIN: return 32'h8000;
      ADDRESS_FIFO_START: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic int stored_value(int address, int value);
    int delay;
    case (address)
      ADDRESS_CONTROL: return value & 3;
      ADDRESS_REF_DELAY: begin
        delay = value & 9'h1FF;
        if (delay < 4) delay = 4;
        if (delay > 509) delay = 509;
        return delay;
      end
      ADDRESS_CHIP_PHASE: return value & 10'h3FF;
      ADDRESS_GAIN: return value & 16'hFFFF;
      ADDRESS_OFFSET: return value & 16'hFFFF;
      ADDRESS_STEP_SHIFT: return value & 5'h1F;
      ADDRESS_FIFO_START: return value & 3'h7;
      default: return value;
    endcase
  endfunction

  function automatic bit configuration_register(int address);
    return address == ADDRESS_CONTROL || (address >= ADDRESS_REF_DELAY && address <= ADDRESS_FIFO_START);
  endfunction

  function automatic void log_config(int address, int value, longint from, longint last);
    config_write_t entry;
    entry.from = from;
    entry.last = last;
    entry.address = address;
    entry.value = value;
    config_log.push_back(entry);
    if (config_log.size() > 400) void'(config_log.pop_front());
  endfunction

  function automatic int config_value(int address, longint cycle, output bit ambiguous);
    int value = reset_value(address);
    ambiguous = 0;
    foreach (config_log[i]) begin
      if (config_log[i].address == address) begin
        if (config_log[i].last < cycle) begin
          value = config_log[i].value;
        end else if (config_log[i].from <= cycle) begin
          ambiguous = 1;
        end
      end
    end
    return value;
  endfunction

  function automatic bit config_changes(int address, longint from, longint last);
    foreach (config_log[i]) begin
      if (config_log[i].address == address && config_log[i].last >= from && config_log[i].from <= last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic longint boundary_at_or_before(longint cycle);
    longint distance = cycle - dither_origin;
    if (distance < 0) return dither_origin - PERIOD * ((-distance + PERIOD - 1) / PERIOD);
    return dither_origin + PERIOD * (distance / PERIOD);
  endfunction

  // cycles are numbered by their closing edge; window k opens in the cycle that closes at k - 1
  function automatic longint window_start(longint window);
    return window - 1;
  endfunction

  function automatic longint window_end(longint window);
    return window - 1 + PERIOD;
  endfunction

  // the last pass of the window's own replay ends when the counter reads 8
  function automatic longint pass_end(longint window);
    return window_end(window) + 8 + longint'(passes) * PERIOD;
  endfunction

  function automatic bit window_settings(longint window, output int gain, output int offset, output int phase,
                                         output int delay);
    bit ambiguous;
    bit bad = 0;
    gain = config_value(ADDRESS_GAIN, window_start(window), ambiguous);
    bad |= ambiguous;
    offset = sign_extend(config_value(ADDRESS_OFFSET, window_start(window), ambiguous), 16);
    bad |= ambiguous;
    phase = config_value(ADDRESS_CHIP_PHASE, window_start(window), ambiguous);
    bad |= ambiguous;
    delay = config_value(ADDRESS_REF_DELAY, window_start(window), ambiguous);
    bad |= ambiguous;
    bad |= config_changes(ADDRESS_REF_DELAY, window_start(window) - 8, window_end(window) + 8);
    return !bad;
  endfunction

  function automatic longint reference_start(longint window, int delay);
    return 2 * window + align_r - delay;
  endfunction

  // the FIFO latency holds from one priming to the next
  longint offset_from [$];
  int offset_value [$];

  function automatic longint observation_start(longint window);
    int offset = align_o;
    foreach (offset_from[i]) if (offset_from[i] <= window) offset = offset_value[i];
    return window + offset;
  endfunction

  // plant inputs
  function automatic void chips_at(longint instant, output bit chips [128]);
    longint sample = (instant - plant.dither_latency) >>> 1;
    bit [125:0] bus;
    if (sample > core_cycle) sample = core_cycle;
    bus = sample < 1 ? '0 : dither_history[int'(sample) & HISTORY_MASK];
    for (int k = 0; k < SEGMENTS; k++) begin
      chips[k] = bus[k];
      chips[64 + k] = bus[63 + k];
    end
    chips[63] = 0;
    chips[127] = 0;
  endfunction

  function automatic bit [19:0] traffic_instant(longint instant);
    bit [39:0] word = plant.traffic[int'((instant >>> 1) % TRAFFIC_LINES)];
    return instant[0] ? word[39:20] : word[19:0];
  endfunction

  function automatic bit [11:0] plant_sample(longint word, int half);
    longint instant = 2 * word + half - plant.latency;
    bit chips [128];
    if (instant < 0) return 12'(plant.adc(20'h02000, chips, 0));
    chips_at(instant, chips);
    return 12'(plant.adc(traffic_instant(instant), chips, 1));
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("error_scale=%d", error_scale));
    void'($value$plusargs("delay_error_scale=%d", delay_error_scale));
    void'($value$plusargs("trim_scale=%d", trim_scale));
    void'($value$plusargs("dither_step=%d", dither_step));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("period_ns=%f", core_period));
    rng = new(longint'(seed));
    model = new();
    plant = new();
    signs = new();
    obs_period = core_period;
    obs_phase = core_period * (0.1 + 0.8 * rng.uniform());
    command_cycles = int'(2400.0 / core_period) + 4;
    for (int n = 0; n < 128; n++) begin
      for (int k = 0; k < SEGMENTS; k++) begin
        chip_pattern[n][k] = chip_positive(k, n);
        chip_pattern[n][63 + k] = chip_positive(64 + k, n);
      end
    end
    load_cases();
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(obs_phase);
        forever begin
          #(obs_period / 2.0);
          clk_obs = ~clk_obs;
        end
      end
      begin
        #(ring_period * 0.31);
        forever begin
          #(ring_period / 2.0);
          clk_ring = ~clk_ring;
        end
      end
    join_none
    run_test();
    finish_bench();
  end

  // reference and trim_ready change at the falling edge
  always @(negedge core_clock) begin
    longint next_cycle = core_cycle + 1;
    negedge_dither = dither_chip;
    negedge_valid = trim_valid;
    negedge_data = trim_data;
    negedge_sampled = 1;
    ref_data <= plant.traffic[int'(next_cycle % TRAFFIC_LINES)];
    ref_valid <= !reference_gap.exists(next_cycle);
    if (ready_toggle) begin
      trim_ready <= rng.below(100) >= ready_toggle_percent;
    end else begin
      trim_ready <= !(next_cycle >= ready_low_from && next_cycle < ready_low_until);
    end
  end

  always @(negedge obs_clock) begin
    longint next_word = obs_index + 1;
    obs_data <= {plant_sample(next_word, 1), plant_sample(next_word, 0)};
    obs_valid <= !observation_gap.exists(next_word);
  end

  always @(posedge obs_clock) begin
    obs_index++;
    model.observation[int'(obs_index) & HISTORY_MASK] = {obs_valid, obs_data};
  end

  always @(negedge rst_core_n) begin
    core_assert_cycle = core_cycle;
    for (int address = 0; address <= ADDRESS_FIFO_START; address++) begin
      if (configuration_register(address)) log_config(address, reset_value(address), core_cycle, core_cycle + 4);
    end
    foreach (model.state[k]) model.state[k] = 0;
    aligned_o = 0;
    dither_known = 0;
    update_position = 0;
    update_open = 0;
    last_window = -1;
    updates_done = 0;
    block_count = 0;
    schedule_regular = 0;
    schedule_window = -1;
    update_writes.delete();
    update_reads.delete();
  end

  always @(posedge rst_core_n) begin
    core_release_cycle = core_cycle;
  end

  always @(negedge rst_obs_n) begin
    schedule_regular = 0;
  end

  // core side monitor
  always @(posedge core_clock) begin
    core_cycle++;
    model.reference[int'(core_cycle) & HISTORY_MASK] = {ref_valid, ref_data};
    dither_history[int'(core_cycle) & HISTORY_MASK] = dither_chip;
    trim_valid_history[int'(core_cycle) & HISTORY_MASK] = trim_valid === 1;
    trim_ready_history[int'(core_cycle) & HISTORY_MASK] = trim_ready === 1;
    if (negedge_sampled && rst_core_n && previous_core_reset_n) begin
      if (negedge_dither !== dither_chip || negedge_valid !== trim_valid || negedge_data !== trim_data) begin
        fail("a core output changed between clock edges");
      end
    end
    check_dither();
    check_trim_port();
    previous_core_reset_n = rst_core_n;
  end

  function automatic void check_dither();
    if (!rst_core_n) begin
      if (!previous_core_reset_n && dither_chip !== '0) fail("dither_chip is not zero during a core reset");
      dither_known = 0;
      return;
    end
    if (!dither_known) begin
      if (dither_chip === '1) begin
        dither_known = 1;
        dither_origin = core_cycle;
      end else if (dither_chip !== '0) begin
        fail($sformatf("dither_chip %h before the first code boundary", dither_chip));
      end else if (core_cycle - core_release_cycle > 8) begin
        fail("dither counter did not start after the core reset");
        dither_known = 1;
        dither_origin = core_cycle;
      end
      return;
    end
    begin
      int chip = int'(((core_cycle - dither_origin) % PERIOD) / 4);
      int period = int'((core_cycle - dither_origin) / PERIOD);
      bit [125:0] expected = chip_pattern[chip] ^ trim_bus(signs.signs(period));
      if (dither_chip !== expected) begin
        fail($sformatf("dither_chip %h, expected chip %0d of period %0d %h", dither_chip, chip, period, expected));
      end
    end
  endfunction

  function automatic bit [125:0] trim_bus(bit [127:0] vector);
    return {vector[126:64], vector[62:0]};
  endfunction

  function automatic int window_period(longint window);
    return int'((window - dither_origin) / PERIOD);
  endfunction

  function automatic bit updates_allowed(longint cycle);
    bit ambiguous;
    int control = config_value(ADDRESS_CONTROL, cycle, ambiguous);
    return ambiguous || (control & UPDATE_ENABLE) != 0;
  endfunction

  function automatic void check_trim_port();
    if (!rst_core_n) begin
      if (!previous_core_reset_n && trim_valid !== 1'b0) fail("trim_valid is not low during a core reset");
      previous_valid = 0;
      return;
    end
    if (trim_valid !== 1'b0 && trim_valid !== 1'b1) fail("trim_valid is unknown");
    if (previous_valid && !previous_ready && previous_core_reset_n) begin
      if (trim_valid !== 1'b1 || trim_data !== previous_data) begin
        fail($sformatf("trim word %h dropped or changed before its transfer", previous_data));
      end
    end
    if (trim_valid === 1'b1) begin
      if (!update_open) begin
        update_open = 1;
        update_first_valid = core_cycle;
        update_stalled = 0;
        if (!updates_allowed(core_cycle - 16)) fail("trim_valid while update_enable is clear");
      end
      if (trim_ready !== 1'b1) update_stalled = 1;
      if (trim_ready === 1'b1) transfer();
    end
    previous_valid = trim_valid === 1'b1;
    previous_ready = trim_ready === 1'b1;
    previous_data = trim_data;
  endfunction

  function automatic void transfer();
    int expected = port_index(update_position);
    int index = int'(trim_data[25:19]);
    if (index != expected) begin
      fail($sformatf("trim word %0d of the update has index %0d, expected %0d", update_position, index, expected));
    end
    received[expected] = trim_data[18:0];
    plant.trim[expected] = sign_extend(int'(trim_data[18:0]), 19);
    if (update_position == 0) update_first_transfer = core_cycle;
    update_last_transfer = core_cycle;
    update_position++;
    if (update_position == TRIMS) begin
      resolve_update();
      update_position = 0;
      update_open = 0;
    end
  endfunction

  // match an update against the capture windows that could have fed it
  function automatic void resolve_update();
    bit ambiguous;
    int shift = config_value(ADDRESS_STEP_SHIFT, update_first_valid - 16, ambiguous);
    longint latest = update_first_valid - longint'(passes + 1) * PERIOD + 8;
    longint best_window = -1;
    int best_matches = -1;
    int best_state [128];
    longint best_sum = 0;
    string detail = "";
    if (ambiguous) fail("bench: STEP_SHIFT written too close to an update");
    if (offset_from.size() == 0 || passes == 0 || !dither_known) begin
      fail("trim update before the bench learned the alignment");
      return;
    end
    for (longint window = boundary_at_or_before(latest); window > last_window && window > latest - 16 * PERIOD;
         window -= PERIOD) begin
      int gain, offset, phase, delay;
      longint gradient [128];
      longint sum;
      bit complete;
      int state_before [128];
      int state_after [128];
      int agreeing = 0;
      string first_miss = "";
      if (window_start(window) < core_release_cycle) break;
      if (!window_settings(window, gain, offset, phase, delay)) continue;
      model.window_gradients(reference_start(window, delay), observation_start(window), gain, offset, phase,
                             signs.signs(window_period(window) - 1), signs.signs(window_period(window)), gradient,
                             sum, complete);
      if (!complete) continue;
      state_before = model.state;
      foreach (update_writes[i]) begin
        if (update_writes[i].before_read) state_before[update_writes[i].trim] = update_writes[i].value;
      end
      state_after = state_before;
      for (int position = 0; position < TRIMS; position++) begin
        int k = port_index(position);
        state_after[k] = integrate(state_before[k], gradient[k], shift);
        if (state_after[k][31:13] == received[k]) begin
          agreeing++;
        end else if (first_miss == "") begin
          first_miss = $sformatf("trim %0d is %h, window model %h (gradient %0d, state %h)", k, received[k],
                                 state_after[k][31:13], gradient[k], state_before[k]);
        end
      end
      if (agreeing > best_matches) begin
        best_matches = agreeing;
        best_window = window;
        best_state = state_after;
        best_sum = sum;
        detail = first_miss;
      end
    end
    if (best_matches != TRIMS) begin
      fail($sformatf("update starting at cycle %0d matches no capture window: best %0d with %0d of 126 (%s)",
                     update_first_valid, best_window, best_matches, detail));
      if (best_matches < 0) return;
    end
    check_update_schedule(best_window);
    check_update_timing(best_window);
    foreach (update_writes[i]) begin
      if (!update_writes[i].before_read) best_state[update_writes[i].trim] = update_writes[i].value;
    end
    foreach (update_reads[i]) begin
      int expected = update_reads[i].after_update ? best_state[update_reads[i].trim] : model.state[update_reads[i].trim];
      foreach (update_writes[j]) begin
        if (update_writes[j].before_read && update_writes[j].trim == update_reads[i].trim && !update_reads[i].after_update) begin
          expected = update_writes[j].value;
        end
      end
      update_reads[i].expected = expected;
      update_reads[i].has_expected = 1;
    end
    check_update_reads();
    update_writes.delete();
    update_reads.delete();
    model.state = best_state;
    last_window = best_window;
    schedule_window = best_window;
    updates_done++;
    block_count = (block_count + 1) & 16'hFFFF;
    update_windows.push_back(best_window);
    update_first_transfers.push_back(update_first_transfer);
    update_ends.push_back(update_last_transfer);
    if (!update_stalled) begin
      update_cycles.push_back(int'(update_last_transfer - update_first_valid + 8));
    end else begin
      update_cycles.push_back(-1);
    end
  endfunction

  longint last_trim_access = -1;
  bit previous_update_stalled = 0;

  function automatic void check_update_timing(longint window);
    longint previous_end = update_ends.size() > 0 ? update_ends[update_ends.size() - 1] : -1;
    bit idle = previous_end < pass_end(window) && last_trim_access < pass_end(window) - 4;
    if (idle && update_first_valid != pass_end(window) + 8) begin
      fail($sformatf("trim_valid rose %0d cycles after the last pass of the window at %0d, expected 8",
                     update_first_valid - pass_end(window), window));
    end
    if (!update_stalled && (update_first_transfer != update_first_valid || update_last_transfer != update_first_valid + 125)) begin
      fail($sformatf("with trim_ready high the update ran from cycle %0d to %0d after trim_valid rose at %0d",
                     update_first_transfer, update_last_transfer, update_first_valid));
    end
    if (previous_end < pass_end(window) && ready_held(pass_end(window), update_last_transfer) &&
        update_last_transfer - pass_end(window) > 140) begin
      fail($sformatf("with trim_ready high the last trim transferred %0d cycles after the last pass of the window at %0d",
                     update_last_transfer - pass_end(window), window));
    end
  endfunction

  function automatic bit ready_held(longint first, longint last);
    for (longint cycle = first; cycle <= last; cycle++) begin
      if (!trim_ready_history[int'(cycle) & HISTORY_MASK]) return 0;
    end
    return 1;
  endfunction

  // trim-state reads during an update are checked once both the data and the update are in
  trim_read_t resolved_reads [$];

  function automatic void check_update_reads();
    foreach (update_reads[i]) resolved_reads.push_back(update_reads[i]);
    check_pending_reads();
  endfunction

  function automatic void check_update_schedule(longint window);
    longint previous_end = -1;
    if (schedule_skip) begin
      schedule_skip = 0;
    end else if (schedule_regular && update_windows.size() > 0 && expected_step != 0) begin
      longint previous = update_windows[update_windows.size() - 1];
      longint step = expected_step;
      foreach (aborted_windows[i]) begin
        if (aborted_windows[i] > previous && aborted_windows[i] < window) step += 2 * PERIOD;
      end
      if (window - previous != step) begin
        fail($sformatf("update used the window at %0d, %0d cycles after the previous one, expected %0d", window,
                       window - previous, step));
      end
    end
    for (longint cycle = window_start(window); cycle < window_end(window); cycle++) begin
      if (trim_valid_history[int'(cycle) & HISTORY_MASK]) begin
        fail($sformatf("trim_valid at cycle %0d inside the capture window %0d to %0d", cycle, window_start(window),
                       window_end(window)));
        break;
      end
    end
    if (window_start(window) - core_release_cycle < 256) begin
      fail($sformatf("capture at %0d started %0d cycles after the core reset's release", window_start(window),
                     window_start(window) - core_release_cycle));
    end
    foreach (update_ends[i]) begin
      if (update_ends[i] < window_start(window) && update_ends[i] > core_release_cycle) previous_end = update_ends[i];
    end
    if (previous_end >= 0 && window_start(window) - previous_end < 256) begin
      fail($sformatf("capture at %0d started %0d cycles after the update that ended at %0d", window_start(window),
                     window_start(window) - previous_end, previous_end));
    end
  endfunction

  // ring monitor
  always @(posedge ring_clock) begin
    ring_cycle++;
    if (!rst_ring_n) begin
      if (ring_frame_out !== 1'b0 || ring_data_out !== 1'b0) fail("ring outputs are not low during a ring reset");
      ring_count = 0;
    end else if (ring_frame_out === 1'b1) begin
      if (ring_count == 0) ring_start = ring_cycle;
      if (ring_data_out !== 1'b0 && ring_data_out !== 1'b1) fail("ring_data_out is unknown inside a frame");
      ring_shift = {ring_shift[46:0], ring_data_out === 1'b1};
      ring_count++;
      if (ring_count > 48) fail("ring frame longer than 48 cycles");
    end else begin
      if (ring_frame_out !== 1'b0) fail("ring_frame_out is unknown");
      if (ring_count != 0) begin
        if (ring_count != 48) fail($sformatf("ring frame of %0d cycles", ring_count));
        ring_replies.push_back(ring_shift);
        ring_reply_start.push_back(ring_start);
        ring_count = 0;
      end
    end
  end

  task automatic ring_transmit(input bit [47:0] frame, output longint last_edge, output longint accept);
    for (int i = 47; i >= 0; i--) begin
      @(negedge ring_clock);
      ring_frame_in = 1'b1;
      ring_data_in = frame[i];
    end
    @(negedge ring_clock);
    ring_frame_in = 1'b0;
    ring_data_in = 1'b0;
    last_edge = ring_cycle;
    accept = core_cycle;
  endtask

  task automatic ring_send_all();
    foreach (ring_items[i]) begin
      longint last_edge;
      longint accept;
      ring_transmit(ring_items[i].frame, last_edge, accept);
      ring_items[i].last_edge = last_edge;
      ring_items[i].accept = accept;
      if (ring_items[i].frame[45:40] == 0 && ring_items[i].frame[39] && ring_items[i].frame[47:46] inside {2'(OP_WRITE), 2'(OP_READ)}) begin
        last_trim_access = accept + command_cycles;
      end
    end
  endtask

  task automatic ring_collect_all();
    for (int i = 0; i < ring_items.size(); i++) begin
      int waited = 0;
      longint start;
      while (ring_replies.size() == 0 && waited < 200) begin
        @(posedge ring_clock);
        waited++;
      end
      if (ring_replies.size() == 0) begin
        fail("no ring frame came out");
        return;
      end
      ring_items[i].reply = ring_replies.pop_front();
      start = ring_reply_start.pop_front();
      if (start - ring_items[i].last_edge != 2) begin
        fail($sformatf("ring frame came out %0d cycles after its last bit", start - ring_items[i].last_edge));
      end
    end
  endtask

  // one process serves every ring request, which keeps the ring tasks out of each caller
  bit ring_request = 0;
  bit ring_served = 0;

  initial begin
    forever begin
      wait (ring_request);
      ring_serve();
      ring_request = 0;
      ring_served = 1;
    end
  end

  task automatic ring_run();
    ring_served = 0;
    ring_request = 1;
    wait (ring_served);
  endtask

  // send the queued frames back to back and check every frame that comes out
  task automatic ring_serve();
    if (ring_replies.size() != 0) fail("ring frame came out with no frame sent");
    ring_replies.delete();
    ring_reply_start.delete();
    fork
      ring_send_all();
      ring_collect_all();
    join
    foreach (ring_items[i]) ring_check(i);
  endtask

  function automatic void ring_check(int i);
    bit [47:0] frame = ring_items[i].frame;
    bit [47:0] reply = ring_items[i].reply;
    int op = int'(frame[47:46]);
    int hop = int'(frame[45:40]);
    if (op == OP_EMPTY || op == OP_RESPONSE) begin
      if (reply !== frame) fail($sformatf("ring frame %h passed as %h", frame, reply));
      return;
    end
    if (hop != 0) begin
      if (reply !== {frame[47:46], 6'(hop - 1), frame[39:0]}) fail($sformatf("ring frame %h passed as %h", frame, reply));
      return;
    end
    if (reply[47:46] != 2'b11 || reply[43:40] != 4'b0000) begin
      fail($sformatf("ring response %h to frame %h", reply, frame));
      return;
    end
    if (ring_items[i].expect_accept != 2 && reply[45] != ring_items[i].expect_accept[0]) begin
      fail($sformatf("ring frame %h answered accepted = %b", frame, reply[45]));
    end
    if (ring_read_pending) begin
      ring_read_pending = 0;
      ring_read_valid = 1;
      ring_last_address = ring_pending_address;
      ring_last_known = 0;
    end
    begin
      bit expected_flag = ring_read_valid && !(op == OP_READ && reply[45]);
      if (reply[44] != expected_flag) begin
        fail($sformatf("ring response %h to frame %h has read valid %b, expected %b", reply, frame, reply[44],
                       expected_flag));
      end
    end
    if (reply[39:32] != ring_last_address) begin
      fail($sformatf("ring response %h names read address %h, expected %h", reply, reply[39:32], ring_last_address));
    end
    if (ring_last_known && reply[31:0] != ring_last_data) begin
      fail($sformatf("ring response %h repeats read data %h, expected %h", reply, reply[31:0], ring_last_data));
    end
    ring_last_data = reply[31:0];
    ring_last_known = 1;
    if (reply[45] && op == OP_READ) begin
      ring_read_valid = 0;
      ring_read_pending = 1;
      ring_pending_address = frame[39:32];
    end
  endfunction

  function automatic void ring_queue(int op, int hop, int address, int data, int expect_accept = 1);
    ring_item_t item;
    item.frame = {2'(op), 6'(hop), 8'(address), 32'(data)};
    item.reply = '0;
    item.expect_accept = expect_accept;
    item.last_edge = 0;
    item.accept = 0;
    ring_items.push_back(item);
  endfunction

  function automatic void log_ring_writes();
    foreach (ring_items[i]) begin
      bit [47:0] frame = ring_items[i].frame;
      if (frame[47:46] == 2'(OP_WRITE) && frame[45:40] == 0 && ring_items[i].reply[45]) begin
        int address = int'(frame[39:32]);
        if (configuration_register(address)) begin
          log_config(address, stored_value(address, int'(frame[31:0])), ring_items[i].accept,
                     ring_items[i].accept + command_cycles);
        end
      end
    end
  endfunction

  task automatic ring_write(int address, int value, int expect_accept = 1);
    ring_items.delete();
    ring_queue(OP_WRITE, 0, address, value, expect_accept);
    ring_run();
    log_ring_writes();
    if (address >= ADDRESS_TRIM_STATE && ring_items[0].reply[45] && !update_open) begin
      model.state[address - ADDRESS_TRIM_STATE] = value;
    end
  endtask

  task automatic ring_write_many(int addresses [$], int values [$]);
    ring_items.delete();
    foreach (addresses[i]) ring_queue(OP_WRITE, 0, addresses[i], values[i]);
    ring_run();
    log_ring_writes();
    if (update_open) fail("bench: trim-state writes overlapped an update");
    foreach (addresses[i]) begin
      if (addresses[i] >= ADDRESS_TRIM_STATE && ring_items[i].reply[45]) model.state[addresses[i] - ADDRESS_TRIM_STATE] = values[i];
    end
  endtask

  int read_addresses [$];
  int read_values [$];
  longint read_accepts [$];
  bit read_request = 0;
  bit read_served = 0;

  initial begin
    forever begin
      wait (read_request);
      ring_read_serve(read_addresses, read_values, read_accepts);
      read_request = 0;
      read_served = 1;
    end
  end

  task automatic ring_read_many(int addresses [$], output int values [$], output longint accepts [$]);
    read_addresses = addresses;
    read_served = 0;
    read_request = 1;
    wait (read_served);
    values = read_values;
    accepts = read_accepts;
  endtask

  // a read is answered in the response to the next write for this stage
  task automatic ring_read_serve(int addresses [$], output int values [$], output longint accepts [$]);
    ring_items.delete();
    values.delete();
    accepts.delete();
    foreach (addresses[i]) begin
      ring_queue(OP_READ, 0, addresses[i], 0);
      ring_queue(OP_WRITE, 0, ADDRESS_SPARE, 0);
    end
    ring_run();
    for (int i = 0; i < addresses.size(); i++) begin
      bit [47:0] reply = ring_items[2 * i + 1].reply;
      if (!reply[44] || reply[39:32] != 8'(addresses[i])) begin
        fail($sformatf("read of %h was answered with %h", addresses[i], reply));
      end
      values.push_back(int'(reply[31:0]));
      accepts.push_back(ring_items[2 * i].accept);
    end
  endtask

  task automatic ring_read(int address, output int value, output longint accept);
    int values [$];
    longint accepts [$];
    int addresses [$];
    addresses.push_back(address);
    ring_read_many(addresses, values, accepts);
    value = values.size() > 0 ? values[0] : 0;
    accept = accepts.size() > 0 ? accepts[0] : 0;
  endtask

  task automatic read_expect(int address, int expected, string what, int mask = -1);
    int value;
    longint accept;
    ring_read(address, value, accept);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  task automatic read_status(output int value);
    longint accept;
    ring_read(ADDRESS_STATUS, value, accept);
  endtask

  // waits
  task automatic wait_core(longint count);
    repeat (count) @(posedge core_clock);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (core_cycle < cycle) @(posedge core_clock);
  endtask

  task automatic wait_init_done();
    int status;
    int tries = 0;
    do begin
      read_status(status);
      tries++;
    end while ((status & INIT_DONE) == 0 && tries < 6);
    if ((status & INIT_DONE) == 0) fail("init_done did not rise");
  endtask

  task automatic wait_updates(int count, int limit_cycles);
    int target = updates_done + count;
    longint deadline = core_cycle + limit_cycles;
    while (updates_done < target && core_cycle < deadline) @(posedge core_clock);
    if (updates_done < target) fail($sformatf("only %0d of %0d trim updates arrived", updates_done - target + count, count));
  endtask

  // until the update of a window after the given one has been checked
  task automatic wait_window_update(longint window);
    longint deadline = core_cycle + 12 * PERIOD * passes;
    while (last_window <= window && core_cycle < deadline) @(posedge core_clock);
    if (last_window <= window) fail($sformatf("no trim update from a window after %0d", window));
  endtask

  task automatic wait_position(int position);
    longint deadline = core_cycle + 20000;
    while (!(update_open && update_position >= position) && core_cycle < deadline) @(posedge core_clock);
    if (core_cycle >= deadline) fail("no trim update started");
  endtask

  // next window of the regular schedule that starts after a cycle
  function automatic longint next_window(longint cycle);
    longint step = longint'(passes) * PERIOD;
    longint window = schedule_window;
    if (passes == 0) fatal("bench: no capture schedule learned");
    while (window_start(window) <= cycle) window += step;
    return window;
  endfunction

  // wait until a window has just ended, so that a write lands between windows
  task automatic wait_between_windows();
    longint window = next_window(core_cycle - PERIOD);
    wait_until_cycle(window_end(window) + 4);
  endtask

  // resets
  task automatic pulse_reset(int which, real length_ns);
    if (which == 0) rst_core_n = 0;
    if (which == 1) rst_obs_n = 0;
    if (which == 2) rst_ring_n = 0;
    #(length_ns);
    if (which == 0) rst_core_n = 1;
    if (which == 1) rst_obs_n = 1;
    if (which == 2) rst_ring_n = 1;
  endtask

  task automatic ring_reset_bookkeeping();
    ring_read_valid = 0;
    ring_read_pending = 0;
    ring_last_address = '0;
    ring_last_data = '0;
    ring_last_known = 1;
    ring_frame_in = 1'b0;
    ring_data_in = 1'b0;
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_obs_n = 0;
    rst_ring_n = 0;
    #(500.0 + 50.0 * rng.uniform());
    fork
      begin #(20.0 * rng.uniform()); rst_ring_n = 1; end
      begin #(20.0 * rng.uniform()); rst_obs_n = 1; end
      begin #(20.0 * rng.uniform()); rst_core_n = 1; end
    join
    ring_reset_bookkeeping();
    wait_core(4);
    wait_init_done();
  endtask

  task automatic configure(int step_shift);
    int addresses [$] = '{ADDRESS_GAIN, ADDRESS_OFFSET, ADDRESS_STEP_SHIFT};
    int values [$];
    values = '{PLANT_GAIN, PLANT_OFFSET, step_shift};
    ring_write_many(addresses, values);
  endtask

  // alignment search
  function automatic bit search_window(longint value, longint executed, bit know_r, output longint found);
    int found_count = 0;
    longint newest = boundary_at_or_before(executed - PERIOD + 2);
    int best_r = 0;
    int best_o = 0;
    found = -1;
    for (longint window = newest; window >= newest - 2 * PERIOD; window -= PERIOD) begin
      int gain, offset, phase, delay;
      int references [$];
      int observations [$];
      if (window_start(window) < core_release_cycle + 140) continue;
      if (!window_settings(window, gain, offset, phase, delay)) continue;
      model.offset_sums(2 * window - delay, know_r ? align_r : -96, know_r ? align_r : 96, 2, window, -64, 16, gain,
                        offset, value, references, observations);
      foreach (references[i]) begin
        found_count++;
        if (found < 0) begin
          found = window;
          best_r = references[i];
          best_o = observations[i];
        end
      end
    end
    if (found_count > 1) fail($sformatf("RESIDUAL_SUM %0d matches %0d alignments", value, found_count));
    if (found_count == 0) return 0;
    align_r = best_r;
    align_o = best_o;
    aligned_o = 1;
    offset_from.push_back(found);
    offset_value.push_back(best_o);
    return 1;
  endfunction

  // poll RESIDUAL_SUM until two windows are found; calibration must be on with updates off
  task automatic learn_alignment();
    int value;
    int previous = 0;
    longint accept;
    longint windows [$];
    longint deadline = core_cycle + 16 * PERIOD;
    ring_read(ADDRESS_RESIDUAL_SUM, previous, accept);
    while (windows.size() < 2 && core_cycle < deadline) begin
      ring_read(ADDRESS_RESIDUAL_SUM, value, accept);
      if (value != 0 && value != previous) begin
        longint found;
        if (search_window(longint'(value), accept + command_cycles, 1, found)) begin
          windows.push_back(found);
          $display("core cycle %0d: RESIDUAL_SUM %0d from the window at %0d, reference offset %0d, observation offset %0d",
                   core_cycle, value, found, align_r, align_o);
        end else begin
          if (search_window(longint'(value), accept + command_cycles, 0, found)) begin
            fail($sformatf("capture pairs reference instants %0d instants from the specification's pairing", align_r + 2));
          end
          fatal($sformatf("RESIDUAL_SUM %0d matches no capture window", value));
        end
      end
      previous = value;
    end
    if (windows.size() < 2) fatal("RESIDUAL_SUM did not change twice");
    begin
      longint step = windows[1] - windows[0];
      int found_passes = int'(step / PERIOD);
      if (step % PERIOD != 0 || !(found_passes inside {3, 4, 5, 6})) begin
        fail($sformatf("captures %0d cycles apart", step));
      end
      if (passes != 0 && found_passes != passes) fail($sformatf("captures now %0d passes apart, earlier %0d", found_passes, passes));
      passes = found_passes;
      schedule_window = windows[1];
      expected_step = step;
    end
  endtask

  function automatic int best_delay();
    return align_r - 2 * align_o + plant.latency;
  endfunction

  function automatic int best_phase();
    return (2 * align_o - plant.latency - plant.dither_latency) & 1023;
  endfunction

  // step REF_DELAY around the best value and read the sum of each window
  task automatic delay_search(int span);
    int center = best_delay();
    longint smallest = -1;
    int smallest_delay = 0;
    for (int delay = center - span; delay <= center + span; delay++) begin
      int value;
      longint accept;
      longint window;
      int gain, offset, phase, window_delay;
      longint expected;
      wait_between_windows();
      ring_write(ADDRESS_REF_DELAY, delay);
      window = next_window(core_cycle + command_cycles + 8);
      wait_until_cycle(window_end(window) + 16);
      ring_read(ADDRESS_RESIDUAL_SUM, value, accept);
      if (!window_settings(window, gain, offset, phase, window_delay)) fail("bench: settings moved inside a window");
      expected = model.window_sum(reference_start(window, window_delay), observation_start(window), gain, offset);
      $display("REF_DELAY %0d: RESIDUAL_SUM %0d", delay, value);
      if (longint'(value) != expected) fail($sformatf("RESIDUAL_SUM %0d at REF_DELAY %0d, model %0d", value, delay, expected));
      if (smallest < 0 || longint'(value) < smallest) begin
        smallest = longint'(value);
        smallest_delay = delay;
      end
    end
    if (smallest_delay != center) fail($sformatf("smallest RESIDUAL_SUM at REF_DELAY %0d, plant needs %0d", smallest_delay, center));
  endtask

  int bring_up_span = 0;
  bit bring_up_request = 0;
  bit bring_up_served = 0;

  initial begin
    forever begin
      wait (bring_up_request);
      bring_up_serve(bring_up_span);
      bring_up_request = 0;
      bring_up_served = 1;
    end
  end

  task automatic bring_up(int span);
    bring_up_span = span;
    bring_up_served = 0;
    bring_up_request = 1;
    wait (bring_up_served);
  endtask

  // calibration on with updates off, learn the pairing, set delay and phase
  task automatic bring_up_serve(int span);
    int addresses [$];
    int values [$];
    ring_write(ADDRESS_CONTROL, CAL_ENABLE);
    learn_alignment();
    if (!aligned_o) return;
    if (best_delay() < 4 || best_delay() > 509) fail($sformatf("bench: plant latency needs REF_DELAY %0d", best_delay()));
    if (span > 0) delay_search(span);
    wait_between_windows();
    addresses = '{ADDRESS_REF_DELAY, ADDRESS_CHIP_PHASE};
    values = '{best_delay(), best_phase()};
    ring_write_many(addresses, values);
    $display("REF_DELAY %0d, CHIP_PHASE %0d, %0d passes a block", best_delay(), best_phase(), passes);
  endtask

  task automatic enable_updates();
    wait_between_windows();
    ring_write(ADDRESS_CONTROL, CAL_ENABLE | UPDATE_ENABLE);
    schedule_regular = 1;
    schedule_skip = 1;
  endtask

  // larger errors and a coarser trim than the reference plant, so that the loop settles within the run
  function automatic void scale_plant();
    foreach (plant.errors[k]) plant.errors[k] *= k < 64 ? error_scale : delay_error_scale;
    plant.current_step = longint'(K_CURRENT) * trim_scale;
    plant.delay_step = longint'(K_DELAY) * trim_scale;
    plant.dither_step = dither_step;
  endfunction

  // segment errors that the traffic sees, in DAC LSB
  function automatic void seen_errors(output real current, output real delay);
    real current_sum = 0;
    real delay_sum = 0;
    real current_error [64];
    real delay_error [64];
    for (int s = 0; s < SEGMENTS; s++) begin
      current_error[s] = real'(longint'(plant.errors[s]) + plant.current_step * plant.trim[s]) / 65536.0;
      delay_error[s] = real'(longint'(plant.errors[64 + s]) + plant.delay_step * plant.trim[64 + s]) / 65536.0;
    end
    for (int instant = 0; instant < 2 * TRAFFIC_LINES; instant++) begin
      bit [19:0] word = traffic_instant(instant);
      int code = int'(word[13:8]);
      int prior = int'(word[19:14]);
      real error = 0;
      for (int s = 0; s < code; s++) error += current_error[s];
      current_sum += error * error;
      error = 0;
      for (int s = 0; s < SEGMENTS; s++) begin
        if ((code > s) != (prior > s)) error += (code > s) ? delay_error[s] : -delay_error[s];
      end
      delay_sum += error * error;
    end
    current = $sqrt(current_sum / (2.0 * TRAFFIC_LINES));
    delay = $sqrt(delay_sum / (2.0 * TRAFFIC_LINES));
  endfunction

  // inputs from tests/cases
  bit [39:0] traffic_file [TRAFFIC_LINES];

  task automatic load_cases();
    bit [23:0] static_obs [TRAFFIC_LINES];
    bit [31:0] errors_file [128];
    int fd;
    fd = $fopen({cases, "/ofdm_ref.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", cases, "/ofdm_ref.hex"});
      finish_bench();
    end
    $fclose(fd);
    $readmemh({cases, "/ofdm_ref.hex"}, traffic_file);
    plant.traffic = traffic_file;
    $readmemh({cases, "/obs_static.hex"}, static_obs);
    $readmemh({cases, "/plant_errors.hex"}, errors_file);
    foreach (plant.errors[k]) plant.errors[k] = int'(errors_file[k]);
    foreach (plant.trim[k]) plant.trim[k] = 0;
    for (int line = 0; line < TRAFFIC_LINES; line++) begin
      bit chips [128];
      bit [39:0] word = plant.traffic[line];
      bit [11:0] even = 12'(plant.adc(word[19:0], chips, 0));
      bit [11:0] odd = 12'(plant.adc(word[39:20], chips, 0));
      if ({odd, even} != static_obs[line]) begin
        fail($sformatf("bench plant gives %h for line %0d of obs_static.hex, file %h", {odd, even}, line, static_obs[line]));
        break;
      end
    end
    check_dither_files();
    check_block_case("ofdm", 32'h7C00, 832, 437, 0);
    check_block_case("random", 32'hFFFF, -20000, 1001, 3);
  endtask

  // the bench's sign sequence against the reference model's files
  bit [127:0] sign_file [1024];
  bit [125:0] bus_file [2048];

  task automatic check_dither_files();
    $readmemh({cases, "/dither_signs.hex"}, sign_file);
    $readmemh({cases, "/dither_bus.hex"}, bus_file);
    foreach (sign_file[period]) begin
      if (sign_file[period] != signs.signs(period)) begin
        fail($sformatf("bench signs of period %0d are %h, file %h", period, signs.signs(period), sign_file[period]));
        break;
      end
    end
    for (int line = 1; line < 2048; line++) begin
      int chip = ((line - 1) % PERIOD) / 4;
      bit [125:0] expected = chip_pattern[chip] ^ trim_bus(signs.signs((line - 1) / PERIOD));
      if (bus_file[line] != expected) begin
        fail($sformatf("bench dither bus of cycle %0d is %h, file %h", line, expected, bus_file[line]));
        break;
      end
    end
  endtask

  // the bench's arithmetic against the reference model's block cases
  task automatic check_block_case(string name, int gain, int offset, int phase, int shift);
    bit [31:0] pairs [WINDOW];
    bit [31:0] state_before [128];
    bit [31:0] gradients [128];
    bit [31:0] state_after [128];
    bit [31:0] sum_file [1];
    bit [127:0] sign_file [2];
    bit [19:0] instants [WINDOW];
    bit [11:0] samples [WINDOW];
    longint gradient [128];
    longint sum;
    string prefix = {cases, "/block_", name};
    $readmemh({prefix, "_pairs.hex"}, pairs);
    $readmemh({prefix, "_state.hex"}, state_before);
    $readmemh({prefix, "_gradients.hex"}, gradients);
    $readmemh({prefix, "_state_next.hex"}, state_after);
    $readmemh({prefix, "_sum.hex"}, sum_file);
    $readmemh({prefix, "_signs.hex"}, sign_file);
    foreach (pairs[t]) begin
      instants[t] = pairs[t][19:0];
      samples[t] = pairs[t][31:20];
    end
    model.block_gradients(instants, samples, gain, offset, phase, sign_file[0], sign_file[1], gradient, sum);
    if (sum != longint'(sum_file[0])) fail($sformatf("block case %s: bench sum %0d, file %0d", name, sum, sum_file[0]));
    for (int k = 0; k < 128; k++) begin
      if (k == 63 || k == 127) continue;
      if (gradient[k] != longint'(int'(gradients[k]))) begin
        fail($sformatf("block case %s: bench gradient %0d of trim %0d, file %0d", name, gradient[k], k, int'(gradients[k])));
        break;
      end
      if (integrate(int'(state_before[k]), gradient[k], shift) != int'(state_after[k])) begin
        fail($sformatf("block case %s: bench state %h of trim %0d, file %h", name,
                       integrate(int'(state_before[k]), gradient[k], shift), k, state_after[k]));
        break;
      end
    end
  endtask

  // runs
  task automatic run_test();
    fork
      begin
        #(watchdog_ns());
        fail($sformatf("watchdog: test %s still running", test));
        finish_bench();
      end
    join_none
    if (!(test inside {"workload", "stalls", "gaps", "aborts", "resets", "latency", "registers", "shift", "overflow"})) begin
      fatal({"unknown test ", test});
    end
    test_started = 1;
    wait (test_finished);
  endtask

  // each run has a process of its own, which keeps the generated code of each small
  bit test_started = 0;
  bit test_finished = 0;

  initial begin
    wait (test_started);
    if (test == "workload") begin
      run_workload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "stalls") begin
      run_stalls();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "gaps") begin
      run_gaps();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "aborts") begin
      run_aborts();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "resets") begin
      run_resets();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "latency") begin
      run_latency();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "shift") begin
      run_shift();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "registers") begin
      run_registers();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "overflow") begin
      run_overflow();
      test_finished = 1;
    end
  end

  function automatic real watchdog_ns();
    real cycles = 400000.0;
    if (test == "workload") cycles = 200000.0 + 4000.0 * real'(blocks);
    return cycles * core_period;
  endfunction

  // sustained traffic, throughput and convergence
  task automatic run_workload();
    real current_start, delay_start, current_end, delay_end;
    real current_sum = 0;
    real delay_sum = 0;
    int averaged = 0;
    int steady_updates;
    if (blocks == 0) blocks = 120;
    plant.latency = 37;
    plant.dither_latency = 12;
    scale_plant();
    power_up();
    configure(0);
    bring_up(3);
    seen_errors(current_start, delay_start);
    enable_updates();
    for (int update = 0; update < blocks; update++) begin
      wait_updates(1, 8 * PERIOD * passes);
      if (errors != 0) return;
      if (update >= blocks - 8) begin
        real current, delay;
        seen_errors(current, delay);
        current_sum += current;
        delay_sum += delay;
        averaged++;
      end
      if (update % 10 == 5) check_counters();
      if (update % 10 == 9) begin
        real current, delay;
        seen_errors(current, delay);
        $display("update %0d: current error %.3f LSB, delay error %.3f LSB", update + 1, current, delay);
      end
    end
    current_end = current_sum / averaged;
    delay_end = delay_sum / averaged;
    report_figures();
    $display("current error seen by the traffic: %.3f LSB at the start, %.3f LSB over the last %0d updates",
             current_start, current_end, averaged);
    $display("delay error seen by the traffic: %.3f LSB at the start, %.3f LSB over the last %0d updates",
             delay_start, delay_end, averaged);
    if (current_end > current_start / 1.25) fail("current errors did not shrink by a factor of 1.25");
    if (delay_end > delay_start / 1.6) fail("delay errors did not shrink by a factor of 1.6");
  endtask

  // BLOCK_COUNT and STATUS between two updates, while a replay runs
  task automatic check_counters();
    int values [$];
    longint accepts [$];
    int addresses [$] = '{ADDRESS_BLOCK_COUNT, ADDRESS_STATUS};
    longint window = next_window(core_cycle - PERIOD);
    wait_until_cycle(window_end(window) + 150);
    ring_read_many(addresses, values, accepts);
    if (values.size() != 2) return;
    if (values[0] != block_count) fail($sformatf("BLOCK_COUNT reads %0d after %0d updates", values[0], block_count));
    if (values[1] != (INIT_DONE | BUSY)) fail($sformatf("STATUS reads %h between updates, expected %h", values[1], INIT_DONE | BUSY));
  endtask

  task automatic report_figures();
    int block_cycles = -1;
    int trim_cycles = -1;
    int count = update_first_transfers.size();
    for (int i = 2; i < count; i++) begin
      int spacing = int'(update_first_transfers[i] - update_first_transfers[i - 1]);
      if (block_cycles < 0) block_cycles = spacing;
      if (spacing != block_cycles) fail($sformatf("update spacing %0d, earlier %0d", spacing, block_cycles));
    end
    for (int i = 0; i < count; i++) begin
      if (update_cycles[i] > trim_cycles) trim_cycles = update_cycles[i];
    end
    if (block_cycles != passes * PERIOD) fail($sformatf("block period %0d cycles, expected %0d", block_cycles, passes * PERIOD));
    if (trim_cycles != 133) fail($sformatf("last trim %0d cycles after the last pass, expected 133", trim_cycles));
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE trim_update_cycles %0d", trim_cycles);
  endtask

  // common start: aligned, updates on, two updates checked
  task automatic start_loop(int latency, int dither_latency, int span);
    plant.latency = latency;
    plant.dither_latency = dither_latency;
    scale_plant();
    power_up();
    configure(0);
    bring_up(span);
    enable_updates();
    wait_updates(2, 8 * PERIOD * passes);
  endtask

  // after an error has stopped calibration: restart the FIFO, clear, search again
  task automatic recover();
    pulse_reset(1, RESET_NS);
    wait_core(40);
    wait_between_windows();
    ring_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDRESS_STATUS, INIT_DONE, "STATUS after clearing", ~BUSY);
    bring_up(0);
    enable_updates();
    wait_updates(2, 10 * PERIOD * passes);
  endtask

  // clearing cal_enable leaves update_enable; the core changes CONTROL without a ring write
  function automatic void log_cal_disable(longint from);
    log_config(ADDRESS_CONTROL, UPDATE_ENABLE, from, core_cycle);
  endfunction

  task automatic stall_with_access(int position, int length, bit full);
    int done_write = port_index(2);
    int done_read = port_index(3);
    int far_write = port_index(120);
    int far_read = port_index(121);
    int written_done = 32'h1357_9BDF;
    int written_far = 32'h0246_8ACE;
    int first_read;
    trim_write_t write_entry;
    trim_read_t read_entry;
    wait_position(position);
    ready_low_from = core_cycle + 1;
    ready_low_until = core_cycle + 1 + length;
    schedule_regular = 0;
    wait_core(20);
    ring_items.delete();
    if (full) ring_queue(OP_WRITE, 0, ADDRESS_TRIM_STATE + done_write, written_done);
    ring_queue(OP_WRITE, 0, ADDRESS_TRIM_STATE + far_write, written_far);
    first_read = ring_items.size();
    ring_queue(OP_READ, 0, ADDRESS_TRIM_STATE + done_read, 0);
    ring_queue(OP_WRITE, 0, ADDRESS_SPARE, 0);
    if (full) begin
      ring_queue(OP_READ, 0, ADDRESS_TRIM_STATE + far_read, 0);
      ring_queue(OP_WRITE, 0, ADDRESS_SPARE, 0);
    end
    if (full) begin
      write_entry.trim = done_write;
      write_entry.value = written_done;
      write_entry.before_read = 0;
      update_writes.push_back(write_entry);
    end
    write_entry.trim = far_write;
    write_entry.value = written_far;
    write_entry.before_read = 1;
    update_writes.push_back(write_entry);
    read_entry.trim = done_read;
    read_entry.value = 0;
    read_entry.after_update = 1;
    read_entry.has_value = 0;
    read_entry.has_expected = 0;
    read_entry.expected = 0;
    update_reads.push_back(read_entry);
    if (full) begin
      read_entry.trim = far_read;
      read_entry.after_update = 0;
      update_reads.push_back(read_entry);
    end
    ring_run();
    if (ring_items[ring_items.size() - 2].accept >= ready_low_until) fail("bench: the ring accesses outlasted the stall");
    for (int i = 0; i < (full ? 2 : 1); i++) begin
      int value = int'(ring_items[first_read + 2 * i + 1].reply[31:0]);
      int trim = i == 0 ? done_read : far_read;
      foreach (update_reads[j]) begin
        if (update_reads[j].trim == trim) begin
          update_reads[j].value = value;
          update_reads[j].has_value = 1;
        end
      end
      foreach (resolved_reads[j]) begin
        if (resolved_reads[j].trim == trim) begin
          resolved_reads[j].value = value;
          resolved_reads[j].has_value = 1;
        end
      end
    end
    check_pending_reads();
    if (full && core_cycle < ready_low_until - 100) begin
      read_expect(ADDRESS_STATUS, INIT_DONE | BUSY | UPDATE_ACTIVE, "STATUS during a stall");
    end
  endtask

  function automatic void check_pending_reads();
    for (int i = resolved_reads.size() - 1; i >= 0; i--) begin
      if (resolved_reads[i].has_value && resolved_reads[i].has_expected) begin
        if (resolved_reads[i].value != resolved_reads[i].expected) begin
          fail($sformatf("ring read of trim state %0d during the update gave %h, expected %h", resolved_reads[i].trim,
                         resolved_reads[i].value, resolved_reads[i].expected));
        end
        resolved_reads.delete(i);
      end
    end
  endfunction

  // trim_ready low for 1, 500 and 3,000 cycles and toggling
  task automatic run_stalls();
    int addresses [$];
    int values [$];
    start_loop(37, 12, 0);

    // new gain and offset between windows apply from the next window on
    wait_between_windows();
    addresses = '{ADDRESS_GAIN, ADDRESS_OFFSET};
    values = '{PLANT_GAIN + 37, PLANT_OFFSET - 29};
    ring_write_many(addresses, values);
    wait_updates(2, 8 * PERIOD * passes);

    // with trim_ready high a trim-state read waits for the end of the update, which runs on unbroken
    begin
      longint window = next_window(core_cycle + 400);
      longint arrival = window_end(window) + 16 + 40;
      trim_read_t read_entry;
      int trim = port_index(100);
      wait_until_cycle(arrival - longint'(49.0 * ring_period / core_period));
      read_entry.trim = trim;
      read_entry.value = 0;
      read_entry.after_update = 1;
      read_entry.has_value = 0;
      read_entry.has_expected = 0;
      read_entry.expected = 0;
      update_reads.push_back(read_entry);
      ring_items.delete();
      ring_queue(OP_READ, 0, ADDRESS_TRIM_STATE + trim, 0);
      ring_queue(OP_WRITE, 0, ADDRESS_SPARE, 0);
      ring_run();
      begin
        longint first = update_first_transfers[update_first_transfers.size() - 1];
        if (ring_items[0].accept < first || ring_items[0].accept > first + 120) begin
          fail($sformatf("bench: trim-state read landed at %0d, outside the update from %0d", ring_items[0].accept, first));
        end
      end
      foreach (resolved_reads[j]) begin
        if (resolved_reads[j].trim == trim) begin
          resolved_reads[j].value = int'(ring_items[1].reply[31:0]);
          resolved_reads[j].has_value = 1;
        end
      end
      check_pending_reads();
    end
    wait_position(40);
    ready_low_from = core_cycle + 1;
    ready_low_until = core_cycle + 2;
    wait_updates(1, 8 * PERIOD * passes);
    stall_with_access(10, 500, 0);
    wait_updates(2, 12 * PERIOD * passes);
    stall_with_access(5, 3000, 1);
    wait_updates(3, 16 * PERIOD * passes);
    ready_toggle = 1;
    wait_updates(2, 12 * PERIOD * passes);
    ready_toggle = 0;
    wait_updates(1, 12 * PERIOD * passes);
    schedule_regular = 1;
    wait_updates(2, 8 * PERIOD * passes);

    // trim-state reads that reach the update unit around the end of a last pass. The ring clock
    // drifts by a third of a core cycle per block, so the arrival moves through those cycles.
    for (int attempt = 0; attempt < 8; attempt++) begin
      longint window = window_ending_after(core_cycle + ACCESS_LEAD + 8);
      wait_until_cycle(pass_end(window) - ACCESS_LEAD);
      read_expect(ADDRESS_TRIM_STATE + 63, 0, "trim state 63, which no update writes");
      wait_window_update(window);
    end
  endtask

  // the window whose replay's last pass ends first after a cycle
  function automatic longint window_ending_after(longint cycle);
    longint window = schedule_window;
    while (pass_end(window) <= cycle) window += longint'(passes) * PERIOD;
    return window;
  endfunction

  // last reference word wholly before, and first wholly after, a window
  function automatic longint word_before(longint instant);
    return (instant - 2) >>> 1;
  endfunction

  function automatic longint word_after(longint instant);
    return (instant + 1) >>> 1;
  endfunction

  function automatic longint window_delay(longint window);
    int gain, offset, phase, delay;
    void'(window_settings(window, gain, offset, phase, delay));
    return delay;
  endfunction

  task automatic expect_sticky(int expected, int care, string what);
    int status;
    read_status(status);
    if ((status & care) != (expected & care)) fail($sformatf("%s: STATUS %h, expected %h (mask %h)", what, status, expected, care));
  endtask

  // gaps on obs_valid and ref_valid, and FIFO underflow and overflow
  task automatic run_gaps();
    longint window;
    longint first;
    int sticky = CAPTURE_ABORTED | ALIGNMENT_LOST | FIFO_OVERFLOW | FIFO_UNDERFLOW;
    start_loop(38, 12, 0);

    // just outside a window: nothing happens
    window = next_window(core_cycle + 300);
    first = reference_start(window, window_delay(window));
    observation_gap[observation_start(window) - 1] = 1;
    observation_gap[observation_start(window) + PERIOD] = 1;
    reference_gap[word_before(first)] = 1;
    reference_gap[word_after(first + WINDOW - 1)] = 1;
    wait_window_update(window - 1);
    expect_sticky(0, sticky, "gaps outside a window");

    // inside a window: the capture is aborted and retried
    window = next_window(core_cycle + 300);
    observation_gap[observation_start(window) + 200] = 1;
    aborted_windows.push_back(window);
    wait_window_update(window);
    expect_sticky(CAPTURE_ABORTED, sticky, "obs_valid gap inside a window");
    ring_write(ADDRESS_STATUS, CAPTURE_ABORTED);
    expect_sticky(0, sticky, "capture_aborted cleared");

    window = next_window(core_cycle + 300);
    first = reference_start(window, window_delay(window));
    reference_gap[(first + 700) >>> 1] = 1;
    aborted_windows.push_back(window);
    wait_window_update(window);
    expect_sticky(CAPTURE_ABORTED, sticky, "ref_valid gap inside a window");
    ring_write(ADDRESS_STATUS, CAPTURE_ABORTED);

    // slow clk_obs: underflow
    begin
      longint from = core_cycle;
      int count_before = updates_done;
      obs_period = core_period * 1.04;
      wait_core(400);
      obs_period = core_period;
      log_cal_disable(from);
      schedule_regular = 0;
      expect_sticky(ALIGNMENT_LOST | FIFO_UNDERFLOW, ALIGNMENT_LOST | FIFO_UNDERFLOW | FIFO_OVERFLOW, "slow clk_obs");
      read_expect(ADDRESS_CONTROL, UPDATE_ENABLE, "CONTROL after an underflow");
      wait_core(4 * PERIOD * passes);
      if (updates_done > count_before + 2) fail("trim updates went on after an underflow");
    end
    recover();

    // fast clk_obs: overflow
    begin
      longint from = core_cycle;
      int count_before = updates_done;
      obs_period = core_period * 0.96;
      wait_core(600);
      obs_period = core_period;
      log_cal_disable(from);
      schedule_regular = 0;
      expect_sticky(ALIGNMENT_LOST | FIFO_OVERFLOW, ALIGNMENT_LOST | FIFO_OVERFLOW | FIFO_UNDERFLOW, "fast clk_obs");
      read_expect(ADDRESS_CONTROL, UPDATE_ENABLE, "CONTROL after an overflow");
      wait_core(4 * PERIOD * passes);
      if (updates_done > count_before + 2) fail("trim updates went on after an overflow");
    end
    recover();
  endtask

  // captures aborted in their first and last cycle
  task automatic run_aborts();
    start_loop(40, 12, 0);
    for (int which = 0; which < 4; which++) begin
      longint window = next_window(core_cycle + 300);
      longint first = reference_start(window, window_delay(window));
      case (which)
        0: observation_gap[observation_start(window)] = 1;
        1: observation_gap[observation_start(window) + PERIOD - 1] = 1;
        2: reference_gap[first >>> 1] = 1;
        3: reference_gap[(first + WINDOW - 1) >>> 1] = 1;
      endcase
      aborted_windows.push_back(window);
      wait_window_update(window);
      expect_sticky(CAPTURE_ABORTED, CAPTURE_ABORTED | ALIGNMENT_LOST, $sformatf("abort %0d", which));
      ring_write(ADDRESS_STATUS, CAPTURE_ABORTED);
    end
    expect_sticky(0, CAPTURE_ABORTED | ALIGNMENT_LOST, "after the aborts");

    // integrators at both ends of their range saturate
    for (int half = 0; half < 2; half++) begin
      int addresses [$];
      int values [$];
      for (int k = 0; k < 4; k++) begin
        addresses.push_back(ADDRESS_TRIM_STATE + (half == 0 ? 20 : 84) + k);
        values.push_back(half == 0 ? 32'h8000_0000 + k : 32'h7FFF_FFFF - k);
      end
      wait_until_cycle(window_end(next_window(core_cycle - PERIOD)) + 150);
      ring_write_many(addresses, values);
    end
    wait_updates(2, 8 * PERIOD * passes);
  endtask

  // a ring frame whose command must not be seen, sent bit by bit with no reply expected
  task automatic ring_transmit_raw(bit [47:0] frame, int bits, bit hold = 0);
    for (int i = 47; i >= 48 - bits; i--) begin
      @(negedge ring_clock);
      ring_frame_in = 1'b1;
      ring_data_in = frame[i];
    end
    if (hold) return;
    @(negedge ring_clock);
    ring_frame_in = 1'b0;
    ring_data_in = 1'b0;
  endtask

  task automatic check_reset_values(string what);
    int addresses [$] = '{ADDRESS_CONTROL, ADDRESS_REF_DELAY, ADDRESS_CHIP_PHASE, ADDRESS_GAIN, ADDRESS_OFFSET,
                          ADDRESS_STEP_SHIFT, ADDRESS_FIFO_START, ADDRESS_BLOCK_COUNT, ADDRESS_RESIDUAL_SUM};
    int values [$];
    longint accepts [$];
    ring_read_many(addresses, values, accepts);
    foreach (values[i]) begin
      if (values[i] != reset_value(addresses[i])) begin
        fail($sformatf("%s: register %h reads %h, reset value %h", what, addresses[i], values[i], reset_value(addresses[i])));
      end
    end
  endtask

  task automatic run_resets();
    int chip_phase;
    longint accept;
    start_loop(37, 12, 0);

    // ring reset in the middle of a frame, and a frame in the first cycle after it
    ring_read(ADDRESS_CHIP_PHASE, chip_phase, accept);
    ring_transmit_raw({2'(OP_WRITE), 6'd0, 8'(ADDRESS_CHIP_PHASE), 32'h0000_0155}, 20, 1);
    @(posedge ring_clock);
    #1;
    rst_ring_n = 0;
    @(negedge ring_clock);
    ring_frame_in = 1'b0;
    ring_data_in = 1'b0;
    #(RESET_NS);
    @(posedge ring_clock);
    #1;
    rst_ring_n = 1;
    ring_reset_bookkeeping();
    ring_replies.delete();
    ring_reply_start.delete();
    read_expect(ADDRESS_CHIP_PHASE, chip_phase, "CHIP_PHASE after a ring reset cut its write");
    read_expect(ADDRESS_GAIN, PLANT_GAIN, "GAIN after a ring reset");
    wait_updates(1, 8 * PERIOD * passes);

    // observation reset inside a capture window
    begin
      longint window = next_window(core_cycle + 100);
      longint from;
      wait_until_cycle(window_start(window) + 100);
      from = core_cycle;
      pulse_reset(1, RESET_NS);
      log_cal_disable(from);
      schedule_regular = 0;
      wait_core(40);
      expect_sticky(ALIGNMENT_LOST, CAPTURE_ABORTED | ALIGNMENT_LOST | FIFO_OVERFLOW | FIFO_UNDERFLOW,
                    "observation reset");
      read_expect(ADDRESS_CONTROL, UPDATE_ENABLE, "CONTROL after an observation reset");
      wait_core(3 * PERIOD * passes);
      ring_write(ADDRESS_STATUS, ALIGNMENT_LOST);
      bring_up(0);
      enable_updates();
      wait_updates(2, 10 * PERIOD * passes);
    end

    // core reset during an update, with a frame that lands inside it
    begin
      int values [$];
      longint accepts [$];
      int addresses [$];
      wait_position(50);
      fork
        begin
          ring_items.delete();
          ring_queue(OP_WRITE, 0, ADDRESS_CHIP_PHASE, 32'h0000_0123, 0);
          ring_queue(OP_READ, 0, ADDRESS_TRIM_STATE + 5, 0);
          ring_queue(OP_WRITE, 0, ADDRESS_SPARE, 0);
          ring_run();
        end
        begin
          repeat (45) @(negedge ring_clock);
          pulse_reset(0, 4 * RESET_NS);
        end
      join
      if (ring_items[1].accept - core_release_cycle > 120) fail("bench: trim-state read came too late to wait for init_done");
      if (ring_items[2].reply[31:0] != 0) fail($sformatf("trim state 5 reads %h after a core reset", ring_items[2].reply[31:0]));
      read_expect(ADDRESS_STATUS, INIT_DONE, "STATUS after a core reset", ~ALIGNMENT_LOST);
      check_reset_values("after a core reset");
      configure(0);
      bring_up(0);
      enable_updates();
      wait_updates(2, 10 * PERIOD * passes);
    end

    // all resets together in every cycle of a ring command's crossing
    for (int offset = -8; offset < 40; offset++) begin
      bit [47:0] frame = {2'(OP_WRITE), 6'd0, 8'(ADDRESS_CHIP_PHASE), 32'(offset & 1023)};
      longint last_bit;
      real lengths [3];
      ring_transmit_raw(frame, 48);
      last_bit = core_cycle;
      wait_until_cycle(last_bit + 8 + offset);
      foreach (lengths[i]) lengths[i] = RESET_NS + 80.0 * rng.uniform();
      fork
        pulse_reset(0, lengths[0]);
        pulse_reset(1, lengths[1]);
        pulse_reset(2, lengths[2]);
      join
      ring_reset_bookkeeping();
      ring_replies.delete();
      ring_reply_start.delete();
      wait_core(140 + rng.below(8));
      read_expect(ADDRESS_CHIP_PHASE, 0, $sformatf("CHIP_PHASE after all resets at offset %0d", offset));
      read_expect(ADDRESS_STATUS, INIT_DONE, "STATUS after all resets", ~ALIGNMENT_LOST);
    end

    // ring reset alone in every cycle of a write's crossing: the write is dropped or completes
    chip_phase = 0;
    for (int offset = 0; offset < 24; offset++) begin
      int value;
      longint accept;
      int written = 32'h200 + offset;
      longint last_bit;
      ring_transmit_raw({2'(OP_WRITE), 6'd0, 8'(ADDRESS_CHIP_PHASE), 32'(written)}, 48);
      last_bit = core_cycle;
      wait_until_cycle(last_bit + offset);
      pulse_reset(2, RESET_NS);
      ring_reset_bookkeeping();
      ring_replies.delete();
      ring_reply_start.delete();
      ring_read(ADDRESS_CHIP_PHASE, value, accept);
      if (value != written && value != chip_phase) begin
        fail($sformatf("CHIP_PHASE reads %h after a ring reset cut the write of %h over %h", value, written, chip_phase));
      end
      chip_phase = value;
    end

    // all resets together while the FIFO primes
    for (int offset = 0; offset < 16; offset++) begin
      wait_core(offset);
      fork
        pulse_reset(0, RESET_NS + 40.0 * rng.uniform());
        pulse_reset(1, RESET_NS + 40.0 * rng.uniform());
        pulse_reset(2, RESET_NS + 40.0 * rng.uniform());
      join
      ring_reset_bookkeeping();
    end
    wait_core(20);
    wait_init_done();
    check_reset_values("after the priming sweep");
    configure(0);
    bring_up(0);
    enable_updates();
    wait_updates(2, 10 * PERIOD * passes);
  endtask

  // loop latencies odd in chips and in instants
  task automatic run_latency();
    int latency = (seed % 2 == 1) ? 45 : 121;
    int dither_latency = (seed % 2 == 1) ? 16 : 36;
    int effective;
    real current_start, delay_start, current_end, delay_end;
    int addresses [$];
    int values [$];
    if (blocks == 0) blocks = 40;
    plant.latency = latency;
    plant.dither_latency = dither_latency;
    scale_plant();
    power_up();
    configure(0);
    bring_up(2);
    effective = 1024 - best_phase();
    $display("loop latency %0d instants (%0d chips and %0d instants), REF_DELAY %0d", effective, effective / 8,
             effective % 8, best_delay());
    if (effective % 2 == 0 || (effective / 8) % 2 == 0 || best_delay() % 2 == 0) begin
      fail("bench: the latency is not odd in chips and in instants");
    end
    seen_errors(current_start, delay_start);
    enable_updates();
    wait_updates(blocks / 2, 8 * PERIOD * passes * blocks);

    // a new STEP_SHIFT applies from the next update on
    wait_between_windows();
    ring_write(ADDRESS_STEP_SHIFT, 1);
    wait_updates(blocks - blocks / 2, 8 * PERIOD * passes * blocks);
    seen_errors(current_end, delay_end);
    $display("error seen by the traffic: current %.3f to %.3f LSB, delay %.3f to %.3f LSB", current_start, current_end,
             delay_start, delay_end);
    if (current_end > current_start / 1.1) fail("current errors did not shrink by a factor of 1.1");
    if (delay_end > delay_start / 1.2) fail("delay errors did not shrink by a factor of 1.2");
  endtask

  // core resets alone while the FIFO overflows. The FIFO resets as one unit with the core, so no
  // overflow from before a reset may show in STATUS after it.
  task automatic run_overflow();
    plant.latency = 37;
    plant.dither_latency = 12;
    power_up();
    for (int attempt = 0; attempt < 8; attempt++) begin
      int status;
      int tries = 0;
      obs_period = core_period * 0.96;
      do begin
        wait_core(100);
        read_status(status);
        tries++;
      end while ((status & FIFO_OVERFLOW) == 0 && tries < 20);
      if ((status & FIFO_OVERFLOW) == 0) fatal("no FIFO overflow with a fast clk_obs");
      wait_core(rng.below(16));
      obs_period = core_period;
      $display("core reset %0d at core cycle %0d", attempt, core_cycle);
      pulse_reset(0, RESET_NS);
      wait_init_done();
      expect_sticky(0, CAPTURE_ABORTED | FIFO_OVERFLOW | FIFO_UNDERFLOW, $sformatf("core reset %0d during an overflow", attempt));
    end
  endtask

  // registers, ring protocol and trim-state initialization
  task automatic run_registers();
    int values [$];
    longint accepts [$];
    int addresses [$];
    int value;
    longint accept;
    plant.latency = 37;
    plant.dither_latency = 12;
    power_up();
    read_expect(ADDRESS_STATUS, INIT_DONE, "STATUS after power-up");
    check_reset_values("after power-up");
    addresses = '{8'h0A, 8'h40, 8'h7E, ADDRESS_SPARE};
    ring_read_many(addresses, values, accepts);
    foreach (values[i]) if (values[i] != 0) fail($sformatf("unmapped address %h reads %h", addresses[i], values[i]));

    // fields, clamping and read-only registers
    begin
      int written [$] = '{0, 3, 4, 5, 509, 510, 511, 32'hFFFF_FE05, 32'h0000_01FF};
      foreach (written[i]) begin
        ring_write(ADDRESS_REF_DELAY, written[i]);
        read_expect(ADDRESS_REF_DELAY, stored_value(ADDRESS_REF_DELAY, written[i]), $sformatf("REF_DELAY after writing %h", written[i]));
      end
    end
    addresses = '{ADDRESS_CHIP_PHASE, ADDRESS_GAIN, ADDRESS_OFFSET, ADDRESS_STEP_SHIFT, ADDRESS_FIFO_START,
                  ADDRESS_CONTROL, ADDRESS_BLOCK_COUNT, ADDRESS_RESIDUAL_SUM, 8'h0A, 8'h6C};
    foreach (addresses[i]) begin
      int pattern = 32'hA5C3_96E7 ^ (i * 32'h0101_0101);
      int expected = addresses[i] inside {ADDRESS_BLOCK_COUNT, ADDRESS_RESIDUAL_SUM, 8'h0A, 8'h6C} ? 0 :
                     stored_value(addresses[i], pattern);
      if (addresses[i] == ADDRESS_CONTROL) begin
        pattern = 32'hFFFF_FFFE;
        expected = UPDATE_ENABLE;
      end
      ring_write(addresses[i], pattern);
      read_expect(addresses[i], expected, $sformatf("register %h after writing %h", addresses[i], pattern));
      if (addresses[i] != ADDRESS_CONTROL) ring_write(addresses[i], ~pattern);
      if (!(addresses[i] inside {ADDRESS_BLOCK_COUNT, ADDRESS_RESIDUAL_SUM, 8'h0A, 8'h6C, ADDRESS_CONTROL})) begin
        read_expect(addresses[i], stored_value(addresses[i], ~pattern), $sformatf("register %h after writing %h", addresses[i], ~pattern));
      end
    end
    ring_write(ADDRESS_CONTROL, 0);
    read_expect(ADDRESS_STATUS, INIT_DONE, "STATUS with calibration off");

    // hop counts and frames for other stages
    ring_items.delete();
    ring_queue(OP_WRITE, 1, ADDRESS_CHIP_PHASE, 32'h0000_0111);
    ring_queue(OP_READ, 5, ADDRESS_GAIN, 0);
    ring_queue(OP_WRITE, 63, ADDRESS_OFFSET, 32'h0000_2222);
    ring_queue(OP_EMPTY, 3, 8'h12, 32'h3456_789A);
    ring_queue(OP_RESPONSE, 0, 8'h05, 32'hDEAD_BEEF);
    ring_queue(OP_RESPONSE, 9, 8'h05, 32'h0000_0001);
    ring_run();
    addresses = '{ADDRESS_CHIP_PHASE, ADDRESS_OFFSET};
    ring_read_many(addresses, values, accepts);
    if (values.size() == 2 && (values[0] != stored_value(ADDRESS_CHIP_PHASE, ~(32'hA5C3_96E7)) ||
                               values[1] != stored_value(ADDRESS_OFFSET, ~(32'hA5C3_96E7 ^ 32'h0202_0202)))) begin
      fail($sformatf("a frame for another stage changed a register: %h %h", values[0], values[1]));
    end

    // STATUS: sticky bits, write 1 to clear
    pulse_reset(1, RESET_NS);
    wait_core(20);
    read_expect(ADDRESS_STATUS, INIT_DONE | ALIGNMENT_LOST, "STATUS after an observation reset");
    ring_write(ADDRESS_STATUS, CAPTURE_ABORTED | FIFO_OVERFLOW | FIFO_UNDERFLOW | INIT_DONE | BUSY);
    read_expect(ADDRESS_STATUS, INIT_DONE | ALIGNMENT_LOST, "STATUS after clearing other bits");
    ring_write(ADDRESS_STATUS, ALIGNMENT_LOST);
    read_expect(ADDRESS_STATUS, INIT_DONE, "STATUS after clearing alignment_lost");

    // a frame that lands during a core reset is not accepted
    fork
      begin
        ring_items.delete();
        ring_queue(OP_WRITE, 0, ADDRESS_GAIN, 32'h0000_4321, 0);
        ring_run();
      end
      begin
        repeat (44) @(negedge ring_clock);
        pulse_reset(0, 3 * RESET_NS);
      end
    join
    wait_core(4);

    // trim state: written words survive until a core reset clears all 128
    wait_init_done();
    read_expect(ADDRESS_GAIN, 32'h8000, "GAIN after a write during a core reset");
    for (int k = 0; k < 128; k += 21) ring_write(ADDRESS_TRIM_STATE + k, 32'h8000_0001 + k * 32'h0103_0507);
    ring_write(ADDRESS_TRIM_STATE + 127, 32'h7FFF_FFFF);
    for (int k = 0; k < 128; k += 21) read_expect(ADDRESS_TRIM_STATE + k, 32'h8000_0001 + k * 32'h0103_0507, "trim state written");
    read_expect(ADDRESS_TRIM_STATE + 127, 32'h7FFF_FFFF, "trim state 127 written");
    fork
      ring_read(ADDRESS_STATUS, value, accept);
      begin
        repeat (20) @(negedge ring_clock);
        pulse_reset(0, RESET_NS);
      end
    join
    if (value != 0 && value != INIT_DONE) fail($sformatf("STATUS %h just after a core reset", value));
    wait_init_done();
    addresses.delete();
    for (int k = 0; k < 128; k++) addresses.push_back(ADDRESS_TRIM_STATE + k);
    ring_read_many(addresses, values, accepts);
    foreach (values[k]) if (values[k] != 0) fail($sformatf("trim state %0d reads %h after initialization", k, values[k]));
  endtask

  // test mode: clk_scan clocks every domain and the reset ports act directly;
  // scan_en stays low, since the netlists' scan flip-flops would shift
  task automatic run_shift();
    int values [$];
    longint accepts [$];
    int addresses [$];
    power_up();
    rst_core_n = 0;
    rst_obs_n = 0;
    rst_ring_n = 0;
    #(RESET_NS);
    test_mode = 1;
    fork
      forever begin
        #(20.0);
        clk_scan = ~clk_scan;
      end
    join_none
    #(RESET_NS);
    @(negedge clk_scan);
    rst_ring_n = 1;
    rst_obs_n = 1;
    rst_core_n = 1;
    ring_reset_bookkeeping();
    wait_core(2 * PERIOD + 40);
    wait_init_done();

    // the ring stage and the register crossing run on clk_scan
    ring_items.delete();
    ring_queue(OP_WRITE, 2, ADDRESS_GAIN, 32'h0000_1111);
    ring_queue(OP_EMPTY, 0, 8'h33, 32'h1234_5678);
    ring_run();
    ring_write(ADDRESS_CHIP_PHASE, 32'h0000_0155);
    read_expect(ADDRESS_CHIP_PHASE, 32'h0000_0155, "CHIP_PHASE in shift mode");

    // a core reset in shift mode acts without its synchronizer
    @(negedge clk_scan);
    rst_core_n = 0;
    #1;
    if (dither_chip !== '0) fail("dither_chip did not clear at once on a core reset in shift mode");
    #(RESET_NS);
    @(negedge clk_scan);
    rst_core_n = 1;
    wait_core(PERIOD + 20);
    read_expect(ADDRESS_CHIP_PHASE, 0, "CHIP_PHASE after a core reset in shift mode");

    // the FIFO's write side runs on clk_scan too, so captures complete and match the pairing
    plant.latency = 37;
    plant.dither_latency = 12;
    ring_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    ring_write(ADDRESS_CONTROL, CAL_ENABLE);
    learn_alignment();
    expect_sticky(0, CAPTURE_ABORTED | ALIGNMENT_LOST | FIFO_OVERFLOW | FIFO_UNDERFLOW, "captures in test mode");
  endtask

endmodule
