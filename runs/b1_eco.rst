B1 metal-only change on the A0 snapshot (K01 to K06)
====================================================

B1 differs from A0 in two places: a non-first fragment takes index 63 in the front end, and the
slice keeps a sticky ``commit_dropped`` flag in STATUS bit 3. Both are made on the routed A0
databases with spare cells only, and the top is streamed again around the new partitions. These
runs use the frozen A0 snapshot (front end F07, slice E09, top E14), with the SDCs and view script
that its sign-off used (partitions at 1c02383, top at 808b922). Figures marked "flow" come from the
stage's own one-corner sessions (``make b1-LEVEL-timing``), the rest from ``signoff run``.

The stage
---------

Each change is one make target in ``flow/b1.mk`` on the level's A0 database, in the flow variant
``b1`` of ``build/b1/eco/LEVEL``:

- ``flow/common/b1_slacks.tcl`` extracts the A0 database and writes each net's worst setup slack at
  SS. A net that a change loads must keep 40 ps.
- ``scripts/b1_eco_plan.py`` finds the spare cells by their group names and the nets by function.
  The A0 netlist keeps register names but no net names, so the planner simulates the
  combinational netlist on 4,096 random register states (the address register biased to the
  decoded addresses) and takes the nets that equal a product of named registers' bits and depend
  on no other register. Each needed product is covered by the fewest such nets, and spare NAND2,
  NOR2, OR2 and INV cells make the rest, each on the free spare nearest the pins it joins. The
  sign-off equivalence check then proves the result.
- ``flow/common/b1_eco.tcl`` moves only pins of spare cells and inputs of other cells, destroys the
  wires of the touched nets, and routes them with the incremental global router and the detailed
  router, inside A0's extent. No filler is removed or placed.
- The flow's final report and stream then write the database, netlist, parasitics and GDS.

``make b1-views`` writes each partition's Liberty at SS, TT and FF and its GDS, and keeps A0's
abstract where the B1 shapes lie inside it, so that the top stays as routed; its fault input
(``make b1-abstract-fault``) grows one obstruction by 30 nm and fails. ``make b1-spares`` compares
each B1 database with its A0 input and fails on more than 30 spare gates, on any instance added,
removed, moved, turned or resized, and on a clock net with other pins or wires. Its fault input
(``make b1-spares-fault``) moves one logic cell by a site and fails with ``FAIL b1-spares: moved``.

Front end (K01, K04)
--------------------

The six OR2 come from the index group (``spare_40``), and an INVx1 of the group beside
``compare_frag`` gives the fragment bit in true polarity, since its register has only QN and no
net carries the bit itself. The inverter drives the 80 um of wire from ``compare_frag`` at the
north end down to the index register.

K01 routed that wire along the east edge, within 30 nm of the die, where A0 has no shape. The front
end's abstract, whose obstruction is the extent of every shape, then grew from x = 30.305 um to
30.335 um on every layer, and the top's sign-off failed it against the abstract that the top was
routed with (``lef/acl_frontend``, K05). K04 (commit 2154ab6) writes A0's abstract first and keeps
routing obstructions on the strips between its extent and the die while the routers run. The
detailed router then moved eight untouched nets near the edge as well, and the B1 shapes lie inside
A0's obstruction (M5 now ends at 30.263 um). The views (commit c2f7467) keep A0's abstract for a
partition whose pins are A0's and whose shapes lie inside A0's obstructions, which holds for K03 and
K04, and fail otherwise.

=========================  ==========================================================
Spare gates                7 (6 OR2 of ``spare_40``, 1 INVx1 of ``spare_9``)
Nets routed again          16 (7 new), 0 violations after the detailed router
Other nets with new wires  K01 none, K04 eight; 548 clock nets unchanged
Stage time                 K01 12.8 min at 2 threads, K04 22.0 min on a loaded machine
=========================  ==========================================================

=========================  ============  ============  ============
Front end                  F07 (A0)      K01 (B1)      K04 (B1)
=========================  ============  ============  ============
Setup WNS, SS              -22.5 ps      -22.5 ps      -22.5 ps
Setup TNS, SS              -111.3 ps     -112.0 ps     -122.9 ps
Hold WNS, FF               +3.6 ps       +3.6 ps       +3.7 ps
Index D setup, SS (flow)   +416.2 ps     +394.4 ps     +394.4 ps
Index D hold, FF (flow)    +36.5 ps      +38.2 ps      +38.2 ps
Wire length                104,861 um    105,007 um    105,004 um
Vias                       159,213       159,310       159,322
=========================  ============  ============  ============

