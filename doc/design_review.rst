Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who took no part in it, and a second time later from the plan
and the requirements alone. Each finding below came with a failing case
worked by hand. The table gives the case, its severity, what the design does
about it and the test or run that covers it. Bench runs are named by their
plusargs; ``make`` targets and runs are described in the README and runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The table's start field has no lap bit, so a write pointer equal to the tail means both empty and full. Taken as full, the first 8-cluster crossing after a run of empty ones is dropped, and every later one too, since a drop does not move the pointer. Taken as empty, a full ring at latency 500 overwrites a queued crossing.
     - serious
     - A crossing is written only if its pair-rounded count is less than the free room, so one pair always stays free and equal pointers always mean empty.
     - bench run ``+test=ring_full``: fills the ring to one pair short, then sends an empty and an 8-cluster crossing, and checks ``DROPPED`` and the packets
   * - 2
     - At latency 500 with 8 clusters a crossing, only 11 to 12 crossings of queue wait fit. With the FIFO full, one packet drains in about 36 crossings at 320 Mb/s, so each queued trigger costs about 24 dropped crossings, and a throughput run that keeps the queue busy drops continuously.
     - serious
     - The ring budget is ``m x (L + W) <= 4,094``. The workload keeps the link busy at a latency and load where nothing is dropped and fails on any drop or short packet. Drops under a heavier backlog are specified and counted.
     - bench run ``+test=workload`` (drop check) and ``+test=ring_full`` (latency 500, full occupancy, drop count against the model)
   * - 3
     - "A test mux on each clock root" and "three test muxes" disagree. With three, the switch's registers have no clock in shift. With muxes only at the switch inputs, shifted enables stop the readout tree.
     - serious
     - Five test muxes: clk_core root, pclk root, both switch inputs and the readout root after the switch, with every scan_clk leg balanced.
     - ``make scan-shift`` through all eight chains of the final netlist, including the switch's registers, and ``make clock-skew`` in scan_shift (0.513 ns at slow and 0.298 ns at fast on the routed database, run ``signoff_release``); bench run ``+test=latency`` checks that the readout root follows ``scan_clk``
   * - 4
     - No stored field holds the triggered crossing's number. At latency 500, a trigger at crossing number 236 for crossing 3,300 (BCR at 3,564) builds its header from (236 - 500) mod 4,096 = 3,832, which is not in the orbit. This hits 500 of every 3,564 crossings.
     - serious
     - A trailing counter follows the crossing number by exactly the latency, and its value goes into the queue entry at trigger time.
     - bench run ``+test=orbit``: BCR inside a latency window with triggers on both sides
   * - 5
     - The spine taps lie 228 to 1,508 um from the root, so an unmatched spine gives 0.26 to 0.64 ns between taps. With a 0.3 ns SRAM clock advance and 0.3 ns of leaf skew, the domain reaches 0.83 to 1.27 ns against 0.6.
     - serious
     - The fixed SRAM advance is dropped, since a bank read has about 0.95 ns of slack without it. The matched spine was planned and then not built: the builder's tree with the SRAM clocks on the slice leaves meets the budget with 0.132 ns in hand, and its extreme sinks lie near the hub, not at the strip's ends (specification, Floorplan).
     - ``make clock-skew`` on the routed database (clk_core 0.468 ns of skew and 2.40 ns of insertion at slow, run ``signoff_release``); the clock-tree database gives an estimate only
   * - 6
     - The header count is written 8 to 10 cycles after the trigger, before read_gather applies the cap. A cap write in between makes the count disagree with the clusters sent.
     - minor
     - The queue entry holds the cap in force at trigger time, and both the header and read_gather use it.
     - bench run ``+test=queue``: a cap write while triggers are queued
   * - 7
     - After a core reset the tail read returns starts written before the reset (unknown in a four-state simulation), so the tail is wrong for one latency and crossings are dropped or an unknown reaches the write pointer.
     - minor
     - Until one latency of crossings has come after the reset, the tail is taken from the queue or else from the write pointer's reset value.
     - bench run ``+test=core_reset`` and ``make reset-sim`` on the RTL and the final netlist (every functional output known after each reset)
   * - 8
     - A core reset clears the FIFO write pointer asynchronously. Gray(300) to 0 flips six bits at once, and the readout side can sample a mixed code, or take (0 - 263) mod 512 words as available and send a stale word before the flush request arrives.
     - minor
     - The write-side Gray pointer is not on the asynchronous reset. Both pointers are cleared only through the flush handshake once the reader has stopped.
     - bench run ``+test=core_reset``: core reset under sustained readout
   * - 9
     - A core reset returns the rate to its reset value, so an outer module at 320 Mb/s moves its link to 640 Mb/s while the readout domain keeps running.
     - minor
     - The rate copies are reset only by ``presetn``.
     - bench run ``+test=core_reset``: the rate before and after a core reset
   * - 10
     - The narrowest ``ro_clk`` phase is 6.2375 ns, 37.5 ps above the limit. A mux that falls 31 to 51 ps later than it rises, two of them and an unbalanced output leg can take a phase below 6.2 ns on silicon, while a simulation with ideal clocks still shows 6.24 ns.
     - minor
     - The switch-to-pin path is kept duty-balanced, both phases are reported, and the duty distortion at slow and fast is taken from the routed database as well as from simulation.
     - bench run ``+test=rate_switch``; the routed database's phases (``make rate-switch-timing``, run ``signoff_release``: 6.210 ns at slow, 6.232 ns at fast)
   * - 11
     - read_gather placed between the table and the FIFO is 2.8 mm from bank 0, not the stated 1.7 mm.
     - minor
     - ring_writer and read_gather sit at a hub in the middle of the strip, with the table at the hub.
     - the trial placement's worst paths on the gather stage (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The trailing counter was cleared whenever the ring index reached the saved BCR index plus the latency. The 11-bit index reaches that value again 2,048 crossings later, inside a 3,564-crossing orbit, so crossings 2,048 to 3,563 were reported as 0 to 1,515.
     - serious
     - The comparison is armed at each BCR and disarmed at its first match.
     - bench run ``+test=orbit``: two BCRs one orbit apart with triggers throughout
   * - 13
     - Case analysis on the switch enables removes the clock-gating checks. If at fast the clock reaches a gate 0.5 ns after the enable register's clock, the enable can fall inside the last high phase and cut a 640 Mb/s pulse to 5.94 ns while timing and a zero-delay simulation are clean.
     - serious
     - The switch is built from integrated clock gates whose enables carry no case analysis. Each functional mode stops the unselected clock at its gate's output, so the gating setup and hold on both enables are timed at both corners.
     - constraints of func_640 and func_320; the sign-off timing checks at slow and fast on the routed database, gating checks included (run ``signoff_release``)
   * - 14
     - Scan patterns can be shifted but not captured. With ``scan_mode`` at 1 the muxes keep ``scan_clk``, which is for shift only; with ``scan_mode`` at 0 the reset bypass ends, a shifted 0 in a reset synchronizer clears its domain and shifted enables can stop the readout clock.
     - serious
     - The four source muxes select ``scan_clk`` only when ``scan_mode`` and ``scan_en`` are both 1, and the readout root's test input comes from the clk_rd640 test mux, so capture runs on the functional clocks with the reset bypass held.
     - bench run ``+test=latency``; ``make scan-shift`` on the final netlist
   * - 15
     - The plan let ``presetn`` reset the rate copies in one place and said in another that an APB reset clears only the APB slave. The rate after an APB reset was undefined, and the copies on clk_core were released by a reset synchronous to pclk.
     - minor
     - ``presetn`` returns the rate to 320 Mb/s, released through a reset synchronizer on clk_core, and the reset table says so.
     - bench run ``+test=apb_reset``: APB reset at 640 Mb/s under traffic, link back at 320 Mb/s
   * - 16
     - Fast commands had no defined width or alignment to the crossing, and ``fc_ecr`` had no defined effect. A decoder holding ``fc_l1a`` for a whole crossing would give three triggers; one sampling once per crossing would lose commands in the other two cycles.
     - serious
     - Each command is one core cycle wide and is sampled only with ``clu_strobe`` of its crossing. The new output ``fc_phase`` on the east edge is high in the cycle in which the next strobe is expected. ``fc_ecr`` sets the next event number to 0 and clears nothing else.
     - bench run ``+test=latency``: commands off the strobe, ``fc_phase``, ECR with a trigger
   * - 17
     - The packet content was undefined when a cluster failed its ECC or tag check: a discarded word leaves fewer clusters than the header count, and a forwarded one looks valid.
     - serious
     - The header count always equals the cluster words sent, and a word that fails its check is sent with its error bit set.
     - bench run ``+test=ecc``: single and double errors through ``ECC_TEST``; ``+test=ecc_patterns``: codewords that leave a wrong tag or cluster, miscorrected three-bit patterns
