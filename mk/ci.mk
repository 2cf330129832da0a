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
