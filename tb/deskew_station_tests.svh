  // helpers shared by the tests
  function automatic bit [31:0] active_lanes();
    bit [31:0] mask;
    mask = '0;
    for (int p = 0; p < 16; p++)
      if (port_active[p])
        mask |= port_lanes(p);
    return mask;
  endfunction

  function automatic longint payload_sent();
    longint total;
    total = 0;
    for (int lane = 0; lane < 32; lane++)
      total += lanes[lane].payload_bits_sent;
    return total;
  endfunction

  function automatic void unsync_all();
    for (int p = 0; p < 16; p++)
      port_synced[p] = 0;
  endfunction

  task automatic expect_acquisitions(bit [15:0] ports, int count, string what);
    for (int p = 0; p < 16; p++)
      if (ports[p] && port_acquisitions[p] != count)
        fail($sformatf("%s: port %0d acquired %0d times, expected %0d", what, p, port_acquisitions[p], count));
  endtask

  task automatic expect_same_acquisitions(bit [15:0] ports, int earlier[16], string what);
    for (int p = 0; p < 16; p++)
      if (ports[p] && port_acquisitions[p] != earlier[p])
        fail($sformatf("%s: port %0d acquired %0d more times", what, p, port_acquisitions[p] - earlier[p]));
  endtask

  // first block index at or after start that opens a run of count data blocks
  function automatic int data_spot(LinkSchedule schedule, int start, int count);
    int spot;
    spot = start;
    forever begin
      bit clear;
      clear = 1;
      for (int i = 0; i < count; i++)
        if (schedule.kind_at(spot + i) != BLOCK_DATA)
          clear = 0;
      if (clear)
        return spot;
      spot++;
    end
  endfunction

  function automatic int lowest_index(bit [31:0] lane_mask);
    int lowest;
    lowest = 1 << 30;
    for (int lane = 0; lane < 32; lane++)
      if (lane_mask[lane] && lanes[lane].index < lowest)
        lowest = lanes[lane].index;
    return lowest;
  endfunction

  task automatic wait_more_rows(bit [15:0] ports, int count, int timeout_cycles, string what);
    longint target[16];
    int waited;
    for (int p = 0; p < 16; p++)
      target[p] = port_rows[p] + count;
    waited = 0;
    forever begin
      bit done;
      done = 1;
      for (int p = 0; p < 16; p++)
        if (ports[p] && port_rows[p] < target[p])
          done = 0;
      if (done)
        return;
      core_cycles(16);
      waited += 16;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: ports %04h did not deliver %0d more rows within %0d cycles", what, ports, count, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic expect_no_rows(bit [15:0] ports, longint earlier[16], string what);
    for (int p = 0; p < 16; p++)
      if (ports[p] && port_rows[p] != earlier[p])
        fail($sformatf("%s: port %0d delivered %0d rows", what, p, port_rows[p] - earlier[p]));
  endtask

  task automatic wait_octets_idle(bit [3:0] octets, int tries);
    bit [31:0] value;
    for (int i = 0; i < tries; i++) begin
      apb_read(REG_STATUS, value);
      if ((value[7:4] & octets) == octets)
        return;
    end
    fail($sformatf("STATUS.OCTET_IDLE %01h never showed octets %01h idle", value[7:4], octets));
  endtask

  task automatic go_idle();
    stop_lanes('1);
    core_cycles(200);
    unsync_all();
  endtask

  task automatic apb_write_any(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] rdata;
    bit error;
    apb_transfer(1, address, value, rdata, error);
  endtask

  function automatic bit [11:0] context_address(int entry, int ram, int word);
    return REG_CONTEXT + 12'(16 * entry + 8 * ram + 4 * word);
  endfunction

  localparam bit [3:0] ROUND_NONE = 4'b0001;
  localparam bit [3:0] ROUND_SKP = 4'b0010;
  localparam bit [3:0] ROUND_EIEOS = 4'b0100;
  localparam bit [3:0] ROUND_SDS = 4'b1000;
  localparam bit [3:0] ROUND_STREAM = ROUND_NONE | ROUND_SKP;

  // marker state of an entry: state, marker type of the current round and error count
  task automatic read_marker_state(int entry, output int state, output int kind, output int errors);
    bit [31:0] low;
    bit [31:0] high;
    apb_read(context_address(entry, 0, 1), low);
    apb_read(context_address(entry, 1, 1), high);
    if (low[31:14] != 0 || high[31:14] != 0)
      fail($sformatf("CONTEXT entry %0d word 1 has bits above 13 set (%08h %08h)", entry, low, high));
    state = int'(low[9:8]);
    kind = int'(low[11:10]);
    errors = int'({high[13:8], low[13:12]});
  endtask

  // kinds has bit t set for each round type t that may be read: a round can be open whenever markers flow
  task automatic check_marker_state(int entry, int state, bit [3:0] kinds, int errors_min, int errors_max, string what);
    int got_state;
    int got_kind;
    int got_errors;
    read_marker_state(entry, got_state, got_kind, got_errors);
    if (got_state != state || !kinds[got_kind] || got_errors < errors_min || got_errors > errors_max)
      fail($sformatf("%s: entry %0d state %0d type %0d errors %0d, expected state %0d types %04b errors %0d to %0d", what,
                     entry, got_state, got_kind, got_errors, state, kinds, errors_min, errors_max));
  endtask

  task automatic write_shadow(int port, bit [45:0] ram0, bit [45:0] ram1);
    apb_write(context_address(port + 16, 0, 0), ram0[31:0]);
    apb_write(context_address(port + 16, 0, 1), {18'h0, ram0[45:32]});
    apb_write(context_address(port + 16, 1, 0), ram1[31:0]);
    apb_write(context_address(port + 16, 1, 1), {18'h0, ram1[45:32]});
  endtask

  function automatic bit [45:0] marker_word0(int kind, int errors);
    bit [45:0] value;
    value = '0;
    value[43:42] = 2'(kind);
    value[45:44] = 2'(errors);
    return value;
  endfunction

  function automatic bit [45:0] marker_word1(int errors);
    bit [45:0] value;
    value = '0;
    value[45:40] = 6'(errors >> 2);
    return value;
  endfunction

  task automatic retrain(bit [15:0] ports);
    apb_write(REG_RETRAIN, {16'h0, ports});
  endtask

  // The port is enabled only after every lane of it has passed the training, so it acquires at a later marker.
  // Its lanes then carry their own lane numbers before and after, which the descrambler seeds require.
  task automatic enable_after_training(int port, inout bit [3:0] cfg[16], input int first_data);
    while (lowest_index(port_lanes(port)) < first_data + 2)
      core_cycles(4);
    cfg[port][0] = 1'b1;
    configure(cfg);
    port_synced[port] = 0;
  endtask

  // A link in recovery after a framing error: from block index on, every given lane sends an EIEOS burst and
  // three TS1 in place of its schedule.
  function automatic void recovery_at(bit [31:0] lane_mask, int index);
    for (int lane = 0; lane < 32; lane++)
      if (lane_mask[lane]) begin
        for (int i = 0; i < EIEOS_BURST; i++)
          lanes[lane].add_fault(index + i, FAULT_AS_EIEOS);
        for (int i = 0; i < 3; i++)
          lanes[lane].add_fault(index + EIEOS_BURST + i, FAULT_AS_TS1);
      end
  endfunction

  // until the lane has sent the block and the header after it, and the station has had time to react
  task automatic wait_block_sent(int lane, int index);
    while (!lanes[lane].block_start.exists(index + 1) || lanes[lane].sent < lanes[lane].block_start[index + 1] + 2)
      core_cycles(1);
    core_cycles(40);
  endtask

  // bytes delivered with their enable low, by port and logical lane
  longint low_enable_bytes[16][16];

  always @(negedge core_pll_clk)
    if (monitor_on && core_rst_n && !(rate_f16 && !ll_phase))
      for (int s = 0; s < 8; s++)
        if (ll_seg_valid[s] === 1'b1) begin
          int q;
          q = int'(ll_seg_port[4*s +: 4]);
          if (port_active[q] && s >= q % 8)
            for (int j = 0; j < 16; j++)
              if (ll_byte_en[16*s + j] === 1'b0)
                low_enable_bytes[q][(16 * (s - q % 8) + j) % port_width[q]]++;
        end

  task automatic read_errors(int entry, output int errors);
    int state;
    int kind;
    read_marker_state(entry, state, kind, errors);
  endtask

  task automatic core_reset(realtime length);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
    for (int p = 0; p < 16; p++)
      port_cfg[p] = 0;
    compute_ports();
    unsync_all();
  endtask

  task automatic clear_cfg(output bit [3:0] cfg[16]);
    for (int p = 0; p < 16; p++)
      cfg[p] = 0;
  endtask

  // sustained load on all 32 lanes, then every lane idle
  task automatic test_workload();
    bit [3:0] cfg[16];
    bit [15:0] ports;
    realtime window_start;
    realtime window_end;
    longint sent_start;
    longint sent_end;
    longint delivered_start;
    longint delivered_end;
    int window;
    int lag;
    real throughput;
    int state;
    int kind;
    int errors[16];

    clear_cfg(cfg);
    cfg[0] = 4'h7;
    cfg[8] = 4'h5;
    cfg[12] = 4'hB;
    cfg[14] = 4'h1;
    cfg[15] = 4'h1;
    configure(cfg);
    ports = active_mask();
    if (ports != 16'hD101)
      fail($sformatf("workload port set %04h", ports));
    check_port_lock(16'h0000);

    start_ports(ports, 24, 0, 192);
    wait_rows(ports, 1, 2000, "workload acquisition");
    apb_check(REG_LANE_LOCK, 32'hFFFF_FFFF);
    check_port_lock(ports);
    apb_check(REG_STATUS, 32'h0000_0001, 32'h0000_00F3);
    measure_latency = 1;

    // full-load window, deliveries counted one pipeline delay later
    window = 2400;
    lag = 24;
    window_start = $realtime;
    sent_start = payload_sent();
    core_cycles(lag);
    delivered_start = delivered_bytes;
    core_cycles(window - lag);
    window_end = $realtime;
    sent_end = payload_sent();
    core_cycles(lag);
    delivered_end = delivered_bytes;
    measure_latency = 0;
    throughput = 100.0 * real'(delivered_end - delivered_start) * 8.0 / real'(sent_end - sent_start);
    expect_acquisitions(ports, 1, "workload");
    for (int p = 0; p < 16; p++)
      if (ports[p]) begin
        read_marker_state(p, state, kind, errors[p]);
        if (state != 2 || !ROUND_STREAM[kind])
          fail($sformatf("workload: port %0d context state %0d type %0d while streaming", p, state, kind));
      end

    // idle window: every lane in electrical idle, clocks running
    stop_lanes('1);
    wait_octets_idle(4'hF, 20);
    apb_check(REG_LANE_LOCK, 32'h0);
    check_port_lock(16'h0000);
    // every lane of a port may lose its lock in a different slot
    for (int p = 0; p < 16; p++)
      if (ports[p])
        check_marker_state(p, 1, ROUND_STREAM, errors[p] + 1, errors[p] + port_width[p], "workload after idle");
    $display("FIGURE full_load_start_ns %0.1f", window_start);
    $display("FIGURE full_load_end_ns %0.1f", window_end);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    core_cycles(1000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("FIGURE throughput_pct %0.2f", throughput);
    $display("FIGURE latency_cycles %0.2f", latency_max);
    $display("FIGURE cycles %0d", int'($realtime / core_period));
    if (throughput < 99.5)
      fail($sformatf("throughput %0.2f%% below 99.5%%", throughput));
    if (latency_samples < 100 || latency_max > 24.0)
      fail($sformatf("latency %0.2f cycles over %0d rows", latency_max, latency_samples));
  endtask

  // rate switch while every lane idles, lock from the 16 GT/s EIEOS
  task automatic switch_rate(bit f16);
    monitor_on = 0;
    ctl_rate_f16 = f16;
    for (int k = 0; k < 4; k++)
      set_pclk(k, f16, 0.0);
    core_cycles(24);
    rate_f16 = f16;
    snapshot_valid = 0;
    hold_valid = 0;
    half_known = 0;
    phase_known = 0;
    monitor_on = 1;
    apb_check(REG_STATUS, {30'h0, f16, 1'b1}, 32'h0000_0003);
  endtask

  task automatic test_f16();
    bit [3:0] cfg[16];
    bit [15:0] ports;
    int skew[32];
    LinkSchedule schedule;
    LinkSchedule wrong_rate;

    apb_check(REG_STATUS, 32'h0000_00F1, 32'h0000_00F3);
    switch_rate(1);

    // no 16 GT/s head with one bit flipped locks a lane
    schedule = new(16, 0);
    schedule.add(BLOCK_EIEOS, 1200);
    schedule.add(BLOCK_TS1, 8);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane + 1;
    start_lanes('1, schedule, skew);
    for (int lane = 0; lane < 32; lane++)
      for (int i = 0; i < 1200; i++)
        lanes[lane].add_fault(i, FAULT_EIEOS_BROKEN);
    while (lowest_index('1) < 1206)
      core_cycles(4);
    apb_check(REG_LANE_LOCK, 32'h0);
    go_idle();

    clear_cfg(cfg);
    cfg[0] = 4'h7;
    cfg[8] = 4'hD;
    cfg[12] = 4'h3;
    cfg[14] = 4'h9;
    cfg[15] = 4'h1;
    configure(cfg);
    ports = active_mask();

    // port 15 first sends the 32 GT/s EIEOS, which must not lock in f16
    rate_f16 = 0;
    wrong_rate = new(20, 0);
    wrong_rate.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = 0;
    start_lanes(port_lanes(15), wrong_rate, skew);
    rate_f16 = 1;
    start_ports(ports & 16'h7FFF, 20, 0, 96);
    wait_rows(ports & 16'h7FFF, 1, 1500, "f16 acquisition");
    core_cycles(200);
    if (port_rows[15] != 0)
      fail("port 15 delivered after a 32 GT/s EIEOS in f16");
    apb_check(REG_LANE_LOCK, 32'h3FFF_FFFF);
    check_port_lock(ports & 16'h7FFF);

    start_ports(16'h8000, 20, 0, 64);
    wait_rows(16'h8000, 1, 1500, "f16 acquisition after the right EIEOS");
    core_cycles(1000);
    apb_check(REG_LANE_LOCK, 32'hFFFF_FFFF);
    check_port_lock(ports);
    expect_acquisitions(ports, 1, "f16");
    wait_rows(ports, 150, 400, "f16 stream");
    check_marker_state(8, 2, ROUND_STREAM, 0, 255, "f16 locked");

    go_idle();
    wait_octets_idle(4'hF, 20);
    switch_rate(0);
    reset_scoreboard();
    start_ports(16'h0001, 20, 0, 64);
    wait_rows(16'h0001, 40, 1500, "f32 after f16");
    go_idle();
  endtask

  // widths, reversal, overlaps and invalid settings
  task automatic run_config(bit [3:0] cfg[16], bit [15:0] expected_active, string what);
    int errors[16];
    int lanes_shown;

    configure(cfg);
    if (active_mask() != expected_active)
      fail($sformatf("%s: bench computed active ports %04h, expected %04h", what, active_mask(), expected_active));
    check_port_lock(16'h0000);
    reset_scoreboard();
    start_ports(expected_active, 16, 0, 128);
    wait_rows(expected_active, 40, 1500, what);
    for (int p = 0; p < 16; p++)
      if (expected_active[p])
        read_errors(p, errors[p]);
    lanes_shown = 0;

    // One errored block on each lane in turn, so that the byte enables show every lane's place in its port. The
    // lane loses lock at the next header and its port restarts, so the link trains as in recovery: the lane locks
    // again on the EIEOS burst and the port acquires at the next SKP.
    for (int round = 0; round < 16; round++) begin
      bit [15:0] ports;
      int acquisitions_before[16];
      longint low_before[16];
      ports = '0;
      for (int p = 0; p < 16; p++)
        if (expected_active[p] && port_width[p] > round)
          ports[p] = 1;
      if (ports == 0)
        break;
      for (int p = 0; p < 16; p++)
        if (ports[p]) begin
          int spot;
          spot = data_spot(lanes[2 * p].schedule, lowest_index(port_lanes(p)) + 4, 3);
          lanes[physical_lane(p, round)].add_fault(spot, FAULT_HEADER);
          recovery_at(port_lanes(p), spot + 3);
          acquisitions_before[p] = port_acquisitions[p];
          low_before[p] = low_enable_bytes[p][round];
        end
      for (int p = 0; p < 16; p++)
        if (ports[p])
          wait_acquisitions(p, acquisitions_before[p] + 1, 1500,
                            $sformatf("%s, errored block on logical lane %0d", what, round));
      for (int p = 0; p < 16; p++)
        if (ports[p] && low_enable_bytes[p][round] != low_before[p])
          lanes_shown++;
    end

    // The port reads no further word once the engine sees the loss of lock, so whether the errored block's words
    // are read before that depends on the skew, and no count of them is required. Every byte that is delivered is
    // checked, enable included.
    $display("%s: errored bytes delivered with their enable low on %0d of %0d lanes", what, lanes_shown,
             $countones(active_lanes()));
    check_port_lock(expected_active);
    apb_check(REG_LANE_LOCK, active_lanes());

    // each errored block counts one error, and context reads keep their wait states while markers keep the engine
    // busy
    for (int p = 0; p < 16; p++)
      if (expected_active[p]) begin
        if (port_acquisitions[p] != 1 + port_width[p])
          fail($sformatf("%s: port %0d acquired %0d times, expected once and again after each of its %0d errored blocks",
                         what, p, port_acquisitions[p], port_width[p]));
        check_marker_state(p, 2, ROUND_STREAM, errors[p] + port_width[p], errors[p] + port_width[p], what);
      end
    go_idle();
  endtask

  task automatic test_bifurcation();
    bit [3:0] cfg[16];
    longint rows_before[16];
    LinkSchedule schedule;
    int skew[32];
    int errors;

    // No head with one bit flipped locks a lane, at either parity of its bit offset, and then every bit offset of
    // the EIEOS within a PIPE word locks, with no port configured.
    schedule = new(16, 0);
    schedule.add(BLOCK_EIEOS, 600);
    schedule.add(BLOCK_TS1, 8);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane + 1;
    start_lanes('1, schedule, skew);
    for (int lane = 0; lane < 32; lane++)
      for (int i = 0; i < 600; i++)
        lanes[lane].add_fault(i, FAULT_EIEOS_BROKEN);
    while (lowest_index('1) < 606)
      core_cycles(4);
    apb_check(REG_LANE_LOCK, 32'h0);
    go_idle();

    schedule = new(16, 0);
    schedule.add(BLOCK_EIEOS, 600);
    schedule.add(BLOCK_TS1, 24);
    schedule.add(BLOCK_EIEOS, EIEOS_BURST);
    schedule.add(BLOCK_TS1, 3);
    schedule.add(BLOCK_SDS, 1);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane;
    start_lanes('1, schedule, skew);
    for (int lane = 0; lane < 32; lane++)
      for (int i = 0; i < 600; i++)
        lanes[lane].add_fault(i, FAULT_EIEOS_BROKEN);
    while (lowest_index('1) < 606)
      core_cycles(4);
    apb_check(REG_LANE_LOCK, 32'h0);
    while (lowest_index('1) < 624)
      core_cycles(4);
    core_cycles(150);
    apb_check(REG_LANE_LOCK, 32'hFFFF_FFFF);
    go_idle();

    // with one EIEOS every 33 blocks, every lane locks within 11 of them
    schedule = new(16, 0);
    for (int i = 0; i < 12; i++) begin
      schedule.add(BLOCK_EIEOS, 1);
      schedule.add(BLOCK_TS1, 32);
    end
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane;
    start_lanes('1, schedule, skew);
    while (lowest_index('1) < 10 * 33 + 3)
      core_cycles(4);
    core_cycles(20);
    apb_check(REG_LANE_LOCK, 32'hFFFF_FFFF);
    go_idle();

    // One EIEOS every 16 blocks is 65 search steps, so a head keeps its bit offset and the compared group moves on
    // by one for each EIEOS. Every lane locks within five of them, one more than the groups in case the first head
    // falls in bits that a new search skips. Moving the heads by 9 bits per pass puts each lane's head at every
    // offset of a group and in every group.
    for (int pass = 0; pass < 8; pass++) begin
      schedule = new(16, 0);
      for (int i = 0; i < 6; i++) begin
        schedule.add(BLOCK_EIEOS, 1);
        schedule.add(BLOCK_TS1, 15);
      end
      for (int lane = 0; lane < 32; lane++)
        skew[lane] = lane + 9 * pass;
      start_lanes('1, schedule, skew);
      while (lowest_index('1) < 4 * 16 + 3)
        core_cycles(4);
      core_cycles(20);
      apb_check(REG_LANE_LOCK, 32'hFFFF_FFFF);
      go_idle();
    end

    clear_cfg(cfg);
    cfg[0] = 4'hF;
    cfg[8] = 4'h7;
    run_config(cfg, 16'h0101, "x16 reversed and not");

    clear_cfg(cfg);
    cfg[0] = 4'h5;
    cfg[4] = 4'hD;
    cfg[8] = 4'hD;
    cfg[12] = 4'h5;
    run_config(cfg, 16'h1111, "x8");

    clear_cfg(cfg);
    for (int p = 0; p < 16; p += 2)
      cfg[p] = (p % 4 == 2) ? 4'hB : 4'h3;
    run_config(cfg, 16'h5555, "x4");

    clear_cfg(cfg);
    for (int p = 0; p < 16; p += 2)
      cfg[p] = (p % 4 == 0) ? 4'hB : 4'h3;
    run_config(cfg, 16'h5555, "x4 with the other reversal");

    clear_cfg(cfg);
    for (int p = 0; p < 16; p++)
      cfg[p] = (p % 2 == 1) ? 4'h9 : 4'h1;
    run_config(cfg, 16'hFFFF, "x2");

    // overlaps, invalid widths, disabled ports with a width
    clear_cfg(cfg);
    cfg[0] = 4'h3;
    cfg[1] = 4'h1;
    cfg[2] = 4'hB;
    cfg[3] = 4'h3;
    cfg[4] = 4'h7;
    cfg[5] = 4'h1;
    cfg[6] = 4'h5;
    cfg[7] = 4'h9;
    cfg[8] = 4'h5;
    cfg[9] = 4'h1;
    cfg[10] = 4'h2;
    cfg[11] = 4'h1;
    cfg[12] = 4'h3;
    cfg[13] = 4'h3;
    cfg[14] = 4'h3;
    cfg[15] = 4'h1;
    run_config(cfg, 16'h51A5, "overlaps and invalid widths");

    // a write that changes nothing for a streaming port leaves it locked
    clear_cfg(cfg);
    cfg[0] = 4'h3;
    configure(cfg);
    reset_scoreboard();
    start_ports(16'h0001, 64, 0, 96);
    wait_rows(16'h0001, 20, 1500, "x4 before rewrites");
    apb_write(REG_PORT_CFG + 12'h4, 32'h1);
    apb_write(REG_PORT_CFG, 32'h3);
    cfg[1] = 4'h1;
    configure(cfg);
    core_cycles(100);
    expect_acquisitions(16'h0001, 1, "rewrite without change");
    check_port_lock(16'h0001);

    // narrowing the port restarts it on the same lanes; the write falls between two SKPs
    cfg[1] = 4'h0;
    configure(cfg);
    core_cycles(20);
    expect_acquisitions(16'h0001, 1, "overlapped port disabled");
    read_errors(0, errors);
    while ((lowest_index(port_lanes(0)) - EIEOS_BURST - 4) % 64 < 8 || (lowest_index(port_lanes(0)) - EIEOS_BURST - 4) % 64 > 24)
      core_cycles(4);
    cfg[0] = 4'h1;
    port_ignore[0] = 1;
    configure(cfg, 0, 0);
    port_ignore[0] = 0;
    unsync_all();
    for (int p = 0; p < 16; p++)
      rows_before[p] = port_rows[p];
    wait_rows(16'h0001, rows_before[0] + 20, 1500, "x4 narrowed to x2");
    expect_acquisitions(16'h0001, 2, "x4 narrowed to x2");
    check_marker_state(0, 2, ROUND_STREAM, errors, errors, "narrowed port");
    go_idle();
  endtask

  // registers, context access and retrain
  task automatic test_registers();
    bit [3:0] cfg[16];
    bit [31:0] value;
    bit [31:0] shadow[16][4];
    bit [11:0] unmapped[14] = '{12'h014, 12'h018, 12'h03C, 12'h080, 12'h0FC, 12'h200, 12'h3FC, 12'h600, 12'h7FC, 12'h800,
                                12'h840, 12'hC04, 12'hC10, 12'hFFC};
    longint rows_before[16];
    int state;
    int kind;
    int errors;

    // identity and status; read-only registers refuse writes
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_STATUS, 32'h0000_00F1);
    apb_check(REG_LANE_LOCK, 32'h0);
    apb_check(REG_PORT_LOCK, 32'h0);
    apb_check(REG_RETRAIN, 32'h0);
    apb_write(REG_ID, 32'h0, 1);
    apb_write(REG_STATUS, 32'hFFFF_FFFE, 1);
    apb_write(REG_LANE_LOCK, 32'hFFFF_FFFF, 1);
    apb_write(REG_PORT_LOCK, 32'hFFFF_FFFF, 1);
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_STATUS, 32'h0000_00F1);
    apb_check(REG_LANE_LOCK, 32'h0);
    apb_check(REG_PORT_LOCK, 32'h0);

    // undefined bits are ignored and read 0
    apb_write(REG_PORT_CFG + 12'h8, 32'hFFFF_FFF3);
    apb_check(REG_PORT_CFG + 12'h8, 32'h0000_0003);
    apb_write(REG_PORT_CFG + 12'h8, 32'h0);

    // port configuration, twice with random values
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 16; p++)
        cfg[p] = 4'(rng.next());
      configure(cfg, 1);
      for (int p = 0; p < 16; p++)
        apb_check(REG_PORT_CFG + 12'(4 * p), 32'(cfg[p]));
      check_port_lock(16'h0000);
    end

    // unmapped and unaligned addresses read 0 with PSLVERR and ignore writes
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
      apb_check(unmapped[i], 32'h0, '1, 1);
    end
    apb_write(REG_PORT_CFG + 12'h3D, 32'h0, 1);
    apb_check(REG_PORT_CFG + 12'h3E, 32'h0, '1, 1);
    apb_check(REG_ID + 12'h1, 32'h0, '1, 1);
    apb_write(context_address(20, 0, 0) + 12'h2, 32'hFFFF_FFFF, 1);
    apb_check(REG_PORT_CFG + 12'h3C, 32'(cfg[15]));
    apb_check(REG_ID, ID_VALUE);

    // contexts start idle, and the ports made active above acquire; shadows take any value, active entries refuse
    // writes
    for (int e = 0; e < 32; e++)
      for (int w = 0; w < 4; w++)
        apb_check(context_address(e, w / 2, w % 2), (e < 16 && w == 1 && port_active[e]) ? 32'h0000_0100 : 32'h0);
    for (int e = 0; e < 16; e++)
      for (int w = 0; w < 4; w++) begin
        shadow[e][w] = 32'(rng.next());
        apb_write(context_address(e + 16, w / 2, w % 2), shadow[e][w]);
      end
    for (int e = 0; e < 16; e++)
      for (int w = 0; w < 4; w++)
        apb_check(context_address(e + 16, w / 2, w % 2), (w % 2) ? {18'h0, shadow[e][w][13:0]} : shadow[e][w]);
    apb_write(context_address(0, 0, 0), 32'hFFFF_FFFF, 1);
    apb_write(context_address(7, 1, 1), 32'h0000_3FFF, 1);
    apb_write(context_address(15, 0, 1), 32'h0000_0100, 1);
    apb_check(context_address(0, 0, 0), 32'h0);
    apb_check(context_address(7, 1, 1), 32'h0);
    apb_check(context_address(15, 0, 1), 32'h0);

    // a settings change leaves an active port acquiring and an inactive one idle
    clear_cfg(cfg);
    cfg[0] = 4'h3;
    cfg[3] = 4'h1;
    cfg[4] = 4'h3;
    cfg[8] = 4'h5;
    configure(cfg);
    core_cycles(20);
    for (int p = 0; p < 16; p++)
      check_marker_state(p, port_active[p] ? 1 : 0, ROUND_NONE, 0, 0, "settings change");

    // retrain of an idle active port copies its shadow and leaves it acquiring in a new round
    write_shadow(3, marker_word0(2, 3) | 46'h2B5, marker_word1(37));
    retrain(16'h0008);
    core_cycles(20);
    apb_check(context_address(3, 0, 0), 32'h0000_02B5);
    apb_check(context_address(3, 1, 0), 32'h0);
    check_marker_state(3, 1, ROUND_NONE, 37 / 4 * 4 + 3, 37 / 4 * 4 + 3, "retrain of an idle port");
    check_marker_state(19, 0, ROUND_EIEOS, 37 / 4 * 4 + 3, 37 / 4 * 4 + 3, "shadow after its retrain");
    apb_check(REG_RETRAIN, 32'h0);

    // a retrain of a port that is not active has no effect
    write_shadow(1, marker_word0(3, 1), marker_word1(1));
    retrain(16'h0002);
    core_cycles(20);
    check_marker_state(1, 0, ROUND_NONE, 0, 0, "retrain of an inactive port");

    // locked ports: retrain with a new error count, then two retrains back to back
    write_shadow(0, marker_word0(1, 5), marker_word1(5));
    write_shadow(8, marker_word0(0, 0), marker_word1(0));
    write_shadow(4, marker_word0(0, 0), marker_word1(0));
    reset_scoreboard();
    begin
      LinkSchedule schedule;
      int skew[32];
      for (int lane = 0; lane < 32; lane++)
        skew[lane] = int'(rng.below(160));
      for (int p = 0; p < 16; p += 4)
        if (port_active[p]) begin
          schedule = new(28, 0);
          schedule.training(3);
          start_lanes(port_lanes(p), schedule, skew);
        end
    end
    wait_rows(16'h0111, 20, 1500, "registers streaming");
    check_marker_state(0, 2, ROUND_STREAM, 0, 255, "port 0 locked");
    retrain(16'h0001);
    for (int p = 0; p < 16; p++)
      rows_before[p] = port_rows[p];
    wait_rows(16'h0001, rows_before[0] + 20, 2000, "port 0 after retrain");
    expect_acquisitions(16'h0001, 2, "port 0 after retrain");
    if (port_last_code[0] != CODE_SKP)
      fail($sformatf("port 0 retrained mid-stream acquired on marker code %0d", port_last_code[0]));
    check_marker_state(0, 2, ROUND_STREAM, 5, 5, "port 0 after retrain");

    apb_write(REG_RETRAIN, 32'h0000_0100);
    apb_write(REG_RETRAIN, 32'h0000_0010);
    for (int p = 0; p < 16; p++)
      rows_before[p] = port_rows[p];
    wait_rows(16'h0110, rows_before[8] > rows_before[4] ? rows_before[8] + 20 : rows_before[4] + 20, 2000, "two retrains");
    expect_acquisitions(16'h0110, 2, "two retrains");
    expect_acquisitions(16'h0001, 2, "port 0 beside two retrains");

    // retrain while acquiring: port 4's link drops, the retrain sets its count, and the count holds through a
    // later acquisition, since the port is enabled after the training
    stop_lanes(port_lanes(4));
    core_cycles(100);
    check_port_lock(16'h0101);
    write_shadow(4, marker_word0(2, 2), marker_word1(2));
    retrain(16'h0010);
    core_cycles(20);
    check_marker_state(4, 1, ROUND_NONE, 2, 2, "port 4 retrained while acquiring");
    cfg[4] = 4'h2;
    configure(cfg);
    check_marker_state(4, 0, ROUND_NONE, 2, 2, "port 4 disabled");
    begin
      LinkSchedule schedule;
      int skew[32];
      for (int lane = 0; lane < 32; lane++)
        skew[lane] = int'(rng.below(160));
      schedule = new(28, 0);
      schedule.training(3);
      start_lanes(port_lanes(4), schedule, skew);
    end
    enable_after_training(4, cfg, EIEOS_BURST + 4);
    for (int p = 0; p < 16; p++)
      rows_before[p] = port_rows[p];
    wait_rows(16'h0010, rows_before[4] + 20, 2000, "port 4 after the retrain");
    if (port_last_id[4] != marker_id(lanes[8].epoch, EIEOS_BURST + 4 + 28))
      fail($sformatf("port 4 acquired at %0h, expected the first SKP (%0h)", port_last_id[4],
                     marker_id(lanes[8].epoch, EIEOS_BURST + 4 + 28)));
    check_marker_state(4, 2, ROUND_STREAM, 2, 2, "port 4 after the retrain");
    check_port_lock(16'h0111);

    // ports outside the configuration stay idle
    check_marker_state(1, 0, ROUND_NONE, 0, 0, "inactive port");
    go_idle();

    // every port retrained at once copies its own shadow
    for (int p = 0; p < 16; p++)
      cfg[p] = 4'h1;
    configure(cfg);
    for (int p = 0; p < 16; p++)
      for (int w = 0; w < 4; w++) begin
        shadow[p][w] = (w % 2) ? 32'(rng.below(1 << 14)) : 32'(rng.next());
        apb_write(context_address(p + 16, w / 2, w % 2), shadow[p][w]);
      end
    retrain(16'hFFFF);
    core_cycles(80);
    for (int p = 0; p < 16; p++) begin
      apb_check(context_address(p, 0, 0), shadow[p][0]);
      apb_check(context_address(p, 0, 1), {18'h0, shadow[p][1][13:12], 4'b0001, shadow[p][1][7:0]});
      apb_check(context_address(p, 1, 0), shadow[p][2]);
      apb_check(context_address(p, 1, 1), shadow[p][3]);
    end
    check_port_lock(16'h0000);
    test_setting_changes();
    test_widening();
  endtask

  // A write of PORT_CFG[p] that changes the port's width or reversal. From the write on, the port may still drain
  // rows read in its old setting, and its next row in the new one must follow a marker sent after the write.
  task automatic change_setting(int p, bit [3:0] value);
    bit [31:0] lane_mask;
    port_old_active[p] = port_active[p];
    port_old_width[p] = port_width[p];
    port_old_reversed[p] = port_reversed[p];
    lane_mask = port_lanes(p);
    port_cfg[p] = value;
    compute_ports();
    lane_mask |= port_lanes(p);
    port_marker_floor[p] = marker_id(lanes[2 * p].epoch, lowest_index(lane_mask));
    port_fresh[p] = 1;
    port_changing[p] = 1;
    if (trace_ll)
      $display("%0.1f ns: PORT_CFG[%0d] written with %0h", $realtime, p, value);
    apb_write(REG_PORT_CFG + 12'(4 * p), 32'(value));
    if (trace_ll)
      $display("%0.1f ns: PORT_CFG[%0d] write done", $realtime, p);
    core_cycles(30);
    port_changing[p] = 0;
  endtask

  // The x8 port 4 streams between SKPs 64 blocks apart and is reversed, narrowed to x4 and widened again, each write
  // in the middle between two SKPs, with the apb_clk phase moved by 0.33 ns against core_pll before each write.
  task automatic test_setting_changes();
    bit [3:0] cfg[16];
    bit [3:0] settings[4] = '{4'hD, 4'h5, 4'h3, 4'h5};
    LinkSchedule schedule;
    int skew[32];
    int first_data;
    int errors;

    go_idle();
    clear_cfg(cfg);
    cfg[4] = 4'h5;
    configure(cfg);
    reset_scoreboard();
    schedule = new(64, 0);
    schedule.training(3);
    first_data = schedule.prefix.size();
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(96));
    start_lanes(32'h0000_FF00, schedule, skew);
    wait_rows(16'h0010, 20, 2000, "x8 port 4 before its setting changes");
    read_errors(4, errors);

    for (int write = 0; write < 24; write++) begin
      bit [3:0] value;
      string from_text;
      string to_text;
      string what;
      value = settings[write % 4];
      from_text = $sformatf("%0h", port_cfg[4]);
      to_text = $sformatf("%0h", value);
      what = $sformatf("PORT_CFG[4] written from %sh to %sh, apb_clk moved %0.2f ns against core_pll", from_text.toupper(),
                       to_text.toupper(), 0.33 * (write + 1));
      while ((lowest_index(32'h0000_FF00) - first_data) % 64 < 8 || (lowest_index(32'h0000_FF00) - first_data) % 64 > 20)
        core_cycles(4);
      @(posedge apb_clk);
      apb_shift = 0.33;
      step_note = what;
      change_setting(4, value);
      wait_more_rows(16'h0010, 10, 600, what);
      if (port_fresh[4])
        fail($sformatf("%s: port 4 did not acquire at the next SKP", what));
    end
    step_note = "";
    check_marker_state(4, 2, ROUND_STREAM, errors, errors, "x8 port 4 after its setting changes");
    go_idle();
  endtask

  // pclk falls of each octet, to time the words on the pins
  realtime pclk_fall[4] = '{default: 0.0};

  for (genvar k = 0; k < 4; k++) begin : g_pclk_fall
    always @(negedge pclk[k])
      pclk_fall[k] = $realtime;
  end

  // First bit of block index in a running lane's stream. Every block that the lane has still to queue ahead of it
  // must be 130 bits long, as with 16-symbol SKPs.
  function automatic longint block_first_bit(int lane, int index);
    if (lanes[lane].block_start.exists(index))
      return lanes[lane].block_start[index];
    return lanes[lane].appended + 130 * longint'(index - lanes[lane].index);
  endfunction

  // when the word that holds the first bit of the block reaches the lane's pins
  function automatic realtime block_arrival(int lane, int index);
    longint word;
    word = block_first_bit(lane, index) / 32;
    return pclk_fall[lane / 8] + real'(word - lanes[lane].sent / 32 + 1) * 2.0 * pclk_half[lane / 8];
  endfunction

  function automatic int skp_after(LinkSchedule schedule, int index);
    int next;
    next = index + 1;
    while (schedule.kind_at(next) != BLOCK_SKP)
      next++;
    return next;
  endfunction

  longint entry_base[32] = '{default: 0};

  // The first SKP whose first word reaches the earliest lane of the link at least lead core cycles from now and no
  // sooner than not_before. skp_cycle is the core clock rise that opens the cycle of that arrival, and lag gives
  // each lane's arrival in core cycles after the earliest lane. A lane pairs its words into 64-bit FIFO entries, so
  // its marker reaches the engine a cycle earlier or later against the pins depending on where in an entry the SKP
  // starts. first_word is set when it starts within the first word of an entry at the earliest lane (bits 1 to 32,
  // counting entries from the lane's first word after its octet's last reset, at entry_base).
  task automatic next_skp(bit [31:0] link, LinkSchedule schedule, int lead, realtime not_before, output int index,
                          output realtime skp_cycle, output int lag[32], output bit first_word);
    realtime rise;
    realtime earliest;
    realtime arrival[32];
    int first;
    @(posedge core_pll_clk);
    rise = $realtime;
    #(0.05 * core_period);
    index = skp_after(schedule, lowest_index(link) - 1);
    forever begin
      earliest = 0;
      first = -1;
      for (int lane = 0; lane < 32; lane++)
        if (link[lane]) begin
          arrival[lane] = block_arrival(lane, index);
          if (earliest == 0 || arrival[lane] < earliest) begin
            earliest = arrival[lane];
            first = lane;
          end
        end
      if (earliest >= rise + lead * core_period && earliest >= not_before)
        break;
      index = skp_after(schedule, index);
    end
    skp_cycle = rise + $floor((earliest - rise) / core_period) * core_period;
    for (int lane = 0; lane < 32; lane++)
      lag[lane] = link[lane] ? int'($floor((arrival[lane] - earliest) / core_period + 0.5)) : 0;
    first_word = (block_first_bit(first, index) - entry_base[first] + 63) % 64 < 32;
  endtask

  // A PORT_CFG write whose setup edge is the apb_clk rise at setup_edge, 20 ns or more ahead. The apb_clk phase is
  // moved to put a rise there.
  task automatic change_setting_at(int p, bit [3:0] value, realtime setup_edge);
    realtime ahead;
    int periods;
    @(posedge apb_clk);
    ahead = setup_edge - $realtime;
    periods = int'($floor(ahead / (2.0 * apb_half)));
    if (periods < 1) begin
      fail($sformatf("PORT_CFG[%0d] write placed %0.2f ns ahead, too close to move apb_clk", p, ahead));
      return;
    end
    apb_shift = ahead - periods * 2.0 * apb_half;
    #(setup_edge - 1.5 * apb_half - $realtime);
    change_setting(p, value);
  endtask

  task automatic wait_new_setting(int p, int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (port_fresh[p]) begin
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: port %0d did not acquire within %0d cycles", what, p, timeout_cycles));
        return;
      end
      core_cycles(4);
      waited += 4;
    end
  endtask

  // the port acquired at the SKP of block index or at the next SKP
  function automatic void expect_skp_acquired(int p, LinkSchedule schedule, int epoch, int index, string what);
    int later;
    later = skp_after(schedule, index);
    if (port_last_id[p] != marker_id(epoch, index + 1) && port_last_id[p] != marker_id(epoch, later + 1))
      fail($sformatf("%s: port %0d acquired at marker %0h, expected the SKP of block %0d or %0d", what, p,
                     port_last_id[p], index, later));
  endfunction

  // error count 0, with the port restarted so that its settings slot may run first
  task automatic clear_errors(int p);
    write_shadow(p, marker_word0(0, 0), marker_word1(0));
    retrain(16'(1 << p));
    core_cycles(20);
    check_marker_state(p, 1, ROUND_NONE, 0, 0, $sformatf("port %0d retrained to an error count of 0", p));
  endtask

  // A write placed at a drawn core cycle from 60 before to 30 after the arrival of a SKP at the link's earliest lane.
  // A port that is active afterwards acquires at that SKP or the next one.
  task automatic placed_change(int p, bit [3:0] value, bit [31:0] link, LinkSchedule schedule, string what);
    int offset;
    int index;
    realtime skp_cycle;
    int lag[32];
    bit first_word;
    string text;
    offset = int'(rng.below(91)) - 60;
    next_skp(link, schedule, 25 - offset, 0, index, skp_cycle, lag, first_word);
    text = $sformatf("%s, PORT_CFG[%0d] written %0h at %0d cycles from the SKP of block %0d", what, p, value, offset,
                     index);
    step_note = text;
    change_setting_at(p, value, skp_cycle + (real'(offset) + 0.3) * core_period);
    if (port_active[p]) begin
      wait_new_setting(p, 800, text);
      expect_skp_acquired(p, schedule, lanes[2 * p].epoch, index, text);
    end
    step_note = "";
  endtask

  // A write at first_at core cycles from the arrival of a SKP at the link's earliest lane, and one that widens port p
  // from the first SKP at least 750 ns later, at second_at[0] cycles when that SKP starts in the first word of a FIFO
  // entry and at second_at[1] otherwise. Port p acquires at the first or second SKP after the widening, stays locked
  // and counts no further error.
  task automatic placed_pair(int first_port, bit [3:0] first_value, int first_at, int p, bit [3:0] value,
                             int second_at[2], bit [31:0] link, LinkSchedule schedule, string what);
    int index;
    int lag[32];
    int errors;
    int first_errors;
    int count;
    int acquisitions;
    int offset;
    bit first_word;
    realtime skp_cycle;
    realtime first_edge;

    read_errors(first_port, first_errors);
    read_errors(p, errors);
    next_skp(link, schedule, 30, 0, index, skp_cycle, lag, first_word);
    first_edge = skp_cycle + (real'(first_at) + 0.3) * core_period;
    step_note = $sformatf("%s, PORT_CFG[%0d] written %0h at %0d cycles from the SKP of block %0d", what, first_port,
                          first_value, first_at, index);
    change_setting_at(first_port, first_value, first_edge);
    read_errors(first_port, count);
    if (count != first_errors)
      fail($sformatf("%s: port %0d counted %0d errors", step_note, first_port, count - first_errors));
    if (port_active[first_port]) begin
      wait_new_setting(first_port, 800, step_note);
      expect_skp_acquired(first_port, schedule, lanes[2 * first_port].epoch, index, step_note);
    end

    next_skp(link, schedule, 30, first_edge + 750.0, index, skp_cycle, lag, first_word);
    offset = second_at[first_word ? 0 : 1];
    step_note = $sformatf("%s, PORT_CFG[%0d] written %0h at %0d cycles from the SKP of block %0d", what, p, value,
                          offset, index);
    change_setting_at(p, value, skp_cycle + (real'(offset) + 0.3) * core_period);
    wait_new_setting(p, 800, step_note);
    expect_skp_acquired(p, schedule, lanes[2 * p].epoch, index, step_note);
    acquisitions = port_acquisitions[p];
    wait_more_rows(16'(1 << p), 300, 1000, step_note);
    if (port_acquisitions[p] != acquisitions)
      fail($sformatf("port %0d acquired %0d more times after the widening", p, port_acquisitions[p] - acquisitions));
    check_marker_state(p, 2, ROUND_STREAM, errors, errors, step_note);
    step_note = "";
  endtask

  // A clean link of 16-symbol SKPs 24 to 40 blocks apart, whose lanes 16 to 23 receive each SKP 6, 3, 1, 8, 0, 3, 5
  // and 0 cycles after the earliest one
  task automatic start_skewed_link(output LinkSchedule schedule);
    int skew[32];
    int lags[8] = '{6, 3, 1, 8, 0, 3, 5, 0};
    int lag[32];
    int index;
    realtime skp_cycle;
    string text;
    bit wrong;
    bit first_word;

    // The octet is reset while it idles, so that every lane pairs its words from its first word of the link. The
    // engine's slots then fall at the same cycles against the pins in every run.
    core_cycles(20);
    pipe_rst_n[2] = 0;
    core_cycles(20);
    pipe_rst_n[2] = 1;
    core_cycles(20);
    for (int lane = 16; lane < 24; lane++)
      entry_base[lane] = lanes[lane].appended;

    // a fixed salt puts the SKPs at the same blocks whatever ran before
    schedule = new(0, 0);
    schedule.salt = 64'h5DEE_CE66_D1CE_4E5B;
    schedule.spread_skp(24, 40);
    schedule.skp_fixed = 4;
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane >= 16 && lane < 24 ? 32 * lags[lane - 16] : 0;
    start_lanes(32'h00FF_0000, schedule, skew);
    while (lowest_index(32'h00FF_0000) < EIEOS_BURST + 8)
      core_cycles(16);

    next_skp(32'h00FF_0000, schedule, 0, 0, index, skp_cycle, lag, first_word);
    text = "";
    wrong = 0;
    for (int lane = 16; lane < 24; lane++) begin
      text = {text, $sformatf(" %0d", lag[lane])};
      wrong |= lag[lane] != lags[lane - 16];
    end
    if (wrong)
      fail($sformatf("the SKP of block %0d reaches lanes 16 to 23 at%s cycles after the earliest", index, text));
  endtask

  localparam int WIDENING_PAIRS = 60;
  localparam int WIDENING_ROUNDS = 20;

  // A lane that a port no longer covers keeps its pending marker event and reported flag, and the port made active
  // over it again must clear them before they count. On clean links, which keep every lane running, ports are
  // narrowed and widened again, or widened over the lanes of a disabled port, and each must acquire in its new
  // setting at the first or second SKP and count no error. Writes are placed in core cycles from the cycle in which
  // a SKP's first word reaches the link's earliest lane at the pins. Narrowing port 8 at 1 leaves a SKP event
  // pending on a lane that it gives up, and so does disabling port 10 at 1. A widening of port 8 then reaches the
  // core while a slot that the port was granted under its old width is in its order stage when it is placed at -3
  // (-2 after port 10) from a SKP that starts in the first word of a FIFO entry, and at -2 (-3 after port 10)
  // otherwise. Each placed pair runs twice. The drawn pairs meet such a placement only rarely.
  task automatic test_widening();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int errors;
    int baseline;

    // x8 port 8 narrowed to x4 and widened
    go_idle();
    clear_cfg(cfg);
    cfg[8] = 4'h5;
    configure(cfg);
    clear_errors(8);
    reset_scoreboard();
    start_skewed_link(schedule);
    wait_rows(16'h0100, 20, 2000, "x8 port 8 before the narrowing");
    // narrowed 4 cycles after a SKP and widened in the cycle of a later one, which misses the order stage
    placed_pair(8, 4'h3, 4, 8, 4'h5, '{0, 0}, 32'h00FF_0000, schedule, "x8 port 8");
    for (int attempt = 0; attempt < 2; attempt++)
      placed_pair(8, 4'h3, 1, 8, 4'h5, '{-3, -2}, 32'h00FF_0000, schedule,
                  $sformatf("x8 port 8 placed pair %0d", attempt));
    check_port_lock(16'h0100);

    read_errors(8, baseline);
    for (int pair = 0; pair < WIDENING_PAIRS; pair++) begin
      placed_change(8, 4'h3, 32'h00FF_0000, schedule, $sformatf("x8 port 8 pair %0d", pair));
      placed_change(8, 4'h5, 32'h00FF_0000, schedule, $sformatf("x8 port 8 pair %0d", pair));
      read_errors(8, errors);
      if (errors != baseline) begin
        fail($sformatf("x8 port 8 pair %0d: %0d errors counted on a clean link", pair, errors - baseline));
        break;
      end
    end

    // x4 port 8 widened over the lanes of the x4 port 10 once it is disabled, and narrowed again for port 10
    go_idle();
    cfg[8] = 4'h3;
    cfg[10] = 4'h3;
    configure(cfg);
    clear_errors(8);
    clear_errors(10);
    reset_scoreboard();
    start_skewed_link(schedule);
    wait_rows(16'h0500, 20, 2000, "x4 ports 8 and 10 before port 10 is disabled");
    for (int attempt = 0; attempt < 2; attempt++) begin
      string what;
      what = $sformatf("port 10 disabled under port 8, placed pair %0d", attempt);
      if (attempt > 0) begin
        placed_change(8, 4'h3, 32'h00FF_0000, schedule, what);
        placed_change(10, 4'h3, 32'h00FF_0000, schedule, what);
      end
      placed_pair(10, 4'h2, 1, 8, 4'h5, '{-2, -3}, 32'h00FF_0000, schedule, what);
    end
    check_port_lock(16'h0100);

    read_errors(8, baseline);
    for (int round = 0; round < WIDENING_ROUNDS; round++) begin
      string what;
      what = $sformatf("ports 8 and 10 round %0d", round);
      placed_change(8, 4'h3, 32'h00FF_0000, schedule, what);
      placed_change(10, 4'h3, 32'h00FF_0000, schedule, what);
      placed_change(10, 4'h2, 32'h00FF_0000, schedule, what);
      placed_change(8, 4'h5, 32'h00FF_0000, schedule, what);
      read_errors(8, errors);
      if (errors != baseline) begin
        fail($sformatf("%s: port 8 counted %0d errors on a clean link", what, errors - baseline));
        break;
      end
      read_errors(10, errors);
      if (errors != 0) begin
        fail($sformatf("%s: port 10 counted %0d errors on a clean link", what, errors));
        break;
      end
    end

    // x4 port 2 narrowed to x2 and widened
    go_idle();
    clear_cfg(cfg);
    cfg[2] = 4'h3;
    configure(cfg);
    clear_errors(2);
    reset_scoreboard();
    schedule = new(0, 0);
    schedule.spread_skp(24, 40);
    schedule.skp_fixed = 4;
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = 32 * int'(rng.below(9));
    start_lanes(32'h0000_00F0, schedule, skew);
    wait_rows(16'h0004, 20, 2000, "x4 port 2 before the narrowing");

    for (int pair = 0; pair < WIDENING_PAIRS; pair++) begin
      placed_change(2, 4'h1, 32'h0000_00F0, schedule, $sformatf("x4 port 2 pair %0d", pair));
      placed_change(2, 4'h3, 32'h0000_00F0, schedule, $sformatf("x4 port 2 pair %0d", pair));
      read_errors(2, errors);
      if (errors != 0) begin
        fail($sformatf("x4 port 2 pair %0d: %0d errors counted on a clean link", pair, errors));
        break;
      end
    end
    check_port_lock(16'h0004);
    go_idle();
  endtask

  // resets alone, together, at minimum length and across an APB transfer
  task automatic stream_for_resets(bit [3:0] cfg[16], bit [15:0] ports);
    bit [15:0] down;

    // links that stayed up through a core reset are kept, and the ports acquire again on their periodic EIEOS
    configure(cfg);
    down = '0;
    for (int p = 0; p < 16; p++)
      down[p] = ports[p] && (port_lanes(p) & ~live_lanes()) != 0;
    start_ports(down, 20, 60, 96);
    wait_more_rows(ports, 10, 2000, "streaming before a reset");
  endtask

  // exactly count words on the given lanes, which are held without valid before and after
  task automatic send_words(bit [31:0] lane_mask, int octet, int count);
    @(posedge pclk[octet]);
    lane_stall &= ~lane_mask;
    repeat (count) @(posedge pclk[octet]);
    lane_stall |= lane_mask;
  endtask

  task automatic test_resets();
    bit [3:0] cfg[16];
    bit [15:0] ports;
    bit [31:0] value;
    bit error;
    longint rows_before[16];
    int acquisitions_before[16];

    clear_cfg(cfg);
    cfg[0] = 4'h5;
    cfg[4] = 4'h5;
    cfg[8] = 4'h7;
    ports = 16'h0111;
    stream_for_resets(cfg, ports);
    write_shadow(2, 46'h1, 46'h2);

    // core reset mid-traffic, then a read in the first APB cycle after it
    apb_check_waits = 0;
    core_cycles(int'(rng.below(50)));
    core_reset(50.0);
    apb_transfer(0, REG_ID, 0, value, error, 1);
    if (value !== ID_VALUE || error !== 1'b0)
      fail($sformatf("first read after core reset: %08h error %0b", value, error));
    apb_check(REG_STATUS, 32'h1, 32'h1);
    apb_check(REG_PORT_CFG, 32'h0);
    apb_check(context_address(18, 0, 0), 32'h0);
    apb_check(REG_PORT_LOCK, 32'h0);
    apb_check_waits = 1;
    stream_for_resets(cfg, ports);

    // apb reset mid-traffic leaves the core side streaming
    for (int p = 0; p < 16; p++) begin
      rows_before[p] = port_rows[p];
      acquisitions_before[p] = port_acquisitions[p];
    end
    @(negedge apb_clk);
    apb_presetn = 0;
    apb_psel = 1;
    apb_paddr = REG_ID;
    apb_pwrite = 0;
    @(negedge apb_clk);
    apb_penable = 1;
    repeat (3) begin
      @(negedge apb_clk);
      if (apb_pready !== 1'b0)
        fail("PREADY high while apb_presetn is asserted");
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_presetn = 1;
    apb_check_waits = 0;
    apb_transfer(0, REG_PORT_CFG + 12'h20, 0, value, error, 1);
    apb_check_waits = 1;
    if (value[3:0] !== cfg[8] || error !== 1'b0)
      fail($sformatf("first read after apb reset: %08h error %0b", value, error));
    core_cycles(100);
    for (int p = 0; p < 16; p++)
      if (ports[p] && (port_acquisitions[p] != acquisitions_before[p] || port_rows[p] < rows_before[p] + 30))
        fail($sformatf("port %0d disturbed by the APB reset", p));

    // octet reset under the x16 port; the x8 port on octet 0 streams on
    for (int p = 0; p < 16; p++)
      acquisitions_before[p] = port_acquisitions[p];
    core_cycles(int'(rng.below(40)));
    pipe_rst_n[2] = 0;
    core_cycles(20);
    apb_check(REG_LANE_LOCK, 32'h0000_FFFF, 32'h00FF_FFFF);
    pipe_rst_n[2] = 1;
    for (int p = 0; p < 16; p++)
      rows_before[p] = port_rows[p];
    wait_rows(16'h0100, rows_before[8] + 40, 2000, "x16 port after an octet reset");
    if (port_acquisitions[8] != acquisitions_before[8] + 1)
      fail($sformatf("x16 port acquired %0d times after an octet reset", port_acquisitions[8] - acquisitions_before[8]));
    expect_acquisitions(16'h0011, acquisitions_before[0], "ports beside an octet reset");
    check_marker_state(8, 2, ROUND_STREAM | ROUND_EIEOS, 1, 255, "x16 port after an octet reset");

    // each octet reset alone at its minimum length while the octet idles
    go_idle();
    wait_octets_idle(4'hF, 20);
    for (int k = 0; k < 4; k++) begin
      pipe_rst_n[k] = 0;
      core_cycles(20);
      pipe_rst_n[k] = 1;
    end
    reset_scoreboard();
    start_ports(ports, 20, 60, 96);
    wait_rows(ports, 20, 2000, "after octet resets in idle");

    // core reset and apb reset at each cycle of an APB transfer
    go_idle();
    apb_check_waits = 0;
    for (int offset = 0; offset < 14; offset++) begin
      for (int which = 0; which < 2; which++) begin
        int cycles;
        bit done;
        bit applied;
        @(negedge apb_clk);
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = 1;
        apb_paddr = REG_PORT_CFG + 12'hC;
        apb_pwdata = 32'h1;
        cycles = 0;
        done = 0;
        applied = 0;
        while (!done) begin
          @(negedge apb_clk);
          if (cycles > 0 && apb_seen_ready === 1'b1) begin
            done = 1;
            if (which == 0 && applied && cycles > offset + 2 && apb_seen_error !== 1'b1)
              fail($sformatf("write outstanding at core reset ended without PSLVERR (offset %0d)", offset));
            if (which == 0 && applied && cycles > offset + 2 && !core_rst_n)
              fail($sformatf("write completed while the core domain was in reset (offset %0d)", offset));
          end else if (cycles == offset) begin
            applied = 1;
            if (which == 0)
              core_rst_n = 0;
            else
              apb_presetn = 0;
          end
          if (!done)
            apb_penable = 1;
          if (which == 0 && applied && cycles == offset + 4)
            core_rst_n = 1;
          if (which == 1 && applied) begin
            repeat (2) begin
              @(negedge apb_clk);
              if (apb_pready !== 1'b0)
                fail("PREADY high during apb reset");
            end
            done = 1;
          end
          cycles++;
          if (cycles > 200) begin
            fail($sformatf("transfer never ended around a reset at offset %0d", offset));
            done = 1;
          end
        end
        apb_psel = 0;
        apb_penable = 0;
        while (which == 0 && applied && !core_rst_n) begin
          @(negedge apb_clk);
          if (cycles >= offset + 4)
            core_rst_n = 1;
          cycles++;
        end
        if (which == 1 && applied) begin
          repeat (2) @(negedge apb_clk);
          apb_presetn = 1;
        end
        apb_transfer(0, REG_ID, 0, value, error, 1);
        if (value !== ID_VALUE || error !== 1'b0)
          fail($sformatf("first read after reset %0d at offset %0d: %08h error %0b", which, offset, value, error));
        apb_read(REG_PORT_CFG + 12'hC, value);
        if ((which == 0 && applied && value !== 32'h0) || (!applied && value[3:0] !== 4'h1) || value[31:1] != 0)
          fail($sformatf("PORT_CFG[3] %08h after reset %0d at offset %0d of its write (reset applied %0b)", value, which,
                         offset, applied));
        apb_write(REG_PORT_CFG + 12'hC, 32'h0);
      end
    end
    for (int p = 0; p < 16; p++)
      port_cfg[p] = 0;
    compute_ports();

    // all resets together at their minimum length, from a disturbed state
    clear_cfg(cfg);
    cfg[0] = 4'h7;
    cfg[8] = 4'h3;
    cfg[10] = 4'h3;
    configure(cfg);
    write_shadow(5, 46'h3FFF_FFFF_FFFF, 46'h2AAA_AAAA_AAAA);
    start_ports(active_mask(), 20, 60, 96);
    core_cycles(int'(rng.below(300)) + 20);
    core_rst_n = 0;
    apb_presetn = 0;
    pipe_rst_n = '0;
    #(40.0);
    core_rst_n = 1;
    apb_presetn = 1;
    pipe_rst_n = '1;
    for (int p = 0; p < 16; p++)
      port_cfg[p] = 0;
    compute_ports();
    reset_scoreboard();
    stop_lanes('1);
    apb_transfer(0, REG_STATUS, 0, value, error, 1);
    if (value[0] !== 1'b1 || error !== 1'b0)
      fail($sformatf("first STATUS after all resets: %08h error %0b", value, error));
    apb_check(REG_PORT_CFG, 32'h0);
    apb_check(context_address(21, 0, 0), 32'h0);
    apb_check(context_address(21, 1, 1), 32'h0);
    apb_check(REG_LANE_LOCK, 32'h0);
    apb_check_waits = 1;
    clear_cfg(cfg);
    cfg[0] = 4'h5;
    cfg[4] = 4'h5;
    cfg[8] = 4'h7;
    stream_for_resets(cfg, ports);

    // each reset alone at its minimum length, with an access right after
    apb_check_waits = 0;
    core_reset(40.0);
    apb_transfer(0, REG_ID, 0, value, error, 1);
    if (value !== ID_VALUE || error !== 1'b0)
      fail("first read after a minimum core reset");
    stream_for_resets(cfg, ports);
    @(negedge apb_clk);
    apb_presetn = 0;
    repeat (4) @(negedge apb_clk);
    apb_presetn = 1;
    apb_transfer(0, REG_PORT_CFG, 0, value, error, 1);
    if (value[3:0] !== cfg[0] || error !== 1'b0)
      fail("first read after a minimum apb reset");
    for (int p = 0; p < 16; p++)
      acquisitions_before[p] = port_acquisitions[p];
    pipe_rst_n[0] = 0;
    #(20.0);
    pipe_rst_n[0] = 1;
    for (int p = 0; p < 16; p++)
      rows_before[p] = port_rows[p];
    wait_rows(16'h0001, rows_before[0] + 20, 2000, "port 0 after a minimum octet reset");
    if (port_acquisitions[0] != acquisitions_before[0] + 1)
      fail("port 0 did not re-acquire once after a minimum octet reset");
    apb_check_waits = 1;

    // Octet resets in the middle of an EIEOS burst. Words that arrive during the reset are never captured, so no
    // lane locks on them and loses the lock again, and each reset counts exactly one error. The bursts are the
    // only markers, so that no other restart can follow.
    begin
      LinkSchedule schedule;
      int skew[32];
      schedule = new(0, 33);
      schedule.training(3);
      for (int lane = 0; lane < 32; lane++)
        skew[lane] = int'(rng.below(96));
      start_lanes(port_lanes(0), schedule, skew);
      wait_more_rows(16'h0001, 20, 3000, "port 0 with EIEOS bursts only");
    end
    for (int i = 0; i < 4; i++) begin
      int errors;
      read_errors(0, errors);
      while (lanes[0].schedule.kind_at(lanes[0].index) != BLOCK_EIEOS ||
             lanes[0].schedule.kind_at(lanes[0].index + 6 + i) != BLOCK_EIEOS)
        core_cycles(1);
      pipe_rst_n[0] = 0;
      core_cycles(20);
      pipe_rst_n[0] = 1;
      wait_more_rows(16'h0001, 20, 3000, "port 0 after an octet reset in an EIEOS burst");
      check_marker_state(0, 2, ROUND_STREAM | ROUND_EIEOS, errors + 1, errors + 1, "octet reset in an EIEOS burst");
    end
    go_idle();

    // Octet 0 in reset while its PHY sends. Nothing captured during a reset may reach a lane, so an EIEOS whose head
    // arrives in the reset, followed after the release by its tail and data blocks alone, locks no lane. The word
    // counts are exact and even, and the first reset overflows any FIFO that still took words, so that such a FIFO
    // would hold exactly the noise word and the head when the lanes search. Swept over three pclk0 phases.
    clear_cfg(cfg);
    configure(cfg);
    for (int round = 0; round < 3; round++) begin
      LinkSchedule training;
      LinkSchedule head_first;
      training = new(0, 0);
      training.training(3);
      head_first = new(0, 0);
      head_first.add(BLOCK_EIEOS, 1);
      pclk_shift[0] = 0.3 * round;
      wait_octets_idle(4'h1, 20);

      // training during a long reset, then silence
      lane_stall[7:0] = '1;
      epoch_counter++;
      for (int lane = 0; lane < 8; lane++)
        lanes[lane].start(training, epoch_counter, 32 * lane, lane % 8, rate_f16);
      core_cycles(20);
      pipe_rst_n[0] = 0;
      core_cycles(20);
      send_words(32'hFF, 0, 48);
      core_cycles(20);
      pipe_rst_n[0] = 1;
      core_cycles(100);
      apb_read(REG_LANE_LOCK, value);
      if (value[7:0] != 8'h0)
        fail($sformatf("octet 0 lanes %02h locked on training sent during its reset (round %0d)", value[7:0], round));

      // data blocks captured between the resets
      send_words(32'hFF, 0, 8);
      core_cycles(60);

      // a noise word and the first 96 bits of an EIEOS during the reset, the rest after the release
      pipe_rst_n[0] = 0;
      core_cycles(20);
      epoch_counter++;
      for (int lane = 0; lane < 8; lane++) begin
        lanes[lane].stop();
        lanes[lane].start(head_first, epoch_counter, 32, lane % 8, rate_f16);
      end
      send_words(32'hFF, 0, 4);
      core_cycles(20);
      pipe_rst_n[0] = 1;
      core_cycles(60);
      lane_stall[7:0] = '0;
      core_cycles(300);
      apb_read(REG_LANE_LOCK, value);
      if (value[7:0] != 8'h0)
        fail($sformatf("octet 0 lanes %02h locked on an EIEOS head sent during its reset (round %0d)", value[7:0], round));
      go_idle();
    end
  endtask

  // link drop mid-block, idle gating and re-training
  task automatic test_idle();
    bit [3:0] cfg[16];
    bit [15:0] ports;
    longint rows_before[16];
    int acquisitions_before[16];
    int errors;

    clear_cfg(cfg);
    cfg[0] = 4'h5;
    cfg[4] = 4'h3;
    cfg[6] = 4'h9;
    cfg[7] = 4'h1;
    cfg[8] = 4'hF;
    configure(cfg);
    ports = active_mask();
    start_ports(ports, 20, 0, 160);
    wait_rows(ports, 30, 2000, "idle test streaming");
    apb_check(REG_STATUS, 32'h1, 32'hF1);

    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 16; p++) begin
        rows_before[p] = port_rows[p];
        acquisitions_before[p] = port_acquisitions[p];
      end
      // the x16 port's link drops at an arbitrary bit
      read_errors(8, errors);
      for (int i = 0; i < 1 + int'(rng.below(7)); i++)
        @(negedge pclk[2]);
      stop_lanes(32'hFFFF_0000);
      core_cycles(150);
      for (int p = 0; p < 16; p++)
        rows_before[p] = port_rows[p];
      core_cycles(100);
      expect_no_rows(16'h0100, rows_before, "x16 port after its link dropped");
      apb_check(REG_LANE_LOCK, 32'h0000_FFFF);
      check_port_lock(16'h00D1);
      wait_octets_idle(4'hC, 20);
      check_marker_state(8, 1, ROUND_STREAM, errors + 1, errors + 16, "x16 port after its link dropped");
      expect_same_acquisitions(16'h00D1, acquisitions_before, "ports beside a dropped link");

      // re-training
      start_ports(16'h0100, 20, 0, 160);
      wait_rows(16'h0100, port_rows[8] + 30, 2000, "x16 port re-trained");
      apb_check(REG_STATUS, 32'h1, 32'hF1);
    end

    // a x4 port drops while the x2 ports beside it stream on
    for (int p = 0; p < 16; p++)
      rows_before[p] = port_rows[p];
    stop_lanes(port_lanes(4));
    core_cycles(200);
    for (int p = 0; p < 16; p++)
      rows_before[p] = port_rows[p];
    core_cycles(100);
    expect_no_rows(16'h0010, rows_before, "x4 port after its link dropped");
    if (port_rows[6] == rows_before[6] || port_rows[7] == rows_before[7])
      fail("x2 ports stopped when the x4 port beside them dropped");

    // every lane idle, then all links back
    go_idle();
    wait_octets_idle(4'hF, 20);
    apb_check(REG_LANE_LOCK, 32'h0);
    check_port_lock(16'h0000);
    unsync_all();
    start_ports(ports, 20, 0, 160);
    wait_more_rows(ports, 30, 2000, "all ports back from idle");

    // valid words withheld now and then, with EIEOS bursts between the data, which reseed the descramblers
    go_idle();
    unsync_all();
    lane_gaps = '1;
    start_ports(ports, 0, 40, 160);
    wait_more_rows(ports, 300, 4000, "streams with gaps and EIEOS bursts");
    lane_gaps = '0;
    go_idle();

    // Lanes that train with one word in four withheld on every lane at once. A search that waits for a word still
    // moves on to the next group, so heads are also found in the cycles without a word, and the lanes must lock on
    // their block boundaries with no framing error.
    gap_one_in = 4;
    gaps_shared = 1;
    lane_gaps = '1;
    for (int round = 0; round < 6; round++) begin
      int errors_before[16];
      for (int p = 0; p < 16; p++)
        if (ports[p])
          read_errors(p, errors_before[p]);
      unsync_all();
      start_ports(ports, 0, 40, 160);
      wait_more_rows(ports, 40, 4000, "streams trained with gaps");
      for (int p = 0; p < 16; p++)
        if (ports[p])
          check_marker_state(p, 2, ROUND_STREAM | ROUND_EIEOS | ROUND_SDS, errors_before[p], errors_before[p],
                             "training with gaps");
      go_idle();
    end
    lane_gaps = '0;
    gaps_shared = 0;
    gap_one_in = 16;
  endtask

  // framing errors, lost markers and byte enables under skew
  task automatic test_errors();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int acquisitions_before[16];
    longint low_before[16];
    int errors_before[16];
    int first_skp;
    int spot;
    int burst;
    int errors;

    clear_cfg(cfg);
    cfg[0] = 4'h2;
    cfg[4] = 4'hB;
    cfg[8] = 4'h5;
    configure(cfg);

    // A framing error hides one lane's first SKP while the port acquires. The port restarts for the framing error
    // and for the loss of lock at the next header, which count as one error if they meet before the port's slot.
    // The link trains as in recovery 16 blocks later, when the round of the other lanes' SKP has expired, and the
    // port acquires at the SKP after the training.
    read_errors(0, errors);
    schedule = new(24, 0);
    schedule.training(3);
    first_skp = EIEOS_BURST + 4 + 23;
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(200));
    start_lanes(port_lanes(0), schedule, skew);
    lanes[2].add_fault(first_skp, FAULT_HEADER);
    recovery_at(port_lanes(0), first_skp + 16);
    enable_after_training(0, cfg, EIEOS_BURST + 4);
    wait_rows(16'h0001, 30, 3000, "SKP acquisition with a lost SKP");
    if (port_last_id[0] != marker_id(lanes[0].epoch, first_skp + 49))
      fail($sformatf("port 0 acquired at marker %0h, expected the SKP after the recovery (%0h)", port_last_id[0],
                     marker_id(lanes[0].epoch, first_skp + 49)));
    expect_acquisitions(16'h0001, 1, "SKP acquisition with a lost SKP");
    check_marker_state(0, 2, ROUND_STREAM, errors + 1, errors + 2, "SKP acquisition with a lost SKP");

    // Errored blocks on locked ports, with the byte enables checked under skew: lanes 16 and 22 of one block of
    // the x8 port, lane 9 of the reversed x4 port and lanes 0 and 3 of the other x4 port. Each errored lane loses
    // lock at the next header and restarts its port, which acquires again after the recovery. Two lanes of a
    // block can cost up to three restarts: one lane's loss of lock can come before the other lane's errored block,
    // whose framing error then falls on a port that is not locked.
    start_ports(16'h0110, 24, 0, 200);
    wait_rows(16'h0110, 10, 2000, "ports 4 and 8 streaming");
    for (int p = 0; p < 16; p++) begin
      acquisitions_before[p] = port_acquisitions[p];
      if (p % 4 == 0 && p <= 8)
        read_errors(p, errors_before[p]);
    end
    low_before[0] = low_enable_bytes[0][0] + low_enable_bytes[0][3];
    low_before[4] = low_enable_bytes[4][2];
    low_before[8] = low_enable_bytes[8][0] + low_enable_bytes[8][6];
    spot = data_spot(lanes[16].schedule, lowest_index(port_lanes(8)) + 4, 3);
    lanes[16].add_fault(spot, FAULT_HEADER);
    lanes[22].add_fault(spot, FAULT_HEADER);
    recovery_at(port_lanes(8), spot + 3);
    spot = data_spot(lanes[8].schedule, lowest_index(port_lanes(4)) + 4, 3);
    lanes[9].add_fault(spot, FAULT_HEADER);
    recovery_at(port_lanes(4), spot + 3);
    spot = data_spot(lanes[0].schedule, lowest_index(port_lanes(0)) + 4, 3);
    lanes[3].add_fault(spot, FAULT_HEADER);
    lanes[0].add_fault(spot, FAULT_HEADER);
    recovery_at(port_lanes(0), spot + 3);
    for (int p = 0; p <= 8; p += 4)
      wait_acquisitions(p, acquisitions_before[p] + 1, 2000, $sformatf("port %0d after errored blocks", p));
    wait_more_rows(16'h0111, 20, 1000, "errored blocks");
    check_marker_state(0, 2, ROUND_STREAM, errors_before[0] + 1, errors_before[0] + 3, "two errored lanes of port 0");
    check_marker_state(4, 2, ROUND_STREAM, errors_before[4] + 1, errors_before[4] + 1, "one errored lane of port 4");
    check_marker_state(8, 2, ROUND_STREAM, errors_before[8] + 1, errors_before[8] + 3, "two errored lanes of port 8");

    // whether an errored block's words are read before the port stops depends on the skew, as in run_config
    low_before[0] = low_enable_bytes[0][0] + low_enable_bytes[0][3] - low_before[0];
    low_before[4] = low_enable_bytes[4][2] - low_before[4];
    low_before[8] = low_enable_bytes[8][0] + low_enable_bytes[8][6] - low_before[8];
    $display("errored blocks: errored bytes delivered with their enable low: %0d on port 0, %0d on port 4, %0d on port 8",
             low_before[0], low_before[4], low_before[8]);

    // One errored block, then a SKP without end symbol: each time the lane loses lock and the port delivers
    // nothing until it acquires again after the link's next EIEOS burst, with one error counted. The last SKP
    // before each burst comes 15 blocks ahead of it, so that its round has expired when the other lanes report
    // the burst's first EIEOS, which would otherwise count as a marker of another type.
    go_idle();
    schedule = new(16, 64);
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(150));
    start_lanes(port_lanes(8), schedule, skew);
    wait_rows(16'h0100, port_rows[8] + 20, 2000, "port 8 before a lost lock");
    read_errors(8, errors);

    // the errored block follows a burst, so that the lane stays unlocked until the next one
    spot = lowest_index(port_lanes(8)) + 4;
    while (schedule.kind_at(spot) != BLOCK_EIEOS)
      spot++;
    while (schedule.kind_at(spot) == BLOCK_EIEOS)
      spot++;
    spot = data_spot(schedule, spot, 2);
    lanes[17].add_fault(spot, FAULT_HEADER);
    burst = spot;
    while (schedule.kind_at(burst) != BLOCK_EIEOS)
      burst++;
    while (schedule.kind_at(burst) == BLOCK_EIEOS)
      burst++;
    wait_block_sent(17, spot);
    apb_check(REG_LANE_LOCK, 32'h00FF_0000 & ~(32'd1 << 17));
    expect_quiet_until_acquired(8, 3000, "port 8 after an errored block");
    expect_acquired_after(8, marker_id(lanes[16].epoch, burst), "port 8 after an errored block");
    wait_more_rows(16'h0100, 20, 400, "port 8 after an errored block");
    check_marker_state(8, 2, ROUND_STREAM, errors + 1, errors + 1, "port 8 after an errored block");
    spot = lowest_index(port_lanes(8)) + 4;
    while (schedule.kind_at(spot) != BLOCK_SKP)
      spot++;
    lanes[20].add_fault(spot, FAULT_SKP_NO_END);
    wait_block_sent(20, spot);
    expect_quiet_until_acquired(8, 3000, "port 8 after a SKP without end symbol");
    wait_more_rows(16'h0100, 20, 400, "port 8 after a SKP without end symbol");
    check_marker_state(8, 2, ROUND_STREAM, errors + 2, errors + 2, "port 8 after a SKP without end symbol");
    go_idle();
    test_ordered_set_headers();
  endtask

  // Bad headers on ordered sets of one lane of the locked x4 port 0, each in a link of its own: a SKP among data
  // blocks, the SDS of a training in the stream, and a TS1 among data blocks. The station takes each as an errored
  // data block two words ahead of the other lanes, and the lane loses lock at the next header. The errored lane has
  // the most skew, so that the port can read errored words before it restarts; the scoreboard accepts them only
  // with their enables low. The link then trains as in recovery, 48 blocks later, so that the lane
  // cannot lock again on the burst before LANE_LOCK is read and every round of the locked lanes has expired. The
  // port delivers nothing until it acquires at the SDS of that training, counts one error, and every enabled byte
  // after that is the byte sent at its place in port order.
  task automatic test_ordered_set_headers();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int faulty[3] = '{1, 3, 2};
    string names[3] = '{"a SKP", "the SDS of a training in the stream", "a TS1 among data blocks"};
    int fault;
    int acquire;
    int errors;
    int acquisitions;
    longint low_before;

    clear_cfg(cfg);
    cfg[0] = 4'h3;
    configure(cfg);
    for (int round = 0; round < 3; round++) begin
      int lane;
      string what;
      lane = faulty[round];
      what = $sformatf("x4 port 0 after %s with a bad header on lane %0d", names[round], lane);
      schedule = new(0, 0);
      schedule.training(3);
      schedule.add(BLOCK_DATA, 40);
      schedule.add(BLOCK_SKP, 1);
      schedule.add(BLOCK_DATA, 40);
      if (round == 1) begin
        schedule.add(BLOCK_EIEOS, EIEOS_BURST);
        schedule.add(BLOCK_TS1, 8);
      end
      fault = schedule.prefix.size();
      schedule.add(round == 0 ? BLOCK_SKP : round == 1 ? BLOCK_SDS : BLOCK_TS1, 1);
      schedule.add(BLOCK_DATA, 48);
      schedule.add(BLOCK_EIEOS, EIEOS_BURST);
      schedule.add(BLOCK_TS1, 3);
      schedule.add(BLOCK_SDS, 1);
      acquire = schedule.prefix.size();
      schedule.add(BLOCK_DATA, 30);
      schedule.add(BLOCK_SKP, 1);
      schedule.add(BLOCK_DATA, 30);
      schedule.add(BLOCK_SKP, 1);
      schedule.add(BLOCK_DATA, 30);
      for (int l = 0; l < 32; l++)
        skew[l] = l == lane ? 128 : int'(rng.below(96));
      start_lanes(port_lanes(0), schedule, skew);
      lanes[lane].add_fault(fault, FAULT_HEADER);
      wait_more_rows(16'h0001, 40, 2000, $sformatf("x4 port 0 before %s with a bad header", names[round]));
      read_errors(0, errors);
      acquisitions = port_acquisitions[0];
      low_before = low_enable_bytes[0][lane];

      step_note = $sformatf("%s with a bad header on lane %0d", names[round], lane);
      wait_block_sent(lane, fault);
      apb_check(REG_LANE_LOCK, 32'h0000_000F & ~(32'd1 << lane), 32'h0000_000F);
      expect_quiet_until_acquired(0, 3000, what);
      wait_more_rows(16'h0001, 20, 400, what);
      if (port_acquisitions[0] != acquisitions + 1)
        fail($sformatf("%s: port 0 acquired %0d times, expected once", what, port_acquisitions[0] - acquisitions));
      else if (port_last_id[0] != marker_id(lanes[0].epoch, acquire))
        fail($sformatf("%s: acquired at %0h, expected the SDS of the recovery training (%0h)", what, port_last_id[0],
                       marker_id(lanes[0].epoch, acquire)));
      step_note = "";
      check_marker_state(0, 2, ROUND_STREAM, errors + 1, errors + 1, what);
      apb_check(REG_LANE_LOCK, 32'h0000_000F, 32'h0000_000F);
      check_port_lock(16'h0001);
      $display("%s: %0d errored bytes delivered with their enable low", what, low_enable_bytes[0][lane] - low_before);
      go_idle();
    end
  endtask

  // skew at the limit and beyond, overrun, back-to-back markers, acquisition timer
  task automatic test_skew();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    longint rows_before[16];
    int first_skp;
    int run;
    int errors;

    clear_cfg(cfg);
    cfg[0] = 4'h4;
    cfg[4] = 4'h1;
    cfg[12] = 4'h2;
    configure(cfg);

    // 34 cycles of skew within one x8 port acquires at the first SKP
    read_errors(0, errors);
    schedule = new(40, 0);
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(64));
    skew[5] = 34 * 32;
    start_lanes(port_lanes(0), schedule, skew);
    first_skp = EIEOS_BURST + 4 + 39;
    enable_after_training(0, cfg, EIEOS_BURST + 4);
    wait_rows(16'h0001, 100, 3000, "skew at the limit");
    if (port_last_id[0] != marker_id(lanes[0].epoch, first_skp + 1))
      fail($sformatf("skew at the limit: port 0 acquired at %0h, expected the first SKP (%0h)", port_last_id[0],
                     marker_id(lanes[0].epoch, first_skp + 1)));
    check_marker_state(0, 2, ROUND_STREAM, errors, errors, "skew at the limit");
    go_idle();

    // 52 cycles of skew never acquires and never delivers
    cfg[0] = 4'h4;
    configure(cfg);
    for (int p = 0; p < 16; p++)
      rows_before[p] = port_rows[p];
    schedule = new(40, 0);
    schedule.training(3);
    skew[5] = 52 * 32;
    start_lanes(port_lanes(0), schedule, skew);
    enable_after_training(0, cfg, EIEOS_BURST + 4);
    core_cycles(1000);
    expect_no_rows(16'h0001, rows_before, "skew beyond the limit");
    check_port_lock(16'h0000, 16'h0001);
    check_marker_state(0, 1, ROUND_STREAM, 0, 255, "skew beyond the limit");
    go_idle();

    // a lane stalled until its partner overruns the buffer; SKPs far enough apart that the late lane's marker
    // cannot pair with the next marker of its partner
    schedule = new(60, 0);
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = 0;
    unsync_all();
    start_lanes(port_lanes(4), schedule, skew);
    wait_rows(16'h0010, port_rows[4] + 20, 2000, "x2 port before a stall");
    read_errors(4, errors);
    lane_stall[9] = 1;
    core_cycles(90);
    lane_stall[9] = 0;
    core_cycles(100);
    for (int p = 0; p < 16; p++)
      rows_before[p] = port_rows[p];
    core_cycles(400);
    expect_no_rows(16'h0010, rows_before, "x2 port after an overrun");
    check_marker_state(4, 1, ROUND_STREAM, errors + 1, 255, "x2 port after an overrun");
    go_idle();

    // SKP then SDS: the port enabled between runs acquires at the next run
    cfg[0] = 4'h4;
    configure(cfg);
    read_errors(0, errors);
    schedule = new(48, 0);
    schedule.skp_then_sds = 1;
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(256));
    start_lanes(32'h0000_00FF, schedule, skew);
    run = EIEOS_BURST + 4 + 47;
    enable_after_training(0, cfg, run + 8);
    reset_scoreboard();
    wait_rows(16'h0001, 40, 2000, "acquisition at SKP then SDS");
    if (port_last_id[0] != marker_id(lanes[0].epoch, run + 50))
      fail($sformatf("SKP then SDS: acquired at %0h, expected %0h", port_last_id[0], marker_id(lanes[0].epoch, run + 50)));
    check_marker_state(0, 2, ROUND_STREAM, errors, errors, "acquisition at SKP then SDS");
    go_idle();

    // One lane loses its first SKP to a TS1. The timer empties the round before that lane's second SKP, which
    // must not pair with the first SKP of the others.
    read_errors(12, errors);
    schedule = new(28, 0);
    schedule.training(3);
    schedule.add(BLOCK_DATA, 30);
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 12);
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 12);
    first_skp = EIEOS_BURST + 4 + 30;
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(24));
    start_lanes(port_lanes(12), schedule, skew);
    lanes[25].add_fault(first_skp, FAULT_AS_TS1);
    enable_after_training(12, cfg, EIEOS_BURST + 4);
    wait_rows(16'h1000, 40, 2000, "acquisition timer");
    if (port_last_id[12] != marker_id(lanes[24].epoch, first_skp + 14))
      fail($sformatf("acquisition timer: port 12 acquired at %0h, expected %0h", port_last_id[12],
                     marker_id(lanes[24].epoch, first_skp + 14)));
    check_marker_state(12, 2, ROUND_STREAM, errors, errors + 1, "acquisition timer");
    go_idle();

    // Lanes 26 and 27 lose a SKP, and lane 26 reports a SKP of its own 9 blocks later, near the end of the
    // timer. Wherever that slot falls, the round expires without an error before the next SKP, which acquires.
    for (int lag = 0; lag <= 160; lag += 8) begin
      cfg[12] = 4'h2;
      configure(cfg);
      read_errors(12, errors);
      schedule = new(0, 0);
      schedule.training(3);
      schedule.add(BLOCK_DATA, 30);
      first_skp = schedule.prefix.size();
      schedule.add(BLOCK_SKP, 1);
      schedule.add(BLOCK_DATA, 40);
      schedule.add(BLOCK_SKP, 1);
      schedule.add(BLOCK_DATA, 30);
      for (int lane = 0; lane < 32; lane++)
        skew[lane] = lane == 26 ? lag : 0;
      start_lanes(port_lanes(12), schedule, skew);
      lanes[26].add_fault(first_skp, FAULT_AS_TS1);
      lanes[27].add_fault(first_skp, FAULT_AS_TS1);
      lanes[26].add_fault(first_skp + 9, FAULT_AS_SKP);
      enable_after_training(12, cfg, EIEOS_BURST + 4);
      wait_rows(16'h1000, port_rows[12] + 20, 2000, "timer expiry in the pipeline");
      if (port_last_id[12] != marker_id(lanes[24].epoch, first_skp + 42))
        fail($sformatf("timer expiry in the pipeline, lane 26 %0d bits late: port 12 acquired at %0h, expected %0h", lag,
                       port_last_id[12], marker_id(lanes[24].epoch, first_skp + 42)));
      check_marker_state(12, 2, ROUND_STREAM, errors, errors, $sformatf("timer expiry in the pipeline, lag %0d bits", lag));
      go_idle();
    end

    // The x2 port 11: lane 23 loses a SKP, then both lanes send a SKP of their own near the end of the timer,
    // lane 23 one or two cycles later. Lane 22's second report restarts the port, and lane 23's event, which
    // arrives behind that slot, must still be cleared by the timer, so that the next SKP acquires. Where the
    // timer runs out before lane 22's second SKP, no error is counted.
    for (int late = 32; late <= 64; late += 32)
      for (int lag = 0; lag <= 160; lag += 8) begin
        cfg[11] = 4'h0;
        configure(cfg);
        read_errors(11, errors);
        schedule = new(0, 0);
        schedule.training(3);
        schedule.add(BLOCK_DATA, 30);
        first_skp = schedule.prefix.size();
        schedule.add(BLOCK_SKP, 1);
        schedule.add(BLOCK_DATA, 40);
        schedule.add(BLOCK_SKP, 1);
        schedule.add(BLOCK_DATA, 30);
        for (int lane = 0; lane < 32; lane++)
          skew[lane] = lane == 22 ? lag : (lane == 23 ? lag + late : 0);
        start_lanes(port_lanes(11), schedule, skew);
        lanes[23].add_fault(first_skp, FAULT_AS_TS1);
        lanes[22].add_fault(first_skp + 9, FAULT_AS_SKP);
        lanes[23].add_fault(first_skp + 9, FAULT_AS_SKP);
        cfg[11] = 4'h1;
        enable_after_training(11, cfg, EIEOS_BURST + 4);
        wait_rows(16'h0800, port_rows[11] + 20, 2000, "late event behind a restart slot");
        if (port_last_id[11] != marker_id(lanes[22].epoch, first_skp + 42))
          fail($sformatf("late event behind a restart slot, lag %0d and %0d bits: port 11 acquired at %0h, expected %0h",
                         lag, late, port_last_id[11], marker_id(lanes[22].epoch, first_skp + 42)));
        check_marker_state(11, 2, ROUND_STREAM, errors, errors + 1,
                           $sformatf("late event behind a restart slot, lag %0d and %0d bits", lag, late));
        go_idle();
      end

    // Overrun at its threshold, in two sweeps, the second with pclk0 half a core cycle later against core_pll
    clear_cfg(cfg);
    cfg[0] = 4'h1;
    configure(cfg);
    gap_one_in = 16;
    gaps_shared = 1;
    lane_pace[0] = 1;
    for (int pass = 0; pass < 2; pass++) begin
      string note;
      note = "";
      if (pass == 1) begin
        pclk_shift[0] = 0.5;
        note = ", pclk0 moved 0.5 ns";
      end
      for (int stall = 64; stall <= 72; stall++)
        overrun_stall(stall, note);
    end
    step_note = "";
    lane_pace[0] = -1;
    lane_gaps = '0;
    gaps_shared = 0;
    go_idle();
  endtask

  // The transmitter runs 6% slower than pclk, so lane 0 of the x2 port 0, held back for stall pclk cycles, catches
  // up afterwards, and lane 1 leads by about 32 words at the end of the stall. The port either reads on with the
  // right words or restarts, counting one error, before it reads a word that was overwritten.
  task automatic overrun_stall(int stall, string note);
    LinkSchedule schedule;
    int skew[32];
    bit [31:0] value;
    longint rows_after;
    int errors;

    schedule = new(0, 0);
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = 0;
    lane_gaps = '0;
    start_lanes(port_lanes(0), schedule, skew);
    lane_pace_base[0] = lanes[1].sent - lanes[0].sent;
    wait_more_rows(16'h0001, 24, 2000, $sformatf("x2 port before a stall of %0d", stall));
    lane_gaps[1:0] = 2'b11;
    core_cycles(40);
    read_errors(0, errors);

    step_note = $sformatf("a stall of %0d pclk cycles on lane 0%s", stall, note);
    @(posedge pclk[0]);
    lane_stall[0] = 1;
    repeat (stall)
      @(posedge pclk[0]);
    lane_stall[0] = 0;
    core_cycles(150);
    apb_read(REG_PORT_LOCK, value);
    if (value[0]) begin
      check_marker_state(0, 2, ROUND_STREAM, errors, errors, "x2 port still locked after a stall");
      wait_more_rows(16'h0001, 40, 400, "x2 port after a stall");
    end else begin
      check_marker_state(0, 1, ROUND_STREAM, errors + 1, errors + 1, "x2 port restarted after a stall");
      rows_after = port_rows[0];
      core_cycles(100);
      if (port_rows[0] != rows_after)
        fail($sformatf("x2 port delivered %0d rows after its overrun restart", port_rows[0] - rows_after));
    end
    step_note = "";
  endtask

  task automatic wait_acquisitions(int p, int count, int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (port_acquisitions[p] < count && waited <= timeout_cycles) begin
      core_cycles(16);
      waited += 16;
    end
    wait_more_rows(16'(1 << p), 4, 400, what);
    if (port_acquisitions[p] != count)
      fail($sformatf("%s: port %0d acquired %0d times, expected %0d", what, p, port_acquisitions[p], count));
  endtask

  // Marker rounds on one x4 port: a marker of another type while acquiring, back-to-back rounds while locked, a
  // lost SKP that lets the timer expire on the locked port, and a check that fails after one lane slips a block
  task automatic test_markers();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int errors;
    int clash;
    int locked_skp;
    int rounds;
    int lost;
    int slip;

    clear_cfg(cfg);
    cfg[0] = 4'h2;
    configure(cfg);
    read_errors(0, errors);

    schedule = new(28, 0);
    schedule.training(3);
    schedule.add(BLOCK_DATA, 30);
    clash = schedule.prefix.size();
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 14);
    locked_skp = schedule.prefix.size();
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 50);
    rounds = schedule.prefix.size();
    for (int i = 0; i < 6; i++) begin
      schedule.add(BLOCK_SKP, 1);
      schedule.add(BLOCK_DATA, 1);
    end
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_SDS, 1);
    schedule.add(BLOCK_DATA, 50);
    lost = schedule.prefix.size();
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 14);
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 50);
    slip = schedule.prefix.size();
    schedule.add(BLOCK_SKP, 2);
    schedule.add(BLOCK_DATA, 14);
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 14);
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 50);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(32));
    start_lanes(port_lanes(0), schedule, skew);
    lanes[3].add_fault(clash, FAULT_AS_EIEOS);
    lanes[1].add_fault(lost, FAULT_AS_TS1);
    lanes[2].add_fault(slip + 1, FAULT_AS_DATA);
    enable_after_training(0, cfg, EIEOS_BURST + 4);
    reset_scoreboard();

    // an EIEOS on one lane where the others have a SKP restarts the acquisition, and the next SKP acquires
    wait_acquisitions(0, 1, 2000, "acquisition after a marker of another type");
    if (port_last_id[0] != marker_id(lanes[0].epoch, locked_skp + 1))
      fail($sformatf("port 0 acquired at %0h, expected the SKP after the clash (%0h)", port_last_id[0],
                     marker_id(lanes[0].epoch, locked_skp + 1)));
    check_marker_state(0, 2, ROUND_STREAM, errors, errors + 1, "acquisition after a marker of another type");
    read_errors(0, errors);

    // six SKPs one data block apart, then a SKP and SDS run: every round checks and the port stays locked
    while (lowest_index(port_lanes(0)) < rounds + 20)
      core_cycles(4);
    core_cycles(40);
    if (port_acquisitions[0] != 1)
      fail("port 0 acquired again during back-to-back marker rounds");
    check_port_lock(16'h0001);
    check_marker_state(0, 2, ROUND_STREAM, errors, errors, "back-to-back marker rounds");

    // lane 1 sends a TS1 for one SKP: the round stays open until the timer restarts the locked port
    wait_acquisitions(0, 2, 2000, "port 0 after a lost SKP");
    if (port_last_id[0] != marker_id(lanes[0].epoch, lost + 16))
      fail($sformatf("after a lost SKP port 0 acquired at %0h, expected %0h", port_last_id[0],
                     marker_id(lanes[0].epoch, lost + 16)));
    check_marker_state(0, 2, ROUND_STREAM, errors + 1, errors + 1, "timer expiry on a locked port");

    // Lane 2 sends a data block for the second SKP of a pair. The pointers it captures at that pair still agree,
    // so the check fails at the next SKP, and the SKP after it acquires.
    wait_acquisitions(0, 3, 2000, "port 0 after a lane slipped");
    if (port_last_id[0] != marker_id(lanes[0].epoch, slip + 32))
      fail($sformatf("after a slipped lane port 0 acquired at %0h, expected %0h", port_last_id[0],
                     marker_id(lanes[0].epoch, slip + 32)));
    check_marker_state(0, 2, ROUND_STREAM, errors + 2, errors + 2, "check failed on a locked port");
    go_idle();
  endtask

  // pclk 300 ppm off core_clk, fast and slow, long enough to fill the FIFOs of a design that kept raw words
  task automatic test_ppm();
    bit [3:0] cfg[16];
    bit [15:0] ports;
    int cycles;
    longint rows_start[16];
    longint payload_start[16];

    cycles = 16000;
    void'($value$plusargs("ppm_cycles=%d", cycles));
    go_idle();
    set_pclk(0, 0, 300.0);
    set_pclk(1, 0, -300.0);
    set_pclk(2, 0, 300.0);
    set_pclk(3, 0, -300.0);
    clear_cfg(cfg);
    cfg[0] = 4'h5;
    cfg[4] = 4'hD;
    cfg[8] = 4'h5;
    cfg[12] = 4'hD;
    configure(cfg);
    ports = active_mask();
    start_ports(ports, 32, 0, 96);
    wait_rows(ports, 1, 2000, "ppm acquisition");
    for (int p = 0; p < 16; p++) begin
      rows_start[p] = port_rows[p];
      payload_start[p] = lanes[2 * p].payload_bits_sent;
    end
    core_cycles(cycles);
    expect_acquisitions(ports, 1, "ppm stream");
    apb_check(REG_LANE_LOCK, 32'hFFFF_FFFF);
    check_port_lock(ports);

    // every row sent in the window is delivered, less what the buffer and pipeline hold
    for (int p = 0; p < 16; p++)
      if (ports[p]) begin
        longint sent_rows;
        sent_rows = (lanes[2 * p].payload_bits_sent - payload_start[p]) / 64;
        $display("ppm: port %0d delivered %0d rows, %0d sent", p, port_rows[p] - rows_start[p], sent_rows);
        if (port_rows[p] - rows_start[p] < sent_rows - 40)
          fail($sformatf("port %0d delivered %0d of %0d rows sent in %0d cycles", p, port_rows[p] - rows_start[p], sent_rows,
                         cycles));
      end
    go_idle();
    test_long_search();
  endtask

  // Every pclk 300 ppm fast. The lanes of the x16 port 8 search through data blocks for longer than their FIFOs
  // last, then train with one EIEOS and 32 training sets in each of 11 rounds. Every lane locks within the 11 EIEOS
  // and keeps its lock, and the port acquires once and counts no error.
  task automatic test_long_search();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int search_cycles;
    int first_eieos;
    int data_start;
    int errors;
    int acquisitions;

    search_cycles = 40000;
    void'($value$plusargs("search_cycles=%d", search_cycles));
    for (int k = 0; k < 4; k++)
      set_pclk(k, 0, 300.0);
    clear_cfg(cfg);
    cfg[8] = 4'h7;
    configure(cfg);
    unsync_all();
    core_cycles(20);
    read_errors(8, errors);
    acquisitions = port_acquisitions[8];

    schedule = new(100, 0);
    schedule.add(BLOCK_DATA, search_cycles * 32 / 130 + 1);
    first_eieos = schedule.prefix.size();
    for (int round = 0; round < 11; round++) begin
      schedule.add(BLOCK_EIEOS, 1);
      schedule.add(round == 10 ? BLOCK_TS2 : BLOCK_TS1, 32);
    end
    schedule.add(BLOCK_SDS, 1);
    data_start = schedule.prefix.size();
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(130));
    start_lanes(32'hFFFF_0000, schedule, skew);

    while (lowest_index(32'hFFFF_0000) < first_eieos + 10 * 33 + 3)
      core_cycles(16);
    core_cycles(20);
    step_note = $sformatf("the eleventh EIEOS after a search of %0d cycles at +300 ppm", search_cycles);
    apb_check(REG_LANE_LOCK, 32'hFFFF_0000, 32'hFFFF_0000);
    while (lowest_index(32'hFFFF_0000) < data_start + 4 * 100)
      core_cycles(16);
    step_note = "data with four SKPs after the training at +300 ppm";
    apb_check(REG_LANE_LOCK, 32'hFFFF_0000, 32'hFFFF_0000);
    check_port_lock(16'h0100);
    if (port_acquisitions[8] != acquisitions + 1)
      fail($sformatf("port 8 acquired %0d times after the training, expected once", port_acquisitions[8] - acquisitions));
    check_marker_state(8, 2, ROUND_STREAM, errors, errors, "x16 port 8 after a long search");
    step_note = "";
    go_idle();
  endtask

  // reference cases: stimulus files per octet and the segments each port must deliver
  task automatic play_case(string name);
    bit [31:0] config_words[51];
    bit [271:0] stim[4096];
    bit [159:0] expected[32768];
    bit [31:0] start_lines[4096];
    int lines;
    int expected_lines;
    string folder;
    bit [3:0] cfg[16];

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 51; i++)
      config_words[i] = '0;
    $readmemh({folder, "config.hex"}, config_words);
    lines = int'(config_words[17]);
    expected_lines = int'(config_words[18]);
    if (lines == 0 || expected_lines == 0) begin
      fail($sformatf("case %s: config.hex is missing or empty", name));
      return;
    end

    // reset with every lane idle, at the case's rate
    monitor_on = 0;
    vector_mode = 1;
    for (int k = 0; k < 4; k++) begin
      vector_stim[k].delete();
      vector_line[k] = 0;
    end
    core_rst_n = 0;
    apb_presetn = 0;
    pipe_rst_n = '0;
    ctl_rate_f16 = config_words[16][0];
    rate_f16 = config_words[16][0];
    for (int k = 0; k < 4; k++)
      set_pclk(k, rate_f16, 0.0);
    #(100.0);
    core_rst_n = 1;
    apb_presetn = 1;
    pipe_rst_n = '1;
    reset_scoreboard();
    hold_valid = 0;
    half_known = 0;
    snapshot_valid = 0;
    phase_known = 0;
    for (int p = 0; p < 16; p++)
      port_cfg[p] = 0;
    compute_ports();
    monitor_on = 1;
    wait_init_done();
    apb_check(REG_STATUS, {30'h0, rate_f16, 1'b1}, 32'h3);

    if (lines > 4096 || expected_lines > 32768) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
      return;
    end
    $readmemh({folder, "expected.hex"}, expected);
    vector_expected.delete();
    for (int i = 0; i < expected_lines; i++)
      vector_expected.push_back(expected[i]);
    for (int i = 0; i < 4096; i++)
      start_lines[i] = '1;
    $readmemh({folder, "markers.hex"}, start_lines);
    vector_start_line.delete();
    for (int i = 0; i < 4096 && start_lines[i] != '1; i++)
      vector_start_line[int'(start_lines[i])] = 1;
    if (vector_start_line.size() == 0)
      fail($sformatf("case %s: markers.hex is missing or empty", name));
    for (int p = 0; p < 16; p++) begin
      vector_started[p] = 0;
      vector_next[p] = int'(config_words[19 + p]);
      vector_first[p] = vector_next[p];
      vector_end[p] = int'(config_words[19 + p]) + int'(config_words[35 + p]);
      cfg[p] = config_words[p][3:0];
    end
    configure(cfg, 1);

    // play the four octets, then drain
    for (int k = 0; k < 4; k++) begin
      $readmemh({folder, $sformatf("stim_octet%0d.hex", k)}, stim);
      for (int i = 0; i < lines; i++)
        vector_stim[k].push_back(stim[i]);
    end
    while (vector_line[0] < lines || vector_line[1] < lines || vector_line[2] < lines || vector_line[3] < lines) begin
      bit [31:0] value;
      core_cycles(50);
      if ($test$plusargs("trace")) begin
        apb_read(REG_LANE_LOCK, value);
        $display("%0.0f ns: line %0d LANE_LOCK %08h", $realtime, vector_line[0], value);
      end
    end
    core_cycles(300);

    // From its first row on, a port delivers the rest of its section. A port can acquire at a later marker than
    // the first, so three quarters are asked for.
    for (int p = 0; p < 16; p++)
      if (config_words[35 + p] != 0) begin
        int delivered;
        delivered = vector_next[p] - vector_first[p];
        $display("case %s: port %0d delivered %0d of %0d segments, from line %0d", name, p, delivered,
                 int'(config_words[35 + p]), vector_first[p] - int'(config_words[19 + p]));
        if (vector_next[p] != vector_end[p] || delivered < int'(config_words[35 + p]) * 3 / 4)
          fail($sformatf("case %s: port %0d delivered %0d of %0d expected segments", name, p, delivered,
                         int'(config_words[35 + p])));
      end
  endtask

  task automatic test_vectors();
    string name;
    if ($value$plusargs("case=%s", name)) begin
      play_case(name);
    end else begin
      play_case("mixed_f32");
      play_case("rate_f16");
      play_case("lane_skew");
    end
  endtask

  // Protocol scenarios on port 0 as a x2 port on lanes 0 and 1. Each starts from a core reset, so the error
  // count of entry 0 starts at 0 and the port is enabled after its lanes have trained, so that it acquires.
  task automatic protocol_start(output bit [3:0] cfg[16]);
    stop_lanes('1);
    lane_blank = '0;
    core_cycles(40);
    reset_all();
    wait_init_done();
    for (int p = 0; p < 16; p++)
      port_cfg[p] = 0;
    compute_ports();
    clear_cfg(cfg);
  endtask

  // Only the first lane of each of these x2 ports trains, and it sends a SKP after every data block. The ports
  // never acquire, and each SKP is a first report, or a second one that restarts the port, so that the engine is
  // kept busy.
  task automatic start_busy(bit [15:0] ports);
    LinkSchedule schedule;
    int skew[32];
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = 0;
    for (int p = 1; p < 16; p++)
      if (ports[p]) begin
        schedule = new(2, 0);
        schedule.training(3);
        start_lanes(32'd1 << (2 * p), schedule, skew);
      end
  endtask

  // The lane reports electrical idle for length words, from the given number of words after the start of block
  // index. The reference is two data blocks earlier, since a block is known only once it is queued.
  task automatic blank_at(int lane, int index, int words, int length);
    longint start;
    while (!lanes[lane].block_start.exists(index - 2))
      @(negedge pclk[lane / 8]);
    start = lanes[lane].block_start[index - 2] + 260 + 32 * words;
    while (lanes[lane].sent < start)
      @(negedge pclk[lane / 8]);
    lane_blank[lane] = 1;
    lanes[lane].blank();
    repeat (length)
      @(negedge pclk[lane / 8]);
    lane_blank[lane] = 0;
  endtask

  // port p delivers nothing until it acquires again
  task automatic expect_quiet_until_acquired(int p, int timeout_cycles, string what);
    int acquisitions;
    longint rows;
    int waited;
    acquisitions = port_acquisitions[p];
    rows = port_rows[p];
    waited = 0;
    while (port_acquisitions[p] == acquisitions) begin
      if (port_rows[p] != rows) begin
        fail($sformatf("%s: port %0d delivered %0d rows before it acquired again", what, p, port_rows[p] - rows));
        return;
      end
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: port %0d did not acquire again within %0d cycles", what, p, timeout_cycles));
        return;
      end
      core_cycles(1);
      waited++;
    end
  endtask

  task automatic expect_acquired_after(int p, longint earliest, string what);
    if (port_last_id[p] < earliest)
      fail($sformatf("%s: port %0d acquired at %0h, expected a marker at or after %0h", what, p, port_last_id[p], earliest));
  endtask

  // A lane loses block lock around the marker run that completes an acquisition, and regains it at an EIEOS
  // burst. The port must not lock on the lost lane's old pointer, counts one error and locks after the burst.
  task automatic protocol_lock_loss(int lost_lane, bit eieos_in_run, int first_offset, int last_offset, string what);
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int training;
    int run;
    int burst;

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      protocol_start(cfg);
      schedule = new(32, 0);
      schedule.training(3);
      training = schedule.prefix.size();
      schedule.add(BLOCK_DATA, 40);
      run = schedule.prefix.size();
      schedule.add(BLOCK_SKP, 1);
      if (eieos_in_run)
        schedule.add(BLOCK_EIEOS, 1);
      schedule.add(BLOCK_DATA, 40);
      burst = schedule.prefix.size();
      schedule.add(BLOCK_EIEOS, EIEOS_BURST);
      schedule.add(BLOCK_DATA, 20);
      schedule.add(BLOCK_SKP, 1);
      schedule.add(BLOCK_DATA, 30);
      for (int lane = 0; lane < 32; lane++)
        skew[lane] = 0;
      start_lanes(port_lanes(0), schedule, skew);
      cfg[0] = 4'h1;
      enable_after_training(0, cfg, training);

      blank_at(lost_lane, run, offset, 24);
      core_cycles(40);
      check_marker_state(0, 1, ROUND_NONE | ROUND_SKP, 1, 1, $sformatf("%s, offset %0d, after the loss", what, offset));
      expect_quiet_until_acquired(0, 3000, $sformatf("%s, offset %0d", what, offset));
      expect_acquired_after(0, marker_id(lanes[0].epoch, burst + EIEOS_BURST), $sformatf("%s, offset %0d", what, offset));
      wait_more_rows(16'h0001, 20, 400, what);
      check_marker_state(0, 2, ROUND_STREAM | ROUND_EIEOS, 1, 1, $sformatf("%s, offset %0d, locked again", what, offset));
    end
  endtask

  // The locked flag drops as soon as a lane loses block lock, while the engine is busy with other ports.
  task automatic protocol_locked_loss();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int gap;
    int burst;
    int errors;

    protocol_start(cfg);
    for (int p = 0; p < 8; p++)
      cfg[p] = 4'h1;
    configure(cfg);
    start_busy(16'h00FE);
    schedule = new(32, 0);
    schedule.training(3);
    schedule.add(BLOCK_DATA, 40);
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 40);
    gap = schedule.prefix.size();
    schedule.add(BLOCK_DATA, 40);
    burst = schedule.prefix.size();
    schedule.add(BLOCK_EIEOS, EIEOS_BURST);
    schedule.add(BLOCK_DATA, 20);
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 30);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(64));
    start_lanes(port_lanes(0), schedule, skew);
    wait_rows(16'h0001, 10, 2000, "locked port before a lock loss");
    read_errors(0, errors);

    blank_at(0, gap, 4 + int'(rng.below(40)), 24);
    core_cycles(60);
    expect_quiet_until_acquired(0, 3000, "locked port after a lock loss");
    expect_acquired_after(0, marker_id(lanes[0].epoch, burst + EIEOS_BURST), "locked port after a lock loss");
    wait_more_rows(16'h0001, 20, 400, "locked port after a lock loss");
    check_marker_state(0, 2, ROUND_STREAM | ROUND_EIEOS, errors + 1, errors + 1, "locked port after a lock loss");
  endtask

  // The first SKP of a run of three has a framing error on lane 0, which leads lane 1 by one block. Lane 0 loses
  // lock at the header of the second SKP, so it reports no marker of the run and the port must not lock on it.
  // The link trains as in recovery once lane 1's report has expired, and the port locks at the next SKP. The
  // framing error on the acquiring port and the loss of lock count as one error if they meet before the port's
  // slot, else as two.
  task automatic protocol_first_marker_error();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int training;
    int run;
    int next;

    protocol_start(cfg);
    schedule = new(40, 0);
    schedule.training(3);
    training = schedule.prefix.size();
    schedule.add(BLOCK_DATA, 40);
    run = schedule.prefix.size();
    schedule.add(BLOCK_SKP, 3);
    schedule.add(BLOCK_DATA, 40);
    next = schedule.prefix.size();
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 40);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane == 1 ? 130 : 0;
    start_lanes(port_lanes(0), schedule, skew);
    lanes[0].add_fault(run, FAULT_HEADER);
    recovery_at(port_lanes(0), run + 17);
    cfg[0] = 4'h1;
    enable_after_training(0, cfg, training);
    wait_rows(16'h0001, 20, 3000, "framing error on the first marker of a run");
    expect_acquisitions(16'h0001, 1, "framing error on the first marker of a run");
    if (port_last_id[0] != marker_id(lanes[0].epoch, next + 1))
      fail($sformatf("framing error on the first marker of a run: port 0 acquired at %0h, expected %0h", port_last_id[0],
                     marker_id(lanes[0].epoch, next + 1)));
    check_marker_state(0, 2, ROUND_STREAM, 1, 2, "framing error on the first marker of a run");
  endtask

  // Lane 1 trails by 16 cycles. Lane 0 sends a TS1 for the first of two EIEOS 33 blocks apart, and lane 1's
  // report of it must expire, without an error, before lane 0 reports the second.
  task automatic protocol_close_runs();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int training;
    int first;
    int second;

    protocol_start(cfg);
    schedule = new(40, 0);
    schedule.training(3);
    training = schedule.prefix.size();
    schedule.add(BLOCK_DATA, 40);
    first = schedule.prefix.size();
    schedule.add(BLOCK_EIEOS, 1);
    schedule.add(BLOCK_DATA, 32);
    second = schedule.prefix.size();
    schedule.add(BLOCK_EIEOS, 1);
    schedule.add(BLOCK_DATA, 40);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane == 1 ? 16 * 32 : 0;
    start_lanes(port_lanes(0), schedule, skew);
    lanes[0].add_fault(first, FAULT_AS_TS1);
    cfg[0] = 4'h1;
    enable_after_training(0, cfg, training);
    wait_rows(16'h0001, 20, 3000, "EIEOS runs 33 blocks apart");
    expect_acquisitions(16'h0001, 1, "EIEOS runs 33 blocks apart");
    expect_acquired_after(0, marker_id(lanes[0].epoch, second + 1), "EIEOS runs 33 blocks apart");
    check_marker_state(0, 2, ROUND_STREAM, 0, 0, "EIEOS runs 33 blocks apart");
  endtask

  // 16 cycles of skew lock at the first SKP while every other port keeps the engine busy, and skew beyond the
  // buffer never locks.
  task automatic protocol_timer();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int training;

    protocol_start(cfg);
    for (int p = 1; p < 16; p++)
      cfg[p] = 4'h1;
    configure(cfg);
    start_busy(16'hFFFE);
    schedule = new(40, 0);
    schedule.training(3);
    training = schedule.prefix.size();
    schedule.add(BLOCK_DATA, 40);
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 40);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane == 1 ? 16 * 32 : 0;
    start_lanes(port_lanes(0), schedule, skew);
    cfg[0] = 4'h1;
    enable_after_training(0, cfg, training);
    wait_rows(16'h0001, 20, 3000, "skew of 16 cycles with a busy engine");
    expect_acquisitions(16'h0001, 1, "skew of 16 cycles with a busy engine");
    if (port_last_id[0] != marker_id(lanes[0].epoch, training + 41))
      fail($sformatf("skew of 16 cycles with a busy engine: port 0 acquired at %0h, expected %0h", port_last_id[0],
                     marker_id(lanes[0].epoch, training + 41)));

    protocol_start(cfg);
    schedule = new(60, 0);
    schedule.training(3);
    training = schedule.prefix.size();
    schedule.add(BLOCK_DATA, 40);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane == 1 ? 60 * 32 : 0;
    start_lanes(port_lanes(0), schedule, skew);
    cfg[0] = 4'h1;
    enable_after_training(0, cfg, training);
    while (lowest_index(port_lanes(0)) < training + 40 + 3 * 60)
      core_cycles(4);
    if (port_rows[0] != 0)
      fail($sformatf("skew of 60 cycles: port 0 delivered %0d rows", port_rows[0]));
    check_port_lock(16'h0000, 16'h0001);
    check_marker_state(0, 1, ROUND_STREAM, 0, 0, "skew of 60 cycles");
  endtask

  // A shadow write right after a retrain of the same port, with the engine busy. The write waits for the copy,
  // so the retrain takes the shadow from before it.
  task automatic protocol_retrain_write();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int state;
    int kind;
    int errors;
    bit [45:0] shadow0;
    bit [45:0] shadow1;

    protocol_start(cfg);
    for (int p = 0; p < 16; p++)
      cfg[p] = 4'h1;
    configure(cfg);
    start_busy(16'hFFFE);
    schedule = new(24, 0);
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(64));
    start_lanes(port_lanes(0), schedule, skew);
    wait_rows(16'h0001, 10, 2000, "port 0 before a retrain");
    write_shadow(0, marker_word0(0, 3), marker_word1(3));
    retrain(16'h0001);
    shadow0 = marker_word0(0, 5);
    shadow1 = marker_word1(5);
    apb_write(context_address(16, 0, 1), {18'h0, shadow0[45:32]});
    apb_write(context_address(16, 1, 1), {18'h0, shadow1[45:32]});
    read_marker_state(0, state, kind, errors);
    if (state == 0 || state == 3 || errors != 3)
      fail($sformatf("retrain beside a shadow write: entry 0 state %0d errors %0d, expected errors 3", state, errors));
    check_marker_state(16, 0, ROUND_NONE, 5, 5, "shadow written after a retrain");
    wait_more_rows(16'h0001, 20, 2000, "port 0 after a retrain");
  endtask

  // APB context reads and writes complete within their wait states while every engine slot is taken
  task automatic protocol_apb_busy();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    bit [31:0] value;

    protocol_start(cfg);
    for (int p = 0; p < 16; p++)
      cfg[p] = 4'h1;
    configure(cfg);
    start_busy(16'hFFFE);
    schedule = new(6, 0);
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = 0;
    start_lanes(port_lanes(0), schedule, skew);
    wait_rows(16'h0001, 10, 2000, "port 0 with SKP every sixth block");
    for (int i = 0; i < 20; i++)
      apb_read(context_address(0, 0, 0), value);
    for (int i = 0; i < 20; i++)
      apb_write(context_address(16, 0, 0), 32'h1234_0000 + 32'(i));
    apb_check(context_address(16, 0, 0), 32'h1234_0013);
    expect_acquisitions(16'h0001, 1, "port 0 beside busy context access");
  endtask

  // Two retrains of port 0 at f16, each behind a shadow write, with the engine busy: each copies the shadow
  // written before it.
  task automatic protocol_two_retrains();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int state;
    int kind;
    int errors;

    protocol_start(cfg);
    switch_rate(1);
    for (int p = 0; p < 16; p++)
      cfg[p] = 4'h1;
    configure(cfg);
    start_busy(16'hFFFE);
    schedule = new(24, 0);
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = int'(rng.below(32));
    start_lanes(port_lanes(0), schedule, skew);
    wait_rows(16'h0001, 10, 4000, "port 0 at f16 before two retrains");
    write_shadow(0, marker_word0(0, 3), marker_word1(3));
    retrain(16'h0001);
    write_shadow(0, marker_word0(0, 5), marker_word1(5));
    retrain(16'h0001);
    core_cycles(60);
    read_marker_state(0, state, kind, errors);
    if (state == 0 || state == 3 || errors != 5)
      fail($sformatf("two retrains at f16: entry 0 state %0d errors %0d, expected errors 5", state, errors));
    check_marker_state(16, 0, ROUND_NONE, 5, 5, "shadow after two retrains");
    go_idle();
    switch_rate(0);
  endtask

  // Context reads of entry 0 while its slots come one lane at a time, so that reads meet write-backs at every
  // offset. The engine's assertions on the context RAM ports watch for a read and a write of one entry.
  task automatic protocol_read_writeback();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    bit [31:0] value;

    protocol_start(cfg);
    cfg[0] = 4'h1;
    configure(cfg);
    schedule = new(8, 0);
    schedule.training(3);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane == 1 ? 6 * 32 : 0;
    start_lanes(port_lanes(0), schedule, skew);
    wait_rows(16'h0001, 10, 2000, "port 0 with SKP every eighth block");
    for (int i = 0; i < 40; i++) begin
      apb_read(context_address(0, 0, 0), value);
      if ($isunknown(value) || value[31:10] != 0)
        fail($sformatf("read of entry 0 beside its write-backs: %08h", value));
    end
    expect_acquisitions(16'h0001, 1, "port 0 beside context reads");
  endtask

  // Lane 1 trails by one block. Lane 0 goes to electrical idle at the end of the first EIEOS of a pair, so it
  // can lock again only on a later EIEOS, which it does not report. The port must not lock on the pair.
  task automatic protocol_eieos_pair();
    bit [3:0] cfg[16];
    LinkSchedule schedule;
    int skew[32];
    int training;
    int pair;
    int burst;

    protocol_start(cfg);
    schedule = new(40, 0);
    schedule.training(3);
    training = schedule.prefix.size();
    schedule.add(BLOCK_DATA, 40);
    pair = schedule.prefix.size();
    schedule.add(BLOCK_EIEOS, 2);
    schedule.add(BLOCK_DATA, 30);
    burst = schedule.prefix.size();
    schedule.add(BLOCK_EIEOS, EIEOS_BURST);
    schedule.add(BLOCK_DATA, 20);
    schedule.add(BLOCK_SKP, 1);
    schedule.add(BLOCK_DATA, 40);
    for (int lane = 0; lane < 32; lane++)
      skew[lane] = lane == 1 ? 130 : 0;
    start_lanes(port_lanes(0), schedule, skew);
    cfg[0] = 4'h1;
    enable_after_training(0, cfg, training);
    blank_at(0, pair, 4, 12);
    core_cycles(40);
    check_marker_state(0, 1, ROUND_NONE | ROUND_EIEOS, 1, 1, "EIEOS pair after the loss");
    wait_rows(16'h0001, 20, 3000, "EIEOS pair");
    expect_acquisitions(16'h0001, 1, "EIEOS pair");
    expect_acquired_after(0, marker_id(lanes[0].epoch, burst + EIEOS_BURST), "EIEOS pair");
    check_marker_state(0, 2, ROUND_STREAM | ROUND_EIEOS, 1, 1, "EIEOS pair, locked");
  endtask

  task automatic test_protocol();
    protocol_lock_loss(0, 1, -6, 10, "lock loss while acquiring");
    protocol_locked_loss();
    protocol_first_marker_error();
    protocol_close_runs();
    protocol_timer();
    protocol_lock_loss(1, 0, -4, 12, "lock loss at the completing pass");
    protocol_retrain_write();
    protocol_apb_busy();
    protocol_read_writeback();
    protocol_two_retrains();
    protocol_eieos_pair();
    go_idle();
  endtask
