First full pass of every level (R03, F04, A01, S02)
===================================================

At commit e6d9816 the slice (R03), the front end (F04) and the top (A01) went from synthesis to
GDS, and each level ran ``signoff run`` in full.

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

The top's sign-off (A01, with the partitions as their views) passed placement, structure,
equivalence, RTL, bench, gate-level simulation, mutants, coverage, constraints, exceptions,
routing, LVS and DRC (the deck ran on 250 of the die's 1,247 windows). Setup slack is +20.0 ps at
SS; the top's own logic is 2,102.7 um2 and the whole chip draws 298.9 mW on the workload. Its
misses::

      fail unlisted/func: 132 crossings with no [[crossing]] entry: u_config.acknowledge_data[9] (clk) to u_ring_stop.slot_data[1][9] (ring_clk) ...
      fail slew/func/SS: 135 pins over; worst place3957/A 0.4172 ns (at most 0.32), u_pt_stage1.q[489]$_DFF_P_/SI 0.4082 ns
      fail hold/func/FF: -0.001356 ns, spare_64_sdfhx1_1/QN to spare_73_sdfhx1_0/SI; 1 of 5152 endpoints miss
      fail port_skew/func/SS/clk: 0.082735 ns (at most 0.04444), u_result.result_data[27]$_SDFF_PP0_/CLK at 0.4818, mean 0.399
      fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
      fail lef/acl_frontend: 7 differences from the LEF that the layout was made with

The crossings were listed afterwards (synchronized toggles, reset crossings and the command and
read data they qualify), and ``--only crossings`` then passed. The bump map's feed points were
missing from the configuration, so grid and drop were not judged; the bump script now writes them
beside the configuration. With them, ``--only grid,ir`` passed the grid and failed the drop::

      fail drop/VDD: 13.801 % (at most 2.5), 96.6 mV at u_slice0 (64.896, 144.45)
      fail drop/VSS: 8.3846 % (at most 2.5), 58.7 mV at u_slice3 (355.872, 144.446)

The worst points are inside the slices, which draw about 70 mW each through their M5 pins from
the top's straps above them. The connection between the two grids has not been examined yet. The front end's view changed under the routed top, which has to be
routed again with the current one.

Flat timing (``scripts/flat_timing.sh`` on the three levels' final netlists and parasitics from
these runs):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Crossing setup (ps)
     - Crossing hold (ps)
   * - slow, func
     - -42.2 (46 endpoints)
     - +12.8
     - +77.1
     - +57.1
   * - slow, shift
     - +329.9
     - +12.8
     - +6,582
     - +57.1
   * - fast, func
     - +127.0
     - -3.5 (5 endpoints)
     - +242.5
     - +12.9
   * - fast, shift
     - +607.9
     - -3.5 (5 endpoints)
     - +6,754
     - +12.9

Every path across a partition boundary closes, so the balance of the top's tree to the partitions'
views holds on the routed layout. The misses are inside the partitions: the front end's epoch copy
into the thermometer count (-42.2 ps) and slice SRAM inputs at the fast corner (-3.5 ps).

The scan shift simulation passed through all 25 chains of the routed netlists linked together
(10,498 flops), and through each partition's four chains alone.

What was not run
----------------

- The ECO round on a routed database (E01 on F02) stopped: the incremental global route reported
  congestion, then the detailed router crashed after ``checkConnectivity break`` errors on nets whose
  wires had been kept. The script now routes every net again from the guides; that version has not
  run yet.
