Seafarer-L2PC specification
===========================

Seafarer-L2PC caches the logical-to-physical map of an SSD controller in compressed form. The map arrives from DRAM in
segments of 1,024 physical page addresses, a run encoder turns each segment into at most 64 extents, and eight banks
hold up to 16 segments each. A lookup returns the physical page of one logical page after 11 core cycles when it meets
no contention. Host writes change single pages through the update port, and dirty segments leave through the write-back
port. Control and status registers sit on an AHB-Lite slave in the fabric clock domain.

The design runs at 1.0 GHz in ASAP7. It is built as the top level ``l2pc_top`` with eight copies (``u_bank0`` to
``u_bank7``) of one hardened partition, ``l2pc_bank``. What you see at the ports and registers is given in the document
*Seafarer-L2PC interface*, and where this specification and that document differ, the interface document holds.

Design
------

A segment number is LPA[31:10]. Its bank is segment[2:0] and its tag in the bank is segment[21:3], so consecutive
segments go to different banks. Bank ``b`` serves every segment whose low three bits equal ``b``.

Four streams pass through the top:

- Fill beats enter on the west edge, pass the run encoder, and reach the bank of their segment as groups of eight
  extents on a 512-bit broadcast bus.
- Lookups enter on the north edge, are dispatched along the spine to one bank, and return through the spine's response
  merge to the north edge.
- Updates enter on the north edge and are dispatched to a queue in their bank. Their answers return through the top's
  response arbiter.
- Write-back beats leave the banks one segment at a time through an AND-OR chain along the spine to the west edge.

Levels and units
~~~~~~~~~~~~~~~~

The cell counts below are the plan's estimates for 32 slots a bank, made before synthesis. The sizing parameter
``SLOTS`` (see `Sizing parameter`_) moves the bank's count most.

.. list-table:: Units and planned cell counts
   :header-rows: 1

   * - level
     - unit
     - job
     - planned cells
   * - top
     - lookup port
     - north-edge port flops, skid buffer, ``lookup_req_ready``
     - 600
   * - top
     - update port
     - north-edge port flops, dispatch to the bank queues, in-flight compare, response arbiter
     - 1,400
   * - top
     - fill port and run encoder
     - west-edge flops and skid, lane compare, run carry, prefix-sum packing into groups, SRAM cycle reservation,
       incompressible detection, fill status
     - 7,000
   * - top
     - crossbar
     - request buses with a valid for each bank, lookup dispatch and hold grants, response merge, write-back chain
     - 3,500
   * - top
     - write-back port
     - west-edge flops and skid
     - 700
   * - top
     - AHB-Lite slave, registers, counters
     - fabric registers, core event counters
     - 3,000
   * - top
     - clock-domain crossing
     - request and acknowledge handshakes, reset synchronizers
     - 800
   * - bank
     - directory
     - fully associative store of ``SLOTS`` tags with state, dirty, lock, extent count and reference bit
     - 4,000
   * - bank
     - lookup pipeline
     - directory match, pivot read and compare, extent read and compare, page add
     - 4,500
   * - bank
     - update unit
     - queue of four, split, extend or delete, group rewrite with carry or borrow, pivot rewrite
     - 7,000
   * - bank
     - fill writer
     - slot allocation, victim choice, group writes, validation
     - 1,500
   * - bank
     - write-back reader
     - streaming of dirty slots for cleaning, flush and overflow
     - 1,500
   * - bank
     - SRAM arbiter and wrappers
     - access schedule, SRAM input multiplexers, hold buffers
     - 3,500

The top's own units add up to 17,000 cells and a bank's to 22,000, so the design is about 8 × 22,000 + 17,000 = 193,000
cells. The first bank run synthesized the bank to 29,364 cells at 32 slots, 4,529 of them flops, a third more than
planned. The bank was then set to 16 slots (see `Sizing parameter`_). At RTL freeze the flow synthesizes it to 24,877
cells (4,064 flops) and the top's own logic to 25,571 (7,522 flops), of which the run encoder is the largest unit. The
design therefore comes to 8 × 24,877 + 25,571 = 224,587 cells. Each bank holds four ``fakeram_256x128`` macros
(16.72 × 84.0 µm) and two ``fakeram_32x46`` macros (6.08 × 11.2 µm), 48 macros in all. SRAMs, clock gates and synchronizers are used only through the wrappers
``l2pc_sram_256x128``, ``l2pc_sram_32x46``, ``l2pc_clock_gate``, ``l2pc_sync`` and ``l2pc_reset_sync``.

Storage in a bank
~~~~~~~~~~~~~~~~~

A slot holds one segment as eight groups of eight extents in start order. Extent SRAM ``k`` (``k`` = 0 to 3) holds
extents 2k and 2k+1 of every group at address {slot[4:0], group[2:0]}, so one access to all four extent SRAMs reads or
writes a whole group of 512 bits. Pivot SRAM 0 holds the start offsets of groups 0 to 3 and pivot SRAM 1 those of groups
4 to 7, both at address ``slot``. A pivot word is four 11-bit start offsets and two zero bits, and the value 1024 marks
an unused group.

The macros are sized for 32 slots. 32 slots of 64 extents of 64 bits are 131,072 bits, which is four 256 × 128 arrays,
and 32 slots of eight 11-bit pivots are 2,816 bits, held in 2 × 32 words of 46 bits with two bits of each word unused.
With the 16 slots that the design uses (see `Sizing parameter`_), slot[4] is always 0 and the upper half of every SRAM
stays unused. The requirements fix the macros at four 256 × 128 and two 32 × 46 SRAMs a bank, so they keep their size.

Because the extents of a resident segment cover offsets 0 to 1023 without a gap, the extent that holds an offset is the
last valid one whose start is not above it. The same rule applied to the pivots picks the group. The page is then the
extent's PPA plus the offset less the extent's start.

Lookup pipeline
---------------

Lookups are accepted in order, at most one per cycle, and every bank pipeline has the same length. Responses therefore
leave in request order without a ready or an identifier. Edge 0 is the rising edge of ``core_clk`` at which the port
accepts the request.

.. list-table:: Lookup pipeline registers
   :header-rows: 1

   * - edge
     - level
     - register
   * - 0
     - top
     - lookup port flops in the north strip
   * - 1
     - top
     - dispatch register in the spine, with the bank decoded and the RETRY compare done
   * - 2
     - bank
     - bank input flops
   * - 3
     - bank
     - directory match (slot index and slot state)
   * - 4
     - bank
     - pivot SRAMs clocked with the slot's address
   * - 5
     - bank
     - group index from the pivot compare
   * - 6
     - bank
     - extent SRAMs clocked with {slot, group}
   * - 7
     - bank
     - start and PPA of the chosen extent
   * - 8
     - bank
     - response flops at the bank edge, after the page add
   * - 9
     - top
     - response merge in the spine
   * - 10
     - top
     - lookup response flops in the north strip

The requester samples the response at edge 11, so the latency without contention is 11 cycles for every bank. The limit
is 13 cycles, which leaves two stages in reserve for timing repair. A stage added there must be added for every bank,
because the response order relies on equal pipeline lengths.

A lookup whose bank has reserved the SRAM cycle that it would use waits in the dispatch register (see `SRAM access
schedule`_), and every later lookup waits behind it. Each cycle of waiting adds one cycle to the latency of every lookup
in the port, and a lookup waits at most nine cycles in a row, so the latency lies between 11 and 20 cycles. The port has
a two-entry buffer behind the dispatch, so ``lookup_req_ready`` falls only when waits have filled it.

The two spine stages give a whole cycle to each route between the north strip and the spine, and between the spine and
the farthest bank. The bank stages from edge 2 to edge 8 match the bank's port timing in the interface document (a
lookup captured at ``t`` is answered from edge ``t + 6``).

RETRY is decided in two places. The top compares the lookup's segment with the segments being filled once, in the
cycle after the port flops take it, and the result travels to the bank on ``lookup_req_retry``, so the answer keeps its
place in the response stream. At the directory match (edge 3) the bank compares the lookup with every update in its
queue, including one captured with the lookup and every answered one whose answer has not yet reached the update port,
and answers RETRY for a match on a filling or evicting slot.

