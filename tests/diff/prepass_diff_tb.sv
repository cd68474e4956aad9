module prepass_diff_tb;

  logic clk = 1'b0;

  always #2 clk = !clk;

  longint unsigned cycles;
  longint unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 100000;
    end
  end

  // random numbers of the decoders' downstream model

  logic [63:0] state;

  function automatic logic [31:0] draw();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return 32'((state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function automatic int below(int bound);
    return int'(draw() % 32'(bound));
  endfunction

  function automatic bit chance(int share);
    return below(100000) < share;
  endfunction

  initial begin
    longint seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 64'(seed) * 64'hbf58476d1ce4e5b9 ^ 64'h2127599bf4325c37;
  end

  // the prepasses sit in the block's own front end: the input stage, the two page buffers and both decoders,
  // connected as in the block, with the current prepasses' outputs driving the rest

  logic core_rst_n;
  logic rst_n;
  logic port_enable;
  logic port_ready;
  logic scan_en;

  pqd_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .scan_mode(1'b0),
    .rst_n_out(rst_n),
    .port_enable(port_enable),
    .port_ready(port_ready)
  );

  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tuser;
  logic        cfg_enable;
  logic        cmd_resync;
  logic        cfg_bitmap_ready;
  logic        bitmap_ready_clear;
  logic        st_page_in_flight;
  logic        lanes_page_done;

  diff_source #(
    .SALT(64'h2)
  ) u_source (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tready(s_axis_tready),
    .bitmap_ready_clear(bitmap_ready_clear),
    .st_page_in_flight(st_page_in_flight),
    .core_rst_n(core_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .cfg_enable(cfg_enable),
    .cmd_resync(cmd_resync),
    .cfg_bitmap_ready(cfg_bitmap_ready),
    .lanes_page_done(lanes_page_done)
  );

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
  logic             level_malformed;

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
  logic             index_malformed;

  logic        present_valid;
  logic [16:0] present_total;
  logic        present_pop;
  logic        level_group_valid;
  logic        level_group_pop;
  logic        index_group_valid;
  logic        index_group_pop;

  pqd_in_stream u_in_stream (
    .clk                    (clk),
    .rst_n                  (rst_n),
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
    .st_resync_pending      (),
    .cfg_bitmap_ready       (cfg_bitmap_ready),
    .bitmap_ready_clear     (bitmap_ready_clear),
    .st_dict_valid          (),
    .st_dict_size           (),
    .st_page_in_flight      (st_page_in_flight),
    .st_header_waiting      (),
    .lanes_page_done        (lanes_page_done),
    .dict_wr_valid          (),
    .dict_wr_addr           (),
    .dict_wr_data           (),
    .ev_drop_header         (),
    .ev_drop_no_dict        (),
    .ev_dict_large          (),
    .ev_level_length        (),
    .ev_index_width         (),
    .ev_malformed           (),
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
    .clk           (clk),
    .read_enable   (level_read),
    .read_address  (level_read_address),
    .read_data     (level_read_data),
    .write_enable  (level_write),
    .write_address (level_write_address),
    .write_data    (level_write_data)
  );

  pqd_sram_1r1w_128x64 u_index_buf (
    .clk           (clk),
    .read_enable   (index_read),
    .read_address  (index_read_address),
    .read_data     (index_read_data),
    .write_enable  (index_write),
    .write_address (index_write_address),
    .write_data    (index_write_data)
  );

  // both parameter sets of the block
  prepass_pair #(
    .NAME  ("level"),
    .INDEX (1'b0),
    .WORDS (4),
    .DEPTH (16)
  ) u_level_pair (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cycle            (cycle),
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
    .ev_malformed     (level_malformed)
  );

  prepass_pair #(
    .NAME  ("index"),
    .INDEX (1'b1),
    .WORDS (8),
    .DEPTH (16)
  ) u_index_pair (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cycle            (cycle),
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
    .ev_malformed     (index_malformed)
  );

  pqd_level_decoder #(
    .WORDS (4),
    .DEPTH (8)
  ) u_level_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .group_present  (),
    .group_count    (),
    .group_end      (),
    .group_short    (),
    .group_pop      (level_group_pop)
  );

  pqd_index_decoder #(
    .WORDS (8),
    .DEPTH (8)
  ) u_index_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .group_index   (),
    .group_count   (),
    .group_end     (),
    .group_pop     (index_group_pop)
  );

  // the null alignment's pops at random rates, and scan enable high for stretches, which only opens the clock gates

  int phase_left = 0;
  int level_share;
  int index_share;
  int scan_share;

  initial begin
    level_group_pop = 1'b0;
    index_group_pop = 1'b0;
    scan_en = 1'b0;
  end

  always @(negedge clk) begin
    if (phase_left == 0) begin
      phase_left = 500 + below(20000);
      case (below(8))
        0, 1, 2: level_share = 100000;
        3, 4: level_share = 50000;
        5: level_share = 5000;
        default: level_share = below(3) == 0 ? 0 : 100000;
      endcase
      case (below(8))
        0, 1, 2: index_share = 100000;
        3, 4: index_share = 50000;
        5: index_share = 5000;
        default: index_share = below(3) == 0 ? 0 : 100000;
      endcase
      scan_share = chance(10000) ? 100000 : 0;
    end
    phase_left--;

    level_group_pop = level_group_valid && chance(level_share);
    index_group_pop = index_group_valid && chance(index_share);
    scan_en = chance(scan_share);
  end

  longint unsigned scan_cycles;

  always @(posedge clk) begin
    scan_cycles += 64'(scan_en);
    cycle <= cycle + 1;
    if (cycle + 1 == cycles) begin
      $display("reached: %0d pages, %0d stray sections, %0d resets, %0d cycles with scan enable high",
               u_source.pages, u_source.stray_sections, u_source.resets, scan_cycles);
      if (!(u_level_pair.report() & u_index_pair.report()) || u_source.resets == 0 || scan_cycles == 0) begin
        $display("DIFF FAIL prepass: the stimulus missed one of the counts above in %0d cycles", cycles);
        $fatal(1, "prepass stimulus incomplete");
      end
      $display("DIFF PASS prepass %0d cycles", cycles);
      $finish;
    end
  end

endmodule
