# synthesis
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
PART_RTL := $(call design_files,mfib_part)
TOP_RTL := $(call design_files,mfib)
SYNTH_PART := build/mfib_part/synth.v
SYNTH_TOP := build/mfib/synth.v

define synthesize
	mkdir -p $(@D)
	rm -rf $(@D)/synth_stages
	gatesyn tools/synth.tcl $(1) $(@D) $(2) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(@D)/synth.log
	cat $(@D)/synth_cells.txt
endef

$(SYNTH_PART): $(call content,tools/synth.tcl constraints/mfib_part_flow.sdc constraints/mfib_part_func.sdc designs/mfib_part.json $(PART_RTL))
	$(call synthesize,mfib_part,$(PART_RTL))

$(SYNTH_TOP): $(call content,tools/synth.tcl constraints/mfib_flow.sdc constraints/mfib_func.sdc designs/mfib.json $(TOP_RTL))
	$(call synthesize,mfib,$(TOP_RTL))
