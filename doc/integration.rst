Arve-MLSD integration
=====================

Arve-MLSD is the maximum-likelihood sequence detector of one PAM4 line lane,
hardened on ASAP7 as an L-shaped block (``mlsd_top``) that holds twelve tiles
(``mlsd_tile``) and no other macro. The chip places eight instances, one per
line lane, and puts each lane's CDR and clock divider in the notch of the L.
Seen from the chip, an instance takes samples from the FFE on its west edge,
sends decisions to the FEC from the east edge of its lower arm, has APB and
scan on its south edge, takes core_clk and core_rst_n from the divider at the
notch, and is powered only through its own bumps on M9. The ports and
registers are specified in the interface specification (Arve-MLSD interface,
sections Ports and Registers), which this page does not repeat.

Both levels are signed off, and the figures below come from the layouts of the
run record "Whole sign-off of both levels" in ``runs/``. A figure that another
record gives names that record. Where no record gives a figure, we read it
from the same layouts in ``build/mlsd_top`` and ``build/mlsd_tile`` or from
the hand-off views, and the text says which.

Outline and notch
-----------------

The outline is a rectangle of 311.904 by 361.26 um with its north-east corner
cut away, which leaves an L of 97,600 um2. The notch runs from x = 207.522 um
to the east edge and from y = 216.81 um to the north edge (104.382 by
144.45 um), so it takes a third of the width and two fifths of the height.
Its south-west corner is the inner corner, where the divider meets the block.
Nothing of the block stands in the notch on any layer. The top's rows stop
1.08 um short of its edges and the M7, M8 and M9 straps end before them.
These figures were read from the routed DEF of ``build/mlsd_top`` (its
DIEAREA polygon and strap ends, and an OpenROAD query of its rows and
instances).

Inside, twelve tile slots and the hub that holds the top's own logic form a
grid of three columns and five rows, with the hub next to the notch's inner
corner (Arve-MLSD plan, section Floorplan). The chip sees none of this except
through the pin order below.

The LEF abstract (``lef/mlsd_top.lef``) blocks every layer from the wells to
M9 over the L only, so the notch is free for routing on every layer, and it
leaves Pad free for the chip's bumps. Its SIZE is still the bounding
rectangle, because the kit's technology LEF defines no OVERLAP layer to
describe an L. A placer that takes SIZE as the block's footprint keeps
standard cells out of the notch, so the CDR and the divider must go in as
fixed instances, or into rows that the chip's floorplan adds in the notch.
The DEF and the GDS have the true outline.

Pins
----

Every signal pin is a 0.144 um stub on M4 (west and east edges) or M5 (south
edge and notch). The LEF in the hand-off holds the exact coordinates of each
pin. The table gives the centres, in um from the block's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 24 32

   * - Ports
     - Edge
     - Layer
     - Centres
     - Order
   * - smp_data, smp_valid
     - west, x = 0
     - M4
     - y = 156.588 to 204.972, every 0.144
     - smp_data[0] at the north end down to smp_data[335], smp_valid between
       bits 167 and 168
   * - dec_data, dec_valid
     - east of the lower arm
     - M4
     - y = 166.956 to 194.604, every 0.288
     - dec_data[0] at the north end down to dec_data[95], dec_valid between
       bits 47 and 48
   * - core_clk, core_rst_n
     - notch, south edge
     - M5
     - x = 208.524 and 209.484, y = 216.658
     - core_clk nearest the inner corner
   * - APB and scan
     - south, y = 0
     - M5
     - x = 115.212 to 196.524, every 0.336
     - see the list below

Both notch pins stand 0.08 um back from the notch edge, which is the kit's
spacing to wide metal, so the divider's M5 wires reach that far into the
outline to meet them. The south pins lie under the hub's column, and each
scan_in stands next to the scan_out of its chain. From west to east they are:

#. the chains of the tiles in column 0 (0 to 5, 12 to 17, 24 to 29, 36 to 41
   and 54 to 59), x = 115.212 to 135.036
