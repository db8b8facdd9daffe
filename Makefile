SHELL := /bin/bash
.DELETE_ON_ERROR:

# A rule that names $(call content,FILE) runs again when the content of FILE changes, not its
# date, so that a new checkout or an identical rebuild starts nothing downstream. Its recipe
# takes the file as $(input).
content = $(patsubst %,build/stamps/%.sha,$(1))
input = $(patsubst build/stamps/%.sha,%,$<)
build/stamps/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@
.PHONY: FORCE

# install places of the layout flow and of the Python with KLayout's module on the build
# machine, where its environment does not name them
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE
ifeq ($(wildcard $(FLOW_HOME)/Makefile),)
$(error no layout flow at FLOW_HOME=$(FLOW_HOME))
endif

# Arrangement of the top's result macros (flow/floorplan.py --memories): row, release 1.1's, is the
# default; column and spine are the compact outlines of the record "Compact top outline".
TOP_MEMORIES ?= row

include tools/tools.mk

build/mfib/memories.txt: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_MEMORIES) | cmp -s - $@ 2>/dev/null || echo $(TOP_MEMORIES) > $@

SIGNOFF := signoff run -j 4

.PHONY: all synth-part synth-top layout-part layout-top floorplan-check bench bench-top bench-part mutants mutants-top mutants-part \
  early early-part early-top ci signoff own-checks xcheck xcheck-netlist enable-check scan-shift vt-share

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
# Every step runs in a make of its own, two at a time, with its log and result in build/ci. A step
# whose prerequisite step failed is not run and counts as failed, and no step runs past the budget.
CI_STEPS = mutants-top synth-part layout-part synth-top layout-top flow-gate-part equiv-part early-part \
  flow-gate-top equiv-top early-top floorplan-check bench-top bench-part mutants-part xcheck scan-shift \
  clock-report flat-timing vt-share enable-check eco-part eco-top
CI_BUDGET = 7200
ci_after_layout-part = synth-part
ci_after_layout-top = synth-top layout-part
ci_after_flow-gate-part = layout-part
ci_after_equiv-part = layout-part
ci_after_early-part = layout-part
ci_after_flow-gate-top = layout-top
ci_after_equiv-top = layout-top
ci_after_early-top = layout-top
ci_after_floorplan-check = layout-part layout-top
ci_after_scan-shift = layout-part layout-top floorplan-check
ci_after_clock-report = layout-part layout-top
ci_after_flat-timing = layout-part layout-top
ci_after_eco-part = layout-part
ci_after_eco-top = layout-top eco-part
ci_after_vt-share = layout-part layout-top

ci:
	rm -rf build/ci
	mkdir -p build/ci
	echo $$(( $$(date +%s) + $(CI_BUDGET) )) > build/ci/deadline
	$(MAKE) --no-print-directory -j 2 $(CI_STEPS:%=build/ci/%.result)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat build/ci/$$step.result)" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	echo "not in CI: the whole sign-off runs of both revisions, the own checks on revision B and the pictures (make signoff)"; \
	[ $$failed -eq 0 ]

$(foreach step,$(CI_STEPS),$(eval build/ci/$(step).result: $(ci_after_$(step):%=build/ci/%.result)))

build/ci/%.result:
	@start=$$(date +%s); result=; \
	for step in $(ci_after_$*); do \
	  if [ "$$(cat build/ci/$$step.result)" != pass ]; then result="not run, $$step failed"; fi; \
	done; \
	left=$$(( $$(cat build/ci/deadline) - start )); \
	if [ -z "$$result" ] && [ $$left -le 0 ]; then result="not run, out of time"; fi; \
	if [ -z "$$result" ]; then \
	  timeout $$left $(MAKE) --no-print-directory $* > build/ci/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then result=pass; elif [ $$status -eq 124 ]; then result="out of time"; else result="exit $$status"; fi; \
	fi; \
	echo "$$result" > $@; \
	if [ "$$result" = pass ]; then \
	  printf '%-5s %-16s %5d s\n' PASS $* $$(( $$(date +%s) - start )); \
	else \
	  printf '%-5s %-16s %5d s  %s, see build/ci/$*.log\n' FAIL $* $$(( $$(date +%s) - start )) "$$result"; \
	  if [ -f build/ci/$*.log ]; then { grep -E '^(FAIL|ERROR)' build/ci/$*.log | head -n 20; tail -n 5 build/ci/$*.log; } | cut -c 1-160 | sed 's/^/      /'; fi; \
	fi

