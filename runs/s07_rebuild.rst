Rebuild with derived budgets (R05, F09, A04, E16 to E20)
========================================================

Every level was rebuilt from synthesis with the changes of S06 (port budgets and contract from the
top's layout, the top's clock aim, one epoch register per comparator, the front end's outline at
58%). The slice and the front end ran side by side (8 and 4 threads), then their rounds, views and
the top. Figures are sign-off's unless they name the flow's own report. Every slack through an
SRAM rests on the typical-only SRAM view with a 10% derate, so the slice's slacks are estimates.

Front end (F09)
---------------

The epoch path of F07 is gone. At global route the flow read -7.9 ps on the 32-bit fragment
counter's carry chain, and after the patch round (two hold buffers on ``rst_sync`` removed, two
inserted, one net split) sign-off gives::

    SIGNOFF PASS acl_frontend: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=======================  ==============  ===============
Figure                   F07             F09
=======================  ==============  ===============
setup at SS              -22.5 ps        +11.2 ps
hold at FF               +3.6 ps         +0.6 ps
starting utilization     60.4%           57.95%
die                      30.3 x 88.6 um  32.0 x 88.6 um (2,831 um2)
cell area                                1,970.0 um2
drop                     0.412%          0.270%
port skew                                13.0 ps
=======================  ==============  ===============

The worst setup path is now ``compare_valid`` to ``lookup_count[31]`` (+11.2 ps), the worst hold
path ``comparator_epoch[23]`` to a boundary register's scan input (+0.6 ps at FF). Hold inside the
block keeps less than the 4 to 6 ps that flat timing takes, which flat timing must show.

Slice (R05)
-----------

The flow's final report read -16.0 ps on the priority select (``group_priority_q`` to
``win_rule[0]``), the ECO round +1.6 ps. The first sign-off of the patch round's result failed on
two items that its own edits then traded against each other:

- three spare flops of groups 27 and 29 sat 41 to 89 um from their leaf buffer, whose clock pins
  read up to 83.9 ps of slew at TT (limit 60),
- the drop on VSS at leaf buffer ``clkbuf_leaf_34_clk_regs`` was 0.504% (limit 0.5%), the cell that
  R04 had moved under the straps.

=====================================================  =====================  ===============
Patch round                                            setup at SS            drop on VSS
=====================================================  =====================  ===============
leaf move of R04 and retaps to the nearest leaf        -0.32 ps (sign-off)    not run
a second round that sized ``rebuffer3128`` to BUFx4    -6.86 ps (flow)        not run
retaps to leaves 13 and 14, no leaf move (final)       -0.09 ps (sign-off)    0.504%
=====================================================  =====================  ===============

The retaps added load to the launch leaf of the priority paths, and the leaf move shifted the
capture leaf. The final slice passes clock slew, hold, DRC, LVS and every other check, and misses
setup by 0.09 ps on one endpoint and the drop by 0.004 points. Both stand in ``signoff/pending``.
Its sign-off, run again with those rows in place on the same database (b042791)::

    SIGNOFF OPEN acl_slice (not signed off): 26 passed; open: ir, slack

Top (A04 and its patch rounds)
------------------------------

Global route of A04 had no overflow on any layer (the front end keeps its height, so the regions
above it did not move) and +9.9 ps of setup at SS. The tree put the top's registers 16 to 33 ps
after the partitions on its estimate (no register delay stage was added, since the top's tree was
already later than the aim). After detailed routing the flow read -144.4 ps on ``pt_out[100]``:

- its stage-2 flop is clocked through ``clknet_4_8_0_clk_regs``, a 183 um net from ``x = 237`` um to
  the leaves in the east channel, with 102.6 ps of wire delay and 310 ps of slew,
- its path runs west from the flop to ``wire12246`` at ``x = 241`` um and back across two slices,
  and the port buffer ``output737`` stood 186 um from the port, with 210 ps on the port's net.

The first patch round (E16) stopped on the planner's split of that clock net. With a clock net
only routed again (b65418f), the round (E17) read -144.8 ps, since the net kept its length. The
next round moved the port buffer and its inverter beside the port and the repeater into the east
channel (ba1ad34). Its first run (E18) stopped on a script that was edited while the round read
it; the rerun from the same database (E19) gave -9.6 ps of setup (``pt_out[66]``) and -6.6 ps of
hold (``pt_in[172]``) in the flow's report.

Sign-off of E19::

    SIGNOFF FAIL acl_top (not signed off): 24 passed; failed: coverage, clocks, electrical; open: slack, levels

==========================  ==========================  ===================================
Figure                      E14                         E19
==========================  ==========================  ===================================
setup at SS                 -11.3 ps (u_slice0 win)     +9.3 ps
hold at FF                  +1.6 ps                     -0.03 ps (one scan path to a spare)
port skew at SS             41.6 ps                     56.5 ps (109 stage-2 registers)
clock-pin slew at TT        29.0 ps                     60.4 ps (two spare flops)
drop                        tool row (13.0%)            2.08%, passes
DRC, LVS, routing           clean                       clean
==========================  ==========================  ===================================

