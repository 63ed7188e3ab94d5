Release 1.3.1: function patch of the metal-only ECO on release 1.3

STATUS bit 5, STAGED_LOCKED (RW1C, reset 0), is set at the aclk edge at
which a write to a staged register is performed and completes with SLVERR
because APPLY.ARM is 1, whatever its strobes. A write of 1 to the bit
through byte lane 0 clears it, and only the AXI-domain reset returns it to
0. REVISION.METAL reads 1, so revision bit 0 takes its tie-high cell.

The reference model, its self-checks and the case generator follow the
RTL. The model's spacing check allows the next access of a channel at the
earliest edge that the port accepts it, 4 cycles after the previous one.
The generated cases are not part of the patch, because the generator is
deterministic and writes them again in the patched copy.

Apply from the repository root with patch -p1.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 42ad95c..b40ca09 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -472,7 +472,8 @@ def transfer_edges(case, cycle, number):
                 for _ in range(2)]
     accesses.append(("apply_low_lanes", 0))
 
-    cycle = case.program(cycle, config_writes(sets[0]) + [(REG_APPLY, ARM | number)])
+    cycle = case.program(cycle, [(REG_STATUS, vm.STAGED_LOCKED)] + config_writes(sets[0])
+                         + [(REG_APPLY, ARM | number)])
     start = even(cycle + 100)
     for index, (kind, offset) in enumerate(accesses):
         starts = case.frame(start, LINE, case.mixed_rows(4), sets[index % 2])
@@ -484,6 +485,8 @@ def transfer_edges(case, cycle, number):
             case.write(edge, REG_CONF_FLOOR, 0xC6)
             case.read(edge, REG_APPLY)
             case.read(edge + AXI_STEP, REG_CONF_FLOOR)
+            case.read(edge + 2 * AXI_STEP, REG_STATUS)
+            case.write(edge + 2 * AXI_STEP, REG_STATUS, vm.STAGED_LOCKED)
 
         # APPLY armed for the next frame, read back
         elif kind == "apply":
@@ -601,7 +604,11 @@ def run_pixreset(fill_width):
                    thresholds=[60] * 16)
     second = Config(enable=1, frame_rows=8, conf_floor=90, pair_weight=0x4321,
                     thresholds=[60] * 16)
-    case.program(8, config_writes(first) + [(REG_APPLY, ARM | 0)])
+    cycle = case.program(8, config_writes(first) + [(REG_APPLY, ARM | 0)])
+
+    # a staged write refused before the transfer, which the pixel reset keeps
+    case.write(cycle, REG_THRESHOLD + 8, 0x0777)
+    case.read(cycle + AXI_STEP, REG_STATUS)
 
     # five lines of frame 0, reset edge in row 4 at the second west exchange word
     starts = case.frame(400, LINE, case.mixed_rows(5), first)
@@ -647,7 +654,10 @@ def run_axireset(fill_width):
                    thresholds=[70] * 16)
     case.program(8, config_writes(first) + [(REG_APPLY, ARM | 0)])
 
-    # frame 0, west neighbour silent in row 0 so STATUS has a bit to lose
+    # frame 0, west neighbour silent in row 0 and a staged write refused
+    # before its transfer, so STATUS has bits to lose
+    case.write(200, REG_PAIR_WEIGHT, 0x1111)
+    case.read(208, REG_STATUS)
     rows = case.mixed_rows(6)
     starts = []
     for index, row in enumerate(rows):
@@ -737,6 +747,55 @@ def run_ends(fill_width):
     return case
 
 
