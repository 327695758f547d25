// Round-robin arbiter whose priority moves past the last granted requester.
module fle_top_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,     // the grant was used this cycle
  output logic [N-1:0] grant
);

  localparam int IW = (N > 1) ? $clog2(N) : 1;

  logic [IW-1:0] first;             // requester with the highest priority
  logic [IW-1:0] granted;
  logic [IW-1:0] index;

  // GRANT
  always_comb begin
    grant   = '0;
    granted = first;
    for (int k = N - 1; k >= 0; k--) begin
      index = first + IW'(k);
      if (request[index]) begin
        grant   = '0;
        grant[index] = 1'b1;
        granted = index;
      end
    end
  end

  // PRIORITY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (advance && (request != '0)) begin
      first <= granted + IW'(1);
    end
  end

  // CHECKS
  // The grant check starts after three low edges of the reset, because the flops and the reset stages
  // may start at random values in simulation.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_history = 2'b11;   // rst_n at the last two edges
  logic       reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst_n};
    if (!rst_n && (reset_history == 2'b00)) begin
      reset_seen <= 1'b1;
    end
  end

  initial begin
    assert ((N & (N - 1)) == 0);
  end

  always_comb begin
    assert (((grant & (grant - N'(1))) == '0) || !reset_seen || !rst_n);
  end

endmodule
