// Lookup port of one direction: input register, ready register and hash stage.
module fle_top_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // LOOKUP PORT
  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [111:0] lk_key,
  input  logic [15:0]  lk_tag,

  // CONFIGURATION
  input  logic         enable,            // configured and enabled
  input  logic [128:0] secret,

  // MAINTENANCE COMMANDS
  input  logic         maint_request,     // a command waits for the input register
  input  logic [1:0]   maint_op,
  input  logic [111:0] maint_key,         // held by the ring handshake
  output logic         maint_taken,       // the command enters the input register

  // QUEUE ROOM
  input  logic         room,              // every queue of the direction can take three more

  // HASH STAGE
  output logic         hash_valid,
  output logic [1:0]   hash_op,
  output logic [111:0] hash_key,
  output logic [15:0]  hash_tag,
  output logic [7:0]   hash_bucket0,
  output logic [7:0]   hash_bucket1,
  output logic [3:0]   hash_target,       // request queues that take the entry
  output logic         busy
);

  logic         input_valid;
  logic [1:0]   input_op;
  logic [111:0] input_key;
  logic [15:0]  input_tag;
  logic         inject;

  localparam logic [1:0] OP_FLUSH = 2'd2;

  logic [1:0]   slice;
  logic [7:0]   bucket0;
  logic [7:0]   bucket1;

  // READY AND INJECTION
  // A maintenance command takes the place of a lookup in a cycle in which
  // lk_ready is low, so the room check is the same for both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_ready <= 1'b0;
      inject   <= 1'b0;
    end else begin
      lk_ready <= enable && room && !maint_request;
      inject   <= maint_request && !inject && room;
    end
  end

  assign maint_taken = inject;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= (lk_valid && lk_ready) || inject;
    end
  end

  always_ff @(posedge clk) begin
    input_op  <= inject ? maint_op : 2'd0;
    input_key <= inject ? maint_key : lk_key;
    input_tag <= inject ? 16'd0 : lk_tag;
  end

  // HASH
  fle_top_hash u_hash (
    .key     (input_key),
    .secret  (secret),
    .slice   (slice),
    .bucket0 (bucket0),
    .bucket1 (bucket1)
  );

  // HASH REGISTER
  // The target queues are decoded here, ahead of the crossbar's arbiters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid  <= 1'b0;
      hash_target <= 4'd0;
    end else begin
      hash_valid  <= input_valid;
      hash_target <= !input_valid ? 4'd0
                   : (input_op == OP_FLUSH) ? 4'b1111
                   : (4'b0001 << slice);
    end
  end

  always_ff @(posedge clk) begin
    hash_op      <= input_op;
    hash_key     <= input_key;
    hash_tag     <= input_tag;
    hash_bucket0 <= bucket0;
    hash_bucket1 <= bucket1;
  end

  assign busy = input_valid || hash_valid;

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
      assert (!(inject && lk_ready));
    end
  end

endmodule
