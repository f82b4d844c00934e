Seafarer-L2PC specification
===========================

Seafarer-L2PC caches the logical-to-physical map of an SSD controller in compressed form. The map arrives from DRAM in
segments of 1,024 physical page addresses, a run encoder turns each segment into at most 64 extents, and eight banks
hold up to 32 segments each. A lookup returns the physical page of one logical page after a fixed 11 core cycles. Host
writes change single pages through the update port, and dirty segments leave through the write-back port. Control and
status registers sit on an AHB-Lite slave in the fabric clock domain.

The design runs at 1.0 GHz in ASAP7. It is built as the top level ``l2pc_top`` with eight copies (``u_bank0`` to
``u_bank7``) of one hardened partition, ``l2pc_bank``. What you see at the ports and registers is given in the document
*Seafarer-L2PC interface*, and where this specification and that document differ, the interface document holds. This
specification gives the structure behind the ports and the derivation of the floorplan, budgets, power grid, clocks and
test.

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

The cell counts below are the plan's estimates, made before synthesis. The sizing parameter ``SLOTS`` (see
`Sizing parameter`_) moves the bank's count most.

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
cells. Each bank holds four ``fakeram_256x128`` macros (16.72 × 84.0 µm) and two ``fakeram_32x46`` macros
(6.08 × 11.2 µm), 48 macros in all. SRAMs, clock gates and synchronizers are used only through the wrappers
``l2pc_sram_256x128``, ``l2pc_sram_32x46``, ``l2pc_clock_gate``, ``l2pc_sync`` and ``l2pc_reset_sync``.

Storage in a bank
~~~~~~~~~~~~~~~~~

A slot holds one segment as eight groups of eight extents in start order. Extent SRAM ``k`` (``k`` = 0 to 3) holds
extents 2k and 2k+1 of every group at address {slot[4:0], group[2:0]}, so one access to all four extent SRAMs reads or
writes a whole group of 512 bits. Pivot SRAM 0 holds the start offsets of groups 0 to 3 and pivot SRAM 1 those of
groups 4 to 7, both at address ``slot``. A pivot word is four 11-bit start offsets and two zero bits, and the value 1024
marks an unused group.

The sizes fit the macros exactly. 32 slots of 64 extents of 64 bits are 131,072 bits, which is four 256 × 128 arrays.
32 slots of eight 11-bit pivots are 2,816 bits, held in 2 × 32 words of 46 bits with two bits of each word unused.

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

The requester samples the response at edge 11, so the latency is 11 cycles for every bank. The limit is 13 cycles, which
leaves two stages in reserve for timing repair. A stage added there must be added for every bank, because the response
order relies on equal pipeline lengths.

The two spine stages give a whole cycle to each route between the north strip and the spine, and between the spine and
the farthest bank. The bank stages
from edge 2 to edge 8 match the bank's port timing in the interface document (a lookup captured at ``t`` is answered
from edge ``t + 6``).

RETRY is decided in three places. The dispatch compares the lookup's segment with the segment being filled and with
every update between the update port and the bank queues. The bank input compares it with an update that arrives in the
same cycle. The directory state read at edge 3 carries the pending mark of a queued or running update and the evicting
state of a slot. A RETRY found at dispatch travels to the bank on ``lookup_req_retry``, so the answer still leaves at
edge 11.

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
``group_open_ack`` once a victim slot holds the tag, or with ``group_open_resident`` if the tag is already resident. In
the second case the beats are consumed and dropped, and the status is RESIDENT. At the 65th extent the encoder sends
``group_abort``, consumes the rest of the segment and reports INCOMPRESSIBLE, and the bank frees the slot. After the last
group (``group_last`` with ``group_count``), the bank writes both pivot words in a granted cycle, marks the slot valid and
clean, and raises ``group_done``. The status on ``fill_done_*`` follows.

