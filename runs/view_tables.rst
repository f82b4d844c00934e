Timing views as tables of the input transition, and a rebuild from an empty build folder
=========================================================================================

Inputs. The flat timing result on make's build of 61162b5 (``top_signoff_61162b5``; that build cache is gone, and
this record reads only what ``runs/`` and the README hold of it); make's new build of the bank from an empty build
folder at 03081e2 and bf5c91c (the same synthesis, 24,877 cells, and the same placement figures as before:
setup +119.4 ps, hold +11.1 ps); OpenROAD 26Q2, sign-off 1.6d.

Cause
-----

Flat timing at the slow corner missed setup by 22.4 ps from ``bank_lookup_offset[6]`` into
``u_bank7/lookup_offset_q[6]``, where the whole sign-off run, which times each bank by its Liberty view, met every
path (+15.2 ps). The top's net from ``place10724`` (a BUFx6f in the spine) reached the bank's pin slowly: 396.7 ps
from that buffer's output to the output of the bank's first buffer.

``write_timing_model`` gives each input a scalar setup and hold constraint, computed at the transition that the SDC
sets on the input. The views are written from the bank's SDC without its driving cell (a driving cell counts into
every arc), so at an ideal edge. Written on the bank's power-grid database (no placement, no parasitics, slow corner)
once at an ideal edge and once with ``set_input_transition 300`` on every input but the clock, the two views differed
in the 2,672 constraint values and in nothing else; ``lookup_req_offset[6]``'s setup (rising) went from 26.5 to
63.1 ps. So the top timed each bank input as if its net arrived with no slew.

Change (bf5c91c)
----------------

``flow/abstract.tcl`` writes each corner's view seven times in the corner's own run, with the data inputs'
transition at 5, 20, 40, 80, 160, 240 and 320 ps, and ``flow/view_merge.tcl`` merges the runs into one view whose
setup and hold constraints are tables of the constrained pin's transition (template ``view_slew``). The runs must
agree in every line but the constraint values, or the stage fails. The top reads each constraint at the transition
that its own net delivers. CI step ``view_merge`` merges two views and checks the tables, and fails on a pair that
differs in an input capacitance.

Placed bank's views (``make bank-abstract`` at bf5c91c, 1,340 setup and 1,340 hold tables of each corner; rise and
fall edges counted separately):

=========== ================================== ======================== ===============================
corner      setup, 5 to 320 ps (min/med/max)   setup, 5 to 160 ps (med)  hold, 5 to 320 ps (med/max)
=========== ================================== ======================== ===============================
slow        +31.0 / +38.9 / +48.3 ps           +25.9 ps                 -38.9 / -31.4 ps
typical     +20.1 / +30.3 / +45.5 ps           +20.7 ps                 -31.0 / -20.2 ps
fast        +13.0 / +24.3 / +36.7 ps           +16.3 ps                 -24.8 / -12.9 ps
=========== ================================== ======================== ===============================

Every setup table rises with the transition and every hold table falls, so the ideal edge that the scalar views used
was the tightest case for hold and the loosest for setup. ``lookup_req_offset[6]`` at the slow corner: setup
(rising) 49.5 ps at 5 ps and 82.4 ps at 320 ps, about the 37 ps by which flat timing and sign-off disagreed.

Trials
------

- Early sign-off of the synthesized top (``signoff run signoff/l2pc_top.toml --early``) with the placed bank's table
  views: lock, exceptions, constrained and sdc passed, so the sign-off command reads the tables.
- ``top_place_view_tables_trial``: the top's floorplan, power grid and placement (flow scripts of bf5c91c, 6 threads,
  outside make) with the placed bank's views in place of the routed ones, which did not exist yet: setup -1.9 ps at one
  endpoint after placement's repair, hold +11.3 ps, 153,516 um2. The placement of db64cd7 with scalar views had met
  setup by 4.7 ps (``top_fence_legalization``). The failing path lies inside the request unit
  (``u_request.port_slot[46]`` to ``u_request.credit[14]``, ideal clocks), not at a bank input.
- ``top_cts_view_tables_trial``: the clock tree stage on that placement, again with the placed bank's views: setup
  -204.0 ps, hold -348.6 ps at the fast corner. Not a measure of the change: the placed bank has no clock tree, and
  its view gives 977.3 ps of clock latency at ``u_bank2/core_clk`` against the routed bank's few hundred, so the top's
  tree was balanced to the wrong latency. The stage is judged on the routed bank's views in make's build.

Rebuild
-------

The build cache that held the signed-off build of 61162b5 was gone at the start of this session, so make builds both
levels again from an empty build folder, with the commits above, in the order that the top needs: the bank to its
routed views, then the top.

Results so far (make's build of 560b375, 8 threads, routing and ECO 12):

- The bank, synthesis to routed views 07:45 to 10:40: synthesis 24,877 cells, placement +119.4 ps, clock tree
  +11.2 ps setup and +9.2 ps hold, routing clean after its passes, ECO round 1 met (+20.6 ps setup at the slow corner,
  +9.4 ps hold at the fast one), as in the builds before the change. The whole bank sign-off run with ``--record``
  (``bank_rebuild_560b375``) ended in SIGNOFF PASS l2pc_bank, 27 checks passed, and its record left
  ``runs/signoff.csv`` unchanged.
- The top with the routed bank's table views: placement -54.5 ps (``u_writeback.grant[0]`` to
  ``bank_writeback_ready[0]``, inside the top), clock tree +0.1 ps setup and -9.4 ps hold at 29 lookup input flops
  (``top_west_edge_hold`` had -10.1 ps at 33 with the scalar views), routing clean (11:08 to 12:25), ECO round 1:
  setup -9.3 ps, hold -11.6 ps at the fast corner, slew slack -21.7 ps (ac36272's round 1 with scalar views: -21.9 ps,
  +4.1 ps, -21.6 ps). Round 2 was running when this record was written; finishing, the views, the whole top sign-off
  run and flat timing have not run on this build.
