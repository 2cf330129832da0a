# Continuous integration

.PHONY: ci
ci:
	bash scripts/ci.sh

# check the reference model's page tables against the committed vectors
.PHONY: model-selftest model-predict
model-selftest:
	python3 model/iotlb_model.py selftest

model-predict:
	python3 model/iotlb_model.py predict

# Early sign-off of the 1 GHz grade's constraints in CI, on the placed layouts and slice views that
# the 900 MHz lane has built. Both grades place the same RTL with the same scripts, so these hold
# the 1 GHz constraints to their limits without a second chain.
CI_EARLY_SLICE_DEF := $(BUILD_ROOT)/iotlb_slice/4_place.def
CI_EARLY_TOP_DEF := $(BUILD_ROOT)/iotlb_top/3_place.def
CI_EARLY_SLICE_VIEWS := $(BUILD_ROOT)/iotlb_slice/views

.PHONY: ci-early-1ghz-slice ci-early-1ghz-top
ci-early-1ghz-slice:
	@test -f $(CI_EARLY_SLICE_DEF) || { echo "ci-early-1ghz-slice: FAIL no $(CI_EARLY_SLICE_DEF)"; exit 1; }
	signoff run signoff/iotlb_slice_1ghz.toml --early $(CI_EARLY_SLICE_DEF) --out $(BUILD_ROOT)/ci/slice-early-1ghz -j 4

ci-early-1ghz-top:
	@test -f $(CI_EARLY_TOP_DEF) || { echo "ci-early-1ghz-top: FAIL no $(CI_EARLY_TOP_DEF)"; exit 1; }
	signoff run signoff/iotlb_top_1ghz.toml --early $(CI_EARLY_TOP_DEF) -D slice=$(CI_EARLY_SLICE_VIEWS) \
	  --out $(BUILD_ROOT)/ci/top-early-1ghz -j 4
