`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA = 96;
  localparam int MAX_BITS = 4096;
  localparam real PERIOD = 10.0;

  // functional inputs stay unknown through the shift
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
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
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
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

  // both clocks at the shift period, in phase
  always begin
    #(PERIOD / 2.0);
    core_clk = ~core_clk;
    apb_clk = ~apb_clk;
  end

  int length [CHAINS];
  int invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int early_known [CHAINS];
  logic pattern [CHAINS][MAX_BITS];

  initial begin
    int          cycles;
    int unsigned state;
    int          source;

    cycles = 0;
    state = 32'h2468_ace1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("error: no length or inversion for chain %0d", chain);
        $finish;
      end
      if (length[chain] + EXTRA > MAX_BITS) begin
        $display("error: chain %0d of %0d flops is longer than the harness takes", chain, length[chain]);
        $finish;
      end
      cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      early_known[chain] = 0;
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[7];
      end
    end

    // bit k enters before rising edge k + 1, and after edge k the output shows bit k + 1 - length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle + 1 - length[chain];
        if (source < 0) begin
          // a chain filled from an unknown start shows unknown bits until its first pattern bit arrives
          if (source == -1 && scan_out[chain] !== 1'bx) begin
            early_known[chain]++;
          end
        end else begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][source] ^ 1'(invert[chain]))) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("mismatch: chain %0d cycle %0d: scan_out %b, bit %0d was %b", chain, cycle,
                       scan_out[chain], source, pattern[chain][source]);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain=%0d length=%0d compared=%0d mismatches=%0d unknown=%0d early_known=%0d", chain,
               length[chain], compared[chain], mismatches[chain], unknown[chain], early_known[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
