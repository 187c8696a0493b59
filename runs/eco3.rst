ECO 3: APB outputs held low in the APB reset
============================================

An APB access whose completing cycle presetn fell into completed during the
reset. The register bank drives PREADY, PRDATA and PSLVERR from registers that
the synchronized APB reset clears synchronously. The synchronizer asserts
without a clock, but the registers clear only at the next pclk edge, so for
the rest of the cycle in which presetn falls they still present the access
that was completing. A write was acknowledged at the next edge and lost, a
read completed while the bank was in reset, and a failing write raised
PSLVERR in it. Every release up to 1.3 has this, at both grades.

ECO 3 gates the three outputs with the APB reset select (``apb_reset_n``, the
synchronizer's output in functional use and presetn in test mode), so they
fall with presetn and stay low until the registers have been released. The
RTL change is four lines of ``mlsd_top`` in ``eco/eco3.patch``, applied to a
copy after ECO 1's patch. The layout change is ``flow/mlsd_top/eco3.tcl``,
run on the routed top of each grade: release 1.1's ECO 1 top and release
1.3's ECO 2 top. The tiles do not change.

Test
----

The patch's bench part adds 17 accesses in mid-traffic that presetn cuts:
presetn falls just after the wait state, mid-cycle or just before the
completing edge, for its minimum of four pclk cycles or for 5 to 12. There are
writes, reads and failing writes, 12 in functional use and 5 in test mode.
PREADY, PRDATA and PSLVERR are checked at every pclk edge from the setup phase
to the edge after the access, the access must complete at the fourth edge
after presetn rises (the second in test mode), and the register is read back.
Sign-off's bench takes twelve runs at most, so the sequence ends the apb_reset
run. On ECO 1's RTL that run stops at the first access
(``make eco3-bench-case``)::

    %Error: mlsd_bench_pkg.sv:3045: Assertion failed in mlsd_bench_pkg.mlsd_bench.cut_access_fault:
    apb_reset: write of 0000007a to 014, presetn low 0.22 ns after P1 for 4 cycles: PREADY is 1 at P2,
    with presetn low, so the access completes in the APB reset

With every failure printed, all 17 accesses fail at that edge, the writes of
SCALE read back 0x50 and the failing writes raise PSLVERR in the reset. On
ECO 3's RTL the run passes in 22 s (the apb_reset run alone took 14 s
before). The released apb_reset run did not catch the fault, since its
accesses begin in the reset rather than being cut by it.

Netlist change
--------------

In both routed tops each APB output is driven by its own BUFx2 at the south
edge, at x = 149 to 168 um and y = 5.1 um, below tile 10's slot. The stage
finds each output's last buffer through the port's net, checks that the net
holds only that buffer and the port, and puts an AND2x2 ahead of the buffer:
the gate takes the net that fed the buffer and the reset, and drives the
buffer. A first version drove the ports from the gates directly, and
sign-off's electrical check failed it (``port_buffers: 34 ports meet logic
with no buffer or pad between``). The reset select (``u_apb_reset_mux.u_select``)
stands 150 um away in the hub, so one BUFx4f beside the outputs takes its
nearest buffered copy (``net8348``) and drives the 34 gates.

The cells go into free sites by the script of ECO 1, now shared in
``flow/mlsd_top/eco_cells.tcl``: 118 fill cells removed and 18 placed in the
gaps, no placed cell moved. The south rows at y = 5.4 um are cut short by the
tiles, and the placer then offered sites past a short row's end, since it
listed the cells of every row at that height. Each span now ends at its own
row's edge, and ECO 1 rebuilt to the same bytes with the change.

The stage reads the start's parasitics ahead of the constraints, so that the
port budgets count from sign-off's reference register.

The picture shows the new cells (selected) and their nets at the south edge
of the standard ECO top, with tile 10's slot above them. ``make top-eco3``
draws it as ``build/mlsd_top_eco3/eco_area.png``, and
``doc/images/eco3_apb_outputs.png`` is a copy of that file.

.. image:: ../doc/images/eco3_apb_outputs.png
   :width: 600
   :alt: the 34 output gates and the reset buffer beside the APB pins

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage timing (flow)
     - Release 1.1 top
     - Standard ECO 3
     - 58 GBd ECO 3
   * - Setup at SS, whole top
     - +90.5 ps
     - +90.5 ps
     - +30.2 ps (release 1.3: +30.2)
   * - Hold at FF, whole top
     - +14.7 ps
     - +14.7 ps
     - +14.7 ps
   * - APB outputs, setup at SS
     - +5,150.2 ps
     - +5,120.2 ps
     - +5,120.2 ps
   * - APB outputs, hold at FF
     - +84.3 ps
     - +92.9 ps
     - +92.9 ps
   * - Cells added, nets routed again
     -
     - 35, 70
     - 35, 70
   * - Router violations
     -
     - 0
     - 0

