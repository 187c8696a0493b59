Trial synthesis and the choice of warm-up depth
===============================================

The tile was synthesized at SS with LVT cells at D = 4, 5 and 6 and placed in
the outline sized for D = 4 (85.4 x 55.9 um of core). The top's own logic was
synthesized with the tile as a black box. Commands: ``make tile-place`` at
D = 4, and the same stages on copies of the tile RTL with the depth changed.

.. list-table::
   :header-rows: 1

   * - D
     - Tile cells after synthesis
     - Registers
     - Cell area (um2)
     - Placed utilization in the D = 4 outline
   * - 4
     - 20,241
     - 2,061
     - 2,835
     - 65.0%
   * - 5
     - 24,065
     - 2,423
     - 3,354
     - 76.7%
   * - 6
     - 27,581
     - 2,799
     - 3,908
     - 89.1%

A placed tile carries about 9% more cells than its netlist (repair buffers,
the clock tree, hold buffers and tie cells; taps and fill not counted). The
top's own logic came to 8,769 cells after synthesis and about 20,000 placed,
because the buses to the tiles need repeaters in the channels. So twelve tiles
and the top give roughly 290,000 placed cells at D = 4, 335,000 at D = 5 and
380,000 at D = 6. D = 5 comes nearest the planned 330,000, so the RTL is built
at D = 5 (``rtl/mlsd_config_pkg.sv``). The latency becomes 13 cycles, which is
within the bound of 14 that the specification gives for D = 5.

After routing at D = 5 the figures were 26,289 placed cells a tile and 20,217
in the top, 335,685 in all (sign-off ``placement`` figures of the tile's whole
run and the top's timing and layout run).

The first tile placement at D = 4 met timing with +76.9 ps. Its worst path ran
from forward step 6's path metric to the merge's margin register (771 ps
against 848 ps required). The worst ACS paths had about 82 ps of slack, so the
carry-save compare of the plan (review R9) leaves room. About 70 ps of each ACS
path is an inverter behind the flop's QN, because ASAP7's scan flops have only
an inverted output and synthesis keeps register polarity.
