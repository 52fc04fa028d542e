Spare cells
===========

Run ``spare_cells`` built the flow of commit 359068a with the spare stage,
from the synthesis, floorplan, grid and placement of run ``r2_base``. Run
``r2_base`` is the build of commit 679c029, the same RTL and flow without the
spare stage, and gives the figures before. The openroad stages of
``spare_cells`` ran on four threads. The check-floorplan output below is that
of commit 70b8ebd.

The spare stage (``flow/spare.tcl``) placed 18 groups of 14 cells on
``4_place.odb`` and wrote ``4_0_spare.odb``:

.. code-block:: text

   spare: column_0     group 0 at 234.9, 398.1 um, 14 cells, 4 tie cells, flops on tree core
   ...
   spare: u_apb        group 0 at 51.5, 315.6 um, 14 cells, 4 tie cells, flops on tree pclk
   spare: u_trig       group 0 at 2162.4, 455.5 um, 14 cells, 4 tie cells, flops on tree core
   ...
   spare: 18 groups, 252 cells and 90 tie cells, 3919 um2

Legalization moved no cell more than 17.4 um. The scan stage stitched
the 18 spare flip-flops with the rest (3,838 flops in eight chains of 479 or
480, against 3,820 in chains of 477 or 478 in ``r2_base``). The tree builder
took them as sinks (3,574 clk_core sinks against 3,558, and 85 pclk sinks
against 83), with the clk_core arrivals spread by 0.456 ns at slow against
0.454 ns, both estimates with placement parasitics.

``make check-floorplan`` on ``4_1_scan.odb``:

.. code-block:: text

   PASS chains             8 chains of 479 or 480 flops, every scan flop chained
        spare column_0     planned 1, found inv_1 6, buf_2 3, nand2_1 6, nor2_1 6, and2_1 3, or2_1 3, xor2_1 3, a21oi_1 3, o21ai_1 3, mux2_1 3, sdfrbpq_1 3
        spare column_1     planned 1, found inv_1 6, buf_2 3, nand2_1 6, nor2_1 6, and2_1 3, or2_1 3, xor2_1 3, a21oi_1 3, o21ai_1 3, mux2_1 3, sdfrbpq_1 3
        spare column_2     planned 1, found inv_1 2, buf_2 1, nand2_1 2, nor2_1 2, and2_1 1, or2_1 1, xor2_1 1, a21oi_1 1, o21ai_1 1, mux2_1 1, sdfrbpq_1 1
        spare column_3     planned 1, found inv_1 2, buf_2 1, nand2_1 2, nor2_1 2, and2_1 1, or2_1 1, xor2_1 1, a21oi_1 1, o21ai_1 1, mux2_1 1, sdfrbpq_1 1
        spare column_4     planned 1, found inv_1 10, buf_2 5, nand2_1 8, nor2_1 8, and2_1 4, or2_1 4, xor2_1 4, a21oi_1 4, o21ai_1 4, mux2_1 4, sdfrbpq_1 4
        spare column_5     planned 1, found inv_1 6, buf_2 3, nand2_1 8, nor2_1 8, and2_1 4, or2_1 4, xor2_1 4, a21oi_1 4, o21ai_1 4, mux2_1 4, sdfrbpq_1 4
        spare column_6     planned 1, found inv_1 2, buf_2 1, nand2_1 2, nor2_1 2, and2_1 1, or2_1 1, xor2_1 1, a21oi_1 1, o21ai_1 1, mux2_1 1, sdfrbpq_1 1
        spare column_7     planned 1, found inv_1 2, buf_2 1, nand2_1 2, nor2_1 2, and2_1 1, or2_1 1, xor2_1 1, a21oi_1 1, o21ai_1 1, mux2_1 1, sdfrbpq_1 1
        spare u_cfg        planned 2, found inv_1 4, buf_2 2, nand2_1 4, nor2_1 4, and2_1 2, or2_1 2, xor2_1 2, a21oi_1 2, o21ai_1 2, mux2_1 2, sdfrbpq_1 2
        spare u_apb        planned 2, found inv_1 4, buf_2 2, nand2_1 4, nor2_1 4, and2_1 2, or2_1 2, xor2_1 2, a21oi_1 2, o21ai_1 2, mux2_1 2, sdfrbpq_1 2
        spare u_trig       planned 3, found inv_1 6, buf_2 3, nand2_1 6, nor2_1 6, and2_1 3, or2_1 3, xor2_1 3, a21oi_1 3, o21ai_1 3, mux2_1 3, sdfrbpq_1 3
        spare u_builder    planned 3, found inv_1 6, buf_2 3, nand2_1 6, nor2_1 6, and2_1 3, or2_1 3, xor2_1 3, a21oi_1 3, o21ai_1 3, mux2_1 3, sdfrbpq_1 3
   PASS spare_cells        252 of 252 planned, inputs tied, outputs free, 3919 um2 with their tie cells
   PASS spare_regions      12 regions at least as planned
   check_floorplan: all checks passed on build/flow/4_1_scan.odb

Columns 0, 1, 4 and 5 hold more than their own group, because the unit
groups lie in them (``u_apb`` in column 0, ``u_cfg`` in column 1, ``u_trig``
and ``u_builder`` across columns 4 and 5). Every other check of the script
passed on the same database.

