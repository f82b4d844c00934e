Top clock tree and global route with the routed bank's views
============================================================

The top was placed again (commit 64ca382: port buffers, a placement density of 0.40, the west port fence back at
25 um) and taken through its clock tree and global route with the views of the fourth bank build, before that bank's
clock-slew ECO. The views give the bank 256.3 ps of insertion delay, 20 ps less than the placed bank's.

Placement, ideal clocks, slow corner: WNS -77.1 ps, TNS -104.9 ps over three endpoints, all from ``final_record`` to
the registered ready outputs of the update and lookup ports in the north strip, about 200 um away.

Clock tree::

   cts: 146 north port flops at 553.9 ps, registers from 445.5 to 522.5 ps mean with 14 pad buffers
   cts: registers 560.6 ps, bank pins 299.7 ps plus 256.3 ps inside, difference -4.5 ps
   cts before repair slow: setup -262.3 ps, tns -2969.4 ps, hold -141.4 ps
   [INFO RSZ-0046] Found 5372 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8351 hold buffers.
   cts slow: setup -23.4 ps, tns -136.7 ps, hold 13.8 ps
   cts fast: setup 95.1 ps, tns 0.0 ps, hold -18.9 ps

The pad buffers stopped 31 ps short of the north strip on this placement, since a subtree is padded only while its
latest sink stays within 30 ps of the target. Nearly all hold endpoints are the banks' 672 inputs each (5,376 in all):
the 5% derates act on about 560 ps of clock latency on either side of each top-to-bank path.

Global routing converged at the first attempt with 0.15 of the tracks kept free, so the earlier overflow at the west
edge is gone::

   Total          8077103       1432443           17.73%             0 /  0 /  0
   global route slow: setup -280.7 ps, tns -10053.4 ps, hold -95.7 ps
   global route fast: setup 17.4 ps, tns 0.0 ps, hold -162.3 ps

Repair then added 145 slew buffers, resized 567 cells and found 811 hold endpoints, and legalization failed on 12
``rebuffer`` cells (``DPL-0036``), which repair had left over the banks, where no row lies within reach. The routing
stage needs the placement stage's rule that hands such cells to the nearest free rows before legalizing. The top was
not detail-routed, and no top GDS exists.

Routing trials after the fix
----------------------------

The routing stage was rerun three times on this clock tree database in a scratch folder. Moving the cells that repair
left over the banks before legalizing, and legalizing before hold repair (which legalizes its own buffers), took the
stage through placement: 10 cells were moved after setup repair and legalization then placed every cell. The next
attempt also cleared the fences of cells that do not belong to them, but it did so before hold buffers were joined to
the fences of the flops that they serve, moved 368 of them away, and setup fell to -4,116.6 ps after repair. The stage
now joins the fences first; that order has not run yet.

Detailed routing then stopped in pin access on one pin of six banks::

   [ERROR DRT-0073] No access point for u_bank0/control_flush_tag[0] (l2pc_bank).

So the top has still not been detail-routed. The pin access on the bank's abstract and the fence order are the next
steps.

Whole sign-off run on the top
-----------------------------

A whole run on the top (``signoff run signoff/l2pc_top.toml``) with the signed-off bank's views judged what needs no
top layout: lock, design, bench, coverage, mutants and goals pass, and size passes (its pending row went). Gate-level
simulation of the synthesized top fails in every run, from random and all-ones starts, at the first edge (1 ns), on the
bank arbiter's assertion that no group write meets an extent enable::

   [1000] %Error: l2pc_bank_arbiter.sv:286: Assertion failed in l2pc_tb.dut.u_u_bank2.u_arbiter: 'assert' failed.

Read from the logs and the RTL, and not yet proved: the banks leave reset only after the two plain stages of the core
reset synchronizer, which start unknown, so in the first cycles the banks run on their random start state with reset
low, and the assertion sees it. Every other item needs the top's final database and stays open.
