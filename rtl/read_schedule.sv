module read_schedule (
  input  logic         clk,
  input  logic         rst_n,
  output logic         cycle_odd,

  // port settings and state
  input  logic [15:0]  port_active,
  input  logic [31:0]  port_width,
  input  logic [15:0]  port_reversed,
  input  logic [15:0]  port_locked,
  input  logic [15:0]  port_restart,

  // lanes
  input  logic [191:0] write_pointer,
  input  logic [31:0]  write_pending,
  input  logic [31:0]  load_valid,
  input  logic [191:0] load_pointer,
  output logic [191:0] read_pointer,
  output logic [15:0]  overrun,

  // ram read ports
  output logic [15:0]  ram_read_enable,
  output logic [95:0]  ram_read_address,

  // read record, in step with the read registers
  output logic [7:0]   segment_valid,
  output logic [31:0]  segment_port,
  output logic [15:0]  segment_width,
  output logic [7:0]   segment_reversed,

  output logic         busy
);

  localparam logic [1:0] WIDTH_X2 = 2'd0;
  localparam logic [1:0] WIDTH_X4 = 2'd1;
  localparam logic [1:0] WIDTH_X8 = 2'd2;
  localparam logic [1:0] WIDTH_X16 = 2'd3;

  logic                  upper;
  logic [31:0][5:0]      rp;
  logic [31:0][5:0]      occupancy;
  logic [31:0]           available;
  logic [31:0]           overfull;
  logic [31:0]           at_limit;
  logic [15:0]           overrun_now;
  logic [15:0]           overrun_level;

  logic [1:0][7:0]       half_read;
  logic [1:0][7:0][2:0]  half_owner;
  logic [1:0][7:0][1:0]  half_owner_width;
  logic [1:0][7:0]       half_owner_reversed;

  logic [7:0]            read_segment;
  logic [7:0][2:0]       owner;
  logic [7:0][1:0]       owner_width;
  logic [7:0]            owner_reversed;

  logic [2:0][7:0]       record_valid;
  logic [2:0][7:0][3:0]  record_port;
  logic [2:0][7:0][1:0]  record_width;
  logic [2:0][7:0]       record_reversed;

  // a random start holds any state until the first reset, which the checks below wait for
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // cycle parity from the end of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_odd <= 1'b0;
    end else begin
      cycle_odd <= ~cycle_odd;
    end
  end

  // lane state
  for (genvar l = 0; l < 32; l++) begin : lane
    assign occupancy[l] = write_pointer[6*l+:6] + {5'd0, write_pending[l]} - rp[l];
    assign available[l] = write_pending[l] | (write_pointer[6*l+:6] != rp[l]);
    assign overfull[l] = occupancy[l][5] & (occupancy[l][4:0] != 5'd0);
    assign at_limit[l] = write_pending[l] & (write_pointer[6*l+:6] == {~rp[l][5], rp[l][4:0]});
    assign read_pointer[6*l+:6] = rp[l];
  end

  // Both halves are decided in every cycle and the parity picks one at the end, which keeps the parity flop off
  // the long path from the write pointers.
  for (genvar h = 0; h < 2; h++) begin : half
    logic [7:0]       ready_x2;
    logic [3:0]       ready_x4;
    logic [1:0]       ready_x8;
    logic             ready_x16;
    logic [7:0]       loading_x2;
    logic [3:0]       loading_x4;
    logic [1:0]       loading_x8;
    logic             loading_x16;
    logic [7:0]       overfull_x2;
    logic [3:0]       overfull_x4;
    logic [1:0]       overfull_x8;
    logic             overfull_x16;
    logic [7:0]       at_limit_x2;
    logic [3:0]       at_limit_x4;
    logic [1:0]       at_limit_x8;
    logic             at_limit_x16;
    logic [7:0][1:0]  width;
    logic [7:0]       ready;
    logic [7:0]       loading;
    logic [7:0]       port_overfull;
    logic [7:0]       port_at_limit;
    logic [7:0]       serve;
    logic [7:0][3:0]  claim;

    // lane groups of each width
    for (genvar g = 0; g < 8; g++) begin : group_x2
      assign ready_x2[g] = &available[16*h+2*g+:2];
      assign loading_x2[g] = |load_valid[16*h+2*g+:2];
      assign overfull_x2[g] = |overfull[16*h+2*g+:2];
      assign at_limit_x2[g] = |at_limit[16*h+2*g+:2];
    end

    for (genvar g = 0; g < 4; g++) begin : group_x4
      assign ready_x4[g] = &ready_x2[2*g+:2];
      assign loading_x4[g] = |loading_x2[2*g+:2];
      assign overfull_x4[g] = |overfull_x2[2*g+:2];
      assign at_limit_x4[g] = |at_limit_x2[2*g+:2];
    end

    for (genvar g = 0; g < 2; g++) begin : group_x8
      assign ready_x8[g] = &ready_x4[2*g+:2];
      assign loading_x8[g] = |loading_x4[2*g+:2];
      assign overfull_x8[g] = |overfull_x4[2*g+:2];
      assign at_limit_x8[g] = |at_limit_x4[2*g+:2];
    end

    assign ready_x16 = &ready_x8;
    assign loading_x16 = |loading_x8;
    assign overfull_x16 = |overfull_x8;
    assign at_limit_x16 = |at_limit_x8;

    // a port reads when all its lanes hold a word, and never while its pointers are loaded
    for (genvar q = 0; q < 8; q++) begin : port
      localparam int P = 8 * h + q;

      assign width[q] = port_width[2*P+:2];

      always_comb begin
        case (width[q])
          WIDTH_X2: begin
            ready[q] = ready_x2[q];
            loading[q] = loading_x2[q];
            port_overfull[q] = overfull_x2[q];
            port_at_limit[q] = at_limit_x2[q];
          end
          WIDTH_X4: begin
            ready[q] = ready_x4[q/2];
            loading[q] = loading_x4[q/2];
            port_overfull[q] = overfull_x4[q/2];
            port_at_limit[q] = at_limit_x4[q/2];
          end
          WIDTH_X8: begin
            ready[q] = ready_x8[q/4];
            loading[q] = loading_x8[q/4];
            port_overfull[q] = overfull_x8[q/4];
            port_at_limit[q] = at_limit_x8[q/4];
          end
          default: begin
            ready[q] = ready_x16;
            loading[q] = loading_x16;
            port_overfull[q] = overfull_x16;
            port_at_limit[q] = at_limit_x16;
          end
        endcase
      end

      // The engine clears the locked flag one cycle after a settings change and two after an overrun, so the
      // port stops reading here as soon as either cause appears. A lane first overflows when the word in its write
      // stage is due on its oldest unread word, and the equality test of that limit keeps the occupancy adder off
      // the read path; the registered overrun covers the next cycle.
      assign serve[q] = port_active[P] & port_locked[P] & ~port_restart[P] & ready[q] & ~loading[q]
                        & ~port_at_limit[q] & ~overrun_level[P];

      // a settings change restarts the port by itself and raises no overrun
      assign overrun_now[P] = port_active[P] & port_locked[P] & ~port_restart[P] & port_overfull[q];

      always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
          assert (!(overrun_now[P] && !overrun_level[P] && !port_at_limit[q]));
        end
      end
    end

    // segment s belongs to the one active port of the half that covers lanes 2s and 2s+1
    for (genvar s = 0; s < 8; s++) begin : segment
      localparam int BASE_X4 = s - s % 2;
      localparam int BASE_X8 = s - s % 4;

      assign claim[s][0] = serve[s] & (width[s] == WIDTH_X2);
      assign claim[s][1] = serve[BASE_X4] & (width[BASE_X4] == WIDTH_X4);
      assign claim[s][2] = serve[BASE_X8] & (width[BASE_X8] == WIDTH_X8);
      assign claim[s][3] = serve[0] & (width[0] == WIDTH_X16);
      assign half_read[h][s] = |claim[s];

      always_comb begin
        if (claim[s][0]) begin
          half_owner[h][s] = 3'(s);
          half_owner_width[h][s] = WIDTH_X2;
        end else if (claim[s][1]) begin
          half_owner[h][s] = 3'(BASE_X4);
          half_owner_width[h][s] = WIDTH_X4;
        end else if (claim[s][2]) begin
          half_owner[h][s] = 3'(BASE_X8);
          half_owner_width[h][s] = WIDTH_X8;
        end else begin
          half_owner[h][s] = 3'd0;
          half_owner_width[h][s] = WIDTH_X16;
        end
      end

      assign half_owner_reversed[h][s] = port_reversed[8*h+half_owner[h][s]];

      // active ports never share a lane
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert ((claim[s] & (claim[s] - 4'd1)) == 4'd0);
        end
      end
    end
  end

  // an even cycle decides the upper half's reads, which the rams take in the following odd cycle
  assign upper = ~cycle_odd;
  assign read_segment = upper ? half_read[1] : half_read[0];
  assign owner = upper ? half_owner[1] : half_owner[0];
  assign owner_width = upper ? half_owner_width[1] : half_owner_width[0];
  assign owner_reversed = upper ? half_owner_reversed[1] : half_owner_reversed[0];

  // read ports
  for (genvar n = 0; n < 16; n++) begin : ram
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_read_enable[n] <= 1'b0;
      end else begin
        ram_read_enable[n] <= read_segment[n/2];
      end
    end

    always_ff @(posedge clk) begin
      if (read_segment[n/2]) begin
        ram_read_address[6*n+:6] <= upper ? {1'b1, rp[16+n][4:0]} : {1'b0, rp[n][4:0]};
      end
    end
  end

  // running read pointers
  for (genvar l = 0; l < 32; l++) begin : pointer
    localparam logic HALF = 1'(l / 16);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rp[l] <= 6'd0;
      end else if (load_valid[l]) begin
        rp[l] <= load_pointer[6*l+:6];
      end else if (upper == HALF && read_segment[(l%16)/2]) begin
        rp[l] <= rp[l] + 6'd1;
      end
    end
  end

  // overrun, one pulse when a lane of a locked port first holds more than 32 words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_level <= '0;
      overrun <= '0;
    end else begin
      overrun_level <= overrun_now;
      overrun <= overrun_now & ~overrun_level;
    end
  end

  // read record, delayed to the read registers
  for (genvar s = 0; s < 8; s++) begin : record
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid[0][s] <= 1'b0;
        record_valid[1][s] <= 1'b0;
        record_valid[2][s] <= 1'b0;
      end else begin
        record_valid[0][s] <= read_segment[s];
        record_valid[1][s] <= record_valid[0][s];
        record_valid[2][s] <= record_valid[1][s];
      end
    end

    always_ff @(posedge clk) begin
      if (read_segment[s]) begin
        record_port[0][s] <= {upper, owner[s]};
        record_width[0][s] <= owner_width[s];
        record_reversed[0][s] <= owner_reversed[s];
      end
    end

    for (genvar k = 1; k < 3; k++) begin : stage
      always_ff @(posedge clk) begin
        if (record_valid[k-1][s]) begin
          record_port[k][s] <= record_port[k-1][s];
          record_width[k][s] <= record_width[k-1][s];
          record_reversed[k][s] <= record_reversed[k-1][s];
        end
      end
    end

    assign segment_valid[s] = record_valid[2][s];
    assign segment_port[4*s+:4] = record_port[2][s];
    assign segment_width[2*s+:2] = record_width[2][s];
    assign segment_reversed[s] = record_reversed[2][s];
  end

  assign busy = |{ram_read_enable, record_valid, overrun};

endmodule
