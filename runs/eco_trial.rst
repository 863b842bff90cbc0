Revision-2 ECO trial
====================

Revision 2 is built as a functional ECO on the base database. The stage
``flow/eco.tcl`` (``make eco``) reads the routed base, writes its netlist and
hands it with the patched synthesis to ``flow/eco_cones.py``, which finds the
changed cones and writes the edits. The stage then applies them, places the
new cells with every unchanged cell locked, buffers and sizes the new paths
with every other cell held, routes the changed nets incrementally, repairs
antennas, puts the old fill back and fills the rows around the new cells.
``make eco-trial`` runs the same takeover, placement and repair on an
unrouted base, repairs once more on its global route and times it there.

The cone takeover works as follows:

1. Both netlists are simulated with 4,096 random patterns from the same
   values at every register, macro output and input port (``scan_en`` and
   ``test_mode`` held at 0). Each pattern draws its ones with its own
   probability, so that the bypass address compares hit.
2. Every register, macro input and output port whose next state differs is
   changed. The other sinks of each changed unit are proved equal with z3,
   because simulation alone found only 98 of the 130 changed registers.
3. Base nets that carry the old update word and also feed the bypass logic
   take the new function as a whole, so the base bypass logic is kept. Such a
   net keeps its driver and only hands its loads to the new net, so the
   patched cones can still read the old function from it. Every changed sink
   is then proved with z3 against this substitution, and those that fail take
   their own new cone.
4. The patched cones are copied from these roots back to nets that the base
   already has. Each such match is proved with z3 (directly or through one
   inverter), and a match that fails is barred and the walk repeated.
5. Base cells that lose every load are removed, with their diodes.

Before routing, the stage writes the edited netlist again and checks it with
the same script: every sink in simulation, and every sink of the changed units
(u_model and u_registers, 1,669 sinks) proved with z3. On the base netlist the
check fails with the 130 changed registers, and on the edited one it passes.

Run
---

The base is the second full pass (placement 13, route bounded to three
iterations, repair_route and fill) with its synthesized netlist and the
SPEF of repair_route, copied into a build folder of its own. The patched
netlist came from ``make eco-synth`` on commit 3a07683. The stage
scripts were run directly::

    BUILD=... DETAIL_ROUTE_ITERATIONS=0 openroad -no_init -exit flow/eco.tcl
    BUILD=... ECO_TRIAL=1 ECO_BASE=.../global_route/rans_enc.odb openroad -no_init -exit flow/eco.tcl

