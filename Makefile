# Auckland-IOTLB build

SHELL := /bin/bash

# Speed grade. The 900 MHz grade builds in build/ and the 1 GHz grade in build/1ghz/, each with its
# own constraints, design file and sign-off configurations, named with the grade's suffix. The bench
# runs at 1.111 ns unless told the period.
GRADE ?= 900mhz
BUILD_ROOT := build
ifeq ($(GRADE),900mhz)
GRADE_SUFFIX :=
BUILD := $(BUILD_ROOT)
TOP_DESIGN := design.json
BENCH_PERIOD :=
else ifeq ($(GRADE),1ghz)
GRADE_SUFFIX := _1ghz
BUILD := $(BUILD_ROOT)/1ghz
TOP_DESIGN := designs/iotlb_top_1ghz.json
BENCH_PERIOD := +period_ns=1.0
else
$(error GRADE must be 900mhz or 1ghz, not $(GRADE))
endif

.PHONY: all
all: sim

# tool commands, then the build stages
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
