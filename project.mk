.PHONY: ci signoff signoff-run model-test cases layout-picture clock-trunk-picture

# landing checks, as CI runs them
ci:
	scripts/ci.sh

model-test:
	python3 model/test_model.py

# generated test inputs, from the reference model
cases:
	python3 model/gen_cases.py

# everything from the checkout to GDS, the own checks, then the whole sign-off
# run, for release 1.0, the update gate's ECO on its layout, and the 2.8 GS/s
# grade. The two later layouts build while release 1.0 is judged, and the
# sign-off runs follow one another. A failed layout leaves out what would judge
# it, rather than build it again.
signoff: route
	@status=0; \
	{ $(MAKE) --no-print-directory eco-route > build/eco_route.log 2>&1; echo $$? > build/eco_route.status; \
	  $(MAKE) --no-print-directory grade-route > build/grade_route.log 2>&1; echo $$? > build/grade_route.status; } & \
	builds=$$!; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) --no-print-directory check-routed-bad-input || status=1; \
	$(MAKE) --no-print-directory sim-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	wait $$builds; \
	cat build/eco_route.log build/grade_route.log; \
	if [ "$$(cat build/eco_route.status)" = 0 ]; then \
	    $(MAKE) --no-print-directory eco-check-routed || status=1; \
	    $(MAKE) --no-print-directory eco-check-routed-bad-input || status=1; \
	    $(MAKE) --no-print-directory eco-sim-checks || status=1; \
	    $(MAKE) --no-print-directory eco-handoff || status=1; \
	    $(MAKE) --no-print-directory eco-equiv-final || status=1; \
	    $(MAKE) --no-print-directory signoff-run-eco || status=1; \
	else \
	    echo "the ECO layout failed: its checks, hand-off, equivalence and sign-off run were left out" >&2; status=1; \
	fi; \
	if [ "$$(cat build/grade_route.status)" = 0 ]; then \
	    $(MAKE) --no-print-directory grade-check-routed || status=1; \
	    $(MAKE) --no-print-directory grade-check-routed-bad-input || status=1; \
	    $(MAKE) --no-print-directory grade-sim-checks || status=1; \
	    $(MAKE) --no-print-directory grade-handoff || status=1; \
	    $(MAKE) --no-print-directory grade-equiv-final || status=1; \
	    $(MAKE) --no-print-directory signoff-run-2g8 || status=1; \
	else \
	    echo "the grade's layout failed: its checks, hand-off, equivalence and sign-off run were left out" >&2; status=1; \
	fi; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run signoff/scheldt_cal.toml -D flow=$(FLOW) -D synth=$(SYNTH_DIR) -j 8 --out build/signoff/scheldt_cal $(SIGNOFF_FLAGS)

# the routed layout by unit with the clk_core trunk, and the trunk with its
# branches (both committed in doc/)
layout-picture: $(FLOW)/final.def $(LEF_FILES)
	python3 scripts/layout_picture.py $< $(FLOW)/layout.png $(LEF_FILES)
	cp $(FLOW)/layout.png doc/layout.png

clock-trunk-picture: $(FLOW)/final.def $(LEF_FILES)
	python3 scripts/clock_trunk_picture.py $< $(FLOW)/clock_trunk.png $(LEF_FILES)
	cp $(FLOW)/clock_trunk.png doc/clock_trunk.png
