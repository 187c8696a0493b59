ECO 1: read-as-zero and the revision field
==========================================

ECO 1 is the first functional change after release 1.0. A read of an unmapped
APB offset now completes with PSLVERR low and PRDATA zero, and CONFIG[31:24]
reads the design revision, 1 (``doc/interface.rst``, Registers). Release 1.0
stays as it is: its RTL, bench and flow are unchanged, and ``make tile top``
still rebuilds its databases to the same bytes. The RTL and bench changes are
``eco/eco1.patch``, which ``make top-eco1`` applies to a copy in
``build/mlsd_top_eco1/src``. The layout change is the scripted stage
``flow/mlsd_top/eco1.tcl`` on the routed 1.0 top, and the tile does not
change.

The patched bench passes every run on the patched RTL. On the 1.0 RTL its
``registers`` run fails with 80 errors, starting with::

    ERROR registers: CONFIG (004) reads 00300c05, expected 01300c05
    ERROR registers: read of 024 gave pslverr 1
    BENCH FAIL registers (80 errors)

Netlist change
--------------

Neither change needs a register, so the clock tree, the scan chains and the
tile stay as they are. The patched RTL synthesizes to the same registers with
new next-state logic for ``u_regbank.pslverr`` and ``u_regbank.prdata[24]``.
Copying those cones from the new netlist would have brought in the read
multiplexer and the level arithmetic behind bit 24. We therefore patched the
old next states by hand:

- pslverr. The old next state was the first access cycle ANDed with
  ``pwrite ? !writable : !readable``. ANDing it with pwrite leaves the write
  errors and drops the read errors.
- prdata[24]. The old next state already set bit 24 for ID and the sign of a
  LEVEL. A read of word 1 in the first access cycle now sets it too, so
  CONFIG reads 0x01300C05.

Before patching anything, the stage looks up each object by name or by what
drives it:

- The three registers by their RTL names.
- The first access cycle as the D net of ``u_regbank.pready``.
- Each address bit and pwrite as the copy of the port nearest the register,
  found by walking the port's buffer tree.

It also checks that each patched register's QN reaches its port through an
odd number of inverters, so that its D pin carries the register's next value.
No numbered instance is named.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Cell
     - Type
     - Function
   * - eco1_pslverr_write
     - AND2x2
     - old pslverr next state AND pwrite
   * - eco1_address_high
     - OR5x1
     - paddr[11:7] not all zero
   * - eco1_address_low
     - OR4x1
     - paddr[6:3] not all zero
   * - eco1_config_read
     - NOR3x1
     - neither of those, and a read
   * - eco1_config_select
     - AND3x1
     - first access cycle, paddr[2], read of word 1
   * - eco1_config_revision
     - OR2x2
     - old prdata[24] next state OR the CONFIG read

Six cells were added, and none was removed or resized. The sweep of dead
logic found nothing, since both old next states still feed the new gates.
The change touched 20 nets. Six are new, and fourteen gained a load: both old
next states, the first access cycle, one copy of each of paddr[2] to
paddr[11], and one copy of pwrite, which both registers share.

New cells
---------

Each new cell takes the free span nearest its register, where free means
empty or filled. The fill under it is removed, and no placed cell moves.
eco1_pslverr_write abuts the pslverr flop on its left (128.250, 157.140 um).
The five CONFIG gates lie within 0.8 um of the prdata[24] flop at
(163.998, 146.340 um) across, in its row and up to two rows above and
below. The stage
removed 25 fill cells and put 4 fillers in the gaps that the cut fillers
left. ``make top-eco1`` draws the changed area in
``build/mlsd_top_eco1/eco_area.png``. We looked at the picture and at the
router's and the timing reports before calling the stage done. The picture
is committed as ``doc/images/eco1_register_bank.png``, a copy of that file.

.. image:: ../doc/images/eco1_register_bank.png
   :width: 400
   :alt: the five CONFIG gates beside the prdata[24] flop, with their nets

Routing
-------

The stage opens an incremental global route before the edits and strips the
wires of every net whose pins changed (20 nets). It then closes the global
route and runs a detailed route over the top on M2 to M7. The first iteration
left one M2 violation (not enough metal overlap), and the second left none. The router's report is empty,
and the stage takes 17 s on 8 threads. Sign-off's frozen check counts 20
rerouted nets, so the router moved no neighbour.

Frozen check and goals
----------------------

``signoff/mlsd_top_eco1.toml`` starts from the 1.0 routed top
(``build/mlsd_top/6_final.def``). It keeps ports, pin shapes, pin order,
outline, clock tree and placement, with nothing excepted. The goals below
come from the size of the change. One gate takes the read error off
PSLVERR. Five gates decode word 1 from ten address bits and pwrite and merge
it into PRDATA[24], with OR5 the widest OR that the kit has. The net bound
allows a second copy of pwrite.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - Measured
     - Check
   * - cells_added
     - <= 6
     - 6
     - frozen
   * - cells_removed
     - 0
     - 0
     - frozen
   * - cells_resized
     - 0
     - 0
     - frozen
   * - cells_moved
     - 0
     - 0
     - frozen
   * - nets_rerouted
     - <= 21
     - 20
     - frozen
   * - die_area_um2
     - 112,678.44, unchanged
     - 112,678.44
     - placement

