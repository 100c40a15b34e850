include = "signoff/scheldt_cal.limits.toml"
name = "scheldt_cal-r14"
design = "build/r14/eco/design.json"

[vars]
flow = "build/r14/eco/flow"
synth = "build/r14/eco/synth"
start = "build/r13/eco/flow"

[files]
synth = "$synth/scheldt_cal.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# release 1.4 changes the logic of three units on release 1.3's 78.75 MHz routed
# layout; the cells that it removes are listed as the stage writes them in its
# eco_frozen_except.txt, here by scripts/eco_frozen_except.py
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the numbered cells, and the eco_ cells that release 1.1's ECO added, are gates of the changed cones, and the rebuffer and load_slew cells are buffers that the base layout's repair put on their nets; the change replaces those cones and removes no other cell"
except = [
  "_45520_", "_45521_", "_45522_", "_45524_", "_45526_", "_45528_",
  "_45529_", "_45530_", "_45531_", "_45532_", "_45533_", "_45534_",
  "_45536_", "_45539_", "_45540_", "_47246_", "_47249_", "_47252_",
  "_47255_", "_47258_", "_47260_", "_47261_", "_47262_", "_47263_",
  "_47264_", "_47265_", "_47266_", "_47267_", "_47268_", "_47269_",
  "_49902_", "rebuffer2712", "rebuffer2725", "rebuffer2773", "rebuffer6411", "rebuffer6424",
  "rebuffer6435", "rebuffer6436", "rebuffer6437", "rebuffer6440", "rebuffer6451", "eco_28724",
  "eco_28733", "eco_28734", "eco_28735", "eco_28771", "eco_28772", "eco_28773",
  "eco_28774", "eco_28779", "eco_30045", "eco_30048", "eco_30049", "eco_30124",
  "eco_30125", "eco_30273", "eco_30277", "eco_30279", "eco_49332", "eco_49333",
  "eco_49342", "eco_49344", "eco_49353", "eco_49355", "eco_49356", "eco_49359",
  "eco_49360", "eco_49361", "eco_54441", "eco_54444", "eco_54446", "eco_55208",
  "eco_55212", "eco_55213", "eco_55413", "eco_55460", "eco_55463", "eco_55508",
  "load_slew12465", "load_slew12474", "load_slew12484", "load_slew12485", "load_slew12486", "load_slew12487",
  "load_slew12488", "load_slew12489", "load_slew12493", "load_slew12494",
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
