Race runs with jittered synchronizers (B06)
===========================================

B05 swept every reset edge across a ring transfer, but its runs are zero-delay, so a reset copy and
a toggle launched on one edge always leave their two-flop synchronizers on the same edge. A copy of
the RTL that clears each side's own toggle at once passed there. For B06 we gave the synchronizer
a simulation model whose first flop may resolve one edge late, and ran ``core_reset``,
``ring_reset`` and ``resets`` with it on the RTL of 135f3ef and on that faulty copy. Seeds 1 to 8
were used for both. The whole check is ``make race-test``, which is now part of ``make test``.

Synchronizer model
------------------

At each change of its input, each bit of each synchronizer instance takes its normal two cycles or
three, drawn at random. The first flop keeps its old value for one more edge, as a flop that
resolves the wrong way would. Each instance draws from its own stream, seeded from
``+sync_seed`` and its hierarchical name, so a run repeats exactly. The model acts only with
``+sync_jitter=1``. Without it the model is the RTL synchronizer, and the RTL file itself is not
changed.

The sign-off bench compiles the design file's RTL list, which names the RTL synchronizer, and has
no place for a replacement module. The race runs are therefore built by the project's own script
with Verilator 5.046, the sign-off's version, from the same RTL list and bench, with the model in
place of the synchronizer and the plusargs of the three runs taken from the design file. At the end
of each run the model prints its counts, and a run in which no change took a third cycle counts as
not judged. In ``core_reset`` with seed 1, about half of the changes were lengthened::

    sync jitter acl_tb.dut.u_reset.u_core_reset_to_ring: 436 changes, 219 took a third cycle
    sync jitter acl_tb.dut.u_config.u_request_sync: 1365 changes, 679 took a third cycle
    sync jitter acl_tb.dut.u_ring_stop.u_acknowledge_sync: 1311 changes, 670 took a third cycle

Bench changes
-------------

With jitter on, the RTL first failed two kinds of bench check that assume the synchronizer's exact
figures::

    ERROR 317.370 ns cycle 357: ring packet 10 (8000 0210): status 3, allowed 0001
    ERROR 5717.370 ns cycle 6433: ring_out_valid is 1 while the ring domain is in reset

Bengaline-ACL Interface, section Core reset, says the synchronizer can resolve one edge later in
silicon. The bench now reads ``+sync_jitter`` itself and, only when it is set, makes two changes:

- The reset windows that it checks edge by edge get one edge of slack. These are ``key_ready`` in
  a core reset, the keys that may be dropped around it, ``ring_out_valid`` in a ring reset and the
  packets around its release that may be lost or cut. Each window only widens.
- The ring access server leaves two idle ring cycles after each of its packets. With both toggles
  one edge late, a round trip takes more than four ring cycles, and the first configuration bursts
  of each test ended NO_TIME. The sweeps' own pairs, bursts and streams are still sent back to
  back.

With jitter off, nothing in the bench changes. The sign-off's bench check passes on the changed
bench, with the sweep lines of B05::

    PASS  bench        15 of 15 items passed, 186 s
    reset sweep 0: 72 steps of 0.47 ns, reads answered OK 31, CORE_RESET 41, unanswered 0, writes kept 0

Fault input
-----------

A script copies the RTL into the build folder and replaces ``request_clear`` with
``ring_handshake_reset`` at the ring stop's request toggle, and ``acknowledge_clear`` with
``core_handshake_reset`` at the master's acknowledge toggle. The script stops if either line is not
found exactly once, or if the copy differs from the RTL in more than those two lines. This is the
scratch copy of B05.

Results
-------

The RTL passes all 24 runs. With jitter, the core sweep still sees reads answered both OK and
CORE_RESET::

    race core_reset seed 1: PASS (2189 changes lengthened)
    reset sweep 0: 72 steps of 0.47 ns, reads answered OK 27, CORE_RESET 45, unanswered 0, writes kept 0
    race: 24 runs, 24 passed, 0 failed, 0 unjudged

