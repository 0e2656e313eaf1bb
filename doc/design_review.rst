Nitre-ARE design review
=======================

The architecture plan was reviewed against the requirements before any design
work. Each finding is a concrete case, worked by hand through the plan, that
breaks it. Nothing was simulated, synthesised or placed for the review. The
plan was then fixed, and doc/specification.rst and doc/interface.rst contain
the fixes. R16 to R21 are later cases, held against the plan in the same way.

Bench runs are ``+test=NAME`` runs of ``tb/are_top_tb.sv``. Flow runs that
are not built yet are marked so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With four result credits the 14-cycle result loop (issue at edge 2,
       credit usable at edge 16) carries 4/14 of a chunk a cycle, about 18
       elements against 64.
     - serious
     - Result credit count resets to 16, consumer holds at least 16 entries,
       no start-up pulses on the result side.
     - ``workload`` at 16 credits reaches 64 elements a cycle,
       ``backpressure`` at 4 credits runs slower with no overflow
   * - R2
     - The pipeline table left out the tile's boundary registers. The result
       reaches the port at edge 13 and the read-to-write distance is 10, not
       9, so with ``D`` = 9 issues at edges 2 and 12 read at the edge of the
       first write and lose a residual.
     - serious
     - Table redrawn with the boundary registers. ``D`` resets to 11 and a
       write below 11 stores 11.
     - ``reuse`` (two chunks of one slot exactly ``D`` apart, residual
       against the model), latency measured in ``workload``
   * - R3
     - A saturated, overflowed or NaN result left a poisoned residual. Eight
       E4M3 contributions of 448 sum to 3,584 and give 448, and the stored
       3,136 makes the next seven all-zero chunks of the slot return 448.
       E5M2 overflow stored an infinity, and one NaN made the slot NaN until
       reset.
     - serious
     - Residual stored as zero after a NaN, infinite or saturated result and
       when the residual would overflow BF16.
     - ``formats`` (the three sequences on one slot at the minimum ``D``),
       ``replay``
   * - R4
     - A four-phase ring access takes about six ring cycles, frames come
       every ring cycle and the ring has no ready signal. Back-to-back seed
       writes were lost, a read had no way back for its data, and during a
       core reset every frame after the first was lost.
     - serious
     - Frame status new, done or busy. The station answers busy while its
       crossing is open or the core is in reset, and the master repeats the
       frame. Read data return on a repeat. Refined by R20 and R21.
     - ``ring`` (two frames for one station a ring cycle apart),
       ``core_reset`` (a write and a read during a core reset and in the
       first cycle after it)
   * - R5
     - With every tile input registered, ``scan_en`` and ``test_mode`` flops
       sat on the tile's own chains, so a flush pattern stopped the shift
       midway in 64 of the 73 chains.
     - serious
     - ``clk``, ``scan_en``, ``test_mode`` and ``scan_in`` are not
       registered at the tile.
     - ``make scan-flush-are_tile`` and ``make scan-flush-are_top``
       (scripts/scan_flush.py): every chain traced from its scan output and
       flushed with its own pattern; at the top the tiles stand in as shift
       registers of their traced chain lengths
   * - R6
     - The engine and the port buffers can leave reset in different cycles.
       Credits sent in the engine's first cycle out of reset were dropped,
       and a port buffer released one cycle late missed its pulses, which
       cuts the rate for good or deadlocks.
     - serious
     - Five contribution credit pulses per port, starting eight cycles after
       the engine's reset ends. Port buffers must be out of reset by then.
       Result credits are preset (R1).
     - ``core_reset`` (``rst_n`` released at random offsets within the
       cycle, a port buffer one cycle late, the consumer one cycle early,
       under sustained traffic)
   * - R7
     - The 60 um feed band was a plain channel, five times the 12 um limit,
       and carried about 1,500 wires at x 37, three times what 12 um holds.
     - serious
     - The feed band is a register band for the north-west tiles' data and
       push registers and the result mid-way registers. Its height is set by
       R19.
     - ``scripts/check_floorplan``, global-route congestion of the placed
       top (runs/top_congestion.rst: the feed band itself has almost no
       overflow; the R3 to R4 channel had 1,042 and 35 once the feed
       registers stood under their pins). The north-west tiles' data now
       take a waypoint in the spine, so that they rise in the spine and run
       west in the feed band (runs/top_route.rst, run 25: 474 overflow after
       ten rounds of rip-up, against 46,906 without the waypoints)
   * - R8
     - At C1 the 12 um channel between R1 and R2 carried 325 result and 128
       residual wires against about 437 tracks on M4 and M6, and the 776 um
       result route from C6 left no setup margin.
     - serious
     - Results ride north on M7 over the row above, run west in the feed,
       notch and north bands and pass one mid-way register. The channels
       carry only residual buses and control.
     - the top's global route (overflow in that channel), setup report of
       the result path (runs/top_congestion.rst: the channel of columns C1
       and C2 still overflows, with residual, contribution and result wires;
       the result path meets setup at placement, runs/top_placement_closure.rst)
   * - R9
     - The north-west arm did not fit. The west band, three 20 um memory
       columns and three 108 um tiles filled its 400 um, C3's memory column
       overlapped C2 by 4 um and nothing was left for clearance to the notch.
     - serious
     - The box follows from the measured tile, with 16 um memory columns
       and 8 um of clearance to the notch.
     - floorplan check of overlaps and notch clearance
       (``scripts/check_floorplan``)
   * - R10
     - An LFSR stepped once a chunk reused 15 of its 16 bits. After a
       round-up at a fraction of 1/8 the next chunk rounded up half the time.
     - moderate
     - 16 steps a chunk.
     - ``lfsr`` (constant fraction of 1/8, conditional round-up rate
       0.125 within 0.01, model and bench)
   * - R11
     - All 16 tiles started on the same random streams, since the hardened
       tile had no index.
     - moderate
     - ``tile_id[3:0]``, tied off in the top, sets each lane's reset seed.
     - ``lfsr`` (elements 0 and 4 round differently after reset with no
       seed load)
   * - R12
     - A core reset cleared the held data and the core-side acknowledge
       while the ring side was sampling, so a read returned a mix of old and
       reset bits.
     - moderate
     - An open handshake always completes. A core reset does not clear the
       core side while the request is high.
     - ``core_reset`` (``rst_n`` asserted at each core cycle of an open read,
       the ring sees the old or the reset value)
   * - R13
     - With four queue entries, a port buffer one cycle slower, or one cycle
       of skew between ports, cut all eight ports to 80% of the rate.
     - moderate
     - Five entries a port.
     - ``backpressure`` (one port buffer a cycle slower keeps 64 elements a
       cycle)
   * - R14
     - The top's logic is about 17,500 synthesised cells against its 13,000
       estimate, and placed counts add about 9,500 port buffers, repeaters,
       and clock and hold buffers.
     - moderate
     - None to the design. The planned size is corrected from the first
       synthesis, and the placed count is reported by its parts.
     - cell report after synthesis (``1_synth.summary`` and
       ``make vt-census-are_top``), runs/ run 10, and after hold repair
   * - R15
     - Adding the tile's internal clock latency to the credit and result
       output paths made them 100 to 250 ps short. This does not stand,
       because port budgets count from the mean clock arrival at the top's
       registers. What stands is that the port registers along the edges
       must lie within 30 ps of that mean, and that the tree must balance the
       tiles' internal latency.
     - moderate
     - Low-skew spines in the input and west bands, trunk balanced with the
       tile's measured insertion delay.
     - clock arrival at the port registers against the mean after the
       clock tree, at SS and FF (``make are_top-clock-report``,
       runs/top_clock_tree.rst, run 34 after repair: met at FF in both
       bands; at SS the input band lies from -3.3 to +48.0 ps, 1,982 of
       8,487 registers beyond 30 ps, and the west band from -50.0 to
       -23.5 ps, 872 of 1,035 beyond, not met; the tile pins spread from
       759.9 to 872.9 ps at SS, and their mean with the tile's insertion
       delay lies within 3 ps of the register mean; on placement
       parasitics, not yet on a routed top)
   * - R16
     - A core reset while the consumer holds unread results returns the
       engine's result credits to 16, and the next 16 results overrun the
       consumer.
     - serious
     - On the same core reset the consumer empties its buffer, discards the
       credits it has not returned and is ready before the first start-up
       credit leaves.
     - ``core_reset`` with a full consumer
   * - R17
     - A fast port buffer's first chunk could issue early enough that its
       returned credit fell in the same cycle as the fifth start-up pulse.
       The credit line carries one credit a cycle, so every port lost one.
     - serious
     - No chunk issues until all five start-up credits have left.
     - ``workload``, ``core_reset``, bench assertion on each port's
       outstanding credits
   * - R18
     - The top's IR-drop analysis counted no power for the 16 tiles, because
       an extracted timing model carries none.
     - moderate
     - The top's power settings add each tile's workload power at its M6
       supply pins.
     - the top's sign-off IR check (not built yet)
   * - R19
     - At the spine's west edge the feed band's cut carries 2,432 wires
       against about 2,190 tracks on M4 and M6 in 60 um.
     - serious
     - Feed band about 110 um tall, box enlarged to match.
     - the top's global route, ``scripts/check_floorplan``
       (runs/top_congestion.rst, and runs/top_route.rst run 25, where the
       feed band carries the north-west tiles' data west of the spine)
   * - R20
     - A ring write that arrived in the ring cycles before the core-in-reset
       flag reached the station was answered done and lost.
     - serious
     - The station answers busy when it launches an access and done only
       after the core side's acknowledge. The core side holds a request
       through a core reset and performs it after.
     - ``core_reset``
   * - R21
     - A repeated read could be answered done with the data of a read to
       another register that the station was still holding.
     - serious
     - The station keeps the launched access and answers done only to the
       same access. The master keeps one access outstanding per station.
     - ``ring``
