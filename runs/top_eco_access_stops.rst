Top ECO: the scan inputs' budget, and detailed routing stopped on pins without access point
=========================================================================================

Inputs. Make's routed top of 5f3581d (``top_route_5f3581d``: no router marker after six detailed passes), the bank's
signed-off views, and make's ECO stage (``make top-views``, ECO at 12 threads), first with ``flow/eco_top.tcl`` of
fdc6381, whose detailed routing keeps the untouched nets' routes and starts again on a stop, then with that of
971dcf3, which routes every signal net again from its global routes.

Why sign-off's worst path was not the flow's
--------------------------------------------

The sign-off trial on the routed top before its ECO (``top_signoff_before_eco``) read functional setup at -164.2 ps
at the slow corner, from ``scan_in[18]`` to ``u_request.port_lookup_lpa[1]`` (SI), while the routing stage's own
timing read -79.2 ps on another path. Read again in one session with the slow Liberty only (8 threads, outside make):

- the routing stage's SPEF and sign-off's ``parasitics/SS.spef`` give the same figures: setup -79.15 ps, hold
  +16.94 ps, slew slack -286.92 ps, total negative slack -1,747.35 ps. The extractions agree;
- the same path reads +73.6 ps in the flow, whose SDC gives the scan inputs no outside delay outside sign-off
  ("they switch only in shift"), against 250 ps (a quarter of the period) in sign-off's modes. Sign-off's
  functional mode, with scan_en held at 0, still times ``scan_in`` to the SI pin of each chain's first register,
  as its setup report shows;
- with the quarter-period budget added after the SDC is read, the path reads -176.4 ps (the reference register that
  the budget counts from differs by 12 ps from sign-off's, which loads one corner), total negative slack -2,064.84 ps.

Since fdc6381 the top's ECO times the scan inputs so (19 inputs on core_clk at 250 ps, ``scan_in[19]`` on hclk at
625 ps). The SDC is unchanged: changing it would restart the top from synthesis.

The ECO's repair (round 1, fdc6381)
-----------------------------------

Its timing of the routed top: slow corner setup -161.5 ps, hold +16.9 ps; fast corner setup +83.2 ps, hold +0.6 ps;
slew slack -286.9 ps, capacitance slack +12.44 fF; two clock nets over 52 ps at their register clock pins
(``clknet_leaf_82_core_clk_regs``, 5 sinks, 71.5 ps, which clocks ``bank_open_valid[4]``, the pin over 60 ps in
the trial; ``clknet_leaf_55_core_clk_regs``, 7 sinks, 58.5 ps), each split in two. repair_design found 742 slew
violations and inserted 247 buffers and resized 303 cells; repair_timing then started from -18.3 ps (30 endpoints)
and ended at +20.3 ps in its own estimate; hold repair found 128 endpoints (worst -15.1 ps) and inserted 141 hold
buffers; 116 cells were moved off the banks and out of the channels and fences, and 713 cells were new or resized.
The repair timed the changed nets without wires (``EST-0027``: no estimated parasitics), so these figures are the
repair's own, not the routed result's.

Detailed routing of the changed nets
------------------------------------

Each attempt started from the same database, with the untouched nets' routes kept:

.. list-table::
   :header-rows: 1

   * - attempt
     - markers after pass 0
     - after pass 1
     - end
   * - 1
     - 13,818
     - 1,111
     - stopped in pass 2 (``DRT-1231``, ``u_encoder.g1[350]$_SDFF_PP1_/SI``), about 50 minutes in
   * - 2 (that pin's net unrouted)
     - 14,910
     - 2,201
     - stopped in pass 2 (``DRT-1231``, ``u_writeback.u_fifo.entry[544]$_DFF_P_/SE``)
   * - 3 (both nets unrouted)
     - 15,821
     - 6,177 at 80% of pass 1
     - stopped by hand: the markers grew from attempt to attempt

Make's first ECO run on these routes (``top_signoff_before_eco``) had stopped on the same pin as attempt 1. Neither
named cell was touched by the ECO. The routing stage, which routes every net from its global routes, ended with no
marker. Since 971dcf3 the top's ECO removes every signal wire and routes the whole top again from the guides; the
bank's ECO is unchanged. The third attempt ran beside a drc run of sign-off (3 cores), so its pass times are not
comparable with the first two.

Detailed routing of every signal net (971dcf3)
----------------------------------------------

Make's ECO stage of 971dcf3 (``make top-views THREADS=8``, ECO at 12 threads) repaired exactly as the first round
above (the same figures, line for line), removed the wires of all 36,877 routed signal nets and routed the top again
from the global routes. Markers after each pass, against the routing stage's on the same placement:

.. list-table::
   :header-rows: 1

   * - pass
     - ECO, every net again
     - routing stage (``top_route_5f3581d``)
   * - 0
     - 16,096
     - 15,497
   * - 1
     - 3,055
     - 2,816
   * - 2
     - 2,132
     - 2,255

No stop on a pin without access point through pass 2, where each incremental attempt had stopped. Passes 0 and 1
ran beside two CI runs, and took 38 and 45 minutes against the routing stage's 18 and 26; pass 2 took 24 (18).
The later passes, the extraction and the round's verdict had not come when this was written.

A drc run of sign-off on the trial finish before the ECO (``top_signoff_before_eco``; ``--only drc``, 3 cores,
beside the ECO) was stopped after 82 minutes, with 130 of its 394 windows done, to give its cores to the ECO and CI;
it gave no verdict, and drc has still not run on the grid of 8e78872.

Not done here: no round of the top's ECO had ended when this was written, so there is no ECO'd database, GDS or view of the top, and no
figure of the routed result after repair.
