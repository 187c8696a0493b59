Release 1.0
===========

``signoff run signoff/mlsd_tile.toml -j 8 --release`` and then
``signoff run signoff/mlsd_top.toml -j 8 --release`` ran on the layouts that
``make tile top`` builds from commit ``ed209c4``. Both passed, with the
recorded figures compared against ``runs/signoff.csv`` and nothing open. The
commits after ``ed209c4`` up to release 1.0 change only documents and notes,
and every input that the two runs list (RTL, bench, constraints, design files,
configuration) has the same checksum at release 1.0. The tile took 28
minutes and the top 50, while a clean-clone ``make signoff`` shared the
machine.

::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mlsd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of the record "Whole sign-off of both levels", since
the layouts are the same bytes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Top
   * - Setup at SS, func (ps)
     - +62.1
     - +96.5
   * - Hold at FF, func (ps)
     - +9.8
     - +14.0
   * - Setup at SS, shift (ps)
     - +1,815.8
     - +1,688.0
   * - Die area (um2)
     - 5,709.2 (goal 5,720)
     - 112,678 (goal 112,900)
   * - Port register skew (ps)
     - 3.6
     - 29.0
   * - Workload power (mW)
     - 13.97
     - 179.9
   * - Static drop
     - 0.66%
     - 1.42%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 100%, 100%
     - 93.3%, 90.0%
   * - DRC violations, router violations
     - 0, 0
     - 0, 0

Clean clone
-----------

``make signoff SIGNOFF_JOBS=6`` on a clean clone of ``ed209c4`` with an empty
HOME rebuilt both layouts to the same bytes as the release runs read (the
tile's and the top's GDS and DEF have equal checksums), passed whole sign-off
at the tile and then at the top, and ran the project's checks: floorplan,
slices, Vt, four-state, depth, unit tests, the tile clock check, equivalence,
scan shift, flat timing in all three modes, the flow gate, the tile under the
top's wires and the check of the top's timing models. Both whole runs passed,
and so did every project check::

    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    TILE CLOCK PASS: logs in build/verify/tile_clock
    SCAN PASS: 79 chains shifted 600 bits each
    FLAT PASS: logs in build/verify/flat_timing
    UNDER TOP PASS: 34 margins, summary in build/verify/tile_under_top/summary.txt
    MODEL CHECK PASS: 20 rows within 5 ps

It took 2 hours 13 minutes on a machine shared with the release runs and CI.
``make handoff`` then built the 20 files of the hand-off in the same clone,
with ``commit ed209c4`` in its manifest. On the working copy, every bad case
failed as it must (``make signoff-scripts-cases check-cases
tile-under-top-cases model-check-handoff-cases``, 42 cases in 17 minutes).

In the clone, sign-off's lock check is not applicable, since the clone has no
locked limits beside it to compare with. The working copy's runs passed it.

Hand-off
--------

``make model-check-handoff`` passed every one of its 20 rows within 0.5 ps,
and its two bad models (one written with both corners loaded, one the SS
model given as the FF one) failed it.

CI
--

``.ci/run`` on a clean clone of ``ddf1b84`` (the release's sources and the
notes after it) with an empty HOME passed in 935 seconds (15.6 minutes), while
the clean-clone ``make signoff`` ran its last checks beside it. It now runs
the bench, coverage and mutants of both levels (the top's at 8 jobs, the
tile's at 4), the tile clock check, the flow of both levels, sign-off's early
runs, the flow gate, both equivalence proofs, the floorplan, slice, Vt and
four-state checks and the depth check. The run before the top's mutants moved
to 8 jobs beside the layouts took 27.9 minutes. Nothing moved out of CI to
``make signoff``.

Unchecked
---------

- The release runs were not repeated after the documents changed, since no
  input of theirs changed.
- The hand-off's LEF and the tile's timing models are checked only as the
  integration notes say (``doc/integration.rst``, Not checked at the block
  level).