Fill
----

The fill port takes one beat of eight PPAs per cycle, and 128 beats make a segment. The encoder compares each lane with
its left neighbour for PPA plus one (modulo 2\ :sup:`32`), and lane 0 with lane 7 of the previous beat through a
one-cycle carry register. Each lane that does not continue a run starts an extent. A prefix sum over the start bits,
added to the running count, gives every new extent its index, and an extent's length is closed when the next start
arrives (or at offset 1024). The extents are packed into groups of eight, and each finished group is sent to its bank on
the 512-bit group bus with ``group_index``.

Each group is written into the extent SRAMs in the cycle that it arrives, in an SRAM cycle reserved for it ahead of time
(see `SRAM access schedule`_). No group is buffered, and at most one group closes per beat, so a segment of 64 extents
or fewer is taken in 128 cycles.

The first beat of a segment opens the fill in its bank with ``group_open_valid`` and the tag. The bank answers with
``group_open_ack`` once a victim slot holds the tag, or with ``group_open_ack`` and ``group_open_resident`` together if
the tag is already resident. The encoder reserves no SRAM cycle for a group before that answer. In the second case the
beats are consumed and dropped, and the status is RESIDENT. At the 65th extent the encoder sends ``group_abort``,
consumes the rest of the segment and reports INCOMPRESSIBLE, and the bank frees the slot. After the last group
(``group_last`` with ``group_count``), the bank writes both pivot words in a granted cycle, marks the slot valid and
clean, and raises ``group_done``. The status on ``fill_done_*`` follows.

The bank's fill unit has three stages with registers of their own. The opener compares the tag, retags the victim and
answers the open, the writer takes the groups into the slot, and the closer writes the pivots and marks the slot valid.
The top opens the next fill of a bank as soon as the bank has answered the previous open, so the bank answers it while
the previous fill still writes, and its groups can follow the previous fill's last group at once. A clean segment is
therefore taken in 128 cycles also directly after a segment of the same bank, when a victim is ready. ``group_done``
comes in fill order, and the top gives it to the older of its two fill records of that bank. An open of a segment that
the bank is still filling waits in the opener until that fill has ended. It is then answered resident, or, after an
abort, it retags a new victim and the segment is encoded again.

The bank takes an invalid slot as victim, else a clean one, in the order that the interface document gives (section Fill
port). A slot that is dirty, locked by an update, being filled, or waiting for the last beat of its write-back is never
a victim. ``fill_ready`` is registered, and the port has a two-beat skid buffer to hold the beats that arrive while a
fall of ``fill_ready`` reaches the sender. The top opens a fill without waiting for a victim, and the bank holds the
open until it has one. The encoder stalls at the segment's first group (or at its abort or its end, if that comes first)
until the open is answered, and ``fill_ready`` falls once the beats behind it have filled the encoder's stages and the
skid buffer. A segment that is already resident is answered at once and waits for no victim. The top leaves
``status_victim_ready`` unused.

The top records the segment being filled from the acceptance of its first beat until its fill status leaves. Lookups and
updates to that segment get RETRY in that window. A slot retagged for a fill gets no SRAM write until every lookup that
read the directory before the retag has passed its extent read, so such a lookup returns the old segment's data or MISS.

A fill must not cache map data older than an update. The requester orders them (interface document, section Fill port).
It reads segment S from DRAM only when every write-back of S is in DRAM and no update of S is unanswered, with every
update of S answered MISS or OVERFLOW written to DRAM, and it sends no update to S from that read until the first fill
beat of S is accepted. S may be resident and dirty at the read, which the requester cannot see, so a write-back of S
whose header is accepted after the read and before the first beat makes the data stale, and S is read again. An earlier
fill of the same bank that still waits for a victim can be given the slot of S after the bank has written S back, even
after the first beat of S, because the top opens the fill of S only once the bank has answered the earlier open. The
requester cannot see that wait, so while an earlier fill of the same bank has no status, it sends the first beat of S
only after that status, unless S was not resident at the read. The block adds a check of its own. An update queued in
its bank when the first fill beat of its segment is accepted is answered RETRY if the fill is open in the bank when the
update reaches the head of the queue. Otherwise it is applied to the segment as it then stands (APPLIED, OVERFLOW, or
MISS if the segment is not resident). Both outcomes are correct, because with at most one unanswered update per LPA no
fill can carry a newer PPA for the page. The requester's rule leaves no such update unanswered at the first beat in any
case.

Update
------

The top dispatches each update to a queue of four in its bank. The update port never waits for a bank. An update whose
segment is being filled, or whose bank has four updates without an answer driven on the update port, is answered RETRY
at once, so no bank can stall the updates of another. The top counts an update against its bank from dispatch until its
answer leaves the response arbiter. The bank keeps an answered update in its queue until the top reports on
``update_rsp_taken``, from a flop of the arbiter's pick, that the answer drives the update port. The answer can wait in
the arbiter while the other banks and the RETRY answers at once keep the port busy, and a lookup of the segment stays
RETRY meanwhile, so a requester never gets a lookup's MISS before the MISS of an update that it must write to DRAM. An
update of a segment that is being evicted after OVERFLOW waits in the queue behind the overflowing update and is
answered MISS once the last write-back beat has been accepted. The lookups and updates accepted at one edge are
dispatched together, so an update never reaches its bank ahead of a lookup accepted before it. ``update_req_ready``
therefore falls with ``lookup_req_ready`` when waits at dispatch have filled the port's buffer. The updates of one bank
that enter its queue are answered in acceptance order, while a RETRY answered at once can overtake older updates of its
bank. Updates of different banks can be answered in any order, each with its ``update_req_id``.

The update unit takes the head of its queue and searches for the segment through the lookup path, in granted SRAM
cycles. The slot is locked from this directory search until its last SRAM write and dirty mark. Victim choice and the
write-back reader skip a locked slot. Victim choice also skips the slot that a search matches in the same cycle, before
its lock is written. A write-back read that starts on that slot in the same cycle is allowed, because the update then
waits until the read has ended, as for a flush. A fill can therefore never take a clean slot while an update rewrites
it.

The unit applies the update rule of the interface document (section Update rule). It splits the extent into up to three
extents, extends a neighbour by one page, or deletes an extent that an extension has emptied. It then rewrites the
groups from the changed one to the last, moving later extents by -1 to +2 places with a carry or borrow between groups,
updates the extent count, and rewrites both pivot words. The slot becomes dirty and the answer is APPLIED. Lookups to
other segments go on between the update's granted cycles.

When the new count would exceed 64, the update is not applied. The slot is written back if it is dirty, then
invalidated, and the OVERFLOW answer follows the acceptance of the last write-back beat. If the slot is clean but the
last beats of an earlier flush are still waiting at the write-back port, the invalidation and the answer wait for them
as well. Otherwise the controller's DRAM write of the overflowed page could land before the older beats.

A retried update can overwrite a newer one unless the requester keeps order. The interface document therefore requires
at most one unanswered update for any LPA, and requires a retried update to be sent again before any newer update to
that LPA.

Write-back
----------

A bank writes back a dirty slot in three cases. It cleans one ahead of need when no slot can be a victim (a slot that is
locked, or whose last write-back beat has not been accepted, is none), so a victim is normally ready for the next
fill. A flush from the FLUSH register names one segment or all dirty slots. An overflowing update evicts its slot. A
cleaned or flushed slot stays resident, and an evicted slot is invalidated.

The bank raises ``writeback_request``, and the top's write-back port serves one bank at a time through
``writeback_ready``. A segment leaves as a header beat and then two extents a beat, which is at most 1 + 32 = 33 beats.
The reader needs one granted SRAM cycle for each group, and each group gives four beats. The top puts the bank index
into the header's segment[2:0] and returns ``writeback_done`` when the last beat has been accepted.

