Derivative D2: the top's port registers (G05, H04, H05)
=======================================================

The build folder of the earlier D2 runs was lost with its machine, so the levels were built again
from committed files in the work tree, one command a level, at 8 threads for the slice and the
top and 4 for the front end.

Partitions rebuilt (G05 and the front end)
------------------------------------------

``make build/stamps/d2/frontend build/stamps/d2/slice`` at c95b5c3 (the front end's release layout
and its patch round, the D2 slice to GDS and through both rounds) took 62 minutes.

=====================  ========================================  ===================================
Database               This build                                Earlier
=====================  ========================================  ===================================
front end ``6_final``  md5 ``194606cc24deb358518ea9806f969af2``  equal to F09 (release 1.2)
D2 slice ``6_final``   md5 ``47431aaf2770148a6692f070ffc1fb9c``  G04's md5 was not recorded
=====================  ========================================  ===================================

The front end's patch round read ``flow/common/eco_slacks.tcl`` as changed at c95b5c3 (the SDC may
be read after the parasitics, off unless ``ECO_SDC_AFTER_SPEF=1``), so its default path gives
release 1.2's database byte for byte. The D2 slice (G05) is the same design as G04. Its release
sign-off (signoff 1.6d) gave::

    SIGNOFF PASS acl_slice_d2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +15.0 ps, hold +11.9 ps, 1,837.2 um2 of cells, 172,890 um of wire and 36.277 mW, each
G04's figure; its ``record`` check passes against G04's row.

The first global route of the D2 top (H04)
------------------------------------------

H04 is the D2 top at c95b5c3 around G05 and the front end, taken to global route with three
settings of its own from H02's sign-off: a cap margin of 30 (partition outputs had routed to 36.8 fF
against 30), a second ``repair_design`` after the stage's hold repair (weak hold buffers had driven
70 um pass-through wires at 385 ps), and a trim window of 30 ps in the tree's balance, in place of
A0's 50 ps, for the early stage-2 registers.

The narrower window moved 32 late leaves to taps up to 160 um away, and the tree's estimate left
the top registers up to 66.2 ps from their mean (H02, at 50 ps: 30.5 ps). At global route
(``make top-d2-grt-report``, one corner a session on the global route's parasitics, with the SDC
read after them):

==========================  =====================  =====================
Figure                      SS                     FF
==========================  =====================  =====================
worst setup, worst hold     -3.1 ps                hold -16.2 ps at ``u_pt_stage1.q[227]``
                                                   (from ``pt_in``)
port registers off the      widest -99.7 ps, 45    widest -69.9 ps, 23
mean (limit 44.4 ps)        over
stage 1                     -13.2 to +40.8 ps      -4.8 to +31.3 ps
stage 2                     -99.7 to -20.4 ps      -69.9 to -16.6 ps
==========================  =====================  =====================

The stage-2 registers sit on short clock nets and arrive early, the stage-1 registers late, and
the late stage-1 registers are the input hold misses: each input's budget counts from the port
registers' mean. The tree's balance reads placement estimates, and the global route reads its
long branches later than they did; its clock nets were already on M4 and above (the platform's
``MIN_CLK_ROUTING_LAYER``), so the layers are not the cause. The balance was therefore repeated on
the global route itself.

Balance on the global route (trials on H04's database)
------------------------------------------------------

Each trial read H04's ``5_1_grt.odb`` in a scratch session at both corners, grouped the port
registers by the clock net that drives them, and delayed the early groups by a BUFx4 ahead of
their registers, routing the changed nets again after each round:

=====  ==================================================  =======  ============================
Trial  Rule                                                Buffers  Widest from the mean at SS
=====  ==================================================  =======  ============================
T1     one buffer a round ahead of the net's driver, for   211      99.7 ps, then 95.9 ps after
       groups 15 ps before the mean (a moving target)               eight rounds
T2     as many buffers as 18 ps steps to a target, the     406      205.2 ps after four rounds
       latest group less 15 ps, set anew each round
T3     one buffer a round, ahead of the group's            93       26.2 ps after five rounds
       registers only, to a fixed target (the latest
       group less 15 ps, set once)
=====  ==================================================  =======  ============================

T1 chased the mean up, and T2's groups overshot each new target. T3 converged. In T3, a timing
repair after the balance stopped with EST-0104 on the global route's parasitics and crashed on
placement estimates, and at 05663bb, where the balance ran on a first global route ahead of the
stage's own, the stage's ``repair_design`` stopped with EST-0104 after the second, full route.
Buffers made by ``odb`` calls bypass the parasitics' bookkeeping; with ``insert_buffer`` (after a
``detailed_placement`` that sets up the placer, since ``insert_buffer`` crashes in
``pointOffMacro`` without one) T3 gave 92 buffers and 26.4 ps, and ``repair_design`` ran after it.

The rule of f0400ce (``flow/acl_top_d2/pre_global_route.tcl``): the stage routes the top once,
balances the port registers by T3 with ``insert_buffer`` (``D2_PORT_LEAD_PS`` 15,
``D2_PORT_SLACK_PS`` 5, at most ``D2_PORT_ROUNDS`` 8), and then routes, repairs and routes again
as it does without the step. The tree's window is A0's 50 ps again.

The D2 top at f0400ce (H05)
---------------------------

H05 is the D2 top of f0400ce around G05 and the front end. The tree's estimate left the top
registers within 62.2 ps of their mean. The balance on the first global route took the port
registers from 65.8 to 16.5 ps from their mean in four rounds, with 116 delay buffers. The
stage's ``repair_design`` then took 925 s, its ``repair_timing`` 325 s, and the global-route stage
33 minutes in all. Global route had no overflow. At global route:

==========================  =====================  =====================
Figure                      SS                     FF
==========================  =====================  =====================
worst setup, worst hold     +11.9 ps               hold +3.0 ps
port registers off the      stage 1 -16.4 to       stage 1 -9.8 to +17.0,
mean (limit 44.4 ps)        +16.2, stage 2 -16.1   stage 2 -17.5 to +11.3,
                            to +13.6, key -10.4    key and result within
                            to +3.6 ps             7.5 ps
slew and load               no pin over its limit  
partition outputs           at most 25.8 fF (30)
==========================  =====================  =====================

(The report also lists ``u_key.u_key_gate.u_icg`` at -141.7 ps: a clock gate on a port path,
which the report counts and sign-off, whose mean leaves clock gates out, does not.)

H05's detailed routing (8 threads) converged to no violation in 70.8 minutes, against H02's 27:
3,557 violations after the first pass, 443 after the third, 60, 2, 1, 1 and then 0, at a peak
of 22.9 GB. Whether the 116 delay buffers and the repair's buffers slowed the router, or something
else did, was not looked into. The routed database (``5_2_route.odb``) was not taken further in
this record: no final report, patch round, sign-off or own check of H05 was run, so H05 has no
routed timing figure.

The front end's release sign-off of this build (``make signoff-acl_frontend``, ``--release``)
gave::

    SIGNOFF PASS acl_frontend: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Not run in this record: H05's detailed route to its end, its patch round, its sign-off and the own
checks of the D2 top, and ``make signoff-d2`` from a clean clone (one was started at c95b5c3 and
one at 05663bb, and both were stopped once a change to the top's global-route stage was needed).
