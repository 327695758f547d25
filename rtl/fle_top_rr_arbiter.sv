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
  initial begin
    assert ((N & (N - 1)) == 0);
  end

  always_comb begin
    assert (((grant & (grant - N'(1))) == '0) || !rst_n);
  end

endmodule