The dirty mark is cleared when the read of the segment ends, before a held update is applied. An update that reaches its
segment during the read is held in the queue until the read ends, and then applied, so the slot is dirty again and no
update is lost. The slot cannot be a victim until the last beat has been accepted at the port.

The write-back path is an AND-OR chain along the spine with one register stage for each bank column. A bank that is not
being served drives zero, so every cut of the spine carries one 128-bit bus instead of eight.

SRAM access schedule
--------------------

The SRAMs are single-ported. A lookup captured at the bank input at cycle ``t`` reads the pivot SRAMs at ``t + 2`` and
the extent SRAMs at ``t + 4``. A cycle without a lookup therefore leaves both SRAM cycles free, and the top gives each
free cycle to exactly one owner. In each cycle the top sends each bank at most one of a lookup, a grant of the bank's
own hold, or a fill group's reservation.

.. list-table:: Owners of an SRAM cycle
   :header-rows: 1

   * - owner
     - request
     - use
   * - lookup
     - dispatched at edge 1
     - pivot read at ``t + 2``, extent read at ``t + 4``
   * - bank (update, write-back read, pivot write of a fill)
     - ``lookup_hold`` at the bank output at ``t - 2``
     - the same cycles, when ``lookup_hold_grant`` is 1 at ``t``
   * - fill group
     - reservation at the dispatch stage, with no lookup captured at ``t``
     - captured with ``group_valid`` at ``t + 3``, written at ``t + 4`` from the input flops

The encoder raises a group's reservation as many cycles before the group reaches the extent SRAMs as a lookup takes from
dispatch to its extent read, so the group needs no buffer. When a fill reservation and a bank's hold meet, the fill gets
the cycle and the bank requests again. Fill reservations are never refused. A lookup that waits goes before the bank's
next hold but not before a fill group, so it waits at most nine cycles in a row (eight groups of one segment and one
hold).

The lookup stream stays in order. Each reservation that meets a lookup for the reserving bank at dispatch delays that
lookup and every lookup behind it by one cycle. The port still takes one lookup per cycle while its buffer has room, and
a stream of lookups that meets no reservation is answered in 11 cycles.

Ordering and collisions
-----------------------

The ordering point of each port is the edge that accepts its request. A lookup accepted in the same cycle as an update
to its segment, or later, is answered RETRY until the update's answer drives the update port, then with the update's
outcome, and never sees the PPA from before the update. A lookup accepted before the first fill beat of its segment that
waits at dispatch can reach its bank after the retag, and is then answered RETRY instead of MISS. A lookup accepted
before the update passes its extent read before the update's first SRAM write, because the update's own search runs
through the same pipeline behind it. The interface document (section Collisions) gives the outcome of every meeting on a
segment, slot, queue or SRAM cycle, and the RTL and the testbench follow that table.

Protocol models
~~~~~~~~~~~~~~~

The ordering rules are model-checked in Murphi by a message model of the slot states and a pipeline model that follows
one bank and the top's dispatch cycle by cycle (``make model``). Their sizes, checks, runs and the testbench cases drawn
from them are given in the document *Seafarer-L2PC protocol models*. Every rule below has a switch in its model, and
turning it off gives a counterexample (``make model-bad``).

.. list-table:: Rules that the models depend on
   :header-rows: 1

   * - model
     - rule
   * - message
     - at most one unanswered update for an LPA, and a retried update sent again before a newer one
   * - message
     - dirty cleared when the read of a written-back slot ends
   * - message
     - a written-back slot is no victim until its last beat is accepted
   * - message
     - a slot locked from an update's search to its dirty mark
   * - message
     - an OVERFLOW on a clean slot whose write-back is still in the port waits for the last beat
   * - message
     - no update of S unanswered at the requester's DRAM read for a fill of S, none sent until the first beat, and S
       read again after a write-back of S whose header follows the read
   * - pipeline
     - the bank input compares a lookup with the update captured at the same edge
   * - pipeline
     - the dispatch compares a lookup with the update in the dispatch register, unless the pending mark comes at the
       queue entry edge, as in the RTL
   * - pipeline
     - a hold that meets a fill reservation is not granted
   * - pipeline
     - a lookup that has waited for a hold goes before the next hold
   * - pipeline
     - the encoder reserves no group before ``group_open_ack``
   * - pipeline
     - victim choice skips the slot that an update's search matches in the same cycle, and a write-back read begun on it
       holds the update until the read ends
   * - pipeline
     - a lookup still waiting at dispatch when the first fill beat of its segment is accepted may be answered RETRY
       (in the RTL the bank gives it for the filling slot)

The models found the following, and the design follows them.

- An update that overflows while the last beats of a flush wait at the port finds a clean slot, since the flush cleared
  dirty at the end of its read. Invalidated at once, it would let the controller's DRAM write of the page land before
  the older beats, so the invalidation and the OVERFLOW answer wait for the last beat.
- Reading fill data after every earlier MISS is in DRAM is not enough, because an update still unanswered at the read
  can be answered MISS before the first beat. Nor is it enough when S is resident and dirty at the read, and a
  write-back of S and a fill of another segment of the bank then take its slot before the first beat. The requester
  rule of the fill port closes both.
- With that requester rule, no update of a segment is queued when its first fill beat is accepted, so the RETRY of a
  queued update whose segment fills is never reached by a requester that keeps the interface. The RTL keeps it.
- The dispatch compare with the update in the dispatch register is needed when a queued update's pending mark reaches
  the directory match one edge after the update enters the queue. The mark must come no later than that. In the RTL
  the mark is the queue entry itself, seen from the edge at which the update enters the queue, so the RTL has no such
  compare.
- The lock of an update's search is written at the edge after the search, so victim choice must also skip the slot
  that the search matches in the same cycle. The write-back reader need not, because an update whose slot is being
  read waits until the read ends.
- ``status_victim_ready`` can be 1 when the first beat is taken while an update locks the last clean slot before
  ``group_open`` reaches the bank. The encoder therefore reserves no group before ``group_open_ack``, and the first group
  write then comes four edges or more after the retag, after every lookup that matched the old tag has read its
  extents.
- A lookup that waits at dispatch while the first fill beat of its segment is accepted may be answered RETRY.
  Dispatching lookups and updates together removed the same case for updates.
- A refused hold is requested again only after its grant cycle, so each fill reservation that meets a hold costs the
  bank three cycles.

The models also fix details that the rest of this specification leaves open. Lookups and updates take the same number of
edges from the port to the bank input, and the filling record is set at the edge that accepts the first beat.
``group_open`` reaches the bank two edges after the first beat, or, when an earlier fill of the bank is still waiting
for its answer, two edges after the edge at which the top takes that answer. With it captured at the bank input at edge
``o``, the bank answers a resident tag with ``group_open_ack`` and ``group_open_resident`` from ``o + 2``, and otherwise
retags the victim at ``o + 2`` or later and drives ``group_open_ack`` from the edge after the retag. The pipeline model
retags at ``o + 1`` and answers from that edge. The bank raises ``lookup_hold`` only while it has more accesses waiting
than holds outstanding, and a grant goes first to a fill's pivot write, then to the update unit, then to the write-back
reader. An update's answer reaches the update port three edges or more after the bank gives it, and the bank keeps the
update in its queue until the edge after it captures ``update_rsp_taken``, which the top raises at the edge that starts
driving the answer. The pipeline model drives the answer three edges after the bank and frees the entry at the bank's
answer, and it has one fill at a time. The directory match answers RETRY for a lookup that matches a filling or evicting
slot, so a lookup accepted before the first fill beat of its segment gets MISS before the retag and RETRY after it, and
one accepted at that beat's edge or later gets RETRY from the top's compare.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - func period
     - shift period
     - logic
   * - core
     - ``core_clk``
     - 1.0 ns
     - 10 ns
     - banks, encoder, crossbar, lookup, update, fill and write-back ports
   * - fabric
     - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave and the fabric registers

The two clocks are asynchronous. Signals between them pass two-stage synchronizers, and data crosses inside request and
acknowledge handshakes. The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and ``test_mode`` are held at 0
by case analysis, and in ``shift`` both are held at 1.

