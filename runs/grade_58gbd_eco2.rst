ECO 2 of the 58 GBd grade's top: the decision outputs around the hand-off models
==================================================================================

Release 1.2's top signs off, but around its hand-off timing models the
decision outputs missed their 450 ps budget by 4.3 ps at SS (run record "58
GBd grade", model check). Sign-off counts the budget from a reference register
in the hub, whose clock path shares 34.8 ps of pessimism with the decision
registers'. The FEC's capture registers are on the chip's tree, so the chip
gets no such credit. ECO 2 closes that inside the block: seven repeaters on
the decision output paths take their SLVT twins in place on the routed
release 1.2 top. Release 1.3 is the hand-off of that top with release 1.2's
tile.

Unless a run is named, the figures below are from the commits of this record
(``96a62ad`` to the commit that adds it), on databases that ``make
grade-58gbd-eco2`` built from release 1.2's routed top, which rebuilt to its
release checksums.

Cause
-----

``make grade-58gbd-eco2-paths`` times the worst decision output and sample
input paths of release 1.2's routed top with both corners loaded and the
parasitics read ahead of the constraints, as the hand-off reads them, so
that the budgets' reference register is the hand-off's
(``u_assembler.slicer_delay[944]``, early 358.2 ps and late 414.9 ps at SS).
It splits each path, setup and hold at SS and FF, into the launching clock's
insertion, clock-to-output, the cells and wires of the data path, and the
capture side
(``build/mlsd_top_58gbd_eco2/paths/before.txt``; ps)::

    group     check corner credit  clock ck_to_q  cells (count) wires in_delay capture uncert credit out_delay library  slack
    decisions setup ss     with   442.8    80.8  172.3    (8)  16.6      0.0   358.2  -27.0   34.8    -450.0     0.0   30.8
    decisions setup ss     none   442.8    80.8  172.3    (8)  16.6      0.0   358.2  -27.0    0.0    -450.0     0.0   -4.0
    decisions hold  ff     with   227.0    30.5   49.8    (4)   7.0      0.0   258.7    8.0  -26.7       0.0     0.0   74.4
    decisions hold  ff     none   227.0    30.5   49.8    (4)   7.0      0.0   258.7    8.0    0.0       0.0     0.0   47.7
    decisions setup ff     with   279.8    42.7   91.5    (8)  16.8      0.0   225.2  -27.0   20.5    -450.0     0.0  165.5
    decisions setup ff     none   279.8    42.7   91.5    (8)  16.8      0.0   225.2  -27.0    0.0    -450.0     0.0  144.9
    decisions hold  ss     with   359.4    58.8   94.2    (4)   7.4      0.0   414.9    8.0  -45.3       0.0     0.0  142.0
    decisions hold  ss     none   359.4    58.8   94.2    (4)   7.4      0.0   414.9    8.0    0.0       0.0     0.0   96.8
    samples   setup ss     with   414.9     0.0  277.6   (11)  19.4    361.0   383.1  -27.0    0.0       0.0   -13.0   97.8
    samples   setup ss     none   414.9     0.0  277.6   (11)  19.4    361.0   383.1  -27.0    0.0       0.0   -13.0   97.8
    samples   hold  ff     with   225.2     0.0   51.9    (4)   7.3      1.9   250.5    8.0    0.0       0.0     6.6   21.3
    samples   hold  ff     none   225.2     0.0   51.9    (4)   7.3      1.9   250.5    8.0    0.0       0.0     6.6   21.3
    samples   setup ff     with   258.7     0.0  128.6    (9)  20.8    360.6   217.9  -27.0    0.0       0.0   -11.9  238.0
    samples   setup ff     none   258.7     0.0  128.6    (9)  20.8    360.6   217.9  -27.0    0.0       0.0   -11.9  238.0
    samples   hold  ss     with   358.2     0.0   85.7    (3)  14.1     11.4   410.1    8.0    0.0       0.0     6.9   44.6
    samples   hold  ss     none   358.2     0.0   85.7    (3)  14.1     11.4   410.1    8.0    0.0       0.0     6.9   44.6

For a decision, "clock" is the insertion to the output register and
"capture" the reference register's early arrival. For a sample it is the
other way round: "clock" is the reference register's late arrival, from which
the 360 ps input delay counts, and "capture" the input register's early
arrival. "in_delay" holds the input delay (360 ps for setup, 0 for hold)
and the driving cell's delay at the pin.

The worst decision output at release 1.2 is ``dec_valid``, not the
``dec_data[54]`` of the ECO 1 top before the grade's swaps (arrival 719.8 ps
there, 712.7 ps here). Its register stands at x = 142.3 um, 60 um inside the
hub's east edge and the farthest west of the 97. From its clock pin the
path is 269.9 ps at SS: clock-to-output 80.8 ps, an inverter (12.1 ps), five
repeaters from x = 143 to 210 um, the last in the channel east of the hub
(113.8 ps), one across tile 5's slot from x = 210 to 307 um (rebuffer7773,
24.6 ps of cell and 7.1 ps of wire ahead of it) and one at the pin
(21.8 ps), with 16.6 ps of wire in all. The
clock reaches the register at 442.8 ps late, 84.6 ps after the reference's
early arrival: 56.7 ps of that is the spread between the reference's own
early and late arrivals under the derates, and 27.9 ps is the decision
registers' leaf (clkbuf_leaf_38) arriving after the reference's, late
against late.

