[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top ring_writer_harness icecap_l1b_pkg.sv clock_gate.sv cells.sv ring_writer.sv ring_writer_harness.sv
prep -top ring_writer_harness
flatten

# paths are taken from the top of the checkout, where make runs sby
[files]
build/checks/ring_proof/rtl/icecap_l1b_pkg.sv
build/checks/ring_proof/rtl/clock_gate.sv
build/checks/ring_proof/rtl/ring_writer.sv
tests/formal/cells.sv
tests/formal/ring_writer_harness.sv
