// Probe pipeline over the key and handle macros of both ways, from address to hit select.
module fle_slice_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // PIPELINE ENTRY
  input  logic         issue_valid,
  input  logic [2:0]   issue_kind,
  input  logic         issue_read,
  input  logic [3:0]   issue_key_write,
  input  logic [3:0]   issue_handle_write,
  input  logic [111:0] issue_key,
  input  logic         issue_dir,
  input  logic [15:0]  issue_tag,
  input  logic [7:0]   issue_bucket0,
  input  logic [7:0]   issue_bucket1,
  input  logic [3:0]   issue_entry,
  input  logic         issue_alloc,

  // TABLE WRITE DATA
  input  logic         install_record_valid,
  input  logic [7:0]   install_record_alt0,   // alternate bucket stored in a way 0 slot
  input  logic [7:0]   install_record_alt1,   // alternate bucket stored in a way 1 slot
  input  logic [23:0]  install_record_handle,
  input  logic [5:0]   install_record_flags,
  input  logic [3:0]   install_victim_target,
  input  logic [7:0]   install_victim_alt,
  input  logic [1:0]   victim_pointer,

  // REPLAY DATA
  input  logic [15:0]  park_read_tag,
  input  logic         park_read_dir,
  input  logic [23:0]  s1_outcome_handle,
  input  logic [7:0]   s1_outcome_status,

  // STAGE 1
  output logic         s1_valid,
  output logic [2:0]   s1_kind,
  output logic [111:0] s1_key,
  output logic [3:0]   s1_entry,

  // STAGE 2
  output logic         s2_valid,
  output logic [2:0]   s2_kind,
  output logic [111:0] s2_key,
  output logic         s2_dir,
  output logic [15:0]  s2_tag,
  output logic [7:0]   s2_bucket0,
  output logic [7:0]   s2_bucket1,
  output logic [11:0]  s2_fold,
  output logic [3:0]   s2_entry,
  output logic [3:0]   s2_match,
  output logic [3:0]   s2_slot_valid,
  output logic         s2_hit,
  output logic [7:0]   s2_victim_alt,
  output logic [23:0]  s2_result_handle,
  output logic [7:0]   s2_result_status
);

  localparam logic [2:0] KIND_REPLAY = 3'd1;
  localparam logic [2:0] KIND_PROBE = 3'd2;

  logic [127:0] key_write_data [4];
  logic [31:0]  handle_write_data [4];
  logic [127:0] key_read_data [4];
  logic [31:0]  handle_read_data [4];
  logic [3:0]   slot_match;
  logic [3:0]   slot_valid;
  logic [11:0]  fold;
  logic         s1_dir;
  logic [15:0]  s1_tag;
  logic [7:0]   s1_bucket0;
  logic [7:0]   s1_bucket1;
  logic         s1_alloc;
  logic [31:0]  s2_handle_word [4];
  logic [23:0]  s2_outcome_handle;
  logic [7:0]   s2_outcome_status;
  logic [111:0] s2_victim_key;
  logic [31:0]  s2_victim_handle_word;
  logic [31:0]  hit_word;
  logic         victim_clock;

  // KEY AND HANDLE MACROS
  // Slot k is way k/2, slot k%2. Way 0 is addressed by bucket 0 and way 1 by bucket 1.
  for (genvar k = 0; k < 4; k++) begin : gen_slot
    logic [7:0] address;
    logic [7:0] record_alt;

    assign address = (k < 2) ? issue_bucket0 : issue_bucket1;
    assign record_alt = (k < 2) ? install_record_alt0 : install_record_alt1;

    always_comb begin
      if (install_victim_target[k]) begin
        key_write_data[k] = {7'd0, 1'b1, install_victim_alt, s2_victim_key};
        handle_write_data[k] = s2_victim_handle_word;
      end else if (install_record_valid) begin
        key_write_data[k] = {7'd0, 1'b1, record_alt, issue_key};
        handle_write_data[k] = {2'd0, install_record_flags, install_record_handle};
      end else begin
        key_write_data[k] = '0;
        handle_write_data[k] = '0;
      end
    end

    fle_sram_256x128 u_key (
      .clk   (clk),
      .ce    (issue_read || issue_key_write[k]),
      .we    (issue_key_write[k]),
      .addr  (address),
      .wdata (key_write_data[k]),
      .rdata (key_read_data[k])
    );

    fle_sram_256x32 u_handle (
      .clk   (clk),
      .ce    (issue_read || issue_handle_write[k]),
      .we    (issue_handle_write[k]),
      .addr  (address),
      .wdata (handle_write_data[k]),
      .rdata (handle_read_data[k])
    );

    // COMPARE AFTER THE READ
    assign slot_valid[k] = key_read_data[k][120];
    assign slot_match[k] = slot_valid[k] && (key_read_data[k][111:0] == s1_key);
  end

  // STAGE 1 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= issue_kind;
    s1_key <= issue_key;
    s1_dir <= issue_dir;
    s1_tag <= issue_tag;
    s1_bucket0 <= issue_bucket0;
    s1_bucket1 <= issue_bucket1;
    s1_entry <= issue_entry;
    s1_alloc <= issue_alloc;
  end

  // DRAM BUCKET FOLD
  always_comb begin
    fold = '0;
    for (int i = 0; i < 112; i++) begin
      fold[i % 12] = fold[i % 12] ^ s1_key[i];
    end
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_key <= s1_key;
    s2_bucket0 <= s1_bucket0;
    s2_bucket1 <= s1_bucket1;
    s2_fold <= fold;
    s2_entry <= s1_entry;
    s2_match <= slot_match;
    s2_slot_valid <= slot_valid;
    s2_outcome_handle <= s1_outcome_handle;
    s2_outcome_status <= s1_outcome_status;
    for (int k = 0; k < 4; k++) begin
      s2_handle_word[k] <= handle_read_data[k];
    end
    if ((s1_kind == KIND_REPLAY) && !s1_alloc) begin
      s2_dir <= park_read_dir;
      s2_tag <= park_read_tag;
    end else begin
      s2_dir <= s1_dir;
      s2_tag <= s1_tag;
    end
  end

  // VICTIM CAPTURE
  // Loaded only by an install probe and held until the next one, so the install unit can write the victim from it.
  fle_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (s1_valid && (s1_kind == KIND_PROBE)),
    .test_enable (test_enable),
    .gated_clk   (victim_clock)
  );

  always_ff @(posedge victim_clock) begin
    s2_victim_key <= key_read_data[victim_pointer][111:0];
    s2_victim_alt <= key_read_data[victim_pointer][119:112];
    s2_victim_handle_word <= handle_read_data[victim_pointer];
  end

  // HIT SELECT
  always_comb begin
    hit_word = '0;
    for (int k = 0; k < 4; k++) begin
      hit_word = hit_word | (s2_handle_word[k] & {32{s2_match[k]}});
    end
  end

  assign s2_hit = (s2_match != 4'd0);
  assign s2_result_handle = (s2_kind == KIND_REPLAY) ? s2_outcome_handle : hit_word[23:0];
  assign s2_result_status = (s2_kind == KIND_REPLAY) ? s2_outcome_status : {hit_word[29:24], 2'd0};

endmodule
