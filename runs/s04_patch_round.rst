Patch round on the routed partitions, top against the final views (E08 to E12, F06 to F08, A03)
================================================================================================

The closure round left the slice open on hold at its ``lu_chunk`` input registers and on its VSS
drop, and the front end open on setup and slew. This round adds a patch on the routed database
(``flow/patch.mk``, commit ac87532) and routes the top again against the views that the patched
partitions wrote. Figures are from ``signoff run`` unless they say "flow", which means the flow's
own sessions with its extracted parasitics.

The patch
---------

Three steps, each a script of its own:

- ``flow/common/eco_slacks.tcl`` times the routed database in one session a corner, slow then
  fast, as sign-off does. The slow session lists every endpoint within 60 ps of setup with the hold
  buffers on its worst path, and every net whose slew at a sink is within 3% of the 320 ps Liberty
  limit. The fast session lists every endpoint within 60 ps of hold with its startpoint, and reads
  each listed hold buffer's own delay off the hold path's report.
- ``scripts/eco_plan.py`` plans bounded edits: a BUFx2 ahead of a data pin whose hold is short,
  only where the slow corner's setup pays for it (24 ps a buffer); a hold buffer out of a path whose
  setup is short, only where the fast corner's hold keeps its target after twice the buffer's own
  delay; a second driver for a net near the slew limit; and the level's own list of moves. Hold
  keeps 8 ps on paths from input ports, which cross from the top, and only has to meet inside a
  level. ``make test`` runs it on a case with a known plan and on a cut input, which stops it.
- ``flow/common/eco_patch.tcl`` applies the plan with every other cell locked, destroys the wires of
  the touched nets only, and routes them with the incremental global router and the detailed
  router; all other wires stay as routed.

Two faults in the earlier ECO script came to light on the way. A timing path's pins run from its
end back to its clock source, and the ECO's hold step took the last of them, the clock source, for
the endpoint: it placed no buffer in any round, which is why the closure round's second slice round
"placed no buffer"; the reason given there (setup at SS) was not what happened. That step is
removed, since the patch round now does its work. The step that removes excess hold buffers had the
same fault and now reads the endpoint; on the slice it finds no setup miss, as before. Reading a
report into a variable (``sta::with_output_to_variable``) returned nothing inside the flow's
session, so the fast session writes each hold path to a file and reads it back.

Slice (E08, E09)
----------------

E05's drop hotspot was ``clkbuf_leaf_34_clk_regs`` at the west end of its rows, beside the west
SRAM column: the M5 straps over the SRAMs reach no rail there, so the rails were fed from the
straps 3.9 um east, and the leaf buffer drew 18.6 uW, against 1.1 uW for the largest of its
neighbours. The slice's move list
(``flow/acl_slice/eco_moves.txt``) puts it under the straps at x = 23.3 um.

E08 planned each inserted buffer at 30 ps of setup at SS, which placed 18 buffers and left hold at
-3.1 ps on six ``lu_chunk`` registers whose setup slack was 29 to 37 ps. One BUFx2 ahead of a data
pin reads 20 to 22 ps at SS there, so E09 plans 24 ps and placed 50 buffers. The patch routed 102
nets again with no violation left; the whole round, slack sessions and GDS included, took about
14 minutes at 4 threads.

==========================  ============  ===========  ============  ============
Slice                       Setup (ps)    Hold (ps)    VDD drop      VSS drop
==========================  ============  ===========  ============  ============
E05, sign-off               +11.6         -5.6         0.460%        0.533%
E08, sign-off (not kept)    not kept      -3.1         pass          pass
E09, sign-off               +2.7          +1.4         0.323%        0.319%
==========================  ============  ===========  ============  ============

E09's worst setup path is ``lu_chunk[29]`` into its register, behind one of the new buffers; the
worst drop is now at ``lookup_chunk[10]`` on VDD and ``sram_clock_trunk_east`` on VSS.

Front end (F06, F07, F08)
-------------------------

F06 removed 25 hold buffers, with each buffer's own fast-corner delay taken off the hold slack
once, and split the two nets over the slew limit with a copy of each driver at the centre of its far
sinks. Sign-off: slew passed, but setup fell to -52.1 ps on the configuration read
(``cfg_addr_q[5]`` to ``cfg_rdata[3]``): the copy of ``place1275`` lengthened the net behind the
NAND2x1 that drives both, which then took 141 ps. Hold failed by 3.9 ps at ``group_port[40]``,
where one removal planned at 18 ps cost 33.5 ps, since the input buffer ahead of it drives three
more registers over a long net.

F07, the front end kept, places each copy beside its driver and counts a removed buffer's delay
twice: two removals and the two splits. F08 added sizing one drive up for BUFx2 and BUFx3 cells
that drive more than 8 pins on a missed path; the three it sized (``place1165``, ``place1222``,
``rebuffer2522``) left the configuration read at -43.2 ps (flow), since their drivers are weak
gates, so it is off in ``flow/patch.mk``.

==========================  ============  ===========  ============
Front end                   Setup (ps)    Hold (ps)    Slew misses
==========================  ============  ===========  ============
F05, sign-off               -21.9 (21)    +3.6         33 at SS
F06, sign-off (not kept)    -52.1 (14)    -3.9         0
F07, sign-off               -22.5 (21)    +3.6         0
F08, flow (not kept)        -43.2         +3.6         not run
==========================  ============  ===========  ============

F07's sign-off passes 25 checks, coverage (100% of lines and branches), mutants and the drop
(0.412%) among them, and is open on setup only. Its misses are ``thermometer_count`` behind the buffer tree of ``group_epoch[0]`` (``place1531``, a
BUFx2 with 19 pins), and key input registers (``group_port[40]``, ``input_addr[6]``) whose leaf
arrives about 38 ps before the mean clock arrival, so that their hold buffers stay.

