Seafarer-L2PC interface
=======================

Seafarer-L2PC holds the logical-to-physical map of an SSD in compressed form. The map comes in from DRAM one segment of
1,024 entries at a time, is cut into extents, and is kept in eight banks. You look up the physical page of one logical page
through the lookup port, change one page through the update port, and receive dirty segments through the write-back port.
This document gives what you see at each port and register, fully enough to build a testbench against. The plan in the
specification gives the structure behind it.

Data formats
------------

A logical page address (LPA) is 32 bits. Its segment number is LPA[31:10] and its offset is LPA[9:0]. The bank of a segment
is segment[2:0], and its tag inside the bank is segment[21:3]. A physical page address (PPA) is 32 bits.

A segment is held as a list of extents in start order. Each extent covers a run of offsets whose PPAs rise by one from
offset to offset, and the extents tile offsets 0 to 1023 without a gap.

.. list-table:: Extent word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [9:0]
     - start
     - first offset of the extent
   * - [20:10]
     - length
     - number of offsets, 1 to 1,024 (0 marks an empty entry)
   * - [52:21]
     - ppa
     - PPA of the start offset
   * - [63:53]
     - zero
     -

The PPA of offset ``o`` in the extent that contains it is ``ppa + (o - start)``, modulo 2\ :sup:`32`.

Encoding
~~~~~~~~

A segment is encoded as follows. Entry ``i + 1`` continues the run of entry ``i`` when its PPA equals the PPA of entry
``i`` plus one, modulo 2\ :sup:`32`. Every entry that does not continue a run starts a new extent, so the extent list
of a segment is unique. A segment with more than 64 extents is incompressible and is not cached.

Update rule
~~~~~~~~~~~

An update sets offset ``o`` of a resident segment to PPA ``P``. Let ``E = (s, L, p)`` be the extent that contains ``o``,
``W`` the extent before it and ``R`` the extent after it. The first rule that applies is used.

1. ``P`` equals ``p + (o - s)``. The list is unchanged.
2. ``o = s``, ``W`` exists and ``P`` equals ``W.ppa + W.length``. ``W`` grows by one, and ``E`` loses its first offset
   (``s``, ``p`` rise by one, ``L`` falls by one). ``E`` is deleted if it is empty.
3. ``o = s + L - 1``, ``R`` exists and ``P + 1`` equals ``R.ppa``. ``R`` grows by one at its start (``R.start`` and
   ``R.ppa`` fall by one), and ``E`` loses its last offset. ``E`` is deleted if it is empty.
4. Otherwise ``E`` is split into up to three extents: ``(s, o - s, p)`` if ``o > s``, then ``(o, 1, P)``, then
   ``(o + 1, s + L - 1 - o, p + o + 1 - s)`` if ``o < s + L - 1``.

The extent count therefore changes by -1, 0, +1 or +2. An update that would leave more than 64 extents is not applied
and is answered OVERFLOW. Note that two extents that become contiguous are not merged, except by rules 2 and 3.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``core_clk``
     - 1.0 ns (10 ns in scan shift)
     - banks, encoder, crossbar, lookup, update, fill and write-back ports
   * - ``hclk``
     - 2.5 ns (10 ns in scan shift)
     - AHB-Lite slave and the fabric registers

The clocks are asynchronous to each other. ``core_rst_n`` and ``hresetn`` are active low and may be asserted at any time,
without a clock. Each enters a reset synchronizer (two stages with asynchronous clear) followed by two plain flops, and
every other flop of that domain takes its reset synchronously from the second plain flop. A reset is therefore seen by the
logic two to three clock edges after it is asserted, and released four to five edges after it is removed. The one
exception is the pair of flops that drive ``ahb_hreadyout`` and ``ahb_hresp``, which ``hresetn`` also clears at once.
Each bank takes the core reset into a synchronizer of its own of the same kind. Its input falls at once with
``core_rst_n`` and rises one edge after the top's logic has left reset, so the banks' logic leaves reset nine to ten
``core_clk`` edges after ``core_rst_n`` rises.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must cover
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 8 ``hclk`` cycles
     - synchronizer and reset pipeline of the top and, in parallel, of each bank (4 edges), and the core reset status
       crossing into ``hclk`` (3 edges of ``hclk``) so that AHB accesses to core registers are answered ERROR
   * - ``hresetn``
     - 8 ``hclk`` cycles and 32 ``core_clk`` cycles
     - synchronizer and reset pipeline (4 edges of ``hclk``), and the register request crossing into ``core_clk``
       (3 edges of ``core_clk``)