#. pclk, presetn, psel, penable, pwrite, paddr and pwdata, x = 135.372 to
   151.500
#. scan_en and scan_mode, x = 151.836 and 152.172
#. the top's chains 72 to 78, x = 152.508 to 156.876
#. prdata, pready and pslverr, x = 157.212 to 168.300
#. the chains of the tiles in column 1 (6 to 11, 18 to 23, 42 to 47 and 60 to
   65), x = 168.636 to 184.428
#. the chains of the tiles in column 2 (30 to 35, 48 to 53 and 66 to 71),
   x = 184.764 to 196.524

The positions were read from the top's LEF in ``build/mlsd_top/views``, and
the flow places them by ``flow/mlsd_top/pins.tcl``.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Layer
     - Tiles
     - Top
   * - M1, M2
     - cell rails, and signals on M2
     - cell rails, and signals on M2
   * - M3
     - signals, the tile's pins
     - signals
   * - M4
     - signals and clock
     - signals and clock, west and east pins
   * - M5
     - signals and clock, supply straps (the tile's supply pins)
     - signals and clock, supply straps in the hub and channels, south and
       notch pins
   * - M6, M7
     - not used
     - buses over the tiles, clock, supply straps
   * - M8, M9
     - not used
     - supply grid and bumps only

The chip may route nothing over the block. The top's buses take M6 and M7
over the tiles and the grid takes M8 and M9 everywhere, so no layer is left
free, and the abstract blocks all of them. Signals reach the block only at
its edge pins and power only at its bumps.

Power
-----

The block has one supply, VDD and VSS, and its only supply pins are 72 bumps
on M9, 36 for each rail. A bump is a 17 by 17 um pad on an M9 band of its
rail, centred on an M8 strap of that rail, and its pin in the LEF is the four
M9 strap pieces under it. M8 runs east to west in 2 um straps, one of each
rail every 10 um (VDD at y = 10.08 + 10k um, VSS 5 um off). M9 runs north to
south in bands of four 2 um straps at a 5 um pitch (17 um across), one band of
each rail every 50 um. The VSS bumps sit half a pitch off the VDD ones in both
directions, so each rail has its own lattice at a 50 um pitch:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
     - Bumps
   * - VDD
     - 46.08 + 50i, i = 0 to 5
     - 10.08 + 50j, j = 0 to 6
     - 36, those clear of the notch
   * - VSS
     - 21.08 + 50i, i = 0 to 5
     - 35.08 + 50j, j = 0 to 6
     - 36, those clear of the notch

The bump and strap figures were read from the top's LEF and routed DEF in
``build/mlsd_top``, and ``flow/mlsd_top/grid.tcl`` draws them. Below M8 the
top's M7 and M6 straps and the tiles' M5 straps carry the current down to the
rails (Arve-MLSD plan, section Power). The lattice is tied to the block's
origin, so instances share one chip bump grid of 50 um only when they stand a
multiple of 50 um apart in the same orientation. Mirrored about the y axis,
for example, the VDD band at x = 46.08 um lands at 265.824 um, which is on
neither rail's lattice.

On the testbench's sustained workload the block draws 179.9 mW, of which the
twelve tiles take 167.7 mW (13.97 mW each), in the run "Whole sign-off of both
levels". Sign-off works out power at the typical corner (0.70 V, as the tile's
sign-off power log shows), so a lane draws about 257 mA on each rail, about
7 mA a bump on average, and eight lanes draw about 1.44 W.

The specification's static drop limit is 3% on each rail. The drops of the
levels add, so the plan shares the 3% out as 1% in the tile and 2% in the top:

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - Level
     - Share
     - Measured in "Whole sign-off of both levels"
     - Fed at
   * - tile
     - 1%
     - 0.66%
     - the crossings of the top's M6 straps with the tile's M5 straps, the same
       in every slot
   * - top
     - 2%
     - 1.42%, each tile at its own workload power
     - the M9 bumps, as ideal sources

