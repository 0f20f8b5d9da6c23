// behavioural model of the kit cell AND2x2_ASAP7_75t_R for Icarus runs
module AND2x2_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A & B;

endmodule
