diff --git a/model/pqd_model.py b/model/pqd_model.py
index cd47219..c826f88 100644
--- a/model/pqd_model.py
+++ b/model/pqd_model.py
@@ -1,6 +1,6 @@
 #!/usr/bin/env python3
 
-ID_VALUE = 0x5051_4402
+ID_VALUE = 0x5051_4403
 
 ADDRESS = {
     "ID": 0x000,
@@ -361,6 +361,8 @@ class Block:
         self.values_filtered = 0
         self.page = None
         self.section = None
+        # beats of the queue that the port has taken into the input buffer
+        self.buffered = 0
 
     # input
 
@@ -383,8 +385,21 @@ class Block:
     def advance(self):
         while not self.blocked():
             self.accept(self.queue.pop(0))
+        self.fill()
         self.present()
 
+    def fill(self):
+        # the port fills the two-entry buffer only while ENABLE is 1; what it holds stays there while ENABLE is 0
+        if self.enable:
+            room = 2 if self.gate is None else max(0, min(2, self.gate - self.accepted))
+            self.buffered = min(room, len(self.queue))
+        else:
+            self.buffered = min(self.buffered, len(self.queue))
+
+    def header_waiting(self):
+        return (self.buffered != 0 and self.queue[0].kind == KIND_HEADER and self.section is None
+                and not self.resync and not self.bitmap_ready)
+
     def present(self):
         # a header or dictionary that waits at the input already ends the page's missing sections, and a
         # later RESYNC that discards it leaves the page ended
@@ -517,7 +532,8 @@ class Block:
         if address == ADDRESS["CTRL"]:
             return int(self.enable) | int(self.resync) << 1 | int(self.bitmap_ready) << 2, MASK32
         if address == ADDRESS["STATUS"]:
-            return int(self.dict_valid) | (self.dict_size if self.dict_valid else 0) << 16, MASK32
+            return (int(self.dict_valid) | int(self.header_waiting()) << 2
+                    | (self.dict_size if self.dict_valid else 0) << 16), MASK32
         if address == ADDRESS["EVENTS"]:
             return self.events & ~self.uncertain & MASK32, ~self.uncertain & MASK32
         if address == ADDRESS["IRQ_ENABLE"]:
@@ -623,10 +639,22 @@ def selftest():
     block.queue += section_beats(KIND_INDICES, bytes([1]) + packed_run([1, 0] + [0] * 6, 1), _Fixed())
     block.advance()
     assert block.accepted == 2 and block.dict_size == 2 and len(block.queue) == 2
+    assert block.read(ADDRESS["STATUS"]) == (0x0002_0005, MASK32)
     for word in range(16):
         assert not block.write(ADDRESS["BITMAP"] + 4 * word, 0xFFFF_FFFF if word == 0 else 0)
+    # HEADER_WAITING: ENABLE does not enter it, BITMAP_READY and a pending RESYNC do
+    block.write(ADDRESS["CTRL"], 0)
+    block.advance()
+    assert block.header_waiting()
+    block.write(ADDRESS["CTRL"], 4)
+    block.advance()
+    assert not block.header_waiting() and block.accepted == 2
+    block.write(ADDRESS["CTRL"], 1)
+    block.advance()
+    assert block.header_waiting()
     block.write(ADDRESS["CTRL"], 5)
     block.advance()
+    assert not block.header_waiting() and not block.queue
     assert [(offset, value) for offset, value, _ in block.pages[0].values] == [(0, 6), (1, 5)]
     assert block.write(ADDRESS["BITMAP"], 0) and block.events & EVENT["BITMAP_REJECTED"]
     # a dictionary waits behind a page that expects its index section; RESYNC discards it
@@ -669,7 +697,17 @@ def selftest():
     block.advance()
     assert block.values_filtered == 6 and block.events & EVENT["MALFORMED"]
     block.reset()
-    assert block.read(ADDRESS["VALUES_FILTERED"]) == (0, MASK32) and ID_VALUE == 0x5051_4402
+    assert block.read(ADDRESS["VALUES_FILTERED"]) == (0, MASK32) and ID_VALUE == 0x5051_4403
+    # a pending RESYNC clears HEADER_WAITING, and a core reset empties the input buffer
+    block.write(ADDRESS["CTRL"], 1)
+    block.queue = [header_beat(8, 0, 0, 0), header_beat(8, 0, 0, 0)]
+    block.advance()
+    assert block.buffered == 2 and block.read(ADDRESS["STATUS"]) == (4, MASK32)
+    block.write(ADDRESS["CTRL"], 2)
+    block.advance()
+    assert block.read(ADDRESS["STATUS"]) == (0, MASK32) and block.buffered == 2
+    block.reset()
+    assert block.read(ADDRESS["STATUS"]) == (0, MASK32)
     return True
 
 
diff --git a/tb/pqd_invariants.sv b/tb/pqd_invariants.sv
index ff8b24d..4e8a322 100644
--- a/tb/pqd_invariants.sv
+++ b/tb/pqd_invariants.sv
@@ -9,6 +9,8 @@ module pqd_invariants;
   localparam logic [2:0] STATE_BITS = 3'd3;
   localparam logic [1:0] KIND_BITS = 2'd1;
   localparam int HOLD_HEADER = 0;
+  localparam logic [1:0] USER_HEADER = 2'd0;
+  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
   localparam real SETTLE = 0.05;
 
   pqd_tb bench ();
@@ -112,4 +114,44 @@ module pqd_invariants;
     end
   end
 
+  // STATUS.HEADER_WAITING against the head of the input buffer. An APB read never executes in the cycle in which a
+  // waiting header is taken, so the bit that the register block reads from is checked in every core cycle as well
+  // as in the read data of every STATUS read that the block executes.
+  int status_reads = 0;
+  int waiting_reads = 0;
+  int header_takes = 0;
+
+  always @(negedge bench.core_clk) begin
+    bit at_head;
+    bit header_waits;
+    bit taken;
+    #(SETTLE);
+    if (bench.core_armed && bench.dut.u_in_stream.rst_n) begin
+      at_head = bench.dut.u_in_stream.head_valid && bench.dut.u_in_stream.at_start
+                && bench.dut.u_in_stream.head.user == USER_HEADER;
+      header_waits = at_head && !bench.dut.u_in_stream.resync && !bench.dut.cmd_resync && !bench.dut.cfg_bitmap_ready;
+      taken = at_head && bench.dut.u_in_stream.accept;
+      header_takes += int'(taken);
+      header_waiting: assert (bench.dut.u_core_regs.st_header_waiting == header_waits
+                              && !(taken && bench.dut.u_core_regs.st_header_waiting))
+        else stop($sformatf("HEADER_WAITING is %b, the header wait %b, a header taken %b",
+                            bench.dut.u_core_regs.st_header_waiting, header_waits, taken));
+
+      if (bench.dut.u_core_regs.execute && !bench.dut.u_core_regs.write
+          && bench.dut.u_core_regs.address == ADDRESS_STATUS) begin
+        status_reads++;
+        waiting_reads += int'(header_waits);
+        status_read: assert (bench.dut.u_core_regs.read_data[2] == header_waits
+                             && !(taken && bench.dut.u_core_regs.read_data[2]))
+          else stop($sformatf("STATUS read executed with HEADER_WAITING %b, the header wait %b, a header taken %b",
+                              bench.dut.u_core_regs.read_data[2], header_waits, taken));
+      end
+    end
+  end
+
+  final begin
+    $display("INVARIANTS %0d STATUS reads, %0d of them with a header waiting, %0d headers taken", status_reads,
+             waiting_reads, header_takes);
+  end
+
 endmodule
diff --git a/tb/pqd_tb.sv b/tb/pqd_tb.sv
index 147b956..88b2f30 100644
--- a/tb/pqd_tb.sv
+++ b/tb/pqd_tb.sv
@@ -51,10 +51,11 @@ module pqd_tb;
   localparam int READY_HOLD_WHEN_OPEN = 4;
 
   localparam logic [11:0] ADDRESS_CTRL = 12'h004;
+  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
   localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] ADDRESS_EVENTS = 12'h00C;
   localparam logic [11:0] ADDRESS_VALUES_FILTERED = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h5051_4402;
