Where the top's detailed routing stalls: markers after three passes
===================================================================

The router ran three passes (its passes 0 to 2) on the global route of the d9cf109 trial (``top_trial7``; a session
of its own, ``detailed_route -droute_end_iter 2``, 6 threads) and wrote its markers: 9,465 (the full run at 8
threads had 9,171 after the same passes).

By type: end-of-line keep-out 4,267, shorts 2,099, metal spacing 1,001, end-of-line spacing 913, cut spacing 767,
rechecks 307, cut shorts 111. By layer: M4 2,579, M2 2,535, M3 2,395, M5 750, V4 380, V3 367, M6 219, others under
100.

By place (10 um tiles, lower-left corner): 

.. list-table::
   :header-rows: 1

   * - area
     - markers
     - what stands there
   * - x 100 to 130, y 210 to 230 um
     - about 5,500
     - the spine's north edge at the mouth of the channel between the first two north banks (x 111.5 to 123.1 um;
       north banks from y 224.9 um): the cells that placement moves out of that channel go to its mouth, beside the
       north banks' south-edge pins and the bank clock trunk
   * - x 220 to 250, y 170 to 200 um
     - about 2,100
     - the spine's south edge at the mouth of the middle south channel, where the register fence stands
   * - x 0 to 10, y 210 to 230 um
     - about 480
     - the west edge, where the fill and write-back pins enter

Read: the markers sit where the plain-channel rule piles the channels' cells at the spine, and in the register
fence; the first routed trial, placed before that rule, had no such piles. Not yet changed.
