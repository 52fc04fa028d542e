Rate switch under sustained readout
===================================

The readout clock is chosen by the rate switch ``u_switch``: two integrated
clock gates (``u_gate640``, ``u_gate320``) joined by an OR gate. Each side
synchronizes the rate select into its own clock (``u_select_a``,
``u_select_b``) and opens its gate only while it holds a token, which is handed
over through a synchronizer in the other clock (``u_token_a``, ``u_token_b``).
The requirements ask for at least 20 switches each way under sustained
readout, with no readout clock pulse shorter than 6.2 ns and no word lost,
repeated or reordered. This record gives the bench run on the RTL and on the
final netlist, the timing of the switch on the routed database, and what was
not simulated.

Bench run
---------

The bench run ``+test=rate_switch`` sets a latency of 24 crossings and keeps
six triggers outstanding, so that the link never idles. It then writes
``RATE`` to 640 and back to 320 Mb/s in 22 rounds, 0.8 to 1.4 us apart, with an
extra pair of writes in every fourth round. The bench measures every high and
low phase of ``ro_clk`` and fails on one below 6.2 ns. It counts a switch once
``ro_clk`` has run four periods at the new rate. The reference model checks
every link byte against the packets expected in trigger order, so a lost,
repeated or reordered word fails the run, and ``BENCH PASS`` with every packet
delivered is the word check.

On the RTL, ``signoff run signoff/icecap_l1b.toml --only bench`` keeps the log
as ``bench/run.test=rate_switch.log`` in its output folder:

.. code-block:: text

   notes: 54 RATE writes, 0 of them while the clock was switching; longest stop 112.3 ns
   FIGURE switches_to_320 27
   FIGURE switches_to_640 27
   FIGURE narrowest_rd_pulse_ns 6.237
   notes: 3493 crossings, 0 dropped, 171 triggers taken, 0 lost, 171 packets delivered
   notes: 0 crossing numbers not checked, 0 crossings sent empty, 0 triggers left out
   notes: 169 packets held to the one-idle rule
   BENCH PASS

Sign-off's ``gatesim`` check runs the same bench on the final netlist, from
three random starts and from all ones, with the cells' Liberty functions and
no delays. Its logs are ``gatesim/final/run.test=rate_switch.seed1.log`` to
``seed3`` and ``ones`` in the sign-off output folder, which is
``build/signoff/icecap_l1b`` for ``make signoff``. ``make rate-switch-logs``
prints these lines from the RTL log and from each gate-level log of run
``signoff_release``:

.. code-block:: text

   bench/run.test=rate_switch.log:
     notes: 54 RATE writes, 0 of them while the clock was switching; longest stop 112.3 ns
     FIGURE switches_to_320 27
     FIGURE switches_to_640 27
     FIGURE narrowest_rd_pulse_ns 6.237
     notes: 3493 crossings, 0 dropped, 171 triggers taken, 0 lost, 171 packets delivered
     notes: 0 crossing numbers not checked, 0 crossings sent empty, 0 triggers left out
     notes: 169 packets held to the one-idle rule
     BENCH PASS
   gatesim/final/run.test=rate_switch.ones.log:
     notes: 54 RATE writes, 0 of them while the clock was switching; longest stop 112.3 ns
     FIGURE switches_to_320 27
     FIGURE switches_to_640 27
     FIGURE narrowest_rd_pulse_ns 6.237
     notes: 3493 crossings, 0 dropped, 171 triggers taken, 0 lost, 171 packets delivered
     notes: 0 crossing numbers not checked, 0 crossings sent empty, 0 triggers left out
     notes: 169 packets held to the one-idle rule
     BENCH PASS
   gatesim/final/run.test=rate_switch.seed1.log:
     notes: 54 RATE writes, 0 of them while the clock was switching; longest stop 112.3 ns
     FIGURE switches_to_320 27
     FIGURE switches_to_640 27
     FIGURE narrowest_rd_pulse_ns 6.237
     notes: 3493 crossings, 0 dropped, 171 triggers taken, 0 lost, 171 packets delivered
     notes: 0 crossing numbers not checked, 0 crossings sent empty, 0 triggers left out
     notes: 169 packets held to the one-idle rule
     BENCH PASS
   gatesim/final/run.test=rate_switch.seed2.log:
     notes: 54 RATE writes, 0 of them while the clock was switching; longest stop 112.3 ns
     FIGURE switches_to_320 27
     FIGURE switches_to_640 27
     FIGURE narrowest_rd_pulse_ns 6.237
     notes: 3459 crossings, 0 dropped, 167 triggers taken, 0 lost, 167 packets delivered
     notes: 0 crossing numbers not checked, 0 crossings sent empty, 0 triggers left out
     notes: 164 packets held to the one-idle rule
     BENCH PASS
   gatesim/final/run.test=rate_switch.seed3.log:
     notes: 54 RATE writes, 0 of them while the clock was switching; longest stop 112.3 ns
     FIGURE switches_to_320 27
     FIGURE switches_to_640 27
     FIGURE narrowest_rd_pulse_ns 6.237
     notes: 3355 crossings, 0 dropped, 157 triggers taken, 0 lost, 157 packets delivered
     notes: 0 crossing numbers not checked, 0 crossings sent empty, 0 triggers left out
     notes: 156 packets held to the one-idle rule
     BENCH PASS

