.. ============================================================================
.. rc_fit_16.rst : wire capacitance fitted to run 16's extraction
.. ============================================================================

============================
Run 16: Wire Capacitance Fit
============================

1. Run
======

``make rc-fit RC_RUN=16 RC_FIT_TABLE=runs/rc_fit_16.txt`` read copies of
run 16's final database (``6_final.odb``) and of the sign-off command's
extraction of it at the slow and fast corners. ``scripts/rc_fit.py`` took
27,331 signal nets and 2,352 clock nets of 20 um or more, wrote
``runs/rc_fit_16.txt`` and ``flow/rc_fitted.tcl``, and ran for 74 s.

The table committed before it (commit 124f2c2) was fitted to the routed
database before the ECO (``5_3_routed.odb``) and the first ECO round's
extraction of it, not to the final database. Its Metal2 to Metal5 ratios
of 0.64, 0.90, 1.13 and 2.34 read 0.69, 0.98, 1.14 and 2.29 on the final
database under the same method.

2. Fit per layer
================

Each fit sets a net's total capacitance at the slow corner against its
wire length on each layer, by least squares. The fit for the flow has no
via term. The single-layer fit takes the nets with 90% or more of their
length on one layer, subtracts their other layers at the fit's values, and
fits the rest to that layer's length with a constant. Both median errors
are taken over those single-layer nets, the second for the neighbour fit
of section 3.3. Cover is the length beside a wire on an adjacent track,
both sides added, over the layer's length.

The following table gives run 16's fits as ratios to the platform's
``set_layer_rc`` values (pF/um).

======  =========  =========  =====  ========  ======  =====  =====  =========  =====
Layer   Platform   Fit        Ratio  Via term  Single  Nets   Error  Neighbour  Cover
======  =========  =========  =====  ========  ======  =====  =====  =========  =====
Metal2  1.691e-04  1.718e-04  1.02   0.69      0.81    933    0.142  0.044      0.47
Metal3  1.828e-04  1.952e-04  1.07   0.98      1.00    2,587  0.124  0.032      0.74
Metal4  1.665e-04  1.948e-04  1.17   1.14      1.19    516    0.147  0.034      0.83
Metal5  0.857e-04  2.038e-04  2.38   2.29      2.12    597    0.182  0.027      0.96
======  =========  =========  =====  ========  ======  =====  =====  =========  =====

Over all signal nets the median relative error is 0.102 for the fit, 0.122
with the via term (0.286 fF a via) and 0.027 for the neighbour fit.

3. Why Metal2 and Metal5 stand apart
====================================

3.1 Totals and corners
----------------------

The SPEF declares ``PIN_CAP NONE``, and each ``*D_NET`` total is the sum of
the net's ground and coupling capacitances. The script now checks both.
Pin capacitance is thus in neither the totals nor the flow's wire estimate,
and plays no part here.

The three corner files hold one extraction and differ only in their
``*C_UNIT`` line, 1.12, 1 and 0.88 PF, so every fit scales with it. All
signal capacitance is 1.299 times the platform's estimate at the slow
corner, 1.160 at typical and 1.021 at fast. At typical, Metal2 to Metal4
fit at 0.91, 0.95 and 1.04 times the platform, and Metal5 at 2.12.

3.2 Metal2
----------

Metal2's low ratio comes from the via term. Vias come with pins, and so
do the short Metal2 wires beside the pins, so the via term takes up their
capacitance at 0.286 fF a via. Without it Metal2 fits at 1.02. Metal2 is
still the lightest layer, because its wires have the fewest neighbours
(cover 0.47). The nets that run mostly on Metal2 have fewer still (0.38),
and their single-layer fit reads 0.81.

3.3 Metal5
----------

Per um, Metal5 is about as heavy as Metal3 and Metal4 (2.04e-4 against
1.95e-4 pF/um), while the platform gives it half of Metal4's value. A fit
to each layer's bare length and its length beside a neighbour reaches a
median error of 0.027 over all signal nets. Its coefficients in the
following table (run 16, slow corner) show the four layers alike.

======  ============  ==================  =====  ===============
Layer   Bare fF/um    Per side fF/um      Cover  Ratio at cover
======  ============  ==================  =====  ===============
Metal2  0.122         0.097               0.47   0.99
Metal3  0.130         0.091               0.74   1.08
Metal4  0.121         0.083               0.83   1.15
Metal5  0.115         0.096               0.96   2.41
======  ============  ==================  =====  ===============

Metal5 has the lightest bare wire and the most crowded tracks. At the
spacing of adjacent tracks, the kit's OpenRCX pattern tables give a Metal5
wire over the substrate the capacitance of a Metal2 wire, within 2%.

The supply grid does not explain the ratio. TopMetal1 supply wires lie
over 11.6% of Metal5's length and cross every Metal5 net alike (11% to 13% from
the 10th to the 90th percentile of single-layer nets), so a split of the
nets by them has nothing to split. Another 1.7% of Metal5's length runs
beside a Metal5 supply track. Less than 0.05% of any layer's signal wire
runs over an SRAM, where the Metal5 straps and the SRAMs' Metal4 supply
pins lie. The
neighbour fit has no supply term and still predicts the single-layer
Metal5 nets to a median error of 0.027.

3.4 Nets by hand
----------------

The longest two-pin Metal5 net, ``res_data[31]``, runs 966.7 um on Metal5.
Its SPEF entry reads as follows.

::

    *D_NET *60431 0.169614

