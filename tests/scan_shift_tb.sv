`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 128;
  localparam real HALF_PERIOD = 20.0;

  logic         clk_scan = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [125:0] dither_chip;
  logic         trim_valid;
  logic [25:0]  trim_data;
  logic         ring_data_out;
  logic         ring_frame_out;

  scheldt_cal dut (
    .clk_core       (1'b0),
    .rst_core_n     (1'b1),
    .ref_valid      (1'b0),
    .ref_data       (40'd0),
    .dither_chip    (dither_chip),
    .trim_valid     (trim_valid),
    .trim_data      (trim_data),
    .trim_ready     (1'b0),
    .clk_obs        (1'b0),
    .rst_obs_n      (1'b1),
    .obs_valid      (1'b0),
    .obs_data       (24'd0),
    .clk_ring       (1'b0),
    .rst_ring_n     (1'b1),
    .ring_data_in   (1'b0),
    .ring_frame_in  (1'b0),
    .ring_data_out  (ring_data_out),
    .ring_frame_out (ring_frame_out),
    .clk_scan       (clk_scan),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        pattern [CHAINS][PATTERN];
  int          matched [CHAINS];
  int          first_miss [CHAINS];
  logic [15:0] lfsr;

  // walking one, walking zero, then a 16-bit lfsr seeded per chain
  function automatic logic pattern_bit(int chain, int k, ref logic [15:0] state);
    if (k < 24) begin
      return k == 4 + chain;
    end
    if (k < 48) begin
      return k - 24 != 4 + chain;
    end
    state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  initial begin
    int cycles;
    int longest;
    int failures;
    int value;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", i), length[i])) begin
        $fatal(1, "no length given for chain %0d", i);
      end
      if (!$value$plusargs($sformatf("chain_inverted%0d=%%d", i), value)) begin
        $fatal(1, "no inversion given for chain %0d", i);
      end
      inverted[i] = value[0];
      longest = length[i] > longest ? length[i] : longest;
      lfsr = 16'hACE1 ^ (16'h1111 * i[15:0]);
      for (int k = 0; k < PATTERN; k++) begin
        pattern[i][k] = pattern_bit(i, k, lfsr);
      end
      matched[i] = 0;
      first_miss[i] = -1;
    end

    // scan_out is sampled just before rising edge m, so bit k shows at m = k + length
    cycles = longest + PATTERN;
    for (int m = 0; m < cycles; m++) begin
      for (int i = 0; i < CHAINS; i++) begin
        int k;
        k = m - length[i];
        if (k >= 0 && k < PATTERN) begin
          if (scan_out[i] === (pattern[i][k] ^ inverted[i])) begin
            matched[i]++;
          end else if (first_miss[i] < 0) begin
            first_miss[i] = m;
            $display("chain %0d: cycle %0d shows %b, expected bit %0d = %b", i, m, scan_out[i], k,
                     pattern[i][k] ^ inverted[i]);
          end
        end
        scan_in[i] = m < PATTERN ? pattern[i][m] : 1'b0;
      end
      #(HALF_PERIOD) clk_scan = 1'b1;
      #(HALF_PERIOD) clk_scan = 1'b0;
    end

    failures = 0;
    $display("chain  length  bits  matched  result");
    for (int i = 0; i < CHAINS; i++) begin
      $display("%5d  %6d  %4d  %7d  %s", i, length[i], PATTERN, matched[i],
               matched[i] == PATTERN ? "PASS" : "FAIL");
      failures += matched[i] != PATTERN;
    end
    $display("%0d clk_scan cycles of 40 ns", cycles);
    if (failures != 0) begin
      $error("%0d chains failed the shift", failures);
      $display("FAIL scan shift");
    end else begin
      $display("PASS scan shift");
    end
    $finish;
  end

endmodule
