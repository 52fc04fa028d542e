# new flip-flops are scan flip-flops, as the scan stage made every flip-flop of release 1.0
set scan_flop sg13g2_sdfrbpq_1
