--- a/rtl/l1d_array_ctrl.sv
+++ b/rtl/l1d_array_ctrl.sv
@@ -21,6 +21,7 @@
     // Access at P2 and P3
     input  logic             p2_store,
     input  logic [5:0]       p2_set,
+    input  logic             p2_fill_active,
     input  logic             p3_store,
     input  logic [5:0]       p3_set,
     input  logic [1:0]       p3_chunk,
@@ -165,6 +166,10 @@
     logic        resetting;
     logic        hold_decision;
     logic        hold_now;
+    logic        p3_fill_active;
+    logic        fill_hold;
+    logic        hold_term;
+    logic        fill_wait;
     logic        fill_tag_written;
     logic        refill_discard;
 
@@ -182,7 +187,12 @@
     // Hold term
     // Only the dedicated way_hit copy and flip-flops feed this term, so that
     // the path to the macro pins below stays one level of logic deep.
-    assign hold_decision = p3_live && (!(|way_hit_hold) || hold_pre);
+    // Fill beats come in any chunk order, so every access that read the set
+    // of a fill in progress is held, the held access too, until the last beat.
+    assign fill_hold = p3_fill_active && (p3_set == fill_set);
+    assign hold_term = hold_pre || fill_hold;
+    assign fill_wait = p3_collision || fill_hold;
+    assign hold_decision = p3_live && (!(|way_hit_hold) || hold_term);
     assign hold_now = hold_decision && !sw_valid;
 
     // Owner requests, highest rank first
@@ -335,7 +345,7 @@
 
     assign held_kill3 = p3_store && bg_touches(p3_set);
     assign held_eval = p3_held && (held_state == HELD_READ) && !held_kill3 && !resetting;
-    assign held_hit = held_eval && p3_any_hit && !hold_pre;
+    assign held_hit = held_eval && p3_any_hit && !hold_term;
     assign held_change = held_eval;
     assign fault_done = (held_state == HELD_FAULT) && !resetting;
 
@@ -442,6 +452,11 @@
 
     assign p2_access = p2_live || p2_held;
 
+    // Fill seen by the access when it read the macros
+    always_ff @(posedge clk) begin
+        p3_fill_active <= p2_fill_active;
+    end
+
     // Response at P4
     assign rsp_valid_next = done3 || held_hit || fault_done;
     assign rsp_error_next = fault_done;
@@ -487,7 +502,7 @@
                         if (p3_tlb_miss) begin
                             held_state <= HELD_TLB_SEND;
                         end
-                        else if (p3_collision) begin
+                        else if (fill_wait) begin
                             held_state <= HELD_WAIT_FILL;
                         end
                         else begin
@@ -504,7 +519,7 @@
                         if (p3_tlb_miss) begin
                             held_state <= HELD_TLB_SEND;
                         end
-                        else if (p3_collision) begin
+                        else if (fill_wait) begin
                             held_state <= HELD_WAIT_FILL;
                         end
                         else begin
@@ -512,8 +527,10 @@
                         end
                     end
                 end
+                // The count of beats written no longer names the chunks
+                // written, so the held access waits for the fill's end.
                 HELD_WAIT_FILL: begin
-                    if (!fill_active || (fill_written > {1'b0, held_chunk})) begin
+                    if (!fill_active) begin
                         held_state <= HELD_READ;
                         held_priority <= 1'b1;
                     end
--- a/rtl/panaro_l1d.sv
+++ b/rtl/panaro_l1d.sv
@@ -415,6 +415,7 @@
         .p1_chunk              (p1_addr[5:4]),
         .p2_store              (p2_store),
         .p2_set                (p2_set),
+        .p2_fill_active        (p2_fill_active),
         .p3_store              (p3_store),
         .p3_set                (p3_set),
         .p3_chunk              (p3_chunk),
