diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index a1bc3e2..2d3efcc 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -29,7 +29,9 @@ module register_file (
   localparam logic [2:0] ERRORS = 3'd4;
   localparam logic [2:0] ACTIVE = 3'd5;
   localparam logic [2:0] ID = 3'd6;
+  localparam logic [2:0] REVISION = 3'd7;
   localparam logic [31:0] ID_VALUE = 32'h52444554;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000102;
 
   logic       address_phase;
   logic [2:0] address_index;
@@ -51,8 +53,9 @@ module register_file (
   // address phase
   assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
   assign address_index = ahb_haddr[4:2];
-  assign address_mapped = (ahb_haddr[11:5] == 7'd0) & (address_index != 3'd7) & (ahb_haddr[1:0] == 2'b00);
-  assign address_read_only = (address_index == STATUS) | (address_index == ACTIVE) | (address_index == ID);
+  assign address_mapped = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[1:0] == 2'b00);
+  assign address_read_only = (address_index == STATUS) | (address_index == ACTIVE) | (address_index == ID)
+                             | (address_index == REVISION);
   assign address_error = (ahb_hsize != 3'b010) | !address_mapped | (ahb_hwrite & address_read_only);
 
   always_ff @(posedge hclk) begin
@@ -135,6 +138,7 @@ module register_file (
       ERRORS: ahb_hrdata = {29'd0, errors};
       ACTIVE: ahb_hrdata = {16'd0, active_block_size, 3'd0, active_layers};
       ID: ahb_hrdata = ID_VALUE;
+      REVISION: ahb_hrdata = REVISION_VALUE;
       default: ahb_hrdata = 32'd0;
     endcase
   end
diff --git a/tb/ruhr_det_tb.sv b/tb/ruhr_det_tb.sv
index 07f162f..3491db0 100644
--- a/tb/ruhr_det_tb.sv
+++ b/tb/ruhr_det_tb.sv
@@ -965,11 +965,15 @@ module ruhr_det_tb;
     expect_register(LAYERS, 32'd5, "LAYERS after sub-word writes");
     expect_register(BLOCK_SIZE, 32'd37, "BLOCK_SIZE after sub-word writes");
 
+    // revision register
+    expect_register(32'h1C, 32'h0000_0102, "REVISION");
+    ahb_refused(1'b1, 32'h1C, 32'h7);
+    expect_register(32'h1C, 32'h0000_0102, "REVISION after a refused write");
+
     // unmapped and unaligned offsets
-    ahb_refused(1'b0, 32'h1C, 32'h0);
     ahb_refused(1'b0, 32'h20, 32'h0);
     ahb_refused(1'b0, 32'hFFC, 32'h0);
-    ahb_refused(1'b1, 32'h1C, 32'h7);
+    ahb_refused(1'b1, 32'h20, 32'h7);
     ahb_refused(1'b0, 32'h01, 32'h0);
     ahb_refused(1'b0, 32'h06, 32'h0);
     ahb_refused(1'b1, 32'h02, 32'h7);
diff --git a/tb/units/control_plane_tb.sv b/tb/units/control_plane_tb.sv
index 1a5ec25..762fbe3 100644
--- a/tb/units/control_plane_tb.sv
+++ b/tb/units/control_plane_tb.sv
@@ -45,7 +45,7 @@ module control_plane_tb;
   );
 
   localparam logic [31:0] LAYERS = 32'h00, BLOCK_SIZE = 32'h04, COMMIT = 32'h08, STATUS = 32'h0c;
-  localparam logic [31:0] ERRORS = 32'h10, ACTIVE = 32'h14, ID = 32'h18;
+  localparam logic [31:0] ERRORS = 32'h10, ACTIVE = 32'h14, ID = 32'h18, REVISION = 32'h1c;
 
   int failures = 0;
   int checks = 0;
@@ -353,6 +353,7 @@ module control_plane_tb;
     check_register(COMMIT, 0, "COMMIT reads 0");
     check_register(ERRORS, 0, "ERRORS reset");
     check_register(ID, 32'h52444554, "ID");
+    check_register(REVISION, 32'h00000102, "REVISION");
     wait_commit_done();
     check_register(ACTIVE, active_word(16, 144), "ACTIVE after automatic commit");
     checks++;
@@ -386,8 +387,10 @@ module control_plane_tb;
     write_register(STATUS, 32'hffffffff, 1);
     write_register(ACTIVE, 0, 1);
     write_register(ID, 0, 1);
+    write_register(REVISION, 0, 1);
     check_register(ACTIVE, active_word(1, 1), "ACTIVE after refused write");
     check_register(ID, 32'h52444554, "ID after refused write");
+    check_register(REVISION, 32'h00000102, "REVISION after refused write");
     check_register(STATUS, 0, "STATUS after refused write");
     $display("phase register access: done");
 
@@ -413,7 +416,7 @@ module control_plane_tb;
         if (!error) fail($sformatf("read of size %0d not refused", size));
       end
     end
-    for (int word = 7; word < 1024; word += 37) begin
+    for (int word = 8; word < 1024; word += 37) begin
       logic [31:0] address;
       address = ($urandom & 32'hfffff000) | (word * 4);
       read_register(address, value, 1);
