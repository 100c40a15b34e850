# release 1.1: the update gate, applied as a patch to a copy of release 1.0's
# sources, so that release 1.0 still builds from rtl/ and flow/ as they are
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/update_gate.patch
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/scheldt_cal.v
ECO_STAGES := $(ECO_SYNTH_DIR)/stages
ECO_FLOW := $(ECO_DIR)/flow
ECO_COPIED := $(shell git ls-files rtl tb model sim tests doc design.json 2>/dev/null)

# release 1.0's targets, run again on the patched design
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)

.PHONY: eco-src eco-synth eco-equiv eco-equiv-final eco-equiv-bad-input eco-equiv-final-bad-input

# patched copy
$(ECO_DIR)/src.md5: tools-force
	@test -n "$(ECO_COPIED)" || { echo "eco: git lists no sources to copy" >&2; exit 1; }
	@tools/stamp.sh $@ "$$(patch --version | head -n 1)" -- $(ECO_PATCH) $(ECO_COPIED)

# The paths of the copy's design.json are made relative to the project root,
# because the sign-off command and the make variables read them from there.
# The bench reads its cases from the copy, so that the patch's cases are used.
define eco_design_py
import json, sys
source, out = sys.argv[1:]
design = json.load(open(source + "/design.json"))
inside = lambda names: [source + "/" + name for name in names]
bench = design["bench"]
design.update(files=inside(design["files"]), inc=inside(design["inc"]))
design.update(spec=inside([design["spec"]])[0], model=inside([design["model"]])[0])
bench.update(files=inside(bench["files"]), inc=inside(bench["inc"]), data=inside(bench["data"]))
bench["plusargs"] = [f"{run} +cases={source}/tests/cases" for run in bench["plusargs"]]
json.dump(design, open(out, "w"), indent=2)
endef
export eco_design_py

# A patch that needs fuzz no longer matches release 1.0, so none is allowed.
$(ECO_DESIGN_JSON): $(ECO_DIR)/src.md5
	@grep -q '^+++ ' $(ECO_PATCH) || { echo "eco: $(ECO_PATCH) holds no change" >&2; exit 1; }
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	@echo "cp --parents (release 1.0's rtl tb model sim tests doc design.json) $(ECO_SRC)"
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	@if ! patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 -d $(ECO_SRC) -i $(abspath $(ECO_PATCH)) \
	    > $(ECO_DIR)/patch.log 2>&1; then \
	    cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SRC); \
	    echo "eco: $(ECO_PATCH) does not apply to release 1.0's sources" >&2; exit 1; fi
	@cat $(ECO_DIR)/patch.log
	python3 -c "$$eco_design_py" $(ECO_SRC) $@

eco-src: $(ECO_DESIGN_JSON)

# synthesis and equivalence, with release 1.0's script and settings
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): $(ECO_DESIGN_JSON) tools-force
	+$(ECO_MAKE) synth
endif

eco-synth: $(ECO_NETLIST)

eco-equiv: $(ECO_DESIGN_JSON) $(ECO_NETLIST)
	+$(ECO_MAKE) equiv EQUIV_DIR=$(ECO_DIR)/equiv

# the layout's netlist against the patch's synthesis, which eco-equiv proves
# equal to the patched rtl
eco-equiv-final: eco-equiv $(ECO_FLOW)/final.v
	+$(ECO_MAKE) equiv-layout LAYOUT_NETLIST=$(ECO_FLOW)/final.v LAYOUT_EQUIV_DIR=$(ECO_DIR)/equiv_final

