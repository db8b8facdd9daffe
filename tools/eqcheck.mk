# equivalence of the last netlist of each level's flow with its RTL
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below.
EQUIV_CELL_LIB = $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
EQUIV_TIMEOUT = 1200

define equiv_level
build/gate/$(1)/equiv/in/ref.v: designs/$(1).json $$($(2)_RTL)
	mkdir -p $$(@D)
	gatesyn ref --top $(1) $(4) --lib $$(EQUIV_CELL_LIB) --lib $$(ASAP7)/lib/NLDM/$(3).lib --remove-port scan_out \
	  --findings build/gate/$(1)/equiv/ref_findings.txt -o $$@ $$($(2)_RTL) > build/gate/$(1)/equiv/ref.log 2>&1 \
	  || { tail -n 20 build/gate/$(1)/equiv/ref.log; exit 1; }

build/gate/$(1)/equiv/in/net.v: $$($(1)_RESULTS)/6_final.odb tools/eqcheck/drop_ports.py
	mkdir -p $$(@D)
	python3 tools/eqcheck/drop_ports.py $$($(1)_RESULTS)/6_final.v scan_out > $$@

build/gate/$(1)/equiv/job.yaml: tools/eqcheck/$(1).yaml $$(SYNTH_$(2))
	mkdir -p $$(@D)
	stages=$$$$(realpath build/$(1)/synth_stages) && sed "s#@PLATFORM@#$$(ASAP7)#g; s#@STAGES@#$$$$stages#g" $$< > $$@

build/gate/$(1)/equiv/verdict.txt: build/gate/$(1)/equiv/in/ref.v build/gate/$(1)/equiv/in/net.v build/gate/$(1)/equiv/job.yaml
	rm -f $$@
	(cd $$$$(realpath $$(@D)) && timeout $$(EQUIV_TIMEOUT) eqcheck --config job.yaml > eqcheck.out 2>&1) \
	  || { tail -n 20 $$(@D)/eqcheck.out; exit 1; }
	grep -h 'Verdict: EQUIVALENT' $$(@D)/eqcheck.out > $$@

.PHONY: equiv-$(5)
equiv-$(5): build/gate/$(1)/equiv/verdict.txt
	cat $$<
endef

$(eval $(call equiv_level,mfib_part,PART,fakeram7_64x256,,part))
$(eval $(call equiv_level,mfib,TOP,fakeram7_2048x39,--blackbox mfib_part,top))

.PHONY: equiv
equiv: equiv-part equiv-top
