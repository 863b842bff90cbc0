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
   * - clean11
     - b32fc92
     - closure
     - the routed repair left the base at -2.055 ns, and the closure stage
       stopped on DRT-1231, which only the routed repair could retry then
       (below)
   * - clean12
     - 0d138c2
     - the ECO stage; the base's views and a sign-off run of the base beside it
     - the base repeats trial s5 and fails setup at -0.639 ns in lane 0
       (below). Its ECO stage (the code before commit 580e795) read -0.218 ns
       after its second repair and -0.211 ns after its third, and was stopped
       by hand in its fourth round at the end of the session, so neither the
       ECO's views nor sign-off ran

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

Stray buffers of placement repair
---------------------------------

The worst path on clean9 ran through ``u_lane0/place9627``, a ``buf_12`` that
``repair_design`` had put at the south-east corner (2,447, 34 um) between a
driver at (2,379, 991 um) and loads at x 1,430 to 1,490 um in the lower
channel, so its two nets routed 1,290 and 1,521 um. A dump of the global
placement before and after legalization showed that the resizer, not the
legalizer, had put it there, and 85 buffers stood more than 20 um outside the
box of their driver and loads after detailed placement, 32 of them over
100 um. Release 1.1's placement had 40, the farthest 242 um.

Legalization now first moves each free buffer that lies more than 20 um
outside that box to the nearest point of it (commit b32fc92), which is no
farther from any of its pins. On clean11::

    legalize: 110 buffers pulled into the box of their pins, the farthest by 793.9 um

After detailed placement 11 such buffers remain, the farthest 145 um, all on
nets whose box covers the slices' row, where the legalizer finds no site.
About 17 of them are pulled again at each later legalization and carried back
by the legalizer, which costs nothing but log lines. ``place9627`` now stands
at (2,380, 557 um). The placed slack did not move much (-0.50 ns at detailed
placement against clean9's -0.39 ns, -0.647 ns on the global route against
-0.637 ns), and the same lane 0 path stayed the worst on the global route.

Global routes of the tree stage
-------------------------------

The tree stage's padding passes alternate between two states (trial t8,
above). The cause is the global router: on clean11's tree database, two calls
of ``global_route`` in one session, with nothing changed between them, gave
different spokes::

    GRT first spokes 2.638 to 3.115
    GRT second spokes 2.622 to 3.500
    [INFO GRT-0237] Net clock_spoke_net13267 global route wire length: 1835.40um
    [INFO GRT-0237] Net clock_spoke_net13267 global route wire length: 3374.10um

Eight spokes moved by more than 0.05 ns, one by 0.45 ns. Clearing the route
guides (``grt::clear_route_guides``) or setting the layer adjustments again
before the second call gave exactly the same second route, so the state that
the router keeps between calls is not one that a script can reset. Each pass
therefore pads the spokes on a route that the next pass does not reproduce.
The global route stage routes first in a fresh session, and its first route
matches the first call above. A fix would time each pass on a route made in a
session of its own; it is not written yet.

Routed repair on clean11
------------------------

.. image:: images/route_clean11.png
   :alt: clean11 after the antenna stage

clean11 reached detailed routing with setup at -1.201 ns (clean9 -1.325 ns)
and hold at +0.250 ns at ss (clean9 -0.362 ns). Its routed repair then lost
ground with each round::

    repair_route: after repair, before routing: slow setup WNS 0.103 ns TNS 0.000 ns
    repair_route: after routing: slow setup WNS -0.608 ns TNS -7.396 ns
    repair_route: after repair, before routing: slow setup WNS -0.043 ns TNS -0.108 ns
    repair_route: after routing: slow setup WNS -1.337 ns TNS -29.870 ns
    repair_route: after repair, before routing: slow setup WNS -0.926 ns TNS -7.371 ns
    repair_route: after routing: slow setup WNS -2.055 ns TNS -71.328 ns

