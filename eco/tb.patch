diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 02:04:41.264448356 +0000
+++ b/tb/README.rst	2026-12-23 02:04:41.267006412 +0000
@@ -63,8 +63,20 @@
 as it is driven. The model then expects, per East channel, the ordered
 messages, and per report stream the ordered reports: codes 1 to 8 in flit
 and slot order, codes 9 to 12 in beat and lane order. The two streams are
-compared separately, and the count field of each report must follow the one
-before it.
+compared separately.
+
+A report whose code is set in ``ERR_MASK`` when its flit is driven is
+expected as masked: counted in the registers but never seen on
+``n_err_report``. The count field of a sent report must be that of the
+sent report before it, plus one, plus the masked reports counted between
+them. Masked reports of its own stream from earlier flits or beats are
+counted before it, and those of its own flit or beat after it. Masked
+reports of the other stream may fall on either side, so the count field
+decides how many of them, in their order, come before it. Where that
+depends on a beat still held on ``e_rsp``, the report waits for the beat,
+and so do the reports behind it. When both streams have masked reports
+ahead of the first sent one, ``ERR_FIRST`` may hold either first one, and
+the bench keeps the value it reads.
 
 Payloads are paired with headers as the agents pair them, by number, where
 the number of a payload is the count of ``e_dat`` beats before it, modulo
@@ -158,11 +170,16 @@
        during it (kind 6 for core registers), a ``CHECK_EN`` write in it,
        flits into the reset and the clear, every bank cleared, then a
        reset while data is owed and a header in the first cycle after.
+       ``ERR_MASK`` cleared by a reset, read and written during one, and
+       written while the release is placed 6 to 30 ns after the last byte
+       of the request, so that the core's access falls in the reset, in the
+       first cycle after it or in the clear: kind 6, nothing written, and
+       code 1 reported after the clear.
      - R7
    * - ``reset_ring``
      - Ring reset in mid-traffic and in mid-frame with ``CHECK_EN`` at 0x3,
-       a ring access in the first cycle after it, then every check group
-       enabled again.
+       a ring access in the first cycle after it, ``ERR_MASK`` kept through
+       it, then every check group enabled again.
      -
    * - ``latency``
      - Flits into an idle block: home, snoop, data, and one, two and three
@@ -200,7 +217,12 @@
        on with their hop count, every report code, clearing, each check
        group disabled, beat and decoder reports in the same cycle (five
        without code 1 after ``ERR_STATUS`` is cleared), a report flood into
-       ``ERR_LOST``.
+       ``ERR_LOST``. Then ``ERR_MASK``: its read-zero bits, each code masked
+       alone around a sent report of another code, every code masked with
+       the slot rules and tracking checks disabled, floods at a flit a cycle
+       with one sent report between two masked ones (decoder, beat, both),
+       a masked flood past the queue, and the mask set while a burst of its
+       code waits in the queue.
      -
    * - ``workload``
      - Sustained legal traffic over all nodes, then 2,000 cycles of null
@@ -281,6 +303,16 @@
   kind 6, because the ring unit sees the core through a synchronizer. The
   read after it must be answered by the core.
 - Latencies are compared with the specification's table exactly.
+- The reports of one flit reach the report queue in one cycle, as do those
+  of one beat, and flits and beats reach it in their order.
+- ``ERR_MASK`` is written at quiescence, so that no report is counted in
+  the two cycles in which the mask may act either way. The one exception is
+  the write over waiting reports. Its burst is counted at least six core
+  cycles before the fourth ring cycle after the request's last byte, where
+  the specification places the core's access, and the run fails if the
+  burst has left the queue before that ring cycle ends.
+- Fewer than 256 masked reports are counted between two sent ones, so the
+  count field tells how many there were.
 
 Not checked
 -----------
@@ -296,6 +328,8 @@
 - Ring frames of kinds 0 and 3, and non-zero idle bytes on ``n_ring_in``.
 - ``CHECK_EN`` changes while reports are in flight. Every change is made at
   quiescence.
+- Reports counted in the cycle of an ``ERR_MASK`` write or in the cycle
+  after it.
 - Data pairing after a data credit violation, which the specification does
   not guarantee until the next core reset.
 - The answer time of a request cut by a ring reset.
@@ -306,11 +340,11 @@
 These mutants of the sign-off mutant check survive every run, because
 none of them changes anything at the ports that the specification defines.
 
-- ``rtl/fld_core_regs.sv:89``, the address of the ``CHECK_EN`` entry in the
+- ``rtl/fld_core_regs.sv:90``, the address of the ``CHECK_EN`` entry in the
   core read multiplexer. The ring unit answers ``CHECK_EN`` reads from its
   own copy and sends the core only writes of it, whose answers carry no
   data.
-- ``rtl/fld_core_regs.sv:65``, ``|rsp_checked`` held high in the enable of
+- ``rtl/fld_core_regs.sv:66``, ``|rsp_checked`` held high in the enable of
   the core register clock gate. While the true enable is low, every flop
   behind the gate loads the value it already holds, so only power changes.
 - ``rtl/fld_bank.sv:218``, ``wb_valid_next != 3'b111`` held at 0 in bank
