--- a/design.json
+++ b/design.json
@@ -49,6 +49,7 @@
       "+test=backpressure",
       "+test=tables",
       "+test=resets",
+      "+test=label_type",
       "+test=random +seed=3 +trace"
     ]
   },
--- a/model/rrl_model_pkg.sv
+++ b/model/rrl_model_pkg.sv
@@ -415,7 +415,7 @@
     rrl_query     open_frame;
 
     function new();
-      label_type_check = 1'b0;
+      label_type_check = 1'b1;
       reset();
     endfunction
 
--- a/tb/dunleer_rrl_tb.sv
+++ b/tb/dunleer_rrl_tb.sv
@@ -137,6 +137,7 @@
   int           verdict_count [6] = '{0, 0, 0, 0, 0, 0};
   int           last_progress = 0;
   int           queue_size = 0;
+  int           label_type_drops = 0;
 
   // reset tracking
   int           reset_low_edges = 0;
@@ -420,6 +421,8 @@
     end else begin
       decision = model.decide(query, model.ms_count);
     end
+    if (query.frame_error == FRAME_OK && query.walk.status == WALK_LABEL_TYPE)
+      label_type_drops++;
     verdict_count[int'(decision.verdict)]++;
     if (number >= window_first && number <= window_last) begin
       window_verdicts++;
@@ -949,10 +952,12 @@
       query_spec spec;
       octets_t frame;
       int cut_beats;
+      int lengths[$];
+      int position;
       spec = random_spec(known_percent, client_count);
       if (!content_rng.chance(error_percent))
         return queue_spec(spec);
-      case (content_rng.below(6))
+      case (content_rng.below(7))
         0: begin
           frame = spec.frame();
           cut_beats = (frame.size() + 31) / 32;
@@ -969,6 +974,16 @@
         end
         3: spec.cut_length = spec.full_length() - spec.trailer.size() - content_rng.range(1, 4);
         4: spec.cut_length = content_rng.range(8, 32);
+        // one length byte of the name, the root included, with a top bit set
+        5: begin
+          position = 0;
+          while (spec.name[position] != 8'h00) begin
+            lengths.push_back(position);
+            position = position + 1 + int'(spec.name[position]);
+          end
+          lengths.push_back(position);
+          spec.name[lengths[content_rng.below(lengths.size())]] = 8'(content_rng.range(64, 255));
+        end
         default: begin
           spec.trailer = {};
           repeat (content_rng.range(513, 600) - spec.full_length())
@@ -1104,6 +1119,7 @@
       $display("verdicts: forward %0d, drop %0d, truncated %0d, A %0d, AAAA %0d, NODATA %0d",
                verdict_count[VERDICT_FORWARD], verdict_count[VERDICT_DROP], verdict_count[VERDICT_TRUNCATED],
                verdict_count[VERDICT_ANSWER_A], verdict_count[VERDICT_ANSWER_AAAA], verdict_count[VERDICT_ANSWER_NODATA]);
+      $display("label type drops %0d", label_type_drops);
       $display("BENCH PASS");
       $finish;
     endtask
@@ -1152,6 +1168,20 @@
         checks += 4;
       end
 
+      // a length byte of 0x40 or more ends the walk
+      spec = new();
+      spec.name = case_names[25];
+      text = spec.frame();
+      walk = walk_question(text, spec.tuser(), 1'b1);
+      if (walk.status != WALK_LABEL_TYPE)
+        fail("model walk of a label of 65 bytes");
+      spec.name = case_names[24];
+      text = spec.frame();
+      walk = walk_question(text, spec.tuser(), 1'b1);
+      if (walk.status != WALK_OK)
+        fail("model walk of a label of 63 bytes");
+      checks += 2;
+
       // checksums against worked examples
       header = '{8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11,
                  8'h00, 8'h00, 8'hC0, 8'hA8, 8'h00, 8'h01, 8'hC0, 8'hA8, 8'h00, 8'hC7};
@@ -1565,6 +1595,9 @@
       end
       ready_percent = 100;
       wait_idle();
+      checks++;
+      if (label_type_drops == 0)
+        fail("the random traffic held no length byte of 0x40 or more");
 
       // table contents after the traffic
       for (int index = 0; index < 4096; index++) begin
@@ -2356,7 +2389,7 @@
       reg_expect(REG_STATUS);
       check_counters();
 
-      // length bytes with the top bits set are ordinary labels in this revision
+      // length bytes with a top bit set end the walk in this revision
       clear_status();
       spec = plain_spec(16);
       spec.name = case_names[25];
@@ -2396,6 +2429,527 @@
       reg_expect(REG_STATUS);
     endtask
 
+    // labels that fill a name up to a length byte at offset, which is 0 or at least 2
+    function octets_t filler_labels(int offset);
+      octets_t encoded;
+      int remaining;
+      int label_length;
+      remaining = offset;
+      while (remaining > 0) begin
+        label_length = content_rng.range(1, (remaining - 1 < 63) ? remaining - 1 : 63);
+        if (remaining - label_length - 1 == 1)
+          label_length = (label_length > 1) ? label_length - 1 : label_length + 1;
+        encoded.push_back(8'(label_length));
+        repeat (label_length)
+          encoded.push_back(content_rng.name_byte(30));
+        remaining -= label_length + 1;
+      end
+      return encoded;
+    endfunction
+
+    // what follows the length byte, which the walk never reaches in this revision
+    function octets_t label_type_tail(logic [7:0] value, int kind);
+      octets_t encoded;
+      case (kind)
+        0: encoded.push_back(8'h0C);
+        1: begin
+          repeat (int'(value[5:0]))
+            encoded.push_back(content_rng.name_byte(30));
+          encoded.push_back(8'h00);
+        end
+        // no zero byte, so a walk through it would never end
+        2: repeat (content_rng.range(20, 60))
+          encoded.push_back(8'(content_rng.range(1, 255)));
+        default: encoded = content_rng.name(content_rng.range(2, 30), 63, 30);
+      endcase
+      return encoded;
+    endfunction
+
+    // name whose walk meets value at offset target, after a length byte at offset previous (none when -1)
+    function octets_t label_type_name(int previous, int target, logic [7:0] value, int tail_kind);
+      octets_t encoded;
+      octets_t tail;
+      if (previous >= 0) begin
+        encoded = filler_labels(previous);
+        encoded.push_back(8'(target - previous - 1));
+        repeat (target - previous - 1)
+          encoded.push_back(content_rng.name_byte(30));
+      end
+      encoded.push_back(value);
+      tail = label_type_tail(value, tail_kind);
+      foreach (tail[i])
+        encoded.push_back(tail[i]);
+      return encoded;
+    endfunction
+
+    // variant bit 0 selects IPv6 and bit 1 the VLAN tag
+    function query_spec header_spec(int variant);
+      query_spec spec;
+      spec = plain_spec(content_rng.below(8));
+      retarget(spec, variant[0], variant[1], 8);
+      return spec;
+    endfunction
+
+    function int last_length_offset(octets_t name);
+      int position;
+      int last;
+      position = 0;
+      last = 0;
+      while (name[position] != 8'h00) begin
+        last = position;
+        position = position + 1 + int'(name[position]);
+      end
+      return last;
+    endfunction
+
+    function logic [7:0] label_type_value(int count);
+      logic [7:0] values [4] = '{8'h40, 8'h80, 8'hC0, 8'hFF};
+      if (count % 5 == 4)
+        return 8'(content_rng.range(64, 255));
+      return values[count % 5];
+    endfunction
+
+    // the case must end its walk on the byte at offset of the name, and nowhere before
+    function int queue_label_type(query_spec spec, int offset);
+      octets_t frame;
+      walk_t walk;
+      int start;
+      int position;
+      frame = spec.frame();
+      start = spec.dns_offset() + 12;
+      walk = walk_question(frame, spec.tuser(), 1'b1);
+      position = start;
+      while (position < frame.size() && frame[position] != 8'h00 && frame[position][7:6] == 2'b00)
+        position = position + 1 + int'(frame[position]);
+      checks++;
+      if (walk.status != WALK_LABEL_TYPE || position != start + offset || frame.size() > 32 * MAX_BEATS)
+        fail($sformatf("label type case at name offset %0d is built wrong", offset));
+      return queue_spec(spec);
+    endfunction
+
+    logic [31:0] received_mark;
+    logic [31:0] dropped_mark;
+
+    task mark_counts();
+      reg_read(REG_RECEIVED, received_mark);
+      reg_read(REG_DROPPED, dropped_mark);
+    endtask
+
+    // counter steps since the mark, checked apart from the model
+    task expect_counts(int received, int dropped, string step);
+      logic [31:0] received_now;
+      logic [31:0] dropped_now;
+      reg_read(REG_RECEIVED, received_now);
+      reg_read(REG_DROPPED, dropped_now);
+      checks++;
+      if (received_now - received_mark != 32'(received) || dropped_now - dropped_mark != 32'(dropped))
+        fail($sformatf("%s: RECEIVED rose by %0d and DROPPED by %0d, expected %0d and %0d", step,
+                       received_now - received_mark, dropped_now - dropped_mark, received, dropped));
+      check_counters();
+    endtask
+
+    task expect_label_type(bit expected, string step);
+      logic [31:0] data;
+      reg_read(REG_STATUS, data);
+      checks++;
+      if (data[STATUS_LABEL_TYPE] !== expected)
+        fail($sformatf("%s: STATUS reads %h, label_type should be %0d", step, data, expected));
+      reg_expect(REG_STATUS);
+    endtask
+
+    task configure_label_type();
+      set_rate_class(0, 7, 15, 63);
+      random_sinkholes();
+      install_name(case_names[10], ACTION_SINKHOLE, 0, 2);
+      install_name(case_names[11], ACTION_ALLOW, 0, 0);
+      ready_percent = 100;
+      valid_gap_percent = 0;
+    endtask
+
+    task test_label_type();
+      query_spec spec;
+      octets_t frame;
+      octets_t name;
+      beat_t beat;
+      int start;
+      int position;
+      int previous;
+      int low;
+      int high;
+      int target_beat;
+      int count;
+      int sent;
+      int dropped;
+      int offset;
+      int beats_before;
+      int wait_beats;
+      int lanes_seen [3][32];
+      logic [7:0] value;
+
+      configure_label_type();
+      clear_status();
+      mark_counts();
+
+      // first, middle and last label, and the root position
+      sent = 0;
+      for (int variant = 0; variant < 4; variant++) begin
+        for (int pick = 0; pick < 4; pick++) begin
+          value = label_type_value(pick);
+          spec = header_spec(variant);
+          spec.name = label_type_name(-1, 0, value, pick);
+          void'(queue_label_type(spec, 0));
+          spec = header_spec(variant);
+          previous = content_rng.chance(50) ? 0 : content_rng.range(2, 40);
+          offset = previous + 1 + content_rng.range(1, 40);
+          spec.name = label_type_name(previous, offset, value, 3);
+          void'(queue_label_type(spec, offset));
+          spec = header_spec(variant);
+          spec.name = case_names[2 + 4 * variant + pick];
+          offset = last_length_offset(spec.name);
+          spec.name[offset] = value;
+          void'(queue_label_type(spec, offset));
+          spec = header_spec(variant);
+          spec.name = case_names[3 + 4 * variant + pick];
+          offset = spec.name.size() - 1;
+          spec.name[offset] = value;
+          spec.name.push_back(8'h00);
+          void'(queue_label_type(spec, offset));
+          sent += 4;
+        end
+      end
+      wait_idle();
+      expect_label_type(1'b1, "first, middle and last label");
+      expect_counts(sent, sent, "first, middle and last label");
+
+      // every lane, reached by the carry, within the beat, and by a carry over a whole beat
+      clear_status();
+      mark_counts();
+      count = 0;
+      foreach (lanes_seen[mode, lane])
+        lanes_seen[mode][lane] = 0;
+      for (int lane = 0; lane < 32; lane++) begin
+        for (int mode = 0; mode < 3; mode++) begin
+          spec = header_spec((lane + mode) % 4);
+          start = spec.dns_offset() + 12;
+          target_beat = start / 32 + ((mode == 2) ? 2 : 1);
+          position = 32 * target_beat + lane;
+          if (mode == 1) begin
+            low = 32 * target_beat;
+            high = position - 2;
+          end else begin
+            low = start;
+            high = 32 * (target_beat - ((mode == 2) ? 1 : 0)) - 1;
+          end
+          if (low < position - 64)
+            low = position - 64;
+          if (high > position - 2)
+            high = position - 2;
+          if (low > high)
+            continue;
+          previous = content_rng.range(low, high);
+          if (previous == start + 1)
+            previous = (low == start) ? start : previous + 1;
+          if (previous > high)
+            continue;
+          value = label_type_value(count);
+          spec.name = label_type_name(previous - start, position - start, value, count % 4);
+          void'(queue_label_type(spec, position - start));
+          lanes_seen[mode][lane]++;
+          count++;
+        end
+      end
+      for (int lane = 0; lane < 32; lane++) begin
+        checks++;
+        if (lanes_seen[0][lane] == 0 || lanes_seen[2][lane] == 0 || (lane >= 2 && lanes_seen[1][lane] == 0))
+          fail($sformatf("no label type case for lane %0d", lane));
+      end
+      wait_idle();
+      expect_label_type(1'b1, "every lane");
+      expect_counts(count, count, "every lane");
+      $display("label type lanes: %0d queries over 32 lanes, carried, within a beat and over a beat", count);
+
+      // the last offset before the name limit, and the first one past it
+      clear_status();
+      mark_counts();
+      for (int pick = 0; pick < 4; pick++) begin
+        value = label_type_value(pick);
+        spec = header_spec(pick);
+        spec.name = content_rng.name(255, 63, 30);
+        spec.name[254] = value;
+        spec.name.push_back(8'h00);
+        void'(queue_label_type(spec, 254));
+      end
+      wait_idle();
+      expect_label_type(1'b1, "offset 254");
+      expect_counts(4, 4, "offset 254");
+      clear_status();
+      for (int pick = 0; pick < 4; pick++) begin
+        spec = header_spec(pick);
+        spec.name = content_rng.name(256, 63, 30);
+        spec.name[255] = label_type_value(pick);
+        spec.name.push_back(8'h00);
+        void'(queue_spec(spec));
+      end
+      wait_idle();
+      expect_label_type(1'b0, "offset 255 is past the name limit");
+      expect_counts(8, 8, "offset 255");
+
+      // bytes past tkeep and past a new start of frame are not length bytes
+      clear_status();
+      mark_counts();
+      for (int pick = 0; pick < 8; pick++) begin
+        spec = header_spec(pick % 4);
+        do
+          spec.name = content_rng.name(content_rng.range(3, 60), 63, 30);
+        while ((spec.dns_offset() + 12 + spec.name.size() - 1) % 32 == 0);
+        spec.cut_length = spec.dns_offset() + 12 + spec.name.size() - 1;
+        void'(queue_spec(spec));
+        beat = ingress_beats[ingress_beats.size() - 1];
+        beat.data[8 * (spec.cut_length % 32) +: 8] = label_type_value(pick);
+        ingress_beats[ingress_beats.size() - 1] = beat;
+      end
+      for (int pick = 0; pick < 4; pick++) begin
+        spec = header_spec(pick);
+        spec.name = label_type_name(content_rng.range(40, 60), 64 + content_rng.range(10, 40), label_type_value(pick), 2);
+        frame = spec.frame();
+        while (frame.size() > 32 * ((spec.dns_offset() + 12 + 64) / 32))
+          void'(frame.pop_back());
+        void'(queue_frame(frame, spec.tuser(), 1'b1, 1'b0));
+      end
+      void'(queue_spec(minimum_spec(case_names[11], client_of(3, 1'b0))));
+      wait_idle();
+      expect_label_type(1'b0, "bytes outside the frame");
+      expect_counts(13, 12, "bytes outside the frame");
+
+      // the walk meets the byte, then a new start of frame cuts the frame, which is malformed
+      for (int pick = 0; pick < 4; pick++) begin
+        clear_status();
+        mark_counts();
+        spec = header_spec(pick);
+        spec.name = label_type_name(-1, 0, label_type_value(pick), 2);
+        repeat (100)
+          spec.trailer.push_back(8'(content_rng.below(256)));
+        frame = spec.frame();
+        while (frame.size() > 32 * ((spec.dns_offset() + 12) / 32 + 2))
+          void'(frame.pop_back());
+        void'(queue_frame(frame, spec.tuser(), 1'b1, 1'b0));
+        void'(queue_spec(minimum_spec(case_names[11], client_of(pick, 1'b0))));
+        wait_idle();
+        expect_label_type(1'b0, "frame cut by a new start of frame");
+        expect_counts(2, 1, "frame cut by a new start of frame");
+      end
+
+      // the walk meets the byte in a frame of seventeen beats, which has the wrong length
+      for (int pick = 0; pick < 4; pick++) begin
+        clear_status();
+        mark_counts();
+        spec = header_spec(pick);
+        spec.name = label_type_name(-1, 0, label_type_value(pick), 1);
+        repeat (17 * 32 - spec.full_length())
+          spec.trailer.push_back(8'(content_rng.below(256)));
+        void'(queue_spec(spec));
+        wait_idle();
+        expect_label_type(1'b0, "seventeen-beat frame");
+        expect_counts(1, 1, "seventeen-beat frame");
+      end
+
+      // back to back at line rate, with ordinary queries and with each other
+      clear_status();
+      mark_counts();
+      set_window(frames_queued, 96);
+      dropped = 0;
+      for (int i = 0; i < 96; i++) begin
+        if ((i % 8) inside {1, 3, 4, 6, 7}) begin
+          value = label_type_value(i);
+          if (i % 16 == 15) begin
+            spec = header_spec(i % 4);
+            offset = content_rng.range(30, 60);
+            spec.name = label_type_name(content_rng.range(2, 20), offset, value, 2);
+            repeat (content_rng.range(100, 300))
+              spec.trailer.push_back(8'(content_rng.below(256)));
+          end else begin
+            case (i % 3)
+              0: begin
+                name = '{value, 8'h0C};
+                offset = 0;
+              end
+              1: begin
+                name = '{8'h01, 8'h61, value, 8'h00};
+                offset = 2;
+              end
+              default: begin
+                name = '{value, 8'h01, 8'h62, 8'h00};
+                offset = 0;
+              end
+            endcase
+            spec = minimum_spec(name, client_of(i % 12, 1'b0));
+          end
+          void'(queue_label_type(spec, offset));
+          dropped++;
+        end else if (i % 8 == 2) begin
+          void'(queue_spec(minimum_spec(case_names[10], client_of(i % 12, 1'b0))));
+        end else begin
+          void'(queue_spec(minimum_spec(content_rng.name(content_rng.range(1, 6), 63, 30), {96'h0, content_rng.word32()})));
+        end
+      end
+      wait_idle();
+      $display("label type back to back: %0d beats in %0d cycles, %0d of 96 queries dropped",
+               window_in_beats, window_in_last - window_in_first + 1, dropped);
+      clear_window();
+      expect_label_type(1'b1, "back to back");
+      expect_counts(96, dropped, "back to back");
+
+      // held over later queries and other errors, and cleared only by a write of bit 4
+      mark_counts();
+      void'(queue_spec(minimum_spec(case_names[11], client_of(1, 1'b0))));
+      repeat (16)
+        void'(queue_spec(minimum_spec(content_rng.name(content_rng.range(1, 6), 63, 30), {96'h0, content_rng.word32()})));
+      spec = plain_spec(2);
+      spec.name = content_rng.name(280, 63, 30);
+      void'(queue_spec(spec));
+      wait_idle();
+      expect_label_type(1'b1, "held over later queries");
+      expect_counts(18, 1, "held over later queries");
+      reg_write(REG_STATUS, 32'h0000_000F);
+      expect_label_type(1'b1, "write of bits 3 to 0");
+      reg_write(REG_STATUS, 32'hFFFF_FFEF);
+      expect_label_type(1'b1, "write of every bit but 4");
+      reg_write(REG_STATUS, 32'h0000_0010);
+      expect_label_type(1'b0, "write of bit 4");
+      spec = header_spec(1);
+      spec.name = label_type_name(-1, 0, 8'hC0, 0);
+      void'(queue_label_type(spec, 0));
+      wait_idle();
+      reg_write(REG_STATUS, 32'h0000_0000);
+      expect_label_type(1'b1, "write of zero");
+      reg_write(REG_STATUS, 32'h0000_0010);
+      expect_label_type(1'b0, "second write of bit 4");
+
+      // DROPPED cleared by a write of any value, apart from the sticky bit
+      spec = header_spec(3);
+      spec.name = label_type_name(-1, 0, 8'hFF, 0);
+      void'(queue_label_type(spec, 0));
+      wait_idle();
+      mark_counts();
+      reg_write(REG_DROPPED, content_rng.word32());
+      dropped_mark = 0;
+      expect_counts(0, 0, "write of DROPPED");
+      expect_label_type(1'b1, "write of DROPPED");
+      for (int pick = 0; pick < 2; pick++) begin
+        spec = header_spec(pick);
+        spec.name = label_type_name(-1, 0, label_type_value(pick + 1), pick);
+        void'(queue_label_type(spec, 0));
+      end
+      wait_idle();
+      expect_counts(2, 2, "drops after the write of DROPPED");
+      reg_write(REG_STATUS, 32'h0000_0010);
+      expect_label_type(1'b0, "write of bit 4 after drops");
+      expect_counts(2, 2, "write of bit 4 after drops");
+
+      // cfg_rst_n alone keeps it, and traffic during that reset still sets it
+      spec = header_spec(2);
+      spec.name = label_type_name(-1, 0, 8'h80, 1);
+      void'(queue_label_type(spec, 0));
+      wait_idle();
+      mark_counts();
+      reset_point(content_rng.below(520));
+      cfg_rst_n = 1'b0;
+      hold_reset(0);
+      cfg_rst_n = 1'b1;
+      expect_label_type(1'b1, "after cfg_rst_n alone");
+      expect_counts(0, 0, "after cfg_rst_n alone");
+      clear_status();
+      mark_counts();
+      reset_point(content_rng.below(520));
+      cfg_rst_n = 1'b0;
+      spec = header_spec(3);
+      spec.name = label_type_name(4, 20, 8'hFF, 2);
+      void'(queue_label_type(spec, 20));
+      void'(queue_spec(minimum_spec(case_names[11], client_of(4, 1'b0))));
+      hold_reset(content_rng.below(2000));
+      wait_idle();
+      cfg_rst_n = 1'b1;
+      expect_label_type(1'b1, "query during cfg_rst_n");
+      expect_counts(2, 1, "query during cfg_rst_n");
+
+      // rst_n alone clears it and the counters, read from the first cycle after the release
+      reset_point(content_rng.below(520));
+      rst_n = 1'b0;
+      hold_reset(0);
+      rst_n = 1'b1;
+      expect_label_type(1'b0, "after rst_n alone");
+      received_mark = 0;
+      dropped_mark = 0;
+      expect_counts(0, 0, "after rst_n alone");
+      wait_domain_ready();
+      check_registers();
+
+      // both resets together clear it
+      configure_label_type();
+      spec = header_spec(0);
+      spec.name = label_type_name(-1, 0, 8'h40, 0);
+      void'(queue_label_type(spec, 0));
+      wait_idle();
+      expect_label_type(1'b1, "before both resets");
+      reset_point(content_rng.below(520));
+      rst_n = 1'b0;
+      cfg_rst_n = 1'b0;
+      hold_reset(content_rng.below(2000));
+      rst_n = 1'b1;
+      hold_reset(0);
+      cfg_rst_n = 1'b1;
+      wait_domain_ready();
+      expect_label_type(1'b0, "after both resets");
+
+      // frames cut by rst_n after the walk met the byte, and drops still in flight at the reset
+      for (int round = 0; round < 12; round++) begin
+        configure_label_type();
+        clear_status();
+        spec = header_spec(round % 4);
+        spec.name = label_type_name(-1, 0, label_type_value(round), 2);
+        if (round < 6)
+          repeat (content_rng.range(250, 300))
+            spec.trailer.push_back(8'(content_rng.below(256)));
+        wait_idle();
+        beats_before = beats_accepted;
+        void'(queue_label_type(spec, 0));
+        if (round < 6)
+          wait_beats = (spec.dns_offset() + 12) / 32 + 1 + round;
+        else
+          wait_beats = (spec.frame().size() + 31) / 32;
+        while (beats_accepted < beats_before + wait_beats)
+          wait_cycles(1);
+        if (round >= 6)
+          wait_cycles(2 * (round - 6));
+        reset_point(content_rng.below(520));
+        rst_n = 1'b0;
+        hold_reset(0);
+        rst_n = 1'b1;
+        wait_domain_ready();
+        wait_idle();
+        expect_label_type(1'b0, $sformatf("reset round %0d", round));
+        check_registers();
+        configure_label_type();
+        received_mark = 0;
+        dropped_mark = 0;
+        void'(queue_spec(minimum_spec(case_names[11], client_of(round, 1'b0))));
+        wait_idle();
+        expect_label_type(1'b0, $sformatf("ordinary query after reset round %0d", round));
+        expect_counts(1, 0, $sformatf("ordinary query after reset round %0d", round));
+      end
+
+      // ordinary and such queries after the resets
+      configure_label_type();
+      mark_counts();
+      spec = header_spec(1);
+      spec.name = label_type_name(8, 30, 8'hC0, 3);
+      void'(queue_label_type(spec, 30));
+      void'(queue_spec(minimum_spec(case_names[10], client_of(6, 1'b0))));
+      wait_idle();
+      expect_label_type(1'b1, "after the resets");
+      expect_counts(2, 1, "after the resets");
+    endtask
+
     task test_backpressure();
       query_spec spec;
       int started_before;
@@ -3364,6 +3918,7 @@
       end
       "cfg_reset":    runner.test_cfg_reset();
       "reset_at_acknowledge": runner.test_reset_at_acknowledge();
+      "label_type":   runner.test_label_type();
       default:        fail({"unknown test ", test_name});
     endcase
     runner.finish_run();
