Eighth pass: make signoff without a stop
========================================

The sixth pass was stopped twice between stages to take fixes, so its stages
ran at several commits. This pass is ``make signoff THREADS=4
ROUTE_THREADS=6`` from a clean clone of commit 1d8731b, whose flow equals the
sixth pass's final one, run once from synthesis to the last check without a
stop (01:55 to 03:58). Every stage gave the sixth pass's figures, so the
layout is the one in runs/sixth_pass.rst.

Stages
------

The lines below are the same in both passes' logs::

    cts: slow core_clk registers 2.549 to 3.239 ns, mean 2.900 ns at 2609 registers
    global_route: 20 padding cells swapped towards 2.924 ns at ss
    global_route: slow setup WNS -0.231 ns TNS -0.317 ns, hold WNS 0.471 ns TNS 0.000 ns
    antenna: ROUTER VIOLATIONS 0, antenna nets 181 (reports build/antenna/drc.rpt and build/antenna/antennas.rpt)
    repair_route: after routing: slow setup WNS 0.061 ns TNS 0.000 ns, hold WNS 0.331 ns TNS 0.000 ns
    eco: ECO CELLS added 210, removed 55, resized 12, moved 0, resized and moved 6, added or moved 216
    eco: ECO on extracted parasitics, bank read to update setup slack 0.219 ns at u_model/bypass_word[0][34]_reg/D

The detailed route took the same 22 iterations to 0 violations (14,141 after
the first).

Sign-off
--------

::

    OPEN  antenna      0 of 1 items passed, 43 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN rans_enc (not signed off): 28 passed; open: antenna; not applicable: lock, frozen, rebuilt, levels, faults

    OPEN  antenna      0 of 1 items passed, 41 s
    PASS  frozen       5 of 5 items passed, 106 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN rans_enc-eco (not signed off): 29 passed; open: antenna; not applicable: lock, rebuilt, levels, faults

The record check passes on both revisions against runs/signoff.csv, which the
sixth pass renewed, so every recorded figure repeats: setup +0.055 ns and
hold +0.051 ns for the base, +0.061 ns and +0.052 ns for the ECO revision, 209
cells added or moved. The project's own checks in the same run::

    CHECK xreset PASS
    CHECK utilization PASS
    CHECK scan PASS
    CHECK clocks FAIL: func slow: core_clk insertion 3.106 ns at flops, limit 3.000; core_clk insertion 3.036 ns at macros, limit 3.000
    CHECK clocks FAIL: shift slow: core_clk insertion 3.106 ns at flops, limit 3.000; core_clk insertion 3.036 ns at macros, limit 3.000

with the clock check passing at ff in both modes and the scan shift check
passing on the ECO database as well. ``make signoff`` therefore ends with an
error, on the clock check alone.

Release run
-----------

``signoff run --release`` on these databases at commit 35300cb gives SIGNOFF
FAIL on antennas alone for both revisions, as on the sixth pass's
(runs/release.rst).
