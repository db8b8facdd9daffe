# timing ECO of revision B, on copies of the routed revision A layouts
ECO_PERIOD = 740.7
ECO_ROUNDS ?= 3
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 2
ECO_LAYER_LENGTH ?= 20
ECO_SLVT_LIMIT = 32
ECO_SETUP_MOVES = {vt_swap size} {vt_swap size buffer}
ECO_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ECO_FILL_CELLS = $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_EQUIV_TIMEOUT = 1200
ECO_PYTHON ?= python3
# a round repeats exactly only at the same thread count
ECO_THREADS := 4

# frozen layouts, synthesized netlists and flow constraints of revision A, and the ECO folders
ECO_PART_FROZEN ?= $(mfib_part_RESULTS)
ECO_PART_SYNTH ?= $(PART_NETLIST)
ECO_PART_SDC ?= $(PART_SDC)
ECO_PART_BUILD ?= build/mfib_part_b
ECO_TOP_FROZEN ?= $(mfib_RESULTS)
ECO_TOP_SYNTH ?= $(TOP_NETLIST)
ECO_TOP_SDC ?= $(TOP_SDC)
ECO_TOP_BUILD ?= build/mfib_b
ECO_PART_VIEWS = $(ECO_PART_BUILD)/views

ECO_ROUND_NUMBERS = $(shell seq 1 $(ECO_ROUNDS))

# level: flow name, ECO folder, frozen results, synthesized netlist, constraints, macro, slow and
# fast views of the blocks, top routing layer, fastest horizontal and vertical layers, files that
# the round needs besides its database
define eco_level
$(1)_ECO_RESULTS = $(2)/orfs/results/asap7/$(1)/base
$(1)_ECO_SLOW_LIBS = $$(SLOW_LIBS) $$(ASAP7)/lib/NLDM/$(6).lib $(7)
$(1)_ECO_FAST_LIBS = $$(FAST_LIBS) $$(ASAP7)/lib/NLDM/$(6).lib $(8)
$(1)_ECO_ENV = PLATFORM_DIR=$$(ASAP7) FASTROUTE_TCL=$$(ASAP7)/fastroute.tcl \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(9) MIN_CLK_ROUTING_LAYER=M4 \
  SLOW_LIBS="$$($(1)_ECO_SLOW_LIBS)" FAST_LIBS="$$($(1)_ECO_FAST_LIBS)" \
  DONT_USE_CELLS='$$(ECO_DONT_USE)' FILL_CELLS='$$(ECO_FILL_CELLS)' \
  ECO_SDC=$(5) ECO_PERIOD=$$(ECO_PERIOD) ECO_REPAIR=tools/eco_repair.tcl ECO_SETUP_MOVES='$$(ECO_SETUP_MOVES)' \
  ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) ECO_SLVT_LIMIT=$$(ECO_SLVT_LIMIT) \
  ECO_FAST_LAYERS='$(10)' ECO_LAYER_LENGTH=$$(ECO_LAYER_LENGTH)

# The finishing steps of the flow run in a folder of their own, on the last round's database
# written as the filled one. The top takes the partition's revision B views and GDS. Its list of
# LEFs replaces the platform's, so it names the SLVT cells' LEF again: without it the GDS merge
# placed every flipped SLVT cell one row off (33,568 cells that LVS found out of place).
$(1)_ECO_ORFS = env -u MAKEFLAGS -u MAKELEVEL $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(CURDIR)/$(2)/orfs \
  OPENROAD_EXE=$$(LAYPNR) NUM_CORES=$$(ECO_THREADS) SDC_FILE=$$(abspath $(5)) \
  $$(if $(7),ADDITIONAL_LEFS='$$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $$(ASAP7)/lef/$(6).lef $$(abspath $$(ECO_PART_VIEWS))/mfib_part.lef' \
    ADDITIONAL_LIBS='$$(ASAP7)/lib/NLDM/$(6).lib $$(abspath $(7))' \
    SLOW_LIB_FILES='$$$$(WC_NLDM_LIB_FILES) $$(ASAP7)/lib/NLDM/$(6).lib $$(abspath $(7))' \
    FAST_LIB_FILES='$$$$(BC_NLDM_LIB_FILES) $$(ASAP7)/lib/NLDM/$(6).lib $$(abspath $(8))' \
    ADDITIONAL_GDS=$$(abspath $$(ECO_PART_BUILD))/final.gds)

# frozen copies
$(2)/frozen/6_final.odb: $(3)/6_final.odb $(4)
	mkdir -p $$(@D)
	cp $(3)/6_final.odb $(3)/6_final.def $(3)/6_final.v $$(@D)/
	cp $(4) $$(@D)/synth.v

# rounds, each with its equivalence against the frozen netlist
$$(foreach round,$$(ECO_ROUND_NUMBERS),$$(eval $$(call eco_round,$(1),$(2),$$(round),$(6),$(7),$(11))))

