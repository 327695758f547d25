// Result crossbar: channel stages, a queue per slice and direction, 4:1 arbiters and output registers.
module fle_top_result_xbar #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // RESULT CHANNELS, INDEXED BY DIRECTION THEN SLICE
  input  logic [1:0][3:0]      res_valid,
  input  logic [1:0][3:0][47:0] res_data,       // tag, handle, status
  output logic [1:0][3:0]      res_credit,

  // RESULT PORTS
  output logic [1:0]           rs_valid,
  input  logic [1:0]           rs_ready,
  output logic [1:0][47:0]     rs_data,

  output logic                 busy
);

  localparam int CW = $clog2(QUEUE_DEPTH + 1);

  logic [1:0] direction_busy;
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_history = 2'b11;   // rst_n at the last two edges
  logic       reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  for (genvar d = 0; d < 2; d++) begin : g_direction
    logic [3:0]           channel_valid;
    logic [3:0][47:0]     channel_data;
    logic [3:0][47:0]     head;
    logic [3:0][CW-1:0]   count;
    logic [3:0]           queued;
    logic [3:0]           grant;
    logic [3:0]           credit;
    logic [3:0]           credit_channel;
    logic                 take;
    logic [47:0]          take_data;
    logic [1:0][47:0]     slot;
    logic                 write_slot;
    logic                 read_slot;
    logic [1:0]           held;
    logic                 leave;

    // CHANNEL STAGES AND QUEUES
    for (genvar s = 0; s < 4; s++) begin : g_slice
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          channel_valid[s] <= 1'b0;
        end else begin
          channel_valid[s] <= res_valid[d][s];
        end
      end

      always_ff @(posedge clk) begin
        channel_data[s] <= res_data[d][s];
      end

      fle_top_queue #(
        .WIDTH (48),
        .DEPTH (QUEUE_DEPTH)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (channel_valid[s]),
        .write_data (channel_data[s]),
        .read       (grant[s]),
        .read_data  (head[s]),
        .count      (count[s])
      );

      assign queued[s] = count[s] != '0;
    end

    // ARBITER
    // The output stage is a two-entry queue. The arbiter looks at its
    // registered fill level only, so rs*_ready reaches nothing but the
    // pointers and the valid register.
    fle_top_rr_arbiter #(
      .N (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request ((held == 2'd2) ? 4'b0000 : queued),
      .advance (take),
      .grant   (grant)
    );

    assign take = |grant;

    always_comb begin
      take_data = '0;
      for (int s = 0; s < 4; s++) begin
        if (grant[s]) begin
          take_data = take_data | head[s];
        end
      end
    end

    // CREDITS BACK TO THE SLICES
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit         <= '0;
        credit_channel <= '0;
      end else begin
        credit         <= grant;
        credit_channel <= credit;
      end
    end

    assign res_credit[d] = credit_channel;

    // OUTPUT STAGE
    assign leave = rs_valid[d] && rs_ready[d];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rs_valid[d] <= 1'b0;
        held        <= 2'd0;
        write_slot  <= 1'b0;
        read_slot   <= 1'b0;
      end else begin
        rs_valid[d] <= (held + 2'(take) - 2'(leave)) != 2'd0;
        held        <= held + 2'(take) - 2'(leave);
        write_slot  <= write_slot ^ take;
        read_slot   <= read_slot ^ leave;
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_slot
      always_ff @(posedge clk) begin
        if (take && (write_slot == 1'(k))) begin
          slot[k] <= take_data;
        end
      end
    end

    assign rs_data[d] = read_slot ? slot[1] : slot[0];

    assign direction_busy[d] = (|channel_valid) || (|queued) || rs_valid[d];

    // CHECKS
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(take && (held == 2'd2)));
        assert (rs_valid[d] == (held != 2'd0));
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

  assign busy = |direction_busy;

endmodule
