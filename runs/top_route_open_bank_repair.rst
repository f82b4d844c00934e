Top routing with a second repair on the open banks' global routes (make's build of bf8b6cd)
===========================================================================================

Inputs. Make's build of bf8b6cd from an empty build folder on a new machine, 8 threads (routing and ECO 12): the
bank from synthesis to routed views in 2 h 1 min, every figure equal to those of the build of 74ff185 (ECO met:
slow setup +22.7 ps, fast hold +9.9 ps, slew slack +5.1 ps); the bank's whole sign-off run with ``--record`` on it
ended in SIGNOFF PASS with the figures of ``bank_signoff_60a7d73`` (``runs/signoff.csv`` unchanged). The top's
synthesis, placement and clock tree gave the figures of the build of 74ff185 (clock tree: slow setup -8.2 ps, fast
hold -8.4 ps).

The change
----------

Make's build of 74ff185 routed the top in detail from the open banks' global routes, which no repair had seen, and
read -34.9 ps setup and -91.1 ps slew slack after routing. Since bf8b6cd the routing stage (``flow/route_top.tcl``)
estimates the open banks' global routes, repairs slew (20% margin) and setup on them with new buffers kept off the
banks (``flow/crossing_repair.tcl``), repairs hold after legalizing, and routes globally with the banks open again
before detailed routing. Figures from the stage's log (flow's timing, slow corner setup, fast corner hold):

.. list-table::
   :header-rows: 1

   * - point
     - setup
     - hold
     - slew slack
   * - first global route, after its repair (channel routes)
     - -2.6 ps
     - +10.0 ps
     - not read
   * - open banks' global route
     - -42.9 ps
     - +7.1 ps
     - -47.5 ps
   * - after the second repair and a new open-bank global route
     - -20.9 ps
     - +7.1 ps
     - +19.1 ps
   * - detailed route (0 markers, 68 min), flow's extraction
     - -4.7 ps
     - +4.1 ps
     - -25.4 ps (752 nets on weak drivers)

The second repair resized 592 cells and inserted 93 buffers for 737 slew violations, and setup repair resized 169
cells; hold repair found 65 endpoints (the lookup port's input flops, -21.7 ps at a 10 ps margin) and inserted one
buffer. The worst path on the new global routes, ``bank_open_tag[15]`` to ``u_bank3`` (-20.9 ps), ends in a BUFx3
driving 51.5 fF over its bank crossing: the new global route gave the net another route than the one repaired.

ECO rounds
----------

.. list-table:: Flow's extraction after each round (every signal net routed again, 0 markers)
   :header-rows: 1

   * - round
     - cells new or resized
     - slow setup
     - fast hold
     - slew slack
     - minutes
   * - routed
     -
     - -4.7 ps
     - +4.1 ps
     - -25.4 ps
     -
   * - 1 (seven clock leaves split)
     - 966
     - -11.6 ps
     - +5.2 ps
     - -5.8 ps (two clock nets over 52 ps)
     - 69
   * - 2
     - 244
     - -15.2 ps
     - +3.2 ps
     - +0.5 ps
     - 73

Against the build of 74ff185 (route -34.9 ps, +1.6 ps, -91.1 ps; first round -22.3 ps, -5.9 ps, -32.9 ps), hold
and slew are met after the second round and setup is the only miss. Round 3 (154 cells) was under way when the
session stopped, and its result was not read; finishing (whose threshold-voltage swap aims at +15 ps setup), the
views and the top's sign-off did not run on this build.
