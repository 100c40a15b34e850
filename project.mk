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
# run, for release 1.0 and the two release 1.4 layouts. Releases 1.1, 1.2 and
# 1.3 are built as the starts of release 1.4's ECOs; their layouts and
# configurations are unchanged since their own sign-off, so they are not judged
# again. The later layouts build while release 1.0 is judged, and the sign-off
# runs follow one another. A failed layout leaves out what would judge it,
# rather than build it again.
R14_TARGETS = check-routed check-routed-bad-input sim-checks handoff equiv-final
signoff: route
	@status=0; \
	{ $(MAKE) --no-print-directory r14-eco-route > build/r14_eco_route.log 2>&1; echo $$? > build/r14_eco_route.status; \
	  $(MAKE) --no-print-directory r14-2g8-route > build/r14_2g8_route.log 2>&1; echo $$? > build/r14_2g8_route.status; } & \
	builds=$$!; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) --no-print-directory check-routed-bad-input || status=1; \
	$(MAKE) --no-print-directory sim-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	wait $$builds; \
	cat build/r14_eco_route.log build/r14_2g8_route.log; \
	for layout in eco 2g8; do \
	    if [ "$$(cat build/r14_$${layout}_route.status)" = 0 ]; then \
	        for target in $(R14_TARGETS); do \
	            $(MAKE) --no-print-directory r14-$$layout-$$target || status=1; done; \
	        $(MAKE) --no-print-directory signoff-run-r14-$$layout || status=1; \
	    else \
	        echo "release 1.4's $$layout layout failed: its checks, hand-off, equivalence and sign-off run were left out" >&2; \
	        status=1; \
	    fi; \
	done; \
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
