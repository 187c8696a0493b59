Design review
=============

The plan was reviewed before design work began, and a second set of cases
was worked through it later. Each row gives the failing case, its severity,
what was changed (or why nothing was), and the test or run that covers it.
Bench runs are named by their ``+test`` argument (see ``tb/README.rst``).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - At D = 4 the history register already holds block t when tile 0
       needs lanes 44 to 47 of block t-1, so lanes 0 to 3 warm up on the
       wrong samples whenever neighbouring blocks differ.
     - serious
     - A tail register keeps the last D lanes of the history block for one
       more cycle (7D bits, no added latency).
     - ``workload`` (independent random blocks, lanes 0 to 3 and 44 to 47
       compared), ``tail``
   * - R2
     - At D = 5 and 6 tiles 1 and 10 also reach across the block edge,
       which a distributor built for tiles 0 and 11 alone misses.
     - serious above D = 4
     - Every window is cut from one extended sequence: D lanes of block
       t-1, block t, D lanes of block t+1.
     - ``make depth-check``: RTL against the model at D = 2, 5 and 6
   * - R3
     - A level change in mid-traffic lands part-way through the steps of
       five blocks, so a model with one level set per block disagrees.
     - serious
     - Step k uses the levels in its tile's level register in the cycle that
       it registers its branch metrics. The model follows the same rule.
     - ``level_change``
   * - R4
     - A one-cycle load strobe never reaches tiles whose clocks are stopped
       in bypass, so blocks after bypass use old levels.
     - serious
     - The tile level register has no enable and loads on every tile clock.
     - ``level_change`` (write in bypass, then leave)
   * - R5
     - A toggle handshake loses a load when one side is reset between the
       toggle and its capture, and nothing toggles at power-on.
     - serious
     - Four-phase request and acknowledge. The core's acknowledge resets to
       0, the APB side raises a request as its reset ends, and the core-side
       levels reset to the levels of the register reset values.
     - ``core_reset``, ``apb_reset``, ``both_resets``, and the four-state
       simulation after reset
   * - R6
     - In bypass the frozen low-margin flags of the tiles would be counted on
       every valid block, and so would the refill blocks after bypass.
     - serious
     - A counter advances only for a valid block whose MLSD decisions were
       output.
     - ``bypass``, ``margin_align``
   * - R7
     - Holding the bypass control constant in func leaves the clock-gate
       enables and the source select untimed.
     - minor
     - func leaves the bypass control live. Only the bypass mode holds it.
     - top sign-off timing in func, whose gating checks at the twelve tile
       clock gates are met (the flow reads +162 ps at SS and +188 ps at FF),
       in the run record "Whole sign-off of both levels"
   * - R8
     - Sparse top straps over the tiles drop about 105 mV against 18.9 mV for
       the whole 3%.
     - serious
     - M6 straps at most 16 um and M7 at most 25 um apart over the tiles.
       The tile check is fed where the top's M6 straps cross its M5 straps,
       so the M5 run counts in the tile's 1%.
     - sign-off ``ir`` at the tile (0.66%, limit 1%) and at the top with
       each tile's own power (limit 2%), in the run record "Whole sign-off
       of both levels"
   * - R9
     - Add-then-compare ACS needs about 904 ps with derate against 876.5 ps,
       and the merge with its threshold test in one cycle is 143 ps short.
     - minor (estimate)
     - Carry-save compares in the ACS steps and the merge, and the threshold
       test registered one cycle after the decisions.
     - tile placed timing at SS, recorded in ``runs/``
   * - R10
     - With a shared 330 ps clock insertion delay the 450 ps output budget
       would leave no room for clock-to-Q.
     - none
     - The port budgets count from the mean clock arrival at the port
       registers, so insertion delay cancels.
     - top sign-off ``sdc`` and ``clocks`` (port skew 29 ps against 45 ps),
       in the run record "Whole sign-off of both levels"
   * - R11
     - The hub to far-tile distance is about 280 um routed, and the decision
       hop from the merge columns of tiles 0 and 9 to the output register
       (about 260 um) was not budgeted.
     - minor
     - Figures corrected and the decision hop budgeted. The input and output
       registers sit at the hub's west and east sides, and the spare latency
       cycle stays the fallback.
     - top routed timing on extracted wires: transport windows +154 ps and
       levels +129 ps, decision hop +362 ps at SS, recorded in the run record
       "Whole sign-off of both levels"

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - After a completed level transfer a core reset alone returns the core
       to the reset levels, and no request follows, so the detector runs on
       the reset levels while APB reads back the programmed ones.
     - serious
     - The core sets a reload flag in reset and clears it at its next load.
       The flag is synchronized to pclk, and the APB side raises a transfer
       while it is set. The core discards samples until it has reloaded.
     - ``core_reset`` (programmed levels, core reset alone, decisions
       compared after the reset)
   * - C2
     - The plan's text registers the low-margin flag one cycle after the
       decisions, while its table put both in cycle 11. A counter aligned to
       the table counts the flag of the block before.
     - serious
     - The flag is registered at edge D+8, one after the decisions, and the
       counters' valid and source qualifiers are delayed to match.
     - ``margin_align``
   * - C3
     - Tile slots whose M6 straps fall at other offsets leave up to 14 um of
       M5 fed from one end, so a tile passing at 1% drops about 2% in
       another slot.
     - serious
     - The top's M6 straps stand at the same offsets in every tile slot,
       symmetric about the tile's mid-height so that mirrored tiles match,
       and the tile's check is fed at exactly those crossings.
     - sign-off ``ir`` at the tile with those sources, and the floorplan
       check of strap offsets at the top. The top's drop analysis draws a
       tile's current from the middle of its M5 straps, so VDD also has a
       strap pair at mid-height (see the plan's Power section)
