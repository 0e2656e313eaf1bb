Scan enable in the shift mode, and hand-off constraints
=======================================================

Runs 45 to 52, on a new machine whose build cache was empty at first, with
``make ... THREADS=4 are_tile_ROUTE_THREADS=12 are_top_ROUTE_THREADS=12``.

* Run 45: the tile from its RTL by ``make are_tile`` (synthesis to views),
  with the tile's flow of run 41.
* Run 46: the top from its RTL at commit e6de7e3 through placement, on
  run 45's placed views. Placement gave -5.7 ps at SS (TNS -25.1 ps), as in
  run 43. Its tree stage was stopped once the scan enable chain below was
  found.
* Run 47: the top from placement at commit 2e0bb76, with the scan enable
  tree, on run 45's placed and tree-stage views.
* Run 48 (scratch): the top's placement stage with the tree of commit
  88166a7, which gives the ring clock's flops a branch of their own.
* Run 49: the tile from its RTL by ``make are_tile``, with scan enable in
  its repair stages, and its whole sign-off (SIGNOFF PASS).
* Run 50: the whole sign-off of run 47's top, on its final database with
  run 45's tile.
* Run 51: flat timing of run 47's top with run 49's tile.
* Run 52: the checks of run 47's top that run 50 did not end.

Scan enable before the change
-----------------------------

Both functional SDCs held ``scan_en`` at 0 and both shift SDCs at 1, by
case analysis, and no SDC gave it an input delay. ``scripts/scan_enable_report.tcl``
reports the worst setup and hold path from ``scan_en`` and counts the scan
enable pins with a finite slack. With the SDCs of commit 8284fe8 it gave,
on run 45's placed tile and run 46's placed top, at SS and FF, in both
modes::

    scan_enable_report: are_tile shift SS, build/are_tile/4_place.odb, old_are_tile_shift.sdc, test_mode free
    No paths found.
    No paths found.
    scan_enable_report: 7170 scan enable pins; with a setup slack 0, with a hold slack 0

    scan_enable_report: are_top shift SS, build/are_top/4_place.odb, old_are_top_shift.sdc, test_mode free
    No paths found.
    No paths found.
    scan_enable_report: 16721 scan enable pins; with a setup slack 0, with a hold slack 0

The report lifts the case analysis on ``test_mode``, because OpenSTA passes
no clock edge through a clock gate whose test enable is held at 1, and the
registers behind the gates would otherwise be left out of the count.

The change
----------

The shift SDCs keep ``test_mode`` at 1, which the documents now say the
tester holds for a whole test, and give ``scan_en`` an input delay instead
of a case value: the tile's 600 ps port budget, and at the top 450 ps, the
least budget of the functional ports, on ``clk``. The functional SDCs keep
``scan_en`` at 0. Both timing-view SDCs leave ``scan_en`` free, so that the
tile's view carries the setup and hold checks of its scan enable pin for
the top.

With the new shift SDC on run 46's placed top (ideal clocks), the first
report showed why the enable had to be timed: the repair had strung the
net from the port buffer into a chain of over a hundred BUFx24 along one
Steiner tree, and the worst path reached tile 4's register at 16.0 ns::

    4000.00 4000.00 v input external delay
       3.15 4003.15 v scan_en (in)
      49.12 4052.27 v input11385/Y (BUFx8_ASAP7_75t_R)
      74.56 4126.83 v load_slew39872/Y (BUFx24_ASAP7_75t_R)
     194.99 4321.82 v load_slew39717/Y (BUFx24_ASAP7_75t_R)
      ...
            -6122.97   slack (VIOLATED)

(that report was taken with a 4 ns budget, which the later change cut to
450 ps). The top's placement stage now builds the scan enable's tree by
place (``flow/are_top/enable_tree.tcl``): a buffer for the loads of each
80 um bin (58), a buffer for each 320 um region of bins (5), driven by the
port buffer, and the electrical repair adds repeaters along the long wires.
Run 47's placement, with that tree, reads -5.7 ps at SS (TNS -27.1 ps).

The ring chain's 147 flops on ``ring_clk`` take ``scan_en`` as a crossing
under the 1 ns bound from ``clk`` to ``ring_clk``. A first SDC gave the port
a delay on each clock; the early sign-off then failed its crossing check
(``ring_clk to clk: no bound on the paths to g_tile[0].u_tile/scan_en`` and
15 more), because each clock's delay reaches the other domain, and its
exceptions check, because false paths through the port for the pairs that
cross matched no path before scan insertion. With one delay on ``clk`` the
early runs of both levels pass their SDC checks.

