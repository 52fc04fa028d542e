# Release 3.0: ICECAP-L1B6, the six-bank derivative, built from release 2.1's sources with the
# patches in l1b6/ (make PRODUCT=l1b6), on its own outline and with its own limits.
include = ["signoff/icecap_l1b6.limits.toml", "signoff/icecap_l1b.common.toml"]
design = "build/l1b6/src/design.json"
patience = 4

[files]
synth = "build/l1b6/flow/1_synth.v"
odb = "build/l1b6/flow/6_final.odb"
gds = "build/l1b6/flow/6_final.gds"

# The kept write's flag reads the core's answer flag, which is held while the acknowledge is open,
# as pslverr does.
[[crossing]]
scheme = "qualified"
from = ["u_cfg.*"]
to = ["u_apb.write_taken_reg"]
gated_by = ["u_apb.u_ack_sync.*"]
reason = "the answer's error flag is held while the acknowledge is open and taken into write_taken once the synchronized acknowledge toggle changes"
