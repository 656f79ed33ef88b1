B3: the bench at one lane
=========================

The bench, its cases and the own checks' benches were made to serve the
two-chain part on commit ``002cff1``. A define, ``LORIKEET_LANES``, which
only the part's design description sets, picks the chain count, the 64-bit
sample port, the ``lorikeet_cca_2ch`` dut, ``ID`` 0x4C4B_0101 and the case
folder ``tests/cases/two_chain``. ``tests/gen_cases.py`` and
``tests/gen_coverage_cases.py`` write that folder from the model at
``lanes=1`` and rewrite the four-chain cases byte for byte.

==========================================  ==========================  ==========================
bench, RTL                                  result                      workload
==========================================  ==========================  ==========================
``tb/run.sh``, part's RTL (``build/2ch``)   12 of 12 runs pass          1621 cycles, 0 frames lost
``tb/run.sh``, release 1.2 (``build/eco``)  12 of 12 runs pass          1621 cycles, 0 frames lost
``tb/run.sh``, release 1.1 (``rtl/``)       12 of 12 runs pass          1621 cycles
sign-off ``design,bench``, both levels      14 of 14 and 17 of 17 each  as above
==========================================  ==========================  ==========================

Two cases needed a change at one lane only. In ``registers`` the generator
searches a list for an ``ENERGY_RATIO`` that changes a report (0x18 changes
none at one lane, so 0x14 is used). In ``case_flush_cut`` chains 0 and 1
also take the training signal of chains 2 and 3, because the short stream
gives no correlator score otherwise.

Three tests were added to ``test=sweep_fifo`` at revision 1, for both levels,
each seen to fail on a mutant copy of the RTL:

=====  ==========================================  ==============================================
row    test                                        bad input and how it failed
=====  ==========================================  ==============================================
R27    ``STATUS`` read in the core cycle that      read returns the flag's next value: "STATUS
       detects an overflow returns 0, the next     read 0x00000001 in the core cycle that
       cycle 1                                     detected the overflow"
R26    ``rst_reg_n`` swept in half cycles through  register reset clears the flag: "STATUS reads
       ``STATUS`` writes of 1 and 0xFFFF_FFFE      0x00000000 after a write with bit 0 clear cut"
R23    16 ns core reset after an overflow at nine  core reset keeps the flag: "after a core reset
       ``clk_smp`` phases, flag 0 then and 400     with the overflow toggle set"
       cycles later
=====  ==========================================  ==============================================

The R23 test does not fail when the toggle's clearing edge is left unmasked
during a write-side hold: that edge reaches the core 10 to 14 ns after the
core reset begins, inside the 16 ns reset, which clears the flag again. Its
"no false set afterwards" half has no bad input that makes it fail, and is
listed as a weakness.

LANES-dependent widths at one lane
----------------------------------

Every ``LANES``-dependent width, index and loop of the part's RTL was read at
``LANES`` = 1. No fault was found.

==============================  ==========================================  ==================================
place                           expression                                  at ``LANES`` = 1
==============================  ==========================================  ==================================
``lorikeet_cca.sv``             ``[64*LANES-1:0]`` sample buses              ``[63:0]``
``lorikeet_cca.sv``             ``[LANES-1:0]`` per-lane buses               one element, never ``[-1:0]``
``lorikeet_cca.sv``             ``g_lane`` loop and ``+:`` slices            lane 0 at offset 0
``reg_block.sv``                ``ID_VALUE``                                 0x4C4B_0101 with ``REVISION``
``decision.sv``                 ``LANE_BITS = $clog2(LANES)``                0, a sum of one term needs no growth
``decision.sv``                 ``PART_SA_W``, ``PART_SCORE_W``              ``SUM_W``, ``SCORE_W``, casts exact
``decision.sv``                 ``SA_ENTRY_W = LANES + PART_SA_W``           ``1 + SUM_W``
``decision.sv``                 ``beat_flags[2*l+p]``, ``sa_store``          bits 0 and 1; chains 2 and 3 read 0
==============================  ==========================================  ==================================

Note that the renamed top defines ``LORIKEET_LANES`` itself when it is
missing, and the define then reaches every file compiled after it, the bench
among them. ``tb/run.sh`` puts the description's defines first, so the
bench sees the same value in either order.

Not run: the simulator's own four-state runner (``tools/bench_sim
--random-start``) still names the block's top, so ``tb/run.sh sim`` does not
serve the part; sign-off's Verilator runs do.
