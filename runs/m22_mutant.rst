M22: sign-off's mutant 22 of F4, why it survives
=================================================

F4 lists mutant 22 as a survivor::

    22,all,survived,,"rtl/reset_sync.sv:21: u_rst_core.rst_n_out stuck at 1 in '~rst_n_out',
      in the logic of g_lane[0].u_lane.u_fft.g_flop[10].u_stage.u_ctrl.rst"

A copy of the RTL in which the core reset does not reach the control of lane
0's last FFT stage fails ``min_resets`` and ``sweep_fifo`` (design review,
R2). F4's runs of the mutant were repeated, and its logic was compared with
that copy. The two are different faults. The mutant never touches that stage
control.

What was run
------------

All runs used F4's own mutant benches (``mutants/bench0`` for the design's
bench, ``mutants/bench1`` for the coverage bench) from a work tree of
``98576a0``, with the command line of F4's mutant command files:
``+verilator+seed+1 +verilator+rand+reset+1``, then the run's plusargs,
``+period_ns=0.69444`` and ``+signoff_mutant=22``. F4 keeps only the last
command of each mutant (``test=clear``), so the other runs were rebuilt from
the same pattern. In ``min_resets`` the run's own ``+verilator+rand+reset+2``
comes later on the line, and the simulator's runtime reads its arguments in
order, so that run starts from random values and the others from all ones.

=================================================  ==========  ===========  ==============
runs                                               mutant      start        result
=================================================  ==========  ===========  ==============
the 12 bench runs, as in F4                        22          ones (+2)    12 pass
``clear``, ``saturate`` (coverage bench)           22          ones         2 pass
the 12 bench runs, 6 start variants each           22          see below    72 pass
the 12 bench runs, as in F4                        none (150)  ones (+2)    12 pass
the 12 bench runs on the planted copy              planted     zeros        10 pass, 2 fail
the 12 bench runs on the planted copy              planted     ones (+2)    1 pass, 11 fail
the 12 bench runs on the planted copy              planted     random, 7    1 pass, 11 fail
=================================================  ==========  ===========  ==============

The start variants were all zeros, random values with simulator seeds 1, 7
and 42, and the bench's own ``+seed=2`` and ``+seed=3`` (other clock phases
and periods). The printed lines of every mutant-22 run equal those of the
unmutated run, latency figures included (``workload``: 21 frame sets, worst
1621 cycles, 0 lost).

The planted copy ties the ``rst`` input of ``u_ctrl`` in lane 0's
``g_flop[10]`` stage to 0 through a parameter. It was built with F4's
simulator options from the RTL. From zeros, as F4's bench check starts, it
fails exactly ``min_resets`` and ``sweep_fifo``::

    BENCH FAIL: unexpected report header 0xa000000100000000 (next expected 7 of 17) (at 17523.882 ns)
    BENCH FAIL: report 7 of framing 2 missing at the core reset (at 17955.635 ns)

From all ones, the start of F4's mutant runs, it fails every run but
``sweep_handshake``, starting with ``workload``::

    BENCH FAIL: report 0 beat 0 is 0xa00000000000ff7f, expected 0xa000000000000000 (at 8991.298 ns)

Start values therefore do not hide the fault. Had the mutant removed that
stage's reset, F4's own runs would have caught it in eleven places.

Cause
-----

Sign-off applies the stuck-at to the input of one cell, the inverter of
``assign rst = ~rst_n_out`` in ``reset_sync``. In ``mutated.v``::

    assign _02735_ = _00588_ | _06238_;          // u_rst_core.rst_n_out
    assign _06234_ = _02735_ | _06375_[22];      // mutant 22: rst_n_out stuck at 1
    assign _06583_ = ~ _06234_;                  // rst_core, the inverter's output

