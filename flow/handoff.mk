# hand-off views of both levels
# Each level's views go to its own folder under build/handoff, with one
# manifest for both. Logs and the top's model constraints stay outside it.
HANDOFF := build/handoff$(SUFFIX)
HANDOFF_WORK := build/handoff_work$(SUFFIX)
HANDOFF_PART := $(HANDOFF)/$(PART)
HANDOFF_TOP := $(HANDOFF)/$(TOP)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist
HANDOFF_PART_FLOW := flow/handoff_common.tcl flow/common.tcl flow/part_settings.tcl \
  $(if $(VARIANT),flow/$(VARIANT)/part_settings.tcl)
HANDOFF_TOP_FLOW := flow/handoff_common.tcl flow/common.tcl flow/top_common.tcl flow/top_settings.tcl \
  $(if $(VARIANT),flow/$(VARIANT)/top_settings.tcl)

level_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
  _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_VIEWS := $(call level_views,$(PART)) $(call level_views,$(TOP))

# $(call handoff_session,SCRIPT,LOG,ENVIRONMENT)
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(3) $(PNR) -no_init -exit $(1) > $(HANDOFF_WORK)/logs/$(2).log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/logs/$(2).log; exit 1; }
	@grep -h "^landing\|^constraints" $(HANDOFF_WORK)/logs/$(2).log || true
endef

PART_SESSION := BUILD=$(PART_DIR) SETTINGS=flow/part_settings.tcl SDC=$(PART_SDC)
TOP_SESSION := BUILD=$(TOP_DIR) SETTINGS=flow/top_settings.tcl SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS)

# layouts
$(HANDOFF_PART)/$(PART).gds: $(PART_DIR)/final.gds scripts/check_gds.py $(PART_LEF)
	@mkdir -p $(@D)
	python3 scripts/check_gds.py $< --top $(PART) --lef $(PART_LEF)
	cp $< $@

$(HANDOFF_TOP)/$(TOP).gds: $(TOP_DIR)/final.gds scripts/check_gds.py $(HANDOFF_TOP)/$(TOP).lef $(PART_DIR)/final.gds
	@mkdir -p $(@D)
	python3 scripts/check_gds.py $< --top $(TOP) --lef $(HANDOFF_TOP)/$(TOP).lef \
	  --block $(PART) --block-gds $(PART_DIR)/final.gds --count 4
	cp $< $@

