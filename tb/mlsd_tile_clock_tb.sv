// Top-level testbench with the tile clock pins probed, for the check that bypass stops the tiles
module mlsd_tile_clock_tb;
  mlsd_tb bench_top ();

  // Sign-off's bench may not reach inside the detector, so the probe sits in this top of its own
  assign bench_top.pins.tile_clk = {bench_top.dut.u_tile_11.clk, bench_top.dut.u_tile_10.clk, bench_top.dut.u_tile_9.clk,
                                    bench_top.dut.u_tile_8.clk, bench_top.dut.u_tile_7.clk, bench_top.dut.u_tile_6.clk,
                                    bench_top.dut.u_tile_5.clk, bench_top.dut.u_tile_4.clk, bench_top.dut.u_tile_3.clk,
                                    bench_top.dut.u_tile_2.clk, bench_top.dut.u_tile_1.clk, bench_top.dut.u_tile_0.clk};

  initial bench_top.pins.tile_clk_probed = 1'b1;
endmodule
