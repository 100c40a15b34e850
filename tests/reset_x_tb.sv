`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF = 6.349;
  localparam real OBS_HALF = 6.349;
  localparam real OBS_PHASE = 3.7;
  localparam real RING_HALF = 25.0;
  localparam real ASSERT_AT = 1.0;
  localparam real RESET_LENGTH = 400.0;
  localparam real RUN_AFTER = 3000.0;
  localparam real SETTLE = 20.0;

  logic         clk_core = 1'b0;
  logic         clk_obs = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_obs_n = 1'bx;
  logic         rst_ring_n = 1'bx;
  logic [125:0] dither_chip;
  logic         trim_valid;
  logic [25:0]  trim_data;
  logic         ring_data_out;
  logic         ring_frame_out;
  logic [7:0]   scan_out;

  scheldt_cal dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ref_valid      (1'b0),
    .ref_data       (40'd0),
    .dither_chip    (dither_chip),
    .trim_valid     (trim_valid),
    .trim_data      (trim_data),
    .trim_ready     (1'b1),
    .clk_obs        (clk_obs),
    .rst_obs_n      (rst_obs_n),
    .obs_valid      (1'b0),
    .obs_data       (24'd0),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_data_in   (1'b0),
    .ring_frame_in  (1'b0),
    .ring_data_out  (ring_data_out),
    .ring_frame_out (ring_frame_out),
    .clk_scan       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_HALF) clk_core = !clk_core;
  always #(RING_HALF) clk_ring = !clk_ring;
  initial begin
    #(OBS_PHASE);
    forever #(OBS_HALF) clk_obs = !clk_obs;
  end

  // the resets start unknown, so that their assertion is an edge in the rtl too
  initial begin
    #(ASSERT_AT);
    {rst_core_n, rst_obs_n, rst_ring_n} = 3'b000;
    #(RESET_LENGTH);
    {rst_core_n, rst_obs_n, rst_ring_n} = 3'b111;
  end

  // outputs under check; trim_data and scan_out are only reported, since no reset value is given for them
  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"trim_valid", "ring_frame_out", "ring_data_out", "dither_chip", "trim_data",
                             "scan_out"};
  logic  required [OUTPUTS] = '{1, 1, 1, 1, 0, 0};
  int    unknown_in_reset [OUTPUTS];
  int    unknown_after [OUTPUTS];
  real   last_unknown [OUTPUTS];

  function automatic logic is_unknown(int index);
    case (index)
      0: return $isunknown(trim_valid);
      1: return $isunknown(ring_frame_out);
      2: return $isunknown(ring_data_out);
      3: return $isunknown(dither_chip);
      4: return $isunknown(trim_data);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic string value_of(int index);
    case (index)
      0: return $sformatf("%b", trim_valid);
      1: return $sformatf("%b", ring_frame_out);
      2: return $sformatf("%b", ring_data_out);
      3: return $sformatf("%h", dither_chip);
      4: return $sformatf("%h", trim_data);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  initial begin
    int failures;

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_in_reset[i] = 0;
      unknown_after[i] = 0;
      last_unknown[i] = -1.0;
    end

    // every nanosecond, from shortly after assertion to the end
    #(ASSERT_AT + SETTLE);
    while ($realtime < ASSERT_AT + RESET_LENGTH + RUN_AFTER) begin
      #0.5;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (is_unknown(i)) begin
          if ($realtime < ASSERT_AT + RESET_LENGTH) begin
            unknown_in_reset[i]++;
          end else begin
            unknown_after[i]++;
          end
          last_unknown[i] = $realtime;
        end
      end
      #0.5;
    end

    failures = 0;
    $display("%-15s  %-8s  %-14s  %-14s  %-10s  %s", "output", "checked", "unknown in", "unknown after",
             "last at", "value at end");
    $display("%-15s  %-8s  %-14s  %-14s  %-10s", "", "", "reset (ns)", "release (ns)", "(ns)");
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%-15s  %-8s  %14d  %14d  %10.1f  %s", names[i], required[i] ? "yes" : "report",
               unknown_in_reset[i], unknown_after[i], last_unknown[i], value_of(i));
      if (required[i] && unknown_in_reset[i] + unknown_after[i] != 0) begin
        $display("unknown control output: %s", names[i]);
        failures++;
      end
    end
    $display("resets low for %0.0f ns from %0.0f ns, then %0.0f ns with all clocks running", RESET_LENGTH,
             ASSERT_AT, RUN_AFTER);
    if (failures != 0) begin
      $error("%0d control outputs were unknown", failures);
      $display("FAIL reset from unknown state");
    end else begin
      $display("PASS reset from unknown state");
    end
    $finish;
  end

endmodule
