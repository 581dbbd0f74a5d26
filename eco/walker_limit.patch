# ---------------------------------------------------------------
# walker_limit.patch  Walker issue limit of the ECO revision
# ---------------------------------------------------------------

--- a/rtl/bank/l2c_bank.sv
+++ b/rtl/bank/l2c_bank.sv
@@ -214,6 +214,8 @@
   // verilator lint_on UNUSEDSIGNAL
   lookup_t     decide_stage;
   logic        tag_write_pending;
+  logic [5:0]  tag_write_row;
+  logic        tag_write_hold;
   logic [2:0]  data_queue_free;
   logic [2:0]  filter_queue_free;
   logic        walk_request;
@@ -255,6 +257,8 @@
     .tag_write_set      (tag_write_set),
     .released           (released),
     .walk_start         (walk_start),
+    .tag_write_row      (tag_write_row),
+    .tag_write_hold     (tag_write_hold),
     .grant              (grant)
   );
 
@@ -287,6 +291,7 @@
     .write_set       (tag_write_set),
     .write_entries   (tag_write_entries),
     .write_poison    (tag_write_poison),
+    .write_hold      (tag_write_hold),
     .lru_write       (lru_write),
     .lru_set         (lru_set),
     .lru_bits        (lru_bits),
@@ -296,6 +301,7 @@
     .inject_mode     (inject_tag_mode),
     .inject_used     (inject_tag_used),
     .write_pending   (tag_write_pending),
+    .pending_row     (tag_write_row),
     .tag_stage       (tag_stage),
     .decide_stage    (decide_stage),
     .decide_entries  (decide_entries),
--- a/rtl/bank/l2c_bank_issue.sv
+++ b/rtl/bank/l2c_bank_issue.sv
@@ -46,6 +46,10 @@
   input  logic           released,
   input  logic           walk_start,
 
+  // held walker row write
+  input  logic [5:0]     tag_write_row,
+  output logic           tag_write_hold,
+
   output lookup_t        grant
 );
 
@@ -93,21 +97,28 @@
   // Set spacing and line blocking
   // ---------------------------------------------------------------
 
-  // The tag write of a lookup lands three cycles after its grant.
+  // The tag write of a lookup lands three cycles after its grant. A held
+  // walker row write keeps its set in the slot after that, in which the
+  // decision stage is empty.
+  logic                       write_stage_valid;
+  logic [5:0]                 write_stage_set;
   logic [TRACKER_ENTRIES-1:0] entry_set_free;
   logic                       walk_set_free;
   logic [3:0]                 head_set_free;
 
+  assign write_stage_valid = decide_stage_valid || tag_write_hold;
+  assign write_stage_set   = tag_write_hold ? tag_write_row : decide_stage_set;
+
   always_comb begin
     for (int index = 0; index < TRACKER_ENTRIES; index++) begin
       entry_set_free[index] = !(tag_stage_valid && (entries[index].line[13:8] == tag_stage_set))
-                              && !(decide_stage_valid && (entries[index].line[13:8] == decide_stage_set));
+                              && !(write_stage_valid && (entries[index].line[13:8] == write_stage_set));
     end
     walk_set_free = !(tag_stage_valid && (walk_line[13:8] == tag_stage_set))
-                    && !(decide_stage_valid && (walk_line[13:8] == decide_stage_set));
+                    && !(write_stage_valid && (walk_line[13:8] == write_stage_set));
     for (int core = 0; core < 4; core++) begin
       head_set_free[core] = !(tag_stage_valid && (head_addr[core][13:8] == tag_stage_set))
-                            && !(decide_stage_valid && (head_addr[core][13:8] == decide_stage_set));
+                            && !(write_stage_valid && (head_addr[core][13:8] == write_stage_set));
     end
   end
 
@@ -145,6 +156,7 @@
   logic [3:0]                 fill_index;
   logic [TRACKER_ENTRIES-1:0] snoop_ready;
   logic [TRACKER_ENTRIES-1:0] fill_ready;
+  logic                       walker_allowed;
 
   // Completions take turns from the entry after the last one granted.
   // Every index is a constant, so no read can pass the last entry.
@@ -152,8 +164,10 @@
 
   always_comb begin
     for (int index = 0; index < TRACKER_ENTRIES; index++) begin
-      snoop_ready[index] = (entries[index].state == TS_SNOOP_DONE) && entry_set_free[index];
-      fill_ready[index]  = (entries[index].state == TS_FILL_DONE) && entry_set_free[index];
+      snoop_ready[index] = (entries[index].state == TS_SNOOP_DONE) && entry_set_free[index]
+                           && (walker_allowed || !entries[index].walker);
+      fill_ready[index]  = (entries[index].state == TS_FILL_DONE) && entry_set_free[index]
+                           && (walker_allowed || !entries[index].walker);
     end
   end
 
@@ -184,27 +198,34 @@
   logic [31:8] fill_line;
   logic [2:0]  snoop_way;
   logic [2:0]  fill_way;
