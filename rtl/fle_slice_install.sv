// Install unit: the only table writer, for fills, invalidates and flushes.
module fle_slice_install (
  input  logic         clk,
  input  logic         rst_n,

  // MAINTENANCE COMMANDS
  output logic         install_idle,
  input  logic         command_take,
  input  logic         command_flush,
  input  logic [111:0] command_key,
  input  logic [7:0]   command_bucket0,
  input  logic [7:0]   command_bucket1,

  // LINE
  input  logic         line_full,
  input  logic [3:0]   line_entry,
  input  logic         line_error,
  input  logic [111:0] record_key [3],
  input  logic [23:0]  record_handle [3],
  input  logic [5:0]   record_flags [3],
  input  logic [2:0]   record_valid,
  output logic         line_release,

  // MISS-STATUS ENTRY
  output logic [3:0]   install_entry,
  input  logic         install_entry_valid,
  input  logic [111:0] install_entry_key,
  input  logic [7:0]   install_entry_bucket0,
  input  logic [7:0]   install_entry_bucket1,
  input  logic         install_entry_second,
  input  logic         install_entry_mark,
  input  logic         marked,            // a valid entry holds the no-install mark or takes it now
  output logic         outcome_write,
  output logic [23:0]  outcome_handle,
  output logic [7:0]   outcome_status,
  output logic         start_replay,
  output logic         request_second,

  // PROBE RESULTS
  input  logic         s2_valid,
  input  logic [2:0]   s2_kind,
  input  logic [3:0]   s2_match,
  input  logic [3:0]   s2_slot_valid,
  input  logic [7:0]   s2_victim_alt,

  // PIPELINE OPERATION
  output logic         install_valid,
  output logic [2:0]   install_kind,
  output logic         install_read,
  output logic [3:0]   install_key_write,
  output logic [3:0]   install_handle_write,
  output logic [111:0] install_key,
  output logic [7:0]   install_address0,
  output logic [7:0]   install_address1,
  output logic         install_record_valid,
  output logic [7:0]   install_record_alt0,
  output logic [7:0]   install_record_alt1,
  output logic [23:0]  install_record_handle,
  output logic [5:0]   install_record_flags,
  output logic [3:0]   install_victim_target,
  output logic [7:0]   install_victim_alt,
  output logic [1:0]   victim_pointer,

  // STATUS
  output logic         maint_done,
  output logic         install_event,
  output logic         victim_drop_event,
  output logic         unresolved_event,
  output logic         busy
);

  localparam logic [2:0] KIND_PROBE = 3'd2;
  localparam logic [2:0] KIND_VICTIM = 3'd3;
  localparam logic [2:0] KIND_INVALIDATE = 3'd4;
  localparam logic [2:0] KIND_WRITE = 3'd5;
  localparam logic [2:0] KIND_FLUSH = 3'd6;

  localparam logic [1:0] CODE_FILLED = 2'd1;
  localparam logic [7:0] STATUS_NOT_FOUND = 8'd2;
  localparam logic [7:0] STATUS_ERROR = 8'd3;

  typedef enum logic [3:0] {
    IDLE,
    FLUSH,
    LOAD,
    MATCH,
    RESOLVE,
    PROBE,
    PROBE_WAIT,
    VICTIM,
    VICTIM_WAIT,
    WRITE,
    INVALIDATE,
    INVALIDATE_WAIT,
    INVALIDATE_WRITE
  } state_type;

  state_type   state;
  state_type   next_state;
  logic        flush_command;        // the flush was a command and ends with maint_done
  logic        command_end;          // the command's last operation has passed
  logic        done_wait;            // the command has ended, its marked entries have not retired
  logic [7:0]  flush_bucket;
  logic [3:0]  work_entry;
  logic [111:0] key;
  logic [7:0]  bucket0;
  logic [7:0]  bucket1;
  logic        second;
  logic        mark;
  logic [23:0] handle;
  logic [5:0]  flags;
  logic        found;                // the key is in the line
  logic        error;                // the line came with an error flag
  logic [3:0]  record_slot;          // one-hot slot for the record
  logic [3:0]  victim_target;        // one-hot slot for the moved victim
  logic        victim_way;
  logic [3:0]  clear_slots;
  logic [2:0]  record_hit;
  logic [23:0] hit_handle;
  logic [5:0]  hit_flags;
  logic [3:0]  matched_slot;
  logic [3:0]  free_slot;
  logic [1:0]  other_free;
  logic        s2_probe;
  logic        s2_victim;
  logic        s2_invalidate;

  // RECORD SEARCH
  always_comb begin
    hit_handle = '0;
    hit_flags = '0;
    for (int r = 0; r < 3; r++) begin
      record_hit[r] = record_valid[r] && (record_key[r] == key);
    end
    for (int r = 2; r >= 0; r--) begin
      if (record_hit[r]) begin
        hit_handle = record_handle[r];
        hit_flags = record_flags[r];
      end
    end
  end

  // SLOT CHOICE
  assign matched_slot = s2_match & (~s2_match + 1'b1);
  assign free_slot = ~s2_slot_valid & (s2_slot_valid + 1'b1);
  assign other_free = victim_way ? ~s2_slot_valid[1:0] : ~s2_slot_valid[3:2];

  assign s2_probe = s2_valid && (s2_kind == KIND_PROBE);
  assign s2_victim = s2_valid && (s2_kind == KIND_VICTIM);
  assign s2_invalidate = s2_valid && (s2_kind == KIND_INVALIDATE);

  // STATE MACHINE
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (command_take) begin
          next_state = command_flush ? FLUSH : INVALIDATE;
        end else if (line_full) begin
          next_state = LOAD;
        end
      end
      FLUSH: begin
        if (flush_bucket == 8'd255) begin
          next_state = IDLE;
        end
      end
      LOAD: begin
        next_state = MATCH;
      end
      MATCH: begin
        next_state = RESOLVE;
      end
      RESOLVE: begin
        next_state = (!error && found && !mark) ? PROBE : IDLE;
      end
      PROBE: begin
        next_state = PROBE_WAIT;
      end
      PROBE_WAIT: begin
        if (s2_probe) begin
          next_state = ((s2_match == '0) && (s2_slot_valid == 4'b1111)) ? VICTIM : WRITE;
        end
      end
      VICTIM: begin
        next_state = VICTIM_WAIT;
      end
      VICTIM_WAIT: begin
        if (s2_victim) begin
          next_state = WRITE;
        end
      end
      WRITE: begin
        next_state = IDLE;
      end
      INVALIDATE: begin
        next_state = INVALIDATE_WAIT;
      end
      INVALIDATE_WAIT: begin
        if (s2_invalidate) begin
          next_state = (s2_match != '0) ? INVALIDATE_WRITE : IDLE;
        end
      end
      INVALIDATE_WRITE: begin
        next_state = IDLE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // COMMAND DONE
  // The done waits for every entry that the command marked to retire, so that no later lookup
  // parks behind one of them. Lines are still served meanwhile, because those entries need
  // their fills.
  assign command_end = ((state == FLUSH) && (next_state == IDLE) && flush_command)
                    || ((state == INVALIDATE_WAIT) && (next_state == IDLE))
                    || (state == INVALIDATE_WRITE);

  // The operation flag is a register of its own because it selects the macro addresses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH;
      install_valid <= 1'b1;
      flush_command <= 1'b0;
      flush_bucket <= '0;
      victim_pointer <= '0;
      maint_done <= 1'b0;
      done_wait <= 1'b0;
    end else begin
      state <= next_state;
      install_valid <= (next_state == FLUSH) || (next_state == PROBE) || (next_state == VICTIM)
                    || (next_state == WRITE) || (next_state == INVALIDATE) || (next_state == INVALIDATE_WRITE);
      maint_done <= (command_end || done_wait) && !marked;
      done_wait <= (command_end || done_wait) && marked;
      if ((state == IDLE) && command_take) begin
        flush_command <= 1'b1;
        flush_bucket <= '0;
      end
      if (state == FLUSH) begin
        flush_bucket <= flush_bucket + 1'b1;
      end
      if ((state == PROBE_WAIT) && (next_state == VICTIM)) begin
        victim_pointer <= victim_pointer + 1'b1;
      end
    end
  end

  // WORK REGISTERS
  always_ff @(posedge clk) begin
    if ((state == IDLE) && command_take) begin
      key <= command_key;
      bucket0 <= command_bucket0;
      bucket1 <= command_bucket1;
    end
    if ((state == IDLE) && !command_take && line_full) begin
      work_entry <= line_entry;
    end
    if (state == LOAD) begin
      key <= install_entry_key;
      bucket0 <= install_entry_bucket0;
      bucket1 <= install_entry_bucket1;
      second <= install_entry_second;
      mark <= install_entry_mark;
    end
    if (state == MATCH) begin
      handle <= hit_handle;
      flags <= hit_flags;
      found <= (record_hit != '0);
      error <= line_error;
    end
    if (s2_probe && (state == PROBE_WAIT)) begin
      victim_target <= '0;
      if (s2_match != '0) begin
        record_slot <= matched_slot;
      end else if (s2_slot_valid != 4'b1111) begin
        record_slot <= free_slot;
      end else begin
        record_slot <= 4'b0001 << victim_pointer;
        victim_way <= victim_pointer[1];
      end
    end
    if (s2_victim && (state == VICTIM_WAIT)) begin
      if (other_free[0]) begin
        victim_target <= victim_way ? 4'b0001 : 4'b0100;
      end else if (other_free[1]) begin
        victim_target <= victim_way ? 4'b0010 : 4'b1000;
      end
    end
    if (s2_invalidate && (state == INVALIDATE_WAIT)) begin
      clear_slots <= s2_match;
    end
  end

  // MISS-STATUS UPDATES
  assign install_entry = work_entry;
  assign line_release = (state == RESOLVE);
  assign outcome_write = (state == RESOLVE) && (error || found || second);
  assign request_second = (state == RESOLVE) && !error && !found && !second;
  assign start_replay = ((state == RESOLVE) && (error || (found && mark) || (!found && second)))
                     || (state == WRITE);

  always_comb begin
    if (error) begin
      outcome_handle = '0;
      outcome_status = STATUS_ERROR;
    end else if (found) begin
      outcome_handle = handle;
      outcome_status = {flags, CODE_FILLED};
    end else begin
      outcome_handle = '0;
      outcome_status = STATUS_NOT_FOUND;
    end
  end

  // PIPELINE OPERATION
  always_comb begin
    install_kind = KIND_WRITE;
    install_read = 1'b0;
    install_key_write = '0;
    install_handle_write = '0;
    install_address0 = bucket0;
    install_address1 = bucket1;
    case (state)
      FLUSH: begin
        install_kind = KIND_FLUSH;
        install_key_write = 4'b1111;
        install_address0 = flush_bucket;
        install_address1 = flush_bucket;
      end
      PROBE: begin
        install_kind = KIND_PROBE;
        install_read = 1'b1;
      end
      VICTIM: begin
        install_kind = KIND_VICTIM;
        install_read = 1'b1;
        if (victim_way) begin
          install_address0 = s2_victim_alt;
        end else begin
          install_address1 = s2_victim_alt;
        end
      end
      WRITE: begin
        install_key_write = record_slot | victim_target;
        install_handle_write = record_slot | victim_target;
        if (victim_target[1:0] != 2'b00) begin
          install_address0 = s2_victim_alt;
        end
        if (victim_target[3:2] != 2'b00) begin
          install_address1 = s2_victim_alt;
        end
      end
      INVALIDATE: begin
        install_kind = KIND_INVALIDATE;
        install_read = 1'b1;
      end
      INVALIDATE_WRITE: begin
        install_key_write = clear_slots;
      end
      default: begin
      end
    endcase
  end

  assign install_key = key;
  assign install_record_valid = (state == WRITE);
  assign install_record_alt0 = bucket1;
  assign install_record_alt1 = bucket0;
  assign install_record_handle = handle;
  assign install_record_flags = flags;
  assign install_victim_target = (state == WRITE) ? victim_target : 4'b0000;
  assign install_victim_alt = victim_way ? bucket1 : bucket0;

  // STATUS
  assign install_idle = (state == IDLE);
  assign install_event = (state == WRITE);
  assign victim_drop_event = s2_victim && (state == VICTIM_WAIT) && (other_free == 2'b00);
  assign unresolved_event = (state == RESOLVE) && (error || (!found && second));
  assign busy = (state != IDLE) || line_full;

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

  fill_for_valid_entry: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !((state == LOAD) && !install_entry_valid));

endmodule
