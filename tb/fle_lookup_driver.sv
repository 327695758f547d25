module fle_lookup_driver #(
  parameter int PORT = 0
) (
  input  logic         clk,
  output logic         valid,
  input  logic         ready,
  output logic [111:0] key,
  output logic [15:0]  tag
);
  import fle_tb_pkg::*;
  import fle_ref_pkg::*;

  typedef struct {
    key_t key;
    int   expect_code;
    int   gap;
  } item_t;

  // SETTINGS
  item_t     directed[$];
  key_t      stream_keys[$];
  bit        stream_on        = 1'b0;
  int        stream_percent   = 100;
  int        withdraw_percent = 0;      // stream lookups not taken may be replaced by others
  bit [63:0] seed             = 64'd1;

  // STATE
  fle_random random;
  bit        holding      = 1'b0;
  bit        from_stream  = 1'b0;
  key_t      offer_key    = '0;
  bit [14:0] next_tag     = '0;
  bit [15:0] offer_tag    = '0;
  int        offer_expect = CODE_ANY;

  // Statistics
  longint    accepts      = 0;
  longint    stall_cycles = 0;
  longint    ready_cycles = 0;
  longint    last_accept  = 0;

  initial begin
    valid  = 1'b0;
    key    = '0;
    tag    = '0;
    random = new(seed + 64'(PORT) * 64'd7919);
  end

  function automatic void reseed(bit [63:0] value);
    seed   = value;
    random = new(value + 64'(PORT) * 64'd7919);
  endfunction

  function automatic void push(key_t lookup_key, int expect_code = CODE_ANY, int gap = 0);
    item_t item;
    item.key         = lookup_key;
    item.expect_code = expect_code;
    item.gap         = gap;
    directed.push_back(item);
  endfunction

  function automatic bit idle();
    return !holding && directed.size() == 0 && !stream_on;
  endfunction

  function automatic void clear();
    directed.delete();
    stream_on = 1'b0;
    holding   = 1'b0;
  endfunction

  function automatic bit [15:0] new_tag();
    bit [15:0] candidate;
    do begin
      candidate = {PORT[0], next_tag};
      next_tag++;
    end while (model != null && model.tag_outstanding(PORT, candidate));
    return candidate;
  endfunction

  // DRIVE AND ACCEPT
  // Inputs change at the falling edge and the handshake is judged there, because ready is
  // a register output that holds from one rising edge to the next.
  always @(negedge clk) begin
    bit          withdraw;
    bit          offer;
    int unsigned pick;
    // Draws are taken every cycle, so the sequence does not depend on the branch taken
    withdraw = random.chance(withdraw_percent);
    offer    = random.chance(stream_percent);
    pick     = random.below(stream_keys.size());
    if (holding && from_stream && withdraw)
      holding = 1'b0;
    if (!holding) begin
      if (directed.size() > 0) begin
        if (directed[0].gap > 0) begin
          directed[0].gap--;
        end else begin
          item_t item;
          item = directed.pop_front();
          holding      = 1'b1;
          from_stream  = 1'b0;
          offer_key    = item.key;
          offer_expect = item.expect_code;
          offer_tag    = new_tag();
        end
      end else if (stream_on && stream_keys.size() > 0 && offer) begin
        holding      = 1'b1;
        from_stream  = 1'b1;
        offer_key    = stream_keys[pick];
        offer_expect = CODE_ANY;
        offer_tag    = new_tag();
      end
    end

    valid <= holding;
    key   <= holding ? offer_key : '0;
    tag   <= holding ? offer_tag : '0;

    if (ready === 1'b1)
      ready_cycles++;
    if (holding && ready === 1'b1) begin
      if (model != null)
        model.accept(PORT, offer_key, offer_tag, core_cycle + 1, offer_expect);
      accepts++;
      last_accept = core_cycle + 1;
      holding = 1'b0;
    end else if (holding) begin
      stall_cycles++;
    end
  end

endmodule
