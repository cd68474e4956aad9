module diff_source #(
  parameter logic [63:0] SALT = 64'h0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tready,
  input  logic        bitmap_ready_clear,
  input  logic        st_page_in_flight,

  output logic        core_rst_n,
  output logic        s_axis_tvalid,
  output logic [63:0] s_axis_tdata,
  output logic [7:0]  s_axis_tkeep,
  output logic        s_axis_tlast,
  output logic [1:0]  s_axis_tuser,
  output logic        cfg_enable,
  output logic        cmd_resync,
  output logic        cfg_bitmap_ready,
  output logic        lanes_page_done
);

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [1:0]  user;
  } beat_t;

  // random numbers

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

  // share in parts per 100,000
  function automatic bit chance(int share);
    return below(100000) < share;
  endfunction

  function automatic int pick(int a, int b, int c, int d);
    case (below(4))
      0: return a;
      1: return b;
      2: return c;
      default: return d;
    endcase
  endfunction

  initial begin
    longint seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 64'(seed) * 64'h9e3779b97f4a7c15 ^ SALT ^ 64'h5851f42d4c957f2d;
    if (state == '0) begin
      state = 64'h1;
    end
  end

  // phases of traffic

  int phase_left = 0;
  int valid_share;
  int reset_share;
  int done_share;
  int firmware_share;
  int write_share;
  int run_share;
  int run_reach;
  int group_reach;
  int long_header_share;

  task automatic new_phase();
    phase_left = 1000 + below(30000);
    valid_share = pick(100000, 90000, 50000, 10000);
    reset_share = pick(0, 0, 3, 20);
    done_share = pick(50000, 5000, 500, 0);
    firmware_share = pick(50000, 5000, 500, 50);
    write_share = pick(0, 2, 20, 100);
    run_share = pick(20000, 50000, 80000, 100000);
    run_reach = pick(4, 20, 200, 70000);
    group_reach = pick(1, 4, 20, 100);
    long_header_share = pick(0, 5000, 10000, 50000);
  endtask

  // page sections as bytes, then as beats

  beat_t      beats [$];
  logic [7:0] bytes [$];
  logic [7:0] level_bytes [$];

  int unsigned pages;
  int unsigned stray_sections;
  int unsigned resets;
  int unsigned ctrl_writes;

  task automatic put_varint(int unsigned value, int length);
    int needed;
    needed = value < 128 ? 1 : value < 16384 ? 2 : 3;
    if (length < needed) begin
      length = needed;
    end
    for (int b = 0; b < length; b++) begin
      bytes.push_back({b < length - 1, 7'(value >> (7 * b))});
    end
  endtask

  function automatic int header_length();
    return chance(long_header_share) ? 2 + below(2) : 1;
  endfunction

  task automatic put_rle(int count, int unsigned value, int value_bytes);
    put_varint(count << 1, header_length());
    for (int b = 0; b < value_bytes; b++) begin
      bytes.push_back(8'(value >> (8 * b)));
    end
  endtask

  task automatic put_packed(int groups, int width);
    put_varint((groups << 1) | 1, header_length());
    for (int b = 0; b < groups * width; b++) begin
      bytes.push_back(8'(draw()));
    end
  endtask

  // a header of four bytes or more is malformed
  task automatic put_bad_header();
    for (int b = 0; b < 3 + below(3); b++) begin
      bytes.push_back(8'h80 | 8'(draw()));
    end
    bytes.push_back(8'(draw()) & 8'h7f);
  endtask

  task automatic put_runs(int count, int width, int value_bytes, int byte_limit);
    int have;
    have = 0;
    while (have < count && bytes.size() < byte_limit) begin
      if (chance(1000)) begin
        put_bad_header();
      end else if (chance(2000)) begin
        put_varint(chance(50000) ? 0 : 1, header_length());
      end else if (chance(run_share)) begin
        int length;
        length = 1 + below(run_reach);
        if (length > count - have && !chance(5000)) begin
          length = count - have;
        end
        put_rle(length, chance(3000) ? draw() : draw() & ((1 << width) - 1), value_bytes);
        have += length;
      end else begin
        int groups;
        groups = 1 + below(group_reach);
        if (8 * groups > count - have + 7 && !chance(5000)) begin
          groups = (count - have + 7) / 8;
        end
        if (groups * width > byte_limit - bytes.size()) begin
          groups = (byte_limit - bytes.size()) / width;
          groups = groups < 1 ? 1 : groups;
        end
        put_packed(groups, width);
        have += 8 * groups;
      end
    end
  endtask

  // runs past the count, an empty bit-packed run, or a section cut at any byte
  task automatic put_ending(int width, int value_bytes, int byte_limit);
    if (chance(10000)) begin
      put_runs(1 + below(40), width, value_bytes, byte_limit + 40);
    end
    if (chance(5000)) begin
      put_varint(1, header_length());
    end
    if (chance(10000)) begin
      int keep;
      keep = below(bytes.size() + 1);
      while (bytes.size() > keep) begin
        void'(bytes.pop_back());
      end
    end
  endtask

  task automatic put_section(logic [1:0] user);
    int total;
    int count;
    total = bytes.size();
    count = total == 0 ? 1 : (total + 7) / 8;
    for (int b = 0; b < count; b++) begin
      beat_t beat;
      beat.data = {draw(), draw()};
      beat.user = user;
      beat.last = b == count - 1;
      beat.keep = chance(20000) ? 8'(draw()) : 8'hff;
      for (int k = 0; k < 8; k++) begin
        if (8 * b + k < total) begin
          beat.data[8 * k +: 8] = bytes[8 * b + k];
        end
      end
      if (beat.last) begin
        int used;
        used = total - 8 * b;
        beat.keep = 8'((9'd1 << used) - 9'd1);
        if (used != 0 && chance(10000)) begin
          beat.keep = beat.keep & (8'(draw()) | (8'd1 << (used - 1)));
        end
      end
      if (b != 0 && chance(500)) begin
        beat.user = 2'(draw());
      end
      beats.push_back(beat);
    end
    // an empty closing beat, after which the last data beat counts eight bytes
    if (total != 0 && chance(2000)) begin
      beat_t beat;
      beats[beats.size() - 1].last = 1'b0;
      beat.data = {draw(), draw()};
      beat.keep = 8'h00;
      beat.last = 1'b1;
      beat.user = user;
      beats.push_back(beat);
    end
    bytes.delete();
  endtask

  task automatic put_dictionary();
    int count;
    count = chance(3000) ? 500 + below(30) : 1 + below(64);
    for (int b = 8 * count - below(8); b > 0; b--) begin
      bytes.push_back(8'(draw()));
    end
    put_section(2'd1);
  endtask

  task automatic put_index(int count);
    int width;
    int limit;
    if (chance(2000)) begin
      put_section(2'd3);
      return;
    end
    width = chance(4000) ? 0 : chance(4000) ? 10 + below(246) : chance(50000) ? 9 : 1 + below(9);
    bytes.push_back(8'(width));
    limit = chance(5000) ? 20000 : 200 + below(3000);
    if (width >= 1 && width <= 9) begin
      put_runs(count - 20 + below(40), width, width == 9 ? 2 : 1, limit);
      put_ending(width, width == 9 ? 2 : 1, limit);
    end else begin
      for (int b = below(40); b > 0; b--) begin
        bytes.push_back(8'(draw()));
      end
    end
    put_section(2'd3);
  endtask

  task automatic put_header(int count, int width, int max_level, int length);
    beat_t beat;
    beat.data = {draw(), 11'(length), 2'(max_level), 2'(width), 17'(count)};
    beat.keep = 8'hff;
    beat.user = 2'd0;
    beat.last = 1'b1;
    if (chance(5000)) begin
      beat.last = 1'b0;
      beats.push_back(beat);
      beat.data = {draw(), draw()};
      beat.last = 1'b1;
    end
    beats.push_back(beat);
  endtask

  task automatic put_page();
    int count;
    int width;
    int max_level;
    int length;
    case (below(10))
      0, 1, 2: count = 1 + below(16);
      3, 4, 5, 6: count = 1 + below(600);
      7, 8: count = 1 + below(5000);
      default: count = 60000 + below(5537);
    endcase
    width = below(10) < 4 ? 0 : 1 + below(2);
    max_level = width == 2 ? 1 + below(3) : width;
    level_bytes.delete();
    if (width != 0) begin
      put_runs(count, width, 1, 960);
      put_ending(width, 1, 960);
      level_bytes = bytes;
      bytes.delete();
    end
    length = level_bytes.size();
    if (chance(10000)) begin
      case (below(3))
        0: length = 0;
        1: length = length + below(9) - 4;
        default: length = below(length + 1);
      endcase
      length = length < 0 ? 0 : length;
    end

    // header fields that drop the page
    if (chance(6000)) begin
      case (below(6))
        0: count = 0;
        1: count = 65537 + below(60000);
        2: width = 3;
        3: max_level = 0;
        4: begin width = 1; max_level = 2 + below(2); end
        default: length = 1025 + below(1000);
      endcase
    end

    pages++;
    put_header(count, width, max_level, length);
    if ((width != 0 && !chance(8000)) || chance(3000)) begin
      bytes = level_bytes;
      put_section(2'd2);
    end
    if (!chance(4000)) begin
      put_index(count);
    end
  endtask

  task automatic put_item();
    case (below(100))
      0, 1, 2, 3, 4, 5, 6: put_dictionary();
      7: begin
        stray_sections++;
        put_runs(1 + below(200), 2, 1, 300);
        put_section(2'd2);
      end
      8: begin
        stray_sections++;
        put_index(1 + below(300));
      end
      9: begin
        stray_sections++;
        for (int b = below(40); b > 0; b--) begin
          bytes.push_back(8'(draw()));
        end
        put_section(2'(draw()));
      end
      default: put_page();
    endcase
  endtask

  // control registers, as the block holds them, written by the firmware model below

  logic       write_ctrl;
  logic [2:0] write_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_bitmap_ready <= 1'b0;
    end else begin
      if (write_ctrl) begin
        cfg_enable <= write_data[0];
      end
      if (bitmap_ready_clear) begin
        cfg_bitmap_ready <= 1'b0;
      end else if (write_ctrl) begin
        cfg_bitmap_ready <= write_data[2];
      end
    end
  end

  assign cmd_resync = write_ctrl && write_data[1];

  // a beat is gone once the port's ready was high at the edge
  logic taken;

  always @(posedge clk) begin
    taken <= s_axis_tvalid && s_axis_tready;
  end

  int reset_left = 4;

  initial begin
    core_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    write_ctrl = 1'b0;
    write_data = '0;
    lanes_page_done = 1'b0;
  end

  always @(negedge clk) begin
    if (phase_left == 0) begin
      new_phase();
    end
    phase_left--;

    // west port, and the raw reset, at times in the middle of a section
    if (taken) begin
      void'(beats.pop_front());
    end

    if (reset_left > 0) begin
      reset_left--;
      core_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b1;
      if (chance(reset_share)) begin
        resets++;
        reset_left = chance(30000) ? 1 + below(3) : 1 + below(20);
        core_rst_n = 1'b0;
        if (chance(50000)) begin
          beats.delete();
          s_axis_tvalid = 1'b0;
          put_dictionary();
        end
      end
    end

    while (beats.size() < 2) begin
      put_item();
    end
    if (!s_axis_tvalid || taken) begin
      s_axis_tvalid = chance(valid_share);
      if (s_axis_tvalid) begin
        {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser} = beats[0];
      end else begin
        {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser} = {draw(), draw(), draw()};
      end
    end

    // firmware: ENABLE and BITMAP_READY set again soon after they fall, and CTRL written at random
    write_ctrl = 1'b0;
    if ((!cfg_enable || !cfg_bitmap_ready) && chance(firmware_share)) begin
      write_ctrl = 1'b1;
      write_data = {chance(95000), chance(2000), chance(97000)};
    end else if (chance(write_share)) begin
      write_ctrl = 1'b1;
      write_data = {chance(70000), chance(30000), chance(80000)};
    end
    ctrl_writes += 32'(write_ctrl);

    lanes_page_done = st_page_in_flight && chance(done_share);
  end

endmodule