Sign-off gives back the 34.8 ps of pessimism that the two clock paths share.
Around a model there is no shared path, so the chip reads -4.0 ps on the
routed top and -4.3 ps in the model check. The sample inputs get no credit in
either reading (0.0 ps in the split), and keep +97.8 ps of setup and
+21.3 ps of hold.

Options
-------

Each was judged from the two checks that bound the output path around the
models without the credit, taken from the figures above (with m the margin
derived below):

- Setup at SS: the output path from the register's clock pin may take
  827.5 - 27.0 - 450.0 + 358.2 - 442.8 - m = 265.9 - m ps for dec_valid's
  register. It takes 269.9 ps.
- Hold at FF: it must take at least 258.7 + 8.0 - 227.0 + m = 39.7 + m ps
  for dec_data[14]'s register, the decision register that the tree reaches
  earliest at FF. Its path takes 87.3 ps.

The three options seen:

- **Output registers at their pins.** The output path becomes
  clock-to-output, the inverter and a few um of wire: at FF 30.5 + 8.1 +
  about 1 ps, 39.6 ps, which is 0.1 ps short of the hold bound before any
  margin. The registers would have to be clocked later to hold, by at least
  the margin, which costs setup the same and takes them towards the edge of
  sign-off's 41.4 ps window for port registers (in flat timing they stand
  18.7 ps before to 31.1 ps after their mean, inputs and outputs together).
  It also moves 97 flops, their scan wires and a new clock branch 100 um
  across tile 5, on a signed-off database. Rejected on the hold bound.
