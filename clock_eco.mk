# release 1.3: a clock ECO on each delivered layout, release 1.1's (78.75 MHz)
# and the grade's (87.5 MHz), applied to its routed database. The stages run in
# a make whose FLOW is the base layout's folder and CLOCK_ECO_DIR the ECO's.
CLOCK_ECO_DIR ?= build/r13/eco
CLOCK_FLOW := $(CLOCK_ECO_DIR)/flow
CLOCK_START := $(FLOW)/10_eco
CLOCK_ENV = $(FLOW_ENV) FLOW_DIR=$(CLOCK_FLOW) START_ODB=$(CLOCK_START).odb START_SPEF=$(CLOCK_START) \
    PDK_ROOT=$(PDK_ROOT)
CLOCK_SUM = $(ROUTE_SUM) clock_eco.mk flow/eco/procs.tcl flow/clock_eco/branches.tcl

.PHONY: clock-eco-layout

$(CLOCK_FLOW)/clock_1_edit.md5: eco-force
	@$(CLOCK_SUM) flow/clock_eco/01_edit.tcl scripts/clock_sinks.tcl \
	    $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(CLOCK_START).odb $(CLOCK_START).slow.spef $(CLOCK_START).fast.spef

$(CLOCK_FLOW)/eco_3_route.md5: eco-force $(CLOCK_FLOW)/clock_1_edit.md5
	@$(CLOCK_SUM) flow/eco/03_route.tcl $(CLOCK_FLOW)/clock_1_edit.md5

$(CLOCK_FLOW)/eco_4_finish.md5: eco-force $(CLOCK_FLOW)/eco_3_route.md5
	@$(CLOCK_SUM) flow/eco/04_finish.tcl $(CLOCK_FLOW)/eco_3_route.md5

# the clock edit, with legalization and global routing of the touched nets; then
# the ECO's own routing and finishing stages
$(CLOCK_FLOW)/eco_2_repair.odb: $(CLOCK_FLOW)/clock_1_edit.md5
	$(CLOCK_ENV) $(PNR) -log $(CLOCK_FLOW)/clock_1_edit.log flow/clock_eco/01_edit.tcl

$(CLOCK_FLOW)/eco_3_route.odb: $(CLOCK_FLOW)/eco_3_route.md5 $(CLOCK_FLOW)/eco_2_repair.odb
	$(CLOCK_ENV) $(PNR) -log $(CLOCK_FLOW)/eco_3_route.log flow/eco/03_route.tcl

$(CLOCK_FLOW)/final.def: $(CLOCK_FLOW)/eco_4_finish.md5 $(CLOCK_FLOW)/eco_3_route.odb
	$(CLOCK_ENV) $(PNR) -log $(CLOCK_FLOW)/eco_4_finish.log flow/eco/04_finish.tcl

$(CLOCK_FLOW)/final.v $(CLOCK_FLOW)/final.odb $(CLOCK_FLOW)/10_eco.odb $(CLOCK_FLOW)/eco.rpt: $(CLOCK_FLOW)/final.def
$(CLOCK_FLOW)/10_eco.slow.spef $(CLOCK_FLOW)/10_eco.fast.spef $(CLOCK_FLOW)/10_eco.typical.spef: $(CLOCK_FLOW)/final.def

$(CLOCK_FLOW)/final.gds: $(CLOCK_FLOW)/final.def flow/12_gds.py
	$(CLOCK_ENV) GDS_FILES="$(GDS_FILES)" $(PYTHON_EXE) flow/12_gds.py > $(CLOCK_FLOW)/12_gds.log 2>&1 || \
	    { cat $(CLOCK_FLOW)/12_gds.log; exit 1; }
	@cat $(CLOCK_FLOW)/12_gds.log

$(CLOCK_FLOW)/views/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

CLOCK_VIEWS := $(SRAMS:%=$(CLOCK_FLOW)/views/%.lef) $(SRAMS:%=$(CLOCK_FLOW)/views/%.lib)

clock-eco-layout: $(CLOCK_FLOW)/final.gds $(CLOCK_FLOW)/10_eco.slow.spef $(CLOCK_FLOW)/10_eco.odb $(CLOCK_VIEWS)
	@cat $(CLOCK_FLOW)/eco.rpt

# the two release 1.3 layouts; release 1.1's base files are passed as old, since
# release 1.0's rules for the same names would build them from its own stages
R13_DIR := build/r13
R13_ECO_FLOW := $(R13_DIR)/eco/flow
R13_2G8_FLOW := $(R13_DIR)/2g8/flow
R13_ECO_MAKE = $(ECO_MAKE) FLOW=$(ECO_FLOW) $(addprefix -o ,$(ECO_LAYOUT) $(ECO_VIEWS)) CLOCK_ECO_DIR=$(R13_DIR)/eco
R13_2G8_MAKE = $(GRADE_MAKE) CLOCK_ECO_DIR=$(R13_DIR)/2g8

