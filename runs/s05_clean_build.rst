Clean build, RTL freeze and the top's patch round
=================================================

Clean build (M01)
-----------------

M01 is ``make signoff`` in a fresh clone of fabf48c, with an empty build folder, at 8 threads for
the slice's flow and the top and 4 for the front end and the rounds. The first two starts failed in
their first minutes and led to two fixes, so that make can start from nothing:

- a495265: each partition is built from its synthesis, outline and floorplan targets, and
- fabf48c: the flow's Makefile runs with ``-j1``. Under a parallel make it asks for the
  floorplan's SDC before the step that writes it::

      make[2]: *** No rule to make target '.../base/2_1_floorplan.sdc', needed by
      '.../base/2_floorplan.sdc'.  Stop.

The third start ran for 192 minutes and stopped in the own checks at flat timing, which fails on
the top's known misses::

    FLAT slow/func    FAIL  setup -40.7 ps (18)  hold 13.5 ps (0)  crossing setup -17.1 hold 43.3 ps
    FLAT fast/func    FAIL  setup 153.7 ps (0)  hold -3.7 ps (2)  crossing setup 257.2 hold 9.5 ps
    make: *** [Makefile:68: signoff] Error 2

=========================================  ==========  ===================
Step                                       Finished    Minutes
=========================================  ==========  ===================
Slice and front end to GDS, side by side   16:05       38
Slice ECO round, both patch rounds         16:33       28
Partition views                            16:34       1
Top to GDS (detailed routing 36 minutes)   17:25       51
Sign-off of the slice                      17:48       23
Sign-off of the front end                  18:10       22
Sign-off of the top                        18:34       24
Own checks up to flat timing               18:39       5
=========================================  ==========  ===================

Every database came out byte for byte as the stages run one by one had left it. The slice's
final database has the md5 sum of E09's, the front end's that of F07, the partition views are the
same files, and the top's database after the tree and at the end equals A03's. Each sign-off's
record check compares the figures with ``runs/signoff.csv`` and passed (16, 16 and 17 items).

============  =====================  ==========  ===========  ===============
Level         Verdict                Setup (ps)  Hold (ps)    Same database
============  =====================  ==========  ===========  ===============
acl_slice     SIGNOFF PASS, 28       +2.7        +1.4         E09
acl_frontend  SIGNOFF OPEN, slack    -22.5       +3.6         F07
acl_top       SIGNOFF OPEN           -9.2        -3.7         A03
============  =====================  ==========  ===========  ===============

The top was open on slack, clocks, electrical, levels and its drop figure (a tool row), as A03
was. The own checks before flat timing passed: SLVT, spares, outline, channels, pins and layers
on the three levels, and the scan shift simulation through every chain at every level. Make
stopped before the four-state simulation and the top's drop check. Both were run afterwards in the
same tree: the four-state simulation passes, and ``check-ir-top`` reads 2.230% of VDD (its fault
input fails at 323.9%). Since 36c598b, ``make signoff`` runs every own check even where one fails.

At fabf48c, ``make signoff`` had no patch round for the top. E14 below is that round on the
same database, and 997d6f6 added it to ``make signoff``.

RTL freeze
----------

