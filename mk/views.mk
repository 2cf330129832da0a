# Hand-off views of both levels, and one reading of them as chip integration does

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := $(SLICE) $(TOP)
HANDOFF_SUFFIXES := .gds .lef _SS.lib _TT.lib _FF.lib .v .lvs.v .spef .func.sdc .shift.sdc
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level),$(HANDOFF_SUFFIXES)))
HANDOFF_SOURCES := $(addprefix $(SLICE_DIR)/views/,$(filter $(SLICE)%,$(HANDOFF_FILES))) \
  $(addprefix $(TOP_VIEW_DIR)/,$(filter $(TOP)%,$(HANDOFF_FILES)))

# The top is built against the slice views in the same folder, so the set is always one layout.
# FIGURES.rst gives the pin map by edge and layer, the supply pins and the Liberty views' clock
# insertion delays of both levels.
.PHONY: handoff handoff-grade handoff-900mhz handoff-1ghz
handoff: handoff-900mhz handoff-1ghz

handoff-900mhz handoff-1ghz:
	@$(MAKE) --no-print-directory GRADE=$(@:handoff-%=%) handoff-grade

handoff-grade: $(HANDOFF_SOURCES) scripts/handoff_manifest.py scripts/handoff_figures.py
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@cp $(HANDOFF_SOURCES) $(HANDOFF_DIR)/
	@python3 scripts/handoff_figures.py --dir $(HANDOFF_DIR) --levels $(TOP) $(SLICE) \
	  --commit "$$(git describe --always --dirty --abbrev=7)" --out $(HANDOFF_DIR)/FIGURES.rst
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --grade $(GRADE) $(HANDOFF_FILES) FIGURES.rst

# The figures script on a small good set, then on three damaged ones: a pin off the edge, a view
# without its longest clock-tree arc and a missing view.
HANDOFF_FIGURES_CASES := tests/cases/handoff_figures
HANDOFF_FIGURES_FAULTS := $(BUILD)/checks/faults/handoff_figures

