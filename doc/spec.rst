Bengaline-ACL Specification
===========================

Bengaline-ACL is the range-and-prefix security-group classifier of the DPU. It takes one 112-bit
key per cycle on a valid/ready link, matches it against 256 rules and returns a 32-bit result
exactly 9 cycles after the key was accepted. It is built in ASAP7 for a core clock of 1.125 GHz
(888.8 ps) as a top level with five hardened partitions, one key front end and four copies of one
rule slice.

The front end maps the destination port to an interval index against 60 programmable boundaries
and cuts the two IPv4 addresses into eight 8-bit chunks. Each slice holds 64 rules as ten tables
with one bit per rule. Every chunk, the protocol and the interval index read their own table, the
slice ANDs the ten words and picks the enabled match with the lowest priority. The top merges the
four slice winners into the result. A rule is changed while lookups go on, by copying a table with
that rule's column rewritten into a spare bank, which then replaces it. One cycle in 16 carries
no key and is kept for these copies. Configuration arrives on a 16-bit register ring in its own
clock domain.

The DPU carries four instances, for ingress and egress of two 400 GbE ports. Everything that is
seen at the ports and registers is specified in Bengaline-ACL Interface. This document gives the
design and the numbers behind it.

Levels and names
----------------

These names are used by the limits, the flow, the scripts and the documents.

=============  ================  ================================
Level          Module            Instances
=============  ================  ================================
top            ``acl_top``       one
key front end  ``acl_frontend``  ``u_frontend``
rule slice     ``acl_slice``     ``u_slice0`` to ``u_slice3``
=============  ================  ================================

- Clocks are ``clk`` (core, 888.8 ps) and ``ring_clk`` (ring, 4.0 ns, asynchronous to ``clk``).
- Resets are ``rst_n`` for the core domain and ``ring_rst_n`` for the ring domain, both active low
  and asynchronous at the pins.
- Modes are ``func`` and ``shift`` (scan shift, both clocks at 10 ns).
- Top port prefixes are ``key_``, ``result_``, ``pt_``, ``ring_`` and ``scan_``. The partition
  buses are ``lu_`` (front end to slices), ``win_`` (slice winner to top) and ``cfg_``
  (configuration).
- The parameter ``RULES`` sets the rules per slice, 64 by default with 48 to 64 accepted. Bank
  width stays 64 and throughput does not depend on it.
- Utilization is (standard cells + macros) / core area, as OpenROAD reports it at the floorplan.

SRAMs, clock gates and synchronizers sit behind the wrappers ``acl_sram_256x64``,
``acl_sram_128x64``, ``acl_clock_gate`` and ``acl_sync``. Every flop has a synchronous reset or
none, because ASAP7 scan flops have no asynchronous reset.

Key and result
--------------

================  ========  ======================================
Field             Key bits  Use
================  ========  ======================================
source IPv4       111:80    chunks 0 to 3, chunk 0 is bits 111:104
destination IPv4  79:48     chunks 4 to 7
destination port  47:32     interval index
protocol          31:24     protocol table
fragment          23        1 for a non-first fragment
tag               22:0      returned with the result
================  ========  ======================================

The result is ``{tag[22:0], hit, rule_id[7:0]}`` with ``rule_id = {slice[1:0], rule[5:0]}``. A miss
returns hit 0 and rule_id 0. The lowest priority value wins. A tie goes to the lowest rule within a
slice and to the lowest slice across slices.

Lookup pipeline
---------------

Every partition registers its inputs and its outputs at its pins. Every path between partitions
therefore runs from a flop through the top's wires to a flop. Edge 0 is the edge at which ``key_valid`` and
``key_ready`` are both 1.

====  =========  ===========================================  =============================================
Edge  Level      Register                                     Work in the cycle before it
====  =========  ===========================================  =============================================
0     top        key register with slot marker and epoch      ``key_valid && key_ready``
1     front end  input register                               top wire
2     front end  four 4-bit group counts and fragment bit     port against the boundaries of the key's epoch,
                                                              count of ones in each group of 15 thermometer bits
3     front end  index (6 bits), ``lu_*`` outputs             sum of the four group counts
4     slice      ``lu_*`` input register                      top wire, fan-out along the south strip
5     slice      SRAM address (the macro is the register)     bank address multiplexer
6     slice      masked match vector                          SRAM read, OR with the inactive flag, AND of
                                                              11 banks, AND with enable and not hold
7     slice      priority stage 1                             64 to 8, in 8 groups of 8
8     slice      winner, ``win_*`` outputs                    8 to 1
9     top        result register                              merge of the four winners
====  =========  ===========================================  =============================================

``result_valid`` and ``result_data`` are driven from the result register. A key accepted at edge 0
gives its result in the cycle after edge 9. The tag and valid bit travel from the key
register to the result register on a delay line in the top's south strip. Results come in key
order, one for every accepted key, and none is dropped except across a core reset.

The bound is 14 cycles, which leaves 5 cycles spare. We keep them unused in A0 rather than spend them
ahead of need. The likely uses, found at placement, are a second stage between the SRAM read and
the AND, and one stage each on the ``lu_*`` fan-out and on the ``win_*`` return. Any added stage
moves the result edge and is a change to this specification.

Reserved slot
~~~~~~~~~~~~~

A free-running 4-bit counter in the top is cleared by the core reset and is 0 in the first cycle
after it. In every cycle in which the counter is 15 ``key_ready`` is 0, the key register loads no
key and carries the slot marker instead. The marker travels down the pipeline like a key. Each
slice uses its slot cycle to read a source bank for the copy engine and to make bank-map changes.

At most 15 keys are taken in 16 cycles, which gives 15/16 x 1.125 GHz = 1.0547 G lookups/s. The margin over the required 1.05 G lookups/s is 0.45%. Pipeline fill alone
can pull a short measurement under the target. The workload therefore measures in steady state
over at least 10,000 lookups.

Tables and rule updates
-----------------------

Banks and the bank map
~~~~~~~~~~~~~~~~~~~~~~

A slice has 11 physical banks. B0 to B9 are ``fakeram_256x64`` and B10 is ``fakeram7_128x64``. Ten
logical tables are mapped onto them: chunks 0 to 7, protocol and port. One 256-deep bank is the
spare. A 4-bit code per bank gives its table (codes in Bengaline-ACL Interface, section Slice
registers). The port table has two codes, one per epoch.

- Each bank's address is the one-hot AND-OR multiplexer of the ten table indices and the copy
  address.
