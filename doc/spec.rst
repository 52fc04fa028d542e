ICECAP-L1B specification
========================

ICECAP-L1B is the triggered-readout latency buffer of the macro-pixel
pT-module front-end chip. On every bunch crossing it takes up to eight
clusters from the pixel-matrix periphery, stores them in a ring of SRAM banks
for the trigger latency, and on each L1 accept sends the clusters of the
selected crossing as one packet to the serializer. It is one flat block in
IHP SG13G2, with the top module, flow design and sign-off level all named
``icecap_l1b``. The ports, registers, packet and link formats are given in
the interface description; this document covers the architecture, the
budgets and the rules that the reference model and the RTL share.

The trigger latency (up to 500 crossings, 12.5 us), the 1 MHz trigger rate,
the pending-trigger FIFO and the triplicated configuration registers follow
the pixel readout chip described in the CHIPIX65 65 nm pixel chip
demonstrator paper (Abstract; Section 3, Regional digital architecture;
Section 5, End of Column readout, chip configuration and I/O). That paper
gives a trigger FIFO for pending triggers but no depth, and 16 entries are
used here.

Data flow
---------

The core clock runs at three times the crossing rate, so each crossing owns
three core cycles, called slots W, R1 and R2. The periphery marks the cycle
that carries a crossing with ``clu_strobe``, and the slot sequencer locks to
it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - intake
     - clk_core
     - registers the cluster bus at the pins, compacts the valid lanes, truncates to ``NBANKS``, tags each cluster
   * - slot sequencer
     - clk_core
     - slot phase, ring index, crossing number, ``xtag``, ``fc_phase``, fast command sampling
   * - ring_writer
     - clk_core
     - write pointer and tail, drop decision, rotation to bank lanes, SEC-DED encoding, table write
   * - bank_slice (one per bank)
     - clk_core
     - address and data registers at the bank pins, read data capture, SEC-DED decoding, tag check
   * - pointer_table
     - clk_core
     - 512x16 table and its slot arbiter
   * - trigger_match
     - clk_core
     - L1 accept, crossing arithmetic, table read at trigger time, 16-entry pending-trigger queue
   * - read_gather
     - clk_core
     - bank reads for the queue head, rotation back to cluster order, cap
   * - packet_builder
     - clk_core
     - header and cluster words into the FIFO, trigger latency measurement
   * - readout_fifo
     - clk_core and readout
     - 256x32 two-port FIFO, Gray pointers, flush handshake
   * - readout_tx
     - readout
     - bytes, start-of-packet and idle characters to the serializer
   * - clock_switch
     - clk_rd640, clk_rd320
     - glitch-free rate switch
   * - apb_slave
     - pclk
     - APB3 slave with a request and acknowledge handshake into the core domain
   * - config_regs
     - clk_core
     - triplicated configuration, status counters

Storage formats
---------------

A ring word is 32 bits: the cluster in bits 14:0, the tag in bits 25:15 and
six Hsiao check bits in bits 31:26. The tag is the 11-bit ring index of the
crossing. The check bits correct one error and detect two in the 26 data
bits. Their parity-check matrix gives the data bits the twenty weight-three
and the six weight-five columns of six bits, and each check bit a
weight-one column.

Row *j* of the matrix is check bit *j*, stored in word bit 26 + *j*, and a
column is read as a six-bit number with row *j* as bit *j*. Data bits 0 to 19
take the weight-three columns in ascending order (0x07, 0x0B, 0x0D and so on
up to 0x38), and data bits 20 to 25 take the weight-five columns in ascending
order (0x1F up to 0x3E). Check bit *j* has the column with only bit *j* set.
The check bits written are the XOR of the columns of the data bits that
are 1.

A word is decoded by its syndrome, which is the stored check bits XOR the
check bits computed from the stored data bits:

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Data taken
     - Result
   * - zero
     - as stored
     - clean
   * - odd weight
     - as stored, with the data bit whose column equals the syndrome inverted (none if the syndrome names a check bit)
     - corrected
   * - even weight, not zero
     - as stored
     - uncorrectable

The 26 data columns and the six check columns are together all 32 odd
vectors of six bits, so every odd syndrome names exactly one bit and no odd
syndrome is left as uncorrectable. Since every column has odd weight, the
syndrome of an error pattern has the parity of its number of inverted bits.
An odd number of errors from three up is therefore miscorrected and reported
as corrected. An even number is detected as uncorrectable unless the pattern
is itself a codeword, in which case the syndrome is zero and the word is
taken as clean with wrong data. A data bit inverted together with the check
bits of its column is such a codeword, and so is the inversion of all 32
bits. For every word that is not uncorrectable, the tag after correction is
compared with the ring index of the selected crossing.

The ring has ``NBANKS`` x 512 entries. Entry *e* lies in bank
``e mod NBANKS`` at row ``e / NBANKS``, so consecutive entries of one crossing
lie in different banks and one read slot fetches a whole crossing. Each
crossing starts on an even bank, so the ring is written in pairs.

A pointer table word is 16 bits: the truncated flag (bit 15), the count
(bits 14:11) and the start (bits 10:0, the row in bits 10:2 and the bank
pair in bits 1:0). Count 0 to ``NBANKS`` is the number of stored clusters,
and code 15 marks a crossing that was dropped. Every accepted crossing writes
its entry at the low nine bits of its ring index, empty and dropped ones too.
A dropped crossing's start is the write pointer at its turn.

Ring tail and drop rule
-----------------------

For crossing *k* with *c* clusters after truncation, the pair-rounded count
is ``p = c + (c mod 2)``. The free room is ``(tail - wp) mod (NBANKS x 512)``,
or the whole ring when the tail equals the write pointer. The crossing is
written only if *p* is less than the free room, so one pair always stays free
and equal pointers always mean an empty ring. It then takes entries ``wp`` to
``wp + c - 1`` in cluster order and the write pointer advances by *p*.
Otherwise it is dropped and counted, and the write pointer stays where it is.
The truncation of a dropped crossing is not counted.

The tail is the start of the oldest live crossing:

- the crossing of the oldest trigger in the queue (queued, being read or
  being built), when the queue holds one;
- otherwise crossing ``k - L``, the oldest crossing that a trigger can still
  select, whose table entry is read one crossing ahead.

A ``LATENCY`` write is taken only while triggers are disabled and no trigger
is in flight. A trigger is in flight from its L1 accept until one cycle after
its packet is built. Every queued trigger has therefore been taken at the
latency in force, the queue's oldest never selects a crossing younger than
``k - L``, and no age comparison is needed. A trigger leaves the queue when
its bank reads are issued. The reads are issued by read_gather only once the
trigger's packet has started, so a trigger whose packet waits for FIFO room
stays in the queue, counts among its 16 entries and holds the tail. The
reads reach the bank pins two cycles later, before the next write slot, in
which a crossing decided after the release could first overwrite them. Until ``L`` crossings have been accepted after a core reset, the
table is not read for the tail, and the write pointer's reset value (0) is
used instead, since table entries from before the reset are unknown. The
flag that admits the table word is computed with the latency of the word's
read address and is carried with the read, so the word and its flag always
come from one latency, also across a ``LATENCY`` write. A
trigger for a crossing from before the reset gives a no-data packet; its
queue entry holds start 0, so it keeps everything written since the reset.

With *m* entries stored per crossing, latency *L* and a queue wait of *W*
crossings, nothing is dropped while ``m x (L + W) <= 4,094`` (the ring less one
pair). At eight clusters per crossing and ``L = 500``, only 11 crossings of
queue wait fit, so a heavier backlog drops crossings, as specified, and the
drops are counted.

Six banks
---------

