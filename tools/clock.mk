# flat clock tree of the final layouts, one session a corner; the limits are the specification's
CLOCK_INSERTION_LIMIT ?= 640
CLOCK_SKEW_LIMIT ?= 120
CLOCK_CORNERS = SS FF
CLOCK_MACROS = fakeram7_*
CLOCK_DRIVER = BUFx4_ASAP7_75t_L

# revision A unless a caller names other layouts, folders, period or pending row
CLOCK_PART_RESULTS ?= $(mfib_part_RESULTS)
CLOCK_TOP_RESULTS ?= $(mfib_RESULTS)
CLOCK_REPORT_DIR ?= build/clock
FLAT_TIMING_DIR ?= build/flat
FLAT_TIMING_KEY ?= flat_timing
CLOCK_REPORT_KEY ?= clock_tree
CLOCK_PERIOD ?=
clock_period_env = $(if $(CLOCK_PERIOD),PERIOD=$(CLOCK_PERIOD) )

.PHONY: clock-report
clock-report: scripts/clock_tree_report.tcl
	mkdir -p $(CLOCK_REPORT_DIR)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  libs="$(SLOW_LIBS)"; \
	  if [ $$corner = FF ]; then libs="$(FAST_LIBS)"; fi; \
	  $(clock_period_env)CORNER=$$corner LIBS="$$libs $(ASAP7)/lib/NLDM/fakeram7_64x256.lib $(ASAP7)/lib/NLDM/fakeram7_2048x39.lib" \
	    TOP_NETLIST=$(CLOCK_TOP_RESULTS)/6_final.v TOP_SPEF=$(CLOCK_TOP_RESULTS)/6_final.spef \
	    PART_NETLIST=$(CLOCK_PART_RESULTS)/6_final.v PART_SPEF=$(CLOCK_PART_RESULTS)/6_final.spef \
	    PART_DESIGN=mfib_part MACROS='$(CLOCK_MACROS)' DRIVER=$(CLOCK_DRIVER) \
	    INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    $(LAYPNR) -exit -threads $(LAYOUT_THREADS) scripts/clock_tree_report.tcl > $(CLOCK_REPORT_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E "^(corner|$$corner|PASS|FAIL)" $(CLOCK_REPORT_DIR)/$$corner.log || tail -n 5 $(CLOCK_REPORT_DIR)/$$corner.log; \
	done; \
	if grep -q '^$(CLOCK_REPORT_KEY) ' signoff/pending; then \
	  for corner in $(CLOCK_CORNERS); do \
	    grep -qE "^(PASS|FAIL) clock tree: $$corner" $(CLOCK_REPORT_DIR)/$$corner.log || { echo "FAIL clock tree: no verdict at $$corner"; exit 1; }; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "PENDING clock tree: listed in signoff/pending"; exit 0; fi; \
	  echo "FAIL clock tree: signoff/pending lists $(CLOCK_REPORT_KEY), which passes"; exit 1; \
	fi; \
	exit $$status

# flat timing of both final layouts, one session a mode and corner
.PHONY: flat-timing
flat-timing: scripts/flat_timing.tcl scripts/flat_design.tcl
	mkdir -p $(FLAT_TIMING_DIR)
	status=0; \
	for mode in func shift; do \
	  for corner in $(CLOCK_CORNERS); do \
	    libs="$(SLOW_LIBS)"; \
	    if [ $$corner = FF ]; then libs="$(FAST_LIBS)"; fi; \
	    $(clock_period_env)MODE=$$mode CORNER=$$corner SDC=constraints/mfib_$$mode.sdc PART_SDC=constraints/mfib_part_$$mode.sdc \
	      LIBS="$$libs $(ASAP7)/lib/NLDM/fakeram7_64x256.lib $(ASAP7)/lib/NLDM/fakeram7_2048x39.lib" \
	      TOP_NETLIST=$(CLOCK_TOP_RESULTS)/6_final.v TOP_SPEF=$(CLOCK_TOP_RESULTS)/6_final.spef \
	      PART_NETLIST=$(CLOCK_PART_RESULTS)/6_final.v PART_SPEF=$(CLOCK_PART_RESULTS)/6_final.spef PART_DESIGN=mfib_part \
	      $(LAYPNR) -exit -threads $(LAYOUT_THREADS) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E "^($$mode|PASS|FAIL)" $(FLAT_TIMING_DIR)/$$mode.$$corner.log || tail -n 5 $(FLAT_TIMING_DIR)/$$mode.$$corner.log; \
	  done; \
	done; \
	if grep -q '^$(FLAT_TIMING_KEY) ' signoff/pending; then \
	  if [ $$status -ne 0 ]; then echo "PENDING flat timing: listed in signoff/pending"; exit 0; fi; \
	  echo "FAIL flat timing: signoff/pending lists $(FLAT_TIMING_KEY), which passes"; exit 1; \
	fi; \
	exit $$status
