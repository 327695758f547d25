// Repeated copy of a word into another clock domain by a four-phase handshake.
module fle_cdc_snapshot #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] hold;

  // SOURCE SIDE
  // The hold register loads only while the acknowledge is seen high. The
  // destination never captures then, so a reset of either side alone can
  // never change the word under a capture. A reset of the source does not
  // stop the handshake: the copy follows the source's word through the reset,
  // and the first word after the release is one loaded after the reset. The
  // request takes a defined level from the destination's reset, which holds
  // the acknowledge high.
  fle_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge src_clk) begin
    request <= !acknowledge_sync;
  end

  always_ff @(posedge src_clk) begin
    if (acknowledge_sync) begin
      hold <= src_data;
    end
  end

  // DESTINATION SIDE
  // The acknowledge is held high in reset, so the source refreshes its word.
  fle_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else if (request_sync && !acknowledge) begin
      dst_data <= hold;
    end
  end

endmodule
