Nitre-ARE interface
===================

Nitre-ARE sums the eight contributions of one reduction slot and returns one
result chunk per cycle. A chunk is 64 elements of 16 bits, 1,024 bits in all.
Element ``e`` occupies bits ``[16e+15:16e]`` of every data bus. It is computed
by lane ``e mod 4`` of tile ``e div 4``.

This document gives what is seen at the ports and registers of ``are_top``
and at the ports of the hardened tile ``are_tile``. Cycle counts are core
clock cycles unless a ring cycle is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - test mode, forces every clock gate open, 0 in functional mode and
       held at 1 for a whole test
   * - ``scan_in[72:0]``, ``scan_out[72:0]``
     - in, out
     - scan chains, shift mode only

Each reset is synchronised inside its own clock domain by a two-stage
synchroniser, so the engine enters and leaves the core reset two cycles after
``rst_n`` changes, plus two cycles of distribution inside the top and
one more inside a tile. Every register that carries state is reset
synchronously. The core clock must run while ``rst_n`` is low, for at least
eight cycles. ``ring_clk`` must run while ``ring_rst_n`` is low, for at least
three ring cycles.

The two resets are independent. Either can be asserted alone at any time,
including in mid-traffic, and the other domain keeps working. At power-up
both are asserted, and ``ring_rst_n`` must be low for at least three ring
cycles before ``rst_n`` is released, so that the crossing starts closed.
The crossing's synchronisers carry no reset of their own.

Core reset
~~~~~~~~~~

While the engine is in core reset:

* ``ctbP_valid`` and ``res_credit`` are ignored and no chunk is accepted.
* ``ctbP_credit`` and ``res_valid`` are 0.
* queued chunks and chunks in flight are dropped. No result of a chunk
  accepted before the reset leaves the engine after it.
* the result credit count returns to 16, every slot's residual is marked
  invalid, the reuse distance returns to 11, the counters and status bits
  clear and each LFSR returns to its reset seed.
* a new ring access to this station is answered busy, and one already
  acknowledged is answered done. An access that the
  station launched before the core reset reached it is held by the crossing
  and performed after the reset ends (see `Register ring`_).

The port buffers and the result consumer take part in the same reset. A
port buffer clears its credit count. The result consumer must empty its
result buffer, discard every credit it has not yet returned, and be ready
to take 16 results by the time the first start-up credit leaves the engine.
A consumer that keeps old results across a core reset would be overrun,
because the engine assumes 16 free entries.

After the reset ends, the engine holds no credit of any port buffer. A
port buffer must not present a chunk before it has registered a start-up
credit (see `Contribution credits`_).

Ring reset
~~~~~~~~~~

The station enters and leaves the ring reset two ring cycles after
``ring_rst_n`` changes. While the ring domain is in reset, ``ring_in_*`` is
ignored and ``ring_out_valid`` is 0. The station's state returns to idle. An access
that the crossing has already passed to the core side may still be
performed there, but its answer is lost, so the master must repeat it after
the ring reset. Contributions, results and credits are not affected.

Contribution ports
------------------

There are eight contribution ports, ``P`` = 0 to 7.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ctbP_valid``
     - in
     - 1
     - a chunk is presented this cycle
   * - ``ctbP_slot``
     - in
     - 7
     - reduction slot, 0 to 127
   * - ``ctbP_fmt``
     - in
     - 2
     - format code
   * - ``ctbP_data``
     - in
     - 1024
     - 64 elements
   * - ``ctbP_credit``
     - out
     - 1
     - one credit returned in each cycle in which it is 1

A chunk is transferred in every cycle in which ``ctbP_valid`` is 1. The
sender must hold a credit for it. Each port has a five-entry queue, and the
sender starts from zero credits after a core reset.

Contribution credits
~~~~~~~~~~~~~~~~~~~~

