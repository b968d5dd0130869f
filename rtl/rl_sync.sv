// Flop synchronizer, one chain per bit. With RESET 0 the chain ignores rst_n and samples on
// every edge, so that a copy of the other domain's state stays true through this domain's reset.
module rl_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter bit RESET = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      stage <= {STAGES{RESET_VALUE}};
    end else begin
      stage <= {stage[STAGES-2:0], async_in};
    end
  end

  assign sync_out = stage[STAGES-1];

endmodule
