# gate-level simulation for the project's checks
# $(call simulate,FILE_LIST,BENCH,LOG,PLUSARGS) runs one bench in four
# states, prints the bench's own lines, and fails on a failed run, a
# time-out or an error the bench reports.
SIM_TIMEOUT := 1800

define simulate
status=0; timeout $(SIM_TIMEOUT) $(SIM) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) --seed 1 $(4) \
  > $(3) 2>&1 || status=$$?; \
grep -v -e '^poppy: ' -e ': warning: ' -e '^ *Time: ' $(3) | tail -n 12; \
test $$status -eq 0
endef
