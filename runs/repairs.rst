Repairs record
==============

Releases 2.2, 3.1 and 4.1 are the eight-bank block, the six-bank derivative
and the 132 MHz speed grade with four faults of the RTL mended. The faults
were in the sources of releases 2.1, 3.0 and 4.0, and in release 2.0 where it
shares them. Each release is laid out again from the sources through the
whole flow, since the mends add registers and move logic across units, which
the spare cells of release 2.0 cannot carry in the metal layers. ECO 2 is now
part of the sources, so the eight-bank block is built in one pass.

Faults, mends and tests
-----------------------

Each test is part of an existing bench run, because the sign-off takes at
most twelve runs. Each part also runs alone under its own name. The lines
before the mend are from the bench on the sources of commit 4d4b66a (release
2.1's sources with ECO 2 folded in) at 8.316 ns. The same parts fail at
7.56 ns and at six banks.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test (run, part)
     - Before the mend
   * - ``LATENCY`` raised while triggers are queued; the new triggers'
       crossings are overwritten
     - A ``LATENCY`` write is refused with ``pslverr`` while a trigger is in
       flight, from its L1 accept until one cycle after its packet is built
       (``triggers_busy`` in trigger_match, read by config_regs)
     - ``queue``, ``latency_in_flight``
     - ``APB write 0x04 data 0x00000171 taken with a trigger in flight``,
       and the packet of the trigger for crossing 1973 with words of another
       crossing (``word 1: seen 0x40004433, expected 0x000041e3``)
   * - ``LATENCY`` write after a core reset; the tail's flag and word from
       two latencies
     - The flag is computed beside ``ahead_select`` for the crossing that
       uses the word, carried with the table read (``read_valid``) and moved
       into ``trail_valid`` at that crossing
     - ``latency``, ``latency_after_reset``
     - ``event 3 (trigger at crossing 249 for crossing 217, 9 words): header
       count 0, expected 8`` (crossing 217 dropped)
   * - ``ECC_TEST`` written as the waiting pattern is applied is lost
     - config_regs keeps a pattern loaded at the edge that applies the
       waiting one (``ecc_test_loaded``), so the use reported a cycle later
       does not clear it
     - ``ecc``, ``ecc_follow``
     - ``APB read 0x10: read 0x00000000, expected 0x00802000``, and crossing
       569's cluster word without the pattern (``seen 0x000010cc, expected
       0x400030cc``)
   * - ``presetn``'s asynchronous assertion reaches the write path of core
       registers that it does not reset
     - ``presetn`` passes a two-stage synchronizer on ``clk_core``
       (``u_cfg.u_apb_sync``) before the settle, the request synchronizer and
       the configuration gate see it; the request fields of the APB slave
       have no reset; the rate copies keep their asynchronous reset on a
       gate of their own
     - ``make presetn-paths`` on the synthesized netlist
     - ``presetn_paths: FAIL, 279 paths`` (the settle flag into every
       configuration copy, the ECC test pattern, the status counters and the
       command, answer and configuration gates; the request synchronizer into
       the command; the request fields into the command registers)

The fault 1 part fills the FIFO with 28 packets of ``NBANKS`` + 1 words and
queues 2 to 11 more triggers, then writes ``LATENCY`` 369 with triggers off,
expects ``pslverr`` and the old latency on read-back, lets the link drain the
queue, writes again until the write is taken and checks the packet of a
trigger that selects a crossing older than every queued one. A second case
keeps the link running with a trigger in each of about 80 crossings before
``LATENCY`` 491. The model accepts either outcome in the few cycles in which
a trigger may or may not count as in flight, and follows the design there.

The fault 2 part fills the pointer table so that entries from before a core
reset stand 2 to 8 entries ahead of the write pointer over about 33
crossings, then lowers the latency from 500 to 32 after the reset at many
crossing numbers. A stale tail anywhere in that span drops a full crossing,
so the part fails on the first sweep point of the unmended sources.

The fault 3 part writes a pattern while crossings carry no cluster, then
writes a second one with its write edge swept over the cycles around the edge
that ends slot R1 of the first crossing with a cluster. The model places the
write edge from the APB timing of the interface description. The four sweep
points aimed at that edge failed before the mend, and the points one to three
cycles either side passed.