diff -ruN a/tb/fld_model.sv b/tb/fld_model.sv
--- a/tb/fld_model.sv	2026-12-23 02:04:41.264587626 +0000
+++ b/tb/fld_model.sv	2026-12-23 02:04:41.267093265 +0000
@@ -74,8 +74,10 @@
   localparam bit [7:0] REG_ERR_LOST = 8'h13;
   localparam bit [7:0] REG_FLIT_COUNT = 8'h14;
   localparam bit [7:0] REG_RSP_COUNT = 8'h15;
-  localparam bit [31:0] ID_VALUE = 32'h464C4401;
+  localparam bit [7:0] REG_ERR_MASK = 8'h16;
+  localparam bit [31:0] ID_VALUE = 32'h464C4402;
   localparam bit [31:0] CHECK_EN_RESET = 32'hF;
+  localparam bit [31:0] ERR_MASK_BITS = 32'h00001FFE;   // codes 1 to 12
 
   // RING FRAME KINDS
   localparam bit [2:0] KIND_READ = 3'd1;
@@ -125,7 +127,7 @@
   endfunction
 
   function automatic int answer_limit(bit [2:0] kind, bit [7:0] addr, bit near_reset);
-    if ((addr < REG_ERR_STATUS || addr > REG_RSP_COUNT) && !(kind == KIND_WRITE && addr == REG_CHECK_EN))
+    if ((addr < REG_ERR_STATUS || addr > REG_ERR_MASK) && !(kind == KIND_WRITE && addr == REG_CHECK_EN))
       return ANSWER_RING;
     return near_reset ? ANSWER_CORE + ANSWER_RESEND : ANSWER_CORE;
   endfunction
@@ -210,6 +212,15 @@
     bit [22:0] fields;
     bit [22:0] mask;
     longint    west_cycle;
+    bit        masked;       // set in ERR_MASK: counted, not sent
+    longint    group;        // reports of one group reach the queue in one cycle
+  endclass
+
+  class seen_report;
+    bit [22:0] fields;
+    bit [7:0]  count;
+    bit        beat;
+    longint    cycle;
   endclass
 
   class east_item;
@@ -234,6 +245,7 @@
     int        data_count;
     int        latency;
     bit [3:0]  check_enable;
+    bit [31:0] err_mask;
   endclass
 
   class owed_flit;
@@ -291,10 +303,12 @@
     longint retired;
     longint agent_payload [int];
 
-    // expected and seen error reports, decoder and beat streams
+    // expected error reports, decoder and beat streams, and the reports
+    // seen but not yet placed in the counting order
     report_item decoder_q [$];
     report_item beat_q [$];
-    bit [22:0]  seen_beat_q [$];
+    seen_report seen_q [$];
+    longint     beat_group;
     bit         allow_loss;
     longint     reports_lost;
 
@@ -302,6 +316,8 @@
     longint     err_count;
     bit [31:0]  err_status;
     bit [31:0]  err_first;
+    bit [31:0]  err_first_other;   // the other value ERR_FIRST may hold, bit 31 set
+    bit [31:0]  err_mask;
     longint     last_report;
 
     // counters
@@ -379,11 +395,14 @@
       data_q.delete();
       decoder_q.delete();
       beat_q.delete();
-      seen_beat_q.delete();
+      seen_q.delete();
+      beat_group = 0;
       reports_lost = 0;
       err_count = 0;
       err_status = 0;
       err_first = 0;
+      err_first_other = 0;
+      err_mask = 0;
       last_report = 0;
       flit_count = 0;
       rsp_count = 0;
@@ -431,6 +450,8 @@
       if (code == ERR_RESERVED)
         item.mask[16:15] = 2'b00;
       item.west_cycle = cycle;
+      item.masked = err_mask[code];
+      item.group = cycle;
       decoder_q.push_back(item);
     endfunction
 
@@ -639,6 +660,7 @@
       beat.owner = beat_id;
       beat.data_count = 0;
       beat.check_enable = check_enable;
+      beat.err_mask = err_mask;
       for (int node = 0; node < NODES; node++)
         bank_load[node] = 0;
       for (int slot = 0; slot < 3; slot++) begin
@@ -906,9 +928,12 @@
                                       beat.key[lane][7:0], beat.opcode[lane]);
           item.mask = '1;
           item.west_cycle = beat.west_cycle;
+          item.masked = beat.err_mask[8 + result];
+          item.group = beat_group;
           beat_q.push_back(item);
         end
       end
+      beat_group++;
       check_latency("response", beat.latency, beat.west_cycle, cycle);
       begin
         bit [7:0] number;