Eight cycles after the engine's core reset ends, every port returns five
start-up credits as single-cycle pulses on ``ctbP_credit`` in five
consecutive cycles. The first pulse is on ``ctbP_credit`` 12 cycles after
``rst_n`` rises. After that, one credit is returned on every port in
each cycle after a chunk issues, since an issue frees one entry of every
queue. The engine issues no chunk until all five start-up credits have left,
so a start-up pulse and a returned credit never fall in the same cycle. The
first chunk can issue at the edge that ends the fifth pulse.

Issue rule
~~~~~~~~~~

A chunk issues in a cycle when all of the following hold:

* the head of every port's queue holds a chunk (a chunk sampled at the
  previous edge counts as a head when its queue is empty),
* the result credit count is above zero,
* the five start-up credits have left on every port,
* the head of port 0 names a slot whose previous issue, if any, was at
  least ``D`` cycles earlier, where ``D`` is the reuse distance.

At most one chunk issues per cycle. Heads are taken from each queue in
arrival order. The issued chunk takes port 0's slot and format. If any head
names another slot or format, the chunk still issues with port 0's and the
mismatch status bit is set. Format codes are compared as received, so 3 and
0 differ.

Slot reuse distance
~~~~~~~~~~~~~~~~~~~

A slot's residual is read at the edge after its issue (edge 3) and
written 11 cycles after its issue (edge 13), so two issues of one slot must
be at least 11 cycles apart. The reuse distance register ``D`` resets to 11,
and a write of a value below 11 stores 11. With ``D`` = 11, a slot issued
at cycle ``t`` can issue again at cycle ``t + 11`` at the earliest, and
that issue reads the residual written by the first.

