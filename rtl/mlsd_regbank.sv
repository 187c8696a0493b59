// Register bank: the APB3 slave, the level and threshold computation, the transfers between pclk and core_clk, the low-margin counters
// and the bypass control. Every signal that crosses between the two clocks passes an mlsd_sync here.
// The 16 levels and both thresholds are computed in the pclk domain, held in transfer registers and loaded into the core by a four-phase
// request and acknowledge. A second four-phase handshake copies the counters into a core-side hold register, which APB then copies into COUNT.
// The core holds its ready flag low from its reset until it has loaded, and APB raises a transfer whenever it sees the flag low and is idle.
module mlsd_regbank #(
  parameter int DEPTH = 4
) (
  // core side
  input  logic             core_clk,
  input  logic             core_reset_n,
  output logic [127:0]     lvl_data,
  output logic [6:0]       margin_thresh,
  output logic [6:0]       slicer_threshold,
  output logic             core_ready,
  output logic             source_slicer,
  output logic             tile_clock_enable,
  input  logic [11:0]      low_margin,
  input  logic             dec_valid,
  input  logic             dec_from_slicer,

  // APB side
  input  logic             pclk,
  input  logic             apb_reset_n,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // byte address, bits 1 and 0 are ignored
  input  logic [11:0]      paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  // fields above bit 7 read 0 and ignore writes
  input  logic [31:0]      pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr
);

  localparam logic [31:0] ID = 32'h4D4C5344;
  localparam logic [31:0] CONFIG = {8'd0, 8'd48, 8'd12, 4'd0, 4'(DEPTH)};

  // Levels of SCALE 0x50 and ALPHA 0: -30, -10, 10 and 30 for every previous symbol
  localparam logic [127:0] RESET_LEVELS = {4{32'h1E0AF6E2}};
  localparam logic [6:0] RESET_SLICER = 7'd20;
  localparam logic [6:0] RESET_MARGIN = 7'd4;

  localparam logic [3:0] REFILL = 4'(DEPTH + 5);

  // APB decode
  logic access;
  logic [9:0] word;
  logic is_level;
  logic is_count;
  logic readable;
  logic writable;
  logic error;

  assign access = psel & penable;
  assign word = paddr[11:2];
  assign is_level = word[9:4] == 6'd1;
  assign is_count = (word[9:4] == 6'd2) & (word[3:0] < 4'd12);
  assign readable = (word <= 10'd8) | is_level | is_count;
  assign writable = (word == 10'd2) | (word == 10'd4) | (word == 10'd5) | (word == 10'd6) | (word == 10'd7);
  assign error = pwrite ? !writable : !readable;

  // One wait state: pready rises at the end of the first access cycle. Writes take effect at the completing edge.
  logic write_strobe;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pready <= 1'b0;
    end else begin
      pready <= access & !pready;
    end
  end

  assign write_strobe = access & pready & pwrite & !pslverr;

  // programmed registers
  logic bypass;
  logic [4:0] alpha;
  logic [7:0] scale;
  logic [6:0] margin;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      bypass <= 1'b0;
      alpha <= 5'd0;
      scale <= 8'h50;
      margin <= RESET_MARGIN;
    end else if (write_strobe) begin
      if (word == 10'd2) begin
        bypass <= pwdata[0];
      end
      if (word == 10'd4) begin
        alpha <= pwdata[4:0];
      end
      if (word == 10'd5) begin
        scale <= pwdata[7:0];
      end
      if (word == 10'd6) begin
        margin <= pwdata[6:0];
      end
    end
  end

  // Level computation. With u = 32 SCALE and v = ALPHA SCALE, level i = 4p + c comes from n = A[c] u + A[p] v.
  // Levels i and 15 - i have opposite n, so we round the magnitude once for both and saturate each to its own sign.
  logic signed [16:0] unit;
  logic signed [16:0] tap;
  logic [15:0][7:0] level;
  logic [6:0] slicer;

  assign unit = {4'd0, scale, 5'd0};
  assign tap = {4'd0, scale} * {12'd0, alpha};

  for (genvar previous = 0; previous < 4; previous++) begin : level_previous
    for (genvar current = 2; current < 4; current++) begin : level_current
      localparam logic signed [16:0] CURRENT_AMPLITUDE = 17'(2 * current - 3);
      localparam logic signed [16:0] PREVIOUS_AMPLITUDE = 17'(2 * previous - 3);

      logic signed [16:0] product;
      logic [15:0] magnitude;
      logic [8:0] rounded;
      logic [7:0] high;
      logic [7:0] low;
      // the bits below the rounding point are not read
      /* verilator lint_off UNUSEDSIGNAL */
      logic [16:0] biased;
      /* verilator lint_on UNUSEDSIGNAL */

      assign product = CURRENT_AMPLITUDE * unit + PREVIOUS_AMPLITUDE * tap;
      assign magnitude = product[16] ? 16'(-product) : product[15:0];
      assign biased = {1'b0, magnitude} + 17'd128;
      assign rounded = biased[16:8];

      // min(m, 127) and -min(m, 128)
      assign high = (rounded > 9'd127) ? 8'd127 : rounded[7:0];
      assign low = (rounded > 9'd128) ? 8'h80 : 8'(-rounded[7:0]);

      assign level[4*previous+current] = product[16] ? low : high;
      assign level[15-4*previous-current] = product[16] ? high : low;
    end
  end

  assign slicer = 7'(({1'b0, scale} + 9'd2) >> 2);

  // level transfer, APB side
  logic level_pending;
  logic level_request;
  logic level_start;
  logic level_write;
  logic level_acknowledge_synced;
  logic core_ready_synced;
  logic [127:0] transfer_levels;
  logic [6:0] transfer_slicer;
  logic [6:0] transfer_margin;

  assign level_write = write_strobe & ((word == 10'd4) | (word == 10'd5) | (word == 10'd6));
  assign level_start = !level_request & !level_acknowledge_synced & (level_pending | !core_ready_synced);

  // A write while a transfer runs leaves the pending flag set, so a second transfer follows with the values at its own start.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      level_pending <= 1'b1;
    end else if (level_write) begin
      level_pending <= 1'b1;
    end else if (level_start) begin
      level_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      level_request <= 1'b0;
    end else if (level_start) begin
      level_request <= 1'b1;
    end else if (level_acknowledge_synced) begin
      level_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (level_start) begin
      transfer_levels <= level;
      transfer_slicer <= slicer;
      transfer_margin <= margin;
    end
  end

  // The request goes to the core through the APB reset, which is asserted without a clock. At power-up pclk may not tick
  // before the core leaves its reset, and a request left high from power-up would load unset transfer registers.
  logic level_request_sent;

  assign level_request_sent = level_request & apb_reset_n;

  // level transfer, core side
  logic level_request_synced;
  logic level_acknowledge;
  logic level_load;

  mlsd_sync u_level_request_sync (
    .clk      (core_clk),
    .clear_n  (1'b1),
    .data_in  (level_request_sent),
    .data_out (level_request_synced)
  );

  assign level_load = level_request_synced & !level_acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      level_acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      level_acknowledge <= level_request_synced;
      if (level_load) begin
        core_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lvl_data <= RESET_LEVELS;
      slicer_threshold <= RESET_SLICER;
      margin_thresh <= RESET_MARGIN;
    end else if (level_load) begin
      lvl_data <= transfer_levels;
      slicer_threshold <= transfer_slicer;
      margin_thresh <= transfer_margin;
    end
  end

  mlsd_sync u_level_acknowledge_sync (
    .clk      (pclk),
    .clear_n  (1'b1),
    .data_in  (level_acknowledge),
    .data_out (level_acknowledge_synced)
  );

  mlsd_sync u_core_ready_sync (
    .clk      (pclk),
    .clear_n  (1'b1),
    .data_in  (core_ready),
    .data_out (core_ready_synced)
  );

  // snapshot, APB side
  logic snap_pending;
  logic snap_request;
  logic snap_start;
  logic snap_write;
  logic snap_acknowledge_synced;
  logic [11:0][15:0] count;
  logic [11:0][15:0] hold;

  assign snap_write = write_strobe & (word == 10'd7) & pwdata[0];
  assign snap_start = !snap_request & !snap_acknowledge_synced & snap_pending;

  // a request while one is in flight is merged into it
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      snap_pending <= 1'b0;
    end else if (snap_write & !snap_request) begin
      snap_pending <= 1'b1;
    end else if (snap_start) begin
      snap_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      snap_request <= 1'b0;
    end else if (snap_start) begin
      snap_request <= 1'b1;
    end else if (snap_acknowledge_synced) begin
      snap_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      count <= '0;
    end else if (snap_request & snap_acknowledge_synced) begin
      count <= hold;
    end
  end

  // Snapshot, core side. The acknowledge and the hold register have no reset, so a snapshot runs through a core reset
  // and one taken in reset copies the cleared counters.
  logic snap_request_synced;
  logic snap_acknowledge;
  logic snap_load;
  logic [11:0][15:0] counter;

  mlsd_sync u_snap_request_sync (
    .clk      (core_clk),
    .clear_n  (1'b1),
    .data_in  (snap_request),
    .data_out (snap_request_synced)
  );

  assign snap_load = snap_request_synced & !snap_acknowledge;

  always_ff @(posedge core_clk) begin
    snap_acknowledge <= snap_request_synced;
  end

  always_ff @(posedge core_clk) begin
    if (snap_load) begin
      hold <= counter;
    end
  end

  mlsd_sync u_snap_acknowledge_sync (
    .clk      (pclk),
    .clear_n  (1'b1),
    .data_in  (snap_acknowledge),
    .data_out (snap_acknowledge_synced)
  );

  // Low-margin counters. The flag of a block comes one edge after the output register took its decisions,
  // so dec_valid and dec_from_slicer, both loaded with the output register, qualify it.
  for (genvar tile = 0; tile < 12; tile++) begin : low_margin_counter
    logic increment;

    assign increment = dec_valid & !dec_from_slicer & low_margin[tile];

    // a count in the cycle of a snapshot is kept
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        counter[tile] <= 16'd0;
      end else if (snap_load) begin
        counter[tile] <= {15'd0, increment};
      end else if (increment & (counter[tile] != 16'hFFFF)) begin
        counter[tile] <= counter[tile] + 16'd1;
      end
    end
  end

  // Bypass control. "Edge b" is the edge at which bypass_synced changes.
  // Entering, the source turns to the slicer at b and the tile clock enables fall at b + 1.
  // Leaving, the enables rise at b and the refill count holds the slicer until edge b + DEPTH + 5.
  logic bypass_synced;
  logic bypass_held;
  logic [3:0] refill_count;

  mlsd_sync u_bypass_sync (
    .clk      (core_clk),
    .clear_n  (1'b1),
    .data_in  (bypass),
    .data_out (bypass_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bypass_held <= 1'b0;
      refill_count <= 4'd0;
    end else begin
      bypass_held <= bypass_synced;
      if (bypass_synced) begin
        refill_count <= REFILL;
      end else if (refill_count != 4'd0) begin
        refill_count <= refill_count - 4'd1;
      end
    end
  end

  assign source_slicer = bypass_synced | (refill_count != 4'd0);
  assign tile_clock_enable = !(bypass_synced & bypass_held);

  // status
  logic bypass_active_synced;
  logic level_busy;
  logic snap_busy;

  mlsd_sync u_bypass_active_sync (
    .clk      (pclk),
    .clear_n  (1'b1),
    .data_in  (dec_from_slicer),
    .data_out (bypass_active_synced)
  );

  assign level_busy = level_pending | level_request | !core_ready_synced;
  assign snap_busy = snap_pending | snap_request;

  // read data
  logic [31:0] read_data;
  logic [15:0] count_word;

  always_comb begin
    count_word = 16'd0;
    for (int tile = 0; tile < 12; tile++) begin
      if (word[3:0] == 4'(tile)) begin
        count_word = count[tile];
      end
    end
  end

  always_comb begin
    case (word)
      10'd0: read_data = ID;
      10'd1: read_data = CONFIG;
      10'd2: read_data = {31'd0, bypass};
      10'd3: read_data = {28'd0, bypass_active_synced, core_ready_synced, snap_busy, level_busy};
      10'd4: read_data = {27'd0, alpha};
      10'd5: read_data = {24'd0, scale};
      10'd6: read_data = {25'd0, margin};
      10'd8: read_data = {25'd0, slicer};
      default: begin
        if (is_level) begin
          read_data = {{24{level[word[3:0]][7]}}, level[word[3:0]]};
        end else if (is_count) begin
          read_data = {16'd0, count_word};
        end else begin
          read_data = 32'd0;
        end
      end
    endcase
  end

  // Read data and error are registered with pready and are zero outside the completing cycle.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else if (access & !pready) begin
      prdata <= (pwrite | error) ? 32'd0 : read_data;
      pslverr <= error;
    end else begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end
  end

endmodule
