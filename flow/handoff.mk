# hand-off to the top level: views of the routed design in $(HANDOFF_DIR)
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane

# each corner with its liberty and extraction rules, as the flow takes them
corner_liberty_ss_100C_1v60 = $(LIBERTY_FILES)
corner_liberty_tt_025C_1v80 = $(TT_LIBERTY_FILES)
corner_liberty_ff_n40C_1v95 = $(FAST_LIBERTY_FILES)
corner_rules_ss_100C_1v60 := max
corner_rules_tt_025C_1v80 := nom
corner_rules_ff_n40C_1v95 := min

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) FINAL_ODB=$(FLOW)/final.odb SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) \
    SDC_VIEW=$(HANDOFF_LOGS)/func_view.sdc
CORNER_ENV = CORNER=$* CORNER_LIBERTY="$(corner_liberty_$*)" \
    RULES_FILE=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(corner_rules_$*).calibre

HANDOFF_FILES := $(HANDOFF_DIR)/scheldt_cal.gds $(HANDOFF_DIR)/scheldt_cal.lef $(HANDOFF_DIR)/scheldt_cal.v \
    $(HANDOFF_DIR)/scheldt_cal.power.v $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/scheldt_cal.%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/scheldt_cal.%.spef) \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/func.%.resolved.sdc) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/shift.%.resolved.sdc) \
    $(HANDOFF_DIR)/clock_insertion.txt

.PHONY: handoff handoff-check handoff-check-bad-input

handoff: $(HANDOFF_FILES)
	python3 scripts/handoff_check.py $(HANDOFF_DIR) $(HANDOFF_CORNERS)

handoff-check:
	python3 scripts/handoff_check.py $(HANDOFF_DIR) $(HANDOFF_CORNERS)

$(HANDOFF_DIR)/scheldt_cal.gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scheldt_cal.v: $(FLOW)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc: $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scheldt_cal.power.v: $(HANDOFF_DIR)/scheldt_cal.lef
$(HANDOFF_DIR)/scheldt_cal.lef: $(FLOW)/final.odb flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(PNR) -log $(HANDOFF_LOGS)/abstract.log flow/handoff_abstract.tcl

# the timing views are written from the func constraints without their driving
# cells, because the view would count the driver of each port into its arcs
$(HANDOFF_LOGS)/func_view.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -vE '^[[:space:]]*set_driving_cell[[:space:]]' $< > $@
	@if grep -q set_driving_cell $@; then echo "a driving cell is left in $@" >&2; rm -f $@; exit 1; fi

# one session a corner, since a view written with several corners loaded takes
# the slow corner's clock-to-output at every corner
$(HANDOFF_DIR)/scheldt_cal.%.lib $(HANDOFF_DIR)/scheldt_cal.%.spef $(HANDOFF_DIR)/func.%.resolved.sdc \
    $(HANDOFF_LOGS)/insertion.%.txt: $(FLOW)/final.odb $(HANDOFF_LOGS)/func_view.sdc $(FUNC_SDC) \
    flow/handoff_view.tcl scripts/clock_sinks.tcl
	$(HANDOFF_ENV) $(CORNER_ENV) INSERTION_PART=$(HANDOFF_LOGS)/insertion.$*.txt \
	    $(PNR) -log $(HANDOFF_LOGS)/view.$*.log flow/handoff_view.tcl

$(HANDOFF_DIR)/shift.%.resolved.sdc: $(HANDOFF_DIR)/scheldt_cal.%.spef $(SHIFT_SDC) flow/handoff_shift.tcl
	$(HANDOFF_ENV) $(CORNER_ENV) $(PNR) -log $(HANDOFF_LOGS)/shift.$*.log flow/handoff_shift.tcl

$(HANDOFF_DIR)/clock_insertion.txt: $(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/insertion.%.txt)
	{ printf '%-14s %-9s %-10s %6s %7s %7s %7s\n' corner clock sinks count min mean max; cat $^; } > $@
	@cat $@

# the check must fail on a fast view that holds slow delays, and on a missing view
HANDOFF_BAD := $(HANDOFF_DIR)/bad_input
handoff-check-bad-input: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/slow_as_fast $(HANDOFF_BAD)/missing_lef
	for file in $(abspath $(HANDOFF_FILES)); do \
	    ln -s $$file $(HANDOFF_BAD)/slow_as_fast/; ln -s $$file $(HANDOFF_BAD)/missing_lef/; done
	ln -sf $(abspath $(HANDOFF_DIR))/scheldt_cal.ss_100C_1v60.lib $(HANDOFF_BAD)/slow_as_fast/scheldt_cal.ff_n40C_1v95.lib
	rm $(HANDOFF_BAD)/missing_lef/scheldt_cal.lef
	@for case in slow_as_fast missing_lef; do \
	    if python3 scripts/handoff_check.py $(HANDOFF_BAD)/$$case $(HANDOFF_CORNERS) > $(HANDOFF_BAD)/$$case.txt 2>&1; then \
	        echo "the hand-off check passed $$case" >&2; exit 1; fi; \
	    echo "== $$case: failed as it should"; grep -E '^FAIL' $(HANDOFF_BAD)/$$case.txt | head -n 3; \
	done
