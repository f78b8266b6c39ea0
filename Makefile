BUILD ?= build
THREADS ?= 8
FINGERS ?= 8

RTL := $(shell cat rtl/files.f 2>/dev/null)
PDK_LIBS := $(PDK_ROOT)/sky130A/libs.ref

.PHONY: all ci cases-check early clean

all: place

include tools/tools.mk
include flow/flow.mk

# CHECKS
ci:
	BUILD=$(BUILD) scripts/ci.sh

cases-check:
	python3 model/gen_cases.py --check

early: $(BUILD)/pnr/3_place.odb
	signoff run signoff/rdfe.toml --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff_early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/sim
