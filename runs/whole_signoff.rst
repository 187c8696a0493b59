Whole sign-off of both levels
=============================

``signoff run signoff/mlsd_tile.toml -j 12`` and then ``signoff run
signoff/mlsd_top.toml -j 12 --record`` on the layouts of commit ``2e3ad3a``
(RTL as of ``ed2d140``). Both ended in SIGNOFF PASS, the top in func, bypass
and shift at SS, TT and FF, with the levels check reading the tile's passing
run on the same GDS and RTL. ``runs/signoff.csv`` holds the recorded figures.

::

    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mlsd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Tile
     - Top
     - Limit
   * - Setup at SS (ps)
     - +62.1
     - +96.5
     - >= 0
   * - Hold at FF (ps)
     - +9.8
     - +14.0
     - >= 0
   * - Setup in shift at SS (ps)
     - +1,815.8
     - +1,688.0
     - >= 0
   * - Port register skew (ps)
     - 3.6
     - 29.0
     - 45.2
   * - Workload power (mW)
     - 13.97
     - 179.9, tiles 167.7 of it
     -
   * - Static drop
     - 0.66%
     - 1.42%
     - 1% tile, 2% top
   * - Utilization
     - 67.9%
     - 64.2% of the core
     - 68% tile
   * - Placed cells
     - 26,289
     - 20,718 (297,217 logic cells in all levels)
     -
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 90%
   * - Mutants, all and control
     - 100%, 100%
     - 93.3%, 90.0%
     - 85%, 70%
   * - DRC, LVS
     - pass
     - pass
     - no class beyond a stock block's

Three faults stood between the first whole runs of this session and these.

The top failed hold at the sample inputs by 10 ps at FF (``smp_data[167]`` to
``u_distributor.input_block[167]``), where the flow read +6.9 ps. The port
budgets count from the register whose clock arrives nearest the mean, and the
constraints pick it as they are read. The flow read them before any wire
parasitics, so it timed the inputs against a register 14 ps later than the
one sign-off picked. The top now reads the constraints again on the tree's
estimates, on the global routes and on the extracted wires, and the ECO mends
hold below 10 ps to a 15 ps margin (598 hold buffers):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hold at FF, top
     - Before
     - After
   * - Flow, after the ECO
     - +6.9 ps
     - +14.7 ps
   * - Sign-off
     - -10.4 ps, 9 endpoints
     - +14.0 ps

With each tile at its own 13.97 mW, the top's drop analysis read 3.3% on VDD.
It draws a tile's current from the middle of its 0.12 um M5 straps, and the
nearest VDD M6 strap stood 7.4 um away, which cost 16 mV along M5. The west
margin, where the sample input buffers stand, was fed along 8 um of M6 from
the first VDD M7 strap over tile column 0, and dropped 2.1%. A VDD M6 pair now
stands 1.08 um either side of each tile's mid-height (the tile's check is fed
there too, 187 points), and the west margin has a VDD M7 strap. A trial at
14 mW a tile then read 1.39% on VDD and 1.42% on VSS, and the recorded run
1.42%.

The tile's bench named only the workload, so its own mutant check caught 17
of 30 (56.7%). With every run of the top's bench it caught all 30.

Unchecked here: flat timing and the scan shift are the project's scripts
(``make signoff-scripts``), which passed on the same layouts with +55.5 ps
of setup at SS and +9.7 ps of hold at FF across the hierarchy. The thinnest
margin is that hold inside the tile, +9.7 ps flat.

``make signoff`` was then run on a clean clone of commit ``a352d85`` with
``SIGNOFF_JOBS=12``. It rebuilt both levels from the sources to the same
bytes (the tile's and the top's GDS and the top's DEF had the hashes of the
layouts above), ended in SIGNOFF PASS at both levels with the record compared
against ``signoff.csv`` (18 of 18 figures within 2%), and every one of the
project's scripts passed. It took 42 minutes. ``.ci/run`` on a clean clone
with an empty HOME passed in 14 minutes 42 seconds.
