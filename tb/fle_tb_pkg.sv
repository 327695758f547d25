package fle_tb_pkg;

  typedef bit [111:0] key_t;
  typedef bit [21:0]  index_t;
  typedef bit [128:0] secret_t;

  // RESULT CODES
  localparam bit [1:0] CODE_HIT       = 2'd0;
  localparam bit [1:0] CODE_FILLED    = 2'd1;
  localparam bit [1:0] CODE_NOT_FOUND = 2'd2;
  localparam bit [1:0] CODE_ERROR     = 2'd3;
  localparam int       CODE_ANY       = -1;   // no directed code, the general rules apply

  // TOP RING REGISTERS
  localparam bit [7:0] REG_SECRET0     = 8'h00;
  localparam bit [7:0] REG_SECRET8     = 8'h08;
  localparam bit [7:0] REG_TABLE_BASE  = 8'h09;
  localparam bit [7:0] REG_CONTROL     = 8'h0A;
  localparam bit [7:0] REG_COMMIT      = 8'h0B;
  localparam bit [7:0] REG_MAINT_KEY0  = 8'h0C;
  localparam bit [7:0] REG_MAINT_CMD   = 8'h13;
  localparam bit [7:0] REG_STRAY_COUNT = 8'h14;
  localparam bit [7:0] REG_CORE_STATUS = 8'h15;

  // SLICE RING REGISTERS
  localparam bit [7:0] REG_LOOKUPS      = 8'h00;
  localparam bit [7:0] REG_HITS         = 8'h01;
  localparam bit [7:0] REG_MISSES       = 8'h02;
  localparam bit [7:0] REG_PARKED       = 8'h03;
  localparam bit [7:0] REG_FETCHES      = 8'h04;
  localparam bit [7:0] REG_INSTALLS     = 8'h05;
  localparam bit [7:0] REG_VICTIM_DROPS = 8'h06;
  localparam bit [7:0] REG_UNRESOLVED   = 8'h07;

  // STATUS BITS
  localparam int COMMIT_BUSY      = 0;
  localparam int COMMIT_REFUSED   = 1;
  localparam int STATUS_CONFIGURED = 0;
  localparam int STATUS_ENABLED    = 1;
  localparam int STATUS_DRAINED    = 2;

  // AXI RESPONSES
  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // HASH
  function automatic bit [17:0] toeplitz(key_t key, secret_t secret);
    bit [17:0] hash;
    for (int j = 0; j < 18; j++)
      hash[j] = ^(key & secret[j +: 112]);
    return hash;
  endfunction

  function automatic bit [11:0] key_fold(key_t key);
    bit [11:0] fold;
    fold = '0;
    for (int i = 0; i < 112; i++)
      fold[i % 12] ^= key[i];
    return fold;
  endfunction

  function automatic bit [1:0] slice_of(key_t key, secret_t secret);
    bit [17:0] hash;
    hash = toeplitz(key, secret);
    return hash[1:0];
  endfunction

  function automatic bit [7:0] bucket_of(key_t key, secret_t secret, int way);
    bit [17:0] hash;
    hash = toeplitz(key, secret);
    return way == 0 ? hash[9:2] : hash[17:10];
  endfunction

  function automatic index_t dram_index(key_t key, secret_t secret, int which);
    bit [17:0] hash;
    hash = toeplitz(key, secret);
    return which == 0 ? {hash[1:0], hash[9:2], key_fold(key)} : {hash[1:0], hash[17:10], key_fold(key)};
  endfunction

  function automatic bit [159:0] make_record(key_t key, bit [23:0] handle, bit [5:0] flags, bit valid);
    return {16'h0, valid, 1'b0, flags, handle, key};
  endfunction

  function automatic bit [7:0] make_status(bit [1:0] code, bit [5:0] flags);
    return (code == CODE_HIT || code == CODE_FILLED) ? {flags, code} : {6'd0, code};
  endfunction

  function automatic string code_name(int code);
    case (code)
      CODE_HIT:       return "HIT";
      CODE_FILLED:    return "FILLED";
      CODE_NOT_FOUND: return "NOT_FOUND";
      CODE_ERROR:     return "ERROR";
      default:        return "ANY";
    endcase
  endfunction

  // PSEUDO-RANDOM SOURCE
  // Our own generator keeps a seed's sequence the same in every simulator and netlist run.
  class fle_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned count);
      bit [63:0] value;
      value = next();
      return count == 0 ? 0 : int'(value[62:0] % count);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // A valid record of a random flow, used to fill buckets
    function bit [159:0] filler();
      key_t      key_value;
      bit [63:0] handle;
      bit [63:0] flags;
      key_value = key();
      handle    = next();
      flags     = next();
      return make_record(key_value, handle[23:0], flags[5:0], 1'b1);
    endfunction

    function key_t key();
      bit [63:0] upper;
      bit [63:0] lower;
      upper = next();
      lower = next();
      return {upper[47:0], lower};
    endfunction
  endclass

  // HASH SOLVER
  // Returns a key whose 18 hash bits equal target, found by elimination over the columns of
  // the Toeplitz matrix.
  function automatic key_t key_for_hash(secret_t secret, bit [17:0] target);
    bit [17:0] basis_row [18];
    key_t      basis_key [18];
    bit        basis_used[18];
    bit [17:0] rest;
    key_t      key;
    for (int p = 0; p < 18; p++) begin
      basis_row[p]  = '0;
      basis_key[p]  = '0;
      basis_used[p] = 1'b0;
    end
    for (int i = 0; i < 112; i++) begin
      bit [17:0] row;
      key_t      combination;
      bit        placed;
      for (int j = 0; j < 18; j++)
        row[j] = secret[i + j];
      combination = '0;
      combination[i] = 1'b1;
      placed = 1'b0;
      while (row != 0 && !placed) begin
        int top;
        top = 0;
        for (int j = 0; j < 18; j++)
          if (row[j])
            top = j;
        if (basis_used[top]) begin
          row ^= basis_row[top];
          combination ^= basis_key[top];
        end else begin
          basis_row[top]  = row;
          basis_key[top]  = combination;
          basis_used[top] = 1'b1;
          placed = 1'b1;
        end
      end
    end
    rest = target;
    key  = '0;
    for (int p = 17; p >= 0; p--)
      if (rest[p] && basis_used[p]) begin
        rest ^= basis_row[p];
        key  ^= basis_key[p];
      end
    return key;
  endfunction

  // HASH KERNEL
  // Returns key differences that leave the hash bits selected by mask unchanged. Adding any
  // combination of them to a key gives another key in the same slice and buckets.
  function automatic void hash_kernel(secret_t secret, bit [17:0] mask, ref key_t kernel[$]);
    bit [17:0] basis_row [18];
    key_t      basis_key [18];
    bit        basis_used[18];
    kernel.delete();
    for (int p = 0; p < 18; p++) begin
      basis_row[p]  = '0;
      basis_key[p]  = '0;
      basis_used[p] = 1'b0;
    end
    for (int i = 0; i < 112; i++) begin
      bit [17:0] row;
      key_t      combination;
      bit        placed;
      for (int j = 0; j < 18; j++)
        row[j] = secret[i + j] & mask[j];
      combination = '0;
      combination[i] = 1'b1;
      placed = 1'b0;
      while (row != 0 && !placed) begin
        int top;
        top = 0;
        for (int j = 0; j < 18; j++)
          if (row[j])
            top = j;
        if (basis_used[top]) begin
          row ^= basis_row[top];
          combination ^= basis_key[top];
        end else begin
          basis_row[top]  = row;
          basis_key[top]  = combination;
          basis_used[top] = 1'b1;
          placed = 1'b1;
        end
      end
      if (!placed)
        kernel.push_back(combination);
    end
  endfunction

endpackage