+  logic        snoop_walker;
+  logic        fill_walker;
 
   always_comb begin
-    snoop_line = '0;
-    fill_line  = '0;
-    snoop_way  = '0;
-    fill_way   = '0;
+    snoop_line   = '0;
+    fill_line    = '0;
+    snoop_way    = '0;
+    fill_way     = '0;
+    snoop_walker = 1'b0;
+    fill_walker  = 1'b0;
     for (int index = 0; index < TRACKER_ENTRIES; index++) begin
       if (snoop_index == 4'(index)) begin
-        snoop_line = entries[index].line;
-        snoop_way  = entries[index].way;
+        snoop_line   = entries[index].line;
+        snoop_way    = entries[index].way;
+        snoop_walker = entries[index].walker;
       end
       if (fill_index == 4'(index)) begin
-        fill_line = entries[index].line;
-        fill_way  = entries[index].way;
+        fill_line   = entries[index].line;
+        fill_way    = entries[index].way;
+        fill_walker = entries[index].walker;
       end
     end
   end
 
   logic walk_ready;
 
-  assign walk_ready = walk_request && walk_set_free && (!walk_evict || (entry_for_walker && !walk_blocked));
+  assign walk_ready = walker_allowed && walk_request && walk_set_free
+                      && (!walk_evict || (entry_for_walker && !walk_blocked));
 
   // A miss that found every allowed way filling or held is not granted again
   // until a tag write to its set, a released entry or a new walk can free a way.
@@ -238,6 +259,44 @@
     end
   end
 
+  // ---------------------------------------------------------------
+  // Walker issue limit
+  // ---------------------------------------------------------------
+
+  // While a core request waits, the walker takes a slot only when it held
+  // none of the three slots before. Its lookups, the completions of its
+  // tracker entries and the row writes of both are its slots.
+  logic       core_waiting;
+  logic       walker_grant;
+  logic       walker_write;
+  logic       walker_slot;
+  logic [4:1] walker_history;
+  logic [1:0] walker_idle_slots;
+
+  assign core_waiting = |core_ready;
+
+  // A walker lookup's row write is held from the third slot after the
+  // lookup to the fourth. The slot after the lookup grants nothing, so no
+  // other row write arrives while one is held.
+  assign tag_write_hold = walker_history[3] && tag_write_pending;
+  assign walker_write   = walker_history[4] && tag_write_pending;
+  assign walker_slot    = walker_grant || walker_write;
+  assign walker_allowed = !(|walker_history[3:1]) && (!core_waiting || (walker_idle_slots == 2'd3));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      walker_history    <= '0;
+      walker_idle_slots <= 2'd3;
+    end else begin
+      walker_history <= {walker_history[3:1], walker_grant};
+      if (walker_slot) begin
+        walker_idle_slots <= '0;
+      end else if (walker_idle_slots != 2'd3) begin
+        walker_idle_slots <= walker_idle_slots + 2'd1;
+      end
+    end
+  end
+
   // round robin over the cores
   logic [1:0] round_robin;
   logic       core_found;
@@ -262,28 +321,32 @@
 
   logic may_grant;
 
-  assign may_grant = init_done && !tag_write_pending && queues_ready;
+  assign may_grant = init_done && (!tag_write_pending || tag_write_hold) && queues_ready && !walker_history[1];
 
   always_comb begin
-    grant = '0;
+    grant        = '0;
+    walker_grant = 1'b0;
     if (may_grant) begin
       if (snoop_found) begin
-        grant.valid = 1'b1;
-        grant.kind  = LK_SNOOP;
-        grant.entry = snoop_index;
-        grant.line  = snoop_line;
-        grant.way   = snoop_way;
+        grant.valid  = 1'b1;
+        grant.kind   = LK_SNOOP;
+        grant.entry  = snoop_index;
+        grant.line   = snoop_line;
+        grant.way    = snoop_way;
+        walker_grant = snoop_walker;
       end else if (fill_found) begin
-        grant.valid = 1'b1;
-        grant.kind  = LK_FILL;
-        grant.entry = fill_index;
-        grant.line  = fill_line;
-        grant.way   = fill_way;
+        grant.valid  = 1'b1;
+        grant.kind   = LK_FILL;
+        grant.entry  = fill_index;
+        grant.line   = fill_line;
+        grant.way    = fill_way;
+        walker_grant = fill_walker;
       end else if (walk_ready) begin
-        grant.valid = 1'b1;
-        grant.kind  = walk_evict ? LK_WALK_EVICT : LK_WALK_SCAN;
-        grant.line  = walk_line;
-        grant.way   = walk_way;
+        grant.valid  = 1'b1;
+        grant.kind   = walk_evict ? LK_WALK_EVICT : LK_WALK_SCAN;
+        grant.line   = walk_line;
+        grant.way    = walk_way;
+        walker_grant = 1'b1;
       end else if (core_found) begin
         grant.valid = 1'b1;
         grant.kind  = LK_CORE;
@@ -326,4 +389,50 @@
   set_spacing_write : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
     (grant.valid && decide_stage_valid) |-> (grant.line[13:8] != decide_stage_set));
 
+  held_write_set : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
+    (grant.valid && tag_write_hold) |-> (grant.line[13:8] != tag_write_row));
+
+  held_write_alone : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
+    tag_write_hold |-> !decide_stage_valid);
+
+  // Walker slots for the checks below, taken from the grant and the tag
+  // array's write enable rather than from the limit's own registers, so
+  // that a slot that the limit fails to count still shows.
+  logic walker_lookup;
+  logic row_write;
+
+  assign walker_lookup = grant.valid && ((grant.kind == LK_WALK_SCAN) || (grant.kind == LK_WALK_EVICT)
+                                         || (((grant.kind == LK_SNOOP) || (grant.kind == LK_FILL))
+                                             && entries[grant.entry].walker));
+  assign row_write     = tag_write_pending && !tag_write_hold;
+
+  // walker row write in slot 4 alone
+  walker_slot_empty : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
+    $past(walker_lookup) |-> !grant.valid);
+
+  walker_write_held : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
+    ($past(walker_lookup, 3) && tag_write_pending) |-> tag_write_hold);
+
+  held_write_owner : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
+    tag_write_hold |-> $past(walker_lookup, 3));
+
+  held_write_lands : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
+    $past(tag_write_hold) |-> (row_write && !grant.valid && (tag_write_row == $past(grant.line[13:8], 4))));
+
+  // Design review R15: no lookup of the walker's set until its row write.
+  walker_set_decide : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
+    ($past(walker_lookup, 2) && grant.valid) |-> (grant.line[13:8] != $past(grant.line[13:8], 2)));
+
+  walker_set_held : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
+    ($past(walker_lookup, 3) && tag_write_pending && grant.valid) |-> (grant.line[13:8] != $past(grant.line[13:8], 3)));
+
+  // Design review R10: in a slot where a core request waits, a walker slot
+  // only with none in the three slots before. A walker row write is a row
+  // write four slots after a walker lookup, which the checks above pin.
+  walker_limit : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
+    ((walker_lookup || (row_write && $past(walker_lookup, 4))) && core_waiting)
+    |-> !($past(walker_lookup, 1) || ($past(row_write, 1) && $past(walker_lookup, 5))
+          || $past(walker_lookup, 2) || ($past(row_write, 2) && $past(walker_lookup, 6))
+          || $past(walker_lookup, 3) || ($past(row_write, 3) && $past(walker_lookup, 7))));
+
 endmodule
