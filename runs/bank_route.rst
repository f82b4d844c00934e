Bank routing and timing ECO
===========================

The bank was routed from its clock tree database (5,669 hold buffers, 56% utilization) with 8 threads, signals on M2 to
M6 and clocks on M4 to M6.

Global route
------------

Global routing converged with no overflow after six extra iterations, so detailed routing went ahead::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              321420        105430           32.80%             0 /  0 /  0
   M3              442721        233973           52.85%             0 /  0 /  0
   M4              335233         78891           23.53%             0 /  0 /  0
   M5              390253        143608           36.80%             0 /  0 /  0
   M6              315754         39006           12.35%             0 /  0 /  0
   Total          1805381        600908           33.28%             0 /  0 /  0

Repair at global route added 487 hold buffers and two slew buffers. It lost 10 ps of setup at the slow corner, where
hold buffers landed on paths that were close.

Detailed route
--------------

The router reached zero markers in its ninth iteration, after 42 minutes (3 h 50 min of CPU, 15.1 GB at the peak,
with another run sharing the machine)::

   [INFO DRT-0199]   Number of violations = 13166.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2914.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 49.        (iteration 6)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 9)

It left 357,383 µm of wire and 374,641 vias.

Timing ECO
----------

The first ECO read the routed database, extracted it, and then repaired and routed again in the same session. The
extraction had dropped the router's patches, and the router then saw the whole design as broken::

   eco: routed slow: setup -42.6 ps, hold 9.5 ps
       Completing 60% with 1027610 violations.

That run was stopped. The routing stage now writes its database first and extracts afterwards (``6_route.spef``), and
the ECO reads that SPEF into an untouched database. It resized four cells on the ports' paths (``group_data[346]`` to
``group_data_q[346]`` was the worst), which removed their wires, and routed again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - TNS slow
     - hold WNS slow / fast
     - setup WNS fast
   * - clock tree (estimated wires)
     - +8.8 ps
     - 0
     - +16.2 / +9.9 ps
     - +192.6 ps
   * - global route
     - -15.9 ps
     - -40.5 ps
     - +9.0 / -8.5 ps
     - +198.8 ps
   * - global route, after repair
     - -25.8 ps
     - -26.4 ps
     - +16.4 / +6.4 ps
     - +183.0 ps
   * - detailed route, extracted
     - -42.6 ps
     - -67.4 ps
     - +9.5 / +5.4 ps
     - +175.6 ps
   * - after the ECO, extracted
     - +3.0 ps
     - 0
     - +9.3 / +4.9 ps
     - +191.5 ps

Finishing
---------

Fillers of all three flavours fill the rows (the first attempt with LVT fillers alone stopped with ``DPL-0050 No
fillers found for RVTN``). The final database times clean at both corners on extracted wires, with 9,921 µm² of
cells (56%), and the GDS streams with the two SRAMs as black boxes::

   final, extracted slow: setup 3.0 ps, tns 0.0 ps, hold 9.3 ps
   final, extracted fast: setup 191.5 ps, tns 0.0 ps, hold 4.9 ps
   stream: cells without layout: fakeram_256x128 fakeram_32x46

Thirteen scan-enable and data pins are up to 8.7 ps over the 320 ps slew limit on the extracted wires. The ECO now
repairs slew and capacitance as well as timing. The views of the routed bank (LEF, and Liberty at the slow, typical and
fast corners) were written from this database. Its clock tree path in the slow view is 225 to 359 ps.

This run was made on the bank's RTL before the fill writer's change to the retag path, so it stands as the first pass
of the flow. The picture is ``bank_final.png``. Neither sign-off nor the decks were run on it.
