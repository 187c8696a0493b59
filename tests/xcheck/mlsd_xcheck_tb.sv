// Four-state reset check of the whole detector: no control output unknown after both resets at their minimum lengths.
`timescale 1ns / 1ps

module mlsd_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  localparam int BLOCKS = 64;
  localparam int TIMEOUT_NS = 200000;

  // clocks, asynchronous to each other
  logic core_clk = 1'b0;
  logic pclk = 1'b0;

  always #0.45175 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Every input starts unknown but the static test controls, which are tied low in functional use.
  logic         core_rst_n = 1'bx;
  logic [335:0] smp_data = 'x;
  logic         smp_valid = 1'bx;
  logic         presetn = 1'bx;
  logic         psel = 1'bx;
  logic         penable = 1'bx;
  logic         pwrite = 1'bx;
  logic [11:0]  paddr = 'x;
  logic [31:0]  pwdata = 'x;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [78:0]  scan_in = 'x;

  logic [95:0]  dec_data;
  logic         dec_valid;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [78:0]  scan_out;

  mlsd_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // monitors
  // Each domain's outputs are judged from the end of its own reset, on both clock edges and on every change.
  logic core_judged = 1'b0;
  logic apb_judged = 1'b0;
  int unknown_count = 0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int reads_judged = 0;
  int valid_blocks = 0;
  int unknown_data_blocks = 0;

  task automatic report_unknown(input string name);
    unknown_count++;
    if (unknown_count <= 10) begin
      $error("%s is unknown at %0.3f ns", name, $realtime);
    end
  endtask

  always @(posedge core_clk or negedge core_clk or dec_valid) begin
    if (core_judged && $isunknown(dec_valid)) begin
      report_unknown("dec_valid");
    end
  end

  always @(posedge pclk or negedge pclk or pready or pslverr) begin
    if (apb_judged) begin
      if ($isunknown(pready)) begin
        report_unknown("pready");
      end
      if ($isunknown(pslverr)) begin
        report_unknown("pslverr");
      end
    end
  end

  // prdata counts only in the completing cycle of a read
  always @(posedge pclk) begin
    if (apb_judged) begin
      apb_cycles++;
      if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1 && pwrite === 1'b0) begin
        reads_judged++;
        if ($isunknown(prdata)) begin
          report_unknown($sformatf("prdata of the read at 0x%03h", paddr));
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_judged) begin
      core_cycles++;
      if (dec_valid === 1'b1) begin
        valid_blocks++;
        if ($isunknown(dec_data)) begin
          unknown_data_blocks++;
        end
      end
    end
  end

  // resets at their minimum lengths, each asserted just after an edge of its clock and released just after the last edge it must cover
  task automatic core_reset();
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    smp_valid = 1'b0;
    core_judged = 1'b1;
  endtask

  task automatic apb_reset();
    @(posedge pclk);
    #0.1 presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #0.1 presetn = 1'b1;
    apb_judged = 1'b1;
  endtask

  // APB3 access with its wait state. Address, direction and data are unknown while the bus is idle.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge pclk);
    #1 psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 'x;
    @(posedge pclk);
    #1 penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    read_data = prdata;
    #1 psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
    pwdata = 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 'x, data);
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(12'h00C, status);
      polls++;
      if (polls > 200) begin
        $error("STATUS bit %0d never reads %0d", bit_index, value);
        break;
      end
    end while (status[bit_index] !== value);
  endtask

  // register traffic
  task automatic registers();
    logic [31:0] data;
    apb_read(12'h000, data);
    $display("ID 0x%08h", data);
    apb_read(12'h004, data);
    apb_write(12'h014, 32'h60);
    apb_write(12'h010, 32'h8);
    wait_status(0, 1'b0);
    apb_read(12'h040, data);
    apb_read(12'h07C, data);
    apb_read(12'h020, data);
    apb_write(12'h01C, 32'h1);
    wait_status(1, 1'b0);
    apb_read(12'h080, data);
    apb_read(12'h3FC, data);
    apb_write(12'h000, 32'h1);
    apb_write(12'h008, 32'h1);
    wait_status(3, 1'b1);
    apb_write(12'h008, 32'h0);
    wait_status(3, 1'b0);
    apb_read(12'h00C, data);
  endtask

  // sample blocks, with gaps whose data is unknown
  task automatic samples();
    for (int block = 0; block < BLOCKS; block++) begin
      @(posedge core_clk);
      #0.1;
      if (block % 9 == 4) begin
        smp_valid = 1'b0;
        smp_data = 'x;
      end else begin
        smp_valid = 1'b1;
        for (int lane = 0; lane < 48; lane++) begin
          smp_data[7*lane +: 7] = 7'($urandom_range(0, 127));
        end
      end
    end
    @(posedge core_clk);
    #0.1 smp_valid = 1'b0;
    smp_data = 'x;
  endtask

  int blocks_sent;

  initial begin
    blocks_sent = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      blocks_sent += (block % 9 == 4) ? 0 : 1;
    end

    // an all-unknown start, with both clocks running
    #30;

    fork
      core_reset();
      apb_reset();
    join

    wait_status(2, 1'b1);
    fork
      registers();
      samples();
    join
    repeat (40) @(posedge core_clk);

    $display("FIGURE core_cycles_judged %0d", core_cycles);
    $display("FIGURE apb_cycles_judged %0d", apb_cycles);
    $display("FIGURE reads_judged %0d", reads_judged);
    $display("FIGURE valid_blocks %0d of %0d sent", valid_blocks, blocks_sent);
    $display("FIGURE unknown_data_blocks %0d", unknown_data_blocks);
    $display("FIGURE unknown_controls %0d", unknown_count);
    if (valid_blocks != blocks_sent) begin
      $error("%0d valid decision blocks for %0d sample blocks", valid_blocks, blocks_sent);
    end
    if (unknown_count == 0 && valid_blocks == blocks_sent && reads_judged > 0) begin
      $display("XCHECK PASS: dec_valid known in %0d core cycles, pready and pslverr in %0d pclk cycles, prdata in %0d read completions, %0d of %0d blocks decided",
               core_cycles, apb_cycles, reads_judged, valid_blocks, blocks_sent);
    end else begin
      $display("XCHECK FAIL: %0d unknown control values, %0d of %0d blocks decided, %0d reads judged",
               unknown_count, valid_blocks, blocks_sent, reads_judged);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $error("watchdog: the run did not end within %0d ns", TIMEOUT_NS);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
