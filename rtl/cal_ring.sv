module cal_ring (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ring_data_in,
  input  logic        ring_frame_in,
  output logic        ring_data_out,
  output logic        ring_frame_out,
  input  logic        core_in_reset,
  input  logic        in_flight,
  input  logic        complete,
  input  logic [31:0] complete_data,
  output logic        issue,
  output logic        issue_write,
  output logic [7:0]  issue_address,
  output logic [31:0] issue_data
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  // frame input
  logic [47:0] frame_q;
  logic [5:0]  bit_count_q;
  logic        frame_end_q;

  // the input stage clears itself between frames and takes no reset, so that a
  // frame can start in the first cycle after the ring reset
  always_ff @(posedge clock) begin
    frame_end_q <= ring_frame_in && bit_count_q == 6'd47;
    if (ring_frame_in) begin
      bit_count_q <= bit_count_q + 6'd1;
    end else begin
      bit_count_q <= '0;
    end
  end

  always_ff @(posedge clock) begin
    if (ring_frame_in) begin
      frame_q <= {frame_q[46:0], ring_data_in};
    end
  end

  // frame processing
  logic [1:0]  operation;
  logic [5:0]  hop_count;
  logic        command;
  logic        for_this_stage;
  logic        accepted;
  logic        read_accepted;
  logic        read_valid_q;
  logic        read_pending_q;
  logic [7:0]  read_address_q;
  logic [31:0] read_data_q;
  logic [47:0] processed;

  assign operation = frame_q[47:46];
  assign hop_count = frame_q[45:40];
  assign command = operation == OP_WRITE || operation == OP_READ;
  assign for_this_stage = frame_end_q && command && hop_count == 6'd0;
  assign accepted = for_this_stage && !in_flight && !core_in_reset;
  assign read_accepted = accepted && operation == OP_READ;

  always_comb begin
    if (!command) begin
      processed = frame_q;
    end else if (hop_count != 6'd0) begin
      processed = {operation, hop_count - 6'd1, frame_q[39:0]};
    end else begin
      processed = {OP_RESPONSE, accepted, read_valid_q && !read_accepted, 4'd0, read_address_q, read_data_q};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
      read_pending_q <= 1'b0;
      read_address_q <= '0;
      read_data_q <= '0;
    end else begin
      if (accepted) begin
        read_pending_q <= read_accepted;
      end
      if (read_accepted) begin
        read_valid_q <= 1'b0;
        read_address_q <= frame_q[39:32];
      end else if (complete && read_pending_q) begin
        read_valid_q <= 1'b1;
        read_data_q <= complete_data;
      end
    end
  end

  // frame output, two cycles after the last input bit
  logic [46:0] output_q;
  logic [5:0]  output_count_q;
  logic        data_out_q;
  logic        frame_out_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output_q <= '0;
      output_count_q <= '0;
      data_out_q <= 1'b0;
      frame_out_q <= 1'b0;
    end else if (frame_end_q) begin
      data_out_q <= processed[47];
      output_q <= processed[46:0];
      output_count_q <= 6'd47;
      frame_out_q <= 1'b1;
    end else if (output_count_q != 6'd0) begin
      data_out_q <= output_q[46];
      output_q <= {output_q[45:0], 1'b0};
      output_count_q <= output_count_q - 6'd1;
    end else begin
      data_out_q <= 1'b0;
      frame_out_q <= 1'b0;
    end
  end

  assign ring_data_out = data_out_q;
  assign ring_frame_out = frame_out_q;
  assign issue = accepted;
  assign issue_write = operation == OP_WRITE;
  assign issue_address = frame_q[39:32];
  assign issue_data = frame_q[31:0];

endmodule
