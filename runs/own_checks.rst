The project's own checks on bad inputs
======================================

The Vt census, the four-state reset simulation, the scan flush and the
floorplan targets were each run on a bad input from tests/bad/ with
``make checks-negative THREADS=4``. The target passes only when every check
fails and prints the failure line expected for its bad input, so a crash or
a missing file does not count as a failure seen. The bad databases are
copies of the placed tile and the placed top, written to
build/checks_negative/ and read by the checks from there. The whole target
took 5 min 19 s, most of it in the scan flush (Verilator build of the tile's
netlist) and the reset simulation.

The bad inputs are the following:

* ``vt_slvt.v`` is a flat netlist of three cells, two of them SLVT.
* ``are_port_ctrl.v`` stands in for the port controller of the RTL, with the
  reset of ``tail_count`` removed; make writes it from the RTL with sed. The queue count stays unknown, and so do
  the credits that the ports return.
* ``status/are_cfg.v`` stands in for the register block, with the reset of
  ``status`` made an empty statement; make writes it from the RTL with sed.
  The status bits stay unknown from power-up, and only the answer to a
  register read carries them to a port.
* ``are_tile_scan_enable_cut.tcl`` moves the scan enable of the first scan
  flop by name (``gen_lane[0].u_lane.gen_stage_gate[0].u_gate.enable_reg``,
  on chain 1) to an undriven net. The chain still traces from ``scan_in`` to
  ``scan_out``, so only the shift in simulation can find the cut.
* ``are_tile_outline_l.tcl`` cuts the north-east quarter out of the tile's
  die.
* ``are_tile_tap_removed.tcl`` removes the six well taps of the tile's
  first row.
* ``are_top_channel_wide.tcl`` moves tile 5 north by 5 um, which widens the
  channel above tile 0 from 10.53 um to 15.53 um.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - report on the bad input
     - passes on the real input
     - report on the real input
   * - Vt census
     - ``tests/bad/vt_slvt.v``
     - ``vt census: FAIL, SLVT is 66.7% of cells, above 28%``
     - yes
     - ``vt census: PASS, SLVT 0.0% of cells, at most 28%`` for the
       synthesised netlists of both levels
   * - reset simulation
     - ``are_port_ctrl.v`` without the reset of ``tail_count``
     - ``reset-x: FAIL ctb0_credit is unknown at 62.0 ns, cycle 62, after
       power-up``, then ``reset-x: FAIL, 25 failure lines``
     - yes
     - ``reset-x: PASS, every control output known after power-up, a core
       reset and a ring reset``
   * - reset simulation, register reads
     - ``are_cfg.v`` without the reset of ``status``
     - ``reset-x: FAIL ring_out_data is unknown at 407.0 ns, cycle 407,
       after power-up``, then ``reset-x: FAIL, 21 failure lines``
     - yes
     - ``reset-x: PASS``, as above, with 1,176 cycles checked
   * - scan flush, tile
     - placed tile, one scan enable cut
     - chain 1 ``output settles at 0, expected 1``, then ``scan flush:
       FAIL, 1 of 4 chains``
     - yes
     - ``scan flush: PASS, 4 chains`` (1,791 flops on each)
   * - floorplan outline, tile
     - placed tile, die cut to an L
     - ``FAIL outline: 6 corners, core 121.554 x 81.270 um, 1.496:1``
     - yes
     - ``PASS outline: 4 corners, core 121.554 x 81.270 um, 1.496:1`` and
       ``check_floorplan are_tile: all passed``
   * - floorplan keep-outs and taps, tile
     - placed tile, first row without taps
     - ``FAIL keepouts: 0 cells in macro keep-outs, 0 outside the core, 1
       rows without a tap: {ROW_0 121.6 um}``
     - yes
     - ``PASS keepouts: 0 cells in macro keep-outs, 0 outside the core, 0
       rows without a tap``
   * - floorplan channels, top
     - placed top, tile 5 moved
     - ``FAIL channels: 22 gaps between tiles, widest plain channel 10.530
       um, too wide: {15.530 um at (32.4, 95.3)}``
     - channels yes, whole check no
     - ``PASS channels: 22 gaps between tiles, widest plain channel 10.530
       um``, but ``check_floorplan are_top: 1 failed``

The real inputs were checked with ``make vt-census-are_tile
vt-census-are_top reset-x scan-flush-are_tile THREADS=4`` (3 min 13 s) and
with the floorplan script run directly on each level's placed database.

The reset simulation reads each register (``REUSE_DIST``, ``NAN_COUNT``,
``OVF_COUNT`` and ``STATUS``) over the ring after power-up and after the
core reset, and the data of every answer is among the outputs it checks.
``make negative-reset-x`` and ``make negative-reset-x-status`` ran the two
bad inputs of the reset simulation (1 min 42 s and 41 s), and ``make
reset-x`` passed on the RTL in 37 s. The other bad inputs were not run
again with these reads.

On the real placed top the floorplan script first failed its keep-out
check, which then counted every row shorter than 14 um: the 1,800 rows of
13.9 um in the memory columns (``ROW_44_e_w 13.9 um`` and others). The
rule stood for rows too short to get a well tap, and every one of those rows
holds one, so the check now asks for a tap in every row instead. With it
the placed top passes every floorplan check (placement of the top with
waypoints, runs/index.rst run 25). The moved tile in the bad top database
also puts 1,061 cells into its keep-out, which the check reports as a
second failure.

The floorplan script's notch, utilisation, orientation, pin and layer
checks have no bad input in this target. The layer check was run once
outside it, on the placed tile with the tile's top signal layer set to M7 in
a copy of the flow scripts, and failed with ``FAIL layers: signal routing
at most up to M6, flow set to M7, 0 above``; the same database with the
committed setting (M5) passes it.
