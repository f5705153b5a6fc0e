Closure round: cancel fix, top clock balance, ECO rounds (R04, F05, E02 to E07, T06, A02)
=========================================================================================

We fixed the slice engine's cancel race, rebuilt both partitions, reworked the top's clock
balance and added an ECO round on routed databases. Commits 173ca5b (RTL and CI fix) and 41b058e
(flow). Figures are from ``signoff run`` unless they say "flow", which means the flow's own report
with extracted parasitics.

Slice engine cancel race
------------------------

A PORT_REGISTER cancel that reached the slice engine in the cycle of the slot marker carrying the
registered epoch still set ``cancel_pending``. The engine now refuses such a cancel at once, as the
interface requires. The bench run ``swap_cancel`` passes, and with it every bench run, mutants
(acl_top function checks, commit 173ca5b) and the slice's gate-level runs.

CI's placement check had failed on the scan-out port buffers, which stitching adds after the
supplies are joined (``GPL CHECK FAIL: 8 supply pins without their net``). Both stitch hooks now
end with ``global_connect``; the check passes in all three modes.

Slice (R04, ECO round E05)
--------------------------

R04 is the slice rebuilt from the fixed RTL at 8 threads in 20 minutes. The flow read setup
+3.4 ps and hold -10.5 ps at FF, the hold misses on the ``lu_chunk`` input registers.

The first ECO round (E03) routed every net from a fresh global route. Setup fell to -29.1 ps
(flow), because new topologies replaced the routed ones. E05 keeps the incremental global router's
routes of untouched nets, so they are routed again along their old guides:

=====================  ===========  ==========  =============
Slice                  Setup (ps)   Hold (ps)   VSS drop
=====================  ===========  ==========  =============
R04, flow              +3.4         -10.5       not run
E03, flow              -29.1        -9.1        not run
E05, flow              +14.5        -9.7        not run
E05, sign-off          +11.6        -5.6        0.533%
=====================  ===========  ==========  =============

The E05 sign-off passes 25 checks, coverage and mutants among them, and is open on hold (34
endpoints at FF, -76.8 ps in all) and failing on the VSS drop (limit 0.5%, worst point
``clkbuf_leaf_34_clk_regs``). The hold misses sit on input registers whose leaf arrives about
37 ps after the register that the port budget refers to. The resizer stops there (RSZ-0064), and
buffers ahead of those pins would cost more setup at SS than the paths have. The second round's
hold step found 68 misses and placed no buffer for that reason.

Two faults in the ECO script showed up only at sign-off and are fixed. The database had been
written after extraction, which drops the router's patches (routing found 6,910 M2 minimum-area
markers), and a hold step built on ``insert_buffer`` left its buffers' inputs undriven (structure,
equiv and rtl failed on 28 registers). The database now goes out ahead of extraction, and the hold
step inserts by odb.

Front end (F05, ECO rounds E02, E04, E06)
-----------------------------------------

F05 is the front end rebuilt with ``SLEW_MARGIN`` 20. Sign-off: setup -21.9 ps at SS (21 key input
registers, down from -47.8 ps in F04), hold +3.6 ps, and 33 pins over the slew limit at SS (worst
344 ps). Every function and layout check passes.

The input paths carry hold buffers put in after the tree. In F04, ``input_addr[13]`` had 51.8 ps of
hold slack at FF behind four of them. The ECO removes such buffers as far as each path's hold slack
pays for them. Its trials on a copy of F04 (E02) found three tool faults on the way. Extracted
parasitics reached only the first of the two corners (the slack read +27.1 ps against sign-off's
-47.8 ps until the SPEF was written and read back). The resizer's buffer removal and pin swaps
crashed it (signal 11). The incremental global router stopped on merged nets (GRT-0703).

On F05 the round still did not close. E04 read the hold slack in picoseconds against a margin in
seconds, so it took out every hold buffer on the failing paths; E06, with the units right, removed
13 buffers, resized 117 cells, buffered 8 nets for slew and added 111 hold buffers, and routing them
again through the crowded block left setup at -180.3 ps on the configuration read mux
(``cfg_addr_q`` to ``cfg_rdata``, with slews near 300 ps on nets the router had lengthened). The
front end therefore stays at F05.

Top clock balance (T06, A02)
----------------------------

In A01 the top's port registers spread 83 ps from their mean. The tree builder balances a clock
gate's CLK pin with the registers, so the 252 registers behind the five gates arrived 80 to 102 ps
late, and leaves in the pass-through channels were fed across a slice. ``clock_balance.tcl`` now
moves each gate to a tap of the free tree that leads by the gate's own insertion, trims early leaves
with delay buffers and moves late leaves to earlier taps, in two passes. A buffer at each tap keeps
the new branch from loading the tree.