A shorter reset may leave part of the logic out of reset and is not supported.

Core reset alone
~~~~~~~~~~~~~~~~

While the core logic is in reset, ``lookup_req_ready``, ``update_req_ready`` and ``fill_ready`` are 0 and
``lookup_rsp_valid``, ``update_rsp_valid``, ``fill_done_valid`` and ``writeback_valid`` are 0. A core reset invalidates every
slot of every bank, drops every lookup, update, fill and write-back in progress without a response, and clears the event
counters and the flush state. A write-back segment cut by the reset is never completed, so the receiver must discard a
segment that has not reached ``writeback_last``. After ``core_rst_n`` rises, the ready outputs rise within 16 ``core_clk``
cycles, and a transfer in the first cycle in which a ready is 1 is accepted normally. Every lookup then returns MISS until
a segment has been filled. The fabric registers keep their values. An AHB transfer to a core register during a core reset
gets an ERROR response, and STATUS[0] reads 0, once ``core_clk`` has run three (or four) edges in the reset. While
``core_clk`` is stopped in a core reset before that, STATUS[0] stays 1 and a core register transfer waits with
``ahb_hreadyout`` at 0. It ends with ERROR at the fifth or sixth ``hclk`` edge after the last of those ``core_clk``
edges.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset returns the fabric registers to their defaults and ends any AHB transfer in progress. Core traffic goes on.
``ahb_hreadyout`` and ``ahb_hresp`` fall to 0 as soon as ``hresetn`` falls, and from then on the slave takes no address
phase until its logic has left reset. It then gives one two-cycle ERROR response, which ends the data phase that was open
when ``hresetn`` fell, since the slave keeps no record of it through the reset. After that, transfers are served
normally.

The table counts ``hclk`` edges after the rise of ``hresetn``. The number in parentheses applies when ``hresetn`` rises
too close to an edge for the synchronizer's first stage, which then takes it one edge later. A cycle is named by the
edge that starts it, and a transfer presented in a cycle has its address phase sampled at the edge that ends it, with
``ahb_hready`` high.

.. list-table:: AHB slave around a fabric reset
   :header-rows: 1

   * - cycles
     - ``ahb_hreadyout``
     - ``ahb_hresp``
     - a transfer presented in them
   * - from the fall of ``hresetn`` to edge 4 (5)
     - 0
     - 0
     - is not taken. It completes its address phase on the bus only if ``ahb_hready`` comes from another slave, and its
       data phase then waits and ends with the ERROR below.
   * - after edge 4 (5)
     - 0
     - 0
     - is taken and served normally (possible only when ``ahb_hready`` comes from another slave)
   * - after edge 5 (6)
     - 0
     - 1
     - is taken and served normally (the same)
   * - after edge 6 (7)
     - 1
     - 1
     - is taken and served normally
   * - from edge 7 (8)
     - as for any transfer
     - as for any transfer
     - is taken and served normally

So the ERROR ends, at edge 7 (8), whatever data phase of this slave was open from the fall of ``hresetn`` on: the one
that the fall cut, one that completed its address phase while the slave was in reset, or, with no transfer to this slave,
the data phase of an IDLE transfer. On a bus whose ``ahb_hready`` is this slave's ``ahb_hreadyout``, a transfer
presented after the fall waits in its address phase and is taken at edge 7 (8). A write that ends with this ERROR may
still have taken effect in the core, because a register request that has already crossed when ``hresetn`` falls, or that
the slave raises before its logic enters reset, is completed in the core and its answer is discarded. A write to
SCRATCH is undone by the reset. Neither reset creates a register request or an acknowledge on the other side.

