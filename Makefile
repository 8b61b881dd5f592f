# xpic_cru build

SHELL := /bin/bash
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# Leave TAPS empty to build the RTL's default
TAPS ?=

.PHONY: all early

all: synth

include tools/synth.mk
-include tools/layout.mk

# Hold the constraints to the locked limits on the latest netlist or layout
EARLY_INPUT ?= $(SYNTH_NETLIST)
early: $(EARLY_INPUT)
	signoff run signoff/xpic_cru.toml --early $(EARLY_INPUT)
