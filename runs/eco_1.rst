ECO 1 record
============

Release 1.1 (``ECC_TEST_CLUSTER``, doc/eco_1.rst) is ECO 1 on the routed
database of release 1.0. This record gives the runs of the change: the bench
on the patched sources, the stage (run ``eco1_build`` in the working build of
commit f8ae503, and run ``release_1_1`` from a clean clone of commit
9f314e6), its sign-off, and what was tried and dropped on the way.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 9f314e6, beside
the locked limits (run ``release_1_1``, 99 minutes on 15 cores), rebuilt
release 1.0 from the sources, then the ECO on its routed database, and ran
both configurations and the project's checks on both databases. Release 1.0
gave SIGNOFF PASS (31 checks passed, frozen, levels and record not
applicable) with the figures of run ``release_1_0``. The ECO configuration:

.. code-block:: text

   signoff 1.6d: icecap_l1b_eco1 (block, ihp-sg13g2); logs in build/signoff/icecap_l1b_eco1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 67 s
   PASS  corners      15 of 15 items passed, 83 s
   PASS  electrical   28 of 28 items passed, 83 s
   PASS  slack        63 of 63 items passed, 86 s
   PASS  crossings    12 of 12 items passed, 92 s
   PASS  constrained  26 of 26 items passed, 123 s
   PASS  clocks       27 of 27 items passed, 123 s
   PASS  exceptions   3 of 3 items passed, 124 s
   PASS  sdc          36 of 36 items passed, 124 s
   PASS  frozen       7 of 7 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  bench        19 of 19 items passed, 231 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  macros       15 of 15 items passed, 314 s
   PASS  routing      6 of 6 items passed, 316 s
   PASS  gatesim      24 of 24 items passed, 389 s
   PASS  mutants      2 of 2 items passed, 399 s
   PASS  rtl          6 of 6 items passed, 404 s
   PASS  lvs          12 of 12 items passed, 429 s
   PASS  power        7 of 7 items passed, 431 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  drc          3 of 3 items passed, 1708 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 50 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icecap_l1b_eco1: 32 passed; not applicable: levels, record

The log folder is given through the build link, which pointed to a cache
folder. runs/signoff.csv, which the run wrote with rows for both
configurations, was then committed in the clone, and ``signoff run
signoff/icecap_l1b_eco1.toml --release`` on the same build (run
``release_1_1_bars``) compared all 20 figures of the record:

.. code-block:: text

   signoff 1.6d: icecap_l1b_eco1 (block, ihp-sg13g2); logs in build/signoff/release_eco1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 35 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  parasitics   3 of 3 items passed, 59 s
   PASS  corners      15 of 15 items passed, 85 s
   PASS  electrical   28 of 28 items passed, 85 s
   PASS  slack        63 of 63 items passed, 86 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  crossings    12 of 12 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  constrained  26 of 26 items passed, 119 s
   PASS  clocks       27 of 27 items passed, 119 s
   PASS  exceptions   3 of 3 items passed, 120 s
   PASS  sdc          36 of 36 items passed, 120 s
   PASS  frozen       7 of 7 items passed, 138 s
   PASS  bench        19 of 19 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  macros       15 of 15 items passed, 318 s
   PASS  power        7 of 7 items passed, 322 s
   PASS  gatesim      24 of 24 items passed, 330 s
   PASS  routing      6 of 6 items passed, 331 s
   PASS  rtl          6 of 6 items passed, 360 s
   PASS  mutants      2 of 2 items passed, 380 s
   PASS  ir           2 of 2 items passed, 387 s
   PASS  lvs          12 of 12 items passed, 423 s
   PASS  drc          3 of 3 items passed, 452 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 48 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS icecap_l1b_eco1: 33 passed; not applicable: levels

``signoff run signoff/icecap_l1b.toml --release`` on the same build gave
SIGNOFF PASS too (32 checks passed, frozen and levels not applicable,
``record`` 20 of 20). The release bars leave out the kit's extra DRC rules
on a design of over 10,000 cells, which the whole run kept.

Its frozen figures: cells added 3,432, removed 1,837, resized 33, moved 49,
nets rerouted 6,318. Ports, pins, pin order and outline are unchanged, and
placement and clock tree are unchanged outside the cells that the frozen
table lists. Other figures of the run: 28,347 placed cells (26,744 in
release 1.0), 16,958 synthesized cells, 62.8% utilization with the macros,
32.1 mW, static drop 0.07%, DRC 0, coverage 100% of lines and branches,
mutants 100% and 95% (control draw).

