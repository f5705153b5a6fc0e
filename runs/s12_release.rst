Release 1.2: make signoff from a clean clone (M05)
==================================================

M05 is ``make signoff`` in a fresh clone of 236e586, with an empty build folder and an empty
``HOME``, as one command, with nothing else heavy on the machine. Every sign-off in it is a
release run (``signoff run --release``, signoff 1.6d). It started at 12:20:01 and ended at
17:21:26 (5 hours 1 minute), with every step run. ``make signoff-summary`` then exits 1, as
it must while the two tops fail their ``tool:`` drop row: its lines are below. Figures are sign-off's unless a line names another report.

What it built
-------------

Stamps under ``build/stamps`` give each step's end (times of day, 12-27):

=====================  ======  ===========================================================
Step                   End     Result
=====================  ======  ===========================================================
partitions             13:25   both partitions with their rounds: the front end equal to F09
                               (``194606cc...``), the slice to R06 (``87578702...``), byte for byte
so-acl_frontend        13:56   SIGNOFF PASS acl_frontend: 27 passed
b1-partitions          13:53   B1 synthesis, spare-cell changes and views of both partitions
so-acl_slice           14:25   SIGNOFF PASS acl_slice: 28 passed
so-b1-acl_frontend     15:27   SIGNOFF PASS acl_frontend_b1: 28 passed
so-b1-acl_slice        15:51   SIGNOFF PASS acl_slice_b1: 29 passed
top-routed             16:28   the top's views, floorplan, placement, tree, route and patch round
b1-top                 16:32   the top streamed again with the B1 partitions
xor                    16:37   the layout XOR of B1 against A0 at each level, with its fault inputs
handoff                16:38   the hand-off views of both revisions
so-acl_top             16:51   SIGNOFF FAIL acl_top: 28 passed; failed: ir (its ``tool:`` row)
so-b1-acl_top          17:14   SIGNOFF FAIL acl_top_b1: 29 passed; failed: ir (its ``tool:`` row)
own                    17:18   exit 0: every own check of A0 passes (fault inputs run: flat timing
                               two of four, top drop one, partition pins)
own-b1                 17:21   exit 0: every own check of B1 passes
=====================  ======  ===========================================================

``not applicable`` in every verdict names ``lock``, since a clone holds no locked limits; in the
work tree, ``signoff lock`` gives LOCK PASS (0 of 3 locked files missing or changed).

The top equals E29
------------------

