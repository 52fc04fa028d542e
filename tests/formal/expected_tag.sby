[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --keep-hierarchy --top expected_tag_harness icecap_l1b_pkg.sv clock_gate.sv bank_sram.sv cells.sv read_gather.sv bank_slice.sv bank_slice_mutant.sv expected_tag_harness.sv
# the fetch rule that read_gather asserts is the only assumption on the inputs
select -assert-count 1 read_gather*/t:$check
chformal -assert2assume read_gather*

prep -top expected_tag_harness
flatten

# both macros return the same free word
delete t:RM_IHPSG13_1P_512x32_c2_bm_bist
connect -nounset -set u_original.memory_dout memory_data
connect -nounset -set u_mutant.memory_dout memory_data

# paths are taken from the top of the checkout, where make runs sby
[files]
rtl/icecap_l1b_pkg.sv
rtl/clock_gate.sv
rtl/bank_sram.sv
rtl/read_gather.sv
rtl/bank_slice.sv
build/formal/bank_slice_mutant.sv
tests/formal/cells.sv
tests/formal/expected_tag_harness.sv
