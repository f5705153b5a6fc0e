Directed B1 benches (D01 to D05)
================================

B1 changes two things (Bengaline-ACL Specification, section B1 changes). The front end forces the
port index of a non-first fragment to 63, where only the any-port flag of a rule is set, and each
slice keeps a sticky flag for a COMMIT that arrives while it is busy, read and cleared as STATUS
bit 3 (Bengaline-ACL Interface, section Slice registers). We added both to the reference model as
``--revision b1`` and wrote two benches whose expected values come from that model. All runs below
are at 1168733, in a B1 tree made by ``make b1-tree B1_DIR=build/b1_test``, which took the RTL
patches of 1bc1f0c and the model and bench patches of 1168733 without fuzz.

Model and benches
-----------------

- ``eco/b1_model.patch`` gives ``Classifier`` and ``Slice`` a revision, ``a0`` by default. With the
  default the generated vectors equal the committed ones byte for byte. With ``--revision b1``,
  229 of the 6,144 workload results change, all of them fragment keys.
- ``eco/tb/gen_b1_cases.py`` runs every program step on a B1 and an A0 model and writes the B1
  values. A read or a key whose A0 value differs is marked B1-only, and every other check is
  common. It also checks its fragment results against the committed rules directly: the
  lowest-priority enabled any-port rule wins, and a key with fragment 0 gives the A0 result.
- ``acl_b1_tb`` drives the top over the ring, one request at a time, with keys at full rate. It
  programs five rule families across the four slices (any-port rules, ranges ending at 62 or 63,
  a disabled any-port rule, ties between slices and within a slice), then sends 1,130 keys in
  fragment pairs in both epochs. Port entry 63 of epoch 0 is loaded by direct writes.
- ``acl_b1_slice_tb`` drives one slice on its own ``cfg_*`` bus, so that a COMMIT lands in a chosen
  cycle. A calibration run of each job reads BANK_MAP after every slot marker and records the
  markers that swapped. A replay from the same slot phase then aims the second COMMIT at the first
  command slot, halfway to the first swap, at the swap marker (offsets -2 to +2) or inside the
  copy-back.
- At the last swap of a job the specification leaves open whether the slice is still busy. There
  the second COMMIT is a mask-0 commit of the same rule with the same staged priority, which changes
  nothing if it is accepted, and the bench requires exactly one of busy and bit 3 (the "either"
  check).
- ``eco/b1_tb.patch`` lets the A0 bench take ``+revision=b1`` and ``+cases=DIR``. Its scoreboard then
  uses index 63 for fragments and keeps the flag, which also fills bit 3 of the STATUS values that
  the tests give.

Cases
-----

=====  ===========  =================================================================================
Case   Bench        Check
=====  ===========  =================================================================================
1-2    top          bring-up in epoch 1, rules in every slice
3, 11  top          fragments meet any-port rules only, in epoch 1 and epoch 0, unfragmented keys as A0
4      top          priority-only commits change which any-port rule a fragment takes
5-8    top          flag from a COMMIT during a ten-table copy under traffic; writes of 0, of 0x2, of
                    0xFFFF_FFF7 and 0x76 leave it; an accepted commit leaves it; a write of 0x8 clears it
9-10   top          flag from a COMMIT while a port registration is held, kept across the epoch swap,
                    cleared slice by slice
12     top          core reset clears the flag
13     slice        a plain commit leaves the flag clear
14-15  slice        COMMIT in the first command slot of a copy, idle and full traffic
16-17  slice        COMMIT halfway through a copy, full traffic and idle
18-19  slice        COMMIT at the first swap of a two-table commit and of a port commit, offsets -2 to +2
20     slice        COMMIT during the copy-back of a port commit
21-22  slice        either check at the last swap of a one-table commit and of a copy-back
23-24  slice        COMMIT while TABLE_REPLACE waits for its slot, and while a registration is held
25     slice        bit 3 cleared while busy, set again, then core reset
=====  ===========  =================================================================================

Results
-------

=====  =================================================  ===========================================
Run    What                                               Result
=====  =================================================  ===========================================
D01    ``make b1-test``, B1 RTL                           both benches pass, 4,702 common and 518
                                                          B1-only checks; A0 bench with ``+revision=b1``
                                                          11 of 11 runs pass
D02    ``make b1-test-a0``, A0 RTL of HEAD                every B1-only check fails (440 of 440 top,
                                                          78 of 78 slice), no common check fails
D03    ``make b1-test-a0-netlists``, A0 final netlists    as D02
D04    ``make b1-test NETLISTS=...``, B1 final netlists   both benches pass, as D01
D05    ``make b1-test-faults``, five faults on B1 RTL     every fault fails a bench
=====  =================================================  ===========================================

The top bench takes 2.2 s on RTL and 10.1 s on the netlists, the slice bench 0.07 s and 0.3 s. D04
used ``build/b1/acl_frontend/6_final.v`` (md5 8237b6a4) and ``build/b1/acl_slice/6_final.v`` (md5
7905a1b8). Cells are functional models from the kit's typical LVT Liberty, with no delay, and the
clock gate is the project's model. Both partitions replace their RTL in the top bench, four slices
and the front end.

On A0 the either checks of cases 21 and 22 fail for the offsets -2 to 0, where the COMMIT is dropped
and nothing is recorded. On B1 those three are dropped with bit 3 set and +1 to +3 are accepted, so
a COMMIT registered in the swap cycle itself still finds the slice busy::

    either: commit  dropped at cycle 24309
    either: commit accepted at cycle 25224
    CHECKS common 0 of 126 missed, b1-only 0 of 78 missed, either 0 of 12 missed

The A0 bench as A0 wrote it (no ``+revision=b1``, A0 vectors) was also run on the B1 RTL in D01.
Seven runs pass. ``workload``, ``commit``, ``busy`` and ``epoch`` fail, and each of their first 20
errors is a key with fragment 1, which the specification changes. Those runs stop at 20 errors, so
the STATUS differences behind them were not reached.

Faults (D05)
------------

==============================  ================================================  ============
Fault (``eco/faults/``)         Change on B1 RTL                                  Fails
==============================  ================================================  ============
``b1_test_w1c_any``             any STATUS write clears the flag                  slice, top
``b1_test_no_reset``            the flag has no core reset                        slice, top
``b1_test_copy_only``           only a running copy sets the flag                 slice, top
``b1_test_early_fragment``      the index takes the fragment bit a stage early    top
``b1_test_index_62``            a fragment takes index 62                         top
==============================  ================================================  ============

Not run and open
----------------

- The A0 bench with ``+revision=b1`` was not run on the netlists, and no netlist run used random or
  all-ones initial states as the sign-off gatesim does. Verilator starts every flop and SRAM at 0.
- No coverage or mutant run was made on the new benches.
- The A0 bench's main process compiles to one function of about 300,000 lines, which gcc did not
  finish in 40 minutes at -O1. The suite is built at -O0 (80 s) and its 11 runs take 74 s together,
  over the 40 s that the sign-off bench allows, which does not apply to these runs.
- ``rtl/acl_frontend.sv`` at HEAD differs from the freeze commit 173ca5b (307bb89), and D02 used HEAD.
- The B1 tree in ``build/b1/tree`` predates 1168733, so these runs used their own tree. The bench
  script refuses a tree whose patches differ from the checkout's.
