// Lane to link and slot crossbar. Each lane takes its link's bandwidth, bitmap and
// boundary, and each link slot is given to the lowest-numbered enabled lane that
// claims it. Every output is registered, so the paths from the register block on
// clk_cfg end here.
module dfe_lane_map (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [7:0]           cfg_lane_enable,
  input  logic [7:0][1:0]      cfg_lane_link,
  input  logic [7:0][1:0]      cfg_lane_slot,
  input  logic [2:0]           cfg_link_enable,
  input  logic [2:0][2:0]      cfg_link_bandwidth,
  input  logic [2:0][15:0]     cfg_link_bitmap,
  input  logic [2:0]           link_boundary,
  output logic [7:0]           lane_enable,
  output logic [7:0][2:0]      lane_bandwidth,
  output logic [7:0][15:0]     lane_bitmap,
  output logic [7:0]           lane_boundary,
  output logic [2:0]           link_enable,
  output logic [2:0][2:0]      link_bandwidth,
  output logic [2:0][3:0][2:0] slot_lane,
  output logic [2:0][3:0]      slot_used
);

  localparam logic [1:0] NO_LINK = 2'd3;

  // link settings for the readers, and the boundary inputs
  logic [2:0]       link_enable_q;
  logic [2:0][2:0]  bandwidth_q;
  logic [2:0]       boundary_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_enable_q <= '0;
      bandwidth_q <= '0;
      boundary_q <= '0;
    end else begin
      link_enable_q <= cfg_link_enable;
      bandwidth_q <= cfg_link_bandwidth;
      boundary_q <= link_boundary;
    end
  end

  // A bitmap is held back three cycles, so that it reaches the lanes after a boundary
  // that the baseband raises in the cycle after the write response.
  logic [2:0][2:0][15:0] bitmap_delay_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bitmap_delay_q <= '0;
    end else begin
      bitmap_delay_q <= {bitmap_delay_q[1:0], cfg_link_bitmap};
    end
  end

  // per lane settings from its link
  logic [7:0]       lane_active;
  logic [7:0]       lane_enable_q;
  logic [7:0][2:0]  lane_bandwidth_q;
  logic [7:0][15:0] lane_bitmap_q;
  logic [7:0]       lane_boundary_q;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_active[lane] = cfg_lane_enable[lane] && (cfg_lane_link[lane] != NO_LINK);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_enable_q <= '0;
      lane_bandwidth_q <= '0;
      lane_bitmap_q <= '0;
      lane_boundary_q <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_enable_q[lane] <= lane_active[lane];
        if (cfg_lane_link[lane] != NO_LINK) begin
          lane_bandwidth_q[lane] <= cfg_link_bandwidth[cfg_lane_link[lane]];
          lane_bitmap_q[lane] <= bitmap_delay_q[2][cfg_lane_link[lane]];
          lane_boundary_q[lane] <= boundary_q[cfg_lane_link[lane]];
        end else begin
          lane_bandwidth_q[lane] <= '0;
          lane_bitmap_q[lane] <= '0;
          lane_boundary_q[lane] <= 1'b0;
        end
      end
    end
  end

  // slot owners, lower lane first
  logic [2:0][3:0][2:0] slot_lane_next;
  logic [2:0][3:0]      slot_used_next;
  logic [2:0][3:0][2:0] slot_lane_q;
  logic [2:0][3:0]      slot_used_q;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_lane_next[link][slot] = 3'd0;
        slot_used_next[link][slot] = 1'b0;
        for (int lane = 7; lane >= 0; lane--) begin
          if (lane_active[lane] && (cfg_lane_link[lane] == 2'(link)) && (cfg_lane_slot[lane] == 2'(slot))) begin
            slot_lane_next[link][slot] = 3'(lane);
            slot_used_next[link][slot] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_lane_q <= '0;
      slot_used_q <= '0;
    end else begin
      slot_lane_q <= slot_lane_next;
      slot_used_q <= slot_used_next;
    end
  end

  assign lane_enable = lane_enable_q;
  assign lane_bandwidth = lane_bandwidth_q;
  assign lane_bitmap = lane_bitmap_q;
  assign lane_boundary = lane_boundary_q;
  assign link_enable = link_enable_q;
  assign link_bandwidth = bandwidth_q;
  assign slot_lane = slot_lane_q;
  assign slot_used = slot_used_q;

endmodule
