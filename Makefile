# Fanworm-LZM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit
YOSYS := yosys -c
LEVELS := lzm_engine lzm_top
LEVEL ?= lzm_engine
STAGE ?= detail
STAGES := synth floorplan place detail report

# RTL files of a level: the design file's list, or every RTL file with the package first
rtl_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' designs/$(1).json),rtl/lzm_pkg.sv $(filter-out rtl/lzm_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Run a flow step of a level, keeping its log and showing the end of it on failure. A stage that
# writes under build/ is kept while its command and the content of its inputs match the digest of
# its last passing run (build/LEVEL/STEP.digest), whatever the file dates. The new digest is moved
# in place only after the step has passed, so a failed or interrupted step leaves none.
define run_step
	@mkdir -p build/$(1)/logs
	@verdict=$$($(call stage_check,$(1),$(2),$(3),$(4))); \
	  if [ "$$verdict" = current ]; then echo "== $(1) $(2) kept"; exit 0; fi; \
	  echo "== $(1) $(2)$${verdict:+ ($$verdict)}"; \
	  $(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -30 build/$(1)/logs/$(2).log; echo "$(1) $(2) failed, see build/$(1)/logs/$(2).log"; \
	    rm -f build/$(1)/$(2).digest.new; exit 1; }; \
	  if [ -f build/$(1)/$(2).digest.new ]; then mv build/$(1)/$(2).digest.new build/$(1)/$(2).digest; fi
endef

# Compare a stage with its digest. A stage that writes several files names them all in argument 4.
stage_check = $(if $(filter build/%,$@),scripts/stage_digest.py build/$(1)/$(2).digest \
  --command '$(subst ','\'',$(3))' --outputs $(or $(4),$@) --inputs $(filter-out FORCE,$^),true)

# Visit every stage output on every run, so that its digest and not its date decides
STAGE_OUTPUTS := $(foreach level,$(LEVELS),$(addprefix build/$(level)/,synth.v floorplan.odb place.odb detail.odb \
  reports/placed_timing.rpt reports/final.png)) \
  $(addprefix build/lzm_engine/,cts.odb global_route.odb route_trunk.odb route_clipped.guide route.odb $(foreach corner,SS TT FF,lzm_engine_$(corner).lib))

COMMON := flow/settings.tcl flow/common.tcl
RULES := flow/rules.tcl
ENGINE_VIEWS := build/lzm_engine/lzm_engine.lef $(foreach corner,SS TT FF,build/lzm_engine/lzm_engine_$(corner).lib)

.PHONY: all ci ci-model ci-function ci-early ci-checks check-four-state check-cases check-top-drop check-scan-shift check-scan-shift-cases lzm_engine-cts lzm_engine-global_route lzm_engine-route ci-flow check-floorplan check-floorplan-cases check-placed-cases early-lzm_engine early-lzm_top \
  $(foreach level,$(LEVELS),$(foreach stage,$(STAGES) clean,$(level)-$(stage))) lzm_engine-abstract

all: lzm_engine-report lzm_top-report

# Stage targets
$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: build/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-detail: build/$(level)/detail.odb))
$(foreach level,$(LEVELS),$(eval $(level)-report: build/$(level)/reports/placed_timing.rpt))
lzm_engine-abstract: $(ENGINE_VIEWS)

$(foreach level,$(LEVELS),$(eval $(level)-clean: ; rm -rf build/$(level)))

# Synthesis; the top reads the engine as a black box from its abstract
build/lzm_engine/synth.v: $(call rtl_files,lzm_engine) flow/synth.tcl flow/settings.tcl
	$(call run_step,lzm_engine,synth,LEVEL=lzm_engine RTL_FILES="$(call rtl_files,lzm_engine)" $(YOSYS) flow/synth.tcl)

build/lzm_top/synth.v: $(call rtl_files,lzm_top) flow/synth.tcl flow/settings.tcl $(ENGINE_VIEWS)
	$(call run_step,lzm_top,synth,LEVEL=lzm_top RTL_FILES="$(call rtl_files,lzm_top)" $(YOSYS) flow/synth.tcl)

