The top's bank crossings: the sign-off run on make's build of 224c87d, and why no net crossed a bank
=====================================================================================================

Inputs. Make's build of 224c87d in the build cache (``runs/top_eco_round1.rst``, last section): the top routed by the
routing stage of 5f3581d, one ECO round with the blocked buffers removed and the clock split at the widest gap,
finishing and views. Sign-off 1.6d.

The whole sign-off run on that build
------------------------------------

``signoff run signoff/l2pc_top.toml -j 12``, drc included, 51 min: ``SIGNOFF FAIL l2pc_top``, 26 checks passed;
failed: clocks; open: slack, electrical, record.

- clocks failed only on its pending row: nothing fails under ``l2pc_top:clocks`` any more (no clock pin over 60 ps
  at the typical corner, the worst 37.8 ps at ``u_writeback.chain[128]``; ``bank_open_valid[4]`` now has a buffer of
  its own; port skew within its limits). The row is removed.
- slack: functional setup -247.4 ps at the slow corner, 38 of 19,767 endpoints, 7.371 ns in all, worst
  ``u_request.port_slot[53]/QN`` to ``u_request.credit[6]/D``; -20.6 ps at the typical corner at one endpoint
  (``scan_in[18]`` to ``u_request.port_lookup_lpa[1]/SI``); hold met, +1.8 ps at the fast corner; the output setup
  miss of the earlier run (-56.1 ps at ``scan_out[1]``) is gone; shift mode met.
- electrical: 159 pins over the slew limit at the slow corner (worst ``wire14755/A``, 804.3 ps against 320), 87 at
  the typical and 86 at the fast corner, in both modes.
- Passed among the others: drc (258 rules on 394 of 1,968 windows, no violation; 290,171 markers in 20 rules that
  stock blocks break too, not judged), lvs (traced to the cells' pins), ir (1.56% VDD at ``u_bank3``, 1.47% VSS at
  ``u_bank7``, against 2%), power (292.67 mW), routing, grid, parasitics, sdc, exceptions.

Where the crossings ran
-----------------------

Read in the ECO's database and SPEF of that build (``6_eco.odb``, outside make): the 159 slow-corner pins belong to
143 nets, nearly all of them two-pin nets from a BUFx16f at the north strip's edge (y 394 to 396 um) to a pin at the
spine's top (y 222 to 223 um), or from the spine's bottom (y 175 to 176 um) to the south strip (y 1 to 4 um), with
driver and sink at about the same x. Their wires, summed over the 143 nets by layer: M2 2,908 um, M3 11,226 um, M4
5,411 um, M5 6,784 um, M6 3,950 um, M7 1,751 um. The worst, ``net14749`` (``wire14756`` to ``wire14755``, driver at
x 174 um), runs 51 um west on M2 at the strip's edge, 173 um down M3 at x 122.8 um, the edge of the channel west of
``u_bank1``, and back east on M2 in the spine: 8,979 Ohm (one resistor of 5,021 Ohm for the M3 run), 52 fF (10.7 to
ground, 41.4 coupling).

The guides say the same: ``net14749``'s are M2 from x 122.55 to 173.85 um at the spine's top, M3 at x 122.55 to
123.12 um from y 223.4 to 393.3 um, and M2 back at the strip's edge; in the whole database no guide of any net, on
any layer, lies inside a bank. The earlier record's reading (``runs/top_eco_round1.rst``: a crossing on M7 over the
bank, with no place for a repeater) was wrong: the crossings went down the edges of the channels, on M3 or M5.

Why: global routes of the same database (outside make)
------------------------------------------------------

Each trial read that ``6_eco.odb``, removed every signal wire and routed globally as the flow does (M2 to M7, track
reserve 0.15); the timed ones read the slow corner's libraries, the SDC and the SPEF and routed resistance-aware.

=================================  ==============  =======================  ===================================
trial                              M7 resources    guides inside a bank     crossing nets, estimated slew slack
=================================  ==============  =======================  ===================================
as the flow routes (timed)         852,966         none                     down the channels; -175.1 ps
M2, M3, M5 closed in the channels  852,966         none                     M7 down the channels; -143.7 ps
  (region adjustments, timed)
