Release 1.3, continued: the top's second patch round made to hold (E31 to E33), the tops' release runs (M08)
============================================================================================================

M08 continues M07 (``runs/s16_release13_top.rst``) in the same work tree, with the databases that
M07 left: F09, R07, E30 (the top after its first patch round), E31 (routed, not reported) and B1's
partitions. It ran from 12-29 04:57, at commits 6d657b8 to 66a9d9c. It is not a build from
a clean clone.

E31: the leaf's children moved with it
--------------------------------------

E31's final report and GDS, cut short when M07 stopped, were run again (the last lines of ``make -f
flow/top.mk top-skew``). A run of sign-off's timing, routing, power, size and placement groups
(``--record``, out ``build/signoff_rec/acl_top``) then read:

=============================  =================================================================
Figure                         E31 (sign-off, timing groups)
=============================  =================================================================
setup at SS, func              +42.7 ps
hold, func                     -28.2 ps at SS, -21.3 ps at FF: ``spare_111_sdfhx1_1/QN`` to
                               ``u_pt_stage2.q[113]/SI``; 8 of 5,310 endpoints miss at FF
port skew at SS, clk           70.5 ps against 44.4 ps: FAIL, 56 of 1,305 port registers over,
                               all late (``u_pt_stage2.q[110]`` at 553.4 ps, mean 483.0 ps)
port skew at TT, clk           50.8 ps: FAIL
=============================  =================================================================

One session on E30 and E31 at SS (each database with its own parasitics) read each port
register's clock arrival by leaf. The three BUFx2 added 67 ps ahead of
``clkbuf_leaf_88_clk_regs`` (24, 19 and 24 ps), and its 11 port registers moved from 448.6 to
512.4 ps in that session. But the leaf also drives four clock buffers (``gate_clock_22_1_0``,
``23_1_0``, ``24_1_0`` and ``6_0_0``) that feed leaves 84, 86, 96 and 108, and their 56 port
registers moved 63 to 64 ps later with it, from 522 to 528 ps to 586 to 592 ps. The hold misses
are on scan inputs of those registers. The rows that this record run wrote to runs/signoff.csv
were not kept.

E32: the children taken back to the first BUFx2
-----------------------------------------------

``flow/acl_top/skew_plan.txt`` now retaps the four ``gate_clock`` buffers to ``eco_skew_0``, the
first BUFx2 of the chain, whose output the E31 session read at 440.6 ps against the leaf's 447.5 ps
in E30. ``flow/common/eco_patch.tcl``'s retap takes a named buffer that is not a leaf as it is
(a named leaf, or none, is found as before). The round started again from E30 at 05:32 and routed
to 0 violations (detailed route 77.5 minutes, peak 24.7 GB). A run of the same groups read setup
+42.7 ps, port skew 33.9 ps at SS (``u_pt_stage2.q[110]`` at 516.0 ps, mean 482.1 ps), 29.0 ps at
TT and 28.3 ps at FF, and clock-pin slew 26.7 ps: every clock check passed. Hold failed on four
scan inputs of registers on the delayed leaf whose scan predecessors the first round had moved to
leaves 87 and 107:

=====================================================  ========  ========  ========
Path (QN to SI)                                        SS        TT        FF
=====================================================  ========  ========  ========
``u_pt_stage2.q[212]`` to ``u_pt_stage2.q[213]``       -2.2 ps   -4.6 ps   -4.0 ps
``u_pt_stage2.q[218]`` to ``u_pt_stage2.q[216]``       -0.5 ps   -3.2 ps   -3.2 ps
``u_pt_stage2.q[210]`` to ``spare_137_sdfhx1_0``       +1.3 ps   -1.7 ps   -2.0 ps
``u_pt_stage2.q[204]`` to ``u_pt_stage2.q[205]``       +0.1 ps   -1.6 ps   -1.1 ps
``spare_111_sdfhx1_1`` to ``u_pt_stage2.q[113]``       +10.5 ps  +8.0 ps   +2.9 ps
=====================================================  ========  ========  ========

