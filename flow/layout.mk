# layout stages
# Each stage reads the checkpoint of the one before and writes its own into
# the level's build folder, with its log in logs/ and its reports in reports/.
PART_LAYOUT := flow/common.tcl flow/part_settings.tcl $(if $(VARIANT),flow/$(VARIANT)/part_settings.tcl flow/spares.tcl) \
  flow/extract.tcl scripts/scale_spef.py
TOP_LAYOUT := flow/common.tcl flow/top_settings.tcl $(if $(VARIANT),flow/$(VARIANT)/top_settings.tcl flow/spares.tcl) \
  flow/extract.tcl scripts/scale_spef.py
PART_LEF := $(PART_VIEWS)/$(PART).lef
PART_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PICTURE_WIDTH := 1200

PART_NETLIST = $(PART_DIR)/final.v
TOP_NETLIST = $(TOP_DIR)/final.v
PART_EARLY = $(PART_DIR)/place.def
TOP_EARLY = $(TOP_DIR)/place.def
CHECK_PART_DEF = $(PART_DIR)/final.def
CHECK_TOP_DEF = $(TOP_DIR)/final.def
CHECK_PART_SPEF = $(PART_DIR)/final_%.spef
CHECK_TOP_SPEF = $(TOP_DIR)/final_%.spef
LAYOUT_CI = timing-part timing-top gds-part gds-top

define layout_stage
	@mkdir -p $(BUILD)/logs
	{ echo "machine: $(MACHINE)"; $(PNR) -no_init -exit $(1); } > $(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }
	@grep -h "^pins:\|^clock detours:\|^spares:\|^cells \|^die \|^scan\|^topmetal1\|^spine\|^partition straps\|wns max\|tns max\|insertion\|ahead of\|^constraints:\|^supplies:\|^macros:\|^router\|^antennas:\|^slack\|^electrical" \
	  $(BUILD)/logs/$(2).log || true
endef

# partition
$(PART_DIR)/%.odb: export BUILD = $(PART_DIR)
$(PART_DIR)/%.odb: export SETTINGS = flow/part_settings.tcl
$(PART_DIR)/%.odb: export NETLIST = $(PART_SYNTH)
$(PART_DIR)/%.odb: export SDC = $(PART_SDC)
$(PART_DIR)/%.odb: export SDC_MODE = func
# Make hands a target's exported variables down to the prerequisites that it
# builds, so a view that is the first to ask for a stage (views-part,
# check-floorplan or any target of the top) would run it with SDC_VIEWS=1,
# and the constraints would then leave out the input drivers. The stages
# and the timing sessions therefore clear it, whoever asks.
$(PART_DIR)/%.odb: export SDC_VIEWS =

$(PART_DIR)/floorplan.odb: flow/part_floorplan.tcl $(PART_LAYOUT) $(PART_SYNTH) $(PART_SDC)
	$(call layout_stage,$<,part_floorplan)

$(PART_DIR)/scan_swap.odb: flow/scan_swap.tcl $(PART_LAYOUT) $(PART_DIR)/floorplan.odb
	$(call layout_stage,$<,part_scan_swap)

$(PART_DIR)/pdn.odb: flow/part_pdn.tcl $(PART_LAYOUT) $(PART_DIR)/scan_swap.odb
	$(call layout_stage,$<,part_pdn)

