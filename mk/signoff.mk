# Sign-off

STA := sta -no_splash -no_init -threads 4 -exit
SIGNOFF_JOBS := 8
# Where the steps keep their logs and statuses, where signoff writes its runs, which configurations
# it reads, and which database stage the own checks read; a bad case sets them apart
SIGNOFF_CHECKS ?= build/signoff/checks
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CONFIGS ?= signoff
SIGNOFF_STAGE ?= final
FLAT_STANDIN := build/signoffcfg/flat

.PHONY: signoff signoff-checks signoff-bumps check-flat-timing check-flat-timing-SS check-flat-timing-FF \
  check-flat-timing-test check-flat-timing-cases flat-timing-standin

# Run one step, log it and keep its status, without stopping the run. A failing own check
# counts as open while signoff/pending has a row under its name, and a row under a passing one
# fails, because the row has then outlived its miss.
define signoff_step
	@mkdir -p $(SIGNOFF_CHECKS)
	@echo "== $(1)"
	@if { $(2); } 2>&1 | tee $(SIGNOFF_CHECKS)/$(1).log; then status=PASS; else status=FAIL; fi; \
	  row=$$(grep -sE "^$(1)([[:space:]]|$$)" signoff/pending || true); \
	  if [ "$(3)" = own ] && [ -n "$$row" ]; then \
	    if [ $$status = FAIL ]; then status=OPEN; else status=FAIL; echo "signoff/pending lists $(1), which passed" >> $(SIGNOFF_CHECKS)/$(1).log; fi; \
	  fi; \
	  echo $$status > $(SIGNOFF_CHECKS)/$(1).status
endef

# Run signoff whole on a level, where only the verdicts PASS and OPEN count as passed. A level that
# fails, or a run that gives no verdict, is kept as FAIL and the run goes on to the next step.
define signoff_level
	@mkdir -p $(SIGNOFF_CHECKS)
	@echo "== signoff $(1)"
	@signoff run $(SIGNOFF_CONFIGS)/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_CHECKS)/signoff-$(1).log || true; \
	  verdict=$$(grep -oE "^SIGNOFF (PASS|OPEN)" $(SIGNOFF_CHECKS)/signoff-$(1).log | tail -1 | cut -d' ' -f2 || true); \
	  echo $${verdict:-FAIL} > $(SIGNOFF_CHECKS)/signoff-$(1).status
endef

# Build a level only when the step it needs has passed. The line runs under make -n too, so
# that a dry run shows the whole build.
define signoff_build
	+@mkdir -p $(SIGNOFF_CHECKS); echo "== $(1)"; \
	  if [ -n "$(2)" ] && [ "$$(cat $(SIGNOFF_CHECKS)/$(2).status 2>/dev/null)" != PASS ]; then \
	    echo "not built, since $(2) did not pass" | tee $(SIGNOFF_CHECKS)/$(1).log; status=FAIL; \
	  elif $(MAKE) --no-print-directory $(3) 2>&1 | tee $(SIGNOFF_CHECKS)/$(1).log; then status=PASS; else status=FAIL; fi; \
	  echo $$status > $(SIGNOFF_CHECKS)/$(1).status
endef

# Rebuild both levels to GDS, then run the sign-off steps
signoff:
	@rm -rf $(SIGNOFF_CHECKS)
	$(call signoff_build,build-lzm_engine,,lzm_engine-route lzm_engine-final lzm_engine-gds lzm_engine-abstract)
	$(call signoff_build,build-lzm_top,build-lzm_engine,lzm_top-route lzm_top-final lzm_top-gds)
	$(call signoff_build,handoff,build-lzm_top,handoff)
	+@$(MAKE) --no-print-directory signoff-checks

