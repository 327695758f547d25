// Fill line buffer: the three records of one fetched DRAM bucket and its error flag.
module fle_slice_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // FILL BUS
  input  logic         fill_valid,
  input  logic         fill_beat,
  input  logic [3:0]   fill_entry,
  input  logic         fill_error,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  // LINE
  output logic         line_full,
  output logic [3:0]   line_entry,
  output logic         line_error,
  output logic [111:0] record_key [3],
  output logic [23:0]  record_handle [3],
  output logic [5:0]   record_flags [3],
  output logic [2:0]   record_valid,
  input  logic         line_release
);

  logic         beat0_clock;
  logic         beat1_clock;
  logic         beat0_load;
  logic         beat1_load;
  logic [111:0] key0;
  logic [23:0]  handle0;
  logic [5:0]   flags0;
  logic         valid0;
  logic [95:0]  key1_low;
  logic [15:0]  key1_high;
  logic [23:0]  handle1;
  logic [5:0]   flags1;
  logic         valid1;
  logic [111:0] key2;
  logic [23:0]  handle2;
  logic [5:0]   flags2;
  logic         valid2;

  assign beat0_load = fill_valid && !fill_beat;
  assign beat1_load = fill_valid && fill_beat;

  // LINE STATE
  // The top sends one line per fill credit, so no beat arrives while a line is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_full <= 1'b0;
      line_error <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= line_release;
      if (beat0_load) begin
        line_error <= fill_error;
      end else if (beat1_load) begin
        line_error <= line_error || fill_error;
        line_full <= 1'b1;
      end else if (line_release) begin
        line_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_load) begin
      line_entry <= fill_entry;
    end
  end

  // RECORD FIELDS
  // Record r starts at line bit 160r, and beat 1 carries line bits 511 to 256.
  fle_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (beat0_load),
    .test_enable (test_enable),
    .gated_clk   (beat0_clock)
  );

  fle_clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (beat1_load),
    .test_enable (test_enable),
    .gated_clk   (beat1_clock)
  );

  always_ff @(posedge beat0_clock) begin
    key0 <= fill_data[111:0];
    handle0 <= fill_data[135:112];
    flags0 <= fill_data[141:136];
    valid0 <= fill_data[143];
    key1_low <= fill_data[255:160];
  end

  always_ff @(posedge beat1_clock) begin
    key1_high <= fill_data[15:0];
    handle1 <= fill_data[39:16];
    flags1 <= fill_data[45:40];
    valid1 <= fill_data[47];
    key2 <= fill_data[175:64];
    handle2 <= fill_data[199:176];
    flags2 <= fill_data[205:200];
    valid2 <= fill_data[207];
  end

  assign record_key[0] = key0;
  assign record_key[1] = {key1_high, key1_low};
  assign record_key[2] = key2;
  assign record_handle[0] = handle0;
  assign record_handle[1] = handle1;
  assign record_handle[2] = handle2;
  assign record_flags[0] = flags0;
  assign record_flags[1] = flags1;
  assign record_flags[2] = flags2;
  assign record_valid = {valid2, valid1, valid0};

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

  no_line_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(fill_valid && line_full));
  same_entry_on_both_beats: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(beat1_load && (fill_entry != line_entry)));

endmodule
