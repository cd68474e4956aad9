module pqd_index_decoder #(
  parameter int WORDS = 8,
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
  output logic [1:0]             desc_pop,

  input  logic [WORDS-1:0][63:0] word_data,
  input  logic [7:0]             word_tail,
  output logic [7:0]             word_release,

  input  logic                   present_valid,
  input  logic [16:0]            present_total,
  output logic                   present_pop,

  output logic                   group_valid,
  output logic [35:0]            group_index,
  output logic [2:0]             group_count,
  output logic                   group_end,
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
  logic [8:0]  run_value;
  logic [13:0] run_position;
  logic [3:0]  run_width;
  logic [7:0]  release_word;
  logic        skipping;

  // indices still wanted by the page, known once the level decoder has counted them

  logic        need_valid;
  logic [16:0] need;
  logic [2:0]  need_pending;
  logic [16:0] delivered;
  logic [2:0]  delivered_pending;
  logic [16:0] delivered_total;
  logic [2:0]  present_skip;

  // second stage and output queue

  logic         stage_valid;
  logic         stage_end;
  logic [2:0]   stage_take_a;
  logic [2:0]   stage_take_b;
  logic         stage_rle_a;
  logic         stage_rle_b;
  logic [8:0]   stage_value_a;
  logic [8:0]   stage_value_b;
  logic [5:0]   stage_shift_a;
  logic [6:0]   stage_shift_b;
  logic [3:0]   stage_width_a;
  logic [3:0]   stage_width_b;
  logic [127:0] stage_window;

  logic [QB:0]  queue_write;
  logic [QB:0]  queue_read;
  logic [QB:0]  queue_count;
  logic         room;

  assign queue_count = queue_write - queue_read;
  assign room = queue_count + (QB + 1)'(stage_valid) < (QB + 1)'(DEPTH);
  assign word_release = release_word;

  // allowance from the page's index count

  logic [2:0] limit;
  logic [2:0] need_left;
  logic       need_close;

  always_comb begin
    logic [4:0] headroom;
    headroom = {1'b0, need[3:0]} - {2'd0, need_pending};
    if (need[16:4] != 13'd0) begin
      need_left = 3'd4;
      need_close = 1'b0;
    end else if (headroom[4]) begin
      need_left = 3'd0;
      need_close = 1'b1;
    end else if (headroom > 5'd4) begin
      need_left = 3'd4;
      need_close = 1'b0;
    end else begin
      need_left = headroom[2:0];
      need_close = 1'b1;
    end
    limit = need_valid ? need_left : 3'd4;
  end

  // ends of the current run and of the two head descriptors, for the words that a skip releases

  logic [7:0]      run_end_word;
  logic [1:0][7:0] desc_end_word;

  always_comb begin
    logic [13:0] run_end;
    logic [10:0] desc_end;
    // a bit-packed run or descriptor holds at most eight groups, so its count fits in seven bits
    run_end = run_position + (run_rle ? 14'd0 : 14'(run_left[6:0] * run_width));
    run_end_word = run_end[13:6];
    for (int k = 0; k < 2; k++) begin
      desc_end = desc_offset[k] + (desc_kind[k] == KIND_RLE ? 11'd0 : 11'(desc_count[k][6:3] * desc_width[k]));
      desc_end_word[k] = desc_end[10:3];
    end
  end

  // first stage: choose up to four indices from at most two runs

  logic        head_end;
  logic        next_end;
  logic [2:0]  take_a;
  logic [2:0]  take_b;
  logic        use_b;
  logic        done_a;
  logic        done_b;
  logic        clip;
  logic        section_end;
  logic        fire;
  logic        data_ready;
  logic [7:0]  base;
  logic [6:0]  shift_b;
  logic [1:0]  pop;
  logic        skipping_next;
  logic [7:0]  release_next;
  logic [13:0] consumed_end;

  logic        run_valid_next;
  logic        run_rle_next;
  logic [16:0] run_left_next;
  logic [8:0]  run_value_next;
  logic [13:0] run_position_next;
  logic [3:0]  run_width_next;

  always_comb begin
    logic [2:0]  left_a;
    logic [2:0]  count_b;
    logic [2:0]  spare;
    logic [5:0]  bits_a;
    logic [5:0]  bits_b;
    logic [13:0] start_b;
    logic [13:0] relative_b;
    logic [7:0]  end_a;
    logic [7:0]  end_b;
    logic [7:0]  end_bits;
    logic [7:0]  ahead;
    logic        data_a;
    logic        data_b;
    logic        after_end;

    head_end = desc_valid[0] && desc_kind[0] == KIND_END;
    next_end = desc_valid[1] && desc_kind[1] == KIND_END;

    left_a = run_left > 17'd4 ? 3'd4 : run_left[2:0];
    count_b = desc_count[0] > 17'd4 ? 3'd4 : desc_count[0][2:0];

    take_a = '0;
    if (run_valid) begin
      take_a = left_a < limit ? left_a : limit;
    end
    done_a = run_valid && {14'd0, take_a} == run_left;
    spare = limit - take_a;

    use_b = (!run_valid || done_a) && desc_valid[0] && !head_end && spare != 3'd0;
    take_b = '0;
    if (use_b) begin
      take_b = count_b < spare ? count_b : spare;
    end

    // data window of two words
    data_a = take_a != 3'd0 && !run_rle;
    data_b = use_b && desc_kind[0] != KIND_RLE;
    bits_a = run_rle ? 6'd0 : 6'(take_a * run_width);
    bits_b = desc_kind[0] == KIND_RLE ? 6'd0 : 6'(take_b * desc_width[0]);
    start_b = {desc_offset[0], 3'b000};
    // the window base comes from registers alone, ahead of the choice of runs
    if (run_valid && !run_rle) begin
      base = run_position[13:6];
    end else begin
      base = desc_offset[0][10:3];
    end
    relative_b = start_b - {base, 6'd0};
    shift_b = relative_b[6:0];
    if (data_a && data_b && (relative_b[13:7] != 7'd0 || {1'b0, relative_b[6:0]} + {2'd0, bits_b} > 8'd128)) begin
      use_b = 1'b0;
      data_b = 1'b0;
      take_b = '0;
    end
    consumed_end = use_b ? start_b + {8'd0, bits_b} : run_position + {8'd0, bits_a};
    done_b = use_b && {14'd0, take_b} == desc_count[0];

    end_a = data_a ? {2'd0, run_position[5:0]} + {2'd0, bits_a} : 8'd0;
    end_b = data_b ? {1'b0, shift_b} + {2'd0, bits_b} : 8'd0;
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

    clip = need_valid && need_close && take_a + take_b == need_left;

    pop = 2'd0;
    skipping_next = skipping;
    release_next = release_word;
    section_end = 1'b0;
    run_valid_next = run_valid;
    run_rle_next = run_rle;
    run_left_next = run_left;
    run_value_next = run_value;
    run_position_next = run_position;
    run_width_next = run_width;
    after_end = 1'b0;

    if (skipping) begin
      fire = 1'b1;
      if (head_end) begin
        pop = 2'd1;
        release_next = desc_offset[0][10:3];
        skipping_next = 1'b0;
      end else if (desc_valid[0] && next_end) begin
        pop = 2'd2;
        release_next = desc_offset[1][10:3];
        skipping_next = 1'b0;
      end else if (desc_valid[1]) begin
        pop = 2'd2;
        release_next = desc_end_word[1];
      end else if (desc_valid[0]) begin
        pop = 2'd1;
        release_next = desc_end_word[0];
      end
    end else begin
      fire = room && data_ready;

      if (run_valid && !done_a) begin
        run_left_next = run_left - {14'd0, take_a};
        run_position_next = run_position + {8'd0, bits_a};
      end else if (use_b && !done_b) begin
        run_valid_next = 1'b1;
        run_rle_next = desc_kind[0] == KIND_RLE;
        run_left_next = desc_count[0] - {14'd0, take_b};
        run_value_next = desc_value[0];
        run_position_next = start_b + {8'd0, bits_b};
        run_width_next = desc_width[0];
        pop = 2'd1;
      end else begin
        run_valid_next = 1'b0;
        if (use_b) begin
          pop = 2'd1;
        end
      end

      if (clip) begin
        // the page needs no more indices: drop the rest of the section
        section_end = 1'b1;
        run_valid_next = 1'b0;
        pop = use_b ? 2'd1 : 2'd0;
        after_end = use_b ? next_end : head_end;
        if (after_end) begin
          pop = pop + 2'd1;
          release_next = use_b ? desc_offset[1][10:3] : desc_offset[0][10:3];
        end else begin
          // release the cut run too, since the prepass may need words past it to find the section end
          skipping_next = 1'b1;
          if (use_b) begin
            release_next = desc_end_word[0];
          end else if (run_valid) begin
            release_next = run_end_word;
          end
        end
      end else if ((!run_valid || done_a) && !use_b && head_end) begin
        section_end = 1'b1;
        pop = 2'd1;
        release_next = desc_offset[0][10:3];
      end else if (done_b && next_end) begin
        section_end = 1'b1;
        pop = 2'd2;
        release_next = desc_offset[1][10:3];
      end

      // an empty run also releases, so a row of them never outgrows the prepass window
      if (!section_end && (take_a != '0 || use_b)) begin
        release_next = consumed_end[13:6];
      end
    end
  end

  logic emit;

  assign emit = !skipping && fire && (take_a != 3'd0 || take_b != 3'd0 || section_end);
  assign desc_pop = (skipping || fire) ? pop : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      release_word <= '0;
      skipping <= 1'b0;
    end else if (skipping || fire) begin
      run_valid <= run_valid_next;
      release_word <= release_next;
      skipping <= skipping_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skipping && fire) begin
      run_rle <= run_rle_next;
      run_left <= run_left_next;
      run_value <= run_value_next;
      run_position <= run_position_next;
      run_width <= run_width_next;
    end
  end

  // index count bookkeeping

  logic [2:0]  emitted;
  logic        load_need;

  assign emitted = emit ? take_a + take_b : 3'd0;
  assign delivered_total = delivered + {14'd0, delivered_pending};
  // a section that ends in the cycle of the load used that count, so the count is consumed either way
  assign load_need = !need_valid && present_skip == 3'd0 && present_valid;
  assign present_pop = (present_skip != 3'd0 && present_valid) || load_need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_valid <= 1'b0;
      need <= '0;
      need_pending <= '0;
      delivered <= '0;
      delivered_pending <= '0;
      present_skip <= '0;
    end else begin
      // delivered adds the previous cycle's count, which keeps the adder off the run choice
      if (emit && section_end) begin
        need_valid <= 1'b0;
        delivered <= '0;
        delivered_pending <= '0;
      end else begin
        delivered <= delivered + {14'd0, delivered_pending};
        delivered_pending <= emitted;
      end

      if (load_need) begin
        need_valid <= !(emit && section_end);
        need <= present_total > delivered_total ? present_total - delivered_total : 17'd0;
        need_pending <= emitted;
      end else if (need_valid) begin
        need <= need > {14'd0, need_pending} ? need - {14'd0, need_pending} : 17'd0;
        need_pending <= emitted;
      end

      if (emit && section_end && !need_valid && !load_need) begin
        present_skip <= present_skip + 3'd1 - 3'((present_skip != 3'd0 && present_valid));
      end else if (present_skip != 3'd0 && present_valid) begin
        present_skip <= present_skip - 3'd1;
      end
    end
  end

  // second stage: extract the indices

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (emit) begin
      stage_valid <= 1'b1;
    end else begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    begin
      stage_end <= section_end;
      stage_take_a <= take_a;
      stage_take_b <= take_b;
      stage_rle_a <= run_rle;
      stage_rle_b <= desc_kind[0] == KIND_RLE;
      stage_value_a <= run_value;
      stage_value_b <= desc_value[0];
      stage_shift_a <= run_position[5:0];
      stage_shift_b <= shift_b;
      stage_width_a <= run_width;
      stage_width_b <= desc_width[0];
      stage_window <= {word_data[WB'(base + 8'd1)], word_data[base[WB-1:0]]};
    end
  end

  logic [3:0][8:0] values;

  always_comb begin
    logic [127:0]    field_a;
    logic [127:0]    field_b;
    logic [8:0]      mask_a;
    logic [8:0]      mask_b;
    logic [3:0][8:0] from_a;
    logic [3:0][8:0] from_b;
    field_a = stage_window >> stage_shift_a;
    field_b = stage_window >> stage_shift_b;
    mask_a = 9'((10'd1 << stage_width_a) - 10'd1);
    mask_b = 9'((10'd1 << stage_width_b) - 10'd1);
    for (int k = 0; k < 4; k++) begin
      logic [35:0] part_a;
      logic [35:0] part_b;
      part_a = field_a[35:0] >> (k * stage_width_a);
      part_b = field_b[35:0] >> (k * stage_width_b);
      from_a[k] = stage_rle_a ? stage_value_a : part_a[8:0] & mask_a;
      from_b[k] = stage_rle_b ? stage_value_b : part_b[8:0] & mask_b;
    end
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < stage_take_a) begin
        values[k] = from_a[k];
      end else begin
        values[k] = from_b[2'(3'(k) - stage_take_a)];
      end
    end
  end

  // decoded groups

  logic [DEPTH-1:0][35:0] queue_index;
  logic [DEPTH-1:0][2:0]  queue_size;
  logic [DEPTH-1:0]       queue_end;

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
        queue_index[e] <= values;
        queue_size[e] <= stage_take_a + stage_take_b;
        queue_end[e] <= stage_end;
      end
    end
  end

  assign group_valid = queue_count != '0;
  assign group_index = queue_index[queue_read[QB-1:0]];
  assign group_count = queue_size[queue_read[QB-1:0]];
  assign group_end = queue_end[queue_read[QB-1:0]];

endmodule
