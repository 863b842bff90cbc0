Port registers moved after placement: trial
===========================================

The specification asks for a register within 100 µm of each stream pin. On
release 1.1, 176 of the 218 stream ports that end on a register have none.
Fixed beside their pins before global placement (runs/pin_row_trials.rst,
trials s9a and vB), the port registers drew their units to the die edges, made
the tree later and doubled the overflow at the west end. This trial left global
placement alone and moved each port's nearest register to the point inside the
core nearest its pin after the first legalization of detailed placement, then
legalized again, so that only the registers' own nets would grow.

It ran from the working tree of commit 2d70fd2 with that step added to
flow/detail_place.tcl, in a build folder of its own that started from the
eleventh pass's global placement, at ``THREADS=4``, and was judged at global
routing. The step is not in the flow.

.. image:: images/global_route_port_moves.png
   :width: 100%

Results
-------

The step moved 197 registers. The legalizer displaced cells by up to 121 µm::

    detail_place: 197 port registers moved beside their pins
    max displacement          120.8 u

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh pass
     - Trial
   * - stream ports with a register within 100 µm (global route)
     - 42 of 218 (final database)
     - 198 of 218 (farthest 155.0 µm, ``s_sym_tdata[0]``)
   * - placed WNS, ideal clocks (ns)
     - -0.53
     - -0.99
   * - registers' clock at ss, tree stage (ns)
     - 2.502 to 3.147, mean 2.955
     - 2.617 to 3.093, mean 2.919
   * - global route WNS and TNS at ss (ns)
     - -0.811 and -5.2
     - -0.887 and -23.1
   * - global route overflow (met1, met2, met3, met4)
     - 380 (7, 108, 81, 184)
     - 1,552 (303, 416, 524, 309)
   * - wire length on the guides (µm)
     - 3,415,569
     - 3,682,592

The tree did not get later, unlike s9a, since the units stayed where global
placement put them. The routing did not hold. Of the overflow, 818 lies in the
east column (x 2,250 to 2,500 µm, y 500 to 1,250 µm), where about 150 record,
return and coded-word registers now stand and every one of their nets runs back
across the column into the lanes, the packer and the unpacker, and 370 lies at
the west end of the upper channel (x 0 to 250 µm, y 1,000 to 1,250 µm), beside
the symbol registers. The symbol pins' registers stay 130 to 155 µm away,
because the pin column there holds no placer row. The placed WNS fell by
0.46 ns on the model's update paths, whose cells the symbol registers pushed
aside at the west end.

The trial was stopped at global routing, since an overflow four times the
eleventh pass's does not route clean on the edge columns, and the flow keeps
the port registers where global placement puts them. With s9a and vB this is
the third attempt at the rule. The edge columns would need more tracks, and the
outline has 0.09 mm² left under the locked 4.4 mm² (about 50 µm of width), or
the registers at the pins would have to be added in the RTL, which is frozen.
