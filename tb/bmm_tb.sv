module bmm_tb;

  localparam int LANES = 8;
  localparam int LATENCY = 7;
  localparam int LOAD_CYCLES = 64;
  localparam int BIST_CYCLES = 2564;
  localparam int RING = 16;

  localparam logic [4:0] STORE_IN_LOAD = 5'h01;
  localparam logic [4:0] ELEM_DROPPED = 5'h02;
  localparam logic [4:0] LOAD_REFUSED = 5'h04;
  localparam logic [4:0] POWER_LOST = 5'h08;
  localparam logic [4:0] BIST_TRAFFIC = 5'h10;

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
  localparam int ON = 3;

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
  int   rise_cycles = 40;
  int   fall_cycles = 40;
  logic glitch = 1'b0;
  int   regulator_violations;
  int   shortest_off;

  bmm_regulator u_regulator (
    .clk          (clk),
    .armed        (regulator_armed),
    .power_request(power_request),
    .rise_cycles  (rise_cycles),
    .fall_cycles  (fall_cycles),
    .glitch       (glitch),
    .power_good   (power_good),
    .violations   (regulator_violations),
    .shortest_off (shortest_off)
  );

  // a second regulator that is fed a request breaking the handshake, to show that the checks fire
  logic probe_armed = 1'b0;
  logic probe_request = 1'b0;
  logic probe_good;
  int   probe_violations;
  int   probe_shortest;

  bmm_regulator u_probe (
    .clk          (clk),
    .armed        (probe_armed),
    .power_request(probe_request),
    .rise_cycles  (10),
    .fall_cycles  (40),
    .glitch       (1'b0),
    .power_good   (probe_good),
    .violations   (probe_violations),
    .shortest_off (probe_shortest)
  );

  // clocks
  real     period_ns = 1.0;
  longint  cycle = 0;
  string   test = "workload";
  logic    verbose = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs at its own phase, so its edges never meet those of clk
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // random numbers
  logic [63:0] seed_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] random64();
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 7);
    seed_state = seed_state ^ (seed_state << 17);
    return seed_state;
  endfunction

  // reporting
  int failures = 0;
  int results_checked = 0;
  int registers_checked = 0;

  int section_failures = 0;

  task automatic mismatch(input string message);
    failures++;
    section_failures++;
    if (section_failures <= 12)
      $display("MISMATCH run %s cycle %0d (%0t): %s", test, cycle, $realtime, message);
  endtask

  task automatic section(input string name);
    $display("%s", name);
    section_failures = 0;
  endtask

  // loop bounds are variables, so that Verilator keeps the model's loops rolled and the bench builds quickly
  int rows = 64;
  int lanes = LANES;
  int matrices = 16;

  // reference model state
  logic [63:0] shadow [16][64];
  logic        shadow_known [16][64];
  logic [63:0] array_rows [64];
  logic        array_known = 1'b0;
  logic        matrix_valid = 1'b0;
  logic        load_active = 1'b0;
  longint      load_start = 0;
  logic [63:0] load_rows [64];
  logic        load_known = 1'b0;
  logic        load_aborted = 1'b0;
  longint      results_lost_from = -1;
  int          power_on = 0;
  int          bist_state = 0;
  logic [4:0]  errors_must = '0;
  logic [4:0]  errors_may = '0;

  // power_on and bist_state are 0 or 1 when known, and 2 while a change is in flight
  localparam int CHANGING = 2;

  // expected results by cycle
  longint      expect_due [RING];
  logic [7:0]  expect_valid [RING];
  logic [7:0]  expect_optional [RING];
  logic [7:0]  expect_known [RING];
  logic [63:0] expect_data [RING][LANES];

  // workload figures
  logic        measuring = 1'b0;
  longint      first_result = -1;
  longint      last_result = -1;
  longint      result_bits = 0;
  int          worst_latency = 0;
  longint      sent_cycle [LANES][128];
  int          sent_count [LANES];
  int          seen_count [LANES];

  // generated cases
  logic [63:0] cases [0:256];

  initial begin
    for (int m = 0; m < matrices; m++)
      for (int r = 0; r < rows; r++) begin
        shadow[m][r] = '0;
        shadow_known[m][r] = 1'b0;
      end
    for (int r = 0; r < rows; r++) begin
      array_rows[r] = '0;
      load_rows[r] = '0;
    end
    for (int i = 0; i < RING; i++) begin
      expect_due[i] = -1;
      expect_valid[i] = '0;
      expect_optional[i] = '0;
      expect_known[i] = '0;
      for (int lane = 0; lane < lanes; lane++)
        expect_data[i][lane] = '0;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      sent_count[lane] = 0;
      seen_count[lane] = 0;
      for (int k = 0; k < 2 * rows; k++)
        sent_cycle[lane][k] = 0;
    end
    for (int i = 0; i <= 256; i++)
      cases[i] = '0;
  end

  function automatic logic [63:0] product(input logic [63:0] element);
    logic [63:0] result = '0;
    for (int i = 0; i < rows; i++)
      if (element[i])
        result = result ^ array_rows[i];
    return result;
  endfunction

  task automatic expect_results(input longint now, input logic [7:0] mask, input logic optional);
    int index = int'((now + LATENCY) % RING);
    expect_due[index] = now + LATENCY;
    expect_valid[index] = optional ? 8'h00 : mask;
    expect_optional[index] = optional ? mask : 8'h00;
    expect_known[index] = array_known ? mask : 8'h00;
    for (int lane = 0; lane < lanes; lane++) begin
      expect_data[index][lane] = product(in_data[lane*64 +: 64]);
      if (measuring && !optional && mask[lane]) begin
        sent_cycle[lane][sent_count[lane] % 128] = now;
        sent_count[lane]++;
      end
    end
  endtask

  // one cycle of the model, on the inputs that the bench drives in this cycle
  task automatic model_cycle();
    longint now = cycle;
    logic   window;
    logic   blocked;
    logic   aborting;
    logic   load_ok;

    if (load_active && now >= load_start + LOAD_CYCLES) begin
      if (!load_aborted) begin
        for (int r = 0; r < rows; r++)
          array_rows[r] = load_rows[r];
        array_known = load_known;
        matrix_valid = 1'b1;
      end
      load_active = 1'b0;
    end

    if (!rst_n) begin
      load_active = 1'b0;
      matrix_valid = 1'b0;
      array_known = 1'b0;
      power_on = 0;
      bist_state = 0;
      errors_must = '0;
      errors_may = '0;
      for (int i = 0; i < RING; i++)
        if (expect_due[i] > now)
          expect_due[i] = -1;
      return;
    end

    window = load_active && now > load_start && now < load_start + LOAD_CYCLES;

    // load command
    load_ok = 1'b0;
    if (in_load) begin
      load_ok = 1'b1;
      if (bist_state == 1) begin
        errors_must |= BIST_TRAFFIC;
        load_ok = 1'b0;
      end
      if (window || power_on == 0) begin
        errors_must |= LOAD_REFUSED;
        load_ok = 1'b0;
      end
      if (load_ok && (power_on == CHANGING || bist_state == CHANGING))
        mismatch("bench: a load was sent while its outcome is open");
    end

    // element lanes
    if (in_valid != 0) begin
      if (!window && matrix_valid && power_on == 1) begin
        if (results_lost_from < 0 || now < results_lost_from)
          expect_results(now, in_valid, 1'b0);
      end
      else if (!window && matrix_valid && power_on == CHANGING) begin
        expect_results(now, in_valid, 1'b1);
        errors_may |= ELEM_DROPPED;
      end
      else begin
        errors_must |= ELEM_DROPPED;
      end
    end

    if (load_ok) begin
      for (int r = 0; r < rows; r++)
        load_rows[r] = '0;
      load_known = 1'b1;
      for (int r = 0; r < rows; r++) begin
        load_known &= shadow_known[in_matrix][r];
        for (int c = 0; c < rows; c++)
          if (in_transpose)
            load_rows[c][r] = shadow[in_matrix][r][c];
          else
            load_rows[r][c] = shadow[in_matrix][r][c];
      end
      load_active = 1'b1;
      load_start = now;
      load_aborted = 1'b0;
      matrix_valid = 1'b0;
      if (verbose)
        $display("model: cycle %0d load of matrix %0d, transposed %b, rows known %b", now, in_matrix, in_transpose,
                 load_known);
    end

    // store write, blocked from the cycle of an accepted load on until the load ends or is aborted
    blocked = load_active && !load_aborted && now >= load_start && now < load_start + LOAD_CYCLES;
    aborting = blocked && power_on == CHANGING;
    if (store_valid) begin
      if (bist_state == 1)
        errors_must |= BIST_TRAFFIC;
      else if (bist_state == CHANGING)
        errors_may |= BIST_TRAFFIC;
      if (aborting)
        errors_may |= STORE_IN_LOAD;
      else if (blocked)
        errors_must |= STORE_IN_LOAD;
      if (bist_state == 0 && !blocked) begin
        shadow[store_matrix][store_row] = store_data;
        shadow_known[store_matrix][store_row] = 1'b1;
      end
      else if (bist_state != 1 && (!blocked || aborting)) begin
        shadow_known[store_matrix][store_row] = 1'b0;
      end
      if (verbose)
        $display("model: cycle %0d store of matrix %0d row %0d data %016x, errors %02x", now, store_matrix, store_row,
                 store_data, errors_must);
    end
  endtask

  // power changes seen from the bench
  task automatic model_power_changing();
    if (power_on == 1)
      power_on = CHANGING;
    for (int i = 0; i < RING; i++) begin
      expect_optional[i] |= expect_valid[i];
      expect_valid[i] = '0;
    end
  endtask

  task automatic model_power_off();
    power_on = 0;
    matrix_valid = 1'b0;
    array_known = 1'b0;
    if (load_active)
      load_aborted = 1'b1;
  endtask

  task automatic model_power_on();
    power_on = 1;
  endtask

  task automatic forget_store();
    for (int m = 0; m < matrices; m++)
      for (int r = 0; r < rows; r++)
        shadow_known[m][r] = 1'b0;
  endtask

  // output monitor
  logic       monitor_on = 1'b0;
  logic [7:0] lane_seen = '0;
  longint     supply_lost = 0;
  logic       supply_before = 1'b0;

  always @(negedge clk) begin
    if (monitor_on) begin
      int         index;
      logic [7:0] must;
      logic [7:0] optional;
      logic [7:0] known;
      index = int'(cycle % RING);
      must = '0;
      optional = '0;
      known = '0;
      if (expect_due[index] == cycle) begin
        must = expect_valid[index];
        optional = expect_optional[index];
        known = expect_known[index];
      end

      if ($isunknown(out_valid)) begin
        mismatch("out_valid is unknown");
      end
      else begin
        if ((out_valid & ~optional) != must)
          mismatch($sformatf("out_valid %02x, expected %02x (and may be %02x)", out_valid, must, optional));
        for (int lane = 0; lane < lanes; lane++) begin
          if (out_valid[lane]) begin
            lane_seen[lane] = 1'b1;
            if ((must[lane] || optional[lane]) && known[lane]) begin
              results_checked++;
              if (out_data[lane*64 +: 64] !== expect_data[index][lane])
                mismatch($sformatf("lane %0d result %016x, expected %016x", lane, out_data[lane*64 +: 64],
                                   expect_data[index][lane]));
            end
            if (measuring && seen_count[lane] < sent_count[lane]) begin
              int latency;
              latency = int'(cycle - sent_cycle[lane][seen_count[lane] % 128]);
              seen_count[lane]++;
              if (latency > worst_latency)
                worst_latency = latency;
            end
          end
          if (lane_seen[lane] && $isunknown(out_data[lane*64 +: 64]))
            mismatch($sformatf("out_data of lane %0d is unknown after its first result", lane));
        end
        if (measuring && out_valid != 0) begin
          if (first_result < 0)
            first_result = cycle;
          last_result = cycle;
          result_bits += 64 * $countones(out_valid);
        end
      end

      // no result may come from a tile whose supply is off
      if (power_good !== 1'b1 && supply_before)
        supply_lost = cycle;
      supply_before = (power_good === 1'b1);
      if (!supply_before && out_valid != 0 && cycle > supply_lost + 8)
        mismatch("results while the tile supply is off");

      expect_due[index] = -1;
    end
  end

  // stream side, driven at the falling edge of clk
  realtime aligned_at = -1.0;

  task automatic align();
    if ($realtime != aligned_at) begin
      @(negedge clk);
      aligned_at = $realtime;
    end
  endtask

  task automatic next_cycle();
    model_cycle();
    @(negedge clk);
    aligned_at = $realtime;
    in_valid = '0;
    in_load = 1'b0;
    store_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    align();
    repeat (cycles) next_cycle();
  endtask

  task automatic put_elements(input logic [7:0] mask);
    in_valid = mask;
    for (int lane = 0; lane < lanes; lane++)
      in_data[lane*64 +: 64] = random64();
  endtask

  task automatic put_store(input int matrix, input int row, input logic [63:0] data);
    store_valid = 1'b1;
    store_matrix = 4'(matrix);
    store_row = 6'(row);
    store_data = data;
  endtask

  task automatic put_load(input int matrix, input logic transposed);
    in_load = 1'b1;
    in_matrix = 4'(matrix);
    in_transpose = transposed;
  endtask

  task automatic fill_matrix(input int matrix);
    align();
    for (int r = 0; r < rows; r++) begin
      put_store(matrix, r, random64());
      next_cycle();
    end
  endtask

  // load and wait until elements see the new matrix
  task automatic load_matrix(input int matrix, input logic transposed);
    align();
    put_load(matrix, transposed);
    next_cycle();
    idle(LOAD_CYCLES - 1);
  endtask

  task automatic stream(input int cycles);
    align();
    repeat (cycles) begin
      put_elements(8'hFF);
      next_cycle();
    end
  endtask

  // unit vectors read back every row of the array, then random elements
  task automatic probe_array();
    align();
    for (int k = 0; k < 8; k++) begin
      in_valid = 8'hFF;
      for (int lane = 0; lane < lanes; lane++)
        in_data[lane*64 +: 64] = 64'd1 << (8 * k + lane);
      next_cycle();
    end
    stream(8);
  endtask

  // apb, driven at the falling edge of pclk
  realtime apb_free_at = -1.0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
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
    if (apb_pready !== 1'b1)
      mismatch($sformatf("apb_pready is %b", apb_pready));
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
      mismatch($sformatf("apb response unknown at %03x", address));
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        slverr;
    apb_transfer(1'b1, address, data, unused, slverr);
    if (slverr)
      mismatch($sformatf("apb write to %03x gave pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slverr;
    apb_transfer(1'b0, address, '0, data, slverr);
    if (slverr)
      mismatch($sformatf("apb read of %03x gave pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string label);
    logic [31:0] data;
    apb_read(address, data);
    registers_checked++;
    if ((data & mask) !== (value & mask))
      mismatch($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", label, address, data,
                         value, mask));
  endtask

  task automatic wait_power(input int state, input int timeout_ns, input string label);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout_ns;
    forever begin
      apb_read(STATUS_REG, status);
      if (status[2:0] == 3'(state))
        break;
      if ($realtime > limit) begin
        mismatch($sformatf("%s: power state %0d, expected %0d within %0d ns", label, status[2:0], state,
                           timeout_ns));
        break;
      end
    end
  endtask

  task automatic wait_power_left(input int timeout_ns, input string label);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout_ns;
    forever begin
      apb_read(STATUS_REG, status);
      if (status[2:0] != 3'(ON))
        break;
      if ($realtime > limit) begin
        mismatch($sformatf("%s: power state still ON after %0d ns", label, timeout_ns));
        break;
      end
    end
  endtask

  // read ERROR after the flags have crossed into pclk, check it and clear it
  task automatic check_errors(input string label);
    logic [31:0] value;
    repeat (4) @(negedge pclk);
    apb_read(ERROR_REG, value);
    registers_checked++;
    if ((value[4:0] & errors_must) != errors_must || (value[4:0] & ~(errors_must | errors_may)) != 0
        || value[31:5] != 0)
      mismatch($sformatf("%s: ERROR reads %02x, expected %02x (and may be %02x)", label, value, errors_must,
                         errors_may));
    if (value != 0) begin
      apb_write(ERROR_REG, value);
      expect_register(ERROR_REG, 0, 32'h1F, {label, ", after clearing"});
    end
    errors_must = '0;
    errors_may = '0;
  endtask

  task automatic power_off(input string label);
    @(negedge pclk);
    apb_free_at = $realtime;
    model_power_changing();
    apb_write(CONTROL_REG, 0);
    if (verbose)
      $display("bench: cycle %0d POWER_ENABLE cleared", cycle);
    wait_power(OFF, 1000, label);
    model_power_off();
  endtask

  task automatic power_on_again(input string label);
    apb_write(CONTROL_REG, 1);
    wait_power(ON, 3000, label);
    model_power_on();
    expect_register(STATUS_REG, ON, 32'h77, {label, ", matrices must be reloaded"});
  endtask

  // bist
  task automatic bist_start();
    @(negedge pclk);
    apb_free_at = $realtime;
    bist_state = CHANGING;
    forget_store();
    apb_write(BIST_CONTROL_REG, 1);
  endtask

  task automatic bist_wait_done(input int timeout_ns, output int took_ns);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    forever begin
      apb_read(BIST_STATUS_REG, value);
      if (value[0])
        break;
      if ($realtime > start + timeout_ns) begin
        mismatch($sformatf("BIST not done after %0d ns, BIST_STATUS %08x", timeout_ns, value));
        break;
      end
    end
    took_ns = int'($realtime - start);
    if (value[1])
      mismatch("BIST_STATUS has DONE and BUSY together");
    bist_state = 0;
  endtask

  task automatic check_signatures(input string label);
    logic [31:0] low;
    logic [31:0] high;
    expect_register(BIST_STATUS_REG, 32'h1, 32'hF3, {label, ", DONE without FAIL"});
    for (int k = 0; k < 4; k++) begin
      apb_read(MISR_REG + 12'(8 * k), low);
      apb_read(MISR_REG + 12'(8 * k + 4), high);
      registers_checked++;
      if ({high, low} !== cases[256])
        mismatch($sformatf("%s: MISR %0d reads %016x, expected %016x", label, k, {high, low}, cases[256]));
    end
  endtask

  task automatic core_reset(input int cycles);
    align();
    if (verbose)
      $display("bench: cycle %0d rst_n low for %0d cycles", cycle, cycles);
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
  endtask

  // start of every run
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_free_at = $realtime;
    @(negedge clk);
    aligned_at = $realtime;
    rst_n = 1'b1;
    monitor_on = 1'b1;
    regulator_armed = 1'b1;

    if (cases[256] !== MISR_GOOD)
      mismatch("tests/cases/products.hex is missing or stale");
    expect_register(ID_REG, ID_VALUE, '1, "ID");
    expect_register(CONTROL_REG, 1, '1, "CONTROL reset value");
    expect_register(ERROR_REG, 0, '1, "ERROR reset value");
    expect_register(BIST_STATUS_REG, 0, '1, "BIST_STATUS reset value");
    wait_power(ON, 2000, "power-up after reset");
    model_power_on();
    expect_register(STATUS_REG, ON, 32'h77, "STATUS after power-up");
  endtask

  task automatic finish();
    idle(LATENCY + 4);
    if (regulator_violations != 0)
      mismatch($sformatf("the regulator saw %0d handshake violations", regulator_violations));
    if (results_checked == 0)
      mismatch("no result was checked");
    $display("checked %0d results and %0d register reads, shortest request low time %0d cycles", results_checked,
             registers_checked, shortest_off);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", failures);
    $finish;
  endtask

  // run: workload
  task automatic run_workload();
    int          matrix;
    logic        transposed;
    int          other;
    longint      start_ns;
    longint      end_ns;
    longint      period_ps;
    longint      gbps;

    for (int m = 0; m < matrices; m++)
      fill_matrix(m);
    matrix = int'(random64() % 16);
    transposed = random64() >> 63;
    load_matrix(matrix, transposed);

    // all lanes stream while the store is written, never into the loaded matrix
    measuring = 1'b1;
    start_ns = longint'($realtime);
    align();
    for (int n = 0; n < 2000; n++) begin
      put_elements(8'hFF);
      other = int'(random64() % 15);
      put_store(other >= matrix ? other + 1 : other, int'(random64() % 64), random64());
      next_cycle();
    end
    idle(LATENCY + 2);
    measuring = 1'b0;
    end_ns = longint'($realtime);

    period_ps = longint'(period_ns * 1000.0);
    gbps = (result_bits * 1000) / ((last_result - first_result + 1) * period_ps);
    $display("results from cycle %0d to %0d, %0d bits", first_result, last_result, result_bits);
    $display("FIGURE throughput_gbps %0d", gbps);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE stream_start_ns %0d", start_ns);
    $display("FIGURE stream_end_ns %0d", end_ns);
    for (int lane = 0; lane < lanes; lane++)
      if (seen_count[lane] != sent_count[lane] || sent_count[lane] != 2000)
        mismatch($sformatf("lane %0d sent %0d and returned %0d results", lane, sent_count[lane], seen_count[lane]));
    if (gbps < 512)
      mismatch($sformatf("throughput %0d Gb/s", gbps));
    if (worst_latency > LATENCY)
      mismatch($sformatf("latency %0d cycles", worst_latency));

    // rows written while streaming must have landed
    other = (matrix + 1) % 16;
    load_matrix(other, 1'b0);
    probe_array();
    check_errors("workload");
  endtask

  // run: loads
  task automatic send_cases(input logic transposed);
    int base;
    base = transposed ? 192 : 128;
    align();
    for (int k = 0; k < 8; k++) begin
      in_valid = 8'hFF;
      for (int lane = 0; lane < lanes; lane++)
        in_data[lane*64 +: 64] = cases[64 + 8 * k + lane];
      next_cycle();
    end

    // the bench's model must agree with the reference model's products
    for (int i = 0; i < rows; i++)
      if (product(cases[64 + i]) !== cases[base + i])
        mismatch($sformatf("bench model gives %016x for element %0d, the reference model %016x", product(cases[64 + i]),
                           i, cases[base + i]));
  endtask

  task automatic run_loads();
    logic [63:0] data;

    // DR-4: every matrix has a row first written with ones, then with its data
    section("DR-4: rows stored twice with different data");
    align();
    for (int m = 0; m < matrices; m++) begin
      put_store(m, (5 * m + 3) % 64, '1);
      next_cycle();
    end
    for (int m = 0; m < matrices; m++) begin
      if (m == 5) begin
        for (int r = 0; r < rows; r++) begin
          put_store(m, r, cases[r]);
          next_cycle();
        end
      end
      else begin
        fill_matrix(m);
      end
    end

    // a row written in two cycles in a row, and ones overwritten by zeros after a gap
    data = random64();
    put_store(7, 9, ~data);
    next_cycle();
    put_store(7, 9, data);
    next_cycle();
    put_store(9, 33, '1);
    next_cycle();
    idle(3);
    put_store(9, 33, '0);
    next_cycle();

    // plain and transposed loads of every matrix
    for (int m = 0; m < matrices; m++)
      for (int t = 0; t < 2; t++) begin
        load_matrix(m, t[0]);
        probe_array();
        if (m == 5)
          send_cases(t[0]);
      end

    // a load in cycle L+64 of the one before, with elements in the same cycle
    align();
    put_load(3, 1'b0);
    next_cycle();
    idle(LOAD_CYCLES - 1);
    put_load(4, 1'b1);
    put_elements(8'hFF);
    next_cycle();
    idle(LOAD_CYCLES - 1);
    probe_array();

    idle(LATENCY + 2);
    check_errors("loads");
    expect_register(STATUS_REG, 32'h23, 32'h77, "STATUS after the loads");
  endtask

  // run: window
  task automatic run_window();
    logic [31:0] status;

    for (int m = 0; m < 4; m++)
      fill_matrix(m);
    load_matrix(0, 1'b0);
    probe_array();

    // DR-8: at 64 columns the element in cycle L sees the old matrix and L+1 to L+63 are dropped
    section("DR-8: elements in every cycle of a load window");
    fork
      begin
        align();
        put_load(1, 1'b0);
        put_elements(8'hFF);
        next_cycle();
        for (int n = 1; n < LOAD_CYCLES; n++) begin
          put_elements(8'(random64() % 255 + 1));
          next_cycle();
        end
        put_elements(8'hFF);
        next_cycle();
        probe_array();
      end
      begin
        #30.0;
        apb_read(STATUS_REG, status);
        registers_checked++;
        if ((status & 32'h77) != 32'h13)
          mismatch($sformatf("STATUS reads %08x during a load, expected LOAD_BUSY without MATRIX_VALID in ON",
                             status));
      end
    join
    idle(LATENCY + 2);
    check_errors("elements in the window");
    expect_register(STATUS_REG, 32'h23, 32'h77, "STATUS after the load");

    // elements only in L and L+64 raise nothing
    align();
    put_load(2, 1'b1);
    put_elements(8'hFF);
    next_cycle();
    idle(LOAD_CYCLES - 1);
    put_elements(8'hFF);
    next_cycle();
    probe_array();
    idle(LATENCY + 2);
    check_errors("elements in L and L+64");

    // first cycle of the window
    align();
    put_load(3, 1'b0);
    next_cycle();
    put_elements(8'h01);
    next_cycle();
    idle(LOAD_CYCLES - 2);
    put_elements(8'hFF);
    next_cycle();
    idle(LATENCY + 2);
    check_errors("element in L+1");

    // last cycle of the window
    align();
    put_load(0, 1'b1);
    next_cycle();
    idle(LOAD_CYCLES - 2);
    put_elements(8'h80);
    next_cycle();
    put_elements(8'hFF);
    next_cycle();
    probe_array();
    idle(LATENCY + 2);
    check_errors("element in L+63");

    // loads in L+1 and L+63 are refused, a load in L+64 is taken
    align();
    put_load(1, 1'b0);
    next_cycle();
    put_load(2, 1'b0);
    next_cycle();
    idle(LOAD_CYCLES - 3);
    put_load(3, 1'b0);
    next_cycle();
    put_load(2, 1'b1);
    put_elements(8'hFF);
    next_cycle();
    idle(LOAD_CYCLES - 1);
    probe_array();
    idle(LATENCY + 2);
    check_errors("loads in the window");
  endtask

  // run: collisions
  task automatic unmapped(input logic write, input logic [11:0] address);
    logic [31:0] data;
    logic        slverr;
    apb_transfer(write, address, '0, data, slverr);
    registers_checked++;
    if (!slverr || (!write && data != 0))
      mismatch($sformatf("unmapped %03x gave pslverr %b and data %08x", address, slverr, data));
  endtask

  task automatic run_collisions();
    longint start;
    logic   load_sent;
    logic   control_written;
    logic   start_written;
    int     took_ns;

    for (int m = 0; m < 6; m++)
      fill_matrix(m);
    load_matrix(0, 1'b0);
    probe_array();

    // store writes in L-1 and L+64 land, those in L and L+63 are dropped
    section("collisions: store writes in L-1, L, L+63 and L+64");
    align();
    put_store(1, 3, random64());
    next_cycle();
    put_load(1, 1'b0);
    put_store(2, 5, random64());
    next_cycle();
    idle(LOAD_CYCLES - 2);
    put_store(2, 6, random64());
    next_cycle();
    put_store(2, 7, random64());
    put_elements(8'hFF);
    next_cycle();
    probe_array();
    idle(LATENCY + 2);
    check_errors("store writes in L and L+63");
    load_matrix(2, 1'b0);
    probe_array();

    // loads in the window are refused, a load in L+64 is taken
    section("collisions: loads in L+1, L+63 and L+64");
    align();
    put_load(3, 1'b1);
    next_cycle();
    put_load(4, 1'b0);
    next_cycle();
    idle(LOAD_CYCLES - 3);
    put_load(4, 1'b0);
    next_cycle();
    put_load(4, 1'b1);
    next_cycle();
    idle(LOAD_CYCLES - 1);
    probe_array();
    idle(LATENCY + 2);
    check_errors("loads in the window");

    // elements are dropped and loads refused while the tiles are off, store writes still land
    section("collisions: traffic while the tiles are off");
    power_off("CONTROL cleared");
    expect_register(STATUS_REG, OFF, 32'h77, "STATUS with the tiles off");
    align();
    put_elements(8'hFF);
    next_cycle();
    put_load(3, 1'b0);
    next_cycle();
    put_store(3, 10, random64());
    next_cycle();
    idle(LATENCY + 2);
    check_errors("traffic while the tiles are off");
    power_on_again("tiles on again");
    align();
    put_elements(8'hFF);
    next_cycle();
    idle(LATENCY + 2);
    check_errors("elements before a reload");
    load_matrix(3, 1'b0);
    probe_array();

    // clearing POWER_ENABLE aborts a load, and store writes land again once it has stopped reading
    section("collisions: POWER_ENABLE cleared during a load");
    load_sent = 1'b0;
    control_written = 1'b0;
    fork
      begin
        align();
        start = cycle;
        put_load(4, 1'b1);
        next_cycle();
        load_sent = 1'b1;
        idle(4);
        put_store(5, 1, random64());
        next_cycle();
        while (!control_written)
          next_cycle();

        // the cleared enable reaches clk within a few cycles, and the load is aborted by then
        idle(12);
        model_power_off();
        if (cycle > start + 50)
          mismatch("bench: POWER_ENABLE was cleared too late in the load");
        while (cycle < start + 50)
          next_cycle();
        while (cycle <= start + LOAD_CYCLES) begin
          put_store(5, int'(cycle - start), random64());
          next_cycle();
        end
      end
      begin
        wait (load_sent);
        @(negedge pclk);
        apb_free_at = $realtime;
        model_power_changing();
        apb_write(CONTROL_REG, 0);
        control_written = 1'b1;
        wait_power(OFF, 1000, "CONTROL cleared during a load");
      end
    join
    expect_register(STATUS_REG, OFF, 32'h77, "STATUS after an aborted load");
    check_errors("store writes before and after a load was aborted");
    power_on_again("tiles on after an aborted load");
    align();
    put_elements(8'hFF);
    next_cycle();
    load_matrix(5, 1'b0);
    probe_array();
    idle(LATENCY + 2);
    check_errors("elements after an aborted load");

    // R2-1: a BIST start during a load waits for the last SRAM read, and traffic meanwhile is refused
    section("R2-1: BIST started during a load");
    load_sent = 1'b0;
    start_written = 1'b0;
    fork
      begin
        align();
        start = cycle;
        put_load(1, 1'b1);
        next_cycle();
        load_sent = 1'b1;
        while (!start_written)
          next_cycle();
        idle(10);
        bist_state = 1;
        if (cycle > start + 45)
          mismatch("bench: the BIST start came too late in the load");
        while (cycle < start + 50)
          next_cycle();
        put_store(2, 1, random64());
        next_cycle();
        put_load(2, 1'b0);
        next_cycle();
        while (cycle < start + LOAD_CYCLES)
          next_cycle();
        probe_array();
        put_store(3, 1, random64());
        next_cycle();
        put_load(3, 1'b0);
        next_cycle();
        stream(200);
      end
      begin
        wait (load_sent);
        bist_start();
        start_written = 1'b1;
      end
    join
    bist_wait_done(4000, took_ns);
    check_signatures("BIST started during a load");
    check_errors("traffic while BIST is pending and running");
    fill_matrix(1);
    load_matrix(1, 1'b0);
    probe_array();

    // unmapped addresses give pslverr and read 0, and an unmapped write changes nothing
    section("collisions: unmapped addresses");
    unmapped(1'b0, 12'h018);
    unmapped(1'b0, 12'h001);
    unmapped(1'b0, 12'h040);
    unmapped(1'b0, 12'hFFC);
    unmapped(1'b1, 12'h005);
    unmapped(1'b1, 12'h006);
    expect_register(CONTROL_REG, 1, '1, "CONTROL after unmapped writes");
    expect_register(BIST_CONTROL_REG, 0, '1, "BIST_CONTROL reads 0");
    stream(20);
    idle(LATENCY + 2);
    check_errors("collisions, end");
    expect_register(STATUS_REG, 32'h23, 32'h77, "STATUS at the end");
  endtask

  // run: power
  task automatic check_probe();
    align();
    probe_armed = 1'b1;
    idle(50);
    probe_request = 1'b1;
    idle(30);
    probe_request = 1'b0;
    idle(5);
    probe_request = 1'b1;
    idle(5);
    if (probe_violations != 3)
      mismatch($sformatf("the regulator checks found %0d of 3 planted violations", probe_violations));
    else
      $display("power: the regulator checks found the 3 planted violations");
    probe_armed = 1'b0;
    probe_request = 1'b0;
  endtask

  task automatic run_power();
    longint start;

    check_probe();
    for (int m = 0; m < 4; m++)
      fill_matrix(m);
    load_matrix(0, 1'b0);
    stream(100);

    // switch off while streaming, then traffic with the tiles off
    section("power: switch off while streaming");
    fork
      stream(300);
      power_off("switch off while streaming");
    join
    idle(LATENCY + 2);
    if (power_request !== 1'b0)
      mismatch("power_request is high with the tiles off");
    expect_register(STATUS_REG, OFF, 32'h77, "STATUS with the tiles off");
    put_elements(8'hFF);
    next_cycle();
    put_load(1, 1'b0);
    next_cycle();
    put_store(1, 20, random64());
    next_cycle();
    idle(300);
    if (power_good !== 1'b0)
      mismatch("power_good is still high long after the request fell");
    check_errors("traffic with the tiles off");

    // switch on, reload and stream
    section("power: switch on, reload and stream");
    power_on_again("switch on");
    put_elements(8'hFF);
    next_cycle();
    load_matrix(1, 1'b1);
    probe_array();
    stream(100);
    idle(LATENCY + 2);
    check_errors("reload after switching on");

    // DR-1: a power_good glitch during a load aborts it and restarts the regulator
    section("DR-1: power_good glitch during a load");
    align();
    start = cycle;
    put_load(2, 1'b0);
    next_cycle();
    idle(9);
    put_store(3, 1, random64());
    next_cycle();
    idle(9);
    glitch = 1'b1;
    model_power_changing();
    stream(6);
    glitch = 1'b0;
    idle(14);
    model_power_off();
    errors_must |= POWER_LOST;
    while (cycle < start + 50)
      next_cycle();
    while (cycle <= start + LOAD_CYCLES) begin
      put_store(3, int'(cycle - start), random64());
      next_cycle();
    end
    wait_power_left(500, "power_good glitch");
    wait_power(ON, 3000, "restart after a power_good glitch");
    model_power_on();
    expect_register(STATUS_REG, ON, 32'h77, "STATUS after a power_good glitch");
    check_errors("power_good glitch during a load");
    load_matrix(3, 1'b0);
    probe_array();

    // DR-1: CONTROL written 0 and then 1 in consecutive transfers
    section("DR-1: CONTROL written 0 then 1 at once");
    fork
      stream(200);
      begin
        @(negedge pclk);
        model_power_changing();
        apb_write(CONTROL_REG, 0);
        apb_write(CONTROL_REG, 1);
        wait_power_left(500, "CONTROL written 0 then 1");
        model_power_off();
      end
    join
    wait_power(ON, 3000, "CONTROL written 0 then 1");
    model_power_on();
    expect_register(STATUS_REG, ON, 32'h77, "STATUS after CONTROL written 0 then 1");
    check_errors("CONTROL written 0 then 1");
    load_matrix(1, 1'b0);
    probe_array();

    // R2-2: WAIT_GOOD goes back to OFF when POWER_ENABLE is cleared, and the request stays low after it
    section("R2-2: POWER_ENABLE cleared in WAIT_GOOD");
    rise_cycles = 3000;
    power_off("switch off before a slow ramp");
    apb_write(CONTROL_REG, 1);
    wait_power(WAIT_GOOD, 1500, "slow ramp");
    if (power_request !== 1'b1)
      mismatch("power_request is low in WAIT_GOOD");
    apb_write(CONTROL_REG, 0);
    wait_power(OFF, 500, "POWER_ENABLE cleared in WAIT_GOOD");
    idle(4);
    if (power_request !== 1'b0)
      mismatch("power_request is high after WAIT_GOOD went back to OFF");
    rise_cycles = 40;
    power_on_again("switch on after WAIT_GOOD");

    // power_good rises in cycle start, so the sequencer is in RESET from start+3 to start+18. A loss from start+6
    // is seen in start+8, which gives ISOLATE in start+9 and OFF, with the request low, from start+10.
    section("power: power_good lost in RESET");
    power_off("switch off before a loss in RESET");
    apb_write(CONTROL_REG, 1);
    wait (power_request === 1'b1);
    wait (power_good === 1'b1);
    align();
    start = cycle;
    while (cycle < start + 14) begin
      if (cycle == start + 6)
        glitch = 1'b1;
      if (cycle == start + 10)
        glitch = 1'b0;
      if (cycle == start + 9 && power_request !== 1'b1)
        mismatch("power_request fell before ISOLATE after power_good was lost in RESET");
      if (cycle == start + 10 && power_request !== 1'b0)
        mismatch("power_request is still high after ISOLATE");
      if (cycle == start + 4)
        put_load(0, 1'b0);
      put_elements(8'hFF);
      next_cycle();
    end
    errors_must |= POWER_LOST;
    repeat (4)
      @(negedge pclk);
    expect_register(STATUS_REG, OFF, 32'h77, "STATUS after power_good was lost in RESET");
    wait_power(ON, 3000, "switch on after a loss in RESET");
    model_power_on();
    expect_register(STATUS_REG, ON, 32'h77, "STATUS after a loss in RESET, matrices must be reloaded");
    check_errors("power_good lost in RESET");

    // a slow fall of power_good holds the next request back
    section("power: the request waits for a slow power_good fall");
    fall_cycles = 400;
    power_off("switch off before a slow fall");
    apb_write(CONTROL_REG, 1);
    wait_power(ON, 4000, "switch on after a slow fall");
    model_power_on();
    fall_cycles = 40;

    // DR-1: a core reset of four cycles in ON, request down one edge after the first reset edge
    section("DR-1: core reset of four cycles in ON");
    load_matrix(1, 1'b0);
    stream(20);
    rst_n = 1'b0;
    put_elements(8'hFF);
    next_cycle();
    put_elements(8'hFF);
    next_cycle();
    if (power_request !== 1'b0)
      mismatch("power_request is still high two edges into a core reset");
    put_elements(8'hFF);
    next_cycle();
    put_elements(8'hFF);
    next_cycle();
    rst_n = 1'b1;
    idle(LATENCY + 2);
    wait_power_left(500, "core reset in ON");
    wait_power(ON, 3000, "core reset in ON");
    model_power_on();
    expect_register(STATUS_REG, ON, 32'h77, "STATUS after a core reset");
    check_errors("core reset in ON");
    load_matrix(2, 1'b1);
    probe_array();

    // DR-3: test_mode holds the request high and opens the clamps and tile clocks, but the tiles still go into
    // reset when they leave ON. power_good falls in cycle start and the sequencer reaches ISOLATE in start+3.
    // Elements up to start-2 pass the open clamps, those in start-1 to start+1 are lost in the tile reset, and
    // later ones are dropped.
    section("DR-3: power_good lost with test_mode set");
    test_mode = 1'b1;
    stream(20);
    start = cycle + 4;
    results_lost_from = start - 1;
    while (cycle < start + 14) begin
      if (cycle == start)
        glitch = 1'b1;
      if (cycle == start + 6)
        glitch = 1'b0;
      if (cycle == start + 2) begin
        model_power_off();
        results_lost_from = -1;
      end
      if (cycle == start + 10 && power_request !== 1'b1)
        mismatch("power_request fell with test_mode set");
      put_elements(8'hFF);
      next_cycle();
    end

    // test_mode is left under a core reset, as after a scan test, so that the request then stays low for the
    // full 128 cycles and the regulator is not asked again too soon
    test_mode = 1'b0;
    core_reset(4);
    if (power_request !== 1'b0)
      mismatch("power_request is high in OFF after test_mode was cleared");
    wait_power(ON, 3000, "test_mode cleared in OFF");
    model_power_on();
    expect_register(STATUS_REG, ON, 32'h77, "STATUS after test_mode was cleared");
    check_errors("power_good lost with test_mode set");
    load_matrix(3, 1'b1);
    probe_array();

    // POWER_ENABLE cleared while power_good rises in WAIT_GOOD; either order ends in OFF
    section("power: POWER_ENABLE cleared as power_good rises");
    rise_cycles = 300;
    power_off("switch off before a rise that meets a clear");
    apb_write(CONTROL_REG, 1);
    wait (power_request === 1'b1);
    start = cycle;
    while (cycle < start + 270)
      @(negedge pclk);
    apb_write(CONTROL_REG, 0);
    if (verbose)
      $display("bench: POWER_ENABLE cleared %0d cycles after the request rose", cycle - start);
    wait_power(OFF, 1000, "POWER_ENABLE cleared as power_good rises");
    repeat (30)
      @(negedge pclk);
    expect_register(STATUS_REG, OFF, 32'h77, "STATUS after POWER_ENABLE cleared as power_good rises");
    if (power_request !== 1'b0)
      mismatch("power_request is high after POWER_ENABLE cleared as power_good rose");
    rise_cycles = 40;
    check_errors("POWER_ENABLE cleared as power_good rises");

    power_on_again("final switch on");
    load_matrix(2, 1'b0);
    probe_array();
    stream(100);
    idle(LATENCY + 2);
    check_errors("power, end");
  endtask

  // run: bist
  task automatic wait_bist_idle(input int timeout_ns, input string label, output logic [31:0] value);
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      apb_read(BIST_STATUS_REG, value);
      if (verbose)
        $display("bench: cycle %0d BIST_STATUS %08x", cycle, value);
      if (!value[1])
        break;
      if ($realtime > limit) begin
        mismatch($sformatf("%s: BIST_STATUS still BUSY after %0d ns", label, timeout_ns));
        break;
      end
    end
  endtask

  task automatic run_bist();
    longint  start;
    int      took_ns;
    realtime started;

    for (int m = 0; m < 2; m++)
      fill_matrix(m);
    load_matrix(0, 1'b0);
    probe_array();
    expect_register(BIST_STATUS_REG, 0, '1, "BIST_STATUS before any BIST");
    for (int k = 0; k < 8; k++)
      expect_register(MISR_REG + 12'(4 * k), 0, '1, "MISR before any BIST");

    // DR-2: the start write sets BUSY and clears DONE at once, and streaming goes on during BIST
    section("DR-2, DR-4: BIST start, BUSY at once");
    fork
      stream(600);
      begin
        started = $realtime;
        bist_start();
        expect_register(BIST_STATUS_REG, 32'h2, 32'hF3, "BIST_STATUS right after the start");
        bist_state = 1;
        expect_register(STATUS_REG, 32'h63, 32'h77, "STATUS during BIST");
        expect_register(MISR_REG, 0, '1, "MISR while BIST runs");
        expect_register(BIST_CONTROL_REG, 0, '1, "BIST_CONTROL reads 0");
      end
    join

    // traffic during BIST is refused
    align();
    put_store(1, 1, random64());
    next_cycle();
    put_load(1, 1'b0);
    next_cycle();
    stream(50);

    // a second start while BIST is busy changes nothing
    section("bist: start written again while BIST is busy");
    while ($realtime < started + 1200.0)
      idle(10);
    apb_write(BIST_CONTROL_REG, 1);
    bist_wait_done(5000, took_ns);
    took_ns = int'($realtime - started);
    $display("bist: done %0d ns after the start", took_ns);
    if (took_ns > BIST_CYCLES + 400)
      mismatch($sformatf("BIST took %0d ns, so the second start was not ignored", took_ns));
    check_signatures("first BIST");
    expect_register(STATUS_REG, 32'h23, 32'h77, "STATUS after BIST");
    check_errors("traffic during BIST");

    // DR-2: a read right after a new start must not show the old DONE
    section("DR-2: second BIST, no stale DONE");
    bist_start();
    expect_register(BIST_STATUS_REG, 32'h2, 32'hF3, "BIST_STATUS right after the second start");
    expect_register(MISR_REG + 12'h4, 0, '1, "MISR after the second start");
    bist_state = 1;
    bist_wait_done(4000, took_ns);
    check_signatures("second BIST");

    // store and loads work again after BIST
    fill_matrix(1);
    load_matrix(1, 1'b1);
    probe_array();
    idle(LATENCY + 2);
    check_errors("bist, end");
  endtask

  // run: resets
  task automatic run_resets();
    int          took_ns;
    logic [31:0] value;
    logic [31:0] unused;
    logic        slverr;
    logic [63:0] data;

    // DR-2: every reset below follows a completed BIST
    bist_start();
    bist_state = 1;
    bist_wait_done(4000, took_ns);
    check_signatures("BIST before the resets");
    for (int m = 0; m < 4; m++)
      fill_matrix(m);
    load_matrix(0, 1'b0);
    probe_array();

    // DR-9, DR-2: APB reset alone while streaming, with a transfer in the first cycle after it
    section("DR-9, DR-2: APB reset alone while streaming");
    fork
      begin
        align();
        repeat (400) begin
          put_elements(8'hFF);
          put_store(3, int'(random64() % 64), random64());
          next_cycle();
        end
      end
      begin
        repeat (5)
          @(negedge pclk);
        presetn = 1'b0;
        apb_free_at = $realtime;
        apb_transfer(1'b1, CONTROL_REG, 0, unused, slverr);
        presetn = 1'b1;
        expect_register(CONTROL_REG, 1, '1, "CONTROL read in the first cycle after an APB reset");
      end
    join
    expect_register(STATUS_REG, 32'h23, 32'h77, "STATUS after an APB reset");
    expect_register(BIST_STATUS_REG, 0, 32'h2, "BIST_STATUS BUSY after an APB reset");
    load_matrix(3, 1'b1);
    probe_array();
    idle(LATENCY + 2);
    check_errors("APB reset while streaming");

    // DR-9: a write in the first cycle after an APB reset takes effect, and the reset cleared ERROR
    section("DR-9: CONTROL written in the first cycle after an APB reset");
    align();
    put_load(2, 1'b0);
    next_cycle();
    put_elements(8'hFF);
    next_cycle();
    idle(LOAD_CYCLES + LATENCY);
    repeat (4)
      @(negedge pclk);
    expect_register(ERROR_REG, ELEM_DROPPED, '1, "ERROR before an APB reset");
    presetn = 1'b0;
    repeat (2)
      @(negedge pclk);
    presetn = 1'b1;
    apb_free_at = $realtime;
    errors_must = '0;
    errors_may = '0;
    model_power_changing();
    apb_write(CONTROL_REG, 0);
    expect_register(ERROR_REG, 0, '1, "ERROR right after an APB reset");
    wait_power(OFF, 1000, "CONTROL written after an APB reset");
    model_power_off();
    expect_register(CONTROL_REG, 0, '1, "CONTROL after the write");
    power_on_again("switch on after an APB reset");
    load_matrix(1, 1'b0);
    probe_array();

    // DR-9, DR-1, DR-2: core reset alone while streaming, accesses in the first cycle after it
    section("DR-9, DR-1, DR-2: core reset alone while streaming");
    align();
    repeat (50) begin
      put_elements(8'hFF);
      put_store(3, int'(random64() % 64), random64());
      next_cycle();
    end
    rst_n = 1'b0;
    for (int n = 0; n < 6; n++) begin
      put_elements(8'hFF);
      put_store(2, n, random64());
      put_load(2, 1'b0);
      next_cycle();
    end
    rst_n = 1'b1;
    put_elements(8'hFF);
    put_store(2, 9, random64());
    put_load(1, 1'b0);
    next_cycle();
    idle(LATENCY + 2);
    check_errors("first cycle after a core reset");
    wait_power_left(500, "core reset while streaming");
    wait_power(ON, 3000, "core reset while streaming");
    model_power_on();
    expect_register(STATUS_REG, ON, 32'h77, "STATUS after a core reset");
    expect_register(BIST_STATUS_REG, 0, 32'h2, "BIST_STATUS BUSY after a core reset");
    load_matrix(2, 1'b0);
    probe_array();
    load_matrix(3, 1'b0);
    probe_array();
    idle(LATENCY + 2);
    check_errors("loads after a core reset");

    // R2-4: ERROR clears in consecutive transfers all take effect
    section("R2-4: ERROR clears in consecutive transfers");
    align();
    put_load(0, 1'b0);
    put_store(3, 0, random64());
    next_cycle();
    put_elements(8'hFF);
    put_load(1, 1'b0);
    next_cycle();
    idle(LOAD_CYCLES + LATENCY);
    repeat (4)
      @(negedge pclk);
    expect_register(ERROR_REG, 32'h07, '1, "ERROR before the clears");

    // writes to other registers clear nothing
    apb_write(CONTROL_REG, 32'hFFFF_FFFF);
    apb_write(BIST_CONTROL_REG, 32'hFFFF_FFFE);
    expect_register(ERROR_REG, 32'h07, '1, "ERROR after writes of ones to CONTROL and BIST_CONTROL");
    expect_register(CONTROL_REG, 1, '1, "CONTROL after a write of ones");
    expect_register(BIST_STATUS_REG, 0, 32'h2, "BIST_STATUS BUSY after a write with START 0");

    apb_write(ERROR_REG, 32'h1);
    apb_write(ERROR_REG, 32'h2);
    expect_register(ERROR_REG, 32'h04, '1, "ERROR read right after two clears");
    apb_write(ERROR_REG, 32'h0);
    expect_register(ERROR_REG, 32'h04, '1, "ERROR after writing 0");
    apb_write(ERROR_REG, 32'h4);
    expect_register(ERROR_REG, 32'h00, '1, "ERROR after the last clear");
    errors_must = '0;
    errors_may = '0;

    // R2-3: a core reset during BIST aborts it with DONE 0
    section("R2-3: core reset during BIST");
    bist_start();
    bist_state = 1;
    repeat (50)
      @(negedge pclk);
    expect_register(BIST_STATUS_REG, 32'h2, 32'h3, "BIST_STATUS while BIST runs");
    core_reset(5);
    wait_bist_idle(1000, "core reset during BIST", value);
    if (value[0])
      mismatch("BIST_STATUS DONE after a core reset aborted BIST");
    wait_power(ON, 3000, "core reset during BIST");
    model_power_on();
    fill_matrix(0);

    // R2-3: a start written while rst_n is low is dropped, so BUSY clears and no BIST runs
    section("R2-3: BIST start written while rst_n is low");
    align();
    rst_n = 1'b0;
    fork
      idle(60);
      begin
        @(negedge pclk);
        apb_write(BIST_CONTROL_REG, 1);
        if (verbose)
          $display("bench: cycle %0d BIST start written while rst_n is low", cycle);
      end
    join
    rst_n = 1'b1;
    if (verbose)
      $display("bench: cycle %0d rst_n released", cycle);
    wait_bist_idle(4000, "BIST start written during a core reset", value);
    if (value[0])
      mismatch("BIST_STATUS DONE after a start written during a core reset");
    wait_power(ON, 3000, "start written during a core reset");
    model_power_on();
    load_matrix(0, 1'b1);
    probe_array();

    // the same with rst_n released one clk cycle after the write completes, so the start can only reach clk
    // after the reset has ended
    section("R2-3: BIST start written in the last cycle of a core reset");
    align();
    rst_n = 1'b0;
    next_cycle();
    fork
      begin
        while (!(apb_psel && apb_penable && apb_paddr == BIST_CONTROL_REG))
          next_cycle();
        @(posedge pclk);
        align();
        rst_n = 1'b1;
        if (verbose)
          $display("bench: cycle %0d rst_n released just after a BIST start", cycle);
      end
      begin
        repeat (3)
          @(negedge pclk);
        apb_free_at = $realtime;
        apb_write(BIST_CONTROL_REG, 1);
      end
    join
    wait_bist_idle(4000, "BIST start written in the last cycle of a core reset", value);
    if (value[0])
      mismatch("BIST_STATUS DONE after a start written in the last cycle of a core reset");
    wait_power(ON, 3000, "start written in the last cycle of a core reset");
    model_power_on();
    load_matrix(0, 1'b0);
    probe_array();

    // BIST still works after the aborted ones
    bist_start();
    bist_state = 1;
    bist_wait_done(4000, took_ns);
    check_signatures("BIST after the resets");
    fill_matrix(1);
    load_matrix(1, 1'b0);
    probe_array();
    idle(LATENCY + 2);
    check_errors("resets, end");
  endtask

  // watchdog
  initial begin
    #50000.0;
    $display("watchdog: run %s still going at cycle %0d", test, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    verbose = $test$plusargs("verbose");
    $readmemh("tests/cases/products.hex", cases);
    $display("run %s", test);
    start_up();
    if (test == "workload")
      run_workload();
    else if (test == "loads")
      run_loads();
    else if (test == "window")
      run_window();
    else if (test == "collisions")
      run_collisions();
    else if (test == "power")
      run_power();
    else if (test == "bist")
      run_bist();
    else if (test == "resets")
      run_resets();
    else
      mismatch({"unknown test ", test});
    finish();
  end

endmodule
