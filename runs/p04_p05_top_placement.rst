Top placement (P04, P05)
========================

The top was placed with the slice and front-end views written from their placed databases
(P01 and P02 RTL), the pass-through stages held in channels P1 and P2 by placement regions.

Congestion (P04)
----------------

The first placement ran the pass-through rows over the full slice height. Global routing
overflowed on M6 along the slices' north edges, where the configuration bus crosses the middle
pass-through bits::

    M6             1256352        295589           23.53%            10 /  0 / 13322
    Total          8141242        969678           11.91%            21 / 11 / 13645

The pass-through rows now stop 25 um below the slice tops and the north margin grew from 8.1 to
13.5 um. P05 routes globally with no overflow::

    M6             1333782        281548           21.11%             0 /  0 /  0
    Total          8813686        864855            9.81%             0 /  0 /  0

Regions
-------

The legalizer treats a region as a fence, which pushed repair buffers on nets across the slices
up to 107 um to the die edge. The regions are released after global placement. The largest move
is then 37 um, and a check confirms that both stage regions hold their 576 flops.

Timing (P05)
------------

::

    wns max -0.78
    worst slack min -92.07

=====================================  ===========
Interface                              Worst slack
=====================================  ===========
stage 2 to ``pt_out``                  -0.78 ps
stage 1 to stage 2                     +1.97 ps
winners to result register             +271.6 ps
``pt_in`` to stage 1                   +153.3 ps
key link to front end                  +416.8 ps
lookup fan-out to the slices           +455.4 ps
configuration bus and read data        +486.0 / +420.3 ps
=====================================  ===========

The ``pt_out`` miss is a port buffer placed beside its flop and driving about 100 um to the pin,
with 519 ps of slew at the port. 25 pass-through nets miss the slew limit by up to 68 ps. The
ring_clk hold misses come from the locked 120 ps hold uncertainty on every ring-domain step and
are left to the repair after the clock tree. No spare groups are placed at the top yet.

Spares and new views (P06)
--------------------------

P06 places the top again with views written from the slice of P01 and the front end of P03, and
with spare groups created by the partitions' script after global placement::

    [INFO FLW-9403] spares: 107 groups at a pitch of 32.5 um, 11.20% of the cell area
    [INFO FLW-9503] scan: chain 20 (scan_in[20] to scan_out[20]) has 471 flops
    [INFO FLW-9503] scan: chain 24 (scan_in[24] to scan_out[24]) has 482 flops
    worst slack max -4.39
    worst slack min -92.80

The top's rows are spread thinly round the partitions, so the 25 um reach needs 107 groups, far
more than the 2% of area. Global routing of P06 has no overflow (M6 21.02%, M7 0.30%). The two
setup misses are ``pt_out`` ports (-0.1 and -4.4 ps), as in P05.

==================  =========  =========
Figure              P05        P06
==================  =========  =========
WNS                 -0.78 ps   -4.39 ps
overflow            0          0
spare area          none       11.2%
placed cells, taps  21,939     23,243   
==================  =========  =========

Front-end outline derived again (P07)
-------------------------------------

The front end's netlist grew from 1,423.4 to 1,489.6 um2 when the group counts moved into the
comparator stage, so its outline of the first synthesis now starts at 60.2% instead of 58%. P07
derived the outline again from the current netlist (29.27 x 88.56 um core, 2.2 um taller) and
placed the front end and the top with it. The front end closed as before (-1.7 ps, index D pins
396.8 ps), but the top's global route overflowed on M6 again::

    M6             1335236        299284           22.41%            10 /  0 / 11918
    Total          8830337        906745           10.27%            12 /  0 / 12044

The cause was not diagnosed in this run. A likely one, not checked, is that the taller front end
moves the ring-stop region up by 2.2 um into the band where the configuration bus crosses the
pass-through rows, where P04 overflowed. The outline of the first synthesis was
restored, and the front end's starting utilization of 60.2% on the current netlist is listed as
open.

After P07, the front end and the top were run again from the restored outline at the same thread
count and gave the figures of P03 and P06 exactly (-1.2 ps and 393.0 ps; -4.39 ps and no overflow).