# Floorplan with macros, pins, scan flops, taps, power grid and rules
build/lzm_engine/floorplan.odb: build/lzm_engine/synth.v flow/floorplan_engine.tcl flow/pdn_engine.tcl \
  flow/scan_swap.tcl $(RULES) $(COMMON) constraints/lzm_engine_func.sdc
	$(call run_step,lzm_engine,floorplan,LEVEL=lzm_engine $(OPENROAD) flow/floorplan_engine.tcl)

build/lzm_top/floorplan.odb: build/lzm_top/synth.v flow/floorplan_top.tcl flow/pdn_top.tcl \
  flow/scan_swap.tcl $(RULES) $(COMMON) constraints/lzm_top_func.sdc $(ENGINE_VIEWS)
	$(call run_step,lzm_top,floorplan,LEVEL=lzm_top $(OPENROAD) flow/floorplan_top.tcl)

# Global placement with scan stitching, then detailed placement and reports
build/%/place.odb: build/%/floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(RULES) $(COMMON) constraints/%_func.sdc
	$(call run_step,$*,place,LEVEL=$* $(OPENROAD) flow/place.tcl)

build/%/detail.odb: build/%/place.odb flow/detail.tcl $(RULES) $(COMMON) constraints/%_func.sdc
	$(call run_step,$*,detail,LEVEL=$* $(OPENROAD) flow/detail.tcl)

build/%/reports/placed_timing.rpt: build/%/detail.odb flow/report.tcl $(COMMON) constraints/%_func.sdc
	$(call run_step,$*,report,LEVEL=$* $(OPENROAD) flow/report.tcl)
	@head -3 $@
	@head -2 build/$*/reports/density.rpt

# Engine clock tree, global routing with repair, and detailed routing with fill
lzm_engine-cts: build/lzm_engine/cts.odb
lzm_engine-global_route: build/lzm_engine/global_route.odb
lzm_engine-route: build/lzm_engine/route.odb

build/lzm_engine/cts.odb: build/lzm_engine/detail.odb flow/cts.tcl flow/trunk_place.tcl flow/mirror.tcl flow/mirror_session.tcl flow/clock_balance.tcl flow/scan_reorder.tcl $(RULES) $(COMMON) constraints/lzm_engine_func.sdc
	$(call run_step,lzm_engine,cts,LEVEL=lzm_engine $(OPENROAD) flow/cts.tcl)

build/lzm_engine/global_route.odb build/lzm_engine/route.guide &: build/lzm_engine/cts.odb flow/global_route.tcl $(RULES) $(COMMON) constraints/lzm_engine_func.sdc
	$(call run_step,lzm_engine,global_route,LEVEL=lzm_engine $(OPENROAD) flow/global_route.tcl,build/lzm_engine/global_route.odb build/lzm_engine/route.guide)

build/lzm_engine/route_trunk.odb build/lzm_engine/route_clipped.guide &: build/lzm_engine/global_route.odb build/lzm_engine/route.guide flow/route_trunk.tcl flow/route_trunk_again.tcl \
  flow/trunk_guides.tcl flow/trunk_route.tcl $(RULES) $(COMMON) constraints/lzm_engine_func.sdc
	$(call run_step,lzm_engine,route_trunk,LEVEL=lzm_engine $(OPENROAD) flow/route_trunk.tcl,build/lzm_engine/route_trunk.odb build/lzm_engine/route_clipped.guide)

build/lzm_engine/route.odb: build/lzm_engine/route_trunk.odb build/lzm_engine/route_clipped.guide flow/route.tcl flow/trunk_guides.tcl \
  flow/trunk_route.tcl $(RULES) $(COMMON) constraints/lzm_engine_func.sdc
	$(call run_step,lzm_engine,route,LEVEL=lzm_engine $(OPENROAD) flow/route.tcl)

# Picture of a level's routed layout
$(foreach level,$(LEVELS),$(eval $(level)-picture: build/$(level)/reports/final.png))

build/%/reports/final.png: build/%/final.odb flow/picture.tcl $(COMMON)
	$(call run_step,$*,picture,LEVEL=$* STAGE=final $(OPENROAD) flow/picture.tcl)

