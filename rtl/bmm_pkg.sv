package bmm_pkg;

  localparam int COLUMNS_PER_CYCLE = 64;

  // shared sizes
  localparam int LANES = 8;
  localparam int ELEMENT_WIDTH = 64;
  localparam int ROWS = 64;
  localparam int ROW_INDEX_WIDTH = $clog2(ROWS);
  localparam int SCAN_CHAINS = 8;

endpackage
