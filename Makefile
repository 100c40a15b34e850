include tools/tools.mk

NETLIST ?= $(SYNTH_NETLIST)

# A speed grade gives its clk_core and clk_obs period here; the constraints take
# 78.75 MHz without it.
CORE_PERIOD ?=
ifneq ($(CORE_PERIOD),)
export CORE_PERIOD
endif
PERIOD_WORD := $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD))
CAPTURE_SDC := constraints/capture.sdc
FLOW ?= build/flow
VIEWS := $(FLOW)/views

# the router protects macro inputs only where the lef gives their gate area
MACRO_FLOW_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)
$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# every sram input is held to the plan's 0.5 ns of slew: the view's 0.04 ns on
# the address and mask pins is met by no cell, and its other inputs have no limit
# of their own, which the timer does not fill from the view's default
SRAM_INPUT_SLEW := 0.5
MACRO_FLOW_LIBS := $(SRAMS:%=$(VIEWS)/%.lib)
$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' \
	    -e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : $(SRAM_INPUT_SLEW) ;/' $< > $@
	@test "$$(grep -c 'max_transition : $(SRAM_INPUT_SLEW) ;' $@)" -eq "$$(grep -cE '^ *direction *: *input *;' $@)" || \
	    { echo "not every sram input of $@ has its slew limit" >&2; rm -f $@; exit 1; }
	@if grep -q 'max_transition *: *0.04' $@; then echo "the 0.04 ns limit is left in $@" >&2; rm -f $@; exit 1; fi

LIBERTY_FILES := $(SLOW_LIB) $(MACRO_FLOW_LIBS)
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
FAST_LIBERTY_FILES := $(FAST_LIB) $(MACRO_FLOW_LIBS)
TT_LIBERTY_FILES := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(MACRO_FLOW_LIBS)
LEF_FILES := $(TECH_LEF) $(SC_LEF) $(MACRO_FLOW_LEFS)
FLOW_ENV = FLOW_DIR=$(FLOW) NETLIST=$(NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) SDC_CAPTURE=$(CAPTURE_SDC) \
    PLATFORM_DIR=$(PLATFORM_DIR) LIBERTY_FILES="$(LIBERTY_FILES)" FAST_LIBERTY_FILES="$(FAST_LIBERTY_FILES)" \
    TT_LIBERTY_FILES="$(TT_LIBERTY_FILES)" LEF_FILES="$(LEF_FILES)"

.PHONY: all floorplan global_place place clock_estimate check check-bad-input picture flow-ci flow-force
.PHONY: clock_tree repair global_route detail_route eco finish gds route
.DELETE_ON_ERROR:

all: $(FLOW)/05_clock_estimate.rpt check picture
floorplan: $(FLOW)/01_floorplan.odb
global_place: $(FLOW)/03_global_place.odb
place: $(FLOW)/04_detail_place.odb
clock_estimate: $(FLOW)/05_clock_estimate.rpt
clock_tree: $(FLOW)/06_clock_tree.odb
repair: $(FLOW)/07_repair_timing.odb
global_route: $(FLOW)/08_global_route.odb
detail_route: $(FLOW)/09_detail_route.odb
eco: $(FLOW)/10_eco.odb
finish: $(FLOW)/final.def
gds: $(FLOW)/final.gds
route: gds

# content stamps: a stage runs again when the content of its inputs changes
VIEW_FILES := $(LIBERTY_FILES) $(FAST_LIB) $(LEF_FILES)
STAGE_SUM = tools/stamp.sh $@ "$$($(PNR) -version 2>/dev/null | tail -n 1)" $(PERIOD_WORD) -- flow/libraries.tcl $(VIEW_FILES)

$(FLOW)/01_floorplan.md5: flow-force $(NETLIST) $(VIEW_FILES)
	@$(STAGE_SUM) flow/01_floorplan.tcl $(NETLIST)

$(FLOW)/02_scan_swap.md5: flow-force $(FLOW)/01_floorplan.md5
	@$(STAGE_SUM) flow/02_scan_swap.tcl $(FLOW)/01_floorplan.md5

$(FLOW)/03_global_place.md5: flow-force $(FLOW)/02_scan_swap.md5
	@$(STAGE_SUM) flow/03_global_place.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW)/02_scan_swap.md5

$(FLOW)/04_detail_place.md5: flow-force $(FLOW)/03_global_place.md5
	@$(STAGE_SUM) flow/04_detail_place.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW)/03_global_place.md5

