// Branch metrics of one sample against the 16 expected levels, registered
module mlsd_bmu (
  input  logic             clk,
  input  logic [6:0]       sample,
  input  logic [15:0][7:0] level,
  output logic [15:0][5:0] branch_metric
);

  logic [15:0][5:0] distance;

  for (genvar branch = 0; branch < 16; branch++) begin : metric
    logic [8:0] difference;
    logic [8:0] magnitude;

    assign difference = {{2{sample[6]}}, sample} - {level[branch][7], level[branch]};
    assign magnitude = (difference ^ {9{difference[8]}}) + {8'd0, difference[8]};

    // saturate at 63
    assign distance[branch] = (magnitude[8:6] != 3'b000) ? 6'd63 : magnitude[5:0];
  end

  always_ff @(posedge clk) begin
    branch_metric <= distance;
  end

endmodule
