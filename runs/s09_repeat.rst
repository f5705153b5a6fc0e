The top that a clean clone builds (A05, E24, E25, M03)
======================================================

This pass made the top's patch round apply to the routed database that ``make signoff`` builds
from a clean clone, and ran ``make signoff`` from a clean clone again (M03). Figures are
sign-off's unless a line names the flow's own report or a session of the flow.

Why A05 differed from A04
-------------------------

M02's top (A05) left A04's global placement at the tenth iteration. It was not the placer that
varied:

- Global placement of A05's ``3_2_place_iop.odb``, run four times in this pass (twice at one
  thread and twice at four), gave the same database each time, and the same as M02's at eight
  threads (md5 ``cb8245cb...``). Clock tree synthesis from A05's ``3_place.odb`` and global
  routing from its ``4_cts.odb``, each run again at four threads, equal A05's at eight
  (``7415b50a...`` and ``5cfa4ca1...``).
- A04's placement was written at 22:43 on 12-25, and the slice's views were written again at 00:29
  on 12-26, after R05's patch round. A04 was placed, timing-driven, with the slice's views from
  before that round; every top since E16 was a patch on A04 with the newer views. A04 cannot be
  built again from any commit, and A05 is what the committed flow builds.

The top's own edits therefore name A05's cells from 5ecb0c7 on, and the moves file names A05's
database (``b48cf442...``).

A05 as routed
-------------

A sign-off run of timing, clocks, electrical and parasitics on A05 as the flow routes it
(``--only``, in a work tree of 7d2ea53)::

    FAIL  electrical   slew: 23 pins over at SS (clkbuf_leaf_82_clk_regs/A 364.1 ps, limit 320);
                       capacitance: u_frontend/lu_slot 32.02 fF, u_slice3/win_priority[4] 31.78 fF (limit 30)
    FAIL  slack        output setup -43.3 ps (pt_out[123], 4 ports); hold -18.0 ps (u_pt_stage2.q[118]/D, 10 endpoints)
    FAIL  clocks       port skew 73.7 ps at SS (limit 44.4), 135 of 1,305 port registers over

The same three causes as on A04:

- ``clknet_4_8_0_clk_regs`` runs 183 um from its buffer in the channel west of ``u_slice2`` to the
  stage-2 port registers in the channel east of it, with 364 ps of slew at its far leaves, which
  then clock those registers about 72 ps after the mean.
- Global placement puts some ``pt_out`` drivers over ``u_slice2``, and detailed placement then
  legalizes them into the channel west of it, about 190 um from their ports on the east edge:
  ``pt_out[123]``'s inverter and buffer stand at x = 237.7 um, its register at 313 um and its port at
  423.3 um, and the port's own wire takes 214 ps. 32 ``pt_out`` drivers stand over 125 um from their
  ports; at 3_3 of A05, ``pt_out[123]``'s two cells stood at x = 258 um over the slice.
- Some top nets load a partition's output near the view's 30 fF, and one drives a partition input
  at 160.6 ps (``u_slice3/lu_chunk[51]``, limit 160).

Rules in place of names
-----------------------

The planner (``scripts/eco_plan.py``) takes three more rules from the slow session of the round
(``flow/common/eco_slacks.tcl``), so that the top's round plans these edits from the layout it is
given:

- An output port that misses the setup target (8 ps) and whose driving cell stands over
  ``TOP_PORT_REACH_UM`` (50 um) from it gets that cell, and the one-load inverter ahead of it,
  moved beside the port. On A05: ``pt_out[123]``, ``[115]``, ``[213]`` and ``[244]``.
