// Probe pipeline: stage registers, the two way lanes and the hit select across them.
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

  logic [11:0]  fold;
  logic         s1_dir;
  logic [15:0]  s1_tag;
  logic [7:0]   s1_bucket0;
  logic [7:0]   s1_bucket1;
  logic         s1_alloc;
  logic [23:0]  s2_outcome_handle;
  logic [7:0]   s2_outcome_status;
  logic         victim_capture;
  logic         s2_victim_way;

  // WAY LANES
  logic [111:0] victim_key [2];
  logic [7:0]   victim_alt [2];
  logic [31:0]  victim_handle [2];
  logic [1:0]   way_match [2];
  logic [1:0]   way_slot_valid [2];
  logic [29:0]  way_hit_word [2];
  logic [29:0]  hit_word;

  assign victim_capture = s1_valid && (s1_kind == KIND_PROBE);

  // Slot k is way k/2, slot k%2. Way 0 is addressed by bucket 0 and way 1 by bucket 1. Each way
  // writes the victim of the other, so the victim registers are the only data between the lanes.
  fle_slice_way u_way0 (
    .clk            (clk),
    .test_enable    (test_enable),
    .address        (issue_bucket0),
    .read           (issue_read),
    .key_write      (issue_key_write[1:0]),
    .handle_write   (issue_handle_write[1:0]),
    .key            (issue_key),
    .record_valid   (install_record_valid),
    .record_alt     (install_record_alt0),
    .record_handle  (install_record_handle),
    .record_flags   (install_record_flags),
    .victim_capture (victim_capture),
    .victim_slot    (victim_pointer[0]),
    .victim_key     (victim_key[0]),
    .victim_alt     (victim_alt[0]),
    .victim_handle  (victim_handle[0]),
    .moved_target   (install_victim_target[1:0]),
    .moved_key      (victim_key[1]),
    .moved_alt      (install_victim_alt),
    .moved_handle   (victim_handle[1]),
    .match          (way_match[0]),
    .slot_valid     (way_slot_valid[0]),
    .hit_word       (way_hit_word[0])
  );

  fle_slice_way u_way1 (
    .clk            (clk),
    .test_enable    (test_enable),
    .address        (issue_bucket1),
    .read           (issue_read),
    .key_write      (issue_key_write[3:2]),
    .handle_write   (issue_handle_write[3:2]),
    .key            (issue_key),
    .record_valid   (install_record_valid),
    .record_alt     (install_record_alt1),
    .record_handle  (install_record_handle),
    .record_flags   (install_record_flags),
    .victim_capture (victim_capture),
    .victim_slot    (victim_pointer[0]),
    .victim_key     (victim_key[1]),
    .victim_alt     (victim_alt[1]),
    .victim_handle  (victim_handle[1]),
    .moved_target   (install_victim_target[3:2]),
    .moved_key      (victim_key[0]),
    .moved_alt      (install_victim_alt),
    .moved_handle   (victim_handle[0]),
    .match          (way_match[1]),
    .slot_valid     (way_slot_valid[1]),
    .hit_word       (way_hit_word[1])
  );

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
    s2_outcome_handle <= s1_outcome_handle;
    s2_outcome_status <= s1_outcome_status;
    if ((s1_kind == KIND_REPLAY) && !s1_alloc) begin
      s2_dir <= park_read_dir;
      s2_tag <= park_read_tag;
    end else begin
      s2_dir <= s1_dir;
      s2_tag <= s1_tag;
    end
  end

  // VICTIM WAY
  // The install unit moves its victim pointer on before it uses the victim, so the way is kept here.
  always_ff @(posedge clk) begin
    if (victim_capture) begin
      s2_victim_way <= victim_pointer[1];
    end
  end

  assign s2_victim_alt = s2_victim_way ? victim_alt[1] : victim_alt[0];

  // HIT SELECT
  assign s2_match = {way_match[1], way_match[0]};
  assign s2_slot_valid = {way_slot_valid[1], way_slot_valid[0]};
  assign s2_hit = (s2_match != 4'd0);
  assign hit_word = way_hit_word[0] | way_hit_word[1];
  assign s2_result_handle = (s2_kind == KIND_REPLAY) ? s2_outcome_handle : hit_word[23:0];
  assign s2_result_status = (s2_kind == KIND_REPLAY) ? s2_outcome_status : {hit_word[29:24], 2'd0};

endmodule
