Sign-off checks on the routed top of 5f3581d, before its timing ECO
====================================================================

Inputs. Make's routing stage of 5f3581d (``runs/top_west_edge_hold.rst``: no router marker after six passes), copied
as the ECO's output and finished outside make by ``flow/finish.tcl`` (fillers, extraction, GDS with the routed bank's
GDS merged; 8 threads). Make's own ECO stage of the same routes had stopped in its first round's detailed routing
(``DRT-1231``, a pin without access point, below), so this trial shows what stays open once the top is routed, not
the design's figures. The bank's views and GDS are those of the signed-off bank.

Run: ``signoff run signoff/l2pc_top.toml -D dir=<trial> -j 3 --only <every check but drc>`` (signoff 1.6d). drc was
left out, since it takes most of a top run (95 minutes on the first routed trial).

Result, per check (a "fail" on a check below is only its own pending row, which still says that the top is not
routed, so the row is stale and the check's own items passed):

- passed outright: lock, size, design, coverage, bench, mutants, goals;
- all own items passed, failed only on the stale pending row: structure, equiv, antenna, placement, lvs (the
  netlist traced from the GDS, since the kit has no LVS deck), grid, macros, crossings, power, rtl, gatesim (the
  final netlist included), parasitics, corners, ir, exceptions, constrained, sdc;
- open with figures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause, as read
   * - slack
     - functional setup -164.2 ps at the slow corner (43 of 19,767 endpoints, 1.969 ns in all) and -15.9 ps at the
       typical one (1 endpoint); hold met at every corner; shift mode met
     - no ECO. The worst path runs from ``scan_in[18]`` on the south edge to ``u_request.port_lookup_lpa[1]`` (SI) in
       the north strip, the first flop of its chain, with 298 ps in one long wire; the flow's own timing read the
       top's worst setup at -79.2 ps (``u_request.port_slot[57]`` to ``u_request.credit[6]``). Correction, from a
       later reading of both: the extractions agree (the routing stage's SPEF and sign-off's give the same -79.2 ps
       and the same slew slack in one session with the slow Liberty); the difference is the SDC, which gives the
       scan inputs a quarter of the period only in sign-off's modes and no outside delay in the flow, so the flow
       read this path at +73.6 ps. This record first said "at maximum RC", which was wrong. Since fdc6381 the top's
       ECO times the scan inputs with sign-off's functional budget (-176.4 ps on this path in its timing)
   * - electrical
     - 447 pins over the slew limit at the slow corner (worst ``wire14486/A``, 606.9 ps against 320), 98 at the
       typical and 94 at the fast corner, both modes
     - no ECO (the routing stage's extraction read a slew slack of -286.9 ps)
   * - clocks
     - one clock pin at 60.47 ps of slew at the typical corner against 60 (``bank_open_valid[4]``), both modes; port
       skew passed
     - the ECO splits clock nets over 52 ps at the slow corner (it found two)
   * - ir
     - VDD 1.56%, VSS 1.47% against the top's 2% (passed)
     - the grid of 8e78872, first read in a whole run on a routed top

mutants and goals passed, levels passed its items and failed only on its stale pending row, faults is not
applicable (none listed), and record is open (``runs/signoff.csv`` has no row for the top). The run ended in
``SIGNOFF FAIL l2pc_top`` with 7 checks passed, 19 failed only on stale pending rows, slack, clocks, electrical and
record open, drc not run. Figures of the run: 40,066 timed endpoints, setup -164.2 ps, hold +0.6 ps, 292.64 mW, cell
area 5,640.2 um2, wire 802,450 um.

Make's ECO stage. Its first round (flow/eco.tcl, 12 threads) put 711 new or resized cells into the routed top, moved
116 repair buffers off the banks, and its detailed routing left 13,719 markers after pass 0 and 1,113 after pass 1;
in pass 2 it stopped with ``DRT-1231`` on ``u_encoder.g1[350]$_SDFF_PP1_/SI``, a pin of a cell that the ECO had not
touched. The top's ECO now runs ``flow/eco_top.tcl``, which removes the wires of the nets on each pin so named and
routes again, three attempts at most. Its first version stopped at the same place, on the pin's name: the log escapes
the brackets as the database does, and the script had removed the escapes before looking the cell up (seen on the
routed database: the name as logged finds ``net16597`` on that pin). The corrected stage was started again and had
not reached that pass when this record was written.