@@ -920,30 +945,27 @@
           end
       end
       numbers_left(longint'(beat.number), beat.data_count, cycle);
-      match_beat_reports(cycle);
+      place_reports(cycle);
     endfunction
 
     // ERROR REPORTS
     function void observe_report(bit [31:0] report, longint cycle);
-      bit [22:0] fields;
+      seen_report seen;
       int code;
-      fields = report[30:8];
       code = int'(report[30:27]);
       last_report = cycle;
       reports_seen++;
-      err_count++;
-      if (report[7:0] != err_count[7:0])
-        fail($sformatf("report count field %0d, expected %0d", report[7:0], err_count[7:0]), cycle);
-      err_status[code] = 1;
-      if (!err_first[31])
-        err_first = {9'b100000000, fields};
-      if (code >= 1 && code <= 8)
-        match_decoder_report(fields, cycle);
-      else if (code >= 9 && code <= 12) begin
-        seen_beat_q.push_back(fields);
-        match_beat_reports(cycle);
-      end else
+      if (code < 1 || code > 12) begin
         fail($sformatf("report with code %0d: %h", code, report), cycle);
+        return;
+      end
+      seen = new();
+      seen.fields = report[30:8];
+      seen.count = report[7:0];
+      seen.beat = code >= 9;
+      seen.cycle = cycle;
+      seen_q.push_back(seen);
+      place_reports(cycle);
     endfunction
 
     function string report_text(bit [22:0] fields);
@@ -951,58 +973,198 @@
                        fields[16:15], fields[14:12], fields[11:4], fields[3:0]);
     endfunction
 
-    function void match_decoder_report(bit [22:0] fields, longint cycle);
+    // REPORT STREAMS
+    function int stream_size(bit beat);
+      return beat ? beat_q.size() : decoder_q.size();
+    endfunction
+
+    function report_item stream_item(bit beat, int index);
+      return beat ? beat_q[index] : decoder_q[index];
+    endfunction
+
+    function void stream_delete(bit beat, int index);
+      if (beat)
+        beat_q.delete(index);
+      else
+        decoder_q.delete(index);
+    endfunction
+
+    // The first report from index on that takes a queue entry, or -1.
+    function int next_queued(bit beat, int index);
+      for (int k = index; k < stream_size(beat); k++)
+        if (!stream_item(beat, k).masked)
+          return k;
+      return -1;
+    endfunction
+
+    function int masked_count(bit beat);
+      int count;
+      count = 0;
+      for (int k = 0; k < stream_size(beat); k++)
+        if (stream_item(beat, k).masked)
+          count++;
+      return count;
+    endfunction
+
+    function bit report_matches(bit [22:0] fields, report_item item);
+      return (fields & item.mask) == (item.fields & item.mask);
+    endfunction
+
+    // COUNTING ORDER
+    function void count_report(bit [22:0] fields);
+      err_count++;
+      err_status[fields[22:19]] = 1;
+      if (!err_first[31])
+        err_first = {9'b100000000, fields};
+    endfunction
+
+    // The first masked reports of one stream, in order.
+    function void count_masked(bit beat, int count);
+      int k;
+      k = 0;
+      while (count > 0 && k < stream_size(beat))
+        if (stream_item(beat, k).masked) begin
+          count_report(stream_item(beat, k).fields);
+          stream_delete(beat, k);
+          count--;
+        end else
+          k++;
+    endfunction
+
+    // Masked reports of both streams counted between two sent ones. The
+    // order between the streams is free, and shows only in ERR_FIRST.
+    function void count_masked_both(bit beat, int count, int other_count);
+      int k;
+      if (!err_first[31] && count > 0 && other_count > 0) begin
+        k = 0;
+        while (!stream_item(!beat, k).masked)
+          k++;
+        err_first_other = {9'b100000000, stream_item(!beat, k).fields};
+      end
+      count_masked(beat, count);
+      count_masked(!beat, other_count);
+    endfunction
+
+    // Sent reports are placed in the counting order in the order they left.
+    // A beat report waits for its beat, and the reports behind it wait too.
+    function void place_reports(longint cycle);
+      while (seen_q.size() > 0 && place_report(seen_q[0], cycle))
+        void'(seen_q.pop_front());
+    endfunction
+
+    // The count field of a sent report gives the masked reports counted
+    // since the sent one before it. Masked reports of its own stream from
+    // earlier cycles come before it, those of its own cycle after it. Masked
+    // reports of the other stream may lie on either side, up to the first
+    // one whose cycle also holds a report still to be sent. Returns 0 while
+    // a beat that may add to them has not been seen.
+    function bit place_report(seen_report seen, longint cycle);
+      bit         own;
+      int         index;
+      int         earlier;
+      int         free;
+      int         between;
+      bit         open;
+      bit [7:0]   gap;
       report_item item;
-      if (allow_loss)
-        while (decoder_q.size() > 1 && (fields & decoder_q[0].mask) != (decoder_q[0].fields & decoder_q[0].mask)) begin
-          void'(decoder_q.pop_front());
-          reports_lost++;
-        end
-      if (decoder_q.size() == 0) begin
-        fail($sformatf("report not expected: %s", report_text(fields)), cycle);
-        return;
+      report_item next;
+      own = seen.beat;
+
+      // in a flood, expected reports that do not come were lost
+      index = next_queued(own, 0);
+      while (allow_loss && index >= 0) begin
+        if (report_matches(seen.fields, stream_item(own, index)) || (!own && next_queued(own, index + 1) < 0))
+          break;
+        stream_delete(own, index);
+        reports_lost++;
+        index = next_queued(own, index);
       end
-      item = decoder_q.pop_front();
-      if ((fields & item.mask) != (item.fields & item.mask))
-        fail($sformatf("report %s, expected %s", report_text(fields), report_text(item.fields)), cycle);
-    endfunction
-
-    // A report may be seen before its beat leaves e_rsp, so both sides wait
-    // here until they meet.
-    function void match_beat_reports(longint cycle);
-      while (seen_beat_q.size() > 0 && beat_q.size() > 0) begin
-        bit [22:0] fields;
-        report_item item;
-        if (allow_loss && seen_beat_q[0] != beat_q[0].fields) begin
-          void'(beat_q.pop_front());
-          reports_lost++;
-          continue;
+      if (index < 0) begin
+        if (own && rsp_q.size() > 0)
+          return 0;
+        fail($sformatf("report not expected: %s", report_text(seen.fields)), cycle);
+        count_report(seen.fields);
+        return 1;
+      end
+      item = stream_item(own, index);
+
+      earlier = 0;
+      while (earlier < index && stream_item(own, earlier).group < item.group)
+        earlier++;
+
+      // no report counts before its flit is on the West port
+      free = 0;
+      open = !own;
+      for (int k = 0; k < stream_size(!own); k++) begin
+        next = stream_item(!own, k);
+        if (next.west_cycle >= seen.cycle) begin
+          open = 0;
+          break;
+        end
+        if (next.masked)
+          free++;
+        else if (!allow_loss) begin
+          for (int back = k - 1; back >= 0; back--)
+            if (stream_item(!own, back).group == next.group)
+              free--;
+            else
+              break;
+          open = 0;
+          break;
         end
-        fields = seen_beat_q.pop_front();
-        item = beat_q.pop_front();
-        if (fields != item.fields)
-          fail($sformatf("report %s, expected %s", report_text(fields), report_text(item.fields)), cycle);
       end
+      if (open && rsp_q.size() > 0)
+        open = rsp_q[0].west_cycle < seen.cycle;
+      else
+        open = 0;
+
+      gap = seen.count - err_count[7:0] - 8'd1 - 8'(earlier);
+      between = int'(gap);
+      if (between > free) begin
+        if (open)
+          return 0;
+        fail($sformatf("report count field %0d, expected %0d%s", seen.count, 8'(err_count + 1 + earlier),
+                       free > 0 ? $sformatf(" to %0d", 8'(err_count + 1 + earlier + free)) : ""), cycle);
+        between = 0;
+      end
+      count_masked_both(own, earlier, between);
+      stream_delete(own, index - earlier);
+      if (!report_matches(seen.fields, item))
+        fail($sformatf("report %s, expected %s", report_text(seen.fields), report_text(item.fields)), cycle);
+      count_report(seen.fields);
+      return 1;
     endfunction
 
     // Reports still expected at quiescence were lost to a full queue.
     function void settle_losses();
-      reports_lost += decoder_q.size() + beat_q.size();
-      decoder_q.delete();
-      beat_q.delete();
+      for (int beat = 0; beat < 2; beat++)
+        while (next_queued(beat[0], 0) >= 0) begin
+          stream_delete(beat[0], next_queued(beat[0], 0));
+          reports_lost++;
+        end
+    endfunction
+
+    // Masked reports after the last sent one are counted after it.
+    function void count_leftover();
+      count_masked_both(1'b0, masked_count(1'b0), masked_count(1'b1));
     endfunction
 
     function void clear_err_count();
       err_count = 0;
     endfunction
 
+    function void clear_err_first();
+      err_first = 0;
+      err_first_other = 0;
+    endfunction
+
     // QUIESCENCE
     function bit east_empty();
       return home_q.size() == 0 && snoop_q.size() == 0 && rsp_q.size() == 0 && data_q.size() == 0;
     endfunction
 
     function bit reports_empty();
-      return decoder_q.size() == 0 && beat_q.size() == 0 && seen_beat_q.size() == 0;
+      return next_queued(1'b0, 0) < 0 && next_queued(1'b1, 0) < 0 && seen_q.size() == 0;
     endfunction
 
     function bit credits_home();
@@ -1015,7 +1177,7 @@
     function string pending_text();
       return {$sformatf("home %0d snoop %0d response %0d data %0d, reports %0d/%0d/%0d, ", home_q.size(),
                         snoop_q.size(), rsp_q.size(), data_q.size(), decoder_q.size(), beat_q.size(),
-                        seen_beat_q.size()),
+                        seen_q.size()),
               $sformatf("credits %0d %0d %0d %0d of %0d %0d %0d %0d", pulses[0], pulses[1], pulses[2],
                         pulses[3], CREDITS + due[0], CREDITS + due[1], CREDITS + due[2], CREDITS + due[3])};
     endfunction
@@ -1027,6 +1189,7 @@
         fail($sformatf("East messages missing: %s", pending_text()), cycle);
       if (!reports_empty())
         fail($sformatf("reports missing: %s", pending_text()), cycle);
+      count_leftover();
       for (int c = 0; c < 4; c++)
         if (copy[c] != CREDITS || pulses[c] != CREDITS + due[c])
           fail($sformatf("credit class %0d: link layer holds %0d, expected %0d (%0d returns of %0d)",
diff -ruN a/tb/fld_tb.sv b/tb/fld_tb.sv
--- a/tb/fld_tb.sv	2026-12-23 02:04:41.264648009 +0000
+++ b/tb/fld_tb.sv	2026-12-23 02:04:41.267210394 +0000
@@ -129,6 +129,7 @@
   int         west_mode_q [$];
   bit         null_noise = 0;
   longint     flits_sent = 0;
+  longint     last_west = 0;
   bit         rate_window = 0;
   longint     rate_cycles = 0;
   longint     rate_flits = 0;
@@ -605,6 +606,7 @@
     pins.w_type_drive <= flit_type;
     pins.w_flit_drive <= flit;
     model.take_flit(flit_type, flit, cycle);
+    last_west = cycle;
     if (trace)
       $display("%0d west type %0d mode %0d flit %h", cycle, flit_type, mode, flit);
     pop_west();
@@ -807,13 +809,31 @@
 
   task check_core_registers();
     ring_read(REG_ERR_STATUS, model.err_status);
-    ring_read(REG_ERR_FIRST, model.err_first);
+    check_err_first();
     ring_read(REG_ERR_COUNT, model.err_count[31:0]);
     ring_read(REG_ERR_LOST, model.reports_lost[31:0]);
     ring_read(REG_FLIT_COUNT, model.flit_count[31:0]);
     ring_read(REG_RSP_COUNT, model.rsp_count[31:0]);
   endtask
 
+  // ERR_FIRST may hold either of the first masked reports of the two
+  // streams, when both come before the first sent one. The value read
+  // settles it.
+  task check_err_first();
+    bit [31:0] seen;
+    if (!model.err_first_other[31]) begin
+      ring_read(REG_ERR_FIRST, model.err_first);
+      return;
+    end
+    ring_expect(KIND_READ, REG_ERR_FIRST, 32'h0, KIND_READ_DATA, 0, 32'h0, seen);
+    if (seen == model.err_first_other)
+      model.err_first = seen;
+    else if (seen != model.err_first)
+      fail($sformatf("ring: register %h reads %h, expected %h or %h", REG_ERR_FIRST, seen, model.err_first,
+                     model.err_first_other));
+    model.err_first_other = 0;
+  endtask
+
   // TRANSMIT SIDE
   function void clear_transmit_side();
     txn_entry.delete();
@@ -1072,7 +1092,7 @@
     while (stable < 24) begin
       @(posedge pins.clk);
       if (west_mode_q.size() == 0 && alloc_index_q.size() == 0 && model.east_empty() && model.credits_home()
-          && (model.reports_empty() || (loss && model.seen_beat_q.size() == 0 && cycle - model.last_report > 40)))
+          && (model.reports_empty() || (loss && model.seen_q.size() == 0 && cycle - model.last_report > 40)))
         stable++;
       else
         stable = 0;
@@ -1134,6 +1154,7 @@
     trace = $test$plusargs("trace");
     case (test)
       "latency": watchdog_cycles = 10000;
+      "ring": watchdog_cycles = 60000;
       "credit", "rsp_heavy", "reset_core", "reset_ring", "datanum", "illegal": watchdog_cycles = 20000;
       "data_count": watchdog_cycles = 30000;
       default: watchdog_cycles = 40000;
@@ -1852,6 +1873,7 @@
     drain_transactions();
     wait_quiet();
     check_core_registers();
+    mask_across_core_reset();
   endtask
 
   task west_pop_last(int count);
@@ -1865,15 +1887,15 @@
   // A ring read of a core register right after the clear may still meet
   // the synchronized reset, so kind 6 is accepted once. The next read must
   // be answered by the core.
-  task access_after_core_reset();
+  task access_after_core_reset(bit [7:0] addr = REG_ERR_LOST);
     bit [47:0] frame;
     bit        got;
-    ring_transfer(KIND_READ, 4'd0, REG_ERR_LOST, 32'h0, frame, got);
-    if (!got || frame[15:8] != REG_ERR_LOST ||
+    ring_transfer(KIND_READ, 4'd0, addr, 32'h0, frame, got);
+    if (!got || frame[15:8] != addr ||
         !(frame[7:0] == {1'b1, KIND_CORE_RESET, 4'd0} || frame[7:0] == {1'b1, KIND_READ_DATA, 4'd0}) ||
         frame[47:16] != 0)
       fail($sformatf("ring read right after the clear answered %h", frame));
-    ring_read(REG_ERR_LOST, 32'h0);
+    ring_read(addr, 32'h0);
   endtask
 
   // A ring read left running while the test goes on.
@@ -1968,6 +1990,7 @@
     setup_persistent();
     ring_write(REG_SCRATCH, 32'h12345678);
     set_check_enable(4'h3);
+    set_err_mask(32'h0010);
     alloc_auto = 1;
     set_ready(READY_RANDOM, 70);
     background_done = 0;
@@ -2006,6 +2029,7 @@
     ring_read(REG_SCRATCH, 32'h0);
     ring_read(REG_CHECK_EN, CHECK_EN_RESET);
     ring_read(REG_ID, ID_VALUE);
+    ring_read(REG_ERR_MASK, 32'h0010);
     ring_write(REG_SCRATCH, 32'hCAFE0001);
     ring_read(REG_SCRATCH, 32'hCAFE0001);
 
@@ -2544,7 +2568,7 @@
     bit [31:0] seen;
     bit [47:0] frame;
     bit        got;
-    bit [7:0]  missing [5] = '{8'h03, 8'h0F, 8'h16, 8'h80, 8'hFF};
+    bit [7:0]  missing [5] = '{8'h03, 8'h0F, 8'h17, 8'h80, 8'hFF};
     bit [31:0] patterns [4] = '{32'hFFFFFFFF, 32'h80808080, 32'h00000080, 32'hA5A55A5A};
 
     // idle bytes with bit 7 low but other bits set, which the unit sends on
@@ -2555,6 +2579,7 @@
     ring_read(REG_ID, ID_VALUE);
     ring_read(REG_CHECK_EN, CHECK_EN_RESET);
     ring_read(REG_SCRATCH, 32'h0);
+    ring_read(REG_ERR_MASK, 32'h0);
     check_core_registers();
 
     // Idle gaps of 0 to 6 ring cycles put the requests at every offset from
@@ -2587,6 +2612,11 @@
     ring_read(REG_ID, ID_VALUE);
     ring_expect(KIND_WRITE, REG_FLIT_COUNT, 32'h1234, KIND_WRITE_DONE, 0, 32'h0, seen);
     ring_expect(KIND_WRITE, REG_RSP_COUNT, 32'h1234, KIND_WRITE_DONE, 0, 32'h0, seen);
+    set_err_mask(32'hFFFFFFFF);
+    set_err_mask(32'hFFFFE001);
+    set_err_mask(32'h00000AAA);
+    set_err_mask(32'h00001554);
+    set_err_mask(32'h0);
     check_core_registers();
 
     // frames that pass: requests with a hop count, and responses
@@ -2613,7 +2643,7 @@
     ring_write(REG_ERR_STATUS, 32'h0);
     ring_read(REG_ERR_STATUS, model.err_status);
     ring_write(REG_ERR_FIRST, 32'h0);
-    model.err_first = 0;
+    model.clear_err_first();
     ring_read(REG_ERR_FIRST, 32'h0);
     ring_write(REG_ERR_COUNT, 32'h5);
     model.clear_err_count();
@@ -2696,6 +2726,12 @@
     ring_write(REG_ERR_LOST, 32'h0);
     model.reports_lost = 0;
     ring_read(REG_ERR_LOST, 32'h0);
+
+    // error mask
+    mask_each_code();
+    mask_under_check_enable();
+    mask_flood();
+    mask_over_waiting_reports();
   endtask
 
   // A completion to an entry written with the valid bit low (result 2).
@@ -2761,6 +2797,267 @@
     ready_mode[CLASS_HOME] = READY_HIGH;
   endtask
 
+  // ERROR MASK
+  task set_err_mask(bit [31:0] value);
+    ring_write(REG_ERR_MASK, value);
+    model.err_mask = value & ERR_MASK_BITS;
+    ring_read(REG_ERR_MASK, model.err_mask);
+  endtask
+
+  task clear_error_registers();
+    ring_write(REG_ERR_STATUS, ERR_MASK_BITS);
+    ring_write(REG_ERR_FIRST, 32'h0);
+    ring_write(REG_ERR_COUNT, 32'h0);
+    model.err_status = 0;
+    model.clear_err_first();
+    model.clear_err_count();
+  endtask
+
+  // A completion to an entry written with odd parity (result 1).
+  function bit [87:0] parity_response(int node);
+    return response(OP_CMP, 3'(node % 8), 8'(JUNK_FIRST + 1 + 4 * $urandom_range(9)), 2'd0);
+  endfunction
+
+  // One report of a code and no other. Codes 9 to 11 use the entries of
+  // setup_junk and setup_persistent, code 12 the entry 195 of node 3.
+  task make_code(int code, int node);
+    case (code)
+      ERR_RESERVED:
+        push_paced(header(home_request(OP_RESERVED, 3'(node), 8'($urandom), 2'd0), empty_slot(), empty_slot()));
+      ERR_SLOT_FIT:
+        push_paced(header(snoop_request(OP_SNP_SHARED, 3'(node), 8'($urandom)),
+                          home_request(OP_RD_SHARED, 3'(node), 8'($urandom), 2'd0), empty_slot()));
+      ERR_SLOT_GAP:
+        push_paced(header(empty_slot(), snoop_request(OP_SNP_CUR, 3'(node), 8'($urandom)), empty_slot()));
+      ERR_SECOND_REQUEST:
+        push_paced(header(snoop_request(OP_SNP_SHARED, 3'(node), 8'($urandom)),
+                          snoop_request(OP_SNP_INV, 3'(node), 8'($urandom)), empty_slot()));
+      ERR_HEADER_OWED: begin
+        west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_WR_BACK, 3'(node), 8'($urandom), 2'd1),
+                                                  empty_slot(), empty_slot()));
+        push_nulls(1);
+        west_push(SEND_LEGAL, FLIT_HEADER, header(snoop_request(OP_SNP_INV, 3'(node), 8'($urandom)), empty_slot(),
+                                                  empty_slot()));
+        push_data(1);
+        push_nulls(2);
+      end
+      ERR_ORPHAN: begin
+        west_push(SEND_LEGAL, FLIT_DATA, random_flit());
+        push_nulls(2);
+      end
+      ERR_TYPE: begin
+        west_push(SEND_LEGAL, FLIT_RESERVED, random_flit());
+        push_nulls(2);
+      end
+      ERR_CREDIT: begin
+        wait_quiet();
+        credit_errors();
+      end
+      8 + CHECK_PARITY:
+        push_paced(header(parity_response(node), empty_slot(), empty_slot()));
+      8 + CHECK_INVALID:
+        push_paced(header(invalid_response(node), empty_slot(), empty_slot()));
+      8 + CHECK_CLASS:
+        push_paced(header(response(OP_SNP_RSP_I, 3'(node), 8'(PERSISTENT_FIRST), 2'd0), empty_slot(),
+                          empty_slot()));
+      default:
+        push_paced(header(response(OP_DATA_UNIQUE, 3'd3, 8'd195, 2'd3), empty_slot(), empty_slot()));
+    endcase
+    west_wait(0);
+  endtask
+
+  // Each code masked alone, twice, around a sent report of another code of
+  // its stream. The sent one counts the masked one before it.
+  task mask_each_code();
+    alloc_push(11'((3 << 8) | 195), random_entry(2'd1, 2'd1));
+    wait_allocs();
+    for (int code = 1; code <= 12; code++) begin
+      int     other;
+      longint sent;
+      other = code > ERR_CREDIT ? (code == 8 + CHECK_PARITY ? 8 + CHECK_INVALID : 8 + CHECK_PARITY)
+                                : (code == ERR_RESERVED ? ERR_SLOT_FIT : ERR_RESERVED);
+      set_err_mask(32'h1 << code);
+      clear_error_registers();
+      sent = model.reports_seen;
+      make_code(code, 1);
+      make_code(other, 2);
+      make_code(code, 3);
+      wait_quiet();
+      check_core_registers();
+      if (model.reports_seen - sent != 1 || model.err_count != 3 ||
+          model.err_status != ((32'h1 << code) | (32'h1 << other)) || model.err_first[22:19] != 4'(code))
+        fail($sformatf("code %0d masked: %0d reports sent, ERR_COUNT %0d, ERR_STATUS %h, ERR_FIRST %h", code,
+                       model.reports_seen - sent, model.err_count, model.err_status, model.err_first));
+    end
+    set_err_mask(32'h0);
+  endtask
+
+  // CHECK_EN comes first: with every code masked, the disabled groups are
+  // still not counted.
+  task mask_under_check_enable();
+    longint sent;
+    set_check_enable(4'h6);
+    set_err_mask(32'hFFFFFFFF);
+    clear_error_registers();
+    sent = model.reports_seen;
+    every_code();
+    make_code(ERR_CREDIT, 0);
+    wait_quiet();
+    check_core_registers();
+    if (model.reports_seen != sent || model.err_count != 4 || model.err_status != 32'h1E0)
+      fail($sformatf("masked with CHECK_EN 0x6: %0d reports sent, ERR_COUNT %0d, ERR_STATUS %h",
+                     model.reports_seen - sent, model.err_count, model.err_status));
+    set_check_enable(4'hF);
+    set_err_mask(32'h0);
+  endtask
+
+  // Floods at a flit a cycle, each flit with one sent report between two
+  // masked ones: decoder reports, beat reports, then both. Only the sent
+  // reports take queue entries, so none is lost.
+  task mask_flood();
+    longint sent;
+    for (int round = 0; round < 3; round++) begin
+      set_err_mask(round == 0 ? 32'h0002 : round == 1 ? 32'h0400 : 32'h0402);
+      clear_error_registers();
+      sent = model.reports_seen;
+      for (int k = 0; k < 80; k++)
+        if (round == 0 || (round == 2 && k % 2 == 0))
+          west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0),
+                                                    home_request(OP_RD_SHARED, 3'($urandom), 8'($urandom), 2'd0),
+                                                    home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0)));
+        else
+          west_push(SEND_LEGAL, FLIT_HEADER, header(invalid_response(k), parity_response(k + 1),
+                                                    invalid_response(k + 2)));
+      wait_quiet();
+      check_core_registers();
+      if (model.reports_seen - sent != 80 || model.err_count != 240 || model.reports_lost != 0)
+        fail($sformatf("masked flood %0d: %0d reports sent, ERR_COUNT %0d, ERR_LOST %0d", round,
+                       model.reports_seen - sent, model.err_count, model.reports_lost));
+    end
+
+    // past the queue's depth, with a masked report behind two sent ones in
+    // each flit: lost reports are not counted, and the masked ones are
+    set_err_mask(32'h0004);
+    clear_error_registers();
+    sent = model.reports_seen;
+    for (int k = 0; k < 40; k++)
+      west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0),
+                                                home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0),
+                                                home_request(OP_RD_SHARED, 3'($urandom), 8'($urandom), 2'd0)));
+    model.allow_loss = 1;
+    wait_quiet(6000, 1);
+    model.allow_loss = 0;
+    check_core_registers();
+    if (model.reports_lost == 0 || model.reports_seen - sent + model.reports_lost != 80 ||
+        model.err_count != model.reports_seen - sent + 40)
+      fail($sformatf("masked flood past the queue: %0d reports sent, %0d lost, ERR_COUNT %0d",
+                     model.reports_seen - sent, model.reports_lost, model.err_count));
+    ring_write(REG_ERR_LOST, 32'h0);
+    model.reports_lost = 0;
+    set_err_mask(32'h0);
+  endtask
+
+  // The mask is set while code 1 reports wait in the queue. A burst of 21
+  // reports is counted up to fourteen core cycles after the last byte of
+  // the write request. The specification places the core's access in the
+  // fourth ring cycle after that byte, so the burst is counted before the
+  // access and still waits at it. All of it must be sent, and the code 1
+  // reports of later flits are masked.
+  task mask_over_waiting_reports();
+    longint sent;
+    longint latency;
+    real    last_byte;
+    real    drained;
+    bit [31:0] seen;
+    set_err_mask(32'h0);
+    clear_error_registers();
+
+    // report latency of the idle block
+    sent = model.reports_seen;
+    west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_RESERVED, 3'd1, 8'd1, 2'd0), empty_slot(),
+                                              empty_slot()));
+    while (model.reports_seen == sent)
+      @(posedge pins.clk);
+    latency = model.last_report - last_west;
+    repeat (8)
+      @(posedge pins.clk);
+
+    // The request goes out one byte per ring edge from the next one, so its
+    // last byte is driven 29 ns from here.
+    sent = model.reports_seen;
+    @(posedge pins.ring_clk);
+    #1.0;
+    last_byte = $realtime + 29.0;
+    ring_done = 0;
+    fork
+      begin
+        ring_expect(KIND_WRITE, REG_ERR_MASK, 32'h2, KIND_WRITE_DONE, 0, 32'h0, seen);
+        ring_done = 1;
+      end
+    join_none
+    #(last_byte + 14.0 - real'(latency) - 7.0 - $realtime);
+    for (int k = 0; k < 7; k++)
+      west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0),
+                                                home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0),
+                                                home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0)));
+    for (int waited = 0; waited < 200 && model.reports_seen < sent + 21; waited++)
+      @(posedge pins.clk);
+    drained = $realtime;
+    wait (ring_done);
+    model.err_mask = 32'h2;
+    if (drained < last_byte + 25.0)
+      fail($sformatf("bench: the burst left the queue %0.1f ns after the last byte, before the core's access",
+                     drained - last_byte));
+
+    for (int k = 0; k < 3; k++)
+      push_paced(header(home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0),
+                        home_request(OP_RD_SHARED, 3'($urandom), 8'($urandom), 2'd0),
+                        home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0)));
+    wait_quiet();
+    check_core_registers();
+    if (model.reports_seen - sent != 24 || model.err_count != 31)
+      fail($sformatf("mask set over waiting reports: %0d reports sent, ERR_COUNT %0d", model.reports_seen - sent,
+                     model.err_count));
+    set_err_mask(32'h0);
+  endtask
+
+  // ERR_MASK across core resets. The reset clears it. A read and a write
+  // during the reset, and writes whose core access falls before, at and
+  // after the release, are answered with kind 6 and write nothing.
+  task mask_across_core_reset();
+    bit [31:0] seen;
+    set_err_mask(ERR_MASK_BITS);
+    for (int release_ns = 6; release_ns <= 30; release_ns += 2) begin
+      #0.37;
+      pins.rst_n_drive = 1'b0;
+      repeat (12)
+        @(posedge pins.clk);
+      if (release_ns == 6) begin
+        ring_expect(KIND_READ, REG_ERR_MASK, 32'h0, KIND_CORE_RESET, 1, 32'h0, seen);
+        ring_expect(KIND_WRITE, REG_ERR_MASK, ERR_MASK_BITS, KIND_CORE_RESET, 1, 32'h0, seen);
+      end
+
+      // the last byte is driven 29 ns after the fork, the release follows it
+      @(posedge pins.ring_clk);
+      #1.0;
+      ring_done = 0;
+      fork
+        begin
+          ring_expect(KIND_WRITE, REG_ERR_MASK, ERR_MASK_BITS, KIND_CORE_RESET, 1, 32'h0, seen);
+          ring_done = 1;
+        end
+      join_none
+      #(29.0 + release_ns);
+      pins.rst_n_drive = 1'b1;
+      wait (ring_done);
+      wait_core_up();
+      access_after_core_reset(REG_ERR_MASK);
+      make_code(ERR_RESERVED, release_ns % 8);
+      wait_quiet();
+    end
+    check_core_registers();
+  endtask
+
   // SUSTAINED WORKLOAD
   task run_workload();
     real    rate;
