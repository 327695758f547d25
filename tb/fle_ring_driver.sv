module fle_ring_driver (
  input  logic        clk,
  input  logic        sync_clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);
  import fle_tb_pkg::*;
  import fle_ref_pkg::*;

  typedef struct {
    bit        write;
    int        hop;
    bit [7:0]  address;
    bit [15:0] data;
  } request_t;

  // SETTINGS
  bit        hold_tx = 1'b0;    // flits wait in the queue while set
  bit [63:0] seed    = 64'd1;

  // STATE
  fle_random random;
  request_t  requests[$];
  bit [15:0] responses[$];
  bit [15:0] tx[$];
  bit [15:0] rx[$];
  bit        expect_rx    = 1'b0;
  longint    ring_cycle   = 0;
  int        reset_cycles = 0;    // falling edges with ring_rst_n low
  int        run_cycles   = 0;    // falling edges since ring_rst_n rose
  bit        reset_acted  = 1'b0; // the first ring reset has been low for RESET_ACTED cycles
  longint    flits_sent   = 0;
  longint    flits_seen   = 0;

  initial begin
    in_valid = 1'b0;
    in_data  = '0;
    random   = new(seed + 64'd271828);
  end

  localparam int RESET_ACTED = 8;

  // FLITS
  // Idle cycles carry random data, so a node that ignores valid is caught.
  always @(negedge clk) begin
    bit [63:0] junk;
    ring_cycle++;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      run_cycles = 0;
      if (reset_cycles >= RESET_ACTED)
        reset_acted = 1'b1;
    end else begin
      reset_cycles = 0;
      run_cycles++;
    end

    junk = random.next();
    if (tx.size() > 0 && !hold_tx) begin
      in_valid <= 1'b1;
      in_data  <= tx.pop_front();
      flits_sent++;
    end else begin
      in_valid <= 1'b0;
      in_data  <= junk[15:0];
    end

    // The ring's flops start at random values, so its outputs are judged only once the
    // first reset has acted.
    if (reset_acted) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        report_error("ring_out_valid is unknown");
      if (out_valid === 1'b1 && (reset_cycles > 3 || (rst_n === 1'b1 && run_cycles <= 2)))
        report_error("ring_out_valid is high while the ring is in reset");
      if (out_valid === 1'b1) begin
        flits_seen++;
        if (!expect_rx)
          report_error($sformatf("ring flit %h came out with no transaction in progress", out_data));
        rx.push_back(out_data);
      end
    end
  end

  // TRANSACTIONS
  function automatic void queue_request(bit write, int hop, bit [7:0] address, bit [15:0] data);
    request_t request;
    request.write   = write;
    request.hop     = hop;
    request.address = address;
    request.data    = data;
    requests.push_back(request);
  endfunction

  // Sends every queued request back to back and collects the answers in order. ok is clear
  // when a ring reset cut the exchange.
  task automatic exchange(output bit ok);
    int count;
    int waited;
    count = requests.size();
    responses.delete();
    rx.delete();
    expect_rx = 1'b1;
    foreach (requests[i]) begin
      tx.push_back({1'b0, requests[i].write, 3'(requests[i].hop), 3'b000, requests[i].address});
      tx.push_back(requests[i].data);
    end
    ok = 1'b1;
    waited = 0;
    while (rx.size() < 2 * count && ok) begin
      @(negedge clk);
      waited++;
      if (rst_n !== 1'b1)
        ok = 1'b0;
      else if (waited > 2 * count + 60) begin
        report_error($sformatf("ring: %0d of %0d answer flits came back", rx.size(), 2 * count));
        ok = 1'b0;
      end
    end
    if (ok) begin
      // Two more cycles catch any flit beyond the expected answers
      repeat (2) @(negedge clk);
      if (rx.size() != 2 * count)
        report_error($sformatf("ring: %0d flits came back for %0d transactions", rx.size(), count));
      foreach (requests[i]) begin
        bit [15:0] header;
        bit [15:0] data;
        header = rx.size() > 0 ? rx.pop_front() : '0;
        data   = rx.size() > 0 ? rx.pop_front() : '0;
        if (header[15] != (requests[i].hop <= 4) || header[14] != requests[i].write || header[10:8] != 3'b000
            || header[7:0] != requests[i].address)
          report_error($sformatf("ring: %s of hop %0d address %h came back with header %h",
                                 requests[i].write ? "write" : "read", requests[i].hop, requests[i].address, header));
        if (requests[i].write && data != requests[i].data)
          report_error($sformatf("ring: write of hop %0d address %h data %h came back with data %h",
                                 requests[i].hop, requests[i].address, requests[i].data, data));
        responses.push_back(data);
      end
    end else begin
      tx.delete();
    end
    rx.delete();
    requests.delete();
    expect_rx = 1'b0;
    // The caller goes on at a core clock edge, clear of the core-side processes
    @(posedge sync_clk);
  endtask

  task automatic write(int hop, bit [7:0] address, bit [15:0] data);
    bit ok;
    queue_request(1'b1, hop, address, data);
    exchange(ok);
  endtask

  task automatic read(int hop, bit [7:0] address, output bit [15:0] value);
    bit ok;
    queue_request(1'b0, hop, address, '0);
    exchange(ok);
    value = responses.size() > 0 ? responses[0] : '0;
  endtask

  task automatic read_counters(int slice, output bit [15:0] values [8]);
    bit ok;
    for (int i = 0; i < 8; i++)
      queue_request(1'b0, slice + 1, 8'(i), '0);
    exchange(ok);
    for (int i = 0; i < 8; i++)
      values[i] = i < responses.size() ? responses[i] : '0;
  endtask

endmodule
