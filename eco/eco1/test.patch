diff --git a/model/pqd_model.py b/model/pqd_model.py
index 19a1167..cd47219 100644
--- a/model/pqd_model.py
+++ b/model/pqd_model.py
@@ -1,6 +1,6 @@
 #!/usr/bin/env python3
 
-ID_VALUE = 0x5051_4401
+ID_VALUE = 0x5051_4402
 
 ADDRESS = {
     "ID": 0x000,
@@ -11,6 +11,7 @@ ADDRESS = {
     "PAGES_DONE": 0x014,
     "PAGES_DROPPED": 0x018,
     "VALUES_SENT": 0x01C,
+    "VALUES_FILTERED": 0x020,
     "BITMAP": 0x100,
 }
 
@@ -250,6 +251,7 @@ class PageResult:
         self.events = 0
         self.uncertain = 0
         self.early = False
+        self.filtered = 0
 
     def tail_empty_allowed(self):
         """A trailing beat with no value may close a page whose last value is not its last level."""
@@ -311,6 +313,8 @@ def decode_page(header, level_data, index_data, dictionary, dict_size, bitmap):
                 raise ModelError(f"bitmap bit {index} is undefined since the core reset")
             if selected:
                 result.values.append((offset, dictionary[index], rank))
+            else:
+                result.filtered += 1
         rank += 1
     result.events |= EVENT["PAGE_DONE"]
     return result
@@ -354,6 +358,7 @@ class Block:
         self.pages_done = 0
         self.pages_dropped = 0
         self.values_sent = 0
+        self.values_filtered = 0
         self.page = None
         self.section = None
 
@@ -474,6 +479,7 @@ class Block:
         self.uncertain |= result.uncertain
         self.pages_done = (self.pages_done + 1) & MASK32
         self.values_sent = (self.values_sent + len(result.values)) & MASK32
+        self.values_filtered = (self.values_filtered + result.filtered) & MASK32
         self.pages.append(result)
 
     def flag(self, name):
@@ -522,6 +528,8 @@ class Block:
             return self.pages_dropped, MASK32
         if address == ADDRESS["VALUES_SENT"]:
             return self.values_sent, MASK32
+        if address == ADDRESS["VALUES_FILTERED"]:
+            return self.values_filtered, MASK32
         return 0, MASK32
 
     def irq(self):
@@ -634,6 +642,34 @@ def selftest():
     block.queue = section_beats(KIND_INDICES, bytes([9]) + rle_run(8, 1, 9), _Fixed())
     block.advance()
     assert len(block.pages) == 2 and block.events & EVENT["MALFORMED"]
+    # VALUES_FILTERED: bitmap zeros only, not nulls, out-of-range indices, dropped or discarded pages
+    levels = packed_run([1, 0, 1, 1, 0, 1, 1, 1], 1)
+    indices = bytes([2]) + packed_run([0, 1, 2, 3, 2, 0, 0, 0], 2)
+    header = Header(header_word(8, 1, 1, len(levels)))
+    result = decode_page(header, levels, indices, [10, 11, 12] + [0] * 509, 3, [True, False, False] + [None] * 509)
+    assert [(offset, value) for offset, value, _ in result.values] == [(0, 10), (7, 10)]
+    assert result.filtered == 3 and result.events == EVENT["PAGE_DONE"] | EVENT["INDEX_RANGE"]
+    block = Block()
+    page = [header_beat(8, 1, 1, len(levels))] + section_beats(KIND_LEVELS, levels, _Fixed())
+    page += section_beats(KIND_INDICES, indices, _Fixed())
+    block.write(ADDRESS["CTRL"], 5)
+    block.queue = list(page)
+    block.advance()
+    assert block.pages_dropped == 1 and block.read(ADDRESS["VALUES_FILTERED"]) == (0, MASK32)
+    block.write(ADDRESS["CTRL"], 1)
+    for word in range(16):
+        block.write(ADDRESS["BITMAP"] + 4 * word, 1 if word == 0 else 0)
+    block.queue = dictionary_beats([10, 11, 12], _Fixed()) + page
+    block.advance()
+    block.write(ADDRESS["CTRL"], 5)
+    block.advance()
+    assert block.values_filtered == 3 and block.values_sent == 2
+    block.write(ADDRESS["CTRL"], 7)
+    block.queue = list(page) + page
+    block.advance()
+    assert block.values_filtered == 6 and block.events & EVENT["MALFORMED"]
+    block.reset()
+    assert block.read(ADDRESS["VALUES_FILTERED"]) == (0, MASK32) and ID_VALUE == 0x5051_4402
     return True
 
 
diff --git a/tb/pqd_tb.sv b/tb/pqd_tb.sv
index 4fa48a0..147b956 100644
--- a/tb/pqd_tb.sv
+++ b/tb/pqd_tb.sv
@@ -35,6 +35,8 @@ module pqd_tb;
   localparam logic [7:0] OP_STEP = 8'h12;
   localparam logic [7:0] OP_SCAN_RESET = 8'h13;
   localparam logic [7:0] OP_STEADY = 8'h14;
+  localparam logic [7:0] OP_READ_BETWEEN = 8'h40;
+  localparam logic [7:0] OP_WAIT_EVENT = 8'h41;
 
   localparam int HOLD_HEADER = 0;
   localparam int HOLD_DICT = 1;
@@ -50,6 +52,9 @@ module pqd_tb;
 
   localparam logic [11:0] ADDRESS_CTRL = 12'h004;
   localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
+  localparam logic [11:0] ADDRESS_EVENTS = 12'h00C;
+  localparam logic [11:0] ADDRESS_VALUES_FILTERED = 12'h020;
+  localparam logic [31:0] ID_VALUE = 32'h5051_4402;
 
   // ports
   logic         core_clk = 1'b0;
@@ -117,6 +122,7 @@ module pqd_tb;
   int           page_start [0:MAX_PAGES-1];
   string        test_name = "workload";
   string        file_name = "";
+  string        cases_dir = "tests/cases";
   int           seed = 1;
   real          core_period = 0.909;
   real          core_low = 0.455;
@@ -742,9 +748,11 @@ module pqd_tb;
     repeat (length) @(posedge core_clk);
     #(CORE_DRIVE);
     core_rst_n = 1'b1;
-    if (record[65]) begin
+    if (record[65] && record[66]) begin
+      probe_filtered_after_core_reset();
+    end else if (record[65]) begin
       apb_transfer(1'b0, 12'h000, '0, read_data, error, abandoned);
-      if (error ? read_data !== '0 : read_data !== 32'h5051_4401) begin
+      if (error ? read_data !== '0 : read_data !== ID_VALUE) begin
         fail($sformatf("ID read in the first APB cycle after a core reset gave %h, pslverr %b", read_data, error));
       end
     end
@@ -871,7 +879,7 @@ module pqd_tb;
     end
     apb_chain = write;
     apb_transfer(1'b0, 12'h000, '0, read_data, error, abandoned);
-    if (error || read_data !== 32'h5051_4401) begin
+    if (error || read_data !== ID_VALUE) begin
       fail($sformatf("ID read after a core reset gave %h, pslverr %b", read_data, error));
     end
     if (write) begin
@@ -894,7 +902,7 @@ module pqd_tb;
     apb_now = 1'b1;
     apb_now_time = $realtime;
     apb_transfer(1'b0, 12'h000, '0, read_data, error, abandoned);
-    if (error || read_data !== 32'h5051_4401) begin
+    if (error || read_data !== ID_VALUE) begin
       fail($sformatf("ID read at the APB reset release gave %h, pslverr %b (scan_mode %b)", read_data, error, scan_mode));
     end
     latency = apb_done_time - release_time;
@@ -946,6 +954,53 @@ module pqd_tb;
     end
   endtask
 
+  // VALUES_FILTERED
+  task automatic probe_filtered_after_core_reset();
+    logic [31:0] read_data;
+    bit error;
+    bit abandoned;
+    for (int tries = 0; tries < 8; tries++) begin
+      apb_transfer(1'b0, ADDRESS_VALUES_FILTERED, '0, read_data, error, abandoned);
+      if (read_data !== '0) begin
+        fail($sformatf("VALUES_FILTERED read %0d after a core reset gave %h, pslverr %b", tries, read_data, error));
+      end
+      if (!error) begin
+        return;
+      end
+    end
+    fail("VALUES_FILTERED reads still end with apb_pslverr long after a core reset");
+  endtask
+
+  task automatic do_read_between(logic [127:0] record);
+    logic [31:0] read_data;
+    bit error;
+    bit abandoned;
+    apb_transfer(1'b0, record[11:0], '0, read_data, error, abandoned);
+    if (error || read_data < record[43:12] || read_data > record[75:44]) begin
+      fail($sformatf("read of %h gave %0d, pslverr %b, expected %0d to %0d",
+                     record[11:0], read_data, error, record[43:12], record[75:44]));
+    end
+  endtask
+
+  task automatic do_wait_event(logic [127:0] record);
+    logic [31:0] read_data;
+    bit error;
+    bit abandoned;
+    int tries;
+    tries = 0;
+    read_data = '0;
+    while ((read_data & 32'(record[10:0])) == '0) begin
+      if (tries == int'(record[31:16])) begin
+        fail($sformatf("EVENTS bits %h not set after %0d reads", record[10:0], tries));
+      end
+      apb_transfer(1'b0, ADDRESS_EVENTS, '0, read_data, error, abandoned);
+      if (error) begin
+        fail("EVENTS read ended with apb_pslverr");
+      end
+      tries++;
+    end
+  endtask
+
   task automatic run_script();
     logic [127:0] record;
     int pointer;
@@ -1024,6 +1079,11 @@ module pqd_tb;
         OP_APB_ABANDON: do_apb_abandon(record);
         OP_SCAN_RESET: do_scan_reset(record);
         OP_STEP: current_step = int'(record[31:0]);
+        OP_READ_BETWEEN: begin
+          apb_chain = (script[pointer + 1][127:120] inside {OP_WRITE, OP_READ}) && chance(50);
+          do_read_between(record);
+        end
+        OP_WAIT_EVENT: do_wait_event(record);
         default: fail($sformatf("unknown script record %h", record));
       endcase
       pointer++;
@@ -1066,12 +1126,14 @@ module pqd_tb;
     end
     if ($value$plusargs("period_ns=%f", core_period)) begin
     end
+    if ($value$plusargs("cases=%s", cases_dir)) begin
+    end
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
     core_low = $floor(core_period * 500.0 + 0.5) / 1000.0;
     core_high = core_period - core_low;
     apb_phase = 1.3 + (seed % 7) * 1.1;
-    file_name = (test_name == "random") ? $sformatf("tests/cases/random_%0d.hex", seed)
-                                        : $sformatf("tests/cases/%s.hex", test_name);
+    file_name = (test_name == "random") ? $sformatf("%s/random_%0d.hex", cases_dir, seed)
+                                        : $sformatf("%s/%s.hex", cases_dir, test_name);
     for (int word = 0; word < MEMORY_WORDS; word++) begin
       script[word] = '0;
     end
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 5cd3035..4d2bb71 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -37,6 +37,8 @@ OP_APB_ABANDON = 0x11
 OP_STEP = 0x12
 OP_SCAN_RESET = 0x13
 OP_STEADY = 0x14
+OP_READ_BETWEEN = 0x40
+OP_WAIT_EVENT = 0x41
 OP_HEAD = 0xFE
 
 # expected records
@@ -156,7 +158,8 @@ class Case:
             self.op(OP_EXPECT_IRQ, int(level))
 
     def check_state(self):
-        for name in ("CTRL", "STATUS", "EVENTS", "PAGES_DONE", "PAGES_DROPPED", "VALUES_SENT", "IRQ_ENABLE"):
+        for name in ("CTRL", "STATUS", "EVENTS", "PAGES_DONE", "PAGES_DROPPED", "VALUES_SENT", "VALUES_FILTERED",
+                     "IRQ_ENABLE"):
             self.read(ADDRESS[name])
         self.expect_irq()
 
@@ -192,10 +195,11 @@ class Case:
             self.model.gate = beat
         self.sync_model()
 
-    def core_reset(self, length, at_gate=False, probe=False):
+    def core_reset(self, length, at_gate=False, probe=False, probe_filtered=False):
         self.sync_model()
         resume = len(self.model.pages)
-        self.op(OP_CORE_RESET, length | resume << 32 | int(at_gate) << 64 | int(probe) << 65)
+        self.op(OP_CORE_RESET, length | resume << 32 | int(at_gate) << 64 | int(probe) << 65
+                | int(probe_filtered) << 66)
         self.model.reset()
         self.model.gate = None
         self.synced = self.model.accepted
@@ -233,6 +237,12 @@ class Case:
     def apb_abandon(self, address, delay, length):
         self.op(OP_APB_ABANDON, (address & 0xFFF) | delay << 12 | length << 20)
 
+    def read_between(self, address, low, high):
+        self.op(OP_READ_BETWEEN, (address & 0xFFF) | low << 12 | high << 44)
+
+    def wait_event(self, mask, tries=400):
+        self.op(OP_WAIT_EVENT, mask | tries << 16)
+
     # firmware steps
 
     def load_bitmap(self, bitmap):
@@ -456,6 +466,149 @@ def random_page_spec(rng, dict_size, kind=None):
                       end_nulls=end_nulls)
 
 
+# VALUES_FILTERED
+
+def filtered_reads(case, low, first, shares=(20, 50, 80)):
+    # reads while the pages pushed from input beat first decode; low is the count while no page was in flight
+    case.sync_model()
+    if case.model.page is not None or case.model.queue:
+        raise model.ModelError(f"{case.name}: pages still open, so the count after them is not known")
+    high = case.model.values_filtered
+    last = case.model.accepted
+    for share in shares:
+        case.op(OP_WAIT_BEATS, first + (last - first) * share // 100)
+        case.read_between(ADDRESS["VALUES_FILTERED"], low, high)
+
+
+def filtered_at_page_done(case, spec, behind=None):
+    case.wait_idle()
+    case.clear_events()
+    case.page(spec)
+    through = case.model.values_filtered
+    if behind is not None:
+        case.page(behind)
+    case.wait_event(EVENT["PAGE_DONE"])
+    case.read_between(ADDRESS["VALUES_FILTERED"], through, case.model.values_filtered)
+
+
+def page_done_pages(case):
+    rng = case.rng
+    case.step("a read after PAGE_DONE includes every filtered value of the page, with the east port stalling")
+    dict_size = case.model.dict_size
+    packed = Style(rle=0.2, max_groups=20)
+    for ready, behind in (((READY_RANDOM, 10, 0), True), ((READY_BURSTS, 30, 400), True),
+                          ((READY_RANDOM, 50, 0), False), ((READY_HIGH, 100, 0), False)):
+        case.tready(*ready)
+        spec = build_page(rng, dict_size, rng.randint(300, 1500), 2, 3, 0.2, width=9, index_style=packed)
+        follow = build_page(rng, dict_size, 600, 1, None, 0.2, width=9) if behind else None
+        filtered_at_page_done(case, spec, follow)
+        if case.model.pages[-1 - int(behind)].values == [] or not case.model.values_filtered:
+            raise model.ModelError(f"{case.name}: the page neither sends nor filters values")
+    # the east port stays low, so the page's first beat and its m_axis_tlast are still to leave
+    case.tready(READY_LOW)
+    kept = case.model.bitmap.index(True)
+    cleared = case.model.bitmap.index(False)
+    filtered_at_page_done(case, ((2003, 0, 0, 0), None, bytes([9]) + model.rle_run(3, kept, 9)
+                                 + model.rle_run(2000, cleared, 9)))
+    case.tready(READY_HIGH)
+    finish(case)
+
+
+def resync_filtered(case):
+    rng = case.rng
+    dict_size = case.model.dict_size
+    case.step("RESYNC discards a page's index section; the page ends early and nothing of it is counted")
+    header, levels, indices = build_page(rng, dict_size, 300, 1, None, 0.2)
+    beats = case.page_beats((header, levels, indices))
+    index_start = 1 + max(1, (len(levels) + 7) // 8)
+    case.push(beats[:index_start])
+    case.wait_beats()
+    # the last level beat must be taken from the input buffer before RESYNC is written
+    case.wait_cycles(100)
+    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY | CTRL_RESYNC)
+    case.push(beats[index_start:])
+    case.page(build_page(rng, dict_size, 200, 2, 3, 0.3))
+    finish(case)
+    if not case.model.pages[-2].early:
+        raise model.ModelError(f"{case.name}: the page cut by RESYNC did not end early")
+    case.step("RESYNC discards a whole page")
+    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY | CTRL_RESYNC)
+    case.page(build_page(rng, dict_size, 400, 1, None, 0.2))
+    case.page(build_page(rng, dict_size, 200, 0, None, 0.0))
+    finish(case)
+
+
+def dropped_filtered(case):
+    rng = case.rng
+    case.step("dropped pages whose indices the bitmap drops, between good pages")
+    zeros = [index for index in range(case.model.dict_size) if case.model.bitmap[index] is False]
+    if not zeros:
+        raise model.ModelError(f"{case.name}: the bitmap has no zero")
+    levels = model.rle_run(64, 1, 1)
+    indices = bytes([9]) + model.encode_runs([("rle", [rng.choice(zeros)] * 40, None),
+                                              ("packed", [rng.choice(zeros) for _ in range(24)], None)], 9)
+    for header in ((0, 1, 1, len(levels)), (64, 3, 1, len(levels)), (64, 1, 1, 1025), (64, 1, 0, len(levels)),
+                   (65537, 1, 1, len(levels))):
+        case.page((header, levels, indices))
+        case.page(((64, 1, 1, len(levels)), levels, indices))
+    finish(case)
+    case.step("pages dropped for an invalid dictionary")
+    bitmap = list(case.model.bitmap)
+    case.load_dictionary(random_entries(rng, 513), bitmap, ready=False)
+    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
+    for _ in range(3):
+        case.page(((64, 1, 1, len(levels)), levels, indices))
+    finish(case)
+    case.load_dictionary(random_entries(rng, 512), bitmap)
+    case.page(((64, 1, 1, len(levels)), levels, indices))
+    finish(case)
+
+
+def long_count(case):
+    case.step("two pages of 65,536 filtered values take the count past 2^17")
+    cleared = case.model.bitmap.index(False)
+    for _ in range(2):
+        case.page(((65536, 0, 0, 0), None, bytes([9]) + model.rle_run(65536, cleared, 9)))
+    finish(case)
+    if case.model.values_filtered < 1 << 17:
+        raise model.ModelError(f"{case.name}: the count stays below 2^17")
+
+
+def reset_while_filtering(case):
+    rng = case.rng
+    case.step("core reset while every lane filters a value in each cycle")
+    bitmap = list(case.model.bitmap)
+    low = case.model.values_filtered
+    case.page(((8000, 0, 0, 0), None, bytes([9]) + model.rle_run(8000, bitmap.index(False), 9)))
+    case.wait_beats()
+    case.wait_cycles(300)
+    case.read_between(ADDRESS["VALUES_FILTERED"], low + 1, case.model.values_filtered - 1)
+    case.core_reset(3, probe=True, probe_filtered=True)
+    case.check_state()
+    case.load_dictionary(random_entries(rng, 512), bitmap, wait=False)
+    case.page(build_page(rng, 512, 200, 1, None, 0.3))
+    finish(case)
+
+
+def filtered_pages(case):
+    rng = case.rng
+    case.step("index width 0 with bitmap bit 0 clear: every present value is filtered")
+    case.load_dictionary(random_entries(rng, 1), [False] + [True] * 511)
+    for level_count in (1001, 7, 64):
+        case.page(build_page(rng, 1, level_count, 1, None, 0.3, width=0))
+    case.page(build_page(rng, 1, 300, 0, None, 0.0, width=0))
+    finish(case)
+    case.step("four values filtered a cycle, and kept, filtered and out-of-range values mixed across the lanes")
+    bitmap = random_bitmap(rng, 0.5)
+    case.load_dictionary(random_entries(rng, 300), bitmap)
+    case.page(((4000, 0, 0, 0), None, bytes([9]) + model.rle_run(4000, bitmap.index(False), 9)))
+    packed = Style(rle=0.0, max_groups=30)
+    for level_width in (0, 1, 2):
+        case.page(build_page(rng, 300, 2000, level_width, None, 0.3, width=9, index_style=packed,
+                             range_rate=0.2))
+    finish(case)
+
+
 # runs
 
 def case_workload():
@@ -501,8 +654,10 @@ def case_random(seed):
             case.step(f"dictionary of {dict_size} entries, bitmap density {density}")
             case.load_dictionary(random_entries(rng, dict_size), random_bitmap(rng, density))
         case.step("random pages")
+        low, first = case.model.values_filtered, case.model.accepted
         for _ in range(14):
             case.page(random_page_spec(rng, dict_size))
+        filtered_reads(case, low, first)
         case.step("a run of small pages")
         for _ in range(10):
             case.page(random_page_spec(rng, dict_size, "small"))
@@ -619,6 +774,7 @@ def case_directed():
         case.page(build_page(rng, 100, 400, 1, None, 0.2, width=7, range_rate=0.3))
     case.page(build_page(rng, 100, 64, 0, None, 0.0, width=9, range_rate=1.0))
     finish(case)
+    filtered_pages(case)
     # kept last, so a hang on the leftover indices cuts no other step short
     case.load_dictionary(random_entries(rng, 512), random_bitmap(rng, 0.8))
     leftover_pages(case)
@@ -772,6 +928,8 @@ def case_limits():
     case.page(((65536, 2, 2, len(levels)), levels, bytes([1]) + model.encode_runs(index_runs, 1)))
     case.page(((1, 0, 0, 0), None, bytes([9]) + model.rle_run(1, 0, 9)))
     finish(case)
+    dropped_filtered(case)
+    long_count(case)
     return case
 
 
@@ -946,6 +1104,7 @@ def case_apb():
     case.push(model.section_beats(KIND_LEVELS, bytes(range(40)), rng))
     case.page(build_page(rng, 64, 150, 2, 3, 0.3))
     finish(case)
+    resync_filtered(case)
     case.step("every event, then apb_irq for each enable bit")
     case.load_dictionary(random_entries(rng, 513), bitmap, ready=False)
     case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
@@ -1013,7 +1172,7 @@ def case_resets():
     finish(case)
 
     case.step("core reset with the input idle, then ENABLE without RESYNC")
-    case.core_reset(2, probe=True)
+    case.core_reset(2, probe=True, probe_filtered=True)
     case.check_state()
     entries = random_entries(rng, 300)
     case.push(model.dictionary_beats(entries, rng))
@@ -1050,6 +1209,7 @@ def case_resets():
         case.tready(READY_RANDOM, 50)
         big = build_page(rng, 512, 4000, 0, None, 0.0, width=1, index_style=Style(rle=0.0, max_groups=500))
         open_page = len(case.model.pages)
+        low = case.model.values_filtered
         case.page(big)
         spec = build_page(rng, 512, 300, 2, 3, 0.3, width=9, index_style=Style(rle=0.9, max_rle=60))
         _, levels, indices = spec
@@ -1063,7 +1223,10 @@ def case_resets():
         case.tready(READY_HOLD_WHEN_OPEN, 50, page=open_page)
         case.op(OP_WAIT_OPEN, open_page)
         case.wait_beats(cut)
-        case.core_reset(5 + 3 * len(where), at_gate=True, probe=True)
+        if not low:
+            raise model.ModelError("no value filtered before the core reset")
+        case.read_between(ADDRESS["VALUES_FILTERED"], low, case.model.values_filtered + spec[0][0])
+        case.core_reset(5 + 3 * len(where), at_gate=True, probe=True, probe_filtered=where == "index")
         case.tready(READY_HIGH)
         case.wait_cycles(60)
         case.check_state()
@@ -1102,16 +1265,19 @@ def case_resets():
     case.load_dictionary(entries, bitmap, wait=False)
     case.page(build_page(rng, 512, 150, 1, None, 0.3))
     finish(case)
+    reset_while_filtering(case)
 
     case.step("APB reset alone while pages decode")
     case.write(ADDRESS["IRQ_ENABLE"], EVENT["PAGE_DONE"])
     case.tready(READY_RANDOM, 70)
     case.tvalid(10)
     pages = [random_page_spec(rng, 512, "wide") for _ in range(4)]
+    low = case.model.values_filtered
     for spec in pages:
         case.page(spec)
     case.wait_beats(case.synced + 100)
     case.apb_reset(3, ADDRESS["IRQ_ENABLE"])
+    case.read_between(ADDRESS["VALUES_FILTERED"], low, case.model.values_filtered)
     case.wait_beats(case.synced + 400)
     case.apb_abandon(ADDRESS["STATUS"], 2, 4)
     case.read(ADDRESS["IRQ_ENABLE"])
@@ -1126,6 +1292,9 @@ def case_resets():
     case.expect_irq()
     case.apb_reset(2, ADDRESS["EVENTS"])
     case.expect_irq()
+    if not case.model.values_filtered:
+        raise model.ModelError("VALUES_FILTERED is 0 where an APB reset must leave it")
+    case.apb_reset(2, ADDRESS["VALUES_FILTERED"])
     case.write(ADDRESS["IRQ_ENABLE"], 0)
     finish(case)
 
@@ -1225,9 +1394,12 @@ def case_backpressure():
     for _ in range(3):
         case.page(build_page(rng, 512, 2000, 1, None, 0.2, width=9, level_style=short, index_style=short))
     case.page(build_page(rng, 512, 1500, 0, None, 0.0, width=5, index_style=short))
+    case.wait_idle()
     case.step("random pages under random stalls on both sides")
+    low, first = case.model.values_filtered, case.model.accepted
     for _ in range(12):
         case.page(random_page_spec(rng, 512))
+    filtered_reads(case, low, first)
     finish(case)
     case.step("section changes with the east port held low keep s_axis_tready high")
     case.tvalid(30)
@@ -1244,6 +1416,7 @@ def case_backpressure():
     case.hold_east(False)
     case.tvalid(0)
     finish(case)
+    page_done_pages(case)
     return case
 
 
