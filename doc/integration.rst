ICECAP-L1B integration notes
============================

ICECAP-L1B is delivered as one hard block, ``icecap_l1b``, of 3,603.36 x
601.02 um in IHP SG13G2. It sits in the strip between the pixel-matrix
periphery (north) and the stub-correlation block (south), with the
fast-command decoder and serializer at its east end and the chip's APB and
test logic at its west end. It uses Metal1 to TopMetal1, and TopMetal2 belongs
to the chip. The behaviour at the ports is given in the interface
description and the budgets are derived in the specification. This note gives
what the chip must provide at the block's boundary and what it may assume.

Pin order
---------

Every signal pin lies on the die edge, on Metal4 at the north and south edges
and on Metal3 at the east and west edges. The floorplan places the pins in the
order of ``flow/pin_order.txt``, buses in bit order, north and south edges
from west to east and east and west edges from south to north. The tables
below are written by ``make pin-table`` from that file and the routed
database. The script stops, and writes nothing, if a pin is missing from the
database, lies on another edge or is out of order.

The order is offered to the neighbours and none of them has agreed to it yet.
Each must confirm the points below before the chip floorplan is fixed. A
change of order or pitch moves the pins in ``flow/pin_order.txt`` and
``flow/settings/floorplan.tcl`` and needs a new layout.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Neighbour
     - To confirm
   * - north
     - pixel-matrix periphery
     - Lane and bit order of ``clu_data`` (lane *i* in bits ``15*i+14 : 15*i``), then ``clu_valid``, ``clu_ovf`` and ``clu_strobe``, all on Metal4 at 1.92 um pitch just west of the block's centre. ``clk_core`` and ``rst_core_n`` enter east of the bus. The periphery drives the bus within the 3.3 ns input budget and strobes one cycle in three.
   * - south
     - stub-correlation block
     - ``xtag[8:0]`` on Metal4 at 3.84 um pitch at the block's centre, above the channel between banks 3 and 4, and the 3.3 ns output budget.
   * - east
     - fast-command decoder and serializer
     - The fast commands and ``fc_phase``, the readout reset and both readout clocks, then ``ro_clk``, ``ro_k`` and ``ro_data``, on Metal3 at 5.04 um pitch below the FIFO. The decoder meets the 4.5 ns input budget, and the serializer takes ``ro_data`` and ``ro_k`` within the output budgets against ``ro_clk`` and accepts the clock stop of a rate change.
   * - west
     - APB and test logic of the chip
     - ``pclk``, ``presetn`` and the APB signals, then ``scan_clk``, ``scan_mode``, ``scan_en`` and the eight scan chain ends, on Metal3 at 5.04 um pitch centred on the edge, with the 22.5 ns APB budgets.

.. include:: pin_table.rst

Supply
------

The block's supply pins are its TopMetal1 straps. They run north to south over
the whole core height (y = 11.1 to 590 um), 4 um wide, in VSS and VDD pairs
with VSS 8 um west of VDD, 48 pairs in all at a pitch of 75.64 um. Below them
the grid has Metal5 straps over the logic band and across the SRAM supply pins,
and Metal1 rails.

The chip must run TopMetal2 straps east to west across the block and connect
them to every TopMetal1 strap of the same net where they cross. The static
drop analysis of the sign-off run takes a VDD and a VSS strap at each of
y = 100, 300 and 500 um, so every TopMetal1 strap is fed at three points
(144 feed points a net, listed under ``[power]`` in the sign-off configuration
and written by ``make feed-points``). Straps at other heights, or fewer of
them, need the analysis to be run again with their crossings.

The requirements allow a static drop of 3% per rail, and the drops of the
chip's grid and of the block add. The block's own share, from the feed points
down to its cells at the workload power of each release's sign-off run, is:

.. list-table:: Static drop of the block from its feed points (sign-off check ``ir``, workload run in func_640 at typical, run ``repairs_signoff_2``)
   :header-rows: 1

   * - Release
     - Workload power
     - Worst drop, VDD
     - Worst drop, VSS
   * - 2.2
     - 22.3 mW
     - 0.727 mV (0.061%)
     - 0.764 mV (0.064%)
   * - 3.1 (``icecap_l1b6``)
     - 19.5 mW
     - 0.605 mV (0.050%)
     - 0.738 mV (0.062%)
   * - 4.1
     - 24.5 mW
     - 0.637 mV (0.053%)
     - 0.626 mV (0.052%)

