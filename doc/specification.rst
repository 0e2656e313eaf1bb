Nitre-ARE specification
=======================

Nitre-ARE is the all-reduce engine of one quadrant of the scale-up switch. It
takes a chunk of one reduction slot from each of eight contribution ports,
adds the eight contributions element by element together with the rounding
error that the slot's previous chunk left behind, rounds each sum
stochastically into the chunk's format and returns one result chunk per
cycle. A chunk is 64 elements of 16 bits. The engine is hardened on ASAP7 for
a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C) in two levels,
the tile ``are_tile``, placed 16 times, and the top ``are_top``, which holds
the tiles, 16 residual macros and the control.

What is seen at the ports and registers, including the exact arithmetic, is
specified in doc/interface.rst. That document is the contract for
verification and is not repeated here. Cycle counts below are core clock
cycles.

Arithmetic
----------

Each result element is the sum of nine operands, the eight contributions and
the slot's stored residual. The operands are widened exactly and aligned to
the largest exponent in a 40-bit window. Bits shifted out below the window
are truncated and the rest is summed exactly, then normalised and rounded
once into BF16, FP8 E4M3 or FP8 E5M2. The window sum minus the rounded
result, rounded to nearest even in BF16, is the slot's new residual. It is
added to the slot's next chunk, so the rounding error is carried forward
instead of lost.

The rounding adds 16 random bits to the 16 bits below the result's least
significant bit and keeps the carry. A result therefore rounds up with
probability ``F / 2^16``, where ``F`` is the discarded fraction read as a
16-bit number, and its expected value is the window sum to within that
granularity. Each lane draws its bits from its own 32-bit Galois LFSR, which
is stepped 16 times for every chunk so that no bit serves two chunks.

Subnormal operands and results are flushed to zero, a NaN result is the
format's canonical NaN, E4M3 saturates at 448 of either sign, and E5M2 and
BF16 overflow to infinity. The residual is stored as zero after a NaN,
infinite or saturated result, and when it would itself overflow BF16, so
that only rounding error is carried from chunk to chunk.

The random round-off of "A Floating-Point Unit Using Stochastic Arithmetic
Compliant With The IEEE-754 Standard" (section 2.1, Random arithmetic)
chooses the rounded-down or the rounded-up neighbour of the exact result with
probability 1/2 each, and its hardware (section 3.2, Random round-off) takes
that choice from the least significant bit of a 32-bit LFSR. There the
randomness spreads repeated runs of one computation so that the number of
lost digits can be estimated. The engine needs each result to be unbiased
instead, and differs in three ways:

* it rounds up with a probability proportional to the discarded fraction,
* it uses 16 random bits for each rounding, from a 32-bit Galois LFSR that is
  stepped 16 times a chunk,
* it carries the rounding error forward as a BF16 residual for each slot.

The reference model of the arithmetic is ``model/are_model.py``.

Partition
---------

The datapath is split by element. Element ``e`` is computed by lane
``e mod 4`` of tile ``e div 4``, so a tile takes 64 bits of every
contribution bus and returns 64 bits of the result. The top holds the
control, the residual memory, the registers that carry data between the pins
and the tiles, and the register ring. All architectural registers are in the
core clock domain, and the ring reaches them through a single handshake
crossing.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - contents
   * - tile
     - ``are_tile_inq``
     - eight five-entry queues of 64 bits, written by ``in_push``, read by
       ``issue``
   * - tile, per lane
     - ``are_unpack``, ``are_exp_max``, ``are_align``, ``are_csa_sum``,
       ``are_normalize``, ``are_sround``, ``are_lfsr``, ``are_residual``
     - the nine-operand datapath of one element
   * - tile
     - ``are_tile_ctrl``
     - valid and format pipeline, clock gate enables
   * - top, eight
     - ``are_port_ctrl``
     - capture of a port's control, control queue, credit return
   * - top
     - ``are_sequencer``
     - issue rule, reuse-distance history, result credits, residual-valid
       bitmap, slot and format delay line to the result and the macro write
   * - top, 16
     - ``are_rsd_mem``
     - residual macro behind the wrapper ``are_rsd_ram``, read register,
       write port
   * - top
     - ``are_result_out``
     - result registers at the west edge
   * - top
     - ``are_ring``, ``are_ring_cdc``
     - ring station, four-phase request and acknowledge with held data
   * - top
     - ``are_counters``, ``are_cfg``
     - NaN and overflow counters, seed load to a tile lane
   * - both
     - ``are_sync``, ``are_reset_sync``, ``are_clock_gate``
     - wrappers for synchronisers, reset synchronisers and clock gates