- A net whose load on a partition's output is over 97% of the views' 30 fF is split: seven on
  A05, ``u_slice0/win_priority[6]`` (A04's named split) among them.
- A net whose slew at a partition's input is over 97% of the views' 160 ps is split: one on A05
  (``net5381``, ``u_slice3/lu_chunk[51]``).

Each is in the planner's check (``tests/eco_plan_check.sh``) with fault inputs: a port line
without its setup line, and a level's own move of a cell that the port rule moves, each stop it.

E24: the round with the rules alone
-----------------------------------

E24 is the round on A05 with the rules and no named edit (39 edits: 10 hold inserts, 21 splits,
8 moves), 5ecb0c7, 8 threads; 2,941 nets routed again, no routing violation. A sign-off run in a
work tree (stopped once its timing, clock and electrical checks had reported, when E25 took its
place)::

    PASS  clocks       16 of 16 items passed
    FAIL  electrical   slew: u_slice3/lu_chunk[51] 161.7 ps (limit 160)
    FAIL  slack        output setup -2.7 ps (pt_out[180]), -0.1 ps (pt_out[155]);
                       hold -38.2 ps at FF, -23.5 ps at TT (spare_81_sdfhx1_1 to spare_90_sdfhx1_0/SI),
                       -0.7 ps at FF (spare_80_sdfhx1_1 to spare_89_sdfhx1_0/SI)

Port skew closed with the split. What it left:

- The split puts leaves 90 and 85 on a copy of the net's buffer, and they clock two spare-flop
  scan paths into gated leaves 83 and 84 about 120 ps earlier at FF, the class that E20 met on
  A04.
- The split also makes the top's mean clock arrival, to which the port budgets refer, about 14 ps
  earlier (the reference register reads 426.3 ps at SS against A05's 440.8 ps), and the output
  ports lose that much: ``pt_out[180]`` read +11.0 ps in the round's slow session on A05 and
  -2.7 ps at sign-off after it. Their drivers stand within 16 um of the port, so the port rule
  leaves them. The weak cells on them are an INVx1 at up to 193 ps of slew and a BUFx2 at 78 ps,
  and on ``[258]`` and ``[253]`` a BUFx3 that drives 37 fF across ``u_slice3``.
- The slice's input slew was read by the new rule only from E25 on.

E25: E24's edits and the named ones
-----------------------------------

E25 (b21fd85) is the round on A05 with the rules and, from the moves file:

- five hold buffers at ``spare_90_sdfhx1_0/SI`` and one at ``spare_89_sdfhx1_0/SI``, at about
  10 ps each at FF;
- one drive up for six cells: the inverter and the output buffer of ``pt_out[180]`` and
  ``[155]``, and the BUFx3 on ``[258]`` and on ``[253]``.

The planner writes 48 edits (12 inserts, 22 splits, 6 sizes, 8 moves).
The round routed again the nets it touched with no routing violation. E25's database has md5
``07d1ebdf...``. Its sign-off, in a work tree of b21fd85 with the slice's and front end's runs
(R05 and F09) beside it::

    SIGNOFF OPEN acl_top (not signed off): 27 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults

Everything passes but the two pending rows: the drop, whose ``tool:`` model reads 6.78% of VDD
and 3.73% of VSS as before (the row was tried again here and its figure has not changed), and
levels (the slice's run is OPEN). ``record`` passes against ``runs/signoff.csv`` (17 items), so
the rows were not written again.

=====================  ==========================================================
Figure                 E25
=====================  ==========================================================
setup at SS            +8.6 ps (``u_pt_stage2.q[228]`` to ``pt_out[228]``); worst
                       register path +43.6 ps (``u_slice2/win_priority[2]`` to
                       ``u_result.result_data[0]``)
hold at FF             +3.1 ps (``pt_in[187]`` to ``u_pt_stage1.q[187]``); at TT
                       +15.9 ps
port skew at SS        39.9 ps (limit 44.4), TT 30.9 ps, FF 29.3 ps
clock-pin slew at TT   32.1 ps (limit 60)
partition pin load     28.5 fF at FF on ``u_slice0/win_priority[2]`` (limit 30)
mean clock arrival     398.8 ps at SS at the port registers
power                  167.8 mW (each slice at 36.29 mW, the front end at 2.26 mW)
drop                   6.78% in sign-off's model (``tool:`` row)
wire length            532,620 um; cell area 2,281 um2
=====================  ==========================================================

The worst setup path (sign-off, func, SS)::

    u_pt_stage2.q[228]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)          0.4074
    u_pt_stage2.q[228]$_DFF_P_/QN  13.5 fF  142.2 ps slew        0.5228 v
    _4159_/Y (INVx2_ASAP7_75t_L)   16.4 fF                       0.6264 ^
    wire11890/Y (BUFx5_ASAP7_75t_L)                              0.7099 ^
    output878/Y (BUFx2_ASAP7_75t_L) 22.2 fF                      0.7935 ^
    pt_out[228] (out)                                            0.8365 ^
    required (reference u_result.line_tag[8][18] at 1.3151, 25 ps uncertainty,
              445 ps output budget)                              0.8451
    slack                                                        +0.0086

M03: make signoff from a clean clone
------------------------------------

M03 is ``make signoff`` in a fresh clone of b21fd85 with an empty build folder, started at 11:56,
while E25 routed and was signed off in the working tree (E25's sign-off took M03's heavy lock).

- Both partitions built and went through their rounds by 12:54 (59 minutes, with E25's routing
  beside them). Their final databases equal R05's and F09's byte for byte (``9e50f07f...`` and
  ``194606cc...``), and B1's partitions equal K09's and K08's (``adde003f...`` and
  ``67c3877b...``).
- The top's global placement, tree and global route equal A05's (``cb8245cb...``,
  ``7415b50a...``, ``5cfa4ca1...``), its routed database too (``b48cf442...``, the md5 that the
  moves file names), the round planned the same 48 edits as E25, and the patched database equals
  E25's (``07d1ebdf...``). The top was routed at 15:46.
- A0's partition sign-offs, as release runs::

      SIGNOFF PASS acl_frontend: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF FAIL acl_slice (not signed off): 26 passed; failed: ir, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  The slice's two failures are its pending rows (setup -0.09 ps, drop 0.504%).
- B1's partition sign-offs, as release runs: the front end passes (28 checks, setup +5.4 ps, hold
  +0.61 ps), and the slice fails only on its two pending rows (27 passed; setup -0.12 ps, hold
  +4.8 ps), with ``record`` passing now that its rows are in ``runs/signoff.csv``.
