Closure at RTL freeze: outline goals, flat timing in every mode, the tile under the top's wires
===============================================================================================

The RTL stayed frozen at ``ed2d140`` and the layouts were rebuilt from the
sources of commit ``d53324c`` by ``make tile top`` (the tile in 1 minute 40
seconds, the top in about 3 minutes on 8 threads). Nothing in the flow
changed, and the whole sign-off runs below recorded the same 34 figures as
``runs/signoff.csv`` already held, so the layouts are those of the record
"Whole sign-off of both levels".

Outline goals
-------------

The locked limits now hold the outline frozen at RTL freeze as a goal on die
area. ``signoff run signoff/mlsd_tile.toml -j 8 --record`` and then
``signoff run signoff/mlsd_top.toml -j 8 --record``, with the limits of
commit ``e1ae184``, both passed whole, in 25 and 48 minutes::

    PASS  goals        1 of 1 items passed     die_area_um2 5709.2 (at most 5720)
    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  goals        3 of 3 items passed     die_area_um2 1.1268e+05 (at most 1.129e+05)
    SIGNOFF PASS mlsd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Die area
     - Goal
     - Measured
   * - mlsd_tile
     - at most 5,720 um2 (93.15 x 61.29 um)
     - 5,709.16 um2
   * - mlsd_top, the L's bounding box
     - at most 112,900 um2 (311.9 x 361.3 um)
     - 112,678 um2

The top's abstract blocked every layer over the whole bounding box, the notch
included, and blocked Pad although the top draws nothing there. The views
stage now fits the obstructions to the L and drops the Pad one
(``flow/mlsd_top/lef_outline.py``). Sign-off reads the tile's abstract only,
so its runs are unaffected.

Flat timing in every mode
-------------------------

``make flat-timing`` now times func, bypass and shift, each corner in a
session of its own, since with both corners loaded one hold figure on a port
path moved by 0.08 ps. It took 1 minute 50 seconds on 4 threads. In bypass the
tiles' clocks are stopped, so only the top's paths are timed, and the
registers that get no clock must be exactly the tiles'.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Mode
     - Group
     - Slack (ps)
     - Worst endpoint
   * - func, SS
     - all, inside the tiles
     - +55.5
     - ``u_tile_2/backward_step[5].u_acs.path_metric[7]``
   * - func, FF
     - all, inside the tiles
     - +9.7
     - ``u_tile_0/forward_step[4].delayed.sample_delay[1]``
   * - func, SS / FF
     - into the tiles
     - +130.3 / +25.0
     - ``u_tile_5/level[48]`` / ``u_tile_10/level[94]`` from ``scan_in[64]``
   * - func, SS / FF
     - out of the tiles
     - +106.4 / +46.2
     - ``u_regbank.counter[154]`` / ``u_assembler.dec_data[41]``
   * - bypass, SS
     - all
     - +90.5
     - ``u_regbank.counter[154]``
   * - bypass, FF
     - all
     - +14.7
     - ``u_assembler.slicer_delay[227]``
   * - shift, SS
     - chains into / out of the tiles
     - +3,845.4 / +3,826.0
     - ``u_tile_3/level[94]`` / ``scan_out[17]``
   * - shift, FF
     - chains into / out of the tiles
     - +25.0 / +53.1
     - ``u_tile_10/level[94]`` / ``scan_out[64]``
   * - shift, FF
     - all, inside the tiles
     - +9.7
     - as func

::

    bypass ss: unclocked registers 29076, expected 29076 (tile registers 29076), clocked of those 0, others unclocked 0
    shift ff: chain_into_tiles   hold  slack    25.0 ps, from scan_in[64] to u_tile_10/level[94]$_DFF_P_
    shift ff: chain_out_of_tiles hold  slack    53.1 ps, from u_tile_10/window[78]$_DFF_P_ to scan_out[64]
    FLAT PASS: logs in build/verify/flat_timing

The 29,076 unclocked registers are 12 tiles of 2,423, and no top register is
among them. Func and shift leave none unclocked. The bad cases fail as they
must (``make flat-timing-cases``): a bypass constraint file that leaves tile
3's gate open and stops one hub clock leaf reports 2,423 registers clocked and
33 unclocked that should not be, and a shift file that binds a chain across a
tile boundary fails setup into the tiles by 854.6 ps and hold out of them by
699.5 ps. Nothing missed, so ``signoff/pending`` gained no row.

The worst hold into the tiles is a scan input even in func, since a scan
flop's scan input is timed whatever scan_en holds. At +25.0 ps it is well
clear of the tile's own +9.7 ps.

The tile under the top's wires
------------------------------

The run record "Tile under the top's M6 and M7 wires" gives the method and
every slot. The top's shapes over the most crossed slot, u_tile_4 (42.0 mm of
M6 and M7), add 943 fF to the tile's nets:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Slack (ps)
     - Without
     - With
   * - Tile, setup at SS
     - +55.5
     - +53.3
   * - Tile, hold at FF
     - +9.7
     - +9.9
   * - Flat, every slot under its own shapes, setup at SS
     - +55.5
     - +53.3
   * - Flat, every slot under its own shapes, hold at FF
     - +9.7
     - +9.8

No margin went negative, so the layout was left as it is. Hold does not get
worse because the load slows launch and capture clocks alike. A hand bound
that slows only the capture clock by twice the load's delay leaves +5.6 ps.

Unchecked
---------

- The tile's figures here are the flow's timing (+55.5 ps and +9.7 ps), on
  the same footing with and without the top's wires. Sign-off reads +62.1 ps
  and +9.8 ps on the same tile, and it was not run on the loaded tile.
- Crosstalk beyond the hand bound, the top's vias over the tiles and the
  top's own side of the coupling were not analysed.
- Flat timing compares no TT corner.