A tile's residuals are four 16-bit lanes for each of 128 slots, 128 words of
64 bits. The top therefore has one two-clock 1R1W ``fakeregfile_128x64``
macro for each tile (8.36 x 33.6 um, pins on its west edge on M4), with both
ports on ``clk``. The residual-valid bitmap in the sequencer makes the residual
operand zero on a slot's first use after a core reset.

Pipeline
--------

Edges are counted from the edge that samples the contribution ports. The
tile stages are those of doc/interface.rst.

.. list-table::
   :header-rows: 1

   * - edge
     - tile
     - top
   * - 1
     -
     - contribution data and control registered (input band, and the spine
       for the north-west tiles)
   * - 2
     - R1 and R2 tiles write their port queues
     - sequencer issues from the queue heads or the edge-1 registers, credit
       pulses driven, feed band registers the north-west tiles' data and
       pushes
   * - 3
     - ``issue`` and ``issue_fmt`` registered, north-west tiles write their
       port queues
     - macro read address captured
   * - 4
     - T0 unpack of the queue heads
     - macro read data registered beside the macro
   * - 5
     - T1 exponent maximum of the eight contributions, ``rsd_rdata``
       registered
     -
   * - 6
     - T2 residual unpacked, final maximum, nine shift amounts
     -
   * - 7
     - T3 alignment into the 40-bit window, signs applied
     -
   * - 8
     - T4 carry-save reduction of nine operands
     -
   * - 9
     - T5 carry-propagate, window sum
     -
   * - 10
     - T6 normalisation
     -
   * - 11
     - T7 stochastic rounding, encoding and special values, result register
     -
   * - 12
     - T8 residual register
     - result mid-way register
   * - 13
     -
     - ``res_*`` registers at the west edge, residual written into the macro

The result is on ``res_*`` from edge 13, within the latency limit of 14
cycles with one to spare. The datapath has about 35 FO4 of logic a cycle at
SS, and the exponent compare and the nine-way alignment are its deepest
paths. The stage split is a first cut. Stages that synthesis shows to be
short can be merged, which changes the edges above and in doc/interface.rst
and is reviewed like any other change to the architecture.

Flow control
------------

Contribution credits
~~~~~~~~~~~~~~~~~~~~

A credit is spent by the chunk that is sampled at edge 1 and freed when that
chunk issues at edge 2. ``ctbP_credit`` is driven from the issue register and
the port buffer registers it at edge 3. A buffer that launches its next chunk
one cycle later has it sampled at edge 5, and a buffer that takes two cycles
at edge 6. The credit is thus back in use four or five cycles after it was
spent, and a port that sends one chunk a cycle needs as many credits as the
loop has cycles. Five entries a port sustain the rate for both kinds of
buffer, with one cycle to spare for the faster one against skew between
ports. With four entries, one slow buffer cut all eight ports to 4/5 of the
rate (design review, R13).

Start-up credits and the duties of the port buffers are given in
doc/integration.rst.

Result credits
~~~~~~~~~~~~~~

The sequencer takes a result credit when it issues a chunk at edge 2, so a
chunk that has issued never stalls. Its result is on ``res_*`` from edge 13
and the consumer samples it at edge 14. A consumer that frees the entry at
once returns the credit in the next cycle, the engine registers it at
edge 15 and can spend it at edge 16. The loop is 14 cycles, so the 16
credits to which the count resets sustain one chunk a cycle, with two to
spare for a slower consumer.