The faulty copy fails 7 of the 24 runs. ``core_reset`` fails with seeds 1, 2, 3, 4, 6 and 7, and
``resets`` with seed 7. Every failure is a read answered OK with data that the core never sent::

    race core_reset seed 1: FAIL ERROR 9641.370 ns cycle 10848: offset 15: read that arrived in reset returns OK with reset data
    race core_reset seed 2: FAIL ERROR 46581.370 ns cycle 52409: sweep 0 step 2 (toggle 0, waiting 0): read answered OK with reset data, reset 6.94 ns after its header
    race resets seed 7: FAIL ERROR 60749.370 ns cycle 68350: random round 15 (mode 0): read 0 of the burst answered OK with 00000000 (old 5d280efd, new 5c280efd)
    race: 24 runs, 17 passed, 7 failed, 0 unjudged

In the faulty copy the master clears ``acknowledge_toggle`` at the first edge of its handshake
reset. The ring stop sees the core reset through ``u_core_reset_to_ring`` and
``u_core_handshake_to_ring``, and the cleared toggle through ``u_acknowledge_sync``. When both reset
copies take three cycles and the toggle takes two, the stop sees the toggle equal to its own before
it sees the core in reset. It then takes that for the acknowledge of a read in flight and answers
the read OK with the ``acknowledge_data`` of the previous access, which was 0 in every failing run.
The RTL clears the toggle only when the ring side's handshake reset comes back as
``acknowledge_clear``, so the stop always sees the core reset first.

The ring stop's half of the fault never shows. In a ring reset the stop clears its toggle one ring
cycle after its reset copy leaves for the core, and that copy arrives within three ``clk`` cycles.
In a core reset the core is already in reset when the stop clears its toggle. No run replayed a
command.

To see what the passing seeds missed, we ran seeds 1, 5 and 8 once more on a scratch copy of the
faulty RTL that prints each acknowledge the stop takes from a cleared toggle. With seed 1 there were
two on reads of SCRATCH, which the bench caught, and one on a DIRECT_DATA_HI write. With seeds 5
and 8 there were only such writes, one and two of them, and a write to SCRATCH in ``resets`` with
seed 8. None of these fails a check, as the open points below say.

=====================================  =======================  ===========================
Runs of core_reset, ring_reset and     B05, zero delay          B06, jitter, seeds 1 to 8
resets
=====================================  =======================  ===========================
RTL                                    3 of 3 pass              24 of 24 pass
Copy that clears the toggles at once   3 of 3 pass              7 of 24 fail, in 6 seeds
=====================================  =======================  ===========================

``make race-test`` took 3 min 33 s for both builds and all 48 runs. The builds take most of it. The bench's main process becomes one coroutine of about
27 MB of C++, which the compiler did not finish in 44 minutes at its default optimisation, so that
file is built at -O0 and the rest at -O2. The runs then take 1.7 to 3.7 s each, two at a time
for each build.

Open points
-----------

- The faulty copy passed all three tests with seeds 5 and 8. We ran seeds 9 to 16 once outside the
  target, and the picture was the same. The RTL passed 24 of 24 runs and the copy failed
  ``core_reset`` in 6 of 8 seeds. The check repeats exactly for its fixed seeds, but one seed alone
  catches the fault only about three times in four.
- A false acknowledge of a write is not seen. A core reset clears every register that such a
  write could have changed, except the spare SRAM entry of a DIRECT_DATA_HI write, and the bench
  does not read that entry back.
- ``ring_reset`` cannot catch this fault, for the reason above.
- The model lengthens about half of all changes, far more often than metastability would. With
  every crossing one edge late, accesses at full rate end NO_TIME on the RTL, so the full-rate rule
  of Bengaline-ACL Interface holds only with the exact figures. The race runs space the server's
  packets and do not check that rule.
- Coverage, mutants and gatesim were not run.
