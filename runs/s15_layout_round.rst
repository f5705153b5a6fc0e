Layout round for release 1.3: COMMIT range, spare reach, drop basis, fault inputs (R07, A08, M06)
===================================================================================================

This round mends one slice bug and three of the project's own checks, and lays A0's slice and top
out again because the spare grid changed. It was built in the work tree at fc6f397 (run M06,
below), not from a clean clone, and it did not reach its end in the session.

Slice: a COMMIT of a rule at or above RULES
-------------------------------------------

At RULES = 48, a COMMIT of rule 48 to 63 from idle started the copy engine on the unused column:
STATUS read 0x11, chunk table 0 was copied and swapped in (BANK_MAP_LO 0x7654_3210 became
0x7654_321F) and the slice stayed busy for about 270 cycles. ``acl_slice_config`` decoded
``commit_start`` from the address and ``busy`` alone. It now also asks ``commit_rule < RULES``
(e65da8c). B1's patch carries that line as context and was made again, and so was the copy-only
fault patch of the B1 benches. B1's ``commit_dropped`` keeps its rule: it marks every COMMIT that
arrives while the slice is busy, and an out-of-range COMMIT from idle sets nothing.

The new bench ``tb/acl_slice_rules_tb.sv`` drives a 48-rule slice at its ports (``make
slice-rules-test``): rules 48 and 63 with masks 0, 1 and 0x3FF from idle, each followed by STATUS,
bank-map, enable, hold and priority reads, a STAGE write that must be taken, and a normal commit
of rule 5 that must run.

==================================================  ===========================================
Run                                                 Result
==================================================  ===========================================
HEAD's RTL (before e65da8c), A0                     91 passed, 32 failed, e.g. ``STATUS 00000011
                                                    at c+4 after COMMIT 00010030, expected 0``
HEAD's RTL with HEAD's B1 patch                     97 passed, 32 failed
mended RTL, A0 and B1                               123 and 129 passed, 0 failed
``make slice-rules-fault`` (a copy without the      the copy fails 32 checks, so the target
compare)                                            passes
==================================================  ===========================================

A Yosys proof (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``, ``equiv_status
-assert``) finds the configuration block of the old and the mended RTL equal at RULES = 64, in A0
(1,761 of 1,761 cells proven) and in B1 (1,764), and unequal at 48 (``commit_start`` unproven).
The flow's synthesis maps the mended slice to 12,004 cells against 11,890 for the old RTL. The
logic is equal, but ABC's mapping moves with the structure: the same RTL with one comment line
added maps to 11,890 cells, byte for byte as before. The slice was laid out again anyway for its
spare groups, so R07 is built from the mended RTL.

Spare reach in Manhattan distance
---------------------------------

``scripts/check_spares.py`` took the straight-line distance from each row site to the nearest
spare cell. It now takes, for each complete group, the Manhattan distance to the nearest cell of
each kind, and the farthest of these kinds; a site's figure is its nearest group's. The distance
is computed for every site, row by row (NumPy), and a brute-force count over every 37th site of
G05 gives the same worst site and figure (33.453 um). ``flow/common/spares.tcl`` sizes its grid
for that reach: the pitch shrinks until half the two steps plus half a group's length lie within
the reach less 2 um, grid points that fall on a macro or partition are dropped, and the fill step
tests the same distance. The fault input ``tests/faults/spares_diagonal.py`` moves the groups onto
a 30 um grid: the old check passes it and the new one fails.

================================  ==========================  ==========================
Database                          Old check (straight)        New check (Manhattan)
================================  ==========================  ==========================
F09, front end                    5.0 um                      11.23 um
G05, D2 slice                     22.1 um                     33.45 um
H05, D2 top (routed)              21.3 um                     33.51 um
F09 with ``spares_diagonal.py``   19.45 um, pass              32.11 um, fail
G05 with ``spares_diagonal.py``   19.45 um, pass              31.94 um, fail
================================  ==========================  ==========================

