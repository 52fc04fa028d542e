[options]
mode prove
depth 4
multiclock on
timeout 600

# A copy that differs fails the induction from a state that need not be
# reachable, so pdr runs beside it to give a trace from reset.
[engines]
smtbmc yices
abc pdr

[script]
read_slang --top head_select_harness icecap_l1b_pkg.sv clock_gate.sv cells.sv slot_sequencer.sv trigger_match.sv read_gather.sv packet_builder.sv slot_sequencer_grade.sv trigger_match_grade.sv read_gather_grade.sv packet_builder_grade.sv head_select_harness.sv

# The units' own assertions are removed, so that the proof holds the copies
# to each other and to nothing else. The testbench checks them.
chformal -remove t:$check a:src=*head_select_harness.sv* %d
select -assert-none t:$check a:src=*head_select_harness.sv* %d
prep -top head_select_harness

# release 2.1's units, which its patches leave as rtl/ has them, and the grade's
# renamed copies; paths are taken from the top of the checkout, where make runs sby
[files]
rtl/icecap_l1b_pkg.sv
rtl/clock_gate.sv
rtl/slot_sequencer.sv
rtl/trigger_match.sv
rtl/read_gather.sv
rtl/packet_builder.sv
build/checks/head_select/slot_sequencer_grade.sv
build/checks/head_select/trigger_match_grade.sv
build/checks/head_select/read_gather_grade.sv
build/checks/head_select/packet_builder_grade.sv
tests/formal/cells.sv
tests/formal/head_select_harness.sv
