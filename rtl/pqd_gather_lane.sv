module pqd_gather_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,

  input  logic        issue_valid,
  input  logic        issue_page_end,
  input  logic        issue_lane_valid,
  input  logic [8:0]  issue_index,
  input  logic [15:0] issue_offset,

  input  logic        dict_wr_valid,
  input  logic [8:0]  dict_wr_addr,
  input  logic [63:0] dict_wr_data,
  input  logic [9:0]  dict_size,
  input  logic        bm_wr_valid,
  input  logic [3:0]  bm_wr_word,
  input  logic [31:0] bm_wr_data,

  output logic        out_valid,
  output logic        out_page_end,
  output logic        out_keep,
  output logic [63:0] out_value,
  output logic [15:0] out_offset,
  output logic        index_range,
  output logic        filtered,
  output logic        page_done
);

  // filter bitmap, one clock gate per word
  logic [31:0] bitmap [16];
  logic [15:0] bitmap_clk;

  for (genvar w = 0; w < 16; w++) begin : g_bitmap
    pqd_clock_gate u_gate (
      .clk(clk),
      .enable(bm_wr_valid && bm_wr_word == 4'(w)),
      .test_enable(scan_en),
      .gated_clk(bitmap_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge bitmap_clk[w]) begin
      word <= bm_wr_data;
    end

    assign bitmap[w] = word;
  end

  // G0 gather address
  logic        g0_valid;
  logic        g0_page_end;
  logic        g0_lane_valid;
  logic [8:0]  g0_index;
  logic [15:0] g0_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g0_valid <= 1'b0;
      g0_page_end <= 1'b0;
      g0_lane_valid <= 1'b0;
    end else if (!stall) begin
      g0_valid <= issue_valid;
      g0_page_end <= issue_valid && issue_page_end;
      g0_lane_valid <= issue_valid && issue_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && issue_valid && issue_lane_valid) begin
      g0_index <= issue_index;
      g0_offset <= issue_offset;
    end
  end

  // dictionary macros; a held read keeps its word at the macro output
  logic        read_enable;
  logic        write_lo;
  logic        write_hi;
  logic [7:0]  macro_address;
  logic [63:0] read_lo;
  logic [63:0] read_hi;

  assign read_enable = g0_lane_valid && !stall;
  assign write_lo = dict_wr_valid && !dict_wr_addr[8];
  assign write_hi = dict_wr_valid && dict_wr_addr[8];
  assign macro_address = dict_wr_valid ? dict_wr_addr[7:0] : g0_index[7:0];

  pqd_sram_1rw_256x64 u_dict_lo (
    .clk(clk),
    .chip_enable(write_lo || (read_enable && !g0_index[8])),
    .write_enable(write_lo),
    .address(macro_address),
    .write_data(dict_wr_data),
    .read_data(read_lo)
  );

  pqd_sram_1rw_256x64 u_dict_hi (
    .clk(clk),
    .chip_enable(write_hi || (read_enable && g0_index[8])),
    .write_enable(write_hi),
    .address(macro_address),
    .write_data(dict_wr_data),
    .read_data(read_hi)
  );

  // G1 bitmap bit and range check beside the macro read
  logic        g1_valid;
  logic        g1_page_end;
  logic        g1_lane_valid;
  logic        g1_select_hi;
  logic        g1_keep;
  logic        g1_out_of_range;
  logic [15:0] g1_offset;
  logic        selected;
  logic        in_range;

  assign selected = bitmap[g0_index[8:5]][g0_index[4:0]];
  assign in_range = {1'b0, g0_index} < dict_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g1_page_end <= 1'b0;
      g1_lane_valid <= 1'b0;
    end else if (!stall) begin
      g1_valid <= g0_valid;
      g1_page_end <= g0_page_end;
      g1_lane_valid <= g0_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && g0_lane_valid) begin
      g1_select_hi <= g0_index[8];
      g1_keep <= selected && in_range;
      g1_out_of_range <= !in_range;
      g1_offset <= g0_offset;
    end
  end

  // G2 read register
  logic g2_clk;

  pqd_clock_gate u_read_gate (
    .clk(clk),
    .enable(!stall && g1_lane_valid),
    .test_enable(scan_en),
    .gated_clk(g2_clk)
  );

  always_ff @(posedge g2_clk) begin
    out_value <= g1_select_hi ? read_hi : read_lo;
    out_offset <= g1_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_page_end <= 1'b0;
      out_keep <= 1'b0;
    end else if (!stall) begin
      out_valid <= g1_valid;
      out_page_end <= g1_page_end;
      out_keep <= g1_lane_valid && g1_keep;
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_range <= 1'b0;
      filtered <= 1'b0;
      page_done <= 1'b0;
    end else begin
      index_range <= !stall && g1_lane_valid && g1_out_of_range;
      filtered <= !stall && g1_lane_valid && !g1_out_of_range && !g1_keep;
      page_done <= !stall && out_valid && out_page_end;
    end
  end

endmodule
