// Miss-status table: compare, allocate, park decision, outcomes and retirement.
module fle_slice_mshr #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // STAGE 1
  input  logic                    s1_valid,
  input  logic [2:0]              s1_kind,
  input  logic [111:0]            s1_key,
  input  logic [3:0]              s1_entry,
  output logic [23:0]             s1_outcome_handle,
  output logic [7:0]              s1_outcome_status,

  // STAGE 2
  input  logic                    s2_valid,
  input  logic [2:0]              s2_kind,
  input  logic [111:0]            s2_key,
  input  logic                    s2_dir,
  input  logic [15:0]             s2_tag,
  input  logic [7:0]              s2_bucket0,
  input  logic [7:0]              s2_bucket1,
  input  logic [11:0]             s2_fold,
  input  logic [3:0]              s2_entry,
  input  logic                    s2_hit,

  // MISS STAGE DECISIONS
  output logic                    s2_lookup,
  output logic                    s2_allocate,
  output logic                    s2_park,
  output logic [MSHR_ENTRIES-1:0] s2_park_select,    // one-hot entry of a parked lookup
  output logic                    s2_hit_result,
  output logic                    s2_result,
  output logic                    retire,

  // REPLAYS
  input  logic                    replay_go,
  input  logic                    replay_alloc,
  input  logic [3:0]              replay_entry,
  input  logic [MSHR_ENTRIES-1:0] replay_select,      // replay_entry, one-hot
  input  logic [MSHR_ENTRIES-1:0] list_nonempty,
  output logic [MSHR_ENTRIES-1:0] entry_ready,
  output logic [MSHR_ENTRIES-1:0] entry_alloc_pending,
  output logic [15:0]             replay_entry_tag,
  output logic [MSHR_ENTRIES-1:0] alloc_dir,          // direction of each entry's allocating lookup

  // FETCH REQUESTS
  output logic [MSHR_ENTRIES-1:0] fetch_request,
  input  logic [MSHR_ENTRIES-1:0] fetch_take_select,
  output logic [7:0]              fetch_take_bucket,
  output logic [11:0]             fetch_take_fold,

  // INSTALL UNIT
  input  logic [3:0]              install_entry,
  output logic                    install_entry_valid,
  output logic [111:0]            install_entry_key,
  output logic [7:0]              install_entry_bucket0,
  output logic [7:0]              install_entry_bucket1,
  output logic                    install_entry_second,
  output logic                    install_entry_mark,
  input  logic                    outcome_write,
  input  logic [23:0]             outcome_handle,
  input  logic [7:0]              outcome_status,
  input  logic                    start_replay,
  input  logic                    request_second,
  output logic                    marked,             // a valid entry holds the no-install mark or takes it now

  output logic                    busy
);

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_REPLAY = 3'd1;
  localparam logic [2:0] KIND_INVALIDATE = 3'd4;
  localparam logic [2:0] KIND_FLUSH = 3'd6;

  // ENTRY STATE
  logic [MSHR_ENTRIES-1:0] valid;
  logic [MSHR_ENTRIES-1:0] second;             // the second DRAM bucket is being fetched
  logic [MSHR_ENTRIES-1:0] ready;              // outcome known, replays running
  logic [MSHR_ENTRIES-1:0] alloc_pending;      // the allocating lookup has not been replayed yet
  logic [MSHR_ENTRIES-1:0] mark;               // no-install mark

  // ENTRY DATA
  logic [111:0]            entry_key [MSHR_ENTRIES];
  logic [7:0]              entry_bucket0 [MSHR_ENTRIES];
  logic [7:0]              entry_bucket1 [MSHR_ENTRIES];
  logic [11:0]             entry_fold [MSHR_ENTRIES];
  logic [15:0]             entry_tag [MSHR_ENTRIES];
  logic                    entry_dir [MSHR_ENTRIES];
  logic [23:0]             entry_handle [MSHR_ENTRIES];
  logic [7:0]              entry_status [MSHR_ENTRIES];

  // COMPARE
  logic [MSHR_ENTRIES-1:0] precompare;         // stage 2 key against the entries as they were a cycle earlier
  logic                    bypass_equal;       // stage 2 key against the key allocated at the last edge
  logic [MSHR_ENTRIES-1:0] bypass_select;      // the entry allocated at the last edge
  logic [MSHR_ENTRIES-1:0] match;
  logic                    any_match;
  logic [MSHR_ENTRIES-1:0] free_entry;
  logic                    s2_replay;
  logic                    s2_invalidate;
  logic                    s2_flush;
  logic                    s2_entry_work;
  logic                    s1_same_replay;

  // READ PORTS
  logic [MSHR_ENTRIES-1:0] bucket_column [8];
  logic [MSHR_ENTRIES-1:0] fold_column [12];

  // The compare starts a cycle early against the registered keys. The entry allocated at the
  // last edge is not in that compare yet, so its result comes from a direct compare of the two
  // stage keys. Together they act as one compare and allocate at the miss stage.
  always_ff @(posedge clk) begin
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      precompare[i] <= (entry_key[i] == s1_key);
    end
    bypass_equal <= (s1_key == s2_key);
  end

  always_comb begin
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      if (bypass_select[i]) begin
        match[i] = valid[i] && bypass_equal;
      end else begin
        match[i] = valid[i] && precompare[i];
      end
    end
  end

  assign any_match = (match != '0);
  assign free_entry = ~valid & (valid + 1'b1);

  assign s2_park_select = match;

  // MISS STAGE DECISIONS
  assign s2_lookup = s2_valid && (s2_kind == KIND_LOOKUP);
  assign s2_replay = s2_valid && (s2_kind == KIND_REPLAY);
  assign s2_invalidate = s2_valid && (s2_kind == KIND_INVALIDATE);
  assign s2_flush = s2_valid && (s2_kind == KIND_FLUSH);
  assign s2_park = s2_lookup && any_match;
  assign s2_hit_result = s2_lookup && !any_match && s2_hit;
  assign s2_allocate = s2_lookup && !any_match && !s2_hit;
  assign s2_result = s2_hit_result || s2_replay;

  // An entry retires at its last replay: nothing left to release and no replay of it behind.
  assign s2_entry_work = alloc_pending[s2_entry] || list_nonempty[s2_entry];
  assign s1_same_replay = s1_valid && (s1_kind == KIND_REPLAY) && (s1_entry == s2_entry);
  assign retire = s2_replay && !s2_entry_work && !s1_same_replay;

  // The allocated entry is registered one-hot, so the match needs no decode after the edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_select <= '0;
    end else begin
      bypass_select <= free_entry & {MSHR_ENTRIES{s2_allocate}};
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      fetch_request <= '0;
      second <= '0;
      ready <= '0;
      alloc_pending <= '0;
      mark <= '0;
    end else begin
      for (int i = 0; i < MSHR_ENTRIES; i++) begin
        if (s2_allocate && free_entry[i]) begin
          valid[i] <= 1'b1;
          fetch_request[i] <= 1'b1;
          second[i] <= 1'b0;
          ready[i] <= 1'b0;
          alloc_pending[i] <= 1'b0;
          mark[i] <= 1'b0;
        end
        if (retire && (s2_entry == 4'(i))) begin
          valid[i] <= 1'b0;
          ready[i] <= 1'b0;
        end
        if (fetch_take_select[i]) begin
          fetch_request[i] <= 1'b0;
        end
        if (request_second && (install_entry == 4'(i))) begin
          second[i] <= 1'b1;
          fetch_request[i] <= 1'b1;
        end
        if (start_replay && (install_entry == 4'(i))) begin
          ready[i] <= 1'b1;
          alloc_pending[i] <= 1'b1;
        end
        if (replay_go && replay_alloc && replay_select[i]) begin
          alloc_pending[i] <= 1'b0;
        end
        if ((s2_invalidate && match[i]) || (s2_flush && valid[i])) begin
          mark[i] <= 1'b1;
        end
      end
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < MSHR_ENTRIES; i++) begin : gen_entry
    logic key_clock;
    logic outcome_clock;

    fle_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (s2_allocate && free_entry[i]),
      .test_enable (test_enable),
      .gated_clk   (key_clock)
    );

    logic [111:0] key;
    logic [7:0]   bucket0;
    logic [7:0]   bucket1;
    logic [11:0]  fold;
    logic [15:0]  tag;
    logic         dir;
    logic [23:0]  handle;
    logic [7:0]   status;

    always_ff @(posedge key_clock) begin
      key <= s2_key;
      bucket0 <= s2_bucket0;
      bucket1 <= s2_bucket1;
      fold <= s2_fold;
      tag <= s2_tag;
      dir <= s2_dir;
    end

    fle_clock_gate u_outcome_gate (
      .clk         (clk),
      .enable      (outcome_write && (install_entry == 4'(i))),
      .test_enable (test_enable),
      .gated_clk   (outcome_clock)
    );

    always_ff @(posedge outcome_clock) begin
      handle <= outcome_handle;
      status <= outcome_status;
    end

    assign entry_key[i] = key;
    assign entry_bucket0[i] = bucket0;
    assign entry_bucket1[i] = bucket1;
    assign entry_fold[i] = fold;
    assign entry_tag[i] = tag;
    assign entry_dir[i] = dir;
    assign entry_handle[i] = handle;
    assign entry_status[i] = status;
  end

  // READ PORTS
  assign s1_outcome_handle = entry_handle[s1_entry];
  assign s1_outcome_status = entry_status[s1_entry];

  assign entry_ready = ready;
  assign entry_alloc_pending = alloc_pending;

  assign replay_entry_tag = entry_tag[replay_entry];

  for (genvar i = 0; i < MSHR_ENTRIES; i++) begin : gen_alloc_dir
    assign alloc_dir[i] = entry_dir[i];
  end

  // The fetch takes its entry one-hot, because the read follows the fetch arbiter late in the
  // cycle. Each output bit is one reduction over the entries.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < MSHR_ENTRIES; i++) begin
        bucket_column[b][i] = second[i] ? entry_bucket1[i][b] : entry_bucket0[i][b];
      end
      fetch_take_bucket[b] = ((bucket_column[b] & fetch_take_select) != '0);
    end
    for (int b = 0; b < 12; b++) begin
      for (int i = 0; i < MSHR_ENTRIES; i++) begin
        fold_column[b][i] = entry_fold[i][b];
      end
      fetch_take_fold[b] = ((fold_column[b] & fetch_take_select) != '0);
    end
  end

  assign install_entry_valid = valid[install_entry];
  assign install_entry_key = entry_key[install_entry];
  assign install_entry_bucket0 = entry_bucket0[install_entry];
  assign install_entry_bucket1 = entry_bucket1[install_entry];
  assign install_entry_second = second[install_entry];
  assign install_entry_mark = mark[install_entry];

  // An entry that the miss stage marks now counts at once, so that a command that marks no entry
  // reports done as early as before.
  assign marked = ((valid & mark) != '0) || (s2_invalidate && any_match) || (s2_flush && (valid != '0));

  assign busy = (valid != '0);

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

  no_allocation_when_full: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(s2_allocate && (valid == '1)));
  single_entry_match: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(match));
  replay_of_ready_entry: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(s2_replay && !ready[s2_entry]));

endmodule