The bank takes an invalid slot as victim, else a clean slot in reference-bit order. A slot that is dirty, locked by an
update, or waiting for the last beat of its write-back is never a victim. ``fill_ready`` is registered, and the port has
a two-beat skid buffer to hold the beats that arrive while a fall of ``fill_ready`` reaches the sender. If the target
bank has no victim when the first beat reaches the encoder, the encoder stalls and ``fill_ready`` stays low until the
bank reports ``status_victim_ready``.

The top records the segment being filled from the acceptance of its first beat until its fill status leaves. Lookups and
updates to that segment get RETRY in that window. A slot retagged for a fill gets no SRAM write until every lookup that
read the directory before the retag has passed its extent read, so such a lookup returns the old segment's data or MISS.

A fill must not cache map data older than an update that was answered MISS. Two rules prevent it. An update still queued
in its bank when the first beat of its segment is accepted is answered RETRY when it reaches the head of the queue,
rather than MISS. The requester reads fill data from DRAM only after every earlier write-back of the segment, and every
earlier update of it answered MISS or OVERFLOW, has been written to DRAM (interface document, section Fill port).

Update
------

The top dispatches each update to a queue of four in its bank. The update port never waits for a bank. An update whose
segment is being filled or evicted after OVERFLOW, or whose bank queue is full, is answered RETRY at once, so no bank
can stall the updates of another. Updates of one bank are answered in acceptance order, and those of different banks can
be answered in any order, each with its ``update_req_id``.

The update unit takes the head of its queue and searches for the segment through the lookup path, in granted SRAM
cycles. The slot is locked from this directory search until its last SRAM write and dirty mark. Victim choice and the
write-back reader skip a locked slot, so a fill can never take a clean slot while an update rewrites it.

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

A bank writes back a dirty slot in three cases. It cleans one ahead of need when no clean or invalid slot is left, so a
victim is normally ready for the next fill. A flush from the FLUSH register names one segment or all dirty slots. An
overflowing update evicts its slot. A cleaned or flushed slot stays resident, and an evicted slot is invalidated.

The bank raises ``writeback_request``, and the top's write-back port serves one bank at a time through
``writeback_ready``. A segment leaves as a header beat and then two extents a beat, which is at most 1 + 32 = 33 beats.
The reader needs one granted SRAM cycle for each group, and each group gives four beats. The top puts the bank index into
the header's segment[2:0] and returns ``writeback_done`` when the last beat has been accepted.

The dirty mark is cleared when the read of the segment ends, before a held update is applied. An update that reaches
its segment during the read is held in the queue until the read ends, and then applied, so the slot is dirty again and
no update is lost. The slot cannot be a victim until the last beat has been accepted at the port.

The write-back path is an AND-OR chain along the spine with one register stage for each bank column. A bank that is not
being served drives zero, so every cut of the spine carries one 128-bit bus instead of eight.

SRAM access schedule
--------------------

The SRAMs are single-ported. A lookup captured at the bank input at cycle ``t`` reads the pivot SRAMs at ``t + 2`` and
the extent SRAMs at ``t + 4``. A cycle without a lookup therefore leaves both SRAM cycles free, and the top gives each
free cycle to exactly one owner. In each cycle the top sends each bank at most one of a lookup, a grant of the bank's own
hold, or a fill group's reservation.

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

The encoder raises a group's reservation as many cycles before the group reaches the extent SRAMs as a lookup takes
from dispatch to its extent read, so the group needs no buffer. When a fill reservation and a bank's hold meet, the fill
gets the cycle and the bank requests again. A lookup that has waited one cycle for a hold goes before the next hold,
and fill reservations are never refused.

The lookup stream stays in order. A reservation stalls the port for one cycle only when the lookup at dispatch is for
the reserving bank, and lookups to other banks then wait that cycle too. The port takes one lookup per cycle whenever no
reservation meets a lookup at dispatch.

Ordering and collisions
-----------------------

The ordering point of each port is the edge that accepts its request. A lookup accepted in the same cycle as an update
to its segment, or later, is answered RETRY until the update is answered, and never sees the PPA from before the update.
A lookup accepted before the update passes its extent read before the update's first SRAM write, because the update's
own search runs through the same pipeline behind it. The interface document (section Collisions) gives the outcome of
every meeting on a segment, slot, queue or SRAM cycle, and the RTL and the testbench follow that table.

