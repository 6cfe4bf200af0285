# ----------------------------------------------------------------
# synth_memories.tcl  Register arrays mapped to flops by entry
# ----------------------------------------------------------------

# Map every array to flops and logic before synthesis runs its memory
# passes. Those passes merge the ports of an array into wider words
# (lane_sum's eight entries into two words of four), so a flop would
# take the word's index in its name instead of the entry's, and they
# fold the registers behind a case table into the table's read port,
# which leaves those flops without a name.
yosys proc
yosys memory_collect
yosys memory_map
