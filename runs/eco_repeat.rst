ECO stage: repeatable runs
==========================

The ECO stage of release 1.1 did not repeat. The release build and a second
clean build of commit 3215d77 started from base databases equal by md5, printed
the same lines up to the first detailed route of the changed nets, and then
parted (-1.220 against -1.158 ns before the first routed repair). A third clean
build of fdd629a read -1.121 ns there. The margin that each run ends with
therefore varies by a few tens of picoseconds, and a rebuild could land below
zero. This record finds where the runs part and shows the fix.

Every run here starts from release 1.1's base (the clean build of 3215d77, its
build/route and build/closure) and the same revision-2 netlist. The stage was
run with ``ECO_STOP_BEFORE_ROUTE=1``, which writes the edited design as DEF,
routes it globally, writes the guides, the database and the DEF, and stops
before detailed routing.

Where the runs part
-------------------

The DEF of the edited design, before the global route, was the same in every
run. The guides written after the incremental global route were not. The
columns give the first eight digits of each file's md5.

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads
     - Address randomization
     - Guides
     - Database before routing
   * - A, B, G, H
     - 3
     - on
     - four different
     - four different
   * - C, D and E, F
     - 3
     - off
     - equal within each pair, the pairs differ
     - as the guides
   * - P, Q, R (global routing alone on one thread)
     - 3
     - on
     - three different
     - three different
   * - L, M, N, S1, S2
     - 1
     - on
     - ``232d1864`` in all five
     - four different
   * - I, J, K, S3, S4
     - 1
     - off
     - ``f356dfca`` in all five
     - ``98eb675e`` in all five

With several threads the global router's result depends on the run, even when
it routes on one thread itself, so the cause lies in the state that the
threaded steps before it leave in memory, not in its own threads. On one thread
the guides repeat, but the databases do not: reading S1's and S2's databases
back showed the new net ``u_model/eco_3169__low_y`` at a different place in
the block's net list, with equal guides. The detailed router follows that
order. A full stage run on one thread outside the router (E1, E2) parted at the
router's first track assignment::

    E1: [INFO DRT-0186] Done with 18967 vertical wires in 8 frboxes and 30202 horizontal wires in 5 frboxes.
    E2: [INFO DRT-0186] Done with 19003 vertical wires in 8 frboxes and 30299 horizontal wires in 5 frboxes.

Two routers started afresh on S1's written database (D1, D2, four threads
each) wrote databases and DEF equal by md5 (``0fcb78f6`` and ``b4b57505``), as
the base's detailed route does on every clean build. A test that copied every
signal wire of D1's database into S1's design in another session wrote a DEF
equal to D1's.

Fix
---

The stage now runs on one thread outside detailed routing, and make starts it
under ``setarch -R``, so that address randomization is off. Each detailed route
writes the design and runs flow/eco_route.tcl in a process of its own, with the
stage's thread count, and the stage copies every signal wire of the result back,
with any via that the router made. The DRT-1231 retry moved into that script.
The databases written before the first route are then equal (S3, S4 and I, J,
K above).

A first full run of this form (F3, F4) stopped in its second detailed route::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(233.1, 1656.27) end=(233.22, 1657.5), layer met4 on net pin_net_122
    Error: eco_route.tcl, 41 DRT-1010

Extraction rewrites the wires that it reads and drops the router's patches, so
the database that the stage wrote for the second route held the extracted
form of every wire. The in-session router of the old stage had not minded it,
but a router started on the written file does: on the copy of D1's wires it
routed clean (D6), and after one extraction of the same copy it reported 32
DRT-1010 (D7). The stage now copies the router's wires back after each
extraction (commit c59515a). F3 and F4 had printed equal lines up to that
point.

Full stage runs
---------------

Two runs of the whole stage from the same base at commit c59515a (F5, F6),
``THREADS=4``, printed equal lines throughout and wrote equal results: the ECO
database, DEF and netlist are equal by md5, and the SPEF files differ only in
their ``*DATE`` line.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after the stage (ns)
     - Cells by sign-off's count
     - ECO database md5
     - Time (min)
   * - F5
     - -0.086
     - 304
     - ``f624fccc``
     - 48.7
   * - F6
     - -0.086
     - 304
     - ``f624fccc``
     - 48.3

On this base, release 1.1's, the repeated stage ends below zero and over the
cell limit::

    eco: ECO CELLS added 297, removed 67, resized 34, moved 0, resized and moved 27, added or moved 324, 304 by sign-off's count
    eco: after the second repair, slow setup WNS -0.086 ns, 0 slew and 0 capacitance violations
    eco: no repair round left, with 304 cells by sign-off's count

It parted from the release build's own ECO run at the first routed timing
(-1.151 against -1.220 ns), so the outcome on a given base is now fixed, but it
is not the release build's +0.010 ns. The second routed repair took the count
from 287 to 304, 27 of them base cells that it resized and legalization moved,
and no cap holds that repair to the limit. This base has banks 0 and 1 clocked
0.68 to 0.74 ns early, which the new bank plan raises to 0.90 ns, and release
1.2's ECO runs on the new base (runs/release_1_2.rst).

Two earlier full runs with the router in its own process but address
randomization on (F1, F2) parted at the first routed timing (-1.140 against
-1.210 ns), which led to ``setarch -R``.