The base route is unfinished (18,364 router violations at sign-off), so the
router was stopped after its first iteration and its violations say nothing
about the ECO.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed base
     - Global-route base (trial)
   * - registers with a new next state
     - 130
     - 130
   * - base nets substituted, sink pins moved
     - 65, 39
     - 65, 39
   * - cells copied, inverters added
     - 996, 30
     - 996, 30
   * - cells added / removed / resized / moved (stage count)
     - 1,026 / 793 / 0 / 0
     - 1,026 / 793 / 19 / 0
   * - cells added / removed / resized / moved (sign-off's frozen check)
     - 1,026 / 782 / 0 / 0
     - 1,026 / 782 / 19 / 12

The 130 registers are the 64 update-word and 64 bypass-word bits of the
model and bits 0 and 1 of the register bank's read data (``REVISION``). No
flop was added. Sign-off counts 12 moved cells on the trial where the stage
counts none, because the stage counts a resized cell once, as resized, even
when it moved. Sign-off leaves the removed diodes out (11) and counts no fill.
On the routed base 20,827 of the 21,540 fill cells went back in place and
803 new ones filled the rows of the new cells.

The cell count misses the specification's limit of 300 cells added or moved
by a factor of 3.5. The patched netlist maps the new update logic (three
shifted operands, the correction bits and the one-hot selects in front of six
carry-select adders) in about 960 gates, mostly two- and three-input NANDs,
and no base net carries any of it. Mapping the same cone again with Yosys's
default ABC script gave 1,584 smaller cells, so resynthesis of the patch
alone does not help. The limit can only be met by an update form that reuses
the base adders, or with a smaller patched netlist of the model.

Equivalence and frozen items
----------------------------

``signoff run signoff/rans_enc.toml -D revision=eco --only equiv,frozen``
with files.synth set to the patched netlist:

.. list-table::
   :header-rows: 1

   * - Database
     - equiv
     - frozen
   * - ECO on the routed base
     - PASS, 6 of 6 items, 28 s
     - PASS, 5 of 5 items
   * - ECO on the global-route base (trial)
     - PASS, 6 of 6 items, 13 s
     - PASS, 5 of 5 items (start: the global-route base)
   * - global-route base without the ECO
     - FAIL, the same 130 registers
     - not run

Timing
------

Update paths are those from the model banks' ``dout1`` into the update and
bypass registers, at ss in the functional mode with the flow's constraints.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Base (ns)
     - ECO (ns)
   * - global route (trial)
     - -0.246
     - -4.466
   * - placement estimate of the new nets (trial), before and after sizing
     - n/a
     - -3.572, -0.548
   * - extracted (routed base)
     - -0.419
     - -18.171

On the trial the worst path after the ECO runs from bank 0 through 15 gates,
most of them new, and loses 1.8 ns at a base ``nor3`` whose net now also
feeds new cells 0.12 pF away. The resizer sized up 184 cells, but it could
not buffer, because buffering reconnects pins of held cells, which the resizer
refuses (RSZ-3006, ODB-0372). The whole-design WNS of the trial went from
-3.258 to -4.466 ns, so the update paths are now the worst of the block.

On the routed base the placement estimate of the new nets gave +0.019 ns on
the update paths, so the resizer found nothing to size. After the bounded
route the extracted update paths lost 17.8 ns. The worst runs through an
ECO ``xnor2_2`` that drives 0.437 pF and an old ``nor3_1`` at 0.114 pF, so
the router's first iteration detoured the new nets around the congestion of
the unfinished route. This figure measures that route, not the ECO.

``make eco-timing`` timed both databases with the sign-off constraints of
each mode on their extracted parasitics (case analysis on ``scan_en`` and
``test_mode`` kept):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base setup / hold (ns)
     - ECO setup / hold (ns)
     - Base / ECO update paths (ns)
   * - func, ss
     - -10.501 / +0.217
     - -18.171 / +0.218
     - -0.419 / -18.171
   * - func, ff
     - +1.882 / +0.033
     - -1.347 / +0.033
     - n/a
   * - shift, ss
     - +15.064 / +0.217
     - +0.162 / +0.218
     - +17.915 / +0.162
   * - shift, ff
     - +20.216 / +0.033
     - +16.987 / +0.033
     - n/a

The router left 89,174 violations after its first iteration (sign-off counted
18,364 on the base) and 364 nets break the antenna rules (350 on the base).
The GDS streamed from the ECO's DEF without errors.

Not checked
-----------

The router ran one iteration on an unfinished route, so routing, antennas,
DRC and LVS of the ECO were not judged, and the three antenna rounds of the
stage did not run. ``make eco`` and ``make eco-gds`` were not run through
make, since the base came from another build. Hold was not repaired by the
stage, and the resizer only sized up. The bench was not run on the ECO
netlist, and sign-off's gatesim, rtl, timing and layout checks were not run
on it. The typical corner is not in the flow, so tt was not timed.

Second attempt on placement 34
------------------------------

The first attempt copied the whole new update cone, because no base net
carries any of it. This attempt keeps the revision-1 adders, which still form
the shift of 4, and adds only the warm-up shifts behind a select on u[1].

Two forms of the warm-up were ruled out on scratch netlists of one word,
mapped at ss without wires. The revision-2 count is not the base result plus a
small correction, since (C-k)>>2 less (C-k)>>4 is a full-width difference, so
a general warm-up needs an adder of its own for each count. A ripple of the
kit's full adders for the shifts of 2 and 3 took 82 cells a word, but 11.4 ns
from the count to the result (0.94 ns a carry for ``fa_1``), where the base's
update takes 2.2 ns. ABC mapped the same sum in 184 cells a word. With the 60
output selects, neither meets both the limit and the loop.

Warm-up from the rebuilt count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the clear sweep and the update write a context word, and the symbol input
takes nothing until the sweep is done. A word read with u = 0 therefore holds
the reset counts, and one read with u = 1 holds one of the two results of its
first update:

.. list-table::
   :header-rows: 1

   * - Count
     - Read with u = 0
     - Read with u = 1 (falling, rising)
   * - ``C1``
     - 256
     - 193, 447
   * - ``C2``
     - 512
     - 385, 639
   * - ``C3``
     - 768
     - 577, 831

The two results of a first update end in 000001 and 111111, so bit 1 tells
them apart. The patched model rebuilds each warm-up count from u[0] and bit 1
and applies the update of *rans_enc interface*, section Revision 2, to it.
The warm-up result then depends on u[0], bit 1 and the direction only. The
revision-1 result stays on nets of its own (``settled_word``, kept through
synthesis), and u[1] selects it. The records are those of the update rule for
every word that the block can hold. A word written by anything but the sweep
and the update would be updated wrongly, and no such write exists in either
revision.

An assertion in the patched model checks every word read during warm-up
against its rebuilt count. It passes on all 16 items of the revision-2 bench,
and it fails on all 12 runs when the clear sweep writes the reset word less
one (``300800ff``). In its first form it also fired on the random start state
of ``both_resets``, so it now waits for the end of reset and of the sweep.

Changes to the stage
~~~~~~~~~~~~~~~~~~~~

* The net substitution also takes the changed sinks that are alone on their
  net, through the other base nets of their old function. Placement had
  buffered the update registers off the nets that feed the bypass, so before
  this only 30 nets were substituted and 101 sink pins moved.
* A substituted net keeps its driver, so the select reads the revision-1 update
  from it.
* ``eco/synth.tcl`` maps the model with ABC's default script. The takeover
  then adds 196 cells, against 266 with the base script.
* A new cell that takes over the loads of a base net is placed at that net's
  old driver. The other new cells take the middle of their connections over
  six passes, leaving out the tie nets.
* Design repair buffers and sizes the new nets, with the new cells and every
  cell on their nets free. Only the nets without a free cell are held, since
  sizing a cell reconnects its pins (ODB-0372). Timing repair sizes up.
* The trial repairs once more on its global route and routes the changes
  again, as the global route stage does.

Run
~~~

The base is placement 34's global-route database with its synthesized
netlist, copied into a build folder of its own. The patched netlist came from
``make eco-synth`` on this record's commit::

    make BUILD=... THREADS=2 eco-trial ECO_TRIAL_BASE=.../global_route/rans_enc.odb
    signoff run signoff/rans_enc.toml -D revision=eco -D eco_build=TRIAL \
        -D base_build=BASE --only equiv,frozen

TRIAL holds links to the patched ``synth/`` and ``tree/`` and a copy of the
trial's database, and BASE holds ``route/rans_enc.odb`` as a link to the
global-route base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage
     - Sign-off's frozen check
   * - registers with a new next state
     - 130
     -
   * - base nets substituted, sink pins moved
     - 67, 18
     -
   * - cells copied, inverters added
     - 187, 9
     -
   * - cells added after repair on placement
     - 211
     -
   * - cells added / removed / resized
     - 234 / 73 / 37
     - 234 / 73 / 37
   * - cells moved
     - 0 unchanged, 28 resized
     - 28
   * - cells added or moved
     - 262
     - 262 (goal ``eco_cells_added_moved`` passes)

equiv passed 6 of 6 items in 11 s and frozen 5 of 5. ``make eco-function``
passed on the revision-2 tree: design 14 of 14 items, bench 16 of 16, coverage
3 of 3 and mutants 2 of 2, with the three survivors that the base has too.

Timing
~~~~~~

The update paths, as before, at ss in the functional mode:

.. list-table::
   :header-rows: 1

   * - Step
     - Update paths (ns)
     - Design setup WNS at ss / ff (ns)
   * - base on its global route
     - +1.083
     - -0.282 / +3.873
   * - ECO placed, before and after repair (placement estimate)
     - -9.827, -0.367
     -
   * - ECO on the global route, before its repair
     - -5.849
     - -5.849 / +1.948
   * - ECO repaired on the global route and routed again
     - -1.934
     - -1.934 / +2.820

Hold is unchanged at +0.195 ns (ss) and -0.085 ns (ff), as on the base. The
incremental global route varies from run to run: an earlier run of the same
scripts read -3.318 ns before the second repair and -2.066 ns after it. The
worst path now runs from the u[1] bit of bank 0 through the select:

.. code-block:: text

     4    0.138    1.232    1.189   12.533 v u_model/_5315_/Y (sky130_fd_sc_hd__nand4_4)
    22    0.239    0.216    0.910   13.443 v load_slew12810/X (sky130_fd_sc_hd__buf_16)
    16    0.269    0.268    0.330   13.773 ^ u_model/eco_inverter_1/Y (sky130_fd_sc_hd__clkinv_16)
     6    0.424    1.011    0.848   14.621 v u_model/eco_2249_/Y (sky130_fd_sc_hd__nand2_8)
     6    0.123    0.323    0.569   15.190 ^ u_model/eco_2250_/Y (sky130_fd_sc_hd__inv_16)
     3    0.039    0.285    0.319   15.509 v u_model/eco_2414_/Y (sky130_fd_sc_hd__a21oi_4)
     1    0.022    1.284    1.360   16.869 ^ u_model/eco_2855_/Y (sky130_fd_sc_hd__a222oi_1)
     1    0.006    0.249    0.506   17.375 v u_model/eco_2856_/Y (sky130_fd_sc_hd__nand2_1)

In the base the update count went only to the update and bypass registers.
Now it selects all 60 counts and drives the warm-up logic, whose cells lie as
far apart as the registers (up to about 460 um for one bit), and the selects are decoded
over several levels by the area mapping. The update paths lose 3.0 ns against
the base, against 4.2 ns in the first attempt.

.. list-table::
   :header-rows: 1

   * - Version
     - Cells added
     - Added or moved
     - Update paths at global route (ns)
   * - first attempt, placement 13 (above)
     - 1,026
     - 1,026
     - -4.466 (base -0.246)
   * - rebuilt warm-up, base synthesis script, sizing only
     - 266
     - 283
     - -4.244 (base +1.083)
   * - area mapping, new drivers at the old ones, sizing only
     - 196 (stage)
     - not run
     - -6.440
   * - buffering, repair on the global route (this record)
     - 234
     - 262
     - -1.934
   * - as this record, timing repair on the new cells alone
     - 237 (stage)
     - 245 (stage)
     - -2.976

Routed path
~~~~~~~~~~~

The routed base of placement 34 does not exist yet. To check that the stage
still runs on a routed base, it was run on the routed base of the first
attempt (second full pass, with the SPEF of repair_route) with
``DETAIL_ROUTE_ITERATIONS=0``. It finished in 12.5 min: 200 cells added, 86
removed and 46 resized, of which 35 moved (235 added or moved). The router
left 72,938 violations after its first iteration on that unfinished route,
359 nets break the antenna rules, and 21,254 of the 21,540 fill cells went back
with 240 new ones. The update paths went from -0.906 ns before repair to -1.983
ns after it on the placement estimate, because timing repair sized up 157
cells on a base with 1,041 failing endpoints, and to -6.988 ns on the extracted
parasitics (base -0.419 ns, first attempt -18.171 ns). Sign-off proves it
equivalent to the patched netlist (6 of 6 items) and the frozen items hold (5
of 5). Its frozen check counts 200 cells added, 75 removed, 46 resized and 35
moved, and 496 nets rerouted.

Not checked
~~~~~~~~~~~

The ECO was not built on a routed base of placement 34, so its routing,
antennas, DRC, LVS and extracted timing are not known, and ``make eco`` was
not run through make. The second repair on the global route runs in the trial
only. The routed stage repairs on placement estimates and can leave weak gates
on detoured nets. Hold was not repaired. Sign-off's gatesim, rtl, timing and
layout checks were not run on the ECO netlist. The rebuilt count departs from
the specification's plan for the ECO (section ECO readiness, one carry chain
with a select in front of it) and has not been through the design review.

