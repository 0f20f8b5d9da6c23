module bmm_power (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       power_enable,
  input  logic       power_good,
  output logic       power_request,
  output logic       isolate,
  output logic       tile_clock_on,
  output logic       tile_reset,
  output logic [2:0] power_state,
  output logic       power_on,
  output logic       power_lost
);

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] WAIT_GOOD = 3'd1;
  localparam logic [2:0] RESET = 3'd2;
  localparam logic [2:0] ON = 3'd3;
  localparam logic [2:0] ISOLATE = 3'd4;

  localparam int OFF_CYCLES = 128;
  localparam int RESET_CYCLES = 16;

  logic       good;
  logic [2:0] state;
  logic [2:0] next_state;
  logic [6:0] count;
  logic       off_done;
  logic       reset_done;
  logic       lost;
  logic       request_q;
  logic       isolate_q;
  logic       clock_on_q;

  bmm_sync #(.WIDTH(1)) u_good_sync (
    .clk      (clk),
    .async_in (power_good),
    .sync_out (good)
  );

  assign off_done = count == 7'(OFF_CYCLES - 1);
  assign reset_done = count == 7'(RESET_CYCLES - 1);

  // next state
  always_comb begin
    next_state = state;
    lost = 1'b0;
    if (!rst_n) begin
      case (state)
        WAIT_GOOD, RESET, ON: next_state = ISOLATE;
        default: next_state = OFF;
      endcase
    end else begin
      case (state)
        OFF: begin
          if (power_enable && !good && off_done) begin
            next_state = WAIT_GOOD;
          end
        end
        WAIT_GOOD: begin
          if (!power_enable) begin
            next_state = OFF;
          end else if (good) begin
            next_state = RESET;
          end
        end
        RESET: begin
          if (!good) begin
            next_state = ISOLATE;
            lost = 1'b1;
          end else if (reset_done) begin
            next_state = ON;
          end
        end
        ON: begin
          if (!good) begin
            next_state = ISOLATE;
            lost = 1'b1;
          end else if (!power_enable) begin
            next_state = ISOLATE;
          end
        end
        default: next_state = OFF;
      endcase
    end
  end

  // state and timer
  always_ff @(posedge clk) begin
    state <= next_state;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || next_state != state) begin
      count <= 7'd0;
    end else if (!off_done) begin
      count <= count + 7'd1;
    end
  end

  // registered outputs
  always_ff @(posedge clk) begin
    request_q <= next_state != OFF;
    isolate_q <= next_state != ON;
    clock_on_q <= next_state == RESET || next_state == ON;
    tile_reset <= next_state != ON;
    power_on <= next_state == ON;
    power_lost <= lost;
  end

  assign power_state = state;

  // test_mode is static during scan, so these gates cannot glitch
  assign power_request = request_q | test_mode;
  assign isolate = isolate_q & ~test_mode;
  assign tile_clock_on = clock_on_q | test_mode;

endmodule
