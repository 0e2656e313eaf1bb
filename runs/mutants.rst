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