Routed database
---------------

``make rate-switch-timing`` runs ``scripts/rate_switch_timing.tcl`` on
``6_final.odb`` in one OpenROAD session per mode and corner, with the SPEF of
that corner, and writes ``reports/rate_switch_MODE_CORNER.txt``. It gives:

- the latency of both edges of ``ro_clk`` at its pin, early and late, and from
  them the high and low phases. Both edges of one pulse pass the same cells,
  so each phase is taken from two latencies of the same side. The script fails
  if a phase is below 6.2 ns.
- the setup and hold slack of the clock-gating checks at ``GATE`` of both
  gates. In each functional mode the gate of the other rate is cut at the OR,
  but its enable carries no case analysis, so its checks stay timed.
- the hold slack of every stage of the four synchronizers. The first stage of
  each select synchronizer has no hold check, since the path from clk_core is
  false for hold.

The check was seen to fail on a bad input: with two ``sg13g2_dlygate4sd3_1``
in front of the ``ro_clk`` pin (``tests/cases/ro_clk_uneven_leg.tcl``, given
as ``CHECK_CASE``), which fall later than they rise, it stopped with

.. code-block:: text

   rate_switch func_640 slow: FAIL, narrowest ro_clk phase 6.178 ns against 6.2 ns

On the routed database that the whole sign-off of this release judged (run
``signoff_release``):

