Bank to GDS with port buffers and routing margins
=================================================

The fourth bank build ran from synthesis to the routed views with 8 threads, on the bank RTL of commit 8db634f and the
flow of commit 2d0b0a4 and its parents. Against the third build it adds a buffer at every port, supplies for the
repair buffers of placement, a setup margin of 40 ps at global route, and an ECO of up to three rounds with margins of
20 ps (setup), 10 ps (hold) and 10 ps (slew).

Global routing overflowed at a quarter track reserve, one track a cell along the south pin edge, where the new port
buffers stand. A second global route in the same session converged at 0.20, but the reroute of the repaired nets then
ran over half an hour in congestion iterations and the run was stopped. The bank now keeps 0.20 from the start, and
the reroute after repair is bounded to 20 iterations::

   global route slow: setup -41.8 ps, tns -42.3 ps, hold -2.6 ps
   global route after repair slow: setup -11.4 ps, tns -18.7 ps, hold 20.9 ps
   global route after repair fast: setup 166.1 ps, tns 0.0 ps, hold 10.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   eco: routed slow: setup -18.0 ps, hold 15.0 ps
   eco: routed fast: setup 162.0 ps, hold 5.4 ps
   eco: routed: slew slack -97.6 ps, capacitance slack 4.14 fF
   eco: 115 cells new or resized
   eco: after the ECO slow: setup 19.5 ps, hold 18.0 ps
   eco: after the ECO fast: setup 164.2 ps, hold 9.6 ps
   eco: after the ECO: slew slack 11.6 ps, capacitance slack 4.13 fF
   final, extracted slow: setup 19.5 ps, tns 0.0 ps, hold 18.0 ps
   final, extracted fast: setup 164.2 ps, tns 0.0 ps, hold 9.6 ps

The worst path at global route ran from the group data inputs through five hold buffers, which the clock tree stage
had added for the input hold window at the fast corner (an input may change at the mean arrival, and the 5% derates
act on about 300 ps of latency). At the slow corner those buffers cost about 50 ps each. One ECO round met every
margin, and the routed views were written from the final database, one corner a session, on its extracted wires.

Detailed routing took about 50 minutes (3,453 markers after the third pass, 20 after the eighth, none at the end),
longer than the third build, since 0.20 leaves the router fewer free tracks.

Clock slew ECO
--------------

The whole sign-off run on this build passed every item but two: clock-pin slew at the typical corner (61.0 ps against
60 ps, at 8 of 4,064 pins on two level-4 nets of the update unit's shift clock, each a BUFx12f driving 16 to 21 flops
spread across the unit) and the record row. The slew was the wire's, not the driver's (64.4 ps at the slow corner, 61.9
ps at the typical one), so upsizing could not cure it. The ECO now splits each clock net whose register pins see more
than 52 ps at the slow corner into a west and an east half, each on a BUFx8 at its centre. A trial on the third build's
database brought both nets under the limit, and the fourth build was rerun from its ECO stage (routing as before)::

   eco: split clock net clknet_4_1_0_u_update.shift_clk (21 sinks, 55.9 ps)
   eco: split clock net clknet_4_11_0_u_update.shift_clk (16 sinks, 63.6 ps)
   eco: 126 cells new or resized
   eco: after the ECO slow: setup 20.6 ps, hold 18.0 ps
   eco: after the ECO fast: setup 163.8 ps, hold 9.4 ps
   eco: after the ECO: 0 clock nets over 52.0 ps at their register clock pins
   eco: after the ECO: slew slack 1.6 ps, capacitance slack 4.13 fF

Detailed routing of the ECO took about an hour with 8 threads (1,726 markers after its first pass, 50 for several
passes, none at the end).
