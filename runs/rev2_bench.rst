Revision-2 bench
================

The revision-2 bench is the frozen bench with eco/tb.patch and eco/design.patch
applied. Its reference model shifts each update by 2, 3 or 4 according to the
context's update count, the bench expects ``REVISION`` = 2, and the port
checksums are read from tests/cases/checksums_rev2.txt. Every run of the
frozen bench runs on revision 2.

You build the patched tree and run the bench with::

    make eco-tree BUILD=build
    signoff run signoff/rans_enc.toml -D revision=eco -D eco_build=build/eco --only design,bench

``tests/renew_checksums_rev2.sh`` does the same and then rewrites
tests/cases/checksums_rev2.txt. It never writes tests/cases/checksums.txt.

Runs
----

Sign-off takes at most twelve bench runs (its design check fails a thirteenth
with ``bench/runs: 13 runs (at most 12)``), and the frozen bench already has
twelve. The two directed runs therefore go ahead of the two runs that they are
closest to, in the same entry. The bench accepts a comma-separated list of
tests and runs them in turn.

.. list-table::
   :header-rows: 1

   * - Entry
     - What the directed part covers
   * - ``+test=warmup,tandem +seed=2``
     - fresh contexts reused one, two and three or more issue cycles after
       their first, second, third and later updates, counts carried across
       block ends, then a core reset and the same blocks again from a count
       of 0
   * - ``+test=range,extremes +seed=5``
     - for each tag and symbol, a run that drives a fresh context to its fixed
       word, then every other symbol once in that context, which gives
       records at both ends of each symbol's frequency range

The warm-up run sorts every reuse of a context inside a block by the update
that it follows and by the distance in issue cycles, taken from the issue rule
of the interface (Bank conflicts). The run fails when a pair is missing.

=================  ===========  ===========  ================
Reuse after        1 cycle      2 cycles     3 or more cycles
=================  ===========  ===========  ================
update 1           9            12           16
update 2           11           10           16
update 3           10           12           16
update 4 or later  151          50           54
=================  ===========  ===========  ================

Frequency range
---------------

The range was found by a search of every context word reachable from the
cleared word under each revision's rule. After two or more updates both
searches reach the same 162,698,416 words, and the 16 words after two updates
of revision 2 all lie among them. The range is therefore the same in both
revisions.

======  ==============  ==============
Symbol  Least ``freq``  Most ``freq``
======  ==============  ==============
0       16              1006
1       1               991
2       1               991
3       16              1006
======  ==============  ==============

The reference model fails a run whose own records leave these bounds. Warm-up
only shortens the way to the fixed words. A run of symbol 0 or 3 leaves its
context word unchanged after update 65 (70 in revision 1), and a run of symbol
1 or 2 after update 59 (63 in revision 1). The range run sent 6 to 8 records
at each least frequency and 2 at each most frequency.

Checks seen to fail
-------------------

Each wrong variant below was run once with all twelve runs, except the changed
checksum (one run), and none was kept.

.. list-table::
   :header-rows: 1

   * - Variant
     - First failure of the directed runs
   * - patched bench on the revision-1 RTL
     - both directed runs and every other run fail. The warm-up run fails at
       ``block 1 record 0: expected 0036fc00, seen 0034bc00`` (447 against
       303), the range run at block 0 record 1, and the register runs on
       ``REVISION`` reading 1
   * - reference shift held at 4
     - warm-up at block 1 record 0, range at block 0 record 1
   * - reference third update shifting by 3
     - warm-up at block 2 record 1, range at block 0 record 3
   * - reference taking the count from before the pending update when a
       context is reused one cycle later
     - warm-up at block 4 record 2, range at block 0 record 2
   * - the same when a context comes up again four symbols later
     - warm-up at block 12 record 13, range at block 9 record 234
   * - reference keeping the counts over a core reset
     - warm-up at block 19 record 0, the first reuse after the reset
   * - reuse count leaving out distance 2
     - warm-up: ``4 of the 12 pairs of update number and reuse distance were
       never sent``
   * - range runs cut to 40 symbols
     - range: ``1 of the 8 ends of the symbols' frequency ranges were never
       sent``
   * - most frequency of symbol 1 lowered to 990
     - ``reference model: frequency 991 of symbol 1 out of range``
   * - one stored checksum changed
     - ``core checksum 139dd0329da991f6, stored 039dd0329da991f6``

Results
-------

On the revision-2 RTL patch every run passes with its stored checksums, and
``bench_symbols_per_lane_cycle`` is 0.7294, as in revision 1. Coverage and
mutants of revision eco pass, with lines at 100% and branches at 99.7%, and
with the same three survivors as revision 1 (runs/mutant_proofs.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``test=workload,seed=1``
     - pass
   * - ``test=warmup,tandem,seed=2``
     - pass
   * - ``test=short,seed=3``
     - pass
   * - ``test=chunks,seed=4``
     - pass
   * - ``test=range,extremes,seed=5``
     - pass
   * - ``test=backpressure,seed=6``
     - pass
   * - ``test=registers,seed=7``
     - pass
   * - ``test=ring_reset,seed=8``
     - pass
   * - ``test=core_reset,seed=9``
     - pass
   * - ``test=both_resets,seed=10`` (random start)
     - pass
   * - ``test=mixed,seed=11``
     - pass
   * - ``test=registers,seed=12`` (random start)
     - pass

Not checked
-----------

The reuse distances follow the issue rule and are not read from the design, so
the table holds only while the source has no gaps, which is the case in the
warm-up run. No RTL fault was put into the bypass, so the catch of a bypass
that drops the count rests on the reference variants above. Gate-level
simulation of revision 2 was not run.
