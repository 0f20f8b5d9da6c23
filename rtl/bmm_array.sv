module bmm_array
  import bmm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    elem_valid,
  input  logic [ELEMENT_WIDTH-1:0]                elem_data,
  input  logic                                    load_valid,
  input  logic [ROW_INDEX_WIDTH-1:0]              load_row,
  input  logic                                    load_transpose,
  input  logic [ELEMENT_WIDTH-1:0]                load_data,
  output logic                                    element_valid,
  output logic [ELEMENT_WIDTH-1:0]                element_data,
  output logic [ROWS-1:0][ELEMENT_WIDTH-1:0]      matrix
);

  logic                       element_clk;
  logic                       load_clk;
  logic                       load_valid_q;
  logic [ROW_INDEX_WIDTH-1:0] load_row_q;
  logic                       load_transpose_q;
  logic [ELEMENT_WIDTH-1:0]   load_data_q;
  logic [ROWS-1:0]            index_hit;
  logic [ROWS-1:0]            row_write;
  logic [ROWS-1:0]            row_clk;
  logic [ELEMENT_WIDTH-1:0]   column_take_row;
  logic [ELEMENT_WIDTH-1:0]   column_keep;
  logic [ELEMENT_WIDTH-1:0]   column_plain;

  // element register E4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= elem_valid;
    end
  end

  bmm_clock_gate u_element_gate (
    .clk         (clk),
    .enable      (elem_valid),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  always_ff @(posedge element_clk) begin
    element_data <= elem_data;
  end

  // load register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  bmm_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_row_q <= load_row;
    load_transpose_q <= load_transpose;
    load_data_q <= load_data;
  end

  // row and column select
  always_comb begin
    for (int index = 0; index < ROWS; index++) begin
      index_hit[index] = load_row_q == ROW_INDEX_WIDTH'(index);
    end
  end

  assign row_write = {ROWS{load_valid_q}} & ({ROWS{load_transpose_q}} | index_hit);
  assign column_take_row = {ELEMENT_WIDTH{load_transpose_q}} & index_hit;
  assign column_keep = {ELEMENT_WIDTH{load_transpose_q}} & ~index_hit;
  assign column_plain = {ELEMENT_WIDTH{~load_transpose_q}} & load_data_q;

  // stationary array
  // A transposed load opens every row gate and changes only column load_row_q, so the other
  // columns are fed back from the array.
  for (genvar i = 0; i < ROWS; i++) begin : gen_row
    logic [ELEMENT_WIDTH-1:0] row_q;
    logic [ELEMENT_WIDTH-1:0] row_next;

    bmm_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[i])
    );

    assign row_next = (column_take_row & {ELEMENT_WIDTH{load_data_q[i]}}) | (column_keep & row_q) | column_plain;

    always_ff @(posedge row_clk[i]) begin
      row_q <= row_next;
    end

    assign matrix[i] = row_q;
  end

endmodule
