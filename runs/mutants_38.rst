.. ============================================================================
.. mutants_38.rst : the no-mutant failure of the mutants check
.. ============================================================================

=====================================================
Run 38: The No-Mutant Failure of the Mutants Check
=====================================================

Failure
=======

CI failed once, on commit 2567972, after 287 s. In the mutants check the
run with no mutant on failed with::

  BENCH FAIL axi: write 0x0004 answered 10, expected 00 (cycle 44)

The design and bench files equalled those of a2fa12b, whose CI had passed.

Seen again
==========

The same line came back once here, in ``make test`` on a branch of commit
dab1e20 with the four-path workload, 81 s into the mutants check::

  ERROR mutants      0 of 1 items passed, 81 s
        error run: with no mutant on, run test=workload of weevil_tb does
        not pass on the RTL as Yosys reads it: BENCH FAIL axi: write 0x0004
        answered 10, expected 00 (cycle 44), after: FIGURE lanes 2

In that run the check's Yosys read of the RTL (``read_slang``, ``proc``,
``flatten`` and the light optimization passes, written to ``rtl.json``)
removed 1,300 unused cells where every other read removes 1,299. The cell
lost is the 16-word table of the CSR bank's write-address decode, which
Yosys infers as a ROM, so every AXI write was answered SLVERR. The next
``make test`` on the same files passed.

Reads of the same script, alone, on the same RTL:

==========================================  =====  =====================================
Repeat                                      Reads  Result
==========================================  =====  =====================================
after the failure, one at a time            7      6 removed 1,299 cells and gave the
                                                   same netlist; 1 ended inside
                                                   ``OPT_CLEAN`` without a netlist
six side by side, commit 9f6f5e8            40     40 removed 1,299 cells, one netlist
==========================================  =====  =====================================

Cause
=====

The response of a write is decided at the answer by the captured address,
the write flag and the CSR bank's write and read hits. For address 0x0004
the write hit is 1 in the RTL, so the answer is OKAY. A reproduction on a
scratch copy of the check's netlist gave the exact line only when the
captured address was forced to 0x0000 (the read-only ID register) for the
first write. A sweep of 240 runs of the check's build found no start state
or event order that gives it: 20 random start states, ``clk_fabric``
rising 1 ps before, with or 1 ps after ``clk_core``, and the reset released
at four points of the clock cycle. Every register on the answer's path is
reset or reloaded in every idle cycle.

The failure is therefore in the mutants check's own read of the RTL, which
on rare runs drops the decode table, and not in the design or the bench.
It cannot be mended in the project, and the check passes on a repeat.
``.ci/run`` prints the md5 of the check's netlist and repeats a failing
no-mutant run once from its own command, so that a CI log tells the two
apart. The verdict stays the check's.

Not found
=========

Why the read differs on rare runs was not found, and the netlist of the
failing read was not kept.