Sign-off: equiv, rtl, frozen (no change in placement, base layers, clock tree, pins or outline),
drc, lvs, routing and the five goals pass in K01 (full run) and K04 (layout, logic and timing
groups). The setup miss is F07's own (``group_epoch[0]`` to ``thermometer_count[2]``), with no
pending row for the B1 name. K04 misses it at 20 endpoints and 11.6 ps more in all than F07, since
some of the eight nets that the router moved near the east edge lie on those paths.

Slice (K02, K03)
----------------

The flag is the spare flop ``spare_19_sdfhx1_1``, 4.4 um from ``cfg_rdata[3]``, already on a clock
leaf and in scan chain 1. No A0 net carries ``commit_access`` or the STATUS decode whole, so the
planner builds them from partial decodes of the command register: ``commit_access & busy`` from
four nets (the address bits in two pieces, ``sel & write`` and ``busy``), the clear from the whole
STATUS write decode and ``wdata_q[3]``, the read term from three. The decode logic sits in the
middle of the slice, about 110 um from the flag, so the gates follow it there.

K02 put the read term at the register's D input, gated there with the reset. Sign-off missed setup
by 127 ps at SS from ``rst_sync`` to ``cfg_rdata[3]``: the port's budget leaves the reset little of
the cycle, and the detour through four spare gates took the rest. K03 (commit 46f1405) ORs the read
term into the input of the register's D driver (an OA21) that the driver already gates with the
reset; the planner finds that input by simulation (the driver with that input ORed with a fresh
value equals the old D ORed with that value and not reset). The reset path is then A0's, and
``cfg_rdata[3]`` keeps A0's 235.8 ps of setup at SS (flow). K02 had also failed hold at FF by 0.2 ps at
``lookup_chunk[60]``, where E09 passed by 1.4 ps; the port budget counts from the mean clock
arrival, which the new wires' coupling moved by about a picosecond. K03 passed it.

=========================  ==========================================================
Spare gates                12 (4 NAND2, 4 OR2, 1 NOR2, 1 AOI21, 1 INVx1, the flop; 10 groups)
Nets routed again          33 (11 new), 0 violations after the detailed router (170 before)
Other nets with new wires  2 (``net2860``, ``net4307``); 424 clock nets unchanged
Stage time                 16.0 min at 2 threads; the detailed router peaked at 8.1 GB
=========================  ==========================================================

=========================  ============  ============  ============
Slice                      E09 (A0)      K02 (B1)      K03 (B1)
=========================  ============  ============  ============
Setup WNS, SS              +2.7 ps       -127.0 ps     +4.9 ps
Hold WNS, FF               +1.4 ps       -0.2 ps       +0.5 ps
Hold WNS, SS               +26.8 ps      not kept      +27.6 ps
Flag D setup, SS (flow)    none          +206.2 ps     +206.2 ps
Flag D hold, FF (flow)     none          +35.6 ps      +35.6 ps
Wire length                187,329 um    not kept      188,010 um
Vias                       163,037       not kept      163,336
=========================  ============  ============  ============

Sign-off (K03, commit 46f1405): equiv proves 1,401 registers' next states against the B1
synthesis (E09: 1,400, the flag being the new one), and rtl, frozen, slack, clocks, electrical,
drc, lvs, routing and the five goals pass. The B1 slice's views differ from E09's by about 0.6 ps on
every clocked arc: the new wires run beside the root of the register tree, whose net's load rose by
about 0.45 fF, though no clock wire moved.

Top (K05, K06)
--------------

``make b1-top`` takes E14's routed database as the fill stage of the top's flow variant ``b1``,
and the flow's final report and stream write it out with the B1 views. The database, DEF and netlist
come out as A0's files, and the GDS holds the B1 partitions. The physical groups were signed off;
the top's bench, coverage, mutants, gate simulation, power and drop were not run.

