The top's patch round on A07 (E28, E29) and the clean-clone run M04
===================================================================

A07 (``runs/s10_causes.rst``) left routing with setup +31.8 ps, but its sign-off found four of
1,305 port registers over the port-skew limit (57.8 ps at SS against 44.4), hold -4.6 ps at FF on
three spare scan paths and one partition output at 31.85 fF (limit 30). This pass added a skew
rule to the top's patch round, ran the round on A07 twice (E28, E29), and ran ``make signoff``
from a clean clone of the commit with the skew rule (M04). Figures are sign-off's (signoff 1.6d)
unless a line names another report.

Port skew: the cause
--------------------

Sign-off measures each register's clock latency midway between early and late and holds every
register on a port path to within 5% of the period of the mean over all registers. The public
helper that the SDC sources for its port budgets (``/opt/signoff/sdc.tcl``) gives the same
latencies and mean in a flow session, and on A07's routed database it read the mean at
476.5 ps at SS, as sign-off did. The four registers over the limit, and the path to each:

=================================================  ==========  ==========================================
Register (clock pin)                               From mean   On its clock path
=================================================  ==========  ==========================================
``u_config.cfg_sel[3]$_SDFF_PP0_``                 +57.8 ps    leaf 35, retapped by the balance with four
                                                               delay buffers (``gate_delay_21`` to ``24``)
``u_config.access_stage[2]$_SDFF_PP0_``            +49.2 ps    delay buffer ``gate_delay_49``
``u_reset.u_ring_handshake_to_core.q$_DFF_P_``     +47.0 ps    the same ``gate_delay_49``
``u_registers.scratch[12]$_DFF_P_``                +44.8 ps    the scratch clock gate, behind
                                                               ``gate_delay_5``; its whole gated tree
                                                               lies 45 to 46 ps after the mean
=================================================  ==========  ==========================================

Each lies behind delay buffers that the balance (``flow/acl_top/clock_balance.tcl``) added at the
tree from estimated wires. The tree's log gave leaf 35 at 531.6 ps against 521.7 ps for the free
registers, within its 10 ps tolerance; after routing the same leaf lies 58 ps after the mean. The
balance accepts each moved branch up to half its 50 ps window from the free registers' median,
and its report of the widest register read 46.5 ps from the mean before routing.

The rule
--------

The round now measures this itself (``flow/common/eco_slacks.tcl``, ``scripts/eco_plan.py``).
For each port register over 80% of the limit from the mean, the slow session lists two kinds of
move: taking out the balance's delay buffer nearest it on its clock path, which moves every
register below that buffer, and moving its clock pin to a leaf of its own tree (a gated tree's
own leaves for a register behind a clock gate) within 40 um whose registers lie nearer the mean.
A removal is listed only where no port register below the buffer would pass 80% of the limit on
the early side. Each move carries the moved registers' worst setup at their data pins and from
them, and the fast session adds hold and the hold endpoints that the move would take under 8 ps.
The planner takes, for each register, the first listed move that brings it within 35.5 ps and
that setup (8 ps) and hold allow, with hold buffers at those endpoints where their setup pays
for them. ``tests/eco_plan_check.sh`` runs the rule on a small case with a known plan and on a
fault input.

On A07 the plan takes out three delay buffers: ``gate_delay_24`` (cfg_sel[3], -28.8 ps at SS),
``gate_delay_49`` (access_stage[2] and the handshake register, -27.7 ps) and ``gate_delay_5``
(the scratch tree, -28.2 ps), with two hold buffers on scan paths that the earlier launch takes
under 8 ps. Retapping cfg_sel[3] to a leaf at the mean would have taken its scan path to
cfg_sel[2] to -7.4 ps at FF, and the planner did not choose it.

E28
---

E28 is A07's round with the skew rule (78ddff3, 8 threads; 150 edits: 133 hold buffers, 14 splits,
3 removals), routed to 0 violations. Sign-off of timing and routing::

    FAIL  slack      nothing fails under the pending row acl_top:slack: remove the row
    FAIL  clocks     nothing fails under the pending row acl_top:clocks: remove the row
    OPEN  electrical capacitance/func/SS 1 pins over; worst u_slice0/win_priority[0] 30.51 fF (at most 30)
    figures: wire_length_um=4.9898e+05 setup_slack_ns=0.059659 hold_slack_ns=0.00226

Port skew is 33.7 ps at SS (cfg_sel[3]), 31.7 ps at TT and 28.9 ps at FF, with no register over.
Two things remained:

- ``u_slice0/win_priority[0]`` drives ``u_result.win_priority[24]``, 200 um to the result logic.
  A07 read 28.1 fF on it, under the round's split threshold (97% of 30 fF); the round rerouted it
  among its 4,005 nets near an edit, and it came out at 30.51 fF. The round now splits partition
  outputs over 90% of the views' limit (``TOP_CAP_FRACTION``).
- Hold +2.26 ps at FF on ``spare_45_sdfhx1_1`` to ``spare_46_sdfhx1_0/SI``, which the plan read at
  +2.32 ps and left, since hold inside the top only had to meet. Release 1.1's top kept +3.1 ps, so
  the top's round now keeps 5 ps inside the top (``TOP_HOLD_KEEP_INSIDE_PS``); five paths of A07
  lay under it.

E29
---

