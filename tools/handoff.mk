# hand-off views of both revisions and both levels, from the final layouts and views
HANDOFF_DIR = build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_THREADS := 4
HANDOFF_PYTHON ?= $(PYTHON_EXE)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LYT = $(ASAP7)/KLayout/asap7.lyt
HANDOFF_VOLTAGE_SS = 0.63
HANDOFF_VOLTAGE_TT = 0.70
HANDOFF_VOLTAGE_FF = 0.77

# The layouts and the partition's views are read, never built, here. Each is named by its absolute
# path, which no rule of the layout or ECO includes matches, so make takes it as it stands and a
# missing one stops the target.
handoff_input = $(abspath $(1))

# revisions
HANDOFF_PERIOD_a = 769.23
HANDOFF_PERIOD_b = $(ECO_PERIOD)
HANDOFF_BUILD_a_mfib_part = build/mfib_part
HANDOFF_BUILD_a_mfib = build/mfib
HANDOFF_BUILD_b_mfib_part = $(ECO_PART_BUILD)
HANDOFF_BUILD_b_mfib = $(ECO_TOP_BUILD)
HANDOFF_RESULTS_a_mfib_part = $(mfib_part_RESULTS)
HANDOFF_RESULTS_a_mfib = $(mfib_RESULTS)
HANDOFF_RESULTS_b_mfib_part = $(mfib_part_ECO_RESULTS)
HANDOFF_RESULTS_b_mfib = $(mfib_ECO_RESULTS)
HANDOFF_PART_VIEWS_a = build/mfib_part/views
HANDOFF_PART_VIEWS_b = $(ECO_PART_VIEWS)

# levels
# A view's inputs are all timed from clk but these: scan_clk, which the layout constraints hold at 0,
# and the hold check of rst_n, which the synchronizer takes at any time.
HANDOFF_MACRO_mfib_part = fakeram7_64x256
HANDOFF_MACRO_mfib = fakeram7_2048x39
HANDOFF_UNTIMED_mfib_part =
HANDOFF_UNTIMED_mfib = scan_clk
HANDOFF_HOLD_FREE_mfib_part =
HANDOFF_HOLD_FREE_mfib = rst_n

# bus ports and their budgets, at which a view is timed against its layout
HANDOFF_INPUTS_mfib_part = cmd_valid cmd_sel cmd_op[*] cmd_index[*] cmd_data[*]
HANDOFF_OUTPUTS_mfib_part = rtn_hit rtn_prio[*] rtn_id[*] rtn_err rtn_rd_data[*]
HANDOFF_SHARES_mfib_part = INPUT_SHARE=0.65 OUTPUT_SHARE=0.65
HANDOFF_INPUTS_mfib = req_valid req_data[*]
HANDOFF_OUTPUTS_mfib = rsp_valid rsp_data[*]
HANDOFF_SHARES_mfib = INPUT_SHARE=0.45 OUTPUT_SHARE=0.50
# The view is timed with the OCV and output load of the level's constraints, and must give the
# layout's port slacks within the tolerance, in ps.
HANDOFF_VIEW_TIMING = DERATE_EARLY=0.95 DERATE_LATE=1.05 LOAD=10 TOLERANCE=2

# revision, level, corner: the libraries of a view's session, and the settings of its port slacks
handoff_libs = $(CORNER_LIBS_$(3)) $(ASAP7)/lib/NLDM/$(HANDOFF_MACRO_$(2)).lib \
  $(if $(filter mfib,$(2)),$(HANDOFF_DIR)/$(1)/mfib_part/mfib_part_$(3).lib)
handoff_ports = PORT_SLACKS=$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_ports.txt WRAPPER=$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_wrapper.v \
  INPUTS="$(HANDOFF_INPUTS_$(2))" OUTPUTS="$(HANDOFF_OUTPUTS_$(2))" $(HANDOFF_SHARES_$(2)) PERIOD=$(HANDOFF_PERIOD_$(1))

# A Liberty view is read back by the timer against the ports of its layout, and then timed in a
# netlist of one instance against the port slacks of the layout: revision, level, corner.
define handoff_view_check
CLOCK=clk UNTIMED="$(HANDOFF_UNTIMED_$(2))" HOLD_FREE="$(HANDOFF_HOLD_FREE_$(2))" VOLTAGE=$(HANDOFF_VOLTAGE_$(3)) \
  LIBERTY=$@ DATABASE=$(call handoff_input,$(HANDOFF_RESULTS_$(1)_$(2))/6_final.odb) \
  $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/handoff_check.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_check.log 2>&1 \
  || { tail -n 3 $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_check.log; exit 1; }
grep '^PASS view' $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_check.log
LIBERTY=$@ DESIGN=$(2) $(call handoff_ports,$(1),$(2),$(3)) $(HANDOFF_VIEW_TIMING) \
  $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/handoff_check.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_timed.log 2>&1 \
  || { grep -E '^(FAIL|inputs|outputs)' $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_timed.log || tail -n 3 $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_timed.log; exit 1; }
