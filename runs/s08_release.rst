Closure of the top and the release run (E21, M02)
=================================================

Release 1.0 is commit f678253: its README, records and pending rows give the figures of this run
(M02, from a clean clone of 3c02ecc, with E23 of 30a23dc as the top).

This pass took up E20, the top's patch round that had closed port skew, clock-pin slew and the
33 fF partition pin but opened hold on three scan paths, and then ran ``make signoff`` once from a
clean clone as one command, with every sign-off run as a release run. Figures are sign-off's
unless a line names the flow's own report.

The top's drop figure
---------------------

E19's sign-off passed the drop at 2.08%, and the ``tool:`` row for it was taken out. Its power
check says why it passed: "the power of acl_slice is only what Liberty and power.macro_mw state,
if anything, so power and IR drop are estimates". The slice's own run was not under the build
folder while the top's ran, so each slice counted at no power and the top at 22.7 mW. E20's
sign-off, with the slice's run there, counted each slice at its run's 36.29 mW, the top at
167.8 mW, and read 6.78% of VDD at u_slice1 and 3.73% of VSS at u_slice0. Its
``ir/VDD.current.csv`` shows the model that the old row described: 2.2 mA of a slice strap enter
the grid at the strap's middle, (147.408, 144.450) um, through one M5 segment, and the figure is that
segment's drop. The ``tool:`` row ``acl_top:ir`` stands again, with this figure, and
``make check-ir-top`` stands in. ``make signoff`` now starts the top's sign-off only after both
partitions' runs (design review, DR-30).

E21: hold buffers on the scan paths
-----------------------------------

E20's three hold misses were scan paths from leaves 88 and 94 into leaf 87 (``spare_75_sdfhx1_1``,
``u_pt_stage2.q[11]`` and ``q[7]``, -6.5, -2.7 and -2.2 ps at FF). E20's split of
``clknet_4_8_0_clk_regs`` put leaves 88 and 94 on a copy of its buffer, and they now arrive about
59 ps before leaf 87 at FF. The patch planner takes hold buffers from the level's own edits since
a676197 (``insert PIN COUNT``), and E21 is E20's round on A04's routed database with two buffers at
``spare_75_sdfhx1_1/SI``, one at each of the other two and one at ``spare_4_sdfhx1_0/SI`` (+0.2 ps
in E20). The round took 35 minutes at 8 threads. Its sign-off (recorded into ``runs/signoff.csv``)::

    SIGNOFF FAIL acl_top (not signed off): 26 passed; failed: clocks; open: ir, levels

=====================  ==================  ==================  ==================
Figure                 E19                 E20                 E21
=====================  ==================  ==================  ==================
setup at SS            +9.3 ps             passes              +13.1 ps
hold at FF             -0.03 ps            -6.5 ps             +2.9 ps
port skew at SS        56.5 ps             44.35 ps            44.454 ps (limit 44.44)
clock-pin slew at TT   60.4 ps             passes              34.1 ps
partition pin load     33.1 fF             passes              passes
power                  22.7 mW (slices     167.8 mW            167.8 mW
                       counted at 0)
drop (tool's model)    2.08%               6.78%               6.78%
coverage               killed for memory   passes              passes
=====================  ==================  ==================  ==================

The port skew misses by 0.014 ps on ``u_pt_stage2.q[13]``. A session of the flow at SS on E21
(clock arrival at every stage-2 clock pin) shows the cause: leaf 87 hangs off a branch of eight
delay buffers and clocks ten stage-2 registers (``q[0]`` to ``q[5]``, ``q[7]``, ``q[9]``,
``q[11]``, ``q[13]``) at 476.9 to 477.8 ps, while leaf 88, 7 um away, clocks their neighbours at
446.2 to 447.1 ps. ``q[11]``, ``q[9]`` and ``q[7]`` lie within 0.1 ps of ``q[13]``, so a retap of
``q[13]`` alone would leave the next register at 0.02 ps from the limit. All ten go to leaf 88 in
the round's edits (3c02ecc). Their scan successors are on leaf 88 or among them (``q[9]`` feeds
``q[13]``, ``q[13]`` feeds ``q[14]`` through a hold buffer), and their D inputs keep 499 ps of
setup at SS (``q[13]``), so a capture 30 ps earlier costs no path. Their outputs to ``pt_out``
launch 30 ps earlier, as leaf 88's registers already do. This round (E22) was not run on its own:
it ran from A04's routed database as E22 below (design review, DR-31).

