// Directed test of the top's own units, run with the tile or a stand-in for it.
// Samples are ideal PAM4 levels at ALPHA 0, where the detector decides the nearest level with ties to the lower index.
// Lane 4j + 1 of a marked block is 0, which the tiles decide as 01 and the slicer as 11, so every output block shows its source,
// and its zero margin sets the tile's low-margin flag, so the counters can be checked exactly.
// It looks inside the design to find edge b of the bypass control and to compare the windows, levels and tile clocks.
module mlsd_top_test #(
  parameter int DEPTH = 4
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int WINDOW = 4 + 2 * DEPTH;
  // edges from the one that samples a block at the pins (edge 1) to the output register (edge DEPTH + 8)
  localparam int LATENCY = DEPTH + 7;
  localparam int RING = 64;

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
  logic [78:0]  scan_in = '0;
  logic [78:0]  scan_out;

  mlsd_top #(
    .DEPTH (DEPTH)
  ) dut (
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
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
    if (errors > 20) begin
      $display("TEST FAIL");
      $finish;
    end
  endtask

  // clocks
  int pclk_half = 5000;

  always #452 core_clk = ~core_clk;

  initial begin
    #7300;
    forever begin
      #(pclk_half) pclk = ~pclk;
    end
  end

  initial begin
    #20ms;
    fail("watchdog");
    $finish;
  end

  // expected levels straight from the formula
  function automatic logic signed [7:0] expected_level(input int alpha, input int scale, input int index);
    int amplitude_current;
    int amplitude_previous;
    int n;
    int magnitude;
    int rounded;
    amplitude_current = 2 * (index % 4) - 3;
    amplitude_previous = 2 * (index / 4) - 3;
    n = scale * (32 * amplitude_current + alpha * amplitude_previous);
    magnitude = (n < 0) ? -n : n;
    rounded = (magnitude + 128) / 256;
    if (n < 0) begin
      rounded = -rounded;
    end
    if (rounded > 127) begin
      rounded = 127;
    end
    if (rounded < -128) begin
      rounded = -128;
    end
    return 8'(rounded);
  endfunction

  function automatic logic [127:0] expected_bus(input int alpha, input int scale);
    logic [127:0] bus;
    for (int index = 0; index < 16; index++) begin
      bus[8*index +: 8] = expected_level(alpha, scale, index);
    end
    return bus;
  endfunction

  // APB master with a check of the single wait state
  bit allow_long_wait = 1'b0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (!pready) begin
      if (prdata != 32'd0 || pslverr) begin
        fail("prdata or pslverr not zero before the completing cycle");
      end
      waits++;
      @(negedge pclk);
    end
    if (waits != 1 && !allow_long_wait) begin
      fail($sformatf("access to 0x%03h took %0d wait states", address, waits));
    end
    read = prdata;
    error = pslverr;
    if (write && prdata != 32'd0) begin
      fail("prdata not zero on a write");
    end
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    @(negedge pclk);
    if (pready || prdata != 32'd0 || pslverr) begin
      fail("pready, prdata or pslverr not zero after completion");
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read;
    logic error;
    apb(1'b1, address, data, read, error);
    if (error) begin
      fail($sformatf("write to 0x%03h gave PSLVERR", address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] read);
    logic error;
    apb(1'b0, address, 32'd0, read, error);
    if (error) begin
      fail($sformatf("read of 0x%03h gave PSLVERR", address));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read;
    read_register(address, read);
    if (read !== expected) begin
      fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, read, expected));
    end
  endtask

  task automatic check_error(input bit write, input logic [11:0] address);
    logic [31:0] read;
    logic error;
    apb(write, address, 32'hFFFF_FFFF, read, error);
    if (!error || read != 32'd0) begin
      fail($sformatf("%s of 0x%03h: PSLVERR %0b, prdata 0x%08h", write ? "write" : "read", address, error, read));
    end
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    int tries;
    tries = 0;
    read_register(12'h00C, status);
    while (status[bit_index] !== value) begin
      tries++;
      if (tries > 2000) begin
        fail($sformatf("STATUS bit %0d never became %0b", bit_index, value));
        return;
      end
      read_register(12'h00C, status);
    end
  endtask

  // Core-side levels and thresholds against the programmed values, once LEVEL_BUSY has fallen
  task automatic check_core_levels(input int alpha, input int scale, input int margin);
    if (dut.u_regbank.lvl_data !== expected_bus(alpha, scale)) begin
      fail($sformatf("core levels 0x%032h, expected 0x%032h", dut.u_regbank.lvl_data, expected_bus(alpha, scale)));
    end
    if (dut.u_regbank.slicer_threshold !== 7'((scale + 2) / 4)) begin
      fail("core slicer threshold");
    end
    if (dut.u_regbank.margin_thresh !== 7'(margin)) begin
      fail("core margin threshold");
    end
  endtask

  task automatic program_levels(input int alpha, input int scale, input int margin);
    logic [31:0] status;
    write_register(12'h010, 32'(alpha));
    read_register(12'h00C, status);
    if (!status[0]) begin
      fail("LEVEL_BUSY low just after a write");
    end
    write_register(12'h014, 32'(scale));
    write_register(12'h018, 32'(margin));
    wait_status(0, 1'b0);
    for (int index = 0; index < 16; index++) begin
      check_register(12'h040 + 12'(4 * index), 32'(signed'(expected_level(alpha, scale, index))));
    end
    check_register(12'h020, 32'((scale + 2) / 4));
    check_core_levels(alpha, scale, margin);
  endtask

  // Traffic: ideal samples of random symbols at sample_scale, drawn at the falling edge
  int  edge_count = 0;
  bit  traffic = 1'b0;
  int  valid_percent = 85;
  int  marker_percent = 70;
  int  sample_scale = 80;

  logic [335:0] ring_data [RING];
  logic [95:0]  ring_expected [RING];
  logic         ring_valid [RING];
  logic         ring_marked [RING];
  logic [47:0][6:0] next_block;
  logic [47:0][1:0] next_expected;
  logic         next_marked;
  logic         next_accepted;
  int           last_core_reset_edge = -1;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge core_clk) begin
    logic [1:0] symbol;
    next_marked = traffic && ($urandom_range(99) < marker_percent);
    for (int lane = 0; lane < 48; lane++) begin
      symbol = 2'($urandom_range(3));
      next_block[lane] = 7'(expected_level(0, sample_scale, 32'(symbol)));
      next_expected[lane] = {symbol[1], symbol[1] ^ symbol[0]};
      if (next_marked && lane % 4 == 1) begin
        next_block[lane] = 7'd0;
      end
    end
    smp_data = next_block;
    smp_valid = traffic && ($urandom_range(99) < valid_percent);
    next_accepted = smp_valid & dut.u_regbank.core_ready;
  end

  // edges at which the synchronous reset acts
  always @(posedge core_clk) begin
    if (!dut.core_reset_n) begin
      last_core_reset_edge <= edge_count + 1;
    end
  end

  // the edge that samples the block records it, zeroed as the input register takes it
  always @(posedge core_clk) begin
    ring_data[(edge_count + 1) % RING] <= next_accepted ? smp_data : 336'd0;
    ring_expected[(edge_count + 1) % RING] <= next_expected;
    ring_valid[(edge_count + 1) % RING] <= next_accepted;
    ring_marked[(edge_count + 1) % RING] <= next_marked;
  end

  // Windows: after edge m the input register holds block m, history block m - 1 and the tail is from block m - 2
  logic [2*DEPTH+47:0][6:0] extended;

  always @(negedge core_clk) begin
    logic [47:0][6:0] previous;
    logic [47:0][6:0] current;
    logic [47:0][6:0] following;
    if (edge_count > 4 && edge_count - last_core_reset_edge > 3) begin
      previous = ring_data[(edge_count - 2) % RING];
      current = ring_data[(edge_count - 1) % RING];
      following = ring_data[edge_count % RING];
      for (int position = 0; position < 2 * DEPTH + 48; position++) begin
        if (position < DEPTH) begin
          extended[position] = previous[48 - DEPTH + position];
        end else if (position < DEPTH + 48) begin
          extended[position] = current[position - DEPTH];
        end else begin
          extended[position] = following[position - DEPTH - 48];
        end
      end
      for (int tile = 0; tile < 12; tile++) begin
        if (dut.win_data[tile*7*WINDOW +: 7*WINDOW] !== extended[4*tile +: WINDOW]) begin
          fail($sformatf("window of tile %0d after edge %0d", tile, edge_count));
        end
      end
    end
  end

  // Bypass sequencing as the specification states it, from the edges at which the synchronized BYPASS changes
  logic bypass_seen = 1'b0;
  int   enter_edge = -1000;
  int   leave_edge = -1000;
  bit   last_was_enter = 1'b0;

  // A reset clears the refill and the delayed copy, so the core then follows the synchronized level as if it had just entered.
  always @(negedge core_clk) begin
    if (!dut.core_reset_n) begin
      bypass_seen = dut.u_regbank.bypass_synced;
      last_was_enter = bypass_seen;
      enter_edge = edge_count + 1;
      leave_edge = -1000;
    end else if (dut.u_regbank.bypass_synced !== bypass_seen) begin
      bypass_seen = dut.u_regbank.bypass_synced;
      if (bypass_seen) begin
        enter_edge = edge_count;
        last_was_enter = 1'b1;
      end else begin
        leave_edge = edge_count;
        last_was_enter = 1'b0;
      end
    end
  end

  // Source of the output register after edge m, from changes at edges before m. After leaving at b the slicer holds through edge b + DEPTH + 5,
  // also for the output at the edge of a new entry.
  function automatic bit expect_slicer(input int edge_index);
    if (last_was_enter && enter_edge < edge_index) begin
      return 1'b1;
    end
    return leave_edge <= edge_index && edge_index <= leave_edge + DEPTH + 5;
  endfunction

  // Tile clock edges. The enable at the first edge of a reset still comes from the state before it, which is not checked.
  always @(posedge core_clk) begin
    bit stopped;
    bit first_reset_edge;
    stopped = last_was_enter && enter_edge < edge_count + 1 && edge_count + 1 >= enter_edge + 2;
    first_reset_edge = !dut.core_reset_n && last_core_reset_edge != edge_count;
    #100;
    if (!first_reset_edge && (dut.tile_clk[0] === stopped || dut.tile_clk[11] === stopped)) begin
      fail($sformatf("tile clock at edge %0d: expected %s", edge_count, stopped ? "stopped" : "running"));
    end
  end

  // Output checker and counter model
  int count_model [12];
  int blocks_mlsd = 0;
  int blocks_slicer = 0;
  bit count_pending = 1'b0;

  always @(negedge core_clk) begin
    int block_edge;
    int slot;
    logic expected_valid;
    bit slicer;
    block_edge = edge_count - LATENCY;
    slot = block_edge % RING;
    if (block_edge > 2) begin
      expected_valid = ring_valid[slot] && block_edge > last_core_reset_edge;
      if (dec_valid !== expected_valid) begin
        fail($sformatf("dec_valid %0b after edge %0d, expected %0b", dec_valid, edge_count, expected_valid));
      end else if (expected_valid) begin
        slicer = expect_slicer(edge_count);
        for (int lane = 0; lane < 48; lane++) begin
          logic [1:0] expected;
          expected = ring_expected[slot][2*lane +: 2];
          if (ring_marked[slot] && lane % 4 == 1) begin
            expected = slicer ? 2'b11 : 2'b01;
          end
          if (dec_data[2*lane +: 2] !== expected) begin
            fail($sformatf("lane %0d after edge %0d: %02b, expected %02b from the %s", lane, edge_count, dec_data[2*lane +: 2], expected,
                           slicer ? "slicer" : "tiles"));
          end
        end
        if (slicer) begin
          blocks_slicer++;
        end else begin
          blocks_mlsd++;
        end
        count_pending = !slicer && ring_marked[slot];
      end
    end
  end

  // The counters take the flags one edge after the output register. The edge at which the core copies them comes from inside the design,
  // so that a snapshot can be checked in traffic.
  int hold_model [12];
  int snapshot_loads = 0;

  always @(posedge core_clk) begin
    bit load;
    load = dut.u_regbank.snap_load;
    if (load) begin
      snapshot_loads++;
    end
    for (int tile = 0; tile < 12; tile++) begin
      if (load) begin
        hold_model[tile] = count_model[tile];
      end
      if (!dut.core_reset_n) begin
        count_model[tile] = 0;
      end else if (load) begin
        count_model[tile] = count_pending ? 1 : 0;
      end else if (count_pending) begin
        count_model[tile] = (count_model[tile] < 65535) ? count_model[tile] + 1 : 65535;
      end
    end
    count_pending = 1'b0;
  end

  // The core is ready only on the programmed levels.
  int programmed_alpha = 0;
  int programmed_scale = 80;
  int programmed_margin = 4;
  logic ready_seen = 1'b0;

  always @(negedge core_clk) begin
    if (dut.u_regbank.core_ready && !ready_seen && edge_count > last_core_reset_edge) begin
      check_core_levels(programmed_alpha, programmed_scale, programmed_margin);
    end
    ready_seen = dut.u_regbank.core_ready;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain();
    traffic = 1'b0;
    core_cycles(LATENCY + 6);
  endtask

  task automatic snapshot_check(input bit twice);
    logic [31:0] status;
    int loads;
    loads = snapshot_loads;
    write_register(12'h01C, 32'd1);
    if (twice) begin
      write_register(12'h01C, 32'd1);
    end
    read_register(12'h00C, status);
    if (!twice && !status[1]) begin
      fail("SNAP_BUSY low just after a request");
    end
    wait_status(1, 1'b0);
    if (snapshot_loads != loads + 1) begin
      fail($sformatf("%0d copies of the counters for one snapshot", snapshot_loads - loads));
    end
    for (int tile = 0; tile < 12; tile++) begin
      check_register(12'h080 + 12'(4 * tile), 32'(hold_model[tile]));
    end
  endtask

  task automatic set_bypass(input bit value);
    write_register(12'h008, {31'd0, value});
    wait_status(3, value);
  endtask

  initial begin
    logic [31:0] read;
    logic error;
    bit saturate;
    saturate = $test$plusargs("saturate");

    // power-up: the core reset ends before pclk has ticked, presetn at its minimum of four pclk cycles
    $display("%0t ps: power-up: the core reset ends before pclk has ticked, presetn at its minimum of four pclk cycles", $time);
    for (int tile = 0; tile < 12; tile++) begin
      count_model[tile] = 0;
    end
    #1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    allow_long_wait = 1'b1;
    wait_status(2, 1'b1);
    wait_status(0, 1'b0);
    allow_long_wait = 1'b0;
    check_core_levels(0, 80, 4);

    // registers and their reset values
    $display("%0t ps: registers and their reset values", $time);
    check_register(12'h000, 32'h4D4C5344);
    check_register(12'h003, 32'h4D4C5344);
    check_register(12'h004, {8'd0, 8'd48, 8'd12, 4'd0, 4'(DEPTH)});
    check_register(12'h008, 32'd0);
    check_register(12'h00C, 32'h4);
    check_register(12'h010, 32'd0);
    check_register(12'h014, 32'h50);
    check_register(12'h018, 32'd4);
    check_register(12'h01C, 32'd0);
    check_register(12'h020, 32'd20);
    for (int index = 0; index < 16; index++) begin
      check_register(12'h040 + 12'(4 * index), 32'(signed'(expected_level(0, 80, index))));
    end
    for (int tile = 0; tile < 12; tile++) begin
      check_register(12'h080 + 12'(4 * tile), 32'd0);
    end
    check_error(1'b0, 12'h024);
    check_error(1'b0, 12'h03C);
    check_error(1'b0, 12'h0B0);
    check_error(1'b0, 12'hFFC);
    check_error(1'b1, 12'h000);
    check_error(1'b1, 12'h004);
    check_error(1'b1, 12'h00C);
    check_error(1'b1, 12'h020);
    check_error(1'b1, 12'h040);
    check_error(1'b1, 12'h0AC);
    check_error(1'b1, 12'h030);
    check_register(12'h000, 32'h4D4C5344);
    check_register(12'h040, 32'hFFFF_FFE2);
    write_register(12'h008, 32'hFFFF_FFFE);
    check_register(12'h008, 32'd0);
    write_register(12'h010, 32'hFFFF_FFFF);
    check_register(12'h010, 32'h1F);
    write_register(12'h018, 32'hFFFF_FFFF);
    check_register(12'h018, 32'h7F);
    write_register(12'h01C, 32'd0);
    check_register(12'h01C, 32'd0);
    wait_status(0, 1'b0);
    check_core_levels(31, 80, 127);

    // level transfers, extremes included
    $display("%0t ps: level transfers, extremes included", $time);
    program_levels(31, 255, 0);
    program_levels(0, 0, 127);
    program_levels(16, 80, 4);
    program_levels(31, 1, 9);
    program_levels(1, 255, 33);
    program_levels(7, 200, 64);
    for (int trial = 0; trial < 4; trial++) begin
      program_levels($urandom_range(31), $urandom_range(255), $urandom_range(127));
    end

    // writes while a transfer runs end on the last values
    $display("%0t ps: writes while a transfer runs end on the last values", $time);
    write_register(12'h010, 32'd5);
    write_register(12'h014, 32'd90);
    write_register(12'h010, 32'd0);
    write_register(12'h014, 32'd160);
    write_register(12'h018, 32'd4);
    wait_status(0, 1'b0);
    check_core_levels(0, 160, 4);
    programmed_scale = 160;

    // traffic at SCALE 160, snapshots in traffic and after it
    $display("%0t ps: traffic at SCALE 160, snapshots in traffic and after it", $time);
    sample_scale = 160;
    traffic = 1'b1;
    core_cycles(100);
    for (int trial = 0; trial < 6; trial++) begin
      snapshot_check(1'b0);
    end
    core_cycles(100);
    drain();
    snapshot_check(1'b0);

    // a second request while one is in flight is merged, so the counts are not cleared twice
    $display("%0t ps: a second request while one is in flight is merged, so the counts are not cleared twice", $time);
    traffic = 1'b1;
    core_cycles(100);
    drain();
    snapshot_check(1'b1);
    snapshot_check(1'b0);

    // bypass entry and exit in traffic, then the counts of blocks that the tiles decided
    $display("%0t ps: bypass entry and exit in traffic, then the counts of blocks that the tiles decided", $time);
    traffic = 1'b1;
    core_cycles(50);
    set_bypass(1'b1);
    core_cycles(100);
    set_bypass(1'b0);
    core_cycles(100);
    drain();
    snapshot_check(1'b0);

    // levels written in bypass reach the tiles when their clocks restart
    $display("%0t ps: levels written in bypass reach the tiles when their clocks restart", $time);
    traffic = 1'b1;
    set_bypass(1'b1);
    write_register(12'h014, 32'd150);
    wait_status(0, 1'b0);
    programmed_scale = 150;
    check_core_levels(0, 150, 4);
    if (dut.u_tile_0.level === expected_bus(0, 150)) begin
      fail("tile level register loaded while its clock was stopped");
    end
    set_bypass(1'b0);
    core_cycles(2);
    if (dut.u_tile_0.level !== expected_bus(0, 150) || dut.u_tile_11.level !== expected_bus(0, 150)) begin
      fail("tile level registers did not load after bypass");
    end
    drain();
    write_register(12'h014, 32'd160);
    wait_status(0, 1'b0);
    programmed_scale = 160;
    snapshot_check(1'b0);

    // With a fast pclk, BYPASS is set again while the tiles refill, and a short pulse is followed as synchronized
    $display("%0t ps: With a fast pclk, BYPASS is set again while the tiles refill, and a short pulse is followed as synchronized", $time);
    pclk_half = 600;
    traffic = 1'b1;
    core_cycles(20);
    set_bypass(1'b1);
    core_cycles(30);
    write_register(12'h008, 32'd0);
    write_register(12'h008, 32'd1);
    core_cycles(40);
    write_register(12'h008, 32'd0);
    core_cycles(40);
    write_register(12'h008, 32'd1);
    write_register(12'h008, 32'd0);
    core_cycles(60);
    drain();
    pclk_half = 5000;
    snapshot_check(1'b0);

    // core reset alone in traffic, at its minimum length: the core reloads the programmed levels
    $display("%0t ps: core reset alone in traffic, at its minimum length: the core reloads the programmed levels", $time);
    traffic = 1'b1;
    core_cycles(40);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status(2, 1'b1);
    wait_status(0, 1'b0);
    core_cycles(100);
    drain();
    snapshot_check(1'b0);

    // a snapshot during a core reset returns zeros
    $display("%0t ps: a snapshot during a core reset returns zeros", $time);
    traffic = 1'b1;
    core_cycles(60);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    write_register(12'h01C, 32'd1);
    wait_status(1, 1'b0);
    for (int tile = 0; tile < 12; tile++) begin
      check_register(12'h080 + 12'(4 * tile), 32'd0);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status(2, 1'b1);
    core_cycles(60);
    drain();
    snapshot_check(1'b0);

    // APB reset alone, in bypass, with an access begun during the reset
    $display("%0t ps: APB reset alone, in bypass, with an access begun during the reset", $time);
    traffic = 1'b1;
    set_bypass(1'b1);
    core_cycles(20);
    drain();
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    allow_long_wait = 1'b1;
    fork
      begin
        repeat (4) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
      begin
        @(posedge pclk);
        apb(1'b0, 12'h014, 32'd0, read, error);
        if (read !== 32'h50 || error) begin
          fail("access during the APB reset");
        end
      end
    join
    allow_long_wait = 1'b0;
    programmed_scale = 80;
    sample_scale = 80;
    wait_status(0, 1'b0);
    wait_status(3, 1'b0);
    check_core_levels(0, 80, 4);
    check_register(12'h008, 32'd0);
    for (int tile = 0; tile < 12; tile++) begin
      check_register(12'h080 + 12'(4 * tile), 32'd0);
    end
    traffic = 1'b1;
    core_cycles(100);
    drain();
    snapshot_check(1'b0);

    // both resets at their minimum lengths, together
    $display("%0t ps: both resets at their minimum lengths, together", $time);
    traffic = 1'b1;
    core_cycles(30);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
    join
    allow_long_wait = 1'b1;
    wait_status(2, 1'b1);
    wait_status(0, 1'b0);
    allow_long_wait = 1'b0;
    check_core_levels(0, 80, 4);
    core_cycles(100);
    drain();
    snapshot_check(1'b0);

    // counters saturate at 65535
    if (saturate) begin
      $display("%0t ps: counters saturate at 65535", $time);
      valid_percent = 100;
      marker_percent = 100;
      traffic = 1'b1;
      core_cycles(65600);
      drain();
      snapshot_check(1'b0);
    end

    $display("blocks checked: %0d from the tiles, %0d from the slicer", blocks_mlsd, blocks_slicer);
    if (blocks_mlsd < 500 || blocks_slicer < 100) begin
      fail("too few blocks checked");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
