ECO 1: the ECC test pattern on any cluster
==========================================

Release 1.0 applies the ``ECC_TEST`` pattern to cluster 0 of a crossing,
which always lies in an even bank, so the SEC-DED decoders and tag checks of
banks 1, 3, 5 and 7 cannot be exercised from the ports. Release 1.1 adds the
register ``ECC_TEST_CLUSTER`` (0x1C), which selects the cluster of the next
qualifying crossing that the pattern goes to. Its reset value 0 gives the
behaviour of release 1.0. The function is given in the interface description
(registers, ``ECC_TEST``, register accesses that meet) and in the
specification (ECC test).

The change is made as an ECO on the routed database of release 1.0. The RTL,
testbench, flow scripts and database of release 1.0 stay as they are and
still build.

RTL change
----------

``eco/rtl.patch`` changes three files of a copy of the sources:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``config_regs``
     - the 3-bit register ``ecc_test_cluster`` (core reset, one copy), its decode at 0x1C, the write check (above ``NBANKS`` - 1 refused) and its read-back
   * - ``ring_writer``
     - the pattern goes into the candidate word of slot ``ecc_test_cluster`` in place of slot 0, and is used when the stored count is above the index
   * - ``icecap_l1b``
     - the index wired from ``config_regs`` to ``ring_writer``

A comparison of the next-state functions of the two units, release 1.0
against the patched copy, found these register inputs changed: ``u_cfg.ack_err``,
``u_cfg.ack_rdata[2:0]``, all 256 bits of ``u_writer.bank_word`` and
``u_writer.ecc_test_used``. Every other register of both units, the voted
configuration copies included, has the same next-state function.

Registers added in the layout
-----------------------------

The release 1.0 netlist holds fewer registers than the RTL. The tag bits
(25:15) of the words of lanes 1, 3, 5 and 7, and ``table_address[8:0]``, all
load ``ring_index`` unchanged, since in release 1.0 the pattern only reaches
even lanes. Synthesis merged each such set into one flip-flop, named
``u_writer.bank_word[47]_reg`` to ``[57]_reg``, which drives four bank slices
and, for bits 0 to 8, the pointer table. From release 1.1 a tag bit of any
lane can be inverted, so the layout gains:

.. list-table::
   :header-rows: 1

   * - Flip-flops
     - Count
     - Clock
   * - ``u_cfg.ecc_test_cluster[2:0]``
     - 3
     - clk_core, free tree
   * - tag bits of lanes 3, 5 and 7 (``u_writer.bank_word[111:121]``, ``[175:185]``, ``[239:249]``)
     - 33
     - hub gated clock
   * - tag bits 0 to 8 of lane 1 (``u_writer.bank_word[47:55]``)
     - 9
     - hub gated clock

The merged flip-flops ``bank_word[47:55]`` of release 1.0 keep their
function and serve the pointer table, so they take the names
``u_writer.table_address[8:0]``, and lane 1 gets new flip-flops for these
bits. ``bank_word[56:57]`` keep their names and lane 1, with new inputs.

That is 45 new flip-flops. Each is a scan flip-flop and joins the chain of
its clock domain next to a flip-flop of the same leaf, so that no lockup
latch is needed. The scan order file, the shift simulation and the chain
lengths follow.

Method
------

A flow stage applies the change to the routed database of release 1.0
(``build/flow/6_final.odb``) and writes the ECO database. No tool computes a
functional patch, so the stage works from two synthesized netlists:

#. The patched copy is synthesized with the flow's own synthesis script and
   settings.
#. The registers of the two netlists are matched by name, the enumerated
   names of unnamed registers by the wire they drive, and the merged ones by
   their input function. The registers whose inputs changed and the new ones
   are listed.
#. For each of them the fan-in cone is copied from the new netlist into the
   database, up to nets that the database already has (register outputs,
   ports and unchanged logic). New cells are named ``eco_*``; register names
   match the netlist.
#. The inputs are connected to the new cones, and logic left without a load
   is removed, repeatedly, with the clock tree, tie cells and physical cells
   left alone.
#. Fillers are removed. New cells are placed by detailed placement with
   every unchanged cell locked, and fillers are inserted again.
#. Routing is incremental: the wires of every net whose pins changed are
   removed, global routing runs with ``-start_incremental`` and
   ``-end_incremental``, then detailed routing.
#. Repair is limited to the new cells and nets: slew, capacitance and
   fanout first, then hold and setup. Every unchanged instance and net is
   ``dont_touch``.
#. Extraction, timing per mode and corner, GDS and the hand-off views follow
   as in release 1.0.

The layout of release 1.0 has no spare cells, so this is an all-layer ECO:
cells are added in free rows and every routing layer may change.

Sign-off
--------

The ECO has its own sign-off configuration with the same locked limits, the
resynthesized netlist as ``files.synth`` and a ``[frozen]`` table that
starts from the routed database of release 1.0. Ports, pins, pin order and
outline are kept. Placement and clock tree are kept except for the cells
that the ECO adds or removes, each listed with its reason. Goals bound the
cells added and the nets rerouted, and the timing and every limit of
release 1.0 apply. ``make signoff`` rebuilds release 1.0 and then the ECO,
and runs both configurations and the project's checks on both databases.

Verification
------------

The bench run ``+test=ecc_banks`` puts a single error, a double error and a
codeword that leaves a wrong tag into each of the eight banks and checks every
counter and flag against the model, together with the accesses that meet.
It fails on the RTL of release 1.0 and passes on the patched copy. Coverage
and mutants are run on the patched copy.

Risks
-----

- The 42 flip-flops on the hub gated clock load its leaves. The clk_core
  domain has 0.132 ns of its 0.6 ns skew budget in hand at slow.
- Each bit of ``ecc_test_mask`` now drives eight slots in place of one, and
  the index crosses the block from ``config_regs`` to ``ring_writer``, so both
  need buffers. The odd lanes gain one XOR stage on the path into the hub
  registers.
- Full resynthesis adds 1,023 cells in ``ring_writer`` with the flow's
  delay-oriented mapping; the change alone is about 600 cells. The cone copy
  adds the larger figure unless the cones stop at unchanged logic.
