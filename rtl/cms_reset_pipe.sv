// Reset pin register and two-level reset tree
module cms_reset_pipe
  import cms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [NUM_RESETS-1:0] reset
);

  logic                  pin_q;
  logic                  level1_q;
  logic [NUM_RESETS-1:0] level2_q;

  always_ff @(posedge clk) begin
    pin_q <= rst_n;
    level1_q <= pin_q;
    level2_q <= {NUM_RESETS{level1_q}};
  end

  assign reset = ~level2_q;

endmodule
