`timescale 1ns/1ps

module fle_install_match_tb;

  typedef logic [111:0] key_t;
  typedef logic [21:0]  index_t;

  // CLOCKS AND RESETS
  real  period_ns  = 1.111;
  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit   running    = 1'b0;   // core reset released, outputs are judged

  logic         lk0_valid = 1'b0;
  logic         lk0_ready;
  key_t         lk0_key   = '0;
  logic [15:0]  lk0_tag   = '0;
  logic         lk1_ready;
  logic         rs0_valid;
  logic [15:0]  rs0_tag;
  logic [23:0]  rs0_handle;
  logic [7:0]   rs0_status;
  logic         rs1_valid;
  logic [15:0]  rs1_tag;
  logic [23:0]  rs1_handle;
  logic [7:0]   rs1_status;
  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata  = '0;
  logic [5:0]   axi_rid    = '0;
  logic         axi_rlast  = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [9:0]   scan_out;
  int           errors = 0;

  // TOP REGISTERS
  localparam logic [7:0] SECRET0     = 8'h00;
  localparam logic [7:0] SECRET8     = 8'h08;
  localparam logic [7:0] TABLE_BASE  = 8'h09;
  localparam logic [7:0] CONTROL     = 8'h0A;
  localparam logic [7:0] COMMIT      = 8'h0B;
  localparam logic [7:0] MAINT_KEY0  = 8'h0C;
  localparam logic [7:0] MAINT_CMD   = 8'h13;
  localparam logic [7:0] STRAY_COUNT = 8'h14;
  localparam logic [7:0] CORE_STATUS = 8'h15;

  // SLICE COUNTERS
  localparam int LOOKUPS      = 0;
  localparam int HITS         = 1;
  localparam int MISSES       = 2;
  localparam int PARKED       = 3;
  localparam int FETCHES      = 4;
  localparam int INSTALLS     = 5;
  localparam int VICTIM_DROPS = 6;
  localparam int UNRESOLVED   = 7;

  function automatic string counter_name(input int counter);
    case (counter)
      LOOKUPS:      return "LOOKUPS";
      HITS:         return "HITS";
      MISSES:       return "MISSES";
      PARKED:       return "PARKED";
      FETCHES:      return "FETCHES";
      INSTALLS:     return "INSTALLS";
      VICTIM_DROPS: return "VICTIM_DROPS";
      default:      return "UNRESOLVED";
    endcase
  endfunction

  // RESULT CODES
  localparam int HIT       = 0;
  localparam int FILLED    = 1;
  localparam int NOT_FOUND = 2;

  function automatic string code_name(input int code);
    case (code)
      HIT:     return "HIT";
      FILLED:  return "FILLED";
      default: return "NOT_FOUND";
    endcase
  endfunction

  // SECRETS
  // Secret A holds bit 17 alone, so hash bit j is key bit 17 - j and every bucket bit is one
  // key bit. Secret B adds bit 120, which brings key bit 120 - j into hash bits 9 to 17. Key
  // bits 104 to 110 stay clear in every key, so B flips bucket 0 bit 7 of a key with bit 111
  // set and bucket 1 bit 7 of a key with bit 103 set, and changes no other bucket or slice.
  localparam logic [128:0] SECRET_A   = 129'd1 << 17;
  localparam logic [128:0] SECRET_B   = SECRET_A | (129'd1 << 120);
  localparam logic [11:0]  BASE       = 12'h5C3;

  // BUCKETS
  localparam logic [7:0] BUCKET_P     = 8'h21;   // way 0: mover and keeper, then newcomer
  localparam logic [7:0] BUCKET_PB    = 8'hA1;   // way 0: mover under B, then latecomers
  localparam logic [7:0] BUCKET_Q     = 8'h46;   // way 1: mover after its move
  localparam logic [7:0] BUCKET_R     = 8'h13;   // way 1: holders
  localparam logic [7:0] BUCKET_FULL  = 8'h5C;   // way 0: fillers
  localparam logic [7:0] BUCKET_P2    = 8'h35;   // way 0: second keeper and removed
  localparam logic [7:0] BUCKET_Q2    = 8'h6A;   // way 1: second mover under A, neighbour
  localparam logic [7:0] BUCKET_Q2B   = 8'hEA;   // way 1: second mover under B, latecomers
  localparam logic [7:0] BUCKET_FULL2 = 8'h4E;   // way 0: second fillers and newcomer
  localparam logic [7:0] BUCKET_SIDE  = 8'h0D;   // way 1: second keeper and removed
  localparam logic [7:0] BUCKET_PACE0 = 8'h70;   // way 0: pacers
  localparam logic [7:0] BUCKET_PACE1 = 8'h0B;   // way 1: pacers

  // FLOWS
  localparam int MOVER      = 0;
  localparam int KEEPER     = 1;
  localparam int FILLER0    = 2;
  localparam int FILLER1    = 3;
  localparam int HOLDER0    = 4;
  localparam int HOLDER1    = 5;
  localparam int NEWCOMER   = 6;
  localparam int LATECOMER  = 7;
  localparam int MOVER2     = 10;
  localparam int KEEPER2    = 11;
  localparam int REMOVED    = 12;
  localparam int FILLER2    = 13;
  localparam int FILLER3    = 14;
  localparam int NEIGHBOUR  = 15;
  localparam int NEWCOMER2  = 16;
  localparam int LATECOMER2 = 17;
  localparam int PACER0     = 19;
  localparam int FLOWS      = 24;

  localparam logic [23:0] HANDLE_A  = 24'h0C3A5A;
  localparam logic [5:0]  FLAGS_A   = 6'h0A;
  localparam logic [23:0] HANDLE_B  = 24'h31C5A5;
  localparam logic [5:0]  FLAGS_B   = 6'h25;
  localparam logic [23:0] HANDLE_A2 = 24'h2A5C33;
  localparam logic [5:0]  FLAGS_A2  = 6'h13;
  localparam logic [23:0] HANDLE_B2 = 24'h15A3CC;
  localparam logic [5:0]  FLAGS_B2  = 6'h2C;

  string        flow_name    [FLOWS];
  key_t         flow_key     [FLOWS];
  logic [23:0]  flow_handle  [FLOWS];
  logic [5:0]   flow_flags   [FLOWS];
  bit           flow_present [FLOWS];
  logic [128:0] secret = SECRET_A;

  // DESIGN
  fle_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lk0_valid      (lk0_valid),
    .lk0_ready      (lk0_ready),
    .lk0_key        (lk0_key),
    .lk0_tag        (lk0_tag),
    .lk1_valid      (1'b0),
    .lk1_ready      (lk1_ready),
    .lk1_key        (112'd0),
    .lk1_tag        (16'd0),
    .rs0_valid      (rs0_valid),
    .rs0_ready      (1'b1),
    .rs0_tag        (rs0_tag),
    .rs0_handle     (rs0_handle),
    .rs0_status     (rs0_status),
    .rs1_valid      (rs1_valid),
    .rs1_ready      (1'b1),
    .rs1_tag        (rs1_tag),
    .rs1_handle     (rs1_handle),
    .rs1_status     (rs1_status),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (2'b00),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // CLOCK GENERATION
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  longint cycle = 0;
  always @(posedge core_clk)
    cycle++;

  // WATCHDOG
  initial begin
    #150000.0;
    $display("ERROR %0t: watchdog", $realtime);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // HASH
  function automatic logic [17:0] toeplitz(input key_t key, input logic [128:0] key_secret);
    logic [17:0] hash;
    for (int j = 0; j < 18; j++)
      hash[j] = ^(key & key_secret[j +: 112]);
    return hash;
  endfunction

  function automatic index_t dram_index(input key_t key, input logic [128:0] key_secret, input int which);
    logic [17:0] hash;
    logic [11:0] fold;
    hash = toeplitz(key, key_secret);
    fold = '0;
    for (int i = 0; i < 112; i++)
      fold[i % 12] ^= key[i];
    return which == 0 ? {hash[1:0], hash[9:2], fold} : {hash[1:0], hash[17:10], fold};
  endfunction

  // Under secret A, key bits 15 to 8 carry bucket 0 reversed and bits 7 to 0 bucket 1 reversed.
  // Bits 17 and 16 stay clear for slice 0, and the serial in bits 47 to 40 tells the flows of
  // one bucket pair apart.
  function automatic key_t make_key(input logic [7:0] bucket0, input logic [7:0] bucket1,
                                    input logic [7:0] serial, input logic flips_bucket0,
                                    input logic flips_bucket1);
    key_t key;
    key = '0;
    for (int b = 0; b < 8; b++) begin
      key[15 - b] = bucket0[b];
      key[7 - b]  = bucket1[b];
    end
    key[47:40] = serial;
    key[63:48] = 16'h0A00 | serial;
    key[111]   = flips_bucket0;
    key[103]   = flips_bucket1;
    return key;
  endfunction

  // Both secrets are checked on every key, so that a wrong bucket shows before any lookup.
  function automatic void add_flow(input int flow, input string name, input logic [7:0] bucket0,
                                   input logic [7:0] bucket1, input logic flips_bucket0,
                                   input logic flips_bucket1);
    logic [17:0] hash;
    logic [17:0] expected;
    flow_name[flow]    = name;
    flow_key[flow]     = make_key(bucket0, bucket1, 8'(8'h30 + flow), flips_bucket0, flips_bucket1);
    flow_handle[flow]  = 24'h100000 + 24'(flow * 24'h010203);
    flow_flags[flow]   = 6'(flow + 1);
    flow_present[flow] = 1'b1;
    hash = toeplitz(flow_key[flow], SECRET_A);
    if (hash !== {bucket1, bucket0, 2'd0})
      fail($sformatf("%s: hash %05h under A does not give slice 0 and buckets %02h %02h", name, hash,
                     bucket0, bucket1));
    hash     = toeplitz(flow_key[flow], SECRET_B);
    expected = {bucket1 ^ {flips_bucket1, 7'd0}, bucket0 ^ {flips_bucket0, 7'd0}, 2'd0};
    if (hash !== expected)
      fail($sformatf("%s: hash %05h under B, expected %05h", name, hash, expected));
  endfunction

  // AXI READ RESPONDER
  // Every read address is taken at once. Its line holds the records of all present flows whose
  // first bucket is the address under the current secret, and it is sent a few cycles later
  // unless its index is held.
  typedef struct {
    logic [5:0] id;
    index_t     index;
    longint     due;
  } read_t;

  read_t  reads[$];
  index_t fetched[$];          // indices in address order, taken by the steps
  bit     holding      = 1'b0;
  index_t held_index   = '0;
  bit     sending      = 1'b0;
  bit     beat_taken   = 1'b0;
  int     beat         = 0;
  logic [511:0] line   = '0;

  function automatic logic [511:0] line_for(input index_t index);
    logic [511:0] result;
    int           records;
    result  = '0;
    records = 0;
    for (int flow = 0; flow < FLOWS; flow++)
      if (flow_present[flow] && dram_index(flow_key[flow], secret, 0) == index) begin
        if (records == 3)
          fail($sformatf("bucket %06h holds more than three records", index));
        else
          result[160 * records +: 160] = {16'h0, 1'b1, 1'b0, flow_flags[flow], flow_handle[flow], flow_key[flow]};
        records++;
      end
    return result;
  endfunction

  always @(negedge core_clk) begin
    if (running) begin
      if (axi_arvalid === 1'b1) begin
        read_t read;
        if (axi_araddr[39:28] !== BASE || axi_araddr[5:0] !== 6'd0 || axi_arlen !== 8'd1
            || axi_arsize !== 3'd5 || axi_arburst !== 2'd1 || axi_arid[5:4] !== 2'd0)
          fail($sformatf("read address %010h id %02h len %0d size %0d burst %0d", axi_araddr, axi_arid,
                         axi_arlen, axi_arsize, axi_arburst));
        read.id    = axi_arid;
        read.index = axi_araddr[27:6];
        read.due   = cycle + 4;
        reads.push_back(read);
        fetched.push_back(read.index);
      end

      if (beat_taken) begin
        if (beat == 1) begin
          sending = 1'b0;
          beat    = 0;
        end else begin
          beat = 1;
        end
      end
      if (!sending) begin
        for (int r = 0; r < reads.size(); r++)
          if (reads[r].due <= cycle && !(holding && reads[r].index == held_index)) begin
            sending = 1'b1;
            beat    = 0;
            line    = line_for(reads[r].index);
            axi_rid = reads[r].id;
            reads.delete(r);
            break;
          end
      end
      axi_rvalid = sending;
      axi_rdata  = beat == 0 ? line[255:0] : line[511:256];
      axi_rlast  = sending && beat == 1;
      beat_taken = sending && axi_rready === 1'b1;
    end
  end

  // RESULTS
  typedef struct {
    logic [15:0] tag;
    logic [23:0] handle;
    logic [7:0]  status;
  } result_t;

  result_t results[$];

  always @(negedge core_clk) begin
    if (running) begin
      if (rs0_valid === 1'b1)
        results.push_back(result_t'{rs0_tag, rs0_handle, rs0_status});
      if (rs1_valid !== 1'b0)
        fail($sformatf("rs1_valid reads %b with no lookup on port 1", rs1_valid));
      if (lk1_ready === 1'bx || lk0_ready === 1'bx || scan_out !== 10'd0)
        fail("unknown ready or scan output");
    end
  end

  // RING ACCESS
  // Flits are driven at the falling edge, and a transaction is taken from the ring output by
  // its response bit.
  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_access(input bit write, input int hop, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, write, 3'(hop), 3'd0, address};
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int waited = 0; waited < 40; waited++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1 && ring_out_data[15] === 1'b1) begin
        @(negedge ring_clk);
        value = ring_out_data;
        return;
      end
    end
    fail($sformatf("no response to the %s of hop %0d address %02h", write ? "write" : "read", hop, address));
    value = 'x;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    ring_access(1'b1, 0, address, data, ignored);
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, hop, address, 16'd0, value);
  endtask

  // CONFIGURATION
  task automatic write_secret(input logic [128:0] value);
    for (int n = 0; n < 8; n++)
      ring_write(SECRET0 + 8'(n), value[16 * n +: 16]);
    ring_write(SECRET8, {15'd0, value[128]});
  endtask

  task automatic wait_busy(input string step, input logic [7:0] address, output logic [15:0] value);
    for (int poll = 0; poll < 60; poll++) begin
      ring_read(0, address, value);
      if (value[0] === 1'b0)
        return;
    end
    fail($sformatf("%s: register %02h stays busy", step, address));
  endtask

  task automatic check_status(input string step, input logic [2:0] status);
    logic [15:0] value;
    ring_cycles(40);
    ring_read(0, CORE_STATUS, value);
    if (value[2:0] !== status)
      fail($sformatf("%s: CORE_STATUS reads %03b, expected %03b", step, value[2:0], status));
  endtask

  task automatic commit(input string step, input logic [2:0] status);
    logic [15:0] value;
    ring_write(COMMIT, 16'd1);
    wait_busy(step, COMMIT, value);
    if (value[1] !== 1'b0)
      fail($sformatf("%s: commit REFUSED", step));
    check_status(step, status);
    $display("%s: committed, CORE_STATUS %03b", step, status);
  endtask

  // COUNTERS
  // The bench keeps its own count of every event it causes in slice 0 and compares all eight
  // counters 40 ring cycles after the traffic has stopped.
  int expected_count [8] = '{default: 0};

  task automatic check_counters(input string step);
    logic [15:0] value;
    string       line_text;
    ring_cycles(40);
    line_text = {step, ":"};
    for (int counter = 0; counter < 8; counter++) begin
      ring_read(1, 8'(counter), value);
      if (value !== 16'(expected_count[counter]))
        fail($sformatf("%s: %s reads %0d, expected %0d", step, counter_name(counter), value,
                       expected_count[counter]));
      if (counter == INSTALLS || counter == VICTIM_DROPS || counter == HITS)
        line_text = {line_text, $sformatf(" %s %0d", counter_name(counter), value)};
    end
    $display("%s", line_text);
  endtask

  // LOOKUPS
  logic [15:0] next_tag = 16'h0100;

  task automatic offer(input int flow, output logic [15:0] tag);
    int waited;
    tag = next_tag;
    next_tag++;
    @(negedge core_clk);
    lk0_valid = 1'b1;
    lk0_key   = flow_key[flow];
    lk0_tag   = tag;
    waited    = 0;
    while (lk0_ready !== 1'b1 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (lk0_ready !== 1'b1)
      fail($sformatf("lookup of %s not accepted", flow_name[flow]));
    @(negedge core_clk);
    lk0_valid = 1'b0;
    lk0_key   = '0;
    expected_count[LOOKUPS]++;
  endtask

  task automatic wait_result(input string step, input logic [15:0] tag, output result_t result);
    for (int waited = 0; waited < 3000; waited++) begin
      foreach (results[r])
        if (results[r].tag === tag) begin
          result = results[r];
          results.delete(r);
          return;
        end
      @(negedge core_clk);
    end
    fail($sformatf("%s: no result for tag %04h", step, tag));
    result = result_t'{tag, 24'hx, 8'hx};
  endtask

  task automatic expect_fetch(input string step, input index_t index);
    for (int waited = 0; waited < 400 && fetched.size() == 0; waited++)
      @(negedge core_clk);
    if (fetched.size() == 0)
      fail($sformatf("%s: no read of bucket %06h", step, index));
    else if (fetched[0] !== index)
      fail($sformatf("%s: read of bucket %06h, expected %06h", step, fetched[0], index));
    if (fetched.size() != 0)
      void'(fetched.pop_front());
  endtask

  // A lookup with its exact result and the bucket reads that it causes. A FILLED lookup reads
  // its first bucket, a NOT_FOUND lookup both, a hit none.
  task automatic check_lookup(input string step, input int flow, input int code);
    logic [15:0] tag;
    result_t     result;
    logic [23:0] handle;
    logic [7:0]  status;
    offer(flow, tag);
    wait_result(step, tag, result);
    handle = code == NOT_FOUND ? 24'd0 : flow_handle[flow];
    status = code == NOT_FOUND ? 8'd2 : {flow_flags[flow], 2'(code)};
    if (result.handle !== handle)
      fail($sformatf("%s: %s handle %06h, expected %06h", step, flow_name[flow], result.handle, handle));
    if (result.status !== status)
      fail($sformatf("%s: %s status %02h, expected %02h (%s)", step, flow_name[flow], result.status,
                     status, code_name(code)));
    if (code != HIT) begin
      expect_fetch({step, " ", flow_name[flow]}, dram_index(flow_key[flow], secret, 0));
      expected_count[MISSES]++;
      expected_count[FETCHES]++;
    end
    if (code == NOT_FOUND) begin
      expect_fetch({step, " ", flow_name[flow]}, dram_index(flow_key[flow], secret, 1));
      expected_count[FETCHES]++;
      expected_count[UNRESOLVED]++;
    end
    if (code == FILLED)
      expected_count[INSTALLS]++;
    if (code == HIT)
      expected_count[HITS]++;
    repeat (20) @(negedge core_clk);
    if (fetched.size() != 0)
      fail($sformatf("%s: %s caused %0d more reads, the first of bucket %06h", step, flow_name[flow],
                     fetched.size(), fetched[0]));
    fetched.delete();
    $display("%s: %s %s handle %06h status %02h", step, flow_name[flow],
             result.status[1:0] == 2'(code) ? code_name(code) : "wrong code", result.handle, result.status);
  endtask

  // HELD MISS
  // The flow misses under the current secret with its record now carrying the given handle,
  // and its read is held, so that its entry stays pending while other installs move it.
  task automatic hold_miss(input string step, input int flow, input logic [23:0] handle,
                           input logic [5:0] flags, output logic [15:0] tag);
    flow_handle[flow] = handle;
    flow_flags[flow]  = flags;
    held_index = dram_index(flow_key[flow], secret, 0);
    holding    = 1'b1;
    offer(flow, tag);
    expect_fetch({step, " ", flow_name[flow]}, held_index);
    expected_count[MISSES]++;
    expected_count[FETCHES]++;
    repeat (50) @(negedge core_clk);
    foreach (results[r])
      if (results[r].tag === tag)
        fail($sformatf("%s: %s answered while its read is held", step, flow_name[flow]));
    $display("%s: %s missed, read of bucket %06h held", step, flow_name[flow], held_index);
  endtask

  task automatic release_miss(input string step, input int flow, input logic [15:0] tag);
    result_t    result;
    logic [7:0] status;
    holding = 1'b0;
    wait_result(step, tag, result);
    expected_count[INSTALLS]++;
    status = {flow_flags[flow], 2'd1};
    if (result.handle !== flow_handle[flow] || result.status !== status)
      fail($sformatf("%s: %s handle %06h status %02h, expected %06h %02h (FILLED)", step, flow_name[flow],
                     result.handle, result.status, flow_handle[flow], status));
    $display("%s: %s FILLED handle %06h status %02h", step, flow_name[flow], result.handle, result.status);
    repeat (20) @(negedge core_clk);
    if (fetched.size() != 0)
      fail($sformatf("%s: %0d more reads", step, fetched.size()));
  endtask

  // STEPS
  initial begin
    logic [15:0] value;
    logic [15:0] mover_tag;

    add_flow(MOVER,     "mover",     BUCKET_P,     BUCKET_Q,     1'b1, 1'b0);
    add_flow(KEEPER,    "keeper",    BUCKET_P,     BUCKET_R,     1'b0, 1'b0);
    add_flow(FILLER0,   "filler0",   BUCKET_FULL,  BUCKET_R,     1'b0, 1'b0);
    add_flow(FILLER1,   "filler1",   BUCKET_FULL,  BUCKET_R,     1'b0, 1'b0);
    add_flow(HOLDER0,   "holder0",   BUCKET_FULL,  BUCKET_R,     1'b0, 1'b0);
    add_flow(HOLDER1,   "holder1",   BUCKET_FULL,  BUCKET_R,     1'b0, 1'b0);
    add_flow(NEWCOMER,  "newcomer",  BUCKET_P,     BUCKET_R,     1'b0, 1'b0);
    for (int late = 0; late < 3; late++)
      add_flow(LATECOMER + late, $sformatf("latecomer%0d", late), BUCKET_PB, BUCKET_Q, 1'b0, 1'b0);
    add_flow(MOVER2,    "mover2",    BUCKET_P2,    BUCKET_Q2,    1'b0, 1'b1);
    add_flow(KEEPER2,   "keeper2",   BUCKET_P2,    BUCKET_SIDE,  1'b0, 1'b0);
    add_flow(REMOVED,   "removed",   BUCKET_P2,    BUCKET_SIDE,  1'b0, 1'b0);
    add_flow(FILLER2,   "filler2",   BUCKET_FULL2, BUCKET_Q2,    1'b0, 1'b0);
    add_flow(FILLER3,   "filler3",   BUCKET_FULL2, BUCKET_Q2,    1'b0, 1'b0);
    add_flow(NEIGHBOUR, "neighbour", BUCKET_FULL2, BUCKET_Q2,    1'b0, 1'b0);
    add_flow(NEWCOMER2, "newcomer2", BUCKET_FULL2, BUCKET_Q2,    1'b0, 1'b0);
    for (int late = 0; late < 2; late++)
      add_flow(LATECOMER2 + late, $sformatf("latecomer%0d", late + 3), BUCKET_P2, BUCKET_Q2B, 1'b0, 1'b0);
    for (int pacer = 0; pacer < 5; pacer++)
      add_flow(PACER0 + pacer, $sformatf("pacer%0d", pacer), BUCKET_PACE0, BUCKET_PACE1, 1'b0, 1'b0);
    flow_handle[MOVER]  = HANDLE_A;
    flow_flags[MOVER]   = FLAGS_A;
    flow_handle[MOVER2] = HANDLE_A2;
    flow_flags[MOVER2]  = FLAGS_A2;

    // Reset, then secret A with the engine enabled once the flush after reset has drained.
    ring_cycles(12);
    ring_rst_n = 1'b1;
    ring_cycles(2);
    core_rst_n = 1'b1;
    running    = 1'b1;
    ring_cycles(10);
    wait_busy("after reset", COMMIT, value);
    for (int poll = 0; poll < 40; poll++) begin
      ring_read(0, CORE_STATUS, value);
      if (value[2] === 1'b1)
        break;
    end
    if (value[2:0] !== 3'b101)
      fail($sformatf("after reset: CORE_STATUS reads %03b, expected 101", value[2:0]));
    write_secret(SECRET_A);
    ring_write(TABLE_BASE, {4'd0, BASE});
    ring_write(CONTROL, 16'd1);
    commit("secret A", 3'b111);

    // The mover comes first and takes way 0 slot 0 of P, the keeper slot 1. The fillers fill
    // way 0 of FULL, so the holders take both slots of way 1 at R.
    check_lookup("fill", MOVER, FILLED);
    check_lookup("fill", KEEPER, FILLED);
    check_lookup("fill", FILLER0, FILLED);
    check_lookup("fill", FILLER1, FILLED);
    check_lookup("fill", HOLDER0, FILLED);
    check_lookup("fill", HOLDER1, FILLED);
    for (int flow = MOVER; flow <= HOLDER1; flow++)
      check_lookup("installed", flow, HIT);

    // Way 0 of P2 takes the second keeper and removed, so mover2 goes to way 1 slot 0 of Q2.
    // The second fillers fill way 0 of FULL2, and the neighbour takes slot 1 of Q2.
    check_lookup("fill", KEEPER2, FILLED);
    check_lookup("fill", REMOVED, FILLED);
    check_lookup("fill", MOVER2, FILLED);
    check_lookup("fill", FILLER2, FILLED);
    check_lookup("fill", FILLER3, FILLED);
    check_lookup("fill", NEIGHBOUR, FILLED);
    for (int flow = MOVER2; flow <= NEIGHBOUR; flow++)
      check_lookup("installed", flow, HIT);
    check_counters("after the fills");

    // Remove the second key of P2 from DRAM and from the table, which frees way 0 slot 1 there.
    flow_present[REMOVED] = 1'b0;
    for (int n = 0; n < 7; n++)
      ring_write(MAINT_KEY0 + 8'(n), flow_key[REMOVED][16 * n +: 16]);
    ring_write(MAINT_CMD, 16'd1);
    wait_busy("invalidate", MAINT_CMD, value);
    $display("invalidate: MAINT_CMD busy clear");
    check_lookup("invalidated", REMOVED, NOT_FOUND);
    check_lookup("invalidated", KEEPER2, HIT);
    check_counters("after the invalidate");

    // Secret B through disable, commit and enable, with no flush, so the table keeps the
    // entries placed under secret A.
    ring_write(CONTROL, 16'd0);
    commit("disable", 3'b101);
    write_secret(SECRET_B);
    secret = SECRET_B;
    commit("secret B", 3'b101);
    ring_write(CONTROL, 16'd1);
    commit("enable", 3'b111);
    for (int flow = KEEPER; flow <= HOLDER1; flow++)
      check_lookup("stale table", flow, HIT);
    for (int flow = KEEPER2; flow <= NEIGHBOUR; flow++)
      if (flow != REMOVED)
        check_lookup("stale table", flow, HIT);

    // MATCH IN WAY 1
    // Under B the mover's bucket 0 is PB, which is empty, and way 1 of Q is empty, so the mover
    // misses although way 0 of P still holds it.
    hold_miss("mover under B", MOVER, HANDLE_B, FLAGS_B, mover_tag);

    // The newcomer finds P and R full. The victim pointer has not moved since the reset and
    // picks way 0 slot 0 (the mover), whose other bucket Q is free in way 1, so the mover moves
    // to way 1 slot 0 there with handle A. Any other victim would be dropped.
    check_lookup("newcomer", NEWCOMER, FILLED);
    for (int flow = KEEPER; flow <= NEWCOMER; flow++)
      check_lookup("after the move", flow, HIT);
    check_counters("after the move");

    // The install probe of handle B reads PB and Q, finds the mover in way 1 slot 0 and must
    // overwrite it there.
    release_miss("mover released", MOVER, mover_tag);
    check_lookup("after its install", MOVER, HIT);
    check_lookup("after its install", NEWCOMER, HIT);
    check_lookup("after its install", KEEPER, HIT);
    check_counters("after the overwrite");

    // Three latecomers of PB and Q take both slots of way 0 at PB and slot 1 of Q. A second
    // copy of the mover in any of them would force a victim, and every victim there would be
    // dropped.
    for (int late = 0; late < 3; late++)
      check_lookup("latecomers", LATECOMER + late, FILLED);
    for (int late = 0; late < 3; late++)
      check_lookup("latecomers", LATECOMER + late, HIT);
    check_lookup("latecomers", MOVER, HIT);
    check_counters("after the latecomers");

    // MATCH IN WAY 0 SLOT 1
    // Five pacers on a bucket pair of their own. The fifth finds the pair full and drops the
    // victim at way 0 slot 1 (pacer1), which leaves the pointer at way 1 slot 0. The others must
    // still hit, which holds only if the pointer stood at way 0 slot 1.
    for (int pacer = 0; pacer < 5; pacer++)
      check_lookup("pace", PACER0 + pacer, FILLED);
    expected_count[VICTIM_DROPS]++;
    for (int pacer = 0; pacer < 5; pacer++)
      if (pacer != 1)
        check_lookup("paced", PACER0 + pacer, HIT);
    check_counters("after the pacers");

    // Under B mover2's bucket 1 is Q2B, which is empty, and way 0 of P2 holds keeper2 alone.
    hold_miss("mover2 under B", MOVER2, HANDLE_B2, FLAGS_B2, mover_tag);

    // The newcomer finds FULL2 and Q2 full. The pointer picks way 1 slot 0 (mover2), whose other
    // bucket P2 has slot 1 free, so mover2 moves there with its old handle.
    check_lookup("newcomer2", NEWCOMER2, FILLED);
    for (int flow = KEEPER2; flow <= NEWCOMER2; flow++)
      if (flow != REMOVED)
        check_lookup("after the second move", flow, HIT);
    check_counters("after the second move");

    // The install probe reads P2 and Q2B and must overwrite mover2 in way 0 slot 1.
    release_miss("mover2 released", MOVER2, mover_tag);
    check_lookup("after its install", MOVER2, HIT);
    check_lookup("after its install", KEEPER2, HIT);
    check_counters("after the second overwrite");

    // Way 0 of P2 is full, so two latecomers of P2 and Q2B take both slots of way 1 at Q2B.
    for (int late = 0; late < 2; late++)
      check_lookup("latecomers", LATECOMER2 + late, FILLED);
    for (int late = 0; late < 2; late++)
      check_lookup("latecomers", LATECOMER2 + late, HIT);
    check_lookup("latecomers", MOVER2, HIT);
    check_counters("after the second latecomers");

    ring_read(0, STRAY_COUNT, value);
    if (value !== 16'd0)
      fail($sformatf("STRAY_COUNT reads %0d", value));
    if (results.size() != 0)
      fail($sformatf("%0d results that no lookup asked for, the first with tag %04h", results.size(),
                     results[0].tag));
    if (reads.size() != 0)
      fail($sformatf("%0d reads left unanswered", reads.size()));

    $display("install match checks: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