.. code-block:: text

   rate_switch func_640 slow: ro_clk period 12.475 ns
     ro_clk latency at the port: rise 2.206 to 2.470 ns, fall 2.182 to 2.442 ns
     ro_clk high phase 6.210 ns, low phase 6.262 ns
     gate u_switch.u_gate640.u_cell/GATE setup slack 10.121 ns  from u_switch.enable_a_reg/Q (clk_rd640)
     gate u_switch.u_gate640.u_cell/GATE hold  slack 1.600 ns  from u_switch.enable_a_reg/Q (clk_rd640)
     gate u_switch.u_gate320.u_cell/GATE setup slack 22.209 ns  from u_switch.enable_b_reg/Q (clk_rd320)
     gate u_switch.u_gate320.u_cell/GATE hold  slack 1.608 ns  from u_switch.enable_b_reg/Q (clk_rd320)
     sync u_switch.u_select_a.meta_q_reg/D     hold  no check
     sync u_switch.u_select_a.q_reg/D          hold  slack 0.502 ns  from u_switch.u_select_a.meta_q_reg/Q
     sync u_switch.u_token_a.meta_q_reg/D      hold  slack 1.238 ns  from u_switch.token_b_reg/Q
     sync u_switch.u_token_a.q_reg/D           hold  slack 0.497 ns  from u_switch.u_token_a.meta_q_reg/Q
     sync u_switch.u_select_b.meta_q_reg/D     hold  no check
     sync u_switch.u_select_b.q_reg/D          hold  slack 0.490 ns  from u_switch.u_select_b.meta_q_reg/Q
     sync u_switch.u_token_b.meta_q_reg/D      hold  slack 0.764 ns  from u_switch.token_a_reg/Q
     sync u_switch.u_token_b.q_reg/D           hold  slack 0.497 ns  from u_switch.u_token_b.meta_q_reg/Q
   rate_switch func_640 slow: PASS, narrowest ro_clk phase 6.210 ns against 6.2 ns

   rate_switch func_640 fast: ro_clk period 12.475 ns
     ro_clk latency at the port: rise 0.886 to 0.991 ns, fall 0.891 to 0.997 ns
     ro_clk high phase 6.243 ns, low phase 6.232 ns
     gate u_switch.u_gate640.u_cell/GATE setup slack 11.246 ns  from u_switch.enable_a_reg/Q (clk_rd640)
     gate u_switch.u_gate640.u_cell/GATE hold  slack 0.662 ns  from u_switch.enable_a_reg/Q (clk_rd640)
     gate u_switch.u_gate320.u_cell/GATE setup slack 23.342 ns  from u_switch.enable_b_reg/Q (clk_rd320)
     gate u_switch.u_gate320.u_cell/GATE hold  slack 0.666 ns  from u_switch.enable_b_reg/Q (clk_rd320)
     sync u_switch.u_select_a.meta_q_reg/D     hold  no check
     sync u_switch.u_select_a.q_reg/D          hold  slack 0.177 ns  from u_switch.u_select_a.meta_q_reg/Q
     sync u_switch.u_token_a.meta_q_reg/D      hold  slack 0.470 ns  from u_switch.token_b_reg/Q
     sync u_switch.u_token_a.q_reg/D           hold  slack 0.173 ns  from u_switch.u_token_a.meta_q_reg/Q
     sync u_switch.u_select_b.meta_q_reg/D     hold  no check
     sync u_switch.u_select_b.q_reg/D          hold  slack 0.173 ns  from u_switch.u_select_b.meta_q_reg/Q
     sync u_switch.u_token_b.meta_q_reg/D      hold  slack 0.291 ns  from u_switch.token_a_reg/Q
     sync u_switch.u_token_b.q_reg/D           hold  slack 0.176 ns  from u_switch.u_token_b.meta_q_reg/Q
   rate_switch func_640 fast: PASS, narrowest ro_clk phase 6.232 ns against 6.2 ns

   rate_switch func_320 slow: ro_clk period 24.950 ns
     ro_clk latency at the port: rise 2.343 to 2.622 ns, fall 2.297 to 2.570 ns
     ro_clk high phase 12.422 ns, low phase 12.522 ns
     gate u_switch.u_gate640.u_cell/GATE setup slack 10.121 ns  from u_switch.enable_a_reg/Q (clk_rd640)
     gate u_switch.u_gate640.u_cell/GATE hold  slack 1.600 ns  from u_switch.enable_a_reg/Q (clk_rd640)
     gate u_switch.u_gate320.u_cell/GATE setup slack 22.209 ns  from u_switch.enable_b_reg/Q (clk_rd320)
     gate u_switch.u_gate320.u_cell/GATE hold  slack 1.608 ns  from u_switch.enable_b_reg/Q (clk_rd320)
     sync u_switch.u_select_a.meta_q_reg/D     hold  no check
     sync u_switch.u_select_a.q_reg/D          hold  slack 0.502 ns  from u_switch.u_select_a.meta_q_reg/Q
     sync u_switch.u_token_a.meta_q_reg/D      hold  slack 1.238 ns  from u_switch.token_b_reg/Q
     sync u_switch.u_token_a.q_reg/D           hold  slack 0.497 ns  from u_switch.u_token_a.meta_q_reg/Q
     sync u_switch.u_select_b.meta_q_reg/D     hold  no check
     sync u_switch.u_select_b.q_reg/D          hold  slack 0.490 ns  from u_switch.u_select_b.meta_q_reg/Q
     sync u_switch.u_token_b.meta_q_reg/D      hold  slack 0.764 ns  from u_switch.token_a_reg/Q
     sync u_switch.u_token_b.q_reg/D           hold  slack 0.497 ns  from u_switch.u_token_b.meta_q_reg/Q
   rate_switch func_320 slow: PASS, narrowest ro_clk phase 12.422 ns against 6.2 ns

   rate_switch func_320 fast: ro_clk period 24.950 ns
     ro_clk latency at the port: rise 0.941 to 1.052 ns, fall 0.935 to 1.046 ns
     ro_clk high phase 12.469 ns, low phase 12.481 ns
     gate u_switch.u_gate640.u_cell/GATE setup slack 11.246 ns  from u_switch.enable_a_reg/Q (clk_rd640)
     gate u_switch.u_gate640.u_cell/GATE hold  slack 0.662 ns  from u_switch.enable_a_reg/Q (clk_rd640)
     gate u_switch.u_gate320.u_cell/GATE setup slack 23.342 ns  from u_switch.enable_b_reg/Q (clk_rd320)
     gate u_switch.u_gate320.u_cell/GATE hold  slack 0.666 ns  from u_switch.enable_b_reg/Q (clk_rd320)
     sync u_switch.u_select_a.meta_q_reg/D     hold  no check
     sync u_switch.u_select_a.q_reg/D          hold  slack 0.177 ns  from u_switch.u_select_a.meta_q_reg/Q
     sync u_switch.u_token_a.meta_q_reg/D      hold  slack 0.470 ns  from u_switch.token_b_reg/Q
     sync u_switch.u_token_a.q_reg/D           hold  slack 0.173 ns  from u_switch.u_token_a.meta_q_reg/Q
     sync u_switch.u_select_b.meta_q_reg/D     hold  no check
     sync u_switch.u_select_b.q_reg/D          hold  slack 0.173 ns  from u_switch.u_select_b.meta_q_reg/Q
     sync u_switch.u_token_b.meta_q_reg/D      hold  slack 0.291 ns  from u_switch.token_a_reg/Q
     sync u_switch.u_token_b.q_reg/D           hold  slack 0.176 ns  from u_switch.u_token_b.meta_q_reg/Q
   rate_switch func_320 fast: PASS, narrowest ro_clk phase 12.469 ns against 6.2 ns

