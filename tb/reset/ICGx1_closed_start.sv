// ICGx1_ASAP7_75t_R for the four-state reset check: the latch starts closed
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Every gate starts closed, the case in which gated flops could miss their reset
  logic enable_latched = 1'b0;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
