--- a/model/lpd_model.py
+++ b/model/lpd_model.py
@@ -40,7 +40,6 @@
 
 RESP_OKAY = 0
 RESP_SLVERR = 2
-RESP_DECERR = 3
 
 SETTING_DEFAULTS = {
     REG_CTRL: 0x00000000,
@@ -632,8 +631,9 @@
         return self.write_target(target, refused, data, strobe), old
 
     def write_target(self, target, refused, data, strobe):
+        # An unmapped word answers OKAY and changes nothing, even while the core is in reset
         if target is None:
-            return RESP_DECERR
+            return RESP_OKAY
         if target[0] == "tree":
             if refused or not self.lanes_idle():
                 return RESP_SLVERR
@@ -655,7 +655,7 @@
 
     def read_target(self, target, refused):
         if target is None:
-            return 0, 0, RESP_DECERR
+            return 0, 0xFFFFFFFF, RESP_OKAY
         if target[0] == "tree":
             if refused or not self.lanes_idle():
                 return 0, 0xFFFFFFFF, RESP_SLVERR
@@ -1029,6 +1029,15 @@
           (RESP_OKAY, (0, 0xFFFFFFFF, RESP_OKAY)))
     check("read after", device.axi_read(REG_SCORE_THRESHOLD)[0], 0x12345)
 
+    # Unmapped words and tree words 10 to 15 answer OKAY, read zero and change nothing
+    device = Device()
+    for address in (0x000C, 0x2000, TREE_BASE + 4 * 10):
+        check(f"unmapped write {address:#x}", device.axi_write(address, 0xFFFFFFFF), RESP_OKAY)
+        check(f"unmapped read {address:#x}", device.axi_read(address), (0, 0xFFFFFFFF, RESP_OKAY))
+    check("unmapped writes change no setting", device.regs, SETTING_DEFAULTS)
+    device.reset(1)
+    check("unmapped write in the core window", device.axi_write(TREE_BASE + 4 * 15, 0), RESP_OKAY)
+
     if failures:
         for line in failures:
             print("SELFTEST FAIL", line)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -725,10 +725,10 @@
         for word in range(TREE_WORDS):
             case.read(TREE_BASE + 64 * tree + 4 * word)
 
-    case.comment("words 10 to 15 of a tree do not exist")
+    case.comment("words 10 to 15 of a tree do not exist, so they answer OKAY and read zero")
     for tree, word in ((0, 10), (17, 12), (63, 15)):
         case.write(TREE_BASE + 64 * tree + 4 * word, 0x12345678)
-        case.read(TREE_BASE + 64 * tree + 4 * word, mask=0)
+        case.read(TREE_BASE + 64 * tree + 4 * word)
     case.write(REG_CTRL, CTRL_TREES_VALID)
 
     case.comment("frame 0 scored with random stalls, so that pairs start at different trees")
@@ -1271,10 +1271,10 @@
     case.write(REG_MATCH_DIST + 3, 0x00000123, 0x0)
     case.read(REG_MATCH_DIST + 1)
 
-    case.comment("addresses that decode to nothing")
+    case.comment("addresses that decode to nothing answer OKAY and read zero")
     for address in (0x000C, 0x0030, 0x003C, 0x0070, 0x0FFC, 0x2000, 0x8000, 0xFFFC, 0x1028, 0x1FFC):
         case.write(address, 0xFFFFFFFF)
