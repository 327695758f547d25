// First-in first-out queue with a clock gate on each storage entry.
module fle_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] next_write_pointer;
  logic [POINTER_BITS-1:0] next_read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [DEPTH-1:0]        entry_clock;
  logic [WIDTH-1:0]        storage [DEPTH];

  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(DEPTH));

  // POINTERS
  assign next_write_pointer = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign next_read_pointer = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_write_pointer;
      end
      if (pop) begin
        read_pointer <= next_read_pointer;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    fle_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clock[i]) begin
      data <= push_data;
    end

    assign storage[i] = data;
  end

  assign head_data = storage[read_pointer];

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

  no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(push && full && !pop));
  no_underflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(pop && empty));

endmodule
