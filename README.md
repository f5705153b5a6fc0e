# Bengaline-ACL

Bengaline-ACL is the range-and-prefix security-group classifier of the DPU. It takes one 112-bit key
per cycle (IPv4 source and destination, destination port, protocol, fragment flag, tag), matches it
against 256 rules in four rule slices and returns a 32-bit result 9 cycles later. The core runs at
1.125 GHz in ASAP7, with one cycle in 16 kept for hitless table copies, so it classifies 1.055 G
lookups/s. A 16-bit configuration ring at 250 MHz programs it. The design is a top level with five
hardened partitions: one key front end (`acl_frontend`) and four rule slices (`acl_slice`), each
with ten 256x64 and one 128x64 SRAM.

![Routed top: slices and front end as grey blocks, pass-through stage 1 red, stage 2 blue, ring stop green, spare groups orange](runs/acl_top_final.png)

The picture is the routed top of release 1.3's build in the work tree (run E33, M08, see
`runs/runs.rst`), with every port's buffer beside its port; the slice of that build (R07) and the
front end (F09) are in `runs/acl_slice_final.png` and `runs/acl_frontend_final.png`. The worst
setup and hold paths of E33's release sign-off run are in `runs/release13/`, with the slice's, and
those of release 1.2's sign-off runs in `runs/release12/`.

## Release 1.3 (in progress)

Release 1.3 mends a slice bug and three of the project's own checks, and lays out A0's slice and
top again for the spare grid that follows. It is not made from a clean clone. Its build ran in the
work tree: M06 at fc6f397 (`runs/s15_layout_round.rst`), M07 at bee0b86 and a73ba5d
(`runs/s16_release13_top.rst`) and M08 from 6d657b8 on (`runs/s17_release13_signoff.rst`). Both
partitions of both revisions passed their release sign-offs. The top took two patch rounds after
its route: A08's planned round (E30), then a second round from its own plan that delays one early
clock leaf, keeps that leaf's child branches near their arrival and puts a hold buffer on five scan
inputs (E33). E33's release run fails on its `tool:` drop row and on levels, since the front end's
release run judged the GDS of the front end's earlier build, and the top merges that of its
rebuild (equal database, GDS differing in date records); both are in `signoff/pending`. B1's top
passes levels, and its release run failed on its drop row and on a coverage compile killed for
memory by runs beside it; it is to be run again. The own checks of the tops with all their fault
inputs have not run on E33 (its spare reach and drop were checked by hand and pass). No top is
signed off.

- The slice drops a COMMIT of a rule at or above `RULES` at the decode (Bengaline-ACL Interface,
  section Commit). At `RULES` = 48 such a COMMIT used to start the copy engine on the unused
  column. `make slice-rules-test` drives a 48-rule slice with rules 48 and 63 and masks 0, 1 and
  0x3FF, on A0's RTL and on B1's; it fails 32 checks on the old RTL and none on the new. At
  `RULES` = 64 the compare is constant, and a Yosys proof finds the old and the new configuration
  block equal there, in A0 and B1.
- `scripts/check_spares.py` measures the reach in Manhattan distance, from each row site to the
  farthest kind of cell of its nearest complete group, and `flow/common/spares.tcl` sizes its grid
  and fill for it. The release 1.2 figures below are straight-line distances to the nearest spare
  cell. On the new basis F09 reaches 11.2 um, R07 21.03 um and the final top E33 22.25 um; the
  release 1.2 slice and top were not measured again (the slice read 25.7 um at placement, and G05
  and H05, placed by the same grid, 33.5 um). The D2 slice G06 reads 31.32 um and misses.
- `scripts/check_ir_top.py` takes shares of the 0.63 V SS supply, with the bump current at 0.63 V
  and each partition's own drop scaled to that basis. The release 1.2 figure below (2.144%) is a
  share of 0.7 V. On E30 and on the final top E33 the check reads 2.453% of 0.63 V (15.46 mV,
  VDD), against 2.5% (M07, M08). The
  same inputs read 1.987% of 0.7 V with the script as it was before fc6f397. Its fault input
  (every power x 1.07) reads 2.625% and fails, and on the old basis it read 2.126% and passed (M07).