--- a/rtl/bank/l2c_bank_tag_pipe.sv
+++ b/rtl/bank/l2c_bank_tag_pipe.sv
@@ -21,6 +21,7 @@
   input  logic [5:0]     write_set,
   input  way_entry_t     write_entries [8],
   input  logic [7:0]     write_poison,
+  input  logic           write_hold,
 
   // pseudo-LRU update from the decision stage
   input  logic           lru_write,
@@ -36,6 +37,7 @@
 
   // stage outputs
   output logic           write_pending,
+  output logic [5:0]     pending_row,
   output lookup_t        tag_stage,
   output lookup_t        decide_stage,
   output way_entry_t     decide_entries [8],
@@ -52,6 +54,7 @@
   // ---------------------------------------------------------------
 
   logic         write_valid;
+  logic         write_now;
   logic [5:0]   write_row;
   way_entry_t   write_row_entries [8];
   logic [7:0]   write_row_poison;
@@ -63,9 +66,10 @@
   logic         array_write;
   logic [5:0]   array_address;
 
-  assign array_enable  = init_write || write_valid || grant.valid;
-  assign array_write   = init_write || write_valid;
-  assign array_address = init_write ? init_set : (write_valid ? write_row : grant.line[13:8]);
+  assign write_now     = write_valid && !write_hold;
+  assign array_enable  = init_write || write_now || grant.valid;
+  assign array_write   = init_write || write_now;
+  assign array_address = init_write ? init_set : (write_now ? write_row : grant.line[13:8]);
 
   l2c_sram_64x256 u_tag_array (
     .clk        (clk),
@@ -110,16 +114,19 @@
     end
   end
 
-  assign inject_used = write_valid && !init_write && (inject_mode != 2'd0) && (inject_mode != 2'd3);
+  assign inject_used = write_now && !init_write && (inject_mode != 2'd0) && (inject_mode != 2'd3);
 
-  // pending row write
+  // A held write keeps its row for one more slot, in which no new write
+  // request arrives.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_valid <= 1'b0;
       write_row   <= '0;
     end else begin
-      write_valid <= write_request;
-      write_row   <= write_set;
+      write_valid <= write_request || write_hold;
+      if (!write_hold) begin
+        write_row <= write_set;
+      end
     end
   end
 
@@ -131,6 +138,7 @@
   end
 
   assign write_pending = write_valid;
+  assign pending_row   = write_row;
 
   // ---------------------------------------------------------------
   // Tag stage
