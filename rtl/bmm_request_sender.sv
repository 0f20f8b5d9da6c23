module bmm_request_sender (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic send,
  input  logic acknowledge,
  output logic request,
  output logic launch,
  output logic acknowledged
);

  logic acknowledge_seen;

  bmm_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // a new request waits for the previous acknowledge to fall
  assign launch = send & ~hold & ~request & ~acknowledge_seen;
  assign acknowledged = request & acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledged) begin
      request <= 1'b0;
    end
  end

endmodule
