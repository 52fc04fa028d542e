ECO 1 progress
==============

Release 1.1 (``ECC_TEST_CLUSTER``, doc/eco_1.rst) is not finished. This
record gives what ran on the sources of commit 23b1cab, with the build of
release 1.0 beside them, and what is still to run.

Bench on the patched sources
----------------------------

``signoff run signoff/icecap_l1b_eco1.toml --only
lock,design,bench,coverage,mutants`` on the copy that ``make eco-sources``
patches (run ``eco1_function``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        19 of 19 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 212 s
           note: survivor 103 (control): bank_slice.sv:55: u_gather.bank_read[3] inverted as the condition of 'expected_tag <= read_tag;', in the logic of g_slice[3].u_slice.expected_tag
   PASS  coverage     3 of 3 items passed

Coverage is 100% of lines (813 of 813) and branches (282 of 282), and the
mutant check caught 30 of 30 in the draw of all logic and 19 of 20 in the
control draw. Mutant 33 (bank 5) is now caught by the odd-bank sweep of
``+test=ecc_banks``. Mutant 103 survives as in release 1.0.

The same bench with only the testbench patch, that is on the RTL of release
1.0, fails ``+test=ecc_banks`` with 203 errors before the run stops (run
``eco1_bench_on_1_0``):

.. code-block:: text

   BENCH FAIL 4037.700 ns: APB  read 0x1c data 0x00000000: pslverr 1, expected 0
   BENCH FAIL 19787.700 ns: APB  read 0x10: read 0x00000000, expected 0x00000800
   BENCH FAIL 20294.488 ns: event 1 (trigger at crossing 790 for crossing 770, 4 words) word 1: seen 0x200044ed, expected 0x000044ed (care 0xffffffff)
   BENCH FAIL 20781.013 ns: event 2 (trigger at crossing 802 for crossing 782, 9 words) word 4: seen 0x0000164d, expected 0x2000164d (care 0xffffffff)

The first line is the new register, the others a pattern that release 1.0
puts into cluster 0 in place of the chosen one.

Synthesis and register matching
-------------------------------

The flow's synthesis of the patched copy, against release 1.0, by unit
(``synth_units.txt``, buffers and ties aside):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Patched
   * - ``u_writer``
     - 2,020
     - 3,043
   * - ``u_cfg``
     - 1,344
     - 1,354
   * - ``u_trig`` (RTL unchanged)
     - 4,315
     - 4,341
   * - ``u_intake`` (RTL unchanged)
     - 1,004
     - 1,036
   * - total
     - 15,770
     - 16,861

``scripts/eco_cones.py`` matched 3,805 released registers to 3,850 new ones:

.. code-block:: text

   eco_cones: registers 3850 new, 3805 released; 3544 kept, 43 renamed, 261 with new inputs, 45 created, 0 released ones unused
   eco_cones: 396 inputs connected anew, 2113 logic cells copied

The 43 renamed registers are the 34 voted configuration copies, whose
numbers changed between the two syntheses, and the nine merged tag registers
that keep their function as ``u_writer.table_address[8:0]``. The 261 with new
inputs are 214 ``bank_word`` registers, ``ecc_test_used``, three
``ack_rdata`` bits, the acknowledge error, and 42 tag inputs of the slices
of banks 1, 3, 5 and 7, which now come from the new registers. The 45 created
registers are the index and the 42 tag registers of doc/eco_1.rst. The
units whose RTL did not change (``u_trig``, ``u_intake``) were mapped
differently, but none of their registers changed function, so none of their
logic is copied.

ECO stage
---------

``make eco-repair`` ran the stage on the routed database of release 1.0
(run ``eco1_stage``):

.. code-block:: text

   eco1: 2158 cells created, 288 inputs connected anew, 43 registers renamed
   eco1: 1541 cells without a load removed
   total displacement      32509.4 u
   average displacement        1.2 u
   max displacement          165.5 u
   eco1: 4260 nets to route

The 288 inputs are those of released registers; the other 108 belong to the
created registers and were connected as they were made. Detailed routing
converged slowly (11,575 violations after the
first pass, then 3,395, 2,983, 1,460, 975, 672, 330, 270, 164, 139, 134, 67
and 18, the later passes on one thread at about four minutes each). It stayed
at 18 for four passes and was stopped, so the stage has not written a routed
database. The new cells
sit in the logic band between the bank rows around the hub, where the cells
fill up to 75% of some 100 um squares. Where the remaining violations lie was
not read, since the router writes its report at the end.
The timing repair,
extraction, final stages, views, the project's checks and the ECO's sign-off
have not run on it.

Tried and dropped
-----------------

- Nets compared by a structural signature. The two syntheses map units with
  unchanged RTL differently, so 928 register inputs looked changed, 206 of
  them in ``u_trig``. Replaced by the simulation of Liberty functions.
- Registers matched by refining one class per cell type. The voted
  configuration copies then all took the same value, their vote returned
  that value, and the write decode never fired, so copies of ``CTRL`` and
  ``LATENCY`` matched the new index register. Replaced by name matching, with
  the numbered registers matched by the named registers around them.
- A first run of the stage on a draft of the RTL patch (2,030 cells created,
  1,519 removed) routed without violations and extracted. Before any repair
  it read -14.8 ns of setup at slow in func_640, from copied cells that drive
  their synthesized fanout unbuffered (a ``sg13g2_nor2_1`` with 43 loads and
  4.5 ns of slew), and -0.167 ns of hold. That run was stopped, and the stage
  ran again on the final patch as above.
