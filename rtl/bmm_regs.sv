module bmm_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  output logic        power_enable,
  output logic        bist_start,
  input  logic [2:0]  power_state,
  input  logic        load_busy,
  input  logic        matrix_valid,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [3:0]  bist_fail,
  input  logic [63:0] misr0,
  input  logic [63:0] misr1,
  input  logic [63:0] misr2,
  input  logic [63:0] misr3,
  input  logic [4:0]  error_event
);

  localparam logic [31:0] ID_VALUE = 32'h424D_4D01;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] BIST_CONTROL = 12'h010;
  localparam logic [11:0] BIST_STATUS = 12'h014;

  logic        setup;
  logic        access_write;
  logic        mapped;
  logic        misr_select;
  logic [31:0] read_value;
  logic [31:0] misr_word;

  logic        power_enable_p;
  logic [4:0]  clear_pending;
  logic [4:0]  clear_in_flight;
  logic [4:0]  clear_write;
  logic        clear_launch;
  logic        clear_acknowledged;
  logic        clear_request;
  logic        clear_acknowledge;
  logic        clear_command;
  logic        start_write;
  logic        start_pending;
  logic        start_unacknowledged;
  logic        start_launch;
  logic        start_acknowledged;
  logic        start_request;
  logic        start_acknowledge;
  logic        busy_p;
  logic        bist_busy;
  logic        bist_done_p;

  logic [10:0] status_p;
  logic [4:0]  error_p;
  logic        core_running_p;
  logic        apb_running_c;
  logic [4:0]  error_c;

  // resets into the other domain
  bmm_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (pclk),
    .async_in (rst_n),
    .sync_out (core_running_p)
  );

  bmm_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk      (clk),
    .async_in (presetn),
    .sync_out (apb_running_c)
  );

  // status into pclk
  bmm_sync #(.WIDTH(11)) u_status_sync (
    .clk      (pclk),
    .async_in ({bist_fail, bist_done, bist_running, matrix_valid, load_busy, power_state}),
    .sync_out (status_p)
  );

  bmm_sync #(.WIDTH(5)) u_error_sync (
    .clk      (pclk),
    .async_in (error_c),
    .sync_out (error_p)
  );

  // apb decode
  assign apb_pready = 1'b1;
  assign setup = apb_psel & ~apb_penable;
  assign access_write = apb_psel & apb_penable & apb_pwrite & mapped;
  assign misr_select = apb_paddr[11:5] == 7'd1 && apb_paddr[1:0] == 2'd0;

  always_comb begin
    case (apb_paddr)
      ID, CONTROL, STATUS, ERROR, BIST_CONTROL, BIST_STATUS: mapped = 1'b1;
      default: mapped = misr_select;
    endcase
  end

  always_comb begin
    case (apb_paddr[4:2])
      3'd0: misr_word = misr0[31:0];
      3'd1: misr_word = misr0[63:32];
      3'd2: misr_word = misr1[31:0];
      3'd3: misr_word = misr1[63:32];
      3'd4: misr_word = misr2[31:0];
      3'd5: misr_word = misr2[63:32];
      3'd6: misr_word = misr3[31:0];
      default: misr_word = misr3[63:32];
    endcase
  end

  // signatures are held while done is set, so done qualifies the read
  always_comb begin
    read_value = 32'd0;
    case (apb_paddr)
      ID: read_value = ID_VALUE;
      CONTROL: read_value[0] = power_enable_p;
      STATUS: read_value[6:0] = {bist_busy, status_p[4:3], 1'b0, status_p[2:0]};
      ERROR: read_value[4:0] = error_p & ~clear_pending & ~clear_in_flight;
      BIST_STATUS: read_value[7:0] = {status_p[10:7] & {4{bist_done_p}}, 2'd0, bist_busy, bist_done_p};
      default: read_value = misr_select && bist_done_p ? misr_word : 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (setup) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= ~mapped;
    end else begin
      apb_pslverr <= 1'b0;
    end
  end

  // control
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      power_enable_p <= 1'b1;
    end else if (access_write && apb_paddr == CONTROL) begin
      power_enable_p <= apb_pwdata[0];
    end
  end

  bmm_sync #(.WIDTH(1)) u_power_enable_sync (
    .clk      (clk),
    .async_in (power_enable_p),
    .sync_out (power_enable)
  );

  // error clear
  assign clear_write = access_write && apb_paddr == ERROR ? apb_pwdata[4:0] : 5'd0;

  // The flags are kept in clk, so an APB reset clears them by a clear of every bit, which reads
  // as 0 from the first cycle after the reset.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      clear_pending <= 5'h1F;
    end else if (!core_running_p) begin
      clear_pending <= 5'd0;
    end else if (clear_launch) begin
      clear_pending <= clear_write;
    end else begin
      clear_pending <= clear_pending | clear_write;
    end
  end

  // cleared bits stay masked until the acknowledge, which follows the clear in clk
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      clear_in_flight <= 5'd0;
    end else if (clear_launch) begin
      clear_in_flight <= clear_pending;
    end else if (clear_acknowledged) begin
      clear_in_flight <= 5'd0;
    end
  end

  bmm_request_sender u_clear_sender (
    .clk          (pclk),
    .rst_n        (presetn),
    .hold         (~core_running_p),
    .send         (|clear_pending),
    .acknowledge  (clear_acknowledge),
    .request      (clear_request),
    .launch       (clear_launch),
    .acknowledged (clear_acknowledged)
  );

  bmm_request_receiver u_clear_receiver (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (apb_running_c),
    .request     (clear_request),
    .acknowledge (clear_acknowledge),
    .command     (clear_command)
  );

  // clear_in_flight is held from the request until the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_c <= 5'd0;
    end else if (clear_command) begin
      error_c <= (error_c & ~clear_in_flight) | error_event;
    end else begin
      error_c <= error_c | error_event;
    end
  end

  // bist start
  assign start_write = access_write && apb_paddr == BIST_CONTROL && apb_pwdata[0];

  // A start written while the core is in reset is dropped like a clear, because no port takes a
  // transfer while the logic behind it is in reset.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      start_pending <= 1'b0;
    end else if (!core_running_p) begin
      start_pending <= 1'b0;
    end else if (start_write) begin
      start_pending <= 1'b1;
    end else if (start_launch) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      start_unacknowledged <= 1'b0;
    end else if (start_launch) begin
      start_unacknowledged <= 1'b1;
    end else if (start_acknowledged) begin
      start_unacknowledged <= 1'b0;
    end
  end

  bmm_request_sender u_start_sender (
    .clk          (pclk),
    .rst_n        (presetn),
    .hold         (~core_running_p),
    .send         (start_pending),
    .acknowledge  (start_acknowledge),
    .request      (start_request),
    .launch       (start_launch),
    .acknowledged (start_acknowledged)
  );

  bmm_request_receiver u_start_receiver (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (apb_running_c),
    .request     (start_request),
    .acknowledge (start_acknowledge),
    .command     (bist_start)
  );

  // busy ends once the acknowledged start is no longer active on the core side
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      busy_p <= 1'b0;
    end else if (start_write && core_running_p) begin
      busy_p <= 1'b1;
    end else if (!start_pending && !start_unacknowledged && !status_p[5]) begin
      busy_p <= 1'b0;
    end
  end

  assign bist_busy = busy_p | status_p[5];
  assign bist_done_p = status_p[6] & ~bist_busy;

endmodule
