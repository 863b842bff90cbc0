Channel widths from crossing nets
=================================

The floorplan stands the ten macros in three rows: banks 0 and 1 with lane 1's
reverse buffer at the top, the four reciprocal slices in the middle, and banks
2 and 3 with lane 0's reverse buffer at the bottom. Two channels of about
150 µm run between the rows, each with a band of rows in its middle. The
macros in a row stand 80 µm apart before their positions are snapped to the
strap grid (87.5 to 90.4 µm here), and the east column beyond the widest row
holds the rows of the stream units beside the 173 stream pins.
This record sizes each of those channels from the nets that must cross it,
instead of from the cell area alone.

The database is the global route stage of this floorplan,
``/var/cache/rans_enc/fpE2b/global_route/rans_enc.odb``, read in place. Its
own log ends with 28% of the routing resources used and 136 of overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            371365        108829           29.31%             0 /  0 /  0
   met2            310053         97420           31.42%             0 /  1 /  8
   met3            323643        100373           31.01%             2 /  0 / 87
   met4            215249         39315           18.26%             0 /  5 / 41
   Total          1220310        345937           28.35%             2 /  6 / 136

Running the report
------------------

You run the count with::

   make report-channels CHECK_DB=/var/cache/rans_enc/fpE2b/global_route/rans_enc.odb

Without ``CHECK_DB`` it reads the global route database of your build folder.
It builds nothing and takes about 15 s. It stops with an error when the
database cannot be read or holds no macros, and both cases were run once::

   Error: report_channels.tcl, 8 channels: cannot read /var/cache/rans_enc/h_channels/global_route/rans_enc.odb
   Error: report_channels.tcl, 88 channels: /var/cache/rans_enc/h_channels/no_macros.odb holds no macros, so it has no channels

What is counted
---------------

The regions are found from the macro placement. Macros whose spans in y
overlap form a row, a channel runs from one row's macro edge to the next, a
gap runs between two neighbouring macros of a row, and the edge rows and
columns run from the outer macros to the core edge. The middle row ends at
slice 3, so the space between slice 3 and the east column is a region of its
own (the middle east end).

Cut lines stand on the boundaries of the global routing grid (6.9 µm). A net
crosses a cut when it has pins on both sides of it, and it then takes one
track on a layer that runs across the cut. The cut passes several regions
(the middle row's cut passes the west edge, the three gaps between slices,
the middle east end and the east column), and the net is counted in the one
nearest to the span of its pins, or, among several within the span, the one
nearest to the mean of its pins. A standard cell's pins stand at its centre,
and a macro's or a port's at their own shapes. Every net of the database
with two or more pins is counted (36,476, of which 692 are clock nets).

The tracks offered at a cut are the routing tracks of the database's track
grid within the region on the layers that cross the cut (met1 and met3 for
a channel, met2 and met4 for a gap or column). A track within a spacing of a
supply wire on its layer is lost, which takes the met1 rails in the row bands
and the met4 straps. What remains is reduced by the layer adjustments of the
global route script (0.45, 0.35, 0.1 and 0.1 withheld on met1 to met4).

The route guides of the database are counted on the same cuts, as the nets
whose guides on a layer cross the GCell boundary inside the region.

Each region is reported at its fullest cut. The width at 50% is the region's
width across its traffic scaled so that the crossing nets take half of the
tracks offered, at the region's own track density. Half of the tracks is a
common planning margin for a channel before routing, not a limit that this
flow has shown.

Results
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Size (µm)
     - Nets crossing
     - Tracks needed
     - Tracks offered
     - Margin
     - Guide crossings
     - Width at 50% (µm)
   * - north edge
     - 2,230.1 x 35.0
     - 25
     - 25
     - 102
     - +77
     - 35
     - 17.2
   * - top gap, bank 0 to bank 1
     - 90.4 x 416.5
     - 55
     - 55
     - 212
     - +157
     - 55
     - 46.9
   * - top gap, bank 1 to lane 1's buffer
     - 90.4 x 416.5
     - 17
     - 17
     - 212
     - +195
     - 15
     - 14.5
   * - upper channel
     - 2,230.1 x 156.2
     - 304
     - 304
     - 435
     - +131
     - 303
     - 218.3
   * - middle gap, slice 0 to slice 1
     - 87.5 x 446.5
     - 145
     - 145
     - 206
     - +61
     - 124
     - 123.2
   * - middle gap, slice 1 to slice 2
     - 87.5 x 446.5
     - 41
     - 41
     - 206
     - +165
     - 64
     - 34.8
   * - middle gap, slice 2 to slice 3
     - 87.5 x 446.5
     - 36
     - 36
     - 206
     - +170
     - 48
     - 30.6
   * - middle east end
     - 146.4 x 446.5
     - 75
     - 75
     - 329
     - +254
     - 56
     - 66.7
   * - lower channel
     - 2,230.1 x 153.8
     - 331
     - 331
     - 428
     - +97
     - 328
     - 237.9
   * - bottom gap, bank 2 to bank 3
     - 90.4 x 416.5
     - 57
     - 57
     - 212
     - +155
     - 55
     - 48.6
   * - bottom gap, bank 3 to lane 0's buffer
     - 90.4 x 416.5
     - 43
     - 43
     - 212
     - +169
     - 37
     - 36.7
   * - south edge
     - 2,230.1 x 37.3
     - 19
     - 19
     - 109
     - +90
     - 40
     - 13.0
   * - west edge
     - 40.7 x 1,661.9
     - 55
     - 55
     - 90
     - +35
     - 79
     - 49.8
   * - east column
     - 170.4 x 1,661.9
     - 293
     - 293
     - 376
     - +83
     - 246
     - 265.6

