module pqd_out_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,

  input  logic         beat_push,
  input  logic [255:0] beat_value,
  input  logic [63:0]  beat_offset,
  input  logic [2:0]   beat_count,
  input  logic         beat_last,
  output logic [1:0]   occupancy,
  output logic [2:0]   values_accepted,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [63:0]  m_axis_tuser,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast
);

  localparam int BEAT_BITS = 256 + 64 + 3 + 1;

  logic [BEAT_BITS-1:0] beat;

  assign beat = {beat_last, beat_count, beat_offset, beat_value};

  // two-entry skid buffer; m_axis_tready reaches only this unit
  logic [BEAT_BITS-1:0] skid [2];
  logic [1:0]           skid_count;
  logic                 skid_read;
  logic                 skid_write;
  logic [1:0]           skid_clk;

  // G5 output register
  logic                 g5_valid;
  logic [BEAT_BITS-1:0] g5_beat;
  logic                 g5_clk;

  logic accept;
  logic g5_free;
  logic from_skid;
  logic from_input;
  logic push;

  assign accept = g5_valid && m_axis_tready;
  assign g5_free = !g5_valid || accept;
  assign from_skid = g5_free && skid_count != 2'd0;
  assign from_input = g5_free && skid_count == 2'd0 && beat_push;
  assign push = beat_push && !from_input;

  // an incoming beat is written to the free entry at once; the stall keeps
  // that entry free, so only the pointers depend on tready
  for (genvar e = 0; e < 2; e++) begin : g_skid
    pqd_clock_gate u_gate (
      .clk(clk),
      .enable(beat_push && skid_write == 1'(e)),
      .test_enable(scan_en),
      .gated_clk(skid_clk[e])
    );

    logic [BEAT_BITS-1:0] entry;

    always_ff @(posedge skid_clk[e]) begin
      entry <= beat;
    end

    assign skid[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(push) - 2'(from_skid);
      skid_read <= skid_read ^ from_skid;
      skid_write <= skid_write ^ push;
    end
  end

  pqd_clock_gate u_output_gate (
    .clk(clk),
    .enable(from_skid || from_input),
    .test_enable(scan_en),
    .gated_clk(g5_clk)
  );

  always_ff @(posedge g5_clk) begin
    g5_beat <= from_skid ? skid[skid_read] : beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g5_valid <= 1'b0;
      values_accepted <= '0;
    end else begin
      g5_valid <= from_skid || from_input || !g5_free;
      values_accepted <= accept ? g5_beat[BEAT_BITS-2 -: 3] : 3'd0;
    end
  end

  assign occupancy = 2'(g5_valid) + skid_count;

  // east port, all zero while no beat is shown
  logic                 show;
  logic [BEAT_BITS-1:0] shown;
  logic [2:0]           count;

  assign show = g5_valid && port_enable;
  assign shown = show ? g5_beat : '0;
  assign count = shown[BEAT_BITS-2 -: 3];

  assign m_axis_tvalid = show;
  assign m_axis_tdata = shown[255:0];
  assign m_axis_tuser = shown[319:256];
  assign m_axis_tlast = shown[BEAT_BITS-1];

  for (genvar k = 0; k < 4; k++) begin : g_keep
    assign m_axis_tkeep[k*8 +: 8] = {8{count > 3'(k)}};
  end

endmodule
