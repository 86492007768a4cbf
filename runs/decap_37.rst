.. ============================================================================
.. decap_37.rst : decap cells in the fill of run 37's layout
.. ============================================================================

==========================================
Run 37 Refilled with Decap Cells
==========================================

Reason
======

Until now the flow filled the rows with ``sg13g2_fill_1`` and
``sg13g2_fill_2`` only, and kept the kit's decap cells out until the checks
allowed them. The fill is placed after detailed route, so a decap cell's
Metal1 lands beside wires that the router drew without it, and sign-off's
notes on the IHP decks warn that decap cells can break Metal1 spacing
(M1.b).

Layout
======

Run 37's final database (after the ECO) was read in OpenROAD, its filler
cells were removed with ``remove_fillers``, and the rows were filled again
with ``filler_placement "sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2
sg13g2_fill_1"``, followed by ``global_connect`` and ``check_placement``
(clean). These are the steps of the ECO's own fill in ``flow/eco.tcl``. The
database and its DEF were written, and the GDS was streamed from the DEF by
the flow's ``def2stream.py`` with run 37's KLayout technology file, as
``make gds`` does. The LEF paths in that file were made absolute, because
they count from the DEF's folder and the GDS would otherwise lose its vias. Placement and wiring are run 37's. The following table
compares the fill.

====================  =========  ==========
Cell                  Run 37     Refilled
====================  =========  ==========
``sg13g2_decap_8``    0          51,915
``sg13g2_decap_4``    0          11,498
``sg13g2_fill_2``     220,402    16,461
``sg13g2_fill_1``     20,058     18,543
====================  =========  ==========

Checks
======

Each check ran as ``signoff run signoff/weevil_csre.toml --only CHECK`` with
its own output folder and ``-D layout=`` set to the refilled database, with
signoff 1.6d and the sign-off configuration of commit dab1e20. The following
table gives the results.

=================  =======  =====  =========================================
Check              Result   Cores  Items and time
=================  =======  =====  =========================================
drc                pass     4      862 KLayout rules, 0 markers, GDS held to
                                   the database, 2,230 s
lvs                pass     2      166,368 instances, 68,124 nets and 398
                                   ports compared, 626 s
routing            pass     2      0 router markers, opens or shorts, 1,806 s
placement          pass     2      check_placement clean, 18 s
grid               pass     2      every supply pin on its net, 126 s
=================  =======  =====  =========================================

Density, timing, power and IR were not run on the refilled layout. By their
Liberty figures the decap cells add 11.4 uW of leakage at the slow corner,
against run 37's 83.6 uW of leakage and 53.4 mW in all at sign-off. The
flow itself has not yet been run with the new fill list.
