Tile under the top's M6 and M7 wires
====================================

The tile is extracted on its own, so its parasitics see nothing above its M5.
In the top, though, the buses fly over the tiles on M6 and M7, and the top's
M6 and M7 straps run over every slot. These add capacitance to the tile's M5
wires and, more weakly, to those below. Tile hold at FF is the thinnest margin
of the design (+9.7 ps in the flow's timing of the tile and flat, +9.8 ps at
sign-off), so we measured how far the top's wires move it. The run is
``make tile-under-top`` (``tests/flow/tile_under_top.mk``) on the current
routed layouts of both levels, whose unloaded figures equal those in the
record of the whole sign-off. It takes 4 to 5 minutes on 4 threads, and its
two bad cases (``make tile-under-top-cases``) fail as they must in 22 s.

Method
------

The top's routed database gives each tile's placement. Tiles in rows 3 and 4
are placed MX with the origin at their upper left corner, the others R0, and
the script checks the mapping on the clock pin of every tile before it counts
anything. Every M6 and M7 shape of the top that overlaps a slot is clipped to
the tile's outline and taken into the tile's frame. Vias are left out, since
their M6 and M7 pads lie on the wires and straps that they join.

The shapes then go into a copy of the tile's final database in memory. Each
group of touching pieces of one top net on one layer becomes a net of its own
without pins, drawn as routed wire of the layer's width, and the straps are
added to the tile's own VDD and VSS as stripes. The tile is then extracted
with the extraction setup of its final stage (the kit's rules through the
flow's ``extract_wires``) and timed with the final stage's constraints, in one
session for SS and another for FF. Unloaded, the FF session reproduces the
tile's ``6_final.spef`` byte for byte.

The extractor writes no parasitics for a net without pins. It treats the added
nets as it treats the supply straps, as neighbours whose coupling to a tile
net is added to that net's capacitance to ground. A trial by hand in which the
signal shapes went in as VSS straps gave the same total within 0.05 fF. The
timer counts every coupling as grounded at its full value at both levels
anyway, so the loaded figures are on the same footing as the tile's sign-off
figures. Under u_tile_4's shapes every tile net's capacitance rose or stayed,
none fell, and the couplings between tile nets fell from 240,276 to 230,370,
since the M6 wires shield M5 wires from each other. The SS and FF extractions
agree on every net's capacitance within 1 aF, though they split one net's
nodes differently.

Flat timing is done one corner a session with the top's and the tile's final
netlists and parasitics, and with the loaded tile parasitics read under the
chosen instances. We ran four cases: none loaded, u_tile_4 alone, u_tile_4's
shapes under all twelve tiles as an upper bound on the load, and every tile
under the shapes of its own slot, which is the layout as built.

Slots
-----

u_tile_4 (row 2, column 0, R0) carries by far the most. It lies between the
sample pins on the west edge and the hub, so 610 top nets cross it, 91 of them
``smp_data`` pins and most of the rest repeater nets of the top, and 28.96 mm
of its 40.03 mm of signal wire is on M6, directly over the tile's M5.

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 12 12 12 14

   * - Slot
     - Placed
     - M6 wire (um)
     - M7 wire (um)
     - Straps (um)
     - Added C (fF)
     - Most on a net (fF)
   * - u_tile_4
     - R0
     - 28,962.8
     - 11,069.7
     - 2,005.3
     - 943.0
     - 1.74
   * - u_tile_7
     - R0
     - 920.1
     - 22,020.8
     - 2,005.3
     - 520.7
     - 1.17
   * - u_tile_5
     - R0
     - 8,069.7
     - 8,520.2
     - 1,944.0
     - 512.4
     - 1.07
   * - u_tile_3
     - MX
     - 369.2
     - 12,823.4
     - 2,005.3
     - 405.9
     - 1.02
   * - the other eight
     -
     - 114 to 1,051
     - 4 to 10,436
     - 1,944 to 2,005
     - 197 to 377
     - 0.55 to 0.97

The straps are the same over every slot, because the M6 lines follow the
tile's own feed lines and are mirrored with it. u_tile_4's 943 fF is 3.9% of
the tile's 24.1 pF of net capacitance.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Slack (ps)
     - Without
     - With
   * - Tile alone, setup at SS, u_tile_4's shapes
     - +55.5
     - +53.3
   * - Tile alone, hold at FF, u_tile_4's shapes
     - +9.7
     - +9.9
   * - Flat, setup at SS, u_tile_4 loaded
     - +55.5
     - +53.3
   * - Flat, hold at FF, u_tile_4 loaded
     - +9.7
     - +9.7 (+9.9 inside u_tile_4)
   * - Flat, setup at SS, all twelve under u_tile_4's shapes
     - +55.5
     - +53.3
   * - Flat, hold at FF, all twelve under u_tile_4's shapes
     - +9.7
     - +9.9
   * - Flat, setup at SS, each slot under its own shapes
     - +55.5
     - +53.3
   * - Flat, hold at FF, each slot under its own shapes
     - +9.7
     - +9.8

The tile alone under each of the other eleven slots gave +54.2 to +55.2 ps of
setup and +9.8 ps of hold. The worst paths stay where they were. Setup is
bound by ``backward_step[4].u_acs.path_metric[29]`` to
``backward_step[5].u_acs.path_metric[7]``, which loses 2.2 ps. Its launch
clock arrives 3.7 ps later and its data takes 2.2 ps longer, while the capture
side gains 3.7 ps back (3.4 ps of clock and 0.3 ps of reconvergence credit)::

    without:  146.0 clock network delay (propagated)   937.4 data arrival   55.5 slack (MET)
    with:     149.7 clock network delay (propagated)   943.3 data arrival   53.3 slack (MET)

Hold is bound by the scan hops, such as
``forward_step[4].delayed.sample_delay[3]`` QN to ``sample_delay[1]`` SI, whose
data wire is short and whose margin is the clock skew. The load delays every
register's clock by about the same amount (1.6 to 2.1 ps at FF, 3.2 to 4.1 ps
at SS), so launch and capture move together and hold gains 0.2 ps::

    without:   73.1 launch clock   103.0 data arrival    87.3 capture clock   9.7 slack (MET)
    with:      74.9 launch clock   104.8 data arrival    89.0 capture clock   9.9 slack (MET)

No margin went negative, so the layouts stay as they are.

Crosstalk bound
---------------

The figures above take the top's wires as quiet neighbours. Switching top
wires can speed a tile net (switching with it) or slow it (against it) by up
to the added coupling once more. For hold, the worst case is a capture clock
slowed by twice the load's delay while data and launch clock keep their
unloaded delays. The largest rise of any register's clock arrival under
u_tile_4's shapes at FF is 2.06 ps, so hold stays above 9.7 - 2 x 2.06 =
+5.6 ps. The other slots give +6.9 to +8.7 ps. This bound is pessimistic,
because a launch and a capture clock share most of their buffers, and the
aggressors over those shared wires move both alike.

What went unchecked
-------------------

- Crosstalk is bounded above only by hand. Neither level's timing analyses it.
- The vias of the top's wires and straps are left out, as are 17 pieces over
  u_tile_4 (47.9 um) that are slivers of channel wires grazing the tile's edge
  or stubs no longer than wide. Top wires in the channels, just outside the
  outline, can couple sideways to the tile's outermost wires, which is not
  modelled either.
- The top's own parasitics still see the tile as its abstract, so the top's
  side of the same coupling was not checked.
- Only func at SS and FF was timed. TT and the shift mode were not run, and
  the signoff command was not run on the loaded tile, since it reads the
  layout as built.