ICECAP-L1B6 sets ``NBANKS`` = 6, so ``PAIRS`` = 3 and the ring has 3,072
entries in 1,536 pairs. Six is not a power of two, so no bank or pair index is
taken from the low bits of an address. The pair field of a pointer wraps by a
compare with ``PAIRS`` and carries into the row, the bank rotations are modulo
six on loop constants, and the row is a plain 9-bit count, so row 511 is
followed by row 0. The start field keeps its eight-bank layout, and pair code
3 is never written.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Eight banks
     - Six banks
   * - ring entries (pairs)
     - 4,096 (2,048)
     - 3,072 (1,536)
   * - entry of start field {row, pair}
     - 8 x row + 2 x pair
     - 6 x row + 2 x pair
   * - pair field
     - 0 to 3
     - 0 to 2, code 3 unused
   * - pointer advance of a stored crossing
     - 0 to 4 pairs
     - 0 to 3 pairs
   * - free room
     - (tail - wp) mod 4,096
     - (tail - wp) mod 3,072
   * - clusters stored per crossing (count field)
     - 0 to 8
     - 0 to 6
   * - count codes never written
     - 9 to 14
     - 7 to 14
   * - ``CAP`` range and reset value
     - 0 to 8, 8
     - 0 to 6, 6
   * - ``ECC_TEST_CLUSTER`` range
     - 0 to 7
     - 0 to 5
   * - ``INFO``
     - 8
     - 6
   * - clusters pulled by the two read slots of a crossing
     - 16
     - 12

Cluster *s* of a crossing that starts at {row, pair} is written to entry
``(6 x row + 2 x pair + s) mod 3,072``, which is bank
``(2 x pair + s) mod 6``, in the next row for the banks below ``2 x pair``.
A crossing of six clusters at pair 2 therefore takes banks 4 and 5 of its row
and banks 0 to 3 of the next, and one at row 511 continues in row 0. The next
crossing starts at the next row, pair 2. read_gather enables the same lanes
and rows and returns cluster *s* from bank ``(2 x pair + s) mod 6``, so the
words leave in cluster order. The ``ECC_TEST`` pattern of cluster *i* lands
in the bank of entry start + *i*, so clusters 0 to 5 of a full crossing reach
every bank. A write of 7 or more to ``CAP``, or of 6 or 7 to
``ECC_TEST_CLUSTER``, is refused with PSLVERR. With seven or eight valid
lanes, the first six in lane order are stored and the truncated flag is set.

The drop rule is computed from the pointer one, two and three pairs ahead,
which ring_writer holds for the write slot. A crossing is dropped when the
tail equals one of the first ``p / 2`` of them, which is the test that *p* is
not less than the free room, taken modulo 3,072. The tail is always a start
field that ring_writer wrote, or start 0, the write pointer at reset, in the
window after a core reset, so it never carries pair code 3. The window lasts
``L`` crossings, at most 500 of at most 3,000 entries, which fit in 3,070, so
nothing is dropped in it.

With *m* entries stored per crossing, latency *L* and a queue wait of *W*
crossings, nothing is dropped while ``m x (L + W) <= 3,070`` (3,072 entries
less one free pair), against 4,094 at eight banks. A trigger taken at
crossing *k* has waited *W* crossings when its bank reads are issued in
cycle 0 of crossing ``k + W``, just ahead of that crossing's drop decision. At six
clusters per crossing and ``L`` = 500 a wait of 11 crossings fits
(6 x 511 = 3,066 entries), as at eight banks (8 x 511 = 4,088), and a wait of
12 crossings drops one crossing.

``make prove-ring-writer`` proves by induction, on the derivative's patched
sources, that ring_writer places, drops and advances exactly as a direct model
of the 3,072 entries does, for any clusters, counts from 0 to 6, tails with
pair codes 0 to 2, ``ECC_TEST`` inputs and resets. ``make ring-sweep`` checks
the same model by simulation. It drives ring_writer with every pointer pair,
tail pair and count from 0 to 6 (16,516,620 crossings),
read_gather with every start pair and count from 1 to 6 (9,216 reads, 13
entries across row 511 to row 0) and intake with all 512 patterns of valids
and overflow. A run of slot_sequencer, ring_writer, pointer_table and
trigger_match at ``L`` = 500 with full crossings drops nothing between reset
and the trigger and nothing at waits of 1 to 11 crossings, and one crossing
at a wait of 12. A last run writes every value from 0 to 15 and four wider
ones to ``CAP`` and ``ECC_TEST_CLUSTER`` and reads them back with ``INFO``.
The proof and all five runs pass, and the proof and the writer sweep fail
with the pair field wrapping at four
(``tests/cases/ring_pair_wrap_four.patch``). packet_builder and the
header count are not part of the sweep.

ECC test
--------

The ECC test pattern is inverted into one candidate word in ring_writer,
after SEC-DED encoding and ahead of the rotation to the bank lanes. It goes
into that word whether or not the crossing is then stored, which keeps the
drop decision off the data path, and counts as used only when the crossing
is stored. ring_writer reports the use one cycle after the word takes the
pattern, and a pattern written at the edge that applies the waiting one is
kept through that report and waits for a later crossing. Reporting the use in
the cycle of the apply instead would bring the drop decision, which starts
at the table read, to the pattern's clock gate. In release 1.0 the word is
that of cluster 0, which always lies in an even bank. From release 1.1 it is
the word of the cluster chosen by
``ECC_TEST_CLUSTER``, so the pattern can reach every bank. The index is a
test register like the pattern, held in one copy without voting and cleared
by the core reset. The registers and the rules for applying the pattern are
given in the interface description.

Crossing numbers
----------------

The ring index (11 bits) is free-running and cleared only by the core reset.
Its low nine bits address the pointer table, and all eleven are stored as the
tag of each word. The crossing number (12 bits) is cleared by ``fc_bcr`` and
its low nine bits drive ``xtag``.

A trigger reports the number that its selected crossing ``k - L`` received.
That is the crossing number of crossing *k* less the latency, unless a BCR
came within the last ``L`` crossings. A BCR therefore opens a window of ``L``
crossings and records an offset, the number that the BCR crossing would have
had without it. While the window is open the offset is added back, so
crossings selected from before the BCR keep their old numbers. The window is
closed by the distance from the BCR's ring index reaching the latency, a
comparison that is made once and then disarmed, so the 11-bit ring index
passing the same value again 2,048 crossings later, inside a 3,564-crossing
orbit, clears nothing. A second BCR inside the window adds its own offset,
which reports the crossings between the two as if the first BCR had not come.
The number is computed at trigger time and kept in the queue entry for the
header.

Trigger path
------------

``fc_l1a`` is sampled with the strobe of the crossing it belongs to. The
selected crossing is ``k - L``. Its table entry has already been read, one
crossing ahead, by the single table read of each crossing, which serves both
the trigger and the tail, since both need entry ``k - L``. The entry is
written into the queue together with its ring index (for the tag check),
its crossing number, the cap in force and the event number. The queue holds
the table word read at trigger time, so a queued trigger never reads a table
entry that a later crossing has overwritten, and the cap at trigger time
serves both the header count and read_gather.

The packet builder starts a packet when the FIFO has room for the header and
all its cluster words. It writes the header first and then the cluster words,
one per cycle, as read_gather delivers them. read_gather reads all the
entries of one crossing in one read slot, corrects and checks each word,
turns the bank lanes back into cluster order and applies the cap. A word
with an uncorrectable error or a wrong tag is still sent, flagged, so the
count in the header always equals the words that follow.

Slot schedule
-------------

Cycle 0 is the cycle after the one in which ``clu_strobe`` is registered at
the pins, and a macro takes its inputs at the end of its slot cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slot
     - Banks
     - Table
     - Other units
   * - -1
     -
     -
     -
     - cluster bus and fast commands registered at the pins
   * - 0
     - W
     - write of crossing ``k - 1``
     - write of entry ``k - 1``; read for the next crossing issued
     - compaction, counters, event number
   * - 1
     - R1
     - read (issued in cycle -1)
     - the read of entry ``k + 1 - L``
     - drop decision, SEC-DED encoding, rotation to the hub; queue push; ``xtag`` valid
   * - 2
     - R2
     - read (issued in cycle 0)
     - idle
     - hub to the bank and table pin registers; ``fc_phase`` high
   * - 3 (0 of the next crossing)
     - W
     - write
     - write of entry ``k``
     -

read_gather may issue a read in any cycle but cycle 1, since a read issued
there would reach the banks in W. A read issued in cycle *x* passes the hub in
*x* + 1, reaches the bank pins in *x* + 2, is registered in *x* + 3, decoded in
*x* + 4, back at the hub in *x* + 5 and staged for the builder in *x* + 6.

