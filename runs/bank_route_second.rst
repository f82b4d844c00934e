Second bank: SRAM pins off the track grid
=========================================

The bank was built again after the fill writer's change to the retag path (placement of 08:54, WNS +89.1 ps with ideal
clocks). Its cells grew from 3,442 to 3,532 µm², and the floorplan, which sizes the core from them, grew the outline
from 109.728 x 167.400 to 110.160 x 168.480 µm. The clock tree stage and global routing went as in the first run, and
detailed routing stopped in its first iteration.

Clock tree and global route
---------------------------

The SRAM branches came out 13.1 to 36.8 ps ahead of the mean register arrival of 297.5 ps. Two delay buffers were added
where one left the pin 6 ps early, so the loop now stops once a pin is within half a buffer (10 ps) of the target.
Hold repair added 5,404 buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - TNS slow
     - hold WNS slow / fast
     - setup WNS fast
   * - clock tree, before repair
     - +50.9 ps
     - 0
     - -95.9 / -65.9 ps
     - +213.5 ps
   * - clock tree, after repair
     - +48.2 ps
     - 0
     - +19.1 / +10.0 ps
     - +205.9 ps
   * - global route
     - +13.5 ps
     - 0
     - +10.2 / -2.9 ps
     - +196.5 ps
   * - global route, after repair
     - +13.5 ps
     - 0
     - +20.2 / +9.8 ps
     - +192.9 ps

Global routing converged with no overflow.

Detailed route
--------------

The router stopped at 20% of its first iteration, twice, on the same two pins::

   Failed to find a path between pin u_arbiter.u_pivot_high.u_ram/rd_out[13] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_arbiter.pivot_read_high\[13\] in worker of routeBox ( 47880 63840 ) ( 51870 67830 ).
   [ERROR DRT-0255] Maze Route cannot find path of net sram_clock_delay_net3291 in worker of routeBox ( 47880 71820 ) ( 51870 75810 ).

The new floorplan stands the SRAMs at y = 83.400 µm (extent) and 64.200 µm (pivot). The first bank had them at 82.320
and 63.120 µm and routed to zero markers with the same scripts. Measured against the M4 tracks (pitch 48 nm, first
track at 12 nm), every SRAM pin centre now lies 24 nm, half a pitch, off its track::

   u_arbiter.u_pivot_high.u_ram/clk y 75192-75216 nearest track offset -24 dbu
   u_arbiter.u_pivot_high.u_ram/rd_out[13] y 65496-65520 nearest track offset -24 dbu

The pins are 24 nm squares on M4, so the router reaches them only along an off-track M4 stub, which the crowded gap
between the pivot SRAMs did not leave for these two. A third attempt allowed vias inside the M4 pins
(``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``) and lost every access point of ``rd_out[0]`` on both pivot
SRAMs (``DRT-0073``), so that option was taken out again.

The fix belongs to the floorplan: the SRAMs' y must be a whole number of M4 pitches from the first track, and their x a
whole number of M3 and M5 pitches. It was reported to the floorplan's owner. The routing stage now saves
``6_global_route.odb`` before detailed routing, so that the next attempt can be judged without repeating the repair.
