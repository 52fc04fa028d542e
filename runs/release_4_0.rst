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

Routing and what failed on the way
----------------------------------

``g132_tree_b`` was routed (run ``g132_route_b``): no overflow at global
route (-0.49 ns with global-route parasitics, against release 2.0's -0.6 ns
at the same period), no violation after detailed routing, and +0.224 ns of
setup at slow after the two routed ECO rounds, which mended
``u_builder.trigger_latency`` (-0.377 ns, a weak gate driving 140 fF of
routed wire). Hold was +0.077 ns at fast in func and +0.026 ns in shift, at
the ``ro_clk`` pin. Its skew failed: clk_core spread over 0.689 ns at slow
(2.299 to 2.988 ns), from bank 5's SRAM to bank 6's capture registers.
Routing had added 0.06 to 0.34 ns to the lags that the legs stage aimed at
0.2 ns, so the capture registers became the latest sinks.

Trial c aims the lag at 0.05 ns and the readout tree 0.1
ns later in shift, from the same placement and tree. Routed (run
``g132_route_c``):

.. list-table:: ``g132_route_c`` against release 2.0's database read at 7.56 ns, func_640 at slow
   :header-rows: 1

   * - Class
     - Release 2.0 at 7.56 ns
     - Trial c
   * - queue-head select
     - -0.197
     - +1.500 (from ``select_pointer``)
   * - bank reads
     - -0.055
     - +0.172
   * - table read
     - +0.111
     - +0.354
   * - hub logic
     - +0.047
     - +0.377
   * - port paths
     - over 2 ns
     - +1.145

.. list-table:: ``g132_route_c``, SRAM arrivals in func_640 at slow (``make clock-skew``)
   :header-rows: 1

   * - SRAM
     - Clock (ns)
     - Above the floor (ns)
     - Capture registers (ns)
     - Lag (ns)
     - Read slack (ns)
   * - bank 0
     - 2.379
     - +0.282
     - 2.573 to 2.584
     - +0.194
     - +0.225
   * - bank 1
     - 2.396
     - +0.299
     - 2.577 to 2.588
     - +0.181
     - +0.172
   * - bank 2
     - 2.344
     - +0.247
     - 2.559 to 2.572
     - +0.215
     - +0.224
   * - bank 3
     - 2.389
     - +0.292
     - 2.600 to 2.607
     - +0.211
     - +0.178
   * - bank 4
     - 2.295
     - +0.198
     - 2.519 to 2.527
     - +0.224
     - +0.197
   * - bank 5
     - 2.277
     - +0.180
     - 2.529 to 2.536
     - +0.253
     - +0.288
   * - bank 6
     - 2.378
     - +0.281
     - 2.604 to 2.615
     - +0.226
     - +0.225
   * - bank 7
     - 2.386
     - +0.289
     - 2.688 to 2.697
     - +0.302
     - +0.290
   * - table
     - 2.368
     - +0.271
     - 2.484 to 2.580
     - +0.116
     - +0.354

clk_core spread over 0.420 ns at slow (2.277 to 2.697 ns) and 0.191 ns at
fast, scan_clk over 0.420 ns in shift, and every SRAM lay at least 0.180 ns
above the floor in every mode and corner. At fast the lag was +0.023 to
+0.182 ns and every read had more than 4.6 ns of setup slack. Setup was
+0.172 ns at slow, hold +0.076 ns at fast in func and +0.061 ns in shift.
The build reran deterministically: a second run of the same stages in
another folder gave byte-equal databases through detailed routing.

Failures met on the way, with their fixes:

* The tree stage stopped when the branch above an SRAM's nearest leaf had no
  room under the fanout limit. It now takes the nearest leaf whose branch
  has room.
* The legs stage removed the wrong cell after an overshoot. The builder
  appends a number to a buffer's name, and the cell was looked up by name
  prefix, so removing ``scan_leg_delay_11`` took ``scan_leg_delay_1`` and a
  number, a cell of the ``pclk`` leg. The shift tree spread over 1.13 ns. The
  cell is now taken as the driver of the leg's pin. The same lookup found
  the right cell in releases 2.0 and 3.0, whose legs databases rebuild byte
  for byte.
* The sign-off's gate-level run ``test=latency`` failed on trial b's and
  trial c's layout netlists (``prdata`` 0x1 while ``pready`` was 0) and
  passed on the synthesis netlist. The testbench raises ``scan_en`` alone,
  with ``scan_mode`` low, to show that ``ro_clk`` does not follow
  ``scan_clk``. Every scan flop's enable came from ``scan_en``, so the pclk
  domain shifted its chain, and in the grade's chain order the APB reset
  synchronizer's 1 walked into ``prdata[0]``. Release 2.1's order hides the
  same exposure. The grade's scan stage now gates the flops' enable with
  ``scan_mode`` (``enable_gate``), as the test muxes already are.
