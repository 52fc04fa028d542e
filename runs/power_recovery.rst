Power recovery
==============

Release 2.0 must draw at most 27.3 mW in the sign-off ``power`` check
(typical corner, func_640, activity of the workload run), against 32.1 mW in
releases 1.0 and 1.1, with no more than 522,778 um2 of standard cells. The
changes are planned in the specification (Power). This record gives the
figures of the design before them and after.

Baseline
--------

Run ``r2_baseline`` is commit 679c029, the RTL of release 1.1 folded into the
sources and built through the unchanged flow of release 1.0. The sign-off ran
four of its checks on the build::

    signoff run signoff/icecap_l1b.toml --only placement,power,slack,clocks

All four passed, and the verdict was SIGNOFF PARTIAL, since the other checks
were left out. The goals were not judged. The power is 5.3 mW over its goal,
and the die, derived from the folded RTL's larger synthesis, came out at
3,616.8 x 604.8 um (2,187,441 um2), over the 2,166,000 um2 goal of the
outline. The outline is now fixed in the floorplan settings at the
3,603.36 x 601.02 um die of release 1.0. The project's own checks
(check-floorplan, scan-shift, clock-skew, reset-sim) were not part of this
run.

.. list-table:: Main figures (run ``r2_baseline``, commit 679c029)
   :header-rows: 1

   * - Figure
     - Value
   * - power, typical, func_640
     - 32.637 mW
   * - standard-cell area
     - 514,767 um2
   * - die area
     - 2,187,441 um2
   * - worst setup slack, slow
     - +0.556 ns
   * - worst hold slack, fast
     - +0.066 ns

``make power-breakdown`` on the run's power table, activity and final
netlist, and ``make delay-cells`` on its final database, gave::

    total 32.637 mW: internal 25.198, switching 7.430, leakage 0.010
    clock cells: sg13g2_buf_16 1072 (11.603 mW), sg13g2_buf_8 83 (0.167 mW), ...
    power_breakdown: 32.637 mW in 103462 instances, 3824 registers in 362 groups
    delay_cells: 1525 hold cells, 1054 clock cells, 0 other delay cells

.. list-table:: Power by kind (run ``r2_baseline``, ``make power-breakdown``)
   :header-rows: 1

   * - Kind
     - Cells
     - Power (mW)
     - Share
   * - clock buffers and wires
     - 1,299
     - 11.861
     - 36.3%
   * - register clock pins, ungated
     - 1,852
     - 8.218
     - 25.2%
   * - register clock pins, gated
     - 1,972
     - 2.135
     - 6.5%
   * - clock gates
     - 30
     - 0.098
     - 0.3%
   * - hold cells
     - 1,525
     - 0.705
     - 2.2%
   * - macros
     - 10
     - 6.073
     - 18.6%
   * - logic, with register outputs
     - 21,230
     - 3.548
     - 10.9%
   * - total, fill and antenna cells left out
     - 27,918
     - 32.637
     - 100%

.. list-table:: Power by unit in mW (run ``r2_baseline``, ``make power-breakdown``); clock is the unit's share of clock buffers, its register clock pins and its gates
   :header-rows: 1

   * - Unit
     - Clock
     - Total
   * - u_intake
     - 2.26
     - 3.73
   * - u_writer
     - 1.48
     - 2.10
   * - g_slice[0] to g_slice[7]
     - 6.72
     - 13.28
   * - u_table
     - 0.46
     - 1.56
   * - u_trig
     - 2.72
     - 2.95
   * - u_gather
     - 0.99
     - 1.00
   * - u_builder
     - 0.62
     - 0.68
   * - u_fifo
     - 0.71
     - 0.82
   * - u_tx
     - 0.52
     - 0.56
   * - u_switch
     - 0.27
     - 0.27
   * - u_cfg
     - 3.05
     - 3.05
   * - u_apb
     - 0.15
     - 0.15
   * - u_seq
     - 0.29
     - 0.32
   * - top level
     - 2.07
     - 2.16
   * - total
     - 22.31
     - 32.64

Every hold cell is an ``sg13g2_dlygate4sd3_1``. Of the 1,525, 1,441 were added
by the scan_shift sessions of timing repair and 84 by the func_640 sessions.
Of the functional class, 75 cells lie on no hold check of func_640, and 6
of the port class.

.. list-table:: Hold cells by what their output reaches (run ``r2_baseline``, ``make delay-cells`` on the final database)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Added in scan_shift
   * - SRAM pins
     - 502
     - 8,197.5
     - 499
   * - ports
     - 259
     - 4,229.4
     - 205
   * - scan hops, shift session
     - 442
     - 7,217.7
     - 442
   * - scan hops, functional session
     - 23
     - 375.6
     - 0
   * - other functional paths
     - 159
     - 2,596.4
     - 155
   * - shared by two or more classes
     - 140
     - 2,286.2
     - 140
   * - total
     - 1,525
     - 24,902.6
     - 1,441

