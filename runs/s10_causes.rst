Release 1.1's misses at their causes (R06, A06, A07)
====================================================

Release 1.1 left the slice 0.09 ps short of setup and 0.004 points over its drop, and the top's
patch round named six cells of one routed database. This pass changed the causes instead: the
slice's grid and the threshold of its select, and the top's placement of port drivers and its
clock tree. Every level was rebuilt from synthesis on a new machine. The front end is F09 again
(its final database equals F09's byte for byte, ``194606cc...``). Figures are sign-off's unless a
line names the flow's own report.

Slice drop
----------

Beside the west SRAM column the rows start at x = 19.08 um, and the first core strap stood at
x = 23.6 um. The M1 and M2 followpins between them (0.018 um wide) were fed from the east only,
so every cell there drew through a 4.5 um cantilever. The leaf buffer that stood there was only
the cell that showed it (R05: 0.504% of VSS at ``clkbuf_leaf_34_clk_regs``).

The grid script (``flow/common/pdn.tcl``) now reads the rows, takes each row edge that faces a
macro column, and where no core strap lies within 1.5 um inside it, adds an M5 strap pair just
inside the edge, clear of every M5 signal pin and 0.5 um from the core straps. The slice gets one
pair, at x = 19.32 um. The east column's rows end 1.1 um from a core strap and need none. The
front end has no macro and gets none.

Slice setup
-----------

The stage-2 priority select was the only path that missed, and only patch edits closed it. We
wrote a report of its worst path (``make slice-path``, flow/common/report_path.tcl) on R06's
routed database, with the flow's extracted parasitics at SS::

    corner slow path u_priority.group_priority_q[45]$_DFF_P_ -> u_priority.win_rule[4]$_SDFF_PP0_/D
    slack 39.4 ps, launch clock 289.5 ps, capture clock 245.2 ps, cell 648.0 ps, wire 119.7 ps

The cells are the larger part. Timed in LVT on the same wires (``REPORT_LVT=1``), the same path
reads -95.0 ps with 796 ps of cells, which is where the LVT design stood before its rounds. The
capture leaf leads the launch leaf by 44 ps, which costs as much again, but a tree change would
move every other path of those leaves.

The fan-in cone of the winner register (``u_priority.win_*``) therefore goes to SLVT: the walk
back from the register's data pins stops at registers and ports and skips hold buffers, and finds
473 cells. It runs at the floorplan and again after each repair (placement, tree, global route),
since repair sees SLVT as dont_use and may size a cone cell back to LVT. SLVT stays dont_use for
the rest of the slice. The specification's line that kept the partitions LVT only now says so.

Results
-------

R06 is the slice built from synthesis with both changes (9368a7f's flow, 8 threads), then its
ECO round and patch round. At the end of routing, before any round, a sign-off run of its
timing, drop and parasitics read::

    OPEN  slack   hold/func/FF: -0.012758 ns, lookup_chunk[25]$_DFF_P_/QN to u_bank10.u_ram/addr_in[1]
    FAIL  ir      nothing fails under the pending row acl_slice:ir: remove the row
    figures: setup_slack_ns=0.015383 hold_slack_ns=-0.012758

The ECO round repaired the hold misses at the SRAM address pins, and the patch round found nothing
to plan. The full sign-off of R06::

    SIGNOFF FAIL acl_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed only because the setup figure moved from the recorded -0.09 ps to +19.0 ps.
The figures were renewed with ``--only slack --record``. The two pending rows of the slice are
gone.

==========================  =====================  ======================
Figure                      R05                    R06
==========================  =====================  ======================
setup at SS, end of route   -16.0 ps (flow)        +15.4 ps (sign-off)
setup at SS, final          -0.09 ps               +19.0 ps
hold at FF                  +4.8 ps                +7.2 ps
drop                        0.504% of VSS          0.328% of VDD, 0.274% of VSS
worst drop at               west column leaf       east column's SRAM clock trunk
clock-pin slew at TT        under 60 ps            59.2 ps (limit 60)
port skew at SS             32.9 ps                18.1 ps
power                       36.29 mW               36.29 mW
leakage                                            1.44 mW
cell area                                          1,832.7 um2
SLVT cells                  0                      475 of 14,285 (3.33%)
==========================  =====================  ======================

The worst setup path is now a stage-1 select (``gen_rule[37].value_q[5]`` to
``final_tag_in[26]``), at +19.0 ps. The filler and decap cells that the platform adds for SLVT
are physical only and are not counted by the SLVT check. The clock-pin slew at TT keeps only
0.8 ps, on a spare flop.

B1
--

The B1 changes were planned again on R06 and F09. The slice's first plan (12 spare gates) tapped
``net3177`` of the ``rst_sync`` tree at a planned 188 ps of slack, and its sign-off then missed by
2.3 ps at a priority clock gate on that branch::

    fail setup/func/SS: -0.002338 ns (at least 0), rst_sync to u_priority.gen_rule[45].u_gate.u_icg/ENA

The planner's slack session (``flow/common/b1_slacks.tcl``) extracted the parasitics but never
gave them to the timer, so every slack it wrote was without wires; the flow's SPEF gives 32 ps on
that pin. The session now writes the extraction to a SPEF and reads it. The new plan (K11, again
12 spare gates) takes ``net3174`` at 72.6 ps. The planner also reads the SLVT Liberty, since the
select's cells are SLVT. The front end's plan still uses 7 spare gates.

Both B1 partitions were signed off without coverage and mutants, to spare the memory that the
top's routing held (``--only`` with every other check): the slice fails only ``record`` (setup
+19.0 ps, hold +7.2 ps, since renewed), and the front end passes its 27 checks. The spare counts
pass for both.

Top
---

A05 left routing at -29.6 ps of setup and -12.5 ps of hold, and its round needed six named edits.
Three causes were changed in the flow, each found by query, so that no edit names a cell:

- Port drivers (``flow/acl_top/post_global_place.tcl``). After global placement, the buffer of
  every port goes beside its port, and the output inverter of each port register beside its
  register. 1,385 buffers and 626 inverters moved. At global route every port's cell stood
  within 3.1 um of its port (A05: 32 ``pt_out`` drivers over 125 um away).
- Tree buffers at their loads (``flow/acl_top/clock_balance.tcl``). A tree buffer whose loads'
  centroid lies over 30 um away goes there, leaves first, and is legalized before any arrival is
  read. 50 buffers moved, and after that far retaps weigh 1 ps a micron.
- The partitions' clock branches. The four slices hang in pairs from one shared buffer, with
  chains of equal stages to each pair's midpoint and on to each pin, and share their balance
  buffers. At the tree the four pins read 252.2 to 252.6 ps (E19: 31 ps apart).

The platform already routes clock nets on M4 and above (``MIN_CLK_ROUTING_LAYER``), so that part
of the plan needed no change.

A06 is the top built from synthesis with these changes and R06's and F09's views (d3c266d, 8
threads). Global route had no overflow after ten extra iterations, setup +1.4 ps and hold
+14.0 ps in the flow's report. Detailed routing ended with no violation and 503,489 um of wire
(E25: 532,620 um). The flow's final report read -9.6 ps of setup on ``pt_in[359]`` and -6.8 ps of
hold on ``pt_in[24]``. The patch round (E26) planned 13 splits for slew and no named edit, and
routed them again with no violation. A sign-off run of its timing, clocks and electrical checks::

    FAIL  slack   setup/func/SS: -0.043043 ns, pt_in[359] to u_pt_stage1.q[359]$_DFF_P_/D; 11 of 5165 endpoints miss, by 0.2954 ns in all
    FAIL  clocks  port_skew/func/SS/clk: 0.070329 ns (at most 0.04444), u_pt_stage2.q[441]$_DFF_P_/CLK at 0.4072, mean 0.4775; 337 of 1305 port registers over
    figures: setup_slack_ns=-0.043043 hold_slack_ns=0.001605

The cause is the tree's first level. Moving branch buffers to their loads made the level-1 nets
longer, and ``clkbuf_1_0_1_clk_regs`` now drives a child 225 um away: 141 ps from its output to
``clkbuf_2_1_0_clk_regs`` at SS, against 60 ps on the matching net of the east half. The west
half, with the stage-1 registers, arrives about 80 ps after the east half, with the stage-2
registers. The stage-2 registers lead the mean by 70 ps, and the stage-1 registers, late, leave
the ``pt_in`` paths too little room between hold and setup, so hold repair put four HB4 cells on
them at global route and setup then missed.

=========================  ===============  ================
Figure                     A05/E25          A06/E26
=========================  ===============  ================
named edits in the round   6                0
port drivers over 50 um    32 (A05)         0
slice clock pins           31 ps apart      within 0.4 ps (tree)
setup at SS                +8.6 ps (E25)    -43.0 ps (E26)
hold at FF                 +3.1 ps (E25)    +1.6 ps (E26)
port skew at SS            39.9 ps (E25)    70.3 ps (E26)
wire length                532,620 um       503,489 um (A06)
=========================  ===============  ================

A07: repeaters on long tree branches
------------------------------------

The second attempt keeps the moves and then gives every tree load that lies over one segment
(``CLOCK_SEGMENT_UM``, 60 um) from its driver a chain of BUFx12f repeaters along the way, so that
the routed wire is what the estimate saw (37 branches). A07 is the top built again from A06's
placement with it (061b00f, 8 threads). In a diagnostic timing session (not kept in the
repository), the stage-1 and stage-2 registers' mean clock arrivals at the tree lay 8 ps apart on
the estimate (A06: 3 ps on the estimate, 82 ps once routed). Global
route had no overflow, setup +10.4 ps and hold +15.0 ps in the flow's report. Detailed routing
ended with no violation and 496,878 um of wire, and the flow's final report read +31.8 ps of
setup. A sign-off run of its timing, clocks and electrical checks, before any patch round::

    OPEN  slack        hold/func/FF: -0.004632 ns, spare_62_sdfhx1_0/QN to spare_52_sdfhx1_0/SI; 3 of 5152 endpoints miss
    OPEN  clocks       port_skew/func/SS/clk: 0.057795 ns (at most 0.04444), u_config.cfg_sel[3]$_SDFF_PP0_/CLK at 0.5343, mean 0.4765; 4 of 1305 port registers over
                       port_skew/func/TT/clk: 0.049503 ns, 1 of 1305 port registers over
    FAIL  electrical   capacitance/func/SS: u_frontend/lu_chunk[55] 31.85 fF (at most 30)
    figures: setup_slack_ns=0.031774 hold_slack_ns=-0.004632

Setup passes with 31.8 ps, and the port skew falls from 337 registers over to 4. The hold misses
on spare scan paths and the partition pin's load are the classes that the patch round's rules
(hold buffers, load splits) take. That round (E27) and the rest of the top's sign-off were not
run in this pass, and the B1 top of this pass was streamed from E26, not A07.

=========================  ===============  ===============  =================
Figure                     E26              A07 (no round)   limit
=========================  ===============  ===============  =================
setup at SS                -43.0 ps         +31.8 ps         0
hold at FF                 +1.6 ps          -4.6 ps          0
port skew at SS            70.3 ps          57.8 ps          44.4 ps
port registers over        337 of 1,305     4 of 1,305
worst partition pin load                    31.85 fF         30 fF
wire length                503,489 um       496,878 um
=========================  ===============  ===============  =================

What was not done
-----------------

- The capture-leaf lead of 44 ps on the select was left as it is.
- R06's full sign-off was run in the work tree, once before ``record`` was renewed and once after
  (``SIGNOFF PASS acl_slice: 29 passed``). The release run is part of ``make signoff``.
- The front end's A0 sign-off was stopped during its coverage compile, to give the memory to A07's
  routing. Its database equals F09, which passed in M03.
- A07's patch round, the top's full sign-off, the B1 top's sign-off, the own checks that need the
  top (flat timing, partition pins, the top's drop, scan shift), the layout XOR, the hand-off views
  and the coverage and mutants of both B1 partitions were not run.
- ``make signoff`` was not run from a clean clone.
