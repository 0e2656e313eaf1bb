The top's first clock tree
==========================

The clock tree stage ran on the placed top of run 12 with the tile's views
from its clock tree stage (insertion 357 ps at SS), at four threads.

First attempt: tile pins on their own tree
------------------------------------------

The first tree was built with the placed tile's view, whose arcs have an
ideal clock but whose insertion delay reads 496 ps, and the repair after it
started at -626 ps with 5,205 endpoints, worst at the tiles' inputs. The
routed-style views of the tile's clock tree stage were then written for the
top (``make are_tile-cts-views``).

Second attempt: the register tree
---------------------------------

With those views, the tile pins came within 130 ps of the register mean
less the insertion, but the top's own registers were spread by the tree
itself. Clock arrival at the register clock pins at SS, counted in 50 ps
bins from the tree stage's database before any repair:

.. list-table::
   :header-rows: 1

   * - arrival (ps)
     - ungated registers
     - gated registers
   * - 1,150 to 1,200
     -
     - 171
   * - 1,200 to 1,300
     - 10,294
     - 1,624
   * - 1,300 to 1,400
     - 1,716
     - 1,234
   * - 1,400 to 1,550
     - 1,377
     - 148
   * - 1,600 to 1,850
     - 10
     -

The 147 registers near 200 ps are the ring clock's. The ten registers near
1,800 ps, among them the sequencer's delay line, set the latest group, and
the delay-buffer balance of the tile's flow (``flow/clock_balance.tcl``)
takes that group as its target: its gate passes delayed 49 of 50 gate
groups and its first leaf pass 1,254 of 1,412 leaf groups by one buffer
each, and its second leaf pass had not ended after half an hour. It was
stopped, and the top's tree stage now leaves the tree as built, so that the
skew falls to the timing repair and shows in the port checks of sign-off.
The scripted trunk of the plan, which would put the port registers within
30 ps of the mean (review finding R15), is not built.

After the tree
--------------

With setup repaired at SS and hold left, the stage ended at -226.7 ps WNS
and -33,760 ps TNS at SS (+108.6 ps at FF), hold -403.2 ps at SS and
-291.4 ps at FF, 84,219 cells of the top's own, 55.5% RVT, 44.5% LVT and no
SLVT. The worst setup paths end at the macros' write-address registers,
launched from the sequencer's delay line, whose registers are among the
latest of the tree. The stage ran from the tree database
(``5_cts_tree.odb``) with the script's remaining steps after the first run
stopped in its hold repair.

The route stage, run outside make at 7 threads from that database, gave a
global route with 724,729 overflow after one extra iteration, repaired 671
slew violations with 519 buffers, and started its setup repair at
-597.7 ps over 1,221 endpoints on the global-route wires. That repair had
not ended when this record was written, so the top has no detailed route.

Why the one tree was slow and uneven
------------------------------------

Read from the tree database of run 14 (``5_cts_tree.odb``, a walk from the
clock port down to each sink): the deepest path holds 34 buffers. Three
come from the electrical repair of the port's net, seven are the tree
builder's delay buffers at the root, which balance the register tree
against its tree for the "macros" (the 16 tile pins, whose views carry
357 ps of insertion, and the 49 clock gates, which the builder counts
among them, clustered up to 245 um wide), and the branches carry a
repeater every 45 um. The input band's 8,497 port registers lie in a strip
along the south edge; the one H-tree over the die reaches them from branch
points up to 400 um away, through wire repeaters.

Trees of the builder alone, on run 12's placement, tree only, at SS
(scratch runs, no repair; the residual macros and tile pins off the tree):

.. list-table::
   :header-rows: 1

   * - settings
     - register arrival (ps)
     - input band against the mean (ps)
     - west band against the mean (ps)
   * - buffers 100 um apart
     - 791 to 1,184, mean 889
     - -75 to +281
     - -58 to +81
   * - same, no delay buffers, gate clusters at most 60 um
     - 723 to 1,146, mean 852
     - -75 to +280
     - -89 to +18
   * - default spacing, gate clusters at most 60 um
     - 831 to 1,227, mean 966
     - -61 to +245
     - -98 to -12

Buffers 100 um apart halve the depth (8 or 9 levels against 16 or 17),
but no setting of the builder brings the input band near the mean.

The distribution of the plan (``flow/are_top/clock_tree.tcl``)
--------------------------------------------------------------

