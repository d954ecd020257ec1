// Core reset synchroniser, asserts and releases on clk
module spc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_meta;
  logic reset_sync;

  always_ff @(posedge clk) begin
    reset_meta <= ~rst_n;
    reset_sync <= reset_meta;
  end

  // Scan bypass
  assign reset = test_mode ? ~rst_n : reset_sync;

endmodule
