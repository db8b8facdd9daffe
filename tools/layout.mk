LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
# a layout repeats exactly only at the same thread count
LAYOUT_THREADS := 8
LAYOUT_PYTHON ?= python3
ASAP7 = $(FLOW_HOME)/platforms/asap7

PART_NETLIST ?= $(or $(SYNTH_PART),build/mfib_part/synth.v)
PART_SDC ?= constraints/mfib_part_flow.sdc
TOP_NETLIST ?= $(or $(SYNTH_TOP),build/mfib/synth.v)
TOP_SDC ?= constraints/mfib_flow.sdc

PLACED_PERIODS = 769.2 740.7
CELL_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLOW_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
FAST_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))
TYPICAL_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

# stages of the flow, each restarted from its own saved database
FLOOR_STEPS = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STEPS = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
ROUTE_STEPS = 4_1_cts 5_1_grt 5_2_route 5_2_route_repair 5_3_fillcell

# level, netlist, sdc, memory macro, floorplan arguments
define layout_level
$(1)_BUILD = build/$(1)
$(1)_RESULTS = build/$(1)/orfs/results/asap7/$(1)/base
$(1)_ORFS = env -u MAKEFLAGS -u MAKELEVEL $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(CURDIR)/build/$(1)/orfs \
  OPENROAD_EXE=$$(LAYPNR) NUM_CORES=$$(LAYOUT_THREADS) SDC_FILE=$$(abspath $(3))
$(1)_MEMORY_LEF = $$(ASAP7)/lef/$(4).lef
# every stage reads the level's settings, constraints and floorplan plan
$(1)_SETTINGS = flow/$(1)/config.mk $(3) $(3:_flow.sdc=_func.sdc) $$($(1)_VIEWS) build/$(1)/floorplan.tcl

build/$(1)/floorplan.mk: $$(call content,$(2) flow/floorplan.py $(5))
	mkdir -p build/$(1)
	$$(LAYOUT_PYTHON) flow/floorplan.py $(6) $(2) build/$(1) --top $(1) $(7) \
	  --lef '$$(ASAP7)/lef/asap7sc7p5t_28_*_1x_220121a.lef' --lef $$($(1)_MEMORY_LEF) > build/$(1)/floorplan.log \
	  || { cat build/$(1)/floorplan.log; exit 1; }
	cat build/$(1)/floorplan.log

$$($(1)_RESULTS)/1_synth.odb: $$(call content,$(2) $$($(1)_SETTINGS))
	mkdir -p $$($(1)_RESULTS)
	cp $(2) $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $$(abspath $(3))" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth

