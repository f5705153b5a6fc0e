Bengaline-ACL Integration Notes
===============================

Bengaline-ACL is delivered as one hard block of 422.928 x 282.150 um (from the floorplan, to be
confirmed by the routed layout) with its pins on all four edges and its power taken from an area
bump array. The DPU places four instances, for ingress and egress of two 400 GbE ports, and
strings them on one configuration ring. These notes give what chip integration needs. The ports
and registers are specified in Bengaline-ACL Interface and the design in Bengaline-ACL
Specification.

Clocks
------

=============  ==================  ============  ==========================================
Clock          Entry point         Period        Notes
=============  ==================  ============  ==========================================
``clk``        south edge, centre  888.8 ps      core clock, also clocks the pass-through
``ring_clk``   north edge          4.0 ns        asynchronous to ``clk``, ring stop only,
                                                 13 um west of the centre
both (shift)   as above            10 ns         ``scan_en`` = ``scan_mode`` = 1
=============  ==================  ============  ==========================================

- The block needs no relation between ``clk`` and ``ring_clk``. Every crossing inside it is
  synchronized.
- The top's clock tree is balanced to the partitions' internal latency. The insertion delay seen
  at the ``clk`` pin is given in the block's timing view.
- The uncertainty assumed at the pins is 25 ps for setup and 8 ps for hold on ``clk`` and 120 ps on
  ``ring_clk``.

Resets
------

- ``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released at any time,
  without relation to either clock. They are synchronized inside the block.
- ``rst_n`` must stay low for at least 32 ``clk`` cycles and ``ring_rst_n`` for at least 8
  ``ring_clk`` cycles, with both clocks running. This holds at power-up too.
- Either reset may be applied alone. A core reset leaves the ring running and answers ring accesses
  with CORE_RESET. A ring reset leaves the core classifying and keeps every register.
- ``key_ready`` changes only at ``clk`` edges, also when ``rst_n`` falls, so the parser never sees
  it change inside its setup window.
- In ``shift`` mode ``scan_mode`` bypasses the reset synchronizers. Both resets should be held high
  during shift.

Port timing
-----------

The budgets are external delays against the port's own clock. Every input is assumed driven by
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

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
``scan_in``, ``scan_en``, ``scan_mode``              (shift)    3.0 ns                   shift
``scan_out``                                         (shift)                 3.0 ns      shift
===================================================  =========  ===========  ==========  ========

Every output is driven from a register, through buffers only. ``rst_n`` and ``ring_rst_n`` are
asynchronous and need no timing at the pins.

Pin edges
---------

=====  ==============================================================  =====  =======================
Edge   Ports                                                           Layer  Span (um)
=====  ==============================================================  =====  =======================
south  ``key_valid``, ``key_data``                                     M5     x = 167.1 to 210.1
south  ``clk``, ``rst_n``                                              M5     x = 211.45, 212.17
south  ``key_ready``, ``result_valid``, ``result_data``                M5     x = 212.5 to 230.9
north  ``scan_*``                                                      M5     x = 185.1 to 194.9
north  ``ring_*`` (with ``ring_clk`` and ``ring_rst_n``)               M5     x = 198.2 to 224.5
west   ``pt_in[575:0]``                                                M6     y = 22.3 to 243.3
east   ``pt_out[575:0]``                                               M6     y = 22.3 to 243.3
=====  ==============================================================  =====  =======================

The key link and the result face the parser and the action engine on the south side. The
pass-through bus enters west and leaves east two cycles later, and ``pt_in[i]`` and ``pt_out[i]``
sit at the same height. Positions are from the block's lower left corner and are final for the
floorplan. The block routes signals up to M7 and keeps M8 and M9 for its power grid. The chip must
not route over it on M8 or M9.

Power
-----

The block has one supply pair, VDD and VSS, fed from 40 VDD and 40 VSS bumps of 16 um at 50 um
pitch per rail (bump map in Bengaline-ACL Specification, section Bump map, with the origin at the
block's lower left corner). The VDD bumps form an 8 x 5 array from (23.964, 28.575) um and the VSS
bumps the same array offset by (25, 25) um. Static IR drop inside the block stays within 3% per rail, measured from
those bumps. The package and chip grid above the bumps are outside that budget.

===========================  =============  ================================================
Figure                       Value          Source
===========================  =============  ================================================
SRAM macro power             128 mW         specified, 32 mW per slice
Logic and clock power        not yet run    workload run activity, routed layout
Leakage                      not yet run    routed layout, SS and FF corners
Total per instance           not yet run    sum of the above
===========================  =============  ================================================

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
