Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (run record "ECO 1"), from the sources
of commit ``351ccc9``. The commits after it change only documents and
records. The tile and the 1.0 top are the databases of release 1.0, rebuilt
to the same bytes.

Clean clone
-----------

``make signoff SIGNOFF_RUN="signoff run --release" SIGNOFF_JOBS=8`` ran on a
clean clone of ``351ccc9``. It rebuilt the tile, the 1.0 top and the ECO top
from the sources. The tile's and the 1.0 top's GDS have the checksums of
release 1.0 (``c1de4243``, ``aac1c29d``), and the ECO top's GDS and DEF equal
those of the working copy (``ce92b22e``, ``081dc606``). The make then ran the
release bars of sign-off at each level, one after another, and the project's
checks on both tops::

    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mlsd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    TILE CLOCK PASS: logs in build/verify/tile_clock
    SCAN PASS: 79 chains shifted 600 bits each
    FLAT PASS: logs in build/verify/flat_timing
    MODEL CHECK PASS: 20 rows within 5 ps
    EQUIV PASS: mlsd_top netlist equals its RTL
    SCAN PASS: 79 chains shifted 600 bits each
    FLAT PASS: logs in build/verify/mlsd_top_eco1/flat_timing
    UNDER TOP PASS: 34 margins, summary in build/verify/mlsd_top_eco1/tile_under_top/summary.txt
    MODEL CHECK PASS: 20 rows within 5 ps

Every sign-off run compared its recorded figures with ``runs/signoff.csv``
and passed: 18 at the tile, 20 at each top. The ECO top's frozen check and
its ten goals passed as in the working copy (6 cells added, 20 nets
rerouted). Every project check passed on both tops: floorplan, slices, Vt,
four-state, depth, unit tests, the tile clock check, the flow gate,
equivalence, scan shift, flat timing in all three modes, the tile under the
top's wires and the model check. The whole make took 2 hours 49 minutes
(10,165 s) with 8 jobs, part of it beside CI. ``make handoff`` in the same
clone then wrote the 20 files of release 1.1 with this manifest header::

    release 1.1: mlsd_top ECO 1 on release 1.0
    commit 351ccc9

The clone lies outside the project's folder, so it had no locked limits
beside it. The tile's and the 1.0 top's lock checks were therefore not
applicable. The locked limits were linked beside the clone before the ECO
top's run, whose lock check then passed. On the working copy,
``signoff lock`` passed, and so did ``signoff run signoff/mlsd_tile.toml
--release`` (28 checks, lock included).

CI
--

``.ci/run`` on a clean clone of ``351ccc9`` with an empty HOME passed in 1,087
seconds (18.1 minutes), while the clean clone above built its layouts and
signed off the tile. Beyond what it ran at release 1.0, it builds the ECO
stage and runs the ECO's flow gate and equivalence. The ECO's bench, coverage
and mutants run in ``make signoff``.

Unchecked
---------

- The release runs were not repeated after the documents changed, since no
  input of theirs changed.
- The bad cases of the project's checks ran on the working copy, not in the
  clone. ``make eco1-checks-cases`` on the ECO top saw all 27 fail as they
  must, in 8.6 minutes. Release 1.0's cases were not rerun, since neither
  their checks' results nor their inputs changed.