+def staged_locked(case, cycle):
+    """STATUS.STAGED_LOCKED with the block disabled and no frame arriving."""
+    locked = vm.STAGED_LOCKED
+
+    # an accepted staged write leaves the bit at 0
+    cycle = case.write(cycle, REG_CTRL, 0)
+    cycle = case.read(cycle, REG_STATUS)
+    cycle = case.write(cycle, REG_APPLY, ARM | 0x0055)
+
+    # Each kind of staged register refused with every strobe and with none.
+    # A read in the edge of the refused write returns the bit before it.
+    for address in (REG_CTRL, REG_FRAME_ROWS, REG_CONF_FLOOR, REG_PAIR_WEIGHT,
+                    REG_THRESHOLD, REG_THRESHOLD + 60, REG_THRESHOLD + 23):
+        for strobe in (0xF, 0x0):
+            case.write(cycle, address, 0xFFFFFFFF, strobe)
+            cycle = case.read(cycle, REG_STATUS)
+            case.write(cycle, REG_STATUS, locked)
+            cycle = case.read(cycle, REG_STATUS)
+
+    # the clear in the earliest edge after the refused write, with BREADY at 1
+    case.write(cycle, REG_PAIR_WEIGHT, 0x1234)
+    case.read(cycle, REG_STATUS)
+    case.write(cycle + 4, REG_STATUS, locked)
+    case.read(cycle + 4, REG_STATUS)
+    cycle = case.read(cycle + 8, REG_STATUS)
+
+    # writes that keep the bit: 0 in bit 5, and bit 5 without byte lane 0
+    cycle = case.write(cycle, REG_FRAME_ROWS, 0x155)
+    for data, strobe in ((0xFFFFFFDF, 0xF), (locked, 0xE), (locked, 0x1)):
+        case.write(cycle, REG_STATUS, data, strobe)
+        cycle = case.read(cycle + 2, REG_STATUS)
+
+    # writes that fail for another reason while ARM is 1
+    for address in (0x03C, 0x080, REG_REVISION, REG_LATENCY, REG_FRAME_COUNT):
+        cycle = case.write(cycle, address, 0xFFFFFFFF)
+        cycle = case.read(cycle, REG_STATUS)
+
+    # AW before W, refused at the edge of W, and a read between the two
+    case.split_write(cycle, cycle + 6, REG_THRESHOLD + 40, 0x0ABC, strobe=0x3)
+    case.read(cycle + 2, REG_STATUS)
+    cycle = case.read(cycle + 8, REG_STATUS)
+    cycle = case.write(cycle, REG_STATUS, locked)
+
+    # disarmed, a staged write is accepted and sets nothing
+    cycle = case.write(cycle, REG_APPLY, 0x0055)
+    cycle = case.write(cycle, REG_CONF_FLOOR, 16)
+    return case.reads(cycle, [REG_STATUS, REG_CONF_FLOOR, REG_REVISION])
+
+
 def run_axi(fill_width):
     case = Case("axi", fill_width, 8)
     cycle = 8
@@ -757,6 +816,7 @@ def run_axi(fill_width):
     cycle = case.reads(cycle, [REG_REVISION + 1, REG_REVISION + 3, REG_REVISION + 4, 0x027])
     case.write(cycle, REG_REVISION + 2, 0x0000000F, 0x1)
     cycle = case.read(cycle + 2, REG_REVISION)