# Engine abstract for the top: the layout abstract and one timing view a corner, each in its own
# session, from the routed engine, or from the placed one when only CI goals are made
ENGINE_ABSTRACT_STAGE ?= $(if $(filter-out ci ci-%,$(or $(MAKECMDGOALS),all)),final,detail)
ENGINE_ABSTRACT_INPUTS := build/lzm_engine/$(ENGINE_ABSTRACT_STAGE).odb $(if $(filter final,$(ENGINE_ABSTRACT_STAGE)),build/lzm_engine/final.spef)

build/lzm_engine/lzm_engine_%.lib: $(ENGINE_ABSTRACT_INPUTS) flow/abstract.tcl flow/view_model.tcl $(COMMON) constraints/lzm_engine_func.sdc
	$(call run_step,lzm_engine,abstract_$*,LEVEL=lzm_engine CORNER=$* STAGE=$(ENGINE_ABSTRACT_STAGE) $(OPENROAD) flow/abstract.tcl,$@ $(if $(filter SS,$*),build/lzm_engine/lzm_engine.lef))

build/lzm_engine/lzm_engine.lef: build/lzm_engine/lzm_engine_SS.lib
	@test -f $@

# Continuous integration: the engine through global placement, with its constraint, macro,
# supply and floorplan checks, and both checks seen to fail on their bad cases
SDC_WARNINGS := WARNING STA-[0-9]+\] .*(not found|no valid objects)

ci: ci-model ci-function ci-flow ci-early ci-checks

# The model's own tests
ci-model:
	python3 -m pytest -q model/test_model.py

# Benches, mutants and coverage of each level on the RTL
ci-function: ci-function-lzm_engine ci-function-lzm_top

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-$* -j 4

# Constraints and taps of each level on its placed database
ci-early: ci-early-lzm_engine ci-early-lzm_top

ci-early-%: build/%/detail.odb
	signoff run signoff/$*.toml --early build/$*/detail.odb --out build/signoff/early-$* -j 4

# The project's own checks that run before routing, and each of them on its bad case
ci-checks: check-four-state check-vt-mix-lzm_engine check-vt-mix-lzm_top check-utilization-lzm_engine \
  check-utilization-lzm_top check-rules-placed-lzm_engine check-rules-placed-lzm_top check-cases

check-four-state: $(foreach level,$(LEVELS),build/$(level)/synth.v)
	scripts/check_four_state.sh

check-vt-mix-%: build/%/$(STAGE).odb
	LEVEL=$* STAGE=$(STAGE) $(OPENROAD) scripts/check_vt_mix.tcl

check-utilization-%: build/%/$(STAGE).odb
	LEVEL=$* STAGE=$(STAGE) $(OPENROAD) scripts/check_utilization.tcl

check-rules-%: build/%/$(STAGE).odb
	LEVEL=$* STAGE=$(STAGE) $(OPENROAD) scripts/check_rules.tcl

# Before routing only the padding and the M7 reservation can be checked
check-rules-placed-%: build/%/detail.odb
	LEVEL=$* STAGE=detail PLACED_ONLY=1 $(OPENROAD) scripts/check_rules.tcl

check-cases: build/lzm_engine/detail.odb build/lzm_top/detail.odb
	scripts/run_bad_cases.sh

# Supply drop of the top with the engines fed along their pins. Before the final database there
# is no power run, so give the engine's power and, on a placed top, the cells' power in all:
# make check-top-drop STAGE=detail ENGINE_MW=151.0 CELL_MW=16.9
check-top-drop: build/lzm_top/$(STAGE).odb
	LEVEL=lzm_top STAGE=$(STAGE) $(OPENROAD) scripts/check_top_drop.tcl

# Scan shift through every chain of both levels, about eight minutes, so outside CI
check-scan-shift: build/lzm_engine/$(STAGE).odb build/lzm_top/$(STAGE).odb
	STAGE=$(STAGE) scripts/check_scan_shift.sh