At 1.12 PF a unit that is 190.0 fF, or 0.197 fF/um, 2.29 times the
platform's Metal5 value. Its ground capacitances alone add up to 110.1 fF,
0.114 fF/um, which is 1.33 times the platform's whole Metal5 value.
Coupling makes up the other 79.8 fF.

On Metal3, two nets of like length differ by their neighbours alone.
``net5492`` (346.4 um, cover 0.07) has 0.109 fF/um, and
``u_ifft_pong/net14741`` (328.1 um, cover 0.52) has 0.180 fF/um.

4. Clock nets
=============

The clock wires behave as the signal wires do. The signal nets' neighbour
fit predicts the clock nets' total to 0.994 of the extraction, each net to
a median error of 0.026. The clock nets' own fit reads 0.90, 1.02, 1.26
and 2.34 times the platform from Metal2 to Metal5. All their capacitance
over all their length is 1.882e-4 pF/um, 1.30 times the platform's clock
value of 1.448e-4.

Only the 206 nets under the tree's non-default rule come near the
platform's clock value, at 1.424e-4 pF/um. At double spacing they have no
neighbour on an adjacent track, and they hold 5.4% of the clock
capacitance. The flow's clock wire value therefore takes the extraction
over all clock nets. Clock tree synthesis then estimates 1.30 times the
wire load per um that it estimated for run 16's tree.

5. Values for the flow
======================

The flow's estimate multiplies each layer's length by one value and adds
no via or pin term, so the fit without a via term is the one whose sums
match the extraction. On every layer it agrees with the neighbour fit at
the layer's cover within 3%.
The single-layer fits read lower on Metal2 and Metal5, whose single-layer
nets have fewer neighbours than the layer as a whole.

``flow/rc_fitted.tcl`` holds the capacitances in the following table
(pF/um, run 16). The slow values apply to every corner that the file does
not name.

======  =========  =========  =========  ============
Wire    Platform   Slow       Fast       Slow ratio
======  =========  =========  =========  ============
Metal2  1.691e-04  1.718e-04  1.350e-04  1.02
Metal3  1.828e-04  1.952e-04  1.533e-04  1.07
Metal4  1.665e-04  1.948e-04  1.530e-04  1.17
Metal5  0.857e-04  2.038e-04  1.602e-04  2.38
signal  1.731e-04  1.945e-04  1.528e-04  1.12
clock   1.448e-04  1.882e-04  1.478e-04  1.30
======  =========  =========  =========  ============

The former rule took for each layer the larger of its fit and the
platform's value times 1.317, as a floor against the via term's pull on
Metal2. Without that term no layer needs a floor. On the final database
the floor would put Metal2, Metal3 and Metal4 at 1.30 times the platform,
where the analysis puts them at 0.81 to 1.02, 1.00 to 1.08 and 1.15 to
1.19.

Sign-off times hold at the fast corner with 0.88 times nominal
capacitance. With the slow values at both corners, the flow's hold repair
would see 1.27 times that wire load. The file therefore sets the fast
corner's own fit with ``-corner fast``, 1.021 times the platform in all.

Resistance stays the platform's and is not fitted. The signal wire keeps
the platform's 2.07e-3 kohm/um, where the former generator wrote the
length-weighted mean of the layers, 1.23e-3, which no measurement backs.

6. Checks
=========

The new SPEF checks failed as they must on two altered copies of run 16's
slow-corner SPEF, one with the first net's total raised from 0.000305092
to 0.000405092 and one declaring ``PIN_CAP C`` (paths shortened).

::

    rc_fit: FAIL: bad_total.spef:378307: _00_: total 0.000405092 but its *CAP lines add to 0.000305092
    rc_fit: FAIL: bad_pincap.spef: no PIN_CAP NONE in *DESIGN_FLOW, totals may hold pin capacitance

``make rc-fit-selftest``, now part of ``make test``, compares the table
with itself and with two bad copies.

::

    same table: comparison passed as it must
    bad table heavy: comparison failed as it must
    bad table no_clock: comparison failed as it must
    3 passed, 0 failed

The comparison with a previous table (``RC_PREVIOUS`` or ``RC_COMPARE``)
was also run between the fit to the routed database before the ECO and
the fit to the final database, both of run 16. The following table shows
that every value stayed within 2.8%, inside the 5% that the later
comparison allows.

======  ==========  =========  ======
Wire    Before ECO  Final      Change
======  ==========  =========  ======
Metal2  1.752e-04   1.718e-04  -1.9%
Metal3  1.898e-04   1.952e-04  +2.8%
Metal4  1.950e-04   1.948e-04  -0.1%
Metal5  2.084e-04   2.038e-04  -2.2%
signal  1.952e-04   1.945e-04  -0.4%
clock   1.878e-04   1.882e-04  +0.2%
======  ==========  =========  ======

The via-term fit moved from 0.64 to 0.69 on Metal2 and from 0.90 to 0.98
on Metal3 between the same two databases, and would fail that comparison.

7. Open
=======

- The flow does not read ``flow/rc_fitted.tcl`` yet, since
  ``flow/config.mk`` sets no ``LAYER_PARASITICS_FILE``. ORFS's detailed
  placement step also sources the platform's RC file after loading the
  design, so its report there would read the platform's values.
- No routed run has used the fitted values. After the first one,
  ``make rc-fit RC_PREVIOUS=runs/rc_fit_16.txt`` compares the two fits.
- The fit is to detailed-route lengths. How the placement and global-route
  estimates' lengths compare with them was not measured.
- Resistance and the flow's lack of a via capacitance were not fitted. The
  via capacitance sits in the layer values.
- Run 18 (Run 18: Global Route with Fitted Wire Capacitance) used the
  former values and was not repeated with these.
