Hand-off views for both link rates
==================================

``make views`` wrote one Liberty view per corner, timed in func_640 only. An
integrator at an outer module position, where the link runs at 320 Mb/s, had
no arcs of ``ro_data`` against ``clk_rd320``. Reading the func_640 views also
showed two faults of the model itself. The forwarded clock was related to
itself, which no chip-level timer can trace back to a clock input:

.. code-block:: text

   pin("ro_clk") {
     direction : output;
     timing() {
       related_pin : "ro_clk";
       timing_type : falling_edge;

Every arc of a clock also included the delay of the ``sg13g2_buf_4`` that the
SDC sets as the driver of the clock port. Between the old and the new func_640
view of one routed database at slow, the clock tree paths, the clock to output
arcs and the hold arcs moved by about 0.2 ns. The chip adds its own
driver at the block's clock pin, so that delay would be counted twice, and the
chip's hold checks at the receivers of ``xtag`` and ``ro_data`` would be that
much optimistic.

The views are now written as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Before
     - After
   * - Liberty files
     - ``icecap_l1b_slow.lib``, ``icecap_l1b_fast.lib``, func_640
     - ``icecap_l1b_MODE_CORNER.lib`` for func_640 and func_320 at slow and fast, each in a session with one corner loaded
   * - driving cells
     - the mode's ``set_driving_cell``
     - left out while the mode is read for the model
   * - ``ro_clk``
     - arcs related to ``ro_clk``
     - one combinational arc from the readout clock that launches ``ro_data`` (``scripts/liberty_view.py``)
   * - kept in the repository
     - none
     - LEF and the four Liberty files in ``views/``, each listed under ``[[rebuilt]]``, with a first line that names the target and scripts that wrote it

``make views`` ran twice on one routed database, and every view came out
byte for byte the same, the LEF and the Liberty files included. With the
files of the first build in ``views/`` (``make update-views``),
``signoff run signoff/icecap_l1b.toml --only rebuilt`` on the second build
gave:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s

The timing model sets the SDC's derates aside: a model written with derates of
0.5 and 1.5 was the same as one written without them. The Liberty arcs are
therefore the corner's delays without on-chip variation, from an ideal edge at
each clock pin. ``make liberty-arcs`` runs ``scripts/liberty_arcs.tcl`` for
each view, which reads the view and times the same database and corner as the
flow's own timing does (5% derate, driving cells, 20 fF on the outputs). It
prints the setup arc of the ``clu_data`` bit with the least slack, the clock
to output arcs of the latest ``xtag`` and ``ro_data`` bits at 20 fF, and the
clock tree paths of each clock pin against the earliest and latest register
arrival. The chip must add its own derate, and for hold at the receivers of
the block's outputs it has only the late value of each arc.

The four tables, from ``make liberty-arcs`` on the routed database that the
whole sign-off of this release judged (run ``signoff_release``; times in ns):

.. code-block:: text

   liberty_arcs func_640 slow: icecap_l1b_func_640_slow.lib against the block's timing of 6_final.odb
     arc                                            liberty  sta_late sta_early
     setup clu_data[107] (rise) to clk_core           0.006     0.084
     clk_core to xtag[0] (rise), 20 fF                3.200     3.631     3.137
     clk_rd640 to ro_data[3] (fall), 20 fF            6.206     6.706     5.925
     clk_core insertion, earliest sink                1.641               1.750
     clk_core insertion, latest sink                  2.087     2.403
     clk_rd640 insertion, earliest sink               1.750               1.805
     clk_rd640 insertion, latest sink                 1.792     2.039
     clk_rd320 insertion, earliest sink               1.999               2.021
     clk_rd320 insertion, latest sink                 2.005     2.240
     pclk insertion, earliest sink                    0.587               0.659
     pclk insertion, latest sink                      0.602     0.744

   liberty_arcs func_640 fast: icecap_l1b_func_640_fast.lib against the block's timing of 6_final.odb
     arc                                            liberty  sta_late sta_early
     setup clu_data[39] (rise) to clk_core           -0.083    -0.062
     clk_core to xtag[0] (rise), 20 fF                1.374     1.527     1.325
     clk_rd640 to ro_data[3] (fall), 20 fF            2.552     2.737     2.448
     clk_core insertion, earliest sink                0.711               0.733
     clk_core insertion, latest sink                  0.930     1.040
     clk_rd640 insertion, earliest sink               0.721               0.727
     clk_rd640 insertion, latest sink                 0.784     0.869
     clk_rd320 insertion, earliest sink               0.875               0.867
     clk_rd320 insertion, latest sink                 0.879     0.962
     pclk insertion, earliest sink                    0.253               0.270
     pclk insertion, latest sink                      0.265     0.310

   liberty_arcs func_320 slow: icecap_l1b_func_320_slow.lib against the block's timing of 6_final.odb
     arc                                            liberty  sta_late sta_early
     setup clu_data[107] (rise) to clk_core           0.006     0.084
     clk_core to xtag[0] (rise), 20 fF                3.200     3.631     3.137
     clk_rd320 to ro_data[3] (fall), 20 fF            6.371     6.858     6.062
     clk_core insertion, earliest sink                1.641               1.750
     clk_core insertion, latest sink                  2.087     2.403
     clk_rd640 insertion, earliest sink               1.750               1.805
     clk_rd640 insertion, latest sink                 1.754     2.000
     clk_rd320 insertion, earliest sink               1.935               1.961
     clk_rd320 insertion, latest sink                 2.005     2.240
     pclk insertion, earliest sink                    0.587               0.659
     pclk insertion, latest sink                      0.602     0.744

   liberty_arcs func_320 fast: icecap_l1b_func_320_fast.lib against the block's timing of 6_final.odb
     arc                                            liberty  sta_late sta_early
     setup clu_data[39] (rise) to clk_core           -0.083    -0.062
     clk_core to xtag[0] (rise), 20 fF                1.374     1.527     1.325
     clk_rd320 to ro_data[3] (fall), 20 fF            2.615     2.798     2.503
     clk_core insertion, earliest sink                0.711               0.733
     clk_core insertion, latest sink                  0.930     1.040
     clk_rd640 insertion, earliest sink               0.780               0.783
     clk_rd640 insertion, latest sink                 0.784     0.869
     clk_rd320 insertion, earliest sink               0.785               0.782
     clk_rd320 insertion, latest sink                 0.879     0.962
     pclk insertion, earliest sink                    0.253               0.270
     pclk insertion, latest sink                      0.265     0.310

Not checked: the views were not read by a chip-level flow, and there is no
model of scan_shift.