Both shares are counted from the bumps, so the whole 3% is spent inside the
block and none of it is left for the chip. The chip's own drop up to the bumps
(package, bumps and anything above M9) has to fit the chip's supply budget,
not the block's. The two levels measured 2.08% together, which leaves 0.92% on
this workload as margin rather than as a share that the chip may plan on.

Clocks
------

core_clk comes from the lane's divider in the notch and enters at the notch's
south edge, next to the inner corner. It runs at 903.5 ps in functional use
and bypass and at 5 ns in scan shift. pclk, the APB clock, enters at the west
end of the APB pins on the south edge, runs at 10 ns (5 ns in shift) and is
asynchronous to core_clk. Sign-off timed both with the specification's 27 ps
of setup and 8 ps of hold uncertainty and 5% OCV. The core_clk pin presents
2.44 fF in the SS model.

Inside, core_clk drives a BUFx16f root and a tree of BUFx12f to the hub's
registers and to the twelve tile clock gates. The tree reaches each tile's
clock pin early by the tile's own insertion delay (133.8 ps at SS and 81.2 ps
at FF, run record "Tile, first route at D = 5"), so tile and hub registers are
clocked together. Seen from the pin, every register of the block is clocked
at about the same time, late by the insertion delay below. The port budgets
count from the mean arrival at the port registers, not from the pin, so the
chip's tree must reach the core_clk pin that much earlier than the FFE's and
FEC's registers, as the top's own tree does for each tile.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 25 25

   * - Clock
     - Corner
     - Mean arrival at the registers (ps)
     - min_clock_tree_path (ps)
     - max_clock_tree_path (ps)
   * - core_clk
     - SS
     - 386.6
     - 345.4
     - 422.6
   * - core_clk
     - FF
     - 241.9
     - 215.5
     - 273.6
   * - pclk
     - SS
     - 159.0
     - 129.7
     - 155.0
   * - pclk
     - FF
     - 102.7
     - 83.5
     - 105.3

The mean arrival is the flow's final report of the routed top in
``build/mlsd_top``, with the BUFx2 driver that sign-off assumes. The two
clock-tree arcs are the Liberty models' own (``lib/mlsd_top_ss.lib`` and
``lib/mlsd_top_ff.lib``), for a rising edge at zero input slew, and they are
how the models carry the insertion delay. The top's own tree is balanced
against the tile's model in the same way. Every other arc of the
models is referenced to the clock pin, so it includes the tree. In the SS
model, for example, dec_data[0] switches 605 ps after a core_clk edge at the
pin (at the smallest load), and smp_data[167] must hold for 255 ps after it.

The models and the hand-off constraints differ from sign-off's reading in
three ways that the chip's timing must allow for. The hand-off SDC files count
each port budget from a reference register inside the block, so they apply
around the netlist, not around a model. Around a model the budgets count from
that register's clock arrival, late where it launches and early where it
captures:

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Clock
     - Corner
     - Early arrival (ps)
     - Late arrival (ps)
   * - core_clk
     - SS
     - 358.2
     - 414.9
   * - core_clk
     - FF
     - 225.2
     - 258.6
   * - pclk
     - SS
     - 145.1
     - 171.5
   * - pclk
     - FF
     - 94.4
     - 110.4

The models' setup and hold arcs include the 5% OCV derate, but their
clock-to-output arcs do not, so the chip applies the derate around the model
as the hand-off SDC does. A model also cannot credit the clock path that a
port register shares with the reference register, so the decision outputs
read up to 45 ps worse around the model than in sign-off. These figures come
from the timing model check (``make model-check-handoff``) on the layouts of
the run record "Whole sign-off of both levels".

Sign-off timed every input with a driving cell and every output with a load,
as the table under Port budgets gives, and the clocks and resets with a
BUFx2. The models are written from constraints without the driving cells, because a model counts an input's driving cell into every
arc of its port, the clock's too, and the chip's own drivers would be counted
twice. The chip's timing therefore applies its real drivers and wires at the
block's pins, and the output arcs are tables over the load.

Resets
------

