# Sign-off of every level

.PHONY: signoff slice-signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

# Run the whole sign-off of the routed slice; the top's levels check needs it on the same GDS and RTL.
slice-signoff: $(SLICE_DIR)/7_eco.odb $(SLICE_DIR)/views/$(SLICE).gds
	signoff run signoff/$(SLICE_CONFIG).toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SLICE_CONFIG)

# Rebuild every level of one grade to GDS, sign each off, then run the project's own checks; report
# every failure at the end.
.PHONY: signoff-grade signoff-900mhz signoff-1ghz
signoff-grade:
	@status=0; \
	$(MAKE) --no-print-directory slice-signoff || status=1; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some level or check of the $(GRADE) grade failed, see above"; fi; \
	exit $$status

# One grade alone, its output kept in a log under its build folder and printed once it ends.
signoff-900mhz signoff-1ghz:
	@grade=$(@:signoff-%=%); log=$(BUILD_ROOT)/signoff-$$grade.log; mkdir -p $(BUILD_ROOT); \
	echo "signoff: $$grade grade started, log in $$log"; \
	$(MAKE) --no-print-directory GRADE=$$grade signoff-grade > $$log 2>&1; status=$$?; \
	grep -E "^(SIGNOFF|[A-Za-z_]+: (PASS|FAIL)|own-checks|signoff:)" $$log | sed "s/^/$$grade: /"; exit $$status

# Both grades side by side, sharing the cores, once the platform copy that they share is made.
signoff: setup
	@status=0; \
	$(MAKE) --no-print-directory signoff-900mhz & first=$$!; \
	$(MAKE) --no-print-directory signoff-1ghz & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some level or check failed, see above"; fi; \
	exit $$status