``make presetn-paths`` (``scripts/presetn_paths.py``) walks the synthesized
netlist from ``presetn`` and from every register that it resets, directly or
through ``u_rst_rate``, to the data and clock-gate enable pins of the
``clk_core`` registers that it does not reset, stopping at registers and at
the first stage of a synchronizer. The sign-off's crossing check does not
judge reset-domain crossings. One path is allowed, with its reason in the
script: the rate copies into the answer register on a ``RATE`` read, an answer
that ``presetn`` cancels and the next answer reloads before the slave takes
it. The planted case ``tests/cases/presetn_async_settle.patch`` (the settle
flag set by the rate reset again) gives ``presetn_paths: FAIL, 234 paths``.

The first mend of fault 2 took the flag from the cycle before the crossing
that loads ``trail_valid``, where ``ahead_select`` is computed for the next
read. The word that a crossing uses in slot R1 was read at the crossing
before, with the address of the cycle before that read, so a ``LATENCY``
write between the two still paired an old word with a valid flag. The bench
part failed on it (``event 5 (trigger at crossing 251 for crossing 219, 9
words): header count 0, expected 8``), and the flag now travels with the
read. With a constant latency the flag equals the old ``history >= L`` at
every crossing.

The mend of fault 1 is the interface's alternative: software waits for the
queue to drain before it changes the latency. Keeping every queued trigger's
crossing in the tail would need an age comparison over the whole queue in
trigger_match, whose queue-head select is the grade's tightest class. The
``presetn`` synchronizer makes a new rule: ``presetn`` must be low for at
least two ``clk_core`` cycles.

Layout runs
-----------

The flow was first run on release 2.1's sources as they stand after ECO 2 is
folded in (run ``r22_fresh``, commit 4d4b66a), to see how a new layout of the
eight-bank block compares with release 2.0's: 521,120 um2 of cells against
the 522,778 um2 goal, +0.653 ns of setup at slow and +0.081 ns of hold at fast
in the flow's routed timing.