With M01 run and recorded, the RTL is frozen at 173ca5b, the last RTL change (the slice
engine's cancel race, ``runs/s03_closure.rst``). From here an RTL change needs a reason from a
report, a review finding or a failing test, and CI runs coverage with the function checks
(39fd120). In a clean clone with an empty home folder, ``.ci/run`` passed in 27 minutes 52 seconds
at 39fd120, with the function checks ahead of the rest, and in 20 minutes 15 seconds at ecbd602,
which runs them side by side (coverage alone took 1,214 s there).

Top patch round (E13, E14)
--------------------------

E13 ran the plan of A03 (18 edits) with E12's settings to the end. The detailed router stopped
in its third iteration, 31 minutes in, on the two pins that had stopped E10 and E11::

    [ERROR DRT-1231] Pin u_key.key_q\[88\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_ring_stop.pending_write$_DFFE_PP_/SI does not have access point

Neither pin is near a new or moved cell. A probe of the legalized patch (no routing) listed every
cell within 3 um of the two flops in their own and the adjacent rows, and all are A03's own. The
nets of both pins kept their wires, and the router found no access point on either pin when its
repair passes reached them.

Since bc2021a, a patch round routes again the nets of the pins listed in
``flow/acl_top/eco_reroute_pins.txt`` (these two), and, should the router stop with DRT-1231 on any
other pin, the nets of the pins it names lose their wires and it runs again, up to three times in
all. E14 is A03's plan with that change. It routed in four iterations to no violation (2,482, 202,
104, 5, then 0) and needed no second try.

Sign-off of E14 (full, recorded)::

    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.011287 ns (at least 0), u_slice0/win_priority[3] to
            u_result.result_data[1]$_SDFF_PP0_/D; 7 of 5165 endpoints miss, by 0.05862 ns in all
    SIGNOFF FAIL acl_top (not signed off): 24 passed; failed: clocks, electrical;
            open: ir, slack, levels

Clocks and electrical failed only because their pending rows were no longer needed, and the rows
were taken out.

====================================  ==================  ==================
Sign-off figure                       A03                 E14
====================================  ==================  ==================
Setup at SS                           -9.2 ps (7, -43.5)  -11.3 ps (7, -58.6)
Hold at FF                            -3.7 ps             +1.6 ps
Data slew at SS, worst                394 ps, 7 over      312 ps, none over
Clock-pin slew at TT, worst           63.3 ps             29.0 ps
Port skew at SS, TT, FF (ps)          42.9, 39.6, 38.0    41.6, 34.3, 33.1
DRC markers (250 windows)             0                   0
Cell area (um2)                       2,205.4             2,206.8
Power (mW)                            298.4               300.4
====================================  ==================  ==================

The two hold buffers, the twelve repeaters and the spare flops' retaps did what they were
planned for. Sizing ``place3793`` from BUFx2 to BUFx4 did not: the miss from ``u_slice0`` into
``u_result`` is 2.1 ps worse. On that path the slice's output arc takes 474 ps into 24.8 fF, most of
it the wire from the slice's pin to the buffer, so a buffer placed at the pin is the next edit to
try. The drop figure stays a tool row (12.99% of VDD at ``u_slice1``).

Own checks on E14: SLVT 2.58% of cells; spares 7.07% of cell area, worst site 22.07 um from a
spare; outline, channels (11.83 to 11.99 um) and pins pass; ``check-ir-top`` 2.230% of VDD at
``u_slice2`` (its fault input fails at 323.9%); the four-state simulation passes.

The patch round in M01's tree (E15)
-----------------------------------

With M01's tree brought to 36c598b, E15 ran the top's patch round (``make -f flow/top.mk
top-patch``), the top's sign-off and ``make -k own-checks`` there. Together with M01 this covers the
present ``make signoff`` from a clean clone, in two pieces. The slacks and the plan equalled E14's,
the router took the same path (2,482, 202, 104, 5, then 0 violations), and the final database has
the md5 sum of E14's. Its sign-off::

    SIGNOFF OPEN acl_top (not signed off): 27 passed; open: ir, slack, levels

The sign-off had setup -11.3 ps, hold +1.6 ps and the record check passing (17 items). Its bench
and mutants ran on B04's testbench. With ``-k``, every own check ran. All of them pass except flat
timing, which fails on the top's miss (slow/func setup -36.3 ps on ``pt_in[127]`` into stage 1, the flat port budget that
``runs/s04_patch_round.rst`` describes for A03, and crossings -19.4 ps; hold +1.6 ps, crossings
+8.5 ps).
``make -k own-checks`` therefore exited with an error.

What was not run:

- ``make signoff`` at 36c598b as one command from a clean clone. M01 and E15 cover it in two
  pieces, in one tree.
- A buffer at ``u_slice0``'s ``win_priority[3]`` pin, the next edit for the top's setup miss.
- Any front-end change for its setup miss or its utilization.

Bench for two control survivors (B04)
-------------------------------------

Two control-logic mutants had survived every draw since B02, and both now fail a run. The bench
of 997d6f6 plus two checks was run under ``signoff run signoff/acl_top.toml --only
lock,design,bench,mutants`` (run B04):

- Mutant 97 (``bank_map[b] == port_code`` stuck at 0 in ``u_slice0.u_address``) skips the port
  table while it sits in the spare bank. A port commit leaves the new port table in the spare
  until its copy-back, so the commit run now moves the spare through B0 to B9 and commits a
  port-restricted rule from each bank under traffic. The mutant fails ``commit`` (a key matches
  slice 0's rule 50 where rule 51 must win).
- Mutant 106 (``ring_rst`` stuck at 1 in ``u_ring_stop.waiting``) never launches a request that
  waits for one in flight, and answers it NO_TIME. At the specified clock a round trip never makes a
  request wait, so the slow-clock run now sends six back-to-back write pairs at clk periods of 1.5
  and 1.75 ns, where both must be answered OK and all twelve executed. The mutant fails
  ``ring_slow``.

==========  ===============  ========
Draw        E14's sign-off   B04
==========  ===============  ========
all         27 of 30         27 of 30
control     18 of 20         20 of 20
==========  ===============  ========

The bench's simulated time rose from 481.8 to 504.2 us over its 11 runs. The survivors of the
full draw are those of E14's sign-off: ``swap_pending`` stuck at 0, ``access_stage`` not cleared by the core
handshake reset, and an inverted clock on a clock gate, which no zero-delay simulation shows.
