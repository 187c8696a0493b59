ECOs
====

Each ECO changes a released, routed design without touching its sources. The
released RTL, bench and flow stay as they are, so ``make tile top`` still
rebuilds release 1.0 to the same bytes. An ECO's RTL and bench changes are one
patch here, which make applies to a copy under ``build/``, and its layout
change is a script on the routed database.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - ECO
     - Change
     - Files
   * - 1
     - Unmapped reads return zero without PSLVERR, and CONFIG[31:24] reads
       revision 1. Release 1.1.
     - ``eco1.patch``, ``../eco.mk``, ``../flow/mlsd_top/eco1.tcl``,
       ``../signoff/mlsd_top_eco1.toml``, ``../designs/mlsd_top_eco1.json``,
       run record "ECO 1" in ``runs/``
   * - 3
     - PRDATA, PREADY and PSLVERR are held low while the APB reset is
       asserted, on the released top of each grade. Release 1.4.
     - ``eco3.patch`` (applied after ``eco1.patch``), ``../eco3.mk``,
       ``../flow/mlsd_top/eco3.tcl``, ``../signoff/mlsd_top_eco3.toml``,
       ``../signoff/mlsd_top_58gbd_eco3.toml``, ``../designs/mlsd_top_eco3.json``,
       ``../designs/mlsd_top_58gbd_eco3.json``, run record "ECO 3" in ``runs/``

``make top-eco1`` applies ``eco1.patch`` to a copy of ``rtl/`` and ``tb/`` in
``build/mlsd_top_eco1/src``, synthesizes the patched RTL as the reference for
equivalence, runs the ECO stage on ``build/mlsd_top/6_final.odb``, and writes
the ECO top's database, GDS, views and a picture of the changed area. The
patch's bench part fails on the unpatched RTL, which shows that it tests the
change.

``make eco3`` applies ``eco1.patch`` and then ``eco3.patch`` to a copy in
``build/mlsd_top_eco3/src``, synthesizes it as the reference of both grades'
ECO netlists, and runs the ECO stage on ``build/mlsd_top_eco1/6_final.odb``
and ``build/mlsd_top_58gbd_eco2/6_final.odb``. ECO 2 is a timing ECO with no
RTL change, and its stage stands in ``../grade_58gbd_eco2.mk``. The bench
part of ``eco3.patch`` ends the apb_reset run with accesses that presetn
cuts, and ``make eco3-bench-case`` shows that run failing on ECO 1's RTL.
