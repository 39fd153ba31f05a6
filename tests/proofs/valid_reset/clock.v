// Clock of the proofs, one edge in every second step of the solver.
module proof_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
