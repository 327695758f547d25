// One way of the probe pipeline: its two slots, their compares, the way's hit select and its victim.
module fle_slice_way (
  input  logic         clk,
  input  logic         test_enable,

  // ACCESS
  input  logic [7:0]   address,
  input  logic         read,
  input  logic [1:0]   key_write,
  input  logic [1:0]   handle_write,
  input  logic [111:0] key,                   // probe key, and the record key of a write

  // RECORD WRITE DATA
  input  logic         record_valid,
  input  logic [7:0]   record_alt,
  input  logic [23:0]  record_handle,
  input  logic [5:0]   record_flags,

  // VICTIM
  input  logic         victim_capture,        // an install probe is in stage 1
  input  logic         victim_slot,
  output logic [111:0] victim_key,
  output logic [7:0]   victim_alt,
  output logic [31:0]  victim_handle,

  // VICTIM OF THE OTHER WAY
  input  logic [1:0]   moved_target,          // slots written with the other way's victim
  input  logic [111:0] moved_key,
  input  logic [7:0]   moved_alt,
  input  logic [31:0]  moved_handle,

  // STAGE 2
  output logic [1:0]   match,
  output logic [1:0]   slot_valid,
  output logic [29:0]  hit_word
);

  logic [111:0] probe_key;
  logic [127:0] key_write_data [2];
  logic [31:0]  handle_write_data [2];
  logic [127:0] key_read_data [2];
  logic [31:0]  handle_read_data [2];
  logic [1:0]   read_valid;
  logic [1:0]   read_match;
  logic [29:0]  read_hit_word;
  logic         victim_clock;

  // STAGE 1 KEY
  // The lane registers its own copy from the bus that also carries the record key, so that a
  // single key bus reaches the lane.
  always_ff @(posedge clk) begin
    probe_key <= key;
  end

  // KEY AND HANDLE MACROS
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    always_comb begin
      if (moved_target[s]) begin
        key_write_data[s] = {7'd0, 1'b1, moved_alt, moved_key};
        handle_write_data[s] = moved_handle;
      end else if (record_valid) begin
        key_write_data[s] = {7'd0, 1'b1, record_alt, key};
        handle_write_data[s] = {2'd0, record_flags, record_handle};
      end else begin
        key_write_data[s] = '0;
        handle_write_data[s] = '0;
      end
    end

    fle_sram_256x128 u_key (
      .clk   (clk),
      .ce    (read || key_write[s]),
      .we    (key_write[s]),
      .addr  (address),
      .wdata (key_write_data[s]),
      .rdata (key_read_data[s])
    );

    fle_sram_256x32 u_handle (
      .clk   (clk),
      .ce    (read || handle_write[s]),
      .we    (handle_write[s]),
      .addr  (address),
      .wdata (handle_write_data[s]),
      .rdata (handle_read_data[s])
    );

    // COMPARE
    assign read_valid[s] = key_read_data[s][120];
    assign read_match[s] = read_valid[s] && (key_read_data[s][111:0] == probe_key);
  end

  // HIT SELECT
  // The word is chosen before the register, so that one word per way leaves the lane. A key held
  // in both slots, which needs a key installed under two bucket pairs, gives the OR of the words.
  assign read_hit_word = (handle_read_data[0][29:0] & {30{read_match[0]}})
                       | (handle_read_data[1][29:0] & {30{read_match[1]}});

  always_ff @(posedge clk) begin
    match <= read_match;
    slot_valid <= read_valid;
    hit_word <= read_hit_word;
  end

  // VICTIM CAPTURE
  // Loaded by an install probe and held until the next one, for the write into the other way.
  fle_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_capture),
    .test_enable (test_enable),
    .gated_clk   (victim_clock)
  );

  always_ff @(posedge victim_clock) begin
    victim_key <= key_read_data[victim_slot][111:0];
    victim_alt <= key_read_data[victim_slot][119:112];
    victim_handle <= handle_read_data[victim_slot];
  end

endmodule
