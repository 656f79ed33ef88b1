F1: first full sign-off run
===========================

``signoff run signoff/lorikeet_cca.toml -j 4`` on the first layout routed to
GDS (commit ``002aa27``, built from a clean work tree), with 151,700 cells
placed besides 11,416 taps and 194,484 fillers and decaps. The run took
103 minutes and at most 24.5 GB of memory in use on the machine, the deck's
185 windows about a third of it. It ran outside the project's folder, so the
lock check had nothing to compare. Verdict ``SIGNOFF FAIL``:

::

    PASS  placement    4 of 4 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 65 pins over; worst scan_en_buffer_2_52/A 0.7433 ns (at most 0.32)
          fail port_buffers: 54 ports meet logic with no buffer or pad between
    FAIL  parasitics   0 of 3 items passed
          fail SS: 33 of 159937 loaded nets have no or partial parasitics: clk_core_macros_centre_east, ...
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
          note: 174251 markers lie in 15 rules that stock blocks break too, and are not judged
    ERROR rtl, structure, crossings, equiv, gatesim, power, ir
          yosys: Cannot add cell `\clk_core_macros_centre_east' because a signal with the same
          name was already created
    ERROR record       runs/signoff.csv has no row for lorikeet_cca

Causes and fixes, each in a later commit:

- The hand-built macro clock tree named each buffer and its output net
  alike, which a Verilog reader refuses. Every check that reads the final
  netlist stopped on it, and the same nets came out with partial parasitics.
  The buffers now carry a ``_buffer`` suffix (``52d6fb0``).
- The scan enable's buffer tree had its nets marked untouchable, so repair
  could not mend the slew of its long top-level nets. Only its buffers are
  kept now (``52d6fb0``).
- 54 ports drove logic directly. Placement now puts a buffer on every
  switching port (``7e20dbe``).
- The record needs ``--record`` on the run that is committed.

Setup and hold passed at every corner and mode (worst setup +21.3 ps, hold
+4.9 ps by sign-off's own extraction), as did the routing, DRC and LVS
checks. The DRC note is sign-off's: the markers fall in rules that a stock
block of the kit also breaks. LVS on ASAP7 traces metal and vias to the
cells' pins and extracts no devices, since the kit has no LVS deck.