Timing before and after
-----------------------

``make top-eco1-timing`` times each mode at each corner in a session of its
own, on the 1.0 top and on the ECO top, with each one's extracted
parasitics. Figures in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Mode, corner
     - Figure
     - Top, 1.0
     - Top, ECO 1
     - APB in, 1.0
     - APB in, ECO 1
   * - func SS
     - setup
     - +90.1
     - +90.1
     - +4,422.0
     - +4,412.8
   * - func FF
     - hold
     - +14.7
     - +14.7
     - +58.7
     - +58.7
   * - bypass SS
     - setup
     - +90.1
     - +90.1
     - +4,422.0
     - +4,412.8
   * - bypass FF
     - hold
     - +14.7
     - +14.7
     - +58.7
     - +58.7
   * - shift SS
     - setup
     - +1,672.0
     - +1,662.8
     - +1,672.0
     - +1,662.8
   * - shift FF
     - hold
     - +14.7
     - +14.7
     - +58.7
     - +58.7

The APB outputs moved by under 1 ps (func SS setup +5,148.2 to +5,147.6, FF
hold +87.3 to +87.4). Hold at SS and setup at FF moved by at most 0.1 ps,
apart from shift setup at FF (+2,165.4 to +2,160.5). The new gates lengthen
only the APB input paths into prdata[24] and pslverr. In shift, where the
APB budget is 45% of the 5 ns cycle, one of those paths is the worst.

Hand-off models
---------------

``make eco1-checks`` times the 1.1 models in a wrapper against the routed ECO
top. All 20 rows agree within 0.5 ps (tolerance 5 ps). Against release 1.0's
models, every figure moved by under 1 ps except APB setup, which fell from
+4,419.1 to +4,409.8 ps at SS and from +4,912.3 to +4,907.3 ps at FF.

Sign-off
--------

``signoff run signoff/mlsd_top_eco1.toml -j 12 --record`` passed in 39
minutes on the ECO top, after the tile's whole run on the same machine. The
record check had nothing to compare with yet, and it wrote the ECO top's 18
figures to ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 113 s
    PASS  frozen       6 of 6 items passed, 376 s
    PASS  bench        15 of 15 items passed, 408 s
    PASS  slack        60 of 60 items passed, 455 s
    PASS  mutants      2 of 2 items passed, 1739 s
    PASS  drc          3 of 3 items passed, 2353 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: cells_added=6 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20
    SIGNOFF PASS mlsd_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The same day, the whole runs of the tile and the 1.0 top passed again on the
databases that ``make tile top`` rebuilt (the same bytes as at release 1.0),
the top with its record compared. Sign-off's figures of both tops:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top, 1.0
     - Top, ECO 1
   * - Setup at SS, func (ps)
     - +96.5
     - +96.4
   * - Hold at FF, func (ps)
     - +14.0
     - +14.0
   * - Port register skew, core_clk at SS (ps)
     - 29.0
     - 29.0
   * - Static drop, VDD and VSS
     - 1.38%, 1.42%
     - 1.38%, 1.42%
   * - Power on the workload (mW)
     - 179.9
     - 179.9
   * - Cell area of the top's own cells (um2)
     - 2,661.4
     - 2,662.1
   * - Wire length (um)
     - 435,839
     - 436,290
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100% (232 lines, 93 branches)
   * - Mutants, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0% (28 of 30, 18 of 20)

The project's own checks pass on the ECO top (``make eco1-checks``, 11
minutes). These are the flow gate, equivalence with the patched RTL,
floorplan, Vt, four-state on the patched RTL, scan shift through all 79
chains, flat timing (func +55.5 / +9.7 ps, bypass +90.5 / +14.7 ps, shift
+1,659.9 / +9.7 ps), the tile under the top's wires (34 margins) and the
model check. ``make eco1-checks-cases`` saw each of their bad cases fail,
and a new one too: the 1.0 netlist against the patched RTL ends as a
difference.

Runs that failed
----------------

The first whole run of the ECO top ran beside the whole run of the 1.0 top
and the project's checks. After 750 s the system's out-of-memory killer
ended it (exit 137). Its process held 8.5 GB, and the machine's 47 GB were
taken. ``make signoff`` therefore signs off the two tops one after the other.

What was not checked
--------------------

- No ``--early`` run for the ECO top. Its floorplan and placement are the
  1.0 top's, which CI judges.
- The reference model does not cover the register bank, so it did not
  change.
- The ten runs of the bench other than ``registers`` do not touch CONFIG or
  an unmapped offset, so only that run tells the revisions apart.
- No crosstalk analysis of the new nets, as for the rest of the design.
