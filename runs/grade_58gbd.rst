58 GBd grade: the timing ECOs of the tile and the top
=====================================================

The 58 GBd grade runs the lane at 827.5 ps instead of 903.5 ps, with every other
target unchanged (``doc/plan.rst``, 58 GBd grade). It has to drop into release
1.1's top, so the RTL, the tile's outline, pins, abstract and clock tree stay as
they are. We started from release 1.1's routed databases, timed them at the new
period, and changed only what failed, by swapping LVT cells to their SLVT twins
in place at both levels.

Before: release 1.1 at 827.5 ps
-------------------------------

``make grade-58gbd-timing`` times each mode at SS and FF in a session of its
own, with the grade's constraints, on the routed standard tile and on the ECO 1
top with the standard tile's views (the ``before_*`` logs):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level, mode
     - Setup at SS
     - Setup at FF
     - Hold at FF
   * - tile, func
     - -20.5 ps, TNS -383.4, 62 endpoints
     - +214.8 ps
     - +8.4 ps
   * - tile, shift
     - +1,803.0 ps
     - +1,883.8 ps
     - +8.4 ps
   * - top, func and bypass
     - +14.1 ps (sample inputs)
     - +170.2 ps
     - +14.7 ps
   * - top, shift
     - +1,662.8 ps
     - +2,160.5 ps
     - +14.7 ps

Only the tile's own paths fail. ``flow/mlsd_tile/path_classes.tcl`` sorts the
62 failing endpoints by the units of their start and end registers, and splits
each worst path into cell and wire delay (``classes_before.txt``)::

    class                                                endpoints   worst ps      cell ps      wire ps
    backward_acs.path_metric -> backward_acs.path_metric        24      -20.5        699.0         15.2
    forward_acs.path_metric -> merge.margin                      6      -14.2        704.2          4.4
    forward_acs.path_metric -> forward_acs.path_metric          29      -13.0        701.7          6.9
    forward_acs.path_metric -> merge.decision                    3       -5.9        691.3          4.2

53 endpoints are the ACS steps' add-compare-select (a path metric through the
carry chain of the adders, the compare and the select of the next metric), and
9 are the merge's margin and decision, fed by the last forward metrics. Every
worst path is cell delay within 2%, so faster cells in place can close them and
no re-implementation is needed. The survivor select fanout is not among them.

The top's own paths lose exactly the 76 ps and still pass: sample inputs
+14.1 ps, transport of levels +52.9 ps, decision outputs +47.6 ps, windows
+78.3 ps and the clock gates' enables +86.3 ps at SS.

The tile ECO
------------

``flow/mlsd_tile/grade_58gbd.tcl`` reads the routed standard tile with the LVT
and SLVT views at SS and FF and the standard tile's parasitics, since a swap
changes no wire. Each pass takes every endpoint below 15 ps at SS, follows its
worst path back to the launching register and swaps each LVT cell on it to its
SLVT twin, which has the same footprint and pins. A recovery pass then returns
each swapped cell to LVT, those with the most slack first, unless the worst
slack falls below 15 ps. Any FF hold path below 10 ps would give its swapped
cells back. Registers and the clock tree are never swapped, so the tree and its
insertion stay as they were. The 15 ps target covers the few ps by which flat
timing reads a tile's paths worse than the tile alone (``make grade-58gbd-tile``,
``6_final.log``)::

    start at 827.5 ps: setup -20.5 ps (total -383.3, 62 endpoints below 0), hold at FF 9.7 ps
    pass 1: 224 endpoints below 15 ps, 1718 cells swapped, after: setup 5.4 ps ...
    pass 2: 4 endpoints below 15 ps, 60 cells swapped, after: setup 15.2 ps ...
    recovery: 1545 cells back to LVT, 233 stay SLVT, after: setup 15.1 ps ...
    hold: 1 endpoints below 10 ps at FF, 0 swapped cells returned to LVT
    vt: 233 of 26289 cells SLVT, 0.89%

The one FF hold endpoint below 10 ps is the standard tile's thinnest (+9.7 ps),
and no swapped cell is on its path, so no hold buffer was needed and no cell was
sized. The stage takes 20 s. The 233 swaps are mostly the merge's and the ACS
select's compare logic (45 OA331, 43 INV, 28 AND3, 21 AO331, 18 OR4, 18 OR3 and
60 others), and only one full adder. The picture shows them in green, in the ACS
step columns and the merge column:

.. image:: ../doc/images/mlsd_tile_58gbd_slvt.png
   :width: 600

