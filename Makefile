SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# The eight-bank block (release 2.2) is built from the sources as they are. PRODUCT=l1b6 builds the
# six-bank derivative ICECAP-L1B6 (release 3.1) and PRODUCT=l1b_132 the 132 MHz speed grade
# ICECAP-L1B-132 (release 4.1) from the same sources with their own patches, each in a folder of its
# own.
PRODUCT ?= l1b
BASE := build/flow
ifeq ($(PRODUCT),l1b6)
BUILD := build/l1b6/flow
DESIGN := icecap_l1b6
CONFIG := signoff/icecap_l1b6.toml
else ifeq ($(PRODUCT),l1b_132)
BUILD := build/l1b_132/flow
DESIGN := icecap_l1b
CONFIG := signoff/icecap_l1b_132.toml
else ifeq ($(PRODUCT),l1b)
BUILD := $(BASE)
DESIGN := icecap_l1b
CONFIG := signoff/icecap_l1b.toml
else
$(error PRODUCT is l1b, l1b6 or l1b_132)
endif
STAMPS := $(BUILD)/stamps
MODES := func_640 func_320 scan_shift
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export BUILD RTL_FILES PRODUCT
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -no_splash -exit
SIGNOFF := signoff

# A stage runs again when the content of one of its inputs changes. File dates are no guide,
# because every checkout writes the sources anew.
SDC := $(sort $(wildcard constraints/*.sdc) $(if $(filter l1b_132,$(PRODUCT)),$(wildcard constraints/icecap_l1b_132/*.sdc)))
# a stage's settings, then the product's own for that stage where it has them
settings = flow/settings/$(1).tcl $(wildcard flow/settings/$(PRODUCT)/$(1).tcl)
common_inputs := flow/common.tcl $(call settings,common)
synth_inputs := flow/synth.tcl $(call settings,common) $(call settings,synth) $(RTL_FILES)
floorplan_inputs := $(common_inputs) flow/floorplan.tcl $(call settings,floorplan) flow/pin_order.txt
pdn_inputs := $(common_inputs) flow/pdn.tcl $(call settings,pdn)
place_inputs := $(common_inputs) flow/place.tcl $(call settings,place) $(SDC)
timing_inputs := $(common_inputs) flow/timing.tcl $(SDC)
spare_inputs := $(common_inputs) flow/spare.tcl $(call settings,spare)
scan_inputs := $(common_inputs) flow/scan.tcl $(call settings,scan) $(SDC)
cts_inputs := $(common_inputs) flow/cts.tcl $(call settings,cts) $(SDC)
legs_inputs := $(common_inputs) flow/legs.tcl $(call settings,legs) $(SDC)
repair_inputs := $(common_inputs) flow/repair.tcl $(call settings,repair) $(SDC)
global_route_inputs := $(common_inputs) flow/global_route.tcl $(call settings,route) $(SDC)
route_inputs := $(common_inputs) flow/route.tcl $(call settings,route)
eco_inputs := $(common_inputs) flow/eco.tcl $(call settings,eco) $(call settings,route) $(SDC)
final_inputs := $(common_inputs) flow/final.tcl $(call settings,final)
extract_inputs := $(common_inputs) flow/extract.tcl
gds_inputs := flow/gds.py
views_inputs := $(common_inputs) flow/views.tcl $(SDC)

.PHONY: all ci ci-l1b ci-l1b6 ci-l1b_132 function function-l1b6 function-l1b_132 function-l1b_132-chip-clock synth floorplan pdn place cts route final views signoff early check-floorplan image clean FORCE
all: views

# The eight-bank block's checks, the derivative's and the speed grade's run side by side, each with
# its log in build/.
ci:
	@mkdir -p build
	{ $(MAKE) ci-l1b > build/ci_l1b.log 2>&1 || echo l1b >> build/ci.status; } & \
	{ $(MAKE) PRODUCT=l1b6 ci-l1b6 > build/ci_l1b6.log 2>&1 || echo l1b6 >> build/ci.status; } & \
	{ $(MAKE) PRODUCT=l1b_132 ci-l1b_132 > build/ci_l1b_132.log 2>&1 || echo l1b_132 >> build/ci.status; } & \
	wait
	@cat build/ci_l1b.log build/ci_l1b6.log build/ci_l1b_132.log
	@if [ -e build/ci.status ]; then echo "ci: failed: $$(tr '\n' ' ' < build/ci.status)"; rm build/ci.status; exit 1; fi
	@echo "ci: 20 passed, 0 failed"

ci-l1b: function prove-expected-tag prove-read-pointer-reset config-upset place early check-floorplan presetn-paths

ci-l1b6: function-l1b6 prove-ring-writer ring-sweep place early check-floorplan

# The grade's testbench runs come last, so that at most two coverage builds overlap: three at
# once ran the compiler out of memory.
ci-l1b_132: place early check-floorplan prove-head-select function-l1b_132 function-l1b_132-chip-clock

# lock, testbench, coverage and mutants need only the sources
function:
	$(SIGNOFF) run signoff/icecap_l1b.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# the six-bank derivative's sources
function-l1b6: l1b6-sources
	$(SIGNOFF) run signoff/icecap_l1b6.toml --only lock,design,bench,coverage,mutants --out build/signoff_function_l1b6

# the speed grade's sources, with the bench, coverage and mutants at 7.56 ns, and again at the
# chip's 8.316 ns
function-l1b_132: l1b_132-sources
	$(SIGNOFF) run signoff/icecap_l1b_132.toml --only lock,design,bench,coverage,mutants --out build/signoff_function_l1b_132

function-l1b_132-chip-clock: l1b_132-sources
	$(SIGNOFF) run signoff/icecap_l1b_132_chip_clock.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff_function_l1b_132_chip_clock

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha1sum $($*_inputs) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# run a tool with its log in the build folder, and show the end of the log if it fails
run = $(1) > $(BUILD)/$(2).log 2>&1 || { tail -40 $(BUILD)/$(2).log; exit 1; }

synth: $(BUILD)/1_synth.v
ifeq ($(filter l1b6 l1b_132,$(PRODUCT)),)
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)
	$(call run,$(YOSYS) -c flow/synth.tcl,synth)
	@cat $(BUILD)/reports/synth_units.txt
endif

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan.sha
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)
	@grep '^floorplan:' $(BUILD)/floorplan.log

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn.sha
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(STAMPS)/place.sha
	$(call run,$(OPENROAD) flow/place.tcl,place)

$(BUILD)/reports/timing_4_place_%.txt: $(BUILD)/4_place.odb $(STAMPS)/timing.sha
	$(call run,MODE=$* STAGE=4_place $(OPENROAD) flow/timing.tcl,timing_$*)
	@grep '^timing ' $(BUILD)/timing_$*.log

place: $(foreach mode,$(MODES),$(BUILD)/reports/timing_4_place_$(mode).txt)

image: $(BUILD)/4_place.png $(BUILD)/6_final.png
$(BUILD)/4_place.png: $(BUILD)/4_place.odb flow/image.py
	$(call run,klayout -zz -r flow/image.py,image)

$(BUILD)/6_final.png: $(BUILD)/6_final.gds $(BUILD)/6_final.odb flow/layout_image.py
	$(call run,klayout -zz -r flow/layout_image.py,layout_image)

# spare cells for changes in the metal layers
$(BUILD)/4_0_spare.odb: $(BUILD)/4_place.odb $(STAMPS)/spare.sha
	$(call run,$(OPENROAD) flow/spare.tcl,spare)
	@grep '^spare: [0-9]' $(BUILD)/spare.log

# scan chains stitched by placement, with their order for the shift simulation
$(BUILD)/4_1_scan.odb: $(BUILD)/4_0_spare.odb $(STAMPS)/scan.sha
	$(call run,$(OPENROAD) flow/scan.tcl,scan)
	@grep '^scan:' $(BUILD)/scan.log

# clock trees, then the scan_clk legs balanced in shift
$(BUILD)/4_2_cts.odb: $(BUILD)/4_1_scan.odb $(STAMPS)/cts.sha
	$(call run,$(OPENROAD) flow/cts.tcl,cts)
	@cat $(BUILD)/reports/cts_arrivals.txt

$(BUILD)/4_3_legs.odb: $(BUILD)/4_2_cts.odb $(STAMPS)/legs.sha
	$(call run,$(OPENROAD) flow/legs.tcl,legs)
	@grep '^legs' $(BUILD)/legs.log

# Timing repair, one mode a session. Shift comes first: its hold cells on functional D pins can
# lengthen functional paths, which only the functional session sees and mends.
$(BUILD)/4_4_repair.odb: $(BUILD)/4_3_legs.odb $(STAMPS)/repair.sha
	$(call run,MODE=scan_shift INPUT=4_3_legs OUTPUT=4_4_repair $(OPENROAD) flow/repair.tcl,repair_scan_shift)

$(BUILD)/4_5_repair.odb: $(BUILD)/4_4_repair.odb $(STAMPS)/repair.sha
	$(call run,MODE=func_640 INPUT=4_4_repair OUTPUT=4_5_repair $(OPENROAD) flow/repair.tcl,repair_func_640)

cts: $(BUILD)/4_5_repair.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_5_repair.odb $(STAMPS)/global_route.sha
	$(call run,$(OPENROAD) flow/global_route.tcl,global_route)
	@grep -a -A9 'GRT-0096' $(BUILD)/global_route.log | grep -a '^Total'

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(STAMPS)/route.sha
	$(call run,$(OPENROAD) flow/route.tcl,route)
	@grep -a 'DRT-0199' $(BUILD)/route.log | tail -1

# parasitics of a routed database at the slow and fast corners
.PRECIOUS: $(BUILD)/%_slow.spef $(BUILD)/%_fast.spef
$(BUILD)/%_slow.spef $(BUILD)/%_fast.spef: $(BUILD)/%.odb $(STAMPS)/extract.sha
	$(call run,STAGE=$* $(OPENROAD) flow/extract.tcl,extract_$*)

# the last timing misses mended on the routed database, one mode a session, shift first as in
# the repair
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_slow.spef $(STAMPS)/eco.sha
	$(call run,MODE=scan_shift INPUT=5_2_route OUTPUT=5_3_eco $(OPENROAD) flow/eco.tcl,eco_scan_shift)
	@grep '^eco' $(BUILD)/eco_scan_shift.log

$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco_slow.spef $(STAMPS)/eco.sha
	$(call run,MODE=func_640 INPUT=5_3_eco OUTPUT=5_4_eco $(OPENROAD) flow/eco.tcl,eco_func_640)
	@grep '^eco' $(BUILD)/eco_func_640.log

route: $(BUILD)/5_4_eco.odb

# final database, DEF, netlist and parasitics at both corners
$(BUILD)/6_final.odb: $(BUILD)/5_4_eco.odb $(STAMPS)/final.sha
	$(call run,INPUT=5_4_eco $(OPENROAD) flow/final.tcl,final)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(STAMPS)/gds.sha
	$(call run,klayout -zz -r flow/gds.py,gds)
	@grep '^gds:' $(BUILD)/gds.log

final: $(BUILD)/6_final.gds

# routed timing with extracted parasitics, one mode and corner a session, as sign-off reads it
CORNERS := slow fast
corner_of = $(lastword $(subst _, ,$(1)))
$(BUILD)/reports/timing_6_final_%.txt: $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(STAMPS)/timing.sha
	$(call run,MODE=$(patsubst %_$(call corner_of,$*),%,$*) CORNERS=$(call corner_of,$*) STAGE=6_final TREE=1 \
	  $(OPENROAD) flow/timing.tcl,timing_6_final_$*)
	@grep '^timing ' $(BUILD)/timing_6_final_$*.log

final: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/reports/timing_6_final_$(mode)_$(corner).txt))

# hand-off views: SDC per mode, Liberty per functional mode and corner, each in a session of its
# own, and the abstract
LIBERTY_MODES := func_640 func_320
LIBERTY_VIEWS := $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(CORNERS),$(DESIGN)_$(mode)_$(corner).lib))
views_inputs += scripts/liberty_view.py
VIEWS := $(foreach mode,$(MODES),$(BUILD)/views/$(DESIGN)_$(mode).sdc) \
  $(addprefix $(BUILD)/views/,$(LIBERTY_VIEWS)) $(BUILD)/views/$(DESIGN).lef
$(BUILD)/views/$(DESIGN)_%.sdc: $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(STAMPS)/views.sha
	@mkdir -p $(@D)
	$(call run,VIEW=sdc MODE=$* $(OPENROAD) flow/views.tcl,views_$*)

$(BUILD)/views/$(DESIGN)_%.lib: $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(STAMPS)/views.sha
	@mkdir -p $(@D)
	$(call run,VIEW=liberty MODE=$(patsubst %_$(call corner_of,$*),%,$*) CORNERS=$(call corner_of,$*) \
	  $(OPENROAD) flow/views.tcl,views_$*)

$(BUILD)/views/$(DESIGN).lef: $(BUILD)/6_final.odb $(STAMPS)/views.sha
	@mkdir -p $(@D)
	$(call run,VIEW=lef $(OPENROAD) flow/views.tcl,views_lef)

$(BUILD)/views/$(DESIGN).v: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(BUILD)/views/$(DESIGN)_%.spef: $(BUILD)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/views/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

views: final $(VIEWS) $(BUILD)/views/$(DESIGN).v $(BUILD)/views/$(DESIGN)_slow.spef $(BUILD)/views/$(DESIGN)_fast.spef \
  $(BUILD)/views/$(DESIGN).gds

# Every result is rebuilt from the sources. The project's own checks run whatever the sign-off
# command found, and the target fails if any of them failed. No line of the sign-off run names
# $(MAKE), so that 'make -n signoff' only prints it.
PROJECT_CHECKS := check-floorplan scan-shift clock-skew reset-sim presetn-paths
SIGNOFF_FLAGS ?=
# The eight-bank block (release 2.2), the six-bank derivative (release 3.1) and the 132 MHz speed
# grade (release 4.1) are built side by side, each with its log in build/, then signed off, each
# with the project's checks on its own final database. Three coverage builds at once ran the
# compiler out of memory, so the derivative's run starts SIGNOFF_STAGGER seconds after the other
# two. The grade's run reads the eight-bank block's final database for its frozen ports, pins and
# outline.
SIGNOFF_STAGGER ?= 480
signoff:
	rm -rf $(BASE) build/l1b6 build/l1b_132 build/checks build/signoff.status
	@mkdir -p build
	{ $(MAKE) views > build/views_icecap_l1b.log 2>&1 \
	    || echo "icecap_l1b views" >> build/signoff.status; } & \
	{ $(MAKE) PRODUCT=l1b6 views > build/views_icecap_l1b6.log 2>&1 \
	    || echo "icecap_l1b6 views" >> build/signoff.status; } & \
	{ $(MAKE) PRODUCT=l1b_132 views > build/views_icecap_l1b_132.log 2>&1 \
	    || echo "icecap_l1b_132 views" >> build/signoff.status; } & \
	wait
	tail -n 30 build/views_icecap_l1b.log build/views_icecap_l1b6.log build/views_icecap_l1b_132.log
	@if [ -e build/signoff.status ]; then echo "signoff: failed: $$(tr '\n' ' ' < build/signoff.status)"; exit 1; fi
	{ $(SIGNOFF) run signoff/icecap_l1b.toml $(SIGNOFF_FLAGS) --out build/signoff/icecap_l1b > build/signoff_icecap_l1b.log 2>&1 \
	    || echo icecap_l1b >> build/signoff.status; } & \
	{ $(SIGNOFF) run signoff/icecap_l1b_132.toml $(SIGNOFF_FLAGS) --out build/signoff/icecap_l1b_132 > build/signoff_icecap_l1b_132.log 2>&1 \
	    || echo icecap_l1b_132 >> build/signoff.status; } & \
	{ sleep $(SIGNOFF_STAGGER); $(SIGNOFF) run signoff/icecap_l1b6.toml $(SIGNOFF_FLAGS) --out build/signoff/icecap_l1b6 > build/signoff_icecap_l1b6.log 2>&1 \
	    || echo icecap_l1b6 >> build/signoff.status; } & \
	wait
	cat build/signoff_icecap_l1b.log build/signoff_icecap_l1b6.log build/signoff_icecap_l1b_132.log
	$(MAKE) -k $(PROJECT_CHECKS) DATABASE=$(BASE)/6_final.odb || echo checks >> build/signoff.status
	$(MAKE) -k PRODUCT=l1b6 $(PROJECT_CHECKS) DATABASE=build/l1b6/flow/6_final.odb || echo l1b6 checks >> build/signoff.status
	$(MAKE) -k PRODUCT=l1b_132 $(PROJECT_CHECKS) DATABASE=build/l1b_132/flow/6_final.odb || echo l1b_132 checks >> build/signoff.status
	@if [ -e build/signoff.status ]; then echo "signoff: failed: $$(tr '\n' ' ' < build/signoff.status)"; exit 1; fi

early: $(BUILD)/4_1_scan.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/4_1_scan.odb --out build/signoff_early$(if $(filter-out l1b,$(PRODUCT)),_$(PRODUCT))

# the scan database by default, or DATABASE
FLOORPLAN_DB = $(if $(DATABASE),$(DATABASE),$(BUILD)/4_1_scan.odb)
check-floorplan: $(FLOORPLAN_DB)
	DATABASE=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

# project checks beyond the sign-off command

CLOCK_TREE_DB := $(BUILD)/4_3_legs.odb
ROUTED_DB := $(BUILD)/6_final.odb
FINAL_NETLIST := $(BUILD)/6_final.v
SCAN_CHAINS := $(BUILD)/scan_chains.txt

# parasitics of the routed database, with CORNER for the corner's name; empty to extract them here
ROUTED_SPEF ?= $(BUILD)/6_final_CORNER.spef

.PHONY: scan-shift clock-skew reset-sim feed-points

# supply feed points for the [power] table of the sign-off configuration
feed-points: $(ROUTED_DB)
	DATABASE=$(ROUTED_DB) OUTPUT=$(BUILD)/reports/feed_points.toml $(OPENROAD) scripts/feed_points.tcl
	@cat $(BUILD)/reports/feed_points.toml

# a netlist of any stage's database, for the simulations (make scan-shift FINAL_NETLIST=build/checks/4_2_cts.v)
build/checks/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS)
	scripts/scan_shift.py $(FINAL_NETLIST) --order $(SCAN_CHAINS) --top $(DESIGN)

# The limits are judged on the routed database with its extracted parasitics. The clock-tree
# database gives an estimate with placement parasitics, printed only.
CHECKS := build/checks$(if $(filter-out l1b,$(PRODUCT)),/$(PRODUCT))
clock-skew: $(CLOCK_TREE_DB) $(ROUTED_DB) $(subst CORNER,slow,$(ROUTED_SPEF)) $(subst CORNER,fast,$(ROUTED_SPEF))
	WORK=$(CHECKS)/clock_skew_tree scripts/clock_skew.sh $(CLOCK_TREE_DB)
	WORK=$(CHECKS)/clock_skew_routed SPEF=$(ROUTED_SPEF) scripts/clock_skew.sh $(ROUTED_DB)

# the RTL of the release (the patched copy for a product) and its final netlist
reset-sim: SOURCES = $(if $(filter l1b6,$(PRODUCT)),$(L1B6_SRC)/design.json,$(if $(filter l1b_132,$(PRODUCT)),$(G132_SRC)/design.json,design.json))
reset-sim: $(FINAL_NETLIST)
	$(if $(filter l1b6,$(PRODUCT)),$(MAKE) l1b6-sources)
	$(if $(filter l1b_132,$(PRODUCT)),$(MAKE) l1b_132-sources)
	WORK=$(CHECKS)/reset_sim_rtl DESIGN=$(SOURCES) scripts/reset_sim.sh
	WORK=$(CHECKS)/reset_sim_final DESIGN=$(SOURCES) scripts/reset_sim.sh $(FINAL_NETLIST)

# Paths from presetn, or from a register that it resets, to the data or clock-gate enable of a
# clk_core register that it does not reset, other than through a synchronizer, in the synthesized
# netlist. The sign-off's crossing check does not judge reset-domain crossings.
.PHONY: presetn-paths
presetn-paths: $(BUILD)/1_synth.v
	scripts/presetn_paths.py $(BUILD)/1_synth.v

# Mutant 103 of release 1.1's sign-off run (bank 3's expected tag loaded in the cycles when read
# is low) survives the bench. This proves that a slice with that change gives the same outputs as
# the original behind read_gather. The load condition is now the enable of the expected tag's
# clock gate, so the copy is made from rtl/bank_slice.sv and must differ from it in exactly the
# module name and that enable.
.PHONY: prove-expected-tag
prove-expected-tag:
	@mkdir -p build/formal
	sed -e 's/^module bank_slice$$/module bank_slice_mutant/' \
	  -e '/^ *clock_gate u_tag_gate ($$/,/^ *);$$/s/^\( *\.enable *\)(read),$$/\1(!read),/' \
	  rtl/bank_slice.sv > build/formal/bank_slice_mutant.sv
	test "$$(diff rtl/bank_slice.sv build/formal/bank_slice_mutant.sv | grep -c '^>')" = 2
	sby -f -d build/formal/expected_tag tests/formal/expected_tag.sby > build/formal/expected_tag.log \
	  || { tail -20 build/formal/expected_tag.log; exit 1; }
	tail -1 build/formal/expected_tag.log | grep 'DONE (PASS, rc=0)$$'

# Mutant 11 of release 2.0's sign-off run (the first stage of the synchronizer that brings the
# FIFO's read pointer into clk_core loses its reset) is caught by no bench run. This proves that a
# FIFO with that change gives the same outputs and macro pins as the original, for a stage that
# is clocked through the reset (clocked) and for one that holds its value while in reset (held).
# The copies are made from rtl/ and must differ from it in exactly the module names, that
# instance and the stage's reset.
.PHONY: prove-read-pointer-reset
prove-read-pointer-reset:
	@mkdir -p build/formal
	sed -e 's/^module readout_fifo ($$/module readout_fifo_mutant (/' \
	  -e 's/^\( *\)sync_cell \(#(.WIDTH(POINTER_BITS)) u_rd_gray_sync (\)$$/\1sync_cell_mutant \2/' \
	  rtl/readout_fifo.sv > build/formal/readout_fifo_mutant.sv
	test "$$(diff rtl/readout_fifo.sv build/formal/readout_fifo_mutant.sv | grep -c '^[<>]')" = 4
	sed -e 's/^module sync_cell #($$/module sync_cell_mutant #(/' \
	  -e '/^ *meta_q <= RESET_VALUE;$$/d' -e '/^ *meta_q <= d;$$/d' \
	  -e '/^ *logic \[WIDTH-1:0\] meta_q;$$/a\  always_ff @(posedge clk) meta_q <= d;' \
	  rtl/sync_cell.sv > build/formal/sync_cell_clocked.sv
	test "$$(diff rtl/sync_cell.sv build/formal/sync_cell_clocked.sv | grep -c '^[<>]')" = 5
	sed -e 's/^module sync_cell #($$/module sync_cell_mutant #(/' -e '/^ *meta_q <= RESET_VALUE;$$/d' \
	  rtl/sync_cell.sv > build/formal/sync_cell_held.sv
	test "$$(diff rtl/sync_cell.sv build/formal/sync_cell_held.sv | grep -c '^[<>]')" = 3
	sby -f -d build/formal/read_pointer_reset_clocked tests/formal/read_pointer_reset.sby clocked \
	  > build/formal/read_pointer_reset_clocked.log || { tail -20 build/formal/read_pointer_reset_clocked.log; exit 1; }
	tail -1 build/formal/read_pointer_reset_clocked.log | grep 'DONE (PASS, rc=0)$$'
	sby -f -d build/formal/read_pointer_reset_held tests/formal/read_pointer_reset.sby held \
	  > build/formal/read_pointer_reset_held.log || { tail -20 build/formal/read_pointer_reset_held.log; exit 1; }
	tail -1 build/formal/read_pointer_reset_held.log | grep 'DONE (PASS, rc=0)$$'
# Upsets of the triplicated configuration: one copy of each register in turn, then each voted
# output. CHECK_CASE=tests/cases/config_copies_differ_stuck.patch runs the bench on a copy of the
# RTL with that patch, where it must fail.
UPSET := build/checks/config_upset
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
.PHONY: config-upset
config-upset:
	rm -rf $(UPSET)
	mkdir -p $(UPSET)/rtl
	cp $(RTL_FILES) $(UPSET)/rtl/
	$(if $(CHECK_CASE),patch -s -d $(UPSET) -p1 < $(CHECK_CASE))
	iverilog -g2012 -o $(UPSET)/bench.vvp -s config_upset_tb tests/upset/config_upset_tb.sv \
	  $(addprefix $(UPSET)/,$(RTL_FILES)) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(foreach macro,1P_512x32 1P_512x16 2P_256x32,$(SRAM_MODELS)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  > $(UPSET)/iverilog.log 2>&1 || { grep -v 'sorry:' $(UPSET)/iverilog.log | head -20; exit 1; }
	timeout 300 vvp -n $(UPSET)/bench.vvp > $(UPSET)/vvp.log 2>&1 || { tail -20 $(UPSET)/vvp.log; exit 1; }
	grep '^upset:' $(UPSET)/vvp.log
	tail -1 $(UPSET)/vvp.log | grep -x 'UPSET PASS'

# Proof by induction that the six-bank ring_writer places every crossing, drops it and advances
# its pointer as a direct model of the 3,072-entry ring does, for any inputs. CHECK_CASE runs it
# on a copy with that patch, where it must fail.
RING_PROOF := build/checks/ring_proof
.PHONY: prove-ring-writer
prove-ring-writer: l1b6-sources
	rm -rf $(RING_PROOF)
	mkdir -p $(RING_PROOF)
	cp -r $(L1B6_SRC)/rtl $(RING_PROOF)/
	$(if $(CHECK_CASE),patch -s -d $(RING_PROOF) -p1 < $(CHECK_CASE))
	sby -f -d $(RING_PROOF)/sby tests/formal/ring_writer.sby > $(RING_PROOF)/sby.log 2>&1 \
	  || { grep -m5 'failed\|Error\|ERROR' $(RING_PROOF)/sby.log; exit 1; }
	tail -1 $(RING_PROOF)/sby.log | grep 'DONE (PASS, rc=0)$$'

# The speed grade loads the queue head through select_pointer, a register loaded a cycle early from
# release_next, where the eight-bank block selects with next_read_pointer, as in rtl/. This proves by induction that
# slot_sequencer, trigger_match, read_gather and packet_builder of the two, wired as in the top and
# fed the same inputs from the same power-up state, give the same outputs in every cycle. The
# grade's copies are renamed and must differ from its sources in exactly the module name.
# CHECK_CASE=tests/cases/head_select_late.patch runs it on a copy of the grade's sources with that
# patch, where it must fail.
HEAD_PROOF := build/checks/head_select
HEAD_UNITS := slot_sequencer trigger_match read_gather packet_builder
.PHONY: prove-head-select
prove-head-select: l1b_132-sources
	rm -rf $(HEAD_PROOF)
	mkdir -p $(HEAD_PROOF)
	cmp rtl/icecap_l1b_pkg.sv $(G132_SRC)/rtl/icecap_l1b_pkg.sv
	cmp rtl/clock_gate.sv $(G132_SRC)/rtl/clock_gate.sv
	cp -r $(G132_SRC)/rtl $(HEAD_PROOF)/
	$(if $(CHECK_CASE),patch -s -d $(HEAD_PROOF) -p1 < $(CHECK_CASE))
	for unit in $(HEAD_UNITS); do \
	  sed "s/^module $$unit$$/module $${unit}_grade/" $(HEAD_PROOF)/rtl/$$unit.sv > $(HEAD_PROOF)/$${unit}_grade.sv; \
	  test "$$(diff $(HEAD_PROOF)/rtl/$$unit.sv $(HEAD_PROOF)/$${unit}_grade.sv | grep '^[<>]')" \
	    = "$$(printf '< module %s\n> module %s_grade' $$unit $$unit)" || exit 1; \
	done
	sby -f -d $(HEAD_PROOF)/sby tests/formal/head_select.sby > $(HEAD_PROOF)/sby.log 2>&1 \
	  || { grep 'summary:\|DONE' $(HEAD_PROOF)/sby.log; exit 1; }
	tail -1 $(HEAD_PROOF)/sby.log | grep 'DONE (PASS, rc=0)$$'

# Ring arithmetic of the six-bank derivative against a direct model of its 3,072 entries: the
# writer for every pointer, tail and count, the gather for every start and count, the intake for
# every valid pattern, the queue wait that fits at latency 500, and the CAP, ECC_TEST_CLUSTER and
# INFO registers.
# CHECK_CASE=tests/cases/ring_pair_wrap_four.patch runs them on a copy with that patch, where they
# must fail.
RING_SWEEP := build/checks/ring_sweep
RING_SWEEP_BENCHES := writer gather intake budget config
.PHONY: ring-sweep
ring-sweep: l1b6-sources
	rm -rf $(RING_SWEEP)
	mkdir -p $(RING_SWEEP)
	cp -r $(L1B6_SRC)/rtl $(RING_SWEEP)/
	$(if $(CHECK_CASE),patch -s -d $(RING_SWEEP) -p1 < $(CHECK_CASE))
	for bench in $(RING_SWEEP_BENCHES); do \
	  verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	    --top-module $${bench}_sweep_tb -Mdir $(RING_SWEEP)/$$bench \
	    $(addprefix $(RING_SWEEP)/rtl/,icecap_l1b_pkg.sv clock_gate.sv sync_cell.sv slot_sequencer.sv intake.sv \
	      ring_writer.sv pointer_table.sv trigger_match.sv read_gather.sv status_counters.sv config_regs.sv) \
	    tests/formal/cells.sv tests/ring/table_sram_model.sv tests/ring/$${bench}_sweep_tb.sv \
	    > $(RING_SWEEP)/$$bench.build.log 2>&1 || { tail -20 $(RING_SWEEP)/$$bench.build.log; exit 1; }; \
	  timeout 600 $(RING_SWEEP)/$$bench/V$${bench}_sweep_tb > $(RING_SWEEP)/$$bench.log 2>&1 \
	    || { tail -20 $(RING_SWEEP)/$$bench.log; exit 1; }; \
	  grep -E '^(writer|gather|intake|budget|config) ' $(RING_SWEEP)/$$bench.log | tail -1; \
	  grep -qx 'SWEEP PASS' $(RING_SWEEP)/$$bench.log || { grep MISMATCH $(RING_SWEEP)/$$bench.log | head -5; exit 1; }; \
	done

# The speed grade's work list: every endpoint under 0.9 ns of setup slack on the eight-bank block's routed
# database read at 8.316 ns, by class, with its slack when read at 7.56 ns. A report, not a check.
WORK_LIST := build/checks/work_list
.PHONY: work-list
work-list: $(BASE)/6_final.odb $(BASE)/6_final_slow.spef
	@mkdir -p $(WORK_LIST)
	for product in l1b l1b_132; do for mode in $(MODES); do \
	  PRODUCT=$$product MODE=$$mode DATABASE=$(BASE)/6_final.odb SPEF=$(BASE)/6_final_CORNER.spef \
	    REPORT=$(WORK_LIST)/$${product}_$$mode.tsv $(OPENROAD) scripts/work_list.tcl \
	    > $(WORK_LIST)/$${product}_$$mode.log 2>&1 || { tail -5 $(WORK_LIST)/$${product}_$$mode.log; exit 1; }; \
	done; done
	for mode in $(MODES); do scripts/work_list.py $(WORK_LIST)/l1b_$$mode.tsv $(WORK_LIST)/l1b_132_$$mode.tsv || exit 1; done

# reports for timing closure, not checks; logs and reports go to REPORTS
REPORTS ?= build/checks
report = rm -f $(REPORTS)/$(2).txt; REPORT=$(REPORTS)/$(2).txt $(1) > $(REPORTS)/$(2).log 2>&1 \
  || { tail -20 $(REPORTS)/$(2).log; exit 1; }; cat $(REPORTS)/$(2).txt

.PHONY: delay-cells electrical-margin power-breakdown

# hold cells by class and by the repair session that added them
delay-cells: DATABASE ?= $(BUILD)/4_5_repair.odb
delay-cells:
	@mkdir -p $(REPORTS)
	$(call report,DATABASE=$(DATABASE) $(OPENROAD) scripts/delay_cells.tcl,delay_cells_$(notdir $(basename $(DATABASE))))

# power by kind, by unit and by register group, from the power and activity of a sign-off run
# and the final netlist of the same layout
power-breakdown: SIGNOFF_RUN ?= build/signoff/icecap_l1b
power-breakdown: NETLIST ?= $(BUILD)/6_final.v
power-breakdown:
	@mkdir -p $(REPORTS)
	$(call report,scripts/power_breakdown.py $(SIGNOFF_RUN) $(NETLIST),power_breakdown)

# nets and pins above 80% of their capacitance or slew limit, func_640 at slow
electrical-margin: DATABASE ?= $(BUILD)/6_final.odb
electrical-margin: SPEF ?= $(basename $(DATABASE))_slow.spef
electrical-margin:
	@mkdir -p $(REPORTS)
	$(call report,DATABASE=$(DATABASE) SPEF=$(SPEF) $(OPENROAD) scripts/electrical_margin.tcl,electrical_margin_$(notdir $(basename $(DATABASE))))

# hand-off records and tables

.PHONY: update-views pin-table rate-switch-timing rate-switch-logs liberty-arcs

# LEF and Liberty views kept in views/ (the eight-bank block), views/icecap_l1b6/ and
# views/icecap_l1b_132/, which every whole sign-off compares with the ones it built
COMMITTED_VIEWS := $(addprefix $(BUILD)/views/,$(DESIGN).lef $(LIBERTY_VIEWS))
VIEWS_DIR := $(if $(filter l1b6,$(PRODUCT)),views/icecap_l1b6,$(if $(filter l1b_132,$(PRODUCT)),views/icecap_l1b_132,views))
update-views: $(COMMITTED_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# pin order tables for the neighbours, doc/pin_table.rst (doc/pin_table_l1b6.rst for the derivative)
pin-table: $(ROUTED_DB)
	DATABASE=$(ROUTED_DB) OUTPUT=doc/pin_table$(if $(filter l1b6,$(PRODUCT)),_l1b6).rst $(OPENROAD) scripts/pin_table.tcl

# rate switch on the routed database, one mode and corner a session
ROUTED_SPEFS := $(if $(ROUTED_SPEF),$(ROUTED_SPEF),$(ROUTED_DB:.odb=_CORNER.spef))
rate-switch-timing: $(ROUTED_DB) $(subst CORNER,slow,$(ROUTED_SPEFS)) $(subst CORNER,fast,$(ROUTED_SPEFS))
	@failed=0; \
	for run in $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner))); do \
	  log=$(BUILD)/rate_switch_$$run.log; report=$(BUILD)/reports/rate_switch_$$run.txt; rm -f $$report; \
	  MODE=$${run%_*} CORNERS=$${run##*_} DATABASE=$(ROUTED_DB) SPEF=$(ROUTED_SPEFS) \
	    $(OPENROAD) scripts/rate_switch_timing.tcl > $$log 2>&1 || { tail -3 $$log; failed=1; }; \
	  cat $$report 2>/dev/null; \
	done; \
	test $$failed = 0

# the rate-switch run of the bench as the sign-off run kept it, on the RTL and on the final netlist
SIGNOFF_OUT := build/signoff/icecap_l1b
rate-switch-logs:
	@for log in "$(SIGNOFF_OUT)/bench/run.test=rate_switch.log" "$(SIGNOFF_OUT)"/gatesim/final/run.test=rate_switch.*.log; do \
	  echo "$$log:"; \
	  grep -E '^(FIGURE|notes|BENCH)' "$$log" || { echo "rate-switch-logs: nothing to quote in $$log"; exit 1; }; \
	done

# a few arcs of each Liberty view against the block's own timing of the same database and corner
liberty-arcs: $(addprefix $(BUILD)/views/,$(LIBERTY_VIEWS))
	@failed=0; \
	for run in $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner))); do \
	  log=$(BUILD)/liberty_arcs_$$run.log; report=$(BUILD)/reports/liberty_arcs_$$run.txt; rm -f $$report; \
	  MODE=$${run%_*} CORNERS=$${run##*_} DATABASE=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final_CORNER.spef \
	    $(OPENROAD) scripts/liberty_arcs.tcl > $$log 2>&1 || { tail -3 $$log; failed=1; }; \
	  cat $$report 2>/dev/null; \
	done; \
	test $$failed = 0

# The six-bank derivative ICECAP-L1B6 (make PRODUCT=l1b6 ...): the sources with the patches in
# l1b6/, which set six banks and name the top module icecap_l1b6. The
# copy is in build/l1b6/src, so rtl/ and tb/ stay as they are.
L1B6_SRC := build/l1b6/src
L1B6_PATCHES := l1b6/rtl.patch l1b6/tb.patch
.PHONY: l1b6-sources
l1b6-sources:
	rm -rf $(L1B6_SRC)
	mkdir -p $(L1B6_SRC)
	cp -r rtl tb design.json $(L1B6_SRC)/
	for patch in $(L1B6_PATCHES); do patch -s -d $(L1B6_SRC) -p1 < $$patch || exit 1; done
	python3 -c 'import json; d = json.load(open("$(L1B6_SRC)/design.json")); \
	  d["top"] = "icecap_l1b6"; \
	  d["files"] = ["$(L1B6_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(L1B6_SRC)/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open("$(L1B6_SRC)/design.json", "w"), indent=2)'

ifeq ($(PRODUCT),l1b6)
L1B6_RTL_FILES = $(addprefix $(L1B6_SRC)/,$(RTL_FILES))
synth_inputs += $(L1B6_PATCHES)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(MAKE) l1b6-sources
	@mkdir -p $(BUILD)
	$(call run,RTL_FILES="$(L1B6_RTL_FILES)" $(YOSYS) -c flow/synth.tcl,synth)
	@cat $(BUILD)/reports/synth_units.txt

# the patched sources belong to the release, for the sign-off's checks
views: l1b6-sources
endif

# The 132 MHz speed grade ICECAP-L1B-132 (make PRODUCT=l1b_132 ...): the sources with the grade's
# own changes in l1b_132/rtl.patch, with clk_core at 7.56 ns in its
# design.json, so that the bench runs at the grade's period. The copy is in build/l1b_132/src.
G132_SRC := build/l1b_132/src
G132_PATCHES := l1b_132/rtl.patch
.PHONY: l1b_132-sources
l1b_132-sources:
	rm -rf $(G132_SRC)
	mkdir -p $(G132_SRC)
	cp -r rtl tb design.json $(G132_SRC)/
	for patch in $(G132_PATCHES); do patch -s -d $(G132_SRC) -p1 < $$patch || exit 1; done
	python3 -c 'import json; d = json.load(open("$(G132_SRC)/design.json")); \
	  core = [c for c in d["clocks"] if c["port"] == "clk_core"]; assert len(core) == 1; \
	  core[0]["period_ns"] = 7.56; core[0]["target_ns"] = 7.56; \
	  d["flow"]["sdc"] = [f.replace("constraints/", "constraints/icecap_l1b_132/") for f in d["flow"]["sdc"]]; \
	  d["files"] = ["$(G132_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(G132_SRC)/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open("$(G132_SRC)/design.json", "w"), indent=2); \
	  core[0]["period_ns"] = 8.316; core[0]["target_ns"] = 8.316; \
	  json.dump(d, open("$(G132_SRC)/design_chip_clock.json", "w"), indent=2)'

ifeq ($(PRODUCT),l1b_132)
G132_RTL_FILES = $(addprefix $(G132_SRC)/,$(RTL_FILES))
synth_inputs += $(G132_PATCHES)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(MAKE) l1b_132-sources
	@mkdir -p $(BUILD)
	$(call run,RTL_FILES="$(G132_RTL_FILES)" $(YOSYS) -c flow/synth.tcl,synth)
	@cat $(BUILD)/reports/synth_units.txt

# the patched sources belong to the release, for the sign-off's checks
views: l1b_132-sources
endif