-        case.read(address, mask=0)
+        case.read(address)
 
     case.comment("settings and trees")
     case.start({
@@ -1315,8 +1315,112 @@
     case.end()
 
 
+# Words in no row of the register map, some of which a decode that drops an upper address bit would take for CTRL,
+# FRAME_SIZE, PAIR_GATE or a tree word, and words 10 to 15 of the first, a middle and the last tree
+UNMAPPED_WORDS = [0x000C, 0x0030, 0x003C, 0x0070, 0x0FFC, 0x2000, 0x2004, 0x3000, 0x4010, 0x8028, 0xFFFC] + [
+    TREE_BASE + 64 * tree + 4 * word for tree in (0, 37, 63) for word in range(TREE_WORDS, 16)]
+
+
+def unmapped_accesses(case, data):
+    for address in UNMAPPED_WORDS:
+        case.write(address, data)
+        case.read(address)
+
+
+def read_settings(case):
+    for address in SETTING_DEFAULTS:
+        case.read(address)
+
+
+def read_trees(case):
+    for tree in range(TREES):
+        for word in range(TREE_WORDS):
+            case.read(TREE_BASE + 64 * tree + 4 * word)
+
+
+def unmapped(case):
+    """Unmapped words answer OKAY and change no register or tree word, idle, in mid-traffic and first after each
+    reset."""
+    settings = dict(SMALL_SETTINGS)
+    settings[REG_LEVEL01] = 0x09000700
+    settings[REG_CHROMA] = 0x00500064
+    settings[REG_PAIR_GATE] = pair_gate(200, 100)
+    settings[REG_SCORE_THRESHOLD] = case.threshold("small")
+    case.comment("settings and trees")
+    case.start(settings)
+
+    case.comment("idle")
+    unmapped_accesses(case, 0xFFFFFFFF)
+    read_settings(case)
+
+    case.comment("frame 0 with unmapped accesses between two of its lines and while its pairs are scored")
+    case.enable()
+    image = small_scene(0, 0x0D, count=30)
+    case.send_lines(image.rows[:12])
+    unmapped_accesses(case, 0x00000000)
+    case.send_lines(image.rows[12:], start=False)
+    unmapped_accesses(case, 0xFFFFFFFF)
+    case.wait_records()
+    case.settle()
+    read_settings(case)
+    read_trees(case)
+
+    case.comment("frame 1 stopped by a pixel reset, with unmapped accesses first after it")
+    case.enable()
+    image = small_scene(1, 0x0D, count=30)
+    case.send_lines(image.rows[:12])
+    case.reset(0, 8)
+    unmapped_accesses(case, 0xFFFFFFFF)
+    case.send_lines(image.rows[12:], start=False)
+    case.gap(FRAME_BLANK)
+
+    case.comment("frame 2 is scored with the same settings and trees")
+    case.send_frame(small_scene(2, 0x0D, count=30), tag="small")
+    case.wait_records()
+    case.settle()
+    read_settings(case)
+    read_trees(case)
+
+    case.comment("an AXI reset in the middle of frame 3, with unmapped accesses first after it")
+    case.enable()
+    image = small_scene(3, 0x0D, count=30)
+    case.send_lines(image.rows[:10])
+    case.reset(2, 8)
+    unmapped_accesses(case, 0xFFFFFFFF)
+    case.send_lines(image.rows[10:], start=False)
+    case.wait_records()
+    case.wait_idle()
+    read_settings(case)
+    read_trees(case)
+
+    case.comment("a core reset while frame 4's pairs are scored, with unmapped accesses first after it, the first "
+                 "of them while core registers still answer SLVERR")
+    case.settings(settings)
+    case.enable()
+    case.send_frame(small_scene(4, 0x0D, count=40))
+    case.wait_core(0x400)
+    case.flush()
+    case.reset(1, 16)
+    unmapped_accesses(case, 0xFFFFFFFF)
+    read_settings(case)
+    case.counters()
+
+    case.comment("the trees are reloaded after the core reset, then frame 5")
+    case.write(REG_CTRL, 0)
+    case.wait_idle()
+    case.load_trees(STANDARD_TREES)
+    unmapped_accesses(case, 0x00000000)
+    case.enable()
+    case.send_frame(small_scene(5, 0x0D, count=30))
+    case.settle()
+    read_settings(case)
+    read_trees(case)
+    case.end()
+    return {"small": share(0.4)}
+
+
 CASES = [workload, basic, comb, shapes, limits, trees, stalls, pixreset, corereset, axireset, mbist, axi, window,
-         mbistfail, noise, lattice, shortend, bankrace]
+         mbistfail, noise, lattice, shortend, bankrace, unmapped]
 
 
 def write_cases(directory, names=None):