Both resets are asserted asynchronously at their pins and released through a
two-flop synchronizer in their own domain, so the chip needs no timing between
a reset's release and its clock. Each must stay low for at least four cycles
of its own clock with that clock running (Arve-MLSD interface, section
Resets). At power-up each reset must therefore stay low until its own clock
has run that long. Either reset may come alone, or both together in any order.
Inside, each reset pin reaches only its synchronizer in functional use and
bypass, and the release from the synchronizer is timed as an ordinary path of
the domain's clock, so every register of the domain sees it in the same cycle.
The pin's one-cycle bound covers the assertion, and in test mode every
register.

After a core reset the core takes no samples until the APB side has
transferred the levels to it again, so pclk must be running and presetn
released for a lane to come back. dec_valid stays low until then, and
STATUS.CORE_READY tells the software when the lane is back. With scan_mode
high each domain's registers take their reset straight from the pin, so the
tester controls it in the same cycle.

Port budgets
------------

Each budget below is the part of the cycle that the block leaves outside it.
It counts from the mean clock arrival at the block's port registers, and
sign-off holds those registers within 29.0 ps of the mean against its limit of
45.2 ps (5% of the period), in the run "Whole sign-off of both levels". The
slacks are the flow's final timing of the routed top in ``build/mlsd_top``,
on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 14 15 15

   * - Ports
     - Clock
     - Outside the block
     - Driver or load
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - smp_data, smp_valid
     - core_clk
     - 360 ps
     - BUFx4
     - +117.9
     - +21.3
   * - dec_data, dec_valid
     - core_clk
     - 450 ps
     - 4 fF
     - +106.9
     - +74.4
   * - psel, penable, pwrite, paddr, pwdata
     - pclk
     - 4.5 ns
     - BUFx2
     - +4,419.1
     - +61.3
   * - prdata, pready, pslverr
     - pclk
     - 4.5 ns
     - 2 fF
     - +5,150.7
     - +84.2
   * - scan_in, scan_out
     - core_clk or pclk
     - a tenth of the period (0.5 ns in shift)
     - BUFx2, 2 fF
     -
     -

In shift the sample and decision ports keep the budgets above and the APB
ports keep 45% of the 5 ns cycle. The scan ports are timed in shift only (see
Scan).

Scan
----

Scan is full, in 79 chains that never mix clocks, with one scan_in and one
scan_out bit for each chain.

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 28

   * - Chains
     - Flops of
     - Clock
     - Flops a chain
   * - 0 to 71
     - the tiles, tile j holding chains 6j to 6j+5
     - core_clk
     - 404 in five chains and 403 in the sixth
   * - 72 to 77
     - the top's core_clk registers
     - core_clk
     - 387 in five chains and 382 in the sixth
   * - 78
     - the top's pclk registers
     - pclk
     - 401

The chain lengths are the flows' own reports of the stitched chains in
``build/mlsd_tile`` and ``build/mlsd_top`` (the placement logs).

For shift the tester holds scan_en and scan_mode high and runs both clocks at
200 MHz. scan_en opens every tile clock gate, so the tiles shift in bypass
too, and scan_mode takes each domain's reset from its pin. Both are held low
in functional use and bypass. The tester drives and samples the chain ends
within their budgets under Port budgets. Shift met setup at
SS with +1,688.0 ps at the top and +1,815.8 ps in the tile, and the scan shift
simulation through every chain passed on the routed netlists, both in the run
"Whole sign-off of both levels".

