# At 7.56 ns a bank read leaves about 0.6 ns for wire, setup and skew. On release 2.0's routed
# database read at 7.56 ns, each bank's read slack followed the lag of its capture registers'
# clock behind the SRAM's within 0.04 ns (bank 3: lag -0.013 ns, slack -0.055 ns; bank 5: +0.180,
# +0.184). The capture registers of each bank are clocked 0.2 ns after their SRAM at slow.
set capture_lag 0.2