A third attempt would take the timing rather than the cell count. It would
bring the update count to the selects through a dedicated, buffered select
from each bank word, placed along the update and bypass registers. Useful skew
on the bank clocks, which the specification keeps as the margin of the ECO,
would have to enter the base's clock tree before it is frozen.

Third attempt on placement 34
-----------------------------

The second attempt meets the cell limit, but its update paths lose 3.0 ns
against the base. Its timing reports, and those of the steps below, show
four causes:

* The area mapping folds u[1] into the adders and into the bypass logic
  behind them. u[1] then passes a ``buf_16`` and a ``clkinv_16`` on one
  decoded net and five more levels (``nand2_8``, ``inv_16``, ``a21oi_4``,
  ``a222oi_1`` and ``nand2_1``) before the bypass register.
* The bypass logic of eight bits (2, 4, 14, 24, 34, 36, 46 and 56 of the
  bypass register) is copied, because the base folds the last adder gate of
  these bits into its bypass cells (for bit 34 an ``and2`` feeds the update
  register and a ``nand3`` on the same two nets the bypass), so no base net
  carries their revision-1 update. The copies were ``a222oi_1`` cells placed
  at the middle of their connections, among them the bypass hits with 33
  loads. One has 1.28 ns of output slew in the second attempt's worst path,
  and with the select mapped apart another drove 1.2 ns of wire buffers to
  its register.
