# The 2.8 GS/s speed grade: release 1.1's function in a layout of its own at the
# grade's clk_core period. The period is the sign-off configuration's, so that
# it is written once. The grade's copy of the sources takes the update gate's
# patch and then the grade's testbench patch, which times the testbench's
# stimulus by clock edges and design events in place of nanoseconds.
GRADE_CONFIG := signoff/scheldt_cal_2g8.toml
GRADE_PERIOD := $(shell sed -n 's/^core_period *= *"\([0-9.]*\)" *$$/\1/p' $(GRADE_CONFIG))
GRADE_DIR := build/2g8
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCH := grade/testbench_timing.patch
GRADE_DESIGN_JSON := $(GRADE_DIR)/design.json
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_FLOW := $(GRADE_DIR)/flow

# release 1.1's RTL and periods with the grade's testbench
GRADE_R11_DESIGN_JSON := $(GRADE_DIR)/release_1_1/design.json

GRADE_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN_JSON))

GRADE_MAKE = $(MAKE) --no-print-directory CORE_PERIOD=$(GRADE_PERIOD) DESIGN_JSON=$(GRADE_DESIGN_JSON) \
    SYNTH_DIR=$(GRADE_SYNTH_DIR) FLOW=$(GRADE_FLOW) EQUIV_DIR=$(GRADE_DIR)/equiv \
    SIM_CHECK_DIR=$(GRADE_DIR)/sim_checks HANDOFF_DIR=$(GRADE_DIR)/handoff

.PHONY: grade-src grade-synth grade-equiv grade-flow-ci grade-equiv-placed grade-route grade-check-tree
.PHONY: grade-check-routed grade-check-routed-bad-input grade-sim-checks grade-sim-checks-bad-input
.PHONY: grade-handoff grade-handoff-bad-input grade-equiv-final grade-picture signoff-run-2g8
.PHONY: grade-power-estimate eco-power-estimate grade-bench-r11 release-run-2g8 grade-window-placements

# the copy's design with the grade's clock periods
define grade_design_py
import json, sys
source, period, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.load(open(source))
for clock in design["clocks"]:
    if clock["port"] in ("clk_core", "clk_obs"):
        clock.update(period_ns=period, target_ns=period)
json.dump(design, open(out, "w"), indent=2)
endef
export grade_design_py

$(GRADE_DIR)/src.md5: tools-force
	@test -n "$(ECO_COPIED)" || { echo "grade: git lists no sources to copy" >&2; exit 1; }
	@tools/stamp.sh $@ "$$(patch --version | head -n 1)" -- $(ECO_PATCH) $(GRADE_PATCH) $(ECO_COPIED)

# Both patches must apply without fuzz, the update gate's first.
$(GRADE_R11_DESIGN_JSON): $(GRADE_DIR)/src.md5
	@for patch in $(ECO_PATCH) $(GRADE_PATCH); do \
	    grep -q '^+++ ' $$patch || { echo "grade: $$patch holds no change" >&2; exit 1; }; done
	rm -rf $(GRADE_SRC) $@
	mkdir -p $(GRADE_SRC) $(@D)
	@echo "cp --parents (release 1.0's rtl tb model sim tests doc design.json) $(GRADE_SRC)"
	@cp --parents $(ECO_COPIED) $(GRADE_SRC)
	@for patch in $(ECO_PATCH) $(GRADE_PATCH); do \
	    if ! patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 -d $(GRADE_SRC) -i $(abspath $$patch) \
	        > $(GRADE_DIR)/patch.log 2>&1; then \
	        cat $(GRADE_DIR)/patch.log; rm -rf $(GRADE_SRC); \
	        echo "grade: $$patch does not apply to the grade's copy" >&2; exit 1; fi; \
	    cat $(GRADE_DIR)/patch.log; done
	python3 -c "$$eco_design_py" $(GRADE_SRC) $@

$(GRADE_DESIGN_JSON): $(GRADE_R11_DESIGN_JSON) $(GRADE_CONFIG)
	@test -n "$(GRADE_PERIOD)" || { echo "grade: $(GRADE_CONFIG) gives no core_period" >&2; exit 1; }
	python3 -c "$$grade_design_py" $< $(GRADE_PERIOD) $@

grade-src: $(GRADE_DESIGN_JSON)

grade-synth: $(GRADE_DESIGN_JSON)
	+@$(GRADE_MAKE) synth

grade-equiv: grade-synth
	+@$(GRADE_MAKE) equiv

# ci: the flow through global placement with its floorplan and scan check
grade-flow-ci: grade-synth
	+@$(GRADE_MAKE) flow-ci

grade-equiv-placed: grade-flow-ci
	+@$(GRADE_MAKE) equiv EQUIV_NETLIST=$(GRADE_FLOW)/03_global_place.v EQUIV_DIR=$(GRADE_DIR)/equiv_placed

grade-route: grade-synth
	+@$(GRADE_MAKE) route

grade-check-tree: grade-synth
	+@$(GRADE_MAKE) check-tree

grade-check-routed: grade-route
	+@$(GRADE_MAKE) check-routed

grade-check-routed-bad-input: grade-route
	+@$(GRADE_MAKE) check-routed-bad-input