$(PART_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(PART_LAYOUT) $(PART_DIR)/pdn.odb
	$(call layout_stage,$<,part_scan_stitch)

$(PART_DIR)/place.odb: flow/part_place.tcl $(PART_LAYOUT) $(PART_DIR)/scan_stitch.odb
	$(call layout_stage,$<,part_place)

$(PART_DIR)/place.def $(PART_DIR)/place.v: $(PART_DIR)/place.odb
	@test -f $@

$(PART_DIR)/cts.odb: flow/part_cts.tcl $(PART_LAYOUT) $(PART_DIR)/place.odb
	$(call layout_stage,$<,part_cts)

$(PART_DIR)/route.odb: flow/part_route.tcl $(PART_LAYOUT) $(PART_DIR)/cts.odb
	$(call layout_stage,$<,part_route)

# The last violations are repaired on the extracted routes.
$(PART_DIR)/eco.odb: flow/part_eco.tcl $(PART_LAYOUT) scripts/scale_spef.py $(PART_DIR)/route.odb
	$(call layout_stage,$<,part_eco)

$(PART_DIR)/final.odb: flow/part_final.tcl $(PART_LAYOUT) scripts/scale_spef.py $(PART_DIR)/eco.odb
	$(call layout_stage,$<,part_final)

PART_SPEF := $(foreach corner,slow typ fast,$(PART_DIR)/final_$(corner).spef)

$(PART_DIR)/final.def $(PART_DIR)/final.v $(PART_SPEF): $(PART_DIR)/final.odb
	@test -f $@

# timing after routing, one session for each mode and corner
define part_timing
$(PART_DIR)/reports/timing_$(1)_$(2).done: export BUILD = $(PART_DIR)
$(PART_DIR)/reports/timing_$(1)_$(2).done: export SDC = $(PART_SDC)
$(PART_DIR)/reports/timing_$(1)_$(2).done: export TIMING_MODE = $(1)
$(PART_DIR)/reports/timing_$(1)_$(2).done: export TIMING_CORNER = $(2)
$(PART_DIR)/reports/timing_$(1)_$(2).done: export SDC_VIEWS =
$(PART_DIR)/reports/timing_$(1)_$(2).done: flow/part_timing.tcl $(PART_LAYOUT) $(PART_SDC) $(PART_DIR)/final.odb \
  $(PART_DIR)/final_$(2).spef signoff/pending
	$$(call layout_stage,$$<,part_timing_$(1)_$(2))
	@touch $$@
endef
PART_TIMING :=
$(foreach mode,func shift mbist,$(foreach corner,slow fast,$(eval $(call part_timing,$(mode),$(corner))) \
  $(eval PART_TIMING += $(PART_DIR)/reports/timing_$(mode)_$(corner).done)))

# GDS
# Cells and SRAMs come from the kit's own GDS, streamed with the
# platform's technology and layer map.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PART_GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/$(SYMBOL_BUFFER).lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
PART_GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/sg13g2_sram/gds/$(SYMBOL_BUFFER).gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

$(PART_DIR)/final.gds: scripts/merge_gds.py $(PART_DIR)/final.def
	klayout -b -r scripts/merge_gds.py -rd def=$(PART_DIR)/final.def -rd out=$@ \
	  -rd lefs="$(PART_GDS_LEFS)" -rd gds="$(PART_GDS_CELLS)" -rd map=$(PLATFORM)/sg13g2.map -rd top=$(PART) \
	  > $(PART_DIR)/logs/part_gds.log 2>&1 || { tail -20 $(PART_DIR)/logs/part_gds.log; exit 1; }
	@tail -1 $(PART_DIR)/logs/part_gds.log

# One session for each corner, and the abstract with the slow one.
$(PART_VIEWS)/$(PART)_%.lib: export BUILD = $(PART_DIR)
$(PART_VIEWS)/$(PART)_%.lib: export SDC = $(PART_SDC)
$(PART_VIEWS)/$(PART)_%.lib: export SDC_MODE = func
$(PART_VIEWS)/$(PART)_%.lib: export SDC_VIEWS = 1
$(PART_VIEWS)/$(PART)_slow.lib: export CORNER = slow_1p08V_125C
$(PART_VIEWS)/$(PART)_slow.lib: export LEF = $(PART_LEF)
$(PART_VIEWS)/$(PART)_typ.lib: export CORNER = typ_1p20V_25C
$(PART_VIEWS)/$(PART)_fast.lib: export CORNER = fast_1p32V_m40C

$(PART_VIEWS)/$(PART)_%.lib: flow/part_abstract.tcl $(PART_LAYOUT) $(PART_SDC) $(PART_DIR)/final.odb \
  $(PART_DIR)/final_%.spef
	@mkdir -p $(@D)
	$(call layout_stage,$<,part_abstract_$*)

$(PART_LEF): $(PART_VIEW_SLOW)
	@test -f $@

PART_VIEW_FILES := $(PART_LEF) $(foreach corner,slow typ fast,$(PART_VIEWS)/$(PART)_$(corner).lib)

# hand-off views of the routed partition
PART_HANDOFF := $(PART_VIEW_FILES) $(PART_DIR)/final.gds $(PART_DIR)/final.v $(PART_DIR)/final.def $(PART_SPEF)

$(PART_DIR)/handoff/manifest.txt: $(PART_HANDOFF) $(PART_SDC)
	@mkdir -p $(@D)
	cp $(PART_SDC) $(@D)/$(PART).sdc
	sha256sum $(PART_HANDOFF) $(@D)/$(PART).sdc > $@
	@cat $@

# top
$(TOP_DIR)/%.odb: export BUILD = $(TOP_DIR)
$(TOP_DIR)/%.odb: export SETTINGS = flow/top_settings.tcl
$(TOP_DIR)/%.odb: export NETLIST = $(TOP_SYNTH)
$(TOP_DIR)/%.odb: export SDC = $(TOP_SDC)
$(TOP_DIR)/%.odb: export SDC_MODE = func
$(TOP_DIR)/%.odb: export PART_VIEWS := $(PART_VIEWS)

$(TOP_DIR)/floorplan.odb: flow/top_floorplan.tcl $(TOP_LAYOUT) $(TOP_SYNTH) $(TOP_SDC) $(PART_VIEW_FILES)
	$(call layout_stage,$<,top_floorplan)

$(TOP_DIR)/scan_swap.odb: flow/scan_swap.tcl $(TOP_LAYOUT) $(TOP_DIR)/floorplan.odb
	$(call layout_stage,$<,top_scan_swap)

$(TOP_DIR)/pdn.odb: flow/top_pdn.tcl $(TOP_LAYOUT) $(TOP_DIR)/scan_swap.odb
	$(call layout_stage,$<,top_pdn)

$(TOP_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(TOP_LAYOUT) $(TOP_DIR)/pdn.odb
	$(call layout_stage,$<,top_scan_stitch)

$(TOP_DIR)/place.odb: flow/top_place.tcl $(TOP_LAYOUT) flow/top_common.tcl $(TOP_DIR)/scan_stitch.odb
	$(call layout_stage,$<,top_place)

$(TOP_DIR)/place.def $(TOP_DIR)/place.v: $(TOP_DIR)/place.odb
	@test -f $@

TOP_FLOW := $(TOP_LAYOUT) flow/top_common.tcl

$(TOP_DIR)/cts.odb: flow/top_cts.tcl $(TOP_FLOW) $(TOP_DIR)/place.odb
	$(call layout_stage,$<,top_cts)

$(TOP_DIR)/route.odb: flow/top_route.tcl $(TOP_FLOW) scripts/scale_spef.py $(TOP_DIR)/cts.odb
	$(call layout_stage,$<,top_route)

# The last violations are repaired on the extracted routes.
$(TOP_DIR)/eco.odb: flow/top_eco.tcl $(TOP_FLOW) $(TOP_DIR)/route.odb
	$(call layout_stage,$<,top_eco)

$(TOP_DIR)/final.odb: flow/top_final.tcl $(TOP_FLOW) $(TOP_DIR)/eco.odb
	$(call layout_stage,$<,top_final)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final_typ.spef $(TOP_DIR)/final_slow.spef \
  $(TOP_DIR)/final_fast.spef: $(TOP_DIR)/final.odb
	@test -f $@

TOP_SPEF := $(foreach corner,slow typ fast,$(TOP_DIR)/final_$(corner).spef)

# timing after routing, one session for each mode and corner
define top_timing
$(TOP_DIR)/reports/top_timing_$(1)_$(2).done: export BUILD = $(TOP_DIR)
$(TOP_DIR)/reports/top_timing_$(1)_$(2).done: export SDC = $(TOP_SDC)
$(TOP_DIR)/reports/top_timing_$(1)_$(2).done: export PART_VIEWS := $(PART_VIEWS)
$(TOP_DIR)/reports/top_timing_$(1)_$(2).done: export TIMING_MODE = $(1)
$(TOP_DIR)/reports/top_timing_$(1)_$(2).done: export TIMING_CORNER = $(2)
$(TOP_DIR)/reports/top_timing_$(1)_$(2).done: flow/top_timing.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_DIR)/final.odb \
  $(TOP_DIR)/final_$(2).spef signoff/pending
	$$(call layout_stage,$$<,top_timing_$(1)_$(2))
	@touch $$@
endef
TOP_TIMING :=
$(foreach mode,func shift mbist,$(foreach corner,slow fast,$(eval $(call top_timing,$(mode),$(corner))) \
  $(eval TOP_TIMING += $(TOP_DIR)/reports/top_timing_$(mode)_$(corner).done)))

# GDS
# The routed DEF is streamed with the cells as empty cells, which the kit's
# cell and SRAM layouts and the partition's own GDS then fill.
TOP_GDS_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAMS),$(firstword $(wildcard $(PLATFORM)/lef/$(macro).lef $(KIT)/sg13g2_sram/lef/$(macro).lef))) \
  $(abspath $(PART_LEF))