The clock port drives one root buffer for each group of sinks: the input
band's port registers, the west band's (its clock gates with them), the 16
tile pins, the residual macros' 32 clock pins, and the rest. The builder
grows each group's tree alone (``clock_tree_synthesis -clk_nets``, with
every gated net named), so the input band gets an H-tree along its strip.
Delay buffers then bring every group to the latest one, every clock gate
and ungated branch to that arrival, and each tile pin to it less the
tile's insertion delay.

First trial (scratch, groups without the macros' own group, balanced at SS
alone, the tile group taken at its mean pin): before balancing the groups
arrived at 514 ps (input band), 734 (west), 780 (rest) and 853 (tile pins
plus insertion); after it the registers' mean was 890.0 ps at SS and
495.5 ps at FF. Against that mean, the input band's registers lay from
-34.4 to +56.7 ps at SS (624 of 8,497 beyond 30 ps) and from -43.7 to
+23.5 ps at FF (1,264 beyond), and the west band's from -5.3 to +17.2 ps
but for its two ungated registers at -155.1 ps. Tile pins were left up to
72.9 ps late, since a pin can only be delayed. Before any repair, hold
missed by 276.5 ps at FF on the residual macros' write data: the macros'
clock pins, 25 fF each, hung on the leaf of the read register, 97 ps of
wire from its buffer, so that they were clocked 300 ps after the mean.
Setup missed by 257.7 ps.

From that trial the stage script takes: a group of their own for the
macros' clock pins, arrivals averaged over SS and FF (a chain of small
delay cells scales otherwise than a tree of large buffers between the
corners, which left the input band 18 ps early at FF), the latest tile pin
rather than the mean as the tile group's arrival, and the ungated
registers beside a group's gates balanced like a gate.

Run 16: the stage with the groups
---------------------------------

