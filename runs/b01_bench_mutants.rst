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
