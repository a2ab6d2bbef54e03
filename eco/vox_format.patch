Release 1.1: the VOX_FORMAT register at index 0x05 and the voxel order at the output FIFO's write side.
It is applied in rtl/ from release 2.1 on and stays here as release 1.1's change. Up to commit
3c51ec7, make applied it to a copy of rtl/ in build/rtl_r1_1 (patch -p1), which the functional
round (eco/functional.tcl) and release 2.0 built from.

--- a/dsc.sv
+++ b/dsc.sv
@@ -134,6 +134,7 @@
   logic [1:0][4:0]    chunk;
   logic [1:0][7:0]    row_size;
   logic [1:0][8:0]    ring_size;
+  logic               vox_format;
 
   dsc_cmd command (
     .clk            (core_clk),
@@ -176,7 +177,8 @@
     .ring_depth     (ring_depth),
     .chunk          (chunk),
     .row_size       (row_size),
-    .ring_size      (ring_size)
+    .ring_size      (ring_size),
+    .vox_format     (vox_format)
   );
 
   // scan generator
@@ -322,6 +324,7 @@
   // lookup, rings and fill scheduling
   logic                  no_credit;
   logic                  issue;
+  logic                  issued;
   logic                  issue_last;
   logic                  issue_user;
   logic [1:0]            issue_field;
@@ -382,6 +385,7 @@
     .no_credit       (no_credit),
     .hold            (hold),
     .issue           (issue),
+    .issued          (issued),
     .issue_last      (issue_last),
     .issue_user      (issue_user),
     .issue_field     (issue_field),
@@ -572,6 +576,8 @@
     .test_mode   (test_mode),
     .take        (issue),
     .no_credit   (no_credit),
+    .taken       (issued),
+    .format      (vox_format),
     .write_valid (blend_side[2]),
     .write_data  (voxel),
     .write_last  (blend_side[1]),
--- a/dsc_cmd.sv
+++ b/dsc_cmd.sv
@@ -4,7 +4,8 @@
 // the descriptor the cycle after its last one, and then waits until the
 // previous volume has retired. cmd_ready is a register, so a header is
 // looked at for one cycle before it is taken whenever a START would have to
-// wait. Every register group has its own clock gate instead of load muxes.
+// wait. Every register group has its own clock gate instead of load muxes,
+// except VOX_FORMAT's shadow, which came in after the clock tree was built.
 module dsc_cmd (
   input  logic                 clk,
   input  logic                 rst_n,
@@ -55,7 +56,10 @@
   output logic [1:0][4:0]      ring_depth,
   output logic [1:0][4:0]      chunk,
   output logic [1:0][7:0]      row_size,
-  output logic [1:0][8:0]      ring_size
+  output logic [1:0][8:0]      ring_size,
+
+  // active voxel format, 1 for {amplitude, coherence}
+  output logic                 vox_format
 );
 
   typedef enum logic [1:0] {
@@ -161,7 +165,7 @@
 
   // register index decode
   always_comb begin
-    index_exists   = index <= 8'h04 || (index >= 8'h10 && index <= 8'h1A)
+    index_exists   = index <= 8'h05 || (index >= 8'h10 && index <= 8'h1A)
                   || (index >= 8'h20 && index <= 8'h2A);
     index_reserved = index[3:0] == 4'h9 || index[3:0] == 4'hA;
   end
@@ -360,6 +364,19 @@
     assign shadow_frame_size[f]   = family_frame_size;
   end
 
+  // VOX_FORMAT shadow
+  // A load enable rather than a clock gate, so that release 1.1 adds no
+  // clock-tree cell to the routed database.
+  logic shadow_format;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shadow_format <= 1'b0;
+    end else if (write_valid && write_index == 8'h05) begin
+      shadow_format <= write_data[0];
+    end
+  end
+
   // active set, copied with the first descriptor word
   logic copy_clk;
 
@@ -388,6 +405,7 @@
       nr           <= '0;
       nqa          <= '0;
       nqs          <= '0;
+      vox_format   <= 1'b0;
     end else begin
       x0           <= shadow_x0;
       y0           <= shadow_y0;
@@ -402,6 +420,7 @@
       range_origin <= shadow_range_origin;
       range_recip  <= shadow_range_recip;
       frame_base   <= shadow_frame_base;
+      vox_format   <= shadow_format;
       for (int f = 0; f < 2; f++) begin
         {nr[f], nqa[f], nqs[f]} <= shadow_frame_size[f];
       end
--- a/dsc_out.sv
+++ b/dsc_out.sv
@@ -2,7 +2,8 @@
 // The lookup takes a credit for every voxel it issues and the credit returns
 // when the voxel leaves on the stream. With DEPTH entries and DEPTH credits
 // the back end can always write, so vox_tready never reaches it. Each entry
-// is loaded through its own clock gate.
+// is loaded through its own clock gate. The voxel format is applied at the
+// FIFO's write side, so every voxel enters the FIFO in its own volume's order.
 module dsc_out #(
   parameter int DEPTH = 16
 ) (
@@ -12,6 +13,8 @@
 
   input  logic        take,
   output logic        no_credit,
+  input  logic        taken,
+  input  logic        format,
 
   input  logic        write_valid,
   input  logic [15:0] write_data,
@@ -57,6 +60,26 @@
     end
   end
 
+  // voxel order
+  // The order register takes the active format in the cycle after each voxel
+  // issues (taken is the lookup's registered issue, which keeps the late issue
+  // net off this register). The active set changes at the earliest four cycles
+  // after a volume's last voxel issues, and the next volume's first voxel
+  // issues long after this volume's last voxel has been written, so the
+  // register holds a volume's own format for all of its voxels.
+  logic        order;
+  logic [15:0] voxel;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      order <= 1'b0;
+    end else if (taken) begin
+      order <= format;
+    end
+  end
+
+  assign voxel = order ? {write_data[11:0], write_data[15:12]} : write_data;
+
   // FIFO and output register
   // The voxel stream leaves from a register of its own (head), so that no port
   // sees the FIFO's read multiplexer. The head is loaded from the FIFO when it
@@ -112,7 +135,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      value <= {write_user, write_last, write_data};
+      value <= {write_user, write_last, voxel};
     end
 
     assign entry[n] = value;
@@ -128,7 +151,7 @@
     end else if (refill) begin
       head <= entry[read_pointer];
     end else if (bypass) begin
-      head <= {write_user, write_last, write_data};
+      head <= {write_user, write_last, voxel};
     end
   end
 
--- a/dsc_sched.sv
+++ b/dsc_sched.sv
@@ -51,6 +51,7 @@
   input  logic                  no_credit,
   output logic                  hold,
   output logic                  issue,
+  output logic                  issued,
   output logic                  issue_last,
   output logic                  issue_user,
   output logic [1:0]            issue_field,
@@ -243,7 +244,6 @@
 
   // The oldest floor still in flight: the voxel in the bank address
   // registers, else the plane at the lookup.
-  logic            issued;
   logic            issued_final;
   logic [1:0][9:0] issued_floor;
 