Without contention (queue empty, room in the FIFO for the packet, no FIFO
flush under way) the trigger path takes five cycles from the edge that
samples ``fc_l1a``: the request is registered with the strobe (cycle 0), the
queue entry is built from the table word already read and pushed (1), the
head is loaded (2), the builder checks the FIFO room and registers the header
(3), and the FIFO takes it at the fifth edge. ``TRIGGER_LATENCY`` then reads 5
against the budget of 12. The cluster words follow from the 14th edge on.
A flush holds the builder for the whole of a readout reset and for up to 8
readout and 6 ``clk_core`` cycles after the readout logic leaves it, so a
trigger taken in that time reads more. One taken as ``rst_rd_n`` rises reads
up to 29 at 640 Mb/s and 56 at 320 Mb/s.

Readout
-------

Packet words cross a 256x32 two-port FIFO into the readout domain. Port A
writes on ``clk_core`` and port B reads on the readout clock. The pointers
are 9 bits wide and cross as Gray codes through two-stage synchronizers. The
write-side Gray pointer is not on the asynchronous core reset. Both pointers
are cleared only through the flush handshake, after the reader has stopped,
so the readout side never samples a pointer in mid-jump.

readout_tx reads a header, waits until all the words of its packet are in the
FIFO, and sends start of packet, header and cluster words without a gap, most
significant byte first. The link therefore never carries a partial packet
unless a reset cuts it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup, hold uncertainty (ns)
     - Modes
   * - clk_core
     - port, north
     - 8.316
     - 0.25, 0.05
     - func_640, func_320
   * - clk_rd640
     - port, east
     - 12.475
     - 0.375, 0.05
     - func_640, func_320
   * - clk_rd320
     - port, east
     - 24.95
     - 0.75, 0.05
     - func_640, func_320
   * - ro_clk
     - generated on the output port
     - selected readout clock
     - as its master
     - func_640, func_320
   * - pclk
     - port, west
     - 50.0
     - 0.25, 0.05
     - func_640, func_320
   * - scan_clk
     - port, west
     - 40.0
     - 0.25, 0.05
     - scan_shift

The readout domain is the clock_switch output. The switch is built from two
integrated clock gates (``sg13g2_slgcp_1``) whose outputs are joined by an OR
gate. Each side synchronizes the rate select into its own clock and opens its
gate only after the other side's gate has closed, as seen through a
synchronizer. The gates' latches hold each enable through the high phase, so
the narrowest output pulse is a phase of ``clk_rd640`` (6.2375 ns), 37.5 ps
above the 6.2 ns limit. The path from the switch to the ``ro_clk`` pin is
kept duty-balanced, and its duty distortion is taken from the routed database
as well as from simulation. The OR and the test muxes fall later than they
rise, and a NAND (``sg13g2_nand2_2``) and a NOR (``sg13g2_nor2_1``) with tied
inputs ahead of the port buffer rise later than they fall by about as much.

The enable registers carry no case analysis. In func_640 the clk_rd320 clock
is stopped at its gate's output, and in func_320 the clk_rd640 clock, so the
readout tree carries one clock in each mode while the gates' clock-gating
setup and hold checks on both enables stay timed at both corners. Otherwise a
late clock at a gate could let the enable fall inside the last high phase and
cut a pulse below the limit with clean timing reports.

Five test clock muxes select ``scan_clk``: at the clk_core root, at the pclk
root and at the two switch inputs they select it when ``scan_mode`` and
``scan_en`` are both 1, and after the switch at the readout root the test
input is the output of the clk_rd640 test mux, selected by ``scan_mode``
alone. In shift every tree runs on ``scan_clk``. In capture ``scan_mode``
stays 1 and ``scan_en`` falls, so the functional clocks capture while the
reset bypass still holds, and shifted enable values in the switch never stop
the readout tree. The flops' scan enable is ``scan_en`` gated by
``scan_mode`` (``scan_enable_gate``), as the test muxes' selects are, so
``scan_en`` alone leaves the chains in functional use.

Crossings are the FIFO pointers and flush handshake between clk_core and the
readout clock, the APB handshake between pclk and clk_core, the rate select
into the switch, and the reset and configuration bits that pass between
domains. Each is bounded by ``set_max_delay`` of at most 8.0 ns with
``set_false_path -hold``. No clock groups are used.

Each domain has its own reset, asserted asynchronously, released
synchronously and bypassed by ``scan_mode``. The rate copies in the
configuration are reset only by ``presetn``, released through a reset
synchronizer on clk_core, so a core or readout reset keeps the link rate and
an APB reset returns it to 320 Mb/s, the rate that every module position can
receive. Everywhere else ``presetn`` reaches the core through a two-stage
synchronizer on clk_core, whose output starts the settle cycle of the APB
handshake. Its assertion therefore never meets a write edge of a core
register that it does not reset. The request synchronizer follows the
request toggle through either reset and has no reset, and neither have the
request fields of the APB slave, which the core reads only after the toggle
changes. The interface description lists what each reset clears and what the
ports do during and after it.

Scan
----

Full scan with eight chains, stitched by placement. No chain crosses a clock
tree without a lockup latch or ends on a synchronizer's first stage. The
clock switch's registers shift on ``scan_clk`` through the test muxes at its
inputs.

Floorplan
---------

The outline is a 6:1 strip set by the gap between the pixel-matrix periphery
(north) and the stub-correlation block (south). Its core area is the macro
and cell area at synthesis over 0.52.

The first synthesis with ``NBANKS`` = 8 (run ``first_synthesis`` in runs/)
gives 298,213 um2 of cells against the planned 350,000. With the macros'
779,300 um2 the core is 1,077,500 / 0.52 = 2,072,100 um2, or 3,583 x 578 um,
and the die 3,603 x 601 um. The bank row (8 x 416.64 um, six 10 um gaps and
the 40 um channel) is 3,433 um long and fits the core with 10 um gaps.

Size
----

The plan estimated about 31,000 placed instances, and named the bank count as
the parameter that moves it most. The first synthesis gives 15,770 cells at
``NBANKS`` = 8, the largest count allowed, and placement 22,005 instances
(12,033 logic cells, 3,775 scan flip-flops, 1,959 buffers, 4,228 tie cells and
the ten macros; run ``placement`` in runs/). Since the bank count cannot go
higher, the planned size is corrected to about 22,000 placed instances before
the clock trees and repair, which add about 15 to 20%. The routed database
of release 1.0 held 26,744 cells and the ten macros (run
``signoff_release``), with 799 buffers on long wires and 1,827 hold cells, and
that of release 2.0 holds 28,159 cells with 1,677 hold cells and 342 spare
and tie cells (run ``release_2_0``). The
design is neither padded nor cut to meet the old estimate. The locked sign-off size, twice
31,000 cells, still bounds the synthesized netlist.

The banks form one row along the south core edge, flipped so that their pins
face north, in bank order from west to east. Gaps are 10 um, with a 40 um
channel between banks 3 and 4 that carries ``xtag`` to the south edge. Each
bank_slice sits in a band directly above its bank. The cluster pins sit in
the middle of the north edge, with intake and ring_writer below them. The
bank lanes meet at a hub in the middle of the strip, where ring_writer and
read_gather sit, so that write steering and read gather span at most 1.75 mm
each way, one register stage each. The table sits on the north edge at the
hub, pins facing south, with the cluster pins just west of it.
trigger_match and packet_builder sit east of the hub. The FIFO fills the
north-east corner, pins facing south, and readout_tx and the clock switch sit
between it and the east pins. The APB slave sits at the west end.

The grid has Metal1 followpins, Metal5 straps across the macros' Metal4
supply pins and over the logic band, and TopMetal1 straps about 75 um apart
that are the block's supply pins. TopMetal2 belongs to the chip and carries
nothing of the block. Signals route on Metal2 to Metal5.