# Run signoff whole on each level and the project's own checks on the routed databases, each step
# whatever the steps before it gave, then list every step in the folder with its status
signoff-checks:
	$(call signoff_step,bump-sources,DATABASE=build/lzm_top/$(SIGNOFF_STAGE).odb OUTPUT=$(SIGNOFF_CHECKS)/lzm_top.bumps.toml \
	  $(OPENROAD) scripts/write_bump_sources.tcl && cmp signoff/lzm_top.bumps.toml $(SIGNOFF_CHECKS)/lzm_top.bumps.toml,)
	$(call signoff_level,lzm_engine)
	$(call signoff_level,lzm_top)
	$(call signoff_step,check-four-state,scripts/check_four_state.sh,own)
	$(call signoff_step,check-scan-shift,STAGE=$(SIGNOFF_STAGE) scripts/check_scan_shift.sh,own)
	$(call signoff_step,check-flat-timing-SS,CORNER=SS $(STA) scripts/check_flat_timing.tcl,own)
	$(call signoff_step,check-flat-timing-FF,CORNER=FF $(STA) scripts/check_flat_timing.tcl,own)
	$(foreach level,$(LEVELS),$(foreach check,vt_mix utilization rules,\
	  $(call signoff_step,check-$(subst _,-,$(check))-$(level),LEVEL=$(level) STAGE=$(SIGNOFF_STAGE) $(OPENROAD) scripts/check_$(check).tcl,own)$(newline)))
	$(call signoff_step,check-top-drop,LEVEL=lzm_top STAGE=$(SIGNOFF_STAGE) $(OPENROAD) scripts/check_top_drop.tcl,own)
	@echo
	@echo "Sign-off steps (logs in $(SIGNOFF_CHECKS))"
	@failed=0; for file in $(SIGNOFF_CHECKS)/*.status; do \
	    name=$$(basename $$file .status); status=$$(cat $$file); \
	    printf '  %-28s %-5s %s\n' $$name $$status "$$(tail -1 $(SIGNOFF_CHECKS)/$$name.log | cut -c1-110)"; \
	    [ $$status = FAIL ] && failed=$$((failed + 1)); true; \
	  done; \
	  if [ $$failed -gt 0 ]; then echo "make signoff: $$failed steps failed"; exit 1; fi; \
	  echo "make signoff: every step passed or is open"

define newline


endef

# Write the top's bump sources for signoff from its floorplan
signoff-bumps: build/lzm_top/floorplan.odb
	$(OPENROAD) scripts/write_bump_sources.tcl

# Flat timing of both levels' final netlists and parasitics, one corner a session
check-flat-timing: check-flat-timing-SS check-flat-timing-FF

check-flat-timing-SS check-flat-timing-FF: check-flat-timing-%: lzm_engine-final lzm_top-final
	CORNER=$* $(STA) scripts/check_flat_timing.tcl

# The same on netlists of the placed databases, without parasitics, while no routed pair exists
flat-timing-standin: $(FLAT_STANDIN)/lzm_top.v $(FLAT_STANDIN)/lzm_engine.v

$(FLAT_STANDIN)/%.v: build/%/detail.odb
	@mkdir -p $(@D)
	$(OPENROAD) -threads 4 <(printf '%s\n' 'read_db $<' 'write_verilog $@') > $(@D)/$*.log 2>&1

check-flat-timing-test: flat-timing-standin
	TEST=1 CORNER=SS $(STA) scripts/check_flat_timing.tcl
	TEST=1 CORNER=FF $(STA) scripts/check_flat_timing.tcl

# A missing netlist or parasitics file must fail the check, not leave a part of the design untimed
check-flat-timing-cases: flat-timing-standin
	! CORNER=SS TOP_NETLIST=$(FLAT_STANDIN)/lzm_top.v ENGINE_NETLIST=$(FLAT_STANDIN)/lzm_engine.v \
	  TOP_SPEF=$(FLAT_STANDIN)/lzm_top_SS.spef ENGINE_SPEF=$(FLAT_STANDIN)/lzm_engine_SS.spef \
	  $(STA) scripts/check_flat_timing.tcl > $(FLAT_STANDIN)/spef_missing.log 2>&1
	tail -1 $(FLAT_STANDIN)/spef_missing.log | grep "FAIL check_flat_timing: no parasitics $(FLAT_STANDIN)/lzm_top_SS.spef"
	! CORNER=FF TOP_NETLIST=$(FLAT_STANDIN)/lzm_top.v ENGINE_NETLIST=$(FLAT_STANDIN)/lzm_engine_missing.v \
	  $(STA) scripts/check_flat_timing.tcl > $(FLAT_STANDIN)/netlist_missing.log 2>&1
	tail -1 $(FLAT_STANDIN)/netlist_missing.log | grep "FAIL check_flat_timing: no netlist $(FLAT_STANDIN)/lzm_engine_missing.v"