Note that this departs from the reset rules of the AMBA AHB Protocol Specification in its current, AHB5 edition, under
which every Subordinate drives HREADYOUT high during reset (section 7.1.2, Reset) and answers an IDLE transfer with a
zero wait state OKAY response (section 3.2, Transfer types). The master and the interconnect on the fabric bus must
therefore accept wait states during a fabric reset and an ERROR response to the data phase that is open when the slave
leaves reset, IDLE or not.

Ports
-----

Every input is sampled at the rising edge of its clock, and every output is driven from a flop. A transfer takes place at
the rising edge at which both valid and ready are 1. Valid must not wait for ready, and once valid is 1 the payload must
stay unchanged until the transfer.

.. list-table:: Top-level ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``lookup_req_valid``, ``lookup_req_ready``
     - in, out
     - 1, 1
     - core
     - lookup request handshake
   * - ``lookup_req_lpa``
     - in
     - 32
     - core
     - LPA to translate
   * - ``lookup_rsp_valid``
     - out
     - 1
     - core
     - lookup response, one cycle, no ready
   * - ``lookup_rsp_status``
     - out
     - 2
     - core
     - 0 HIT, 1 MISS, 2 RETRY
   * - ``lookup_rsp_ppa``
     - out
     - 32
     - core
     - PPA for HIT, 0 otherwise
   * - ``update_req_valid``, ``update_req_ready``
     - in, out
     - 1, 1
     - core
     - update request handshake
   * - ``update_req_lpa``, ``update_req_ppa``
     - in
     - 32, 32
     - core
     - page to change and its new PPA
   * - ``update_req_id``
     - in
     - 4
     - core
     - tag returned with the response
   * - ``update_rsp_valid``
     - out
     - 1
     - core
     - update response, one cycle, no ready
   * - ``update_rsp_id``
     - out
     - 4
     - core
     - the request's ``update_req_id``
   * - ``update_rsp_status``
     - out
     - 2
     - core
     - 0 APPLIED, 1 MISS, 2 OVERFLOW, 3 RETRY
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - core
     - fill beat handshake
   * - ``fill_first``
     - in
     - 1
     - core
     - first beat of a segment
   * - ``fill_segment``
     - in
     - 22
     - core
     - segment number, the same on all 128 beats
   * - ``fill_data``
     - in
     - 256
     - core
     - eight PPAs; bits [32i+31:32i] hold entry 8b+i of beat b
   * - ``fill_done_valid``
     - out
     - 1
     - core
     - fill status, one cycle, no ready
   * - ``fill_done_segment``
     - out
     - 22
     - core
     - segment of the status
   * - ``fill_done_status``
     - out
     - 2
     - core
     - 0 CACHED, 1 INCOMPRESSIBLE, 2 RESIDENT
   * - ``fill_done_extents``
     - out
     - 7
     - core
     - extent count for CACHED, 0 otherwise
   * - ``writeback_valid``, ``writeback_ready``
     - out, in
     - 1, 1
     - core
     - write-back beat handshake
   * - ``writeback_first``, ``writeback_last``
     - out
     - 1, 1
     - core
     - header beat, last beat of a segment
   * - ``writeback_data``
     - out
     - 128
     - core
     - header or two extents
   * - ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``
     - in
     - 1, 1, 1
     - fabric
     - slave select, transfer done on the bus, write
   * - ``ahb_haddr``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``
     - in
     - 12, 2, 3, 3, 4
     - fabric
     - address and control of the address phase
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1, 1
     - fabric
     - slave ready, ERROR response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable, test mode (0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - shift
     - scan chains

Lookup port
~~~~~~~~~~~

A lookup is accepted when ``lookup_req_valid`` and ``lookup_req_ready`` are both 1 at a rising edge of ``core_clk``
(edge 0). Without contention its response is driven in the cycle after edge 10, so that you sample
``lookup_rsp_valid`` at edge 11: the latency is 11 cycles whatever the bank. Responses come in request order, one for
every accepted lookup, and ``lookup_rsp_valid`` has no ready, so you pair each response with the oldest unanswered
lookup.

A lookup waits at dispatch when its bank has reserved the SRAM cycle that it would use. It goes before the bank's next
hold but not before a fill group, so it waits at most nine cycles in a row (eight groups of one segment and one hold).
Every later lookup waits with it, and each of their responses comes one cycle later for every cycle of waiting, so the
latency of a lookup lies between 11 and 20 cycles. ``lookup_req_ready`` is registered and is 1 outside reset, except in
cycles in which waits at dispatch have filled the port's two-entry buffer. A stream of lookups with no fill, update or
write-back in progress is accepted at one per cycle and answered in 11 cycles.

.. list-table:: Lookup status
   :header-rows: 1

   * - status
     - when
   * - HIT (0)
     - the segment is resident and none of the RETRY conditions holds; ``lookup_rsp_ppa`` is the page's PPA
   * - MISS (1)
     - the segment is not resident and none of the RETRY conditions holds
   * - RETRY (2)
     - the segment is being filled (see Fill port for the window), has an update accepted at the same edge or earlier,
       and not answered RETRY at once, whose response has not yet been driven on ``update_rsp_*`` (see Collisions for
       the exact edge), or is being evicted after OVERFLOW (until its last write-back beat has been accepted)

Update port
~~~~~~~~~~~

An update is accepted when ``update_req_valid`` and ``update_req_ready`` are both 1. ``update_req_ready`` is 1 outside
reset, except when the response buffer is nearly full and in the cycles in which ``lookup_req_ready`` is 0 because a
lookup waits at dispatch. It never waits for a bank. Lookups and updates accepted at one edge are dispatched together, so
an update never reaches its bank ahead of a lookup accepted before it. Each accepted update gets exactly one
response with its ``update_req_id``. Responses of different banks can leave in any order. Of the updates of one bank
that enter its queue (every update not answered RETRY at once), the responses leave in the order of acceptance. A RETRY
answered at once can overtake older updates of its bank. ``update_rsp_valid`` has no ready.

A RETRY answered at once is sampled four cycles after the edge that accepted its update when no answer waits ahead of
it. These answers wait in a queue of 16, which the round robin over the nine sources of answers (the eight banks and
this queue) serves at least once in every nine cycles. With the waits at dispatch, such a response therefore comes at
most 4 + 9 + 9 × 16 - 1 = 156 cycles after its update was accepted.

.. list-table:: Update status
   :header-rows: 1

   * - status
     - when
   * - APPLIED (0)
     - the page has its new PPA, and the slot is dirty
   * - MISS (1)
     - the segment is not resident; nothing was changed. Write the page to the map in DRAM.
   * - OVERFLOW (2)
     - the update would leave more than 64 extents. It was not applied. The segment was written back if dirty, and is no
       longer resident. The response follows the acceptance of its last write-back beat. Write the page to the map in DRAM.
   * - RETRY (3)
     - the segment is being filled, or four earlier updates of its bank have no answer driven on ``update_rsp_*`` yet
       (they may wait in the bank or in the top's response arbiter, so the bank's queue need not be full). Nothing was
       changed. Send the update again.

``update_req_id`` is only carried to the response, and need not be unique among unanswered updates.

You must have at most one unanswered update for any one LPA, and must send a retried update again before any newer update
to that LPA. Otherwise a retried older update can overwrite a newer one. Updates to different pages of one segment may be
outstanding together, and are applied in the order of acceptance.

Fill port
~~~~~~~~~

A segment is sent as exactly 128 beats, in order, with ``fill_first`` on the first and ``fill_segment`` on every beat.
The next segment starts only after the 128th beat. A clean segment is accepted in 128 consecutive cycles when its bank has a
victim slot ready, also directly after a segment of the same bank. For each segment one fill status is driven on
``fill_done_*`` after its last beat, and the statuses come in fill order. At most two segments can be between their
first beat and their status, so the first beat of a third waits with ``fill_ready`` low.

A status is sampled 9 cycles after the edge that accepted the segment's last beat for RESIDENT, and later for CACHED,
whose last group, pivot write in a granted SRAM cycle and slot validation come first (18 to 24 cycles in the
testbench's runs, 9 to 14 for INCOMPRESSIBLE). A status also waits for the status of the fill before it, and for the
bank's answer to the fill's open, which waits for a victim slot. That wait has no bound while ``writeback_ready`` is
held low, because a bank whose slots are all dirty gets a victim only once a write-back has been accepted.

Fill data and updates of one segment must be ordered by the requester. Read segment S from DRAM for a fill only when
every write-back of S has been written to DRAM and no update to S is unanswered, with every MISS or OVERFLOW update of S
written to DRAM. From that read until the first fill beat of S is accepted, send no update to S. A write-back of S whose
header is accepted after the read and before the first fill beat of S makes the data stale, and you must read S again
once that write-back is in DRAM. While an earlier fill of the same bank waits for a victim slot, the bank can still
write S back after the first beat of S and give the slot of S to that fill. You cannot see that wait, so while an
earlier fill of the same bank has no fill status, send the first beat of S only after that status, unless S was not
resident at the read. Otherwise the fill can cache a map older than an update.

.. list-table:: Fill status
   :header-rows: 1

   * - status
     - when
   * - CACHED (0)
     - the segment has 64 extents or fewer and is now resident, clean; ``fill_done_extents`` is its count
   * - INCOMPRESSIBLE (1)
     - the segment has more than 64 extents; it is not cached and its slot is freed
   * - RESIDENT (2)
     - the segment was already resident; the beats are consumed and dropped

A lookup or update of the segment accepted from the edge that accepts the first fill beat up to the edge before the
one that drives its ``fill_done_valid`` gets RETRY. One accepted at that edge or later sees the outcome of the fill.

``fill_ready`` is registered and falls while the encoder waits for a victim slot in the target bank. A bank has no victim
when every slot is dirty, locked by an update, being filled, or waiting for a write-back to be accepted. A bank cleans a
dirty slot ahead of need by writing it back, so this happens only while ``writeback_ready`` is held low.

The bank takes as victim the invalid slot of lowest index, else the clean slot of lowest index whose reference bit is 0,
else the clean slot of lowest index, and in that last case it clears the reference bits of all its slots. A lookup
answered HIT sets the reference bit of its slot, and a retag for a fill clears it. A segment that has just been filled
and not looked up since is therefore taken before any referenced segment of its bank.

Write-back port
~~~~~~~~~~~~~~~

A written-back segment is a header beat followed by its extents, two per beat, from one bank at a time. The next segment
starts only after the beat with ``writeback_last``.

.. list-table:: Write-back beats
   :header-rows: 1

   * - beat
     - ``writeback_data``
   * - header (``writeback_first``)
     - [21:0] segment, [28:22] extent count ``n``, [127:29] zero
   * - ``k`` = 1 to ceil(n/2)
     - [63:0] extent 2k-2, [127:64] extent 2k-1 (zero beyond ``n``)

A segment is written back when it is dirty and one of the following happens: no slot of its bank can be a victim, since
every slot is dirty, locked by an update or waiting for the last beat of its write-back (it stays resident and becomes
clean), a flush names it (the same), or an update to it overflows (it is no longer resident). Writing it back clears
the dirty mark when the extents have been read, so an update applied after that sets it again, and the slot cannot be a
victim until the last beat has been accepted.

AHB-Lite slave
--------------

The slave takes 32-bit single transfers (``ahb_hsize`` = 2). Another size, or an address outside the map, gets a
two-cycle ERROR response. ``ahb_hburst`` and ``ahb_hprot`` are ignored. Fabric registers answer with no wait state. A
core register answers after its request has crossed into the core and back, and ``ahb_hreadyout`` is 0 meanwhile. Its
transfer takes five or six wait states, depending on the phase of the two clocks, and one more when its address phase is
sampled at the edge that ends another core register transfer, whose handshake must first return to zero. Each
synchronizer that takes its input one edge late adds at most one wait state, so a core register transfer takes at most
eight wait states, and up to three more when it follows another core register transfer within three cycles. During a
core reset a core register answers ERROR. A transfer that the core had already answered when the core reset was asserted
ends with that answer or with ERROR, and such a read that ends OKAY returns the value that the core held when it
answered.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - fabric
     - 0x4C325043
     - constant
   * - 0x004
     - SCRATCH
     - RW
     - fabric
     - 0
     - free for software
   * - 0x008
     - FLUSH
     - RW
     - core
     - 0
     - write: [31] GO, [30] ALL, [21:0] segment, [29:22] ignored; read: [31] BUSY, [30:0] 0
   * - 0x00C
     - STATUS
     - RO
     - fabric
     - 0
     - [0] core out of reset, [1] flush busy, [2] fill in progress, each synchronized from the core
   * - 0x010
     - LOOKUPS
     - RO
     - core
     - 0
     - lookups answered
   * - 0x014
     - HITS
     - RO
     - core
     - 0
     - lookups answered HIT
   * - 0x018
     - RETRIES
     - RO
     - core
     - 0
     - lookups answered RETRY
   * - 0x01C
     - UPDATES
     - RO
     - core
     - 0
     - updates answered APPLIED
   * - 0x020
     - FILLS
     - RO
     - core
     - 0
     - fills answered CACHED
   * - 0x024
     - WRITEBACKS
     - RO
     - core
     - 0
     - segments written back (last beat accepted)
   * - 0x028
     - COUNTER_CLEAR
     - WO
     - core
     -
     - a write of 1 in bit 0 clears every counter; a read returns 0 with OKAY

A write with GO in FLUSH starts a flush of one segment, or of every dirty slot when ALL is set. BUSY stays 1 until every
segment that the flush writes back has had its last beat accepted, including a write-back of a named segment that had
begun before the FLUSH write. A flush keeps the segments resident and clean. A write to FLUSH while BUSY is 1 is
ignored. Writes to read-only registers are ignored. Counters wrap at 2\ :sup:`32`. STATUS answers without a wait
state, also during a core reset, and its bits lag the core by up to three ``hclk`` cycles.

Collisions
----------

The ordering point of every port is the rising edge that accepts its request. The following outcomes hold wherever two
requests meet on one segment, slot, bank queue or SRAM.

.. list-table::
   :header-rows: 1

   * - first
     - then
     - outcome
   * - fill of segment S, from its first beat's acceptance until its fill status
     - lookup of S
     - RETRY
   * - fill of S, same window
     - update to S
     - RETRY, answered at once
   * - update U to S accepted
     - lookup of S accepted in the same cycle or later
     - RETRY until U's response is driven on ``update_rsp_*``, then the outcome of U (the PPA that U gave, or MISS
       after a MISS or OVERFLOW). A lookup accepted at or after the edge that starts driving U's response (the edge
       before the one at which you sample it) sees the outcome of U, and one accepted earlier gets RETRY unless it
       waits at dispatch. A response with the outcome of U is sampled at least ten cycles after U's response. Never
       the PPA from before U.
   * - update U to S answered RETRY at once
     - lookup of S accepted in the same cycle or later
     - as if U had not been sent, since U changed nothing
   * - lookup of S accepted
     - update U to S accepted later
     - the PPA from before U
   * - update to S
     - update to S
     - applied in port order
   * - update to S queued in its bank
     - first fill beat of S accepted (the requester rules of the fill port forbid this)
     - RETRY if the fill is open in the bank when the update reaches the head of the queue. Otherwise the update is
       applied to S as it then stands: APPLIED, OVERFLOW, or MISS if S is not resident.
   * - eviction of S after OVERFLOW
     - lookup of S
     - RETRY, then MISS once the last write-back beat is accepted
   * - eviction of S after OVERFLOW
     - update of S
     - queued behind the overflowing update, then MISS once the last write-back beat is accepted
   * - write-back of S after a flush or to clean a slot
     - update to S
     - held in the bank queue until the extents of S have been read, then applied; S is dirty again
   * - write-back of S after a flush or to clean a slot
     - lookup of S
     - HIT with the current PPA
   * - lookup of S accepted and waiting at dispatch
     - first fill beat of S accepted
     - for S not resident, MISS or RETRY: MISS if the lookup reaches the directory match before the bank retags a slot
       for S, RETRY after
   * - S resident
     - fill of S
     - the beats are dropped, status RESIDENT
   * - fill of S, before its fill status
     - fill of S whose first beat is accepted
     - handled after the first fill: RESIDENT after CACHED or RESIDENT, and encoded again after INCOMPRESSIBLE, which
       gives INCOMPRESSIBLE again for the same data
   * - four updates of a bank without an answer driven
     - update to any segment of that bank
     - RETRY, answered at once
   * - update rewriting slot k
     - fill that needs a victim in that bank
     - slot k is not chosen until the rewrite has ended
   * - fill group of one bank
     - SRAM cycle that the bank reserved for its own access in the same dispatch cycle
     - the fill group gets the cycle; the bank reserves another
   * - lookup of T in flight
     - fill retags T's slot for S
     - the lookup returns T's data or MISS, never S's data

