module pqd_east (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         lane_valid,
  input  logic         lane_page_end,
  input  logic [3:0]   lane_keep,
  input  logic [255:0] lane_value,
  input  logic [63:0]  lane_offset,
  output logic         stall,
  output logic [2:0]   values_accepted,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [63:0]  m_axis_tuser,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast
);

  logic [1:0]   occupancy;
  logic         beat_push;
  logic [255:0] beat_value;
  logic [63:0]  beat_offset;
  logic [2:0]   beat_count;
  logic         beat_last;

  pqd_compact #(.LANES(4)) u_compact (
    .clk, .rst_n, .scan_en, .lane_valid, .lane_page_end, .lane_keep, .lane_value, .lane_offset,
    .occupancy, .stall, .beat_push, .beat_value, .beat_offset, .beat_count, .beat_last
  );

  pqd_out_stream u_out_stream (
    .clk, .rst_n, .scan_en, .port_enable, .beat_push, .beat_value, .beat_offset, .beat_count, .beat_last,
    .occupancy, .values_accepted, .m_axis_tvalid, .m_axis_tready, .m_axis_tdata, .m_axis_tuser,
    .m_axis_tkeep, .m_axis_tlast
  );

endmodule
