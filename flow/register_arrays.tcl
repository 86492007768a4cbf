# ============================================================================
# register_arrays.tcl : register arrays mapped to flops by element
# ============================================================================

# Synthesis takes every unpacked register array for a memory, and the
# memory optimizer drops constant bit columns and widens words, so that flops
# are named by their index in the narrowed word.  Mapped here, right after
# the sources are read and without the optimizer, each flop keeps the name
# of its element and bit, by which the sign-off rtl check pairs registers.
# Constant bits are then removed by name in the later passes.
memory_collect
memory_map