Slot reuse distance
~~~~~~~~~~~~~~~~~~~

A slot's residual is read with the address captured at edge 3 and written
back at edge 13. A second issue of the slot ``D`` cycles after the first
captures its read address at edge ``3 + D``, and a read at the edge of the
write would return the old residual. The read must therefore come at least
one edge after the write, ``3 + D >= 14``, which gives ``D >= 11``. The reuse
distance register resets to 11 and a write below 11 stores 11, so software
can only lengthen the window. The sequencer keeps 127 cycles of issue
history, the largest ``D``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - drives
   * - ``clk``
     - 1.0 ns in func, 10 ns in shift
     - south edge, at the foot of the spine
     - tiles, top registers, residual macros
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - notch edge
     - ring station and its side of the crossing

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.0 ns
     - 10 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Both modes are timed with 30 ps of setup and 8 ps of hold uncertainty. Port
budgets count from the mean clock arrival at the top's registers, so the
insertion delay cancels out of them. The budgets are listed in
doc/integration.rst.

``clk`` enters at the foot of the spine. A scripted trunk runs up the spine
and branches to the input band, the west band, the feed and notch bands, the
16 tile clock pins and the memory columns. The branches to the tiles are
balanced with the tile's measured insertion delay, so that the tiles'
internal registers and the top's registers see one latency. The residual
macros' clock pins are leaves of the register tree, with no tree of their
own.

The port registers (input band, west band and credit flops) must lie within
30 ps of the top's mean clock arrival, along the whole south and west edges.
The input and west bands therefore get low-skew spines of their own, fed from
the trunk.

Clock gates are ``ICGx*`` cells behind ``are_clock_gate``, with the test
enable on ``test_mode``. They cover the tile's pipeline stages, the queue
entries, and the result and residual registers. The input band is not gated,
because its enable would arrive with the data.

The ring domain meets the core domain only in ``are_ring_cdc`` and in the
core-in-reset flag, which ``are_sync`` carries into the ring domain. Paths
across the crossing, into the synchronisers and from the held data, are
bounded by a maximum delay of one core period (1.0 ns) instead of being timed
as synchronous paths, and have no hold check. The bound keeps the held data
settled before the synchronised request lets the far side sample it.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is
synchronised in its own domain by ``are_reset_sync`` (two stages), the core
reset in the spine and the ring reset beside the ring station. The core
reset is then fanned out through two register levels, one register for each
tile and region beside the synchroniser and one beside its loads, so that
every region and tile leaves reset on the same edge. The tile registers it
again at its west edge. The west-edge result registers are cleared in 17
groups, each with its own load and clock enable registers computed a cycle
ahead, and the NaN and overflow counts are summed a row of tiles at a time
before their total, so that no net of one cycle spans the die. Every flop has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one, so ``clk`` must
run while the core reset is held. What each reset does alone is specified
in doc/interface.rst.

Test
----

The design has full scan, with each chain kept within one clock domain.
Unlike the tile's other inputs, ``scan_en``, ``test_mode`` and ``scan_in``
are not registered at the tile's edge, because a registered scan enable
would sit on the chains and stop the shift midway.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - flops a chain (planned)
   * - ``are_tile``, 16 instances
     - ``clk``
     - 4 each, 64 in all
     - about 1,850
   * - ``are_top``
     - ``clk``
     - 8
     - about 1,850
   * - ``are_top``
     - ``ring_clk``
     - 1
     - the ring station's flops
   * - total
     -
     - 73
     -

A tile has about 7,400 flops, 1,850 for each of its four chains. The top's
core domain has about 14,500 register bits in the input band, feed band,
result and residual registers plus the control, so eight chains give it about
the same length as the tile's. A full load then takes about 1,850 shift
cycles, 18.5 us at 100 MHz.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - rails and straps
     - supply pins
   * - ``are_tile``
     - M1 and M2 rails, M5 and M6 straps
     - M6
   * - ``are_top``
     - M1 and M2 rails, M7 straps that also join the tiles' M6 pins, M8 and
       M9 mesh
     - bumps at a 50 um pitch for each rail, on M9