* Two runs of the locked testbench fail at 7.56 ns on the RTL, on both
  netlists and on release 2.1's own sources, and pass at 7.95 ns and slower
  (tb/pending). ``core_reset``: the model opens the window in which a RATE
  write met by a core reset counts as taken at edge 1 + 25 ns (three cycles
  of 8.316 ns), while the write edge, the fourth clk_core edge after edge 1,
  comes from edge 1 + 22.9 ns at 7.56 ns. ``ring_full``: the bench triggers
  the marked crossings about 169 crossings after it re-enables the link, and
  the link frees a packet every 461.6 ns whatever the core period, so at
  7.56 ns one packet fewer drains and the model refuses its own stimulus,
  while the design's queue holds 15 of 16 entries. With a run failing,
  coverage and mutants cannot run at 7.56 ns. ``make
  function-l1b_132-chip-clock`` runs them on the same sources with the bench
  at 8.316 ns: 100% of 843 lines and 280 branches, mutants 30 of 30 and 20 of
  20.

Work that release 2.0 planned and did not make: the grade buffers wires
longer than 500 um at the tree stage, as the derivative does, before the legs
are balanced. The chains are still ordered by placement before the tree, as
in release 2.0, so the hold cells of the hops between clock leaves stay
(419 in the shift class, against release 2.0's 473).

Release build and sign-off
--------------------------

Run ``release_4_0``: a clean clone of commit f61bf19 beside the locked
files, with an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record`` (95
minutes). It built release 2.0, release 2.1 on it, the derivative and the
grade side by side, and signed off the four configurations, the derivative's
run 8 minutes and the grade's 16 minutes after the first two, so that at most
two coverage builds ran at once. The grade's built Liberty views differed
from those committed from trial c, whose scan enable was not yet gated, so
they were copied from this build and committed (6b8ba28), and the clone was
moved to that commit before the grade's sign-off began. Later commits add
documents and the record only.

.. list-table:: run ``release_4_0``
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
   * - ``icecap_l1b`` (release 2.0)
     - SIGNOFF PASS
     - 31 passed, goals 8 of 8, faults 6 of 6, coverage and mutants passed
   * - ``icecap_l1b_eco2`` (release 2.1)
     - SIGNOFF PASS
     - 32 passed, goals 15 of 15, faults 7 of 7, frozen passed
   * - ``icecap_l1b6`` (release 3.0)
     - SIGNOFF PASS
     - 31 passed, goals 8 of 8, faults 7 of 7
   * - ``icecap_l1b_132`` (release 4.0)
     - SIGNOFF OPEN
     - 28 passed, goals 8 of 8, faults 6 of 6, frozen 4 of 4, gatesim 20 of 24; open: bench (``core_reset`` and ``ring_full`` at 7.56 ns), coverage and mutants (cannot run while ``core_reset`` fails), and the gate-level runs of the same two

The project's checks (``check-floorplan``, ``scan-shift``, ``clock-skew``,
``reset-sim``) passed on all four final databases. The final DEFs of
releases 2.0, 2.1 and 3.0 are equal byte for byte to those of run
``release_3_0`` (sha1 5c97fd868af7..., d42aea310052... and
1ca565519b59...).

.. list-table:: release 2.1 (run ``release_2_1``) against release 4.0 (run ``release_4_0``)
   :header-rows: 1

   * - Figure
     - Release 2.1 at 8.316 ns
     - Release 4.0 at 7.56 ns
   * - Setup at slow, func_640 and func_320
     - +0.559 ns
     - +0.178 ns (bank 3 read)
   * - Setup at fast
     - +2.854 ns
     - +2.205 ns
   * - Hold at fast, func / scan_shift (sign-off)
     - +0.079 / +0.079 ns
     - +0.081 / +0.059 ns
   * - Hold at slow, every mode
     - +0.218 ns
     - +0.215 ns
   * - clk_core skew at slow / fast, insertion at slow
     - 0.429 / 0.238 / 2.934 ns
     - 0.478 / 0.185 / 2.754 ns
   * - scan_clk skew at slow / fast
     - 0.465 / 0.248 ns
     - 0.478 / 0.185 ns
   * - readout skew / insertion at slow, func_640
     - 0.011 / 1.136 ns
     - 0.030 / 1.143 ns
   * - Narrowest routed ``ro_clk`` phase, slow / fast
     - 6.234 / 6.226 ns
     - 6.215 / 6.233 ns
   * - Hold cells (shift class)
     - 1,677 (473)
     - 1,462 (410)
   * - Power, workload run, func_640, typical
     - 22.52 mW at 8.316 ns
     - 24.37 mW at 7.56 ns (bound 26.3)
   * - Standard-cell area
     - 522,763 um2
     - 520,671 um2 (bound 549,000)
   * - Utilization at the start / routed
     - 52.3% / 62.8%
     - 52.3% / 62.7%
   * - Cells at synthesis / placed and routed
     - 16,381 / 28,159
     - 16,367 / 27,923
   * - Static drop
     - 0.063%
     - 0.060%
   * - Trigger rate, latency, switches (bench)
     - 1,083.2 kHz, 5 cycles, 27 / 27
     - 1,083.2 kHz, 5 cycles, 27 / 27