=====================================  ==========================================
Trial on A01's placement (T06)         Widest top register from the mean (SS)
=====================================  ==========================================
A01 tree                               127.6 ps
gates moved, leaves trimmed            71.4 ps (late leaves slowed by the taps)
two passes, buffer at each tap         29.1 ps
=====================================  ==========================================

A02 is the top built with it: 25.7 ps after the tree. Its global route had no overflow and read
-29.7 ps (flow), on ``pt_out[182]``, whose inverter and output buffer sit in the south band, 160 um
from the port, as in A01.

The first A02 floorplan halved the M6 strap pitch for the static drop below. The global router then
sent a clock branch round slice 2 through the south band (220 um of M4 and M5 for 76 um), since the
denser M6 left no track over the slice, and that leaf arrived 80 ps late. The M6 pitch went back to
10.8 um and the M7 straps, which carry almost no signals, went to 5.4 um instead.

A02 routed in 36 minutes at 8 threads. Flow: setup -23.3 ps (4 endpoints), 47 hold misses at FF
(worst -14.6 ps, ``pt_in[187]`` into stage 1) and 24 slew misses (135 in A01).

Static drop at the top
----------------------

Sign-off's drop analysis puts each partition's power at one point per pin strap, so the top's
13.8% in A01 was the drop of one 0.12 um M5 segment. ``check-ir-top`` (see the top-level static
drop note in ``doc/``) spreads each partition's power over its straps as its cells and SRAMs are
placed. On A01 it read 2.572% on VDD against 2.5%, over the east SRAM column of slice 0, with the
M5 span between M6 crossings taking 0.9 points.

Top sign-off (A02)
------------------

The top was signed off with the views that E05 and F05 wrote. Against A01:

=========================================  ===================  ====================
Top                                        A01                  A02
=========================================  ===================  ====================
Setup at SS                                +20.0 ps             -35.5 ps (8)
Hold at FF                                 -1.4 ps              -17.7 ps (6)
Port registers from the mean at SS         82.7 ps              39.5 ps (limit 44.4)
Slew over 320 ps at SS                     135 pins             24 pins
Own static drop check                      2.572% (fail)        2.441% (pass)
=========================================  ===================  ====================

Setup misses run from ``u_slice3/win_priority`` into ``u_result`` and hold misses from
``scan_in[11]`` into ``u_slice1``. The slice's final view puts its registers at 272.9 ps after its
pin, against the 236.4 ps that the top's clock was balanced to, so paths out of the slices lost
and paths into them gained about 37 ps. DRC and LVS fail only on ``gds/cells``: the top's GDS was
merged with the partitions' R03 and F04 layouts, which it was routed with. ``macros`` is open on
the front end's LEF, whose obstructions changed from F04 to F05. With the top's GDS merged again
from the final partition views (``do-gds``, no other change), ``signoff run --only lvs,drc`` passed
both: LVS traced every pin, and DRC found nothing on 250 of the 1,247 windows. In a run of
``make signoff`` the views are written before the top's flow starts, so the merge takes the final
layouts.

The ECO round on A02 (E07) met hold (-2.4 ps, flow) but ended at -100.1 ps of setup: repair_design
had used an HB1xp67 delay cell, which the top frees for the ring clock's hold, as a repeater on a
21 fF net (353 ps of slew). A02 was signed off without it. The script now bars the HB cells from
repair_design; that version has not run.

Own checks on the final databases: SLVT 0%, 0% and 2.66%; spares 2.36%, 3.08% and 6.96%, worst
site 16.9, 5.2 and 22.4 um; layout and pins pass on all three levels; scan shift passes through
every chain of the routed netlists, with the top's 25 chains linked; ``check-ir-top`` passes at
2.441% (VDD over slice 2, 1.908% of top grid and 0.533% of the slice's own figure) and its fault
input fails at 324.1%. Flat timing in ``sta`` misses setup by 48.6 ps at SS (``pt_in[51]``) and
40.8 ps on the crossing from ``u_slice3`` into ``u_result``, and hold by 15.3 ps at FF on the
crossing from ``u_config`` into ``u_slice1``.

What was not run
----------------

- ``make signoff`` from a clean checkout in one go.
- A second top clock balance and route against the views that E05 and F05 wrote (midpoint of
  210.4 and 335.4 ps at SS for the slice).
- The corrected ECO round on the top.
- Any fix for the slice's VSS drop.
