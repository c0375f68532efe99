module deskew_station
  import dsk_pkg::*;
(
  // phy octets
  input  logic         pipe0_pclk,
  input  logic         pipe0_rst_n,
  input  logic [255:0] pipe0_rx_data,
  input  logic [7:0]   pipe0_rx_valid,
  input  logic [7:0]   pipe0_rx_elecidle,
  input  logic         pipe1_pclk,
  input  logic         pipe1_rst_n,
  input  logic [255:0] pipe1_rx_data,
  input  logic [7:0]   pipe1_rx_valid,
  input  logic [7:0]   pipe1_rx_elecidle,
  input  logic         pipe2_pclk,
  input  logic         pipe2_rst_n,
  input  logic [255:0] pipe2_rx_data,
  input  logic [7:0]   pipe2_rx_valid,
  input  logic [7:0]   pipe2_rx_elecidle,
  input  logic         pipe3_pclk,
  input  logic         pipe3_rst_n,
  input  logic [255:0] pipe3_rx_data,
  input  logic [7:0]   pipe3_rx_valid,
  input  logic [7:0]   pipe3_rx_elecidle,

  // link layer
  output logic [1023:0] ll_data,
  output logic [7:0]    ll_seg_valid,
  output logic [31:0]   ll_seg_port,
  output logic [127:0]  ll_byte_en,
  output logic          ll_phase,

  // apb
  input  logic         apb_clk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core clock and control
  input  logic         core_pll_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rate_f16,

  // scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and core reset
  logic          core_clk;
  logic          core_clk_datapath;
  logic          core_rst_n_sync;
  logic          rate_f16;
  logic          datapath_idle;

  // lanes from the partitions
  logic [1023:0] lane_data;
  logic [31:0]   lane_valid;
  logic [63:0]   lane_marker;
  logic [31:0]   lane_error;
  logic [31:0]   lane_lock;
  logic [3:0]    octet_idle;

  // settings
  logic [95:0]   cfg_lane_number;
  logic [15:0]   port_active;
  logic [31:0]   port_width;
  logic [15:0]   port_reversed;
  logic [15:0]   port_restart;
  logic [15:0]   retrain_request;

  // context access
  logic          ctx_req_valid;
  logic          ctx_req_write;
  logic [4:0]    ctx_req_entry;
  logic          ctx_req_ram;
  logic          ctx_req_word;
  logic [31:0]   ctx_req_wdata;
  logic          ctx_ack;
  logic [31:0]   ctx_ack_rdata;
  logic          ctx_ack_error;
  logic          init_done;

  // deskew state
  logic [31:0]   event_valid;
  logic [63:0]   event_type;
  logic [159:0]  event_pointer;
  logic [31:0]   frame_error;
  logic [191:0]  write_pointer;
  logic [31:0]   write_pending;
  logic [191:0]  read_pointer;
  logic [15:0]   overrun;
  logic [15:0]   port_locked;
  logic [31:0]   load_valid;
  logic [191:0]  load_pointer;

  // read path
  logic          cycle_odd;
  logic [15:0]   ram_read_enable;
  logic [95:0]   ram_read_address;
  logic [1023:0] read_data;
  logic [15:0]   read_error;
  logic [7:0]    segment_valid;
  logic [31:0]   segment_port;
  logic [15:0]   segment_width;
  logic [7:0]    segment_reversed;

  logic [15:0]   slice_busy;
  logic          schedule_busy;
  logic          unstripe_busy;

  clock_root u_clock_root (
    .core_pll_clk(core_pll_clk),
    .ctl_rate_f16(ctl_rate_f16),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .datapath_idle(datapath_idle),
    .core_clk(core_clk),
    .core_clk_datapath(core_clk_datapath),
    .core_rst_n_sync(core_rst_n_sync),
    .ll_phase(ll_phase),
    .rate_f16(rate_f16)
  );

  // partitions
  lane_octet u_octet0 (
    .pipe_pclk(pipe0_pclk),
    .pipe_rst_n(pipe0_rst_n),
    .pipe_rx_data(pipe0_rx_data),
    .pipe_rx_valid(pipe0_rx_valid),
    .pipe_rx_elecidle(pipe0_rx_elecidle),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .cfg_rate_f16(rate_f16),
    .cfg_lane_number(cfg_lane_number[23:0]),
    .lane_data(lane_data[255:0]),
    .lane_valid(lane_valid[7:0]),
    .lane_marker(lane_marker[15:0]),
    .lane_error(lane_error[7:0]),
    .lane_lock(lane_lock[7:0]),
    .lane_idle(octet_idle[0]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+0*OCTET_SCAN_CHAINS+:OCTET_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+0*OCTET_SCAN_CHAINS+:OCTET_SCAN_CHAINS])
  );

  lane_octet u_octet1 (
    .pipe_pclk(pipe1_pclk),
    .pipe_rst_n(pipe1_rst_n),
    .pipe_rx_data(pipe1_rx_data),
    .pipe_rx_valid(pipe1_rx_valid),
    .pipe_rx_elecidle(pipe1_rx_elecidle),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .cfg_rate_f16(rate_f16),
    .cfg_lane_number(cfg_lane_number[47:24]),
    .lane_data(lane_data[511:256]),
    .lane_valid(lane_valid[15:8]),
    .lane_marker(lane_marker[31:16]),
    .lane_error(lane_error[15:8]),
    .lane_lock(lane_lock[15:8]),
    .lane_idle(octet_idle[1]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+1*OCTET_SCAN_CHAINS+:OCTET_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+1*OCTET_SCAN_CHAINS+:OCTET_SCAN_CHAINS])
  );

  lane_octet u_octet2 (
    .pipe_pclk(pipe2_pclk),
    .pipe_rst_n(pipe2_rst_n),
    .pipe_rx_data(pipe2_rx_data),
    .pipe_rx_valid(pipe2_rx_valid),
    .pipe_rx_elecidle(pipe2_rx_elecidle),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .cfg_rate_f16(rate_f16),
    .cfg_lane_number(cfg_lane_number[71:48]),
    .lane_data(lane_data[767:512]),
    .lane_valid(lane_valid[23:16]),
    .lane_marker(lane_marker[47:32]),
    .lane_error(lane_error[23:16]),
    .lane_lock(lane_lock[23:16]),
    .lane_idle(octet_idle[2]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+2*OCTET_SCAN_CHAINS+:OCTET_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+2*OCTET_SCAN_CHAINS+:OCTET_SCAN_CHAINS])
  );

  lane_octet u_octet3 (
    .pipe_pclk(pipe3_pclk),
    .pipe_rst_n(pipe3_rst_n),
    .pipe_rx_data(pipe3_rx_data),
    .pipe_rx_valid(pipe3_rx_valid),
    .pipe_rx_elecidle(pipe3_rx_elecidle),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .cfg_rate_f16(rate_f16),
    .cfg_lane_number(cfg_lane_number[95:72]),
    .lane_data(lane_data[1023:768]),
    .lane_valid(lane_valid[31:24]),
    .lane_marker(lane_marker[63:48]),
    .lane_error(lane_error[31:24]),
    .lane_lock(lane_lock[31:24]),
    .lane_idle(octet_idle[3]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+3*OCTET_SCAN_CHAINS+:OCTET_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+3*OCTET_SCAN_CHAINS+:OCTET_SCAN_CHAINS])
  );

  // top chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  apb_interface u_apb_interface (
    .apb_clk(apb_clk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_rst_n_sync(core_rst_n_sync),
    .port_active(port_active),
    .port_width(port_width),
    .port_reversed(port_reversed),
    .port_restart(port_restart),
    .retrain_request(retrain_request),
    .cfg_lane_number(cfg_lane_number),
    .ctx_req_valid(ctx_req_valid),
    .ctx_req_write(ctx_req_write),
    .ctx_req_entry(ctx_req_entry),
    .ctx_req_ram(ctx_req_ram),
    .ctx_req_word(ctx_req_word),
    .ctx_req_wdata(ctx_req_wdata),
    .ctx_ack(ctx_ack),
    .ctx_ack_rdata(ctx_ack_rdata),
    .ctx_ack_error(ctx_ack_error),
    .init_done(init_done),
    .rate_f16(rate_f16),
    .lane_lock(lane_lock),
    .port_locked(port_locked),
    .octet_idle(octet_idle)
  );

  deskew_engine u_deskew_engine (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .event_valid(event_valid),
    .event_type(event_type),
    .event_pointer(event_pointer),
    .lane_lock(lane_lock),
    .frame_error(frame_error),
    .write_pointer(write_pointer),
    .read_pointer(read_pointer),
    .overrun(overrun),
    .port_active(port_active),
    .port_width(port_width),
    .port_restart(port_restart),
    .retrain_request(retrain_request),
    .ctx_req_valid(ctx_req_valid),
    .ctx_req_write(ctx_req_write),
    .ctx_req_entry(ctx_req_entry),
    .ctx_req_ram(ctx_req_ram),
    .ctx_req_word(ctx_req_word),
    .ctx_req_wdata(ctx_req_wdata),
    .ctx_ack(ctx_ack),
    .ctx_ack_rdata(ctx_ack_rdata),
    .ctx_ack_error(ctx_ack_error),
    .port_locked(port_locked),
    .load_valid(load_valid),
    .load_pointer(load_pointer),
    .init_done(init_done)
  );

  // deskew rams, ram n holding lanes n and n+16
  for (genvar n = 0; n < 16; n++) begin : slice
    localparam int UPPER = n + 16;

    deskew_slice u_slice (
      .clk(core_clk_datapath),
      .rst_n(core_rst_n_sync),
      .cycle_odd(cycle_odd),
      .lane_data({lane_data[32*UPPER+:32], lane_data[32*n+:32]}),
      .lane_valid({lane_valid[UPPER], lane_valid[n]}),
      .lane_marker({lane_marker[2*UPPER+:2], lane_marker[2*n+:2]}),
      .lane_error({lane_error[UPPER], lane_error[n]}),
      .lane_lock({lane_lock[UPPER], lane_lock[n]}),
      .write_pointer({write_pointer[6*UPPER+:6], write_pointer[6*n+:6]}),
      .write_pending({write_pending[UPPER], write_pending[n]}),
      .event_valid({event_valid[UPPER], event_valid[n]}),
      .event_type({event_type[2*UPPER+:2], event_type[2*n+:2]}),
      .event_pointer({event_pointer[5*UPPER+:5], event_pointer[5*n+:5]}),
      .frame_error({frame_error[UPPER], frame_error[n]}),
      .read_enable(ram_read_enable[n]),
      .read_address(ram_read_address[6*n+:6]),
      .read_data(read_data[64*n+:64]),
      .read_error(read_error[n]),
      .busy(slice_busy[n])
    );
  end

  read_schedule u_read_schedule (
    .clk(core_clk_datapath),
    .rst_n(core_rst_n_sync),
    .cycle_odd(cycle_odd),
    .port_active(port_active),
    .port_width(port_width),
    .port_reversed(port_reversed),
    .port_locked(port_locked),
    .port_restart(port_restart),
    .write_pointer(write_pointer),
    .write_pending(write_pending),
    .load_valid(load_valid),
    .load_pointer(load_pointer),
    .read_pointer(read_pointer),
    .overrun(overrun),
    .ram_read_enable(ram_read_enable),
    .ram_read_address(ram_read_address),
    .segment_valid(segment_valid),
    .segment_port(segment_port),
    .segment_width(segment_width),
    .segment_reversed(segment_reversed),
    .busy(schedule_busy)
  );

  unstripe u_unstripe (
    .clk(core_clk_datapath),
    .rst_n(core_rst_n_sync),
    .read_data(read_data),
    .read_error(read_error),
    .segment_valid(segment_valid),
    .segment_port(segment_port),
    .segment_width(segment_width),
    .segment_reversed(segment_reversed),
    .ll_data(ll_data),
    .ll_seg_valid(ll_seg_valid),
    .ll_seg_port(ll_seg_port),
    .ll_byte_en(ll_byte_en),
    .busy(unstripe_busy)
  );

  // The datapath branch stops once every octet is idle and nothing is left in flight. Every pulse towards the
  // engine is part of the busy term, so none is held while the branch is stopped.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      datapath_idle <= 1'b0;
    end else begin
      datapath_idle <= (&octet_idle) & ~(|slice_busy) & ~schedule_busy & ~unstripe_busy;
    end
  end

endmodule
