Revision-2 RTL synthesis
========================

Revision 2 enters as a patch to the frozen RTL (``eco/rtl.patch``), which
``make eco-tree`` applies to a copy under the build folder. The patch changes
the model's update only. Each count gets the shifted operand and correction
bit of all three shifts side by side, the spare-bit update count selects one of
each through a one-hot decode in front of the same carry-select adder, and the
written-back count is min(*u* + 1, 2). ``REVISION`` reads 2. No register is
added, because the spare bits already pass through the bypass and write-back
registers.

Both netlists were made by ``flow/synth.tcl`` on commit 612a0a7, the base with
``make synth`` and the patched tree with ``make eco-synth``, into a build
folder outside the repository.

Results
-------

=======================  ==========  ==========  ========
Figure                   base        revision 2  change
=======================  ==========  ==========  ========
cells (Yosys)            32,640      32,707      +67
flops                    2,690       2,690       0
cell area (um2)          198,940     199,633     +693
model cells              3,214       3,215       +1
model cell area (um2)    19,167      20,112      +945
=======================  ==========  ==========  ========

Cell area is the Yosys total less the LEF area of the ten macros
(2,520,324 um2). The model's cell count hides its growth, because ABC maps the
whole model again for delay and trades small gates for larger ones, so the area
is the better measure of the change. Note that the reciprocal table
(+12 cells), the symbol input (+8) and the ring node (-2) also moved although
their RTL did not change. ABC's result depends on the order in which it gets
the nets, and that order follows from names that Yosys numbers across the
whole design.

The worst path through the banks' read data was timed with OpenSTA on each
netlist, in the functional mode at ss_100C_1v60 with ideal clocks and without
wires or derate. It ends at a bypass register in both netlists.

=============  ============  ===========
Netlist        arrival (ns)  slack (ns)
=============  ============  ===========
base           10.326        +2.307
revision 2     10.753        +1.879
=============  ============  ===========

The patch costs 0.43 ns on this path, within the 0.8 ns that the specification
keeps for the shift select. The revision-2 path starts at a spare bit of the
read data and runs through the count decode and its buffers into the adder.
A form that drives the operand selects straight from the two count bits gave
10.62 to 10.70 ns, depending only on how the same logic was written, with 78
to 219 more model cells and 908 to 1,425 um2 more area. That spread is as large
as the gain, so the one-hot form was kept.

Testbench runs
--------------

The base testbench passes on the base RTL (16 of 16 items). On the patched tree
(``signoff run signoff/rans_enc.toml -D revision=eco --only design,bench``)
the design check passes and all 12 runs fail, as they must. Nine stop at the
first record that changes and three at ``REVISION`` reading 2. The first
records that change match revision 2 by hand. For example, the tandem run's
second record sees cum 447 and freq 192 where revision 1 gives 303 and 240,
which is a context's first update with the shift of 2 from the uniform word.

Not checked
-----------

The revision-2 testbench and checksums are not written yet, so nothing here
tests the shifts of 3 and 4 through the whole model, nor an update count
that comes through the bypass.
The count arithmetic was compared outside the repository against the update
rule of *rans_enc interface*, section Revision 2, for every reachable count,
every k, update count and direction. The timing above is unplaced. The ECO on the placed base,
its cell count against the limit of 300 and its equivalence to this RTL are
still to be run.
