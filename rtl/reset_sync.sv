// Reset synchroniser giving an active-high synchronous reset, bypassed in scan mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic sync;
  logic rst_n_out;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    sync <= meta;
  end

  // Scan shift and capture take the reset straight from the pin.
  reset_bypass u_bypass (.scan_mode(scan_mode), .pin_n(rst_n), .sync_n(sync), .rst_n(rst_n_out));

  assign rst = ~rst_n_out;

endmodule
