Bench for coverage, and the slice engine's cancel race (B03)
============================================================

Three bench runs were added to reach the coverage bar: ``registers`` (refused port registration
and table replace in every slice, unlisted addresses at every block), ``swap_cancel`` (a port
registration cancel against an epoch swap, in every cycle of a slot) and ``ring_slow`` (bursts of
ring requests with ``clk`` slowed to between 1 and 10 ns). ``resets`` now also covers a long core
reset and test mode with the synchronizers bypassed. A four-state simulation of the RTL in Icarus
(``scripts/fourstate_sim.sh``) checks that no control output is unknown after both resets; it
fails on either of two RTL copies with a valid register's reset removed.

``swap_cancel`` fails on the RTL::

    ERROR 28521.370 ns cycle 32090: ring read 05:00 returns 00000000, expected 00000065 (mask ffffff8e)
    ERROR 28857.370 ns cycle 32468: ring read 05:19 returns 7654321f, expected 76543210 (mask ffffffff)

A cancel (PORT_REGISTER = 0) that reaches the slice engine in the same cycle as the slot marker
carrying the registered epoch still sets ``cancel_pending``, although the registration is used up
in that cycle. The next slot marker then retires the registered bank: no bank holds the other
epoch's code, the bank map points chunk 0 at an idle bank and lookups stop filtering on chunk 0.
The interface specification requires the cancel to be refused with ``direct_refused``. A scratch
slice bench reproduced it at one cycle offset only. The RTL is not fixed yet; the run stays in
every bench list and is listed in ``signoff/pending``. Because sign-off stops coverage and mutants
when a run fails, the figures below were measured with ``swap_cancel`` left out of the list.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - acl_top
     - 97.4%
     - 94.8%
     - 99.6%
     - 99.7%
   * - acl_slice
     - 98.7%
     - 98.6%
     - 99.2%
     - 99.3%
   * - acl_frontend
     - not built
     - not built
     - 100%
     - 100%

The front end's design file lacked the SRAM models in its bench files, so its bench did not build
before. Mutants caught 27 of 30 in the full draw and 18 of 20 in control logic, before and after.
The eleven runs take about 21 s of simulation together on a loaded machine.