clk_core enters at the middle of the north edge. Its tree is the flow's clock
tree builder's H-tree over the whole band, with the registers clustered by
eight within 60 um under ``sg13g2_buf_8`` leaves (the builder would take
``sg13g2_buf_16``, at twice the input capacitance and four times the internal
power). From release 2.0 the core tree has 83 clock gates, and the builder
balanced their branches against the free registers so coarsely that the
free registers came last and the arrivals spread by 0.640 ns at slow after
the tree. The legs stage therefore delays each gated branch at its gate, by
``sg13g2_buf_2`` cells ahead of the gate's clock pin, until the middle of its
range meets that of the free registers (within 0.06 ns), which brings the
spread to 0.314 ns at slow.
The SRAM clock pins are joined to the leaf next to their slice registers once
the tree is built, so that each macro's clock arrives with the registers that
feed and read it. The builder clusters no tree of fewer than about 200 sinks,
so a leaf buffer of the small gated trees (the queue entries and the gather
return) that reaches registers more than 200 um away is moved to them, with a
further buffer on the same input for each other group, and the depth is kept.

The plan proposed a buffered spine with one tap for each bank slice, each tap
driven through a delay matched to the outermost one, and 0.6 ns of skew split
into 0.2 ns at the taps and 0.3 ns in the leaves with 0.1 ns in hand. The
spine was not built. In release 2.0 the tree as built spreads the register
and macro clock arrivals of clk_core by 0.429 ns at slow and 0.238 ns at fast
on the routed database with extracted parasitics, with 2.934 ns of insertion
at slow (run ``release_2_0``), so 0.171 ns of the skew budget is in hand and
0.066 ns of the insertion limit. The latest sinks are free registers behind
the builder's delay chain at the root, which the gated branches are brought
to. Insertion is at most 3.0 ns.
The readout tree is local to the east end (at most 2.7 ns from the switch
inputs, 1.33 ns built), and ``ro_clk`` is taken from it next to the ``ro_*``
pins. The pclk tree is local to the west end.

Spare cells
-----------

Release 2.0 carries spare cells, so that the next functional change can be
made in the metal layers alone. They are placed in groups of 14 cells, each
with its own tie cells, by the stage ``flow/spare.tcl`` after placement and
before the scan stage. Its settings are in ``flow/settings/spare.tcl``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - In 18 groups
     - Area (um2)
   * - ``sg13g2_inv_1``
     - 2
     - 36
     - 196.0
   * - ``sg13g2_buf_2``
     - 1
     - 18
     - 163.3
   * - ``sg13g2_nand2_1``
     - 2
     - 36
     - 261.3
   * - ``sg13g2_nor2_1``
     - 2
     - 36
     - 261.3
   * - ``sg13g2_and2_1``
     - 1
     - 18
     - 163.3
   * - ``sg13g2_or2_1``
     - 1
     - 18
     - 163.3
   * - ``sg13g2_xor2_1``
     - 1
     - 18
     - 261.3
   * - ``sg13g2_a21oi_1``
     - 1
     - 18
     - 163.3
   * - ``sg13g2_o21ai_1``
     - 1
     - 18
     - 163.3
   * - ``sg13g2_mux2_1``
     - 1
     - 18
     - 326.6
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop)
     - 1
     - 18
     - 1,143.1
   * - ``sg13g2_tielo``
     - 4
     - 72
     - 522.5
   * - ``sg13g2_tiehi``
     - 1
     - 18
     - 130.6
   * - total
     - 19
     - 342
     - 3,919.1

The 234 gates and 18 flip-flops cover a change of about a hundred cells,
with room for the spares that lie too far from the logic they would join.
The spares count in the standard-cell area, which the release 2.0 goal holds
at release 1.1's 522,778 um2, so the set is kept under 1% of the cell area. They must pass every check of the sign-off and of the project like any
other cell.

Eight groups are spread along the strip, one in the middle of each eighth of
the core width, halfway between the macros south and north of that point.
Ten more sit at the units that a later change is most likely to touch. The
register map (configuration and APB slave) took release 1.1's change, and
trigger matching and the packet builder hold the trigger and packet format
logic.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Place
   * - strip columns 0 to 7
     - 1 each
     - middle of the column, middle of the logic band
   * - ``u_cfg``
     - 2
     - median place of the unit's named cells
   * - ``u_apb``
     - 2
     - as above
   * - ``u_trig``
     - 3
     - as above
   * - ``u_builder``
     - 3
     - as above

The groups of one unit stand 30 um apart along the strip. A unit's region is
the circle of 80 um round its centre, and a spare belongs to the nearest such
centre. The legalizer spreads each group into the free sites next to its
place.

Every input of a gate is tied low, at most eight inputs to one
``sg13g2_tielo``, since the kit's fanout limit of eight binds tie cells too.
Outputs are left unconnected. The gates and their tie cells are marked
``dont_touch``, so that timing repair neither removes them as unloaded logic
nor resizes them. A change takes a spare by moving its input pins from the
tie net to the wanted nets and connecting its output, in the metal layers
only.

A spare flip-flop has its data input tied low and its reset (``RESET_B``)
tied high by an ``sg13g2_tiehi`` of its own, so it is never reset until a
change connects that pin to a reset net. Its clock pin is connected to the
root of a tree before clock tree synthesis: the core tree for the column
groups and the groups of ``u_cfg``, ``u_trig`` and ``u_builder``, and the
pclk tree for those of ``u_apb``, which is the tree of most of the unit's own
flip-flops. The tree builder then gives it a leaf like any register. A flop
with its clock tied would be an unclocked register to the flow's
``check_setup`` and to the sign-off's ``constrained`` check, and a change
that used it would have to hang a new clock wire on a built leaf, unbalanced
and without a tree behind it. On the tree the spare stays timed, its leaf is
balanced already, and a change reconnects only data, output and reset. The
price is its share of clock power, estimated at about 7.5 uW for each of the
16 on clk_core (5.2 uW at its clock pin and 2.34 uW of leaf buffer) and
0.9 uW for each of the two on pclk, or about 0.12 mW for the 18 (not
measured).

The spare flip-flops are in the scan chains. The scan stage stitches them
with the other scan flops by position, so every flip-flop stays a scan flop
in a chain, the shift simulation shifts through them, and a flop that a
change takes into use has been tested with the rest. No chain ends on a
spare, since the scan stage puts a flop reset from a port last. The flops
are not ``dont_touch``: the tree builder and the scan stage must connect
their clock and scan pins, and a ``dont_touch`` flop stops the tree builder
(ODB-0370). With their data constant and only the chain on their output,
repair has no reason to resize them.

``make check-floorplan`` counts the spares by kind in every strip column
and unit region against these settings, and fails when a region holds fewer
than planned or a gate lacks ``dont_touch``. A spare is free when every
input is tied and it drives nothing but the scan chain, and used when a
change has taken it. The check counts the used and free spares of each
region, lists the used ones with what they drive, and fails on a spare with
an open input, a used spare that drives nothing and a spare that drives
logic with every input tied.

Release 2.1 change
------------------

Release 2.1 mends the APB slave so that a write which the core has answered
without error completes without ``pslverr`` when a core reset falls while the
access waits for ``penable``. The outcome of every timing of the reset
against an access is in the interface description (APB). The change is made
in the metal layers of release 2.0's routed database, with its spare cells.

In release 2.0 the core's answer (``ack_toggle``, ``ack_err``, ``ack_rdata``)
is cleared by the core reset, and the slave samples it only when ``penable``
is high. The slave now keeps one flag, ``write_taken``, set in ``APB_WAIT``
when the answer of a write without error is in, and cleared in every other
state and by the APB reset. While it is set the slave treats the access as
answered and the core as ready, and ``pslverr`` is 0. A read keeps no flag,
since a read that ends with ``pslverr`` has had no effect, and its data would
need 32 flip-flops. The answer that the reset clears before the slave has
received it cannot be kept on the APB side, which leaves the window of about
2.5 ``pclk`` cycles given in the interface description.

.. code-block:: text

   write_taken' = (state == APB_WAIT) && (write_taken || (req_toggle == ack_synced && req_write && !ack_err))
   ack_seen     = write_taken ? req_toggle : ack_synced
   core_ready   = core_synced || write_taken
   pslverr'     = (release 2.0's pslverr next state) && !write_taken