* Mapped for area with the rest of the model, the warm-up cone has up to
  seven levels from the selected word, because the mapping shares gates
  between the counts.
* u[0], u[1] and bit 1 of each count were read from the base nets, whose
  drivers took every new load on top of their own. Before the taps below,
  the ``nand4_4`` of u[0] of word 0 took 0.97 ns into 0.107 pF.

Changes
~~~~~~~

* The patch keeps the names of the select's inputs and output
  (``settled_word``, ``warm_word``, ``warmed_up`` and ``moved_word``).
  ``eco/synth.tcl`` maps the final select apart, which gives one ``mux2_1``
  per bit with u[1] on its select, and an ``or2`` and a ``nor2`` for the
  update count of each word. It maps the warm-up cone apart at the least
  depth, which gives at most three levels from the selected word.
* The model is mapped without ``a222oi_1``, ``a22o`` and ``a221o``. The
  copied bypass of the eight bits then takes an ``a22oi`` and a ``nand3``
  (0.54 ns behind the select, against 1.54 ns for ``a222oi_1`` and
  ``nand2_1``).
* The takeover feeds the copied cells through a tap (``buf_4``) on every base
  net that feeds two or more of them, and the stage places each tap, and
  each inverter of a base net, at that net's driver. The base driver then
  sees one load more, and the tap drives the span of the new loads.
