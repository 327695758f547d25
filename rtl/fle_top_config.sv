// Ring registers of the top, the core's working copy of the configuration and maintenance commands.
module fle_top_config (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // WORKING COPY
  output logic         configured,
  output logic         enabled,
  output logic [128:0] secret,
  output logic [11:0]  table_base,

  // MAINTENANCE
  output logic         maint_request,     // waiting for the direction-0 input register
  output logic [1:0]   maint_op,
  output logic [111:0] maint_key,
  input  logic         maint_taken,
  input  logic         hash_valid,        // direction-0 hash stage
  input  logic [1:0]   hash_op,
  input  logic [3:0]   hash_target,
  input  logic [3:0]   maint_done,        // pulses from the slices

  // STATUS
  input  logic         drained,
  input  logic [15:0]  stray_count
);

  localparam logic [7:0] ADDR_SECRET8     = 8'h08;
  localparam logic [7:0] ADDR_TABLE_BASE  = 8'h09;
  localparam logic [7:0] ADDR_CONTROL     = 8'h0A;
  localparam logic [7:0] ADDR_COMMIT      = 8'h0B;
  localparam logic [7:0] ADDR_MAINT_KEY0  = 8'h0C;
  localparam logic [7:0] ADDR_MAINT_CMD   = 8'h13;
  localparam logic [7:0] ADDR_STRAY_COUNT = 8'h14;
  localparam logic [7:0] ADDR_CORE_STATUS = 8'h15;

  // RING NODE
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  fle_ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // RING REGISTERS
  logic [128:0] secret_reg;
  logic [11:0]  base_reg;
  logic         enable_reg;
  logic         refused_reg;
  logic [111:0] maint_key_reg;
  logic         commit_busy;
  logic         maint_busy;
  logic [18:0]  status_ring;

  logic         commit_write;
  logic         maint_write;

  assign commit_write = reg_write && (reg_addr == ADDR_COMMIT) && reg_wdata[0];
  assign maint_write  = reg_write && (reg_addr == ADDR_MAINT_CMD)
                     && ((reg_wdata == 16'd1) || (reg_wdata == 16'd2));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      secret_reg    <= '0;
      base_reg      <= '0;
      enable_reg    <= 1'b0;
      maint_key_reg <= '0;
    end else if (reg_write) begin
      if (!commit_busy) begin
        for (int n = 0; n < 8; n++) begin
          if (reg_addr == 8'(n)) begin
            secret_reg[16*n +: 16] <= reg_wdata;
          end
        end
        if (reg_addr == ADDR_SECRET8) begin
          secret_reg[128] <= reg_wdata[0];
        end
        if (reg_addr == ADDR_TABLE_BASE) begin
          base_reg <= reg_wdata[11:0];
        end
        if (reg_addr == ADDR_CONTROL) begin
          enable_reg <= reg_wdata[0];
        end
      end
      for (int n = 0; n < 7; n++) begin
        if (reg_addr == ADDR_MAINT_KEY0 + 8'(n)) begin
          maint_key_reg[16*n +: 16] <= reg_wdata;
        end
      end
    end
  end

  always_comb begin
    reg_rdata = 16'd0;
    for (int n = 0; n < 8; n++) begin
      if (reg_addr == 8'(n)) begin
        reg_rdata = secret_reg[16*n +: 16];
      end
    end
    for (int n = 0; n < 7; n++) begin
      if (reg_addr == ADDR_MAINT_KEY0 + 8'(n)) begin
        reg_rdata = maint_key_reg[16*n +: 16];
      end
    end
    case (reg_addr)
      ADDR_SECRET8:     reg_rdata = {15'd0, secret_reg[128]};
      ADDR_TABLE_BASE:  reg_rdata = {4'd0, base_reg};
      ADDR_CONTROL:     reg_rdata = {15'd0, enable_reg};
      ADDR_COMMIT:      reg_rdata = {14'd0, refused_reg, commit_busy};
      ADDR_MAINT_CMD:   reg_rdata = {15'd0, maint_busy};
      ADDR_STRAY_COUNT: reg_rdata = status_ring[15:0];
      ADDR_CORE_STATUS: reg_rdata = {13'd0, status_ring[18:16]};
      default:          ;
    endcase
  end

  // COMMIT HANDSHAKE, RING SIDE
  // The set is copied into a hold register when a transfer starts. The hold
  // is not reset, so a ring reset during a transfer cannot change the word
  // that the core is taking. A load after a core reset sends the committed
  // copy, so that written but uncommitted settings never reach the core.
  logic         commit_request;
  logic         commit_by_write;
  logic [141:0] commit_hold;          // secret, table base, enable
  logic [141:0] committed_set;        // the set of the last commit that the core accepted
  logic         commit_ack_sync;
  logic         load_request_sync;
  logic         commit_ack;
  logic         refused;
  logic         load_request;
  logic         commit_ack_seen;      // the ring has seen the acknowledge for one cycle

  fle_sync #(
    .WIDTH (2)
  ) u_commit_ring_sync (
    .clk (ring_clk),
    .d   ({commit_ack, load_request}),
    .q   ({commit_ack_sync, load_request_sync})
  );

  assign commit_busy = commit_request || commit_ack_sync;

  // The core's refused level is held data, not a handshake level: it is set
  // one core cycle before the acknowledge rises and holds until the next
  // decision, which waits for a new request. The ring takes it in the first
  // cycle in which it sees the synchronized acknowledge, two ring edges after
  // the acknowledge reached the first synchronizer stage, and ends the
  // transfer, with the committed set, in the cycle after.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_request  <= 1'b0;
      commit_by_write <= 1'b0;
      commit_ack_seen <= 1'b0;
      refused_reg     <= 1'b0;
    end else if (!commit_busy) begin
      if (commit_write || load_request_sync) begin
        commit_request  <= 1'b1;
        commit_by_write <= commit_write;
      end
    end else if (commit_request && commit_ack_sync) begin
      commit_ack_seen <= !commit_ack_seen;
      if (commit_ack_seen) begin
        commit_request <= 1'b0;
      end else if (commit_by_write) begin
        refused_reg <= refused;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!commit_busy && commit_write) begin
      commit_hold <= {secret_reg, base_reg, enable_reg};
    end else if (!commit_busy && load_request_sync) begin
      commit_hold <= committed_set;
    end
  end

  // COMMITTED SET
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      committed_set <= '0;
    end else if (commit_request && commit_ack_seen && commit_by_write && !refused_reg) begin
      committed_set <= commit_hold;
    end
  end

  // COMMIT HANDSHAKE, CORE SIDE
  // A load after a core reset uses the same transfer and is never refused.
  // The compare of the set is registered at the start and decided one cycle
  // later, and the acknowledge follows the decision by one more cycle, so
  // the refused level is settled a core cycle before the acknowledge rises.
  logic         commit_request_sync;
  logic         commit_taken;
  logic         commit_start;
  logic         commit_decide;
  logic         set_changes;
  logic         changes;
  logic         refuse;

  fle_sync u_commit_core_sync (
    .clk (core_clk),
    .d   (commit_request),
    .q   (commit_request_sync)
  );

  assign commit_start = commit_request_sync && !commit_taken && !commit_ack;
  assign set_changes  = (commit_hold[141:13] != secret) || (commit_hold[12:1] != table_base);
  assign refuse       = configured && changes && (enabled || !drained);

  always_ff @(posedge core_clk) begin
    changes <= set_changes;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_taken  <= 1'b0;
      commit_decide <= 1'b0;
      commit_ack    <= 1'b0;
      refused       <= 1'b0;
      load_request  <= 1'b0;
      configured    <= 1'b0;
      enabled       <= 1'b0;
    end else begin
      commit_decide <= commit_start;
      commit_ack    <= commit_taken && !commit_decide;
      load_request  <= !configured;
      if (commit_start) begin
        commit_taken <= 1'b1;
      end else if (!commit_request_sync && !commit_decide) begin
        commit_taken <= 1'b0;
      end
      if (commit_decide) begin
        refused <= refuse;
        if (!refuse) begin
          configured <= 1'b1;
          enabled    <= commit_hold[0];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit_decide && !refuse) begin
      secret     <= commit_hold[141:13];
      table_base <= commit_hold[12:1];
    end
  end

  // MAINTENANCE HANDSHAKE, RING SIDE
  logic         maint_ring_request;
  logic [111:0] maint_hold_key;
  logic [1:0]   maint_hold_op;
  logic         maint_ack;
  logic         maint_ack_sync;

  fle_sync u_maint_ring_sync (
    .clk (ring_clk),
    .d   (maint_ack),
    .q   (maint_ack_sync)
  );

  assign maint_busy = maint_ring_request || maint_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      maint_ring_request <= 1'b0;
    end else if (!maint_busy && maint_write) begin
      maint_ring_request <= 1'b1;
    end else if (maint_ack_sync) begin
      maint_ring_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!maint_busy && maint_write) begin
      maint_hold_key <= maint_key_reg;
      maint_hold_op  <= reg_wdata[1:0];
    end
  end

  // MAINTENANCE, CORE SIDE
  // The acknowledge rises as soon as the command is taken and falls once it
  // has finished in every slice that it reaches and the request is gone. The
  // key is read from the ring hold, which stays until the acknowledge falls.
  logic       maint_request_sync;
  logic       maint_taken_command;
  logic       maint_inflight;
  logic [3:0] maint_waiting;
  logic [3:0] done_return;
  logic       maint_finished;

  fle_sync u_maint_core_sync (
    .clk (core_clk),
    .d   (maint_ring_request),
    .q   (maint_request_sync)
  );

  assign maint_key      = maint_hold_key;
  assign maint_finished = !maint_request && !maint_inflight && (maint_waiting == 4'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      maint_taken_command <= 1'b0;
      maint_ack           <= 1'b0;
      maint_request       <= 1'b0;
      maint_inflight      <= 1'b0;
      maint_waiting       <= '0;
      done_return         <= '0;
    end else begin
      maint_ack   <= maint_taken_command;
      done_return <= maint_done;

      if (maint_request_sync && !maint_taken_command && !maint_ack && configured) begin
        maint_taken_command <= 1'b1;
        maint_request       <= 1'b1;
      end else if (maint_finished && !maint_request_sync) begin
        maint_taken_command <= 1'b0;
      end

      if (maint_taken) begin
        maint_request  <= 1'b0;
        maint_inflight <= 1'b1;
      end

      if (hash_valid && (hash_op != 2'd0)) begin
        maint_inflight <= 1'b0;
        maint_waiting  <= hash_target;
      end else begin
        maint_waiting  <= maint_waiting & ~done_return;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (maint_request_sync && !maint_taken_command && !maint_ack && configured) begin
      maint_op <= maint_hold_op;
    end
  end

  // STATUS SNAPSHOT
  fle_cdc_snapshot #(
    .WIDTH (19)
  ) u_status (
    .src_clk   (core_clk),
    .src_data  ({drained, enabled, configured, stray_count}),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_data  (status_ring)
  );

  // CHECKS
  // The checks start after three low edges of the reset, because the flops and the reset stages
  // may start at random values in simulation.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_history = 2'b11;   // rst_n at the last two edges
  logic       reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[0], core_rst_n};
    if (!core_rst_n && (reset_history == 2'b00)) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && core_rst_n) begin
      assert (!(maint_taken && !maint_request));
      assert (!(hash_valid && (hash_op != 2'd0) && !maint_inflight));
      assert ((done_return & ~maint_waiting) == 4'd0);
    end
  end

endmodule