The SLVT share is 0.89% of the tile (233 of 26,289 cells) and 0.83% overall
(2,796 of 336,192 cells, with the top's own 20,724 all LVT), by
``tests/flow/check_vt.py``, against 32%.

The top's ECO
-------------

Every group of the top passed at 827.5 ps alone, but the project's check of
the tile under the top's wires (``make grade-58gbd-tile-under-top``), run on
the ECO 1 top with the grade's tile, failed on a top path::

    UNDER TOP FAIL: negative margin: flat, u_tile_4 shapes under u_tile_4: setup -4.5 ps at ss;
        flat, u_tile_4 shapes under all twelve: setup -1.9 ps at ss

The path is the decision output ``dec_data[54]``, from its register in the
assembler through five repeaters to the east edge. Its arrival is the same in
every session (719.8 ps). The 450 ps budget counts from the port register
nearest the mean clock arrival. Alone, the top takes one of its own registers
(``u_assembler.dec_from_slicer``), whose clock path shares most of the
decision registers' and credits 34.8 ps of pessimism. In flat timing the
nearest register lies in a tile, and with the tiles' shapes under the top's
wires it moved from ``u_tile_8`` (27.7 ps of credit) to ``u_tile_1``
(11.7 ps). The same path therefore read +47.6 ps alone, +11.6 ps flat and
-4.5 ps under the shapes. At 903.5 ps it had about 53 ps there.

``flow/mlsd_top/grade_58gbd.tcl`` does to the routed ECO 1 top what the
tile's stage does to the tile, with the grade's tile views. It takes the
sample input and decision output paths to 70 ps and every other core_clk
path to 30 ps at SS, which covers the 36 ps by which the reference moves
(``make grade-58gbd-top``, ``6_final.log``)::

    start at 827.5 ps: sample_inputs 14.1 ps, decision_outputs 47.6 ps, core_clk 14.1 ps, ... hold 14.7 ps at FF
    pass 1: 89 paths below their targets, 270 cells swapped, after: sample_inputs 73.5 ps, decision_outputs 71.1 ps, core_clk 33.0 ps, ...
    pass 2: 0 paths below their targets, 0 cells swapped, ...
    recovery: 206 cells back to LVT, 64 stay SLVT, after: sample_inputs 70.0 ps, decision_outputs 71.1 ps, core_clk 30.2 ps, ...

The 64 swaps are repeaters on the sample and decision paths (27 BUFx2, 19
BUFx4 and 9 others, some of them hold buffers whose paths keep +23.4 ps of
hold at FF, as before), and a few gates of the register bank's counter path,
which was the top's worst after the ports (+14.5 ps, now +30.2 ps). Hold at
FF stays +14.7 ps, and the stage fails if it falls. The top's share of SLVT
is 0.31%, and the whole block's 0.85% (2,860 of 336,192 cells).

The tile under the top's wires then passed, but the decision valid output is
its thinnest flat margin::

    FLAT all setup ss: slack 5.2 ps, endpoint dec_valid      (u_tile_4 shapes under u_tile_4)
    FLAT all setup ss: slack 2.7 ps, endpoint dec_valid      (u_tile_4 shapes under all twelve)
    FLAT inside_tiles setup ss: slack 7.7 ps, endpoint u_tile_4/backward_step[6].u_acs.path_metric[6]$_DFF_P_
    UNDER TOP PASS: 34 margins

Where the changes stand
-----------------------

Nothing was placed or routed at either level: each DEF differs from its start
only in the swapped cells' masters. The tile's make rule fails unless the
clock insertion equals the standard tile's (133.8 ps at SS, 81.2 ps at FF),
and unless the abstract equals the standard tile's apart from two
obstructions on the SLVT implant layers, which cover the die and concern no
router. The top's abstract is release 1.1's file, byte for byte. Both GDS
files are merged with the kit's LVT and SLVT cells.

After
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level, mode
     - Setup at SS
     - Setup at FF
     - Hold at FF
   * - tile, func
     - +15.1 ps
     - +214.8 ps
     - +8.4 ps
   * - tile, shift
     - +1,803.0 ps
     - +1,883.8 ps
     - +8.4 ps
   * - top, func and bypass
     - +30.2 ps (ports +70.0, +71.1 ps)
     - +170.2 ps
     - +14.7 ps
   * - top, shift
     - +1,662.8 ps
     - +2,160.5 ps
     - +14.7 ps

The tile's FF hold reads +8.4 ps here, with scan_en held at 0 as sign-off
holds it, and +9.7 ps in the ECO stage, which leaves scan_en free as the
flow's stages do. Neither moved with the swaps. The grade's tile views differ
from the standard ones in their minimum period only, so the top's figures
other than those of its own swaps did not move.

Sign-off
--------

``signoff run signoff/mlsd_tile_58gbd.toml -j 8 --record`` passed with the
frozen table and the ECO's goals, and wrote the grade tile's 16 figures to
``runs/signoff.csv``. A first run failed one check, because the grade's
constraints read the released file through ``eval``, which lost its line
numbers, so the case analysis on scan_en showed no written reason::

    FAIL  exceptions   2 of 3 items passed, 440 s
            fail reasons: 1 of 1 exceptions have no reason (...): set_case_analysis at
            constraints/mlsd_tile/mlsd_tile_58gbd.sdc:13

make now writes the grade's constraints into ``build/constraints_58gbd`` from
the released files with only the period line changed, and the grade's files
source them. The passing run and ``--release`` after it::

    PASS  slack        30 of 30 items passed, 148 s
    PASS  frozen       7 of 7 items passed, 195 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mlsd_tile_58gbd: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlsd_tile_58gbd: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (--release)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tile, sign-off
     - Standard at 903.5 ps
     - Grade at 827.5 ps
   * - Setup at SS, hold at FF
     - +62.1 ps, +9.8 ps
     - +20.2 ps, +9.8 ps
   * - Power on the workload
     - 13.97 mW (leakage 0.025 mW)
     - 14.94 mW (leakage 0.028 mW)
   * - Static drop
     - 0.66%
     - 0.72%
   * - Frozen figures (added, removed, resized, moved, rerouted)
     - n/a
     - 0, 0, 233, 0, 0
   * - Mutants, all and control
     - 100%, 100%
     - 90.0%, 100%

The grade's run draws other mutants than the standard tile's, and three of
its 30 survive (27 caught, 2 proved equivalent), all in the ACS steps'
compare of two branch sums (``rtl/mlsd_acs.sv``, lines 43 and 44): bit 1 of
``~branch_a`` and bit 0 of a branch metric stuck at 0 in step 1 of the
forward array, and bit 1 of ``metric_b ^ plus_branch`` in step 2 of the
backward array. The bench is locked while the grade's timing is pushed, so no
test was added. They stay listed as a weakness.

The grade's top was first run as the ECO 1 top copied unchanged, and
``frozen`` stopped on it (``frozen.start is the final layout itself``). After
the top's own ECO, ``signoff run signoff/mlsd_top_58gbd.toml -j 8 --record``
passed in 58 minutes, beside the tile's release run and other checks, and
wrote the top's 18 figures to ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 418 s
    PASS  slack        60 of 60 items passed, 678 s
    PASS  drc          3 of 3 items passed, 3197 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mlsd_top_58gbd: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, sign-off
     - ECO 1 top at 903.5 ps
     - Grade at 827.5 ps
   * - Setup at SS, hold at FF
     - +96.4 ps, +14.0 ps
     - +35.7 ps, +14.0 ps
   * - Power on the workload, tiles' share
     - 179.9 mW, 167.7 mW
     - 192.4 mW, 179.2 mW
   * - Static drop
     - 1.42%
     - 1.52%
   * - Frozen figures (added, removed, resized, moved, rerouted)
     - 6, 0, 0, 0, 20 against release 1.0
     - 0, 0, 64, 0, 0 against ECO 1
   * - Mutants, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%

``signoff run signoff/mlsd_top_58gbd.toml -j 8 --release`` then passed with
the record compared::

    SIGNOFF PASS mlsd_top_58gbd: 31 passed; not applicable: antenna, rebuilt, faults

Power rises by 7% with the clock's 9.2%, and the swaps add little leakage
(0.032 mW at the top's own cells, 0.028 mW a tile).

Project checks
--------------

``make grade-58gbd-checks`` passed on the grade's tile and top: flat timing
in every mode at 827.5 ps, scan shift through the 79 chains, four-state,
floorplan, slices (536 of 536 flops), Vt share, the tile's flow gate and
equivalence, the tile under the top's wires (34 margins) and the model check
of the grade's views (20 rows within 5 ps). Its first run stopped in the model
check, whose routed session read the top's netlist without the SLVT cells'
views, and the check now reads them where the netlist holds SLVT cells.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Flat timing, worst
     - func
     - bypass
     - shift
   * - Setup at SS
     - +15.1 ps (inside a tile)
     - +30.2 ps
     - +1,659.9 ps
   * - Hold at FF
     - +9.7 ps (inside a tile)
     - +14.7 ps
     - +9.7 ps

``make grade-58gbd-checks-cases`` ran again on the grade's top after its ECO
and passed: every bad case failed as it must, the new one among them (the
grade's tile read with the LVT Liberty alone stops on ``no Liberty view of 33
cells``).

The make rules of the grade hold three checks of their own, each run once by
hand with its commands on a bad input: a released tile constraints file with
its period edited to 903.0 ps stops the grade's constraints (``no single
functional period of 903.5 ps``), an abstract with the outline changed to
61.30 um fails the comparison with the standard tile's, and an insertion of
133.9 ps fails the comparison of the clock insertion. The abstract check also
failed for real on the first build, which is how the SLVT obstructions came to
be allowed for. None of these has a case in ``tests/cases``.

Around the grade's top models, the model check reads the decision outputs at
-4.3 ps of setup at SS, against -4.0 ps on the routed top timed the same
way. Both leave out the 34.8 ps of pessimism credit that the budgets'
reference register shares with the decision registers, which the models
cannot carry.

Not checked
-----------

- No crosstalk analysis, as in the standard grade. The thinnest flat margins
  are dec_valid (+2.7 ps with every tile's shapes under the top's wires) and
  the tile's hold (+9.7 ps at FF).
- The tile's three surviving mutants have no new test.
- ``make signoff`` was not run on a clean clone for release 1.2. The standard
  grade's tops were not signed off again after the sign-off settings that
  they share moved to ``mlsd_top.common.toml`` and ``mlsd_top.standard.toml``.
  Their databases were rebuilt to the same bytes, and ``signoff validate``
  reads each configuration. The standard tile's whole run passed again with
  its settings so moved (SIGNOFF PASS, 28 checks, figures within its record).
