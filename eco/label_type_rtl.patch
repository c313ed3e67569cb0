--- a/rtl/label_walker.sv
+++ b/rtl/label_walker.sv
@@ -53,11 +53,13 @@
   localparam logic [1:0] PHASE_NAME = 2'd0;
   localparam logic [1:0] PHASE_TAIL = 2'd1;
   localparam logic [1:0] PHASE_DONE = 2'd2;
+  localparam logic [1:0] PHASE_LABEL = 2'd3;
 
   localparam logic [2:0] STATUS_OK        = 3'd0;
   localparam logic [2:0] STATUS_TOO_LONG  = 3'd1;
   localparam logic [2:0] STATUS_MALFORMED = 3'd2;
   localparam logic [2:0] STATUS_LENGTH    = 3'd3;
+  localparam logic [2:0] STATUS_LABEL     = 3'd4;
 
   localparam int MAX_NAME = 255;
 
@@ -128,6 +130,7 @@
   logic [31:0]           start_name;
 
   logic [31:0]           lane_end;
+  logic [31:0]           lane_label;
   logic [31:0]           lane_stall;
   logic [31:0]           lane_stop;
   logic [31:0][8:0]      lane_carry;
@@ -144,6 +147,8 @@
   logic [3:0][7:0]   entry;
   logic [31:0]       reached;
   logic [31:0]       end_hit;
+  logic              label_stop;
+  logic              label_short;
   logic [8:0]        carry_walk;
 
   logic [4:0]        end_next;
@@ -349,6 +354,7 @@
   always_comb begin
     for (int lane = 0; lane < 32; lane++) begin
       lane_end[lane]   = w1_keep[lane] & length_zero[lane];
+      lane_label[lane] = w1_bytes[lane][7:6] != 2'b00;
       lane_stall[lane] = ~w1_keep[lane];
       lane_stop[lane]  = lane_end[lane] | lane_stall[lane] | leaves[lane];
       if (lane_end[lane]) begin
@@ -429,11 +435,19 @@
         end_lane           = end_lane | ({5{entry[group][offset]}} & group_end_lane[group][offset]);
       end
     end
+    too_long = too_long & ~label_short;
   end
 
   // chain end
   assign length_lanes = reached & w1_keep;
   assign end_hit      = reached & lane_end;
+  // A length byte with a top bit set always jumps out of the beat, so the
+  // chase stops there, and it is the only such byte among the reached lanes.
+  // The walk ends at that byte, so its own position is held against the length
+  // limit instead of its jump target: a chase that stops there below the limit
+  // is not too long (a lane past the limit also has its target past it).
+  assign label_stop   = |(length_lanes & lane_label);
+  assign label_short  = |(length_lanes & lane_label & ~lane_limit);
   assign end_next     = end_lane + 5'd1;
   assign end_tail     = end_lane + 5'd5;
 
@@ -485,6 +499,8 @@
       carry_next = carry_walk;
       if (ended) begin
         phase_next = PHASE_TAIL;
+      end else if (label_stop) begin
+        phase_next = PHASE_LABEL;
       end
     end else if (tail_open) begin
       carry_next = 9'(carry_in[5:0]) - 9'd32;
@@ -510,8 +526,12 @@
       record_valid  = 1'b1;
       if (name_long_in || too_long) begin
         record_status = STATUS_TOO_LONG;
+      end else if (phase_next == PHASE_DONE) begin
+        record_status = STATUS_OK;
+      end else if (phase_next == PHASE_LABEL) begin
+        record_status = STATUS_LABEL;
       end else begin
-        record_status = (phase_next == PHASE_DONE) ? STATUS_OK : STATUS_MALFORMED;
+        record_status = STATUS_MALFORMED;
       end
     end
   end
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -65,9 +65,9 @@
   logic          clear_truncated;
   logic          clear_dropped;
   logic          clear_over_limit;
-  logic [3:0]    status_set;
+  logic [4:0]    status_set;
 
-  logic [3:0]    status;
+  logic [4:0]    status;
   logic [31:0]   received_count;
   logic [31:0]   forwarded_count;
   logic [31:0]   answered_count;
@@ -172,7 +172,7 @@
       case (address_q[6:0]) inside
         7'h00: read_value = DEVICE_ID;
         7'h01: read_value = {29'h0, default_class};
-        7'h02: read_value = {28'h0, status};
+        7'h02: read_value = {27'h0, status};
         7'h03: read_value = {21'h0, ms_count};
         7'h04: read_value = answer_ttl_value;
         7'h08: read_value = received_count;
@@ -244,12 +244,13 @@
   assign status_set[1] = verdict_valid && verdict_status == 3'd2;
   assign status_set[2] = verdict_valid && verdict_status == 3'd3;
   assign status_set[3] = event_start_of_frame;
+  assign status_set[4] = verdict_valid && verdict_status == 3'd4;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      status <= 4'h0;
+      status <= 5'h0;
     end else if (register_write && address_q[6:0] == 7'h02) begin
-      status <= (status & ~write_data_q[3:0]) | status_set;
+      status <= (status & ~write_data_q[4:0]) | status_set;
     end else begin
       status <= status | status_set;
     end
