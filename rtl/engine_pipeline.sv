module engine_pipeline (
  input  logic         clk,
  input  logic         rst_n,

  // selection (S0)
  input  logic         select_valid,
  input  logic [3:0]   select_port,
  input  logic         select_retrain,
  input  logic         apb_read,

  // port settings and flags
  input  logic [15:0]  port_active,
  input  logic [31:0]  port_width,
  input  logic [15:0]  port_restart,
  input  logic [15:0]  restart_flag,
  input  logic [15:0]  configure_flag,

  // lanes
  input  logic [31:0]  pending_valid,
  input  logic [63:0]  pending_type,
  input  logic [159:0] pending_pointer,
  input  logic [31:0]  reported,
  input  logic [159:0] read_offset,
  input  logic [191:0] write_pointer,

  // context rams, read data one cycle after the read
  input  logic [45:0]  ram0_rdata,
  input  logic [45:0]  ram1_rdata,

  // occupancy
  output logic [15:0]  in_pipeline,
  output logic         write_stage_busy,
  output logic [3:0]   write_stage_port,

  // write-back (S2)
  output logic         write_enable,
  output logic [45:0]  write_mask0,
  output logic [45:0]  write_data0,
  output logic [45:0]  write_mask1,
  output logic [45:0]  write_data1,

  // flag updates of the pass
  output logic [31:0]  report,
  output logic [31:0]  unreport,
  output logic [15:0]  lock,
  output logic [15:0]  unlock,
  output logic [15:0]  clear_restart,
  output logic [15:0]  clear_configure,

  // pointer load towards the read schedule
  output logic [31:0]  load_valid,
  output logic [191:0] load_pointer,

  // context access read
  output logic         apb_read_done,
  output logic [45:0]  apb_word0,
  output logic [45:0]  apb_word1
);

  logic              read_valid;
  logic [3:0]        read_port;
  logic              read_retrain;
  logic              read_apb;
  logic [15:0]       read_mask;
  logic [1:0]        read_width;
  logic [2:0]        read_base;
  logic [15:0]       read_event;
  logic [15:0][1:0]  read_type;
  logic [15:0][4:0]  read_pointer;
  logic [79:0]       slot_captured;
  logic [79:0]       lane_captured;
  logic [15:0]       taken;

  logic              merge_valid;
  logic [3:0]        merge_port;
  logic              merge_retrain;
  logic [15:0]       merge_mask;
  logic [1:0]        merge_width;
  logic [15:0]       merge_event;
  logic [3:1]        merge_types;
  logic [3:1]        read_types;
  logic [15:0][4:0]  merge_pointer;
  logic [5:0]        merge_fields0;
  logic [5:0]        merge_fields1;
  logic              merge_changed;
  logic              merge_live;
  logic              merge_half;
  logic [15:0]       merge_onehot;
  logic [2:0]        merge_base;

  logic [15:0]       field_reported;
  logic [15:0][4:0]  field_read;
  logic [15:0][5:0]  field_write;

  logic              pass_write;
  logic [15:0]       pass_store;
  logic [1:0]        pass_state;
  logic [1:0]        pass_acquire;
  logic [7:0]        pass_errors;
  logic [15:0]       pass_report;
  logic              pass_unreport;
  logic              pass_lock;
  logic              pass_unlock;
  logic              pass_clear_restart;
  logic              pass_clear_configure;
  logic [15:0][5:0]  pass_load;
  logic [95:0]       pass_fields;
  logic [95:0]       slot_fields;
  logic [15:0]       slot_store;
  logic [15:0][5:0]  load_field;
  logic [31:0]       here;

  // S0: the pass takes the pending events of the selected port's half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_apb <= 1'b0;
    end else begin
      read_valid <= select_valid;
      read_apb <= apb_read;
    end
  end

  always_ff @(posedge clk) begin
    read_port <= select_port;
    read_retrain <= select_retrain;
  end

  for (genvar n = 0; n < 16; n++) begin : take
    always_ff @(posedge clk) begin
      taken[n] <= select_port[3] ? pending_valid[16+n] : pending_valid[n];
      read_type[n] <= select_port[3] ? pending_type[2*(16+n)+:2] : pending_type[2*n+:2];
      read_pointer[n] <= select_port[3] ? pending_pointer[5*(16+n)+:5] : pending_pointer[5*n+:5];
    end
  end

  // S1: lanes of the port inside its half, from the settings of this cycle
  assign read_width = port_width[2*read_port+:2];

  for (genvar n = 0; n < 16; n++) begin : mask
    assign read_mask[n] = port_active[read_port] & (5'(4'(n) ^ {read_port[2:0], 1'b0}) < (5'd2 << read_width));
  end

  assign read_event = taken & read_mask & {16{read_valid & ~read_retrain}};

  // marker types among the events
  always_comb begin
    read_types = '0;
    for (int n = 0; n < 16; n++) begin
      read_types[1] = read_types[1] | (read_event[n] & (read_type[n] == 2'd1));
      read_types[2] = read_types[2] | (read_event[n] & (read_type[n] == 2'd2));
      read_types[3] = read_types[3] | (read_event[n] & (read_type[n] == 2'd3));
    end
  end

  // context words arrive and turn to lane order, except for a retrain, which copies the entry as it stands
  assign read_base = read_retrain ? 3'd0 : read_port[2:0];
  assign slot_captured = {ram1_rdata[39:0], ram0_rdata[39:0]};

  field_order #(
    .FIELD(5),
    .TO_SLOT(1'b0)
  ) u_lane_order (
    .base(read_base),
    .data_in(slot_captured),
    .data_out(lane_captured)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      apb_read_done <= 1'b0;
    end else begin
      merge_valid <= read_valid;
      apb_read_done <= read_apb;
    end
  end

  // the events' pointers replace the context's before the register
  always_ff @(posedge clk) begin
    merge_port <= read_port;
    merge_retrain <= read_retrain;
    merge_mask <= read_mask;
    merge_width <= read_width;
    merge_event <= read_event;
    merge_types <= read_types;
    merge_fields0 <= ram0_rdata[45:40];
    merge_fields1 <= ram1_rdata[45:40];
  end

  for (genvar n = 0; n < 16; n++) begin : captured
    always_ff @(posedge clk) begin
      merge_pointer[n] <= read_event[n] ? read_pointer[n] : lane_captured[5*n+:5];
    end
  end

  assign apb_word0 = {merge_fields0, merge_pointer[7:0]};
  assign apb_word1 = {merge_fields1, merge_pointer[15:8]};

  // A settings change drops the pass in its write stage, and a pass other than a retrain in its order stage, because
  // such a pass took its lanes and events under the old settings at S0. The restart that the change requests is
  // served by a later pass, which takes the events of every lane that the port covers under the new settings.
  always_ff @(posedge clk) begin
    merge_changed <= port_restart[read_port] & ~read_retrain;
  end

  assign merge_live = merge_valid & ~port_restart[merge_port] & ~merge_changed;
  assign merge_half = merge_port[3];
  assign merge_onehot = merge_live ? 16'(1) << merge_port : 16'd0;

  // S2: lane state of the half
  for (genvar n = 0; n < 16; n++) begin : field
    assign field_reported[n] = merge_mask[n] & (merge_half ? reported[16+n] : reported[n]);
    assign field_read[n] = merge_half ? read_offset[5*(16+n)+:5] : read_offset[5*n+:5];
    assign field_write[n] = merge_half ? write_pointer[6*(16+n)+:6] : write_pointer[6*n+:6];
  end

  engine_merge u_merge (
    .retrain(merge_retrain),
    .restart(restart_flag[merge_port]),
    .configure(configure_flag[merge_port]),
    .active(port_active[merge_port]),
    .lane_mask(merge_mask),
    .event_valid(merge_event),
    .types_seen(merge_types),
    .reported(field_reported),
    .pointer(merge_pointer),
    .read_pointer(field_read),
    .write_pointer(field_write),
    .state(merge_fields0[1:0]),
    .acquire(merge_fields0[3:2]),
    .errors({merge_fields1, merge_fields0[5:4]}),
    .write(pass_write),
    .store(pass_store),
    .state_next(pass_state),
    .acquire_next(pass_acquire),
    .errors_next(pass_errors),
    .report(pass_report),
    .unreport(pass_unreport),
    .lock(pass_lock),
    .unlock(pass_unlock),
    .clear_restart(pass_clear_restart),
    .clear_configure(pass_clear_configure),
    .load(pass_load)
  );

  // write-back in slot order, keeping the fields beyond the port's width
  assign merge_base = merge_retrain ? 3'd0 : merge_port[2:0];

  for (genvar n = 0; n < 16; n++) begin : lane_store
    assign pass_fields[6*n+:6] = {pass_store[n], merge_pointer[n]};
  end

  field_order #(
    .FIELD(6),
    .TO_SLOT(1'b1)
  ) u_slot_order (
    .base(merge_base),
    .data_in(pass_fields),
    .data_out(slot_fields)
  );

  for (genvar n = 0; n < 16; n++) begin : slot_order
    assign slot_store[n] = slot_fields[6*n+5] & (merge_retrain | (5'(n) < (5'd2 << merge_width)));
  end

  assign write_enable = merge_live & pass_write;

  for (genvar n = 0; n < 8; n++) begin : slot
    assign write_data0[5*n+:5] = slot_fields[6*n+:5];
    assign write_mask0[5*n+:5] = {5{slot_store[n]}};
    assign write_data1[5*n+:5] = slot_fields[6*(8+n)+:5];
    assign write_mask1[5*n+:5] = {5{slot_store[8+n]}};
  end

  assign write_data0[45:40] = {pass_errors[1:0], pass_acquire, pass_state};
  assign write_mask0[45:40] = 6'h3f;
  assign write_data1[45:40] = pass_errors[7:2];
  assign write_mask1[45:40] = 6'h3f;

  // flag updates, in lane and port order
  for (genvar l = 0; l < 32; l++) begin : lane
    localparam logic HALF = 1'(l / 16);

    assign here[l] = merge_live & (merge_half == HALF) & merge_mask[l%16];
    assign report[l] = here[l] & pass_report[l%16];
    assign unreport[l] = here[l] & pass_unreport;
  end

  assign lock = merge_onehot & {16{pass_lock}};
  assign unlock = merge_onehot & {16{pass_unlock}};
  assign clear_restart = merge_onehot & {16{pass_clear_restart}};
  assign clear_configure = merge_onehot & {16{pass_clear_configure}};

  // pointer load, the two halves sharing the pointer flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= here & {32{pass_lock}};
    end
  end

  always_ff @(posedge clk) begin
    load_field <= pass_load;
  end

  for (genvar l = 0; l < 32; l++) begin : load
    assign load_pointer[6*l+:6] = load_field[l%16];
  end

  // occupancy for selection, timers and context access
  assign in_pipeline = (merge_valid ? 16'(1) << merge_port : 16'd0) | (read_valid ? 16'(1) << read_port : 16'd0);
  assign write_stage_busy = merge_valid;
  assign write_stage_port = merge_port;

endmodule
