module lane_output
  import dsk_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  lane_number,

  // extracted words
  input  logic [33:0] word_bits,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_data,
  input  logic        word_error,
  input  logic [1:0]  word_marker,
  input  logic        word_lock,
  input  logic        lock_event,

  // lane outputs
  output logic [31:0] lane_data,
  output logic        lane_valid,
  output logic [1:0]  lane_marker,
  output logic        lane_error,
  output logic        lane_lock
);

  logic [31:0] payload;
  logic [31:0] plain;
  logic        load_seed;
  logic        advance;
  logic        data_word;
  logic        block_start;
  logic        ordered_set_marker;
  logic        report;
  logic        marker_allowed;

  // payload bits of the word, past the sync header on a block's first word
  assign payload = word_first ? word_bits[33:2] : word_bits[31:0];

  // descrambler
  // every block but skp advances the state. The eieos that locks the lane is
  // never extracted, so its lock event loads the seed in its place.
  assign load_seed = lock_event | (word_valid & ~word_data & word_marker == MARKER_EIEOS);
  assign advance = word_valid & (word_data | (word_marker != MARKER_SKP && word_marker != MARKER_EIEOS));

  lane_descrambler u_descrambler (
    .clk(clk),
    .lane_number(lane_number),
    .load_seed(load_seed),
    .advance(advance),
    .scrambled(payload),
    .plain(plain)
  );

  // marker tag and ordered-set drop
  // A marker is reported only when the block before it was not a marker. The
  // eieos that locks the lane has no such block. An errored block ends the lock,
  // so no marker follows one.
  assign data_word = word_valid & word_data;
  assign block_start = word_valid & word_first;
  assign ordered_set_marker = block_start & ~word_data & word_marker != MARKER_NONE;
  assign report = ordered_set_marker & marker_allowed;

  always_ff @(posedge clk) begin
    if (reset | ~word_lock)
      marker_allowed <= 1'b0;
    else if (block_start)
      marker_allowed <= word_marker == MARKER_NONE;
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_marker <= MARKER_NONE;
      lane_error <= 1'b0;
      lane_lock <= 1'b0;
    end else begin
      lane_valid <= data_word;
      lane_marker <= report ? word_marker : MARKER_NONE;
      lane_error <= data_word & word_error;
      lane_lock <= word_lock;
    end
  end

  always_ff @(posedge clk) begin
    if (data_word)
      lane_data <= plain;
  end

endmodule
