`timescale 1ns/1ps

module counters_tb;

  localparam int LANES = 4;
  // the core period in ns, given by plusarg from the design's description, where it is set; a run without it stops
  function automatic real core_period_arg();
    real period = 0.0;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction
  real CORE_PERIOD = core_period_arg();
  initial if (!(CORE_PERIOD > 0.0)) $fatal(1, "no core period: run with +period_ns=NS");
  localparam real APB_PERIOD = 10.0;
  localparam real DRIVE = 0.1;
  localparam int APB_WATCHDOG = 200;
  localparam int HISTORY = 4096;
  localparam int REPORTED = 5;

  localparam logic [11:0] ADDRESS_VALUES_SENT = 12'h01C;
  localparam logic [11:0] ADDRESS_VALUES_FILTERED = 12'h020;

  typedef enum {IDLE, FULL, MIX} pattern_t;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;

  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = ~core_clk;
  end

  always begin
    #(APB_PERIOD / 2.0);
    apb_clk = ~apb_clk;
  end

  // resets as the top synchronizes them
  logic core_rst_n_sync;
  logic apb_rst_sync_n;
  logic apb_port_enable;
  logic core_rst_apb_n;

  pqd_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(1'b0),
    .rst_n_out(core_rst_n_sync),
    .port_enable(),
    .port_ready()
  );

  pqd_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n_in(apb_rst_n),
    .scan_mode(1'b0),
    .rst_n_out(apb_rst_sync_n),
    .port_enable(apb_port_enable),
    .port_ready()
  );

  pqd_reset_sync u_core_reset_apb_sync (
    .clk(apb_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(1'b0),
    .rst_n_out(core_rst_apb_n),
    .port_enable(),
    .port_ready()
  );

  // register block and APB slave, the rest of the core held quiet
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [11:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             request;
  logic [9:0]       request_address;
  logic             request_write;
  logic [31:0]      request_write_data;
  logic             acknowledge;
  logic [31:0]      response_data;
  logic             response_error;
  logic             reset_notice;
  logic             irq_level;
  logic [2:0]       values_accepted = '0;
  logic [LANES-1:0] values_filtered_lanes = '0;

  pqd_core_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .reset_notice(reset_notice),
    .irq_level(irq_level),
    .cfg_enable(),
    .cmd_resync(),
    .st_resync_pending(1'b0),
    .cfg_bitmap_ready(),
    .bitmap_ready_clear(1'b0),
    .st_dict_valid(1'b0),
    .st_dict_size(10'd0),
    .st_page_in_flight(1'b0),
    .st_header_waiting(1'b0),
    .bm_wr_valid(),
    .bm_wr_word(),
    .bm_wr_data(),
    .ev_page_done(1'b0),
    .ev_drop_header(1'b0),
    .ev_drop_no_dict(1'b0),
    .ev_levels_short(1'b0),
    .ev_indices_short(1'b0),
    .ev_index_width(1'b0),
    .ev_index_range('0),
    .ev_dict_large(1'b0),
    .ev_level_length(1'b0),
    .ev_malformed(1'b0),
    .values_accepted(values_accepted),
    .values_filtered_lanes(values_filtered_lanes)
  );

  pqd_apb_slave u_apb (
    .clk(apb_clk),
    .rst_n(apb_rst_sync_n),
    .port_enable(apb_port_enable),
    .core_rst_n(core_rst_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .reset_notice(reset_notice),
    .irq_level(irq_level)
  );

  // failures, five of each kind shown
  int errors = 0;
  int register_errors = 0;
  int read_errors = 0;

  task automatic fail(string message);
    errors++;
    $display("error: %.3f ns: %s", $realtime, message);
  endtask

  task automatic fail_register(string message);
    register_errors++;
    if (register_errors <= REPORTED) begin
      fail(message);
    end else begin
      errors++;
    end
  endtask

  task automatic fail_read(string message);
    read_errors++;
    if (read_errors <= REPORTED) begin
      fail(message);
    end else begin
      errors++;
    end
  endtask

  // reference counts, 64 bits, updated at each falling edge for the rising edge before it; the filtered
  // count adds the lane flags a cycle late, as the block sums them a cycle ahead of the count
  pattern_t    pattern = IDLE;
  int          random_state = 1;
  longint      cycle = 0;
  logic        reset_sampled;
  bit          started = 1'b0;
  logic [63:0] reference_sent = '0;
  logic [63:0] reference_filtered = '0;
  logic [2:0]  reference_sum = '0;
  logic [63:0] sent_history [longint];
  logic [63:0] filtered_history [longint];
  bit          deposit_pending = 1'b0;
  logic [31:0] deposit_sent;
  logic [31:0] deposit_filtered;

  // boundaries seen in the registers: bit 18 rises, bit 24 rises, bit 31 rises, the count wraps
  bit [3:0]    sent_crossed = '0;
  bit [3:0]    filtered_crossed = '0;
  logic [31:0] sent_before = '0;
  logic [31:0] filtered_before = '0;

  function automatic bit [3:0] crossings(logic [31:0] previous, logic [31:0] current);
    return {current < previous, !previous[31] && current[31],
            !previous[24] && current[24], !previous[18] && current[18]};
  endfunction

  always @(negedge core_clk) begin
    bit cleared;
    cycle++;

    cleared = reset_sampled === 1'b0;
    if (cleared) begin
      reference_sent = '0;
      reference_filtered = '0;
      reference_sum = '0;
      started = 1'b1;
    end else begin
      reference_sent = reference_sent + 64'(values_accepted);
      reference_filtered = reference_filtered + 64'(reference_sum);
      reference_sum = 3'($countones(values_filtered_lanes));
    end
    reset_sampled = core_rst_n_sync;

    if (started && u_regs.values_sent !== reference_sent[31:0]) begin
      fail_register($sformatf("VALUES_SENT holds %08h, the reference %09h", u_regs.values_sent, reference_sent));
    end
    if (started && u_regs.values_filtered !== reference_filtered[31:0]) begin
      fail_register($sformatf("VALUES_FILTERED holds %08h, the reference %09h", u_regs.values_filtered,
                     reference_filtered));
    end
    if (started && !cleared) begin
      sent_crossed |= crossings(sent_before, u_regs.values_sent);
      filtered_crossed |= crossings(filtered_before, u_regs.values_filtered);
    end

    // counting to these starts would take up to 2^30 core cycles, so each is deposited by a force and release
    if (deposit_pending) begin
      force u_regs.values_sent = deposit_sent;
      force u_regs.values_filtered = deposit_filtered;
      release u_regs.values_sent;
      release u_regs.values_filtered;
      reference_sent = 64'(deposit_sent);
      reference_filtered = 64'(deposit_filtered);
      deposit_pending = 1'b0;
    end
    sent_before = u_regs.values_sent;
    filtered_before = u_regs.values_filtered;

    sent_history[cycle] = reference_sent;
    filtered_history[cycle] = reference_filtered;
    if (sent_history.exists(cycle - HISTORY)) begin
      sent_history.delete(cycle - HISTORY);
      filtered_history.delete(cycle - HISTORY);
    end

    // increments for the next rising edge
    case (pattern)
      FULL: begin
        values_accepted = 3'd4;
        values_filtered_lanes = '1;
      end
      MIX: begin
        if ($unsigned($random(random_state)) % 3 == 0) begin
          values_accepted = 3'd4;
          values_filtered_lanes = '1;
        end else begin
          values_accepted = 3'($unsigned($random(random_state)) % 5);
          values_filtered_lanes = LANES'($random(random_state));
        end
      end
      default: begin
        values_accepted = '0;
        values_filtered_lanes = '0;
      end
    endcase
  end

  task automatic deposit(logic [31:0] sent, logic [31:0] filtered);
    deposit_sent = sent;
    deposit_filtered = filtered;
    deposit_pending = 1'b1;
    wait (!deposit_pending);
    @(negedge core_clk);
  endtask

  // firmware reads: the value must be the reference count of some core cycle during the access
  int reads = 0;
  int reads_still = 0;
  bit [1:0] sent_read_high = '0;
  bit [1:0] filtered_read_high = '0;

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge apb_clk);
    #(DRIVE);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #(DRIVE);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(negedge apb_clk);
      if (apb_pready) begin
        break;
      end
      if (wait_cycles > APB_WATCHDOG) begin
        fail($sformatf("APB read of %03h never completed", address));
        $fatal(1, "APB read never completed");
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #(DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_count(logic [11:0] address);
    string       name = address == ADDRESS_VALUES_SENT ? "VALUES_SENT" : "VALUES_FILTERED";
    longint      first = cycle;
    longint      last;
    logic [31:0] data;
    logic        error;
    logic [63:0] value;
    bit          found = 1'b0;
    bit          still = 1'b1;
    logic [31:0] lowest;
    logic [31:0] highest;

    apb_read(address, data, error);
    last = cycle;
    reads++;
    if (error !== 1'b0) begin
      fail_read($sformatf("read of %s ended with pslverr=%b", name, error));
      return;
    end
    for (longint at = first; at <= last; at++) begin
      value = address == ADDRESS_VALUES_SENT ? sent_history[at] : filtered_history[at];
      if (at == first) begin
        lowest = value[31:0];
      end
      highest = value[31:0];
      found |= data === value[31:0];
      still &= value[31:0] == lowest;
    end
    if (!found) begin
      fail_read($sformatf("read of %s returned %08h, the reference ran from %08h to %08h during the access", name,
                     data, lowest, highest));
    end
    reads_still += still;
    if (address == ADDRESS_VALUES_SENT) begin
      sent_read_high |= {data[31], data[18]};
    end else begin
      filtered_read_high |= {data[31], data[18]};
    end
  endtask

  // a stretch of core cycles with firmware reading both counts in turn all along
  task automatic run(pattern_t kind, int cycles);
    bit running = 1'b1;
    pattern = kind;
    fork
      begin
        repeat (cycles) @(negedge core_clk);
        running = 1'b0;
      end
      begin
        while (running) begin
          read_count(ADDRESS_VALUES_SENT);
          read_count(ADDRESS_VALUES_FILTERED);
        end
      end
    join
  endtask

  // both counts read with nothing counting, so each read has one right answer
  task automatic settle();
    pattern = IDLE;
    repeat (4) @(negedge core_clk);
    read_count(ADDRESS_VALUES_SENT);
    read_count(ADDRESS_VALUES_FILTERED);
  endtask

  task automatic crossing(logic [31:0] sent, logic [31:0] filtered, int cycles);
    deposit(sent, filtered);
    run(FULL, cycles);
    run(MIX, cycles);
    settle();
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;

    // resets
    repeat (4) @(posedge apb_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    settle();

    // from reset, four a cycle past bit 18 and then a mix
    run(FULL, 66000);
    run(MIX, 5000);
    settle();

    // bits 18, 24 and 31 and the wrap; the two counts start apart, so that a read of the wrong one is seen,
    // and VALUES_SENT steps onto each boundary while VALUES_FILTERED steps from one below it to three above
    crossing(32'h0003_F830, 32'h0003_F6A3, 1000);
    crossing(32'h00FF_F830, 32'h00FF_F6A3, 1000);
    crossing(32'h7FFF_F830, 32'h7FFF_F6A3, 1000);
    crossing(32'hFFFF_F830, 32'hFFFF_F6A3, 1000);

    // the wrap under a mix alone
    deposit(32'hFFFF_FE03, 32'hFFFF_FD81);
    run(MIX, 1500);
    settle();

    // random starts
    for (int start = 0; start < 4; start++) begin
      deposit($random(random_state), $random(random_state));
      run(MIX, 1000);
      settle();
    end

    // a core reset clears both counts
    deposit(32'hDEAD_BEEF, 32'hC0DE_F00D);
    run(FULL, 200);
    pattern = MIX;
    @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
    pattern = IDLE;
    repeat (6) @(posedge apb_clk);
    settle();
    if (reference_sent != 0 || reference_filtered != 0) begin
      fail("the counts were not cleared by the core reset");
    end
    run(MIX, 2000);
    settle();

    // an APB reset leaves both counts alone
    pattern = FULL;
    @(posedge apb_clk);
    #(DRIVE);
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #(DRIVE);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    run(MIX, 1000);
    settle();

    if (sent_crossed != '1 || filtered_crossed != '1 || sent_read_high != '1 || filtered_read_high != '1) begin
      fail($sformatf("not every boundary was exercised: crossed %b %b, read with bits 31,18 set %b %b",
                     sent_crossed, filtered_crossed, sent_read_high, filtered_read_high));
    end
    $display("COUNTERS %s: %0d core cycles, %0d reads (%0d with the count still), %0d register and %0d read errors",
             errors == 0 ? "PASS" : "FAIL", cycle, reads, reads_still, register_errors, read_errors);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
