module bmm_tile_tb;

  localparam int ROWS = 64;
  localparam int LATENCY = 2;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        elem_valid = 1'b0;
  logic [63:0] elem_data = '0;
  logic        load_valid = 1'b0;
  logic [5:0]  load_row = '0;
  logic        load_transpose = 1'b0;
  logic [63:0] load_data = '0;
  logic        result_valid;
  logic [63:0] result_data;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bmm_tile dut (.*);

  real    period_ns = 1.0;
  longint cycle = 0;
  string  test = "rows";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  logic [63:0] seed_state = 64'hD1B54A32D192ED03;

  function automatic logic [63:0] random64();
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 7);
    seed_state = seed_state ^ (seed_state << 17);
    return seed_state;
  endfunction

  int failures = 0;
  int results_checked = 0;

  task automatic mismatch(input string message);
    failures++;
    if (failures <= 12)
      $display("MISMATCH run %s cycle %0d: %s", test, cycle, message);
  endtask

  // model of the array, and the results due two cycles after each element
  localparam int RING = 4;

  int          rows = ROWS;
  logic [63:0] array_rows [ROWS];
  logic        array_known = 1'b0;
  longint      due_cycle [RING];
  logic        due_known [RING];
  logic [63:0] due_data [RING];

  initial begin
    for (int r = 0; r < rows; r++)
      array_rows[r] = '0;
    for (int k = 0; k < RING; k++) begin
      due_cycle[k] = -1;
      due_known[k] = 1'b0;
      due_data[k] = '0;
    end
  end

  function automatic logic [63:0] product(input logic [63:0] element);
    logic [63:0] result = '0;
    for (int i = 0; i < rows; i++)
      if (element[i])
        result = result ^ array_rows[i];
    return result;
  endfunction

  // An element meets the array as written by the rows of earlier cycles. Its result is lost when rst_n is low
  // in the cycle of the element or in the cycle after it.
  task automatic model_cycle();
    longint now = cycle;
    int     index;

    if (!rst_n) begin
      index = int'((now + 1) % RING);
      if (due_cycle[index] == now + 1)
        due_cycle[index] = -1;
    end

    if (elem_valid && rst_n) begin
      index = int'((now + LATENCY) % RING);
      due_cycle[index] = now + LATENCY;
      due_known[index] = array_known;
      due_data[index] = product(elem_data);
    end

    if (load_valid && rst_n) begin
      for (int c = 0; c < rows; c++)
        if (load_transpose)
          array_rows[c][load_row] = load_data[c];
        else
          array_rows[load_row][c] = load_data[c];
    end
  endtask

  // output monitor
  logic monitor_on = 1'b0;

  always @(negedge clk) begin
    if (monitor_on) begin
      int   index;
      logic must;
      index = int'(cycle % RING);
      must = due_cycle[index] == cycle;
      if ($isunknown(result_valid)) begin
        mismatch("result_valid is unknown");
      end
      else if (result_valid != must) begin
        mismatch($sformatf("result_valid %b, expected %b", result_valid, must));
      end
      else if (result_valid && due_known[index]) begin
        results_checked++;
        if (result_data !== due_data[index])
          mismatch($sformatf("result %016x, expected %016x", result_data, due_data[index]));
      end
      if (scan_out !== '0)
        mismatch($sformatf("scan_out %02x", scan_out));
      due_cycle[index] = -1;
    end
  end

  // stimulus, driven at the falling edge of clk
  task automatic next_cycle();
    model_cycle();
    @(negedge clk);
    elem_valid = 1'b0;
    load_valid = 1'b0;
  endtask

  task automatic put_element(input logic [63:0] data);
    elem_valid = 1'b1;
    elem_data = data;
  endtask

  task automatic put_row(input int row, input logic transposed, input logic [63:0] data);
    load_valid = 1'b1;
    load_row = 6'(row);
    load_transpose = transposed;
    load_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // every row in the given order, with a random element beside each
  task automatic load(input logic transposed, input logic descending);
    for (int n = 0; n < rows; n++) begin
      put_row(descending ? rows - 1 - n : n, transposed, random64());
      put_element(random64());
      next_cycle();
    end
    array_known = 1'b1;
  endtask

  // unit vectors read back every row, then random elements
  task automatic probe();
    for (int r = 0; r < rows; r++) begin
      put_element(64'd1 << r);
      next_cycle();
    end
    repeat (16) begin
      put_element(random64());
      next_cycle();
    end
  endtask

  // run: rows
  task automatic run_rows();
    load(1'b0, 1'b0);
    probe();

    // rows and columns in descending order, so that no row is written again after a neighbour
    load(1'b0, 1'b1);
    probe();
    load(1'b1, 1'b1);
    probe();
    load(1'b1, 1'b0);
    probe();

    // single rows in random order and with gaps, each read back in the next cycle
    for (int n = 0; n < 200; n++) begin
      int row;
      row = int'(random64() % 64);
      put_row(row, random64() >> 63, random64());
      next_cycle();
      put_element(64'd1 << row);
      next_cycle();
      put_element((64'd1 << (row ^ 1)) | (random64() & 64'h0101010101010101));
      next_cycle();
      if (n % 8 == 0)
        idle(2);
    end
    probe();
  endtask

  // run: resets
  task automatic run_resets();
    load(1'b0, 1'b0);
    probe();

    // elements and rows during a reset are ignored, and an element in the first cycle after it is taken
    for (int length = 1; length <= 3; length++) begin
      repeat (4) begin
        put_element(random64());
        next_cycle();
      end
      rst_n = 1'b0;
      for (int n = 0; n < length; n++) begin
        put_element(random64());
        put_row(int'(random64() % 64), 1'b0, random64());
        next_cycle();
      end
      rst_n = 1'b1;
      put_element(random64());
      next_cycle();
      idle(LATENCY + 1);
    end

    // a reset while rows are loading, with no row in the cycle before it
    for (int n = 0; n < 20; n++) begin
      if (n != 9)
        put_row(n, 1'b1, random64());
      put_element(random64());
      rst_n = n != 10;
      next_cycle();
    end
    rst_n = 1'b1;
    load(1'b1, 1'b0);
    probe();
  endtask

  initial begin
    #20000.0;
    $display("watchdog: run %s still going at cycle %0d", test, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("run %s", test);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    monitor_on = 1'b1;
    if (test == "rows")
      run_rows();
    else if (test == "resets")
      run_resets();
    else
      mismatch({"unknown test ", test});
    idle(LATENCY + 2);
    if (results_checked == 0)
      mismatch("no result was checked");
    $display("checked %0d results", results_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", failures);
    $finish;
  end

endmodule