presetn now reaches the outputs without a clock. ``make eco3-reset-outputs``
times it with the synchronizer's clear arcs enabled: 553.8 ps at SS at the
latest in func and 479.2 ps in shift, against bounds of 5.5 and 2.75 ns, at
both grades. On release 1.1's top the same report finds no path and fails, as
it must (``make eco3-reset-outputs-case``).

Sign-off
--------

Both tops' sign-off configurations include their grade's limits and the shared
top settings, with a ``[frozen]`` table against their start's routed DEF
(ports, pins, pin order, outline, clock tree and placement) and the ECO's
goals. The first whole runs (``--record``) passed every check but the goals:
71 nets were rerouted against the 70 derived from the change. The 71st is
``net12299``, tile 10's ``win_data[51]`` beside the APB pins, which the
detailed router moved around the new wires with its pins unchanged, so the
goal allows one such neighbour. The standard top's first run also failed
levels, since this machine had no sign-off run of the standard tile yet,
and recorded 12.2 mW for the top alone. After the standard tile's own run
(SIGNOFF PASS, 28 checks), the standard top's whole run was repeated with
``--record``, and each top then had a ``--release`` run. The last lines of
the 58 GBd top's release run, the standard top's whole run and its release
run:

::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mlsd_top_58gbd_eco3: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS mlsd_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mlsd_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - Standard ECO 3
     - 58 GBd ECO 3
   * - Run
     - whole, ``--record``, then ``--release``
     - ``--release``
   * - Setup at SS, hold at FF
     - +96.4 / +14.0 ps (release 1.1: +96.4 / +14.0)
     - +35.7 / +14.0 ps (release 1.3: +35.7 / +14.0)
   * - Port register skew
     - 29.1 ps of 45.2
     - 29.1 ps of 41.4
   * - Static IR drop at the top
     - 1.42%
     - 1.52%
   * - Power on the workload
     - 179.9 mW
     - 192.4 mW
   * - Cells added, removed, resized, moved; nets rerouted
     - 35, 0, 0, 0; 71
     - 35, 0, 0, 0; 71
   * - Mutants (all, control), coverage
     - 93.3%, 90.0%; 100%, 100%
     - 93.3%, 90.0%; 100%, 100%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The four surviving mutants are those listed since release 1.0. The grade's
tile was signed off again on this machine first (SIGNOFF PASS, 29 checks),
since the grade's top reads its run.

Checks
------

``make top-eco3-checks`` and ``make grade-58gbd-eco3-checks`` passed on both
ECO tops: the flow gate, equivalence of the routed netlist with ECO 3's RTL,
the floorplan and Vt checks, four-state simulation (PREADY and PSLVERR known
in 95 pclk cycles, PRDATA in 17 read completions), scan shift through the 79
chains, flat timing in every mode, the tile under the top's wires, the
hand-off of release 1.4 and its model check (20 rows within 0.5 ps at both
grades). At the 58 GBd grade every port group around the models stands at or
above ECO 2's margin of 6 ps, the least the decisions' setup at SS, +11.8 ps
(release 1.3: +11.9), and the largest difference between the readings is
4.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat timing, setup at SS / hold at FF
     - Standard ECO 3
     - 58 GBd ECO 3
   * - func
     - +55.5 / +9.7 ps
     - +15.1 / +9.7 ps
   * - bypass
     - +90.5 / +14.7 ps
     - +30.2 / +14.7 ps
   * - shift
     - +1,659.8 / +9.7 ps
     - +1,659.8 / +9.7 ps

Each start's netlist against ECO 3's RTL ends as a difference, as it must
(``make eco3-equiv-release-cases``), and the checks' bad cases fail on the
standard ECO top (``make top-eco3-checks-cases``) and on the grade's
(``make grade-58gbd-eco3-checks-cases``), 27 cases at the grade. ``make
eco3-bench-case`` and ``make eco3-reset-outputs-case`` fail as described above.

Rebuild and CI
--------------

This checkout rebuilt every released level to its release's bytes first,
and again after the constraint comments on the resets changed. On a clean
clone of ``2cbaef0`` with an empty HOME, ``make ci`` passed in 15.8 minutes
beside a sign-off run, and its layouts and a following ``make`` of the GDS
gave both ECO tops the bytes of this checkout: standard DEF ``a8a2523f``,
GDS ``8a84afa3``; 58 GBd DEF ``ceebb90b``, GDS ``61cbd115``. The first CI
attempt, at ``9befd3d``, failed the tile's floorplan check, since the ECO
procedures with their M7 route then stood in ``flow/lib``, which the tile's
settings include. ``make signoff`` was not run as one command.

Not checked
-----------

- The bench's master always holds an access that presetn cuts. A master
  that drops it in the reset, presetn falling exactly on an edge, before the
  wait state or later in a longer access, and writes to CTRL and SNAPSHOT
  across the reset are not exercised.
- The apb_reset run now takes 22 s, which adds to the bench's total over
  sign-off's 40 s guide (listed since release 1.2).
- The timing models hold no arc from presetn, and the chip is given the
  delay to the outputs as a figure only.
