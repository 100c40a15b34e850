module cal_registers (
  input  logic        clock,
  input  logic        config_clock,
  input  logic        reset_n,
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [7:0]  command_address,
  input  logic [31:0] command_data,
  output logic        command_done,
  output logic [31:0] command_read_data,
  output logic        config_write,
  output logic        state_request,
  output logic        state_write,
  output logic [6:0]  state_address,
  output logic [31:0] state_write_data,
  input  logic        state_done,
  input  logic [31:0] state_read_data,
  input  logic        capture_error,
  input  logic        overflow_event,
  input  logic        underflow_event,
  input  logic        obs_in_reset,
  input  logic        update_done,
  input  logic        residual_sum_load,
  input  logic [31:0] residual_sum,
  input  logic        init_done,
  input  logic        busy,
  input  logic        update_active,
  output logic        cal_enable,
  output logic        update_enable,
  output logic [8:0]  ref_delay,
  output logic [9:0]  chip_phase,
  output logic [15:0] gain,
  output logic [15:0] offset,
  output logic [4:0]  step_shift,
  output logic [2:0]  fifo_start
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_REF_DELAY = 8'h02;
  localparam logic [7:0] ADDRESS_CHIP_PHASE = 8'h03;
  localparam logic [7:0] ADDRESS_GAIN = 8'h04;
  localparam logic [7:0] ADDRESS_OFFSET = 8'h05;
  localparam logic [7:0] ADDRESS_STEP_SHIFT = 8'h06;
  localparam logic [7:0] ADDRESS_FIFO_START = 8'h07;
  localparam logic [7:0] ADDRESS_BLOCK_COUNT = 8'h08;
  localparam logic [7:0] ADDRESS_RESIDUAL_SUM = 8'h09;

  logic register_write;
  logic state_command;

  assign state_command = command_address[7];
  assign register_write = command_valid && command_write && !state_command;
  assign config_write = register_write;

  // configuration, clocked only on ring writes
  logic [8:0]  ref_delay_q;
  logic [9:0]  chip_phase_q;
  logic [15:0] gain_q;
  logic [15:0] offset_q;
  logic [4:0]  step_shift_q;
  logic [2:0]  fifo_start_q;

  always_ff @(posedge config_clock or negedge reset_n) begin
    if (!reset_n) begin
      ref_delay_q <= 9'd4;
      chip_phase_q <= '0;
      gain_q <= 16'h8000;
      offset_q <= '0;
      step_shift_q <= 5'd0;
      fifo_start_q <= 3'd4;
    end else if (register_write) begin
      case (command_address)
        ADDRESS_REF_DELAY: begin
          if (command_data[8:0] < 9'd4) begin
            ref_delay_q <= 9'd4;
          end else if (command_data[8:0] > 9'd509) begin
            ref_delay_q <= 9'd509;
          end else begin
            ref_delay_q <= command_data[8:0];
          end
        end
        ADDRESS_CHIP_PHASE: chip_phase_q <= command_data[9:0];
        ADDRESS_GAIN: gain_q <= command_data[15:0];
        ADDRESS_OFFSET: offset_q <= command_data[15:0];
        ADDRESS_STEP_SHIFT: step_shift_q <= command_data[4:0];
        ADDRESS_FIFO_START: fifo_start_q <= command_data[2:0];
        default: ;
      endcase
    end
  end

  // control and sticky status, hardware wins
  logic cal_enable_q;
  logic update_enable_q;
  logic capture_aborted_q;
  logic alignment_lost_q;
  logic fifo_overflow_q;
  logic fifo_underflow_q;
  logic obs_in_reset_q;
  logic obs_reset_event;
  logic alignment_error;
  logic [3:0] clear_bits;

  assign obs_reset_event = obs_in_reset && !obs_in_reset_q;
  assign alignment_error = overflow_event || underflow_event || obs_reset_event;
  assign clear_bits = (register_write && command_address == ADDRESS_STATUS) ? command_data[3:0] : 4'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cal_enable_q <= 1'b0;
      update_enable_q <= 1'b0;
      capture_aborted_q <= 1'b0;
      alignment_lost_q <= 1'b0;
      fifo_overflow_q <= 1'b0;
      fifo_underflow_q <= 1'b0;
      obs_in_reset_q <= 1'b1;
    end else begin
      obs_in_reset_q <= obs_in_reset;
      if (register_write && command_address == ADDRESS_CONTROL) begin
        update_enable_q <= command_data[1];
      end
      if (alignment_error) begin
        cal_enable_q <= 1'b0;
      end else if (register_write && command_address == ADDRESS_CONTROL) begin
        cal_enable_q <= command_data[0];
      end
      capture_aborted_q <= capture_error || (capture_aborted_q && !clear_bits[0]);
      alignment_lost_q <= alignment_error || (alignment_lost_q && !clear_bits[1]);
      fifo_overflow_q <= overflow_event || (fifo_overflow_q && !clear_bits[2]);
      fifo_underflow_q <= underflow_event || (fifo_underflow_q && !clear_bits[3]);
    end
  end

  // counters from the engine
  logic [15:0] block_count_q;
  logic [31:0] residual_sum_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      block_count_q <= '0;
      residual_sum_q <= '0;
    end else begin
      if (update_done) begin
        block_count_q <= block_count_q + 16'd1;
      end
      if (residual_sum_load) begin
        residual_sum_q <= residual_sum;
      end
    end
  end

  // register reads
  logic [31:0] register_read_data;

  always_comb begin
    case (command_address)
      ADDRESS_CONTROL: register_read_data = {30'd0, update_enable_q, cal_enable_q};
      ADDRESS_STATUS: register_read_data = {21'd0, update_active, busy, init_done, 4'd0, fifo_underflow_q, fifo_overflow_q, alignment_lost_q, capture_aborted_q};
      ADDRESS_REF_DELAY: register_read_data = {23'd0, ref_delay_q};
      ADDRESS_CHIP_PHASE: register_read_data = {22'd0, chip_phase_q};
      ADDRESS_GAIN: register_read_data = {16'd0, gain_q};
      ADDRESS_OFFSET: register_read_data = {16'd0, offset_q};
      ADDRESS_STEP_SHIFT: register_read_data = {27'd0, step_shift_q};
      ADDRESS_FIFO_START: register_read_data = {29'd0, fifo_start_q};
      ADDRESS_BLOCK_COUNT: register_read_data = {16'd0, block_count_q};
      ADDRESS_RESIDUAL_SUM: register_read_data = residual_sum_q;
      default: register_read_data = '0;
    endcase
  end

  // command completion, trim state through the update unit
  logic        done_q;
  logic [31:0] read_data_q;
  logic        state_pending_q;
  logic        state_write_q;
  logic [6:0]  state_address_q;
  logic [31:0] state_data_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done_q <= 1'b0;
      state_pending_q <= 1'b0;
      state_write_q <= 1'b0;
      state_address_q <= '0;
    end else begin
      done_q <= 1'b0;
      if (command_valid && state_command) begin
        state_pending_q <= 1'b1;
        state_write_q <= command_write;
        state_address_q <= command_address[6:0];
      end else if (command_valid) begin
        done_q <= 1'b1;
      end else if (state_pending_q && state_done) begin
        state_pending_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (command_valid && state_command) begin
      state_data_q <= command_data;
    end
    if (command_valid && !state_command) begin
      read_data_q <= register_read_data;
    end else if (state_pending_q && state_done) begin
      read_data_q <= state_read_data;
    end
  end

  assign command_done = done_q;
  assign command_read_data = read_data_q;
  assign state_request = state_pending_q && init_done;
  assign state_write = state_write_q;
  assign state_address = state_address_q;
  assign state_write_data = state_data_q;
  assign cal_enable = cal_enable_q;
  assign update_enable = update_enable_q;
  assign ref_delay = ref_delay_q;
  assign chip_phase = chip_phase_q;
  assign gain = gain_q;
  assign offset = offset_q;
  assign step_shift = step_shift_q;
  assign fifo_start = fifo_start_q;

endmodule