The project's checks on the ECO database, in the same run:
``check-floorplan`` passed (the chains hold 471 to 499 flip-flops; its
utilization line read 0.960 because the script then counted the final
database's fill cells; since 8c41b9a it leaves them out, and on the same
databases of run release_1_1 it reads 0.628 for the ECO and 0.619 for
release 1.0, run check_floorplan_fill), ``scan-shift`` passed (8 chains, 1,066 shift cycles),
``clock-skew`` passed (clk_core 0.489 ns of skew and 2.426 ns of insertion
at slow, 0.224 ns at fast; readout 0.012 ns; scan_clk 0.489 ns at slow and
0.232 ns at fast), and ``reset-sim`` passed on the patched RTL and the final
netlist.

An earlier whole run of the ECO configuration on the working build of
f8ae503 (run ``eco1_signoff``, without ``--record``) passed the same 32
checks and failed only ``record``, since runs/signoff.csv had no row for the
configuration yet. Its setup slack at slow was +0.059 ns, against +0.058 ns
in ``release_1_1``. The stage's own figures (cells created, kept and
removed, nets routed, slack before and after its repair) were the same in
both.

The patch
---------

``eco/rtl.patch`` changes ``config_regs``, ``ring_writer`` and the top
level, and ``eco/tb.patch`` the model and the bench; ``make eco-sources``
applies both to a copy in ``build/eco/src``, so rtl/ and tb/ stay at release
1.0. The change in the layout, from the stage's log and the frozen figures
of sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - registers renamed (voted copies numbered anew, and the nine merged tag registers that keep their function as ``u_writer.table_address[8:0]``)
     - 43
   * - released register inputs connected anew
     - 261
   * - registers created (index, and the tag registers of lanes 1, 3, 5 and 7)
     - 45
   * - logic cells copied from the patched synthesis (2,662), less 7 copied reset buffers that the new registers do not need
     - 2,655
   * - buffers and sizings of the repair before routing
     - 703 buffers, 99 cells sized
   * - leaf buffers for new registers far from a leaf with room
     - 11
   * - repair on the routed database (``flow/eco.tcl``): func_640
     - 17 hold buffers, 4 cells sized, 1 pin swap; scan_shift needed none
   * - cells added, removed, resized, moved (``frozen`` figures)
     - 3,432 added, 1,837 removed, 33 resized, 49 moved
   * - nets rerouted (``frozen``)
     - 6,318

.. image:: eco_1_routed.png

The routed layout of release 1.1 above is ``make ECO=eco1
build/eco/flow/6_final.png`` of run ``release_1_1``. The layout of release
1.0 has no spare cells, so this is an all-layer ECO:
the new cells take free sites among the released ones, and every routing
layer changes where the rerouted nets run. ``scripts/eco_frozen.tcl`` found
no released cell at a new place under its own name and master except the six
that the repair sized and legalization moved; the 49 moved cells of the
frozen figures also count the renamed registers, whose names now stand at
other places (``signoff/icecap_l1b_eco1.frozen.toml`` lists both groups).
The 45 new registers joined the scan chains beside the registers they
replace or follow; the chains now hold 471 to 499 flip-flops (the floorplan
check of the ECO database).

Bench on the patched sources
----------------------------

