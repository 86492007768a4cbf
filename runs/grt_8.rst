.. ============================================================================
.. grt_8.rst : first clock tree and global route
.. ============================================================================

=====================================
Run 8: First Global Route
=====================================

Run
===

A clean clone at commit 009c074 ran ``make place`` with 6 threads and then
ORFS's clock-tree and global-route steps with the project's hooks. This run
belongs to the first full pass and is recorded because it decides the next
floorplan change.

Results
=======

The global router stopped after its extra iterations.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          176014         98811           56.14%             1 /  3 / 812
    Metal3          330446        201815           61.07%             4 /  1 / 401
    Metal4          447934        151818           33.89%             1 /  6 / 659
    Metal5          536001        184140           34.35%             7 /  1 / 130
    Total          1490395        636584           42.71%            13 / 11 / 2002
    [ERROR GRT-0116] Global routing finished with congestion.

After the clock tree, before routing, the slow corner read a setup WNS of
-1.15 ns and a TNS of -74.2 ns. The clock-tree step took 5 minutes and global
routing 16.

Diagnosis
=========

The congestion report's 1,750 regions were counted on a 200 um grid. More
than 80% lie between x = 0 and 600 um and y = 400 and 800 um, which is the
120 um channel between the two tone SRAMs on the west edge and the area just
east of it. Both SRAMs turn their pin edges into that channel, so their data,
mask, BIST and output pins meet the IQ pins and the tone unit there. Average
use is only 43%, so the block is not short of tracks overall.

Next
====

The next floorplan widens the tone channel or moves the tone SRAMs' BIST
traffic out of it, and the run repeats at global route before detailed
routing starts. Nothing after global routing was run.