E33: one hold buffer on each of those five scan inputs
------------------------------------------------------

The plan adds one BUFx2 ahead of each of the five SI pins above, after the leaf edits, in the same
round (E33 starts from E30 again; the round is one make step). It added 8 cells, routed 315 nets
again and reached 0 violations (started 07:35, detailed route 74.6 minutes at 8 threads, peak
23.4 GB; final report and GDS at 08:58). Its record runs
(``signoff run signoff/acl_top.toml`` and ``make signoff-b1-acl_top``, each with ``--record`` and
``--only timing,routing,power,size,placement``) passed every group they ran and wrote the rows of
``acl_top`` and ``acl_top_b1`` in runs/signoff.csv (bcd8ced):

=============================  =============================  =============================
Figure                         E33, A0 partitions             E33 with the B1 partitions
=============================  =============================  =============================
setup at SS, func              +42.7 ps                       +42.6 ps
hold, func                     +17.0 (SS), +10.3 (TT),        the same
                               +5.6 ps (FF)
port skew, clk                 34.2 ps at SS, 28.9 at TT,     the same
                               28.2 at FF (limit 44.4)
clock-pin slew at TT           26.7 ps                        26.7 ps
power at TT, workload          165.56 mW                      167.82 mW
cell area (top cells)          2,481.6 um2                    2,481.6 um2
placed cells                   19,176                         19,176
wire length                    505,422 um                     505,422 um
=============================  =============================  =============================

Release sign-off runs and own checks (make signoff)
---------------------------------------------------

``make signoff`` then ran in the work tree from 09:28, with the partitions' stamps of M06 and M07
kept: the top's release run, the layout XOR and the hand-off views, then B1's top. Its steps, as
far as they ran before this record was written:

=====================  ======  =================================================================
Step                   End     Result
=====================  ======  =================================================================
xor                    09:37   exit 0: XOR PASS at every level (top: 7,036 differing shapes, none
                               below M1; front end 732, slice 1,576), each fault input caught
handoff                09:37   exit 0
so-acl_top             10:12   SIGNOFF FAIL acl_top, release run: 28 passed; failed: ir, levels
so-b1-acl_top          10:56   SIGNOFF FAIL acl_top_b1, release run: 29 passed (levels among
                               them); failed: ir (its ``tool:`` row) and coverage, whose model
                               compile was killed for memory (see below)
own, own-b1            not     own had started when the build was stopped at 10:59, so that CI
                       run     would have the machine's memory; neither ended
=====================  ======  =================================================================

E33's release run passed lock, placement, size, structure, equiv, parasitics, crossings,
electrical, slack, design, corners, grid, clocks, constrained, exceptions, bench, sdc, macros,
gatesim, power, rtl, mutants, routing, lvs, coverage (lines 768 of 768, branches 308 of 308),
drc (258 rules), goals and record (its figures against the rows bcd8ced wrote). Its figures equal
the record run's: setup +42.7 ps, hold +5.6 ps, port skew 34.2 ps, 165.56 mW, cell area
2,481.6 um2, 19,176 placed cells, wire 505,422 um, 0 router violations. Its worst setup and hold
paths are in ``runs/release13/acl_top_setup_SS.txt`` and ``acl_top_hold_FF.txt``. It failed:

- ir: 6.35% of VDD at u_slice1 (146.33, 144.45) and 3.53% of VSS, the command's one-point feed of
  each partition strap, as on every top before (``acl_top:ir`` in ``signoff/pending``).
- levels: "acl_frontend: no run of its own has judged this GDS". The front end's release run of
  12-28 judged the GDS of its own build; M06 built the front end again, with its database equal
  byte for byte and its GDS differing in the date records alone, and the top merges the later
  GDS. A release run of the front end on it, then of the top, was not reached (``acl_top:levels``
  in ``signoff/pending``).

