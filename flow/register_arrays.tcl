# ============================================================================
# register_arrays.tcl : register arrays mapped to flops by element
# ============================================================================

# Synthesis takes every unpacked register array for a memory, widens it to
# fewer words and names each flop after word 0 with a running bit index, so
# that acc_q[1][5] would leave as acc_q[0][37].  Mapped here, right after
# the sources are read, each flop keeps the name of its element, by which
# the sign-off rtl check pairs registers.  Output registers stay out of the
# read ports (-nordff), so that they keep their own names too.
memory -nomap -nowiden -nordff
memory_map
