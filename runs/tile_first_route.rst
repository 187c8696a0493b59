Tile, first route at D = 5
==========================

``make tile`` from the committed sources took the tile from synthesis to GDS
and its timing views in about 35 s on 8 threads. The outline is now derived
from the synthesized area for 68% final utilization (93.15 x 61.29 um die).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Note
   * - placement
     - +5.8
     - n/a
     - slices fixed before global placement
   * - clock tree
     - +54.3
     - +10.1
     - BUFx12f tree under a BUFx16f root, 15 ps skew bound
   * - global route
     - +42.6
     - +7.4
     - no overflow
   * - routed, extracted
     - +55.5
     - +9.7
     - no router violation, 67.9% utilization

The insertion delay is 133.8 ps at SS and 81.2 ps at FF. The top's clock tree
delivers each tile's clock pin early by that amount. The worst routed path is
an ACS step (backward step 4 to step 5), which the tile's final timing report
shows at about 880 ps of arrival with the 146 ps clock latency included.

Nothing failed in this run. The M6 feed offsets were refitted to the new height
(straps at the same offsets in every slot, symmetric about mid-height) in the
same change.