# Each proof must fail on a netlist in which the gate that feeds the first
# dither chip register has another function of the same pins (a nand2 in place
# of an xnor2, say). The proof of the unchanged netlist runs first, with the
# same settings, so that the failure rests on the change.
ECO_BAD_REGISTER := \\u_dither\.chip_q\[0\]\$$
define eco_bad_gate_pl
BEGIN { %other = (xnor2 => "nand2", xor2 => "or2", nand2 => "nor2", nor2 => "nand2", and2 => "or2", or2 => "and2") }
s/sky130_fd_sc_hd__(\w+?)_\d+(\s+\S+\s*\([^;]*\.[XY]\(\Q$$ENV{NET}\E\))/exists $$other{$$1} ? "sky130_fd_sc_hd__$$other{$$1}_1$$2" : $$&/e
endef
export eco_bad_gate_pl

eco_equiv_bad = mkdir -p $(3); \
    net=$$(sed -n '/$(ECO_BAD_REGISTER)/,/);/s/.*\.D(\([^)]*\)).*/\1/p' $(2) | head -n 1); \
    NET=$$net perl -0pe "$$eco_bad_gate_pl" $(2) > $(3)/netlist.v; \
    if cmp -s $(2) $(3)/netlist.v; then echo "eco: no gate to change before the dither chip register in $(2)" >&2; exit 1; fi; \
    diff $(2) $(3)/netlist.v; \
    if $(ECO_MAKE) $(1) > $(3)/equiv.txt 2>&1; then \
        echo "the equivalence check passed $(3)/netlist.v" >&2; exit 1; fi; \
    echo "== $(notdir $(3)): failed as it should"; grep -v '^make\|^THREADS=\|^rm ' $(3)/equiv.txt | tail -n 3

eco-equiv-bad-input: eco-equiv
	@$(call eco_equiv_bad,equiv EQUIV_NETLIST=$(ECO_DIR)/equiv_bad_input/netlist.v EQUIV_DIR=$(ECO_DIR)/equiv_bad_input,\
	    $(ECO_NETLIST),$(ECO_DIR)/equiv_bad_input)

eco-equiv-final-bad-input: eco-equiv-final
	@$(call eco_equiv_bad,equiv-layout LAYOUT_NETLIST=$(ECO_DIR)/equiv_final_bad_input/netlist.v \
	    LAYOUT_EQUIV_DIR=$(ECO_DIR)/equiv_final_bad_input,$(ECO_FLOW)/final.v,$(ECO_DIR)/equiv_final_bad_input)

# Own checks and hand-off on the eco layout, by release 1.0's targets run on
# $(ECO_FLOW). The layout's files are passed to that make as old, because the
# release rules for the same names would rebuild them from release 1.0's stages.
ECO_FINAL := $(addprefix $(ECO_FLOW)/,final.def final.odb final.v final.gds)
ECO_LAYOUT := $(ECO_FINAL) $(addprefix $(ECO_FLOW)/,10_eco.odb 10_eco.slow.spef 10_eco.fast.spef)
ECO_VIEWS := $(SRAMS:%=$(ECO_FLOW)/views/%.lef) $(SRAMS:%=$(ECO_FLOW)/views/%.lib)
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_SIM_CHECK_DIR := $(ECO_DIR)/sim_checks
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_FLOW_MAKE = $(ECO_MAKE) FLOW=$(ECO_FLOW) $(addprefix -o ,$(ECO_LAYOUT) $(ECO_VIEWS)) CHECK_DIR=$(ECO_CHECK_DIR) \
    BAD=$(ECO_CHECK_DIR)/bad_input SIM_CHECK_DIR=$(ECO_SIM_CHECK_DIR) HANDOFF_DIR=$(ECO_HANDOFF)
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))

.PHONY: eco-check-routed eco-check-routed-bad-input eco-sim-checks eco-sim-checks-bad-input
.PHONY: eco-handoff eco-handoff-bad-input

eco-check-routed: $(ECO_LAYOUT) $(ECO_VIEWS)
	+@$(ECO_FLOW_MAKE) check-routed

# The clock check's bad input is a placement without a tree, which the eco
# layout lacks, so release 1.0's placement stands in its place.
eco-check-routed-bad-input: $(ECO_LAYOUT) $(ECO_VIEWS) $(ECO_FLOW)/04_detail_place.odb
	+@$(ECO_FLOW_MAKE) check-routed-bad-input

ifneq ($(FLOW),$(ECO_FLOW))
$(ECO_FLOW)/04_detail_place.odb: $(FLOW)/04_detail_place.odb
	ln -sf $(abspath $<) $@
endif

eco-sim-checks: $(ECO_DESIGN_JSON) $(ECO_FLOW)/final.v
	+@$(ECO_FLOW_MAKE) sim-checks

# The release target mutates rtl/cal_dither.sv and puts the mutant in that
# file's place, so the copy's dither is named by that path, which holds only
# while the patch leaves the dither as it is.
eco-sim-checks-bad-input: $(ECO_DESIGN_JSON) $(ECO_FLOW)/final.v
	@cmp rtl/cal_dither.sv $(ECO_SRC)/rtl/cal_dither.sv || \
	    { echo "eco: the patch changes the dither, which the reset check's bad input takes from rtl/" >&2; exit 1; }
	+@$(ECO_FLOW_MAKE) sim-checks-bad-input RTL_FILES="$(subst $(ECO_SRC)/rtl/cal_dither.sv,rtl/cal_dither.sv,$(ECO_RTL_FILES))"

# the release rules see the layout as old, so a new eco layout clears the hand-off
$(ECO_DIR)/layout.md5: tools-force $(ECO_FINAL)
	@tools/stamp.sh $@ -- $(ECO_FINAL)

$(ECO_DIR)/handoff.md5: $(ECO_DIR)/layout.md5
	rm -rf $(ECO_HANDOFF)
	cp $< $@

eco-handoff: $(ECO_FINAL) $(ECO_DIR)/handoff.md5 $(ECO_VIEWS)
	+@$(ECO_FLOW_MAKE) handoff

eco-handoff-bad-input: $(ECO_FINAL) $(ECO_DIR)/handoff.md5 $(ECO_VIEWS)
	+@$(ECO_FLOW_MAKE) handoff-check-bad-input

# the eco's sign-off run; SIGNOFF_FLAGS as for release 1.0
.PHONY: signoff-run-eco
signoff-run-eco: $(ECO_DESIGN_JSON) $(ECO_VIEWS)
	signoff run signoff/scheldt_cal_eco.toml -D flow=$(ECO_FLOW) -D synth=$(ECO_SYNTH_DIR) -D start=$(FLOW) \
	    -j 8 --out build/signoff/scheldt_cal-eco $(SIGNOFF_FLAGS)

# the ECO layout with the cells that the change added marked
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/final.def $(ECO_VIEWS)
	python3 scripts/eco_picture.py $< $(ECO_FLOW)/eco_1_start.cells $(ECO_FLOW)/eco_layout.png \
	    $(subst $(FLOW)/views,$(ECO_FLOW)/views,$(LEF_FILES))
	cp $(ECO_FLOW)/eco_layout.png doc/eco_layout.png
