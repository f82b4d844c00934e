Top routed in detail for the first time (trial on the fourth bank's views)
=========================================================================

A trial outside make, on the RTL of 6fde356 with the bank origins on the 0.432 µm step, taken from placement through
the clock tree and routing with the views of the fourth bank build (the bank that was signed off on the RTL of
4fe1519). The bank's pins are the same in both, so the trial judges the top's pin access, routing and timing; its
figures are not the design's, since the bank is being rebuilt on 6fde356.

Pin access. The third routing trial stopped with ``DRT-0073`` (no access point) on ``control_flush_tag[0]`` of six
banks. The bank's pins stand on its own M3 and M5 tracks, and three of the four bank columns stood off the top's M5
grid (origins at 1.080, 123.228 and 367.524 µm, 24, 12 and 36 nm off the 48 nm pitch). With every origin on the 0.432
µm step, pin access completed and detailed routing ended with no marker::

   [INFO DRT-0166] Complete pin access.
   route: 0 router markers

Placement, ideal clocks, slow corner: WNS +11.6 ps (``make top-place`` at 6fde356, 6 threads).

Clock tree::

   cts: 146 north port flops at 637.5 ps, registers from 542.0 to 622.5 ps mean with 21 pad buffers
   [INFO RSZ-0046] Found 5950 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9116 hold buffers.
   cts slow: setup 0.6 ps, tns 0.0 ps, hold 13.1 ps
   cts fast: setup 133.7 ps, tns 0.0 ps, hold -7.9 ps

Global route (converged at a track reserve of 0.15)::

   global route slow: setup -353.8 ps, tns -8336.1 ps, hold -7.1 ps
   global route after repair slow: setup -140.8 ps, tns -731.6 ps, hold 14.6 ps
   global route after repair fast: setup 128.4 ps, tns 0.0 ps, hold -48.6 ps

Detailed routing took 73 minutes on 6 threads. Timing read by OpenSTA on the routed database with its extracted SPEF
(scan_en and test_mode false for setup, as in the flow), before any ECO::

   slow: setup -106.6 ps, TNS -472.0 ps; fast: hold -19.1 ps

The setup misses are the carry logic of the core-domain event counters (``u_registers.counter[118..127]``, -106.6 to
-50.4 ps), one write-back data flop (-10.7 ps) and ``scan_out[1]`` (-10.0 ps). The hold misses (-19.1 to -10 ps) are
scan inputs and the bank flush tag. The placer had drawn the whole register block (about 1,050 logic cells and 190
flops) into the south channels between the banks, between the AHB pins on the south edge and the spine, so that the
counters' carry chain ran along 170 µm of channel with wire delays of 80 to 96 ps.

Decided: the channels between banks are kept plain, as the plan has them (the AHB slave, the registers and the
crossings in the spine). Partial placement blockages over the channels made the global placer count their area into
every fence and diverge (GPL-0304); fences holding only the channels' taps diverged as well; rows cut out of the
channels made the detailed placer index rows out of range. The placement stage now moves each cell that the global
placer leaves in a channel to the channel's nearer end and blocks the channel for every later legalization. The north
port buffers, which stand between the core's edge and the die's, had been legalized into the channels' upper ends;
they now join the north port fence.