``core_rst_n`` and ``hresetn`` are asserted asynchronously. Each enters a reset synchronizer of two stages with
asynchronous clear, followed by two plain flops, and every synchronous reset input and clock-gate override of the domain
comes from the second plain flop. The synchronizer's output falls as soon as the reset is asserted, at any point of the
cycle. Fed straight to synchronous reset inputs, it would violate their setup and hold, and flops of one domain could
enter reset in different cycles or go metastable. Each bank takes its ``core_rst_n`` into a reset synchronizer of its
own of the same kind. The top drives that input low at once with its own reset input, through its synchronizer's last
stage, so that the banks are in reset from power-up on although the plain flops start unknown, and raises it from a bank
reset register one edge after the top's logic has left reset. The bank's logic leaves reset four edges later, and the
top's ready outputs rise two edges after that. No flop other than the synchronizer stages has an asynchronous reset,
since no ASAP7 scan flop has one, with one exception in the AHB slave. The flops that drive ``ahb_hreadyout`` and
``ahb_hresp`` are cleared by ``hresetn`` at once as well as by the fabric reset, so that the slave takes no address
phase and ends no data phase in the two to three edges before its logic enters reset. Their D input is 0 throughout the
fabric reset, which is in force before ``hresetn`` can rise (its minimum low time is longer than the three edges of
delay) and lasts four to five edges after, so the asynchronous release cannot make them metastable. The slave leaves
reset in its ERROR_FIRST state, which gives the ERROR response that the interface document describes. The clock-gate
wrapper opens its clock while the reset is asserted, so that every gated flop with a reset value sees the reset. The
gates of the held register request fields and of the core's register read data stay closed in reset, because those flops
have no reset value and the other domain may still be reading them.

The minimum reset lengths are those of the interface document, and they include the delay of the two plain flops.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - depth to clear
   * - ``core_rst_n``
     - 32 ``core_clk`` and 8 ``hclk`` cycles
     - 4 core edges of synchronizer and flops, in the top and in each bank at once, and 3 ``hclk`` edges for the core
       reset state to reach the fabric side
   * - ``hresetn``
     - 8 ``hclk`` and 32 ``core_clk`` cycles
     - 4 ``hclk`` edges of synchronizer and flops, and 3 core edges for the register request crossing

The deepest path of the core reset is 4 core edges against 32 cycles, and the fabric reset needs 4 ``hclk`` edges
against 8 cycles, so both lengths leave more than their own depth in reserve. A reset of one domain alone behaves as the
interface document states (sections Core reset alone and Fabric reset alone). A register request that has crossed before
a reset completes in the core, and the handshake flops are arranged so that a reset of either side never creates a
request or an acknowledge.

Floorplan
---------

The die holds two rows of four banks on either side of a spine that runs from west to east. The spine holds the
crossbar, the encoder, the write-back chain, the AHB slave and the clock-domain crossings. A north strip holds the
lookup and update port flops under their pins, and a south strip holds the AHB and test port buffers. The fill and
write-back pins are on the west edge at the spine's end, with their flops next to them. Banks 0 to 3 form the north row
and banks 4 to 7 the south row, both numbered from west to east, so banks ``b`` and ``b + 4`` share a column.

::

   +-------------------------------------------------------------+
   |  north strip: lookup flops and pins, update flops and pins  |
   |  +---------+    +---------+    +---------+    +---------+   |
   |  | bank 0  |    | bank 1  |    | bank 2  |    | bank 3  |   |
   |  |   R0    | 12 |   R0    | 12 |   R0    | 12 |   R0    |   |
   |  +--pins---+    +--pins---+    +--pins---+    +--pins---+   |
   |  spine: fill port and encoder, crossbar, write-back chain,  |
   |         AHB slave, crossings                                |
   |  +--pins---+    +--pins---+    +--pins---+    +--pins---+   |
   |  |   MX    |    |   MX    |    |   MX    |    |   MX    |   |
   |  | bank 4  |    | bank 5  |    | bank 6  |    | bank 7  |   |
   |  +---------+    +---------+    +---------+    +---------+   |
   |  south strip: AHB, hclk, hresetn, scan and test pins        |
   +-------------------------------------------------------------+
   fill, write-back, core_clk and core_rst_n pins: west edge, at the spine

The placement keeps this plan by fences and blockages. The lookup and update port logic is fenced into the north
strip, the fill and write-back port logic into the spine's west end (25 µm), and the AHB slave with the registers of
both domains and their crossings into a block of the spine, 20 µm high and as wide as its cells need at a density of
0.45, at the mouth of the middle south channel that leads to the AHB pins and below the bank clock trunk. The fences
bind global placement only: the placement stage lifts them once global placement has placed their cells, since the
detailed placer packs a fence's cells against the fence's sides, and legalization then moves each cell only as far as
overlaps need. Each cell keeps the name of its fence as a property, by which the clock tree finds the north port
flops (run record ``top_fence_legalization``). The channels between the banks hold only their rows' endcaps. During global placement their rows are filled with fixed decap and
filler cells, taken out afterwards, so that the placer spreads the spine's logic instead of piling the channels' share
at their mouths (run record ``top_place_channels``); the placement stage moves any cell still left in a channel to its
end at the spine, and blocks the channel for every later legalization. Without this the register block was drawn into
the south channels, and its event counters' carry logic, stretched along the channel, missed setup by 107 ps after
detailed routing (run record ``top_route_fourth``). Since no repeater stands in a channel, a net that crosses a bank
row runs its whole length there or over the banks on M7; the top's global routes are resistance-aware, so that the
nets of least slack take the layers of least resistance (run record ``top_route_resistance_aware``).

Bank outline
~~~~~~~~~~~~