TOP_GDS_CELLS = $(abspath $(PART_DIR)/final.gds) $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

$(TOP_DIR)/final.gds: scripts/merge_gds.py $(TOP_DIR)/final.def $(PART_DIR)/final.gds $(PART_LEF)
	klayout -b -r $< -rd def=$(TOP_DIR)/final.def -rd out=$@ -rd top=$(TOP) -rd map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd gds="$(TOP_GDS_CELLS)" > $(TOP_DIR)/logs/top_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/top_gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/top_gds.log

# static drop at the taps
$(PART_DIR)/reports/VDD.taps: export BUILD = $(PART_DIR)
$(PART_DIR)/reports/VDD.taps: export SETTINGS = flow/part_settings.tcl
$(PART_DIR)/reports/VDD.taps: export SDC = $(PART_SDC)
$(PART_DIR)/reports/VDD.taps: export SDC_MODE = func
# The placer's own analysis leaves the SRAMs' supply pins cut off from a grid
# that OpenROAD's check finds whole, and so leaves out half of the current.
# The partition's drop is therefore taken in OpenROAD, from the DEF.
$(PART_DIR)/reports/VDD.taps: export DEF = $(PART_DIR)/final.def
$(PART_DIR)/reports/VDD.taps: flow/grid_drop.tcl $(PART_LAYOUT) $(PART_DIR)/final.def
	@mkdir -p $(BUILD)/logs
	openroad -no_init -exit $< > $(BUILD)/logs/part_drop.log 2>&1 || { tail -30 $(BUILD)/logs/part_drop.log; exit 1; }
	@grep -h "Percentage drop\|Worstcase IR" $(BUILD)/logs/part_drop.log