- Each own check runs with its fault inputs wherever it runs (`flow/own_faults.mk`), for A0, B1
  and D2, and CI runs the new spare fault input.

| Level | Run | Result (run) |
|---|---|---|
| front end | F09 | rebuilt byte for byte (`194606cc...`); its release sign-off of 12-28 on this machine (SIGNOFF PASS, 28 passed) kept, not run again |
| slice | R07 | SIGNOFF PASS, 29 passed, release run: setup +10.9 ps, hold +5.3 ps, port skew 24.1 ps, clock-pin slew 37.9 ps, 36.21 mW, drop 0.325% of 0.7 V |
| top | A08 | global route with no overflow and setup +14.1 ps (estimate); detailed route to no violation in 78.5 minutes, 186 spare groups at 22.25 um |
| top | E30 (M07) | A08's patch round (133 hold buffers, 10 splits, 5 retaps), routed to no violation. A run of the timing, routing, power, size and placement groups read setup +42.7 ps, hold +4.7 ps, 165.56 mW, and failed port skew: 61.1 ps at SS against 44.4 ps, 11 registers of `u_pt_stage2` on one early leaf |
| top | E31 (M07, M08) | E30 with three BUFx2 ahead of that leaf: the leaf's four child branches moved 64 ps later with it, port skew 70.5 ps at SS (56 registers late) and hold -28.2 ps (timing groups, fails) |
| top | E32 (M08) | the child branches retapped to the first BUFx2: port skew 33.9 ps at SS, hold -4.6 ps at TT on four scan inputs (timing groups, fails) |
| top | E33 (M08) | E32's round with one BUFx2 ahead of five scan inputs (`flow/acl_top/skew_plan.txt`), routed to no violation: setup +42.7 ps, hold +5.6 ps (FF), port skew 34.2 ps at SS, clock-pin slew 26.7 ps, 165.56 mW, cell area 2,481.6 um2 (record run, timing groups). Release run (M08): SIGNOFF FAIL, 28 passed; failed ir (its `tool:` row) and levels (no run of the front end's own has judged the GDS of its rebuild, which differs from F09's in date records alone) |
| B1 front end | F09 + change (M07) | SIGNOFF PASS, 29 passed, release run: setup +5.4 ps, hold +0.6 ps, 2.26 mW; 7 spare gates; XOR 732 differing shapes, none below M1 |
| B1 slice | R07 + change (M07) | SIGNOFF PASS, 30 passed, release run: setup +10.9 ps, hold +5.3 ps, port skew 24.1 ps, 36.21 mW; 11 spare gates; XOR 1,576 differing shapes, none below M1 |
| B1 top | E33 + B1 partitions (M08) | setup +42.6 ps, hold +5.6 ps, port skew 34.2 ps, 167.82 mW (record run, timing groups). Release run (M08): SIGNOFF FAIL, 29 passed; failed ir (its `tool:` row) and coverage, whose compile was killed for memory while other runs shared the machine; to be run again |

