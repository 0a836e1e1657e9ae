# Top clock tree and routing, final views, streams and the hand-off

CORNERS := SS TT FF
MODES := func shift
PYTHON_EXE ?= python3
FINAL_OUTPUTS := final.odb final.def final.v final.spef $(foreach corner,$(CORNERS),final_$(corner).spef) final.stream
HANDOFF_CONSTRAINTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),final_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := final.gds final.lef $(foreach corner,$(CORNERS),final_$(corner).lib) final.v final.spef $(HANDOFF_CONSTRAINTS)

.PHONY: lzm_top-cts lzm_top-global_route lzm_top-route $(foreach level,$(LEVELS),$(level)-eco) handoff $(foreach level,$(LEVELS),$(level)-final $(level)-gds $(level)-views)

STAGE_OUTPUTS += $(addprefix build/lzm_top/,cts.odb global_route.odb signal.guide route.guide route_trunk.odb route_clipped.guide route.odb) \
  $(foreach level,$(LEVELS),$(addprefix build/$(level)/,route.spef eco.odb eco_vt.odb $(FINAL_OUTPUTS) final.gds \
  $(foreach corner,$(CORNERS),final_$(corner).lib)))

lzm_top-cts: build/lzm_top/cts.odb
lzm_top-global_route: build/lzm_top/global_route.odb
lzm_top-route: build/lzm_top/route.odb
$(foreach level,$(LEVELS),$(eval $(level)-final: build/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: build/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval $(level)-views: build/$(level)/final.lef $(foreach corner,$(CORNERS),build/$(level)/final_$(corner).lib)))

build/lzm_top/cts.odb: build/lzm_top/detail.odb flow/cts_top.tcl flow/trunk_place.tcl flow/mirror.tcl flow/mirror_session.tcl flow/clock_balance.tcl flow/clock_balance_top.tcl $(RULES) $(COMMON) constraints/lzm_top_func.sdc $(ENGINE_VIEWS)
	$(call run_step,lzm_top,cts,LEVEL=lzm_top $(OPENROAD) flow/cts_top.tcl)
	@grep -E "^(balanced|Clock buffers:|before repair|after repair)" build/lzm_top/logs/cts.log

# Global routing with repair, then the clock nets into the engines alone on the clock layers,
# then detailed routing on the merged guides
build/lzm_top/global_route.odb build/lzm_top/signal.guide &: build/lzm_top/cts.odb flow/global_route_top.tcl flow/trunk_place.tcl $(RULES) $(COMMON) constraints/lzm_top_func.sdc
	$(call run_step,lzm_top,global_route,LEVEL=lzm_top $(OPENROAD) flow/global_route_top.tcl,build/lzm_top/global_route.odb build/lzm_top/signal.guide)
	@grep -E "^(global|round [0-9]) " build/lzm_top/logs/global_route.log

build/lzm_top/route.guide: build/lzm_top/global_route.odb build/lzm_top/signal.guide flow/clock_guides_top.tcl flow/trunk_guides.tcl $(RULES) $(COMMON)
	$(call run_step,lzm_top,clock_guides,LEVEL=lzm_top $(OPENROAD) flow/clock_guides_top.tcl)
	@grep -E "^Wrote .*route.guide" build/lzm_top/logs/clock_guides.log

build/lzm_top/route_trunk.odb build/lzm_top/route_clipped.guide &: build/lzm_top/global_route.odb build/lzm_top/route.guide \
  flow/route_trunk.tcl flow/route_trunk_again.tcl flow/trunk_guides.tcl flow/trunk_route.tcl $(RULES) $(COMMON) constraints/lzm_top_func.sdc
	$(call run_step,lzm_top,route_trunk,LEVEL=lzm_top $(OPENROAD) flow/route_trunk.tcl,build/lzm_top/route_trunk.odb build/lzm_top/route_clipped.guide)

build/lzm_top/route.odb: build/lzm_top/route_trunk.odb build/lzm_top/route_clipped.guide flow/route.tcl flow/trunk_guides.tcl \
  flow/trunk_route.tcl $(RULES) $(COMMON) constraints/lzm_top_func.sdc
	$(call run_step,lzm_top,route,LEVEL=lzm_top $(OPENROAD) flow/route.tcl)

