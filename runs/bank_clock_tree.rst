Bank clock tree
===============

The clock tree stage of ``l2pc_bank`` was run three times on the placed bank (4,009 scan flops, 43 clock gates, six
SRAMs, WNS +119 ps at placement with ideal clocks). The SRAM clock pins are taken off the net before the tree is built
and joined again afterwards, about 30 ps ahead of the mean register arrival, as the clock plan of the specification
asks.

First run: SRAMs on the nearest tree net
----------------------------------------

Each SRAM clock pin was joined to the latest net of the register tree that was still ahead of the target, within 40 or
80 µm of the pin. The tree reaches the top of the bank only through late leaf nets, so no net qualified, and the
fallback chose nets up to 215 µm away::

   cts: mean register arrival 282.7 ps, SRAM target 252.7 ps
   cts: u_arbiter.g_extent\[0\].u_extent.u_ram/clk    net clknet_3_4_0_core_clk_regs     arrival  485.7 ps, -203.0 ps ahead of the registers
   [INFO RSZ-0046] Found 2308 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -213.415 | -127736.898 | u_arbiter.g_extent[0].u_extent.u_ram/wd_in[58]

The extent SRAMs were clocked 164 to 203 ps late instead of 30 ps early, and the run was stopped in hold repair.

Second run: a branch of its own for each SRAM
---------------------------------------------

Each SRAM now gets a repeated branch from the root buffer's net (a BUFx12f every 50 µm at most, the last one 3 µm from
the pin), and BUFx4 delay buffers are added in front of the pin until it is within 8 ps of the target. The offsets came
out between 20.7 and 37.7 ps::

   cts: mean register arrival 292.5 ps, SRAM target 262.5 ps
   cts: u_arbiter.g_extent\[0\].u_extent.u_ram/clk    arrival  257.1 ps,  35.4 ps ahead of the registers, 1 delay buffers
   cts: u_arbiter.u_pivot_high.u_ram/clk              arrival  271.8 ps,  20.7 ps ahead of the registers, 4 delay buffers
   cts before repair slow: setup -8.8 ps, tns -20.8 ps, hold -87.5 ps
   cts before repair fast: setup 209.1 ps, tns 0.0 ps, hold -64.8 ps

Hold repair then stopped at the resizer's default limit of 20% of the instances::

   [INFO RSZ-0032] Inserted 5433 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The failing endpoints are mostly the bank's port registers (``lookup_tag_q[11]`` at -87 ps). Their inputs may change at
the mean clock arrival (minimum input delay 0), while the registers themselves are clocked at about 320 ps, late
against the mean of 292 ps, and the 5% derates act on the whole latency on both sides. The latency is high because the
tree builder balances the 1,603 ungated flops against the 43 gated branches: it adds five delay buffers (110 ps) at the
root of the ungated tree, and each gated branch has the clock gate and three or four buffer levels below it.

Third run: buffer limit raised
------------------------------

Hold repair was given 40% of the instances (``-max_buffer_percent 40``), and the stage finished.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clocks)
     - clock tree, after repair
   * - setup WNS, slow
     - +119.2 ps
     - +8.8 ps
   * - hold WNS, slow / fast
     - -8.0 ps / not timed
     - +16.2 ps / +9.9 ps
   * - hold buffers
     - 0
     - 5,669
   * - design area
     - 9,320 µm² (52%)
     - 9,884 µm² (56%)
   * - register clock latency, slow
     - ideal
     - 134 to 348 ps, mean 292 ps

What stays open: the tree's latency and its spread. A lower latency would remove most of the hold buffers at the
ports, and the bank's latency also sets how late the top must clock its own registers. Stronger clock gates, or a tree
that is built in one piece across the gates, are the next things to try.
