# project checks on the last netlists and layouts
# Inputs are the levels' last netlists, placed or routed DEFs, parasitics
# and the sign-off command's current files. A SPEF name may hold % for the
# corner (slow, typ or fast), and with none given the parasitics are
# estimated from the DEF. The checks read these files as they stand and
# never rebuild them, so a missing input fails the check.
CHECKS := build/checks$(SUFFIX)
CHECK_THREADS := 4
CHECK_PART_NETLIST ?= $(PART_NETLIST)
CHECK_TOP_NETLIST ?= $(TOP_NETLIST)
CHECK_PART_DEF ?= $(PART_DIR)/place.def
CHECK_TOP_DEF ?= $(TOP_DIR)/place.def
CHECK_PART_SPEF ?=
CHECK_TOP_SPEF ?=
CHECK_PART_IR ?= build/signoff/$(PART_LEVEL)/ir
CHECK_TOP_IR ?= build/signoff/$(TOP_LEVEL)/ir
CHECK_CASES := tests/cases

CELL_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(SLOW_CORNER).lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(SRAMS)))
FLAT_MODES := func shift mbist
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

include tools/checks.mk

define need
	@for file in $(1); do test -s $$file || { echo "missing input $$file"; exit 1; }; done
endef

# cell models and file lists
$(CHECKS)/cells.v: scripts/cell_models.py scripts/liberty.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(CELL_LIBERTY) -o $@

# $(call file_list,SRAM_MODELS,NETLISTS,BENCH)
define file_list
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(CHECKS)/cells.v $(1) $(2) $(3) > $@
endef

$(CHECKS)/%.f: tb/%.sv $(CHECKS)/cells.v checks-always
	$(call need,$(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST))
	$(call file_list,$(SRAM_MODELS),$(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST),$<)

# $(call bench,FILE_LIST,BENCH,LOG,PLUSARGS,VERDICT)
define bench
	@{ $(call simulate,$(1),$(2),$(3),$(4)); } && grep -q '^$(5) PASS' $(3) \
	  || { grep -q '$(5) FAIL' $(3) || echo "$(5) FAIL: the run ended without a verdict, see $(3)"; exit 1; }
endef

# scan chains and shift
$(CHECKS)/chains.txt: scripts/scan_chains.py scripts/netlist.py checks-always
	$(call need,$(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST))
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --liberty $(CELL_LIBERTY) --netlist $(CHECK_TOP_NETLIST) --top $(TOP) \
	  --block $(CHECK_PART_NETLIST) $(PART) --expect 20 --spare '$(SPARE_PATTERN)' --list $@.new
	@mv $@.new $@

scan-shift: $(CHECKS)/scan_shift_tb.f $(CHECKS)/chains.txt
	$(call bench,$<,scan_shift_tb,$(CHECKS)/scan_shift.log,+chains=$(CHECKS)/chains.txt,SCAN SHIFT)

# outputs after reset
xprop: $(CHECKS)/xprop_tb.f
	$(call bench,$<,xprop_tb,$(CHECKS)/xprop.log,,XPROP)

# memory BIST through the TAP
mbist-gate: $(CHECKS)/bist_gate_tb.f
	$(call bench,$<,bist_gate_tb,$(CHECKS)/bist_gate.log,,MBIST)

# flat timing and clocks
# Each level without a SPEF gets parasitics estimated from its DEF by
# OpenROAD itself, since the router writes estimated parasitics with wrong
# units.
$(CHECKS)/parasitics/$(PART).spef: flow/flat_timing.tcl checks-always
	$(call need,$(CHECK_PART_DEF))
	@mkdir -p $(@D)
	ESTIMATE_DEF=$(CHECK_PART_DEF) EXTRA_LEFS= ESTIMATE_SPEF=$@ \
	  openroad -no_init -exit $< > $(@D)/$(PART).log 2>&1 || { tail -20 $(@D)/$(PART).log; exit 1; }

