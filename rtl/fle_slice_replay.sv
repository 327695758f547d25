// Replay selection: one entry at a time, its allocating lookup first, then its parked lookups in order.
module fle_slice_replay #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // ENTRY STATE
  input  logic [MSHR_ENTRIES-1:0] entry_ready,
  input  logic [MSHR_ENTRIES-1:0] entry_alloc_pending,
  input  logic [MSHR_ENTRIES-1:0] list_nonempty,
  input  logic [MSHR_ENTRIES-1:0] list_head_dir,
  input  logic [15:0]             entry_tag,           // allocating lookup of the current entry
  input  logic                    entry_dir,

  // ARBITER
  input  logic                    replay_no_room,
  output logic                    replay_valid,
  output logic                    replay_alloc,
  output logic [3:0]              replay_entry,
  output logic                    replay_dir,
  output logic [15:0]             replay_tag
);

  logic [MSHR_ENTRIES-1:0] work;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MSHR_ENTRIES-1:0] grant;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]              grant_index;
  logic                    active;
  logic                    switch_entry;

  assign work = entry_ready & (entry_alloc_pending | list_nonempty);

  // CURRENT ENTRY
  assign replay_valid = active && work[replay_entry];
  assign replay_alloc = entry_alloc_pending[replay_entry];
  assign replay_dir = replay_alloc ? entry_dir : list_head_dir[replay_entry];
  assign replay_tag = entry_tag;

  // Move on when the entry is done, or when its direction has no result place, so that a
  // blocked direction does not hold up the replays of the other.
  assign switch_entry = !replay_valid || replay_no_room;

  fle_rr_arbiter #(
    .WIDTH      (MSHR_ENTRIES),
    .INDEX_BITS (4)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (work),
    .advance     (switch_entry),
    .grant       (grant),
    .grant_index (grant_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      replay_entry <= '0;
    end else if (switch_entry) begin
      active <= (work != '0);
      replay_entry <= grant_index;
    end
  end

endmodule
