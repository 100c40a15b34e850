module cal_trim_update (
  input  logic        clock,
  input  logic        datapath_clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        half,
  input  logic [4:0]  step_shift,
  input  logic        trim_ready,
  input  logic        init_active,
  input  logic [6:0]  init_address,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [6:0]  ring_address,
  input  logic [31:0] ring_write_data,
  input  logic [31:0] gradient_read_data,
  input  logic [31:0] state_read_data,
  output logic        ring_done,
  output logic [31:0] ring_read_data,
  output logic        gradient_read_select_n,
  output logic [7:0]  gradient_read_address,
  output logic        state_read_select_n,
  output logic [7:0]  state_read_address,
  output logic        state_write_select_n,
  output logic [7:0]  state_write_address,
  output logic [31:0] state_write_data,
  output logic        trim_valid,
  output logic [25:0] trim_data,
  output logic        running,
  output logic        done,
  output logic        datapath_enable
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [3:0] CREDITS = 4'd8;

  // issue, one trim per cycle in pass order
  logic       running_q;
  logic       half_q;
  logic [4:0] step_q;
  logic [6:0] order_q;
  logic [3:0] outstanding_q;
  logic       issue;
  logic       issue_done;
  logic       transfer;
  logic       ring_hold;
  logic       done_q;
  logic [6:0] trim_index;

  assign trim_index = {order_q[0], order_q[6:1]};
  assign issue_done = order_q == 7'd126;
  assign issue = running_q && !issue_done && outstanding_q < CREDITS && !ring_hold;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running_q <= 1'b0;
      half_q <= 1'b0;
      step_q <= '0;
      order_q <= '0;
      outstanding_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        running_q <= 1'b1;
        half_q <= half;
        step_q <= step_shift;
        order_q <= '0;
      end else if (running_q && issue_done && outstanding_q == 4'd0) begin
        running_q <= 1'b0;
        done_q <= 1'b1;
      end else if (issue) begin
        order_q <= order_q + 7'd1;
      end
      outstanding_q <= outstanding_q + {3'd0, issue} - {3'd0, transfer};
    end
  end

  // read pipeline: address, macro, read register, shift, integrate
  logic [4:0] stage_valid_q;
  logic [6:0] stage_index_q [4];
  logic       ring_read_q [3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid_q <= '0;
      for (int i = 0; i < 4; i++) begin
        stage_index_q[i] <= '0;
      end
    end else begin
      stage_valid_q <= {stage_valid_q[3:0], issue};
      stage_index_q[0] <= trim_index;
      for (int i = 1; i < 4; i++) begin
        stage_index_q[i] <= stage_index_q[i-1];
      end
    end
  end

  // ring access waits until every read word is written back
  logic ring_serve;
  logic ring_busy_q;
  logic [3:0] ring_phase_q;
  logic ring_done_q;
  logic [31:0] ring_read_data_q;

  // while trim_ready is held the update runs on and the access waits for its end
  logic ring_pause_q;

  assign ring_serve = ring_request && !ring_busy_q && !ring_done_q && stage_valid_q == 5'd0 && !issue && !init_active;
  assign ring_hold = ring_request && !ring_done_q && (ring_pause_q || ring_busy_q);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_busy_q <= 1'b0;
      ring_phase_q <= '0;
      ring_done_q <= 1'b0;
      ring_pause_q <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        ring_read_q[i] <= 1'b0;
      end
    end else begin
      ring_done_q <= 1'b0;
      if (ring_done_q) begin
        ring_pause_q <= 1'b0;
      end else if (ring_request && running_q && !trim_ready) begin
        ring_pause_q <= 1'b1;
      end
      ring_read_q[0] <= ring_serve && !ring_write;
      ring_read_q[1] <= ring_read_q[0];
      ring_read_q[2] <= ring_read_q[1];
      if (ring_serve) begin
        ring_busy_q <= 1'b1;
        ring_phase_q <= 4'd0;
      end else if (ring_busy_q) begin
        ring_phase_q <= ring_phase_q + 4'd1;
        if (ring_phase_q == 4'd2) begin
          ring_busy_q <= 1'b0;
          ring_done_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (ring_read_q[2]) begin
      ring_read_data_q <= state_read_data;
    end
  end

  // macro port registers
  logic       gradient_select_n_q;
  logic [7:0] gradient_address_q;
  logic       state_read_select_n_q;
  logic [7:0] state_read_address_q;
  logic       state_write_select_n_q;
  logic [7:0] state_write_address_q;
  logic [31:0] state_write_data_q;

  // integrator with saturation
  logic signed [31:0] shifted_q;
  logic signed [31:0] state_q;
  logic signed [32:0] difference;
  logic [31:0]        saturated;

  always_ff @(posedge datapath_clock) begin
    shifted_q <= signed'(gradient_read_data) >>> step_q;
    state_q <= signed'(state_read_data);
  end

  assign difference = 33'(state_q) - 33'(shifted_q);

  always_comb begin
    if (difference > 33'sh0_7FFF_FFFF) begin
      saturated = 32'h7FFF_FFFF;
    end else if (difference < -33'sh0_8000_0000) begin
      saturated = 32'h8000_0000;
    end else begin
      saturated = difference[31:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gradient_select_n_q <= 1'b1;
      gradient_address_q <= '0;
      state_read_select_n_q <= 1'b1;
      state_read_address_q <= '0;
      state_write_select_n_q <= 1'b1;
      state_write_address_q <= '0;
    end else begin
      gradient_select_n_q <= !issue;
      gradient_address_q <= {half_q, trim_index};
      state_read_select_n_q <= !(issue || (ring_serve && !ring_write));
      state_read_address_q <= {1'b0, ring_serve ? ring_address : trim_index};
      state_write_select_n_q <= !(init_active || stage_valid_q[3] || (ring_serve && ring_write));
      if (init_active) begin
        state_write_address_q <= {1'b0, init_address};
      end else if (stage_valid_q[3]) begin
        state_write_address_q <= {1'b0, stage_index_q[3]};
      end else begin
        state_write_address_q <= {1'b0, ring_address};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (init_active) begin
      state_write_data_q <= '0;
    end else if (stage_valid_q[3]) begin
      state_write_data_q <= saturated;
    end else begin
      state_write_data_q <= ring_write_data;
    end
  end

  // skid queue and port register; trim_ready reaches neither the queue nor the reads
  logic [25:0] queue_q [QUEUE_DEPTH];
  logic [2:0]  queue_read_q;
  logic [2:0]  queue_write_q;
  logic [3:0]  queue_count_q;
  logic        trim_valid_q;
  logic [25:0] trim_data_q;
  logic        push;
  logic [25:0] push_data;
  logic        output_free;
  logic        from_queue;

  assign push = stage_valid_q[3];
  assign push_data = {stage_index_q[3], saturated[31:13]};
  assign transfer = trim_valid_q && trim_ready;
  assign output_free = !trim_valid_q || trim_ready;
  assign from_queue = output_free && queue_count_q != 4'd0;

  always_ff @(posedge datapath_clock) begin
    if (push) begin
      queue_q[queue_write_q] <= push_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
      trim_valid_q <= 1'b0;
      trim_data_q <= '0;
    end else begin
      if (push) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (from_queue) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {3'd0, push} - {3'd0, from_queue};
      if (from_queue) begin
        trim_valid_q <= 1'b1;
        trim_data_q <= queue_q[queue_read_q];
      end else if (output_free) begin
        trim_valid_q <= 1'b0;
      end
    end
  end

  assign ring_done = ring_done_q;
  assign ring_read_data = ring_read_data_q;
  assign gradient_read_select_n = gradient_select_n_q;
  assign gradient_read_address = gradient_address_q;
  assign state_read_select_n = state_read_select_n_q;
  assign state_read_address = state_read_address_q;
  assign state_write_select_n = state_write_select_n_q;
  assign state_write_address = state_write_address_q;
  assign state_write_data = state_write_data_q;
  assign trim_valid = trim_valid_q;
  assign trim_data = trim_data_q;
  assign running = running_q;
  assign done = done_q;
  assign datapath_enable = start || running_q;

  // one owner of the trim-state write port at a time
  property single_state_writer;
    @(posedge clock) disable iff (!reset_n)
      $onehot0({init_active, stage_valid_q[3], ring_serve && ring_write});
  endproperty

  assert property (single_state_writer);

  property no_state_read_of_written_word;
    @(posedge clock) disable iff (!reset_n)
      !state_write_select_n_q && !state_read_select_n_q |-> state_write_address_q != state_read_address_q;
  endproperty

  assert property (no_state_read_of_written_word);

  property queue_never_overflows;
    @(posedge clock) disable iff (!reset_n)
      queue_count_q <= 4'(QUEUE_DEPTH);
  endproperty

  assert property (queue_never_overflows);

endmodule