The bank's core was sized from its synthesized cell area, with the scan flops already swapped in, and its macro area,
at the start utilization of 52% and an aspect of 1.54 (height over width). The width is rounded up to 0.432 µm and the
height to four rows (1.08 µm), and a margin of 1.08 µm surrounds the core. The plan's figures gave the first estimate.
The first bank run measured the outline at the plan's 32 slots, and the bank synthesized from the frozen RTL (see `RTL
freeze`_) fixed the outline that the top uses. The flow keeps that core of 108.000 × 166.320 µm (the bank's flow
settings) through later RTL changes, because the top's outline is built from it, and the floorplan prints the core that
52% would give. The bank of the RTL after the changes listed under `RTL freeze`_ synthesizes to 25,822 cells
(3,644 µm² after the scan swap), which fills the frozen core to 52.3%, where 52% would give 108.432 × 167.400 µm
(measured in the synthesis and floorplan of make's build of 9406f20).

.. list-table:: Bank area
   :header-rows: 1

   * - item
     - plan, 32 slots
     - first bank run, 32 slots
     - frozen RTL, 16 slots
   * - standard cells
     - 22,000 × 0.13 µm² = 2,860 µm²
     - 29,364 cells, 4,148 µm²
     - 24,877 cells, 3,532 µm²
   * - SRAMs (4 × 16.72 × 84.0 µm, 2 × 6.08 × 11.2 µm)
     - 5,754 µm²
     - 5,754 µm²
     - 5,754 µm²
   * - core at 52%
     - 16,566 µm²
     - 19,042 µm²
     - 17,858 µm²
   * - core at aspect 1.54, rounded
     - 103.7 × 159.8 µm
     - 111.456 × 171.720 µm (51.7%)
     - 108.000 × 166.320 µm (51.7%)
   * - bank outline with margins
     - about 104 × 160 µm
     - 113.616 × 173.880 µm
     - 110.160 × 168.480 µm

At 32 slots the bank came out a third larger in cells than planned, and its outline 9% wider and taller. The macros are
two thirds of the occupied area at the plan's count and 58% at the measured one, so the outline grows more slowly than
the cell count. At 16 slots the outline is 6% wider and 5% taller than the plan's. The core width is never less than 4 ×
16.72 + 2 × 12 = 90.9 µm, which keeps at least 12 µm for each column of extent compare logic.

The extent SRAMs set the bank's shape. They stand along the outer edge in two pairs. In each pair the west SRAM is
placed MY and the east one R0, so that their pins (all on one edge, on M4) face each other across the compare logic, and
the two middle SRAMs stand back to back. The SRAMs take 66.9 µm of the 108.0 µm core width, so each pair's gap is 20.6
µm. Their 84 µm height leaves 83.4 µm between the SRAMs and the crossbar pins. The two pivot SRAMs face each other in
the middle of the bank, 8 µm below the extent SRAMs and 10 µm apart, and the directory and pipeline control fill the
rest. Along every SRAM pin edge, a band 4 µm wide, 1 µm from the macro, is kept at 50% density, which leaves room for
about five hold buffers at each SRAM input.

The crossbar pins are all on the bank's south edge, on M3 and M5 in turn, with ``core_clk`` in the middle between the
reset, scan and test pins. The write-back port and the lower half of the group data lie in the west half, and the upper
half of the group data, the fill controls, the lookup, update, control and status ports in the east half. There are 673
inputs (the 512-bit group bus is most of them) and 182 outputs, 855 signal pins in all. In the floorplan of make's build
of 9406f20 they stand 0.128 µm apart in the west half and 0.110 µm apart in the east half, so each layer carries a pin
every 0.22 to 0.26 µm, about five M5 or six M3 tracks apart.

Die outline
~~~~~~~~~~~

The top's die follows from the bank's outline, the strips, the spine and the channels, and was fixed from the bank
synthesized at RTL freeze. The strips and the spine are rounded up to whole rows of 0.27 µm (10.26, 6.21 and 50.22
µm). Each bank's origin stands on a step of 0.432 µm, the common multiple of the M3 (0.036 µm), M5 (0.048 µm) and site
(0.054 µm) pitches, because the bank's pins stand on its own M3 and M5 tracks and must meet the top's: with the
channels at an even number of sites (11.988 µm), three of the four bank columns stood off the top's M5 tracks and one
bank pin had no access point in detailed routing. The bank's width is 255 steps, so the channels are rounded down to
27 steps (11.664 µm) and the first bank stands 3 steps (1.296 µm) from the west edge, with the same margin at the east
edge.

.. list-table:: Die outline
   :header-rows: 1

   * - direction
     - calculation
     - plan, 32 slots
     - frozen RTL, 16 slots
   * - width
     - 4 banks + 3 channels + margins
     - 4 × 104 + 3 × 12 = 452 µm
     - 4 × 110.160 + 3 × 11.664 + 2 × 1.296 = 478.224 µm
   * - height
     - 2 banks + spine + north strip + south strip
     - 2 × 160 + 50 + 10 + 6 = 386 µm
     - 2 × 168.480 + 50.22 + 10.26 + 6.21 = 403.650 µm
   * - area
     - width × height
     - 0.174 mm²
     - 0.193 mm² (193,035 µm²)
   * - aspect
     - width / height
     - 1.17
     - 1.18 (limit 1.3)

At the 32-slot outline of the first bank run, the die would have been 490.5 × 414.5 µm (aspect 1.18). The channels
between the banks of a row are 12 µm at most, as the requirements allow. The west edge carries its pins at the spine's
end.

The spine's 50 µm are set by routing, not by cells. The top's own logic synthesizes to 25,571 cells (4,327 µm²),
about a fifth of the spine's 24,000 µm². The spine offers 50 / 0.048 = 1,041 tracks on M4 and 50 / 0.064 = 781 on M6,
1,822 horizontal tracks in all. The cut beside the west end carries the group bus (about 560 wires with its controls),
one write-back bus (131), the lookup and update buses to the banks and the per-bank controls, about 900 wires. That is
about half of the tracks, an estimate until the top's global route reports its congestion. A central write-back
multiplexer at the west end would have added six more 128-bit buses at that cut, which is why the write-back path is a
chain.

The north row is placed R0 and the south row MX, so the crossbar pins of every bank face the spine and each path from
the spine to a bank crosses the same distance. Top-level wires between the strips and the spine cross the banks on M7,
which the banks leave free. A bank is 109.7 / 0.064 = 1,714 M7 tracks wide, the top's M7 supply straps take about 11% of
them, and about 150 lookup and update wires cross the north row.

Top pins
~~~~~~~~

.. list-table:: Top pins by edge
   :header-rows: 1

   * - edge
     - ports
     - place
     - layers
     - signal pins
   * - north
     - lookup (69)
     - 25% to 49% of the width from the west
     - M5
     - 69
   * - north
     - update (77)
     - 51% to 75% of the width
     - M5
     - 77
   * - west
     - fill (313)
     - upper half of the spine's end
     - M4, M6
     - 313
   * - west
     - write-back (132)
     - lower half of the spine's end
     - M4, M6
     - 132
   * - west
     - ``core_clk``, ``core_rst_n``
     - middle of the spine's end
     - M6
     - 2
   * - south
     - AHB-Lite (93)
     - 30% to 55% of the width
     - M5
     - 93
   * - south
     - ``hclk``, ``hresetn``
     - 56% to 60% of the width
     - M5
     - 2
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 62% to 80% of the width
     - M5
     - 42

In the top run the 313 fill pins take 23.1 µm of the west edge, 0.074 µm apart on M4 and M6 in turn, so each layer
carries a pin every 0.148 µm, three M4 or two M6 tracks apart. That is the densest pin row of the block, and it is why
the fill flops sit at the spine's west end next to their pins.

Port budgets
------------

Top ports
~~~~~~~~~

The requirements give the delay outside each port. The share left inside is the period less that delay and the 30 ps
setup uncertainty, counted from the mean clock arrival at the port registers.

.. list-table:: Budgets inside the top's ports
   :header-rows: 1

   * - interface
     - edge
     - outside delay
     - inside share
   * - lookup
     - north
     - 650 ps
     - 1,000 - 650 - 30 = 320 ps
   * - update
     - north
     - 400 ps
     - 1,000 - 400 - 30 = 570 ps
   * - fill, write-back
     - west
     - 450 ps
     - 1,000 - 450 - 30 = 520 ps
   * - AHB-Lite
     - south
     - 1,250 ps
     - 2,500 - 1,250 - 30 = 1,220 ps
   * - scan (shift mode)
     - south
     - 2,500 ps (25%)
     - 10,000 - 2,500 - 30 = 7,470 ps

The lookup port is the tight one. Its 320 ps must hold one buffer, the wire and the flop's setup on the way in, and the
flop's clock-to-output, a buffer and the wire on the way out. The lookup and update flops therefore sit in the north
strip within about 10 µm of their pins, and their clock arrival is kept near the mean of the tree. The AHB flops sit in
the spine, about 175 µm from the south pins across the south row, which the 1,220 ps share covers.

The top's first placement (ideal clocks) confirms that the lookup port is the binding one. All four of its failing setup
endpoints are there. ``lookup_req_valid`` reaches the ready flops of both request ports through a 128 ps input wire and
six gates, and misses by 126 ps (``update_req_ready``) and 106 ps (``lookup_req_ready``). It misses the port's clock
gate by 21 ps, and ``lookup_req_ready`` misses its output budget by 18 ps. Of the 296 ps left after the flop's setup,
the wire from the pin and its buffer took 212 ps, so the ready logic and its flops must sit beside the lookup pins in
the north strip.

Bank ports
~~~~~~~~~~

Every bank input and output is registered at the bank edge, so each path between the top and a bank is one
register-to-register path of one cycle, split between the levels at the bank pin. The bank keeps a fixed share of the
cycle on its side of each pin, and the top gets the period less that share and the setup uncertainty. Because the rows
are mirrored, the distance across the spine is the same for every bank, and the budgets are set by the banks whose pins
lie farthest along the spine from the registers that talk to them. A budget that holds there holds in all eight
placements.

.. list-table:: Bank port budgets
   :header-rows: 1

   * - mode
     - period
     - bank's share
     - uncertainty
     - top's budget to each bank pin
   * - func
     - 1,000 ps
     - 350 ps
     - 30 ps
     - 1,000 - 350 - 30 = 620 ps
   * - shift
     - 10 ns
     - 7,470 ps
     - 30 ps
     - 2,500 ps (25% of the period, as at the top's ports)

The bank's timing therefore carries an input and output delay of 620 ps (minimum 0) on every port except ``core_clk``,
counted from the mean clock arrival at the bank's registers, with the top's port driver and load (``BUFx4_ASAP7_75t_L``,
10 fF). The minimum of 0 means that neither side changes a signal before the clock edge, so each level repairs its own
hold.

The bank's share is the same in every copy, since its pins, port registers and clock tree do not change with placement.
At the slow corner (SS, 0.63 V, 100 °C, LVT, 5% OCV) an input needs a buffer, up to about 100 µm of wire and the
register's setup, about 110 ps. An output needs the register's clock-to-output (about 110 ps for SDFHx1 into 10 fF), a
buffer and the wire, about 150 ps. That leaves about 200 ps of the 350 ps for a port register that sits away from its
pin, as the group data registers do when they lean toward the extent SRAMs.

Only the top's side changes with placement, so the 620 ps are sized for the worst copy. The longest route runs from the
west end of the spine (the encoder and write-back registers) to the group pins of the two eastmost banks. On the plan's
452 µm die that is about 430 µm. On the 477 µm die of the top run, the upper group data and fill controls of banks 3 and
7 end about 456 µm from the west edge, so the route is about 480 µm with the crossing of the spine. A repeated route on
M5 to M7 takes 50 to 60 ps per 100 µm at the slow corner, depending on the repeater size.

.. list-table:: Top's side of the longest bank input path (estimate)
   :header-rows: 1

   * - part
     - plan's die
     - top run's die
   * - launching register
     - 80 ps
     - 80 ps
   * - bank-valid gating
     - 30 ps
     - 30 ps
   * - repeated route
     - 430 µm, 260 ps
     - 480 µm, 290 ps
   * - skew between top and bank registers
     - 40 ps
     - 40 ps
   * - 5% OCV
     - 20 ps
     - 20 ps
   * - total, against 620 ps
     - 430 ps (190 ps to spare)
     - 460 ps (160 ps to spare)

Responses travel at most about 250 µm from a bank to the response merge and write-back chain registers in the spine, and
need about 290 ps. The split does not change the lookup latency, since each crossing between the levels (edges 1 to 2
and 8 to 9) is already a whole cycle. Flat timing of the top with the bank netlists shows whether every copy meets its
620 ps.

Power
-----

The requirements set 3 mW for each 256 × 128 SRAM and 0.5 mW for each 32 × 46 SRAM, which is 4 × 3 + 2 × 0.5 = 13 mW a
bank and 104 mW for the eight banks. For the grid, the logic is planned at 1.5 µW a cell at 1 GHz, until the workload
run on the final netlist gives its activity.

.. list-table:: Planned power (estimate)
   :header-rows: 1

   * - part
     - plan's cell count, 32 slots
     - power grid stages, 16 slots
   * - one bank
     - 22,000 × 1.5 µW + 13 mW = 46 mW
     - 53.2 mW
   * - top's own logic
     - 17,000 × 1.5 µW = 25.5 mW
     - 53.3 mW
   * - block
     - 394 mW, 562 mA at 0.7 V, 2.3 W/mm²
     - 479 mW, 684 mA at 0.7 V, 2.5 W/mm²

The power grid stage of each level counts every instance, taps included, at 1.5 µW, so its figure is on the safe side.

Grid
~~~~

.. list-table:: Power grid by layer
   :header-rows: 1

   * - level
     - layer
     - direction
     - job
   * - bank
     - M1, M2
     - horizontal
     - standard-cell rails
   * - bank
     - M5
     - vertical
     - straps 0.12 µm wide over the whole core, joining the rails, and straps of their own over each SRAM, joining its
       M4 supply stripes
   * - bank
     - M6
     - horizontal
     - straps 0.288 µm wide, which are the bank's supply pins
   * - top
     - M1, M2, M5, M6
     - as in the bank
     - rails and straps at a 10.8 µm pitch in the spine, strips and channels
   * - top
     - M7
     - vertical
     - straps 0.544 µm wide at a 10.8 µm pitch over the spine, strips and channels, and at a 5.4 µm pitch over each
       bank, joined to its M6 pins
   * - top
     - M8, M9
     - horizontal, vertical
     - mesh of 1.6 µm straps at a 10 µm pitch, fed from the bumps

IR drop
~~~~~~~

The static drop limit of 3% on each rail is split as 1% inside a bank and 2% at the top. The two drops add because they
lie in series on every supply path. Current to a cell in a bank flows from a bump through the M9 and M8 mesh and the M7
straps to the bank's M6 pins, and only then through the bank's own M6, M5 and rails. The top's analysis sees a bank as a
load on its pins, and the bank's analysis takes its pins as ideal sources, so the worst cell sees the top's drop at its
bank's pins plus the bank's own drop. At the typical supply of 0.7 V the shares are 14 mV and 7 mV.

The bank's strap pitch is the widest whose drop stays within half of the bank's 7 mV, which leaves the other half for
the M6 straps and the vias. A strap or rail fed at both ends with a uniform load drops ``i × r × L² / 8``, where ``i``
is the current per µm of its length and ``L`` the distance between the straps that feed it. The M5 strap (3.9 Ω/µm at
0.12 µm) carries the current of a column as wide as the pitch, and the rail (27.9 Ω/µm) that of one row of 0.27 µm. In
the bank run at 16 slots the power grid stage found 53.2 mW over 17,775 µm², 4.27 µA/µm² (4.56 µA/µm² in the first bank
run at 32 slots).

.. list-table:: Bank strap pitch at 4.27 µA/µm² (bank run, 16 slots)
   :header-rows: 1

   * - M5 and M6 pitch
     - M5 strap drop
     - rail drop
     - total, against 3.5 mV
   * - 16.2 µm
     - 8.8 mV
     - 1.1 mV
     - 9.8 mV
   * - 10.8 µm
     - 2.6 mV
     - 0.5 mV
     - 3.1 mV

The bank's grid therefore uses a 10.8 µm pitch on M5 and M6. At the plan's 4.0 µA/µm² the same pitch gave 2.8 mV.

The banks draw nearly all of the current (286 of the 293 mW in the first top run), so the top's drop is the path
from the bumps to the banks' M6 pins. The bumps stand 50 µm apart on each rail's M9 straps, in rows 25 µm apart that
alternate between the rails, so that each rail has a row within 15 µm of one die edge and 40 µm of the other; each is
given to sign-off as three points along its strap under a 16 µm pad (``scripts/bump_sources.py`` writes the list). With
the M8 and M9 mesh at a 40 µm pitch and one M7 pitch of 10.8 µm everywhere, the first routed top dropped 35 mV (VDD)
and 41 mV (VSS) at its banks, against the 14 mV share. Sign-off's solver on the placed top, with that run's power,
gave these drops at the worst bank (run ``top_power_grid``):

.. list-table:: Top grid against the drop at the worst bank (VDD)
   :header-rows: 1

   * - M8 and M9 pitch
     - M7 pitch over the banks
     - drop
   * - 40 µm
     - 10.8 µm
     - 35.0 mV
   * - 20 µm
     - 10.8 µm
     - 22.7 mV
   * - 10 µm
     - 10.8 µm
     - 17.5 mV
   * - 10 µm
     - 5.4 µm
     - 10.3 mV

The grid uses a 10 µm mesh and 5.4 µm M7 straps over the banks, which M7's light signal use allows. With the
alternating bump rows the placed top dropped 10.9 mV (1.56%, VDD) and 10.3 mV (1.47%, VSS). The solver puts a
bank's current at the middle of each of its M6 pin straps, so the last few µm of those straps count in the top's drop
although the bank's cells draw along their whole length.

Clock plan
----------

``core_clk`` enters at the west end of the spine and runs east along the spine as a trunk. It feeds the eight bank clock
pins, which face the spine in the middle of each bank's crossbar edge, and the top's own registers. The top's tree
allows for the bank's insertion delay from its timing view, so top flops that talk to a bank are clocked close to the
bank's flops. The port registers at the north and west edges stay near the mean clock arrival. ``hclk`` enters from the
south and serves only the AHB region of the spine.

The top's tree stage relays each tree net whose loads' centre lies more than 25 µm from its driver through a buffer of
the same size at that centre, so that no long wire drives a cluster. Wire delay does not shrink at the fast corner as
buffer delay does, while the tree is balanced at the slow corner: the fill flops' 16 leaf buffers hung on a buffer
77 µm away, and at the fast corner the fill flops were clocked 74 ps after the register from whose arrival the SDC
times the ports (58 ps with the relay). Every input port therefore takes hold delay in front of its flop. The top's
hold repair uses the HB4xp67 delay cell first and BUFx2 for what a whole delay cell cannot mend within the setup
slack: with BUFx2 alone it put 8,370 buffers into the top, about 2,000 of them at the west pin edge, where global
routing overflowed (run ``top_west_edge_hold``). The bank keeps BUFx2 alone.

Inside a bank, the SRAM clock pins are clocked early by a planned offset of 30 ps. Every SRAM input needs 50 ps of hold,
plus the 8 ps hold uncertainty. At the fast corner an LVT scan flop switches its output about 30 ps after its clock, so
with the SRAM clocked together with its flops each input would need about 30 ps of added delay, three or four buffers.
Clocking the SRAMs 30 ps early removes most of them. The read paths from the SRAM outputs gain the same 30 ps, which
matters because the SRAMs' clock-to-output of 218 ps (240 ps with the 10% derate of a typical-only view) starts the
pivot and extent compare stages. The address and write paths into the SRAMs lose the 30 ps, and they come straight from
flops with most of the cycle to spare.

The clock tree stage therefore builds the bank's register tree with the SRAM clock pins held out of it, takes the mean
register arrival at the slow corner, and hangs each SRAM on a tree net whose arrival is 30 ps earlier, with delay
buffers where needed. In the bank run at 16 slots the registers' mean arrival was 292.5 ps and the SRAM target 262.5 ps.
The extent SRAMs arrived at 254.8 to 259.0 ps (34 to 38 ps ahead of the registers, one delay buffer each) and the pivot
SRAMs at 270.4 and 271.8 ps (21 and 22 ps ahead, four delay buffers each). After the tree and its repair the bank had no
failing endpoint. Its setup and hold slack were +8.8 ps and +16.2 ps at the slow corner and +192.6 ps and +9.9 ps at the
fast corner, with propagated clocks and estimated wires. In a first attempt the extent SRAMs were hung on nets that
arrived up to 203 ps after their registers, and hold repair started from -213 ps at an SRAM input.

Scan
----

Every flop is on a scan chain except those inside the synchronizer and reset-synchronizer wrappers and the AHB slave's
two flops with asynchronous clear. Chains stay in one clock domain and are stitched in placement order. Clock gates use
the ICG cell with its test enable on ``scan_en``. Shift runs at 100 MHz in both domains.

.. list-table:: Scan chains at the top
   :header-rows: 1

   * - chains
     - domain
     - flops
   * - 2b and 2b+1
     - core
     - bank ``b`` (``scan_in[1:0]`` and ``scan_out[1:0]`` of ``u_bank``\ b)
   * - 16, 17, 18
     - core
     - the top's own core-domain flops
   * - 19
     - fabric
     - the AHB slave and the fabric registers

ASAP7's scan flops (SDFH) have only an inverted output (QN), so each flop inverts the data that it passes on. A bit
shifted through ``n`` flops leaves the chain inverted when ``n`` is odd, and a pattern or an expected value must be
inverted for every flop between it and the chain's end.

In the bank run at 16 slots the bank's 4,009 flops form two chains of 2,004 and 2,005 flops. A full load of the longest
chain then takes 2,005 shift cycles, 20.1 µs at 100 MHz. In the top's first placement, with 7,903 flops of its own,
chains 16 to 18 held 2,592, 2,593 and 2,593 flops and chain 19 held 107. A full load of the block's longest chain
therefore takes 2,593 shift cycles, 25.9 µs.

Sizing parameter
----------------

``SLOTS`` is the number of directory slots in a bank, a parameter of ``l2pc_bank``. The architecture accepts 16 to 32.
The plan used 32, and the design uses 16. The top sets no override, so every bank has the same value. The directory
grows with ``SLOTS`` in tags, state and the parallel tag compare, and it moves the bank's cell count most. The bank was
synthesized by the flow at three sizes.

.. list-table:: Bank synthesis by slot count
   :header-rows: 1

   * - ``SLOTS``
     - cells
     - flops
     - SLVT share
     - cell and macro area before the scan swap
     - resident segments (pages)
   * - 32
     - 29,742
     - 4,594
     - 13.2%
     - 9,480 µm²
     - 256 (262,144)
   * - 24
     - 27,145
     - 4,306
     - 16.3%
     - 9,158 µm²
     - 192 (196,608)
   * - 16
     - 24,171
     - 4,009
     - 13.5%
     - 8,777 µm²
     - 128 (131,072)

Each step of eight slots costs about 2,600 to 2,900 cells and 290 to 300 flops. 16 slots come nearest the planned 22,000
cells, and the bank was set to 16. The cost is half the resident coverage of the plan, 128 segments of 1,024 pages. The
SRAMs keep their size, so at 16 slots the upper half of each is unused.

RTL freeze
----------

The RTL was frozen at commit 4fe1519 (the bank's own units had last changed at 8db634f). Its synthesized bank of 24,877
cells and 3,532 µm² set the outline at the start utilization of 52%, and with it the die. The outline stays fixed
through the changes listed below (see `Bank outline`_ for the bank's utilization now).

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - derivation
     - value
   * - bank core
     - (3,532 + 5,754) µm² / 0.52 at aspect 1.54, width to 0.432 µm, height to 1.08 µm
     - 108.000 × 166.320 µm, 51.7% utilized
   * - bank outline
     - core + 1.08 µm on each side
     - 110.160 × 168.480 µm
   * - die width
     - 4 × 110.160 + 3 × 11.664 + 2 × 1.296 (channels and margins on the 0.432 µm step of `Die outline`_)
     - 478.224 µm
   * - die height
     - 2 × 168.480 + 50.22 + 10.26 + 6.21
     - 403.650 µm
   * - die area and aspect
     - width × height, width / height
     - 193,035 µm², 1.18

`Bank outline`_ and `Die outline`_ give the steps. A later change to the RTL needs a reason from a run report, a row of
the design review table or a failing test, and is listed below with that reason.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 6fde356
     - The banks' reset input (``bank_reset_input_n``) is the bank reset register ANDed with the core reset
       synchronizer's last stage, which the synchronizer now brings out as ``reset_n_early``, so that it falls at once
       with ``core_rst_n`` and rises as before. The top's registers and the reset timing of the banks are otherwise
       unchanged.
     - Gate-level simulation of the synthesized top (whole sign-off run of the top after the fourth bank build) failed
       in every run at the first clock edge on the bank arbiter's assertion that no group write meets an extent
       enable: the chain from ``core_rst_n`` to the banks' reset registers passes four plain registers that start
       unknown, so the banks ran their first cycles out of reset from a random state.
   * - 6fde356, withdrawn at f21aaab
     - The bank arbiter's assertions were to be checked only while the bank's reset input is high as well as its reset
       register, since that register still starts unknown at the first edge. The bank's RTL is back at 4fe1519.
     - Any edit of the bank's RTL, even of assertions alone, which synthesis drops, changes the synthesized netlist:
       24,962 cells with a new arbiter port, 24,813 with the assertions moved to the bank's top module, against 24,877
       at the freeze. The bank of 24,962 cells did not route: detailed routing stalled at 12,500 to 8,700 markers over
       three to nine passes in two runs, where the frozen netlist had routed to none. The frozen bank stands, and gate
       simulation of the top stays open (see the open items).
   * - 5b0fb84, rewritten at 19f79d3
     - Each of the bank arbiter's assertions checks only while the bank's reset input (``core_rst_n``, reached by its
       upward name ``l2pc_bank.core_rst_n``) is high, as well as the bank's reset register released. The synthesized
       code is unchanged: the condition stands in the assertions, which synthesis drops, and no other line moves. At
       5b0fb84 the condition was written into the ``if`` under ```ifndef SYNTHESIS``, which the bank's whole sign-off
       run failed (design: one tool reads other code than another).
     - The same failing gate-level simulation of the top as above. With the RTL of this change the bank synthesizes to
       the frozen netlist byte for byte (checksum b63976bed868f1b997970d766aa3cc55, 24,877 cells), so the signed-off
       layout stands; the top's gate-level simulation on the synthesized top then passed all twelve runs from three
       random starts and from all ones (``signoff run signoff/l2pc_top.toml --only gatesim``).
   * - 9218b5b
     - The core register block's read data is loaded only when a request is performed, no longer at every edge of a core
       reset, so it holds the answered value through a core reset.
     - The reset_core run's case of a core reset from 4 to 12 ns after a LOOKUPS read is taken: the fabric side took the
       read data while the cleared counters were being loaded into it, and the read was answered OKAY with values that
       the counter never held, or with 0.
   * - 14fd929
     - The AHB slave's ``ahb_hreadyout`` and ``ahb_hresp`` flops are also cleared by ``hresetn`` at once, the slave
       takes an address phase only while its ready flop is 1, and it leaves a fabric reset with one ERROR response.
     - The reset_fabric run's case of single transfers of a master that is not reset, ``hresetn`` falling between two of
       their edges: ``ahb_hreadyout`` stayed 1 until the fabric reset arrived, so a SCRATCH read was answered OKAY with
       the value from before the reset, and a SCRATCH write was acknowledged and then lost.
   * - b50b146
     - The bank keeps an answered update in its queue, and lookups of its segment at RETRY, until the top reports on the
       new bank input ``update_rsp_taken`` that the answer drives the update port.
     - The collisions run's case of lookups of a page behind its update's answer, with the update response port busy: a
       lookup of the page of an update that was answered MISS got MISS while the update's own MISS still waited in the
       top's response arbiter, and the requester would have read the PPA from before the update.
   * - b50b146
     - The bank's fill unit is split into opener, writer and closer stages, and the top opens a fill once the bank has
       answered the previous open of that bank instead of once that fill is done. An open of a segment that the bank
       still fills waits until that fill has ended.
     - The fill_limits run's case of two segments of bank 2 back to back, with victims ready: the second segment was
       accepted over 131 to 146 cycles instead of 128, because its open waited until the first fill had written its
       pivots.
   * - b50b146
     - Each bank takes ``core_rst_n`` into a reset synchronizer of its own (``l2pc_reset_sync``), the top opens its
       ports four edges later to match, and the bank arbiter's assertions wait for that synchronizer's last stage
       instead of the reset pin.
     - A reading of the RTL against the bank's constraints, design description and the top's crossing waiver, which took
       the pin as synchronous: the banks' reset input fell at once, without a clock, into one plain flop in each bank
       whose output fed the bank's synchronous resets. No simulation shows the fault, since an RTL simulation has no
       setup or hold time; the sign-off's design and crossing checks judge the new structure.

