Top clock tree and routing
==========================

The top was run from its placement of 09:02 (WNS +42.2 ps with ideal clocks, 80% of the die under cells and banks),
with the bank's timing view written from the second bank's clock tree database, since no routed second bank exists
yet (see ``bank_route_second.rst``). Figures that involve the banks are therefore estimates.

Clock tree
----------

The first attempt stopped in legalization, with eleven leaf buffers of the register tree left without a site::

   [INFO DPL-0034] Detailed placement failed on the following 11 instances:
   [INFO DPL-0035]  clkbuf_leaf_37_core_clk_regs
   [ERROR DPL-0036] Detailed placement failed.

They drive the lookup and update port registers, which the floorplan keeps in an exclusive fence along the north edge,
and a buffer outside the fence may not be placed there. The clock, routing and ECO stages now put every buffer whose
loads all lie in one fence into that fence before legalizing (107 clock buffers and later 830 hold buffers joined).

The bank pins arrive at 336 ps and the banks add 291 ps inside, so six balance buffers took the top's registers from
486 ps to 628 ps. Hold repair then added 10,152 buffers and left the lookup inputs 14.7 ps short at the fast corner::

   cts before repair slow: setup -222.7 ps, tns -1680.2 ps, hold -152.2 ps
   cts before repair fast: setup 170.2 ps, tns 0.0 ps, hold -113.9 ps
   cts slow: setup -65.2 ps, tns -155.9 ps, hold 12.0 ps
   cts fast: setup 174.0 ps, tns 0.0 ps, hold -14.7 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst setup path is ``core_rst_n`` into the reset synchronizer. Its input delay counts from the register nearest
the mean clock arrival, so the 628 ps of latency enter the path's 1,000 ps bound (``set_max_delay
-ignore_clock_latency``), and it fails by 65 ps. The hold misses on the port inputs have the same cause: the inputs may
change at the mean arrival, and the 5% derates act on 628 ps on both sides.

Global route
------------

With a quarter of the tracks kept back, global routing ended with overflow after 50 extra iterations, and the stage
stopped before detailed routing::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1315731        367403           27.92%             5 /  0 / 75
   M4             1288614        368459           28.59%             4 /  0 / 102
   M6              839657        176499           21.02%             4 /  0 / 96
   M7              789861          7635            0.97%             0 /  5 / 40

All 236 congested cells lie within 20 µm of the west edge at y 210 to 240 µm, where the 313 fill pins (0.074 µm apart
on M4 and M6) meet the corner of the north-west bank, and where the new fence packs the fill and write-back port logic.
The trial on the earlier placement, without that fence, converged. With 0.15 of the tracks kept back on the top only,
global routing converged::

   M2             1509659        335449           22.22%             0 /  0 /  0
   M4             1436154        349850           24.36%             0 /  0 /  0
   M7              906075          6191            0.68%             0 /  0 /  0

Timing on the global routes fell far below the clock tree stage, with 334 slew violations on long nets::

   global route slow: setup -889.9 ps, tns -34233.5 ps, hold -183.8 ps
   global route fast: setup -464.8 ps, tns -7601.5 ps, hold -249.3 ps

Repair of slew (517 buffers) and setup brought the slow corner to -212.8 ps over 73 endpoints (``fill_ready``,
``record_bank``, ``record_segment``, all fed from the fill port's inputs at the congested west edge).

The worst path at global route runs from ``u_bank0/writeback_data[16]`` to the first stage of the write-back chain. The
bank's output drives 104 fF of global route (a slew of 1,687 ps, 897 ps in the bank's arc and 1,177 ps in the AO222),
since the route from the north-west bank to the chain detours around the congested west end::

   1  104.0 1686.8  897.4 1253.8 ^ u_bank0/writeback_data[16] (l2pc_bank)
   1   11.8  132.5 1177.0 2430.8 ^ _21442_/Y (AO222x2_ASAP7_75t_R)
                           -889.9   slack (VIOLATED)

Hold repair at global route then found 820 endpoints (-249.3 ps at ``u_registers.counter[62]/SI``) and had not
finished its first iteration after 15 minutes on one thread, so the run was stopped before detailed routing. The top
was neither routed in detail nor finished. What it needs first is room at the west edge (the fence and the fill pins),
then a lower clock latency: the bank's 291 ps of insertion and the 336 ps trunk put every top register at about 630 ps,
and the derates on that latency are what the hold repair and the reset bound pay for.
