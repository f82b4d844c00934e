Bank rebuilt from an edited RTL: two netlists, neither routed
============================================================

Gate-level simulation of the synthesized top fails at the first clock edge on a bank arbiter assertion (see the
specification's table of RTL changes after the freeze). The fix in the bank gated the arbiter's assertions by the
bank's reset input as well as its reset register. Synthesis drops assertions, but any edit of the bank's RTL changed
the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - bank RTL
     - cells (``make bank-synth``)
     - cell area
   * - 4fe1519 (frozen, signed off)
     - 24,877
     - 3,532 µm²
   * - 6fde356: arbiter port ``reset_input_n`` used only by assertions
     - 24,962
     - 3,548 µm²
   * - assertions moved to the bank's top module, arbiter ports unchanged (not committed)
     - 24,813
     -

With 6fde356 the top's gate-level simulation passed all twelve runs from three random starts and from all ones
(``signoff run signoff/l2pc_top.toml --only gatesim`` on the synthesized top). The bank of 24,962 cells was built
through its clock tree (slow setup +6.5 ps, fast hold +9.3 ps, 56% utilization) and routed twice:

- with the routing script of 6fde356, which legalized outside an incremental global route before hold
  repair: global route -35.9 ps before repair and -149.5 ps after it; detailed routing 12,442 markers after the first
  pass, 8,944 after the sixth and 8,719 after the ninth, when the run was stopped;
- with that legalization removed from the bank's path (the script of 028a46f): -218.0 ps after repair, 24,876
  markers after the first pass, 12,584 after the second and 12,528 after the third, when the run was stopped.

The same database routed with the routing script of b09dd70, which routed the signed-off bank, gave the same
-218.0 ps after repair, so the script was not the cause. After repair the worst paths ran from the update and lookup
inputs through chains of hold buffers that legalization had spread apart at the south edge's east half, where the
global route's congestion report also lies.

Decided: the bank's RTL goes back to 4fe1519, which synthesizes to the same netlist as before (same checksum), and
the top keeps its half of the change. The top's gate-level simulation stays open with this cause.
