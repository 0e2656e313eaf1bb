# The project's own checks. They read what the flow has built and build
# nothing themselves, so a missing input fails the check instead of starting
# a flow run. Each writes under build/checks/.
CHECKS_OUT := build/checks

checks: scan-flush-are_tile reset-x vt-census-are_tile vt-census-are_top
.PHONY: checks reset-x scan-flush-are_tile scan-flush-are_top

# Scan flush through every chain of a placed or final level. In the top's
# run the tiles are shift registers of the chain lengths traced in the
# tile's netlist, because Verilator did not finish the top with 16 tile
# netlists in an hour. The tile's own run simulates its netlist.
SCAN_FLUSH_TILE ?= build/are_tile/4_place.odb
SCAN_FLUSH_TOP ?= build/are_top/4_place.odb
SCAN_FLUSH_TILES ?= standin

scan-flush-are_tile:
	python3 scripts/scan_flush.py --level are_tile --netlist $(SCAN_FLUSH_TILE) --jobs $(THREADS) \
	  --out $(CHECKS_OUT)/scan_flush_are_tile

scan-flush-are_top:
	python3 scripts/scan_flush.py --level are_top --netlist $(SCAN_FLUSH_TOP) --tile $(SCAN_FLUSH_TILE) \
	  --tiles $(SCAN_FLUSH_TILES) --jobs $(THREADS) --out $(CHECKS_OUT)/scan_flush_are_top

# four-state reset simulation of the top's RTL; RESET_X_REPLACE names files
# that stand in for RTL files of the same name
RESET_X_REPLACE ?=

reset-x:
	python3 scripts/reset_x.py --out $(CHECKS_OUT)/reset_x $(addprefix --replace ,$(RESET_X_REPLACE))

# threshold flavours of a level's synthesised netlist, or of VT_NETLIST
vt-census-%:
	python3 scripts/vt_census.py $(or $(VT_NETLIST),build/$*/1_synth.v)

# Every check above must fail on a bad input from tests/bad/, and with its
# own failure line, so that a crash or a missing file does not count. The
# bad databases are copies of the placed levels, written under
# build/checks_negative/. The placed levels are not prerequisites, because
# make would rebuild them.
NEGATIVE_OUT := build/checks_negative
NEGATIVE_TILE ?= build/are_tile/4_place.odb
NEGATIVE_TOP ?= build/are_top/4_place.odb

negative_checks := $(addprefix negative-,vt-census reset-x reset-x-status scan-flush floorplan-outline floorplan-taps \
  floorplan-channels)

checks-negative: $(negative_checks)
	@echo "checks-negative: PASS, every check failed on its bad input"
.PHONY: checks-negative $(negative_checks)

$(NEGATIVE_OUT)/are_tile_%.odb: tests/bad/are_tile_%.tcl FORCE
	@mkdir -p $(@D)
	SOURCE_DB=$(NEGATIVE_TILE) BAD_DB=$@ $(OPENROAD) -exit -no_init $< > $(@:.odb=.log) 2>&1 || \
	  { tail -3 $(@:.odb=.log); exit 1; }

$(NEGATIVE_OUT)/are_top_%.odb: tests/bad/are_top_%.tcl FORCE
	@mkdir -p $(@D)
	SOURCE_DB=$(NEGATIVE_TOP) BAD_DB=$@ $(OPENROAD) -exit -no_init $< > $(@:.odb=.log) 2>&1 || \
	  { tail -3 $(@:.odb=.log); exit 1; }

# each check on its bad input, and the line it must fail with
negative-vt-census: check = $(MAKE) --no-print-directory vt-census-are_tile VT_NETLIST=tests/bad/vt_slvt.v
negative-vt-census: failure = ^vt census: FAIL, SLVT is 66.7% of cells, above 28%$$

# the port controller with the reset of tail_count taken out, from the RTL
$(NEGATIVE_OUT)/are_port_ctrl.v: rtl/are_port_ctrl.v
	@mkdir -p $(@D)
	grep -q "^ *tail_count <= 3'd0;$$" $< || { echo "checks-negative: no tail_count reset in $<"; exit 1; }
	sed "/^ *tail_count <= 3'd0;$$/d" $< > $@

negative-reset-x: $(NEGATIVE_OUT)/are_port_ctrl.v
negative-reset-x: check = $(MAKE) --no-print-directory reset-x CHECKS_OUT=$(NEGATIVE_OUT) \
  RESET_X_REPLACE=$(NEGATIVE_OUT)/are_port_ctrl.v
negative-reset-x: failure = ^reset-x: FAIL ctb[0-7]_credit is unknown

# the register block with the reset of status made empty, from the RTL: only
# a register read shows the unknown bits
$(NEGATIVE_OUT)/status/are_cfg.v: rtl/are_cfg.v
	@mkdir -p $(@D)
	grep -q "^ *status <= 2'b00;$$" $< || { echo "checks-negative: no status reset in $<"; exit 1; }
	sed "s/^\( *\)status <= 2'b00;$$/\1;/" $< > $@

negative-reset-x-status: $(NEGATIVE_OUT)/status/are_cfg.v
negative-reset-x-status: check = $(MAKE) --no-print-directory reset-x CHECKS_OUT=$(NEGATIVE_OUT)/status \
  RESET_X_REPLACE=$(NEGATIVE_OUT)/status/are_cfg.v
negative-reset-x-status: failure = ^reset-x: FAIL ring_out_data is unknown at .*, after power-up$$

negative-scan-flush: $(NEGATIVE_OUT)/are_tile_scan_enable_cut.odb
negative-scan-flush: check = $(MAKE) --no-print-directory scan-flush-are_tile CHECKS_OUT=$(NEGATIVE_OUT) \
  SCAN_FLUSH_TILE=$(NEGATIVE_OUT)/are_tile_scan_enable_cut.odb
negative-scan-flush: failure = ^scan flush: FAIL, 1 of 4 chains$$

negative-floorplan-outline: $(NEGATIVE_OUT)/are_tile_outline_l.odb
negative-floorplan-outline: check = DB=$(NEGATIVE_OUT)/are_tile_outline_l.odb LEVEL=are_tile \
  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
negative-floorplan-outline: failure = ^FAIL outline: 6 corners

negative-floorplan-taps: $(NEGATIVE_OUT)/are_tile_tap_removed.odb
negative-floorplan-taps: check = DB=$(NEGATIVE_OUT)/are_tile_tap_removed.odb LEVEL=are_tile \
  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
negative-floorplan-taps: failure = ^FAIL keepouts: 0 cells in macro keep-outs, 0 outside the core, 1 rows without a tap

negative-floorplan-channels: $(NEGATIVE_OUT)/are_top_channel_wide.odb
negative-floorplan-channels: check = DB=$(NEGATIVE_OUT)/are_top_channel_wide.odb LEVEL=are_top \
  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
negative-floorplan-channels: failure = ^FAIL channels: .*too wide: [{]15.530 um

$(negative_checks): negative-%:
	@mkdir -p $(NEGATIVE_OUT)
	@echo "checks-negative: $*"
	@if $(check) > $(NEGATIVE_OUT)/$*.log 2>&1; then \
	  echo "checks-negative: FAIL, $* passed on its bad input, see $(NEGATIVE_OUT)/$*.log"; exit 1; fi
	@grep -m 1 -E -- '$(failure)' $(NEGATIVE_OUT)/$*.log || { \
	  echo "checks-negative: FAIL, $* failed without the expected line, see $(NEGATIVE_OUT)/$*.log"; exit 1; }