The first layouts of the mended sources (run ``repairs_trial``, with the first
mend of fault 2) met timing for the derivative (+0.546 ns setup at slow) and
the grade (+0.058 ns, bank 7's read). The eight-bank block's detailed route
left the queue-head select at -0.824 ns (weak gates driving 0.15 pF of routed
wire), and the routed ECO that was to mend it crashed:

.. code-block:: text

   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

The same stage run again without buffer removal closed at +0.459 ns, so the
routed ECO no longer removes buffers.

The builds of the final sources (run ``repairs_build``, working build of
0277a3d and the flow changes after it) failed in four places. Three were
mended by one setting or script change each:

.. list-table::
   :header-rows: 1

   * - Product
     - What failed
     - Cause
     - Change
   * - derivative
     - routed ECO in scan_shift stopped (``get_property ... is not an
       object``)
     - an SRAM output over a capacitance limit was taken for a delay cell,
       and the buffer meant for one delay cell was asked for its 32 output nets
     - SRAM outputs are left to ``repair_design``
   * - eight banks
     - scan_clk skew 0.600 ns at slow (``u_gather.bank_read[1]_reg`` at
       3.615 ns, ``u_apb.req_wdata[2]_reg`` at 4.215 ns)
     - the leg to the core test mux was buffered by the repair stage after
       the legs were balanced, so the core tree came 0.31 ns earlier than
       estimated
     - the leg is buffered at the tree stage (``leg_wire_length`` 500 um), as
       for the derivative and the grade
   * - derivative
     - scan_clk skew 0.608 ns at slow, the readout registers latest
       (``u_tx.shift_q[30]_reg`` at 4.803 ns), with 0.177 ns of hold at the
       ``ro_clk`` pin in shift
     - the readout tree aimed 0.25 ns later in shift came out 0.37 ns later
       once routed
     - the readout tree is aimed 0.15 ns later
   * - eight banks
     - sign-off ``parasitics``: ``spare_column_2_0_low_2`` with partial
       parasitics, while the router's check passed
     - the extraction joined only three of the tie net's nine pins, while
       the routing check and LVS on the same GDS find it whole
     - the routed ECO routes again every net whose parasitics miss a load;
       the router gave the same wires, so the net stands as a listed miss
       (below)

The fourth failure, the spare tie net, is not mended. Moving the tie cell
four sites west and routing the net again in a trial on the same database
gave a net whose extraction joined every pin, but that trial legalized other
cells as well and broke their wires, and there was no time to make it a
stage of the flow.

Release sign-off
----------------

A clean clone of commit 2cd766c beside the locked files ran ``make signoff
SIGNOFF_FLAGS=--record`` (run ``repairs_signoff``). Before the sign-off step
began the clone was moved to d4cb12c, which adds the three releases' views
copied from run ``repairs_build`` and pending rows, and during it to commits
that add only pending rows. The three builds came out byte for byte as those
of run ``repairs_build`` (same DEF files, same views).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict of the run
     - Checks that failed or stayed open
   * - ``icecap_l1b`` (release 2.2)
     - SIGNOFF FAIL, 29 passed
     - ``gatesim`` (final netlist, run ``latency``), ``parasitics`` (open)
   * - ``icecap_l1b6`` (release 3.1)
     - SIGNOFF FAIL, 29 passed
     - ``gatesim`` (final netlist, run ``latency``), ``electrical``
   * - ``icecap_l1b_132`` (release 4.1)
     - SIGNOFF FAIL, 27 passed
     - ``electrical``; ``bench``, ``coverage``, ``mutants``, ``gatesim``
       (open, the two listed runs at 7.56 ns)

The command reads the pending list when it starts, and the rows for
``gatesim`` and ``electrical`` were added while it ran, after those checks had
failed. The same checks run again with ``--only`` on the same build, with the
list as committed (run ``repairs_signoff_pending``), end OPEN. Goals (8 of 8
each), faults (8, 7 and 6 entries), rebuilt, frozen (the grade against the
eight-bank block's database), equiv, rtl, crossings, drc, lvs, slack and ir
passed. The project's checks (``check-floorplan``, ``scan-shift``,
``clock-skew``, ``reset-sim``, ``presetn-paths``) passed on all three final
databases. The grade's coverage build was killed for want of memory in this
run, beside three sign-off runs and a CI run; its pending row names the
bench runs that stop it.

Misses of the first layout
--------------------------

- Bench run ``latency`` fails on the final netlists of releases 2.2 and 3.1
  from every start (``pslverr 0 prdata 0x00000040 while pready is 0``). Its
  last part raises ``scan_en`` with ``scan_mode`` 0, and the eight-bank and
  six-bank flows take the flops' scan enable from ``scan_en`` alone, so the
  chains shift on the functional clocks. In the new chain order a 1 reaches
  ``prdata[6]``. The grade gates the enable with ``scan_mode`` and passes.
- One SRAM output of the derivative (bank 4, ``A_DOUT[11]``, 67.66 fF) and
  one of the grade (the table, ``A_DOUT[11]``, 64.56 fF) drive more than the
  macro's 64 fF at slow, counting antenna diodes. The routed ECO's repair
  keeps 10 fF in hand by the flow's extraction and did not see them over.
- The derivative's narrowest ``ro_clk`` phase at the pin is 6.194 ns at slow
  (low phase), 6 ps under the limit.
- The eight-bank block's spare tie net ``spare_column_2_0_low_2`` (above).

Each needed a new layout from the scan or tree stage (next section).

Second layout
-------------

The second layout (working build ``repairs_build_2``, commits a043900 to
c29d93e) starts at the scan stage for the eight-bank block and the
derivative, and the grade's scan database came out byte for byte as before.
Each miss of the first layout got one change:

.. list-table::
   :header-rows: 1

   * - Miss
     - Change
     - First layout
     - Second layout
   * - bench run ``latency``, final netlists of 2.2 and 3.1
     - scan enable gated by ``scan_mode`` in every product
       (``enable_gate`` now the default, as in the grade)
     - fails from every start
     - passes on both netlists of all three
   * - ``ro_clk`` narrowest phase at slow / fast (2.2, 3.1, 4.1)
     - duty pair ``sg13g2_nand2_2`` + ``sg13g2_nor2_1`` in every product
     - 6.210 / 6.232, 6.194 / 6.206, 6.233 / 6.225 ns
     - 6.228 / 6.225, 6.223 / 6.225, 6.223 / 6.221 ns
   * - SRAM output load at slow (3.1, 4.1; limit 64 fF)
     - routed ECO buffers every macro output above 90% of its limit at the
       pin (4 outputs in 3.1, 1 in 4.1)
     - 67.66 fF, 64.56 fF
     - worst 52.39 fF, 33.34 fF
   * - ``spare_column_2_0_low_2`` extracted with 3 of 9 pins (2.2)
     - routed ECO moves the tie cell of a split net to a free place at least
       four sites away, then routes the net again
     - sign-off ``parasitics`` fails
     - tie cell moved 12 sites, every pin joined, ``parasitics`` passes

The duty pairs were compared on the first layouts' routed databases by
replacing the two cells and reading the rise and fall latencies at the pin,
one corner a session (fall minus rise, min and max side, ns):

.. list-table::
   :header-rows: 1

   * - Pair
     - 2.2 slow / fast
     - 3.1 slow / fast
     - 4.1 slow / fast
   * - ``nand2_1`` + ``nor2_1``
     - -0.027 / +0.005
     - -0.015 / +0.010
     - +0.004 / +0.012
   * - ``inv_1`` + ``nor2_1``
     - +0.041 / +0.031
     - +0.044 / +0.032
     - +0.064 / +0.035
   * - ``nand2_2`` + ``nor2_1``
     - -0.016 / +0.010
     - -0.005 / +0.014
     - +0.014 / +0.017
   * - ``nand2_1`` + ``nor2_2``
     - -0.020 / +0.006
     - -0.005 / +0.011
     - +0.014 / +0.012

The derivative's inverter and NOR, which had balanced release 3.0, left the
fall 44 ps late on its first repaired layout, so the same pair can move by
about 45 ps from one layout to the next. The routed phases of the second
layout are within 17 ps of half the period.

The first run of the derivative's and the grade's routed ECO stopped in the
new buffering (``invalid command name "NULL"``): ``insert_buffer`` ignores
the buffer's name when the net has one load, and the buffer is now found
from the load's net. The eight-bank block had no output near its limit and
was rebuilt from the ECO with the mended script.

The testbench's two intervals fixed in ns (commit cfacab4) were changed in the
same round. The old bench on the grade's sources at 7.56 ns:

.. code-block:: text

   fail run/test=core_reset: BENCH FAIL 126687.700 ns: APB  read 0x0c: read 0x00000000, expected 0x00000001
   fail run/test=ring_full: BENCH FAIL 38554.465 ns: stimulus: trigger for marked crossing 1187 cannot be sent

With the new bench, ``make function-l1b_132`` passes bench (19 of 19),
coverage (852 of 852 lines, 284 of 284 branches) and mutants (29 of 30,
control 20 of 20) at 7.56 ns, and ``signoff run --only gatesim`` on the
grade's second-layout netlists passes every run. ``make function`` and
``make function-l1b6`` pass as before.

The working build's sign-off (the three configurations, with the first
round's pending rows and views still committed) failed only where a pending
row no longer matched a failure, on the views, which were then committed from
that build, on the derivative's sign-off record (run without ``--record``:
500 excepted endpoints against 496 recorded) and, for the grade, on the old
bench's two runs. The grade's coverage compile was killed for memory there,
beside a fourth coverage build.