The winner crossing that E14 missed now passes in the top's sign-off. The three failing items have
one cause each: the slow clock net above, which makes the stage-2 registers late, one slice output
at 33.1 fF against its view's 30 fF, and two spare flops at 60.4 ps of clock slew. The coverage
model's compile was killed for memory while the top's next patch round routed beside it, so
coverage did not run. E20, the next patch round, carries a split of the clock net (a copy of its
buffer at its far leaves), a split of that slice output's net and retaps of the two spare flops
(c5a32a5). Its first two runs were stopped by the machine's memory beside other runs; the third
ran from A04's routed database in a work folder of its own (E20). Its sign-off, with its own output
folder, gives::

    FAIL  electrical   13 of 14 items passed    (only the pending row is left: the 33 fF pin is split)
    OPEN  slack        hold -6.5 ps at FF, spare_75_sdfhx1_0/QN to spare_75_sdfhx1_1/SI, 3 endpoints
    FAIL  clocks       16 of 17 items passed    (only the pending row is left: port skew and slew pass)
    FAIL  ir           drop 6.78% of VDD at u_slice1, 3.73% of VSS at u_slice0

Its coverage, of the same RTL and bench as E19's, passed (the model compiled with the machine to
itself), so the coverage item that E19's sign-off lost to memory has no row. E20 therefore closes
the port skew, the clock slew and the pin load, and opens hold on three scan
paths between spare flops by up to 6.5 ps, which a further round's hold buffers would take. Its
drop reads 6.78% where E19 read 2.08%: the drop analysis puts each partition's power at one point
per strap, as the ``tool:`` row of E14 said, so its top-level figure moves with the partitions'
power as placed on those points. A0 stays at E19 in this record, since B1 (K10) was streamed from
E19's database; E20 is the next round to take up.

Flat timing of E19
------------------

``scripts/flat_timing.sh`` on the sign-off outputs of R05, F09 and E19::

    FLAT slow/func    FAIL  setup -0.1 ps (4)  hold 15.5 ps (0)  crossing setup 19.9 hold 70.4 ps
    FLAT slow/shift   PASS  setup 304.5 ps (0)  hold 15.5 ps (0)  crossing setup 6579.5 hold 70.4 ps
    FLAT fast/func    FAIL  setup 100.0 ps (0)  hold -0.0 ps (1)  crossing setup 242.1 hold 26.5 ps
    FLAT fast/shift   FAIL  setup 594.4 ps (0)  hold -0.0 ps (1)  crossing setup 6745.0 hold 26.5 ps

Every crossing now passes in both directions. The setup miss is the slice's own priority path in
each of the four instances and the hold miss the top's scan path of E19. The clock arrival at SS::

    clock      level        registers      mean  earliest    latest
    clk        acl_top         1885     405.2     374.2     478.4
    clk        u_frontend      2498     405.2     397.5     418.1
    clk        u_slice0        1446     413.7     336.7     447.0
    clk        u_slice1        1446     444.8     367.7     478.1

The top's registers lead the slices by 8 to 40 ps (aim 36 ps), against 85 ps in E14. Slices 1 and 2
are 31 ps later than slices 0 and 3, since their branches took a delay buffer more at the tree.
The fault input with the stock port reference fails as it must (``FAULT CAUGHT``).

Own checks
----------

On R05, F09 and E19: SLVT (0%, 0%, 2.62%), spare groups (2.39%, 3.07%, 6.82%; farthest row site
16.3, 5.0 and 22.3 um), floorplan and layer targets, the scan shift through every chain of the
three routed netlists and the four-state simulation all pass. Flat timing fails as above.

Worst paths of the final runs
-----------------------------

From each sign-off's ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` (times in ns)::

    acl_frontend (F09)  setup  compare_valid -> lookup_count[31]                            +0.0112
                        hold   comparator_epoch[23] -> u_set0.g_boundary[23].value[11] (SI)  +0.0006
    acl_slice (R05)     setup  u_priority.group_priority_q[47] -> u_priority.win_rule[0]     -0.0001
                        hold   spare_27_sdfhx1_1 -> u_priority.group_priority_q[39] (SI)     +0.0048
    acl_top (E19)       setup  u_pt_stage2.q[66] -> pt_out[66]                               +0.0093
                        hold   u_pt_stage1.q[314] -> spare_4_sdfhx1_0 (SI)                   -0.0000

The slice's slacks through its SRAMs are estimates (typical-only views with a 10% derate); its
worst setup path does not touch an SRAM.

Not done, and weaknesses
------------------------

- The front end's port registers keep their leaves. With the key budget at 180 ps instead of
  666.6 ps, the key input paths gained about 480 ps of setup, and a later leaf would only need more
  hold buffers at those inputs.
- The M6 overflow of P07 was not reproduced or diagnosed. The new outline keeps the front end's core
  height, and A04's global route has no overflow on any layer.
- Hold inside the front end is +0.6 ps at FF, and +1.4 ps in flat timing, less than the 4 to 6 ps
  that flat timing was seen to take from paths inside a block. The slice keeps +4.8 ps.
- The top's tree did not meet its aim exactly: slices 1 and 2 took one delay buffer more than
  slices 0 and 3, and their registers arrive 31 ps later.
- The patch rounds of R05 and of the top were run more than once, and ``make signoff`` gives one
  round each with the present lists of edits, which now hold E20's. No clean ``make signoff`` has
  run since the rebuild.