$(FLOW)/05_clock_estimate.md5: flow-force $(FLOW)/04_detail_place.md5
	@$(STAGE_SUM) flow/05_clock_estimate.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW)/04_detail_place.md5

ROUTE_SUM = $(STAGE_SUM) flow/timing.tcl flow/clock.tcl $(TT_LIBERTY_FILES)

$(FLOW)/06_clock_tree.md5: flow-force $(FLOW)/04_detail_place.md5
	@$(ROUTE_SUM) flow/06_clock_tree.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(FLOW)/04_detail_place.md5

$(FLOW)/07_repair_timing.md5: flow-force $(FLOW)/06_clock_tree.md5
	@$(ROUTE_SUM) flow/07_repair_timing.tcl $(FLOW)/06_clock_tree.md5

$(FLOW)/08_global_route.md5: flow-force $(FLOW)/07_repair_timing.md5
	@$(ROUTE_SUM) flow/08_global_route.tcl $(FLOW)/07_repair_timing.md5

$(FLOW)/09_detail_route.md5: flow-force $(FLOW)/08_global_route.md5
	@$(ROUTE_SUM) flow/09_detail_route.tcl $(FLOW)/08_global_route.md5

$(FLOW)/10_eco.md5: flow-force $(FLOW)/09_detail_route.md5
	@$(ROUTE_SUM) flow/10_eco.tcl $(FLOW)/09_detail_route.md5

$(FLOW)/11_finish.md5: flow-force $(FLOW)/10_eco.md5
	@$(ROUTE_SUM) flow/11_finish.tcl $(FLOW)/10_eco.md5

# stages
$(FLOW)/01_floorplan.odb: $(FLOW)/01_floorplan.md5
	$(FLOW_ENV) $(PNR) -log $(FLOW)/01_floorplan.log flow/01_floorplan.tcl

$(FLOW)/02_scan_swap.odb: $(FLOW)/02_scan_swap.md5 $(FLOW)/01_floorplan.odb
	$(FLOW_ENV) $(PNR) -log $(FLOW)/02_scan_swap.log flow/02_scan_swap.tcl

# a constraint that matches nothing is only a warning of the timer
$(FLOW)/02_scan_swap.def: $(FLOW)/02_scan_swap.odb
$(FLOW)/03_global_place.def $(FLOW)/03_global_place.v: $(FLOW)/03_global_place.odb
$(FLOW)/04_detail_place.def $(FLOW)/04_detail_place.v: $(FLOW)/04_detail_place.odb

$(FLOW)/03_global_place.odb: $(FLOW)/03_global_place.md5 $(FLOW)/02_scan_swap.odb
	$(FLOW_ENV) $(PNR) -log $(FLOW)/03_global_place.log flow/03_global_place.tcl
	@if grep -E '^\[WARNING STA-[0-9]+\] .*( not found| does nothing|left out)' $(FLOW)/03_global_place.log; then \
	    echo "constraints name objects that do not exist, see $(FLOW)/03_global_place.log" >&2; exit 1; fi

$(FLOW)/04_detail_place.odb: $(FLOW)/04_detail_place.md5 $(FLOW)/03_global_place.odb
	$(FLOW_ENV) $(PNR) -log $(FLOW)/04_detail_place.log flow/04_detail_place.tcl

$(FLOW)/05_clock_estimate.rpt: $(FLOW)/05_clock_estimate.md5 $(FLOW)/04_detail_place.odb
	$(FLOW_ENV) $(PNR) -log $(FLOW)/05_clock_estimate.log flow/05_clock_estimate.tcl

# clock tree to gds; the routing stages time both modes at the slow and fast corner
$(FLOW)/06_clock_tree.odb: $(FLOW)/06_clock_tree.md5 $(FLOW)/04_detail_place.odb
	$(FLOW_ENV) $(PNR) -log $(FLOW)/06_clock_tree.log flow/06_clock_tree.tcl
	@if grep -E '^\[WARNING STA-[0-9]+\] .*( not found| does nothing|left out)' $(FLOW)/06_clock_tree.log; then \
	    echo "constraints name objects that do not exist, see $(FLOW)/06_clock_tree.log" >&2; rm -f $@; exit 1; fi

$(FLOW)/07_repair_timing.odb: $(FLOW)/07_repair_timing.md5 $(FLOW)/06_clock_tree.odb
	$(FLOW_ENV) $(PNR) -log $(FLOW)/07_repair_timing.log flow/07_repair_timing.tcl