Release sign-off of the second layout
-------------------------------------

A clean clone of commit 4dcd84f beside the locked files, with an empty HOME,
ran ``make signoff SIGNOFF_FLAGS=--record`` (run ``repairs_signoff_2``, 90
minutes). It was not moved during the run. The three builds came out byte for
byte as those of run ``repairs_build_2`` (DEF and views equal), and the
pending list was empty.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``icecap_l1b`` (release 2.2)
     - SIGNOFF PASS, 31 checks (frozen, levels and record not applicable)
     - setup +0.593 ns, hold +0.056 ns, 22.33 mW, 522,212 um2, goals 8 of
       8, faults 8
   * - ``icecap_l1b6`` (release 3.1)
     - SIGNOFF PASS, 31 checks (frozen, levels and record not applicable)
     - setup +0.503 ns, hold +0.057 ns, 19.50 mW, 462,801 um2, goals 8 of
       8, faults 7
   * - ``icecap_l1b_132`` (release 4.1)
     - SIGNOFF PASS, 32 checks (levels and record not applicable)
     - setup +0.092 ns, hold +0.048 ns, 24.49 mW, 521,056 um2, goals 8 of
       8, faults 6, frozen against the eight-bank block's database

Coverage was 100% of lines and branches and mutants 29 of 30 (control 20 of
20) for each, the grade's at 7.56 ns. The project's checks passed on the
three final databases:

.. code-block:: text

   scan_shift: PASS, 8 chains of 480 to 481 flops, 1030 shift cycles
   scan_shift: PASS, 8 chains of 430 to 431 flops, 930 shift cycles
   scan_shift: PASS, 8 chains of 481 to 482 flops, 1032 shift cycles
   clock_skew: PASS, 6 mode and corner runs     (each of the three)
   presetn_paths: PASS, no path from presetn to the write path of clk_core registers that it does not reset

Not run
-------

- No proof that mutant 7 (``apb_settle`` loaded with 0) changes no output.
- ``presetn`` during an access has no bench run; fault 4 is shown on the
  netlist only.
- The duty pair is not chosen from the routed database, and the cause of the
  split extraction of ``spare_column_2_0_low_2`` was not found.
