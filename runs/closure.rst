Timing closure to sign-off
==========================

The whole sign-off of the routed database of the first pass (run ``signoff``)
failed on ``clocks`` and ``electrical``, and the project's own checks left the
unknown ``scan_out`` bits after reset and the scan_clk spread on the tree
database open. This record covers the runs that took the flow from there to
the database that the sign-off run of this record judged. Each trial ran the
whole flow from the stage that changed to the final database, on eight
threads, from committed scripts or from the working state just before the
commit named.

Baseline
--------

The flow at the first pass's scripts was rebuilt from synthesis on a new
machine and gave the same database as before, figure for figure:

.. code-block:: text

   eco func_640: before, setup -1.376 ns, hold -0.053 ns
   timing 6_final_func_640_slow: setup slow WNS 0.094 TNS 0.000, hold slow WNS 0.092 TNS 0.000
   timing 6_final_func_640_fast: setup fast WNS 2.992 TNS 0.000, hold fast WNS 0.031 TNS 0.000

Clock-pin slew at typical
-------------------------

The 13 clock pins over 150 ps at typical were queue entries of
trigger_match. The tree builder clusters the sinks of a tree only when it has
about 200 or more, and the gated trees of the 16 queue entries (63 registers
each) and of the gather return (144 registers, spread over 1.9 mm) were built
as plain H-trees that stop at eight sinks a leaf. The registers of one entry
lie in bit columns across 700 um, so a leaf buffer drove four registers up to
776 um apart:

.. code-block:: text

   clknet_5_1__leaf_u_gather.return_clock    flops 4 others 1 far 776.0 um
   clknet_4_2__leaf_u_trig.entry_clock[5]    flops 4 others 0 far 704.0 um
   clknet_4_7__leaf_u_trig.entry_clock[14]   flops 4 others 0 far 702.0 um

The tree stage now moves every leaf buffer that reaches a register more than
200 um away to its registers, grouped by position in groups at most 150 um
wide. The leaf buffer takes the first group and each other group gets an
``sg13g2_buf_8`` on the same input net, so the depth of the tree is kept. A
first trial that added a buffer level under such leaves instead raised the
clk_core spread at the tree stage from 0.472 to 0.599 ns and was dropped.
``scripts/clock_slew.tcl`` gives the worst clock-pin slew at typical of each
tree.

Scan_clk spread
---------------

The leg stage balanced the mean arrival of each test mux's leg. In shift the
readout tree takes the 640 leg straight from the test mux and bypasses the
rate switch, while the switch's own registers keep the delay that matches them
to the switched clock in function, so they came 0.47 ns after the readout
registers on the same leg:

.. code-block:: text

   scan_shift slow  scan_clk  3790  4.113  4.884  0.771  4.884  -  FAIL
     earliest g_slice[4].u_slice.u_sram.u_macro/A_CLK, latest u_rst_sw640.meta_q_reg/CLK

The stage now first delays the readout tree's own test input until the
middle of its range meets the switch registers, and then delays each leg until
the middle of its trees' range meets the latest one, so that the widest tree
sets the spread. ``make clock-skew`` judges the limits on the routed database
with its extracted parasitics; on the tree database it prints the figures as
an estimate.

Setup before the ECO
--------------------

Every routed database had missed setup by about 1.3 to 1.4 ns before the ECO,
on the select net of the queue head (``u_gather.pending_reg`` or
``u_seq.slot_r1_reg`` to ``u_trig.head_number`` and ``head_select``). The path
runs through the decoded select, a chain of ``sg13g2_buf_1`` that placement
left for the fanout limit, and then into the 16-way mux tree of the queue
entries, where hold cells sat on the mux nodes that the short paths from the
entries share with it:

.. code-block:: text

   4.963 v _18737_/Y (sg13g2_nand2_2)
   ...
   7.482 ^ place8007/X (sg13g2_buf_1)        fanout 8
   8.461 ^ hold12443/X (sg13g2_dlygate4sd3_1)
   9.246 v hold12444/X (sg13g2_dlygate4sd3_1)
  10.013 ^ hold12445/X (sg13g2_dlygate4sd3_1)
  10.166 v u_trig.head_select[7]_reg/D
          -0.406   slack (VIOLATED)

The routed and extracted hold slack through those three cells at fast was
0.55 to 1.09 ns, so most of their delay was not needed. Three causes were
found, one trial each:

1. The estimates used nominal capacitance at the slow corner, while the
   extraction scales it by 1.12. The path above read +0.478 ns on the
   estimate; with the scaled estimate it reads +0.218 ns.
2. Hold repair ran with a setup margin of 0, so it could spend a path's whole
   setup slack. A margin of 0.5 ns on its own, with the first clock-tree
   changes, took the routed miss from -1.376 to -0.406 ns.
3. The scan_shift session repaired after the functional one. In shift mode
   the functional D pins are timed on scan_clk, and that session cannot see
   functional setup: on one trial the path stood at +0.501 ns after the
   functional session and at +0.277 ns after the shift session, which had put
   two more cells on it.

The repair stage now runs scan_shift first and func_640 last. Setup is
repaired to 0.6 ns on the scaled estimate, hold may not take a path under
0.4 ns, setup is repaired once more with the hold cells kept, and hold once
more. Wires over 500 um are buffered with a 20% slew and capacitance margin.
The ECO runs in the same order.

.. list-table:: func_640 on the routed database before the ECO (extracted)
   :header-rows: 1

   * - Run
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - baseline
     - -1.376
     - -0.053
   * - leaf buffers, legs, hold setup margin 0.5, long wires
     - -0.406
     - -0.309
   * - shift first, margins, scaled estimates
     - +0.258
     - -0.015
   * - release (further leaf buffers ``sg13g2_buf_8``)
     - +0.384
     - +0.020

On the release database the functional ECO session still read ro_data hold
at -0.384 ns and added five cells there. That session loads both corners, and
the forwarded clock's latency then mixes them; the one-corner timing of the
same database had met hold (+0.020 ns at fast, +0.092 ns at slow).
The middle trial's final database also showed two SRAM inputs over their own
slew limit (``u_table`` ``A_DIN[11]`` at 702.7 ps against 595.2 ps, driven by
a ``sg13g2_buf_1`` 250 um away), which the ECO's ``repair_design`` did not see
because it works on its own estimates (``EST-0027``). The ECO now also sizes up
the driver of every net above 90% of a slew or capacitance limit at slow on
the extracted parasitics.

Scan outputs after reset
------------------------

Ending every chain on a flip-flop with a reset from a port was not enough: on
the final netlist of a trial the reset simulation found ``scan_out[3]`` unknown
until 4,511 ns after power-up. Its last flop, ``u_trig.aged[3]``, is reset but
then loads a compare of queue stamps that have no reset. Each ``scan_out`` now
leaves through an AND gate with the buffered ``scan_mode`` ahead of its port
buffer.

Delay cells by class
--------------------

``make delay-cells`` sorts every hold cell by what it reaches and by the
session that added it. The baseline had 1,691 hold cells and 64 delay cells
in the clock trees:

.. list-table:: Hold cells by class, release database (``make delay-cells``)
   :header-rows: 1

   * - Class
     - Baseline
     - Release
     - Release, by session (repair shift, repair func, ECO shift, ECO func)
   * - scan paths, shift session
     - 24
     - 483
     - 444, 0, 39, 0
   * - scan paths, functional session
     - 413
     - 25
     - 0, 24, 0, 1
   * - SRAM pins
     - 674
     - 630
     - 625, 2, 2, 1
   * - ports
     - 273
     - 267
     - 150, 66, 42, 9
   * - functional paths
     - 165
     - 208
     - 119, 8, 81, 0
   * - shared by two or three classes
     - 142
     - 214
     - 195, 2, 17, 0
   * - all hold cells
     - 1,691
     - 1,827
     -

The clock trees hold another 31 delay buffers of the builder, 12 on the 320
side of the rate switch, 12 on the scan_clk legs and the ``ro_clk`` duty pair
(baseline 34, 11, 11 and 2). Every hold cell is ``sg13g2_dlygate4sd3_1``. 75 of
the 208 functional cells lie on paths that no func_640 hold check passes: they
were added in shift, where the crossings of the APB handshake and the FIFO
pointers are paths of one clock. The ECO's hold margin went from 0.03 to
0.08 ns after the first whole sign-off (below), which added 98 cells, most in
the shift session.

The classes:

- SRAM pins: the macros want 0.33 to 0.36 ns of hold at fast and 0.91 ns at
  slow on ``A_DIN``, ``A_ADDR`` and ``A_BM``, and their clocks sit on the
  leaves of their slice registers so that the read path keeps its margin and
  the domain's skew holds. One to three cells a pin.
- Ports: the plan counts input and output delays from the mean clock arrival
  with minimum delays of 0 ns, so a port register clocked after the mean
  needs delay (``clu_data``, ``ro_data``, APB).
- Scan paths: the Liberty hold check of ``SCD`` has no condition on ``SCE``,
  so it is timed in every mode with the same tree skew. In the baseline the
  functional session padded 413 of them first. A shift session alone on the
  same tree database added 1,548 hold cells, against 1,473 for the functional
  session alone, so these cells are needed for shift. With shift first they
  land in the shift session.
- Functional paths: short paths between registers of one tree, and in the
  shift session the crossings (APB, FIFO pointers), which are one clock in
  shift.

No class was found that needs no cells at all. The cells that the first
sessions placed on shared segments of long paths were the ones to remove, and
they are now limited by the setup margin and the functional session's last
word.

Electrical margin
-----------------

``make electrical-margin`` lists every pin above 80% of a slew or capacitance
limit at slow, func_640, on the routed database:

.. list-table:: Pins above 80% of a limit at slow, func_640, routed (``make electrical-margin``)
   :header-rows: 1

   * - Database
     - Capacitance
     - Slew
     - Worst
   * - baseline
     - 24
     - 27
     - ``u_gather.bank_tag[4]_reg/Q`` 318.5 fF against 300 fF (106.2%); ``u_table`` ``A_DOUT[5]`` 64.8 fF against 64.0 fF with an antenna diode; the enables of the queue's clock gates up to 2.44 ns against 2.51 ns
   * - final
     - 0
     - 5
     - the enable of ``u_trig.g_entry[0]``'s clock gate, 2.19 ns against 2.51 ns (87.2%); two SRAM data inputs at 81.8% and 80.3%

Every pin on the lists, baseline first and then the release database
(``percent kind value limit clock diodes pin (net)``, slew in ps and
capacitance in fF):

.. code-block:: text

   percent kind      value     limit clock diodes  pin (net)
     106.2 cap       318.5     300.0 no         0  u_gather.bank_tag[4]_reg/Q (bank_tag[4])
     101.2 cap        64.8      64.0 no         1  u_table.u_sram.u_macro/A_DOUT[5] (u_table.memory_dout[5])
      97.3 slew     2440.0    2507.4 no         1  u_trig.g_entry[14].u_gate.u_cell/GATE (u_trig.g_entry[14].u_gate.enable)
      97.3 slew     2439.9    2507.4 no         1  ANTENNA_59/A (u_trig.g_entry[14].u_gate.enable)
      97.2 cap       291.6     300.0 no         0  u_seq.fc_phase_reg/Q (net4406)
      97.0 slew     2432.6    2507.4 no         1  _21253_/B1 (u_trig.g_entry[14].u_gate.enable)
      97.0 slew     2432.5    2507.4 no         1  _20748_/Y (u_trig.g_entry[14].u_gate.enable)
      96.7 cap       290.2     300.0 no         0  u_writer.bank_word[237]_reg/Q (bank_word[237])
      95.5 slew     2393.7    2507.4 no         0  u_trig.g_entry[3].u_gate.u_cell/GATE (u_trig.g_entry[3].u_gate.enable)
      95.3 slew     2389.2    2507.4 no         0  _21170_/B1 (u_trig.g_entry[3].u_gate.enable)
      95.3 slew     2389.2    2507.4 no         0  _20742_/Y (u_trig.g_entry[3].u_gate.enable)
      94.9 slew     2380.4    2507.4 no         0  u_trig.g_entry[9].u_gate.u_cell/GATE (u_trig.g_entry[9].u_gate.enable)
      94.8 slew     2376.4    2507.4 no         0  _21131_/A (u_trig.g_entry[9].u_gate.enable)
      94.8 slew     2376.3    2507.4 no         0  _20733_/Y (u_trig.g_entry[9].u_gate.enable)
      94.4 cap       283.1     300.0 no         0  place8393/X (net8393)
      92.3 cap       276.9     300.0 no         0  place8865/X (net8865)
      91.2 cap       273.4     300.0 no         0  u_writer.bank_word[163]_reg/Q (bank_word[163])
      89.8 cap       269.5     300.0 no         0  u_writer.bank_word[162]_reg/Q (bank_word[162])
      89.0 cap       266.9     300.0 no         0  u_writer.bank_word[167]_reg/Q (bank_word[167])
      89.0 cap       266.9     300.0 no         0  u_writer.bank_word[160]_reg/Q (bank_word[160])
      88.9 cap       266.7     300.0 no         0  place8927/X (net8927)
      88.6 cap       265.8     300.0 no         0  u_writer.bank_word[236]_reg/Q (bank_word[236])
      87.7 cap       263.1     300.0 no         0  g_slice[6].u_slice.memory_din[30]_reg/Q (g_slice[6].u_slice.memory_din[30])
      87.6 cap       262.7     300.0 no         0  u_writer.bank_word[132]_reg/Q (bank_word[132])
      87.4 cap       262.3     300.0 no         0  u_trig.g_entry[7].entry[10]_reg/Q (u_trig.g_entry[7].entry[10])
      86.8 cap       260.4     300.0 no         0  u_writer.bank_word[232]_reg/Q (bank_word[232])
      86.6 cap       259.9     300.0 no         0  g_slice[4].u_slice.memory_din[30]_reg/Q (g_slice[4].u_slice.memory_din[30])
      86.3 slew      513.5     595.2 no         0  u_fifo.u_sram.u_macro/A_WEN (net8823)
      86.3 slew      513.5     595.2 no         0  u_fifo.u_sram.u_macro/A_MEN (net8823)
      85.7 cap       257.1     300.0 no         0  u_gather.bank_tag[2]_reg/Q (bank_tag[2])
      85.1 slew      506.7     595.2 no         0  g_slice[2].u_slice.u_sram.u_macro/A_ADDR[2] (net10479)
      85.1 slew      506.6     595.2 no         0  u_fifo.u_sram.u_macro/A_DIN[6] (net10537)
      83.9 cap       251.6     300.0 no         0  place9317/X (net9317)
      83.8 cap       251.4     300.0 no         0  g_slice[4].u_slice.memory_din[29]_reg/Q (g_slice[4].u_slice.memory_din[29])
      83.2 slew      495.5     595.2 no         0  g_slice[2].u_slice.u_sram.u_macro/A_ADDR[4] (net10448)
      83.1 cap       249.3     300.0 no         0  u_writer.bank_word[138]_reg/Q (bank_word[138])
      83.0 slew     2080.8    2507.4 no         0  u_trig.g_entry[6].u_gate.u_cell/GATE (u_trig.g_entry[6].u_gate.enable)
      82.9 slew     2079.2    2507.4 no         0  _21059_/B (u_trig.g_entry[6].u_gate.enable)
      82.9 slew     2079.0    2507.4 no         0  _20724_/Y (u_trig.g_entry[6].u_gate.enable)
      82.7 slew     2073.8    2507.4 no         0  u_trig.g_entry[12].u_gate.u_cell/GATE (u_trig.g_entry[12].u_gate.enable)
      82.4 slew     2066.6    2507.4 no         0  _21117_/B1 (u_trig.g_entry[12].u_gate.enable)
      82.4 slew     2066.6    2507.4 no         0  _20752_/Y (u_trig.g_entry[12].u_gate.enable)
      82.3 slew     2064.6    2507.4 no         0  u_trig.g_entry[8].u_gate.u_cell/GATE (u_trig.g_entry[8].u_gate.enable)
      82.2 slew     2061.2    2507.4 no         0  _21215_/A (u_trig.g_entry[8].u_gate.enable)
      82.2 slew     2061.1    2507.4 no         0  _20736_/Y (u_trig.g_entry[8].u_gate.enable)
      81.8 slew      487.1     595.2 no         0  g_slice[0].u_slice.u_sram.u_macro/A_MEN (g_slice[0].u_slice.u_sram.enable)
      81.8 slew      486.7     595.2 no         0  u_fifo.u_sram.u_macro/A_DIN[15] (net10490)
      81.7 cap       245.0     300.0 no         0  g_slice[3].u_slice.stored_word[0]_reg/Q (g_slice[3].u_slice.stored_word[0])
      80.7 cap        51.6      64.0 no         0  u_table.u_sram.u_macro/A_DOUT[3] (u_table.memory_dout[3])
      80.4 cap       241.1     300.0 no         0  u_gather.bank_tag[8]_reg/Q (bank_tag[8])
      80.1 slew     2008.5    2507.4 no         0  place9321/A (bank_tag[4])

.. code-block:: text

   percent kind      value     limit clock diodes  pin (net)
      87.2 slew     2187.2    2507.4 no         0  u_trig.g_entry[0].u_gate.u_cell/GATE (u_trig.g_entry[0].u_gate.enable)
      87.1 slew     2183.3    2507.4 no         0  _21287_/B1 (u_trig.g_entry[0].u_gate.enable)
      87.1 slew     2183.3    2507.4 no         0  _20745_/Y (u_trig.g_entry[0].u_gate.enable)
      81.8 slew      487.0     595.2 no         0  g_slice[3].u_slice.u_sram.u_macro/A_DIN[28] (net11311)
      80.3 slew      477.9     595.2 no         0  u_table.u_sram.u_macro/A_DIN[12] (net11468)

The capacitance class was closed before routing by buffering every wire over
500 um in the repair stage: the shift session, which runs first, buffered 571
long wires with 777 buffers and the functional session 18 more with 22. The
ECO's sizing found two drivers above 90% of a limit in scan_shift, of which
one could be sized up, and none in func_640.

The clk_core tree
-----------------

Routed and extracted, the clk_core registers and macros spread 0.468 ns at
slow and 0.230 ns at fast, with 2.40 ns of insertion at slow, so 0.132 ns of
the 0.6 ns budget is left. The earliest sinks are the ``u_writer`` hub
registers and the latest those of one queue entry's gated tree, both near the
hub. The tree as built stands as the decision in the specification
(Floorplan), and the spine was not built. Moving the far leaves made the
latest queue entries about 0.1 ns later (the further buffers hang on a longer
input wire); a trial whose further buffers copied the leaf's ``sg13g2_buf_16``
spread 0.505 ns, and ``sg13g2_buf_8`` brought it to 0.468 ns.

Final run
---------

Every figure below is from the release database, which the whole sign-off
run of this record rebuilt from the sources (run ``signoff_release``).

.. list-table:: Timing of the release database in the flow's own sessions (ns), one mode and corner each
   :header-rows: 1

   * - Mode
     - Setup at slow
     - Hold at slow
     - Setup at fast
     - Hold at fast
   * - func_640
     - +0.379
     - +0.195
     - +2.926
     - +0.080
   * - func_320
     - +0.379
     - +0.195
     - +2.926
     - +0.080
   * - scan_shift
     - +9.519
     - +0.195
     - +9.668
     - +0.047

.. list-table:: Clock domains on the routed database with extracted parasitics (``make clock-skew``, ns)
   :header-rows: 1

   * - Domain
     - Skew at slow
     - Insertion at slow
     - Skew at fast
     - Insertion at fast
   * - clk_core
     - 0.468
     - 2.403
     - 0.230
     - 1.040
   * - readout (from the switch inputs), func_640
     - 0.015
     - 1.332
     - 0.010
     - 0.530
   * - pclk
     - 0.010
     - 0.744
     - 0.011
     - 0.310
   * - scan_clk, scan_shift
     - 0.513
     - 4.172
     - 0.298
     - 1.771

On the tree database the same script gave scan_clk 0.371 ns at slow and 0.343
ns at fast as an estimate with placement parasitics.

Worst clock-pin slew of each tree at typical on the routed database with the
nominal extraction (``scripts/clock_slew.tcl``):

.. code-block:: text

   clock_slew: build/flow/6_final.odb, func_640 at typical, parasitics: build/flow/6_final_nominal.spef
   tree           slew_ps  pin
   core              75.1  u_fifo.u_sram.u_macro/A_CLK
   pclk              22.7  u_apb.req_wdata[22]_reg/CLK
   readout           33.4  u_fifo.u_sram.u_macro/B_CLK
   switch_320        20.4  u_switch.token_b_reg/CLK
   switch_640        20.9  u_switch.u_select_a.meta_q_reg/CLK
   clock_slew: 0 of 3790 clock pins above 80% of 150 ps

The release database has 26,744 cells and 10 macros (58 antenna diodes,
fill not counted) and 504,300 um2 of standard cells, against 25,734 and 484,652 um2 in
the baseline; the 799 long-wire buffers account for most of the difference.
The four-state reset simulation passes on the RTL and on the final netlist
with every output known after each reset, and the scan shift passes through
all eight chains (471 and 472 flops, four lockup latches).

The whole sign-off of this database and its first attempt are recorded in
``signoff_release.rst``.
