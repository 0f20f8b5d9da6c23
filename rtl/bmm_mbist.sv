module bmm_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        load_reading,
  output logic        bist_active,
  output logic        running,
  output logic        done,
  output logic [3:0]  fail,
  output logic [63:0] misr0,
  output logic [63:0] misr1,
  output logic [63:0] misr2,
  output logic [63:0] misr3,
  output logic [3:0]  sram_ce,
  output logic [3:0]  sram_we,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata0,
  input  logic [63:0] sram_rdata1,
  input  logic [63:0] sram_rdata2,
  input  logic [63:0] sram_rdata3
);

  logic        pending;
  logic        launch;
  logic        sequencing;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        write_phase;
  logic        op_write;
  logic        op_value;
  logic        element_end;
  logic        last_op;
  logic        issue_last;
  logic        issue_value;
  logic        read_valid;
  logic        read_last;
  logic        expect_one;
  logic        check_valid;
  logic        check_last;
  logic [63:0] read_data [4];
  logic [7:0]  mismatch [4];
  logic [63:0] signature [4];

  // start waits for the last read of a load
  assign launch = pending & ~load_reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start && !pending && !running) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
    end else if (check_last) begin
      running <= 1'b0;
    end
  end

  // pending or running, held in a flop of its own because it is synchronized into pclk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else if (start && !pending && !running) begin
      bist_active <= 1'b1;
    end else if (check_last) begin
      bist_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start && !pending && !running) begin
      done <= 1'b0;
    end else if (check_last) begin
      done <= 1'b1;
    end
  end

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  always_comb begin
    case (element)
      3'd0: op_write = 1'b1;
      3'd5: op_write = 1'b0;
      default: op_write = write_phase;
    endcase
  end

  always_comb begin
    case (element)
      3'd1: op_value = write_phase;
      3'd2: op_value = ~write_phase;
      3'd3: op_value = write_phase;
      3'd4: op_value = ~write_phase;
      default: op_value = 1'b0;
    endcase
  end

  assign element_end = element == 3'd3 || element == 3'd4 ? address == 8'd0 : address == 8'd255;
  assign last_op = element == 3'd5 && address == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
    end else if (launch) begin
      sequencing <= 1'b1;
    end else if (last_op) begin
      sequencing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (sequencing) begin
      if (element != 3'd0 && element != 3'd5 && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
          address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
        end else if (element == 3'd3 || element == 3'd4) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // sram port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 4'd0;
      sram_we <= 4'd0;
      issue_last <= 1'b0;
    end else begin
      sram_ce <= {4{sequencing}};
      sram_we <= {4{sequencing & op_write}};
      issue_last <= sequencing & last_op;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= address;
    issue_value <= op_value;
  end

  assign sram_wdata = {64{issue_value}};

  // read data is valid in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      check_valid <= 1'b0;
      check_last <= 1'b0;
    end else begin
      read_valid <= sram_ce[0] & ~sram_we[0];
      read_last <= issue_last;
      check_valid <= read_valid;
      check_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= issue_value;
  end

  assign read_data[0] = sram_rdata0;
  assign read_data[1] = sram_rdata1;
  assign read_data[2] = sram_rdata2;
  assign read_data[3] = sram_rdata3;

  for (genvar k = 0; k < 4; k++) begin : g_check
    bmm_misr u_misr (
      .clk       (clk),
      .clear     (launch),
      .load      (read_valid),
      .data      (read_data[k]),
      .signature (signature[k])
    );

    // compare split over two cycles to keep the macro output path short
    always_ff @(posedge clk) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        mismatch[k][byte_index] <= |(read_data[k][8*byte_index +: 8] ^ {8{expect_one}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || launch) begin
        fail[k] <= 1'b0;
      end else if (check_valid && |mismatch[k]) begin
        fail[k] <= 1'b1;
      end
    end
  end

  assign misr0 = signature[0];
  assign misr1 = signature[1];
  assign misr2 = signature[2];
  assign misr3 = signature[3];

endmodule
