module prepass_pair #(
  parameter string NAME = "level",
  parameter bit    INDEX = 1'b1,
  parameter int    WORDS = 8,
  parameter int    DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  longint unsigned        cycle,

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

  logic                   record_pop_r30;
  logic [7:0]             read_pointer_r30;
  logic                   buffer_read_r30;
  logic [6:0]             buffer_address_r30;
  logic [WORDS-1:0][63:0] word_data_r30;
  logic [7:0]             word_tail_r30;
  logic [1:0]             desc_valid_r30;
  logic [1:0][1:0]        desc_kind_r30;
  logic [1:0][16:0]       desc_count_r30;
  logic [1:0][8:0]        desc_value_r30;
  logic [1:0][10:0]       desc_offset_r30;
  logic [1:0][3:0]        desc_width_r30;
  logic [1:0][1:0]        desc_max_level_r30;
  logic [1:0]             desc_short_r30;
  logic                   ev_malformed_r30;

  pqd_prepass #(
    .INDEX (INDEX),
    .WORDS (WORDS),
    .DEPTH (DEPTH)
  ) u_current (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_complete  (record_complete),
    .record_start     (record_start),
    .record_end       (record_end),
    .record_count     (record_count),
    .record_width     (record_width),
    .record_max_level (record_max_level),
    .record_pop       (record_pop),
    .write_pointer    (write_pointer),
    .read_pointer     (read_pointer),
    .buffer_read      (buffer_read),
    .buffer_address   (buffer_address),
    .buffer_data      (buffer_data),
    .word_data        (word_data),
    .word_tail        (word_tail),
    .word_release     (word_release),
    .desc_valid       (desc_valid),
    .desc_kind        (desc_kind),
    .desc_count       (desc_count),
    .desc_value       (desc_value),
    .desc_offset      (desc_offset),
    .desc_width       (desc_width),
    .desc_max_level   (desc_max_level),
    .desc_short       (desc_short),
    .desc_pop         (desc_pop),
    .ev_malformed     (ev_malformed)
  );

  pqd_prepass_r30 #(
    .INDEX (INDEX),
    .WORDS (WORDS),
    .DEPTH (DEPTH)
  ) u_r30 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_complete  (record_complete),
    .record_start     (record_start),
    .record_end       (record_end),
    .record_count     (record_count),
    .record_width     (record_width),
    .record_max_level (record_max_level),
    .record_pop       (record_pop_r30),
    .write_pointer    (write_pointer),
    .read_pointer     (read_pointer_r30),
    .buffer_read      (buffer_read_r30),
    .buffer_address   (buffer_address_r30),
    .buffer_data      (buffer_data),
    .word_data        (word_data_r30),
    .word_tail        (word_tail_r30),
    .word_release     (word_release),
    .desc_valid       (desc_valid_r30),
    .desc_kind        (desc_kind_r30),
    .desc_count       (desc_count_r30),
    .desc_value       (desc_value_r30),
    .desc_offset      (desc_offset_r30),
    .desc_width       (desc_width_r30),
    .desc_max_level   (desc_max_level_r30),
    .desc_short       (desc_short_r30),
    .desc_pop         (desc_pop),
    .ev_malformed     (ev_malformed_r30)
  );

  // every output is compared at every edge, except that a descriptor field is compared only while its valid bit
  // is high: release 4.0 writes the two queue slots past the write pointer on every step, so a slot that
  // desc_valid does not cover holds a stale entry that release 3.0 never wrote
  logic mismatch;

  `define DIFF_CHECK(port) \
    if (port !== port``_r30) begin \
      $display("DIFF FAIL prepass cycle %0d: %s %s is %h, release 3.0 has %h", cycle, NAME, `"port`", port, \
               port``_r30); \
      mismatch = 1'b1; \
    end

  `define DIFF_CHECK_VALID(port, slot) \
    if (desc_valid[slot] && port[slot] !== port``_r30[slot]) begin \
      $display("DIFF FAIL prepass cycle %0d: %s %s[%0d] is %h, release 3.0 has %h", cycle, NAME, `"port`", slot, \
               port[slot], port``_r30[slot]); \
      mismatch = 1'b1; \
    end

  always @(posedge clk) begin
    mismatch = 1'b0;
    `DIFF_CHECK(record_pop)
    `DIFF_CHECK(read_pointer)
    `DIFF_CHECK(buffer_read)
    `DIFF_CHECK(buffer_address)
    `DIFF_CHECK(word_data)
    `DIFF_CHECK(word_tail)
    `DIFF_CHECK(desc_valid)
    `DIFF_CHECK(ev_malformed)
    for (int slot = 0; slot < 2; slot++) begin
      `DIFF_CHECK_VALID(desc_kind, slot)
      `DIFF_CHECK_VALID(desc_count, slot)
      `DIFF_CHECK_VALID(desc_value, slot)
      `DIFF_CHECK_VALID(desc_offset, slot)
      `DIFF_CHECK_VALID(desc_width, slot)
      `DIFF_CHECK_VALID(desc_max_level, slot)
      `DIFF_CHECK_VALID(desc_short, slot)
    end
    if (mismatch) begin
      $fatal(1, "%s prepass differs from release 3.0 at cycle %0d", NAME, cycle);
    end
  end

  // counts that show what the stimulus reached

  longint unsigned record_pops;
  longint unsigned run_pops;
  longint unsigned packed_pops;
  longint unsigned end_pops;
  longint unsigned short_ends;
  longint unsigned double_pops;
  longint unsigned queue_full;
  longint unsigned malformed;
  longint unsigned open_pushes;
  longint unsigned packed_steps;
  longint unsigned pair_pushes;

  always @(posedge clk) begin
    record_pops += 64'(record_pop);
    for (int slot = 0; slot < 2; slot++) begin
      if (desc_pop > 2'(slot)) begin
        run_pops += 64'(desc_kind[slot] == 2'd0);
        packed_pops += 64'(desc_kind[slot] == 2'd1);
        end_pops += 64'(desc_kind[slot] == 2'd2);
        short_ends += 64'(desc_kind[slot] == 2'd2 && desc_short[slot]);
      end
    end
    double_pops += 64'(desc_pop == 2'd2);
    queue_full += 64'(rst_n && !u_r30.queue_room);
    malformed += 64'(ev_malformed);

    // steps of release 3.0's copy: runs parsed while the section still arrives, steps in BITS, and pushes of both
    // entries
    if (rst_n && u_r30.advance) begin
      open_pushes += 64'(u_r30.state == 3'd2 && !record_complete && u_r30.push_a);
      packed_steps += 64'(u_r30.state == 3'd3 && u_r30.push_a);
      pair_pushes += 64'(u_r30.push_a && u_r30.push_b);
    end
  end

  function automatic bit report();
    $display("reached: %s prepass: %0d record pops, %0d run, %0d bit-packed and %0d end descriptors popped (%0d short)",
             NAME, record_pops, run_pops, packed_pops, end_pops, short_ends);
    $display("reached: %s prepass: %0d double pops, %0d cycles with the queue full, %0d malformed runs", NAME,
             double_pops, queue_full, malformed);
    $display("reached: %s prepass: %0d runs parsed before the section's end arrived, %0d steps in a bit-packed run",
             NAME, open_pushes, packed_steps);
    $display("reached: %s prepass: %0d pushes of two entries", NAME, pair_pushes);
    return record_pops != 0 && run_pops != 0 && packed_pops != 0 && end_pops != 0 && double_pops != 0
           && queue_full != 0 && malformed != 0 && (INDEX || short_ends != 0) && open_pushes != 0
           && packed_steps != 0 && pair_pushes != 0;
  endfunction

endmodule
