# Auckland-IOTLB build

SHELL := /bin/bash
BUILD := build

.PHONY: all
all: sim

# tool commands, then the build stages
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
