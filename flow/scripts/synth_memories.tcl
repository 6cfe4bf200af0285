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

# SRAM wrappers dissolved
# Constants are optimized across module boundaries (SYNTH_OPT_HIER), and
# that pass cuts an output port that the parent leaves unread. A macro's
# unread data bits would then reach a wrapper port as a tie cell behind a
# buffer for each bit, so the wrappers go before the pass runs. Their
# port names are hidden, or a flop behind a port (u_nbrmem.write_data)
# could take the port's name.
yosys setattr -mod -set keep_hierarchy 1 * kiln_sram_* %d
yosys flatten -noscopeinfo
yosys setattr -mod -unset keep_hierarchy
yosys rename -hide w:*.u_sram.* w:*.weight_ram.*
