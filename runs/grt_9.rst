.. ============================================================================
.. grt_9.rst : tone channel of 280 and 400 um at global route
.. ============================================================================

=====================================
Runs 9 and 10: Tone Channel Width
=====================================

Run
===

Run 8 overflowed in global routing inside the 120 um channel between the two
tone SRAMs. Runs 9 and 10 start from one synthesis of commit 7dd877c (the
per-branch core reset synchronizers) and differ only in ``TONE_CHANNEL``,
280 um in run 9 and 400 um in run 10. Each ran ``make grt`` with 7 threads,
side by side. Setup margins were 0.10 ns and hold margins 0.05 ns in every
repair. The slack figures are the flow's own, at the slow corner for setup
and the fast corner for hold, with placement or global-route parasitics.

Results
=======

The table compares the two runs stage by stage.

=========================================  ==============  ==============
Figure                                     Run 9 (280 um)  Run 10 (400 um)
=========================================  ==============  ==============
Synthesized cells, with buffers            64,463          64,463
Placed cells after the placement repair    62,616          62,612
Placement's routing overflow estimate      223             136
Setup WNS after the placement repair       +0.003 ns       -0.005 ns
Setup WNS after the tree and its repair    +0.114 ns       +0.108 ns
Hold buffers from the tree's repair        1,374           1,446
Global routing overflow                    0               0
Global routing time                        378 s           194 s
Setup WNS before the global-route repair   -1.31 ns        -1.20 ns
Setup WNS after the global-route repair    -0.026 ns       +0.102 ns
Cells after global routing                 not finished    67,262
=========================================  ==============  ==============

Both channels route with no overflow, so the 120 um channel of run 8 was the
cause. The 400 um channel routes in half the time, uses fewer Metal5 tracks
(31.6% against 34.0%) and leaves setup met after the global-route repair.
Run 9 was stopped during its hold repair.

In run 10 the global-route hold repair took 18 minutes. Antenna repair found
177 violations and cleared them in five rounds. After the diodes the flow
read a hold WNS of -0.10 ns (TNS -0.11 ns), which the routed ECO takes up.

Decision
========

``TONE_CHANNEL`` is 400 um in the committed settings, and run 10 goes on to
detailed routing.