grep -E '^(PASS|inputs|outputs)' $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_timed.log
endef

# revision, level, pin order of revision A for revision B
define handoff_level
$(1)_$(2)_HANDOFF = $(HANDOFF_DIR)/$(1)/$(2)
$(1)_$(2)_DEF = $(call handoff_input,$(HANDOFF_BUILD_$(1)_$(2))/final.def)
$(1)_$(2)_PINS = $(HANDOFF_DIR)/$(1)/$(2)/$(2)_pins.txt
$(1)_$(2)_CHECK_PINS = $(HANDOFF_PYTHON) scripts/pin_order.py check $(HANDOFF_DIR)/$(1)/$(2)/$(2)_pins.txt \
  --def $(call handoff_input,$(HANDOFF_BUILD_$(1)_$(2))/final.def)

# pin order, the same in both revisions
$$($(1)_$(2)_PINS): $$($(1)_$(2)_DEF) scripts/pin_order.py $(3)
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(HANDOFF_PYTHON) scripts/pin_order.py write $$($(1)_$(2)_DEF) $$@
	$$($(1)_$(2)_CHECK_PINS) $(if $(3),--same-as $(3))

# GDS, netlist and parasitics, copied from the layout and checked against the pin order
$$($(1)_$(2)_HANDOFF)/$(2).gds: $(call handoff_input,$(HANDOFF_BUILD_$(1)_$(2))/final.gds) $$($(1)_$(2)_PINS) \
  $(if $(filter mfib,$(2)),$(HANDOFF_DIR)/$(1)/mfib_part/mfib_part.gds)
	cp $$< $$@
	cmp $$< $$@
	$$($(1)_$(2)_CHECK_PINS) --gds $$@ --lyt $(HANDOFF_LYT) \
	  $(if $(filter mfib,$(2)),--block mfib_part=$(HANDOFF_DIR)/$(1)/mfib_part/mfib_part.gds)
$$($(1)_$(2)_HANDOFF)/$(2).v: $(call handoff_input,$(HANDOFF_RESULTS_$(1)_$(2))/6_final.v) $$($(1)_$(2)_PINS)
	cp $$< $$@
	cmp $$< $$@
	$$($(1)_$(2)_CHECK_PINS) --verilog $$@
# The extraction rules of the kit hold one RC model, so one SPEF serves every corner.
$$($(1)_$(2)_HANDOFF)/$(2).spef: $(call handoff_input,$(HANDOFF_RESULTS_$(1)_$(2))/6_final.spef) $$($(1)_$(2)_PINS)
	cp $$< $$@
	cmp $$< $$@
	$$($(1)_$(2)_CHECK_PINS) --spef $$@

# constraints of each mode: the committed file, and beside it the one to read, which sets the
# revision's period first; the timer reads it on the final netlist and must find every object
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)/constraints/$(2)_$(mode).sdc): \
  $(HANDOFF_DIR)/$(1)/$(2)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $$(@D)
	cp $$< $$@
	cmp $$< $$@
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc): \
  $(HANDOFF_DIR)/$(1)/$(2)/%.sdc: $(HANDOFF_DIR)/$(1)/$(2)/constraints/%.sdc $$($(1)_$(2)_HANDOFF)/$(2).v flow/handoff_check.tcl \
  $(if $(filter mfib,$(2)),$(HANDOFF_DIR)/$(1)/mfib_part/mfib_part_SS.lib)
	{ if [ $$* = $(2)_func ]; then echo "set ::clk_period $(HANDOFF_PERIOD_$(1))"; fi; \
	  echo "source [file join [file dirname [info script]] constraints $$*.sdc]"; } > $$@
	LIBS="$(call handoff_libs,$(1),$(2),SS)" NETLIST=$$($(1)_$(2)_HANDOFF)/$(2).v DESIGN=$(2) SDC=$$@ \
	  $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/handoff_check.tcl > $(HANDOFF_LOGS)/$(1)_$$*.log 2>&1 \
	  || { tail -n 3 $(HANDOFF_LOGS)/$(1)_$$*.log; exit 1; }
	! sed -n '/^reading constraints/,/^constraints read/p' $(HANDOFF_LOGS)/$(1)_$$*.log | grep -E 'WARNING|ERROR|Error'
	grep '^clocks' $(HANDOFF_LOGS)/$(1)_$$*.log

$(1)_$(2)_HANDOFF_FILES = $$($(1)_$(2)_PINS) $$(addprefix $$($(1)_$(2)_HANDOFF)/$(2),.gds .lef .v .spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc $(HANDOFF_DIR)/$(1)/$(2)/constraints/$(2)_$(mode).sdc)
endef

