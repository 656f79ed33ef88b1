R1: first routes and the ECO stage
==================================

``make gds`` at ``LANES`` = 2, 8 threads. Global routing had 1 to 3 gcell
edges over the adjusted capacity with free tracks left, so no overflow. The
detailed route takes about 40 s.

Router markers at a register file's pins. The first detailed route stopped
with 411 markers, 403 of them M4 spacing at one edge (x = 53.83 um), the pins
of lane 0's ``fakeregfile_128x64``, mirrored. That view's M4 supply bars end
48 nm from the pin edge, and its pin column fell exactly on an M5 track, so
the router dropped the via on the pin and the via's M4 enclosure broke the
end-of-line rule against the bar. The unmirrored twin, off the track, had
none. The floorplan now moves each macro right until its pin column lies half
way between two M5 tracks. Pairs that abutted then stood a few nanometres
apart and gave 20 spacing markers between macros, so pairs too close for rows
are now kept 1 um apart. Every route since ends with no marker.

==========================  =========  =============  =========
route                       markers    setup, slow    hold, fast
==========================  =========  =============  =========
first (``84472c6``)         411        not read       not read
pins between tracks         20         not read       not read
1 um between pairs          0          -7.96 ps       +7.43 ps
scan_en held low (below)    0          +16.13 ps      +6.83 ps
two delay stages, C1        0          +16.56 ps      +6.92 ps
==========================  =========  =============  =========

Slack is the final stage's, on wires extracted with the platform's rules,
func constraints with scan_en low.

A hidden setup miss. The ECO stage read +14.6 ps of setup slack where the
final report read -7.96 ps on the same database. The flow's constraints leave
scan_en free so that repair sees the scan paths, and with scan_en free the
timer took the scan flops' D setup from an arc about 20 ps shorter than with
scan_en low, as the functional mode holds it. Setup and functional hold are
now repaired with scan_en low, and the scan inputs' hold after that with it
free. The worst path, in lane 1's W64 twiddle after stage 6, has 578 ps of
logic after a 73 ps clock-to-output.

The ECO stage removes the fillers, runs the router's repair on extracted
wires in rounds, repairs scan-input hold, places the fillers again and routes
once more. On ``9223db1`` it found nothing to mend in setup and one hold end.

Slew. The scan enable's buffer tree had its nets marked untouchable, and 65
pins on it were over the 320 ps slew limit at the slow corner in the first
sign-off run (F1). Only its buffers are kept now, and repair may put
repeaters on its nets; the ECO stage then reported no pin over a limit.
