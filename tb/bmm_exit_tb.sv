`timescale 1ns/1ps

module bmm_exit_tb;

  localparam int LANES = 8;
  localparam int LATENCY = 7;
  localparam int LOAD_CYCLES = 64;
  localparam int RING = 16;

  localparam logic [4:0] ELEM_DROPPED = 5'h02;
  localparam logic [4:0] LOAD_REFUSED = 5'h04;

  localparam logic [11:0] ID_REG = 12'h000;
  localparam logic [11:0] CONTROL_REG = 12'h004;
  localparam logic [11:0] STATUS_REG = 12'h008;
  localparam logic [11:0] ERROR_REG = 12'h00C;
  localparam logic [11:0] BIST_CONTROL_REG = 12'h010;
  localparam logic [11:0] BIST_STATUS_REG = 12'h014;
  localparam logic [11:0] MISR_REG = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h424D4D01;
  localparam logic [63:0] MISR_GOOD = 64'h5555275527272041;

  localparam int OFF = 0;
  localparam int WAIT_GOOD = 1;
  localparam int RESET = 2;
  localparam int ON = 3;
  localparam int ISOLATE = 4;

  // ports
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
  logic         power_good;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [70:0]  scan_in = '0;
  logic [70:0]  scan_out;

  bmm dut (.*);

  // regulator
  logic regulator_armed = 1'b0;
  int   regulator_violations;
  int   shortest_off;

  bmm_regulator u_regulator (
    .clk          (clk),
    .armed        (regulator_armed),
    .power_request(power_request),
    .rise_cycles  (40),
    .fall_cycles  (40),
    .glitch       (1'b0),
    .power_good   (power_good),
    .violations   (regulator_violations),
    .shortest_off (shortest_off)
  );

  // clocks, pclk edges apart from clk edges
  longint cycle = 0;
  string  test = "power";

  initial forever #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // reporting
  int failures = 0;
  int results_checked = 0;
  int cases_checked = 0;
  int off_samples = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 25)
      $display("EXIT: %s at %0.1f ns (cycle %0d)", message, $realtime, cycle);
  endtask

  // random numbers
  logic [63:0] seed_state = 64'h2545F4914F6CDD1D;

  function automatic logic [63:0] random64();
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 7);
    seed_state = seed_state ^ (seed_state << 17);
    return seed_state;
  endfunction

  // reference model cases: stored rows, elements, plain and transposed products, MISR
  logic [63:0] cases [0:256];

  // tile pins by hierarchical reference
  wire [7:0] tile_clk = {dut.u_tile7.clk, dut.u_tile6.clk, dut.u_tile5.clk, dut.u_tile4.clk,
                         dut.u_tile3.clk, dut.u_tile2.clk, dut.u_tile1.clk, dut.u_tile0.clk};
  wire [7:0] tile_rst_n = {dut.u_tile7.rst_n, dut.u_tile6.rst_n, dut.u_tile5.rst_n, dut.u_tile4.rst_n,
                           dut.u_tile3.rst_n, dut.u_tile2.rst_n, dut.u_tile1.rst_n, dut.u_tile0.rst_n};

`define TILE_INPUTS(k) {dut.u_tile``k``.rst_n, dut.u_tile``k``.elem_valid, dut.u_tile``k``.elem_data, \
    dut.u_tile``k``.load_valid, dut.u_tile``k``.load_row, dut.u_tile``k``.load_transpose, \
    dut.u_tile``k``.load_data, dut.u_tile``k``.scan_en, dut.u_tile``k``.scan_in}

  wire [146:0] tile_inputs [LANES];
  assign tile_inputs[0] = `TILE_INPUTS(0);
  assign tile_inputs[1] = `TILE_INPUTS(1);
  assign tile_inputs[2] = `TILE_INPUTS(2);
  assign tile_inputs[3] = `TILE_INPUTS(3);
  assign tile_inputs[4] = `TILE_INPUTS(4);
  assign tile_inputs[5] = `TILE_INPUTS(5);
  assign tile_inputs[6] = `TILE_INPUTS(6);
  assign tile_inputs[7] = `TILE_INPUTS(7);

  // tiles without VDD_BMM
  // the tiles count as unpowered from time 0 and from each fall of power_good until their first clock edge in
  // reset after it rises again. Their outputs are forced to X for that time and their registers loaded with X,
  // so only the clamps and the input hold can keep the top known.
  logic checking = 1'b0;
  logic tiles_unpowered = 1'b0;
  int   power_cycles = 0;
  event tiles_corrupted;

  // Icarus cannot force an RTL port that a submodule drives, so RTL forces the tree's result register, and
  // the RTL tile's scan_out, a constant 0 until the chains are stitched, is left alone
