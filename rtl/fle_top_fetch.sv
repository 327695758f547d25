// Fetch unit: AXI read requests from the slices, line staging and the fill sender.
module fle_top_fetch (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                running,          // configured, AXI read data may be taken
  input  logic [11:0]         table_base,

  // FETCH REQUESTS
  input  logic [3:0]          fetch_valid,
  input  logic [3:0][3:0]     fetch_entry,
  input  logic [3:0][7:0]     fetch_bucket,
  input  logic [3:0][11:0]    fetch_fold,
  output logic [3:0]          fetch_ready,

  // AXI READ MASTER
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [39:0]         axi_araddr,
  output logic [5:0]          axi_arid,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [255:0]        axi_rdata,
  input  logic [5:0]          axi_rid,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,

  // FILL BUS
  output logic [3:0]          fill_valid,
  output logic                fill_beat,
  output logic [3:0]          fill_entry,
  output logic                fill_error,
  output logic [255:0]        fill_data,
  input  logic [3:0]          fill_credit,

  output logic [15:0]         stray_count,
  output logic                busy
);

  // REQUEST ARBITER
  logic [3:0]  taking;
  logic [3:0]  request_grant;
  logic        capture;
  logic        move;
  logic        held_next;

  logic        held_valid;              // request register between the slices and AR
  logic [1:0]  held_slice;
  logic [3:0]  held_entry;
  logic [7:0]  held_bucket;
  logic [11:0] held_fold;

  logic [63:0] pending;
  logic [63:0] complete;
  logic [63:0] error;

  assign taking  = fetch_ready & fetch_valid;
  assign capture = |taking;

  fle_top_rr_arbiter #(
    .N (4)
  ) u_request_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (fetch_valid),
    .advance (running && !held_next),
    .grant   (request_grant)
  );

  // fetch_ready looks at the request register only, so axi_arready drives
  // nothing but the AR and request registers. A fetch can start every third
  // cycle, which is above the rate at which lines can be filled.
  assign move      = held_valid && (!axi_arvalid || axi_arready);
  assign held_next = capture || held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ready <= '0;
      held_valid  <= 1'b0;
    end else begin
      fetch_ready <= (running && !held_next) ? request_grant : 4'b0000;
      held_valid  <= capture || (held_valid && !move);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int s = 0; s < 4; s++) begin
        if (taking[s]) begin
          held_slice  <= 2'(s);
          held_entry  <= fetch_entry[s];
          held_bucket <= fetch_bucket[s];
          held_fold   <= fetch_fold[s];
        end
      end
    end
  end

  // AR REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (move) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      axi_araddr <= {table_base, held_slice, held_bucket, held_fold, 6'd0};
      axi_arid   <= {held_slice, held_entry};
    end
  end

  // BEAT REGISTER
  logic         beat_valid;
  logic         beat_clk;
  logic [255:0] beat_data;
  logic [5:0]   beat_id;
  logic         beat_last;
  logic         beat_error;
  logic         beat_accept;

  fle_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (axi_rvalid && axi_rready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= axi_rdata;
    beat_id    <= axi_rid;
    beat_last  <= axi_rlast;
    beat_error <= axi_rresp != 2'b00;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  // A beat is stored only for a fetch whose read address was taken at an
  // earlier edge than the beat and whose line is not yet complete. Everything
  // else is dropped and counted. A beat is judged in the cycle after the edge
  // that took it, and an address handshake sets its pending bit one edge
  // after the handshake, so the pending and complete bits seen then are
  // those of the edge that took the beat.
  assign beat_accept = beat_valid && pending[beat_id] && !complete[beat_id];

  logic stray_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_beat  <= 1'b0;
      stray_count <= '0;
    end else begin
      stray_beat <= beat_valid && !beat_accept;
      if (stray_beat) begin
        stray_count <= stray_count + 16'd1;
      end
    end
  end

  // FILL SELECTION
  logic [3:0]      fill_available;      // one fill credit per slice
  logic [3:0]      credit_return;
  logic [3:0]      line_ready;
  logic [3:0]      fill_grant;
  logic [3:0][3:0] first_entry;
  logic            start;
  logic            step1;
  logic            step2;
  logic            step3;
  logic            step4;
  logic [1:0]      selected_slice;
  logic [3:0]      selected_entry;
  logic            selected_error;
  logic [5:0]      selected_id;
  logic [1:0]      start_slice;
  logic [3:0]      start_entry;

  for (genvar s = 0; s < 4; s++) begin : g_line_ready
    assign line_ready[s] = fill_available[s] && (complete[16*s +: 16] != 16'd0);

    always_comb begin
      first_entry[s] = 4'd0;
      for (int e = 15; e >= 0; e--) begin
        if (complete[16*s + e]) begin
          first_entry[s] = 4'(e);
        end
      end
    end
  end

  fle_top_rr_arbiter #(
    .N (4)
  ) u_fill_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (line_ready),
    .advance (start),
    .grant   (fill_grant)
  );

  assign start = running && !step1 && !step2 && (line_ready != 4'd0);

  always_comb begin
    start_slice = 2'd0;
    start_entry = 4'd0;
    for (int s = 0; s < 4; s++) begin
      if (fill_grant[s]) begin
        start_slice = 2'(s);
        start_entry = first_entry[s];
      end
    end
  end

  // The staging macros have one port. A fill reads both of them two cycles
  // after it starts, so axi_rready is dropped for the two cycles whose beats
  // would be written at the read edge and the one after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step1      <= 1'b0;
      step2      <= 1'b0;
      step3      <= 1'b0;
      step4      <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      step1      <= start;
      step2      <= step1;
      step3      <= step2;
      step4      <= step3;
      axi_rready <= running && !start && !step1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      selected_slice <= start_slice;
      selected_entry <= start_entry;
      selected_error <= error[{start_slice, start_entry}];
    end
  end

  assign selected_id = {selected_slice, selected_entry};

  // FETCH STATE PER ID
  // An ID is pending from the edge after its address handshake until its
  // fill starts, and complete once its last beat has been stored.
  logic       address_taken;
  logic [5:0] address_taken_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_taken <= 1'b0;
    end else begin
      address_taken <= axi_arvalid && axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      address_taken_id <= axi_arid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      complete <= '0;
    end else begin
      if (address_taken) begin
        pending[address_taken_id] <= 1'b1;
      end
      if (beat_accept && beat_last) begin
        complete[beat_id] <= 1'b1;
      end
      if (step1) begin
        pending[selected_id]  <= 1'b0;
        complete[selected_id] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      error[beat_id] <= beat_error || (beat_last && error[beat_id]);
    end
  end

  // STAGING MACROS
  logic         read_strobe;
  logic [5:0]   staging_address;
  logic [255:0] first_beat;
  logic [255:0] second_beat;

  assign read_strobe     = step2;
  assign staging_address = read_strobe ? selected_id : beat_id;

  fle_sram_64x256 u_staging0 (
    .clk   (clk),
    .ce    (read_strobe || (beat_accept && !beat_last)),
    .we    (beat_accept && !beat_last),
    .addr  (staging_address),
    .wdata (beat_data),
    .rdata (first_beat)
  );

  fle_sram_64x256 u_staging1 (
    .clk   (clk),
    .ce    (read_strobe || (beat_accept && beat_last)),
    .we    (beat_accept && beat_last),
    .addr  (staging_address),
    .wdata (beat_data),
    .rdata (second_beat)
  );

  // FILL BUS
  logic fill_clk;

  fle_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (step3 || step4),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= step3 ? first_beat : second_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid     <= '0;
      credit_return  <= '0;
      fill_available <= '1;
    end else begin
      if (step3) begin
        fill_valid <= 4'b0001 << selected_slice;
      end else if (!step4) begin
        fill_valid <= '0;
      end
      credit_return <= fill_credit;
      for (int s = 0; s < 4; s++) begin
        if (step1 && (selected_slice == 2'(s))) begin
          fill_available[s] <= 1'b0;
        end else if (credit_return[s]) begin
          fill_available[s] <= 1'b1;
        end
      end
    end
  end

  // A new fill may start while this one sends its second beat, so entry and
  // error are taken once, with the first beat.
  always_ff @(posedge clk) begin
    if (step3 || step4) begin
      fill_beat <= step4;
    end
    if (step3) begin
      fill_entry <= selected_entry;
      fill_error <= selected_error;
    end
  end

  assign busy = held_valid || axi_arvalid || address_taken || (pending != '0) || beat_valid || stray_beat
             || step1 || step2 || step3 || step4 || (fill_valid != '0);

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
    if (reset_seen && rst_n) begin
      for (int s = 0; s < 4; s++) begin
        assert (!(taking[s] && pending[{2'(s), fetch_entry[s]}]));
      end
      assert (!(address_taken && pending[address_taken_id]));
      assert (!(capture && held_valid));
      assert (!(read_strobe && beat_accept));
      assert (!(beat_accept && beat_last && !pending[beat_id]));
      assert ((complete & ~pending) == '0);
      assert ((credit_return & fill_available) == '0);
      assert ((fetch_ready & (fetch_ready - 4'd1)) == '0);
    end
  end

endmodule