- Each bank's read data is ORed with its inactive flag before the AND. The spare, a retired bank
  and the port bank of the other epoch read as all ones, and the read data needs no demultiplexer.
- The port table has 64 entries (index 0 to 63) in the low half of B10. Indices 0 to 60 are produced
  in A0. Index 63 is reserved for non-first fragments in B1 and its column bit is the any-port flag
  alone, in both revisions.
- Read data is used only in the cycle after a read. The macro's output is undefined in any other
  cycle.

The macro sizes are 16.72 x 42.00 um (702.2 um2) for the 256x64 and 16.72 x 21.60 um (361.2 um2)
for the 128x64. A slice has 10 x 702.2 + 361.2 = 7,383.6 um2 of macros and 172,032 bits. The four
slices carry 44 macros with 29,534 um2.

Commit and copy engine
~~~~~~~~~~~~~~~~~~~~~~

Software stages a rule's fields (a value and a mask for every chunk and the protocol, low and high
interval index, an any flag and the priority) and then writes COMMIT with the rule number r and a
mask of tables. When it accepts the commit the copy engine latches r, the mask and every staged
field. Later staging writes cannot reach a running copy. For each table in the mask, in the order
chunk 0 to 7, protocol and port, the engine:

1. reads every entry of the table's current bank (for the port table, the port bank of the
   current epoch),
2. replaces bit r with the bit recomputed from the latched fields and writes the word to the same
   entry of the spare,
3. after the last write, swaps at the next slot. The spare becomes the table's bank and the old
   bank becomes the spare.

Source reads use the slot cycle and any cycle in which no valid lookup is in the slice's address
stage. Writes to the spare go in any cycle, since no lookup reads it. Under full traffic only slot
cycles are free, and a 256-entry table takes 256 x 16 = 4,096 cycles, or 3.64 us. A port table
takes 64 x 16 = 1,024 cycles (0.91 us) and the same again for its copy-back. A commit of all ten
tables makes 9 x 256 + 2 x 64 = 2,432 reads, which is 38,912 cycles (34.6 us) plus one slot of
wait per swap.

The new ``priority[r]`` is loaded at the swap that makes the last table's new content visible. A
commit with mask 0 changes the priority alone, at the next slot.

Port copy-back
~~~~~~~~~~~~~~

A commit of the port table leaves it in the 256-deep spare, and after that swap B10 is the spare.
The engine then copies the 64 entries back into B10 unchanged and swaps again at a slot. B10 is
then the port bank and the spare is 256 deep again. Because the copy-back changes no content,
priority and hold are settled at the first swap.

One table, several tables
~~~~~~~~~~~~~~~~~~~~~~~~~

A commit of one table is hitless. Every lookup sees the old column or the new one, and both agree
wherever the change does not apply. The rule stays in use throughout.

A commit of two or more tables swaps them one at a time, and a lookup must never see a mix of old
and new columns of one rule. The engine therefore sets ``hold[r]`` from acceptance until the slot
of the swap that makes its last table visible. A lookup matches rule r only when ``enable[r]`` is 1
and ``hold[r]`` is 0.

- ``enable[r]`` belongs to software and is written at any time, also during a commit. The engine
  never writes it.
- ``hold[r]`` belongs to the engine and software can only read it.
- Hitless replacement of a rule that spans several tables uses a free rule number. Software commits
  the new rule there, enables it and then disables the old one.

Bank-map, priority and hold changes made at one slot take effect together. Every lookup ahead of
the slot marker sees all old state and every lookup behind it sees all new state.

Busy and refusals
~~~~~~~~~~~~~~~~~

A slice is busy while the copy engine runs (commit, pending TABLE_REPLACE or copy-back) and while a
port registration is held. A registration leaves no idle bank for a copy. While busy the slice
refuses staging writes, direct writes, PORT_REGISTER=1 and TABLE_REPLACE and records the refusal in
a status bit. A COMMIT received while busy is dropped. A0 records nothing for it and B1 adds a
sticky flag. Configuration accesses complete in order. A status read after a commit therefore sees
busy unless the commit has already ended.

Bulk load and direct writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software can write the spare directly, one 64-bit entry at a time, at an entry pointer that
increments after each write. A filled spare is used in two ways:

- TABLE_REPLACE names a chunk or protocol table. At the next slot the spare becomes that table's
  bank and its old bank becomes the spare. This loads a whole table at once, for example after a
  core reset.
- PORT_REGISTER registers the spare as the port bank of the idle epoch, which is step 2 of a
  boundary change.

Front end and epochs
--------------------

The front end holds two sets of 60 16-bit boundaries in flops, one per epoch. Every key carries an
epoch bit from the top's epoch register, and the front end and every slice select the boundary set
and the port bank by the epoch that the key carries. No lookup sees a mix of epochs.

- Thermometer bit i is (port >= boundary i) for the key's set. The index is the count of ones, 0
  to 60. Software keeps each set sorted so that the index is the interval number.
- The thermometer itself is not registered. The comparator stage counts its ones in four groups of
  15 bits and registers the four 4-bit counts, and the index stage only adds them. With the whole
  count in the index stage the index D pins kept 49.7 ps of setup slack at placement, and with the
  split they keep 393 ps, which the B1 override needs (section B1 changes).
- The fragment bit is registered beside the group counts and feeds the fragment counter. B1 ORs it
  into the six index bits.
- Boundary writes to the set of the front end's current epoch are refused. The front end's epoch
  is the epoch of the last lookup or slot marker it has seen.

Boundary change
~~~~~~~~~~~~~~~

A boundary change is hitless and runs in four steps.

1. Software writes the idle epoch's boundary set in the front end.
2. For each slice, software fills the spare with the new port table (64 direct writes) and writes
   PORT_REGISTER=1. The spare becomes the idle epoch's port bank at once, since no lookup reads it
   yet, and the slice is busy from then on.
3. Software writes EPOCH_SWAP in the top with the target epoch. The top accepts it only if every
   slice reports a registered port bank for the target and an idle copy engine, and no swap is
   pending. An accepted swap is applied at the next slot. The slot marker and every later key carry
   the new epoch.
4. When a slice sees the new epoch it retires the old port bank, copies the new table from the
   256-deep bank into B10 (1,024 cycles under full traffic), swaps at a slot and stops being busy.

A registration can be cancelled with PORT_REGISTER=0 until its epoch arrives. The cancel is applied
at the next slot marker that the slice sees, unless that marker already carries the registered
epoch, in which case the swap wins and the cancel is refused. The top checks the slices' readiness
again in the slot cycle and drops a swap whose registration has gone. Together these rules let a
cancel and a swap cross in either order without a lookup ever meeting a missing port bank.