# the partition's LEF and Liberty views are those of its flow, copied and checked
define handoff_partition
$(HANDOFF_DIR)/$(1)/mfib_part/mfib_part.lef: $(call handoff_input,$(HANDOFF_PART_VIEWS_$(1))/mfib_part.lef) $$($(1)_mfib_part_PINS)
	cp $$< $$@
	cmp $$< $$@
	$$($(1)_mfib_part_CHECK_PINS) --lef $$@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/mfib_part/mfib_part_$(corner).lib): \
  $(HANDOFF_DIR)/$(1)/mfib_part/mfib_part_%.lib: $(call handoff_input,$(HANDOFF_PART_VIEWS_$(1)))/mfib_part_%.lib \
  $(call handoff_input,$(HANDOFF_RESULTS_$(1)_mfib_part)/6_final.odb) flow/handoff_views.tcl flow/handoff_check.tcl \
  constraints/mfib_part_flow.sdc constraints/mfib_part_func.sdc $$($(1)_mfib_part_PINS)
	cp $$< $$@
	cmp $$< $$@
	DATABASE=$(call handoff_input,$(HANDOFF_RESULTS_$(1)_mfib_part)/6_final.odb) LIBS="$$(call handoff_libs,$(1),mfib_part,$$*)" \
	  FLOW_SDC=$(abspath constraints/mfib_part_flow.sdc) PLATFORM_DIR=$(ASAP7) $$(call handoff_ports,$(1),mfib_part,$$*) \
	  $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/handoff_views.tcl > $(HANDOFF_LOGS)/$(1)_mfib_part_$$*.log 2>&1 \
	  || { tail -n 3 $(HANDOFF_LOGS)/$(1)_mfib_part_$$*.log; exit 1; }
	$$(call handoff_view_check,$(1),mfib_part,$$*)
endef

# The top's views are written like the partition's, one session a corner, from the layout
# constraints at the revision's period and without port drivers, over the revision's partition
# views. Its folder also holds those views, as the timing abstracts of its partitions.
define handoff_top
$(HANDOFF_DIR)/$(1)/mfib/mfib.lef: $(call handoff_input,$(HANDOFF_RESULTS_$(1)_mfib)/6_final.odb) flow/handoff_views.tcl $$($(1)_mfib_PINS)
	DATABASE=$$< LEF=$$@ LIBS= $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/handoff_views.tcl \
	  > $(HANDOFF_LOGS)/$(1)_mfib_lef.log 2>&1 || { tail -n 3 $(HANDOFF_LOGS)/$(1)_mfib_lef.log; exit 1; }
	$$($(1)_mfib_CHECK_PINS) --lef $$@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/mfib/mfib_$(corner).lib): \
  $(HANDOFF_DIR)/$(1)/mfib/mfib_%.lib: $(call handoff_input,$(HANDOFF_RESULTS_$(1)_mfib)/6_final.odb) \
  $(HANDOFF_DIR)/$(1)/mfib_part/mfib_part_%.lib flow/handoff_views.tcl flow/handoff_check.tcl \
  constraints/mfib_flow.sdc constraints/mfib_func.sdc $$($(1)_mfib_PINS)
	DATABASE=$$< LIBERTY=$$@ LIBS="$$(call handoff_libs,$(1),mfib,$$*)" FLOW_SDC=$(abspath constraints/mfib_flow.sdc) \
	  PLATFORM_DIR=$(ASAP7) $$(call handoff_ports,$(1),mfib,$$*) \
	  $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/handoff_views.tcl > $(HANDOFF_LOGS)/$(1)_mfib_$$*.log 2>&1 \
	  || { tail -n 3 $(HANDOFF_LOGS)/$(1)_mfib_$$*.log; exit 1; }
	$$(call handoff_view_check,$(1),mfib,$$*)

$(HANDOFF_DIR)/$(1)/mfib/abstracts/%: $(HANDOFF_DIR)/$(1)/mfib_part/%
	mkdir -p $$(@D)
	cp $$< $$@
	cmp $$< $$@
$(1)_mfib_HANDOFF_FILES += $(addprefix $(HANDOFF_DIR)/$(1)/mfib/abstracts/mfib_part,.lef $(HANDOFF_CORNERS:%=_%.lib))
endef

$(eval $(call handoff_level,a,mfib_part,))
$(eval $(call handoff_level,a,mfib,))
$(eval $(call handoff_level,b,mfib_part,$(HANDOFF_DIR)/a/mfib_part/mfib_part_pins.txt))
$(eval $(call handoff_level,b,mfib,$(HANDOFF_DIR)/a/mfib/mfib_pins.txt))
$(foreach revision,a b,$(eval $(call handoff_partition,$(revision))))
$(foreach revision,a b,$(eval $(call handoff_top,$(revision))))

HANDOFF_FILES = $(foreach revision,a b,$(foreach level,mfib_part mfib,$($(revision)_$(level)_HANDOFF_FILES)))

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && find a b -type f -printf '%12s  %p\n' | sort -k 2