# Timing ECO on each routed level: repair on extracted parasitics, route the changed nets again
$(foreach level,$(LEVELS),$(eval $(level)-eco: build/$(level)/eco.odb))

build/%/route.spef: build/%/route.odb flow/extract.tcl $(COMMON)
	$(call run_step,$*,extract_route,LEVEL=$* STAGE=route $(OPENROAD) flow/extract.tcl)

# The top's ECO runs flow/eco.tcl through flow/eco_top.tcl, which keeps its setup repair from
# removing buffers; flow/eco.tcl stays as the signed-off engine's ECO ran it
build/lzm_top/eco.odb: build/lzm_top/route.odb build/lzm_top/route.spef flow/eco.tcl flow/eco_top.tcl flow/trunk_guides.tcl flow/trunk_route.tcl $(RULES) $(COMMON) constraints/lzm_top_func.sdc
	$(call run_step,lzm_top,eco,LEVEL=lzm_top $(OPENROAD) flow/eco_top.tcl)
	@grep -E "^(ECO cells|before|after) " build/lzm_top/logs/eco.log

build/%/eco.odb: build/%/route.odb build/%/route.spef flow/eco.tcl flow/trunk_guides.tcl flow/trunk_route.tcl $(RULES) $(COMMON) constraints/%_func.sdc
	$(call run_step,$*,eco,LEVEL=$* $(OPENROAD) flow/eco.tcl)
	@grep -E "^(ECO cells|before|after) " build/$*/logs/eco.log

# Setup repair by Vt swaps alone on each level's ECO database, which changes no wire
build/%/eco_vt.odb: build/%/eco.odb flow/eco_vt.tcl flow/eco_vt_apply.tcl $(RULES) $(COMMON) constraints/%_func.sdc
	$(call run_step,$*,eco_vt,LEVEL=$* $(OPENROAD) flow/eco_vt.tcl)
	@grep -E "^(Vt swaps|before|after) " build/$*/logs/eco_vt.log

# Final database, DEF, netlist, parasitics and the list of layouts to merge, from each level's
# Vt swap database
FINAL_SOURCE_lzm_engine := eco_vt
FINAL_SOURCE_lzm_top := eco_vt
define final_rule
$(addprefix build/$(1)/,$(FINAL_OUTPUTS)) &: build/$(1)/$(FINAL_SOURCE_$(1)).odb flow/final.tcl $$(COMMON)
	$$(call run_step,$(1),final,LEVEL=$(1) SOURCE_STAGE=$(FINAL_SOURCE_$(1)) $$(OPENROAD) flow/final.tcl,$(addprefix build/$(1)/,$(FINAL_OUTPUTS)))
endef
$(foreach level,$(LEVELS),$(eval $(call final_rule,$(level))))

# Stream, with the engine's own stream merged at the top
build/%/final.gds: build/%/final.def build/%/final.stream flow/gds.py
	$(call run_step,$*,gds,$(PYTHON_EXE) flow/gds.py $*)
	@tail -1 build/$*/logs/gds.log

build/lzm_top/final.gds: build/lzm_engine/final.gds

# Hand-off views of each level, one session a corner
build/%/final.lef: build/%/final_SS.lib
	@test -f $@

define views_rule
build/%/final_$(1).lib: build/%/final.odb build/%/final.spef flow/views.tcl flow/view_model.tcl $$(COMMON) constraints/%_func.sdc
	$$(call run_step,$$*,views_$(1),LEVEL=$$* CORNER=$(1) $$(OPENROAD) flow/views.tcl,$$@ $(if $(filter SS,$(1)),build/$$*/final.lef))
endef
$(foreach corner,$(CORNERS),$(eval $(call views_rule,$(corner))))

