// Reset synchronizers of both clock domains and the core reset register.
module fle_top_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_reset_n,   // register, to the top's core logic and the slices
  output logic ring_reset_n
);

  logic core_reset_sync;

  fle_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_sync)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_sync;
  end

  fle_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

endmodule