.PHONY: handoff-figures-fails
handoff-figures-fails:
	@rm -rf $(HANDOFF_FIGURES_FAULTS) && mkdir -p $(HANDOFF_FIGURES_FAULTS)
	@set -e; for case in good off_edge no_max_arc missing; do \
	  dir=$(HANDOFF_FIGURES_FAULTS)/$$case; mkdir -p $$dir; \
	  cp $(HANDOFF_FIGURES_CASES)/good.lef $$dir/$(TOP).lef; \
	  for corner in SS TT FF; do cp $(HANDOFF_FIGURES_CASES)/good.lib $$dir/$(TOP)_$$corner.lib; done; \
	done; \
	cp $(HANDOFF_FIGURES_CASES)/off_edge.lef $(HANDOFF_FIGURES_FAULTS)/off_edge/$(TOP).lef; \
	cp $(HANDOFF_FIGURES_CASES)/no_max_arc.lib $(HANDOFF_FIGURES_FAULTS)/no_max_arc/$(TOP)_TT.lib; \
	rm $(HANDOFF_FIGURES_FAULTS)/missing/$(TOP)_FF.lib
	@python3 scripts/handoff_figures.py --dir $(HANDOFF_FIGURES_FAULTS)/good --levels $(TOP) \
	  --out $(HANDOFF_FIGURES_FAULTS)/good/FIGURES.rst > $(HANDOFF_FIGURES_FAULTS)/good.log 2>&1 \
	  || { cat $(HANDOFF_FIGURES_FAULTS)/good.log; echo "handoff-figures-fails: FAIL on the good set"; exit 1; }
	@for fault in "off_edge:signal pin tr0_rsp_valid does not lie on exactly one edge" \
	  "no_max_arc:clock pin clk lacks a min or a max clock tree arc" "missing:FAIL no "; do \
	  case=$${fault%%:*}; message=$${fault#*:}; \
	  if python3 scripts/handoff_figures.py --dir $(HANDOFF_FIGURES_FAULTS)/$$case --levels $(TOP) \
	    --out $(HANDOFF_FIGURES_FAULTS)/$$case/FIGURES.rst > $(HANDOFF_FIGURES_FAULTS)/$$case.log 2>&1; then \
	    echo "handoff-figures-fails: FAIL the $$case set passed"; exit 1; fi; \
	  grep -q -- "$$message" $(HANDOFF_FIGURES_FAULTS)/$$case.log \
	    || { cat $(HANDOFF_FIGURES_FAULTS)/$$case.log; echo "handoff-figures-fails: FAIL no '$$message' for $$case"; exit 1; }; \
	  test ! -e $(HANDOFF_FIGURES_FAULTS)/$$case/FIGURES.rst \
	    || { echo "handoff-figures-fails: FAIL the $$case set left a page"; exit 1; }; \
	  echo "handoff-figures-fails: $$case failed as expected: $$(grep -m1 FAIL $(HANDOFF_FIGURES_FAULTS)/$$case.log)"; \
	done
	@echo "handoff-figures-fails: PASS on the good set, FAIL on each of 3 damaged sets"

# Read the set as chip integration does: the abstracts against their timing models, then the set
# timed flat in each mode at the slow, typical and fast corners, from the hand-off files and the kit
# alone. Three sessions run at a time.
HANDOFF_READ_DIR := $(BUILD)/handoff_read

.PHONY: handoff-read handoff-read-grade handoff-read-900mhz handoff-read-1ghz
handoff-read: handoff-read-900mhz handoff-read-1ghz

handoff-read-900mhz handoff-read-1ghz:
	@$(MAKE) --no-print-directory GRADE=$(@:handoff-read-%=%) handoff-read-grade

handoff-read-grade:
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "handoff_read: FAIL no $(HANDOFF_DIR)/MANIFEST, run make handoff"; exit 1; }
	@mkdir -p $(HANDOFF_READ_DIR)
	@echo "handoff_read: abstracts, log in $(HANDOFF_READ_DIR)/abstracts.log"
	@set -o pipefail; HANDOFF=$(HANDOFF_DIR) HANDOFF_KIT_LEFS="$(KIT_LEFS)" \
	  openroad -threads 1 -no_splash -exit scripts/read_handoff_abstracts.tcl 2>&1 \
	  | tee $(HANDOFF_READ_DIR)/abstracts.log | grep -E "^handoff_read|Error"
	@failed=""; for mode in func shift; do \
	  for corner in SS TT FF; do \
	    libs="$(KIT_LIBS_SS)"; [ $$corner = TT ] && libs="$(KIT_LIBS_TT)"; [ $$corner = FF ] && libs="$(KIT_LIBS_FF)"; \
	    echo "handoff_read: session $$mode $$corner, log in $(HANDOFF_READ_DIR)/$$mode.$$corner.log"; \
	    rm -f $(HANDOFF_READ_DIR)/$$mode.$$corner.status; \
	    ( HANDOFF=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" \
	      HANDOFF_REPORT=$(HANDOFF_READ_DIR)/$$mode.$$corner.paths.rpt \
	      sta -threads 1 -no_splash -exit scripts/read_handoff.tcl > $(HANDOFF_READ_DIR)/$$mode.$$corner.log 2>&1; \
	      echo $$? > $(HANDOFF_READ_DIR)/$$mode.$$corner.status ) & \
	  done; wait; \
	done; \
	for mode in func shift; do for corner in SS TT FF; do \
	  grep -E "^(handoff_read|FIGURE)|Error" $(HANDOFF_READ_DIR)/$$mode.$$corner.log; \
	  [ "$$(cat $(HANDOFF_READ_DIR)/$$mode.$$corner.status 2>/dev/null)" = 0 ] || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "handoff_read: FAIL in$$failed"; exit 1; fi; echo "handoff_read: PASS"
