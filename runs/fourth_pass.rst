Fourth pass: placement 34 routed and signed off
===============================================

Placement 34 (runs/floorplan_study.rst) is the first placement of rans_enc
whose detailed route converged, and this pass takes it through antenna repair,
repair on the routed database, fill, the GDS, the hand-off views and sign-off.
The stages up to global routing are those of placement 34's build, which the
third full pass reproduced exactly from a clean clone (runs/third_full_pass.rst).
The scripts of those stages have not changed since, except for the layer
adjustments, which moved into the settings unchanged. Detailed routing ran at
commit c1e7931, and the stages after it through make at commits 0c2dd0b (the
antenna rounds) and 9d96d00 (the sign-off run below), on build folders whose
stage stamps were renewed for those commits, at ``THREADS=4 ROUTE_THREADS=8``. This is not the clean-checkout ``make signoff`` that
sign-off asks for, and it is recorded as a pass of its own.

.. image:: images/route34.png
   :width: 100%

Detailed route
--------------

Without diodes from global routing the router converged as on placement 34's
first trial, in 46 minutes::

    Violations after iterations 0 to 4:    13,869  7,775  7,147  1,932  606
    Violations after iterations 5 to 9:       454    353    304    299  189
    Violations after iterations 10 to 13:      70     57     57      8
    Violations after iterations 14 to 32:  8 and 8, 3 until iteration 28, 2 until 31, 0 after 32
    detail_route: ROUTER VIOLATIONS 0
    Total wire length = 2582139 um.

The routed wires break the antenna rules on 721 nets (952 pins). 732 of the
pin violations are side-area ratios on met3, 160 on met4, 98 on met2 and 15 on
met1. By unit, lane 1 has 251, the model 180, lane 0 173, the reciprocal table
65 and the word merger 60. 170 are SRAM inputs, whose gate area the run-time
LEF sets to 0.06 µm².

Antenna repair
--------------

The antenna stage (flow/antenna.tcl) now repairs with every placed cell
locked, so that only the diodes move, and destroys the wires of each repaired
net for incremental global routing to guide again. Its first round inserted
2,697 diodes on the 721 nets without moving a cell and without a legalization
failure, where the unlocked round of placement 34's trial had moved enough
cells to put the route back at 40,572 violations. The router still had to route
721 nets again, and the crowded west end of the upper channel, where the symbol
input meets the model, held most of what it left::

    Violations after iterations 0 to 4:    14,605  4,832  4,122  2,465  2,070
    Violations after iterations 5 to 9:     1,999  1,982  1,950  1,944  1,851
    Violations after iterations 10 to 17:   1,542  1,167    917    843    801    801    787  1,734

1,627 of the 1,999 violations after iteration 5 lay in the 100 µm square at
x = 0 to 100 µm, y = 1,100 to 1,200 µm, and the rows there are 90% to 110%
full by cell area in 50 µm bins. The stage was still routing when this record
was written (see Open).

Sign-off without antenna repair
-------------------------------

To judge every other check on the finished route, the same build was taken on
with ``ANTENNA_ROUNDS=0``, which makes the antenna stage report the violations
and extract the parasitics only. Repair on the routed database then fixed
setup and hold with 21 new and 23 resized cells and rerouted 126 nets::

    antenna: slow setup WNS -0.566 ns TNS -2.632 ns, hold WNS -0.056 ns TNS -0.056 ns
    repair_route: after repair, before routing: slow setup WNS 0.018 ns TNS 0.000 ns, hold WNS 0.225 ns TNS 0.000 ns
    repair_route: ROUTER VIOLATIONS 0, antenna nets 724
    repair_route: after routing: slow setup WNS -0.058 ns TNS -0.064 ns, hold WNS 0.225 ns TNS 0.000 ns

The flow's figures hold the 0.8 ns revision-2 reserve at the model's update
registers, and sign-off's do not. ``make signoff`` then gave::

    PASS  routing, drc, lvs, clocks (no failure under their pending rows)
    FAIL  crossings    scan_out[6] takes u_ring_node.request_address[*]_reg
    OPEN  antenna      724 nets
    OPEN  slack        setup -0.065 ns at ss, u_lane0/flush_state[29]_reg to u_lane0/divide_rows[26]_reg, 2 of 5,820 endpoints
    OPEN  electrical   105 pins over the slew limit at ss, worst u_model/u_bank2.u_macro/web0 2.292 ns (1.5)
    SIGNOFF FAIL rans_enc (not signed off): 20 passed; failed: crossings, routing, drc, lvs, clocks, record; open: antenna, slack, electrical

