# release 1.1's layout: the change of the synthesized netlist, applied to release
# 1.0's routed database
ECO_DIR ?= build/eco
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_NETLIST ?= $(ECO_SYNTH_DIR)/scheldt_cal.v
ECO_FLOW ?= $(ECO_DIR)/flow
ECO_START := $(FLOW)/10_eco.odb

ECO_ENV = $(FLOW_ENV) FLOW_DIR=$(ECO_FLOW) START_ODB=$(ECO_START) PATCH=$(ECO_FLOW)/patch.tcl PDK_ROOT=$(PDK_ROOT)
ECO_SUM = $(ROUTE_SUM) flow/eco_stage.mk flow/eco/procs.tcl

.PHONY: eco-route eco-diff eco-force

eco-force:

$(ECO_FLOW)/eco_0_diff.md5: eco-force $(SYNTH_NETLIST) $(ECO_NETLIST) $(FLOW)/final.v
	@tools/stamp.sh $@ -- flow/eco/netlist_diff.py flow/eco_stage.mk $(SYNTH_NETLIST) $(ECO_NETLIST) $(FLOW)/final.v \
	    $(SLOW_LIB) $(SC_LEF) $(MACRO_LEFS)

$(ECO_FLOW)/eco_1_edit.md5: eco-force $(ECO_FLOW)/eco_0_diff.md5
	@$(ECO_SUM) flow/eco/01_edit.tcl scripts/clock_sinks.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(ECO_FLOW)/eco_0_diff.md5

$(ECO_FLOW)/eco_2_repair.md5: eco-force $(ECO_FLOW)/eco_1_edit.md5
	@$(ECO_SUM) flow/eco/02_repair.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(ECO_FLOW)/eco_1_edit.md5

$(ECO_FLOW)/eco_3_route.md5: eco-force $(ECO_FLOW)/eco_2_repair.md5
	@$(ECO_SUM) flow/eco/03_route.tcl $(ECO_FLOW)/eco_2_repair.md5

$(ECO_FLOW)/eco_4_finish.md5: eco-force $(ECO_FLOW)/eco_3_route.md5
	@$(ECO_SUM) flow/eco/04_finish.tcl $(ECO_FLOW)/eco_3_route.md5

# the changed logic, and the patch that the edit applies
$(ECO_FLOW)/patch.tcl: $(ECO_FLOW)/eco_0_diff.md5
	python3 flow/eco/netlist_diff.py $(SYNTH_NETLIST) $(ECO_NETLIST) $(FLOW)/final.v $(SLOW_LIB) \
	    $@ $(ECO_FLOW)/eco_0_diff.rpt $(SC_LEF) $(MACRO_LEFS) || { rm -f $@; exit 1; }

$(ECO_FLOW)/eco_0_diff.rpt: $(ECO_FLOW)/patch.tcl

eco-diff: $(ECO_FLOW)/patch.tcl

# stages: the edit, with its clock balancing, then repair, route and finish
$(ECO_FLOW)/eco_1_edit.odb: $(ECO_FLOW)/eco_1_edit.md5 $(ECO_FLOW)/patch.tcl $(ECO_START)
	$(ECO_ENV) $(PNR) -log $(ECO_FLOW)/eco_1_edit.log flow/eco/01_edit.tcl

$(ECO_FLOW)/eco_2_repair.odb: $(ECO_FLOW)/eco_2_repair.md5 $(ECO_FLOW)/eco_1_edit.odb
	$(ECO_ENV) $(PNR) -log $(ECO_FLOW)/eco_2_repair.log flow/eco/02_repair.tcl

$(ECO_FLOW)/eco_3_route.odb: $(ECO_FLOW)/eco_3_route.md5 $(ECO_FLOW)/eco_2_repair.odb
	$(ECO_ENV) $(PNR) -log $(ECO_FLOW)/eco_3_route.log flow/eco/03_route.tcl

$(ECO_FLOW)/final.def: $(ECO_FLOW)/eco_4_finish.md5 $(ECO_FLOW)/eco_3_route.odb
	$(ECO_ENV) $(PNR) -log $(ECO_FLOW)/eco_4_finish.log flow/eco/04_finish.tcl

$(ECO_FLOW)/final.v $(ECO_FLOW)/final.odb $(ECO_FLOW)/10_eco.odb $(ECO_FLOW)/eco.rpt: $(ECO_FLOW)/final.def
$(ECO_FLOW)/10_eco.slow.spef $(ECO_FLOW)/10_eco.fast.spef $(ECO_FLOW)/10_eco.typical.spef: $(ECO_FLOW)/final.def

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/12_gds.py
	$(ECO_ENV) GDS_FILES="$(GDS_FILES)" $(PYTHON_EXE) flow/12_gds.py > $(ECO_FLOW)/12_gds.log 2>&1 || { cat $(ECO_FLOW)/12_gds.log; exit 1; }
	@cat $(ECO_FLOW)/12_gds.log

# the views that the sign-off configuration reads beside the layout (ECO_VIEWS,
# named in eco.mk)
$(ECO_FLOW)/views/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

eco-route: $(ECO_FLOW)/final.gds $(ECO_FLOW)/10_eco.slow.spef $(ECO_FLOW)/10_eco.odb $(ECO_VIEWS)
	@cat $(ECO_FLOW)/eco_0_diff.rpt | sed -n '1,8p'
	@cat $(ECO_FLOW)/eco.rpt
