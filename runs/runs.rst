Runs
====

Every flow run that decided something, newest last. Slack is at the SS corner
for setup and the FF corner for hold, with 5% OCV and the specification's
uncertainty, in ps. "flow" figures are the flow's own reports, "sign-off" ones
come from the ``signoff`` command. Area is standard-cell area in um2.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 8 8 9 7 10 11

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis D = 4
     - tile
     - placement
     - +76.9 (flow)
     - 0
     - n/a
     - n/a
     - n/a
     - 3,103
     - `trial_synthesis`_
   * - trial synthesis D = 5
     - tile
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,664
     - `trial_synthesis`_
   * - trial synthesis D = 6
     - tile
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,252
     - `trial_synthesis`_
   * - first route D = 5
     - tile
     - routed, GDS
     - +55.5 (flow)
     - 0
     - +9.7
     - 0
     - 0
     - 3,740
     - `tile_first_route`_
   * - first sign-off
     - tile
     - whole run
     - +62.1 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 3,740
     - `tile_first_signoff`_
   * - first placement
     - top
     - placement
     - -967.9 (flow)
     - -3,231
     - +38
     - n/a
     - n/a
     - n/a
     - `top_first_route`_
   * - first route
     - top
     - routed, GDS
     - +155.6 (flow)
     - 0
     - +10.4
     - 0
     - 0
     - 2,629
     - `top_first_route`_
   * - timing and layout
     - top
     - sign-off, timing and layout groups
     - +170.7 (sign-off)
     - 0
     - +10.0
     - 0
     - 0
     - 2,629
     - `top_first_route`_

   * - whole sign-off
     - tile
     - whole run, PASS
     - +62.1 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 3,740
     - `whole_signoff`_
   * - whole sign-off
     - top
     - whole run, PASS
     - +96.5 (sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - 2,661
     - `whole_signoff`_
   * - outline goals
     - tile
     - whole run, PASS
     - +62.1 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 3,740
     - `closure_at_freeze`_
   * - outline goals
     - top
     - whole run, PASS
     - +96.5 (sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - 2,661
     - `closure_at_freeze`_
   * - flat, func, bypass, shift
     - both
     - timing script, PASS
     - +55.5 (script)
     - 0
     - +9.7
     - n/a
     - n/a
     - n/a
     - `closure_at_freeze`_
   * - tile under top wires
     - tile
     - timing script, PASS
     - +53.3 (script)
     - 0
     - +9.8
     - n/a
     - n/a
     - n/a
     - `tile_under_top_wires`_
   * - release 1.0
     - tile
     - release run, PASS
     - +62.1 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 3,740
     - `release_1_0`_
   * - release 1.0
     - top
     - release run, PASS
     - +96.5 (sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - 2,661
     - `release_1_0`_
   * - ECO 1 stage
     - top
     - incremental route, 20 nets
     - +90.5 (flow)
     - 0
     - +14.7 (flow)
     - 0
     - 0
     - 2,662
     - `eco1`_
   * - ECO 1 whole run beside the 1.0 top
     - top
     - killed at 750 s, out of memory
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,662
     - `eco1`_
   * - ECO 1 whole run
     - top
     - whole run, PASS
     - +96.4 (sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - 2,662
     - `eco1`_
   * - release 1.1, clean clone
     - tile
     - release run, PASS
     - +62.1 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 3,740
     - `release_1_1`_
   * - release 1.1, clean clone
     - top 1.0
     - release run, PASS
     - +96.5 (sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - 2,661
     - `release_1_1`_
   * - release 1.1, clean clone
     - ECO 1 top
     - release run, PASS
     - +96.4 (sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - 2,662
     - `release_1_1`_
   * - 58 GBd tile ECO stage
     - tile
     - 233 swaps in place, no route
     - +15.1 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0
     - 3,740
     - `grade_58gbd`_
   * - 58 GBd tile whole run
     - tile
     - whole run, exceptions FAIL
     - +20.2 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 3,740
     - `grade_58gbd`_
   * - 58 GBd tile whole run and release run
     - tile
     - whole run, PASS (twice)
     - +20.2 (sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - 3,740
     - `grade_58gbd`_
   * - 58 GBd top, ECO 1 top copied
     - top
     - whole run, frozen ERROR
     - +14.1 (flow)
     - 0
     - +14.7 (flow)
     - 0
     - 0
     - 2,662
     - `grade_58gbd`_
   * - 58 GBd top ECO stage
     - top
     - 64 swaps in place, no route
     - +30.2 (flow)
     - 0
     - +14.7 (flow)
     - 0
     - 0
     - 2,662
     - `grade_58gbd`_
   * - 58 GBd top whole run and release run
     - top
     - whole run, PASS (twice)
     - +35.7 (sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - 2,662
     - `grade_58gbd`_
   * - ACS compare bench, mutant checks of five levels
     - all
     - bench, coverage, mutants, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `acs_compare_bench`_
   * - ``make signoff`` on a clean clone, release bars
     - all
     - whole runs, PASS at all five levels
     - +62.1 (tile, sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - n/a
     - `acs_compare_bench`_
   * - 58 GBd top ECO 2 stage
     - top
     - 7 swaps in place, no route
     - +30.2 (flow)
     - 0
     - +14.7 (flow)
     - 0
     - 0
     - 2,662
     - `grade_58gbd_eco2`_
   * - 58 GBd top ECO 2 whole run and release run
     - top
     - whole run, PASS (twice)
     - +35.7 (sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - 2,662
     - `grade_58gbd_eco2`_
   * - ``make signoff`` on a clean clone, release bars
     - all
     - whole runs, PASS at all six levels, and the checks
     - +62.1 (tile, sign-off)
     - 0
     - +9.8
     - 0
     - 0
     - n/a
     - `grade_58gbd_eco2`_
   * - ``make signoff-58gbd signoff-58gbd-eco2`` on a clean clone, release bars
     - tile, tops
     - whole runs, PASS at three levels, and the checks
     - +35.7 (top, sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - n/a
     - `grade_58gbd_eco2`_

   * - ECO 3 stage, standard and 58 GBd tops
     - top
     - 35 cells placed, 70 nets routed again
     - +90.5 and +30.2 (flow)
     - 0
     - +14.7 (flow)
     - 0
     - 0
     - 2,665
     - `eco3`_
   * - ECO 3 first whole runs, both tops
     - top
     - whole run, FAIL on goals (71 nets rerouted of 70), the standard top
       also on levels (no tile run on the machine)
     - +96.4 and +35.7 (sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - 2,665
     - `eco3`_
   * - ECO 3 whole run (standard) and release runs (both tops)
     - top
     - whole run, PASS (30), and release runs, PASS (31 each)
     - +96.4 and +35.7 (sign-off)
     - 0
     - +14.0
     - 0
     - 0
     - 2,665
     - `eco3`_

The RTL was frozen at commit ``ed2d140``, after the reset selects were built
from kit cells to close the top's reset crossing. The whole runs above are on
that RTL, and ``signoff.csv`` holds their recorded figures.

.. _trial_synthesis: trial_synthesis.rst
.. _tile_first_route: tile_first_route.rst
.. _tile_first_signoff: tile_first_signoff.rst
.. _top_first_route: top_first_route.rst
.. _whole_signoff: whole_signoff.rst
.. _closure_at_freeze: closure_at_freeze.rst
.. _tile_under_top_wires: tile_under_top_wires.rst
.. _release_1_0: release_1_0.rst
.. _eco1: eco1.rst
.. _release_1_1: release_1_1.rst
.. _grade_58gbd: grade_58gbd.rst
.. _acs_compare_bench: acs_compare_bench.rst
.. _grade_58gbd_eco2: grade_58gbd_eco2.rst
.. _eco3: eco3.rst
