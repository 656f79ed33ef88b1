E1: release 1.1 against the RTL of release 1.0
==============================================

Release 1.1 puts a kit clock gate (``ICGx4_ASAP7_75t_SL`` behind
``rtl/clock_gate.sv``) before every SRAM and register-file clock pin, enabled
by the wrapper's own ``ce_q``, ``ren_q`` or ``wen_q``. Nothing else in the RTL
changed. The synthesized netlist of ``8af7265`` was proved against the RTL of
release 1.0 (``98576a0``) with the equivalence checker, macros compared at
their pins, in mode ``replace`` as in ``make equivalence``. Both runs used 3
threads on the netlist of 134,439 cells that ``make synth THREADS=3`` wrote in
43 s.

Gates in place
--------------

The checker compares a macro clock pin as a plain signal. Its
``clock_gates: as_enables`` reads a gate before flops as an enable but not a
gate before a macro pin, so the first run, with that key and the netlist as
written, ended ``NOT-EQUIVALENT`` (exit 1) after 634 s at 4.1 GB. The 52
points that differ are exactly the 52 macro clock pins (36 ``clk`` of
``fakeram_256x64``, and ``rclk`` and ``wclk`` of the 8 register files). In the
witness the reference pin follows ``clk_core`` while the gated pin stays low
because the bank's enable register is low::

    Found difference for PO: u_reftab.g_bank[1].u_bank.u_macro.clk (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (52): u_reftab.g_bank[0].u_bank.u_macro.clk, ...
    diagnosis: registers without partner (clock gates): candidate u_reftab.g_bank[0].u_bank.u_gate.u_cell, ... and 48 more
    Verdict: NOT-EQUIVALENT (exit 1)

The search stops at the first difference, so that run left 40,236 points
undecided and says nothing about the others. It was the job of
``make equivalence-base`` with ``--clock-gates as_enables`` in place of
``--open-gates``.

Gates taken as enables
----------------------

``make equivalence-base THREADS=3`` takes the gates out of the copy of the
netlist and ties each gated clock to ``clk_core``. First it checks each of the
52 gates: its clock is a top input, its test pin is tied low, its output
drives one macro clock pin alone, and its enable net is the one on that
macro's ``ce_in``, ``ren_in`` or ``wen_in`` pin. All 52 passed, and the list
is ``build/equivalence_base/opened_gates.txt``. Two copies of the netlist
with one gate's enable moved to the next gate's net, or its test pin on the
tie-high net, were refused with exit 5. The enable pin is a compare point, so
the proof also covers the gate's enable. The log reports the 52 gates taken
out, each clock tied through, and the verdict EQUIVALENT (exit 0) with the 44
macros compared at their pins alone; its excerpt stands in
``tools/README.rst``, section Release 1.0 against the netlist.

==============================  ==================  ===========================
                                gates in place      gates taken as enables
==============================  ==================  ===========================
verdict                         NOT-EQUIVALENT (1)  EQUIVALENT (0)
compare points                  3,889               3,889
outputs / macro pins            109 / 3,780         109 / 3,780
points that differ              52 clock pins       0
points undecided                40,236              0
registers, reference / netlist  36,691 / 36,451     36,691 / 36,399
checker wall time, peak memory  634 s, 4.1 GB       165 s, 3.2 GB
==============================  ==================  ===========================

The make target took 3:33 in all, synthesis included. The reference's 292
extra registers are ones on which no output or macro pin rests, which
synthesis removed.

Not checked
-----------

- The proof ends at the macro pins. That a macro does nothing on an edge
  with its enable pin low, so that a gated edge and a free one leave it the
  same, rests on the macro's behaviour and was not checked here.
- Registers are free, not paired one to one. The paired claim is refused
  beside ``golden_x: dont_care``, which the reference needs for one x
  constant. A paired run of the same job with ``golden_x: free`` ended
  ``INCONCLUSIVE`` (exit 2) after 386 s, because registers do not pair one
  to one (the 292 above), so register-by-register equality is not proved.
- Glitches on the gated clocks, and the gate's timing, are outside the job
  (``control_rule: off``).
- The cell report of ``make synth`` on ``8af7265`` still counted the gates as
  flops outside ``DFFHQN`` and stopped after the netlist was written, which
  these runs used. The report counts them apart since ``89ee236``.
