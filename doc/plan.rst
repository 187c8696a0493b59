Arve-MLSD plan
==============

Arve-MLSD is the maximum-likelihood sequence detector of one 53.125 GBd PAM4
line receive lane. Every core cycle it takes 48 equalized samples from the FFE
and returns 48 Gray-coded decisions, 106.25 Gb/s at 1.10677 GHz. The residual
ISI after the FFE is one post-cursor tap, so the trellis has four states and
the state is the previous symbol. The chip carries eight instances. The block
is hardened on ASAP7 as twelve identical tiles under a top, with no macros and
about 330,000 placed cells. The ports, formats and register behaviour are
specified in ``interface.rst``. This page explains how the detector is built
and derives its sizes and margins.

Detection scheme
----------------

The 48 samples of one cycle form a block, and tile j decides symbols 4j to
4j+3. A tile sees its four samples and D more on each side, where D is the
warm-up depth. Two ACS arrays run over the window, a forward one from the
left edge through the first two owned symbols and a backward one from the
right edge through the last two, both starting from zero metrics. A merge
adds the two metrics of each state at the boundary between the second and
third owned symbols, takes the best state and reads the four decisions from
the survivors next to the boundary. Register exchange is kept only where it
yields owned symbols (the last forward step and the last two backward steps).
A tile therefore holds 2(D+2) ACS steps, 12 at D = 4.

The windows are cut from one extended sequence, which is the last D lanes of
the previous block, the current block and the first D lanes of the next block.
The distributor holds the block before in its history register and keeps the
last D lanes of the one before that in a tail register, so every window exists
at one edge.

Modulo metrics
~~~~~~~~~~~~~~

Path metrics are 9 bits modulo 512 and compared by the sign of their
difference. After any step the four metrics lie within one branch metric (63)
of their minimum, because every state can be reached from the best one. The
candidates of one compare therefore spread by at most 126, and so do the merge
sums, both below the 256 that the modulo compare can order. Nothing is
normalized.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Cycle (D = 4)
     - Unit
     - Registers at the end of the cycle
   * - 1
     - distributor
     - input register, at the hub's west side
   * - 2
     - distributor
     - history and tail registers
   * - 3
     - top wiring
     - tile window registers, after the bus has crossed the die
   * - 4
     - tile
     - branch metrics of ACS step 1
   * - 5 to 10
     - tile
     - path metrics and survivors, one step a cycle in both arrays
   * - 11
     - tile
     - merge decisions and margin
   * - 12
     - assembler, tile
     - output register at the hub's east side, low-margin flags
   * - 13
     - register bank
     - low-margin counters

Step k takes its sample through k-1 delay registers and registers its 16
branch metrics one cycle ahead of its ACS, so the ACS cycle holds only the
compares, the select and the survivor fan-out. Each compare takes bit 8 of
PM(a) + BM(a) - PM(b) - BM(b) from a carry-save stage, which avoids forming
the sums before comparing them. The low-margin test is registered one cycle
after the decisions because it only feeds the counters.

The latency is D + 8 cycles, 12 at D = 4 against the bound of 13, and 13 at
the built depth of 5 against 14. The spare cycle is held in reserve for the
transport or the decision hop, and has not been spent: on the routed top the
transport has about 160 ps of slack and the decision hop about 340 ps.

Sizes
-----

Flops of a tile at D = 4 (the planned depth):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Flops
     - Derivation
   * - window register
     - 84
     - 12 samples of 7 bits
   * - sample delay registers
     - 210
     - 7 x (0 + 1 + ... + 5) in each array
   * - level and threshold registers
     - 135
     - 128 level bits and 7 threshold bits
   * - branch metrics
     - 1,152
     - 12 steps x 16 x 6
   * - path metrics
     - 432
     - 12 steps x 4 x 9
   * - survivors
     - 32
     - 8 forward, 8 and 16 backward
   * - merge
     - 16
     - 8 decisions, 7 margin bits and the flag
   * - total
     - 2,061
     -

With six chains a tile chain holds about 350 flops at D = 4 and about 470 at
D = 6, both within the 500-flop limit, so the tile's scan ports do not change
with D.

