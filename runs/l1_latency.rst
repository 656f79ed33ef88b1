L1: latency of the RTL in the specification's cases, step by step
=================================================================

The specification's latency section gave a step table that added up to 1439
cycles for continuous input and said that the RTL comes in about 20 cycles
below each of the model's figures. The bench's workload run prints 1429 for
continuous input and 1621 for the last frame set, 26 below the model, so
both statements were checked against the RTL step by step.

What was run
------------

On the RTL of ``5d57158`` (release 1.2's RTL, ``build/eco/src/rtl``, which
release 1.3 keeps), with Verilator and the bench's own file list::

    python3 tests/latency_probe.py --out build/latency_probe

The script runs ``make platform eco-rtl`` and ``tb/run.sh`` for the file
list, builds ``tests/latency_steps.sv`` (the top-level bench with a monitor
that prints the core-clock time of each step of every frame set), writes
each case as a plan of the bench's ``gaps`` test from the reference model
and runs it. Each case ran at both phases of the sample clock (the second
phase from one missing sample before sample 10) and with bench seeds 1 to
12, which give other fine phases of the three clocks, with the core period
moved with each seed's sample period so that the ratio stays 4.5: 24 runs a
case, every one ``BENCH PASS``. The slowest case is the bench's own
``case_flush_cut``, run at the rated clocks and with the core period 10% and
12% longer, which is a sample clock 10% and 12% fast in core cycles.

Given the plain bench of ``tb/run.sh``, which prints no step times, the
script stops at the first case with "events of frame set (4, 1) missing"
and exit status 1.

Results
-------

Steps of one frame set over the 24 runs of each case, in core cycles::

    case                                 model      RTL        port to  read     gap  FFT   scores and  report
                                                               accept                       decision    FIFO
    continuous input                     1455       1422-1429  9        165      129  1042  75 to 82    2
    last frame set before the stream     1647       1614-1621  9        165      321  1042  75 to 82    2
    gap of 71 samples, waits for a cut   1711-1712  1679-1685  9        549-550  1    1042  75 to 82    2
    gap of 187, waits for dummy's end    1701-1702  1669-1675  9        539-540  1    1042  75 to 82    2
    gap of 43, ready after dummy starts  1837-1838  1805-1811  9        675-676  1    1042  75 to 82    2
    the same, last before stream stops   2157-2158  2125-2131  9        675-676  321  1042  75 to 82    2

    case_flush_cut, slowest pause, rated clocks            2131  (pause of 43 sample periods), bench pass
    case_flush_cut, slowest pause, sample clock 10% fast   2206  (72 periods and 3.0 cycles), bench FAIL
    case_flush_cut, slowest pause, sample clock 12% fast   2221  (79 periods), bench FAIL

The frame set is (4, 1), the one after the gap, but for the "last frame
set" row, which is (10, 0) of the continuous stream. The last row's stream
ends with (4, 1).

Diagnosis
---------

- The port, gap and FFT steps came out the same in every run of a case: 9
  cycles from the port to the scheduler's accept, 129 from the frame's last
  FFT input to the next frame's first, and 1042 through the FFT (1022 cycles
  to the next frame's 1023rd sample and a 20-cycle pipeline). The gap is 321
  when the flush pushes the bins out, and 1 when a frame that waited for a
  cut or a dummy frame follows straight on. The read after the last sample
  takes 165 cycles in continuous input, and its one-cycle spread after a gap
  follows the phase of the sample clock.
- The scores and decision take 75 to 82 cycles, because the decision unit
  starts its pass at a multiple of eight cycles of a free-running count
  (``rtl/decision.sv``). Over 24 runs every one of the eight values came up,
  so the range is whole.
- The model's scheduler assumes a 40-cycle FFT pipeline and 92 cycles from
  the last bin to the report, 20 and 8 to 15 cycles more than the RTL, so the
  RTL is 26 to 33 cycles below every model figure. The step table's 1439 was
  10 to 17 cycles above the RTL.
- The latency bound holds at the rated clocks (2131 worst here, 2132 by the
  sum of the steps). With a sample clock 10% fast the slowest case takes
  2206 cycles, over the bound; the bench's ``case_flush_cut`` fails there,
  as it should at a clock ratio that the requirements do not rate.

Fix
---

Documents only: the specification's step table now gives these steps and
adds up to 1422 to 1429, the table of slower cases gives the RTL's range
beside each model figure, and the section says that the bound holds at the
rated clocks. No RTL, test or flow changed.

Not run
-------

- Sample clocks between the rated one and 10% fast, and the slower cases
  other than the slowest at a faster sample clock.
- The two-chain part. Its scheduler, FFT and decision unit are the same RTL
  at one lane, and its workload run gives the same 1621 cycles (F8), but no
  step was measured there.
- Another measure of latency, such as whole core edges counted after the
  sample's edge, can come out a cycle above these. The figures here use the
  bench's measure, the time from the last sample's ``clk_smp`` edge to the
  header's transfer rounded to the nearest core cycle, as in ``FIGURE
  frame_latency_cycles``.

Ranges at every phase
---------------------

The RTL column above holds the least and greatest latency of the 24 runs of
each case. In the four cases after a gap no run met the top of the read's
one-cycle spread and the top of the decision unit's eight-cycle spread
together, so each maximum is one cycle below the sum of the steps' maxima.
The steps of the table add up to these ranges, which the specification
gives:

===================================  ===========  ============
case                                 24 runs      sum of steps
===================================  ===========  ============
gap of 71 samples, waits for a cut   1679-1685    1678-1686
gap of 187, waits for dummy's end    1669-1675    1668-1676
gap of 43, ready after dummy starts  1805-1811    1804-1812
the same, last before stream stops   2125-2131    2124-2132
===================================  ===========  ============

The sums rest on the steps measured here. No further run was made to reach
the new ends, and the two rows of continuous input and of the last frame set
already equal their sums.
