module block_gearbox
  import dsk_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        elecidle,

  // lane fifo
  input  logic        fifo_empty,
  input  logic [63:0] fifo_data,
  input  logic        fifo_gap,
  output logic        fifo_pop,

  // block aligner
  input  logic        match_valid,
  input  logic [4:0]  match_offset,
  input  logic        match_step,
  output logic        search_step,
  output logic        search_clear,
  output logic [31:0] search_word,

  // words to the output stage
  output logic [33:0] word_bits,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_data,
  output logic        word_error,
  output logic [1:0]  word_marker,
  output logic        word_lock,
  output logic        lock_event,
  output logic        drained
);

  logic [63:0] entry0;
  logic [63:0] entry1;
  logic        valid0;
  logic        valid1;
  logic [5:0]  offset;
  logic        locked;
  logic        header;
  logic [2:0]  word_index;
  logic        block_data;
  logic        block_error;
  logic [1:0]  block_marker;
  logic        block_failed;
  logic [1:0]  backlog;
  logic        idle_seen;

  logic [5:0]  step_less_one;
  logic [6:0]  advance;
  logic        go;
  logic        consume;
  logic        searching;
  logic        skip;
  logic        gap_pop;
  logic        flush;
  logic        restart;
  logic        jump;
  logic        block_step;

  logic [96:0] window;
  logic [64:0] shift32;
  logic [48:0] shift16;
  logic [40:0] shift8;
  logic [36:0] shift4;
  logic [34:0] shift2;
  logic [33:0] extract;

  logic [7:0]  first_symbol;
  logic [7:0]  next_symbol;
  logic        header_data;
  logic        header_ordered;
  logic [1:0]  header_marker;
  logic        current_data;
  logic        current_error;
  logic [1:0]  current_marker;
  logic        skp_block;
  logic        skp_end;
  logic        block_last;
  logic        skp_broken;
  logic        lose;

  // bits taken this cycle
  // the eieos matched at offset o of the 97-bit history that ends at the read
  // position, so the next block starts 33 + o bits ahead, or 32 bits less if the
  // aligner stepped once more in the cycle of the match (a jump of 1 to 64 bits).
  always_comb begin
    if (match_valid)
      step_less_one = {~match_step, match_offset};
    else if (locked & header)
      step_less_one = 6'd33;
    else
      step_less_one = 6'd31;
  end

  assign advance = {1'b0, offset} + {1'b0, step_less_one} + 7'd1;
  assign go = valid1 | (valid0 & (~advance[6] | advance[5:0] == 6'd0));
  assign consume = go & advance[6];
  assign fifo_pop = ~fifo_empty & (~valid1 | consume);
  assign gap_pop = fifo_pop & (fifo_gap | skip);
  assign flush = idle_seen & fifo_empty & ~go;
  assign restart = gap_pop | flush;
  assign jump = match_valid & go;
  assign block_step = locked & go;

  // word extraction
  assign window = {entry1[32:0], entry0};
  assign shift32 = offset[5] ? window[96:32] : window[64:0];
  assign shift16 = offset[4] ? shift32[64:16] : shift32[48:0];
  assign shift8 = offset[3] ? shift16[48:8] : shift16[40:0];
  assign shift4 = offset[2] ? shift8[40:4] : shift8[36:0];
  assign shift2 = offset[1] ? shift4[36:2] : shift4[34:0];
  assign extract = offset[0] ? shift2[34:1] : shift2[33:0];

  // sync header and block type
  assign first_symbol = extract[9:2];
  assign next_symbol = extract[7:0];
  assign header_data = extract[1:0] == 2'b10;
  assign header_ordered = extract[1:0] == 2'b01;

  always_comb begin
    if (!header_ordered)
      header_marker = MARKER_NONE;
    else if (first_symbol == 8'h00)
      header_marker = MARKER_EIEOS;
    else if (first_symbol == 8'hAA)
      header_marker = MARKER_SKP;
    else if (first_symbol == 8'hE1)
      header_marker = MARKER_SDS;
    else
      header_marker = MARKER_NONE;
  end

  assign current_data = header ? ~header_ordered : block_data;
  assign current_error = header ? ~header_data & ~header_ordered : block_error;
  assign current_marker = header ? header_marker : block_marker;

  // block end and lock loss
  assign skp_block = block_marker == MARKER_SKP;
  assign skp_end = next_symbol == 8'hE1 || next_symbol == 8'h78;
  assign block_last = skp_block ? skp_end : word_index == 3'd3;
  assign skp_broken = ~header & skp_block & ~skp_end & word_index == 3'd5;
  assign lose = block_step & (skp_broken | (header & block_failed));

  // search backlog
  // A search takes exactly the line rate, so with pclk fast the fifo fills. Once an entry has waited four cycles
  // in a row, the buffered bits are dropped and the search restarts, which keeps room in the fifo for the lock.
  assign searching = ~locked & ~match_valid;
  assign skip = searching & backlog == 2'd3;

  always_ff @(posedge clk) begin
    if (reset | restart | ~searching | fifo_empty)
      backlog <= 2'd0;
    else if (backlog != 2'd3)
      backlog <= backlog + 2'd1;
  end

  // buffer of two fifo entries
  always_ff @(posedge clk) begin
    if (reset | flush) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      offset <= 6'd0;
    end else if (gap_pop) begin
      valid0 <= 1'b1;
      valid1 <= 1'b0;
      offset <= 6'd0;
    end else begin
      if (consume) begin
        valid0 <= valid1 | fifo_pop;
        valid1 <= valid1 & fifo_pop;
      end else begin
        valid0 <= valid0 | fifo_pop;
        valid1 <= valid1 | (valid0 & fifo_pop);
      end
      if (go)
        offset <= advance[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop & (fifo_gap | ~valid0 | (consume & ~valid1)))
      entry0 <= fifo_data;
    else if (consume & valid1)
      entry0 <= entry1;
    if (fifo_pop)
      entry1 <= fifo_data;
  end

  // lock and block position
  always_ff @(posedge clk) begin
    if (reset | restart) begin
      locked <= 1'b0;
      header <= 1'b0;
      block_failed <= 1'b0;
    end else if (jump) begin
      locked <= 1'b1;
      header <= 1'b1;
      block_failed <= 1'b0;
    end else if (lose) begin
      locked <= 1'b0;
      header <= 1'b0;
    end else if (block_step) begin
      if (header) begin
        header <= 1'b0;
        block_failed <= current_error;
      end else if (block_last) begin
        header <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_step & header) begin
      word_index <= 3'd1;
      block_data <= current_data;
      block_error <= current_error;
      block_marker <= current_marker;
    end else if (block_step) begin
      word_index <= word_index + 3'd1;
    end
  end

  // extraction register
  always_ff @(posedge clk) begin
    if (go)
      word_bits <= extract;
    word_first <= header;
    word_data <= current_data;
    word_error <= current_error;
    word_marker <= current_marker;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_lock <= 1'b0;
      lock_event <= 1'b0;
    end else begin
      word_valid <= block_step & ~lose;
      word_lock <= locked | (jump & ~restart);
      lock_event <= jump & ~restart;
    end
  end

  // electrical idle
  // the idle flag is taken one cycle after its synchronizer, so that a last fifo
  // entry written with the flag's rise is seen before the lane drains.
  always_ff @(posedge clk) begin
    idle_seen <= elecidle;
  end

  assign drained = idle_seen & fifo_empty & ~valid0 & ~locked & ~match_valid;

  // aligner interface
  assign search_step = ~locked & ~match_valid & go;
  assign search_clear = locked | jump | restart;
  assign search_word = word_bits[31:0];

endmodule
