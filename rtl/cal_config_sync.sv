module cal_config_sync (
  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic        core_in_reset,
  input  logic        issue,
  input  logic        issue_write,
  input  logic [7:0]  issue_address,
  input  logic [31:0] issue_data,
  output logic        in_flight,
  output logic        complete,
  output logic [31:0] complete_data,
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        ring_in_reset,
  output logic        command_valid,
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [31:0] command_data,
  input  logic        command_done,
  input  logic [31:0] command_read_data
);

  // ring side
  logic        request_q;
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [31:0] request_data_q;
  logic        acknowledge_synced;
  logic        acknowledge_seen_q;
  logic        complete_q;
  logic [31:0] complete_data_q;
  logic        acknowledge_q;
  logic [31:0] response_q;

  cal_sync u_acknowledge_sync (
    .clock    (ring_clock),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_synced)
  );

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      request_q <= 1'b0;
      acknowledge_seen_q <= 1'b0;
      complete_q <= 1'b0;
    end else if (core_in_reset) begin
      request_q <= 1'b0;
      acknowledge_seen_q <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      acknowledge_seen_q <= acknowledge_synced;
      complete_q <= 1'b0;
      if (issue && !request_q && !acknowledge_seen_q) begin
        request_q <= 1'b1;
      end else if (request_q && acknowledge_seen_q) begin
        request_q <= 1'b0;
        complete_q <= 1'b1;
      end
    end
  end

  // command held static while the request is high, so no reset
  always_ff @(posedge ring_clock) begin
    if (issue && !request_q && !acknowledge_seen_q) begin
      request_write_q <= issue_write;
      request_address_q <= issue_address;
      request_data_q <= issue_data;
    end
    if (request_q && acknowledge_seen_q) begin
      complete_data_q <= response_q;
    end
  end

  assign in_flight = request_q || acknowledge_seen_q;
  assign complete = complete_q;
  assign complete_data = complete_data_q;

  // core side
  logic        request_synced;
  logic        request_seen_q;
  logic        pending_q;
  logic        orphan_q;
  logic        command_valid_q;
  logic        command_write_q;
  logic [7:0]  command_address_q;
  logic [31:0] command_data_q;
  logic        accept;

  cal_sync u_request_sync (
    .clock    (core_clock),
    .data_in  (request_q),
    .data_out (request_synced)
  );

  assign accept = request_seen_q && !acknowledge_q && !pending_q && !ring_in_reset;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_seen_q <= 1'b0;
      acknowledge_q <= 1'b0;
      pending_q <= 1'b0;
      orphan_q <= 1'b0;
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= accept;
      if (ring_in_reset) begin
        request_seen_q <= 1'b0;
        acknowledge_q <= 1'b0;
      end else begin
        request_seen_q <= request_synced;
        if (acknowledge_q && !request_seen_q) begin
          acknowledge_q <= 1'b0;
        end else if (pending_q && command_done && !orphan_q) begin
          acknowledge_q <= 1'b1;
        end
      end
      // a command seen before a ring reset completes without an acknowledge
      if (accept) begin
        pending_q <= 1'b1;
        orphan_q <= 1'b0;
      end else if (pending_q && command_done) begin
        pending_q <= 1'b0;
        orphan_q <= 1'b0;
      end else if (pending_q && ring_in_reset) begin
        orphan_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (accept) begin
      command_write_q <= request_write_q;
      command_address_q <= request_address_q;
      command_data_q <= request_data_q;
    end
    if (pending_q && command_done) begin
      response_q <= command_read_data;
    end
  end

  assign command_valid = command_valid_q;
  assign command_write = command_write_q;
  assign command_address = command_address_q;
  assign command_data = command_data_q;

endmodule