| Target | Limit | Release 1.3 so far |
|---|---|---|
| Spare groups (Manhattan, to a complete group) | 2% of cell area, 25 um | front end 3.07%, 11.23 um (F09); slice 2.30%, 21.03 um (R07, final); top 10.93%, 22.25 um (E33, final) |
| SLVT share | at most 28% of cells | slice 3.35% (R07) |
| Layout targets | channels, pins, layers, utilization | slice and front end pass, each layout fault caught (R07, F09, and B1's partitions) |
| Top drop at 0.63 V (own check) | 2.5% | 2.453%, 15.46 mV on VDD; VSS 1.766% (E33, final) |
| Top port skew | 44.4 ps | 34.2 ps at SS on E33 (E30: 61.1 ps, fails) |

## Derivative D2 (release 2.0)

D2 is the same classifier in a smaller die for a later DPU: A0's RTL, testbench and function, the
front end's release layout (F09), and a slice and top laid out again as the levels `acl_slice_d2`
and `acl_top_d2`. Each slice column holds five 256x64 banks and the 128x64 stands at the south end
of the spine, so the slice is 32.7 um shorter, and the die follows at 3:2. The derivation is in the
specification's section "Derivative D2: compact outline"; the runs are in `runs/s13_d2.rst`.

![D2 slice, routed (G04): SRAM columns grey, priority blue, engine red, configuration green](runs/acl_slice_d2_final.png)
![D2 top, routed (H02): partitions grey, pass-through stage 1 red, stage 2 blue, ring stop green](runs/acl_top_d2_h02.png)

**Release 2.0 is not made, and D2 is not signed off.** The levels were built and signed off in
the work tree, one at a time. The slice G04 (6286706) gave SIGNOFF PASS in a release run with 29
passed, and its rebuild G05 (c95b5c3) gave the same verdict with the same figures. The top H02
(d864b7e), built around the slice's previous build G03, fails on hold, port skew and electrical
checks besides its `tool:` drop row and its missing record, each pending with its figure. Its
second attempt, H05 (f0400ce, around G05), balances the port registers on a first global route and
reads, at global route, setup +11.9 ps, hold +3.0 ps at FF and every port register within 17.5 ps
of their mean (`runs/s14_d2_top.rst`); its detailed route converged to no violation (70.8 minutes), but it was not
taken to sign-off, so H05 has no sign-off figure (its global-route figures: `runs/d2/h05_global_route.txt`). G06 (M08, `runs/s17_release13_signoff.rst`), the slice laid out again with the Manhattan spare grid and the
mended RTL, passes every group of a run of the timing groups after its rounds (setup +12.9 ps,
hold +8.1 ps), but misses the spare reach (31.32 um) and has had no release run; the D2 top was not
built around it. `make signoff-d2`, the one-command build from a clean clone, has not
been run to its end, so no figure below comes from a release of D2. The worst setup and hold paths
of G04's release sign-off and of H02's sign-off are in `runs/d2/`.

| Level | Module | Outline | Start utilization | Die area (goal) |
|---|---|---|---|---|
| slice | `acl_slice` | 65.340 x 215.730 um | 65%, 65.0% at the floorplan, 66.0% placed | 14,096 um2 (at most 14,500) |
| front end | `acl_frontend` | A0's, 31.968 x 88.560 um | 58% | A0's |
| top | `acl_top` | 370.656 x 247.050 um, aspect 1.50 | not set, 65.9% with the partitions | 91,571 um2 (at most 93,000) |

| Target | Limit | Release 1.2 (M05) | D2 (run) |
|---|---|---|---|
| Setup at SS | >= 0 | front end +11.2, slice +19.0, top +58.4 ps | front end +11.2 (F09), slice +15.0 (G04, G05), top +21.3 ps (H02); H05 +11.9 ps at global route |
| Hold at FF | >= 0 | front end +0.6, slice +7.2, top +4.75 ps | front end +0.6 (F09), slice +11.9 (G04, G05), top -24.5 ps at 9 endpoints (H02, open); H05 +3.0 ps at global route |
| Flat timing across the hierarchy | closes | setup +11.2, hold +1.5 ps | H02: every crossing passes (setup +271.0, hold +35.4 ps); fails on the top's own hold (-24.5 ps) |
| Throughput, latency | at least 1050 M lookups/s, at most 14 cycles | 1054.7, 9 | 1054.7, 9 (G04, H02) |
| Port registers near the mean clock arrival | 44.4 ps | front end 13.0, slice 18.1, top 34.2 ps | front end 13.0, slice 23.9 (G04), top 47.6 ps with 76 of 1,305 over (H02, open); H05 within 17.5 ps at global route |
| Clock-pin slew at TT | 60 ps | front end 28.9, slice 59.2, top 51.3 ps | front end 28.9, slice 54.7 (G04), top 27.6 ps (H02) |
| Slice and front-end drop | 0.5% | slice 0.328%, front end 0.270% | slice 0.318% (G04), front end 0.270% |
| Top drop | 2.5% | 6.37% in sign-off's one-point model (`tool:`), 2.144% of 0.7 V in `check-ir-top` | 6.33% (`tool:`, H02), 1.921% of 0.7 V in `check-ir-top-d2` (H02), not measured again at 0.63 V; trial before the outline 1.370% |
| SLVT share | at most 28% of cells | front end 0%, slice 3.33%, top 1.73% | front end 0%, slice 3.09% (G04), top 2.23% (H02) |
| Spare groups | 2% of cell area, one within 25 um of every row site | slice 2.39%, top 6.74% | slice 2.38%, top 5.85% (G04, H02); in Manhattan distance to a complete group G05 reaches 33.45 um and H05 33.51 um, and G06, placed by the current grid, 31.32 um; all miss (`spare_reach_d2` in `signoff/pending`) |
| Partition pins | 160 ps, 30 fF | 153.3 ps, loads pass | 187.9 ps at `u_slice3/cfg_rdata[5]` and 36.8 fF on `u_slice0/win_priority[4]` (H02, open) |
| Slew and load in the top | Liberty limits | pass | 11 pins up to 385.4 ps (H02, open) |
| DRC, LVS, routing | clean | clean | slice (G04) and top (H02) clean |
| Channels, aspect | at most 12 um, near 3:2 | 11.7 to 11.8 um, 1.50 | 11.664 to 11.988 um, 1.50 (H02) |
| Power at TT on the workload | | slice 36.29, top 167.0 mW | slice 36.28 (G04), top 166.16 mW with G03 (H02) |
| Top wire length, own cell area | | 499,071 um, 2,314.4 um2 | 475,667 um, 2,142.9 um2 (H02) |

Release 1.2's partitions still rebuild equal: in clean clones of 72fecaa (U01) and 22ed0c6 (U02),
`make partitions-final` gave the front end's and the slice's `6_final.odb` byte for byte as F09
and R06 (their GDS differ only in the date records). The D2 configuration and targets are
`flow/acl_slice_d2/`, `flow/acl_top_d2/`, `flow/d2.mk`, `flow/d2_checks.mk`,
`signoff/acl_slice_d2.toml` and `signoff/acl_top_d2.toml`, with the bump map
`signoff/acl_top_d2.bumps.toml` written by `flow/acl_top/bumps.py`.

## Release 1.2

Release 1.2 is the design of commit 236e586. Its figures come from run M05
(`runs/s12_release.rst`): `make signoff` from a clean clone of 236e586 with an empty `HOME`, as
one command, in which every sign-off ran as a release run (`signoff run --release`, signoff
1.6d). It ran from 12:20 to 17:21 on 12-27 (5 hours 1 minute) and ended with every step run. It
rebuilt both partitions (equal to R06 and F09 byte for byte), the top (equal to E29 in its DEF),
B1 of every level, the own checks, the layout XOR and the hand-off views.

| Level | Run | A0 release verdict | B1 release verdict |
|---|---|---|---|
| front end | F09 | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| slice | R06 | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| top | E29 | SIGNOFF FAIL on `ir` only (its `tool:` row), 28 passed, `levels` among them | SIGNOFF FAIL on `ir` only (its `tool:` row), 29 passed |

The partitions are signed off in both revisions. The top is not: its only failing item is the
drop, which stays open in the `tool:` rows `acl_top:ir` and `acl_top_b1:ir` (see below), and
`make check-ir-top` stands in (2.144%). `make signoff-summary` therefore exits 1. Every own check
passed on both revisions in M05's `own` and `own-b1` steps. Those steps ran the fault inputs of
flat timing (two of four), the top drop (one) and the partition pins on A0, and none on B1. In a clone,
`lock` is not applicable; in the work tree `signoff lock` passes.

What changed since release 1.1 (`runs/s10_causes.rst`, `runs/s11_port_skew.rst`,
`runs/b06_race.rst`, review findings DR-17 and DR-33 to DR-35):

- The slice closes at its causes. An M5 strap pair inside each row edge at a macro column feeds
  the followpins beside the west SRAM column from both sides, and the fan-in cone of the winner
  register (the stage-2 priority select, 473 cells) is SLVT.
- The top's patch round names no cell. Port buffers stand beside their ports, tree buffers beside
  their loads with repeaters on long branches, and the four slices' clock pins are balanced by
  construction (A07). The round's rules then take the port registers that lie far from the mean
  clock arrival (the balance's delay buffer nearest each comes out), the partition outputs over
  27 fF and hold under 5 ps (E29).
- The race of DR-17 is shown by the race runs (`make race-test`, B06): the RTL passes 24 runs
  and a copy that clears the handshake toggles at once fails 7.

| Target | Limit | Release 1.2 (M05) |
|---|---|---|
| Setup at SS | >= 0 | front end +11.2 ps, slice +19.0 ps, top +58.4 ps (pt_in[559]); B1: +5.4, +19.0 and +58.4 ps |
| Hold at FF | >= 0 | front end +0.6 ps, slice +7.2 ps, top +4.75 ps; B1 the same |
| Flat timing across the hierarchy | closes | A0: setup +11.2 ps, hold +1.5 ps at FF, crossings +22.0 ps (setup) and +11.3 ps (hold); B1: setup +5.4 ps, hold +1.5 ps |
| Throughput, latency | at least 1050 M lookups/s, at most 14 cycles | 1054.7 M lookups/s, 9 cycles |
| Port registers near the mean clock arrival | 44.4 ps | front end 13.0 ps, slice 18.1 ps, top 34.2 ps at SS |
| Clock-pin slew at TT | 60 ps | front end 28.9 ps, slice 59.2 ps, top 51.3 ps |
| Slice and front-end drop | 0.5% | slice 0.328%, front end 0.270% |
| Top drop | 2.5% | 6.37% in sign-off's one-point model (`tool:` row); 2.144% of 0.7 V in `make check-ir-top` and `make check-ir-top-b1`, before the check took the 0.63 V basis |
| SLVT share | at most 28% of cells | front end 0%, slice 3.33%, top 1.73% |
| Spare groups | 2% of cell area, one within 25 um of every row site | front end 3.07%, 5.0 um; slice 2.39%, 16.4 um; top 6.74%, 22.3 um, each a straight line to the nearest spare cell (in Manhattan distance to a complete group F09 reaches 11.2 um; R06 and E29 were not measured again) |
| Partition pins | 160 ps, 30 fF | worst slew 153.3 ps at SS; loads pass in sign-off's electrical check |
| DRC, LVS, routing | clean | all three levels clean in both revisions |
| Layout XOR of B1 against A0 | nothing below M1 | front end 732, slice 1,901, top 8,336 differing shapes, none below M1 |
| Power at TT on the workload | | front end 2.26 mW, slice 36.29 mW, top 167.0 mW with its partitions (B1 167.0 mW) |
| Top wire length, cells | | 499,071 um, 17,829 placed cells, 2,314.4 um2 of own cells |

Weaknesses that stay: hold at FF is thin in the front end (+0.6 ps) and in flat timing (+1.5 ps);
the slice's clock-pin slew keeps 0.8 ps; the race runs miss the faulty copy in seeds 5 and 8;
the top's skew rule measures 1,560 port registers where sign-off counts 1,305; every slack through
an SRAM rests on its typical-only view with a 10% derate. E29's work-tree power of 164.8 mW left
out the front end, whose report that run did not take; M05 reads 167.0 mW.

## Release 1.1

Release 1.1 is the design of commit b21fd85. Its figures come from run M03
(`runs/s09_repeat.rst`): `make signoff` from a clean clone of b21fd85, as one command, in which
every sign-off ran as a release run (`signoff run --release`). It rebuilt both partitions (equal
to R05 and F09 byte for byte), the top (A05, then its patch round E25), B1 of every level, the
own checks, the layout XOR and the hand-off views. It ran from 11:56 to 16:45 (4 hours 49 minutes) and ended with every step run; `make signoff-summary` fails on the verdicts below and on the own checks' flat timing.

**The design is not signed off.** Every level and revision went through the whole sign-off:

| Level | A0 run | A0 release verdict | B1 release verdict |
|---|---|---|---|
| front end | F09 | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| slice | R05 | FAIL on its two pending rows: setup -0.09 ps, drop 0.504% (a plain run gives SIGNOFF OPEN) | FAIL on the same two rows (27 passed) |
| top | E25 | FAIL on its two pending rows: the drop (a `tool:` row) and levels (the slice); 27 passed | FAIL on its two pending rows: the drop (`tool:` row, 6.78%) and levels (the B1 slice); 28 passed, `frozen` among them |

A release run counts an item under a pending row as failed, so no level but the front end can
be released. The open items, each in `signoff/pending` with its figure:

- `acl_slice:slack`, setup -0.09 ps at SS on one 64-rule priority endpoint, and `acl_slice:ir`,
  0.504% of VSS against 0.5% at one leaf buffer beside an SRAM column (R05, the same in B1).
- `acl_top:ir` (a `tool:` row): sign-off's drop analysis feeds each partition's power in at one
  point per strap and reads 6.78% there, as again on E25; `make check-ir-top` stands in
  (1.953%).
- `acl_top:levels`: the slice's verdict.
- The own checks pass on both revisions (SLVT, spares, floorplan and layers, scan shift, four-state, the top's drop at 1.953%, partition-pin slew, each with its fault inputs) except flat timing, which fails only on the slice's own -0.09 ps in its four instances; every partition crossing passes.

Every slack through an SRAM, and the slice's power and drop, rest on the typical-only SRAM views
with a 10% derate, so they are estimates.

Release 1.0 (commit f678253, run M02, `runs/s08_release.rst`) had the same verdicts with the top
E23, a patch on A04 built in the working tree, since M02's clean build gave A05 and the top's
edits named A04's cells.

| Target | Limit | A0 (F09, R05, E25) | B1 (M03) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps | setup >= 0 at sign-off | front end +11.2 ps; slice -0.09 ps (estimate, one endpoint); top +8.6 ps | front end +5.4 ps; slice -0.12 ps (estimate); top +8.6 ps |
| Hold at FF, 8 ps uncertainty | >= 0 | front end +0.6 ps; slice +4.8 ps; top +3.1 ps | front end +0.6 ps; slice +4.8 ps; top +3.1 ps |
| Throughput | at least 1050 M lookups/s | 1054.7 | 1054.7 |
| Lookup latency | at most 14 cycles | 9 | 9 |
| Port registers near the mean clock arrival | within 44.4 ps at every corner | front end 13.0 ps, slice 32.9 ps, top 39.9 ps | as A0 (B1 keeps every clock tree) |
| Starting utilization | slice 52%, front end 58% | slice 51.7%, front end 58.0% | as A0 |
| Outline (locked goal) | slice 17,900, front end 2,860, top 120,500 um2 | 17,666, 2,831 and 119,451 um2 | as A0 |
| Channels between partitions | at most 12 um | 11.7 to 11.8 um | as A0 |
| Die aspect, long side east-west | near 3:2 | 423.4 x 282.2 um, 1.50 | as A0 |
| SLVT share | at most 28% of cells | slice 0%, front end 0%, top 2.68% | as A0 |
| Spare groups | 2% of cell area, one within 25 um of every row site | slice 2.39%, 16.3 um; front end 3.07%, 5.0 um; top 6.84%, 22.2 um | as A0 |
| Spare gates used by a B1 change | at most 30 | | front end 7, slice 12 |
| IR drop | slice and front end 0.5%, top 2.5% | front end 0.270%; slice 0.504% (open, estimate); top 6.78% in sign-off's model (`tool:` row), 1.953% in `make check-ir-top` | front end 0.270%; slice 0.504%; top 6.78% in sign-off's model (`tool:` row), 1.953% in `make check-ir-top-b1` |
| Slew and load | Liberty limits; 60 ps on clock pins at TT; 160 ps and 30 fF at partition pins | all three levels pass; clock pins at most 32.1 ps at the top; partition pins at most 28.5 fF | all three levels pass; the top's figures as A0's (32.1 ps, 28.5 fF) |
| DRC, LVS, routing | clean | all three levels clean (the top's deck on a sample of its windows) | all three levels clean; every B1 level keeps A0's placement, base layers, clock tree, pins and outline (`frozen` passes) |
| Flat timing across the hierarchy | closes | every partition crossing passes (setup +35.4 ps, hold +23.1 ps); fails only on the slice's own -0.1 ps in its four instances; hold +1.4 ps at FF. Both fault inputs (the stock port reference, a partition register as the reference) fail it | as A0: every crossing passes (setup +30.2 ps, hold +23.1 ps); fails only on the B1 slice's own -0.1 ps |
| Partition-pin slew | 160 ps (the port contract), 320 ps (the cells' limit) | worst 152.9 ps at SS | worst 152.9 ps at SS |
| Layout XOR of B1 against A0 | nothing below M1 | | front end 732, slice 1,868, top 8,204 differing polygons, all on M1 to M5 and their vias |

### Revision B1

B1 adds the two metal-only changes of the respin: a non-first fragment takes interval 63, and the
slice keeps a sticky flag for a commit dropped while busy (STATUS bit 3). Each is a scripted stage
on the level's routed A0 database that reconnects spare cells only (7 gates in the front end, 12
in the slice), and the top keeps A0's database and is streamed again with the B1 partitions
(`runs/b1_eco.rst`, `runs/b1_final.rst`, `runs/s08_release.rst`). No layer below M1 differs at
any level. The directed B1 tests (`make b1-test`) pass on the B1 RTL and netlists and fail on A0
where B1 differs (`runs/b1_bench.rst`). `make signoff` runs the B1 line beside A0's, and
`make handoff` builds the hand-off views of both revisions (built in M03).

### RTL freeze

The RTL is frozen at 173ca5b, its last change, from the commit that records M01 on. From then on,
an RTL change needs a reason from a report, a review finding or a failing test, recorded in
`runs/`, and CI runs coverage with the function checks. Later changes to the testbench, the
constraints and the flow are not bound by the freeze. One RTL change has been made since: 307bb89
gives every comparator of the front end its own epoch register, for F07's setup miss behind the
group register's 240 multiplexer selects (`runs/s06_budgets.rst`).

### Planned sizes

The plan estimated 23,000 cells a slice, 19,000 for the front end and 12,000 for the top's own
logic. The first synthesis gave 11,903, 9,757 and 5,725 cells with `RULES` = 64, which is the
largest accepted value and so the nearest to the planned slice size. The corrected planned sizes
are about 12,000 cells a slice, 10,000 for the front end and 6,000 for the top's own cells, about
63,000 synthesized cells in all. Function was neither padded nor cut. The locked limits (46,000,
38,000 and 24,000) are upper bounds and hold.

## Tools

The project needs the machine's sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

## Test

```
make test
```

This runs the function checks (`signoff run --only lock,design,bench,mutants,coverage` on the top,
whose testbench covers the RTL of every level), the slice
through global placement with its constraint, macro and supply checks, the partition views, the
top's synthesis, `signoff run --early` on every level, the floorplan and scan check, the SLVT and
spare checks and the scan shift simulation on the slice's placement, each with its fault input, and
the four-state simulation of the RTL in Icarus with its fault input, the 48-rule slice bench
(`make slice-rules-test`: a COMMIT of rule 48 or 63 from idle must leave STATUS and the bank map
as they were, on A0's RTL and on B1's) with a copy of the RTL that starts such a COMMIT, which must
fail, the race runs of the three
reset tests with synchronizers that resolve one edge late at random (`make race-test`, about 3.5
minutes), on the RTL and on a copy that clears the handshake toggles at once, which must fail, and
the patch planner
(`scripts/eco_plan.py`) on cases with known plans (hold and setup, output ports and partition
pins, the level's own edits) and on fault inputs, each of which must stop it. Then the D2 slice
goes through global placement with the same checks, the D2 floorplan check, its fault input (A0's
placed slice, which must fail D2's 65% and 14,500 um2), and `signoff run --early` on both D2
levels. `.ci/run` installs what is
missing and calls it. From a clean clone with an empty home folder it took 20 minutes at ecbd602,
and 28.6 minutes at 6286706 with the D2 steps, on a machine that was routing two other blocks; the
coverage model needs about 20 GB while it compiles.

```
make signoff
```

This rebuilds both partitions to GDS side by side, the slice with one ECO round on its routed
database (`flow/common/eco.tcl`), then each partition with a patch round (`flow/patch.mk`: slacks
read one corner a session, a bounded plan by `scripts/eco_plan.py`, only the touched nets routed
again). Three lines then run side by side: the top (views written one session a corner, floorplan,
route and its own patch round), A0's partition sign-offs, and B1 (synthesis of the patched tree,
the two metal-only changes, their views, the spare count and their sign-offs). The top's sign-off
follows both partitions' runs, then come the project's own checks on each revision: SLVT share,
spare groups, floorplan targets and layer use on the final databases, the scan shift simulation
through every chain of the routed netlists (`scripts/scan_shift_sim.py`), flat timing across the
hierarchy in `sta` (`scripts/flat_timing.sh`), the four-state simulation
(`scripts/fourstate_sim.sh`), the top's static drop with each partition's power spread over its
pins, as a share of the 0.63 V SS supply (`scripts/check_ir_top.py`), and the slew at every partition pin in the top
(`scripts/check_partition_pins.tcl`). Each check runs with its fault inputs wherever it runs
(`flow/own_faults.mk`), and each fault must fail it: on every final database an SLVT swap, the
spare groups of the south half removed, the groups moved onto a 30 um grid, and a moved macro, a
pin on the wrong edge, a wire above the layer limit, a supply pin on M4 and 70% utilization; six
scan faults (a tied scan input, swapped links, a tied scan enable, a tied clock, a clock from
scan enable, a synchronizer at a chain's end); four flat-timing faults (the stock reference, a
partition register as the reference, a 600 ps clock, a slice SPEF without 20 nets); the top's
drop with the vias over half a slice removed and with every power scaled to 5% over the limit;
and the partition-pin faults. Then comes the layout XOR of B1 against
A0 and the hand-off views of both revisions. Every sign-off run is a release run (`--release`).
The top's detailed routing and each sign-off's coverage compile need over 20 GB, so they and the
own checks take one lock (`build/.heavy.lock`) and never overlap. `make signoff-summary` lists
each verdict and step, and fails unless all pass. M05 (release 1.2) took 5 hours 1 minute on
the 15 cores with nothing else running.

```
make signoff-d2
```

This builds D2 from a clean checkout as one command beside release 1.2's targets: the front end's
release layout and the D2 slice with their rounds side by side, the D2 top with its patch round,
the three sign-offs as release runs, D2's own checks with their fault inputs (`own-checks-d2` in
`flow/d2_checks.mk`) and D2's hand-off views (`build/handoff/d2`). `make signoff-summary-d2`
lists each verdict and step. D2's build folders, views and sign-off runs carry the level's name
(`build/acl_slice_d2`, `build/views/acl_slice_d2`, `build/signoff/acl_top_d2`), so a D2 build
leaves release 1.2's files alone.

The top's patch round plans every edit by rule from the routed database it is given: hold
buffers (5 ps kept inside the top, 8 ps on paths from its inputs), splits of nets whose slew nears
a cell's limit or whose load nears 90% of a partition view's pin limit, the move of an output
port's far driver and output inverter beside the port, and for a port register far from the mean
clock arrival, the removal of the balance's delay buffer nearest it or a move of its clock pin to a
leaf nearer the mean, bounded by the moved registers' slacks (`runs/s11_port_skew.rst`). No level keeps a moves file that names cells, so a rebuilt partition, which changes the
top's placement, needs no edit by hand.

The sign-off command's drop analysis puts each partition's power at one point per pin strap, so
its figure for the top is the drop of one 0.12 um M5 segment carrying a block's share: 13.8% of
VDD in A01, 6.78% in E20 to E22 and 6.37% in A07 and in M05 (tried again with signoff 1.6d), with
each slice at its own run's 36.29 mW. That item stays
open in the `tool:` row `acl_top:ir` (and `acl_top_b1:ir`), and `make check-ir-top` stands in,
with each partition's power spread over its straps as placed (see the top-level static drop note
in `doc/`). E19's sign-off passed the drop at 2.08% only because the slices' runs were not there
and counted at no power; `make signoff` now runs the top's sign-off after them.

Sign-off judges slew at cell pins only. `make check-partition-pins` holds every data pin of the
partitions in the top to the data slew limit, and the partitions' views carry the port contract
(160 ps of input slew, 30 fF of output load) as pin limits, which sign-off's electrical check reads.

The project writes no timing constraint on clock-path slew (`set_max_transition -clock_path`), so
clock-pin slew is judged by the sign-off command's own limit (60 ps at typical) and no script of
its own measures it.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros and the clock gate |
| `tb/`, `tests/cases/` | top-level testbench and the vectors that the model generates |
| `model/` | bit-exact reference model and vector generator |
| `constraints/` | SDC per level, mode chosen by `SIGNOFF_MODE` |
| `flow/` | flow configurations, floorplan generators and hooks per level |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design files |
| `scripts/`, `tests/faults/` | the project's own checks and their fault inputs |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and layout pictures |
