# metal-only ECO
# A change list is applied to a copy of a level's released database in a
# folder of its own, and the partition's new views feed the top's change.
# The stage stops unless the base's final DEF and GDS are the released ones.
PART_ECO_DIR := build/$(PART_LEVEL)_eco
TOP_ECO_DIR := build/$(TOP_LEVEL)_eco
PART_ECO_VIEWS := $(PART_ECO_DIR)/views
BASE_DIGESTS := eco/base$(SUFFIX).sha256
PART_CHANGES ?= eco/proof_part$(SUFFIX).txt
TOP_CHANGES ?= eco/proof_top$(SUFFIX).txt
ECO_FLOW := flow/metal_eco.tcl flow/common.tcl scripts/check_digests.py $(BASE_DIGESTS)

# $(call metal_eco,BASE,OUT,SETTINGS,SDC,CHANGES,NAME,ENVIRONMENT)
define metal_eco
	python3 scripts/check_digests.py $(BASE_DIGESTS) $(1)/final.def $(1)/final.gds
	@mkdir -p $(2)/logs
	BUILD=$(1) ECO_BUILD=$(2) SETTINGS=$(3) SDC=$(4) SDC_MODE=func CHANGES=$(5) $(7) \
	  $(PNR) -no_init -exit flow/metal_eco.tcl > $(2)/logs/$(6).log 2>&1 || { tail -30 $(2)/logs/$(6).log; exit 1; }
	@grep -h "^change:\|^diode:\|^metal-only\|^antennas:\|^router:\|^extraction:" $(2)/logs/$(6).log
endef

# partition
$(PART_ECO_DIR)/final.odb: $(ECO_FLOW) $(PART_LAYOUT) $(PART_CHANGES) $(PART_DIR)/final.odb $(PART_DIR)/final.gds
	$(call metal_eco,$(PART_DIR),$(PART_ECO_DIR),flow/part_settings.tcl,$(PART_SDC),$(PART_CHANGES),part_metal_eco)

$(PART_ECO_DIR)/final.def $(PART_ECO_DIR)/final.v $(foreach corner,slow typ fast,$(PART_ECO_DIR)/final_$(corner).spef): \
  $(PART_ECO_DIR)/final.odb
	@test -f $@

$(PART_ECO_DIR)/final.gds: scripts/merge_gds.py $(PART_ECO_DIR)/final.def
	klayout -b -r scripts/merge_gds.py -rd def=$(PART_ECO_DIR)/final.def -rd out=$@ \
	  -rd lefs="$(PART_GDS_LEFS)" -rd gds="$(PART_GDS_CELLS)" -rd map=$(PLATFORM)/sg13g2.map -rd top=$(PART) \
	  > $(PART_ECO_DIR)/logs/part_gds.log 2>&1 || { tail -20 $(PART_ECO_DIR)/logs/part_gds.log; exit 1; }
	@tail -1 $(PART_ECO_DIR)/logs/part_gds.log

# one session for each corner, as for the base
$(PART_ECO_VIEWS)/$(PART)_%.lib: $(PART_ECO_DIR)/final.odb $(PART_ECO_DIR)/final.def flow/part_abstract.tcl
	@mkdir -p $(@D)
	BUILD=$(PART_ECO_DIR) SDC=$(PART_SDC) SDC_MODE=func SDC_VIEWS=1 \
	  CORNER=$(word $(if $(filter slow,$*),1,$(if $(filter typ,$*),2,3)),$(PART_CORNERS)) \
	  $(if $(filter slow,$*),LEF=$(PART_ECO_VIEWS)/$(PART).lef) \
	  $(PNR) -no_init -exit flow/part_abstract.tcl > $(PART_ECO_DIR)/logs/part_abstract_$*.log 2>&1 \
	  || { tail -30 $(PART_ECO_DIR)/logs/part_abstract_$*.log; exit 1; }

$(PART_ECO_VIEWS)/$(PART).lef: $(PART_ECO_VIEWS)/$(PART)_slow.lib
	@test -f $@

PART_ECO_VIEW_FILES := $(PART_ECO_VIEWS)/$(PART).lef $(foreach corner,slow typ fast,$(PART_ECO_VIEWS)/$(PART)_$(corner).lib)

# top, with the partition's new views and layout
$(TOP_ECO_DIR)/final.odb: $(ECO_FLOW) $(TOP_FLOW) $(TOP_CHANGES) $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds \
  $(PART_ECO_VIEW_FILES)
	$(call metal_eco,$(TOP_DIR),$(TOP_ECO_DIR),flow/top_settings.tcl,$(TOP_SDC),$(TOP_CHANGES),top_metal_eco,PART_VIEWS=$(PART_ECO_VIEWS))

