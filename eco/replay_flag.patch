diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=tx +seed=1",
       "+test=spi +seed=1",
       "+test=maps +seed=1",
-      "+test=bist +seed=1"
+      "+test=bist +seed=1",
+      "+test=replay +seed=1"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/model/chakwal_model.sv b/model/chakwal_model.sv
--- a/model/chakwal_model.sv
+++ b/model/chakwal_model.sv
@@ -649,6 +649,7 @@
       bit [7:0] frame_scid;
       bit [5:0] vcid;
       bit [23:0] frame_count;
+      bit replay;
       bit gap;
       int buffer;
       model_frame frame;
@@ -656,9 +657,10 @@
       frame_scid = {octets[0][5:0], octets[1][7:6]};
       vcid = octets[1][5:0];
       frame_count = {octets[2], octets[3], octets[4]};
+      replay = octets[5][7];
       if (verbose)
-        $display("model %0.1f: header scid %02h vcid %0d count %0d flywheel %0b", t, frame_scid, vcid,
-                 frame_count, frame_flywheel);
+        $display("model %0.1f: header scid %02h vcid %0d count %0d replay %0b flywheel %0b", t, frame_scid, vcid,
+                 frame_count, replay, frame_flywheel);
 
       if (routing_write_time > t - HEADER_GUARD_BEFORE && routing_write_time < t + HEADER_GUARD_AFTER) begin
         ambiguous++;
@@ -675,11 +677,14 @@
       end
       buffer = channel_buffer[vcid];
 
-      gap = seen[vcid] && frame_count != expected_count[vcid];
+      // a replayed frame skips the count check
+      gap = !replay && seen[vcid] && frame_count != expected_count[vcid];
       if (gap)
         count(CNT_GAP);
-      expected_count[vcid] = frame_count + 24'd1;
-      seen[vcid] = 1;
+      if (!replay) begin
+        expected_count[vcid] = frame_count + 24'd1;
+        seen[vcid] = 1;
+      end
 
       if (occupied[buffer] >= SLOTS_PER_BUFFER) begin
         count(CNT_DROP_FULL);
