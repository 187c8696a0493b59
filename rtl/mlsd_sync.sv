// Two-flop synchronizer of one bit into the clk domain.
// ASYNC_CLEAR = 1 gives the reset form, with data_in tied high: clear_n clears both flops at once and the output rises two edges after clear_n does.
// Those flops need an asynchronous clear, which no ASAP7 scan flop has, so they stay off the scan chains. The data form has no reset and is scanned.
module mlsd_sync #(
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // read by the reset form only
  input  logic clear_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  if (ASYNC_CLEAR) begin : reset_form
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= data_in;
        second_stage <= first_stage;
      end
    end
  end else begin : data_form
    always_ff @(posedge clk) begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
