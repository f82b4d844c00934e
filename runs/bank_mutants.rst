Bank mutation run
=================

Up to 74ff185 the bank's design bench was the top's testbench, with the bank's mutants placed in ``dut.u_bank0``, so
a mutant was caught only when bank 0 showed the change at one of the top's ports. Since 6badfc6 the bank's design
bench is its own testbench at the bank's ports (last section). The sections before it describe the earlier
arrangement. Their figures come from ``signoff run signoff/l2pc_bank.toml --only bench,mutants`` (sign-off 1.6d,
default draw) on the RTL of df6fcd1 and on the commits named.

Cause and fix
-------------

On df6fcd1 the check caught 24 of the 30 mutants of the whole draw, where it needs 26, and 18 of the 20 of the control
draw. The bench accepted a lookup of a segment with an unanswered update U as long as its answer did not leave ahead of
U's own answer. The interface is stricter: a lookup accepted before the edge that starts driving U's response, and
that did not wait at dispatch, is answered RETRY. The bench now checks that rule, which catches mutant 30
(``update_taken_q`` stuck at 1). With it, the bank frees an answered queue entry before the top has driven its answer,
and a lookup accepted in between gets the new outcome:

.. code-block:: text

   BENCH FAIL cycle 1220: lookup 41680064 accepted at 1209 during an update of its segment: answered MISS at
   cycle 1220, but an update of its segment was answered only at cycle 1219

