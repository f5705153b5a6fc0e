Partition placement (P01 to P03)
================================

The slice and the front end were synthesized in LVT at the slow corner, floorplanned from their
first synthesis at 52% and 58%, scan-swapped, spared and placed at 888.8 ps.

Slice (P01)
-----------

The slice met timing at placement with no RTL change. Its worst paths are port and reset paths
one to seven cells long, and the SRAM read-and-AND path keeps about 270 ps::

    stage 3_place mode func corner slow
    setup wns 3.6 tns 0.0 ps
    hold wns -4.1 tns -8.0 ps
          3.6   7  rst_sync -> u_priority.win_rule[2]$_SDFF_PP0_/D
          3.7   1  u_config.cfg_rdata[24]$_SDFFE_PP0P_/CLK -> cfg_rdata[24]

An earlier pass missed on the ``cfg_rdata`` output ports because scan flops were on the
don't-use list, so repair could not upsize them. They were taken off the list.

Front end (P02, P03)
--------------------

P02 met the placement target but kept only 49.7 ps at the index register's D pins, against the
100 ps that the B1 fragment override needs. The path was the full 60-bit popcount, 15 cells of
XNOR and majority gates and the final carry::

    49.7  15  thermometer[7] -> lu_index[4]

The comparator stage had over 500 ps to spare, so the four 15-bit group counts were moved into it
(f4d0517). The index stage now does only the final sum, and P03 reads::

    stage 3_place mode func corner slow
    setup wns -1.2 tns -1.2 ps
    hold wns -10.1 tns -38.2 ps
    index D pins setup slack 393.0 ps over 6 pins
         -1.2   1  cfg_rdata[19]$_SDFFE_PP0P_/CLK -> cfg_rdata[19]

=====================  ========  ========
Figure                 P02       P03
=====================  ========  ========
WNS                    -1.8 ps   -1.2 ps
index D pin slack      49.7 ps   393.0 ps
placed utilization     69%       71.5%
=====================  ========  ========

The remaining miss is a ``cfg_rdata`` output port, one cell from its register, which the
repair after the clock tree is expected to clear. The front end's utilization rises from 58% at
the floorplan to 71.5% at placement, since flops are about half of its area and the scan swap
adds 12%. Neither level has a clock tree yet, and hold is not judged before it.
