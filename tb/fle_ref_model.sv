package fle_ref_pkg;
  import fle_tb_pkg::*;

  // ERROR LOG
  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // DRAM FLOW TABLE
  // The table as software keeps it: three records per 64-byte bucket, a key in its first
  // bucket when that has room and otherwise in its second, and per bucket an optional read
  // error on either beat.
  class fle_dram_table;
    secret_t     secret;
    bit [11:0]   base;
    bit [511:0]  lines [index_t];
    bit [1:0]    errors [index_t];

    function new();
      secret = '0;
      base   = '0;
    endfunction

    function void clear();
      lines.delete();
      errors.delete();
    endfunction

    function bit [511:0] line(index_t index);
      bit [511:0] value;
      value = lines.exists(index) ? lines[index] : '0;
      // Bits 511 to 480 are ignored by the engine, so they carry a pattern.
      value[511:480] = {index[15:0], ~index[15:0]};
      return value;
    endfunction

    function bit [159:0] record(index_t index, int slot);
      bit [511:0] value;
      value = line(index);
      return value[160 * slot +: 160];
    endfunction

    function void set_record(index_t index, int slot, bit [159:0] value);
      bit [511:0] whole;
      whole = lines.exists(index) ? lines[index] : '0;
      whole[160 * slot +: 160] = value;
      lines[index] = whole;
    endfunction

    function int free_slot(index_t index);
      for (int slot = 0; slot < 3; slot++) begin
        bit [159:0] value;
        value = record(index, slot);
        if (!value[143])
          return slot;
      end
      return -1;
    endfunction

    function int find_slot(index_t index, key_t key);
      for (int slot = 0; slot < 3; slot++) begin
        bit [159:0] value;
        value = record(index, slot);
        if (value[143] && value[111:0] == key)
          return slot;
      end
      return -1;
    endfunction

    function index_t index_of(key_t key, int which);
      return dram_index(key, secret, which);
    endfunction

    // Software placement. Returns the bucket used, or -1 when both are full.
    function int place(key_t key, bit [23:0] handle, bit [5:0] flags);
      for (int which = 0; which < 2; which++) begin
        index_t index;
        int slot;
        index = index_of(key, which);
        slot = free_slot(index);
        if (slot >= 0) begin
          set_record(index, slot, make_record(key, handle, flags, 1'b1));
          return which;
        end
      end
      return -1;
    endfunction

    function void fill(index_t index, fle_random random);
      int slot;
      slot = free_slot(index);
      while (slot >= 0) begin
        set_record(index, slot, random.filler());
        slot = free_slot(index);
      end
    endfunction

    function void remove(key_t key);
      for (int which = 0; which < 2; which++) begin
        index_t index;
        int slot;
        index = index_of(key, which);
        slot = find_slot(index, key);
        if (slot >= 0)
          set_record(index, slot, '0);
      end
    endfunction

    function void set_error(index_t index, bit [1:0] beats);
      errors[index] = beats;
    endfunction

    function bit [1:0] error_beats(index_t index);
      return errors.exists(index) ? errors[index] : 2'b00;
    endfunction

    // The outcome that a fetch of this key ends with.
    function void outcome(key_t key, output bit [1:0] code, output bit [23:0] handle, output bit [5:0] flags);
      code   = CODE_NOT_FOUND;
      handle = '0;
      flags  = '0;
      for (int which = 0; which < 2; which++) begin
        index_t index;
        int slot;
        index = index_of(key, which);
        if (error_beats(index) != 2'b00) begin
          code = CODE_ERROR;
          return;
        end
        slot = find_slot(index, key);
        if (slot >= 0) begin
          bit [159:0] value;
          value  = record(index, slot);
          code   = CODE_FILLED;
          handle = value[135:112];
          flags  = value[141:136];
          return;
        end
      end
    endfunction

    // Whether a fetch of this bucket follows from a miss of the key.
    function bit fetch_follows(key_t key, index_t index);
      index_t first;
      first = index_of(key, 0);
      if (index == first)
        return 1'b1;
      if (index != index_of(key, 1))
        return 1'b0;
      return error_beats(first) == 2'b00 && find_slot(first, key) < 0;
    endfunction
  endclass

  // SCOREBOARD
  typedef struct {
    key_t       key;
    bit [15:0]  tag;
    longint     accepted;
    int         expect_code;
    bit         allow_hit;
    bit [1:0]   slice;
  } lookup_t;

  class fle_ref_model;
    fle_dram_table dram;
    lookup_t outstanding0[$];
    lookup_t outstanding1[$];

    // Statistics
    longint accepted_count[2];
    longint result_count[2];
    longint code_count[4];
    longint slice_lookups[4];
    longint slice_hits[4];
    longint slice_codes[4][4];
    longint last_latency[2];
    int     last_code[2];
    longint last_result_cycle;

    // Keys looked up on each port since the table last lost them. A HIT needs an install, and
    // that needs another lookup of the key: an earlier one on the same port, because a port's
    // lookups of one key reach the slice in order, or any on the other port.
    bit     seen0 [key_t];
    bit     seen1 [key_t];
    bit     maint_active;
    bit     maint_all;
    key_t   maint_key;
    bit     maint_touched [key_t];

    // Keys whose table place no other flow can take, so a HIT on a port is never followed
    // by a FILLED there.
    bit     settled [key_t];
    bit     settled_hit0 [key_t];
    bit     settled_hit1 [key_t];

    // Lookups of a key accepted up to this cycle were waiting for a fetch, so none is a HIT.
    longint no_hit_until [key_t];

    // A record deleted in DRAM while a marked fetch still carried it. Lookups accepted up to
    // stale_until may get it, later ones never.
    bit [159:0] stale_record [key_t];
    longint     stale_until [key_t];

    function new();
      dram = new();
      for (int i = 0; i < 2; i++) begin
        accepted_count[i] = 0;
        result_count[i]   = 0;
        last_latency[i]   = 0;
        last_code[i]      = 0;
      end
      for (int i = 0; i < 4; i++) begin
        code_count[i]    = 0;
        slice_lookups[i] = 0;
        slice_hits[i]    = 0;
        for (int j = 0; j < 4; j++)
          slice_codes[i][j] = 0;
      end
      last_result_cycle = 0;
      maint_active = 1'b0;
      maint_all    = 1'b0;
      maint_key    = '0;
    endfunction

    function int outstanding(int port);
      return port == 0 ? outstanding0.size() : outstanding1.size();
    endfunction

    function int total_outstanding();
      return outstanding0.size() + outstanding1.size();
    endfunction

    function bit tag_outstanding(int port, bit [15:0] tag);
      if (port == 0) begin
        foreach (outstanding0[i])
          if (outstanding0[i].tag == tag)
            return 1'b1;
      end else begin
        foreach (outstanding1[i])
          if (outstanding1[i].tag == tag)
            return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit key_outstanding(key_t key);
      foreach (outstanding0[i])
        if (outstanding0[i].key == key)
          return 1'b1;
      foreach (outstanding1[i])
        if (outstanding1[i].key == key)
          return 1'b1;
      return 1'b0;
    endfunction

    // ACCEPTANCE
    function void accept(int port, key_t key, bit [15:0] tag, longint cycle, int expect_code);
      lookup_t entry;
      entry.key         = key;
      entry.tag         = tag;
      entry.accepted    = cycle;
      entry.expect_code = expect_code;
      entry.allow_hit   = port == 0 ? seen0.exists(key) : seen1.exists(key);
      entry.slice       = slice_of(key, dram.secret);
      if (port == 0)
        seen0[key] = 1'b1;
      else
        seen1[key] = 1'b1;
      if (maint_active && (maint_all || maint_key == key))
        maint_touched[key] = 1'b1;
      if (port == 0)
        outstanding0.push_back(entry);
      else
        outstanding1.push_back(entry);
      accepted_count[port]++;
      slice_lookups[entry.slice]++;
    endfunction

    // RESULT
    function void result(int port, bit [15:0] tag, bit [23:0] handle, bit [7:0] status, longint since, longint cycle);
      int         position;
      lookup_t    entry;
      bit [1:0]   code;
      bit [1:0]   expected_code;
      bit [23:0]  expected_handle;
      bit [5:0]   expected_flags;
      bit         code_ok;
      string      text;

      position = -1;
      if (port == 0) begin
        foreach (outstanding0[i])
          if (position < 0 && outstanding0[i].tag == tag)
            position = i;
      end else begin
        foreach (outstanding1[i])
          if (position < 0 && outstanding1[i].tag == tag)
            position = i;
      end
      if (position < 0) begin
        report_error($sformatf("port %0d: result with tag %h matches no accepted lookup (handle %h status %h)", port, tag, handle, status));
        return;
      end
      entry = port == 0 ? outstanding0[position] : outstanding1[position];

      // Per key and port order
      for (int i = 0; i < position; i++) begin
        lookup_t earlier;
        earlier = port == 0 ? outstanding0[i] : outstanding1[i];
        if (earlier.key == entry.key) begin
          report_error($sformatf("port %0d: result of tag %h (accepted cycle %0d) overtakes tag %h (cycle %0d) of the same key %h",
                                 port, tag, entry.accepted, earlier.tag, earlier.accepted, entry.key));
          break;
        end
      end
      if (port == 0)
        outstanding0.delete(position);
      else
        outstanding1.delete(position);

      // Outcome
      code = status[1:0];
      dram.outcome(entry.key, expected_code, expected_handle, expected_flags);
      if (port == 0 ? seen1.exists(entry.key) : seen0.exists(entry.key))
        entry.allow_hit = 1'b1;
      if (no_hit_until.exists(entry.key) && entry.accepted <= no_hit_until[entry.key])
        entry.allow_hit = 1'b0;
      if (entry.expect_code != CODE_ANY)
        code_ok = code == entry.expect_code[1:0];
      else if (expected_code == CODE_FILLED)
        code_ok = code == CODE_FILLED || (code == CODE_HIT && entry.allow_hit);
      else
        code_ok = code == expected_code;
      if (code == CODE_HIT || code == CODE_FILLED) begin
        if (expected_code != CODE_FILLED)
          code_ok = 1'b0;
      end else begin
        expected_handle = '0;
        expected_flags  = '0;
      end
      if (stale_record.exists(entry.key) && entry.accepted <= stale_until[entry.key] && (code == CODE_HIT || code == CODE_FILLED)
          && handle == stale_record[entry.key][135:112] && status == make_status(code, stale_record[entry.key][141:136])) begin
        code_ok         = 1'b1;
        expected_handle = handle;
        expected_flags  = stale_record[entry.key][141:136];
      end
      if (!code_ok || handle != expected_handle || status != make_status(code, expected_flags)) begin
        text = entry.expect_code != CODE_ANY ? code_name(entry.expect_code)
             : expected_code == CODE_FILLED ? (entry.allow_hit ? "HIT or FILLED" : "FILLED") : code_name(expected_code);
        report_error($sformatf("port %0d tag %h key %h accepted cycle %0d: got %s handle %h status %h, expected %s handle %h flags %h",
                               port, tag, entry.key, entry.accepted, code_name(code), handle, status, text, expected_handle, expected_flags));
      end

      // Settled keys
      if (settled.exists(entry.key)) begin
        if (code == CODE_HIT) begin
          if (port == 0)
            settled_hit0[entry.key] = 1'b1;
          else
            settled_hit1[entry.key] = 1'b1;
        end else if (code == CODE_FILLED && (port == 0 ? settled_hit0.exists(entry.key) : settled_hit1.exists(entry.key))) begin
          report_error($sformatf("port %0d tag %h: key %h answered FILLED after a HIT, though nothing could evict it", port, tag, entry.key));
        end
      end

      result_count[port]++;
      code_count[code]++;
      if (code == CODE_HIT)
        slice_hits[entry.slice]++;
      slice_codes[entry.slice][code]++;
      last_latency[port] = since - entry.accepted;
      last_code[port]    = code;
      last_result_cycle  = cycle;
    endfunction

    // RESETS AND MAINTENANCE
    // A core reset drops every lookup in flight and empties the table.
    function void core_reset();
      outstanding0.delete();
      outstanding1.delete();
      seen0.delete();
      seen1.delete();
      settled_hit0.delete();
      settled_hit1.delete();
      maint_active = 1'b0;
    endfunction

    // Keys with lookups in flight when a command starts, or accepted while it runs, may be
    // installed again after it, so they keep their mark.
    function void maint_start(bit all, key_t key);
      maint_active = 1'b1;
      maint_all    = all;
      maint_key    = key;
      maint_touched.delete();
      foreach (outstanding0[i])
        if (all || outstanding0[i].key == key)
          maint_touched[outstanding0[i].key] = 1'b1;
      foreach (outstanding1[i])
        if (all || outstanding1[i].key == key)
          maint_touched[outstanding1[i].key] = 1'b1;
    endfunction

    function void maint_done();
      key_t cached[$];
      if (!maint_active)
        return;
      foreach (seen0[key])
        cached.push_back(key);
      foreach (seen1[key])
        if (!seen0.exists(key))
          cached.push_back(key);
      foreach (cached[i])
        if (maint_all || cached[i] == maint_key) begin
          settled_hit0.delete(cached[i]);
          settled_hit1.delete(cached[i]);
          if (!maint_touched.exists(cached[i])) begin
            seen0.delete(cached[i]);
            seen1.delete(cached[i]);
          end
        end
      maint_active = 1'b0;
    endfunction

    // A command whose outcome is unknown leaves the marks as they are.
    function void maint_abandon();
      maint_active = 1'b0;
    endfunction

    // FETCH CHECK
    function bit fetch_explained(index_t index);
      foreach (outstanding0[i])
        if (dram.fetch_follows(outstanding0[i].key, index))
          return 1'b1;
      foreach (outstanding1[i])
        if (dram.fetch_follows(outstanding1[i].key, index))
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // SHARED STATE
  fle_ref_model model;
  longint       core_cycle = 0;    // rising core_clk edges so far

endpackage
