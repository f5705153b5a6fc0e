Release 1.3, continued: B1 partitions signed off, the top's patch rounds (E30, E31), drop at 0.63 V (M07)
=========================================================================================================

M07 continues M06 (``runs/s15_layout_round.rst``) in the same work tree, with the databases that
M06 left: F09, R07, A08 routed, and B1's partitions. It ran from 12-28 22:03 to 12-29 04:00 at
commits bee0b86 and a73ba5d. It did not reach the top's release sign-off.

B1 partitions: release sign-offs
--------------------------------

Both ran as release runs (``make build/stamps/so-b1-acl_frontend build/stamps/so-b1-acl_slice``),
one at a time under the build's memory lock.

================  =======================================  ==========================================
Level             Verdict                                  Figures (sign-off)
================  =======================================  ==========================================
acl_frontend_b1   SIGNOFF PASS, 29 passed, release run     setup +5.4 ps, hold +0.6 ps, port skew
                                                           12.9 ps, clock-pin slew 28.9 ps, 2.26 mW
acl_slice_b1      SIGNOFF PASS, 30 passed, release run     setup +10.9 ps, hold +5.3 ps, port skew
                                                           24.1 ps, clock-pin slew 38.0 ps, 36.21 mW,
                                                           wire 187,995 um (R07: 187,764 um)
================  =======================================  ==========================================

``--release`` and ``--record`` are refused together ("CI and releases compare figures with the
record; write it in a run of your own"). Both B1 partitions passed their record check against
the rows of runs/signoff.csv as they stand.

E30: the top's first patch round on A08
---------------------------------------

``make -f flow/top.mk top-patch``. The slow session found 1,560 port registers with a mean clock
latency of 480.5 ps and 16 of them more than 35.6 ps from it, all on ``clkbuf_leaf_88_clk_regs``
(``u_pt_stage2.q[203]`` to ``q[220]``, 57.2 to 57.7 ps early). The plan has 148 edits: 133 hold
buffers, 10 splits (``lu_chunk[51]``, ``[55]``, ``[57]``, ``[60]``, ``[61]``, ``lu_epoch``,
``lu_proto[0]`` and three top nets) and 5 retaps of those registers to ``clkbuf_leaf_87`` and
``clkbuf_leaf_107``. For the other 11 the planner found no move: each retap took hold on the
register's scan input to between -8.9 and -19.8 ps at FF, since its scan predecessor sits on the
same early leaf. The patch added 189 cells, routed 3,945 nets again, and its detailed route
reached 0 violations in 82.9 minutes at 8 threads (first pass 2,782 violations; peak 30.5 GB).

A run of its own with ``--record`` and ``--only timing,routing,power,size,placement`` (``signoff
run signoff/acl_top.toml``, out ``build/signoff_rec/acl_top``) then read E30:

=============================  =======================================
Figure                         E30 (sign-off, timing groups)
=============================  =======================================
setup at SS, func              +42.7 ps
hold at FF, func               +4.7 ps
port skew at SS, clk           61.1 ps against 44.4 ps: FAIL, 11 of
                               1,305 port registers over, worst
                               ``u_pt_stage2.q[213]`` at 419.8 ps,
                               mean 480.9 ps
port skew at TT, clk           46.4 ps: FAIL
clock-pin slew                 26.7 ps
power at TT, workload          165.56 mW
cell area (top cells)          2,481.0 um2 (E29: 2,314.4)
placed cells                   19,168
timed endpoints                11,933 (E29: 11,617)
wire length                    505,416 um (E29: 499,071)
router violations              0
=============================  =======================================

The 11 over the limit are the ones the planner could not move. Their leaf hangs from
``clkbuf_4_9_0_clk_regs``, whose branch has two repeaters fewer than the path to the port
registers' mean (the SS report of ``u_pt_stage2.q[213]``: 390.9 ps at its clock pin against
503.3 ps at its launching register ``u_pt_stage1.q[213]``). The record run wrote the top's rows
of runs/signoff.csv, but with the clock check failing they were not kept.

