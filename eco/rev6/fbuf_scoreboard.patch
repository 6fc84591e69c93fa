--- a/rtl/fbuf_scoreboard.sv
+++ b/rtl/fbuf_scoreboard.sv
@@ -21,19 +21,26 @@
   logic [SLOTS-1:0]        done;
   logic [SLOTS-1:0]        head_onehot;
   logic [SLOTS-1:0]        retire;
-  logic [SLOTS-1:0]        head_onehot_next;
   logic [SLOTS-1:0]        set_mask;
   logic [3:0]              run;
   logic [POINTER_BITS-1:0] head_next;
   logic                    checking;
 
   // ---------------------------------------------------------------------------
+  // Head slot
+  // ---------------------------------------------------------------------------
+
+  // The one-hot head is a decode of the pointer. Held in flip-flops of its
+  // own, it always equalled this decode and cost 256 scan flip-flops a lane.
+  assign head_onehot = SLOTS'(1) << head[SLOT_BITS-1:0];
+
+  // ---------------------------------------------------------------------------
   // Per-slot retire
   // ---------------------------------------------------------------------------
 
-  // The head is kept one-hot, so each slot decides from its three lower
-  // neighbours whether it lies in the run of up to four completed lines that
-  // starts at the head. No rotator or wide adder sits on this path.
+  // With the head one-hot, each slot decides from its three lower neighbours
+  // whether it lies in the run of up to four completed lines that starts at
+  // the head. No rotator or wide adder sits on this path.
   for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
     localparam int unsigned B1 = (i + SLOTS - 1) % SLOTS;
     localparam int unsigned B2 = (i + SLOTS - 2) % SLOTS;
@@ -44,8 +51,6 @@
                                   | (head_onehot[B2] & done[B2] & done[B1])
                                   | (head_onehot[B3] & done[B3] & done[B2] & done[B1]));
 
-    assign head_onehot_next[i] = (head_onehot[i] & ~done[i]) | (retire[B1] & ~retire[i]);
-
     assign set_mask[i] = set_valid & (set_slot == SLOT_BITS'(i));
   end
 
@@ -82,18 +87,15 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       done        <= '0;
-      head_onehot <= SLOTS'(1);
       head        <= '0;
     end else begin
       done        <= (done & ~retire) | set_mask;
-      head_onehot <= head_onehot_next;
       head        <= head_next;
     end
   end
 
-  // A fill lands only on a slot that is not yet complete, and the two forms
-  // of the head agree. Checks start once a reset has been seen, since the
-  // state before it is arbitrary.
+  // A fill lands only on a slot that is not yet complete. Checks start once a
+  // reset has been seen, since the state before it is arbitrary.
   always_ff @(posedge clk) begin
     if (reset) begin
       checking <= 1'b1;
@@ -103,7 +105,6 @@
   always_ff @(posedge clk) begin
     if (checking && !reset) begin
       assert (!(set_valid && done[set_slot]));
-      assert (head_onehot == (SLOTS'(1) << head[SLOT_BITS-1:0]));
     end
   end
 
