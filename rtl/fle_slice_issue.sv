// Slice input FIFOs, request credits and the arbiter that feeds the probe pipeline.
module fle_slice_issue #(
  parameter int MSHR_ENTRIES = 16,
  parameter int INPUT_DEPTH = 8,
  parameter int RESULT_DEPTH = 4,
  parameter int PARK_ROWS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // REQUEST CHANNEL
  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic         req_dir,
  input  logic [111:0] req_key,
  input  logic [15:0]  req_tag,
  input  logic [7:0]   req_bucket0,
  input  logic [7:0]   req_bucket1,
  output logic [1:0]   req_credit,        // one place freed, per direction
  output logic         lookup_taken,
  output logic         fifo_empty,

  // INSTALL UNIT OPERATION
  input  logic         install_valid,
  input  logic [2:0]   install_kind,
  input  logic         install_read,
  input  logic [3:0]   install_key_write,
  input  logic [3:0]   install_handle_write,
  input  logic [111:0] install_key,
  input  logic [7:0]   install_address0,
  input  logic [7:0]   install_address1,

  // MAINTENANCE COMMANDS
  input  logic         install_idle,
  output logic         command_take,
  output logic         command_flush,
  output logic [111:0] command_key,
  output logic [7:0]   command_bucket0,
  output logic [7:0]   command_bucket1,

  // REPLAY CANDIDATE
  input  logic         replay_valid,
  input  logic         replay_alloc,
  input  logic [3:0]   replay_entry,
  input  logic         replay_dir,
  input  logic [15:0]  replay_tag,
  input  logic         park_busy,         // a new lookup at the miss stage may write the park store
  output logic         replay_go,
  output logic         replay_no_room,

  // OUTCOMES AT THE MISS STAGE
  input  logic         s2_lookup,
  input  logic         s2_dir,
  input  logic         s2_allocate,
  input  logic         s2_park,
  input  logic         s2_result,
  input  logic         retire,
  input  logic [1:0]   result_sent,

  // PROBE PIPELINE ENTRY
  output logic         issue_valid,
  output logic [2:0]   issue_kind,
  output logic         issue_read,
  output logic [3:0]   issue_key_write,
  output logic [3:0]   issue_handle_write,
  output logic [111:0] issue_key,
  output logic         issue_dir,
  output logic [15:0]  issue_tag,
  output logic [7:0]   issue_bucket0,
  output logic [7:0]   issue_bucket1,
  output logic [3:0]   issue_entry,
  output logic         issue_alloc
);

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_REPLAY = 3'd1;
  localparam int LOOKUP_BITS = 112 + 16 + 8 + 8;
  localparam int MSHR_COUNT_BITS = $clog2(MSHR_ENTRIES + 1);
  localparam int PARK_COUNT_BITS = $clog2(PARK_ROWS + 1);
  localparam int RESULT_COUNT_BITS = $clog2(RESULT_DEPTH + 1);

  logic [1:0]                   head_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                   fifo_full;         // credits keep the FIFOs from overflowing
  logic                         op_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         op_empty;          // equals head_empty[0]
  logic [1:0]                   head_op;           // direction 0 only
  logic [111:0]                 head_key [2];
  logic [15:0]                  head_tag [2];
  logic [7:0]                   head_bucket0 [2];
  logic [7:0]                   head_bucket1 [2];
  logic [1:0]                   head_lookup;
  logic [1:0]                   head_ready;        // a lookup at the head with a result place
  logic                         lookup_go;
  logic                         lookup_dir;
  logic                         last_dir;          // direction of the last new lookup
  logic [1:0]                   pop;
  logic                         shared_room;
  logic                         replay_room;
  logic                         list_pop;
  logic [MSHR_COUNT_BITS-1:0]   mshr_committed;     // valid entries plus new lookups in the pipeline
  logic [PARK_COUNT_BITS-1:0]   park_committed;     // used rows plus new lookups in the pipeline
  logic [MSHR_COUNT_BITS-1:0]   mshr_up;
  logic [MSHR_COUNT_BITS-1:0]   mshr_down;
  logic [MSHR_COUNT_BITS-1:0]   mshr_down_two;
  logic [MSHR_COUNT_BITS-1:0]   mshr_next;
  logic [PARK_COUNT_BITS-1:0]   park_up;
  logic [PARK_COUNT_BITS-1:0]   park_down;
  logic [PARK_COUNT_BITS-1:0]   park_down_two;
  logic [PARK_COUNT_BITS-1:0]   park_next;
  logic [RESULT_COUNT_BITS-1:0] result_committed [2];
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_history = 2'b11;   // rst_n at the last two edges
  logic       reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // INPUT FIFOS
  fle_fifo #(
    .WIDTH (LOOKUP_BITS),
    .DEPTH (INPUT_DEPTH)
  ) u_fifo0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (req_valid && !req_dir),
    .push_data   ({req_key, req_tag, req_bucket0, req_bucket1}),
    .pop         (pop[0]),
    .head_data   ({head_key[0], head_tag[0], head_bucket0[0], head_bucket1[0]}),
    .empty       (head_empty[0]),
    .full        (fifo_full[0])
  );

  // Commands come only on direction 0. Their operation codes move in step with direction 0's
  // FIFO but in a queue of their own, so that the direction choice, which selects the key and
  // bucket buses, reads the code through a lightly loaded pointer decode.
  fle_fifo #(
    .WIDTH (2),
    .DEPTH (INPUT_DEPTH)
  ) u_op_fifo0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (req_valid && !req_dir),
    .push_data   (req_op),
    .pop         (pop[0]),
    .head_data   (head_op),
    .empty       (op_empty),
    .full        (op_full)
  );

  fle_fifo #(
    .WIDTH (LOOKUP_BITS),
    .DEPTH (INPUT_DEPTH)
  ) u_fifo1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (req_valid && req_dir),
    .push_data   ({req_key, req_tag, req_bucket0, req_bucket1}),
    .pop         (pop[1]),
    .head_data   ({head_key[1], head_tag[1], head_bucket0[1], head_bucket1[1]}),
    .empty       (head_empty[1]),
    .full        (fifo_full[1])
  );

  assign head_lookup[0] = !op_empty && (head_op == 2'd0);
  assign head_lookup[1] = !head_empty[1];
  assign fifo_empty = &head_empty;
  assign lookup_taken = req_valid && (req_op == 2'd0);

  // The top starts with INPUT_DEPTH (8) credits per direction and gets one back for every
  // request taken from that direction's FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 2'b00;
    end else begin
      req_credit <= pop;
    end
  end

  // MAINTENANCE COMMANDS
  assign command_take = !op_empty && (head_op != 2'd0) && install_idle;
  assign command_flush = head_op[1];
  assign command_key = head_key[0];
  assign command_bucket0 = head_bucket0[0];
  assign command_bucket1 = head_bucket1[0];

  // ADMISSION
  assign shared_room = (mshr_committed < MSHR_COUNT_BITS'(MSHR_ENTRIES))
                    && (park_committed < PARK_COUNT_BITS'(PARK_ROWS));
  assign head_ready[0] = head_lookup[0] && (result_committed[0] < RESULT_COUNT_BITS'(RESULT_DEPTH));
  assign head_ready[1] = head_lookup[1] && (result_committed[1] < RESULT_COUNT_BITS'(RESULT_DEPTH));
  assign replay_room = result_committed[replay_dir] < RESULT_COUNT_BITS'(RESULT_DEPTH);
  assign replay_no_room = replay_valid && !replay_room;

  // PRIORITY: INSTALL UNIT, REPLAY, NEW LOOKUP
  // A parked replay reads the park store, so it waits while a new lookup at the miss stage may park
  // there. New lookups wait with it, so the replay goes within two cycles.
  assign replay_go = !install_valid && replay_valid && replay_room && (replay_alloc || !park_busy);
  assign lookup_go = !install_valid && !(replay_valid && replay_room) && shared_room && (head_ready != 2'b00);
  assign list_pop = replay_go && !replay_alloc;

  // DIRECTION TURNS
  // The shared room is left out of the choice, because the choice selects the key and bucket
  // buses and the shared room only decides whether a lookup goes at all.
  assign lookup_dir = head_ready[1] && (!head_ready[0] || !last_dir);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_dir <= 1'b0;
    end else if (lookup_go) begin
      last_dir <= lookup_dir;
    end
  end

  assign pop[0] = (lookup_go && !lookup_dir) || command_take;
  assign pop[1] = lookup_go && lookup_dir;

  // PIPELINE ENTRY
  assign issue_valid = install_valid || replay_go || lookup_go;
  assign issue_kind = install_valid ? install_kind : (replay_go ? KIND_REPLAY : KIND_LOOKUP);
  assign issue_read = install_valid ? install_read : lookup_go;
  assign issue_key_write = install_valid ? install_key_write : 4'b0000;
  assign issue_handle_write = install_valid ? install_handle_write : 4'b0000;
  assign issue_key = install_valid ? install_key : head_key[lookup_dir];
  assign issue_bucket0 = install_valid ? install_address0 : head_bucket0[lookup_dir];
  assign issue_bucket1 = install_valid ? install_address1 : head_bucket1[lookup_dir];
  assign issue_dir = replay_go ? replay_dir : lookup_dir;
  assign issue_tag = replay_go ? replay_tag : head_tag[lookup_dir];
  assign issue_entry = replay_entry;
  assign issue_alloc = replay_alloc;

  // COMMITTED PLACES
  // Each count moves by at most one up and two down in a cycle. The neighbouring values are
  // formed from the register alone and the cycle's events only select one, so that the late
  // issue decisions meet no adder.
  assign mshr_up = mshr_committed + 1'b1;
  assign mshr_down = mshr_committed - 1'b1;
  assign mshr_down_two = mshr_committed - MSHR_COUNT_BITS'(2);
  assign park_up = park_committed + 1'b1;
  assign park_down = park_committed - 1'b1;
  assign park_down_two = park_committed - PARK_COUNT_BITS'(2);

  always_comb begin
    case ({lookup_go, s2_lookup && !s2_allocate, retire})
      3'b100: mshr_next = mshr_up;
      3'b010, 3'b001, 3'b111: mshr_next = mshr_down;
      3'b011: mshr_next = mshr_down_two;
      default: mshr_next = mshr_committed;
    endcase
    case ({lookup_go, s2_lookup && !s2_park, list_pop})
      3'b100: park_next = park_up;
      3'b010, 3'b001, 3'b111: park_next = park_down;
      3'b011: park_next = park_down_two;
      default: park_next = park_committed;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mshr_committed <= '0;
      park_committed <= '0;
    end else begin
      mshr_committed <= mshr_next;
      park_committed <= park_next;
    end
  end

  for (genvar d = 0; d < 2; d++) begin : gen_result_count
    logic                         taken;
    logic                         released;
    logic [RESULT_COUNT_BITS-1:0] count_up;
    logic [RESULT_COUNT_BITS-1:0] count_down;
    logic [RESULT_COUNT_BITS-1:0] count_down_two;
    logic [RESULT_COUNT_BITS-1:0] count_next;

    assign taken = (lookup_go && (lookup_dir == 1'(d))) || (replay_go && (replay_dir == 1'(d)));
    assign released = s2_lookup && !s2_result && (s2_dir == 1'(d));
    assign count_up = result_committed[d] + 1'b1;
    assign count_down = result_committed[d] - 1'b1;
    assign count_down_two = result_committed[d] - RESULT_COUNT_BITS'(2);

    always_comb begin
      case ({taken, released, result_sent[d]})
        3'b100: count_next = count_up;
        3'b010, 3'b001, 3'b111: count_next = count_down;
        3'b011: count_next = count_down_two;
        default: count_next = result_committed[d];
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_committed[d] <= '0;
      end else begin
        result_committed[d] <= count_next;
      end
    end

    result_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) result_committed[d] <= RESULT_COUNT_BITS'(RESULT_DEPTH));
  end

  // CHECKS
  // The checks start after three low edges of the reset, because the flops and the reset stages
  // may start at random values in simulation.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst_n};
    if (!rst_n && (reset_history == 2'b00)) begin
      reset_seen <= 1'b1;
    end
  end

  mshr_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) mshr_committed <= MSHR_COUNT_BITS'(MSHR_ENTRIES));
  park_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) park_committed <= PARK_COUNT_BITS'(PARK_ROWS));
  one_operation: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0({install_valid, replay_go, lookup_go}));
  op_fifo_in_step: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) op_empty == head_empty[0]);
  command_direction: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(req_valid && req_dir && (req_op != 2'd0)));

endmodule
