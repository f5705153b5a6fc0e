Bench and mutants (B01)
=======================

The top-level bench ran its eight runs on the RTL of e319cc3 under the sign-off command, and all
passed::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        12 of 12 items passed, 56 s
    figures: bench_lookup_mlps=1054.7 bench_latency_cycles=9

The eight runs take about 14 s of simulation together. Mutants caught 23 of 30 in the full draw,
against the 26 needed, and 16 of 20 in control logic, against 14::

    FAIL  mutants      1 of 2 items passed, 260 s
            fail all: 76.667 % (at least 85), 23 of 30 caught

The survivors show where the bench was thin. Priority selection with many simultaneous hits was
exercised mostly in slice 0, hold of a multi-table commit under traffic only in some slices, and
the refusal of an epoch swap with one slice unregistered not at all. One survivor,
``swap_pending`` stuck at 0, can only show when a second swap reaches the top inside the 16-cycle
pending window, which ring packets 18 cycles apart never do.

Bench in every slice (B02)
--------------------------

The busy run now loads the same tables into all four slices and sends every subset of every quad
of rules with both priority orders, the commit run checks hold under traffic in slices 1 to 3,
and the epoch run checks that a swap is refused while any one slice is unregistered. The runs take
10.5 s of simulation together (8.3 s before). Mutants on the same draw::

    all      caught 27, survived 3, set aside 1
    control  caught 17, survived 2, hung 1

==========  ========  ========
Draw        B01       B02
==========  ========  ========
all         23 of 30  27 of 30
control     16 of 20  17 of 20
==========  ========  ========

The survivors of the full draw are ``swap_pending`` stuck at 0 (a second swap cannot reach the top
inside the pending window over the ring), ``access_stage`` not cleared by the core handshake reset
(the acknowledge data that it reloads is always overwritten before the ring side reads it), and an
inverted clock on slice 2's DIRECT_DATA_LO gate, which loads the same value half a cycle early and
shows in no zero-delay simulation. In control logic, a slice 0 port bank ignored by the address
stage and a ring-stop waiting flag held by ring reset survive and have no test yet.