$$($(1)_RESULTS)/2_1_floorplan.odb: $$(call content,$$($(1)_RESULTS)/1_synth.odb build/$(1)/floorplan.mk flow/pins.tcl flow/scan_swap.tcl $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-2_1_floorplan
$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$(call content,$$($(1)_RESULTS)/2_1_floorplan.odb flow/macro_place.tcl flow/blockages.tcl $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-2_2_floorplan_macro
$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$(call content,$$($(1)_RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-2_3_floorplan_tapcell
$$($(1)_RESULTS)/2_4_floorplan_pdn.odb: $$(call content,$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb flow/$(1)/pdn.tcl $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb: $$(call content,$$($(1)_RESULTS)/2_4_floorplan_pdn.odb $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
$$($(1)_RESULTS)/3_3_place_gp.odb: $$(call content,$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb flow/scan_stitch.tcl $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-3_3_place_gp
$$($(1)_RESULTS)/3_4_place_resized.odb: $$(call content,$$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-3_4_place_resized
$$($(1)_RESULTS)/3_5_place_dp.odb: $$(call content,$$($(1)_RESULTS)/3_4_place_resized.odb flow/place_repair.tcl $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_RESULTS)/4_1_cts.odb: $$(call content,$$($(1)_RESULTS)/3_5_place_dp.odb flow/cts_prepare.tcl flow/cts_finish.tcl $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-4_1_cts do-4_cts
$$($(1)_RESULTS)/5_1_grt.odb: $$(call content,$$($(1)_RESULTS)/4_1_cts.odb $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-5_1_grt
# the router's database is kept apart, so that the timing repair after it can run again alone
$$($(1)_RESULTS)/5_2_route_unrepaired.odb: $$(call content,$$($(1)_RESULTS)/5_1_grt.odb $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-5_2_route
	mv $$($(1)_RESULTS)/5_2_route.odb $$@
$$($(1)_RESULTS)/5_2_route.odb: $$(call content,$$($(1)_RESULTS)/5_2_route_unrepaired.odb tools/route_repair.tcl $$($(1)_SETTINGS))
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/tools/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair
$$($(1)_RESULTS)/5_3_fillcell.odb: $$(call content,$$($(1)_RESULTS)/5_2_route.odb $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
$$($(1)_RESULTS)/6_final.odb: $$(call content,$$($(1)_RESULTS)/5_3_fillcell.odb $$($(1)_SETTINGS))
	$$($(1)_ORFS) do-finish
$$($(1)_RESULTS)/6_final.gds: $$(call content,$$($(1)_RESULTS)/6_final.odb $(12))
	$$($(1)_ORFS) do-gds

build/$(1)/final.odb: $$(call content,$$($(1)_RESULTS)/6_final.odb)
	cp $$(input) $$@
build/$(1)/final.def: $$(call content,$$($(1)_RESULTS)/6_final.odb flow/write_def.tcl)
	DATABASE=$$(input) DEF=$$@ $$(LAYPNR) -exit -threads $$(LAYOUT_THREADS) flow/write_def.tcl > build/$(1)/final_def.log 2>&1
# without time stamps, so that a rebuild of the same layout gives the same file
build/$(1)/final.gds: $$(call content,$$($(1)_RESULTS)/6_final.gds scripts/gds_without_stamps.py)
	$$(PYTHON_EXE) scripts/gds_without_stamps.py $$(input) $$@

build/$(1)/placed.def: $$(call content,$$($(1)_RESULTS)/3_5_place_dp.odb flow/write_def.tcl)
	DATABASE=$$(input) DEF=$$@ $$(LAYPNR) -exit -threads $$(LAYOUT_THREADS) flow/write_def.tcl > build/$(1)/placed_def.log 2>&1

build/$(1)/placed_timing.txt: $$(call content,$$($(1)_RESULTS)/3_5_place_dp.odb flow/placed_timing.tcl)
	rm -f $$@
	for period in $$(PLACED_PERIODS); do \
	  DATABASE=$$(input) FLOW_SDC=$$(abspath $(3)) PERIOD=$$$$period SLOW_LIBS="$$(SLOW_LIBS) $$(ASAP7)/lib/NLDM/$(4).lib" \
	    PLATFORM_DIR=$$(ASAP7) $$(LAYPNR) -exit -threads $$(LAYOUT_THREADS) flow/placed_timing.tcl \
	    > build/$(1)/placed_timing_$$$$period.log 2>&1 || exit 1; \
	  grep '^period' build/$(1)/placed_timing_$$$$period.log >> $$@; \
	done
	cat $$@

build/$(1)/final_timing.txt: $$(call content,$$($(1)_RESULTS)/6_final.odb flow/routed_timing.tcl)
	rm -f $$@
	for corner in slow fast; do \
	  for period in $$(PLACED_PERIODS); do \
	    libs="$$(SLOW_LIBS) $$(ASAP7)/lib/NLDM/$(4).lib $(10)"; \
	    if [ $$$$corner = fast ]; then libs="$$(FAST_LIBS) $$(ASAP7)/lib/NLDM/$(4).lib $(11)"; fi; \
	    DATABASE=$$(input) FLOW_SDC=$$(abspath $(3)) PERIOD=$$$$period CORNER_NAME=$$$$corner LIBS="$$$$libs" \
	      PLATFORM_DIR=$$(ASAP7) $$(LAYPNR) -exit -threads $$(LAYOUT_THREADS) flow/routed_timing.tcl \
	      > build/$(1)/final_timing_$$$${corner}_$$$$period.log 2>&1 || exit 1; \
	    grep ' corner, period' build/$(1)/final_timing_$$$${corner}_$$$$period.log >> $$@; \
	  done; \
	done
	cat $$@

# pictures: cells by unit, and the global route's congestion
build/$(1)/units.png: $$(call content,build/$(1)/final.def scripts/layout_picture.py)
	$$(LAYOUT_PYTHON) scripts/layout_picture.py units $$(input) $$@ $$(CELL_LEFS:%=--lef %) --lef $$($(1)_MEMORY_LEF) $(9)
build/$(1)/congestion_grid.txt: $$(call content,$$($(1)_RESULTS)/5_1_grt.odb scripts/congestion_grid.tcl)
	DATABASE=$$(input) GRID=$$@ SEGMENTS=build/$(1)/congestion_segments.txt $$(LAYPNR) -exit -threads $$(LAYOUT_THREADS) \
	  scripts/congestion_grid.tcl > build/$(1)/congestion_grid.log 2>&1 || { tail -n 5 build/$(1)/congestion_grid.log; exit 1; }
build/$(1)/congestion.png: $$(call content,build/$(1)/congestion_grid.txt scripts/layout_picture.py)
	$$(LAYOUT_PYTHON) scripts/layout_picture.py congestion $$(input) build/$(1)/congestion_segments.txt $$@

build/$(1)/floorplan_check.txt: build/$(1)/placed.def scripts/check_floorplan.py
	$$(LAYOUT_PYTHON) scripts/check_floorplan.py build/$(1)/floorplan.json build/$(1)/placed.def flow/$(1)/config.mk \
	  --lef $$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $$($(1)_MEMORY_LEF) $(9) > $$@ || { cat $$@; rm -f $$@; exit 1; }
	cat $$@

build/$(1)/floorplan_routed_check.txt: build/$(1)/final.def scripts/check_floorplan.py
	$$(LAYOUT_PYTHON) scripts/check_floorplan.py build/$(1)/floorplan.json build/$(1)/final.def flow/$(1)/config.mk --stage routed \
	  --lef $$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $$($(1)_MEMORY_LEF) $(9) > $$@ || { cat $$@; rm -f $$@; exit 1; }
	cat $$@
endef

# partition views for the top, one session a corner, from constraints without port drivers
PART_VIEWS = build/mfib_part/views/mfib_part.lef $(foreach corner,SS TT FF,build/mfib_part/views/mfib_part_$(corner).lib)
mfib_VIEWS = $(PART_VIEWS) build/mfib_part/final.gds
build/%/floorplan.json: build/%/floorplan.mk ;
# named, so that make does not delete the plan as an intermediate file
build/mfib_part/floorplan.tcl build/mfib/floorplan.tcl: %/floorplan.tcl: %/floorplan.mk ;

$(eval $(call layout_level,mfib_part,$(PART_NETLIST),$(PART_SDC),fakeram7_64x256,,partition,,,,,))
$(eval $(call layout_level,mfib,$(TOP_NETLIST),$(TOP_SDC),fakeram7_2048x39,build/mfib_part/floorplan.json build/mfib_part/views/mfib_part.lef build/mfib/memories.txt,top,--partition build/mfib_part/floorplan.json --memories $(TOP_MEMORIES),build/mfib_part/views/mfib_part.lef,--lef build/mfib_part/views/mfib_part.lef,build/mfib_part/views/mfib_part_SS.lib,build/mfib_part/views/mfib_part_FF.lib,build/mfib_part/final.gds))

PART_VIEW_STAGE ?= 6_final
PART_VIEW_TREE = $(if $(filter 2_% 3_%,$(PART_VIEW_STAGE)),0,1)
CORNER_LIBS_SS = $(SLOW_LIBS)
CORNER_LIBS_TT = $(TYPICAL_LIBS)
CORNER_LIBS_FF = $(FAST_LIBS)

build/mfib_part/views/mfib_part.lef: $(call content,$(mfib_part_RESULTS)/$(PART_VIEW_STAGE).odb flow/write_views.tcl $(PART_SDC) $(PART_SDC:_flow.sdc=_func.sdc))
	mkdir -p $(@D)
	DATABASE=$(input) LEF=$@ LIBS="$(SLOW_LIBS) $(ASAP7)/lib/NLDM/fakeram7_64x256.lib" FLOW_SDC=$(abspath $(PART_SDC)) CLOCK_TREE=$(PART_VIEW_TREE) \
	  PLATFORM_DIR=$(ASAP7) $(LAYPNR) -exit -threads $(LAYOUT_THREADS) flow/write_views.tcl > build/mfib_part/views/lef.log 2>&1
build/mfib_part/views/mfib_part_%.lib: $(call content,$(mfib_part_RESULTS)/$(PART_VIEW_STAGE).odb flow/write_views.tcl $(PART_SDC) $(PART_SDC:_flow.sdc=_func.sdc))
	mkdir -p $(@D)
	DATABASE=$(input) LIBERTY=$@ LIBS="$(CORNER_LIBS_$*) $(ASAP7)/lib/NLDM/fakeram7_64x256.lib" FLOW_SDC=$(abspath $(PART_SDC)) CLOCK_TREE=$(PART_VIEW_TREE) \
	  PLATFORM_DIR=$(ASAP7) $(LAYPNR) -exit -threads $(LAYOUT_THREADS) flow/write_views.tcl > build/mfib_part/views/$*.log 2>&1


.PHONY: layout-part layout-top layout-part-placed layout-top-placed part-views check-floorplan pictures
pictures: $(foreach level,mfib_part mfib,build/$(level)/units.png build/$(level)/congestion.png)
layout-part-placed: build/mfib_part/placed.def build/mfib_part/placed_timing.txt
layout-top-placed: build/mfib/placed.def build/mfib/placed_timing.txt
layout-part: layout-part-placed build/mfib_part/final.def build/mfib_part/final.gds build/mfib_part/final_timing.txt
layout-top: layout-top-placed build/mfib/final.def build/mfib/final.gds build/mfib/final_timing.txt
part-views: $(PART_VIEWS)
check-floorplan: build/mfib_part/floorplan_check.txt build/mfib/floorplan_check.txt build/mfib_part/floorplan_routed_check.txt
