Whole sign-off of the closed flow
=================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone placed beside the
locked limits, so that the lock check compares: the flow rebuilt every result
from the sources (synthesis to GDS and the hand-off views), ``signoff run
signoff/icecap_l1b.toml --record`` ran every check in the three modes at slow,
typical and fast, and the project's checks followed on the same database.

First attempt
-------------

The clone of commit 347b736 passed every check but one item of ``slack``:

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 56 s
           fail hold/scan_shift/fast_1p32V_m40C: -0.012767 ns (at least 0), scan_in[0] to u_apb.req_wdata[17]_reg/SCD; 1 of 8007 endpoints miss, by 0.01277 ns in all
   SIGNOFF FAIL icecap_l1b (not signed off): 29 passed; failed: slack; not applicable: frozen, levels, faults, record

The flow's own timing of that database read +0.030 ns on this endpoint, and
the ECO repaired hold to 0.03 ns. The port's input delay counts from a core
register's clock (1.418 ns at fast in the report), while the first flop of
chain 0 sits on the pclk tree at 1.769 ns, since the scan_clk legs are
balanced at slow. With sign-off's own extraction the path came out 0.043 ns
below the flow's. The ECO's hold margin went to 0.08 ns (commit 8763120); on the rebuilt
database ``signoff run --only slack,electrical,clocks,rebuilt`` passed all four.
DRC (862 rules, 1,488 s), LVS, ``ir`` and every project check had passed on
the first attempt.

Release run
-----------

The clone of commit 8763120 gave SIGNOFF PASS, and ``scan-shift``,
``clock-skew``, ``reset-sim`` and ``check-floorplan`` passed after it; the lock
check compared the locked limits. The flow rebuilt the same database as the
working build, netlist for netlist.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 37 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  bench        17 of 17 items passed, 49 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  crossings    12 of 12 items passed, 59 s
   PASS  parasitics   3 of 3 items passed, 69 s
   PASS  electrical   28 of 28 items passed, 72 s
   PASS  slack        63 of 63 items passed, 79 s
   PASS  corners      15 of 15 items passed, 79 s
   PASS  macros       15 of 15 items passed, 92 s
   PASS  clocks       27 of 27 items passed, 127 s
   PASS  constrained  26 of 26 items passed, 127 s
   PASS  exceptions   3 of 3 items passed, 128 s
   PASS  sdc          36 of 36 items passed, 128 s
   PASS  gatesim      20 of 20 items passed, 142 s
   PASS  power        7 of 7 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 216 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  ir           2 of 2 items passed, 268 s
   PASS  rtl          6 of 6 items passed, 273 s
   PASS  lvs          12 of 12 items passed, 369 s
   PASS  drc          3 of 3 items passed, 1493 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icecap_l1b: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Worst slack in sign-off (ns), register to register paths of each mode and corner
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func_640
     - slow_1p08V_125C
     - +0.379
     - +0.195
   * - func_640
     - typ_1p20V_25C
     - +2.575
     - +0.132
   * - func_640
     - fast_1p32V_m40C
     - +2.902
     - +0.080
   * - func_320
     - slow_1p08V_125C
     - +0.379
     - +0.195
   * - func_320
     - typ_1p20V_25C
     - +2.575
     - +0.132
   * - func_320
     - fast_1p32V_m40C
     - +2.902
     - +0.080
   * - scan_shift
     - slow_1p08V_125C
     - +18.125
     - +0.195
   * - scan_shift
     - typ_1p20V_25C
     - +18.741
     - +0.112
   * - scan_shift
     - fast_1p32V_m40C
     - +19.074
     - +0.041

The table gives the register to register paths. The run's own figures per
mode and corner cover every item, the port paths included, and differ from the
table only in scan_shift. There ``setup_slack_scan_shift_slow_1p08V_125C_ns``
is +9.430 ns, set by the port paths under the 10 ns scan budgets, against
+18.125 ns between registers. The gating, recovery and removal checks also
passed (63 of 63 items). The smallest
slack of all items is +0.035 ns, removal in scan_shift at fast from
``presetn`` to ``u_rst_apb.meta_q_reg``. The worst setup path is
``u_seq.slot_r1_reg`` to ``u_trig.head_select[5]_reg`` at slow.

``signoff run --release`` on the working build of the same commit, whose
database was identical, passed every check but ``record``, which compared the
figures with the ``runs/signoff.csv`` of the first pass before this run
renewed it.

.. list-table:: Other figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - static drop, VDD / VSS
     - 0.87 mV (0.07%) / 0.69 mV (0.06%), 144 feed points each
   * - power, workload run at typical
     - 32.1 mW (11.7 mW clock, 6.1 mW macros)
   * - clock-pin slew at typical, registers
     - 55.2 ps
   * - cells
     - 15,867 synthesized, 26,744 placed, 504,300 um2
   * - wire
     - 1,842 mm, 177,538 vias, no router violation
   * - die
     - 3603.36 x 601.02 um (2,165,691 um2, at most 2,166,000)

The run wrote ``runs/signoff.csv`` (``--record``). Not checked by the command:
the insides of the kit's SRAM macros (black boxes in DRC and LVS), DRC density,
glitch power (the activity comes from a run without cell delays), and the
scan outputs in the RTL comparison, which ``scan_mode`` holds low there.

