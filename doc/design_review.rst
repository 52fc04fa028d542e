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

ECO 1 review
------------

The release 1.1 change (``ECC_TEST_CLUSTER``) was reviewed by a reviewer who
took no part in it. The review covered the ECO 1 plan, the interface
description (Registers, the ``ECC_TEST`` text and its outcomes, register
accesses that meet, the status counters, APB and Resets), the specification
(Storage formats, ECC test, Ring tail and drop rule, RTL freeze) and the RTL
patch in eco/, read against the release 1.0 RTL. It was done by working cases
through these documents by hand. Nothing was simulated, synthesized or built,
and the only thing run was a check that the patch applies to rtl/. The Fix and
Covered by columns give what the design does about each finding, and which
of the checks have run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a core reset every crossing carries eight clusters, so cluster *i* lies in bank *i*. With ``ECC_TEST_CLUSTER`` = 1 and ``ECC_TEST`` = 0xF500_0000 (tag bit 24 with the check bits of its column 0x3D), cluster 1 should come back with bit 30 and count once in ``TAG_MISMATCH``. The method copies fan-in cones and reconnects register inputs only, so ``bank_word[56]_reg`` keeps its release 1.0 loads, the slices of banks 1, 3, 5 and 7. Banks 3, 5 and 7 then store bit 24 inverted alone, and clusters 3, 5 and 7 come back with bit 29 and add 3 to ``ECC_CORRECTED``. The 42 new tag registers drive nothing and are swept as dead logic.
     - serious
     - Registers of the two netlists are matched by name, the numbered ones (``register_N``) by the named registers around them, and the merged ones by their input function (``scripts/eco_cones.py``). Every register, macro and port input whose function differs is connected anew, the 42 tag inputs of the slices of banks 1, 3, 5 and 7 among them, to the register that drives it in the new netlist. The nine merged registers of release 1.0 that keep their function take the names ``table_address[8:0]``.
     - sign-off ``equiv`` of the ECO configuration against the resynthesized netlist and ``rtl`` against the patched RTL, and bench run ``+test=ecc_banks`` in its gate simulation: all pass (runs ``eco1_signoff`` and ``release_1_1``). An earlier build failed ``equiv`` on six ``u_cfg`` registers, since its cones stopped at logic of equal simulated value; cones are now copied whole down to registers, macros and ports.
   * - 2
     - The new hub registers come from the netlist clocked by the hub clock gate's output net, which in the database is the root of the built gated tree. The ``u_writer`` hub registers are already the earliest clk_core sinks, with 0.132 ns of the 0.6 ns in hand at slow, so a register hung on the root skips the tree's buffer levels, and any level slower than 0.132 ns takes the domain over the limit. The risk stated in the plan points the other way, since load on the hub leaves makes the earliest sinks later.
     - serious
     - Each new register takes the reset and scan enable nets of the released register that served its loads in release 1.0, and a leaf of that register's tree: its own leaf if it has room under the fanout limit of 8, or else the nearest leaf with room. A new register more than 60 um from its leaf buffer gets a leaf buffer of its own at the depth of its leaf (11 such buffers). The added sinks and buffers go under the frozen clock tree's exceptions.
     - ``make clock-skew`` on the ECO database in every mode at slow and fast, and the sign-off clocks and electrical checks (runs ``eco1_signoff`` and ``release_1_1``)
   * - 3
     - The release 1.0 bench run ``+test=latency`` treats 0x1C as unlisted and expects ``pslverr`` on a read and on a write of 5. On the patched sources the read returns 0 and the write is taken, so the run fails. ``make eco-sources`` applies ``eco/tb.patch``, which the change does not contain, and stops there. The plan reports that ``+test=ecc_banks`` fails on release 1.0 and passes on the patched copy, but no bench in the change holds that run.
     - serious
     - ``eco/tb.patch`` holds the model's register, refusal, reset and rule of application. ``+test=latency`` takes 0x9C as its unlisted address. ``+test=ecc_banks`` is added, and the checks of ``+test=ecc_patterns`` move into ``+test=ecc``, since the sign-off bench allows twelve runs.
     - ``make eco-sources`` and the bench, coverage and mutants of the ECO configuration: every run passes; ``+test=ecc_banks`` fails on the release 1.0 RTL
   * - 4
     - The interface description gives the bank as (*b* + *i*) mod ``NBANKS`` but does not say how *b* follows from the ports. After a core reset a test writes index *k* = 0 to 7 in turn and sends one crossing of *k* + 1 clusters for each. The write pointer moves by 2, 2, 4, 4, 6, 6, 8 and 8 entries, so the crossings start in banks 0, 2, 4, 0, 4, 2, 0 and 0 and the patterns land in banks 0, 3, 6, 3, 0, 7, 6 and 7. Banks 1, 2, 4 and 5 are never reached.
     - minor
     - The ``ECC_TEST`` text gives the start bank from the write pointer, which is 0 after a core reset and moves by the pair-rounded count of each stored crossing.
     - bench run ``+test=ecc_banks``: start banks and indices varied, each pattern first meeting a crossing of exactly the index's clusters
   * - 5
     - With ``CAP`` = 4, ``ECC_TEST_CLUSTER`` = 5 and ``ECC_TEST`` = 0x0000_0001, the next 8-cluster crossing takes the pattern and ``ECC_TEST`` reads 0. The trigger for that crossing reads four clusters and sends them with the capped flag, so cluster 5 is never decoded and ``ECC_CORRECTED`` stays 0, which looks like a dead decoder in that bank. In release 1.0 only ``CAP`` = 0 could hide the pattern.
     - minor
     - The ``ECC_TEST`` text says that the word is decoded and counted only when a trigger reads it with ``CAP`` above the index, so a test sets ``CAP`` to ``NBANKS``.
     - bench run ``+test=ecc_banks``: index 5 with ``CAP`` = 4, 5 and 6, the pattern used up each time and counted only with ``CAP`` = 6
   * - 6
     - Pattern 0x0000_0001 waits, and the core takes an ``ECC_TEST`` write of 0x0000_0003 in the cycle in which ring_writer applies the waiting pattern (cycle 1 of the slot schedule). The word gets 0x1, and the use reported in the next cycle clears the register, which by then holds 0x3. The new pattern is never applied and ``ECC_TEST`` reads 0. The table says it applies to that word or to the next one, and the text says that a second write replaces the waiting pattern. Release 1.0 behaves the same way.
     - minor
     - The table of accesses that meet gives the outcome, as in release 1.0: the waiting pattern is applied and the new one can be discarded, so a test writes a new pattern only after ``ECC_TEST`` reads 0.
     - not covered by a bench run, which keeps its writes away from that cycle. The interface description gives the APB timing in ``pclk`` edges only and not the ``clk_core`` cycle in which a write is taken, so the bench cannot aim a write at the cycle of use, and the specified outcome allows either result.
   * - 7
     - The new registers are copied from the synthesized netlist, where they are plain flip-flops, because the floorplan stage is where scan flip-flops replace them. No step of the method replaces them, gives them a scan enable from the ``scan_en`` buffer tree or stitches them, so the project's floorplan check on the ECO database fails on 45 plain flip-flops.
     - minor
     - The ECO stage makes each new register a scan flip-flop with the scan enable of the register beside it, and stitches it after that register, or ahead of it where that register ends its chain. It writes the chain order file of the ECO build.
     - ``make check-floorplan`` and ``make scan-shift`` on the ECO database (run ``release_1_1``)
   * - 8
     - The plan gives the new cells no starting place. A cell created in the database stands at the origin, the south-west corner, and detailed placement only legalizes from where a cell stands. A copy of ``bank_word[239]_reg`` (lane 7) left there lies about 1.8 mm from its inputs at the hub and about 3.3 mm from its load, the slice of bank 7.
     - minor
     - Each new cell starts at the mean place of the placed cells it connects to; the global placer then spreads the new cells with every released cell fixed, and detailed placement legalizes them with every released cell locked. The stage's log gives the displacement.
     - the ECO stage's placement report and ``check_placement``; the sign-off placement and timing checks
   * - 9
     - The two syntheses name their internal nets independently, so the cone copy stops only at registers and ports. Every one of the 256 ``bank_word`` inputs changes, so the whole SEC-DED encoding and rotation of ring_writer is copied (1,023 cells more than release 1.0 by the plan's count) and the old cones are swept. All of it lies at the hub, between x = 1,680 and 1,870 um, where every global-route overflow of release 1.0 lay until the layer adjustments were changed (run ``global_route``), and the goals set no bound.
     - minor
     - Not taken. The stage copies the cones of the resynthesized netlist whole, down to registers, macros and ports, as the method lays down (2,662 cells); stopping at released logic of equal simulated value proved unsound (finding 1). The new cells are spread by the global placer before legalization, and routing converged in four passes. The goals bound the cells added (at most 3,780) and the nets rerouted (at most 6,950).
     - the frozen figures against the goals of the ECO configuration (cells added 3,432, nets rerouted 6,318 in runs ``eco1_signoff`` and ``release_1_1``); the stage's detailed routing (0 violations)
   * - 10
     - Step 6 of the method starts incremental global routing after steps 3 to 5 have edited the database, but ``-start_incremental`` only starts the listener for later changes, so the new and rewired nets get no new guides. The release 1.0 ECO stage starts it before its edits. The repair of step 7 comes after routing and adds buffers that nothing places or routes. No antenna repair follows the rerouting, although the new tag wire to bank 7 runs about 1.5 mm from the hub.
     - minor
     - The stage follows the order of the release 1.0 ECO stage: incremental global routing starts before the edits, the wires of every net whose pins changed are destroyed, and the antennas are repaired after detailed routing. The timing repair of release 1.0 (``flow/eco.tcl``) then runs on the routed ECO database and routes its own changes.
     - the ECO stage's log; the sign-off routing, antenna and DRC checks
   * - 11
     - ``signoff/icecap_l1b_eco1.toml`` holds no ``[frozen]`` table, no ``files.synth`` and no goals, so a run on it would pass an ECO database in which every cell had been placed again. The goals in the plan have no figures. The nine registers renamed to ``table_address`` also count as removed start cells in the frozen placement check, and the 45 new registers as added clock-tree sinks.
     - minor
     - ``files.synth`` is the resynthesized netlist. The ``[frozen]`` table keeps ports, pins, pin order, outline, placement and clock tree from release 1.0's routed database, with the renamed, removed and moved cells and the added registers and leaf buffers listed by group under their reasons (``signoff/icecap_l1b_eco1.frozen.toml``, written by ``make eco-frozen``). Goals bound the cells added, the nets rerouted and setup and hold slack.
     - the sign-off ``frozen`` and ``goals`` checks of the ECO configuration (runs ``eco1_signoff`` and ``release_1_1``)

Release 2.0 review
------------------

The release 2.0 plan (the Power and Spare cells sections of the
specification) was reviewed against the requirements by a reviewer who had
no part in it. The reviewer worked cases through the plan, recomputed its
figures from its own tables and the kit's typical, slow and fast Liberty,
and traced the clock gates' enables in the RTL and the flow settings that
the plan relies on. Each row came with a worked failing case. The plan was
then corrected. The release 2.0 sign-off run is run ``release_2_0``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Change a planned ``sg13g2_buf_4`` clock leaves. At slow, with 80 ps of input slew and leaf loads of 10 to 70 fF, their delay varies by 77 ps, against 36 ps for ``sg13g2_buf_8`` and 18 ps for ``sg13g2_buf_16``, and the plan has no step to balance it. A trial at the tree stage (commit fb36a31) spread the clk_core arrivals by 0.665 ns with them, over the 0.6 ns limit, and the flow builds ``sg13g2_buf_8`` leaves. Recomputed for ``sg13g2_buf_8`` by the plan's own method, change a saves about 3.5 mW, not 4.9, so a alone leaves 32.12 - 3.5 = 28.6 mW against 27.3 mW, and the plan's statement that a alone meets the target is wrong.
     - serious
     - Change a is planned with ``sg13g2_buf_8`` leaves at about 3.5 mW, and the statement is removed. ``sg13g2_buf_4`` is used only on leaves where a routed run keeps skew within 0.6 ns at slow and fast, and skew is checked before power. A leaf costs 2.34 uW per register, not 1.74, which raises the gains of change b a little.
     - ``make clock-skew`` on the routed database, every mode at slow and fast; the ``power`` check and the ``power_mw`` goal of run ``release_2_0``
   * - 2
     - The configuration group of change b (298 registers) holds 28 flops that must not be gated: 16 voted outputs, the ``req_toggle`` and reset synchronizers, two settle flags, ``command_valid``, ``ack_toggle``, ``ack_err`` and the three ``ECC_TEST_CLUSTER`` bits. With a voted output behind ``u_config_gate`` (opened by a write or by copies that differ), an upset of ``cfg_latency[0]`` leaves the copies equal, so the gate stays shut and the wrong latency is kept until the next write. A gated synchronizer would never see ``req_toggle``. The RTL keeps all 28 on the free clock, so 0.19 mW of the estimate is not saved.
     - minor
     - The plan states that these 28 flops stay on the free clock, and the configuration estimate counts the other 270 registers.
     - the ``power`` check of run ``release_2_0``; no bench run upsets a copy or a voted output, so the free clock of the voted outputs rests on the RTL as written
   * - 3
     - The slice group of change b (488 registers) counts ``g_slice[*].expected_tag`` (88 registers, 0.36 mW), which is loaded on the free clock whenever ``read`` is high, and change e counts the table's address register, which also stays on the free clock. About 0.48 mW of b and a part of e are not realized.
     - minor
     - ``expected_tag`` is gated on ``read``, its own load condition, since the value is compared three cycles later at ``word_valid``. The table address is not gated: it loads on the table write in W and the table read in R1, so it holds in only one cycle of three, and a gate would save about 0.015 mW while adding a 30.8 um2 cell and removing no load multiplexer. The estimate of change e no longer counts it.
     - the sign-off ``bench`` and ``mutants`` checks in ``make function``, on the unchanged testbench, and ``make prove-expected-tag``; the ``power`` check of run ``release_2_0``
   * - 4
     - Change e counts two thirds of the compaction logic's power (0.76 mW) as saved, but only ``lane_data`` waits for the strobe. ``lane_valid`` and ``overflow`` still load in every cycle, and the testbench drives random ``clu_valid`` in the two cycles between strobes, so ``position``, ``valid_total`` and ``packed_clusters`` switch in two cycles of three as before.
     - minor
     - ``lane_valid`` and ``overflow`` are loaded only with ``clu_strobe`` and keep their asynchronous reset. An ignored strobe one cycle after an accepted one loads on the edge that captures ``clusters`` and ``count``, so the capture still takes the accepted values, and one two cycles later is overwritten by the next accepted strobe.
     - the sign-off ``bench`` and ``mutants`` checks in ``make function``, on the unchanged testbench; the ``power`` check of run ``release_2_0``
   * - 5
     - Change c removes the hold cells of scan hops by keeping each hop within one clock leaf. The scan database is built before the clock-tree database, so the chain order is fixed before any leaf exists. With at most eight registers a leaf, the 3,838 scan flip-flops with spares (run ``spare_cells``) need at least 480 leaves, and eight chains through them cross between leaves at least 472 times, each hop seeing the skew between two leaves. The 8,400 um2 and 0.04 mW cannot all be freed.
     - minor
     - Change c is taken out of the total. A reorder of the chains after the tree, with each hop between leaves running from a later leaf to an earlier one, is left to a later run that gives its count.
     - ``make delay-cells`` on the final database of run ``release_2_0`` for the scan-hop classes (465 in run ``r2_baseline``, 508 in run ``release_2_0``); ``make scan-shift`` on its final netlist
   * - 6
     - The plan puts the port hold cells down to the 0 ns minimum input delay against 2.4 ns of insertion. The input delays count from the mean clock arrival at the registers (``-reference_pin`` at a register clock pin), so insertion cancels. The need comes from registers clocked later than the mean, by up to half of the 0.230 ns spread at fast (run ``signoff_release``), plus the hold time and 0.05 ns of uncertainty. The conclusion (this class moves only with skew) holds, and its derivation does not.
     - minor
     - The reason is restated as skew about the mean arrival.
     - the ``slack`` check (hold in every mode at slow and fast) and the ``clocks`` check of run ``release_2_0``; ``make clock-skew``
   * - 7
     - The kinds of the power table add up to 28,291 cells, while its total gives 28,357. The 66 cells in no kind are antenna diodes of the netlist, which draw nothing.
     - minor
     - The table now gives the baseline, and its total counts the cells of its kinds (27,918), with fill and antenna cells left out.
     - ``make power-breakdown`` on run ``release_2_0``, which classifies every instance and fails when the kinds do not add up to the power table
   * - 8
     - The plan counts the spare flip-flops at 5 uW each (90 uW for 18). Sixteen of them sit on clk_core leaves, which the plan itself costs per register, so 16 x (5.2 + 1.74) + 2 x 0.9 uW on pclk gives about 0.11 mW. No conclusion changes.
     - minor
     - With ``sg13g2_buf_8`` leaves (finding 1) the figure is 16 x (5.2 + 2.34) + 2 x 0.9 uW, about 0.12 mW, and the Spare cells section says so.
     - the ``power`` check of run ``release_2_0``, and the spare flip-flops' register groups in ``make power-breakdown`` on it

Release 2.1 review
------------------

The release 2.1 plan (the Release 2.1 change section of the specification,
the APB and Resets sections of the interface description, the integration
notes on resets and ``eco/rtl.patch``) was reviewed against the requirements
by a reviewer who had no part in it, before the ECO was run. The reviewer
traced the handshake between ``pclk`` and ``clk_core`` cycle by cycle from
release 2.0's RTL and checked the cases with a small simulation of its own of
the slave, the register block and the reset synchronizers, release 2.0
against the patch, at two phases of ``clk_core``. The plan was then
corrected. The release 2.1 sign-off run is run ``release_2_1``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - For a master that keeps the APB3 order the change makes no difference: in 804 cases (``rst_core_n`` falling every 2 ns from 150 ns before edge 1 to 250 ns after it, held 40 ns or 1 us, a ``RATE`` and a ``LATENCY`` write, two phases) releases 2.0 and 2.1 gave the same ``pready`` cycle, ``pslverr`` and register values. The answer is taken at edge 4, the edge at which the flag would first be set. Only a late ``penable`` reaches the changed row.
     - serious
     - The specification, the interface description and the integration notes say that release 2.1 changes only accesses whose ``penable`` comes late, which the interface allows, and that software still reads a register back after ``pslverr`` near a core reset. The change is kept, since it is the mend that the release asks for.
     - bench run ``+test=core_reset`` with a late ``penable``, which fails on release 2.0 and passes on release 2.1 (runs/eco_2.rst)
   * - 2
     - A core reset pulse of 40 ns ending 55 ns before edge 1 of a ``LATENCY`` write in APB3 order: the slave has not yet seen the reset at edge 1 and sends the request, the core, already out of reset, writes the register at 25 ns, and the slave sees the reset at edge 2 and ends the access with ``pslverr`` in cycle 3. The write is kept, on any register. Release 2.0 does the same. The outcome table had no row for it, and the first-access row promised no effect.
     - serious
     - Specified as it behaves: the interface gives it as the second window, the first-access row says that such an access may report ``pslverr`` with effect, and the integration notes tell software to read back any register written with ``pslverr`` near a core reset, and ``ECC_TEST`` before a new pattern. A mend needs the core to refuse requests for some cycles after its reset, which is a change of the base layers and is left open.
     - not covered by a bench run; open (README)
   * - 3
     - With the reset low from cycle 5 to well after the access, a ``LATENCY`` write with ``penable`` late until cycle 8 completes in cycle 9 without ``pslverr`` while ``rst_core_n`` is low, against the Resets tables, which said that every access completes with ``pslverr`` while the core reset is asserted.
     - serious
     - The access was taken and carried out before the reset, and the rule of the release is that a write that has taken effect does not report ``pslverr``. The Resets tables now say that accesses that start during the reset complete with ``pslverr`` and that a write answered before the reset completes as answered. No new transfer is taken during the reset. Restricting the flag to ``RATE`` would report ``pslverr`` for writes that took effect.
     - bench run ``+test=core_reset``
   * - 4
     - The plan carried no testbench change, so the changed row had no run, and mutants of the new flag would go uncaught.
     - serious
     - ``eco/tb.patch`` sweeps the fall of ``rst_core_n`` across ``RATE``, ``LATENCY`` and read accesses with ``penable`` in order and late, in mid-traffic, with an access in the first cycle after the reset.
     - bench run ``+test=core_reset`` on release 2.0 (fails) and release 2.1 (passes); ``mutants`` of run ``release_2_1``
   * - 5
     - The table counted a write as carried out once the core had taken the request. A ``RATE`` write with the reset falling at 20 ns, between the take (17.1 ns) and the write edge (25.4 ns), ends with ``pslverr`` and ``RATE`` unchanged. Counted from the take, the window would be up to 133 ns.
     - minor
     - The table and the window count from the write edge, 25 to 42 ns after edge 1. The window is then at most 125 ns, as stated.
     - bench run ``+test=core_reset``
   * - 6
     - A fall of ``rst_core_n`` inside the setup window of a ``pclk`` edge can make the slave see the reset one edge later, so ``pready`` can come after the fourth edge, not the third. A read whose ``penable`` is sampled at the edge of the fall can take partly cleared data.
     - minor
     - The interface says second or third edge, no later than the fourth, and that ``prdata`` is then not defined.
     - not simulated (no metastability in the bench)
   * - 7
     - "Hold can only improve" is wrong: the change creates register-to-register paths to the spare flop's data and reset pins and from its output to ``pslverr``, the state and ``req_toggle``.
     - minor
     - The statement is removed. ``make eco2-endpoints`` reports setup and hold at the pins that the change drives, and a hold miss would be mended with the group's spare buffer.
     - ``make eco2-endpoints`` and the ``slack`` check of run ``release_2_1``
   * - 8
     - The spares are ``dont_touch`` and OpenROAD refuses to move their pins (ODB-0370, ODB-0369). ``make check-floorplan`` as written would fail on release 2.1, since nine spares now drive logic.
     - minor
     - ``flow/eco2.tcl`` lifts the mark on a spare only while it moves its pins, and ``make check-floorplan`` counts spares as free or used per region, failing on a used spare with an open input (``tests/cases/open_spare_input.tcl``).
     - ``check-floorplan`` on the final database of release 2.1 in run ``release_2_1``, and the fault ``check_floorplan_open_spare_input``
   * - 9
     - The plan named only the six masks for the ``[frozen]`` table, so a cell moved or resized during the stage would pass.
     - minor
     - The table also keeps ports, placement, base layers, clock tree, pins, pin order and outline, and the goals allow no cell added, removed, moved or resized.
     - ``frozen`` and ``goals`` of run ``release_2_1``
   * - 10
     - ``presetn`` during an access was not specified. A ``LATENCY`` write with ``presetn`` falling at 40 ns (after the write edge) never completes and keeps its effect. Falling at 10 or 20 ns, the write has no effect.
     - minor
     - The Resets table says that an access in progress when ``presetn`` falls never completes, and that its write has taken effect if ``presetn`` falls after the core's write edge.
     - not covered by a bench run


Release 3.0 review
------------------

The plan of the six-bank derivative ICECAP-L1B6 (the ICECAP-L1B6 section of
the specification with the sections it inherits, the interface description
and the derivative's limits) was reviewed against the requirements by a
reviewer who had no part in it. The reviewer recomputed the outline, the
bank row, the band at the hub and the pin spans from the kit's LEF files,
worked the pointer and ring cases at six banks by hand, and read the clock
and power plans. The review ran beside the two trial placements that chose
the table's place (runs ``l1b6_table_hub`` and ``l1b6_table_fifo``) and
before the derivative's floorplan was committed. The plan was then
corrected. The release 3.0 sign-off run is run ``release_3_0``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The derivative's section pointed to a "Six banks" section that was not yet written, so the ring budget in force was the eight-bank ``m x (L + W) <= 4,094`` of the ring tail section and the interface description. With ``m`` = 6, ``L`` = 500 and ``W`` = 100 it promises no drop, which a ring of 3,072 entries cannot hold.
     - serious
     - The specification's Six banks section gives the ring of 3,072 entries, the start field, the advance, the free room and the budget ``m x (L + W) <= 3,070``, and the interface description states the budget as ``NBANKS x 512 - 2`` for both blocks.
     - bench run ``+test=ring_full`` at six banks (drop count against the model), ``make ring-sweep`` (the queue wait at latency 500)
   * - 2
     - Binary arithmetic on the start field {row, pair} fails at six banks: ``{10, 2}`` advanced by one pair gives the missing bank 6, and an 11-bit subtraction of ``{0, 0} - {511, 2}`` reads 4 entries of room where there are 2, so a 2-cluster crossing would be written and the next one would overwrite a queued crossing.
     - serious
     - The RTL never subtracts pointers. The pair field wraps by a compare with ``PAIRS`` and carries into the row, and a crossing is dropped when the tail equals one of the pointers one to ``p / 2`` pairs ahead. The Six banks section says so, and pair code 3 is never written.
     - ``make prove-ring-writer`` (induction against a direct model of the ring), ``make ring-sweep`` (every pointer, tail and count), bench run ``+test=ring_full`` (the wrap at 3,072)
   * - 3
     - The budget is one crossing optimistic: with the tail at crossing ``k - L - W``, ``L + W`` crossings are stored when crossing ``k`` is decided, so ``m x (L + W + 1) <= 3,070`` and ``W <= 10`` at ``m`` = 6 and ``L`` = 500.
     - minor
     - The budget holds with ``W`` counted to the crossing in whose first cycle the trigger's reads are issued, just ahead of that crossing's drop decision, which the Six banks section and the interface description now state. With that count 11 crossings of wait fit at ``L`` = 500 and 12 drop one, at six and at eight banks.
     - ``make ring-sweep`` (budget bench: waits of 1 to 11 drop nothing, 12 drops one)
   * - 4
     - Seven spare columns put the middle column's group over the ``xtag`` channel at the hub, and two columns have no bank to the south, where "halfway between the macros" is not defined.
     - minor
     - The derivative keeps eight columns, so no column's middle falls in the channel. A column with no macro to the south or north takes the core edge as the band's edge, and ``make check-floorplan`` counts the groups by region.
     - ``check-floorplan`` on the derivative's final database (18 groups, 252 cells)
   * - 5
     - The slot schedule listed a bank read in cycle 0, which is the write slot.
     - minor
     - Row 0 of the schedule is the write slot, with the write of crossing ``k - 1``.
     - reading only
   * - 6
     - The narrowest ``ro_clk`` phase of 6.2375 ns has 37.5 ps over the limit, and the OR of the rate switch falls 56 ps later than it rises at slow, so a zero-delay simulation cannot show the phase at the pin.
     - minor
     - As in release 2.0, a NAND and a NOR with tied inputs ahead of the port buffer balance the edges, and the phase at the pin is taken from the routed database at slow and fast.
     - ``make PRODUCT=l1b6 rate-switch-timing`` on the derivative's final database
   * - 7
     - The locked limits give ``fc_phase`` no output budget, so sign-off would not hold it to 3.3 ns.
     - minor
     - No change: the sign-off settings that both blocks share (``signoff/icecap_l1b.common.toml``) give ``fc_phase`` its 3.3 ns output budget. The reviewer was not given them.
     - ``slack`` and ``sdc`` of run ``release_3_0``

Release 4.0 review
------------------

The plan of the 132 MHz speed grade ICECAP-L1B-132 and its locked limits
were reviewed against the requirements and the released design's run
records by a reviewer who had no part in them (findings 1 to 4). After the
first placed trial (run ``g132_place``), a second reviewer, given only the
requirements and the specification's ICECAP-L1B-132 section, worked through
the grade's clock-tree plan and recomputed its figures from the kit's
Liberty files (findings 5 to 12). The plan and the specification were
corrected for each. The release 4.0 sign-off run is run ``release_4_0``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan named only the bank read and would retime logic only where a placed run missed. The queue-head select had +1.418 ns placed in release 1.0 but missed by 1.3 to 1.4 ns on every routed build before repair, and its hold cells on shared mux nodes cannot be traded for setup; at 7.56 ns it misses by about 0.38 ns. Release 2.0's repair stopped at 0.45 ns, so many endpoints fall to -0.15 to -0.3 ns.
     - serious
     - The work list is every endpoint under 0.9 ns on release 2.0's routed database, by class. The head is loaded from ``select_pointer``, a register loaded a cycle early from ``release_next``, in the grade's own patch.
     - ``make work-list`` (run ``release_4_0_work_list``), ``make prove-head-select``, ``rtl`` and ``equiv`` of run ``release_4_0``, routed setup per class in runs/release_4_0.rst
   * - 2
     - A 0.23 ns SRAM advance on release 2.0's tree gives 0.66 ns of skew in func and 0.70 ns in scan_shift when a bank's slice leaf is the earliest sink, and insertion is 2.934 of 3.0 ns. The table's read has about +0.18 ns before wire and skew, not +0.35 ns.
     - serious
     - Capture registers at the SRAM pins with no repeater, their clock lagging the SRAM's, an SRAM advanced only as far as the skew allows, and the tree tried with the skew script on the placed grade before routing.
     - ``make clock-skew`` on the legs-stage and routed databases of the grade in every mode at slow and fast (runs ``g132_tree_b``, ``g132_route_b``, ``g132_route_c`` and ``release_4_0``)
   * - 3
     - The enables of the SRAMs have +0.3 to +0.97 ns of setup at slow, not -0.7 ns.
     - minor
     - Stated. No SRAM input is under 2 ns of slack at 7.56 ns on release 2.0's routed database.
     - ``make work-list`` (no SRAM pin among the endpoints under 2 ns)
   * - 4
     - Release 2.0 started at 52.3% against the 52% check, so about 4,100 um2 of synthesized area is left for the retiming.
     - minor
     - Stated; sizing for speed is left to the repair stages.
     - ``check-floorplan`` on the grade (52.3% at the start)
   * - 5
     - The 0.9 ns screen misses paths that the new tree moves: the advance costs the SRAM inputs a of setup, and the later capture registers cost every path they launch the same, which could end near -0.15 ns.
     - serious
     - The grade's reading of release 2.0's database lists every endpoint under 2.0 ns at 7.56 ns. No SRAM input and no path launched by ``stored_word`` is among them.
     - ``make work-list``; routed setup of run ``release_4_0``
   * - 6
     - The two conditions on an advanced SRAM do not bound the domain: an SRAM above the floor and capture registers after it can still spread the domain over 0.6 ns, since the lag has no upper bound.
     - serious
     - The skew limit counts every sink with the SRAMs among them, and the legs stage stops the lag at the latest free register. The first routed trial with 0.2 ns of lag still spread 0.689 ns, so the lag was lowered to 0.05 ns.
     - ``make clock-skew`` on the routed grade (runs ``g132_route_b`` and ``release_4_0``)
   * - 7
     - ``make clock-skew`` printed nothing that judges the two conditions.
     - minor
     - Each SRAM's line gives its margin above the domain's latest sink less 0.6 ns, its capture registers' arrivals, the lag and the read's setup slack in the functional modes.
     - ``make clock-skew`` (``sram`` lines)
   * - 8
     - Scan-chain hold into ``stored_word`` can fail once the capture registers lag their chain neighbours by more than 0.19 ns at fast.
     - minor
     - Hold is repaired in scan_shift before the functional modes, and again on the routed database.
     - hold of scan_shift at fast in run ``release_4_0``
   * - 9
     - Delay ahead of a bank's gate costs the gate's enable hold at fast by the same amount.
     - minor
     - The repair stages mend it; the gates' enables are timed by the flow and the sign-off.
     - hold of func_640 and func_320 at fast in run ``release_4_0``
   * - 10
     - The table's SRAM is advanced, but nothing gives its capture registers the lag.
     - minor
     - The table's capture registers are free registers, so the advance alone makes the lag.
     - ``sram`` line of the table in ``make clock-skew``
   * - 11
     - a is about 0.19 to 0.24 ns at slow and 0.10 to 0.12 ns at fast, so a lag of a at fast fails for no timing reason.
     - minor
     - The lag condition is judged at slow, where the read is decided. At fast the read has more than 4 ns of setup slack.
     - ``sram`` lines at fast
   * - 12
     - "Four flip-flops" cost about 200 um2, not the 28 um2 stated, and the headroom holds only if utilization counts the macros.
     - minor
     - The specification says what the change adds and that utilization counts standard cells and macros against the core.
     - ``check-floorplan`` on the grade
