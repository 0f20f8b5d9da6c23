module bmm_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        power_on,
  input  logic        isolate,
  input  logic        power_lost,
  input  logic        bist_active,

  input  logic        command_load,
  input  logic [3:0]  command_matrix,
  input  logic        command_transpose,
  input  logic [7:0]  lane_valid,
  output logic        lane_accept,

  input  logic        write_pending,
  output logic        write_accept,

  output logic        read_enable,
  output logic [1:0]  read_select,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,

  output logic        tile_load_valid,
  output logic [5:0]  tile_load_row,
  output logic        tile_load_transpose,
  output logic [63:0] tile_load_data,

  output logic        matrix_valid,
  output logic        load_busy,
  output logic        load_reading,
  output logic [4:0]  error_event
);

  logic       load_start;
  logic       load_continue;
  logic       busy;
  logic [5:0] row;
  logic [3:0] matrix;
  logic       transpose;
  logic       read_valid;
  logic [5:0] read_row;
  logic       isolate_q;
  logic       hold_start;
  logic       broadcast_clk;

  // load window
  assign load_start = command_load & power_on & ~busy & ~bist_active;
  assign load_continue = busy & power_on;
  assign read_enable = load_start | load_continue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (load_start) begin
      busy <= 1'b1;
    end else if (!power_on || row == 6'd63) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      row <= 6'd1;
      matrix <= command_matrix;
      transpose <= command_transpose;
    end else if (load_continue) begin
      row <= row + 6'd1;
    end
  end

  // row 0 is addressed straight from the input register
  always_comb begin
    if (load_start) begin
      read_select = command_matrix[3:2];
      read_address = {command_matrix[1:0], 6'd0};
    end else begin
      read_select = matrix[3:2];
      read_address = {matrix[1:0], row};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_valid <= 1'b0;
    end else if (!power_on || load_start) begin
      matrix_valid <= 1'b0;
    end else if (load_continue && row == 6'd63) begin
      matrix_valid <= 1'b1;
    end
  end

  // acceptance
  assign lane_accept = power_on & matrix_valid;
  assign write_accept = write_pending & ~read_enable & ~bist_active;
  assign load_busy = busy;
  assign load_reading = read_enable;

  // read data follows the read by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      read_row <= 6'd0;
    end else begin
      read_row <= row;
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isolate_q <= 1'b0;
    end else begin
      isolate_q <= isolate;
    end
  end

  assign hold_start = isolate & ~isolate_q;

  always_ff @(posedge clk) begin
    if (!rst_n || isolate) begin
      tile_load_valid <= 1'b0;
    end else begin
      tile_load_valid <= read_valid;
    end
  end

  // the clock also runs for one cycle when isolation starts, to clear the held row
  bmm_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (read_valid | hold_start),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (isolate) begin
      tile_load_row <= 6'd0;
      tile_load_transpose <= 1'b0;
      tile_load_data <= 64'd0;
    end else begin
      tile_load_row <= read_row;
      tile_load_transpose <= transpose;
      tile_load_data <= read_data;
    end
  end

  // error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= 5'd0;
    end else begin
      error_event[0] <= write_pending & read_enable;
      error_event[1] <= (|lane_valid) & ~lane_accept;
      error_event[2] <= command_load & (busy | ~power_on);
      error_event[3] <= power_lost;
      error_event[4] <= (command_load | write_pending) & bist_active;
    end
  end

endmodule
