Release 1.0
===========

Release 1.0 is commit 952449e. Its RTL, flow and constraints are those of the
signed-off commit 8763120; what changed since are the sign-off faults of the
project's own checks, the testbench (the model decodes ring words by syndrome,
and the runs ``ecc_patterns`` and ``apb_order`` are new, with more cases in
``core_reset`` and ``apb_reset``) and the documents. Both runs below were made
on one build, in a fresh clone of 952449e placed beside the locked limits, on
15 cores.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt every result from the sources
(synthesis to GDS and the hand-off views) and ran every check, the kit's
extra DRC rules included, and then the project's checks on the same database.
It took 51 minutes. The run wrote runs/signoff.csv, which came out equal to
the committed file, byte for byte. The sign-off's log folder is given below
through the build link, which pointed to a cache folder.

.. code-block:: text

   signoff 1.6d: icecap_l1b (block, ihp-sg13g2); logs in build/signoff/icecap_l1b
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 13 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 95 s
   PASS  electrical   28 of 28 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  corners      15 of 15 items passed, 101 s
   PASS  slack        63 of 63 items passed, 101 s
   PASS  crossings    12 of 12 items passed, 107 s
   PASS  constrained  26 of 26 items passed, 180 s
   PASS  clocks       27 of 27 items passed, 181 s
   PASS  exceptions   3 of 3 items passed, 183 s
   PASS  sdc          36 of 36 items passed, 183 s
   PASS  bench        19 of 19 items passed, 304 s
   PASS  routing      6 of 6 items passed, 342 s
   PASS  macros       15 of 15 items passed, 355 s
   PASS  coverage     3 of 3 items passed, 358 s
   PASS  rtl          6 of 6 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 470 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  power        7 of 7 items passed, 514 s
   PASS  lvs          12 of 12 items passed, 528 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  drc          3 of 3 items passed, 1625 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 43 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icecap_l1b: 31 passed; not applicable: frozen, levels, record

The project's checks that followed:

.. code-block:: text

   check_floorplan: all checks passed on build/flow/6_final.odb
   scan_shift: PASS, 8 chains of 471 to 472 flops, 1012 shift cycles
   clock_skew: ESTIMATE, 6 mode and corner runs with placement parasitics; the limits are judged after routing
   clock_skew: PASS, 6 mode and corner runs
   reset_sim: PASS
   reset_sim: PASS

``clock_skew`` gave the figures of the signed-off database again: clk_core
0.468 ns of skew and 2.403 ns of insertion at slow (0.230 and 1.040 ns at
fast), readout 0.015 ns, pclk 0.010 ns and scan_clk 0.513 ns at slow. The two
``reset_sim`` lines are the RTL and the final netlist.

Release bars
------------

``signoff run signoff/icecap_l1b.toml --release`` then ran on the same build,
with runs/signoff.csv of the run above committed, so that ``record`` compared
all 20 figures. The release bars leave out the kit's extra DRC rules on a
design of over 10,000 cells (862 rules in the whole run, the kit's standard
deck here), which is why the whole run is kept beside it.

.. code-block:: text

   signoff 1.6d: icecap_l1b (block, ihp-sg13g2); logs in build/signoff/release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    7 of 7 items passed, 11 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 78 s
   PASS  electrical   28 of 28 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  slack        63 of 63 items passed, 84 s
   PASS  corners      15 of 15 items passed, 84 s
   PASS  crossings    12 of 12 items passed, 92 s
   PASS  constrained  26 of 26 items passed, 143 s
   PASS  clocks       27 of 27 items passed, 144 s
   PASS  exceptions   3 of 3 items passed, 145 s
   PASS  sdc          36 of 36 items passed, 145 s
   PASS  bench        19 of 19 items passed, 246 s
   PASS  routing      6 of 6 items passed, 268 s
   PASS  macros       15 of 15 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  gatesim      24 of 24 items passed, 310 s
   PASS  rtl          6 of 6 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 362 s
   PASS  power        7 of 7 items passed, 378 s
   PASS  lvs          12 of 12 items passed, 402 s
   PASS  drc          3 of 3 items passed, 410 s
   PASS  ir           2 of 2 items passed, 442 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 53 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS icecap_l1b: 32 passed; not applicable: frozen, levels

Faults
------

