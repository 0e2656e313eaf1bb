# Hand-off views of both levels in build/handoff/LEVEL/: GDS, LEF, Liberty
# at SS, TT and FF, netlist, parasitics and the constraints of both modes at
# each corner.
# The tile's LEF and Liberty are the views that the top reads (flow/are_tile/
# level.mk); the top's are written by flow/are_top/handoff_views.tcl, one
# corner a session.
HANDOFF := build/handoff
top_views = build/are_top/handoff/are_top.lef $(foreach corner,ss tt ff,build/are_top/handoff/are_top_$(corner).lib)

build/are_top/handoff.hash: build/are_top/6_final.odb build/are_top/6_final.spef flow/are_top/handoff_views.tcl \
    flow/are_top/views.tcl flow/are_top/scenes.tcl constraints/are_top_views.sdc flow/openroad.tcl flow/platform.tcl \
    flow/are_top/config.tcl FORCE
	$(stamp)
$(top_views) &: build/are_top/handoff.hash
	for corner in SS TT FF; do \
	  CORNER=$$corner LEVEL=are_top THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    flow/are_top/handoff_views.tcl 2>&1 | tee build/are_top/logs/handoff_views_$$corner.log || exit 1; \
	done

# Standalone constraints of each mode at each corner: the mode's SDC read on
# the level's final database, with its port budgets resolved to numbers
# (flow/handoff_sdc.tcl), one session a mode and corner.
build/%/handoff_sdc.hash: build/%/6_final.odb build/%/6_final.spef flow/handoff_sdc.tcl flow/corners.tcl \
    constraints/$$*_func.sdc constraints/$$*_shift.sdc \
    $$(wildcard flow/$$*/scenes.tcl flow/$$*/views.tcl flow/$$*/eco_flavours.tcl) $(openroad_common) FORCE
	$(stamp)
build/are_top/handoff_sdc.hash: $(foreach corner,ss tt ff,build/are_tile/are_tile_$(corner).lib)
define handoff_sdc_rule
$(1)_handoff_sdc := $(foreach mode,func shift,$(foreach corner,ss tt ff,build/$(1)/handoff_sdc/$(1)_$(mode)_$(corner).sdc))
$$($(1)_handoff_sdc) &: build/$(1)/handoff_sdc.hash
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    MODE=$$$$mode CORNER=$$$$corner LEVEL=$(1) THREADS=$$(THREADS) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	      flow/handoff_sdc.tcl 2>&1 | tee build/$(1)/logs/handoff_sdc_$$$${mode}_$$$$corner.log || exit 1; \
	  done; \
	done
$(1)-handoff-sdc: $$($(1)_handoff_sdc)
.PHONY: $(1)-handoff-sdc
endef
$(foreach level,are_tile are_top,$(eval $(call handoff_sdc_rule,$(level))))

handoff-%: build/%/6_final.gds build/%/6_final.v build/%/6_final.spef
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	cp build/$*/6_final.gds $(HANDOFF)/$*/$*.gds
	cp build/$*/6_final.v $(HANDOFF)/$*/$*.v
	cp build/$*/6_final.spef $(HANDOFF)/$*/$*.spef
	cp $(filter %.lef %.lib %.sdc,$^) $(HANDOFF)/$*/
	ls -l $(HANDOFF)/$*
handoff-are_tile: $(tile_views) $(are_tile_handoff_sdc)
handoff-are_top: $(top_views) $(are_top_handoff_sdc)

handoff: handoff-are_tile handoff-are_top
.PHONY: handoff
