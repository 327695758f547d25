// Fetch queue: one pending request per miss-status entry, sent to the top through a register stage.
module fle_slice_fetch #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // REQUESTS
  input  logic [MSHR_ENTRIES-1:0] fetch_request,
  output logic                    fetch_take,
  output logic [3:0]              fetch_take_entry,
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
  logic                    load;

  fle_rr_arbiter #(
    .WIDTH      (MSHR_ENTRIES),
    .INDEX_BITS (4)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fetch_request),
    .advance     (fetch_take),
    .grant       (grant),
    .grant_index (fetch_take_entry)
  );

  assign load = !fetch_valid || fetch_ready;
  assign fetch_take = load && (grant != '0);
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