# abstracts
$(HANDOFF_PART)/$(PART).lef: $(PART_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/$(TOP).lef: flow/handoff_abstract.tcl $(HANDOFF_TOP_FLOW) $(TOP_DIR)/final.odb $(PART_VIEW_FILES)
	$(call handoff_session,$<,$(TOP)_abstract,$(TOP_SESSION) OUT=$@)

# timing models
# The top's model is written from its constraints without the driving cell,
# whose delay would otherwise be counted into every arc.
$(HANDOFF_PART)/$(PART)_%.lib: $(PART_VIEWS)/$(PART)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/$(TOP)_model.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	@! grep -n set_driving_cell $@ || { echo "$@ still sets a driving cell"; rm -f $@; exit 1; }

$(HANDOFF_TOP)/$(TOP)_%.lib: flow/handoff_model.tcl $(HANDOFF_TOP_FLOW) $(HANDOFF_WORK)/$(TOP)_model.sdc \
  $(TOP_DIR)/final.odb $(TOP_DIR)/final_%.spef $(PART_VIEW_FILES)
	$(call handoff_session,$<,$(TOP)_model_$*,$(TOP_SESSION) MODEL_SDC=$(HANDOFF_WORK)/$(TOP)_model.sdc \
	  HANDOFF_CORNER=$* OUT=$@)

# netlists
$(HANDOFF_PART)/$(PART).v $(HANDOFF_PART)/$(PART)_pg.v &: flow/handoff_netlists.tcl $(HANDOFF_PART_FLOW) $(PART_DIR)/final.odb
	$(call handoff_session,$<,$(PART)_netlists,$(PART_SESSION) OUT=$(HANDOFF_PART)/$(PART).v \
	  OUT_SUPPLIES=$(HANDOFF_PART)/$(PART)_pg.v)

$(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP)_pg.v &: flow/handoff_netlists.tcl $(HANDOFF_TOP_FLOW) $(TOP_DIR)/final.odb \
  $(PART_VIEW_FILES)
	$(call handoff_session,$<,$(TOP)_netlists,$(TOP_SESSION) OUT=$(HANDOFF_TOP)/$(TOP).v \
	  OUT_SUPPLIES=$(HANDOFF_TOP)/$(TOP)_pg.v)

# parasitics
$(HANDOFF_PART)/$(PART)_%.spef: $(PART_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/$(TOP)_%.spef: $(TOP_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# constraints, one file for each mode with every variable resolved
$(HANDOFF_PART)/$(PART)_%.sdc: flow/handoff_sdc.tcl $(HANDOFF_PART_FLOW) $(PART_SDC) $(PART_DIR)/final.odb $(PART_SPEF)
	$(call handoff_session,$<,$(PART)_sdc_$*,$(PART_SESSION) HANDOFF_MODE=$* OUT=$@)

$(HANDOFF_TOP)/$(TOP)_%.sdc: flow/handoff_sdc.tcl $(HANDOFF_TOP_FLOW) $(TOP_SDC) $(TOP_DIR)/final.odb $(TOP_SPEF) \
  $(PART_VIEW_FILES)
	$(call handoff_session,$<,$(TOP)_sdc_$*,$(TOP_SESSION) HANDOFF_MODE=$* OUT=$@)

# manifest
$(HANDOFF)/manifest.txt: scripts/handoff_manifest.py $(HANDOFF_VIEWS)
	python3 $< $(HANDOFF) --part $(PART) --top $(TOP) --commit $$(git describe --always --dirty) -o $@

handoff-views: $(HANDOFF)/manifest.txt

.PHONY: handoff-views

# read-back
# Each view is read once, from build/handoff alone, by a tool that uses it.
# The timing sessions read the netlists, parasitics and constraints of
# every mode, the top with the partition's abstract and timing model. The
# top's model is timed in a wrapper against the top's netlist, the top's
# abstract is placed in a scratch floorplan, and the top's floorplan is made
# again from the partition's hand-off views.
READBACK := $(HANDOFF_WORK)/readback
READBACK_SESSIONS := func:slow func:typ func:fast shift:slow shift:fast mbist:slow mbist:fast

# $(call readback,SCRIPT,LOG,ENVIRONMENT,PATTERN)
define readback
	$(3) $(PNR) -no_init -exit $(1) > $(READBACK)/$(2).log 2>&1 || { tail -20 $(READBACK)/$(2).log; exit 1; }; \
	  grep -h '$(4)' $(READBACK)/$(2).log
endef

$(READBACK)/chip.v: scripts/block_wrapper.py $(HANDOFF_TOP)/$(TOP).v
	@mkdir -p $(@D)
	python3 $< $(HANDOFF_TOP)/$(TOP).v --block $(TOP) --name chip -o $@

# The port constraints count from the clock ports, which the wrapper has.
$(READBACK)/ports.sdc: $(HANDOFF_TOP)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' -e '/^current_design/d' $< > $@
	@! grep -n reference_pin $@ || { rm -f $@; exit 1; }

readback-timing: $(HANDOFF)/manifest.txt
	@mkdir -p $(READBACK)
	@for session in $(READBACK_SESSIONS); do mode=$${session%:*}; corner=$${session#*:}; \
	  for level in part top; do \
	    $(call readback,flow/handoff_readback.tcl,$${level}_$${mode}_$$corner,HANDOFF=$(HANDOFF) \
	      SETTINGS=flow/$${level}_settings.tcl HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner,^readback:) || exit 1; \
	done; done

readback-models: $(HANDOFF)/manifest.txt $(READBACK)/chip.v $(READBACK)/ports.sdc
	@for corner in $(HANDOFF_CORNERS); do for view in model netlist; do \
	  $(call readback,flow/handoff_model_readback.tcl,$${view}_$$corner,HANDOFF=$(HANDOFF) \
	    SETTINGS=flow/top_settings.tcl HANDOFF_CORNER=$$corner READBACK_VIEW=$$view WRAPPER=$(READBACK)/chip.v \
	    PORT_SDC=$(READBACK)/ports.sdc,^ports:) || exit 1; \
	done; done

readback-abstracts: $(HANDOFF)/manifest.txt $(READBACK)/chip.v
	@$(call readback,flow/handoff_lef_readback.tcl,abstract,HANDOFF=$(HANDOFF) SETTINGS=flow/top_settings.tcl \
	  WRAPPER=$(READBACK)/chip.v POWER_CONFIG=$(firstword $(wildcard signoff/$(TOP_LEVEL)_common.toml) signoff/$(TOP_LEVEL).toml),^abstract:\|^supply:)
	@mkdir -p $(READBACK)/floorplan
	@$(call readback,flow/top_floorplan.tcl,floorplan,BUILD=$(READBACK)/floorplan SETTINGS=flow/top_settings.tcl \
	  NETLIST=$(TOP_SYNTH) SDC=$(TOP_SDC) SDC_MODE=func PART_VIEWS=$(HANDOFF_PART),^die )
	@diff <(grep '^die \|^pins:\|^u_part' $(READBACK)/floorplan.log) <(grep '^die \|^pins:\|^u_part' $(TOP_DIR)/logs/top_floorplan.log) \
	  && echo "floorplan: the partition's hand-off abstract gives the top's floorplan again"

readback-supplies: $(HANDOFF)/manifest.txt
	@mkdir -p $(READBACK)
	@for level in part top; do \
	  $(call readback,flow/handoff_supplies.tcl,$${level}_supplies,HANDOFF=$(HANDOFF) \
	    SETTINGS=flow/$${level}_settings.tcl,^supplies:) || exit 1; \
	done

readback-flat: $(HANDOFF)/manifest.txt
	$(MAKE) --no-print-directory flat-timing CHECKS=$(READBACK)/checks CHECK_PART_NETLIST=$(HANDOFF_PART)/$(PART).v \
	  CHECK_TOP_NETLIST=$(HANDOFF_TOP)/$(TOP).v CHECK_PART_SPEF=$(HANDOFF_PART)/$(PART)_%.spef \
	  CHECK_TOP_SPEF=$(HANDOFF_TOP)/$(TOP)_%.spef

handoff-readback: readback-timing readback-models readback-abstracts readback-supplies readback-flat

.PHONY: readback-timing readback-models readback-abstracts readback-supplies readback-flat handoff-readback
