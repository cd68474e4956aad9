module pqd_prepass #(
  parameter bit INDEX = 1'b1,
  parameter int WORDS = 8,
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   record_valid,
  input  logic                   record_complete,
  input  logic [7:0]             record_start,
  input  logic [10:0]            record_end,
  input  logic [16:0]            record_count,
  input  logic [1:0]             record_width,
  input  logic [1:0]             record_max_level,
  output logic                   record_pop,

  input  logic [7:0]             write_pointer,
  output logic [7:0]             read_pointer,
  output logic                   buffer_read,
  output logic [6:0]             buffer_address,
  input  logic [63:0]            buffer_data,

  output logic [WORDS-1:0][63:0] word_data,
  output logic [7:0]             word_tail,
  input  logic [7:0]             word_release,

  output logic [1:0]             desc_valid,
  output logic [1:0][1:0]        desc_kind,
  output logic [1:0][16:0]       desc_count,
  output logic [1:0][8:0]        desc_value,
  output logic [1:0][10:0]       desc_offset,
  output logic [1:0][3:0]        desc_width,
  output logic [1:0][1:0]        desc_max_level,
  output logic [1:0]             desc_short,
  input  logic [1:0]             desc_pop,

  output logic                   ev_malformed
);

  localparam int WB = $clog2(WORDS);
  localparam int QB = $clog2(DEPTH);

  localparam logic [1:0] KIND_RLE = 2'd0;
  localparam logic [1:0] KIND_BITS = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUNS,
    BITS,
    SKIP
  } state_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [16:0] count;
    logic [8:0]  value;
    logic [10:0] offset;
    logic [3:0]  width;
    logic [1:0]  max_level;
    logic        short_section;
  } desc_t;

  typedef struct packed {
    logic        bad;
    logic        rle;
    logic [1:0]  length;
    logic [19:0] count;
    logic [8:0]  value;
    logic [2:0]  need;
  } header_t;

  // ring reader and word window

  logic [7:0]            fetch;
  logic [7:0]            tail;
  logic                  pending;
  logic [WORDS-1:0][63:0] slot;
  logic [7:0]            held;
  logic                  release_ahead;

  assign held = tail - word_release;
  assign release_ahead = held[7];
  assign buffer_read = !release_ahead && fetch != write_pointer && ({1'b0, held} + {8'd0, pending}) < 9'(WORDS);
  assign buffer_address = fetch[6:0];
  assign read_pointer = fetch;
  assign word_data = slot;
  assign word_tail = tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= '0;
      tail <= '0;
      pending <= 1'b0;
    end else begin
      pending <= buffer_read;
      if (buffer_read) begin
        fetch <= fetch + 8'd1;
      end
      if (pending) begin
        tail <= tail + 8'd1;
      end else if (release_ahead) begin
        tail <= word_release;
        fetch <= word_release;
      end
    end
  end

  // each word of the window is clocked only in the cycle that writes it, and keeps its write condition
  for (genvar w = 0; w < WORDS; w++) begin : g_slot
    logic slot_clk;

    pqd_clock_gate u_slot_gate (
      .clk(clk),
      .enable(pending && tail[WB-1:0] == WB'(w)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (pending && tail[WB-1:0] == WB'(w)) begin
        slot[w] <= buffer_data;
      end
    end
  end

  // parser state

  state_t      state;
  logic [10:0] position;
  logic [16:0] remaining;
  logic [3:0]  width;
  logic [1:0]  max_level;
  logic [19:0] groups_left;

  logic [7:0]       position_word;
  logic [2:0]       offset;
  logic [7:0]       words_ahead;
  logic [127:0]     window;
  logic [4:0]       present_end;
  logic [10:0]      limit;
  logic [10:0]      section_left;
  logic [7:0]       open_words;
  logic [7:0]       complete_words;
  logic [11:0]      open_end;
  logic [11:0]      complete_end;
  logic             section_in_window;
  logic [8:0]       value_mask;
  logic             wide_value;
  logic [7:0][6:0]  multiple;
  logic [2:0][7:0]  word_next;

  assign position_word = position[10:3];
  assign offset = position[2:0];
  assign words_ahead = tail - position_word;
  assign window = {slot[WB'(position_word + 8'd1)], slot[position_word[WB-1:0]]};
  assign limit = record_complete ? record_end : {write_pointer, 3'b000};
  assign section_left = limit - position;
  assign wide_value = INDEX && width == 4'd9;
  assign value_mask = 9'((10'd1 << width) - 10'd1);

  // section end from the start of the position's word, as section_left plus offset in 12 bits; the carry is
  // set when the position lies past the limit within the limit's own word
  assign open_words = write_pointer - position_word;
  assign complete_words = record_end[10:3] - position_word;
  assign open_end = {open_words == 8'd0 && offset != 3'd0, open_words, 3'b000};
  assign complete_end = {complete_words == 8'd0 && record_end[2:0] < offset, complete_words, record_end[2:0]};
  assign section_in_window = record_complete && complete_end <= {7'd0, present_end};

  always_comb begin
    if (words_ahead[7] || words_ahead == 8'd0) begin
      present_end = 5'd0;
    end else if (words_ahead == 8'd1) begin
      present_end = 5'd8;
    end else begin
      present_end = 5'd16;
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      multiple[g] = 7'(width * (g + 1));
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      word_next[k] = position_word + 8'(k);
    end
  end

  // end points within the window, as flags per byte, selected late by record_complete
  logic [17:0] end_fits;
  logic [17:0] end_at_limit;

  always_comb begin
    logic [17:0] open_fits;
    logic [17:0] complete_fits;
    logic [17:0] open_at_limit;
    logic [17:0] complete_at_limit;
    for (int j = 0; j < 18; j++) begin
      open_fits[j] = 12'(j) <= open_end && 5'(j) <= present_end;
      complete_fits[j] = 12'(j) <= complete_end && 5'(j) <= present_end;
      open_at_limit[j] = open_end == 12'(j);
      complete_at_limit[j] = complete_end == 12'(j);
    end
    end_fits = record_complete ? complete_fits : open_fits;
    end_at_limit = record_complete ? complete_at_limit : open_at_limit;
  end

  // room for bit-packed groups after a header of each length; the flags hold only for a header that fits the
  // section, and are read only where first_fits says so
  logic [3:0][8:0] room;
  logic [3:0][8:0] room_at_limit;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      room[l][0] = 1'b1;
      room_at_limit[l][0] = section_left == 11'(l);
      for (int g = 1; g <= 8; g++) begin
        room[l][g] = 11'(multiple[g-1]) + 11'(l) <= section_left;
        room_at_limit[l][g] = 11'(multiple[g-1]) + 11'(l) == section_left;
      end
    end
  end

  // level count left after each chunk size
  logic [8:0]       chunk_covers;
  logic [8:0][16:0] chunk_left;

  always_comb begin
    for (int g = 0; g <= 8; g++) begin
      chunk_covers[g] = remaining <= 17'(8 * g);
      chunk_left[g] = {remaining[16:3] - 14'(g), remaining[2:0]};
    end
  end

  // run headers at every byte position of the window

  function automatic header_t decode(input logic [39:0] bytes, input logic wide);
    header_t header;
    logic [7:0] value_low;
    logic [7:0] value_high;
    header.bad = bytes[7] && bytes[15] && bytes[23];
    if (!bytes[7]) begin
      header.length = 2'd1;
      header.count = {14'd0, bytes[6:1]};
      header.rle = !bytes[0];
      value_low = bytes[15:8];
      value_high = bytes[23:16];
    end else if (!bytes[15]) begin
      header.length = 2'd2;
      header.count = {7'd0, bytes[14:8], bytes[6:1]};
      header.rle = !bytes[0];
      value_low = bytes[23:16];
      value_high = bytes[31:24];
    end else begin
      header.length = 2'd3;
      header.count = {bytes[22:16], bytes[14:8], bytes[6:1]};
      header.rle = !bytes[0];
      value_low = bytes[31:24];
      value_high = bytes[39:32];
    end
    header.value = {value_high[0], value_low};
    if (header.rle) begin
      header.need = {1'b0, header.length} + (wide ? 3'd2 : 3'd1);
    end else begin
      header.need = {1'b0, header.length};
    end
    return header;
  endfunction

  logic [167:0] window_padded;
  header_t      headers [16];

  assign window_padded = {40'd0, window};

  // a header and its value take at most five bytes, so no header is read past position 12
  always_comb begin
    headers = '{default: '0};
    for (int p = 0; p < 13; p++) begin
      headers[p] = decode(window_padded[p*8 +: 40], wide_value);
    end
  end

  // header pair at every start offset, selected once by the offset
  header_t [7:0]       first_at;
  header_t [7:0]       second_at;
  logic    [7:0][4:0]  first_end_at;
  logic    [7:0][4:0]  second_end_at;
  logic    [7:0]       first_fits_at;
  logic    [7:0]       second_fits_at;
  logic    [7:0]       first_at_limit_at;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      first_at[p] = headers[p];
      first_end_at[p] = 5'(p) + {2'd0, headers[p].need};
      second_at[p] = headers[first_end_at[p][3:0]];
      second_end_at[p] = first_end_at[p] + {2'd0, second_at[p].need};
      first_fits_at[p] = end_fits[first_end_at[p]];
      second_fits_at[p] = end_fits[second_end_at[p]];
      first_at_limit_at[p] = end_at_limit[first_end_at[p]];
    end
  end

  // the largest chunk as a one-hot choice of 0 to 8 groups; room grows with the group count
  function automatic logic [8:0] chunk_choice(input logic [8:0] fits, input logic [19:0] groups);
    logic [9:0] reach;
    logic [8:0] choice;
    reach[0] = 1'b1;
    reach[9] = 1'b0;
    for (int g = 1; g <= 8; g++) begin
      reach[g] = fits[g] && groups >= 20'(g);
    end
    for (int g = 0; g <= 8; g++) begin
      choice[g] = reach[g] && !reach[g+1];
    end
    return choice;
  endfunction

  function automatic logic [19:0] take_groups(input logic [19:0] groups, input logic [3:0] chunk);
    logic [4:0] low;
    low = {1'b0, groups[3:0]} - {1'b0, chunk};
    return {low[4] ? groups[19:4] - 16'd1 : groups[19:4], low[3:0]};
  endfunction

  function automatic logic [16:0] clip_count(input logic [19:0] count);
    if (count > 20'h10000) begin
      return 17'h10000;
    end
    return count[16:0];
  endfunction

  // parse step

  header_t     first;
  header_t     second;
  logic [4:0]  first_end;
  logic [4:0]  second_end;
  logic        first_fits;
  logic        second_fits;
  logic        first_at_limit;
  logic        queue_room;
  logic        queue_empty;

  assign first = first_at[offset];
  assign second = second_at[offset];
  assign first_end = first_end_at[offset];
  assign second_end = second_end_at[offset];
  assign first_fits = first_fits_at[offset];
  assign second_fits = second_fits_at[offset];
  assign first_at_limit = first_at_limit_at[offset];

  // end of every chunk size, from the data start of a bit-packed header or from the position in BITS
  logic [3:0]       start_end;
  logic [10:0]      data_start;
  logic [10:0]      chunk_base;
  logic [8:0][10:0] chunk_end;

  assign start_end = {1'b0, offset} + {2'd0, first.length};
  assign data_start = {word_next[start_end[3]], start_end[2:0]};
  assign chunk_base = state == BITS ? position : data_start;

  always_comb begin
    chunk_end[0] = chunk_base;
    for (int g = 1; g <= 8; g++) begin
      chunk_end[g] = chunk_base + 11'(multiple[g-1]);
    end
  end

  // level counts of the first run alone and of both runs; both runs cover the count exactly when remaining
  // minus both counts minus one is negative, so one three-input sum replaces two serial subtracts
  logic        first_covers;
  logic        both_cover;
  logic [21:0] both_short;
  logic [21:0] both_left;

  assign first_covers = first.count >= {3'd0, remaining};
  assign both_short = {5'd0, remaining} - {2'd0, first.count} - {2'd0, second.count} - 22'd1;
  assign both_left = {5'd0, remaining} - {2'd0, first.count} - {2'd0, second.count};
  assign both_cover = both_short[21];

  logic        push_a;
  logic        push_b;
  desc_t       entry_a;
  desc_t       entry_b;
  logic        pop_record;
  logic        malformed;
  state_t      state_next;
  logic [10:0] position_next;
  logic [16:0] remaining_next;
  logic [19:0] groups_next;
  logic [3:0]  width_next;
  logic [1:0]  max_level_next;

  logic [10:0] resume;

  assign resume = {limit[10:3] + {7'd0, limit[2:0] != 3'd0}, 3'b000};

  always_comb begin
    logic [16:0] count_a;
    logic [16:0] count_b;
    logic [16:0] left_a;
    logic        left_zero;
    logic        after_at_limit;
    logic [10:0] after_a;
    logic [8:0]  choice;
    logic [19:0] groups_after;
    logic [3:0]  chunk;
    logic        first_done;
    logic        first_empty;
    logic [7:0]  width_byte;
    logic [8:0]  level_value;

    push_a = 1'b0;
    push_b = 1'b0;
    entry_a = '0;
    entry_b = '0;
    pop_record = 1'b0;
    malformed = 1'b0;
    state_next = state;
    position_next = position;
    remaining_next = remaining;
    groups_next = groups_left;
    width_next = width;
    max_level_next = max_level;

    entry_a.width = width;
    entry_a.max_level = max_level;
    entry_b.width = width;
    entry_b.max_level = max_level;
    entry_b.kind = KIND_END;
    entry_b.offset = resume;
    entry_b.short_section = !INDEX && remaining != 17'd0;

    count_a = '0;
    count_b = '0;
    left_a = remaining;
    left_zero = remaining == 17'd0;
    after_at_limit = 1'b0;
    after_a = position;
    choice = 9'd1;
    groups_after = '0;
    chunk = 4'd0;
    first_done = 1'b0;
    first_empty = 1'b0;
    width_byte = window[7:0];
    level_value = '0;

    case (state)
      IDLE: begin
        if (record_valid) begin
          position_next = {record_start, 3'b000};
          state_next = START;
        end
      end

      START: begin
        if (!INDEX) begin
          width_next = {2'd0, record_width};
          max_level_next = record_max_level;
          remaining_next = record_count;
          if (record_width == 2'd0) begin
            push_a = 1'b1;
            entry_a.kind = KIND_RLE;
            entry_a.count = record_count;
            entry_a.value = 9'd1;
            entry_a.offset = position;
            entry_a.width = 4'd0;
            push_b = 1'b1;
            entry_b.offset = position;
            entry_b.short_section = 1'b0;
            pop_record = 1'b1;
            state_next = IDLE;
          end else begin
            state_next = RUNS;
          end
        end else if (record_complete && section_left == 11'd0) begin
          push_a = 1'b1;
          entry_a.kind = KIND_END;
          entry_a.offset = position;
          pop_record = 1'b1;
          state_next = IDLE;
        end else if (end_fits[1]) begin
          position_next = position + 11'd1;
          if (width_byte == 8'd0) begin
            push_a = 1'b1;
            entry_a.kind = KIND_RLE;
            entry_a.count = 17'h10000;
            entry_a.value = 9'd0;
            entry_a.offset = position + 11'd1;
            entry_a.width = 4'd0;
            state_next = SKIP;
          end else if (width_byte > 8'd9) begin
            state_next = SKIP;
          end else begin
            width_next = width_byte[3:0];
            state_next = RUNS;
          end
        end
      end

      RUNS: begin
        if (record_complete && section_left == 11'd0) begin
          push_a = 1'b1;
          entry_a = entry_b;
          pop_record = 1'b1;
          state_next = IDLE;
        end else if (first_fits && !first.bad) begin
          // first header, with the first chunk of a bit-packed run
          first_empty = first.count == 20'd0;
          if (first.rle) begin
            count_a = INDEX ? clip_count(first.count) : (first_covers ? remaining : first.count[16:0]);
            left_a = INDEX ? remaining : (first_covers ? 17'd0 : remaining - first.count[16:0]);
            left_zero = first_covers;
            after_a = {word_next[first_end[4:3]], first_end[2:0]};
            after_at_limit = first_at_limit;
            level_value = first.value & value_mask;
            entry_a.kind = KIND_RLE;
            entry_a.count = count_a;
            entry_a.value = INDEX ? level_value : {8'd0, level_value[1:0] == max_level};
            entry_a.offset = after_a;
            push_a = 1'b1;
            first_done = 1'b1;
          end else begin
            choice = chunk_choice(room[first.length], first.count);
            chunk = 4'd0;
            left_zero = 1'b0;
            left_a = '0;
            after_a = '0;
            after_at_limit = 1'b0;
            groups_after = '0;
            for (int g = 0; g <= 8; g++) begin
              if (choice[g]) begin
                chunk |= 4'(g);
                left_zero |= chunk_covers[g];
                left_a |= chunk_left[g];
                after_a |= chunk_end[g];
                after_at_limit |= room_at_limit[first.length][g];
                groups_after |= take_groups(first.count, 4'(g));
              end
            end
            count_a = {10'd0, chunk, 3'b000};
            if (!INDEX && left_zero) begin
              count_a = remaining;
            end
            if (INDEX) begin
              left_a = remaining;
            end else if (left_zero) begin
              left_a = 17'd0;
            end
            // an empty run is still queued, as a release point for the decoder
            entry_a.kind = first_empty ? KIND_RLE : KIND_BITS;
            entry_a.count = count_a;
            entry_a.offset = data_start;
            push_a = room[first.length][1] || first_empty;
            // the run is done when all of its groups fit
            if (first.count <= 20'd8 && room[first.length][first.count[3:0]]) begin
              first_done = 1'b1;
            end else begin
              groups_next = groups_after;
              state_next = BITS;
            end
          end
          position_next = after_a;
          remaining_next = left_a;

          if (!INDEX && left_zero) begin
            // level count reached, the rest of the section is discarded
            entry_b.short_section = 1'b0;
            if (record_complete) begin
              push_b = 1'b1;
              pop_record = 1'b1;
              state_next = IDLE;
            end else begin
              state_next = SKIP;
            end
          end else if (first_done && record_complete && after_at_limit) begin
            push_b = 1'b1;
            entry_b.short_section = !INDEX;
            pop_record = 1'b1;
            state_next = IDLE;
          end else if (first_done && first.rle && second.rle && !second.bad && second_fits) begin
            count_b = INDEX ? clip_count(second.count) : (both_cover ? left_a : second.count[16:0]);
            level_value = second.value & value_mask;
            entry_b.kind = KIND_RLE;
            entry_b.count = count_b;
            entry_b.value = INDEX ? level_value : {8'd0, level_value[1:0] == max_level};
            entry_b.offset = {word_next[second_end[4:3]], second_end[2:0]};
            entry_b.short_section = 1'b0;
            push_b = 1'b1;
            position_next = entry_b.offset;
            remaining_next = INDEX ? remaining : (both_cover ? 17'd0 : both_left[16:0]);
            if (!INDEX && both_cover) begin
              state_next = SKIP;
            end
          end
        end else if (first.bad && end_fits[5'(offset) + 5'd3]) begin
          malformed = 1'b1;
          state_next = SKIP;
        end else if (section_in_window) begin
          // the section ends inside a run header
          state_next = SKIP;
        end
      end

      BITS: begin
        choice = chunk_choice(room[0], groups_left);
        chunk = 4'd0;
        left_zero = 1'b0;
        left_a = '0;
        after_a = '0;
        groups_after = '0;
        for (int g = 0; g <= 8; g++) begin
          if (choice[g]) begin
            chunk |= 4'(g);
            left_zero |= chunk_covers[g];
            left_a |= chunk_left[g];
            after_a |= chunk_end[g];
            groups_after |= take_groups(groups_left, 4'(g));
          end
        end
        count_a = {10'd0, chunk, 3'b000};
        if (!INDEX && left_zero) begin
          count_a = remaining;
        end
        if (INDEX) begin
          left_a = remaining;
        end else if (left_zero) begin
          left_a = 17'd0;
        end
        entry_a.kind = KIND_BITS;
        entry_a.count = count_a;
        entry_a.offset = position;
        if (!choice[0]) begin
          push_a = 1'b1;
          position_next = after_a;
          groups_next = groups_after;
          remaining_next = left_a;
          if (!INDEX && left_zero) begin
            entry_b.short_section = 1'b0;
            if (record_complete) begin
              push_b = 1'b1;
              pop_record = 1'b1;
              state_next = IDLE;
            end else begin
              state_next = SKIP;
            end
          end else if (groups_left <= 20'd8 && room[0][groups_left[3:0]]) begin
            state_next = RUNS;
          end
        end else if (record_complete) begin
          state_next = SKIP;
        end
      end

      SKIP: begin
        if (record_complete) begin
          push_a = 1'b1;
          entry_a = entry_b;
          pop_record = 1'b1;
          state_next = IDLE;
        end else if (INDEX && queue_empty && limit[10:3] != position_word) begin
          // an index section has no length limit, so the decoder is given the written words to release while
          // the rest of the section arrives
          push_a = 1'b1;
          entry_a.kind = KIND_RLE;
          entry_a.offset = {limit[10:3], 3'b000};
          position_next = {limit[10:3], 3'b000};
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // descriptor queue

  desc_t [DEPTH-1:0] queue;
  logic [QB:0]   queue_write;
  logic [QB:0]   queue_read;
  logic [QB:0]   queue_count;

  assign queue_count = queue_write - queue_read;
  assign queue_room = queue_count <= (QB + 1)'(DEPTH - 2);
  assign queue_empty = queue_count == '0;

  logic advance;

  assign advance = queue_room;
  assign record_pop = advance && pop_record;
  assign ev_malformed = advance && malformed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      position <= '0;
      remaining <= '0;
      width <= '0;
      max_level <= '0;
      groups_left <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (advance) begin
        state <= state_next;
        position <= position_next;
        remaining <= remaining_next;
        width <= width_next;
        max_level <= max_level_next;
        groups_left <= groups_next;
      end
      queue_write <= queue_write + (QB + 1)'(advance && push_a) + (QB + 1)'(advance && push_b);
      queue_read <= queue_read + (QB + 1)'(desc_pop);
    end
  end

  // the two slots past the write pointer are written on every step, from the write pointer and advance alone,
  // because push_a and push_b settle late in the cycle; with room for two entries neither slot holds a valid
  // descriptor, and queue_write moves over the pushed entries only
  desc_t queue_first;

  // entry_b goes first only from a bit-packed header without room for a group; elsewhere entry_a is pushed
  // first, or nothing is, or the two are equal
  logic b_first;

  assign b_first = state == RUNS && !first.rle && first.count != 20'd0 && !room[first.length][1];
  assign queue_first = b_first ? entry_b : entry_a;

  // an entry is clocked only while one of the next two writes can reach it
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    pqd_clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_write[QB-1:0] == QB'(e) || QB'(queue_write[QB-1:0] + QB'(1)) == QB'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (advance && queue_write[QB-1:0] == QB'(e)) begin
        queue[e] <= queue_first;
      end
      if (advance && QB'(queue_write[QB-1:0] + QB'(1)) == QB'(e)) begin
        queue[e] <= entry_b;
      end
    end
  end

  // queue head

  desc_t head;
  desc_t next;

  assign head = queue[queue_read[QB-1:0]];
  assign next = queue[QB'(queue_read + (QB + 1)'(1))];
  assign desc_valid = {queue_count >= (QB + 1)'(2), queue_count != '0};
  assign desc_kind = {next.kind, head.kind};
  assign desc_count = {next.count, head.count};
  assign desc_value = {next.value, head.value};
  assign desc_offset = {next.offset, head.offset};
  assign desc_width = {next.width, head.width};
  assign desc_max_level = {next.max_level, head.max_level};
  assign desc_short = {next.short_section, head.short_section};

endmodule