`ifdef EXIT_NETLIST
`define TILE_FORCE(k) \
    force dut.u_tile``k``.result_valid = 1'bx; \
    force dut.u_tile``k``.result_data = {64{1'bx}}; \
    force dut.u_tile``k``.scan_out = {8{1'bx}};

`define TILE_RELEASE(k) \
    release dut.u_tile``k``.result_valid; \
    release dut.u_tile``k``.result_data; \
    release dut.u_tile``k``.scan_out;
`else
`define TILE_FORCE(k) \
    force dut.u_tile``k``.u_tree.result_valid = 1'bx; \
    force dut.u_tile``k``.u_tree.result_data = {64{1'bx}};

`define TILE_RELEASE(k) \
    release dut.u_tile``k``.u_tree.result_valid; \
    release dut.u_tile``k``.u_tree.result_data;
`endif

  task automatic tiles_down();
    tiles_unpowered = 1'b1;
    `TILE_FORCE(0)
    `TILE_FORCE(1)
    `TILE_FORCE(2)
    `TILE_FORCE(3)
    `TILE_FORCE(4)
    `TILE_FORCE(5)
    `TILE_FORCE(6)
    `TILE_FORCE(7)
    -> tiles_corrupted;
  endtask

  task automatic tiles_up();
    `TILE_RELEASE(0)
    `TILE_RELEASE(1)
    `TILE_RELEASE(2)
    `TILE_RELEASE(3)
    `TILE_RELEASE(4)
    `TILE_RELEASE(5)
    `TILE_RELEASE(6)
    `TILE_RELEASE(7)
    tiles_unpowered = 1'b0;
  endtask

  // the first loss is taken after time 0, once the processes that load X are waiting for it
  initial begin
    #0.01;
    tiles_down();
    forever begin
      wait (power_good === 1'b1);
      forever begin
        @(posedge tile_clk[0]);
        if (tile_rst_n === 8'h00)
          break;
      end
      #0.01;
      tiles_up();
      if (checking)
        power_cycles++;
      @(negedge power_good);
      tiles_down();
    end
  end

`ifndef EXIT_NETLIST
  // registers of the RTL tiles, since in the netlists each flop and clock gate latch of a tile has a model that
  // takes X
`define TILE_CORRUPT(k) \
      dut.u_tile``k``.u_array.element_valid = 1'bx; \
      dut.u_tile``k``.u_array.element_data = {64{1'bx}}; \
      dut.u_tile``k``.u_array.load_valid_q = 1'bx; \
      dut.u_tile``k``.u_array.load_row_q = {6{1'bx}}; \
      dut.u_tile``k``.u_array.load_transpose_q = 1'bx; \
      dut.u_tile``k``.u_array.load_data_q = {64{1'bx}}; \
      dut.u_tile``k``.u_array.gen_row[row].row_q = {64{1'bx}}; \
      dut.u_tile``k``.u_tree.result_valid = 1'bx; \
      dut.u_tile``k``.u_tree.result_data = {64{1'bx}};

  for (genvar row = 0; row < 64; row++) begin : g_corrupt
    always @(tiles_corrupted) begin
      `TILE_CORRUPT(0)
      `TILE_CORRUPT(1)
      `TILE_CORRUPT(2)
      `TILE_CORRUPT(3)
      `TILE_CORRUPT(4)
      `TILE_CORRUPT(5)
      `TILE_CORRUPT(6)
      `TILE_CORRUPT(7)
    end
  end
`endif

  function automatic string state_name(input logic [2:0] state);
    case (state)
      OFF: return "OFF";
      WAIT_GOOD: return "WAIT_GOOD";
      RESET: return "RESET";
      ON: return "ON";
      ISOLATE: return "ISOLATE";
      default: return $sformatf("code %b", state);
    endcase
  endfunction

  // sequencer state by hierarchical reference, because no port tells RESET from WAIT_GOOD and ISOLATE. The
  // netlists keep the register's name, and its flops hold the state inverted on QN.
  logic [2:0] sequencer_state;

`ifdef EXIT_NETLIST
  assign sequencer_state = ~{dut.\u_power.state[2]_reg .QN, dut.\u_power.state[1]_reg .QN,
                             dut.\u_power.state[0]_reg .QN};
`else
  assign sequencer_state = dut.u_power.state;
`endif

  // tile clock against the sequencer state
  // The gate enable changes on the same edge as the state, so the edge that ends a cycle in RESET or ON clocks
  // the tiles and the edge that ends a cycle in OFF, WAIT_GOOD or ISOLATE must not. Each edge is judged at the
  // next falling edge of clk against the state sampled in the middle of the cycle that it ends.
  logic [2:0] cycle_state;
  int         tile_rises [LANES];
  int         clock_checks [5];
  logic [7:0] tile_rose;
  logic [7:0] tile_must;

  initial
    for (int state = 0; state < 5; state++)
      clock_checks[state] = 0;

  for (genvar k = 0; k < LANES; k++) begin : g_tile_rise
    initial
      tile_rises[k] = 0;

    always @(posedge tile_clk[k])
      tile_rises[k]++;
  end

  always @(tile_clk)
    if (checking && $isunknown(tile_clk))
      fail($sformatf("tile clk pins are %b", tile_clk));

  always @(negedge clk) begin
    if (checking) begin
      if (cycle_state > ISOLATE || $isunknown(cycle_state))
        fail($sformatf("sequencer state is %b", cycle_state));
      else begin
        for (int k = 0; k < LANES; k++) begin
          tile_rose[k] = tile_rises[k] != 0;
          if (tile_rises[k] > 1)
            fail($sformatf("tile %0d clk pin rises %0d times in one cycle", k, tile_rises[k]));
        end
        tile_must = {LANES{cycle_state == RESET || cycle_state == ON}};
        if (tile_rose !== tile_must)
          fail($sformatf("tile clk pins %b rose at the edge that ends a cycle in %s, expected %b", tile_rose,
                         state_name(cycle_state), tile_must));
        clock_checks[cycle_state]++;
      end
    end
    for (int k = 0; k < LANES; k++)
      tile_rises[k] = 0;
    cycle_state = sequencer_state;
  end

  // state key against power_request and the tile resets
  always @(negedge clk)
    if (checking && sequencer_state <= ISOLATE) begin
      if (power_request !== (sequencer_state != OFF))
        fail($sformatf("power_request is %b in %s", power_request, state_name(sequencer_state)));
      if (tile_rst_n !== {LANES{sequencer_state == ON}})
        fail($sformatf("tile rst_n pins are %b in %s", tile_rst_n, state_name(sequencer_state)));
    end

  // tile inputs held while the request or the supply is down
  logic supply_down;

  assign supply_down = power_request === 1'b0 || power_good === 1'b0;

  always @(negedge clk)
    if (checking && supply_down)
      for (int k = 0; k < LANES; k++)
        if (tile_inputs[k] !== '0)
          fail($sformatf("tile %0d inputs are not held low with the supply down: %h", k, tile_inputs[k]));

  // every top output known, except where a flop without reset drives it. out_data is checked from each lane's
  // first result on. Every chain ends in such a flop, so the tiles' scan_out bits are checked while the tiles are
  // unpowered, when the clamps alone hold them, and the top's chain outputs from their first known value on.
  logic [7:0] lane_seen = '0;
  logic [6:0] chain_seen = '0;
  logic [6:0] top_chains;

  task automatic check_known(input string edge_name);
    if (!checking)
      return;
    if (tiles_unpowered)
      off_samples++;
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
    if (tiles_unpowered && $isunknown(scan_out[63:0]))
      fail($sformatf("scan_out of the tiles is %h after %s with the tiles off", scan_out[63:0], edge_name));
    top_chains = scan_out[70:64];
    for (int chain = 0; chain < 7; chain++) begin
      if (chain_seen[chain] && top_chains[chain] !== 1'b0 && top_chains[chain] !== 1'b1)
        fail($sformatf("scan_out[%0d] is unknown after %s", 64 + chain, edge_name));
      if (top_chains[chain] === 1'b0 || top_chains[chain] === 1'b1)
        chain_seen[chain] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (lane_seen[lane] && $isunknown(out_data[lane*64 +: 64]))
        fail($sformatf("out_data lane %0d is %h after %s", lane, out_data[lane*64 +: 64], edge_name));
  endtask

  always @(negedge pclk)
    check_known("a pclk edge");

  // reference model state
  logic [63:0] shadow [16][64];
  logic [63:0] array_rows [64];
  logic        matrix_valid = 1'b0;
  logic        power_on = 1'b0;
  logic        load_active = 1'b0;
  longint      load_start = 0;
  logic [4:0]  errors_must = '0;

  longint      expect_due [RING];
  logic [7:0]  expect_valid [RING];
  logic [63:0] expect_data [RING][LANES];

  initial
    for (int i = 0; i < RING; i++)
      expect_due[i] = -1;

  function automatic logic [63:0] product(input logic [63:0] element);
    logic [63:0] result;
    result = '0;
    for (int i = 0; i < 64; i++)
      if (element[i])
        result = result ^ array_rows[i];
    return result;
  endfunction

  // one cycle of the model, on the inputs driven in it
  // elements and loads are sent only where their outcome is fixed, so the model has no open cases
  task automatic model_cycle();
    longint now;
    int     index;
    now = cycle;

    if (load_active && now >= load_start + LOAD_CYCLES) begin
      load_active = 1'b0;
      matrix_valid = 1'b1;
    end

    if (!rst_n) begin
      load_active = 1'b0;
      matrix_valid = 1'b0;
      power_on = 1'b0;
      errors_must = '0;
      for (int i = 0; i < RING; i++)
        if (expect_due[i] > now)
          expect_due[i] = -1;
      return;
    end

    if (in_valid != 0) begin
      if (power_on && matrix_valid && !load_active) begin
        index = int'((now + LATENCY) % RING);
        expect_due[index] = now + LATENCY;
        expect_valid[index] = in_valid;
        for (int lane = 0; lane < LANES; lane++)
          expect_data[index][lane] = product(in_data[lane*64 +: 64]);
      end
      else
        errors_must |= ELEM_DROPPED;
    end

    if (in_load) begin
      if (!power_on || load_active)
        errors_must |= LOAD_REFUSED;
      else begin
        for (int r = 0; r < 64; r++)
          for (int c = 0; c < 64; c++)
            if (in_transpose)
              array_rows[c][r] = shadow[in_matrix][r][c];
            else
              array_rows[r][c] = shadow[in_matrix][r][c];
        load_active = 1'b1;
        load_start = now;
        matrix_valid = 1'b0;
      end
    end

    if (store_valid && !load_active)
      shadow[store_matrix][store_row] = store_data;
  endtask

  // output monitor
  logic [63:0] case_products [$];

  always @(negedge clk) begin : monitor
    int         index;
    logic [7:0] must;
    check_known("a clk edge");
    if (checking) begin
      index = int'(cycle % RING);
      must = expect_due[index] == cycle ? expect_valid[index] : 8'h00;
      if (!$isunknown(out_valid)) begin
        if (out_valid != must)
          fail($sformatf("out_valid %02x, expected %02x", out_valid, must));
        for (int lane = 0; lane < LANES; lane++)
          if (out_valid[lane]) begin
            lane_seen[lane] = 1'b1;
            if (must[lane]) begin
              results_checked++;
              if (out_data[lane*64 +: 64] !== expect_data[index][lane])
                fail($sformatf("lane %0d result %h, expected %h", lane, out_data[lane*64 +: 64],
                               expect_data[index][lane]));
            end
          end
      end
      expect_due[index] = -1;
    end
  end

  // stream side, driven at the falling edge of clk
  task automatic next_cycle();
    model_cycle();
    @(negedge clk);
    in_valid = '0;
    in_load = 1'b0;
    store_valid = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic put_elements();
    in_valid = 8'hFF;
    for (int lane = 0; lane < LANES; lane++)
      in_data[lane*64 +: 64] = random64();
  endtask

  task automatic put_store(input int matrix, input int row, input logic [63:0] data);
    store_valid = 1'b1;
    store_matrix = matrix[3:0];
    store_row = row[5:0];
    store_data = data;
  endtask

  task automatic put_load(input int matrix, input logic transposed);
    in_load = 1'b1;
    in_matrix = matrix[3:0];
    in_transpose = transposed;
  endtask

  task automatic fill_matrix(input int matrix, input logic from_cases);
    for (int r = 0; r < 64; r++) begin
      put_store(matrix, r, from_cases ? cases[r] : random64());
      next_cycle();
    end
  endtask

  task automatic load_matrix(input int matrix, input logic transposed);
    put_load(matrix, transposed);
    next_cycle();
    idle(LOAD_CYCLES - 1);
  endtask

  task automatic stream(input int count);
    repeat (count) begin
      put_elements();
      next_cycle();
    end
  endtask

  // the reference model's elements against its products, for the case matrix
  task automatic send_cases(input logic transposed);
    for (int i = 0; i < 64; i++)
      if (product(cases[64 + i]) !== cases[(transposed ? 192 : 128) + i]) begin
        fail($sformatf("bench product of case element %0d differs from the reference model's", i));
        break;
      end
    for (int k = 0; k < 8; k++) begin
      in_valid = 8'hFF;
      for (int lane = 0; lane < LANES; lane++)
        in_data[lane*64 +: 64] = cases[64 + 8 * k + lane];
      next_cycle();
    end
    cases_checked += 64;
  endtask

  // apb, driven at the falling edge of pclk
  realtime apb_free_at = -1.0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    if ($realtime != apb_free_at)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #4.0;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("apb transfer at %03x: pready %b, pslverr %b", address, apb_pready, apb_pslverr));
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string label);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03x reads %h, expected %h under mask %h", label, address, data, value, mask));
  endtask

  task automatic wait_power(input int state, input int timeout_ns, input string label);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout_ns;
    forever begin
      apb_read(STATUS_REG, status);
      if (status[2:0] == state[2:0])
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: power state %0d, expected %0d within %0d ns", label, status[2:0], state, timeout_ns));
        break;
      end
    end
  endtask

  // clk traffic and APB polling run side by side
  task automatic idle_until_power(input int state, input int timeout_ns, input string label);
    logic done;
    done = 1'b0;
    fork
      begin
        wait_power(state, timeout_ns, label);
        done = 1'b1;
      end
      while (!done)
        next_cycle();
    join
  endtask

  task automatic check_errors(input string label);
    logic [31:0] value;
    repeat (4) @(negedge pclk);
    apb_read(ERROR_REG, value);
    if (value !== {27'd0, errors_must})
      fail($sformatf("%s: ERROR reads %h, expected %h", label, value, errors_must));
    if (value != 0)
      apb_write(ERROR_REG, value);
    errors_must = '0;
  endtask

  // start of every run
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    regulator_armed = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    if (cases[256] !== MISR_GOOD)
      fail("tests/cases/products.hex is missing or stale");
    expect_register(ID_REG, ID_VALUE, '1, "ID");
    expect_register(CONTROL_REG, 1, '1, "CONTROL reset value");
  endtask

  // run: power cycle, with one matrix in each SRAM
  localparam int CASE_MATRIX = 5;
  localparam int OFF_MATRIX = 10;
  localparam int RESET_MATRIX = 15;

  task automatic run_power();
    logic [31:0] value;
    int          cycles_before;

    idle_until_power(ON, 3000, "power-up after reset");
    power_on = 1'b1;
    fill_matrix(0, 1'b0);
    fill_matrix(CASE_MATRIX, 1'b1);
    load_matrix(0, 1'b0);
    stream(16);
    load_matrix(CASE_MATRIX, 1'b0);
    send_cases(1'b0);
    idle(LATENCY + 2);
    check_errors("streaming before the power cycle");

    // switch off, with traffic while the tiles are off
    $display("power: switch off, cycle %0d", cycle);
    apb_write(CONTROL_REG, 0);
    power_on = 1'b0;
    matrix_valid = 1'b0;
    idle_until_power(OFF, 1000, "switch off");
    put_elements();
    next_cycle();
    put_load(0, 1'b0);
    next_cycle();
    fill_matrix(OFF_MATRIX, 1'b0);
    wait (power_good === 1'b0);
    idle(20);
    if (!tiles_unpowered)
      fail("the tiles were not taken as unpowered after power_good fell");
    expect_register(STATUS_REG, OFF, 32'h77, "STATUS with the tiles off");
    check_errors("traffic with the tiles off");

    // the clear must reach clk before the reset, since a clear in flight may also take the flags raised after it
    repeat (6) @(negedge pclk);

    // core reset alone in the off phase, and a transfer in the first cycle after it
    $display("power: core reset with the tiles off, cycle %0d", cycle);
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    put_elements();
    put_load(OFF_MATRIX, 1'b0);
    put_store(OFF_MATRIX, 7, random64());
    next_cycle();
    errors_must = ELEM_DROPPED | LOAD_REFUSED;
    idle(LATENCY + 2);
    check_errors("first cycle after a core reset with the tiles off");

    // APB reset alone in the off phase returns POWER_ENABLE to 1, which switches the tiles on
    $display("power: APB reset with the tiles off, cycle %0d", cycle);
    cycles_before = power_cycles;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_free_at = $realtime;
    apb_read(CONTROL_REG, value);
    if (value !== 32'h1)
      fail($sformatf("CONTROL reads %h in the first transfer after an APB reset", value));
    expect_register(ERROR_REG, 0, '1, "ERROR after an APB reset");
    idle_until_power(ON, 3000, "switch on by an APB reset");
    power_on = 1'b1;
    if (power_cycles != cycles_before + 1)
      fail("the tiles came back without a reset edge after power_good rose");
    expect_register(STATUS_REG, ON, 32'h77, "STATUS after switching on, before the reload");

    // reload and stream again
    $display("power: reload and stream, cycle %0d", cycle);
    stream(1);
    load_matrix(CASE_MATRIX, 1'b1);
    stream(16);
    send_cases(1'b1);
    load_matrix(OFF_MATRIX, 1'b0);
    stream(16);
    idle(LATENCY + 2);
    errors_must = ELEM_DROPPED;
    check_errors("reload after switching on");

    // core reset alone while streaming, with every transfer in the first cycle after it
    $display("power: core reset while streaming, cycle %0d", cycle);
    for (int r = 0; r < 64; r++) begin
      if (r % 8 == 0)
        put_elements();
      put_store(RESET_MATRIX, r, random64());
      next_cycle();
    end
    stream(8);
    rst_n = 1'b0;
    repeat (4) begin
      put_elements();
      next_cycle();
    end
    rst_n = 1'b1;
    put_elements();
    put_load(RESET_MATRIX, 1'b0);
    put_store(RESET_MATRIX, 33, random64());
    next_cycle();
    idle(LATENCY + 2);
    errors_must = ELEM_DROPPED | LOAD_REFUSED;
    check_errors("first cycle after a core reset while streaming");
    cycles_before = power_cycles;
    idle_until_power(ON, 3000, "switch on after a core reset");
    power_on = 1'b1;
    if (power_cycles != cycles_before + 1)
      fail("a core reset while streaming did not take the tiles through a power cycle");
    load_matrix(RESET_MATRIX, 1'b1);
    stream(16);
    idle(LATENCY + 2);
    check_errors("reload after a core reset");

    // APB reset alone while streaming, with a transfer in the first cycle after it
    $display("power: APB reset while streaming, cycle %0d", cycle);
    fork
      stream(70);
      begin
        repeat (3) @(negedge pclk);
        presetn = 1'b0;
        repeat (2) @(negedge pclk);
        presetn = 1'b1;
        apb_free_at = $realtime;
        apb_read(STATUS_REG, value);
        if (value[5:0] !== 6'h23)
          fail($sformatf("STATUS reads %h in the first transfer after an APB reset while streaming", value));
      end
    join
    idle(LATENCY + 2);
    check_errors("APB reset while streaming");

    if (power_cycles != 3)
      fail($sformatf("%0d power cycles, expected 3", power_cycles));
    if (off_samples == 0)
      fail("no sample with the tiles off");
    $display("tile clock: edges checked in OFF %0d, WAIT_GOOD %0d, RESET %0d, ON %0d, ISOLATE %0d",
             clock_checks[OFF], clock_checks[WAIT_GOOD], clock_checks[RESET], clock_checks[ON],
             clock_checks[ISOLATE]);
    for (int state = 0; state < 5; state++)
      if (clock_checks[state] == 0)
        fail($sformatf("no tile clock edge checked at the end of a cycle in %s", state_name(state[2:0])));
  endtask

  // run: memory BIST, with the tiles off
  int stuck_sram = -1;
  int stuck_address = 'h5A;
  int stuck_bit = 17;
  int stuck_value = 1;

  // a stuck cell: every write to it is undone right after the clock edge
`ifdef EXIT_NETLIST
`define SRAM0 dut.\u_store.g_sram[0].u_sram.u_macro
`define SRAM1 dut.\u_store.g_sram[1].u_sram.u_macro
`define SRAM2 dut.\u_store.g_sram[2].u_sram.u_macro
`define SRAM3 dut.\u_store.g_sram[3].u_sram.u_macro
`else
`define SRAM0 dut.u_store.g_sram[0].u_sram.u_macro
`define SRAM1 dut.u_store.g_sram[1].u_sram.u_macro
`define SRAM2 dut.u_store.g_sram[2].u_sram.u_macro
`define SRAM3 dut.u_store.g_sram[3].u_sram.u_macro
`endif

  task automatic plant_stuck();
    case (stuck_sram)
      0: `SRAM0 .mem[stuck_address][stuck_bit] = stuck_value[0];
      1: `SRAM1 .mem[stuck_address][stuck_bit] = stuck_value[0];
      2: `SRAM2 .mem[stuck_address][stuck_bit] = stuck_value[0];
      3: `SRAM3 .mem[stuck_address][stuck_bit] = stuck_value[0];
      default: ;
    endcase
  endtask

  initial begin
    if ($value$plusargs("stuck_sram=%d", stuck_sram)) begin
      void'($value$plusargs("stuck_address=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      plant_stuck();
      forever begin
        @(posedge clk);
        #0.1;
        plant_stuck();
      end
    end
  end

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [3:0]  fail_expected;
    realtime     limit;

    apb_write(CONTROL_REG, 0);
    expect_register(BIST_STATUS_REG, 0, '1, "BIST_STATUS before BIST");
    apb_write(BIST_CONTROL_REG, 1);
    limit = $realtime + 4000.0;
    forever begin
      apb_read(BIST_STATUS_REG, status);
      if (status[0] || $realtime > limit)
        break;
    end
    $display("bist: BIST_STATUS %h at cycle %0d", status, cycle);
    fail_expected = stuck_sram >= 0 ? 4'b0001 << stuck_sram : 4'b0000;
    if (status !== {24'd0, fail_expected, 4'b0001})
      fail($sformatf("BIST_STATUS %h, expected DONE with FAIL %b", status, fail_expected));
    for (int k = 0; k < 4; k++) begin
      apb_read(MISR_REG + 8 * k, low);
      apb_read(MISR_REG + 8 * k + 4, high);
      $display("bist: SRAM %0d %s, MISR %h", k, status[4 + k] ? "FAIL" : "PASS", {high, low});
      if (fail_expected[k] ? {high, low} === MISR_GOOD : {high, low} !== MISR_GOOD)
        fail($sformatf("MISR %0d reads %h against the fault-free %h", k, {high, low}, MISR_GOOD));
    end
    expect_register(STATUS_REG, OFF, 32'h77, "STATUS after BIST");
    check_errors("bist");
  endtask

  // watchdog
  initial begin
    #60000.0;
    $display("EXIT FAIL: watchdog, run %s at cycle %0d", test, cycle);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    $readmemh("tests/cases/products.hex", cases);
    start_up();
    if (test == "power")
      run_power();
    else if (test == "bist")
      run_bist();
    else
      fail({"unknown test ", test});
    idle(LATENCY + 4);
    if (regulator_violations != 0)
      fail($sformatf("the regulator saw %0d handshake violations", regulator_violations));
    if (test == "power" && results_checked == 0)
      fail("no result was checked");
    $display("run %s: %0d results and %0d reference cases checked, %0d power cycles, %0d samples with the tiles off",
             test, results_checked, cases_checked, power_cycles, off_samples);
    if (failures == 0)
      $display("EXIT PASS %s", test);
    else
      $display("EXIT FAIL %s: %0d failures", test, failures);
    $finish;
  end

endmodule