The RTL change is ``eco/rtl.patch``. In the netlist the slave's next-state
logic is left as it is, and the first three signals are put between it and
the registers that feed it. The last one is put in front of the ``pslverr``
register, which is equal to gating ``ack_err`` because the flag is 0 outside
``APB_WAIT`` and ``APB_DONE`` and every branch that sets ``pslverr`` with the
flag high is the answered one. The stage ``flow/eco2.tcl`` finds each net
from the slave's registers, not from gate names, and lifts the spares'
``dont_touch`` mark only while it moves their pins. The new next state of the
flag reads ``req_write``, the inverted answer flag at the output of its
register in ``u_cfg`` (``ack_err`` itself runs on Metal4 and Metal5), the
slave's own ``outstanding`` signal and the inverted wait state.

.. list-table:: Spare cells of group ``spare_u_apb_0`` (used 9 of 14)
   :header-rows: 1
   :widths: 20 18 62

   * - Spare
     - Cell
     - Function
   * - ``spare_u_apb_0_13``
     - ``sg13g2_sdfrbpq_1``
     - ``write_taken``; its reset joins the slave's reset net, its clock and scan pins stay
   * - ``spare_u_apb_0_12``
     - ``sg13g2_mux2_1``
     - ``ack_seen``, into the comparison with ``req_toggle``
   * - ``spare_u_apb_0_8``
     - ``sg13g2_or2_1``
     - ``core_ready``, into the three gates that read it
   * - ``spare_u_apb_0_0``
     - ``sg13g2_inv_1``
     - ``!write_taken``
   * - ``spare_u_apb_0_7``
     - ``sg13g2_and2_1``
     - ``pslverr`` next state, in front of its register
   * - ``spare_u_apb_0_3``
     - ``sg13g2_nand2_1``
     - ``!(req_write && !ack_err)``
   * - ``spare_u_apb_0_5``
     - ``sg13g2_nor2_1``
     - answered write: ``req_write && !ack_err && !outstanding``
   * - ``spare_u_apb_0_6``
     - ``sg13g2_nor2_1``
     - ``!(answered write || write_taken)``
   * - ``spare_u_apb_0_10``
     - ``sg13g2_a21oi_1``
     - ``write_taken`` next state, with both AND inputs on one net so that it is a NOR with the inverted wait state

No cell is added, removed, moved or resized. The spare flip-flop sits on the
pclk tree, so the tree keeps its cells and sinks, and its scan hop stays.

