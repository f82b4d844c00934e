Top clock trunk and global route, trial
=======================================

The top's clock tree stage and the global route of its routing stage were run on the first placed top
(``build/l2pc_top/4_place.odb``, WNS -126 ps at placement) in a scratch folder. The bank's timing view came from the bank's
clock tree stage, not from the routed bank, so the figures are estimates. The run was stopped after the repair at global
route, before detailed routing.

Clock
-----

The eight bank clock pins are taken off the net before the tree builder runs, and are reached by a trunk of BUFx12f
repeaters along the middle of the spine. The trunk runs from the west pin to the middle of the spine and splits twice,
so that every bank pin lies the same distance from the pin. The bank's insertion delay is read from its timing view
(mean of ``min_clock_tree_path`` and ``max_clock_tree_path``), and BUFx4 buffers are added at the root of whichever side
is early until the bank registers and the top's registers are within 12 ps::

   cts: registers 442.7 ps, bank pins 362.1 ps plus 276.8 ps inside, difference 196.2 ps
   cts: registers 486.6 ps, bank pins 334.9 ps plus 276.8 ps inside, difference 125.1 ps
   ...
   cts: registers 607.7 ps, bank pins 334.9 ps plus 276.8 ps inside, difference 4.0 ps

The bank pins arrive between 333.9 and 335.9 ps. The top's own tree reaches its registers at 442.7 ps without the
balance buffers, and eight of them bring it to 607.7 ps. The latency at the top is therefore set by the bank's insertion
delay (277 ps) plus the trunk (335 ps).

Global route
------------

Global routing converged without overflow after 15 extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1303104        282466           21.68%             0 /  0 /  0
   M4             1277869        330124           25.83%             0 /  0 /  0
   M6              831336        186146           22.39%             0 /  0 /  0
   M7              793523          3451            0.43%             0 /  0 /  0
   Total          7159111       1314294           18.36%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - TNS slow
     - setup WNS fast
     - hold WNS slow / fast
   * - clock tree, before repair
     - -314.0 ps
     - -2,296.8 ps
     - -63.1 ps
     - -116.0 / -70.7 ps
   * - clock tree, after repair
     - -193.0 ps
     - -524.2 ps
     - -26.4 ps
     - +13.7 / +9.8 ps
   * - global route
     - -279.8 ps
     - -2,998.2 ps
     - -93.2 ps
     - +10.7 / -13.6 ps

The worst paths run from port inputs to clock-gate enables (``lookup_req_valid`` to
``u_request.u_lookup_port_gate.u_icg/ENA`` at -193 ps). The gate heads its own branch and is clocked 194 ps before the
mean register arrival, and the lookup port leaves 320 ps inside, so repair can't close it. That is the RTL's structure
and was reported to its owner. Detailed routing, finishing and the final timing of the top were not run.
