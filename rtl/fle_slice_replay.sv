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
  input  logic [MSHR_ENTRIES-1:0] alloc_dir,           // direction of each entry's allocating lookup

  // ARBITER
  input  logic                    replay_no_room,
  output logic                    replay_valid,
  output logic                    replay_alloc,
  output logic [3:0]              replay_entry,
  output logic [MSHR_ENTRIES-1:0] replay_select,       // replay_entry, one-hot
  output logic                    replay_dir,
  output logic [15:0]             replay_tag
);

  logic [MSHR_ENTRIES-1:0] work;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MSHR_ENTRIES-1:0] grant;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]              grant_index;
  logic [MSHR_ENTRIES-1:0] grant_select;
  logic [MSHR_ENTRIES-1:0] select;             // copy of replay_select for the reads here
  logic                    active;
  logic                    switch_entry;

  assign work = entry_ready & (entry_alloc_pending | list_nonempty);

  // CURRENT ENTRY
  // The current entry is also kept one-hot, decoded before the register, so that these reads
  // and the park store's release need no decode. A second copy serves the reads here, which
  // decide the replay late in the cycle, because the park store's pointer selects load
  // replay_select heavily.
  assign replay_valid = active && ((work & select) != '0);
  assign replay_alloc = ((entry_alloc_pending & select) != '0);
  assign replay_dir = replay_alloc ? ((alloc_dir & select) != '0) : ((list_head_dir & select) != '0);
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

  assign grant_select = MSHR_ENTRIES'(1) << grant_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      replay_entry <= '0;
      replay_select <= MSHR_ENTRIES'(1);
      select <= MSHR_ENTRIES'(1);
    end else if (switch_entry) begin
      active <= (work != '0);
      replay_entry <= grant_index;
      replay_select <= grant_select;
      select <= grant_select;
    end
  end

endmodule
