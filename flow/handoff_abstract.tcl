# block abstract and the netlist with supply pins
set out $::env(HANDOFF_DIR)

read_db $::env(FINAL_ODB)

write_abstract_lef -bloat_occupied_layers $out/scheldt_cal.lef
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $out/scheldt_cal.power.v
