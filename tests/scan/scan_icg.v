// Integrated clock gate for the shift simulation
module scan_icg (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  // transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