After flattening, ``rst_core`` is one net with 88 names, one for every block
of the core domain. The mutant list names it by one of these. The
inversion is no longer on most of the paths. Yosys folded it into every
``if (rst)`` that became a multiplexer select or an AND term, so 94
multiplexers and 193 AND gates read ``rst_n_out`` directly (``rtl.json``).
The stage control in question is among them::

    started       D <- $and  A = rst_n_out   (rtl/fft_stage_ctrl.sv:33)
    open          D <- $and  A = rst_n_out
    next_position D <- $mux  S = rst_n_out, reset value 0

In ``mutated.v`` the same form appears as ``_02735_ & ...`` and ``_02735_ ?
... : 10'h000``, outside the mutant's reach. The inverter's output keeps only
the 11 loads where the reset is ORed with another term or sampled by a flop:

=================================  ===============================================
RTL                                load of ``rst_core``
=================================  ===============================================
``frame_sched.sv`` 44              ``hold <= rst | ~enable | smp_side_rst``
``frame_sched.sv`` 56, 85, 115,    ``rst | hold`` on ring position, offset and
139                                block count, pending count, set registers
``frame_sched.sv`` 205             ``rst | slot | slot_d`` on the quiet count
``frame_sched.sv`` 259             ``rst | start_dummy`` on the frame tag
``input_buffer.sv`` 130 (2 lanes)  ``rst | zero_pipe[2]`` on the output sample
``sample_fifo.sv`` 119             ``r_hold <= rrst | wside_rst``
``cdc_sync.sv`` 12                 ``u_fifo.u_core_rst_sync.meta <= rrst``
=================================  ===============================================

Mutant 22 is therefore the core reset lost at these 11 loads, and not at the
FFT stage control. Each load is backed by another reset path that the
mutant leaves intact:

- ``enable`` is cleared by the core reset, so ``hold`` rises one cycle later
  and clears the ``rst | hold`` registers within the minimum core reset of
  16 ns. It then stays high until the control register is written again.
- The quiet count and frame tag are reloaded by the next slot or frame start
  before anything reads them, and ``busy`` and ``rd_en`` keep their own resets.
- Without the core reset in the FIFO's holds, neither pointer is cleared.
  The pointers stay consistent and the read side keeps draining. ``r_valid``
  keeps its reset, and the scheduler's ``hold`` drops whatever comes out
  until framing is enabled again.

The only difference that can reach the ports is a sample accepted in the
first ``clk_smp`` cycles after ``rst_core_n`` rises, and only when a register
access that was pending across the reset sets ``enable`` at once. The
specification's Resets section leaves that window open (samples in the next
six ``clk_smp`` cycles may be accepted or dropped).

Better test
-----------

No permitted test can catch mutant 22, for these reasons:

- Each run of the design's bench reads only its own case folder
  (``tests/cases/NAME``) and ``tests/cases/common``, and the bench's
  dispatch knows only the twelve test names. A new case folder is read by no
  run, and the existing folders are locked. ``design.json`` already has
  twelve runs, the most a bench may have.
- Unit benches under ``tests/unit`` are started by hand from their
  ``run_*.sh`` scripts, and neither ``make ci`` nor ``.ci/run`` runs them.
  Sign-off's mutant check simulates only benches of the top, and at a
  release only the design's own bench. A unit bench of ``sample_fifo`` could
  show that a core reset alone never raises ``wside_rst`` in a copy without
  ``rrst`` in its holds, but it would neither see sign-off's mutant nor change
  its verdict.
- At the top's ports the mutant's effect is masked by the resets listed
  above, except inside a window that the specification allows.

The fault that design review R2 describes is covered. ``min_resets`` and
``sweep_fifo`` fail on the planted copy from zeros, and eleven runs fail from
all ones.

Not run
-------

- No four-state run of the mutant, and no gate-level run. The mutant benches
  are two-state.
- No proof that mutant 22 is equal to the RTL at the ports. F4's prover
  left it undecided, and the argument above comes from reading the 11 loads.
- No sign-off run. The planted copy was built from the RTL with the
  simulator options of F4's bench, not through sign-off's mutant netlist.
- The case of a pending ``CTRL`` write performed right after a core reset was
  not simulated.
