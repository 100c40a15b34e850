module scheldt_cal #(
  parameter int LANES = 21
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ref_valid,
  input  logic [39:0]  ref_data,
  output logic [125:0] dither_chip,
  output logic         trim_valid,
  output logic [25:0]  trim_data,
  input  logic         trim_ready,
  input  logic         clk_obs,
  input  logic         rst_obs_n,
  input  logic         obs_valid,
  input  logic [23:0]  obs_data,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_data_in,
  input  logic         ring_frame_in,
  output logic         ring_data_out,
  output logic         ring_frame_out,
  input  logic         clk_scan,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int GROUPS = (LANES + 3) / 4;

  // clock roots
  logic scan_clock_delayed;
  logic core_clock;
  logic obs_clock;
  logic ring_clock;

  cal_clock_delay #(.STAGES(2)) u_scan_delay (
    .clock_in  (clk_scan),
    .clock_out (scan_clock_delayed)
  );

  cal_clock_mux u_core_clock_mux (
    .functional_clock (clk_core),
    .scan_clock       (clk_scan),
    .test_mode        (test_mode),
    .clock_out        (core_clock)
  );

  cal_clock_mux u_obs_clock_mux (
    .functional_clock (clk_obs),
    .scan_clock       (scan_clock_delayed),
    .test_mode        (test_mode),
    .clock_out        (obs_clock)
  );

  cal_clock_mux u_ring_clock_mux (
    .functional_clock (clk_ring),
    .scan_clock       (scan_clock_delayed),
    .test_mode        (test_mode),
    .clock_out        (ring_clock)
  );

  // resets
  logic core_reset_n;
  logic obs_reset_n;
  logic ring_reset_n;
  logic obs_reset_in_core_n;
  logic ring_reset_in_core_n;
  logic core_reset_in_obs_n;
  logic core_reset_in_ring_n;

  cal_reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  cal_reset_sync u_obs_reset_sync (
    .clock       (obs_clock),
    .reset_in_n  (rst_obs_n),
    .test_mode   (test_mode),
    .reset_out_n (obs_reset_n)
  );

  cal_reset_sync u_ring_reset_sync (
    .clock       (ring_clock),
    .reset_in_n  (rst_ring_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  cal_sync u_obs_reset_to_core (
    .clock    (core_clock),
    .data_in  (rst_obs_n),
    .data_out (obs_reset_in_core_n)
  );

  cal_sync u_ring_reset_to_core (
    .clock    (core_clock),
    .data_in  (rst_ring_n),
    .data_out (ring_reset_in_core_n)
  );

  cal_sync u_core_reset_to_obs (
    .clock    (obs_clock),
    .data_in  (rst_core_n),
    .data_out (core_reset_in_obs_n)
  );

  cal_sync u_core_reset_to_ring (
    .clock    (ring_clock),
    .data_in  (rst_core_n),
    .data_out (core_reset_in_ring_n)
  );

  // dither
  logic [8:0]   cycle_count;
  logic [125:0] sign_current;
  logic [125:0] sign_previous;

  cal_dither u_dither (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .cycle_count   (cycle_count),
    .dither_chip   (dither_chip),
    .sign_current  (sign_current),
    .sign_previous (sign_previous)
  );

  // configuration
  logic        cal_enable;
  logic        update_enable;
  logic [8:0]  ref_delay;
  logic [9:0]  chip_phase;
  logic [15:0] gain;
  logic [15:0] offset;
  logic [4:0]  step_shift;
  logic [2:0]  fifo_start;

  // observation fifo
  logic        word_valid;
  logic        word_obs_valid;
  logic [23:0] word_data;
  logic        overflow_event;
  logic        underflow_event;

  cal_obs_fifo u_obs_fifo (
    .write_clock     (obs_clock),
    .write_reset_n   (obs_reset_n),
    .write_clear     (!core_reset_in_obs_n),
    .obs_valid       (obs_valid),
    .obs_data        (obs_data),
    .read_clock      (core_clock),
    .read_reset_n    (core_reset_n),
    .read_clear      (!obs_reset_in_core_n),
    .start_level     (fifo_start),
    .word_valid      (word_valid),
    .word_obs_valid  (word_obs_valid),
    .word_data       (word_data),
    .overflow_event  (overflow_event),
    .underflow_event (underflow_event)
  );

  // reference delay
  logic [19:0] pair_early;
  logic [19:0] pair_late;
  logic        pair_early_valid;
  logic        pair_late_valid;
  logic        ref_primed;

  cal_ref_delay u_ref_delay (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .ref_valid        (ref_valid),
    .ref_data         (ref_data),
    .delay            (ref_delay),
    .pair_early       (pair_early),
    .pair_late        (pair_late),
    .pair_early_valid (pair_early_valid),
    .pair_late_valid  (pair_late_valid),
    .primed           (ref_primed)
  );

  // capture
  logic        capture_clock;
  logic        capture_clock_enable;
  logic        capture_start;
  logic        capture_bank;
  logic        capture_done;
  logic        capture_abort;
  logic        capture_error;
  logic [31:0] residual_sum;
  logic        residual_sum_load;
  logic        bank_a_write_select_n;
  logic [8:0]  bank_a_write_address;
  logic [31:0] bank_a_write_even;
  logic [31:0] bank_a_write_odd;
  logic        bank_b_write_select_n;
  logic [8:0]  bank_b_write_address;
  logic [31:0] bank_b_write_even;
  logic [31:0] bank_b_write_odd;

  // every gate is open during reset, so that gated registers take their reset in any simulator
  cal_clock_gate u_capture_clock_gate (
    .clock       (core_clock),
    .enable      (capture_clock_enable || !core_reset_n),
    .scan_enable (scan_en),
    .gated_clock (capture_clock)
  );

  cal_capture u_capture (
    .clock             (capture_clock),
    .reset_n           (core_reset_n),
    .capture_start     (capture_start),
    .capture_bank      (capture_bank),
    .cal_enable        (cal_enable),
    .gain              (gain),
    .offset            (offset),
    .word_valid        (word_valid),
    .word_obs_valid    (word_obs_valid),
    .word_data         (word_data),
    .pair_early        (pair_early),
    .pair_late         (pair_late),
    .pair_early_valid  (pair_early_valid),
    .pair_late_valid   (pair_late_valid),
    .bank_a_select_n   (bank_a_write_select_n),
    .bank_a_address    (bank_a_write_address),
    .bank_a_data_even  (bank_a_write_even),
    .bank_a_data_odd   (bank_a_write_odd),
    .bank_b_select_n   (bank_b_write_select_n),
    .bank_b_address    (bank_b_write_address),
    .bank_b_data_even  (bank_b_write_even),
    .bank_b_data_odd   (bank_b_write_odd),
    .capture_done      (capture_done),
    .capture_abort     (capture_abort),
    .capture_error     (capture_error),
    .residual_sum      (residual_sum),
    .residual_sum_load (residual_sum_load),
    .clock_enable      (capture_clock_enable)
  );

  // capture banks
  logic        bank_a_read_select_n;
  logic [8:0]  bank_a_read_address;
  logic        bank_b_read_select_n;
  logic [8:0]  bank_b_read_address;
  logic [31:0] bank_a_even;
  logic [31:0] bank_a_odd;
  logic [31:0] bank_b_even;
  logic [31:0] bank_b_odd;

  cal_sram_512x32 u_capture_a0 (
    .clock          (core_clock),
    .write_select_n (bank_a_write_select_n),
    .write_enable_n (1'b0),
    .write_mask     (4'hF),
    .write_address  (bank_a_write_address),
    .write_data     (bank_a_write_even),
    .read_select_n  (bank_a_read_select_n),
    .read_address   (bank_a_read_address),
    .read_data      (bank_a_even)
  );

  cal_sram_512x32 u_capture_a1 (
    .clock          (core_clock),
    .write_select_n (bank_a_write_select_n),
    .write_enable_n (1'b0),
    .write_mask     (4'hF),
    .write_address  (bank_a_write_address),
    .write_data     (bank_a_write_odd),
    .read_select_n  (bank_a_read_select_n),
    .read_address   (bank_a_read_address),
    .read_data      (bank_a_odd)
  );

  cal_sram_512x32 u_capture_b0 (
    .clock          (core_clock),
    .write_select_n (bank_b_write_select_n),
    .write_enable_n (1'b0),
    .write_mask     (4'hF),
    .write_address  (bank_b_write_address),
    .write_data     (bank_b_write_even),
    .read_select_n  (bank_b_read_select_n),
    .read_address   (bank_b_read_address),
    .read_data      (bank_b_even)
  );

  cal_sram_512x32 u_capture_b1 (
    .clock          (core_clock),
    .write_select_n (bank_b_write_select_n),
    .write_enable_n (1'b0),
    .write_mask     (4'hF),
    .write_address  (bank_b_write_address),
    .write_data     (bank_b_write_odd),
    .read_select_n  (bank_b_read_select_n),
    .read_address   (bank_b_read_address),
    .read_data      (bank_b_odd)
  );

  // replay broadcast and lanes
  logic                    replay_valid;
  logic                    replay_first;
  logic                    replay_bank;
  logic [8:0]              replay_word;
  logic [9:0]              replay_phase;
  logic [GROUPS-1:0][61:0] group_sample;
  logic [GROUPS-1:0][17:0] group_control;
  logic [LANES-1:0][10:0]  lane_setup;
  logic [GROUPS-1:0]       lane_group_clock;
  logic                    lane_clock_enable;
  logic                    drain_shift;
  logic [29:0]             drain_chain [LANES+1];

  cal_broadcast #(.GROUPS(GROUPS)) u_broadcast (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .replay_valid  (replay_valid),
    .replay_first  (replay_first),
    .replay_bank   (replay_bank),
    .replay_word   (replay_word),
    .replay_phase  (replay_phase),
    .bank_a_even   (bank_a_even),
    .bank_a_odd    (bank_a_odd),
    .bank_b_even   (bank_b_even),
    .bank_b_odd    (bank_b_odd),
    .group_sample  (group_sample),
    .group_control (group_control)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    cal_clock_gate u_lane_clock_gate (
      .clock       (core_clock),
      .enable      (lane_clock_enable || !core_reset_n),
      .scan_enable (scan_en),
      .gated_clock (lane_group_clock[g])
    );
  end

  assign drain_chain[LANES] = '0;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    cal_lane u_lane (
      .clock       (lane_group_clock[i / 4]),
      .reset_n     (core_reset_n),
      .sample      (group_sample[i / 4]),
      .control     (group_control[i / 4]),
      .setup       (lane_setup[i]),
      .drain_shift (drain_shift),
      .drain_in    (drain_chain[i + 1]),
      .drain_out   (drain_chain[i])
    );
  end

  // gradients and trim state
  logic        gradient_write_select_n;
  logic [7:0]  gradient_write_address;
  logic [31:0] gradient_write_data;
  logic        gradient_read_select_n;
  logic [7:0]  gradient_read_address;
  logic [31:0] gradient_read_data;
  logic        state_write_select_n;
  logic [7:0]  state_write_address;
  logic [31:0] state_write_data;
  logic        state_read_select_n;
  logic [7:0]  state_read_address;
  logic [31:0] state_read_data;

  cal_sram_256x32 u_gradient (
    .clock          (core_clock),
    .write_select_n (gradient_write_select_n),
    .write_enable_n (1'b0),
    .write_mask     (4'hF),
    .write_address  (gradient_write_address),
    .write_data     (gradient_write_data),
    .read_select_n  (gradient_read_select_n),
    .read_address   (gradient_read_address),
    .read_data      (gradient_read_data)
  );

  cal_sram_256x32 u_trim_state (
    .clock          (core_clock),
    .write_select_n (state_write_select_n),
    .write_enable_n (1'b0),
    .write_mask     (4'hF),
    .write_address  (state_write_address),
    .write_data     (state_write_data),
    .read_select_n  (state_read_select_n),
    .read_address   (state_read_address),
    .read_data      (state_read_data)
  );

  // trim update
  logic        update_clock;
  logic        update_clock_enable;
  logic        update_start;
  logic        update_half;
  logic        update_running;
  logic        update_done;
  logic        init_active;
  logic [6:0]  init_address;
  logic        init_done;
  logic        state_request;
  logic        state_write;
  logic [6:0]  state_address;
  logic [31:0] state_ring_data;
  logic        state_done;
  logic [31:0] state_ring_read_data;

  cal_clock_gate u_update_clock_gate (
    .clock       (core_clock),
    .enable      (update_clock_enable || !core_reset_n),
    .scan_enable (scan_en),
    .gated_clock (update_clock)
  );

  cal_trim_update u_trim_update (
    .clock                  (core_clock),
    .datapath_clock         (update_clock),
    .reset_n                (core_reset_n),
    .start                  (update_start),
    .half                   (update_half),
    .step_shift             (step_shift),
    .trim_ready             (trim_ready),
    .init_active            (init_active),
    .init_address           (init_address),
    .ring_request           (state_request),
    .ring_write             (state_write),
    .ring_address           (state_address),
    .ring_write_data        (state_ring_data),
    .gradient_read_data     (gradient_read_data),
    .state_read_data        (state_read_data),
    .ring_done              (state_done),
    .ring_read_data         (state_ring_read_data),
    .gradient_read_select_n (gradient_read_select_n),
    .gradient_read_address  (gradient_read_address),
    .state_read_select_n    (state_read_select_n),
    .state_read_address     (state_read_address),
    .state_write_select_n   (state_write_select_n),
    .state_write_address    (state_write_address),
    .state_write_data       (state_write_data),
    .trim_valid             (trim_valid),
    .trim_data              (trim_data),
    .running                (update_running),
    .done                   (update_done),
    .datapath_enable        (update_clock_enable)
  );

  // schedule
  logic busy;

  cal_sequencer #(.LANES(LANES)) u_sequencer (
    .clock                   (core_clock),
    .reset_n                 (core_reset_n),
    .cycle_count             (cycle_count),
    .cal_enable              (cal_enable),
    .update_enable           (update_enable),
    .chip_phase              (chip_phase),
    .sign_current            (sign_current),
    .sign_previous           (sign_previous),
    .ref_primed              (ref_primed),
    .capture_done            (capture_done),
    .capture_abort           (capture_abort),
    .update_busy             (update_running),
    .update_done             (update_done),
    .drain_data              (drain_chain[0]),
    .capture_start           (capture_start),
    .capture_bank            (capture_bank),
    .replay_valid            (replay_valid),
    .replay_first            (replay_first),
    .replay_bank             (replay_bank),
    .replay_word             (replay_word),
    .replay_phase            (replay_phase),
    .lane_setup              (lane_setup),
    .bank_a_read_select_n    (bank_a_read_select_n),
    .bank_a_read_address     (bank_a_read_address),
    .bank_b_read_select_n    (bank_b_read_select_n),
    .bank_b_read_address     (bank_b_read_address),
    .drain_shift             (drain_shift),
    .gradient_write_select_n (gradient_write_select_n),
    .gradient_write_address  (gradient_write_address),
    .gradient_write_data     (gradient_write_data),
    .lane_clock_enable       (lane_clock_enable),
    .update_start            (update_start),
    .update_half             (update_half),
    .init_active             (init_active),
    .init_address            (init_address),
    .init_done               (init_done),
    .busy                    (busy)
  );

  // registers and the ring
  logic        config_clock;
  logic        config_write;
  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        command_done;
  logic [31:0] command_read_data;
  logic        issue;
  logic        issue_write;
  logic [7:0]  issue_address;
  logic [31:0] issue_data;
  logic        in_flight;
  logic        complete;
  logic [31:0] complete_data;

  cal_clock_gate u_config_clock_gate (
    .clock       (core_clock),
    .enable      (config_write || !core_reset_n),
    .scan_enable (scan_en),
    .gated_clock (config_clock)
  );

  cal_registers u_registers (
    .clock             (core_clock),
    .config_clock      (config_clock),
    .reset_n           (core_reset_n),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_read_data (command_read_data),
    .config_write      (config_write),
    .state_request     (state_request),
    .state_write       (state_write),
    .state_address     (state_address),
    .state_write_data  (state_ring_data),
    .state_done        (state_done),
    .state_read_data   (state_ring_read_data),
    .capture_error     (capture_error),
    .overflow_event    (overflow_event),
    .underflow_event   (underflow_event),
    .obs_in_reset      (!obs_reset_in_core_n),
    .update_done       (update_done),
    .residual_sum_load (residual_sum_load),
    .residual_sum      (residual_sum),
    .init_done         (init_done),
    .busy              (busy),
    .update_active     (update_running),
    .cal_enable        (cal_enable),
    .update_enable     (update_enable),
    .ref_delay         (ref_delay),
    .chip_phase        (chip_phase),
    .gain              (gain),
    .offset            (offset),
    .step_shift        (step_shift),
    .fifo_start        (fifo_start)
  );

  cal_config_sync u_config_sync (
    .ring_clock        (ring_clock),
    .ring_reset_n      (ring_reset_n),
    .core_in_reset     (!core_reset_in_ring_n),
    .issue             (issue),
    .issue_write       (issue_write),
    .issue_address     (issue_address),
    .issue_data        (issue_data),
    .in_flight         (in_flight),
    .complete          (complete),
    .complete_data     (complete_data),
    .core_clock        (core_clock),
    .core_reset_n      (core_reset_n),
    .ring_in_reset     (!ring_reset_in_core_n),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_read_data (command_read_data)
  );

  cal_ring u_ring (
    .clock          (ring_clock),
    .reset_n        (ring_reset_n),
    .ring_data_in   (ring_data_in),
    .ring_frame_in  (ring_frame_in),
    .ring_data_out  (ring_data_out),
    .ring_frame_out (ring_frame_out),
    .core_in_reset  (!core_reset_in_ring_n),
    .in_flight      (in_flight),
    .complete       (complete),
    .complete_data  (complete_data),
    .issue          (issue),
    .issue_write    (issue_write),
    .issue_address  (issue_address),
    .issue_data     (issue_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // no macro reads the word that it writes in the same cycle
  property capture_a_ports_apart;
    @(posedge core_clock) disable iff (!core_reset_n)
      !bank_a_write_select_n && !bank_a_read_select_n |-> bank_a_write_address != bank_a_read_address;
  endproperty

  assert property (capture_a_ports_apart);

  property capture_b_ports_apart;
    @(posedge core_clock) disable iff (!core_reset_n)
      !bank_b_write_select_n && !bank_b_read_select_n |-> bank_b_write_address != bank_b_read_address;
  endproperty

  assert property (capture_b_ports_apart);

  property gradient_ports_apart;
    @(posedge core_clock) disable iff (!core_reset_n)
      !gradient_write_select_n && !gradient_read_select_n |-> gradient_write_address != gradient_read_address;
  endproperty

  assert property (gradient_ports_apart);

endmodule
