SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth
.SECONDEXPANSION:

# the kit and the open flow's platform files, where the machine keeps them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# VARIANT=sp builds the single-port derivative, Foremast-PRACH-SP, from its
# own design files, settings and build folders; its modules keep 1.0's names.
VARIANT ?=
export VARIANT
SUFFIX := $(if $(VARIANT),_$(VARIANT))

PART := prach_part
TOP := prach_top
PART_LEVEL := $(PART)$(SUFFIX)
TOP_LEVEL := $(TOP)$(SUFFIX)
PART_DIR := build/$(PART_LEVEL)
TOP_DIR := build/$(TOP_LEVEL)
PART_SDC := sdc/$(PART).sdc
TOP_SDC := sdc/$(TOP).sdc
PART_SYNTH := $(PART_DIR)/synth.v
TOP_SYNTH := $(TOP_DIR)/synth.v
PART_DESIGN := designs/$(PART_LEVEL).json
TOP_DESIGN := $(if $(VARIANT),designs/$(TOP_LEVEL).json,design.json)

SYMBOL_BUFFER := $(if $(VARIANT),RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_2P_256x32_c2_bm_bist)
SRAMS := $(SYMBOL_BUFFER) RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export SRAMS

# sources in the order of the design files
files_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call files_of,$(PART_DESIGN))
TOP_RTL := $(call files_of,$(TOP_DESIGN))

# layout hooks
# flow/layout.mk sets these as its stages come in: the views of the placed
# partition that the top reads, the last netlist of each level (proved equal
# to the RTL), the file that the early sign-off run judges (the placed DEF
# once there is one), the layout targets that CI runs after synthesis, the
# target that holds the layout to the floorplan and scan targets, and the
# routed layouts and parasitics that the project's checks read.
PART_VIEWS := $(PART_DIR)/views
PART_VIEW_SLOW := $(PART_VIEWS)/$(PART)_slow.lib
PART_NETLIST = $(PART_SYNTH)
TOP_NETLIST = $(TOP_SYNTH)
PART_EARLY = $(PART_SYNTH)
TOP_EARLY = $(TOP_SYNTH)
LAYOUT_CI =
FLOORPLAN_CHECK = check-floorplan

include tools/tools.mk
-include flow/layout.mk
-include flow/checks.mk
-include flow/handoff.mk

# synthesis
synth: synth-part synth-top
synth-part: $(PART_SYNTH)
synth-top: $(TOP_SYNTH)

# sign-off
SIGNOFF_CORES ?= 8
CHECK_GROUPS := lock,design,bench,coverage,mutants

check-part:
	signoff run -j $(SIGNOFF_CORES) signoff/$(PART_LEVEL).toml --only $(CHECK_GROUPS)

check-top:
	signoff run -j $(SIGNOFF_CORES) signoff/$(TOP_LEVEL).toml --only $(CHECK_GROUPS)

early-part: $(PART_EARLY)
	signoff run -j $(SIGNOFF_CORES) signoff/$(PART_LEVEL).toml --early $(PART_EARLY)

early-top: $(TOP_EARLY)
	signoff run -j $(SIGNOFF_CORES) signoff/$(TOP_LEVEL).toml --early $(TOP_EARLY)

equiv: equiv-part equiv-top

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

signoff-part: timing-part gds-part
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(PART_LEVEL).toml

signoff-top: timing-top gds-top
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(TOP_LEVEL).toml

# hand-off views of both levels
handoff: timing-part timing-top handoff-views

# The whole sign-off of both levels, then the project's own checks, each run
# even after a failure of the one before. The partition runs first, because
# the top's levels check reads the partition's last run.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-part || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# continuous integration
# Every step runs even after a failure, so that one run shows all that is
# broken. A step whose inputs failed fails again quickly. The sign-off
# command's source checks of the two levels need no layout and spend most of
# their time building and running the bench, so they run beside the other
# steps on four cores each, each level in a log of its own.
CI_SOURCE_STEPS = check-part check-top
CI_STEPS = synth-part synth-top $(LAYOUT_CI) early-part early-top \
  equiv-part equiv-top $(FLOORPLAN_CHECK) stage-checks-selftest checks-selftest scan-shift xprop mbist-gate

ci:
	@mkdir -p build/ci; rm -f build/ci/*.result; \
	for step in $(CI_SOURCE_STEPS); do \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory SIGNOFF_CORES=4 $$step > build/ci/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	    printf '%-16s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) > build/ci/$$step.result ) & \
	done; \
	passed=0; failed=0; summary=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary+=$$(printf '%-16s %-5s %6d s' $$step $$result $$seconds)$$'\n'; \
	done; \
	wait; \
	for step in $(CI_SOURCE_STEPS); do \
	  echo "=== $$step"; \
	  cat build/ci/$$step.log; \
	  if [ -s build/ci/$$step.result ]; then line=$$(cat build/ci/$$step.result); \
	  else line=$$(printf '%-16s %-5s %6s s' $$step FAIL -); fi; \
	  case "$$line" in *" pass "*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	  summary+="$$line"$$'\n'; \
	done; \
	echo "=== summary"; printf '%s' "$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(PART_DIR) $(TOP_DIR) build/equiv/$(PART_LEVEL) build/equiv/$(TOP_LEVEL) \
	  build/signoff/$(PART_LEVEL) build/signoff/$(TOP_LEVEL)

.PHONY: synth synth-part synth-top check-part check-top early-part early-top equiv \
  signoff signoff-part signoff-top handoff ci clean