.. list-table::
   :header-rows: 1

   * - commit
     - all (26 of 30 needed)
     - control (14 of 20 needed)
     - verdict
   * - df6fcd1
     - 24 of 30
     - 18 of 20
     - FAIL
   * - 0a69cdd
     - 25 of 30
     - 18 of 20
     - FAIL
   * - 9e828f9
     - 25 of 30
     - 18 of 20
     - FAIL
   * - 22d5bdb (the bank's own testbench as an extra bench)
     - 28 of 30
     - 18 of 20
     - PASS

With the new check, ``signoff run signoff/l2pc_bank.toml --only bench,coverage,mutants`` passes bench and coverage
and fails only the whole draw at 25 of 30 (83.3 %, at least 85 % needed). At the top, the same options pass all three
checks, with 30 of 30 and 20 of 20 mutants caught. The twelve bench runs take about 13 s together.

Survivors that the top's ports cannot show
------------------------------------------

The remaining survivors change bank 0 only in states that the top never produces, or at bank outputs that the top
ignores. The reasons below come from reading the RTL; no probe or proof has confirmed that no input sequence at the
top's ports shows them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 9 (all)
     - bank reset synchronizer's second stage loses its asynchronous clear
     - bank 0 enters reset one edge after the top's logic. In that cycle the top's flops are already in reset and
       ignore the bank's outputs, and everything the bank does then is cleared one edge later, before the minimum
       reset length has passed.
   * - 11 (all)
     - slot 3 never enters EVICTING after an OVERFLOW
     - a slot is evicting only while its overflowing update is still in the bank's queue, and a lookup of that
       segment is already answered RETRY for the queued update. The slot stays locked, so it is neither a victim nor
       picked for a write-back either way.
   * - 14 (all)
     - ``writeback_first`` is set whenever the beat counter is 0, also without a beat
     - the top's write-back chain takes ``writeback_first`` from a bank only with that bank's ``writeback_valid``, and
       with a beat the two versions agree
   * - 19 (all)
     - ``update_rsp_status`` loses its reset
     - it differs only in reset, with ``update_rsp_valid`` at 0, and the top's response capture takes the status
       only with the valid bit
   * - 20 (all)
     - ``finish_valid`` also in state LOAD
     - ``writeback_done`` for bank 0 follows only that bank's last beat, and the bank waits in WAIT_DONE for it, so
       it never comes in LOAD
   * - 105 (control)
     - neighbour registers also load on the update's group reads
     - the neighbour extents are used only up to the rewrite plan, before the group reads, and the next update's
       search loads them again
   * - 109 (control)
     - the held slot is loaded in every cycle
     - while an update is in progress its slot is locked and matches the same tag, so the loaded value does not
       change, and outside an update the held slot is not used

Probe runs against the survivors
--------------------------------

The survivors were then run against the top's ports. A copy of the testbench, not kept in the project, printed every
core output at each ``core_clk`` edge and the AHB outputs at each ``hclk`` edge. It ran once with no mutant and once
with each survivor switched on (``+signoff_mutant=N``), on the mutated bank netlist of
``signoff run signoff/l2pc_bank.toml --only bench,coverage,mutants -j 4`` on 9e828f9, and the two traces were
compared line by line. Because the testbench reacts to the outputs, equal traces mean that the stimulus was equal too.
The copy added two runs:

- ``probe_reset`` asserts ``core_rst_n`` at a random phase of traffic that is heavy on bank 0 (lookups, updates,
  fills, a FLUSH of all segments or of one dirty segment, and write-backs with ``writeback_ready`` random). In trial
  ``t`` it stops ``core_clk`` after ``t`` mod 9 edges of the reset for 10 to 150 ns (no stop for 8), then runs the
  clock for the minimum reset length. STATUS and FLUSH are read over AHB during the reset.
- ``probe_overflow`` fills three segments into bank 0 first, so that each 63-extent segment lands in slot 3. It makes
  that segment dirty and overflows it with ``writeback_ready`` low. During the eviction it sends lookups and
  updates of the segment, dirties the other slots, flushes one or all segments, and, once the bank is full, fills a
  new segment that needs a victim. Two variants flush the segment before the overflow.

A check of the method with mutant 1, which the bench catches, gave a trace that differs at line 15,526 of
``+test=traffic +seed=1``.

.. list-table::
   :header-rows: 1

   * - run
     - mutants
     - result
   * - ``probe_reset +seed=5 +trials=27``
     - 9, 19
     - BENCH PASS, traces equal (50,477 lines)
   * - ``probe_reset +seed=7 +trials=45``
     - 9, 19, 20
     - BENCH PASS, traces equal (101,213 lines)
   * - ``probe_overflow +seed=2``
     - 11
     - BENCH PASS, traces equal (15,997 lines), 14 OVERFLOW answers and 30 write-backs
   * - ``fill_limits``
     - 11, 14, 20
     - BENCH PASS, traces equal
   * - ``writeback``
     - 14, 20
     - BENCH PASS, traces equal
   * - ``traffic +seed=1``
     - 9, 11, 14, 19, 20
     - BENCH PASS, traces equal
   * - ``reset_core``, ``reset_both +seed=3``
     - 9, 19, 20
     - BENCH PASS, traces equal

No survivor changed a port in any of these runs, so none could be shown with a rule that the interface states, and
the testbench is unchanged. For mutant 9, the stopped clock delays the top and bank 0 alike. The bank enters reset
one edge after the top in every case, and at that edge the top's flops are in reset and take nothing from the bank.
These runs support the reasons in the table above but do not prove them.

The bank's mutation check stays at 25 of 30 with the default draw, one short of its bar, so the bank's sign-off
fails on it. Mutants 14 and 19 change bank outputs while their valid bit is 0, and 9 changes the cycle in which the
bank enters reset, so a bench at the bank's own ports could see them only with a rule on those outputs that the
interface does not state. The project had no such bench.

Testbench at the bank's own ports
---------------------------------

The interface states what every bank output holds in reset and outside a response (Bank partition ports), and
``tb/l2pc_bank_tb.sv`` checks the bank against it at its own ports. Since 6badfc6 it is the bank's design bench
(``designs/l2pc_bank.json``), so it counts at a release, and the top's testbench no longer runs at the bank's
sign-off. It has five runs that take under 1 s together:

- ``test=traffic`` sends random lookups, updates, fills with aborts, hold grants, write-backs with random
  ``writeback_ready`` and flushes, and ends each of five rounds with a core reset at a random point.
- ``test=reset`` first measures when the bank forms its MISS and OVERFLOW answers, then places resets so that their
  third edge falls on a forming answer or on a write-back beat that waits for ``writeback_ready``.
- ``test=slots`` overflows slot 3 dirty, clean and behind a flush whose last beat or ``writeback_done`` is still
  owed, fills a bank whose slots are all dirty, and runs traffic on a full bank.
- ``test=groups`` rewrites the extents on each side of every group boundary of 56 to 62-extent segments, looks up
  the pages around each update, flushes the segment, and then runs random rewrites of long segments.
- ``test=victims`` fills, dirties and flushes every slot, overflows each slot clean and dirty and refills it, and
  takes each slot as the victim while updates search tags one bit away from its own.

Every run checks each output in every cycle against a model of the slots (``l2pc_ref_pkg``'s extent lists): all
outputs but ``scan_out`` 0 from the third edge after the reset falls, response and beat fields 0 without their valid
bit, lookup answers and their cycle, update answers with their ids and order, open answers and their cycle,
``group_done`` order, write-back beats, the flush status and the victim status.

The first whole sign-off run with this bench (on 6badfc6) failed gatesim, power and ir: every gate-level run stopped
at edge 4 on ``scan_out not 0 in reset``. In the routed netlist ``scan_out`` is the last flop of its scan chain, which
need not have a reset, so the rule and the check now leave ``scan_out`` out (60a7d73). The whole run with
``--record`` on make's build of 74ff185 (RTL and flow as at 60a7d73) then passed:

.. code-block:: text

   PASS  gatesim      10 of 10 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 788 s
           note: survivor 11 (all): rtl/l2pc_bank_directory.sv:126: u_directory.g_slot[3].evict_here stuck at 0 ...
           note: survivor 20 (all): rtl/l2pc_bank_writeback.sv:248: u_writeback.state[1] stuck at 1 in 'state == WAIT_DONE' ...
           note: survivor 105 (control): rtl/l2pc_bank_update.sv:669: 'state == NEIGHBOR_WAIT' stuck at 1 ...
           note: survivor 109 (control): rtl/l2pc_bank_update.sv:614: '(state == IDLE) && entry_valid[head]' stuck at 1 ...
   SIGNOFF PASS l2pc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - bench
     - all (26 of 30 needed)
     - control (14 of 20 needed)
     - coverage, lines and branches
   * - top's testbench at ``dut.u_bank0`` (9e828f9)
     - 25 of 30
     - 18 of 20
     - passed
   * - bank's testbench, three runs (e471b53)
     - 23 of 30
     - 16 of 20
     - 98.0%, 98.0%
   * - bank's testbench, five runs (0cdf81d, 60a7d73)
     - 28 of 30
     - 18 of 20
     - 98.0%, 98.0%

Mutants 0, 15, 16, 22 and 28, which the three runs missed, are caught by ``test=groups`` and ``test=victims``.
Directed cases for 11 (slot 3 overflowed in each of the ways above) and 20 (write-backs back to back with
``writeback_done`` up to 60 cycles late) did not show them at the bank's ports. They are judged invisible under the
interface's rules, which is not proved.

Open points of this bench:

- A second draw (``--seed 7``) on 0cdf81d caught 25 of 30 of the whole draw, below the bar of 26; its survivors were
  not followed up.
- The bank's power is now taken from ``test=traffic`` of this bench (37.57 mW at the typical corner), not from the
  top's workload (35.91 mW in the run of 57baeb1's build), so it is not the activity of the stated throughput.
- The bench's model accepts a HIT from an earlier fill of the same tag that has ended while a second open of that tag
  waits. Seeds 27 and 32 of ``test=reset`` failed on it before this was added; those seeds are not among the
  sign-off runs.
- The check that an open is answered at ``t + 3`` applies only when the bank holds an invalid slot or a clean slot
  that has settled, and the time at which the bench takes a slot as settled comes from the bank's pipeline, not from
  a rule of the interface.
- Checks that never fired on a mutant or a spoiled output: a write-back header without ``writeback_request``, an open
  answered before the earlier fill of its tag ended, OVERFLOW before the write-back was done, a write-back of a tag
  that is not resident, no victim in the model, and the reset checks of ``lookup_hold``, ``group_done`` and
  ``status_flush_busy``. The checks added in 0cdf81d were seen to fail only through the mutants they catch.
- Not exercised: the victim choice by reference bit with HIT lookups around a retag, aborts and last groups sent
  before the previous fill's ``group_done`` (the bench waits for it, the top does not), resets shorter than four
  cycles or falling on a clock edge.
