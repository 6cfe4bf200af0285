# ----------------------------------------------------------------
# synth_memories.tcl  Register arrays mapped to flops by entry
# ----------------------------------------------------------------

# Map every written array to one flop word per entry before synthesis
# runs its memory passes. Those passes merge the ports of an array into
# wider words (lane_sum's eight entries into two words of four), and a
# flop then takes the word's index in its name instead of the entry's.
# The tables that proc turns into ROMs are left to the stock flow.
yosys proc
yosys memory_collect
yosys memory_map t:\$mem_v2 r:WR_PORTS>0 %i
