Revision-2 ECO trial
====================

Revision 2 is built as a functional ECO on the base database. The stage
``flow/eco.tcl`` (``make eco``) reads the routed base, writes its netlist and
hands it with the patched synthesis to ``flow/eco_cones.py``, which finds the
changed cones and writes the edits. The stage then applies them, places the
new cells with every unchanged cell locked, sizes up the new paths with every
other cell held, routes the changed nets incrementally, repairs antennas,
puts the old fill back and fills the rows around the new cells. ``make
eco-trial`` runs the same takeover, placement and sizing on an unrouted base
and times it on global-route parasitics.

The cone takeover works as follows:

1. Both netlists are simulated with 4,096 random patterns from the same
   values at every register, macro output and input port (``scan_en`` and
   ``test_mode`` held at 0). Each pattern draws its ones with its own
   probability, so that the bypass address compares hit.
2. Every register, macro input and output port whose next state differs is
   changed. The other sinks of each changed unit are proved equal with z3,
   because simulation alone found only 98 of the 130 changed registers.
3. Base nets that carry the old update word and also feed the bypass logic
   take the new function as a whole, so the base bypass logic is kept. Every
   changed sink is then proved with z3 against this substitution, and those
   that fail take their own new cone.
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
