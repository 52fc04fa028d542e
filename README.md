# ICECAP-L1B

ICECAP-L1B is the triggered-readout latency buffer of the macro-pixel
pT-module front-end chip, in IHP SG13G2 at 120.24 MHz. On every bunch crossing
it takes up to eight clusters from the pixel-matrix periphery and keeps them in
a ring of eight 512x32 SRAM banks for the trigger latency (up to 500
crossings). On each L1 accept it sends the clusters of the selected crossing as
one packet through a 256x32 two-port FIFO to the serializer, at 640 or
320 Mb/s. Configuration is on APB3. The block is one flat design with ten SRAM
macros, three modes (func_640, func_320, scan_shift) and one routed database.

![routed layout of release 2.2, spare cells in magenta](runs/routed.png)

The current releases are 2.2 (the eight-bank block), 3.1 (ICECAP-L1B6, the
six-bank derivative) and 4.1 (ICECAP-L1B-132, the 132 MHz speed grade of the
eight-bank block), each laid out from the same sources and signed off beside
the others (section Repairs). Earlier releases are rebuilt from their own
commits (section Earlier releases).

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers and
packet format in [doc/interface.rst](doc/interface.rst), and the review
findings with the test that covers each in
[doc/design_review.rst](doc/design_review.rst).
The integration notes, with the pin order offered to the neighbours, are in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Figures of release 2.2 from its whole sign-off (run `repairs_signoff_2`, `make
signoff SIGNOFF_FLAGS=--record` on a clean clone, [runs/repairs.rst](runs/repairs.rst))
and the project's checks on the same database. The derivative's and the
grade's figures are in section Repairs, and every run is in
[runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| Power, workload run, func_640, typical | <= 27.3 mW | 22.33 mW | `repairs_signoff_2` (`power`, `goals`) |
| Standard-cell area | <= 522,778 um2 | 522,212 um2 | `repairs_signoff_2` (`placement`, `goals`) |
| Setup, every mode, slow corner, 5% OCV | slack >= 0 | +0.593 ns func_640 and func_320 | `repairs_signoff_2` (`slack`) |
| Hold, every mode, slow and fast | slack >= 0 | +0.056 ns in scan_shift at fast, +0.081 ns in func | `repairs_signoff_2` (`slack`) |
| Skew per domain, each mode, routed | <= 0.6 ns | clk_core 0.435, readout 0.017, scan_clk 0.435 at slow; 0.174, 0.012, 0.213 at fast | `repairs_signoff_2` (`make clock-skew`) |
| Insertion, clk_core / readout from the switch inputs | <= 3.0 / 2.7 ns | 2.640 / 1.250 ns at slow | `repairs_signoff_2` (`make clock-skew`) |
| Narrowest `ro_clk` phase | >= 6.2 ns | 6.237 ns in RTL simulation; 6.228 ns slow, 6.225 ns fast at the routed pin | `repairs_signoff_2` (bench `+test=rate_switch`); `make rate-switch-timing` on run `repairs_build_2`, whose layout it rebuilt |
| Rate switches under readout | >= 20 each way | 27 to 320, 27 to 640 | `repairs_signoff_2` (bench `+test=rate_switch`) |
| Trigger rate, 8-cluster packets at 320 Mb/s | >= 1,000 kHz | 1,083.2 kHz | `repairs_signoff_2` (bench `+test=workload`) |
| Trigger to first FIFO word | <= 12 cycles | 5 cycles | `repairs_signoff_2` (bench `+test=latency`) |
| Outline | die <= 2,166,000 um2 | 3,603.4 x 601.0 um (2,165,691 um2), LEF equal to release 2.1's | `repairs_signoff_2` (`goals`, `rebuilt`) |
| Static IR drop per rail | <= 3% | 0.061% VDD (0.727 mV), 0.064% VSS (0.764 mV) at 22.3 mW | `repairs_signoff_2` (`ir`, with the chip's feed points) |
| Size | about 31,000 instances planned | 16,412 cells in the synthesis (the sign-off's count), ten SRAM macros; 1,516 hold cells, 421 in the shift class | `repairs_signoff_2` (`size`, `placement`) |
| DRC, LVS | clean | 0 DRC violations (862 rules); LVS matched | `repairs_signoff_2` (`drc`, `lvs`) |
| Coverage | 90% lines and branches | 100% lines (846 of 846), 100% branches (282 of 282) | `repairs_signoff_2` (`coverage`) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 (3 proved equivalent, 2 set aside; survivor `apb_settle`, under Status), 20 of 20 (5 proved equivalent) | `repairs_signoff_2` (`mutants`) |

Skew is the spread of the register and macro clock arrivals of one domain
(`make clock-skew`); the readout domain is the registers behind the rate
switch.

## Build and test

The test command is

    make ci

It runs the sign-off checks of the RTL and testbench (`signoff run
signoff/icecap_l1b.toml --only lock,design,bench,coverage,mutants`), the proof
that bank 3's expected tag loaded on the inverted enable changes no output
(`make prove-expected-tag`; that mutant survived releases 1.0 and 1.1), the
proof that mutant 11 changes no output (`make prove-read-pointer-reset`), the
upsets of the triplicated configuration (`make config-upset`), the flow
through placement and scan stitching, `signoff run --early` on the scan
database, the floorplan check and the check that `presetn` reaches the core's
write path only through its synchronizer (`make presetn-paths`). Beside these
it runs the same for the six-bank derivative (`make PRODUCT=l1b6 ci-l1b6`: its
testbench, coverage and mutants, `make prove-ring-writer`, `make ring-sweep`,
its flow through scan stitching, `--early` and the floorplan check) and for
the speed grade (`make PRODUCT=l1b_132 ci-l1b_132`: its flow through scan
stitching, `--early`, the floorplan check, `make prove-head-select`, its
testbench, coverage and mutants at 7.56 ns, and coverage and mutants of its
sources with the bench at 8.316 ns), each side with its log in `build/`. `.ci/run` calls it on a
clean clone with an empty HOME.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`,
`final` (GDS) and `views` (hand-off netlist, SPEF, SDC, LEF and Liberty) run
the flow stage by stage, each from the checkpoint of the one before; a stage
runs again when the content of one of its inputs changes. The stage
`flow/spare.tcl` places spare cells for changes in the metal layers between
placement and scan stitching (the specification's Spare cells section,
[runs/spare_cells.rst](runs/spare_cells.rst)). `make signoff` lays out the
eight-bank block (release 2.2), the six-bank derivative (release 3.1) and the
speed grade (release 4.1) from the sources side by side, runs the whole
sign-off of the three (`signoff/icecap_l1b.toml`, `signoff/icecap_l1b6.toml`
and `signoff/icecap_l1b_132.toml`), staggered so that at most two coverage
builds overlap, and then the project's own checks (`check-floorplan`,
`scan-shift`, `clock-skew`, `reset-sim`, `presetn-paths`) on each final
database. `PRODUCT=l1b6` or `PRODUCT=l1b_132` on any flow or check target runs
it on the derivative or the grade. The sign-off's `faults` check plants a bad
input from tests/cases for each of these checks in a copy of the build and
sees it fail (`scripts/plant_case.tcl` puts a case into a built database).
Results go to `build/`, which may be a link to a cache folder. `make
clock-skew` judges skew and insertion on the routed database with its
extracted parasitics and prints the clock-tree database's figures as an
estimate.

Reports for closure and hand-off: `make delay-cells` (hold cells by class and
by the repair session that added them), `make power-breakdown` (power by
kind, unit and register group from a sign-off run's power table, activity and
final netlist), `make electrical-margin` (pins above 80% of a slew or
capacitance limit), `scripts/clock_slew.tcl` (clock-pin slew at typical),
`make rate-switch-timing`, `make liberty-arcs`, `make pin-table` (writes
doc/pin_table.rst), `make update-views` (copies the LEF and Liberty views
into views/), `make work-list` (the speed grade's work list from the
eight-bank block's routed database) and `scripts/integration_tables.py`
(writes the insertion-delay table of the integration notes from the views).

Required tools: `signoff` (the sign-off command; only its SIGNOFF PASS signs
the design off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`. The proofs need SymbiYosys with Yosys-ABC and Yices, and `make
l1b6-sources` and `make l1b_132-sources` need `patch`.

## Status

Releases 2.2, 3.1 and 4.1 carry four repairs of the RTL (section Repairs
below): a `LATENCY` write is refused while a trigger is in flight, the ring
tail's validity comes from the same latency as its table word, an
`ECC_TEST` pattern written as the waiting one is applied is kept, and
`presetn` reaches the core's write path only through a synchronizer on
`clk_core`. Each release is laid out from the sources, and the four tests
pass on the RTL and on both netlists of each. A whole sign-off from a clean
clone beside the locked files (run `repairs_signoff_2`) gave SIGNOFF PASS for all three (icecap_l1b 31 checks, icecap_l1b6 31, icecap_l1b_132 32),
and the project's checks passed on all three final databases. Plain `make
signoff` on a clean clone of fa7afd5 with no `build/` and an empty HOME (run
`clean_signoff_fa7afd5`, 84 min) gave SIGNOFF PASS for all three again
(32, 32 and 33 checks: the `record` check, that the main figures lie within
2% of [runs/signoff.csv](runs/signoff.csv), is among them) with the same
figures to the digits given here, and the project's checks passed. The pending
list, [tb/pending](tb/pending), is empty.

Closed:

- RTL of every unit, reference model and self-checking testbench (twelve
  runs, with a part for each of the repairs), with coverage and mutants in
  CI. The model decodes each ring word by
  its syndrome, so it predicts any `ECC_TEST` pattern, and `ECC_TEST_CLUSTER`
  aims the pattern at any cluster, so the decoders and tag checks of every
  bank are exercised from the ports (bench run `ecc_banks`).
- Flow from synthesis to GDS and hand-off views: setup and hold met in all
  three modes at slow, typical and fast, every slew, capacitance and
  clock-pin slew within its limit, no routing or antenna violation, DRC and
  LVS clean, static drop far under its limit.
- Power: 62 clock gates added on register groups that hold most cycles (90
  in all beside the rate switch's two), clock-tree leaves of `sg13g2_buf_8`,
  and the gated branches of the core tree balanced
  at their gates (specification, Power and Size sections).
- Spare cells for metal-only changes: 18 groups of 14 cells along the strip
  and at the configuration, APB, trigger match and packet builder, inputs
  tied, outputs free, the 18 spare flip-flops on their unit's clock tree and
  in the scan chains; `make check-floorplan` counts them by region.
- Scan: eight chains of 480 to 481 flip-flops with four lockup latches, each
  ending on a flip-flop reset from a port, with the flops' scan enable and
  `scan_out` held low by `scan_mode` in functional use; the shift simulation passes on the final
  netlist (`make scan-shift`), and the four-state reset simulation finds every
  output known after each reset (`make reset-sim`).
- ECO 2's change (an APB write that the core has answered keeps its answer
  through a core reset), made for release 2.1 in the metal layers on release
  2.0's database, is part of the sources from release 2.2 on.
- The project's checks fail on a planted bad input in every whole sign-off
  (`faults`, eight entries for release 2.2, seven for release 3.1, six for release 4.1).
- Hand-off views for both link rates in [views/](views/) (release 3.1's in
  views/icecap_l1b6/, release 4.1's in views/icecap_l1b_132/), compared with
  the rebuilt ones by the whole sign-off; integration notes and pin order in
  [doc/integration.rst](doc/integration.rst).

Not agreed yet: the pin order with the four neighbours (see the integration
notes). Thin margins: the narrowest `ro_clk` phase at the routed pin is
6.221 to 6.228 ns against 6.2 ns in the three releases, the derivative's
clk_core skew at slow is 0.571 ns against 0.6 ns, and the grade's setup slack
at slow is +0.092 ns.

Weaknesses found and not mended:

- Mutant 11 (the reset of the FIFO's read-pointer synchronizer's first stage
  lost) is caught by no bench run, since it changes no output: `make
  prove-read-pointer-reset` proves by k-induction that the FIFO with either
  reading of the mutant gives the same outputs and macro pins as the
  original (the macro's contents cut out, pointers equal at the start). The
  sign-off's own proof of it still decides its verdict there and can time
  out on a loaded machine, as it did for release 2.0's configuration in run
  `release_2_1` (29 of 30, above the bar of 26).
- An upset of the `cfg_rate` output flop can remove one `ro_clk` pulse: in
  one of three phases of `make config-upset` the rate switch's synchronizer
  took the one-cycle pulse and `ro_clk` had an 18.712 ns low phase. The
  interface says nothing of upsets of the voted outputs, and the bench prints
  it as a note. The correction of every copy and voted output is tested
  (`make config-upset`, 96 checks).
- The scan hops between clock leaves keep their hold cells (473 in the shift
  class); reordering the chains after the tree was planned and not made.
- An APB write can take effect and still complete with `pslverr` in two
  windows around a core reset (interface description, APB): a write carried
  out in the 2.5 `pclk` cycles before `rst_core_n` falls, and a write sent
  just after a core reset shorter than about two `pclk` cycles. Software reads
  the register back after such a `pslverr` (integration notes). Both need a
  change of the base layers. The second window has no bench run.
- An APB master that drops `psel` before `pready` (outside APB3) leaves its
  access open, and the slave answers it in the access phase of the next
  access, whose own request is not sent. The interface now specifies it, and
  no bench run tests it.
- `presetn` during an access (review finding 10 of release 2.1) is specified
  and has no bench run. That its assertion reaches the core's write path only
  through the synchronizer is checked on the synthesized netlist (`make
  presetn-paths`), not in simulation.
- Mutant 7 of the whole sign-off (`apb_settle` loaded with 0, so the settle
  after an APB reset ends one `clk_core` cycle earlier) survives the bench.
  By reading, not by proof: the APB slave leaves its own reset at the second
  rising edge of `pclk` after `presetn` rises, at least 50 ns later, while the
  settle ends at the third `clk_core` edge, so no request can arrive in that
  cycle.
- A `LATENCY` write is refused while a trigger is in flight, and with the
  link stopped (`ro_en` 0) and the FIFO full the queue does not drain, so
  software must set `ro_en` before it changes the latency.
- The derivative's hold at the `ro_clk` pin in shift rests on the readout
  tree's later place in shift, which the legs stage sets at slow only.
- The `ro_clk` duty pair is one fixed choice of cells for all three
  releases. The distortion it leaves moved by about 45 ps between two
  layouts of the derivative, and the flow does not choose the pair from the
  routed database.
- The routed ECO moves the tie cell of a spare net whose extraction misses a
  load and routes the net again (the eight-bank block's
  `spare_column_2_0_low_2`, moved 12 sites). Why the extraction split the
  net while the routing check and LVS found it whole was not found.
- Releases 2.0, 2.1 and 3.0 take the flops' scan enable from `scan_en`
  alone, so with `scan_en` raised and `scan_mode` low their chains shift on
  the functional clocks.
- The derivative's synthesis keeps one flip-flop that equals another
  (`kept_registers`), because the sign-off's proof of the netlist against
  the RTL could not pair the merged register, which has no reset.

RTL freeze: the RTL was frozen at commit 7dd45a4. From there on an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message; each clock gate of release 2.0 names the power table that gave it.

## Repairs (releases 2.2, 3.1 and 4.1)

Four faults of the RTL were in the sources of releases 2.1, 3.0 and 4.0, and
in release 2.0 where it shares them. Each mend is in the sources that all
three products are made from, with the specification's and the interface
description's sentences on its mechanism. The record, with the failing lines
before each mend, is [runs/repairs.rst](runs/repairs.rst).

| Fault | Mend | Test |
|---|---|---|
| A `LATENCY` raise with triggers still queued left a trigger of the old latency as the ring tail, so the crossings of new triggers were overwritten | A `LATENCY` write is refused with `pslverr` while a trigger is in flight, from its L1 accept until one cycle after its packet is built (interface description, Registers) | bench run `queue` (part `latency_in_flight`) |
| A `LATENCY` write after a core reset paired a table word from before the reset with a valid flag for one crossing, which dropped a crossing that fitted | The tail's validity is computed with the latency of the word's read address and carried with the read (specification, Ring tail and drop rule) | bench run `latency` (part `latency_after_reset`) |
| An `ECC_TEST` pattern written in the cycle in which the waiting one was applied was cleared unused | config_regs keeps a pattern loaded at the edge that applies the waiting one | bench run `ecc` (part `ecc_follow`) |
| `presetn`'s asynchronous assertion reached the data of configuration registers that it does not reset, so a voted register could keep a mix of old and new bits | `presetn` passes a two-stage synchronizer on `clk_core` before the settle, the request synchronizer and the configuration gate see it; the APB request fields have no reset; the rate copies keep their asynchronous reset. `presetn` must now be low for at least two `clk_core` cycles | `make presetn-paths` on the synthesized netlist: 279 paths before the mend, none after |

Each test failed on the sources before the mend, at eight and six banks and
at 7.56 ns, and passes after it on the RTL and on both netlists of the three
releases.

The three products are laid out from synthesis to GDS. ECO 2 is now part of
the sources, so the eight-bank block is built in one pass and its LEF is the
same file as release 2.1's. Settings that follow from the routed builds of
the repaired sources (runs `repairs_build` and `repairs_build_2`,
[runs/repairs.rst](runs/repairs.rst)):

- The flops' scan enable is `scan_en` gated by `scan_mode` in every
  product, as in release 4.0. With `scan_en` alone the chains shifted on the
  functional clocks in bench run `latency`, and a 1 reached `prdata` on the
  final netlists of the first layouts of releases 2.2 and 3.1.
- The `ro_clk` duty pair is `sg13g2_nand2_2` ahead of `sg13g2_nor2_1` in
  every product. Of the pairs tried on the first layouts, it left the
  narrowest phases closest to half the period at both corners. The
  derivative's first layout had 6.194 ns at slow with its own pair.
- The routed ECO puts a buffer at every SRAM output above 90% of its
  capacitance limit, since the resizer buffers no macro output (the first
  layouts had 67.66 fF and 64.56 fF against 64 fF), and moves the tie cell of
  a net whose extraction misses a load before routing it again.
- The eight-bank block buffers its scan_clk leg before the legs are balanced,
  as the derivative and the grade do, the derivative aims its readout tree
  0.15 ns later in shift instead of 0.25 ns, and the routed ECO skips buffer
  removal, which crashed the resizer on one eight-bank build.

The testbench's model of a core reset met by an APB write now takes the write
edge from the clock, the fourth clk_core edge after edge 1, and run
`ring_full` starts the link early enough for the queue to drain before its
marked triggers. Both intervals were fixed in ns, so the two runs failed at
7.56 ns while the design behaved as specified. They now pass at 7.56 ns, and
the grade's coverage and mutants run at its own period.

Figures of each release before and after the repairs. Those of releases 2.1,
3.0 and 4.0 are from runs `release_2_1`, `release_3_0` and `release_4_0`, and
those of releases 2.2, 3.1 and 4.1 from run `repairs_signoff_2` (commit
4dcd84f) and the project's scripts on the databases of run `repairs_build_2`,
which that run rebuilt.

| Figure | 2.1 | 2.2 | 3.0 | 3.1 | 4.0 | 4.1 |
|---|---|---|---|---|---|---|
| Setup at slow (sign-off) | +0.559 | +0.593 | +0.527 | +0.503 | +0.178 | +0.092 |
| Hold, every mode and corner (sign-off) | +0.079 | +0.056 | +0.044 | +0.057 | +0.059 | +0.048 |
| clk_core skew slow / fast, insertion (ns) | 0.429 / 0.238 / 2.934 | 0.435 / 0.174 / 2.640 | 0.460 / 0.200 / 2.751 | 0.571 / 0.248 / 2.843 | 0.478 / 0.185 / 2.754 | 0.402 / 0.223 / 2.846 |
| scan_clk skew at slow (ns) | 0.465 | 0.435 | 0.470 | 0.571 | 0.478 | 0.402 |
| Narrowest routed `ro_clk` phase, slow / fast (ns) | 6.234 / 6.226 | 6.228 / 6.225 | 6.224 / 6.216 | 6.223 / 6.225 | 6.215 / 6.233 | 6.223 / 6.221 |
| Power, workload run (mW, bound) | 22.52 (27.3) | 22.33 (27.3) | 19.51 (20.5) | 19.50 (20.5) | 24.37 (26.3) | 24.49 (26.3) |
| Standard-cell area (um2, bound) | 522,763 (522,778) | 522,212 (522,778) | 464,022 (485,000) | 462,801 (485,000) | 520,671 (549,000) | 521,056 (549,000) |
| Synthesized cells (sign-off's count) | 16,440 | 16,412 | 14,148 | 14,298 | 16,426 | 16,500 |
| Hold cells (shift class) | 1,677 (473) | 1,516 (421) | 1,615 (415) | 1,412 (327) | 1,462 (410) | 1,406 (350) |
| Static drop, worst rail | 0.063% | 0.064% | 0.062% | 0.062% | 0.060% | 0.053% |
| Worst SRAM output load at slow (limit 64 fF) | | 48.56 fF | | 52.39 fF | | 33.34 fF |
| Bench runs passing | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 10 of 12 | 12 of 12 |
| Mutants, all / control | 30 / 20 | 29 / 20 | 30 / 20 | 29 / 20 | 30 / 20 (bench at 8.316 ns) | 29 / 20 |

The hold cells of releases 2.2, 3.1 and 4.1 come from `make delay-cells` on
the final databases, the `ro_clk` phases from `make rate-switch-timing` and the
skew from `make clock-skew`.

![routed layout of release 3.1, spare cells in magenta](runs/routed_release_3_1.png)

![routed layout of release 4.1, spare cells in magenta](runs/routed_release_4_1.png)

## Earlier releases

Releases 2.0, 2.1, 3.0 and 4.0 were built from the sources before the
repairs. They are rebuilt and signed off at commit 9185027 (`git checkout
9185027`, then `make signoff SIGNOFF_FLAGS=--record`), where release 2.1 is
still ECO 2 on release 2.0's routed database. ECO 2's patches and scripts
(`eco/`, `flow/eco2.tcl`, `flow/eco2_route.tcl`, `flow/eco2_splice.tcl`,
`flow/eco2_image.py`, `flow/settings/eco2.tcl`, `scripts/eco2_endpoints.tcl`
and `signoff/icecap_l1b_eco2.toml`) stay in the tree and run at that
commit. They are no longer part of the build or CI, since the sources now
hold ECO 2's change.
The sections below describe each release as it was built there.

### Release 4.0

Release 4.0 is ICECAP-L1B-132, the eight-bank block closed with clk_core at
7.56 ns (132.28 MHz), 10% above the chip's clock, as a drop-in replacement
for release 2.1: release 2.1's function cycle for cycle at the ports, and
release 2.0's outline, pins, pin order, macros, grid, spare cells and scan
plan. Its LEF is equal to release 2.1's, and its views keep the cell name
`icecap_l1b`. The plan is in the specification (ICECAP-L1B-132), its review in
[doc/design_review.rst](doc/design_review.rst) (Release 4.0 review), the
integration notes in [doc/integration.rst](doc/integration.rst) (132 MHz
speed grade) and the record in [runs/release_4_0.rst](runs/release_4_0.rst).

![routed layout of release 4.0, spare cells in magenta](runs/routed_132.png)

`make l1b_132-sources` copies rtl/, tb/ and design.json to
`build/l1b_132/src`, applies release 2.1's patches and `l1b_132/rtl.patch`,
and sets clk_core to 7.56 ns in the copy's design.json. The mode files in
`constraints/icecap_l1b_132/` set the period and the crossing bound of 7.5 ns
and read the release's own. The settings in `flow/settings/l1b_132/` add, at
the tree stage, the SRAM clocks one buffer above their leaves and the
tree-stage buffering of long wires; at the legs stage, the capture registers'
lag behind their SRAM and the readout tree's place in shift; and at the scan
stage, the flops' scan enable gated by `scan_mode`.

    make PRODUCT=l1b_132 views       # the grade and its views in build/l1b_132/flow/views/
    make work-list                   # release 2.0's routed endpoints by class at 8.316 and 7.56 ns
    make prove-head-select           # the retimed queue-head select against release 2.1's
    make function-l1b_132-chip-clock # coverage and mutants of the grade's sources at 8.316 ns

The work list from release 2.0's routed database held three classes under
0.9 ns: the bank reads (33 of 192 endpoints missing at 7.56 ns, worst -0.055
ns), the queue-head select (worst -0.197 ns) and the table read (+0.111 ns).
The queue head is now loaded from a register that holds the next read
pointer a cycle early (+1.5 ns on the routed grade). The bank and table
reads are closed by the capture registers' clock lagging their SRAM's: each
SRAM hangs one buffer above its leaf, and each bank's gate is delayed until
its capture registers follow. Three trees were tried before routing; the
second routed with 0.689 ns of clk_core skew and the third closed.

A clean clone of commit f61bf19 beside the locked files ran `make signoff
SIGNOFF_FLAGS=--record` (run `release_4_0`, 95 minutes; the clone was moved
to 6b8ba28, which adds the grade's Liberty views copied from this build,
before the grade's sign-off began). Releases 2.0, 2.1 and 3.0 signed off
(SIGNOFF PASS, 31, 32 and 31 checks) with their DEFs equal byte for byte to
those of run `release_3_0`. The grade ended **SIGNOFF OPEN**: 28 checks
passed, among them goals, faults, frozen (the outline, ports, pins and pin
order of release 2.1), equiv, rtl, drc and lvs, and bench, coverage, mutants
and gatesim stand open on two runs of the locked testbench that fail at 7.56
ns (below). The project's checks passed on all four final databases. With
the record committed, `signoff run --release` on the same build gave SIGNOFF
PASS for releases 2.0, 2.1 and 3.0 (32, 33 and 32 checks, record 20 of 20)
and SIGNOFF FAIL for the grade on the same two bench runs (run
`release_4_0_bars`).
A clean clone of the final commit cac65ec, on another machine of the same
kind and not moved during the run, repeated both (runs `release_4_0_clean`,
102 minutes, and `release_4_0_clean_bars`): the same verdicts, the record
equal byte for byte, the three releases' DEFs unchanged and the grade's views
equal to those committed.

Release 2.1 against release 4.0. Every figure of release 2.1 is from run
`release_2_1` (commit fc22469) and every figure of release 4.0 from run
`release_4_0` (commit f61bf19) unless named.

| Figure | Release 2.1 at 8.316 ns | Release 4.0 at 7.56 ns |
|---|---|---|
| Outline, pins, LEF | 3,603.4 x 601.0 um | the same (LEF equal) |
| Setup at slow, func_640 and func_320 | +0.559 ns | +0.178 ns (bank 3 read) |
| Hold, every mode and corner (sign-off) | +0.079 ns | +0.059 ns (scan_shift at fast; +0.081 ns in func) |
| clk_core skew at slow / fast, insertion (limit 0.6 / 3.0 ns) | 0.429 / 0.238 / 2.934 ns | 0.478 / 0.185 / 2.754 ns |
| scan_clk skew at slow / fast | 0.465 / 0.248 ns | 0.478 / 0.185 ns |
| Readout insertion at slow, func_640 (limit 2.7 ns) | 1.136 ns | 1.143 ns |
| Narrowest routed `ro_clk` phase, slow / fast (limit 6.2 ns) | 6.234 / 6.226 ns | 6.215 / 6.233 ns |
| Bank reads / table read / queue-head select at slow | +0.701 / +0.867 / +0.559 ns (-0.055 / +0.111 / -0.197 ns read at 7.56 ns) | +0.178 / +0.325 / +1.591 ns |
| Hold cells (shift class) | 1,677 (473) | 1,462 (410) |
| Power, workload run, func_640, typical (bound) | 22.52 mW (27.3) | 24.37 mW (26.3) |
| Standard-cell area (bound) | 522,763 um2 (522,778) | 520,671 um2 (549,000) |
| Utilization at the start / routed | 52.3% / 62.8% | 52.3% / 62.7% |
| Cells at synthesis, buffers and ties aside / placed | 16,381 / 28,159 | 16,367 / 27,923 |
| Trigger rate at 320 Mb/s, latency | 1,083.2 kHz, 5 cycles | 1,083.2 kHz, 5 cycles |
| Static drop per rail | 0.063% | 0.060% |
| Bench runs passing | 12 of 12 | 10 of 12 |
| Mutants, all / control | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 with the bench at 8.316 ns |

Skew comes from `make clock-skew`, the `ro_clk` phases from the routed timing
of the flow, the hold cells from `make delay-cells` and the classes from
`make work-list` and its reading of the grade's final database; the record
gives each bank's SRAM and capture-register arrivals.

Open for the grade:

- Two runs of the locked testbench fail at 7.56 ns, on the RTL, on both
  netlists and on release 2.1's own sources, and pass at 7.95 ns and slower
  (listed in the pending list at commit 9185027). `core_reset`: the model fixes the window in
  which a RATE write met by a core reset counts as taken at edge 1 + 25 ns,
  three cycles of 8.316 ns, where the design's write edge (the fourth clk_core
  edge) comes from 22.9 ns. `ring_full`: the bench leaves a fixed number of
  crossings for the link to drain before the marked triggers, and at 7.56 ns
  one packet fewer drains, so its model refuses a trigger that the design
  would take. The testbench is locked for this release, so the runs stand as
  listed misses, and with them the grade cannot sign off: coverage and
  mutants cannot run at 7.56 ns, and the same two runs fail at gate level.
  Coverage and mutants of the same sources with the bench at 8.316 ns pass at
  100% and 30 of 30 / 20 of 20 (`make function-l1b_132-chip-clock`).
  Release 4.1's testbench takes both intervals from the clocks (section
  Repairs).
- Thin margins: the narrowest `ro_clk` phase at slow is 6.215 ns (15 ps in
  hand), hold in shift at fast is +0.059 ns at the `ro_clk` pin, and the
  bank reads have +0.178 ns.
- The lag of the capture registers behind an advanced SRAM is met at slow,
  where the reads are decided, and not at fast, where it is +0.02 to +0.18 ns
  against a buffer delay of about 0.1 ns and the reads have more than 4 ns.
- The chains were not reordered after the tree, as release 2.0 planned.

### Release 3.0

Release 3.0 is ICECAP-L1B6, the six-bank derivative for the outer modules:
release 2.1's design (ECO 2 included) at `NBANKS` = 6, with a ring of 3,072
entries in six 512x32 banks, at most six clusters stored per crossing and up
to 12 pulled in the two read slots of a crossing. The table, the FIFO and
every port, register, clock, mode, packet format and port budget are the
eight-bank block's. It has its own outline (3,269.76 x 548.10 um), floorplan,
clock trees and closure, and its views carry the cell name `icecap_l1b6`, so
both blocks can stand in one library. The plan is in the specification
(ICECAP-L1B6, Six banks), its review in
[doc/design_review.rst](doc/design_review.rst) (release 3.0 review), the
integration notes in [doc/integration.rst](doc/integration.rst) (Six-bank
derivative) and the record in [runs/release_3_0.rst](runs/release_3_0.rst).

![routed layout of release 3.0, spare cells in magenta](runs/routed_l1b6.png)

The derivative is made from the same sources. `make l1b6-sources` copies
rtl/, tb/ and design.json to `build/l1b6/src` and applies release 2.1's
patches and then `l1b6/rtl.patch` and `l1b6/tb.patch`, which set six banks
and name the top module `icecap_l1b6`. The flow's settings in
`flow/settings/` are followed stage by stage by those in
`flow/settings/l1b6/` (outline, table place, tree-stage wire buffering,
`ro_clk` duty cells, the readout tree's place in shift, registers kept apart
in synthesis), which leave releases 2.0 and 2.1 as they were built.

    make PRODUCT=l1b6 views          # the derivative and its views in build/l1b6/flow/views/
    make function-l1b6               # testbench, coverage and mutants at six banks
    make prove-ring-writer ring-sweep   # the six-bank ring arithmetic, by proof and by sweep

A clean clone of commit e02d6e2 beside the locked limits ran `make signoff
SIGNOFF_FLAGS=--record` (run `release_3_0`, 79 minutes; the clone was moved
to fd5e114, which adds only documents and the derivative's committed views,
before the sign-off step began). Releases 2.0 and 2.1 came out with DEFs
equal byte for byte to those of commit fc22469's clean build (run
`release_2_1`). Every check of the three configurations passed but
`coverage`, which could not run in any of them: with three coverage builds at
once the compiler was killed for want of memory. Run on the same build at
most two at a time (run `release_3_0_coverage`), coverage passed for each,
with 100% of lines and branches. `make signoff` now starts the derivative's
run eight minutes after the others. The project's checks passed
on all three final databases. With the record committed, `signoff run
--release` on the same build (clone at 77bfa34) gave SIGNOFF PASS for all
three, each a whole run with coverage: 32 checks passed for release 2.0, 33
for release 2.1 and 32 for release 3.0, `record` 20 of 20 each (run
`release_3_0_bars`).

Release 2.1 against release 3.0. Every figure of release 2.1 is from run
`release_2_1` (commit fc22469) and every figure of release 3.0 from run
`release_3_0` (commit e02d6e2) unless named.

| Figure | Release 2.1 (`icecap_l1b`) | Release 3.0 (`icecap_l1b6`) |
|---|---|---|
| Banks, ring entries, clusters stored per crossing | 8, 4,096, 8 | 6, 3,072, 6 |
| Die (bound) | 3,603.4 x 601.0 um, 2,165,691 um2 (2,166,000) | 3,269.8 x 548.1 um, 1,792,155 um2 (1,850,000) |
| Cells at synthesis, buffers and ties aside | 16,381 | 14,089 |
| Cells placed and routed (planned) | 28,159 (31,000) | 24,455 (25,500) |
| Standard-cell area (bound) | 522,763 um2 (522,778) | 464,022 um2 (485,000) |
| Power, workload run, func_640, typical (bound) | 22.52 mW (27.3) | 19.51 mW (20.5) |
| Setup at slow, func_640 and func_320 | +0.559 ns | +0.527 ns |
| Hold at fast, functional modes / scan_shift (flow timing) | +0.079 / +0.079 ns | +0.080 / +0.056 ns |
| Hold, every mode and corner (sign-off) | +0.079 ns | +0.044 ns |
| clk_core skew / insertion at slow (limit 0.6 / 3.0 ns) | 0.429 / 2.934 ns | 0.460 / 2.751 ns |
| scan_clk skew at slow in scan_shift | 0.465 ns | 0.470 ns |
| Narrowest routed `ro_clk` phase, slow / fast (limit 6.2 ns) | 6.234 / 6.226 ns | 6.224 / 6.216 ns |
| Hold cells (shift class) | 1,677 (473) | 1,615 (415) |
| Trigger rate at 320 Mb/s (bench `+test=workload`) | 1,083.2 kHz, 8-cluster packets | 1,382.1 kHz, 6-cluster packets |
| Trigger to first FIFO word | 5 cycles | 5 cycles |
| Static drop per rail | 0.063% | 0.062% |
| Mutants, all / control | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 |
| DRC, LVS | clean | clean |

Skew and `ro_clk` phases come from `make PRODUCT=l1b6 clock-skew` and
`rate-switch-timing` on the release build, and the hold cells from `make
delay-cells`, with release 2.0's figures from run `release_2_0`.

Open for the derivative: the two reset windows of release 2.1 (the
derivative keeps them, as specified), the pin order (offered with the
eight-bank block's, not agreed), the thin margin of the narrowest `ro_clk`
phase at fast (16 ps), and the hold margin in shift at the `ro_clk` pin,
which rests on the readout tree's place in shift. Coverage of the release
build was judged in a run of its own.

### Release 2.1

Release 2.1 is ECO 2, a change in the metal layers on release 2.0's routed
database. The APB slave now keeps a write that the core has answered without
error through a core reset, so an access that waits for a late `penable`
when `rst_core_n` falls completes without `pslverr` where release 2.0 gave
`pslverr` although the write had taken effect. Accesses in APB3 order behave
as in release 2.0. The outcome of every timing of a core reset against an
access, with the two windows that remain, is in the interface description
(APB); the plan is in the specification (Release 2.1 change) and its review
in [doc/design_review.rst](doc/design_review.rst) (release 2.1 review). The
record is [runs/eco_2.rst](runs/eco_2.rst).

![changed wires of release 2.1 on Metal1 to Metal3](runs/eco_2.png)

The change is `eco/rtl.patch` and `eco/tb.patch` on release 2.0's sources,
which stay as they are. `make ECO=eco2 views` applies the patches to a copy
in `build/eco2/src`, synthesizes it for the equivalence check, rewires nine
spare cells of `spare_u_apb_0` in release 2.0's final database
(`flow/eco2.tcl`), routes the 23 touched nets on Metal2 and Metal3 in a
scratch design that holds every other wire (`flow/eco2_route.tcl`), copies
their wires back (`flow/eco2_splice.tcl`) and runs release 2.0's final
stages and views. No cell is added, removed, moved or resized. Metal1, Via1,
Metal2, Via2 and Metal3 change; Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1 and every base layer are release 2.0's, which the sign-off's
`frozen` check holds. `make check-floorplan` on the release 2.1 database
counts 9 spares used and 243 left (19 in the APB region).

    make views               # release 2.0, the base of the ECO
    make ECO=eco2 views      # release 2.1 and its views in build/eco2/flow/views/

A clean clone beside the locked limits ran `make signoff
SIGNOFF_FLAGS=--record` (run `release_2_1`, 85 minutes, commit fc22469,
[runs/eco_2.rst](runs/eco_2.rst)): SIGNOFF PASS for release 2.0 (31 checks
passed, frozen, levels and record not applicable, `goals` 8 of 8, `faults` 6
of 6) and for release 2.1 (`signoff/icecap_l1b_eco2.toml`: 32 checks passed,
levels and record not applicable, `frozen` 13 of 13, `goals` 15 of 15,
`faults` 7 of 7), and the project's checks passed on both final databases.
With the record it wrote committed, `signoff run --release` on the same build
gave SIGNOFF PASS for both, 32 checks passed for release 2.0 and 33 for
release 2.1, `record` 20 of 20 each (run `release_2_1_bars`; the release
bars leave out the kit's extra DRC rules, which the whole run kept). The commits after fc22469 add
these records and change no input of the build.

Release 2.0 against release 2.1. Every figure of release 2.0 is from run
`release_2_0` (commit c341a16) and every figure of release 2.1 from run
`release_2_1` (commit fc22469) unless named.

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Bench run `+test=core_reset` with the reset sweep of `eco/tb.patch` | fails, 34 late-penable writes answered with `pslverr` (run `eco2_bench`) | passes, 254 accesses swept (run `eco2_bench` and `release_2_1`) |
| Cells added, removed, moved, resized | - | 0, 0, 0, 0 |
| Nets rerouted | - | 23 (goal at most 23) |
| Masks changed | - | Metal1, Via1, Metal2, Via2, Metal3 |
| Spare cells used | 0 of 252 | 9 of 252 |
| Power, workload run, func_640, typical | 22.52 mW | 22.52 mW |
| Standard-cell area | 522,763 um2 | 522,763 um2 |
| Setup at slow, func_640 and func_320 / scan_shift | +0.559 / +9.452 ns | +0.559 / +9.452 ns |
| Hold at fast, every mode | +0.079 ns | +0.079 ns |
| Setup / hold at `u_apb.pslverr_reg/D` (`make eco2-endpoints` on the working build, whose databases equal those of run `release_2_1`) | +6.007 / +0.526 ns | +5.484 / +0.323 ns |
| clk_core skew and insertion at slow | 0.429 / 2.934 ns | 0.429 / 2.934 ns |
| Narrowest routed `ro_clk` phase | 6.226 ns (fast) | 6.226 ns (fast; `make ECO=eco2 rate-switch-timing` on the working build) |
| Static drop | 0.063% | 0.063% |
| DRC, LVS | clean | clean |

### Release 2.0

Release 2.0 takes release 1.1's function into the RTL, recovers power and
carries spare cells, so that the next functional change can be made in the
metal layers only. It is built from the sources through the whole flow, with
the outline of release 1.0. The plan with its estimates is in the
specification (Power, Spare cells), its review in
[doc/design_review.rst](doc/design_review.rst) (release 2.0 review), and the
record with each change's measured effect and what was tried and dropped in
[runs/power_recovery.rst](runs/power_recovery.rst).

A clean clone of commit c341a16, beside the locked limits, ran `make signoff
SIGNOFF_FLAGS=--record` (run `release_2_0`,
[runs/release_2_0.rst](runs/release_2_0.rst)): SIGNOFF PASS, 31 checks passed, frozen, levels and record not
applicable, `goals` 8 of 8 (power 22.52 mW against 27.3, cell area 522,763
against 522,778 um2), `faults` 6 of 6, and the project's checks passed on
the same database. With the record it wrote
committed, `signoff run signoff/icecap_l1b.toml --release` on the same build
gave SIGNOFF PASS, 32 checks passed, frozen and levels not applicable,
`record` 20 of 20 (run `release_2_0_bars`; the release bars leave out the
kit's extra DRC rules, which the whole run kept). The commits after c341a16 add these
records and change no input of the build.

Release 1.1 against release 2.0. Power by kind comes from `make
power-breakdown` on each run's power table; every figure of release 1.1 is
from run `release_1_1` (commit 9f314e6) unless named, every figure of release 2.0 from run
`release_2_0` (commit c341a16).

| Figure | Release 1.1 | Release 2.0 |
|---|---|---|
| Power, workload run, func_640, typical | 32.12 mW | 22.52 mW |
| clock buffers and wires | 11.28 mW (1,174 cells) | 7.76 mW (1,703 cells) |
| register clock pins, ungated / gated | 8.22 / 2.13 mW (1,851 / 1,973 flops) | 1.67 / 3.07 mW (519 / 3,306 flops) |
| clock gates | 0.10 mW (30) | 0.31 mW (92) |
| hold cells | 0.85 mW | 0.62 mW |
| macros | 6.07 mW | 6.06 mW |
| logic, with register outputs | 3.47 mW | 2.96 mW |
| spare cells | - | 0.08 mW |
| Standard-cell area | 522,778 um2 | 522,763 um2 |
| Placed cells | 28,347 | 28,159 |
| Hold cells (`sg13g2_dlygate4sd3_1`) | 1,845 | 1,677 |
| Spare cells | none | 252, with 90 tie cells (3,919 um2) |
| Setup at slow, func_640 and func_320 | +0.058 ns | +0.559 ns |
| Hold at fast, func / scan_shift | +0.083 / +0.040 ns | +0.079 / +0.079 ns |
| clk_core skew and insertion at slow | 0.489 / 2.426 ns | 0.429 / 2.934 ns |
| scan_clk skew at slow | 0.489 ns | 0.465 ns |
| Narrowest routed `ro_clk` phase | 6.210 ns at slow (run `signoff_release`, commit 8763120; release 1.1 kept release 1.0's readout tree) | 6.226 ns (fast), 6.234 ns (slow) |
| Static drop | 0.07% | 0.063% |

The hold cells of release 2.0 by class, against the baseline of the same RTL
before the changes (run `r2_baseline`, 1,525), are in the power recovery
record.
### Releases 1.0 and 1.1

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