B1's top read setup +42.6 ps, hold +5.6 ps, port skew 34.2 ps and 167.82 mW, as its record run.
Its coverage group stopped with "c++: fatal error: Killed signal terminated program cc1plus": its
model's compile ran out of memory, because a release run of the front end (below) and the top's
drop check were run beside it outside the build's memory lock. That is a fault of how M08 ran the
machine, not of the design, but the run is not a pass, and B1's top release run must be repeated.

A release run of the front end on its present build (``make signoff-acl_frontend
SIGNOFF_ARGS=--release``), for the top's levels check, was started at 10:15 outside the lock and
stopped unfinished at 10:59 with the rest of the build.

Own checks on E33, run by hand beside B1's sign-off (``make check-spares-acl_top`` and ``make
check-ir-top``, which read the top's release run):

- spare groups: 186 groups' 2,232 cells, 271.2 of 2,481.6 um2 (10.93%); every one of 2,910,896 row
  sites within 22.25 um of a complete group in Manhattan distance, worst (0.459, 0.405) um from
  group 0: PASS.
- drop at 0.63 V: 2.453% of 0.63 V (15.46 mV) on VDD at wire7841 (111.402, 83.700), against 2.5%:
  PASS, as on E30; VSS 1.766% (11.13 mV) at gate_clock_29_1_0; the partitions' share 1.404% (1.002%
  + 0.401% own) at u_slice3.


D2 slice: G06's rounds
----------------------

``make slice-d2-rounds`` on G06 ran through with the ECO round's setup moves limited to sizing,
cloning and load splitting (``SETUP_MOVE_SEQUENCE``, a target-specific export in ``flow/d2.mk``).
With the buffering move, ``repair_timing`` had stopped with RSZ-0074 in M07; a session that
estimated every net's parasitics from the same global routes (``estimate_parasitics
-global_routing``) ran without an error, so the fault is in that move's route tree and not in
the routes. The ECO round ended at setup -5.0 ps and hold +7.2 ps in its own session; the patch's
slow session read ``win_rule[0]`` at -1.6 ps, with its BUFx16f and the inverter ahead of it 76.5 um
from the port, and planned nothing. The D2 slice's patch now plans with ``--port-reach 20``, which
moves both beside the port. A run of the timing groups (not a release run, out
``build/signoff_try/acl_slice_d2``) on that result read setup -2.5 ps at SS from ``rst_sync`` to
``u_priority.gen_rule[23].u_gate.u_icg/ENA`` (its OAI21x1 43 um from the gate, 129 ps of slew) and
clock-pin slew 60.4 ps at TT on 4 registers of ``clkbuf_leaf_17_clk_regs`` (limit 60 ps), which
stands 14 to 17 um west of all 28 of its registers. ``flow/acl_slice_d2/eco_moves.txt`` moves that
gate and the leaf to its registers' centre; the patch was run again from the ECO round's result
with both the port moves and these. With the gate beside the clock gate, the same groups passed
setup (+10.4 ps at SS), hold (+8.1 ps) and the clock checks (port skew 20.7 ps, clock-pin slew
57.4 ps), and failed electrical: 8 pins over the 320 ps slew limit at SS, worst ``_21842_/A1`` at
347.7 ps, the moved gate's input at the far end of the wire. The gate was then put halfway
(36.150, 127.800 um) and the patch run again from the ECO round's result (0 router violations):
every group that ran passed, with setup +12.9 ps at SS, hold +8.1 ps, port skew 20.8 ps,
clock-pin slew 57.4 ps, 36.31 mW, cell area 1,872.0 um2 and wire 173,772 um (out
``build/signoff_try/acl_slice_d2``, not a release run; its electrical group failed only on the
pending row written for the previous try, since removed). ``make
check-spares-slice-d2`` reads 31.32 um in Manhattan distance at the site (64.449, 1.215) um, from
group 14 (41 groups, 3.19% of cell area), against 25 um: the slice's groups keep to the spine, as
its config states, and the south-east corner stays out of reach. D2 stays open (``signoff/pending``).

Not run in M08
--------------

- A build from a clean clone of release 1.3.
- The D2 slice's release sign-off and own checks on this result, and the D2 top around it.
