module bmm_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        store_valid,
  input  logic [3:0]  store_matrix,
  input  logic [5:0]  store_row,
  input  logic [63:0] store_data,
  output logic        write_pending,
  input  logic        write_accept,

  input  logic        read_enable,
  input  logic [1:0]  read_select,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,

  input  logic        bist_running,
  input  logic [3:0]  bist_ce,
  input  logic [3:0]  bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata0,
  output logic [63:0] bist_rdata1,
  output logic [63:0] bist_rdata2,
  output logic [63:0] bist_rdata3
);

  logic        write_clk;
  logic [3:0]  write_matrix;
  logic [5:0]  write_row;
  logic [63:0] write_data;
  logic        write_fire;
  logic [1:0]  data_select;
  logic [3:0]  chip_enable;
  logic [3:0]  write_enable;
  logic [7:0]  address;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata [4];

  // store write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= store_valid;
    end
  end

  bmm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_matrix <= store_matrix;
    write_row <= store_row;
    write_data <= store_data;
  end

  assign write_fire = write_pending & write_accept;

  // port select
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (bist_running) begin
        chip_enable[k] = bist_ce[k];
        write_enable[k] = bist_we[k];
      end else begin
        chip_enable[k] = (write_fire & (write_matrix[3:2] == 2'(k))) | (read_enable & (read_select == 2'(k)));
        write_enable[k] = write_fire & (write_matrix[3:2] == 2'(k));
      end
    end
  end

  always_comb begin
    if (bist_running) begin
      address = bist_addr;
      sram_wdata = bist_wdata;
    end else if (read_enable) begin
      address = read_address;
      sram_wdata = write_data;
    end else begin
      address = {write_matrix[1:0], write_row};
      sram_wdata = write_data;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_sram
    bmm_sram u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[k]),
      .write_enable (write_enable[k]),
      .address      (address),
      .write_data   (sram_wdata),
      .read_data    (sram_rdata[k])
    );
  end

  // read data select
  always_ff @(posedge clk) begin
    if (read_enable) begin
      data_select <= read_select;
    end
  end

  assign read_data = sram_rdata[data_select];

  assign bist_rdata0 = sram_rdata[0];
  assign bist_rdata1 = sram_rdata[1];
  assign bist_rdata2 = sram_rdata[2];
  assign bist_rdata3 = sram_rdata[3];

endmodule
