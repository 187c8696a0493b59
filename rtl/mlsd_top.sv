// Arve-MLSD top: distributor, twelve tiles behind their own clock gates, output assembler and register bank.
// Both resets are released through a two-flop synchronizer in their own domain. In test mode (scan_mode high) the pin resets
// drive the registers directly, so that a tester controls them; scan_mode is held low in functional use.
module mlsd_top #(
  parameter int DEPTH = mlsd_config_pkg::DEPTH
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [335:0] smp_data,
  input  logic         smp_valid,
  output logic [95:0]  dec_data,
  output logic         dec_valid,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains 72 to 78 are stitched in the layout
  input  logic [78:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [78:0]  scan_out
);

  localparam int WINDOW_BITS = 7 * (4 + 2 * DEPTH);

  // resets
  logic core_reset_synced_n;
  logic apb_reset_synced_n;
  logic core_reset_n;
  logic apb_reset_n;

  mlsd_sync #(
    .ASYNC_CLEAR (1'b1)
  ) u_core_reset_sync (
    .clk      (core_clk),
    .clear_n  (core_rst_n),
    .data_in  (1'b1),
    .data_out (core_reset_synced_n)
  );

  mlsd_sync #(
    .ASYNC_CLEAR (1'b1)
  ) u_apb_reset_sync (
    .clk      (pclk),
    .clear_n  (presetn),
    .data_in  (1'b1),
    .data_out (apb_reset_synced_n)
  );

  mlsd_reset_mux u_core_reset_mux (
    .test_mode      (scan_mode),
    .pin_reset_n    (core_rst_n),
    .synced_reset_n (core_reset_synced_n),
    .reset_n        (core_reset_n)
  );

  mlsd_reset_mux u_apb_reset_mux (
    .test_mode      (scan_mode),
    .pin_reset_n    (presetn),
    .synced_reset_n (apb_reset_synced_n),
    .reset_n        (apb_reset_n)
  );

  // sample distributor
  logic [12*WINDOW_BITS-1:0] win_data;
  logic [335:0] history_data;
  logic block_valid;
  logic core_ready;

  mlsd_distributor #(
    .DEPTH (DEPTH)
  ) u_distributor (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .core_ready   (core_ready),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .win_data     (win_data),
    .history_data (history_data),
    .block_valid  (block_valid)
  );

  // register bank
  logic [127:0] lvl_data;
  logic [6:0] margin_thresh;
  logic [6:0] slicer_threshold;
  logic source_slicer;
  logic tile_clock_enable;
  logic [11:0] low_margin;
  logic dec_from_slicer;

  mlsd_regbank #(
    .DEPTH (DEPTH)
  ) u_regbank (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .lvl_data          (lvl_data),
    .margin_thresh     (margin_thresh),
    .slicer_threshold  (slicer_threshold),
    .core_ready        (core_ready),
    .source_slicer     (source_slicer),
    .tile_clock_enable (tile_clock_enable),
    .low_margin        (low_margin),
    .dec_valid         (dec_valid),
    .dec_from_slicer   (dec_from_slicer),
    .pclk              (pclk),
    .apb_reset_n       (apb_reset_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr)
  );

  // tiles and their clock gates
  logic [11:0] tile_clk;
  logic [95:0] tile_decisions;

  mlsd_clock_gate u_clock_gate_0 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[0])
  );

  // The tiles are hardened blocks, so they take DEPTH from mlsd_config_pkg and never by override.
  mlsd_tile u_tile_0 (
    .clk           (tile_clk[0]),
    .win_data      (win_data[0*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[7:0]),
    .low_margin    (low_margin[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:0]),
    .scan_out      (scan_out[5:0])
  );

  mlsd_clock_gate u_clock_gate_1 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[1])
  );

  mlsd_tile u_tile_1 (
    .clk           (tile_clk[1]),
    .win_data      (win_data[1*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[15:8]),
    .low_margin    (low_margin[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:6]),
    .scan_out      (scan_out[11:6])
  );

  mlsd_clock_gate u_clock_gate_2 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[2])
  );

  mlsd_tile u_tile_2 (
    .clk           (tile_clk[2]),
    .win_data      (win_data[2*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[23:16]),
    .low_margin    (low_margin[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:12]),
    .scan_out      (scan_out[17:12])
  );

  mlsd_clock_gate u_clock_gate_3 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[3])
  );

  mlsd_tile u_tile_3 (
    .clk           (tile_clk[3]),
    .win_data      (win_data[3*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[31:24]),
    .low_margin    (low_margin[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:18]),
    .scan_out      (scan_out[23:18])
  );

  mlsd_clock_gate u_clock_gate_4 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[4])
  );

  mlsd_tile u_tile_4 (
    .clk           (tile_clk[4]),
    .win_data      (win_data[4*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[39:32]),
    .low_margin    (low_margin[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[29:24]),
    .scan_out      (scan_out[29:24])
  );

  mlsd_clock_gate u_clock_gate_5 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[5])
  );

  mlsd_tile u_tile_5 (
    .clk           (tile_clk[5]),
    .win_data      (win_data[5*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[47:40]),
    .low_margin    (low_margin[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:30]),
    .scan_out      (scan_out[35:30])
  );

  mlsd_clock_gate u_clock_gate_6 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[6])
  );

  mlsd_tile u_tile_6 (
    .clk           (tile_clk[6]),
    .win_data      (win_data[6*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[55:48]),
    .low_margin    (low_margin[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[41:36]),
    .scan_out      (scan_out[41:36])
  );

  mlsd_clock_gate u_clock_gate_7 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[7])
  );

  mlsd_tile u_tile_7 (
    .clk           (tile_clk[7]),
    .win_data      (win_data[7*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[63:56]),
    .low_margin    (low_margin[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:42]),
    .scan_out      (scan_out[47:42])
  );

  mlsd_clock_gate u_clock_gate_8 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[8])
  );

  mlsd_tile u_tile_8 (
    .clk           (tile_clk[8]),
    .win_data      (win_data[8*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[71:64]),
    .low_margin    (low_margin[8]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[53:48]),
    .scan_out      (scan_out[53:48])
  );

  mlsd_clock_gate u_clock_gate_9 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[9])
  );

  mlsd_tile u_tile_9 (
    .clk           (tile_clk[9]),
    .win_data      (win_data[9*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[79:72]),
    .low_margin    (low_margin[9]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[59:54]),
    .scan_out      (scan_out[59:54])
  );

  mlsd_clock_gate u_clock_gate_10 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[10])
  );

  mlsd_tile u_tile_10 (
    .clk           (tile_clk[10]),
    .win_data      (win_data[10*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[87:80]),
    .low_margin    (low_margin[10]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[65:60]),
    .scan_out      (scan_out[65:60])
  );

  mlsd_clock_gate u_clock_gate_11 (
    .clk         (core_clk),
    .enable      (tile_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[11])
  );

  mlsd_tile u_tile_11 (
    .clk           (tile_clk[11]),
    .win_data      (win_data[11*WINDOW_BITS +: WINDOW_BITS]),
    .lvl_data      (lvl_data),
    .margin_thresh (margin_thresh),
    .dec_sym       (tile_decisions[95:88]),
    .low_margin    (low_margin[11]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[71:66]),
    .scan_out      (scan_out[71:66])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[78:72] = '0;

  // output assembler
  mlsd_assembler #(
    .DEPTH (DEPTH)
  ) u_assembler (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .history_data     (history_data),
    .slicer_threshold (slicer_threshold),
    .tile_decisions   (tile_decisions),
    .block_valid      (block_valid),
    .source_slicer    (source_slicer),
    .dec_data         (dec_data),
    .dec_valid        (dec_valid),
    .dec_from_slicer  (dec_from_slicer)
  );

endmodule