- The top's release sign-off (E25 as M03 built it)::

      SIGNOFF FAIL acl_top (not signed off): 27 passed; failed: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults

  Both failures are pending rows (``acl_top:ir``, the ``tool:`` row, 6.78% of VDD and 3.73% of
  VSS; ``acl_top:levels``, the slice's run). Its figures equal E25's in the work tree: setup
  +8.6 ps, hold +3.1 ps, power 167.76 mW, wire length 532,619 um, cell area 2,281.0 um2.
- B1's top (E25 streamed with the B1 partitions), as a release run::

      SIGNOFF FAIL acl_top_b1 (not signed off): 28 passed; failed: ir, levels

  ``frozen`` passes against E25 (no change to netlist, placement, base layers, clock tree, pins or
  outline), and its figures are A0's (setup +8.6 ps, hold +3.1 ps, 167.77 mW).
- The layout XOR of B1 against A0 differs only on M1 and above: 732 shapes in the front end, 1,868
  in the slice and 8,204 in the top; its fault input (a GDS with a moved cell) fails with 76 shapes
  below M1. The spare count gives 7 gates for the front end's change and 12 for the slice's, and
  its fault input (a B1 slice with one other cell moved by a site) fails. The hand-off views of
  both revisions built.
- A0's own checks (``build/stamps/own.log``) pass but flat timing: SLVT (top 2.68% of cells),
  spares (top 6.84% of cell area, every row site within 22.2 um), floorplan and layers, scan shift
  through every chain, four-state, the top's drop check at 1.953% of VDD, partition-pin slew
  (worst 152.9 ps at SS), each with its fault inputs. Flat timing fails only on the slice's own
  -0.1 ps in its four instances; every crossing passes (setup +35.4 ps, hold +23.1 ps), and hold
  is +1.4 ps at FF. Both flat-timing fault inputs fail it: the stock port reference (here a
  register of ``u_slice3``, +19.0 ps from the top's mean) and a forced register of ``u_slice1``
  (+74.9 ps). Flat timing's own reference sits on the top's mean (+0.0 ps).
- B1's own checks (``build/stamps/own-b1.log``) give the same: all pass but flat timing on the B1
  slice's own -0.1 ps; crossings +30.2 ps setup, +23.1 ps hold; drop 1.953%.

``make signoff-summary`` on M03's folder::

    signoff acl_slice: FAIL release
    signoff acl_frontend: PASS release
    signoff acl_top: FAIL release
    signoff acl_frontend_b1: PASS release
    signoff acl_slice_b1: FAIL release
    signoff acl_top_b1: FAIL release
    step so-acl_slice: exit 2        step so-b1-acl_frontend: exit 0
    step so-acl_frontend: exit 0     step so-b1-acl_slice: exit 2
    step so-acl_top: exit 2          step so-b1-acl_top: exit 2
    step own: exit 2                 step own-b1: exit 2
    step xor: exit 0                 step handoff: exit 0

Every failure is a pending row (the slice's setup and drop, the top's ``tool:`` drop row, and the
levels that follow the slice) or flat timing on the slice's own -0.09 ps.

=============================================  ===========  ==========
Step                                           Finished     Minutes
=============================================  ===========  ==========
Partitions to GDS with their rounds            12:54        59
B1 synthesis, changes, views and spare count   13:16        22
A0 front-end release sign-off                  13:27        21
A0 slice release sign-off                      13:52        25
A05 to route (routing waited for the lock      14:25        91
from 13:14 to 13:52)
B1 front-end release sign-off                  14:48        21
B1 slice release sign-off                      15:10        22
E25's round (routing waited until 15:10)       15:46        81
B1 top streamed                                15:51        5
XOR and hand-off views                         15:56        10
A0 top release sign-off                        16:12        26
B1 top release sign-off                        16:37        25
A0 own checks                                  16:41        4
B1 own checks                                  16:45        4
=============================================  ===========  ==========

From the clean clone to the last check took 4 hours 49 minutes, as one command. The heavy lock
is held for a whole sign-off run (about 21 minutes, of which the coverage compile is the heavy
part), so the top's two detailed routes waited 38 and 25 minutes behind partition sign-offs. The
first 57 minutes also shared the machine with E25's routing and sign-off.

Not done, and weaknesses
------------------------

- The slice's two misses (setup -0.09 ps, drop 0.504%) are as R05 left them; no fourth attempt
  was made (the three are in ``runs/s07_rebuild.rst``), so the design is not signed off, and flat
  timing fails on the same endpoint.
- The drop at the top stays a ``tool:`` row: tried again on E25, sign-off's model reads the same
  6.78%; ``make check-ir-top`` stands in at 1.953%.
- The round's rules do not foresee what its own clock split does: the copy of
  ``clknet_4_8_0_clk_regs``'s buffer makes the top's mean arrival about 14 ps earlier and two scan
  paths short on hold. Those six edits are named in the moves file for A05 (E25), and a top
  placed differently would need them found again (a second planning pass on the patched
  database would find the hold buffers, but not the output ports, whose drivers stand near
  them).
- The port rule moves a far driver only when the slow session already reads the port under
  8 ps, and the weak-buffer rule sizes the cell after a long wire rather than the one driving it
  (seen on ``pt_out[258]``).
- Hold at the top is +3.1 ps at FF and inside the front end +0.6 ps, under the 4 to 6 ps that
  flat timing can take from paths inside a block; flat timing of M03 reads +1.4 ps.
- The heavy lock serializes whole sign-off runs with the top's detailed routing (above), which
  cost M03 about an hour.
