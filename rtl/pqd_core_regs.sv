module pqd_core_regs #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // register access from the APB domain
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             request,
  input  logic [9:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_write_data,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             response_error,
  output logic             reset_notice,
  output logic             irq_level,

  // input stream
  output logic             cfg_enable,
  output logic             cmd_resync,
  input  logic             st_resync_pending,
  output logic             cfg_bitmap_ready,
  input  logic             bitmap_ready_clear,
  input  logic             st_dict_valid,
  input  logic [9:0]       st_dict_size,
  input  logic             st_page_in_flight,
  input  logic             st_header_waiting,

  // bitmap loads to the broadcast
  output logic             bm_wr_valid,
  output logic [3:0]       bm_wr_word,
  output logic [31:0]      bm_wr_data,

  // events and counts
  input  logic             ev_page_done,
  input  logic             ev_drop_header,
  input  logic             ev_drop_no_dict,
  input  logic             ev_levels_short,
  input  logic             ev_indices_short,
  input  logic             ev_index_width,
  input  logic [LANES-1:0] ev_index_range,
  input  logic             ev_dict_large,
  input  logic             ev_level_length,
  input  logic             ev_malformed,
  input  logic [2:0]       values_accepted,
  input  logic [LANES-1:0] values_filtered_lanes
);

  localparam logic [31:0] IDENTITY = 32'h5051_4403;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_EVENTS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDRESS_PAGES_DONE = 10'h005;
  localparam logic [9:0] ADDRESS_PAGES_DROPPED = 10'h006;
  localparam logic [9:0] ADDRESS_VALUES_SENT = 10'h007;
  localparam logic [9:0] ADDRESS_VALUES_FILTERED = 10'h008;

  // the notice stays high for 15 cycles after the reset, longer than an APB
  // cycle, so that even the shortest core reset is seen in the APB domain
  logic [3:0] notice_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_count <= 4'hf;
      reset_notice <= 1'b1;
    end else begin
      if (notice_count != 4'h0) begin
        notice_count <= notice_count - 4'h1;
      end
      reset_notice <= notice_count != 4'h0;
    end
  end

  // request crossing
  logic request_synced;

  pqd_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_synced)
  );

  // an access counts as new only if psel has been seen low, or penable has
  // fallen, since the reset ended; the request itself rises an APB cycle
  // after psel, too late to show a reset that ends in the setup phase
  logic select_synced;
  logic enable_synced;
  logic enable_seen;
  logic access_fresh;

  pqd_sync u_select_sync (
    .clk(clk),
    .data_in(apb_psel),
    .data_out(select_synced)
  );

  pqd_sync u_enable_sync (
    .clk(clk),
    .data_in(apb_penable),
    .data_out(enable_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      access_fresh <= 1'b0;
    end else begin
      enable_seen <= enable_synced;
      if (!select_synced || (enable_seen && !enable_synced)) begin
        access_fresh <= 1'b1;
      end
    end
  end

  // a request that overlapped the reset is answered with an error and
  // changes nothing
  logic request_seen_low;
  logic request_new;
  logic capture;
  logic execute;
  logic [9:0]  address;
  logic        write;
  logic [31:0] write_data;

  assign request_new = request_synced && !acknowledge && !execute;
  assign capture = request_new && request_seen_low && access_fresh;

  always_ff @(posedge clk) begin
    if (capture) begin
      address <= request_address;
      write <= request_write;
      write_data <= request_write_data;
    end
  end

  // register decode
  logic access_ctrl;
  logic access_events;
  logic access_irq_enable;
  logic access_bitmap;
  logic write_ctrl;
  logic write_events;
  logic write_irq_enable;
  logic write_bitmap;
  logic bitmap_refused;

  assign access_ctrl = address == ADDRESS_CTRL;
  assign access_events = address == ADDRESS_EVENTS;
  assign access_irq_enable = address == ADDRESS_IRQ_ENABLE;
  assign access_bitmap = address[9:4] == 6'h04;

  assign write_ctrl = execute && write && access_ctrl;
  assign write_events = execute && write && access_events;
  assign write_irq_enable = execute && write && access_irq_enable;
  assign bitmap_refused = cfg_bitmap_ready || st_page_in_flight;
  assign write_bitmap = execute && write && access_bitmap && !bitmap_refused;

  // CTRL; a dictionary's first beat wins against a firmware set
  always_ff @(posedge clk) begin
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

  // the pulse comes in the cycle of the write, so the input stream arms its
  // discard at the same edge as ENABLE rises and takes no beat in between
  assign cmd_resync = write_ctrl && write_data[1];

  // bitmap loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_wr_valid <= 1'b0;
    end else begin
      bm_wr_valid <= write_bitmap;
    end
  end

  always_ff @(posedge clk) begin
    if (write_bitmap) begin
      bm_wr_word <= address[3:0];
      bm_wr_data <= write_data;
    end
  end

  // EVENTS, a set wins against its clear
  logic [10:0] events;
  logic [10:0] events_set;
  logic [10:0] events_clear;
  logic [10:0] irq_enable;

  assign events_set = {
    execute && write && access_bitmap && bitmap_refused,
    ev_malformed,
    ev_level_length,
    ev_dict_large,
    |ev_index_range,
    ev_index_width,
    ev_indices_short,
    ev_levels_short,
    ev_drop_no_dict,
    ev_drop_header,
    ev_page_done
  };
  assign events_clear = write_events ? write_data[10:0] : 11'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
    end else begin
      events <= (events & ~events_clear) | events_set;
      if (write_irq_enable) begin
        irq_enable <= write_data[10:0];
      end
      irq_level <= |(events & irq_enable);
    end
  end

  // counters
  logic [31:0] pages_done;
  logic [31:0] pages_dropped;
  logic [31:0] values_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_done <= '0;
      pages_dropped <= '0;
      values_sent <= '0;
    end else begin
      pages_done <= pages_done + 32'(ev_page_done);
      pages_dropped <= pages_dropped + 32'(ev_drop_header || ev_drop_no_dict);
      values_sent <= values_sent + 32'(values_accepted);
    end
  end

  // filtered values; the lane flags come from along the strip, so they are
  // summed here a cycle before the count
  logic [2:0]  filtered_sum;
  logic [31:0] values_filtered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filtered_sum <= '0;
      values_filtered <= '0;
    end else begin
      filtered_sum <= 3'($countones(values_filtered_lanes));
      values_filtered <= values_filtered + 32'(filtered_sum);
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    case (address)
      ADDRESS_ID: read_data = IDENTITY;
      ADDRESS_CTRL: read_data = {29'd0, cfg_bitmap_ready, st_resync_pending, cfg_enable};
      ADDRESS_STATUS: read_data = {6'd0, st_dict_size, 13'd0, st_header_waiting, st_page_in_flight, st_dict_valid};
      ADDRESS_EVENTS: read_data = {21'd0, events};
      ADDRESS_IRQ_ENABLE: read_data = {21'd0, irq_enable};
      ADDRESS_PAGES_DONE: read_data = pages_done;
      ADDRESS_PAGES_DROPPED: read_data = pages_dropped;
      ADDRESS_VALUES_SENT: read_data = values_sent;
      ADDRESS_VALUES_FILTERED: read_data = values_filtered;
      default: read_data = 32'd0;
    endcase
  end

  // response, held while acknowledge is high
  logic refuse;

  assign refuse = request_new && !(request_seen_low && access_fresh);

  always_ff @(posedge clk) begin
    if (execute) begin
      response_data <= write ? 32'd0 : read_data;
      response_error <= write && access_bitmap && bitmap_refused;
    end else if (refuse) begin
      response_data <= 32'd0;
      response_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
      execute <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_synced) begin
        request_seen_low <= 1'b1;
      end
      execute <= capture;
      if (execute || refuse) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
