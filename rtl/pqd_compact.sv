module pqd_compact #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                lane_valid,
  input  logic                lane_page_end,
  input  logic [LANES-1:0]    lane_keep,
  input  logic [LANES*64-1:0] lane_value,
  input  logic [LANES*16-1:0] lane_offset,

  input  logic [1:0]          occupancy,
  output logic                stall,

  output logic                beat_push,
  output logic [255:0]        beat_value,
  output logic [63:0]         beat_offset,
  output logic [2:0]          beat_count,
  output logic                beat_last
);

  // G3 compaction input, a full cycle of wire away from the lanes
  logic             g3_valid;
  logic             g3_page_end;
  logic [LANES-1:0] g3_keep;
  logic [63:0]      g3_value  [LANES];
  logic [15:0]      g3_offset [LANES];
  logic [LANES-1:0] g3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g3_valid <= 1'b0;
      g3_page_end <= 1'b0;
      g3_keep <= '0;
    end else if (!stall) begin
      g3_valid <= lane_valid;
      g3_page_end <= lane_valid && lane_page_end;
      g3_keep <= lane_valid ? lane_keep : '0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_input
    pqd_clock_gate u_gate (
      .clk(clk),
      .enable(!stall && lane_valid && lane_keep[l]),
      .test_enable(scan_en),
      .gated_clk(g3_clk[l])
    );

    logic [63:0] value;
    logic [15:0] offset;

    always_ff @(posedge g3_clk[l]) begin
      value <= lane_value[l*64 +: 64];
      offset <= lane_offset[l*16 +: 16];
    end

    assign g3_value[l] = value;
    assign g3_offset[l] = offset;
  end

  // remainder: values of one page that wait one cycle, or a finished page's tail
  logic [2:0]  rest_count;
  logic        rest_last;
  logic [63:0] rest_value  [4];
  logic [15:0] rest_offset [4];

  // packing decision
  logic [2:0] survivors;
  logic [2:0] rank [LANES];
  logic [3:0] total;
  logic       page_end;
  logic       emit_tail;
  logic       emit_four;
  logic       emit_all;
  logic       emit;
  logic [2:0] base;
  logic [2:0] position [LANES];

  always_comb begin
    survivors = '0;
    for (int l = 0; l < LANES; l++) begin
      rank[l] = survivors;
      survivors = survivors + 3'(g3_keep[l]);
    end
  end

  assign page_end = g3_valid && g3_page_end;
  assign total = {1'b0, rest_count} + {1'b0, survivors};
  assign emit_tail = rest_last;
  assign emit_four = !rest_last && (total > 4'd4 || (total == 4'd4 && !page_end));
  assign emit_all = !rest_last && !emit_four && (page_end || rest_count != 3'd0);
  assign emit = emit_tail || emit_four || emit_all;
  assign base = emit_tail ? 3'd0 : rest_count;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      position[l] = rank[l] + base;
    end
  end

  // beat: remainder first, then this group's survivors in lane order
  logic [63:0] next_value  [4];
  logic [15:0] next_offset [4];
  logic [2:0]  next_count;
  logic        next_last;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      next_value[j] = '0;
      next_offset[j] = '0;
      if (3'(j) < rest_count) begin
        next_value[j] = rest_value[j];
        next_offset[j] = rest_offset[j];
      end
      for (int l = 0; l < LANES; l++) begin
        if (!emit_tail && g3_keep[l] && position[l] == 3'(j)) begin
          next_value[j] = next_value[j] | g3_value[l];
          next_offset[j] = next_offset[j] | g3_offset[l];
        end
      end
    end
  end

  always_comb begin
    if (emit_tail) begin
      next_count = rest_count;
    end else if (emit_four) begin
      next_count = 3'd4;
    end else begin
      next_count = total[2:0];
    end
  end

  assign next_last = emit_tail || (emit_all && page_end);

  // next remainder: survivors past the beat, or all of them when none is sent
  logic [63:0] keep_value  [4];
  logic [15:0] keep_offset [4];
  logic [2:0]  keep_count;
  logic        keep_last;
  logic [2:0]  skip;

  assign skip = emit_four ? 3'd4 : 3'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      keep_value[i] = '0;
      keep_offset[i] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (g3_keep[l] && position[l] == 3'(i) + skip) begin
          keep_value[i] = keep_value[i] | g3_value[l];
          keep_offset[i] = keep_offset[i] | g3_offset[l];
        end
      end
    end
  end

  always_comb begin
    if (emit_four) begin
      keep_count = 3'(total - 4'd4);
    end else if (emit_all) begin
      keep_count = 3'd0;
    end else begin
      keep_count = survivors;
    end
  end

  assign keep_last = (emit_tail || emit_four) && page_end;

  logic rest_clk;

  pqd_clock_gate u_rest_gate (
    .clk(clk),
    .enable(!stall && keep_count != 3'd0),
    .test_enable(scan_en),
    .gated_clk(rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    rest_value <= keep_value;
    rest_offset <= keep_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rest_count <= '0;
      rest_last <= 1'b0;
    end else if (!stall) begin
      rest_count <= keep_count;
      rest_last <= keep_last;
    end
  end

  // G4 packed beat
  logic        g4_valid;
  logic [63:0] g4_value  [4];
  logic [15:0] g4_offset [4];
  logic        g4_clk;

  pqd_clock_gate u_beat_gate (
    .clk(clk),
    .enable(!stall && emit),
    .test_enable(scan_en),
    .gated_clk(g4_clk)
  );

  always_ff @(posedge g4_clk) begin
    g4_value <= next_value;
    g4_offset <= next_offset;
    beat_count <= next_count;
    beat_last <= next_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g4_valid <= 1'b0;
    end else if (!stall) begin
      g4_valid <= emit;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_beat
    assign beat_value[j*64 +: 64] = g4_value[j];
    assign beat_offset[j*16 +: 16] = g4_offset[j];
  end

  assign beat_push = g4_valid && !stall;

  // stall when the output stage could not take two more beats without tready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= 3'(occupancy) + 3'(beat_push) >= 3'd3;
    end
  end

endmodule