Bank partition ports
--------------------

``l2pc_bank`` is hardened once and placed eight times. Each bank serves the segments whose segment[2:0] is its index,
and has no parameter that differs between copies. Each bank has 16 directory slots (parameter ``SLOTS``), so at most 16
segments of one bank, and 128 in all, are resident at once. Every input is captured by a flop at the bank edge, and every output is
driven by one. In the timing rules below, cycle ``t`` is the rising edge at which the bank's input flops capture a value.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - reset, active low, asserted at once with the top's ``core_rst_n`` (through the top's synchronizer) and
       released from the top's bank reset register; the bank's own reset synchronizer (two stages with asynchronous
       clear and two plain stages) releases the bank's logic four edges after the input rises
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan
   * - ``lookup_req_valid``
     - in
     - 1
     - lookup for this bank
   * - ``lookup_req_tag``, ``lookup_req_offset``
     - in
     - 19, 10
     - segment[21:3] and offset of the lookup
   * - ``lookup_req_retry``
     - in
     - 1
     - the top found the segment being filled when its port flops took the lookup; the bank answers RETRY
   * - ``lookup_rsp_valid``, ``lookup_rsp_status``, ``lookup_rsp_ppa``
     - out
     - 1, 2, 32
     - response, driven from edge ``t + 6`` for a lookup captured at ``t``, with the top's status codes (0 HIT, 1 MISS,
       2 RETRY)
   * - ``lookup_hold``
     - out
     - 1
     - requests one reserved SRAM cycle
   * - ``lookup_hold_grant``
     - in
     - 1
     - the request made two cycles earlier was granted
   * - ``update_req_valid``
     - in
     - 1
     - update for this bank; the top never sends a fifth while four have no response driven on the update port
   * - ``update_req_tag``, ``update_req_offset``, ``update_req_ppa``, ``update_req_id``
     - in
     - 19, 10, 32, 4
     - update fields
   * - ``update_rsp_valid``, ``update_rsp_id``, ``update_rsp_status``
     - out
     - 1, 4, 2
     - update response, one cycle, always taken by the top, with the top's status codes (0 APPLIED, 1 MISS,
       2 OVERFLOW, 3 RETRY)
   * - ``update_rsp_taken``
     - in
     - 1
     - one cycle for each response of this bank, in their order, as the top starts driving it on the update port. Until
       the bank has captured it, the answered update stays in the bank's queue, and a lookup of its segment captured no
       later than this input is answered RETRY.
   * - ``group_open_valid``, ``group_open_tag``
     - in
     - 1, 19
     - a fill of this tag starts; a one-cycle pulse, sent only after the bank has answered the previous open. The top
       has two fill records, so the bank holds at most two fills at a time.
   * - ``group_open_ack``, ``group_open_resident``
     - out
     - 1, 1
     - one-cycle answer to an open captured at ``t``: the tag was already resident (resident 1, from ``t + 2``), or a
       victim slot now holds the tag (resident 0, from the edge after the retag, ``t + 3`` at the earliest). The bank
       answers while the previous fill still writes. An open of a tag that the bank is still filling waits until that
       fill has ended, and is then answered resident, or after a new retag if the fill was aborted.
   * - ``group_valid``, ``group_index``, ``group_data``
     - in
     - 1, 3, 512
     - one group of eight extents of the oldest answered fill that has not ended its groups, extent ``j`` in bits
       [64j+63:64j]. A group that is not its fill's last may follow the previous fill's last group at once; a fill's
       last group comes no earlier than the cycle in which the previous fill's ``group_done`` is 1
   * - ``group_last``, ``group_count``
     - in
     - 1, 7
     - with ``group_valid``: the last group, and the segment's extent count
   * - ``group_abort``
     - in
     - 1
     - the fill whose groups are being sent is incompressible; free its slot (no SRAM cycle needed)
   * - ``group_done``
     - out
     - 1
     - one cycle, in fill order: a fill's pivots are written and its slot is valid, or its slot is freed after an
       abort
   * - ``writeback_request``
     - out
     - 1
     - the bank has a segment to write back
   * - ``writeback_ready``
     - in
     - 1
     - the bank may drive one beat in the next cycle; not a credit, so a cycle that the bank cannot use is lost
   * - ``writeback_valid``, ``writeback_first``, ``writeback_last``, ``writeback_data``
     - out
     - 1, 1, 1, 128
     - write-back beats; the header's segment[2:0] is 0 and the top adds the bank index
   * - ``writeback_done``
     - in
     - 1
     - one cycle: the last beat of this bank's segment was accepted at the write-back port
   * - ``control_flush_valid``, ``control_flush_all``, ``control_flush_tag``
     - in
     - 1, 1, 19
     - flush request
   * - ``status_flush_busy``
     - out
     - 1
     - flush in progress, from the cycle after the request until its last write-back is done
   * - ``status_victim_ready``
     - out
     - 1
     - a victim slot is available for the next fill (the top leaves it unused)