make signoff as one command
---------------------------

``make signoff`` was restructured for one run inside a working day:

- The partitions build first (slice at 8 threads, front end at 4), with their rounds.
- Three lines then run side by side: the top (views, floorplan, route, patch round), A0's partition
  sign-offs, and B1 (synthesis of the patched tree, the two metal-only changes, their views and the
  spare count, and their sign-offs). The top's sign-off follows both partitions' runs, B1's top
  follows A0's top and B1's partitions, and the own checks of each revision follow its top.
- The top's detailed routing (23.5 GB at 8 threads), the patch round's routing (the same) and the
  coverage model's compile inside each sign-off run (about 20 GB) never overlap: each takes one
  lock (``flock build/.heavy.lock``), as do the own checks. Two such steps at once had been killed
  for memory in earlier passes.
- Every sign-off run is a release run (``--release``), so each level of each revision is signed
  off once, with the release bars.
- Each step leaves a stamp with its exit status; every step runs even where another fails, and
  ``signoff-summary`` lists each verdict and step and fails unless all pass.
- B1 gets the own checks of A0 (``own-checks-b1``: SLVT, spares, floorplan and layers on the B1
  databases, scan shift, flat timing, the top's drop check and the partition pins on B1's sign-off
  runs).

M02: make signoff from a clean clone
------------------------------------

M02 is ``make signoff`` in a fresh clone of 3c02ecc with an empty build folder, started at 05:19.

- The partitions built and went through their rounds in 49 minutes. Both final databases equal
  R05's and F09's byte for byte (md5 ``9e50f07f...`` and ``194606cc...``).
- A0's partition sign-offs, as release runs::

      SIGNOFF PASS acl_frontend: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF FAIL acl_slice (not signed off): 26 passed; failed: ir, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  A release run counts an item under a pending row as failed: the slice's two failures are its two
  pending rows, setup -0.09 ps on ``u_priority.group_priority_q[47]`` to ``u_priority.win_rule[0]``
  and 0.504% of VSS at ``clkbuf_leaf_34_clk_regs``, and a plain run gives SIGNOFF OPEN on them
  (b042791). ``lock`` has nothing to judge in a clone, which holds no copy of the locked files'
  source.
- B1's synthesis, both changes, their views and the spare count finished at 06:27.
  B1's partition sign-offs, as release runs::

      SIGNOFF PASS acl_frontend_b1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

- The top (A05 in the run table) did not repeat A04. Its floorplan equals A04's, and its global
  placement departs at the tenth iteration (3.283975e5 of wire length against A04's 3.284006e5,
  both at 8 threads); the router's input and output differ from then on. At the end of routing the
  flow's report reads -29.6 ps of setup and -12.5 ps of hold (A04: -144.4 and -14.3). The top's
  own edits name A04's cells, nets and leaves (a buffer to move beside ``pt_out[100]``, the clock
  net to split, ten registers to retap to leaf 88), which in A05 are other cells, so the round was
  stopped before it routed (07:24) and the top line of the run ended there. Since c6b1137 each
  moves file names the md5 of its database and the planner stops on any other; on A05's database
  it stops with "its names would mean other cells".

E22 and E23: the top's round on A04
-----------------------------------

