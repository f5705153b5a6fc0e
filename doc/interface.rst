Bengaline-ACL Interface
=======================

Bengaline-ACL takes keys on a valid/ready link, returns one result per key at a fixed latency,
passes a neighbour's bus through in two cycles and is configured over a 16-bit register ring. This
document gives what is seen at the top ports, at the partition ports and in the registers, fully
enough to verify the design from. The design behind it is in Bengaline-ACL Specification.

We number ``clk`` edges. A register "loads at edge n" and its output holds the new value in the
cycle after edge n. A value "in cycle n" is the value between edges n and n+1.

Top ports
---------

===================  ===  =====  ========  ====================================================
Port                 Dir  Width  Clock     Description
===================  ===  =====  ========  ====================================================
``clk``              in   1                core clock, 888.8 ps
``rst_n``            in   1      async     core reset, active low
``key_valid``        in   1      clk       a key is offered
``key_data``         in   112    clk       [111:80] source IPv4, [79:48] destination IPv4,
                                           [47:32] destination port, [31:24] protocol,
                                           [23] fragment (1 = non-first), [22:0] tag
``key_ready``        out  1      clk       driven by a ``clk`` flop
``result_valid``     out  1      clk       a result is delivered
``result_data``      out  32     clk       [31:9] tag, [8] hit, [7:6] slice, [5:0] rule
``pt_in``            in   576    clk       pass-through bus, west edge
``pt_out``           out  576    clk       ``pt_in`` delayed exactly 2 cycles, east edge
``ring_clk``         in   1                ring clock, 4.0 ns, asynchronous to ``clk``
``ring_rst_n``       in   1      async     ring reset, active low
``ring_in_valid``    in   1      ring_clk  ring word valid
``ring_in_data``     in   16     ring_clk  ring word
``ring_out_valid``   out  1      ring_clk  ring word valid
``ring_out_data``    out  16     ring_clk  ring word
``scan_en``          in   1                scan shift enable and clock-gate test enable
``scan_mode``        in   1                scan mode, bypasses the reset synchronizers
``scan_in``          in   25     (shift)   one bit per chain, mapping below
``scan_out``         out  25     (shift)   same mapping as ``scan_in``
===================  ===  =====  ========  ====================================================

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0. In ``shift`` mode both are 1 and both
clocks run at 10 ns.

=============================  ==========  ======  ========
``scan_in``/``scan_out`` bits  Level       Chains  Clock
=============================  ==========  ======  ========
3:0                            u_frontend  4       clk
7:4                            u_slice0    4       clk
11:8                           u_slice1    4       clk
15:12                          u_slice2    4       clk
19:16                          u_slice3    4       clk
23:20                          top         4       clk
24                             top         1       ring_clk
=============================  ==========  ======  ========

Key link and results
~~~~~~~~~~~~~~~~~~~~

- A key is accepted at every edge at which ``key_valid`` and ``key_ready`` are both 1 (edge 0 of
  that key). ``key_data`` is ignored at other edges. The sender may drop or change an offered key
  while ``key_ready`` is 0.
- The result register loads at edge 9 and ``result_valid`` is 1 in the cycle after it. The
  latency is 9 cycles. ``result_data`` is defined only while ``result_valid`` is 1.
- Every accepted key gets exactly one result, with its own tag, in key order. The only exception is
  a core reset, below.
- ``result_data`` is ``{tag, hit, rule_id}`` with ``rule_id = {slice, rule}``. A miss gives hit 0
  and rule_id 0.
- ``key_ready`` is 0 in every slot cycle (one in 16, below) and during a core reset, and 1 in all
  other cycles. The link never applies back pressure otherwise. At most 15 keys are accepted in
  any 16 consecutive cycles, and a sender that always offers a key reaches 15/16 of the clock rate
  (1.0547 G lookups/s).

Slot cycles
~~~~~~~~~~~

