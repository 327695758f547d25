// Fetch queue: one pending request per miss-status entry, sent to the top through a register stage.
module fle_slice_fetch #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // REQUESTS
  input  logic [MSHR_ENTRIES-1:0] fetch_request,
  output logic [MSHR_ENTRIES-1:0] fetch_take_select,   // one-hot entry, zero without a take
  input  logic [7:0]              fetch_take_bucket,
  input  logic [11:0]             fetch_take_fold,

  // TO THE TOP
  output logic                    fetch_valid,
  output logic [3:0]              fetch_entry,
  output logic [7:0]              fetch_bucket,
  output logic [11:0]             fetch_fold,
  input  logic                    fetch_ready,
  output logic                    fetch_sent
);

  logic [MSHR_ENTRIES-1:0] grant;
  logic [3:0]              fetch_take_entry;
  logic                    fetch_take;
  logic                    load;

  fle_rr_arbiter #(
    .WIDTH      (MSHR_ENTRIES),
    .INDEX_BITS (4)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fetch_request),
    .advance     (load),
    .grant       (grant),
    .grant_index (fetch_take_entry)
  );

  assign load = !fetch_valid || fetch_ready;

  // The arbiter grants whenever there is a request, so the take does not wait for the grant,
  // and the arbiter, the output registers and the miss-status table each get their own enable.
  assign fetch_take = load && (fetch_request != '0);
  assign fetch_take_select = grant & {MSHR_ENTRIES{load}};
  assign fetch_sent = fetch_valid && fetch_ready;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (load) begin
      fetch_valid <= fetch_take;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      fetch_entry <= fetch_take_entry;
      fetch_bucket <= fetch_take_bucket;
      fetch_fold <= fetch_take_fold;
    end
  end

endmodule