The failing endpoints after round 3 are the model's update registers, whose
flow timing carries the 0.8 ns ECO reserve on top of the 0.4 ns uncertainty.
On the worst of them a ``nor2_2`` drove a net of 49 um between its pins that
the router took 597 um round (2.046 ns of slew). The repair is timed before
legalization, and legalization had carried 32, 42 and 44 resized cells more
than 20 um in the three rounds, the farthest 124, 196 and 210 um; release
1.1's rounds carried 6, 8 and 3, at most 77 um. The incremental global routes
of the changed nets also ended with overflow (96, 32 and 46) where release
1.1's had none, since the new placement asks about 5% more of the routing
resources (415,639 against 395,629 on the global route stage's last route).

Two trials ran the rounds again from clean11's detailed route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Round 1 (ns)
     - Round 2 (ns)
     - Round 3 (ns)
   * - clean11
     - none
     - -0.608
     - -1.337
     - -2.055
   * - s4
     - changed nets estimated with wires 1.35 times the met3 values
     - -1.071 (TNS -45.3)
     - not run
     - not run
   * - s5
     - resized cells carried over 10 um put back
     - -0.794
     - -0.701
     - -0.724

The longer estimated wires of s4 made the repair add more (95 cells and 354
resized against 61 and 264) and the routed result worse, so that idea was
dropped. s5's change (commit 18b6748) put back 78, 84 and 82 resized cells and
stopped the loss from round to round, but it does not close the base. After
its round 3 the worst path is again lane 0's state loop, from
``u_lane0/flush_state[23]_reg`` to ``u_lane0/divide_rows[39]_reg``, with 0.35
ns of clock skew against it and two nets of lane 0 routed at twice their
half-perimeter::

    NET u_lane0/place9594   sky130_fd_sc_hd__buf_16  pins  3 hpwl  1060.8 routed  2014.0 arr   9.245
    NET u_lane0/place9485   sky130_fd_sc_hd__buf_16  pins  4 hpwl   942.2 routed  1898.7 arr  10.482

Lane 0 fills about 1,000 um of the lower channel, so its multiplier's nets run
along the channel, and on this placement the router detours them through the
congested channel. That is the cause to work on next: the lane's placement in
its channel and the congestion there, ahead of any further repair.

Trial s5 through the closure stage
----------------------------------

.. image:: images/route_trial_s5.png
   :alt: trial s5 after the finish stage

s5's round 3 database went on through the antenna, closure and finish stages
(run by hand on the scripts of commit 18b6748, six threads for routing), which
left no router violation and no net over the antenna ratio::

    closure: ROUTER VIOLATIONS 0, antenna nets 0
    closure: slow setup WNS -0.638 ns TNS -5.234 ns, hold WNS 0.363 ns TNS 0.000 ns
    closure: fast setup WNS 3.244 ns TNS 0.000 ns, hold WNS 0.058 ns TNS 0.000 ns

All failing endpoints are in lane 0's ``divide_rows`` (-0.638 to -0.290 ns).
On this trial base the project's clock check (checks/clocks.tcl, functional
mode) gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers (ns)
     - Skew (ns)
     - Bank pins off their plan (ns)
   * - ss
     - 2.904 to 3.279, mean 3.138
     - 0.376 (limit 0.5)
     - clk1 -0.105 to +0.069; clk0 +0.084 to +0.186 (limit 0.15)
   * - ff
     - 1.049 to 1.189, mean 1.119
     - 0.141
     - clk1 -0.046 to +0.026; clk0 +0.039 to +0.083 (limit 0.06)

Skew meets the limit at both corners, insertion (3.279 ns) does not, and the
bank pins fail where they are late, which no trim can mend: the ``clk0`` pins
of banks 0, 1 and 2 at ss and of banks 0, 1 and 2 at ff. ``make report-banks``
on the same database (base revision)::

    banks: bank clk1_advance clk0_advance address_setup read_to_update_setup write_setup hold_in hold_out
    banks: 0 0.831 0.735 0.359 0.742 2.427 0.772 7.056
    banks: 1 0.905 0.741 0.046 0.525 2.452 0.889 7.132
    banks: 2 0.908 0.714 0.973 1.134 3.418 0.823 6.755
    banks: 3 1.005 0.816 0.049 0.729 3.146 0.805 7.061

The ECO stage on this base stopped in its first repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_registers/_4114_/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_registers/_1457_

The stage frees the cells on the new nets and holds the rest, and a base net
whose driver is free but whose loads are held stays free for sizing; here
``repair_design`` chose to buffer one. Such a net is now kept from
``repair_design`` for that step and the repair runs again (commit 0d138c2).
With that change the stage ran through its repairs on this base (run eco2)
and then stopped at its last placement check:

.. list-table::
   :header-rows: 1

   * - Step of the ECO stage
     - eco2: slow setup WNS (ns)
     - eco2: cells by sign-off's count
     - s8: slow setup WNS (ns)
     - s8: cells by sign-off's count
   * - first routed timing, before its repair
     - -1.102
     - 251
     - -1.519
     - 240
   * - after the first routed repair, routed again
     - -2.598
     - 296
     - -1.761
     - 287
   * - after the second repair
     - -0.557
     - 296
     - -0.863
     - 297
   * - after the third repair
     - -0.418
     - 296
     - not run (no cells left)
     -
   * - after the fourth repair
     - -1.040 (8 slew, 1 capacitance violations)
     - 296
     - not run
     -

Each round's repair read its paths at -0.386 to +0.041 ns on estimates
and the routed wires took 0.4 to 2.6 ns back, as in the base's routed repair,
and the fourth round ended worse than the third. Trial s8 also put back
resized base cells that legalization had carried over 10 um, as the base's
repair now does; in the ECO that made the second repair's result worse
(-0.863 against -0.557 ns), so it was not kept. The cell limit held in every
round (for example ``eco: ECO CELLS ... added or moved 331, 296 by sign-off's
count``).

Both runs stopped on the same overlap::

    [WARNING DPL-0005] Overlap check failed (2).
     u_model/place10085 (sky130_fd_sc_hd__buf_6) overlaps u_model/_5018_ (sky130_fd_sc_hd__nor2_4)
     u_model/rebuffer13012 (sky130_fd_sc_hd__buf_8) overlaps u_model/_4362_ (sky130_fd_sc_hd__xor2_2)
    [ERROR DPL-0033] detailed placement checks failed.

The cell limit had put a carried base cell back onto a place that a resized
neighbour had grown into, and then locked both for legalization. It now locks
only the cells at their base masters and repeats while the count is over the
limit (commit 580e795). A made-up case on release 1.1's base (a cell carried
20 um, its left neighbour grown into its place, limit 0) fails the placement
check with the old code and passes with the new.

Run s10 repeated eco2 with that fix (commit 580e795) and completed the
stage in 73 minutes::

    eco: after the second repair, slow setup WNS -0.677 ns, 3 slew and 1 capacitance violations
    eco: after the third repair, slow setup WNS -1.853 ns, 5 slew and 4 capacitance violations
    eco: after the fourth repair, slow setup WNS -0.764 ns, 3 slew and 3 capacitance violations
    eco: no repair round left, with 296 cells by sign-off's count
    eco: 0 nets break the antenna rules (72.5 min)
    eco_cones: 1669 other sinks of ['u_model', 'u_registers'] proved, 0 of them differ

So the stage now ends within the cell limit and with its own equivalence
check passing, but the ECO revision misses setup on this base. ``make
report-banks`` on s10's ECO database against s5's base gives the bank paths by
revision (setup at ss, hold at ff, ns):

.. list-table::
   :header-rows: 1

   * - Bank
     - ``clk1`` advance
     - Address setup, base and revision 2
     - Read to update, base and revision 2
     - Write setup, base
     - Hold into the bank, base
     - Hold of the read data, base
   * - 0
     - 0.831
     - 0.359, 0.440
     - 0.742, -0.424
     - 2.427
     - 0.772
     - 7.056
   * - 1
     - 0.905
     - 0.046, 0.151
     - 0.525, -0.764
     - 2.452
     - 0.889
     - 7.132
   * - 2
     - 0.908
     - 0.973, 1.051
     - 1.134, -0.021
     - 3.418
     - 0.823
     - 6.755
   * - 3
     - 1.005
     - 0.049, 0.129
     - 0.729, -0.514
     - 3.146
     - 0.805
     - 7.061

Against release 1.1 (the table in the specification, section Clocking) the
advance of about 0.9 ns left the base's address paths less room (0.046 to
0.973 ns against 0.122 to 1.145 ns), and its read-to-update paths less room
too (0.525 to 1.134 ns against 0.869 to 2.075 ns), since this placement's
wires are longer. The revision-2 read-to-update paths fail on every bank after the
ECO's routed rounds, where release 1.1's passed with 0.010 ns. This is a trial
base, not a release build, so the table is not the after table that the
release needs.

Sign-off's structure check on clean12's base found ``m_rec_tdata[22]``
constant: the record packer's change leaves the lower record's pad flag tied
low, as the record format has it. The output is now listed under
``[[allow]]`` with that reason (commit 3d7f509), and the check passes on that
build with the entry.

Sign-off of clean12's base
--------------------------