Every output but ``scan_out`` is 0 from the third rising edge of ``core_clk`` after ``core_rst_n`` falls until the
bank's logic leaves reset. In the netlist ``scan_out`` is the output of the last flop of its scan chain, which need not
have a reset, so it is undefined until the chain is shifted. Outside reset, the fields of a response or beat are 0 in every cycle in which it is not driven:
``lookup_rsp_status`` and ``lookup_rsp_ppa`` while ``lookup_rsp_valid`` is 0, ``update_rsp_id`` and
``update_rsp_status`` while ``update_rsp_valid`` is 0, ``group_open_resident`` while ``group_open_ack`` is 0, and
``writeback_first``, ``writeback_last`` and ``writeback_data`` while ``writeback_valid`` is 0.

Reserved SRAM cycles
~~~~~~~~~~~~~~~~~~~~

A lookup captured at ``t`` reads the pivot SRAMs at edge ``t + 2`` and the extent SRAMs at edge ``t + 4``. A cycle ``t``
in which no lookup is captured therefore leaves both SRAM cycles free, and the top hands each such free cycle to exactly
one owner. The top dispatches to each bank, in each cycle, at most one of a lookup, a grant of the bank's own hold, or a
fill group's reservation.

- The bank uses an SRAM cycle for its own access (update rewrite, write-back read, pivot write of a fill) only when the
  cycle was granted: ``lookup_hold`` is 1 at the output at ``t - 2`` and ``lookup_hold_grant`` is 1 at ``t``.
- A fill group reserved at ``t`` is captured with ``group_valid`` at ``t + 3`` and written to the extent SRAMs at
  ``t + 4``, directly from the input flops. A group and the bank's hold never get the same cycle: the group wins and the
  hold is not granted.
- A lookup that has waited one cycle for a hold goes before the next hold. Fill reservations are never refused.
- The top reserves no cycle for a fill's group before it has seen that fill's ``group_open_ack``, so the first group write
  comes at least four edges after the retag, when every lookup that read the old tag has passed its extent read.
