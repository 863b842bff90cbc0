One-lane bench
==============

The interface lets you build the block with ``LANES`` = 1, and every port then
carries the same values in the same order as with two lanes. Sign-off builds
the bench with the design's default of two lanes and does not let the bench
override a parameter. Its mutant check also draws its mutants from the design
as elaborated with two lanes, so the one-lane branches of the word merger, the
return unpacker and the top level never reach a sign-off check.

``make test-one-lane`` (tests/one_lane.sh) builds the design and the bench
with ``BENCH_ONE_LANE`` defined, which instantiates the design with one lane
and sets the bench's own lane count to match. It runs the twelve entries of
the bench in design.json, each with the core clock of design.json. Each run
checks every coded word against the reference model, as the two-lane runs do,
and compares its port checksums with tests/cases/checksums_one_lane.txt. CI
runs it after sign-off's function checks, and ``make signoff`` runs it beside
the project's own checks.

Runs
----

Both runs were made at the commit that added the test, with Verilator 5.046
and the C++ built at -O0.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passed
     - First failure
   * - rtl/ as committed
     - 12 of 12
     - none
   * - rtl/word_merger.sv with the high half of a flushed state written to
       word 0 instead of word 1 in the one-lane branch
     - 0 of 12
     - every run, at the first block that flushes

The faulty RTL, from the test's own output::

    one-lane: test=short,seed=3 FAILED: BENCH FAIL [short] at 232152000 ps, core cycle 17410,
    ring cycle 4643: block 0 code beat 0 of 6 (words 0 and 1): expected 00000001 keep 1111,
    seen 00010000 keep 1111
    one-lane: 0 passed, 12 failed

With the same fault, sign-off's bench passes all twelve runs (``signoff run
... --only design,bench``), because the two-lane build never takes that
branch. Without ``PDK_ROOT`` the test stops
with ``one-lane: PDK_ROOT is not set`` and fails.

The one-lane workload run codes 81,066 symbols at 0.9767 symbols per lane
cycle. The figure is not the specification's throughput target, which the
two-lane build meets (0.7294).

Not covered
-----------

The one-lane build was never laid out, and no gate-level simulation of it was
run. Sign-off's coverage and mutant checks still judge the two-lane build
only. The one-lane bench runs the base revision, not revision 2. The stored
checksums were written by ``tests/one_lane.sh --renew`` from the present RTL,
so they hold later changes of the one-lane cycle behaviour to it, and the
coded words are checked against the reference model in every run.
