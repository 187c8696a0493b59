// Depth check harness: streams a model vector file through mlsd_top and compares every valid output block and the low-margin counts.
module depth_check;
  timeunit 1ps;
  timeprecision 10fs;

  localparam int DEPTH = mlsd_config_pkg::DEPTH;
  // edges from launching a block at the sample pins to loading it into the output register
  localparam int LATENCY = DEPTH + 8;
  localparam int MISMATCH_LINES = 40;

  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ALPHA = 12'h010;
  localparam logic [11:0] ADDR_SCALE = 12'h014;
  localparam logic [11:0] ADDR_MARGIN = 12'h018;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h01C;
  localparam logic [11:0] ADDR_SLICER = 12'h020;
  localparam logic [11:0] ADDR_LEVEL = 12'h040;
  localparam logic [11:0] ADDR_COUNT = 12'h080;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [335:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic [95:0]  dec_data;
  logic         dec_valid;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // clocks, 903.5 ps and 10 ns, with an offset so that their edges drift apart
  always #451.75 core_clk = ~core_clk;

  initial begin
    #3317;
    forever begin
      #5000 pclk = ~pclk;
    end
  end

  // results
  int failures = 0;
  int mismatch_lines = 0;
  int lane_mismatches = 0;
  int tile_mismatches [12];
  int blocks_compared = 0;
  int lanes_compared = 0;

  task automatic stop_error(input string text);
    $display("DEPTH CHECK ERROR: %s", text);
    $fatal(1, "depth check could not run");
  endtask

  function automatic string int_list(input int values [12]);
    string text;

    text = $sformatf("%0d", values[0]);
    for (int i = 1; i < 12; i++) begin
      text = {text, $sformatf(" %0d", values[i])};
    end
    return text;
  endfunction

  task automatic report_failure(input string text);
    failures++;
    $display("%s", text);
  endtask

  // lane mismatches are counted in full but printed only up to a limit
  task automatic report_lane(input string text);
    failures++;
    if (mismatch_lines < MISMATCH_LINES) begin
      $display("%s", text);
    end
    mismatch_lines++;
  endtask

  // vector file
  int file_depth = -1;
  int file_thresh = -1;
  int file_alpha = -1;
  int file_scale = -1;
  logic [127:0] file_levels;
  int level_lines = 0;
  logic         block_valid [$];
  logic [335:0] block_samples [$];
  logic [95:0]  block_decisions [$];
  logic [11:0]  block_low_margin [$];

  task automatic read_vectors(input string path);
    int fd;
    int line_number;
    string line;
    int first;
    int alpha;
    int scale;
    int index;
    int valid;
    logic [127:0] levels;
    logic [335:0] samples;
    logic [95:0] decisions;
    logic [11:0] low_margin;
    logic [95:0] sliced;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      stop_error($sformatf("cannot open %s", path));
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() <= 1 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "depth %d", first) == 1) begin
        file_depth = first;
      end else if ($sscanf(line, "thresh %d", first) == 1) begin
        file_thresh = first;
      end else if ($sscanf(line, "levels %d %d %d %h", first, alpha, scale, levels) == 4) begin
        // the harness programs one level set before the stream
        if (first != 0 || level_lines != 0) begin
          stop_error($sformatf("line %0d: level changes are not supported", line_number));
        end
        file_alpha = alpha;
        file_scale = scale;
        file_levels = levels;
        level_lines++;
      end else if ($sscanf(line, "block %d %d %h %h %h %h", index, valid, samples, decisions, low_margin, sliced) == 6) begin
        if (index != block_valid.size()) begin
          stop_error($sformatf("line %0d: block %0d out of order", line_number, index));
        end
        block_valid.push_back(valid != 0);
        block_samples.push_back(samples);
        block_decisions.push_back(decisions);
        block_low_margin.push_back(low_margin);
      end else begin
        stop_error($sformatf("line %0d: cannot parse '%s'", line_number, line));
      end
    end
    $fclose(fd);

    if (file_depth < 0 || file_thresh < 0 || level_lines != 1 || block_valid.size() == 0) begin
      stop_error($sformatf("%s lacks depth, thresh, levels or blocks", path));
    end
    if (file_depth != DEPTH) begin
      stop_error($sformatf("vectors are for depth %0d, the RTL is built at %0d", file_depth, DEPTH));
    end
  endtask

  // APB3, one access at a time. Every input changes on a falling pclk edge and every output is sampled on one, to keep clear
  // of races between the harness and the design at the rising edge.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int wait_cycles;

    // setup phase
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;

    // access phase, complete at the rising edge that sees pready high
    @(negedge pclk);
    penable = 1'b1;
    wait_cycles = 0;
    while (!pready) begin
      @(negedge pclk);
      wait_cycles++;
      if (wait_cycles > 16) begin
        stop_error($sformatf("no pready for address 0x%03h", address));
      end
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    if (wait_cycles != 1) begin
      report_failure($sformatf("APB MISMATCH address 0x%03h took %0d wait states, expected 1", address, wait_cycles));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;

    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      report_failure($sformatf("APB MISMATCH write 0x%03h: pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    apb_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      report_failure($sformatf("APB MISMATCH read 0x%03h: pslverr", address));
    end
  endtask

  // Core edges. Samples change on falling edges, so a block driven after edge m is sampled at edge m + 1, and the output
  // register loaded at edge n is read on the falling edge after it.
  int edge_count = 0;
  int stream_start = -1;
  bit checking = 1'b0;
  int first_valid_sample = -1;
  int first_valid_output = -1;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // output check on every negedge from reset on
  always @(negedge core_clk) begin
    if (checking) begin
      int block;
      logic expect_valid;

      block = (stream_start < 0) ? -1 : edge_count - (LATENCY - 1) - stream_start;
      expect_valid = (block >= 0 && block < block_valid.size()) ? block_valid[block] : 1'b0;
      if (dec_valid && first_valid_output < 0) begin
        first_valid_output = edge_count;
      end
      if (dec_valid !== expect_valid) begin
        report_lane($sformatf("VALID MISMATCH edge %0d block %0d expected %0d got %0d", edge_count, block, expect_valid, dec_valid));
      end else if (expect_valid) begin
        blocks_compared++;
        for (int lane = 0; lane < 48; lane++) begin
          logic [1:0] expected;
          logic [1:0] got;

          expected = block_decisions[block][2*lane +: 2];
          got = dec_data[2*lane +: 2];
          lanes_compared++;
          if (got !== expected) begin
            lane_mismatches++;
            tile_mismatches[lane/4]++;
            report_lane($sformatf("MISMATCH block %0d lane %0d tile %0d expected %b got %b", block, lane, lane / 4, expected, got));
          end
        end
      end
    end
  end

  // sequence
  initial begin
    string path;
    logic [31:0] data;
    int polls;
    int expected_count [12];
    int valid_blocks;

    if (!$value$plusargs("vectors=%s", path)) begin
      stop_error("no +vectors=FILE");
    end
    read_vectors(path);
    foreach (tile_mismatches[tile]) begin
      tile_mismatches[tile] = 0;
      expected_count[tile] = 0;
    end
    valid_blocks = 0;
    foreach (block_valid[block]) begin
      if (block_valid[block]) begin
        valid_blocks++;
        for (int tile = 0; tile < 12; tile++) begin
          expected_count[tile] += int'(block_low_margin[block][tile]);
        end
      end
    end

    // both resets, longer than their minimum of four cycles of their own clock
    smp_data = 336'({11{$urandom()}});
    #1000;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge core_clk);
    #100;
    checking = 1'b1;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // program the levels and the margin threshold
    apb_read(ADDR_CONFIG, data);
    if (data[3:0] != 4'(DEPTH)) begin
      report_failure($sformatf("CONFIG MISMATCH depth expected %0d got %0d", DEPTH, data[3:0]));
    end
    apb_write(ADDR_ALPHA, 32'(file_alpha));
    apb_write(ADDR_SCALE, 32'(file_scale));
    apb_write(ADDR_MARGIN, 32'(file_thresh));

    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
      if (polls > 100) begin
        stop_error($sformatf("STATUS stays 0x%0h, LEVEL_BUSY never falls or CORE_READY never rises", data));
      end
    end while (data[0] || !data[2]);

    for (int i = 0; i < 16; i++) begin
      apb_read(ADDR_LEVEL + 12'(4 * i), data);
      if (data !== {{24{file_levels[8*i+7]}}, file_levels[8*i +: 8]}) begin
        report_failure($sformatf("LEVEL MISMATCH %0d expected %0d got %0d", i, $signed(file_levels[8*i +: 8]), $signed(data)));
      end
    end
    apb_read(ADDR_SLICER, data);
    if (data != 32'((file_scale + 2) / 4)) begin
      report_failure($sformatf("SLICER MISMATCH expected %0d got %0d", (file_scale + 2) / 4, data));
    end

    // stream every block in consecutive cycles, invalid ones with the samples the file gives
    repeat (4) @(negedge core_clk);
    foreach (block_valid[block]) begin
      @(negedge core_clk);
      if (block == 0) begin
        stream_start = edge_count + 1;
      end
      if (block_valid[block] && first_valid_sample < 0) begin
        first_valid_sample = edge_count + 1;
      end
      smp_data = block_samples[block];
      smp_valid = block_valid[block];
    end
    @(negedge core_clk);
    smp_data = 336'({11{$urandom()}});
    smp_valid = 1'b0;
    repeat (LATENCY + 8) @(negedge core_clk);

    // low-margin counts of the valid blocks
    apb_write(ADDR_SNAPSHOT, 32'd1);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
      if (polls > 100) begin
        stop_error("SNAP_BUSY never falls");
      end
    end while (data[1]);
    for (int tile = 0; tile < 12; tile++) begin
      apb_read(ADDR_COUNT + 12'(4 * tile), data);
      if (data != 32'(expected_count[tile])) begin
        report_failure($sformatf("COUNT MISMATCH tile %0d expected %0d got %0d", tile, expected_count[tile], data));
      end
    end

    // summary
    $display("depth %0d blocks %0d valid %0d compared %0d lanes %0d", DEPTH, block_valid.size(), valid_blocks, blocks_compared, lanes_compared);
    if (first_valid_output >= 0) begin
      $display("latency_cycles %0d", first_valid_output - first_valid_sample + 1);
    end
    $display("low_margin counts expected %s", int_list(expected_count));
    $display("lane mismatches %0d, by tile %s", lane_mismatches, int_list(tile_mismatches));
    if (blocks_compared != valid_blocks) begin
      failures++;
      $display("compared %0d of %0d valid blocks", blocks_compared, valid_blocks);
    end
    if (failures == 0) begin
      $display("DEPTH CHECK PASS depth %0d", DEPTH);
    end else begin
      $display("DEPTH CHECK FAIL depth %0d, %0d failures", DEPTH, failures);
    end
    $finish;
  end

  // The whole run takes a few microseconds of simulated time, so a run past 1 ms is stuck.
  initial begin
    #1000000000;
    stop_error("simulation time limit");
  end

endmodule