Protocol model
~~~~~~~~~~~~~~

The slot states and the messages that meet on one segment are model-checked in Murphi (``make model``). The model holds
one bank with two slots, three segments, a queue of two updates, and versions 0 to 2 of each segment's map. It checks
ownership (one slot for each segment, and a running update's or fill's slot still holds its segment), data (a hit
returns the newest version, a clean slot equals its DRAM copy, a fill carries the newest version, and DRAM holds the
newest version of a segment outside the cache), order (updates apply in port order and DRAM never goes back to an older
version), and that every request can complete.

Each rule below was needed for the model to pass, and the model fails when any one of them is turned off:

- at most one unanswered update for an LPA, and a retried update sent again before a newer one
- dirty cleared when the read of a flushed slot ends
- a flushed slot excluded from victim choice until its last beat is accepted
- a queued update answered RETRY when its segment has started filling
- a slot locked from an update's search to its dirty mark
- an OVERFLOW on a slot with a flush still in the port waits for its last beat

The model leaves out the lookup pipeline's timing, the SRAM schedule, the encoder, resets, other banks and the extent
contents, which are covered by the testbench.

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

The two clocks are asynchronous. Signals between them pass two-stage synchronizers, and data crosses inside request
and acknowledge handshakes. The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by
case analysis, and in ``shift`` both are held at 1.

``core_rst_n`` and ``hresetn`` are asserted asynchronously. Each enters a reset synchronizer of two stages with
asynchronous clear, followed by two plain flops, and every synchronous reset input and clock-gate override of the domain
comes from the second plain flop. The synchronizer's output falls as soon as the reset is asserted, at any point of the
cycle. Fed straight to synchronous reset inputs, it would violate their setup and hold, and flops of one domain could
enter reset in different cycles or go metastable. The bank registers its ``core_rst_n`` input like every other input, which adds two edges there. No flop
other than the synchronizer stages has an asynchronous reset, since no ASAP7 scan flop has one. The clock-gate wrapper
opens its clock while the reset is asserted, so that every gated flop sees the reset.

The minimum reset lengths are those of the interface document, and they include the delay of the two plain flops.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - depth to clear
   * - ``core_rst_n``
     - 32 ``core_clk`` and 8 ``hclk`` cycles
     - 4 core edges of synchronizer and flops, 2 core edges of the bank's registered reset, and 3 ``hclk`` edges for the
       core reset state to reach the fabric side
   * - ``hresetn``
     - 8 ``hclk`` and 32 ``core_clk`` cycles
     - 4 ``hclk`` edges of synchronizer and flops, and 3 core edges for the register request crossing

The deepest path of the core reset is 4 + 2 = 6 core edges against 32 cycles, and the fabric reset needs 4 ``hclk``
edges against 8 cycles, so both lengths leave more than their own depth in reserve. A reset of one domain alone behaves
as the interface document states (sections Core reset alone and Fabric reset alone). A register request that has
crossed before a reset completes in the core, and the handshake flops are arranged so that a reset of either side never
creates a request or an acknowledge.

Floorplan
---------

The die holds two rows of four banks on either side of a spine that runs from west to east. The spine holds the
crossbar, the encoder, the write-back chain, the AHB slave and the clock-domain crossings. A north strip holds the lookup
and update port flops under their pins, and a south strip holds the AHB and test port buffers. The fill and write-back
pins are on the west edge at the spine's end, with their flops next to them.

::

   +------------------------------------------------------------+
   |   north strip: lookup and update port flops (10 um)         |
   |  +---------+    +---------+    +---------+    +---------+   |
   |  | bank R0 | 12 | bank R0 | 12 | bank R0 | 12 | bank R0 |   |
   |  +---pins--+    +---pins--+    +---pins--+    +---pins--+   |
   |  spine: encoder, crossbar, write-back chain, AHB (50 um)    |
   |  +---pins--+    +---pins--+    +---pins--+    +---pins--+   |
   |  | bank MX |    | bank MX |    | bank MX |    | bank MX |   |
   |  +---------+    +---------+    +---------+    +---------+   |
   |   south strip: AHB and test ports (6 um)                    |
   +------------------------------------------------------------+
    west edge: fill, write-back, core_clk, core_rst_n at the spine