The stage (``make build/are_top/5_cts.odb``, from run 12's placement, with
the routed tile's views: insertion 341.2 ps at SS and 185.8 ps at FF)
built the groups and balanced them; it was stopped in its setup repair
once its tree had been read (scratch analysis of ``5_cts_tree.odb``, SS and
FF loaded, arrivals against the mean of all 16,574 registers):

.. list-table::
   :header-rows: 1

   * - corner
     - register mean (ps)
     - input band (ps)
     - west band (ps)
   * - SS
     - 924.1 (824.9 to 1,215.2)
     - -27.4 to +63.7, 1,128 of 8,497 beyond 30
     - -22.8 to +14.6, none beyond 30
   * - FF
     - 508.7 (465.8 to 755.2)
     - -39.4 to +27.8, 430 beyond 30
     - -6.5 to +11.1, none beyond 30

The west band meets the bound of review finding R15 at both corners; the
input band does not, since its own tree spreads over 90 ps at SS. Before
repair, setup missed by 346.0 ps at the macros' read addresses and hold by
270.8 ps at the macro wrappers' registers, 1,051 ns of hold TNS: the
wrappers' registers sit behind their clock gates, which the builder balances
as sinks of the rest's tree, so that every gated register came one gate and
one gated tree (up to 300 ps) after the mean. The next stage run gives the
clock gates a group and a tree of their own, sets the input band's root so
that its latest registers come 25 ps after the target and delays its early
leaves, and holds the target of the root balance fixed (the chains
rounded up had overshot and carried the target from 674.6 to 709.7 ps).

Run 19: gates on a tree of their own, the input band's leaves balanced
---------------------------------------------------------------------

The stage with the script as committed (``make build/are_top/5_cts.odb``,
run 12's placement, the routed tile's views). The root balance held its
target at 656.6 ps (the arrivals averaged over SS and FF), the branch
balance delayed 39 gates and ungated branches, the input band's leaf
balance 272 of its 396 leaves, and the tile pins came within 32.1 ps of
their target. Read from ``5_cts_tree.odb`` before repair (scratch analysis,
SS and FF loaded, against the mean of all 16,574 registers):

.. list-table::
   :header-rows: 1

   * - corner
     - register mean (ps)
     - input band (ps)
     - west band (ps)
   * - SS
     - 848.8 (748.6 to 1,138.9)
     - -2.8 to +47.7, 526 of 8,497 beyond 30
     - -29.4 to -0.1, none beyond 30
   * - FF
     - 471.7 (433.7 to 723.1)
     - -18.8 to +20.9, none beyond 30
     - -5.0 to +8.6, none beyond 30

The west band and, at FF, the input band meet the bound; at SS 6% of the
input band's registers lie up to 17.7 ps beyond it. Before repair, setup
missed by 267.6 ps (at the macros' read addresses) and hold by 318.9 ps,
903 ns of hold TNS. The worst hold path ends at a macro wrapper's
write-address register at the west edge, which the rest's tree reaches
through three wire repeaters of 110 ps each and a leaf of 144 ps: the
builder's H-tree over the rest's 4,930 scattered sinks leaves some leaf
clusters far from their branch points, and a late leaf cannot be mended
by delay. The stage's repair then ran:

.. code-block:: text

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
        0*    |       0 |       0 |        0 |      0 |     0 |    +0.0% | -267.586 |   -83332.6 |   -44702.6 |    508
      final   |     292 |    1529 |      423 |      4 |    45 |    -0.0% | -131.918 |   -74545.9 |    -5674.1 |    172
    [INFO RSZ-0046] Found 13722 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -318.916 | -1013229.750 | g_tile[0].u_rsd_mem.write_addr[2]_reg/SI
    final |       0 |   21606 |            0 |    +0.9% | -252.706 | -573920.000 | g_tile[0].u_rsd_mem.write_addr[2]_reg/SI
    [ERROR RSZ-0060] Max buffer count reached.

Setup came to -131.9 ps over 172 endpoints; hold repair stopped after
21,606 buffers at -252.7 ps, so the stage wrote no ``5_cts.odb``. Hold
misses at 13,722 endpoints, far more than the late leaves explain. With
each group's root at the clock port, two registers of different groups
share no clock path below the port, so the 5% derate counts on the whole
of both insertions (about 850 ps at SS) with nothing for reconvergence to
give back: up to about 85 ps of hold pessimism on every path between
groups. The plan's trunk runs up the spine before it branches; the groups
need that common trunk, and the rest's tree a better reach to the west
edge, before hold repair can finish.

Run 20: the input band ahead, tie cells split, hold repair with delay cells
--------------------------------------------------------------------------

Read from run 19's tree before this run (scratch analysis of its
``5_cts_tree.odb``, SS and FF loaded): of 13,384 hold endpoints, 8,192 are
the D pins of the input band's port registers (``ctb_data`` and
``input_data``, median -104.6 ps), 3,487 the tiles' ``ctb_data`` pins
(median -41.3 ps), 209 scan inputs. A port's hold budget is 0 ps against
the mean arrival, so a port register clocked at the mean needs the 5%
derate of its whole insertion (about 42 ps at SS), the 8 ps uncertainty and
any lateness of its own in delay; at +47 ps that is about 100 ps on each of
8,192 inputs, which the repair with buffers alone could not give within
its default limit of 20% more instances.