Configuration ring
------------------

The ring stop sits in the top's north region on ``ring_clk``. The four instances of the DPU are
stops on one ring.

Packets
~~~~~~~

A ring word is ``ring_in_valid`` with ``ring_in_data[15:0]``. A packet is exactly four valid words in
consecutive cycles: header, address, data0 (bits 31:16) and data1 (bits 15:0). The header holds an
opcode (read request, write request, response), a status and an 8-bit hop count. The address holds
an 8-bit block select and the 8-bit register address. The formats and codes are in Bengaline-ACL
Interface, section Configuration ring.

- A request that arrives with hop count 0 is taken by this stop. A request with a larger count is
  forwarded with the count less one.
- A taken packet leaves as a response with hop count 0 and a status (OK, CORE_RESET, BAD_ADDRESS
  or NO_TIME). A read response carries the read data in its data words. A write response carries
  its data words unchanged.
- Responses and the reserved opcode are forwarded unchanged. A packet is therefore executed at most
  once on the ring.

Every word passes through a fixed line of 12 ``ring_clk`` stages. A word on ``ring_in`` in cycle
n appears on ``ring_out`` in cycle n+12. The line gives the stop time to see the whole packet before
its first word leaves, and to complete a read before the header leaves with its status.

Framing
~~~~~~~

A cycle with ``ring_in_valid`` 0 before a packet's fourth word discards the partial packet. It is
not executed and none of its words leaves the stop. After a ring reset the stop ignores words, and
forwards none, until it has seen ``ring_in_valid`` 0 once. A reset in mid-packet therefore costs at
most that packet, at this stop and at every stop downstream.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The stop and the top's configuration master exchange a request toggle and an acknowledge toggle,
each through a two-flop ``acl_sync``. The ring side holds the command (write, address, data) stable
while the request crosses and changes it only at a launch. The core side holds the read data and
status stable while the acknowledge crosses. Neither side's reset changes these holding registers.

The master executes one command at a time on the registered ``cfg_*`` bus, which has a fixed
latency of three ``clk`` cycles from command to sampled read data. The request takes at most
3 ``clk`` cycles to cross and the bus 3 more, and the acknowledge toggles at most 5.3 ns after the
launch. It is seen in the ring domain two ``ring_clk`` edges later. A round trip fits in 4 ring
cycles. One request can wait while another is in flight, and it is still answered inside the
12-cycle delay. Back-to-back packets at full rate (one every 4 ring cycles) are therefore all
answered OK. A third request that finds two outstanding is refused with NO_TIME.

The register map of every block is given in Bengaline-ACL Interface, section Registers.

Resets
------

Scope
~~~~~

- ``rst_n`` resets the core domain. It holds ``key_ready`` at 0 and clears the pipeline's valid
  bits, the tag line, every register, both boundary sets, the epoch and the copy engine. The bank
  map returns to chunks 0 to 7 on B0 to B7, protocol on B8, B9 spare and the port table of epoch 0
  on B10. SRAM contents are kept, but every rule is disabled and nothing matches until software
  loads the tables again. Every port gets index 60 until the first boundary change.
- ``ring_rst_n`` resets the ring domain. It clears the 12-stage line, the framing and the stop's
  request state. ``ring_out_valid`` is 0 while it lasts. The core keeps classifying and keeps its
  registers.

Core reset sequence
~~~~~~~~~~~~~~~~~~~

``rst_n`` goes through a two-flop ``acl_sync`` on assertion and release alike. Its output
``rst_req`` first clears ``key_ready``, which is a ``clk`` flop, and one cycle later the internal
core reset ``rst_core`` asserts. ``rst_core`` is registered again and reaches the partitions as the
active-high synchronous ``rst_sync``. ``key_ready`` therefore changes only at a ``clk`` edge, no key
is accepted from the edge at which it falls, and every register behind the key link is out of reset
before the next key can arrive. Keys still in the pipeline when ``rst_core`` asserts are discarded
and return no result. The exact edges are in Bengaline-ACL Interface, section Resets.

``ring_rst_n`` is synchronized into ``ring_clk`` in the same way and gives ``ring_rst``. In
``shift`` mode ``scan_mode`` bypasses both synchronizers.

Handshake across a reset
~~~~~~~~~~~~~~~~~~~~~~~~

Each side's reset is also synchronized, on both edges, into the other clock. The handshake flops of
a side are reset by that side's own reset or by the synchronized copy of the other's. A side's own
toggle (the ring side's request, the core side's acknowledge) is cleared only once the other side
is seen in reset, when the copy of the other side's handshake reset has been sent back and has
returned. Neither side therefore sees a toggle edge that a reset caused, and no command is executed
twice.

While the ring side sees the core domain in reset, including the return window, the stop launches
no request and answers core accesses with CORE_RESET. An acknowledge that arrives for a request
launched before the core reset is ignored and that packet gets CORE_RESET too.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until the other side has seen it, sent it back and cleared its own toggle, with
both clocks running. Each synchronizer is counted at up to three edges of its own clock, with the
clocks at 888.8 ps and 4.0 ns.

- ``rst_n`` lasts at least 32 ``clk`` cycles (28.4 ns). ``rst_core`` asserts up to 5 cycles after
  ``rst_n`` falls, 3 in the synchronizer and 2 in the flops behind it. The copy into ``ring_clk``
  takes up to 3 ring cycles and the ring side's registered handshake reset one more (16 ns). The
  return into ``clk`` takes up to 3 cycles and the acknowledge toggle clears at the next edge. The
  toggle is therefore 0 at most 27 cycles (24.0 ns) after ``rst_n`` falls, which leaves 5 cycles
  (4.4 ns). The cleared toggle then crosses while the ring side is still held, since the release
  reaches it no earlier than 3 ``clk`` cycles and a ring cycle after ``rst_n`` rises.
- ``ring_rst_n`` lasts at least 8 ``ring_clk`` cycles (32 ns). ``ring_rst`` asserts up to 3 ring
  cycles after ``ring_rst_n`` falls. The copy into ``clk`` takes up to 3 cycles and the core side's
  registered handshake reset one more (3.6 ns), so it is in place before the next ring edge. The
  return takes up to 3 ring edges from there and the request toggle clears at the next one. The
  toggle is therefore 0 at most 7 ring cycles (28 ns) after ``ring_rst_n`` falls, which leaves one
  cycle (4 ns), and the core side has seen the 0 within 3 ``clk`` cycles more, before the reset
  ends. Every stage of the line has its own reset, and one cycle clears it.

