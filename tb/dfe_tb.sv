// Top-level testbench of dfe_top
module dfe_tb;

  import dfe_tb_pkg::*;

  // clocks, resets and the microsecond tick
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic tsf_tick = 1'b0;
  logic clk_cfg_out;

  // converter ports
  logic adc_clk [LANES];
  logic adc_rst_n [LANES];
  logic adc_valid [LANES];
  logic [95:0] adc_data [LANES];

  // link ports
  logic [127:0] link_data [LINKS];
  logic link_valid [LINKS];
  logic link_ready [LINKS];
  logic [3:0] link_lane_mask [LINKS];
  logic [39:0] link_time [LINKS];
  logic link_boundary [LINKS];

  // AXI4-Lite
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;

  // scan held off
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  dfe_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .adc_clk0(adc_clk[0]),
    .adc0_rst_n(adc_rst_n[0]),
    .adc0_valid(adc_valid[0]),
    .adc0_data(adc_data[0]),
    .adc_clk1(adc_clk[1]),
    .adc1_rst_n(adc_rst_n[1]),
    .adc1_valid(adc_valid[1]),
    .adc1_data(adc_data[1]),
    .adc_clk2(adc_clk[2]),
    .adc2_rst_n(adc_rst_n[2]),
    .adc2_valid(adc_valid[2]),
    .adc2_data(adc_data[2]),
    .adc_clk3(adc_clk[3]),
    .adc3_rst_n(adc_rst_n[3]),
    .adc3_valid(adc_valid[3]),
    .adc3_data(adc_data[3]),
    .adc_clk4(adc_clk[4]),
    .adc4_rst_n(adc_rst_n[4]),
    .adc4_valid(adc_valid[4]),
    .adc4_data(adc_data[4]),
    .adc_clk5(adc_clk[5]),
    .adc5_rst_n(adc_rst_n[5]),
    .adc5_valid(adc_valid[5]),
    .adc5_data(adc_data[5]),
    .adc_clk6(adc_clk[6]),
    .adc6_rst_n(adc_rst_n[6]),
    .adc6_valid(adc_valid[6]),
    .adc6_data(adc_data[6]),
    .adc_clk7(adc_clk[7]),
    .adc7_rst_n(adc_rst_n[7]),
    .adc7_valid(adc_valid[7]),
    .adc7_data(adc_data[7]),
    .link0_data(link_data[0]),
    .link0_valid(link_valid[0]),
    .link0_ready(link_ready[0]),
    .link0_lane_mask(link_lane_mask[0]),
    .link0_time(link_time[0]),
    .link0_boundary(link_boundary[0]),
    .link1_data(link_data[1]),
    .link1_valid(link_valid[1]),
    .link1_ready(link_ready[1]),
    .link1_lane_mask(link_lane_mask[1]),
    .link1_time(link_time[1]),
    .link1_boundary(link_boundary[1]),
    .link2_data(link_data[2]),
    .link2_valid(link_valid[2]),
    .link2_ready(link_ready[2]),
    .link2_lane_mask(link_lane_mask[2]),
    .link2_time(link_time[2]),
    .link2_boundary(link_boundary[2]),
    .clk_cfg_out(clk_cfg_out),
    .rst_cfg_n(rst_cfg_n),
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
    .tsf_tick(tsf_tick),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench components
  dfe_axi_master axi (
    .clk(clk_cfg_out),
    .awaddr(axi_awaddr),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .araddr(axi_araddr),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_converter
    dfe_adc_driver u_driver (
      .lane(l),
      .adc_clk(adc_clk[l]),
      .adc_rst_n(adc_rst_n[l]),
      .adc_valid(adc_valid[l]),
      .adc_data(adc_data[l])
    );
  end

  for (genvar n = 0; n < LINKS; n++) begin : gen_link
    dfe_link_monitor u_monitor (
      .clk(clk_core),
      .link(n),
      .data(link_data[n]),
      .valid(link_valid[n]),
      .lane_mask(link_lane_mask[n]),
      .time_stamp(link_time[n]),
      .ready(link_ready[n])
    );
  end

  // alignment by reference sample, on in the runs that ask for it
  logic [2:0] link_taken;

  for (genvar n = 0; n < LINKS; n++) begin : gen_taken
    assign link_taken[n] = link_valid[n] === 1'b1 && link_ready[n] === 1'b1;
  end

  dfe_align_checker u_align (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .tsf_tick(tsf_tick),
    .link_taken(link_taken),
    .link_time_stamp(link_time)
  );

  // run selection and timing
  string test_name;
  realtime stated_period_ns;
  realtime watchdog_ns;
  logic [32:0] sample_buffer [MAX_SAMPLES];
  logic [96:0] beat_buffer [MAX_BEATS];
  bit links_started_together = 1'b0;
  bit converter_phases_set = 1'b0;
  bit pair_checked [LINKS][LINKS];
  realtime pair_worst_ns = 0.0;
  realtime cfg_reset_fall = -1.0;
  realtime core_reset_fall = -1.0;
  int cfg_edges_in_reset = 0;
  int cfg_edges_after_release = 99;
  int core_edges_in_reset = 0;
  int core_edges_after_release = 99;
  int latency_worst = -1;

  // Edges are placed at exact multiples of the half period, so that rounding to the
  // time precision never accumulates into the measured rates.
  initial begin
    realtime origin;
    longint edge_count;
    wait (core_period_ns > 0.0);
    origin = $realtime;
    edge_count = 0;
    forever begin
      edge_count++;
      #(origin + edge_count * core_period_ns / 2.0 - $realtime);
      clk_core = !clk_core;
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
  end

  // Ticks 1 us apart, 4 ns wide, so each microsecond of linkN_time is 1,000 ns of bench time
  initial begin
    tsf_running = 1'b1;
    wait (core_period_ns > 0.0);
    #(310.0);
    forever begin
      tsf_tick = tsf_running;
      #(4.0);
      tsf_tick = 1'b0;
      #(996.0);
    end
  end

  always @(posedge tsf_tick or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tsf_ticks = 0;
    end else begin
      tsf_ticks++;
    end
  end

  // Handshake outputs stay low from the third edge after a reset falls to the fifth after it rises
  always @(posedge clk_cfg_out) begin
    if (!rst_cfg_n) begin
      cfg_edges_in_reset++;
      cfg_edges_after_release = 0;
    end else begin
      cfg_edges_in_reset = 0;
      if (cfg_edges_after_release < 99) begin
        cfg_edges_after_release++;
      end
    end
    if ((!rst_cfg_n && cfg_edges_in_reset >= 3) || (rst_cfg_n && cfg_edges_after_release <= 5)) begin
      check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0 && axi_bvalid === 1'b0
            && axi_rvalid === 1'b0, "AXI handshake output high while the register block is in reset");
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges_in_reset++;
      core_edges_after_release = 0;
    end else begin
      core_edges_in_reset = 0;
      if (core_edges_after_release < 99) begin
        core_edges_after_release++;
      end
    end
    if ((!rst_core_n && core_edges_in_reset >= 3) || (rst_core_n && core_edges_after_release <= 5)) begin
      for (int n = 0; n < LINKS; n++) begin
        check(link_valid[n] === 1'b0, $sformatf("link %0d valid while the core is in reset", n));
      end
    end
  end

  // Air-time difference of every pair of links, at the start and at every block
  always @(negedge clk_core) begin
    for (int x = 0; x < LINKS; x++) begin
      if (link_block_event[x] && link_aligned[x]) begin
        for (int y = 0; y < LINKS; y++) begin
          if (y != x && link_checking[y] && link_aligned[y]) begin
            check_pair(x, y);
          end
        end
      end
    end
  end

  function automatic realtime sample_period(int link);
    return ADC_PERIOD_NS * (1 << link_bandwidth[link]);
  endfunction

  function automatic void check_pair(int x, int y);
    realtime window;
    realtime difference;
    window = sample_period(x) > sample_period(y) ? sample_period(x) : sample_period(y);

    // The first beats of links started together carry times within one sample, and a
    // core cycle for the rounding of each.
    if (links_started_together && !pair_checked[x][y]) begin
      pair_checked[x][y] = 1'b1;
      pair_checked[y][x] = 1'b1;
      difference = link_first_stated_time[x] - link_first_stated_time[y];
      check(difference <= window + core_period_ns && -difference <= window + core_period_ns,
            $sformatf("links %0d and %0d start %0.3f ns apart", x, y, difference));
    end

    // air time against the stated time of each link
    difference = (link_air_time[x] - link_stated_time[x]) - (link_air_time[y] - link_stated_time[y]);
    if (difference > pair_worst_ns) begin
      pair_worst_ns = difference;
    end
    if (-difference > pair_worst_ns) begin
      pair_worst_ns = -difference;
    end
    check(difference <= window && -difference <= window,
          $sformatf("links %0d and %0d differ by %0.3f ns in air time at equal linkN_time", x, y, difference));
  endfunction

  // vectors
  task automatic load_beats(int lane, string path = "");
    if (path == "") begin
      path = $sformatf("tests/cases/lane%0d_adc.hex", lane);
    end
    foreach (beat_buffer[i]) begin
      beat_buffer[i] = {1'b1, 96'h0};
    end
    $readmemh(path, beat_buffer);
    adc_beat_count[lane] = 0;
    while (adc_beat_count[lane] < MAX_BEATS && !beat_buffer[adc_beat_count[lane]][96]) begin
      adc_beats[lane][adc_beat_count[lane]] = beat_buffer[adc_beat_count[lane]][95:0];
      adc_beat_count[lane]++;
    end
    check(adc_beat_count[lane] > 0, $sformatf("no converter beats in %s", path));
  endtask

  // A file may start at an address line, so the samples fill sample_buffer from first to count.
  task automatic load_samples(string path, output int first, output int count);
    foreach (sample_buffer[i]) begin
      sample_buffer[i] = {1'b1, 32'h0};
    end
    $readmemh(path, sample_buffer);
    first = 0;
    while (first < MAX_SAMPLES && sample_buffer[first][32]) begin
      first++;
    end
    count = first;
    while (count < MAX_SAMPLES && !sample_buffer[count][32]) begin
      count++;
    end
    check(count > first, $sformatf("no samples in %s", path));
  endtask

  // code 0 from the lane's own stream, reduced bandwidths with every decimation phase
  task automatic load_expected(int lane, int bandwidth);
    int first;
    int count;
    if (bandwidth == 0) begin
      load_samples($sformatf("tests/cases/lane%0d_bw0.hex", lane), first, count);
    end else begin
      load_samples($sformatf("tests/cases/lane%0d_bw%0d_phases.hex", lane, bandwidth), first, count);
    end
    for (int i = first; i < count; i++) begin
      expected[lane][bandwidth][i] = sample_buffer[i][31:0];
    end
    expected_first[lane][bandwidth] = first;
    expected_count[lane][bandwidth] = count;
  endtask

  // A coefficient pair: set A replaces the code 0 stream, set B is the second set
  task automatic load_coefficient_pair(int lane, int pair);
    int first;
    int count;
    load_samples($sformatf("tests/cases/lane%0d_coef%0da.hex", lane, pair), first, count);
    for (int i = first; i < count; i++) begin
      expected[lane][0][i] = sample_buffer[i][31:0];
    end
    expected_first[lane][0] = first;
    expected_count[lane][0] = count;
    load_samples($sformatf("tests/cases/lane%0d_coef%0db.hex", lane, pair), first, count);
    for (int i = first; i < count; i++) begin
      second_set[lane][i] = sample_buffer[i][31:0];
    end
    second_count[lane] = count;
  endtask

  // bitmaps A0 B0 A1 B1 A2 B2
  logic [15:0] coefficient_bitmaps [6];

  // small steps
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic set_lane(int lane, bit enable, int link, int slot);
    axi.write(REG_LANE_CFG + 12'(4 * lane), {22'h0, 2'(slot), 2'h0, 2'(link), 3'h0, enable});
  endtask

  task automatic set_link(int link, bit enable, int bandwidth, logic [15:0] bitmap);
    axi.write(REG_LINK_CFG + 12'(4 * link), {bitmap, 9'h0, 3'(bandwidth), 3'h0, enable});
  endtask

  task automatic read_time(output logic [39:0] value);
    logic [31:0] low;
    logic [31:0] high;
    axi.read(REG_TIME_LO, low);
    axi.read(REG_TIME_HI, high);
    value = {high[7:0], low};
  endtask

  // start every enabled link at the current time plus a lead in microseconds
  task automatic start_links(int lead_us);
    logic [39:0] now;
    logic [39:0] start;
    read_time(now);
    start = now + (40'(lead_us) << 11);
    axi.write(REG_START_TIME_LO, start[31:0]);
    axi.write(REG_START_TIME_HI, {24'h0, start[39:32]});
    axi.write(REG_CONTROL, 32'h1);
  endtask

  task automatic stop_links();
    axi.write(REG_CONTROL, 32'h2);
  endtask

  // Both resets fall a little after a core edge, or before the first one. A reset that is
  // low from time 0 has no falling edge, and its asynchronous clear would then wait for the
  // first clock edge, which gate-level runs from random states show.
  task automatic assert_resets();
    if (core_period_ns > 0.0) begin
      @(posedge clk_core);
    end
    #(0.1);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
  endtask

  // power-up with every converter clock at its own phase
  task automatic power_up(realtime period);
    if (rst_core_n || rst_cfg_n) begin
      assert_resets();
    end
    core_period_ns = period;
    for (int l = 0; l < LANES; l++) begin
      if (!converter_phases_set) begin
        adc_phase_ns[l] = 0.13 + 0.37 * l;
      end
      adc_clock_on[l] = 1'b1;
      adc_clock_parked[l] = 1'b0;
      adc_reset[l] = 1'b1;
    end
    for (int n = 0; n < LINKS; n++) begin
      link_boundary[n] = 1'b0;
      link_ready_mode[n] = READY_HIGH;
      link_earliest_air_time[n] = 0.0;
      for (int s = 0; s < SLOTS; s++) begin
        link_slot_lane[n][s] = -1;
      end
    end
    #(40.0);
    for (int l = 0; l < LANES; l++) begin
      adc_reset[l] = 1'b0;
    end
    #(10.0);
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #(0.1);
    rst_core_n = 1'b1;
    wait_cycles(20);
  endtask

  // map a lane to a slot in the design and in the monitor
  task automatic map_lane(int lane, int link, int slot);
    set_lane(lane, 1'b1, link, slot);
    link_slot_lane[link][slot] = lane;
  endtask

  task automatic enable_link(int link, int bandwidth, logic [15:0] bitmap);
    set_link(link, 1'b1, bandwidth, bitmap);
    link_bandwidth[link] = bandwidth;
    link_checking[link] = 1'b1;
  endtask

  // converters send from beat 0 so that the lane's stream starts with the model's
  task automatic start_converters(logic [LANES-1:0] lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        for (int b = 0; b < MAX_BEATS; b++) begin
          beat_time[l][b] = 0.0;
        end
        adc_next_beat[l] = 0;
        adc_sending[l] = 1'b1;
      end
    end
  endtask

  task automatic stop_converters(logic [LANES-1:0] lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        adc_sending[l] = 1'b0;
      end
    end
  endtask

  // Converter clocks of lanes that a run leaves idle are stopped once their resets have
  // settled, which shortens the simulation. Every run clears the set at power-up.
  task automatic park_converters(logic [LANES-1:0] lanes);
    #(50.0);
    for (int l = 0; l < LANES; l++) begin
      adc_clock_parked[l] = lanes[l];
    end
  endtask

  // forget the monitors' records before a new start
  task automatic restart_monitors();
    for (int n = 0; n < LINKS; n++) begin
      link_record_restarts[n]++;
      link_beats[n] = 0;
      for (int x = 0; x < LINKS; x++) begin
        pair_checked[n][x] = 1'b0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_restarts[l]++;
    end
  endtask

  function automatic bit slot_found(int link, int slot);
    return link_lock_count[link][slot] > 0;
  endfunction

  // wait until every mapped slot of the given links has been found
  task automatic wait_found(logic [LINKS-1:0] links, int timeout_cycles, string what);
    bit done;
    int cycles;
    cycles = 0;
    do begin
      wait_cycles(16);
      cycles += 16;
      done = 1'b1;
      for (int n = 0; n < LINKS; n++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (links[n] && link_slot_lane[n][s] >= 0 && !slot_found(n, s)) begin
            done = 1'b0;
          end
        end
      end
    end while (!done && cycles < timeout_cycles);
    check(done, $sformatf("%s: slots not found within %0d cycles", what, timeout_cycles));
    $display("%s: slots found after %0d cycles", what, cycles);
  endtask

  task automatic clear_lock_counts();
    for (int n = 0; n < LINKS; n++) begin
      for (int s = 0; s < SLOTS; s++) begin
        link_lock_count[n][s] = 0;
      end
    end
  endtask

  task automatic expect_status(logic [31:0] value, string what);
    logic [31:0] status;
    axi.read(REG_STATUS, status);
    check(status == value, $sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, value));
  endtask

  task automatic pulse_boundary(int link);
    @(posedge clk_core);
    #(0.1);
    link_boundary[link] = 1'b1;
    @(posedge clk_core);
    #(0.1);
    link_boundary[link] = 1'b0;
  endtask

  // all resets low, every converter quiet, monitors cleared
  task automatic reset_everything();
    stop_converters('1);
    for (int n = 0; n < LINKS; n++) begin
      link_checking[n] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        link_slot_lane[n][s] = -1;
        link_use_second_set[n][s] = 1'b0;
        link_switched[n][s] = 1'b0;
        link_mask_forbidden[n][s] = 1'b0;
      end
    end
    assert_resets();
    #(50.0);
    restart_monitors();
    clear_lock_counts();
  endtask

  // sustained traffic on every lane at 320 MHz, with clk_core 0.6% slow
  task automatic run_workload();
    longint start_cycle;
    longint start_samples [LANES];
    realtime lane_rate;
    realtime lowest_rate;
    realtime beat_cycles;
    realtime slowest_link;

    power_up(stated_period_ns * 1.006);
    for (int n = 0; n < LINKS; n++) begin
      enable_link(n, 0, LINK_BITMAP);
    end
    for (int l = 0; l < 4; l++) begin
      map_lane(l, 0, l);
    end
    for (int l = 4; l < 7; l++) begin
      map_lane(l, 1, l - 4);
    end
    map_lane(7, 2, 0);
    wait_cycles(100);
    start_converters('1);

    // A start takes only the links whose lanes are ready, so every lane closes its two
    // blocks before the start is written.
    wait_cycles(1500);
    links_started_together = 1'b1;
    start_links(2);
    wait_found('1, 12000, "workload start");

    // A start picks from closed blocks, so each reader begins a block or more behind its
    // writers and delivers faster than they write until it has caught up. The window
    // opens after that, so that it measures the sustained rate.
    wait_cycles(2000);

    // measurement window of 20 blocks per lane
    start_cycle = core_cycle;
    for (int l = 0; l < LANES; l++) begin
      start_samples[l] = adc_samples_sent[l];
    end
    for (int n = 0; n < LINKS; n++) begin
      link_window_beats[n] = 0;
      link_window_first_cycle[n] = -1;
      link_window_open[n] = 1'b1;
    end
    while (adc_next_beat[0] < 6300 && (link_window_beats[0] < 2600 || link_window_beats[1] < 2600
                                       || link_window_beats[2] < 2600)) begin
      @(posedge clk_core);
    end
    for (int n = 0; n < LINKS; n++) begin
      link_window_open[n] = 1'b0;
    end

    lowest_rate = 1.0e9;
    for (int l = 0; l < LANES; l++) begin
      lane_rate = real'(adc_samples_sent[l] - start_samples[l]) / real'(core_cycle - start_cycle);
      if (lane_rate < lowest_rate) begin
        lowest_rate = lane_rate;
      end
    end
    slowest_link = 0.0;
    for (int n = 0; n < LINKS; n++) begin
      check(link_window_beats[n] >= 20 * 128,
            $sformatf("link %0d delivered %0d beats in the window", n, link_window_beats[n]));
      beat_cycles = real'(link_last_beat_cycle[n] - link_window_first_cycle[n]) / real'(link_window_beats[n] - 1);
      if (beat_cycles > slowest_link) begin
        slowest_link = beat_cycles;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (link_slot_lane[n][s] >= 0) begin
          check(link_lock_count[n][s] == 1,
                $sformatf("link %0d slot %0d was found %0d times", n, s, link_lock_count[n][s]));
        end
      end
    end

    // no sample lost: no FIFO overflow and no overrun
    expect_status(32'h0, "workload");
    $display("FIGURE lane_samples_per_cycle %0.4f", lowest_rate);
    $display("FIGURE link_cycles_per_beat %0.4f", slowest_link);
    $display("alignment: worst pair difference %0.3f ns", pair_worst_ns);
    check(lowest_rate >= 1.21, "lane throughput below 1.21 samples per core cycle");
    check(slowest_link <= 3.32, "link slower than 3.32 core cycles per beat");
  endtask

  // Three links at the given codes. A hold of ready makes a link's reader trail the air
  // by up to the given number of cycles, so its times pass through every microsecond of
  // the conversion history and past its oldest one.
  task automatic bandwidth_phase(int bandwidth0, int bandwidth1, int bandwidth2, int lead_us, int run_beats,
                                 int hold0 = 0, int hold1 = 0, int hold2 = 0, int restart_beat = -1,
                                 bit window_edge = 1'b0);
    int bandwidths [LINKS];
    int holds [LINKS];
    int slowest;
    int ready_cycles;
    bandwidths = '{bandwidth0, bandwidth1, bandwidth2};
    holds = '{hold0, hold1, hold2};
    power_up(stated_period_ns);
    for (int n = 0; n < LINKS; n++) begin
      enable_link(n, bandwidths[n], LINK_BITMAP);
    end
    for (int l = 0; l < LANES; l++) begin
      map_lane(l, l / 3, l % 3);
    end
    if (window_edge) begin
      wait_cycles(300);
      start_window_edge();
    end else begin
      wait_cycles(100);
      start_converters('1);
    end

    // A start takes only the links whose lanes are ready, so it is written once the
    // slowest link's lanes have closed two blocks, at about the same start time as before.
    slowest = bandwidth0;
    if (bandwidth1 > slowest) begin
      slowest = bandwidth1;
    end
    if (bandwidth2 > slowest) begin
      slowest = bandwidth2;
    end
    ready_cycles = (256 << slowest) * 425 / 128 + 1500;
    wait_cycles(ready_cycles);
    links_started_together = 1'b1;
    start_links(lead_us > ready_cycles / 1062 + 1 ? lead_us - ready_cycles / 1062 : 1);
    wait_found('1, lead_us * 1100 + 8000, "bandwidth mix start");
    if (window_edge) begin
      check_window_pick();
    end

    for (int n = 0; n < LINKS; n++) begin
      if (holds[n] > 0) begin
        fork
          automatic int link = n;
          begin
            link_ready_mode[link] = READY_LOW;
            wait_cycles(holds[link]);
            link_ready_mode[link] = READY_HIGH;
          end
        join_none
      end
    end
    wait (adc_next_beat[0] >= run_beats);
    expect_status(32'h0, $sformatf("bandwidth mix %0d/%0d/%0d", bandwidth0, bandwidth1, bandwidth2));
    $display("bandwidth mix codes %0d/%0d/%0d: worst pair difference %0.3f ns", bandwidth0, bandwidth1, bandwidth2,
             pair_worst_ns);
    if (restart_beat >= 0) begin
      restart_in_converter_reset(bandwidths, restart_beat);
    end
    reset_everything();
    pair_worst_ns = 0.0;
  endtask

  // Links stopped and started again at a time a little behind the writers, with converter 6
  // reset as the start runs. Lane 6 is link 2's reference, so its block is closed early after
  // the start time was written and before link 2 searches. Link 2 must still take the time
  // that the first two links give it, and lane 6 is found again in its next block.
  //
  // Lane 6 keeps its first beat soon after the converter starts, so its blocks begin near
  // multiples of the block span, and the sequence starts at the given beat of a block. It
  // takes about 110 beats to reach the reset.
  task automatic restart_in_converter_reset(int bandwidths [LINKS], int restart_beat);
    localparam int LANE = 6;
    localparam int BEHIND_CYCLES = 200;
    int block_beats;
    logic [39:0] now;
    logic [39:0] start;

    block_beats = 128 << bandwidths[2];
    wait (adc_next_beat[LANE] % block_beats == restart_beat);

    stop_links();
    wait_cycles(50);
    restart_monitors();
    clear_lock_counts();
    for (int n = 0; n < LINKS; n++) begin
      enable_link(n, bandwidths[n], LINK_BITMAP);
    end
    links_started_together = 1'b1;

    // start time in the past, well inside one block of the fastest link
    read_time(now);
    start = now;
    if (int'(now[10:0]) >= BEHIND_CYCLES) begin
      start[10:0] = now[10:0] - 11'(BEHIND_CYCLES);
    end else begin
      start[39:11] = now[39:11] - 29'd1;
      start[10:0] = 11'(1062 + int'(now[10:0]) - BEHIND_CYCLES);
    end
    axi.write(REG_START_TIME_LO, start[31:0]);
    axi.write(REG_START_TIME_HI, {24'h0, start[39:32]});
    fork
      axi.write(REG_CONTROL, 32'h1);
      begin
        @(posedge axi_bvalid);
        adc_reset[LANE] = 1'b1;
        @(posedge adc_clk[LANE]);
        #(1.0);
        adc_reset[LANE] = 1'b0;
        wait_cycles(100);
        lane_restarts[LANE]++;
      end
    join
    wait_found('1, 4000, "start in a converter reset");
    expect_status(32'h0, "start in a converter reset");
  endtask

  // The restart of bandwidth_mix with the reset early in lane 6's block, before the block's
  // tag is complete. Link 2 must find its slots as in bandwidth_mix. At beat 64 link 2's
  // start time lies in the block that the reset closes, and at beat 16 it lies before that
  // block, in data that the lane wrote before its restart, where link 2 keeps the time of
  // the first two links and finds lane 6 again in its next block.
  task automatic run_start_reset();
    int restart_beat;
    if ($value$plusargs("restart_beat=%d", restart_beat)) begin
      bandwidth_phase(3, 1, 2, 7, 1500, 0, 0, 0, restart_beat);
    end else begin
      bandwidth_phase(3, 1, 2, 7, 1500, 0, 0, 0, 64);
      bandwidth_phase(3, 1, 2, 7, 1500, 0, 0, 0, 16);
    end
  endtask

  // Reference lanes of the code 4 phase. Lane 3 starts 3 beats after lane 0 and lane 6
  // starts 9 beats after it, at a converter phase that puts the middle of link 2's window
  // (halfway between the samples of links 0 and 1) 1/32 core cycle past the midpoint of two
  // lane 6 samples. Every lane is built before its first beat, so its samples start at
  // its beat 0, and the samples of links 1 and 2 lie 10.485 ns and 30.213 ns after link 0's.
  // Link 2 must pick the later sample. A window edge one step of 2^code/128 cycle short
  // moves the middle by 1/16 cycle at code 4, and the pick by a whole sample.
  localparam int WINDOW_EDGE_BEATS [2] = '{3, 9};

  function automatic realtime window_edge_phase(realtime core_period);
    realtime second;
    second = WINDOW_EDGE_BEATS[0] * ADC_PERIOD_NS + 0.37 * 3;
    return 0.13 + second / 2 + 8 * ADC_PERIOD_NS - core_period / 32 - WINDOW_EDGE_BEATS[1] * ADC_PERIOD_NS;
  endfunction

  task automatic start_window_edge();
    start_converters(8'b1011_0111);
    wait (adc_next_beat[0] == WINDOW_EDGE_BEATS[0] + 1);
    start_converters(8'b0000_1000);
    wait (adc_next_beat[0] == WINDOW_EDGE_BEATS[1] + 1);
    start_converters(8'b0100_0000);
  endtask

  // Link 2 must take the lane 6 sample nearest the middle of the first samples of links 0
  // and 1, in true time. With ideal clocks the tags carry only their rounding of 1/128
  // cycle, far less than the 1/32 cycle by which the middle passes the midpoint. The case
  // is also checked to sit within 1/16 cycle of the midpoint, since a lane that dropped its
  // first beats would move its samples by whole beats and the pick would test nothing.
  task automatic check_window_pick();
    realtime period;
    realtime middle;
    realtime distance;
    realtime corner;
    period = sample_period(2);
    middle = (link_first_air_time[0][0] + link_first_air_time[1][0]) / 2;
    distance = link_first_air_time[2][0] - middle;
    corner = (period / 2 - (distance < 0.0 ? -distance : distance)) / core_period_ns;
    $display("window edge: links 1 and 2 start %0.3f and %0.3f ns after link 0, the middle %0.4f cycles inside",
             link_first_air_time[1][0] - link_first_air_time[0][0], link_first_air_time[2][0] - link_first_air_time[0][0],
             corner);
    check(corner > -1.0 / 16 && corner < 1.0 / 16,
          $sformatf("window edge: the middle lies %0.4f cycles from the midpoint of two lane 6 samples", corner));
    check(corner > 0.0,
          $sformatf("window edge: link 2 starts %0.3f ns from the middle of its window, more than half a sample",
                    distance));
  endtask

  // Every lane runs at codes 1 to 3 in turn, then all at code 4, and last a link at code 4
  // starts ahead of one at code 0.
  task automatic run_bandwidth_mix();
    for (int l = 0; l < LANES; l++) begin
      adc_phase_ns[l] = 0.13 + 0.37 * l;
    end
    adc_phase_ns[6] = window_edge_phase(stated_period_ns);
    converter_phases_set = 1'b1;
    bandwidth_phase(1, 2, 3, 7, 6300, 4700, 0, 10000);
    bandwidth_phase(2, 3, 1, 7, 3200);
    bandwidth_phase(3, 1, 2, 7, 3000, 0, 0, 0, 320);
    bandwidth_phase(4, 4, 4, 14, 4900, 0, 0, 0, -1, 1'b1);
    narrow_then_wide_phase();
  endtask

  // Link 0 at 20 MHz starts first and link 2 at 320 MHz second, with link 1 disabled. Lane
  // 0 opens its third block 12.4 us after its first beat, so a start 13.4 us after that beat
  // falls 1 us into a block that is still open, and link 0's position is extrapolated.
  task automatic narrow_then_wide_phase();
    power_up(stated_period_ns);
    enable_link(0, 4, LINK_BITMAP);
    enable_link(2, 0, LINK_BITMAP);
    for (int l = 0; l < 4; l++) begin
      map_lane(l, 0, l);
      map_lane(l + 4, 2, l);
    end
    wait_cycles(100);
    start_converters('1);
    links_started_together = 1'b1;
    wait (beat_time[0][0] > 0.0);
    #(beat_time[0][0] + 400.0 - $realtime);
    start_links(13);
    wait_found(3'b101, 22000, "narrow then wide start");

    wait (adc_next_beat[0] >= 8000);
    expect_status(32'h0, "bandwidth mix 4/off/0");
    $display("bandwidth mix codes 4/off/0: worst pair difference %0.3f ns", pair_worst_ns);
    reset_everything();
    pair_worst_ns = 0.0;
  endtask

  // common start for the runs at 320 MHz
  task automatic start_320(int lead_us);
    power_up(stated_period_ns);
    for (int n = 0; n < LINKS; n++) begin
      enable_link(n, 0, LINK_BITMAP);
    end
    for (int l = 0; l < 4; l++) begin
      map_lane(l, 0, l);
    end
    map_lane(4, 1, 0);
    map_lane(5, 1, 1);
    map_lane(6, 2, 0);
    map_lane(7, 2, 1);
    wait_cycles(100);
    start_converters('1);
    wait_cycles(1500);
    links_started_together = 1'b1;
    start_links(lead_us);
    wait_found('1, 12000, "start");
  endtask

  // each reset alone in mid-traffic
  task automatic run_resets();
    int locks [LINKS][SLOTS];
    int reset_group [LANES] = '{0, 1, 2, 3, 0, 1, 0, 1};
    logic [31:0] value;
    logic [39:0] time_before;
    logic [39:0] time_after;
    longint beats_at_release;
    int cfg_edges;

    start_320(2);
    wait_cycles(400);

    // converter 2 alone: slot 2 of link 0 masked, the rest carry on
    locks = link_lock_count;
    adc_junk_in_reset[2] = 1'b1;
    adc_reset[2] = 1'b1;
    wait_cycles(60);
    link_mask_forbidden[0][2] = 1'b1;
    wait_cycles(200);
    lane_restarts[2]++;
    link_mask_forbidden[0][2] = 1'b0;
    adc_reset[2] = 1'b0;
    wait_cycles(1500);
    check(link_lock_count[0][2] == locks[0][2] + 1, "converter reset: slot 2 of link 0 not found again");
    for (int n = 0; n < LINKS; n++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!(n == 0 && s == 2) && link_slot_lane[n][s] >= 0) begin
          check(link_lock_count[n][s] == locks[n][s],
                $sformatf("converter reset: link %0d slot %0d lost its place", n, s));
        end
      end
    end
    expect_status(32'h0, "converter reset");

    // Every converter reset for one or two of its clock cycles, one lane of each link at a
    // time. A short reset ends before the FIFO's read side has cleared, which must not
    // look like a full FIFO.
    for (int group = 0; group < 4; group++) begin
      locks = link_lock_count;
      for (int l = 0; l < LANES; l++) begin
        if (reset_group[l] == group) begin
          adc_reset[l] = 1'b1;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (reset_group[l] == group) begin
          repeat (1 + group % 2) @(posedge adc_clk[l]);
          #(1.0);
          adc_reset[l] = 1'b0;
        end
      end
      wait_cycles(100);
      for (int l = 0; l < LANES; l++) begin
        if (reset_group[l] == group) begin
          lane_restarts[l]++;
        end
      end
      wait_cycles(1000);
      for (int n = 0; n < LINKS; n++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (link_slot_lane[n][s] >= 0 && reset_group[link_slot_lane[n][s]] == group) begin
            check(link_lock_count[n][s] == locks[n][s] + 1,
                  $sformatf("short converter reset: link %0d slot %0d not found again once", n, s));
          end
        end
      end
      expect_status(32'h0, "short converter resets");
    end

    // Every converter reset for one cycle, 23 to 72 core cycles apart, so that all four
    // lanes of link 0 restart together. Nothing from before a lane's reset may come back
    // as current.
    locks = link_lock_count;
    for (int l = 0; l < LANES; l++) begin
      for (int n = 0; n < LINKS; n++) begin
        if (link_slot_lane[n][0] == l) begin
          link_earliest_air_time[n] = $realtime;
        end
      end
      adc_reset[l] = 1'b1;
      @(posedge adc_clk[l]);
      #(1.0);
      adc_reset[l] = 1'b0;
      wait_cycles(23 + 7 * l);
    end
    wait_cycles(100);
    for (int l = 0; l < LANES; l++) begin
      lane_restarts[l]++;
    end
    wait_cycles(1500);
    for (int n = 0; n < LINKS; n++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (link_slot_lane[n][s] >= 0) begin
          check(link_lock_count[n][s] == locks[n][s] + 1,
                $sformatf("staggered converter resets: link %0d slot %0d not found again once", n, s));
        end
      end
    end
    expect_status(32'h0, "staggered converter resets");

    // core reset alone: ready stays high from the first cycle after the release
    locks = link_lock_count;
    @(posedge clk_core);
    #(0.1);
    rst_core_n = 1'b0;
    wait_cycles(150);
    restart_monitors();
    links_started_together = 1'b1;
    #(0.1);
    rst_core_n = 1'b1;
    for (int n = 0; n < LINKS; n++) begin
      link_earliest_air_time[n] = $realtime;
    end
    beats_at_release = link_beats[0] + link_beats[1] + link_beats[2];
    wait_cycles(300);
    check(link_beats[0] + link_beats[1] + link_beats[2] == beats_at_release,
          "core reset: a link delivered a beat before its lanes closed two blocks");
    wait_cycles(2000);
    for (int n = 0; n < LINKS; n++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (link_slot_lane[n][s] >= 0) begin
          check(link_lock_count[n][s] > locks[n][s], $sformatf("core reset: link %0d slot %0d not restarted", n, s));
        end
      end
    end
    expect_status(32'h0, "core reset");

    // register block reset alone: an access in the first cycle after the release
    read_time(time_before);
    @(posedge clk_cfg_out);
    #(0.2);
    rst_cfg_n = 1'b0;
    cfg_edges = 0;
    repeat (20) begin
      @(posedge clk_cfg_out);
      cfg_edges++;
    end
    #(0.2);
    rst_cfg_n = 1'b1;
    axi.expect_read(REG_ID, ID_VALUE);
    axi.expect_read(REG_LANE_CFG, 32'h0000_0030);
    axi.expect_read(REG_LINK_CFG, 32'h0);
    read_time(time_after);
    check(time_after > time_before, "register reset: the time base stopped");
    for (int n = 0; n < LINKS; n++) begin
      link_checking[n] = 1'b0;
    end
    wait_cycles(800);
    for (int n = 0; n < LINKS; n++) begin
      check(link_valid[n] === 1'b0, $sformatf("register reset: link %0d still offers beats", n));
    end
    axi.read(REG_LINK_STATE, value);
    check(value[2:0] == 3'b000, "register reset: links still running");
  endtask

  // one coefficient case from a fresh lane start with set A (or B) on lanes 0 and 1
  task automatic coefficient_start(int pair, bit start_with_second);
    reset_everything();
    for (int l = 0; l < 2; l++) begin
      load_coefficient_pair(l, pair);
    end
    power_up(stated_period_ns);
    park_converters(8'b1111_1100);
    link_use_second_set[0][0] = 1'b1;
    link_use_second_set[0][1] = 1'b1;
    enable_link(0, 0, coefficient_bitmaps[2 * pair + (start_with_second ? 1 : 0)]);
    map_lane(0, 0, 0);
    map_lane(1, 0, 1);
    wait_cycles(300);
    start_converters(8'b0000_0011);
    links_started_together = 1'b1;
    start_links(1);
    wait_found(3'b001, 5000, "coefficient case start");
  endtask

  // the switch lands on both lanes at one air time, soon after the boundary
  task automatic expect_switch(string what, realtime boundary_time);
    wait_cycles(1000);
    for (int s = 0; s < 2; s++) begin
      check(link_switched[0][s], $sformatf("%s: slot %0d never switched to set B", what, s));
      if (link_switched[0][s]) begin
        check(link_switch_time[0][s] >= boundary_time - 150.0 && link_switch_time[0][s] <= boundary_time + 20.0,
              $sformatf("%s: slot %0d switched at air time %0.3f ns, boundary at %0.3f ns", what, s,
                        link_switch_time[0][s], boundary_time));
      end
    end
    if (link_switched[0][0] && link_switched[0][1]) begin
      check(link_switch_time[0][0] - link_switch_time[0][1] <= ADC_PERIOD_NS
            && link_switch_time[0][1] - link_switch_time[0][0] <= ADC_PERIOD_NS,
            $sformatf("%s: lanes 0 and 1 switched %0.3f ns apart", what, link_switch_time[0][0] - link_switch_time[0][1]));
    end
  endtask

  task automatic run_coefficients();
    realtime boundary_time;
    logic [15:0] bitmap_c;
    int first_lock [2];
    $readmemh("tests/cases/coef_bitmaps.hex", coefficient_bitmaps);

    // a boundary during a build does nothing, the next one after it swaps
    coefficient_start(0, 1'b0);
    set_link(0, 1'b1, 0, coefficient_bitmaps[1]);
    wait_cycles(4);
    pulse_boundary(0);
    wait_cycles(500);
    check(!link_switched[0][0] && !link_switched[0][1], "boundary during a build: set B used before the second boundary");
    pulse_boundary(0);
    boundary_time = $realtime;
    expect_switch("boundary during a build", boundary_time);

    // a new bitmap drops the pending set
    coefficient_start(1, 1'b0);
    bitmap_c = ~(coefficient_bitmaps[2] | coefficient_bitmaps[3]);
    set_link(0, 1'b1, 0, bitmap_c);
    wait_cycles(400);
    set_link(0, 1'b1, 0, coefficient_bitmaps[3]);
    wait_cycles(400);
    pulse_boundary(0);
    boundary_time = $realtime;
    expect_switch("new bitmap while a set is pending", boundary_time);

    // a second boundary does not swap back
    coefficient_start(2, 1'b0);
    set_link(0, 1'b1, 0, coefficient_bitmaps[5]);
    wait_cycles(400);
    pulse_boundary(0);
    boundary_time = $realtime;
    wait_cycles(300);
    pulse_boundary(0);
    expect_switch("two boundaries after one change", boundary_time);

    // a lane start uses the current bitmap at once
    coefficient_start(0, 1'b1);
    wait_cycles(600);
    for (int s = 0; s < 2; s++) begin
      check(link_switched[0][s] && link_switch_index[0][s] == link_first_index[0][s],
            $sformatf("lane start: slot %0d did not start with set B", s));
    end

    // A bitmap arriving within three cycles after a boundary waits for the swap. The
    // boundary is raised at the write response, and the bitmap reaches the core within
    // four cycles of it.
    coefficient_start(1, 1'b0);
    set_link(0, 1'b1, 0, coefficient_bitmaps[3]);
    wait_cycles(400);
    fork
      set_link(0, 1'b1, 0, 16'hFFFF);
      begin
        @(posedge axi_bvalid);
        pulse_boundary(0);
        boundary_time = $realtime;
      end
    join
    expect_switch("bitmap after a boundary", boundary_time);
  endtask

  // Masking filter of the build's MASK_TAPS. An impulse on I in sample 0 of a beat meets
  // only the centre taps of both halfbands, so at code 0 every response on the link is the
  // coefficient set times the impulse. The bitmap passes subchannel 7 alone, as in the
  // model's vectors, and each response then has MASK_TAPS non-zero samples with its
  // largest at the centre tap.
  localparam logic [15:0] MASK_CASE_BITMAP = 16'hFF7F;

  bit mask_recording = 1'b0;
  logic [31:0] mask_samples [$];

  always @(posedge clk_core) begin
    if (mask_recording && link_valid[0] === 1'b1 && link_ready[0] === 1'b1) begin
      mask_samples.push_back(link_data[0][31:0]);
    end
  end

  function automatic longint sample_power(logic [31:0] sample);
    longint real_part;
    longint imag_part;
    real_part = longint'($signed(sample[31:16]));
    imag_part = longint'($signed(sample[15:0]));
    return real_part * real_part + imag_part * imag_part;
  endfunction

  // Every whole response between two zero samples, with its length and the place of its peak
  function automatic int check_mask_responses();
    int responses;
    int length;
    int peak;
    longint peak_power;
    responses = 0;
    length = -1;
    peak = 0;
    peak_power = 0;
    foreach (mask_samples[i]) begin
      if (mask_samples[i] == 32'h0) begin
        if (length > 0) begin
          responses++;
          check(length == MASK_TAPS && peak == MASK_CENTRE_TAP,
                $sformatf("mask taps: a response of %0d non-zero samples with its peak on tap %0d, expected %0d and %0d",
                          length, peak, MASK_TAPS, MASK_CENTRE_TAP));
        end
        length = 0;
      end else if (length >= 0) begin
        if (length == 0 || sample_power(mask_samples[i]) > peak_power) begin
          peak_power = sample_power(mask_samples[i]);
          peak = length;
        end
        length++;
      end
    end
    return responses;
  endfunction

  task automatic run_mask_taps();
    int first;
    int count;
    int responses;
    real offset_cycles;

    load_beats(0, "tests/cases/mask_impulse_adc.hex");
    load_samples($sformatf("tests/cases/mask_taps%0d_bw0.hex", MASK_TAPS), first, count);
    for (int i = first; i < count; i++) begin
      expected[0][0][i] = sample_buffer[i][31:0];
    end
    expected_first[0][0] = first;
    expected_count[0][0] = count;
    $display("mask taps: MASK_TAPS %0d, centre tap %0d", MASK_TAPS, MASK_CENTRE_TAP);

    power_up(stated_period_ns);
    park_converters(8'b1111_1110);
    enable_link(0, 0, MASK_CASE_BITMAP);
    map_lane(0, 0, 0);
    u_align.enabled = 1'b1;
    wait_cycles(16 * MASK_TAPS + 100);
    start_converters(8'b0000_0001);
    start_links(1);
    wait_found(3'b001, 5000, "mask taps");

    // responses and the mean offset over four blocks of beats
    mask_recording = 1'b1;
    wait (link_beats[0] >= 4 * 128);
    mask_recording = 1'b0;
    responses = check_mask_responses();
    $display("mask taps: %0d responses in %0d samples", responses, mask_samples.size());
    check(responses >= 6, $sformatf("mask taps: %0d whole responses on the link", responses));

    // The design starts a microsecond two edges after the edge at which this bench sees the
    // tick, so the bench's stated time of a sample lies two cycles before its air time. A
    // cycle each way covers the stamp offset and the tag error.
    check(u_align.mean_valid[0], "mask taps: link 0 never gave a mean time offset");
    offset_cycles = u_align.offset_mean[0] / core_period_ns;
    $display("mask taps: air time %0.3f cycles after the stated time", offset_cycles);
    check(offset_cycles >= 1.0 && offset_cycles <= 3.0,
          $sformatf("mask taps: air time %0.3f cycles after the stated time, expected 1 to 3", offset_cycles));
    check(link_lock_count[0][0] == 1, $sformatf("mask taps: slot 0 found %0d times", link_lock_count[0][0]));
    expect_status(32'h0, "mask taps");
  endtask

  // ready held low just under the longest safe hold, then past the overrun figure, and an
  // early close in the first lap
  task automatic run_ready_hold();
    localparam int REFIND_CYCLES = 1100;
    int locks [LINKS][SLOTS];
    logic [31:0] value;
    bit dropped;
    longint release_cycle;

    power_up(stated_period_ns);
    park_converters(8'b1111_1000);
    enable_link(0, 0, LINK_BITMAP);
    enable_link(1, 0, LINK_BITMAP);
    map_lane(0, 0, 0);
    map_lane(1, 0, 1);
    map_lane(2, 1, 0);
    wait_cycles(100);
    start_converters(8'b0000_0111);
    links_started_together = 1'b1;
    start_links(2);
    wait_found(3'b011, 12000, "ready hold start");
    wait_cycles(500);

    // 2,100 cycles, under the lossless hold from a first beat: nothing lost, nothing flagged
    locks = link_lock_count;
    link_ready_mode[0] = READY_LOW;
    wait_cycles(2100);
    link_ready_mode[0] = READY_HIGH;
    wait_cycles(1000);
    expect_status(32'h0, "hold under the limit");
    check(link_lock_count[0][0] == locks[0][0] && link_lock_count[0][1] == locks[0][1],
          "hold under the limit: link 0 lost its place");

    // 3,600 cycles: overrun, valid dropped, position found again on the grid
    link_allow_jump[0][0] = 1'b1;
    link_allow_jump[0][1] = 1'b1;
    link_time_jump[0] = 1'b1;
    link_ready_mode[0] = READY_LOW;
    dropped = 1'b0;
    repeat (3600) begin
      @(posedge clk_core);
      if (link_valid[0] === 1'b0) begin
        dropped = 1'b1;
      end
    end
    link_ready_mode[0] = READY_HIGH;
    check(dropped, "hold past the limit: valid never dropped");
    wait_cycles(1500);
    expect_status(32'h0001_0000, "hold past the limit");
    check(link_lock_count[0][0] == locks[0][0] + 1 && link_lock_count[0][1] == locks[0][1] + 1,
          "hold past the limit: link 0 not found again exactly once");
    check(link_lock_count[1][0] == locks[1][0], "hold past the limit: link 1 disturbed");

    // the overrun bit clears on a write of 1 only
    axi.write(REG_STATUS, 32'h0000_0000);
    expect_status(32'h0001_0000, "STATUS after a write of 0");
    axi.write(REG_STATUS, 32'h0001_0000);
    expect_status(32'h0, "STATUS after a write of 1");

    // Early close in the first lap. Lane 3 joins running link 1, and its converter starts
    // only after the lane's coefficient build, so that no beat is dropped and the lane's
    // blocks begin near multiples of 128 beats. A reset 64 beats into the third block closes
    // block 2 of lap 0 early. The slot must be found again at the next block that the lane
    // closes, which lies past the early one. The limit is the build of about 200 cycles and
    // two blocks of 425. A finder that takes the early block as lying ahead reports a hole
    // at every search until that block is written again a lap later.
    adc_clock_parked[3] = 1'b0;
    map_lane(3, 1, 1);
    wait_cycles(300);
    start_converters(8'b0000_1000);
    wait (adc_next_beat[3] == 2 * 128 + 64);
    locks = link_lock_count;
    adc_reset[3] = 1'b1;
    @(posedge adc_clk[3]);
    #(1.0);
    adc_reset[3] = 1'b0;
    release_cycle = core_cycle;
    wait_cycles(100);
    lane_restarts[3]++;
    while (link_lock_count[1][1] == locks[1][1] && core_cycle < release_cycle + REFIND_CYCLES) begin
      @(posedge clk_core);
    end
    if (link_lock_count[1][1] > locks[1][1]) begin
      $display("early close in block 2: lane 3 found again %0d cycles after its converter reset",
               core_cycle - release_cycle);
    end
    check(link_lock_count[1][1] == locks[1][1] + 1,
          $sformatf("early close in block 2: lane 3 not found again within %0d cycles", REFIND_CYCLES));
    check(link_lock_count[1][0] == locks[1][0], "early close in block 2: lane 2 lost its place");
    expect_status(32'h0, "early close in block 2");
  endtask

  // valid gaps, lanes held and released, silent converters, a reader at the writer
  task automatic run_lanes();
    int locks [LINKS][SLOTS];
    int first;
    int count;
    realtime pause_time;

    // Link 0 leaves slot 0 free, so its reference is slot 1. Lane 7 claims slot 0 of
    // link 2 as lane 4 does, and loses it to the lower-numbered lane.
    power_up(stated_period_ns);
    for (int n = 0; n < LINKS; n++) begin
      enable_link(n, 0, LINK_BITMAP);
    end
    map_lane(0, 0, 1);
    map_lane(1, 0, 2);
    map_lane(2, 1, 0);
    map_lane(3, 1, 1);
    map_lane(6, 1, 2);
    set_lane(7, 1'b1, 2, 0);
    map_lane(4, 2, 0);
    map_lane(5, 2, 1);
    adc_gap_period[4] = 6;
    adc_gap_period[5] = 6;
    lane_gapped[4] = 1'b1;
    lane_gapped[5] = 1'b1;
    wait_cycles(100);
    start_converters('1);

    // a start time of now puts every reader at its writer's position
    wait_cycles(1500);
    links_started_together = 1'b1;
    start_links(0);
    wait_found('1, 12000, "lanes start");
    wait_cycles(800);

    // Lanes 1 and 3 held and released. Link 0 takes a new bitmap meanwhile, which lane 1
    // builds straight into its active set when it starts again. Lane 0 runs on and only
    // holds the new set pending, because no boundary comes.
    locks = link_lock_count;
    set_lane(1, 1'b0, 0, 2);
    set_lane(3, 1'b0, 1, 1);
    wait_cycles(60);
    link_mask_forbidden[0][2] = 1'b1;
    link_mask_forbidden[1][1] = 1'b1;
    $readmemh("tests/cases/coef_bitmaps.hex", coefficient_bitmaps);
    set_link(0, 1'b1, 0, coefficient_bitmaps[3]);
    load_samples("tests/cases/lane1_coef1b.hex", first, count);
    for (int i = first; i < count; i++) begin
      expected[1][0][i] = sample_buffer[i][31:0];
    end
    expected_first[1][0] = first;
    expected_count[1][0] = count;
    wait_cycles(400);
    link_mask_forbidden[0][2] = 1'b0;
    link_mask_forbidden[1][1] = 1'b0;
    lane_restarts[1]++;
    lane_restarts[3]++;
    set_lane(1, 1'b1, 0, 2);
    set_lane(3, 1'b1, 1, 1);
    wait_cycles(1500);
    check(link_lock_count[0][2] == locks[0][2] + 1, "lane 1 not found again after its release");
    check(link_lock_count[1][1] == locks[1][1] + 1, "lane 3 not found again after its release");

    // lane 1's vectors end here, so the lane is held again and its slot left unread
    set_lane(1, 1'b0, 0, 2);
    wait_cycles(60);
    link_slot_lane[0][2] = -1;

    // converter 2 silent for 60 beats, longer than the 64-cycle timeout
    locks = link_lock_count;
    adc_paused[2] = 1'b1;
    wait_cycles(100);
    link_mask_forbidden[1][0] = 1'b1;
    wait_cycles(100);
    link_mask_forbidden[1][0] = 1'b0;
    lane_restarts[2]++;
    adc_paused[2] = 1'b0;
    wait_cycles(1500);
    check(link_lock_count[1][0] == locks[1][0] + 1, "lane 2 not found again after its converter paused");
    for (int n = 0; n < LINKS; n++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!(n == 1 && s == 0) && link_slot_lane[n][s] >= 0 && !lane_gapped[link_slot_lane[n][s]]) begin
          check(link_lock_count[n][s] == locks[n][s],
                $sformatf("converter pause: link %0d slot %0d lost its place", n, s));
        end
      end
    end

    // Converters 4 and 5 silent together, so link 2 has no active slot for a while. Until
    // the lanes are flushed, 64 cycles in, a re-check can still find a sample from before
    // the pause, so the stale check starts after that.
    locks = link_lock_count;
    pause_time = $realtime;
    adc_paused[4] = 1'b1;
    adc_paused[5] = 1'b1;
    wait_cycles(100);
    link_earliest_air_time[2] = pause_time;
    link_mask_forbidden[2][0] = 1'b1;
    link_mask_forbidden[2][1] = 1'b1;
    wait_cycles(150);
    link_mask_forbidden[2][0] = 1'b0;
    link_mask_forbidden[2][1] = 1'b0;
    lane_restarts[4]++;
    lane_restarts[5]++;
    adc_paused[4] = 1'b0;
    adc_paused[5] = 1'b0;
    wait_cycles(1500);
    check(link_lock_count[2][0] > locks[2][0] && link_lock_count[2][1] > locks[2][1],
          "link 2 not found again after converters 4 and 5 paused");
    for (int n = 0; n < 2; n++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (link_slot_lane[n][s] >= 0) begin
          check(link_lock_count[n][s] == locks[n][s],
                $sformatf("pause of converters 4 and 5: link %0d slot %0d lost its place", n, s));
        end
      end
    end
    expect_status(32'h0, "lanes");
  endtask

  // Converter 4 silent and back at code 1. Link 0 is held as the lane's first block after
  // the pause is tagged, so that its slot is found near the start of that block, where
  // the filters begin from cleared delay lines.
  task automatic run_silence();
    int locks [LINKS][SLOTS];
    int first;
    int count;
    int restart_beat;
    int position;
    realtime first_sample_time;

    // from the pause on, lane 4 carries its restarted stream in one decimation phase
    load_samples("tests/cases/lane4_restart_bw1.hex", first, count);
    restart_beat = first;
    for (int i = restart_beat; i < MAX_SAMPLES; i++) begin
      expected[4][1][i] = 'x;
    end
    for (int i = first; i < count && restart_beat + 2 * (i - first) + 1 < MAX_SAMPLES; i++) begin
      expected[4][1][restart_beat + 2 * (i - first) + 1] = sample_buffer[i][31:0];
    end
    expected_count[4][1] = MAX_SAMPLES;

    // The restarted samples are not timed like a continuous stream, so lane 4 is left out
    // of the alignment checks.
    power_up(stated_period_ns);
    park_converters(8'b1100_1111);
    enable_link(0, 1, LINK_BITMAP);
    map_lane(5, 0, 0);
    map_lane(4, 0, 1);
    lane_gapped[4] = 1'b1;
    lane_exact_start[4] = 1'b1;
    wait_cycles(100);
    start_converters(8'b0011_0000);
    links_started_together = 1'b1;
    start_links(7);
    wait_found(3'b001, 7 * 1100 + 8000, "silence start");

    // pause ahead of the restart beat
    wait (adc_next_beat[4] >= restart_beat);
    adc_paused[4] = 1'b1;
    check(adc_next_beat[4] == restart_beat, $sformatf("converter 4 paused at beat %0d", adc_next_beat[4]));
    locks = link_lock_count;
    wait_cycles(100);
    link_mask_forbidden[0][1] = 1'b1;
    wait_cycles(50);
    link_mask_forbidden[0][1] = 1'b0;
    lane_restarts[4]++;
    adc_paused[4] = 1'b0;

    // The first sample of the new block lies a filter delay before the beat that starts it.
    // Ready falls one sample ahead of that time, so the next beats the reader assembles
    // fall in the first few samples of the block.
    wait (beat_time[4][restart_beat] != 0.0);
    first_sample_time = beat_time[4][restart_beat] - filter_delay_beats(2) * ADC_PERIOD_NS;
    while (link_air_time[0] < first_sample_time - 2 * ADC_PERIOD_NS) begin
      @(posedge clk_core);
    end
    link_ready_mode[0] = READY_LOW;
    wait_cycles(1300);
    link_ready_mode[0] = READY_HIGH;
    wait_cycles(1500);

    check(link_lock_count[0][1] == locks[0][1] + 1, "lane 4 not found again once after its converter paused");
    position = (link_lock_index[0][1] - restart_beat - 1) / 2;
    $display("silence: lane 4 found again at output %0d of its restarted stream", position);
    check(link_lock_index[0][1] > restart_beat && position <= 8,
          $sformatf("silence: lane 4 found again at output %0d, not within the first 8", position));
    check(link_lock_count[0][0] == locks[0][0], "silence: lane 5 lost its place");
    expect_status(32'h0, "silence");
  endtask

  // Reference lanes of start_320 at fixed phases. Lane 4 runs a quarter of a sample after
  // lane 0, so link 1, aiming at link 0's sample, picks the one P/4 later. Link 2 aims at
  // the middle of its window, P/8 after link 0's sample, where lane 6 has one. Each
  // figure is a sample time less link 0's, and any other pick is a whole sample off.
  localparam realtime PICK_OFFSET_NS [LINKS] = '{0.0, 0.78125, 0.390625};

  // The drivers start their clocks at the first whole nanosecond after the request, all
  // at once, so the phases hold between lanes.
  task automatic start_phases();
    #(0.5);
    for (int l = 0; l < LANES; l++) begin
      adc_phase_ns[l] = 0.13 + 0.37 * l;
    end
    adc_phase_ns[4] = 0.13 + PICK_OFFSET_NS[1];
    adc_phase_ns[6] = 0.13 + PICK_OFFSET_NS[2];
    for (int l = 0; l < LANES; l++) begin
      adc_clock_on[l] = 1'b1;
    end
    #(2.0);
  endtask

  // Link 0 picks the sample nearest the start time, within half a sample. Every time is
  // rounded to a core cycle and carries the tag error, so a pick may be 1.5 cycles off.
  task automatic check_start_picks();
    logic [31:0] low;
    logic [31:0] high;
    realtime start_ns;
    realtime difference;
    realtime tolerance;
    tolerance = 1.5 * core_period_ns;
    axi.read(REG_START_TIME_LO, low);
    axi.read(REG_START_TIME_HI, high);
    start_ns = real'({high[7:0], low[31:11]}) * 1000.0 + real'(low[10:0]) * core_period_ns;
    difference = link_first_stated_time[0] - start_ns;
    check(difference <= ADC_PERIOD_NS / 2.0 + tolerance && -difference <= ADC_PERIOD_NS / 2.0 + tolerance,
          $sformatf("link 0 starts %0.3f ns from the start time", difference));
    for (int n = 1; n < LINKS; n++) begin
      difference = link_first_stated_time[n] - link_first_stated_time[0] - PICK_OFFSET_NS[n];
      $display("link %0d starts %0.3f ns after link 0, %0.3f ns from its pick", n,
               link_first_stated_time[n] - link_first_stated_time[0], difference);
      check(difference <= tolerance && -difference <= tolerance,
            $sformatf("link %0d starts %0.3f ns from its expected pick", n, difference));
    end
  endtask

  // ready to data after stalls of several lengths
  task automatic run_latency();
    int stalls [8] = '{1, 2, 3, 5, 9, 40, 200, 1000};
    start_phases();
    start_320(2);
    check_start_picks();
    wait_cycles(500);
    link_latency_max[0] = -1;
    foreach (stalls[i]) begin
      link_ready_mode[0] = READY_LOW;
      wait_cycles(stalls[i]);
      link_ready_mode[0] = READY_HIGH;
      wait_cycles(150);
    end

    // random ready for a while, every beat still checked
    link_ready_mode[0] = READY_RANDOM;
    wait_cycles(1000);
    link_ready_mode[0] = READY_HIGH;
    wait_cycles(200);
    $display("FIGURE link_latency_cycles %0d", link_latency_max[0]);
    check(link_latency_max[0] >= 1 && link_latency_max[0] <= 5,
          $sformatf("ready to data latency %0d cycles", link_latency_max[0]));
    expect_status(32'h0, "latency");
  endtask

  // A TIME read and the core cycle at which its data arrived. Every read is made at the
  // same phase of clk_cfg, so the data always lags its sample by the same number of cycles.
  task automatic read_time_at(output logic [31:0] value, output longint cycle);
    @(posedge clk_cfg_out);
    axi.read(REG_TIME_LO, value);
    cycle = core_cycle;
  endtask

  // TIME against the bench's own count of ticks and core cycles
  task automatic check_time_count();
    localparam int READS = 24;
    logic [31:0] value [READS];
    longint cycle [READS];
    logic [31:0] high;
    int length;
    int microsecond;
    longint position;
    bit matched;
    string found;

    // The first tick after the release comes before cycle 531 and moves the phase only,
    // and a tick is counted three or four cycles after its pin rises.
    read_time_at(value[0], cycle[0]);
    axi.read(REG_TIME_HI, high);
    check(high == 32'h0, $sformatf("TIME_HI reads 0x%08h within the first seconds", high));
    check(int'(value[0][31:11]) == tsf_ticks - 1 || int'(value[0][31:11]) == tsf_ticks - 2,
          $sformatf("TIME counts %0d microseconds after %0d ticks", value[0][31:11], tsf_ticks));

    // With the tick stopped, microseconds of 1,062 and 1,063 cycles alternate.
    @(negedge tsf_tick);
    tsf_running = 1'b0;
    wait_cycles(20);
    for (int i = 0; i < READS; i++) begin
      read_time_at(value[i], cycle[i]);
      wait_cycles(190 + 17 * (i % 5));
    end
    tsf_running = 1'b1;
    for (int i = 0; i < READS; i++) begin
      check(value[i][10:0] < 11'd1063, $sformatf("TIME shows cycle %0d of a microsecond", value[i][10:0]));
    end
    found = "";
    for (int first_length = 1062; first_length <= 1063; first_length++) begin
      matched = 1'b1;
      for (int i = 1; i < READS; i++) begin
        position = longint'(value[0][10:0]) + (cycle[i] - cycle[0]);
        microsecond = int'(value[0][31:11]);
        length = first_length;
        while (position >= length) begin
          position -= length;
          microsecond++;
          length = 2125 - length;
        end
        if (value[i] != {21'(microsecond), 11'(position)}) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        found = $sformatf("%0d", first_length);
      end
    end
    check(found != "", "TIME does not alternate microseconds of 1,062 and 1,063 cycles without a tick");
    $display("time without a tick: %0d reads over %0d cycles, first microsecond %s cycles long", READS,
             cycle[READS - 1] - cycle[0], found);
  endtask

  // register map, same-cycle access, unmapped addresses, STATUS
  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] low_first;
    logic [31:0] low_second;
    logic [11:0] unmapped [5] = '{12'h030, 12'h04C, 12'h060, 12'h400, 12'hFFC};

    power_up(stated_period_ns);
    park_converters(8'b1111_1110);

    // reset values
    axi.expect_read(REG_ID, ID_VALUE);
    axi.expect_read(REG_CONTROL, 32'h0);
    axi.expect_read(REG_START_TIME_LO, 32'h0);
    axi.expect_read(REG_START_TIME_HI, 32'h0);
    for (int l = 0; l < LANES; l++) begin
      axi.expect_read(REG_LANE_CFG + 12'(4 * l), 32'h0000_0030);
    end
    for (int n = 0; n < LINKS; n++) begin
      axi.expect_read(REG_LINK_CFG + 12'(4 * n), 32'h0);
    end
    axi.expect_read(REG_STATUS, 32'h0);
    axi.expect_read(REG_LINK_STATE, 32'h0);

    // read-back of every writable field
    axi.write(REG_START_TIME_LO, 32'hA5A5_5A5A);
    axi.write(REG_START_TIME_HI, 32'h1234_56C3);
    axi.expect_read(REG_START_TIME_LO, 32'hA5A5_5A5A);
    axi.expect_read(REG_START_TIME_HI, 32'h0000_00C3);
    axi.write(REG_LANE_CFG + 12'h00C, 32'hFFFF_FFFE);
    axi.expect_read(REG_LANE_CFG + 12'h00C, 32'h0000_0330);
    axi.write(REG_LINK_CFG + 12'h004, 32'hFFFF_FFFE);
    axi.expect_read(REG_LINK_CFG + 12'h004, 32'hFFFF_0070);
    axi.write(REG_ID, 32'h0);
    axi.expect_read(REG_ID, ID_VALUE);
    axi.write(REG_LINK_CFG + 12'h008, 32'hBEEF_0070, 4'b1100);
    axi.expect_read(REG_LINK_CFG + 12'h008, 32'hBEEF_0000);

    // read and write of one register in one cycle: the read sees the old value
    axi.read_write(REG_START_TIME_LO, 32'h1357_9BDF, value);
    check(value == 32'hA5A5_5A5A, $sformatf("same-cycle read returned 0x%08h", value));
    axi.expect_read(REG_START_TIME_LO, 32'h1357_9BDF);

    // unmapped addresses read 0 and change nothing
    foreach (unmapped[i]) begin
      axi.write(unmapped[i], 32'hFFFF_FFFF);
      axi.expect_read(unmapped[i], 32'h0);
    end
    axi.expect_read(REG_START_TIME_LO, 32'h1357_9BDF);
    axi.expect_read(REG_LANE_CFG + 12'h00C, 32'h0000_0330);
    axi.expect_read(REG_LINK_CFG, 32'h0);

    // the time runs, and TIME_HI belongs to the last TIME_LO read
    axi.read(REG_TIME_LO, low_first);
    axi.read(REG_TIME_LO, low_second);
    check(low_second != low_first, "TIME_LO does not advance");
    check_time_count();

    // an overrun sets STATUS, a write of 1 clears it
    axi.write(REG_LANE_CFG + 12'h00C, 32'h0000_0030);
    axi.write(REG_LINK_CFG + 12'h004, 32'h0);
    axi.write(REG_LINK_CFG + 12'h008, 32'h0);
    enable_link(0, 0, LINK_BITMAP);
    map_lane(0, 0, 0);
    wait_cycles(300);
    start_converters(8'b0000_0001);
    start_links(2);
    axi.expect_read(REG_CONTROL, 32'h1);
    wait_found(3'b001, 12000, "axi start");
    axi.expect_read(REG_CONTROL, 32'h0);
    axi.expect_read(REG_LINK_STATE, 32'h1, 32'h0000_0707);
    link_allow_jump[0][0] = 1'b1;
    link_time_jump[0] = 1'b1;
    link_ready_mode[0] = READY_LOW;
    wait_cycles(3600);
    link_ready_mode[0] = READY_HIGH;
    wait_cycles(200);
    expect_status(32'h0001_0000, "overrun");
    axi.write(REG_STATUS, 32'h0000_00FF);
    expect_status(32'h0001_0000, "STATUS after clearing other bits");
    axi.write(REG_STATUS, 32'h0001_0000);
    expect_status(32'h0, "STATUS after its clear");

    // stop clears every link enable
    stop_links();
    axi.expect_read(REG_LINK_CFG, {LINK_BITMAP, 16'h0});
    axi.expect_read(REG_CONTROL, 32'h0);
    wait_cycles(100);
    axi.expect_read(REG_LINK_STATE, 32'h0, 32'h0000_0007);
  endtask

  // Lanes 3 and 4 receive one stream at one converter phase and are built before their
  // first beat, so their FIFOs fill, drop and drain alike. A FIFO whose pointer crossing is
  // shorter or longer than its 3 flops keeps a beat or two more or less each time it fills,
  // which shows at the pause. Every impulse up to here must be kept by both lanes or by
  // neither. The lanes are enabled one register write apart, and at some start times a
  // response then comes one output later on one of them, so each kept response must start
  // within one output of the same distance from the first response that both kept.
  task automatic check_equal_drops();
    longint first [2];
    int shared;
    first = '{-1, -1};
    shared = 0;
    for (int j = 0; j < IMPULSES; j++) begin
      longint output_index [2];
      output_index = '{link_impulse_output[0][0][j], link_impulse_output[1][0][j]};
      if (output_index[0] < 0 && output_index[1] < 0) begin
        continue;
      end
      if (first[0] < 0 && output_index[0] >= 0 && output_index[1] >= 0) begin
        first = output_index;
      end
      if (first[0] < 0) begin
        continue;
      end
      check(output_index[0] >= 0 && output_index[1] >= 0,
            $sformatf("overload: impulse %0d kept by lane %0d alone", j, output_index[0] >= 0 ? 3 : 4));
      if (output_index[0] >= 0 && output_index[1] >= 0) begin
        shared++;
        check(output_index[0] - first[0] - output_index[1] + first[1] <= 1
              && output_index[1] - first[1] - output_index[0] + first[0] <= 1,
              $sformatf("overload: impulse %0d starts %0d outputs after the first on lane 3 and %0d on lane 4", j,
                        output_index[0] - first[0], output_index[1] - first[1]));
      end
    end
    $display("overload: %0d impulses compared between lanes 3 and 4", shared);
    check(shared >= 8, $sformatf("overload: only %0d impulses kept by both lanes", shared));
  endtask

  // The core clock runs at a 1.2 ns period, so a converter beat every 3.125 ns meets one
  // lane pop every three core cycles (3.6 ns) and each lane keeps about 87% of its beats.
  // At this period the FIFO read side often clears more than one converter period after
  // a converter reset, and the write side then sees two stale read pointers on its release.
  task automatic run_overload();
    int first;
    int count;
    int locks [LINKS][SLOTS];
    int kept;
    int pulse_spacing [8] = '{12, 13, 14, 15, 28, 29, 30, 31};

    // the impulse stream on lanes 3 and 4
    load_samples("tests/cases/overload_bw0.hex", first, count);
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      impulse_expected[i] = i < count ? sample_buffer[i][31:0] : 32'h0;
    end
    $readmemh("tests/cases/overload_adc.hex", beat_buffer);
    for (int l = 3; l <= 4; l++) begin
      for (int b = 0; b < MAX_BEATS; b++) begin
        adc_beats[l][b] = beat_buffer[b][95:0];
      end
      adc_beat_count[l] = MAX_BEATS;
      lane_gapped[l] = 1'b1;
    end

    for (int l = 0; l < LANES; l++) begin
      adc_phase_ns[l] = 0.13 + 0.37 * l;
    end
    adc_phase_ns[3] = adc_phase_ns[4];
    converter_phases_set = 1'b1;
    foreach (link_impulse_output[n, s, j]) begin
      link_impulse_output[n][s][j] = -1;
    end

    power_up(stated_period_ns * 1.275);
    park_converters(8'b1110_0111);
    enable_link(0, 0, LINK_BITMAP);
    enable_link(1, 0, LINK_BITMAP);
    map_lane(3, 0, 0);
    map_lane(4, 1, 0);
    link_impulse_slot[0][0] = 1'b1;
    link_impulse_slot[1][0] = 1'b1;
    // Both lanes are built within this wait. The converter 4 resets below depend on it to
    // meet stale read pointers that look full, as they do at 350 cycles.
    wait_cycles(350);
    start_converters(8'b0001_1000);
    start_links(2);
    wait_found(3'b011, 8000, "overload start");

    // both FIFOs overflow, and the flags stay set through a pause that drains them
    wait_cycles(1500);
    expect_status(32'h0000_0018, "overload");
    adc_paused[3] = 1'b1;
    adc_paused[4] = 1'b1;
    repeat (20) @(posedge adc_clk[3]);
    adc_paused[3] = 1'b0;
    adc_paused[4] = 1'b0;
    wait_cycles(300);
    expect_status(32'h0000_0018, "overload after a pause");
    axi.write(REG_STATUS, 32'h0000_0018);
    expect_status(32'h0, "overload after the clear");
    check_equal_drops();

    // Converter 4 reset by 48 pulses shorter than its clock period. A stale read pointer
    // of 8 (mod 16) looks full to the cleared write pointer, and the read pointer stands at
    // about the pulse spacing less 6 when the write side leaves reset, so the spacings put
    // it around 8 and 24. No pulse may leave an overflow behind, which STATUS shows while
    // the lane builds its coefficients.
    locks = link_lock_count;
    kept = link_impulses_kept[0][0];
    for (int pulse = 0; pulse < 48; pulse++) begin
      repeat (pulse_spacing[pulse % 8]) @(posedge adc_clk[4]);
      adc_reset_pulse[4] = 1'b1;
    end
    wait_cycles(60);
    expect_status(32'h0, "converter 4 reset in overload");
    lane_restarts[4]++;

    // lane 4 overflows again after its reset, lane 3 carries on
    wait_cycles(1500);
    expect_status(32'h0000_0010, "overload after converter 4 restarted");
    check(link_lock_count[1][0] > locks[1][0], "overload: lane 4 not found again after its resets");
    check(link_impulses_kept[0][0] >= kept + 8, "overload: lane 3 stopped while converter 4 was reset");
    for (int n = 0; n < 2; n++) begin
      $display("overload: lane %0d kept %0d impulses and lost %0d", link_slot_lane[n][0], link_impulses_kept[n][0],
               link_impulses_lost[n][0]);
      check(link_impulses_kept[n][0] >= 10 && link_impulses_lost[n][0] >= 1,
            $sformatf("overload: lane %0d kept %0d impulses and lost %0d", link_slot_lane[n][0],
                      link_impulses_kept[n][0], link_impulses_lost[n][0]));
    end
  endtask

  // wait until the given slots have been found, bit 4N + s for slot s of link N
  task automatic wait_slots(logic [LINKS*SLOTS-1:0] slots, int timeout_cycles, string what);
    bit done;
    int cycles;
    cycles = 0;
    do begin
      wait_cycles(16);
      cycles += 16;
      done = 1'b1;
      for (int n = 0; n < LINKS; n++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slots[SLOTS * n + s] && !slot_found(n, s)) begin
            done = 1'b0;
          end
        end
      end
    end while (!done && cycles < timeout_cycles);
    check(done, $sformatf("%s: slots not found within %0d cycles", what, timeout_cycles));
    if (done) begin
      $display("%s: slots found after %0d cycles", what, cycles);
    end
  endtask

  // slots of the given links that have a lane, in the bit order of wait_slots
  function automatic logic [LINKS*SLOTS-1:0] mapped_slots(logic [LINKS-1:0] links);
    logic [LINKS*SLOTS-1:0] slots;
    slots = '0;
    for (int n = 0; n < LINKS; n++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slots[SLOTS * n + s] = links[n] && link_slot_lane[n][s] >= 0;
      end
    end
    return slots;
  endfunction

  // Slots of the given links that were found before and kept their place, but the one left out
  task automatic expect_places(int locks [LINKS][SLOTS], logic [LINKS-1:0] links, int skip_link, int skip_slot,
                               string what);
    for (int n = 0; n < LINKS; n++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (links[n] && locks[n][s] > 0 && !(n == skip_link && s == skip_slot)) begin
          check(link_lock_count[n][s] == locks[n][s],
                $sformatf("%s: link %0d slot %0d lost its place", what, n, s));
        end
      end
    end
  endtask

  // Three links at 320 MS/s. Lanes 0 to 3 feed link 0, 4 and 5 link 1, 6 and 7 link 2.
  // A link left disabled gets its bitmap all the same, because its lanes filter with it
  // from their start and a later bitmap would wait for a boundary.
  task automatic start_control_setup(logic [LINKS-1:0] links);
    power_up(stated_period_ns);
    for (int n = 0; n < LINKS; n++) begin
      if (links[n]) begin
        enable_link(n, 0, LINK_BITMAP);
      end else begin
        set_link(n, 1'b0, 0, LINK_BITMAP);
      end
    end
    for (int l = 0; l < 4; l++) begin
      map_lane(l, 0, l);
    end
    map_lane(4, 1, 0);
    map_lane(5, 1, 1);
    map_lane(6, 2, 0);
    map_lane(7, 2, 1);
    u_align.enabled = 1'b1;
    u_align.late_start = '{LINKS{1'b0}};
    u_align.reference_slot = '{LINKS{-1}};
    wait_cycles(100);
  endtask

  // Converter 2 is held in reset through the start and released later. Link 0 starts
  // without it, and lane 2 joins at its first block.
  task automatic start_in_held_reset();
    int locks [LINKS][SLOTS];
    logic [LINKS*SLOTS-1:0] others;

    start_control_setup('1);
    adc_reset[2] = 1'b1;
    link_mask_forbidden[0][2] = 1'b1;
    start_converters('1);
    links_started_together = 1'b1;
    wait_cycles(1000);
    start_links(0);
    others = mapped_slots('1);
    others[2] = 1'b0;
    wait_slots(others, 3000, "start with converter 2 in reset");
    wait_cycles(500);

    locks = link_lock_count;
    link_mask_forbidden[0][2] = 1'b0;
    lane_restarts[2]++;
    adc_reset[2] = 1'b0;
    wait_slots(mapped_slots('1), 3000, "converter 2 released");
    wait_cycles(400);
    expect_places(locks, '1, 0, 2, "converter 2 released");
    expect_status(32'h0, "start in a held converter reset");
    reset_everything();
  endtask

  // Converter 5 falls silent before the start and sends again after it
  task automatic start_in_silence();
    int locks [LINKS][SLOTS];
    logic [LINKS*SLOTS-1:0] others;

    start_control_setup('1);
    start_converters('1);
    links_started_together = 1'b1;
    wait_cycles(1500);
    adc_paused[5] = 1'b1;
    wait_cycles(100);
    link_mask_forbidden[1][1] = 1'b1;
    start_links(0);
    others = mapped_slots('1);
    others[SLOTS + 1] = 1'b0;
    wait_slots(others, 3000, "start with converter 5 silent");
    wait_cycles(500);

    locks = link_lock_count;
    link_mask_forbidden[1][1] = 1'b0;
    lane_restarts[5]++;
    adc_paused[5] = 1'b0;
    wait_slots(mapped_slots('1), 3000, "converter 5 back");
    wait_cycles(400);
    expect_places(locks, '1, 1, 1, "converter 5 back");
    expect_status(32'h0, "start in converter silence");
    reset_everything();
  endtask

  // Converter 0, on link 0's first slot, sends nothing until the links have started.
  // Link 0 starts on slot 1, its lowest slot with a ready lane, and keeps that reference
  // when lane 0 joins.
  task automatic start_without_reference();
    int locks [LINKS][SLOTS];
    logic [LINKS*SLOTS-1:0] others;

    start_control_setup('1);
    u_align.reference_slot[0] = 1;
    link_mask_forbidden[0][0] = 1'b1;
    start_converters(8'b1111_1110);
    links_started_together = 1'b1;
    wait_cycles(1000);
    start_links(0);
    others = mapped_slots('1);
    others[0] = 1'b0;
    wait_slots(others, 3000, "start without converter 0");
    wait_cycles(500);

    locks = link_lock_count;
    link_mask_forbidden[0][0] = 1'b0;
    start_converters(8'b0000_0001);
    wait_slots(mapped_slots('1), 4000, "converter 0 sends");
    wait_cycles(400);
    expect_places(locks, '1, 0, 0, "converter 0 sends");
    expect_status(32'h0, "start without a reference");
    reset_everything();
  endtask

  // Link 2 is enabled after links 0 and 1 have run ten blocks, with no new start
  task automatic start_late_link();
    localparam int JOIN_CYCLES = 40;
    int locks [LINKS][SLOTS];
    realtime join_low;
    realtime join_high;

    start_control_setup(3'b011);
    start_converters('1);
    links_started_together = 1'b0;
    wait_cycles(1000);
    start_links(0);
    wait_slots(mapped_slots(3'b011), 3000, "links 0 and 1 start");
    wait (link_beats[0] >= 10 * 128 && link_beats[1] >= 10 * 128);

    locks = link_lock_count;
    u_align.late_start[2] = 1'b1;
    enable_link(2, 0, LINK_BITMAP);
    join_low = link_stated_time[0] - sample_period(0);
    fork
      begin
        wait_cycles(JOIN_CYCLES);
        join_high = link_stated_time[0] + sample_period(0);
      end
    join_none
    wait_slots(mapped_slots(3'b100), 3000, "link 2 enabled alone");

    // Link 2 aims at the time of the beat that link 0 assembles as the join begins,
    // which link 0 delivers within its four buffered beats of the enable.
    if (slot_found(2, 0)) begin
      check(link_first_stated_time[2] >= join_low - core_period_ns
            && link_first_stated_time[2] <= join_high + core_period_ns,
            $sformatf("link 2 enabled alone: first time %0.3f ns, link 0 was at %0.3f to %0.3f ns",
                      link_first_stated_time[2], join_low + sample_period(0), join_high - sample_period(0)));
    end
    wait_cycles(500);
    expect_places(locks, 3'b011, -1, -1, "link 2 enabled alone");
    expect_status(32'h0, "link enabled alone");
    reset_everything();
  endtask

  // Link 0 is first in the start order with lane 0 as its only ready lane, since
  // converters 1 to 3 never send. Converter 0 is put in reset once link 0's search is
  // launched, so link 0 is deferred after its launch. Links 1 and 2 then start against
  // the start time, and link 0 joins them when lane 0 is ready again.
  task automatic start_deferred_first();
    int locks [LINKS][SLOTS];
    logic [31:0] state;
    logic [31:0] low;
    logic [31:0] high;
    realtime start_ns;
    realtime difference;
    realtime tolerance;
    realtime join_low;
    realtime join_high;
    int polls;

    start_control_setup('1);
    u_align.late_start[0] = 1'b1;
    start_converters(8'b1111_0001);
    links_started_together = 1'b1;

    // Link 0 starts after the others, so only links 1 and 2 share a first time.
    for (int n = 1; n < LINKS; n++) begin
      pair_checked[0][n] = 1'b1;
      pair_checked[n][0] = 1'b1;
    end
    wait_cycles(1000);

    // A start 1 us ahead keeps link 0's pick waiting for its target to be written,
    // which leaves time to take its lane away after the launch.
    start_links(1);
    polls = 0;
    do begin
      axi.read(REG_LINK_STATE, state);
      polls++;
    end while (!state[8] && polls < 50);
    check(state[8] && !state[0], "deferred first link: link 0 never searched");
    link_mask_forbidden[0][0] = 1'b1;
    adc_reset[0] = 1'b1;

    // links 1 and 2 start without link 0
    wait_slots(mapped_slots(3'b110), 3000, "link 0 deferred after its launch");
    wait_cycles(500);
    axi.read(REG_LINK_STATE, state);
    check(state[2:0] == 3'b110 && !state[8], $sformatf("deferred first link: LINK_STATE 0x%08h", state));
    axi.read(REG_CONTROL, state);
    check(!state[0], "deferred first link: the start has not completed");
    check(link_beats[0] == 0, "deferred first link: link 0 delivered a beat while deferred");

    // Link 1 is the first link that decided, so it picks the sample nearest the start
    // time, within half a sample and 1.5 cycles for the rounding and tag error.
    tolerance = 1.5 * core_period_ns;
    axi.read(REG_START_TIME_LO, low);
    axi.read(REG_START_TIME_HI, high);
    start_ns = real'({high[7:0], low[31:11]}) * 1000.0 + real'(low[10:0]) * core_period_ns;
    difference = link_first_stated_time[1] - start_ns;
    $display("deferred first link: link 1 starts %0.3f ns from the start time, link 2 %0.3f ns after link 1",
             difference, link_first_stated_time[2] - link_first_stated_time[1]);
    check(difference <= sample_period(1) / 2.0 + tolerance && -difference <= sample_period(1) / 2.0 + tolerance,
          $sformatf("deferred first link: link 1 starts %0.3f ns from the start time", difference));

    // converter 0 back, link 0 joins
    locks = link_lock_count;
    link_earliest_air_time[0] = $realtime;
    join_low = link_stated_time[1] - sample_period(1);
    link_mask_forbidden[0][0] = 1'b0;
    lane_restarts[0]++;
    adc_reset[0] = 1'b0;
    wait_slots(12'h001, 4000, "converter 0 back");

    // Link 0 aims at the next beat that link 1 assembles once lane 0 is ready. That beat
    // lies between link 1's beat at the release and its fourth buffered beat after link
    // 0's first one.
    join_high = link_stated_time[1] + 5.0 * sample_period(1);
    check(link_first_stated_time[0] >= join_low - tolerance && link_first_stated_time[0] <= join_high + tolerance,
          $sformatf("deferred first link: link 0 joins at %0.3f ns, link 1 was at %0.3f to %0.3f ns",
                    link_first_stated_time[0], join_low + sample_period(1), join_high - 5.0 * sample_period(1)));

    // ten blocks of all three links
    wait (link_beats[0] >= 10 * 128);
    expect_places(locks, 3'b110, -1, -1, "deferred first link");
    expect_status(32'h0, "deferred first link");
    reset_everything();
  endtask

  // Link 0 runs alone at 20 MS/s with its port held, so that its next beat falls more than a
  // 320 MS/s ring behind the writers. Link 1 at 320 MS/s is then enabled and joins it. Lane
  // 4 no longer holds the target, so the join is launched again with the target moved on by
  // 128 samples of link 0, and link 1 starts that far ahead of link 0's held beat.
  task automatic start_join_overwritten();
    // A lane's oldest tag lies at most nine blocks behind its newest sample, and lane 4's
    // pipeline delay adds about 11 samples.
    localparam int LOST_SAMPLES = 9 * 128 + 16;
    localparam int HELD_BEATS = 4;
    logic [31:0] state;
    int polls;
    realtime newest_air;
    realtime held_air;
    realtime lag;
    realtime offset;
    realtime residual;
    realtime tolerance;
    int samples;
    int retries;
    longint delivered;

    power_up(stated_period_ns);
    park_converters(8'b1100_1100);
    enable_link(0, 4, LINK_BITMAP);
    set_link(1, 1'b0, 0, LINK_BITMAP);
    set_link(2, 1'b0, 0, LINK_BITMAP);
    link_bandwidth[1] = 0;
    map_lane(0, 0, 0);
    map_lane(1, 0, 1);
    map_lane(4, 1, 0);
    map_lane(5, 1, 1);
    u_align.enabled = 1'b1;
    u_align.late_start = '{1'b0, 1'b1, 1'b0};
    u_align.reference_slot = '{LINKS{-1}};
    links_started_together = 1'b0;
    link_ready_mode[0] = READY_LOW;
    wait_cycles(300);
    start_converters(8'b0011_0011);

    // Lane 0 is ready after two 20 MS/s blocks (12.8 us) and its pipeline delay. Link 0's
    // pick then waits for its block to close, up to 6.4 us later.
    #(13_500.0);
    start_links(0);
    polls = 0;
    do begin
      wait_cycles(64);
      axi.read(REG_LINK_STATE, state);
      polls++;
    end while (!state[0] && polls < 200);
    check(state[0], $sformatf("join behind an overwritten target: link 0 not running, LINK_STATE 0x%08h", state));

    // The join takes T as link 0's next beat, which stays put while the port is held.
    // Link 1's port is held as well until link 0 has delivered, so that the alignment
    // checker has link 0's grid when it places link 1's first beat.
    newest_air = beat_time[4][adc_next_beat[4] - 1];
    delivered = link_beats[0];
    link_ready_mode[1] = READY_LOW;
    enable_link(1, 0, LINK_BITMAP);
    polls = 0;
    do begin
      wait_cycles(64);
      axi.read(REG_LINK_STATE, state);
      polls++;
    end while (!state[1] && polls < 60);
    check(state[1], $sformatf("join behind an overwritten target: link 1 not running, LINK_STATE 0x%08h", state));
    if (!state[1]) begin
      reset_everything();
      return;
    end
    $display("join behind an overwritten target: link 1 runs after %0d polls of LINK_STATE", polls);
    link_ready_mode[0] = READY_HIGH;
    wait_slots(mapped_slots(3'b001), 2000, "link 0 released");
    link_ready_mode[1] = READY_HIGH;
    wait_slots(mapped_slots(3'b010), 2000, "link 1 released");

    // T is link 0's first beat plus the beats it delivered before the enable and those that
    // its reader held, four at most. It must lie further behind lane 4's newest sample than
    // any tag of lane 4.
    held_air = link_first_air_time[0][0] + (delivered + HELD_BEATS) * sample_period(0);
    lag = newest_air - held_air;
    $display("join behind an overwritten target: T at %0.3f ns or earlier, lane 4 at %0.3f ns at the enable, %0.3f us on",
             held_air, newest_air, lag / 1000.0);
    check(lag > LOST_SAMPLES * sample_period(1),
          $sformatf("join behind an overwritten target: T only %0.3f us behind lane 4, inside its ring",
                    lag / 1000.0));

    // Link 1 aims at T moved on by whole steps of 128 samples of link 0, and picks within
    // half a sample of that, with 1.5 cycles for the rounding and tag error.
    tolerance = 1.5 * core_period_ns;
    offset = link_first_stated_time[1] - link_first_stated_time[0];
    samples = int'($floor(offset / sample_period(0) + 0.5));
    residual = offset - samples * sample_period(0);
    retries = (samples - int'(delivered)) / 128;
    $display("join behind an overwritten target: link 1 starts %0d samples of link 0 and %0.3f ns after its first beat",
             samples, residual);
    check(retries >= 1 && (samples - int'(delivered)) % 128 <= HELD_BEATS,
          $sformatf("join behind an overwritten target: link 1 starts %0d samples of link 0 after its first beat",
                    samples));
    check(residual <= sample_period(1) / 2.0 + tolerance && -residual <= sample_period(1) / 2.0 + tolerance,
          $sformatf("join behind an overwritten target: link 1 starts %0.3f ns off link 0's grid", residual));

    // ten blocks of link 1, with both links on the slots they were first found at
    wait (link_beats[1] >= 10 * 128);
    for (int n = 0; n < 2; n++) begin
      for (int s = 0; s < 2; s++) begin
        check(link_lock_count[n][s] == 1,
              $sformatf("join behind an overwritten target: link %0d slot %0d found %0d times", n, s,
                        link_lock_count[n][s]));
      end
    end
    expect_status(32'h0, "join behind an overwritten target");
    reset_everything();
  endtask

  // Link 0 runs alone at 20 MS/s with its port held, and is let go for as many beats as
  // bring its next beat, the join target T, to six blocks behind lane 4's writer. Link 1
  // at 320 MS/s is enabled once that writer is one lap past T's block and +tail_writer=N
  // samples into its own block, so that T lies in the oldest block of lane 4's ring,
  // the one being written over, while the join decides. A negative N enables link 1 while
  // the writer is still -N samples short of that block, one block nearer T for every 128.
  // A pick 7 or more blocks behind the writer's block counts as overwritten, so with T's
  // block 7 or 8 behind the join is launched again with T moved on by 128 samples of link
  // 0, and with 6 behind link 1 starts at T. Either way it must start without an overrun.
  task automatic start_join_tail();
    localparam int HELD_BEATS = 4;
    localparam int BLOCK = 128;
    localparam int T_POSITION = 80;
    // beats of lane 4 between a sample's completion and its write into the ring
    localparam int WRITE_BEATS = 3;
    // a sample's air time is that of the converter beat eight before the one completing it
    localparam int AIR_BEATS = 8;
    logic [31:0] state;
    int polls;
    int writer_position;
    int newest;
    int wanted;
    int target_index;
    int writer_block;
    int enable_index;
    int lap_blocks;
    int moves;
    realtime target_air;
    realtime offset;
    realtime residual;
    realtime tolerance;
    int samples;
    longint delivered;
    longint release_beats;

    if (!$value$plusargs("tail_writer=%d", writer_position)) begin
      writer_position = 16;
    end

    power_up(stated_period_ns);
    park_converters(8'b1100_1100);
    enable_link(0, 4, LINK_BITMAP);
    set_link(1, 1'b0, 0, LINK_BITMAP);
    set_link(2, 1'b0, 0, LINK_BITMAP);
    link_bandwidth[1] = 0;
    map_lane(0, 0, 0);
    map_lane(1, 0, 1);
    map_lane(4, 1, 0);
    map_lane(5, 1, 1);
    u_align.enabled = 1'b1;
    u_align.late_start = '{1'b0, 1'b1, 1'b0};
    u_align.reference_slot = '{LINKS{-1}};
    links_started_together = 1'b0;
    link_ready_mode[0] = READY_LOW;
    wait_cycles(300);
    start_converters(8'b0011_0011);

    #(13_500.0);
    start_links(0);
    polls = 0;
    do begin
      wait_cycles(64);
      axi.read(REG_LINK_STATE, state);
      polls++;
    end while (!state[0] && polls < 200);
    check(state[0], $sformatf("join in the ring's tail: link 0 not running, LINK_STATE 0x%08h", state));
    if (!state[0]) begin
      reset_everything();
      return;
    end
    wait_cycles(100);

    // Let link 0 go until T reaches its place six blocks behind lane 4's writer, or five
    // when the enable comes six blocks past T's, which leaves time for the release before
    // the writer reaches the enable. Link 0's first beat with slot 0 found gives its grid.
    lap_blocks = (8 * BLOCK + writer_position) / BLOCK;
    moves = (lap_blocks >= 7) ? 1 : 0;
    link_ready_mode[0] = READY_HIGH;
    wait (link_lock_count[0][0] > 0);
    link_ready_mode[0] = READY_LOW;
    newest = adc_next_beat[4] - 1 - WRITE_BEATS;
    writer_block = newest / BLOCK;
    wanted = (writer_block - ((lap_blocks > 6) ? 6 : lap_blocks - 1)) * BLOCK + T_POSITION;
    target_air = beat_time[4][0] + (wanted - AIR_BEATS) * ADC_PERIOD_NS;
    release_beats = longint'($ceil((target_air - link_first_air_time[0][0]) / sample_period(0))) - HELD_BEATS;
    check(release_beats >= link_beats[0],
          $sformatf("join in the ring's tail: T already past lane 4 sample %0d", wanted));
    link_ready_mode[0] = READY_HIGH;
    wait (link_beats[0] >= release_beats);
    link_ready_mode[0] = READY_LOW;
    wait_cycles(16);
    delivered = link_beats[0];
    target_air = link_first_air_time[0][0] + (delivered + HELD_BEATS) * sample_period(0);
    target_index = int'($floor((target_air - beat_time[4][0]) / ADC_PERIOD_NS + 0.5)) + AIR_BEATS;

    // The enable waits for lane 4's writer to enter T's block one lap on
    enable_index = (target_index / BLOCK + 8) * BLOCK + writer_position;
    wait (adc_next_beat[4] - 1 - WRITE_BEATS >= enable_index);
    newest = adc_next_beat[4] - 1 - WRITE_BEATS;
    $display("join in the ring's tail: T at lane 4 sample %0d (block %0d, position %0d), writer at %0d (block %0d, position %0d), %0d samples on",
             target_index, target_index / BLOCK, target_index % BLOCK, newest, newest / BLOCK, newest % BLOCK,
             newest - target_index);
    check(newest / BLOCK == target_index / BLOCK + lap_blocks,
          $sformatf("join in the ring's tail: writer at lane 4 sample %0d, not %0d blocks past T's block", newest,
                    lap_blocks));

    // T is taken within a few cycles of the enable, so link 0 can go on soon after it and
    // deliver its grid to the alignment checker before link 1's first beat.
    link_ready_mode[1] = READY_HIGH;
    enable_link(1, 0, LINK_BITMAP);
    wait_cycles(24);
    link_ready_mode[0] = READY_HIGH;
    polls = 0;
    do begin
      wait_cycles(16);
      axi.read(REG_LINK_STATE, state);
      polls++;
    end while (!state[1] && polls < 400);
    check(state[1], $sformatf("join in the ring's tail: link 1 not running, LINK_STATE 0x%08h", state));
    $display("join in the ring's tail: link 1 runs after %0d polls of LINK_STATE, lane 4 at sample %0d",
             polls, adc_next_beat[4] - 1 - WRITE_BEATS);
    wait_slots(mapped_slots(3'b011), 2000, "join in the ring's tail");

    // Link 1 starts at T, or at T moved on by 128 samples of link 0, within half a sample
    // and 1.5 cycles
    tolerance = 1.5 * core_period_ns;
    offset = link_first_stated_time[1] - link_first_stated_time[0];
    samples = int'($floor(offset / sample_period(0) + 0.5));
    residual = offset - samples * sample_period(0);
    $display("join in the ring's tail: link 1 starts %0d samples of link 0 and %0.3f ns after its first beat, at lane 4 sample %0d",
             samples, residual, link_first_index[1][0]);
    check(samples - int'(delivered) >= moves * BLOCK && samples - int'(delivered) <= moves * BLOCK + HELD_BEATS,
          $sformatf("join in the ring's tail: link 1 starts %0d samples of link 0 after its first beat, T is %0d to %0d, moved on %0d times",
                    samples, delivered, delivered + HELD_BEATS, moves));
    check(residual <= sample_period(1) / 2.0 + tolerance && -residual <= sample_period(1) / 2.0 + tolerance,
          $sformatf("join in the ring's tail: link 1 starts %0.3f ns off link 0's grid", residual));

    // eight blocks of link 1 on the slots it was first found at
    polls = 0;
    while (link_beats[1] < 8 * BLOCK && polls < 4000) begin
      wait_cycles(4);
      polls++;
    end
    check(link_beats[1] >= 8 * BLOCK,
          $sformatf("join in the ring's tail: link 1 delivered %0d beats", link_beats[1]));
    for (int n = 0; n < 2; n++) begin
      for (int s = 0; s < 2; s++) begin
        check(link_lock_count[n][s] == 1,
              $sformatf("join in the ring's tail: link %0d slot %0d found %0d times", n, s, link_lock_count[n][s]));
      end
    end
    expect_status(32'h0, "join in the ring's tail");
    reset_everything();
  endtask

  // Link 0 runs alone at 320 MS/s. Converter 0, that of its reference lane, is put in
  // reset, so that link 0 runs on with its reference slot masked, and link 1 is enabled
  // then. The join must wait for the reference, so link 1 stays off until lane 0 has been
  // found again after its release, and then starts on link 0's grid at a beat that link 0
  // assembles after the release.
  task automatic start_join_wait();
    localparam int HOLD_CYCLES = 1500;
    int locks [LINKS][SLOTS];
    logic [31:0] state;
    logic [31:0] seen;
    realtime join_low;
    realtime join_high;
    realtime offset;
    realtime residual;
    realtime tolerance;
    int samples;
    int polls;

    start_control_setup(3'b001);
    u_align.late_start[1] = 1'b1;
    start_converters('1);
    links_started_together = 1'b0;
    wait_cycles(1000);
    start_links(0);
    wait_slots(mapped_slots(3'b001), 3000, "join behind a masked reference: link 0 starts");
    wait (link_beats[0] >= 2 * 128);

    // link 0's reference masked, then link 1 enabled
    // beats already assembled when the reset arrives still carry lane 0
    locks = link_lock_count;
    adc_reset[0] = 1'b1;
    wait_cycles(100);
    link_mask_forbidden[0][0] = 1'b1;
    wait_cycles(100);
    enable_link(1, 0, LINK_BITMAP);

    // Link 1 neither runs nor searches while the reference is masked
    seen = '0;
    polls = 0;
    do begin
      wait_cycles(32);
      axi.read(REG_LINK_STATE, state);
      seen |= state;
      polls++;
    end while (polls * 32 < HOLD_CYCLES);
    check(!seen[1] && !seen[9] && link_beats[1] == 0,
          $sformatf("join behind a masked reference: link 1 went ahead, LINK_STATE bits 0x%08h, %0d beats", seen,
                    link_beats[1]));

    // converter 0 back, and the join goes ahead once lane 0 is found again
    join_low = link_stated_time[0];
    link_mask_forbidden[0][0] = 1'b0;
    lane_restarts[0]++;
    adc_reset[0] = 1'b0;
    polls = 0;
    while (link_beats[1] == 0 && polls < 1000) begin
      wait_cycles(4);
      polls++;
    end
    check(link_beats[1] > 0, "join behind a masked reference: link 1 never delivered after the release");
    join_high = link_stated_time[0] + 5.0 * sample_period(0);
    wait_slots(mapped_slots(3'b011), 3000, "join behind a masked reference");

    // T is a beat of link 0 after the release, and link 1 lies on link 0's grid
    tolerance = 1.5 * core_period_ns;
    offset = link_first_stated_time[1] - link_first_stated_time[0];
    samples = int'($floor(offset / sample_period(0) + 0.5));
    residual = offset - samples * sample_period(0);
    $display("join behind a masked reference: link 1 starts %0.3f ns after link 0's time at the release, %0.3f ns off link 0's grid",
             link_first_stated_time[1] - join_low, residual);
    check(link_first_stated_time[1] > join_low && link_first_stated_time[1] <= join_high + tolerance,
          $sformatf("join behind a masked reference: link 1 starts at %0.3f ns, link 0 was at %0.3f to %0.3f ns",
                    link_first_stated_time[1], join_low, join_high - 5.0 * sample_period(0)));
    check(residual <= sample_period(1) / 2.0 + tolerance && -residual <= sample_period(1) / 2.0 + tolerance,
          $sformatf("join behind a masked reference: link 1 starts %0.3f ns off link 0's grid", residual));

    // four blocks of link 1, with link 0's other slots where they were
    wait (link_beats[1] >= 4 * 128);
    expect_places(locks, 3'b001, 0, 0, "join behind a masked reference");
    for (int s = 0; s < 2; s++) begin
      check(link_lock_count[1][s] == 1,
            $sformatf("join behind a masked reference: link 1 slot %0d found %0d times", s, link_lock_count[1][s]));
    end
    expect_status(32'h0, "join behind a masked reference");
    reset_everything();
  endtask

  // Links 0 and 2 run and link 1 is enabled, so that it joins them. A start with a stale
  // time is written while link 1's join search runs. The join is dropped, and link 1 must
  // start with the new start, next to link 0's new reference, and give no beat of the join.
  task automatic start_in_join();
    logic [31:0] state;
    realtime offset;
    realtime tolerance;
    int polls;

    start_control_setup(3'b101);
    start_converters('1);
    links_started_together = 1'b0;
    wait_cycles(1000);
    start_links(0);
    wait_slots(mapped_slots(3'b101), 3000, "start during a join: links 0 and 2 start");
    wait (link_beats[0] >= 2 * 128);
    axi.write(REG_START_TIME_LO, 32'h0);
    axi.write(REG_START_TIME_HI, 32'h0);

    // link 1 enabled, and the start written while it searches
    enable_link(1, 0, LINK_BITMAP);
    polls = 0;
    do begin
      axi.read(REG_LINK_STATE, state);
      polls++;
    end while (!state[9] && polls < 20);
    check(state == 32'h205, $sformatf("start during a join: LINK_STATE 0x%08h, link 1 not searching", state));

    // Links 0 and 2 are held and recorded afresh, so that their monitors see only beats
    // of the new start. A start flushes their buffered beats.
    link_ready_mode[0] = READY_LOW;
    link_ready_mode[2] = READY_LOW;
    wait_cycles(2);
    for (int n = 0; n < LINKS; n += 2) begin
      link_record_restarts[n]++;
      link_beats[n] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        link_lock_count[n][s] = 0;
      end
    end
    for (int n = 0; n < LINKS; n++) begin
      for (int x = 0; x < LINKS; x++) begin
        pair_checked[n][x] = 1'b0;
      end
    end
    links_started_together = 1'b1;
    axi.write(REG_CONTROL, 32'h1);
    polls = 0;
    do begin
      wait_cycles(32);
      axi.read(REG_CONTROL, state);
      polls++;
    end while (state[0] && polls < 100);
    check(!state[0], "start during a join: the start has not completed");
    link_ready_mode[0] = READY_HIGH;
    link_ready_mode[2] = READY_HIGH;
    wait_slots(mapped_slots('1), 3000, "start during a join");

    // Link 1 follows link 0 in the start order, so it aims at link 0's reference time
    tolerance = 1.5 * core_period_ns;
    offset = link_first_stated_time[1] - link_first_stated_time[0];
    $display("start during a join: link 1 starts %0.3f ns from link 0, link 2 %0.3f ns", offset,
             link_first_stated_time[2] - link_first_stated_time[0]);
    check(offset <= sample_period(1) / 2.0 + tolerance && -offset <= sample_period(1) / 2.0 + tolerance,
          $sformatf("start during a join: link 1 starts %0.3f ns from link 0's new reference", offset));

    // four blocks of every link, each slot found once
    wait (link_beats[1] >= 4 * 128 && link_beats[0] >= 4 * 128);
    for (int n = 0; n < LINKS; n++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (link_slot_lane[n][s] >= 0) begin
          check(link_lock_count[n][s] == 1,
                $sformatf("start during a join: link %0d slot %0d found %0d times", n, s, link_lock_count[n][s]));
        end
      end
    end
    expect_status(32'h0, "start during a join");
    reset_everything();
  endtask

  // Three links run at 320 MS/s, and LINK_CFG0 is written with code 1 and its enable kept.
  // Link 0 must stop at once and stay off while its lanes restart at 160 MS/s, then join
  // links 1 and 2 at its new rate and on their time, leaving them untouched.
  task automatic start_bandwidth_change();
    localparam int OFF_CYCLES = 1000;
    int locks [LINKS][SLOTS];
    logic [31:0] state;
    logic [31:0] seen;
    int polls;

    start_control_setup('1);
    start_converters('1);
    links_started_together = 1'b1;
    wait_cycles(1000);
    start_links(0);
    wait_slots(mapped_slots('1), 3000, "bandwidth change: links start");

    // The model's streams of every decimation phase begin at converter beat 2048, which
    // link 0's first samples at the new rate must lie beyond.
    wait (adc_next_beat[0] >= 1800);

    // Link 0 is held across the write, so that no beat of the old rate is taken after it,
    // and recorded afresh at the new rate.
    locks = link_lock_count;
    link_ready_mode[0] = READY_LOW;
    wait_cycles(2);
    set_link(0, 1'b1, 1, LINK_BITMAP);
    link_bandwidth[0] = 1;
    link_record_restarts[0]++;
    link_beats[0] = 0;
    for (int s = 0; s < SLOTS; s++) begin
      link_lock_count[0][s] = 0;
      lane_restarts[link_slot_lane[0][s]]++;
    end
    for (int n = 1; n < LINKS; n++) begin
      pair_checked[0][n] = 1'b1;
      pair_checked[n][0] = 1'b1;
    end
    u_align.late_start[0] = 1'b1;
    wait_cycles(16);
    link_ready_mode[0] = READY_HIGH;

    // link 0 neither runs nor searches while its lanes restart
    seen = '0;
    polls = 0;
    do begin
      wait_cycles(32);
      axi.read(REG_LINK_STATE, state);
      seen |= state;
      polls++;
    end while (polls * 32 < OFF_CYCLES);
    check(!seen[0] && !seen[8] && link_beats[0] == 0,
          $sformatf("bandwidth change: link 0 went on, LINK_STATE bits 0x%08h, %0d beats", seen, link_beats[0]));

    // link 0 joins at 160 MS/s, and the checkers hold it to the other links' time
    wait_slots(mapped_slots(3'b001), 4000, "bandwidth change: link 0 joins");
    wait (link_beats[0] >= 4 * 128);
    expect_places(locks, 3'b110, -1, -1, "bandwidth change");
    for (int s = 0; s < SLOTS; s++) begin
      check(link_lock_count[0][s] == 1,
            $sformatf("bandwidth change: link 0 slot %0d found %0d times", s, link_lock_count[0][s]));
    end
    expect_status(32'h0, "bandwidth change");
    reset_everything();
  endtask

  // Index of a lane's sample in the model's stream at a code, -1 when it is absent and -2
  // when it is not unique
  function automatic int stream_index(int lane, int bandwidth, logic [31:0] sample);
    int found;
    int hits;
    found = -1;
    hits = 0;
    for (int i = expected_first[lane][bandwidth]; i < expected_count[lane][bandwidth]; i++) begin
      if (expected[lane][bandwidth][i] === sample) begin
        found = i;
        hits++;
      end
    end
    return (hits > 1) ? -2 : found;
  endfunction

  // air time of a lane's output sample, as the monitors take it, or -1 before its beat was sent
  function automatic realtime lane_air_ns(int lane, int bandwidth, int index);
    int beat;
    beat = index + 1 - (1 << bandwidth) - filter_delay_beats(1 << bandwidth);
    if (beat < 0 || beat >= adc_beat_count[lane] || beat_time[lane][beat] == 0.0) begin
      return -1.0;
    end
    return beat_time[lane][beat];
  endfunction

  // A TSF value for a bench time, counted from the ticks the alignment checker saw and past
  // the last of them in microseconds of 1,000 ns
  function automatic logic [39:0] tsf_at(realtime when);
    int microsecond;
    realtime start;
    microsecond = u_align.ticks_seen - 1;
    start = u_align.tick_seen[microsecond];
    while (when < start && microsecond > 0) begin
      microsecond--;
      start = u_align.tick_seen[microsecond];
    end
    while (when >= start + 1000.0) begin
      microsecond++;
      start += 1000.0;
    end
    return {29'(microsecond + u_align.first_microsecond), 11'(int'($floor((when - start) / core_period_ns + 0.5)))};
  endfunction

  task automatic write_start_time(logic [39:0] value);
    axi.write(REG_START_TIME_LO, value[31:0]);
    axi.write(REG_START_TIME_HI, {24'h0, value[39:32]});
  endtask

  // A start from a time two microseconds behind the current time, which the start control
  // takes as stale
  task automatic start_stale();
    logic [39:0] now;
    read_time(now);
    write_start_time({now[39:11] - 29'd2, now[10:0]});
    axi.write(REG_CONTROL, 32'h1);
  endtask

  // A start on running links leaves each link on its old run until its turn in the start
  // order empties its buffer. A link's records start afresh once its valid has been low for
  // 20 cycles, which a running link never shows.
  task automatic restart_when_emptied(logic [LINKS-1:0] links);
    for (int n = 0; n < LINKS; n++) begin
      if (links[n]) begin
        fork
          automatic int link = n;
          begin
            int low;
            int cycles;
            low = 0;
            cycles = 0;
            while (low < 20 && cycles < 5000) begin
              @(posedge clk_core);
              low = (link_valid[link] === 1'b1) ? 0 : low + 1;
              cycles++;
            end
            check(low >= 20, $sformatf("link %0d never restarted", link));
            link_record_restarts[link]++;
            link_beats[link] = 0;
            for (int x = 0; x < LINKS; x++) begin
              pair_checked[link][x] = 1'b0;
              pair_checked[x][link] = 1'b0;
            end
            for (int s = 0; s < SLOTS; s++) begin
              link_lock_count[link][s] = 0;
            end
          end
        join_none
      end
    end
    wait fork;
  endtask

  // Links 0 to 2 at 320 MS/s on lanes 0 to 2, 3 to 5, and 6 and 7, each lane in the slot of
  // its place on the link, started together once every lane has closed two blocks. The
  // converters start once the lanes are built, so that lane sample i sits at ring sample i,
  // and those of late_lanes start late_beats later.
  task automatic repair_setup(string what, logic [LANES-1:0] late_lanes = '0, int late_beats = 0);
    power_up(stated_period_ns);
    for (int n = 0; n < LINKS; n++) begin
      enable_link(n, 0, LINK_BITMAP);
    end
    for (int l = 0; l < LANES; l++) begin
      map_lane(l, l / 3, l % 3);
    end
    u_align.enabled = 1'b1;
    u_align.late_start = '{LINKS{1'b0}};
    u_align.reference_slot = '{LINKS{-1}};
    wait_cycles(300);
    start_converters(~late_lanes);
    if (late_lanes != '0) begin
      repeat (late_beats) @(posedge adc_clk[0]);
      start_converters(late_lanes);
    end
    wait_cycles(1500);
    links_started_together = 1'b1;
    start_links(0);
    wait_found('1, 3000, what);
  endtask

  // The monitor forgets a slot's lane only after the beats assembled before the change
  task automatic unmap_later(int link, int slot);
    fork
      begin
        wait_cycles(100);
        link_slot_lane[link][slot] = -1;
      end
    join_none
  endtask

  // Slot s of link n has just been given from one lane to another. It may carry the old
  // lane's samples while the beats assembled before the change drain, and must then be
  // masked, with zero data, until the new lane is found. The new lane's first sample must
  // lie within half a sample and 1.5 cycles of the reference slot's, in air time.
  task automatic watch_takeover(int link, int slot, int old_lane, int new_lane, string what);
    localparam int DRAIN_BEATS = 8;
    localparam int TIMEOUT_CYCLES = 3000;
    int old_beats;
    int masked_beats;
    int index;
    int reference_index;
    int reference_lane;
    realtime offset;
    logic [31:0] sample;
    bit found;

    reference_lane = link_slot_lane[link][0];
    old_beats = 0;
    masked_beats = 0;
    found = 1'b0;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && !found; cycle++) begin
      @(posedge clk_core);
      if (link_valid[link] === 1'b1 && link_ready[link] === 1'b1) begin
        sample = link_data[link][32 * slot +: 32];
        if (link_lane_mask[link][slot] === 1'b0) begin
          check(sample === 32'h0, $sformatf("%s: data 0x%08h in a masked slot", what, sample));
          masked_beats++;
        end else if (stream_index(new_lane, link_bandwidth[link], sample) >= 0) begin
          found = 1'b1;
          index = stream_index(new_lane, link_bandwidth[link], sample);
          reference_index = stream_index(reference_lane, link_bandwidth[link], link_data[link][31:0]);
          offset = lane_air_ns(new_lane, link_bandwidth[link], index)
                   - lane_air_ns(reference_lane, link_bandwidth[link], reference_index);
          $display("%s: lane %0d found after %0d cycles and %0d masked beats, sample %0d, %0.3f ns from slot 0",
                   what, new_lane, cycle, masked_beats, index, offset);
          check(masked_beats > 0, $sformatf("%s: lane %0d appears with no masked beat before it", what, new_lane));
          check(offset <= sample_period(link) / 2.0 + 1.5 * core_period_ns
                && -offset <= sample_period(link) / 2.0 + 1.5 * core_period_ns,
                $sformatf("%s: lane %0d sample %0d lies %0.3f ns from slot 0's", what, new_lane, index, offset));
        end else if (masked_beats == 0 && stream_index(old_lane, link_bandwidth[link], sample) >= 0) begin
          old_beats++;
          check(old_beats <= DRAIN_BEATS, $sformatf("%s: lane %0d still read after %0d beats", what, old_lane,
                                                    old_beats));
        end else begin
          fail($sformatf("%s: sample 0x%08h is neither lane %0d's nor lane %0d's", what, sample, old_lane, new_lane));
        end
      end
    end
    check(found, $sformatf("%s: lane %0d not found within %0d cycles", what, new_lane, TIMEOUT_CYCLES));
  endtask

  // Lane 4 moves to slot 2 of link 1, lane 5's, and takes it as the lower-numbered lane.
  // Lane 4 keeps its bandwidth, so it does not restart. Converter 5 starts 3 beats late, so
  // that the same ring position holds samples of different air times in the two lanes. The
  // move is made at several delays after lane 5 begins a block, some of which fall into
  // the re-check of slot 2 at lane 5's tag, and lane 4 goes back to slot 1 after each.
  task automatic repair_take_over();
    localparam int BLOCK = 128;
    realtime delays [$] = '{224.0, 240.0, 248.0, 256.0, 264.0, 272.0};
    int locks [LINKS][SLOTS];
    int cycles;
    string what;

    what = "lane 4 moves to slot 2 of link 1";
    repair_setup(what, 8'b0010_0000, 3);
    wait_cycles(1000);
    foreach (delays[i]) begin
      locks = link_lock_count;
      wait (adc_next_beat[5] % BLOCK == 0);
      #(delays[i]);
      set_lane(4, 1'b1, 1, 2);
      link_slot_lane[1][2] = 4;
      lane_restarts[4]++;
      unmap_later(1, 1);
      watch_takeover(1, 2, 5, 4, $sformatf("%s %0.1f ns into a block of lane 5", what, delays[i]));

      // lane 4 back to slot 1, which gives slot 2 back to lane 5
      wait_cycles(300);
      locks = link_lock_count;
      set_lane(4, 1'b1, 1, 1);
      link_slot_lane[1][1] = 4;
      link_slot_lane[1][2] = 5;
      lane_restarts[4]++;
      lane_restarts[5]++;
      cycles = 0;
      while ((link_lock_count[1][1] == locks[1][1] || link_lock_count[1][2] == locks[1][2]) && cycles < 2000) begin
        @(posedge clk_core);
        cycles++;
      end
      check(cycles < 2000, $sformatf("%s: lanes 4 and 5 not found again in slots 1 and 2", what));
      locks[1][1] = 0;
      locks[1][2] = 0;
      expect_places(locks, '1, -1, -1, what);
    end
    expect_status(32'h0, what);
    reset_everything();
  endtask

  // Lane 7 is mapped to slot 2 of link 1 from the start and loses it to lane 5. Lane 5 is
  // then disabled, and lane 7 takes the slot over. Converter 5 starts 8 beats late.
  task automatic repair_take_over_loser();
    int locks [LINKS][SLOTS];
    string what;

    what = "lane 7 takes over slot 2 of link 1";
    repair_setup(what, 8'b0010_0000, 8);
    set_lane(7, 1'b1, 1, 2);
    unmap_later(2, 1);
    wait_cycles(2000);
    locks = link_lock_count;
    set_lane(5, 1'b0, 1, 2);
    link_slot_lane[1][2] = 7;
    lane_restarts[7]++;
    watch_takeover(1, 2, 5, 7, what);
    wait_cycles(1000);
    expect_places(locks, '1, 1, 2, what);
    expect_status(32'h0, what);
    reset_everything();
  endtask

  // Both lanes of link 2 are taken off it, lane 6 disabled and lane 7 moved to link field 3.
  // Link 2 runs on with masked beats at its sample rate, and lane 6 mapped again is found at
  // its next tags on a time that kept moving.
  task automatic repair_link_emptied();
    localparam int WINDOW_CYCLES = 1900;
    int locks [LINKS][SLOTS];
    logic [31:0] state;
    longint beats;
    int expected_beats;
    realtime lag;

    repair_setup("link 2 emptied");
    wait_cycles(500);
    locks = link_lock_count;
    set_lane(6, 1'b0, 2, 0);
    set_lane(7, 1'b1, 3, 1);
    unmap_later(2, 0);
    unmap_later(2, 1);
    wait_cycles(150);

    beats = link_beats[2];
    wait_cycles(WINDOW_CYCLES);
    beats = link_beats[2] - beats;
    expected_beats = int'(WINDOW_CYCLES / 3.3203125);
    $display("link 2 emptied: %0d beats in %0d cycles, %0d at the sample rate", beats, WINDOW_CYCLES, expected_beats);
    check(beats >= expected_beats - 2 && beats <= expected_beats + 2,
          $sformatf("link 2 emptied: %0d beats in %0d cycles, expected %0d", beats, WINDOW_CYCLES, expected_beats));
    axi.read(REG_LINK_STATE, state);
    check(state[2:0] == 3'b111, $sformatf("link 2 emptied: LINK_STATE 0x%08h", state));

    // lane 6 back on slot 0, restarted by its enable
    link_earliest_air_time[2] = $realtime;
    map_lane(6, 2, 0);
    lane_restarts[6]++;
    for (int cycle = 0; cycle < 3000 && link_lock_count[2][0] == locks[2][0]; cycle++) begin
      @(posedge clk_core);
    end
    check(link_lock_count[2][0] > locks[2][0], "link 2 emptied: lane 6 not found again within 3000 cycles");
    lag = link_stated_time[0] - link_stated_time[2];
    $display("link 2 emptied: link 2's time %0.3f ns behind link 0's once lane 6 is found", lag);
    check(lag <= 500.0 && -lag <= 500.0, $sformatf("link 2 emptied: link 2's time %0.3f ns behind link 0's", lag));
    wait_cycles(500);
    expect_places(locks, 3'b011, -1, -1, "link 2 emptied");
    expect_status(32'h0, "link 2 emptied");
    reset_everything();
  endtask

  // Starts two blocks ahead, each within a few cycles of the air time of the first sample of
  // one of lane 0's blocks. Those just before it lie under two blocks past the tag of the
  // block two before, within the half sample that rounds up to the second block's first
  // sample. The first beat of link 0 must not come before its own time, and must carry the
  // samples nearest the start time.
  task automatic repair_late_pick();
    localparam int BLOCK = 128;
    localparam int WRITE_BEATS = 3;
    int offsets [$] = '{-5, -4, -3, -2, -1, 0};
    int offset;
    int block;
    realtime first_air;
    realtime wanted;
    realtime first_beat;
    realtime stated;
    realtime difference;
    logic [39:0] start;

    if ($value$plusargs("pick_offset=%d", offset)) begin
      offsets = '{offset};
    end
    repair_setup("late pick");
    foreach (offsets[i]) begin
      stop_links();
      wait_cycles(50);
      restart_monitors();
      clear_lock_counts();
      for (int n = 0; n < LINKS; n++) begin
        enable_link(n, 0, LINK_BITMAP);
      end

      // the block that begins two blocks past lane 0's newest written sample
      block = (adc_next_beat[0] - 1 - WRITE_BEATS) / BLOCK + 3;
      first_air = beat_time[0][0] + (block * BLOCK - filter_delay_beats(1)) * ADC_PERIOD_NS;
      wanted = first_air + offsets[i] * core_period_ns;
      start = tsf_at(wanted);
      write_start_time(start);
      links_started_together = 1'b1;
      axi.write(REG_CONTROL, 32'h1);
      do begin
        @(posedge clk_core);
      end while (link_valid[0] !== 1'b1 || link_ready[0] !== 1'b1);
      first_beat = $realtime;
      stated = u_align.stated_time(link_time[0]);
      difference = u_align.stated_time(start) - stated;
      $display("late pick %0d cycles from lane 0's block %0d: first beat at %0.3f ns, its time %0.3f ns, %0.3f ns from the start time",
               offsets[i], block, first_beat, stated, difference);
      check(first_beat > stated, $sformatf("late pick, %0d cycles: first beat %0.3f ns before its time", offsets[i],
                                           stated - first_beat));
      check(difference <= sample_period(0) / 2.0 + 1.5 * core_period_ns
            && -difference <= sample_period(0) / 2.0 + 1.5 * core_period_ns,
            $sformatf("late pick, %0d cycles: first time %0.3f ns from the start time", offsets[i], -difference));
      wait_found('1, 3000, $sformatf("late pick, %0d cycles", offsets[i]));
      wait_cycles(300);
    end
    expect_status(32'h0, "late pick");
    reset_everything();
  endtask

  // Lane 0 is disabled and enabled again 2^17 cycles less 1,442 later, so that its tags from
  // before the disable look recent, and link 0 starts from a stale time once the lane has
  // closed two blocks. The start takes the current time, so link 0's first beat must carry a
  // time within a block of the start. The converter sends again from beat 4096 on, so that
  // every sample of the new run has a higher index than any it wrote before. The other
  // converters stop meanwhile, which shortens the simulation.
  task automatic repair_tag_wrap();
    localparam int OFF_CYCLES = 129_630;
    localparam int NEW_BEAT = 4096;
    realtime start_ns;
    realtime stated;

    repair_setup("tag wrap");
    wait_cycles(2000);
    u_align.enabled = 1'b0;
    set_lane(0, 1'b0, 0, 0);
    stop_converters('1);
    park_converters('1);
    wait_cycles(OFF_CYCLES);

    set_lane(0, 1'b1, 0, 0);
    for (int b = 0; b < MAX_BEATS; b++) begin
      beat_time[0][b] = 0.0;
    end
    adc_next_beat[0] = NEW_BEAT;
    adc_clock_parked[0] = 1'b0;
    adc_sending[0] = 1'b1;
    lane_restarts[0]++;
    link_earliest_air_time[0] = $realtime;
    wait_cycles(1400);

    stop_links();
    wait_cycles(50);
    restart_monitors();
    clear_lock_counts();
    enable_link(0, 0, LINK_BITMAP);
    enable_link(1, 0, LINK_BITMAP);
    enable_link(2, 0, LINK_BITMAP);
    links_started_together = 1'b0;
    u_align.enabled = 1'b1;
    start_stale();
    start_ns = $realtime;
    do begin
      @(posedge clk_core);
    end while (link_valid[0] !== 1'b1 || link_ready[0] !== 1'b1);
    stated = u_align.stated_time(link_time[0]);
    $display("tag wrap: link 0's first beat carries %0.3f ns, %0.3f ns from the start", stated, stated - start_ns);
    check(stated - start_ns <= 400.0 && start_ns - stated <= 400.0,
          $sformatf("tag wrap: link 0's first beat carries a time %0.3f ns from the start", stated - start_ns));
    wait_slots(12'h001, 3000, "tag wrap");
    wait_cycles(500);
    $display("tag wrap: lane 0 found at sample %0d", link_first_index[0][0]);
    check(link_first_index[0][0] >= NEW_BEAT,
          $sformatf("tag wrap: lane 0 found at sample %0d, written before its disable", link_first_index[0][0]));
    expect_status(32'h0, "tag wrap");
    reset_everything();
  endtask

  // Ready is held low until the link overruns, which drops its valid once the beats that it
  // buffered wait for ready
  task automatic hold_until_overrun(int link, string what);
    int cycles;
    link_ready_mode[link] = READY_LOW;
    wait_cycles(50);
    cycles = 0;
    while (link_valid[link] === 1'b1 && cycles < 6000) begin
      @(posedge clk_core);
      cycles++;
    end
    check(link_valid[link] === 1'b0, $sformatf("%s: link %0d never overran", what, link));
  endtask

  // A converter reset of at least the given core cycles, and of one converter edge, so that
  // the converter sees it
  task automatic pulse_converter_reset(int lane, int cycles);
    adc_reset[lane] = 1'b1;
    wait_cycles(cycles);
    @(posedge adc_clk[lane]);
    #(1.0);
    adc_reset[lane] = 1'b0;
  endtask

  // Every unmasked sample of a lane in a slot must come from beats sent after a time, but
  // for the four beats that the reader may have assembled before.
  task automatic watch_fresh(int link, int slot, int lane, realtime after, int cycles, string what);
    localparam int HELD_BEATS = 4;
    logic [31:0] sample;
    int index;
    int stale_samples;
    stale_samples = 0;
    repeat (cycles) begin
      @(posedge clk_core);
      if (link_valid[link] === 1'b1 && link_ready[link] === 1'b1 && link_lane_mask[link][slot] === 1'b1) begin
        sample = link_data[link][32 * slot +: 32];
        index = stream_index(lane, link_bandwidth[link], sample);
        if (index >= 0 && lane_air_ns(lane, link_bandwidth[link], index) < after) begin
          stale_samples++;
          if (stale_samples > HELD_BEATS && stale_samples <= HELD_BEATS + 3) begin
            fail($sformatf("%s: lane %0d sample %0d from %0.3f ns, before %0.3f ns", what, lane, index,
                           lane_air_ns(lane, link_bandwidth[link], index), after));
          end
        end
      end
    end
    if (stale_samples > 0) begin
      $display("%s: %0d samples of lane %0d from before %0.3f ns", what, stale_samples, lane, after);
    end
  endtask

  // Link 1 is held until it overruns, and lane 5 gets a converter reset of the given length
  // that many cycles after the overrun. CONTROL then starts the running links again from a
  // stale time as the hold ends. Lane 5 must deliver nothing from before its reset but the
  // beats that link 1 had assembled before it.
  task automatic repair_overrun_restart(int reset_delay, int reset_cycles, int control_delay);
    localparam int LANE = 5;
    string what;
    realtime reset_time;

    what = $sformatf("overrun and restart, reset %0d cycles after the overrun for %0d, start %0d later", reset_delay,
                     reset_cycles, control_delay);
    repair_setup(what);
    wait_cycles(500);
    u_align.enabled = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      link_allow_jump[1][s] = 1'b1;
    end
    link_time_jump[1] = 1'b1;
    hold_until_overrun(1, what);

    wait_cycles(reset_delay);
    pulse_converter_reset(LANE, reset_cycles);
    reset_time = $realtime;
    fork
      begin
        wait_cycles(100);
        lane_restarts[LANE]++;
      end
    join_none
    wait_cycles(control_delay);

    links_started_together = 1'b1;
    start_stale();
    link_ready_mode[1] = READY_HIGH;
    fork
      begin
        restart_when_emptied('1);
        u_align.enabled = 1'b1;
      end
    join_none
    watch_fresh(1, 2, LANE, reset_time, 3000, what);
    wait_found('1, 3000, what);
    expect_status(32'h0002_0000, what);
    for (int s = 0; s < SLOTS; s++) begin
      link_allow_jump[1][s] = 1'b0;
    end
    link_time_jump[1] = 1'b0;
    reset_everything();
  endtask

  // Link 2 is held until it overruns, and converter 7 is reset for 9 cycles 100 cycles
  // later, once link 2's slots have been found again, which closes lane 7's block early a
  // few dozen samples past link 2's time. Lane 7 restarts about 200 cycles after the reset.
  // The hold ends once lane 7 has closed its first block since, so that link 2's time still
  // lies before the restart at that block's tag. Slot 1 must deliver nothing of lane 7 from
  // before the reset but the beats held in the reader, and must find the lane again.
  task automatic repair_overrun_flush();
    localparam int LANE = 7;
    string what;
    realtime reset_time;
    int locks [LINKS][SLOTS];

    what = "overrun with a converter reset";
    repair_setup(what);
    wait_cycles(500);
    u_align.enabled = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      link_allow_jump[2][s] = 1'b1;
    end
    link_time_jump[2] = 1'b1;
    hold_until_overrun(2, what);
    locks = link_lock_count;

    wait_cycles(100);
    pulse_converter_reset(LANE, 9);
    reset_time = $realtime;
    fork
      begin
        wait_cycles(100);
        lane_restarts[LANE]++;
      end
      begin
        wait_cycles(900);
        link_ready_mode[2] = READY_HIGH;
      end
    join_none
    watch_fresh(2, 1, LANE, reset_time, 4000, what);
    check(link_lock_count[2][1] > locks[2][1], $sformatf("%s: lane 7 not found again", what));
    expect_status(32'h0004_0000, what);
    for (int s = 0; s < SLOTS; s++) begin
      link_allow_jump[2][s] = 1'b0;
    end
    link_time_jump[2] = 1'b0;
    reset_everything();
  endtask

  // Converter 5 pauses for 68 ns, just over the 64-cycle silence timeout, at one of several
  // delays after lane 5 begins a block, each in a run of its own. In some of them lane 5 is
  // flushed and restarts while the re-check of slot 2 at its tag is in flight. The slot
  // must stay masked until lane 5 is found again at a tag after its restart.
  task automatic repair_short_silence();
    localparam int BLOCK = 128;
    realtime delays [$] = '{190.0, 194.0, 198.0, 202.0, 206.0, 210.0};
    int locks [LINKS][SLOTS];
    int cycles;
    string what;

    what = "short silence of converter 5";
    foreach (delays[i]) begin
      repair_setup(what, 8'b0010_0000, 3);
      wait_cycles(1000);
      locks = link_lock_count;
      wait (adc_next_beat[5] % BLOCK == 0);
      #(delays[i]);
      adc_paused[5] = 1'b1;
      #(68.0);
      lane_restarts[5]++;
      adc_paused[5] = 1'b0;
      cycles = 0;
      while (link_lock_count[1][2] == locks[1][2] && cycles < 2000) begin
        @(posedge clk_core);
        cycles++;
      end
      check(cycles < 2000, $sformatf("%s, %0.1f ns into a block: lane 5 not found again", what, delays[i]));
      wait_cycles(300);
      expect_places(locks, '1, 1, 2, what);
      expect_status(32'h0, what);
      reset_everything();
    end
  endtask

  // Lane 4 takes slot 2 of link 1 over from lane 5 while link 1's ready is held, at the
  // same bandwidth, so that it does not restart, and ready rises once the hold has lasted
  // its length, within the lossless hold. Beats assembled before the move may carry lane 5,
  // and at least one beat with slot 2 masked must come before lane 4's first sample there,
  // so that the change of converter never looks like continuous data. Each pair of hold
  // and move delay runs from a start of its own, and lane 4 then goes back to slot 1.
  task automatic repair_held_take_over();
    int holds [$] = '{1400, 1700, 2000};
    int moves [$] = '{60, 160, 260};
    int locks [LINKS][SLOTS];
    int cycles;
    string what;

    foreach (holds[i]) begin
      what = $sformatf("lane 4 moves to slot 2 of link 1, %0d cycles into a hold of %0d", moves[i], holds[i]);
      repair_setup(what, 8'b0010_0000, 3);
      wait_cycles(1000);
      link_ready_mode[1] = READY_LOW;
      fork
        begin
          wait_cycles(holds[i]);
          link_ready_mode[1] = READY_HIGH;
          // the monitor forgets slot 1's lane once the beats held before the move are out
          wait_cycles(100);
          link_slot_lane[1][1] = -1;
        end
        begin
          wait_cycles(moves[i]);
          set_lane(4, 1'b1, 1, 2);
          link_slot_lane[1][2] = 4;
          lane_restarts[4]++;
          watch_takeover(1, 2, 5, 4, what);
        end
      join

      // lane 4 back to slot 1, which gives slot 2 back to lane 5
      wait_cycles(300);
      locks = link_lock_count;
      set_lane(4, 1'b1, 1, 1);
      link_slot_lane[1][1] = 4;
      link_slot_lane[1][2] = 5;
      lane_restarts[4]++;
      lane_restarts[5]++;
      cycles = 0;
      while ((link_lock_count[1][1] == locks[1][1] || link_lock_count[1][2] == locks[1][2]) && cycles < 2000) begin
        @(posedge clk_core);
        cycles++;
      end
      check(cycles < 2000, $sformatf("%s: lanes 4 and 5 not found again in slots 1 and 2", what));
      wait_cycles(300);
      expect_status(32'h0, what);
      reset_everything();
    end
  endtask

  // Link 2's ready is held past the lossless hold, for less than the hold that always
  // overruns, and converters 6 and 7, link 2's only lanes, are reset 40 cycles before the
  // hold ends. Link 2 has then lost every slot and lags its writers by about the hold. The
  // lanes' samples must come back in both slots, none from before the resets but the beats
  // that the reader assembled before them, and link 2's time may jump by whole samples.
  // Each hold runs from a start of its own.
  task automatic repair_lost_lag();
    localparam int TIMEOUT_CYCLES = 6000;
    localparam int WATCH_CYCLES = 7000;
    int holds [$] = '{2600, 2900, 3200};
    int resets [$] = '{5, 15, 25};
    realtime reset_time;
    int cycles;
    bit fresh [2];
    string what;

    foreach (holds[i]) begin
      what = $sformatf("link 2 loses both lanes 40 cycles before the end of a hold of %0d (resets of %0d cycles)",
                       holds[i], resets[i]);
      repair_setup(what);
      // The hold begins once link 2 has caught up with its writers, 40 samples into a block
      // of lanes 6 and 7, so that the reader's current sample lies early in its block and
      // the longest hold of 3,200 cycles ends before the slots could overrun.
      wait_cycles(2000);
      wait (adc_next_beat[6] % 128 == 40);
      u_align.enabled = 1'b0;
      link_time_jump[2] = 1'b1;
      link_ready_mode[2] = READY_LOW;
      wait_cycles(holds[i] - 40);
      reset_time = $realtime;
      fork
        pulse_converter_reset(6, resets[i]);
        pulse_converter_reset(7, resets[i]);
        begin
          wait_cycles(40);
          link_ready_mode[2] = READY_HIGH;
        end
        begin
          wait_cycles(100);
          lane_restarts[6]++;
          lane_restarts[7]++;
        end
      join

      // both slots carry a sample written after the resets
      fork
        watch_fresh(2, 0, 6, reset_time, WATCH_CYCLES, what);
        watch_fresh(2, 1, 7, reset_time, WATCH_CYCLES, what);
        begin
          fresh = '{1'b0, 1'b0};
          cycles = 0;
          while (!(fresh[0] && fresh[1]) && cycles < TIMEOUT_CYCLES) begin
            @(posedge clk_core);
            cycles++;
            for (int s = 0; s < 2; s++) begin
              if (!fresh[s] && link_valid[2] === 1'b1 && link_ready[2] === 1'b1 && link_lane_mask[2][s] === 1'b1
                  && lane_air_ns(6 + s, 0, stream_index(6 + s, 0, link_data[2][32 * s +: 32])) > reset_time) begin
                fresh[s] = 1'b1;
                $display("%s: lane %0d back in slot %0d %0d cycles after the hold", what, 6 + s, s, cycles);
              end
            end
          end
        end
      join
      check(fresh[0] && fresh[1], $sformatf("%s: lanes 6 and 7 not back within %0d cycles", what, TIMEOUT_CYCLES));
      expect_status(32'h0, what);
      link_time_jump[2] = 1'b0;
      reset_everything();
    end
  endtask

  // Links 0 to 2 start together with lanes 0 to 4 and 6, and lanes 5 and 7 stay disabled
  // from rst_core_n on, so that lane 7's tag file holds no tag. Link 2's ready is held
  // within the lossless hold, and lane 6, link 2's only lane, is taken off the link before
  // the hold ends, so that link 2 runs on with masked beats behind its writers. Lane 7 is
  // then enabled in slot 1 of link 2. Its first tags come after link 2's time, which lies
  // before the lane's first sample and is not overwritten: link 2 must keep its time
  // moving by one sample a beat, never state a time ahead of the current one, and find
  // lane 7 once its time reaches the lane's samples. Each hold runs from a start of its own.
  task automatic repair_unwritten_lane();
    localparam int FOUND_CYCLES = 5000;
    int holds [$] = '{800, 1150, 1500};
    int unmaps [$] = '{60, 110, 160};
    int enables [$] = '{100, 300, 500};
    int locks [LINKS][SLOTS];
    int cycles;
    int ahead;
    bit watching;
    logic [39:0] now;
    string what;

    foreach (holds[i]) begin
      what = $sformatf("lane 7 joins link 2 %0d cycles after a hold of %0d that lost lane 6 %0d cycles before its end",
                       enables[i], holds[i], unmaps[i]);
      power_up(stated_period_ns);
      for (int n = 0; n < LINKS; n++) begin
        enable_link(n, 0, LINK_BITMAP);
      end
      for (int l = 0; l < LANES; l++) begin
        if (l != 5 && l != 7) begin
          map_lane(l, l / 3, l % 3);
        end
      end
      u_align.enabled = 1'b0;
      wait_cycles(300);
      start_converters('1);
      wait_cycles(1500);
      links_started_together = 1'b1;
      start_links(0);
      wait_found('1, 3000, what);
      wait_cycles(1000);

      ahead = 0;
      watching = 1'b1;
      locks = link_lock_count;
      fork
        begin
          link_ready_mode[2] = READY_LOW;
          fork
            begin
              wait_cycles(holds[i] - unmaps[i]);
              set_lane(6, 1'b0, 3, 0);
            end
            wait_cycles(holds[i]);
          join
          link_ready_mode[2] = READY_HIGH;
          // the monitor forgets slot 0's lane once the beats held before the change are out
          wait_cycles(50);
          link_slot_lane[2][0] = -1;
          wait_cycles(enables[i] - 50);
          set_lane(7, 1'b1, 2, 1);
          link_slot_lane[2][1] = 7;
          lane_restarts[7]++;
          cycles = 0;
          while (link_lock_count[2][1] == locks[2][1] && cycles < FOUND_CYCLES) begin
            @(posedge clk_core);
            cycles++;
          end
          check(link_lock_count[2][1] > locks[2][1],
                $sformatf("%s: lane 7 not found in slot 1 within %0d cycles", what, FOUND_CYCLES));
          if (link_lock_count[2][1] > locks[2][1]) begin
            $display("%s: lane 7 found %0d cycles after its enable", what, cycles);
          end
          wait_cycles(300);
          watching = 1'b0;
        end
        // link 2's time never lies ahead of the current time
        begin
          while (watching) begin
            @(posedge clk_core);
            if (link_valid[2] === 1'b1 && link_ready[2] === 1'b1) begin
              now = tsf_at($realtime);
              if (link_time[2] > now) begin
                ahead++;
                if (ahead <= 3) begin
                  fail($sformatf("%s: link 2 states time 0x%010h at TSF 0x%010h", what, link_time[2], now));
                end
              end
            end
          end
        end
      join
      check(ahead == 0, $sformatf("%s: %0d beats of link 2 with a time ahead of the current one", what, ahead));
      expect_status(32'h0, what);
      reset_everything();
    end
  endtask

  // Lane 0 runs alone in slot 0 of link 0, lanes 3 to 5 on link 1 and lanes 6 and 7 on
  // link 2, with lane 2 enabled on no link and lane 1 disabled. Link 0's ready is held until
  // the link overruns, converter 0 is reset in that cycle, and ready rises 20 cycles after
  // the reset ends. Lane 1 is then put in slot 1 of link 0, so that it is still writing its
  // first block when the link searches again. Link 0's time before lane 0's restart calls for
  // one skip of 512 samples. Lane 1 has no tag yet, so its search gives no result and calls
  // for none. The first beat after the overrun must state a time at most 512 samples and a
  // block past the current time at the overrun, on the link's grid, and both slots must be
  // found. Each setting runs from a power-up of its own, and +setting=N runs setting N alone.
  task automatic repair_tagless_lane();
    localparam int BLOCK = 128;
    // The bench's converter streams hold 8,192 beats, and its streams at codes 1 to 4 start
    // at beat 2,048, so only codes 0 and 1 leave room for a start, a hold past the ring and
    // the search after it.
    localparam int FIRST_PHASE_BEAT = 2048;
    int codes [$] = '{0, 0, 1, 1};
    int delays [$] = '{500, 1000, 750, 600};
    int resets [$] = '{10, 20, 15, 12};
    int enables [$] = '{30, 130, 80, 55};
    realtime lead;
    int locks [LINKS][SLOTS];
    int cycles;
    int limit;
    realtime period;
    realtime overrun_time;
    realtime past;
    logic [39:0] at_overrun;
    logic [39:0] first_time;
    logic [39:0] now;
    string what;
    int only;

    if (!$value$plusargs("setting=%d", only)) begin
      only = -1;
    end
    foreach (codes[i]) begin
      if (only >= 0 && i != only) begin
        continue;
      end
      what = $sformatf("lane 1 joins link 0 %0d samples after an overrun with converter 0 reset for %0d cycles, code %0d",
                       enables[i], resets[i], codes[i]);
      period = ADC_PERIOD_NS * (1 << codes[i]);
      power_up(stated_period_ns);
      for (int n = 0; n < LINKS; n++) begin
        enable_link(n, codes[i], LINK_BITMAP);
      end
      map_lane(0, 0, 0);
      for (int l = 3; l < LANES; l++) begin
        map_lane(l, l / 3, l % 3);
      end
      set_lane(2, 1'b1, 3, 0);
      u_align.enabled = 1'b0;
      wait_cycles(300);
      start_converters('1);
      lead = 3.0 * BLOCK * period;
      if (codes[i] > 0) begin
        lead = (FIRST_PHASE_BEAT + 4 * BLOCK) * ADC_PERIOD_NS;
      end
      wait_cycles(int'(lead / stated_period_ns));
      links_started_together = 1'b1;
      start_links(0);
      wait_found('1, int'(4.0 * BLOCK * period / stated_period_ns) + 3000, what);
      wait_cycles(delays[i]);
      for (int s = 0; s < SLOTS; s++) begin
        link_allow_jump[0][s] = 1'b1;
      end
      link_time_jump[0] = 1'b1;
      // held until the overrun, which comes a ring of samples after the hold begins
      link_ready_mode[0] = READY_LOW;
      limit = int'(12.0 * BLOCK * period / stated_period_ns);
      wait_cycles(50);
      cycles = 0;
      while (link_valid[0] === 1'b1 && cycles < limit) begin
        @(posedge clk_core);
        cycles++;
      end
      check(link_valid[0] === 1'b0, $sformatf("%s: link 0 never overran", what));
      overrun_time = $realtime;
      $display("%s: overrun at %0.1f ns", what, overrun_time);
      at_overrun = tsf_at(overrun_time);
      locks = link_lock_count;
      fork
        begin
          pulse_converter_reset(0, resets[i]);
          fork
            begin
              wait_cycles(100);
              lane_restarts[0]++;
            end
          join_none
          wait_cycles(20);
          link_ready_mode[0] = READY_HIGH;
        end
        begin
          #(enables[i] * period);
          set_lane(1, 1'b1, 0, 1);
          link_slot_lane[0][1] = 1;
          lane_restarts[1]++;
        end
      join

      // The link with one skip finds lane 0 within a ring and two blocks of samples.
      limit = int'((8.0 + 2.0) * BLOCK * period / stated_period_ns) + 3000;
      cycles = 0;
      while (!(link_valid[0] === 1'b1 && link_ready[0] === 1'b1) && cycles < limit) begin
        @(posedge clk_core);
        cycles++;
      end
      check(link_valid[0] === 1'b1 && link_ready[0] === 1'b1,
            $sformatf("%s: no beat of link 0 within %0d cycles of the overrun", what, limit));
      if (link_valid[0] === 1'b1) begin
        first_time = link_time[0];
        now = tsf_at($realtime);
        past = (real'(first_time[39:11]) - real'(at_overrun[39:11])) * 1000.0
               + (real'(first_time[10:0]) - real'(at_overrun[10:0])) * core_period_ns;
        $display("%s: first beat %0d cycles after the overrun, %0.1f samples past the time at the overrun", what,
                 int'(($realtime - overrun_time) / stated_period_ns), past / period);
        check(past <= (4.0 + 1.0) * BLOCK * period,
              $sformatf("%s: first beat states 0x%010h, %0.1f samples past the time 0x%010h at the overrun", what,
                        first_time, past / period, at_overrun));
        check(first_time <= now, $sformatf("%s: first beat states 0x%010h at TSF 0x%010h", what, first_time, now));
      end
      cycles = 0;
      while ((link_lock_count[0][0] == locks[0][0] || link_lock_count[0][1] == locks[0][1]) && cycles < limit) begin
        @(posedge clk_core);
        cycles++;
      end
      check(link_lock_count[0][0] > locks[0][0], $sformatf("%s: lane 0 not found again", what));
      check(link_lock_count[0][1] > locks[0][1], $sformatf("%s: lane 1 not found", what));
      wait_cycles(300);
      expect_status(32'h0001_0000, what);
      for (int s = 0; s < SLOTS; s++) begin
        link_allow_jump[0][s] = 1'b0;
      end
      link_time_jump[0] = 1'b0;
      reset_everything();
    end
  endtask

  // Repairs of the link reader, the slot finder and the tag file. Every case runs unless
  // +case= picks one.
  task automatic run_link_repairs();
    string name;
    int reset_delay;
    int reset_cycles;
    int control_delay;
    if (!$value$plusargs("case=%s", name)) begin
      name = "all";
    end
    if (name == "all" || name == "take_over") begin
      repair_take_over();
    end
    if (name == "all" || name == "take_over_loser") begin
      repair_take_over_loser();
    end
    if (name == "all" || name == "link_emptied") begin
      repair_link_emptied();
    end
    if (name == "all" || name == "late_pick") begin
      repair_late_pick();
    end
    if (name == "all" || name == "tag_wrap") begin
      repair_tag_wrap();
    end
    if (name == "all" || name == "overrun_restart") begin
      if (!$value$plusargs("reset_delay=%d", reset_delay)) begin
        reset_delay = 200;
      end
      if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
        reset_cycles = 9;
      end
      if (!$value$plusargs("control_delay=%d", control_delay)) begin
        control_delay = 1500;
      end
      repair_overrun_restart(reset_delay, reset_cycles, control_delay);
    end
    if (name == "all" || name == "overrun_flush") begin
      repair_overrun_flush();
    end
    if (name == "all" || name == "short_silence") begin
      repair_short_silence();
    end
    if (name == "all" || name == "held_take_over") begin
      repair_held_take_over();
    end
    if (name == "all" || name == "lost_lag") begin
      repair_lost_lag();
    end
    if (name == "all" || name == "unwritten_lane") begin
      repair_unwritten_lane();
    end
    if (name == "all" || name == "tagless_lane") begin
      repair_tagless_lane();
    end
  endtask

  // Start control with a lane or link missing. Every case runs unless +case= picks one.
  task automatic run_start_control();
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = "all";
    end
    if (name == "all" || name == "held_reset") begin
      start_in_held_reset();
    end
    if (name == "all" || name == "silence") begin
      start_in_silence();
    end
    if (name == "all" || name == "dead_reference") begin
      start_without_reference();
    end
    if (name == "all" || name == "late_link") begin
      start_late_link();
    end
    // not in the full set, whose run time the bench list has no room for
    if (name == "deferred_first") begin
      start_deferred_first();
    end
    if (name == "join_overwritten") begin
      start_join_overwritten();
    end
    if (name == "join_tail") begin
      start_join_tail();
    end
    if (name == "join_wait") begin
      start_join_wait();
    end
    if (name == "start_in_join") begin
      start_in_join();
    end
    if (name == "bandwidth_change") begin
      start_bandwidth_change();
    end
    $display("start control: worst pair %0.3f sample, worst slot %0.3f cycles from its reference, times %0.3f cycles apart",
             u_align.worst_pair_share, u_align.worst_slot_cycles, u_align.worst_time_cycles);
  endtask

  // Three links at 320 MS/s with each reference at the edge of its window. Relative to
  // lane 0, link 0's reference, lanes 1 and 2 sit half a sample away less and more a
  // twentieth of a core cycle, and lanes 3 and 4 three quarters of a sample away less
  // and more the same. Lanes 5 to 7 fill the other slots at phases of their own. At
  // 320 MS/s a whole sample is one converter beat, so half a sample late is also half a
  // sample early.
  task automatic run_align_corners();
    int references [4][2] = '{'{1, 2}, '{2, 1}, '{1, 3}, '{2, 4}};
    int link_lanes [LINKS][SLOTS];
    int spare;
    real margin;
    real sample;

    margin = 0.05 * stated_period_ns;
    sample = ADC_PERIOD_NS;
    adc_phase_ns = '{0.13, 0.13 + sample / 2 - margin, 0.13 + sample / 2 + margin, 0.13 + 0.75 * sample - margin,
                     0.13 + 0.75 * sample + margin, 0.13 + 0.25 * sample, 0.13 + sample / 2, 0.13 + 0.9 * sample};
    converter_phases_set = 1'b1;
    power_up(stated_period_ns);
    for (int n = 0; n < LINKS; n++) begin
      enable_link(n, 0, LINK_BITMAP);
    end
    u_align.enabled = 1'b1;
    wait_cycles(100);
    start_converters('1);
    wait_cycles(1000);

    foreach (references[c]) begin
      // references first, then the other lanes, each once
      link_lanes = '{'{0, 5, -1, -1}, '{references[c][0], -1, -1, -1}, '{references[c][1], -1, -1, -1}};
      spare = 1;
      for (int l = 1; l <= 4; l++) begin
        if (l != references[c][0] && l != references[c][1]) begin
          link_lanes[spare][1] = l;
          spare++;
        end
      end
      link_lanes[1][2] = 6;
      link_lanes[2][2] = 7;

      stop_links();
      wait_cycles(50);
      restart_monitors();
      clear_lock_counts();
      for (int n = 0; n < LINKS; n++) begin
        for (int s = 0; s < SLOTS; s++) begin
          link_slot_lane[n][s] = -1;
        end
      end
      for (int n = 0; n < LINKS; n++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (link_lanes[n][s] >= 0) begin
            map_lane(link_lanes[n][s], n, s);
          end
        end
        enable_link(n, 0, LINK_BITMAP);
      end
      // the first mapping enables the lanes, which must close two blocks to take part
      if (c == 0) begin
        wait_cycles(1500);
      end
      links_started_together = 1'b1;
      start_links(0);
      wait_found('1, 3000, $sformatf("corner %0d", c));
      wait_cycles(700);
      $display("corner %0d: references on lanes 0, %0d and %0d, %0d pair checks, worst pair %0.3f sample", c,
               references[c][0], references[c][1], u_align.pair_checks, u_align.worst_pair_share);
    end
    $display("FIGURE align_corner_pair_share %0.3f", u_align.worst_pair_share);
    $display("alignment corners: worst slot %0.3f cycles from its reference, %0d slot checks, times %0.3f cycles apart",
             u_align.worst_slot_cycles, u_align.slot_checks, u_align.worst_time_cycles);
    check(u_align.pair_checks >= 4 * LINKS * (LINKS - 1), "alignment corners: a link was never held against the others");
    expect_status(32'h0, "alignment corners");
  endtask

  // run selection
  initial begin
    core_period_ns = 0.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", stated_period_ns)) begin
      stated_period_ns = 0.941176;
    end
    for (int l = 0; l < LANES; l++) begin
      load_beats(l);
      for (int b = 0; b < BANDWIDTHS; b++) begin
        load_expected(l, b);
      end
    end
    load_expected(0, 0);
    $display("run %s, clk_core stated at %0.6f ns", test_name, stated_period_ns);

    case (test_name)
      "workload": run_workload();
      "bandwidth_mix": run_bandwidth_mix();
      "resets": run_resets();
      "coefficients": run_coefficients();
      "mask_taps": run_mask_taps();
      "ready_hold": run_ready_hold();
      "lanes": run_lanes();
      "silence": run_silence();
      "latency": run_latency();
      "axi": run_axi();
      "start_reset": run_start_reset();
      "overload": run_overload();
      "align_corners": begin
        run_align_corners();
        // +start_control adds the start control cases to this run, for a bench list that is full
        if ($test$plusargs("start_control")) begin
          reset_everything();
          run_start_control();
        end
      end
      "start_control": run_start_control();
      "link_repairs": run_link_repairs();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("%0d checks, %0d failures, %0d core cycles", checks, failures, core_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog. The tag wrap case of link_repairs alone waits 2^17 cycles.
  initial begin
    watchdog_ns = $test$plusargs("test=link_repairs") ? 400_000.0 : 120_000.0;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