- **Output registers clocked early.** Skipping the last level of the tree
  for them (a leaf buffer takes 25 to 30 ps at SS and about 14 ps at FF in
  the split's clock paths) would gain that much setup at SS and lose about
  14 ps of the 47.7 ps of hold at FF. It would change the clock tree, which
  the frozen table keeps, and add leaf buffers and clock wires. Not needed
  once the third option met the target with seven cells.
- **SLVT repeaters.** The repeaters of the slowest decision outputs take
  their SLVT twins, which have the same footprint and pins. Nothing moves, no
  wire changes, the registers and the clock tree keep their masters, so every
  clock arrival, the reference register and the port register skew stay as
  released. The hold bound is set by the shortest output paths
  (dec_data[14], 87.3 ps at FF), which are not the slow ones and are not
  touched. Chosen.

The part of the path that the fix removes is the repeaters' cell delay on
the slowest decision outputs, because it is the one part that can be
shortened without moving the clock or any cell, and without touching the
paths that bound hold.

Margin and targets
------------------

The margin covers the largest difference seen, for the same group, check
and corner, between the model check, the routed top timed without the credit
and flat timing of the top with its twelve tiles without the credit, alone
and with the tiles' shapes under the top's wires. The flat sessions of the
tile under the top's wires now report the port groups in both readings, and
``tests/model_check/margin.py`` lines them up. On release 1.2
(``build/verify/mlsd_top_58gbd`` and the grade's tile under the top's wires
run again with the port lines; ps)::

    group      mode   check  corner   model  routed  flat_none  flat_heaviest  flat_everywhere  flat_placed  difference
    samples    func   setup  ss        97.9    97.8       97.6           97.0             94.6         96.2         3.3
    samples    func   hold   ff        21.4    21.3       17.0           17.5             18.5         17.8         4.4
    decisions  func   setup  ss        -4.3    -4.0       -8.9           -9.0             -6.5         -7.9         5.0
    decisions  func   hold   ff        47.5    47.7       50.1           50.2             48.8         49.6         2.7
    apb        func   setup  ss      4409.8  4409.9     4409.9         4409.9           4409.9       4409.9         0.1
    apb        func   hold   ff        61.5    61.3       61.3           61.3             61.3         61.3         0.2
    largest difference between the readings: 5.0 ps (decisions setup ss)

Flat timing runs the functional mode, setup at SS and hold at FF, so the
other rows (and scan, which the model check times in shift) compare the
model with the routed top alone, within 0.5 ps. The flat readings differ
because the budgets' reference register there lies in a tile, nearest the
mean of all 31,395 registers (run record "58 GBd grade"). The margin is the next whole picosecond above the
largest difference, **6 ps**: every port group around the models must be
at or above 6 ps at SS and FF, setup and hold.

The ECO takes the decisions, timed on the routed top without the credit, to
twice the margin, **12 ps**, at SS: then the model check, within 0.5 ps of
that reading, and each flat reading, at most 5.0 ps below it, stay at or
above the margin. The decisions' hold at FF without the credit may not fall
below 12 ps either, and the stage fails if the top's own setup at SS or hold
at FF falls. The targets are make variables of ``grade_58gbd_eco2.mk``
(``ECO2_MARGIN_PS``, ``ECO2_SETUP_TARGET``, ``ECO2_HOLD_FLOOR``).

The ECO
-------

``flow/mlsd_top/grade_58gbd_eco2.tcl`` reads the routed release 1.2 top with
the LVT and SLVT views at SS and FF, the grade's tile views and release 1.2's
parasitics (a swap changes no wire), then the grade's constraints. Each pass
takes every decision output below the target at SS without the credit,
follows its worst path back to the register and swaps each LVT cell on it
to its SLVT twin. A recovery pass returns each swapped cell to LVT, last
swapped first, unless the decisions then fall below the target
(``make grade-58gbd-eco2``, ``6_final.log``)::

    start at 827.5 ps: decisions setup -4.0 ps at SS, hold 47.7 ps at FF; samples setup 97.8 ps, hold 21.3 ps (without the credit); top setup 30.2 ps at SS, hold 14.7 ps at FF (sign-off's reading)
    pass 1: 3 outputs below 12.0 ps, 20 cells swapped, after: decisions setup 12.4 ps at SS, ...
    pass 2: 0 outputs below 12.0 ps, 0 cells swapped, ...
    recovery: 13 cells back to LVT, 7 stay SLVT, after: decisions setup 12.1 ps at SS, hold 47.7 ps at FF; ...
    ss: setup 30.2 ps (total 0.0), hold 36.6 ps (total 0.0)
    ff: setup 170.7 ps (total 0.0), hold 14.7 ps (total 0.0)

The seven swaps are buffers: four on dec_valid's path (load_slew9973,
rebuffer12438, rebuffer7773, rebuffer7774), two on another decision path,
in the channel north of tile 5 (rebuffer12583, rebuffer12584), and one
beside the pins (rebuffer7465). The stage takes 13 s. On dec_valid's path
they take 16.1 ps off, all of it cell delay (172.3 to 156.3 ps), and the
output arrives at
696.6 ps instead of 712.7 ps. The picture shows the east of the top with the
routing hidden, the decision output registers in yellow and the swapped
cells in green (``make grade-58gbd-eco2-top``):

.. image:: ../doc/images/mlsd_top_58gbd_eco2.png
   :width: 600

The top's SLVT share goes from 64 to 71 of 20,724 cells (0.34%), and the
whole block's stays 0.85% (2,867 of 336,192), against 32%. Nothing was
placed or routed: the DEF differs from release 1.2's in the seven cells'
masters only, and the top's abstract, written again from the ECO's database,
is release 1.2's file byte for byte (the make rule fails otherwise).

After
-----

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - 58 GBd top at 827.5 ps
     - Release 1.2
     - ECO 2
   * - Decisions' setup at SS around the models (model check)
     - -4.3 ps
     - +11.9 ps
   * - Decisions' setup at SS, routed, without / with the credit
     - -4.0 / +30.8 ps
     - +12.1 / +46.9 ps
   * - Decisions' setup at SS, flat without the credit, least of four
     - -9.0 ps
     - +7.1 ps
   * - Decisions' hold at FF around the models
     - +47.5 ps
     - +47.5 ps
   * - Samples' setup at SS, hold at FF around the models
     - +97.9 ps, +21.4 ps
     - +97.9 ps, +21.4 ps
   * - Top's own setup at SS, hold at FF (the ECO stage)
     - +30.2 ps, +14.7 ps
     - +30.2 ps, +14.7 ps
   * - dec_valid's late clock-to-output arc of the SS model
     - 665.8 ps
     - 650.6 ps
   * - SLVT cells of the top
     - 64
     - 71
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 64, 0; 0 (against ECO 1)
     - 0, 0, 7, 0; 0 (against release 1.2)

``make grade-58gbd-eco2-paths`` on the ECO's top (``after.txt``)::

    group     check corner credit  clock ck_to_q  cells (count) wires in_delay capture uncert credit out_delay library  slack
    decisions setup ss     with   442.8    80.8  156.3    (8)  16.6      0.0   358.2  -27.0   34.8    -450.0     0.0   46.9
    decisions setup ss     none   442.8    80.8  156.3    (8)  16.6      0.0   358.2  -27.0    0.0    -450.0     0.0   12.1
    decisions hold  ff     with   227.0    30.5   49.8    (4)   7.0      0.0   258.7    8.0  -26.7       0.0     0.0   74.4
    decisions hold  ff     none   227.0    30.5   49.8    (4)   7.0      0.0   258.7    8.0    0.0       0.0     0.0   47.7
    decisions setup ff     with   279.8    42.7   86.2    (8)  16.8      0.0   225.2  -27.0   20.5    -450.0     0.0  170.7
    decisions setup ff     none   279.8    42.7   86.2    (8)  16.8      0.0   225.2  -27.0    0.0    -450.0     0.0  150.2
    decisions hold  ss     with   359.4    58.8   94.2    (4)   7.4      0.0   414.9    8.0  -45.3       0.0     0.0  142.0
    decisions hold  ss     none   359.4    58.8   94.2    (4)   7.4      0.0   414.9    8.0    0.0       0.0     0.0   96.8

The samples' rows did not move, nor did the decisions' hold rows: the swapped
cells are on the slowest paths, not the shortest.

``make grade-58gbd-eco2-checks`` then ran every project check on the new
top:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, func (setup SS, hold FF)
     - +15.1 ps (inside a tile), +9.7 ps; port registers of core_clk 18.7 ps
       before to 31.1 ps after their mean, window 41.4 ps
   * - Flat timing, bypass
     - +30.2 ps, +14.7 ps
   * - Flat timing, shift
     - +1,659.9 ps, +9.7 ps
   * - Scan shift
     - 79 chains shifted 600 bits each
   * - Four-state reset run
     - pass (RTL of ECO 1, unchanged)
   * - Floorplan, with the port registers' place
     - pass: output flops 33.0 to 96.1 um from the hub's west edge, their
       median 0.8 um east of its east edge
   * - Vt share
     - tile 0.89%, top 0.34%, overall 0.85% (limit 32%)
   * - Flow gate of the top
     - pass (router report: ECO 1's, as nothing was routed since)
   * - Equivalence with ECO 1's RTL
     - proved, tiles at their pins
   * - Hand-off views and the model check
     - 20 rows within 0.5 ps of the routed top
   * - Tile under the top's wires, func
     - 34 margins, the least +7.7 ps setup and +9.7 ps hold, inside a tile
   * - Margin around the models
     - 16 rows at or above 6 ps, the largest difference 5.0 ps

The margin check on the ECO's top (``margin.log``)::

    group      mode   check  corner   model  routed  flat_none  flat_heaviest  flat_everywhere  flat_placed  difference
    samples    func   setup  ss        97.9    97.8       97.6           97.0             94.6         96.2         3.3
    samples    func   hold   ss        44.9    44.6                                                                  0.3
    samples    func   setup  ff       238.0   238.0                                                                  0.1
    samples    func   hold   ff        21.4    21.3       17.0           17.5             18.5         17.8         4.4
    decisions  func   setup  ss        11.9    12.1        7.2            7.1              9.6          8.1         5.0
    decisions  func   hold   ss        96.4    96.8                                                                  0.3
    decisions  func   setup  ff       150.0   150.2                                                                  0.2
    decisions  func   hold   ff        47.5    47.7       50.1           50.2             48.8         49.6         2.7
    apb        func   setup  ss      4409.8  4409.9     4409.9         4409.9           4409.9       4409.9         0.1
    apb        func   hold   ss       125.6   125.5                                                                  0.1
    apb        func   setup  ff      4907.3  4907.4                                                                  0.0
    apb        func   hold   ff        61.5    61.3       61.3           61.3             61.3         61.3         0.2
    scan       shift  setup  ss      3817.4  3817.9                                                                  0.5
    scan       shift  hold   ss        45.7    45.7                                                                  0.0
    scan       shift  setup  ff      4118.7  4119.2                                                                  0.5
    scan       shift  hold   ff        23.7    23.8                                                                  0.1
    largest difference between the readings: 5.0 ps (decisions setup ss)
    MARGIN PASS: 16 rows at or above 6 ps, which covers the largest difference of 5.0 ps

The decisions now read +11.9 ps at SS around the models, 5.9 ps above the
margin, and +7.1 ps in the lowest flat reading without the credit (the
heaviest slot's shapes under it). With sign-off's credit they read +46.9 ps
on the routed top. The thinnest port group row around the models is now the
decisions' setup at SS; the samples' hold at FF follows at +21.4 ps.

Sign-off
--------

``signoff run signoff/mlsd_top_58gbd_eco2.toml -j 8 --record`` on the ECO's
top passed in 54 minutes, beside CI and the project's checks, and wrote the
ECO top's 18 figures to ``runs/signoff.csv``. The frozen table keeps
release 1.2's ports, pins, pin order, outline, clock tree, placement and
logic, and the goals allow the seven resized cells and nothing else::

    PASS  frozen       7 of 7 items passed, 285 s
    PASS  slack        60 of 60 items passed, 346 s
    PASS  clocks       24 of 24 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 2261 s
    PASS  drc          3 of 3 items passed, 3235 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS mlsd_top_58gbd_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, sign-off
     - Release 1.2
     - ECO 2
   * - Setup at SS, hold at FF
     - +35.7 ps, +14.0 ps
     - +35.7 ps, +14.0 ps
   * - Port register skew of core_clk at SS (window 41.4 ps)
     - 29.0 ps
     - 29.0 ps
   * - Power on the workload, tiles' share
     - 192.4 mW, 179.2 mW
     - 192.4 mW, 179.2 mW
   * - Leakage of the top's own cells
     - 0.0321 mW
     - 0.0323 mW
   * - Static drop
     - 1.52%
     - 1.52%
   * - Frozen figures (added, removed, resized, moved, rerouted)
     - 0, 0, 64, 0, 0 against ECO 1
     - 0, 0, 7, 0, 0 against release 1.2
   * - Mutants, all and control; coverage
     - 93.3%, 90.0%; 100%, 100%
     - 93.3%, 90.0%; 100%, 100%

``signoff run signoff/mlsd_top_58gbd_eco2.toml -j 8 --release`` then
passed on the same database with the record compared, in 58 minutes beside
the first levels of ``make signoff`` on a clean clone::

    PASS  drc          3 of 3 items passed, 3441 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mlsd_top_58gbd_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's worst setup is a register bank counter path and its port budgets
count with the credit, so its figures did not move. ``make
grade-58gbd-eco2-checks-cases`` ran every bad case of the checks above on the
ECO's top, and each failed as it must (28 cases), three of them new: the
margin check on release 1.2's top fails on its decisions (-4.3 ps), a margin
of 1 ps fails for being below the largest difference, and a folder without
the flat runs fails without a verdict. The floorplan check's new case, the
output register's dec_valid flop moved 120 um west, fails on it
(``make check-floorplan-top-cases``).

Whole runs with the release bars on clean clones
------------------------------------------------

``make signoff-58gbd signoff-58gbd-eco2 SIGNOFF_RUN="signoff run --release"
SIGNOFF_JOBS=6`` ran on a clean clone of ``8855c60`` with an empty HOME, in
173 minutes beside another whole run. It built every level from the
sources, to the checksums in the README, and passed:

- ``mlsd_tile_58gbd``: SIGNOFF PASS, 29 checks;
- ``mlsd_top_58gbd``: SIGNOFF PASS, 31 checks, and ``make
  grade-58gbd-checks`` (flat timing, scan shift, four-state, floorplan,
  slices, Vt, the tile's flow gate and proof, the hand-off's model check,
  the tile under the top's wires);
- ``mlsd_top_58gbd_eco2``: SIGNOFF PASS, 31 checks, and ``make
  grade-58gbd-eco2-checks``, the margin among them (16 rows at or above
  6 ps, the decisions at +11.9 ps around the models); the hand-off's
  MANIFEST names release 1.3 and commit ``8855c60``.

Beside it, ``make signoff`` with the same bars ran on a clean clone of
``b854e2b``, whose flow and checks are those of ``8855c60``. Its standard
half passed (``mlsd_tile`` 28 checks, ``mlsd_top`` 30, ``mlsd_top_eco1`` 31,
and the standard checks and ECO 1's), then the grade's tile (29), the
grade's top (31) and ECO 2's top (31) with all their checks, the margin
among them. It took 337 minutes, partly beside the run above, and rebuilt
all six levels' DEF and GDS to the README's checksums. So ``make signoff``
has passed as one command over all six levels, on a clean clone of
``b854e2b``.

Releases 1.0 to 1.2 rebuild
---------------------------

The ECO adds stages and checks and leaves every earlier stage's inputs as
they were, apart from the swap procedures that the grade's tile and top ECOs
now take from ``flow/lib/asap7_slvt.tcl``. Both stages ran again with them,
and the grade's tile, its views, its top and ECO 2 came out to the same
bytes.

Not checked
-----------

- No crosstalk analysis, as in the earlier grades. The 6 ps margin covers
  the readings compared above, not coupling.
- Flat timing with the tiles' shapes ran in func and shift. In bypass every
  tile clock stops, so no path inside, into or out of a tile is timed and
  the tiles' parasitics reach no timed path; bypass was timed flat without
  the shapes (+30.2 ps, +14.7 ps), and not with them.
- The option of clocking the output registers early was judged from the
  split's figures and not laid out.