* The other new cells are placed at the middle of the cells they drive, or of
  their drivers while none of their loads is placed. Nets of more than 16
  pins are left out.
* Timing repair of the new paths works to a margin of 0.3 ns.
* The routed stage repairs a second time on the parasitics extracted after
  the detailed route, and routes the changes again (below).
* The stage counts the failing setup endpoints at ss against those of the
  base, and the trial reports the worst paths from u[1] and from the warm-up
  result into the selects.

Run
~~~

The base is placement 34's global-route database with its synthesized
netlist, copied into a build folder of its own, as for the second attempt.
The patched netlist came from ``make eco-synth`` on this record's commit::

    make BUILD=... THREADS=2 eco-synth eco-trial
    signoff run signoff/rans_enc.toml -D revision=eco -D eco_build=TRIAL \
        -D base_build=BASE --only equiv,frozen
    make BUILD=... THREADS=2 eco-function

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage
     - Sign-off's frozen check
   * - registers with a new next state
     - 130
     -
   * - base nets substituted, sink pins moved
     - 67, 18
     -
   * - cells copied, inverters added, taps added
     - 160, 14, 29
     -
   * - cells added after repair on placement
     - 203
     -
   * - cells added / removed / resized
     - 204 / 55 / 2
     - 204 / 55 / 2
   * - cells moved
     - 0 unchanged, 2 resized
     - 2
   * - cells added or moved
     - 206
     - 206 (goal ``eco_cells_added_moved`` passes)

equiv passed 6 of 6 items in 12 s and frozen 5 of 5, and sign-off's goals
check reads 206 against the limit of 300 for ``eco_cells_added_moved``.
``make eco-function`` passed on the revision-2 tree: design 14 of 14 items,
bench 16 of 16 (0.7294 symbols per lane cycle), coverage 3 of 3 and mutants 2
of 2, with the three survivors that the base has too.

Timing
~~~~~~

The update paths, as before, at ss in the functional mode:

.. list-table::
   :header-rows: 1

   * - Step
     - Update paths (ns)
     - Design setup WNS at ss / ff (ns)
     - Failing setup endpoints at ss (not failing on the base)
   * - base on its global route
     - +1.083
     - -0.282 / +3.873
     - 17
   * - ECO placed, before and after repair (placement estimate)
     - +0.307, +0.307
     -
     -
   * - ECO on the global route, before its repair
     - -0.770
     - -0.770 / +3.742
     - 23 (6)
   * - ECO repaired on the global route and routed again
     - +0.301
     - -0.282 / +3.873
     - 17 (0)

