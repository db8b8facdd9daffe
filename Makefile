SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

SIGNOFF := signoff run -j 4

.PHONY: all synth-part synth-top layout-part layout-top floorplan-check bench bench-top bench-part mutants mutants-top mutants-part \
  early early-part early-top ci ci-steps signoff

all: synth-part synth-top layout-part layout-top

# synthesis
synth-part: $(SYNTH_PART)
synth-top: $(SYNTH_TOP)

# layout, floorplan check
# The layout rules name the prerequisites of layout-part and layout-top. Without them both
# targets fail, rather than pass with nothing done.
ifeq ($(wildcard tools/layout.mk),)
layout-part layout-top:
	@echo "no layout rules in tools/" >&2
	@exit 1
endif

floorplan-check: build/mfib_part/floorplan_check.txt build/mfib/floorplan_check.txt

# testbench and mutants
bench: bench-top bench-part

bench-top:
	$(SIGNOFF) signoff/mfib.toml --only lock,design,bench --out build/signoff/bench-top

bench-part:
	$(SIGNOFF) signoff/mfib_part.toml --only lock,design,bench --out build/signoff/bench-part

mutants: mutants-top mutants-part

mutants-top:
	$(SIGNOFF) signoff/mfib.toml --only mutants --out build/signoff/mutants-top

mutants-part:
	$(SIGNOFF) signoff/mfib_part.toml --only mutants --out build/signoff/mutants-part

# early sign-off on the placed design
EARLY_PART ?= build/mfib_part/placed.def
EARLY_TOP ?= build/mfib/placed.def

early: early-part early-top

early-part: $(EARLY_PART)
	$(SIGNOFF) signoff/mfib_part.toml --early $(EARLY_PART) --out build/signoff/mfib_part.early

early-top: $(EARLY_TOP)
	$(SIGNOFF) signoff/mfib.toml --early $(EARLY_TOP) --out build/signoff/mfib.early

# continuous integration
# Steps that do not depend on a failed one still run, so a layout that stops early leaves the
# rest of the report, and the run fails at the end.
ci:
	$(MAKE) -k ci-steps

ci-steps: bench synth-part synth-top layout-part layout-top early floorplan-check

# full sign-off, with every level rebuilt
signoff:
	$(MAKE) -B all
	$(SIGNOFF) signoff/mfib_part.toml
	$(SIGNOFF) signoff/mfib.toml