Implementation
--------------

Each level is built by the project's own Yosys and OpenROAD Tcl, one script for each stage, and each stage saves a
checkpoint in the level's build folder. Make runs the stages in order and reruns a stage only when the content of its
inputs changes. The bank is built first. The top reads the bank's abstract (its LEF and its Liberty at the slow and fast
corners) and places the eight copies as macros.

Synthesis maps for 1,000 ps at the slow corner with LVT, RVT and SLVT cells, and SLVT is held under 32% of the cells.
The bank run at 16 slots mapped 17.8% of its cells to LVT, 68.7% to RVT and 13.5% to SLVT, and the top's run 30.8%,
61.2% and 8.0%. Flops are mapped to DFFHQN cells and swapped for their SDFH scan twins before the floorplan, so that the
core is sized with the scan flops, and the chains are stitched during placement. The flops of the synchronizer wrappers
keep their plain cells. The bank routes on M2 to M6 and the top on M2 to M7, with M1 used inside the cells and M8 and M9
kept for power.

Estimates and measured figures
------------------------------

Figures from the plan rest on estimates until a run replaces them. The SRAM views are typical-only, so any timing or
power figure that includes an SRAM is an estimate as well. The measured figures below come from the first bank run (32
slots, through placement), the bank runs at 16 slots (the fourth of them routed to GDS and judged by a whole sign-off
run on its extracted layout), and the top's runs (placement, clock tree and global route, with the routed bank's
views). The bench figures come from the top's testbench on the RTL in the whole sign-off run of the fourth bank build.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - measured
     - run
   * - cells in a bank
     - 22,000
     - 29,364 at 32 slots, 24,171 (4,009 flops) at 16 slots
     - first bank run, bank run at 16 slots
   * - cells at the top
     - 17,000
     - 25,381 (7,522 flops)
     - top run
   * - cells in all
     - 193,000
     - 218,749
     - bank run at 16 slots, top run
   * - SLVT share
     - under 32%
     - 13.5% in a bank, 8.0% at the top
     - bank run at 16 slots, top run
   * - bank outline
     - 104 × 160 µm
     - 109.728 × 167.400 µm
     - bank run at 16 slots
   * - bank utilization at the floorplan
     - 52%
     - 51.7%
     - bank run at 16 slots
   * - die outline and aspect
     - 452 × 386 µm, 1.17
     - 477.036 × 401.490 µm, 1.19
     - top run
   * - bank current density for the grid
     - 4.0 µA/µm²
     - 4.27 µA/µm²
     - bank run at 16 slots
   * - bank strap pitch and estimated drop
     - 10.8 µm, 2.8 mV
     - 10.8 µm, 3.1 mV of 3.5 mV
     - bank run at 16 slots
   * - setup slack after placement (ideal clock)
     -
     - bank +119 ps, no failing endpoint; top -126 ps, four failing endpoints, all on the lookup port
     - bank run at 16 slots, top's first placement
   * - bank slack after the clock tree, slow and fast corner
     -
     - setup +8.8 and +192.6 ps, hold +16.2 and +9.9 ps
     - bank run at 16 slots
   * - SRAM clock offset
     - 30 ps
     - 34 to 38 ps (extent), 21 to 22 ps (pivot)
     - bank run at 16 slots
   * - scan chains
     - 20
     - 2,004 and 2,005 flops in a bank, 2,592 to 2,593 in chains 16 to 18, 107 in chain 19
     - bank run at 16 slots, top's first placement
   * - lookup latency, every bank
     - 11 cycles
     - 11 cycles
     - latency run on the RTL
   * - fill of a clean segment
     - 128 cycles
     - 128 cycles
     - workload run on the RTL
   * - lookups per cycle, uncontended
     - 1.0
     - 1.0
     - workload run on the RTL
   * - bank slack, routed and extracted
     -
     - setup +11.0 ps (slow), hold +9.6 ps (fast)
     - sign-off run on the fourth bank build
   * - bank clock latency, skew and port skew, slow corner
     - port registers within 50 ps of the mean
     - 285.8 ps, 72.8 ps, 41.9 ps
     - sign-off run on the fourth bank build
   * - bank power on the workload run, typical corner
     - 13 mW in the SRAMs (4 × 3 mW + 2 × 0.5 mW)
     - 35.7 mW, of which 30.1 mW in the SRAMs
     - sign-off run on the fourth bank build
   * - bank static IR drop
     - within 1%
     - 0.85% (VDD), 0.92% (VSS)
     - sign-off run on the fourth bank build

In that sign-off run all twelve bench runs passed, coverage reached 98.6% of lines and 98.2% of branches, and the
mutants were caught at 26 of 30 and 17 of 20 in control logic. The SRAM power that sign-off reads from the SRAM views
(30.1 mW a bank) is more than twice the requirements' figure, so the bank's IR drop is judged on the larger current.