With the new grid the front end keeps its 40 groups on a 9.2 um grid, so its build is byte for
byte F09. The slice gets 29 groups on a 19.2 um grid and beside the macros (2.57% at placement,
21.18 um), and the top 186 groups on a 19.2 um grid (14.38% of its cells at placement, 22.25 um,
against 6.74% in E29). The D2 levels were placed by the old grid and miss; they stand in
``signoff/pending`` as ``spare_reach_d2`` until D2's levels are built again.

Top drop on the specification's basis
-------------------------------------

``scripts/check_ir_top.py`` solved at 0.7 V and gave shares of 0.7 V. It now gives the solver
0.63 V, so each instance draws its power over 0.63 V, and takes shares of 0.63 V. Each
partition's own figure, which its sign-off run takes at 0.7 V, is scaled by (0.7/0.63)^2. The
fault input ``tests/faults/ir_top_scaled.py`` scales every power so that the clean run's worst
point lands 5% over the limit. No top database of this round reached the check.

Fault inputs of the own checks
------------------------------

``flow/own_faults.mk`` runs each check's fault inputs in ``own-checks``, ``own-checks-b1`` and
``own-checks-d2``: SLVT, both spare faults and the layout faults on every final database, the six
scan faults on each level's netlist, the four flat-timing faults, both drop faults and the
partition-pin faults. ``tests/faults/layout_bad.py``, ``flat_timing_period.sh`` and
``flat_timing_spef.sh`` ran nowhere before. The layout faults were run on R07, F09, B1's two
partitions and G05: each fails the utilization, pin, layer and supply-pin items, and the channel
item where the level has macros. The flat-timing, scan and drop faults were not run in this round,
since no top reached its sign-off.

M06: make signoff in the work tree at fc6f397
---------------------------------------------

``make partitions-final`` started at 16:21 (12-28), then ``make signoff`` at 18:24 with the
front end's stamp written by hand. The front end's database is byte for byte F09's, so its release
sign-off run of 12-28 on this machine (SIGNOFF PASS, 28 passed) was kept and not run again.

=====================  ======  ================================================================
Step                   End     Result
=====================  ======  ================================================================
partitions             18:23   front end ``194606cc...`` (F09); slice R07 ``d0ce906d...``
so-acl_slice           19:05   SIGNOFF PASS acl_slice: 29 passed (release run)
b1-partitions          19:08   B1 front end 7 spare gates, B1 slice 11; abstracts inside A0's
top-routed             open    A08: global route with no overflow (setup +14.1 ps estimated),
                               detailed route to 0 violations at 20:25 (78.5 minutes); the patch
                               round (133 hold buffers, 10 splits, 5 retaps) was routing at 21:30,
                               when the build was stopped
=====================  ======  ================================================================

A08's detailed route was slow: its first pass ended with 3,387 violations after about 45
minutes at 8 threads, and it converged in 78.5 minutes (peak 24.2 GB), against 36 minutes for the
whole route of the top in M01. The patch round's route made a full first pass as well (33
minutes). The cause was not looked into. On the routed database (before the patch round) the top
holds 186 spare groups, 10.99% of its cell area, and every row site is within 22.25 um of one. The B1 partitions' sign-offs were held back so that the top's route took the lock
first, and no B1 sign-off ran.

R07 against R06
---------------

============================  ==================  ==================
Figure (sign-off)             R06 (M05)           R07 (M06)
============================  ==================  ==================
setup at SS                   +19.0 ps            +10.9 ps
hold at FF                    +7.2 ps             +5.3 ps
port skew at SS               18.1 ps             24.1 ps
clock-pin slew at TT          59.2 ps             37.9 ps
drop (sign-off, of 0.7 V)     0.328%              0.325%
power at TT, workload         36.29 mW            36.21 mW
cell area                     1,829.0 um2         1,834.9 um2
wire length                   187,906 um          187,764 um
SLVT share                    3.33%               3.35%
spare groups                  2.39%, 16.4 um      2.30%, 21.03 um
                              (straight)          (Manhattan)
XOR of B1 against A0          1,901 shapes        1,576 shapes, none below M1
============================  ==================  ==================

The worst paths of R07's release run are in ``runs/release13/``. The front end's B1 XOR gives 732
differing shapes, none below M1, as before.