Clocks and modes
----------------

``clk`` enters at the centre of the south edge. The top's tree feeds the five partition clock pins,
which are on their south edges, and the top's own registers. Its insertion is matched to each
partition's internal latency as given by the partition's timing view. Inside a slice the SRAM clock
pins lead the slice registers by about 60 ps. This helps the read-and-AND path and covers the
macros' 50 ps input hold without long buffer chains.

The trees are built in three parts at each level:

- The tree builder builds the register tree, with the clock gates and the registers behind them.
  The SRAM clock pins (in a slice) and the partition clock pins (at the top) are off the net while
  it runs, because on its macro tree they would spread the gated registers' arrivals.
- The SRAMs of a slice then get a tree of their own from the clock port: a root buffer, a trunk
  buffer for each macro column and one buffer beside each macro. Delay stages next to the port,
  in front of the register tree or the macro tree, set the lead.
- At the top, each partition clock pin gets a chain of buffers along the south strip, one every
  60 um. Delay stages in front of the top's own tree and delay buffers in front of the early
  partitions then bring every partition's registers (pin arrival plus the midpoint of its view's
  insertion delay) to within 10 ps of the latest, and the top's registers to within 10 ps of an
  aim 34 ps after it (see the clock offset below).

``ring_clk`` enters near the centre of the north edge and clocks the ring stop only.

Clock offset between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balance at the tree is judged on placement estimates, and the top's own tree reads faster once
routed. In E14 the top's registers were 16 ps ahead of the latest slice at the tree, and the flat
timing of the routed design put their mean arrival at SS at 396.0 ps, against 449.5 ps in the
front end and 477.9 to 481.7 ps in the slices. Every crossing out of a slice therefore lost about
85 ps and every crossing into one gained it: the worst flat setup slack was -19.4 ps out of
``u_slice0`` (``win_priority`` into the result register) and +77.4 ps into ``u_slice3``
(``rst_sync``).