E22 is the round of 3c02ecc (E21's edits and the ten retaps) on A04's routed database, run in the
working tree at 8 threads, its routing under M02's lock. The flow's final report read -5.1 ps of
setup and -10.1 ps of hold. A session of the flow at FF alone on E22 lists one hold miss under
1.5 ps: ``u_pt_stage2.q[1]``, now on leaf 88, launches 30 ps earlier into the scan input of
``spare_80_sdfhx1_0`` on a later leaf (-9.3 ps). Its next endpoints read +1.6 ps (``pt_in[172]``)
and +3.3 ps. The sign-off that had started on E22 was stopped, and E23 is the same round with two
hold buffers at that scan input (30a23dc). Its flow report reads -4.4 ps of setup and -7.0 ps of
hold (the flow's report read -7.5 ps on E21, whose sign-off read +2.9 ps).

M02, second part: E23 in M02's build folder
-------------------------------------------

E23's work folder took the place of A05's in M02's build folder, the top-routed stamp was written
by hand (``0``), and the remaining steps of ``make signoff`` ran there from 09:11: the top's
release sign-off, A0's own checks, B1's top, the XOR and the hand-off views, then B1's top's
release sign-off (with ``--record``, since ``runs/signoff.csv`` had no B1 top rows) and B1's own
checks.

The top's release sign-off (E23)::

    SIGNOFF FAIL acl_top (not signed off): 27 passed; failed: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults

Both failures are pending rows: ``acl_top:ir`` (the ``tool:`` row, 6.78% of VDD and 3.73% of VSS
at one point per slice strap) and ``acl_top:levels`` (the slice's run fails). Every other check
passes, ``record`` among them (17 items against E21's figures).

=====================  ==========================================================
Figure                 E23
=====================  ==========================================================
setup at SS            +13.3 ps (worst func path ``u_slice0/win_priority[3]`` to
                       ``u_result.result_data[1]`` +23.6 ps)
hold at FF             +1.2 ps (``pt_in[172]`` to ``u_pt_stage1.q[172]``)
port skew at SS        29.1 ps (limit 44.4), TT 22.8 ps, FF 19.7 ps
clock-pin slew at TT   35.4 ps (limit 60)
partition pin load     29.8 fF at FF on ``u_frontend/lu_chunk[62]`` (limit 30)
insertion delay        403.3 ps at SS (mean of the top's registers)
power                  167.8 mW (each slice at 36.29 mW, the front end at 2.26 mW)
drop                   6.78% in sign-off's model (``tool:`` row); 1.906% of VDD in
                       ``make check-ir-top``
=====================  ==========================================================

A0's own checks on R05, F09 and E23 (``build/stamps/own.log``):

- SLVT share: slice 0%, front end 0%, top 2.62%; spare groups: slice 2.39% (16.3 um), front end
  3.07% (5.0 um), top 6.82% (22.3 um); floorplan targets, channels (11.7 to 11.8 um), outline and
  layers pass on all three; the scan shift passes through every chain of the three routed netlists.
- Flat timing::

      FLAT slow/func    FAIL  setup -0.1 ps (4)  hold 15.5 ps (0)  crossing setup 19.8 hold 68.7 ps
      FLAT slow/shift   PASS  setup 302.7 ps (0)  hold 15.5 ps (0)  crossing setup 6578.9 hold 68.7 ps
      FLAT fast/func    PASS  setup 95.8 ps (0)  hold 1.2 ps (0)  crossing setup 239.9 hold 22.7 ps
      FLAT fast/shift   PASS  setup 593.7 ps (0)  hold 1.2 ps (0)  crossing setup 6747.2 hold 22.7 ps

  Every crossing passes; the only miss is the slice's own priority path in its four instances.
- The flat-timing fault input (the top SDC without its flat reference) is no longer caught: with
  the stock reference the register nearest the mean of all registers is now one of the top's, so
  the check's test for a partition register as reference finds none, and the run fails only on the
  slice's -0.1 ps (``FAULT MISSED: exit 1``). The fault was caught on E19 (S07). This is a listed
  miss: the fault input has to pick a partition register whatever the layout.
- The four-state simulation passes. ``make check-ir-top`` passes at 1.906% of VDD (13.34 mV at
  ``place4889``), and its fault input fails at 164.9%.
- Partition-pin slew passes at every corner (worst 157.8 ps at SS on ``u_slice0/lu_chunk[57]``),
  and its fault inputs fail.

B1 in M02
---------

B1's partitions equal K08's and K09's databases (md5 ``67c3877b...`` and ``adde003f...``); the
changes use 7 spare gates in the front end and 12 in the slice (at most 30), and the spare-count
fault input (a moved cell) fails. The release runs::

    SIGNOFF PASS acl_frontend_b1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL acl_slice_b1 (not signed off): 26 passed; failed: ir, slack, record; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL acl_top_b1 (not signed off): 28 passed; failed: ir, levels; not applicable: lock, antenna, rebuilt, faults

The B1 slice fails its two pending rows (setup -0.12 ps on the same priority endpoint, 0.504% of
VSS at the same leaf buffer) and ``record``: ``runs/signoff.csv`` had no ``acl_slice_b1`` row, and
a release run cannot record. The first B1 top run stopped on that ("CI and releases compare
figures with the record; write it in a run of your own"), so both B1 rows were written by runs of
their own with ``--only design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions
--record`` on M02's B1 databases (6 minutes, committed in 416dcf6), and the B1 top's release run
then passed ``record``. The B1 top (E23 streamed again with the B1 views) fails only its two
pending rows: the drop in sign-off's model (6.78%, ``tool:`` row) and levels (the B1 slice). Its
``frozen`` check, against E23's DEF, passes, as do setup (+13.3 ps), hold (+1.2 ps), clocks,
electrical, DRC and LVS.

B1's own checks (``own-checks-b1``) pass, except flat timing, which reads as A0's (setup -0.1 ps on
the slice's own path in its four instances, crossings +19.8 and +22.7 ps, hold +1.2 ps). The
top's drop check reads 1.906%, the partition pins 157.8 ps at SS.

The layout XOR of B1 against A0 finds nothing below M1 at any level: the front end 732, the slice
1,868 and the top 8,204 differing polygons, all on M1 to M5 and their vias. Its fault input (a cell
moved by one site) fails with 76 polygons below M1. ``make handoff`` built the views of both
revisions (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode at each corner).

Summary and durations
---------------------

``make signoff-summary`` on M02's folder::

    signoff acl_slice: FAIL release
    signoff acl_frontend: PASS release
    signoff acl_top: FAIL release
    signoff acl_frontend_b1: PASS release
    signoff acl_slice_b1: FAIL release
    signoff acl_top_b1: FAIL release
    step xor: exit 0
    step handoff: exit 0
    step own: exit 2
    step own-b1: exit 2

=============================================  ===========  ==========
Step                                           Finished     Minutes
=============================================  ===========  ==========
Partitions to GDS with their rounds            06:08        49
A0 front-end release sign-off                  06:29        21
A0 slice release sign-off                      06:50        21
B1 synthesis, changes, views and spare count   06:27        19
A05 to route (routing 06:50 to 07:20)          07:21        73
B1 front-end release sign-off                  07:42        22
B1 slice release sign-off                      08:02        20
make signoff's first part ends                 08:03        163
E22's round (working tree, under M02's lock)   08:36        70
E23's round (working tree)                     09:11        34
A0 top release sign-off (E23)                  09:33        22
A0 own checks                                  09:48        14
B1 top streamed, XOR and hand-off views        09:35        24
B1 record runs                                 09:57        6
B1 top release sign-off                        10:20        22
B1 own checks                                  10:30        10
=============================================  ===========  ==========

From the clean clone to the last check took 5 hours 11 minutes, of which 35 minutes went to E22,
whose sign-off was stopped, and 6 minutes to the B1 record runs.

Not done, and weaknesses
------------------------

- ``make signoff`` has not run to the end from a clean clone as one command. The top's global
  placement did not repeat A04's in M02, so the top's own patch edits (which name A04's cells and
  nets) could not apply, and E23 was built from A04 in the working tree. Either the top's
  placement has to repeat (it did in M01, and did not here, beside two other runs), or the top's
  round has to plan its edits by rule from the layout it is given rather than by name: the clock
  net split and the spare-flop retaps already come from the planner's slew rule, while the port
  buffer moves, the leaf-87 retaps and the scan-input hold buffers are by name.
- The slice's two misses (setup -0.09 ps, drop 0.504%) are as R05 left them; this pass made no
  fourth attempt at them (the three are in ``runs/s07_rebuild.rst``).
- The flat-timing fault input is no longer caught on E23 (above).
- Hold at the top is +1.2 ps at FF (``pt_in[172]``), and inside the front end +0.6 ps, under the
  4 to 6 ps that flat timing takes from paths inside a block; flat timing of M02 reads +1.2 ps.
- ``runs/signoff.csv`` had no B1 slice or B1 top rows at 3c02ecc, so those release runs fail their
  record check; a release run cannot record, and the rows were written afterwards by runs of their
  own (below).
- The sign-off started on E22 and the first B1 top sign-off were stopped or failed on their command
  lines (a make variable with two flags unquoted, mended in the Makefile); they are not counted.