A write to ``D`` takes effect for issue decisions from the second cycle
after the core side performs it. The rule looks back over a history of the last 127
cycles, so a new value applies at once to every slot, including slots
issued before the write.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``res_valid``
     - out
     - 1
     - a result chunk is presented this cycle
   * - ``res_slot``
     - out
     - 7
     - the issued slot (port 0's)
   * - ``res_fmt``
     - out
     - 2
     - the issued format code (port 0's), as received
   * - ``res_data``
     - out
     - 1024
     - 64 result elements
   * - ``res_credit``
     - in
     - 1
     - one credit returned in each cycle in which it is 1

Results leave in issue order. The result credit count resets to 16 and is
decremented at each issue, so the pipeline never stalls once a chunk has
issued. The consumer must hold at least 16 entries and return one credit
for each freed entry. A credit is ignored if the count is 16 after the edge
that samples it. ``res_slot``, ``res_fmt`` and ``res_data`` are 0 in a cycle in which
``res_valid`` is 0.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A chunk whose last contribution is sampled at edge 1 issues at edge 2 when
the issue rule holds, and its result is driven on ``res_*`` from edge 13,
so the consumer samples it at edge 14. The latency, counted as the number
of cycles from the cycle in which the last of the eight contributions is on
its port to the cycle in which the result is on ``res_*``, is therefore 13.

The contribution credit loop is four cycles for a sender that launches a
chunk one cycle after it registers a credit, and five for one that takes
two, so five entries sustain one chunk per cycle. The result credit loop
is 14 cycles (issue at edge 2, credit usable at edge 16), so 16 credits
sustain one chunk per cycle, which is 64 elements per cycle.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - code
     - format
     - exponent bits, bias
     - mantissa bits
     - largest finite
     - element bits used
   * - 0
     - BF16
     - 8, 127
     - 7
     - (2 - 2^-7) x 2^127
     - ``[15:0]``
   * - 1
     - FP8 E4M3
     - 4, 7
     - 3
     - 448
     - ``[7:0]``
   * - 2
     - FP8 E5M2
     - 5, 15
     - 2
     - 57344
     - ``[7:0]``
   * - 3
     - reserved
     - processed as BF16
     -
     -
     - ``[15:0]``

A format code of 3 on port 0's head sets the reserved-format status bit,
and the chunk is processed as BF16. For FP8 formats bits ``[15:8]`` of an
input element are ignored, and bits ``[15:8]`` of a result element are 0.

Special values
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - format
     - zero and subnormal (flushed to zero)
     - infinity
     - NaN
     - canonical NaN output
   * - BF16
     - exponent 0
     - exponent 255, mantissa 0
     - exponent 255, mantissa not 0
     - ``0x7FC0``
   * - E4M3
     - exponent 0
     - none
     - ``S.1111.111``
     - ``0x7F``
   * - E5M2
     - exponent 0
     - exponent 31, mantissa 0
     - exponent 31, mantissa not 0
     - ``0x7E``

Per element, among the eight contributions:

* if any is NaN, or +infinity and -infinity are both present, the result is
  the canonical NaN,
* otherwise, if any is infinite, the result is that infinity,
* otherwise the element is summed as below.

Arithmetic
----------

Each element is the sum of nine operands: the eight contributions and the
slot's stored residual, which is BF16 whatever the chunk's format. The
residual operand is zero on a slot's first use after a core reset.

Unpack
~~~~~~

Every finite non-zero operand is widened exactly to a sign ``s``, an 8-bit
significand ``M`` from 128 to 255 (hidden one at bit 7) and an exponent
``E`` in BF16's bias, so that its value is
``(-1)^s x M x 2^(E - 134)``:

* BF16: ``E`` = exponent, ``M`` = ``{1, mantissa[6:0]}``,
* E4M3: ``E`` = exponent + 120, ``M`` = ``{1, mantissa[2:0], 0000}``,
* E5M2: ``E`` = exponent + 112, ``M`` = ``{1, mantissa[1:0], 00000}``.

A zero or subnormal operand has ``M`` = 0 and ``E`` = 0.

Window sum
~~~~~~~~~~

``Emax`` is the largest ``E`` of the nine operands. Each operand is aligned
into a 40-bit window by truncating its magnitude, then applying its sign:

``A = (M << 27) >> min(Emax - E, 63)`` and ``W = sum of (-1)^s x A``

``W`` is exact as a 40-bit two's complement integer, because nine operands
below ``2^35`` sum to less than ``2^39``. Its value is
``W x 2^(Emax - 161)``. Bits shifted below window bit 0 are lost.

Normalisation and stochastic rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``W`` is 0 the result is +0. Otherwise let ``m = |W|``, the result sign
``s`` be the sign of ``W``, ``p`` the bit position of the leading one of
``m`` (0 to 38), and ``f`` the output format's mantissa bits (7, 3 or 2).
The value is rounded once, from these fields of ``m`` (bits below bit 0
read as 0):

* ``K = m[p : p-f]``, the ``f + 1`` kept bits, leading one included,
* ``F = m[p-f-1 : p-f-16]``, the 16 bits below the output LSB,
* ``r``, the lane's 16 random bits (see `LFSR`_).

``c`` is the carry out of the 16-bit sum ``F + r``, and ``K' = K + c``, so
the result rounds up with probability ``F / 2^16`` and bits of ``m`` below
``F`` are truncated. If ``K'`` reaches ``2^(f+1)`` it becomes ``2^f`` and
``p`` is incremented. The unbiased exponent is ``e = Emax - 161 + p``, and
the rounded magnitude is ``R = K' x 2^(e - f)``.

The result is then encoded in the output format with ``e`` plus its bias:

* biased exponent below 1: +0 (flush to zero),
* BF16 above 254, E5M2 above 30: the infinity of sign ``s``, an overflow,
* E4M3 above 15, or 15 with mantissa ``111``: ``0x7E`` or ``0xFE`` (448 of
  sign ``s``), an overflow,
* otherwise the normal number.

Every zero result is +0, and a result that is exactly zero before rounding
consumes its random bits like any other.

Residual
~~~~~~~~

The new residual is the window value minus the encoded result, rounded to
nearest, ties to even, in BF16:

``residual = RNE_BF16(W x 2^(Emax-161) - result)``

where ``result`` is the rounded magnitude ``R`` with sign ``s`` for a normal
result and 0 for a result flushed to zero. The residual is exact before its
rounding, since ``R`` is ``m`` with low bits changed. A residual whose biased
BF16 exponent falls below 1 after rounding is stored as +0. The residual is
stored as +0 when:

* the result is NaN or infinite,
* the result overflowed in the encoding (infinity, or 448 saturated),
* the residual itself would round above BF16's largest finite value.

The stored residual is added to the slot's next chunk, so the rounding
error is carried forward.

LFSR
~~~~

Each lane has a 32-bit Galois LFSR ``S``, stepped as
``S = (S >> 1) ^ (S[0] ? 0x80200003 : 0)``. A chunk uses ``r = S[15:0]``,
then ``S`` is stepped 16 times, so each chunk gets 16 fresh bits. Every
issued chunk steps every lane of every tile, whatever its format and
values.

The reset seed of element ``e`` (tile ``t``, lane ``l``, ``e = 4t + l``) is
``0x6D2B79F5 ^ (e x 0x9E3779B9 mod 2^32)``. A seed is loaded through the
ring (see `Registers`_); a seed of 0 loads the element's reset seed. A seed
load and a chunk's rounding in the same cycle: the chunk uses the old
state, and the state after that cycle is the loaded seed. Since the ring
is asynchronous to the traffic, the chunk that first uses a loaded seed is
not defined while chunks are in flight. A seed should be loaded while the
engine is idle.

Register ring
-------------

The ring is a daisy chain of stations on ``ring_clk``. Each frame is sent
on ``ring_in_*`` and forwarded on ``ring_out_*``.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - description
   * - ``valid``
     - 1
     - a frame is present in this ring cycle
   * - ``hop``
     - 4
     - stations still to pass before the target
   * - ``status``
     - 2
     - 0 new (a request), 1 done, 2 busy, 3 reserved
   * - ``write``
     - 1
     - 1 write, 0 read
   * - ``addr``
     - 8
     - register address
   * - ``data``
     - 32
     - write data, or read data in a done read

Each field is a port ``ring_in_FIELD`` and ``ring_out_FIELD``. A frame takes
two ring cycles through the station, from the ring cycle in which it is
on ``ring_in_*`` to the cycle after the next, when it is on ``ring_out_*``.

Station rule
~~~~~~~~~~~~

* A frame whose status is not new is forwarded unchanged.
* A new frame whose hop is not 0 is forwarded with hop decremented.
* A new frame whose hop is 0 is for this station. It is forwarded with hop
  0 and status done or busy, and the master receives it at the end of the
  ring.

The station holds at most one access. It is idle, waiting (passed to the
core side and not yet acknowledged) or holding (acknowledged, with its
outcome kept for the master). A frame for this station is answered as
follows.

.. list-table::
   :header-rows: 1

   * - station state
     - condition
     - answer
     - next state
   * - idle
     - core in reset, or the previous handshake not yet closed
     - busy
     - idle
   * - idle
     - otherwise
     - busy, and the access is launched
     - waiting
   * - waiting
     - any
     - busy
     - waiting, holding once acknowledged
   * - holding
     - same write, address and (for a write) data as the held access
     - done, with the read data in ``data`` for a read and the write data
       echoed for a write
     - idle
   * - holding
     - any other
     - busy
     - holding

A write is answered done only after the core side has performed it, and a
read returns only the data of the read that was launched, to a frame for
the same address. The master must keep at most one access outstanding at
this station and repeat it, unchanged and with status new, until it is
answered done. The core-in-reset flag is synchronised into the ring domain
and can lag the core reset by up to three ring cycles. An access launched
in that window is held by the core side of the crossing and performed after
the core reset ends, so it is never lost. The core side never performs an
access while the core is in reset, and a core reset never clears an open
handshake, so a read returns either the value before the reset or the value
after it, never a mix.

Registers
~~~~~~~~~

All registers are in the core domain and are reset by the core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - ``0x01``
     - ``REUSE_DIST``
     - read, write
     - 11
     - slot reuse distance ``D`` in bits ``[6:0]``; a write below 11 stores 11
   * - ``0x02``
     - ``NAN_COUNT``
     - read, write
     - 0
     - result elements that were NaN; 32 bits, saturating
   * - ``0x03``
     - ``OVF_COUNT``
     - read, write
     - 0
     - result elements that overflowed in the encoding (an infinite
       operand's infinity is not counted); 32 bits, saturating
   * - ``0x04``
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 heads disagreed on slot or format, bit 1 reserved format
   * - ``0x40`` to ``0x7F``
     - ``SEED``
     - write
     - reset seed
     - LFSR seed of element ``addr - 0x40``; reads return 0

Every other address reads as 0 and ignores writes; such accesses are still
answered done. Unused bits read as 0.

A counter includes a result's elements from the second edge after the
result is first on ``res_*``, and a status bit is set at the edge after its
chunk issues. A write to a
counter loads the written value, and wins over an increment in the same
cycle, whose count is lost. A status bit that is set and cleared in the same
cycle stays set.

Hardened tile
-------------

``are_tile`` serves four lanes. All its inputs are registered at its edge,
through at most a queue write enable, except ``clk``, ``scan_en``,
``test_mode`` and ``scan_in``. All its outputs come from registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, synchronous, from a top register
   * - ``tile_id``
     - in
     - 4
     - west
     - tile index ``t``, tied off in the top
   * - ``ctb_data``
     - in
     - 512
     - south
     - ``[64P+16l+15 : 64P+16l]`` is port ``P``'s element for lane ``l``
   * - ``in_push``
     - in
     - 8
     - west
     - bit ``P`` writes ``ctb_data`` port ``P``'s part into queue ``P``
   * - ``issue``
     - in
     - 1
     - west
     - pops the head of all eight queues and starts a chunk
   * - ``issue_fmt``
     - in
     - 2
     - west
     - the chunk's format code
   * - ``cfg_valid``
     - in
     - 1
     - west
     - loads ``cfg_seed`` into lane ``cfg_lane``'s LFSR at the edge after the one that registers it
   * - ``cfg_lane``
     - in
     - 2
     - west
     - lane of the seed load
   * - ``cfg_seed``
     - in
     - 32
     - west
     - seed; 0 loads the lane's reset seed
   * - ``rsd_rdata``
     - in
     - 64
     - north
     - the chunk's residuals, two cycles after ``issue``
   * - ``res_valid``
     - out
     - 1
     - north
     - a result is on ``res_data``
   * - ``res_data``
     - out
     - 64
     - north
     - four result elements
   * - ``res_nan``
     - out
     - 4
     - north
     - per lane, the result is NaN
   * - ``res_ovf``
     - out
     - 4
     - north
     - per lane, the result overflowed
   * - ``rsd_wdata``
     - out
     - 64
     - north
     - four new residuals, one cycle after ``res_valid``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - west
     - scan shift enable, clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - west
     - four scan chains

Tile timing, in cycles after the edge that registers ``issue`` at the tile
(edge 3 of the engine):

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 3
     - ``issue``, ``issue_fmt`` registered
   * - 4
     - T0 unpack of the queue heads
   * - 5
     - T1 exponent maximum of the eight contributions; ``rsd_rdata`` registered
   * - 6
     - T2 residual unpacked, final maximum, nine shift amounts
   * - 7
     - T3 alignment into the 40-bit window, signs applied
   * - 8
     - T4 carry-save reduction of nine operands
   * - 9
     - T5 carry-propagate, window sum
   * - 10
     - T6 leading-one detection and normalising shift
   * - 11
     - T7 stochastic rounding, encoding and specials: ``res_valid``,
       ``res_data``, ``res_nan``, ``res_ovf``
   * - 12
     - T8 residual: ``rsd_wdata``

So ``rsd_rdata`` must be driven for the cycle between edges 4 and 5, that is
two cycles after ``issue`` is driven to the tile, and ``rsd_wdata`` is
valid in the cycle after ``res_valid``. The tile's LFSRs step when a chunk
is in T7. The queue heads are read in the cycle after the edge that
registers ``issue``, so an entry written at that same edge can be the head
that it pops. A push and an issue in the same cycle are both performed.
