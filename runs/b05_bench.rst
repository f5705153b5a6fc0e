Bench for the last survivors and the reset races (B05)
======================================================

Three mutants of the full draw had survived every bench since B02. Two of them now fail a run, and
the third cannot show in a zero-delay simulation of the RTL. The reset runs also sweep each reset
edge, and its release, across a ring transfer in steps shorter than a ``clk`` period. We ran the
bench of 77ca109 under ``signoff run signoff/acl_top.toml --only design,bench`` and ``--only
mutants`` (run B05). The RTL is that of 307bb89, whose front-end edit moved the draw by one
mutant, so the swap mutant that was number 0 in B04 is number 1 here.

Second swap in the pending window
---------------------------------

Mutant 1 (``swap_pending`` stuck at 0 in ``swap_accept``) accepts an EPOCH_SWAP while another one
is pending and overwrites its target. Bengaline-ACL Interface requires the second one to be refused
with swap_refused set. At the specified clocks two ring commands reach the top at least 18 ``clk``
cycles apart, and the pending window ends at the next slot, at most 16 cycles after the acceptance,
so no test at those clocks reaches it. ``ring_slow`` now slows ``clk`` to 2.9 ns, where a
back-to-back pair of commands is about ten cycles apart, and sends two swaps to the same epoch in 16
rounds, each starting one cycle later after a slot cycle. Every round must end with the new epoch
and swap_refused set. The mutant fails 8 of the 16 rounds (STATUS reads epoch 1 with swap_refused
0)::

    ERROR 13001.370 ns cycle 11076: ring read 00:01 returns 00000004, expected 00000006 (mask ffffffff)

Reset data answered OK
----------------------

Mutant 13 (``core_handshake_reset`` stuck at 0 as the reset of ``access_stage``) lets the
configuration master run an access while the core is in reset. If the request toggle is 1 at a
core reset, ``request_seen`` is cleared and the master starts a phantom access, which reloads
``acknowledge_data`` with the top's cleared read data while the stop may still be capturing the
previous acknowledge. A read acknowledged just before the reset then leaves with status OK and data
0. The clk-step loop of ``core_reset`` accepted exactly that answer for a read that waited behind a
write. The check is now strict for every read, and the new sweep gives the read each toggle value
in turn. The mutant fails both parts::

    ERROR 21565.370 ns cycle 24263: offset 42: read that arrived in reset returns OK with reset data
    ERROR 54469.370 ns cycle 61284: sweep 0 step 24 (toggle 1, waiting 0): read answered OK with reset data, reset 17.28 ns after its header

Inverted clock at a clock gate
------------------------------

Mutant 16 inverts ``clk`` at the ICG of slice 2's DIRECT_DATA_LO register. The latch of the gate
then opens while ``clk`` is high and the register loads on the falling edge, half a cycle before
the rising edge at which the RTL loads it. The value is the same, because its input ``wdata_q`` is
a ``clk`` register. The gate opens only for ``rst_sync`` or a DIRECT_DATA_LO write. The register
has two readers, both on rising edges:

- the read multiplexer into ``cfg_rdata``, which loads only on a read command,
- ``write_data`` of the copy engine, which takes it only on a DIRECT_DATA_HI write.

Neither can meet a DIRECT_DATA_LO write in one cycle, because a partition holds one command at a
time. In the first cycle of ``rst_sync`` a DIRECT_DATA_HI command can still sit in the slice's
command register, but ``write_valid`` is cleared at that edge and the stale ``write_data`` never
reaches a bank. Every rising edge therefore sees the same value with and without the mutant.

The only zero-delay difference appears with ``scan_en`` at 1, when the gate runs freely and the
register follows ``wdata_q`` half a cycle late instead of a whole cycle late. The interface holds
``scan_en`` at 0 in ``func`` mode, and gatesim runs the bench on the final netlist, where
``scan_en`` at 1 shifts the scan chains, so no run can use it. The sign-off sets aside a mutant
that shows only when a clock gate's test pin rises, but it did not set this one aside. The mutant
stays a survivor, and all 11 runs pass with it in B05.

Reset edges across a transfer
-----------------------------

