# Bengaline-ACL

Bengaline-ACL is the range-and-prefix security-group classifier of the DPU. It takes one 112-bit key
per cycle (IPv4 source and destination, destination port, protocol, fragment flag, tag), matches it
against 256 rules in four rule slices and returns a 32-bit result 9 cycles later. The core runs at
1.125 GHz in ASAP7, with one cycle in 16 kept for hitless table copies, so it classifies 1.055 G
lookups/s. A 16-bit configuration ring at 250 MHz programs it. The design is a top level with five
hardened partitions: one key front end (`acl_frontend`) and four rule slices (`acl_slice`), each
with ten 256x64 and one 128x64 SRAM.

![Routed top: slices and front end as grey blocks, pass-through stage 1 red, stage 2 blue, ring stop green, spare groups orange](runs/acl_top_final.png)

The picture is the routed top of run E19 (see `runs/runs.rst`); the slice and the front end of R05 and F09 are in `runs/acl_slice_final.png` and `runs/acl_frontend_final.png`.

## Status

Every level has been rebuilt from synthesis in this pass with port budgets, loads and input slews
taken from the top's layout, and every level has been through the whole sign-off. **The design is
not signed off.** The front end is (SIGNOFF PASS, run F09). The slice misses setup by 0.09 ps on one
priority endpoint and the drop limit by 0.004 points at one leaf buffer (R05, SIGNOFF OPEN). The top's sign-off
(A04 with its patch round E19) passes setup and the drop and is open on hold (0.03 ps on one scan
path), on one partition pin's load, on the port skew of the pass-through's second stage and on the
slice's verdict (levels). Its coverage model was stopped by the machine's memory in that run, and
passed in the sign-off of the next patch round (E20), whose RTL and bench are the same. Every miss stands
in `signoff/pending` with its figure, and the run records are in `runs/` (`runs/runs.rst` lists
them). The specification is in `doc/` (start at `doc/index.rst`).