Each ``[[fault]]`` plants a bad input from tests/cases in a copy of the
project and its build, and the check must fail on it and pass without it.
The five took 43 s in the whole run and 53 s in the release run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bad input
     - Check and what it printed
   * - ``check_floorplan_flipped_bank``
     - bank 3 turned to R0 and ``xtag[0]`` moved to the north edge, in the scan database
     - ``scripts/check_floorplan.tcl``, exit 1: "checks failed on build/flow/4_1_scan.odb" (``bank_row`` and ``pins``)
   * - ``scan_shift_broken_chain``
     - the scan input of one ``u_apb.req_wdata`` flop cut, in the routed database and its netlist
     - ``scripts/scan_shift.py``, exit 1: "scan_shift: FAIL" (nothing on chain 0 follows the flop)
   * - ``scan_shift_closed_clock_gate``
     - the test enable of the clock gate of trigger queue entry 5 tied low, chains still stitched
     - ``scripts/scan_shift.py``, exit 1: "chains do not shift" (5 of 8 chains)
   * - ``clock_skew_late_sink``
     - two delay cells in front of the clock pin of ``u_seq.strobe_q_reg``, in the routed database
     - ``scripts/clock_skew.sh`` with the routed parasitics, exit 1: "clock_skew: FAIL" (clk_core 1.411 ns of skew at slow)
   * - ``reset_sim_unset_numbering``
     - the crossing counter and its numbering flag without reset, as an RTL patch
     - ``scripts/reset_sim.sh``, exit 1: "reset_sim: FAIL" (``xtag`` unknown after power-up)

Slack
-----

Worst slack of each mode and corner in the whole run, in ns, as
``scripts/slack_table.py`` wrote it from the run's report.json. The run's
figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` are
the smallest of their three columns. In scan_shift the setup figure is set by
the outputs under the 10 ns scan budgets (+9.4303 ns at slow), and the hold
figure at fast by removal from ``presetn`` (+0.035132 ns).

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
     - +0.37867
     - +1.5736
     - +3.198
     - +0.19465
     - +0.70743
     - +0.63111
     - +0.37867
     - +0.19465
   * - func_640
     - typ_1p20V_25C
     - +2.5745
     - +3.2206
     - +5.0958
     - +0.13231
     - +0.41212
     - +0.36269
     - +2.5745
     - +0.13231
   * - func_640
     - fast_1p32V_m40C
     - +2.9017
     - +4.1179
     - +6.1841
     - +0.080361
     - +0.24988
     - +0.2212
     - +2.9017
     - +0.080361
   * - func_320
     - slow_1p08V_125C
     - +0.37867
     - +3.254
     - +3.198
     - +0.19465
     - +0.70743
     - +0.63111
     - +0.37867
     - +0.19465
   * - func_320
     - typ_1p20V_25C
     - +2.5745
     - +3.8216
     - +5.0958
     - +0.13231
     - +0.41212
     - +0.36269
     - +2.5745
     - +0.13231
   * - func_320
     - fast_1p32V_m40C
     - +2.9017
     - +4.1411
     - +6.1841
     - +0.080361
     - +0.24988
     - +0.2212
     - +2.9017
     - +0.080361
   * - scan_shift
     - slow_1p08V_125C
     - +18.125
     - +9.4303
     - +27.867
     - +0.19469
     - +0.34003
     - +0.3452
     - +9.4303
     - +0.19469
   * - scan_shift
     - typ_1p20V_25C
     - +18.741
     - +9.5351
     - +28.589
     - +0.11206
     - +0.18426
     - +0.15836
     - +9.5351
     - +0.11206
   * - scan_shift
     - fast_1p32V_m40C
     - +19.074
     - +9.6123
     - +28.992
     - +0.041463
     - +0.09724
     - +0.035132
     - +9.6123
     - +0.035132

Bench and mutants
-----------------

Every bench run passed on the RTL and on the synthesized and final netlists
(``bench`` 19 items, ``gatesim`` 24). Coverage is 100% of lines (805 of 805)
and branches (278 of 278). The mutant check caught 29 of 30 in the draw of
all logic (96.7%, 27 of 30 at 8763120) and 19 of 20 in the control draw (95%,
18 of 20).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Now
   * - 7
     - ``u_seq.strobe_q`` never reset
     - caught by ``core_reset``: core resets released at each strobe phase, with a strobe in the second cycle after the release
   * - 16
     - ``u_apb.pslverr`` loaded in every wait cycle (the match of ``!outstanding && penable`` stuck at 1)
     - caught by ``apb_order``: ``pslverr`` must be 0 while ``pready`` is low, with ``penable`` late after an access that ended in an error
   * - 97
     - ``u_cfg.cfg_rate`` never reset
     - caught by ``apb_reset``: ``presetn`` alone at 640 Mb/s at six phases, the last ``clk_rd640`` pulse of ``ro_clk`` bounded in readout edges
   * - 33
     - a syndrome bit of bank 5 inverted in the correction compare
     - survives. ``ECC_TEST`` reaches only cluster 0, always in an even bank, and an odd bank sees a nonzero syndrome only after an upset in the SRAM. The same change in every bank fails ``ecc`` and ``ecc_patterns``.
   * - 103
     - the load condition of bank 3's expected tag inverted
     - survives. The register then reloads the same tag in the cycles after the read, and the tag cannot change before the compare three cycles later, since the gather issues no new read while one is in flight. With the change in every bank all runs passed. This is an argument and one experiment, not a proof of equivalence.

Not run
-------

No back-annotated simulation was run. The flow's own timing and the hand-off
records of 8763120 (runs/closure.rst, runs/rate_switch.rst, runs/views.rst)
were not made again, since the build is the same netlist.
