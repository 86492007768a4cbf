.. ============================================================================
.. schedule_38.rst : path schedule measured and revised
.. ============================================================================

=============================================
Run 38: Path Schedule Measured and Revised
=============================================

Run
===

The bench's four-path workload (``+test=workload``, four paths at
``TONE_LOG2`` = 0 with their last tones in adjacent slots) and ``make
phase-report``, which runs the same case on the RTL with a monitor of each
phase, on commit ac7d346 (first schedule) and ca1e46d (revised schedule).
The reverse run (``+test=reverse``, the antennas of every step in order 3,
2, 1, 0 at ``TONE_LOG2`` = 6) on commit 10fa427.

Measurement
===========

The following table gives one path of the first schedule, with the share of
the phase's cycles in which each lane issues and each port moves a word.

===========  ======  ======  ======  ======  ======
Phase        Cycles  Lane 0  Lane 1  Load    Store
===========  ======  ======  ======  ======  ======
combine      282     27.0%   26.2%   51.8%   73.4%
IFFT         980     91.4%   91.4%   91.4%   91.4%
magnitude    128     100%    0%      100%    100%
covariance   1,536   69.8%   69.8%   60.9%   4.7%
whole path   2,944   73.8%   69.4%   71.5%   44.3%
===========  ======  ======  ======  ======  ======

Path 3 took 11,765 cycles from its last tone: 38 to store it, 8,779
waiting behind paths 0 to 2, 2,944 of its own processing and 4 to its first
beat. About 2,250 cycles a path would be needed.

The counts ruled out the two changes first proposed. The IFFT runs at 128 of
140 slots a stage on both lanes and both ports, so a port that moves two
complex words would not shorten it, and the lanes are busy for about 2,107
cycles a path, so starting the next path's combine under the last phase
saves at most the combine's 282. The covariance is bound by its schedule
rather than a port or lane: every product that both the forward and backward
sums hold was issued twice (about 840 lane operations a path), and each
recurrence step loaded 12 words. The zero fill of bins 75 to 127 cost 102
store slots.

Revision
========

The specification and the model changed first (specification section 6.3,
review finding 14). The covariance issues each product that both sums hold
once, with operand A doubled in the lane for 12-bit copy words; loads of
bins that no step wrote write zero without a read, so the combine has no
zero fill; the recurrence loads only the words a step adds. A reviewer with
no part in the revision then worked cases through it and found that paths
taken in index order miss the target when the step-71 tones come in another
order (findings 15 to 18), so paths are now processed and sent in the order
of their step-71 tones. The RTL followed.

===========  ======  ======  ======  ======  ======
Phase        Cycles  Lane 0  Lane 1  Load    Store
===========  ======  ======  ======  ======  ======
combine      180     42.2%   41.1%   81.1%   83.3%
IFFT         980     91.4%   91.4%   91.4%   91.4%
magnitude    128     100%    0%      100%    100%
covariance   832     78.8%   77.9%   99.0%   8.7%
whole path   2,138   82.1%   75.7%   93.3%   58.3%
===========  ======  ======  ======  ======  ======

Results
=======

The following table gives each path's cycles from its own last tone to its
first result beat.

=======================  ======  ======  ======  ======
Run                      First   Second  Third   Fourth
=======================  ======  ======  ======  ======
workload, first          2,987   5,913   8,839   11,765
workload, revised        2,181   4,301   6,421   8,541
reverse, revised         2,181   3,167   4,153   5,139
=======================  ======  ======  ======  ======

The workload's slowest path went from 11,765 to 8,541 cycles, within the
9,000 of the specification by 459 cycles. In the reverse run the slowest
path is path 0, the last to send its step-71 tone; with paths taken in index
order it would have waited behind the three others. Synthesis of the
revised RTL gave 65,133 cells and 1,382,580 um2, against 64,458 and
1,376,273 um2 before (+675 cells).

Not run
=======

The margin of 459 cycles assumes that firmware releases a held result half
within 3,299 cycles of ``PATH_DONE`` and that ``res_ready`` is high while a
path's first beat waits. Firmware speed was not measured. No case combines
a firmware hold with a path order other than ascending. The ``overrun`` case
now depends on about 420 cycles of the bench's own timing.