$(TOP_DIR)/reports/VDD.taps: export BUILD = $(TOP_DIR)
$(TOP_DIR)/reports/VDD.taps: export SETTINGS = flow/top_settings.tcl
$(TOP_DIR)/reports/VDD.taps: export SDC = $(TOP_SDC)
$(TOP_DIR)/reports/VDD.taps: export SDC_MODE = func
$(TOP_DIR)/reports/VDD.taps: export PART_VIEWS := $(PART_VIEWS)
$(TOP_DIR)/reports/VDD.taps: flow/grid_drop.tcl $(TOP_LAYOUT) $(TOP_DIR)/place.odb
	$(call layout_stage,$<,top_drop)
	@grep -h "Percentage drop\|Worstcase IR" $(BUILD)/logs/top_drop.log

# pictures
# The placer cannot draw, so the pictures come from OpenROAD itself, read
# from the DEF. Highlights need its window, which is drawn off screen.
build/pictures/$(PART_LEVEL).png: flow/picture.tcl $(PART_DIR)/place.def $(PART_LEF)
	@mkdir -p $(@D)
	DEF=$(PART_DIR)/place.def EXTRA_LEFS="$(PART_LEF)" WIDTH=$(PICTURE_WIDTH) PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init $< > build/pictures/$(PART_LEVEL).log 2>&1 \
	  || { tail -20 build/pictures/$(PART_LEVEL).log; exit 1; }
	@test -s $@ || { tail -20 build/pictures/$(PART_LEVEL).log; exit 1; }

