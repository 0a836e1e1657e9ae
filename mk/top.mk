# Top clock tree and routing, final views, streams and the hand-off

CORNERS := SS TT FF
PYTHON_EXE ?= python3
HANDOFF_VIEWS := final.gds final.lef $(foreach corner,$(CORNERS),final_$(corner).lib) final.v final.spef

.PHONY: lzm_top-cts lzm_top-route handoff $(foreach level,$(LEVELS),$(level)-final $(level)-gds $(level)-views)

lzm_top-cts: build/lzm_top/cts.odb
lzm_top-route: build/lzm_top/route.odb
$(foreach level,$(LEVELS),$(eval $(level)-final: build/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: build/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval $(level)-views: build/$(level)/final.lef $(foreach corner,$(CORNERS),build/$(level)/final_$(corner).lib)))

build/lzm_top/cts.odb: build/lzm_top/detail.odb flow/cts_top.tcl $(RULES) $(COMMON) constraints/lzm_top_func.sdc $(ENGINE_VIEWS)
	$(call run_step,lzm_top,cts,LEVEL=lzm_top $(OPENROAD) flow/cts_top.tcl)
	@grep -E "^(Balance after|before repair|after repair)" build/lzm_top/logs/cts.log

build/lzm_top/route.odb: build/lzm_top/cts.odb flow/route_top.tcl $(RULES) $(COMMON) constraints/lzm_top_func.sdc
	$(call run_step,lzm_top,route,LEVEL=lzm_top $(OPENROAD) flow/route_top.tcl)
	@grep -E "^(global|routed) " build/lzm_top/logs/route.log

# Final database, DEF, netlist, parasitics and the list of layouts to merge
build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef $(foreach corner,$(CORNERS),build/%/final_$(corner).spef) build/%/final.stream &: build/%/route.odb flow/final.tcl $(COMMON)
	$(call run_step,$*,final,LEVEL=$* $(OPENROAD) flow/final.tcl)

# Stream, with the engine's own stream merged at the top
build/%/final.gds: build/%/final.def build/%/final.stream flow/gds.py
	$(call run_step,$*,gds,$(PYTHON_EXE) flow/gds.py $*)
	@tail -1 build/$*/logs/gds.log

build/lzm_top/final.gds: build/lzm_engine/final.gds

# Hand-off views of each level, one session a corner
build/%/final.lef: build/%/final_SS.lib
	@test -f $@

define views_rule
build/%/final_$(1).lib: build/%/final.odb build/%/final.spef flow/views.tcl $$(COMMON) constraints/%_func.sdc
	$$(call run_step,$$*,views_$(1),LEVEL=$$* CORNER=$(1) $$(OPENROAD) flow/views.tcl)
endef
$(foreach corner,$(CORNERS),$(eval $(call views_rule,$(corner))))

# Gather every level's stream, views, netlist, parasitics and constraints
handoff: $(foreach level,$(LEVELS),$(foreach view,$(HANDOFF_VIEWS),build/$(level)/$(view)))
	@for level in $(LEVELS); do \
	  mkdir -p build/handoff/$$level; \
	  for view in $(HANDOFF_VIEWS); do cp build/$$level/$$view build/handoff/$$level/$${view/final/$$level}; done; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc build/handoff/$$level/; \
	  echo "== $$level: $$(ls build/handoff/$$level | tr '\n' ' ')"; \
	done