.. list-table:: Worst slack in ns by mode and corner (run ``r2_baseline``, ``scripts/slack_table.py`` on its report)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func_640
     - +0.556
     - +2.371
     - +2.774
     - +0.228
     - +0.129
     - +0.066
   * - func_320
     - +0.556
     - +2.371
     - +2.774
     - +0.228
     - +0.129
     - +0.066
   * - scan_shift
     - +9.519
     - +9.599
     - +9.659
     - +0.228
     - +0.129
     - +0.066

Setup in scan_shift is that of the outputs under the 10 ns scan budgets.
Between registers it is +18.236 ns at slow.

Release 2.0
-----------

Run ``release_2_0`` is the whole sign-off of commit c341a16 on a clean clone
(runs/release_2_0.rst). It draws 22.521 mW, 10.116 mW (31%) less than the
baseline and 4.779 mW under the goal, in 522,763 um2 of standard cells
(522,778 um2 allowed). The register clock pins and the clock tree account
for 9.7 mW of the saving (22.214 to 12.496 mW). The macros' 6.06 mW is unchanged: their Liberty
charges clock energy only while ``A_MEN`` is high, which it already was only
in slots with an access.

.. list-table:: Power by kind (``make power-breakdown`` on each run)
   :header-rows: 1

   * - Kind
     - Cells, ``r2_baseline``
     - mW, ``r2_baseline``
     - Cells, ``release_2_0``
     - mW, ``release_2_0``
   * - clock buffers and wires
     - 1,299
     - 11.861
     - 1,703
     - 7.757
   * - register clock pins, gated
     - 1,972
     - 2.135
     - 3,306
     - 3.071
   * - register clock pins, ungated
     - 1,852
     - 8.218
     - 519
     - 1.668
   * - clock gates
     - 30
     - 0.098
     - 92
     - 0.305
   * - hold cells
     - 1,525
     - 0.705
     - 1,677
     - 0.617
   * - macros
     - 10
     - 6.073
     - 10
     - 6.056
   * - logic
     - 21,230
     - 3.548
     - 20,487
     - 2.963
   * - total
     - 103,462
     - 32.637
     - 101,732
     - 22.521
   * - spare cells
     - 0
     - 0
     - 342
     - 0.084

.. list-table:: Power by unit in mW (``make power-breakdown`` on each run); a cell without a unit in its name is shared out by what it reaches
   :header-rows: 1

   * - Unit
     - mW, ``r2_baseline``
     - mW, ``release_2_0``
   * - u_intake
     - 3.730
     - 2.196
   * - u_writer
     - 2.103
     - 1.820
   * - g_slice[0]
     - 1.591
     - 1.079
   * - g_slice[1]
     - 1.590
     - 1.051
   * - g_slice[2]
     - 1.591
     - 1.049
   * - g_slice[3]
     - 1.525
     - 1.065
   * - g_slice[4]
     - 1.626
     - 1.119
   * - g_slice[5]
     - 1.720
     - 1.182
   * - g_slice[6]
     - 1.787
     - 1.280
   * - g_slice[7]
     - 1.849
     - 1.245
   * - u_table
     - 1.557
     - 1.508
   * - u_trig
     - 2.949
     - 1.680
   * - u_gather
     - 1.005
     - 0.377
   * - u_builder
     - 0.682
     - 0.353
   * - u_fifo
     - 0.822
     - 0.830
   * - u_tx
     - 0.555
     - 0.554
   * - u_switch
     - 0.272
     - 0.270
   * - u_apb
     - 0.152
     - 0.151
   * - u_cfg
     - 3.053
     - 0.551
   * - u_seq
     - 0.319
     - 0.356
   * - top-level
     - 2.159
     - 2.803

The hold cells rose by 152, 90 of them at SRAM pins alone or shared with
scan hops; this was not traced further. Their power fell from 0.705 to
0.617 mW, since the registers behind the gates toggle less.

.. list-table:: Hold cells by what their output reaches (``make delay-cells`` on each final database)
   :header-rows: 1

   * - Class
     - ``r2_baseline``
     - ``release_2_0``
   * - functional
     - 159
     - 162
   * - scan, functional session
     - 23
     - 35
   * - scan, shift session
     - 442
     - 473
   * - SRAM pins
     - 502
     - 545
   * - ports
     - 259
     - 279
   * - shared (functional, scan)
     - 36
     - 31
   * - shared (functional, scan, sram)
     - 2
     - 2
   * - shared (functional, sram)
     - 14
     - 15
   * - shared (scan, sram)
     - 88
     - 135
   * - all
     - 1,525
     - 1,677

