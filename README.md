# Bengaline-ACL

Bengaline-ACL is the range-and-prefix security-group classifier of the DPU. It takes one 112-bit key
per cycle (IPv4 source and destination, destination port, protocol, fragment flag, tag), matches it
against 256 rules in four rule slices and returns a 32-bit result 9 cycles later. The core runs at
1.125 GHz in ASAP7, with one cycle in 16 kept for hitless table copies, so it classifies 1.055 G
lookups/s. A 16-bit configuration ring at 250 MHz programs it. The design is a top level with five
hardened partitions: one key front end (`acl_frontend`) and four rule slices (`acl_slice`), each
with ten 256x64 and one 128x64 SRAM.

![Routed top: slices and front end as grey blocks, pass-through stage 1 red, stage 2 blue, ring stop green, spare groups orange](runs/acl_top_final.png)

The picture is the routed top of run E14 (see `runs/runs.rst`).

## Status

This is the first full pass: every level goes from the RTL to GDS through scan, clock trees,
routing and fill, and every level has been through the whole sign-off. **The design is not
signed off.** The slice is (SIGNOFF PASS, run E09); the front end is open on setup (F07), and the
top on setup, on the front end's verdict (levels) and on its drop figure, a tool row (E14, the
patch round on A03). `make signoff` has run
from a clean checkout (M01) and the RTL is frozen (see below). Each miss stands
in `signoff/pending` with its figure and in the run records of `runs/`. The specification is in `doc/` (start at `doc/index.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps | setup >= 0 at sign-off | slice +2.7 ps; front end -22.5 ps (21 endpoints: thermometer_count and key input registers); top -11.3 ps with the partitions as views (u_slice0 into u_result); flat crossings -19.4 ps (the same path) | E09 at ac87532, F07 at ac87532, E14 at bc2021a |
| Hold at FF, 8 ps uncertainty | >= 0 | slice +1.4 ps; front end +3.6 ps; top +1.6 ps; flat crossings +8.5 ps | E09, F07, E14 |
| Throughput | at least 1050 M lookups/s | 1054.7 | B01 e319cc3, E14 |
| Lookup latency | at most 14 cycles | 9 | B01 e319cc3, E14 |
| Port registers near the mean clock arrival | within 44.4 ps at every corner | top 41.6 ps at SS, 34.3 at TT, 33.1 at FF; slice and front end pass | E14, E09, F07 |
| Partition and top clock balance | flat timing closes | the top was balanced to the final views; flat crossings miss setup by 19.4 ps on the path the top misses and pass hold (+8.5 ps) | E14 |
| Starting utilization | slice 52%, front end 58% | slice 51.7%; front end 60.4% (open) | E09, F07 |
| Channels between partitions | at most 12 um | 11.83 to 11.99 um | P06 |
| Die aspect, long side east-west | near 3:2 | 422.9 x 282.1 um, 1.50 | E14 |
| SLVT share | at most 28% of cells | slice 0%, front end 0%, top 2.58% | E09, F07, E14 |
| Spare groups | 2% of cell area, one within 25 um of every row site | slice 2.36%, 16.9 um; front end 3.08%, 5.2 um; top 7.07%, 22.1 um (straight-line distance) | E09, F07, E14 |
| IR drop | slice and front end 0.5%, top 2.5% | slice 0.323%, front end 0.412%; top 2.230% with each partition's power on its straps (own check, partition drop included); sign-off's 13.0% is a tool row | E09, F07, E14 |
| Slew | 320 ps on data pins, 60 ps on clock pins at TT | every level passes; top worst 312 ps on data pins at SS and 29.0 ps on clock pins at TT | E09, F07, E14 |
| DRC, LVS, routing, antenna | clean | all three levels clean (the top's DRC on 250 of 1,247 windows); sign-off has no antenna rules for ASAP7 | E09, F07, E14 |
| Scan shift through every chain | every chain passes | each partition's chains and the top with all 25 chains linked: pass on the routed netlists | E09, F07, E14 |
| Coverage | 90% of lines and branches | slice 100% / 100%, front end 100% / 100%, top passes | E09, F07, E14 |

### RTL freeze

The RTL is frozen at 173ca5b, its last change, from the commit that records M01 on. From then on,
an RTL change needs a reason from a report, a review finding or a failing test, recorded in
`runs/`, and CI runs coverage with the function checks. Later changes to the testbench, the
constraints and the flow are not bound by the freeze.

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
in `sta` (`scripts/flat_timing.sh`), the four-state simulation (`scripts/fourstate_sim.sh`) and the
top's static drop with each partition's power spread over its pins (`scripts/check_ir_top.py`, with
its fault input). The top's detailed routing and the coverage model each need about 20 GB, so
nothing else of that size should run beside it.

`make signoff` ran once from a clean clone of fabf48c (run M01, 192 minutes). It rebuilt every
database byte for byte as the stages run one by one had left them (E09, F07, A03), gave SIGNOFF
PASS on the slice and SIGNOFF OPEN on the front end and the top, and stopped in the own checks at
flat timing, which fails on the top's known misses. The two checks after it were run by hand in the
same tree and pass. That commit had no patch round for the top. E15 then ran the top's patch round, its sign-off
and every own check in the same tree at 36c598b. Its database equals E14's, its sign-off gives the
same figures, and of the own checks only flat timing fails, on the top's setup miss. The present
`make signoff` has therefore run from a clean clone in two pieces, never as one command.

The sign-off command's drop analysis cannot judge the top: it puts each partition's power at one
point per pin strap, so the figure is the drop of one 0.12 um M5 segment carrying a block's share
(13.8% of VDD in A01). That item stays open in `signoff/pending` with a `tool:` reason, and
`make check-ir-top` stands in for it (see the top-level static drop note in `doc/`).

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