.PHONY: r13-eco-route r13-2g8-route

r13-eco-route: eco-route
	+@$(R13_ECO_MAKE) clock-eco-layout

r13-2g8-route: grade-route
	+@$(R13_2G8_MAKE) clock-eco-layout

# own checks, scan and reset simulation, hand-off and equivalence on each
# release 1.3 layout, by the targets of its base design run on the ECO's folder
R13_ECO_LAYOUT := $(addprefix $(R13_ECO_FLOW)/,final.def final.odb final.v final.gds 10_eco.odb 10_eco.slow.spef \
    10_eco.fast.spef 10_eco.typical.spef)
R13_2G8_LAYOUT := $(addprefix $(R13_2G8_FLOW)/,final.def final.odb final.v final.gds 10_eco.odb 10_eco.slow.spef \
    10_eco.fast.spef 10_eco.typical.spef)
R13_ECO_VIEWS := $(SRAMS:%=$(R13_ECO_FLOW)/views/%.lef) $(SRAMS:%=$(R13_ECO_FLOW)/views/%.lib)
R13_2G8_VIEWS := $(SRAMS:%=$(R13_2G8_FLOW)/views/%.lef) $(SRAMS:%=$(R13_2G8_FLOW)/views/%.lib)
R13_CHECK_DIRS = CHECK_DIR=$(R13_DIR)/$(1)/checks BAD=$(R13_DIR)/$(1)/checks/bad_input \
    SIM_CHECK_DIR=$(R13_DIR)/$(1)/sim_checks HANDOFF_DIR=$(R13_DIR)/$(1)/handoff
R13_ECO_FLOW_MAKE = $(ECO_MAKE) FLOW=$(R13_ECO_FLOW) $(addprefix -o ,$(R13_ECO_LAYOUT) $(R13_ECO_VIEWS)) \
    $(call R13_CHECK_DIRS,eco)
R13_2G8_FLOW_MAKE = $(GRADE_MAKE) FLOW=$(R13_2G8_FLOW) $(addprefix -o ,$(R13_2G8_LAYOUT) $(R13_2G8_VIEWS)) \
    $(call R13_CHECK_DIRS,2g8)

.PHONY: r13-eco-check-routed r13-eco-check-routed-bad-input r13-eco-sim-checks r13-eco-sim-checks-bad-input
.PHONY: r13-eco-handoff r13-eco-handoff-bad-input r13-eco-equiv-final
.PHONY: r13-2g8-check-routed r13-2g8-check-routed-bad-input r13-2g8-sim-checks r13-2g8-sim-checks-bad-input
.PHONY: r13-2g8-handoff r13-2g8-handoff-bad-input r13-2g8-equiv-final
.PHONY: signoff-run-r13-eco signoff-run-r13-2g8 release-run-r13-eco release-run-r13-2g8

r13-eco-check-routed:
	+@$(R13_ECO_FLOW_MAKE) check-routed

r13-2g8-check-routed:
	+@$(R13_2G8_FLOW_MAKE) check-routed

# the clock check's bad input is a placement without a tree: the base design's
ifneq ($(FLOW),$(R13_ECO_FLOW))
$(R13_ECO_FLOW)/04_detail_place.odb: $(FLOW)/04_detail_place.odb
	ln -sf $(abspath $<) $@
endif
ifneq ($(FLOW),$(R13_2G8_FLOW))
$(R13_2G8_FLOW)/04_detail_place.odb: $(GRADE_FLOW)/04_detail_place.odb
	ln -sf $(abspath $<) $@
endif

r13-eco-check-routed-bad-input: $(R13_ECO_FLOW)/04_detail_place.odb
	+@$(R13_ECO_FLOW_MAKE) check-routed-bad-input

r13-2g8-check-routed-bad-input: $(R13_2G8_FLOW)/04_detail_place.odb
	+@$(R13_2G8_FLOW_MAKE) check-routed-bad-input

r13-eco-sim-checks: $(ECO_DESIGN_JSON)
	+@$(R13_ECO_FLOW_MAKE) sim-checks

r13-2g8-sim-checks: $(GRADE_DESIGN_JSON)
	+@$(R13_2G8_FLOW_MAKE) sim-checks

# the dither of the copies is release 1.0's, as for the base layouts
r13-eco-sim-checks-bad-input: $(ECO_DESIGN_JSON)
	@cmp rtl/cal_dither.sv $(ECO_SRC)/rtl/cal_dither.sv
	+@$(R13_ECO_FLOW_MAKE) sim-checks-bad-input RTL_FILES="$(subst $(ECO_SRC)/rtl/cal_dither.sv,rtl/cal_dither.sv,$(ECO_RTL_FILES))"

