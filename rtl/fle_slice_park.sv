// Park store: one linked list of waiting lookups per miss-status entry, rows in a 64x28 macro.
module fle_slice_park #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // APPEND AT THE MISS STAGE
  input  logic                    append,
  input  logic [MSHR_ENTRIES-1:0] append_select,     // one-hot entry
  input  logic                    append_dir,
  input  logic [15:0]             append_tag,

  // RELEASE AT REPLAY ISSUE
  input  logic                    release_row,
  input  logic [MSHR_ENTRIES-1:0] release_select,    // one-hot entry
  output logic [15:0]             read_tag,          // row contents in the cycle after the release
  output logic                    read_dir,

  // LIST STATE
  output logic [MSHR_ENTRIES-1:0] list_nonempty,
  output logic [MSHR_ENTRIES-1:0] list_head_dir
);

  localparam int ROWS = 64;

  logic [6:0]      fresh_row;          // rows from here up have never been used since reset
  logic [6:0]      free_count;         // rows on the free stack
  logic [5:0]      free_top;
  logic [5:0]      append_row;
  logic [5:0]      next_row [ROWS];
  logic            next_dir [ROWS];
  logic [5:0]      head [MSHR_ENTRIES];
  logic [5:0]      tail [MSHR_ENTRIES];
  logic [5:0]      release_head;
  logic [5:0]      release_tail;
  logic [5:0]      append_tail;
  logic            append_nonempty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]     read_data;         // bits 27 to 17 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  // FREE ROW
  // Released rows go on a stack linked through the next-row pointers. Rows never used since reset
  // are taken in order first, so the pointers need no reset and the next row is always a register.
  assign append_row = (free_count != 7'd0) ? free_top : fresh_row[5:0];

  // ENTRY SELECT
  // The entries come one-hot from the miss stage and the replay unit, which saves a decode on
  // both late paths into the pointer registers.
  always_comb begin
    release_head = '0;
    release_tail = '0;
    append_tail = '0;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      release_head = release_head | (head[i] & {6{release_select[i]}});
      release_tail = release_tail | (tail[i] & {6{release_select[i]}});
      append_tail = append_tail | (tail[i] & {6{append_select[i]}});
    end
  end

  assign append_nonempty = ((list_nonempty & append_select) != '0);

  // ROW MACRO
  fle_sram_64x28 u_rows (
    .clk   (clk),
    .ce    (append || release_row),
    .we    (append),
    .addr  (append ? append_row : release_head),
    .wdata ({11'd0, append_dir, append_tag}),
    .rdata (read_data)
  );

  assign read_tag = read_data[15:0];
  assign read_dir = read_data[16];

  // LISTS
  // An append and a release never share a cycle, because the macro has one port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_row <= '0;
      free_count <= '0;
      list_nonempty <= '0;
      list_head_dir <= '0;
    end else begin
      if (append) begin
        if (free_count != 7'd0) begin
          free_count <= free_count - 1'b1;
        end else begin
          fresh_row <= fresh_row + 1'b1;
        end
      end
      if (release_row) begin
        free_count <= free_count + 1'b1;
      end
      for (int i = 0; i < MSHR_ENTRIES; i++) begin
        if (append && append_select[i]) begin
          list_nonempty[i] <= 1'b1;
          if (!list_nonempty[i]) begin
            list_head_dir[i] <= append_dir;
          end
        end
        if (release_row && release_select[i]) begin
          list_head_dir[i] <= next_dir[release_head];
          if (release_head == release_tail) begin
            list_nonempty[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append && (free_count != 7'd0)) begin
      free_top <= next_row[free_top];
    end
    if (release_row) begin
      free_top <= release_head;
      next_row[release_head] <= free_top;
    end
    if (append && append_nonempty) begin
      next_row[append_tail] <= append_row;
      next_dir[append_tail] <= append_dir;
    end
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      if (append && append_select[i]) begin
        tail[i] <= append_row;
        if (!list_nonempty[i]) begin
          head[i] <= append_row;
        end
      end
      if (release_row && release_select[i]) begin
        head[i] <= next_row[release_head];
      end
    end
  end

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

  no_row_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(append && (free_count == 7'd0) && (fresh_row == 7'(ROWS))));
  one_port: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(append && release_row));
  release_of_listed_row: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(release_row && ((list_nonempty & release_select) == '0)));
  one_hot_append: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(append && !$onehot(append_select)));
  one_hot_release: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(release_row && !$onehot(release_select)));

endmodule
