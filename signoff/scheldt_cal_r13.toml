include = "signoff/scheldt_cal.limits.toml"
name = "scheldt_cal-r13"
design = "build/eco/design.json"

[vars]
flow = "build/r13/eco/flow"
synth = "build/eco/synth"
start = "build/eco/flow"

[files]
synth = "$synth/scheldt_cal.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# release 1.3 changes only the clock trees of release 1.1's routed layout, and
# the hold buffers that their new arrivals call for
# release 1.3 changes only the clock trees of release 1.1's routed layout: a second
# clk_core root buffer and the second scan delay stage at a shorter delay
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]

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

# targets of the clock ECO: one clock buffer added and one delay cell
# resized, with room for hold buffers that the new arrivals might need, and
# no start cell moved or removed
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
