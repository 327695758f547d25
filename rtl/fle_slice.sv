// Flow lookup slice: probe pipeline, miss-status table, park store and install unit.
module fle_slice #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,        // synchronous, from the top's reset register
  input  logic         ring_clk,
  input  logic         ring_rst_n,        // synchronous, from the top's ring reset synchronizer

  // REQUEST CHANNEL
  input  logic         req_valid,
  input  logic [1:0]   req_op,            // 0 lookup, 1 invalidate, 2 flush
  input  logic         req_dir,
  input  logic [111:0] req_key,
  input  logic [15:0]  req_tag,
  input  logic [7:0]   req_bucket0,
  input  logic [7:0]   req_bucket1,
  output logic [1:0]   req_credit,        // one input FIFO place freed, per direction

  // RESULT CHANNELS
  output logic         res0_valid,
  output logic [15:0]  res0_tag,
  output logic [23:0]  res0_handle,
  output logic [7:0]   res0_status,
  input  logic         res0_credit,       // one top result queue place freed
  output logic         res1_valid,
  output logic [15:0]  res1_tag,
  output logic [23:0]  res1_handle,
  output logic [7:0]   res1_status,
  input  logic         res1_credit,

  // FETCH REQUESTS
  output logic         fetch_valid,
  output logic [3:0]   fetch_entry,
  output logic [7:0]   fetch_bucket,
  output logic [11:0]  fetch_fold,
  input  logic         fetch_ready,       // register output of the top

  // FILL BUS
  input  logic         fill_valid,        // this slice's valid on the shared bus
  input  logic         fill_beat,         // 0 first beat, 1 second beat
  input  logic [3:0]   fill_entry,
  input  logic         fill_error,
  input  logic [255:0] fill_data,
  output logic         fill_credit,       // the line buffer is free again

  // STATUS
  output logic         idle,
  output logic         maint_done,        // pulse: an invalidate or flush has finished

  // RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int INPUT_DEPTH = 8;
  localparam int RESULT_DEPTH = 4;
  localparam int RESULT_CREDITS = 4;

  // LOCAL RESET
  logic [1:0]   reset_pipe;
  logic         rst_n;

  // INPUT AND ARBITER
  logic         lookup_taken;
  logic         fifo_empty;
  logic         command_take;
  logic         command_flush;
  logic [111:0] command_key;
  logic [7:0]   command_bucket0;
  logic [7:0]   command_bucket1;
  logic         replay_go;
  logic         replay_no_room;
  logic         issue_valid;
  logic [2:0]   issue_kind;
  logic         issue_read;
  logic [3:0]   issue_key_write;
  logic [3:0]   issue_handle_write;
  logic [111:0] issue_key;
  logic         issue_dir;
  logic [15:0]  issue_tag;
  logic [7:0]   issue_bucket0;
  logic [7:0]   issue_bucket1;
  logic [3:0]   issue_entry;
  logic         issue_alloc;

  // PROBE PIPELINE
  logic         s1_valid;
  logic [2:0]   s1_kind;
  logic [111:0] s1_key;
  logic [3:0]   s1_entry;
  logic [23:0]  s1_outcome_handle;
  logic [7:0]   s1_outcome_status;
  logic         s2_valid;
  logic [2:0]   s2_kind;
  logic [111:0] s2_key;
  logic         s2_dir;
  logic [15:0]  s2_tag;
  logic [7:0]   s2_bucket0;
  logic [7:0]   s2_bucket1;
  logic [11:0]  s2_fold;
  logic [3:0]   s2_entry;
  logic [3:0]   s2_match;
  logic [3:0]   s2_slot_valid;
  logic         s2_hit;
  logic [7:0]   s2_victim_alt;
  logic [23:0]  s2_result_handle;
  logic [7:0]   s2_result_status;

  // MISS STAGE
  logic         s2_lookup;
  logic         s2_allocate;
  logic         s2_park;
  logic [MSHR_ENTRIES-1:0] s2_park_select;
  logic         s2_hit_result;
  logic         s2_result;
  logic         retire;
  logic         mshr_busy;

  // REPLAYS AND PARK STORE
  logic [MSHR_ENTRIES-1:0] entry_ready;
  logic [MSHR_ENTRIES-1:0] entry_alloc_pending;
  logic [MSHR_ENTRIES-1:0] list_nonempty;
  logic [MSHR_ENTRIES-1:0] list_head_dir;
  logic [15:0]  replay_entry_tag;
  logic [MSHR_ENTRIES-1:0] alloc_dir;
  logic         replay_valid;
  logic         replay_alloc;
  logic [3:0]   replay_entry;
  logic [MSHR_ENTRIES-1:0] replay_select;
  logic         replay_dir;
  logic [15:0]  replay_tag;
  logic [15:0]  park_read_tag;
  logic         park_read_dir;

  // FETCH QUEUE
  logic [MSHR_ENTRIES-1:0] fetch_request;
  logic [MSHR_ENTRIES-1:0] fetch_take_select;
  logic [7:0]   fetch_take_bucket;
  logic [11:0]  fetch_take_fold;
  logic         fetch_sent;

  // LINE AND INSTALL UNIT
  logic         line_full;
  logic [3:0]   line_entry;
  logic         line_error;
  logic [111:0] record_key [3];
  logic [23:0]  record_handle [3];
  logic [5:0]   record_flags [3];
  logic [2:0]   record_valid;
  logic         line_release;
  logic         install_idle;
  logic [3:0]   install_entry;
  logic         install_entry_valid;
  logic [111:0] install_entry_key;
  logic [7:0]   install_entry_bucket0;
  logic [7:0]   install_entry_bucket1;
  logic         install_entry_second;
  logic         install_entry_mark;
  logic         marked;
  logic         outcome_write;
  logic [23:0]  outcome_handle;
  logic [7:0]   outcome_status;
  logic         start_replay;
  logic         request_second;
  logic         install_valid;
  logic [2:0]   install_kind;
  logic         install_read;
  logic [3:0]   install_key_write;
  logic [3:0]   install_handle_write;
  logic [111:0] install_key;
  logic [7:0]   install_address0;
  logic [7:0]   install_address1;
  logic         install_record_valid;
  logic [7:0]   install_record_alt0;
  logic [7:0]   install_record_alt1;
  logic [23:0]  install_record_handle;
  logic [5:0]   install_record_flags;
  logic [3:0]   install_victim_target;
  logic [7:0]   install_victim_alt;
  logic [1:0]   victim_pointer;
  logic         install_event;
  logic         victim_drop_event;
  logic         unresolved_event;
  logic         install_busy;

  // RESULTS
  logic [1:0]   result_sent;
  logic [1:0]   result_empty;

  // LOCAL RESET
  // Two more stages after the top's reset register, so the reset reaches the far side of the slice in time.
  always_ff @(posedge core_clk) begin
    reset_pipe <= {reset_pipe[0], core_rst_n};
  end

  assign rst_n = reset_pipe[1];

  // INPUT AND ARBITER
  fle_slice_issue #(
    .MSHR_ENTRIES (MSHR_ENTRIES),
    .INPUT_DEPTH  (INPUT_DEPTH),
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_issue (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .test_enable          (scan_en),
    .req_valid            (req_valid),
    .req_op               (req_op),
    .req_dir              (req_dir),
    .req_key              (req_key),
    .req_tag              (req_tag),
    .req_bucket0          (req_bucket0),
    .req_bucket1          (req_bucket1),
    .req_credit           (req_credit),
    .lookup_taken         (lookup_taken),
    .fifo_empty           (fifo_empty),
    .install_valid        (install_valid),
    .install_kind         (install_kind),
    .install_read         (install_read),
    .install_key_write    (install_key_write),
    .install_handle_write (install_handle_write),
    .install_key          (install_key),
    .install_address0     (install_address0),
    .install_address1     (install_address1),
    .install_idle         (install_idle),
    .command_take         (command_take),
    .command_flush        (command_flush),
    .command_key          (command_key),
    .command_bucket0      (command_bucket0),
    .command_bucket1      (command_bucket1),
    .replay_valid         (replay_valid),
    .replay_alloc         (replay_alloc),
    .replay_entry         (replay_entry),
    .replay_dir           (replay_dir),
    .replay_tag           (replay_tag),
    .park_busy            (s2_lookup),
    .replay_go            (replay_go),
    .replay_no_room       (replay_no_room),
    .s2_lookup            (s2_lookup),
    .s2_dir               (s2_dir),
    .s2_allocate          (s2_allocate),
    .s2_park              (s2_park),
    .s2_result            (s2_result),
    .retire               (retire),
    .result_sent          (result_sent),
    .issue_valid          (issue_valid),
    .issue_kind           (issue_kind),
    .issue_read           (issue_read),
    .issue_key_write      (issue_key_write),
    .issue_handle_write   (issue_handle_write),
    .issue_key            (issue_key),
    .issue_dir            (issue_dir),
    .issue_tag            (issue_tag),
    .issue_bucket0        (issue_bucket0),
    .issue_bucket1        (issue_bucket1),
    .issue_entry          (issue_entry),
    .issue_alloc          (issue_alloc)
  );

  // PROBE PIPELINE
  fle_slice_probe u_probe (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .issue_valid           (issue_valid),
    .issue_kind            (issue_kind),
    .issue_read            (issue_read),
    .issue_key_write       (issue_key_write),
    .issue_handle_write    (issue_handle_write),
    .issue_key             (issue_key),
    .issue_dir             (issue_dir),
    .issue_tag             (issue_tag),
    .issue_bucket0         (issue_bucket0),
    .issue_bucket1         (issue_bucket1),
    .issue_entry           (issue_entry),
    .issue_alloc           (issue_alloc),
    .install_record_valid  (install_record_valid),
    .install_record_alt0   (install_record_alt0),
    .install_record_alt1   (install_record_alt1),
    .install_record_handle (install_record_handle),
    .install_record_flags  (install_record_flags),
    .install_victim_target (install_victim_target),
    .install_victim_alt    (install_victim_alt),
    .victim_pointer        (victim_pointer),
    .park_read_tag         (park_read_tag),
    .park_read_dir         (park_read_dir),
    .s1_outcome_handle     (s1_outcome_handle),
    .s1_outcome_status     (s1_outcome_status),
    .s1_valid              (s1_valid),
    .s1_kind               (s1_kind),
    .s1_key                (s1_key),
    .s1_entry              (s1_entry),
    .s2_valid              (s2_valid),
    .s2_kind               (s2_kind),
    .s2_key                (s2_key),
    .s2_dir                (s2_dir),
    .s2_tag                (s2_tag),
    .s2_bucket0            (s2_bucket0),
    .s2_bucket1            (s2_bucket1),
    .s2_fold               (s2_fold),
    .s2_entry              (s2_entry),
    .s2_match              (s2_match),
    .s2_slot_valid         (s2_slot_valid),
    .s2_hit                (s2_hit),
    .s2_victim_alt         (s2_victim_alt),
    .s2_result_handle      (s2_result_handle),
    .s2_result_status      (s2_result_status)
  );

  // MISS-STATUS TABLE
  fle_slice_mshr #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_mshr (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .s1_valid              (s1_valid),
    .s1_kind               (s1_kind),
    .s1_key                (s1_key),
    .s1_entry              (s1_entry),
    .s1_outcome_handle     (s1_outcome_handle),
    .s1_outcome_status     (s1_outcome_status),
    .s2_valid              (s2_valid),
    .s2_kind               (s2_kind),
    .s2_key                (s2_key),
    .s2_dir                (s2_dir),
    .s2_tag                (s2_tag),
    .s2_bucket0            (s2_bucket0),
    .s2_bucket1            (s2_bucket1),
    .s2_fold               (s2_fold),
    .s2_entry              (s2_entry),
    .s2_hit                (s2_hit),
    .s2_lookup             (s2_lookup),
    .s2_allocate           (s2_allocate),
    .s2_park               (s2_park),
    .s2_park_select        (s2_park_select),
    .s2_hit_result         (s2_hit_result),
    .s2_result             (s2_result),
    .retire                (retire),
    .replay_go             (replay_go),
    .replay_alloc          (replay_alloc),
    .replay_entry          (replay_entry),
    .replay_select         (replay_select),
    .list_nonempty         (list_nonempty),
    .entry_ready           (entry_ready),
    .entry_alloc_pending   (entry_alloc_pending),
    .replay_entry_tag      (replay_entry_tag),
    .alloc_dir             (alloc_dir),
    .fetch_request         (fetch_request),
    .fetch_take_select     (fetch_take_select),
    .fetch_take_bucket     (fetch_take_bucket),
    .fetch_take_fold       (fetch_take_fold),
    .install_entry         (install_entry),
    .install_entry_valid   (install_entry_valid),
    .install_entry_key     (install_entry_key),
    .install_entry_bucket0 (install_entry_bucket0),
    .install_entry_bucket1 (install_entry_bucket1),
    .install_entry_second  (install_entry_second),
    .install_entry_mark    (install_entry_mark),
    .outcome_write         (outcome_write),
    .outcome_handle        (outcome_handle),
    .outcome_status        (outcome_status),
    .start_replay          (start_replay),
    .request_second        (request_second),
    .marked                (marked),
    .busy                  (mshr_busy)
  );

  // PARK STORE
  fle_slice_park #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_park (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .append         (s2_park),
    .append_select  (s2_park_select),
    .append_dir     (s2_dir),
    .append_tag     (s2_tag),
    .release_row    (replay_go && !replay_alloc),
    .release_select (replay_select),
    .read_tag       (park_read_tag),
    .read_dir       (park_read_dir),
    .list_nonempty  (list_nonempty),
    .list_head_dir  (list_head_dir)
  );

  // REPLAYS
  fle_slice_replay #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_replay (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .entry_ready         (entry_ready),
    .entry_alloc_pending (entry_alloc_pending),
    .list_nonempty       (list_nonempty),
    .list_head_dir       (list_head_dir),
    .entry_tag           (replay_entry_tag),
    .alloc_dir           (alloc_dir),
    .replay_no_room      (replay_no_room),
    .replay_valid        (replay_valid),
    .replay_alloc        (replay_alloc),
    .replay_entry        (replay_entry),
    .replay_select       (replay_select),
    .replay_dir          (replay_dir),
    .replay_tag          (replay_tag)
  );

  // FETCH QUEUE
  fle_slice_fetch #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_fetch (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .fetch_request     (fetch_request),
    .fetch_take_select (fetch_take_select),
    .fetch_take_bucket (fetch_take_bucket),
    .fetch_take_fold   (fetch_take_fold),
    .fetch_valid       (fetch_valid),
    .fetch_entry       (fetch_entry),
    .fetch_bucket      (fetch_bucket),
    .fetch_fold        (fetch_fold),
    .fetch_ready       (fetch_ready),
    .fetch_sent        (fetch_sent)
  );

  // FILL LINE BUFFER
  fle_slice_fill u_fill (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .fill_valid    (fill_valid),
    .fill_beat     (fill_beat),
    .fill_entry    (fill_entry),
    .fill_error    (fill_error),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .line_full     (line_full),
    .line_entry    (line_entry),
    .line_error    (line_error),
    .record_key    (record_key),
    .record_handle (record_handle),
    .record_flags  (record_flags),
    .record_valid  (record_valid),
    .line_release  (line_release)
  );

  // INSTALL UNIT
  fle_slice_install u_install (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .install_idle          (install_idle),
    .command_take          (command_take),
    .command_flush         (command_flush),
    .command_key           (command_key),
    .command_bucket0       (command_bucket0),
    .command_bucket1       (command_bucket1),
    .line_full             (line_full),
    .line_entry            (line_entry),
    .line_error            (line_error),
    .record_key            (record_key),
    .record_handle         (record_handle),
    .record_flags          (record_flags),
    .record_valid          (record_valid),
    .line_release          (line_release),
    .install_entry         (install_entry),
    .install_entry_valid   (install_entry_valid),
    .install_entry_key     (install_entry_key),
    .install_entry_bucket0 (install_entry_bucket0),
    .install_entry_bucket1 (install_entry_bucket1),
    .install_entry_second  (install_entry_second),
    .install_entry_mark    (install_entry_mark),
    .marked                (marked),
    .outcome_write         (outcome_write),
    .outcome_handle        (outcome_handle),
    .outcome_status        (outcome_status),
    .start_replay          (start_replay),
    .request_second        (request_second),
    .s2_valid              (s2_valid),
    .s2_kind               (s2_kind),
    .s2_match              (s2_match),
    .s2_slot_valid         (s2_slot_valid),
    .s2_victim_alt         (s2_victim_alt),
    .install_valid         (install_valid),
    .install_kind          (install_kind),
    .install_read          (install_read),
    .install_key_write     (install_key_write),
    .install_handle_write  (install_handle_write),
    .install_key           (install_key),
    .install_address0      (install_address0),
    .install_address1      (install_address1),
    .install_record_valid  (install_record_valid),
    .install_record_alt0   (install_record_alt0),
    .install_record_alt1   (install_record_alt1),
    .install_record_handle (install_record_handle),
    .install_record_flags  (install_record_flags),
    .install_victim_target (install_victim_target),
    .install_victim_alt    (install_victim_alt),
    .victim_pointer        (victim_pointer),
    .maint_done            (maint_done),
    .install_event         (install_event),
    .victim_drop_event     (victim_drop_event),
    .unresolved_event      (unresolved_event),
    .busy                  (install_busy)
  );

  // RESULT QUEUES
  fle_slice_results #(
    .DEPTH   (RESULT_DEPTH),
    .CREDITS (RESULT_CREDITS)
  ) u_results0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (s2_result && !s2_dir),
    .push_tag    (s2_tag),
    .push_handle (s2_result_handle),
    .push_status (s2_result_status),
    .res_valid   (res0_valid),
    .res_tag     (res0_tag),
    .res_handle  (res0_handle),
    .res_status  (res0_status),
    .res_credit  (res0_credit),
    .sent        (result_sent[0]),
    .empty       (result_empty[0])
  );

  fle_slice_results #(
    .DEPTH   (RESULT_DEPTH),
    .CREDITS (RESULT_CREDITS)
  ) u_results1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (s2_result && s2_dir),
    .push_tag    (s2_tag),
    .push_handle (s2_result_handle),
    .push_status (s2_result_status),
    .res_valid   (res1_valid),
    .res_tag     (res1_tag),
    .res_handle  (res1_handle),
    .res_status  (res1_status),
    .res_credit  (res1_credit),
    .sent        (result_sent[1]),
    .empty       (result_empty[1])
  );

  // IDLE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= fifo_empty && !s1_valid && !s2_valid && !mshr_busy && !fetch_valid
           && !install_busy && (result_empty == 2'b11);
    end
  end

  // COUNTERS AND RING NODE
  fle_slice_status u_status (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .lookup_event      (lookup_taken),
    .hit_event         (s2_hit_result),
    .miss_event        (s2_allocate),
    .park_event        (s2_park),
    .fetch_event       (fetch_sent),
    .install_event     (install_event),
    .victim_drop_event (victim_drop_event),
    .unresolved_event  (unresolved_event),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // SCAN
  // The chains are stitched in the netlist, so the outputs are tied low here.
  assign scan_out = 2'b00;

endmodule
