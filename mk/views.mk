# Hand-off views of both levels, and one reading of them as chip integration does

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := $(SLICE) $(TOP)
HANDOFF_SUFFIXES := .gds .lef _SS.lib _TT.lib _FF.lib .v .lvs.v .spef .func.sdc .shift.sdc
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level),$(HANDOFF_SUFFIXES)))
HANDOFF_SOURCES := $(addprefix $(SLICE_DIR)/views/,$(filter $(SLICE)%,$(HANDOFF_FILES))) \
  $(addprefix $(TOP_VIEW_DIR)/,$(filter $(TOP)%,$(HANDOFF_FILES)))

# The top is built against the slice views in the same folder, so the set is always one layout.
.PHONY: handoff
handoff: $(HANDOFF_SOURCES) scripts/handoff_manifest.py
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@cp $(HANDOFF_SOURCES) $(HANDOFF_DIR)/
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) $(HANDOFF_FILES)

# Read the set as chip integration does: the abstracts against their timing models, then the set
# timed flat in each mode at the slow and the fast corner, from the hand-off files and the kit alone.
# Two sessions run at a time.
HANDOFF_READ_DIR := $(BUILD)/handoff_read

.PHONY: handoff-read
handoff-read:
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "handoff_read: FAIL no $(HANDOFF_DIR)/MANIFEST, run make handoff"; exit 1; }
	@mkdir -p $(HANDOFF_READ_DIR)
	@echo "handoff_read: abstracts, log in $(HANDOFF_READ_DIR)/abstracts.log"
	@set -o pipefail; HANDOFF=$(HANDOFF_DIR) HANDOFF_KIT_LEFS="$(KIT_LEFS)" \
	  openroad -threads 1 -no_splash -exit scripts/read_handoff_abstracts.tcl 2>&1 \
	  | tee $(HANDOFF_READ_DIR)/abstracts.log | grep -E "^handoff_read|Error"
	@failed=""; for mode in func shift; do \
	  for corner in SS FF; do \
	    libs="$(KIT_LIBS_SS)"; [ $$corner = FF ] && libs="$(KIT_LIBS_FF)"; \
	    echo "handoff_read: session $$mode $$corner, log in $(HANDOFF_READ_DIR)/$$mode.$$corner.log"; \
	    rm -f $(HANDOFF_READ_DIR)/$$mode.$$corner.status; \
	    ( HANDOFF=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" \
	      HANDOFF_REPORT=$(HANDOFF_READ_DIR)/$$mode.$$corner.paths.rpt \
	      sta -threads 1 -no_splash -exit scripts/read_handoff.tcl > $(HANDOFF_READ_DIR)/$$mode.$$corner.log 2>&1; \
	      echo $$? > $(HANDOFF_READ_DIR)/$$mode.$$corner.status ) & \
	  done; wait; \
	done; \
	for mode in func shift; do for corner in SS FF; do \
	  grep -E "^(handoff_read|FIGURE)|Error" $(HANDOFF_READ_DIR)/$$mode.$$corner.log; \
	  [ "$$(cat $(HANDOFF_READ_DIR)/$$mode.$$corner.status 2>/dev/null)" = 0 ] || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "handoff_read: FAIL in$$failed"; exit 1; fi; echo "handoff_read: PASS"
