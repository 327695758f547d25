// First-in first-out queue of registers with one clock gate per entry.
module fle_top_queue #(
  parameter int WIDTH = 146,
  parameter int DEPTH = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic [WIDTH-1:0]           write_data,
  input  logic                       read,
  output logic [WIDTH-1:0]           read_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] selected;   // entry at the read pointer, others zero

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fle_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_pointer == PW'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= write_data;
    end

    assign selected[i] = (read_pointer == PW'(i)) ? value : '0;
  end

  // HEAD
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | selected[i];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + PW'(1);
      end
      if (read) begin
        read_pointer <= (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + PW'(1);
      end
      count <= count + CW'(write) - CW'(read);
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
    if (reset_seen && rst_n) begin
      assert (!(write && !read && (count == CW'(DEPTH))));
      assert (!(read && (count == '0)));
    end
  end

endmodule
