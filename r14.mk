# release 1.4: the interlock 2 count and the writes of a side held in reset,
# mended in RTL and carried as a functional ECO onto each release 1.3 layout.
# The patch applies to a copy after the update gate's patch, and for the grade
# after its testbench patch too, so every earlier release still builds as it is.
R14_PATCH := eco/interlock_reset_writes.patch
R14_DIR := build/r14
R14_ECO_SRC := $(R14_DIR)/eco/src
R14_2G8_SRC := $(R14_DIR)/2g8/src
R14_ECO_DESIGN_JSON := $(R14_DIR)/eco/design.json
R14_2G8_DESIGN_JSON := $(R14_DIR)/2g8/design.json
R14_ECO_SYNTH_DIR := $(R14_DIR)/eco/synth
R14_2G8_SYNTH_DIR := $(R14_DIR)/2g8/synth
R14_ECO_FLOW := $(R14_DIR)/eco/flow
R14_2G8_FLOW := $(R14_DIR)/2g8/flow

.PHONY: r14-src r14-eco-synth r14-2g8-synth r14-eco-equiv r14-2g8-equiv r14-eco-route r14-2g8-route

$(R14_DIR)/eco/src.md5: tools-force
	@test -n "$(ECO_COPIED)" || { echo "r14: git lists no sources to copy" >&2; exit 1; }
	@tools/stamp.sh $@ "$$(patch --version | head -n 1)" -- $(ECO_PATCH) $(R14_PATCH) $(ECO_COPIED)

$(R14_DIR)/2g8/src.md5: tools-force
	@test -n "$(ECO_COPIED)" || { echo "r14: git lists no sources to copy" >&2; exit 1; }
	@tools/stamp.sh $@ "$$(patch --version | head -n 1)" -- $(ECO_PATCH) $(GRADE_PATCH) $(R14_PATCH) $(ECO_COPIED)

# copy_patched SOURCE_DIR PATCHES: release 1.0's files with each patch applied
# in order, none with fuzz
copy_patched = \
	rm -rf $(1); mkdir -p $(1); \
	echo "cp --parents (release 1.0's rtl tb model sim tests doc design.json) $(1)"; \
	cp --parents $(ECO_COPIED) $(1); \
	for patch in $(2); do \
	    grep -q '^+++ ' $$patch || { echo "r14: $$patch holds no change" >&2; exit 1; }; \
	    if ! patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 -d $(1) -i $(abspath $$patch) \
	        > $(1).patch.log 2>&1; then \
	        cat $(1).patch.log; rm -rf $(1); \
	        echo "r14: $$patch does not apply to $(1)" >&2; exit 1; fi; \
	    cat $(1).patch.log; done

$(R14_ECO_DESIGN_JSON): $(R14_DIR)/eco/src.md5
	@$(call copy_patched,$(R14_ECO_SRC),$(ECO_PATCH) $(R14_PATCH))
	python3 -c "$$eco_design_py" $(R14_ECO_SRC) $@

$(R14_2G8_DESIGN_JSON): $(R14_DIR)/2g8/src.md5 $(GRADE_CONFIG)
	@$(call copy_patched,$(R14_2G8_SRC),$(ECO_PATCH) $(GRADE_PATCH) $(R14_PATCH))
	python3 -c "$$eco_design_py" $(R14_2G8_SRC) $@.base
	python3 -c "$$grade_design_py" $@.base $(GRADE_PERIOD) $@

r14-src: $(R14_ECO_DESIGN_JSON) $(R14_2G8_DESIGN_JSON)

# synthesis and equivalence of each copy with its base design's script and settings
R14_ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(R14_ECO_DESIGN_JSON) SYNTH_DIR=$(R14_ECO_SYNTH_DIR)
R14_2G8_MAKE = $(MAKE) --no-print-directory CORE_PERIOD=$(GRADE_PERIOD) DESIGN_JSON=$(R14_2G8_DESIGN_JSON) \
    SYNTH_DIR=$(R14_2G8_SYNTH_DIR)

r14-eco-synth: $(R14_ECO_DESIGN_JSON)
	+@$(R14_ECO_MAKE) synth

r14-2g8-synth: $(R14_2G8_DESIGN_JSON)
	+@$(R14_2G8_MAKE) synth

r14-eco-equiv: r14-eco-synth
	+@$(R14_ECO_MAKE) equiv EQUIV_DIR=$(R14_DIR)/eco/equiv

r14-2g8-equiv: r14-2g8-synth
	+@$(R14_2G8_MAKE) equiv EQUIV_DIR=$(R14_DIR)/2g8/equiv