The stage (``make build/are_top/5_cts.odb``, run 12's placement, the
routed tile's views, 4 threads) then ran with three changes: a tie cell
for each constant pin beside that pin (``repair_tie_fanout``: 1,056 TIEHI
and 32 TIELO), the input band's leaves balanced to 20 ps before the target,
and hold repair with the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (the
dont-use list bars every ``*xp*`` cell) and up to 50% more instances.

The root balance held the target at 656.6 ps, the input band's leaf balance
delayed 248 of its 396 leaves in the first pass, and the tile pins came
within 32.1 ps of their target. Clock arrival at the port registers after
repair, against the mean of all 16,574 registers
(``build/are_top/reports/5_cts.port_arrival.txt``, from
``flow/are_top/clock_report.tcl`` on the stage's database):

.. list-table::
   :header-rows: 1

   * - corner
     - register mean (ps)
     - input band (ps)
     - west band (ps)
   * - SS
     - 841.6 (744.5 to 1,130.7)
     - -6.6 to +46.5, 397 of 8,497 beyond 30
     - -27.4 to +1.7, none beyond 30
   * - FF
     - 467.3 (431.1 to 716.9)
     - -20.0 to +18.4, none beyond 30
     - -4.1 to +9.6, none beyond 30

The stage's own report of the same figures counts only 28 of the input
band's registers, since it traces the ports through buffers and inverters
and the repair had put delay cells between them; the separate report
passes those too. The lead moved the input band by about 4 ps rather than
20: its latest leaves, not its root, set the band's upper end, and a leaf
can only be delayed.

Repair:

.. code-block:: text

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
        0*    |       0 |       0 |        0 |      0 |     0 |    +0.0% | -267.586 |   -81946.6 |   -43500.7 |    508
      final   |     171 |    1261 |      163 |      3 |     0 |    -0.0% | -131.918 |   -75821.2 |   -11151.2 |    350
    [INFO RSZ-0046] Found 13784 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -318.916 | -858373.000 | g_tile[0].u_rsd_mem.write_addr[2]_reg/SI
    final |     838 |   22078 |            0 |    +1.2% | -133.173 | -92057.562 | g_tile[9].u_rsd_mem.write_addr[2]_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage wrote its database (``build/are_top/5_cts.summary``): setup
-129.9 ps WNS and -11,167 ps TNS at SS, +155.8 ps at FF; hold -91.3 ps
(TNS -6,337 ps) at SS and -132.7 ps (TNS -83,509 ps) at FF; 107,448 cells
of the top's own, 181,338 um2, 37.5% of the core, 65.0% RVT and 35.0% LVT.

The worst hold paths left all end at the residual memories' write-address
and read-pending registers beside the memories, which the rest's tree
reaches last: at FF the path above starts at a read-data register of the
gated memory tree, clocked at 438 ps, and ends at
``g_tile[9].u_rsd_mem.write_addr[2]_reg``, clocked at 670 ps through two
wire repeaters of the clock net (110 and 145 um of wire) and a leaf of
104 ps (``build/are_top/reports/5_cts.hold.txt``). Those registers sit in
the memory columns beside the macros' clock pins; a group of their own
with the macros, rather than the rest's tree, is the next change to the
tree. The six roots were also not left beside the clock port: in the
stage's database they stand up to 750 um of Manhattan distance from the
port at (425, 0) um (the rest's root at (395, 240), the west band's at
(3, 330)), and the port's net reaches them through five wire repeaters, so
that each group's tree starts up to 130 ps down a path of its own. A
scratch rerun of the stage that prints the roots' places shows the tree
builder moving them: all six stand at (425.1, 2.2) um when the tree
builder starts and near their groups' sinks when it ends, before the
detailed placement.

Run 25: the tree on the tile's tree-stage views
-----------------------------------------------

The tree stage now reads the views of the tile's clock tree stage (run 23),
so that it runs while the tile routes, on the placement of run 25 with its
waypoints. The tile's insertion delay in those views is 375.1 ps at SS and
205.9 ps at FF (290.5 ps on average), and every group came within 15 ps of
the target of 702.7 ps after its second pass. The stage took 69 minutes at
four threads.

.. list-table::
   :header-rows: 1

   * - after the stage
     - run 20
     - run 25
   * - setup WNS at SS (ps)
     - -129.9
     - -108.3
   * - setup TNS at SS (ps)
     - -11,167
     - -9,322
   * - hold WNS at SS / FF (ps)
     - -91.3 / -132.7
     - -85.9 / -113.4
   * - hold TNS at FF (ps)
     - -83,509
     - -76,119
   * - hold cells inserted
     - 22,078
     - 1,787
   * - cells
     - 107,448
     - 101,821
   * - Vt, RVT / LVT
     - 65.0% / 35.0%
     - 73.2% / 26.8%

Hold repair found 13,911 endpoints and stopped after 1,787 cells with the
warning RSZ-0064 (not every check repaired within the margin), against the
22,078 cells of run 20; why it stopped so early was not examined in this
run. The worst hold paths end at the memory wrappers' write address and
read-pending registers (``g_tile[9].u_rsd_mem.write_addr[6]_reg``,
-113.4 ps at FF), as in run 20. The worst setup path ends at a macro's
read address (``g_tile[11].u_rsd_mem.u_ram.u_macro/raddr_in[2]``).

Port arrival against the register mean (``make are_top-clock-report``,
review finding R15):

.. list-table::
   :header-rows: 1

   * - band
     - SS (mean 919.1 ps)
     - FF (mean 504.2 ps)
   * - input, 8,496 registers
     - -7.1 to +62.4 ps, 1,321 beyond 30 ps
     - -21.2 to +23.3 ps, met
   * - west, 1,035 registers
     - -34.5 to -11.1 ps, 175 beyond 30 ps
     - -4.3 to +7.6 ps, met

R15 is met at FF and missed at SS in both bands, worse than in run 20
(input band 397 beyond 30 ps, west band met).

Run 29: roots held beside the port
----------------------------------

In run 25 the tree builder had moved the group roots away from the clock
port. It treats the driver of every net that it is given as a clock gate,
so it moved each root to the middle of its nearest sinks and cloned it for
the others (``clone_1_clk_root_tiles`` and the like). The tiles' root lay
230 um from the port, one clone 290 um away, each behind up to seven
long-wire buffers, and the tile pins arrived from 477 to 681 ps at SS.
Run 29 legalises the six roots side by side beside the port and holds them
FIRM, which the builder leaves in place. Its placement (with the tile of
run 28) came to -5.9 ps, TNS -15.3 ps.

The tile pins' tree from the port was then the latest group by far. The
root pass set the target at 973.6 ps (mean of SS and FF), 549 ps after the
input band, and the tile pins' own pass began 366.9 ps apart and ended
47.5 ps off. The delay chains that this takes are made of BUFx2 cells,
which slow down more from FF to SS than the tile's tree of BUFx12 cells,
so balancing the mean of the corners leaves the chained groups late at SS
and early at FF.

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - run 25
     - run 29
   * - register mean at SS / FF (ps)
     - 919.1 / 504.2
     - 1,370.2 / 740.6
   * - tile pins at SS (ps)
     - 477 to 681
     - 882 to 1,059
   * - tile pins at FF (ps)
     - 306 to 490
     - 536 to 585
   * - setup WNS at SS (ps)
     - -108.3
     - -236.2 (TNS -72,645)
   * - hold WNS at SS / FF (ps)
     - -85.9 / -113.4
     - -250.1 / -161.1
   * - hold cells inserted
     - 1,787
     - 229 (RSZ-0064)
   * - input band at SS, beyond 30 ps
     - 1,321 of 8,496
     - 3,310 of 8,443 (+2.5 to +51.6 ps)
   * - west band at SS, beyond 30 ps
     - 175 of 1,035
     - 1,035 of 1,035 (-70.3 to -43.8 ps)
   * - west band at FF, beyond 30 ps
     - 0
     - 704 (+19.3 to +42.1 ps)

Run 29 is worse on every count. Hold repair stops because most hold
misses lie on paths that also miss setup at SS, the two corners' skews
having opposite signs. The flow goes back to the roots of run 25, which
the tree builder places, and the tree itself has to be redone. What it needs is a short, fast branch to the
16 tile pins (the tiles' insertion of 376 ps at SS is the lead that the
top must give them), delay taken from cells that scale with the tile's own
tree, and balance checked at SS and FF separately instead of at their mean.

Run 30 then built the tree again with the roots that the tree builder
places, as in run 25, on run 29's placement and the tile views of run 28.
It came out close to run 25: setup -102.8 ps at SS (TNS -5,396 ps), hold
-93.3 ps at SS and -111.8 ps at FF after 745 hold cells (RSZ-0064 again),
register mean 917.3 ps at SS and 510.6 ps at FF. The tile pins arrived
from 481.9 to 687.5 ps at SS and from 301.1 to 498.2 ps at FF, so the
200 ps spread at the tile pins does not come from the roots alone. R15 is
met at FF and missed at SS (input band +1.2 to +51.5 ps, 2,146 of 8,482
beyond 30 ps; west band -32.9 to -1.1 ps, 245 of 1,035 beyond).

Run 30's tree read again: the clones of the roots
-------------------------------------------------

The tile pins of run 30 spread over 206 ps at SS, although the stage's
own balance of the tile pins had ended with its worst pin 51 ps off the
target. The tree database that the stage writes before its repair
(``5_cts_tree.odb``) was read again with the clock report
(``CLOCK_REPORT_STAGE=5_cts_tree``) and a trace of each tile pin's clock
up to the port (a scratch script, not in the repository). The tree
builder had cloned three of the six group roots and moved each root and
clone to its sinks:

.. list-table::
   :header-rows: 1

   * - root buffer
     - placed at (um)
   * - ``clk_root_tiles``
     - 645.9, 112.9
   * - ``clone_1_clk_root_tiles``
     - 171.6, 256.8
   * - ``clk_root_rams``, ``clone_1_clk_root_rams``
     - 640.0, 139.9 and 164.3, 283.5
   * - ``clk_root_gates``, ``clone_1_clk_root_gates``
     - 684.9, 189.0 and 211.6, 284.3
   * - ``clk_root_band``, ``clk_root_west``, ``clk_root_main``
     - 471.0, 5.7; 2.9, 329.9; 394.9, 242.5

Ten of the 16 tile pins (tiles 0, 1, 5, 6 and 10 to 15) hang below
``clone_1_clk_root_tiles``. The stage found a group's sinks below the
buffer named ``clk_root_GROUP`` alone, so neither the roots' balance nor
the tile pins' own pass saw those ten: the balance ran on tiles 2, 3, 4,
7, 8 and 9, and its target, the latest of those six plus the tile's
insertion delay, came out 137 ps early for tile 0. On the tree database
the west column (tiles 0, 5, 10 and 13) arrives at 627.7 to 657.5 ps at
SS and 443.1 to 469.2 ps at FF, the six balanced tiles at 498.8 to
599.1 ps and 295.4 to 340.9 ps. The same holds for the macros' and the
clock gates' groups, whose clones' sinks were left out of their means.

The hold misses of run 30 follow: its worst are tile 7's residual
writes into its macro (-96.1 ps at FF, tile 7's pin being the earliest)
and tile 10's feed registers into the tile (-86.0 ps).

Run 34: the tree with every root and clone weighed
---------------------------------------------------

Run 34 took the top from placement (run 30's tile views, the routed tile
of run 28) with the tree stage that weighs and delays each group root and
each of the tree builder's clones on its own sinks. Placement ended at
-5.9 ps at SS. The tree stage (77 min at 4 threads) logged::

  clock tree: roots, pass 1, root clk_root_tiles at 895.1 ps, 11.2 ps short of 906.3
  clock tree: roots, pass 1, root clone_1_clk_root_tiles at 904.7 ps, 1.7 ps short of 906.3
  clock tree: tile pins, pass 0, target 906.3 ps, worst offset 199.5 ps, 15 delayed
  clock tree: tile pins, pass 2, target 906.3 ps, worst offset 50.2 ps, 0 delayed

The clock report (``make are_top-clock-report``) on its database:

.. list-table::
   :header-rows: 1

   * - figure
     - run 30
     - run 34
   * - tile pins at SS (16)
     - 481.9 to 687.5 ps (206 ps)
     - 759.9 to 872.9 ps (113 ps), mean 816.9 ps
   * - tile pins at FF
     - 311.8 to 498.2 ps
     - 429.9 to 504.5 ps (75 ps)
   * - register mean at SS, FF
     - 917.3, 510.6 ps
     - 1,190.1, 646.1 ps
   * - input band at SS against the mean
     - +1.2 to +51.5 ps, 2,146 of 8,482 beyond 30 ps
     - -3.3 to +48.0 ps, 1,982 of 8,487 beyond 30 ps
   * - west band at SS
     - -32.9 to -1.1 ps, 245 of 1,035 beyond
     - -50.0 to -23.5 ps, 872 of 1,035 beyond
   * - both bands at FF
     - within 30 ps
     - within 30 ps (input -19.6 to +14.7, west -16.0 to +3.4)
   * - setup at SS after repair
     - -102.8 ps
     - -112.7 ps (TNS -9,557.8 ps)
   * - hold at SS, FF after repair
     - -93.3, -111.8 ps
     - -155.3, -150.5 ps (TNS -46,473.5 and -25,437.0 ps)

The tile pins' mean plus the tile's insertion delay (376 ps at SS) comes
to 1,193 ps, within 3 ps of the register mean: the tiles are now balanced
against the registers as a whole, and their spread has halved. Review
finding R15 stays met at FF and not at SS.

The sinks themselves now spread further: the clock's 16,574 sinks lie
from 1,116.8 to 1,418.2 ps at SS (mean 1,190.1 ps), and the deepest
branches of the register tree ``clk_main`` (4,899 sinks) pass long-wire
buffers (``wire41223``, ``wire41224``, BUFx24 and BUFx12f in LVT) that the
tree builder's ``-repair_clock_nets`` put on its long nets. The worst hold
miss is a scan shift inside tile 0's residual memory block: in the hold
report, with the 5% derate, the launching register's clock arrives through
the macros' gated read clock at 1,093.8 ps and the capturing register's
through a ``clk_main`` leaf at 1,496.2 ps. The hold repair stopped with
185 buffers (RSZ-0064). The next step for the tree is to even out
``clk_main``'s leaves and to balance the macro blocks' gated read clocks
against the register tree's leaves around them, not against its root;
this has not been tried.

The register tree's late leaves (runs 37 and 38)
------------------------------------------------

Run 37's tree stage repeated run 34's. Its tree database before repair
(``5_cts_tree.odb``, placement estimates) was read sink by sink, each
register traced up to its group's root (scratch sessions, not in the
flow). At SS the 16,574 register clock pins have a mean of 1,179.4 ps and
lie from 1,124.1 to 1,426.7 ps; 166 arrive more than 60 ps after the mean
and 80 more than 100 ps after it, nearly all of them in ``clk_main``:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - SS mean (ps)
     - SS 5% to 95% (ps)
     - SS latest (ps)
   * - input band
     - 8,496
     - 1,184.9
     - 1,171.1 to 1,200.0
     - 1,208.2
   * - west band
     - 1,035
     - 1,161.8
     - 1,150.5 to 1,172.2
     - 1,173.8
   * - gated branches
     - 2,144
     - 1,173.6
     - 1,145.4 to 1,196.7
     - 1,247.4
   * - the rest (``clk_main``)
     - 4,899
     - 1,176.1
     - 1,145.3 to 1,220.7
     - 1,426.7

The late registers sit at the die's edges beside the tiles and memories:
each tile's residual-memory controls and reset registers at the west edge
(x = 15 to 30 um) and the sequencer's slot registers at the east end
(x = 753 um). ``clk_main``'s tree has its root at (395, 242) um, and its
branches to them run 300 um or more from the nearest branch point, through
the long-wire buffers of ``-repair_clock_nets``. Tile 0's reset register,
for example::

    clkbuf_leaf_462_clk_main  BUFx12   at ( 15.6,  27.8)
    wire41221                 BUFx24   at (160.9,  60.8)
    max_length41222           BUFx24   at (321.5, 112.9)
    clkbuf_6_48__f_clk_main   BUFx12   at (338.6, 112.6)

The tree stage's delay chains then bring every group to the tiles' target,
so every register's clock also passes 13 to 27 BUFx2 cells at the roots,
and the clock port's net itself runs 240 um up to the roots through seven
long-wire buffers.

A scratch version of the stage moves each leaf buffer whose registers
arrive more than 30 ps after the target onto the nearest tree buffer,
within 150 um, of any group but the tiles' and below the same clock gate
or port, that leaves it up to 250 ps early, removes the buffers that are
left without loads, and delays every group's early leaves to the target.
Applied to run 37's finished tree it moved 78 of 108 late leaves: 28
registers then arrive more than 60 ps after the mean (166 before) and 6
more than 100 ps after it (80), while the mean rose by 7.9 ps. A first
draft that allowed any tree buffer as the new parent put ungated registers
on gated clocks, and was discarded.

Run 38 is the whole tree stage with that step, from run 37's placement.
It was worse after repair:

.. list-table::
   :header-rows: 1

   * - after repair
     - run 37
     - run 38
   * - setup at SS
     - -112.7 ps (TNS -9,558 ps)
     - -142.3 ps (TNS -18,147 ps)
   * - hold at SS
     - -155.3 ps (TNS -46,471 ps)
     - -284.2 ps (TNS -59,948 ps)
   * - hold at FF
     - -150.5 ps (TNS -25,437 ps)
     - -144.5 ps (TNS -50,542 ps)
   * - hold cells
     - 185
     - 27 (RSZ-0064)

Its worst hold path runs from tile 10's output into its residual memory's
write data, whose write clock arrived at 1,528 ps at SS: the leaf balance
had put a chain of six delay buffers ahead of a long-wire buffer of the
memories' tree and four more ahead of the buffer below it, so that the
memory took both. A chain ahead of a buffer that drives further buffers
delays everything below it, and the balance counted each buffer's deficit
on its own.

Run 39 ran the same stage with the balance leaving alone every buffer that
drives further buffers, and with the memories' leaves out of it. It was
stopped by the memory guard during its leaf balance, while the top's
sign-off ran, and has no figures. Neither version is in the flow: the tree
stage is still run 34's.