Each is about 2% of the 3% budget. The rest is left for the chip's grid from
its pads to the feed points.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - Clock
     - Edge
     - Period (ns)
     - From the chip
   * - ``clk_core``
     - north
     - 8.316
     - chip clock generator, three cycles per bunch crossing
   * - ``clk_rd640``
     - east
     - 12.475
     - serializer PLL
   * - ``clk_rd320``
     - east
     - 24.95
     - the same PLL as ``clk_rd640``, in phase with it
   * - ``pclk``
     - west
     - 50.0
     - APB clock, asynchronous to all others
   * - ``scan_clk``
     - west
     - 40.0
     - test clock, used in scan shift only

``clk_rd320`` must come from the same PLL as ``clk_rd640``, with every rising
edge of ``clk_rd320`` on a rising edge of ``clk_rd640`` at the block's pins.
The block times the paths between the two clocks, which are those of the
token synchronizers in the rate switch, as synchronous and with no exception.
Their hold checks allow only the 0.05 ns of hold uncertainty for skew between
the two pins, so a larger skew must stay below the hold slack of those paths
at the fast corner (``make rate-switch-timing``) and be checked by the chip's
own timing. Both readout clocks must run whenever the link is used, because
the 320 Mb/s side of the switch opens only after a token has passed the
640 Mb/s side, and each rate change passes through both.

``clk_core``, ``pclk`` and the readout clocks are asynchronous to each other.
Every signal between them passes a two-flop synchronizer or a synchronized
handshake inside the block, so the chip needs no relation between them.

The port budgets count from the mean clock arrival at the block's registers,
not from its clock pins. The chip must therefore balance each neighbour's
clock to the block's insertion delay, which the Liberty views give as the
clock tree paths of each clock pin (late and early):

.. include:: insertion_delay.rst

The table is written by ``scripts/integration_tables.py`` from the Liberty
views kept for each release (``python3 scripts/integration_tables.py``). The
script stops, and writes nothing, if a view is missing or a line of a clock
tree timing group cannot be read. The views leave out the 5% derate and the
SDC's driving cells, so the block's own timing of the routed database gives
somewhat later arrivals, as run record ``views`` shows for release 1.0.

``ro_clk`` is the readout clock forwarded to the serializer: the selected
readout clock after the rate switch, the readout test mux and the readout
tree, taken from a leaf next to the ``ro_*`` pins. The path from the switch to
the pin is duty-balanced, and the narrowest phase of ``ro_clk`` at the pin
must stay above 6.2 ns. ``ro_data`` and ``ro_k`` change after a rising edge of
``ro_clk`` and are taken by the serializer at the next rising edge. During a
rate change ``ro_clk`` has no rising edge for at most 112.3 ns (from 640 to
320 Mb/s, 74.9 ns the other way), and it runs at the new rate within
158.0 ns of the clk_core edge that carries out the ``RATE`` write. The
interface description derives both bounds (Link). The narrowest phase at the
pin, from the routed database of each release:

.. list-table:: Narrowest ``ro_clk`` phase at its pin (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Release 2.2
     - Release 3.1
     - Release 4.1
   * - func_640
     - slow
     - 6.228
     - 6.223
     - 6.223
   * - func_640
     - fast
     - 6.225
     - 6.225
     - 6.221
   * - func_320
     - slow
     - 12.436
     - 12.412
     - 12.438
   * - func_320
     - fast
     - 12.473
     - 12.467
     - 12.472

The figures come from ``make rate-switch-timing`` on the routed databases of
run ``repairs_build_2``, whose layouts the release run ``repairs_signoff_2``
rebuilt.

``fc_phase`` is a clk_core output at the east edge, high in the cycles in which
the next ``clu_strobe`` is expected. The fast-command decoder uses it to place
``fc_l1a``, ``fc_bcr`` and ``fc_ecr`` in the strobe cycle, since a command in
any other cycle is ignored. It is low after a core reset until the first
strobe, and it is timed like ``xtag``.

Resets and modes
----------------

Each clock domain has its own reset, asserted asynchronously and released on
the second rising edge of its own clock after the input rises. The resets
need no relation to each other, and each may be applied alone. ``presetn``
must stay low for at least two ``clk_core`` cycles, because the core's
configuration sees it through a synchronizer on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Seen at the ports while asserted
   * - ``rst_core_n``
     - Core logic, trigger queue, counters and the configuration other than ``RATE``. The readout FIFO is flushed and the link rate is kept.
     - Cluster bus and fast commands are ignored, ``xtag`` and ``fc_phase`` are 0 and APB accesses that start complete with ``pslverr``. The link stops at a word boundary, within the time that the interface description gives (Resets), then sends idles.
   * - ``rst_rd_n``
     - Readout logic and the rate switch. The readout FIFO is flushed.
     - ``ro_clk`` is stopped low, ``ro_data`` and ``ro_k`` are 0. After the release ``ro_clk`` starts within eight readout clock cycles.
   * - ``presetn``
     - The APB slave. ``RATE`` returns to 320 Mb/s.
     - ``pready``, ``pslverr`` and ``prdata`` are 0.

The first access after each reset is given in the interface description.

An APB access that meets a core reset completes with ``pslverr`` only if it
had no effect, outside two windows given in the interface description (APB):
a write that the core carries out less than about 2.5 ``pclk`` cycles
(125 ns) before ``rst_core_n`` falls, and a write sent just after a core
reset shorter than about two ``pclk`` cycles. Such a write has taken effect
although the access reports ``pslverr``. A core register written in the
first window is cleared by the reset, so it makes no difference there, but
``RATE`` keeps its value, and in the second window any register keeps the
write. Software that sees ``pslverr`` on a write while the core may have been
reset must read the register back before it retries or reports the error,
and must read ``ECC_TEST`` before it writes a pattern again. The read is
answered once the core is out of reset. A ``LATENCY`` write is refused with
``pslverr`` while a trigger is in flight, so software clears ``trig_en``, lets
the link drain the queue (``ro_en`` at 1) and repeats the write until it is
taken. The windows follow from the core side's answer being cleared by the
reset and from the slave's two-cycle view of the reset, which a change in
the metal layers cannot mend. Release 2.1 changes only accesses whose
``penable`` comes late: in release 2.0 a write that is still waiting for
``penable`` when the reset falls also reports ``pslverr``, whatever its
timing, so with release 2.0 software reads the register back after every
``pslverr`` that can follow a core reset. An access in progress when
``presetn`` falls never completes.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Use
     - ``scan_mode``
     - ``scan_en``
     - Clocks and resets
   * - functional (func_640, func_320)
     - 0
     - 0
     - Functional clocks, with the rate set by ``RATE``. ``scan_in`` is held at 0, and ``scan_out`` is 0.
   * - scan shift (scan_shift)
     - 1
     - 1
     - ``scan_clk`` drives every tree through the five test muxes, and the internal resets are held released. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.
   * - scan capture
     - 1
     - 0
     - ``clk_core``, ``pclk`` and both readout clocks at the switch inputs capture. The readout tree runs on ``clk_rd640`` through its test mux, so the switch's shifted enables cannot stop it. The internal resets are held released.

The modes func_640 and func_320 differ only in the rate. A module position
uses one of them, but the rate can be changed at any time, so the chip must be
closed in both. The rate is changed by writing ``RATE`` (0x0C) over APB, bit 0
at 1 for 640 Mb/s and 0 for 320 Mb/s, while readout goes on. No phase of
``ro_clk`` is then shorter than a phase of ``clk_rd640``, and no byte is lost,
repeated or reordered (run record ``rate_switch``). The serializer must
follow the new rate. An APB reset moves the link to 320 Mb/s.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers, with
minimum delays of 0 ns. Every input was closed with an ``sg13g2_buf_4``
driver and every output into 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - func_640 (ns)
     - func_320 (ns)
     - scan_shift (ns)
   * - ``clu_data``, ``clu_valid``, ``clu_ovf``, ``clu_strobe``
     - clk_core
     - input 3.3
     - input 3.3
     - input 10.0
   * - ``fc_l1a``, ``fc_bcr``, ``fc_ecr``
     - clk_core
     - input 4.5
     - input 4.5
     - input 10.0
   * - ``xtag``, ``fc_phase``
     - clk_core
     - output 3.3
     - output 3.3
     - output 10.0
   * - APB inputs and outputs
     - pclk
     - 22.5
     - 22.5
     - 10.0
   * - ``ro_data``, ``ro_k``
     - ro_clk
     - output 6.2
     - output 12.5
     - output 10.0
   * - ``scan_in``
     - scan_clk
     - at most 8.0, asynchronous
     - at most 8.0, asynchronous
     - 10.0
   * - ``scan_out``
     - scan_clk
     - held at 0 by ``scan_mode``
     - held at 0 by ``scan_mode``
     - 10.0
   * - ``rst_core_n``, ``rst_rd_n``, ``presetn``
     -
     - at most 8.0, asynchronous
     - at most 8.0, asynchronous
     - 10.0

In scan_shift every port is timed against ``scan_clk``. The output budget of
``ro_data`` and ``ro_k`` is counted from ``ro_clk`` at its pin: the data are
valid 12.475 - 6.2 = 6.275 ns after the rising edge of ``ro_clk`` in func_640
and 24.95 - 12.5 = 12.45 ns after it in func_320.

Keep-outs and TopMetal2
-----------------------

The LEF abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip places no cell and routes no wire on those layers over the block. Pins
are reached from outside the edge on their own layer. TopMetal2 over the block
is free for the chip's supply straps and signals, and the block puts nothing on
it.

Views
-----

``make views`` builds the views of the eight-bank block (release 2.2) from
its routed database into ``build/flow/views/``. The LEF and the Liberty files
are also kept in ``views/`` (``make update-views``), and every whole sign-off
run compares the kept ones with those just built. GDS, netlist and SPEF are
build results only. Release 2.2 keeps the ports, pins, pin order and outline
of releases 1.0 to 2.1, so its LEF is the same file as theirs.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File
     - Contents
   * - GDS
     - ``icecap_l1b.gds``
     - the routed block with the kit's cell and SRAM layouts, without metal fill
   * - LEF
     - ``icecap_l1b.lef``
     - outline, signal pins, supply pins on TopMetal1 and the obstruction of Metal1 to TopMetal1 (``write_abstract_lef -bloat_occupied_layers``)
   * - netlist
     - ``icecap_l1b.v``
     - final netlist with scan, ties and antenna diodes, without filler cells or supply ports
   * - SPEF
     - ``icecap_l1b_slow.spef``, ``icecap_l1b_fast.spef``
     - parasitics from the flow's nominal rules, with the capacitance 12% up at slow and 12% down at fast
   * - SDC
     - ``icecap_l1b_func_640.sdc``, ``icecap_l1b_func_320.sdc``, ``icecap_l1b_scan_shift.sdc``
     - the constraints of each mode as read on the routed database, with propagated clocks. The port delays name a register clock pin inside the block, so they apply with the netlist and not with the Liberty view.
   * - Liberty
     - ``icecap_l1b_func_640_slow.lib``, ``_func_640_fast``, ``_func_320_slow``, ``_func_320_fast``
     - timing model of each functional mode at each corner: setup and hold at the inputs, clock to output over the output load, clock tree paths of each clock pin, and ``ro_clk`` as a combinational arc from the selected readout clock

Each Liberty view is written by ``write_timing_model`` in a session with one
corner loaded, since with both loaded the fast view takes the slow corner's
clock to output. It is written from the mode's SDC without the driving cells,
because the model counts a clock port's driving cell into every arc of that
clock and the chip times its own drivers. The model holds the corner's delays
without the 5% on-chip variation of sign-off, and one late value for each
output arc. The chip must apply its own derate, and its hold checks at the
receivers of ``xtag`` and ``ro_data`` are optimistic by the block's early to
late spread. Where that margin matters, the chip can time the netlist with
the SPEF of the corner instead. The model of ``ro_clk`` relates the forwarded
clock to itself, which no chip-level timer can trace, so
``scripts/liberty_view.py`` replaces it with one combinational arc from the
readout clock that launches ``ro_data``. Run record ``views`` compares arcs of
each view with the block's own timing. There is no model of scan_shift.

Six-bank derivative
-------------------

ICECAP-L1B6 (release 3.1) is the block for the outer modules, delivered as
the hard block ``icecap_l1b6`` of 3,269.76 x 548.10 um. Its ports, pin
order, pin layers and pitches, clocks, resets, modes and port budgets are
those of ``icecap_l1b``, so the notes above apply to it. What differs is the
outline, the position of the pins along each edge and the place of the
pointer table. The cluster pins are centred on the middle of the north edge,
where the hub of the six bank lanes lies, and the pointer table sits on the
north edge west of the FIFO. ``xtag`` leaves the middle of the south edge
above the channel between banks 2 and 3. ``INFO`` reads 6, ``CAP`` and
``ECC_TEST_CLUSTER`` accept at most 6 and 5, and a crossing stores at most
six clusters.

Both blocks can stand in one library, since every view of the derivative
carries the cell name ``icecap_l1b6``: the LEF macro, the Liberty cell, the
GDS top cell and the netlist module. ``make PRODUCT=l1b6 views`` builds its
views into ``build/l1b6/flow/views/``, with the file names of the table above
with ``icecap_l1b6`` in place of ``icecap_l1b``, and ``make PRODUCT=l1b6
update-views`` keeps the LEF and Liberty files in ``views/icecap_l1b6/``,
which every whole sign-off compares with those just built. The supply feed
points assumed for the derivative's static drop are in
``signoff/icecap_l1b6.feed_points.toml`` (TopMetal2 straps crossing at 100,
300 and 500 um, as for the eight-bank block).

.. include:: pin_table_l1b6.rst

132 MHz speed grade
-------------------

ICECAP-L1B-132 (release 4.1) replaces release 2.2 where the chip runs
clk_core at 7.56 ns (132.28 MHz). It is delivered as the same hard block,
``icecap_l1b``: the LEF macro has release 2.2's outline, pins, pin layers,
pin order and obstructions, the ports and their cycle behaviour are release
2.2's, and the supply straps and feed points are those of the eight-bank
block. A chip can therefore put either release in the same place and swap
the views without a change to its floorplan or its routing to the block.

What differs is the timing. The Liberty views of the grade are written with
clk_core at 7.56 ns and the crossings bounded at 7.5 ns, with every other
clock, uncertainty and port budget as for release 2.2, so the chip's budgets
toward the block do not change in ns. The chip's own clk_core tree must
deliver the faster clock with the same uncertainty (0.25 ns for setup). The
views are built into ``build/l1b_132/flow/views/`` by ``make PRODUCT=l1b_132
views``, with the file names of release 2.2, and ``make PRODUCT=l1b_132
update-views`` keeps the LEF and Liberty files in ``views/icecap_l1b_132/``,
which every whole sign-off compares with those just built. Since both
releases carry the cell name ``icecap_l1b``, they cannot stand in one
library. The static drop is judged with the eight-bank block's feed points
(``signoff/icecap_l1b.feed_points.toml``).

Not checked
-----------

- No neighbour has confirmed the pin order, the budgets or the clocking.
- The views have not been read by a chip-level flow. Timing across the
  boundary was judged only against the budgets, with no flat timing of the
  block together with its neighbours.
- The LEF carries no antenna data, so the block's check covers only its own
  wires. The chip must protect the block's inputs and the gates that its
  outputs drive against the antenna effect of its own wires.
- The static drop was analysed only with the assumed TopMetal2 straps, and the
  current density at the feed points was not judged.
- DRC of the block against abutting chip layout, and density at chip level,
  were not run.
- The rate switch was simulated with ideal clocks and without back-annotated
  delays (run record ``rate_switch``).