The change has 23 nets to route: the eight that it creates, the eight that
gain a pin (``req_toggle``, ``ack_seen``, ``req_write``, the slave's reset
net, the inverted answer flag, ``outstanding``, the inverted wait state and
the spare flop's output), the two whose loads move to a new cell
(``core_ready`` and the ``pslverr`` next state) and the five tie nets of the
group that lose pins, one of them the flop's ``tiehi`` net, which is left
with its driver alone. All of
them lie on Metal1 to Metal3 in release 2.0. They are routed on Metal2 and
Metal3 only, in a scratch design read from the edited DEF in which every
other net is a special net with its shapes as special wires, because the
detailed router otherwise moves neighbours. The routed wires are copied back
into the edited database, so the masks from Via3 up (Via3, Metal4, Via4,
Metal5, TopVia1, TopMetal1) and the base layers stay as release 2.0 drew
them, and Metal1, Via1, Metal2, Via2 and Metal3 change. The sign-off's
``[frozen]`` table of the release 2.1 configuration holds those six masks.

The paths through the new cells are in the pclk domain (50 ns), apart from
the inverted answer flag, which crosses from clk_core as the slave's other
reads of ``ack_err`` do, under the 8 ns maximum delay between the two clocks
and qualified by the synchronized acknowledge. The change adds paths to the
spare flop's data and reset pins and lengthens those into ``pslverr``, the
state and ``req_toggle``. ``make eco2-endpoints`` reports slack at these
pins. A hold miss would be mended with a spare buffer of the group
(``spare_u_apb_0_2``) or a wire, since no hold cell may be added.

For a master that keeps the APB3 order the answer is taken at edge 4, in the
cycle in which the flag would first be set, so release 2.1 behaves as
release 2.0. The change acts only on an access whose ``penable`` comes late,
which the interface allows.

ICECAP-L1B6
-----------

ICECAP-L1B6 is the six-bank derivative for the outer modules, which see
fewer clusters per crossing. It is release 2.1's design at ``NBANKS`` = 6.
Six 512x32 banks form a ring of 3,072 entries, at most six clusters are
stored per crossing (a crossing with more is truncated and flagged), and the
two read slots of a crossing pull up to 12 clusters. The table, the FIFO and
every port, register, clock, mode, packet format and port budget are those of
the eight-bank block, and so are the two reset windows of release 2.1. The
wrapped arithmetic at six banks and the ring budget are given under "Six
banks".

The derivative is built from the same sources as releases 2.0 and 2.1.
``make l1b6-sources`` copies rtl/, tb/ and design.json to build/l1b6/src and
applies eco/rtl.patch and eco/tb.patch (release 2.1's change), then
l1b6/rtl.patch and l1b6/tb.patch, which set six banks and name the top module
``icecap_l1b6``. ``make PRODUCT=l1b6`` runs the flow on that copy in
build/l1b6/flow, with the settings in flow/settings/ followed stage by stage
by those in flow/settings/l1b6/. The hand-off views carry the cell name
``icecap_l1b6``, so both blocks can stand in one library.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of the derivative (run ``l1b6_first_synthesis``) gives
14,139 cells and 267,943 um2 of cell area, against about 273,700 um2
estimated from release 2.0 (304,500 um2 less two bank slices and a quarter of
the write steering and read gather). Release 2.0 placed and routed 1.72
cells for each synthesized one, which gives about 24,300 for the derivative
against the 25,500 planned. The release build placed and routed 24,455
(run ``release_3_0``), so the planned size stands.

With the six banks, the table and the FIFO (619,896 um2), 52% starting
utilization needs 1,707,383 um2 of core. A 6:1 die on the row grid (3.78 um
rows, 0.48 um sites, margins of 10.08 um and 11.34 um as in the eight-bank
block) is closest with 139 rows of 6,770 sites: a core of 3,249.6 x 525.42 um
and a die of 3,269.76 x 548.10 um (1,792,155 um2, aspect 5.97). The outline
is frozen there.

The derivative keeps the eight-bank block's limits for clocks, uncertainty,
port budgets, IR drop, layers and the testbench's figures. Its own are a
die of at most 1,850,000 um2, at most 485,000 um2 of standard cells (release
2.0's 522,763 um2 less the two slices' share, plus 3%), at most 20.5 mW on
the workload run in func_640 at the typical corner (release 2.0's 22.52 mW
less about 2.8 mW for two slices and a quarter of the write steering and read
gather), and a netlist of at most 51,000 cells.

Floorplan
~~~~~~~~~

The banks form one row along the south core edge in index order, flipped so
that their pins face north, with 10 um gaps and the 40 um ``xtag`` channel
between banks 2 and 3 at the hub. The row is 2,579.8 um long (6 x 416.64 um,
four gaps and the channel) and is centred on the hub in the middle of the
strip, which leaves 335 um of the south edge free at each end. The FIFO fills
the north-east corner with its pins facing south, and the pins lie on the
same edges and in the same order as in the eight-bank block.

The band between the bank row (top at 202.7 um) and a table on the north edge
at the hub (bottom at 345.4 um) would be 142.7 um deep, against 196 um in the
eight-bank block, with 122.7 um of it in rows once the 10 um halos are cut.
ring_writer and read_gather sit at the hub, where the six bank lanes meet, so
write steering and read gather span at most 1.29 mm each way. Both places
for the table were placed and globally routed (runs ``l1b6_table_hub`` and
``l1b6_table_fifo``, runs/release_3_0.rst). Neither overflowed and the worst
paths were the bank reads in both, so the table sits on the north edge 20 um
west of the FIFO, with its pins facing south. That gives the hub units the
whole 324 um band above the bank row and 3.6% less wire, and the table's
reads move about 0.8 mm east, next to trigger_match and packet_builder. The
cluster pins are centred on the hub, with intake below them.

The grid, clock trees, scan and spare cells are those of release 2.0 on the
shorter strip: TopMetal1 strap pairs about 75 um apart, Metal5 straps over
the band and across the SRAM supply pins, the clock tree builder's tree with
``sg13g2_buf_8`` leaves, the legs stage balancing the gated branches and the
``scan_clk`` legs, and eight chains with lockup latches stitched by
placement. Spare groups stand in eight columns of the strip, as in the
eight-bank block, since seven would put the middle column's group over the
``xtag`` channel. A column with no macro to its south or north takes the
core's edge as the edge of its band. The chip's TopMetal2 straps are taken to
cross the block at 100, 300 and 500 um, as for the eight-bank block.

Three settings differ from the eight-bank block's, each for a failure of the
derivative's first builds. The tree stage buffers wires longer than 500 um
before the legs stage, because the repair stage buffered the 1.6 mm leg from
``scan_clk`` to the core test mux after the legs were balanced and left
0.728 ns of skew in scan_shift. In shift the ``ro_clk`` pin is held against the core registers'
mean arrival, and the readout tree reached the pin only 12 ps after it at
fast, under the 50 ps of hold uncertainty, so its leg aims the tree 0.25 ns
later at slow. Synthesis keeps the ahead
pointers of ring_writer unmerged, since
one bit of the pointer one pair ahead equals one of the pointer two pairs
ahead at six banks, and the merged register could not be paired with the
RTL by the sign-off's proof.

ICECAP-L1B-132
--------------

ICECAP-L1B-132 is the eight-bank block closed with clk_core at 7.56 ns
(132.28 MHz), 10% above the chip's 8.316 ns. It replaces release 2.1 on the
chip without change at the ports: the function is release 2.1's cycle for
cycle, and the outline, pins, pin order, macros and their places are release
2.0's. The readout clocks, ``pclk``, ``scan_clk``, every uncertainty and every
port budget keep their values in ns, so the logic behind each port has 0.756
ns less than in release 2.1. Crossings and the asynchronous inputs are
bounded at 7.5 ns.

The grade is built from release 2.1's sources. ``make l1b_132-sources``
copies rtl/, tb/ and design.json to build/l1b_132/src, applies eco/rtl.patch,
eco/tb.patch and l1b_132/rtl.patch, and sets clk_core to 7.56 ns in the
copy's design.json, so the testbench runs at the grade's period. ``make
PRODUCT=l1b_132`` runs the flow in build/l1b_132/flow with the mode files in
constraints/icecap_l1b_132/, which set the period and the crossing bound and
then read the release's own mode files. The views keep the cell name
``icecap_l1b``.

Period
~~~~~~

Every path loses 0.756 ns. Release 2.0's routed database read at 7.56 ns
(run ``release_4_0_work_list``) has 204 endpoints under 0.9 ns of slack at
8.316 ns, and 35 of them miss at 7.56 ns. They fall in three classes: the
bank reads (192 endpoints, 33 misses, worst -0.055 ns), the queue-head select
(4 endpoints, 2 misses, worst -0.197 ns) and the table read (3 endpoints,
worst +0.111 ns). No port path, crossing or shift path is under 0.9 ns.

The bank read sets the period. The SRAM's clock to output at slow with the
late derate is about 6.8 ns for a light load, so with 0.25 ns of uncertainty
about 0.5 ns is left for the capture register's setup and the clock skew
between SRAM and capture register. A grade much beyond 10% would need a
two-cycle bank read, which the slot schedule does not allow, because the two
read slots of a crossing fall in consecutive cycles.

Queue-head select
~~~~~~~~~~~~~~~~~

In release 2.1 the head of the trigger queue is loaded from
``storage[read_pointer + release_head]``, and ``release_head`` comes from
``slot_r1``, ``pending`` and ``empty_sent`` through a decoded 16-way select
and its buffer tree. On release 2.0's routed database this path has +0.559
ns at 8.316 ns and -0.197 ns at 7.56 ns, and its hold cells on the shared
mux nodes cannot be traded for setup.

The grade loads the head from ``storage[select_pointer]``. The register
``select_pointer`` is loaded with ``next_read_pointer + release_next``, where
``release_next`` is the release of the next cycle: packet_builder forms it
from what ``empty_sent`` loads (``start`` with no words) and read_gather's
``issue_next``, which is what ``issued`` will be once ``pending`` and
``slot_r1`` have taken their next values. ``select_pointer`` therefore equals
``next_read_pointer`` in every cycle, and an assertion in trigger_match
states it. No port changes its cycle behaviour. The change costs four
flip-flops and a few gates, and the 16-way select starts from flip-flops.

Clock tree
~~~~~~~~~~

Each bank's capture registers (``stored_word``) take ``A_DOUT`` at the
SRAM's pins with no repeater in front. They are clocked behind the bank's
own gate (``u_dout_gate``), so they cannot share the SRAM's leaf, which must
run while the gate is closed. On release 2.0's routed database the read
slack at 7.56 ns followed the lag of the capture registers behind their SRAM
within 0.04 ns for every bank (the register's setup is about 0.30 ns at
slow, which leaves about 0.25 ns for the lag to decide). The legs stage
therefore delays each bank's gate until its capture registers arrive at
least 0.05 ns after their SRAM at slow with placement parasitics
(``capture_lag``), but never past the latest free register of the core
tree. Routing adds to the lag: aimed at 0.2 ns, it came out 0.21 to 0.57 ns
on the routed database (run ``g132_route_b``), where bank 6's capture
registers became the latest sinks and the core tree spread over 0.689 ns.

With the SRAMs on their nearest leaves this lag put the capture registers at
the late end of the core tree and widened it to 0.84 ns in shift (run
``g132_tree_a``). The tree stage therefore joins each bank SRAM and the
table's SRAM to the branch one buffer above the nearest leaf that has room
(``advanced_srams``). This advances the SRAM by one buffer delay, a, which
is about 0.15 to 0.2 ns at slow and half that at fast. The table's capture
registers (``read_word``) are free registers, so for the table the advance
alone makes the lag. The SRAMs' address, data and enable inputs lose a of
setup, and none of them has less than 2 ns at 7.56 ns on release 2.0's
routed database.

The conditions on an advanced SRAM are these:

* its clock arrives no earlier than the domain's latest sink less 0.6 ns,
  in func_640, func_320 and scan_shift at slow and fast,
* the domain's skew, counted over every sink with the SRAMs among them,
  stays at most 0.6 ns, and insertion at most 3.0 ns, and
* its capture registers arrive at least a after it at slow, where the read
  is decided.

At fast the gates' delay cells give less than the tree's buffers, so the
capture registers lag by less than a, and a read there has more than 4 ns
of setup slack. ``make clock-skew`` prints, for each SRAM in each mode and
corner, its arrival and its margin above the domain's latest sink less 0.6
ns, its capture registers' earliest and latest arrival, the lag and, in the
functional modes, the read's setup slack. The skew and insertion limits are
judged on the routed database.

Delaying a gate also delays what its registers launch, and the capture
registers launch the ECC decode and the tag check toward read_gather. No
path launched by ``stored_word`` has less than 2 ns of slack at 7.56 ns on
release 2.0's routed database, so the lag costs them nothing that matters.
A gate's enable loses the same time in hold, which the repair stages mend.

In shift the ``ro_clk`` pin is held against the core registers' mean
arrival, so the legs stage aims the readout tree 0.1 ns later at slow
(``readout_lag``), which keeps the pin's hold at fast clear of the
extraction's spread.

Scan
~~~~

The grade keeps release 2.0's eight chains, stitched by placement, with
their lockup latches. The flops' scan enable is ``scan_en`` gated by
``scan_mode`` (``scan_enable_gate``), the condition under which the test
muxes select ``scan_clk``, as in releases 2.2 and 3.1. With ``scan_en``
alone, which the testbench raises to show that ``ro_clk`` does not follow
``scan_clk``, every chain would shift on its functional clock, and in the
chain orders of releases 2.2, 3.1 and 4.0 the APB slave's reset
synchronizer shifted a 1 into ``prdata`` outside an access. Releases 2.0,
2.1 and 3.0 take the enable straight from ``scan_en``.

Testbench at 7.56 ns
~~~~~~~~~~~~~~~~~~~~

The testbench runs at the grade's period. Its model takes the write edge of
an APB access met by a core reset as the fourth clk_core edge after edge 1,
counted from the clock, and run ``ring_full`` starts the link early enough
for one packet per marked trigger and three more to leave before the first
marked trigger, timed at the link rate. Every interval of the interface
description that is given in clk_core cycles holds for the grade in cycles.
The figures in ns that the interface description gives for these windows
hold at 8.316 ns only.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline is release 2.0's, 3,603.4 x 601.0 um, with its core of 7,465
sites by 153 rows, its grid, spare cells and scan plan. Synthesis keeps
release 2.0's settings, and the floorplan check holds the starting
utilization within half a point of 52%. Release 2.0 started at 52.3%, which leaves
about 4,100 um2 of synthesized area for the grade's change, since the
utilization counts the standard cells and the macros against the core. The
grade's synthesis (four scan-less flip-flops and a few gates added, and the
select's decode now fed from flip-flops) places 28 um2 more and starts
at 52.3% as well. Sizing for speed is left to the repair stages after
placement.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - ring
     - ``m x (L + W) <= 4,094``
     - 4,096 entries less one free pair; at ``m = 8`` and ``L = 500``, ``W <= 11``
   * - table
     - 512 entries
     - latency at most 500 plus a write delay of under 4 crossings
   * - trigger to first FIFO word
     - at most 12 core cycles
     - the chip's trigger-to-readout budget; see the slot schedule for the cycles used
   * - link
     - 37 bytes for an 8-cluster packet
     - start of packet, 4 header bytes and 4 bytes a cluster; 320 Mb/s carries 40.08 Mbyte/s, so 1.083 MHz of 8-cluster triggers, against the 38 bytes that 1 MHz allows with one idle between packets
   * - SRAM read slack
     - about 1 ns
     - 8.316 ns less the slow access of 6.38 to 6.55 ns with 5% derate (6.88 ns), 0.25 ns uncertainty and the capture register's setup, so ``DOUT`` is registered next to the pins with no logic in front
   * - port budgets
     - cluster bus 3.3 ns, fast commands 4.5 ns, ``xtag`` and ``fc_phase`` 3.3 ns, APB 22.5 ns, output word 6.2 ns (func_640) and 12.5 ns (func_320)
     - counted from the mean clock arrival at the registers
   * - narrowest ``ro_clk`` phase
     - 6.2375 ns
     - one phase of clk_rd640, 37.5 ps above the 6.2 ns limit

Power
-----

Power is judged by the sign-off ``power`` check at the typical corner in
func_640, with the activity of the workload run of the testbench. Releases
1.0 and 1.1 draw 32.1 mW (runs ``release_1_0`` and ``release_1_1``). Release
2.0 must draw at most 27.3 mW, with no more standard-cell area than release
1.1 (522,778 um2) and with spare cells placed.

This section is the plan made before the changes. Its figures are those of
the baseline of release 2.0 (run ``r2_baseline``), which is commit 679c029,
the RTL of release 1.1 folded into the sources and built through the flow of
release 1.0, with the sign-off's placement, power, slack and clocks checks
run on it. The baseline draws 32.64 mW with 514,767 um2 of standard cells,
and has +0.556 ns of setup slack at slow and +0.066 ns of hold slack at fast.
The tables come from ``make power-breakdown`` on its power table, activity
and final netlist.

A register's internal power is counted at its clock pin, and its output
switching with the logic. Clock buffers are the cells that drive clock nets,
traced from the clock ports and the clock gates' outputs through buffers,
inverters and clock muxes.

.. list-table:: Power by kind (run ``r2_baseline``)
   :header-rows: 1

   * - Kind
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - clock buffers and wires
     - 1,299
     - 7.267
     - 4.593
     - 11.861
   * - register clock pins, ungated
     - 1,852
     - 8.218
     - 0
     - 8.218
   * - register clock pins, gated
     - 1,972
     - 2.135
     - 0
     - 2.135
   * - clock gates
     - 30
     - 0.087
     - 0.011
     - 0.098
   * - hold cells
     - 1,525
     - 0.511
     - 0.193
     - 0.705
   * - macros
     - 10
     - 6.068
     - 0.003
     - 6.073
   * - logic, with register outputs
     - 21,230
     - 0.912
     - 2.630
     - 3.548
   * - total
     - 27,918
     - 25.198
     - 7.430
     - 32.637

Leakage, 0.010 mW in all, is in the totals. Fill and antenna cells draw
nothing and are left out. Of the clock buffers, the clk_core tree ahead of
the gates draws 9.47 mW in 341 cells and the 801 cells behind the gates draw
1.50 mW. The readout, pclk and scan_clk trees draw 0.89 mW together. The
tree builder chose ``sg13g2_buf_16`` for 1,072 of the clock cells, which draw
11.60 mW.

.. list-table:: Power by unit in mW (run ``r2_baseline``); a flow-inserted cell is shared out by the registers that it reaches
   :header-rows: 1

   * - Unit
     - Clock buffers
     - Register clock pins
     - Hold cells
     - Macros
     - Logic
     - Total
   * - u_intake
     - 0.76
     - 1.49
     - 0.24
     - 0
     - 1.23
     - 3.73
   * - u_writer
     - 0.43
     - 1.05
     - 0.02
     - 0
     - 0.60
     - 2.10
   * - g_slice[0] to g_slice[7]
     - 3.44
     - 3.23
     - 0.37
     - 4.98
     - 1.21
     - 13.28
   * - u_table
     - 0.24
     - 0.23
     - 0.02
     - 1.01
     - 0.06
     - 1.56
   * - u_trig
     - 1.43
     - 1.26
     - 0.02
     - 0
     - 0.22
     - 2.95
   * - u_gather, u_builder
     - 0.87
     - 0.73
     - 0.01
     - 0
     - 0.08
     - 1.69
   * - u_fifo, u_tx, u_switch
     - 0.95
     - 0.55
     - 0.01
     - 0.09
     - 0.05
     - 1.65
   * - u_cfg, u_apb, u_seq
     - 1.74
     - 1.76
     - 0
     - 0
     - 0.02
     - 3.52
   * - top level
     - 2.02
     - 0.05
     - 0.02
     - 0
     - 0.07
     - 2.16

The clock gates' own 0.10 mW is counted in the unit totals only. An ungated
register on clk_core costs 5.2 uW at its clock pin even when its data never
changes (``u_cfg.ecc_test_mask``, 32 registers, 0.167 mW), and a register
behind a gate that rarely opens costs 0.35 uW (a trigger queue entry, 63
registers, 0.02 mW). The main register groups are:

.. list-table:: Register groups (run ``r2_baseline``); activity is the mean toggles of Q per core cycle
   :header-rows: 1

   * - Group
     - Registers
     - Power (mW)
     - Load enable in the RTL
     - Activity
     - Clock gate
   * - ``u_intake.lane_data``
     - 120
     - 1.20
     - none (every cycle)
     - 0.50
     - none
   * - ``u_intake.lane_valid``, ``overflow``
     - 9
     - 0.09
     - none (every cycle)
     - 0.50
     - none
   * - ``g_slice[*].stored_word``
     - 256
     - 1.05
     - none (every cycle)
     - 0.004
     - none
   * - ``u_writer.bank_word``
     - 256
     - 0.67
     - write slot
     - 0.13
     - ``u_hub_gate``
   * - ``g_slice[*].memory_din``
     - 256
     - 0.66
     - ``write``
     - 0.13
     - ``u_din_gate``
   * - ``u_intake.clusters``
     - 120
     - 0.55
     - ``crossing``
     - 0.16
     - ``u_capture_gate``
   * - ``g_slice[*].cluster``, flags
     - 144
     - 0.61
     - ``word_valid``
     - 0.003
     - none
   * - ``g_slice[*].memory_address``
     - 72
     - 0.45
     - none (write row, else read row)
     - 0.32
     - none
   * - ``u_table.memory_address``
     - 9
     - 0.06
     - none (write row, else read row)
     - 0.36
     - none
   * - ``g_slice[*].expected_tag``
     - 88
     - 0.35
     - ``read``
     - 0.004
     - none
   * - ``u_cfg.u_status`` counters
     - 120
     - 0.62
     - counted event
     - 0
     - none
   * - ``u_cfg`` command, reply, ECC test mask
     - 102
     - 0.53
     - APB command, its reply, mask write
     - under 0.001
     - none
   * - ``u_cfg``, the rest (configuration copies, voted outputs, handshake)
     - 76
     - 0.40
     - none (vote every cycle), or the handshake
     - under 0.001
     - none
   * - ``u_trig``, 27 groups outside the queue
     - 202
     - 0.95
     - trigger, queue head
     - 0.026
     - none
   * - ``u_trig.g_entry[*].entry``
     - 1,008
     - 0.33
     - queue write
     - 0.0001
     - one gate per entry

Changes
~~~~~~~

The estimates were made on the power table of release 1.1 (32.12 mW, run
``release_1_1``) before the baseline had run. The baseline repeats that table
within 0.6 mW in every kind, so the estimates are counted against it. They
are taken in the order given, so that they add, and each one counts the
clock buffers as they would be after the ones before it. Clock switching
power is C V\ :sup:`2` f at 1.2 V and 120.24 MHz, so 1 pF of clock net costs
0.173 mW. Internal energy per edge at typical, from the kit's Liberty, is
0.078 pJ for ``sg13g2_buf_16``, 0.039 pJ for ``sg13g2_buf_8`` and 0.019 pJ
for ``sg13g2_buf_4``. After change a, an ungated leaf costs about 2.34 uW for
each register that it clocks.

.. list-table:: Proposed changes against the baseline (32.64 mW, run ``r2_baseline``)
   :header-rows: 1
   :widths: 16 7 31 14 18 14

   * - Change
     - Saving (mW)
     - Derivation
     - Area
     - Timing
     - Test
   * - a. ``sg13g2_buf_8`` in place of the builder's ``sg13g2_buf_16`` for
       the clock leaves and the stages above them
     - 3.5
     - in release 1.1's tree, leaf internal power (4.35 mW) and upper-stage
       internal power (1.66 mW) fall by half, 2.18 and 0.83 mW, and 8.2 pF
       of buffer inputs leave the tree nets, 0.52 mW, most of it on the
       ungated tree
     - about 22 um2 freed for each buffer (45.4 against 23.6 um2)
     - at slow the leaf delay varies by 36 ps over leaf loads of 10 to
       70 fF, against 18 ps with ``sg13g2_buf_16``, so skew and insertion
       are measured after the tree and on the routed database before power
       is judged; ``sg13g2_buf_4`` (77 ps) only on leaves where a routed run
       keeps skew within 0.6 ns at slow and fast
     - scan_clk drives the same leaves, so skew in scan_shift is measured
       with the rest
   * - b. clock gates on the slice read registers (488), the configuration
       and status registers (270), the quiet groups of ``u_trig`` (152) and
       of ``u_gather``, ``u_builder`` and ``u_writer`` (195)
     - 7.0
     - per group, its clock-pin power less 0.35 uW per register, plus
       2.34 uW per register of leaf buffer, less about 5 uW per gate; 2.9,
       1.9, 1.0 and 1.2 mW. ``expected_tag`` is gated on ``read``, its load
       condition. The 16 voted outputs, the ``req_toggle`` and reset
       synchronizers, the settle flags, ``command_valid``, ``ack_toggle``,
       ``ack_err`` and the three ``ECC_TEST_CLUSTER`` bits (28 of the 298)
       stay on the free clock, because a gate opened by a write or by copies
       that differ would keep an upset voted output until the next write,
       and a gated synchronizer would miss ``req_toggle``
     - about 40 gates of 30.8 um2, while the load multiplexers (18.1 um2) of
       enabled registers go
     - an enable path loses the gate's early clock (about 0.4 ns) against
       +0.556 ns of setup slack at slow, so enables are taken from registers
     - the test enable is ``scan_en``, as on the present gates, and the
       gated registers stay in the chains
   * - c. hold cells of scan hops (442 of the shift session and 23 of the
       functional session) removed by keeping each hop within one leaf
     - not counted
     - the scan stage orders the chains before the tree is built, so no hop
       is kept within a leaf. With at most eight registers a leaf, the 3,838
       scan flip-flops with spares (run ``spare_cells``) need at least 480
       leaves, and the eight chains cross between leaves at least 472 times
       in any order. A reorder after the tree, with each hop between leaves
       running from a later leaf to an earlier one, can remove some, and its
       count is taken from a run
     - 16.3 um2 for each cell removed
     - none
     - the chain order changes, so the shift simulation must pass again
   * - d. SRAM enables
     - 0
     - ``A_MEN`` is already high only in a slot with an access (duty 0.333
       in each bank, whose write slot stores a cluster in every crossing of
       the workload, and 0.665 in the table), and the macros' Liberty gives
       clock energy only under ``A_MEN``
     - none
     - none
     - none
   * - e. lane registers, with ``lane_valid`` and ``overflow``, loaded only
       with ``clu_strobe``, and the slice address and data registers and
       the table's data register only for an access
     - 2.2
     - lane registers: two thirds of their 0.93 mW clock and 0.27 mW output
       power, of the 1.14 mW compaction logic behind them and of their leaf
       buffers, 1.7 mW in all, which needs ``lane_valid`` and ``overflow``
       quiet between strobes too; address and data registers of the slices
       and the table's data register, 0.5 mW (the table address loads in
       two cycles of three and keeps the free clock)
     - a few gates
     - ``clu_strobe`` comes from a port with 3.3 ns of input delay and
       reaches the gate about 0.4 ns early, which leaves about 4.4 ns less
       the gate's setup
     - the lane registers keep the values of the strobe cycle, and
       ``lane_valid`` and ``overflow`` keep their asynchronous reset, so the
       intake behaves as before
   * - total
     - 12.7
     - 32.64 less 12.7 gives about 19.9 mW; 27.3 mW needs 5.3 mW
     -
     -
     -

Changes a, b for the slices and the configuration, and e are planned
(10.5 mW, about 22.1 mW), with the rest of b (2.2 mW) kept in hand. The
estimates rest on the typical-corner activity of one workload run and on the
sign-off's own weighting of the macro states, so every figure is measured
again after each change.

.. list-table:: Hold cells by what their output reaches (``make delay-cells`` on the final database of run ``r2_baseline``)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - SRAM pins
     - 502
     - 8,197.5
   * - ports
     - 259
     - 4,229.4
   * - scan hops, shift session
     - 442
     - 7,217.7
   * - scan hops, functional session
     - 23
     - 375.6
   * - other functional paths
     - 159
     - 2,596.4
   * - shared by two or more classes
     - 140
     - 2,286.2
   * - total (``sg13g2_dlygate4sd3_1``, 0.705 mW)
     - 1,525
     - 24,902.6

The SRAM pins need their hold cells for the macros' hold time. Port budgets
count from the mean clock arrival at the registers, so insertion cancels,
and a port path needs hold cells where its register is clocked later than
the mean, by up to half of the domain's spread (0.230 ns at fast in run
``signoff_release``), to which the register's hold time and 0.05 ns of
uncertainty add. Both classes move only with skew or port budgets, and most
of the scan class stays (change c).

As built, release 2.0 draws 22.52 mW in 522,763 um2 of standard cells (run
``release_2_0``). It took changes a, b and e with the review's corrections,
and two changes that the runs called for: the gated branches of the core
tree are delayed at their gates (see the clk_core tree under Size), and the
routed ECO repairs setup
below 0.45 ns and buffers delay cells whose wires break a slew limit.

RTL freeze
----------

The RTL is frozen at commit 7dd45a4, after the first whole sign-off run. From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

Release 1.1 added ``ECC_TEST_CLUSTER`` as an ECO on the routed database of
release 1.0, with its RTL change kept as a patch applied to a copy of the
sources. Release 2.0 folds that patch into the RTL and is built from the
sources through the whole flow. Its RTL changes are the clock gates of the
Power section, each with its reason from the power table of the baseline or
of release 1.1.

