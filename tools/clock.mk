# flat clock tree of the final layouts, one session a corner; the limits are the specification's
CLOCK_INSERTION_LIMIT ?= 640
CLOCK_SKEW_LIMIT ?= 120
CLOCK_CORNERS = SS FF
CLOCK_MACROS = fakeram7_*
CLOCK_DRIVER = BUFx4_ASAP7_75t_L

.PHONY: clock-report
clock-report: scripts/clock_tree_report.tcl
	mkdir -p build/clock
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  libs="$(SLOW_LIBS)"; \
	  if [ $$corner = FF ]; then libs="$(FAST_LIBS)"; fi; \
	  CORNER=$$corner LIBS="$$libs $(ASAP7)/lib/NLDM/fakeram7_64x256.lib $(ASAP7)/lib/NLDM/fakeram7_2048x39.lib" \
	    TOP_NETLIST=$(mfib_RESULTS)/6_final.v TOP_SPEF=$(mfib_RESULTS)/6_final.spef \
	    PART_NETLIST=$(mfib_part_RESULTS)/6_final.v PART_SPEF=$(mfib_part_RESULTS)/6_final.spef \
	    PART_DESIGN=mfib_part MACROS='$(CLOCK_MACROS)' DRIVER=$(CLOCK_DRIVER) \
	    INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    $(LAYPNR) -exit -threads $(LAYOUT_THREADS) scripts/clock_tree_report.tcl > build/clock/$$corner.log 2>&1 || status=1; \
	  grep -E "^(corner|$$corner|PASS|FAIL)" build/clock/$$corner.log || tail -n 5 build/clock/$$corner.log; \
	done; \
	exit $$status

# flat timing of both final layouts, one session a mode and corner
.PHONY: flat-timing
flat-timing: scripts/flat_timing.tcl scripts/flat_design.tcl
	mkdir -p build/flat
	status=0; \
	for mode in func shift; do \
	  for corner in $(CLOCK_CORNERS); do \
	    libs="$(SLOW_LIBS)"; \
	    if [ $$corner = FF ]; then libs="$(FAST_LIBS)"; fi; \
	    MODE=$$mode CORNER=$$corner SDC=constraints/mfib_$$mode.sdc \
	      LIBS="$$libs $(ASAP7)/lib/NLDM/fakeram7_64x256.lib $(ASAP7)/lib/NLDM/fakeram7_2048x39.lib" \
	      TOP_NETLIST=$(mfib_RESULTS)/6_final.v TOP_SPEF=$(mfib_RESULTS)/6_final.spef \
	      PART_NETLIST=$(mfib_part_RESULTS)/6_final.v PART_SPEF=$(mfib_part_RESULTS)/6_final.spef PART_DESIGN=mfib_part \
	      $(LAYPNR) -exit -threads $(LAYOUT_THREADS) scripts/flat_timing.tcl > build/flat/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E "^($$mode|PASS|FAIL)" build/flat/$$mode.$$corner.log || tail -n 5 build/flat/$$mode.$$corner.log; \
	  done; \
	done; \
	if grep -q '^flat_timing ' signoff/pending; then \
	  if [ $$status -ne 0 ]; then echo "PENDING flat timing: listed in signoff/pending"; exit 0; fi; \
	  echo "FAIL flat timing: signoff/pending lists flat_timing, which passes"; exit 1; \
	fi; \
	exit $$status
