module pqd_null_align #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stall,

  input  logic                  level_valid,
  input  logic [7:0]            level_present,
  input  logic [3:0]            level_count,
  input  logic                  level_end,
  input  logic                  level_short,
  output logic                  level_pop,

  input  logic                  index_valid,
  input  logic [35:0]           index_value,
  input  logic [2:0]            index_count,
  input  logic                  index_end,
  output logic                  index_pop,

  output logic                  issue_valid,
  output logic                  issue_page_end,
  output logic [LANES-1:0]      issue_lane_valid,
  output logic [LANES*9-1:0]    issue_index,
  output logic [LANES*16-1:0]   issue_offset,

  output logic                  ev_levels_short,
  output logic                  ev_indices_short
);

  typedef enum logic [1:0] {
    NORMAL,
    DRAIN,
    DISCARD
  } mode_t;

  mode_t           mode;
  logic [15:0]     level_window;
  logic [15:0]     level_here;
  logic            level_last;
  logic            level_cut;
  logic [7:0][8:0] index_window;
  logic [3:0]      index_fill;
  logic            index_last;
  logic [2:0]      wanted;
  logic [15:0]     page_offset;
  logic [3:0]      offset_pending;

  // present levels among the first eight

  logic [7:0]      present;
  logic [7:0][3:0] rank;
  logic [7:0]      consumed;
  logic [3:0]      take_levels;
  logic [8:0]      take_onehot;
  logic [2:0]      take_values;
  logic            index_short;
  logic            page_done;
  logic            page_end;

  always_comb begin
    logic [1:0] pair_0;
    logic [1:0] pair_1;
    logic [1:0] pair_2;
    logic [1:0] pair_3;
    logic [2:0] quad_0;
    logic [2:0] quad_1;

    present = level_window[7:0] & level_here[7:0];

    pair_0 = {1'b0, present[0]} + {1'b0, present[1]};
    pair_1 = {1'b0, present[2]} + {1'b0, present[3]};
    pair_2 = {1'b0, present[4]} + {1'b0, present[5]};
    pair_3 = {1'b0, present[6]} + {1'b0, present[7]};
    quad_0 = {1'b0, pair_0} + {1'b0, pair_1};
    quad_1 = {1'b0, pair_2} + {1'b0, pair_3};
    rank[0] = {3'd0, present[0]};
    rank[1] = {2'd0, pair_0};
    rank[2] = {2'd0, pair_0} + {3'd0, present[2]};
    rank[3] = {1'b0, quad_0};
    rank[4] = {1'b0, quad_0} + {3'd0, present[4]};
    rank[5] = {1'b0, quad_0} + {2'd0, pair_2};
    rank[6] = {1'b0, quad_0} + {2'd0, pair_2} + {3'd0, present[6]};
    rank[7] = {1'b0, quad_0} + {1'b0, quad_1};

    // levels up to the first present value that gets no lane; a prefix of the window
    for (int i = 0; i < 8; i++) begin
      consumed[i] = level_here[i] && rank[i] <= {1'b0, wanted};
    end
    for (int k = 0; k <= 8; k++) begin
      take_onehot[k] = (k == 0 || consumed[k == 0 ? 0 : k - 1]) && (k == 8 || !consumed[k == 8 ? 7 : k]);
    end
    take_levels[3] = consumed[7];
    take_levels[2] = consumed[3] && !consumed[7];
    take_levels[1] = (consumed[1] && !consumed[3]) || (consumed[5] && !consumed[7]);
    take_levels[0] = (consumed[0] && !consumed[1]) || (consumed[2] && !consumed[3])
                     || (consumed[4] && !consumed[5]) || (consumed[6] && !consumed[7]);
    take_values = rank[7] < {1'b0, wanted} ? rank[7][2:0] : wanted;

    index_short = index_last && {1'b0, wanted} == index_fill && rank[7] > {1'b0, wanted};
    page_done = level_last && consumed == level_here[7:0] && !level_here[8];
    page_end = page_done || index_short;
  end

  // window advance

  logic             advance;
  logic             take_level_group;
  logic             take_index_group;
  logic [7:0]       group_here;
  logic [23:0]      level_joined;
  logic [23:0]      here_joined;
  logic [15:0]      level_shifted;
  logic [15:0]      here_shifted;
  logic [15:0]      here_kept;
  logic             level_room;
  logic [15:0][8:0] index_joined;
  logic [7:0][8:0]  index_shifted;
  logic [7:0][3:0]  keep_by_taken;
  logic [7:0]       room_by_taken;
  logic [7:0][3:0]  fill_by_taken;
  logic [3:0]       index_fill_next;
  logic [15:0]      offset_next;

  assign advance = !stall;

  always_comb begin
    logic [16:0] edge_mark;
    logic [4:0]  offset_low;
    logic [11:0] offset_high;

    // the group lands at the first free place of the window
    group_here = 8'((9'd1 << level_count) - 9'd1);
    for (int k = 0; k <= 16; k++) begin
      edge_mark[k] = (k == 0 || level_here[k == 0 ? 0 : k - 1]) && (k == 16 || !level_here[k == 16 ? 15 : k]);
    end
    for (int j = 0; j < 24; j++) begin
      level_joined[j] = j < 16 ? level_window[j] && level_here[j] : 1'b0;
      here_joined[j] = j < 16 ? level_here[j] : 1'b0;
      for (int k = 0; k <= 16; k++) begin
        if (j >= k && j - k < 8) begin
          level_joined[j] = level_joined[j] || (edge_mark[k] && level_present[j - k]);
          here_joined[j] = here_joined[j] || (edge_mark[k] && group_here[j - k]);
        end
      end
    end
    level_shifted = '0;
    here_shifted = '0;
    here_kept = '0;
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k <= 8; k++) begin
        level_shifted[j] = level_shifted[j] || (take_onehot[k] && level_joined[j + k]);
        here_shifted[j] = here_shifted[j] || (take_onehot[k] && here_joined[j + k]);
        if (j + k < 16) begin
          here_kept[j] = here_kept[j] || (take_onehot[k] && level_here[j + k]);
        end
      end
    end
    level_room = !here_kept[8];

    // at most four values are taken, so the entries past 11 are never read
    index_joined = '0;
    for (int j = 0; j < 12; j++) begin
      if (4'(j) < index_fill) begin
        index_joined[j] = index_window[j[2:0]];
      end else if (4'(j) - index_fill < 4'd4) begin
        index_joined[j] = index_value[9*(2'(4'(j) - index_fill)) +: 9];
      end else begin
        index_joined[j] = '0;
      end
    end
    for (int j = 0; j < 8; j++) begin
      index_shifted[j] = index_joined[4'(j) + {1'b0, take_values}];
    end

    // fill after each possible number of values taken, chosen once that number is known
    for (int n = 0; n < 8; n++) begin
      keep_by_taken[n] = index_fill - 4'(n);
      room_by_taken[n] = keep_by_taken[n] <= 4'd4 && !keep_by_taken[n][3];
      fill_by_taken[n] = keep_by_taken[n] + (index_valid && !index_last && room_by_taken[n] ? {1'b0, index_count} : 4'd0);
    end

    // the page offset adds the previous cycle's levels, which keeps the adder out of the window loop
    offset_low = {1'b0, page_offset[3:0]} + {1'b0, offset_pending};
    offset_high = offset_low[4] ? page_offset[15:4] + 12'd1 : page_offset[15:4];
    offset_next = {offset_high, offset_low[3:0]};

    take_level_group = 1'b0;
    take_index_group = 1'b0;
    case (mode)
      NORMAL: begin
        if (page_end) begin
          take_level_group = level_valid && (page_done || level_last);
          take_index_group = index_valid && index_last;
        end else begin
          take_level_group = level_valid && !level_last && level_room;
          take_index_group = index_valid && !index_last && room_by_taken[take_values];
        end
      end
      DRAIN: begin
        take_level_group = level_valid && !level_last && !level_here[8];
      end
      DISCARD: begin
        take_index_group = index_valid && !index_last && index_fill <= 4'd4;
      end
      default: begin
      end
    endcase

    if (mode == NORMAL && page_end) begin
      index_fill_next = take_index_group ? {1'b0, index_count} : 4'd0;
    end else if (mode == NORMAL) begin
      index_fill_next = fill_by_taken[take_values];
    end else if (take_index_group) begin
      index_fill_next = index_fill + {1'b0, index_count};
    end else if (mode == DRAIN && index_valid && index_end) begin
      index_fill_next = '0;
    end else begin
      index_fill_next = index_fill;
    end
  end

  assign level_pop = advance && (take_level_group || (mode == DISCARD && level_valid));
  assign index_pop = advance && (take_index_group || (mode == DRAIN && index_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= NORMAL;
      level_here <= '0;
      level_last <= 1'b0;
      level_cut <= 1'b0;
      index_fill <= '0;
      wanted <= '0;
      index_last <= 1'b0;
      page_offset <= '0;
      offset_pending <= '0;
    end else if (advance) begin
      index_fill <= index_fill_next;
      wanted <= index_fill_next < 4'(LANES) ? index_fill_next[2:0] : 3'(LANES);
      case (mode)
        NORMAL: begin
          if (page_end) begin
            page_offset <= '0;
            offset_pending <= '0;

            if (index_short && !level_last) begin
              mode <= DISCARD;
              level_here <= '0;
              level_last <= 1'b0;
            end else begin
              level_here <= take_level_group ? {8'd0, group_here} : 16'd0;
              level_last <= take_level_group && level_end;
              level_cut <= level_short;
            end

            if (!index_last) begin
              mode <= DRAIN;
            end else begin
              index_last <= take_index_group && index_end;
            end
          end else begin
            page_offset <= offset_next;
            offset_pending <= take_levels;
            level_here <= take_level_group ? here_shifted : here_kept;
            if (take_level_group) begin
              level_last <= level_end;
              level_cut <= level_short;
            end
            if (take_index_group) begin
              index_last <= index_end;
            end
          end
        end

        DRAIN: begin
          if (index_valid && index_end) begin
            mode <= NORMAL;
            index_last <= 1'b0;
          end
          if (take_level_group) begin
            level_here <= here_joined[15:0];
            level_last <= level_end;
            level_cut <= level_short;
          end
        end

        DISCARD: begin
          if (level_valid && level_end) begin
            mode <= NORMAL;
          end
          if (take_index_group) begin
            index_last <= index_end;
          end
        end

        default: begin
          mode <= NORMAL;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      case (mode)
        NORMAL: begin
          if (page_end) begin
            level_window <= {8'd0, level_present};
            for (int j = 0; j < 8; j++) begin
              index_window[j] <= j < 4 ? index_value[9*j +: 9] : 9'd0;
            end
          end else begin
            level_window <= level_shifted;
            index_window <= index_shifted;
          end
        end
        DRAIN: begin
          level_window <= level_joined[15:0];
        end
        DISCARD: begin
          index_window <= index_joined[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // issue register

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][8:0]  lane_index;
  logic [LANES-1:0][15:0] lane_offset;

  logic [12:0] offset_step;

  assign offset_step = offset_next[15:3] + 13'd1;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [2:0] position;
      logic [3:0] low;
      position = '0;
      for (int i = 0; i < 8; i++) begin
        if (present[i] && rank[i] == 4'(k + 1)) begin
          position = position | 3'(i);
        end
      end
      lane_valid[k] = 3'(k) < take_values;
      lane_index[k] = index_window[k];
      low = {1'b0, offset_next[2:0]} + {1'b0, position};
      lane_offset[k] = {low[3] ? offset_step : offset_next[15:3], low[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_page_end <= 1'b0;
      issue_lane_valid <= '0;
      ev_levels_short <= 1'b0;
      ev_indices_short <= 1'b0;
    end else begin
      ev_levels_short <= 1'b0;
      ev_indices_short <= 1'b0;
      if (advance) begin
        if (mode == NORMAL && (take_values != 3'd0 || page_end)) begin
          issue_valid <= 1'b1;
          issue_page_end <= page_end;
          issue_lane_valid <= lane_valid;
          ev_levels_short <= page_done && level_cut;
          ev_indices_short <= index_short;
        end else begin
          issue_valid <= 1'b0;
          issue_page_end <= 1'b0;
          issue_lane_valid <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && mode == NORMAL) begin
      for (int k = 0; k < LANES; k++) begin
        issue_index[9*k +: 9] <= lane_valid[k] ? lane_index[k] : 9'd0;
        issue_offset[16*k +: 16] <= lane_valid[k] ? lane_offset[k] : 16'd0;
      end
    end
  end

endmodule
