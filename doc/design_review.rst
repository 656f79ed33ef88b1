Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete cases
through the plan and reported only faults that a case showed. The plan was
fixed as below, and the specification follows the fixed plan. Serious findings
are covered by a named bench run or layout run. Bench runs are named as in
``design.json`` (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Chain 0's frame is read out, then ``smp_valid`` is low for 90 samples.
       A flush that ran until the FFT drained (1063 samples) or a full 1024
       delayed chain 1's frame to 2453 cycles, and the next two frames also
       missed 2200. The flush also fired in every hop.
     - serious
     - Pipeline registers run freely with a valid bit and a frame-start
       marker. The flush starts after 512 idle cycles, is one dummy frame,
       and is cut after exactly 512 samples when a real frame is ready.
     - ``test=gaps``
   * - R2
     - With the FIFO empty at pointer 13, ``rst_core_n`` clears the read
       pointer while the write side still writes. After the reset the core
       sees 14 entries in an 8-entry FIFO and reads stale samples twice into
       a frame reported good.
     - serious
     - Each side's reset is synchronised into the other domain, both pointers
       stay at 0 while either is in reset, and a sample-side reset marks the
       frames in progress bad and restarts framing.
     - ``test=resets``, ``test=min_resets``, ``test=sweep_fifo``. The last
       two fail on a copy of the RTL in which the core reset does not reach
       the control of lane 0's last FFT stage. That stage then keeps its
       started flag and count across the reset and marks a frame start on
       the stale samples that come before the first frame, so the reports
       that follow carry the wrong headers.
   * - R3
     - The core acknowledges a read with data 0x123, then ``rst_core_n``
       clears the acknowledge and data registers. The register side has
       already caught the acknowledge and returns 0.
     - serious
     - The core-side acknowledge and read-data registers are cleared only by
       the end of the handshake or by the register-side reset. A pending
       access is dropped when the core sees the register-side reset.
     - ``test=resets``, ``test=sweep_handshake``
   * - R4
     - Writing spectra 0 to 7 of bin 5 overwrites spectra 8 to 15 of the same
       word, because the bank has no write mask.
     - serious
     - A 64-bit staging register; the upper-half write commits the word.
     - ``test=registers``
   * - R5
     - The SRAM views are typical only, so their 50 ps hold applies at the
       fast corner. A 50 ps clock lead at the slow corner shrinks to about
       31 ps there, leaving +1 ps (LVT) or -3 ps (SLVT) of hold slack and
       about 18,600 hold buffers in the pin channels.
     - serious
     - SRAM clock pins lead their driving registers by at least 45 ps at the
       fast corner, with those registers in the pin channel.
     - Post-tree timing at SS and FF with hold slack and hold-cell count at
       SRAM inputs (not yet run: the clock tree is the next stage)
   * - R6
     - Rows in the 11 um pin channels are about 7 um long, and stock tap
       insertion skips rows under 14 um beside a macro, so about 6,000
       channel registers break the 30 um tap rule.
     - serious
     - The floorplan script places a tap in every channel row segment, and
       the floorplan check counts them.
     - ``signoff run --early`` on the placed design, ``make check-floorplan``
   * - R7
     - The latency table left out a second 128-cycle gap while pipeline
       registers advanced only with samples (1579, not 1450).
     - minor
     - Free-running pipeline registers (R1); the table gives the flush and
       cut cases too.
     - ``test=workload`` (``FIGURE frame_latency_cycles``)
   * - R8
     - The kit's SRAM models OR a write into the old word, the register-file
       models have single-port pins against two-port views, and the 32x46
       model does not parse.
     - minor
     - The project's own model of each shape, used by the bench and by
       sign-off.
     - Every bench run, and gate simulation in sign-off
   * - R9
     - A short ``rst_reg_n`` could let a waiting reference-table access (up
       to 256 core cycles) be acknowledged as the next request.
     - minor
     - The core drops a pending access on a register-side reset, and the
       specification derives each reset's minimum length.
     - ``test=resets``, ``test=sweep_handshake``
   * - R10
     - A bin-state write-back could meet a read of the same bank when the FFT
       output pauses.
     - minor
     - The write-back waits in a register until its bank has no read.
     - ``test=case_bad_first``, whose last framing runs the sample clock at
       1026 core cycles to 256 sample periods. Each frame set then starts
       two cycles after the one before has been read, and the bins pause
       for those two cycles. The power unit writes a bin's state back six
       cycles after reading it, so the pause holds the write-backs of
       output position 0 of one set and 1021 to 1023 of the set before,
       which covers all eight banks of a lane. The case has a tone in each
       of those bins, and its generator checks that losing the held
       write-backs of any one chain and bank changes a report. The run
       fails with ``bank_held`` stuck at 0 in lane 1, chain 0, bank 0.
       With the bank compare of ``blocked_5`` stuck at 1, a write-back
       that meets a read of another bank is written and then issued once
       more from the hold register, with the same address and data, so no
       port or register shows it. For that mutant the power unit's unit
       bench (``tests/unit/run_backend.sh``), which counts held
       write-backs, stands in for the top-level testbench.
   * - R11
     - The stage budget of 560 ps was about 40 ps too generous, since a scan
       flop's clock-to-output is 80 to 95 ps at SS.
     - minor
     - 520 ps a stage and 500 ps between distant registers.
     - Placed timing at SS (``runs/``)
   * - R12
     - The rate margin was stated as 17%. It is 18% against a slow sample
       clock and 12.5% against a fast one.
     - minor
     - Corrected in the plan.
     - Specification, frame scheduler
   * - R13
     - With banks interleaved in output order both reads of an odd bin fall
       in one bank.
     - minor
     - The reference banks are interleaved by natural bin number.
     - ``test=workload`` (scores against the model)
   * - R14
     - Found by the reference model after the review. A gap of 86 samples
       makes a frame set ready during a dummy frame. It waits for the cut,
       and if the stream then stops its bins wait for a second flush, 2348
       cycles after its last sample.
     - minor
     - The flush starts after 320 idle cycles in place of 512. The case now
       takes 2157 cycles in the model and up to 2132 in the RTL, and the
       128-cycle gap between frame sets still never starts a flush.
     - ``test=case_flush_cut``, ``test_cut_then_stream_stops`` in the
       model's tests, and the front-end unit bench
       (``tests/unit/run_frontend.sh``), which checks that the dummy frame
       starts after 320 idle cycles. The run's pauses cross the point where
       the set first waits for a cut in whole sample periods, and then in
       steps of half a core cycle from the last whole pause before it. Over
       every pause from 40 to 46 sample periods in half core cycles, at
       both phases of the sample clock, the model's scheduler gives at most
       2158 cycles, for 42 periods and 3.5 cycles, against 2157 for 43
       periods (``python3 tests/gen_cases.py case_flush_cut``). In the RTL
       the set first waits at 42 periods and 4 cycles, and the run's worst
       is 2131 cycles, at 43 periods.
   * - R15
     - ``PRE_THRESH`` is written after frame set N+1's first bin has left the
       FFT and before frame set N's first score. Set N's power update and
       scores use the old settings, but its decision takes the new
       threshold, because the decision unit took it with the first score.
     - minor
     - A frame set takes all four shadowed registers with its first bin. The
       decision unit keeps the set's threshold in one more 32-bit register
       until the set's last bin and then hands it to the score pipeline.
     - ``test=case_shadow``, ``test=registers``, the model's test of writes
       between frame sets, and the shared-units unit bench
       (``tests/unit/run_shared.sh``), which fails on the old decision unit.
       The writes of ``test=case_shadow`` are performed in the cycle before
       a set's first bin, in the cycle of that bin and in the cycle after
       the previous set's last score, so the run fails on a design that
       takes its settings one cycle early or late.
   * - R16
     - A core reset comes between the two halves of a reference-table write
       while the requester holds the upper half's request. The RTL keeps the
       staging register, but the model cleared it and so expected a word
       with a zero lower half, and the specification was silent.
     - minor
     - The staging register is kept across a core reset, like the bridge's
       acknowledge and read-data registers. An upper half committed before
       the reset but not yet acknowledged is performed again after it and
       stores the same word. The specification and the model now say so,
       and the RTL is unchanged.
     - ``test=case_staging_reset``, the model's staging test, and the
       shared-units unit bench, whose core-reset sweep fails on a reference
       table that clears the staging register
   * - R17
     - A frame marked bad by an underrun or a sample-domain reset could, as
       the plan read, still write the stored average and noise floor, and
       as the first frame after reset seed them from unwritten samples,
       because only dummy bins were discarded.
     - minor
     - A bad frame changes neither average nor floor and does not count as
       the first frame. The bad mark travels in the frame's tag and reaches
       the power unit with the first bin, which leaves after the last
       sample is read. The RTL already did so; the specification and the
       model now state it.
     - ``test=case_bad_first`` (underrun and sample-domain reset) and the
       model's bad-frame test
   * - R18
     - Found by sign-off's mutant run after the review. The correlator's
       even-bin bank is requested for every real bin of a frame's first
       half, not only for the odd output positions (``bin_q[9]`` stuck at 1
       in ``bin_q[9] | bin_q[0]``, lane 1), and every bench run passes.
     - none
     - None needed. Output position ``2m`` then writes word ``m`` once more,
       with its own bin over the even bin before it, and position ``2m+1``
       writes the right word in the next bin. The word is first read by
       position ``512+2m`` of the same frame, and a real frame always
       leaves the FFT with all 1024 positions in order, so the extra write
       is overwritten before any read. A core reset between the two
       positions clears the frame, and the next frame writes the word again
       before it reads it. The extra access also changes the read data that
       the bank returns for that bin, but only bins of the second half add
       terms to the sums, and their requests are unchanged.
     - No top-level run can catch it, because no port or register depends
       on the extra write or on the read data it returns. Only the bank's
       own pins show it, until the next bin's write.
   * - R19
     - Found by the crossings report of sign-off run F2, after RTL freeze.
       Synthesis merged each reset synchroniser's scan-mode bypass
       (``scan_mode ? ~rst_n : ~sync``) into the gates behind it, for the
       core pin into one gate with a consensus term. Case analysis of
       ``scan_mode`` = 0 could then not close the path, so the core and
       register reset pins seemed to reach every flop of their domains and
       the other domains' reset synchronisers, and could only be listed as
       not verified.
     - serious
     - The bypass is a module of its own behind the synchroniser's wrapper,
       whose pin and synchroniser terms end on kept wires. The pin's term is
       one AND gate with ``scan_mode``, constant in functional mode. All
       three pins are ``reset`` crossings into their own synchronisers, and
       the functional constraints lost their 10 ns bound from every reset
       pin.
     - Sign-off run F3 (crossings 10 of 10, three reset pins verified),
       ``test=resets`` (ends with all three resets through the bypass in scan
       mode), ``test=min_resets``, the four-state reset check and the scan
       shift check

Clock gating of release 1.1
---------------------------

The clock gating plan of release 1.1 (the specification's section on clock
gating) was reviewed in the same way by one reviewer who had no part in it
and was given only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - A gate that stays open, for example with its test enable tied high or
       its enable replaced by 1, gives the same cycle behaviour at every port,
       so every bench run, the scan shift check and the four-state reset check
       still pass. Only the power shows it, and one open gate of 52 is about
       3.9 mW of 290.
     - serious
     - The bench is locked, so the check reads sign-off's own workload
       activity instead. Each macro clock pin may rise at most in the cycles
       in which its macro's enable pin is high.
     - ``make check-gates`` after sign-off, which fails on release 1.0's free
       clocks (all 52 pins) and on a small bad case in ``tests/cases/gates``.
       Sign-off's ``goals`` check (``power_mw`` at most 290).
   * - R21
     - The accessed shares of run F4 include reset and start-up time, in
       which the FFT memories are idle (62.8% against 89% in steady
       streaming). In steady streaming the saving is about 120 mW rather than
       144 mW, and the margin to 290 mW about 27 mW rather than 51 mW.
     - minor
     - The target is the power that sign-off measures over its workload, as
       in release 1.0, so the comparison keeps the same window. The power
       analysis record states the window, and the plan calls its saving an
       estimate.
     - Run W1 (power analysis of release 1.0) and the release run of 1.1
   * - R22
     - The plan's setup budget for the gate's enable left out the gate's own
       setup (about 40 to 50 ps at the slow corner), the 20.8 ps uncertainty
       and the derate on the unshared trees, and gave the hold margin as the
       lead alone.
     - minor
     - The budget in the specification now has every term. No violation
       follows from it.
     - Sign-off's ``slack`` check, which judges the gating checks in both
       modes at every corner

Release 1.2
-----------

The plan of release 1.2 (``STATUS`` write-one-to-clear, ``ID.REVISION`` and
spare cells, made as an ECO on release 1.1's routed database) was reviewed in
the same way by one reviewer, given only the requirements and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - After one overflow the sample side's toggle is 1. The driver clears
       ``STATUS``, then ``rst_smp_n`` is pulsed. The write-side hold clears
       the toggle, the core sees the edge and sets ``fifo_overflow``,
       although no sample was dropped by a full FIFO. A core reset clears the
       toggle the same way, and after a reset of the minimum length the edge
       can reach the core after its reset has ended.
     - serious
     - The core ignores a toggle edge while ``wside_rst`` is high. The edge
       arrives about four core cycles after ``wside_rst`` rises and before it
       falls, and no real overflow can happen during the hold.
     - ``test=sweep_fifo`` with ``+revision=1`` (a sample-side reset after
       a clear, with the toggle left set). The core reset case has no test of
       its own: the reset's priority over the flag covers it as well, so no
       single fault makes a bench fail there.
   * - R24
     - The ECO equation for ``local_rdata`` has no reset term.
     - minor
     - None needed. ``local_rdata`` has no reset in the RTL and loads on
       every local access. The specification now says so.
     - Sign-off's ``equiv`` and ``rtl`` checks
   * - R25
     - The detection of an overflow was given as two to three core cycles
       after the ``clk_smp`` edge. It is one to three, so a bench that aims
       at the same-cycle case from port timing alone can miss it.
     - minor
     - The interface specification gives one to three cycles. The bench
       sweeps the clear against one dropped sample.
     - ``test=sweep_fifo`` with ``+revision=1``
   * - R26
     - A register-side reset during a ``STATUS`` write: the core may have
       performed the clear before the reset reached it, but the table said
       that the access is dropped.
     - minor
     - The row now says that the access is dropped unacknowledged and may
       have been performed.
     - ``test=sweep_handshake`` (register reset in each cycle of an access,
       not of a ``STATUS`` write)
   * - R27
     - A ``STATUS`` read and an overflow detected in the same core cycle had
       no row in "Where requests meet".
     - minor
     - Row added: the read returns the old value and the bit is set.
     - Not tested at that exact cycle
   * - R28
     - ``REVISION`` "is 1 from release 1.2 on" invites drivers to test for 1,
       which a later revision would break.
     - minor
     - The interface specification says that a later revision counts it up
       and that 1 or more means a clearing ``STATUS``.
     - Text only
   * - R29
     - The spare-cell plan claimed a group within 12 um north-south of every
       point of the logic bands, and the pin channels have no group.
     - minor
     - The specification gives the true figures (15 um east-west and 19 um
       north-south in the bands, about 60 um to the far end of a pin
       channel), and keeps the channels free for the SRAM registers.
     - ECO stage report (places of the groups)
   * - R30
     - Using the spare flop in a later fix adds a clock sink and needs a scan
       link, which a frozen clock tree and the scan checks reject.
     - minor
     - The specification says that such a fix lists both under its own
       frozen exceptions.
     - Text only
   * - R31
     - Decap cells taken out with the fillers could be lost, and an in-place
       resize of a start cell passes every frozen item.
     - minor
     - The ECO stage brings back every filler and decap cell that no new
       cell overlaps, by name and place. Sign-off's ``frozen`` check reports
       cells resized, and the run record gives the figure.
     - ECO stage report and sign-off's ``frozen`` figures

Two-chain part
--------------

The plan for the two-chain part (``LANES`` = 1) had two reviews. The first,
of the plan before the specification's section was written, found T1 to T4.
The second reviewer was given only the requirements and the specification
with its section Two-chain part, and found T5 to T15. Runs are named as in
``runs/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The macro rows counted the 20 SRAMs only, at 50.4 um a pair. With the
       four register files the south row needs about 305 um against a
       272 um core.
     - serious
     - 11 um pin channels as in the block's centre row, one register-file
       pair in each row, about 250 um a row. The script widens the channels
       into the spare length (13.5 and 13.9 um).
     - Floorplan check of the part and its first placement (no overflow),
       run P3
   * - T2
     - With release 1.2's patch already in ``rtl/``, the forward patch stops
       ``make eco`` and release 1.1's rebuild synthesises release 1.2 and
       fails its digest.
     - serious
     - ``rtl/`` and the block's scripts stay. The part's RTL is the patched
       copy with ``two_chain/rtl.patch`` on top, its scripts live in
       ``flow/two_chain``, and F7's DEF and GDS digests are held like F6's.
     - ``make eco`` (start and layout digests, each with a bad case)
   * - T3
     - A define alone does not make the bench pass at one lane: the expected
       reports are four-chain facts and the bench's ``ID`` has ``LANES`` 2.
       Every case-driven run fails.
     - serious
     - The case generator writes a two-chain set from the model at
       ``lanes=1``, and the define picks that folder, the top and ``ID``'s
       ``LANES`` field.
     - All twelve bench runs at both levels
   * - T4
     - Spare cells placed before the scan stitch stop it, because the
       stitcher traces every scan flop's clock to a port and a spare flop's
       clock is tied.
     - serious
     - The part's spare groups go in on the routed database, after the
       stitch and the clock tree. The scan and insertion checks leave them
       out by name.
     - Scan shift and insertion checks of the part (each with a spare bad
       case)
   * - T5
     - The block's bench instantiates ``lorikeet_cca`` with 128 sample bits
       and cannot elaborate on the part, so the part has no sustained
       workload for its latency, lost-frame and power goals, and no
       release-shape check.
     - serious
     - As T3, with the dut chosen by the define. The two-chain workload
       prints both figures, and the release-shape check reads the part's
       netlist, DEF and GDS.
     - ``test=workload`` of the part; ``make two-check-release``
   * - T6
     - At one lane ``[$clog2(LANES)-1:0]`` is ``[-1:0]``, two bits wide, and
       the report reads chain results 2 and 3, which do not exist. An
       out-of-range read is X in simulation and free in synthesis.
     - serious
     - Every ``LANES``-dependent width and index was read at ``LANES`` = 1
       (run record B3). The bench checks that the fields of chains 2 and 3
       are 0 in every report, on the RTL and, in sign-off, on both
       netlists.
     - Bench runs of the part; sign-off ``gatesim``
   * - T7
     - A second signed-off product seems to conflict with one design at
       full size.
     - serious
     - No change. The requirements accept ``LANES`` = 1 as a two-chain part,
       and the part is that accepted size of the same RTL, implemented as a
       level of its own. It is no reduced stand-in of the block.
     - Text only
   * - T8
     - The register files of FFT stages 2 and 3 lie at x = 143.8 to
       174.6 um, east of the core centre, not in the band's west half as the
       plan said. The hop from stage 3 to stage 4 is about 250 um.
     - minor
     - The specification gives the true places. The first layout met setup
       with these hops (+17.0 ps at SS). Moving the pair to the north row's
       west end stays open for a later floorplan.
     - Run P3 (timing of the routed part)
   * - T9
     - The highest cell centre is at y = 181.305 um, not 181.03 um, so a
       legal layout can reach 91.3 um and fail a 91 um spare-reach bound.
     - minor
     - The bound is 92 um, derived from the highest row's centre.
     - Spare-reach check of the part
   * - T10
     - The farthest register from the root was given as 235 um (at most
       225.4 um), and the mean power density as 2.80 mW per 1,000 um2
       (2.98 from the plan's own 145.6 mW).
     - minor
     - Both figures corrected. The IR-drop estimate stays below 3%.
     - Text only; sign-off ``ir`` of the part
   * - T11
     - The part's locked limits leave out the insertion cap, the SLVT share,
       the shift mode and the outline, and its cell limit of 160,000 is above
       what sign-off fits in one level.
     - minor
     - No change to the locked file. The insertion cap and SLVT share are
       the project's own checks, the shift mode is in the shared sign-off
       configuration, and the outline has a goal in the part's
       configuration. The first synthesis has 74,542 cells.
     - Own checks of the part; sign-off ``size``
   * - T12
     - A tool that reads the part's RTL without the define could elaborate
       it at four chains.
     - minor
     - No change needed: the renamed top falls back to 1 when the define is
       missing, and the specification says so.
     - Text only
   * - T13
     - ``make two-synth DESIGN=lorikeet_cca_2ch`` would rewrite the block's
       content stamps.
     - minor
     - The Makefile stops when ``DESIGN``, ``RTL_FILES`` or ``LANES`` comes
       from the command line.
     - ``make DESIGN=x two-rtl`` stops
   * - T14
     - ``PRE_THRESH`` compares a sum over two chains at one lane, so a
       driver that reuses the block's value is half as sensitive.
     - minor
     - The interface specification says that the sum runs over
       ``2 * LANES`` chains and that a driver scales the threshold by
       ``LANES`` from ``ID``.
     - Text only
   * - T15
     - The 56% starting utilisation is measured before the scan swap, so
       placement starts at 59.5%.
     - minor
     - No change. The part measures as the block does, and the
       specification gives both figures.
     - Utilisation check of the part
