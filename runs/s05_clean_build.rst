Top patch round and a clean build
=================================

Top patch round (E13, E14)
--------------------------

E13 ran the plan of A03 (18 edits) with E12's settings to the end. The detailed router stopped
in its third iteration, 31 minutes in, on the two pins that had stopped E10 and E11::

    [ERROR DRT-1231] Pin u_key.key_q\[88\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_ring_stop.pending_write$_DFFE_PP_/SI does not have access point

Neither pin is near a new or moved cell. A probe of the legalized patch (no routing) listed every
cell within 3 um of the two flops in their own and the adjacent rows, and all are A03's own. The
nets of both pins kept their wires, and the router found no access point on either pin when its
repair passes reached them.

Since bc2021a, a patch round routes again the nets of the pins listed in
``flow/acl_top/eco_reroute_pins.txt`` (these two), and, should the router stop with DRT-1231 on any
other pin, the nets of the pins it names lose their wires and it runs again, up to three times in
all. E14 is A03's plan with that change. It routed in four iterations to no violation (2,482, 202,
104, 5, then 0) and needed no second try.

Sign-off of E14 (full, recorded)::

    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.011287 ns (at least 0), u_slice0/win_priority[3] to
            u_result.result_data[1]$_SDFF_PP0_/D; 7 of 5165 endpoints miss, by 0.05862 ns in all
    SIGNOFF FAIL acl_top (not signed off): 24 passed; failed: clocks, electrical;
            open: ir, slack, levels

Clocks and electrical failed only because their pending rows were no longer needed, and the rows
were taken out.

====================================  ==================  ==================
Sign-off figure                       A03                 E14
====================================  ==================  ==================
Setup at SS                           -9.2 ps (7, -43.5)  -11.3 ps (7, -58.6)
Hold at FF                            -3.7 ps             +1.6 ps
Data slew at SS, worst                394 ps, 7 over      312 ps, none over
Clock-pin slew at TT, worst           63.3 ps             29.0 ps
Port skew at SS, TT, FF (ps)          42.9, 39.6, 38.0    41.6, 34.3, 33.1
DRC markers (250 windows)             0                   0
Cell area (um2)                       2,205.4             2,206.8
Power (mW)                            298.4               300.4
====================================  ==================  ==================

The two hold buffers, the twelve repeaters and the spare flops' retaps did what they were
planned for. Sizing ``place3793`` from BUFx2 to BUFx4 did not: the miss from ``u_slice0`` into
``u_result`` is 2.1 ps worse. On that path the slice's output arc takes 474 ps into 24.8 fF, most of
it the wire from the slice's pin to the buffer, so a buffer placed at the pin is the next edit to
try. The drop figure stays a tool row (12.99% of VDD at ``u_slice1``).

Own checks on E14: SLVT 2.58% of cells; spares 7.07% of cell area, worst site 22.07 um from a
spare; outline, channels (11.83 to 11.99 um) and pins pass; ``check-ir-top`` 2.230% of VDD at
``u_slice2`` (its fault input fails at 323.9%); the four-state simulation passes.

Bench for two control survivors (B04)
-------------------------------------

Two control-logic mutants had survived every draw since B02, and both now fail a run. The bench
of 997d6f6 plus two checks was run under ``signoff run signoff/acl_top.toml --only
lock,design,bench,mutants`` (run B04):

- Mutant 97 (``bank_map[b] == port_code`` stuck at 0 in ``u_slice0.u_address``) skips the port
  table while it sits in the spare bank. A port commit leaves the new port table in the spare
  until its copy-back, so the commit run now moves the spare through B0 to B9 and commits a
  port-restricted rule from each bank under traffic. The mutant fails ``commit`` (a key matches
  slice 0's rule 50 where rule 51 must win).
- Mutant 106 (``ring_rst`` stuck at 1 in ``u_ring_stop.waiting``) never launches a request that
  waits for one in flight, and answers it NO_TIME. At the specified clock a round trip never makes a
  request wait, so the slow-clock run now sends six back-to-back write pairs at clk periods of 1.5
  and 1.75 ns, where both must be answered OK and all twelve executed. The mutant fails
  ``ring_slow``.

==========  ===============  ========
Draw        E14's sign-off   B04
==========  ===============  ========
all         27 of 30         27 of 30
control     18 of 20         20 of 20
==========  ===============  ========

The bench's simulated time rose from 481.8 to 504.2 us over its 11 runs. The survivors of the
full draw are those of E14's sign-off: ``swap_pending`` stuck at 0, ``access_stage`` not cleared by the core
handshake reset, and an inverted clock on a clock gate, which no zero-delay simulation shows.