+  localparam logic [31:0] ID_VALUE = 32'h5051_4403;
 
   // ports
   logic         core_clk = 1'b0;
@@ -748,7 +749,9 @@ module pqd_tb;
     repeat (length) @(posedge core_clk);
     #(CORE_DRIVE);
     core_rst_n = 1'b1;
-    if (record[65] && record[66]) begin
+    if (record[67]) begin
+      probe_status_after_core_reset();
+    end else if (record[65] && record[66]) begin
       probe_filtered_after_core_reset();
     end else if (record[65]) begin
       apb_transfer(1'b0, 12'h000, '0, read_data, error, abandoned);
@@ -971,6 +974,28 @@ module pqd_tb;
     fail("VALUES_FILTERED reads still end with apb_pslverr long after a core reset");
   endtask
 
+  // STATUS back to back from the first APB cycle after a core reset: every bit reads 0, HEADER_WAITING included
+  task automatic probe_status_after_core_reset();
+    logic [31:0] read_data;
+    bit error;
+    bit abandoned;
+    error = 1'b1;
+    for (int tries = 0; tries < 8 && error; tries++) begin
+      apb_chain = 1'b1;
+      apb_transfer(1'b0, ADDRESS_STATUS, '0, read_data, error, abandoned);
+      if (read_data !== '0) begin
+        fail($sformatf("STATUS read %0d after a core reset gave %h, pslverr %b", tries, read_data, error));
+      end
+    end
+    if (error) begin
+      fail("STATUS reads still end with apb_pslverr long after a core reset");
+    end
+    apb_transfer(1'b0, 12'h000, '0, read_data, error, abandoned);
+    if (error || read_data !== ID_VALUE) begin
+      fail($sformatf("ID read after a core reset gave %h, pslverr %b", read_data, error));
+    end
+  endtask
+
   task automatic do_read_between(logic [127:0] record);
     logic [31:0] read_data;
     bit error;
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 4d2bb71..76e7ca4 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -15,6 +15,8 @@ MEMORY_WORDS = 1 << 18
 CTRL_ENABLE = 1
 CTRL_RESYNC = 2
 CTRL_READY = 4
+STATUS_IN_FLIGHT = 2
+STATUS_WAITING = 4
 
 # script records
 OP_BEAT = 0x01
@@ -76,6 +78,8 @@ class Case:
         self.synced = 0
         self.idle = True
         self.steps = 0
+        # input beats taken by the port before the last core reset
+        self.reset_base = 0
 
     # plumbing
 
@@ -157,6 +161,15 @@ class Case:
         if level is not None:
             self.op(OP_EXPECT_IRQ, int(level))
 
+    def read_status(self, in_flight=None):
+        # the input has settled, so a header that waits is at the head of the input buffer
+        expect, mask = self.model.read(ADDRESS["STATUS"])
+        if in_flight is None:
+            mask &= ~STATUS_IN_FLIGHT
+        elif in_flight:
+            expect |= STATUS_IN_FLIGHT
+        self.read(ADDRESS["STATUS"], expect, mask)
+
     def check_state(self):
         for name in ("CTRL", "STATUS", "EVENTS", "PAGES_DONE", "PAGES_DROPPED", "VALUES_SENT", "VALUES_FILTERED",
                      "IRQ_ENABLE"):
@@ -195,14 +208,15 @@ class Case:
             self.model.gate = beat
         self.sync_model()
 
-    def core_reset(self, length, at_gate=False, probe=False, probe_filtered=False):
+    def core_reset(self, length, at_gate=False, probe=False, probe_filtered=False, probe_status=False):
         self.sync_model()
         resume = len(self.model.pages)
         self.op(OP_CORE_RESET, length | resume << 32 | int(at_gate) << 64 | int(probe) << 65
-                | int(probe_filtered) << 66)
+                | int(probe_filtered) << 66 | int(probe_status) << 67)
         self.model.reset()
         self.model.gate = None
         self.synced = self.model.accepted
+        self.reset_base = self.model.accepted
         self.idle = True
 
     def drop_buffered(self, count):
@@ -210,11 +224,13 @@ class Case:
         del self.model.queue[:count]
         self.model.accepted += count
         self.synced = self.model.accepted
+        self.reset_base = self.model.accepted
 
-    def apb_reset(self, length, probe_address=None):
+    def apb_reset(self, length, probe_address=None, expect=None):
         fields = length
         if probe_address is not None:
-            expect, _ = self.model.read(probe_address)
+            if expect is None:
+                expect, _ = self.model.read(probe_address)
             fields |= 1 << 32 | probe_address << 33 | expect << 45
         self.op(OP_APB_RESET, fields)
 
@@ -224,6 +240,7 @@ class Case:
         resume = len(self.model.pages)
         self.model.reset()
         self.synced = self.model.accepted
+        self.reset_base = self.model.accepted
         return resume
 
     def scan_reset(self, apb_length, core_length):
@@ -232,6 +249,7 @@ class Case:
         self.model.reset()
         self.model.gate = None
         self.synced = self.model.accepted
+        self.reset_base = self.model.accepted
         self.idle = True
 
     def apb_abandon(self, address, delay, length):
@@ -881,6 +899,7 @@ def case_limits():
         case.wait_beats()
         case.wait_cycles(300)
         case.read(ADDRESS["STATUS"], 2, 2)
+        case.read_status(in_flight=True)
         case.read(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
         case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY | CTRL_RESYNC)
         case.wait_beats()
@@ -950,11 +969,14 @@ def case_dict():
     case.hold_header(after_dict)
     case.wait_beats(after_dict + 2)
     case.read(ADDRESS["CTRL"], CTRL_ENABLE)
+    case.read_status(in_flight=False)
     bitmap = random_bitmap(rng, 0.5)
     case.load_bitmap(bitmap)
+    case.read_status(in_flight=False)
     case.hold_open()
     case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
     case.expect_rise()
+    case.read_status()
     finish(case)
     case.step("bitmap write while BITMAP_READY is 1")
     case.write(ADDRESS["BITMAP"] + 8, 0xFFFF_FFFF)
@@ -972,17 +994,20 @@ def case_dict():
     held = case.hold_header()
     case.page(build_page(rng, 400, 700, 1, None, 0.3))
     case.wait_beats(held + 2)
+    case.read_status(in_flight=True)
     case.write(ADDRESS["BITMAP"], 0x1234_5678, in_flight=True)
     case.write(ADDRESS["BITMAP"] + 4, 0, in_flight=True)
     case.wait_cycles(300)
     case.tready(READY_RANDOM, 50)
     case.wait_pages()
     case.wait_cycles(64)
+    case.read_status(in_flight=False)
     bitmap = random_bitmap(rng, 0.3)
     case.load_bitmap(bitmap)
     case.hold_open()
     case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
     case.expect_rise()
+    case.read_status()
     case.tready(READY_HIGH)
     finish(case)
     case.step("dictionary arriving while a page drains under backpressure")
@@ -994,7 +1019,8 @@ def case_dict():
     case.push(model.dictionary_beats(third, rng))
     case.wait_beats(before_dict + 2)
     case.wait_cycles(600)
-    case.read(ADDRESS["STATUS"], 2, 2)
+    # the dictionary that waits is no header; its size is still the old one's
+    case.read(ADDRESS["STATUS"], STATUS_IN_FLIGHT, STATUS_IN_FLIGHT | STATUS_WAITING)
     case.wait_cycles(600)
     case.hold_open()
     case.tready(READY_BURSTS, 40, 200)
@@ -1021,11 +1047,32 @@ def case_dict():
     # the header must still wait, so no page is in flight
     case.read(ADDRESS["STATUS"], 0, 2)
     case.read(ADDRESS["CTRL"], CTRL_READY)
+    case.read_status(in_flight=False)
     case.hold_open()
     case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
     case.expect_rise()
     finish(case)
 
+    case.step("ENABLE written 0 while a header waits for BITMAP_READY: HEADER_WAITING stays 1")
+    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
+    waiting = case.hold_header()
+    case.page(build_page(rng, 20, 200, 2, 3, 0.3, width=5))
+    case.wait_beats(waiting + 2)
+    case.read_status(in_flight=False)
+    case.write(ADDRESS["CTRL"], 0)
+    case.wait_cycles(40)
+    case.read_status(in_flight=False)
+    case.read(ADDRESS["CTRL"], 0)
+    case.write(ADDRESS["CTRL"], CTRL_READY)
+    case.read_status(in_flight=False)
+    case.write(ADDRESS["CTRL"], 0)
+    case.read_status(in_flight=False)
+    case.hold_open()
+    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
+    case.expect_rise()
+    case.read_status()
+    finish(case)
+
     case.step("ENABLE written 0 and 1 again while level and index beats stream in")
     case.tvalid(30)
     packed = Style(rle=0.1, max_groups=8)
@@ -1046,17 +1093,47 @@ def case_dict():
     case.page(((8, 0, 0, 0), None, bytes([5]) + model.rle_run(8, 3, 5)))
     case.page(build_page(rng, 20, 100, 1, None, 0.3, width=5))
     case.wait_beats(waiting + 2)
+    case.read_status(in_flight=False)
     case.hold_open()
     case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_RESYNC)
     case.expect_rise()
     case.wait_beats()
     second = case.hold_header()
     case.wait_beats(second + 2)
+    case.read_status(in_flight=False)
     case.load_bitmap([True] * 512)
     case.hold_open()
     case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
     case.expect_rise()
     finish(case)
+
+    case.step("RESYNC written with ENABLE 0 while a header waits: HEADER_WAITING reads 0 from the write on")
+    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
+    waiting = case.hold_header()
+    case.page(((8, 0, 0, 0), None, bytes([5]) + model.rle_run(8, 3, 5)))
+    case.wait_beats(waiting + 2)
+    case.read_status(in_flight=False)
+    # ENABLE falls in a write of its own: a write executes while ENABLE still reads 1, so RESYNC in the same write
+    # would discard the header at once
+    case.write(ADDRESS["CTRL"], 0)
+    case.read_status(in_flight=False)
+    case.write(ADDRESS["CTRL"], CTRL_RESYNC)
+    case.read_status(in_flight=False)
+    case.wait_cycles(40)
+    case.read(ADDRESS["CTRL"], CTRL_RESYNC)
+    case.read_status(in_flight=False)
+    case.hold_open()
+    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
+    case.expect_rise()
+    case.wait_idle()
+    case.check_state()
+    case.clear_events()
+    case.step("the next header waits again after the discard")
+    case.page(build_page(rng, 20, 100, 1, None, 0.3, width=5))
+    case.wait_idle()
+    case.check_state()
+    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
+    finish(case)
     return case
 
 
@@ -1154,6 +1231,46 @@ def case_apb():
     return case
 
 
+def header_wait_resets(case, bitmap):
+    rng = case.rng
+    few_runs = Style(rle=1.0, min_rle=500, max_rle=900)
+    for entry in (0, 1):
+        case.step(f"a header waits for BITMAP_READY while the east port drains a page (input buffer entry {entry}): "
+                  "APB reset alone, then core reset alone")
+        case.load_dictionary(random_entries(rng, 512), bitmap)
+        case.tready(READY_RANDOM, 10)
+        # the waiting header takes each entry of the two-entry input buffer in turn
+        while True:
+            beats = case.page_beats(build_page(rng, 512, 4000, 0, None, 0.0, width=9, index_style=few_runs))
+            if (case.model.accepted + len(beats) - case.reset_base) % 2 == entry:
+                break
+        case.push(beats)
+        case.write(ADDRESS["CTRL"], CTRL_ENABLE)
+        waiting = case.hold_header()
+        case.page(build_page(rng, 512, 300, 1, None, 0.3))
+        case.wait_beats(waiting + 2)
+        case.wait_cycles(20)
+        case.read_status(in_flight=True)
+        expect, _ = case.model.read(ADDRESS["STATUS"])
+        case.apb_reset(3, ADDRESS["STATUS"], expect | STATUS_IN_FLIGHT)
+        case.read(ADDRESS["CTRL"], CTRL_ENABLE)
+        case.core_reset(4, probe_status=True)
+        case.drop_buffered(2)
+        case.tready(READY_HIGH)
+        case.check_state()
+
+    case.step("after the core reset HEADER_WAITING stays 0 until a header reaches the head again")
+    case.load_dictionary(random_entries(rng, 512), bitmap, ready=False)
+    case.wait_idle()
+    case.check_state()
+    case.clear_events()
+    case.page(build_page(rng, 512, 200, 2, 3, 0.3))
+    case.wait_idle()
+    case.check_state()
+    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
+    finish(case)
+
+
 def case_resets():
     case = Case("resets", 701, 300000)
     rng = case.rng
@@ -1265,6 +1382,7 @@ def case_resets():
     case.load_dictionary(entries, bitmap, wait=False)
     case.page(build_page(rng, 512, 150, 1, None, 0.3))
     finish(case)
+    header_wait_resets(case, bitmap)
     reset_while_filtering(case)
 
     case.step("APB reset alone while pages decode")
diff --git a/tests/counters/counters_tb.sv b/tests/counters/counters_tb.sv
index 12a3f0a..3278b5e 100644
--- a/tests/counters/counters_tb.sv
+++ b/tests/counters/counters_tb.sv
@@ -108,6 +108,7 @@ module counters_tb;
     .st_dict_valid(1'b0),
     .st_dict_size(10'd0),
     .st_page_in_flight(1'b0),
+    .st_header_waiting(1'b0),
     .bm_wr_valid(),
     .bm_wr_word(),
     .bm_wr_data(),
diff --git a/tests/xprop/xprop_tb.sv b/tests/xprop/xprop_tb.sv
index aa4b5f9..e5501fc 100644
--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -260,7 +260,7 @@ module xprop_tb;
 
     $display("XPROP samples=%0d unknown=%0d faults=%0d identity=%h pages=%0d values=%0d", samples, unknown, faults,
              identity, pages_out, values_out);
-    if (unknown == 0 && faults == 0 && identity === 32'h5051_4402 && pages_out == 1 && values_out == 8) begin
+    if (unknown == 0 && faults == 0 && identity === 32'h5051_4403 && pages_out == 1 && values_out == 8) begin
       $display("XPROP PASS");
     end else begin
       $display("XPROP FAIL");
