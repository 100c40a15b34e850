{
  "top": "scheldt_cal",
  "files": ["rtl/cal_sync.sv", "rtl/cal_reset_sync.sv", "rtl/cal_clock_gate.sv", "rtl/cal_clock_mux.sv", "rtl/cal_clock_delay.sv", "rtl/cal_sram_512x32.sv", "rtl/cal_sram_256x32.sv", "rtl/cal_dither.sv", "rtl/cal_obs_fifo.sv", "rtl/cal_ref_delay.sv", "rtl/cal_capture.sv", "rtl/cal_broadcast.sv", "rtl/cal_lane.sv", "rtl/cal_trim_update.sv", "rtl/cal_sequencer.sv", "rtl/cal_registers.sv", "rtl/cal_config_sync.sv", "rtl/cal_ring.sv", "rtl/scheldt_cal.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.698, "target_ns": 12.698},
    {"port": "clk_obs", "period_ns": 12.698, "target_ns": 12.698},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_obs_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "scheldt_cal_tb", "files": ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "sim/sky130_sram_1kbyte_1rw1r_32x256_8.sv", "tb/scheldt_cal_tb_pkg.sv", "tb/scheldt_cal_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40, "plusargs": ["+test=workload +seed=1", "+test=stalls +seed=2", "+test=gaps +seed=3", "+test=aborts +seed=4", "+test=resets +seed=5", "+test=latency +seed=1", "+test=latency +seed=2", "+test=registers +seed=7", "+test=shift +seed=8", "+test=overflow +seed=9"]},
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["VHDL Kullanarak OFDM Gerceklenmesi (OFDM implementation using VHDL), master's thesis, sections 4.3 and 5.2 to 5.3"]}
}