grade-sim-checks: grade-route
	+@$(GRADE_MAKE) sim-checks

# the dither is release 1.0's in the copy, as for the ECO
grade-sim-checks-bad-input: grade-route
	@cmp rtl/cal_dither.sv $(GRADE_SRC)/rtl/cal_dither.sv || \
	    { echo "grade: the patches change the dither, which the reset check's bad input takes from rtl/" >&2; exit 1; }
	+@$(GRADE_MAKE) sim-checks-bad-input \
	    RTL_FILES="$(subst $(GRADE_SRC)/rtl/cal_dither.sv,rtl/cal_dither.sv,$(GRADE_RTL_FILES))"

grade-handoff: grade-route
	+@$(GRADE_MAKE) handoff

grade-handoff-bad-input: grade-route
	+@$(GRADE_MAKE) handoff-check-bad-input

# the layout's netlist against the grade's synthesis, which grade-equiv proves
# equal to the patched rtl
grade-equiv-final: grade-equiv grade-route
	+@$(GRADE_MAKE) equiv-layout LAYOUT_NETLIST=$(GRADE_FLOW)/final.v LAYOUT_EQUIV_DIR=$(GRADE_DIR)/equiv_final

# the grade's routed layout by unit, committed in doc/
grade-picture: grade-route
	python3 scripts/layout_picture.py $(GRADE_FLOW)/final.def $(GRADE_FLOW)/layout.png \
	    $(subst $(FLOW)/views,$(GRADE_FLOW)/views,$(LEF_FILES))
	cp $(GRADE_FLOW)/layout.png doc/layout_2g8.png

# the grade's sign-off run; SIGNOFF_FLAGS as for release 1.0
signoff-run-2g8: $(GRADE_DESIGN_JSON)
	signoff run $(GRADE_CONFIG) -j 8 --out build/signoff/scheldt_cal_2g8 $(SIGNOFF_FLAGS)

# the release bars, with nothing open, in an output folder of their own
release-run-2g8: $(GRADE_DESIGN_JSON)
	signoff run $(GRADE_CONFIG) --release -j 8 --out build/signoff/scheldt_cal_2g8-release

# release 1.1 with the grade's testbench at 78.75 MHz: design, bench, coverage and mutants
R11_BENCH_JOBS ?= 8
grade-bench-r11: $(GRADE_R11_DESIGN_JSON)
	signoff run signoff/scheldt_cal_r11_bench.toml --only design,bench,coverage,mutants -j $(R11_BENCH_JOBS) \
	    --out build/signoff/scheldt_cal-r11-bench

# the workload run at twelve placements of its capture windows, at both periods
grade-window-placements: $(GRADE_DESIGN_JSON)
	CELL_MODELS="$(CELL_MODELS)" SRAM_MODELS="$(SRAM_MODELS)" THREADS=$(THREADS) \
	    scripts/window_placements.sh $(GRADE_DIR)/window_placements $(GRADE_SRC)/tests/cases \
	    $(GRADE_RTL_FILES) $(GRADE_SRC)/tb/scheldt_cal_tb_pkg.sv $(GRADE_SRC)/tb/scheldt_cal_tb.sv \
	    > $(GRADE_DIR)/window_placements.txt; \
	status=$$?; cat $(GRADE_DIR)/window_placements.txt; exit $$status

# The sustained workload's power and static IR drop at the typical corner, an
# own estimate made while the sign-off command's power and ir checks could not
# run on the grade, kept so that its record can be made again. The workload's
# activity comes from the RTL and is put onto the routed netlist's pins by
# name. The same estimate of release 1.1 shows how far it lies from that
# command's figures.
power_estimate = \
	CELL_MODELS="$(CELL_MODELS)" SRAM_MODELS="$(SRAM_MODELS)" THREADS=$(THREADS) scripts/power_activity.sh $(1)/power \
	    $(2) $(3)/tests/cases $(1)/final.def $(4) $(3)/tb/scheldt_cal_tb_pkg.sv $(3)/tb/scheldt_cal_tb.sv && \
	CORE_PERIOD=$(2) DEF=$(1)/final.def LEF_FILES="$(subst $(FLOW)/views,$(1)/views,$(LEF_FILES))" \
	    LIBERTY_FILES="$(subst $(FLOW)/views,$(1)/views,$(TT_LIBERTY_FILES))" SPEF=$(1)/10_eco.typical.spef \
	    SDC=$(FUNC_SDC) ACTIVITY=$(1)/power/activity.saif WORK_DIR=$(1)/power \
	    openroad -no_splash -threads $(THREADS) -exit scripts/power_estimate.tcl > $(1)/power/estimate.txt; \
	status=$$?; grep -E '^(FAIL|power|ir_drop|activity_pins|clk_core)' $(1)/power/estimate.txt; exit $$status

grade-power-estimate: grade-route
	$(call power_estimate,$(GRADE_FLOW),$(GRADE_PERIOD),$(GRADE_SRC),$(GRADE_RTL_FILES))

eco-power-estimate: $(ECO_DESIGN_JSON) $(ECO_FLOW)/final.def
	$(call power_estimate,$(ECO_FLOW),12.698,$(ECO_SRC),$(ECO_RTL_FILES))

