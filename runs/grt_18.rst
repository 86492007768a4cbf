.. ============================================================================
.. grt_18.rst : placement to global route with fitted wire capacitance
.. ============================================================================

=====================================================
Run 18: Global Route with Fitted Wire Capacitance
=====================================================

Run
===

A probe, not in the flow. ``scripts/rc_fit.py`` fitted wire capacitance
per layer to sign-off's slow-corner extraction of run 16's routed database
(``runs/rc_fit_16.txt`` as of commit 124f2c2, on the database before
the ECO): the platform's layer values give 1.32 times less
capacitance than sign-off extracts, and Metal5 2.34 times less. With
``RC_TCL`` the script wrote those values as ``set_layer_rc`` and
``set_wire_rc`` commands, each layer taking the larger of its fit and the
platform's value times 1.317, and the signal wire estimate 1.95e-4 pF/um.
Run 18 ran ``make grt NUM_CORES=4`` from run 16's floorplan (the same
content as commit dae8825) with ``LAYER_PARASITICS_FILE`` pointing at that
file, so that every repair from placement to global route timed wires with
the fitted values. It took 55 minutes, side by side with run 16's sign-off.

Results
=======

===========================================  ==============  ==============
Figure                                       Run 16          Run 18
===========================================  ==============  ==============
Design repair after placement: buffers       7,263           7,344
Placement timing repair: setup endpoints     68              170
Global route repair: setup endpoints found   244             2,821
Global route repair: hold buffers            2               284
Setup WNS after global route (own RC)        +0.10 ns        -1.60 ns
Setup TNS after global route (own RC)        0.00 ns         -4.75 ns
===========================================  ==============  ==============

The global route repair stopped with RSZ-0062 (unable to repair all setup
violations).

Findings
========

- Timed with capacitance close to sign-off's, the layout misses setup by
  1.6 ns already at global route; with the platform's values the flow read
  +0.10 ns there, and sign-off read -2.59 ns on the routed result (run 10).
  The fitted values show the miss where the flow can still act on it.
- The worst paths at global route are those of sign-off: the lane select
  register ``read_pick`` through chains of sg13g2_buf_1 fan-out buffers
  (0.23 and 0.26 pF at slews of 1.2 and 1.3 ns), a net in lane 0 whose
  loads (more than 18 input pins) see a slew of 5.2 ns, and the core reset
  release through a nand2_1 driving 0.28 pF. Which signal that lane 0 net
  carries was not traced.
- The flow's repairs cannot mend these by sizing. They need structure: a
  lane select register for each lane or group of loads, and a buffered
  reset release tree. Both are RTL or synthesis changes after the freeze,
  and this run's report is their reason. Neither was made.
