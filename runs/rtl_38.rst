.. ============================================================================
.. rtl_38.rst : rtl check on synthesized netlists, register names
.. ============================================================================

==================================================
Run 38: RTL Check at Its Cause on the Synthesis
==================================================

Run
===

``make synth`` and ``signoff run signoff/weevil_csre.toml --only rtl -D
layout=.../1_synth -j 4``, each in a build folder of its own, on commit
dab1e20 with three successive edits. No layout was built. Each rtl run took
4 to 10 minutes.

Cause
=====

Runs 32 to 37 saw 632 of about 8,700 next states differ and took it for a
fault of the command. The canonicalized RTLIL of run 37 shows the cause in
the flow. The array ``m2_rows_q`` of each lane is 198 bits a word in the
RTL, but 195 in ``1_1_yosys_canonicalize.rtlil``::

  wire width 195 \m2_rows_q[0]
  wire width 33 \ac_product_q[0]

``flow/register_arrays.tcl`` ran Yosys's ``memory`` pass ahead of
``memory_map``, and its memory optimizer drops constant bit columns, so
every flop above the first dropped column was named by its index in the
narrowed word. Bit 33, a constant 0 in the RTL, kept a flop of that name
that held another bit's function. The rtl check pairs registers by name,
so 476 ``m2_rows_q`` points and the 132 ``ac_product_q`` points computed
from them differed.

The project's stand-in, ``make rtl-vs-netlist``, elaborated its RTL side
with the same ``flow/register_arrays.tcl``, so both of its sides were
narrowed alike and it could not see the fault. That is a limit of the
stand-in, which is removed now that the check passes.

The 24 tone unit points had a cause of their own. ``tone_log2_q``,
``length_m1_q`` and ``rounding_q`` were all decoded from one configuration
field, so ``tone_log2_q[2]`` equals ``length_m1_q[3]`` and ``rounding_q[6]``
equals ``length_m1_q[6]``. Synthesis merged each pair into one flop, and
``tone_event.i`` and ``.q`` then read a register that the check had no
partner for.

Fixes and results
=================

Each edit was judged by the rtl check on the synthesized netlist before
the next.

=====  ===========================================================  ======  ===========================
Edit   Change                                                       Flops   rtl check
=====  ===========================================================  ======  ===========================
none   run 37's netlist (runs 32 to 37)                             8,415   632 of 8,700 differ
a      arrays mapped by ``memory_collect`` and ``memory_map``       8,415   28 of 8,700 differ
       alone, word width kept
b      a, and the tone unit keeps only ``tone_log2_q``, the run     8,402   4 of 8,690 differ
       length and rounding half decoded from it
c      b, and bit 32 of the Booth rows' sign-extension constant     8,402   pass, 6 of 6 items
       applied to the product in M2
=====  ===========================================================  ======  ===========================

After edit b the four points left were ``ac_product_q[*][32]`` of both lanes,
computed from ``m2_rows_q[*][164]``. That bit is the sum of two zero bits and
bit 32 of the sign-extension constant, a constant 1, so synthesis replaced
the flop, which has no reset, with a constant, and the RTL register kept
an arbitrary start state with no partner::

  only in the RTL: u_proc.g_lane[0].u_lane.m2_rows_q[0][164]
  unmatched registers u_proc.g_lane[0].u_lane.ac_product_q[0][32]

Adding 2^32 modulo 2^33 inverts bit 32 of the product and nothing else, so
edit c moves that bit of the constant from the rows to an inversion of the
product's bit 32 in M2. The sum is unchanged. The check's last lines on
edit c::

  PASS  rtl          6 of 6 items passed, 225 s
        note: nothing fails under the pending row weevil_csre:rtl:registers
        in signoff 1.6d: remove the row if its fault is mended

The check's list of points that are not proved is empty on edit c, and
the 'tool:' row is removed from ``signoff/pending``.

Not run
=======

No layout was built from these netlists here. The rtl check on a final
netlist is part of the next full run.
