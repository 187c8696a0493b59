--- a/rtl/mlsd_regbank.sv
+++ b/rtl/mlsd_regbank.sv
@@ -39,7 +39,8 @@
 );
 
   localparam logic [31:0] ID = 32'h4D4C5344;
-  localparam logic [31:0] CONFIG = {8'd0, 8'd48, 8'd12, 4'd0, 4'(DEPTH)};
+  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [31:0] CONFIG = {REVISION, 8'd48, 8'd12, 4'd0, 4'(DEPTH)};
 
   // Levels of SCALE 0x50 and ALPHA 0: -30, -10, 10 and 30 for every previous symbol
   localparam logic [127:0] RESET_LEVELS = {4{32'h1E0AF6E2}};
@@ -53,7 +54,6 @@
   logic [9:0] word;
   logic is_level;
   logic is_count;
-  logic readable;
   logic writable;
   logic error;
 
@@ -61,9 +61,9 @@
   assign word = paddr[11:2];
   assign is_level = word[9:4] == 6'd1;
   assign is_count = (word[9:4] == 6'd2) & (word[3:0] < 4'd12);
-  assign readable = (word <= 10'd8) | is_level | is_count;
   assign writable = (word == 10'd2) | (word == 10'd4) | (word == 10'd5) | (word == 10'd6) | (word == 10'd7);
-  assign error = pwrite ? !writable : !readable;
+  // Reads of unmapped offsets return zero without an error, so the whole window can be read.
+  assign error = pwrite & !writable;
 
   // One wait state: pready rises at the end of the first access cycle. Writes take effect at the completing edge.
   logic write_strobe;
@@ -428,7 +428,7 @@
       prdata <= 32'd0;
       pslverr <= 1'b0;
     end else if (access & !pready) begin
-      prdata <= (pwrite | error) ? 32'd0 : read_data;
+      prdata <= pwrite ? 32'd0 : read_data;
       pslverr <= error;
     end else begin
       prdata <= 32'd0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -148,15 +148,20 @@
        a SCALE write in bypass. Snapshots after each bypass period and each
        refill must count only blocks whose MLSD decisions were output.
    * - registers
-     - Reset values, read and write with unlisted fields, PSLVERR on writes to
-       read-only registers and on unmapped offsets, paddr bits 1 and 0
-       ignored, exactly one wait state and prdata zero outside a completing
-       read on every access of every run. LEVEL_BUSY stays low after writes
-       to CTRL and SNAPSHOT. Collisions: a write during a transfer, two writes
-       in one transfer, a merged snapshot, COUNT read during a snapshot, BYPASS
-       during a level transfer and a snapshot, and a second SNAPSHOT write at
-       each pclk edge around the end of a snapshot (valid all-zero blocks, so
-       every tile counts every block).
+     - Reset values (CONFIG with design revision 1), read and write with
+       unlisted fields, paddr bits 1 and 0 ignored, exactly one wait state and
+       prdata zero outside a completing read on every access of every run.
+       Writes to read-only registers and to unmapped offsets must give PSLVERR
+       and change nothing. Reads of every unmapped word from 0x024 to 0x03C
+       and 0x0B0 to 0x0FC, of 0xFFC and of random offsets from 0x100 up must
+       read zero without PSLVERR. Then random reads and failing writes
+       anywhere in the 4 KB window, where no read may give PSLVERR and every
+       write must. LEVEL_BUSY stays low after writes to CTRL and SNAPSHOT.
+       Collisions: a write during a transfer, two writes in one transfer, a
+       merged snapshot, COUNT read during a snapshot, BYPASS during a level
+       transfer and a snapshot, and a second SNAPSHOT write at each pclk edge
+       around the end of a snapshot (valid all-zero blocks, so every tile
+       counts every block).
    * - gaps_extremes
      - smp_valid gaps of one cycle and bursts with long gaps (invalid blocks
        carry random data), saturated levels, zero levels, every level a tie,
--- a/tb/mlsd_bench_pkg.sv
+++ b/tb/mlsd_bench_pkg.sv
@@ -24,7 +24,7 @@
   localparam int RESET_ALPHA = 0;
   localparam int RESET_SCALE = 8'h50;
   localparam int RESET_MARGIN = 4;
-  localparam logic [31:0] CONFIG_VALUE = 32'h0030_0C05;
+  localparam logic [31:0] CONFIG_VALUE = 32'h0130_0C05;
 
   // Traffic kinds
   localparam int T_IDLE = 0;
@@ -1042,6 +1042,24 @@
       pins.pwrite = 1'b0;
     endtask
 
+    // Register map
+    function bit unmapped(logic [11:0] address);
+      logic [11:0] offset;
+      offset = address & 12'hFFC;
+      return (offset >= 12'h024 && offset <= 12'h03C) || offset >= 12'h0B0;
+    endfunction
+
+    function bit writable(logic [11:0] address);
+      logic [11:0] offset;
+      offset = address & 12'hFFC;
+      return offset == A_CTRL || offset == A_ALPHA || offset == A_SCALE || offset == A_MARGIN || offset == A_SNAPSHOT;
+    endfunction
+
+    // Reads never give PSLVERR, writes give it wherever nothing can be written
+    function bit expected_error(bit write, logic [11:0] address);
+      return write && !writable(address);
+    endfunction
+
     task reg_read(input logic [11:0] address, output logic [31:0] data);
       logic error;
       apb_access(1'b0, address, 32'h0, data, error);
@@ -2202,6 +2220,23 @@
       if (error !== 1'b1) fail($sformatf("%s of %h: pslverr %b, expected 1", what, address, error));
     endtask
 
+    // Accesses anywhere in the window. Writes go only where they must fail, so the state stays as it was.
+    task random_window_accesses(input int count);
+      logic [11:0] address;
+      logic [31:0] data;
+      logic error;
+      bit write;
+      for (int i = 0; i < count; i++) begin
+        write = $urandom_range(1) == 1;
+        address = $urandom_range(1) == 1 ? 12'($urandom_range(12'h0FF)) : 12'($urandom);
+        while (write && writable(address)) address = 12'($urandom);
+        apb_access(write, address, $urandom, data, error);
+        if (error !== expected_error(write, address))
+          fail($sformatf("random %s of %h: pslverr %b, expected %b", write ? "write" : "read", address, error, expected_error(write, address)));
+        if (!write && unmapped(address) && data !== 32'h0) fail($sformatf("random read of unmapped %h gave %h", address, data));
+      end
+    endtask
+
     task check_rw_registers(input string what);
       reg_expect(A_CTRL, 32'(prog_bypass), {what, ": CTRL"});
       reg_expect(A_ALPHA, 32'(prog_alpha), {what, ": ALPHA"});
@@ -2278,15 +2313,27 @@
       check_level_registers("read-only writes");
       for (int j = 0; j < TILES; j++) reg_expect(A_COUNT + 12'(4 * j), 32'h0, $sformatf("COUNT %0d after writes", j));
 
-      // Unmapped offsets: PSLVERR on reads and writes, which change nothing
-      for (logic [11:0] a = 12'h024; a < 12'h040; a += 4) expect_error(1'b0, a, "read of an unmapped offset");
-      for (logic [11:0] a = 12'h0B0; a < 12'h100; a += 4) expect_error(1'b0, a, "read of an unmapped offset");
-      for (int i = 0; i < 24; i++) expect_error(1'b0, 12'($urandom_range(12'hFFF, 12'h100)), "read of an unmapped offset");
-      for (int i = 0; i < 24; i++)
-        expect_error(1'b1, i < 8 ? 12'h024 + 12'(4 * i) : 12'($urandom_range(12'hFFF, 12'h0B0)), "write to an unmapped offset");
+      // Unmapped reads: one wait state, no PSLVERR, zero data
+      for (logic [11:0] a = 12'h024; a < 12'h040; a += 4) reg_expect(a, 32'h0, "unmapped offset");
+      for (logic [11:0] a = 12'h0B0; a < 12'h100; a += 4) reg_expect(a, 32'h0, "unmapped offset");
+      reg_expect(12'hFFC, 32'h0, "last unmapped offset");
+      reg_expect(12'hFFF, 32'h0, "last unmapped offset at byte offset 3");
+      for (int i = 0; i < 24; i++) reg_expect(12'($urandom_range(12'hFFF, 12'h100)), 32'h0, "unmapped offset");
+
+      // Unmapped writes: PSLVERR, nothing changes
+      for (logic [11:0] a = 12'h024; a < 12'h040; a += 4) expect_error(1'b1, a, "write to an unmapped offset");
+      expect_error(1'b1, 12'h0B0, "write to an unmapped offset");
+      expect_error(1'b1, 12'h0BC, "write to an unmapped offset");
+      expect_error(1'b1, 12'h0C0, "write to an unmapped offset");
+      expect_error(1'b1, 12'hFFC, "write to an unmapped offset");
+      for (int i = 0; i < 16; i++) expect_error(1'b1, 12'($urandom_range(12'hFFF, 12'h0B0)), "write to an unmapped offset");
+      random_window_accesses(64);
       check_rw_registers("unmapped writes");
       check_level_registers("unmapped writes");
+      reg_expect(A_ID, 32'h4D4C5344, "ID after unmapped writes");
+      reg_expect(A_CONFIG, CONFIG_VALUE, "CONFIG after unmapped writes");
       reg_expect(A_STATUS, 32'h4, "STATUS after unmapped writes");
+      for (int j = 0; j < TILES; j++) reg_expect(A_COUNT + 12'(4 * j), 32'h0, $sformatf("COUNT %0d after unmapped writes", j));
 
       // Collisions, with traffic
       set_channel(10, 84, 4);
@@ -2386,7 +2433,7 @@
       last = apb_done_time;
       repeat (edges - 4) @(posedge pins.pclk);
       apb_access(write, address, wdata, rdata, error);
-      if (error !== 1'b0) fail($sformatf("access to %h gave pslverr %b", address, error));
+      if (error !== expected_error(write, address)) fail($sformatf("access to %h gave pslverr %b", address, error));
       if (edges < 4 || $rtoi((apb_done_time - last) / 10.0 + 0.5) != edges)
         fail($sformatf("internal: access to %h completed %0.1f ns after the last one, wanted %0d pclk cycles", address, apb_done_time - last, edges));
     endtask