+    cycle = staged_locked(case, cycle)
 
     # one lane written over all ones, so every bit of the other lanes must stay
     for address in (REG_CTRL, REG_FRAME_ROWS, REG_CONF_FLOOR, REG_PAIR_WEIGHT,
@@ -898,6 +958,14 @@ def axi_after_idle(case, cycle):
     case.write(cycle, REG_APPLY, 0x8000ABCD, strobe=0x1)
     case.read(cycle + 2, REG_APPLY)
 
+    # armed, a staged write refused after an idle stretch, then cleared and
+    # disarmed, each read at the next edge
+    for address, data in ((REG_APPLY, ARM | 0x00CD), (REG_THRESHOLD + 28, 0x0555),
+                          (REG_STATUS, vm.STAGED_LOCKED), (REG_APPLY, 0x00CD)):
+        cycle += IDLE
+        case.write(cycle, address, data)
+        case.read(cycle + 2, REG_STATUS)
+
     # STATUS cleared and the read-only registers written, each read after
     for address, data in ((REG_STATUS, 0xFFFFFFFF), (REG_LATENCY, 0x5A5A5A5A),
                           (REG_FRAME_COUNT, 0xFFFF)):
diff --git a/model/test_model.py b/model/test_model.py
index 96d7565..c019be7 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -153,30 +153,82 @@ class Interface(unittest.TestCase):
 
     def transfer_access(self, sof, offset, address, data, strobe=0xF):
         """One write near the transfer edge of a frame armed at sof, a read of
-        APPLY in its edge and a read of its register after it."""
+        APPLY in its edge, a read of its register after it and one of STATUS."""
         self.setUp()
         self.frame(sof)
         edge = sof + 2 + sof % 2 + offset
         write = self.stimulus.write(edge, address, data, strobe)
         same_edge = self.stimulus.read(edge, vm.REG_APPLY)
         after = self.stimulus.read(edge + 8, address)
+        status = self.stimulus.read(edge + 16, vm.REG_STATUS)
         outcome = vm.Model(5).run(self.stimulus)
         self.assertEqual(outcome.hazards, [])
-        return write.response, same_edge.read_data, after.read_data
+        return write.response, same_edge.read_data, after.read_data, status.read_data
 
     def test_transfer_edge(self):
         arm = 1 << 31
+        locked = vm.STAGED_LOCKED
         floor = vm.REG_CONF_FLOOR
         apply = vm.REG_APPLY
         for sof in (300, 301):
             with self.subTest(sof=sof):
-                self.assertEqual(self.transfer_access(sof, -2, floor, 0x99), (vm.SLVERR, arm, 16))
-                self.assertEqual(self.transfer_access(sof, 0, floor, 0x99), (vm.SLVERR, arm, 16))
-                self.assertEqual(self.transfer_access(sof, 2, floor, 0x99), (vm.OKAY, 0, 0x99))
-                self.assertEqual(self.transfer_access(sof, -2, apply, arm | 1), (vm.OKAY, arm, 1))
-                self.assertEqual(self.transfer_access(sof, 0, apply, arm | 1), (vm.OKAY, arm, arm | 1))
-                self.assertEqual(self.transfer_access(sof, 0, apply, arm | 1, 0x3), (vm.OKAY, arm, 1))
-                self.assertEqual(self.transfer_access(sof, 2, apply, arm | 1), (vm.OKAY, 0, arm | 1))
+                self.assertEqual(self.transfer_access(sof, -2, floor, 0x99), (vm.SLVERR, arm, 16, locked))
+                self.assertEqual(self.transfer_access(sof, 0, floor, 0x99), (vm.SLVERR, arm, 16, locked))
+                self.assertEqual(self.transfer_access(sof, 0, floor, 0x99, 0x0), (vm.SLVERR, arm, 16, locked))
+                self.assertEqual(self.transfer_access(sof, 2, floor, 0x99), (vm.OKAY, 0, 0x99, 0))
+                self.assertEqual(self.transfer_access(sof, -2, apply, arm | 1), (vm.OKAY, arm, 1, 0))
+                self.assertEqual(self.transfer_access(sof, 0, apply, arm | 1), (vm.OKAY, arm, arm | 1, 0))
+                self.assertEqual(self.transfer_access(sof, 0, apply, arm | 1, 0x3), (vm.OKAY, arm, 1, 0))
+                self.assertEqual(self.transfer_access(sof, 2, apply, arm | 1), (vm.OKAY, 0, arm | 1, 0))
+
+    def test_staged_locked(self):
+        locked = vm.STAGED_LOCKED
+        refused = self.stimulus.write(40, vm.REG_THRESHOLD + 60, 0x123, strobe=0x0)
+        same_edge = self.stimulus.read(40, vm.REG_STATUS)
+        cleared = self.stimulus.write(44, vm.REG_STATUS, locked)
+        before_clear = self.stimulus.read(44, vm.REG_STATUS)
+        after_clear = self.stimulus.read(48, vm.REG_STATUS)
+
+        # failed for another reason, or not a clear of bit 5
+        others = [self.stimulus.write(52 + 8 * k, address, 0xFFFFFFFF, strobe)
+                  for k, (address, strobe) in enumerate(((0x03C, 0xF), (0x080, 0xF),
+                                                         (vm.REG_REVISION, 0xF),
+                                                         (vm.REG_LATENCY, 0xF)))]
+        untouched = self.stimulus.read(84, vm.REG_STATUS)
+        self.stimulus.write(84, vm.REG_CTRL, 0)
+        keeps = [self.stimulus.write(92 + 8 * k, vm.REG_STATUS, data, strobe)
+                 for k, (data, strobe) in enumerate(((0xFFFFFFDF, 0xF), (locked, 0xE)))]
+        kept = self.stimulus.read(108, vm.REG_STATUS)
+
+        # pixel reset alone keeps it, AXI reset alone clears it
+        self.stimulus.pixel_reset += [(120, 0), (140, 1)]
+        after_pixel_reset = self.stimulus.read(160, vm.REG_STATUS)
+        self.stimulus.axi_reset += [(200, 0), (220, 1)]
+        after_axi_reset = self.stimulus.read(230, vm.REG_STATUS)
+        accepted = self.stimulus.write(230, vm.REG_CTRL, 1)
+        after_accepted = self.stimulus.read(238, vm.REG_STATUS)
+
+        outcome = vm.Model(5).run(self.stimulus)
+        self.assertEqual(outcome.hazards, [])
+        self.assertEqual(refused.response, vm.SLVERR)
+        self.assertEqual(cleared.response, vm.OKAY)
+        self.assertEqual([same_edge.read_data, before_clear.read_data, after_clear.read_data],
+                         [0, locked, 0])
+        self.assertEqual([write.response for write in others], [vm.SLVERR] * 4)
+        self.assertEqual(untouched.read_data, 0)
+        self.assertEqual([write.response for write in keeps], [vm.OKAY] * 2)
+        self.assertEqual(kept.read_data, locked)
+        self.assertEqual(after_pixel_reset.read_data, locked)
+        self.assertEqual(after_axi_reset.read_data, 0)
+        self.assertEqual((accepted.response, after_accepted.read_data), (vm.OKAY, 0))
+
+    def test_turnaround(self):
+        self.stimulus.read(40, vm.REG_STATUS)
+        self.stimulus.read(44, vm.REG_STATUS)
+        self.stimulus.write(48, vm.REG_STATUS, 0, hold=1)
+        self.stimulus.write(52, vm.REG_STATUS, 0)
+        hazards = vm.Model(5).run(self.stimulus).hazards
+        self.assertEqual(hazards, ["W 0x008 at 52: too close to the previous W"])
 
     def test_revision_register(self):
         written = self.stimulus.write(40, vm.REG_REVISION, 0xFFFFFFFF)
@@ -187,7 +239,7 @@ class Interface(unittest.TestCase):
         outcome = vm.Model(5).run(self.stimulus)
         self.assertEqual(outcome.hazards, [])
         self.assertEqual(written.response, vm.SLVERR)
-        self.assertEqual((same_edge.read_data, same_edge.response), (0, vm.OKAY))
+        self.assertEqual((same_edge.read_data, same_edge.response), (vm.METAL_REVISION, vm.OKAY))
         self.assertEqual((after.read_data, after.response), (vm.METAL_REVISION, vm.OKAY))
         for read in unmapped:
             self.assertEqual((read.read_data, read.response), (0, vm.SLVERR), hex(read.address))
diff --git a/model/ventoux_model.py b/model/ventoux_model.py
index 47fc221..306ef1e 100644
--- a/model/ventoux_model.py
+++ b/model/ventoux_model.py
@@ -34,6 +34,8 @@ PERIOD_CHANGE = 0x02
 WEST_LINK     = 0x04
 EAST_LINK     = 0x08
 FRAME_OVERRUN = 0x10
+STAGED_LOCKED = 0x20
+STATUS_BITS   = 0x3F
 
 REG_CTRL        = 0x000
 REG_APPLY       = 0x004
@@ -49,7 +51,7 @@ REG_THRESHOLD   = 0x040
 OKAY   = 0
 SLVERR = 2
 
-METAL_REVISION = 0
+METAL_REVISION = 1
 
 # Status events reach the AXI domain as two-cycle pulses whose exact delay
 # is left to the RTL, so the model only vouches for accesses outside these
@@ -58,6 +60,11 @@ EVENT_GUARD   = 24
 LINK_DECISION = FRONT_LATENCY + 163
 AXI_SPACING   = 8
 
+# With BREADY or RREADY at 1 a response ends at the next aclk edge, so an
+# access is accepted 4 cycles after the previous one on its channel at the
+# earliest, plus two for every edge of hold.
+AXI_TURNAROUND = 4
+
 
 def read_fill_width(package_path):
     pattern = re.compile(r"^\s*(?:parameter|localparam)\s+int\s+FILL_WIDTH\s*=\s*(\d+)\s*;")
@@ -748,6 +755,7 @@ class _Simulation:
         if address in STAGED_MASKS:
             if registers.arm or registers.cleared_at == op.cycle:
                 op.response = SLVERR
+                registers.status |= STAGED_LOCKED
                 return
             old = staged_value(registers.staged, address)
             set_staged_value(registers.staged, address, (old & ~mask) | (op.data & mask))
@@ -757,7 +765,7 @@ class _Simulation:
             registers.arm = (new >> 31) & 1
             registers.apply_frame = new & 0xFFFF
         elif address == REG_STATUS:
-            registers.status &= ~(op.data & mask) & 0x1F
+            registers.status &= ~(op.data & mask) & STATUS_BITS
         else:
             op.response = SLVERR
 
@@ -843,7 +851,7 @@ class _Simulation:
             if self.axi_in_reset(first) or any(first < start <= edge for start in self.axi_reset_starts):
                 self.hazards.append(f"{where}: AXI reset while the first channel waits")
             previous = last_cycle[op.kind]
-            if previous is not None and first - previous < AXI_SPACING:
+            if previous is not None and first - previous < AXI_TURNAROUND:
                 self.hazards.append(f"{where}: too close to the previous {op.kind}")
             last_cycle[op.kind] = edge + 2 * op.hold
 
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 649af22..440f08e 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -60,7 +60,7 @@ module register_file
   localparam int THRESHOLD_BITS = 13;
   localparam int THRESHOLDS     = 16;
   localparam int METAL_BITS     = 4;
-  localparam logic [METAL_BITS-1:0] METAL_REVISION = 4'd0;
+  localparam logic [METAL_BITS-1:0] METAL_REVISION = 4'd1;
 
   function automatic logic [31:0] merge_lanes(
     input logic [31:0] old_value,
@@ -78,7 +78,7 @@ module register_file
   config_t     active_q;
   logic        apply_armed_q;
   logic [15:0] apply_frame_q;
-  logic [4:0]  status_q;
+  logic [5:0]  status_q;
 
   assign staged_cfg  = staged_q;
   assign active_cfg  = active_q;
@@ -312,16 +312,20 @@ module register_file
   // Status
   // ---------------------------------------------------------------------------
 
-  logic [4:0] status_clear;
+  logic [5:0] status_clear;
+  logic       staged_locked;
 
-  assign status_clear = (write_fire && write_word == STATUS_WORD) ? write_data[4:0] & write_mask[4:0] : 5'b0;
+  assign status_clear  = (write_fire && write_word == STATUS_WORD) ? write_data[5:0] & write_mask[5:0] : 6'b0;
+  assign staged_locked = write_fire & staged_write & apply_armed_q;
 
-  // Events win over a clearing write in the same edge.
+  // Events win over a clearing write in the same edge. STAGED_LOCKED is set
+  // by a write, and one write is performed per edge, so its set and clear
+  // never meet.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      status_q <= 5'b0;
+      status_q <= 6'b0;
     end else begin
-      status_q <= (status_q & ~status_clear) | event_pulse;
+      status_q <= (status_q & ~status_clear) | {staged_locked, event_pulse};
     end
   end
 
@@ -380,7 +384,7 @@ module register_file
       case (read_word)
         CTRL_WORD:        read_value[2:0] = {staged_view.east_end, staged_view.west_end, staged_view.enable};
         APPLY_WORD:       read_value      = apply_frame_q;
-        STATUS_WORD:      read_value[4:0] = status_q;
+        STATUS_WORD:      read_value[5:0] = status_q;
         FRAME_ROWS_WORD:  read_value[9:0] = staged_view.frame_rows;
         CONF_FLOOR_WORD:  read_value[7:0] = staged_view.conf_floor;
         PAIR_WEIGHT_WORD: read_value      = staged_view.pair_weight;