After the change
----------------

Run 47's tree database (``5_cts_tree.odb``: the top's tree on estimated
wires, before repair), shift mode, clocks propagated:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - setup, worst of the core flops and tiles (tile 8's pin, through its
       tree-stage view)
     - +6,454.9 ps
     - +7,445.5 ps
   * - hold, worst of the core flops
     - +296.4 ps
     - +154.0 ps
   * - the ring chain's flops against the 1 ns bound
     - -1,830.3 ps
     - -953.3 ps
   * - scan enable pins with a setup and a hold slack
     - 16,721 and 16,574
     - 16,721 and 16,574

The 147 pins without a hold slack are the ring chain's, whose crossing has
no hold check. Of the -1,830.3 ps at SS, 1,291.8 ps is the clock arrival at
the reference register (``g_tile[5].ctb_data[225]_reg``) that the port
delay carries; ``-ignore_clock_latency`` takes the latency of a launching
register off a crossing's bound, not that arrival. The rest is the path: on
run 47's tree, 983 ps from the pin to the ring station's flops at x 370 to
403 um, y 93 to 124 um, about 430 um from the pin, and 105 ps of setup. Run
48 gave the ring flops 16 um bins under one root on the port buffer's net,
which cut that path at placement from 984 ps to 619 ps (-148.7 ps against
the bound without the reference's arrival). A crossing from a port whose
budget counts from the mean clock arrival cannot meet a 1 ns bound while
the core clock's insertion delay is above it, so this stays a listed miss
(signoff/pending, are_top:slack).

The tile: see `Run 45`_.

Hand-off SDCs
-------------

``make handoff`` copied each level's functional and shift SDC. Each sources
the sign-off command's helper by its install path and sets every port
budget against ``at_mean_arrival``. ``scripts/handoff_read.tcl`` reads an
SDC in OpenSTA alone with the level's final netlist, parasitics and the
kit's Liberty, as a chip integration would; it was run under a mount
namespace in which the install's folder is empty.

``flow/handoff_sdc.tcl`` now writes each level's SDC for each mode and
corner from the final database: the timer writes the constraints as read,
and each port delay that had a reference pin is resolved to a number, the
budget plus that register's late clock arrival for ``-max`` and its early
arrival for ``-min`` (taken off an output delay), with the register and its
arrivals in the file's header. Read again without the helper on the same
database, the resolved SDC gave the same port setup and hold slacks as the
mode's SDC: on run 45's placed tile (``issue`` in, ``res_valid`` out, both
modes) and on run 47's tree database in a session with the install hidden
(12 port slacks each in func and shift, ``ctb0_valid``, ``res_credit``,
``ring_in_valid`` in and ``res_valid``, ``ctb0_credit``, ``ring_out_valid``
out, all equal). Both readings chose the reference in OpenSTA, which in
the shift mode differs from the sign-off's choice (see `Run 49`_). The SDCs
of both levels' final databases are under `Run 45`_, `Run 47`_ and
`Run 49`_.

Run 45
------

``make are_tile`` rebuilt the tile from its RTL with the flow of run 41.
Synthesis (36,960 cells), placement (-10.5 ps, TNS -101.6 ps) and the tree
(-29.0 ps, hold +13.4 ps at SS and +3.3 ps at FF) gave run 36's figures.
The detailed route reached no violations after 16 passes (17,675, 4,105,
3,680, 819, 375, 278, 161, 96, 49, 49, 49, 8, 8 and 0 after the passes;
run 36: 5 left), in 2 h 28 min beside the top's tree and route stages. The
ECO swapped 55 cells, and the final stage reads +2.2 ps at SS, hold +9.7 ps
at SS and +0.4 ps at FF, 43,912 cells (RVT 39,615, LVT 4,286, SLVT 11).

The routed tile's view now carries scan enable's checks at its pin: setup
1,471.8 to 1,551.9 ps and hold 269.5 to 292.5 ps at SS after ``clk``.

``scripts/scan_enable_report.tcl`` on the routed tile with its parasitics:

.. list-table::
   :header-rows: 1

   * - SDC
     - SS
     - FF
   * - shift, commit 8284fe8
     - No paths found; 0 of 7,170 pins
     - not run
   * - shift, now
     - setup +7,338.1 ps, hold -7.8 ps, 2 of 7,170 pins below 0
     - setup +8,029.7 ps, hold -11.3 ps, 2 pins below 0
   * - func, now
     - No paths found; 0 pins (scan enable held at 0)
     -

The hold misses are at ``gen_lane[0].u_lane.t6_exponent[7]_reg`` and one
more flop that the port buffer ``input2615`` drives directly, 27 ps from
the pin at FF, with their clock 29 ps after the reference register's.

Whole sign-off: ``signoff run signoff/are_tile.toml -j 2 --record``
(47 min, beside the top's route) ended::

    SIGNOFF FAIL are_tile (not signed off): 25 passed; failed: slack

Routing and drc, open since run 36, pass: no route marker and no judged DRC
marker (the deck on 36 of the die's 117 windows). Setup is +4.1 ps at SS;
IR drop 0.35% on VDD and 0.26% on VSS; power 22.0 mW. Timed endpoints rose
from 29,122 to 36,292, the scan enable pins of the shift mode among them.
Slack fails on hold only::

    fail hold/func/FF: -7.4e-05 ns (at least 0), tile_id[2] to gen_lane[0].u_lane.tile_id[2]_reg/D; 1 of 14420 endpoints miss
    fail hold/shift/SS: -0.010488 ns (at least 0), scan_en to gen_lane[0].u_lane.t6_exponent[7]_reg/SE; 3 of 21590 endpoints miss
    fail hold/shift/TT: -0.010895 ns (at least 0), scan_en to gen_lane[0].u_lane.t6_exponent[7]_reg/SE; 3 of 21590 endpoints miss
    fail hold/shift/FF: -0.012772 ns (at least 0), scan_en to gen_lane[0].u_lane.t6_exponent[7]_reg/SE; 4 of 21590 endpoints miss

The verdict is FAIL and not OPEN, because the run started with the tile's
old pending rows (routing, drc) taken out and no slack row; signoff/pending
now lists both hold misses. The functional one is on a port net that the
placement stage keeps from later repair. The shift ones were not seen by
the flow's hold repair, whose SDC holds scan enable at 0: the repair stages
now lift that case and give scan enable the shift mode's delays, its -max
moved earlier by the difference of the periods (``time_scan_enable`` in
flow/corners.tcl). On a scratch tree stage from run 45's placement that
left no scan enable pin below 0 (hold +11.0 ps at FF, setup +8,326.5 ps),
with 3,560 hold buffers against 3,555. The tile has not been routed again
with it.

Hand-off SDCs of run 45, read by ``sta`` alone (``scripts/handoff_read.tcl``)
with the install's folder hidden::

    handoff_read: read_sdc of old_are_tile_func.sdc stopped: Error: old_are_tile_func.sdc, 28 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory
    handoff_read: clocks 1, inputs 634
    No paths found.   (from the inputs and to the outputs, max and min)
    Warning: There are 2816 unconstrained endpoints.

    handoff_read: read_sdc of build/are_tile/handoff_sdc/are_tile_func_ss.sdc read to its end
    u_inq.gen_port[5].gen_entry[4].entry[26]_reg/D (SDFHx1_ASAP7_75t_R) 1296.33 1292.27    4.06 (MET)
    gen_lane[0].u_lane.tile_id[2]_reg/D (SDFHx1_ASAP7_75t_R)  414.23  425.69   11.46 (MET)
    scan_out[0] (output)                  792.02  662.68  129.34 (MET)
    scan_out[3] (output)                  372.98  475.51  102.53 (MET)

The old shift SDC stopped at the same line (13,364 unconstrained
endpoints). The new shift SDCs read to their end; OpenSTA alone then leaves
10,688 endpoints unconstrained, the registers behind the clock gates, which
``test_mode`` at 1 stops in OpenSTA (the sign-off times them itself). All
six tile SDCs (func and shift at SS, TT and FF) were written; each resolved
1,544 (func) or 1,546 (shift) port delays against one reference register.

A later ``make are_tile-handoff-sdc`` at THREADS=2 started the tile's
stages again, since every stage hash holds the thread count; it was
stopped in its route. Its synthesis, placement and tree gave run 45's
figures but not the same bytes. Run 45's route, ECO, final database, GDS
and views were kept, the stage hashes were written again for THREADS=4,
and the six SDCs were made by the rule's own commands.

Run 47
------

The top from placement at commit 2e0bb76, with the scan enable tree of
that commit (no ring branch yet), by ``make build/are_top/5_route.odb``;
the tile-abstract and final stages were then run by their own commands,
since the flow's later commits changed inputs of every stage.

.. list-table::
   :header-rows: 1

   * - figure
     - run 43
     - run 47
   * - placement, SS
     - -5.7 ps (TNS -25.1 ps)
     - -5.7 ps (TNS -27.1 ps)
   * - after the tree, setup at SS
     - -170.5 ps
     - -151.6 ps (TNS -47,575 ps), +181.1 ps at FF
   * - after the tree, hold at SS and FF
     - -144.7 and -176.6 ps
     - -144.8 and -176.7 ps, 2,434 hold buffers (RSZ-0064)
   * - global route overflow after ten rounds
     - 7,506
     - 6,556
   * - violations after the five detailed passes
     - 25,396 and 9,921 after two; stopped
     - 24,361, 8,468, 6,697, 3,780 and 3,288
   * - final stage, extracted wires: setup at SS and FF
     -
     - -356.5 ps (TNS -104,633 ps) and -27.8 ps
   * - final stage: hold at SS and FF
     -
     - -214.8 ps and -225.6 ps

The route stage took 3 h 5 min at 12 threads, up to 31 GB. Of the 3,288
violations left, 3,235 lie between x 401 and 450 um and y 4 and 13 um, the
first rows of the input band at the spine's foot (run 42: 9,057 there): end-of-line
keep-out 1,488, shorts 780, cut spacing 367, end-of-line spacing 313 and
metal spacing 294, most on M3 and M4. The top's insertion delay at SS is
1,238.8 ps on average over the 16,574 core sinks (1,111.2 to 1,442.2 ps),
and 239.8 ps on the ring clock's 147.

Scan enable on run 47's final database with its parasitics, shift mode:
setup +6,387.3 ps at SS and +7,460.7 ps at FF at the core flops and tiles,
hold +214.0 ps at SS and +104.4 ps at FF, no core pin below 0; the ring
chain's 147 flops read -1,716.2 ps at SS (1,323.7 ps of it the reference
register's clock arrival) and -854.1 ps at FF against the 1 ns bound.

Hand-off SDCs of run 47: ``flow/handoff_sdc.tcl`` wrote all six from the
final database (19,114 port delays resolved in func, 19,116 in shift,
against two reference registers, one on each clock), by the rule's own
commands. Read by ``sta`` alone with the install's folder hidden::

    handoff_read: read_sdc of old_are_top_func.sdc stopped: Error: old_are_top_func.sdc, 38 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory
    handoff_read: clocks 2, inputs 8400
    No paths found.   (from the inputs and to the outputs, max and min)
    Warning: There are 9404 unconstrained endpoints.

    handoff_read: read_sdc of build/are_top/handoff_sdc/are_top_func_ss.sdc read to its end
    u_core_reset_sync.stage1_reg/D (SDFHx1_ASAP7_75t_R)  968.25  367.41  600.83 (MET)
    head_slot[20]_reg/D (SDFHx1_ASAP7_75t_R) 2026.53 2270.95 -244.42 (VIOLATED)
    scan_out[19] (output)                2240.98 2497.98 -257.01 (VIOLATED)

    handoff_read: read_sdc of build/are_top/handoff_sdc/are_top_shift_ss.sdc read to its end
    u_ring.frame_valid_reg/SE (SDFHx1_ASAP7_75t_R)  886.46 2602.64 -1716.17 (VIOLATED)
    g_tile[4].u_tile/scan_in[1] (are_tile) 10968.72 6923.37 4045.35 (MET)

The ring chain's crossing reads -1,716.17 ps there, as with the mode's own
SDC and the helper. The misses on the functional ports are the top's open
slack.

The top's sign-off on run 47 is runs 50 and 52 below. The picture in
doc/images/are_top_route.png is run 47's routed top.

Run 49
------

``make are_tile THREADS=4 are_tile_ROUTE_THREADS=12`` rebuilt the tile from
its RTL at commit a889647, whose repair stages give scan enable the shift
mode's delays (``time_scan_enable`` in flow/corners.tcl), beside the top's
sign-off of run 47. Synthesis (36,960 cells), placement (-10.5 ps, TNS
-101.6 ps) and the tree's setup (-29.0 ps) gave run 45's figures. The tree
stage's hold repair inserted 3,560 buffers (run 45: 3,555) and left hold
+11.4 ps at SS and +3.3 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - run 45
     - run 49
   * - route stage, hold buffers after global route
     -
     - 425
   * - detailed passes and violations
     - 16 passes, 17,675 after the first, 0 at the end
     - 10 passes (17,308, 3,602, 3,370, 435, 168, 80, 58, 58, 15, 0)
   * - route stage time
     - 2 h 28 min
     - 1 h 57 min
   * - ECO swaps
     - 55
     - 33
   * - final stage, extracted: setup at SS, hold at SS and FF
     - +2.2 ps, +9.7 ps, +0.4 ps
     - +4.9 ps, +12.4 ps, +0.8 ps
   * - cells (RVT, LVT, SLVT)
     - 43,912 (39,615, 4,286, 11)
     - 43,913 (39,692, 4,209, 12)

``scripts/scan_enable_report.tcl`` on run 49's final database with its
parasitics, shift mode (``LEVEL=are_tile MODE=shift CORNER=SS
SPEF=build/are_tile/6_final.spef``, and FF)::

    SS: setup +7,382.47 ps (u_inq.gen_port[7].gen_entry[1].entry[52]_reg/SE),
        hold +27.74 ps (gen_lane[0].u_lane.t1_residual[2]_reg/SE)
        scan_enable_report: 7170 scan enable pins; with a setup slack 7170 (0 below 0), with a hold slack 7170 (0 below 0)
    FF: setup +8,071.85 ps, hold +10.78 ps (gen_lane[0].u_lane.t6_residual_top[2]_reg/SE,
        behind the hold buffer hold5499 that the repair put after the port buffer)
        scan_enable_report: 7170 scan enable pins; with a setup slack 7170 (0 below 0), with a hold slack 7170 (0 below 0)

The pins that missed hold in run 45 (-12.8 ps at FF) now have buffers of
their own between them and the port buffer.

Slack alone first (``signoff run signoff/are_tile.toml --only slack --out
build/signoff/tile49_slack -j 2``, 214 s) passed every item, with the old
are_tile:slack row still in signoff/pending, so that the run failed only on
that row (``nothing fails under the pending row are_tile:slack: remove the
row``). Setup +4.3 ps at SS (``ctb_data[424]`` to a queue entry); hold
+11.9 ps at SS (``tile_id[2]``, run 45: +11.5 ps) and +1.2 ps at FF (a scan
path, ``u_exp_max.all_exponents[63]_reg`` to ``t0_exponent[43]_reg/SI`` in
lane 2; ``tile_id[2]`` +1.3 ps there, run 45: -0.074 ps); scan enable's setup
+7,377.8 ps at SS and +8,071.0 ps at FF, and no scan enable pin among the
hold minima. The row was taken out before the whole sign-off.

Whole sign-off: ``signoff run signoff/are_tile.toml -j 2 --record`` (56 min,
beside the top's sign-off) ended::

    SIGNOFF PASS are_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... power_mw=21.988 period_ns=1 setup_slack_ns=0.004284 hold_slack_ns=0.001153 timed_endpoints=36292 ...

Routing (0 violations, 0 shorts, 0 of 44,547 nets open), lvs, drc (258
rules, no marker) and electrical (worst slew 316.8 ps against 320 ps) pass;
IR drop 0.30% on VDD and 0.26% on VSS (limit 0.75%); clock slew at TT
58.9 ps against 60 ps; port-register skew 32.3 ps at SS (limit 50 ps);
power 22.0 mW on the workload at TT. The hold margin at FF is 1.2 ps, on a
scan path, below the 4 to 6 ps that flat timing took from a tile's hold in
run 40; flat timing has not been run on run 49.

Hand-off SDCs of run 49, ``make are_tile-handoff-sdc THREADS=4
are_tile_ROUTE_THREADS=12``, each read by ``sta`` alone with the install's
folder hidden::

    handoff_read: read_sdc of build/are_tile/handoff_sdc/are_tile_func_ss.sdc read to its end
    u_inq.gen_port[6].gen_entry[2].entry[40]_reg/D (SDFHx1_ASAP7_75t_R) 1297.42 1293.14    4.28 (MET)
    gen_lane[0].u_lane.tile_id[2]_reg/D (SDFHx1_ASAP7_75t_R)  415.24  427.11   11.87 (MET)

    handoff_read: read_sdc of build/are_tile/handoff_sdc/are_tile_func_ff.sdc read to its end
    gen_lane[0].u_lane.tile_id[2]_reg/D (SDFHx1_ASAP7_75t_R)  221.75  223.02    1.27 (MET)

The port setup at SS (+4.28 ps) and the port hold of ``tile_id[2]``
(+11.87 ps at SS) equal the sign-off's. The first shift SDCs of run 49 did
not: read alone, the shift SDC at SS gave ``tile_id[2]`` a hold slack of
+17.47 ps against the sign-off's +11.87 ps. With ``test_mode`` held at 1,
OpenSTA passes no clock through the clock gates, so the helper had chosen
the shift mode's reference among the ungated registers alone
(``u_ctrl.lane_format[5]_reg``, early arrival 368.6 ps), while the sign-off
chose the functional mode's register (``gen_lane[0].u_lane.t2_significand[50]_reg``,
363.0 ps). ``flow/handoff_sdc.tcl`` now chooses each clock's reference again
with the ports held at 1 set free (commit f00f69b); the shift SDCs of each
corner then name the functional mode's register, and read alone::

    handoff_read: read_sdc of build/are_tile/handoff_sdc/are_tile_shift_ss.sdc read to its end
    u_inq.read_select[38]_reg/SE (SDFHx1_ASAP7_75t_R) 10297.19 2740.16 7557.03 (MET)
    gen_lane[0].u_lane.tile_id[2]_reg/D (SDFHx1_ASAP7_75t_R)  415.24  427.11   11.87 (MET)
    Warning: There are 10688 unconstrained endpoints.

The 10,688 unconstrained endpoints are the registers behind the clock gates,
which ``test_mode`` at 1 stops in OpenSTA alone; the worst scan enable setup
there (+7,557.0 ps) is therefore that of the ungated registers, and the
sign-off's +7,377.8 ps, which includes the gated ones, is the figure of the
mode.

Run 50, the whole sign-off of run 47's top
------------------------------------------

``signoff run signoff/are_top.toml -j 4 --record`` ran on run 47's final
database, from a clone of commit a889647 with its own build folder that held
copies of run 47's top and run 45's tile (the views that run 47 was routed
and finished on), so that run 49's tile build could not change its inputs.
The top's GDS was streamed first by the GDS rule's own command
(``flow/gds.py``, one minute). The top's pending rows were those of run 40.
The run was stopped with the session after its drc check, which ended
12,364 s in, while the func SS timing audit was running, so it wrote no
report and no record; run 52 ran the checks that it had not ended. The checks that had ended::

    PASS  lock, size, design, structure, equiv, coverage, rtl, bench, gatesim,
          crossings, mutants, placement, grid, parasitics, corners, power
    OPEN  lvs          6 of 7 items passed: 205 shorts (run 40: 1,492)
    OPEN  electrical   7 of 13 items passed: slew over 320 ps on 4,318 pins at SS
    OPEN  slack        22 of 36 items passed
    OPEN  drc          3 of 16 items passed (the deck on 990 of 4,950 windows)

.. list-table::
   :header-rows: 1

   * - figure
     - run 40
     - run 47
   * - setup, func, SS
     - -435.4 ps, 1,851 endpoints
     - -356.6 ps, 1,462 of 44,730 (104.8 ns), ``cfg_seed[0]_reg`` to tile 13
   * - setup, func, TT and FF
     - -65.5 ps on 9; met
     - -144.5 ps on 23; -27.8 ps on 1
   * - output setup, SS
     - -80.4 ps, ``scan_out[19]``
     - -257.0 ps, ``scan_out[19]`` from tile 4's chain 3
   * - hold, SS, TT, FF (both modes)
     - -264.7, -203.5, -165.1 ps
     - -214.8, -224.9, -225.7 ps (1,496, 2,226 and 3,134 endpoints in func)
   * - scan enable to the ring chain, shift, SS, TT, FF
     -
     - -1,713.4, -1,185.5, -862.0 ps (147 endpoints each)
   * - slew over 320 ps, SS, TT, FF
     - 2,164, 893, 782 pins
     - 4,318, 2,763, 3,009 pins, worst 1.051 ns at SS
   * - shorts (lvs)
     - 1,492
     - 205
   * - judged DRC markers
     - 4,339 in 24 rules
     - 489 in 13 rules, x 406 to 454 um, y 4 to 13 um

In shift mode the only setup misses are the ring chain's 147 flops; every
other scan enable pin meets setup and hold. The ring chain's crossing reads
-1,713.4 ps at SS, 2.8 ps better than with the flow's own reading
(-1,716.2 ps), whose reference register had been chosen among the ungated
registers; the sign-off's reference at SS is
``u_result_out.g_west[12].word[19]_reg``, late arrival 1,321.0 ps. Read
alone, run 47's new shift SDC at SS gives the same -1,713.45 ps::

    handoff_read: read_sdc of build/are_top/handoff_sdc/are_top_shift_ss.sdc read to its end
    u_ring.frame_valid_reg/SE (SDFHx1_ASAP7_75t_R)  886.46 2599.91 -1713.45 (VIOLATED)

The slew misses are on the same registers as in run 40: the result mid-way
registers of column 10 and the feed registers of tiles 10 and 13. In run
47's final netlist the worst pin's net, ``tile_res_data[674]``, runs from
tile 10's ``res_data[34]`` pin to the register with no buffer between; its
wire has not been read. The log lists 12 of the 13 judged DRC
rules, with 474 markers, and counts 527,068 markers in the 21 rules that
stock blocks break too. The deck's marker list (``drc/violations.txt``)
holds 527,557, so the 13 judged rules hold 489; the one that the log leaves
out is V6 spacing (``V6.S.1-2-3``), with 15. All 489 lie between x 406 and
454 um and y 4 and 13 um, the spine's foot, where the router left 3,235 of
its 3,288 violations.

Run 51, flat timing with run 49's tile
--------------------------------------

``make flat-timing THREADS=4 FLAT_OUT=build/flat49`` read run 47's top and
run 49's tile, each tile instance on the tile's own parasitics. Run 47 was
routed and finished on run 45's tile views, so this pairs a top with a tile
built after it; it is the pair that ``make handoff`` now collects. Every
loaded net was annotated (59 unloaded).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (TNS)
     - hold WNS (TNS)
     - registers inside the tiles
   * - func, SS
     - -644.2 ps (-138,160 ps)
     - -211.4 ps (-88,986 ps)
     - setup -644.2 ps, hold +8.4 ps
   * - func, FF
     - -236.7 ps (-650 ps)
     - -225.6 ps (-142,910 ps)
     - setup -236.7 ps, hold -48.9 ps
   * - shift, SS
     - -1,711.2 ps (-246,682 ps)
     - -166.7 ps
     - setup +3,404.5 ps, hold +22.0 ps
   * - shift, FF
     - -857.6 ps
     - -120.9 ps
     - setup +3,818.9 ps, hold -26.3 ps

The worst setup path at both corners is the sign-off's worst at the top:
``cfg_seed[0]_reg`` through a BUFx24 with nine loads (187.5 fF) to tile 13's
``cfg_seed[0]`` and on to ``gen_lane[0].u_lane.seed[0]_reg``. Flat, the
path reads 288 ps worse at SS than the top's sign-off on the tile's timing
view (-356.6 ps). A second pass of the same two func sessions
(``make flat-timing-func_ff flat-timing-func_ss THREADS=4
FLAT_OUT=build/flat49b``, the same figures), with ``scripts/flat_timing.tcl``
now writing the worst path into each tile with the slew at every input pin
(``func_ss.tile_paths.txt``), shows where the difference lies::

    Cap    Slew   Delay    Time   Description
              124.47   38.16 1527.70 ^ max_cap19819/A (BUFx24_ASAP7_75t_L)
  186.88   39.41   59.28 1586.98 ^ max_cap19819/Y (BUFx24_ASAP7_75t_L)
             1977.48  657.68 2244.66 ^ g_tile[13].u_tile/input2002/A (BUFx2_ASAP7_75t_R)
    6.31   95.20  323.08 2567.75 ^ g_tile[13].u_tile/input2002/Y (BUFx2_ASAP7_75t_R)

The top's wire reaches the tile's pin with a 1,977 ps edge, and the tile's
port buffer ``input2002`` then takes 323 ps. The sign-off's path on the
view ends at the pin with the same wire (656.0 ps, slew 1.972 ns), so the
difference is the port buffer and what follows it. The tile's timing view
gives each input port's setup and hold as one number (``setup_rising``
and ``hold_rising``, scalar), written from ``constraints/are_tile_views.sdc``,
which sets no transition at the inputs: the view counts the port buffer at
an ideal edge. In the kit's SS table, a BUFx2 into 5.76 fF takes 39.4 ps at
a 5 ps edge and 96.8 ps at a 320 ps edge, so at the slew limit the view
reads a tile input up to about 57 ps optimistic for setup; a slower edge
only adds delay, so its hold figures are not optimistic on that account.
The pin is one of the 4,318 over the 320 ps limit at SS (electrical).

The tiles' registers miss hold by up to 48.9 ps at FF in func mode on paths
that enter from the top (run 40 with run 36's tile: 83.3 ps): from
``g_tile[1].ctb_data[0]_reg`` into tile 1's input queue, with the tile's
clock 171.7 ps later than the top register's at FF. The top's sign-off
sees the same miss at the tile's pin, -28.5 ps on run 45's view (run 50,
``g_tile[1].u_tile/ctb_data[0]``), and counts it among its hold misses;
the tile's own sign-off, with 1.2 ps of hold at FF, does not see it,
since its port budget does not carry the top's skew. In shift
mode the setup misses are the ring chain's scan enable crossing (-1,711.2 ps
at SS), and 176,212 endpoints stay unconstrained, the gated registers behind
the test enable, as in run 40.

Run 52, the checks that run 50 did not end
------------------------------------------

In the same clone and build folder as run 50, two runs of the sign-off
command, each with its own ``--out``:

* ``signoff run signoff/are_top.toml --only routing,ir,clocks,sdc,constrained,exceptions -j 4 --record --out build/signoff/top_rest``
* ``signoff run signoff/are_top.toml --only routing,ir -j 2 --out build/signoff/top_rest2``,
  started 1 h 31 min later, when the first run was in its timing audits and
  had not begun routing or ir.

Routing and ir come from the second run::

    OPEN  ir           0 of 2 items passed, 3998 s
            fail drop/VDD: 2.4581 % (at most 2.25), 17.2 mV at _34758_ (13.824, 363.15)
            fail drop/VSS: 3.2093 % (at most 2.25), 22.5 mV at clkbuf_5_15__f_clk_band (428.922, 7.02)
    OPEN  routing      4 of 38 items passed, 8267 s
    figures: wire_length_um=3.443e+06

.. list-table::
   :header-rows: 1

   * - figure
     - run 40
     - run 47 (run 52)
   * - static drop, VDD
     - 2.62%, 2,707 nodes over
     - 2.46%, 1,624 nodes over, nine in ten within 16 um of the west edge
       between y 294 and 464 um
   * - static drop, VSS
     - 3.65%, 45,035 nodes over
     - 3.21%, 16,070 nodes over, along the south edge between x 288 and
       494 um, within 18 um of it
   * - route rule markers
     - 26,003 in 40 of 44 rules
     - 3,892 in 33 rules, 3,283 of them at the spine's foot (x 400 to 455 um,
       y below 14 um) and 605 against a tile's edge; 730 shorts, no opens
   * - wire
     - 3,439,320 um
     - 3,443,016 um, 1,099,312 vias

The node counts and places were read from the check's voltage files
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``, 6,040,739 nodes each) with
the limit at 2.25% of 0.7 V; the marker counts from ``routing/violations.txt``,
every line of which gives a rule, the nets and a place.

