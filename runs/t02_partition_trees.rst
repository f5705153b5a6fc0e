Partition clock trees and the slice's routing density (T02 to T05)
===================================================================

The partitions were placed again at commit 735c449 with the current spare and scan scripts and
taken through the clock tree. Trials on the slice's placed database ran the tree builder alone at
the slow corner with estimated parasitics (``build/exp/cts_trial.tcl``, not committed) and printed
the clock arrival of every register, split into registers on free clock branches, registers behind
a clock gate and SRAM clock pins.

Tree trials (T02)
-----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM clock pins
     - Free registers (ps)
     - Gated registers (ps)
     - SRAMs (ps)
   * - builder's own tree
     - on the builder's macro tree
     - 270 to 323, mean 295
     - 237 to 336, mean 303
     - 243 to 330, mean 289
   * - pins moved up the built tree
     - one level up from their leaf
     - 264 to 317
     - 236 to 360, mean 318
     - 228 to 284, lead 47 to 72
   * - SRAMs off the builder
     - not connected
     - 230 to 284, mean 256
     - 242 to 279, mean 264
     - none
   * - own SRAM tree, adopted
     - root, trunk a column, one branch buffer a macro
     - 264 to 317, mean 290
     - 275 to 312, mean 298
     - 215 to 241, lead 64.9

On the builder's macro tree the SRAM pins load the clock gates' branches, and the gated registers
spread over 100 ps. Moving the pins up the built tree gave the lead but spread the gated registers
further, to 124 ps, and hold repair on the scan paths between gated groups then took 1,376 buffers
and still missed by 64 ps. With the SRAMs off the builder, gated and free registers fall within
55 ps. The SRAMs then get a tree of their own (``flow/common/sram_clock.tcl``). Its shortest
version arrives at about 240 ps, 23 ps ahead of the registers, because the trunk to the far macros
is 150 um of wire. The script therefore also adds delay stages next to the port in front of the
register tree: one BUFx8 stage and one stage on the macro side gave the planned lead (64.9 ps at
the slow corner).

On the front end, which has no SRAMs, a hold margin of 6 ps instead of 15 ps cut hold repair from
2,301 buffers (9.7% of cell area) to 1,045. Both margins cover the 8 ps hold uncertainty in the SDC;
the 6 ps left over is for the difference between a block timed alone and timed flat.

Slice routing density (T03 to T05)
----------------------------------

With ``PLACE_DENSITY = 0.55`` the slice's global route did not converge: 51,486 overflow after the
first pass and no progress over 20 extra iterations. The overflow was vertical, in the spine between
the SRAM columns at 80 to 100 um and over the macros beside it, on the SRAM write data, the bank
addresses and the priority registers. The placer had packed the priority and address logic into that
band, where about 1,650 nets cross every horizontal line of the 36 um spine against roughly 1,300
vertical tracks. Lower layer adjustments alone did not cure it:

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Adjustment M2 / M3 / M4 / M5
     - Overflow
     - M3 use
   * - T03
     - 0.55
     - 0.25 all
     - 51,486
     - 66.7%
   * - T04a
     - 0.55
     - 0.25 / 0.10 / 0.25 / 0.10
     - 13,258
     - 59.1%
   * - T04b
     - 0.55
     - 0.10 / 0.05 / 0.10 / 0.05
     - 3,790
     - 54.7%
   * - T05a
     - 0.40
     - 0.25 / 0.15 / 0.25 / 0.15
     - 0
     - 44.6%
   * - T05b
     - 0.32
     - 0.25 / 0.15 / 0.25 / 0.15
     - 0
     - 48.3%

At 0.40 the placer spreads the logic along the spine and the total routing demand falls from
560,562 to 314,301. T05a also had the better slack after the tree (+0.5 ps setup, +3.6 ps hold,
911 hold buffers, against -6.0 ps and 686 buffers at 0.32), so the slice now places at 0.40 with the
flow's stock adjustment. The trials ran in folders of their own from the same floorplan.
