Bengaline-ACL Integration Notes
===============================

Bengaline-ACL is delivered as one hard block of 423.360 x 282.150 um (119,451 um2, the routed
layout of E25 at b21fd85, release 1.1) with its signal pins on all four edges and its power taken from an area
bump array. The DPU places four instances, for ingress and egress of two 400 GbE ports, and
strings them on one configuration ring. These notes give what chip integration needs. The ports
and registers are specified in Bengaline-ACL Interface and the design in Bengaline-ACL
Specification.

The A0 figures below are from the final A0 databases: the slice of R05, the front end of F09 and
the top of E25 (at b21fd85), as run M03 signed them off. A0 is not signed off: the front end is,
and the slice and the top are open on the items that ``signoff/pending`` lists.

Clocks
------

=============  ==================  ============  ==========================================
Clock          Entry point         Period        Notes
=============  ==================  ============  ==========================================
``clk``        south edge, centre  888.8 ps      core clock, also clocks the pass-through
``ring_clk``   north edge          4.0 ns        asynchronous to ``clk``, ring stop only,
                                                 14 um west of the centre
both (shift)   as above            10 ns         ``scan_en`` = ``scan_mode`` = 1
=============  ==================  ============  ==========================================

- The block needs no relation between ``clk`` and ``ring_clk``. Every crossing inside it is
  synchronized.
- The uncertainty assumed at the pins is 25 ps for setup and 8 ps for hold on ``clk`` and 120 ps on
  ``ring_clk``.

The insertion delay is the mean clock arrival at the top's own registers, from the clock pin,
midway between early and late. The sign-off of E25 (run M03) gives:

==============  =========  =========  =========  ==========================================
Clock           SS         TT         FF         Port registers within (SS, TT, FF)
==============  =========  =========  =========  ==========================================
``clk``         398.8 ps   300.3 ps   245.1 ps   39.9, 30.9 and 29.3 ps (limit 44.4)
``ring_clk``    98.4 ps    73.1 ps    58.9 ps    4.7, 4.1 and 4.1 ps (limit 200)
==============  =========  =========  =========  ==========================================

The port budgets below count from a register at that mean. A chip register that launches into the
block or captures from it must therefore be clocked about one insertion delay after the block's
``clk`` pin, and the chip's tree has to reach the pin that much earlier. The registers inside the
partitions arrive close to the top's (406.2 ps in the front end and 416.0 to 442.5 ps in the
slices at SS, flat timing of E25 in run M03), but every functional port meets a register
of the top first. The block's Liberty carries the insertion in its arcs.

Port budgets
------------

The budgets are external delays against the port's own clock, with a minimum of 0 on every port.
Every input is assumed driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

===================================================  =========  ===========  ==========  ========
Ports                                                Clock      Input delay  Output      Mode
                                                                             delay
===================================================  =========  ===========  ==========  ========
``key_valid``, ``key_data``                          clk        355 ps                   func
``key_ready``                                        clk                     400 ps      func
``result_valid``, ``result_data``                    clk                     400 ps      func
``pt_in``                                            clk        445 ps                   func
``pt_out``                                           clk                     445 ps      func
``ring_in_valid``, ``ring_in_data``                  ring_clk   2.0 ns                   func
``ring_out_valid``, ``ring_out_data``                ring_clk                2.0 ns      func
``scan_en``, ``scan_mode``, ``scan_in[23:0]``        clk        355 ps                   func
``scan_out[23:0]``                                   clk                     400 ps      func
``scan_in[24]``                                      ring_clk   355 ps                   func
``scan_out[24]``                                     ring_clk                400 ps      func
every port but the clocks and resets                 own clock  3.0 ns       3.0 ns      shift
===================================================  =========  ===========  ==========  ========

In ``shift`` the ring ports and chain 24 are timed against ``ring_clk`` and the rest against
``clk``. Every output is driven from a register, through buffers only. ``rst_n`` and
``ring_rst_n`` are asynchronous and need no timing at the pins.

E14 meets every budget at SS, TT and FF. Its tightest output is ``pt_out[240]`` with 14.0 ps of
setup slack at SS. Its one setup miss (-11.3 ps at SS, seven endpoints from ``u_slice0`` into the
result register) is inside the block.

Pass-through bus
----------------

``pt_out`` in cycle n equals ``pt_in`` in cycle n-2 (576 bits). The bus enters on the west edge and
leaves on the east edge on M6, with ``pt_in[i]`` and ``pt_out[i]`` at the same height, one row every
0.38 um from y = 22.3 to 243.3 um. Stage 1 sits in channel P1 (x = 100.9 to 112.8 um) and stage 2 in
P2 (x = 310.4 to 322.3 um), so the outer runs of about 107 um each take 888.8 - 445 - 25 = 418.8 ps
less the flop's own time and the middle run has a full cycle.

