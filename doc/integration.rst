Nitre-ARE integration notes
===========================

``are_top`` is delivered as a hardened block, one for each quadrant of the
switch. It is an L-shaped macro with its contribution ports on the south
edge, its result port on the west edge and its register ring on the two
edges of the notch, which face the management complex. This note gives what
the chip must provide around it. Port behaviour is specified in
doc/interface.rst and the block's structure in doc/specification.rst.

Outline and pins
----------------

The outline is a 2:1 box with its north-east quarter removed. For the
planned 111 x 74 um tile the box is 916 x 458 um. The exact box follows from
the measured tile and is given by the top's LEF.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``ctb0_*`` to ``ctb7_*``, with ``clk`` and ``rst_n`` at the foot of
       the spine (x 272 to 458 um in the planned box)
   * - west
     - ``res_*``, ``res_credit``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
   * - notch edges
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``

The contribution pins along the south edge are ordered by the tile that
takes them, not by bit. The pins of the R1 and R2 tiles lie under their
columns and those of the north-west tiles at the spine. The exact sites are
in the top's LEF.

Port timing
-----------

Budgets are the delay outside the block, counted from the mean clock arrival
at the top's registers, in the ``func`` mode. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load. The hand-off
SDCs give them as numbers that count from the clock's edge at its port
(see `Hand-off views`_).

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - budget
   * - ``ctbP_data``, ``ctbP_slot``, ``ctbP_fmt``, ``ctbP_valid``
     - in
     - 450 ps
   * - ``ctbP_credit``
     - out
     - 500 ps
   * - ``res_data``, ``res_slot``, ``res_fmt``, ``res_valid``
     - out
     - 400 ps
   * - ``res_credit``
     - in
     - 500 ps
   * - ``ring_in_*``
     - in
     - 4 ns
   * - ``ring_out_*``
     - out
     - 4 ns

``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronised inside.
The scan ports are used in the ``shift`` mode only. There ``test_mode`` is
held at 1 for the whole test, and ``scan_en`` switches between shift and
capture. It is timed in that mode on ``clk`` at the 10 ns shift period with
a 450 ps budget, at the top's flops and, through each tile's timing view,
at the flops inside the tiles; the ring chain's flops take it as a crossing,
within 1 ns of the ``clk`` edge, which the top misses (signoff/pending).

Contribution credits
--------------------

A port buffer starts from zero credits after a core reset and must not
present a chunk before it has registered a credit. Eight cycles after the
engine's core reset ends, each ``ctbP_credit`` gives five start-up credits
as single-cycle pulses in five consecutive cycles. The first pulse is on
``ctbP_credit`` 12 cycles after ``rst_n`` rises at the pin. A port buffer
must be out of reset by then, with its credit count at zero, or it misses
pulses and runs slower for good.

After start-up, each issued chunk returns one credit on every port in the
next cycle. A buffer that launches a chunk one or two cycles after it
registers a credit keeps one chunk a cycle on its port.

Result consumer
---------------

The consumer must hold at least 16 results and return one ``res_credit``
pulse for each entry that it frees. Results leave in issue order. The
engine's count resets to 16, and a credit is ignored if the count is 16
after the edge that samples it. A consumer that frees each entry at once
sees no back-pressure, because the result loop is 14 cycles.

On a core reset the consumer must empty its buffer, discard every credit
that it has not yet returned, and be ready to take 16 results before the
first start-up credit leaves the engine. A consumer that keeps old results
across a core reset is overrun, because the engine counts 16 free entries.

Resets of one domain
--------------------

Either reset can be asserted alone, at any time and in mid-traffic, and the
other domain keeps working.

* ``rst_n`` drops every queued chunk and every chunk in flight, and no
  result of a chunk accepted before the reset leaves after it. ``clk`` must run
  while ``rst_n`` is low, for at least eight cycles, because every flop has
  a synchronous reset. The port buffers and the result consumer take the
  same reset. Meanwhile a new ring access to the station is answered busy,
  and one already acknowledged is answered done.