E31: a second round delays the leaf
-----------------------------------

``make -f flow/top.mk top-skew`` (a73ba5d) applies ``flow/acl_top/skew_plan.txt``: three BUFx2
ahead of ``clkbuf_leaf_88_clk_regs/A``, so that the whole leaf, scan predecessors included, moves
later together. ``flow/common/eco_patch.tcl`` now names a round's cells and nets by ``ECO_NAME``
(default ``eco_patch``, unchanged), since the first try stopped on a name that the first round
had taken. The round added 3 cells and routed 128 nets again. Its first full run reached 0
violations in 82.1 minutes (first pass 15 violations, peak 23.9 GB), but a second start of the
same target emptied its result folder before the final report, so it was started again at 02:31.
That run reached 0 violations again and wrote its database at 03:52 (first pass 12 violations).
Its final report and GDS were still running when this record was written, and no sign-off has
read E31.

Top drop at 0.63 V
------------------

``scripts/check_ir_top.py`` on E30 (the record run's database and instance power), and the script
as it stood before fc6f397 on the same inputs:

=================================  ==================================  ===========================
Input                              Check at 0.63 V (fc6f397 on)        Check at 0.7 V (before)
=================================  ==================================  ===========================
E30                                PASS, 2.453% of 0.63 V (15.46 mV)   PASS, 1.987% of 0.7 V
                                   on VDD at wire7841 (111.402,        (13.91 mV), same point
                                   83.700); VSS 1.755%; partitions
                                   1.404% (1.002% + 0.401% own) at
                                   u_slice3
E30 with ``ir_top_scaled.py``      FAIL, 2.625% (16.54 mV) at          PASS, 2.126% (14.88 mV),
(every power x 1.07)               wire7841                            same point
=================================  ==================================  ===========================

The new basis reads 1.235 times the old, (0.7/0.63)^2, at every point, so the fault input that
fails the new check passes the old one. The fault input's first run stopped the check before it
measured ("acl_frontend: placed power 2.261 mW against 2.419 mW of its run"): it scaled each
partition run's power figure but linked the run's instance table unscaled, and the check holds the
two equal. It now writes each partition's table scaled as well, with the power that the
configuration adds to each macro (``power.macro_mw``) counted in, so that the check's sum equals
the scaled figure. The rows above are from the mended input. E30 passes at 0.63 V with
0.047 points to spare. The sign-off command's own drop analysis was tried again on E30 (``--only
power,ir``): it reads 6.35% of VDD at u_slice1 (146.33, 144.45) and 3.53% of VSS, with each
partition fed at one point per pin strap, as before; the ``tool:`` row ``acl_top:ir`` stays.

D2 slice rebuilt (G06)
----------------------

``make slice-d2-all`` ran beside the B1 sign-offs at 4 threads (23:04 to 00:00) with the new spare
grid and the mended RTL, then ``make slice-d2-rounds`` stopped in its ECO round: ``repair_timing``
ended with RSZ-0074 ("Failed to build tree from global routes for pin
'u_priority.win_rule[0]$_SDFF_PP0_/QN' and net '_00556_' ... found route to 1 pins, expected 2").
The cause was not looked into. D2 stays as ``spare_reach_d2`` in ``signoff/pending`` says.

Not run in M07
--------------

- The top's release sign-off, on either revision, and B1's top (``make build/stamps/b1-top`` was
  built on E30 and must be built again on E31).
- The own checks of the tops (A0 and B1) with their fault inputs, the XOR of the B1 top and the
  hand-off views.
- Why A08's detailed route took 78.5 minutes against 36 for E29's: each route of this top now
  makes a full first pass of about 35 minutes, whatever the size of the change (E30's 3,945 nets
  and E31's 128 took 33 and 35 minutes for that pass).
