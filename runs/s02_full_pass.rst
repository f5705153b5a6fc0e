First full pass of every level (R03, F04, A01, S02)
===================================================

At commit e6d9816 the slice (R03), the front end (F04) and the top (A01) went from synthesis to
GDS. The partitions ran ``signoff run`` in full; the top's run is recorded below as far as it got.

Slice (R03)
-----------

The bank gaps and the SRAM clock buffers on the strap cleared the routing and drop faults of S01.
The tree gave a lead of 64.2 ps (macros 231.1 ps, registers 295.3 ps at SS with estimated
parasitics), global route had no overflow, and the router ended with no violation. Sign-off (S02)::

    SIGNOFF FAIL acl_slice (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, slack
      fail setup/func/SS: -0.014883 ns, u_priority.group_priority_q[55]$_DFF_P_/QN to u_priority.win_priority[1]$_SDFF_PP0_/D; 10 of 3702 endpoints miss
      fail hold/func/FF: -0.018924 ns, lu_chunk[26] to lookup_chunk[26]$_DFF_P_/D; 2 of 3702 endpoints miss
      fail run/test=swap_cancel: BENCH FAIL, after: ERROR 28521.370 ns cycle 32090: ring read 05:00 returns 00000000, expected 00000065

Routing, DRC, LVS, IR drop, placement, macros, grid, clocks, constraints, equivalence and
crossings passed. The hold margin of 12 ps cost 1,198 hold buffers against 911 at 6 ps, and setup
after routing is 15 ps short where R02 was 0.7 ps short. The function checks failed on a bench run
added for coverage (``swap_cancel``), which the RTL does not pass; see the bench record.

Front end (F04)
---------------

With a copy of the port and epoch registers for each group of fifteen comparators, the front end's
worst path is no longer the comparator fan-out (F02: -64.2 ps with 13 slew faults). It is now the
key input port into its register, 47.8 ps short at SS::

      fail setup/func/SS: -0.047805 ns, key_addr[13] to input_addr[13]$_DFF_P_/D; 47 of 4922 endpoints miss
      fail slew/func/SS: 14 pins over; worst _12562_/B 0.3293 ns (at most 0.32)

The port budget counts from the registers' mean clock arrival, which the 1,920 gated boundary
registers set, while the input registers sit on the free branch about 40 ps earlier. The next pass
will balance the free branch to the gated ones, or place the input registers behind the same
delay.

Top (A01)
---------

The top was synthesized against the partitions' routed views. The tree builder built the top's
own tree (460.7 ps at SS); each partition clock pin got its buffer chain along the south strip and
16 delay buffers in all, which brought the partitions' registers to 457.6 to 469.9 ps. Hold repair
after the tree inserted 3,372 buffers, most of them on the ``ring_clk`` scan chain, whose hold
uncertainty is 120 ps; the HB delay cells were made available for that. Global route had no
overflow with a worst setup of -41.0 ps at the estimate, and the router ended with no violation
after 12 iterations.

Two restarts cost time and are listed so that they are not repeated:

- The first detailed route of the top (20 GB) was stopped by the kernel's memory limit while
  two sign-off runs compiled their gate-level benches (19 GB each). Sign-off runs now wait for the
  top's routing.
- The flow remakes a stage when an input is newer, and the top's synthesis reads the partitions'
  Liberty views. Writing new partition views therefore restarted the top from synthesis twice.
  The final stages were run from the routed database after the stage files were put back in order.

What was not run
----------------

- The ECO round on a routed database (E01 on F02) stopped: the incremental global route reported
  congestion, then the detailed router crashed after ``checkConnectivity break`` errors on nets whose
  wires had been kept. The script now routes every net again from the guides; that version has not
  run yet.
