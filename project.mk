.PHONY: ci signoff signoff-run model-test cases layout-picture

# landing checks, as CI runs them
ci:
	scripts/ci.sh

model-test:
	python3 model/test_model.py

# generated test inputs, from the reference model
cases:
	python3 model/gen_cases.py

# everything from the checkout to GDS, the own checks, then the whole sign-off run
signoff: route
	@status=0; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) --no-print-directory check-routed-bad-input || status=1; \
	$(MAKE) --no-print-directory sim-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/scheldt_cal.toml -D flow=$(FLOW) -D synth=$(SYNTH_DIR) -j 8 --out build/signoff/scheldt_cal

# the routed layout picture that the README shows (committed as doc/layout.png)
layout-picture: $(FLOW)/final.def
	LEF_FILES="$(LEF_FILES)" PICTURE_DEF=$< PICTURE_PNG=$(FLOW)/routed.png PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(FLOW)/routed_picture.log 2>&1
	cp $(FLOW)/routed.png doc/layout.png