clean12 (a clean clone of commit 0d138c2 with ``make signoff``) repeated
trial s5 round for round (-0.794, -0.701 and -0.724 ns after the routed
repairs) and ended its closure stage at -0.637 ns with no router violation and
no net over the antenna ratio. While its ECO stage ran, ``signoff run
signoff/rans_enc.toml -j 6 --out build/signoff/base_check`` judged the base::

    FAIL  structure    6 of 7 items passed, 20 s
            fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": m_rec_tdata[22]
    FAIL  slack        47 of 48 items passed, 76 s
            fail setup/func/ss_100C_1v60: -0.63892 ns (at least 0), u_lane0/flush_state[23]_reg/Q to u_lane0/divide_rows[39]_reg/D; 22 of 5806 endpoints miss, by 3.755 ns in all
    PASS  rtl          6 of 6 items passed, 170 s
    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 2.9413e+05, recorded as 2.8429e+05 (within 5.69e+03)
            fail setup_slack_ns: -0.63892, recorded as 0.11621 (within 0.267)
            fail wire_length_um: 2.831e+06, recorded as 2.6916e+06 (within 5.38e+04)
    SIGNOFF FAIL rans_enc (not signed off): 27 passed; failed: structure, slack, record; not applicable: frozen, rebuilt, levels, faults

Every other group passed, among them drc, lvs, antenna, ir, electrical,
clocks, hold at ff (+0.056 ns) and the rtl check, which no longer notes
registers left to random runs, so it proves every register of the base
revision on a final database. The structure failure is mended in the
configuration (above). The record check compares the release 1.1 figures in
runs/signoff.csv: the new base has 3.5% more cell area and 5.2% more wire.

Lane 0 holds most of that growth. Its synthesized logic is the same as
release 1.1's (9,307 cells against 9,305), but after detailed placement it has
1,877 buffers from placement repair against 724, and 19% of its cells stand
outside the lower channel against 13% (detailed placement of clean11 against
release 1.1's clean build). The extra buffers come from the repairs during and
after timing-driven global placement, on nets that the new placement made
longer; why the placer spreads this lane more is not yet known.

Routability-driven placement (trial s7)
---------------------------------------

Since the routed detours in lane 0's channel decide the base, one trial
placed clean11's database with ``global_placement -timing_driven
-routability_driven`` and took it through the global route stage:

.. list-table::
   :header-rows: 1

   * - At ss
     - clean11
     - s7
   * - global placement, before timing repair (WNS / TNS, ns)
     - -4.31 / -650
     - -2.23 / -136
   * - detailed placement (WNS / TNS, ns)
     - -0.50 / -31.4
     - -0.38 / -21.4
   * - global route stage, last route: overflow
     - 517
     - 1,930
   * - global route stage, last route: WNS / TNS (ns)
     - -0.647 / -12.6
     - -3.535 / -58.0

The placed timing improved, but the global route overflowed nearly four times
as much and lost 2.9 ns, so the mode was not taken up.

Closure and DRT-1231
--------------------

clean11's closure stage stopped on the router::

    [ERROR DRT-1231] Pin u_registers/conflict_cycles\[19\]_reg/RESET_B does not have access point
    Error: closure.tcl, 176 DRT-1231

Only the routed repair retried past this message. The retry now lives in
flow/antennas.tcl as ``route_past_pin_access``, used by the routed repair, the
antenna stage and the closure stage (commit 18b6748). Trial s6 ran that
closure stage again on clean11's antenna database at the same eight threads.
The retry took the message, but the router then left 31 violations (24 metal
spacing, 7 shorts) in the register bank at x 2,449 to 2,457 um, y 1,283 to
1,411 um::

    closure: DRT-1231 on net11559, their wires destroyed, routing again
    closure: the router left 31 violations after antenna round 2

The second antenna round had just put two diodes on ``net12524``
(``place11897/A``), one of the nets in those violations. A further trial that
destroyed the wires of the 11 nets named in the violations and routed them
again left the same 31, so the wires are not the cause, and that code was not
kept. The diodes' places beside the register bank's pins are the next thing
to look at; the closure stage does not yet pass on this database.

Not run
-------

No build of these commits gave SIGNOFF PASS. Sign-off ran on clean12's base
only. No ECO revision of the new netlist reached sign-off, the release runs or
the project's own checks, so the after table of the bank paths exists only on
trial base s5 (above), and the scan shift, four-state reset and utilization
checks did not run on a release 1.2 database.
