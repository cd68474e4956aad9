`timescale 1ns/1ps

module xprop_tb;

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
  localparam int RESET_CYCLES = 4;
  localparam int TIMEOUT = 2000;
  localparam int STATUS_READS = 4;

  // every input starts unknown
  logic         core_clk;
  logic         core_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata;
  logic [7:0]   s_axis_tkeep;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [63:0]  m_axis_tuser;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks start after a stretch of X
  initial begin
    #(1.0);
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.3);
    apb_clk = 1'b0;
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // control outputs must be known once both resets have acted
  bit     checking = 1'b0;
  int     unknown = 0;
  int     faults = 0;
  int     samples = 0;
  longint core_cycle = 0;

  task automatic look(string edge_name);
    logic [6:0] flags;
    if (!checking) begin
      return;
    end
    samples++;
    flags = {$isunknown(s_axis_tready), $isunknown(m_axis_tvalid), $isunknown(m_axis_tlast),
             $isunknown(m_axis_tkeep), $isunknown(apb_pready), $isunknown(apb_pslverr), $isunknown(apb_irq)};
    if (flags != '0) begin
      unknown++;
      if (unknown <= 20) begin
        $display("error: %.3f ns %s: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b m_axis_tkeep=%h %s=%b %s=%b %s=%b",
                 $realtime, edge_name, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep,
                 "apb_pready", apb_pready, "apb_pslverr", apb_pslverr, "apb_irq", apb_irq);
      end
    end
  endtask

  always @(negedge core_clk) begin
    core_cycle++;
    look("core_clk");
  end

  always @(negedge apb_clk) begin
    look("apb_clk");
  end

  // east side: every beat taken, last beats counted
  int pages_out = 0;
  int values_out = 0;

  always @(negedge core_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      values_out += $countones(m_axis_tkeep) / 8;
      if (m_axis_tlast === 1'b1) begin
        pages_out++;
      end
    end
  end

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge apb_clk);
    #(DRIVE);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(posedge apb_clk);
    #(DRIVE);
    apb_penable = 1'b1;
    for (int count = 0; ; count++) begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (count > 200) begin
        $display("error: APB access to %03h never completed", address);
        faults++;
        break;
      end
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      $display("error: APB access to %03h ended with pslverr=%b", address, apb_pslverr);
      faults++;
    end
    @(posedge apb_clk);
    #(DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic send_beat(logic [1:0] kind, logic last, logic [7:0] keep, logic [63:0] data);
    @(posedge core_clk);
    #(DRIVE);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = kind;
    s_axis_tlast = last;
    s_axis_tkeep = keep;
    s_axis_tdata = data;
    for (int count = 0; ; count++) begin
      @(negedge core_clk);
      if (s_axis_tready === 1'b1) begin
        break;
      end
      if (count > TIMEOUT) begin
        $display("error: beat never accepted");
        faults++;
        break;
      end
    end
    @(posedge core_clk);
    #(DRIVE);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'd0;
    s_axis_tlast = 'x;
    s_axis_tkeep = 'x;
    s_axis_tdata = 'x;
  endtask

  // STATUS after a reset: every bit known, HEADER_WAITING included, and the value that the reset leaves
  int status_reads = 0;

  task automatic check_status(string after, logic [31:0] expected);
    logic [31:0] status;
    logic [31:0] unknown_bits;
    apb_access(1'b0, 12'h008, 32'd0, status);
    status_reads++;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      unknown_bits[bit_index] = $isunknown(status[bit_index]);
    end
    if (unknown_bits != '0) begin
      $display("error: STATUS after %s reads %h, unknown bits %h", after, status, unknown_bits);
      faults++;
    end else if (status !== expected) begin
      $display("error: STATUS after %s reads %h, expected %h", after, status, expected);
      faults++;
    end
  endtask

  logic [31:0] identity;
  logic [31:0] filtered;

  initial begin
    bit skip_apb_reset;
    bit skip_core_reset;
    skip_apb_reset = $test$plusargs("skip_apb_reset");
    skip_core_reset = $test$plusargs("skip_core_reset");

    // resets and control inputs settle at 2 ns, data inputs stay unknown while not valid
    #(2.0);
    core_rst_n = skip_core_reset ? 1'b1 : 1'b0;
    apb_rst_n = skip_apb_reset ? 1'b1 : 1'b0;
    s_axis_tvalid = 1'b0;

    // s_axis_tready looks at the section kind of a waiting beat, so the kind is held known while idle
    s_axis_tuser = 2'd0;
    m_axis_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #(DRIVE);
    checking = 1'b1;
    repeat (2) @(posedge apb_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    check_status("both resets", 32'h0);

    // four dictionary entries, one bitmap word and a page of eight values
    apb_access(1'b0, 12'h000, 32'd0, identity);
    apb_write(12'h004, 32'h1);
    for (int entry = 0; entry < 4; entry++) begin
      send_beat(2'd1, entry == 3, 8'hFF, 64'h1111_0000_0000_0000 * (entry + 1));
    end
    repeat (20) @(posedge core_clk);
    apb_write(12'h100, 32'h0000_000A);
    apb_write(12'h004, 32'h5);
    send_beat(2'd0, 1'b1, 8'hFF, 64'd8);
    send_beat(2'd3, 1'b1, 8'h07, {40'd0, 8'h01, 8'h10, 8'h02});
    for (int count = 0; count < TIMEOUT && pages_out == 0; count++) begin
      @(posedge core_clk);
    end
    repeat (50) @(posedge apb_clk);

    // VALUES_FILTERED must be known once the page has left
    apb_access(1'b0, 12'h020, 32'd0, filtered);
    if ($isunknown(filtered)) begin
      faults++;
    end

    // a header waits for BITMAP_READY through an APB reset alone, then a core reset alone
    apb_write(12'h004, 32'h1);
    send_beat(2'd0, 1'b1, 8'hFF, 64'd8);
    repeat (20) @(posedge core_clk);
    check_status("a header reached the head", 32'h0004_0005);
    @(posedge apb_clk);
    #(DRIVE);
    apb_rst_n = skip_apb_reset ? 1'b1 : 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #(DRIVE);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    check_status("an APB reset alone", 32'h0004_0005);
    @(posedge core_clk);
    #(DRIVE);
    core_rst_n = skip_core_reset ? 1'b1 : 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    check_status("a core reset alone", 32'h0);

    $display("status reads=%0d", status_reads);
    $display("XPROP samples=%0d unknown=%0d faults=%0d identity=%h pages=%0d values=%0d", samples, unknown, faults,
             identity, pages_out, values_out);
    if (unknown == 0 && faults == 0 && identity === 32'h5051_4403 && pages_out == 1 && values_out == 8
        && status_reads == STATUS_READS) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