$(CHECKS)/parasitics/$(TOP).spef: flow/flat_timing.tcl checks-always
	$(call need,$(CHECK_TOP_DEF) $(PART_LEF))
	@mkdir -p $(@D)
	ESTIMATE_DEF=$(CHECK_TOP_DEF) EXTRA_LEFS=$(PART_LEF) ESTIMATE_SPEF=$@ \
	  openroad -no_init -exit $< > $(@D)/$(TOP).log 2>&1 || { tail -20 $(@D)/$(TOP).log; exit 1; }

part_spef = $(if $(CHECK_PART_SPEF),$(subst %,$(1),$(CHECK_PART_SPEF)),$(CHECKS)/parasitics/$(PART).spef)
top_spef = $(if $(CHECK_TOP_SPEF),$(subst %,$(1),$(CHECK_TOP_SPEF)),$(CHECKS)/parasitics/$(TOP).spef)
FLAT_SPEFS = $(sort $(foreach corner,slow typ fast,$(call part_spef,$(corner)) $(call top_spef,$(corner))))
ESTIMATED_SPEFS = $(if $(CHECK_PART_SPEF),,$(CHECKS)/parasitics/$(PART).spef) \
  $(if $(CHECK_TOP_SPEF),,$(CHECKS)/parasitics/$(TOP).spef)

