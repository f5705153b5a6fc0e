# Bengaline-ACL

Bengaline-ACL is the range-and-prefix security-group classifier of the DPU. It takes one 112-bit key
per cycle (IPv4 source and destination, destination port, protocol, fragment flag, tag), matches it
against 256 rules in four rule slices and returns a 32-bit result 9 cycles later. The core runs at
1.125 GHz in ASAP7, with one cycle in 16 kept for hitless table copies, so it classifies 1.055 G
lookups/s. A 16-bit configuration ring at 250 MHz programs it. The design is a top level with five
hardened partitions: one key front end (`acl_frontend`) and four rule slices (`acl_slice`), each
with ten 256x64 and one 128x64 SRAM.

![Routed top: slices and front end as grey blocks, pass-through stage 1 red, stage 2 blue, ring stop green, spare groups orange](runs/acl_top_final.png)

The picture is the routed top of run A01 (see `runs/runs.rst`).

## Status

This is the first full pass: every level goes from the RTL to GDS through scan, clock trees,
routing and fill, and the partitions have been through the whole sign-off. **The design is not
signed off.** Each miss of the last run stands in `signoff/pending` with its figure and in the
run records of `runs/`. The specification is in `doc/` (start at `doc/index.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps | setup >= 0 at sign-off | slice -14.9 ps (10 endpoints); front end -47.8 ps (47 endpoints, key input registers); top +20.0 ps with the partitions as views; flat -42.2 ps, inside the front end | R03, F04, A01 at e6d9816 |
| Hold at FF, 8 ps uncertainty | >= 0 | slice -18.9 ps (2 input ports); front end +4.3 ps; top -1.4 ps (one spare scan link); flat -3.5 ps inside the slices, crossings +12.9 ps | R03, F04, A01 |
| Throughput | at least 1050 M lookups/s | 1054.7 | B01 e319cc3, S02 |
| Lookup latency | at most 14 cycles | 9 | B01 e319cc3, S02 |
| SRAM clock lead in the slice | about 60 ps | 64.2 ps at SS (estimated parasitics) | R03 e6d9816 |
| Partition and top clock balance | flat timing closes | top registers 460.7 ps, partitions' registers 457.6 to 469.9 ps after the tree (placement parasitics); flat timing: crossings +77.1 ps setup at SS and +12.9 ps hold at FF | A01 e6d9816 |
| Starting utilization | slice 52%, front end 58% | slice 51.7%; front end 60.3% (open) | R03, F04 |
| Channels between partitions | at most 12 um | 11.83 to 11.99 um | P06 |
| Die aspect, long side east-west | near 3:2 | 422.9 x 282.2 um, 1.50 | P06 |
| SLVT share | at most 28% of cells | slice 0%, front end 0%, top 2.30% | R03, F04, A01 |
| Spare groups | 2% of cell area, one within 25 um of every row site | slice 2.37%, 16.7 um; front end 3.07%, 5.1 um; top 7.42%, 22.5 um (straight-line distance) | R03, F04, A01 |
| IR drop | slice and front end 0.5%, top 2.5% | slice pass, front end pass; top 13.8% of VDD at the first slice (open); grid passes with the bump sources | R03, F04, A01 |
| DRC, LVS, routing, antenna | clean | slice and front end clean; the top passes routing and LVS, DRC on 250 of its 1,247 windows (the deck samples a die this size); sign-off has no antenna rules for ASAP7 | R03, F04, A01 |
| Scan shift through every chain | every chain passes | slice 4 chains of 358 to 359, front end 4 of 597 to 598 on the routed netlists: pass; top with all 25 chains linked: pass (10,498 flops) | R03, F04, A01 |
| Coverage | 90% of lines and branches | top 99.6% / 99.7%, slice 99.2% / 99.3%, front end 100% (with the failing swap_cancel run left out, B03) | B03, F04, A01 |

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

This runs the function checks (`signoff run --only lock,design,bench,mutants`; coverage joins them at
RTL freeze), the slice
through global placement with its constraint, macro and supply checks, the partition views, the
top's synthesis, `signoff run --early` on every level, the floorplan and scan check, the SLVT and
spare checks and the scan shift simulation on the slice's placement, each with its fault input, and
the four-state simulation of the RTL in Icarus with its fault input. `.ci/run` installs what is
missing and calls it.

```
make signoff
```

This rebuilds both partitions to GDS, writes their views (one session a corner), takes the top to
GDS, runs `signoff run` on every level and then the project's own checks: SLVT share, spare groups,
floorplan targets and layer use on the final databases, the scan shift simulation through every
chain of the routed netlists (`scripts/scan_shift_sim.py`), flat timing across the hierarchy in
`sta` (`scripts/flat_timing.sh`) and the four-state simulation (`scripts/fourstate_sim.sh`). It takes
about three hours on this machine, most of it in the top's detailed routing, which needs about
21 GB. It has not yet run from a clean checkout in one go; the results above come from the stages
run one by one (see `runs/`).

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
