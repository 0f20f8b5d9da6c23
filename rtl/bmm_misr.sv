module bmm_misr (
  input  logic        clk,
  input  logic        clear,
  input  logic        load,
  input  logic [63:0] data,
  output logic [63:0] signature
);

  // x^64 + x^4 + x^3 + x + 1
  localparam logic [63:0] FEEDBACK = 64'h1B;

  always_ff @(posedge clk) begin
    if (clear) begin
      signature <= 64'd0;
    end else if (load) begin
      signature <= {signature[62:0], 1'b0} ^ ({64{signature[63]}} & FEEDBACK) ^ data;
    end
  end

endmodule