$(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.v $(foreach corner,slow typ fast,$(TOP_ECO_DIR)/final_$(corner).spef): \
  $(TOP_ECO_DIR)/final.odb
	@test -f $@

TOP_ECO_GDS_LEFS = $(filter-out $(abspath $(PART_LEF)),$(TOP_GDS_LEFS)) $(abspath $(PART_ECO_VIEWS)/$(PART).lef)
TOP_ECO_GDS_CELLS = $(abspath $(PART_ECO_DIR)/final.gds) $(filter-out $(abspath $(PART_DIR)/final.gds),$(TOP_GDS_CELLS))

$(TOP_ECO_DIR)/final.gds: scripts/merge_gds.py $(TOP_ECO_DIR)/final.def $(PART_ECO_DIR)/final.gds
	klayout -b -r $< -rd def=$(TOP_ECO_DIR)/final.def -rd out=$@ -rd top=$(TOP) -rd map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(TOP_ECO_GDS_LEFS)" -rd gds="$(TOP_ECO_GDS_CELLS)" > $(TOP_ECO_DIR)/logs/top_gds.log 2>&1 \
	  || { tail -20 $(TOP_ECO_DIR)/logs/top_gds.log; exit 1; }
	@tail -1 $(TOP_ECO_DIR)/logs/top_gds.log

# timing of the changed levels, one session for each mode and corner
define eco_timing
$(2)/reports/$(3)_$(4)_$(5).done: $(1) $(2)/final.odb $(2)/final_$(5).spef
	@mkdir -p $(2)/logs
	BUILD=$(2) SDC=$(6) TIMING_MODE=$(4) TIMING_CORNER=$(5) $(7) \
	  $(PNR) -no_init -exit $(1) > $(2)/logs/$(3)_$(4)_$(5).log 2>&1 || { tail -30 $(2)/logs/$(3)_$(4)_$(5).log; exit 1; }
	@grep -h "^slack\|^electrical" $(2)/logs/$(3)_$(4)_$(5).log
	@touch $$@
endef
PART_ECO_TIMING :=
TOP_ECO_TIMING :=
$(foreach mode,func shift mbist,$(foreach corner,slow fast, \
  $(eval $(call eco_timing,flow/part_timing.tcl,$(PART_ECO_DIR),timing,$(mode),$(corner),$(PART_SDC),)) \
  $(eval PART_ECO_TIMING += $(PART_ECO_DIR)/reports/timing_$(mode)_$(corner).done) \
  $(eval $(call eco_timing,flow/top_timing.tcl,$(TOP_ECO_DIR),top_timing,$(mode),$(corner),$(TOP_SDC),PART_VIEWS=$(PART_ECO_VIEWS))) \
  $(eval TOP_ECO_TIMING += $(TOP_ECO_DIR)/reports/top_timing_$(mode)_$(corner).done)))

metal-eco-part: $(PART_ECO_TIMING) $(PART_ECO_DIR)/final.gds $(PART_ECO_VIEW_FILES)
metal-eco-top: $(TOP_ECO_TIMING) $(TOP_ECO_DIR)/final.gds

signoff-part-eco: metal-eco-part
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(PART_LEVEL)_eco.toml

signoff-top-eco: metal-eco-top
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(TOP_LEVEL)_eco.toml

# partition first, since the top's levels check reads the partition's last run
signoff-eco:
	@status=0; \
	$(MAKE) --no-print-directory signoff-part-eco || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco || status=1; \
	exit $$status

.PHONY: metal-eco-part metal-eco-top signoff-part-eco signoff-top-eco signoff-eco

# The stage must refuse a change list that is not metal-only before it reads
# a database, and the base check must stop on a file with one changed byte.
ECO_SELFTEST := build/eco_selftest
eco_case = CHANGES=tests/cases/metal_eco/$(1) ECO_BUILD=$(ECO_SELFTEST) SETTINGS=flow/part_settings.tcl \
  $(PNR) -no_init -exit flow/metal_eco.tcl

metal-eco-selftest: flow/metal_eco.tcl scripts/check_digests.py
	@rm -rf $(ECO_SELFTEST); mkdir -p $(ECO_SELFTEST)
	$(call expect_failure,metal-only ECO,$(call eco_case,resize.txt),line 3 refused)
	$(call expect_failure,metal-only ECO,$(call eco_case,wrong_count.txt),connect takes 3 names)
	@cp tests/cases/floorplan/good.def $(ECO_SELFTEST)/final.def
	@sha256sum $(ECO_SELFTEST)/final.def > $(ECO_SELFTEST)/base.sha256
	@python3 scripts/check_digests.py $(ECO_SELFTEST)/base.sha256 $(ECO_SELFTEST)/final.def > /dev/null
	@printf '~' | dd of=$(ECO_SELFTEST)/final.def bs=1 seek=100 conv=notrunc status=none
	$(call expect_failure,base digests,python3 scripts/check_digests.py $(ECO_SELFTEST)/base.sha256 \
	  $(ECO_SELFTEST)/final.def,are not the released base)
	$(call expect_failure,base digests,python3 scripts/check_digests.py $(ECO_SELFTEST)/base.sha256 \
	  $(ECO_SELFTEST)/final.gds,no released digest)
	@echo "METAL ECO SELFTEST PASS"

.PHONY: metal-eco-selftest
