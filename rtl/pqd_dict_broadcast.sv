module pqd_dict_broadcast #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                dict_wr_valid,
  input  logic [8:0]          dict_wr_addr,
  input  logic [63:0]         dict_wr_data,
  input  logic [9:0]          dict_size,
  input  logic                bm_wr_valid,
  input  logic [3:0]          bm_wr_word,
  input  logic [31:0]         bm_wr_data,

  output logic [LANES-1:0]    lane_dict_wr_valid,
  output logic [LANES*9-1:0]  lane_dict_wr_addr,
  output logic [LANES*64-1:0] lane_dict_wr_data,
  output logic [LANES*10-1:0] lane_dict_size,
  output logic [LANES-1:0]    lane_bm_wr_valid,
  output logic [LANES*4-1:0]  lane_bm_wr_word,
  output logic [LANES*32-1:0] lane_bm_wr_data
);

  // one slice per lane, west to east; lane n is fed by slice n
  logic [LANES-1:0] dict_valid;
  logic [8:0]       dict_addr [LANES];
  logic [63:0]      dict_data [LANES];
  logic [9:0]       size      [LANES];
  logic [LANES-1:0] bm_valid;
  logic [3:0]       bm_word   [LANES];
  logic [31:0]      bm_data   [LANES];

  logic [LANES-1:0] dict_valid_in;
  logic [8:0]       dict_addr_in [LANES];
  logic [63:0]      dict_data_in [LANES];
  logic [9:0]       size_in      [LANES];
  logic [LANES-1:0] bm_valid_in;
  logic [3:0]       bm_word_in   [LANES];
  logic [31:0]      bm_data_in   [LANES];

  logic [LANES-1:0] dict_clk;
  logic [LANES-1:0] bm_clk;

  for (genvar n = 0; n < LANES; n++) begin : g_slice
    if (n == 0) begin : g_head
      assign dict_valid_in[n] = dict_wr_valid;
      assign dict_addr_in[n] = dict_wr_addr;
      assign dict_data_in[n] = dict_wr_data;
      assign size_in[n] = dict_size;
      assign bm_valid_in[n] = bm_wr_valid;
      assign bm_word_in[n] = bm_wr_word;
      assign bm_data_in[n] = bm_wr_data;
    end else begin : g_chain
      assign dict_valid_in[n] = dict_valid[n-1];
      assign dict_addr_in[n] = dict_addr[n-1];
      assign dict_data_in[n] = dict_data[n-1];
      assign size_in[n] = size[n-1];
      assign bm_valid_in[n] = bm_valid[n-1];
      assign bm_word_in[n] = bm_word[n-1];
      assign bm_data_in[n] = bm_data[n-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dict_valid[n] <= 1'b0;
        bm_valid[n] <= 1'b0;
        size[n] <= '0;
      end else begin
        dict_valid[n] <= dict_valid_in[n];
        bm_valid[n] <= bm_valid_in[n];
        size[n] <= size_in[n];
      end
    end

    // payloads clocked only when a write passes
    pqd_clock_gate u_dict_gate (
      .clk(clk),
      .enable(dict_valid_in[n]),
      .test_enable(scan_en),
      .gated_clk(dict_clk[n])
    );

    logic [8:0]  dict_addr_slice;
    logic [63:0] dict_data_slice;
    logic [3:0]  bm_word_slice;
    logic [31:0] bm_data_slice;

    always_ff @(posedge dict_clk[n]) begin
      dict_addr_slice <= dict_addr_in[n];
      dict_data_slice <= dict_data_in[n];
    end

    assign dict_addr[n] = dict_addr_slice;
    assign dict_data[n] = dict_data_slice;

    pqd_clock_gate u_bm_gate (
      .clk(clk),
      .enable(bm_valid_in[n]),
      .test_enable(scan_en),
      .gated_clk(bm_clk[n])
    );

    always_ff @(posedge bm_clk[n]) begin
      bm_word_slice <= bm_word_in[n];
      bm_data_slice <= bm_data_in[n];
    end

    assign bm_word[n] = bm_word_slice;
    assign bm_data[n] = bm_data_slice;

    assign lane_dict_wr_valid[n] = dict_valid[n];
    assign lane_dict_wr_addr[n*9 +: 9] = dict_addr[n];
    assign lane_dict_wr_data[n*64 +: 64] = dict_data[n];
    assign lane_dict_size[n*10 +: 10] = size[n];
    assign lane_bm_wr_valid[n] = bm_valid[n];
    assign lane_bm_wr_word[n*4 +: 4] = bm_word[n];
    assign lane_bm_wr_data[n*32 +: 32] = bm_data[n];
  end

endmodule
