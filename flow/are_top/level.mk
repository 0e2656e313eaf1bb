LEVELS += are_top

# the detailed router's threads (see the Makefile's route stage)
are_top_ROUTE_THREADS ?= 12
are_top_rtl ?= $(filter-out rtl/are_tile.v,$(wildcard rtl/*.v))

# views of the hardened tile, from the tile's own build: the placed tile's
# for the floorplan and placement, the tile's clock tree stage's for the
# top's clock tree and route, which thus run while the tile routes, and the
# routed tile's from the top's final stage on
export TILE_LEF ?= build/are_tile/place_views/are_tile.lef
export TILE_PLACE_LIB_SS ?= build/are_tile/place_views/are_tile_ss.lib
export TILE_LIB_SS ?= build/are_tile/are_tile_ss.lib
export TILE_LIB_FF ?= build/are_tile/are_tile_ff.lib
export TILE_CTS_LIB_SS ?= build/are_tile/cts_views/are_tile_ss.lib
export TILE_CTS_LIB_FF ?= build/are_tile/cts_views/are_tile_ff.lib
export TILE_CTS_LEF ?= build/are_tile/cts_views/are_tile.lef
export TILE_ROUTED_LEF ?= build/are_tile/are_tile.lef

# inputs that the top's own stage scripts read beside the generic ones
build/are_top/1_synth.hash: flow/synth.tcl rtl/are_tile.v rtl/sim/fakeregfile_128x64.v
build/are_top/2_floorplan.hash: flow/are_top/views.tcl $(TILE_LEF) $(TILE_PLACE_LIB_SS)
build/are_top/4_place.hash: flow/are_top/views.tcl flow/are_top/bands.tcl flow/are_top/scan_stitch.tcl flow/are_top/enable_tree.tcl \
    $(TILE_PLACE_LIB_SS)
build/are_top/5_cts.hash: flow/are_top/views.tcl flow/are_top/scenes.tcl flow/are_top/bands.tcl flow/are_top/clock_tree.tcl \
    $(TILE_CTS_LIB_SS) $(TILE_CTS_LIB_FF)
build/are_top/5_route.hash: flow/are_top/views.tcl flow/are_top/scenes.tcl $(TILE_CTS_LIB_SS) $(TILE_CTS_LIB_FF) \
    $(TILE_CTS_LEF) flow/lef_obs.tcl
# the routed tile's abstract in place of the tree stage's, between the route
# and the final stage, which starts from its database (flow/are_top/final.tcl)
build/are_top/5_route_tile.hash: build/are_top/5_route.odb flow/are_top/tile_abstract.tcl flow/lef_obs.tcl \
    $(TILE_ROUTED_LEF) flow/openroad.tcl flow/platform.tcl flow/are_top/config.tcl FORCE
	$(stamp)
build/are_top/5_route_tile.odb: build/are_top/5_route_tile.hash
	@echo "are_top: tile abstract"
	@start=$$(date +%s) && \
	  LEVEL=are_top THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/are_top/tile_abstract.tcl 2>&1 \
	    | tee build/are_top/logs/tile_abstract.log && \
	  echo "tile_abstract $$(( $$(date +%s) - start )) s" >> build/are_top/logs/runtime.txt
build/are_top/6_final.hash: build/are_top/5_route_tile.odb flow/final.tcl flow/are_top/views.tcl flow/are_top/scenes.tcl \
    $(TILE_LIB_SS) $(TILE_LIB_FF)
build/are_top/6_final_gds.hash: flow/are_top/macros.json build/are_tile/6_final.gds

# The bumps that the power grid stage places are the sign-off's feed points;
# signoff/are_top.power.toml is the committed copy of the stage's list.
signoff/are_top.power.toml: build/are_top/3_pdn.odb
	{ echo "# generated: copied by make are_top-power-sources from the list that flow/are_top/pdn.tcl writes"; \
	  tail -n +2 build/are_top/bumps.toml; } > $@
are_top-power-sources: signoff/are_top.power.toml
.PHONY: are_top-power-sources

# paths and electrical checks of the placed top
build/are_top/reports/4_place.paths.txt: build/are_top/4_place.odb flow/are_top/place_report.tcl
	LEVEL=are_top THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/are_top/place_report.tcl 2>&1 \
	  | tee build/are_top/logs/place_report.log
are_top-place-report: build/are_top/reports/4_place.paths.txt

are_top: are_top-place are_top-place-report are_top-clock-report are_top-final are_top-gds
.PHONY: are_top are_top-place-report

# the top's picture adds a density map, since its cells are too small to see
build/are_top/4_place.png: build/are_top/4_place_png.hash flow/are_top/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/are_top/image.tcl 2>&1 | tee build/are_top/logs/image.log

# floorplan targets held on the placed top
are_top-check-floorplan: build/are_top/4_place.odb
	LEVEL=are_top $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
.PHONY: are_top-check-floorplan

# clock arrival at the port registers against the register mean (review
# finding R15), from the tree stage's database
build/are_top/reports/5_cts.port_arrival.txt: build/are_top/5_cts.odb flow/are_top/clock_report.tcl flow/are_top/bands.tcl \
    $(TILE_CTS_LIB_SS) $(TILE_CTS_LIB_FF)
	LEVEL=are_top THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/are_top/clock_report.tcl 2>&1 \
	  | tee build/are_top/logs/clock_report.log
are_top-clock-report: build/are_top/reports/5_cts.port_arrival.txt
.PHONY: are_top-clock-report
