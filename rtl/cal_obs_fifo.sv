module cal_obs_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_clear,
  input  logic        obs_valid,
  input  logic [23:0] obs_data,
  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        read_clear,
  input  logic [2:0]  start_level,
  output logic        word_valid,
  output logic        word_obs_valid,
  output logic [23:0] word_data,
  output logic        overflow_event,
  output logic        underflow_event
);

  logic [24:0] memory_q [16];
  logic [4:0]  read_gray_q;
  logic        overflow_ack_q;

  // write side
  logic [4:0] write_pointer_q;
  logic [4:0] write_gray_q;
  logic [4:0] read_gray_synced;
  logic [4:0] read_gray_seen_q;
  logic [4:0] read_pointer_seen;
  logic       full;
  logic       overflow_flag_q;
  logic       overflow_ack_synced;

  cal_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clock    (write_clock),
    .data_in  (read_gray_q),
    .data_out (read_gray_synced)
  );

  cal_sync u_overflow_ack_sync (
    .clock    (write_clock),
    .data_in  (overflow_ack_q),
    .data_out (overflow_ack_synced)
  );

  assign read_pointer_seen = read_gray_seen_q ^ (read_gray_seen_q >> 1) ^ (read_gray_seen_q >> 2) ^ (read_gray_seen_q >> 3) ^ (read_gray_seen_q >> 4);

  assign full = (write_pointer_q[4] != read_pointer_seen[4]) && (write_pointer_q[3:0] == read_pointer_seen[3:0]);

  // the extra register lets the clear of a foreign reset arrive no later than its pointer
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
      read_gray_seen_q <= '0;
    end else if (write_clear) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
      read_gray_seen_q <= '0;
    end else begin
      read_gray_seen_q <= read_gray_synced;
      if (!full) begin
        write_pointer_q <= write_pointer_q + 5'd1;
        write_gray_q <= (write_pointer_q + 5'd1) ^ ((write_pointer_q + 5'd1) >> 1);
      end
    end
  end

  always_ff @(posedge write_clock) begin
    if (!write_clear && !full) begin
      memory_q[write_pointer_q[3:0]] <= {obs_valid, obs_data};
    end
  end

  // overflow flag, four-phase to the read side
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      overflow_flag_q <= 1'b0;
    end else if (write_clear) begin
      overflow_flag_q <= 1'b0;
    end else if (overflow_flag_q && overflow_ack_synced) begin
      overflow_flag_q <= 1'b0;
    end else if (!overflow_flag_q && !overflow_ack_synced && full && !write_clear) begin
      overflow_flag_q <= 1'b1;
    end
  end

  // read side
  logic [4:0]  read_pointer_q;
  logic [4:0]  write_gray_synced;
  logic [4:0]  write_gray_seen_q;
  logic [4:0]  write_pointer_seen;
  logic [4:0]  level;
  logic [2:0]  start_threshold;
  logic        primed_q;
  logic        word_valid_q;
  logic [24:0] word_q;
  logic        overflow_flag_synced;
  logic        underflow_q;
  logic        overflow_event_q;

  cal_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clock    (read_clock),
    .data_in  (write_gray_q),
    .data_out (write_gray_synced)
  );

  cal_sync u_overflow_flag_sync (
    .clock    (read_clock),
    .data_in  (overflow_flag_q),
    .data_out (overflow_flag_synced)
  );

  assign write_pointer_seen = write_gray_seen_q ^ (write_gray_seen_q >> 1) ^ (write_gray_seen_q >> 2) ^ (write_gray_seen_q >> 3) ^ (write_gray_seen_q >> 4);

  assign level = write_pointer_seen - read_pointer_q;
  assign start_threshold = (start_level == 3'd0) ? 3'd1 : start_level;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      write_gray_seen_q <= '0;
      primed_q <= 1'b0;
      word_valid_q <= 1'b0;
      underflow_q <= 1'b0;
    end else if (read_clear) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      write_gray_seen_q <= '0;
      primed_q <= 1'b0;
      word_valid_q <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      write_gray_seen_q <= write_gray_synced;
      underflow_q <= 1'b0;
      if (!primed_q) begin
        word_valid_q <= 1'b0;
        if (level >= {2'b00, start_threshold}) begin
          primed_q <= 1'b1;
        end
      end else if (level != 5'd0) begin
        word_valid_q <= 1'b1;
        read_pointer_q <= read_pointer_q + 5'd1;
        read_gray_q <= (read_pointer_q + 5'd1) ^ ((read_pointer_q + 5'd1) >> 1);
      end else begin
        word_valid_q <= 1'b0;
        underflow_q <= 1'b1;
      end
    end
  end

  // words are qualified by the read pointer, so they carry no reset
  always_ff @(posedge read_clock) begin
    if (primed_q && level != 5'd0) begin
      word_q <= memory_q[read_pointer_q[3:0]];
    end else begin
      word_q <= '0;
    end
  end

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      overflow_ack_q <= 1'b0;
      overflow_event_q <= 1'b0;
    end else if (read_clear) begin
      overflow_ack_q <= 1'b0;
      overflow_event_q <= 1'b0;
    end else begin
      overflow_ack_q <= overflow_flag_synced;
      overflow_event_q <= overflow_flag_synced && !overflow_ack_q;
    end
  end

  assign word_valid = word_valid_q;
  assign word_obs_valid = word_q[24];
  assign word_data = word_q[23:0];
  assign overflow_event = overflow_event_q;
  assign underflow_event = underflow_q;

endmodule