The first run's timing checks ended 4 h 32 min in; it was then stopped,
since routing and ir, which it had left until last, had already ended in
the second run. It wrote no record, so the top's rows of runs/signoff.csv
are still run 40's::

    PASS  exceptions   3 of 3 items passed, 16311 s
    OPEN  clocks       11 of 16 items passed, 16311 s
            fail port_skew/func/SS/clk: 0.15097 ns (at most 0.05), g_tile[11].input_data[278]_reg/CLK at 1.39, mean 1.239; 869 of 9654 port registers over
            fail slew/func/TT: 367.64 ps (at most 60), g_tile[13].u_rsd_mem.read_pending_reg/CLK; 117 of 16721 pins over
            fail port_skew/func/TT/clk: 0.12035 ns (at most 0.05), ...; 1806 of 9654 port registers over
            fail port_skew/func/FF/clk: 0.099789 ns (at most 0.05), ...; 2319 of 9654 port registers over
            fail slew/shift/TT: 367.64 ps (at most 60), g_tile[13].u_rsd_mem.read_pending_reg/CLK; 117 of 16721 pins over
    PASS  constrained  19 of 19 items passed, 16312 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  sdc          23 of 23 items passed, 16318 s

The SDC checks pass on the routed top, in both modes. The port registers
are closer to the mean arrival than in run 40 (234.1 ps at SS, 5,446 over),
and fewer clock pins are over the slew limit at TT (run 40: 133), but the
worst slew is higher: 367.6 ps at a residual memory register of tile 13,
against 169.7 ps in run 40.

With runs 50 and 52, every check of the top's sign-off has a result on run
47: 19 pass (lock, size, design, structure, equiv, coverage, rtl, bench,
gatesim, crossings, mutants, placement, grid, parasitics, corners, power,
exceptions, constrained and sdc) and seven are open,
each with its row in signoff/pending: lvs, slack, electrical, drc, routing,
ir and clocks. These are two runs' results taken together, not one
sign-off, and the top is not signed off.

