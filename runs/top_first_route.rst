Top, first placement and route
==============================

The top holds the twelve tile macros (four mirrored), the hub and the channel
repeaters on the L outline (311.9 x 361.3 um, notch a third of the width and
two fifths of the height). ``make top`` ran every stage on the tile's views.

First placement, with no timing repair, missed by 968 ps::

    scan_out from tile 0 to the south edge     -968 ps
    level bus to tile 0                         -142 ps
    transport, hub to tile windows               +53 ps
    decision hop, tile to output register       +240 ps
    dec_data outputs                             -10 ps

The long nets crossed the die unbuffered. One round of setup repair left
-424 ps, because the legalizer moved repair buffers that landed over a tile
into the channels, far from where the repair had put them. Placement now
repairs before and after legal placement, which gave WNS 0 on placement
estimates.

After the tree, repair at SS and FF, global and detailed routing and an ECO
stage on extracted wires, the flow reported +155.6 ps of setup at SS and
+10.4 ps of hold at FF with no router violation. The clock tree balances each
tile against its view's insertion delay, and a trim buffer ahead of each tile's
clock gate takes up what is left over 5 ps. Tile registers arrive within
-9.1 to +1.2 ps of the hub's mean at SS in flat timing.

Sign-off's timing and layout groups then passed on the routed top::

    PASS  placement, macros, grid, routing, corners, parasitics
    PASS  slack, clocks, electrical, sdc, constrained, exceptions
    ERROR power, ir                 (the bench did not build its workload yet)
    setup_slack_func_SS_ns=0.170733  hold_slack_func_FF_ns=0.009996
    setup_slack_shift_SS_ns=1.288878 router_violations=0 placed_cells=20217

Flat timing across the hierarchy (the project's own script) gave +55.5 ps of
setup at SS (inside the tiles) and +9.7 ps of hold at FF, with +161 ps into
the tiles and +172 ps out of them. The worst transport and decision-hop paths
are therefore well inside one cycle, and the spare latency cycle of the plan is
not spent. Power and IR drop at the top are not yet judged.