The static IR drop limit is 3% of the supply on each rail. A cell inside a
tile sees the top's drop at the tile's M6 pins and the tile's own drop in
series, so the limit is split between the levels:

.. list-table::
   :header-rows: 1

   * - level
     - static drop limit
   * - ``are_tile``
     - 0.75%
   * - ``are_top``
     - 2.25%

The tile's grid is small and is fed from M6 pins across its whole area, so
it takes a quarter. The top carries the whole engine's current from the bumps
down to the tiles and takes the rest.

The analysis counts 2.5 mW for each residual macro. The top's analysis must
also count each tile's power at the tile's M6 supply pins, taken from the
tile's power in the sustained workload run, because the top sees the tile
only through its extracted timing model, which carries no power.

Threshold voltage
-----------------

.. list-table::
   :header-rows: 1

   * - rule
     - applies to
   * - flops and clock buffers RVT
     - both levels, every stage
   * - logic RVT, LVT or SLVT, SLVT at most 28% of cells
     - each level, every stage
   * - RVT at least 35% of cells after the recovery ECO
     - each level

SLVT is capped because the switch has one leakage budget for all its
blocks. Both levels are closed first. The recovery ECO then swaps cells that
have slack to RVT on the closed databases until RVT reaches 35%, leaving no
setup or hold violation in any mode or corner. Leakage is reported at TT,
25 C, before and after the ECO. It is a reported figure, not a target.

Sizing
------

The sizing parameter is ``LANES``, held at 4. Sixteen tiles of four lanes
cover a 64-element chunk in one cycle. With three lanes
the tiles would cover 48 elements, a chunk would spread over two cycles and
two slots, and a tile would need two residual words in one cycle from a
macro with one read port. ``LANES`` = 3 is therefore not used.

The tile's flops are about 4,600 in the pipeline, 2,560 in the queues
(8 ports x 5 entries x 64 bits) and the control, about 7,400 in all. With
about 20,000 logic cells this gives about 27,500 cells and 4,750 um2 with
scan flops. The top's own synthesised logic is about 17,500 cells:

.. list-table::
   :header-rows: 1

   * - part of the top
     - cells (planned)
   * - input band and credit flops, 8 x (1,034 + 1)
     - 8,280
   * - feed band, 6 tiles x 512 bits and 8 pushes
     - 3,080
   * - result registers, mid-way and west edge
     - 2,070
   * - residual read registers, 16 x 64 bits
     - 1,024
   * - sequencer, port control, ring, counters and configuration
     - about 3,000

Placed figures add a buffer at each of about 9,500 ports, repeaters, and
clock and hold buffers.

Measured size
~~~~~~~~~~~~~

The first synthesis replaced the estimates. The tile's logic came out about
half again as large as planned and its flops close to plan. ``LANES`` stays at 4 for the reason
above, and the tile's core and the top's box were recomputed from the
measured tile. The figures are from the runs in runs/.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
     - run
   * - tile cells, synthesised
     - 27,500
     - 36,602
     - 3
   * - tile flops
     - 7,400
     - 7,129
     - 3
   * - tile cell area with scan flops
     - 4,750 um2
     - 5,679 um2
     - 3
   * - tile core at 58% and 3:2
     - 111 x 74 um
     - 121.2 x 81.0 um (die 122.31 x 82.08 um)
     - 3
   * - tile cells placed
     -
     - 37,564
     - 3
   * - top cells of its own, synthesised
     - 17,500
     - 33,220 (16,357 flops)
     - 5
   * - top box
     - 916 x 458 um
     - 985.0 x 492.5 um
     - 5

