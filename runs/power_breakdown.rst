Power breakdown of releases 1.0 and 1.1
=======================================

``make power-breakdown`` was run on the sign-off power data of both
releases, with the final netlist of each (``SIGNOFF_RUN`` the sign-off
output folder, ``NETLIST`` the netlist). Both runs read every instance of
the power table and every pin of the activity file, and classified every
cell. The totals agree with the sign-off ``power`` figures.

.. list-table:: Power by kind in mW (``make power-breakdown``)
   :header-rows: 1

   * - Kind
     - Release 1.0 (run ``release_1_0``)
     - Release 1.1 (run ``release_1_1``)
   * - clock buffers and wires
     - 11.66
     - 11.28
   * - register clock pins, ungated
     - 8.21
     - 8.22
   * - register clock pins, gated
     - 2.05
     - 2.13
   * - clock gates
     - 0.10
     - 0.10
   * - hold cells
     - 0.85
     - 0.85
   * - macros
     - 6.07
     - 6.07
   * - logic, with register outputs
     - 3.21
     - 3.47
   * - total
     - 32.14
     - 32.12

The first runs stopped on three things in the netlists, each mended in the
script before it was committed: the activity file ends in a Tcl loop that
hands the figures to the timer, the macros' bus pins are connected by
concatenation, and release 1.0 has 154 clock-tree dummy loads with no output
(``clkload*``), which now count as clock buffers. The readout clock's
duty-balanced leg (a NAND and a NOR with tied inputs) is traced as a clock
path.

The planted input ``tests/cases/power_truncated_instances.tsv`` (a power
table cut in the middle of its fourth line) was put in place of the power
table of release 1.1 (``make power-breakdown
SIGNOFF_RUN=build/checks/planted``), and the target failed::

    power_breakdown: build/checks/planted/power/instances.tsv line 4: 4 fields, 6 expected
    make: *** [Makefile:284: power-breakdown] Error 1

A table without its ``switching_w`` column and a folder without a power
table also stopped it, with the missing column and the missing file named.

The baseline of release 2.0 had not reached sign-off when these runs were
made, so the power plan in the specification uses release 1.1's figures.