@@ -691,7 +696,7 @@
       frame.buffer = buffer;
       frame.stream = stream_of_buffer[buffer];
       frame.tag = {4'(buffer), 2'(frame.stream), frame_flywheel, gap, frame_inverted, frame_pattern,
-                   3'(frame_offset), 3'd0, 16'(stored_total)};
+                   3'(frame_offset), replay, 2'd0, 16'(stored_total)};
       frame.words[0] = frame.tag[31:16];
       frame.words[1] = frame.tag[15:0];
       frame.words[2] = {octets[0], octets[1]};
diff -ruN a/rtl/frame_router.sv b/rtl/frame_router.sv
--- a/rtl/frame_router.sv
+++ b/rtl/frame_router.sv
@@ -157,7 +157,7 @@
   end
 
   // the entry is read as octet 2 arrives, with the vcid of octet 1 in the
-  // low byte, so that octet 4 finds it registered.
+  // low byte, so that octet 5 finds it registered.
   wire lookup_take = octet_take & (octet_index == 10'd2);
   wire [5:0] lookup_vcid = octets[5:0];
 
@@ -187,11 +187,12 @@
     end
   end
 
-  // header rules at octet 4
-  wire header_take = octet_take & (octet_index == 10'd4);
-  wire [7:0] header_scid = octets[29:22];
-  wire [5:0] header_vcid = octets[21:16];
-  wire [23:0] header_count = {octets[15:0], octet_data};
+  // header rules at octet 5, whose first bit is the replay flag
+  wire header_take = octet_take & (octet_index == 10'd5);
+  wire [7:0] header_scid = octets[37:30];
+  wire [5:0] header_vcid = octets[29:24];
+  wire [23:0] header_count = octets[23:0];
+  wire header_replay = octet_data[7];
 
   logic buffer_valid;
   logic buffer_busy;
@@ -213,7 +214,7 @@
   wire scid_match = header_scid == scid;
   wire vcid_match = entry_enable & buffer_valid;
   wire header_pass = scid_match & vcid_match;
-  wire header_gap = entry_seen & (header_count != entry_expected);
+  wire header_gap = entry_seen & (header_count != entry_expected) & ~header_replay;
   wire header_store = header_pass & ~buffer_busy;
 
   logic [15:0] sequence_number;
@@ -226,7 +227,8 @@
     frame_inverted,
     frame_pattern,
     frame_offset,
-    3'b000,
+    header_replay,
+    2'b00,
     sequence_number
   };
 
@@ -265,12 +267,13 @@
     end
   end
 
-  // expected count update, written one cycle after the header
+  // expected count update, written one cycle after the header; a replayed
+  // frame leaves the expected count and the seen mark as they were
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       update_valid <= 1'b0;
     end else begin
-      update_valid <= header_take & header_pass;
+      update_valid <= header_take & header_pass & ~header_replay;
     end
   end
 
@@ -339,7 +342,7 @@
     if (!rst_n) begin
       write_data <= '0;
     end else if (tag_take) begin
-      write_data <= {tag, octets[31:0]};
+      write_data <= {tag, octets[39:8]};
     end else begin
       write_data <= {octets, octet_data};
     end
diff -ruN a/tb/chakwal_tb.sv b/tb/chakwal_tb.sv
--- a/tb/chakwal_tb.sv
+++ b/tb/chakwal_tb.sv
@@ -545,6 +545,11 @@
         expect_count(CNT_FILLED, 1);
         expect_count(CNT_STORED, 8);
       end
+      "replay": begin
+        expect_count(CNT_DROP_FULL, 1);
+        expect_count(CNT_GAP, 1);
+        expect_replays(2);
+      end
       "spi":
         if (model.stored_total == 0)
           board.fail("run did not produce its case: no frame stored after rst_n");
@@ -1168,6 +1173,97 @@
     spi_write(ADDR_CHANNEL_MAP + 8'd31, 32'h105);
   endtask
 
+  // replayed frames: skip the count check, leave the expected count and seen mark alone
+
+  function automatic cadu_settings replayed(int vcid, bit [23:0] frame_count);
+    cadu_settings settings;
+    settings = source.frame(6'(vcid), frame_count);
+    settings.replay = 1;
+    return settings;
+  endfunction
+
+  function automatic void expect_replays(int planned);
+    int flagged;
+    flagged = 0;
+    foreach (model.stored_frames[i])
+      if (model.stored_frames[i].tag[18])
+        flagged++;
+    if (flagged != planned)
+      board.fail($sformatf("run did not produce its case: %0d replayed frames stored, planned %0d", flagged, planned));
+  endfunction
+
+  task automatic run_replay();
+    cadu_settings settings;
+    longint start;
+    spi_write(ADDR_SCID, 32'h5A);
+    map_channel(40, 0);
+    map_channel(41, 1);
+
+    // derandomized: a replay between real-time frames, replays with gaps among
+    // themselves, a replayed and a real-time flywheel frame
+    lead_in(2, 40);
+    source.cadu(next_frame(40));
+    source.cadu(next_frame(41));
+    source.cadu(next_frame(40));
+    source.cadu(replayed(40, 24'h000100));
+    source.cadu(next_frame(40));
+    source.cadu(replayed(41, 24'h000500));
+    source.cadu(replayed(41, 24'h000700));
+    source.cadu(replayed(41, 24'h000501));
+    source.cadu(next_frame(41));
+    settings = replayed(40, 24'h000200);
+    settings.marker_errors = 6;
+    source.cadu(settings);
+    settings = next_frame(40);
+    settings.marker_errors = 6;
+    source.cadu(settings);
+    source.cadu(next_frame(40));
+
+    // receive reset in a frame of disabled VCID 45 between a replay and the
+    // next real-time frame, which search and check then reach
+    source.cadu(replayed(40, 24'h000300));
+    start = source.appended;
+    source.cadu(source.frame(45, 0));
+    source.cadu(source.frame(45, 1));
+    source.cadu(next_frame(40));
+    spi_write_at(octet_symbol(start, 300), ADDR_CONTROL, 32'h1);
+    spi_write(ADDR_CONTROL, 32'h0);
+    wait_drained(100.0);
+    board.report_waiting();
+    expect_count(CNT_FLYWHEEL, 2);
+    expect_count(CNT_GAP, 0);
+    expect_replays(6);
+    foreach (model.stored_frames[i])
+      if (model.stored_frames[i].tag[18] && model.stored_frames[i].words[3] == 16'h0002 &&
+          !model.stored_frames[i].tag[25])
+        board.fail("run did not produce its case: the replayed frame of count 000200 is not a flywheel frame");
+    check_counters();
+
+    // after rst_n, not derandomized: a replay as the first frame of its VCID,
+    // a real-time gap, and a replay dropped for a full buffer
+    chip_reset(6);
+    spi_write(ADDR_SCID, 32'h5A);
+    spi_write(ADDR_RX_CONFIG, 32'h0);
+    source.defaults.derandomize = 0;
+    map_channel(40, 0);
+    map_channel(42, 3);
+    ready_target[3] = 1'b0;
+    lead_in(5, 45);
+    source.cadu(replayed(40, 24'h000500));
+    source.cadu(next_frame(40));
+    vcid_count[40]++;
+    source.cadu(next_frame(40));
+    for (int n = 0; n < SLOTS_PER_BUFFER; n++)
+      source.cadu(next_frame(42));
+    start = source.appended;
+    source.cadu(replayed(42, 24'h000040));
+    source.gap(1000);
+    source.cadu(next_frame(42));
+    source.cadu(replayed(40, 24'h000000));
+    wait_symbol(octet_symbol(start, 100));
+    ready_target[3] = 1'b1;
+  endtask
+
   // scan outputs in test mode
 
   localparam real SHIFT_PERIOD = 40.0;
@@ -1296,6 +1392,7 @@
       "spi": run_spi();
       "maps": run_maps();
       "bist": run_bist();
+      "replay": run_replay();
       default: board.fail($sformatf("no run called %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/chakwal_tb_pkg.sv b/tb/chakwal_tb_pkg.sv
--- a/tb/chakwal_tb_pkg.sv
+++ b/tb/chakwal_tb_pkg.sv
@@ -42,6 +42,7 @@
     bit [7:0] scid;
     bit [5:0] vcid;
     bit [23:0] frame_count;
+    bit replay;
     bit pattern;
     bit inverted;
     bit derandomize;
@@ -84,6 +85,7 @@
       defaults.scid = 8'h5A;
       defaults.vcid = 0;
       defaults.frame_count = 0;
+      defaults.replay = 0;
       defaults.pattern = 0;
       defaults.inverted = 0;
       defaults.derandomize = 1;
@@ -226,6 +228,7 @@
           2: octet = settings.frame_count[23:16];
           3: octet = settings.frame_count[15:8];
           4: octet = settings.frame_count[7:0];
+          5: octet = {settings.replay, 7'(random.next())};
           default: octet = 8'(random.next());
         endcase
         if (settings.derandomize)
