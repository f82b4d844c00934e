Top: the west pin edge crowded by hold buffers after the clock tree
===================================================================

Inputs. Make's build of db64cd7 (fences lifted after global placement): its placement, clock tree and global route
(``top_route_db64cd7``), and the markers left after the second detailed pass, written by a run of the same routing
outside make. Trials on this machine, each named below with its thread count.

Where the markers stood. Of the 9,276 markers after the second pass, 5,674 stood at x 0 to 10 um, y 200 to 230 um,
and within that almost all at x 2.5 to 9 um, y 206 to 222 um (M4 1,695, M3 1,252, M2 1,209, M5 682; end-of-line
keep-out 2,518, shorts 1,618). Global routing at a track reserve of 0.15 had overflowed in the same place (48 in all,
horizontal congestion in gcells at x 5 to 8 um, y 213 to 225 um, on the nets of the fill pins, their port buffers and
the fill flops), and converged at 0.10.

What it was not.

- Not the fences. The placement of c9cad61 (fences kept through legalization; placement stage of c9cad61 run again
  at 8 threads on the same power grid, +3.3 ps as in make's build) and that of db64cd7 (fences lifted) fill the 2 um
  tiles of the west edge to the same figures, tile by tile; so does a placement with only the west port fence kept.
- Not the resistance-aware global route: the plain global route of the same clock tree overflowed too (101 in all at
  0.15, 3 threads).
- The pins alone: global routing of db64cd7's placement, before the clock tree, converged at 0.15 (resistance-aware,
  3 threads).

What it was. The clock tree stage's hold repair. On db64cd7 it found 4,919 endpoints under the 10 ps hold margin
(worst -92.9 ps, total -39.6 ns) and inserted 7,405 buffers, all BUFx2, since DONT_USE bars the hold delay cells
with every ``*xp*`` cell; the placement had 29,304 cells and the tree stage's result 39,193, with 8,370 hold buffers
(c9cad61's routing stage legalized 31,794 cells, db64cd7's 39,320). 1,988 of the hold buffers stand in the two 20 um
tiles at x 0 to 20 um, y 200 to 240 um. The fill flops' leaf buffers hang on one tree buffer at x 79.6 um that drives
16 leaf buffers at x 4 to 18 um, and at the fast corner they clock the fill flops up to 80 ps after the registers'
mean (fill flops: mean 434.7 ps, 90th percentile 506.0 ps; all registers: mean 426.2 ps), while the fill inputs are
timed from the mean with a minimum input delay of 0. A fill input then took up to nine BUFx2 in series (``fill_data[238]``
to ``u_fill_port.port_beat[238]``: eight hold buffers and its port buffer, 14.9 ps of hold slack after repair).
Legalized next to their flops, the buffers filled the edge's 2 um tiles from 30 to 60% before the tree to 80 to 116%
after it.

A pin plan with the fill and write-back pins sharing the edge in proportion to their counts (0.106 um apart, against
0.074 um for the fill pins in the upper half) was placed once (8 threads): its global placement put the request and
response units about 100 um further east (request unit's median x 305.8 um against 252.3 um), and the placement
stage read -210.6 ps of setup (from ``u_encoder.final_pending`` to ``lookup_req_ready``), against +4.7 ps. It was
dropped, and the pin plan stays as the interface specification has it.

The clock tree stage of 5f3581d. Two changes, both in the top's own tree script (the bank's is unchanged):

- Relays. Each tree net whose loads' centre lies more than 25 um from its driver now drives one buffer of the same
  size at that centre, which drives the loads; 14 nets were relayed, among them the one from ``clkbuf_3_2_0`` to the
  fill flops' 16 leaf buffers (77.2 um). On that path the stage from ``clkbuf_3_2_0`` to the fill flops' leaf buffer
  took 68.2 ps at the fast corner before, and the relay and leaf stages 31.5 and 23.3 ps after; the fill flops are
  now clocked 58 ps after the reference register at the fast corner (``fill_data[218]`` to
  ``u_fill_port.port_beat[218]``: 376.3 against 318.1 ps), against 74 ps.
- Hold repair in two passes: with HB1xp67 to HB4xp67 free (the repair takes HB4xp67), then with them barred again,
  which leaves BUFx2. A trial with the delay cells free in one pass only (on the tree without relays) inserted few
  buffers but left 36 endpoints at up to -73.3 ps (``fill_first`` to ``u_fill_port.port_beat[265]``, lookup inputs),
  where a whole HB4xp67 did not fit the setup slack; its tree stage ended at 35,853 cells.

.. list-table:: Clock tree stage on make's placement of db64cd7 (8 threads each)
   :header-rows: 1

   * - tree stage
     - cells after it
     - hold buffers
     - setup, slow
     - hold, fast
     - failing hold endpoints
   * - db64cd7 (BUFx2 only)
     - 39,193
     - 8,370
     - -0.2 ps
     - -13.1 ps
     - 33
   * - delay cells in one pass (trial)
     - 35,853
     - 5,030
     - -1.3 ps
     - -71.5 ps
     - 36
   * - 5f3581d (relays, two passes)
     - 35,608
     - 4,852
     - 0.0 ps
     - -10.1 ps
     - 33

Cells are counted without taps, fill and decap; hold buffers are the cells whose names begin with ``hold``. The 2 um
tiles at x 2 to 6 um of the west edge still read 80 to 109% after the tree of 5f3581d (each fill input takes two
HB4xp67 in place of up to nine BUFx2), and those at x 6 to 16 um 18 to 69%.

Global route of 5f3581d (make's routing stage, 12 threads): converged without overflow at a track reserve of 0.15,
usage 18.51% against 19.57% for db64cd7 at its failed attempt at 0.15; before repair -16.6 ps setup (slow) and
-10.3 ps hold (fast).

Detailed routing of 5f3581d (same stage) ended clean in 1 h 14 min: 15,497, 2,816, 2,255, 141, 4 and 0 markers after
passes 0 to 5, against 20,375 and 6,652 after passes 0 and 1 for c9cad61 and 23,260 and 9,276 for db64cd7 (at 0.10).
check_antennas found no violation. On the stage's extraction, before the ECO: setup -79.2 ps at the slow corner (tns
-1,747 ps; from ``u_request.port_slot[57]`` to ``u_request.credit[6]``, 298.5 ps in one long net behind a BUFx6f that
drives 81 fF), hold +0.6 ps at the fast corner, slew slack -286.9 ps, and two leaf nets over 52 ps of clock-pin slew.
