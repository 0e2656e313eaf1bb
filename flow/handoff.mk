# Hand-off views of both levels in build/handoff/LEVEL/: GDS, LEF, Liberty
# at SS, TT and FF, netlist, parasitics and the constraints of both modes.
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

handoff-%: build/%/6_final.gds build/%/6_final.v build/%/6_final.spef
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	cp build/$*/6_final.gds $(HANDOFF)/$*/$*.gds
	cp build/$*/6_final.v $(HANDOFF)/$*/$*.v
	cp build/$*/6_final.spef $(HANDOFF)/$*/$*.spef
	cp constraints/$*_func.sdc constraints/$*_shift.sdc $(HANDOFF)/$*/
	cp $(filter %.lef %.lib,$^) $(HANDOFF)/$*/
	ls -l $(HANDOFF)/$*
handoff-are_tile: $(tile_views)
handoff-are_top: $(top_views)

handoff: handoff-are_tile handoff-are_top
.PHONY: handoff