``signoff run signoff/icecap_l1b_eco1.toml --only
lock,design,bench,coverage,mutants`` on the copy that ``make eco-sources``
patches (run ``eco1_function``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        19 of 19 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 212 s
           note: survivor 103 (control): bank_slice.sv:55: u_gather.bank_read[3] inverted as the condition of 'expected_tag <= read_tag;', in the logic of g_slice[3].u_slice.expected_tag
   PASS  coverage     3 of 3 items passed

Coverage is 100% of lines (813 of 813) and branches (282 of 282), and the
mutant check caught 30 of 30 in the draw of all logic and 19 of 20 in the
control draw. Mutant 33 (bank 5) is now caught by the odd-bank sweep of
``+test=ecc_banks``. Mutant 103 survives as in release 1.0.

Commit 866d2cf added to ``+test=ecc_banks`` the case of review finding 5:
index 5 with ``CAP`` set to 4, 5 and 6 in turn, each time with a single-bit
pattern and an 8-cluster crossing. The model predicts that the pattern is
used up each time (``ECC_TEST`` reads 0) and that only ``CAP`` = 6 reads the
word, corrects it and counts it. With ``CAP`` ignored in the RTL copy (the
capped flag tied low in ``packet_builder``), the run failed at the new case
as it must:

.. code-block:: text

   BENCH FAIL 116189.813 ns: event 181 (trigger at crossing 4634 for crossing 4614, 5 words): header count 8, expected 4
   BENCH FAIL 116737.700 ns: ECC_CORRECTED reads 139, expected 138 to 138

With the copy restored the function check passed again, and in run
``release_1_1`` the bench passed (19 items), coverage read 100% of lines
(813 of 813) and branches (282 of 282), and mutants 30 of 30 and 19 of 20,
with 103 the survivor. ``make prove-expected-tag`` proves mutant 103
equivalent at the slice outputs wherever the fetch rule of ``read_gather``
holds (runs/expected_tag_proof.rst), so no bench run can kill it.

The same bench with only the testbench patch, that is on the RTL of release
1.0, fails ``+test=ecc_banks`` with 203 errors before the run stops (run
``eco1_bench_on_1_0``):

.. code-block:: text

   BENCH FAIL 4037.700 ns: APB  read 0x1c data 0x00000000: pslverr 1, expected 0
   BENCH FAIL 19787.700 ns: APB  read 0x10: read 0x00000000, expected 0x00000800
   BENCH FAIL 20294.488 ns: event 1 (trigger at crossing 790 for crossing 770, 4 words) word 1: seen 0x200044ed, expected 0x000044ed (care 0xffffffff)
   BENCH FAIL 20781.013 ns: event 2 (trigger at crossing 802 for crossing 782, 9 words) word 4: seen 0x0000164d, expected 0x2000164d (care 0xffffffff)

The first line is the new register, the others a pattern that release 1.0
puts into cluster 0 in place of the chosen one.

Synthesis and register matching
-------------------------------

The flow's synthesis of the patched copy, against release 1.0, by unit
(``synth_units.txt``, buffers and ties aside):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Patched
   * - ``u_writer``
     - 2,020
     - 3,043
   * - ``u_cfg``
     - 1,344
     - 1,354
   * - ``u_trig`` (RTL unchanged)
     - 4,315
     - 4,341
   * - ``u_intake`` (RTL unchanged)
     - 1,004
     - 1,036
   * - total
     - 15,770
     - 16,861

``scripts/eco_cones.py`` matched 3,805 released registers to 3,850 new ones:

.. code-block:: text

   eco_cones: registers 3850 new, 3805 released; 3544 kept, 43 renamed, 261 with new inputs, 45 created, 0 released ones unused
   eco_cones: 396 inputs connected anew, 2662 logic cells copied

The 43 renamed registers are the 34 voted configuration copies, whose
numbers changed between the two syntheses, and the nine merged tag registers
that keep their function as ``u_writer.table_address[8:0]``. The 261 with new
inputs are 214 ``bank_word`` registers, ``ecc_test_used``, three
``ack_rdata`` bits, the acknowledge error, and 42 tag inputs of the slices
of banks 1, 3, 5 and 7, which now come from the new registers. The 45 created
registers are the index and the 42 tag registers of doc/eco_1.rst. The
units whose RTL did not change (``u_trig``, ``u_intake``) were mapped
differently, but none of their registers changed function, so none of their
logic is copied.

ECO stage
---------

``make ECO=eco1 views`` on the build of release 1.0 (run ``eco1_build``,
commit f8ae503; the same lines in run ``release_1_1``), from
``build/eco/flow/eco1.log``:

.. code-block:: text

   eco1: 2707 cells created, 261 inputs connected anew, 43 registers renamed
   eco1: 1844 cells without a load removed
   eco1: 2700 created cells kept
   eco1: before repair, setup -4.428 ns
   eco1: after repair, setup 0.109 ns
   eco1: 11 leaf buffers for new registers far from their leaf
   eco1: 5772 nets to route

The setup figures are the placement estimates of the repair before routing,
in func_640 at slow. Legalization moved cells 0.8 um on average and
197.3 um at most after the spread, and 0.5 um and 216.1 um after the repair.
Detailed routing took 9,386, 2,026, 2,070, 58 and 0 violations, and the
antenna round 122, 15, 5 and 0. The repair of release 1.0 on the routed
database then read:

.. code-block:: text

   eco scan_shift: before, setup 9.451 ns, hold 0.017 ns
   eco func_640: before, setup -0.703 ns, hold -0.145 ns
   eco func_640: 47 nets routed again

The flow's timing of the final database, one mode and corner a session
(``timing_6_final_*``), read setup +0.059 ns (+0.058 ns in ``release_1_1``) at slow in func_640 and
func_320, and hold +0.017 ns at fast in scan_shift, +0.083 ns at fast in the
functional modes.

Slack before and after
----------------------

Worst setup and hold slack of each mode and corner, in ns, from the two
configurations of run ``release_1_1`` (release 1.0's figures are those of run
``release_1_0``), as ``scripts/slack_table.py --before`` wrote them. Setup at
slow drops from +0.379 ns to +0.058 ns, on paths into the ``bank_word``
registers of ``u_writer``, whose input cones the ECO copied (worst:
``u_intake.count[2]_reg`` to ``u_writer.bank_word[8]_reg``). In scan_shift the setup figures
are the outputs under the 10 ns scan budgets.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func_640_slow_1p08V_125C
     - +0.37867
     - +0.057504
     - +0.19465
     - +0.18274
   * - func_640_typ_1p20V_25C
     - +2.5745
     - +2.5695
     - +0.13231
     - +0.12719
   * - func_640_fast_1p32V_m40C
     - +2.9017
     - +2.8977
     - +0.080361
     - +0.082664
   * - func_320_slow_1p08V_125C
     - +0.37867
     - +0.057504
     - +0.19465
     - +0.18274
   * - func_320_typ_1p20V_25C
     - +2.5745
     - +2.5695
     - +0.13231
     - +0.12719
   * - func_320_fast_1p32V_m40C
     - +2.9017
     - +2.8977
     - +0.080361
     - +0.082664
   * - scan_shift_slow_1p08V_125C
     - +9.4303
     - +9.4567
     - +0.19469
     - +0.18271
   * - scan_shift_typ_1p20V_25C
     - +9.5351
     - +9.5581
     - +0.11206
     - +0.10469
   * - scan_shift_fast_1p32V_m40C
     - +9.6123
     - +9.626
     - +0.035132
     - +0.039688

Tried and dropped
-----------------

- Nets compared by a structural signature. The two syntheses map units with
  unchanged RTL differently, so 928 register inputs looked changed, 206 of
  them in ``u_trig``. Replaced by the simulation of Liberty functions.
- Registers matched by refining one class per cell type. The voted
  configuration copies then all took the same value, their vote returned
  that value, and the write decode never fired, so copies of ``CTRL`` and
  ``LATENCY`` matched the new index register. Replaced by name matching, with
  the numbered registers matched by the named registers around them.
- A run on a draft of the RTL patch (2,030 cells created, 1,519 removed)
  routed without violations and read -14.8 ns of setup at slow before any
  repair, from copied cells that drive their synthesized fanout unbuffered
  (a ``sg13g2_nor2_1`` with 43 loads and 4.5 ns of slew).
- New cells legalized from the mean place of their neighbours, without the
  padding of release 1.0 (run ``eco1_stage``): detailed routing stayed at 18
  violations for four passes and was stopped. Some 50 um squares around the
  hub were 99% full. With the padding alone the first pass left 13,677
  violations, so that run was stopped too. The global placer's spread (no
  square above 88%) routed in four passes.