Bank outline
~~~~~~~~~~~~

The bank's outline follows from its planned cell count and macro area at the start utilization of 52%. Cells, scan
flops included, average about 0.13 µm² in ASAP7, and the macros count in the utilization.

.. list-table:: Bank area (plan estimate)
   :header-rows: 1

   * - item
     - calculation
     - area
   * - standard cells
     - 22,000 × 0.13 µm²
     - 2,860 µm²
   * - extent SRAMs
     - 4 × 16.72 × 84.0 µm
     - 5,618 µm²
   * - pivot SRAMs
     - 2 × 6.08 × 11.2 µm
     - 136 µm²
   * - total
     -
     - 8,614 µm²
   * - outline at 52%
     - 8,614 / 0.52
     - 16,566 µm²

The outline is 104 × 160 µm (16,640 µm², 51.8%). The extent SRAMs set its shape. They stand along the bank's outer edge
in two facing pairs, each pair placed MY and R0 so that their pins (all on one side, on M4) face each other, with the
extent compare logic between them. Their 84 µm height leaves 76 µm between the SRAMs and the crossbar pins for the pivot
SRAMs, the directory and the pipeline control. The four SRAMs take 4 × 16.72 = 66.9 µm of the width, and the two
compare columns share the remaining 37 µm. Room for about five hold buffers is kept at every SRAM input.

The bank's crossbar pins are all on its south edge, with the clock pin in the middle of that edge. There are 672 inputs
(the 512-bit group bus is most of them) and 182 outputs, 854 signal pins in all along 104 µm, against 2,166 M5 tracks.

Die outline
~~~~~~~~~~~

.. list-table:: Die outline (plan estimate)
   :header-rows: 1

   * - direction
     - calculation
     - size
   * - width
     - 4 banks × 104 µm + 3 channels × 12 µm
     - 452 µm
   * - height
     - 2 banks × 160 µm + spine 50 µm + north strip 10 µm + south strip 6 µm
     - 386 µm
   * - aspect
     - 452 / 386
     - 1.17 (limit 1.3)

The channels between the banks of a row are 12 µm, the most that the requirements allow. The banks sit against the east
and west edges of the die, and the west edge carries its pins at the spine's end.

The spine's 50 µm are set by routing, not by cells. The top's 17,000 cells need about 2,200 µm², about a tenth of the
spine's 22,600 µm². The spine offers 50 / 0.048 = 1,041 tracks on M4 and 50 / 0.064 = 781 on M6, 1,822 horizontal
tracks in all. The cut beside the west end carries the group bus (about 560 wires with its controls), one write-back bus
(131), the lookup and update buses to the outer banks and the per-bank controls, about 900 wires. That is about half of
the tracks, an estimate until the top's global route reports its congestion. A central write-back multiplexer at the
west end would have added six more 128-bit buses at that cut, which is why the write-back path is a chain.

The north row is placed R0 and the south row MX, so the crossbar pins of every bank face the spine at the same distance
and each path from the spine to a bank has the same vertical length. Top-level wires from the north and south strips
cross the banks on M7, which the banks leave free. The bank is 104 / 0.064 = 1,625 M7 tracks wide, against about 150
lookup and update wires that cross the north row.

Top pins
~~~~~~~~

.. list-table:: Top pins by edge
   :header-rows: 1

   * - edge
     - ports
     - signal pins
   * - north
     - lookup (69) and update (77)
     - 146
   * - west, at the spine
     - fill (313), write-back (132), ``core_clk``, ``core_rst_n``
     - 447
   * - south
     - AHB-Lite (93), ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``, ``hclk``, ``hresetn``
     - 137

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
the spine, 170 µm from the south pins across the south row, which the 1,220 ps share covers.