# The ECO stages of release 1.1 (netlist difference, edit, repair, route and
# finish) run on each release 1.3 layout. The base's synthesis is the old
# netlist and the copy's the new one. The base layout and the copy are passed
# as old, since the rules of the base design and of release 1.1's copy would
# build them again from their own inputs.
R14_ECO_STAGE_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
    FLOW=$(R13_ECO_FLOW) ECO_DIR=$(R14_DIR)/eco ECO_DESIGN_JSON=$(R14_ECO_DESIGN_JSON) \
    ECO_SYNTH_DIR=$(R14_ECO_SYNTH_DIR) ECO_NETLIST=$(R14_ECO_SYNTH_DIR)/scheldt_cal.v ECO_FLOW=$(R14_ECO_FLOW) \
    $(addprefix -o ,$(R13_ECO_LAYOUT) $(R13_ECO_VIEWS) $(R14_ECO_DESIGN_JSON))
R14_2G8_STAGE_MAKE = $(MAKE) --no-print-directory CORE_PERIOD=$(GRADE_PERIOD) DESIGN_JSON=$(GRADE_DESIGN_JSON) \
    SYNTH_DIR=$(GRADE_SYNTH_DIR) FLOW=$(R13_2G8_FLOW) ECO_DIR=$(R14_DIR)/2g8 \
    ECO_DESIGN_JSON=$(R14_2G8_DESIGN_JSON) ECO_SYNTH_DIR=$(R14_2G8_SYNTH_DIR) \
    ECO_NETLIST=$(R14_2G8_SYNTH_DIR)/scheldt_cal.v ECO_FLOW=$(R14_2G8_FLOW) \
    $(addprefix -o ,$(R13_2G8_LAYOUT) $(R13_2G8_VIEWS) $(R14_2G8_DESIGN_JSON))

r14-eco-route: r13-eco-route r14-eco-synth
	+@$(R14_ECO_STAGE_MAKE) eco-route

r14-2g8-route: r13-2g8-route r14-2g8-synth
	+@$(R14_2G8_STAGE_MAKE) eco-route

# own checks, scan and reset simulation, hand-off and equivalence on each
# release 1.4 layout, by the targets of its base design run on the ECO's folder
R14_ECO_LAYOUT := $(addprefix $(R14_ECO_FLOW)/,final.def final.odb final.v final.gds 10_eco.odb 10_eco.slow.spef \
    10_eco.fast.spef 10_eco.typical.spef)
R14_2G8_LAYOUT := $(addprefix $(R14_2G8_FLOW)/,final.def final.odb final.v final.gds 10_eco.odb 10_eco.slow.spef \
    10_eco.fast.spef 10_eco.typical.spef)
R14_ECO_VIEWS := $(SRAMS:%=$(R14_ECO_FLOW)/views/%.lef) $(SRAMS:%=$(R14_ECO_FLOW)/views/%.lib)
R14_2G8_VIEWS := $(SRAMS:%=$(R14_2G8_FLOW)/views/%.lef) $(SRAMS:%=$(R14_2G8_FLOW)/views/%.lib)
R14_CHECK_DIRS = CHECK_DIR=$(R14_DIR)/$(1)/checks BAD=$(R14_DIR)/$(1)/checks/bad_input \
    SIM_CHECK_DIR=$(R14_DIR)/$(1)/sim_checks HANDOFF_DIR=$(R14_DIR)/$(1)/handoff
R14_ECO_FLOW_MAKE = $(R14_ECO_MAKE) FLOW=$(R14_ECO_FLOW) \
    $(addprefix -o ,$(R14_ECO_LAYOUT) $(R14_ECO_VIEWS) $(R14_ECO_DESIGN_JSON)) $(call R14_CHECK_DIRS,eco)
R14_2G8_FLOW_MAKE = $(R14_2G8_MAKE) FLOW=$(R14_2G8_FLOW) \
    $(addprefix -o ,$(R14_2G8_LAYOUT) $(R14_2G8_VIEWS) $(R14_2G8_DESIGN_JSON)) $(call R14_CHECK_DIRS,2g8)
R14_ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(R14_ECO_DESIGN_JSON))
R14_2G8_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(R14_2G8_DESIGN_JSON))

.PHONY: r14-eco-check-routed r14-eco-check-routed-bad-input r14-eco-sim-checks r14-eco-sim-checks-bad-input
.PHONY: r14-eco-handoff r14-eco-handoff-bad-input r14-eco-equiv-final
.PHONY: r14-2g8-check-routed r14-2g8-check-routed-bad-input r14-2g8-sim-checks r14-2g8-sim-checks-bad-input
.PHONY: r14-2g8-handoff r14-2g8-handoff-bad-input r14-2g8-equiv-final
.PHONY: signoff-run-r14-eco signoff-run-r14-2g8 release-run-r14-eco release-run-r14-2g8

r14-eco-check-routed:
	+@$(R14_ECO_FLOW_MAKE) check-routed

r14-2g8-check-routed:
	+@$(R14_2G8_FLOW_MAKE) check-routed