* ``ring_rst_n`` leaves contributions, results and credits untouched. An
  access that the station had already passed to the core side may still be
  performed, but its answer is lost, so the master repeats every access that
  was not answered done before the ring reset. A write can therefore be
  performed twice.

Register ring
-------------

The ring is a daisy chain of stations on ``ring_clk``, with one station in
each engine. A frame is 48 bits, one port per field (``valid``, ``hop``,
``status``, ``write``, ``addr``, ``data``), and takes two ring cycles to
pass a station. The master sends a request with status new and ``hop`` set
to the number of stations that it must pass before the target. It receives
every frame back at the end of the ring, with status done or busy for its
target.

The master must keep at most one access outstanding at a station, and
must repeat it unchanged, with status new, until it is answered done. A read
is answered done with its data in ``data``, and a write with the written data
echoed.

The first pass of an access is always answered busy, because the station
launches the access then and answers done only after the core side has
acknowledged it. An access therefore takes at least two trips around the
ring, and more while a core reset lasts.

Seeds
-----

Each element's LFSR seed is written at ``SEED`` (``0x40`` plus the element
number). A write of 0 loads the element's reset seed, and reads return 0. A
seed should be loaded while the engine holds no chunk, because the chunk
that first uses a seed loaded in mid-traffic is not defined. A core reset
returns every LFSR to its reset seed, so seeds are loaded again after each
core reset.

The reset seeds depend only on the element number, so the switch's four
engines start on the same sequences. Where their rounding decisions must be
independent, each engine is given its own seeds after reset.

Power
-----

The block takes its supplies from bumps at a 50 um pitch for each rail,
landing on M9 over the whole L. The landing sites are the M9 supply pins of
the top's LEF. The static drop limit of the block is 3% of the supply on
each rail, measured from the bumps, and is split 0.75% inside a tile and
2.25% in the top.

The top's Liberty is a timing model and carries no power. A chip-level IR or
power analysis takes the block's power from its sustained workload run,
which counts each tile's workload power at the tile's M6 supply pins and
2.5 mW for each residual macro.

Hand-off views
--------------

The views are written for both levels from the databases after the
recovery ECO. ``make handoff`` collects them in ``build/handoff/LEVEL/``;
until that ECO has run, it collects them from the routed databases.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - layout of ``are_tile`` and ``are_top``
   * - LEF
     - abstract with outline, pins and supply pins (M6 for the tile, M9 for
       the top); the tile's blocks M1 to M5 whole and M6 only under its own
       straps, so that the top routes over it on M6 and M7
   * - Liberty
     - timing model extracted from the routed database, one file for each
       corner, no power. Each input port's setup and hold is one number,
       taken with an ideal edge at the port, so it leaves out what a slow
       edge adds in the tile's port buffer: about 57 ps of setup at SS for
       a BUFx2 port buffer into 6 fF at the 320 ps slew limit. A level that places the tile keeps its
       tile pins within the slew limit and allows that margin, or times
       the tile flat from its netlist and parasitics (``make flat-timing``)
   * - netlist
     - Verilog after the ECO
   * - SPEF
     - parasitics, one file from the kit's one set of extraction rules
   * - SDC
     - constraints, one file for each mode (``func``, ``shift``) and corner,
       written by the timer from the final database and read without any
       helper script. Each port delay counts from the clock's edge at its
       port: it is the budget plus the routed block's clock arrival at a
       reference register near the mean, its late arrival for ``-max`` and
       its early arrival for ``-min``, at that file's corner; an output
       delay takes the arrival off instead. The register is chosen among
       all of the block's registers, those behind clock gates too, so that
       both modes of a corner count from the same register. The header of
       each file names the register and the arrivals.

The residual macro has a Liberty model at the typical corner only. Timing
through the macros at the slow and fast corners, and any figure that rests on
the macro's model, is an estimate.
