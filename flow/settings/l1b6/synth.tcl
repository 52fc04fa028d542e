set planned_instances 25500

# At six banks one bit of the pointer one pair ahead and one of the pointer two pairs ahead have
# the same next state, and synthesis merged them. The sign-off's proof of the netlist against the
# RTL could not pair the merged register, which has no reset, and failed on the write pointer.
# The ahead pointers are kept as the RTL writes them, at the cost of one flip-flop.
set kept_registers {ring_writer*/w:pointer_ahead}