# Each of its bad cases must fail with the failure that it names
check-scan-shift-cases: build/lzm_engine/detail.odb build/lzm_top/detail.odb
	@mkdir -p build/checks
	! scripts/check_scan_shift.sh lzm_engine --case tests/cases/checks/scan_enable_tied_low.tcl > build/checks/scan_enable_tied_low.log 2>&1
	tail -1 build/checks/scan_enable_tied_low.log | grep -q "chain 2: shifted length or inversion differs"
	! scripts/check_scan_shift.sh lzm_engine --case tests/cases/checks/scan_link_cut.tcl > build/checks/scan_link_cut.log 2>&1
	tail -1 build/checks/scan_link_cut.log | grep -q "chain 1 stops after 299 flops"
	! scripts/check_scan_shift.sh lzm_top --case tests/cases/checks/scan_stage_unclocked.tcl > build/checks/scan_stage_unclocked.log 2>&1
	tail -1 build/checks/scan_stage_unclocked.log | grep -q "lzm_top chain 13: shifted length or inversion differs"

ci-flow: build/lzm_engine/place.odb
	$(call run_step,lzm_engine,check_placed_func,LEVEL=lzm_engine STAGE=place MODE=func $(OPENROAD) scripts/check_placed.tcl)
	$(call run_step,lzm_engine,check_placed_shift,LEVEL=lzm_engine STAGE=place MODE=shift $(OPENROAD) scripts/check_placed.tcl)
	@grep -h "Mode\|Checked\|checks" build/lzm_engine/logs/check_placed_{func,shift}.log
	@echo "== lzm_engine constraint warnings in the logs"
	@! grep -E "$(SDC_WARNINGS)" build/lzm_engine/logs/{floorplan,place,check_placed_func,check_placed_shift}.log
	$(MAKE) --no-print-directory check-floorplan LEVEL=lzm_engine STAGE=place
	$(MAKE) --no-print-directory check-floorplan-cases
	$(MAKE) --no-print-directory check-placed-cases

check-floorplan: build/$(LEVEL)/$(STAGE).odb
	$(call run_step,$(LEVEL),check_floorplan,LEVEL=$(LEVEL) STAGE=$(STAGE) $(OPENROAD) scripts/check_floorplan.tcl)
	@tail -4 build/$(LEVEL)/logs/check_floorplan.log

# Each bad case must make its check fail with the failure that its header names. A constraint
# that matches nothing shows only as a warning in the log, which counts as the failure sdc.
define run_cases
	@for case in tests/cases/$(1)/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  log=build/lzm_engine/logs/$(1)_$$name.log; \
	  if LEVEL=lzm_engine STAGE=place MODE=func CASE=$$case $(OPENROAD) $(2) > $$log 2>&1; then status=0; else status=1; fi; \
	  if grep -qE "$(SDC_WARNINGS)" $$log; then echo "FAILED sdc: $$(grep -m1 -E "$(SDC_WARNINGS)" $$log)" >> $$log; status=1; fi; \
	  if [ $$status = 0 ]; then echo "FAIL $$name: the check passed a bad case"; exit 1; fi; \
	  if ! grep -q "FAILED $$expected" $$log; then echo "FAIL $$name: no failure of $$expected, see $$log"; exit 1; fi; \
	  echo "ok   $$name: $$(grep -m1 "FAILED $$expected" $$log)"; \
	done
endef

check-floorplan-cases: build/lzm_engine/place.odb
	$(call run_cases,floorplan,scripts/check_floorplan.tcl)

check-placed-cases: build/lzm_engine/place.odb
	$(call run_cases,placed,scripts/check_placed.tcl)

# Early sign-off of each level's constraints and taps on its placed database
early-lzm_engine: build/lzm_engine/detail.odb
	signoff run signoff/lzm_engine.toml --early build/lzm_engine/detail.odb

early-lzm_top: build/lzm_top/detail.odb
	signoff run signoff/lzm_top.toml --early build/lzm_top/detail.odb

# Stage rules kept in their own files
include $(sort $(wildcard mk/*.mk))

$(STAGE_OUTPUTS): FORCE
.PHONY: FORCE
FORCE:
