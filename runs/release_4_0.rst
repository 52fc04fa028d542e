Release 4.0 record
==================

Release 4.0 is ICECAP-L1B-132, the eight-bank block closed with clk_core at
7.56 ns (132.28 MHz) on release 2.0's outline, pins and macros, with release
2.1's function and one change of its own in l1b_132/rtl.patch. Releases 2.0,
2.1 and 3.0 are built and signed off from the same sources beside it. This
record gives the work list taken from release 2.0, the trials of placement
and clock tree, the closure with what failed on the way, and the sign-off of
the four configurations.

Work list
---------

``make work-list`` reads release 2.0's routed database with its extracted
parasitics at slow, once with release 2.0's mode files and once with the
grade's, and lists every endpoint under 0.9 ns of setup slack at 8.316 ns by
class, with its slack at 7.56 ns (run ``release_4_0_work_list``, on the
database of run ``release_3_0``). func_320 gives the same list as func_640,
and no endpoint of scan_shift is under 2 ns.

.. list-table:: func_640 at slow
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst at 8.316 ns
     - Worst at 7.56 ns
     - Missing at 7.56 ns
     - Worst endpoint
   * - queue-head select
     - 4
     - +0.559
     - -0.197
     - 2
     - ``u_trig.head_select[9]_reg`` from ``u_seq.slot_r1_reg``
   * - bank reads
     - 192
     - +0.701
     - -0.055
     - 33
     - ``g_slice[3].u_slice.stored_word[27]_reg`` from its SRAM
   * - table read
     - 3
     - +0.867
     - +0.111
     - 0
     - ``u_table.read_word[9]_reg``
   * - hub logic
     - 5
     - +0.803
     - +0.047
     - 0
     - ``u_trig.g_entry[10].entry[34]_reg`` from ``u_cfg.cfg_latency[1]_reg``
   * - port paths, crossings, FIFO read, scan
     - 0
     - 
     - 
     - 0
     - 

Each class got one measure. The queue-head select is taken from a register
loaded a cycle early (the specification's ICECAP-L1B-132 section). The bank
reads were looked at bank by bank with the skew script on the same database
(``sram`` lines of ``make clock-skew``):

.. list-table:: bank reads of release 2.0 read at 7.56 ns, func_640 at slow
   :header-rows: 1

   * - SRAM
     - Clock (ns)
     - Capture registers (ns)
     - Lag (ns)
     - Read slack (ns)
   * - bank 0
     - 2.635
     - 2.641 to 2.652
     - +0.006
     - +0.036
   * - bank 1
     - 2.609
     - 2.767 to 2.775
     - +0.158
     - +0.151
   * - bank 2
     - 2.695
     - 2.724 to 2.732
     - +0.029
     - +0.005
   * - bank 3
     - 2.696
     - 2.683 to 2.691
     - -0.013
     - -0.055
   * - bank 4
     - 2.684
     - 2.703 to 2.713
     - +0.020
     - -0.012
   * - bank 5
     - 2.583
     - 2.762 to 2.772
     - +0.180
     - +0.184
   * - bank 6
     - 2.639
     - 2.657 to 2.669
     - +0.018
     - +0.007
   * - bank 7
     - 2.619
     - 2.644 to 2.651
     - +0.025
     - +0.022
   * - table
     - 2.723
     - 2.639 to 2.756
     - -0.085
     - +0.111

The read slack follows the lag within 0.04 ns, and the capture registers
already take ``A_DOUT`` with no repeater (2 ps of wire on bank 3's worst
bit, 24 fF on the SRAM pin). The reads are therefore closed by the lag of
the capture registers' clock behind the SRAM's. The logic paths of the hub
were left to sizing, and no port path or crossing needed anything.

Placement and clock-tree trials
-------------------------------

The grade's synthesis (run ``g132_synthesis``) gives 16,267 cells and places
28 um2 more than release 2.0 at the floorplan, which starts at 52.3% as
release 2.0 did. Placed with ideal clocks at slow in func_640 (run
``g132_place``), the worst endpoints are the bank reads at +0.214 to +0.249
ns and the table read at +0.303 ns. The queue-head select is gone from the
list: trigger_match's worst is +0.967 ns.

Two clock trees were tried on that placement and read with the skew script
on the legs stage's database, with placement parasitics.

``g132_tree_a`` kept the SRAMs on their nearest leaves and asked for 0.2 ns
of capture lag. The SRAMs sat at the late end of the free registers (bank 7
at 4.246 ns in shift at slow, the latest free register also 4.246 ns), so
the delayed capture registers became the latest sinks and the core tree
spread over 0.837 ns in shift at slow. That would fail the 0.6 ns limit, and
the trial was stopped after global routing (no overflow, -0.64 ns with
global-route parasitics).

``g132_tree_b`` joins each bank SRAM and the table's SRAM to the branch one
buffer above its nearest leaf with room, and caps the capture lag at the
latest free register. The SRAMs came 0.13 to 0.17 ns earlier, the core tree
spread over 0.565 ns in shift, and the skew script gave these estimates:

.. list-table:: ``g132_tree_b``, legs stage, placement parasitics
   :header-rows: 1

   * - Mode, corner
     - clk_core or scan_clk (ns)
     - Skew (ns)
     - Lag of capture registers (ns)
     - Read slack (ns)
   * - func_640 and func_320, slow
     - 2.270 to 2.850
     - 0.580
     - +0.154 to +0.253 (table +0.061)
     - +0.138 to +0.263 (table +0.318)
   * - func_640 and func_320, fast
     - 1.054 to 1.461
     - 0.407
     - -0.028 to +0.068 (table -0.012)
     - 
   * - scan_shift, slow
     - 3.799 to 4.379
     - 0.580
     - as func at slow
     - 
   * - scan_shift, fast
     - 1.741 to 2.147
     - 0.407
     - as func at fast
     - 

Every SRAM lay 0.04 to 0.49 ns above the domain's latest sink less 0.6 ns.
At fast the gates' delay cells give less than the tree's buffers, so the
lag is smaller than the advance there, where a read has more than 1.5 ns of
setup slack.
