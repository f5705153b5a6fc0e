First sign-off of the partitions (S01)
======================================

Both partitions were taken to GDS and signed off in full at commit 808b922, the front end from
its first route (F01) and the slice from its second (R02, placement density 0.40). Each ran
``signoff run signoff/NAME.toml --out build/signoff/NAME``; the slice's run also wrote its figures
to ``runs/signoff.csv``. Neither is signed off. The misses::

    acl_frontend  SIGNOFF FAIL: 23 passed; failed: structure, slack, electrical, record
      fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[16] ...
      fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] ... scan_out[3]
      fail setup/func/SS: -0.042883 ns, input_epoch$_SDFF_PP0_/QN to thermometer_count[6]$_DFF_P_/D; 16 of 4820 endpoints miss

    acl_slice     SIGNOFF FAIL: 24 passed; failed: routing, ir, slack
      fail setup/func/SS: -0.000727 ns, u_priority.group_priority_q[47]$_DFF_P_/QN to u_priority.win_priority[1]$_SDFF_PP0_/D
      fail hold/func/FF: -0.007328 ns, u_engine.write_data[23]$_DFF_P_/QN to u_bank8.u_ram/wd_in[23]; 37 of 3702 endpoints miss
      fail rules/Metal_Spacing/M4: 9, inst:u_bank1.u_ram and u_bank0.rdata[0] at 17.572 205.224 um ...
      fail drop/VDD: 1.076 % (at most 0.5), 7.53 mV at sram_clock_branch_west_2 (20.574, 162.81)
      fail drop/VSS: 0.65443 % (at most 0.5), 4.58 mV at sram_clock_trunk_west (20.574, 162.54)

Everything else passed on both, among it bench, coverage, mutants, gate-level simulation,
equivalence, crossings, DRC, LVS, clocks, constraints and exceptions.

Causes and fixes
----------------

- The front end's configuration registers are 16 bits wide, so the upper half of the shared write
  bus is unread by design. It is now listed under ``[[allow]]`` with that reason.
- The partitions' scan outputs were driven straight from the last flop, because the stitching
  rewired a port that had only a tie and no port buffer. The stitching now puts a buffer at the pin.
- The front end's setup miss is the epoch and port fan-out into the sixty comparators (one register
  drives 960 multiplexers). Duplicating the registers in the RTL was tried and merged back by
  synthesis, so the miss is left to the ECO round on the routed database (``flow/common/eco.tcl``).
- The slice's nine M4 spacing faults are the nine abutments of stacked banks: a bank's ``rdata[0]``
  pin lies 0.024 um above its bottom edge, next to the obstruction of the bank below. The router
  kept them from its 8th iteration to its 20th. Stacked banks now keep a gap of 0.432 um (nine M4
  tracks, so the pins stay on track).
- The slice's drop sits where the SRAM trunk and one branch buffer, both BUFx12f at 1.125 GHz, were
  legalized side by side 2.2 um of M2 rail away from the nearest M5 strap. The SRAM clock buffers now
  sit on the strap beside each macro column, and the trunk eight rows off the branch.
- The slice's hold misses are SRAM write data at the fast corner, 7 ps short against a flow margin
  of 6 ps. The slice's hold margin is now 12 ps.

The slice was placed again from its floorplan with these changes (R03).
