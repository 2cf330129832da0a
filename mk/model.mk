# Murphi models

MODEL_DIR := $(BUILD)/model
MODEL_SRC := murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# second size of the message model: two PASIDs with an invalidation
MODEL_INV_SED := -e 's/^  PASIDS: 3;/  PASIDS: 2;/' -e 's/^  INVS: 0;/  INVS: 1;/'

# broken copies for model-faults, each must end in a counterexample
FAULT_HOLD_SED := -e 's/top_done\[s\]\[c\] & !hold\[c\]\[s\]/top_done[s][c]/'
FAULT_MERGE_SED := -e 's/ & missq\[s\]\[m\]\.access = req\[r\]\.access//'
FAULT_MASK_SED := -e 's/ & flush\[s\]\[c\] = F_IDLE endforall/ endforall/'
FAULT_CREDIT_SED := -e '/^    | rsp_credit_wire\[s\] > 0$$/d' -e '/^    | rsp_credit\[s\] < LANDING;$$/d' \
  -e 's/^  return SliceBusy(s)$$/  return SliceBusy(s);/'
FAULT_SWEEP_SED := -e 's/^    if wants_sweep & refused = 3 then$$/    if false then/'
FAULT_FLUSH_SED := -e 's/if !e.noinstall & !flush_mask\[e.ctx\] then/if !e.noinstall then/'

# $(call model_run,name,source,sed arguments,deadlock mode,expect pass or fail)
define model_run
	@echo "model: $(1) from $(2)"
	@sed -e '' $(3) $(MODEL_SRC)/$(2) > $(MODEL_DIR)/$(1).m
	@if [ -n "$(strip $(3))" ] && cmp -s $(MODEL_SRC)/$(2) $(MODEL_DIR)/$(1).m; then \
	  echo "model: $(1) patch matched nothing"; exit 1; fi
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(4) --pack-state off \
	  -o $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread 2> $(MODEL_DIR)/$(1).cc.log
	@rc=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || rc=$$?; \
	grep 'rules fired in' $(MODEL_DIR)/$(1).log | tail -1 | sed 's/^[[:space:]]*/model: $(1) /'; \
	if [ $$rc -eq 124 ]; then echo "model: $(1) did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$(5)" = pass ]; then \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    sed -n '/error trace/,/^$$/p' $(MODEL_DIR)/$(1).log | head -4; \
	    echo "model: $(1) FAILED, trace in $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	  echo "model: $(1) passed"; \
	else \
	  if [ $$rc -ne 1 ] || ! grep -q 'error trace' $(MODEL_DIR)/$(1).log; then \
	    echo "model: $(1) found no counterexample"; exit 1; fi; \
	  sed -n '/error trace for/{n;n;p;}' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*/model: $(1) failed as expected: /'; \
	fi
endef

.PHONY: model model-faults model-tool

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_DIR)

model: model-tool
	$(call model_run,messages,iotlb_messages.m,,stuck,pass)
	$(call model_run,messages_inv,iotlb_messages.m,$(MODEL_INV_SED),stuck,pass)
	$(call model_run,slice_pipe,iotlb_slice_pipe.m,,stuttering,pass)

model-faults: model-tool
	$(call model_run,fault_hold,iotlb_messages.m,$(FAULT_HOLD_SED),stuck,fail)
	$(call model_run,fault_merge,iotlb_messages.m,$(FAULT_MERGE_SED),stuck,fail)
	$(call model_run,fault_mask,iotlb_messages.m,$(FAULT_MASK_SED),stuck,fail)
	$(call model_run,fault_credit,iotlb_messages.m,$(FAULT_CREDIT_SED),stuck,fail)
	$(call model_run,fault_sweep,iotlb_slice_pipe.m,$(FAULT_SWEEP_SED),stuttering,fail)
	$(call model_run,fault_flush,iotlb_slice_pipe.m,$(FAULT_FLUSH_SED),stuttering,fail)
