Runs
====

One row a run that decided something. Slack is at SS (0.63 V, 100 C) in ``func`` with the 5% derates
and 25 ps setup uncertainty, from the placed database with estimated parasitics and ideal clocks
unless the stage says otherwise. Area is the standard-cell area of the level's own cells. Overflow
is the global router's total. DRC is the router's count, where a run reached detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - P01
     - acl_slice
     - 86ff5fa
     - placement
     - +3.6
     - 0
     - -4.1
     - not run
     - not run
     - 1,765.9
   * - P02
     - acl_frontend
     - 75a8ccc
     - placement
     - -1.8
     - -1.8
     - -9.7
     - not run
     - not run
     - not kept
   * - P03
     - acl_frontend
     - f4d0517
     - placement
     - -1.2
     - -1.2
     - -10.1
     - not run
     - not run
     - 1,767.6
   * - P04
     - acl_top
     - 344a6a1, first pass-through rows
     - global route
     - not kept
     - not kept
     - not kept
     - 13,645
     - not run
     - not kept
   * - P05
     - acl_top
     - 344a6a1
     - placement, global route
     - -0.78
     - -0.78
     - -92.1 (ring_clk, before the tree)
     - 0
     - not run
     - 1,418.9
   * - P06
     - acl_top
     - 46f79a8
     - placement, global route
     - -4.4
     - -4.5
     - -92.8 (ring_clk, before the tree)
     - 0
     - not run
     - 1,955.8
   * - P07
     - acl_top
     - 46f79a8, front-end outline derived again
     - placement, global route
     - -1.2
     - -1.2
     - -91.6 (ring_clk, before the tree)
     - 12,044
     - not run
     - 1,959.4
   * - T01
     - acl_slice
     - 86ff5fa
     - clock tree, global route (trial)
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - not kept
   * - T02
     - acl_slice
     - 735c449 with trial scripts
     - clock tree trials
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not kept
   * - T03
     - acl_slice
     - ec08888, density 0.55
     - clock tree, global route
     - -1.9 (tree)
     - not kept
     - -6.0 (tree)
     - 51,486, not converging
     - not run
     - not kept
   * - T05
     - acl_slice
     - ec08888, density 0.40
     - clock tree, global route (trial)
     - +0.5 (tree)
     - 0
     - +3.6 (tree)
     - 0
     - not run
     - not kept
   * - F01
     - acl_frontend
     - ec08888
     - sign-off S01
     - -42.9
     - not kept
     - +3.9
     - 0
     - 0
     - 1,958.3
   * - R02
     - acl_slice
     - 808b922
     - sign-off S01
     - -0.7
     - -0.8
     - -7.3 (FF)
     - 0
     - 9 (M4 spacing)
     - 1,818.7
   * - F02
     - acl_frontend
     - 808b922
     - sign-off S01
     - -64.2
     - -703.7
     - not kept
     - 0
     - 0
     - not kept
   * - E01
     - acl_frontend
     - 808b922
     - ECO round on F02 (failed)
     - +26.5 (extracted, before)
     - not kept
     - -3.5 (extracted, before)
     - not run
     - router crash
     - not kept
   * - R03
     - acl_slice
     - e6d9816
     - sign-off S02
     - -14.9
     - -74.6
     - -18.9 (FF)
     - 0
     - 0
     - 1,848.7
   * - F04
     - acl_frontend
     - e6d9816
     - sign-off
     - -47.8
     - -440.2
     - +4.3
     - 0
     - 0
     - 1,968.3
   * - A01
     - acl_top
     - e6d9816
     - sign-off with partition views
     - +20.0
     - 0
     - -1.4 (FF)
     - 0
     - 0
     - 2,102.7
   * - R04
     - acl_slice
     - 173ca5b
     - route, flow report
     - +3.4
     - 0
     - -10.5 (FF)
     - 0
     - 0
     - not kept
   * - E03
     - acl_slice
     - 173ca5b
     - ECO on R04, fresh global route (flow)
     - -29.1
     - not kept
     - -9.1 (FF)
     - not kept
     - 0
     - not kept
   * - E05
     - acl_slice
     - 41b058e
     - sign-off after the ECO on R04
     - +11.6
     - 0
     - -5.6 (FF)
     - 0
     - 0
     - 1,852.4
   * - F05
     - acl_frontend
     - 173ca5b
     - sign-off
     - -21.9
     - -121.6
     - +3.6
     - 0
     - 0
     - 1,961.2
   * - E06
     - acl_frontend
     - 41b058e
     - ECO on F05 (flow, not used)
     - -180.3
     - not kept
     - -6.6 (FF)
     - not kept
     - 0
     - not kept
   * - A02
     - acl_top
     - 41b058e
     - sign-off with partition views
     - -35.5
     - -224.9
     - -17.7 (FF)
     - 0
     - 0
     - 2,241.5
   * - E07
     - acl_top
     - 41b058e
     - ECO on A02 (flow, not used)
     - -100.1
     - not kept
     - -2.4 (FF)
     - not kept
     - 0
     - not kept
   * - E08
     - acl_slice
     - ac87532
     - patch on E05 at 30 ps a buffer, sign-off (not kept)
     - not kept
     - not kept
     - -3.1 (FF)
     - not read
     - 0
     - not kept
   * - E09
     - acl_slice
     - ac87532
     - patch on E05, sign-off
     - +2.7
     - 0
     - +1.4 (FF)
     - not read
     - 0
     - 1,856.0
   * - F06
     - acl_frontend
     - ac87532
     - patch on F05, far-centre split, sign-off (not kept)
     - -52.1
     - not kept
     - -3.9 (FF)
     - not read
     - 0
     - not kept
   * - F07
     - acl_frontend
     - ac87532
     - patch on F05, sign-off
     - -22.5
     - -111.3
     - +3.6 (FF)
     - not read
     - 0
     - 1,961.3
   * - F08
     - acl_frontend
     - ac87532
     - patch on F05 with sizing, flow (not kept)
     - -43.2
     - -169.4
     - +3.6 (FF)
     - not read
     - not read
     - not kept
   * - A03
     - acl_top
     - ac87532
     - sign-off with the views of E09 and F07
     - -9.2
     - -43.5
     - -3.7 (FF)
     - 0
     - 0
     - 2,205.4
   * - E10
     - acl_top
     - 8b9af6b, no halo
     - patch on A03, stopped in detailed route (DRT-1231)
     - not run
     - not run
     - not run
     - not read
     - stopped
     - not kept
   * - E11
     - acl_top
     - 8b9af6b
     - patch on A03 with a 5 um halo, stopped in detailed route (DRT-1231)
     - not run
     - not run
     - not run
     - not read
     - 334 at the stop
     - not kept
   * - E12
     - acl_top
     - c577944
     - patch on A03 with a 5 um halo and one site of padding, stopped for time in detailed route
     - not run
     - not run
     - not run
     - not read
     - 374 at the stop
     - not kept
   * - E13
     - acl_top
     - c577944
     - patch on A03 as E12, run to the end: stopped in detailed route (DRT-1231)
     - not run
     - not run
     - not run
     - not read
     - 112 at the stop
     - not kept
   * - E14
     - acl_top
     - bc2021a
     - patch on A03 with the nets of the two stopping pins routed again, sign-off
     - -11.3
     - -58.6
     - +1.6 (FF)
     - not read
     - 0
     - 2,206.8
   * - M01
     - acl_slice
     - fabf48c
     - make signoff from a clean clone, sign-off (database of E09)
     - +2.7
     - 0
     - +1.4 (FF)
     - not read
     - 0
     - 1,856.0
   * - M01
     - acl_frontend
     - fabf48c
     - make signoff from a clean clone, sign-off (database of F07)
     - -22.5
     - -111.3
     - +3.6 (FF)
     - not read
     - 0
     - 1,961.3
   * - M01
     - acl_top
     - fabf48c
     - make signoff from a clean clone, sign-off (database of A03); stopped at flat timing
     - -9.2
     - -43.5
     - -3.7 (FF)
     - 0
     - 0
     - 2,205.4
   * - E15
     - acl_top
     - 36c598b
     - patch round on M01's top database in M01's tree, sign-off (database of E14)
     - -11.3
     - -58.6
     - +1.6 (FF)
     - not read
     - 0
     - 2,206.8
   * - S06
     - acl_top
     - 056b9e9
     - flat timing and port figures of E14 (no layout)
     - -22.5 (flat)
     - 
     - +16.1 (flat, FF)
     - 
     - 
     - 
   * - F09
     - acl_frontend
     - 307bb89
     - synthesis to GDS, patch round, sign-off PASS
     - +11.2
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 1,970.0
   * - R05
     - acl_slice
     - ba1ad34
     - synthesis to GDS, ECO round, patch round (retaps), sign-off
     - -0.09
     - -0.09
     - +4.8 (FF)
     - 0
     - 0
     - 1,829.0
   * - A04
     - acl_top
     - 307bb89
     - synthesis to GDS (flow report after routing)
     - -144.4 (flow)
     - -171.4 (flow)
     - 
     - 0
     - 0
     - 
   * - E16
     - acl_top
     - 5382613
     - patch round on A04, stopped on a clock net split
     - 
     - 
     - 
     - not read
     - 
     - 
   * - E17
     - acl_top
     - b65418f
     - patch round on A04, clock net routed again (flow report)
     - -144.8 (flow)
     - -174.1 (flow)
     - 
     - not read
     - 0
     - 
   * - E18
     - acl_top
     - ba1ad34
     - patch round on A04 with port buffer moves, stopped on an edited script
     - 
     - 
     - 
     - not read
     - 
     - 
   * - E19
     - acl_top
     - ba1ad34
     - patch round on A04 with port buffer moves, sign-off
     - passes
     - 0
     - -0.03 (FF)
     - not read
     - 0
     - 2,287.7
   * - E20
     - acl_top
     - c5a32a5
     - patch round on A04 with the clock net copy, net split and retaps, sign-off (not adopted)
     - passes
     - 0
     - -6.5 (FF)
     - not read
     - 0
     - 
   * - E21
     - acl_top
     - a676197 without its leaf-87 retaps
     - patch round on A04 with E20's edits and hold buffers on four scan inputs, sign-off
     - +13.1
     - 0
     - +2.9 (FF)
     - not read
     - 0
     - 2,288.4
   * - A05
     - acl_top
     - 3c02ecc
     - M02's top to route, flow's final report (placement departs from A04's; round stopped)
     - -29.6
     - 
     - -12.5 (FF)
     - 
     - 
     - 
   * - E22
     - acl_top
     - 3c02ecc
     - patch round on A04 with the leaf-87 retaps, flow's final report (sign-off stopped)
     - -5.1
     - 
     - -10.1 (FF)
     - not read
     - 
     - 
   * - E23
     - acl_top
     - 30a23dc
     - patch round on A04 with two hold buffers at spare_80, release sign-off in M02's folder
     - +13.3
     - 0
     - +1.2 (FF)
     - not read
     - 0
     - 2,288.5
   * - E24
     - acl_top
     - 5ecb0c7
     - patch round on A05 by the planner's rules alone, sign-off of timing, clocks and electrical
     - -2.7
     - -2.8
     - -38.2 (FF)
     - not read
     - 0
     - 
   * - E25
     - acl_top
     - b21fd85
     - patch round on A05 with the rules and E24's named misses, sign-off (OPEN on ir and levels)
     - +8.6
     - 0
     - +3.1 (FF)
     - not read
     - 0
     - 2,281.0
   * - M03
     - acl_top
     - b21fd85
     - make signoff from a clean clone as one command (top equal to E25), release sign-off
     - +8.6
     - 0
     - +3.1 (FF)
     - not read
     - 0
     - 2,281.0
   * - R06
     - acl_slice
     - 9368a7f
     - routed, before its rounds: sign-off timing and drop (hold at the SRAM address pins open)
     - +15.4
     - 0
     - -12.8 (FF)
     - 0
     - 0
     - 
   * - R06
     - acl_slice
     - 9368a7f
     - after its ECO and patch rounds, sign-off (fails only on record, since renewed)
     - +19.0
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 1,832.7
   * - A06
     - acl_top
     - d3c266d
     - global route, the flow's own report (propagated clocks)
     - +1.4
     - 0
     - +14.0
     - 0
     - not run
     - 
   * - K07
     - acl_frontend
     - e74cf2d
     - B1 change on F09, sign-off (slew miss at the fragment inverter)
     - +9.0
     - 0
     - +0.56 (FF)
     - not read
     - 0
     - 
   * - K08
     - acl_frontend
     - f2ac372
     - B1 change on F09, sign-off PASS
     - +5.4
     - 0
     - +0.61 (FF)
     - not read
     - 0
     - 
   * - K09
     - acl_slice
     - c1c677e
     - B1 change on R05, sign-off without coverage and mutants
     - -0.12
     - -0.12
     - +4.8 (FF)
     - not read
     - 0
     - 
   * - K10
     - acl_top
     - c1c677e
     - A04 streamed with the B1 views, sign-off without coverage and mutants
     - +9.3
     - 0
     - -0.03 (FF)
     - 
     - 0
     - 
   * - B04
     - acl_top
     - 997d6f6 and the bench change
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - B01
     - acl_top
     - e319cc3
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 

   * - B02
     - acl_top
     - 79fdf15
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - A06
     - acl_top
     - d3c266d
     - routed, the flow's final report (0 routing violations, 503,489 um of wire)
     - -9.6
     - -16.2
     - -6.8
     - 0
     - 0
     - 
   * - E26
     - acl_top
     - d3c266d
     - patch round on A06 (13 splits, no named edit), sign-off of slack, clocks and electrical
     - -43.0
     - -295.4
     - +1.6 (FF)
     - not read
     - 0
     - 
   * - A07
     - acl_top
     - 061b00f
     - routed with repeaters on long tree branches, before its patch round: sign-off of slack,
       clocks and electrical (port skew 57.8 ps, one pin at 31.85 fF)
     - +31.8
     - 0
     - -4.6 (FF)
     - 0
     - 0
     - 
   * - K11
     - acl_slice
     - 1647bea
     - B1 change on R06 with slacks read with wires, sign-off without coverage and mutants
     - +19.0
     - 0
     - +7.2 (FF)
     - not read
     - 0
     - 
   * - B06
     - acl_top
     - 135f3ef and the bench change
     - race runs: core_reset, ring_reset and resets with jittered synchronizers, on the RTL and on
       a copy with the DR-17 fault, 8 seeds each
     - 
     - 
     - 
     - 
     - 
     - 
   * - E28
     - acl_top
     - 78ddff3
     - patch round on A07 with the skew rule (three delay buffers out), sign-off of timing and
       routing (port skew 33.7 ps; one partition output at 30.51 fF)
     - +59.7
     - 0
     - +2.26 (FF)
     - not read
     - 0
     - 
   * - E29
     - acl_top
     - 8317274
     - patch round on A07 with partition outputs over 27 fF split and 5 ps of hold kept inside,
       sign-off of timing and routing (port skew 34.2 ps, electrical passes)
     - +58.4
     - 0
     - +4.75 (FF)
     - not read
     - 0
     - 
   * - M04
     - all
     - 78ddff3
     - make signoff from a clean clone, stopped after 158 minutes at the top's global route: every
       database up to there equal to the work tree's, the front end's release sign-off PASS
     - 
     - 
     - 
     - 
     - 
     - 
   * - M05
     - all
     - 236e586
     - release 1.2: make signoff from a clean clone, 5 h 1 min, every step run; four partition
       release sign-offs PASS, both tops FAIL only on their ``tool:`` drop row, own checks pass;
       the top equals E29 (DEF), power 167.0 mW; figures are the top's
     - +58.4
     - 0
     - +4.75 (FF)
     - 0 (top, global route before the round)
     - 0
     - 2,314.4
   * - G01
     - acl_slice_d2
     - work tree before 093b84f
     - global route: D2 columns from the north edge, 65.232 x 216.0 um; a row left under both
       columns took a spare group
     - +8.1 (flow, global route)
     - 0
     - not read
     - 0
     - not run
     - 1,885
   * - G02
     - acl_slice_d2
     - work tree before e8e09ed
     - routed, 65.826 x 214.110 um with no row under the columns; the final report stopped on
       PSM-0069, the spine's grid an island
     - +15.3 (flow, global route)
     - 0
     - not read
     - 0
     - 0
     - 1,901
   * - G03
     - acl_slice_d2
     - e8e09ed
     - routed with one row under the columns and B10 (65.340 x 215.730 um), ECO and patch rounds;
       release sign-off passes every check but ``record`` (no row yet)
     - +9.0 (sign-off)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 1,842.8
   * - G04
     - acl_slice_d2
     - 6286706
     - routed with a soft placement blockage over the tie row under each column, both rounds;
       release sign-off SIGNOFF PASS, 29 passed
     - +15.0 (sign-off)
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 1,837.2
   * - H01
     - acl_top_d2
     - work tree before 093b84f
     - trial placement at 368.064 x 245.430 um with views from G02's global placement, timing-driven
       placement off (RSZ-2008 on ``scan_en``); trial drop 1.662%
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - H02
     - acl_top_d2
     - d864b7e
     - routed top at 370.656 x 247.050 um around G03 and F09; trial drop 1.370% at its placement;
       sign-off fails hold, port skew (47.6 ps) and electrical besides ``ir`` and ``record``
     - +21.3 (sign-off)
     - 0
     - -24.5 (FF)
     - 0
     - 0
     - 2,142.9
   * - H03
     - acl_top_d2
     - d864b7e
     - the top's patch round on H02: 819 edits (532 hold buffers, 251 retaps, 35 splits); worse than
       H02 on setup, hold and slew, so H02 stands
     - -44.5 (sign-off)
     - -88.0
     - -79.4 (FF)
     - not read
     - 0
     - not read
   * - U01
     - acl_slice, acl_frontend
     - 72fecaa
     - release 1.2's partitions rebuilt from a clean clone with D2's scripts: ``6_final.odb`` equal
       to R06 and F09
     - as R06, F09
     - as R06, F09
     - as R06, F09
     - as R06, F09
     - 0
     - as R06, F09
   * - R07
     - acl_slice
     - fc6f397
     - after its ECO and patch rounds, release sign-off in M06 (SIGNOFF PASS)
     - +10.9
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 1,834.9
   * - A08
     - acl_top
     - fc6f397
     - global route in M06 (routed to 0 violations; patch round not finished)
     - +14.1
     - 0
     - not read
     - 0
     - not run
     - not read
   * - E30
     - acl_top
     - bee0b86
     - A08 after its first patch round (M07); timing, routing, power, size and placement groups of
       sign-off: port skew 61.1 ps at SS, fails
     - +42.7
     - 0
     - +4.7 (FF)
     - not read
     - 0
     - 2,481.0
   * - E31
     - acl_top
     - a73ba5d
     - E30 with three BUFx2 ahead of one clock leaf, routed (M07); timing groups of sign-off (M08):
       port skew 70.5 ps at SS, fails; hold fails
     - +42.7
     - 0
     - -28.2 (SS)
     - not read
     - 0
     - not read
   * - E32
     - acl_top
     - 6782dc5
     - E30's second round again, the leaf's child branches retapped to the first BUFx2 (M08);
       timing groups of sign-off: port skew 33.9 ps at SS; hold fails on four scan inputs
     - +42.7
     - 0
     - -4.6 (TT)
     - not read
     - 0
     - 2,481.3
   * - E33
     - acl_top
     - f944b1d
     - E32's round with one BUFx2 ahead of five scan inputs (M08); timing groups of sign-off
       (--record): every group passes, port skew 34.2 ps at SS
     - +42.7
     - 0
     - +5.6 (FF)
     - not read
     - 0
     - 2,481.6
   * - G06
     - acl_slice_d2
     - bee0b86
     - D2 slice laid out with the Manhattan spare grid (M07); its ECO round stopped with RSZ-0074
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - G06
     - acl_slice_d2
     - bcd8ced
     - G06 after its ECO and patch rounds, with the level's own moves (M08); timing groups of
       sign-off (not a release run): every group passes
     - +12.9
     - 0
     - +8.1 (FF)
     - not read
     - 0
     - 1,872.0

R07, A08 and M06 (release 1.3's build in the work tree, not finished) are described in
``runs/s15_layout_round.rst``; M06 also rebuilt the front end byte for byte as F09. E30, E31, G06
and M07 (its continuation, with B1's partition sign-offs) are in ``runs/s16_release13_top.rst``;
E31's sign-off figures, E32, E33, G06's rounds and M08 in ``runs/s17_release13_signoff.rst``.

Release 1.2 is commit 236e586, with the figures of M05 (``runs/s12_release.rst``). Release 1.1 is
commit b21fd85, with the figures of M03 (``runs/s09_repeat.rst``).

Release 1.0 is commit f678253, with the figures of M02 and E23 (``runs/s08_release.rst``): every
level of both revisions through its release sign-off, the front end passing in A0 and B1.

B03 (commit c76acb0, bench and coverage) has no layout figures either: coverage reached 99.6% of
lines and 99.7% of branches at the top with the failing ``swap_cancel`` run left out, and that run
found a race in the slice engine (``runs/b03_bench_coverage.rst``).

B01 and B02 have no layout figures: the bench passed its eight runs with ``FIGURE lookup_mlps 1054.7`` and
``FIGURE latency_cycles 9``, and mutants caught 23 of 30 in the full draw and 16 of 20 in control
logic.

T06, E02 and E04 have no rows of their own. T06 built the top's clock tree three times on A01's
placement to try the new balance, E02 was a series of ECO trials on a copy of F04 that stopped on
tool faults, and E04 read slacks in the wrong unit. All are described in
``runs/s03_closure.rst``.

E08 to E12, F06 to F08 and A03 are described in ``runs/s04_patch_round.rst``, M01, E13 to E15 and
B04 in ``runs/s05_clean_build.rst``, S06 in ``runs/s06_budgets.rst``, F09, R05, A04 and E16 to E20 in
``runs/s07_rebuild.rst``, B05 in ``runs/b05_bench.rst``, B06 in ``runs/b06_race.rst``, the B1 runs (D, K and L) in
``runs/b1_bench.rst`` and ``runs/b1_eco.rst``, E21 to E23, A05 and M02 in ``runs/s08_release.rst``,
E24, E25 and M03 in ``runs/s09_repeat.rst``, R06, A06, E26, A07 and K11 in
``runs/s10_causes.rst``, E28, E29 and M04 in ``runs/s11_port_skew.rst``, and M05 in ``runs/s12_release.rst``. Their overflow is
"not read" because a patch routes only the touched nets with the incremental global router, whose
figure covers those nets alone. The commit of E08, F06 and F08 is the one whose planner they ran
with different settings: E08 planned each inserted buffer at 30 ps of setup, F06 placed each split's
copy at its far sinks' centre and counted a removed buffer's delay once, and F08 sized weak buffers
up in the front end by an earlier form of the rule (more than 8 pins rather than a delay), which no
commit holds.

G01 to G04, H01 to H03, U01 and U02, the runs of the compact derivative D2, are described in
``runs/s13_d2.rst``. H02's hold and port skew are sign-off's on its routed database, before any
patch round.

G05 (the D2 slice built again, equal to G04 in every sign-off figure), H04 and H05 (the D2 top at
global route, before and after the balance of its port registers on a first global route) and the
balance trials T1 to T3 are described in ``runs/s14_d2_top.rst``; their figures are at global
route, one corner a session, and H05, routed with no violation, has no routed timing figure.
