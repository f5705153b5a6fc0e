Derivative D2: compact slice and top (G01 to G04, H01 to H03, U01, U02)
=========================================================================

D2 lays out the slice and the top again in a smaller die with A0's RTL, testbench and front end
(F09). The goals are the specification's: at most 14,500 um2 for ``acl_slice_d2`` and 93,000 um2
for ``acl_top_d2``. The runs below were made in the work tree, one level at a time, with the
flow's thread counts of release 1.2 (slice to GDS at 8 threads, rounds at 4, top at 8).

Slice outline (G01 to G03)
--------------------------

G01 stacked five 256x64 banks in each column, hanging from the north edge, with B10 at the
spine's south end, in a die of 65.232 x 216.0 um. Its global route had no overflow (M3 61.4%,
M5 49.8%), but a row survived under both columns at the south edge, and a spare group was placed
in it under B9, 6 um from the spine.

G02 stood the columns on the first M4 track above the core edge, so that no row fitted under them
(65.826 x 214.110 um). It routed with no violation, and then the flow's final report stopped::

    [WARNING PSM-0038] Unconnected shape on net VDD at (19.116um, 1.341um) - (27.000um, 1.359um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

Every M5 strap in the spine was listed as unconnected. With full-height columns nothing joins the
spine's grid to the straps over the columns: rows, and so followpins, exist only in the spine, and
the slice has no horizontal layer above M5. Sign-off's grid check runs the same connectivity test.
In A0 the south band's rows ran under the east column and tied the two.

G03 keeps one row under both columns and B10 (the banks stand at y = 2.88 um, one row and a row
halo above the core edge). Its followpins join every strap, the halos of B4 and B9 reach down over
it so that it holds only taps and fill, and spare groups keep to rows outside the halos. The die is
65.340 x 215.730 um (14,096 um2). B10's clock branch now hangs from the west trunk: on a branch of
its own from the root beside it, G02 clocked it 137.2 ps ahead of the registers where the columns
had 56 to 75 ps; in G03 it leads by 39.2 ps, beside B4's 40.1 ps.

Global route of G03::

    M2   173965   49808   28.63%   0 /  0 /  0
    M3   224019  136519   60.94%   0 /  0 /  0
    M4   170527   30652   17.97%   0 /  0 /  0
    M5   161392   80967   50.17%   0 /  0 /  0
    [INFO FLW-0009] Clock clk slack 8.463

The congestion maps of that route (``scripts/congestion_map.py``, 2.16 um tiles, demand from the
route guides weighted by their length in each tile, capacity from the tracks less macro
obstructions and supply straps) are ``runs/g03_congestion_m3.png`` and
``runs/g03_congestion_m5.png``. The spine's vertical tracks carry it all: M3 reads 60.7% on average
over the tiles with tracks and up to the full capacity along most of the spine, and M5, which is
free over the columns, reaches 98% in the spine's west half between y = 20 and 130 um. The 52 M3
tiles over 100% lie on macro edges, where a guide's routing cell overlaps an obstruction; the global
router counted no overflow. The detailed router converged in 7 minutes to no violation (4,783,
1,007, 630, 19, 0).

Sign-off of the routed G03 before its rounds (``--only ir,clocks,timing``): setup +4.0 ps at SS
(``u_engine.table_q[0]`` to ``u_engine.write_data[62]``), hold -7.1 ps at FF on four paths into
B10's address (``lookup_index[5]`` to ``u_bank10.u_ram/addr_in[5]``), drop 0.259%, clock-pin slew
52.6 ps at TT, port skew 24.6 ps. The ECO round repaired the hold paths and the patch round added
two hold buffers at ``u_config.wdata_q[24]`` and ``[21]``.

Release sign-off of G03 after its rounds (signoff 1.6d, ``--release``):

==========================  ===============  ===============
Figure                      A0 slice (R06)   D2 slice (G03)
==========================  ===============  ===============
die                         71.118 x 248.4   65.340 x 215.730
die area                    17,666 um2       14,096 um2
cell area                   1,829.0 um2      1,842.8 um2
setup at SS                 +19.0 ps         +9.0 ps
hold at FF                  +7.2 ps          +10.0 ps
clock-pin slew at TT        59.2 ps          53.1 ps
port skew at SS             18.1 ps          24.4 ps
drop                        0.328%           0.258%
power at TT                 36.29 mW         36.36 mW
wire                        187,906 um       173,090 um
==========================  ===============  ===============

The first release run failed only ``record``, since ``runs/signoff.csv`` had no row for the new
level. The row was written by ``signoff run signoff/acl_slice_d2.toml --record --only
bench,timing,routing,power,size,placement``, and the repeated release run gave::

    SIGNOFF PASS acl_slice_d2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its worst setup and hold paths are in ``runs/d2/`` (``scripts/path_excerpts.sh``). Coverage took
23 minutes of the run.

G03 has one fault that sign-off does not judge. The bottom banks' halos were meant to reach down
over the row under the columns, but a halo is a box stored with its corners ordered, so B4's came
out 1.5 um below and 1.8 um above the bank. The row under B9 then took spare group 20 (13 cells),
6 um east of the spine. ``check-layout-slice-d2`` now wants a placement blockage under each column
and fails G03 on it. The generator gives the row under B4 and B9 a soft placement blockage (a hard
one failed the legalizer's check on the row's end caps and tap), and the spare grid keeps each
group's whole length clear of halos and blockages. At global placement of the fixed floorplan no
cell stands under a column, the 30 groups hold 2.68% of the cell area, and the floorplan check
passes. G04 builds the slice again with it (below).

Top outline and trial drop (H01, H02)
-------------------------------------

The top's height is the slice's and two strips, each derived in the specification (south 18.36 um,
north 12.96 um), and its width follows from 3:2.

H01 placed a trial top around G02's outline (368.064 x 245.430 um) with views written from G02's
global placement. Timing-driven global placement stopped on those views::

    [CRITICAL RSZ-2008] buffering pin input714/Y: wire step options empty

``input714`` drives ``scan_en``, whose load in a view written before the slice's own buffering is
every scan flop's SE pin. Views from a routed slice carry a buffered ``scan_en``, and H02 placed
with them normally. H01 was placed with timing-driven placement off, for the trial only.

The drop check (``make check-ir-top-d2-trial``) ran on each trial placement with the D2 bump map
(7 x 5 bumps a rail, the fifth row kept since the die is over 241 um tall), A0's partition runs at
their own power spread evenly over their straps, and A0's top power (19.61 mW) scaled onto the
trial's own cells whose names A0's table holds (``scripts/trial_power.py``):

==================  ==================  ==============  ===============  =================
Run                 Die                 Partitions      Top cells        Verdict
==================  ==================  ==============  ===============  =================
A0's E29, same       423.36 x 282.15     0.951% (VDD)    2.106% (VSS)     PASS, limit 2.5%
model
H01                 368.064 x 245.430   1.211% (VDD)    1.662% (VDD)     PASS
H02                 370.656 x 247.050   1.175% (VDD)    1.370% (VDD)     PASS
==================  ==================  ==============  ===============  =================

The smaller bump array therefore needs no top straps in P1 and P2. The outline was fixed at H02's.

Release 1.2's partitions rebuilt (U01)
--------------------------------------

U01 is ``make partitions-final`` in a fresh clone of 72fecaa, after every change that D2 makes to
scripts that the partitions' build reads (``flow/common/floorplan.py``, ``sram_clock.tcl`` and
``spares.tcl``, each of which keeps A0's path unless a D2 setting is given). It took 46 minutes.

=========================  ==================================  =====================================
Database                   U01                                 Release 1.2 (M05)
=========================  ==================================  =====================================
front end ``6_final.odb``  md5 ``194606cc24deb358518ea9806f969af2``  equal (F09)
slice ``6_final.odb``      md5 ``87578702d2a56b3b681370b027676780``  equal (R06)
front end ``6_final.gds``  differs                             equal once the BGNLIB and BGNSTR date
                                                               records are left out (83 records)
slice ``6_final.gds``      differs                             the same, 142 date records
=========================  ==================================  =====================================

The top's scripts that D2 changed (``flow/top.mk``, ``flow/acl_top/floorplan.py``) were not run
for A0 again. Their A0 output is shown equal instead: ``make -n`` gives the same commands for
every recipe of ``flow/top.mk`` before and after, and the generator writes the same floorplan,
regions, grid and area files from release 1.2's views.

D2 top: route and sign-off (H02)
--------------------------------

H02 is the top placed, clocked and routed around G03 and F09 at the final outline. Global
route had no overflow (M6 24.6%, the heaviest layer) and the flow's repair left +16.8 ps of setup
with its 10 ps margin. The detailed router converged to no violation (3,859, then 0 after its
fifth pass) in 27 minutes. The tree balance saw its 1,843 top registers within 30.5 ps of their
mean at the tree's estimate.

Sign-off of the routed H02 (signoff 1.6d, not a release run)::

    SIGNOFF FAIL acl_top_d2 (not signed off): 25 passed; failed: ir, slack, clocks, electrical, record

==============================  ==========================================================
Check                           H02
==============================  ==========================================================
levels                          pass: ``acl_slice_d2`` (G03) and ``acl_frontend`` (F09) say PASS
goals                           pass: 1054.7 M lookups/s, 9 cycles, 91,571 um2 (at most 93,000)
slack                           setup +21.3 ps; hold -24.5 ps at FF, 9 of 5,110 endpoints
                                (``u_pt_stage2.q[174]`` to ``spare_53_sdfhx1_0/SI``, and input
                                paths such as ``pt_in[53]`` at -5.7 ps)
clocks                          port skew 47.6 ps at SS, 76 of 1,305 port registers over 44.4 ps,
                                all ``u_pt_stage2`` registers clocked early; clock-pin slew 27.6 ps
electrical                      slew 385.4 ps at ``place5036/A`` (11 pins, the flow's weak hold
                                buffers on 70 um pass-through wires); 36.8 fF on
                                ``u_slice0/win_priority[4]`` against the view's 30 fF (7 outputs)
ir                              6.33% of VSS at ``u_slice0``: the one-point model of the ``tool:``
                                row, as A0's 6.37%
power                           166.16 mW at TT (A0 167.0 mW)
drc, lvs, routing               pass
==============================  ==========================================================

Own checks on G03 and H02 (``make -k own-checks-d2``): SLVT (slice 3.06%, top 2.23%), spares (top
86 groups, 5.85%, 21.3 um), scan shift through every chain of all three levels, the top's drop
(``check-ir-top-d2``, 1.921% of VDD at ``gate_clock_22_2_0`` in P1) and the floorplan checks
pass, each fault input is caught. Three fail: ``check-layout-slice-d2`` (G03's row under the
columns, above), ``flat-timing-d2`` (only the top's own hold, -24.5 ps at 9 endpoints; every
partition crossing passes, setup +271.0 ps and hold +35.4 ps) and ``check-partition-pins-d2``
(187.9 ps at SS on ``u_slice3/cfg_rdata[5]`` against 160 ps).

The patch round on H02 (H03)
----------------------------

H03 is the top's patch round as release 1.2 runs it. Its fast session read hold of input paths
about 15 ps worse than sign-off (``pt_in[53]`` at -20.6 ps against sign-off's -5.7 ps), and its
skew rule listed 278 port registers over 80% of the limit. The plan held 819 edits: 532 hold
buffers, 251 retaps, 35 splits and one removal. The patched top was worse::

    fail setup/func/SS: -0.044542 ns, pt_in[220] to u_pt_stage1.q[220]$_DFF_P_/D
    fail hold/func/FF: -0.079355 ns, u_pt_stage2.q[178]$_DFF_P_/QN to u_pt_stage2.q[180]$_DFF_P_/SI
    fail slew/func/SS: 16 pins over; worst eco_patch_112/A 0.4706 ns

The hold buffers on the input paths took setup from them, and retapped registers broke hold on
the scan links to their unmoved neighbours. H02 stays the D2 top's best database. The port skew
lies in the tree: at the tree's estimate every top register was within 30.5 ps of the mean, and
once routed the registers of pass-through stage 2 in P2 arrive up to 47.6 ps early. The next
attempt is at that cause, in the tree of the D2 top, with a patch round whose sessions agree with
sign-off on the input paths.

Release 1.2's partitions rebuilt again (U02)
--------------------------------------------

U02 repeats U01 in a fresh clone of 22ed0c6, after the spare grid's change for G04, which is the
last change to a script that the partitions' build reads. It took 62 minutes beside other runs.
Both ``6_final.odb`` are again F09's and R06's (md5 ``194606cc...`` and ``87578702...``), and both
GDS equal theirs once the date records are left out. The later change of 6286706 to
``flow/common/floorplan.py`` touches only the D2 writer, and the generator's A0 files are
unchanged.

The slice with the blockage under its columns (G04)
---------------------------------------------------

G04 is the D2 slice of 6286706, to GDS at 8 threads and through both rounds. Global route had no
overflow (M3 61.8%, M5 49.1%, +11.4 ps at the flow's margin), the detailed router converged to no
violation in 9.5 minutes, and the patch round found nothing to edit. No cell stands under a
column, and ``check-layout-slice-d2``, which G03 fails, passes.

==========================  ===============  ===============
Figure                      G03              G04
==========================  ===============  ===============
setup at SS                 +9.0 ps          +15.0 ps
hold at FF                  +10.0 ps         +11.9 ps
cell area                   1,842.8 um2      1,837.2 um2
spare groups                2.37%, one       2.38%, all in
                            under B9         the spine or
                                             under B10
SLVT share                  3.06%            3.09%
wire                        173,090 um       172,892 um
power at TT                 36.36 mW         36.28 mW
==========================  ===============  ===============

Its figures went into ``runs/signoff.csv`` by a ``--record`` run, and its release sign-off
followed::

    SIGNOFF PASS acl_slice_d2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with clock-pin slew 54.7 ps, port skew 23.9 ps, drop 0.318% and power 36.28 mW. G04's views replace G03's in ``build/views/acl_slice_d2``; the D2 top
(H02) was built around G03 and must be built again around G04.
