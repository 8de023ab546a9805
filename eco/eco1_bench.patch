--- a/tb/lyssa_lpd_tb.sv
+++ b/tb/lyssa_lpd_tb.sv
@@ -58,6 +58,8 @@
   localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
   localparam logic [15:0] SCORE_CYCLES_ADDRESS = 16'h0068;
   localparam logic [15:0] MBIST_STATUS_ADDRESS = 16'h006C;
+  // Release 1.1 reads its cases from the patched copy that make eco1-sources writes
+  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
 
   // The longest wait of a case is a 4,096-pair frame at 4 lanes, about 82,000 core cycles with matching.
   real     core_period_ns = 8.333;
@@ -314,7 +316,7 @@
     case_name = name;
     commands.delete();
     expected.delete();
-    path = {"tests/cases/", case_name, ".cmd"};
+    path = {CASE_FOLDER, case_name, ".cmd"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail({"cannot open ", path});
@@ -343,7 +345,7 @@
       return;
     end
 
-    path = {"tests/cases/", case_name, ".exp"};
+    path = {CASE_FOLDER, case_name, ".exp"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail({"cannot open ", path});
--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
       "+case=corereset,mbistfail +sram_stuck_at=1",
       "+case=axireset",
       "+case=mbist",
-      "+case=axi"
+      "+case=axi,unmapped"
     ]
   },
   "spec": "doc/plan.rst",