Trial synthesis at SS with LVT cells gave 20,241 tile cells at D = 4, 24,065
at D = 5 and 27,581 at D = 6, against the estimate of 26,000 at D = 4. The
top's own logic came to 8,769 cells, and about 20,000 once placed with its
channel repeaters. Twelve tiles and the top therefore come to roughly 290,000
placed cells at D = 4 and 335,000 at D = 5, so the block is built at D = 5,
the depth nearest the planned 330,000. At D = 5 the latency is 13 cycles
against a bound of 14, tiles 1 and 10 reach across the block edge as well as
tiles 0 and 11, and a tile holds 2,423 flops in six chains of about 404. The
routed figures are 26,289 placed cells a tile and 20,217 in the top (the run
records give the details).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - func, bypass
     - shift
   * - core_clk
     - core_clk
     - 903.5 ps
     - 5 ns
   * - pclk
     - pclk
     - 10 ns, asynchronous
     - 5 ns

The core clock enters at the notch's inner corner. The top's tree feeds the
hub's registers and twelve clock gates, one beside each tile's clock pin. A
gate's enable is low in bypass, and scan_en opens it. The tree delivers the
tile clock pins early by the tile's own insertion delay, so tile and hub
registers are clocked together. The input and output registers each sit on
one balanced branch, because their ports are timed from the mean arrival at
those registers.

All crossings are in the register bank. The levels and thresholds are held in
pclk-domain transfer registers and taken into the core by a four-phase
request and acknowledge. The counters come back the same way through a
core-side hold register. The bypass control and the status bits are
synchronized levels.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - core cycle
     - 903.5 ps less 27 ps setup uncertainty and a 5% derate on cells and
       nets, about 833 ps of nominal path delay
   * - ACS step
     - carry-save compares, select and survivor fan-out, about 680 ps of LVT
       logic at SS
   * - transport
     - hub to the farthest tile corner, about 280 um routed, one cycle
   * - decision hop
     - merge column of tiles 0 and 9 to the output register, about 260 um,
       one cycle
   * - sample input
     - 360 ps of the cycle is outside, which leaves about 470 ps from the pin
       to the input register
   * - decision output
     - 450 ps outside, which leaves about 380 ps from the output register to
       the pin
   * - APB
     - 4.5 ns in and out of a 10 ns cycle

Floorplan
---------

The outline is a rectangle of 3 x 5 slots with the north-east 1 x 2 slots cut
away for the lane's CDR and clock divider. Twelve slots hold tiles and the
thirteenth, next to the notch's inner corner, holds the top's own logic (the
hub). Channels are 10 um wide against the limit of 12 um.

::

            col 0      col 1      col 2
   row 4  | tile 0  | tile 1  |  CDR notch
   row 3  | tile 2  | tile 3  |
   row 2  | tile 4  |   hub   | tile 5   -> dec pins
   row 1  | tile 6  | tile 7  | tile 8
   row 0  | tile 9  | tile 10 | tile 11

The samples enter on the west edge at row 2 and the decisions leave on the
east edge at row 2. APB and scan use the south edge, and core_clk and
core_rst_n enter on the notch's south edge at its inner corner. The hub sits
at the centroid of the L, so the sample, level and clock nets radiate from
one place and the farthest tiles (0, 9 and 11) are one column and two rows
away.

Inside a tile the x axis follows the window. Forward steps fill the left half
in step order, backward steps the right half in reverse order, and the merge
is in the centre. Each step's path-metric and survivor flops form a
bit-sliced column, bit-major, placed by script, with the metric and compare
logic placed around them. All signal pins are on the tile's north edge, and
the sample pins stand above the column that first uses them. Tiles in rows 3
and 4 are mirrored about the x axis so that their pins face the hub's row.

Tiles route on M1 to M5. The top routes up to M7, so its buses fly over the
tiles on M6 and M7, with repeaters and clock gates in the channels. M8 and M9
carry only power.

Power
-----

