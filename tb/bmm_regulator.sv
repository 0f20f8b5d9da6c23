module bmm_regulator #(
  parameter int OFF_CYCLES = 128,
  parameter int DROP_CYCLES = 32
) (
  input  logic clk,
  input  logic armed,
  input  logic power_request,
  input  int   rise_cycles,
  input  int   fall_cycles,
  input  logic glitch,
  output logic power_good,
  output int   violations,
  output int   shortest_off
);

  logic supply = 1'b0;
  int   ramp = 0;
  int   low_cycles = 0;
  int   since_glitch = 0;
  logic request_before = 1'b0;
  logic glitch_seen = 1'b0;

  initial begin
    violations = 0;
    shortest_off = 1 << 30;
  end

  // a glitch is a short loss of the supply that the regulator did not plan
  assign power_good = supply & ~glitch;

  task automatic violation(input string message);
    violations++;
    $display("regulator %m: %s at cycle time %0t", message, $realtime);
  endtask

  // supply ramps
  always @(posedge clk) begin
    if (power_request === 1'b1 && !supply) begin
      if (ramp + 1 >= rise_cycles) begin
        supply <= 1'b1;
        ramp <= 0;
      end
      else begin
        ramp <= ramp + 1;
      end
    end
    else if (power_request === 1'b0 && supply) begin
      if (ramp + 1 >= fall_cycles) begin
        supply <= 1'b0;
        ramp <= 0;
      end
      else begin
        ramp <= ramp + 1;
      end
    end
    else begin
      ramp <= 0;
    end
  end

  // handshake checks
  always @(posedge clk) begin
    if (!armed) begin
      low_cycles <= 0;
      request_before <= 1'b0;
      glitch_seen <= 1'b0;
    end
    else if ($isunknown(power_request)) begin
      violation("power_request is unknown");
    end
    else begin
      if (power_request && !request_before) begin
        if (supply)
          violation("power_request rose while power_good was still high");
        if (low_cycles < OFF_CYCLES)
          violation($sformatf("power_request was low for only %0d cycles", low_cycles));
        if (low_cycles < shortest_off)
          shortest_off <= low_cycles;
      end
      low_cycles <= power_request ? 0 : low_cycles + 1;
      request_before <= power_request;

      // the request must fall soon after an unplanned loss of power_good
      if (glitch && power_request)
        glitch_seen <= 1'b1;
      if (!power_request)
        glitch_seen <= 1'b0;
      since_glitch <= glitch_seen ? since_glitch + 1 : 0;
      if (glitch_seen && power_request && since_glitch == DROP_CYCLES)
        violation("power_request still high after a loss of power_good");
    end
  end

endmodule
