module deskew_engine (
  input  logic         clk,
  input  logic         rst_n,

  // lanes and read schedule
  input  logic [31:0]  event_valid,
  input  logic [63:0]  event_type,
  input  logic [159:0] event_pointer,
  input  logic [31:0]  lane_lock,
  input  logic [31:0]  frame_error,
  input  logic [191:0] write_pointer,
  input  logic [191:0] read_pointer,
  input  logic [15:0]  overrun,

  // port settings and commands
  input  logic [15:0]  port_active,
  input  logic [31:0]  port_width,
  input  logic [15:0]  port_restart,
  input  logic [15:0]  retrain_request,

  // context access
  input  logic         ctx_req_valid,
  input  logic         ctx_req_write,
  input  logic [4:0]   ctx_req_entry,
  input  logic         ctx_req_ram,
  input  logic         ctx_req_word,
  input  logic [31:0]  ctx_req_wdata,
  output logic         ctx_ack,
  output logic [31:0]  ctx_ack_rdata,
  output logic         ctx_ack_error,

  output logic [15:0]  port_locked,
  output logic [31:0]  load_valid,
  output logic [191:0] load_pointer,
  output logic         init_done
);

  logic [159:0] read_offset;
  logic [31:0]  unused_read_wrap;
  logic [31:0]  lane_covered;
  logic [31:0]  lane_expire;
  logic [31:0]  lane_locked;
  logic [31:0]  lane_fault;
  logic [31:0]  pending_valid;
  logic [63:0]  pending_type;
  logic [159:0] pending_pointer;
  logic [31:0]  reported;
  logic [31:0]  overrun_lane;
  logic [31:0]  lock_lost;
  logic [31:0]  lane_take;
  logic [31:0]  report;
  logic [31:0]  unreport;

  logic [15:0]  port_pending;
  logic [15:0]  port_started;
  logic [15:0]  timer_due;
  logic [15:0]  port_lane_fault;
  logic [15:0]  expire;
  logic [15:0]  restart_cause;

  logic [15:0]  restart_flag;
  logic [15:0]  configure_flag;
  logic [15:0]  retrain_flag;
  logic [15:0]  lock;
  logic [15:0]  loading;
  logic [15:0]  locked;
  logic [15:0]  unlock;
  logic [15:0]  clear_restart;
  logic [15:0]  clear_configure;

  logic [15:0]  request;
  logic [15:0]  in_pipeline;
  logic         block_engine;
  logic         select_valid;
  logic [15:0]  select;
  logic [3:0]   select_port;
  logic         select_retrain;

  logic         write_stage_busy;
  logic [3:0]   write_stage_port;
  logic         engine_write;
  logic [45:0]  engine_mask0;
  logic [45:0]  engine_data0;
  logic [45:0]  engine_mask1;
  logic [45:0]  engine_data1;

  logic         init_write;
  logic [4:0]   init_entry;
  logic         apb_read;
  logic         apb_write;
  logic [45:0]  apb_mask;
  logic [45:0]  apb_data;
  logic [45:0]  access_mask;
  logic [45:0]  access_data;
  logic         apb_read_done;
  logic [45:0]  apb_word0;
  logic [45:0]  apb_word1;

  logic         ram_read;
  logic [4:0]   ram_read_entry;
  logic [45:0]  ram0_rdata;
  logic [45:0]  ram1_rdata;
  logic         ram0_write;
  logic         ram1_write;
  logic [4:0]   ram_write_entry;
  logic [45:0]  ram0_mask;
  logic [45:0]  ram0_data;
  logic [45:0]  ram1_mask;
  logic [45:0]  ram1_data;

  // the check compares read pointers modulo 32
  for (genvar l = 0; l < 32; l++) begin : lane
    assign read_offset[5*l+:5] = read_pointer[6*l+:5];
    assign unused_read_wrap[l] = read_pointer[6*l+5];
  end

  // lane events and reported flags
  lane_owner #(
    .COUNT(3)
  ) u_lane_owner (
    .port_active(port_active),
    .port_width(port_width),
    .port_bits({select, locked, expire}),
    .lane_covered(lane_covered),
    .lane_bits({lane_take, lane_locked, lane_expire})
  );

  lane_events u_lane_events (
    .clk(clk),
    .rst_n(rst_n),
    .event_valid(event_valid),
    .event_type(event_type),
    .event_pointer(event_pointer),
    .lane_lock(lane_lock),
    .lane_covered(lane_covered),
    .take(lane_take),
    .report(report),
    .unreport(unreport),
    .expire(lane_expire),
    .pending_valid(pending_valid),
    .pending_type(pending_type),
    .pending_pointer(pending_pointer),
    .reported(reported),
    .overrun_lane(overrun_lane),
    .lock_lost(lock_lost)
  );

  // Loss of block lock is taken as a level on a locked port, because its falling edge may come before the lock.
  // A framing error counts only while the port acquires.
  assign lane_fault = overrun_lane | lock_lost | (lane_locked & ~lane_lock) | (~lane_locked & frame_error);

  // per-port views of the lanes
  port_lanes #(
    .COUNT(3)
  ) u_port_lanes (
    .port_active(port_active),
    .port_width(port_width),
    .lane_bits({lane_fault, pending_valid | reported, pending_valid}),
    .port_any({port_lane_fault, port_started, port_pending})
  );

  port_timer u_port_timer (
    .clk(clk),
    .rst_n(rst_n),
    .port_started(port_started),
    .in_pipeline(in_pipeline),
    .due(timer_due),
    .expire(expire)
  );

  assign restart_cause = port_lane_fault | overrun | ((locked | lock) & expire);

  // The read schedule sees the lock in the cycle after the pointer load, when its read pointers are loaded and
  // its occupancy check is valid again.
  assign locked = port_locked | loading;

  // port flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_flag <= '0;
      configure_flag <= '0;
      retrain_flag <= '0;
      port_locked <= '0;
      loading <= '0;
    end else begin
      restart_flag <= (restart_flag & ~clear_restart) | (restart_cause & port_active);
      configure_flag <= (configure_flag & ~clear_configure) | port_restart;
      retrain_flag <= (retrain_flag & ~select & ~port_restart) | (retrain_request & port_active);
      loading <= lock & ~restart_cause & ~port_restart;
      port_locked <= locked & ~unlock & ~restart_cause & ~port_restart & port_active;
    end
  end

  // selection
  assign request = ((port_active & (port_pending | restart_flag | retrain_flag)) | configure_flag) & ~timer_due;

  engine_select u_engine_select (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .exclude(in_pipeline),
    .block(block_engine | ~init_done),
    .grant_valid(select_valid),
    .grant(select),
    .grant_port(select_port)
  );

  assign select_retrain = |(select & retrain_flag);

  engine_pipeline u_engine_pipeline (
    .clk(clk),
    .rst_n(rst_n),
    .select_valid(select_valid),
    .select_port(select_port),
    .select_retrain(select_retrain),
    .apb_read(apb_read),
    .port_active(port_active),
    .port_width(port_width),
    .port_restart(port_restart),
    .restart_flag(restart_flag),
    .configure_flag(configure_flag),
    .pending_valid(pending_valid),
    .pending_type(pending_type),
    .pending_pointer(pending_pointer),
    .reported(reported),
    .read_offset(read_offset),
    .write_pointer(write_pointer),
    .ram0_rdata(ram0_rdata),
    .ram1_rdata(ram1_rdata),
    .in_pipeline(in_pipeline),
    .write_stage_busy(write_stage_busy),
    .write_stage_port(write_stage_port),
    .write_enable(engine_write),
    .write_mask0(engine_mask0),
    .write_data0(engine_data0),
    .write_mask1(engine_mask1),
    .write_data1(engine_data1),
    .report(report),
    .unreport(unreport),
    .lock(lock),
    .unlock(unlock),
    .clear_restart(clear_restart),
    .clear_configure(clear_configure),
    .load_valid(load_valid),
    .load_pointer(load_pointer),
    .apb_read_done(apb_read_done),
    .apb_word0(apb_word0),
    .apb_word1(apb_word1)
  );

  // context initialization and access
  context_init u_context_init (
    .clk(clk),
    .rst_n(rst_n),
    .init_write(init_write),
    .init_entry(init_entry),
    .init_done(init_done)
  );

  context_access u_context_access (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .ctx_req_valid(ctx_req_valid),
    .ctx_req_write(ctx_req_write),
    .ctx_req_entry(ctx_req_entry),
    .ctx_req_ram(ctx_req_ram),
    .ctx_req_word(ctx_req_word),
    .ctx_req_wdata(ctx_req_wdata),
    .ctx_ack(ctx_ack),
    .ctx_ack_rdata(ctx_ack_rdata),
    .ctx_ack_error(ctx_ack_error),
    .engine_read(select_valid),
    .engine_read_entry({select_retrain, select_port}),
    .engine_write(write_stage_busy),
    .engine_write_entry({1'b0, write_stage_port}),
    .retrain_pending(retrain_flag),
    .block_engine(block_engine),
    .read_grant(apb_read),
    .write_grant(apb_write),
    .write_mask(apb_mask),
    .write_data(apb_data),
    .read_done(apb_read_done),
    .read_word0(apb_word0),
    .read_word1(apb_word1)
  );

  // read port: engine slot or context read
  assign ram_read = select_valid | apb_read;
  assign ram_read_entry = select_valid ? {select_retrain, select_port} : ctx_req_entry;

  // Write port: engine write-back, else a context write or initialization. The engine's write stage steers the
  // data whenever it holds a pass, because no context write is granted then. Initialization shares the context
  // write's leg, with every bit enabled and zero data.
  assign ram0_write = init_write | engine_write | (apb_write & ~ctx_req_ram);
  assign ram1_write = init_write | engine_write | (apb_write & ctx_req_ram);
  assign ram_write_entry = write_stage_busy ? {1'b0, write_stage_port} : (init_write ? init_entry : ctx_req_entry);
  assign access_mask = apb_mask | {46{init_write}};
  assign access_data = apb_data & {46{~init_write}};
  assign ram0_mask = write_stage_busy ? engine_mask0 : access_mask;
  assign ram0_data = write_stage_busy ? engine_data0 : access_data;
  assign ram1_mask = write_stage_busy ? engine_mask1 : access_mask;
  assign ram1_data = write_stage_busy ? engine_data1 : access_data;

  context_ram u_context_ram0 (
    .clk(clk),
    .wr_en(ram0_write),
    .wr_addr(ram_write_entry),
    .wr_mask(ram0_mask),
    .wr_data(ram0_data),
    .rd_en(ram_read),
    .rd_addr(ram_read_entry),
    .rd_data(ram0_rdata)
  );

  context_ram u_context_ram1 (
    .clk(clk),
    .wr_en(ram1_write),
    .wr_addr(ram_write_entry),
    .wr_mask(ram1_mask),
    .wr_data(ram1_data),
    .rd_en(ram_read),
    .rd_addr(ram_read_entry),
    .rd_data(ram1_rdata)
  );

  // ram port discipline and port flags
  // The checks wait for a first reset, since a random start can hold any flags before the reset acts.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(select_valid && in_pipeline[select_port]));
      assert (!ram_read || init_done);
      assert (32'(init_write) + 32'(engine_write) + 32'(apb_write) <= 32'd1);
      assert (!(select_valid && apb_read));
      assert (!(ram_read && (ram0_write || ram1_write) && ram_read_entry == ram_write_entry));
      assert ((restart_flag & locked) == '0);
    end
  end

endmodule
