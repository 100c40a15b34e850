# scheldt_cal_2g8: the segment calibration engine at the 2.8 GS/s grade (DAC clock / 32 = 87.5 MHz), one flat level
kind = "block"
kit = "sky130hd"
# planned about 36,000 logic cells; ceiling at twice that
cells = 72000

[limits]
ir_drop_pct = 3

# signals on met1 to met4, power grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# crossings and asynchronous inputs: one clk_core period at most (11.428 ns, just under 1 / 87.5 MHz)
[timing]
max_delay_ns = 11.428

# clocks by mode: func has the three functional clocks, shift only clk_scan
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

# front end, west edge, clk_core; the neighbors' delays in ns do not scale with the grade
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "trim_ready"
modes = ["func"]
input_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "trim_valid"
modes = ["func"]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "trim_data*"
modes = ["func"]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "dither_chip*"
modes = ["func"]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# observation ADC, south edge, source-synchronous to clk_obs at the pin
[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [1.0, 5.7]
against = "pin"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# configuration ring, north edge, clk_ring
[[timing.port]]
name = "ring_*_in"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_*_out"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# scan, north edge, clk_scan in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# clocks, resets and static test inputs
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# static IR: 3 mW per SRAM macro
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# throughput: ceil(63 / 21) = 3 passes of 512 cycles per despread block at 21 lanes
[[goal]]
figure = "bench_block_cycles"
max = 1536

# last of the 126 trims within 140 cycles of the last pass, ready held
[[goal]]
figure = "bench_trim_update_cycles"
max = 140


# outline: the grade's core at 46% and 1.6:1 from its own netlist after the scan swap
# (465,947 um2 of cells, 1,901,004 um2 of macros), with the margins of the floorplan
[[goal]]
figure = "die_area_um2"
max = 5460000