$(FLOW)/08_global_route.odb: $(FLOW)/08_global_route.md5 $(FLOW)/07_repair_timing.odb
	$(FLOW_ENV) $(PNR) -log $(FLOW)/08_global_route.log flow/08_global_route.tcl
	@if grep -E '^\[INFO GRT-9010\]' $(FLOW)/08_global_route.log; then \
	    echo "global route overflows, see $(FLOW)/08_global_route.log" >&2; exit 1; fi

$(FLOW)/09_detail_route.odb: $(FLOW)/09_detail_route.md5 $(FLOW)/08_global_route.odb
	$(FLOW_ENV) PDK_ROOT=$(PDK_ROOT) $(PNR) -log $(FLOW)/09_detail_route.log flow/09_detail_route.tcl

$(FLOW)/10_eco.odb: $(FLOW)/10_eco.md5 $(FLOW)/09_detail_route.odb
	$(FLOW_ENV) PDK_ROOT=$(PDK_ROOT) $(PNR) -log $(FLOW)/10_eco.log flow/10_eco.tcl

$(FLOW)/10_eco.slow.spef $(FLOW)/10_eco.fast.spef: $(FLOW)/10_eco.odb

$(FLOW)/final.def: $(FLOW)/11_finish.md5 $(FLOW)/10_eco.odb
	$(FLOW_ENV) $(PNR) -log $(FLOW)/11_finish.log flow/11_finish.tcl

$(FLOW)/final.v $(FLOW)/final.odb: $(FLOW)/final.def

PYTHON_EXE ?= python3
GDS_FILES := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
$(FLOW)/final.gds: $(FLOW)/final.def flow/12_gds.py
	$(FLOW_ENV) GDS_FILES="$(GDS_FILES)" $(PYTHON_EXE) flow/12_gds.py > $(FLOW)/12_gds.log 2>&1 || { cat $(FLOW)/12_gds.log; exit 1; }
	@cat $(FLOW)/12_gds.log

flow-force:

# floorplan and scan check on a placed design, the detailed placement unless told
PLACED_DEF ?= $(FLOW)/04_detail_place.def
CHECK = openroad -python -exit scripts/check_floorplan.py $(FLOW)/01_floorplan.settings $(FLOW)/02_scan_swap.def

check: $(PLACED_DEF)
	$(CHECK) $(PLACED_DEF) $(LEF_FILES)

# the check must fail on a placement with one macro turned
check-bad-input: $(PLACED_DEF)
	sed '/^ *- u_trim_state[./]u_macro /s/ FS ;/ N ;/' $(PLACED_DEF) > $(FLOW)/bad_turned_macro.def
	@if $(CHECK) $(FLOW)/bad_turned_macro.def $(LEF_FILES) > $(FLOW)/bad_turned_macro.txt 2>&1; then \
	    echo "the check passed a turned macro" >&2; exit 1; fi
	@grep -E '^FAIL +macro TS orientation' $(FLOW)/bad_turned_macro.txt

picture: $(FLOW)/placed.png
$(FLOW)/placed.png: $(FLOW)/04_detail_place.def
	LEF_FILES="$(LEF_FILES)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(FLOW)/placed_picture.log 2>&1

# ci: the flow through global placement and its check
flow-ci: $(FLOW)/03_global_place.odb
	$(MAKE) --no-print-directory check PLACED_DEF=$(FLOW)/03_global_place.def

# own checks: the clock trees after each build, and the routed design
CHECK_DIR := $(FLOW)/checks
NOMINAL_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
CHECK_ENV = $(FLOW_ENV) CHECK_DIR=$(CHECK_DIR) RULES_FILE=$(NOMINAL_RULES) PDK_ROOT=$(PDK_ROOT)
ROUTED_ENV = CHECK_ODB=$(FLOW)/10_eco.odb SPEF_SLOW=$(FLOW)/10_eco.slow.spef SPEF_FAST=$(FLOW)/10_eco.fast.spef

# run_check NAME SCRIPT ENV: the script's own lines, its log kept, its status passed on
run_check = mkdir -p $(CHECK_DIR); echo "== $(1)"; $(CHECK_ENV) $(3) $(PNR) $(2) > $(CHECK_DIR)/$(1).txt 2>&1; \
    code=$$?; grep -vE '^\[(INFO|WARNING)|^read |^wrote |^generated-by' $(CHECK_DIR)/$(1).txt; test $$code -eq 0

