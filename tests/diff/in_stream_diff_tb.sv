module in_stream_diff_tb;

  logic clk = 1'b0;

  always #2 clk = !clk;

  longint unsigned cycles;
  longint unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end
  end

  // random numbers of the consumer model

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
    state = 64'(seed) * 64'hbf58476d1ce4e5b9 ^ 64'h94d049bb133111eb;
  end

  // resets as the block forms them

  logic core_rst_n;
  logic rst_n;
  logic port_enable;
  logic port_ready;

  pqd_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .scan_mode(1'b0),
    .rst_n_out(rst_n),
    .port_enable(port_enable),
    .port_ready(port_ready)
  );

  // inputs

  logic        s_axis_tvalid;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tuser;
  logic        cfg_enable;
  logic        cmd_resync;
  logic        cfg_bitmap_ready;
  logic        lanes_page_done;
  logic [7:0]  level_read_pointer;
  logic        level_record_pop;
  logic [7:0]  index_read_pointer;
  logic        index_record_pop;

  // outputs of the current unit, and of release 3.0's with the suffix _r30

  logic        s_axis_tready,          s_axis_tready_r30;
  logic        st_resync_pending,      st_resync_pending_r30;
  logic        bitmap_ready_clear,     bitmap_ready_clear_r30;
  logic        st_dict_valid,          st_dict_valid_r30;
  logic [9:0]  st_dict_size,           st_dict_size_r30;
  logic        st_page_in_flight,      st_page_in_flight_r30;
  logic        st_header_waiting,      st_header_waiting_r30;
  logic        dict_wr_valid,          dict_wr_valid_r30;
  logic [8:0]  dict_wr_addr,           dict_wr_addr_r30;
  logic [63:0] dict_wr_data,           dict_wr_data_r30;
  logic        ev_drop_header,         ev_drop_header_r30;
  logic        ev_drop_no_dict,        ev_drop_no_dict_r30;
  logic        ev_dict_large,          ev_dict_large_r30;
  logic        ev_level_length,        ev_level_length_r30;
  logic        ev_index_width,         ev_index_width_r30;
  logic        ev_malformed,           ev_malformed_r30;
  logic        level_write,            level_write_r30;
  logic [6:0]  level_write_address,    level_write_address_r30;
  logic [63:0] level_write_data,       level_write_data_r30;
  logic [7:0]  level_write_pointer,    level_write_pointer_r30;
  logic        level_record_valid,     level_record_valid_r30;
  logic        level_record_complete,  level_record_complete_r30;
  logic [7:0]  level_record_start,     level_record_start_r30;
  logic [10:0] level_record_end,       level_record_end_r30;
  logic [16:0] level_record_count,     level_record_count_r30;
  logic [1:0]  level_record_width,     level_record_width_r30;
  logic [1:0]  level_record_max_level, level_record_max_level_r30;
  logic        index_write,            index_write_r30;
  logic [6:0]  index_write_address,    index_write_address_r30;
  logic [63:0] index_write_data,       index_write_data_r30;
  logic [7:0]  index_write_pointer,    index_write_pointer_r30;
  logic        index_record_valid,     index_record_valid_r30;
  logic        index_record_complete,  index_record_complete_r30;
  logic [7:0]  index_record_start,     index_record_start_r30;
  logic [10:0] index_record_end,       index_record_end_r30;

  diff_source #(
    .SALT(64'h1)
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

  pqd_in_stream u_current (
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
    .ev_malformed           (ev_malformed),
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

  pqd_in_stream_r30 u_r30 (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .port_enable            (port_enable),
    .port_ready             (port_ready),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tready          (s_axis_tready_r30),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tkeep           (s_axis_tkeep),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tuser           (s_axis_tuser),
    .cfg_enable             (cfg_enable),
    .cmd_resync             (cmd_resync),
    .st_resync_pending      (st_resync_pending_r30),
    .cfg_bitmap_ready       (cfg_bitmap_ready),
    .bitmap_ready_clear     (bitmap_ready_clear_r30),
    .st_dict_valid          (st_dict_valid_r30),
    .st_dict_size           (st_dict_size_r30),
    .st_page_in_flight      (st_page_in_flight_r30),
    .st_header_waiting      (st_header_waiting_r30),
    .lanes_page_done        (lanes_page_done),
    .dict_wr_valid          (dict_wr_valid_r30),
    .dict_wr_addr           (dict_wr_addr_r30),
    .dict_wr_data           (dict_wr_data_r30),
    .ev_drop_header         (ev_drop_header_r30),
    .ev_drop_no_dict        (ev_drop_no_dict_r30),
    .ev_dict_large          (ev_dict_large_r30),
    .ev_level_length        (ev_level_length_r30),
    .ev_index_width         (ev_index_width_r30),
    .ev_malformed           (ev_malformed_r30),
    .level_write            (level_write_r30),
    .level_write_address    (level_write_address_r30),
    .level_write_data       (level_write_data_r30),
    .level_write_pointer    (level_write_pointer_r30),
    .level_read_pointer     (level_read_pointer),
    .level_record_valid     (level_record_valid_r30),
    .level_record_complete  (level_record_complete_r30),
    .level_record_start     (level_record_start_r30),
    .level_record_end       (level_record_end_r30),
    .level_record_count     (level_record_count_r30),
    .level_record_width     (level_record_width_r30),
    .level_record_max_level (level_record_max_level_r30),
    .level_record_pop       (level_record_pop),
    .index_write            (index_write_r30),
    .index_write_address    (index_write_address_r30),
    .index_write_data       (index_write_data_r30),
    .index_write_pointer    (index_write_pointer_r30),
    .index_read_pointer     (index_read_pointer),
    .index_record_valid     (index_record_valid_r30),
    .index_record_complete  (index_record_complete_r30),
    .index_record_start     (index_record_start_r30),
    .index_record_end       (index_record_end_r30),
    .index_record_pop       (index_record_pop)
  );

  // prepass model: the read pointers trail the write pointers by up to the whole buffer, each complete record is
  // popped after a random wait, and a reset clears the pointers as it clears the prepasses'

  int phase_left = 0;
  int read_share;
  int pop_share;

  initial begin
    level_read_pointer = '0;
    index_read_pointer = '0;
    level_record_pop = 1'b0;
    index_record_pop = 1'b0;
  end

  function automatic logic [7:0] advance(logic [7:0] read_pointer, logic [7:0] write_pointer);
    logic [7:0] distance;
    distance = write_pointer - read_pointer;
    if (distance > 8'd128 || !chance(read_share)) begin
      return read_pointer;
    end
    return read_pointer + 8'(below(int'(distance) + 1));
  endfunction

  always @(negedge clk) begin
    if (phase_left == 0) begin
      phase_left = 500 + below(20000);
      case (below(4))
        0: read_share = 100000;
        1: read_share = 30000;
        2: read_share = 3000;
        default: read_share = 0;
      endcase
      case (below(4))
        0: pop_share = 100000;
        1: pop_share = 30000;
        2: pop_share = 3000;
        default: pop_share = 0;
      endcase
    end
    phase_left--;

    if (!rst_n) begin
      level_read_pointer = '0;
      index_read_pointer = '0;
    end else begin
      level_read_pointer = advance(level_read_pointer, level_write_pointer);
      index_read_pointer = advance(index_read_pointer, index_write_pointer);
    end
    level_record_pop = level_record_valid && level_record_complete && chance(pop_share);
    index_record_pop = index_record_valid && index_record_complete && chance(pop_share);
  end

  // every output is compared at every edge; both copies start from all-zero storage, so the record queues' slots
  // that no page has written yet match too

  logic mismatch;

  `define DIFF_CHECK(port) \
    if (port !== port``_r30) begin \
      $display("DIFF FAIL in_stream cycle %0d: %s is %h, release 3.0 has %h", cycle, `"port`", port, port``_r30); \
      mismatch = 1'b1; \
    end

  // counts that show what the stimulus reached

  longint unsigned beats;
  longint unsigned records_full;
  longint unsigned buffer_full;
  longint unsigned level_pops;
  longint unsigned index_pops;
  longint unsigned pops_at_open;
  longint unsigned pops_at_close;
  longint unsigned dict_writes;
  longint unsigned header_waits;
  longint unsigned resync_cycles;
  longint unsigned drops;
  longint unsigned dict_large;
  longint unsigned level_lengths;
  longint unsigned index_widths;
  longint unsigned malformed;

  always @(posedge clk) begin
    mismatch = 1'b0;
    `DIFF_CHECK(s_axis_tready)
    `DIFF_CHECK(st_resync_pending)
    `DIFF_CHECK(bitmap_ready_clear)
    `DIFF_CHECK(st_dict_valid)
    `DIFF_CHECK(st_dict_size)
    `DIFF_CHECK(st_page_in_flight)
    `DIFF_CHECK(st_header_waiting)
    `DIFF_CHECK(dict_wr_valid)
    `DIFF_CHECK(dict_wr_addr)
    `DIFF_CHECK(dict_wr_data)
    `DIFF_CHECK(ev_drop_header)
    `DIFF_CHECK(ev_drop_no_dict)
    `DIFF_CHECK(ev_dict_large)
    `DIFF_CHECK(ev_level_length)
    `DIFF_CHECK(ev_index_width)
    `DIFF_CHECK(ev_malformed)
    `DIFF_CHECK(level_write)
    `DIFF_CHECK(level_write_address)
    `DIFF_CHECK(level_write_data)
    `DIFF_CHECK(level_write_pointer)
    `DIFF_CHECK(level_record_valid)
    `DIFF_CHECK(level_record_complete)
    `DIFF_CHECK(level_record_start)
    `DIFF_CHECK(level_record_end)
    `DIFF_CHECK(level_record_count)
    `DIFF_CHECK(level_record_width)
    `DIFF_CHECK(level_record_max_level)
    `DIFF_CHECK(index_write)
    `DIFF_CHECK(index_write_address)
    `DIFF_CHECK(index_write_data)
    `DIFF_CHECK(index_write_pointer)
    `DIFF_CHECK(index_record_valid)
    `DIFF_CHECK(index_record_complete)
    `DIFF_CHECK(index_record_start)
    `DIFF_CHECK(index_record_end)
    if (mismatch) begin
      $fatal(1, "in_stream differs from release 3.0 at cycle %0d", cycle);
    end

    beats += 64'(s_axis_tvalid && s_axis_tready);
    records_full += 64'(u_r30.records_full);
    buffer_full += 64'(8'(level_write_pointer - level_read_pointer) == 8'd128
                       || 8'(index_write_pointer - index_read_pointer) == 8'd128);
    level_pops += 64'(level_record_pop);
    index_pops += 64'(index_record_pop);
    // pops at the edge that opens a record or closes one, as release 3.0's copy sees them
    pops_at_open += 64'((level_record_pop || index_record_pop) && u_r30.skid_pop && u_r30.open_page);
    pops_at_close += 64'((u_r30.skid_pop || !u_r30.beat_valid)
                         && (level_record_pop && u_r30.level_open && (u_r30.close_level || u_r30.finish_level)
                             || index_record_pop && u_r30.index_open && (u_r30.close_index || u_r30.finish_index)));
    dict_writes += 64'(dict_wr_valid);
    header_waits += 64'(st_header_waiting);
    resync_cycles += 64'(st_resync_pending);
    drops += 64'(ev_drop_header || ev_drop_no_dict);
    dict_large += 64'(ev_dict_large);
    level_lengths += 64'(ev_level_length);
    index_widths += 64'(ev_index_width);
    malformed += 64'(ev_malformed);

    cycle++;
    if (cycle == cycles) begin
      $display("reached: %0d beats, %0d pages, %0d stray sections, %0d resets, %0d CTRL writes",
               beats, u_source.pages, u_source.stray_sections, u_source.resets, u_source.ctrl_writes);
      $display("reached: %0d level and %0d index record pops, %0d at a record's open and %0d at a close",
               level_pops, index_pops, pops_at_open, pops_at_close);
      $display("reached: %0d cycles with a record queue full, %0d with a page buffer full", records_full, buffer_full);
      $display("reached: %0d dictionary writes, %0d header waits, %0d resync cycles, %0d pages dropped",
               dict_writes, header_waits, resync_cycles, drops);
      $display("reached: %0d large dictionaries, %0d level lengths, %0d index widths, %0d malformed sections",
               dict_large, level_lengths, index_widths, malformed);
      if (beats == 0 || level_pops == 0 || index_pops == 0 || pops_at_open == 0 || pops_at_close == 0
          || records_full == 0 || buffer_full == 0 || dict_writes == 0 || header_waits == 0 || resync_cycles == 0
          || drops == 0 || dict_large == 0 || level_lengths == 0 || index_widths == 0 || malformed == 0
          || u_source.resets == 0) begin
        $display("DIFF FAIL in_stream: the stimulus missed one of the counts above in %0d cycles", cycle);
        $fatal(1, "in_stream stimulus incomplete");
      end
      $display("DIFF PASS in_stream %0d cycles", cycle);
      $finish;
    end
  end

endmodule
