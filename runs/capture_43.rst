.. ============================================================================
.. capture_43.rst : run 43, scan capture timed on release 1.2's layout
.. ============================================================================

========================================
Run 43: Scan Capture Timed
========================================

Cause
=====

Scan capture (``scan_en`` low, ``test_mode`` high) was timed in no mode of
release 1.2.

Fix
===

``flow/weevil_csre_capture.sdc`` adds the mode ``capture``: both clocks at
40 ns from the tester, ``scan_en`` held at 0 and ``test_mode`` at 1, and the
ports' budgets as in shift. The first run of the crossing check on it
listed 4,104 crossings, since the two tester clocks are separate clocks in
the SDC and the resets reach every register through their test bypass. The
sign-off configuration now declares the clocks related, as they share one
source with aligned edges in every mode, and lists the reset bypass of
capture as a crossing of its own.

Run
===

``signoff run --only timing,crossings`` with the configuration of commit
fd2ec25 on run 43's final database (release 1.2, after its three ECO
rounds), ``-j 6``, 6 minutes. SIGNOFF PARTIAL: 9 checks passed (crossings,
parasitics, electrical, corners, slack, clocks, constrained, exceptions,
sdc), none failed. The capture items of the slack check:

::

   recovery/capture/slow_1p08V_125C 12.618 ns (at least 0), rst_core_n to u_corr_bank/gen_moving[5].moving_q$_DFF_PN0_/RESET_B
   setup/capture/slow_1p08V_125C 15.446 ns (at least 0), rst_core_n to ANTENNA_29/A
   hold/capture/slow_1p08V_125C 0.16711 ns (at least 0), bist_din[50] to u_bist/din_q[50]$_DFF_P_/D
   hold/capture/typ_1p20V_25C 0.080259 ns (at least 0), bist_din[50] to u_bist/din_q[50]$_DFF_P_/D
   hold/capture/fast_1p32V_m40C 0.020331 ns (at least 0), bist_din[50] to u_bist/din_q[50]$_DFF_P_/D
   output_hold/capture/fast_1p32V_m40C 0.10793 ns (at least 0), u_corr_bank/gen_bank[6].bank_q[55]$_DFF_P_/Q to scan_out[1]

The functional figures of the same run equal run 42's: setup +0.108 ns,
hold +0.020 ns.

Not run
=======

Capture has not been timed on the gated design of release 1.3, which has
no routed database yet. The removal figures of capture are within the slack
check's items and were not printed separately.
