Top placement with the fences lifted before legalization
=========================================================

Inputs. Make's build of c9cad61 on this machine: the bank routed and signed off, the top through its clock tree, and
the top's routing stage as make runs it (resistance-aware global routes, 12 threads).

Routing stage of c9cad61. Global route after repair read the same figures as the trial before it (setup +10.8 ps at
the slow corner, hold +10.0 ps at the fast one, no overflow). Detailed routing left these markers after its passes 0
to 7, and was stopped then, since at that rate it would not end within the session:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - markers
     - 20,375
     - 6,652
     - 5,856
     - 2,624
     - 2,219
     - 1,966
     - 1,743
     - 1,588

Cause. The markers of the earlier trial (3,300 of 6,652 after pass 1) stood in the register fence (x 224.7 to
253.5, y 175.8 to 196.0 um). Read on the global route: 2,483 nets have a pin in the fence and only 362 pass through
it, so its own pins, not through traffic, fill it. A map of cell area in 2.5 um tiles over the fence showed a ring: 85
to 113% of a tile along the fence's four sides, 0 to 10% in its middle, on make's placement; 95 to 99% along the sides
after the clock tree. Snapshots of the placement stage, written before each legalization of a trial run, placed the
ring's origin:

- after global placement the fence's cells lay evenly, 30 to 70% of each tile;
- the first ``detailed_placement`` (``-max_displacement {60 90}``) made the ring;
- the same legalization of the same snapshot with the three fences' regions and groups removed kept the even spread
  (at most 75% of a tile), with 14,111 um of displacement in all against 18,777 um, and 669,823 um of wire (HPWL)
  against 673,219 um;
- a fence put back on that even, legal placement and legalized once more formed the ring again (85 to 108% along
  the sides, 0 to 9% in the middle), so the detailed placer's handling of a fence makes it, whatever it starts from.

The snapshot trial also spread the fence's cells evenly over the fence after global placement; that step moved them
0.55 um on average and changed nothing of the above, so it was dropped.

Change (``flow/place_top.tcl``). The top's placement stage runs the shared placement script with the fences lifted
once global placement has placed their cells: regions and groups are removed, and each cell keeps its fence's name as
the property ``fence``, by which the clock-tree stage finds the north port flops (146, as before). The bank's
placement is unchanged.

Result. The stage as make runs it (8 threads, make's own stage rule, run outside make's build folder and installed
into it with make's stamps):

.. list-table::
   :header-rows: 1

   * - figure
     - c9cad61
     - fences lifted
   * - placement, setup (slow, ideal clocks)
     - +3.3 ps
     - +4.7 ps
   * - placement, hold (fast)
     - +11.2 ps
     - +11.3 ps
   * - fullest 2.5 um tile in the register fence, placed
     - 113%
     - 80%
   * - fullest 10 um tile of the top, placed (pins)
     - 1,197 (in the register fence)
     - 1,165 (in the spine, at the register block)
   * - clock tree, setup (slow)
     - -31.1 ps, TNS -73.2 ps
     - -0.2 ps, TNS -0.2 ps
   * - clock tree, hold (fast)
     - -12.4 ps, 33 endpoints
     - -13.1 ps, 33 endpoints

At global route of c9cad61 the two 10 um tiles at the west edge in the port fence held 1,822 and 1,907 pins (82 and
88% of their area in cells), more than any other; this has not yet been read on the new placement's routes. The hold
misses after the clock tree are the 33 lookup input flops, as before, and are left to the routing stage's repair.

Routing stage of db64cd7 (make's build, 12 threads). Global routing left overflow at a track reserve of 0.15 (48 in
all, at the west pin edge, x 5 to 8 and y 213 to 225 um, where the fill and write-back pins and their port buffers
stand) and converged at 0.10, the stage's first fallback. Before repair it read setup -25.7 ps (TNS -528.6 ps) and
hold -10.9 ps; after repair +10.6 ps setup (slow) and +9.7 ps hold (fast). Its detailed routing left 23,260 markers
after pass 0 and 9,276 after pass 1, against 20,375 and 6,652 for c9cad61 at a reserve of 0.15, and was stopped
there, since neither it nor the next session's ECO could end within this session. Its global route
(``6_global_route.odb``) gave the register fence's part of the spine at most 56% of a 10 um tile in cells; the two
west edge tiles held 87% and 74%, and the tile east of them (x 10 to 20, y 210 to 220 um) 59% with 1,355 pins.

Markers after pass 1 of db64cd7. A run of the same detailed routing on make's ``6_global_route.odb`` outside make
(12 threads, ``-drc_report_iter_step 1``) reproduced the counts (23,260 and 9,276) and wrote the markers of pass 1
(the router writes none for pass 0). By type: end-of-line keep-out 3,896, shorts 2,095, metal spacing 1,056,
end-of-line spacing 858, cut spacing 782, rechecks 485, cut shorts 102. By layer: M2 2,664, M4 2,323, M3 2,235, M5
766, V4 422, M6 298, V3 256, others under 120. By place (10 um tiles, lower-left corner): x 0, y 210 um 4,047; x 0,
y 220 um 953; x 0, y 200 um 674; x 10, y 210 um 263; x 10, y 220 um 149; no other tile over 140. The register
fence's busiest tile (x 230, y 180 um) held 43, against 669 for c9cad61.

Read: lifting the fences cleared the register block, and moved the stall to the west pin edge, where the fill and
write-back port logic, unfenced, legalizes against its 445 pins in 48 um; c9cad61, with the west fence, had about 400
markers there. Not yet changed: the next trial keeps the west port fence, or holds a lower density at that edge, and
is judged at global route (no overflow at a reserve of 0.15) and at the markers of pass 1.
