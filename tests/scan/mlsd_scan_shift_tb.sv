// Scan shift of the routed top with its tiles: one pattern into every chain at 5 ns, every chain output recorded
`timescale 1ns/1ps

module mlsd_scan_shift_tb;

  localparam int CHAINS = 79;
  localparam int SHIFTS = 600;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [SHIFTS];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] dec_data;
  logic dec_valid;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  /* verilator lint_on UNUSEDSIGNAL */

  // Shift holds scan_en and scan_mode high and both resets released. The functional inputs stand at 0.
  mlsd_top dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .smp_data   ('0),
    .smp_valid  (1'b0),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .pclk       (pclk),
    .presetn    (1'b1),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      ('0),
    .pwdata     ('0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks at 5 ns, in phase
  always #2.5 begin
    core_clk = ~core_clk;
    pclk = ~pclk;
  end

  // Each shift puts the next pattern on the chain inputs, then records the chain outputs 1 ns after the edge.
  initial begin
    string pattern_file;
    string output_file;
    int channel;

    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("outputs=%s", output_file)) begin
      $fatal(1, "give +patterns=FILE and +outputs=FILE");
    end
    $readmemb(pattern_file, patterns);
    channel = $fopen(output_file, "w");
    if (channel == 0) begin
      $fatal(1, "cannot write %s", output_file);
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      if ($isunknown(patterns[shift])) begin
        $fatal(1, "pattern %0d is not in %s", shift, pattern_file);
      end
      scan_in = patterns[shift];
      @(posedge core_clk);
      #1;
      $fdisplay(channel, "%b", scan_out);
    end

    $fclose(channel);
    $display("SHIFT DONE: %0d shifts", SHIFTS);
    $finish;
  end

endmodule