- The bus carries no valid bit of its own. Its 1,152 flops have no reset, so ``pt_out`` is unknown
  for the first two cycles after power-up, and neither reset disturbs it.
- The flops are scan flops on the top's ``clk`` chains (``scan_in[23:20]``), so the bus holds
  scan data after a shift.
- The chip routes ``pt_in`` to the west pins and takes ``pt_out`` from the east pins of the same
  row.

Resets
------

- ``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released at any time,
  without relation to either clock. They are synchronized inside the block.
- ``rst_n`` must stay low for at least 32 ``clk`` cycles (28.4 ns) and ``ring_rst_n`` for at least
  8 ``ring_clk`` cycles (32 ns), with both clocks running. This holds at power-up too. At the
  specified clocks the reset handshake between the two domains needs up to 27 and 7 of these
  cycles, which leaves 4.4 ns and 4 ns (Bengaline-ACL Specification, section Resets).
- Either reset may be applied alone. A core reset leaves the ring running and answers ring accesses
  with CORE_RESET. A ring reset leaves the core classifying and keeps every register.
- ``key_ready`` changes only at ``clk`` edges, also when ``rst_n`` falls, so the parser never sees
  it change inside its setup window.
- The block's constraints bound the path from each reset pin to the first flops to one core period
  (888.8 ps) and do not time hold on it.
- In ``shift`` mode ``scan_mode`` bypasses the reset synchronizers. Both resets must be held high
  during shift, as the constraints of that mode assume.

Pin edges
---------

=====  ==============================================================  =====  =======================
Edge   Ports                                                           Layer  Span (um)
=====  ==============================================================  =====  =======================
south  ``key_valid``, ``key_data``                                     M5     x = 166.7 to 210.3
south  ``clk``, ``rst_n``                                              M5     x = 211.64, 212.36
south  ``key_ready``, ``result_valid``, ``result_data``                M5     x = 212.7 to 231.1
north  ``scan_*``                                                      M5     x = 184.7 to 194.5
north  ``ring_*`` (with ``ring_clk`` and ``ring_rst_n``)               M5     x = 197.7 to 224.9
west   ``pt_in[575:0]``                                                M6     y = 22.3 to 243.3
east   ``pt_out[575:0]``                                               M6     y = 22.3 to 243.3
=====  ==============================================================  =====  =======================

The key link and the result face the parser and the action engine on the south side. Positions
are those of A08's routed layout, from the block's lower left corner. The block routes signals up to
M7 and keeps M8 and M9 for its power grid. The chip must not route over it on M8 or M9.

Scan chains
-----------

The block has 25 chains, each with its own ``scan_in`` and ``scan_out`` bit. Shift runs both clocks
at 10 ns with ``scan_en`` and ``scan_mode`` at 1 and both resets high. A chain stays inside one
clock domain and needs no lockup latch.

==============================  ==============  ======  ============  ===================
``scan_in``, ``scan_out`` bits  Level           Chains  Clock         Flops a chain
==============================  ==============  ======  ============  ===================
3:0                             ``u_frontend``  4       ``clk``       597, 598, 598, 598
7:4                             ``u_slice0``    4       ``clk``       358, 359, 359, 359
11:8                            ``u_slice1``    4       ``clk``       as ``u_slice0``
15:12                           ``u_slice2``    4       ``clk``       as ``u_slice0``
19:16                           ``u_slice3``    4       ``clk``       as ``u_slice0``
23:20                           top             4       ``clk``       417, 418, 418, 418
24                              top             1       ``ring_clk``  482
==============================  ==============  ======  ============  ===================

- The lengths are those of the specification, counted at placement with the spare flops. The
  longest ``clk`` chain therefore takes 598 shift cycles.
- The ring chain is 15% longer than the top's ``clk`` chains, outside the 5% balance, which is
  open.
- The project's shift simulation passes through every chain of the routed netlists, with the
  top's 25 chains linked (own checks of A03, and of E15 on E14's database).

Power
-----

