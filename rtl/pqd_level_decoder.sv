module pqd_level_decoder #(
  parameter int WORDS = 4,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             desc_valid,
  input  logic [1:0][1:0]        desc_kind,
  input  logic [1:0][16:0]       desc_count,
  input  logic [1:0][8:0]        desc_value,
  input  logic [1:0][10:0]       desc_offset,
  input  logic [1:0][3:0]        desc_width,
  input  logic [1:0][1:0]        desc_max_level,
  input  logic [1:0]             desc_short,
  output logic [1:0]             desc_pop,

  input  logic [WORDS-1:0][63:0] word_data,
  input  logic [7:0]             word_tail,
  output logic [7:0]             word_release,

  output logic                   present_valid,
  output logic [16:0]            present_total,
  input  logic                   present_pop,

  output logic                   group_valid,
  output logic [7:0]             group_present,
  output logic [3:0]             group_count,
  output logic                   group_end,
  output logic                   group_short,
  input  logic                   group_pop
);

  localparam int WB = $clog2(WORDS);
  localparam int QB = $clog2(DEPTH);

  localparam logic [1:0] KIND_RLE = 2'd0;
  localparam logic [1:0] KIND_END = 2'd2;

  // current run

  logic        run_valid;
  logic        run_rle;
  logic [16:0] run_left;
  logic        run_present;
  logic [13:0] run_position;
  logic [1:0]  run_width;
  logic [1:0]  run_max_level;
  logic [7:0]  release_word;

  // second stage, present totals and output queue

  logic         stage_valid;
  logic         stage_end;
  logic         stage_short;
  logic [3:0]   stage_take_a;
  logic [3:0]   stage_take_b;
  logic         stage_rle_a;
  logic         stage_rle_b;
  logic         stage_present_a;
  logic         stage_present_b;
  logic [5:0]   stage_shift_a;
  logic [6:0]   stage_shift_b;
  logic [1:0]   stage_width_a;
  logic [1:0]   stage_width_b;
  logic [1:0]   stage_max_a;
  logic [1:0]   stage_max_b;
  logic [127:0] stage_window;

  logic [QB:0]  queue_write;
  logic [QB:0]  queue_read;
  logic [QB:0]  queue_count;
  logic [2:0]   total_write;
  logic [2:0]   total_read;
  logic [2:0]   total_count;
  logic         room;

  assign queue_count = queue_write - queue_read;
  assign total_count = total_write - total_read;
  assign room = queue_count + (QB + 1)'(stage_valid) < (QB + 1)'(DEPTH) && total_count < 3'd2;
  assign word_release = release_word;

  // first stage: choose up to eight levels from at most two runs

  logic        head_end;
  logic        next_end;
  logic [3:0]  take_a;
  logic [3:0]  take_b;
  logic        use_b;
  logic        done_a;
  logic        done_b;
  logic        section_end;
  logic        section_short;
  logic        fire;
  logic        data_ready;
  logic [7:0]  base;
  logic [6:0]  shift_b;
  logic [1:0]  pop;
  logic [7:0]  release_next;
  logic [13:0] consumed_end;

  logic        run_valid_next;
  logic        run_rle_next;
  logic [16:0] run_left_next;
  logic        run_present_next;
  logic [13:0] run_position_next;
  logic [1:0]  run_width_next;
  logic [1:0]  run_max_level_next;

  always_comb begin
    logic [3:0]  left_a;
    logic [3:0]  count_b;
    logic [3:0]  spare;
    logic [4:0]  bits_a;
    logic [4:0]  bits_b;
    logic [13:0] start_b;
    logic [13:0] relative_b;
    logic [7:0]  end_a;
    logic [7:0]  end_b;
    logic [7:0]  end_bits;
    logic [7:0]  ahead;
    logic        data_a;
    logic        data_b;

    head_end = desc_valid[0] && desc_kind[0] == KIND_END;
    next_end = desc_valid[1] && desc_kind[1] == KIND_END;

    left_a = run_left > 17'd8 ? 4'd8 : run_left[3:0];
    count_b = desc_count[0] > 17'd8 ? 4'd8 : desc_count[0][3:0];

    take_a = run_valid ? left_a : 4'd0;
    done_a = run_valid && run_left <= 17'd8;
    spare = 4'd8 - take_a;

    use_b = (!run_valid || done_a) && desc_valid[0] && !head_end && spare != 4'd0;
    take_b = '0;
    if (use_b) begin
      take_b = count_b < spare ? count_b : spare;
    end

    // data window of two words
    data_a = take_a != 4'd0 && !run_rle;
    data_b = use_b && desc_kind[0] != KIND_RLE;
    if (run_rle) begin
      bits_a = '0;
    end else begin
      bits_a = run_width[1] ? {take_a, 1'b0} : {1'b0, take_a};
    end
    if (desc_kind[0] == KIND_RLE) begin
      bits_b = '0;
    end else begin
      bits_b = desc_width[0][1] ? {take_b, 1'b0} : {1'b0, take_b};
    end
    start_b = {desc_offset[0], 3'b000};
    // the window base comes from registers alone, ahead of the choice of runs
    if (run_valid && !run_rle) begin
      base = run_position[13:6];
    end else begin
      base = desc_offset[0][10:3];
    end
    relative_b = start_b - {base, 6'd0};
    shift_b = relative_b[6:0];
    if (data_a && data_b && (relative_b[13:7] != 7'd0 || {1'b0, relative_b[6:0]} + {3'd0, bits_b} > 8'd128)) begin
      use_b = 1'b0;
      data_b = 1'b0;
      take_b = '0;
    end
    consumed_end = use_b ? start_b + {9'd0, bits_b} : run_position + {9'd0, bits_a};
    done_b = use_b && {13'd0, take_b} == desc_count[0];

    end_a = data_a ? {2'd0, run_position[5:0]} + {3'd0, bits_a} : 8'd0;
    end_b = data_b ? {1'b0, shift_b} + {3'd0, bits_b} : 8'd0;
    end_bits = end_a > end_b ? end_a : end_b;
    ahead = word_tail - base;
    if (end_bits == 8'd0) begin
      data_ready = 1'b1;
    end else if (ahead[7]) begin
      data_ready = 1'b0;
    end else if (end_bits > 8'd64) begin
      data_ready = ahead >= 8'd2;
    end else begin
      data_ready = ahead >= 8'd1;
    end

    fire = room && data_ready;

    pop = 2'd0;
    release_next = release_word;
    section_end = 1'b0;
    section_short = 1'b0;
    run_valid_next = run_valid;
    run_rle_next = run_rle;
    run_left_next = run_left;
    run_present_next = run_present;
    run_position_next = run_position;
    run_width_next = run_width;
    run_max_level_next = run_max_level;

    if (run_valid && !done_a) begin
      run_left_next = run_left - {13'd0, take_a};
      run_position_next = run_position + {9'd0, bits_a};
    end else if (use_b && !done_b) begin
      run_valid_next = 1'b1;
      run_rle_next = desc_kind[0] == KIND_RLE;
      run_left_next = desc_count[0] - {13'd0, take_b};
      run_present_next = desc_value[0][0];
      run_position_next = start_b + {9'd0, bits_b};
      run_width_next = desc_width[0][1:0];
      run_max_level_next = desc_max_level[0];
      pop = 2'd1;
    end else begin
      run_valid_next = 1'b0;
      if (use_b) begin
        pop = 2'd1;
      end
    end

    if ((!run_valid || done_a) && !use_b && head_end) begin
      section_end = 1'b1;
      section_short = desc_short[0];
      pop = 2'd1;
      release_next = desc_offset[0][10:3];
    end else if (done_b && next_end) begin
      section_end = 1'b1;
      section_short = desc_short[1];
      pop = 2'd2;
      release_next = desc_offset[1][10:3];
    end

    // an empty run also releases, so a row of them never outgrows the prepass window
    if (!section_end && (take_a != '0 || use_b)) begin
      release_next = consumed_end[13:6];
    end
  end

  logic emit;

  assign emit = fire && (take_a != 4'd0 || take_b != 4'd0 || section_end);
  assign desc_pop = fire ? pop : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      release_word <= '0;
    end else if (fire) begin
      run_valid <= run_valid_next;
      release_word <= release_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      run_rle <= run_rle_next;
      run_left <= run_left_next;
      run_present <= run_present_next;
      run_position <= run_position_next;
      run_width <= run_width_next;
      run_max_level <= run_max_level_next;
    end
  end

  // second stage: levels to present bits

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    begin
      stage_end <= section_end;
      stage_short <= section_short;
      stage_take_a <= take_a;
      stage_take_b <= take_b;
      stage_rle_a <= run_rle;
      stage_rle_b <= desc_kind[0] == KIND_RLE;
      stage_present_a <= run_present;
      stage_present_b <= desc_value[0][0];
      stage_shift_a <= run_position[5:0];
      stage_shift_b <= shift_b;
      stage_width_a <= run_width;
      stage_width_b <= desc_width[0][1:0];
      stage_max_a <= run_max_level;
      stage_max_b <= desc_max_level[0];
      stage_window <= {word_data[WB'(base + 8'd1)], word_data[base[WB-1:0]]};
    end
  end

  logic [7:0] present;
  logic [3:0] stage_count;
  logic [3:0] present_count;

  always_comb begin
    logic [15:0] field_a;
    logic [15:0] field_b;
    logic [7:0]  from_a;
    logic [7:0]  from_b;
    logic [1:0]  level;
    field_a = 16'(stage_window >> stage_shift_a);
    field_b = 16'(stage_window >> stage_shift_b);
    for (int k = 0; k < 8; k++) begin
      level = stage_width_a[1] ? field_a[2*k +: 2] : {1'b0, field_a[k]};
      from_a[k] = stage_rle_a ? stage_present_a : level == stage_max_a;
      level = stage_width_b[1] ? field_b[2*k +: 2] : {1'b0, field_b[k]};
      from_b[k] = stage_rle_b ? stage_present_b : level == stage_max_b;
    end
    stage_count = stage_take_a + stage_take_b;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < stage_take_a) begin
        present[k] = from_a[k];
      end else if (4'(k) < stage_count) begin
        present[k] = from_b[3'(4'(k) - stage_take_a)];
      end else begin
        present[k] = 1'b0;
      end
    end
    present_count = '0;
    for (int k = 0; k < 8; k++) begin
      present_count = present_count + {3'd0, present[k]};
    end
  end

  // present values of each section, for the index decoder

  logic [16:0] running_total;
  logic [16:0] section_total;
  logic [16:0] totals [4];

  // totals are summed one cycle after the second stage
  logic       count_valid;
  logic       count_end;
  logic [3:0] count_present;

  assign section_total = running_total + {13'd0, count_present};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      running_total <= '0;
      total_write <= '0;
      total_read <= '0;
    end else begin
      count_valid <= stage_valid;
      if (count_valid) begin
        running_total <= count_end ? 17'd0 : section_total;
      end
      total_write <= total_write + 3'(count_valid && count_end);
      total_read <= total_read + 3'(present_pop);
    end
  end

  always_ff @(posedge clk) begin
    count_end <= stage_end;
    count_present <= present_count;
    if (count_valid && count_end) begin
      totals[total_write[1:0]] <= section_total;
    end
  end

  assign present_valid = total_count != 3'd0;
  assign present_total = totals[total_read[1:0]];

  // decoded groups

  logic [DEPTH-1:0][7:0] queue_present;
  logic [DEPTH-1:0][3:0] queue_size;
  logic [DEPTH-1:0]      queue_end;
  logic [DEPTH-1:0]      queue_short;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_write <= queue_write + (QB + 1)'(stage_valid);
      queue_read <= queue_read + (QB + 1)'(group_pop);
    end
  end

  // each entry is clocked only in the cycle that writes it, and keeps its write condition
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    pqd_clock_gate u_entry_gate (
      .clk(clk),
      .enable(stage_valid && queue_write[QB-1:0] == QB'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (stage_valid && queue_write[QB-1:0] == QB'(e)) begin
        queue_present[e] <= present;
        queue_size[e] <= stage_count;
        queue_end[e] <= stage_end;
        queue_short[e] <= stage_short;
      end
    end
  end

  assign group_valid = queue_count != '0;
  assign group_present = queue_present[queue_read[QB-1:0]];
  assign group_count = queue_size[queue_read[QB-1:0]];
  assign group_end = queue_end[queue_read[QB-1:0]];
  assign group_short = queue_short[queue_read[QB-1:0]];

endmodule
