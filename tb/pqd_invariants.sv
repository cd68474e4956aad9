`timescale 1ns/1ps

// The testbench's runs with checks on signals inside the block. It is kept apart from pqd_tb, which sign-off
// also runs on netlists, where these names do not exist.
module pqd_invariants;

  localparam int LANES = 4;
  localparam logic [2:0] STATE_RUNS = 3'd2;
  localparam logic [2:0] STATE_BITS = 3'd3;
  localparam logic [1:0] KIND_BITS = 2'd1;
  localparam int HOLD_HEADER = 0;
  localparam logic [1:0] USER_HEADER = 2'd0;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam real SETTLE = 0.05;

  pqd_tb bench ();

  task automatic stop(string message);
    $display("error: %s: core cycle %0d, time %0t: %s", bench.test_name, bench.cycle, $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // array reads whose bounds rest on invariants
  always @(negedge bench.core_clk) begin
    if (bench.dut.u_level_prepass.rst_n) begin
      level_need: assert (bench.dut.u_level_prepass.first.need <= 3'd5)
        else stop($sformatf("level prepass: run header and value of %0d bytes", bench.dut.u_level_prepass.first.need));

      // chunk is local to the parse step, so it is seen as the values of the chunk queued (eight a group) and as
      // the groups taken off the run
      if (bench.dut.u_level_prepass.state inside {STATE_RUNS, STATE_BITS}) begin
        level_chunk: assert ((!(bench.dut.u_level_prepass.push_a && bench.dut.u_level_prepass.entry_a.kind == KIND_BITS)
                              || bench.dut.u_level_prepass.entry_a.count <= 17'd64)
                             && (!(bench.dut.u_level_prepass.state == STATE_BITS && bench.dut.u_level_prepass.push_a)
                                 || bench.dut.u_level_prepass.groups_left - bench.dut.u_level_prepass.groups_next <= 20'd8))
          else stop($sformatf("level prepass: chunk of %0d values, %0d groups taken",
                              bench.dut.u_level_prepass.entry_a.count,
                              bench.dut.u_level_prepass.groups_left - bench.dut.u_level_prepass.groups_next));
      end
    end

    if (bench.dut.u_index_prepass.rst_n) begin
      index_need: assert (bench.dut.u_index_prepass.first.need <= 3'd5)
        else stop($sformatf("index prepass: run header and value of %0d bytes", bench.dut.u_index_prepass.first.need));

      if (bench.dut.u_index_prepass.state inside {STATE_RUNS, STATE_BITS}) begin
        index_chunk: assert ((!(bench.dut.u_index_prepass.push_a && bench.dut.u_index_prepass.entry_a.kind == KIND_BITS)
                              || bench.dut.u_index_prepass.entry_a.count <= 17'd64)
                             && (!(bench.dut.u_index_prepass.state == STATE_BITS && bench.dut.u_index_prepass.push_a)
                                 || bench.dut.u_index_prepass.groups_left - bench.dut.u_index_prepass.groups_next <= 20'd8))
          else stop($sformatf("index prepass: chunk of %0d values, %0d groups taken",
                              bench.dut.u_index_prepass.entry_a.count,
                              bench.dut.u_index_prepass.groups_left - bench.dut.u_index_prepass.groups_next));
      end
    end

    if (bench.dut.u_null_align.rst_n) begin
      lanes_wanted: assert (bench.dut.u_null_align.wanted <= 3'(LANES))
        else stop($sformatf("null alignment: %0d values wanted", bench.dut.u_null_align.wanted));
      lanes_taken: assert (bench.dut.u_null_align.take_values <= 3'(LANES))
        else stop($sformatf("null alignment: %0d values taken", bench.dut.u_null_align.take_values));
    end
  end

  // input flow control, cycle by cycle, against the CTRL and STATUS bits as the core holds them
  bit waiting = 1'b0;
  bit take_due = 1'b0;
  int wait_beat = -1;
  int wait_kind = 0;
  bit resync_seen = 1'b0;

  always @(negedge bench.core_clk) begin
    bit free;
    #(SETTLE);
    if (!bench.core_armed || !bench.core_rst_n) begin
      waiting = 1'b0;
      take_due = 1'b0;
    end else begin
      if (!bench.dut.cfg_enable && bench.s_axis_tready) begin
        stop("s_axis_tready high in a cycle in which CTRL.ENABLE reads 0");
      end
      if (bench.dut.port_enable && bench.dut.cfg_enable && bench.port_empty && !bench.s_axis_tready) begin
        stop("s_axis_tready low with the port gate open, CTRL.ENABLE reading 1 and the input buffer empty");
      end

      if (take_due) begin
        if (!bench.s_axis_tready) begin
          stop($sformatf("s_axis_tready low in the cycle after beat %0d was taken", wait_beat));
        end
        take_due = 1'b0;
        waiting = 1'b0;
      end else if (waiting) begin
        free = wait_kind == HOLD_HEADER ? bench.dut.cfg_bitmap_ready : !bench.dut.st_page_in_flight;
        if (bench.dut.cfg_enable && free) begin
          if (bench.s_axis_tready) begin
            stop($sformatf("s_axis_tready high in the cycle in which beat %0d is taken", wait_beat));
          end
          take_due = 1'b1;
        end else if (bench.s_axis_tready) begin
          if (!resync_seen) begin
            stop($sformatf("s_axis_tready rose while beat %0d still waits", wait_beat));
          end
          waiting = 1'b0;
        end
      end else if (bench.hold_beat >= 0 && bench.accepted >= bench.hold_beat + 2 && !bench.s_axis_tready) begin
        waiting = 1'b1;
        wait_beat = bench.hold_beat;
        wait_kind = bench.hold_kind;
      end
      // RESYNC discards the waiting beat as it is taken
      resync_seen = bench.dut.st_resync_pending || bench.dut.cmd_resync;
    end
  end

  // STATUS.HEADER_WAITING against the head of the input buffer. An APB read never executes in the cycle in which a
  // waiting header is taken, so the bit that the register block reads from is checked in every core cycle as well
  // as in the read data of every STATUS read that the block executes.
  int status_reads = 0;
  int waiting_reads = 0;
  int header_takes = 0;

  always @(negedge bench.core_clk) begin
    bit at_head;
    bit header_waits;
    bit taken;
    #(SETTLE);
    if (bench.core_armed && bench.dut.u_in_stream.rst_n) begin
      at_head = bench.dut.u_in_stream.head_valid && bench.dut.u_in_stream.at_start
                && bench.dut.u_in_stream.head.user == USER_HEADER;
      header_waits = at_head && !bench.dut.u_in_stream.resync && !bench.dut.cmd_resync && !bench.dut.cfg_bitmap_ready;
      taken = at_head && bench.dut.u_in_stream.accept;
      header_takes += int'(taken);
      header_waiting: assert (bench.dut.u_core_regs.st_header_waiting == header_waits
                              && !(taken && bench.dut.u_core_regs.st_header_waiting))
        else stop($sformatf("HEADER_WAITING is %b, the header wait %b, a header taken %b",
                            bench.dut.u_core_regs.st_header_waiting, header_waits, taken));

      if (bench.dut.u_core_regs.execute && !bench.dut.u_core_regs.write
          && bench.dut.u_core_regs.address == ADDRESS_STATUS) begin
        status_reads++;
        waiting_reads += int'(header_waits);
        status_read: assert (bench.dut.u_core_regs.read_data[2] == header_waits
                             && !(taken && bench.dut.u_core_regs.read_data[2]))
          else stop($sformatf("STATUS read executed with HEADER_WAITING %b, the header wait %b, a header taken %b",
                              bench.dut.u_core_regs.read_data[2], header_waits, taken));
      end
    end
  end

  final begin
    $display("INVARIANTS %0d STATUS reads, %0d of them with a header waiting, %0d headers taken", status_reads,
             waiting_reads, header_takes);
  end

endmodule
