module fle_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [5:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [5:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import fle_tb_pkg::*;
  import fle_ref_pkg::*;

  typedef struct {
    int         serial;
    bit [5:0]   id;
    index_t     index;
    longint     due;
    int         beat;
    bit         stray;
    bit [511:0] line;
    bit [1:0]   error_beats;
  } read_t;

  // SETTINGS
  int        latency_min     = 8;
  int        latency_max     = 24;
  int        arready_percent = 100;
  int        gap_percent     = 0;
  bit        interleave      = 1'b1;
  bit        hold_all        = 1'b0;
  bit        hold_index [index_t];
  int        latency_of [index_t];
  bit [63:0] seed            = 64'd1;

  // STATE
  fle_random random;
  read_t     reads[$];
  read_t     strays_at_release[$];
  bit        id_busy [64];
  int        serial_next      = 0;
  bit        presenting       = 1'b0;
  int        present_serial   = 0;
  bit        was_reset        = 1'b1;
  int        reset_edges      = 0;
  bit        reset_acted      = 1'b0;
  bit        ar_waiting       = 1'b0;
  bit [39:0] ar_waiting_addr  = '0;
  bit [5:0]  ar_waiting_id    = '0;

  // Statistics
  int        fetch_count [index_t];
  longint    fetches          = 0;
  longint    slice_fetches [4];
  int        slice_busy [4];
  int        slice_busy_max [4];
  longint    beats_sent       = 0;
  longint    stray_beats_sent = 0;
  bit [5:0]  ids_at_reset[$];

  initial begin
    int value;
    arready = 1'b0;
    rvalid  = 1'b0;
    rdata   = '0;
    rid     = '0;
    rresp   = '0;
    rlast   = 1'b0;
    random  = new(seed + 64'd31337);
    if ($value$plusargs("interleave=%d", value))
      interleave = value != 0;
    for (int i = 0; i < 64; i++)
      id_busy[i] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      slice_fetches[i]  = 0;
      slice_busy[i]     = 0;
      slice_busy_max[i] = 0;
    end
  end

  function automatic void reseed(bit [63:0] value);
    seed   = value;
    random = new(value + 64'd31337);
  endfunction

  // With fresh set, the held reads return the bucket as DRAM holds it at the release, as if
  // the fabric had read it only then.
  function automatic void release_index(index_t index, bit fresh = 1'b0);
    if (hold_index.exists(index))
      hold_index.delete(index);
    if (fresh)
      foreach (reads[i])
        if (!reads[i].stray && reads[i].index == index && reads[i].beat == 0)
          reads[i].line = model.dram.line(index);
  endfunction

  function automatic int fetched(index_t index);
    return fetch_count.exists(index) ? fetch_count[index] : 0;
  endfunction

  function automatic int busy_ids();
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += id_busy[i];
    return count;
  endfunction

  function automatic bit waiting_on(index_t index);
    foreach (reads[i])
      if (!reads[i].stray && reads[i].index == index)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void clear_statistics();
    fetch_count.delete();
    for (int i = 0; i < 4; i++)
      slice_busy_max[i] = slice_busy[i];
  endfunction

  // Read data for an ID that has no fetch pending. With at_release set it is offered from
  // the first cycle after the core reset ends.
  function automatic void inject_stray(bit [5:0] id, bit [511:0] line, bit [1:0] error_beats, bit at_release);
    read_t read;
    read.serial      = serial_next++;
    read.id          = id;
    read.index       = '0;
    read.due         = core_cycle;
    read.beat        = 0;
    read.stray       = 1'b1;
    read.line        = line;
    read.error_beats = error_beats;
    if (at_release)
      strays_at_release.push_back(read);
    else
      reads.push_back(read);
  endfunction

  // ADDRESS CHECKS
  function automatic void take_address();
    read_t  read;
    index_t index;
    int     latency;
    index = araddr[27:6];
    if (arlen !== 8'd1 || arsize !== 3'd5 || arburst !== 2'd1 || arcache !== 4'b0010 || arprot !== 3'b000)
      report_error($sformatf("AR id %h: len %0d size %0d burst %0d cache %b prot %b, expected 1 5 1 0010 000",
                             arid, arlen, arsize, arburst, arcache, arprot));
    if (araddr[5:0] !== 6'd0)
      report_error($sformatf("AR id %h: address %h is not 64-byte aligned", arid, araddr));
    if (araddr[39:28] !== model.dram.base)
      report_error($sformatf("AR id %h: address %h lies outside the table at base %h", arid, araddr, model.dram.base));
    if (arid[5:4] !== araddr[27:26])
      report_error($sformatf("AR id %h: slice field differs from the slice of bucket %h", arid, index));
    if (id_busy[arid])
      report_error($sformatf("AR id %h: a fetch with this ID is still outstanding", arid));
    if (!model.fetch_explained(index))
      report_error($sformatf("AR id %h: bucket %h is not a bucket of any lookup waiting for an answer", arid, index));

    // Every read takes its draw, so that an override leaves the sequence as it was.
    latency = random.range(latency_min, latency_max);
    if (latency_of.exists(index))
      latency = latency_of[index];
    read.serial      = serial_next++;
    read.id          = arid;
    read.index       = index;
    read.due         = core_cycle + 1 + latency;
    read.beat        = 0;
    read.stray       = 1'b0;
    read.line        = model.dram.line(index);
    read.error_beats = model.dram.error_beats(index);
    reads.push_back(read);
    id_busy[arid] = 1'b1;
    fetch_count[index] = fetched(index) + 1;
    fetches++;
    slice_fetches[arid[5:4]]++;
    slice_busy[arid[5:4]]++;
    if (slice_busy[arid[5:4]] > slice_busy_max[arid[5:4]])
      slice_busy_max[arid[5:4]] = slice_busy[arid[5:4]];
  endfunction

  function automatic int pick_read();
    int choices[$];
    int pick;
    foreach (reads[i])
      if (reads[i].due <= core_cycle && !hold_all && !(hold_index.exists(reads[i].index) && !reads[i].stray))
        choices.push_back(i);
    if (choices.size() == 0)
      return -1;
    pick = random.below(choices.size());
    if (!interleave) begin
      pick = 0;
      foreach (choices[i])
        if (reads[choices[i]].beat == 1 && pick == 0)
          pick = i;
    end
    return choices[pick];
  endfunction

  function automatic int position_of(int serial);
    foreach (reads[i])
      if (reads[i].serial == serial)
        return i;
    return -1;
  endfunction

  // CHANNELS
  localparam int RESET_ACTED = 6;

  always @(negedge clk) begin
    // The port is judged only after the first core reset has reached its registers, since
    // the design starts from random state.
    if (rst_n === 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= RESET_ACTED)
      reset_acted = 1'b1;

    if (rst_n !== 1'b1 || !reset_acted) begin
      // The fabric side resets with the core and forgets every read.
      if (!was_reset) begin
        ids_at_reset.delete();
        for (int i = 0; i < 64; i++)
          if (id_busy[i])
            ids_at_reset.push_back(6'(i));
      end
      reads.delete();
      for (int i = 0; i < 64; i++)
        id_busy[i] = 1'b0;
      for (int i = 0; i < 4; i++)
        slice_busy[i] = 0;
      presenting = 1'b0;
      ar_waiting = 1'b0;
      was_reset  = 1'b1;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
    end else begin
      bit take_ar;
      bit idle;
      int position;

      if (was_reset) begin
        foreach (strays_at_release[i])
          reads.push_back(strays_at_release[i]);
        strays_at_release.delete();
        was_reset = 1'b0;
      end

      // AR: a request offered and not taken must stay as it was
      if (ar_waiting && (arvalid !== 1'b1 || araddr !== ar_waiting_addr || arid !== ar_waiting_id))
        report_error($sformatf("AR id %h address %h was withdrawn or changed before it was taken", ar_waiting_id, ar_waiting_addr));
      take_ar = random.chance(arready_percent);
      arready <= take_ar;
      if (arvalid === 1'b1 && take_ar)
        take_address();
      ar_waiting      = arvalid === 1'b1 && !take_ar;
      ar_waiting_addr = araddr;
      ar_waiting_id   = arid;

      // R: a beat offered and not taken is offered again unchanged
      position = presenting ? position_of(present_serial) : -1;
      idle = random.chance(gap_percent);
      if (position < 0 && !idle) begin
        position = pick_read();
        if (position >= 0)
          present_serial = reads[position].serial;
      end
      presenting = position >= 0;
      if (presenting) begin
        read_t read;
        read = reads[position];
        rvalid <= 1'b1;
        rid    <= read.id;
        rdata  <= read.beat == 0 ? read.line[255:0] : read.line[511:256];
        rresp  <= read.error_beats[read.beat] ? (read.beat == 0 ? RESP_SLVERR : RESP_DECERR) : RESP_OKAY;
        rlast  <= read.beat == 1;
        if (rready === 1'b1) begin
          beats_sent++;
          if (read.stray)
            stray_beats_sent++;
          presenting = 1'b0;
          if (read.beat == 1) begin
            if (!read.stray) begin
              id_busy[read.id] = 1'b0;
              slice_busy[read.id[5:4]]--;
            end
            reads.delete(position);
          end else begin
            reads[position].beat = 1;
          end
        end
      end else begin
        rvalid <= 1'b0;
        rlast  <= 1'b0;
      end
    end
  end

endmodule
