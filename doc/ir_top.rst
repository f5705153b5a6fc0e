Top-Level Static Drop
=====================

The top feeds VDD and VSS from the bump array through M9, M8 and vertical M7 straps (a pitch of 5.4
um for each net) to horizontal M6 straps at a pitch of 10.8 um for each net. Over the partitions the
M6 straps connect down to the partitions' M5 supply pins, which are straps of 0.12 um at a pitch of
5.4 um. Each slice has 13 such straps for each net and the front end has 6. The top's budget for
static drop is 2.5% and each partition's 0.5% below its pins, both of the SS supply of 0.63 V
(15.8 mV and 3.2 mV, Bengaline-ACL Specification, section Drop budget).

Why the sign-off figure is not used at the partitions
------------------------------------------------------

The sign-off command's drop analysis treats a hardened partition as one instance. The solver
splits its current evenly over the pin shapes and injects each share at a single node in the middle
of the strap. Every slice strap then draws its 7.6 mA through the two short M5 segments between
that node and the M6 crossings at y = 138.0 and 148.8 um. The reported figures (13.8% on VDD and
8.4% on VSS, both at the slices' centres) are mostly the drop of those segments. No real partition
draws its current that way, because its cells reach the M5 straps through their own grid every
0.54 um.

We therefore judge the top with a check of our own, ``scripts/check_ir_top.py``, and leave the
drop below the partitions' pins to their own sign-off runs.

Method
------

The check reads the top's final database and builds a scratch copy for the solver:

- Each partition instance is removed, and its supply pin shapes are put back as special wires of
  their nets. The top's M5 to M6 vias land on them as before.
- A load is placed every 1.08 um along each strap, which gives ten loads between two M6 straps of
  one net. A load is a block of its own master whose only pin is a square of the strap's width on
  the strap, so its current enters the strap at that point.
- The loads of a partition share its power from its own sign-off run. By default the power is
  spread as placed. Every cell and macro of the partition's final layout is hung on the loads that
  lie inside its outline, or on the nearest load if there is none. The fixed power that the
  partition's sign-off configuration adds to each SRAM is included. The option ``--spread even``
  gives every load of a net the same share instead.
- The top's own cells take their power from the top's power table. The sources are the bump points
  of the sign-off configuration, each a square of the M9 strap's width. The layer resistances are
  those that the sign-off command sets.

Each net is solved on its own, with the supply at 0.63 V, so every instance draws its power over
0.63 V. For a load, the partition's own figure (``ir_drop_pct`` of its sign-off run, the worse of
VDD and VSS) is added to the drop at the load. That run works at the typical supply of 0.7 V, so
its figure is scaled to the same basis: the current grows by 0.7/0.63 and the share is taken of
0.63 V, which multiplies it by 1.235. For a top cell the drop
is taken as it is. The worst sum on either net is compared with the top's limit, and the check
fails when it is higher. It also fails when an input is missing, a source point is on no wire of its
net, a powered instance of the table is not in the layout, the placed power of a partition differs
from its run's figure by more than 0.1%, or a net has shapes cut off from its sources.

Inputs
------

=============================================  ==============================================
Input                                          Default
=============================================  ==============================================
Top database                                   ``build/signoff/acl_top/layout/final.odb``
Top power table                                ``build/signoff/acl_top/power/instances.tsv``
Bump sources                                   ``signoff/acl_top.bumps.toml``
Limit                                          ``signoff/acl_top.limits.toml``
Partition runs (power, drop, layout, table)    ``build/signoff/<master>/``
Partition configurations (SRAM adders)         ``signoff/<master>.toml``
=============================================  ==============================================

The voltage of every instance node and the current of every segment are written to
``NET.voltage.csv`` and ``NET.current.csv`` in the output folder.

Results
-------

The figures below are for run A01, whose M7 straps were at 10.8 um, with the power of the sign-off
run that reported 13.8%. The slice's own drop is 0.438% and the front end's 0.469%.

==================  ===  =========================================  ========  =========  ======
Case                Net  Worst point (um)                           Top grid  Partition  Total
==================  ===  =========================================  ========  =========  ======
Sign-off            VDD  ``u_slice0`` (64.896, 144.450)             13.80%               13.80%
Sign-off            VSS  ``u_slice3`` (355.872, 144.446)            8.38%                8.38%
Placed spread       VDD  ``u_slice0`` (91.896, 46.703)              2.134%    0.438%     2.572%
Placed spread       VSS  ``u_slice1`` (169.248, 41.290)             2.058%    0.438%     2.497%
Even spread         VDD  ``load_slew5949`` (110.322, 146.880)       2.034%               2.034%
Even spread         VSS  ``FILLER_77_5747`` (311.364, 21.330)       2.207%               2.207%
==================  ===  =========================================  ========  =========  ======

With the placed spread the check fails on VDD by 0.07 points (18.0 mV against 17.5 mV), and VSS
is just inside the limit. Each slice draws 66.7 of its 69.6 mW in its eleven SRAMs, which sit in
two columns under three M5 straps each. Those six straps carry 10 to 12 mW each and the other
seven less than 0.6 mW. The worst point lies over the 128x64 bank at the foot of the east column,
which has the highest power per unit height. Along that strap the M6 crossings are at 1.2% and
the M5 span between them adds 0.9%.

The even spread hides this and passes, with the channel cells between the slices as the worst
points. Those cells are at 2.0 to 2.2% in both cases, so they are close to the limit as well.

The current file confirms that the load current enters along the whole strap. In a span between
two M6 crossings the M5 segment current falls linearly from the crossings to the middle of the
span, where the sign-off run had one node take the whole 7.6 mA of the strap.

Fault input
-----------

``tests/faults/ir_top_bad.py`` removes the M5 to M6 vias over the upper half of ``u_slice0``
(299 vias on both nets). The slice stays connected through its straps, so the check measures the
result. It reports 325.7% on VDD at ``u_slice0`` and fails.

``tests/faults/ir_top_scaled.py`` scales every power, the top's cells and each partition's run,
so that the clean run's worst point lands 5% over the limit. The drop is linear in the power, so
the check must fail. On the 0.7 V basis the same inputs read about 19% lower and pass.

Limits of the check
-------------------

- The drop is static. The power is that of the typical corner on the sign-off workload, drawn at
  0.63 V.
- The partition's figure is its worst point, wherever it is, added to the worst load. This is
  pessimistic where the two worst points are in different places.
- Within an SRAM's outline the current is spread evenly along the straps above it. A cell outside
  every strap is put on the nearest one, although its current really divides between two.
- The check does not confirm that the partitions' runs were made on the layouts that the top
  uses. The sign-off command's levels check covers that.