$$($(1)_ECO_RESULTS)/6_final.odb: $(2)/round_$$(ECO_ROUNDS)/eco.odb $(2)/round_$$(ECO_ROUNDS)/equiv/verdict.txt
	mkdir -p $$(@D)
	cp $(2)/round_$$(ECO_ROUNDS)/eco.odb $$(@D)/6_1_fill.odb
	cp $(2)/round_$$(ECO_ROUNDS)/eco.sdc $$(@D)/6_1_fill.sdc
	cp $(2)/round_$$(ECO_ROUNDS)/eco.sdc $$(@D)/6_final.sdc
	$$($(1)_ECO_ORFS) do-6_report
$$($(1)_ECO_RESULTS)/6_final.gds: $$($(1)_ECO_RESULTS)/6_final.odb $$(if $(7),$$(ECO_PART_BUILD)/final.gds)
	$$($(1)_ECO_ORFS) do-gds

$(2)/final.def: $$($(1)_ECO_RESULTS)/6_final.odb flow/write_def.tcl
	DATABASE=$$< DEF=$$@ $$(LAYPNR) -exit -threads $$(ECO_THREADS) flow/write_def.tcl > $(2)/final_def.log 2>&1
$(2)/final.gds: $$($(1)_ECO_RESULTS)/6_final.gds scripts/gds_without_stamps.py
	$$(PYTHON_EXE) scripts/gds_without_stamps.py $$< $$@

# changes over all rounds, SLVT share and the flow's own timing of the result
$(2)/changes.txt: $(2)/final.def $(2)/frozen/6_final.odb scripts/eco_changes.py
	$$(ECO_PYTHON) scripts/eco_changes.py $(2)/frozen/6_final.def $(2)/final.def > $$@ || { cat $$@; rm -f $$@; exit 1; }
	cat $$@
$(2)/vt_share.txt: $(2)/final.def scripts/vt_share.py
	$$(ECO_PYTHON) scripts/vt_share.py $(2)/final.def > $$@ || { cat $$@; rm -f $$@; exit 1; }
	tail -n 1 $$@
$(2)/final_timing.txt: $$($(1)_ECO_RESULTS)/6_final.odb flow/routed_timing.tcl
	rm -f $$@
	for corner in slow fast; do \
	  libs="$$($(1)_ECO_SLOW_LIBS)"; \
	  if [ $$$$corner = fast ]; then libs="$$($(1)_ECO_FAST_LIBS)"; fi; \
	  DATABASE=$$< FLOW_SDC=$$(abspath $(5)) PERIOD=$$(ECO_PERIOD) CORNER_NAME=$$$$corner LIBS="$$$$libs" \
	    PLATFORM_DIR=$$(ASAP7) $$(LAYPNR) -exit -threads $$(ECO_THREADS) flow/routed_timing.tcl \
	    > $(2)/final_timing_$$$$corner.log 2>&1 || exit 1; \
	  grep ' corner, period' $(2)/final_timing_$$$$corner.log >> $$@; \
	done
	cat $$@

$(1)_ECO_OUTPUTS = $(2)/final.def $(2)/final.gds $(2)/changes.txt $(2)/vt_share.txt $(2)/final_timing.txt \
  $$(foreach round,$$(ECO_ROUND_NUMBERS),$(2)/round_$$(round)/equiv/verdict.txt)
endef

# level, ECO folder, round, macro, slow view of the blocks, files that the round needs
define eco_round
$(2)_ROUND_$(3)_FROM = $(if $(filter 1,$(3)),$(2)/frozen/6_final,$(2)/round_$(shell expr $(3) - 1)/eco)

$(2)/round_$(3)/eco.odb: $$($(2)_ROUND_$(3)_FROM).odb $(2)/frozen/6_final.odb eco/round.tcl tools/eco_repair.tcl \
  scripts/eco_changes.py $(6) $(if $(filter 1,$(3)),,$(2)/round_$(shell expr $(3) - 1)/equiv/verdict.txt)
	mkdir -p $$(@D)
	left=$$$$($$(ECO_PYTHON) scripts/eco_changes.py --left $(2)/frozen/6_final.def $$($(2)_ROUND_$(3)_FROM).def) || exit 1; \
	ECO_INPUT=$$($(2)_ROUND_$(3)_FROM).odb ECO_OUTPUT=$$@ ECO_OUTPUT_SDC=$$(@D)/eco.sdc ECO_VERILOG=$$(@D)/eco.v \
	  ECO_DEF=$$(@D)/eco.def ECO_DRC=$$(@D)/drc.rpt ECO_CHANGES_LEFT=$$$$left $$($(1)_ECO_ENV) \
	  $$(LAYPNR) -exit -threads $$(ECO_THREADS) eco/round.tcl > $$(@D)/round.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $$(@D)/round.log; tail -n 5 $$(@D)/round.log; exit 1; }
	grep -E '^(before|after), |^repair: ' $$(@D)/round.log
	$$(ECO_PYTHON) scripts/eco_changes.py $(2)/frozen/6_final.def $$(@D)/eco.def > $$(@D)/changes.txt \
	  || { cat $$(@D)/changes.txt; rm -f $$@; exit 1; }
	$$(ECO_PYTHON) scripts/vt_share.py $$(@D)/eco.def > $$(@D)/vt_share.txt || { cat $$(@D)/vt_share.txt; rm -f $$@; exit 1; }
	tail -n 1 $$(@D)/changes.txt $$(@D)/vt_share.txt

# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below. Registers keep their names, so they are paired.
$(2)/round_$(3)/equiv/verdict.txt: $(2)/round_$(3)/eco.odb
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp $(2)/frozen/6_final.v $$(@D)/in/frozen.v
	cp $(2)/round_$(3)/eco.v $$(@D)/in/eco.v
	printf '%s\n' "input_paths: ['in/frozen.v', 'in/eco.v']" "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	  "liberty_files:" $$(foreach lib,$$(SLOW_LIBS) $$(ASAP7)/lib/NLDM/$(4).lib $(5),"  - '$$(abspath $$(lib))'") \
	  "registers: paired" "clock: [$$(if $(5),'clk'$$(comma) 'scan_clk','clk')]" $$(if $(5),"control_rule: off") \
	  "threads: $$(ECO_THREADS)" "budget_wall_s: 900" "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $$(@D)/job.yaml
	(cd $$$$(realpath $$(@D)) && timeout $$(ECO_EQUIV_TIMEOUT) eqcheck --config job.yaml > eqcheck.out 2>&1) \
	  || { tail -n 20 $$(@D)/eqcheck.out; exit 1; }
	grep -h 'Verdict: EQUIVALENT' $$(@D)/eqcheck.out > $$@
	cat $$@
endef

comma = ,

$(eval $(call eco_level,mfib_part,$(ECO_PART_BUILD),$(ECO_PART_FROZEN),$(ECO_PART_SYNTH),$(ECO_PART_SDC),fakeram7_64x256,,,M6,M6 M5,))
$(eval $(call eco_level,mfib,$(ECO_TOP_BUILD),$(ECO_TOP_FROZEN),$(ECO_TOP_SYNTH),$(ECO_TOP_SDC),fakeram7_2048x39,  $(ECO_PART_VIEWS)/mfib_part_SS.lib,$(ECO_PART_VIEWS)/mfib_part_FF.lib,M7,M6 M7,  $(ECO_PART_VIEWS)/mfib_part_SS.lib $(ECO_PART_VIEWS)/mfib_part_FF.lib))

# partition views for the top, one session a corner, at the revision B period
$(ECO_PART_VIEWS)/mfib_part.lef: $(mfib_part_ECO_RESULTS)/6_final.odb flow/write_views.tcl eco/views.tcl
	mkdir -p $(@D)
	DATABASE=$< LEF=$@ LIBS="$(SLOW_LIBS) $(ASAP7)/lib/NLDM/fakeram7_64x256.lib" FLOW_SDC=$(abspath $(ECO_PART_SDC)) \
	  CLOCK_TREE=1 ECO_PERIOD=$(ECO_PERIOD) PLATFORM_DIR=$(ASAP7) \
	  $(LAYPNR) -exit -threads $(ECO_THREADS) eco/views.tcl > $(ECO_PART_VIEWS)/lef.log 2>&1
$(ECO_PART_VIEWS)/mfib_part_%.lib: $(mfib_part_ECO_RESULTS)/6_final.odb flow/write_views.tcl eco/views.tcl
	mkdir -p $(@D)
	DATABASE=$< LIBERTY=$@ LIBS="$(CORNER_LIBS_$*) $(ASAP7)/lib/NLDM/fakeram7_64x256.lib" FLOW_SDC=$(abspath $(ECO_PART_SDC)) \
	  CLOCK_TREE=1 ECO_PERIOD=$(ECO_PERIOD) PLATFORM_DIR=$(ASAP7) \
	  $(LAYPNR) -exit -threads $(ECO_THREADS) eco/views.tcl > $(ECO_PART_VIEWS)/$*.log 2>&1

ECO_PART_VIEW_FILES = $(ECO_PART_VIEWS)/mfib_part.lef $(foreach corner,SS TT FF,$(ECO_PART_VIEWS)/mfib_part_$(corner).lib)

.PHONY: eco-part eco-top eco-signoff-part eco-signoff-top
eco-part: $(mfib_part_ECO_OUTPUTS) $(ECO_PART_VIEW_FILES)
	cat $(ECO_PART_BUILD)/final_timing.txt $(ECO_PART_BUILD)/changes.txt
	tail -n 1 $(ECO_PART_BUILD)/vt_share.txt
eco-top: $(mfib_ECO_OUTPUTS)
	cat $(ECO_TOP_BUILD)/final_timing.txt $(ECO_TOP_BUILD)/changes.txt
	tail -n 1 $(ECO_TOP_BUILD)/vt_share.txt

# whole sign-off of revision B, the partition first, since the top's run needs its pass
ECO_SIGNOFF ?= signoff run -j 4
eco-signoff-part: eco-part
	$(ECO_SIGNOFF) signoff/mfib_part_b.toml --out build/signoff/mfib_part_b
eco-signoff-top: eco-top
	$(ECO_SIGNOFF) signoff/mfib_b.toml --out build/signoff/mfib_b