Bank ports
~~~~~~~~~~

Every bank input and output is registered at the bank edge, so each path between the top and a bank runs from a flop in
one level to a flop in the other. The bank's budget is the part of that cycle that the bank may use inside its pins. The
top's budget to each bank is the period less the bank's share and the uncertainty. Because the rows are mirrored, the
vertical distance from the spine is the same for every bank, and the budgets are set by the outer columns, whose pins
lie farthest along the spine from the dispatch and merge registers. A budget that holds there holds in all eight
placements.

Power
-----

The requirements set 3 mW for each 256 × 128 SRAM and 0.5 mW for each 32 × 46 SRAM, which is 4 × 3 + 2 × 0.5 = 13 mW a
bank and 104 mW for the eight banks. The logic's power comes from the workload run on the final netlist.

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
     - straps over the whole core, joining the rails and the SRAMs' M4 supply stripes
   * - bank
     - M6
     - horizontal
     - straps that are the bank's supply pins
   * - top
     - M7
     - vertical
     - straps over the banks, reaching their M6 pins, and over the spine
   * - top
     - M8, M9
     - horizontal, vertical
     - mesh fed from the bump pattern

IR drop
~~~~~~~

The static drop limit of 3% on each rail is split as 1% inside a bank and 2% at the top. The two drops add because they
lie in series on every supply path. Current to a cell in a bank flows from a bump through the M9 and M8 mesh and the M7
straps to the bank's M6 pins, and only then through the bank's own M6, M5 and rails. The top's analysis sees a bank as a
load on its pins, and the bank's analysis takes its pins as ideal sources, so the worst cell sees the top's drop at its
bank's pins plus the bank's own drop. At the typical supply of 0.7 V the shares are 14 mV and 7 mV. The split holds only
with the bump feeds modelled on the straps about 50 µm apart, as a bump array provides.

Clock plan
----------

``core_clk`` enters at the west end of the spine and runs east along the spine as a trunk. It feeds the eight bank clock
pins, which face the spine in the middle of each bank's crossbar edge, and the top's own registers. The top's tree allows
for the bank's insertion delay from its timing view, so top flops that talk to a bank are clocked close to the bank's
flops. The port registers at the north and west edges stay near the mean clock arrival. ``hclk`` enters from the south
and serves only the AHB region of the spine.

Inside a bank, the SRAM clock pins are clocked early by a planned offset. The SRAMs need 50 ps of hold at their inputs,
and an early SRAM clock turns most of it into time that the launching flop and its wire already provide, so few hold
buffers are needed. The read paths from the SRAM outputs gain the same time. The write and address paths into the SRAMs
lose it, and they come straight from flops with most of the cycle to spare.

Scan
----

Every flop except the synchronizer stages is on a scan chain. Chains stay in one clock domain and are stitched in
placement order. Clock gates use the ICG cell with its test enable on ``scan_en``. Shift runs at 100 MHz in both
domains.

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

Sizing parameter
----------------

``SLOTS`` is the number of directory slots in a bank. The architecture accepts 16 to 32, and the plan uses 32. Every
bank uses the same value. The directory grows with ``SLOTS`` in tags, state and the parallel tag compare, and is the
unit that moves the bank's cell count most. The SRAMs keep their size, so at 16 slots half of each extent SRAM is
unused. The cache holds 8 × ``SLOTS`` segments of 1,024 pages, which is 262,144 pages at 32 slots and 131,072 at 16.

Estimates and measured figures
------------------------------

Figures from the plan rest on estimates until a run replaces them. The SRAM views are typical-only, so any timing or
power figure that includes an SRAM is an estimate as well.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - measured
   * - cells a bank
     - 22,000
     - no run yet
   * - cells at the top
     - 17,000
     - no run yet
   * - bank utilization at 104 × 160 µm
     - 51.8%
     - no run yet
   * - die outline
     - 452 × 386 µm
     - no run yet
   * - lookup latency
     - 11 cycles
     - no run yet