.PHONY: check-tree check-routed check-routed-bad-input

# the gray pointers' bits within half a clk_obs period of each other
SPREAD_LIMIT := $(shell python3 -c 'print(round($(or $(CORE_PERIOD),12.698) / 2, 4))')
SPREAD_ENV = CHECK_ODB=$(FLOW)/10_eco.odb SPREAD_LIMIT=$(SPREAD_LIMIT)
SPREAD_SS_ENV = $(SPREAD_ENV) CORNER=ss CORNER_LIBERTY="$(LIBERTY_FILES)" CORNER_SPEF=$(FLOW)/10_eco.slow.spef
SPREAD_FF_ENV = $(SPREAD_ENV) CORNER=ff CORNER_LIBERTY="$(FAST_LIBERTY_FILES)" CORNER_SPEF=$(FLOW)/10_eco.fast.spef

check-tree: $(FLOW)/07_repair_timing.odb
	@status=0; \
	$(call run_check,tree_clock,scripts/clock_tree.tcl,CHECK_ODB=$(FLOW)/07_repair_timing.odb) || status=1; \
	$(call run_check,tree_hold_buffers,scripts/hold_buffers.tcl,CHECK_ODB=$(FLOW)/07_repair_timing.odb) || status=1; \
	$(call run_check,tree_utilization,scripts/utilization.tcl,CHECK_ODB=$(FLOW)/07_repair_timing.odb) || status=1; \
	exit $$status

check-routed: $(FLOW)/final.def $(FLOW)/10_eco.slow.spef
	@status=0; \
	$(call run_check,routed_clock,scripts/clock_tree.tcl,$(ROUTED_ENV)) || status=1; \
	$(call run_check,routed_hold_buffers,scripts/hold_buffers.tcl,CHECK_ODB=$(FLOW)/final.odb) || status=1; \
	$(call run_check,routed_hold_tt,scripts/hold_tt.tcl,CHECK_ODB=$(FLOW)/final.odb) || status=1; \
	$(call run_check,routed_hold_classes,scripts/hold_classes.tcl,CHECK_ODB=$(FLOW)/final.odb) || status=1; \
	$(call run_check,routed_utilization,scripts/utilization.tcl,CHECK_ODB=$(FLOW)/final.odb) || status=1; \
	$(call run_check,routed_pointer_spread_ss,scripts/pointer_spread.tcl,$(SPREAD_SS_ENV)) || status=1; \
	$(call run_check,routed_pointer_spread_ff,scripts/pointer_spread.tcl,$(SPREAD_FF_ENV)) || status=1; \
	exit $$status

# worst slew at each class of sram input at ss and ff, for the run record
.PHONY: sram-slew
sram-slew: $(FLOW)/final.def $(FLOW)/10_eco.slow.spef
	@$(call run_check,sram_slew_ss,scripts/sram_slew.tcl,$(SPREAD_SS_ENV))
	@$(call run_check,sram_slew_ff,scripts/sram_slew.tcl,$(SPREAD_FF_ENV))

# each check must fail on a bad input: no tree, a missing database, a hold
# uncertainty of 2 ns, and a pointer spread limit of 0.2 ns
BAD := $(FLOW)/bad_input
check-routed-bad-input: $(FLOW)/final.def $(FLOW)/10_eco.slow.spef
	@mkdir -p $(BAD)
	sed 's/-hold 0.05/-hold 2.0/' $(FUNC_SDC) > $(BAD)/func.sdc
	sed 's/-hold 0.05/-hold 2.0/' $(SHIFT_SDC) > $(BAD)/shift.sdc
	sed 's/-hold 0.05/-hold 2.0/' $(CAPTURE_SDC) > $(BAD)/capture.sdc
	@for case in \
	    "bad_clock scripts/clock_tree.tcl CHECK_ODB=$(FLOW)/04_detail_place.odb" \
	    "bad_hold_buffers scripts/hold_buffers.tcl CHECK_ODB=$(BAD)/missing.odb" \
	    "bad_hold_tt scripts/hold_tt.tcl CHECK_ODB=$(FLOW)/final.odb SDC_FUNC=$(BAD)/func.sdc SDC_SHIFT=$(BAD)/shift.sdc" \
	    "bad_utilization scripts/utilization.tcl CHECK_ODB=$(BAD)/missing.odb" \
	    "bad_hold_classes scripts/hold_classes.tcl CHECK_ODB=$(FLOW)/final.odb SDC_CAPTURE=$(BAD)/capture.sdc"; do \
	    set -- $$case; name=$$1; script=$$2; shift 2; \
	    if env $(CHECK_ENV) "$$@" $(PNR) $$script > $(BAD)/$$name.txt 2>&1; then \
	        echo "$$script passed a bad input, see $(BAD)/$$name.txt" >&2; exit 1; fi; \
	    echo "== $$name: failed as it should"; grep -E '^FAIL' $(BAD)/$$name.txt | head -n 3; \
	done
	@if env $(CHECK_ENV) $(SPREAD_SS_ENV) SPREAD_LIMIT=0.2 $(PNR) scripts/pointer_spread.tcl > $(BAD)/bad_pointer_spread.txt 2>&1; then \
	    echo "scripts/pointer_spread.tcl passed a bad input, see $(BAD)/bad_pointer_spread.txt" >&2; exit 1; fi
	@echo "== bad_pointer_spread: failed as it should"; grep -E '^FAIL' $(BAD)/bad_pointer_spread.txt | head -n 3

