module bmm_request_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic request,
  output logic acknowledge,
  output logic command
);

  logic request_level;
  logic request_seen;
  logic request_previous;
  logic acknowledge_stage;

  bmm_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_level)
  );

  assign request_seen = request_level & enable;

  // the edge detector keeps loading during reset, so a request that is high when reset ends is not a new command
  always_ff @(posedge clk) begin
    request_previous <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= 1'b0;
    end else begin
      command <= request_seen & ~request_previous;
    end
  end

  // acknowledge two cycles after the command, once its effect is in the status flops
  always_ff @(posedge clk) begin
    acknowledge_stage <= request_previous;
    acknowledge <= acknowledge_stage;
  end

endmodule
