Bank rebuilt by make at 00b0275 and signed off again
====================================================

The routing script had changed for the top's sake since the signed-off bank was routed (b09dd70), so `make
bank-views THREADS=8` built the bank again from its RTL of 4fe1519. Synthesis gave the same netlist (same checksum,
24,877 cells), and the stages reproduced the signed-off build:

::

   global route slow: setup -41.8 ps, tns -42.3 ps, hold -2.6 ps
   global route after repair slow: setup -11.4 ps, tns -18.7 ps, hold 20.9 ps
   detailed routing: 3,871 markers after the second pass, 3,453 after the third, 779 after the fourth, 0 at the end
   eco: routed slow: setup -18.0 ps, hold 15.0 ps
   eco: split clock net clknet_4_1_0_u_update.shift_clk (21 sinks, 55.9 ps)
   eco: split clock net clknet_4_11_0_u_update.shift_clk (16 sinks, 63.6 ps)
   eco: after the ECO slow: setup 20.6 ps, hold 18.0 ps
   eco: after the ECO fast: setup 163.8 ps, hold 9.4 ps
   eco: met

The routed views (LEF and Liberty at the slow, typical and fast corners) are byte-identical to those of the signed-off
build. The whole run (`signoff run signoff/l2pc_bank.toml -j 8`) ended::

   SIGNOFF PASS l2pc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup slack 10.6 ps, hold slack 9.4 ps, 35.7 mW and 24,877 synthesized cells, the figures that
`runs/signoff.csv` holds (its record check passed 24 of 24 items).
