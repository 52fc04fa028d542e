Release 2.0
===========

Release 2.0 is commit c341a16: release 1.1's function folded into the RTL,
62 more clock gates, ``sg13g2_buf_8`` clock-tree leaves with the gated
branches balanced at their gates, spare cells, and the outline of release
1.0. Both runs below were made on one build, in a fresh clone of c341a16
placed beside the locked limits, on 15 cores, with an empty HOME. The
sign-off's log folder is given through the build link, which pointed to a
cache folder.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt every result from the sources
(synthesis to GDS and the hand-off views), ran every check, the kit's extra
DRC rules included, and then the project's checks on the final database. It
took 71.5 minutes (real time, with other runs on the machine). The run wrote runs/signoff.csv.

.. code-block:: text

   signoff 1.6d: icecap_l1b (block, ihp-sg13g2); logs in build/signoff/icecap_l1b
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  electrical   28 of 28 items passed, 102 s
   PASS  corners      15 of 15 items passed, 107 s
   PASS  slack        63 of 63 items passed, 108 s
   PASS  crossings    12 of 12 items passed, 110 s
   PASS  constrained  26 of 26 items passed, 190 s
   PASS  clocks       27 of 27 items passed, 191 s
   PASS  exceptions   3 of 3 items passed, 192 s
   PASS  sdc          36 of 36 items passed, 192 s
   PASS  bench        19 of 19 items passed, 330 s
   PASS  routing      6 of 6 items passed, 410 s
   PASS  coverage     3 of 3 items passed, 410 s
   PASS  macros       15 of 15 items passed, 410 s
   PASS  gatesim      24 of 24 items passed, 465 s
   PASS  rtl          6 of 6 items passed, 496 s
   PASS  lvs          12 of 12 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 506 s
   PASS  power        7 of 7 items passed, 531 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  drc          3 of 3 items passed, 2026 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 54 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icecap_l1b: 31 passed; not applicable: frozen, levels, record

The project's checks on the same database:

.. code-block:: text

   PASS utilization        start 0.523, now 0.628 (cells 522763 um2, macros 779335 um2, core 2072308 um2, 73563 fill cells left out)
   PASS chains             8 chains of 479 or 480 flops, every scan flop chained
   PASS spare_cells        252 of 252 planned, inputs tied, outputs free, 3919 um2 with their tie cells
   PASS spare_regions      12 regions at least as planned
   check_floorplan: all checks passed on build/flow/6_final.odb
   scan_shift: PASS, 8 chains of 479 to 480 flops, 1028 shift cycles
   func_640   slow  clk_core           3575     2.504     2.934    0.429      2.934      3.0  pass
   func_640   fast  clk_core           3575     1.067     1.306    0.238      1.306      3.0  pass
   func_320   slow  clk_core           3575     2.504     2.934    0.429      2.934      3.0  pass
   func_320   fast  clk_core           3575     1.067     1.306    0.238      1.306      3.0  pass
   scan_shift slow  scan_clk           3854     4.002     4.466    0.465      4.466        -  pass
   scan_shift fast  scan_clk           3854     1.632     1.881    0.248      1.881        -  pass
   clock_skew: PASS, 6 mode and corner runs
   reset_sim: RTL
   reset_sim: PASS
   reset_sim: netlist build/flow/6_final.v
   reset_sim: PASS

The mutant check caught 30 of 30 and 20 of 20 in control logic, with three
mutants proved equivalent. One of them, number 11 (the reset of
``u_fifo.u_rd_gray_sync.meta_q`` lost), was a survivor in the sign-off run
of the working build of the same commit, where its proof did not finish
within the tool's minute while other runs loaded the machine. No bench run
catches it. The first stage loads its input on every clock edge, reset or
not, which would explain the proof; that reasoning was not checked further.

