Trial placement
===============

The trial netlist was carried through floorplan, power grid, scan
replacement and stitching, global and detailed placement at the real clock of
13.333 ns, with the project's own flow (``make detail_place``). Each result
below comes from the stage logs and from ``make report``, which times the
functional mode at ss_100C_1v60 with the SDC's derates, ideal clocks and
placement parasitics.

.. image:: images/trial_placement.png
   :width: 100%

Floorplan
---------

The floorplan log of placement 3 reads::

   floorplan: 31654 standard cells of 191587 um2, 10 macros
   floorplan: core 2276.54 x 1517.76 um (aspect 1.50), die 2337.26 x 1577.60 um
   floorplan: starting utilization 50.39% (191587 um2 of cells over 380198 um2 of rows)

The floorplan and scan check (``make check-floorplan``) passed on the placed
database: every macro in its planned row and orientation, 291 ports on their
planned sides, signals on met1 to met4, 2,677 scan flops and no plain flop,
and eight chains (seven core chains of 380 or 381 flops and the ring chain of
14 flops). The check was seen to fail on a copy of the placed database in
which bank 0 was turned to R0::

   FAIL u_model.u_bank0.u_macro stands in R0, planned MX
   check: 1 failures

Timing
------

Placement 1 came within the 5% target on an earlier flow and RTL. Placement
2, on the RTL of commit 9b3fae8 with the upper channel given 85% of the spare
height, did not. Placement 3 is the same RTL and flow with the share set back
to 65%, and it is the one that the committed scripts produce:

=====================================  ============  ============  ============
Figure                                 placement 1   placement 2   placement 3
=====================================  ============  ============  ============
setup WNS (ns)                         -0.281        -4.232        -0.062
setup TNS (ns)                         -5.6          -243.8        -0.144
hold WNS before the clock tree (ns)    -0.432        -0.382        -0.412
bank read to update register (ns)      -0.281        -1.780        -0.062
into lane 0 registers (ns)             +0.887        -0.815        +0.877
into lane 1 registers (ns)             +1.055        -0.344        +0.822
=====================================  ============  ============  ============

The target is a WNS no worse than -0.67 ns (5% of the period). Placement 2's
worst path runs from the model's record registers to the record packer's
queue at the east edge, about 2 mm along the upper channel. Its report shows
minimum-size gates driving long wires::

   1    0.054    1.574    1.423    6.198 ^ _39299_/Y (sky130_fd_sc_hd__nor2_1)
   1    0.080    1.289    1.374   15.353 v _55497_/Y (sky130_fd_sc_hd__nand2_1)
   1    0.059    0.931    1.298   16.651 ^ _55499_/Y (sky130_fd_sc_hd__nand2_1)
                                    -4.232   slack (VIOLATED)

The bank-read path in placement 2 holds eleven ``rebuffer`` buffers in a row
between the first select gates and the carry chain, which add about 2.5 ns.
Both point at placement and repair rather than at the logic depth. With 85% of
the spare height in the upper channel the lower channel kept too few rows for
the lanes and the record path, so cells spread along the upper channel and
repair strung minimum-size gates over the distance. Placement 3 gives the
upper channel 65%, and its worst path is the bank read into the model's
bypass word register, 62 ps short of the target period and well inside the
5% bound::

   u_model.u_bank3.u_macro (falling edge) ... u_model.bypass_word[0][17]_reg/D
                                    -0.062   slack (VIOLATED)

That path keeps no room yet for the revision-2 shift select (second review
case S1), which must come from useful skew on the bank clocks or from the
update logic.

Congestion
----------

A global route trial has not been run on placement 3. One on placement 1 (``make route-trial``, which routes with
congestion allowed) overflowed in 20,000 GCells with a total overflow of
40,835, and the slack after global routing fell to -42.4 ns from detours.
The logic lies in two narrow channels between the macro rows and in the east
gap of the bottom row, as the picture of placement 3 shows, and the channels
carry every wire between the model, the packer and the lanes. Routing is not
reached yet: the channels must widen or the units must spread into the gaps
between macros before detailed routing is worth starting.

Not run
-------

Clock tree, routing, and the hold check after the tree. The slack above rests
on the SRAMs' typical view with a 10% derate and is an estimate.
