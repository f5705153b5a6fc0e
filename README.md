# Bengaline-ACL

Bengaline-ACL is the range-and-prefix security-group classifier of the DPU. It takes one 112-bit key
per cycle (IPv4 source and destination, destination port, protocol, fragment flag, tag), matches it
against 256 rules in four rule slices and returns a 32-bit result 9 cycles later. The core runs at
1.125 GHz in ASAP7, with one cycle in 16 kept for hitless table copies, so it classifies 1.055 G
lookups/s. A 16-bit configuration ring at 250 MHz programs it. The design is a top level with five
hardened partitions: one key front end (`acl_frontend`) and four rule slices (`acl_slice`), each
with ten 256x64 and one 128x64 SRAM.

![Top level at placement: slices and front end as grey blocks, pass-through stage 1 red in P1, stage 2 blue in P2, ring stop green](runs/acl_top_place.png)

The picture is the top of run P06 at placement, with its spare groups in orange (see `runs/runs.rst`).

## Status

This is the trial netlist: every level is built at full size and placed at 888.8 ps. Clock trees,
routing, GDS and the full sign-off are not run yet, so **the design is not signed off**. The
specification is in `doc/` (start at `doc/index.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps | WNS >= 0 at sign-off; within 44 ps at placement | slice +3.6 ps, front end -1.2 ps, top -4.4 ps (placement) | P01 86ff5fa, P03 f4d0517, P06 46f79a8 |
| Throughput | at least 1050 M lookups/s | 1054.7 | B01 e319cc3 |
| Lookup latency | at most 14 cycles | 9 | B01 e319cc3 |
| Index D-pin slack for the B1 override | at least 100 ps | 393 ps (placement) | P03 f4d0517 |
| Starting utilization | slice 52%, front end 58% | slice 52.9% at global placement; front end 58% on its first synthesis, 60.2% on the current netlist (open) | P01, P03, P07 |
| Channels between partitions | at most 12 um | 11.83 to 11.99 um | P06 |
| Die aspect, long side east-west | near 3:2 | 422.9 x 282.2 um, 1.50 | P06 |
| SLVT share | at most 28% of cells | 0% (LVT only) | P01, P03, P06 |
| Spare groups | 2% of cell area at each level, 25 um reach | slice 2.58%, 18.3 um straight or 25.7 um Manhattan (open); front end 3.6%, 7.1 um; top 11.2%, reach not measured | P01, P03, P06 |
| Global-route overflow | none before detailed routing | slice 0 (T01), top 0 (P06) | T01, P06 |
| Ring, hold at FF, IR drop, DRC, LVS, scan shift | as the specification states | not run yet | |

Mutants: 27 of 30 caught in the full draw (26 needed) and 17 of 20 in control logic (14 needed),
after the bench was extended to every slice (B02). The open items of the table are listed in
`signoff/pending`.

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

This runs the function checks (`signoff run --only lock,design,bench,mutants`), the slice through
global placement with its constraint, macro and supply checks, the partition views, the top's
synthesis, `signoff run --early` on every level, and the floorplan and scan check with its fault
input. `.ci/run` installs what is missing and calls it. On a clean checkout of 5842451 it took
11 minutes on this 15-core machine.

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
