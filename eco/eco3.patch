--- a/rtl/mlsd_top.sv
+++ b/rtl/mlsd_top.sv
@@ -96,6 +96,9 @@
   logic tile_clock_enable;
   logic [11:0] low_margin;
   logic dec_from_slicer;
+  logic [31:0] bank_prdata;
+  logic bank_pready;
+  logic bank_pslverr;
 
   mlsd_regbank #(
     .DEPTH (DEPTH)
@@ -118,11 +121,18 @@
     .pwrite            (pwrite),
     .paddr             (paddr),
     .pwdata            (pwdata),
-    .prdata            (prdata),
-    .pready            (pready),
-    .pslverr           (pslverr)
+    .prdata            (bank_prdata),
+    .pready            (bank_pready),
+    .pslverr           (bank_pslverr)
   );
 
+  // The APB outputs are held low while the APB reset is asserted, in functional use and in test mode alike. The
+  // register bank's output registers clear only at the next pclk edge, so without the gate an access completing in
+  // the cycle in which presetn falls would be acknowledged during the reset.
+  assign prdata = bank_prdata & {32{apb_reset_n}};
+  assign pready = bank_pready & apb_reset_n;
+  assign pslverr = bank_pslverr & apb_reset_n;
+
   // tiles and their clock gates
   logic [11:0] tile_clk;
   logic [95:0] tile_decisions;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -195,6 +195,23 @@
        tiles 10 and 11 their last from the block after. A snapshot follows
        each setting. The windows hold 14 samples, so the run fails on a
        detector built at any depth but 5.
+   * - apb_reset_access
+     - Accesses in mid-traffic whose completing cycle presetn falls into.
+       presetn falls after the wait state (edge P1) and before the edge that
+       would complete the access (P2), just after P1, mid-cycle or just
+       before P2, and stays low for its minimum of 4 pclk cycles or for 5 to
+       12. There are writes to SCALE, ALPHA and MARGIN, reads of SCALE,
+       ALPHA, CONFIG, STATUS and ID, and writes to ID, SLICER, a LEVEL
+       register and unmapped offsets, which must give PSLVERR. PREADY must be
+       low at P1, at every edge while presetn is low and at the first three
+       edges after it rises, and PRDATA and PSLVERR must be zero at every
+       edge where no read or error completes. The access completes at the
+       fourth edge after the rise, a read with the register's value after
+       reset (STATUS without LEVEL_BUSY) and a failing write with PSLVERR.
+       The registers must then read the written value or their reset values.
+       Five of the accesses run in test mode, where they complete at the
+       second edge after the rise. The apb_reset run ends with this sequence,
+       since sign-off's bench takes twelve runs at most.
 
 Running
 -------
--- a/tb/mlsd_bench_pkg.sv
+++ b/tb/mlsd_bench_pkg.sv
@@ -2064,6 +2064,9 @@
       expect_reset_registers("apb_reset in bypass");
       run_cycles(200);
       snapshot("apb_reset final");
+
+      // The bench has no room for a run of its own, so the accesses cut by presetn follow here.
+      test_apb_reset_access();
     endtask
 
     // 4. Both resets
@@ -3032,6 +3035,259 @@
       note($sformatf("%0d case windows placed at every tile, %0d tile windows in all", ACS_CASE_COUNT, placed));
     endtask
 
