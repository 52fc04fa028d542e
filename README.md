# ICECAP-L1B

ICECAP-L1B is the triggered-readout latency buffer of the macro-pixel
pT-module front-end chip, in IHP SG13G2 at 120.24 MHz. On every bunch crossing
it takes up to eight clusters from the pixel-matrix periphery and keeps them in
a ring of eight 512x32 SRAM banks for the trigger latency (up to 500
crossings). On each L1 accept it sends the clusters of the selected crossing as
one packet through a 256x32 two-port FIFO to the serializer, at 640 or
320 Mb/s. Configuration is on APB3. The block is one flat design with ten SRAM
macros, three modes (func_640, func_320, scan_shift) and one routed database.

![routed layout](runs/routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers and
packet format in [doc/interface.rst](doc/interface.rst), and the review
findings with the test that covers each in
[doc/design_review.rst](doc/design_review.rst).
The integration notes, with the pin order offered to the neighbours, are in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Figures of release 1.0 (commit 952449e), from its whole sign-off (run
`release_1_0`, `make signoff SIGNOFF_FLAGS=--record` on a clean clone,
[runs/release_1_0.rst](runs/release_1_0.rst)) and the project's checks that it
ran on the same database. The routed `ro_clk` phases come from the hand-off
records of commit 8763120, whose netlist and layout release 1.0 rebuilt
unchanged. Each run is recorded in [runs/](runs/), the closure runs in
[runs/closure.rst](runs/closure.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV | slack >= 0 | +0.379 ns func_640 and func_320 (register paths); scan_shift +18.125 ns between registers, +9.430 ns at the outputs under the 10 ns scan budgets | `release_1_0` (`slack`), 952449e |
| Hold, every mode, slow and fast | slack >= 0 | +0.035 ns in all (removal, scan_shift, fast); registers +0.080 ns func at fast, +0.041 ns scan_shift at fast, +0.195 ns at slow | `release_1_0` (`slack`), 952449e |
| Skew per domain, each mode, routed | <= 0.6 ns | clk_core 0.468, readout 0.015, pclk 0.010, scan_clk 0.513 at slow; 0.230, 0.010, 0.011, 0.298 at fast | `release_1_0` (`make clock-skew`), 952449e |
| Insertion, clk_core / readout from the switch inputs | <= 3.0 / 2.7 ns | 2.40 / 1.33 ns at slow | `release_1_0` (`make clock-skew`), 952449e |
| Clock-pin slew at typical | <= 150 ps | 55.2 ps at registers in sign-off; 75 ps at an SRAM clock pin (`scripts/clock_slew.tcl`) | `release_1_0` (`clocks`), 952449e; `signoff_release` (`scripts/clock_slew.tcl`), 8763120 |
| Narrowest `ro_clk` phase | >= 6.2 ns | 6.237 ns in RTL simulation; 6.210 ns slow, 6.232 ns fast at the routed pin | `release_1_0` (bench `+test=rate_switch`), 952449e; `signoff_release` (`make rate-switch-timing`), 8763120 |
| Rate switches under readout | >= 20 each way | 27 to 320, 27 to 640 | `release_1_0` (bench `+test=rate_switch`), 952449e |
| Trigger rate, 8-cluster packets at 320 Mb/s | >= 1,000 kHz | 1,083.2 kHz | `release_1_0` (bench `+test=workload`), 952449e |
| Trigger to first FIFO word | <= 12 cycles | 5 cycles | `release_1_0` (bench `+test=latency`), 952449e |
| Outline | die <= 2,166,000 um2 | 3,603.4 x 601.0 um (2,165,691 um2) | `release_1_0` (`goals`), 952449e |
| Starting utilization | 52% | 52.0% at the floorplan, 57.2% after scan, 61.9% routed, with the macros | `release_1_0` (`check-floorplan` on the scan database in `faults`, `placement` figures), 952449e |
| Static IR drop per rail | <= 3% | 0.07% VDD (0.87 mV), 0.06% VSS (0.69 mV) at 32.1 mW | `release_1_0` (`ir`, with the chip's feed points), 952449e |
| Size | about 31,000 instances planned | 26,744 cells and 10 SRAM macros placed and routed (15,808 synthesized cells, buffers and ties aside) at NBANKS = 8; the plan's size is corrected in the specification | `release_1_0` (`size`, `placement`), 952449e |
| DRC, LVS | clean | 0 DRC violations (862 rules); LVS matched | `release_1_0` (`drc`, `lvs`), 952449e |
| Coverage | 90% lines and branches | 100% lines (805 of 805), 100% branches (278 of 278) | `release_1_0` (`coverage`), 952449e |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `release_1_0` (`mutants`), 952449e |

Skew here is the spread of the register and macro clock arrivals of one
domain (`make clock-skew`): the readout domain is the registers behind the
rate switch, 0.015 ns. [runs/routed.rst](runs/routed.rst) gave the spread of
the whole `clk_rd640` clock of the first pass, the switch's own registers
included (0.170 ns at slow in func_640), which is a wider set of registers.

## Build and test

The test command is

    make ci

It runs the sign-off checks of the RTL and testbench (`signoff run
signoff/icecap_l1b.toml --only lock,design,bench,coverage,mutants`), the proof
of the one surviving mutant (`make prove-expected-tag`), the flow through
placement and scan stitching, `signoff run --early` on the scan database and
the floorplan check. `.ci/run` calls it on a clean clone with an empty HOME.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`,
`final` (GDS) and `views` (hand-off netlist, SPEF, SDC, LEF and Liberty) run
the flow stage by stage, each from the checkpoint of the one before; a stage
runs again when the content of one of its inputs changes. The stage
`flow/spare.tcl` places spare cells for changes in the metal layers between
placement and scan stitching (the specification's Spare cells section,
[runs/spare_cells.rst](runs/spare_cells.rst)). `make signoff` rebuilds the
design from the sources, runs the whole sign-off (`signoff/icecap_l1b.toml`)
and then the project's own checks (`check-floorplan`, `scan-shift`,
`clock-skew`, `reset-sim`) on the final database. The sign-off's `faults`
check plants a bad input from tests/cases for each of these checks in a copy
of the build and sees it fail (`scripts/plant_case.tcl` puts a case into a
built database). Results go to `build/`, which may be a link to a cache
folder. `make clock-skew` judges skew and insertion on the routed database
with its extracted parasitics and prints the clock-tree database's figures as
an estimate.

Reports for closure and hand-off: `make delay-cells` (hold cells by class and
by the repair session that added them), `make power-breakdown` (power by
kind, unit and register group from a sign-off run's power table, activity and
final netlist), `make electrical-margin` (pins above 80% of a slew or
capacitance limit), `scripts/clock_slew.tcl` (clock-pin slew at typical),
`make rate-switch-timing`, `make liberty-arcs`, `make pin-table` (writes
doc/pin_table.rst) and `make update-views` (copies the LEF and Liberty views
into views/).

Required tools: `signoff` (the sign-off command; only its SIGNOFF PASS signs
the design off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`. `make prove-expected-tag` also needs SymbiYosys with Yosys-ABC.

## Status

Release 1.0 (commit 952449e) is **signed off**, and release 1.1, ECO 1 on its
routed database, is **signed off** too (run `release_1_1` of commit 9f314e6;
sections Release 1.0 and Release 1.1 below).
[signoff/pending](signoff/pending) is empty.

Closed:

- RTL of every unit, reference model and self-checking testbench (twelve
  runs), with coverage and mutants in CI. The model decodes each ring word by
  its syndrome, so it predicts any `ECC_TEST` pattern.
- Flow from synthesis to GDS and hand-off views: setup and hold met in all
  three modes at slow, typical and fast with no ECO needed for setup, every
  slew, capacitance and clock-pin slew within its limit, no routing or
  antenna violation, DRC and LVS clean, static drop far under its limit.
- Scan: eight chains of 471 to 472 flip-flops (471 to 499 in release 1.1)
  with four lockup latches, each
  ending on a flip-flop reset from a port, with `scan_out` held low by
  `scan_mode` in functional use; the shift simulation passes on the final
  netlist (`make scan-shift`), and the four-state reset simulation finds every
  output known after each reset (`make reset-sim`).
- The project's checks fail on a planted bad input in every whole sign-off
  (`faults`, five entries).
- The clk_core tree as built is the recorded decision in the specification;
  the spine of the plan was not built (0.132 ns of the skew budget in hand).
- Hand-off views for both link rates: release 1.1's in [views/](views/),
  release 1.0's in [views/release_1_0/](views/release_1_0/), each compared
  with the rebuilt ones by the whole sign-off of its release; integration
  notes and pin order in [doc/integration.rst](doc/integration.rst).
- From release 1.1, `ECC_TEST_CLUSTER` aims the ECC test pattern at any
  cluster of a crossing, so the decoders and tag checks of every bank are
  exercised from the ports (bench run `ecc_banks`, single and double errors
  and the zero-syndrome tag codeword in each of the eight banks). Mutant 33
  (a syndrome bit of bank 5), which survived release 1.0 for want of that,
  is caught. Release 1.0 keeps the limit: its pattern reaches only cluster 0,
  an even bank.

Not agreed yet: the pin order with the four neighbours (see the integration
notes). Thin margins: the narrowest `ro_clk` phase at the routed pin is
6.210 ns at slow against 6.2 ns, and scan_clk spreads 0.513 ns against 0.6 ns.

Weaknesses found and not mended:

- In release 1.0 (not in 1.1) the ECC test register inverts bits only in
  cluster 0 of the next stored crossing, which always lies in an even bank,
  so the odd banks' decoders and tag checks cannot be exercised from its
  ports. In the even banks every decoding outcome is reached (bench run
  `ecc`): a tag bit inverted with the check bits of its column gives a clean
  word with a wrong tag, counted in `TAG_MISMATCH` and flagged, and a cluster
  bit with its check bits gives a clean word with a wrong cluster and no
  flag. Release 1.1 closes this (above).
- Mutant 103 (the load condition of bank 3's expected tag inverted)
  survives in both releases, and no bench run can kill it. `make
  prove-expected-tag`, run in CI, proves with SymbiYosys that the mutated
  slice gives the same outputs as the original behind `read_gather`,
  assuming only the fetch rule that `read_gather` asserts, and fails without
  it ([runs/expected_tag_proof.rst](runs/expected_tag_proof.rst)).
- An APB master that drops `psel` before `pready` (outside APB3) leaves its
  access open, and the slave answers it in the access phase of the next
  access, whose own request is not sent. A core reset while an answered
  access waits for a late `penable` ends that access with `pslverr`, although
  a `RATE` write has already taken effect. Neither case is specified or
  tested.

ECO 1 has weaknesses of its own. It adds far more cells than the change
needs (3,432 against about 600), because the whole cones of the changed
registers are copied from a delay-mapped resynthesis. Setup at slow keeps
+0.058 ns, against +0.379 ns in release 1.0. The review's finding 6 (a
pattern written in the cycle of use) is covered by no bench run, since the
interface description does not give the core cycle in which an APB write is
taken.

RTL freeze: the RTL is frozen at commit 7dd45a4. From there on an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message.

## Earlier releases

Releases 1.0 and 1.1 were signed off against the limits of their time, which
had no power or cell-area goal. Their records stay in runs/: release 1.0 in
[runs/release_1_0.rst](runs/release_1_0.rst) (run `release_1_0`, SIGNOFF
PASS, 31 checks, and `--release` with record 20 of 20), release 1.1 in
[runs/eco_1.rst](runs/eco_1.rst) (run `release_1_1`, SIGNOFF PASS for both
configurations, and `--release` with record 20 of 20). Each is rebuilt from
its release commit in a clean clone, with its own make targets and views:

    git checkout 952449e     # release 1.0
    make views               # flow to GDS and the hand-off views in build/flow/views/

    git checkout 9f314e6     # release 1.1, ECO 1 on release 1.0's routed database
    make views               # release 1.0 first, which the ECO starts from
    make ECO=eco1 views      # the ECO and its views in build/eco/flow/views/

`make signoff SIGNOFF_FLAGS=--record` at either commit rebuilds it and runs
its whole sign-off, which passed beside the limits of that time. Today's
limits add the power and cell-area goals of release 2.0, which neither
earlier release meets (32.1 mW), so beside them their `lock` and `goals`
checks fail.
