// Receive front end top level: clock roots and resets, the eight lane partitions, the
// ring with its writer and tags, three link readers with their start control, the time
// base and the register block.
module dfe_top (
  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // converter 0
  input  logic         adc_clk0,
  input  logic         adc0_rst_n,
  input  logic         adc0_valid,
  input  logic [95:0]  adc0_data,

  // converter 1
  input  logic         adc_clk1,
  input  logic         adc1_rst_n,
  input  logic         adc1_valid,
  input  logic [95:0]  adc1_data,

  // converter 2
  input  logic         adc_clk2,
  input  logic         adc2_rst_n,
  input  logic         adc2_valid,
  input  logic [95:0]  adc2_data,

  // converter 3
  input  logic         adc_clk3,
  input  logic         adc3_rst_n,
  input  logic         adc3_valid,
  input  logic [95:0]  adc3_data,

  // converter 4
  input  logic         adc_clk4,
  input  logic         adc4_rst_n,
  input  logic         adc4_valid,
  input  logic [95:0]  adc4_data,

  // converter 5
  input  logic         adc_clk5,
  input  logic         adc5_rst_n,
  input  logic         adc5_valid,
  input  logic [95:0]  adc5_data,

  // converter 6
  input  logic         adc_clk6,
  input  logic         adc6_rst_n,
  input  logic         adc6_valid,
  input  logic [95:0]  adc6_data,

  // converter 7
  input  logic         adc_clk7,
  input  logic         adc7_rst_n,
  input  logic         adc7_valid,
  input  logic [95:0]  adc7_data,

  // link 0
  output logic [127:0] link0_data,
  output logic         link0_valid,
  output logic [3:0]   link0_lane_mask,
  output logic [39:0]  link0_time,
  input  logic         link0_ready,
  input  logic         link0_boundary,

  // link 1
  output logic [127:0] link1_data,
  output logic         link1_valid,
  output logic [3:0]   link1_lane_mask,
  output logic [39:0]  link1_time,
  input  logic         link1_ready,
  input  logic         link1_boundary,

  // link 2
  output logic [127:0] link2_data,
  output logic         link2_valid,
  output logic [3:0]   link2_lane_mask,
  output logic [39:0]  link2_time,
  input  logic         link2_ready,
  input  logic         link2_boundary,

  // AXI4-Lite on clk_cfg
  output logic         clk_cfg_out,
  input  logic         rst_cfg_n,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // time
  input  logic         tsf_tick,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // clock roots and resets
  logic core_reset_n;
  logic cfg_core_reset_n;
  logic cfg_reset_n;
  logic core_clock;
  logic cfg_divided;
  logic cfg_clock;

  dfe_clock_mux u_core_clock_mux (
    .clk_func(clk_core),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(core_clock)
  );

  dfe_clk_div u_clk_div (
    .clk_in(core_clock),
    .cfg_reset_n(cfg_core_reset_n),
    .test_mode(test_mode),
    .clk_out(cfg_divided),
    .clk_forward(clk_cfg_out)
  );

  dfe_clock_mux u_cfg_clock_mux (
    .clk_func(cfg_divided),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(cfg_clock)
  );

  dfe_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .reset_n_in(rst_core_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  dfe_reset_sync u_cfg_core_reset_sync (
    .clk(core_clock),
    .reset_n_in(rst_cfg_n),
    .test_mode(test_mode),
    .reset_n_out(cfg_core_reset_n)
  );

  dfe_reset_sync u_cfg_reset_sync (
    .clk(cfg_clock),
    .reset_n_in(rst_cfg_n),
    .test_mode(test_mode),
    .reset_n_out(cfg_reset_n)
  );

  // time base
  logic [31:0]      cycle_count;
  logic [28:0]      tsf_us;
  logic [10:0]      tsf_cycle;
  logic [7:0][31:0] us_start_cycle;
  logic [28:0]      us_start_tsf;

  dfe_time u_time (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .tsf_tick(tsf_tick),
    .cycle_count(cycle_count),
    .tsf_us(tsf_us),
    .tsf_cycle(tsf_cycle),
    .us_start_cycle(us_start_cycle),
    .us_start_tsf(us_start_tsf)
  );

  // register block
  logic [7:0]       cfg_lane_enable;
  logic [7:0][1:0]  cfg_lane_link;
  logic [7:0][1:0]  cfg_lane_slot;
  logic [2:0]       cfg_link_enable;
  logic [2:0][2:0]  cfg_link_bandwidth;
  logic [2:0][15:0] cfg_link_bitmap;
  logic [39:0]      cfg_start_time;
  logic             cfg_start_request;
  logic             start_done;
  logic [7:0]       lane_overflow;
  logic [2:0]       link_overrun;
  logic [2:0]       link_running;
  logic [2:0]       link_searching;

  dfe_regs u_regs (
    .clk(cfg_clock),
    .reset_n(cfg_reset_n),
    .clk_core(core_clock),
    .core_reset_n(core_reset_n),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .cfg_lane_enable(cfg_lane_enable),
    .cfg_lane_link(cfg_lane_link),
    .cfg_lane_slot(cfg_lane_slot),
    .cfg_link_enable(cfg_link_enable),
    .cfg_link_bandwidth(cfg_link_bandwidth),
    .cfg_link_bitmap(cfg_link_bitmap),
    .cfg_start_time(cfg_start_time),
    .cfg_start_request(cfg_start_request),
    .start_done(start_done),
    .lane_overflow(lane_overflow),
    .link_overrun(link_overrun),
    .link_running(link_running),
    .link_searching(link_searching),
    .tsf_us(tsf_us),
    .tsf_cycle(tsf_cycle)
  );

  // lane map
  logic [7:0]           lane_enable;
  logic [7:0][2:0]      lane_bandwidth;
  logic [7:0][15:0]     lane_bitmap;
  logic [7:0]           lane_boundary;
  logic [2:0]           link_enable;
  logic [2:0][2:0]      link_bandwidth;
  logic [2:0][3:0][2:0] slot_lane;
  logic [2:0][3:0]      slot_used;

  dfe_lane_map u_lane_map (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .cfg_lane_enable(cfg_lane_enable),
    .cfg_lane_link(cfg_lane_link),
    .cfg_lane_slot(cfg_lane_slot),
    .cfg_link_enable(cfg_link_enable),
    .cfg_link_bandwidth(cfg_link_bandwidth),
    .cfg_link_bitmap(cfg_link_bitmap),
    .link_boundary({link2_boundary, link1_boundary, link0_boundary}),
    .lane_enable(lane_enable),
    .lane_bandwidth(lane_bandwidth),
    .lane_bitmap(lane_bitmap),
    .lane_boundary(lane_boundary),
    .link_enable(link_enable),
    .link_bandwidth(link_bandwidth),
    .slot_lane(slot_lane),
    .slot_used(slot_used)
  );

  // Lanes. out_start is not needed here, because the ring writer restarts a lane's
  // block on the fall of out_flush, which comes with the lane's first beat.
  /* verilator lint_off PINCONNECTEMPTY */
  logic [7:0]       lane_valid;
  logic [7:0][31:0] lane_data;
  logic [7:0]       lane_beat;
  logic [7:0]       lane_flush;


  dfe_lane u_lane0 (
    .adc_clk(adc_clk0),
    .adc_rst_n(adc0_rst_n),
    .adc_valid(adc0_valid),
    .adc_data(adc0_data),
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .lane_enable(lane_enable[0]),
    .lane_bandwidth(lane_bandwidth[0]),
    .lane_bitmap(lane_bitmap[0]),
    .lane_boundary(lane_boundary[0]),
    .out_valid(lane_valid[0]),
    .out_data(lane_data[0]),
    .out_start(),
    .out_beat(lane_beat[0]),
    .out_overflow(lane_overflow[0]),
    .out_flush(lane_flush[0]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );


  dfe_lane u_lane1 (
    .adc_clk(adc_clk1),
    .adc_rst_n(adc1_rst_n),
    .adc_valid(adc1_valid),
    .adc_data(adc1_data),
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .lane_enable(lane_enable[1]),
    .lane_bandwidth(lane_bandwidth[1]),
    .lane_bitmap(lane_bitmap[1]),
    .lane_boundary(lane_boundary[1]),
    .out_valid(lane_valid[1]),
    .out_data(lane_data[1]),
    .out_start(),
    .out_beat(lane_beat[1]),
    .out_overflow(lane_overflow[1]),
    .out_flush(lane_flush[1]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );


  dfe_lane u_lane2 (
    .adc_clk(adc_clk2),
    .adc_rst_n(adc2_rst_n),
    .adc_valid(adc2_valid),
    .adc_data(adc2_data),
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .lane_enable(lane_enable[2]),
    .lane_bandwidth(lane_bandwidth[2]),
    .lane_bitmap(lane_bitmap[2]),
    .lane_boundary(lane_boundary[2]),
    .out_valid(lane_valid[2]),
    .out_data(lane_data[2]),
    .out_start(),
    .out_beat(lane_beat[2]),
    .out_overflow(lane_overflow[2]),
    .out_flush(lane_flush[2]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );


  dfe_lane u_lane3 (
    .adc_clk(adc_clk3),
    .adc_rst_n(adc3_rst_n),
    .adc_valid(adc3_valid),
    .adc_data(adc3_data),
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .lane_enable(lane_enable[3]),
    .lane_bandwidth(lane_bandwidth[3]),
    .lane_bitmap(lane_bitmap[3]),
    .lane_boundary(lane_boundary[3]),
    .out_valid(lane_valid[3]),
    .out_data(lane_data[3]),
    .out_start(),
    .out_beat(lane_beat[3]),
    .out_overflow(lane_overflow[3]),
    .out_flush(lane_flush[3]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );


  dfe_lane u_lane4 (
    .adc_clk(adc_clk4),
    .adc_rst_n(adc4_rst_n),
    .adc_valid(adc4_valid),
    .adc_data(adc4_data),
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .lane_enable(lane_enable[4]),
    .lane_bandwidth(lane_bandwidth[4]),
    .lane_bitmap(lane_bitmap[4]),
    .lane_boundary(lane_boundary[4]),
    .out_valid(lane_valid[4]),
    .out_data(lane_data[4]),
    .out_start(),
    .out_beat(lane_beat[4]),
    .out_overflow(lane_overflow[4]),
    .out_flush(lane_flush[4]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );


  dfe_lane u_lane5 (
    .adc_clk(adc_clk5),
    .adc_rst_n(adc5_rst_n),
    .adc_valid(adc5_valid),
    .adc_data(adc5_data),
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .lane_enable(lane_enable[5]),
    .lane_bandwidth(lane_bandwidth[5]),
    .lane_bitmap(lane_bitmap[5]),
    .lane_boundary(lane_boundary[5]),
    .out_valid(lane_valid[5]),
    .out_data(lane_data[5]),
    .out_start(),
    .out_beat(lane_beat[5]),
    .out_overflow(lane_overflow[5]),
    .out_flush(lane_flush[5]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );


  dfe_lane u_lane6 (
    .adc_clk(adc_clk6),
    .adc_rst_n(adc6_rst_n),
    .adc_valid(adc6_valid),
    .adc_data(adc6_data),
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .lane_enable(lane_enable[6]),
    .lane_bandwidth(lane_bandwidth[6]),
    .lane_bitmap(lane_bitmap[6]),
    .lane_boundary(lane_boundary[6]),
    .out_valid(lane_valid[6]),
    .out_data(lane_data[6]),
    .out_start(),
    .out_beat(lane_beat[6]),
    .out_overflow(lane_overflow[6]),
    .out_flush(lane_flush[6]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );


  dfe_lane u_lane7 (
    .adc_clk(adc_clk7),
    .adc_rst_n(adc7_rst_n),
    .adc_valid(adc7_valid),
    .adc_data(adc7_data),
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .lane_enable(lane_enable[7]),
    .lane_bandwidth(lane_bandwidth[7]),
    .lane_bitmap(lane_bitmap[7]),
    .lane_boundary(lane_boundary[7]),
    .out_valid(lane_valid[7]),
    .out_data(lane_data[7]),
    .out_start(),
    .out_beat(lane_beat[7]),
    .out_overflow(lane_overflow[7]),
    .out_flush(lane_flush[7]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );


  // the top's own chains are stitched after placement
  assign scan_out[19:16] = '0;

  // ring writer and tag file
  logic [7:0][1:0]  lane_blocks_closed;
  logic [7:0]       lane_restart;
  logic [7:0]       wr_valid;
  logic [7:0]       wr_lap;
  logic [7:0][8:0]  wr_word;
  logic [7:0][63:0] wr_data;
  logic [7:0][9:0]  wr_pointer;
  logic [2:0]       tag_lane;
  logic [2:0]       tag_block;
  logic [23:0]      tag_time;
  logic             tag_valid;
  logic             tag_fresh;
  logic             tag_early;
  logic [5:0]       tag_words;
  logic             tag_lap;
  logic             tag_event;
  logic [2:0]       tag_event_lane;

  dfe_ring_writer u_ring_writer (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .cycle_count(cycle_count[23:0]),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_beat(lane_beat),
    .lane_flush(lane_flush),
    .lane_bandwidth(lane_bandwidth),
    .lane_blocks_closed(lane_blocks_closed),
    .lane_restart(lane_restart),
    .wr_valid(wr_valid),
    .wr_lap(wr_lap),
    .wr_word(wr_word),
    .wr_data(wr_data),
    .tag_lane(tag_lane),
    .tag_block(tag_block),
    .tag_time(tag_time),
    .tag_valid(tag_valid),
    .tag_fresh(tag_fresh),
    .tag_early(tag_early),
    .tag_words(tag_words),
    .tag_lap(tag_lap),
    .tag_event(tag_event),
    .tag_event_lane(tag_event_lane)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ring macros
  logic [2:0]       rd_valid;
  logic [2:0][2:0]  rd_lane;
  logic [2:0][8:0]  rd_word;
  logic [2:0]       rd_grant;
  logic [2:0][63:0] rd_data;

  dfe_ring_bank u_ring_bank (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .wr_valid(wr_valid),
    .wr_lap(wr_lap),
    .wr_word(wr_word),
    .wr_data(wr_data),
    .wr_pointer(wr_pointer),
    .rd_valid(rd_valid),
    .rd_lane(rd_lane),
    .rd_word(rd_word),
    .rd_grant(rd_grant),
    .rd_data(rd_data)
  );

  // link start
  logic [2:0]       link_start;
  logic             link_join;
  logic [2:0]       link_defer;
  logic [2:0]       reference_active;
  logic [39:0]      link_target;
  logic [2:0]       anchor_valid;
  logic [2:0][39:0] anchor_time;
  logic [2:0]       anchor_lost;
  logic [2:0]       link_deferred;
  logic [2:0][38:0] link_beat_time;
  logic [2:0][3:0]  slot_ready;

  dfe_link_start u_link_start (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .start_request(cfg_start_request),
    .start_time(cfg_start_time),
    .start_done(start_done),
    .link_enable(link_enable),
    .link_bandwidth(link_bandwidth),
    .slot_used(slot_used),
    .slot_lane(slot_lane),
    .lane_blocks_closed(lane_blocks_closed),
    .lane_flush(lane_flush),
    .slot_ready(slot_ready),
    .cycle_count(cycle_count),
    .us_start_cycle(us_start_cycle),
    .us_start_tsf(us_start_tsf),
    .link_start(link_start),
    .link_join(link_join),
    .link_defer(link_defer),
    .link_target(link_target),
    .anchor_valid(anchor_valid),
    .anchor_time(anchor_time),
    .anchor_lost(anchor_lost),
    .deferred(link_deferred),
    .beat_time(link_beat_time),
    .reference_active(reference_active)
  );

  // slot finder, shared by the readers
  logic [2:0]        find_request;
  logic [2:0]        find_grant;
  logic [2:0][2:0]   find_lane;
  logic [2:0][38:0]  find_time;
  logic [2:0][2:0]   find_bandwidth;
  logic [2:0][19:0]  find_period;
  logic [2:0]        find_active;
  logic [2:0]        find_closed;
  logic [2:0][10:0]  find_position;
  logic [2:0][15:0]  find_offset;
  logic [2:0]        find_abort;
  logic [2:0]        finder_busy;
  logic [2:0]        finder_done;
  logic              finder_found;
  logic              finder_lost;
  logic              finder_hole;
  logic [10:0]       finder_shift;
  logic [15:0]       finder_offset;
  logic              finder_end_valid;
  logic [9:0]        finder_end_word;
  logic [45:0]       finder_sample_time;
  logic              finder_period_valid;
  logic [19:0]       finder_period;

  dfe_slot_finder u_slot_finder (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .find_request(find_request),
    .find_abort(find_abort),
    .find_lane(find_lane),
    .find_time(find_time),
    .find_bandwidth(find_bandwidth),
    .find_period(find_period),
    .find_active(find_active),
    .find_closed(find_closed),
    .find_position(find_position),
    .find_offset(find_offset),
    .find_grant(find_grant),
    .find_busy(finder_busy),
    .find_done(finder_done),
    .tag_lane(tag_lane),
    .tag_block(tag_block),
    .tag_time(tag_time),
    .tag_valid(tag_valid),
    .tag_fresh(tag_fresh),
    .tag_early(tag_early),
    .tag_words(tag_words),
    .tag_lap(tag_lap),
    .wr_pointer(wr_pointer),
    .found(finder_found),
    .lost(finder_lost),
    .hole(finder_hole),
    .shift(finder_shift),
    .offset(finder_offset),
    .end_valid(finder_end_valid),
    .end_word(finder_end_word),
    .sample_time(finder_sample_time),
    .period_valid(finder_period_valid),
    .period_measured(finder_period)
  );

  // link readers
  logic [2:0][127:0] link_data;
  logic [2:0]        link_valid;
  logic [2:0][3:0]   link_lane_mask;
  logic [2:0][39:0]  link_time;
  logic [2:0]        link_ready;

  assign link_ready = {link2_ready, link1_ready, link0_ready};


  dfe_link_reader u_link_reader0 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .link_enable(link_enable[0]),
    .link_bandwidth(link_bandwidth[0]),
    .slot_lane(slot_lane[0]),
    .slot_used(slot_used[0]),
    .start(link_start[0]),
    .start_join(link_join),
    .defer(link_defer[0]),
    .start_target(link_target),
    .slot_ready(slot_ready[0]),
    .anchor_valid(anchor_valid[0]),
    .anchor_time(anchor_time[0]),
    .anchor_lost(anchor_lost[0]),
    .deferred(link_deferred[0]),
    .beat_time(link_beat_time[0]),
    .us_start_cycle(us_start_cycle),
    .us_start_tsf(us_start_tsf),
    .find_request(find_request[0]),
    .find_grant(find_grant[0]),
    .find_lane(find_lane[0]),
    .find_time(find_time[0]),
    .find_bandwidth(find_bandwidth[0]),
    .find_period(find_period[0]),
    .find_active(find_active[0]),
    .find_closed(find_closed[0]),
    .find_position(find_position[0]),
    .find_offset(find_offset[0]),
    .find_abort(find_abort[0]),
    .finder_busy(finder_busy[0]),
    .finder_done(finder_done[0]),
    .finder_found(finder_found),
    .finder_lost(finder_lost),
    .finder_hole(finder_hole),
    .finder_shift(finder_shift),
    .finder_offset(finder_offset),
    .finder_end_valid(finder_end_valid),
    .finder_end_word(finder_end_word),
    .finder_sample_time(finder_sample_time),
    .finder_period_valid(finder_period_valid),
    .finder_period(finder_period),
    .tag_event(tag_event),
    .tag_event_lane(tag_event_lane),
    .lane_restart(lane_restart),
    .lane_flush(lane_flush),
    .rd_valid(rd_valid[0]),
    .rd_lane(rd_lane[0]),
    .rd_word(rd_word[0]),
    .rd_grant(rd_grant[0]),
    .rd_data(rd_data[0]),
    .wr_pointer(wr_pointer),
    .link_data(link_data[0]),
    .link_valid(link_valid[0]),
    .link_lane_mask(link_lane_mask[0]),
    .link_time(link_time[0]),
    .link_ready(link_ready[0]),
    .overrun(link_overrun[0]),
    .running(link_running[0]),
    .searching(link_searching[0]),
    .reference_active(reference_active[0])
  );


  dfe_link_reader u_link_reader1 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .link_enable(link_enable[1]),
    .link_bandwidth(link_bandwidth[1]),
    .slot_lane(slot_lane[1]),
    .slot_used(slot_used[1]),
    .start(link_start[1]),
    .start_join(link_join),
    .defer(link_defer[1]),
    .start_target(link_target),
    .slot_ready(slot_ready[1]),
    .anchor_valid(anchor_valid[1]),
    .anchor_time(anchor_time[1]),
    .anchor_lost(anchor_lost[1]),
    .deferred(link_deferred[1]),
    .beat_time(link_beat_time[1]),
    .us_start_cycle(us_start_cycle),
    .us_start_tsf(us_start_tsf),
    .find_request(find_request[1]),
    .find_grant(find_grant[1]),
    .find_lane(find_lane[1]),
    .find_time(find_time[1]),
    .find_bandwidth(find_bandwidth[1]),
    .find_period(find_period[1]),
    .find_active(find_active[1]),
    .find_closed(find_closed[1]),
    .find_position(find_position[1]),
    .find_offset(find_offset[1]),
    .find_abort(find_abort[1]),
    .finder_busy(finder_busy[1]),
    .finder_done(finder_done[1]),
    .finder_found(finder_found),
    .finder_lost(finder_lost),
    .finder_hole(finder_hole),
    .finder_shift(finder_shift),
    .finder_offset(finder_offset),
    .finder_end_valid(finder_end_valid),
    .finder_end_word(finder_end_word),
    .finder_sample_time(finder_sample_time),
    .finder_period_valid(finder_period_valid),
    .finder_period(finder_period),
    .tag_event(tag_event),
    .tag_event_lane(tag_event_lane),
    .lane_restart(lane_restart),
    .lane_flush(lane_flush),
    .rd_valid(rd_valid[1]),
    .rd_lane(rd_lane[1]),
    .rd_word(rd_word[1]),
    .rd_grant(rd_grant[1]),
    .rd_data(rd_data[1]),
    .wr_pointer(wr_pointer),
    .link_data(link_data[1]),
    .link_valid(link_valid[1]),
    .link_lane_mask(link_lane_mask[1]),
    .link_time(link_time[1]),
    .link_ready(link_ready[1]),
    .overrun(link_overrun[1]),
    .running(link_running[1]),
    .searching(link_searching[1]),
    .reference_active(reference_active[1])
  );


  dfe_link_reader u_link_reader2 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .link_enable(link_enable[2]),
    .link_bandwidth(link_bandwidth[2]),
    .slot_lane(slot_lane[2]),
    .slot_used(slot_used[2]),
    .start(link_start[2]),
    .start_join(link_join),
    .defer(link_defer[2]),
    .start_target(link_target),
    .slot_ready(slot_ready[2]),
    .anchor_valid(anchor_valid[2]),
    .anchor_time(anchor_time[2]),
    .anchor_lost(anchor_lost[2]),
    .deferred(link_deferred[2]),
    .beat_time(link_beat_time[2]),
    .us_start_cycle(us_start_cycle),
    .us_start_tsf(us_start_tsf),
    .find_request(find_request[2]),
    .find_grant(find_grant[2]),
    .find_lane(find_lane[2]),
    .find_time(find_time[2]),
    .find_bandwidth(find_bandwidth[2]),
    .find_period(find_period[2]),
    .find_active(find_active[2]),
    .find_closed(find_closed[2]),
    .find_position(find_position[2]),
    .find_offset(find_offset[2]),
    .find_abort(find_abort[2]),
    .finder_busy(finder_busy[2]),
    .finder_done(finder_done[2]),
    .finder_found(finder_found),
    .finder_lost(finder_lost),
    .finder_hole(finder_hole),
    .finder_shift(finder_shift),
    .finder_offset(finder_offset),
    .finder_end_valid(finder_end_valid),
    .finder_end_word(finder_end_word),
    .finder_sample_time(finder_sample_time),
    .finder_period_valid(finder_period_valid),
    .finder_period(finder_period),
    .tag_event(tag_event),
    .tag_event_lane(tag_event_lane),
    .lane_restart(lane_restart),
    .lane_flush(lane_flush),
    .rd_valid(rd_valid[2]),
    .rd_lane(rd_lane[2]),
    .rd_word(rd_word[2]),
    .rd_grant(rd_grant[2]),
    .rd_data(rd_data[2]),
    .wr_pointer(wr_pointer),
    .link_data(link_data[2]),
    .link_valid(link_valid[2]),
    .link_lane_mask(link_lane_mask[2]),
    .link_time(link_time[2]),
    .link_ready(link_ready[2]),
    .overrun(link_overrun[2]),
    .running(link_running[2]),
    .searching(link_searching[2]),
    .reference_active(reference_active[2])
  );


  assign link0_data = link_data[0];
  assign link0_valid = link_valid[0];
  assign link0_lane_mask = link_lane_mask[0];
  assign link0_time = link_time[0];

  assign link1_data = link_data[1];
  assign link1_valid = link_valid[1];
  assign link1_lane_mask = link_lane_mask[1];
  assign link1_time = link_time[1];

  assign link2_data = link_data[2];
  assign link2_valid = link_valid[2];
  assign link2_lane_mask = link_lane_mask[2];
  assign link2_time = link_time[2];

endmodule