The tile grid is M1 and M2 rails with M5 straps, which are the tile's supply
pins. The top adds M6 straps at most 16 um apart and M7 straps at most 25 um
apart over the tiles, then M8 and M9 straps fed by bump pads on M9 at a 50 um
pitch for each rail. The M7 straps stand every 12 um for each rail, closer
than they need to, because they feed the M6 runs under the hub's dense logic.
That takes about 9% of the M7 tracks over the tiles rather than the 5% first
estimated, and the buses still route without overflow. The static drop limit
of 3% is shared out as 1% inside the tile and 2% in the top. The tile's own check is fed where the top's M6
straps cross its M5 straps, so the run along M5 counts in the tile's share.
The M6 straps stand at the same offsets in every tile slot, symmetric about
the tile's mid-height, so that a mirrored tile sees the same feed points and
every slot matches the tile's own check. VSS has a strap at mid-height and VDD
a pair 1.08 um either side of it, because the top's drop analysis draws each
tile's current from the middle of its M5 straps. Fed only 7.4 um away, that
M5 run alone cost VDD 16 mV, and the top dropped 3.3% with 14 mW a tile. With
the pair it dropped 1.4% on each rail. The west margin, where the sample input
buffers stand, has a VDD M7 strap of its own, since the first one of the
regular set lies over tile column 0.

58 GBd grade
------------

The 58 GBd grade is the same lane run faster. At 58 GBd and 48 symbols a
cycle, core_clk runs at 1.20833 GHz, a period of 827.586 ps, which we round
down to 827.5 ps. That is 76 ps shorter than the standard grade's 903.5 ps,
and a lane carries 116 Gb/s. Every other target is the one that the
requirements give, including the uncertainties, the corners and OCV, APB,
scan shift at 200 MHz, the Vt, drop, utilization and channel limits, the
slices and the latency bound. Latency is counted in cycles, so the built
depth of 5 still gives 13 cycles, which is 10.76 ns rather than 11.75 ns.

The grade is a drop-in for the standard one. The tile keeps its outline, pins
and clock tree, and its abstract gains only the SLVT implant layers, so
release 1.1's routed top takes the grade's tile in every slot as it stands.
The standard grade (903.5 ps, releases 1.0 and 1.1) stays as released and
still builds.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Standard grade
     - 58 GBd grade
   * - RTL and testbench
     - ``rtl/`` and ``tb/``, with ECO 1's patch at release 1.1
     - the same as release 1.1
   * - Tile floorplan, placement, routing and pins
     - the routed standard tile
     - the same, with no cell moved and no wire routed again
   * - Tile clock tree
     - insertion 133.8 ps at SS and 81.2 ps at FF
     - the same tree and insertion
   * - Tile cells
     - 26,289, all LVT
     - 26,289, of which 233 are SLVT
   * - Tile abstract
     - LEF of the routed tile
     - the same, plus the SLVT implant layers in the obstructions
   * - Top layout
     - the routed top of release 1.0, and of release 1.1 after ECO 1
     - release 1.1's, with 64 cells swapped to SLVT in place and the grade's
       tile in the slots
   * - Constraints
     - ``mlsd_tile.sdc``, ``mlsd_top.sdc`` and one file a mode
     - the ``_58gbd`` files, which are the released ones with only the
       functional period changed
   * - Timing views and sign-off configurations
     - at 903.5 ps
     - their own, at 827.5 ps

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - func, bypass
     - shift
   * - core_clk
     - core_clk
     - 827.5 ps
     - 5 ns
   * - pclk
     - pclk
     - 10 ns, asynchronous
     - 5 ns

After the 27 ps setup uncertainty and the 5% derate, the core cycle leaves
about 762 ps of nominal path delay, against about 833 ps in the standard
grade. The window that sign-off allows the port registers around their mean
arrival is 5% of the period, which becomes 41.4 ps. The unchanged tree holds
them within 29.0 ps (run record "Whole sign-off of both levels").

At each of the tile's boundaries the top keeps 60% of the period for its
register's clock-to-output and the wire across the die, and the tile keeps
40% for its port registers and the logic next to them. Both shares are
fractions of the period, so both shrink with it:

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Share of a tile boundary
     - Period
     - 903.5 ps
     - 827.5 ps
   * - top, outside the tile (window, level, threshold and scan inputs,
       decision, flag and scan outputs)
     - 60%
     - 542.1 ps
     - 496.5 ps
   * - tile, inside
     - 40%
     - 361.4 ps
     - 331.0 ps