The top's own logic is nearly twice its estimate. Its 16,357 flops are
close to the plan's register count, and the rest is their input logic
(clears and enables) and the seven-bit age that the reuse rule keeps for
each of the 128 slots. With the 16
tiles, about 16 x 37,600 + 33,200 = 635,000 cells are placed before clock
and hold buffers, against the plan's 467,000.

Floorplan
---------

Tile
~~~~

The tile's core is 3:2 at 58% starting utilisation. A cell area of
4,750 um2 at 58% needs 8,190 um2, which is 111 x 74 um at 3:2. The size is
recomputed from the first synthesis. The tile's signals and clock route on
M2 to M5 (M1 holds cell pins and rails), and its M6 holds only the supply
straps and pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - south
     - ``ctb_data``
     - 512
   * - north
     - ``res_valid``, ``res_data``, ``res_nan``, ``res_ovf``,
       ``rsd_rdata``, ``rsd_wdata``
     - 201
   * - west
     - ``clk``, ``rst_n``, ``tile_id``, ``in_push``, ``issue``,
       ``issue_fmt``, ``cfg_*``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 62

The south and north pins are on M5, the west pins on M4 and the power pins
on M6. The tile's abstract blocks M1 to M5 over the whole tile and M6 only
under the tile's own M6 straps, so that the top's routes may cross a tile
east to west on the M6 tracks between the straps, and north to south on
M7.

The tile's inputs are driven in one cycle from top registers up to about
400 um away. The tile's constraints therefore give the outside 600 ps of the
1,000 ps period for each input and output, and the tile keeps a register at
every port. Each input is registered on arrival, through at most its queue
write enable, and each output comes from a register. The 400 ps left inside
cover a port buffer and a register's setup, or a clock-to-output and an
output buffer. ``clk``, ``scan_en``, ``test_mode`` and ``scan_in`` are not
registered (see Test).

Top outline
~~~~~~~~~~~

The top is L-shaped, a 2:1 box with its north-east quarter cut out for the
switch's management complex. Contributions enter on the south edge and
results leave on the west edge. The ring station and counters sit on the
two notch edges, which face the management complex.

The box height is the stack of the west arm:

.. list-table::
   :header-rows: 1

   * - band, south to north
     - height (um)
   * - input band
     - 12
   * - row R1, channel, row R2
     - 74 + 12 + 74
   * - feed band
     - 110
   * - row R3, channel, row R4
     - 74 + 12 + 74
   * - north band
     - 16
   * - total
     - 458

The box is therefore 916 x 458 um and the notch is x 458 to 916, y 229 to
458, an L of about 314,600 um2. The arm's three columns need
16 + 3 x (16 + 111) + 8 = 405 um of its 458 um width, with 8 um of clearance
to the notch. These figures are for the planned 111 x 74 um tile. The
floorplan script derives the exact box from the measured tile by the same
sums.

Feed band
~~~~~~~~~

The feed band is a register band, not a plain channel. The widest cut across
it is at the spine's west edge. Crossing it are the contribution data of the
four north-west tiles in columns C1 and C2, 4 x 512 = 2,048 wires, and the
results of the six south-east tiles on their way west, 6 x 64 = 384 wires,
2,432 in all. This counts all of the north-west data as rising in the spine,
which is the bound case. The horizontal tracks are M4 at a 48 nm pitch and M6
at 64 nm, 20.8 + 15.6 = 36.5 tracks per um of band height. At 60% use the
wires need 2,432 / 0.6 = 4,050 tracks, about 111 um. The band is 110 um tall
(4,010 tracks, 61% use). A 60 um band would give about 2,190 tracks, fewer
than the wires (design review, R19).

Regions
~~~~~~~