+    // 13. Accesses whose completing cycle presetn falls into
+
+    int cut_accesses = 0;
+    string cut_test_mode_edges = "";
+
+    function void cut_access_fault(string message);
+      errors++;
+      $error("%s: %s", test_name, message);
+    endfunction
+
+    function void cut_idle_check(string what, string place);
+      if (pins.prdata !== 32'h0 || pins.pslverr !== 1'b0)
+        cut_access_fault($sformatf("%s: PRDATA %h and PSLVERR %b at %s, where no access completes", what, pins.prdata, pins.pslverr, place));
+    endfunction
+
+    // Register values after presetn
+    function logic [31:0] after_reset_value(logic [11:0] address);
+      logic [11:0] offset;
+      logic [127:0] bus;
+      offset = address & 12'hFFC;
+      bus = mlsd_reference::level_bus(RESET_ALPHA, RESET_SCALE);
+      if (offset == A_ID) return 32'h4D4C5344;
+      if (offset == A_CONFIG) return CONFIG_VALUE;
+      if (offset == A_ALPHA) return 32'(RESET_ALPHA);
+      if (offset == A_SCALE) return 32'(RESET_SCALE);
+      if (offset == A_MARGIN) return 32'(RESET_MARGIN);
+      if (offset == A_SLICER) return 32'(mlsd_reference::slicer_threshold(RESET_SCALE));
+      if (offset >= A_LEVEL && offset < A_COUNT) return 32'($signed(bus[8 * ((offset - A_LEVEL) / 4) +: 8]));
+      return 32'h0;
+    endfunction
+
+    function logic [31:0] written_field(logic [11:0] address, logic [31:0] value);
+      case (address & 12'hFFC)
+        A_ALPHA: return 32'(value[4:0]);
+        A_SCALE: return 32'(value[7:0]);
+        A_MARGIN: return 32'(value[6:0]);
+        default: return 32'h0;
+      endcase
+    endfunction
+
+    // A level write that completed after presetn, so its transfer follows the one of the reset values
+    function void cut_write_effects(logic [11:0] address, logic [31:0] value);
+      int id;
+      case (address & 12'hFFC)
+        A_ALPHA: prog_alpha = value[4:0];
+        A_SCALE: prog_scale = value[7:0];
+        A_MARGIN: prog_margin = value[6:0];
+        default: ;
+      endcase
+      id = config_id(prog_alpha, prog_scale, prog_margin);
+      if (id != pend_cfgs[pend_cfgs.size() - 1]) pend_cfgs.push_back(id);
+      if (mlsd_reference::slicer_threshold(prog_scale) != pend_t[pend_t.size() - 1]) pend_t.push_back(mlsd_reference::slicer_threshold(prog_scale));
+      cur_level_cfg = id;
+      cur_slicer_t = mlsd_reference::slicer_threshold(prog_scale);
+    endfunction
+
+    // P0 samples the setup phase and P1 is the wait state. presetn falls fall_ns after P1, so before P2, the edge that
+    // would complete the access. The master holds the access until it sees PREADY high.
+    task cut_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [31:0] expected,
+                    input logic [31:0] mask, input real fall_ns, input int low_cycles, input string what,
+                    output int assert_cyc, output int release_cyc, output int done_after);
+      bit test_mode;
+      bit error_expected;
+      bit may_complete;
+      int edge_index;
+      int after_rise;
+      logic ready;
+      logic [31:0] data;
+      logic error;
+      string place;
+
+      test_mode = pins.scan_mode;
+      error_expected = expected_error(write, address);
+      done_after = -1;
+
+      // Setup phase
+      @(posedge pins.pclk);
+      #1;
+      pins.psel = 1'b1;
+      pins.penable = 1'b0;
+      pins.pwrite = write;
+      pins.paddr = address;
+      pins.pwdata = write ? wdata : $urandom;
+      @(posedge pins.pclk);
+      cut_idle_check(what, "P0");
+      #1;
+      pins.penable = 1'b1;
+
+      // Wait state
+      @(posedge pins.pclk);
+      if (pins.pready !== 1'b0) cut_access_fault($sformatf("%s: PREADY is %b at P1, the wait state", what, pins.pready));
+      cut_idle_check(what, "P1");
+
+      fork
+        begin
+          #(fall_ns);
+          pins.presetn = 1'b0;
+          assert_cyc = cyc;
+          #(10.0 * low_cycles);
+          pins.presetn = 1'b1;
+          release_cyc = cyc;
+        end
+        begin
+          edge_index = 1;
+          after_rise = 0;
+          forever begin
+            @(posedge pins.pclk);
+            edge_index++;
+            ready = pins.pready;
+            data = pins.prdata;
+            error = pins.pslverr;
+            if (pins.presetn === 1'b1) after_rise++;
+            place = after_rise == 0 ? $sformatf("P%0d, with presetn low", edge_index)
+                                    : $sformatf("P%0d, edge %0d after presetn rose", edge_index, after_rise);
+
+            // In functional use the access completes at the fourth edge after the rise, and in test mode, where the
+            // reset reaches the registers without its synchronizer, at the second.
+            may_complete = after_rise == (test_mode ? 2 : 4);
+            if (ready === 1'b1 && may_complete) begin
+              done_after = after_rise;
+              if (error !== error_expected)
+                cut_access_fault($sformatf("%s: PSLVERR is %b at %s, where the access completes, expected %b", what, error, place, error_expected));
+              if (write && data !== 32'h0)
+                cut_access_fault($sformatf("%s: PRDATA is %h at %s, where the write completes, expected 0", what, data, place));
+              if (!write && (data & mask) !== (expected & mask))
+                cut_access_fault($sformatf("%s: PRDATA is %h at %s, where the read completes, expected %h", what, data, place, expected & mask));
+              break;
+            end
+            if (ready !== 1'b0 && after_rise == 0)
+              cut_access_fault($sformatf("%s: PREADY is %b at %s, so the access completes in the APB reset", what, ready, place));
+            else if (ready !== 1'b0)
+              cut_access_fault($sformatf("%s: PREADY is %b at %s, before the access may complete", what, ready, place));
+            if (data !== 32'h0 || error !== 1'b0)
+              cut_access_fault($sformatf("%s: PRDATA %h and PSLVERR %b at %s, where no access completes", what, data, error, place));
+            if (ready === 1'b1) break;
+            if (after_rise == (test_mode ? 2 : 4)) cut_access_fault($sformatf("%s: PREADY is still low at %s", what, place));
+            if (after_rise >= 12) break;
+          end
+          #1;
+          pins.penable = 1'b0;
+          pins.psel = 1'b0;
+          pins.pwrite = 1'b0;
+          pins.paddr = 12'($urandom);
+          pins.pwdata = $urandom;
+        end
+      join
+
+      @(posedge pins.pclk);
+      cut_idle_check(what, "the edge after the access");
+      cut_accesses++;
+    endtask
+
+    // One access cut by presetn, from programmed levels in mid-traffic. position 0, 1 and 2 put the fall just after
+    // P1, in the middle of the cycle and just before P2.
+    task cut_access_round(input bit write, input logic [11:0] address, input logic [31:0] value, input int position,
+                          input int low_cycles);
+      string what;
+      real fall_ns;
+      logic [31:0] expected;
+      logic [31:0] mask;
+      logic [31:0] data;
+      bit error_expected;
+      int assert_cyc;
+      int release_cyc;
+      int done_after;
+
+      error_expected = expected_error(write, address);
+      case (position)
+        0: fall_ns = 0.1 + real'($urandom_range(400)) / 1000.0;
+        1: fall_ns = 3.0 + real'($urandom_range(4000)) / 1000.0;
+        default: fall_ns = 9.5 + real'($urandom_range(400)) / 1000.0;
+      endcase
+      if (!write) what = $sformatf("read of %h", address);
+      else if (error_expected) what = $sformatf("error write of %h to %h", value, address);
+      else what = $sformatf("write of %h to %h", value, address);
+      what = $sformatf("%s, presetn low %0.2f ns after P1 for %0d cycles", what, fall_ns, low_cycles);
+      if (pins.scan_mode) what = {"test mode, ", what};
+
+      // Programmed levels, so that the reset changes them in mid-traffic
+      if (prog_alpha != 18) level_write(A_ALPHA, 32'd18);
+      if (prog_scale != 100) level_write(A_SCALE, 32'd100);
+      if (pend_cfgs.size() > 0) level_settle({what, ", setup"});
+      if ((address & 12'hFFC) == A_MARGIN && prog_margin != 9) begin
+        level_write(A_MARGIN, 32'd9);
+        level_settle({what, ", setup"});
+      end
+      run_cycles(int'($urandom_range(80, 30)));
+
+      // LEVEL_BUSY is left out of STATUS, because a transfer of the reset values is under way
+      expected = after_reset_value(address);
+      mask = 32'hFFFF_FFFF;
+      if ((address & 12'hFFC) == A_STATUS) begin
+        expected = 32'h4;
+        mask = 32'hFFFF_FFFE;
+      end
+      cut_access(write, address, value, expected, mask, fall_ns, low_cycles, what, assert_cyc, release_cyc, done_after);
+      apb_reset_effects(assert_cyc, release_cyc);
+      if (write && !error_expected) cut_write_effects(address, value);
+      if (pins.scan_mode) cut_test_mode_edges = {cut_test_mode_edges, $sformatf(" %0d", done_after)};
+      note($sformatf("%s: completed at edge %0d after presetn rose", what, done_after));
+
+      // Read back the written value, or the value after reset where the write failed
+      if (write && (address & 12'hFFC) != A_STATUS) begin
+        reg_read(address, data);
+        expected = error_expected ? after_reset_value(address) : written_field(address, value);
+        if (data !== expected) cut_access_fault($sformatf("%s: %h reads %h after the access, expected %h", what, address, data, expected));
+      end
+
+      apb_reset_settle(what);
+      reg_expect(A_ALPHA, 32'(prog_alpha), {what, ": ALPHA"});
+      reg_expect(A_SCALE, 32'(prog_scale), {what, ": SCALE"});
+      reg_expect(A_MARGIN, 32'(prog_margin), {what, ": MARGIN"});
+      reg_expect(A_CTRL, 32'h0, {what, ": CTRL"});
+      if (write && !error_expected && (address & 12'hFFC) == A_SCALE) bulk_read_levels(what);
+      else spot_check_levels(what);
+    endtask
+
+    task test_apb_reset_access();
+      set_channel(18, 100, 4);
+      traffic = T_ISI;
+      valid_mode = V_PERCENT;
+      valid_pct = 100;
+      run_cycles(100);
+
+      // Writes, reads and failing writes in functional use
+      cut_access_round(1'b1, A_SCALE, 32'd122, 0, 4);
+      cut_access_round(1'b0, A_SCALE, 32'h0, 1, 4);
+      cut_access_round(1'b1, A_ID, $urandom, 2, 4);
+      cut_access_round(1'b1, A_ALPHA, 32'd21, 1, int'($urandom_range(12, 5)));
+      cut_access_round(1'b0, A_ALPHA, 32'h0, 2, 4);
+      cut_access_round(1'b1, 12'h030, $urandom, 0, int'($urandom_range(12, 5)));
+      cut_access_round(1'b1, A_MARGIN, 32'd37, 2, 4);
+      cut_access_round(1'b0, A_CONFIG, 32'h0, 0, int'($urandom_range(12, 5)));
+      cut_access_round(1'b1, A_SLICER, $urandom, 1, 4);
+      cut_access_round(1'b1, A_SCALE, 32'd122, 2, int'($urandom_range(12, 5)));
+      cut_access_round(1'b0, A_STATUS, 32'h0, 1, 4);
+      cut_access_round(1'b1, A_LEVEL + 12'h014, $urandom, 0, 4);
+
+      // Test mode, in which presetn reaches the APB registers without its synchronizer
+      set_test_mode(1'b1);
+      run_cycles(100);
+      cut_access_round(1'b1, A_SCALE, 32'd122, 0, 4);
+      cut_access_round(1'b0, A_SCALE, 32'h0, 2, 4);
+      cut_access_round(1'b1, 12'h0B8, $urandom, 1, 4);
+      cut_access_round(1'b1, A_MARGIN, 32'd37, 2, int'($urandom_range(12, 5)));
+      cut_access_round(1'b0, A_ID, 32'h0, 1, int'($urandom_range(12, 5)));
+      note($sformatf("in test mode the accesses completed at edges%s after presetn rose", cut_test_mode_edges));
+
+      set_test_mode(1'b0);
+      run_cycles(150);
+      note($sformatf("%0d accesses cut by presetn", cut_accesses));
+    endtask
+
     // Watchdog
 
     task watchdog();
@@ -3085,6 +3341,7 @@
         "margin_align": test_margin_align();
         "test_mode": test_test_mode();
         "acs_compare": test_acs_compare();
+        "apb_reset_access": test_apb_reset_access();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
