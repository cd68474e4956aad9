`timescale 1ns/1ps

module pqd_tb;

  localparam int MEMORY_WORDS = 1 << 18;
  localparam int MAX_PAGES = 1 << 14;
  localparam int STALL_LIMIT = 40000;
  localparam int APB_TIMEOUT = 200;
  localparam int LATENCY_RANKS = 27;
  localparam int LATENCY_SETTLE = 40;
  localparam real APB_PERIOD = 10.0;
  localparam real CORE_DRIVE = 0.1;
  localparam real APB_DRIVE = 1.0;
  localparam real PROBE_STEP = 0.1;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h04;
  localparam logic [7:0] OP_WAIT_PAGES = 8'h05;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h06;
  localparam logic [7:0] OP_TREADY = 8'h07;
  localparam logic [7:0] OP_TVALID = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_APB_RESET = 8'h0A;
  localparam logic [7:0] OP_HOLD = 8'h0B;
  localparam logic [7:0] OP_EXPECT_RISE = 8'h0C;
  localparam logic [7:0] OP_EXPECT_IRQ = 8'h0D;
  localparam logic [7:0] OP_GATE = 8'h0E;
  localparam logic [7:0] OP_WAIT_OPEN = 8'h0F;
  localparam logic [7:0] OP_APB_CORE_RESET = 8'h10;
  localparam logic [7:0] OP_APB_ABANDON = 8'h11;
  localparam logic [7:0] OP_STEP = 8'h12;
  localparam logic [7:0] OP_SCAN_RESET = 8'h13;
  localparam logic [7:0] OP_STEADY = 8'h14;
  localparam logic [7:0] OP_READ_BETWEEN = 8'h40;
  localparam logic [7:0] OP_WAIT_EVENT = 8'h41;

  localparam int HOLD_HEADER = 0;
  localparam int HOLD_DICT = 1;
  localparam int HOLD_OPEN = 2;
  localparam int HOLD_OFF = 3;
  localparam int DICT_RELEASE = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_HOLD_WHEN_OPEN = 4;

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_EVENTS = 12'h00C;
  localparam logic [11:0] ADDRESS_VALUES_FILTERED = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5051_4403;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata = '0;
  logic [7:0]   s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [63:0]  m_axis_tuser;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_out;

  pqd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_mode     (scan_mode),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // run set-up
  logic [127:0] script [0:MEMORY_WORDS-1];
  int           page_start [0:MAX_PAGES-1];
  string        test_name = "workload";
  string        file_name = "";
  string        cases_dir = "tests/cases";
  int           seed = 1;
  real          core_period = 0.909;
  real          core_low = 0.455;
  real          core_high = 0.454;
  real          apb_phase = 1.3;
  int           expect_start = 0;
  int           page_total = 0;
  longint       cycle_limit = 0;
  int unsigned  random_state = 32'h1234_5678;
  longint       cycle = 0;
  int           current_step = 0;
  bit           core_armed = 1'b0;
  bit           apb_armed = 1'b0;
  bit           finished = 1'b0;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  task automatic fail(string message);
    $display("error: %s: step %0d, core cycle %0d, time %0t: %s", test_name, current_step, cycle, $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // clocks
  always begin
    #(core_low);
    core_clk = 1'b1;
    #(core_high);
    core_clk = 1'b0;
  end

  initial begin
    #(apb_phase);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // input driver and output checker state
  int           beat_queue [$];
  int           accepted = 0;
  bit           driver_valid = 1'b0;
  int           driver_record = 0;
  int           gate_beat = -1;
  bit           reset_go = 1'b0;
  bit           reset_apply = 1'b0;
  int           hold_beat = -1;
  int           hold_kind = HOLD_HEADER;
  int           hold_page = 0;
  bit           hold_open = 1'b0;
  longint       hold_due = -1;
  int           steady_first = -1;
  int           steady_last = -1;
  bit           port_empty = 1'b1;
  int           gap_percent = 0;
  longint       last_input_progress = 0;

  int           ready_mode = READY_HIGH;
  int           ready_percent = 100;
  int           ready_burst = 0;
  int           ready_page = 0;
  int           ready_burst_left = 0;
  bit           ready_next = 1'b1;
  int           ready_high_run = 0;

  bit           enable_shadow = 1'b0;
  bit           enable_known = 1'b1;
  bit           enable_done = 1'b0;

  bit           out_pending = 1'b0;
  logic [255:0] held_data = '0;
  logic [63:0]  held_user = '0;
  logic [31:0]  held_keep = '0;
  logic         held_last = 1'b0;

  int           page_number = 0;
  int           page_values = 0;
  int           page_left = 0;
  int           page_levels = 0;
  bit           page_tail_empty = 1'b0;
  int           page_segment = 0;
  int           page_beats = 0;
  int           record_pointer = 0;
  int           run_left = 0;
  int           run_offset = 0;
  int           run_rank = 0;
  logic [63:0]  run_value = '0;
  longint       last_output_progress = 0;

  longint       measure_first [0:3];
  longint       measure_last [0:3];
  longint       measure_values [0:3];

  initial begin
    for (int segment = 0; segment < 4; segment++) begin
      measure_first[segment] = -1;
      measure_last[segment] = 0;
      measure_values[segment] = 0;
    end
  end

  task automatic load_page(int number);
    logic [127:0] header;
    page_number = number;
    page_beats = 0;
    run_left = 0;
    if (number >= page_total) begin
      page_values = 0;
      page_left = 0;
      return;
    end
    header = script[page_start[number]];
    page_values = int'(header[115:99]);
    page_left = page_values;
    page_levels = int'(header[98:82]);
    page_tail_empty = header[81];
    page_segment = int'(header[79:72]);
    record_pointer = page_start[number] + 1;
  endtask

  task automatic next_value(output logic [63:0] value, output int offset, output int rank);
    logic [127:0] record;
    if (run_left == 0) begin
      record = script[record_pointer];
      record_pointer++;
      if (record[119:116] != 4'd1) begin
        fail("expected value record missing");
      end
      run_left = int'(record[115:100]);
      run_rank = int'(record[99:83]);
      run_offset = int'(record[79:64]);
      run_value = record[63:0];
    end
    value = run_value;
    offset = run_offset;
    rank = run_rank;
    run_left--;
    run_offset++;
    run_rank++;
    page_left--;
  endtask

  task automatic check_beat(logic [255:0] data, logic [63:0] user, logic [31:0] keep, logic last);
    int count;
    logic [63:0] value;
    int offset;
    int rank;
    int first_rank;
    if (page_number >= page_total) begin
      fail($sformatf("beat with no page expected: keep %h last %b", keep, last));
    end
    case (keep)
      32'h0000_0000: count = 0;
      32'h0000_00FF: count = 1;
      32'h0000_FFFF: count = 2;
      32'h00FF_FFFF: count = 3;
      32'hFFFF_FFFF: count = 4;
      default: begin
        count = 0;
        fail($sformatf("page %0d: m_axis_tkeep %h is not a run of whole values from bit 0", page_number, keep));
      end
    endcase
    if (count == 0) begin
      if (!last) begin
        fail($sformatf("page %0d: beat without values and without m_axis_tlast", page_number));
      end
      if (page_left != 0) begin
        fail($sformatf("page %0d: empty beat while %0d values remain", page_number, page_left));
      end
      if (page_beats != 0 && !page_tail_empty) begin
        fail($sformatf("page %0d: extra empty beat after the page's last level", page_number));
      end
    end
    if (count > page_left) begin
      fail($sformatf("page %0d: beat with %0d values, %0d expected", page_number, count, page_left));
    end
    first_rank = 0;
    rank = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < count) begin
        next_value(value, offset, rank);
        if (lane == 0) begin
          first_rank = rank;
        end
        if (data[64*lane +: 64] !== value || user[16*lane +: 16] !== offset[15:0]) begin
          fail($sformatf("page %0d lane %0d: value %h offset %0d, expected %h offset %0d",
                         page_number, lane, data[64*lane +: 64], user[16*lane +: 16], value, offset));
        end
      end else if (data[64*lane +: 64] !== '0 || user[16*lane +: 16] !== '0) begin
        fail($sformatf("page %0d lane %0d: data or offset of an absent value is not 0", page_number, lane));
      end
    end
    if (count >= 2 && ready_high_run >= LATENCY_SETTLE && rank - first_rank > LATENCY_RANKS) begin
      fail($sformatf("page %0d: values of ranks %0d and %0d share a beat; the first waited too long",
                     page_number, first_rank, rank));
    end
    page_beats++;
    if (page_segment != 0) begin
      if (measure_first[page_segment] < 0) begin
        measure_first[page_segment] = cycle;
      end
      measure_last[page_segment] = cycle;
      measure_values[page_segment] += count;
    end
    if (last) begin
      if (page_left != 0) begin
        fail($sformatf("page %0d: m_axis_tlast with %0d values still expected", page_number, page_left));
      end
      load_page(page_number + 1);
    end else if (page_left == 0 && !page_tail_empty) begin
      fail($sformatf("page %0d: last value of the page without m_axis_tlast", page_number));
    end
    last_output_progress = cycle;
  endtask

  // core clock: sample at the falling edge, drive after the rising edge
  bit           next_valid = 1'b0;
  logic [63:0]  next_data = '0;
  logic [7:0]   next_keep = '0;
  logic         next_last = 1'b0;
  logic [1:0]   next_user = '0;

  always @(negedge core_clk) begin
    bit transfer;
    logic [127:0] record;
    cycle++;
    if (cycle_limit != 0 && cycle > cycle_limit && !finished) begin
      fail("watchdog: the run took too many cycles");
    end

    // input port
    transfer = s_axis_tvalid && s_axis_tready;
    if (core_armed) begin
      if (!core_rst_n && s_axis_tready) begin
        fail("s_axis_tready high while the core is in reset");
      end
      if (enable_known && !enable_shadow && s_axis_tready) begin
        fail("s_axis_tready high while CTRL.ENABLE is 0");
      end
      if (core_rst_n && enable_done && port_empty && !s_axis_tready) begin
        fail("s_axis_tready low with CTRL.ENABLE set and the input buffer empty");
      end
      if (core_rst_n && steady_first >= 0 && accepted >= steady_first && accepted < steady_last
          && enable_done && !s_axis_tready) begin
        fail($sformatf("s_axis_tready low at input beat %0d, where no beat waits", accepted));
      end
    end

    // a waiting beat and the one after it fill the input buffer until the waiting beat is taken
    if (hold_beat >= 0 && core_rst_n) begin
      if (!hold_open && accepted >= hold_beat + 2 && s_axis_tready) begin
        if (transfer) begin
          fail($sformatf("input beat %0d accepted while beat %0d waits at the head", accepted, hold_beat));
        end
        fail($sformatf("s_axis_tready high while beat %0d waits and the input buffer is full", hold_beat));
      end
      if (hold_open && s_axis_tready) begin
        hold_beat = -1;
        hold_due = -1;
      end else if (hold_due >= 0 && cycle >= hold_due) begin
        fail($sformatf("s_axis_tready did not rise by cycle %0d after beat %0d could be taken", hold_due, hold_beat));
      end
    end
    if (transfer) begin
      accepted++;
      port_empty = 1'b0;
      driver_valid = 1'b0;
      last_input_progress = cycle;
    end
    if (!driver_valid && beat_queue.size() != 0) begin
      if (gate_beat >= 0 && accepted >= gate_beat) begin
        if (reset_go) begin
          driver_valid = 1'b1;
          driver_record = beat_queue.pop_front();
          reset_apply = 1'b1;
        end
      end else if (!chance(gap_percent)) begin
        driver_valid = 1'b1;
        driver_record = beat_queue.pop_front();
      end
    end
    next_valid = driver_valid;
    if (driver_valid) begin
      record = script[driver_record];
      next_data = record[63:0];
      next_keep = record[71:64];
      next_last = record[72];
      next_user = record[74:73];
    end else begin
      next_data = {random_next(), random_next()};
      next_keep = random_next() & 8'hFF;
      next_last = random_next() & 1;
      next_user = random_next() & 3;
    end

    // output port
    if (core_armed) begin
      if (!core_rst_n && m_axis_tvalid) begin
        fail("m_axis_tvalid high while the core is in reset");
      end
      if (!m_axis_tvalid) begin
        if (m_axis_tdata !== '0 || m_axis_tuser !== '0 || m_axis_tkeep !== '0 || m_axis_tlast !== 1'b0) begin
          fail("east data, offsets, keep or last not 0 while m_axis_tvalid is low");
        end
        if (out_pending) begin
          fail("east beat withdrawn before it was accepted");
        end
      end else begin
        if (out_pending && (m_axis_tdata !== held_data || m_axis_tuser !== held_user
                            || m_axis_tkeep !== held_keep || m_axis_tlast !== held_last)) begin
          fail("east beat changed before it was accepted");
        end
        if (m_axis_tready) begin
          out_pending = 1'b0;
          check_beat(m_axis_tdata, m_axis_tuser, m_axis_tkeep, m_axis_tlast);
        end else begin
          out_pending = 1'b1;
          held_data = m_axis_tdata;
          held_user = m_axis_tuser;
          held_keep = m_axis_tkeep;
          held_last = m_axis_tlast;
        end
      end
    end
    if (hold_beat >= 0 && hold_kind == HOLD_DICT && hold_open && hold_due < 0 && page_number > hold_page) begin
      hold_due = cycle + DICT_RELEASE;
    end
    if (m_axis_tready && core_rst_n) begin
      ready_high_run++;
    end else begin
      ready_high_run = 0;
    end

    // east ready for the next cycle
    if (ready_mode == READY_HOLD_WHEN_OPEN && page_number == ready_page && page_beats != 0) begin
      ready_mode = READY_LOW;
    end
    case (ready_mode)
      READY_HIGH: ready_next = 1'b1;
      READY_LOW: ready_next = 1'b0;
      READY_BURSTS: begin
        if (ready_burst_left != 0) begin
          ready_burst_left--;
          ready_next = 1'b0;
        end else if (random_next() % 256 == 0) begin
          ready_burst_left = 1 + int'(random_next() % ready_burst);
          ready_next = 1'b0;
        end else begin
          ready_next = chance(ready_percent);
        end
      end
      default: ready_next = chance(ready_percent);
    endcase
  end

  always @(posedge core_clk) begin
    #(CORE_DRIVE);
    s_axis_tvalid = next_valid;
    s_axis_tdata = next_data;
    s_axis_tkeep = next_keep;
    s_axis_tlast = next_last;
    s_axis_tuser = next_user;
    m_axis_tready = ready_next;
    if (reset_apply) begin
      reset_apply = 1'b0;
      reset_go = 1'b0;
      gate_beat = -1;
      core_rst_n = 1'b0;
    end
  end

  // s_axis_tready comes from registers, so other input changes between two edges must not move it. Inputs move
  // only while s_axis_tvalid is low, and tvalid is back low before the next edge.
  always @(negedge core_clk) begin
    logic ready_before;
    #(PROBE_STEP);
    if (core_armed && core_rst_n && !s_axis_tvalid) begin
      ready_before = s_axis_tready;
      s_axis_tuser = ~s_axis_tuser;
      s_axis_tlast = ~s_axis_tlast;
      s_axis_tkeep = ~s_axis_tkeep;
      s_axis_tdata = ~s_axis_tdata;
      #(PROBE_STEP);
      if (core_rst_n && s_axis_tready !== ready_before) begin
        fail("s_axis_tready moved when s_axis_tuser, tlast, tkeep and tdata changed between clock edges");
      end
      s_axis_tvalid = 1'b1;
      #(PROBE_STEP);
      if (core_rst_n && s_axis_tready !== ready_before) begin
        fail("s_axis_tready moved when s_axis_tvalid rose between clock edges");
      end
      s_axis_tvalid = 1'b0;
    end
  end

  // APB monitor
  int           irq_enable_shadow = 0;
  bit           irq_known = 1'b1;
  int           irq_quiet = 0;

  always @(negedge apb_clk) begin
    irq_quiet++;
    if (apb_armed) begin
      if (!apb_rst_n && (apb_pready || apb_pslverr || apb_irq || apb_prdata !== '0)) begin
        fail("APB outputs not low while the APB domain is in reset");
      end
      if (!apb_pready && (apb_prdata !== '0 || apb_pslverr)) begin
        fail("apb_prdata or apb_pslverr not 0 outside the apb_pready cycle");
      end
      if (irq_known && irq_enable_shadow == 0 && irq_quiet > 8 && apb_irq) begin
        fail("apb_irq high while IRQ_ENABLE is 0");
      end
    end
  end

  // core reset as seen by the bench
  task automatic core_reset_asserted(int resume);
    enable_shadow = 1'b0;
    enable_known = 1'b1;
    irq_enable_shadow = 0;
    irq_known = 1'b1;
    irq_quiet = 0;
    out_pending = 1'b0;
    enable_done = 1'b0;
    hold_beat = -1;
    hold_due = -1;
    steady_first = -1;
    port_empty = 1'b1;
    if (resume > page_number || page_beats != 0) begin
      load_page(resume > page_number ? resume : page_number);
    end
  endtask

  // APB master
  bit           apb_now = 1'b0;
  bit           apb_chain = 1'b0;
  real          apb_now_time = -1.0;
  real          apb_setup_time = 0.0;
  real          apb_done_time = 0.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit abandoned);
    int waited;
    abandoned = 1'b0;
    error = 1'b0;
    read_data = '0;
    if (!apb_now || $realtime != apb_now_time) begin
      @(posedge apb_clk);
      #(APB_DRIVE);
    end
    apb_now = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_setup_time = $realtime;
    if (write && address[11:2] == ADDRESS_CTRL[11:2]) begin
      enable_done = 1'b0;
      if (data[0]) begin
        enable_shadow = 1'b1;
      end
    end
    if (write && address[11:2] == ADDRESS_IRQ_ENABLE[11:2]) begin
      irq_known = 1'b0;
    end
    @(posedge apb_clk);
    #(APB_DRIVE);
    if (!apb_rst_n) begin
      abandoned = 1'b1;
    end else begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(negedge apb_clk);
        if (!apb_rst_n) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready) begin
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h never ended", address));
        end
      end
    end
    if (abandoned) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (write && address[11:2] == ADDRESS_CTRL[11:2]) begin
        enable_known = 1'b0;
      end
      return;
    end
    apb_done_time = $realtime;
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_penable = 1'b0;
    if (apb_chain) begin
      // back-to-back: the next setup phase follows at once
      apb_now = 1'b1;
      apb_now_time = $realtime;
    end else begin
      apb_psel = 1'b0;
      apb_pwrite = random_next() & 1;
      apb_paddr = random_next() & 12'hFFF;
      apb_pwdata = random_next();
    end
    apb_chain = 1'b0;
    if (write && address[11:2] == ADDRESS_CTRL[11:2]) begin
      if (error) begin
        enable_known = 1'b0;
      end else begin
        enable_known = 1'b1;
        enable_shadow = data[0];
        enable_done = data[0];
      end
    end
    if (write && address[11:2] == ADDRESS_IRQ_ENABLE[11:2] && !error) begin
      irq_enable_shadow = int'(data & 32'h7FF);
      irq_known = 1'b1;
      irq_quiet = 0;
    end
  endtask

  // script steps
  task automatic wait_core_cycles(longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_beats(int count);
    last_input_progress = cycle;
    while (accepted < count) begin
      @(negedge core_clk);
      if (cycle - last_input_progress > STALL_LIMIT) begin
        fail($sformatf("input stalled at beat %0d while waiting for beat %0d (east in page %0d, %0d values left)",
                       accepted, count, page_number, page_left));
      end
    end
  endtask

  task automatic wait_pages(int count);
    last_output_progress = cycle;
    while (page_number < count) begin
      @(negedge core_clk);
      if (cycle - last_output_progress > STALL_LIMIT) begin
        fail($sformatf("east port stalled in page %0d (beat %0d) while waiting for page %0d",
                       page_number, page_beats, count));
      end
    end
  endtask

  task automatic do_write(logic [127:0] record);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_transfer(1'b1, record[11:0], record[43:12], read_data, error, abandoned);
    if (record[45:44] == 2'd0 && error) begin
      fail($sformatf("write of %h to %h ended with apb_pslverr", record[43:12], record[11:0]));
    end
    if (record[45:44] == 2'd1 && !error) begin
      fail($sformatf("write of %h to %h ended without apb_pslverr", record[43:12], record[11:0]));
    end
  endtask

  task automatic do_read(logic [127:0] record);
    logic [31:0] read_data;
    logic [31:0] expect_data;
    logic [31:0] mask;
    bit error;
    bit abandoned;
    expect_data = record[43:12];
    mask = record[75:44];
    apb_transfer(1'b0, record[11:0], '0, read_data, error, abandoned);
    if (record[77:76] == 2'd0 && error) begin
      fail($sformatf("read of %h ended with apb_pslverr", record[11:0]));
    end
    if (record[77:76] == 2'd1 && !error) begin
      fail($sformatf("read of %h ended without apb_pslverr", record[11:0]));
    end
    if (error && read_data !== '0) begin
      fail($sformatf("read of %h ended with apb_pslverr and data %h", record[11:0], read_data));
    end
    if (!error && (read_data & mask) !== (expect_data & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", record[11:0], read_data, expect_data, mask));
    end
  endtask

  task automatic do_core_reset(logic [127:0] record);
    int length;
    int resume;
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    length = int'(record[31:0]);
    resume = int'(record[63:32]);
    if (record[64]) begin
      reset_go = 1'b1;
      wait (core_rst_n == 1'b0);
    end else begin
      @(posedge core_clk);
      #(CORE_DRIVE);
      core_rst_n = 1'b0;
    end
    core_reset_asserted(resume);
    repeat (length) @(posedge core_clk);
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
    if (record[67]) begin
      probe_status_after_core_reset();
    end else if (record[65] && record[66]) begin
      probe_filtered_after_core_reset();
    end else if (record[65]) begin
      apb_transfer(1'b0, 12'h000, '0, read_data, error, abandoned);
      if (error ? read_data !== '0 : read_data !== ID_VALUE) begin
        fail($sformatf("ID read in the first APB cycle after a core reset gave %h, pslverr %b", read_data, error));
      end
    end
  endtask

  task automatic apb_reset_pulse(int length);
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_rst_n = 1'b0;
    repeat (length) @(posedge apb_clk);
    #(APB_DRIVE);
    apb_rst_n = 1'b1;
  endtask

  task automatic do_apb_reset(logic [127:0] record);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_reset_pulse(int'(record[31:0]));
    if (record[32]) begin
      apb_now = 1'b1;
      apb_now_time = $realtime;
      apb_transfer(1'b0, record[44:33], '0, read_data, error, abandoned);
      if (error || read_data !== record[76:45]) begin
        fail($sformatf("read of %h in the first cycle after an APB reset gave %h, pslverr %b, expected %h",
                       record[44:33], read_data, error, record[76:45]));
      end
    end
  endtask

  task automatic do_apb_abandon(logic [127:0] record);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    fork
      apb_transfer(1'b0, record[11:0], '0, read_data, error, abandoned);
      begin
        @(posedge apb_clk);
        repeat (int'(record[19:12])) @(posedge apb_clk);
        #(APB_DRIVE);
        apb_rst_n = 1'b0;
        repeat (int'(record[35:20])) @(posedge apb_clk);
        #(APB_DRIVE);
        apb_rst_n = 1'b1;
      end
    join
    if (!abandoned) begin
      fail("APB access ended normally across an APB reset");
    end
  endtask

  task automatic do_apb_core_reset(logic [127:0] record);
    logic [11:0] address;
    bit write;
    logic [31:0] data;
    int delay;
    int length;
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    logic [31:0] first_data;
    bit first_error;
    real first_setup;
    real first_done;
    real reset_start;
    real reset_end;
    bit must_fail;
    bit must_pass;
    address = record[11:0];
    write = record[12];
    data = record[44:13];
    delay = int'(record[52:45]);
    length = int'(record[68:53]);
    @(posedge apb_clk);
    fork
      begin
        repeat (2) @(posedge apb_clk);
        #(APB_DRIVE);
        apb_now = 1'b1;
        apb_now_time = $realtime;
        // back-to-back: psel stays high from this access through the STATUS reads
        apb_chain = record[70];
        apb_transfer(write, address, data, first_data, first_error, abandoned);
        first_setup = apb_setup_time;
        first_done = apb_done_time;
        for (int tries = 0; tries < 8; tries++) begin
          apb_chain = 1'b1;
          apb_transfer(1'b0, 12'h008, '0, read_data, error, abandoned);
          if (read_data !== '0) begin
            fail($sformatf("STATUS read after a core reset gave %h, pslverr %b", read_data, error));
          end
          if (!error) begin
            break;
          end
        end
      end
      begin
        #(2.0 * APB_PERIOD + APB_DRIVE + (delay - 16) * APB_PERIOD / 8.0);
        core_rst_n = 1'b0;
        reset_start = $realtime;
        core_reset_asserted(page_number);
        repeat (length) @(posedge core_clk);
        #(CORE_DRIVE);
        core_rst_n = 1'b1;
        reset_end = $realtime;
      end
    join
    must_pass = reset_start > first_done;
    // the core reset reaches the APB side through synchronizers, so one that begins in the last three apb_clk
    // cycles and three core_clk cycles before the edge that ends the access may leave it without an error
    must_fail = reset_start <= first_done + APB_PERIOD / 2.0 - 3.0 * (APB_PERIOD + core_period) && reset_end >= first_setup;
    if (must_pass && first_error) begin
      fail($sformatf("access to %h ended with apb_pslverr before the core reset", address));
    end
    if (must_fail && !first_error) begin
      fail($sformatf("access to %h that overlapped a core reset ended without apb_pslverr", address));
    end
    if (!write && first_error && first_data !== '0) begin
      fail($sformatf("read of %h ended with apb_pslverr and data %h", address, first_data));
    end
    if (!write && !first_error && first_data !== data && !(record[69] && first_data === '0)) begin
      fail($sformatf("read of %h around a core reset gave %h", address, first_data));
    end
    if (error) begin
      fail("APB accesses still end with apb_pslverr long after a core reset");
    end
    apb_chain = write;
    apb_transfer(1'b0, 12'h000, '0, read_data, error, abandoned);
    if (error || read_data !== ID_VALUE) begin
      fail($sformatf("ID read after a core reset gave %h, pslverr %b", read_data, error));
    end
    if (write) begin
      apb_transfer(1'b0, address, '0, read_data, error, abandoned);
      if (error || (read_data !== '0 && read_data !== data)) begin
        fail($sformatf("after a write that met a core reset, %h reads %h", address, read_data));
      end
    end
  endtask

  // scan_mode = 1 bypasses the reset synchronizers, so the same reset and access must end sooner than in
  // functional use; scan_en stays 0 because the RTL has no chains
  task automatic scan_apb_release(int length, output real latency);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    real release_time;
    apb_reset_pulse(length);
    release_time = $realtime;
    apb_now = 1'b1;
    apb_now_time = $realtime;
    apb_transfer(1'b0, 12'h000, '0, read_data, error, abandoned);
    if (error || read_data !== ID_VALUE) begin
      fail($sformatf("ID read at the APB reset release gave %h, pslverr %b (scan_mode %b)", read_data, error, scan_mode));
    end
    latency = apb_done_time - release_time;
  endtask

  task automatic scan_core_hold(int length, output real latency);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    real reset_start;
    @(posedge apb_clk);
    #(APB_DRIVE);
    core_rst_n = 1'b0;
    reset_start = $realtime;
    core_reset_asserted(page_number);
    apb_now = 1'b1;
    apb_now_time = $realtime;
    apb_transfer(1'b0, 12'h000, '0, read_data, error, abandoned);
    if (!error || read_data !== '0) begin
      fail($sformatf("ID read while the core is in reset gave %h, pslverr %b (scan_mode %b)", read_data, error, scan_mode));
    end
    latency = apb_done_time - reset_start;
    while ($realtime - reset_start < length * core_period) begin
      @(posedge core_clk);
    end
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
    repeat (40) @(posedge apb_clk);
  endtask

  task automatic do_scan_reset(logic [127:0] record);
    real functional;
    real bypassed;
    scan_apb_release(int'(record[7:0]), functional);
    scan_mode = 1'b1;
    scan_apb_release(int'(record[7:0]), bypassed);
    scan_mode = 1'b0;
    if (bypassed >= functional) begin
      fail($sformatf("APB reset release: ID read took %0.1f ns in scan mode and %0.1f ns in functional use",
                     bypassed, functional));
    end
    scan_core_hold(int'(record[31:16]), functional);
    scan_mode = 1'b1;
    scan_core_hold(int'(record[31:16]), bypassed);
    scan_mode = 1'b0;
    if (bypassed >= functional) begin
      fail($sformatf("core reset: ID read ended with apb_pslverr after %0.1f ns in scan mode and %0.1f ns in functional use",
                     bypassed, functional));
    end
  endtask

  // VALUES_FILTERED
  task automatic probe_filtered_after_core_reset();
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    for (int tries = 0; tries < 8; tries++) begin
      apb_transfer(1'b0, ADDRESS_VALUES_FILTERED, '0, read_data, error, abandoned);
      if (read_data !== '0) begin
        fail($sformatf("VALUES_FILTERED read %0d after a core reset gave %h, pslverr %b", tries, read_data, error));
      end
      if (!error) begin
        return;
      end
    end
    fail("VALUES_FILTERED reads still end with apb_pslverr long after a core reset");
  endtask

  // STATUS back to back from the first APB cycle after a core reset: every bit reads 0, HEADER_WAITING included
  task automatic probe_status_after_core_reset();
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    error = 1'b1;
    for (int tries = 0; tries < 8 && error; tries++) begin
      apb_chain = 1'b1;
      apb_transfer(1'b0, ADDRESS_STATUS, '0, read_data, error, abandoned);
      if (read_data !== '0) begin
        fail($sformatf("STATUS read %0d after a core reset gave %h, pslverr %b", tries, read_data, error));
      end
    end
    if (error) begin
      fail("STATUS reads still end with apb_pslverr long after a core reset");
    end
    apb_transfer(1'b0, 12'h000, '0, read_data, error, abandoned);
    if (error || read_data !== ID_VALUE) begin
      fail($sformatf("ID read after a core reset gave %h, pslverr %b", read_data, error));
    end
  endtask

  task automatic do_read_between(logic [127:0] record);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_transfer(1'b0, record[11:0], '0, read_data, error, abandoned);
    if (error || read_data < record[43:12] || read_data > record[75:44]) begin
      fail($sformatf("read of %h gave %0d, pslverr %b, expected %0d to %0d",
                     record[11:0], read_data, error, record[43:12], record[75:44]));
    end
  endtask

  task automatic do_wait_event(logic [127:0] record);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    int tries;
    tries = 0;
    read_data = '0;
    while ((read_data & 32'(record[10:0])) == '0) begin
      if (tries == int'(record[31:16])) begin
        fail($sformatf("EVENTS bits %h not set after %0d reads", record[10:0], tries));
      end
      apb_transfer(1'b0, ADDRESS_EVENTS, '0, read_data, error, abandoned);
      if (error) begin
        fail("EVENTS read ended with apb_pslverr");
      end
      tries++;
    end
  endtask

  task automatic run_script();
    logic [127:0] record;
    int pointer;
    bit done;
    pointer = 1;
    done = 1'b0;
    while (!done) begin
      record = script[pointer];
      case (record[127:120])
        OP_END: done = 1'b1;
        OP_BEAT: beat_queue.push_back(pointer);
        OP_WRITE: begin
          apb_chain = (script[pointer + 1][127:120] inside {OP_WRITE, OP_READ}) && chance(50);
          do_write(record);
        end
        OP_READ: begin
          apb_chain = (script[pointer + 1][127:120] inside {OP_WRITE, OP_READ}) && chance(50);
          do_read(record);
        end
        OP_WAIT_BEATS: wait_beats(int'(record[31:0]));
        OP_WAIT_PAGES: wait_pages(int'(record[31:0]));
        OP_WAIT_CYCLES: wait_core_cycles(longint'(record[31:0]));
        OP_TREADY: begin
          ready_mode = int'(record[3:0]);
          ready_percent = int'(record[11:4]);
          ready_burst = int'(record[31:16]);
          ready_page = int'(record[63:32]);
          ready_burst_left = 0;
        end
        OP_TVALID: gap_percent = int'(record[7:0]);
        OP_CORE_RESET: do_core_reset(record);
        OP_APB_RESET: do_apb_reset(record);
        OP_HOLD: begin
          case (int'(record[35:32]))
            HOLD_OPEN: hold_open = 1'b1;
            HOLD_OFF: hold_beat = -1;
            default: begin
              hold_beat = int'(record[31:0]);
              hold_kind = int'(record[35:32]);
              hold_page = int'(record[63:40]);
              hold_open = 1'b0;
              hold_due = -1;
            end
          endcase
        end
        OP_EXPECT_RISE: begin
          if (hold_beat >= 0) begin
            hold_due = cycle + longint'(record[31:0]);
          end
          while (hold_beat >= 0) begin
            @(negedge core_clk);
          end
        end
        OP_STEADY: begin
          steady_first = int'(record[31:0]);
          steady_last = int'(record[63:32]);
        end
        OP_EXPECT_IRQ: begin
          repeat (12) @(negedge apb_clk);
          if (apb_irq !== record[0]) begin
            fail($sformatf("apb_irq is %b, expected %b", apb_irq, record[0]));
          end
        end
        OP_GATE: gate_beat = record[32] ? -1 : int'(record[31:0]);
        OP_WAIT_OPEN: begin
          last_output_progress = cycle;
          while (!(page_number == int'(record[31:0]) && page_beats != 0)) begin
            @(negedge core_clk);
            if (page_number > int'(record[31:0]) || cycle - last_output_progress > STALL_LIMIT) begin
              fail($sformatf("page %0d never seen open on the east port (east in page %0d, %0d beats, input at beat %0d)",
                             record[31:0], page_number, page_beats, accepted));
            end
          end
        end
        OP_APB_CORE_RESET: do_apb_core_reset(record);
        OP_APB_ABANDON: do_apb_abandon(record);
        OP_SCAN_RESET: do_scan_reset(record);
        OP_STEP: current_step = int'(record[31:0]);
        OP_READ_BETWEEN: begin
          apb_chain = (script[pointer + 1][127:120] inside {OP_WRITE, OP_READ}) && chance(50);
          do_read_between(record);
        end
        OP_WAIT_EVENT: do_wait_event(record);
        default: fail($sformatf("unknown script record %h", record));
      endcase
      pointer++;
    end
  endtask

  task automatic print_figure(string name, int first, int last, output longint scaled);
    longint first_cycle;
    longint last_cycle;
    longint values;
    first_cycle = -1;
    scaled = -1;
    last_cycle = 0;
    values = 0;
    for (int segment = first; segment <= last; segment++) begin
      if (measure_first[segment] >= 0) begin
        if (first_cycle < 0 || measure_first[segment] < first_cycle) begin
          first_cycle = measure_first[segment];
        end
        if (measure_last[segment] > last_cycle) begin
          last_cycle = measure_last[segment];
        end
        values += measure_values[segment];
      end
    end
    if (first_cycle >= 0) begin
      scaled = values * 1000000 / (last_cycle - first_cycle + 1);
      $display("FIGURE %s %0d.%06d", name, scaled / 1000000, scaled % 1000000);
    end
  endtask

  initial begin
    logic [127:0] head;
    int pages;
    longint figure_all;
    longint figure_packed;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    if ($value$plusargs("cases=%s", cases_dir)) begin
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    core_low = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_high = core_period - core_low;
    apb_phase = 1.3 + (seed % 7) * 1.1;
    file_name = (test_name == "random") ? $sformatf("%s/random_%0d.hex", cases_dir, seed)
                                        : $sformatf("%s/%s.hex", cases_dir, test_name);
    for (int word = 0; word < MEMORY_WORDS; word++) begin
      script[word] = '0;
    end
    $readmemh(file_name, script);
    head = script[0];
    if (head[127:120] != 8'hFE) begin
      fail($sformatf("no script in %s", file_name));
    end
    expect_start = int'(head[31:0]);
    cycle_limit = longint'(head[63:32]);
    pages = 0;
    for (int word = expect_start; word < MEMORY_WORDS && script[word][119:116] != 4'd0; word++) begin
      if (script[word][119:116] == 4'd2) begin
        page_start[pages] = word;
        pages++;
      end
    end
    page_total = pages;
    load_page(0);

    // both resets from time 0; the core leaves reset first
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    core_armed = 1'b1;
    apb_armed = 1'b1;
    repeat (5) @(posedge core_clk);
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
    #(APB_DRIVE);
    apb_rst_n = 1'b1;
    apb_now = 1'b1;
    apb_now_time = $realtime;

    run_script();

    finished = 1'b1;
    if (beat_queue.size() != 0 || driver_valid) begin
      fail($sformatf("%0d input beats never accepted", beat_queue.size()));
    end
    if (page_number != page_total) begin
      fail($sformatf("%0d of %0d pages received", page_number, page_total));
    end
    print_figure("values_per_cycle", 1, 3, figure_all);
    print_figure("values_per_cycle_packed_levels", 1, 1, figure_packed);
    if ((figure_all >= 0 && figure_all < 4000000) || (figure_packed >= 0 && figure_packed < 4000000)) begin
      fail("fewer than four values a cycle over pages with runs of four or more");
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