# Hand-off constraints of each mode and corner, with every port delay counted from the clock
# port, so that they read without the port budget procedures. The top's session reads the
# engine's timing view of its corner.
define handoff_sdc_rule
build/%/final_$(1)_$(2).sdc: build/%/final.odb build/%/final_$(2).spef flow/handoff_sdc.tcl $$(COMMON) constraints/%_$(1).sdc
	$$(call run_step,$$*,handoff_sdc_$(1)_$(2),LEVEL=$$* MODE=$(1) CORNER=$(2) $$(OPENROAD) flow/handoff_sdc.tcl)

build/lzm_top/final_$(1)_$(2).sdc: build/lzm_engine/lzm_engine_$(2).lib
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))
STAGE_OUTPUTS += $(foreach level,$(LEVELS),$(addprefix build/$(level)/,$(HANDOFF_CONSTRAINTS)))

# Gather every level's stream, views, netlist, parasitics and constraints, both as written and
# with their port delays resolved, then list them with their hashes, steps and commit in
# build/handoff/MANIFEST
handoff: $(foreach level,$(LEVELS),$(foreach view,$(HANDOFF_VIEWS),build/$(level)/$(view))) scripts/handoff_manifest.py
	@rm -rf build/handoff
	@for level in $(LEVELS); do \
	  mkdir -p build/handoff/$$level; \
	  for view in $(HANDOFF_VIEWS); do cp build/$$level/$$view build/handoff/$$level/$${view/final/$$level}; done; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc build/handoff/$$level/; \
	  echo "== $$level: $$(ls build/handoff/$$level | tr '\n' ' ')"; \
	done
	python3 scripts/handoff_manifest.py --handoff build/handoff --levels $(LEVELS)

# Each level timed with its hand-off constraints alone, one mode and corner a session. NETLIST and
# PARASITICS name other files of the same layout, for example those of a signoff run.
HANDOFF_TIMING := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,SS FF,handoff-timing-$(level)-$(mode)-$(corner))))
.PHONY: handoff-timing $(HANDOFF_TIMING)
handoff-timing: $(HANDOFF_TIMING)

define handoff_timing_rule
handoff-timing-$(1)-$(2)-$(3): build/$(1)/final_$(2)_$(3).sdc build/$(1)/final.v build/$(1)/final_$(3).spef
	LEVEL=$(1) MODE=$(2) CORNER=$(3) $$(STA) flow/handoff_timing.tcl 2>&1 | tee build/$(1)/logs/handoff_timing_$(2)_$(3).log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,SS FF,$(eval $(call handoff_timing_rule,$(level),$(mode),$(corner))))))

# The top timed on the engine's timing view against the top timed flat, path group by path group,
# one corner a session
.PHONY: check-views check-views-SS check-views-FF check-views-test check-views-cases
check-views: check-views-SS check-views-FF

check-views-SS check-views-FF: check-views-%: lzm_engine-final lzm_top-final build/lzm_engine/lzm_engine_%.lib
	CORNER=$* $(STA) scripts/compare_views.tcl

# The same on the netlist of the top's clock tree stage without its parasitics, while no routed
# top exists
VIEWS_STANDIN := build/checks/compare_views/lzm_top_cts.v

$(VIEWS_STANDIN): build/lzm_top/cts.odb
	@mkdir -p $(@D)
	$(OPENROAD) -threads 4 <(printf '%s\n' 'read_db $<' 'write_verilog $@') > $(@D)/lzm_top_cts.log 2>&1

check-views-test: $(VIEWS_STANDIN) lzm_engine-final $(ENGINE_VIEWS)
	TEST=1 CORNER=SS TOP_NETLIST=$(VIEWS_STANDIN) $(STA) scripts/compare_views.tcl
	TEST=1 CORNER=FF TOP_NETLIST=$(VIEWS_STANDIN) $(STA) scripts/compare_views.tcl

# A missing input must fail the comparison, not leave a view untimed
check-views-cases:
	@mkdir -p build/checks/compare_views
	! CORNER=SS TOP_NETLIST=build/checks/compare_views/lzm_top_missing.v $(STA) scripts/compare_views.tcl \
	  > build/checks/compare_views/input_missing.log 2>&1
	tail -1 build/checks/compare_views/input_missing.log | grep "FAIL compare_views: no input build/checks/compare_views/lzm_top_missing.v"
