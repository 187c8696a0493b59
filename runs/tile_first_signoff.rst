Tile, first whole sign-off
==========================

``signoff run signoff/mlsd_tile.toml`` on the routed tile at D = 5.

::

    PASS  design, size, equiv, rtl, structure, crossings
    PASS  placement, grid, routing, drc, lvs
    PASS  corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
    FAIL  bench, gatesim            (the top's bench, by which the tile is tested)
    ERROR coverage, mutants, power, ir, record
    figures: setup_slack_ns=0.062129 hold_slack_ns=0.009788 utilisation_pct=67.88
             placed_cells=26289 synth_cells=24065 drc_stock_markers=9397

Every layout, logic and timing check passed. The failures all come from the
top's testbench, which was not finished at the time: its workload ran but did
not close on the line that sign-off reads, so nothing that runs it (bench,
gatesim, coverage, mutants, the workload's power and therefore the IR drop)
could pass. These items stand in ``signoff/pending``. An estimate of our own
at TT with an activity of 0.2 (12.9 mW), fed at the 153 M5 and M6 crossings,
dropped 0.76% on VDD and 0.73% on VSS against the tile's 1%. That figure is an
estimate, not the sign-off drop.