We aim the top's registers 36 ps ahead of the slices' once routed, which splits that difference
evenly between the two directions (about +29 ps each on E14's paths). At the tree this is an aim
of 34 ps after the latest partition (``CLOCK_TOP_OFFSET_PS``), which allows for the 70 ps that the
top's tree gains from the estimate to the routed layout. The offset moves no port budget of the
top, since those count from the top's own registers, and it stays inside the port skew limit at
the top's ports. Flat timing reports the arrival at every level (``scripts/flat_timing.sh``) and
shows whether the aim was met.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each partition port is registered on both sides. A partition's SDC gives its ports a budget,
counted from its own registers' mean clock arrival, for the time spent outside the pin. The first
budgets were a quarter of the period for each partition and half for the top, with a 10 fF load
and a ``BUFx4`` driver on every port. The top's layout (E14, ``scripts/port_figures.tcl`` at SS)
showed them to be far from use. A front-end lookup output drove 86 fF, the four slices over about
400 um of wire with no repeater, and the slices' ``lu_*`` pins saw up to 601 ps of slew. The
winner outputs drove up to 28 fF, where ``u_slice0``'s output arc took 474 ps.

The budgets now follow the top's layout. Each is the largest time that the outside of the pin took
in E14, with 15% added. The lookup crossing runs from partition to partition, so its period is
split: 250 ps for the front end's side, 200 ps for the top's buffered wire (127 ps unbuffered in
E14) and 438.8 ps for the slice's side.

=========  ======================  =========  =========================  ===========
Level      Ports                   Direction  Outside the pin in E14      Budget (ps)
=========  ======================  =========  =========================  ===========
slice      ``lu_*``                in         front end and top wire     450
slice      ``win_*``               out        610 (wire and merge)       640
slice      ``cfg_*`` in            in         309                        355
slice      ``cfg_rdata``,          out        312                        360
           ``cfg_port_ready``
slice      ``rst_sync``            in         341                        400
front end  ``key_*``               in         157                        180
front end  ``lu_*``                out        top wire and slice         638.8
front end  ``cfg_*`` in            in         326                        375
front end  ``cfg_rdata``           out        295                        340
front end  ``rst_sync``            in         268                        310
=========  ======================  =========  =========================  ===========

Hold budgets stay at 0 ps (data no earlier than the mean clock arrival), so each partition repairs
its own hold at its pins. The top still times hold at every partition pin with the views. The scan
ports keep half a period in ``func`` and 3.0 ns each way in ``shift``.

The ports also follow a contract with the top. Every data input sees at most 160 ps of slew (half
of the cells' 320 ps limit) and every output at most 30 fF (28 fF measured, with a little margin).
A partition's SDC drives its inputs from a ``BUFx4`` with a 160 ps input transition and loads its
outputs with 30 fF, so it sizes its own port drivers for that load. Its timing views carry the two
figures as ``max_transition`` and ``max_capacitance`` on its pins, so the top's repair buffers the
nets between partitions to them and sign-off's electrical check holds the top to them. The
project's own partition-pin check (``scripts/check_partition_pins.tcl``) also holds every partition
pin to the data slew limit.


=========  ========  ============  ==========================
Mode       ``clk``   ``ring_clk``  ``scan_en``, ``scan_mode``
=========  ========  ============  ==========================
``func``   888.8 ps  4.0 ns        0, 0
``shift``  10 ns     10 ns         1, 1
=========  ========  ============  ==========================

The targets are SS at 0.63 V and 100 C with 5% OCV for setup, FF as well for hold, and an
uncertainty of 25 ps (setup) and 8 ps (hold) on ``clk`` and 120 ps on ``ring_clk``. The SRAM views
are typical only, so the slice times the macros with a 10% derate instead of 5%, and every slack
through a macro is an estimate. Clock gates are
``acl_clock_gate`` with the test enable on ``scan_en``. They gate the boundary sets, the priorities,
the staging registers and the copy engine.

Scan
----

Scan flops (``SDFH*``) are swapped in and stitched by the project's own script, because the flow's
``scan_replace`` does not work on ASAP7. Each chain has its own ``scan_in`` and ``scan_out`` bit,
and the chains of one level are balanced to within 5% of each other. A chain stays inside one clock
domain and needs no lockup latch.

==============================  ==============  ======  ============  ===================
``scan_in``, ``scan_out`` bits  Level           Chains  Clock         Flops a chain
==============================  ==============  ======  ============  ===================
3:0                             ``u_frontend``  4       ``clk``       624, 625, 624, 625
7:4                             ``u_slice0``    4       ``clk``       358, 358, 358, 359
11:8                            ``u_slice1``    4       ``clk``       as ``u_slice0``
15:12                           ``u_slice2``    4       ``clk``       as ``u_slice0``
19:16                           ``u_slice3``    4       ``clk``       as ``u_slice0``
23:20                           top             4       ``clk``       510, 511, 511, 511
24                              top             1       ``ring_clk``  482
==============================  ==============  ======  ============  ===================

The chain lengths are from placement (F09, R07 and A08) and include the spare flops. The top's
five chains hold its 2,153 flops, 1,152 of them in the pass-through, and 372 spare flops. Its ring
chain is 5.7% shorter than its ``clk`` chains, outside the 5% balance, and is still open.

In RTL the partitions' ``scan_out`` pins are tied 0 and passed up, and the top's own five are tied
0. The flow cuts each level's flops into chains by position after global placement and stitches
them, with both ends of every chain on the level's north edge.

Floorplan
---------

.. code-block:: text

                  north: ring_*, ring_clk (centre), scan_* (over C1)
    +----+------+---+------+---+-----------+---+------+---+------+----+
    |    |      |   |      |   | ring stop |   |      |   |      |    |
    |    |  S0  |P1 |  S1  |C1 |           |C2 |  S2  |P2 |  S3  |    |
   W|    |      |   |      |   +-----------+   |      |   |      |    |E
    |    |      |   |      |   | front end |   |      |   |      |    |
    +----+------+---+------+---+-----------+---+------+---+------+----+
    |  south strip: key register, fan-out, tag line, merge, result    |
    +-----------------------------------------------------------------+
                   south: key_*, result_*, clk, rst_n

Sizes
~~~~~

Every outline is derived from a synthesis of its level (ASAP7 LVT, slow corner), as core area =
(cell area + macro area) / starting utilization, rounded to the row and site grid. The slice's comes
from its first synthesis and the front end's from its present one, and an outline is kept when the
netlist changes later.

.. table:: Syntheses and the outlines derived from them

   ===============  ======  ===========  ===========  =======  ===========  =================  ====================
   Level            Cells   Cell area    Macro area   Start    Core needed  Core               Die
   ===============  ======  ===========  ===========  =======  ===========  =================  ====================
   slice            12,540  1,494.8 um2  7,383.6 um2  52%      17,074 um2   69.39 x 246.24 um  71.118 x 248.40 um
   front end        9,833   1,512.8 um2  none         58%      2,608 um2    30.24 x 86.40 um   31.968 x 88.56 um
   top (own cells)  5,725   878.2 um2    none         not set  none         none               423.360 x 282.150 um
   ===============  ======  ===========  ===========  =======  ===========  =================  ====================

The present netlists fill the outlines as follows.

.. table:: Present netlists

   =========  ====================  ===========  ================  ================================
   Level      Cells at synthesis    Cell area    At the floorplan  At placement
   =========  ====================  ===========  ================  ================================
   slice      11,892 and 11 macros  1,444.3 um2  51.7%             53.5%, 12,826 cells
   front end  9,833                 1,512.8 um2  58.0%             68.9%, 10,497 cells
   top        5,725 own cells       878.2 um2    not set           1,418.9 um2 of own cells
   =========  ====================  ===========  ================  ================================

Placed cell counts leave out the well taps.

- The slice's RTL changes after its first synthesis took 648 cells out, so it starts just under
  its 52%.
- Flops are 47% of the front end's cell area and the swap to scan flops adds 12%, which with the
  spare groups and repair buffers takes it to 68.9% at placement.
- The top's own cells include 2,153 flops, 1,152 of them in the pass-through.
- The front end is LVT only. The slice gives SLVT to one cone only, the fan-in of its winner
  register (the stage-2 priority select, 473 cells), which is found by query from the winner
  register at each stage that may resize it. In LVT that select met setup at SS only through
  patch edits, by tenths of a picosecond. SLVT is dont_use for the slice's synthesis and repair
  everywhere else. The top also allows SLVT, which is 337 of its own cells at synthesis (0.5% of
  all cells, against the limit of 28%).

The plan estimated 23,000 cells a slice, 19,000 for the front end and 12,000 for the top's own
cells, about 123,000 in all. The design has 4 x 11,892 + 9,757 + 5,725 = 63,050 synthesized
cells. ``RULES`` is 64, the largest accepted value and the one nearest the planned slice size, and
neither function was padded or cut to reach a size. The planned sizes are therefore corrected to
about 12,000 cells a slice, 10,000 for the front end and 6,000 for the top's own cells.

Slice
~~~~~

The slice height is set by its east column and a south band, and the width follows from the
area.

- B0 to B4 stack in the west column, mirrored (MY) so their pins face east. B5 to B9 and then B10
  stack in the east column in R0, whose pins face west. The macros' pins are on their west edge on
  M4. Stacked macros keep a gap of 0.432 um (nine M4 tracks), because a bank's ``rdata[0]`` pin
  lies 0.024 um above its bottom edge and an abutting bank's obstruction breaks the M4 spacing to
  it. Each macro keeps a 1.5 um halo clear of standard cells.
- Both columns hang from the north edge of the core, which leaves the south band free for the
  ``lu_*`` input registers. The top macros' origins lie on a 2.16 um grid, which puts them on a row
  boundary and their M4 pins on track; the gaps keep the pins of the others on track.
- The core height is 5 x 42.0 + 21.6 + 12.96 = 244.56 um, with a south band of six grid steps,
  rounded up to the grid as 246.24 um.
- The width is 17,074 / 246.24 = 69.34 um, rounded up to the 0.054 um site as 69.39 um. The die
  adds 0.864 um at the west and east and 1.08 um at the south and north.
- The core height was sized with abutting macros. With the gaps, the west column spans y = 35.47
  to 247.2 um and the east column y = 13.44 to 247.2 um, which leaves a south band of 12.36 um
  under the east column, 0.6 um less than planned. The spine
  between the halos is 69.39 - 2 x (16.72 + 1.5) = 32.95 um wide and holds all the logic above the
  south band. The AND tree for each rule bit collects along the spine.
- Pins are on M5 at the 0.048 um track pitch, off the tracks of the M5 supply straps. The south
  edge takes ``lu_*``, ``win_*``, ``clk`` and ``rst_sync`` (98 pins) over 62 um of its 71 um, with
  ``lu_chunk[39:0]`` in the west part, ``lu_valid``, ``lu_slot``, ``lu_epoch``, ``clk`` and
  ``rst_sync`` in the middle, and the rest of ``lu_*`` with ``win_*`` in the east part.
- The north edge takes ``cfg_*`` and ``scan_en`` in its middle, the ``scan_in`` and ``scan_out``
  bits of chains 0 and 1 at the west end and those of chains 2 and 3 at the east end.

Because the eleven banks are spread over 232 um of column, the read-and-AND path from edge 5 to
edge 6 is the slice's critical path. It keeps about 270 ps at placement (estimate, typical-only
SRAM model). Its SRAM clock lead is described in section Clocks and modes.

Front end
~~~~~~~~~

The front end is 31.968 x 88.56 um in the centre column, directly above the south strip. Its core
height is held at 86.40 um, because a taller front end overflows the top's global route on M6
under the ring stop's region and the configuration band above it. The width is 2,608 / 86.40 =
30.19 um, rounded up to the site as 30.24 um.

- Its ``key_*`` inputs and ``lu_*`` outputs are both on the south edge, ``key_*`` in the west part,
  ``clk`` and ``rst_sync`` in the middle and ``lu_*`` in the east part. These are 175 pins on M5
  over 29.9 um of the 32.0 um edge.
- ``cfg_*`` and ``scan_en`` are in the middle of the north edge, with the scan bits at both ends.
- The index register is placed within 6 um of the south edge and 10 um of the ``lu_index`` pins,
  and the index spare group beside it (section Spare groups).

Die and channels
~~~~~~~~~~~~~~~~

The die keeps 3:2 with the long side east-west. Plain channels between partitions are at most
12 um. Partitions are placed on a 0.432 um step, a common multiple of the site width and the M5
pitch, so that their pins stay on the top's tracks.

- The height is 20.25 + 248.4 + 13.5 = 282.15 um, the south strip, a slice and the north margin.
  It is a whole number of 0.27 um rows.
- The partitions and four 12 um channels take 4 x 71.118 + 31.968 + 4 x 12 = 364.44 um. 3:2 asks
  for 1.5 x 282.15 = 423.2 um, which leaves a strip of 29.4 um at the west and at the east edge.
  The strips hold the pass-through port buffers. Because the partitions came out smaller than
  planned, the die reaches 3:2 only with these strips.
- On the 0.432 um step the west strip is 29.808 um, the channels are 11.826 um (P1), 11.826 um
  (C1), 11.664 um (C2) and 11.826 um (P2), the east strip is 29.970 um and the die is
  423.360 x 282.150 um (aspect 1.50).
- The partitions stand in the order S0, P1, S1, C1, centre column, C2, S2, P2, S3 from west to
  east, all on the south strip (y = 20.25 um). The centre column holds the front end and, from
  12 um above it to the slices' north edge, the ring stop's placement region (y = 120.8 to
  268.65 um, 55.5 um wide across C1 and C2).
- The macros are 29,534 um2 of the 119,451 um2 die (24.7%) and the partitions 73,494 um2
  (61.5%). The cells and macros of the present netlists are 37,703 um2 (31.6%).

The south strip carries the key register, the ``lu_*`` fan-out to four slices, the ``win_*``
return, the tag line, the merge and the result register. Its 20.25 um give about 420 M4 and 316 M6
tracks east-west. The busiest point is beside the front end, where the 81-bit ``lu_*`` bus leaves
in each direction with two 15-bit ``win_*`` buses, about 111 wires a side (estimate). The farthest
slice input is about 180 um from the front end's pins, which is one cycle with repeaters in the
strip. At placement the fan-out keeps 455 ps of setup slack.

The north margin (13.5 um) carries the configuration bus to the partitions' north pins.

Pass-through
~~~~~~~~~~~~

A neighbour's 576-bit bus crosses from ``pt_in`` on the west edge to ``pt_out`` on the east edge in
exactly two cycles. Its stage 1 sits in channel P1 (x = 100.9 to 112.8 um) and stage 2 in P2
(x = 310.4 to 322.3 um). The run splits into about 107, 210 and 107 um. The two outer runs each
have 888.8 - 445 - 25 = 418.8 ps less the flop's own setup or clock-to-output time, and the
middle run has a full cycle.

- ``pt_in[i]`` and ``pt_out[i]`` are on the same row, so every bit runs straight east on M6 over
  the partitions. The 576 rows take y = 22.3 to 243.3 um on free M6 tracks between the top's M6
  straps, one wire every 0.38 um.
- The rows stop 25 um below the slices' north edge, where the configuration bus runs east-west on
  M6. With the rows over the full slice height, global routing overflowed 13,645 times, nearly all
  on M6 along the slices' north edges. With the rows stopped short it has no overflow.
- Each stage is 576 scan flops (``SDFHx1``, 0.3645 um2), which fill 210 um2 or 7.2% of an
  11.826 x 248.4 um channel.
- Placement regions hold ``u_pt_stage1.*`` in P1 and ``u_pt_stage2.*`` in P2, and a third region
  holds the ring stop in the centre column. The regions act in global placement only and are
  released before legalization, because the legalizer treats a region as a fence and would push
  the repair buffers on nets across the slices out to the die edge. After detailed placement a
  check requires every instance of a region to lie within 3 um of its box.
- Repeaters can stand only in the top's area. The longest stretch without one is a slice width
  (71.1 um).
- The flops are not reset and sit on the top's ``clk`` chains.

Pins
~~~~

=====  ==============================================  ====  =====  ====================================
Edge   Ports                                           Pins  Layer  Place
=====  ==============================================  ====  =====  ====================================
south  ``key_*``, ``result_*``, ``clk``, ``rst_n``     149   M5     key inputs over 43 um west of ``clk``,
                                                                    ``key_ready`` and ``result_*`` over
                                                                    18 um east of it
north  ``ring_*``, ``scan_*``                          88    M5     ``ring_*`` over the centre column,
                                                                    ``scan_*`` over C1
west   ``pt_in``                                       576   M6     y = 22.3 to 243.3 um
east   ``pt_out``                                      576   M6     y = 22.3 to 243.3 um
=====  ==============================================  ====  =====  ====================================

- ``clk`` is at the centre of the south edge (x = 211.64 um). The ``key_valid`` and ``key_data``
  pins start 30 um west of the front end's key pins and end beside ``clk``.
- ``ring_clk`` is at the west end of the ``ring_*`` pins (x = 197.72 um), 14 um west of the centre.
- Partitions route signals up to M5 and the top up to M7. M8 and M9 carry power only.

Power grid and bumps
--------------------

Partitions have M1 and M2 followpins and M5 straps of 0.12 um, VDD and VSS 0.192 um apart in pairs
at 5.4 um pitch, which are also their supply pins. The standard-cell area has no M4 straps,
because an M4 strap runs parallel to the M2 rails and blocked the M2 to M5 via stacks of the rails
beside it. A macro grid drops vias from the M5 straps, which run on over the SRAMs, onto each
macro's M4 supply bars. Signal pins keep off the M5 strap tracks.

The top has the following grid.

- M1 and M2 followpins and M5 straps of 0.12 um on the top's own rows.
- M6 (east-west) and M7 (north-south) straps of 0.544 um. M5 to M7 are at 10.8 um pitch per rail,
  with VDD and VSS 5.4 um apart.
- M8 (east-west) and M9 (north-south) straps of 1.6 um at 5 um pitch per rail, with VDD and VSS
  2.5 um apart.
- A macro grid over every partition joins the partition's M5 straps to the top's M6 straps.
- The M6 to M7 and M8 to M9 via arrays are spread to a cut pitch of 0.078 um and 0.114 um, since
  the default arrays break the cut spacing rules.

Bump map
~~~~~~~~

The top is fed from an area array of 16 um pads at 50 um pitch per rail, centred on the die.

- VDD bumps are at x = 24.180 + 50k um (k = 0 to 7) and y = 28.575 + 50j um (j = 0 to 4).
- VSS bumps are offset from them by (25, 25) um.
- That gives 40 VDD and 40 VSS bumps, each rail on a 50 um grid.
- Every pad lies over three M9 straps of its own rail, and a pad connects only to the straps of
  its own rail.
- The analysis takes as sources points on those straps inside the pad outline, one every 4 um
  along each strap, which makes 12 points a pad and 480 a rail. A check requires every point to lie
  on an M9 strap of its rail.

Drop budget
~~~~~~~~~~~

Static IR drop must stay within 3% per rail. The drops of the top and of a partition add, and the
limit is shared out as 2.5% for the top and 0.5% for each partition (at 0.63 V, 15.8 mV and
3.2 mV). A partition fed over its M5 straps drops about 0.2% (estimate), which leaves margin in
its share. The top's share is the larger one because a slice draws its SRAM power in a small area.

- Macro power is 3 mW per ``fakeram_256x64`` and 2 mW per ``fakeram7_128x64``. A slice draws
  10 x 3 + 2 = 32 mW of macro power, 1.81 W/mm2 over its 0.0177 mm2, and the four slices 128 mW.
- With macro power alone each VDD bump carries 128 mW / 0.63 V / 40 = 5.1 mA (estimate). Logic
  power comes from the workload run's activity.
- The fake SRAM Liberty charges about 3 mW a macro of its own (2.69 pJ a cycle). The flow's run-time
  copy of each SRAM view drops that internal power. Each macro then counts once, at the
  figures above.
- The kit's timing setup gives M8 and M9 no resistance, so the drop analysis takes their values
  from the extraction rules.

Spares and the B1 revision
--------------------------

Spare groups
~~~~~~~~~~~~

Every level carries spare groups such that every row site has a group within 25 um (Manhattan
distance) and the groups hold at least 2% of the level's cell area. The flow aims at 2.6%. A group
is one run of cells in a row, 5.4 um long, and holds:

- two scan flops (``SDFHx1``), D tied low, on ``clk`` and in a chain,
- one each of NAND2, NOR2, OR2, AOI21 and AO22 (AO22 with an inverter serves as the multiplexer,
  which ASAP7 lacks),
- three inverters, one TIEHI and one TIELO, which ties every spare input low.

From the kit's cell sizes a group is 1.458 um2. The reach is counted from a row site's centre to
the farthest kind of cell in the group, each kind at its nearest cell, in Manhattan distance.
Along its row a group therefore reaches half its length (2.7 um) less than its centre does. The
groups are placed after global placement on a square grid, with 2 um of margin. Its pitch shrinks
from 32.5 um until every point of the core is within the reach of a grid point and the area target
is met. A grid point that falls on a macro or a partition is dropped, and row sites that the grid
then leaves out, such as the rows beside the macros, get a group of their own. Every spare cell
except the flops is kept from repair, and the flops join the chains when these are stitched.

.. table:: Spare groups at placement

   =========  ==================================  =========  ===========================
   Level      Groups                              Cell area  Farthest row site
   =========  ==================================  =========  ===========================
   slice      29 on a 19.2 um grid and beside     2.57%      21.2 um
              the macros
   front end  40 on a 9.2 um grid and the index   3.40%      11.2 um
              group
   top        186 on a 19.2 um grid               14.4%      22.3 um
   =========  ==================================  =========  ===========================

The figures come from the placed databases of runs R07, F09 and A08.

The front end's index group sits beside the index register and carries eight OR2 in addition to
the group's own cells (2.16 um2).

B1 changes
~~~~~~~~~~

A0 ships without the two changes and both revisions are delivered. Each change uses at most 30
spare gates.

1. The index of a non-first fragment is forced to 63, which only any-port rules cover. Six OR2 of
   the index group OR the registered fragment bit into the six index D inputs. OR gates taken from
   distant groups would add 70 to 95 ps at SS (estimate), so the index group sits beside the
   register and A0 keeps at least 100 ps of setup slack at the index D pins. At placement the
   slack is 393 ps.
2. A sticky flag marks a commit received while the slice is busy. It is readable and clearable as
   slice STATUS bit 3, which reads 0 in A0. The STATUS register already has a decoded
   write-one-to-clear strobe, and bit 3 of the read multiplexer is live through other registers. B1
   sets a spare flop on a commit while busy, clears it with the strobe and ORs it into bit 3 under
   the STATUS select.

Because the index is six bits and every bit already carries data in A0, each bit has a register, a
timed arc and a timed top route to the four slices before B1 uses it.

ECO method
~~~~~~~~~~

- Each change is a script on the routed database of its partition. It adds and moves no cell,
  leaves the clock tree alone and only reconnects spare cells in metal.
- Each is proved equivalent to the patched RTL and signed off again with the same limits.
- The top is not rebuilt for B1, because new partition views would give it a new clock tree and
  placement. Its A0 routed database is kept, the partitions' new views and GDS replace the old ones,
  and the top is streamed out and signed off again.
- The B1 GDS is compared with A0 by a layout XOR, which must show no change on any layer below M1.

Derivative D2: compact outline
------------------------------

D2 is an area-recovery derivative for a later DPU. It has A0's function, RTL and testbench, and
the same clocks, modes, port budgets, layers, drop split, spare rules and SLVT share. Only the
slice and the top are laid out again, as the levels ``acl_slice_d2`` and ``acl_top_d2`` (modules
``acl_slice`` and ``acl_top``). The front end is A0's layout, used unchanged, because its column
does not set the die's width. The testbench fixes the latency at 9 cycles, so D2's timing closes
in the layout. D2 has no B1 revision but keeps the spare groups, so that one can be made.

.. table:: D2 targets that differ from A0

   ==================  ===========================  ============================
   Target              A0                           D2
   ==================  ===========================  ============================
   slice start         52%                          65%, macros included
   slice die area      at most 17,900 um2           at most 14,500 um2
   top die area        at most 120,500 um2          at most 93,000 um2
   ==================  ===========================  ============================

Every other target of this specification holds for D2 as written.

D2 slice
~~~~~~~~

A0's slice height is set by its east column of five 256x64 banks and the 128x64 with a south
band. Since the die keeps 3:2, only a shorter slice makes the die smaller. D2 stacks five 256x64
banks in each column and moves the 128x64 (B10) to the south end of the spine.

- The D2 synthesis has 11,890 cells and 1,442.6 um2 of cells with 7,383.6 um2 of macros, so the
  core needs (1,442.6 + 7,383.6) / 0.65 = 13,579 um2.
- Five stacked banks with their 0.432 um gaps are 5 x 42.0 + 4 x 0.432 = 211.728 um. One row
  (0.27 um) and a row halo (1.5 um) lie under the columns and B10, so the banks stand at
  y = 2.88 um, the first M4 track above 1.08 + 0.27 + 1.5 um. The core ends in the row that holds
  the top bank, which gives a core height of 213.57 um (791 rows) and leaves no row above the
  columns.
- The width is 13,579 / 213.57 = 63.58 um, rounded up to the site as 63.612 um. The die is
  65.340 x 215.730 um (14,096 um2).
- The row under the columns carries only taps and fill, since a placement blockage covers it under
  B4 and B9. Its followpins tie the spine's supply grid to the straps over the columns, which
  without it form separate islands that fail the grid's connectivity check.
- The spine between the column halos is 63.612 - 2 x (16.72 + 1.5) = 27.17 um wide.
- B10 stands in R0 with its pins facing west, 2.99 um from the east column (its back and the
  column's pins share no rows, only the two halos). The 10.73 um on its pin side hold 7.73 um of
  rows between the halos. The M4 pins of B4 and B10 face each other across that gap and leave on
  M3 and M5 through it.
- Every pin stands over the spine, because the columns reach both core edges. The south edge takes
  ``lu_chunk[39:0]``, ``lu_valid``, ``lu_slot``, ``lu_epoch``, ``clk`` and ``rst_sync`` over the
  rows beside B10 and the rest of ``lu_*`` with ``win_*`` over B10, whose M5 they cross. The north
  edge takes the ``cfg_*`` bus in the middle and the scan bits at both ends. Two bands inside the
  row edges that no core strap feeds stay free of pins, for the strap pairs of the power grid.
- B10's clock branch hangs from the west column's trunk, so that it sees the same wire and stages
  as a column bank. On its own branch from the root beside it, it led the registers by 137 ps
  instead of about 60 ps.
- Spare groups keep to rows outside the macro halos and the blockages, by the whole length of a
  group, which places them all in the spine and in the row under B10.

D2 top
~~~~~~

The die's height is a slice and the two strips, and its width follows from 3:2.

- The south strip holds the key register, the tag line, the merge and the result register, about
  330 um2 of cells in A0 (124 um2 of them in the key and result registers beside the front end),
  and the ``lu_*`` and ``win_*`` buses. The busiest cut, beside the front end, carries the 81-bit
  ``lu_*`` bus and two 15-bit ``win_*`` buses each way, about 111 wires. At half of the M4 and M6
  tracks (35 a micron between them, less 10% for the M6 straps) these need 7 um, and the cells
  about 4 um of rows at 35% density beside the front end. D2 keeps 18.36 um (68 rows), two thirds
  of it margin for the port buffers and the repeaters on the fan-out.
- The north margin holds the configuration bus to the partitions' north pins, 42 wires out and
  34 back from each slice, about 126 wires at the busiest cut with the scan chains, which need
  about 7.5 um. D2 keeps 12.96 um (48 rows).
- The height is 18.36 + 215.73 + 12.96 = 247.05 um and 3:2 asks for 370.6 um. The partitions
  and four channels of at most 12 um take 4 x 65.34 + 31.968 + 4 x 12 = 341.3 um, which leaves a
  strip of about 14.7 um at the west and the east edge for the pass-through port buffers.
- On the 0.432 um step the west strip is 14.69 um, the channels are 11.988 um (P1 and C1),
  11.664 um (C2) and 11.988 um (P2), and the die is 370.656 x 247.050 um (91,571 um2, aspect
  1.50). The partitions stand on the south strip (y = 18.36 um) with the slices at x = 14.688,
  92.016, 212.976 and 290.304 um and the front end at x = 169.344 um.
- The pass-through rows run from 2 um above the south strip to 25 um below the slices' north edge,
  as in A0, which gives 576 rows on free M6 tracks over 189 um.

D2 bump map and drop
~~~~~~~~~~~~~~~~~~~~

The bump array keeps its 50 um pitch per rail and 16 um pads, centred on the die.

- VDD bumps are at x = 22.828 + 50k um (k = 0 to 6) and y = 11.025 + 50j um (j = 0 to 4), and VSS
  bumps are offset from them by (25, 25) um.
- That gives 35 VDD and 35 VSS bumps against A0's 40 each. A die under about 241 um tall would lose
  the fifth row, and D2's 247.05 um keeps it.
- The sources are points on the M9 straps of each pad's rail inside the pad, one every 4 um, 420 a
  rail.

Before the outline was fixed, the top's own drop check ran on trial placements with A0's partition
runs at their own power, each spread evenly over its straps, and A0's top power on the trial's
cells. At the final outline it read 1.370% (VDD, at a top cell near the front end), where A0's
E29 reads 2.106% in the same model, against the top's share of 2.5%. The smaller array therefore
needs no top straps in P1 and P2. The D2 top keeps A0's grid.
