Release 1.2: builds
===================

Release 1.2 is to hand over both revisions as one ``make signoff`` builds them
in a clean clone of the commit that declares it, with the record packer's
change (runs/rtl_freeze.rst), the bank clock plan and the routed trim of the
tree (runs/bank_clocks.rst) and the repeatable ECO stage (runs/eco_repeat.rst).
No build has yet passed, so release 1.1 (commit fdd629a, built at 3215d77,
runs/release_1_1.rst) stays the current hand-off. This record lists the builds
so far. Each ran ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a clean clone
under /var/cache with a copy of the locked limits beside it, at the defaults
``THREADS=4`` and ``ROUTE_THREADS=8``.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Reached
     - Outcome
   * - clean8
     - 6fefca6
     - routed repair round 2
     - stopped by hand: its ECO stage would have met DRT-1010 (below), and
       the machine was oversubscribed
   * - clean9
     - c59515a
     - detailed routing, then round 2 of the routed repair
     - its processes were killed once in detailed routing and ``make
       signoff`` was started again in the same clone, which went on from the
       saved stages. Round 2 then stopped on DRT-1231 (below). After the fix,
       ``git pull`` to e26676b and ``make signoff`` again ran the three
       repair rounds and the later stages; this build is therefore not a
       single run of one commit and serves only as a trial
   * - clean10
     - e26676b
     - clock tree
     - stopped by hand to leave the machine to clean9, since it could not
       finish within the session

clean8 and clean9 wrote the same detailed route, as every clean build of the
same base inputs has so far (``detail_route: slow setup WNS -1.325 ns TNS
-33.181 ns`` in both).

Round 2 of the routed repair: DRT-1231
--------------------------------------

The router stopped on a pin that the repair had not touched, and the retry,
which destroys the wires of the nets that the message names, found none::

    [ERROR DRT-1231] Pin u_registers/records_out\[1\]_reg/RESET_B does not have access point
    Error: repair_route.tcl, 534 repair_route: DRT-1231 names no routed net

The retry read the message as a Tcl list, which drops the backslashes of the
escaped brackets, and the database knows the instance only by its escaped name.
It now splits the message on spaces (commit e26676b), and on clean9 the retry
then worked::

    repair_route: DRT-1231 on net11560 ring_reset_n, their wires destroyed, routing again

The ECO stage's router script has the same fix.

The new tree on the changed netlist
-----------------------------------

The record packer's change gave a different synthesized netlist (33,945 cells
against 33,872), so placement and the tree differ from release 1.1's. The tree
came out far wider than release 1.1's:

.. list-table::
   :header-rows: 1

   * - At ss
     - Release 1.1 (clean6)
     - clean9
   * - registers on the tree stage's last global route
     - 2.502 to 3.147 ns
     - 2.223 to 3.313 ns
   * - spokes in the last padding pass
     - 2.494 to 3.293 ns against 3.092
     - 2.860 to 3.712 ns against 3.079
   * - registers on the routed database before the trim
     - 2.737 to 3.255 ns
     - 2.314 to 3.421 ns

Each padding pass routes the whole design again and moves the spokes by up to
0.3 ns, and the third pass left spokes 0.63 ns past its target without
measuring them again. A trial of the tree stage with six passes on clean9's
placed database (t8) showed that more passes do not help: the passes alternate
between two states, with only four or five padding cells changed in each::

    cts: pass 3 on the global route, spokes 2.860 to 3.712 ns at ss against 3.079, registers' mean 2.983 ns, 4 padding cells changed
    cts: pass 4 on the global route, spokes 2.260 to 3.341 ns at ss against 3.112, registers' mean 3.031 ns, 5 padding cells changed
    cts: pass 5 on the global route, spokes 2.663 to 3.730 ns at ss against 3.058, registers' mean 2.961 ns, 5 padding cells changed
    cts: pass 6 on the global route, spokes 2.245 to 3.306 ns at ss against 3.062, registers' mean 2.984 ns, 4 padding cells changed

Which spokes stay off their target, and why the padding leaves them, is not
yet found. The trim of commit 8d7a58f, one buffer of at most
0.2 ns, could not close that spread: clean9's round 3 put its registers between
2.532 and 3.421 ns on estimates. With delay cells among the trim's choices
(commit 85ad89c) the same round on clean9's ``repair_route2`` database (trial
t7) gave on the routed wires::

    clocks: func slow core_clk flops 2602 2.989 3.421 3.258 0.432
    clocks: func fast core_clk flops 2602 1.074 1.276 1.158 0.201
    CHECK clocks FAIL: func slow: core_clk insertion 3.421 ns at flops, limit 3.000; core_clk insertion 3.360 ns at macros, limit 3.000; core_clk u_model/u_bank2.u_macro/clk0 -0.734 ns from the registers' mean 3.258, planned -0.900, limit 0.150
    CHECK clocks FAIL: func fast: core_clk u_model/u_bank2.u_macro/clk0 -0.232 ns from the registers' mean 1.158, planned -0.320, limit 0.060; core_clk u_model/u_bank3.u_macro/clk0 -0.259 ns from the registers' mean 1.158, planned -0.320, limit 0.060

Skew passes at both corners. Seven of the eight bank pins stand within 0.15 ns
of the plan at ss (-0.147 to +0.132 ns), and bank 2's ``clk0`` is 0.166 ns
late, which no trim can move. At ff the ``clk0`` pins of banks 2 and 3 stand
0.088 and 0.061 ns late against 0.06 ns. Insertion, 3.421 ns, is later than
release 1.1's 3.251 ns.

Base setup on clean9
--------------------

The routed repair does not close setup on this placement. The worst paths end
in lane 0's multiplier rows, and each round's repair read them as met on its
estimates and missed them on the routed wires::

    repair_route: after repair, before routing: slow setup WNS 0.292 ns TNS 0.000 ns, hold WNS 0.287 ns TNS 0.000 ns
    repair_route: after routing: slow setup WNS -0.681 ns TNS -10.141 ns, hold WNS 0.287 ns TNS 0.000 ns
    antenna: slow setup WNS -0.715 ns TNS -9.508 ns, hold WNS 0.283 ns TNS 0.000 ns
    u_lane0/divide_rows[35]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   15.527   16.242   -0.715 (VIOLATED)

Release 1.1's base read +0.017 ns after the same round. Trial t7 with the delay
cells read -0.669 ns, so the trim is not the cause. The worst path after round
3 (``report_checks`` on clean9's ``repair_route3`` database and SPEF at ss)
runs from ``u_lane0/flush_state[23]_reg`` through the reciprocal multiply to
``u_lane0/divide_rows[35]_reg``. Its launch clock arrives at 3.319 ns and its
capture clock at 3.003 ns, so the tree's spread takes 0.316 ns from it, and it
drives three long wires of 0.258 to 0.525 pF through repair buffers, after one
of which an ``o22ai_4`` takes 1.320 ns::

     3    0.378    0.146    0.368   10.967 v u_lane0/place9475/X (sky130_fd_sc_hd__buf_16)
     2    0.019    0.380    1.320   12.287 ^ u_lane0/_14238_/Y (sky130_fd_sc_hd__o22ai_4)
                                    -0.681   slack (VIOLATED)

Both the wider tree and lane 0's longer wires on the new placement take part,
and which one a fix should start from is not yet decided.

Not run
-------

No build of these commits reached sign-off, the release runs or the project's
own checks on a final database, and no ECO stage ran on the new base within
the session.
