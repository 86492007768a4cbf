.. ============================================================================
.. eco_14.rst : run 12's ECO with the database written before extraction
.. ============================================================================

=====================================================
Run 14: ECO as Run 12, Database Written First
=====================================================

Run
===

``make views NUM_CORES=7`` at commit 9b84924, on run 10's routed database
(RTL 7dd877c), side by side with run 15 on the same machine. The ECO script
is run 12's, with run 13's write order: the database is written before the
report extraction, and the hold repair keeps the flow's 0.05 ns. The ECO
took about 120 minutes at 7 threads. The run was stopped in the finishing
stage once run 15's sign-off checks had read better figures, so no sign-off
check judged it.

Repair
======

Every step gave run 12's counts (``runs/eco_12.rst``): 33 design-repair
buffers, 4 buffers on the lane select net, 4 clock-buffer twins, 37 SRAM
outputs buffered, 27 drivers sized up, 297 cells sized up by the setup
repair (prediction +0.101 ns), 82 hold buffers, 2,463 of 2,634 chosen nets
routed again, 0 detailed-route violations, antenna rounds of 81, 16 and 9
diodes. The flow's antenna check left 3 nets.

Results
=======

The flow's own extraction at nominal RC, after the ECO: setup -1.040 ns
(TNS -2.57 ns), hold -0.118 ns, the same figures as run 12. The flow is
repeatable at a fixed input, so run 12's sign-off figures (setup -1.616 ns,
hold -0.081 ns) stand as the estimate for this layout; they were not
measured on it.

Findings
========

- With the same repair as run 12 the flow predicts the same result, so the
  write order alone does not move timing; it only keeps the router's
  patches (run 13).
- Run 15, which differs only in timing new nets on placement estimates,
  reads better at the same stage (setup -0.455 ns, 0 antenna nets), and was
  taken forward.