The block has one supply pair, VDD and VSS, fed from 40 VDD and 40 VSS bumps of 16 um at 50 um
pitch per rail (bump map in Bengaline-ACL Specification, section Bump map, with the origin at the
block's lower left corner). The VDD bumps form an 8 x 5 array from (24.180, 28.575) um and the VSS
bumps the same array offset by (25, 25) um. Every pad lies over three M9 straps of its own rail.

Static IR drop inside the block must stay within 3% per rail, from those bumps, shared as 2.5% for
the top and 0.5% for each partition. The package and chip grid above the bumps are outside that
budget.

=====================  ==============================  ======================================
Level                  Worst static drop               Run
=====================  ==============================  ======================================
top                    1.953% of VDD                   own drop check of E25 (M03); sign-off's
                                                       model reads 6.78% (``tool:`` row)
slice                  0.504% of VSS (open)            sign-off of R05 (ba1ad34), estimate
front end              0.270%                          sign-off of F09 (307bb89)
=====================  ==============================  ======================================

The sign-off's drop analysis puts each partition's current at one point per strap, so its figure
for the top is the drop of one strap segment carrying a partition's share (12.99% of VDD in E14,
6.78% in E20 to E25; E19's 2.08% counted the slices at no power). The project's drop check spreads it over the straps as placed.

===========================  ==========  ===================================================
Figure                       Value       Source
===========================  ==========  ===================================================
SRAM macro power             128 mW      specified, 32 mW per slice
Total per instance           167.8 mW    sign-off of E25, the three rows below (estimate)
Four slices                  145.2 mW    36.29 mW each, sign-off of R05 (33.4 mW of macros)
Front end                    2.26 mW     sign-off of F09
Top's own cells              20.3 mW     E25 (the total less the rows above)
===========================  ==========  ===================================================

- Sign-off reads the SRAM views without their internal power since 5382613, so each slice counts
  its macros at the specified 32 mW (33.4 mW with the macros' leakage and pins). Before, the kit's
  view added 34.7 mW a slice (E09).
- The activity comes from a simulation without cell delays, so glitch power is left out.
- Leakage is from the TT corner only. SS and FF leakage were not run.

Configuration ring
------------------

The four instances are stops on one ring, each ``ring_out`` wired to the next ``ring_in``, with
the ring master closing the loop. Every stop delays every word by exactly 12 ``ring_clk`` cycles.

- Instance i along the ring (0 being the first after the master) is addressed with hop count i.
  The stops before it decrement the count, it takes the request, and the stops after it forward
  the response unchanged.
- A response reaches the master 48 ring cycles (192 ns) after its header left, plus the wiring
  between stops.
- A request with a hop count of 4 or more comes back to the master as a request with its count
  less 4. Software treats it as addressed to no stop.
- A packet is four words in consecutive cycles. The master must not leave a gap inside a packet,
  since a stop discards a packet with a gap.
- After a ring reset the master sends at least one idle cycle before the first packet.

Rule change
-----------

A rule is changed in one slice at a time. A commit of one table is hitless.

1. Read the slice STATUS until busy is 0.
2. Write STAGE_CHUNK[0] to [7], STAGE_PROTO, STAGE_PORT (interval indices of the current epoch)
   and STAGE_PRIORITY.
3. Write COMMIT with the rule number and the mask of the tables that change.
4. Read STATUS until busy is 0. Check that stage_refused and direct_refused are 0, and clear them
   with a write of 1 if not.
5. For a new rule, set its bit in ENABLE_LO or ENABLE_HI.

A0 keeps no record of a dropped commit. Software must therefore commit only after reading busy 0 and must
not let another agent write the same slice in between.

A change that spans two or more tables holds the rule off while it runs. To keep it in service,
commit the new version under a free rule number with every table that differs, enable it, and then
disable the old rule. While both are enabled, the lower priority value wins, and the lower rule
number on a tie.

Boundary change
---------------

1. Read the top STATUS. The idle epoch is the other one than the epoch bit.
2. Write BOUNDARY0 or BOUNDARY1 of the idle epoch, 60 values sorted in rising order, and check that
   the front end's boundary_refused is 0.
3. For each slice, wait for busy 0, write DIRECT_ENTRY with 0, then 64 pairs of DIRECT_DATA_LO and
   DIRECT_DATA_HI with the new port table (entry e holds bit r for every rule whose port range
   covers interval e, entry 63 only the any-port rules), then PORT_REGISTER with 1. Check that
   port_registered is 1.
4. Write EPOCH_SWAP with the idle epoch. Read the top STATUS until swap_pending is 0, and check that
   the epoch bit has changed and swap_refused is 0.
5. Wait for busy 0 in every slice. Rule changes can go on from then.

Bring-up after a core reset
---------------------------

After a core reset every rule is disabled, every priority is 0, both boundary sets are 0 and
epoch 0 is current, so set 0 cannot be written. The tables keep their old contents.

1. Make a boundary change to epoch 1, as above.
2. Load the chunk and protocol tables, either by filling the spare and writing TABLE_REPLACE for
   each of the nine tables, or by committing every rule with the full mask (0x3FF). A commit with
   mask 0 sets a rule's priority alone.
3. Enable the rules.

Hand-off views
--------------

``make handoff`` writes the views of each revision into ``build/handoff/<rev>/<level>/`` for the
top and both partitions. It builds A0 from the main build's final databases, and B1 once the ECO
has written its databases. The inputs are make variables (``A0_ROOT``, ``A0_VIEWS``, ``B1_ROOT``,
``B1_VIEWS``), so that a kept copy of a revision can be handed off again.

=======================  ==================================  ==========================================
View                     Files                               Written from
=======================  ==================================  ==========================================
Layout                   ``<level>.gds``                     the final GDS. The top's holds the
                                                             partition layouts.
Abstract                 ``<level>.lef``                     the final database, occupied layers
                                                             bloated
Timing model             ``<level>_SS.lib``, ``_TT``,        the final database with its parasitics,
                         ``_FF``                             one session a corner
Netlist                  ``<level>.v``                       the final database, without fill, taps
                                                             and decap
Parasitics               ``<level>.spef``                    the kit's extraction rules
Constraints              ``<level>_<mode>_<corner>.sdc``     the level's SDC read on the final database
                                                             and written out, ``func`` and ``shift``
=======================  ==================================  ==========================================

- The partitions' LEF and Liberty are the views that the flow wrote for the top from the same
  databases. The top's are written the same way: no driving cells on the inputs, source latency 0
  and the constraints of the implementation flow (``scan_mode`` 0, ``scan_en`` free). The top's
  SDC sets driving cells in every mode, so the hand-off skips them while it reads it.
- The top is timed with the partition views of its own revision.
- ASAP7 comes with one set of extraction rules, which holds a single model, and OpenROAD's
  extraction offers corners only as models of that file. There is therefore one SPEF, and it
  serves SS, TT and FF, as in the flow and in sign-off.
- The port budgets refer to the register nearest the mean clock arrival, which the SDC finds at
  each corner on the routed layout. A written SDC is therefore bound to one mode and one corner.
  Values are in ps and fF, as in the project's own SDC files.
- In ``shift`` the register found can differ from the one sign-off uses, because sign-off reads
  the kit's clock-gate Liberty without the condition on its clock arc, and the flow and the
  hand-off read it as the kit has it. The shift budgets are 3.0 ns of a 10 ns period.
- The SDC comes from the constraints as they stand, or as they stood at ``A0_SDC_COMMIT`` or
  ``B1_SDC_COMMIT``. The final A0 databases were built and signed off with the constraints as
  they stand (the budgets of run S06), which is the default.
- ``sources.md5`` in each folder lists the commit, the constraints and the sums of the inputs, and
  ``views.md5`` the sums of the views.

Revisions
---------

A0 and B1 have the same outline, pins, bumps, timing budgets and register map, except as listed.
B1 is a metal-only change on the partitions' routed A0 databases (Bengaline-ACL Specification,
section Spares and the B1 revision).

==============================  ==================================  ==================================
Item                            A0                                  B1
==============================  ==================================  ==================================
Index of a non-first fragment   its port interval, 0 to 60          63, which only any-port rules
                                                                    cover
Slice STATUS bit 3              reads 0                             commit_dropped, sticky, write 1
                                                                    to clear
Partition layouts               as signed off                       spare cells reconnected in metal,
                                                                    no cell added or moved
Top                             as signed off                       A0's database, streamed out again
                                                                    with the B1 partition layouts
==============================  ==================================  ==================================

- In B1 the partitions' GDS, netlists, SPEF and Liberty change, and so do the top's GDS and
  Liberty. The outlines and pins stay, and the top keeps its netlist and SPEF.
- Software that reads slice STATUS bit 3 sees 0 in A0 for every dropped commit and must keep
  committing only after busy reads 0 (section Rule change). In B1 the bit records the drop.
- Rules that match non-first fragments by port in A0 no longer do so in B1, where only any-port
  rules match them.
- The B1 layout must not differ from A0 on any layer below M1. ``make xor-<level>`` compares the
  two GDS of a level (``A0_GDS`` and ``B1_GDS``, by default under ``A0_ROOT`` and ``B1_ROOT``)
  layer by layer, flattened from the top cell, and ``make xor-fault`` shows it failing on an A0
  copy with one standard cell moved.
- The layers below M1 are those under M1 (19/0) in the kit's layer map: well, fin, P_SUB, Gate,
  Dummy, GCut, Active, Nselect, Pselect, LIG, LISD and V0, with every datatype. The source-drain
  trench (SDT, 88) and the threshold implants (SLVT 97, LVT 98, SRAMVT 110) count with them,
  because they are base-layer masks that the kit numbers above the metals. BOUNDARY (100) counts
  too, since every standard cell draws it with its base layers. The metals M1 to M9 and the vias
  V1 to V9 may differ, and the markers (SRAMDRC, TEXT, the die area) are reported only. A layer
  that is not in the map fails the comparison, since it cannot be placed above or below M1.
- The kit's SRAM cells hold no layout, so the XOR sees a moved SRAM only through the wires to it.
  No B1 change moves one.