The planted case ``tests/cases/emptied_spare_region.tcl``, put into a copy of
``4_1_scan.odb`` by ``scripts/plant_case.tcl`` as the fault
``check_floorplan_emptied_spare_region`` does, moves the three groups of
``u_trig`` onto the group of column 0. check-floorplan then failed, with
every other check passing:

.. code-block:: text

   spare u_trig       planned 3, found inv_1 0, buf_2 0, nand2_1 0, nor2_1 0, and2_1 0, or2_1 0, xor2_1 0, a21oi_1 0, o21ai_1 0, mux2_1 0, sdfrbpq_1 0
   FAIL spare_regions      fewer than planned in u_trig 42 short
   check_floorplan: 1 checks failed on build/flow/4_1_scan.odb

On ``r2_base``'s ``4_1_scan.odb``, which has no spares, it failed with
``FAIL spare_cells 0 of 252 planned`` and every region short.

The first check on ``4_5_repair.odb`` failed ``spare_cells``, since timing
repair had put hold cells (``sg13g2_dlygate4sd3_1``) between four spare flops
and the next flop of their chain, and the script took only buffers there.
The scan output of a flop may now pass through any delay cell, as the chain
check already allowed, and the database passes.

.. list-table:: Spares through the flow (run ``spare_cells``)
   :header-rows: 1

   * - Database
     - check-floorplan
     - Spares against ``4_1_scan.odb``
   * - ``4_2_cts.odb``
     - all passed
     - 342 of 342, none resized, rewired or freed of ``dont_touch``, 104 moved by at most 38.9 um
   * - ``4_5_repair.odb``
     - all passed
     - 342 of 342, none resized, rewired or freed of ``dont_touch``, 129 moved by at most 48.4 um
   * - ``5_1_grt.odb``
     - all passed
     - as ``4_5_repair.odb``, none moved
   * - ``5_2_route.odb``
     - all passed
     - as ``4_5_repair.odb``, none moved

The moves are the legalizer's, making room for clock and repair buffers, and
no spare left its region. Every stage's ``check_placement`` passed. The
comparison of names, cells, pins and places was made with a scratch script
that is not part of the repository.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``r2_base``
     - ``spare_cells``
   * - cell area on ``4_1_scan.odb`` (check-floorplan)
     - 421,215 um2
     - 425,116 um2
   * - timed endpoints, ``signoff --early`` on ``4_1_scan.odb``
     - 26,019
     - 26,073
   * - worst setup slack after repair (func_640, placement parasitics)
     - +0.66 ns
     - +0.58 ns
   * - worst setup slack at global route
     - +0.23 ns
     - +0.12 ns
   * - worst hold slack after repair and at global route
     - -0.41 ns
     - -0.41 ns
   * - global route overflow
     - 0
     - 0
   * - detailed route violations, antenna diodes added after it
     - not run
     - 0, 6 (one round, then 0 violations)

``signoff run signoff/icecap_l1b.toml --early build/flow/4_1_scan.odb``
passed ``lock``, ``constrained`` (26 of 26), ``exceptions`` (3 of 3) and
``sdc`` (36 of 36), so the spare flops are clocked and constrained in every
mode. ``make scan-shift`` on the netlist of ``5_1_grt.odb`` passed, with the
spare flops in the chain order:

.. code-block:: text

   scan flops 3838, on chains 3838, plain flip-flops 0
   scan_shift: PASS, 8 chains of 479 to 480 flops, 1028 shift cycles

The flow's own timing session (``flow/timing.tcl``) on ``4_5_repair.odb``
found ``check_setup`` clean in func_640 and scan_shift. The hold miss is the
output ``ro_data[0]`` under placement parasitics, the same in both runs, and
not the spares':

.. code-block:: text

   timing 4_5_repair_func_640: setup slow WNS 0.579 TNS 0.000, hold fast WNS -0.408 TNS -3.363
   timing 4_5_repair_scan_shift: setup slow WNS 9.485 TNS 0.000, hold fast WNS 0.068 TNS 0.000

The setup slack after repair and at global route came out 0.08 and 0.11 ns
lower than in ``r2_base``. The worst paths of the two runs were not compared.

Not run: the routed repair stages (``5_3_eco.odb``, ``5_4_eco.odb``), the
final stage and views, the whole sign-off (power, cell area, equivalence,
electrical rules, gate-level simulation and the faults among them), and the
clock-skew and reset-simulation checks. ``r2_base`` was not followed past
global routing here.

Release run
-----------

In run ``release_2_0`` (commit c341a16, the whole sign-off and the project's
checks on a clean clone) the spares passed every check. ``check-floorplan``
on the final database gave:

.. code-block:: text

   PASS spare_cells        252 of 252 planned, inputs tied, outputs free, 3919 um2 with their tie cells
   PASS spare_regions      12 regions at least as planned
   check_floorplan: all checks passed on build/flow/6_final.odb

The sign-off's ``faults`` check planted ``tests/cases/emptied_spare_region.tcl``
in a copy of the scan database and saw ``check-floorplan`` fail, as for the
other five planted cases (6 of 6). ``make power-breakdown`` counts the 342
spare and tie cells at 0.084 mW, the 18 flip-flops' clock pins included. The
routed layout picture (runs/routed.png) marks them in magenta.
