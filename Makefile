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
# the processor, which every layout log and whole run names
MACHINE := $(shell awk -F': ' '/^model name/ && !name {name = $$2} /^cpu family/ && !family {family = $$2} \
  /^model[[:space:]]*:/ && model == "" {model = $$2} /^flags/ && !flags {flags = $$2} \
  END {count = split(flags, flag, " "); for (i = 1; i <= count; i++) if (flag[i] ~ /^(avx2|fma|avx512f)$$/) vector = vector " " flag[i]; \
  printf "%s, family %s model %s,%s", name, family, model, vector}' /proc/cpuinfo), $(shell nproc) processors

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
# once there is one), the layout targets that CI runs after synthesis, and
# the routed layouts and parasitics that the project's checks read.
PART_VIEWS := $(PART_DIR)/views
PART_VIEW_SLOW := $(PART_VIEWS)/$(PART)_slow.lib
PART_NETLIST = $(PART_SYNTH)
TOP_NETLIST = $(TOP_SYNTH)
PART_EARLY = $(PART_SYNTH)
TOP_EARLY = $(TOP_SYNTH)
LAYOUT_CI =

include tools/tools.mk
-include flow/layout.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/eco.mk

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
	@echo "machine: $(MACHINE)"
	@status=0; \
	$(MAKE) --no-print-directory signoff-part || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# reset arrival skew
# These runs delay nets inside the design, which the sign-off's bench may not
# reach, so a bench of their own wraps the testbench (tb/prach_skew_tb.sv).
reset-skew:
	tb/run_bench.sh reset_core_skew reset_host_capture commit_reset

# continuous integration
# Both designs run, 1.0 first and then the single-port derivative (sp:), and
# every step runs even after a failure, so that one run shows all that is
# broken. The self-tests run once, after 1.0's steps, since one of them
# simulates 1.0's netlists, and the single-port rings' own self-test runs
# after the derivative's steps. A step whose inputs failed fails again
# quickly. The sign-off command's source checks need no layout and spend most
# of their time building and running the bench, so they run beside the other
# steps on four cores each, one line of levels at a time, each in a log of its
# own.
CI_VARIANTS := base sp
CI_SOURCE_LINES := part top
CI_SHARED_STEPS = check-floorplan-selftest stage-checks-selftest checks-selftest macro-edges-selftest metal-eco-selftest \
  reset-skew
CI_SP_STEPS = check-spares ring-selftest
CI_STEPS = synth-part synth-top $(LAYOUT_CI) early-part early-top \
  equiv-part equiv-top check-floorplan macro-edges scan-shift xprop mbist-gate

ci:
	@echo "machine: $(MACHINE)"
	@mkdir -p build/ci; rm -f build/ci/*.result; \
	for line in $(CI_SOURCE_LINES); do \
	  ( for variant in $(CI_VARIANTS); do \
	      name=$${variant/base/}; name=$${name:+$$name:}check-$$line; log=build/ci/$${name/:/_}; \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory VARIANT=$${variant/base/} SIGNOFF_CORES=4 check-$$line > $$log.log 2>&1; \
	      then result=pass; else result=FAIL; fi; \
	      printf '%-20s %-5s %6d s\n' $$name $$result $$(( $$(date +%s) - start )) > $$log.result; \
	    done ) & \
	done; \
	passed=0; failed=0; summary=""; \
	run() { echo "=== $$1"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory VARIANT=$$2 $$3; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  summary+=$$(printf '%-20s %-5s %6d s' $$1 $$result $$(( $$(date +%s) - start )))$$'\n'; }; \
	for variant in $(CI_VARIANTS); do for step in $(CI_STEPS); do \
	  name=$${variant/base/}; run $${name:+$$name:}$$step "$${variant/base/}" $$step; \
	done; \
	if [ $$variant = base ]; then for step in $(CI_SHARED_STEPS); do run $$step "" $$step; done; fi; \
	if [ $$variant = sp ]; then for step in $(CI_SP_STEPS); do run sp:$$step sp $$step; done; fi; \
	done; \
	wait; \
	for variant in $(CI_VARIANTS); do for line in $(CI_SOURCE_LINES); do \
	  name=$${variant/base/}; name=$${name:+$$name:}check-$$line; log=build/ci/$${name/:/_}; \
	  echo "=== $$name"; cat $$log.log; \
	  if [ -s $$log.result ]; then result=$$(cat $$log.result); \
	  else result=$$(printf '%-20s %-5s %6s s' $$name FAIL -); fi; \
	  case "$$result" in *" pass "*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	  summary+="$$result"$$'\n'; \
	done; done; \
	echo "=== summary"; printf '%s' "$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(PART_DIR) $(TOP_DIR) build/equiv/$(PART_LEVEL) build/equiv/$(TOP_LEVEL) \
	  build/signoff/$(PART_LEVEL) build/signoff/$(TOP_LEVEL)

.PHONY: reset-skew synth synth-part synth-top check-part check-top early-part early-top equiv \
  signoff signoff-part signoff-top handoff ci clean