# the README's copy, small enough to keep in the repository
doc/$(PART_LEVEL).png: build/pictures/$(PART_LEVEL).png
	convert $< -resize 640x -colors 48 PNG8:$@

# The top's picture is read from TOP_DIR, wherever that points.
build/pictures/$(TOP_LEVEL).png: flow/picture.tcl $(TOP_DIR)/place.def $(PART_LEF)
	@mkdir -p $(@D)
	DEF=$(TOP_DIR)/place.def EXTRA_LEFS="$(PART_LEF)" WIDTH=$(PICTURE_WIDTH) PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init $< > build/pictures/$(TOP_LEVEL).log 2>&1 \
	  || { tail -20 build/pictures/$(TOP_LEVEL).log; exit 1; }
	@test -s $@ || { tail -20 build/pictures/$(TOP_LEVEL).log; exit 1; }

doc/$(TOP_LEVEL).png: build/pictures/$(TOP_LEVEL).png
	convert $< -resize 640x -colors 48 PNG8:$@

# targets
floorplan-part: $(PART_DIR)/floorplan.odb
place-part: $(PART_DIR)/place.def $(PART_DIR)/place.v
cts-part: $(PART_DIR)/cts.odb
route-part: $(PART_DIR)/route.odb
eco-part: $(PART_DIR)/eco.odb
final-part: $(PART_DIR)/final.odb $(PART_SPEF)
timing-part: $(PART_TIMING)
gds-part: $(PART_DIR)/final.gds
handoff-part: $(PART_DIR)/handoff/manifest.txt
views-part: $(PART_VIEW_FILES)
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.def $(TOP_DIR)/place.v
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
final-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_SPEF)
timing-top: $(TOP_TIMING)
gds-top: $(TOP_DIR)/final.gds
pictures: build/pictures/$(PART_LEVEL).png build/pictures/$(TOP_LEVEL).png
drop: $(PART_DIR)/reports/VDD.taps $(TOP_DIR)/reports/VDD.taps

# The specification's Floorplan section starts a partition at 63%.
PART_START_UTILIZATION := 0.63

# Spare cells are named by cluster, and their flops join no chain.
SPARE_PATTERN := spare_c*

check-floorplan: $(PART_DIR)/place.def $(TOP_DIR)/place.def
	python3 scripts/check_floorplan.py --level part --key part$(SUFFIX) --def $(PART_DIR)/place.def \
	  --settings flow/part_settings.tcl --netlist $(PART_SYNTH) --start-utilization $(PART_START_UTILIZATION) \
	  --pending signoff/pending --spare '$(SPARE_PATTERN)'
	python3 scripts/check_floorplan.py --level top --key top$(SUFFIX) --def $(TOP_DIR)/place.def \
	  --settings flow/top_settings.tcl --lef $(PART_LEF) --pending signoff/pending --spare '$(SPARE_PATTERN)'

# The floorplan check must pass a small good layout, name the fault in each
# bad one, and stop on a layout that it cannot read whole.
FLOORPLAN_CASES := tests/cases/floorplan

define expect_miss
	@output=$$(python3 scripts/check_floorplan.py --level part --def $(FLOORPLAN_CASES)/$(1) \
	  --settings $(FLOORPLAN_CASES)/$(2) 2>&1) && { echo "$(1) with $(2) passed"; exit 1; }; \
	  grep -q "^MISS  $(3):" <<< "$$output" || { echo "$$output"; exit 1; }; \
	  echo "$(1) with $(2): $(3) missed as expected"