A 4-bit counter in the top is cleared by the core reset and is 0 in the first cycle in which
``rst_core`` is 0. It counts every cycle and wraps. A cycle in which it is 15 is a slot cycle. In
that cycle ``key_ready`` is 0, and the key register loads the slot marker (no key) at the edge that
ends it. Every bank-map change that a lookup can see, and every epoch swap, takes effect at a slot,
in key order.

Pass-through
~~~~~~~~~~~~

``pt_out`` in cycle n equals ``pt_in`` in cycle n-2, in ``func`` mode, whatever the state of either
reset. Its flops have no reset, and ``pt_out`` is unknown for the first two cycles after power-up.

Resets
------

Both reset pins are asynchronous and synchronized inside the top. ``rst_n`` must be held low for at
least 32 ``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with both clocks
running. The two resets may overlap in any way.

Core reset
~~~~~~~~~~

Let r be the first edge at which the synchronizer's first flop samples ``rst_n`` low, and r' the
first edge at which it samples it high again.

=====================  ============================  ===============================
Signal                 Asserts (loads 1 at edge)     Releases (loads 0 at edge)
=====================  ============================  ===============================
``rst_req``            r+1                           r'+1
``key_ready`` forced   r+2 (loads 0)                 r'+2 (may load 1)
``rst_core``           r+3                           r'+2
``rst_sync``           r+4                           r'+3
``result_valid`` held  r+3 (0 from this edge)        first result after reset
=====================  ============================  ===============================

- The last key that can be accepted before the reset is taken at edge r+2. Keys accepted at edges
  r-6 to r+2 are discarded and give no result, now or later. Keys accepted at edge r-7 or earlier
  give their results normally, the last one in the cycle after edge r+2.
- ``result_valid`` is 0 in every cycle in which ``rst_core`` is 1.
- The first key after the reset can be accepted at edge r'+3. The slot counter is 0 in cycle r'+2,
  so the first slot cycle is cycle r'+17.
- A testbench that does not track r can check the weaker rule that the keys accepted before the
  reset which do return results are the oldest ones, in order, and that none returns after the
  reset.
- The synchronizer can resolve one edge later than these figures in silicon. In simulation the
  figures are exact.
- A core reset returns every register to its reset value and clears the copy engine and both
  boundary sets. SRAM contents are kept. The ring keeps running and ``pt_out`` is unaffected.

Ring reset
~~~~~~~~~~

Let q be the first ``ring_clk`` edge at which the synchronizer samples ``ring_rst_n`` low and q' the
first at which it samples it high.

- ``ring_rst`` loads 1 at edge q+1 and 0 at edge q'+1.
- ``ring_out_valid`` is 0 from edge q+2 until the stop forwards or answers a packet again.
- From cycle q'+1 on, the stop ignores words, and forwards none, until it has seen a cycle with
  ``ring_in_valid`` 0. The next valid word is then a header.
- The core keeps classifying and keeps every register.

Partition ports
---------------

Every partition output is a register output. The ``key_*``, ``lu_*`` and ``cfg_*`` inputs are
registered at the partition's pins. ``rst_sync`` is active high and acts on the partition's flops
directly, as a synchronous reset.

