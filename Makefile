include tools/tools.mk

NETLIST ?= $(SYNTH_NETLIST)
FLOW := build/flow
VIEWS := $(FLOW)/views

# the router protects macro inputs only where the lef gives their gate area
MACRO_FLOW_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)
$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# the 0.04 ns slew limit of the sram address and mask pins is met by no cell and
# stops repair at the slow corner; the constraints set the limit instead
MACRO_FLOW_LIBS := $(SRAMS:%=$(VIEWS)/%.lib)
$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

LIBERTY_FILES := $(SLOW_LIB) $(MACRO_FLOW_LIBS)
LEF_FILES := $(TECH_LEF) $(SC_LEF) $(MACRO_FLOW_LEFS)
FLOW_ENV = FLOW_DIR=$(FLOW) NETLIST=$(NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) \
    PLATFORM_DIR=$(PLATFORM_DIR) LIBERTY_FILES="$(LIBERTY_FILES)" LEF_FILES="$(LEF_FILES)"

.PHONY: all floorplan global_place place clock_estimate check check-bad-input picture flow-ci flow-force
.DELETE_ON_ERROR:

all: $(FLOW)/05_clock_estimate.rpt check picture
floorplan: $(FLOW)/01_floorplan.odb
global_place: $(FLOW)/03_global_place.odb
place: $(FLOW)/04_detail_place.odb
clock_estimate: $(FLOW)/05_clock_estimate.rpt

# content stamps: a stage runs again when the content of its inputs changes
VIEW_FILES := $(LIBERTY_FILES) $(LEF_FILES)
STAGE_SUM = tools/stamp.sh $@ "$$($(PNR) -version 2>/dev/null | tail -n 1)" -- flow/libraries.tcl $(VIEW_FILES)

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