The worst path from u[1] into the selects has +0.890 ns and the worst from
the warm-up result +0.453 ns. Hold is unchanged at +0.195 ns (ss) and
-0.085 ns (ff). Three runs of the same scripts gave the same figures. Global
routing ends with 246 of overflow (329 for the second attempt run again). The
worst update path now runs through the revision-1 adders into a copied bypass
bit:

.. code-block:: text

     1    0.003    0.071    0.342   13.960 v u_model/_4823_/X (sky130_fd_sc_hd__and2_1)
     3    0.017    0.161    0.677   14.637 v u_model/eco_3182_/X (sky130_fd_sc_hd__mux2_2)
     1    0.004    0.223    0.289   14.925 ^ u_model/eco_2477_/Y (sky130_fd_sc_hd__a22oi_2)
     1    0.004    0.149    0.253   15.178 v u_model/eco_2478_/Y (sky130_fd_sc_hd__nand3_1)

The select (``mux2_2``) takes 0.68 ns of this path. The update paths keep
0.78 ns less slack than on the base, but no endpoint fails that passes on the
base, and the design's setup WNS is the base's.

Each change was tried on top of the ones before it:

.. list-table::
   :header-rows: 1

   * - Version
     - Cells added
     - Added or moved
     - Update paths at global route (ns)
   * - second attempt, run again on this record's copy of the base
     - 233
     - 260
     - -2.023
   * - final select mapped apart, one mux per bit
     - 198
     - 212
     - -1.736
   * - new cells placed at their loads
     - 181
     - 191
     - -0.389
   * - ``a222oi_1`` left out of the model
     - 173
     - 183
     - -0.128
   * - repair to a 0.3 ns margin
     - 172
     - 190
     - -0.117
   * - ``a22o`` and ``a221o`` left out of the model
     - 186
     - 196
     - +0.163
   * - warm-up cone at the least depth
     - 183
     - 193
     - +0.215
   * - taps at the base drivers (this record)
     - 204
     - 206
     - +0.301

The figures are the stage's counts, and only the last was also counted by
sign-off.

Routed ECO on placement 34
~~~~~~~~~~~~~~~~~~~~~~~~~~

A finished routed base of placement 34 (route and repair_route of another
build of the full flow, from the same synthesized netlist) was copied into a
build folder of its own, and the ECO was built on it through make::

    make BUILD=... THREADS=2 DETAIL_ROUTE_ITERATIONS=30 ECO_BASE=.../route/rans_enc.odb \
        ECO_SPEF=.../repair_route eco
    signoff run signoff/rans_enc.toml -D revision=eco -D eco_build=.../eco \
        -D base_build=... --only equiv,frozen,goals

The bound on the router keeps the stage from its antenna rounds, which would
also repair the base's own antenna nets.

The first run repaired only once, on placement estimates, which put the update
paths at +0.269 ns. After the detailed route they read -0.504 ns on extracted
parasitics, with 14 new failing endpoints. The worst path ran through the tap
of u[0] of word 0, still at its first size:

.. code-block:: text

     2    0.009    0.198    0.257   11.283 ^ u_model/_3941_/Y (sky130_fd_sc_hd__nand4_1)
    21    0.278    1.208    1.034   12.317 ^ u_model/eco_tap_6/X (sky130_fd_sc_hd__buf_4)
     6    0.030    0.617    1.057   13.374 v u_model/eco_3127_/Y (sky130_fd_sc_hd__nand2_1)
     2    0.016    0.632    0.826   14.200 ^ u_model/eco_3146_/Y (sky130_fd_sc_hd__xnor2_1)
     1    0.003    0.245    0.391   14.591 v u_model/eco_3153_/Y (sky130_fd_sc_hd__o21ai_0)
     3    0.010    0.182    0.833   15.424 v u_model/eco_3224_/X (sky130_fd_sc_hd__mux2_1)
     1    0.008    0.394    0.453   15.877 ^ u_model/eco_2517_/Y (sky130_fd_sc_hd__a22oi_1)
     1    0.005    0.179    0.321   16.198 v u_model/eco_2518_/Y (sky130_fd_sc_hd__nand3_1)

