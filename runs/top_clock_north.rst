North port flops on a clock branch of their own
================================================

The top's routing stage (make's build of 2c6acbf) ended its global route with the lookup inputs 61.5 ps short of
hold at the fast corner, and hold repair inserted 5 buffers for 774 violating endpoints and stopped (``RSZ-0064``)::

   global route after repair slow: setup -2.5 ps, tns -5.7 ps, hold 23.3 ps
   global route after repair fast: setup 166.6 ps, tns 0.0 ps, hold -61.5 ps

Cause, read from the global route's database with OpenSTA (both corners, global-route parasitics). The input delays
count from the reference register that ``at_mean_arrival`` picks (``u_writeback.chain[399]``). The worst endpoint,
``u_request.port_lookup_lpa[26]``, is a lookup port flop in the north strip, and the tree builder reached the north
strip from its nodes in the spine: four nets of 170 to 220 um ran across the north row of banks without a repeater.
One of them (``clkbuf_4_3_0_core_clk_regs`` at 33.4, 209.8 um to ``wire14937`` at 71.4, 394.5 um) was routed round
the west edge of the first bank, 171 um up M5 and 70 um along M4, and took 126 ps of wire delay at the fast corner
with a 379 ps slew at its end. Wire delay does not scale between corners as cell delay does, so, timed with the
derates, the flop's clock came 132 ps after the reference's at the fast corner (479.3 against 346.8 ps) and 33 ps
before it at the slow one (612.8 against 646.3 ps). The path's hold buffers had already used the setup slack at the
slow corner (64.2 ps), so repair could not add more. The detailed routing of that build was stopped.

Change (flow/cts_top.tcl, d9cf109): the 146 north port flops are taken off the clock net before the tree is built and
get a branch of their own: INVx13 stages at most ``TOP_TRUNK_SPACING`` apart from the port along the spine's upper half
and up a lane left open in the blockage of the middle north channel, then a tree halved by x down to clusters of
twelve, each node a buffer at its sinks' centre. The branch is balanced to the register mean at the slow corner by
BUFx4 stages at its front or at the register tree's. The register tree's early subtrees are padded to its late tenth
(76 buffers), in place of the padding to the north flops' arrival.

Trials, each from the placement in make's build (4_place.odb, unchanged from 54b33ba to d9cf109), global route
with repair:

.. list-table::
   :header-rows: 1

   * - trial
     - clock tree (setup slow / hold fast)
     - global route after repair (setup slow / hold fast)
   * - tree builder's branches (make's build of 2c6acbf)
     - +0.1 / -13.5 ps
     - -2.5 / -61.5 ps
   * - own branch, stages 95 um apart, balanced at the slow corner (d9cf109; ``cts_north``, again as ``top_trial7``)
     - +0.8 / -19.2 ps
     - -2.7 / -19.2 ps
   * - stages 30 um apart, balance centred over both corners (``cts_north2``)
     - -0.7 / -23.0 ps
     - -4.2 / -27.3 ps
   * - stages 95 um apart, tapped from the register tree's root net (``cts_c``)
     - +2.7 / -17.3 ps
     - +10.7 / -20.6 ps

The clock tree stage ran at 4 and at 8 threads on the first of these and gave the same figures. With the branch of
d9cf109, 33 lookup input flops miss hold at the fast corner after repair (``lookup_req_valid`` -19.2 ps with +16.8 ps
of setup at the slow corner, ``lookup_req_lpa[21]`` -13.9 ps with +21.8 ps). Timed with the derates at global route,
their clock still comes about 30 ps before the register mean at the slow corner and 43 ps after it at the fast one:
the branch's delay lies more in wires and in large cells, whose delay changes less between corners than the register
tree's (BUFx4 pads, clock gates). Hold buffers cost about twice their fast-corner delay at the slow corner, so the
window of these paths (350 ps inside the port, as the requirements give the lookup budget) is nearly closed at this
balance. Decided: d9cf109's branch is built and routed; the remaining lookup-input hold goes to the timing ECO and,
where it stays, into the open items with its figure.

Detailed routing of ``top_trial7`` (d9cf109, 8 threads) was stopped after its sixth pass, since its markers fell
slowly (20,128 after the first pass, then 9,999, 9,171, 5,979, 5,468 and 5,066), where the first routed trial had
fallen from 11,970 to 1,721 in one pass and reached none after eight. Its cause is not yet read.

Make's build of 71c4bf0, whose floorplan reads the routed bank's LEF (``runs/top_signoff_trial.rst``), placed the top
again (-44.1 ps, ideal clocks) and built this clock tree on it: the north branch at 400.0 ps (slow) and 271.5 ps
(fast) against the registers' 407.1 and 246.2 ps; +1.3 ps setup and -15.2 ps hold (33 lookup input flops). Global
route: -80.3 ps and -24.9 ps before repair, -16.6 ps (tns -183.3 ps) and -23.0 ps after it (4 hold buffers,
``RSZ-0064``).
