module pqd_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // handshake with the core registers
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        reset_notice,
  input  logic        irq_level
);

  logic acknowledge_synced;
  logic notice_synced;
  logic irq_synced;

  pqd_sync u_acknowledge_sync (
    .clk(clk),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  pqd_sync u_notice_sync (
    .clk(clk),
    .data_in(reset_notice),
    .data_out(notice_synced)
  );

  pqd_sync u_irq_sync (
    .clk(clk),
    .data_in(irq_level),
    .data_out(irq_synced)
  );

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RELEASE,
    SETTLE,
    RESPOND
  } state_t;

  state_t      state;
  logic [1:0]  core_down_cycles;
  logic        aborted;
  logic        watch;
  logic        core_reset_seen;
  logic        core_down;
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        irq;
  logic        start;
  logic        abort;

  // a new request waits until the previous acknowledge has fallen
  assign start = state == IDLE && apb_psel && !acknowledge_synced;

  // the core reset is seen here two cycles late, so an access that starts
  // just after it ends is still served; only a core held in reset for four
  // cycles of the request abandons it
  assign abort = state == REQUEST && !acknowledge_synced && !core_rst_n && core_down_cycles == 2'd3;

  // a core reset after the core has answered shows only here; samples are
  // taken from the second release cycle on, when a reset that ended before
  // the access can no longer be seen
  assign core_down = !core_rst_n || notice_synced;

  always_ff @(posedge clk) begin
    if (start) begin
      request_address <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_write_data <= apb_pwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      core_down_cycles <= '0;
      aborted <= 1'b0;
      watch <= 1'b0;
      core_reset_seen <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
      irq <= 1'b0;
    end else begin
      irq <= irq_synced;
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            core_down_cycles <= '0;
            aborted <= 1'b0;
            watch <= 1'b0;
            core_reset_seen <= 1'b0;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_synced || abort) begin
            request <= 1'b0;
            aborted <= abort;
            state <= RELEASE;
          end else if (!core_rst_n) begin
            core_down_cycles <= core_down_cycles + 2'd1;
          end else begin
            core_down_cycles <= '0;
          end
        end
        RELEASE: begin
          watch <= 1'b1;
          if (watch && core_down) begin
            core_reset_seen <= 1'b1;
          end
          if (!acknowledge_synced) begin
            state <= SETTLE;
          end
        end
        // two low samples in a row: the core has seen the request fall, so
        // its response no longer changes
        SETTLE: begin
          if (acknowledge_synced) begin
            state <= RELEASE;
          end else begin
            ready <= 1'b1;
            error <= aborted || response_error || core_reset_seen || core_down;
            read_data <= (aborted || response_error || core_reset_seen || core_down || request_write) ? 32'd0 : response_data;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // outputs close at once with the APB reset
  assign apb_pready = ready && port_enable;
  assign apb_pslverr = error && port_enable;
  assign apb_prdata = port_enable ? read_data : 32'd0;
  assign apb_irq = irq && port_enable;

endmodule