Every slack through an SRAM, and the slice's power and drop, rest on the typical-only SRAM views
with a 10% derate, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps | setup >= 0 at sign-off | front end +11.2 ps; slice -0.09 ps (estimate, one endpoint); top with the partitions as views passes | F09 at 307bb89, R05 at ba1ad34, E19 at ba1ad34 |
| Hold at FF, 8 ps uncertainty | >= 0 | front end +0.6 ps; slice +4.8 ps; top -0.03 ps (one scan path) | F09, R05, E19 |
| Throughput | at least 1050 M lookups/s | 1054.7 | F09, R05, E19 |
| Lookup latency | at most 14 cycles | 9 | F09, R05, E19 |
| Port registers near the mean clock arrival | within 44.4 ps at every corner | front end 13.0 ps, slice 32.9 ps; top 56.5 ps at SS on 109 registers of the pass-through's second stage (open) | F09, R05, E19 |
| Starting utilization | slice 52%, front end 58% | slice 51.7%, front end 58.0% | R05, F09 |
| Outline (locked goal) | slice 17,900, front end 2,860, top 120,500 um2 | 17,666, 2,831 and 119,451 um2 | R05, F09, A04 |
| Channels between partitions | at most 12 um | at most 12 um (the plan's channels) | A04 |
| Die aspect, long side east-west | near 3:2 | 423.4 x 282.2 um, 1.50 | A04 |
| SLVT share | at most 28% of cells | slice 0%, front end 0%, top 2.62% | R05, F09, E19 |
| Spare groups | 2% of cell area, one within 25 um of every row site | slice 2.39%, 16.3 um; front end 3.07%, 5.0 um; top 6.82%, 22.3 um | R05, F09, E19 |
| IR drop | slice and front end 0.5%, top 2.5% | front end 0.270%; slice 0.504% at one leaf buffer (open, estimate); top passes in sign-off | F09, R05, E19 |
| Slew and load | Liberty limits; 60 ps on clock pins at TT; 160 ps and 30 fF at partition pins | front end and slice pass; top 60.4 ps on two spare flops' clock pins and 33.1 fF on one slice output (open) | F09, R05, E19 |
| DRC, LVS, routing | clean | all three levels clean (the top's deck on a sample of its windows) | F09, R05, E19 |
| Flat timing across the hierarchy | closes | every partition crossing passes (setup +19.9 ps, hold +26.5 ps); fails on the slice's own -0.1 ps and the top's -0.03 ps hold | S07 flat run on F09, R05, E19 |
| Partition-pin slew | 160 ps (the port contract), 320 ps (the cells' limit) | worst 158.1 ps at SS (601 ps in E14) | own check on E19 |

### Revision B1

B1 adds the two metal-only changes of the respin: a non-first fragment takes interval 63, and the
slice keeps a sticky flag for a commit dropped while busy (STATUS bit 3). Each is a scripted stage
on the level's routed A0 database that reconnects spare cells only, and the top keeps A0's
database and is streamed again with the B1 partitions (`runs/b1_eco.rst`, `runs/b1_final.rst`).

| Level | B1 run | Spare gates | Setup, hold | Layout XOR against A0 | Verdict |
|---|---|---|---|---|---|
| front end | K08 | 7 (6 OR2, 1 INV) | +5.4 ps, +0.61 ps | 732 polygons, all on M1 to M5 and their vias | SIGNOFF PASS |
| slice | K09 | 12 with the flag flop | -0.12 ps, +4.8 ps (estimates) | 1,868 polygons, all on M1 to M5 and vias | open as R05 (setup, drop); coverage and mutants not run |
| top | K10 | none | +9.3 ps, -0.03 ps | 8,204 polygons, the partitions' | open as E19; drop, coverage and mutants not passed |

No layer below M1 differs at any level. The directed B1 tests (`make b1-test`) pass on the B1 RTL
and netlists and fail on A0 where B1 differs (`runs/b1_bench.rst`). `make revision-b1` runs the
whole B1 sequence, and `make signoff` runs it after A0's own checks; it has not run as one command.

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
the four-state simulation of the RTL in Icarus with its fault input, and the patch planner
(`scripts/eco_plan.py`) on a case with a known plan and on a cut input, which must stop it. `.ci/run` installs what is
missing and calls it. From a clean clone with an empty home folder it took 20 minutes at ecbd602;
the coverage model needs about 20 GB while it compiles.

```
make signoff
```

This rebuilds both partitions to GDS side by side, the slice with one ECO round on its routed
database (`flow/common/eco.tcl`), then each partition with a patch round (`flow/patch.mk`: slacks
read one corner a session, a bounded plan by `scripts/eco_plan.py`, only the touched nets routed
again), writes their views (one session a corner), takes the top to GDS and through its own patch
round, runs `signoff run` on every level and then the project's own checks: SLVT share, spare
groups, floorplan targets and layer use on the final databases, the scan shift simulation through
every chain of the routed netlists (`scripts/scan_shift_sim.py`), flat timing across the hierarchy
in `sta` (`scripts/flat_timing.sh`), the four-state simulation (`scripts/fourstate_sim.sh`), the
top's static drop with each partition's power spread over its pins (`scripts/check_ir_top.py`, with
its fault input), and the slew at every partition pin in the top (`scripts/check_partition_pins.tcl`,
with its fault inputs). The top's detailed routing and the coverage model each need about 20 GB, so
nothing else of that size should run beside it.

Since the rebuild of this pass, `make signoff` has not run from a clean clone as one command.
The levels were built by its own targets one by one (R05, F09, A04 and the patch rounds recorded in
`runs/s07_rebuild.rst`), with three patch attempts on the slice and three on the top that the
present targets do not repeat exactly: a clean run gives one round each with the present lists of
edits. The B1 revision has its own targets (`flow/b1.mk`, `eco/b1.mk`, `eco/b1_test.mk`), as do the
layout XOR and the hand-off views (`flow/handoff.mk`); `make signoff` does not run them yet.

`make signoff` ran once from a clean clone of fabf48c (run M01, 192 minutes). It rebuilt every
database byte for byte as the stages run one by one had left them (E09, F07, A03), gave SIGNOFF
PASS on the slice and SIGNOFF OPEN on the front end and the top, and stopped in the own checks at
flat timing, which fails on the top's known misses. The two checks after it were run by hand in the
same tree and pass. That commit had no patch round for the top. E15 then ran the top's patch round, its sign-off
and every own check in the same tree at 36c598b. Its database equals E14's, its sign-off gives the
same figures, and of the own checks only flat timing fails, on the top's setup miss. The present
`make signoff` has therefore run from a clean clone in two pieces, never as one command.

The sign-off command's drop analysis put each partition's power at one point per pin strap, so up
to E14 its figure was the drop of one 0.12 um M5 segment carrying a block's share (13.8% of VDD in
A01), and `make check-ir-top` stood in for it (see the top-level static drop note in `doc/`). On
E19, with each SRAM's power counted once, sign-off's own drop check passes, so the `tool:` row is
gone; `make check-ir-top` still runs.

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