the banks' M7 supply straps        918,981         none                     untimed
  removed
the bank master's obstructions     852,966         --                       untimed (resources only)
  removed
the bank master as a core cell     3,296,971       on M7 only               straight over the bank on M7;
  (timed)                                                                   -68.9 ps
=================================  ==============  =======================  ===================================

So the global router gives a block instance's area no M7 capacity, though the bank's abstract has no M7 shape and
its supply straps take about a fifth of M7 there (22.8 of 110.2 um at the middle of ``u_bank1``), and with the
master shown as a core cell it still honours the obstructions on M1 to M6 (M3 and M5 resources barely moved:
1,725,317 to 1,733,143 and 1,309,653 to 1,318,013) while opening M7. In that trial ``net14749``, ``net12893``,
``net12896`` and ``net14480`` went straight over their banks on M7 (x 173.9, 185.3, 214.3 and 197.2 um), no layer
overflowed, and the 87 pins left over the slew limit on the estimate sit mostly at placement buffers' outputs. The
estimates' worst setup (-3.9 ns) is a path from ``scan_en`` into the banks, which these trials, unlike the ECO, did not
set false for setup; it was not read further.

Make's round with the change: stopped, not converged
---------------------------------------------------

cbbcc04 made the top's ECO (``flow/eco_top.tcl``) remove every signal wire as before and then route every net
globally again, resistance-aware, with each bank master shown to the global router as a core cell and restored to a
block before detailed routing. Make's round with it (``make top-views THREADS=8 ECO_ROUNDS=1``, routing stage of
5f3581d unchanged) repaired as the round of 224c87d did (116 buffers over banks removed, 61 drivers sized up, 666
cells new or resized), and its global route put 95 nets over a bank on M7, with no overflow. Detailed routing then
left 16,212 / 3,043 / 2,172 / 118 / 8 / 2 / 2 markers after its seven passes, the last two on M7 (one metal spacing,
one short):

- on 12 threads, the router's first stubborn-tiles pass grew past 45 GB and was killed for memory (49.0 GB resident
  on this 47 GB machine), about 1 h 37 min into detailed routing;
- on 10 threads (3c2eaaa), the same passes gave the same counts, and three more iterations (stubborn tiles, guides,
  stubborn tiles; 42.8 GB at the peak) left both markers; the run was stopped in the router's 15th iteration as not
  converging, 1 h 52 min after make started it.

The router writes its marker report only at its end, so where the two markers lie is not known. Both commits are
reverted: the top's ECO is again that of 224c87d, byte for byte, and the build cache holds that build's round (the
one the sign-off run above read). Not tried yet: giving M7 over the banks less than its full capacity at global
route, so that detailed routing has room beside the banks' M7 supply straps; a detailed routing that stops after its
seventh pass to write the marker report; the same global route at the routing stage, which still sends the crossings
down the channels.

Where the two markers lay: a trial stopped after six passes
-----------------------------------------------------------

A trial of cbbcc04's round outside make (the same script on 12 threads, the routing stage's database of 5f3581d as
input, detailed routing limited to six passes so that the router writes its report) repeated make's round pass for
pass: 16,212 / 3,043 / 2,172 / 118 / 8 / 2 markers, 1 h 15 min of detailed routing, 23.1 GB at the peak, 1 h 22 min in
all with the extraction. The report's two markers, both on M7 and each along a whole bank:

- metal spacing, ``net14518`` and ``VDD``, x 354.336 to 354.344 um, y 7.28 to 168.88 um (``u_bank6``);
- short, ``net10298`` and ``VDD``, x 221.720 to 221.728 um, y 227.28 to 391.22 um (``u_bank1``).

Each net's M7 guide was one gcell wide (0.57 um: x 353.97 to 354.54 and 221.16 to 221.73 um) and lay over a pair of
the bank's supply straps: ``VSS`` at x 353.672 to 354.216 and ``VDD`` at 354.344 to 354.888 um, 128 nm apart. M7
allows wires on its tracks only (16 nm plus multiples of 64 nm), 72 nm from a wire wider than 33 nm, so no track in
that column can take a wire; the two in the gap sit 24 and 8 nm from the straps. The global router counted them
free, as no strap covers them, and detailed routing did not leave the column. A probe of the trial's guides found
three M7 guides over a bank with no usable track (these two and a clock trunk at the east edge of ``u_bank1``, which
routed clean).