Front end (``acl_frontend``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  =================================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================================
``clk``            in   1
``rst_sync``       in   1      core reset
``key_valid``      in   1      from the top's key register
``key_slot``       in   1      slot marker
``key_epoch``      in   1      epoch of the key or slot marker
``key_addr``       in   64     ``key_data[111:48]``, chunk k is ``key_addr[63-8k -: 8]``
``key_port``       in   16     destination port
``key_proto``      in   8      protocol
``key_frag``       in   1      fragment bit
``lu_valid``       out  1      registered
``lu_slot``        out  1      registered
``lu_epoch``       out  1      registered
``lu_chunk``       out  64     ``lu_chunk[8k+7:8k]`` is chunk k, so chunk 0 is in [7:0]
``lu_proto``       out  8      protocol
``lu_index``       out  6      interval index, 0 to 60 in A0 (63 for fragments in B1)
``cfg_sel``        in   1      one-cycle command strobe
``cfg_write``      in   1      1 write, 0 read
``cfg_addr``       in   8      register address
``cfg_wdata``      in   32     write data
``cfg_rdata``      out  32     read data
``scan_en``        in   1
``scan_in``        in   4
``scan_out``       out  4      tied 0 in RTL, chains are stitched by the flow
=================  ===  =====  =================================================================

The ``lu_*`` outputs of a key load at edge 3 of that key.

Rule slice (``acl_slice``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ===  =====  ==============================================================
Port                  Dir  Width  Description
====================  ===  =====  ==============================================================
``clk``               in   1
``rst_sync``          in   1      core reset
``lu_valid``          in   1
``lu_slot``           in   1
``lu_epoch``          in   1
``lu_chunk``          in   64
``lu_proto``          in   8
``lu_index``          in   6
``win_hit``           out  1      registered, loads at edge 8 of the key. 0, with
                                  ``win_priority`` and ``win_rule``, after edge 8 of a slot
                                  marker or of a cycle with ``lu_valid`` 0
``win_priority``      out  8      registered, 0 on a miss
``win_rule``          out  6      registered, 0 on a miss
``cfg_sel``           in   1
``cfg_write``         in   1
``cfg_addr``          in   8
``cfg_wdata``         in   32
``cfg_rdata``         out  32
``cfg_port_ready``    out  2      bit e is 1 when a bank holds the port table of epoch e and
                                  the copy engine is idle (no commit, pending TABLE_REPLACE or
                                  copy-back; a held registration leaves it idle)
``scan_en``           in   1
``scan_in``           in   4
``scan_out``          out  4      tied 0 in RTL
====================  ===  =====  ==============================================================

The parameter ``RULES`` (default 64, 48 to 64 accepted) sets the rules per slice.

The top's merge takes the lowest ``win_priority`` among slices with ``win_hit`` 1 and the lowest
slice on a tie. The result's hit is the OR of the four ``win_hit``.

Configuration bus
-----------------

The top's configuration master drives one ``cfg_*`` bus with a separate ``cfg_sel`` for each
partition. The top's own registers sit inside the master and behave the same way.

- A command is a one-cycle pulse of one partition's ``cfg_sel`` in cycle c, with ``cfg_write``,
  ``cfg_addr`` and ``cfg_wdata`` valid in that cycle.
- The partition registers the command at edge c+1. A write takes effect at edge c+1 or c+2.
- For a read, ``cfg_rdata`` loads at edge c+2 with the register's value in cycle c+1 and holds it
  until the next command to that partition. The master samples it at edge c+3. For a write the
  value of ``cfg_rdata`` is free.
- The master issues the next command no earlier than cycle c+4. Every command sees the effect of
  every earlier one, and a read after a write returns the state after that write.
- An address that a partition does not decode ignores writes and reads 0.

Configuration ring
------------------

Words and packets
~~~~~~~~~~~~~~~~~

A ring word is ``ring_in_valid`` with ``ring_in_data[15:0]``. A packet is exactly four valid words
in consecutive cycles.

=====  ========  ======================================================
Word   Name      Contents
=====  ========  ======================================================
0      header    [15:14] opcode, [13:12] status, [11:8] reserved, [7:0] hop count
1      address   [15:8] block select, [7:0] register address
2      data0     register bits 31:16
3      data1     register bits 15:0
=====  ========  ======================================================

======  ===============  ==========================================================
Opcode  Meaning          Handling at this stop
======  ===============  ==========================================================
00      reserved         forwarded unchanged
01      read request     taken if hop count is 0, else forwarded with hop count - 1
10      write request    taken if hop count is 0, else forwarded with hop count - 1
11      response         forwarded unchanged
======  ===============  ==========================================================

- Requests should carry status 00 and reserved bits 0. The stop ignores both fields in a request
  and forwards them unchanged in a request that it does not take.
- A taken packet leaves as a response: opcode 11, the stop's status, reserved bits 0, hop count 0.
  Its address word leaves unchanged.
- A read response carries the read data in data0 and data1 when its status is OK, and 0 in both
  otherwise. A write response carries its data words unchanged.

======  ============  ======================================================================
Status  Name          Meaning
======  ============  ======================================================================
00      OK            executed, read data valid
01      CORE_RESET    the core domain was in reset, so the request was not launched, or its
                      acknowledge was ignored
10      BAD_ADDRESS   block select not mapped, not executed
11      NO_TIME       not completed inside the line's delay (two requests already outstanding)
======  ============  ======================================================================

When more than one status applies, the first in the order BAD_ADDRESS, CORE_RESET, NO_TIME is
given. The stop decides BAD_ADDRESS alone, and gives it also while the core is in reset.

==============  =============
Block select    Block
==============  =============
0x00            top
0x01            ``u_frontend``
0x02 to 0x05    ``u_slice0`` to ``u_slice3``
0x06 to 0xFF    BAD_ADDRESS
==============  =============

Timing and framing
~~~~~~~~~~~~~~~~~~

- A word on ``ring_in`` in cycle n leaves on ``ring_out`` in cycle n+12, whether it is forwarded
  or part of a response. ``ring_out_valid`` is 1 exactly in the cycles of words that leave.
- The stop launches a taken request to the core in the cycle after its fourth word, which is 4
  cycles after its header. At the
  specified clocks it completes inside the delay. One further request can wait while one is in
  flight and is launched when the first is acknowledged. Packets for this stop at full rate (one
  every 4 ring cycles) are all answered OK.
- A request that arrives while two are outstanding gets NO_TIME and is not executed.
- If ``clk`` is slower than specified, a launched request that is not acknowledged in time leaves
  with NO_TIME and may still be executed. The stop launches nothing else until its acknowledge.
- A cycle with ``ring_in_valid`` 0 before the fourth word of a packet discards the partial packet.
  It is not executed and none of its words appears on ``ring_out``. A valid word after a complete
  packet starts the next packet.

Registers
---------

Registers are 32 bits at word addresses. RO is read only, RW read/write, W1C write 1 to clear, WO
write only (reads 0). Unlisted addresses and bits read 0 and ignore writes. Every register loads its
reset value on a core reset.

Top registers (block 0x00)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===========  ======  ===========  =================================================
Addr   Name         Access  Reset        Bits
=====  ===========  ======  ===========  =================================================
0x00   ID           RO      0x4143_4C00  identification
0x01   STATUS       mixed   0            [0] swap_pending RO, [1] swap_refused W1C,
                                         [2] epoch RO (current epoch)
0x02   EPOCH_SWAP   WO      none         [0] target epoch
0x03   SCRATCH      RW      0            [31:0]
=====  ===========  ======  ===========  =================================================

- An EPOCH_SWAP write is accepted when every slice's ``cfg_port_ready[target]`` is 1 and no swap
  is pending. Otherwise it is refused and swap_refused is set.
- An accepted swap sets swap_pending. In the next slot cycle the top checks every slice's
  ``cfg_port_ready[target]`` again. If all are 1 the epoch register takes the target at the edge
  that ends the slot cycle, so the slot marker and every later key carry it. If one is 0 the swap is
  dropped and swap_refused is set. Either way swap_pending clears at that edge.
- A swap to the current epoch is accepted under the same rule and changes nothing.
- When a W1C write and a new refusal meet at one edge, the bit is set.

Front end registers (block 0x01)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ===============  ======  =====  ===========================================
Addr          Name             Access  Reset  Bits
============  ===============  ======  =====  ===========================================
0x00          STATUS           mixed   0      [0] boundary_refused W1C, [1] epoch RO
0x01          LOOKUPS          RO      0      count of valid lookups, 32 bits, wraps.
                                              Any write clears it.
0x02          FRAGMENTS        RO      0      count of valid lookups with fragment 1.
                                              Any write clears it.
0x40 to 0x7B  BOUNDARY0[i]     RW      0      [15:0] boundary i of set 0, i = addr - 0x40
0x80 to 0xBB  BOUNDARY1[i]     RW      0      [15:0] boundary i of set 1, i = addr - 0x80
============  ===============  ======  =====  ===========================================

- The front end's epoch (STATUS[1]) is the epoch of the last valid lookup or slot marker at its
  input register.
- A boundary write to the set of the front end's epoch is refused and sets boundary_refused. Because
  the check and the write are made at the same edge, an accepted write is used by every lookup of
  that epoch.
- The counters count lookups at the front end's input register. Slot markers are not counted.
- The interval index of a lookup is the number of boundaries i of its epoch's set with
  port >= boundary[i], 0 to 60.

Slice registers (blocks 0x02 to 0x05)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ==================  ======  ===========  ================================================
Addr          Name                Access  Reset        Bits
============  ==================  ======  ===========  ================================================
0x00          STATUS              mixed   0            bit table below
0x01          ENABLE_LO           RW      0            enable of rules 31:0
0x02          ENABLE_HI           RW      0            enable of rules 63:32
0x03          HOLD_LO             RO      0            hold of rules 31:0
0x04          HOLD_HI             RO      0            hold of rules 63:32
0x08 to 0x0F  STAGE_CHUNK[k]      RW      0            [7:0] value, [15:8] mask (1 = bit compared),
                                                       k = addr - 0x08
0x10          STAGE_PROTO         RW      0            [7:0] value, [15:8] mask
0x11          STAGE_PORT          RW      0            [5:0] low, [13:8] high, [16] any
0x12          STAGE_PRIORITY      RW      0            [7:0] priority
0x13          COMMIT              WO      none         [5:0] rule r, [25:16] table mask
0x14          DIRECT_ENTRY        RW      0            [7:0] spare entry of the next direct write
0x15          DIRECT_DATA_LO      RW      0            [31:0] low half of the next direct write
0x16          DIRECT_DATA_HI      WO      none         [31:0] high half, writes the entry
0x17          PORT_REGISTER       WO      none         [0] 1 register, 0 cancel
0x18          TABLE_REPLACE       WO      none         [3:0] table t
0x19          BANK_MAP_LO         RO      0x7654_3210  code of bank b in [4b+3:4b], banks 0 to 7
0x1A          BANK_MAP_HI         RO      0x0000_09F8  codes of banks 8, 9, 10 in [11:0]
0x20 to 0x2F  PRIORITY[i]         RO      0            priority of rule 4i+j in [8j+7:8j],
                                                       i = addr - 0x20
============  ==================  ======  ===========  ================================================

Enable, hold and priority bits of rules r >= ``RULES`` read 0 and ignore writes.

===  ================  ======  ==============================================================
Bit  Name              Access  Meaning
===  ================  ======  ==============================================================
0    busy              RO      copy engine running (commit, TABLE_REPLACE pending, copy-back)
                               or a port registration held
1    stage_refused     W1C     a STAGE_* write was refused
2    direct_refused    W1C     a DIRECT_*, PORT_REGISTER or TABLE_REPLACE write was refused
3    reserved          RO      reads 0 in A0 (commit_dropped, sticky W1C, in B1)
4    copying           RO      a commit copy or a port copy-back is running
5    port_registered   RO      a port registration is held
6    epoch             RO      epoch of the last valid lookup or slot marker at the slice
===  ================  ======  ==============================================================

==========  ==========================================
Bank code   Meaning
==========  ==========================================
0 to 7      chunk table k
8           protocol table
9           port table of epoch 0
10          port table of epoch 1
15          idle (the spare, a retired bank or a copy-back target)
==========  ==========================================

The reset map is B0 to B7 chunks 0 to 7, B8 protocol, B9 idle (the spare) and B10 the port table of
epoch 0. The spare is the 256-deep bank with code 15.

Table contents and match
~~~~~~~~~~~~~~~~~~~~~~~~

Every table entry is a 64-bit word with bit r for rule r. Bits r >= ``RULES`` are unused.

- In chunk table k, bit r of entry e (0 to 255) is ((e & mask_k) == (value_k & mask_k)).
- In the protocol table, bit r of entry e (0 to 255) is the same with the protocol value and mask.
- In the port table, bit r of entry e (0 to 62) is any || (low <= e && e <= high), and bit r of
  entry 63 is any. Entries 64 and above of a port bank are unused.

A lookup matches rule r when r < ``RULES``, ``enable[r]`` is 1, ``hold[r]`` is 0, and bit r is 1 in
all ten tables at the lookup's entries (chunk k byte, protocol byte, interval index). The port
table is the one of the lookup's epoch. A slice's winner is the matching rule with the lowest
priority, and the lowest rule on a tie. Across slices the lowest priority wins, and the lowest
slice on a tie.

Commit
~~~~~~

- A COMMIT accepted while the slice is not busy latches r, the table mask and every STAGE_* field,
  and sets busy. A COMMIT with r >= ``RULES`` is dropped.
- Mask bit k (0 to 7) is chunk table k, bit 8 the protocol table and bit 9 the port table. Tables
  are copied in that order.
- For each table the slice writes the recomputed column r into the spare, keeping every other bit
  of every entry, and swaps the spare in at a slot.
- A port-table commit is followed by a copy-back into B10, which ends with a second swap at a slot.
  It changes no content.
- ``priority[r]`` takes STAGE_PRIORITY at the swap that makes the last table in the mask visible. A
  commit with mask 0 changes only the priority, at the next slot.
- For a command in cycle c, the next slot is that of the first slot marker at the slice's ``lu_*``
  inputs in cycle c+2 or later, or of one in cycle c+1 (order free).
- A commit of one table leaves ``hold[r]`` 0. A commit of two or more sets ``hold[r]`` when it is
  accepted and clears it at the swap that makes the last table visible.
- busy clears when the last swap (including a copy-back) has been made.
- Bank-map, priority and hold changes made at one slot take effect together. Every lookup accepted
  before that slot sees all old state and every lookup accepted after it sees all new state.
- A read command in cycle c returns the bank map, hold and busy after every slot marker that was at
  the slice's ``lu_*`` inputs in cycle c-1 or earlier, and the priorities after every one in cycle
  c-2 or earlier.

Direct writes, replace and port registration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A DIRECT_DATA_HI write stores {DIRECT_DATA_HI, DIRECT_DATA_LO} into the spare at DIRECT_ENTRY,
  then DIRECT_ENTRY increments and wraps from 255 to 0.
- TABLE_REPLACE with t = 0 to 8 (chunk 0 to 7, protocol) sets busy. At the next slot the spare
  becomes table t's bank and t's old bank becomes the spare, then busy clears. A t of 9 to 15 is
  refused and sets direct_refused.
- PORT_REGISTER=1 maps the spare as the port bank of the slice's idle epoch at once. busy and
  port_registered are set and ``cfg_port_ready`` shows both epochs.
- When the slice sees the registered epoch arrive, it retires the old port bank (code 15), copies
  entries 0 to 63 of the registered bank into B10, swaps at a slot (B10 takes the port code and the
  256-deep bank becomes the spare) and clears busy. port_registered clears when the epoch
  arrives.
- PORT_REGISTER=0 cancels a held registration at the next slot marker at the slice input whose
  epoch is not the registered one. The registered bank becomes the spare again and busy clears. If
  that marker carries the registered epoch the cancel is refused and sets direct_refused. A
  PORT_REGISTER=0 with no registration held is refused the same way. A second cancel while one
  waits for its marker changes nothing.

Concurrent requests
-------------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - COMMIT while a copy or copy-back runs, or while busy for any reason
     - Dropped, not executed. A0 records nothing. The running operation is unaffected.
   * - STAGE_* write while busy
     - Refused, stage_refused set, the register keeps its value. The running copy uses the fields
       latched at acceptance. Reads of STAGE_* are always allowed.
   * - DIRECT_ENTRY, DIRECT_DATA_LO or DIRECT_DATA_HI write while busy
     - Refused, direct_refused set. Nothing is written and DIRECT_ENTRY does not increment.
   * - PORT_REGISTER=1 or TABLE_REPLACE while busy
     - Refused, direct_refused set.
   * - ENABLE write during a commit
     - Accepted at once, like any enable write. The commit never changes ``enable``. A lookup
       matches only with enable 1 and hold 0, so a rule disabled during a commit stays disabled
       after it, and one enabled during a multi-table commit matches only after the commit.
   * - Multi-table COMMIT against lookups in flight
     - Order free for lookups whose match stage falls in cycles c+1 to c+2, which may or may not
       see the new hold. Both see the old tables, since no table has swapped yet.
   * - Enable write against lookups in flight
     - Order free for lookups whose match stage falls in the write's cycles c+1 to c+2. Every key
       accepted after the ring response of the write leaves the stop uses the new value.
   * - EPOCH_SWAP before every slice has registered (early swap)
     - Refused, swap_refused set, epoch unchanged.
   * - EPOCH_SWAP while a slice has a commit, a TABLE_REPLACE or a copy-back under way
     - Refused (``cfg_port_ready`` is 0), swap_refused set.
   * - EPOCH_SWAP while a swap is pending
     - Refused, swap_refused set. The pending swap goes ahead.
   * - EPOCH_SWAP repeated after it was applied
     - During the copy-back it is refused. After the copy-back a swap to the same epoch is accepted
       and changes nothing. A swap back to the old epoch is refused, since its port bank is
       retired.
   * - PORT_REGISTER=0 against an accepted swap
     - Whichever reaches the slot first wins. If the cancel is applied first, the top drops the swap
       at its slot and sets swap_refused. If the swap's slot marker arrives first, the cancel is
       refused and sets direct_refused. No lookup meets a missing port bank.
   * - Boundary write against an epoch swap
     - A write to the set that is not yet the front end's epoch is accepted and used by every
       lookup of that epoch. Once the epoch has arrived at the front end the write is refused.
   * - Counter write (clear) against lookups
     - Order free for lookups at the input register in cycles c+1 to c+2. Later lookups are
       counted.
   * - W1C write against a new refusal of the same bit at one edge
     - The bit is set.
   * - Ring access while the core domain is in reset
     - Not launched, answered CORE_RESET, read data 0. This holds for every block, including the
       top.
   * - Request launched just before a core reset
     - If its acknowledge has not arrived when the ring side sees the core reset, it is answered
       CORE_RESET and a later acknowledge is ignored. It may or may not have been executed before
       the reset, and the reset clears every register it can have changed. A
       direct write to an SRAM can remain there.
   * - Request around the edges of a core reset
     - At the specified clocks, a request launched 5 or more ring cycles after ``rst_n`` falls,
       while it is still low, gets CORE_RESET. One launched earlier gets OK or CORE_RESET. A
       request whose header arrives 2 or more ring cycles after ``rst_n`` rises gets its normal
       status.
   * - Ring reset in mid-packet
     - The partial packet is not executed and its remaining words are not forwarded. A stop
       downstream sees a short packet and discards it. Framing restarts as stated under Ring reset.
   * - Ring reset after a request was launched
     - The request is executed once or not at all, never twice, and no response is sent for it. A
       request that was waiting and not yet launched is dropped.
   * - Back-to-back ring accesses at full rate
     - All executed in order and answered OK.
   * - Read after a write, to any address
     - Returns the state after the write.
   * - Third request while two are outstanding
     - Answered NO_TIME, not executed, read data 0.
   * - TABLE_REPLACE while busy
     - Refused, direct_refused set, nothing changes.
   * - Copy-engine read against a lookup on one bank
     - The lookup has the bank. The engine reads only in slot cycles and cycles with no valid lookup
       at the address stage, and lookups are never delayed.
