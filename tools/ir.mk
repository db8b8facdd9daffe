# Static IR drop of the top's grid with each partition's current spread along its supply pins
# (scripts/ir_spread.tcl, run by laypnr), against the top's 1% share of the drop. It is a second
# reading beside the sign-off IR check of the top, which takes each partition's current in at
# the middle of each of its supply pin straps.
#
# The partition's power is that of its own sign-off run (figure power_mw), as the sign-off
# check takes it. The top's own cells switch as in the workload run of the final netlists
# (scripts/workload_vcd.py, which Poppy runs); IR_VCD=none sets IR_ACTIVITY on every net
# instead, the vectorless case, whose clock gates all run open.
#
# make ir-check-b runs it on the revision B layouts, with the partition's ECO views and run and
# the workload at revision B's period, as its sign-off configuration sets it.

IR_FEED_PITCH ?= 5.4
IR_ACTIVITY ?= 0.2
IR_LIMIT_PCT ?= 1.0
IR_VCD ?= workload
IR_DIR ?= build/ir
IR_PART_LEF ?= build/mfib_part/views/mfib_part.lef
IR_TOP_DEF ?= build/mfib/final.def
IR_TOP_SPEF ?= $(mfib_RESULTS)/6_final.spef
IR_PART_LIB ?= build/mfib_part/views/mfib_part_TT.lib
IR_PART_REPORT ?= build/signoff/mfib_part/report.json
IR_TOP_NETLIST ?= $(mfib_RESULTS)/6_final.v
IR_PART_NETLIST ?= $(mfib_part_RESULTS)/6_final.v
IR_WORKLOAD_ARGS ?=
IR_CLK_PERIOD ?=

.PHONY: ir-check ir-check-b
ir-check: scripts/ir_spread.tcl scripts/workload_vcd.py tools/workload_vcd.sh
	rm -rf $(IR_DIR)
	mkdir -p $(IR_DIR)
	part_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(IR_PART_REPORT)) \
	  || { echo "FAIL IR drop: no partition power in $(IR_PART_REPORT)"; exit 1; }; \
	vcd=; scope=; begin_time=0; end_time=0; \
	if [ "$(IR_VCD)" = workload ]; then \
	  python3 scripts/workload_vcd.py --top-netlist $(IR_TOP_NETLIST) --part-netlist $(IR_PART_NETLIST) \
	    --work $(IR_DIR)/workload $(IR_WORKLOAD_ARGS) > $(IR_DIR)/workload.log 2>&1 \
	    || { tail -n 5 $(IR_DIR)/workload.log; echo "FAIL IR drop: no workload dump"; exit 1; }; \
	  eval "$$(sed -n 's/^WORKLOAD_VCD //p' $(IR_DIR)/workload.log)"; \
	  vcd=$$file; \
	  [ -n "$$vcd" ] || { echo "FAIL IR drop: no WORKLOAD_VCD line in $(IR_DIR)/workload.log"; exit 1; }; \
	  grep -E "^dump:" $(IR_DIR)/workload.log; \
	elif [ "$(IR_VCD)" != none ]; then \
	  echo "FAIL IR drop: IR_VCD is '$(IR_VCD)', where workload or none belongs"; exit 1; \
	fi; \
	TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef PLATFORM_RC=$(ASAP7)/setRC.tcl \
	  LEFS="$(CELL_LEFS) $(ASAP7)/lef/fakeram7_2048x39.lef" PART_LEF=$(IR_PART_LEF) \
	  DEF=$(IR_TOP_DEF) SPEF=$(IR_TOP_SPEF) SDC=constraints/mfib_func.sdc \
	  LIBS="$(TYPICAL_LIBS) $(ASAP7)/lib/NLDM/fakeram7_2048x39.lib $(IR_PART_LIB)" \
	  PART_MW=$$part_mw MACRO_MW="fakeram7_2048x39 3.0" ACTIVITY=$(IR_ACTIVITY) FEED_PITCH=$(IR_FEED_PITCH) \
	  VCD="$$vcd" VCD_SCOPE="$$scope" VCD_BEGIN=$$begin_time VCD_END=$$end_time \
	  CLK_PERIOD=$(IR_CLK_PERIOD) VOLTS=0.7 NETS="VDD VSS" LIMIT_PCT=$(IR_LIMIT_PCT) WORK=$(IR_DIR) \
	  $(LAYPNR) -exit -threads $(ECO_THREADS) scripts/ir_spread.tcl > $(IR_DIR)/ir.log 2>&1; status=$$?; \
	echo "partition power $$part_mw mW"; \
	grep -E "^(activity|clock|VDD|VSS|PASS|FAIL)" $(IR_DIR)/ir.log || tail -n 5 $(IR_DIR)/ir.log; \
	grep -qE "^(PASS|FAIL) IR drop" $(IR_DIR)/ir.log || { echo "FAIL IR drop: no verdict"; exit 1; }; \
	exit $$status

ir-check-b:
	$(MAKE) --no-print-directory ir-check IR_DIR=build/ir_b IR_CLK_PERIOD=740.7 \
	  IR_PART_LEF=$(ECO_PART_VIEWS)/mfib_part.lef IR_PART_LIB=$(ECO_PART_VIEWS)/mfib_part_TT.lib \
	  IR_PART_REPORT=build/signoff/mfib_part_b/report.json IR_TOP_DEF=$(ECO_TOP_BUILD)/final.def \
	  IR_TOP_SPEF=$(mfib_ECO_RESULTS)/6_final.spef IR_TOP_NETLIST=$(mfib_ECO_RESULTS)/6_final.v \
	  IR_PART_NETLIST=$(mfib_part_ECO_RESULTS)/6_final.v IR_WORKLOAD_ARGS="--period-ns 0.7407"