# the clock check's bad input is a placement without a tree: the base design's
ifneq ($(FLOW),$(R14_ECO_FLOW))
$(R14_ECO_FLOW)/04_detail_place.odb: $(FLOW)/04_detail_place.odb
	ln -sf $(abspath $<) $@
endif
ifneq ($(FLOW),$(R14_2G8_FLOW))
$(R14_2G8_FLOW)/04_detail_place.odb: $(GRADE_FLOW)/04_detail_place.odb
	ln -sf $(abspath $<) $@
endif

r14-eco-check-routed-bad-input: $(R14_ECO_FLOW)/04_detail_place.odb
	+@$(R14_ECO_FLOW_MAKE) check-routed-bad-input

r14-2g8-check-routed-bad-input: $(R14_2G8_FLOW)/04_detail_place.odb
	+@$(R14_2G8_FLOW_MAKE) check-routed-bad-input

r14-eco-sim-checks: $(R14_ECO_DESIGN_JSON)
	+@$(R14_ECO_FLOW_MAKE) sim-checks

r14-2g8-sim-checks: $(R14_2G8_DESIGN_JSON)
	+@$(R14_2G8_FLOW_MAKE) sim-checks

# the patches leave the dither as it is, so the reset check's bad input is
# taken from rtl/ as for the base layouts
r14-eco-sim-checks-bad-input: $(R14_ECO_DESIGN_JSON)
	@cmp rtl/cal_dither.sv $(R14_ECO_SRC)/rtl/cal_dither.sv
	+@$(R14_ECO_FLOW_MAKE) sim-checks-bad-input \
	    RTL_FILES="$(subst $(R14_ECO_SRC)/rtl/cal_dither.sv,rtl/cal_dither.sv,$(R14_ECO_RTL_FILES))"

r14-2g8-sim-checks-bad-input: $(R14_2G8_DESIGN_JSON)
	@cmp rtl/cal_dither.sv $(R14_2G8_SRC)/rtl/cal_dither.sv
	+@$(R14_2G8_FLOW_MAKE) sim-checks-bad-input \
	    RTL_FILES="$(subst $(R14_2G8_SRC)/rtl/cal_dither.sv,rtl/cal_dither.sv,$(R14_2G8_RTL_FILES))"

# a new layout clears its hand-off, since the rules see the layout as old
$(R14_DIR)/%/layout.md5: tools-force
	@tools/stamp.sh $@ -- $(addprefix $(R14_DIR)/$*/flow/,final.def final.odb final.v final.gds)

$(R14_DIR)/%/handoff.md5: $(R14_DIR)/%/layout.md5
	rm -rf $(R14_DIR)/$*/handoff
	cp $< $@

r14-eco-handoff: $(R14_DIR)/eco/handoff.md5
	+@$(R14_ECO_FLOW_MAKE) handoff

r14-eco-handoff-bad-input: $(R14_DIR)/eco/handoff.md5
	+@$(R14_ECO_FLOW_MAKE) handoff-check-bad-input

r14-2g8-handoff: $(R14_DIR)/2g8/handoff.md5
	+@$(R14_2G8_FLOW_MAKE) handoff

r14-2g8-handoff-bad-input: $(R14_DIR)/2g8/handoff.md5
	+@$(R14_2G8_FLOW_MAKE) handoff-check-bad-input

# each layout's netlist against its copy's synthesis, which r14-*-equiv proves
# equal to the patched rtl
r14-eco-equiv-final: r14-eco-equiv
	+@$(R14_ECO_MAKE) equiv-layout LAYOUT_NETLIST=$(R14_ECO_FLOW)/final.v LAYOUT_EQUIV_DIR=$(R14_DIR)/eco/equiv_final

r14-2g8-equiv-final: r14-2g8-equiv
	+@$(R14_2G8_MAKE) equiv-layout LAYOUT_NETLIST=$(R14_2G8_FLOW)/final.v LAYOUT_EQUIV_DIR=$(R14_DIR)/2g8/equiv_final

# sign-off runs; SIGNOFF_FLAGS as for release 1.0, and the release bars in
# output folders of their own
signoff-run-r14-eco: $(R14_ECO_DESIGN_JSON)
	signoff run signoff/scheldt_cal_r14.toml -j 8 --out build/signoff/scheldt_cal-r14 $(SIGNOFF_FLAGS)

signoff-run-r14-2g8: $(R14_2G8_DESIGN_JSON)
	signoff run signoff/scheldt_cal_2g8_r14.toml -j 8 --out build/signoff/scheldt_cal_2g8-r14 $(SIGNOFF_FLAGS)

release-run-r14-eco: $(R14_ECO_DESIGN_JSON)
	signoff run signoff/scheldt_cal_r14.toml --release -j 8 --out build/signoff/scheldt_cal-r14-release

release-run-r14-2g8: $(R14_2G8_DESIGN_JSON)
	signoff run signoff/scheldt_cal_2g8_r14.toml --release -j 8 --out build/signoff/scheldt_cal_2g8-r14-release
