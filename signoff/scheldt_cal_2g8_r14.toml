include = "signoff/scheldt_cal_2g8.limits.toml"
name = "scheldt_cal_2g8-r14"
design = "build/r14/2g8/design.json"

# the grade's clk_core and clk_obs period, which make reads from here too
[vars]
core_period = "11.428"
flow = "build/r14/2g8/flow"
synth = "build/r14/2g8/synth"
start = "build/r13/2g8/flow"

[files]
synth = "$synth/scheldt_cal.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# release 1.4 changes the logic of three units on release 1.3's grade routed
# layout; the cells that it removes are listed as the stage writes them in its
# eco_frozen_except.txt, here by scripts/eco_frozen_except.py
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the numbered cells are gates of the changed cones, and the rebuffer, remap and load_slew cells are buffers that the base layout's repair put on their nets; the change replaces those cones and removes no other cell"
except = [
  "_29295_", "_29437_", "_29438_", "_30860_", "_50321_", "_50322_",
  "_50323_", "_50326_", "_50327_", "_50329_", "_50330_", "_50332_",
  "_50333_", "_50334_", "_50335_", "_50336_", "_50337_", "_50340_",
  "_50341_", "_50342_", "_50343_", "_50344_", "_50345_", "_50346_",
  "_50347_", "_50348_", "_50349_", "_50350_", "_50351_", "_54116_",
  "_54119_", "_54122_", "_54125_", "_54127_", "_54128_", "_54131_",
  "_54133_", "_54134_", "_54136_", "_56879_", "_56880_", "_56881_",
  "rebuffer2125", "rebuffer2456", "rebuffer2528", "rebuffer2553", "rebuffer2569", "rebuffer2614",
  "rebuffer2615", "rebuffer2620", "rebuffer2627", "rebuffer2628", "rebuffer2629", "rebuffer2630",
  "rebuffer2635", "rebuffer2636", "rebuffer2637", "rebuffer2638", "rebuffer6664", "rebuffer6665",
  "rebuffer6666", "rebuffer6667", "rebuffer6668", "rebuffer6669", "rebuffer6670", "rebuffer6671",
  "rebuffer6672", "remap7227", "load_slew9275", "load_slew9276",
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "$core_period" }

# run-time copies of the kit's views: the LEFs with an antenna gate area on every
# input, and the typical Liberty with the plan's 0.5 ns slew limit on every input
# in place of the 0.04 ns on the address and mask pins, which no cell meets
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib", typical = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib", fast = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib", typical = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib", fast = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and chains are added by the layout flow after the floorplan and the first global placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.write_gray_q", "u_obs_fifo.read_gray_q", "u_obs_fifo.overflow_flag_q", "u_obs_fifo.overflow_ack_q", "u_config_sync.request_q", "u_config_sync.acknowledge_q"]
reason = "Gray-coded FIFO pointers, the overflow flag and its acknowledge, and the four-phase request and acknowledge of the ring handshake, each through a two-stage cal_sync"

[[crossing]]
scheme = "qualified"
from = ["u_obs_fifo.memory_q"]
to = ["u_obs_fifo.word_q"]
reason = "FIFO words are read only below the synchronized write pointer, so a word is static when the read side takes it"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.request_write_q", "u_config_sync.request_address_q", "u_config_sync.request_data_q"]
reason = "the ring command is held static while the request is high, and the core copies it only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.response_q"]
to = ["u_config_sync.complete_data_q"]
reason = "the core holds the read response static while the acknowledge is high, and the ring copies it only after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_obs_n", "rst_ring_n"]
reason = "each reset port reaches its own domain's reset synchronizer and, as a synchronous clear, a cal_sync in each other domain that it resets"

[[coverage.exclude]]
module = "cal_registers"
text = ["end else if (register_write) begin"]
reason = "the configuration registers' clock gate opens only for a ring write, during a core reset, which takes priority, or with scan_en high, when the netlist's scan flip-flops shift instead of holding, so no functional input reaches the hold arm"

# targets of the change: about 80 gates of the three cones and the hold
# buffers that they call for, the gates that the change leaves without a load
# removed, and no start cell moved or resized
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
