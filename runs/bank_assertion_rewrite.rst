Bank arbiter assertions wait for the reset input: synthesized netlist unchanged, whole run passes
==================================================================================================

Gate-level simulation of the synthesized top failed in every run at the first clock edge on a bank arbiter assertion
(the bank's reset register starts unknown, and the frozen RTL checked its assertions whenever that register read
released). An earlier fix added an arbiter port and resynthesized the bank into a netlist that did not route
(``runs/bank_resynthesis_trials.rst``). The same condition, written so that no synthesized line moves, leaves the
synthesized bank byte for byte as it was:

.. list-table::
   :header-rows: 1

   * - RTL of the arbiter
     - ``make bank-synth`` (scratch build folder)
     - sign-off
   * - 4fe1519 (frozen)
     - 24,877 cells, ``1_synth.v`` md5 b63976bed868f1b997970d766aa3cc55
     - SIGNOFF PASS (28 checks), ``runs/bank_rebuild.rst``
   * - condition added to the ``if`` (new text only on that line), visible to synthesis
     - 24,813 cells, md5 4c899a5e5ea457d9e9d530a8b9361165
     - not run
   * - 5b0fb84: the same condition inside an ```ifndef SYNTHESIS`` on that line
     - 24,877 cells, md5 b63976bed868f1b997970d766aa3cc55
     - SIGNOFF FAIL: design, ``rtl/tool_switches`` (one tool reads other code than another at line 284); the other
       27 checks passed
   * - 19f79d3: the condition inside each assertion (``!l2pc_bank.core_rst_n || ...``), which synthesis drops
     - 24,877 cells, md5 b63976bed868f1b997970d766aa3cc55
     - SIGNOFF PASS l2pc_bank, 28 checks passed (frozen, antenna, rebuilt, levels, goals and faults not applicable)

The top's gate-level simulation on the synthesized top (``signoff run signoff/l2pc_top.toml --only gatesim``) passed
all twelve runs from three random starts and from all ones with both 5b0fb84 and 19f79d3; its thirteenth item, the
final netlist, waits for the routed top.

Make's build of 60b7306: the bank's synthesis ran again (same checksum, so no later stage of it ran for that); the
timing ECO ran again because its script gained a step for the top only, and wrote a byte-identical ``6_eco.odb``
(round 1: 126 cells new or resized, +20.6 ps setup and +9.4 ps hold in the flow's extraction, "eco: met"), so
finishing and the views were not run again. The whole run (``signoff run signoff/l2pc_bank.toml -j 6``) on that
build ended in SIGNOFF PASS with setup +10.6 ps, hold +9.4 ps, 35.7 mW, equal to ``runs/signoff.csv`` (check
record, 24 of 24 items).
