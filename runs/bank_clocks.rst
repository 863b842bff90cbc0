Bank clock plan and tree trim: trials on release 1.1
====================================================

Release 1.1 missed the clock skew limit at ss (0.516 ns over 2,609 registers)
and left banks 2 and 3's clocks 0.55 and 0.61 ns before their planned advance
of 0.600 ns, on which the ECO revision's margin then rested. This record covers
the trials behind the new bank clock plan (specification, section Clocking) and
the trim of the tree on the routed database. Every trial ran on release 1.1's
databases (the clean build of commit 3215d77) with the project's scripts of the
working tree, and each routed result was measured by ``checks/clocks.tcl`` on
its own extraction.

Where the skew came from
------------------------

The registers' arrivals at ss, grouped by spoke, showed that each spoke's
leaves agreed within 0.07 ns and that the skew came from three spokes that
arrived early as a whole, not from the spread along a spoke:

.. list-table::
   :header-rows: 1

   * - Spoke
     - Leaves
     - Registers
     - Registers' arrival (ns)
   * - ``clock_spoke12603``
     - 13
     - 70
     - 2.735 to 2.809
   * - ``clock_spoke12599``
     - 7
     - 30
     - 2.740 to 2.813
   * - ``clock_spoke12708``
     - 11
     - 45
     - 2.835 to 2.889
   * - the other 37
     - 
     - 2,464
     - 2.921 to 3.251

The padding of the spokes is chosen on the tree's global routes and tuned in
place on the last one, which cannot add a cell where none stands. Round 3 of
the routed repair padded only leaves more than 0.4 ns before the registers'
mean, and none was (the earliest stood 0.36 ns before it).

Trim trials
-----------

Each trial ran round 3 of the routed repair (``REPAIR_ROUND=3``) on release
1.1's ``repair_route2`` database with a new trim, then the clock check.

.. list-table::
   :header-rows: 1

   * - Trial
     - Trim
     - Skew at ss (ns)
     - Result
   * - rr3
     - leaves more than 0.4 ns before the latest get ``clkbuf_1`` to
       ``clkbuf_8`` behind them, to 0.05 ns before the latest
     - 0.591
     - the routed wires put the buffers 0.01 to 0.27 ns later than their
       placement estimate, and one leaf reached 3.449 ns
   * - rr3c
     - ``clkbuf_2`` to ``clkbuf_16``, to 0.15 ns before the latest
     - 0.399
     - 21 leaves trimmed, latest unchanged at 3.255 ns
   * - rr3d
     - as rr3c, bank pins more than 0.075 ns early trimmed to 0.05 ns after
       the plan, only the new net estimated
     - 0.398
     - bank 2's ``clk0`` 0.25 ns later on the routed wires than timed, since
       a net's extracted parasitics no longer hold once its driver changes
   * - rr3e
     - as rr3d, both changed nets estimated
     - 0.398
     - the four trimmed bank pins came 0.07 to 0.19 ns later than timed and
       stood -0.071 to +0.111 ns from the plan of 0.90 ns
   * - rr3e with an aim of 0.10 ns before the plan
     - the flow's form
     - not run
     - the aim takes in rr3e's error

The clock check on rr3e, ss, functional mode::

    clocks: func slow core_clk flops 2609 2.857 3.255 3.107 0.398
    clocks: func slow core_clk u_model/u_bank2.u_macro/clk1 at 2.207 ns, planned -0.900 from the mean, off by -0.000
    clocks: func slow core_clk u_model/u_bank3.u_macro/clk1 at 2.136 ns, planned -0.900 from the mean, off by -0.071

Banks 0 and 1 stayed 0.21 to 0.39 ns late against the plan of 0.90 ns, because
release 1.1's tree padded their spoke for 0.60 ns. The trim cannot move a late
pin, so the check still failed on them there, and on insertion (3.255 ns).

Tree trial
----------

The clock tree stage with the per-pin bank padding, run on release 1.1's
placed database (trial t6, with a plan of 1.00 ns at the time), put no padding
cell on any bank path, and its own report on the global route placed the bank
pins 0.61 to 0.84 ns before the registers' mean::

    cts: slow core_clk registers 2.435 to 3.304 ns, mean 2.889 ns at 2609 registers
    cts: slow u_model/u_bank1.u_macro/clk1                       2.051 ns, -0.839 ns from the mean, planned -1.000
    cts: slow u_model/u_bank2.u_macro/clk0                       2.276 ns, -0.613 ns from the mean, planned -1.000

The unpadded bank path (root buffer, bank spoke beside the root, the pin's own
buffer) therefore sets how early a bank can be clocked on this floorplan. On
release 1.1's routed wires the same path without its padding cell would have
put banks 0 and 1 0.85 to 1.02 ns early and banks 2 and 3 1.04 to 1.21 ns
early, so a plan of 1.00 ns would have left banks 0 and 1 late, which led to
the plan of 0.90 ns together with the review finding B1.

On the new netlist
------------------

The first clean build of these changes (clean9, runs/release_1_2.rst) grew a
far wider tree on its changed placement, 2.314 to 3.421 ns at ss before the
trim, and one buffer of at most 0.2 ns left it at 2.532 ns on estimates. Delay
cells among the trim's choices (commit 85ad89c) brought trial t7 on that
build's database to 0.432 ns of skew at ss and 0.201 ns at ff on the routed
wires, with seven of the eight bank pins within 0.15 ns of the plan at ss.
