ECO revision: split budget on sign-off's count and repeated routed repairs
=========================================================================

Release 1.1's ECO revision passed sign-off with +0.008 ns of setup slack, and a
``make signoff`` from a clean clone of commit 37b30ca read -0.040 ns after the
ECO stage's second routed repair (runs/release_1_1.rst). This record covers the
changes that gave the stage more margin and the runs that decided them. The
trials ran ``make eco THREADS=4`` on copies of the eleventh pass's base (the
databases of release 1.1's first sign-off, build/route and build/closure), the
same start as run e4 in runs/eco_selects.rst.

.. image:: images/eco_margin.png
   :width: 100%

Cause
-----

The split of the revision-2 multiplexers into NAND2 levels stopped at 262 new
cells, which counted the antenna diodes. Sign-off's figure,
``eco_cells_added_moved``, leaves the diodes out (e4: 275 against the stage's
291), so 16 or more cells of the limit of 300 went unused, and the split
stopped at ``u_model/eco_3190_`` while its paths still failed at -0.188 ns. On
e4's database the worst path still ran through an unsplit multiplexer
(sign-off's ``report_checks`` at ss)::

     3   37.6301    0.1621    0.6161   14.7365 v u_model/eco_3172_/X (sky130_fd_sc_hd__mux2_4)
     1   13.5041    0.2936    0.3102   15.0467 ^ u_model/eco_2348_/Y (sky130_fd_sc_hd__a22oi_4)
     1    3.7795    0.1203    0.1997   15.2464 v u_model/eco_2349_/Y (sky130_fd_sc_hd__nand3_2)
                                        0.0078   slack (MET)

Changes
-------

- The split budget counts as sign-off does, added cells without the diodes and
  base cells that moved, and stops at 282 of the limit of 300 (commit 3215d77,
  288 at a20e236).
- Repair in every ECO round takes slew and capacitance to 80% of their limits.
  E5c split more multiplexers, each of which puts two loads on its select net,
  and failed sign-off's electrical group on the u[1] tap of the model, whose
  placement estimate fell short of its routed wires::

      fail slew/func/ss_100C_1v60: 68 pins over; worst u_model/eco_3200__high/B 1.612 ns (at most 1.5), u_model/eco_3200__low/A_N 1.612 ns (at most 1.5)
      fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_model/eco_tap_5/X 362.4 fF (at most 353.4), u_model/place9442/X 359 fF (at most 353.4)

- flow/eco_check.tcl also counts slew and capacitance violations, and on e5c's
  final database it reported them as sign-off did::

      eco_check: slow setup WNS 0.058 ns
      eco_check: 68 slew and 2 capacitance violations

- After the second routed repair, up to two more rounds run while that check
  fails and sign-off's count stays at 296 or below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it had
     - After the second routed repair (ns)
     - Final WNS in the stage (ns)
     - Sign-off's count
     - Sign-off groups run
   * - e4 (release 1.1)
     - cbad46f
     - budget of 262 new cells, diodes included
     - +0.008
     - +0.008
     - 275
     - all: PASS, +0.0078 ns
   * - e5a
     - working tree
     - budget of 288 on sign-off's count
     - +0.066
     - +0.057
     - 291
     - none
   * - e5c
     - working tree
     - e5a with pin swaps in timing repair
     - +0.058
     - +0.058
     - 293
     - frozen, timing, antenna: electrical fails (above)
   * - e6
     - a20e236
     - e5a with the 80% margins and the electrical check
     - -0.034, so a third round
     - +0.062
     - 300
     - frozen, timing, antenna: pass, +0.0615 ns
   * - e7
     - 3215d77
     - budget of 282, up to four rounds
     - -0.042, so a third round
     - +0.022
     - 291
     - frozen, timing, antenna: pass, +0.0220 ns
   * - release build
     - 3215d77
     - the same, on the clean build's base
     - +0.010
     - +0.010
     - 291
     - all: PASS, +0.0097 ns (runs/release_1_1.rst)
   * - second clean build
     - 3215d77
     - the same, in a fresh clone on a base identical to the release build's
     - -0.042, so a third round
     - +0.022
     - 291
     - stopped in the base's sign-off at the end of the session

E5a and e5c show that the larger budget is what gained the margin: at their
first routed repair every multiplexer on a failing path was split, and the
budget stopped the split at paths with +0.03 to +0.08 ns. The pin swaps of e5c
changed little and were left out. The margins of e6 made its repairs add more
buffers and move more resized cells (295 after the first routed repair against
289 for e5a), and its third round took the count to exactly 300, so the budget
came down to 282 for commit 3215d77. The router's spread between runs from the
same start (runs/eco_selects.rst) stays: e6 read -0.034 ns after the same
second repair that gave e5a +0.066 ns.

Run e7 repeated commit 3215d77 on the eleventh pass's base, and the release
build ran it on the clean build's base (runs/release_1_1.rst), whose databases
differ from that base from the antenna stage on. Both split 26 multiplexers at
the first routed repair and ended at 291 cells by sign-off's count, e7 after
a third round. The margin stays thin: +0.010 ns on the release build. At 282
the budget binds again: it stopped the split at ``u_model/eco_3199_``
(-0.073 ns) on the release build and at -0.088 ns on e7, where 288 had
reached paths at +0.08 ns. The rest is the router's spread. The repair after
the first route left every run at +0.077 or +0.078 ns on the placement
estimates of its changed nets (the base's own worst path), and the next route
read -0.178 to -0.365 ns. The repair after the second route left +0.038 to
+0.078 ns, and the next route read -0.042 to +0.066 ns.

A second ``make signoff`` from a fresh clone of commit 3215d77 rebuilt the
base into databases identical (md5) to the release build's, and its ECO stage
then printed exactly e7's lines, not the release build's, from the first
detailed route on (``ECO routed, before its repair, slow setup WNS -1.158
ns``, against -1.220 ns on the release build). The ECO stage therefore parts
between runs from identical databases, as e3 and e3b did
(runs/eco_selects.rst)::

    eco: after the second repair, slow setup WNS -0.042 ns, 0 slew and 0 capacitance violations
    eco: after the third repair, slow setup WNS 0.022 ns, 0 slew and 0 capacitance violations
    eco: ECO on extracted parasitics, slow setup WNS 0.022 ns, hold WNS 0.371 ns

That build was stopped during the base's sign-off run, at the end of the
session, so its ECO revision has no sign-off run.

Not checked: the trials ran sign-off's frozen, timing and antenna groups
only. The release build ran every group, and its release run passed.
