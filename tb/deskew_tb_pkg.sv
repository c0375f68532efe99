package deskew_tb_pkg;

  // block kinds of a link schedule
  localparam int BLOCK_DATA = 0;
  localparam int BLOCK_EIEOS = 1;
  localparam int BLOCK_SKP = 2;
  localparam int BLOCK_SDS = 3;
  localparam int BLOCK_TS1 = 4;
  localparam int BLOCK_TS2 = 5;

  // per-lane faults injected at one block
  localparam int FAULT_NONE = 0;
  localparam int FAULT_HEADER = 1;
  localparam int FAULT_SKP_NO_END = 2;
  localparam int FAULT_EIEOS_BROKEN = 3;
  localparam int FAULT_AS_TS1 = 4;
  localparam int FAULT_AS_EIEOS = 5;
  localparam int FAULT_AS_DATA = 6;
  localparam int FAULT_AS_SKP = 7;

  // marker codes on the lanes
  localparam bit [1:0] CODE_SKP = 2'd1;
  localparam bit [1:0] CODE_EIEOS = 2'd2;
  localparam bit [1:0] CODE_SDS = 2'd3;

  localparam int CAPTURE_RING = 8192;

  typedef struct {
    bit          marker;
    bit [1:0]    code;
    longint      id;
    longint      origin;
    bit [63:0]   data;
    bit [63:0]   truth;
    bit          error;
    int          slip;
    longint      end_bit;
    longint      block_end_bit;
  } lane_item_t;

  function automatic longint marker_id(int epoch, int index);
    return (longint'(epoch) <<< 24) | longint'(index);
  endfunction

  class Prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return int'(next() % longint'(limit));
    endfunction

    function bit [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // descrambler key stream, one 128-bit entry per block after the seed load
  bit [127:0] keystream[8][$];
  bit [22:0]  keystream_state[8];
  bit [22:0]  lane_seed[8] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
                               23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807};

  function automatic bit [127:0] key_block(int seed, int position);
    while (keystream[seed].size() <= position) begin
      bit [127:0] key;
      bit [22:0] s;
      if (keystream[seed].size() == 0)
        s = lane_seed[seed];
      else
        s = keystream_state[seed];
      for (int i = 0; i < 128; i++) begin
        bit out;
        out = s[22];
        key[i] = out;
        s = {s[21:0], 1'b0} ^ (out ? 23'h210125 : 23'h0);
      end
      keystream[seed].push_back(key);
      keystream_state[seed] = s;
    end
    return keystream[seed][position];
  endfunction

  // an aligner of 8 offsets may need 17 back-to-back EIEOS to lock
  localparam int EIEOS_BURST = 18;

  int schedule_count = 0;

  class LinkSchedule;
    int prefix[$];
    int skp_interval;
    int eieos_interval;
    bit skp_then_sds;
    longint unsigned salt;

    // SKP spacing drawn per SKP from skp_low to skp_high blocks, in place of skp_interval when skp_high is set
    int skp_low;
    int skp_high;
    int skp_last;
    bit skp_drawn[int];

    // SKP length in groups, the same on every lane; 0 lets the length vary by SKP and lane
    int skp_fixed;

    function new(int skp_every, int eieos_every);
      skp_interval = skp_every;
      eieos_interval = eieos_every;
      skp_then_sds = 0;
      skp_low = 0;
      skp_high = 0;
      skp_last = -1;
      skp_fixed = 0;
      schedule_count++;
      salt = 64'(schedule_count) * 64'h9E37_79B9_7F4A_7C15;
    endfunction

    // The transmitter sends one SKP length on every lane of the link. Lanes differ only by the bounded
    // adjustment of LaneStream, since unbounded differences would add up to skew beyond the engine's timer.
    function longint unsigned mix(int index);
      longint unsigned value;
      value = salt ^ (64'(index) * 64'hBF58_476D_1CE4_E5B9);
      value = value ^ (value >> 31);
      value = value * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 29);
    endfunction

    function int skp_groups(int index);
      if (skp_fixed > 0)
        return skp_fixed;
      return 2 + int'(mix(index) % 5);
    endfunction

    function void spread_skp(int low, int high);
      skp_low = low;
      skp_high = high;
      skp_last = -1;
      skp_drawn.delete();
    endfunction

    function bit skp_control(int index);
      longint unsigned value;
      value = mix(index);
      return value[41:40] == 2'd0;
    endfunction

    function void training(int ts_count);
      prefix.delete();
      for (int i = 0; i < EIEOS_BURST; i++)
        prefix.push_back(BLOCK_EIEOS);
      for (int i = 0; i < ts_count; i++)
        prefix.push_back(BLOCK_TS1);
      prefix.push_back(BLOCK_SDS);
    endfunction

    function void add(int kind, int count);
      for (int i = 0; i < count; i++)
        prefix.push_back(kind);
    endfunction

    function int kind_at(int index);
      int j;
      if (index < prefix.size())
        return prefix[index];
      j = index - prefix.size();
      if (eieos_interval > 0 && (j % eieos_interval) >= eieos_interval - EIEOS_BURST)
        return BLOCK_EIEOS;
      if (skp_high > 0) begin
        while (skp_last < j) begin
          skp_last += skp_low + int'((mix(-2 - skp_last) >> 8) % longint'(skp_high - skp_low + 1));
          skp_drawn[skp_last] = 1;
        end
        return skp_drawn.exists(j) ? BLOCK_SKP : BLOCK_DATA;
      end
      if (skp_interval > 0 && (j % skp_interval) == skp_interval - 1)
        return BLOCK_SKP;
      if (skp_then_sds && skp_interval > 0 && j > 0 && ((j - 1) % skp_interval) == skp_interval - 1)
        return BLOCK_SDS;
      return BLOCK_DATA;
    endfunction
  endclass

  class LaneStream;
    int          lane;
    Prng         rng;
    LinkSchedule schedule;
    bit          active;
    bit          rate_f16;
    int          epoch;
    int          index;
    int          seed;
    int          tx_key;
    int          gap_per_256;
    int          skp_offset;

    bit [383:0]  bits;
    bit [383:0]  payload_mask;
    int          count;
    longint      appended;
    longint      sent;
    int          garbage_left;
    longint      payload_bits_sent;

    bit          rx_locked;
    int          rx_key;
    bit [1:0]    rx_pending[$];
    longint      rx_pending_origin[$];
    bit          rx_marker_ok;
    int          rx_error_run;
    int          rx_slip;

    int          faults[longint];
    longint      block_start[int];
    lane_item_t  items[$];
    realtime     capture_time[CAPTURE_RING];

    function new(int lane_number, longint unsigned seed_value);
      lane = lane_number;
      rng = new(seed_value + 64'(lane_number) * 64'h1000_0001);
      active = 0;
      rate_f16 = 0;
      epoch = 0;
      index = 0;
      seed = lane_number % 8;
      tx_key = 0;
      gap_per_256 = 0;
      skp_offset = 0;
      bits = '0;
      payload_mask = '0;
      count = 0;
      appended = 0;
      sent = 0;
      garbage_left = 0;
      payload_bits_sent = 0;
      rx_locked = 0;
      rx_key = 0;
      rx_pending.delete();
      rx_pending_origin.delete();
      rx_error_run = 0;
      rx_slip = 0;
      for (int i = 0; i < CAPTURE_RING; i++)
        capture_time[i] = 0;
    endfunction

    // a new link epoch: the stream restarts at block 0 after skew_bits of noise
    function void start(LinkSchedule link, int link_epoch, int skew_bits, int logical_seed, bit f16);
      schedule = link;
      epoch = link_epoch;
      index = 0;
      seed = logical_seed;
      rate_f16 = f16;
      tx_key = 0;
      skp_offset = 0;
      garbage_left = skew_bits;
      block_start.delete();
      rx_locked = 0;
      drop_pending();
      rx_error_run = 0;
      active = 1;
    endfunction

    // the PHY reports electrical idle for a while and its words are lost, so the receiver searches again
    function void blank();
      rx_locked = 0;
      drop_pending();
      rx_error_run = 0;
    endfunction

    // the link drops: untransmitted bits are lost and the partial block with them
    function void stop();
      active = 0;
      bits = '0;
      payload_mask = '0;
      appended = sent;
      count = 0;
      garbage_left = 0;
      while (items.size() > 0 && items[items.size() - 1].end_bit >= sent)
        void'(items.pop_back());
      while (items.size() > 0 && items[items.size() - 1].marker)
        void'(items.pop_back());
      rx_locked = 0;
      drop_pending();
    endfunction

    function void drop_pending();
      rx_pending.delete();
      rx_pending_origin.delete();
    endfunction

    function void add_fault(int at_index, int kind);
      faults[marker_id(epoch, at_index)] = kind;
    endfunction

    function void push_bits(bit [383:0] value, bit [383:0] mask, int length);
      bits = bits | (value << count);
      payload_mask = payload_mask | (mask << count);
      count = count + length;
      appended = appended + length;
    endfunction

    function void push_word(bit [63:0] data, bit [63:0] truth, bit error, longint end_bit, longint block_end);
      lane_item_t item;
      item.marker = 0;
      item.code = 0;
      item.id = 0;
      item.origin = 0;
      item.data = data;
      item.truth = truth;
      item.error = error;
      item.slip = rx_slip;
      item.end_bit = end_bit;
      item.block_end_bit = block_end;
      items.push_back(item);
    endfunction

    // id names the block after the marker, origin the marker's own block
    function void push_marker(bit [1:0] code, longint id, longint origin, longint block_end);
      lane_item_t item;
      item.marker = 1;
      item.code = code;
      item.id = id;
      item.origin = origin;
      item.data = 0;
      item.truth = 0;
      item.error = 0;
      item.slip = rx_slip;
      item.end_bit = block_end;
      item.block_end_bit = block_end;
      items.push_back(item);
    endfunction

    function bit [127:0] eieos_payload();
      bit [127:0] value;
      for (int i = 0; i < 128; i++)
        value[i] = rate_f16 ? i[4] : i[5];
      return value;
    endfunction

    function void append_block();
      int kind;
      int fault;
      bit [1:0] header;
      bit [191:0] payload;
      bit [127:0] plain_sent;
      int symbols;
      longint start_bit;
      longint block_end;
      bit [383:0] value;
      bit [383:0] mask;
      int length;

      kind = schedule.kind_at(index);
      fault = faults.exists(marker_id(epoch, index)) ? faults[marker_id(epoch, index)] : FAULT_NONE;
      if (fault == FAULT_AS_TS1)
        kind = BLOCK_TS1;
      if (fault == FAULT_AS_EIEOS)
        kind = BLOCK_EIEOS;
      if (fault == FAULT_AS_DATA)
        kind = BLOCK_DATA;
      if (fault == FAULT_AS_SKP)
        kind = BLOCK_SKP;

      header = (kind == BLOCK_DATA) ? 2'b10 : 2'b01;
      payload = '0;
      symbols = 16;

      case (kind)
        BLOCK_DATA: begin
          payload[127:0] = rng.wide();
        end
        BLOCK_EIEOS: begin
          payload[127:0] = eieos_payload();
          // One bit of the head flipped, short of a one that a run of zeros follows (bit 63, and bit 31 at 16 GT/s),
          // whose loss would make a head further on.
          if (fault == FAULT_EIEOS_BROKEN) begin
            int flip;
            flip = int'(rng.below(rate_f16 ? 62 : 63));
            if (rate_f16 && flip >= 31)
              flip++;
            payload[flip] = ~payload[flip];
          end
        end
        BLOCK_SKP: begin
          int groups;
          int offset;

          // the lane's own length stays within one group of the link's
          offset = int'(rng.below(3)) - 1;
          if (schedule.skp_fixed > 0)
            offset = 0;
          groups = schedule.skp_groups(index) + offset - skp_offset;
          if (groups < 2)
            groups = 2;
          if (groups > 6)
            groups = 6;
          skp_offset += groups - schedule.skp_groups(index);
          if (fault == FAULT_HEADER)
            groups = 4;
          if (fault == FAULT_SKP_NO_END)
            groups = 6;
          symbols = 4 * groups;
          for (int s = 0; s < symbols; s++)
            payload[8*s +: 8] = 8'hAA;
          if (fault != FAULT_SKP_NO_END) begin
            payload[8*(symbols-4) +: 8] = schedule.skp_control(index) ? 8'h78 : 8'hE1;
            payload[8*(symbols-3) +: 24] = 24'(rng.next());
          end
        end
        BLOCK_SDS: begin
          payload[7:0] = 8'hE1;
          for (int s = 1; s < 16; s++)
            payload[8*s +: 8] = 8'h55;
        end
        BLOCK_TS2: begin
          payload[127:0] = rng.wide();
          payload[7:0] = 8'h2D;
        end
        default: begin
          payload[127:0] = rng.wide();
          payload[7:0] = 8'h1E;
        end
      endcase
      plain_sent = payload[127:0];

      if (fault == FAULT_HEADER)
        header = rng.below(2) == 0 ? 2'b00 : 2'b11;

      // transmitter
      if (kind == BLOCK_DATA) begin
        payload[127:0] = payload[127:0] ^ key_block(seed, tx_key);
        tx_key++;
      end else if (kind == BLOCK_EIEOS) begin
        tx_key = 0;
      end else if (kind != BLOCK_SKP) begin
        tx_key++;
      end

      length = 2 + 8 * symbols;
      start_bit = appended;
      block_start[index] = start_bit;
      block_end = start_bit + length - 1;
      value = {payload, header};
      mask = '0;
      if (kind == BLOCK_DATA)
        mask[129:2] = '1;
      push_bits(value, mask, length);

      // Receiver as the station should see it: a marker counts only behind a block that is no marker, so the
      // EIEOS that locks the lane does not, and an EIEOS followed by training sets and an SDS reports both. The
      // header after an errored block ends the lock, so that block is neither sent nor searched.
      if (rx_locked && rx_error_run > 0) begin
        rx_locked = 0;
        drop_pending();
      end else if (!rx_locked && kind == BLOCK_EIEOS && header == 2'b01 && fault != FAULT_EIEOS_BROKEN) begin
        rx_locked = 1;
        rx_marker_ok = 0;
      end
      if (rx_locked) begin
        if (header == 2'b10 || header == 2'b00 || header == 2'b11) begin
          bit [127:0] plain;
          bit error;
          error = header != 2'b10;
          foreach (rx_pending[i])
            push_marker(rx_pending[i], marker_id(epoch, index), rx_pending_origin[i], block_end);
          drop_pending();
          plain = payload[127:0] ^ key_block(seed, rx_key);
          rx_key++;

          // A bad header hides the block's kind, so an ordered set taken as data gives the lane two words that the
          // other lanes lack. The lane loses lock at the next header.
          push_word(plain[63:0], plain_sent[63:0], error, start_bit + 65, block_end);
          push_word(plain[127:64], plain_sent[127:64], error, start_bit + 129, block_end);
          if (error && kind != BLOCK_DATA)
            rx_slip += 2;
          rx_error_run = error ? rx_error_run + 1 : 0;
          rx_marker_ok = 1;
        end else begin
          bit [1:0] code;
          rx_error_run = 0;
          code = 0;
          case (payload[7:0])
            8'h00: begin
              code = CODE_EIEOS;
              rx_key = 0;
            end
            8'hAA: begin
              code = CODE_SKP;
            end
            8'hE1: begin
              code = CODE_SDS;
              rx_key++;
            end
            default: begin
              rx_key++;
            end
          endcase
          if (fault == FAULT_SKP_NO_END) begin
            rx_locked = 0;
            drop_pending();
          end else if (code != 0 && rx_marker_ok) begin
            rx_pending.push_back(code);
            rx_pending_origin.push_back(marker_id(epoch, index));
          end
          rx_marker_ok = code == 0;
        end
      end

      index++;
    endfunction

    // next 32 bits on the pins; garbage ahead of the first block models lane skew
    function bit [31:0] pop_word();
      bit [31:0] word;
      while (count < 32) begin
        if (garbage_left > 0) begin
          int chunk;
          chunk = garbage_left > 64 ? 64 : garbage_left;
          push_bits(384'(rng.next() & ((64'd1 << chunk) - 1)), '0, chunk);
          garbage_left -= chunk;
        end else begin
          append_block();
        end
      end
      word = bits[31:0];
      payload_bits_sent += $countones(payload_mask[31:0]);
      bits = bits >> 32;
      payload_mask = payload_mask >> 32;
      count -= 32;
      sent += 32;
      return word;
    endfunction

    // items older than the buffer can ever hold are of no use to the scoreboard
    function void trim(int keep);
      while (items.size() > keep)
        void'(items.pop_front());
    endfunction
  endclass

endpackage