- Renames made one by one through a table that the renames updated: names
  that changed places collapsed into chains, and 20 registers kept their
  temporary names. Every instance is now found by its released name first.
- Connections made before the renames: the inputs of the nine merged tag
  registers were connected to the cones of the new lane-1 registers that
  took their names, their clock to the root of the gated hub tree. Found in
  the database (the hub root drove nine registers); connections are now
  made after the renames, and those of created registers with them.
- New registers on their sibling's leaf: eight leaves went over the fanout
  limit of 8 (up to 17 loads). The nearest leaf with room then gave up to
  255 ps of clock-pin slew at typical in sign-off, against 150 ps; leaf
  buffers at the leaf's depth replaced that.
- The repair before routing to Liberty's slew limit only: once routed and
  extracted, copied nets read 3.7 ns of slew and -2.46 ns of setup, and the
  repair of release 1.0 stopped in ``repair_timing`` with RSZ-0074 (a global
  route tree that reached 1 of 5 pins). With the slew held to 1 ns before
  routing, the routed database read -0.703 ns, which the same repair mended
  by sizing without an error.
- Cones that stopped at released logic of equal simulated value: sign-off
  ``equiv`` found six ``u_cfg`` registers different from the resynthesized
  netlist, and the gate simulation of ``ecc`` and ``ecc_banks`` failed (the
  index read 7 after a reset). Random vectors never write an accepted value
  to ``ECC_TEST_CLUSTER`` (bits 31:3 all zero), so that decode looked equal
  to unrelated logic; 262,144 vectors in place of 16,384 changed nothing.
  Cones are now copied whole, down to registers, macros and ports (2,662
  cells in place of 2,113), and ``equiv``, ``rtl`` and ``gatesim`` pass.
- Macros set from FIRM to PLACED by the spread step: the floorplan check of
  the ECO database refused the banks; the step now restores only what it
  fixed.
