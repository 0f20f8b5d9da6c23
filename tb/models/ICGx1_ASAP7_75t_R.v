// behavioural model of the kit cell ICGx1_ASAP7_75t_R for Icarus runs
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // transparent while CLK is low
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