On its extraction (flow's timing, both corners): setup -77.1 ps at the slow corner and +178.7 ps at the fast one,
hold +15.7 and +1.1 ps, no clock net over 52 ps, slew slack -258.9 ps (177 pins over the limit at the slow corner,
nearly all at the inputs of the buffers that repair put along long nets, ``wire14672/A`` 578.9 ps the worst). The
worst setup endpoints are ``u_bank0/scan_in[1]`` (-87.4 ps on the slow corner alone) and ``u_bank4/scan_in[1]``
(-35.8 ps); no other endpoint fails. Make's build of 224c87d read -247.4 ps and -484.2 ps on the same timing
(``runs/top_eco_round1.rst``).

Change (aa1122a): while the banks are open to the global router, each M7 supply strap is shown to it widened by
88 nm on each side (72 nm of spacing plus half a 32 nm wire) as an obstruction, removed again before detailed
routing. A global route of the trial's database so (every signal wire removed, as in the ECO) left no M7 guide over
a bank without a usable track, with 3,123,338 M7 resources (3,296,971 without the widening) and no overflow on any
layer.

The crossings that kept to the channels
---------------------------------------

On the trial's extraction most of the 177 pins over the slew limit were the far ends of crossings that still ran
down a channel on M3 beside their driver, the banks being open: ``wire14672``'s input net 176 um of M3 and 23 um of
M2 from a BUFx16f (578.9 ps), ``wire10274``'s 191 um of M3 (563.8 ps), ``place13623``'s 172 um of M3 and 49 um of
M2 (555.2 ps). Global routes of the trial's database (every signal wire removed, banks open, straps widened), with
the slew estimated on the guides:

==========================================  ==============  ==============  ====================================
trial                                       M7 demand       overflow        estimated slew slack (pins over)
==========================================  ==============  ==============  ====================================
as aa1122a                                  35,865          none            -73.3 ps (110)
and the channels closed on M2, M3, M5       70,009          none            -45.1 ps (79)
  (up to 1 um from the banks' ends)
==========================================  ==============  ==============  ====================================

Change (021184b): the ECO's global route closes the six channels between the banks of a row on M2, M3 and M5 as in
the second trial. Make's first round of aa1122a was stopped 15 minutes in, before its detailed routing, for this.

Make's rounds of 021184b
------------------------

``make top-views THREADS=8 ECO_ROUNDS=2`` (routing stage of 5f3581d unchanged; ECO on 12 threads).

Round 1 repaired as the rounds before it (116 buffers over banks or blockages removed, 61 drivers sized up, 666
cells new or resized); its global route closed the six channels, widened 588 M7 strap boxes and put 138 nets over a
bank on M7, with no overflow. Detailed routing: 15,083 / 2,883 / 2,152 / 138 / 17 / 6 markers after its first six
passes, 2 from then on to its 64th and last pass (1 h 17 min, 21.2 GB at the peak; the stubborn-tiles passes took
seconds here). On its extraction: setup -51.2 ps at the slow corner and +175.6 ps at the fast one, hold +13.1 and
+4.8 ps, no clock net over 52 ps, slew slack -201.5 ps; not met, so make went on to round 2.

The two markers, both shorts on M6 at the west edge of ``u_bank1`` (x 123.145 to 123.179 um, y 322.8 and 324.2 um),
are the M6 landings of two M6-to-M7 vias of ``net12983`` and ``net19872``, which run from buffers in the channel
(x 120.8 um) up to the north strip: the router gave each an M7 guide in the gcell column x 123.12 to 123.69 um, wholly
inside the bank, whose west edge lies on a gcell boundary, and an M6 guide into that column. The bank's obstructions
on M1 to M6 start 25 nm inside its edge, and the global router does not count a gcell edge as blocked unless an
obstruction spans it from centre to centre.

Global routes of round 1's database (every signal wire removed; banks open, straps widened, channels closed):

===============================================  ======================  ====================================
trial                                            guides below M7 inside  estimated slew slack
                                                 a bank, off its pins
===============================================  ======================  ====================================
as 021184b                                       2 (the two nets)        -45.1 ps
and M2 to M6 closed in bands of 1.14 um at the   3                       -32.4 ps
  banks' west and east edges
and instead M7 closed in those bands (84e3bb3)   0                       -32.2 ps
===============================================  ======================  ====================================

No layer overflowed in any of them. Change (84e3bb3): the third. Make's round 2 was then already running under
021184b's script, and was left to end.

Round 2 (on round 1's extraction) removed 12 new buffers over banks or blockages, sized up 3 drivers and left 204
cells new or resized; its global route put 135 nets over a bank on M7, with no overflow. Detailed routing: 15,253 /
2,919 / 2,009 / 152 / 7 / 6 markers after its first six passes, and the same two M6 shorts as round 1 at its 64th and
last (``net12983`` and ``net19872`` at x 123.145 to 123.179 um, y 324.5 and 323.6 um; 1 h 19 min, 21.0 GB at the
peak). On its extraction: setup -17.4 ps at the slow corner and +172.8 ps at the fast one, hold +12.1 and +5.2 ps, no
clock net over 52 ps, slew slack -163.2 ps; not met.

The round's database, SPEF and verdict were written, and then the stage ended in an error ("Ambiguous command name
t" at line 356 of ``flow/eco_top.tcl``), which stopped make. The commit of 84e3bb3 had changed that script 16
minutes into the round, and OpenROAD reads its script file as it goes: after ``flow/eco.tcl`` returned, it read on
in the longer file from the old offset. Nothing that the round wrote depends on that tail. Make was run again with
021184b's ``flow/eco_top.tcl`` in the working tree, under which it kept both rounds as made under the same stamp, and
went on to finishing and views; the working tree was set back to 84e3bb3 after. A stage's script is not to be
changed while the stage runs.

The whole sign-off run on make's build of 021184b
-------------------------------------------------

``signoff run signoff/l2pc_top.toml -j 12 --out build/signoff/l2pc_top``, drc included, 49 min, on make's build of
021184b after two ECO rounds (finishing and views from round 2's database): ``SIGNOFF FAIL l2pc_top``, 26 checks
passed; failed: routing; open: slack, electrical, record.

- routing: the two M6 shorts of the ECO's detailed routing, ``u_bank1`` with ``net12983`` at 123.162, 324.560 um
  and with ``net19872`` at 123.162, 323.600 um. A pending row now names them and their cause.
- slack: functional setup -17.4 ps at the slow corner at 2 of 19,767 endpoints (24.1 ps in all), worst
  ``u_bank0/lookup_hold`` to ``lookup_req_ready``, whose last net (from ``wire14463``, a BUFx16f in the spine, to the
  port register in the north strip, 44.3 fF) has 343 ps of slew and 113 ps of delay at its end; the typical and fast
  corners, hold (+5.3 ps at the fast corner), output setup and shift mode met (35 of 36 items).
- electrical: 78 pins over the slew limit at the slow corner (worst ``output14310/A`` 483.2 ps and ``wire14743/A``
  482.4 ps, against 320), 28 at the typical and 27 at the fast corner, in both modes.
- Passed among the others: drc (394 of 1,968 windows, no violation; 287,961 markers in 20 rules that stock blocks
  break too, not judged), lvs (traced to the cells' pins), clocks, ir, power (292.61 mW), parasitics, sdc,
  exceptions, corners.

Against the run on make's build of 224c87d: setup -247.4 to -17.4 ps (38 to 2 endpoints), slew 159 to 78 pins at the
slow corner (804.3 to 483.2 ps at the worst), and two routing shorts where that build had none. Not done: make's
rounds of 84e3bb3, which should remove the shorts; the remaining slew misses, which are long nets between the spine
and the strips that the ECO's global route still keeps below M7, were not read one by one.