.. list-table:: Requirements and where each figure comes from
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Item
     - Limit
     - RTL
     - Final netlist, no delays
     - Routed database
   * - switches to 320 Mb/s
     - at least 20
     - 27
     - ``make rate-switch-logs``
     -
   * - switches to 640 Mb/s
     - at least 20
     - 27
     - ``make rate-switch-logs``
     -
   * - narrowest ``ro_clk`` phase
     - 6.2 ns
     - 6.237 ns
     - ``make rate-switch-logs``
     - 6.210 ns (func_640, slow high phase)
   * - words lost, repeated or reordered
     - none
     - none (171 packets)
     - ``make rate-switch-logs``
     -
   * - gating checks of both gates, slow and fast
     - slack at least 0
     -
     -
     - setup 10.121 ns, hold 0.662 ns at least
   * - synchronizer hold, fast
     - slack at least 0
     -
     -
     - 0.173 ns at least

Not simulated
-------------

No simulation with back-annotated delays was run. The gate-level run takes
the cells without delay, so its narrowest pulse is the ideal phase of
``clk_rd640`` and it shows only that the handover logic of the final netlist
works. The pulse widths at the pin rest on static timing: the phases on the
routed database and the gating checks, which keep each enable still while its
clock is high.

The bench drives both readout clocks as ideal square waves in phase, and the
synchronizers settle at once. Duty distortion and jitter of the PLL, skew
between ``clk_rd640`` and ``clk_rd320`` at the block's pins and metastable
settling are not included. The 37.5 ps between a phase of ``clk_rd640`` and
the limit must cover them together with the block's own distortion.

The timing sessions show each rate alone. The pulses at the changeover, the
last one of one gate and the first one of the other, are covered only by the
simulation and by the gating checks.

No ``RATE`` write arrived while the switch was changing (0 of 54), since one
APB access outlasts a switch. The interface leaves the order of rates free in
that case, and it was not exercised.
