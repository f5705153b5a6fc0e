Runs
====

One row a run that decided something. Slack is at SS (0.63 V, 100 C) in ``func`` with the 5% derates
and 25 ps setup uncertainty, from the placed database with estimated parasitics and ideal clocks
unless the stage says otherwise. Area is the standard-cell area of the level's own cells. Overflow
is the global router's total. DRC is the router's count, where a run reached detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - P01
     - acl_slice
     - 86ff5fa
     - placement
     - +3.6
     - 0
     - -4.1
     - not run
     - not run
     - 1,765.9
   * - P02
     - acl_frontend
     - 75a8ccc
     - placement
     - -1.8
     - -1.8
     - -9.7
     - not run
     - not run
     - not kept
   * - P03
     - acl_frontend
     - f4d0517
     - placement
     - -1.2
     - -1.2
     - -10.1
     - not run
     - not run
     - 1,767.6
   * - P04
     - acl_top
     - 344a6a1, first pass-through rows
     - global route
     - not kept
     - not kept
     - not kept
     - 13,645
     - not run
     - not kept
   * - P05
     - acl_top
     - 344a6a1
     - placement, global route
     - -0.78
     - -0.78
     - -92.1 (ring_clk, before the tree)
     - 0
     - not run
     - 1,418.9
   * - P06
     - acl_top
     - 46f79a8
     - placement, global route
     - -4.4
     - -4.5
     - -92.8 (ring_clk, before the tree)
     - 0
     - not run
     - 1,955.8
   * - P07
     - acl_top
     - 46f79a8, front-end outline derived again
     - placement, global route
     - -1.2
     - -1.2
     - -91.6 (ring_clk, before the tree)
     - 12,044
     - not run
     - 1,959.4
   * - T01
     - acl_slice
     - 86ff5fa
     - clock tree, global route (trial)
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - not kept
   * - B01
     - acl_top
     - e319cc3
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 

   * - B02
     - acl_top
     - 79fdf15
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 

B01 and B02 have no layout figures: the bench passed its eight runs with ``FIGURE lookup_mlps 1054.7`` and
``FIGURE latency_cycles 9``, and mutants caught 23 of 30 in the full draw and 16 of 20 in control
logic.
