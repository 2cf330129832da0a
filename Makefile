# Auckland-IOTLB build

SHELL := /bin/bash

# Speed grade. The 900 MHz grade builds in build/ and the 1 GHz grade in build/1ghz/, each with its
# own constraints and sign-off configurations, named with the grade's suffix.
GRADE ?= 900mhz
BUILD_ROOT := build
ifeq ($(GRADE),900mhz)
GRADE_SUFFIX :=
BUILD := $(BUILD_ROOT)
else ifeq ($(GRADE),1ghz)
GRADE_SUFFIX := _1ghz
BUILD := $(BUILD_ROOT)/1ghz
else
$(error GRADE must be 900mhz or 1ghz, not $(GRADE))
endif

.PHONY: all
all: sim

# tool commands, then the build stages
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
