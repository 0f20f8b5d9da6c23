module bmm_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         isolate,

  input  logic [7:0]   in_valid,
  input  logic [511:0] in_data,
  input  logic         in_load,
  input  logic [3:0]   in_matrix,
  input  logic         in_transpose,

  output logic         command_load,
  output logic [3:0]   command_matrix,
  output logic         command_transpose,
  output logic [7:0]   lane_valid,
  input  logic         lane_accept,

  output logic [7:0]   elem_valid,
  output logic [511:0] elem_data,
  output logic         tile_scan_en,
  output logic [63:0]  tile_scan_in,
  input  logic [63:0]  scan_in,

  input  logic [7:0]   result_valid,
  input  logic [511:0] result_data,
  input  logic [63:0]  tile_scan_out,
  output logic [63:0]  scan_out,

  output logic [7:0]   out_valid,
  output logic [511:0] out_data
);

  logic [7:0]   stage_a_valid;
  logic         isolate_q;
  logic         hold_start;
  logic [7:0]   clamped_valid;
  logic [511:0] clamped_data;
  logic [7:0]   stage_e6_valid;

  // load command input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_load <= 1'b0;
    end else begin
      command_load <= in_load;
    end
  end

  always_ff @(posedge clk) begin
    command_matrix <= in_matrix;
    command_transpose <= in_transpose;
  end

  // element valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 8'd0;
      stage_a_valid <= 8'd0;
    end else begin
      lane_valid <= in_valid;
      stage_a_valid <= lane_valid & {8{lane_accept}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || isolate) begin
      elem_valid <= 8'd0;
    end else begin
      elem_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isolate_q <= 1'b0;
    end else begin
      isolate_q <= isolate;
    end
  end

  assign hold_start = isolate & ~isolate_q;

  // tile input hold
  assign tile_scan_en = scan_en & ~isolate;
  assign tile_scan_in = scan_in & {64{~isolate}};

  // result valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_e6_valid <= 8'd0;
      out_valid <= 8'd0;
    end else begin
      stage_e6_valid <= clamped_valid;
      out_valid <= stage_e6_valid;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic e1_clk;
    logic e2_clk;
    logic e3_clk;
    logic e6_clk;
    logic e7_clk;
    logic [63:0] lane_data;
    logic [63:0] stage_a_data;
    logic [63:0] stage_b_data;
    logic [63:0] stage_e6_data;
    logic [63:0] stage_e7_data;

    // E1
    bmm_clock_gate u_e1_gate (
      .clk         (clk),
      .enable      (in_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (e1_clk)
    );

    always_ff @(posedge e1_clk) begin
      lane_data <= in_data[64*k+:64];
    end

    // E2
    bmm_clock_gate u_e2_gate (
      .clk         (clk),
      .enable      (lane_valid[k] & lane_accept),
      .test_enable (scan_en),
      .gated_clk   (e2_clk)
    );

    always_ff @(posedge e2_clk) begin
      stage_a_data <= lane_data;
    end

    // E3, cleared once when isolation starts
    bmm_clock_gate u_e3_gate (
      .clk         (clk),
      .enable      (stage_a_valid[k] | hold_start),
      .test_enable (scan_en),
      .gated_clk   (e3_clk)
    );

    always_ff @(posedge e3_clk) begin
      if (isolate) begin
        stage_b_data <= 64'd0;
      end else begin
        stage_b_data <= stage_a_data;
      end
    end

    // output clamps
    bmm_clamp #(
      .WIDTH (73)
    ) u_clamp (
      .data_in  ({tile_scan_out[8*k+:8], result_valid[k], result_data[64*k+:64]}),
      .enable   (~isolate),
      .data_out ({scan_out[8*k+:8], clamped_valid[k], clamped_data[64*k+:64]})
    );

    // E6
    bmm_clock_gate u_e6_gate (
      .clk         (clk),
      .enable      (clamped_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (e6_clk)
    );

    always_ff @(posedge e6_clk) begin
      stage_e6_data <= clamped_data[64*k+:64];
    end

    // E7
    bmm_clock_gate u_e7_gate (
      .clk         (clk),
      .enable      (stage_e6_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (e7_clk)
    );

    always_ff @(posedge e7_clk) begin
      stage_e7_data <= stage_e6_data;
    end

    assign elem_data[64*k+:64] = stage_b_data;
    assign out_data[64*k+:64] = stage_e7_data;
  end

endmodule