=========================  ============  ============  ============
Top                        E14 (A0)      K05 (B1)      K06 (B1)
=========================  ============  ============  ============
Partitions                 F07, E09      K01, K03      K04, K03
Setup WNS, SS              -11.3 ps      -11.8 ps      -11.8 ps
Failing setup endpoints    7 (-58.6 ps)  7 (-62.2 ps)  7 (-62.2 ps)
Hold WNS, FF               +1.6 ps       +1.6 ps       +1.6 ps
DRC, merged GDS            pass          pass          not run
LVS                        pass          pass          pass
Frozen against A0          none          not read      23 of 23 pass
Partition abstracts        as routed     front end     A0's, pass
                                         fails
=========================  ============  ============  ============

K05's frozen check did not run, since its start was the B1 database's own file, and now reads A0's
DEF. K06 (commit c2f7467) passes frozen on the netlist, placement, base layers, clock tree, pins,
outline and every metal and via layer, and macros with A0's abstracts. Its goals miss only the
bench figures, which the physical groups do not measure. K06's DRC was not run, as the merged GDS
differs from K05's (which passed) only inside the front end, which passed its own.

The worst setup path is E14's (``u_slice0/win_priority[3]`` into ``u_result``), 0.5 ps worse with
the B1 slice's views, whose clocked arcs moved by about 0.6 ps.

Tool lines
----------

From ``make b1-spares`` on K04 and K03, and the sign-off verdicts::

    b1-spares: frontend: 7 spare gates used (at most 30): spare_40_or2x2_11 spare_40_or2x2_12
      spare_40_or2x2_14 spare_40_or2x2_15 spare_40_or2x2_17 spare_40_or2x2_4 spare_9_invx1_8
    b1-spares: frontend: 6 pins of other cells reconnected, 7 nets added, 17 nets with other wires,
      548 clock nets compared
    PASS b1-spares: frontend
    b1-spares: slice: 12 spare gates used (at most 30): spare_14_or2x2_4 spare_15_nand2x1_2
      spare_16_nor2x1_3 spare_17_aoi21x1_5 spare_17_or2x2_4 spare_18_or2x2_4 spare_19_sdfhx1_1
      spare_25_nand2x1_2 spare_4_nand2x1_2 spare_5_invx1_9 spare_5_nand2x1_2 spare_7_or2x2_4
    b1-spares: slice: 1 pins of other cells reconnected, 11 nets added, 24 nets with other wires,
      424 clock nets compared
    PASS b1-spares: slice
    FAIL b1-spares: moved _11384_ from [34776, 111240] R0 to [34830, 111240] R0   (fault input)
    SIGNOFF FAIL acl_frontend_b1 (not signed off): 20 passed; failed: slack, sdc; not run: bench,
      coverage, mutants, gatesim, macros, antenna, power, ir, rebuilt, levels, faults, record   (K04)
    SIGNOFF FAIL acl_slice_b1 (not signed off): 22 passed; failed: bench, coverage, mutants,
      gatesim, power, ir, sdc, record; not applicable: antenna, rebuilt, levels, faults   (K03)
    SIGNOFF FAIL acl_top_b1 (not signed off): 13 passed; failed: slack, goals; not run: lock,
      design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, antenna,
      power, ir, drc, rebuilt, levels, faults, record   (K06)

What was not run or is open
---------------------------

- The bench, gate simulation, coverage, mutants, power and drop fail or stop on both partitions,
  since the B1 design's bench runs the A0 vectors: the workload's first mismatch is a fragment's
  result (``00000800`` where the A0 vectors expect ``000009e5``). The RTL bench fails in the same
  way, so this is not the layout's. The slice's coverage compile was stopped by the machine's
  memory limit and then ended.
- ``record`` fails on every B1 run, since ``runs/signoff.csv`` has no B1 rows, and ``sdc`` fails on
  the snapshot's 10 fF output load against the present 30 fF port contract of the configurations.
- The front end's setup miss and the top's are A0's. There are no pending rows for the B1 names.
- K01 to K03 used the stage without the extent guard. K03's abstract equals E09's, so the slice was
  not run again. The 0.5 ps hold margin of K03 at FF is within what the new wires' coupling moved
  in K02, so a rebuild can miss it.
- The detailed router of the slice's stage peaked at 8.1 GB, over the 6 GB a process should keep.
- Nothing has been run on the rebuilt A0 databases, which had not landed.