The cells at synthesis are counted without buffers and ties. Skew and
insertion come from ``make clock-skew`` in the sign-off run, the ``ro_clk``
phases from the routed timing of the flow and the hold cells from ``make
delay-cells`` on the final database.

.. list-table:: work-list classes at 7.56 ns, func_640 at slow
   :header-rows: 1

   * - Class
     - Release 2.0's database
     - Release 4.0
   * - queue-head select
     - -0.197 ns
     - +1.591 ns
   * - bank reads
     - -0.055 ns
     - +0.178 ns
   * - table read
     - +0.111 ns
     - +0.325 ns
   * - hub logic
     - +0.047 ns
     - +0.394 ns
   * - port paths
     - over 2 ns
     - +1.155 ns

In the release build each SRAM lay at least 0.122 ns above its domain's
latest sink less 0.6 ns in every mode and corner (bank 5 at slow), the capture
registers lagged their SRAM by 0.194 to 0.360 ns at slow (the table's by
0.092 ns), and the bank reads had +0.178 to +0.344 ns. The tree stage
buffered 582 wires longer than 500 um with 776 buffers before the legs were
balanced.

With the record committed (8f0df96), ``signoff run --release`` on the same
build (run ``release_4_0_bars``, the runs started 0, 0, 8 and 16 minutes
apart) gave SIGNOFF PASS for ``icecap_l1b`` (32 passed), ``icecap_l1b_eco2``
(33) and ``icecap_l1b6`` (32), each with coverage and ``record`` 20 of 20, and
SIGNOFF FAIL for ``icecap_l1b_132`` (29 passed), failed only in bench,
coverage, mutants and gatesim on the two listed bench runs, since a release
run takes no pending row.

Run ``release_4_0_clean`` repeated the release from a clean clone of the
final commit cac65ec beside the locked files, with an empty HOME and on
another machine of the same kind, without moving the clone: ``make signoff
SIGNOFF_FLAGS=--record`` (102 minutes) gave the same verdicts (SIGNOFF PASS
for ``icecap_l1b``, ``icecap_l1b_eco2`` and ``icecap_l1b6`` with 31, 32 and 31
checks passed; SIGNOFF OPEN for ``icecap_l1b_132`` with 28 passed and the
same four checks open on the two listed bench runs), goals 8, 15, 8 and 8 and
faults 6, 7, 7 and 6 of as many, frozen for the ECO and the grade, and the
project's checks passed on all four final databases. runs/signoff.csv came
out equal byte for byte to the committed record, the final DEFs of releases
2.0, 2.1 and 3.0 had the sha1 sums of run ``release_3_0`` given above, and
the grade's built LEF and Liberty views were equal to those in
views/release_4_0/. ``signoff run --release`` on that build (run
``release_4_0_clean_bars``, 31 minutes, the runs started 0, 0, 8 and 16
minutes apart) gave SIGNOFF PASS for ``icecap_l1b`` (32 passed),
``icecap_l1b_eco2`` (33) and ``icecap_l1b6`` (32), each with record 20 of 20,
and SIGNOFF FAIL for ``icecap_l1b_132`` (29 passed), failed in bench,
coverage, mutants and gatesim on the same two bench runs only.

What went unchecked: the grade's coverage and mutants at 7.56 ns, which
cannot run while a bench run fails there; they were run on the same sources
with the bench at 8.316 ns (``make function-l1b_132-chip-clock``: 100% of
lines and branches, mutants 30 of 30 and 20 of 20). The two failing bench
runs were traced to fixed intervals in ns in the locked testbench and model,
on the RTL and on release 2.1's own sources, and not otherwise tested at 7.56
ns. The lag condition at fast is not met as the plan words it (the lag is
smaller than the buffer's delay there), where the read has more than 4 ns.
The chains were not reordered after the tree.
