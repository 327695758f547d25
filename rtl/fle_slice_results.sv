// Result queue of one direction, sent to the top against its queue credits.
module fle_slice_results #(
  parameter int DEPTH = 4,
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // FROM THE MISS STAGE
  input  logic        push,
  input  logic [15:0] push_tag,
  input  logic [23:0] push_handle,
  input  logic [7:0]  push_status,

  // TO THE TOP
  output logic        res_valid,
  output logic [15:0] res_tag,
  output logic [23:0] res_handle,
  output logic [7:0]  res_status,
  input  logic        res_credit,

  output logic        sent,
  output logic        empty
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0] credit;
  logic [47:0]            head_data;
  logic                   queue_empty;
  logic                   queue_full;
  logic                   bypass;
  logic                   queue_push;
  logic                   queue_pop;

  // SEND
  // A result that finds the queue empty goes straight to the output register, so a hit leaves at edge 7.
  assign sent = (credit != '0) && (!queue_empty || push);
  assign bypass = sent && queue_empty;
  assign queue_push = push && !bypass;
  assign queue_pop = sent && !queue_empty;

  fle_fifo #(
    .WIDTH (48),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (queue_push),
    .push_data   ({push_tag, push_handle, push_status}),
    .pop         (queue_pop),
    .head_data   (head_data),
    .empty       (queue_empty),
    .full        (queue_full)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      credit <= CREDIT_BITS'(CREDITS);
    end else begin
      res_valid <= sent;
      credit <= credit - CREDIT_BITS'(sent) + CREDIT_BITS'(res_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      if (queue_empty) begin
        {res_tag, res_handle, res_status} <= {push_tag, push_handle, push_status};
      end else begin
        {res_tag, res_handle, res_status} <= head_data;
      end
    end
  end

  assign empty = queue_empty;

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

  no_result_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(queue_push && queue_full && !queue_pop));
  credit_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) credit <= CREDIT_BITS'(CREDITS));

endmodule
