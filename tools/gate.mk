# flow gate: the final database of each level against its reports and signoff/pending
define gate_level
build/gate/$(1)/report.log: $$($(1)_RESULTS)/6_final.odb flow/gate_report.tcl $(2) $(3)
	mkdir -p $$(@D)
	DATABASE=$$< FLOW_SDC=$$(abspath $(2)) LIBS="$$(SLOW_LIBS) $(3)" \
	  $$(LAYPNR) -exit -threads $$(LAYOUT_THREADS) flow/gate_report.tcl > $$@.partial 2>&1 \
	  || { tail -n 20 $$@.partial; exit 1; }
	mv $$@.partial $$@

build/gate/$(1)/wiring.log: $$($(1)_RESULTS)/6_final.odb tools/gate_wiring.tcl
	mkdir -p $$(@D)
	DATABASE=$$< $$(LAYPNR) -exit -threads $$(LAYOUT_THREADS) tools/gate_wiring.tcl > $$@.partial 2>&1 \
	  || { tail -n 20 $$@.partial; exit 1; }
	mv $$@.partial $$@

.PHONY: flow-gate-$(4)
flow-gate-$(4): build/gate/$(1)/report.log build/gate/$(1)/wiring.log build/$(1)/final_timing.txt scripts/flow_gate.py
	$$(LAYOUT_PYTHON) scripts/flow_gate.py --level $(1) --design designs/$(1).json \
	  --report build/gate/$(1)/report.log --wiring build/gate/$(1)/wiring.log --timing build/$(1)/final_timing.txt \
	  --logs $$($(1)_LOGS) --reports $$($(1)_REPORTS) --results $$($(1)_RESULTS) --pending signoff/pending \
	  > build/gate/$(1)/gate.txt; status=$$$$?; cat build/gate/$(1)/gate.txt; exit $$$$status
endef

mfib_part_LOGS = build/mfib_part/orfs/logs/asap7/mfib_part/base
mfib_part_REPORTS = build/mfib_part/orfs/reports/asap7/mfib_part/base
mfib_LOGS = build/mfib/orfs/logs/asap7/mfib/base
mfib_REPORTS = build/mfib/orfs/reports/asap7/mfib/base

$(eval $(call gate_level,mfib_part,$(PART_SDC),$(ASAP7)/lib/NLDM/fakeram7_64x256.lib,part))
$(eval $(call gate_level,mfib,$(TOP_SDC),$(ASAP7)/lib/NLDM/fakeram7_2048x39.lib build/mfib_part/views/mfib_part_SS.lib,top))

.PHONY: flow-gate
flow-gate: flow-gate-part flow-gate-top