The top's sample and decision budgets are absolute instead, because the FFE
and the FEC do not get faster. They take a larger part of the shorter cycle,
and every path inside the top loses the whole 76 ps. APB keeps 4.5 ns of its
10 ns cycle in both grades.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Ports
     - Outside
     - of 903.5 ps
     - of 827.5 ps
     - Left inside at 827.5 ps
   * - smp_data, smp_valid
     - 360 ps
     - 39.8%
     - 43.5%
     - 467.5 ps, from the pin to the input register
   * - dec_data, dec_valid
     - 450 ps
     - 49.8%
     - 54.4%
     - 377.5 ps, from the output register to the pin

We timed the routed ECO 1 top at both periods, at 903.5 ps by ``make
top-eco1-timing`` and at 827.5 ps by ``make grade-58gbd-timing`` (the
``before`` logs), and every path group below lost exactly 76 ps. Hold at FF
is +14.7 ps at both periods. Every group still passes there, but with the
tiles' shapes under the top's wires a decision output read -4.5 ps in flat
timing, because the budgets' reference register then lies in a tile whose
clock path shares less of the decision registers' clock path. The top
therefore gets a small timing ECO of its own, described below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS, func
     - 903.5 ps
     - 827.5 ps
   * - sample inputs
     - +117.8 ps
     - +41.8 ps
   * - decision outputs
     - +106.9 ps
     - +30.9 ps
   * - transport of the windows
     - +154.3 ps
     - +78.3 ps
   * - transport of the levels
     - +128.9 ps
     - +52.9 ps
   * - decision hop
     - +362.1 ps
     - +286.1 ps
   * - tile clock gates
     - +162.3 ps
     - +86.3 ps

Tile timing ECO
~~~~~~~~~~~~~~~

The routed standard tile misses 827.5 ps at SS by 20.5 ps, on 62 endpoints.
The tile is therefore closed by a timing ECO on its routed database rather
than a new layout. The ECO swaps LVT cells on the setup-critical paths to
their SLVT twins, which have the same footprint and pins, so no cell moves and
no wire is routed again. Each pass takes every endpoint below 15 ps and swaps
every LVT cell on its worst path. We aim at 15 ps rather than zero because
flat timing reads a tile's paths a few ps worse than the tile alone. A
recovery step then returns each swapped cell to LVT, those with the most slack
first, unless that takes the worst slack below the target. Hold is guarded as
well, since the faster cells also speed up short paths. A swapped cell on an
FF hold path below 10 ps goes back to LVT. The only such path is the standard
tile's own thinnest one (+9.7 ps), and it holds no swapped cell.

The figures come from the tile ECO stage, ``make grade-58gbd-tile``, in the
stage's own timing on extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tile at 827.5 ps
     - Standard tile
     - After the ECO
   * - Setup at SS
     - -20.5 ps (total -383.3 ps, 62 endpoints)
     - +15.1 ps
   * - Hold at FF
     - +9.7 ps
     - +9.7 ps
   * - SLVT cells
     - 0
     - 233 (0.89%)
   * - Clock insertion, SS and FF
     - 133.8 and 81.2 ps
     - 133.8 and 81.2 ps

The two passes swapped 1,718 and then 60 cells, and the recovery returned
1,545 of those 1,778 to LVT. The stage fails if the tile's clock insertion
differs from the standard tile's, and the grade's views fail if its abstract
differs in anything beyond the SLVT implant layers.

Top timing ECO
~~~~~~~~~~~~~~

The top's ECO works like the tile's, on the routed ECO 1 top with the grade's
tile views. It takes the sample input and decision output paths to 70 ps at
SS and every other core_clk path to 30 ps, which leaves room for the 36 ps by
which the decision outputs' reference moves between the top alone and flat
timing. The stage reads its constraints ahead of the parasitics, so its own
port figures count from another reference register than sign-off's. The
figures below come from the mode timing of ``make grade-58gbd-timing``, which
reads the parasitics first, as sign-off does:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top at 827.5 ps, setup at SS
     - ECO 1 top
     - After the ECO
   * - sample inputs
     - +41.8 ps
     - +97.7 ps
   * - decision outputs
     - +30.9 ps
     - +30.9 ps
   * - worst of the top (a register bank counter)
     - +14.5 ps
     - +30.2 ps
   * - Hold at FF
     - +14.7 ps
     - +14.7 ps
   * - SLVT cells
     - 0
     - 64 (0.31%)

