Top with plain channels and the register fence (trial on the signed-off bank's views)
====================================================================================

A trial outside make: the top placed by the flow of 028a46f (channels kept plain, the AHB slave and both domains'
registers fenced in the spine at the middle channel's mouth), then its clock tree and routing stages by the scripts
of c881728, on 6 threads, with the signed-off bank's routed views (byte-identical to those of the bank rebuilt at
00b0275). The placement read the placed bank abstract of the 24,962-cell bank netlist, which was withdrawn, so the
trial is not the build that make now produces; its placement at make differs (slow WNS -70.4 ps against -69.6 ps,
ideal clocks).

Placement, ideal clocks, slow corner: WNS -69.6 ps, only at ``update_rsp_status[0]`` and ``[1]`` to their output
ports: the port net also feeds the event counters in the spine, and its repeaters run through the spine.

Clock tree::

   cts before repair slow: setup -217.2 ps, tns -1526.6 ps, hold -72.2 ps
   cts: 10 cells moved off the banks, out of the channels and out of fences
   cts slow: setup -3.5 ps, tns -3.5 ps, hold 17.4 ps
   cts fast: setup 163.2 ps, tns 0.0 ps, hold 6.3 ps

The first routing trial on this placement stopped when the routing stage's long-wire repeaters in the blocked
channels could not be legalized (DPL-0036 on 66 cells); the clock tree stage now opens the channels after its last
legalization. Global route (converged at a track reserve of 0.15)::

   global route slow: setup -99.8 ps, tns -2093.3 ps, hold 11.4 ps
   global route after repair slow: setup -51.7 ps, tns -96.3 ps, hold 18.1 ps
   global route after repair fast: setup 148.8 ps, tns 0.0 ps, hold 0.5 ps

Against the first routed trial (``top_route_fourth``: -140.8 ps and TNS -731.6 ps after repair at global route), the
counters no longer limit the top. Detailed routing: 23,248 markers after the first pass, 10,446 after the second,
9,157 after the third, 6,211 after the fourth and 5,653 after the fifth, about 10 to 15 minutes a pass on 6 threads
beside other runs. The trial was stopped there to leave the cores to make's own build of the top, whose placement
differs only through the placed bank abstract.

Make's build of the top at 54b33ba: placement -70.4 ps (ideal clocks); clock tree +0.1 ps setup, -13.5 ps hold at 10
endpoints; global route after repair -2.5 ps setup (slow), -61.5 ps hold (fast).
