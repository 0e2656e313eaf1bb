Mutants on the RTL
==================

``signoff run signoff/are_top.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic.

The first run stopped at its baseline: with no mutant on, ``+test=formats``
failed on the RTL as Yosys reads it ("slot 7 issued at edges 139 and 140,
closer than D = 11"). The queue's tail write in ``are_port_ctrl`` used a
variable part-select base, which Yosys turns into a select that starts at a
negative offset, and Verilator 5.046 gives such a select as X where the
language keeps the bits in range. One register per queue entry with a plain
enable reads the same in every tool.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - queue entries fixed
     - 27 of 30
     - 18 of 20
     - 7, 10, 15, 103, 105
   * - reuse sweep over every slot, residual probes
     - 28 of 30
     - 18 of 20
     - 7, 10, 103, 105

Mutant 15 (a bit of slot 77's age counter) is caught once ``reuse`` sends
every slot back to back at D = 11 and at a larger D and requires each issue
at exactly the cycle the rule allows.

The four survivors:

* 103 and 105 stick a bit on the input that holds a slot's age once it has
  reached 127, where every bit is already 1. A Yosys equivalence proof on
  copies of the sequencer shows both equal to the RTL.
* 7 sticks bit 4 of the residual's second exponent candidate in element 42.
  That candidate is used only when the shifted remainder lands one bit high
  and its rounding carries, and landing high happens only for an exact
  power of two, which has nothing to round. A Yosys SAT proof shows the
  residual output unchanged for any input to the rounding and residual
  stages.
* 10 holds the clock-gate enable of element 36's result register open. The
  register then reloads 0 where it would otherwise hold 0, so no port
  changes after reset. This one was argued, not proved.

Draws on the RTL with the per-port read pointers
------------------------------------------------

With the queue's read pointers changed, both levels draw their mutants
anew. The top's check (``--only mutants``) caught 28 of 30 and 18 of 20,
with survivors 7 and 10 as above, 105, and 107, which sticks bit 3 of slot
107's age input at 1, of the same kind as 103 and 105. Neither 107 nor the
tile's survivors below has had a proof or an argument yet; each stays a
listed weakness until a test catches it or a proof shows it equal.

The tile's whole sign-off run (run 26) draws from the tile's modules alone
and passed its mutant check with four survivors:

* 25 sticks ``~flush_keep`` at 1 in the overflow test of lane 3's
  stochastic rounding (``rtl/are_sround.v``, line 48).
* 30 inverts bit 14 of ``normalized`` in the kept difference of lane 3's
  rounding (line 96).
* 99 inverts ``valid[8]`` in the residual enable of lane 0
  (``rtl/are_tile_ctrl.v``, line 65).
* 111 sticks ``valid[6] | valid[7]`` at 1 in the result enable of lane 0
  (line 63), the tile's form of survivor 10.

Survivors answered by a test or a proof
---------------------------------------

The tile's check, run again on the unchanged sources (``signoff run
signoff/are_tile.toml --only mutants``), set mutant 12 aside by rule (a
clock gate's test pin stuck at 0) and drew another in its place, so the
draw moved from run 26's. It caught 29 of 30 and 18 of 20, with survivors
26 (the change that run 26 numbered 25), 99 and 111. Run 26's mutant 30 was
not drawn this time. The top's figures before this change are those of the
per-port read pointers above, not run again.

Flush probes
~~~~~~~~~~~~

Mutant 26 sticks ``~flush_keep`` at 1 in ``over_same``. It shows when an
FP8 sum lies at least one exponent below the smallest normal, so that its
10-bit exponent is negative and, read unsigned, above every limit, and the
stochastic rounding goes up without a carry. The mutant then flags an
overflow and kills the residual, where the result must be flushed to zero
with the whole sum carried on. No test made such a sum. FP8 operands lie on
a grid of 2^-9 (E4M3) or 2^-16 (E5M2), so a flushed sum of operands alone
has no bits below the kept ones, and every residual probe started from a
zero residual.

``formats`` now ends its residual probes with flush probes on slots 0 to
11. A BF16 chunk of 16 + r nearly always rounds to 16, which leaves r as
the slot's residual. An FP8 chunk of two operands at the smallest normal
exponent then sums to 2^-8 (E4M3) or 2^-16 (E5M2), one exponent below the
smallest normal, and a zero chunk shows the residual carried on. The
residuals are 3780 and 39ff before an E4M3 chunk and 3380 and 367f before
an E5M2 chunk. The first of each pair is a tie in the residual's rounding
to nearest even, and the second has eight ones under the kept bits, so the
rounding goes up. The count of overflows is read after the probes.

The runs of ones catch mutant 26 (``+test=formats``: "expected 3b90 seen
0000" on the zero chunk of slot 1). The ties catch run 26's mutant 30 (bit
14 of ``normalized`` inverted in the kept difference), which the present
draw does not hold, so it was checked on a copy of the RTL with that change
in every lane: "expected 3b80 seen 3b81". The bench still passes with no
mutant, and its eleven runs take 15.8 s together.

Proofs
~~~~~~

The other survivors change no port of the top, so each has a Yosys proof
instead of a test. ``tests/proofs/mutants.py`` writes the mutated copies
from ``rtl/``, ``tests/proofs/top_paths.sv`` is the model for the control
survivors, and ``make mutant-proofs`` runs them all (``flow/proofs.mk``).
Every good run has a run on a change that does show, which must fail.

107, like 105, sticks a bit of a slot's age at 1 on the hold input of its
counter, which is selected only at 127, where every bit is already 1. A
copy of ``are_sequencer`` whose slot 107 holds ``age | 7'd8`` (slot 60 and
``age | 7'd2`` for 105) is equal to the RTL by ``equiv_simple -seq 5``,
``equiv_induct -seq 5`` and ``equiv_status -assert``. With ``age & ~7'd8``
the proof fails on ``g_slot[107].age[3]``, and with ``age & ~7'd2`` on
``g_slot[60].age[1]``.

111 of the tile and 10 of the top hold lane 0's result register open. The
register then reloads 0 where it would have held a value, and it can hold
a value only after a tile reset of exactly one cycle that meets a chunk at
its rounding stage. The tile's ports show that, but the interface keeps
``rst_n`` low for eight cycles at least, and with a ``core_reset`` of two
cycles or more the tile's ports are proven equal. Even after a one-cycle
reset the held value never leaves the top. The mid-way register takes it
only while ``test_mode`` is high, and it is loaded again before the next
``west_load`` or chunk that the counters take. This is proven with
``core_reset`` free.

99 inverts ``valid[8]`` in lane 0's residual enable. The register then
keeps the last residual on ``rsd_wdata`` after a burst instead of clearing
it, a real difference at the tile's port in normal operation. The top
writes ``rsd_wdata`` into the residual memory only in the cycle after a
result, when both hold the same fresh residual, and reads it nowhere else,
so no test of the top can catch it. The tile's only bench is the top's, so
99 stays a survivor.

The model keeps the top's reset registers, issue register and delay line,
the tile's reset register, ``are_tile_ctrl`` as written and mutated, and
lane 0's result, residual and mid-way registers. Each clock gate is an
enable that ``test_mode`` forces, and the datapath values are free inputs
shared by both copies. Every run is ``sat -tempinduct`` from an all-zero
state with at most 40 steps. ``RESULT`` compares the mid-way register
whenever ``west_load`` or a chunk is taken, ``RESIDUAL`` the residual
register whenever the macro writes, and ``TILE_PORTS`` both registers in
every cycle. ``LONG_RESET`` assumes ``core_reset`` high for two cycles at
least.

.. list-table::
   :header-rows: 1

   * - run
     - mutant
     - defines
     - must
     - outcome
   * - ``result_top``
     - 111, 10
     - ``RESULT``
     - pass
     - proven at induction length 12
   * - ``result_top_bad``
     - ``result_enable = valid[7] | rst``
     - ``RESULT``
     - fail
     - counterexample of 13 steps
   * - ``result_tile_long``
     - 111, 10
     - ``TILE_PORTS LONG_RESET``
     - pass
     - proven at induction length 8
   * - ``result_tile_ports``
     - 111, 10
     - ``TILE_PORTS``
     - fail
     - counterexample of 13 steps, ``core_reset`` high alone at steps 8, 10 and 12
   * - ``residual_top``
     - 99
     - ``RESIDUAL``
     - pass
     - proven at induction length 12
   * - ``residual_top_bad``
     - ``residual_enable = valid[8] | rst``
     - ``RESIDUAL``
     - fail
     - counterexample of 13 steps
   * - ``residual_tile_ports``
     - 99
     - ``TILE_PORTS LONG_RESET``
     - fail
     - counterexample of 14 steps, the tile's ``rsd_wdata``

``make -j 2 mutant-proofs`` with Yosys 0.69 passed all 11 runs in 31 s.
Some of its lines:

.. code-block:: text

   mutant-proofs: seq_107 passes as expected: Of those cells 1457 are proven and 0 are unproven.
   mutant-proofs: seq_107_bad fails as expected: Unproven $equiv \g_slot[107].age_gold [3] \g_slot[107].age_gate [3]
   mutant-proofs: result_tile_long passes as expected: Induction step proven: SUCCESS! (induction length 8)
   mutant-proofs: residual_tile_ports fails as expected: SAT temporal induction proof finished - model found for base case: FAIL! (counterexample of 14 steps)
   mutant-proofs: PASS, 11 runs as expected

On a copy whose good run for 107 was written with ``age & ~7'd8``, the
target stopped with "mutant-proofs: FAIL seq_107, yosys exit status 1 where
the run must pass".

Results
~~~~~~~

Both checks were run again with the flush probes in the bench
(``signoff run signoff/are_top.toml --only bench,coverage,mutants -j 2`` and
``signoff run signoff/are_tile.toml --only mutants -j 2``). All eleven bench
runs pass, coverage reaches 464 of 466 lines (99.6%) and 232 of 237
branches (97.9%), and the tile's draw now loses only the two mutants that
no test of the top can reach.

.. list-table::
   :header-rows: 1

   * - check
     - all modules
     - control logic
     - survivors
   * - top, before (per-port read pointers)
     - 28 of 30
     - 18 of 20
     - 7, 10, 105, 107
   * - top, with flush probes
     - 28 of 30
     - 18 of 20 (94 hung)
     - 7, 10, 105, 107
   * - tile, before
     - 29 of 30 (12 set aside)
     - 18 of 20 (90, 91 equivalent)
     - 26, 99, 111
   * - tile, with flush probes
     - 30 of 30 (12 set aside)
     - 18 of 20 (90, 91 equivalent)
     - 99, 111

The top's four survivors are all answered by proofs and none has a test.
On the tile, 99 and 111 remain survivors of the check because its bench
sees the tile only through the top.

Status reset
~~~~~~~~~~~~

The check's draw does not hold the lost reset of ``status`` in
``are_cfg`` (the statement ``status <= 2'b00;`` under ``rst`` made empty).
Verilator starts the bench from zeros, so the bits are wrong only once a
core reset meets a status bit that is set. ``core_reset`` now ends with
such a reset: 20 chunks of the reserved format and 10 with mismatched slots
set both bits, ``STATUS`` reads 3, ``rst_n`` is low for 12 cycles with no
traffic in flight, and ``STATUS`` must then read 0 with the other registers
at the model's values.

.. list-table::
   :header-rows: 1

   * - sources
     - ``signoff run signoff/are_top.toml --only bench``
     - ``make reset-x``
   * - RTL
     - 11 runs pass (10.7 s of simulation)
     - ``reset-x: PASS``
   * - copy of the RTL with the empty ``status`` reset
     - ``core_reset`` fails: ``register 04 read 00000003, expected
       00000000``; the other 10 runs pass
     - ``reset-x: FAIL ring_out_data is unknown at 407.0 ns, cycle 407,
       after power-up``

The four-state reset simulation reads every register after power-up and
after a core reset (:doc:`own_checks`), and finds the same fault from
power-up, where the bits start unknown. With these tests, ``.ci/run`` on a
clean clone at commit 0bed80f passed (34 min): the top's check caught 28 of
30 and 18 of 20 with survivors 7, 10, 105 and 107 as before, coverage
stayed at 464 of 466 lines and 232 of 237 branches, and ``reset-x`` passed
with 1,176 cycles checked.

Not checked: gate-level simulation was not run for this change. The model
of the top's paths is written by hand and no tool compares it with
``rtl/are_top.v``. The SAT proof for survivor 7 and the earlier proof for
103 (both above) have no inputs in ``tests/proofs/`` and are not part of
``make mutant-proofs``.
