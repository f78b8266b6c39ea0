BUILD ?= build
THREADS ?= 8
FINGERS ?= 8

RTL := $(shell cat rtl/files.f 2>/dev/null)
PDK_LIBS := $(PDK_ROOT)/sky130A/libs.ref

.PHONY: all ci sim cases-check synth floorplan place eq early check-floorplan signoff clean

all: place

include tools/tools.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/sim
