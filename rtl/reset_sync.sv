// Reset synchroniser giving an active-high synchronous reset, bypassed in scan mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    sync <= meta;
  end

  // Scan shift and capture take the reset straight from the pin.
  assign rst = scan_mode ? ~rst_n : ~sync;

endmodule