The trial had sized the same tap to ``buf_6`` and the ``nand2_1`` behind it
to ``nand2_4`` in its second repair on the global route. The routed stage now
repairs a second time in the same way, on the parasitics extracted after the
detailed route, with the nets that this repair changes estimated from
placement. Every net of a cell that it adds, resizes or moves loses its wires
and is routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO, one repair
     - ECO, second repair (this record)
   * - cells added / removed / resized / moved (sign-off's frozen check)
     -
     - 203 / 55 / 1 / 1
     - 204 / 55 / 2 / 2
   * - cells added or moved, nets rerouted (sign-off)
     -
     - 204, 510
     - 206, 607
   * - router violations, antenna nets
     - not counted by the stage
     - 0, 730
     - 0, 728
   * - update paths, extracted (ns)
     - +1.006
     - -0.504
     - +0.017
   * - design setup WNS at ss / ff (ns)
     - -0.058 / +3.998
     - -0.504 / +3.938
     - -0.058 / +3.993
   * - failing setup endpoints at ss (not failing on the base)
     - 2
     - 16 (14)
     - 2 (0)
   * - hold WNS at ss / ff (ns)
     - +0.225 / +0.049
     - +0.225 / +0.050
     - +0.225 / +0.050

The second repair read +0.230 ns on the update paths before the second route
of its 53 nets, and +0.017 ns after it. The router needed five iterations for
the first route (1,367 violations after the first) and five for the second,
and the stage took 23.8 min against 14.2 min with one repair. equiv passed 6
of 6 items and frozen 5 of 5 on both databases, and the goals check reads 206
against 300. 27,206 of the 27,451 fill cells went back in place with 162 new
ones. The update paths keep 0.99 ns less slack than on the base, where the
trial keeps 0.78 ns less, and the margin of repair was not kept after the
second route.

Routed base of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To compare with the second attempt's check, the stage was also run as for
that check on the routed base of the first attempt (second full pass, with
the SPEF of repair_route) with ``DETAIL_ROUTE_ITERATIONS=0``, before the
routed stage had its second repair. It finished in 11.2 min, and the edited
netlist matched the patched one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second attempt
     - This attempt
   * - cells added / removed / resized (stage)
     - 200 / 86 / 46
     - 203 / 69 / 43
   * - cells added or moved (stage)
     - 235
     - 225
   * - update paths placed, before and after repair (ns)
     - -0.906, -1.983
     - -1.517, -0.987
   * - update paths on extracted parasitics (ns, base -0.419)
     - -6.988
     - -2.305
   * - router violations after one iteration, antenna nets
     - 72,938, 359
     - 70,947, 357

On that base 981 setup endpoints fail at ss, and the ECO adds 57. The worst
update path runs through the tap of u[0] of word 0, a ``buf_4`` that drives
0.234 pF with 1.0 ns of slew, and through warm-up cells that drive the detours
of the router's first iteration (an ``xnor2_2`` takes 1.9 ns into 0.098 pF).
The routed stage repairs on placement estimates only, so nothing sized the
tap or these cells for the routed wires. The trial's second repair on the
global route is what the routed stage lacks.

Not checked
~~~~~~~~~~~

The antennas of the routed ECO on placement 34 were neither repaired nor
compared with the base's. DRC and LVS were not run on it,
and ``make eco-gds`` and ``make eco-timing`` were not run. Hold was not
repaired. Sign-off's gatesim, rtl, timing and layout checks were not
run on the ECO netlist. The select and the taps were not weighed against the
specification's plan for the ECO (section ECO readiness, one carry chain with
a select in front of it), and the design review has not seen them.

The ECO in make signoff
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of the fifth pass (runs/fifth_pass.rst) built the third
attempt's ECO on the base of the same build, with ``ANTENNA_ROUNDS=0``. Its
stage counted 214 cells added or moved (203 added, 11 moved, 13 resized, 55
removed), and the update paths went from -1.362 ns after the first route to
+0.190 ns on extracted parasitics after the second repair. Sign-off of the ECO
revision passed equiv, frozen, goals, gatesim, rtl, LVS and the scan shift
check, and left it SIGNOFF OPEN on the base's own misses (antennas, setup on
lane 0's divider path, slew) and on five nwell.2a spacing faults of its own in
the east column. The specification's section ECO readiness now describes the
rebuilt-count form and the select. The review of that form (E1 in the design
review) found one minor fault; the mapping of the select and the taps is
proved equivalent by sign-off and has had no review of its own.
