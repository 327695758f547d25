// Slice counters, their copy into the ring domain and the slice's ring node.
module fle_slice_status (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // EVENTS
  input  logic        lookup_event,
  input  logic        hit_event,
  input  logic        miss_event,
  input  logic        park_event,
  input  logic        fetch_event,
  input  logic        install_event,
  input  logic        victim_drop_event,
  input  logic        unresolved_event,

  // RING
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  logic [7:0]   events;
  logic [7:0]   events_registered;
  logic [15:0]  count [8];
  logic [127:0] core_counters;
  logic [127:0] ring_counters;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         reg_write;
  logic [15:0]  reg_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   reg_address;
  logic [15:0]  reg_read_data;

  // COUNTERS
  // Order is the ring address order: LOOKUPS, HITS, MISSES, PARKED, FETCHES, INSTALLS, VICTIM_DROPS, UNRESOLVED.
  assign events = {unresolved_event, victim_drop_event, install_event, fetch_event,
                   park_event, miss_event, hit_event, lookup_event};

  // The events are registered once, so the adders start from a flop and not from the miss stage.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      events_registered <= '0;
      for (int i = 0; i < 8; i++) begin
        count[i] <= '0;
      end
    end else begin
      events_registered <= events;
      for (int i = 0; i < 8; i++) begin
        if (events_registered[i]) begin
          count[i] <= count[i] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      core_counters[16*i +: 16] = count[i];
    end
  end

  // COPY TO THE RING DOMAIN
  fle_cdc_snapshot #(
    .WIDTH (128)
  ) u_snapshot (
    .src_clk   (core_clk),
    .src_data  (core_counters),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_data  (ring_counters)
  );

  // RING NODE
  fle_ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .reg_write  (reg_write),
    .reg_addr   (reg_address),
    .reg_wdata  (reg_write_data),
    .reg_rdata  (reg_read_data)
  );

  // The slice registers are read only, so writes are answered and dropped.
  assign reg_read_data = (reg_address[7:3] == 5'd0) ? ring_counters[16*reg_address[2:0] +: 16] : 16'd0;

endmodule
