Port budgets, clock offset and front-end epoch copies (S06)
===========================================================

These changes go into the rebuild of every level (slice R05, front end F09, top A04). The figures
below are from the routed E14 top with the E09 slice and the F07 front end, read by
``scripts/flat_timing.sh`` and ``scripts/port_figures.tcl`` at 056b9e9.

Clock arrival per level
-----------------------

Flat timing of E14, mean clock arrival at the registers, midway between early and late::

    clock      level        registers      mean  earliest    latest
    clk        acl_top         1885     396.0     363.3     441.5
    clk        u_frontend      2442     449.5     433.7     461.2
    clk        u_slice0        1446     481.7     388.5     502.5
    clk        u_slice3        1446     479.2     386.0     500.0

The tree step had put the top's registers at 464.3 ps and the latest slice at 480.3 ps on its
placement estimate (``clock_balance`` in the E14 tree log), so the top's own tree gained about
70 ps from the estimate to the routed layout while the slices' arrivals held within 2 ps. The
partitions' registers were therefore about 85 ps later than the top's. The worst flat crossing in
each direction was::

    u_slice0 out       -19.4  u_slice0/u_priority.win_priority[3]$_SDFF_PP0_/QN -> u_result.result_data[1]$_SDFF_PP0_/D
    u_slice3 in         77.4  u_reset.rst_sync_q$_DFF_P_/QN -> u_slice3/u_priority.gen_rule[1].u_gate.u_icg/ENA

The top's tree now aims 34 ps after the latest partition at the tree step
(``CLOCK_TOP_OFFSET_PS``), so that the routed top leads the slices by about 36 ps and both
directions have about +29 ps on E14's paths.

Flat port reference
-------------------

The flat session had counted the top's port budgets from the mean of every register in the flat
netlist, which sits in the partitions. With the top's own registers as the reference, E14's flat
setup is -22.5 ps (the front end's own path) instead of -36.3 ps on ``pt_in[127]``. The fault input
``tests/faults/flat_timing_reference.sh`` (the top SDC without the flat reference) fails with
``port budgets referenced to a partition register``.

Figures at the partition pins
-----------------------------

``scripts/port_figures.tcl`` on E14 at SS, worst pin of each group::

    slice lookup in     slew at pin 601.3 ps, top wire 127.4 ps, driven by the front end alone
    slice winner out    load 28.0 fF, top side 563.6 ps from pin to register, 610.3 ps before the capture clock
    slice config in     slew 343.3 ps, 308.8 ps from the top's register
    slice config out    load 40.1 fF, 311.8 ps before the capture clock
    slice rst_sync      341.2 ps from the top's register
    front end key in    156.7 ps from the top's register
    front end lookup    load 85.9 fF (83.5 fF of wire)
    front end config    325.6 ps in, 295.4 ps before the capture clock out
    front end rst_sync  267.9 ps from the top's register

The derivation of the new budgets is in the clocking and timing section of Bengaline-ACL
Specification (partition port budgets).

Front-end epoch copies
----------------------

Synthesis had not merged the comparator groups' registers: F07's netlist holds four
``group_epoch`` and 64 ``group_port`` flops. The front end's worst setup path in F07 ran from
``group_epoch[0]`` through its 240 multiplexer selects::

    group_epoch[0]$_DFF_P_/QN (SDFHx4)    75.7 ps
    place1536/Y (BUFx10, 31 pins)         72.6 ps
    place1531/Y (BUFx2, 19 pins)         104.3 ps
    ... 16-bit compare and count of fifteen ...
    thermometer_count[2]$_DFF_P_/D       slack -22.5 ps

The RTL now gives every comparator its own epoch register (60 flops, each with 16 selects), which
takes the two buffer levels out of this path. The port copies stay one per group. This is an RTL
change after the freeze, made for the reason above.