Not checked at the block level
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - Antennas
     - The kit has no antenna rules, so sign-off marks the check not
       applicable at both levels.
   * - LVS of devices
     - The kit has no LVS deck. Sign-off traces the GDS's metal and vias to
       the cells' pins and extracts no device.
   * - DRC of the whole die
     - Sign-off's deck runs on a sample of windows (36 of the tile's 70) and
       leaves out the nine rules that the kit's stock blocks also break
       (9,397 markers in the tile), as the specification allows.
   * - Dynamic drop and electromigration
     - The specification limits static drop only, which sign-off checks with
       ideal sources at the bumps.
   * - Glitch power
     - The workload's activity comes from a simulation without cell delays.
   * - Power and drop at SS and FF
     - Sign-off's power check reads the typical corner only.
   * - Crosstalk
     - Sign-off has no crosstalk analysis.
   * - Separate RC corners
     - One set of RC rules serves the slow and the fast corner.
   * - The top's wires in the tile's parasitics
     - The tile is extracted alone. A separate run put the top's M6 and M7
       wires and straps over the most crossed slot into the tile and lost
       2.2 ps of setup and no hold (run record "Tile under the top's M6 and
       M7 wires"). Sign-off's figures do not include them.
   * - Capture with scan_mode high, and test patterns
     - The specification's modes are func, bypass and shift, and the flow
       generates no patterns.
   * - Equivalence of the scan paths
     - Equivalence holds scan_en at 0. The scan shift simulation covers the
       chains instead.
   * - Hand-off views against the layout
     - The top's SS and FF models are timed in a wrapper and compared with
       the routed top at every port group, within 0.5 ps
       (``make model-check-handoff``). The tile's models are checked only for
       their corner, and no check compares the LEF with the layout.

The notes on DRC windows, LVS, glitch power, RC corners and equivalence are
those of the tile's sign-off report in ``build/signoff/mlsd_tile``, on the same layout.

Hand-off
--------

``make handoff`` collects the views of release 1.1 into
``build/handoff_1_1/``, and ``make handoff-1.0`` those of release 1.0 into
``build/handoff_1_0/``. Release 1.1 is the 1.0 top with ECO 1 (run record
"ECO 1"). Its pins, outline, clock tree and placement are those of release
1.0, so the outline, pins, power and clocks on this page hold for both. The
top's GDS, models, netlist and parasitics differ. The timing figures here were
read on release 1.0. In the timing model check of release 1.1 every port
figure moved by under 1 ps, apart from APB setup, which fell by 9.3 ps at SS
and 5.0 ps at FF, out of several nanoseconds. Each folder holds:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``gds/mlsd_top.gds``
     - the routed top, with the tiles and kit cells merged in
   * - ``gds/mlsd_tile.gds``
     - the routed tile
   * - ``lef/mlsd_top.lef``, ``lef/mlsd_tile.lef``
     - abstracts with pin shapes and obstructions
   * - ``lib/mlsd_top_ss.lib``, ``lib/mlsd_top_ff.lib``
     - timing models of the top at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``lib/mlsd_tile_{ss,tt,ff}.lib``
     - timing models of the tile at SS, TT (0.70 V, 25 C) and FF
   * - ``netlist/mlsd_top.v``, ``netlist/mlsd_tile.v``
     - routed netlists, the top's with the tiles as instances and without
       fill
   * - ``spef/mlsd_top_{ss,ff}.spef``, ``spef/mlsd_tile_{ss,ff}.spef``
     - extracted parasitics of each level at SS and FF
   * - ``sdc/mlsd_top_{func,bypass,shift}.sdc``
     - the top's constraints of each mode, written out whole with the port
       budgets resolved to their reference registers, so they read without
       the sign-off command, around the top's netlist
   * - ``slices/slices.tcl``, ``slices/placement.rpt``
     - the tile's bit-slice placement script, which runs on the tile's
       floorplan database, and its report of where each path-metric and
       survivor flop stands on the routed tile
   * - ``MANIFEST``
     - the commit that the views come from and the SHA-256 of every file

For flat analysis of one instance, the tile's parasitics are read under each
of the twelve tile instances of the top's netlist.

58 GBd grade
------------

The 58 GBd grade runs core_clk at 827.5 ps (1.20833 GHz, 48 symbols a cycle
at 58 GBd) and carries 116 Gb/s a lane. It is built from the same RTL and
layout as release 1.1. Its tile is the standard tile with 233 of its cells
swapped in place for their SLVT twins, and its top is release 1.1's routed
top with 64 of its own cells swapped the same way and that tile in the twelve
slots (Arve-MLSD plan, section
58 GBd grade). A chip planned for release 1.1 therefore takes the grade
without change, and everything on this page holds for it apart from what
this section gives. The grade's figures come from its own flow runs, named
with each, unless a sign-off run is named.

These stay as they are in release 1.1:

- The outline, notch, pins, layers and bumps. The top's LEF is the same file
  as release 1.1's, byte for byte.
- The tile's LEF, apart from the SLVT implant layers (SLVTN, SLVTP) that the
  swapped cells add to its obstructions. Its pins and size are the same.
- The GDS outline and every wire of the top. The swapped cells are the kit's
  SLVT cells, which differ from the LVT ones in their implant layers only.
- The clock tree and its insertion delays, so the tables under Clocks hold.
  core_clk runs at 827.5 ps in functional use and bypass and at 5 ns in
  shift, and pclk is unchanged.
- The registers, resets and scan chains. The register bank is release 1.1's,
  so software reads the same values in both grades, CONFIG included.

The decision and sample budgets keep their absolute values, 450 ps and
360 ps outside the block, because the FEC and the FFE do not get faster.
APB keeps 4.5 ns. The block gets the rest of the shorter cycle, which leaves
its paths 76 ps less than in release 1.1. The chip applies the same budgets
at 827.5 ps, and sign-off's window for the port registers around their mean
arrival becomes 41.4 ps (5% of the period). In the mode timing of ``make
grade-58gbd-timing`` on the grade's routed top, setup at SS is +97.7 ps at
the sample inputs and +30.9 ps at the decision outputs, against +117.8 ps and
+106.9 ps for release 1.1 at 903.5 ps (``make top-eco1-timing``). Hold at FF does
not depend on the period and is unchanged.

The timing models are the grade's own: ``lib/mlsd_top_{ss,ff}.lib`` of the
top and ``lib/mlsd_tile_{ss,tt,ff}.lib`` of the tile, written from the
grade's constraints at 827.5 ps with the grade's tile. A Liberty model holds
no clock period. The tile model's port arcs read the same as release 1.1's,
and its minimum period on clk is 812.4 ps at SS and 466.6 ps at FF, against
848.0 ps and 468.6 ps for the standard tile. The chip must therefore time the
grade with the grade's tile model, since the standard tile's would fail a
minimum-period check at 827.5 ps. These tile figures were read from the views
in ``build/mlsd_tile_58gbd`` before the top's ECO and compared with the
standard grade's. The top's models carry the faster sample input and decision
output arcs of the top's swaps.

Release 1.3 hands off the grade's top after ECO 2, which swaps seven
repeaters on the slowest decision output paths to their SLVT twins in place,
with release 1.2's tile (run record "ECO 2 of the 58 GBd grade's top").
Release 1.2's top passed sign-off, but around its models its decision outputs
missed the 450 ps budget by 4.3 ps at SS: sign-off counts the budget from a
reference register inside the block whose clock path shares 34.8 ps of
pessimism with the decision registers', and the FEC's capture registers, on
the chip's tree, get no such credit. Around release 1.3's models the chip
meets every port budget without a clock offset at the FEC. The model check
reads the decision outputs at +11.9 ps of setup at SS and +47.5 ps of hold at
FF, and every port group at or above the 6 ps margin that covers the largest
difference seen between the models, the routed top and flat timing. Release
1.2's top stays buildable (``make handoff-58gbd``) but should not be taken
for a new chip.

The top models' port arcs of core_clk, as the chip reads them, at a clock
edge of zero slew at the pin, the decisions at 4 fF, over every port of each
group (``flow/handoff/port_arcs.py`` on the two releases' models; ps):

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Arc
     - Corner
     - Release 1.2
     - Release 1.3
   * - decisions, clock to output, late
     - SS
     - 559.2 to 665.8 (dec_valid)
     - 559.2 to 650.6 (dec_valid)
   * - decisions, clock to output, early
     - SS
     - 534.8 to 637.9
     - 534.8 to 623.1
   * - decisions, clock to output, late
     - FF
     - 335.9 to 403.6
     - 335.9 to 398.7
   * - decisions, clock to output, early
     - FF
     - 323.9 to 388.8
     - 323.9 to 384.1
   * - samples, setup
     - SS
     - -227.7 to -66.0 (smp_valid)
     - the same
   * - samples, hold
     - SS
     - 218.2 to 310.7 (smp_data[260])
     - the same
   * - samples, setup
     - FF
     - -145.2 to -52.2
     - the same
   * - samples, hold
     - FF
     - 154.9 to 196.1
     - the same

Only the slowest decision outputs' arcs moved: the late arc of dec_valid at
SS is 15.2 ps shorter. The shortest clock-to-output arcs, which set the
chip's hold at the FEC, did not move. The arcs leave out the OCV derate, as
under Clocks, and the reference register's arrivals there hold for release
1.3, since ECO 2 changed no clock path.

``make handoff-58gbd-eco2`` builds release 1.3's hand-off in
``build/handoff_58gbd_eco2/``, and ``make handoff-58gbd`` release 1.2's in
``build/handoff_58gbd/``, each with the same files and ``MANIFEST`` as the
table under Hand-off. Release 1.3's differs from release 1.2's only in the
top's GDS, Liberty, netlist and parasitics, where the seven swapped cells
show; its top LEF is the same file. Against release 1.1's hand-off these
files differ in both:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - In the 58 GBd grade
   * - ``gds/mlsd_top.gds``, ``gds/mlsd_tile.gds``
     - the same outline and shapes, with SLVT cells in the tiles
   * - ``lef/mlsd_tile.lef``
     - the SLVT implant layers added to the obstructions
   * - ``lib/mlsd_top_{ss,ff}.lib``, ``lib/mlsd_tile_{ss,tt,ff}.lib``
     - written at 827.5 ps with the grade's tile, with the tile's shorter
       minimum period and the top's faster port arcs
   * - ``netlist/mlsd_top.v``, ``netlist/mlsd_tile.v``
     - the SLVT masters of the swapped cells, and nothing else
   * - ``sdc/mlsd_top_{func,bypass,shift}.sdc``
     - core_clk at 827.5 ps in func and bypass

The top's LEF is release 1.1's file, and both levels' parasitics are
extracted from the same wires.

The grade's top sign-off run puts the block at 192.4 mW on the workload at
827.5 ps (14.94 mW a tile), against 179.9 mW for release 1.1, with a static
drop of 1.52% at the top and 0.72% in a tile (run record "58 GBd grade").

Release 1.4
-----------

Release 1.4 brings ECO 3 to the top of each grade, on release 1.1's top for
the standard grade and on release 1.3's for the 58 GBd grade (run record
"ECO 3"). It holds PRDATA, PREADY and PSLVERR low from the moment presetn
falls, as the interface specification's section Resets says. In releases
1.0 to 1.3 the three outputs follow their registers until the first pclk
edge in the reset, so an access whose completing edge is that edge completes
in the reset, and a write is then lost. A chip whose APB master can hold an
access across presetn, or whose bus reset is not the block's presetn, should
take release 1.4.

The change is an AND gate after each output's last buffer, driven by the
APB reset select, 35 cells beside the APB pins with no other cell, pin, clock
path or wire outside their 70 nets changed. The outline, pins, LEF, power and
clocks on this page hold unchanged, and so do the sample and decision arcs.
The APB outputs' clock-to-output arcs take the gate's delay. presetn now
reaches the three outputs without a clock, at most 553.8 ps after it falls at
SS in functional use and 479.2 ps in test mode (``make eco3-reset-outputs``).
The timing models hold no arc from presetn, which is asynchronous, so the chip
times nothing from it to the APB outputs.

``make handoff-1.4`` builds the standard grade's hand-off in
``build/handoff_1_4/`` and ``make handoff-58gbd-1.4`` the 58 GBd grade's in
``build/handoff_58gbd_1_4/``, each with the files and ``MANIFEST`` of the
table under Hand-off. Each differs from the release it starts from (1.1 and
1.3) only in the top's GDS, Liberty, netlist and parasitics, and its top LEF
is that release's file.
