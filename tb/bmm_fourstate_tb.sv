`timescale 1ns/1ps

module bmm_fourstate_tb;

  localparam logic [11:0] CONTROL_REG = 12'h004;
  localparam logic [11:0] STATUS_REG = 12'h008;
  localparam logic [11:0] ERROR_REG = 12'h00C;
  localparam logic [11:0] BIST_CONTROL_REG = 12'h010;
  localparam logic [11:0] BIST_STATUS_REG = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h424D4D01;

  localparam int OFF = 0;
  localparam int ON = 3;

  // every input is known from time 0
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   in_valid = '0;
  logic [511:0] in_data = '0;
  logic         in_load = 1'b0;
  logic [3:0]   in_matrix = '0;
  logic         in_transpose = 1'b0;
  logic [7:0]   out_valid;
  logic [511:0] out_data;
  logic         store_valid = 1'b0;
  logic [3:0]   store_matrix = '0;
  logic [5:0]   store_row = '0;
  logic [63:0]  store_data = '0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         power_request;
  logic         power_good = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [70:0]  scan_in = '0;
  logic [70:0]  scan_out;

  bmm dut (.*);

  // clocks, pclk edges apart from clk edges
  initial forever #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // regulator: power_good follows power_request after 40 cycles
  logic [39:0] supply_ramp = '0;

  always @(posedge clk) begin
    supply_ramp <= {supply_ramp[38:0], power_request === 1'b1};
    power_good <= supply_ramp[39];
  end

  // unknown check on every edge of either clock once both resets were applied
  logic         checking = 1'b0;
  logic [7:0]   lane_seen = '0;
  int           failures = 0;
  int           samples = 0;
  int           results = 0;
  longint       cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FOURSTATE: %s at %0.1f ns (cycle %0d)", message, $realtime, cycle);
  endtask

  task automatic check_known(input string edge_name);
    if (!checking)
      return;
    samples++;
    if ($isunknown(out_valid))
      fail($sformatf("out_valid is %b after %s", out_valid, edge_name));
    if ($isunknown(apb_prdata))
      fail($sformatf("apb_prdata is %h after %s", apb_prdata, edge_name));
    if ($isunknown(apb_pready))
      fail($sformatf("apb_pready is %b after %s", apb_pready, edge_name));
    if ($isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr is %b after %s", apb_pslverr, edge_name));
    if ($isunknown(power_request))
      fail($sformatf("power_request is %b after %s", power_request, edge_name));
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %h after %s", scan_out, edge_name));

    // out_data has no reset, so a lane is held only from its first result on
    for (int lane = 0; lane < 8; lane++)
      if (lane_seen[lane] && $isunknown(out_data[lane*64 +: 64]))
        fail($sformatf("out_data lane %0d is unknown after its first result, after %s", lane, edge_name));
  endtask

  always @(negedge clk) begin
    cycle++;
    check_known("a clk edge");
  end

  always @(negedge pclk)
    check_known("a pclk edge");

  // identity matrix, so every result equals its element
  logic [63:0] sent [$];

  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      if (out_valid[lane] === 1'b1) begin
        lane_seen[lane] = 1'b1;
        results++;
        if (sent.size() == 0)
          fail($sformatf("unexpected result on lane %0d", lane));
        else if (out_data[lane*64 +: 64] !== sent.pop_front())
          fail($sformatf("lane %0d result %h is not its element", lane, out_data[lane*64 +: 64]));
      end
  end

  // apb at the falling edge of pclk
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic slverr);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #2.0;
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic        unused_error;
    apb(1'b1, address, data, unused_data, unused_error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slverr;
    apb(1'b0, address, '0, data, slverr);
    if (slverr !== (address == 12'h018 || address == 12'h01C))
      fail($sformatf("apb_pslverr %b reading %03h", slverr, address));
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int address = 0; address <= 'h3C; address += 4) begin
      apb_read(12'(address), value);
      if (address == 0 && value !== ID_VALUE)
        fail($sformatf("ID reads %h", value));
    end
  endtask

  task automatic wait_power(input int state, input string label);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      apb_read(STATUS_REG, status);
      if (status[2:0] == 3'(state))
        return;
    end
    fail($sformatf("%s: power state %0d, expected %0d", label, status[2:0], state));
  endtask

  task automatic wait_bist();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(BIST_STATUS_REG, status);
      if (status[0])
        return;
    end
    fail($sformatf("BIST_STATUS %h, not done", status));
  endtask

  // clk-side traffic, driven at the falling edge of clk
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
    in_valid = '0;
    in_load = 1'b0;
    store_valid = 1'b0;
  endtask

  task automatic store_identity(input int matrix);
    for (int row = 0; row < 64; row++) begin
      @(negedge clk);
      store_valid = 1'b1;
      store_matrix = 4'(matrix);
      store_row = 6'(row);
      store_data = 64'd1 << row;
    end
    cycles(1);
  endtask

  task automatic load(input int matrix);
    @(negedge clk);
    in_load = 1'b1;
    in_matrix = 4'(matrix);
    cycles(1);
    cycles(66);
  endtask

  task automatic elements(input int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 8'hFF;
      for (int lane = 0; lane < 8; lane++) begin
        in_data[lane*64 +: 64] = {$urandom, $urandom};
        sent.push_back(in_data[lane*64 +: 64]);
      end
    end
    cycles(1);
    cycles(10);
  endtask

  initial begin
    #200000.0;
    $display("FOURSTATE FAIL: watchdog at cycle %0d", cycle);
    $fatal(1);
  end

  initial begin
    // both resets
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    read_all_registers();
    store_identity(0);
    wait_power(ON, "power-up after reset");
    load(0);
    elements(16);

    // bist, with a store write while it runs
    apb_write(BIST_CONTROL_REG, 1);
    store_identity(1);
    wait_bist();
    read_all_registers();

    // power off and on again
    apb_write(CONTROL_REG, 0);
    wait_power(OFF, "power-off");
    read_all_registers();
    apb_write(CONTROL_REG, 1);
    wait_power(ON, "power-on");
    store_identity(0);
    load(0);
    elements(8);

    // each reset alone, with traffic around it
    @(negedge clk);
    in_valid = 8'hFF;
    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_write(ERROR_REG, 32'h1F);
    wait_power(ON, "power-up after the core reset");
    load(0);
    elements(8);
    read_all_registers();

    if (results != 8 * 32)
      fail($sformatf("%0d results, expected %0d", results, 8 * 32));
    if (failures == 0) begin
      $display("FOURSTATE PASS: %0d samples over %0d clk cycles, %0d results, no unknown control output", samples,
               cycle, results);
      $finish;
    end
    $display("FOURSTATE FAIL: %0d failures", failures);
    $fatal(1);
  end

endmodule
