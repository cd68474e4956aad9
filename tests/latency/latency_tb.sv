`timescale 1ns/1ps

module latency_tb;

  localparam int RECORDS = 1 << 16;
  localparam int LANES = 4;
  localparam int WATCHDOG = 20000;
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

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_RATE = 8'h04;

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
  logic         m_axis_tready = 1'b1;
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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // clocks
  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = ~core_clk;
  end

  always begin
    #(APB_PERIOD / 2.0);
    apb_clk = ~apb_clk;
  end

  longint cycle = 0;
  longint last_progress = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    $display("error: cycle %0d: %s", cycle, message);
    $fatal(1, "%s", message);
  endtask

  // gather address register of each lane
  logic [LANES-1:0] g0_lane_valid;
  logic [LANES-1:0] g0_valid;
  logic [LANES-1:0] g0_page_end;
  logic [LANES-1:0] lane_stall;
  logic [15:0]      g0_offset [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_probe
    assign g0_lane_valid[n] = dut.u_lane[n].u_gather.g0_lane_valid;
    assign g0_valid[n] = dut.u_lane[n].u_gather.g0_valid;
    assign g0_page_end[n] = dut.u_lane[n].u_gather.g0_page_end;
    assign lane_stall[n] = dut.u_lane[n].u_gather.stall;
    assign g0_offset[n] = dut.u_lane[n].u_gather.g0_offset;
  end

  // load cycle by page and offset, pages counted in each lane
  longint           loaded [longint];
  int               g0_page [LANES];
  logic [LANES-1:0] stall_before = '1;
  int               east_page = 0;
  int               rate = -1;
  int               rate_values = 0;
  int               rate_pages = 0;
  int               rate_worst = -1;
  int               histogram [16];

  function automatic longint key(int page, logic [15:0] offset);
    return longint'(page) << 16 | longint'(offset);
  endfunction

  initial begin
    for (int n = 0; n < LANES; n++) begin
      g0_page[n] = 0;
    end
  end

  // a register holds a new value when the stall was low before the last edge
  always @(negedge core_clk) begin
    longint value_key;
    longint latency;
    if (core_rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        if (!stall_before[n] && g0_valid[n]) begin
          if (g0_lane_valid[n]) begin
            loaded[key(g0_page[n], g0_offset[n])] = cycle;
          end
          if (g0_page_end[n]) begin
            g0_page[n]++;
          end
        end
      end
      stall_before = lane_stall;

      if (m_axis_tvalid && m_axis_tready) begin
        for (int k = 0; k < 4; k++) begin
          if (m_axis_tkeep[8*k]) begin
            value_key = key(east_page, m_axis_tuser[16*k +: 16]);
            if (!loaded.exists(value_key)) begin
              fail($sformatf("page %0d offset %0d left the east port without a load into G0", east_page,
                             m_axis_tuser[16*k +: 16]));
            end
            latency = cycle - loaded[value_key];
            loaded.delete(value_key);
            rate_values++;
            histogram[latency > 15 ? 15 : latency]++;
            if (latency > rate_worst) begin
              rate_worst = int'(latency);
            end
          end
        end
        if (m_axis_tlast) begin
          east_page++;
          rate_pages++;
        end
        last_progress = cycle;
      end
    end
  end

  // stimulus
  logic [127:0] script [0:RECORDS-1];
  string        file_name;

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(posedge apb_clk);
    #(DRIVE);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #(DRIVE);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(negedge apb_clk);
      if (apb_pready) begin
        break;
      end
      if (wait_cycles > 200) begin
        fail($sformatf("APB write of %03h never completed", address));
      end
    end
    if (apb_pslverr) begin
      fail($sformatf("APB write of %03h ended with an error", address));
    end
    @(posedge apb_clk);
    #(DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic send_beat(logic [127:0] record);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = record[63:0];
    s_axis_tkeep = record[71:64];
    s_axis_tlast = record[72];
    s_axis_tuser = record[74:73];
    forever begin
      @(negedge core_clk);
      if (s_axis_tready) begin
        break;
      end
      if (cycle - last_progress > WATCHDOG) begin
        fail("input stalled");
      end
    end
    @(posedge core_clk);
    #(DRIVE);
    last_progress = cycle;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic report_rate();
    string text = "";
    if (rate < 0) begin
      return;
    end
    for (int latency = 0; latency < 16; latency++) begin
      if (histogram[latency] != 0) begin
        if (text.len() != 0) begin
          text = {text, ","};
        end
        text = {text, $sformatf("%0d:%0d", latency, histogram[latency])};
      end
    end
    $display("LATENCY rate=%0d values=%0d pages=%0d worst=%0d histogram=%s", rate, rate_values, rate_pages,
             rate_worst, text == "" ? "none" : text);
  endtask

  initial begin
    logic [127:0] record;
    bit           finished = 1'b0;
    if (!$value$plusargs("stimulus=%s", file_name)) begin
      fail("no +stimulus= file");
    end
    $readmemh(file_name, script);

    // resets
    repeat (4) @(posedge apb_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    @(posedge core_clk);
    #(DRIVE);

    for (int position = 0; position < RECORDS && !finished; position++) begin
      record = script[position];
      case (record[127:120])
        OP_END: begin
          report_rate();
          $display("LATENCY DONE");
          finished = 1'b1;
        end
        OP_BEAT: begin
          send_beat(record);
        end
        OP_WRITE: begin
          apb_write(record[11:0], record[43:12]);
          @(posedge core_clk);
          #(DRIVE);
        end
        OP_IDLE: begin
          while (cycle - last_progress < longint'(record[31:0])) begin
            @(posedge core_clk);
          end
          #(DRIVE);
        end
        OP_RATE: begin
          report_rate();
          rate = int'(record[7:0]);
          rate_values = 0;
          rate_pages = 0;
          rate_worst = -1;
          for (int latency = 0; latency < 16; latency++) begin
            histogram[latency] = 0;
          end
        end
        default: begin
          fail($sformatf("unknown record %032h at %0d", record, position));
        end
      endcase
    end
    if (!finished) begin
      fail("stimulus without an end record");
    end
    $finish;
  end

endmodule
