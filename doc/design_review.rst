Bengaline-ACL Design Review
===========================

Each row is a fault that was shown on the architecture with a concrete case before design work
began, together with its severity, the change made to the design and the testbench run or flow
check that covers it. DR-17 to DR-22 were found on the architecture after the first sixteen fixes
had been made, DR-23 to DR-29 on the first full pass, DR-30 and DR-31 on its closure, DR-32 on
the clean build that followed, and DR-33 to DR-35 on the misses of release 1.1. D2-01 to D2-05
were found on the plan of the compact derivative D2 before its layout began. The rules that
resulted are stated in Bengaline-ACL Specification and Bengaline-ACL Interface.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A rule narrowed in one chunk table was held off for the whole 4,096-cycle copy. About
       3,800 lookups that both the old and the new rule deny fell through to a permit rule.
     - serious
     - A one-table commit keeps the rule in use, and its new priority takes effect with the swap.
       Only a multi-table commit holds the rule.
     - commit
   * - DR-02
     - The copy read the staging registers live. Staging the next rule during a copy mixed two
       rules' values in one table and loaded the wrong priority, with no status.
     - serious
     - The engine latches the rule number and every staged field at acceptance. Staging writes,
       direct writes and commits are refused while busy and flagged in status.
     - busy
   * - DR-03
     - With a port bank registered for the idle epoch all eleven banks were in use but busy read 0.
       A chunk commit then overwrote the registered bank and every rule matched every port.
     - serious
     - A registration holds busy until its copy-back ends. Configuration accesses complete in
       order, and a busy read after a commit sees it.
     - epoch
   * - DR-04
     - The epoch swap was a toggle. A retried swap during the copy-back switched back to a partly
       overwritten port bank.
     - serious
     - The swap names its target epoch and is refused, with a status bit, unless every slice has
       a registered bank for it and none is copying.
     - epoch
   * - DR-05
     - A reset of one side left the handshake toggles unequal, so the core executed a stale command
       again. A core reset during a read returned reset data with status OK.
     - serious
     - Each reset reaches the other side and resets the handshake there. The stop ignores the
       acknowledge while the core is in reset and answers CORE_RESET. Refined by DR-17.
     - ring_reset, core_reset, resets
   * - DR-06
     - Change 1 adds 70 to 95 ps at SS to the index path with OR gates from distant groups, and
       A0 kept only 60 ps with no cell to add in B1.
     - serious
     - A0 keeps at least 100 ps of setup slack at the index D pins and places a spare group with
       the OR2 gates beside the index register.
     - front end placed timing report (index D pins), B1 ECO sign-off
   * - DR-07
     - Rebuilding the top for B1 with new partition views gives it a new clock tree and
       placement, and the XOR below M1 fails.
     - serious
     - B1 keeps the A0 top database, swaps in the new partition views and GDS, streams out and
       signs off again.
     - B1 XOR run and the top's frozen check
   * - DR-08
     - A slice draws 32 mW of SRAM power in about 0.02 mm2. With one source point per 50 um bump
       the top drops about 2.7% against a 2.0% share.
     - serious
     - The share is 2.5% for the top and 0.5% for each partition. M8 and M9 straps are at least
       1.6 um wide and the sources are points on the M9 straps under each 16 um pad.
     - top ir check
   * - DR-09
     - The fake SRAM Liberty already charges about 3 mW a macro, so adding the specified macro
       power counts it twice (about 6 mW a macro).
     - serious
     - The flow's run-time copy of each SRAM view drops its internal power.
     - slice power check
   * - DR-10
     - 19,000 cells at 0.11 to 0.13 um2 fill only 44 to 52% of a 40 x 120 um front end, against
       a starting utilization of 58%.
     - serious
     - Every outline is derived from the first synthesis as (cell area + macro area) / starting
       utilization.
     - floorplan check in CI
   * - DR-11
     - 15/16 of 1.125 GHz is only 0.45% over 1.05 G lookups/s. Pipeline fill can pull a short
       measurement under the target.
     - minor
     - The workload measures in steady state over at least 10,000 lookups.
     - workload
   * - DR-12
     - A read sent right after a write found the write in flight and was refused.
     - minor
     - One request waits for the acknowledge of the other and is still answered inside the
       12-cycle delay.
     - ring
   * - DR-13
     - A rule staged with the highest port index set the reserved entry that B1 uses for
       fragments.
     - minor
     - The reserved entry (63) is computed from the any flag alone.
     - busy
   * - DR-14
     - ASAP7 has no multiplexer cell for the spare groups.
     - minor
     - AO22 with an inverter serves as the multiplexer.
     - spare-cell check
   * - DR-15
     - ``key_ready`` stayed 1 at the edge where reset began, so a key was taken into logic that was
       being reset.
     - minor
     - ``key_ready`` is cleared first and the core reset asserts one cycle later (see DR-20).
     - core_reset
   * - DR-16
     - The 8-cycle minimum ring reset is shorter than the 12-stage delay line, which a reset that
       shifts through the line would not clear.
     - minor
     - Every stage of the line has its own reset.
     - ring_reset
   * - DR-17
     - A reset copy asserted asynchronously reaches two synchronous handshake flops on different
       edges, so they differ for one cycle and the last command is replayed. A replayed
       multi-table commit holds a rule off for thousands of cycles.
     - serious
     - Resets cross on both edges through synchronizers. Each side's own toggle is cleared only
       once the other side is seen in reset.
     - core_reset, ring_reset, resets. Each reset edge and its release are swept in 0.47 ns
       steps across a ring transfer, and no command is replayed and no read is answered OK with
       reset data (run B05). In B05's zero-delay runs a copy of the RTL that clears each side's
       own toggle at once passes too. The race runs (B06) repeat the three tests with a
       synchronizer model that resolves each change in two or three cycles at random, over eight
       seeds. The RTL passes all 24 runs, and that copy fails core_reset in six seeds and resets
       in one, each time on a read answered OK with reset data.
   * - DR-18
     - A ring reset that ends between words of a packet misframes the stop, which takes data words
       as a header and can write a wrong register. Downstream, a cut packet is completed with
       words of the next one.
     - serious
     - A packet is four words in consecutive cycles. A cycle with valid 0 discards a partial
       packet, and after a reset the stop waits for valid 0 before framing.
     - ring_reset
   * - DR-19
     - With a 7-bit index and only 0 to 60 used in A0, bit 6 is constant. Synthesis removes its
       register and the A0 top never times the route that B1 makes live.
     - serious
     - The index is six bits and 63 is the reserved entry. Every bit is live in A0 and B1 needs
       six OR2.
     - busy, front end placed timing report (index D pins), B1 ECO sign-off
   * - DR-20
     - ``key_ready`` forced low by the asynchronous reset changes inside the parser's setup window,
       so part of the parser sees the key accepted and part does not.
     - serious
     - ``key_ready`` comes from a ``clk`` flop fed by the synchronized reset request, and the core
       reset asserts one cycle after it falls.
     - core_reset, resets
   * - DR-21
     - Software and the copy engine both wrote the rule's valid bit. A disable written during a
       multi-table commit was undone at its end, and an enable exposed a partly updated rule.
     - serious
     - Software owns ``enable`` and the engine owns ``hold``. Lookups use enable and not hold,
       and enable writes are accepted at any time.
     - commit
   * - DR-22
     - The hop rule and the form of a taken packet were open. Under one reading a write to
       instance 0 leaves with hop count 0 and instance 1 executes it too.
     - serious
     - A stop takes a request that arrives with hop count 0 and otherwise decrements it. A taken
       packet leaves as a response, which every later stop forwards unchanged.
     - ring
   * - DR-23
     - The partitions' SDCs put 10 fF on every output and a ``BUFx4`` on every input, with a
       quarter of the period each way. In the top's layout (E14) a front-end lookup output drove
       86 fF to four slices with no repeater, the slices' ``lu_*`` pins saw up to 601 ps of slew,
       and ``u_slice0``'s winner output took 474 ps into 24.8 fF.
     - serious
     - Budgets by interface from the top's layout with 15% added, 30 fF on every output and
       160 ps of input slew, carried into the views as pin limits so that the top buffers the
       nets between partitions (Bengaline-ACL Specification, partition port budgets).
     - S06; the top's electrical check; ``check-partition-pins``
   * - DR-24
     - The top's tree was balanced on placement estimates and read 70 ps faster once routed, so
       the partitions' registers were about 85 ps later than the top's. Every crossing out of a
       slice lost that offset (-19.4 ps flat, E14).
     - serious
     - The top aims its registers 34 ps after the latest partition at the tree, about 36 ps
       ahead of the slices once routed, which balances the two directions.
     - S06; flat timing (arrival per level, worst crossing in and out of each partition)
   * - DR-25
     - Flat timing counted the top's port budgets from the mean of every register in the flat
       netlist, which lies in the partitions, and read -36.3 ps on ``pt_in[127]``.
     - minor
     - The flat session references the top's ports to the top's own registers, as the top's
       sign-off does, and fails when a reference lies in a partition.
     - ``flat-timing-fault``
   * - DR-26
     - One epoch register per comparator group drove 240 multiplexer selects through three
       buffer levels, and the count of the thermometer missed setup by 22.5 ps (F07). Synthesis
       had kept the group copies apart.
     - serious
     - One epoch register per comparator (60 flops), each driving its 16 selects.
     - F09 sign-off
   * - DR-27
     - The front end's outline came from its first synthesis and started at 60.4% on the
       present netlist. Taking it again with the aspect ratio made it 2.2 um taller and the top
       overflowed on M6 (P07).
     - minor
     - The outline is derived from the present netlist at 58% and keeps the core height of
       86.4 um, so the regions above the front end stay where they were.
     - floorplan check; F09 and A04
   * - DR-28
     - The slice's timing rests on a typical-only SRAM view with a 10% derate, and the records gave
       its slacks and power as measured figures.
     - minor
     - Every figure that rests on the SRAM views is marked as an estimate in the README and the
       run records.
     - README, run records
   * - DR-29
     - The records held a layout picture of the top only, and no worst path of any level.
     - minor
     - Each level's final run has its layout picture and short excerpts of its worst paths in
       ``runs/``.
     - S07
   * - DR-30
     - The top's drop of 2.08% in E19's sign-off counted the slices at no power, since the slice's
       run was not under the build folder when it ran. E20 and E21, with each slice at its own
       run's 36.29 mW, read 6.78% at one point per slice strap, the tool's model that the
       ``tool:`` row had described.
     - major
     - The ``tool:`` row stands again with E21's figure, ``make check-ir-top`` stands in, and
       ``make signoff`` runs the top's sign-off only after both partitions' runs.
     - S08
   * - DR-31
     - Leaf 87 of the top's tree, behind a branch of eight delay buffers, clocked ten stage-2 port
       registers about 30 ps after leaf 88 beside them. After E20's clock-net split the latest of
       them read 44.45 ps of port skew against 44.44 ps (E21), and scan paths from leaves 88 and 94
       into leaf 87 missed hold by up to 6.5 ps (E20).
     - major
     - The patch round gives the three short scan inputs hold buffers (E21) and retaps the ten
       registers to leaf 88 (``flow/acl_top/eco_moves.txt``).
     - S08
   * - DR-32
     - The top's patch edits named the cells of A04, whose global placement was written with the
       slice's views from before R05's patch round. A clean clone builds A05 instead (the placer,
       the tree builder and the global router repeat A05 byte for byte at 1, 4 and 8 threads), so
       ``make signoff`` could not apply the round (M02), and A04's leaf-87 retaps of DR-31 name
       cells that A05 does not have.
     - major
     - The round's edits are planned on A05. Three classes that were named by hand are rules of
       the planner: an output port's far driver and output inverter go beside the port, and a
       net near a partition view's 30 fF output load or 160 ps input slew is split. The rest of
       the moves file names A05's cells and its md5.
     - S09
   * - DR-33
     - The slice's rows that end at the west SRAM column hang from the first core strap, 4.5 um
       east of the row edge, through their 18 nm M1 and M2 followpins alone. Every cell there
       draws through that cantilever, and the leaf buffer that stood there dropped VSS by 0.504%
       against 0.5% (R05). Moving the buffer (R04) only traded the drop for setup.
     - major
     - The grid script reads the row edges that face a macro column and puts an M5 strap pair just
       inside each one that no core strap covers within 1.5 um, clear of every M5 signal pin and
       0.5 um from the core straps. The slice takes one pair, at the west column.
     - sign-off drop on R06: 0.328% of VDD and 0.274% of VSS, at the east column's SRAM clock
       trunk; the same in M05's release sign-off
   * - DR-34
     - The slice met setup at SS only through patch edits. The flow read -16.0 ps on the stage-2
       priority select at the end of routing (R05), the rounds reached +1.6 ps, and every later
       edit, and B1's wires, moved it by tenths of a picosecond. Of the select's data path, cells
       take 648 ps and wires 120 ps at SS, and its capture leaf runs 44 ps ahead of its launch
       leaf (R06 at the end of routing).
     - major
     - The fan-in cone of the winner register goes to SLVT (473 cells), found by query from the
       register's data pins at the floorplan and again after each repair. SLVT stays dont_use for
       synthesis and repair elsewhere in the slice. The cells are the larger part, so the
       threshold is changed there, and the tree and placement are left alone.
     - sign-off timing of R06's routed database before any round: setup +15.4 ps, on a stage-1
       path; the select's own path +39.4 ps in the flow's report, and -95.0 ps with the same
       wires timed in LVT; the slice's release sign-off in M05 passes, setup +19.0 ps (A0 and B1)
   * - DR-35
     - The top's patch round named six cells of A05, and A05 left routing at -29.6 ps of setup
       and -12.5 ps of hold. Global placement left ``pt_out`` drivers over ``u_slice2``, up to
       190 um from their ports after legalization, a tree buffer legalized across a slice drove
       its leaves through 183 um of wire, and the four slices' clock pins differed by 31 ps.
     - major
     - Every port's buffer goes beside its port and each port register's output inverter beside
       the register after global placement. Tree buffers go to their loads' centroid before the
       balance reads any arrival, and a load over 60 um from its driver gets repeaters. The slices
       hang in pairs from one shared buffer with equal chains. The round's moves file is gone, so
       no edit names a cell.
     - A06 and E26: port drivers within 3.1 um of their ports, slice pins within 0.4 ps at the
       tree, no named edit, but the moved branch buffers lengthened a level-1 tree net (141 ps)
       and E26 failed port skew (70.3 ps) and setup (-43.0 ps). A07 adds repeaters on long tree
       branches: setup +31.8 ps and port skew 57.8 ps with 4 registers over (44.4 ps), before
       its patch round. The four lay behind the balance's delay buffers; the round's skew rule
       takes out the buffer nearest each (E28), and E29, with partition outputs split over 27 fF
       and 5 ps of hold kept inside the top, passes slack (+58.4 ps, hold +4.75 ps at FF), clocks
       (port skew 34.2 ps) and electrical (``runs/s11_port_skew.rst``). M05, ``make signoff``
       from a clean clone, builds the same top (its DEF equals E29's), and its release sign-off
       fails only on the ``tool:`` drop row (``runs/s12_release.rst``)

Reset coverage
--------------

Two reset pins act on the design, ``rst_n`` for the core and ``ring_rst_n`` for the ring. The
partitions have no reset pin of their own. Their ``rst_sync`` is ``rst_core`` registered once in
the top, so it asserts and releases one ``clk`` edge after ``rst_core`` and is tested by every run
that resets the core. In those runs the bench reads the status, enable, hold, bank-map and
priority registers of the slices back after the reset and checks the lookups that follow against
the reset bank map. The table names the testbench runs (their ``+test`` argument) that cover each
case. The minimum lengths are 32 ``clk`` cycles and 8 ``ring_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - ``rst_n`` (and ``rst_sync``)
     - ``ring_rst_n``
   * - Alone
     - core_reset, resets
     - ring_reset, resets
   * - In mid-traffic
     - core_reset and resets, with a key offered in every cycle or at random rates and ring
       accesses in flight
     - ring_reset, with keys in every cycle and resets inside back-to-back packets
   * - Access in the first cycle after it ends
     - core_reset (a ring read in the first ring cycle after ``rst_n`` rises, keys offered in
       every cycle), resets
     - ring_reset and resets (a packet in the first ring cycle after, which must be dropped, and
       a read behind one idle cycle), the start of every run
   * - Minimum length alone
     - core_reset, resets
     - ring_reset, resets
   * - Minimum length together
     - the start of every run, resets (together, one inside the other, in 72 steps across a
       transfer, and in six rounds with a random offset)
     - as for ``rst_n``
   * - From a random start state
     - resets, which powers up with random registers and memories and then runs 18 rounds of
       resets from random traffic, ring bursts and copies
     - as for ``rst_n``
   * - In each cycle of a transfer between clocks
     - core_reset (assertion at each ``clk`` cycle over 20 ring cycles, in 0.47 ns steps over the
       crossing, release in 0.47 ns steps), resets (both together in 0.47 ns steps)
     - ring_reset (assertion at each ring cycle from the header, in 0.47 ns steps over the
       crossing, release in 0.47 ns steps across the idle cycle that frames the next packet),
       resets (both together)
   * - D2-01
     - At the statement of work's 52% the slice's core is (1,494.8 + 7,383.6) / 0.52 =
       17,074 um2, A0's own outline, and the floorplan generator and both floorplan checks looked
       the 52% up by block name, so a D2 slice would fail CI and sign-off against its 14,500 um2.
     - serious
     - D2's slice has a starting utilization of its own, 65% with its macros, under the level name
       ``acl_slice_d2``. The front end is A0's layout and has no D2 goal.
     - ``check-floorplan-slice-d2`` on G03's placement passes at 66.0% against 65%, and
       ``check-floorplan-fault-d2``, in which A0's placed slice must fail the D2 check, fails it
       on 52.5% and on 17,666 um2 over the 14,500 um2 goal (both in ``make test``)
   * - D2-02
     - In a 58 um slice the spine is 22.8 um, and B10 in it leaves two gaps of about 3 um inside
       the halos, through which the pins of B10 and of the banks beside it need about 5.8 of the
       6.1 um on M3 and M5.
     - serious
     - The slice is 65.34 um wide. B10 stands 2.99 um off the east column with its pins facing
       west, which leaves 10.73 um between it and B4, whose pins face it.
     - G03's global route: no overflow, M3 60.9% and M5 50.2%, congestion maps in
       ``runs/g03_congestion_m3.png`` and ``runs/g03_congestion_m5.png``; routed with no violation
       (``runs/s13_d2.rst``)
   * - D2-03
     - A 90,000 um2 die at 3:2 is at most 244.9 um tall, while a 214 um slice with A0's strips
       makes 247.9 um, and the plan's widths did not add up (340 against 348 um).
     - serious
     - The goal is 93,000 um2. The south strip (18.36 um) and the north margin (12.96 um) are each
       derived from what they hold, and the die is 370.656 x 247.050 um (91,571 um2, aspect 1.50)
       with channels of 11.664 to 11.988 um.
     - ``check-floorplan-top-d2`` and ``check-layout-top-d2`` (aspect, strips, channels of at most
       12 um) pass on H02, and so does sign-off's die-area goal (91,571 um2)
   * - D2-04
     - A0's top reads 2.144% against 2.5% with 8 x 5 bumps a rail. A 348 x 232 um die holds 7 x 4,
       and the same 167 mW then scales the figure to between 2.47% and 3.07%.
     - serious
     - The D2 bump map (7 x 5 a rail, since the die is over 241 um tall) is in the specification.
       The top's drop check ran on trial placements with A0's partition power before the outline
       was fixed and read 1.370% at H02's outline, so no top straps were added.
     - ``check-ir-top-d2-trial`` on H01 (1.662%) and H02's placement (1.370%), against 2.106% for
       A0's E29 in the same model, and ``check-ir-top-d2`` on H02's routed top (1.921%); the D2 top
       is not final yet
   * - D2-05
     - The flow and the checks found a level by its module's name: the slice's generator writes
       ``flow/acl_slice/outline.mk``, the flow uses ``build/acl_slice``, and the top's drop check
       reads ``build/signoff/<master>`` and A0's bump file, so a D2 build would overwrite release
       1.2. The locked testbench also fixes the latency at 9 cycles.
     - serious
     - Every make target and own script takes the level's name apart from the module's
       (``acl_slice_d2``, ``acl_top_d2``), and D2's timing closes in the layout.
     - U01 and U02: release 1.2's partitions rebuilt in a clean clone after D2's scripts landed,
       with ``6_final.odb`` equal to R06 and F09 byte for byte; ``signoff lock`` passes with the
       locked testbench
