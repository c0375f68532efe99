module deskew_station_tb;
  import dsk_pkg::*;
  import deskew_tb_pkg::*;

  // run settings
  string   test_name = "workload";
  real     core_period = 1.0;
  realtime apb_half = 5.0;
  realtime apb_shift = 0.0;
  realtime pclk_half[4] = '{0.5, 0.5, 0.5, 0.5};
  realtime pclk_phase[4] = '{0.13, 0.37, 0.61, 0.83};
  realtime pclk_shift[4] = '{0.0, 0.0, 0.0, 0.0};
  longint unsigned run_seed = 64'd1;
  Prng     rng;

  // dut pins
  logic [3:0]         pclk = '0;
  logic [3:0]         pipe_rst_n = '0;
  logic [1023:0]      ll_data;
  logic [7:0]         ll_seg_valid;
  logic [31:0]        ll_seg_port;
  logic [127:0]       ll_byte_en;
  logic               ll_phase;
  logic               apb_clk = 0;
  logic               apb_presetn = 0;
  logic               apb_psel = 0;
  logic               apb_penable = 0;
  logic               apb_pwrite = 0;
  logic [11:0]        apb_paddr = '0;
  logic [31:0]        apb_pwdata = '0;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic               core_pll_clk = 0;
  logic               core_rst_n = 0;
  logic               ctl_rate_f16 = 0;
  logic               scan_clk = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  deskew_station dut (
    .pipe0_pclk        (pclk[0]),
    .pipe0_rst_n       (pipe_rst_n[0]),
    .pipe0_rx_data     (g_pipe[0].rx_data),
    .pipe0_rx_valid    (g_pipe[0].rx_valid),
    .pipe0_rx_elecidle (g_pipe[0].rx_elecidle),
    .pipe1_pclk        (pclk[1]),
    .pipe1_rst_n       (pipe_rst_n[1]),
    .pipe1_rx_data     (g_pipe[1].rx_data),
    .pipe1_rx_valid    (g_pipe[1].rx_valid),
    .pipe1_rx_elecidle (g_pipe[1].rx_elecidle),
    .pipe2_pclk        (pclk[2]),
    .pipe2_rst_n       (pipe_rst_n[2]),
    .pipe2_rx_data     (g_pipe[2].rx_data),
    .pipe2_rx_valid    (g_pipe[2].rx_valid),
    .pipe2_rx_elecidle (g_pipe[2].rx_elecidle),
    .pipe3_pclk        (pclk[3]),
    .pipe3_rst_n       (pipe_rst_n[3]),
    .pipe3_rx_data     (g_pipe[3].rx_data),
    .pipe3_rx_valid    (g_pipe[3].rx_valid),
    .pipe3_rx_elecidle (g_pipe[3].rx_elecidle),
    .ll_data           (ll_data),
    .ll_seg_valid      (ll_seg_valid),
    .ll_seg_port       (ll_seg_port),
    .ll_byte_en        (ll_byte_en),
    .ll_phase          (ll_phase),
    .apb_clk           (apb_clk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_pll_clk      (core_pll_clk),
    .core_rst_n        (core_rst_n),
    .ctl_rate_f16      (ctl_rate_f16),
    .scan_clk          (scan_clk),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_LANE_LOCK = 12'h008;
  localparam bit [11:0] REG_PORT_LOCK = 12'h00C;
  localparam bit [11:0] REG_RETRAIN = 12'h010;
  localparam bit [11:0] REG_PORT_CFG = 12'h040;
  localparam bit [11:0] REG_CONTEXT = 12'h400;
  localparam bit [31:0] ID_VALUE = 32'h4453_4B01;

  // errors and verdict
  int error_count = 0;
  bit finished = 0;
  string step_note = "";

  task automatic finish_fail();
    finished = 1;
    $display("BENCH FAIL (%0d errors, test %s)", error_count, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (step_note != "")
      $display("  during %s", step_note);
    if (error_count >= 6) begin
      finished = 1;
      $display("BENCH FAIL (%0d errors, test %s)", error_count, test_name);
      $finish;
    end
  endfunction

  // clocks
  initial begin
    realtime next_edge;
    next_edge = 0;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      core_pll_clk = ~core_pll_clk;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pclk
    initial begin
      realtime next_edge;
      #(pclk_phase[k]);
      next_edge = $realtime;
      forever begin
        next_edge += pclk_half[k] + pclk_shift[k];
        pclk_shift[k] = 0.0;
        #(next_edge - $realtime);
        pclk[k] = ~pclk[k];
      end
    end
  end

  initial begin
    #(2.7);
    forever begin
      #(apb_half);
      if (apb_shift > 0.0) begin
        #(apb_shift);
        apb_shift = 0.0;
      end
      apb_clk = ~apb_clk;
    end
  end

  task automatic set_pclk(int octet, bit f16, real ppm);
    pclk_half[octet] = core_period * (f16 ? 1.0 : 0.5) / (1.0 + ppm * 1.0e-6);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_pll_clk);
  endtask

  // lanes
  LaneStream   lanes[32];
  int          epoch_counter = 0;
  bit [31:0]   lane_gaps = '0;
  int          gap_one_in = 16;
  bit          gaps_shared = 0;
  Prng         gap_rng[4];

  bit          vector_mode = 0;
  bit [271:0]  vector_stim[4][$];
  int          vector_line[4] = '{0, 0, 0, 0};
  bit [31:0]   lane_stall = '0;
  bit [31:0]   lane_blank = '0;

  // A lane held back by its PHY catches up with its pace lane afterwards: it takes no gap while it has sent fewer
  // words than that lane, less the offset they started with.
  int          lane_pace[32] = '{default: -1};
  longint      lane_pace_base[32] = '{default: 0};

  function automatic bit catching_up(int lane);
    int leader;
    leader = lane_pace[lane];
    return leader >= 0 && lanes[leader].sent - lanes[lane].sent > lane_pace_base[lane];
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_pipe
    logic [255:0] rx_data = '0;
    logic [7:0]   rx_valid = '0;
    logic [7:0]   rx_elecidle = '1;

    always @(negedge pclk[k]) begin
      if (vector_mode) begin
        bit [271:0] line;
        line = vector_stim[k].size() == 0 ? {8'hFF, 264'h0} :
               vector_line[k] < vector_stim[k].size() ? vector_stim[k][vector_line[k]] : vector_stim[k][vector_stim[k].size() - 1];
        rx_elecidle <= line[271:264];
        rx_valid <= line[263:256];
        rx_data <= line[255:0];
        if (vector_line[k] < vector_stim[k].size())
          vector_line[k]++;
      end else begin
        // a shared gap withholds the word of every lane at once, as a PHY's clock compensation does
        bit shared_gap;
        shared_gap = gaps_shared && gap_rng[k].below(gap_one_in) == 0;
        for (int i = 0; i < 8; i++) begin
          LaneStream stream;
          stream = lanes[8 * k + i];
          if (stream == null || !stream.active) begin
            rx_elecidle[i] <= 1'b1;
            rx_valid[i] <= 1'b0;
            rx_data[32*i +: 32] <= '0;
          end else if (lane_blank[8 * k + i]) begin
            rx_elecidle[i] <= 1'b1;
            rx_valid[i] <= 1'b0;
            rx_data[32*i +: 32] <= '0;
            void'(stream.pop_word());
          end else if (lane_stall[8 * k + i] || (lane_gaps[8 * k + i] && !catching_up(8 * k + i) &&
                                                 (gaps_shared ? shared_gap : stream.rng.below(gap_one_in) == 0))) begin
            rx_elecidle[i] <= 1'b0;
            rx_valid[i] <= 1'b0;
            rx_data[32*i +: 32] <= 32'(stream.rng.next());
          end else begin
            rx_elecidle[i] <= 1'b0;
            rx_valid[i] <= 1'b1;
            rx_data[32*i +: 32] <= stream.pop_word();
            stream.capture_time[int'((stream.sent / 32 - 1) % CAPTURE_RING)] = $realtime + pclk_half[k];
          end
          if (stream != null && stream.items.size() > 6000)
            stream.trim(4000);
        end
      end
    end
  end

  // port model
  bit [3:0] port_cfg[16];
  bit       port_active[16];
  int       port_width[16];
  bit       port_reversed[16];

  function automatic void compute_ports();
    bit [31:0] taken;
    taken = '0;
    for (int p = 0; p < 16; p++) begin
      int width;
      bit [31:0] mask;
      width = 2 << port_cfg[p][2:1];
      mask = ((32'd1 << width) - 1) << (2 * p);
      if (width == 32)
        mask = '1;
      port_width[p] = width;
      port_reversed[p] = port_cfg[p][3];
      port_active[p] = port_cfg[p][0] && ((2 * p) % width == 0) && ((taken & mask) == 0);
      if (port_active[p])
        taken = taken | mask;
    end
  endfunction

  function automatic int port_of_lane(int lane);
    for (int p = 0; p < 16; p++)
      if (port_active[p] && lane >= 2 * p && lane < 2 * p + port_width[p])
        return p;
    return -1;
  endfunction

  function automatic int logical_lane(int lane);
    int p;
    p = port_of_lane(lane);
    if (p < 0)
      return lane;
    return port_reversed[p] ? 2 * p + port_width[p] - 1 - lane : lane - 2 * p;
  endfunction

  function automatic int physical_lane(int p, int l);
    return port_reversed[p] ? 2 * p + port_width[p] - 1 - l : 2 * p + l;
  endfunction

  function automatic bit [15:0] active_mask();
    bit [15:0] mask;
    for (int p = 0; p < 16; p++)
      mask[p] = port_active[p];
    return mask;
  endfunction

  // scoreboard state
  bit        monitor_on = 0;
  bit        rate_f16 = 0;
  bit        hold_valid = 0;
  bit [1023:0] held_data;
  bit [31:0] held_port;
  bit [127:0] held_enable;
  bit        snapshot_valid = 0;
  bit [1023:0] snap_data;
  bit [7:0]  snap_valid;
  bit [31:0] snap_port;
  bit [127:0] snap_enable;
  bit        phase_known = 0;
  bit        last_phase = 0;
  longint    sample_count = 0;
  bit        half_known = 0;
  int        half_reference = 0;
  longint    half_reference_sample = 0;
  int        core_reset_samples = 0;
  int        core_run_samples = 0;

  bit        port_synced[16];
  int        port_acquisitions[16];
  longint    port_rows[16];
  longint    port_last_id[16];
  bit [1:0]  port_last_code[16];
  realtime   port_first_row_time[16];
  realtime   port_last_row_time[16];
  int        port_slip_base[16][16];
  bit        port_wrong_reported[16];

  // a port whose setting changed delivers nothing before it acquires at a later marker, though rows read in its
  // old setting may still drain
  bit        port_fresh[16];
  longint    port_marker_floor[16];
  bit        port_changing[16];
  bit        port_old_active[16];
  int        port_old_width[16];
  bit        port_old_reversed[16];

  bit        measure_latency = 0;
  bit        trace_ll = 0;
  bit        port_ignore[16] = '{default: 0};
  real       latency_max = 0;
  int        latency_samples = 0;
  longint    delivered_bytes = 0;

  function automatic void reset_scoreboard();
    for (int p = 0; p < 16; p++) begin
      port_synced[p] = 0;
      port_acquisitions[p] = 0;
      port_rows[p] = 0;
      port_last_id[p] = -1;
      port_last_code[p] = 0;
      port_first_row_time[p] = 0;
      port_last_row_time[p] = 0;
      port_fresh[p] = 0;
      port_marker_floor[p] = 0;
      port_changing[p] = 0;
      port_wrong_reported[p] = 0;
      for (int l = 0; l < 16; l++)
        port_slip_base[p][l] = 0;
    end
  endfunction

  // first data item of a lane queue at or after position
  function automatic int next_word(int lane, int position);
    for (int i = position; i < lanes[lane].items.size(); i++)
      if (!lanes[lane].items[i].marker)
        return i;
    return -1;
  endfunction

  // A byte from an errored block must leave with its enable low and may carry anything. Every other byte must be
  // enabled.
  function automatic bit lane_word_matches(int lane, int position, bit [63:0] data, bit [7:0] enable);
    lane_item_t item;
    if (position < 0)
      return 0;
    item = lanes[lane].items[position];
    for (int b = 0; b < 8; b++)
      if (enable[b] == item.error || (enable[b] && data[8*b +: 8] != item.data[8*b +: 8]))
        return 0;
    return 1;
  endfunction

  function automatic string reversal_text(bit reversed);
    string text;
    text = reversed ? " reversed" : "";
    return text;
  endfunction

  function automatic string since_text(bit fresh);
    string text;
    text = fresh ? " since its setting changed" : "";
    return text;
  endfunction

  function automatic void lanes_of(int p, int width, bit reversed, output int phys[16]);
    for (int l = 0; l < 16; l++)
      phys[l] = l >= width ? -1 : reversed ? 2 * p + width - 1 - l : 2 * p + l;
  endfunction

  function automatic bit row_matches(int phys[16], int width, int positions[16], bit [63:0] data[16], bit [7:0] enable[16]);
    for (int l = 0; l < width; l++)
      if (!lane_word_matches(phys[l], positions[l], data[l], enable[l]))
        return 0;
    return 1;
  endfunction

  function automatic void consume(int phys[16], int width, int positions[16]);
    realtime newest;
    newest = 0;
    for (int l = 0; l < width; l++) begin
      int lane;
      lane_item_t item;
      lane = phys[l];
      item = lanes[lane].items[positions[l]];
      if (lanes[lane].capture_time[int'((item.end_bit / 32) % CAPTURE_RING)] > newest)
        newest = lanes[lane].capture_time[int'((item.end_bit / 32) % CAPTURE_RING)];
      for (int i = 0; i <= positions[l]; i++)
        void'(lanes[lane].items.pop_front());
    end
    if (measure_latency && newest > 0) begin
      real cycles;
      cycles = ($realtime - core_period / 2.0 - newest) / (rate_f16 ? 2.0 * core_period : core_period);
      if (cycles > latency_max)
        latency_max = cycles;
      latency_samples++;
    end
  endfunction

  // Every enabled byte must be the byte that the transmitter sent at its place in port order. A lane that took an
  // ordered set with a bad header as data stands apart from the others until the port acquires again.
  function automatic void validate_row(int p, int phys[16], int width, int positions[16], bit [63:0] data[16],
                                       bit [7:0] enable[16]);
    int offset[16];
    int reference;
    int best;
    string text;

    for (int l = 0; l < width; l++)
      offset[l] = lanes[phys[l]].items[positions[l]].slip - port_slip_base[p][l];
    reference = 0;
    best = 0;
    for (int l = 0; l < width; l++)
      if (offset[l] == 0)
        best++;
    for (int l = 0; l < width; l++) begin
      int count;
      count = 0;
      for (int m = 0; m < width; m++)
        if (offset[m] == offset[l])
          count++;
      if (count > best) begin
        best = count;
        reference = offset[l];
      end
    end

    text = "";
    for (int l = 0; l < width; l++) begin
      lane_item_t item;
      bit wrong;
      if (enable[l] == 0)
        continue;
      item = lanes[phys[l]].items[positions[l]];
      wrong = 0;
      for (int b = 0; b < 8; b++)
        if (enable[l][b] && data[l][8*b +: 8] != item.truth[8*b +: 8])
          wrong = 1;
      if (offset[l] != reference)
        text = {text, $sformatf("\n  logical lane %0d (lane %0d): got %016h en %02h from %0d words out of place against the port's other lanes",
                                l, phys[l], data[l], enable[l], offset[l] - reference)};
      else if (wrong)
        text = {text, $sformatf("\n  logical lane %0d (lane %0d): got %016h en %02h, sent %016h", l, phys[l], data[l],
                                enable[l], item.truth)};
    end
    // one report for a run of wrong rows
    if (text == "")
      port_wrong_reported[p] = 0;
    else if (!port_wrong_reported[p]) begin
      port_wrong_reported[p] = 1;
      fail($sformatf("port %0d (x%0d%s) delivered bytes with their enables high that are not its own bytes:%s", p, width,
                     reversal_text(port_reversed[p]), text));
    end
  endfunction

  function automatic void set_slip_base(int p, int phys[16], int width, int positions[16]);
    for (int l = 0; l < width; l++)
      port_slip_base[p][l] = lanes[phys[l]].items[positions[l]].slip;
  endfunction

  // one delivered row of port p: the next words of its lanes, or the first words after a marker that all its lanes
  // hold; after a change of its setting only the latter, at a marker that came after the change
  function automatic void check_row(int p, bit [63:0] data[16], bit [7:0] enable[16]);
    int phys[16];
    int positions[16];
    int width;
    int lane0;
    width = port_width[p];
    lanes_of(p, width, port_reversed[p], phys);

    if (port_synced[p] && !port_fresh[p]) begin
      for (int l = 0; l < width; l++)
        positions[l] = next_word(phys[l], 0);
      if (row_matches(phys, width, positions, data, enable)) begin
        validate_row(p, phys, width, positions, data, enable);
        consume(phys, width, positions);
        port_rows[p]++;
        port_last_row_time[p] = $realtime;
        return;
      end
    end

    lane0 = phys[0];
    for (int i = 0; i < lanes[lane0].items.size(); i++) begin
      longint id;
      longint origin;
      if (!lanes[lane0].items[i].marker)
        continue;
      id = lanes[lane0].items[i].id;
      origin = lanes[lane0].items[i].origin;
      if (port_fresh[p] && origin < port_marker_floor[p])
        continue;
      for (int l = 0; l < width; l++) begin
        int lane;
        int found;
        lane = phys[l];
        found = -1;
        for (int j = 0; j < lanes[lane].items.size(); j++)
          if (lanes[lane].items[j].marker && lanes[lane].items[j].origin == origin) begin
            found = j;
            break;
          end
        positions[l] = found < 0 ? -1 : next_word(lane, found);
      end
      if (row_matches(phys, width, positions, data, enable)) begin
        port_last_code[p] = lanes[lane0].items[i].code;
        port_wrong_reported[p] = 0;
        set_slip_base(p, phys, width, positions);
        validate_row(p, phys, width, positions, data, enable);
        consume(phys, width, positions);
        port_synced[p] = 1;
        port_fresh[p] = 0;
        port_acquisitions[p]++;
        port_last_id[p] = id;
        if (trace_ll)
          $display("%0.1f ns: port %0d acquired at marker %0h", $realtime, p, id);
        port_rows[p]++;
        if (port_first_row_time[p] == 0)
          port_first_row_time[p] = $realtime;
        port_last_row_time[p] = $realtime;
        return;
      end
    end

    if (port_fresh[p] && port_synced[p]) begin
      for (int l = 0; l < width; l++)
        positions[l] = next_word(phys[l], 0);
      if (row_matches(phys, width, positions, data, enable)) begin
        string text;
        text = $sformatf("port %0d delivered its next row in its new setting (x%0d%s) before it acquired again:", p, width,
                         reversal_text(port_reversed[p]));
        for (int l = 0; l < width; l++)
          text = {text, $sformatf("\n  logical lane %0d (lane %0d): %016h en %02h", l, phys[l], data[l], enable[l])};
        fail(text);
        consume(phys, width, positions);
        port_rows[p]++;
        return;
      end
    end

    begin
      string text;
      text = $sformatf("port %0d (x%0d%s) delivered a row that is neither its next row nor the first row after a common marker%s",
                       p, width, reversal_text(port_reversed[p]), since_text(port_fresh[p]));
      for (int l = 0; l < width; l++) begin
        int lane;
        int position;
        lane = phys[l];
        position = next_word(lane, 0);
        text = {text, $sformatf("\n  logical lane %0d (lane %0d): got %016h en %02h, next expected %s", l, lane, data[l], enable[l],
                                position < 0 ? "none" : $sformatf("%016h err %0d", lanes[lane].items[position].data,
                                                                   lanes[lane].items[position].error))};
        for (int i = 0, words = 0; i < lanes[lane].items.size(); i++)
          if (!lanes[lane].items[i].marker) begin
            if (lanes[lane].items[i].data == data[l])
              text = {text, $sformatf(" (got word is %0d words on)", words)};
            words++;
          end
        text = {text, $sformatf(" [%0d items, model lock %0b]", lanes[lane].items.size(), lanes[lane].rx_locked)};
      end
      fail(text);
    end
  endfunction

  // A row that a port read in its old setting may still leave after the setting changed.
  function automatic bit drain_old_row(int q);
    int phys[16];
    int positions[16];
    int width;
    bit [63:0] data[16];
    bit [7:0] enable[16];
    width = port_old_width[q];
    if (!port_synced[q])
      return 0;
    for (int s = 0; s < 8; s++)
      if ((ll_seg_valid[s] && ll_seg_port[4*s +: 4] == 4'(q)) != (s >= q % 8 && s < q % 8 + width / 2))
        return 0;
    extract_row(q, width, data, enable);
    lanes_of(q, width, port_old_reversed[q], phys);
    for (int l = 0; l < width; l++)
      positions[l] = next_word(phys[l], 0);
    if (!row_matches(phys, width, positions, data, enable))
      return 0;
    validate_row(q, phys, width, positions, data, enable);
    consume(phys, width, positions);
    port_rows[q]++;
    if (trace_ll)
      $display("%0.1f ns: port %0d row in its old setting", $realtime, q);
    return 1;
  endfunction

  // expected segments of a reference case, and the lines at which a port may start: the first line of each port word
  // that follows a marker on every lane of the port
  bit [159:0] vector_expected[$];
  bit         vector_start_line[int];
  bit         vector_started[16];
  int         vector_first[16];
  int         vector_next[16];
  int         vector_end[16];

  function automatic bit vector_row_matches(int q, int line);
    for (int s = q % 8; s < q % 8 + port_width[q] / 2; s++) begin
      bit [159:0] expected;
      expected = vector_expected[line + s - q % 8];
      if (int'(expected[159:152]) != s || int'(expected[151:144]) != q || expected[143:128] !== ll_byte_en[16*s +: 16] ||
          expected[127:0] !== ll_data[128*s +: 128])
        return 0;
    end
    return 1;
  endfunction

  // The aligner may lock after the model's lane, so a port may acquire at a later marker than the one the case
  // was generated with.
  function automatic void start_vector_port(int q);
    for (int line = vector_next[q]; line < vector_end[q]; line += port_width[q] / 2)
      if (vector_start_line.exists(line) && vector_row_matches(q, line)) begin
        vector_started[q] = 1;
        vector_first[q] = line;
        vector_next[q] = line;
        return;
      end
    fail($sformatf("port %0d delivered a first row that is no row of its section after a marker", q));
  endfunction

  function automatic void check_vector_row(int q);
    if (!vector_started[q]) begin
      start_vector_port(q);
      if (!vector_started[q])
        return;
    end
    for (int s = q % 8; s < q % 8 + port_width[q] / 2; s++) begin
      bit [159:0] line;
      if (vector_next[q] >= vector_end[q]) begin
        fail($sformatf("port %0d delivered a segment beyond its %0d expected ones", q, vector_end[q] - vector_next[q]));
        return;
      end
      line = vector_expected[vector_next[q]];
      if (int'(line[159:152]) != s || int'(line[151:144]) != q || line[143:128] !== ll_byte_en[16*s +: 16] ||
          line[127:0] !== ll_data[128*s +: 128]) begin
        fail($sformatf("port %0d segment %0d, expected line %0d: got en %04h data %032h, expected segment %0d en %04h data %032h",
                       q, s, vector_next[q], ll_byte_en[16*s +: 16], ll_data[128*s +: 128], line[159:152], line[143:128],
                       line[127:0]));
      end
      vector_next[q]++;
    end
    port_rows[q]++;
  endfunction

  // link-layer monitor, sampled mid-cycle of core_pll_clk
  always @(negedge core_pll_clk) begin
    if (!core_rst_n) begin
      core_reset_samples++;
      core_run_samples = 0;
    end else begin
      core_reset_samples = 0;
      core_run_samples++;
    end
    if (monitor_on)
      monitor_sample();
  end

  function automatic void extract_row(int q, int width, output bit [63:0] data[16], output bit [7:0] enable[16]);
    for (int k = 0; k < 8 * width; k++) begin
      int s;
      int j;
      s = q % 8 + k / 16;
      j = k % 16;
      data[k % width][8*(k / width) +: 8] = ll_data[128*s + 8*j +: 8];
      enable[k % width][k / width] = ll_byte_en[16*s + j];
    end
  endfunction

  function automatic bit owns_segment(int q, int s);
    if (port_active[q] && s >= q % 8 && s < q % 8 + port_width[q] / 2)
      return 1;
    return port_changing[q] && port_old_active[q] && s >= q % 8 && s < q % 8 + port_old_width[q] / 2;
  endfunction

  function automatic void monitor_sample();
    int owner[8];
    bit [15:0] ports_seen;
    int half;

    // phase output of the divider
    if (phase_known && ll_phase === last_phase)
      fail($sformatf("ll_phase did not toggle (stays %0b)", ll_phase));
    phase_known = core_rst_n && core_run_samples >= 4;
    last_phase = ll_phase;

    if (rate_f16 && !ll_phase) begin
      snapshot_valid = 1;
      snap_data = ll_data;
      snap_valid = ll_seg_valid;
      snap_port = ll_seg_port;
      snap_enable = ll_byte_en;
      return;
    end
    if (rate_f16 && snapshot_valid && core_rst_n &&
        (snap_data !== ll_data || snap_valid !== ll_seg_valid || snap_port !== ll_seg_port || snap_enable !== ll_byte_en))
      fail("ll_ changed inside a core_div2 cycle (ll_phase low)");
    sample_count++;

    // no segment while the core domain is in reset
    if (!core_rst_n) begin
      if (core_reset_samples >= (rate_f16 ? 4 : 2) && ll_seg_valid !== 8'h00)
        fail($sformatf("ll_seg_valid %02h during core reset", ll_seg_valid));
      hold_valid = 0;
      half_known = 0;
      return;
    end

    if ($isunknown(ll_seg_valid)) begin
      fail("ll_seg_valid unknown");
      return;
    end

    ports_seen = '0;
    half = -1;
    for (int s = 0; s < 8; s++) begin
      owner[s] = -1;
      if (ll_seg_valid[s]) begin
        int q;
        q = int'(ll_seg_port[4*s +: 4]);
        owner[s] = q;
        ports_seen[q] = 1;
        if (!owns_segment(q, s))
          fail($sformatf("segment %0d valid for port %0d, which does not own it", s, q));
        if (half < 0)
          half = q / 8;
        else if (half != q / 8)
          fail($sformatf("segments of both halves valid in one cycle (%02h, ports %08h)", ll_seg_valid, ll_seg_port));
      end else if (hold_valid) begin
        if (ll_data[128*s +: 128] !== held_data[128*s +: 128] || ll_seg_port[4*s +: 4] !== held_port[4*s +: 4] ||
            ll_byte_en[16*s +: 16] !== held_enable[16*s +: 16])
          fail($sformatf("segment %0d changed while its valid is low", s));
      end
    end
    held_data = ll_data;
    held_port = ll_seg_port;
    held_enable = ll_byte_en;
    hold_valid = 1;

    // halves alternate cycle by cycle while the datapath runs; an idle gap may move the phase
    if (half < 0 && sample_count - half_reference_sample > 64)
      half_known = 0;
    if (half >= 0) begin
      if (half_known && half != (half_reference ^ int'((sample_count - half_reference_sample) & 1)))
        fail($sformatf("port of half %0d read in a cycle of the other half", half));
      half_known = 1;
      half_reference = half;
      half_reference_sample = sample_count;
    end

    for (int q = 0; q < 16; q++) begin
      bit [63:0] data[16];
      bit [7:0] enable[16];
      int width;
      if (!ports_seen[q] || port_ignore[q])
        continue;
      if (port_changing[q] && port_old_active[q] && drain_old_row(q)) begin
        delivered_bytes += 8 * port_old_width[q];
        continue;
      end
      if (!port_active[q])
        continue;
      width = port_width[q];
      for (int s = q % 8; s < q % 8 + width / 2; s++)
        if (!ll_seg_valid[s] || ll_seg_port[4*s +: 4] != 4'(q))
          fail($sformatf("port %0d delivered without all of its segments (valid %02h)", q, ll_seg_valid));
      extract_row(q, width, data, enable);
      delivered_bytes += 8 * width;
      if (trace_ll)
        $display("%0.1f ns: sample %0d port %0d valid %02h", $realtime, sample_count, q, ll_seg_valid);
      if (vector_mode)
        check_vector_row(q);
      else
        check_row(q, data, enable);
    end
  endfunction

  // apb
  logic        apb_seen_ready = 0;
  logic [31:0] apb_seen_rdata = '0;
  logic        apb_seen_error = 0;
  bit          apb_check_waits = 1;

  always @(posedge apb_clk) begin
    apb_seen_ready <= apb_psel & apb_penable & apb_pready;
    apb_seen_rdata <= apb_prdata;
    apb_seen_error <= apb_pslverr;
  end

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, input bit at_once = 0);
    int waits;
    if (!at_once)
      @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_seen_ready === 1'b1)
        break;
      waits++;
      if (waits > 4000) begin
        fail($sformatf("APB %s at %03h never completed", write ? "write" : "read", address));
        finish_fail();
      end
    end
    rdata = apb_seen_rdata;
    error = apb_seen_error;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    // access-phase cycles with PREADY low: 4 for a register, up to 5 for CONTEXT at f32, 5 to 6 at f16
    if (apb_check_waits) begin
      int low;
      int high;
      low = rate_f16 ? 5 : 4;
      high = rate_f16 ? 6 : (address >= REG_CONTEXT && address < 12'h600) ? 5 : 4;
      if (waits < low || waits > high)
        fail($sformatf("APB %s at %03h: PREADY low for %0d access cycles, expected %0d to %0d", write ? "write" : "read",
                       address, waits, low, high));
    end
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value, input bit expect_error = 0);
    bit [31:0] rdata;
    bit error;
    apb_transfer(1, address, value, rdata, error);
    if (error !== expect_error)
      fail($sformatf("APB write %03h: PSLVERR %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value, input bit expect_error = 0);
    bit error;
    apb_transfer(0, address, 0, value, error);
    if (error !== expect_error)
      fail($sformatf("APB read %03h: PSLVERR %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_check(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1,
                           input bit expect_error = 0);
    bit [31:0] value;
    apb_read(address, value, expect_error);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("APB read %03h: %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  // resets
  task automatic reset_all(realtime length = 100.0);
    monitor_on = 0;
    core_rst_n = 0;
    apb_presetn = 0;
    pipe_rst_n = '0;
    #(length);
    core_rst_n = 1;
    apb_presetn = 1;
    pipe_rst_n = '1;
    reset_scoreboard();
    hold_valid = 0;
    half_known = 0;
    snapshot_valid = 0;
    phase_known = 0;
    monitor_on = 1;
  endtask

  task automatic wait_init_done();
    bit [31:0] value;
    int tries;
    tries = 0;
    apb_check_waits = 0;
    do begin
      apb_read(REG_STATUS, value);
      tries++;
      if (tries > 50) begin
        fail("STATUS.INIT_DONE never rose");
        finish_fail();
      end
    end while (value[0] !== 1'b1);
    apb_check_waits = 1;
  endtask

  // configuration and links
  // the model takes a new setting ahead of the write, so that a port is never active in the design alone
  task automatic configure(input bit [3:0] values[16], input bit write_all = 0, input bit model_first = 1);
    bit [3:0] previous[16];
    previous = port_cfg;
    if (model_first) begin
      port_cfg = values;
      compute_ports();
    end
    for (int p = 0; p < 16; p++)
      if (write_all || values[p] != previous[p])
        apb_write(REG_PORT_CFG + 12'(4 * p), 32'(values[p]));
    port_cfg = values;
    compute_ports();
  endtask

  function automatic int lane_seed_of(int lane);
    return logical_lane(lane) % 8;
  endfunction

  function automatic bit [31:0] live_lanes();
    bit [31:0] mask;
    for (int lane = 0; lane < 32; lane++)
      mask[lane] = lanes[lane].active;
    return mask;
  endfunction

  // start fresh link epochs on the given lanes, which share one schedule per port
  task automatic start_lanes(bit [31:0] lane_mask, LinkSchedule schedule, int skew_bits[32]);
    // A live lane would stay locked on its old block boundaries and send the new training as errored blocks,
    // which the lane model does not follow. Its link goes through electrical idle first.
    if ((lane_mask & live_lanes()) != 0) begin
      stop_lanes(lane_mask & live_lanes());
      core_cycles(64);
    end
    epoch_counter++;
    for (int lane = 0; lane < 32; lane++)
      if (lane_mask[lane])
        lanes[lane].start(schedule, epoch_counter, 128 + skew_bits[lane], lane_seed_of(lane), rate_f16);
  endtask

  task automatic stop_lanes(bit [31:0] lane_mask);
    for (int lane = 0; lane < 32; lane++)
      if (lane_mask[lane])
        lanes[lane].stop();
  endtask

  function automatic bit [31:0] port_lanes(int p);
    bit [31:0] mask;
    mask = '0;
    for (int l = 0; l < port_width[p]; l++)
      mask[2 * p + l] = 1;
    return mask;
  endfunction

  // every active port in ports gets its own schedule and epoch
  task automatic start_ports(bit [15:0] ports, int skp_every, int eieos_every, int max_skew_bits);
    for (int p = 0; p < 16; p++)
      if (ports[p] && port_active[p]) begin
        LinkSchedule schedule;
        int skew[32];
        schedule = new(skp_every, eieos_every);
        schedule.training(3);
        for (int lane = 0; lane < 32; lane++)
          skew[lane] = max_skew_bits > 0 ? int'(rng.below(max_skew_bits + 1)) : 0;
        start_lanes(port_lanes(p), schedule, skew);
      end
  endtask

  task automatic wait_rows(bit [15:0] ports, longint rows, int timeout_cycles, string what);
    int waited;
    waited = 0;
    forever begin
      bit done;
      done = 1;
      for (int p = 0; p < 16; p++)
        if (ports[p] && port_rows[p] < rows)
          done = 0;
      if (done)
        return;
      core_cycles(16);
      waited += 16;
      if (waited > timeout_cycles) begin
        string text;
        text = $sformatf("%s: ports did not deliver %0d rows within %0d cycles:", what, rows, timeout_cycles);
        for (int p = 0; p < 16; p++)
          if (ports[p])
            text = {text, $sformatf(" p%0d=%0d", p, port_rows[p])};
        fail(text);
        return;
      end
    end
  endtask

  // expected value of PORT_LOCK, active bits only
  task automatic check_port_lock(bit [15:0] deskewed, bit [15:0] deskewed_mask = '1);
    apb_check(REG_PORT_LOCK, {active_mask(), deskewed}, {16'hFFFF, deskewed_mask});
  endtask

  `include "deskew_station_tests.svh"

  // watchdog
  initial begin
    realtime limit;
    limit = 400_000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    finish_fail();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", run_seed));
    trace_ll = $test$plusargs("trace_ll");
    rng = new(run_seed);
    for (int k = 0; k < 4; k++)
      gap_rng[k] = new(run_seed);
    for (int lane = 0; lane < 32; lane++)
      lanes[lane] = new(lane, run_seed);
    for (int p = 0; p < 16; p++)
      port_cfg[p] = 0;
    compute_ports();
    reset_scoreboard();
    for (int k = 0; k < 4; k++)
      set_pclk(k, 0, 0.0);

    reset_all();
    wait_init_done();

    case (test_name)
      "workload": test_workload();
      "f16": test_f16();
      "bifurcation": test_bifurcation();
      "registers": test_registers();
      "resets": test_resets();
      "idle": test_idle();
      "errors": test_errors();
      "skew": test_skew();
      "ppm": test_ppm();
      "vectors": test_vectors();
      "markers": test_markers();
      "protocol": test_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count != 0 || finished) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
