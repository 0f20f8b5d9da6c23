module bmm_tile
  import bmm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       elem_valid,
  input  logic [ELEMENT_WIDTH-1:0]   elem_data,
  input  logic                       load_valid,
  input  logic [ROW_INDEX_WIDTH-1:0] load_row,
  input  logic                       load_transpose,
  input  logic [ELEMENT_WIDTH-1:0]   load_data,
  output logic                       result_valid,
  output logic [ELEMENT_WIDTH-1:0]   result_data,
  input  logic                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  logic                               element_valid;
  logic [ELEMENT_WIDTH-1:0]           element_data;
  logic [ROWS-1:0][ELEMENT_WIDTH-1:0] matrix;

  if (COLUMNS_PER_CYCLE != 64) begin : gen_columns_check
    $error("bmm_tile is built only for COLUMNS_PER_CYCLE = 64");
  end

  bmm_array u_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .elem_valid     (elem_valid),
    .elem_data      (elem_data),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_transpose (load_transpose),
    .load_data      (load_data),
    .element_valid  (element_valid),
    .element_data   (element_data),
    .matrix         (matrix)
  );

  bmm_tree u_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .element_valid (element_valid),
    .element_data  (element_data),
    .matrix        (matrix),
    .result_valid  (result_valid),
    .result_data   (result_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