# the project's own checks
own-checks: xcheck xcheck-netlist enable-check scan-shift clock-report flat-timing vt-share floorplan-check ir-check

xcheck:
	python3 scripts/xcheck.py

xcheck-netlist:
	python3 scripts/xcheck.py --netlist

enable-check:
	python3 scripts/enable_check.py

scan-shift: floorplan-check
	python3 scripts/scan_shift.py

vt-share:
	python3 scripts/vt_share.py build/mfib_part/final.def
	python3 scripts/vt_share.py build/mfib/final.def

# The own checks of revision B read its ECO layouts at its period and build none of them. The
# floorplan is frozen, so its chains are traced against the chain plan of revision A.
OWN_CHECKS_B_DIR ?= build
CHAIN_PLAN_PART ?= build/mfib_part/floorplan.json
CHAIN_PLAN_TOP ?= build/mfib/floorplan.json
.PHONY: own-checks-b vt-share-b clock-report-b flat-timing-b scan-shift-b xcheck-netlist-b
own-checks-b: vt-share-b clock-report-b flat-timing-b scan-shift-b xcheck-netlist-b ir-check-b

vt-share-b:
	python3 scripts/vt_share.py $(ECO_PART_BUILD)/final.def
	python3 scripts/vt_share.py $(ECO_TOP_BUILD)/final.def

clock-report-b flat-timing-b:
	$(MAKE) --no-print-directory $(@:-b=) CLOCK_PART_RESULTS=$(mfib_part_ECO_RESULTS) CLOCK_TOP_RESULTS=$(mfib_ECO_RESULTS) \
	  CLOCK_PERIOD=$(ECO_PERIOD) CLOCK_REPORT_DIR=$(OWN_CHECKS_B_DIR)/clock_b FLAT_TIMING_DIR=$(OWN_CHECKS_B_DIR)/flat_b \
	  FLAT_TIMING_KEY=flat_timing_b CLOCK_REPORT_KEY=clock_tree_b

scan-shift-b:
	python3 scripts/scan_shift.py --part-netlist $(mfib_part_ECO_RESULTS)/6_final.v --top-netlist $(mfib_ECO_RESULTS)/6_final.v \
	  --part-plan $(CHAIN_PLAN_PART) --part-def $(ECO_PART_BUILD)/final.def \
	  --top-plan $(CHAIN_PLAN_TOP) --top-def $(ECO_TOP_BUILD)/final.def --work $(OWN_CHECKS_B_DIR)/checks/scan_b

xcheck-netlist-b:
	python3 scripts/xcheck.py --netlist --part-netlist $(mfib_part_ECO_RESULTS)/6_final.v \
	  --top-netlist $(mfib_ECO_RESULTS)/6_final.v --work $(OWN_CHECKS_B_DIR)/checks/xcheck_b

# Whole sign-off of both revisions: every level is built, or kept where its inputs' content is
# unchanged, and each partition is judged ahead of its top on the same files, since the top's run
# needs its pass. Revision B is the ECO of revision A's routed layouts. A failing run does not
# stop the next one; the target fails at the end. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) all part-views pictures
	status=0; \
	$(SIGNOFF) signoff/mfib_part.toml $(SIGNOFF_FLAGS) --out build/signoff/mfib_part || status=1; \
	$(SIGNOFF) signoff/mfib.toml $(SIGNOFF_FLAGS) --out build/signoff/mfib || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-part eco-top || status=1; \
	$(SIGNOFF) signoff/mfib_part_b.toml $(SIGNOFF_FLAGS) --out build/signoff/mfib_part_b || status=1; \
	$(SIGNOFF) signoff/mfib_b.toml $(SIGNOFF_FLAGS) --out build/signoff/mfib_b || status=1; \
	$(MAKE) own-checks-b || status=1; \
	exit $$status
