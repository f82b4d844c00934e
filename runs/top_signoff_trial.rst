First whole sign-off run of the top, on the first routed trial
================================================================

The first top routed in detail (``runs/top_route_fourth.rst``: the RTL of 6fde356, the placement before the channels
were kept plain, no router marker, no timing ECO) was finished outside make by ``flow/finish.tcl`` of 293a58e (fillers,
extraction, GDS with the routed bank's GDS merged) and judged by the whole top configuration, as two runs on the same
folder: every check but drc (``signoff run signoff/l2pc_top.toml -D dir=... --only <all but drc>``), and drc
alone.
The bank's views and GDS were those of the signed-off bank (byte-identical views). Its figures are the trial's, not
the design's; they show which items stay open once the top is routed.

Result: ``SIGNOFF FAIL l2pc_top``, 7 checks passed (lock, size, design, bench, coverage, mutants, goals), and

- every item of gatesim (the final netlist included: 24 of 25), equiv, rtl, structure, crossings, placement, grid,
  routing, antenna, power, corners, parasitics, sdc, constrained, exceptions and levels passed; each of these checks
  failed only on its own pending row, which no longer names a failure (rows written while the top had no layout);
- open items with figures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause, as read
   * - lvs
     - 15 shorts (for example ``net14576`` to ``u_bank2/status_victim_ready``, ``VSS`` to ``_00064_``)
     - the top was floorplanned with the placed bank's abstract, whose obstructions cover only the bank's core (x 1.08
       to 109.08 um); the top's router ran wires in the bank's edge strips, where the routed bank has its own. Fixed
       in make's flow at 293a58e: the top's floorplan reads the routed bank's LEF.
   * - macros
     - 12 differences between the bank LEF in the layout and the routed one (obstructions on every layer)
     - the same cause
   * - slack
     - setup -106.7 ps (slow; ``u_registers.counter[110]`` to ``counter[126]``, 8 endpoints); scan_out[1] output
       -21.4 ps; hold -19.5 ps (fast, 268 endpoints, 1.03 ns in all), -10.4 ps (typical), -2.1 ps (slow)
     - the counters' carry chain stretched along a south channel (since cured by the plain channels and the register
       fence); no timing ECO on this trial
   * - clocks
     - port skew 52.6 ps against 50 (slow; 129 of 666 port registers over); clock-pin slew 320 ps against 60
       (typical; 78 pins, ``u_registers.counter[84]``)
     - the tree builder's branches to the port flops (now a branch of their own, ``runs/top_clock_north.rst``); the
       counters' gated clock nets, which the timing ECO splits
   * - electrical
     - 344 pins over the slew limit at the slow corner (worst 553 ps against 320, ``place12937/A``)
     - no timing ECO on this trial
   * - ir
     - VDD 5.01% (35.1 mV at ``u_bank6``), VSS 5.86% (41.0 mV at ``u_bank2``), against 2%
     - read from ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv`` of the run: the worst nodes are the banks' own
       (the file gives each bank one node, at its centre; all eight banks between 27.6 and 35.1 mV on VDD and 33.9
       and 41.0 mV on VSS); the worst top cells drop 29.2 mV on VDD (south strip, y = 5.1 um, x = 298 um) and 29.5 mV
       on VSS (north strip, y = 402.3 um), beyond the last rows of feed points (VDD from y = 17 to 383 um, VSS from
       42 to 358 um). Not yet changed.
   * - drc (run alone, 95 minutes; the deck ran on 394 of the die's 1,968 windows)
     - 23 markers in three M4 rules (M4.AUX.3 7, M4.S.1 14, M4.S.2 2), all at banks' edges (x 110.5 to 111.1 and
       232.7 um, y 174.3 and 225.1 um); 137,084 markers in 20 rules that stock blocks break too, not judged
     - the top's M4 wires against the bank's own at its edges, the same cause as the shorts
   * - record
     - no row for the top in ``runs/signoff.csv``
     - written by the first whole run that passes

Figures of the run: 40,066 timed endpoints, 293.4 mW (each bank counted with the 35.72 mW of its own run), die
193,040 um2, wire length 842,100 um, synthesized top 25,565 cells.
