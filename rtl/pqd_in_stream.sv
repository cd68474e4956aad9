module pqd_in_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        port_ready,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,

  input  logic        cfg_enable,
  input  logic        cmd_resync,
  output logic        st_resync_pending,
  input  logic        cfg_bitmap_ready,
  output logic        bitmap_ready_clear,
  output logic        st_dict_valid,
  output logic [9:0]  st_dict_size,
  output logic        st_page_in_flight,
  output logic        st_header_waiting,
  input  logic        lanes_page_done,

  output logic        dict_wr_valid,
  output logic [8:0]  dict_wr_addr,
  output logic [63:0] dict_wr_data,

  output logic        ev_drop_header,
  output logic        ev_drop_no_dict,
  output logic        ev_dict_large,
  output logic        ev_level_length,
  output logic        ev_index_width,
  output logic        ev_malformed,

  output logic        level_write,
  output logic [6:0]  level_write_address,
  output logic [63:0] level_write_data,
  output logic [7:0]  level_write_pointer,
  input  logic [7:0]  level_read_pointer,

  output logic        level_record_valid,
  output logic        level_record_complete,
  output logic [7:0]  level_record_start,
  output logic [10:0] level_record_end,
  output logic [16:0] level_record_count,
  output logic [1:0]  level_record_width,
  output logic [1:0]  level_record_max_level,
  input  logic        level_record_pop,

  output logic        index_write,
  output logic [6:0]  index_write_address,
  output logic [63:0] index_write_data,
  output logic [7:0]  index_write_pointer,
  input  logic [7:0]  index_read_pointer,

  output logic        index_record_valid,
  output logic        index_record_complete,
  output logic [7:0]  index_record_start,
  output logic [10:0] index_record_end,
  input  logic        index_record_pop
);

  localparam logic [1:0] USER_HEADER = 2'd0;
  localparam logic [1:0] USER_DICT = 2'd1;
  localparam logic [1:0] USER_LEVEL = 2'd2;
  localparam logic [1:0] USER_INDEX = 2'd3;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [1:0]  user;
    logic        first;
    logic        discard;
    logic        good;
    logic        dict_write;
    logic [8:0]  dict_address;
    logic        waited;
  } beat_t;

  // west port

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [1:0]  user;
  } port_beat_t;

  port_beat_t  port_buffer [2];
  port_beat_t  head;
  logic        head_valid;
  logic [1:0]  port_count;
  logic        port_write;
  logic        port_read;
  logic        port_room;
  logic        port_push;

  // tready is kept off every input path, so a beat that has to wait is taken and waits at the head of the buffer.
  // The raw reset closes the port at once but reaches no register, and a beat taken while it falls is cleared by
  // the synchronized reset two cycles later.
  assign s_axis_tready = port_enable && cfg_enable && port_room;
  assign port_push = s_axis_tvalid && port_ready && cfg_enable && port_room;
  assign head = port_buffer[port_read];
  assign head_valid = port_count != 2'd0;

  logic        at_start;
  logic        resync;
  logic        discarding;
  logic [1:0]  skid_count;
  logic        skid_pop;
  logic [7:0]  pages_in_flight;
  logic        dict_valid;
  logic [9:0]  dict_size;
  logic [9:0]  dict_next;
  logic [9:0]  dict_beats;
  logic        port_open;
  logic        held_back;
  logic        accept;

  // a resync written in the same cycle as ENABLE already discards the first beat
  assign discarding = resync || cmd_resync;
  assign port_open = port_ready && cfg_enable && skid_count != 2'd2;
  assign held_back = !discarding && at_start
                     && ((head.user == USER_HEADER && !cfg_bitmap_ready)
                         || (head.user == USER_DICT && pages_in_flight != 8'd0));
  assign accept = head_valid && port_open && !held_back;

  logic [1:0] port_count_next;

  assign port_count_next = port_count + 2'(port_push) - 2'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_count <= '0;
      port_write <= 1'b0;
      port_read <= 1'b0;
      port_room <= 1'b1;
    end else begin
      port_count <= port_count_next;
      port_room <= port_count_next != 2'd2;
      if (port_push) begin
        port_write <= !port_write;
      end
      if (accept) begin
        port_read <= !port_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_push) begin
      port_buffer[port_write] <= {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser};
    end
  end

  // a header or dictionary at the head of the buffer ends the open page's missing sections, even while it waits,
  // and the beat carries the mark into the skid so that a resync that discards it still ends the page in order
  logic start_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_waiting <= 1'b0;
    end else begin
      start_waiting <= (start_waiting || (head_valid && at_start && !discarding
                                          && (head.user == USER_HEADER || head.user == USER_DICT)))
                       && !accept;
    end
  end

  assign st_resync_pending = resync;
  assign st_page_in_flight = pages_in_flight != 8'd0;
  assign st_dict_valid = dict_valid;
  assign st_dict_size = dict_size;

  // the head's kind field is not reset, so the bit needs the head's valid bit
  assign st_header_waiting = head_valid && held_back && head.user == USER_HEADER;

  // header check at acceptance

  logic        header_accept;
  logic        header_bad;
  logic        header_good;
  logic [16:0] field_count;
  logic [1:0]  field_width;
  logic [1:0]  field_max_level;
  logic [10:0] field_level_bytes;

  assign field_count = head.data[16:0];
  assign field_width = head.data[18:17];
  assign field_max_level = head.data[20:19];
  assign field_level_bytes = head.data[31:21];

  always_comb begin
    header_bad = field_count == 17'd0 || (field_count[16] && field_count[15:0] != 16'd0) || field_width == 2'd3;
    if (field_width != 2'd0) begin
      if (field_max_level == 2'd0 || (field_width == 2'd1 && field_max_level != 2'd1)) begin
        header_bad = 1'b1;
      end
      if (field_level_bytes > 11'd1024) begin
        header_bad = 1'b1;
      end
    end
  end

  assign header_accept = accept && at_start && !discarding && head.user == USER_HEADER;
  assign header_good = !header_bad && dict_valid;

  // dictionary count at acceptance

  logic dict_accept;
  logic dict_first;

  assign dict_accept = accept && !discarding && head.user == USER_DICT;
  assign dict_first = dict_accept && at_start;
  assign dict_next = dict_first ? 10'd0 : dict_beats;
  assign bitmap_ready_clear = dict_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_start <= 1'b1;
      resync <= 1'b0;
      pages_in_flight <= '0;
      dict_valid <= 1'b0;
      dict_size <= '0;
      dict_beats <= '0;
      ev_drop_header <= 1'b0;
      ev_drop_no_dict <= 1'b0;
      ev_dict_large <= 1'b0;
    end else begin
      ev_drop_header <= header_accept && header_bad;
      ev_drop_no_dict <= header_accept && !header_bad && !dict_valid;
      ev_dict_large <= dict_accept && head.last && dict_next == 10'd512;

      if (accept) begin
        at_start <= head.last;
      end

      // a new request during the beat that ends an earlier one arms again
      if (accept && head.last) begin
        resync <= resync && cmd_resync;
      end else if (cmd_resync) begin
        resync <= 1'b1;
      end

      pages_in_flight <= pages_in_flight + 8'(header_accept && header_good) - 8'(lanes_page_done);

      // beats past entry 511 are counted as one and discarded
      if (dict_accept) begin
        dict_beats <= dict_next == 10'd512 ? dict_next : dict_next + 10'd1;
        if (dict_first) begin
          dict_valid <= 1'b0;
          dict_size <= '0;
        end
        if (head.last && dict_next != 10'd512) begin
          dict_valid <= 1'b1;
          dict_size <= dict_next + 10'd1;
        end
      end
    end
  end

  // skid buffer

  beat_t beat_in;
  beat_t skid [2];
  logic  skid_read;
  logic  skid_write;

  always_comb begin
    beat_in.data = head.data;
    beat_in.keep = head.keep;
    beat_in.last = head.last;
    beat_in.user = head.user;
    beat_in.first = at_start;
    beat_in.discard = discarding;
    beat_in.good = header_good;
    beat_in.dict_write = dict_accept && dict_next != 10'd512;
    beat_in.dict_address = dict_next[8:0];
    beat_in.waited = start_waiting;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(accept) - 2'(skid_pop);
      if (accept) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      skid[skid_write] <= beat_in;
    end
  end

  // section handling

  typedef enum logic [1:0] {
    PAGE_NONE,
    PAGE_LEVEL,
    PAGE_INDEX
  } page_t;

  typedef enum logic [2:0] {
    SECTION_IGNORE,
    SECTION_DICT,
    SECTION_LEVEL,
    SECTION_INDEX
  } section_t;

  beat_t       beat;
  logic        beat_valid;
  page_t       page;
  logic        page_drop;
  section_t    section;
  logic [10:0] level_bytes;
  logic [11:0] level_position;
  logic        level_open;
  logic        index_open;
  logic [7:0]  level_pointer;
  logic [7:0]  index_pointer;
  logic        level_full;
  logic        index_full;

  assign beat = skid[skid_read];
  assign beat_valid = skid_count != 2'd0;
  assign level_full = 8'(level_pointer - level_read_pointer) == 8'd128;
  assign index_full = 8'(index_pointer - index_read_pointer) == 8'd128;
  assign level_write_pointer = level_pointer;
  assign index_write_pointer = index_pointer;

  // record queues

  logic [7:0]  level_start [4];
  logic [10:0] level_end [4];
  logic        level_done [4];
  logic [16:0] level_count [4];
  logic [1:0]  level_width [4];
  logic [1:0]  level_max [4];
  logic [2:0]  level_push_pointer;
  logic [2:0]  level_pop_pointer;
  logic [7:0]  index_start [4];
  logic [10:0] index_end [4];
  logic        index_done [4];
  logic [2:0]  index_push_pointer;
  logic [2:0]  index_pop_pointer;
  logic        level_records_full;
  logic        index_records_full;
  logic        records_full;

  assign records_full = level_records_full || index_records_full;

  // one beat a cycle

  logic [3:0]  beat_bytes;
  logic        stall;
  logic        close_level;
  logic        close_index;
  logic        open_page;
  logic        write_level;
  logic        write_index;
  logic        finish_level;
  logic        finish_index;
  logic [10:0] finish_level_end;
  logic [10:0] finish_index_end;
  logic        malformed;
  logic        level_length;
  logic        index_width;
  page_t       page_next;
  logic        page_drop_next;
  section_t    section_next;
  logic [11:0] level_position_next;
  logic [16:0] header_count;
  logic [1:0]  header_width;
  logic [1:0]  header_max_level;
  logic [10:0] header_level_bytes;

  assign header_count = beat.data[16:0];
  assign header_width = beat.data[18:17];
  assign header_max_level = beat.data[20:19];
  assign header_level_bytes = beat.data[31:21];

  always_comb begin
    logic [3:0]  level_allowed;
    logic [11:0] level_room;

    beat_bytes = 4'd8;
    if (beat.last) begin
      beat_bytes = 4'd0;
      for (int b = 0; b < 8; b++) begin
        if (beat.keep[b]) begin
          beat_bytes = 4'(b + 1);
        end
      end
    end

    close_level = 1'b0;
    close_index = 1'b0;
    open_page = 1'b0;
    write_level = 1'b0;
    write_index = 1'b0;
    finish_level = 1'b0;
    finish_index = 1'b0;
    finish_level_end = {level_pointer, 3'b000};
    finish_index_end = {index_pointer, 3'b000} + {7'd0, beat_bytes};
    malformed = 1'b0;
    level_length = 1'b0;
    index_width = 1'b0;
    page_next = page;
    page_drop_next = page_drop;
    section_next = section;
    level_position_next = level_position;
    level_allowed = 4'd0;
    level_room = '0;
    stall = 1'b0;

    if (!beat_valid) begin
      if (start_waiting && page != PAGE_NONE) begin
        close_level = page == PAGE_LEVEL && !page_drop;
        close_index = !page_drop;
        page_next = PAGE_NONE;
      end
    end else if (beat.discard) begin
      if (beat.first && beat.waited && page != PAGE_NONE) begin
        close_level = page == PAGE_LEVEL && !page_drop;
        close_index = !page_drop;
        page_next = PAGE_NONE;
      end
      // a resync cuts the open section where it stands
      if (!beat.first && section == SECTION_LEVEL && level_open) begin
        finish_level = 1'b1;
      end
      if (!beat.first && section == SECTION_INDEX && index_open) begin
        finish_index = 1'b1;
        finish_index_end = {index_pointer, 3'b000};
      end
      if (!beat.first) begin
        section_next = SECTION_IGNORE;
      end
    end else begin
      if (beat.first) begin
        case (beat.user)
          USER_HEADER: begin
            close_level = page == PAGE_LEVEL && !page_drop;
            close_index = page != PAGE_NONE && !page_drop;
            open_page = beat.good;
            stall = records_full;
            page_next = header_width == 2'd0 ? PAGE_INDEX : PAGE_LEVEL;
            page_drop_next = !beat.good;
            section_next = SECTION_IGNORE;
          end
          USER_DICT: begin
            close_level = page == PAGE_LEVEL && !page_drop;
            close_index = page != PAGE_NONE && !page_drop;
            page_next = PAGE_NONE;
            section_next = SECTION_DICT;
          end
          USER_LEVEL: begin
            if (page == PAGE_LEVEL) begin
              page_next = PAGE_INDEX;
              section_next = page_drop ? SECTION_IGNORE : SECTION_LEVEL;
            end else begin
              close_index = page == PAGE_INDEX && !page_drop;
              malformed = 1'b1;
              page_next = PAGE_NONE;
              section_next = SECTION_IGNORE;
            end
          end
          default: begin
            if (page != PAGE_NONE) begin
              close_level = page == PAGE_LEVEL && !page_drop;
              page_next = PAGE_NONE;
              section_next = page_drop ? SECTION_IGNORE : SECTION_INDEX;
            end else begin
              malformed = 1'b1;
              section_next = SECTION_IGNORE;
            end
          end
        endcase
        level_position_next = '0;
      end

      // data of the section
      if (section_next == SECTION_LEVEL) begin
        level_room = {1'b0, level_bytes} - (beat.first ? 12'd0 : level_position);
        level_allowed = level_room < {8'd0, beat_bytes} ? level_room[3:0] : beat_bytes;
        if (!level_open && !beat.first) begin
          level_allowed = 4'd0;
        end
        write_level = level_allowed != 4'd0;
        finish_level_end = {level_pointer, 3'b000} + {7'd0, level_allowed};
        level_position_next = (beat.first ? 12'd0 : level_position) + {8'd0, beat_bytes};
        if ((level_open || beat.first) && (beat.last || level_room <= {8'd0, beat_bytes})) begin
          finish_level = 1'b1;
        end
        if (beat.last) begin
          level_length = level_position_next != {1'b0, level_bytes};
          section_next = SECTION_IGNORE;
        end
        if (level_position_next > 12'd2047) begin
          level_position_next = 12'd2047;
        end
        stall = write_level && level_full;
      end

      if (section_next == SECTION_INDEX) begin
        write_index = beat_bytes != 4'd0;
        if (beat.first && (beat_bytes == 4'd0 || beat.data[7:0] == 8'd0 || beat.data[7:0] > 8'd9)) begin
          // width 0 needs no more bytes, and a width over 9 discards the rest
          finish_index = 1'b1;
          index_width = beat_bytes != 4'd0 && beat.data[7:0] > 8'd9;
          section_next = SECTION_IGNORE;
        end
        if (beat.last) begin
          finish_index = 1'b1;
          section_next = SECTION_IGNORE;
        end
        stall = write_index && index_full;
      end

      if (beat.last && section_next != SECTION_LEVEL && section_next != SECTION_INDEX) begin
        section_next = SECTION_IGNORE;
      end
    end
  end

  assign skid_pop = beat_valid && !stall;

  // dictionary writes

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dict_wr_valid <= 1'b0;
    end else begin
      dict_wr_valid <= skid_pop && beat.dict_write && !beat.discard;
    end
  end

  always_ff @(posedge clk) begin
    dict_wr_addr <= beat.dict_address;
    dict_wr_data <= beat.data;
  end

  // page buffer writes

  assign level_write = skid_pop && write_level;
  assign level_write_address = level_pointer[6:0];
  assign level_write_data = beat.data;
  assign index_write = skid_pop && write_index;
  assign index_write_address = index_pointer[6:0];
  assign index_write_data = beat.data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page <= PAGE_NONE;
      page_drop <= 1'b0;
      section <= SECTION_IGNORE;
      level_bytes <= '0;
      level_position <= '0;
      level_open <= 1'b0;
      index_open <= 1'b0;
      level_pointer <= '0;
      index_pointer <= '0;
      ev_level_length <= 1'b0;
      ev_index_width <= 1'b0;
      ev_malformed <= 1'b0;
    end else begin
      ev_level_length <= skid_pop && level_length;
      ev_index_width <= skid_pop && index_width;
      ev_malformed <= skid_pop && malformed;

      if (!beat_valid) begin
        page <= page_next;
      end
      if ((skid_pop || !beat_valid) && (close_level || finish_level)) begin
        level_open <= 1'b0;
      end
      if ((skid_pop || !beat_valid) && (close_index || finish_index)) begin
        index_open <= 1'b0;
      end
      if (skid_pop) begin
        page <= page_next;
        page_drop <= page_drop_next;
        section <= section_next;
        level_position <= level_position_next;
        if (write_level) begin
          level_pointer <= level_pointer + 8'd1;
        end
        if (write_index) begin
          index_pointer <= index_pointer + 8'd1;
        end
        if (open_page) begin
          level_bytes <= header_level_bytes;
          level_open <= header_width != 2'd0 && header_level_bytes != 11'd0;
          index_open <= 1'b1;
        end
      end
    end
  end

  // record updates: completion of the open record, then a new page

  logic        record_open;
  logic        level_close;
  logic        index_close;
  logic [1:0]  level_last;
  logic [1:0]  index_last;
  logic [7:0]  level_start_next [4];
  logic [10:0] level_end_next [4];
  logic        level_done_next [4];
  logic [16:0] level_count_next [4];
  logic [1:0]  level_width_next [4];
  logic [1:0]  level_max_next [4];
  logic [7:0]  index_start_next [4];
  logic [10:0] index_end_next [4];
  logic        index_done_next [4];

  assign record_open = skid_pop && open_page;
  assign level_close = (skid_pop || !beat_valid) && (close_level || finish_level) && level_open;
  assign index_close = (skid_pop || !beat_valid) && (close_index || finish_index) && index_open;
  assign level_last = 2'(level_push_pointer - 3'd1);
  assign index_last = 2'(index_push_pointer - 3'd1);

  always_comb begin
    level_start_next = level_start;
    level_end_next = level_end;
    level_done_next = level_done;
    level_count_next = level_count;
    level_width_next = level_width;
    level_max_next = level_max;
    index_start_next = index_start;
    index_end_next = index_end;
    index_done_next = index_done;

    if (level_close) begin
      level_done_next[level_last] = 1'b1;
      level_end_next[level_last] = close_level ? {level_pointer, 3'b000} : finish_level_end;
    end
    if (index_close) begin
      index_done_next[index_last] = 1'b1;
      index_end_next[index_last] = close_index ? {index_pointer, 3'b000} : finish_index_end;
    end
    if (record_open) begin
      level_start_next[level_push_pointer[1:0]] = level_pointer;
      level_end_next[level_push_pointer[1:0]] = {level_pointer, 3'b000};
      level_done_next[level_push_pointer[1:0]] = header_width == 2'd0 || header_level_bytes == 11'd0;
      level_count_next[level_push_pointer[1:0]] = header_count;
      level_width_next[level_push_pointer[1:0]] = header_width;
      level_max_next[level_push_pointer[1:0]] = header_max_level;
      index_start_next[index_push_pointer[1:0]] = index_pointer;
      index_end_next[index_push_pointer[1:0]] = {index_pointer, 3'b000};
      index_done_next[index_push_pointer[1:0]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    level_start <= level_start_next;
    level_end <= level_end_next;
    level_done <= level_done_next;
    level_count <= level_count_next;
    level_width <= level_width_next;
    level_max <= level_max_next;
    index_start <= index_start_next;
    index_end <= index_end_next;
    index_done <= index_done_next;
  end

  // record heads

  logic [2:0] level_push_next;
  logic [2:0] level_pop_hold;
  logic [2:0] level_pop_advance;
  logic [2:0] index_push_next;
  logic [2:0] index_pop_hold;
  logic [2:0] index_pop_advance;

  assign level_push_next = rst_n ? level_push_pointer + 3'(record_open) : 3'd0;
  assign level_pop_hold = rst_n ? level_pop_pointer : 3'd0;
  assign level_pop_advance = rst_n ? level_pop_pointer + 3'd1 : 3'd0;
  assign index_push_next = rst_n ? index_push_pointer + 3'(record_open) : 3'd0;
  assign index_pop_hold = rst_n ? index_pop_pointer : 3'd0;
  assign index_pop_advance = rst_n ? index_pop_pointer + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    level_push_pointer <= level_push_next;
    index_push_pointer <= index_push_next;
  end

  // the pops come late from the prepasses, so the reset is folded into both candidates and the kept wires leave a pop
  // one multiplexer before the registers
  (* keep *) logic [45:0] level_hold;
  (* keep *) logic [45:0] level_advance;
  (* keep *) logic [24:0] index_hold;
  (* keep *) logic [24:0] index_advance;

  assign level_hold = {level_pop_hold,
                       3'(level_push_next - level_pop_hold) == 3'd4,
                       level_push_next != level_pop_hold,
                       level_done_next[level_pop_hold[1:0]],
                       level_start_next[level_pop_hold[1:0]],
                       level_end_next[level_pop_hold[1:0]],
                       level_count_next[level_pop_hold[1:0]],
                       level_width_next[level_pop_hold[1:0]],
                       level_max_next[level_pop_hold[1:0]]};

  assign level_advance = {level_pop_advance,
                          3'(level_push_next - level_pop_advance) == 3'd4,
                          level_push_next != level_pop_advance,
                          level_done_next[level_pop_advance[1:0]],
                          level_start_next[level_pop_advance[1:0]],
                          level_end_next[level_pop_advance[1:0]],
                          level_count_next[level_pop_advance[1:0]],
                          level_width_next[level_pop_advance[1:0]],
                          level_max_next[level_pop_advance[1:0]]};

  assign index_hold = {index_pop_hold,
                       3'(index_push_next - index_pop_hold) == 3'd4,
                       index_push_next != index_pop_hold,
                       index_done_next[index_pop_hold[1:0]],
                       index_start_next[index_pop_hold[1:0]],
                       index_end_next[index_pop_hold[1:0]]};

  assign index_advance = {index_pop_advance,
                          3'(index_push_next - index_pop_advance) == 3'd4,
                          index_push_next != index_pop_advance,
                          index_done_next[index_pop_advance[1:0]],
                          index_start_next[index_pop_advance[1:0]],
                          index_end_next[index_pop_advance[1:0]]};

  always_ff @(posedge clk) begin
    {level_pop_pointer, level_records_full, level_record_valid, level_record_complete, level_record_start,
     level_record_end, level_record_count, level_record_width, level_record_max_level}
      <= level_record_pop ? level_advance : level_hold;
    {index_pop_pointer, index_records_full, index_record_valid, index_record_complete, index_record_start,
     index_record_end}
      <= index_record_pop ? index_advance : index_hold;
  end

endmodule
