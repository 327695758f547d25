// Round-robin arbiter with a one-hot grant and its index.
module fle_rr_arbiter #(
  parameter int WIDTH = 4,
  parameter int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,          // the grant was taken, move past it
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] grant_index
);

  logic [WIDTH-1:0] priority_mask;                // requests at or above the pointer
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // FIRST REQUEST AT OR ABOVE THE POINTER, ELSE THE FIRST OF ALL
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        grant_index = INDEX_BITS'(i);
      end
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && (grant != '0)) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // CHECKS
  // The checks start after three low edges of the reset, because the flops and the reset stages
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

  one_hot_grant: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(grant));

endmodule
