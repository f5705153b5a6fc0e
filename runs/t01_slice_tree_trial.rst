Slice clock tree and global route trial (T01)
=============================================

The placed slice of P01 was taken through the flow's clock tree and global route in a separate
folder, to see whether the SRAM columns and the spine route before the routing work starts.

Global route found no overflow, with M3 the busiest layer::

    M2              270173         52200           19.32%             0 /  0 /  0
    M3              351156        156443           44.55%             0 /  0 /  0
    M4              266756         37372           14.01%             0 /  0 /  0
    M5              256205         73512           28.69%             0 /  0 /  0
    Total          1144290        319527           27.92%             0 /  0 /  0

The clock tree step's own report (-322.7 ps WNS) is read before the SDC is sourced again with the
tree built, so its port delays do not follow the tree, and it is not judged. Hold repair inserted
1,794 buffers and stopped with RSZ-0064, because every SRAM and register sat on one tree with the
SRAMs' 50 ps hold. The next tree keeps the SRAM clock pins off the tree builder and hangs them on
the register tree with the planned lead, before hold repair.