The width is the height for a channel or edge row and the width for a gap or
column. The fullest cuts are at x = 986.7 µm for the upper channel, x =
1,938.9 µm for the lower channel and y = 966.0 µm for the east column. The
gaps fill most at their mouths, where the macros' side pins join the nets
coming through.

Five regions need more than half of their tracks: the upper channel (70%),
the gap between slices 0 and 1 (70%), the lower channel (77%), the west edge
(61%) and the east column (78%). By the count alone, the channels would need
218 µm and 238 µm of height instead of 156 µm and 154 µm, the east column
266 µm instead of 170 µm, and the gap between slices 0 and 1 123 µm instead of
88 µm. Every other gap and the edge rows would hold their nets at half of
their tracks with less than their present width.

The report names the units behind each count. Lane 1 gives 214 of the 304
nets at the upper channel's fullest cut and lane 0 228 of the 331 at the
lower channel's, so the channel heights follow from how far each lane spreads
along its channel. The gap between slices 0 and 1 carries 111 of the model's
nets between the banks of the top and bottom rows. In the east column, 117 of
the 293 nets are nets that repair added and 99 are the word merger's.

The cut lines through the middle of each macro row show how the nets share
a line, as nets crossing over tracks offered, beside the guide crossings::

   middle row, y 855.60 um: 502 nets over 1419 tracks
       west edge                                 40 /    96, guides    33
       middle gap slice0-slice1                 135 /   206, guides   107
       middle gap slice1-slice2                  26 /   206, guides    47
       middle gap slice2-slice3                  14 /   206, guides    34
       middle east end                           32 /   329, guides    18
       east column                              255 /   376, guides   187
       west margin                                            guides    12 (met2 10, met4 2)
       east margin                                            guides    51 (met2 33, met4 18)

The count and the guides agree within 3 nets at the fullest cuts of both
channels (304 and 303, 331 and 328). In the gaps the router spreads the nets
that the count sends through the nearest gap (145 against 124 between slices
0 and 1, 41 against 64 between slices 1 and 2), and in the east column it
moves some of them into the margin outside the core. Two totals were checked
against a direct count of the nets with pins on both sides of the line: 502
at y = 855.6 µm and 578 at x = 986.7 µm, both equal to the report's.

The congestion report of the global route lists 11 places of overflow, all
vertical. Ten of them lie where the bottom banks' read ports meet the lower
channel, in the GCells from y = 483.0 to 489.9 µm that straddle the macros'
north edge. That is where the pins leave the macro, not where nets cross a
channel, so the count does not measure it. The report does not place the 87
of overflow on met3, and the guides carry no congestion mark, so whether the
fullest channel cuts overflowed was not checked.

What was not counted
--------------------

* Pin access at the macro edges. The report counts the macro pins facing each
  region (185 facing the lower channel), but not whether the tracks at the
  edge can take them.
* The margin of about 30 µm between the core and the die. The guides use it
  (51 crossings of the middle row east of the core), but no tracks are offered
  there, so the west edge and the east column are counted short.
* Detours. Each net takes its nearest passage and one track per cut, even
  where its tree crosses a cut twice. At x = 986.7 µm the router takes 27 and
  28 nets through the south and north edges, where the count has none.
* Cell pins and local wiring in the row bands, beyond what the met1
  adjustment withholds. The supply grid's via pads on met2 and met3 are
  subtracted as wires, and its vias themselves are not.
* The count was run on this one database only, and no floorplan was built
  with the widths above.