r13-2g8-sim-checks-bad-input: $(GRADE_DESIGN_JSON)
	@cmp rtl/cal_dither.sv $(GRADE_SRC)/rtl/cal_dither.sv
	+@$(R13_2G8_FLOW_MAKE) sim-checks-bad-input \
	    RTL_FILES="$(subst $(GRADE_SRC)/rtl/cal_dither.sv,rtl/cal_dither.sv,$(GRADE_RTL_FILES))"

# a new layout clears its hand-off, since the rules see the layout as old
$(R13_DIR)/%/layout.md5: tools-force
	@tools/stamp.sh $@ -- $(addprefix $(R13_DIR)/$*/flow/,final.def final.odb final.v final.gds)

$(R13_DIR)/%/handoff.md5: $(R13_DIR)/%/layout.md5
	rm -rf $(R13_DIR)/$*/handoff
	cp $< $@

r13-eco-handoff: $(R13_DIR)/eco/handoff.md5
	+@$(R13_ECO_FLOW_MAKE) handoff

r13-eco-handoff-bad-input: $(R13_DIR)/eco/handoff.md5
	+@$(R13_ECO_FLOW_MAKE) handoff-check-bad-input

r13-2g8-handoff: $(R13_DIR)/2g8/handoff.md5
	+@$(R13_2G8_FLOW_MAKE) handoff

r13-2g8-handoff-bad-input: $(R13_DIR)/2g8/handoff.md5
	+@$(R13_2G8_FLOW_MAKE) handoff-check-bad-input

# each layout's netlist against its design's synthesis, which eco-equiv and
# grade-equiv prove equal to the patched rtl
r13-eco-equiv-final: eco-equiv
	+@$(ECO_MAKE) equiv-layout LAYOUT_NETLIST=$(R13_ECO_FLOW)/final.v LAYOUT_EQUIV_DIR=$(R13_DIR)/eco/equiv_final

r13-2g8-equiv-final: grade-equiv
	+@$(GRADE_MAKE) equiv-layout LAYOUT_NETLIST=$(R13_2G8_FLOW)/final.v LAYOUT_EQUIV_DIR=$(R13_DIR)/2g8/equiv_final

# sign-off runs; SIGNOFF_FLAGS as for release 1.0, and the release bars in
# output folders of their own
signoff-run-r13-eco: $(ECO_DESIGN_JSON)
	signoff run signoff/scheldt_cal_r13.toml -j 8 --out build/signoff/scheldt_cal-r13 $(SIGNOFF_FLAGS)

signoff-run-r13-2g8: $(GRADE_DESIGN_JSON)
	signoff run signoff/scheldt_cal_2g8_r13.toml -j 8 --out build/signoff/scheldt_cal_2g8-r13 $(SIGNOFF_FLAGS)

release-run-r13-eco: $(ECO_DESIGN_JSON)
	signoff run signoff/scheldt_cal_r13.toml --release -j 8 --out build/signoff/scheldt_cal-r13-release

release-run-r13-2g8: $(GRADE_DESIGN_JSON)
	signoff run signoff/scheldt_cal_2g8_r13.toml --release -j 8 --out build/signoff/scheldt_cal_2g8-r13-release

# insertion by branch on each base layout and its clock ECO, for the run record
.PHONY: r13-branches
r13-branches:
	+@$(ECO_MAKE) FLOW=$(ECO_FLOW) CHECK_DIR=$(R13_DIR)/eco $(addprefix -o ,$(ECO_LAYOUT) $(ECO_VIEWS)) clock-branches \
	    BRANCH_REPORT=branches_base BRANCH_FLOW=$(ECO_FLOW)
	+@$(ECO_MAKE) FLOW=$(ECO_FLOW) CHECK_DIR=$(R13_DIR)/eco $(addprefix -o ,$(ECO_LAYOUT) $(ECO_VIEWS)) clock-branches \
	    BRANCH_REPORT=branches_eco BRANCH_FLOW=$(R13_ECO_FLOW)
	+@$(GRADE_MAKE) CHECK_DIR=$(R13_DIR)/2g8 clock-branches BRANCH_REPORT=branches_base BRANCH_FLOW=$(GRADE_FLOW)
	+@$(GRADE_MAKE) CHECK_DIR=$(R13_DIR)/2g8 clock-branches BRANCH_REPORT=branches_eco BRANCH_FLOW=$(R13_2G8_FLOW)

.PHONY: clock-branches
clock-branches:
	@$(call run_check,$(BRANCH_REPORT),scripts/clock_branches.tcl,CHECK_ODB=$(BRANCH_FLOW)/10_eco.odb \
	    SPEF_SLOW=$(BRANCH_FLOW)/10_eco.slow.spef SPEF_FAST=$(BRANCH_FLOW)/10_eco.fast.spef)
