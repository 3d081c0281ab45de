# ==============================================================
# revision_bit0.patch
# REVISION 1 in the RTL and testbench
# ==============================================================
--- a/rtl/tq_ahb_slave.sv
+++ b/rtl/tq_ahb_slave.sv
@@ -44,13 +44,13 @@
 );
 
   // ID reads 0x5451, then REVISION in bits 15:8, then CONTEXTS. The
-  // revision is 0 in release 1.2 and held in tie cells that a
-  // metal-only change can swap (tq_revision.sv).
+  // revision is 1, set by a metal-only change of bit 0, and held in
+  // tie cells that a metal-only change can swap (tq_revision.sv).
   logic [7:0]  revision;
   logic [31:0] id_value;
 
   tq_revision #(
-    .VALUE (8'h00)
+    .VALUE (8'h01)
   ) u_revision (
     .revision (revision)
   );
--- a/tb/tb_wigton_tq.sv
+++ b/tb/tb_wigton_tq.sv
@@ -845,7 +845,7 @@
     bit [31:0] id;
     stage = "boot";
     reg_read(ADDR_ID, id);
-    if (id[31:8] !== 24'h545100 || !(id[7:0] inside {2, 3, 4}))
+    if (id[31:8] !== 24'h545101 || !(id[7:0] inside {2, 3, 4}))
       fail($sformatf("ID reads %08h", id));
     contexts = id[7:0];
     check_reset_values();
@@ -1118,7 +1118,7 @@
     reg_check(ADDR_CTRL, 32'h1, "after hresetn");
     reg_check(ADDR_PIC_W, 32'd3, "after hresetn");
     reg_read(ADDR_ID, data);
-    if (data[31:8] !== 24'h545100)
+    if (data[31:8] !== 24'h545101)
       fail($sformatf("ID reads %08h after hresetn", data));
     wait_outputs();
 
@@ -1224,7 +1224,7 @@
     reg_write(ADDR_STATUS, 32'hF, 1'b1);
     reg_write(ADDR_BLOCKS, 32'h55, 1'b1);
     reg_read(ADDR_ID, data);
-    if (data[31:8] !== 24'h545100)
+    if (data[31:8] !== 24'h545101)
       fail($sformatf("ID reads %08h after a refused write", data));
     reg_check(ADDR_BLOCKS, 32'h0, "after a refused write");
     reg_check(ADDR_STATUS, DRAINED | IDLE, "after refused writes");