The top's floorplan, placement and tree (``4_cts.odb``, ``a69e0ef8...``) equal A07's byte for byte.
Its global-route database does not (the flow's log gives ``337bb21e...`` against A07's
``32f81a58...``, first 20 characters of the SHA-1), but its DEF and its route guides are equal to
A07's byte for byte, and its log is equal line for line but for run times; which field of the
database differs was not found. The routed top's DEF (``6_final.def`` before the round) equals
A07's, the round's slack files and plan (159 lines: 137 hold buffers, 18 splits, 3 removals of
the balance's delay buffers) equal E29's line for line, and the patched top's DEF equals E29's.
The GDS files differ in bytes from E29's. The top's picture drawn from M05's database
(``scripts/layout_picture.py``) is byte for byte the committed one, and so is the slice's.

Figures
-------

==============================  ===================  ===================  =====================
Figure                          front end (F09)      slice (R06)          top (E29 in M05)
==============================  ===================  ===================  =====================
setup at SS                     +11.2 ps             +19.0 ps             +58.4 ps (pt_in[559])
hold at FF                      +0.6 ps              +7.2 ps              +4.75 ps
B1 setup / hold                 +5.4 / +0.6 ps       +19.0 / +7.2 ps      +58.4 / +4.75 ps
port skew at SS                 13.0 ps              18.1 ps              34.2 ps (limit 44.4)
clock-pin slew at TT            28.9 ps              59.2 ps              51.3 ps (limit 60)
drop                            0.270%               0.328%               6.37% in sign-off's model
                                                                          (``tool:`` row)
power at TT, workload           2.26 mW              36.29 mW             167.0 mW
wire length                     106,370 um           188,947 um           499,071 um
placed cells                    11,811               14,285               17,829
mutants caught                  86.7%                93.3%                96.7%
==============================  ===================  ===================  =====================

The top's power counts each partition at its own run's power (147.4 mW for the four slices and
the front end) and 19.6 mW of its own cells. E29's work-tree figure of 164.8 mW was 2.26 mW low:
that run did not take the front end's report (its ``levels`` failed on the same report), so the
front end counted at no power.

The worst paths of the release runs are in ``runs/release12/``: the slice's and the top's worst
setup path at SS and worst hold path at FF, as sign-off's timing reports give them
(``scripts/path_excerpts.sh``).

Own checks
----------

Both steps exit 0 (``build/stamps/own.log`` and ``own-b1.log`` of M05):

- SLVT: front end 0 of 11,811 cells, slice 475 of 14,285 (3.33%), top 309 of 17,829 (1.73%),
  limit 28% of cells.
- Spares: front end 3.07% of cell area, worst row site 5.0 um from a spare; slice 2.39%, 16.4 um;
  top 6.74%, 22.3 um (limits at least 2%, 25 um).
- Floorplan and layers (``check_layout.py``): outline, utilization, channels, pins, supply pins,
  layers and settings pass at all three levels.
- Scan shift through every chain of the slice, the front end and the top (the top's with the
  partitions' netlists): PASS in both revisions.
- Four-state simulation: PASS.
- Partition-pin slew: worst 153.3 ps at SS (``u_slice1/cfg_rdata[31]``, limit 160), 125.8 ps at
  TT, 120.4 ps at FF, in both revisions; its four fault inputs are caught.
- Flat timing, A0: setup +11.2 ps at SS, hold +1.5 ps at FF, crossings setup +22.0 ps at SS and
  hold +11.3 ps at FF; shift mode passes. B1: setup +5.4 ps, hold +1.5 ps, crossings +22.1 and
  +11.3 ps. Both fault inputs (a partition register as the port reference, and a reference off
  the top's mean arrival) fail it.
- ``make check-ir-top``: 2.144% (15.0 mV) on VSS at (106.056, 212.490), limit 2.5%, in both
  revisions; its fault input reads 164.7% and fails.
- Layout XOR of B1 against A0: front end 732, slice 1,901 and top 8,336 differing shapes, none
  below M1; the moved-cell fault inputs fail it (``build/stamps/xor.log``).

``make signoff-summary`` of M05::

    signoff acl_slice: PASS release
    signoff acl_frontend: PASS release
    signoff acl_top: FAIL release
    signoff acl_frontend_b1: PASS release
    signoff acl_slice_b1: PASS release
    signoff acl_top_b1: FAIL release
    step so-acl_slice: exit 0
    step so-acl_frontend: exit 0
    step so-acl_top: exit 2
    step own: exit 0
    step so-b1-acl_frontend: exit 0
    step so-b1-acl_slice: exit 0
    step so-b1-acl_top: exit 2
    step own-b1: exit 0
    step xor: exit 0
    step handoff: exit 0

The open row
------------

``acl_top:ir`` and ``acl_top_b1:ir`` are the only rows in ``signoff/pending``. The drop analysis of
signoff 1.6d again reads each partition's power in at one point per pin strap: 6.37% of VDD
(44.6 mV) at ``u_slice1`` (146.33, 144.45) and 3.54% of VSS at ``u_slice0``, the same as on A07
and E29. ``make check-ir-top`` stands in.

Not done in M05
---------------

- No other work ran beside it, so its duration is that of the flow alone on 15 cores.
- Coverage, mutants and the bench ran inside each sign-off run; ``make test`` did not run in M05
  (it runs in CI on every commit).

Weaknesses that stay
--------------------

- Hold at FF is thin: +0.6 ps inside the front end (F09) and +1.5 ps in flat timing, under the
  4 to 6 ps that a block alone reads better than in flat timing.
- The slice's clock-pin slew at TT keeps 0.8 ps (59.2 ps against 60, on a spare flop).
- The race runs (``make race-test``, B06) miss the faulty copy in seeds 5 and 8; it fails in the
  other runs.
- The top's skew rule measures a wider set of port registers than sign-off (1,560 against 1,305);
  it acts only beyond 80% of the limit.
- Every slack through an SRAM, and the slice's power and drop, rest on the typical-only SRAM views
  with a 10% derate, so they are estimates.
- Why the top's global-route database differs in bytes from A07's while its DEF and guides do not
  was not found.
