// AXI4-Lite register block on clk_cfg. Write address and data are taken independently
// into holding registers, and the register is written from them in the next cycle, so
// the 940 ps input budget ends on plain registers. The read address is held the same
// way. A read captured at the edge where a write lands returns the old value. Every ready and valid output is forced low while the
// retimed reset is asserted. Status pulses from clk_core are stretched to two core
// cycles on the core side, which clk_cfg (core divided by 2) is sure to sample.
module dfe_regs (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clk_core,
  input  logic                 core_reset_n,

  // AXI4-Lite
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  output logic [1:0]           axi_bresp,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,

  // configuration
  output logic [7:0]           cfg_lane_enable,
  output logic [7:0][1:0]      cfg_lane_link,
  output logic [7:0][1:0]      cfg_lane_slot,
  output logic [2:0]           cfg_link_enable,
  output logic [2:0][2:0]      cfg_link_bandwidth,
  output logic [2:0][15:0]     cfg_link_bitmap,
  output logic [39:0]          cfg_start_time,
  output logic                 cfg_start_request,

  // status from clk_core
  input  logic                 start_done,
  input  logic [7:0]           lane_overflow,
  input  logic [2:0]           link_overrun,
  input  logic [2:0]           link_running,
  input  logic [2:0]           link_searching,
  input  logic [28:0]          tsf_us,
  input  logic [10:0]          tsf_cycle
);

  localparam logic [31:0] ID_VALUE = 32'h0DFE_0001;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_START_LO = 10'h002;
  localparam logic [9:0] ADDR_START_HI = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h014;
  localparam logic [9:0] ADDR_LINK_STATE = 10'h015;
  localparam logic [9:0] ADDR_TIME_LO = 10'h016;
  localparam logic [9:0] ADDR_TIME_HI = 10'h017;

  // status stretch on clk_core
  logic [7:0]  overflow_q;
  logic [10:0] event_q;
  logic [10:0] event_hold_q;
  logic [10:0] core_event;
  logic        done_q;
  logic        done_hold_q;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      overflow_q <= '0;
      event_q <= '0;
      event_hold_q <= '0;
      done_q <= 1'b0;
      done_hold_q <= 1'b0;
    end else begin
      overflow_q <= lane_overflow;
      event_q <= {link_overrun, lane_overflow & ~overflow_q};
      event_hold_q <= event_q;
      done_q <= start_done;
      done_hold_q <= done_q;
    end
  end

  assign core_event = event_q | event_hold_q;

  // write channel
  logic        aw_held_q;
  logic        w_held_q;
  logic [11:2] aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        bvalid_q;
  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [31:0] write_mask;

  assign aw_take = axi_awvalid && !aw_held_q && !bvalid_q;
  assign w_take = axi_wvalid && !w_held_q && !bvalid_q;
  assign write_now = aw_held_q && w_held_q;
  assign write_word = aw_addr_q;
  assign write_data = w_data_q;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{w_strb_q[b]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      if (write_now) begin
        aw_held_q <= 1'b0;
      end else if (aw_take) begin
        aw_held_q <= 1'b1;
      end
      if (write_now) begin
        w_held_q <= 1'b0;
      end else if (w_take) begin
        w_held_q <= 1'b1;
      end
      if (write_now) begin
        bvalid_q <= 1'b1;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr_q <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  // register file
  logic [7:0]       lane_enable_q;
  logic [7:0][1:0]  lane_link_q;
  logic [7:0][1:0]  lane_slot_q;
  logic [2:0]       link_enable_q;
  logic [2:0][2:0]  link_bandwidth_q;
  logic [2:0][15:0] link_bitmap_q;
  logic [39:0]      start_time_q;
  logic             start_pending_q;
  logic [7:0]       overflow_sticky_q;
  logic [2:0]       overrun_sticky_q;
  logic [7:0][31:0] lane_word;
  logic [2:0][31:0] link_word;
  logic [31:0]      start_lo_word;
  logic [7:0]       start_hi_word;
  logic             stop_write;
  logic             start_write;

  assign start_write = write_now && (write_word == ADDR_CONTROL) && write_mask[0] && write_data[0];
  assign stop_write = write_now && (write_word == ADDR_CONTROL) && write_mask[1] && write_data[1];

  always_comb begin
    start_lo_word = (start_time_q[31:0] & ~write_mask) | (write_data & write_mask);
    start_hi_word = (start_time_q[39:32] & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
    for (int lane = 0; lane < 8; lane++) begin
      lane_word[lane] = {22'd0, lane_slot_q[lane], 2'd0, lane_link_q[lane], 3'd0, lane_enable_q[lane]};
      lane_word[lane] = (lane_word[lane] & ~write_mask) | (write_data & write_mask);
    end
    for (int link = 0; link < 3; link++) begin
      link_word[link] = {link_bitmap_q[link], 9'd0, link_bandwidth_q[link], 3'd0, link_enable_q[link]};
      link_word[link] = (link_word[link] & ~write_mask) | (write_data & write_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_enable_q <= '0;
      lane_link_q <= {8{2'd3}};
      lane_slot_q <= '0;
      link_enable_q <= '0;
      link_bandwidth_q <= '0;
      link_bitmap_q <= '0;
      start_time_q <= '0;
      start_pending_q <= 1'b0;
      overflow_sticky_q <= '0;
      overrun_sticky_q <= '0;
    end else begin
      // lane and link configuration
      for (int lane = 0; lane < 8; lane++) begin
        if (write_now && (write_word == 10'h004 + 10'(lane))) begin
          lane_enable_q[lane] <= lane_word[lane][0];
          lane_link_q[lane] <= lane_word[lane][5:4];
          lane_slot_q[lane] <= lane_word[lane][9:8];
        end
      end
      for (int link = 0; link < 3; link++) begin
        if (stop_write) begin
          link_enable_q[link] <= 1'b0;
        end else if (write_now && (write_word == 10'h010 + 10'(link))) begin
          link_enable_q[link] <= link_word[link][0];
        end
        if (write_now && (write_word == 10'h010 + 10'(link))) begin
          link_bandwidth_q[link] <= link_word[link][6:4];
          link_bitmap_q[link] <= link_word[link][31:16];
        end
      end

      // start time and control
      if (write_now && (write_word == ADDR_START_LO)) begin
        start_time_q[31:0] <= start_lo_word;
      end
      if (write_now && (write_word == ADDR_START_HI)) begin
        start_time_q[39:32] <= start_hi_word;
      end
      if (stop_write || done_q || done_hold_q) begin
        start_pending_q <= 1'b0;
      end else if (start_write) begin
        start_pending_q <= 1'b1;
      end

      // sticky status, a new event wins over a clear in the same cycle
      for (int lane = 0; lane < 8; lane++) begin
        if (core_event[lane]) begin
          overflow_sticky_q[lane] <= 1'b1;
        end else if (write_now && (write_word == ADDR_STATUS) && write_mask[lane] && write_data[lane]) begin
          overflow_sticky_q[lane] <= 1'b0;
        end
      end
      for (int link = 0; link < 3; link++) begin
        if (core_event[8 + link]) begin
          overrun_sticky_q[link] <= 1'b1;
        end else if (write_now && (write_word == ADDR_STATUS) && write_mask[16 + link] && write_data[16 + link]) begin
          overrun_sticky_q[link] <= 1'b0;
        end
      end
    end
  end

  // read channel, address held for a cycle ahead of the read multiplexer
  logic        ar_held_q;
  logic [9:0]  read_word;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [7:0]  time_hi_q;
  logic        read_take;
  logic [31:0] read_value;
  logic [39:0] tsf_time;

  assign read_take = axi_arvalid && !ar_held_q && !rvalid_q;
  assign tsf_time = {tsf_us, tsf_cycle};

  always_comb begin
    read_value = '0;
    case (read_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, start_pending_q};
      ADDR_START_LO: read_value = start_time_q[31:0];
      ADDR_START_HI: read_value = {24'd0, start_time_q[39:32]};
      ADDR_STATUS: read_value = {13'd0, overrun_sticky_q, 8'd0, overflow_sticky_q};
      ADDR_LINK_STATE: read_value = {21'd0, link_searching, 5'd0, link_running};
      ADDR_TIME_LO: read_value = tsf_time[31:0];
      ADDR_TIME_HI: read_value = {24'd0, time_hi_q};
      default: begin
        for (int lane = 0; lane < 8; lane++) begin
          if (read_word == 10'h004 + 10'(lane)) begin
            read_value = {22'd0, lane_slot_q[lane], 2'd0, lane_link_q[lane], 3'd0, lane_enable_q[lane]};
          end
        end
        for (int link = 0; link < 3; link++) begin
          if (read_word == 10'h010 + 10'(link)) begin
            read_value = {link_bitmap_q[link], 9'd0, link_bandwidth_q[link], 3'd0, link_enable_q[link]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_held_q <= 1'b0;
      rvalid_q <= 1'b0;
      time_hi_q <= '0;
    end else begin
      if (ar_held_q) begin
        ar_held_q <= 1'b0;
      end else if (read_take) begin
        ar_held_q <= 1'b1;
      end
      if (ar_held_q) begin
        rvalid_q <= 1'b1;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
      if (ar_held_q && (read_word == ADDR_TIME_LO)) begin
        time_hi_q <= tsf_time[39:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_word <= axi_araddr[11:2];
    end
    if (ar_held_q) begin
      rdata_q <= read_value;
    end
  end

  // handshake outputs, low while in reset
  assign axi_awready = !aw_held_q && !bvalid_q && reset_n;
  assign axi_wready = !w_held_q && !bvalid_q && reset_n;
  assign axi_bvalid = bvalid_q && reset_n;
  assign axi_bresp = 2'b00;
  assign axi_arready = !ar_held_q && !rvalid_q && reset_n;
  assign axi_rvalid = rvalid_q && reset_n;
  assign axi_rdata = rdata_q;
  assign axi_rresp = 2'b00;

  // configuration outputs
  assign cfg_lane_enable = lane_enable_q;
  assign cfg_lane_link = lane_link_q;
  assign cfg_lane_slot = lane_slot_q;
  assign cfg_link_enable = link_enable_q;
  assign cfg_link_bandwidth = link_bandwidth_q;
  assign cfg_link_bitmap = link_bitmap_q;
  assign cfg_start_time = start_time_q;
  assign cfg_start_request = start_pending_q;

endmodule
