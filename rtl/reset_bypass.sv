// Scan-mode bypass of a reset synchroniser, kept apart from the logic it feeds.
module reset_bypass (
  input  logic scan_mode,
  input  logic pin_n,    // reset pin
  input  logic sync_n,   // synchroniser output
  output logic rst_n
);

  // Each term ends on a kept wire, so that synthesis cannot merge the pin into later gates. With scan_mode
  // low the pin's gate is then constant, and case analysis closes every path from the pin but the
  // synchroniser's own.
  (* keep *) logic pin_term;
  (* keep *) logic sync_term;

  assign pin_term  = scan_mode & pin_n;
  assign sync_term = ~scan_mode & sync_n;
  assign rst_n     = pin_term | sync_term;

endmodule
