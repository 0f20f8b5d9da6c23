module bmm_tree
  import bmm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               element_valid,
  input  logic [ELEMENT_WIDTH-1:0]           element_data,
  input  logic [ROWS-1:0][ELEMENT_WIDTH-1:0] matrix,
  output logic                               result_valid,
  output logic [ELEMENT_WIDTH-1:0]           result_data
);

  logic                     result_clk;
  logic [ELEMENT_WIDTH-1:0] column_parity;

  // and-xor tree per column
  // The tree is kept as a heap, with node k fed by nodes 2k+1 and 2k+2, the products as
  // leaves and the parity at node 0.
  for (genvar j = 0; j < ELEMENT_WIDTH; j++) begin : gen_column
    logic [2*ROWS-2:0] node;

    for (genvar i = 0; i < ROWS; i++) begin : gen_product
      assign node[ROWS-1+i] = element_data[i] & matrix[i][j];
    end

    for (genvar k = 0; k < ROWS - 1; k++) begin : gen_sum
      assign node[k] = node[2*k+1] ^ node[2*k+2];
    end

    assign column_parity[j] = node[0];
  end

  // result register E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= element_valid;
    end
  end

  bmm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (element_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= column_parity;
  end

endmodule
