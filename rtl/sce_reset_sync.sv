// Reset synchroniser: the pin is sampled by two flops, so the domain enters
// and leaves reset on the second clock edge. In test mode the pin drives the
// reset directly so that scan controls it.
module sce_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= ~rst_n_pin;
    held <= meta;
  end

  assign rst = test_mode ? ~rst_n_pin : held;

endmodule