E29 is A07's round with both changes (8317274, 8 threads): 158 edits, of which 137 hold buffers,
18 splits (eight partition outputs between 27.6 and 31.9 fF among them) and the same three
removals; routed to 0 violations (final database md5 ``256b37ba...``). Sign-off of timing and
routing::

    PASS  slack      setup/func/SS +58.4 ps (pt_in[559] to u_pt_stage1.q[559]); hold/func/FF +4.75 ps
                     (u_pt_stage1.q[277] to u_pt_stage1.q[255]/SI); output_hold/func/FF +26.4 ps
    PASS  clocks     port_skew/func/SS/clk 34.2 ps (at most 44.4), TT 32.1 ps, FF 29.2 ps, 0 of 1,305
                     port registers over; clock-pin slew 51.3 ps at TT (at most 60)
    FAIL  electrical nothing fails under the pending row acl_top:electrical: remove the row
    figures: wire_length_um=4.9907e+05 setup_slack_ns=0.058381 hold_slack_ns=0.004747

The worst setup path at SS is a pass-through input, whose budget counts from the mean clock
arrival (``u_key.key_q[13]`` is the reference register)::

    0.9565 v pt_in[559] (in)               input external delay 0.4450 after the reference's 0.5101
    1.0322 v hold11300/Y (HB4xp67)
    1.0673 v input628/Y (BUFx2)
    1.1093 v wire8198/Y (BUFx5)
    1.1829 v u_pt_stage1.q[559]$_DFF_P_/D  (wire 73.6 ps at 28.6 fF)
    1.2413   data required time (leaf 29 at 1.3018, uncertainty 25 ps, setup 35.4 ps)
    0.0584   slack (MET)

The electrical, slack and clocks rows of both revisions left ``signoff/pending``, which now holds
the two ``tool:`` drop rows only.

The drop row, tried again
-------------------------

``signoff 1.6d``'s drop analysis was run again on A07 (``--only power,ir``): 164.6 mW at TT on the
workload, 6.37% of VDD (44.6 mV) at ``u_slice1`` (146.33, 144.45) and 3.54% of VSS at ``u_slice0``,
with the note that each slice counts with the 36.29 mW of its own run. The feed is again one point
on each partition's pin strap, so the row stays a ``tool:`` row and ``make check-ir-top`` stands
in.

M04: make signoff from a clean clone, stopped
---------------------------------------------

M04 is ``make signoff`` in a fresh clone of 78ddff3 with an empty build folder and an empty
``HOME``, started at 05:47. It shared the machine with E28 and E29. By 08:26, when it was
stopped, it had built:

- both partitions with their rounds by 07:15: the front end equal to F09 (``194606cc...``) and the
  slice equal to R06 (``87578702...``), byte for byte;
- B1 of both partitions, equal to the work tree's (front end ``67c3877b...``, slice
  ``9a69629a...``);
- the top's floorplan, placement, tree and global route, each database equal to A07's;
- the front end's release sign-off: SIGNOFF PASS acl_frontend, 27 passed.

It was stopped because its top would have been E28, whose partition output at 30.51 fF the next
commit (8317274) takes, and because its remaining steps hold the heavy lock for about three and
a half hours in a row, which the work tree's sign-off of E29 needed. The whole hierarchy rebuilds
equal up to the top's global route; the top's round, its sign-offs and B1 of the top were not
reached, so M04 is no release run.

Release sign-offs of E29 in the work tree
-----------------------------------------

With M04 stopped, the release sign-offs ran in the work tree (flow of 8317274), on databases
equal to M04's where M04 reached them, in the order that ``make signoff`` runs them, by hand:
``runs/signoff.csv`` was first renewed for the top in runs of its own (a release run refuses
``--record``), then each sign-off ran with ``--release``. Two partition reports came from earlier
runs on the same databases: the slice's from R06's plain run (SIGNOFF PASS, 29 passed, not
repeated as a release run), and, for the first top run, the front end's from M04, whose GDS has
other timestamps than the work tree's, so ``levels`` did not take it.

=================  ==========================================================================
Run                Verdict
=================  ==========================================================================
B1 front end       SIGNOFF PASS acl_frontend_b1: 29 passed (setup +5.4 ps, hold +0.61 ps)
B1 slice           SIGNOFF PASS acl_slice_b1: 30 passed (setup +19.0 ps, hold +7.2 ps, drop
                   0.328%)
front end A0       SIGNOFF PASS acl_frontend: 28 passed (setup +11.2 ps, hold +0.6 ps), after a first
                   run whose coverage compile was killed for memory beside the B1 top's scan sim
top A0 (E29)       SIGNOFF FAIL acl_top: 28 passed; failed: ir, levels (the front end's report was
                   M04's); ``--only levels`` after the front end's run: PASS
top B1             SIGNOFF FAIL acl_top_b1: 30 passed; failed: ir (its ``tool:`` row)
=================  ==========================================================================

Both tops: setup +58.4 ps at SS, hold +4.75 ps at FF, port skew 34.2 ps, clock-pin slew 51.3 ps
at TT, 499,071 um of wire, drc and lvs clean; power 164.8 mW (A0) and 167.0 mW (B1) at TT on the
workload; the drop 6.37% in sign-off's one-point model. The XOR of B1 against A0 and the hand-off
views of both revisions ran (``make`` steps ``xor`` and ``handoff``, exit 0).

Own checks: every check passes on both revisions, each with its fault inputs. Flat timing A0:
setup +11.2 ps, hold +1.5 ps at FF, crossings setup +22.0 ps and hold +11.3 ps; B1: setup +5.4 ps,
hold +1.5 ps. ``make check-ir-top`` and ``check-ir-top-b1``: 2.144% (15.0 mV) on VSS at
(106.056, 212.490), limit 2.5%. Partition-pin slew: 153.3 ps at SS (limit 160). In A0's run the
two drop checks found no front-end report (its release run had emptied the folder) and were run
again after it: both pass. The slice's A0 report is R06's plain run, not repeated as a release run.
