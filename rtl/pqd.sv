module pqd #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [63:0]  m_axis_tuser,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_rst_n_sync;
  logic port_enable;
  logic port_ready;
  logic apb_rst_sync_n;
  logic apb_port_enable;
  logic core_rst_apb_n;

  pqd_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n_sync),
    .port_enable(port_enable),
    .port_ready(port_ready)
  );

  pqd_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n_in(apb_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(apb_rst_sync_n),
    .port_enable(apb_port_enable),
    .port_ready()
  );

  pqd_reset_sync u_core_reset_apb_sync (
    .clk(apb_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_apb_n),
    .port_enable(),
    .port_ready()
  );

  // control and status
  logic        cfg_enable;
  logic        cmd_resync;
  logic        st_resync_pending;
  logic        cfg_bitmap_ready;
  logic        bitmap_ready_clear;
  logic        st_dict_valid;
  logic [9:0]  st_dict_size;
  logic        st_page_in_flight;
  logic        st_header_waiting;
  logic        lanes_page_done;

  // events
  logic        ev_drop_header;
  logic        ev_drop_no_dict;
  logic        ev_dict_large;
  logic        ev_level_length;
  logic        ev_index_width;
  logic        ev_levels_short;
  logic        ev_indices_short;

  // dictionary writes
  logic        dict_wr_valid;
  logic [8:0]  dict_wr_addr;
  logic [63:0] dict_wr_data;

  // issue to the lanes
  logic               stall;
  logic               issue_valid;
  logic               issue_page_end;
  logic [LANES-1:0]   issue_lane_valid;
  logic [LANES*9-1:0] issue_index;
  logic [LANES*16-1:0] issue_offset;

  // front end: input stream, page buffers, prepasses, decoders, null alignment

  logic        level_write;
  logic [6:0]  level_write_address;
  logic [63:0] level_write_data;
  logic [7:0]  level_write_pointer;
  logic [7:0]  level_read_pointer;
  logic        level_read;
  logic [6:0]  level_read_address;
  logic [63:0] level_read_data;
  logic        level_record_valid;
  logic        level_record_complete;
  logic [7:0]  level_record_start;
  logic [10:0] level_record_end;
  logic [16:0] level_record_count;
  logic [1:0]  level_record_width;
  logic [1:0]  level_record_max_level;
  logic        level_record_pop;

  logic        index_write;
  logic [6:0]  index_write_address;
  logic [63:0] index_write_data;
  logic [7:0]  index_write_pointer;
  logic [7:0]  index_read_pointer;
  logic        index_read;
  logic [6:0]  index_read_address;
  logic [63:0] index_read_data;
  logic        index_record_valid;
  logic        index_record_complete;
  logic [7:0]  index_record_start;
  logic [10:0] index_record_end;
  logic        index_record_pop;

  logic [3:0][63:0] level_words;
  logic [7:0]       level_word_tail;
  logic [7:0]       level_word_release;
  logic [1:0]       level_desc_valid;
  logic [1:0][1:0]  level_desc_kind;
  logic [1:0][16:0] level_desc_count;
  logic [1:0][8:0]  level_desc_value;
  logic [1:0][10:0] level_desc_offset;
  logic [1:0][3:0]  level_desc_width;
  logic [1:0][1:0]  level_desc_max_level;
  logic [1:0]       level_desc_short;
  logic [1:0]       level_desc_pop;

  logic [7:0][63:0] index_words;
  logic [7:0]       index_word_tail;
  logic [7:0]       index_word_release;
  logic [1:0]       index_desc_valid;
  logic [1:0][1:0]  index_desc_kind;
  logic [1:0][16:0] index_desc_count;
  logic [1:0][8:0]  index_desc_value;
  logic [1:0][10:0] index_desc_offset;
  logic [1:0][3:0]  index_desc_width;
  logic [1:0][1:0]  index_desc_max_level;
  logic [1:0]       index_desc_short;
  logic [1:0]       index_desc_pop;

  logic        present_valid;
  logic [16:0] present_total;
  logic        present_pop;

  logic        level_group_valid;
  logic [7:0]  level_group_present;
  logic [3:0]  level_group_count;
  logic        level_group_end;
  logic        level_group_short;
  logic        level_group_pop;
  logic        index_group_valid;
  logic [35:0] index_group_value;
  logic [2:0]  index_group_count;
  logic        index_group_end;
  logic        index_group_pop;

  logic        ev_in_stream_malformed;
  logic        ev_level_malformed;
  logic        ev_index_malformed;
  logic        ev_malformed;

  assign ev_malformed = ev_in_stream_malformed || ev_level_malformed || ev_index_malformed;

  pqd_in_stream u_in_stream (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n_sync),
    .port_enable            (port_enable),
    .port_ready             (port_ready),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tready          (s_axis_tready),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tkeep           (s_axis_tkeep),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tuser           (s_axis_tuser),
    .cfg_enable             (cfg_enable),
    .cmd_resync             (cmd_resync),
    .st_resync_pending      (st_resync_pending),
    .cfg_bitmap_ready       (cfg_bitmap_ready),
    .bitmap_ready_clear     (bitmap_ready_clear),
    .st_dict_valid          (st_dict_valid),
    .st_dict_size           (st_dict_size),
    .st_page_in_flight      (st_page_in_flight),
    .st_header_waiting      (st_header_waiting),
    .lanes_page_done        (lanes_page_done),
    .dict_wr_valid          (dict_wr_valid),
    .dict_wr_addr           (dict_wr_addr),
    .dict_wr_data           (dict_wr_data),
    .ev_drop_header         (ev_drop_header),
    .ev_drop_no_dict        (ev_drop_no_dict),
    .ev_dict_large          (ev_dict_large),
    .ev_level_length        (ev_level_length),
    .ev_index_width         (ev_index_width),
    .ev_malformed           (ev_in_stream_malformed),
    .level_write            (level_write),
    .level_write_address    (level_write_address),
    .level_write_data       (level_write_data),
    .level_write_pointer    (level_write_pointer),
    .level_read_pointer     (level_read_pointer),
    .level_record_valid     (level_record_valid),
    .level_record_complete  (level_record_complete),
    .level_record_start     (level_record_start),
    .level_record_end       (level_record_end),
    .level_record_count     (level_record_count),
    .level_record_width     (level_record_width),
    .level_record_max_level (level_record_max_level),
    .level_record_pop       (level_record_pop),
    .index_write            (index_write),
    .index_write_address    (index_write_address),
    .index_write_data       (index_write_data),
    .index_write_pointer    (index_write_pointer),
    .index_read_pointer     (index_read_pointer),
    .index_record_valid     (index_record_valid),
    .index_record_complete  (index_record_complete),
    .index_record_start     (index_record_start),
    .index_record_end       (index_record_end),
    .index_record_pop       (index_record_pop)
  );

  pqd_sram_1r1w_128x64 u_level_buf (
    .clk           (core_clk),
    .read_enable   (level_read),
    .read_address  (level_read_address),
    .read_data     (level_read_data),
    .write_enable  (level_write),
    .write_address (level_write_address),
    .write_data    (level_write_data)
  );

  pqd_sram_1r1w_128x64 u_index_buf (
    .clk           (core_clk),
    .read_enable   (index_read),
    .read_address  (index_read_address),
    .read_data     (index_read_data),
    .write_enable  (index_write),
    .write_address (index_write_address),
    .write_data    (index_write_data)
  );

  pqd_prepass #(
    .INDEX (1'b0),
    .WORDS (4),
    .DEPTH (16)
  ) u_level_prepass (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .record_valid     (level_record_valid),
    .record_complete  (level_record_complete),
    .record_start     (level_record_start),
    .record_end       (level_record_end),
    .record_count     (level_record_count),
    .record_width     (level_record_width),
    .record_max_level (level_record_max_level),
    .record_pop       (level_record_pop),
    .write_pointer    (level_write_pointer),
    .read_pointer     (level_read_pointer),
    .buffer_read      (level_read),
    .buffer_address   (level_read_address),
    .buffer_data      (level_read_data),
    .word_data        (level_words),
    .word_tail        (level_word_tail),
    .word_release     (level_word_release),
    .desc_valid       (level_desc_valid),
    .desc_kind        (level_desc_kind),
    .desc_count       (level_desc_count),
    .desc_value       (level_desc_value),
    .desc_offset      (level_desc_offset),
    .desc_width       (level_desc_width),
    .desc_max_level   (level_desc_max_level),
    .desc_short       (level_desc_short),
    .desc_pop         (level_desc_pop),
    .ev_malformed     (ev_level_malformed)
  );

  pqd_prepass #(
    .INDEX (1'b1),
    .WORDS (8),
    .DEPTH (16)
  ) u_index_prepass (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .record_valid     (index_record_valid),
    .record_complete  (index_record_complete),
    .record_start     (index_record_start),
    .record_end       (index_record_end),
    .record_count     (17'd0),
    .record_width     (2'd0),
    .record_max_level (2'd0),
    .record_pop       (index_record_pop),
    .write_pointer    (index_write_pointer),
    .read_pointer     (index_read_pointer),
    .buffer_read      (index_read),
    .buffer_address   (index_read_address),
    .buffer_data      (index_read_data),
    .word_data        (index_words),
    .word_tail        (index_word_tail),
    .word_release     (index_word_release),
    .desc_valid       (index_desc_valid),
    .desc_kind        (index_desc_kind),
    .desc_count       (index_desc_count),
    .desc_value       (index_desc_value),
    .desc_offset      (index_desc_offset),
    .desc_width       (index_desc_width),
    .desc_max_level   (index_desc_max_level),
    .desc_short       (index_desc_short),
    .desc_pop         (index_desc_pop),
    .ev_malformed     (ev_index_malformed)
  );

  pqd_level_decoder #(
    .WORDS (4),
    .DEPTH (8)
  ) u_level_decoder (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .desc_valid     (level_desc_valid),
    .desc_kind      (level_desc_kind),
    .desc_count     (level_desc_count),
    .desc_value     (level_desc_value),
    .desc_offset    (level_desc_offset),
    .desc_width     (level_desc_width),
    .desc_max_level (level_desc_max_level),
    .desc_short     (level_desc_short),
    .desc_pop       (level_desc_pop),
    .word_data      (level_words),
    .word_tail      (level_word_tail),
    .word_release   (level_word_release),
    .present_valid  (present_valid),
    .present_total  (present_total),
    .present_pop    (present_pop),
    .group_valid    (level_group_valid),
    .group_present  (level_group_present),
    .group_count    (level_group_count),
    .group_end      (level_group_end),
    .group_short    (level_group_short),
    .group_pop      (level_group_pop)
  );

  pqd_index_decoder #(
    .WORDS (8),
    .DEPTH (8)
  ) u_index_decoder (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .desc_valid    (index_desc_valid),
    .desc_kind     (index_desc_kind),
    .desc_count    (index_desc_count),
    .desc_value    (index_desc_value),
    .desc_offset   (index_desc_offset),
    .desc_width    (index_desc_width),
    .desc_pop      (index_desc_pop),
    .word_data     (index_words),
    .word_tail     (index_word_tail),
    .word_release  (index_word_release),
    .present_valid (present_valid),
    .present_total (present_total),
    .present_pop   (present_pop),
    .group_valid   (index_group_valid),
    .group_index   (index_group_value),
    .group_count   (index_group_count),
    .group_end     (index_group_end),
    .group_pop     (index_group_pop)
  );

  pqd_null_align #(
    .LANES (LANES)
  ) u_null_align (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .stall            (stall),
    .level_valid      (level_group_valid),
    .level_present    (level_group_present),
    .level_count      (level_group_count),
    .level_end        (level_group_end),
    .level_short      (level_group_short),
    .level_pop        (level_group_pop),
    .index_valid      (index_group_valid),
    .index_value      (index_group_value),
    .index_count      (index_group_count),
    .index_end        (index_group_end),
    .index_pop        (index_group_pop),
    .issue_valid      (issue_valid),
    .issue_page_end   (issue_page_end),
    .issue_lane_valid (issue_lane_valid),
    .issue_index      (issue_index),
    .issue_offset     (issue_offset),
    .ev_levels_short  (ev_levels_short),
    .ev_indices_short (ev_indices_short)
  );
  // end of front end

  // broadcast along the strip
  logic [LANES-1:0]    lane_dict_wr_valid;
  logic [LANES*9-1:0]  lane_dict_wr_addr;
  logic [LANES*64-1:0] lane_dict_wr_data;
  logic [LANES*10-1:0] lane_dict_size;
  logic [LANES-1:0]    lane_bm_wr_valid;
  logic [LANES*4-1:0]  lane_bm_wr_word;
  logic [LANES*32-1:0] lane_bm_wr_data;
  logic                bm_wr_valid;
  logic [3:0]          bm_wr_word;
  logic [31:0]         bm_wr_data;

  pqd_dict_broadcast #(
    .LANES(LANES)
  ) u_broadcast (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .dict_wr_valid(dict_wr_valid),
    .dict_wr_addr(dict_wr_addr),
    .dict_wr_data(dict_wr_data),
    .dict_size(st_dict_size),
    .bm_wr_valid(bm_wr_valid),
    .bm_wr_word(bm_wr_word),
    .bm_wr_data(bm_wr_data),
    .lane_dict_wr_valid(lane_dict_wr_valid),
    .lane_dict_wr_addr(lane_dict_wr_addr),
    .lane_dict_wr_data(lane_dict_wr_data),
    .lane_dict_size(lane_dict_size),
    .lane_bm_wr_valid(lane_bm_wr_valid),
    .lane_bm_wr_word(lane_bm_wr_word),
    .lane_bm_wr_data(lane_bm_wr_data)
  );

  // gather lanes
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_page_end;
  logic [LANES-1:0]    lane_keep;
  logic [LANES*64-1:0] lane_value;
  logic [LANES*16-1:0] lane_offset;
  logic [LANES-1:0]    lane_index_range;
  logic [LANES-1:0]    lane_filtered;
  logic [LANES-1:0]    lane_page_done;

  for (genvar n = 0; n < LANES; n++) begin : u_lane
    pqd_gather_lane u_gather (
      .clk(core_clk),
      .rst_n(core_rst_n_sync),
      .scan_en(scan_en),
      .stall(stall),
      .issue_valid(issue_valid),
      .issue_page_end(issue_page_end),
      .issue_lane_valid(issue_lane_valid[n]),
      .issue_index(issue_index[n*9 +: 9]),
      .issue_offset(issue_offset[n*16 +: 16]),
      .dict_wr_valid(lane_dict_wr_valid[n]),
      .dict_wr_addr(lane_dict_wr_addr[n*9 +: 9]),
      .dict_wr_data(lane_dict_wr_data[n*64 +: 64]),
      .dict_size(lane_dict_size[n*10 +: 10]),
      .bm_wr_valid(lane_bm_wr_valid[n]),
      .bm_wr_word(lane_bm_wr_word[n*4 +: 4]),
      .bm_wr_data(lane_bm_wr_data[n*32 +: 32]),
      .out_valid(lane_valid[n]),
      .out_page_end(lane_page_end[n]),
      .out_keep(lane_keep[n]),
      .out_value(lane_value[n*64 +: 64]),
      .out_offset(lane_offset[n*16 +: 16]),
      .index_range(lane_index_range[n]),
      .filtered(lane_filtered[n]),
      .page_done(lane_page_done[n])
    );
  end

  // every lane carries the same group flags; lane 0's are used
  assign lanes_page_done = lane_page_done[0];

  // compaction and east port
  logic [1:0]   occupancy;
  logic         beat_push;
  logic [255:0] beat_value;
  logic [63:0]  beat_offset;
  logic [2:0]   beat_count;
  logic         beat_last;
  logic [2:0]   values_accepted;

  pqd_compact #(
    .LANES(LANES)
  ) u_compact (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .lane_valid(lane_valid[0]),
    .lane_page_end(lane_page_end[0]),
    .lane_keep(lane_keep),
    .lane_value(lane_value),
    .lane_offset(lane_offset),
    .occupancy(occupancy),
    .stall(stall),
    .beat_push(beat_push),
    .beat_value(beat_value),
    .beat_offset(beat_offset),
    .beat_count(beat_count),
    .beat_last(beat_last)
  );

  pqd_out_stream u_out_stream (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .beat_push(beat_push),
    .beat_value(beat_value),
    .beat_offset(beat_offset),
    .beat_count(beat_count),
    .beat_last(beat_last),
    .occupancy(occupancy),
    .values_accepted(values_accepted),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast)
  );

  // registers and APB
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        reset_notice;
  logic        irq_level;

  pqd_core_regs #(
    .LANES(LANES)
  ) u_core_regs (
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
    .cfg_enable(cfg_enable),
    .cmd_resync(cmd_resync),
    .st_resync_pending(st_resync_pending),
    .cfg_bitmap_ready(cfg_bitmap_ready),
    .bitmap_ready_clear(bitmap_ready_clear),
    .st_dict_valid(st_dict_valid),
    .st_dict_size(st_dict_size),
    .st_page_in_flight(st_page_in_flight),
    .st_header_waiting(st_header_waiting),
    .bm_wr_valid(bm_wr_valid),
    .bm_wr_word(bm_wr_word),
    .bm_wr_data(bm_wr_data),
    // a page is done as its end group leaves the gather lanes, after every filtered and out-of-range value of
    // the page has been counted, and before its last beat can reach the east port
    .ev_page_done(lanes_page_done),
    .ev_drop_header(ev_drop_header),
    .ev_drop_no_dict(ev_drop_no_dict),
    .ev_levels_short(ev_levels_short),
    .ev_indices_short(ev_indices_short),
    .ev_index_width(ev_index_width),
    .ev_index_range(lane_index_range),
    .ev_dict_large(ev_dict_large),
    .ev_level_length(ev_level_length),
    .ev_malformed(ev_malformed),
    .values_accepted(values_accepted),
    .values_filtered_lanes(lane_filtered)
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
    .apb_irq(apb_irq),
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

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