# $(call flat_session,MODE,CORNER,LOG,EXTRA) with the corner in a shell variable
define flat_session
short=$$(echo $(2) | cut -d_ -f1); \
CORNER=$(2) SDC_MODE=$(1) SDC=$(TOP_SDC) PART_NETLIST=$(CHECK_PART_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  PART_SPEF=$$(echo '$(call part_spef,%)' | sed "s/%/$$short/g") \
  TOP_SPEF=$$(echo '$(call top_spef,%)' | sed "s/%/$$short/g") PENDING=signoff/pending $(4) \
  $(PNR) -no_init -exit flow/flat_timing.tcl > $(3) 2>&1
endef

flat-timing: flow/flat_timing.tcl $(TOP_SDC) $$(ESTIMATED_SPEFS)
	$(call need,$(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) $(FLAT_SPEFS))
	@mkdir -p $(CHECKS)/timing
	@failed=0; sessions=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  sessions=$$((sessions + 1)); log=$(CHECKS)/timing/$${mode}_$$corner.log; \
	  status=0; $(call flat_session,$$mode,$$corner,$$log,REPORTS=$(CHECKS)/timing) || status=$$?; \
	  { grep -h '^clocks: \|^flat ' $$log || true; } | sed 's/^clocks: /  clocks: /' | sort -u; \
	  grep -q '^FLAT TIMING PASS' $$log && test $$status -eq 0 || { failed=$$((failed + 1)); \
	    grep -h '^FLAT TIMING FAIL\|^Error' $$log || echo "  $$mode at $$corner did not finish, see $$log"; }; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS: $$sessions sessions"; \
	else echo "FLAT TIMING FAIL: $$failed of $$sessions sessions"; exit 1; fi

clock-report: flow/flat_timing.tcl flow/clock_report.tcl $(TOP_SDC) $$(ESTIMATED_SPEFS)
	$(call need,$(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) $(FLAT_SPEFS))
	@mkdir -p $(CHECKS)/clocks
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECKS)/clocks/$$corner.log; \
	  status=0; $(call flat_session,func,$$corner,$$log,REPORTS=$(CHECKS)/clocks CLOCK_REPORT=1) || status=$$?; \
	  grep -h '^clocks: \|^clock ' $$log || true; \
	  grep -q '^CLOCK PASS' $$log && test $$status -eq 0 || { failed=$$((failed + 1)); \
	    grep -h '^CLOCK FAIL\|^Error' $$log || echo "  $$corner did not finish, see $$log"; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CLOCK PASS: $(words $(CLOCK_CORNERS)) corners"; \
	else echo "CLOCK FAIL: $$failed of $(words $(CLOCK_CORNERS)) corners"; exit 1; fi

# current density at 1.25 times the workload's power
current-density: scripts/current_density.py
	@status=0; \
	for level in part top; do \
	  if [ $$level = part ]; then layout=$(CHECK_PART_DEF); ir=$(CHECK_PART_IR); else layout=$(CHECK_TOP_DEF); ir=$(CHECK_TOP_IR); fi; \
	  echo "$$level: $$ir on $$layout"; \
	  python3 scripts/current_density.py --lef $(TECH_LEF) --def $$layout \
	    VDD=$$ir/VDD.current.csv VSS=$$ir/VSS.current.csv || status=1; \
	done; exit $$status

# the chip's supply grid in one piece, and the current of each tap
# The partition's grid and cells are written out of its final layout and put
# into the top's in place of each copy's abstract, every cell draws the power
# that the sign-off's workload report gives it, and the rails are fed at the
# taps of the top's sign-off configuration. The drop analysis solves each
# rail and writes its network, which scripts/tap_currents.py solves again to
# share the current among the taps, without the via resistors that the
# analysis misplaces under the tap straps (tools/README.rst). It fails where a
# rail's drop at 1.25 times the power exceeds the specification's 2% for both
# levels together.
# The partition alone is then solved with the same model, for comparison
# with the sign-off's drop of the same layout, and again with its rails tied
# under runs of the cells' supply pins in place of the sign-off's own Metal1
# network, which must give the sign-off's drop to within 0.5 mV unless
# signoff/pending lists the miss.
VENV := build/venv
VENV_PYTHON := $(VENV)/bin/python
GRID := $(CHECKS)/grid
GRID_SCALE := 1.25
GRID_LIMIT := 2.0
CHECK_PART_ODB ?= $(PART_DIR)/final.odb
CHECK_TOP_ODB ?= $(TOP_DIR)/final.odb
CHECK_PART_POWER ?= build/signoff/$(PART_LEVEL)/power/instances.tsv
CHECK_TOP_POWER ?= build/signoff/$(TOP_LEVEL)/power/instances.tsv

# the packages that the project's scripts import, beside the machine's own
$(VENV)/ready: requirements.txt
	rm -rf $(VENV)
	python3 -m venv --system-site-packages $(VENV)
	$(VENV)/bin/pip install --quiet --disable-pip-version-check --no-cache-dir -r requirements.txt
	$(VENV_PYTHON) -c 'import numpy, scipy'
	touch $@

flat-grid: flow/grid_dump.tcl flow/flat_grid.tcl flow/part_grid.tcl scripts/tap_currents.py $(VENV)/ready checks-always
	$(call need,$(CHECK_PART_ODB) $(CHECK_TOP_ODB) $(CHECK_PART_POWER) $(CHECK_TOP_POWER) $(PART_VIEWS)/$(PART)_typ.lib \
	  $(CHECK_PART_IR)/VDD.log $(CHECK_PART_IR)/VSS.log)
	@rm -rf $(GRID); mkdir -p $(GRID)
	@$(VENV_PYTHON) scripts/tap_currents.py sources signoff/$(TOP_LEVEL).toml $(GRID)
	@ODB=$(CHECK_PART_ODB) OUT=$(GRID)/part_grid.tcl $(PNR) -no_init -exit flow/grid_dump.tcl > $(GRID)/dump.log 2>&1 \
	  || { tail -20 $(GRID)/dump.log; exit 1; }
	@grep -h '^grid dump' $(GRID)/dump.log
	@TOP_ODB=$(CHECK_TOP_ODB) PART_VIEWS=$(PART_VIEWS) PART_GRID=$(GRID)/part_grid.tcl TOP_POWER=$(CHECK_TOP_POWER) \
	  PART_POWER=$(CHECK_PART_POWER) OUT=$(GRID) $(PNR) -no_init -exit flow/flat_grid.tcl > $(GRID)/flat.log 2>&1 \
	  || { tail -20 $(GRID)/flat.log; exit 1; }
	@grep -h '^flat grid' $(GRID)/flat.log
	@$(VENV_PYTHON) scripts/tap_currents.py solve signoff/$(TOP_LEVEL).toml $(GRID)/VDD.sp $(GRID)/VSS.sp \
	  --drop-log $(GRID)/flat.log --scale $(GRID_SCALE) --limit $(GRID_LIMIT) | tee $(GRID)/taps.txt
	@echo "the partition alone, fed at its sign-off points, for comparison with the sign-off's drop:"
	@mkdir -p $(GRID)/part
	@$(VENV_PYTHON) scripts/tap_currents.py sources signoff/$(PART_LEVEL).toml $(GRID)/part
	@ODB=$(CHECK_PART_ODB) PART_POWER=$(CHECK_PART_POWER) OUT=$(GRID)/part $(PNR) -no_init -exit flow/part_grid.tcl \
	  > $(GRID)/part/drop.log 2>&1 || { tail -20 $(GRID)/part/drop.log; exit 1; }
	@$(VENV_PYTHON) scripts/tap_currents.py solve signoff/$(PART_LEVEL).toml $(GRID)/part/VDD.sp $(GRID)/part/VSS.sp \
	  --drop-log $(GRID)/part/drop.log --tie-pins $(GRID)/part/pins.txt --signoff-ir $(CHECK_PART_IR) \
	  --pending signoff/pending --key part$(SUFFIX) | tee $(GRID)/part/taps.txt

# spare cells
# Complete clusters of the level's spare cells, and the farthest logic cell
# from one, which the pitch keeps within about 150 um.
SPARE_REACH := 150
SPARE_CLUSTERS_part := 54
SPARE_CLUSTERS_top := 50

check-spares: scripts/check_spares.py flow/spares.tcl checks-always
	$(call need,$(CHECK_PART_DEF) $(CHECK_TOP_DEF))
	@status=0; \
	for level in part top; do \
	  if [ $$level = part ]; then layout=$(CHECK_PART_DEF); clusters=$(SPARE_CLUSTERS_part); \
	  else layout=$(CHECK_TOP_DEF); clusters=$(SPARE_CLUSTERS_top); fi; \
	  echo "$$level: $$layout"; \
	  python3 scripts/check_spares.py --def $$layout --reach $(SPARE_REACH) --clusters $$clusters || status=1; \
	done; exit $$status

# the kit's rules across the macros' edges
# The sign-off's rule check reads the kit's SRAMs, and at the top the
# partitions, as black boxes, so what a macro's own shapes do beside a
# neighbour's goes unjudged there. scripts/macro_edges.py runs the kit's main
# deck and its extra rules on bands along each macro's edges, cut from the
# final GDS. The top's search stops at a partition, whose SRAMs the
# partition's own run answers for.
CHECK_PART_GDS ?= $(PART_DIR)/final.gds
CHECK_TOP_GDS ?= $(TOP_DIR)/final.gds
MACRO_EDGES := $(CHECKS)/macro_edges
SRAM_CELLS := RM_IHPSG13_.*

# $(call macro_edges,GDS,TOP,PATTERN,OUT)
macro_edges = klayout -b -r scripts/macro_edges.py -rd gds=$(1) -rd top=$(2) -rd macros='$(3)' -rd out=$(4) \
  -rd threads=$(CHECK_THREADS)

macro-edges: scripts/macro_edges.py checks-always
	$(call need,$(CHECK_PART_GDS) $(CHECK_TOP_GDS))
	@rm -rf $(MACRO_EDGES); mkdir -p $(MACRO_EDGES)
	@$(call macro_edges,$(CHECK_PART_GDS),$(PART),$(SRAM_CELLS),$(MACRO_EDGES)/part) > $(MACRO_EDGES)/part.log 2>&1 & \
	$(call macro_edges,$(CHECK_TOP_GDS),$(TOP),$(SRAM_CELLS)|$(PART),$(MACRO_EDGES)/top) > $(MACRO_EDGES)/top.log 2>&1 || true; \
	wait $$! || true; status=0; \
	for level in part top; do \
	  echo "$$level: $$(if [ $$level = part ]; then echo $(CHECK_PART_GDS); else echo $(CHECK_TOP_GDS); fi)"; \
	  grep -v '^  ' $(MACRO_EDGES)/$$level.log | grep -v '^note: .* markers reach the margin' || true; \
	  grep -q '^MACRO EDGES PASS' $(MACRO_EDGES)/$$level.log || status=1; \
	done; exit $$status

checks: scan-shift xprop mbist-gate flat-timing clock-report current-density flat-grid macro-edges \
  $(if $(VARIANT),check-spares)

# Each check must fail on its bad input in tests/cases, with the message
# that names the fault.
define expect_failure
	@output=$$($(2) 2>&1) && { echo "$(1): a bad input passed"; echo "$$output"; exit 1; }; \
	  grep -q -- '$(3)' <<< "$$output" || { echo "$(1): failed without '$(3)'"; echo "$$output"; exit 1; }; \
	  echo "$(1): failed as expected, $(3)"
endef

SELFTEST := $(CHECKS)/selftest
FLAT_CASE := $(CHECK_CASES)/flat_timing
DENSITY_CASE := $(CHECK_CASES)/current_density
flat_case = CORNER=$(SLOW_CORNER) SDC_MODE=func SDC=$(FLAT_CASE)/case.sdc PART_NETLIST=$(FLAT_CASE)/prach_part.v \
  TOP_NETLIST=$(FLAT_CASE)/prach_top.v PART_SPEF=$(FLAT_CASE)/prach_part.spef TOP_SPEF=$(FLAT_CASE)/prach_top.spef \
  REPORTS=$(SELFTEST)/timing $(1) $(PNR) -no_init -exit flow/flat_timing.tcl
TAPS_CASE := $(CHECK_CASES)/tap_currents
taps_case = mkdir -p $(SELFTEST)/taps && cp $(TAPS_CASE)/$(1) $(SELFTEST)/taps/VDD.sp \
  && $(VENV_PYTHON) scripts/tap_currents.py solve $(TAPS_CASE)/config.toml $(SELFTEST)/taps/VDD.sp $(2)
density_case = python3 scripts/current_density.py --lef $(TECH_LEF) --def $(DENSITY_CASE)/grid.def VDD=$(DENSITY_CASE)/$(1)

checks-selftest: $(CHECKS)/cells.v $(CHECKS)/bist_gate_tb.f $(VENV)/ready
	@mkdir -p $(SELFTEST)
	$(call expect_failure,scan chains,python3 scripts/scan_chains.py --liberty $(CELL_LIBERTY) \
	  --netlist $(CHECK_CASES)/scan_chains/broken.v --top $(TOP),net second_q leads to nothing)
	@python3 scripts/scan_chains.py --liberty $(CELL_LIBERTY) --netlist $(CHECK_CASES)/scan_shift/prach_top.v \
	  --top $(TOP) --expect 20 --list $(SELFTEST)/chains.txt > $(SELFTEST)/chains.log
	@sed 's/^endmodule/ sg13g2_sdfrbp_1 stray_flop (.CLK(clk), .D(1'"'"'b0), .RESET_B(high), .SCD(1'"'"'b0), .SCE(1'"'"'b0));\nendmodule/' \
	  $(CHECK_CASES)/scan_shift/prach_top.v > $(SELFTEST)/stray.v
	$(call expect_failure,scan chains,python3 scripts/scan_chains.py --liberty $(CELL_LIBERTY) \
	  --netlist $(SELFTEST)/stray.v --top $(TOP) --spare '$(SPARE_PATTERN)',1 registers on no chain)
	@sed 's/^endmodule/ sg13g2_sdfrbp_1 spare_c00_sdfrbp_1_0 (.CLK(clk), .D(1'"'"'b0), .RESET_B(high), .SCD(1'"'"'b0), .SCE(1'"'"'b0));\nendmodule/' \
	  $(CHECK_CASES)/scan_shift/prach_top.v > $(SELFTEST)/spare.v
	@python3 scripts/scan_chains.py --liberty $(CELL_LIBERTY) --netlist $(SELFTEST)/spare.v --top $(TOP) \
	  --spare '$(SPARE_PATTERN)' | grep -q "1 spare registers outside the chains" \
	  || { echo "scan chains: a spare register was not left out"; exit 1; }
	@printf '%s\n' $(CHECKS)/cells.v $(CHECK_CASES)/scan_shift/prach_top.v tb/scan_shift_tb.sv > $(SELFTEST)/scan.f
	$(call expect_failure,scan shift,$(call simulate,$(SELFTEST)/scan.f,scan_shift_tb,$(SELFTEST)/scan.log,\
	  +chains=$(SELFTEST)/chains.txt),chain 7: scan_out)
	@printf '%s\n' $(CHECK_CASES)/xprop/prach_top.v tb/xprop_tb.sv > $(SELFTEST)/xprop.f
	$(call expect_failure,xprop,$(call simulate,$(SELFTEST)/xprop.f,xprop_tb,$(SELFTEST)/xprop.log,),hresp unknown)
	@sed 's|.*/RM_IHPSG13_1P_256x48_c2_bm_bist.v$$|$(CHECK_CASES)/bist_gate/stuck_sram.v|' $(CHECKS)/bist_gate_tb.f \
	  > $(SELFTEST)/bist.f
	@grep -q stuck_sram $(SELFTEST)/bist.f || { echo "mbist: the memory model was not replaced"; exit 1; }
	$(call expect_failure,mbist,$(call simulate,$(SELFTEST)/bist.f,bist_gate_tb,$(SELFTEST)/bist.log,),group 4 shows 1)
	$(call expect_failure,flat timing,$(call flat_case,PENDING=$(FLAT_CASE)/no_pending),negative slack not listed)
	@$(call flat_case,PENDING=$(FLAT_CASE)/pending) > $(SELFTEST)/listed.log 2>&1 \
	  && grep -q 'negative slack listed' $(SELFTEST)/listed.log \
	  || { echo "flat timing: a listed miss did not pass"; tail -5 $(SELFTEST)/listed.log; exit 1; }
	$(call expect_failure,clock report,$(call flat_case,PENDING=$(FLAT_CASE)/pending CLOCK_REPORT=1),: skew )
	@$(call density_case,good.csv) > $(SELFTEST)/density.log || { cat $(SELFTEST)/density.log; exit 1; }
	$(call expect_failure,current density,$(call density_case,over.csv),1 above 70%)
	$(call expect_failure,current density,$(call density_case,columns.csv),unknown format)
	$(call expect_failure,current density,$(call density_case,no_via.csv),no VDD via on TopVia1)
	@$(call taps_case,good.sp,--drop-log $(TAPS_CASE)/good.log --scale 1.25 --limit 2.0) > $(SELFTEST)/taps.log \
	  || { cat $(SELFTEST)/taps.log; exit 1; }
	@grep -q 'VDD tap south-west *9.00 mA' $(SELFTEST)/taps.log && grep -q 'VDD tap south-east *5.00 mA' $(SELFTEST)/taps.log \
	  || { echo "tap currents: the good network does not give 9 and 5 mA"; cat $(SELFTEST)/taps.log; exit 1; }
	@$(call taps_case,misplaced.sp,--drop-log $(TAPS_CASE)/misplaced.log) > $(SELFTEST)/taps_misplaced.log \
	  || { cat $(SELFTEST)/taps_misplaced.log; exit 1; }
	@grep -q 'VDD tap south-west *9.00 mA' $(SELFTEST)/taps_misplaced.log \
	  && grep -q 'VDD tap south-east *5.00 mA' $(SELFTEST)/taps_misplaced.log \
	  || { echo "tap currents: the misplaced via resistor was not left out"; cat $(SELFTEST)/taps_misplaced.log; exit 1; }
	@$(call taps_case,rail.sp,--tie-pins $(TAPS_CASE)/rail_pins.txt --signoff-ir $(TAPS_CASE)/rail_signoff) \
	  > $(SELFTEST)/taps_tied.log || { cat $(SELFTEST)/taps_tied.log; exit 1; }
	@grep -q 'VDD with the rails tied under the cells.*: 0.65 mV, sign-off 0.65 mV' $(SELFTEST)/taps_tied.log \
	  || { echo "tap currents: the rail tied under two touching pins does not give 0.65 mV"; \
	  cat $(SELFTEST)/taps_tied.log; exit 1; }
	$(call expect_failure,tap currents,$(call taps_case,rail.sp,--tie-pins $(TAPS_CASE)/rail_pins.txt \
	  --signoff-ir $(TAPS_CASE)/rail_untied),where the sign-off reads 3.28 mV)
	$(call expect_failure,tap currents,$(call taps_case,rail.sp,--tie-pins $(TAPS_CASE)/rail_pins.txt \
	  --signoff-ir $(TAPS_CASE)/rail_untied --pending $(TAPS_CASE)/pending --key other),where the sign-off reads 3.28 mV)
	@$(call taps_case,rail.sp,--tie-pins $(TAPS_CASE)/rail_pins.txt --signoff-ir $(TAPS_CASE)/rail_untied \
	  --pending $(TAPS_CASE)/pending --key case) > $(SELFTEST)/taps_listed.log \
	  && grep -q 'LISTED VDD' $(SELFTEST)/taps_listed.log \
	  || { echo "tap currents: a listed miss of the sign-off's drop did not pass"; cat $(SELFTEST)/taps_listed.log; exit 1; }
	$(call expect_failure,tap currents,$(call taps_case,stray.sp,),um apart)
	$(call expect_failure,tap currents,$(call taps_case,good.sp,--scale 1.25 --limit 0.01),FLAT GRID FAIL)
	$(call expect_failure,tap currents,$(call taps_case,good.sp,--drop-log $(TAPS_CASE)/wrong.log),mV reported)
	$(call expect_failure,tap currents,$(call taps_case,unparsed.sp,),line not understood)
	$(call expect_failure,tap currents,$(call taps_case,floating.sp,),join nothing)
	$(call expect_failure,tap currents,$(call taps_case,no_tap.sp,),has no source node)
	@python3 scripts/check_spares.py --def $(CHECK_CASES)/spares/good.def --reach 150 --clusters 2 \
	  > $(SELFTEST)/spares.log || { cat $(SELFTEST)/spares.log; exit 1; }
	$(call expect_failure,spares,python3 scripts/check_spares.py --def $(CHECK_CASES)/spares/no_cluster.def \
	  --reach 150 --clusters 2,SPARES FAIL: 1 clusters)
	$(call expect_failure,spares,python3 scripts/check_spares.py --def $(CHECK_CASES)/spares/broken_cluster.def \
	  --reach 150 --clusters 1,1 incomplete c01)
	@echo "CHECKS SELFTEST PASS"

# The macro-edge check must find the kit's rules broken where two of the
# symbol buffers stand back to back with no gap, as the partition stood them
# once, and pass the same pair at the floorplan's gap. The pair is built from
# the kit's GDS as the test runs.
PAIR_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
PAIR_GAP = $(shell tclsh <<< 'source flow/part_settings.tcl; puts $$sram_pair_gap')
pair_case = klayout -b -r scripts/sram_pair.py -rd sram=$(KIT)/sg13g2_sram/gds/$(PAIR_SRAM).gds -rd cell=$(PAIR_SRAM) \
  -rd gap=$(1) -rd out=$(SELFTEST)/pair_$(1).gds > /dev/null

macro-edges-selftest: scripts/macro_edges.py scripts/sram_pair.py flow/part_settings.tcl
	@rm -rf $(SELFTEST)/pair*; mkdir -p $(SELFTEST)
	@test -n "$(PAIR_GAP)" || { echo "macro edges: no sram_pair_gap in flow/part_settings.tcl"; exit 1; }
	@$(call pair_case,0)
	$(call expect_failure,macro edges,$(call macro_edges,$(SELFTEST)/pair_0.gds,SRAM_PAIR,$(SRAM_CELLS),$(SELFTEST)/pair_0),main NW.b: )
	@$(call pair_case,$(PAIR_GAP))
	@$(call macro_edges,$(SELFTEST)/pair_$(PAIR_GAP).gds,SRAM_PAIR,$(SRAM_CELLS),$(SELFTEST)/pair_$(PAIR_GAP)) \
	  > $(SELFTEST)/pair_$(PAIR_GAP).log 2>&1 || { grep -v '^  ' $(SELFTEST)/pair_$(PAIR_GAP).log; exit 1; }
	@grep -h '^MACRO EDGES PASS' $(SELFTEST)/pair_$(PAIR_GAP).log
	$(call expect_failure,macro edges,$(call macro_edges,$(SELFTEST)/pair_0.gds,SRAM_PAIR,NO_SUCH_CELL,$(SELFTEST)/pair_none),no macro in SRAM_PAIR matches)
	@echo "MACRO EDGES SELFTEST PASS: back to back at 0 um fails, at $(PAIR_GAP) um passes"

# single-port rings
# The writer's assertions must fail on a writer that queues a symbol while
# words of it wait in the buffer, and on partition mutant 8, with which a word
# of ring 2 waits ten cycles in the reps12 run. The memory test must fail the
# group of a ring whose port has a stuck write-data bit, and no other group.
WRITER := rtl/sp/prach_symbol_writer.sv
WRITER_CASES := $(CHECK_CASES)/symbol_writer
RING_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
WRITE_HIGH := '+write_fault=u_part2.u_symbol_writer.g_beam[1].u_ring.u_macro' +write_fault_bit=13 +write_fault_value=1
WRITE_LOW := '+write_fault=u_part1.u_symbol_writer.g_beam[3].u_ring.u_macro' +write_fault_bit=30 +write_fault_value=0

# $(call writer_bench,CASE) lists the testbench on the RTL, with the writer patched by CASE
define writer_bench
	@patch -s -o - $(WRITER) $(WRITER_CASES)/$(1).patch > $(SELFTEST)/$(1).sv
	@printf '%s\n' +define+FUNCTIONAL $(CHECKS)/cells.v $(filter-out %/$(RING_SRAM).v,$(SRAM_MODELS)) \
	  tb/sram_1p_256x32.sv $(patsubst $(WRITER),$(SELFTEST)/$(1).sv,$(TOP_RTL)) tb/prach_tb.sv > $(SELFTEST)/$(1).f
endef

# $(call expect_assertion,NAME,CASE,PLUSARGS,LABELS)
define expect_assertion
	@{ $(call simulate,$(SELFTEST)/$(2).f,prach_tb,$(SELFTEST)/$(2).log,$(3)); } > /dev/null \
	  && { echo "$(1): a bad input passed, see $(SELFTEST)/$(2).log"; exit 1; }; \
	  grep -q '$(4)' $(SELFTEST)/$(2).log || { echo "$(1): failed without assertion $(4), see $(SELFTEST)/$(2).log"; exit 1; }; \
	  echo "$(1): failed as expected, assertion $(4)"
endef

# $(call expect_group,NAME,LOG,GROUP,PLUSARGS)
define expect_group
	$(call expect_failure,$(1),$(call simulate,$(SELFTEST)/ring_bist.f,bist_gate_tb,$(2),$(4)),group $(3) shows 1)
	@test "$$(grep -c '^write-data bit' $(2))" = 1 || { echo "$(1): not exactly one memory holds the fault"; exit 1; }
	@if grep 'shows' $(2) | grep -v 'group $(3) shows 1'; then echo "$(1): another group failed"; exit 1; fi
endef

ring-selftest: $(CHECKS)/cells.v $(CHECKS)/bist_gate_tb.f
	@test "$(VARIANT)" = sp || { echo "ring-selftest: the single-port rings are built with VARIANT=sp"; exit 1; }
	@mkdir -p $(SELFTEST)
	$(call writer_bench,early_queue)
	$(call expect_assertion,early queue,early_queue,+test=backpressure +case=ring_fill,queued_buffered\|queued_entering)
	$(call writer_bench,ring2_buffered)
	$(call expect_assertion,ring 2 buffered,ring2_buffered,+test=reps12,buffer_wait)
	@sed 's|.*/$(RING_SRAM).v$$|tb/sram_1p_256x32.sv|' $(CHECKS)/bist_gate_tb.f > $(SELFTEST)/ring_bist.f
	@grep -q '^tb/sram_1p_256x32.sv$$' $(SELFTEST)/ring_bist.f || { echo "stuck write bit: the ring's memory model was not replaced"; exit 1; }
	$(call expect_group,stuck write bit,$(SELFTEST)/write_high.log,2,$(WRITE_HIGH))
	$(call expect_group,stuck write bit,$(SELFTEST)/write_low.log,1,$(WRITE_LOW))
	@echo "RING SELFTEST PASS"

checks-always:

.PHONY: scan-shift xprop mbist-gate flat-timing clock-report current-density flat-grid check-spares checks checks-selftest \
  ring-selftest checks-always macro-edges macro-edges-selftest
