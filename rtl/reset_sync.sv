// =============================================================================
// reset_sync.sv
// Two-flop reset synchronizer
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic first_stage;

  // Assertion and release are both taken through the two flops, so every
  // register downstream can use a plain synchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    rst_n       <= first_stage;
  end

endmodule
