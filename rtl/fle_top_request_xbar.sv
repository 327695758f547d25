// Request crossbar: a queue per direction and slice, a 2:1 arbiter and launch per slice.
module fle_top_request_xbar #(
  parameter int QUEUE_DEPTH   = 5,
  parameter int SLICE_CREDITS = 8               // per slice and direction
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // HASH STAGES OF BOTH DIRECTIONS
  input  logic [1:0][1:0]      hash_op,
  input  logic [1:0][111:0]    hash_key,
  input  logic [1:0][15:0]     hash_tag,
  input  logic [1:0][7:0]      hash_bucket0,
  input  logic [1:0][7:0]      hash_bucket1,
  input  logic [1:0][3:0]      hash_target,
  output logic [1:0]           room,            // per direction, for lk*_ready

  // REQUEST CHANNELS
  output logic [3:0]           req_valid,
  output logic [3:0][1:0]      req_op,
  output logic [3:0]           req_dir,
  output logic [3:0][111:0]    req_key,
  output logic [3:0][15:0]     req_tag,
  output logic [3:0][7:0]      req_bucket0,
  output logic [3:0][7:0]      req_bucket1,
  input  logic [3:0][1:0]      req_credit,      // by slice then direction

  output logic                 busy
);

  localparam int WIDTH = 146;
  localparam int CW    = $clog2(QUEUE_DEPTH + 1);
  localparam int KW    = $clog2(SLICE_CREDITS + 1);

  logic [1:0][WIDTH-1:0]     hash_entry;
  logic [1:0][3:0]           target;
  logic [1:0][3:0][CW-1:0]   count;
  logic [1:0][3:0]           room_slice;
  logic [3:0]                slice_busy;
  /* verilator lint_off PROCASSINIT */
  logic [1:0]                reset_history = 2'b11;   // rst_n at the last two edges
  logic                      reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // HASH STAGE ENTRIES
  for (genvar d = 0; d < 2; d++) begin : g_direction
    assign hash_entry[d] = {hash_op[d], hash_key[d], hash_tag[d], hash_bucket0[d], hash_bucket1[d]};

    for (genvar s = 0; s < 4; s++) begin : g_target
      assign target[d][s] = hash_target[d][s];
      assign room_slice[d][s] = (count[d][s] + CW'(target[d][s])) <= CW'(QUEUE_DEPTH - 3);
    end

    assign room[d] = &room_slice[d];
  end

  // PER SLICE
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [1:0]            queue_write;
    logic [1:0]            queue_read;
    logic [1:0]            queued;
    logic [1:0][WIDTH-1:0] head;
    logic [1:0][WIDTH-1:0] source;
    logic [1:0]            candidate;
    logic [1:0]            grant;
    logic                  launch;
    logic [1:0][KW-1:0]    credits;
    logic [1:0]            credit_return;
    logic [1:0]            has_credit;

    logic                  launch_valid;
    logic                  launch_dir;
    logic [WIDTH-1:0]      launch_entry;
    logic                  channel_valid;
    logic                  channel_dir;
    logic [WIDTH-1:0]      channel_entry;

    // QUEUES
    for (genvar d = 0; d < 2; d++) begin : g_queue
      assign queued[d]      = count[d][s] != '0;
      assign candidate[d]   = queued[d] || target[d][s];
      assign source[d]      = queued[d] ? head[d] : hash_entry[d];
      assign queue_read[d]  = grant[d] && queued[d];
      assign queue_write[d] = target[d][s] && !(grant[d] && !queued[d]);

      fle_top_queue #(
        .WIDTH (WIDTH),
        .DEPTH (QUEUE_DEPTH)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (queue_write[d]),
        .write_data (hash_entry[d]),
        .read       (queue_read[d]),
        .read_data  (head[d]),
        .count      (count[d][s])
      );
    end

    // ARBITER
    fle_top_rr_arbiter #(
      .N (2)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (candidate & has_credit),
      .advance (launch),
      .grant   (grant)
    );

    assign launch = |grant;

    // CREDITS, ONE COUNT PER DIRECTION
    for (genvar d = 0; d < 2; d++) begin : g_credit
      assign has_credit[d] = credits[d] != '0;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit_return[d] <= 1'b0;
          credits[d]       <= KW'(SLICE_CREDITS);
        end else begin
          credit_return[d] <= req_credit[s][d];
          credits[d]       <= credits[d] - KW'(grant[d]) + KW'(credit_return[d]);
        end
      end
    end

    // LAUNCH AND CHANNEL STAGES
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        launch_valid  <= 1'b0;
        channel_valid <= 1'b0;
      end else begin
        launch_valid  <= launch;
        channel_valid <= launch_valid;
      end
    end

    always_ff @(posedge clk) begin
      launch_dir    <= grant[1];
      launch_entry  <= grant[1] ? source[1] : source[0];
      channel_dir   <= launch_dir;
      channel_entry <= launch_entry;
    end

    assign req_valid[s] = channel_valid;
    assign req_dir[s]   = channel_dir;
    assign {req_op[s], req_key[s], req_tag[s], req_bucket0[s], req_bucket1[s]} = channel_entry;

    assign slice_busy[s] = queued[0] || queued[1] || launch_valid || channel_valid;

    // CHECKS
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (credits[0] <= KW'(SLICE_CREDITS));
        assert (credits[1] <= KW'(SLICE_CREDITS));
        assert (!(credits[0] == KW'(SLICE_CREDITS) && credit_return[0] && !grant[0]));
        assert (!(credits[1] == KW'(SLICE_CREDITS) && credit_return[1] && !grant[1]));
        assert (grant != 2'b11);
      end
    end
  end

  // CHECK ENABLE
  // The checks start after three low edges of the reset, because the flops and the reset stages
  // may start at random values in simulation.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst_n};
    if (!rst_n && (reset_history == 2'b00)) begin
      reset_seen <= 1'b1;
    end
  end

  assign busy = |slice_busy;

endmodule
