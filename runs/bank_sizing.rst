Bank sizing by directory slots
==============================

The first synthesis of the complete bank came out well above the plan's 22,000 cells, so the sizing parameter ``SLOTS``
was set by three synthesis runs of the same RTL with the flow's script (``flow/synth.tcl``, slow corner, LVT, RVT and
SLVT allowed), each with only ``SLOTS`` changed by ``read_slang -G``.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - cells
     - flops
     - SLVT share
   * - 32
     - 29,742
     - 4,594
     - 13.2%
   * - 24
     - 27,145
     - 4,306
     - 16.3%
   * - 16
     - 24,171
     - 4,009
     - 13.5%

Each slot costs about 350 cells, most of it in the directory's four tag comparators and the victim and write-back
choice. 16 is the legal value nearest the plan, so the bank was set to 16 slots (commit 5a25671), and the interface states
16 slots per bank. The bank is still about 10% above the plan at 16 slots, and it was neither padded nor cut. Later
fixes brought the flow's count to 24,877 cells (4,064 flops).

The runs were made on the bank RTL of commit efeec36 with the flow script of commit c0b7a69. They were not repeated at
24 and 32 slots on the final RTL.