Three runs now sweep the reset edges in steps of 0.47 ns, about half a ``clk`` period and with no
short common period with either clock:

- ``core_reset``: ``rst_n`` low for 32 cycles falls from 6 to 40 ns after the header of a read of
  SCRATCH, which runs alone or behind a DIRECT_DATA_HI write (72 steps). Then ``rst_n`` rises from
  12 ns before to 12 ns after the header of a write that a read of DIRECT_ENTRY follows (52
  steps).
- ``ring_reset``: the same assertion sweep with ``ring_rst_n`` low for 8 ring cycles, and the
  release swept across the one idle cycle of a stream of back-to-back writes, whose data words
  read as a write to SCRATCH if they are framed as a header (52 steps).
- ``resets``: both resets together at their minimum lengths in the assertion sweep, and 18 rounds
  of one reset or both from random states (keys at random rates, one to three ring accesses in
  flight, a commit copying in about a third of the rounds). This run powers up with random
  registers and memories.

Both toggles are 0 after a reset and every access in between is answered OK, so the bench knows
the toggle value that the swept read carries. Each step checks that DIRECT_ENTRY moved exactly as
the answered writes say (a replay moves it further), that SCRATCH is kept by a ring reset and
cleared by a core reset, that a read answered OK returns the value written before the reset, and
that the statuses follow the interface. All steps pass::

    reset sweep 0: 72 steps of 0.47 ns, reads answered OK 31, CORE_RESET 41, unanswered 0, writes kept 0
    core release sweep: 52 steps, write answered OK in 28
    reset sweep 1: 72 steps of 0.47 ns, reads answered OK 0, CORE_RESET 0, unanswered 72, writes kept 34
    ring release sweep: 52 steps, 27 of 208 stream writes answered OK
    reset sweep 2: 72 steps of 0.47 ns, reads answered OK 0, CORE_RESET 0, unanswered 72, writes kept 0

A ring reset clears the line, so the swept read is never answered there. In the ring sweep the
write ahead of the read was executed in 34 of its 36 steps and never twice.

The sweeps do not show the race of DR-17 itself. A scratch copy of the RTL in which each side
clears its own toggle at once (``request_clear`` replaced by ``ring_handshake_reset`` in the ring
stop, ``acknowledge_clear`` by ``core_handshake_reset`` in the master) passes ``core_reset``,
``ring_reset`` and ``resets`` too. In a zero-delay simulation a reset copy and a toggle launched on
one edge leave their two-flop synchronizers on the same edge at every phase of the reset, and the
race needs them to resolve on different edges.

Figures
-------

==========================  =======================  =======================
Figure                      Before (B04, 3c70f41)    After (B05, 77ca109)
==========================  =======================  =======================
Mutants, all                27 of 30                 29 of 30
Mutants, control            20 of 20                 20 of 20
Simulated time, 11 runs     504.2 us                 about 653 us
==========================  =======================  =======================

B05's sign-off lines::

    PASS  mutants      2 of 2 items passed, 208 s
            note: survivor 16 (all): rtl/acl_clock_gate.sv:9: u_frontend.u_set0.g_boundary[0].u_gate.clk inverted at pin CLK of u_slice2.u_config.u_direct_low_gate.u_icg
    PASS  bench        15 of 15 items passed, 108 s

Mutant 17 was set aside by rule and redrawn, and control mutant 104 hung, which counts as caught.
On the B05 draw the bench of 3c70f41, built separately with the same mutant set, passes all 11
runs with mutants 1, 13 and 16, so the B04 figure holds on this draw too. The added simulated time
falls on ``core_reset`` (46 to 90 us), ``ring_reset`` (15 to 59 us), ``resets`` (16 to 60 us) and
``ring_slow`` (6 to 21 us), about 3 s of wall time at the present speed of 45 us/s.

What was not run or stays open:

- Coverage and gatesim were not run on this bench.
- The new tests sit in the existing runs, because the run list in the design file was left as it
  is. A run of its own for the sweeps would take the twelfth and last place.
- Mutant 16 stays a survivor, for the reason above.
- The DR-17 race stays without a test.
