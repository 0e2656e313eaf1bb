# Each level is built in build/LEVEL/ by one script per stage. A level lists
# itself in flow/LEVEL/level.mk and may replace any generic stage script
# flow/STAGE.tcl by its own flow/LEVEL/STAGE.tcl.

THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: all FORCE

# the default goal, whose levels the included files list
all:

LEVELS :=
include $(wildcard flow/*/level.mk)

all: $(LEVELS)

# Stage results and their hashes are named here, so that make keeps them
# instead of deleting them as intermediate files.
results = 1_synth.hash 1_synth.v 2_floorplan.hash 2_floorplan.odb 3_pdn.hash 3_pdn.odb \
  4_place.hash 4_place.odb 4_place_png.hash 4_place.png 5_cts.hash 5_cts.odb 5_route.hash 5_route.odb \
  6_final.hash 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final_gds.hash 6_final.gds \
  6_final_png.hash 6_final.png
$(foreach level,$(LEVELS),$(addprefix build/$(level)/,$(results))):

# the level's own script for a stage, else the generic one
script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

# Every stage has a hash of its inputs' content in build/LEVEL/STAGE.hash,
# rewritten only when the hash changes, so that a stage reruns when an input
# changes and not when it is merely touched or checked out again.
define stamp
@mkdir -p $(@D)/logs
@{ echo "threads $(THREADS)"; $(1) sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage, log it and record its run time
define run
@echo "$*: $(2)"
@start=$$(date +%s) && \
  LEVEL=$* THREADS=$(THREADS) $(1) 2>&1 | tee build/$*/logs/$(2).log && \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$*/logs/runtime.txt
endef

common = flow/platform.tcl flow/$$*/config.tcl
openroad_common = $(common) flow/openroad.tcl

# synthesis
build/%/1_synth.hash: $$($$*_rtl) $$(call script,$$*,synth) $(common) FORCE
	$(stamp)
build/%/1_synth.v: build/%/1_synth.hash
	$(call run,RTL_FILES="$($*_rtl)" $(YOSYS) -q -l build/$*/logs/yosys.log -c $(call script,$*,synth),synth)

# floorplan, pins and scan flops
build/%/2_floorplan.hash: build/%/1_synth.v $$(call script,$$*,floorplan) flow/scan_swap.tcl $(openroad_common) FORCE
	$(stamp)
build/%/2_floorplan.odb: build/%/2_floorplan.hash
	$(call run,$(OPENROAD) -exit -no_init -threads $(THREADS) $(call script,$*,floorplan),floorplan)

# taps and power grid
build/%/3_pdn.hash: build/%/2_floorplan.odb $$(call script,$$*,pdn) $(openroad_common) FORCE
	$(stamp)
build/%/3_pdn.odb: build/%/3_pdn.hash
	$(call run,$(OPENROAD) -exit -no_init -threads $(THREADS) $(call script,$*,pdn),pdn)

# placement, scan chains and setup repair
build/%/4_place.hash: build/%/3_pdn.odb $$(call script,$$*,place) flow/scan_stitch.tcl \
    constraints/$$*_func.sdc $(openroad_common) FORCE
	$(stamp)
build/%/4_place.odb: build/%/4_place.hash
	$(call run,$(OPENROAD) -exit -no_init -threads $(THREADS) $(call script,$*,place),place)

# picture of the placed level
build/%/4_place_png.hash: build/%/4_place.odb flow/image.tcl FORCE
	$(stamp)
build/%/4_place.png: build/%/4_place_png.hash
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/image.tcl,image)

# clock tree, then setup and hold repair at every repair corner
build/%/5_cts.hash: build/%/4_place.odb $$(call script,$$*,cts) flow/corners.tcl flow/summary.tcl flow/clock_balance.tcl \
    constraints/$$*_func.sdc $(openroad_common) FORCE
	$(stamp)
build/%/5_cts.odb: build/%/5_cts.hash
	$(call run,$(OPENROAD) -exit -no_init -threads $(THREADS) $(call script,$*,cts),cts)

# global route with repair, antennas and detailed route; the detailed router
# of a level may take more threads than the other stages (LEVEL_ROUTE_THREADS,
# for example are_top_ROUTE_THREADS=12); a count that differs from THREADS is
# part of that level's stage hash, since the route depends on it
route_threads = $(or $($(1)_ROUTE_THREADS),$(THREADS))
build/%/5_route.hash: build/%/5_cts.odb $$(call script,$$*,route) flow/corners.tcl flow/summary.tcl \
    constraints/$$*_func.sdc $(openroad_common) FORCE
	$(call stamp,$(if $(filter-out $(THREADS),$(call route_threads,$*)),echo "route threads $(call route_threads,$*)";))
build/%/5_route.odb: build/%/5_route.hash
	$(call run,$(OPENROAD) -exit -no_init -threads $(call route_threads,$*) $(call script,$*,route),route)

# fill, the final database, DEF, netlist and parasitics, and the reports
build/%/6_final.hash: build/%/5_route.odb $$(call script,$$*,final) flow/corners.tcl flow/summary.tcl \
    constraints/$$*_func.sdc $(openroad_common) FORCE
	$(stamp)
build/%/6_final.odb build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.hash
	$(call run,$(OPENROAD) -exit -no_init -threads $(THREADS) $(call script,$*,final),final)

# stream-out with the kit's cell layouts
PYTHON_EXE ?= python3
build/%/6_final_gds.hash: build/%/6_final.def flow/gds.py FORCE
	$(stamp)
build/%/6_final.gds: build/%/6_final_gds.hash
	$(call run,$(PYTHON_EXE) flow/gds.py $* build/$*/6_final.def build/$*/6_final.gds,gds)

# picture of the routed level
build/%/6_final_png.hash: build/%/6_final.odb flow/route_image.tcl FORCE
	$(stamp)
build/%/6_final.png: build/%/6_final_png.hash
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/route_image.tcl,route_image)
doc/images/%_route.png: build/%/6_final.png
	cp $< $@

# constraints and taps before routing
%-early: build/%/4_place.odb
	signoff run signoff/$*.toml -j $(THREADS) --early build/$*/4_place.odb --out build/$*/signoff_early

# stages by name, for example make are_tile-floorplan
%-synth: build/%/1_synth.v ;
%-floorplan: build/%/2_floorplan.odb ;
%-pdn: build/%/3_pdn.odb ;
%-place: build/%/4_place.odb build/%/4_place.png ;
%-cts: build/%/5_cts.odb ;
%-route: build/%/5_route.odb ;
%-final: build/%/6_final.odb build/%/6_final.png ;
%-gds: build/%/6_final.gds ;

clean-%:
	rm -rf build/$*
include $(wildcard flow/*.mk)
