Trial synthesis and the lane count
==================================

The lane count is the parameter that moves the block's size most, so the
first synthesis was run at both values before the floorplan was sized. Both
runs used the project's synthesis script (``flow/synth.tcl``) on the RTL of
commit 9b3fae8, with the lane count set on the Yosys command line
(``read_slang -G LANES=N``) and everything else as in the flow: Booth
multipliers, Kogge-Stone adders, delay-driven ABC mapping against the
ss_100C_1v60 library and a 13.333 ns clock.

Results
-------

======  ==========  ======  ===============  ========================
LANES   cells       flops   cell area (um2)  macros
======  ==========  ======  ===============  ========================
2       31,664      2,681   191,606          10 (six 512x32, four 1024x8)
1       21,154      2,257   137,764          9 (five 512x32, four 1024x8)
======  ==========  ======  ===============  ========================

Cell counts include the tie and buffer cells that synthesis leaves, and
exclude the macros. Cell area is the Yosys total less the macros' LEF area
(2,520,305 um2 with two lanes, 2,235,632 with one). Flops are the flip-flop
and clock-gate cells of the mapped netlist.

Decision
--------

The plan's estimate is about 34,000 cells. Two lanes come to 31,664 cells,
2,336 below it, and one lane to 21,154, 12,846 below it. ``LANES`` therefore
stays at 2, its default. The design was neither padded nor cut to reach the
figure.

One lane would also meet the throughput target with more margin: the
reference model gives 0.990 symbols per lane cycle with one lane against 0.730
with two (see the forward-pass rate record). The lane count follows the size
estimate, as the plan asks, and the two-lane figure is measured by the
testbench's workload run.

Not checked
-----------

The one-lane build was synthesized only. The testbench states ``LANES`` = 2
and cannot override parameters, so the one-lane RTL has been simulated only by
the reverse-pass unit runs, not by the top-level testbench.
