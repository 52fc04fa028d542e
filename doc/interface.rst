ICECAP-L1B interface
====================

This is the behaviour of ``icecap_l1b`` and of its six-bank derivative
``icecap_l1b6`` as seen at their ports and registers, which are the same.
Timing budgets and the floorplans are in the specification. ``NBANKS`` is
the number of ring banks (8 in ``icecap_l1b``, 6 in ``icecap_l1b6``) and
also the largest number of clusters stored per crossing.

Ports
-----

Every input is registered in the domain of the clock named for it, and every
output comes straight from a register of that domain, except ``ro_clk``,
which is the readout clock itself.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 8 58

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     -
     - north
     - core clock, 120.24 MHz, three cycles per crossing
   * - ``rst_core_n``
     - in
     -
     - north
     - core reset, active low, asynchronous assertion
   * - ``clu_data[119:0]``
     - in
     - clk_core
     - north
     - eight cluster lanes, lane *i* in bits ``15*i+14 : 15*i``
   * - ``clu_valid[7:0]``
     - in
     - clk_core
     - north
     - lane *i* carries a cluster
   * - ``clu_ovf``
     - in
     - clk_core
     - north
     - the periphery had more clusters than lanes for this crossing
   * - ``clu_strobe``
     - in
     - clk_core
     - north
     - marks the one cycle in three that carries a crossing
   * - ``xtag[8:0]``
     - out
     - clk_core
     - south
     - low nine bits of the crossing number of the latest crossing
   * - ``fc_l1a``
     - in
     - clk_core
     - east
     - L1 accept
   * - ``fc_bcr``
     - in
     - clk_core
     - east
     - bunch counter reset
   * - ``fc_ecr``
     - in
     - clk_core
     - east
     - event counter reset
   * - ``fc_phase``
     - out
     - clk_core
     - east
     - high in the cycle in which fast commands are sampled
   * - ``clk_rd640``
     - in
     -
     - east
     - readout clock for 640 Mb/s, 80.16 MHz
   * - ``clk_rd320``
     - in
     -
     - east
     - readout clock for 320 Mb/s, 40.08 MHz, in phase with ``clk_rd640``
   * - ``rst_rd_n``
     - in
     -
     - east
     - readout reset, active low, asynchronous assertion
   * - ``ro_clk``
     - out
     - readout
     - east
     - forwarded readout clock, 80.16 or 40.08 MHz
   * - ``ro_data[7:0]``
     - out
     - readout
     - east
     - one byte per ``ro_clk`` cycle
   * - ``ro_k``
     - out
     - readout
     - east
     - ``ro_data`` is a control character
   * - ``pclk``
     - in
     -
     - west
     - APB clock, 20 MHz
   * - ``presetn``
     - in
     -
     - west
     - APB reset, active low, asynchronous assertion
   * - ``paddr[7:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - pclk
     - west
     - APB3 requester signals
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - west
     - APB3 completer signals
   * - ``scan_clk``
     - in
     -
     - west
     - shift clock, 25 MHz
   * - ``scan_mode``
     - in
     -
     - west
     - test mode: clock muxes and reset bypass
   * - ``scan_en``
     - in
     -
     - west
     - shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - west
     - scan chain ends

In functional use ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0.
``scan_out`` is 0 in the RTL and carries the chains once they are inserted.

Crossings and fast commands
---------------------------

A crossing is accepted in each cycle in which ``clu_strobe`` is high. Its
clusters are the lanes whose ``clu_valid`` bit is set, taken in lane order,
so lane order is cluster order. ``clu_strobe`` must be high in one cycle of
every three. A strobe that comes one or two cycles after the last accepted one
is ignored, together with the bus and fast commands of its cycle.

The block numbers crossings in two ways:

.. list-table::
   :header-rows: 1

   * - Counter
     - Width
     - Cleared by
     - Use
   * - ring index
     - 11 bits
     - core reset
     - tag stored with each cluster, table address
   * - crossing number
     - 12 bits
     - ``fc_bcr``, core reset
     - ``xtag`` and the packet header

Each accepted crossing takes the next value of both counters. The first
crossing after a core reset has ring index 0 and crossing number 0. The
crossing that arrives with ``fc_bcr`` gets crossing number 0 and the numbers
count up from there, wrapping at 4,096. ``xtag`` shows the low nine bits of
the crossing number of the latest accepted crossing. It changes two cycles
after that crossing's strobe and holds until the next one.

Fast commands are one cycle wide and are sampled only in the cycle in which
``clu_strobe`` is high. A command in any other cycle is ignored. A command
belongs to the crossing whose strobe it coincides with. ``fc_phase`` is high
in exactly the cycles in which the next strobe is expected, that is three
cycles after each accepted strobe, so that the command source can align to
it. After a core reset ``fc_phase`` stays low until three cycles after the
first accepted strobe.

``fc_l1a``
   Triggers the crossing that came ``L`` crossings before the one it arrives
   with, where ``L`` is the programmed latency. It is ignored while
   ``CTRL.trig_en`` is 0. Each L1 accept taken while triggers are enabled is
   given the next event number (11 bits, wrapping), and produces exactly one
   packet unless the pending-trigger queue is full, in which case it is lost
   and counted in ``LOST_TRIGGERS``. A lost trigger still uses its event
   number, so the receiver sees the gap.
``fc_bcr``
   Sets the crossing number of its own crossing to 0. The crossing number
   reported for a trigger is that of the selected crossing, counted from the
   last BCR that came before it, so triggers on both sides of a BCR report
   the numbers those crossings had when they were written. The block keeps
   one BCR pending at a time for this purpose: if a second BCR comes while
   the first is less than ``L`` crossings old, ``L`` being the latency in
   force at each crossing in between, crossings between the two are reported
   as if the first had not come. BCRs one orbit (3,564 crossings)
   apart are handled for every latency.
``fc_ecr``
   Sets the next event number to 0. It clears nothing else: queued triggers
   keep their event numbers and are sent, and status counters are kept. An
   L1 accept in the same cycle as ``fc_ecr`` gets event number 0.

Commands that meet in one cycle:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``fc_l1a`` with ``fc_bcr``
     - The BCR numbers the arriving crossing 0. The trigger selects the crossing ``L`` back, whose number is not affected.
   * - ``fc_l1a`` with ``fc_ecr``
     - The trigger gets event number 0.
   * - ``fc_l1a`` with the queue full
     - The trigger is lost, counted, and its event number is used.
   * - ``fc_l1a`` while ``CTRL.trig_en`` is 0
     - Ignored. No event number is used and nothing is counted.

Storage and triggers
--------------------

The clusters of each crossing are stored in a ring of ``NBANKS`` x 512
entries. A crossing with more valid clusters than ``NBANKS``, or with
``clu_ovf`` set, keeps its first ``NBANKS`` clusters and is marked truncated
(counted in ``TRUNCATED``). A crossing is stored only if there is room for it
while every crossing that a trigger can still select, or that a queued
trigger holds, is kept. Otherwise the whole crossing is dropped and counted in
``DROPPED``. The exact rule is in the specification (ring tail and drop
rule). With ``m`` clusters in every crossing, latency ``L`` and a queue wait
of ``W`` crossings (counted to the crossing in whose first cycle the
trigger's reads are issued), no crossing is dropped while ``m x (L + W) <=
NBANKS x 512 - 2``, which is 4,094 with eight banks and 3,070 with six.

A trigger selects the crossing ``L`` back. Its packet holds:

- nothing, with the no-data flag, if that crossing came before the first
  crossing after the last core reset;
- nothing, with the dropped flag, if that crossing was dropped;
- otherwise the first ``min(count, cap)`` clusters of the crossing in cluster
  order, where ``cap`` is the ``CAP`` register at the time of the trigger.

The pending-trigger queue holds 16 triggers, counting the one whose packet is
being built. Triggers are sent in the order of their arrival.

Packets
-------

A packet is one header word followed by ``count`` cluster words, each 32
bits.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 (marks a header)
   * - 30
     - truncated: the crossing had ``clu_ovf`` set or more clusters than ``NBANKS``, whether it was stored or dropped
   * - 29
     - dropped: the crossing was not stored
   * - 28
     - no data: the crossing is not in the ring; bits 30, 29 and 27 and the count are then 0
   * - 27
     - capped: ``count`` was reduced by the cap
   * - 26:23
     - ``count``, the number of cluster words that follow (0 to ``NBANKS``)
   * - 22:11
     - crossing number of the selected crossing (not defined when bit 28 is set)
   * - 10:0
     - event number

.. list-table:: Cluster word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 0 (marks a cluster)
   * - 30
     - error: the stored word was uncorrectable, or its tag after correction is not that of the selected crossing
   * - 29
     - corrected: the syndrome of the stored word was odd and one bit was corrected
   * - 28:15
     - 0
   * - 14:0
     - cluster as received on ``clu_data``

The header's ``count`` is always the number of cluster words that follow. A
cluster whose stored word fails its check is still sent, in its place, with
bit 30 set. For an uncorrectable word the cluster field carries the stored
bits without correction. For a tag mismatch it carries the cluster after
correction, and bit 29 is also set if a bit was corrected. The decoding is
given in the specification (storage formats).

Link
----

``ro_data`` and ``ro_k`` change after the rising edge of ``ro_clk`` and are
taken by the serializer at the next rising edge. One byte is sent in every
``ro_clk`` cycle:

.. list-table::
   :header-rows: 1

   * - ``ro_k``
     - ``ro_data``
     - Meaning
   * - 1
     - 0xBC (K28.5)
     - idle
   * - 1
     - 0x3C (K28.1)
     - start of packet, followed by the header
   * - 0
     - any
     - a byte of a packet word, most significant byte first

A packet is sent without gaps: start of packet, the four header bytes and
four bytes for each cluster word, 5 + 4 x ``count`` bytes in all (37 for eight
clusters). It is started only when all its words are in the readout FIFO.
Idles fill the time between packets, and when the next packet is complete in
the FIFO at most one idle comes between it and the previous one. While
``CTRL.ro_en`` is 0 the link sends idles, and a packet in progress is
finished first. The readout takes the next packet's header out of the FIFO
once the words of the packet before it are fetched, while ``ro_en`` is 1,
and keeps it while ``ro_en`` is 0, so up to 257 words of packets wait behind
a stopped link.

The link rate is set by ``RATE``. ``ro_clk`` is then ``clk_rd640`` or
``clk_rd320`` passed through a glitch-free switch. During a change the clock
stops and then runs at the new rate. The new rate reaches the switch one
``clk_core`` cycle after the edge that carries out the ``RATE`` write (the
write edge). The running side takes it through two stages of its own clock,
passes its last rising edge at its third edge and hands the token over at
its fourth. The other side takes the token through two stages of its own
clock and passes its fourth edge after it. Counting a whole cycle for each
first stage, ``ro_clk`` has no rising edge for at most 12.475 + 4 x 24.95 =
112.3 ns from 640 to 320 Mb/s and 24.95 + 4 x 12.475 = 74.9 ns from 320 to
640 Mb/s, and in both directions it runs at the new rate within 8.316 + 4 x
(12.475 + 24.95) = 158.0 ns of the write edge. No high or low phase of
``ro_clk`` is shorter than the high or low phase of ``clk_rd640``, and no
byte is lost, repeated or reordered by the change.

Registers
---------

The registers are 32 bits wide on APB. ``paddr[1:0]`` is ignored. An access
to an address that is not listed, and a write to a read-only register,
completes with ``pslverr`` and has no effect. Reads of unused bits return 0.
A write to ``CTRL`` or ``RATE`` ignores the bits above the defined ones.
The configuration registers are held in three copies with majority voting,
and a copy that disagrees is corrected in the next cycle. The test registers
``ECC_TEST`` and ``ECC_TEST_CLUSTER`` are held in one copy.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CTRL``
     - RW
     - 0x2
     - bit 0 ``trig_en``: accept L1 accepts. Bit 1 ``ro_en``: send packets on the link
   * - 0x04
     - ``LATENCY``
     - RW
     - 500
     - bits 8:0, trigger latency in crossings, 8 to 500. Written only while triggers are disabled and none is in flight (below)
   * - 0x08
     - ``CAP``
     - RW
     - ``NBANKS``
     - bits 3:0, most clusters sent per trigger, 0 to ``NBANKS``
   * - 0x0C
     - ``RATE``
     - RW
     - 0 (APB reset)
     - bit 0: 1 for 640 Mb/s, 0 for 320 Mb/s
   * - 0x10
     - ``ECC_TEST``
     - RW
     - 0
     - bits 31:0 are inverted in one ring word of the next crossing that qualifies (see below), then the register clears
   * - 0x14
     - ``STATUS_CLEAR``
     - W (reads 0)
     -
     - any write clears the counters at 0x20 to 0x38
   * - 0x18
     - ``INFO``
     - RO
     - ``NBANKS``
     - bits 3:0, ``NBANKS``
   * - 0x1C
     - ``ECC_TEST_CLUSTER``
     - RW
     - 0
     - bits 2:0, index within its crossing of the cluster that the ``ECC_TEST`` pattern is applied to, 0 to ``NBANKS`` - 1. Added in release 1.1, before which the address is not listed
   * - 0x20
     - ``DROPPED``
     - RO
     - 0
     - crossings dropped for lack of room
   * - 0x24
     - ``LOST_TRIGGERS``
     - RO
     - 0
     - L1 accepts lost with the queue full
   * - 0x28
     - ``TRUNCATED``
     - RO
     - 0
     - crossings stored truncated
   * - 0x2C
     - ``ECC_CORRECTED``
     - RO
     - 0
     - cluster words read with an odd syndrome, that is with one corrected bit
   * - 0x30
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - cluster words read with an even syndrome other than zero
   * - 0x34
     - ``TAG_MISMATCH``
     - RO
     - 0
     - cluster words read, without uncorrectable error, whose tag after correction is not that of the selected crossing. The ring holds 512 crossings of ``NBANKS`` words, more than the largest latency, so in operation only an upset in the table, the queue or an address path sets it. ``ECC_TEST`` sets it with the patterns given below
   * - 0x38
     - ``FLUSH_LOSSES``
     - RO
     - 0
     - FIFO flushes started by a readout reset that discarded at least one packet word (a flush started by a core reset is not counted, since that reset clears the counters)
   * - 0x3C
     - ``TRIGGER_LATENCY``
     - RO
     - 0
     - bits 7:0, core cycles from the L1 accept to the header's FIFO write, for the last trigger that wrote a header; 255 for a wait of 255 cycles or more

The counters at 0x20 to 0x38 are 16 bits wide, count up and stay at 0xFFFF.
A count event and a ``STATUS_CLEAR`` write in the same cycle leave the
counter at 0. The ECC counters count each word each time it is read, so one
bad word read for two triggers counts twice.

``TRIGGER_LATENCY`` counts the rising edges of ``clk_core`` after the one that
samples ``fc_l1a``, up to and including the one that writes the header into
the FIFO.

A pattern written to ``ECC_TEST`` waits until it is applied to one cluster
word. It is applied to cluster number ``ECC_TEST_CLUSTER``, counted in
cluster order, of the next crossing that is stored with more clusters than
that number, and the register then clears. A crossing with no more clusters
than ``ECC_TEST_CLUSTER``, including one without clusters, and a dropped
crossing leave the pattern waiting. For a truncated crossing the number of
clusters stored after truncation (at most ``NBANKS``) is compared. The index
is read in the cycle in which the pattern is applied, and
``ECC_TEST_CLUSTER`` keeps its value afterwards.

The word of cluster *i* of a crossing that starts in bank *b* lies in bank
(*b* + *i*) mod ``NBANKS``, so the indices 0 to ``NBANKS`` - 1 reach every
bank. A crossing starts in bank *p* mod ``NBANKS``, where *p* is the write
pointer in ring entries. The pointer is 0 after a core reset and moves by the
pair-rounded count of each stored crossing, so after a core reset crossings
of ``NBANKS`` clusters all start in bank 0 and index *i* reaches bank *i*.
The word is decoded and counted only when a trigger reads it, that is when
the crossing is selected and ``CAP`` is above the index, so a test sets
``CAP`` to ``NBANKS``. ``ECC_TEST_CLUSTER`` exists from release 1.1. Release 1.0 always
applies the pattern to cluster 0, which is what release 1.1 does with
``ECC_TEST_CLUSTER`` at its reset value.

Bit *i* of the pattern inverts bit *i* of the 32-bit ring word: bits 14:0
hold the cluster, bits 25:15 the tag (the ring index of the crossing) and
bits 31:26 the check bits. A second write before the word is written
replaces the pattern. The register reads back the pattern still waiting.

The outcome is that of the pattern's syndrome, decoded as the specification
gives it (storage formats). A pattern of an odd number of bits always has an
odd syndrome and is counted as corrected, even when the bit it corrects is
the wrong one. A pattern of an even number of bits is counted as
uncorrectable, unless it is a codeword and so has a zero syndrome. A word
that is not uncorrectable then has its tag checked after correction.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Syndrome
     - Cluster word
     - Counted in
   * - one bit
     - odd
     - cluster as received, bit 29
     - ``ECC_CORRECTED``
   * - two bits
     - even
     - stored cluster bits, bit 30
     - ``ECC_UNCORRECTABLE``
   * - a tag bit with the check bits of its column (four bits for word bits 15 to 19, six for 20 to 25)
     - zero
     - cluster as received, bit 30
     - ``TAG_MISMATCH``
   * - a cluster bit with the check bits of its column (four bits)
     - zero
     - cluster with that bit inverted, no flag
     - nothing
   * - all 32 bits
     - zero
     - cluster with every bit inverted, bit 30
     - ``TAG_MISMATCH``
   * - three bits whose columns XOR to the column of a fourth bit
     - odd
     - stored cluster bits, with the fourth bit inverted if it is a cluster bit; bit 29, and bit 30 if the tag is then wrong
     - ``ECC_CORRECTED``, and ``TAG_MISMATCH`` with bit 30

A cluster bit inverted together with its check bits gives a clean word with
a wrong cluster. It carries no flag and counts nowhere, so the packet looks as
if the inverted cluster had been received.

Every crossing starts on an even bank. In release 1.0 the pattern therefore
always lands in an even bank, and the decoders and tag checks of the odd
banks cannot be exercised from the ports. From release 1.1 an odd
``ECC_TEST_CLUSTER`` places it in an odd bank.

Register accesses that meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``LATENCY`` write while ``CTRL.trig_en`` is 1
     - ``pslverr``; the latency is unchanged. Clear ``trig_en`` first.
   * - ``LATENCY`` write while a trigger is in flight
     - ``pslverr``; the latency is unchanged. A trigger is in flight from its L1 accept until one ``clk_core`` cycle after its packet is built, and every queued trigger is in flight. With ``ro_en`` 0 and the FIFO full, queued triggers stay in flight until ``ro_en`` is set again. Software clears ``trig_en``, waits for the queue to drain and repeats a refused write.
   * - ``LATENCY`` write of a value outside 8 to 500, ``CAP`` above ``NBANKS``
     - ``pslverr``; the register is unchanged. The whole 32-bit value is checked, so 0x3E8 is refused rather than cut to nine bits.
   * - ``LATENCY`` write while triggers are disabled and none is in flight
     - Taken. The ring keeps crossings for the new latency from the next crossing on. Crossing numbers reported for crossings before a BCR that is less than one latency old at the write are not defined, so a BCR should pass after the write before triggers are enabled.
   * - ``CAP`` write while triggers are queued
     - Queued triggers keep the cap of their arrival; later triggers use the new one.
   * - ``RATE`` write while the switch is still changing
     - The switch ends on the last rate written. The order in which it passes through the rates is free, and every pulse meets the limit above. A switch ends within 158.0 ns of its write edge (Link), before the next access can carry out a write, so over APB this case does not arise.
   * - ``ECC_TEST`` write in the cycle a word is written
     - The order is free: the pattern applies either to that word or to the next one.
   * - ``ECC_TEST`` write while a pattern waits, taken in the cycle in which the waiting pattern is applied
     - The waiting pattern is applied to that word and the new one waits for a later crossing. The ``clk_core`` cycle in which an APB write is taken is not seen at the ports, so to software the order is free: a pattern written while another waits either replaces it or follows it, and the pattern written last is always applied once. A test writes a new pattern only after ``ECC_TEST`` reads 0.
   * - ``ECC_TEST_CLUSTER`` write while a pattern waits
     - Taken. The waiting pattern is applied at the new index, since the index is read when the pattern is applied.
   * - ``ECC_TEST_CLUSTER`` write in the cycle the pattern is applied
     - The order is free: the pattern is applied at either the old or the new index.
   * - ``ECC_TEST_CLUSTER`` write of a value above ``NBANKS`` - 1
     - ``pslverr``; the register is unchanged. The whole 32-bit value is checked, so 9 is refused rather than cut to 1.
   * - Crossing stored with no more clusters than ``ECC_TEST_CLUSTER`` (none included) while a pattern waits
     - The crossing is stored without the pattern, which keeps waiting.
   * - Truncated crossing while a pattern waits
     - The number of clusters stored after truncation is compared with ``ECC_TEST_CLUSTER``, as for any crossing.
   * - Crossing dropped while a pattern waits
     - The pattern keeps waiting.
   * - ``rst_core_n`` while a pattern waits
     - The pattern is discarded, ``ECC_TEST`` reads 0 and ``ECC_TEST_CLUSTER`` returns to 0. An APB reset alone changes neither.
   * - Status event and ``STATUS_CLEAR`` in one cycle
     - The counter is 0.

APB
---

Accesses follow APB3 with wait states. Core registers are reached through a
handshake into the ``clk_core`` domain, so each access takes ``pready`` low
for a few ``pclk`` cycles (five cycles in all, setup included, outside the
cases around resets below). An access always completes. ``prdata`` and
``pslverr`` are valid in the cycle in which ``pready`` is high, and both are 0
in every cycle in which ``pready`` is low. An access that completes with
``pslverr`` has had no effect, and a write that has taken effect completes
without ``pslverr``, except in the two windows around a core reset given below.

Counting the setup cycle as cycle 1, edge *n* is the rising edge of ``pclk``
that ends cycle *n*. The slave takes an access at edge 1, the first edge at
which ``psel`` is high while no access is open, whatever ``penable`` is. With
the clocks of the port table the core's answer is in from edge 4 on, and
``pready`` is high for one cycle, the cycle after the first edge from edge 4
on that samples ``penable`` high. An access in APB3 order therefore ends in
cycle 5. Accesses with ``penable`` out of the APB3 order end as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``penable`` already high in the setup cycle
     - As in order, ``pready`` is high in cycle 5.
   * - ``penable`` low in one or more cycles after the setup cycle, because it comes late or falls before ``pready``
     - ``pready`` stays low and rises in the cycle after the first edge from edge 4 on that samples ``penable`` high. The access has the outcome it has in order.
   * - Any access, in order or not, taken from the third rising edge of ``pclk`` after ``rst_core_n`` falls until ``rst_core_n`` rises
     - The access is answered at edge 1 whatever ``penable`` is, with ``pready`` and ``pslverr`` high in cycle 2, and has no effect. If ``psel`` stays high with ``penable`` low, cycle 3 is the setup cycle of a new access.
   * - ``psel`` low before ``pready`` (outside APB3)
     - The slave keeps the access open and ignores ``psel`` until the access ends. The next access that the master starts is answered in its access phase with the open access's outcome, and its own request is never sent, so it has no effect even when it completes without ``pslverr``. A master must not drop ``psel`` before ``pready``.

The slave acts on a core reset that it sees at the third rising edge of
``pclk`` after ``rst_core_n`` falls, or at the fourth when the fall meets an
edge. It sees a reset whose pulse, counted to the second rising edge of
``clk_core`` after ``rst_core_n`` rises, spans a rising edge of ``pclk``.
The core takes a request at a ``clk_core`` edge in cycle 2 and carries out a
write at the next ``clk_core`` edge (the write edge), which is the fourth ``clk_core``
edge after edge 1, or the fifth when a synchronizer resolves late (25 to
42 ns after edge 1 with the clocks of the port table). Its answer is in from
edge 4 on. The outcome of an access, by the time at which
``rst_core_n`` falls, is:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``rst_core_n`` falls
     - Read, or a write that the core refuses
     - Write
   * - early enough that the slave acts on it at edge 1
     - ``pslverr`` in cycle 2, no effect
     - ``pslverr`` in cycle 2, no effect
   * - between edge 1 and the write edge (the request is sent and not yet carried out)
     - ``pslverr``, no effect
     - ``pslverr``, no effect
   * - after the write edge and before edge 4 (the answer is in transit)
     - ``pslverr``, no effect
     - The write has taken effect. The access completes with ``pslverr`` or without it. This is the window below.
   * - from edge 4 on, while the access waits for a late ``penable``
     - ``pslverr`` and ``prdata`` 0, no effect, because the reset clears the answer's data
     - Completes without ``pslverr`` in the cycle after the first edge that samples ``penable`` high, as it would without the reset
   * - in the cycle in which ``pready`` is high
     - the access has completed normally
     - the access has completed normally

An access that ends with ``pslverr`` because of a core reset that the slave
sees has ``pready`` high no later than the cycle after the fourth rising edge
of ``pclk`` after ``rst_core_n`` falls, whatever ``penable`` is, and no
earlier than cycle 2. A write that has taken effect on a core register is
undone by the reset, which clears the register, and a waiting ``ECC_TEST``
pattern is discarded. Only ``RATE``, which the core reset does not clear,
keeps such a write. If the fall meets the edge that samples ``penable`` for a
read that waits for it, ``prdata`` is not defined.

A core reset that the slave does not see ends the access in the cycle after
the first edge from edge 4 on that samples ``penable`` high, with the outcome
of the table above, or normally if its request reaches the core after the
reset has ended. Such a reset clears the core's answer and the core answers
again in its first cycle after the reset, so ``pready`` can come one edge
that samples ``penable`` high later.

In an access whose ``penable`` follows the APB3 order the answer is taken at
edge 4, so the row for a late ``penable`` does not arise, and such accesses
behave as in release 2.0.

A write can take effect and still complete with ``pslverr`` in two windows:

- ``rst_core_n`` falls after the write edge and before edge 4. The window is
  about 2.5 ``pclk`` cycles (125 ns, a few tens of picoseconds more when a
  ``clk_core`` edge follows edge 1 at once). The core reset clears the core's
  answer before the slave has received it.
- A short core reset ends before the core takes the request of an access
  that the slave has sent because it had not yet seen the reset. This needs
  a pulse of ``rst_core_n`` that falls in the two ``pclk`` cycles before edge
  1 and rises again within about two ``pclk`` cycles (100 ns). The slave then
  ends the access with ``pslverr`` at edge 2 or 3, while the core, already
  out of reset, carries out the write. Here any register keeps the write.

These figures in ns hold at the chip's clk_core of 8.316 ns. In the 132 MHz
speed grade (clk_core at 7.56 ns) the edges are the same clk_core edges, so
the write edge comes about 23 to 38 ns after edge 1 and the first window opens
correspondingly earlier.

Release 2.0 has a third case: there a write that waits for a late
``penable`` from edge 4 on also completes with ``pslverr`` when
``rst_core_n`` falls, although it has taken effect. The integration notes
give what software does about these windows.

Resets
------

Each domain has its own reset, asserted asynchronously and released on the
second rising edge of its own clock after the reset input rises. While
``scan_mode`` is 1 the internal resets are held released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - At the ports while asserted
   * - ``rst_core_n``
     - core logic, queue, counters, the configuration other than ``RATE``; flushes the readout FIFO
     - ``RATE``, the readout domain
     - cluster bus and fast commands ignored, ``xtag`` 0, ``fc_phase`` 0; APB accesses to every register that start complete with ``pslverr``, and a write that the core answered before the reset completes as given under APB. The readout side acts on the reset at the third rising edge of the readout clock after ``rst_core_n`` falls, or at the fourth when the fall meets an edge. Until then the link goes on, and may start a packet that is whole in the FIFO, with its event number from before the reset. The link then ends the word that it is sending and at most one more word of its packet, and sends idles
   * - ``rst_rd_n``
     - readout logic, the clock switch; flushes the readout FIFO
     - core logic, queue, configuration
     - ``ro_clk`` stopped low, ``ro_data`` 0, ``ro_k`` 0
   * - ``presetn``
     - APB slave; ``RATE`` returns to 0 (320 Mb/s)
     - everything else
     - ``pready``, ``pslverr`` and ``prdata`` 0; no access is taken. An access in progress when ``presetn`` falls never completes, and the master must start it again. Its write has taken effect if ``presetn`` falls after the core's write edge, and not if it falls before the request reaches the core.

After a core reset the ring holds nothing: a trigger that selects a crossing
from before the reset, as every trigger in the first ``L`` crossings after it
does, gives a no-data packet. A readout reset discards what the FIFO holds and the packet being
built; the next packet starts with the next queued trigger. The flush counts
once in ``FLUSH_LOSSES`` if it discarded any word. An APB reset moves the link
to 320 Mb/s, since the rate returns to its reset value; a receiver at 640 Mb/s
must be set up again. The rate returns to 0 as ``presetn`` falls, without
waiting for a clock edge. From 640 Mb/s, ``ro_clk`` then has no rising edge
from ``clk_rd640`` after the third rising edge of ``clk_rd640`` that follows
the fall, and its first rising edge from ``clk_rd320`` comes no later than the
sixth rising edge of ``clk_rd320`` after the fall.

``presetn`` must be held low for at least two ``clk_core`` cycles, because
the core sees it through a synchronizer on ``clk_core``.

The first access after a reset ends:

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``presetn``
     - An access that starts in the first cycle after ``presetn`` rises is held with ``pready`` low until the slave leaves reset, then completes normally.
   * - ``rst_core_n``
     - An access that starts within four ``pclk`` cycles after ``rst_core_n`` rises may complete with ``pslverr``, or normally. With ``pslverr`` it has no effect, except after a core reset shorter than about two ``pclk`` cycles (APB, second window). Later accesses complete normally.
   * - ``rst_core_n``, cluster bus
     - Cycle *n* after the rise is the one that ends with the *n*-th rising edge of ``clk_core`` after ``rst_core_n`` rises. A strobe in the first or second cycle is ignored, with the bus and fast commands of its cycle. The first strobe from the third cycle on is accepted as the first crossing after the reset.
   * - ``rst_rd_n``
     - ``ro_clk`` starts within eight cycles of the selected readout clock after ``rst_rd_n`` rises. A ``RATE`` change under way at the release can delay the start by one switch. The serializer takes 0x00 with ``ro_k`` 0, the reset value of the output registers, at the first three rising edges of ``ro_clk``, since the readout logic leaves reset at its second rising edge, and idles follow until a packet is complete in the FIFO. With ``ro_en`` at 1, the packet of the oldest trigger queued before the release starts within 34 cycles of ``clk_rd640`` or 28 of ``clk_rd320`` after ``rst_rd_n`` rises. From the second rising edge of ``ro_clk``, at most 6 cycles of ``clk_rd640`` or 8 of ``clk_rd320`` after the rise, the flush handshake takes up to 8 readout and 6 ``clk_core`` cycles, the builder writes a packet of eight clusters within 18 ``clk_core`` cycles more, and the link starts it within 4 readout cycles of the last write.
