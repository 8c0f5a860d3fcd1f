SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CORNER := slow_1p08V_125C
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(SLOW_CORNER).lib \
  $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_$(SLOW_CORNER).lib)

# synthesis
# The register counts, the cells by kind and the estimate of the layout stand
# in results.txt, cells.txt and estimate.txt beside each netlist.
define synthesize
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl -top $(1) -out $(@D) -sdc $(2) $(3) 2>&1 | tee $(@D)/synth.log
	@awk '/^cells /{cells=$$2} /^registers /{flops=$$2} /^area /{area=$$2} /^cpu /{cpu=$$2} \
	  END{printf "$(1): %s cells, %s flops, %.0f um2 with macros, %s s\n", cells, flops, area, cpu}' $(@D)/results.txt
endef

$(PART_SYNTH): tools/synth.tcl $(PART_SDC) $(PART_RTL) $(PART_DESIGN)
	$(call synthesize,$(PART),$(PART_SDC),$(PART_RTL))

$(TOP_SYNTH): tools/synth.tcl $(TOP_SDC) $(TOP_RTL) $(TOP_DESIGN)
	$(call synthesize,$(TOP),$(TOP_SDC),-blackbox $(PART) $(TOP_RTL))

# equivalence
# The checker refuses inputs reached through a link or lying in its own
# folder, so it runs in the resolved build folder with its inputs one below.
define prove
	@mkdir -p build/equiv
	rm -rf build/equiv/$(2)
	mkdir -p build/equiv/$(2)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(5) --remove-port scan_out \
	  -o build/equiv/$(2)/in/ref.v --findings build/equiv/$(2)/in/ref.findings $(4) \
	  > build/equiv/$(2)/ref.log 2>&1 || { cat build/equiv/$(2)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(3) $(1) build/equiv/$(2)/in/net.v scan_out
	cp -r build/$(2)/stages build/equiv/$(2)/in/stages
	sed -e 's|@KIT@|$(KIT)|g' -e 's|@SYMBOL_BUFFER@|$(SYMBOL_BUFFER)|g' tools/equiv/$(1).yaml > build/equiv/$(2)/job.yaml
	cd $$(realpath build/equiv/$(2)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
endef

equiv-part: $$(PART_NETLIST)
	$(call prove,$(PART),$(PART_LEVEL),$(PART_NETLIST),$(PART_RTL))

equiv-top: $$(TOP_NETLIST)
	$(call prove,$(TOP),$(TOP_LEVEL),$(TOP_NETLIST),$(TOP_RTL),--blackbox $(PART))

.PHONY: equiv-part equiv-top
