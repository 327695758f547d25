// Top in shift mode for the scan check; the functional inputs are left open.
module scan_dut (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  fle_top u_top (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