Coordinates are for the planned 916 x 458 um box. All tiles are placed R0.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - input band
     - 0 to 916
     - 0 to 12
     - input registers of the R1 and R2 tiles' data, port buffers
   * - west band
     - 0 to 16
     - 12 to 458
     - result output registers, result and scan pins
   * - memory column
     - 16 um west of each tile
     - as its tile
     - the tile's macro (MY, pins facing the tile), its read register, the
       tile's control repeaters
   * - rows R1, R2
     - C1, C2, C4, C5, C6
     - 12 to 86, 98 to 172
     - 10 tiles, 12 um plain channel between the rows
   * - spine
     - 272 to 458
     - 0 to 282
     - sequencer, port control, ring crossing, clock root, input registers
       of the north-west tiles' data, result mid-way registers
   * - feed band
     - 16 to 272
     - 172 to 282
     - data and push registers of the north-west tiles, result mid-way
       registers
   * - rows R3, R4
     - C1, C2, C3
     - 282 to 356, 368 to 442
     - 6 tiles, 12 um plain channel between the rows
   * - north band
     - 0 to 458
     - 442 to 458
     - result route of R3 and R4
   * - notch band
     - 458 to 916
     - 172 to 229
     - result route and mid-way registers of the south-east tiles, ring
       station and counters on the notch edges

Each column is a 16 um memory column followed by a 111 um tile. The
south-east columns start at the notch's west edge.

.. list-table::
   :header-rows: 1

   * - column
     - memory column x (um)
     - tile x (um)
     - rows
   * - C1
     - 16 to 32
     - 32 to 143
     - R1 to R4
   * - C2
     - 143 to 159
     - 159 to 270
     - R1 to R4
   * - C3
     - 270 to 286
     - 286 to 397
     - R3, R4
   * - C4
     - 458 to 474
     - 474 to 585
     - R1, R2
   * - C5
     - 585 to 601
     - 601 to 712
     - R1, R2
   * - C6
     - 712 to 728
     - 728 to 839
     - R1, R2

The arm has 61 um to spare between C3 and the notch, and the south-east part
77 um east of C6. The macro is 8.36 um wide, so cell rows in a memory column
are placed only above and below the macro, where they span the full 16 um,
because a row narrower than 14 um gets no taps.

.. list-table::
   :header-rows: 1

   * - row
     - C1
     - C2
     - C3
     - C4
     - C5
     - C6
   * - R4
     - t13
     - t14
     - t15
     -
     -
     -
   * - R3
     - t10
     - t11
     - t12
     -
     -
     -
   * - R2
     - t5
     - t6
     -
     - t7
     - t8
     - t9
   * - R1
     - t0
     - t1
     -
     - t2
     - t3
     - t4

Tile ``t`` takes elements ``4t`` to ``4t + 3``, so element ``e`` is lane
``e mod 4`` of tile ``e div 4``. There are 4 tiles in the south-west, 6 in
the south-east and 6 in the north-west.

Data routes
~~~~~~~~~~~

Contribution data cross at most one tile. The data of R2 ride over R1 on M7,
512 wires over a tile that has about 1,730 M7 tracks across its width. The
data of the north-west tiles are registered in the spine at the south edge,
rise in the spine, are registered again in the feed band and ride over R3
for R4. The contribution pins along the south edge are ordered to match
these routes.

Results ride north on M7 over the row above where there is one, then run
west in the feed, notch and north bands. Every tile's result passes one
mid-way register, so all 16 reach the west edge at edge 13. The longest
result route, from C6, is about 830 um in two register-to-register cycles.
The 12 um channels carry only the residual buses and control. Every route
from one top register to the next, or to a tile, takes one cycle.

Known risks
-----------

* The exponent compare and the nine-way alignment must close at SS under the
  SLVT cap and then leave slack for the swap to RVT.
* The sequencer's issue, format and stall signals fan out in one cycle to 16
  tiles around the L. The tiles beyond the notch are far from the sequencer,
  which also drives their macros' addresses.
* The latency has one cycle of margin. The residual read is registered as it
  leaves the macro and then travels to its tile.
* About 9,500 ports, most of them data, enter and leave through the south
  and west edges.
* The taller feed band makes the L about 26% larger than a 60 um band would,
  and lengthens the routes to the south-east tiles and from them.
* The residual macro has a typical-only Liberty model, so timing and power
  figures that rest on it are estimates.