endef

check-floorplan-selftest:
	python3 scripts/check_floorplan.py --level part --def $(FLOORPLAN_CASES)/good.def \
	  --settings $(FLOORPLAN_CASES)/settings.tcl > /dev/null
	$(call expect_miss,bad_orientation.def,settings.tcl,orientation)
	$(call expect_miss,good.def,bad_layers.tcl,routing layers)
	$(call expect_miss,abutted_pair.def,settings.tcl,srams)
	@output=$$(python3 scripts/check_floorplan.py --level part --def $(FLOORPLAN_CASES)/good.def \
	  --settings $(FLOORPLAN_CASES)/settings.tcl --netlist $(FLOORPLAN_CASES)/tiny.v \
	  --start-utilization $(PART_START_UTILIZATION) 2>&1) && { echo "tiny.v passed at $(PART_START_UTILIZATION)"; exit 1; }; \
	  grep -q "^MISS  start utilization:" <<< "$$output" || { echo "$$output"; exit 1; }; \
	  echo "good.def with tiny.v: start utilization missed as expected"
	@output=$$(python3 scripts/check_floorplan.py --level part --def $(FLOORPLAN_CASES)/bad_orientation.def \
	  --settings $(FLOORPLAN_CASES)/settings.tcl --pending $(FLOORPLAN_CASES)/pending_orientation 2>&1 || true); \
	  grep -q "^LISTED  orientation:" <<< "$$output" || { echo "$$output"; echo "a listed miss was not taken as listed"; exit 1; }; \
	  echo "bad_orientation.def with its orientation listed: taken as listed"
	python3 scripts/check_floorplan.py --level part --def $(FLOORPLAN_CASES)/spare_flop.def \
	  --settings $(FLOORPLAN_CASES)/settings.tcl --spare '$(SPARE_PATTERN)' | grep "1 spare registers join no chain"
	@output=$$(python3 scripts/check_floorplan.py --level part --def $(FLOORPLAN_CASES)/stray_flop.def \
	  --settings $(FLOORPLAN_CASES)/settings.tcl --spare '$(SPARE_PATTERN)' 2>&1) \
	  && { echo "a register outside the spare pattern passed"; exit 1; }; \
	  grep -q "^MISS  scan chains:.* 2 of 3 covered" <<< "$$output" || { echo "$$output"; exit 1; }; \
	  echo "stray_flop.def: a register outside the chains and the spare pattern missed as expected"
	@short=$$(mktemp --suffix .def); sed '/^ *- second sg13g2/d' $(FLOORPLAN_CASES)/good.def > $$short; \
	  status=0; output=$$(python3 scripts/check_floorplan.py --level part --def $$short \
	  --settings $(FLOORPLAN_CASES)/settings.tcl 2>&1) || status=$$?; rm -f $$short; \
	  test $$status -ne 0 || { echo "a layout short of one component passed"; exit 1; }; \
	  grep -q "declares 9 components and 8 were read" <<< "$$output" || { echo "$$output"; exit 1; }; \
	  echo "a layout short of one component stops the check"

# Each stage check must pass a small good layout and stop on each bad one.
stage-checks-selftest: flow/stage_checks_selftest.tcl flow/common.tcl
	@mkdir -p build/logs
	$(PNR) -no_init -exit $< > build/logs/stage_checks_selftest.log 2>&1 \
	  || { grep -h "MISS\|Error" build/logs/stage_checks_selftest.log; exit 1; }
	@grep -h "as expected\|PASS" build/logs/stage_checks_selftest.log

.PHONY: stage-checks-selftest floorplan-part place-part cts-part route-part eco-part final-part timing-part gds-part handoff-part views-part floorplan-top place-top cts-top route-top eco-top final-top timing-top gds-top pictures drop check-floorplan \
  check-floorplan-selftest