One pass swapped 270 cells and the recovery returned 206. No cell moved and
no wire changed, and the top's clock tree is untouched.

Decision outputs around the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip times the decision outputs around the top's timing models, where
the clock path that the decision registers share with the budgets' reference
register earns no credit. There release 1.2's top misses the 450 ps budget by
4.3 ps at SS, while sign-off, which credits 34.8 ps of shared pessimism,
passes it. ECO 2 closes that inside the block, and the output registers'
place comes from the two checks that bound an output path without the
credit. With the clock arrivals of release 1.2's routed top (the reference
register early at 358.2 ps at SS and late at 258.7 ps at FF; dec_valid's
register late at 442.8 ps at SS; dec_data[14]'s, the earliest, early at
227.0 ps at FF) and a margin m, the path from a register's clock pin to its
pin must take:

- at most 827.5 - 27 - 450 + 358.2 - 442.8 - m = 265.9 - m ps at SS, so that
  setup holds;
- at least 258.7 + 8 - 227.0 + m = 39.7 + m ps at FF, so that hold holds.

The margin is 6 ps, the next whole picosecond above the largest difference
seen between the model check, the routed top and flat timing (run record
"ECO 2 of the 58 GBd grade's top"). At their pins the registers' paths would
be clock-to-output, an inverter and a short wire, about 39.6 ps at FF, which
misses the hold bound. Where the plan puts them, at the hub's east side, the
slowest path (dec_valid's, from a register 60 um inside the hub) took
269.9 ps at SS, which missed the setup bound. The registers therefore stay
where they are, and the repeaters of the slowest outputs take SLVT cells:
ECO 2 aims at 2m, so that each reading stays at or above m, and takes
dec_valid's path to 253.8 ps with seven swaps. The shortest path, which
binds hold, keeps its 87.3 ps at FF. The floorplan check holds the output
register there: every flop in the hub or its channels, east of every input
register flop, and half of them within 10 um of the hub's east edge (the
median is 0.8 um east of it).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Decision outputs, without the credit
     - Release 1.2
     - ECO 2
   * - Setup at SS, routed top
     - -4.0 ps
     - +12.1 ps
   * - Setup at SS, around the models
     - -4.3 ps
     - +11.9 ps
   * - Setup at SS, flat, least with the tiles' shapes
     - -9.0 ps
     - +7.1 ps
   * - Hold at FF, around the models
     - +47.5 ps
     - +47.5 ps
   * - SLVT cells of the top
     - 64
     - 71

SLVT budget
~~~~~~~~~~~

The requirements allow SLVT on at most 32% of the cells, per tile and over
the whole block. That is 8,412 cells of a tile and 107,581 of the whole
block. The grade needs a small fraction of it, because the standard tile
misses the shorter period on few endpoints and by only 2.5% of the cycle.
The counts below are the project's Vt check (``tests/flow/check_vt.py``) on
the grade's routed tile and top, apart from the count before recovery, which
is the tile ECO stage's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 16 24

   * - Cells
     - Count
     - SLVT
     - Share
   * - tile after the ECO
     - 26,289
     - 233
     - 0.89%
   * - tile after the two passes, before recovery
     - 26,289
     - 1,778
     - 6.76%
   * - top's own cells
     - 20,724
     - 64
     - 0.31%
   * - whole block, top and twelve tiles
     - 336,192
     - 2,860
     - 0.85%

The top's own share is below the tile's, so the share over the whole block is
too, and the tile's limit is the one that binds. Twelve tiles at
the full 32% would come to 30.0% overall. The limit leaves room for about 36
times the swaps that the ECO kept, and even the swaps before recovery would
fit it almost five times over.