Routing, DRC, LVS and clocks failed only because their pending rows had
nothing left to cover. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second full pass (placement 13)
     - This pass (placement 34)
   * - router violations / DRC
     - 18,364 / 7,431 m1.2 and more
     - 0 / 0
   * - LVS
     - 1,299 shorts
     - clean
   * - setup at ss (ns), failing endpoints
     - -10.552, 469
     - -0.065, 2
   * - hold at ss / tt / ff (ns)
     - met, +0.041 at ff
     - +0.225 / +0.115 / +0.049
   * - port-register skew at ss (ns), limit 0.5
     - 1.175
     - 0.325
   * - pins over the slew limit at ss
     - 2,085
     - 105
   * - antenna nets
     - 350
     - 724 (no repair round)
   * - static IR drop (worst rail)
     - 1.22%
     - 0.79% (14.2 mV)
   * - power on the workload (mW)
     - 135.3
     - 126.2
   * - cell area (µm²) / utilization of the rows
     - 282,522 / 71%
     - 263,503 / 68.8%
   * - wire length (mm)
     - 3,587
     - 2,581

The project's own checks in the same run: the four-state reset check, the
starting utilization (48.98%) and the scan shift passed, and the clock check
failed at ss in both modes (core_clk skew 0.642 ns against 0.5, insertion
3.580 ns at registers and 3.492 ns at SRAM pins against 3.0) and passed at ff.

Causes
------

**Crossings.** The stitch script found the ring flops by comparing the
timer's names with the database's, and the database keeps the escapes of
bus-bit names (``request_address\[4\]_reg``) where the timer drops them. The
67 ring flops with bus names therefore went into core chain 6, whose last flop
was ``u_ring_node/request_address[4]_reg``. The scan check did not see it,
since it only shifted the chains. The stitch now matches the ring flops as
database instances, and the scan check traces every flop's clock to its port
and fails a chain that mixes clocks. On this pass's netlist it fails as it
should, and on a global placement with the fixed stitch (chain 7 with all 81
ring flops) it passes::

    CHECK scan FAIL: 1 problems, first: chain 6: 67 flops not clocked from clk (u_ring_node/request_data[27]_reg on ring_clk, ...)
    stitch: chain 7 has 81 flops
    CHECK scan PASS

The floorplan check in CI matched the ring flops by name in the same way, so
it passed chain 6 too. It now matches them as database instances, and on this
pass's placed database it reports ``FAIL chain 6 holds the core ring domains``,
while placement 37's passes with 81 ring flops in chain 7.

**Slew.** Bank 2's ``web0`` is one of 25 pins on a single ``conb_1`` output
spanning 2,392 x 1,490 µm, because synthesis leaves one tie cell for each
constant. Global placement now gives each tie load its own tie cell. The other
misses are long single wires from ``place*`` buffers to the banks' ``din0``
pins (603 x 505 µm to bank 3's ``din0[13]``, 1,073 µm to bank 0's
``din0[29]``) and three nets of the record packer driven across 989 µm, which
repair on the routed database left alone.

**The crowded west end.** In the window x = 30 to 130 µm, y = 1,100 to
1,230 µm the cells cover 72% of the rows after detailed placement and 86%
after global routing, where the tree, the input buffers, hold buffers and
repair's buffers join the symbol input's window logic. A trial with one site
of padding on each side of the symbol input's cells (per instance, in global
placement and every legalization) left the cell area there unchanged after
detailed placement (0.58 against 0.61 of the rows in the 40 x 50 µm square),
so it was not adopted. The global placer does not take padding per instance.

**Setup.** The two failing endpoints are in lane 0's divider rows. On the worst
path a ``nand2_1`` after a ``buf_6`` on 369 fF takes 1.33 ns at 1.05 ns of
input slew.

Placement 37
------------

Placement 37 is placement 34 with the fixes above and the clock tree balanced
on global routes (runs/clock_tree_routed.rst), and without antenna repair at
global routing (commit 4210bc0, four threads). The stitch logs chain 7 with
81 flops, global placement inserted 73 tie cells, and global routing ends at::

    global_route: 20 padding cells swapped towards 2.878 ns at ss
    global_route: slow setup WNS -0.273 ns TNS -0.758 ns, hold WNS 0.471 ns TNS 0.000 ns
    global_route: fast setup WNS 3.281 ns TNS 0.000 ns, hold WNS 0.057 ns TNS 0.000 ns

with 107 of overflow (placement 34: -0.221 ns, TNS -1.013 ns, 217). Its
detailed route and sign-off are the next pass.

What was not run
----------------

The ECO revision was not built on this base. The antenna stage with repair
rounds had not finished. ``signoff run signoff/rans_enc.toml --record`` was run
again on the finished files of this pass and renewed runs/signoff.csv with
its figures, with the same verdict on every other check.
