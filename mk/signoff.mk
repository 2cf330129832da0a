# Sign-off of every level

.PHONY: signoff slice-signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

# Run the whole sign-off of the routed slice; the top's levels check needs it on the same GDS and RTL.
slice-signoff: $(SLICE_DIR)/7_eco.odb $(SLICE_DIR)/views/$(SLICE).gds
	signoff run signoff/$(SLICE_CONFIG).toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SLICE_CONFIG)

# Rebuild every level to GDS, sign each off, then run the project's own checks; report every failure at the end.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory slice-signoff || status=1; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some level or check failed, see above"; fi; \
	exit $$status