Top against the final views (A03)
---------------------------------

A03 is the top built again from its floorplan with the views that E09 and F07 wrote, in the flow of
41b058e (clock balance in two passes). The tree balanced in two passes (123 leaves, median 462.5 ps,
34 trim buffers); after the tree the flow read +9.8 ps of setup and +14.0 ps of hold. Global
routing had no overflow. The first detailed route was killed by the kernel (out of memory) while a
partition's sign-off compiled its coverage model beside it; routed again alone, it took 35 minutes
at 8 threads with no violation left. Flow: setup -9.8 ps (TNS -57.2 ps).

Sign-off of A03 on the timing and electrical groups (``--only slack,electrical,clocks,macros``):

- setup -9.2 ps at SS, 7 endpoints (-43.5 ps in all), from ``u_slice0/win_priority[3]`` into
  ``u_result.result_data``, where ``place3793``, a BUFx2 after the slice pin, took 113 ps;
- hold -3.7 ps at FF on two scan inputs in ``u_pt_stage2``;
- 7 pins over the slew limit at SS (worst 394 ps), on four single-sink pass-through nets of 130 to
  163 um and one flop's output net;
- clock slew 63.3 ps at TT (limit 60) at the two spare flops of group 95, 77 um from their leaf;
- macros passes: the top now reads the front end's final LEF.

Patch rounds on the top (E10 to E12), stopped
---------------------------------------------

The plan for A03 (``make -f flow/top.mk top-patch``) had 18 edits: a BUFx2 ahead of each of the two
scan inputs short on hold, ``place3793`` and ``input132`` one drive up (over 80 ps on a missed
path), a BUFx4 repeater halfway along each of the twelve nets within 3% of the slew limit, and the
two spare flops' clock pins moved to the nearest other leaf (27 and 29 um away). The first version
of the plan also listed 90 nets that end on partition pins, most of them the front end's ``lu_*``
outputs to the four slices, whose slew at the slices' pins reads up to 530 ps in the flow's session;
sign-off judges cell pins only, so the slew scan now skips partition pins as well (see "What was
not run").

- E10 routed the 34 touched nets. The detailed router stopped after 30 minutes with DRT-1231 (a
  pin without an access point) on ``u_ring_stop.pending_write``'s scan input, a net the patch had
  not touched.
- E11 also routed the nets of every cell within 5 um of a new or moved cell (2,118 cells, 2,596
  nets; ``ECO_NEIGHBOUR_HALO_UM``). It stopped after 30 minutes in its third iteration (3,053, then
  334 violations) with DRT-1231 on ``u_key.key_q[88]``'s data input, whose input buffer ``input132``
  the plan had sized up.

- E12 (commit c577944) also kept one site clear on each side of every new or moved cell
  (``ECO_PAD_SITES``). It met no DRT-1231 in 27 minutes of detailed routing (2,851 violations after
  the first iteration, 374 at 90% of the second) and was stopped there, since its route, report and
  a sign-off of the result would not have ended inside this round.

No round wrote a database, so the top is signed off as A03 and its misses stay in
``signoff/pending``. The round's edits are in ``flow/acl_top/eco_moves.txt`` and the plan; E12's
settings are the next run.

Sign-off of A03
---------------

``signoff run`` on A03 (full, recorded): 24 checks pass, DRC (250 of 1,247 windows), LVS,
routing, macros and coverage among them; open are slack, clocks and electrical as above, levels
(the front end's setup) and the drop figure, a tool row (12.99% of VDD at ``u_slice1``, the same
figure as A02's, with signoff 1.6d). Port registers lie within 42.9 ps of the mean clock arrival at
SS, 39.6 ps at TT and 38.0 ps at FF (limit 44.4).

Own checks on the final databases: SLVT 0%, 0% and 2.58%; spares 2.36%, 3.08% and 7.07%, worst
site 16.9, 5.2 and 22.1 um; layout and pins pass on all three levels (the front end's utilization
check passes within its 3-point tolerance at 60.4% against 58%, which ``signoff/pending`` still
lists); scan shift passes through every chain of the routed netlists, the top's 25 chains linked;
the four-state simulation passes; ``check-ir-top`` reads 2.230% on VDD over slice 2 (limit 2.5%), and
its fault input fails at 323.9%.

Flat timing in ``sta`` (both netlists, each copy with its own parasitics): partition crossings miss
setup by 17.1 ps at SS, on the top's own miss from ``u_slice0`` into ``u_result``, and meet hold by
9.5 ps at FF (-15.3 ps in A02). The flat session also reads -40.7 ps on ``pt_in[127]`` into stage 1;
its port budgets count from the mean clock arrival of every register in the flat netlist, a front
end register at 490.6 ps, against the top's 395.7 ps, so its port paths are about 95 ps harsher
than the top's own budget, which the top's sign-off meets on those ports. The flat hold miss of
-3.7 ps is the top's own, on two scan inputs in stage 2.

What was not run
----------------

- ``make signoff`` from a clean checkout in one go; RTL freeze is therefore not declared.
- A top patch round through to the end of detailed routing (E12 was stopped on time, see above).
- Any front-end change for the key input registers' leaf, which arrives about 38 ps before the
  mean, or for ``place1531``.
- The front end's outline at 58% utilization.
- Slew at the partitions' own pins: the front end's ``lu_*`` outputs reach the slices' pins with up
  to 530 ps at SS in the flow's session. Sign-off judges cell pins only, and the partitions' views
  carry the effect into their arcs; the flat session does not check slew.