.. list-table:: Worst slack in ns, ``r2_baseline`` before and ``release_2_0`` after (``scripts/slack_table.py --before``)
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func_640_slow_1p08V_125C
     - +0.55564
     - +0.55888
     - +0.22771
     - +0.21758
   * - func_640_typ_1p20V_25C
     - +2.3715
     - +2.4699
     - +0.12934
     - +0.13187
   * - func_640_fast_1p32V_m40C
     - +2.7741
     - +2.8543
     - +0.066276
     - +0.079061
   * - func_320_slow_1p08V_125C
     - +0.55564
     - +0.55888
     - +0.22771
     - +0.21758
   * - func_320_typ_1p20V_25C
     - +2.3715
     - +2.4699
     - +0.12934
     - +0.13187
   * - func_320_fast_1p32V_m40C
     - +2.7741
     - +2.8543
     - +0.066276
     - +0.079061
   * - scan_shift_slow_1p08V_125C
     - +9.5189
     - +9.4523
     - +0.22764
     - +0.21765
   * - scan_shift_typ_1p20V_25C
     - +9.5992
     - +9.5521
     - +0.12931
     - +0.13186
   * - scan_shift_fast_1p32V_m40C
     - +9.6591
     - +9.6221
     - +0.066255
     - +0.079061

Clock-tree leaves alone
~~~~~~~~~~~~~~~~~~~~~~~

Run ``r2_leaves`` is commit fb36a31, the baseline with ``sg13g2_buf_8``
clock-tree leaves and nothing else, through the same sign-off checks as the
baseline. It draws 30.056 mW, 2.581 mW less; the clock buffers fall from
11.861 to 9.338 mW and the clk_core buffers ahead of the gates from 9.472 to
7.092 mW (``make power-breakdown``). The cell area fell by 6,617 um2, setup
at slow is +0.565 ns and hold at fast +0.078 ns.

Changes and their measured effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step was a build of the whole flow and a sign-off run of its
``placement``, ``power`` and ``slack`` checks at least. Power is the sign-off
power on the workload run, area the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Change
     - Power (mW)
     - Cell area (um2)
     - Setup at slow (ns)
   * - ``r2_baseline``, 679c029
     - release 1.1 folded into the RTL, release 1.0 flow
     - 32.637
     - 514,767
     - +0.556
   * - ``r2_leaves``, fb36a31
     - clock-tree leaves of ``sg13g2_buf_8`` (clock buffers 11.861 to
       9.338 mW)
     - 30.056
     - 508,150
     - +0.565
   * - ``r2b``, fc6482c
     - with 53 clock gates on register groups (commits 235b30a to
       1f5d2ca), spare cells and the outline of release 1.0
     - 23.458
     - 526,214
     - +0.370
   * - ``release_2_0``, c341a16
     - with gates on the lane valids and the expected tags (7e3bb3a,
       24c301e), the gated branches delayed at their gates, the routed
       ECO's setup margin of 0.45 ns and buffers for delay cells over a
       slew limit
     - 22.521
     - 522,763
     - +0.559

The gates cut the register clock pins' power and, behind them, the tree's.
The run ``r2b`` showed two faults that the release build mends. With 83
gates on the core tree the free registers came last, and clk_core's arrivals
spread by 0.640 ns after the tree and failed the project's skew check once
routed; the legs stage now delays each gated branch at its gate to the middle
of the free registers' range (167 ``sg13g2_buf_2``, 0.314 ns after the
tree). Its cell area was 3,436 um2 over the goal. The release build is
3,458 um2 smaller by the cell counts of the two final netlists: 77 fewer
``sg13g2_mux2_1`` (the expected-tag gates replace their load multiplexers),
43 fewer ``sg13g2_buf_16`` in the tree and 31 fewer hold cells, against 158
more ``sg13g2_buf_2``, mostly the buffers at the gates.

Tried and dropped
~~~~~~~~~~~~~~~~~

- ``sg13g2_buf_4`` leaves: 7.5 mW of clock power at the tree stage against
  8.5 mW with ``sg13g2_buf_8`` (typical, placement parasitics), but
  clk_core's arrivals spread by 0.665 ns after the tree, over the 0.6 ns
  limit (trial on fb36a31).
- ``sg13g2_buf_8`` for every level of the tree as well as the leaves: the
  spread was 0.819 ns after the tree (same trial).
- ``-balance_levels`` of the tree builder, to balance the gated branches: the
  installed OpenROAD reports it obsolete (CTS-0132) and the tree came out
  unchanged.
- The tree builder's 78 delay buffers resized from ``sg13g2_buf_16`` to
  ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (run ``r2_delay_buffers``): the
  spread after the tree rose from 0.640 to 1.029 ns, the free registers came
  0.31 ns later, and the gates needed 319 delay buffers instead of 167, which
  took back the area saved.
- A clock gate on the pointer table's address register (review finding 3):
  it loads in two cycles of three, so a gate would save about 0.015 mW and
  add area.
- Scan chains reordered after the tree so that hops between leaves run from
  a later leaf to an earlier one, to save scan-hop hold cells: not made.
