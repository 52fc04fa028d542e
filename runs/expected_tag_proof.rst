Mutant 103 proof
================

Mutant 103 of the sign-off mutant check inverts the load condition of bank 3's
expected tag (``bank_slice``, ``if (read) expected_tag <= read_tag``), so the
register loads ``bank_tag`` in every cycle in which the slice is not read. It
survives every bench run of release 1.0 and 1.1. ``make prove-expected-tag``
(tests/formal/) checks it with SymbiYosys in prove mode (abc pdr): a harness
holds ``read_gather`` and two slices of bank 3, the original and the mutant,
fed from the same ``bank_read``, ``bank_row`` and ``bank_tag``, with both
macros cut and their read word a shared free input, and asserts that
``cluster``, ``corrected``, ``uncorrectable`` and ``tag_mismatch`` agree in
every cycle from the first checked word after reset. Reset is free after the
first cycle.

The only assumption on the inputs is the fetch rule that ``read_gather``
asserts (no fetch while a crossing is pending or in flight), turned into an
assumption by ``chformal -assert2assume``. In release 1.0 and 1.1 the clock
gate was modelled as an AND gate, since the gated registers fed nothing that
is compared. The section on release 2.0 below gives the model since then.

Run on commit 672561a, 21 s on one core:

.. code-block:: text

   SBY  3:16:11 [build/formal/expected_tag] summary: engine_0 (abc pdr) returned PASS
   SBY  3:16:11 [build/formal/expected_tag] DONE (PASS, rc=0)

The same proof with the assumption removed (``chformal -remove``, in a copy of
the .sby file) fails, as it must. The trace issues a second fetch while the
first read is in flight, so ``bank_tag`` changes before the compare and only
the original slice flags a mismatch:

.. code-block:: text

   summary:   failed assertion expected_tag_harness._witness_.check_11 at expected_tag_harness.sv:125.7-125.53 step 7
   DONE (FAIL, rc=2)

In a copy of ``read_gather`` with ``RETURN_DELAY`` set to 2 the proof still
passed (12 s), since a fetch waits a cycle before it is issued. The mutant is
therefore equivalent at the slice outputs wherever the fetch rule holds, and
no bench run can kill it from the ports.

Release 2.0
-----------

Release 2.0 gates the macro output register and the check registers of each
slice, and the command and issue registers of ``read_gather``, so gated
registers now feed the compared outputs. Yosys takes a derived clock only
through ``clk2fflogic``, so the .sby file sets ``multiclock on`` and
tests/formal/cells.sv models the clock gate with its latch, which is
transparent while the clock is low. The mutant is still made by the same edit
of ``if (read)``, since the expected tag keeps its plain enable. In the
mutant check of this RTL the same mutant is drawn as number 104, and it is
still the only survivor (30 of 30, 19 of 20 control).

Run on the release 2.0 RTL (r2_rtl), 99 s of clock time on a shared machine:

.. code-block:: text

   SBY  6:39:19 [build/formal/expected_tag] summary: engine_0 (abc pdr) returned PASS
   SBY  6:39:19 [build/formal/expected_tag] DONE (PASS, rc=0)

With ``chformal -remove`` in a copy of the .sby file it still fails on the
compare of the two slices:

.. code-block:: text

   summary:   failed assertion expected_tag_harness._witness_.check_11 at expected_tag_harness.sv:125.7-125.53 step 13
   DONE (FAIL, rc=2)

Expected tag behind a clock gate
--------------------------------

The expected tag of each slice is now loaded through its own clock gate
(``u_tag_gate``, enabled by ``read``), so the load condition is no longer an
``if`` in the RTL. The mutant is made in the same way as the sign-off would
make it at that place, by inverting the gate's enable (``.enable (!read)``),
and the copy still differs from rtl/bank_slice.sv in exactly two lines. The
harness, the gate model and the .sby file are unchanged.

The mutant check of this RTL (``--only lock,design,bench,coverage,mutants``)
no longer draws the mutant, since the ``if (read)`` that it changed is gone.
It caught 30 of 30 and 20 of 20 control, with no survivor, 8 mutants proved
equivalent and 2 set aside. The proof is kept because the gate's enable is
still a place where the mutant can be drawn, and no bench run can kill it
there.

Run on the gated RTL, 47 s of clock time on a shared machine:

.. code-block:: text

   SBY  7:13:35 [build/formal/expected_tag] summary: engine_0 (abc pdr) returned PASS
   SBY  7:13:35 [build/formal/expected_tag] DONE (PASS, rc=0)

With ``chformal -remove`` in a copy of the .sby file it fails on the compare
of the two slices, as before:

.. code-block:: text

   summary:   failed assertion expected_tag_harness._witness_.check_11 at expected_tag_harness.sv:125.7-125.53 step 13
   DONE (FAIL, rc=2)
