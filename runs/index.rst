Runs
====

Every run of the flow that reached a stage, newest last. Slack is at SS
(0.63 V, 100 C) with 5% derate and 30 ps setup uncertainty, ideal clocks
before the clock tree. Hold, overflow and DRC are given once a run reaches
the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - are_tile
     - synthesis
     -
     -
     -
     -
     -
     - 5,113
     - :doc:`tile_adders`
   * - 2
     - are_tile
     - placement
     - -505
     - -60,638
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`tile_adders`
   * - 3
     - are_tile
     - placement
     - -5.8
     - -90.3
     - not run
     - not run
     - not run
     - 5,679
     - :doc:`tile_adders`
   * - 4
     - are_top
     - placement, planned tile size
     - -352
     - -82,722
     - not run
     - 6,487, see record
     - not run
     - not recorded
     - :doc:`top_first_placement`
   * - 5
     - are_top
     - placement, measured tile
     - -576
     - -289,879
     - not run
     - not run
     - not run
     - 178,697 with tiles and macros
     - :doc:`top_first_placement`
   * - 6
     - are_top
     - crashed in repair_design
     -
     -
     -
     -
     -
     -
     - :doc:`top_first_placement`
   * - 7
     - are_top
     - placement, stopped in its report step
     - -544
     - -11,253
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`top_placement_closure`
   * - 8
     - are_top
     - placement
     - -77.5
     - -355
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`top_placement_closure`
   * - 9
     - are_top
     - placement
     - -50.2
     - -337
     - not run
     - not run
     - not run
     - 178,415 with tiles and macros
     - :doc:`top_placement_closure`
   * - 10
     - are_top
     - placement
     - -5.0
     - -16.4
     - not run
     - 521,869 in a trial global route
     - not run
     - 178,421 with tiles and macros
     - :doc:`top_placement_closure`, :doc:`top_congestion`
   * - 11
     - are_top
     - placement, stopped (a repeat of run 10 after a change of the views' paths)
     -
     -
     -
     -
     -
     -
     -
   * - 12
     - are_top
     - placement, feed registers under their pins
     - -6.6
     - -39.1
     - not run
     - 720,022 in a trial global route, see record
     - not run
     - not recorded
     - :doc:`top_congestion`
   * - 13
     - are_tile
     - clock tree to GDS; detailed route finished outside make at 8 threads
     - -66.5
     - -1,597
     - +2.6 at FF, +14.8 at SS
     - 0
     - 146 after the router
     - 6,382.5
     - :doc:`tile_first_route`
   * - 14
     - are_top
     - clock tree, setup repair only
     - -226.7
     - -33,760
     - -403.2 at SS, -291.4 at FF, not repaired
     - 724,729 at the route stage
     - not run
     - 179,163 with tiles and macros
     - :doc:`top_clock_tree`
   * - 15
     - are_top
     - route stage from run 14's tree, no repair at global route; detailed route stopped at 10% of its first pass
     - -597.7 at global route
     - -185,061 at global route
     - -372.3 at SS, not repaired
     - 724,729
     - 367,109 violations at 10% of the first pass
     - 179,263 with tiles and macros
     - :doc:`top_route`
   * - 16
     - are_top
     - clock tree with a tree for each group of sinks, stopped in its setup repair
     - -346.0 before repair
     - -58,159 before repair
     - -270.8 before repair
     - not run
     - not run
     - not recorded
     - :doc:`top_clock_tree`
   * - 17
     - are_tile
     - whole sign-off of run 13 with ``--record``
     - -111.8 (sign-off)
     - not recorded
     - +0.06 (sign-off)
     - 0
     - 7 markers in 4 rules (sign-off)
     - 6,347.4
     - runs/signoff.csv, signoff/pending
   * - 18
     - are_top
     - route stage on the tiles' routing abstract; detailed route stopped at 10% of its first pass
     - not recorded
     - not recorded
     - not repaired
     - 201,759
     - 197,092 violations at 10% of the first pass
     - not recorded
     - :doc:`top_route`
   * - 19
     - are_top
     - clock tree with gates on their own tree and the input band's leaves balanced; hold repair stopped (RSZ-0060 after 21,606 buffers)
     - -131.9 after setup repair
     - -5,674 after setup repair
     - -252.7 after 21,606 hold buffers
     - not run
     - not run
     - not recorded
     - :doc:`top_clock_tree`
   * - 20
     - are_top
     - clock tree stage: tie cells split, input band 20 ps ahead, hold repair with delay cells (22,078)
     - -129.9
     - -11,167
     - -91.3 SS, -132.7 FF
     - not run
     - not run
     - 181,338 (top's own cells)
     - :doc:`top_clock_tree`
   * - 21
     - are_top
     - route stage on run 20, tiles' M6 blocked under their own wires only; first detailed pass done, second running at this record
     - not recorded
     - not recorded
     - not repaired
     - 116,021
     - 255,814 violations after the first pass
     - not recorded
     - :doc:`top_route`
   * - 22
     - are_tile
     - clock tree, per-port read pointers and routing on M2 to M5; stopped in its global route
     - -65.5
     - -1,292
     - 13.9 SS, 3.1 FF
     - not run
     - not run
     - 6,445.5
     - :doc:`tile_second_route`
   * - 23
     - are_tile
     - clock tree with the port buffers beside their pins; global route, stopped in the first detailed pass
     - -105.8 at global route (-24.5 after the tree)
     - -1,327
     - 19.1 SS, 4.9 FF
     - 0
     - not run
     - not recorded
     - :doc:`tile_second_route`
   * - 24
     - are_top
     - placement without waypoints, scratch global routes
     - -11.7
     - -69.2
     - not run
     - 93,359; 46,906 after ten rounds
     - not run
     - not recorded
     - :doc:`top_route`
   * - 25
     - are_top
     - placement with waypoints, clock tree on the tile's tree-stage views, route stage stopped in the second detailed pass
     - -108.3 after the tree (-19.3 placed)
     - -9,322
     - -85.9 SS, -113.4 FF
     - 5,539 after 30 rounds (474 after ten rounds on the placement, scratch)
     - 55,293 violations after the first pass
     - 181,718.7 (top's own cells)
     - :doc:`top_route`, :doc:`top_clock_tree`
   * - 26
     - are_tile
     - route stage with a second setup repair, final, GDS, views, hand-off, sign-off
     - -55.8 extracted (-24.9 at global route)
     - -784.7
     - 10.3 SS, 1.2 FF
     - 0
     - 0 router violations after eight passes; sign-off: slack open (-79.1 ps), every other check passes
     - 6,512.2
     - :doc:`tile_second_route`
   * - 27
     - are_tile
     - clock tree, with a copy of the issued format for each lane
     - -22.5
     - -96.5
     - 11.4 SS, 4.5 FF
     - not run
     - not run
     - not recorded
     - :doc:`tile_second_route`
   * - 28
     - are_tile
     - final, with Vt swaps after the route; sign-off
     - -4.5 extracted (-33.9 before the swaps)
     - -6.9
     - 9.5 SS, 0.3 FF
     - 18 router violations after 15 passes
     - see the sign-off run
     - 6,526
     - :doc:`tile_second_route`
   * - 29
     - are_top
     - global route (stopped before the detailed route), with the clock roots held beside the port
     - -236.2 after the tree
     - -72,645
     - -250.1 SS, -161.1 FF
     - 17,010 after ten rounds, all beside the clock port
     - not run
     - 181,815
     - :doc:`top_clock_tree`, :doc:`top_route`
   * - 30
     - are_top
     - clock tree, roots placed by the tree builder, run 28's tile views
     - -102.8
     - -5,396
     - -93.3 SS, -111.8 FF
     - not run
     - not run
     - 181,825
     - :doc:`top_clock_tree`
   * - 32
     - are_tile
     - whole sign-off of run 28 with ``--record``
     - -4.4 (sign-off)
     - -6.4 (sign-off)
     - +0.3 (sign-off)
     - 18 router violations (run 28)
     - 12 route markers, 3 shorts (sign-off)
     - 6,490.6
     - :doc:`tile_second_route`, runs/signoff.csv
   * - 31
     - are_top
     - route stage on run 30's tree; two detailed passes, then stopped by the abstract swap before its database was written
     - not reported
     - not reported
     - not repaired
     - global route not recorded
     - 16,873 violations after pass 1 (31,128 after pass 0)
     - 181,825 (run 30)
     - :doc:`top_route`
   * - 33
     - are_tile
     - pushes at the west edge's south end; route stopped three times to keep memory for runs 31 and 34
     - -10.8 placed, -9.2 after the tree, +5.4 after global route
     - -97.9, -17.8, 0.0
     - +20.1 SS, +5.7 FF after global route
     - 0 at global route; 15 router violations after 7 passes when stopped
     - not run
     - 6,525 after global route
     - :doc:`tile_second_route`
   * - 34
     - are_top
     - from placement with the tree stage that weighs every root and clone; route with one detailed pass, final, GDS
     - -5.9 placed, -112.7 after the tree, -576.7 at global route, -445.3 final (extracted)
     - -9,557.8 after the tree, -94,609 final
     - -155.3 SS, -150.5 FF after the tree (185 hold cells, RSZ-0064); -303.9 SS, -162.0 FF final
     - 14,021 after ten global rounds
     - 33,578 router violations after one pass; no sign-off run
     - 181,537
     - :doc:`top_clock_tree`, :doc:`top_route`
   * - 35
     - are_tile
     - ECO stage with the slew step on run 28's route (36 swaps), final, GDS, views, whole sign-off
     - -4.5 final, -4.4 (sign-off)
     - -6.4 (sign-off)
     - +0.3 (sign-off)
     - 18 router violations (run 28)
     - 12 route markers, 3 shorts (sign-off); electrical passes
     - 6,490.6
     - :doc:`tile_second_route`, runs/signoff.csv
   * - 36
     - are_tile
     - the tile again from its RTL on a new machine, by make: route (5 router violations after 16 passes), ECO (36 swaps), final, GDS, views; whole sign-off
     - -29.0 after the tree, -21.0 at global route, -4.4 final, -2.7 (sign-off)
     - -7.4 final
     - +9.5 SS, +0.2 FF final; +0.3 (sign-off)
     - 0
     - 3 route markers, 1 drc marker, no short (sign-off)
     - 6,490.6 (sign-off)
     - :doc:`tile_second_route`, runs/signoff.csv
   * - 37
     - are_top
     - the top again on a new machine, by make, on run 36's tile: placement and tree as run 34; route with one detailed pass, final, GDS
     - -5.9 placed, -112.7 after the tree, -454.4 at global route, -435.4 final (extracted)
     - -9,557.8 after the tree, -158,411 final
     - -155.3 SS, -150.5 FF after the tree; -264.7 SS, -165.1 FF final
     - 14,015 after ten global rounds
     - 32,691 router violations after one pass
     - 181,537
     - :doc:`top_route`
   * - 38
     - are_top
     - scratch tree stage from run 37's placement: late leaves moved onto nearby tree buffers, every group's leaves balanced
     - -142.3 after the tree
     - -18,147
     - -284.2 SS, -144.5 FF after 27 hold cells (RSZ-0064)
     - not run
     - not run
     - not recorded
     - :doc:`top_clock_tree`
   * - 39
     - are_top
     - scratch tree stage as run 38, the balance skipping buffers that drive buffers; stopped by the memory guard in its leaf balance
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not recorded
     - :doc:`top_clock_tree`
   * - 40
     - are_top
     - run 37's route through the new tile-abstract step (the routed tile's abstract, earlier tile libraries removed), final, hand-off views, flat timing; whole sign-off
     - -435.4 final and sign-off (func, SS); flat -453.7
     - -158,411 final; -156,500 (sign-off)
     - -264.7 SS, -165.1 FF (final and sign-off); flat -298.8 SS
     - 14,015 (run 37's route)
     - 32,691 router violations (run 37's route); 4,339 judged DRC markers on 990 of 4,950 windows, 1,492 shorts (sign-off)
     - 181,537
     - :doc:`top_route`, runs/signoff.csv
   * - 41
     - are_tile
     - run 36's route through the ECO with SLVT twins (55 LVT and 11 SLVT swaps), final, GDS, views; scratch reroutes of the last violations with every other net held, not in the flow; whole sign-off
     - +5.6 at the ECO, +3.3 final, +5.1 (sign-off)
     - 0 final
     - +9.5 SS, +0.2 FF final; +0.3 (sign-off)
     - 0 (run 36's route)
     - 5 router violations (run 36's route); 3 route markers, 1 drc marker, no short (sign-off); scratch reroutes left a short
     - 6,525.8
     - :doc:`tile_second_route`, runs/signoff.csv
   * - 42
     - are_top
     - scratch: run 37's global route through five detailed passes at eight threads
     - not timed
     - not timed
     - not timed
     - 14,015 (run 37's)
     - 33,125, 13,668, 11,097, 9,752 and 9,409 after the passes; 9,057 of the last at x 400 to 460 um, y 0 to 20 um
     - 181,537 (run 37's)
     - :doc:`top_route`
   * - 43
     - are_top
     - placement with the input band spread under the spine, tree, route with five detailed passes; stopped by the end of the session in the third pass
     - -5.7 placed, -170.5 after the tree
     - -25.1 placed, -52,836 after the tree
     - -144.7 SS, -176.6 FF after the tree (717 hold cells, RSZ-0064)
     - 7,506 after ten global rounds
     - 25,396 after the first pass, 9,921 after the second
     - not recorded
     - :doc:`top_route`
   * - 44
     - are_top
     - scratch: run 40's final database with M8 straps at 3.2 um and M9 at 8.0 um, sign-off's drop check on VDD only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 181,537 (run 37's)
     - :doc:`top_route`
   * - 45
     - are_tile
     - from the RTL on a new machine through the ECO, final stage, GDS and views (the flow of run 41), and its whole sign-off
     - -10.5 placed, -29.0 after the tree, +2.2 final; sign-off: see record
     - -101.6 placed, 0 final
     - +9.7 SS, +0.4 FF final; sign-off: see record
     - 0
     - 0 router violations after 16 passes (17,675 after the first)
     - 6,525.8
     - :doc:`scan_enable`, runs/signoff.csv
   * - 46
     - are_top
     - from the RTL on a new machine through placement (commit e6de7e3), stopped in its tree stage once the scan enable chain was found
     - -5.7 placed
     - -25.1 placed
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`scan_enable`
   * - 47
     - are_top
     - placement with the scan enable tree (commit 2e0bb76), tree, route with five detailed passes on run 45's tree-stage views, final stage
     - -5.7 placed, -151.6 after the tree
     - -27.1 placed, -47,575 after the tree
     - -144.8 SS, -176.7 FF after the tree (2,434 hold buffers, RSZ-0064)
     - 6,556 after ten global rounds
     - 3,288 router violations after five passes, 3,235 at the spine's foot; final -356.5 ps setup, -214.8 ps SS and -225.6 ps FF hold
     - 181,380 after the tree
     - :doc:`scan_enable`
   * - 48
     - are_top
     - scratch: placement with the ring clock's scan enable branch (commit 88166a7)
     - -5.7 placed
     - -21.5 placed
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`scan_enable`
   * - 49
     - are_tile
     - from the RTL by ``make are_tile`` at commit a889647, scan enable in the repair stages' hold repair, through the ECO, final stage, GDS and views, and its whole sign-off
     - -10.5 placed, -29.0 after the tree, +4.9 final; sign-off +4.3
     - -101.6 placed, 0 final
     - +12.4 SS, +0.8 FF final; sign-off +1.2 FF; scan enable +27.7 SS, +10.8 FF
     - 0
     - 0 router violations after 10 passes (17,308 after the first); SIGNOFF PASS
     - 6,525.8
     - :doc:`scan_enable`, runs/signoff.csv
   * - 50
     - are_top
     - whole sign-off of run 47 with ``--record``, from a clone with copies of run 47's top and run 45's tile
     - -356.6 func SS
     - -104,800 func SS
     - -214.8 SS, -225.7 FF; scan enable to the ring chain -1,713.4 SS (crossing)
     - not run
     - 205 shorts (lvs); 489 markers in 13 judged DRC rules at the spine's foot; stopped with the session after drc, the rest in run 52
     - not recorded
     - :doc:`scan_enable`
   * - 51
     - are_top
     - flat timing of run 47's top with run 49's tile, each tile on its own netlist and parasitics (``make flat-timing``), and its two func sessions again with the worst path into a tile written out
     - -644.2 func SS, -236.7 func FF
     - -138,160 func SS
     - -211.4 SS, -225.6 FF; tile registers -48.9 FF from the top
     - not run
     - not run
     - not recorded
     - :doc:`scan_enable`
   * - 52
     - are_top
     - the checks of run 47's sign-off that run 50 did not end (routing, ir, clocks, sdc, constrained, exceptions), by two ``--only`` runs in run 50's clone
     - not run
     - not run
     - not run
     - not run
     - routing: 3,892 markers in 33 rules, 3,283 at the spine's foot, 730 shorts, no opens; ir 2.46% VDD, 3.21% VSS; clocks open; sdc, constrained, exceptions pass
     - not recorded
     - :doc:`scan_enable`

The project's own checks, each run once on a bad input, are recorded in
:doc:`own_checks`.
