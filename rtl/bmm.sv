module bmm (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   in_valid,
  input  logic [511:0] in_data,
  input  logic         in_load,
  input  logic [3:0]   in_matrix,
  input  logic         in_transpose,
  output logic [7:0]   out_valid,
  output logic [511:0] out_data,

  input  logic         store_valid,
  input  logic [3:0]   store_matrix,
  input  logic [5:0]   store_row,
  input  logic [63:0]  store_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         power_request,
  input  logic         power_good,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [70:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [70:0]  scan_out
);

  logic         power_enable;
  logic         isolate;
  logic         tile_clock_on;
  logic         tile_reset;
  logic [2:0]   power_state;
  logic         power_on;
  logic         power_lost;

  logic         bist_start;
  logic         bist_active;
  logic         bist_running;
  logic         bist_done;
  logic [3:0]   bist_fail;
  logic [63:0]  misr0;
  logic [63:0]  misr1;
  logic [63:0]  misr2;
  logic [63:0]  misr3;
  logic [3:0]   bist_ce;
  logic [3:0]   bist_we;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_wdata;
  logic [63:0]  bist_rdata0;
  logic [63:0]  bist_rdata1;
  logic [63:0]  bist_rdata2;
  logic [63:0]  bist_rdata3;

  logic         command_load;
  logic [3:0]   command_matrix;
  logic         command_transpose;
  logic [7:0]   lane_valid;
  logic         lane_accept;
  logic         write_pending;
  logic         write_accept;
  logic         read_enable;
  logic [1:0]   read_select;
  logic [7:0]   read_address;
  logic [63:0]  read_data;
  logic         matrix_valid;
  logic         load_busy;
  logic         load_reading;
  logic [4:0]   error_event;

  logic [7:0]   elem_valid;
  logic [511:0] elem_data;
  logic         load_valid;
  logic [5:0]   load_row;
  logic         load_transpose;
  logic [63:0]  load_data;
  logic [7:0]   result_valid;
  logic [511:0] result_data;
  logic         tile_scan_en;
  logic [63:0]  tile_scan_in;
  logic [63:0]  tile_scan_out;
  logic [7:0]   tile_clk;
  logic         tile_rst_n;

  // registers and power
  bmm_regs u_regs (
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (rst_n),
    .power_enable (power_enable),
    .bist_start   (bist_start),
    .power_state  (power_state),
    .load_busy    (load_busy),
    .matrix_valid (matrix_valid),
    .bist_running (bist_active),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .misr0        (misr0),
    .misr1        (misr1),
    .misr2        (misr2),
    .misr3        (misr3),
    .error_event  (error_event)
  );

  bmm_power u_power (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .power_enable  (power_enable),
    .power_good    (power_good),
    .power_request (power_request),
    .isolate       (isolate),
    .tile_clock_on (tile_clock_on),
    .tile_reset    (tile_reset),
    .power_state   (power_state),
    .power_on      (power_on),
    .power_lost    (power_lost)
  );

  // memory BIST
  bmm_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .load_reading (load_reading),
    .bist_active  (bist_active),
    .running      (bist_running),
    .done         (bist_done),
    .fail         (bist_fail),
    .misr0        (misr0),
    .misr1        (misr1),
    .misr2        (misr2),
    .misr3        (misr3),
    .sram_ce      (bist_ce),
    .sram_we      (bist_we),
    .sram_addr    (bist_addr),
    .sram_wdata   (bist_wdata),
    .sram_rdata0  (bist_rdata0),
    .sram_rdata1  (bist_rdata1),
    .sram_rdata2  (bist_rdata2),
    .sram_rdata3  (bist_rdata3)
  );

  // matrix store
  bmm_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .store_valid   (store_valid),
    .store_matrix  (store_matrix),
    .store_row     (store_row),
    .store_data    (store_data),
    .write_pending (write_pending),
    .write_accept  (write_accept),
    .read_enable   (read_enable),
    .read_select   (read_select),
    .read_address  (read_address),
    .read_data     (read_data),
    .bist_running  (bist_running),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata0   (bist_rdata0),
    .bist_rdata1   (bist_rdata1),
    .bist_rdata2   (bist_rdata2),
    .bist_rdata3   (bist_rdata3)
  );

  // load sequencer
  bmm_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .power_on            (power_on),
    .isolate             (isolate),
    .power_lost          (power_lost),
    .bist_active         (bist_active),
    .command_load        (command_load),
    .command_matrix      (command_matrix),
    .command_transpose   (command_transpose),
    .lane_valid          (lane_valid),
    .lane_accept         (lane_accept),
    .write_pending       (write_pending),
    .write_accept        (write_accept),
    .read_enable         (read_enable),
    .read_select         (read_select),
    .read_address        (read_address),
    .read_data           (read_data),
    .tile_load_valid     (load_valid),
    .tile_load_row       (load_row),
    .tile_load_transpose (load_transpose),
    .tile_load_data      (load_data),
    .matrix_valid        (matrix_valid),
    .load_busy           (load_busy),
    .load_reading        (load_reading),
    .error_event         (error_event)
  );

  // lane staging and clamps
  bmm_staging u_staging (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .isolate           (isolate),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_load           (in_load),
    .in_matrix         (in_matrix),
    .in_transpose      (in_transpose),
    .command_load      (command_load),
    .command_matrix    (command_matrix),
    .command_transpose (command_transpose),
    .lane_valid        (lane_valid),
    .lane_accept       (lane_accept),
    .elem_valid        (elem_valid),
    .elem_data         (elem_data),
    .tile_scan_en      (tile_scan_en),
    .tile_scan_in      (tile_scan_in),
    .scan_in           (scan_in[63:0]),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .tile_scan_out     (tile_scan_out),
    .scan_out          (scan_out[63:0]),
    .out_valid         (out_valid),
    .out_data          (out_data)
  );

  // top chains are stitched after synthesis
  assign scan_out[70:64] = 7'd0;

  // tiles
  assign tile_rst_n = ~tile_reset;

  bmm_clock_gate u_tile_gate0 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[0])
  );

  bmm_tile u_tile0 (
    .clk            (tile_clk[0]),
    .rst_n          (tile_rst_n),
    .elem_valid     (elem_valid[0]),
    .elem_data      (elem_data[63:0]),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_transpose (load_transpose),
    .load_data      (load_data),
    .result_valid   (result_valid[0]),
    .result_data    (result_data[63:0]),
    .scan_en        (tile_scan_en),
    .scan_in        (tile_scan_in[7:0]),
    .scan_out       (tile_scan_out[7:0])
  );

  bmm_clock_gate u_tile_gate1 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[1])
  );

  bmm_tile u_tile1 (
    .clk            (tile_clk[1]),
    .rst_n          (tile_rst_n),
    .elem_valid     (elem_valid[1]),
    .elem_data      (elem_data[127:64]),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_transpose (load_transpose),
    .load_data      (load_data),
    .result_valid   (result_valid[1]),
    .result_data    (result_data[127:64]),
    .scan_en        (tile_scan_en),
    .scan_in        (tile_scan_in[15:8]),
    .scan_out       (tile_scan_out[15:8])
  );

  bmm_clock_gate u_tile_gate2 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[2])
  );

  bmm_tile u_tile2 (
    .clk            (tile_clk[2]),
    .rst_n          (tile_rst_n),
    .elem_valid     (elem_valid[2]),
    .elem_data      (elem_data[191:128]),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_transpose (load_transpose),
    .load_data      (load_data),
    .result_valid   (result_valid[2]),
    .result_data    (result_data[191:128]),
    .scan_en        (tile_scan_en),
    .scan_in        (tile_scan_in[23:16]),
    .scan_out       (tile_scan_out[23:16])
  );

  bmm_clock_gate u_tile_gate3 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[3])
  );

  bmm_tile u_tile3 (
    .clk            (tile_clk[3]),
    .rst_n          (tile_rst_n),
    .elem_valid     (elem_valid[3]),
    .elem_data      (elem_data[255:192]),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_transpose (load_transpose),
    .load_data      (load_data),
    .result_valid   (result_valid[3]),
    .result_data    (result_data[255:192]),
    .scan_en        (tile_scan_en),
    .scan_in        (tile_scan_in[31:24]),
    .scan_out       (tile_scan_out[31:24])
  );

  bmm_clock_gate u_tile_gate4 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[4])
  );

  bmm_tile u_tile4 (
    .clk            (tile_clk[4]),
    .rst_n          (tile_rst_n),
    .elem_valid     (elem_valid[4]),
    .elem_data      (elem_data[319:256]),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_transpose (load_transpose),
    .load_data      (load_data),
    .result_valid   (result_valid[4]),
    .result_data    (result_data[319:256]),
    .scan_en        (tile_scan_en),
    .scan_in        (tile_scan_in[39:32]),
    .scan_out       (tile_scan_out[39:32])
  );

  bmm_clock_gate u_tile_gate5 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[5])
  );

  bmm_tile u_tile5 (
    .clk            (tile_clk[5]),
    .rst_n          (tile_rst_n),
    .elem_valid     (elem_valid[5]),
    .elem_data      (elem_data[383:320]),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_transpose (load_transpose),
    .load_data      (load_data),
    .result_valid   (result_valid[5]),
    .result_data    (result_data[383:320]),
    .scan_en        (tile_scan_en),
    .scan_in        (tile_scan_in[47:40]),
    .scan_out       (tile_scan_out[47:40])
  );

  bmm_clock_gate u_tile_gate6 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[6])
  );

  bmm_tile u_tile6 (
    .clk            (tile_clk[6]),
    .rst_n          (tile_rst_n),
    .elem_valid     (elem_valid[6]),
    .elem_data      (elem_data[447:384]),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_transpose (load_transpose),
    .load_data      (load_data),
    .result_valid   (result_valid[6]),
    .result_data    (result_data[447:384]),
    .scan_en        (tile_scan_en),
    .scan_in        (tile_scan_in[55:48]),
    .scan_out       (tile_scan_out[55:48])
  );

  bmm_clock_gate u_tile_gate7 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[7])
  );

  bmm_tile u_tile7 (
    .clk            (tile_clk[7]),
    .rst_n          (tile_rst_n),
    .elem_valid     (elem_valid[7]),
    .elem_data      (elem_data[511:448]),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_transpose (load_transpose),
    .load_data      (load_data),
    .result_valid   (result_valid[7]),
    .result_data    (result_data[511:448]),
    .scan_en        (tile_scan_en),
    .scan_in        (tile_scan_in[63:56]),
    .scan_out       (tile_scan_out[63:56])
  );

endmodule
