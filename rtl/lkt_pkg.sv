// Shared widths and tag layout of the Lorikeet-CCA core.
package lkt_pkg;

  // FRAME TAG
  // {dummy, bad, parity, frame number}
  localparam int TAG_W      = 19;
  localparam int TAG_DUMMY  = 18;
  localparam int TAG_BAD    = 17;
  localparam int TAG_PARITY = 16;

  // RESULT WIDTHS
  localparam int SUM_W   = 38;   // per-subchannel power sums
  localparam int SCORE_W = 32;   // correlator scores

  // LATENCIES IN CORE CYCLES
  localparam int PRE_CYCLES = 3;   // FFT start and advance announced ahead of the data
  localparam int REF_LAT    = 4;   // FFT output to reference words at the correlator

endpackage