# scan shift through every chain of the routed netlist, and reset from an unknown
# state on that netlist and on the rtl
SIM_CHECK_DIR ?= build/sim_checks
SIM_NETLIST ?= $(FLOW)/final.v
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS := $(SRAMS:%=sim/%.sv)
SIM_CHECK_ENV = SIM_RUN="$(SIM_RUN)" CELL_MODELS="$(CELL_MODELS)" SRAM_MODELS="$(SRAM_MODELS)" SIM_TIMEOUT=300

.PHONY: sim-checks scan-shift reset-x sim-checks-bad-input

sim-checks: scan-shift reset-x

scan-shift: $(SIM_NETLIST)
	@$(SIM_CHECK_ENV) scripts/scan_shift.sh $(SIM_CHECK_DIR)/scan_shift $(SIM_NETLIST)

reset-x: $(SIM_NETLIST)
	@status=0; \
	$(SIM_CHECK_ENV) scripts/reset_x.sh $(SIM_CHECK_DIR)/reset_x netlist $(SIM_NETLIST) || status=1; \
	$(SIM_CHECK_ENV) scripts/reset_x.sh $(SIM_CHECK_DIR)/reset_x rtl $(RTL_FILES) || status=1; \
	exit $$status

# each must fail: a chain cut at one SCD pin, a chain cell held in reset, the
# ring's output counter without reset in the netlist, the dither counter without
# reset in the rtl
SIM_BAD := $(SIM_CHECK_DIR)/bad_input
sim-checks-bad-input: $(SIM_NETLIST)
	@mkdir -p $(SIM_BAD)
	python3 scripts/scan_shift_mutate.py cut 3 $(SIM_NETLIST) $(SIM_BAD)/cut_chain.v
	python3 scripts/scan_shift_mutate.py reset 5 $(SIM_NETLIST) $(SIM_BAD)/held_cell.v
	python3 scripts/reset_x_mutate.py netlist $(SIM_NETLIST) 'u_ring.output_count_q[' $(SIM_BAD)/ring_count.v
	python3 scripts/reset_x_mutate.py rtl rtl/cal_dither.sv count_q $(SIM_BAD)/cal_dither.sv
	@for case in \
	    "cut_chain scripts/scan_shift.sh $(SIM_BAD)/cut_chain.v" \
	    "held_cell scripts/scan_shift.sh $(SIM_BAD)/held_cell.v" \
	    "ring_count scripts/reset_x.sh netlist $(SIM_BAD)/ring_count.v" \
	    "dither_count scripts/reset_x.sh rtl $(subst rtl/cal_dither.sv,$(SIM_BAD)/cal_dither.sv,$(RTL_FILES))"; do \
	    set -- $$case; name=$$1; script=$$2; shift 2; \
	    if $(SIM_CHECK_ENV) $$script $(SIM_BAD)/$$name "$$@" > $(SIM_BAD)/$$name.txt 2>&1; then \
	        echo "$$script passed a bad input, see $(SIM_BAD)/$$name.txt" >&2; exit 1; fi; \
	    echo "== $$name: failed as it should"; grep -E '^FAIL|^unknown|FAIL$$' $(SIM_BAD)/$$name.txt | head -n 4; \
	done

include flow/handoff.mk
include project.mk
include eco.mk
include flow/eco_stage.mk
include grade.mk
include clock_eco.mk
include r14.mk