On the same build, ``make rate-switch-timing`` gave the narrowest ``ro_clk``
phase at the routed pin as 6.234 ns at slow and 6.226 ns at fast in func_640
(12.438 and 12.472 ns in func_320), and ``make delay-cells`` counted 1,677
hold cells (by class in runs/power_recovery.rst).

runs/signoff.csv keeps the rows of ``icecap_l1b_eco1``, the configuration of
release 1.1 that has left the head, as run ``release_1_1`` wrote them.

Release bars
------------

With that record committed, ``signoff run signoff/icecap_l1b.toml --release``
on the same build (run ``release_2_0_bars``):

.. code-block:: text

   signoff 1.6d: icecap_l1b (block, ihp-sg13g2); logs in build/signoff/icecap_l1b_release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  electrical   28 of 28 items passed, 100 s
   PASS  corners      15 of 15 items passed, 101 s
   PASS  slack        63 of 63 items passed, 105 s
   PASS  crossings    12 of 12 items passed, 108 s
   PASS  constrained  26 of 26 items passed, 153 s
   PASS  clocks       27 of 27 items passed, 153 s
   PASS  exceptions   3 of 3 items passed, 153 s
   PASS  sdc          36 of 36 items passed, 154 s
   PASS  bench        19 of 19 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  macros       15 of 15 items passed, 384 s
   PASS  routing      6 of 6 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 538 s
   PASS  lvs          12 of 12 items passed, 540 s
   PASS  power        7 of 7 items passed, 548 s
   PASS  rtl          6 of 6 items passed, 562 s
   PASS  drc          3 of 3 items passed, 577 s
   PASS  ir           2 of 2 items passed, 635 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 60 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS icecap_l1b: 32 passed; not applicable: frozen, levels

The release bars leave out the kit's extra DRC rules on a design of this
size (drc took 577 s here against 2,026 s in the whole run above, which kept
them).

Worst slack
-----------

Worst slack of each mode and corner, as ``scripts/slack_table.py`` wrote it
from the run's report.json, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup to registers
     - Setup to outputs
     - Recovery
     - Hold at registers
     - Hold at outputs
     - Removal
     - Setup figure
     - Hold figure
   * - func_640
     - slow_1p08V_125C
     - +0.55888
     - +1.5399
     - +3.7349
     - +0.21758
     - +0.45991
     - +0.63796
     - +0.55888
     - +0.21758
   * - func_640
     - typ_1p20V_25C
     - +2.4699
     - +3.1993
     - +5.4114
     - +0.13187
     - +0.26663
     - +0.36711
     - +2.4699
     - +0.13187
   * - func_640
     - fast_1p32V_m40C
     - +2.8543
     - +4.1044
     - +6.3399
     - +0.079061
     - +0.15447
     - +0.22389
     - +2.8543
     - +0.079061
   * - func_320
     - slow_1p08V_125C
     - +0.55888
     - +3.236
     - +3.7349
     - +0.21758
     - +0.45991
     - +0.63796
     - +0.55888
     - +0.21758
   * - func_320
     - typ_1p20V_25C
     - +2.4699
     - +3.8293
     - +5.4114
     - +0.13187
     - +0.26663
     - +0.36711
     - +2.4699
     - +0.13187
   * - func_320
     - fast_1p32V_m40C
     - +2.8543
     - +4.1576
     - +6.3399
     - +0.079061
     - +0.15447
     - +0.22389
     - +2.8543
     - +0.079061
   * - scan_shift
     - slow_1p08V_125C
     - +18.091
     - +9.4523
     - +27.363
     - +0.21765
     - +0.33055
     - +0.7441
     - +9.4523
     - +0.21765
   * - scan_shift
     - typ_1p20V_25C
     - +18.715
     - +9.5521
     - +28.293
     - +0.13186
     - +0.17801
     - +0.41447
     - +9.5521
     - +0.13186
   * - scan_shift
     - fast_1p32V_m40C
     - +19.043
     - +9.6221
     - +28.807
     - +0.079061
     - +0.10089
     - +0.22971
     - +9.6221
     - +0.079061

