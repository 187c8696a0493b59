ACS compare survivors: windows from the model and the acs_compare run
=====================================================================

Sign-off's mutant check on the 58 GBd tile (release 1.2) caught 27 of its 30
drawn mutants and proved 2 equivalent. The three survivors all sit in the
carry-save compare of ``rtl/mlsd_acs.sv``, the function the whole design
exists for, and the standard tile carries the same logic. We added a bench run
that catches them, and changed no design file.

Why they survived
-----------------

Each survivor changes one operand bit of one compare in one early step:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Survivor
     - Compare
     - Effect
   * - 11
     - forward step 1, state 2, ``wins_02``
     - bit 1 of ``~{3'b000, branch_a}`` stuck at 0, so candidate 0 loses to
       candidate 2 when its branch metric has bit 1 clear and candidate 2's is
       equal or one higher
   * - 13
     - forward step 1, state 3, ``wins_23``
     - bit 0 of bm(3, 3) stuck at 0 at the NOT that synthesis builds for the
       first sum (the metrics of step 1 are zero), so an odd bm(3, 3) loses
       to a bm(2, 3) one higher
   * - 18
     - backward step 2, state 1, ``wins_02``
     - bit 1 of ``plus_branch`` stuck at 0 at the first sum's XOR only, so the
       compare's total moves by 2 when bit 1 of bm(1, 2) is set

The compare was read from the mutated netlist of the mutant check: survivor 13
is named after a net of state 3, and its NOT feeds ``wins_23`` of that state
only. In these steps the metrics start at zero or close together, so a flipped
compare moves one state's metric by one or two, or to 0 where the one-hot select
is left with no candidate. That reaches an owned decision only if the survivor
paths stay apart through the rest of the window, which needs small levels
under a strong post-cursor and samples near the decision points. The other
runs' traffic never gave such a window.

The search and the windows
--------------------------

``tests/acs_compare/search.py`` holds the RTL's compare and select with each
change in its own step, state and pair. It first checks the unchanged copy
against the reference model (30,000 steps and 1,500 windows, none differ), then
draws level settings and windows, sets the changed step's sample to one that
flips the compare, and keeps a window where dec_sym differs. With seed 1 it
found three windows for each survivor in 9 s (the table is in
``tb/README.rst``, ACS compare survivors). Survivors 11 and 13 needed SCALE 1
to 11 with ALPHA 15 to 28, survivor 18 SCALE 8 to 18 with ALPHA 24 to 29. On
an inert change (bit 7 of ``~{3'b000, branch_a}`` stuck at 1, always 1) it
draws its bound of 60,000 windows and fails, which ``make
acs-compare-search-case`` requires.

The bench's twelfth run, ``acs_compare``, programs each setting through APB
and places each window in all twelve tiles, three tiles a block. The tile
check loads the same windows on 91 edges after its 3,000 random ones at depth
5, so its random part is the same as before. A copy of the RTL with each change applied by
hand fails the run at both periods and the tile check (``make
acs-compare-cases``), and the RTL as it is passes them (``make
acs-compare-check``).

Mutant check before and after
-----------------------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants`` with its own
``--out`` at each level, on commit ``cf9f623``:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Before (release 1.2 runs)
     - After
     - Coverage after (lines, branches)
   * - mlsd_tile
     - 30 of 30, 6 of 6
     - 30 of 30, 6 of 6
     - 68 of 68, 4 of 4
   * - mlsd_tile_58gbd
     - 27 of 30 (90%), 6 of 6
     - 30 of 30 (100%), 6 of 6
     - 68 of 68, 4 of 4
   * - mlsd_top
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 233 of 233, 95 of 95
   * - mlsd_top_eco1
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 232 of 232, 93 of 93
   * - mlsd_top_58gbd
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 232 of 232, 93 of 93

In the grade tile's draw, ``acs_compare`` is the run that catches survivors
11, 13 and 18 (``mutants.csv``)::

    11,all,caught,"test=acs_compare,seed=12,period_ns=0.8275","rtl/mlsd_acs.sv:43: bit 1 of '~{3'b000, branch_a}' stuck at 0, ...wins_02"
    13,all,caught,"test=acs_compare,seed=12,period_ns=0.8275","forward_step[1].u_acs.state_select[3].branch[18] stuck at 0 in 'not', ..."
    18,all,caught,"test=acs_compare,seed=12,period_ns=0.8275","rtl/mlsd_acs.sv:44: backward_step[2].u_acs.state_select[1].branch[13] stuck at 0 ..."

The top's survivors are the four that ``tb/README.rst`` explains, unchanged.
The runs now take 48 to 53 s together, which sign-off notes as over its 40 s
guide (they took about 42 to 56 s before, depending on the load). The new run
takes about 1.4 s of it.

What did not change
-------------------

No RTL, constraint, flow script or layout changed. ``eco/eco1.patch`` applies
to the new bench with a one-line offset, and the ECO 1 bench runs pass in the
mlsd_top_eco1 run above. The clean clones below rebuilt every
level's DEF and GDS to the bytes of its release (MD5 of DEF and GDS: tile
``3d156655`` and ``c1de4243``, 1.0 top ``12a9e45f`` and ``aac1c29d``, ECO 1
top ``081dc606`` and ``ce92b22e``, grade tile ``adef4e5d`` and ``38164e35``,
grade top ``f455fc6b`` and ``1fff7764``).

CI and the whole run
--------------------

CI passed on a clean clone of ``cf9f623`` with an empty HOME in 1,278 s
(21.3 minutes), beside a whole sign-off run, against 22.3 minutes at release
1.2. The new run's mutants take little of it, and CI's new steps, the search's
repeat and its inert case, take about 20 s. Nothing moved out of CI. On a
clean clone of ``72c82e3``, after the fixes below, CI passed again in 1,210 s
(20.2 minutes) beside the grade top's sign-off run.

``make signoff`` with the release bars (``SIGNOFF_RUN="signoff run
--release"``, an empty HOME) ran on clean clones in two halves, so that it
fit in the time at hand. On commit ``cf9f623``, ``make signoff`` passed its
standard half: mlsd_tile SIGNOFF PASS (28 checks, setup +62.1 ps, hold
+9.8 ps), mlsd_top SIGNOFF PASS (30, +96.5 ps, +14.0 ps), mlsd_top_eco1
SIGNOFF PASS (31, +96.4 ps, +14.0 ps), then every standard check (``make
checks depth-check unit-tests tile-clock-check acs-compare-check
acs-compare-cases signoff-scripts tile-under-top model-check-handoff`` and
``make eco1-checks``). It was stopped as its grade half began.

``make signoff-58gbd`` ran on a clean clone of its own. On ``cf9f623`` it
stopped at once: the grade's abstract is compared with the standard tile's,
which nothing in the grade's half built (fixed in ``cef30f6`` with an
order-only prerequisite). On ``cef30f6`` it passed mlsd_tile_58gbd (SIGNOFF
PASS, 29 checks, setup +20.2 ps, hold +9.8 ps, mutants 30 of 30) and failed mlsd_top_58gbd on 14 checks::

    FAIL  design       2 of 4 items passed, 0 s
    SIGNOFF FAIL mlsd_top_58gbd (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals, record; not applicable: antenna, rebuilt, faults

Every failure reads "there is no file build/mlsd_top_eco1/src/..." or
"files.synth: there is no file build/mlsd_top_eco1/1_synth.v". The grade's
top takes ECO 1's patched sources and synthesis, which only the standard
half built. ``make grade-58gbd`` builds them since ``72c82e3``, and the
grade top's release run and ``make grade-58gbd-checks`` were started again
on the same clone after that fix. The release run ended in SIGNOFF PASS
mlsd_top_58gbd (31 checks, setup +35.7 ps, hold +14.0 ps, 192.4 mW, 64 cells
resized and nothing else changed, mutants 28 of 30 and 18 of 20) after 3,289 s.
``make grade-58gbd-checks`` then passed in 625 s (flat timing in every
mode, scan shift of 79 chains, four-state, floorplan, slices, Vt, the tile's
flow gate and equivalence, the model check with the decision outputs at
-4.3 ps around the models as before, and the tile under the top's wires with
34 margins).

Not done
--------

- ``make signoff`` did not run as one command on one commit. Its standard
  half ran on ``cf9f623`` and its grade half on ``cef30f6`` and
  ``72c82e3``, which change only test scripts' structure, make
  prerequisites and documents.

- The hand-applied changes in ``tests/cases/acs_compare`` are a reading of
  sign-off's mutants, not copies of them. Only the mutant check shows that the
  run catches the mutants themselves, which it did at the grade tile.
