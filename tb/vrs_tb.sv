// Bogra-VRS block testbench

`timescale 1ns/1ps

module vrs_tb;

  import vrs_model::*;
  import vrs_tb_pkg::*;

  localparam real PCLK_PERIOD_NS = 5.0;

  // The core reset reaches the tiles and the spine three clk cycles after rst_n changes, through its synchronizer
  // and the tile stage. The ready and valid registers follow one cycle later, so a configuration loaded in the
  // first cycle after the reset shows at the readies in the fifth.
  localparam int RESET_LATENCY_CYCLES = 4;

  // A handshake takes about ten pclk cycles, and one that is running when a reset ends finishes before the
  // next, so the readies may take two handshakes. Four more pclk cycles cover the synchronizers.
  localparam int READY_RISE_PCLK_CYCLES = 24;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real period_ns;

  // block ports
  logic [TILES-1:0] exp_valid;
  logic [TILES-1:0] exp_ready;
  logic [TILES*BEAT_W-1:0] exp_data;
  logic [TILES-1:0] msk_valid;
  logic [TILES-1:0] msk_ready;
  logic [TILES*6-1:0] msk_slot;
  logic [TILES*16-1:0] msk_mask;
  logic [TILES-1:0] dpr_valid;
  logic [TILES-1:0] dpr_ready;
  logic [TILES*DEPTH_W-1:0] dpr_depth;
  logic [TILES*6-1:0] dpr_tag;
  logic [TILES-1:0] dpw_valid;
  logic [TILES-1:0] dpw_ready;
  logic [TILES*DEPTH_W-1:0] dpw_depth;
  logic [TILES*16-1:0] dpw_mask;
  logic [TILES*6-1:0] dpw_tag;
  logic [BANKS-1:0] bank_valid;
  logic [BANKS-1:0] bank_ready;
  logic [BANKS*WORD_W-1:0] bank_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [79:0] scan_in;
  logic [79:0] scan_out;

  vrs_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .exp_valid  (exp_valid),
    .exp_ready  (exp_ready),
    .exp_data   (exp_data),
    .msk_valid  (msk_valid),
    .msk_ready  (msk_ready),
    .msk_slot   (msk_slot),
    .msk_mask   (msk_mask),
    .dpr_valid  (dpr_valid),
    .dpr_ready  (dpr_ready),
    .dpr_depth  (dpr_depth),
    .dpr_tag    (dpr_tag),
    .dpw_valid  (dpw_valid),
    .dpw_ready  (dpw_ready),
    .dpw_depth  (dpw_depth),
    .dpw_mask   (dpw_mask),
    .dpw_tag    (dpw_tag),
    .bank_valid (bank_valid),
    .bank_ready (bank_ready),
    .bank_data  (bank_data),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );


  // clocks
  initial begin
    clk = 1'b0;
    period_ns = 0.9434;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9434;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // The neighbour models live in a class so that Verilator builds their methods once. Module tasks would be
  // inlined at every call, and the bench would then take too long to compile.
  vrs_board board;

  function automatic void drive_ports();
    exp_valid = board.exp_valid;
    exp_data = board.exp_data;
    msk_valid = board.msk_valid;
    msk_slot = board.msk_slot;
    msk_mask = board.msk_mask;
    dpr_valid = board.dpr_valid;
    dpr_depth = board.dpr_depth;
    dpr_tag = board.dpr_tag;
    dpw_ready = board.dpw_ready;
    bank_ready = board.bank_ready;
  endfunction

  always @(negedge clk) begin
    if (board != null && board.drivers_on) begin
      board.drive_all();
      drive_ports();
    end
  end

  always @(posedge clk) begin
    if (board != null) begin
      board.exp_ready = exp_ready;
      board.msk_ready = msk_ready;
      board.dpr_ready = dpr_ready;
      board.dpw_valid = dpw_valid;
      board.dpw_depth = dpw_depth;
      board.dpw_mask = dpw_mask;
      board.dpw_tag = dpw_tag;
      board.bank_valid = bank_valid;
      board.bank_data = bank_data;
      board.on_posedge();
    end
  end


  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(int limit, string what);
    int start;
    start = board.cycle;
    while (!board.traffic_done()) begin
      @(negedge clk);
      if (board.cycle - start > limit) begin
        board.fail($sformatf("%s did not drain within %0d cycles", what, limit));
        return;
      end
    end
    wait_cycles(12);
    if (!board.traffic_done()) board.fail($sformatf("%s: output after the drain", what));
  endtask

  // APB master
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error, input bit allow_wait = 0, input bit immediate = 0);
    int waits;
    if (!immediate) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waits++;
      if (!allow_wait) begin
        board.fail($sformatf("apb_pready low in the first access cycle at address %h", address));
        return;
      end
      if (waits > 64) begin
        board.fail($sformatf("APB access at %h never completed", address));
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, input bit immediate = 0);
    logic [31:0] rdata;
    bit error;
    bit error_expected_now;
    error_expected_now = board.registers.write(address, data);
    if (board.registers.is_config(address)) board.open_config_window(board.registers.cfg);
    apb_transfer(1'b1, address, data, rdata, error, 1'b0, immediate);
    if (error !== error_expected_now)
      board.fail($sformatf("APB write to %h: pslverr %0d, expected %0d", address, error, error_expected_now));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit allow_wait = 0,
                          input bit immediate = 0);
    bit error;
    apb_transfer(1'b0, address, 32'd0, data, error, allow_wait, immediate);
    if (error !== board.registers.read_error(address))
      board.fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, board.registers.read_error(address)));
  endtask

  task automatic apb_read_check(logic [11:0] address, logic [31:0] expected, input bit allow_wait = 0,
                                input bit immediate = 0);
    logic [31:0] data;
    apb_read(address, data, allow_wait, immediate);
    if (data !== expected) board.fail($sformatf("APB read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(ADDRESS_STATUS, status);
      if (!status[0]) return;
    end
    board.fail("STATUS pending never cleared");
  endtask

  task automatic settle_config();
    wait_not_pending();
    board.core_candidates.delete();
    board.core_candidates.push_back(board.registers.cfg);
  endtask

  task automatic check_snapshot(logic [7:0] busy);
    apb_write(ADDRESS_SNAPSHOT, 32'd0);
    wait_not_pending();
    apb_read_check(ADDRESS_STATUS, {16'd0, busy, 8'd0});
    apb_read_check(ADDRESS_ERROR, board.error_word());
    for (int bank = 0; bank < BANKS; bank++)
      apb_read_check(ADDRESS_BANK_COUNT + 12'(4 * bank), board.bank_count[bank]);
  endtask

  // resets
  realtime core_release_time;
  realtime apb_release_time;
  bit watching_readies;

  task automatic check_core_quiet(string what);
    if (exp_ready !== 8'h00 || msk_ready !== 8'h00 || dpr_ready !== 8'h00 || bank_valid !== 8'h00 ||
        dpw_valid !== 8'h00)
      board.fail($sformatf("%s: exp_ready %h msk_ready %h dpr_ready %h bank_valid %h dpw_valid %h during core reset",
                     what, exp_ready, msk_ready, dpr_ready, bank_valid, dpw_valid));
  endtask

  task automatic core_reset_assert(int low_cycles);
    wait_readies_watched();
    @(negedge clk);
    rst_n = 1'b0;
    board.drivers_on = 1'b0;
    board.monitor_on = 1'b0;
    board.exp_valid = '0;
    board.msk_valid = '0;
    board.dpr_valid = '0;
    board.dpw_ready = '1;
    board.bank_ready = '1;
    drive_ports();
    board.clear_traffic();
    for (int index = 1; index <= low_cycles; index++) begin
      @(negedge clk);
      if (index >= RESET_LATENCY_CYCLES) check_core_quiet("rst_n low");
    end
    @(negedge clk);
  endtask

  // the neighbours' first transfers are driven in the same edge that releases the reset
  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_time = $realtime;
    board.clear_core_model();
    board.monitor_on = 1'b1;
    board.drive_all();
    drive_ports();
    board.drivers_on = 1'b1;
    watching_readies = 1'b1;
    fork
      begin
        check_readies_low("rst_n released");
        wait_readies_loaded("rst_n released");
      end
    join_none
  endtask

  // readies stay low until the core reset has left the block
  task automatic check_readies_low(string what);
    for (int index = 1; index <= RESET_LATENCY_CYCLES; index++) begin
      @(negedge clk);
      if (exp_ready !== 8'h00 || msk_ready !== 8'h00 || dpr_ready !== 8'h00)
        board.fail($sformatf("%s: exp_ready %h msk_ready %h dpr_ready %h %0d cycles after rst_n rose", what, exp_ready,
                             msk_ready, dpr_ready, index));
    end
  endtask

  // readies rise once a handshake has loaded the configuration
  task automatic wait_readies_loaded(string what);
    realtime deadline;
    int cycles;
    deadline = core_release_time > apb_release_time ? core_release_time : apb_release_time;
    deadline += READY_RISE_PCLK_CYCLES * PCLK_PERIOD_NS;
    cycles = 0;
    while (exp_ready !== 8'hFF || msk_ready !== 8'hFF || dpr_ready !== 8'hFF) begin
      @(negedge clk);
      cycles++;
      if ($realtime > deadline) begin
        board.fail($sformatf("%s: readies %h %h %h still not all high %0d pclk cycles after the last reset", what, exp_ready,
                             msk_ready, dpr_ready, READY_RISE_PCLK_CYCLES));
        return;
      end
    end
    board.progress($sformatf("%s: readies rose %0.1f ns after rst_n", what, $realtime - core_release_time));
    board.mask_ready_required = 1'b1;
    watching_readies = 1'b0;
  endtask

  task automatic core_reset(int low_cycles);
    core_reset_assert(low_cycles);
    core_reset_release();
  endtask

  task automatic apb_reset(int low_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    for (int index = 1; index <= low_cycles; index++) begin
      @(posedge pclk);
      if (index >= 5 && apb_pready !== 1'b0) board.fail("apb_pready high during presetn");
    end
    @(negedge pclk);
    presetn = 1'b1;
    apb_release_time = $realtime;
    board.registers.reset();
    board.open_config_window(board.registers.cfg);
  endtask

  task automatic wait_readies_watched();
    while (watching_readies) @(negedge clk);
  endtask

  // start of every run
  task automatic initialize();
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    board = new();
    board.initialize(test_name, seed);
    core_release_time = 0.0;
    apb_release_time = 0.0;
    watching_readies = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    drive_ports();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic power_on_reset();
    fork
      begin
        for (int index = 1; index <= 20; index++) begin
          @(negedge clk);
          if (index >= RESET_LATENCY_CYCLES) check_core_quiet("power-on reset");
        end
        rst_n = 1'b1;
        core_release_time = $realtime;
        check_readies_low("power-on rst_n released");
      end
      begin
        for (int index = 1; index <= 8; index++) begin
          @(posedge pclk);
          if (index >= 5 && apb_pready !== 1'b0) board.fail("apb_pready high during power-on presetn");
        end
        @(negedge pclk);
        presetn = 1'b1;
        apb_release_time = $realtime;
      end
    join
    board.monitor_on = 1'b1;
    board.drivers_on = 1'b1;
    wait_readies_loaded("power-on reset");
    board.progress("reset done");
  endtask

  // drained block with every word delivered and a clean snapshot
  task automatic check_drained(string what);
    wait_drained(4000, what);
    for (int tile = 0; tile < TILES; tile++)
      for (int bank = 0; bank < BANKS; bank++)
        if (board.expected_words[tile][bank].size() != 0)
          board.fail($sformatf("tile %0d: %0d words for bank %0d never arrived", tile, board.expected_words[tile][bank].size(), bank));
    check_snapshot(8'h00);
  endtask

  // end of every run
  task automatic finish_run();
    check_drained("final drain");
    board.progress($sformatf("%0d exports, %0d depth writes, %0d words, %0d mask writes checked", board.exports_total,
                       board.depth_writes_total, board.words_total, board.mask_writes_total));
    if (board.exports_total - board.exports_dropped != board.depth_writes_total)
      board.fail($sformatf("%0d depth writes for %0d exports", board.depth_writes_total,
                           board.exports_total - board.exports_dropped));
    if (board.exports_total == 0) board.fail("no traffic was checked");
    if (!board.failed) $display("BENCH PASS");
    $finish;
  endtask

  // directed values
  localparam logic [5:0] TAGS_OUT_OF_RANGE [2] = '{6'd52, 6'd48};
  localparam int BUSY_TILES [3] = '{0, 2, 5};

  // The window for each change runs from the APB write to the STATUS read that sees pending clear, which
  // covers the handshake of about ten pclk cycles. Quads joined inside it may carry either value.
  localparam logic [43:0] MID_TRAFFIC_WRITES [4] = '{{ADDRESS_DEPTH_FUNC, 32'h4}, {ADDRESS_CTRL, 32'h1},
                                                     {ADDRESS_CTRL, 32'h3}, {ADDRESS_DEPTH_FUNC, 32'h3}};

  // smoke: one quad of each rate through every tile
  task automatic run_smoke();
    int start;
    board.progress("one quad of each rate through every tile");
    start = board.cycle + 4;
    for (int tile = 0; tile < TILES; tile++) begin
      board.plan_mask(tile, 6'd0, 16'hFFFF, start);
      for (int rate = 0; rate < 4; rate++)
        board.plan_export(tile, board.test_beat(2'(rate), 6'd0, board.tile_address(tile, 16 * rate, 0), 0, 0), start + 2 + 6 * rate, 1);
    end
    wait_drained(1000, "smoke");
    if (board.words_total != TILES * 9 || board.depth_writes_total != TILES * 4)
      board.fail($sformatf("smoke: %0d words and %0d depth writes, expected %0d and %0d", board.words_total, board.depth_writes_total,
                     TILES * 9, TILES * 4));
  endtask

  // latency: one uncontended quad per tile
  task automatic run_latency();
    int worst;
    worst = -100;
    for (int tile = 0; tile < TILES; tile++) board.plan_mask(tile, 6'd0, 16'hFFFF, board.cycle + 2);
    wait_drained(200, "mask setup");
    for (int tile = 0; tile < TILES; tile++) begin
      board.word_latency.delete();
      board.depth_write_latency.delete();
      board.plan_export(tile, board.test_beat(RATE_1X1_CODE, 6'd0, board.tile_address(tile, 4, 0), 0, 0), board.cycle + 3, RETURN_WITH_EXPORT);
      wait_drained(200, "latency");
      if (board.word_latency.size() != 1 || board.depth_write_latency.size() != 1) begin
        board.fail($sformatf("tile %0d: latency quad gave %0d words and %0d depth writes", tile, board.word_latency.size(),
                       board.depth_write_latency.size()));
        return;
      end
      board.progress($sformatf("tile %0d: depth write in cycle %0d, first word at its bank in cycle %0d", tile,
                         board.depth_write_latency[0], board.word_latency[0]));
      if (board.depth_write_latency[0] != 4)
        board.fail($sformatf("tile %0d: depth write valid in cycle %0d, specified in cycle 4", tile, board.depth_write_latency[0]));
      if (board.word_latency[0] - 5 > worst) worst = board.word_latency[0] - 5;
    end
    $display("FIGURE tile_to_bank_cycles %0d", worst);
    if (worst > 4) board.fail($sformatf("tile-to-bank latency %0d cycles exceeds 4", worst));
  endtask

  // rates: every rate, kill reason and depth function
  task automatic run_rates();
    int start;
    int first [TILES];
    real slowest;
    board.store_policy = STORE_NEAR;
    board.set_traffic(20, 100);
    for (int func = 0; func < 8; func++) begin
      bit depth_write;
      depth_write = !(func == 3 || func == 6);
      board.progress($sformatf("depth function %0d, depth write %0d", func, depth_write));
      apb_write(ADDRESS_DEPTH_FUNC, func);
      apb_write(ADDRESS_CTRL, {30'd0, depth_write, 1'b1});
      settle_config();
      start = board.cycle + 2;
      for (int tile = 0; tile < TILES; tile++) begin
        for (int slot = 0; slot < 8; slot++)
          board.plan_mask(tile, 6'(slot), slot == 0 ? 16'hFFFF : slot == 1 ? 16'h0000 : 16'(board.random_word()), start);
        for (int index = 0; index < 12; index++)
          board.plan_export(tile, board.test_beat(2'(index % 4), 6'(board.random_range(0, 7)),
                                      board.tile_address(tile, 2 * board.random_range(0, 63), 2 * board.random_range(0, 7) + 32 * func),
                                      15, board.random_range(0, 3)), start + 10, board.random_range(1, 4));
      end
      wait_drained(3000, "depth functions");
    end

    board.progress("sustained 1x1 stream on every tile");
    apb_write(ADDRESS_DEPTH_FUNC, 1);
    apb_write(ADDRESS_CTRL, 3);
    settle_config();
    board.store_policy = STORE_PASSING;
    board.set_traffic(0, 100);
    for (int tile = 0; tile < TILES; tile++) board.plan_mask(tile, 6'd0, 16'hFFFF, board.cycle + 2);
    wait_drained(200, "mask setup");
    start = board.cycle + 3;
    for (int tile = 0; tile < TILES; tile++) begin
      first[tile] = board.plan[tile].size();
      for (int index = 0; index < 200; index++)
        board.plan_export(tile, board.test_beat(RATE_1X1_CODE, 6'd0, board.tile_address(tile, 8 * index + tile, 0), 0, 0), start,
                    RETURN_WITH_EXPORT);
    end
    wait_drained(2000, "sustained stream");
    slowest = 10.0;
    for (int tile = 0; tile < TILES; tile++) begin
      real rate;
      rate = 160.0 / real'(board.plan[tile][first[tile] + 180].accept_cycle - board.plan[tile][first[tile] + 20].accept_cycle);
      if (rate < slowest) slowest = rate;
      if (rate < 1.0) board.fail($sformatf("tile %0d took %0.3f coarse quads a cycle in the steady window", tile, rate));
    end
    board.progress($sformatf("slowest tile took %0.3f coarse quads a cycle", slowest));

    board.progress("fully killed quads in a row, then a live one");
    board.plan_mask(0, 6'd2, 16'h0000, board.cycle + 2);
    board.plan_mask(0, 6'd3, 16'hFFCC, board.cycle + 2);
    wait_drained(200, "mask setup");
    for (int round = 0; round < 2; round++) begin
      int writes_before;
      if (round == 1) for (int bank = 0; bank < BANKS; bank++) board.bank_ready_percent[bank] = 0;
      writes_before = board.depth_writes_total;
      start = board.cycle + 3;
      if (round == 1) board.plan_export(0, board.test_beat(RATE_1X1_CODE, 6'd0, board.tile_address(0, 4000, 1), 0, 0), start, 1);
      for (int index = 0; index < 12; index++) begin
        beat_t beat;
        logic [25:0] addr;
        addr = board.tile_address(0, 4 * index + 100 * round + 1000, 2);
        case (index % 6)
          0: beat = make_beat(128'(board.random_word()), 24'h400000, 24'd0, 24'd0, 2'd3, 4'h0, 4'hF, 6'd0, addr);
          1: beat = make_beat(128'(board.random_word()), 24'h400000, 24'd0, 24'd0, 2'd1, 4'hF, 4'h0, 6'd0, addr);
          2: beat = make_beat(128'(board.random_word()), 24'h400000, 24'd0, 24'd0, 2'd3, 4'h3, 4'hC, 6'd0, addr);
          3: beat = make_beat(128'(board.random_word()), 24'h400000, 24'd0, 24'd0, 2'd3, 4'h0, 4'h0, 6'd2, addr);
          4: beat = make_beat(128'(board.random_word()), 24'h400000, 24'd0, 24'd0, 2'd0, 4'h0, 4'h0, 6'd3, addr);
          default: begin
            beat = make_beat(128'(board.random_word()), 24'h400000, 24'd0, 24'd0, 2'd2, 4'h0, 4'h0, 6'd0, addr);
            board.preset_store(beat, 24'h000000);
          end
        endcase
        board.plan_export(0, beat, start, 1);
      end
      board.plan_export(0, board.test_beat(RATE_1X1_CODE, 6'd0, board.tile_address(0, 4004 + 8 * round, 1), 0, 0), start, 1);
      if (round == 1) begin
        wait_cycles(80);
        if (board.depth_writes_total - writes_before != 14)
          board.fail($sformatf("only %0d of 14 depth writes left while the banks were held", board.depth_writes_total - writes_before));
        for (int bank = 0; bank < BANKS; bank++) board.bank_ready_percent[bank] = 100;
      end
      wait_drained(1000, "killed quads");
    end
  endtask

  // masks: coverage writes against exports
  task automatic run_masks();
    int base;
    logic [15:0] masks [TILES][10];
    logic [5:0] last_rewrite [TILES];
    board.store_policy = STORE_PASSING;
    board.set_traffic(0, 100);

    board.progress("mask writes meeting exports on one slot");
    board.strict_timing = 1'b1;
    base = board.cycle + 4;
    for (int tile = 0; tile < TILES; tile++) begin
      logic [5:0] slot;
      slot = 6'(5 + tile);
      for (int index = 0; index < 10; index++) begin
        bit repeated;
        do begin
          masks[tile][index] = 16'(board.random_word());
          repeated = masks[tile][index] == 16'h0000;
          for (int earlier = 0; earlier < index; earlier++) repeated |= masks[tile][earlier] == masks[tile][index];
        end while (repeated);
      end
      board.plan_mask(tile, slot, masks[tile][0], base);
      board.plan_mask(tile, slot, masks[tile][1], base + 10);
      board.plan_export(tile, board.test_beat(2'd3, slot, board.tile_address(tile, 2, 0), 0, 0), base + 10, 1);
      board.plan_mask(tile, slot, masks[tile][2], base + 20);
      board.plan_export(tile, board.test_beat(2'd3, slot, board.tile_address(tile, 4, 0), 0, 0), base + 21, 1);
      board.plan_export(tile, board.test_beat(2'd3, slot, board.tile_address(tile, 6, 0), 0, 0), base + 30, 1);
      board.plan_mask(tile, slot, masks[tile][3], base + 31);
      board.plan_export(tile, board.test_beat(2'd3, slot, board.tile_address(tile, 8, 0), 0, 0), base + 40, 25);
      board.plan_mask(tile, slot, masks[tile][4], base + 41);
      board.plan_mask(tile, slot, masks[tile][5], base + 45);
      board.plan_mask(tile, slot, masks[tile][6], base + 60);
      board.plan_mask(tile, slot, masks[tile][7], base + 80);
      board.plan_export(tile, board.test_beat(2'd3, slot, board.tile_address(tile, 10, 0), 0, 0), base + 80, 22);
      board.plan_mask(tile, slot, masks[tile][8], base + 81);
      board.plan_export(tile, board.test_beat(2'd3, slot, board.tile_address(tile, 12, 0), 0, 0), base + 120, 20);
      board.plan_mask(tile, 6'(slot + 1), masks[tile][9], base + 120);
      board.plan_mask(tile, slot, masks[tile][9], base + 121);
    end
    wait_drained(1000, "mask timing");
    board.strict_timing = 1'b0;

    board.progress("out-of-range slot and tag");
    check_snapshot(8'h00);
    board.plan_mask(1, 6'd2, 16'h1234, board.cycle + 2);
    board.plan_mask(1, 6'd18, 16'h5678, board.cycle + 2);
    board.plan_mask(1, 6'd34, 16'h9ABC, board.cycle + 2);
    board.plan_mask(1, 6'd50, 16'hFFFF, board.cycle + 2);
    board.plan_mask(1, 6'd63, 16'hFFFF, board.cycle + 2);
    board.plan_mask(1, 6'd0, 16'hFFFF, board.cycle + 2);
    board.plan_mask(2, 6'd0, 16'hFFFF, board.cycle + 2);
    wait_drained(200, "out-of-range masks");
    foreach (TAGS_OUT_OF_RANGE[index])
      board.plan_export(2, board.test_beat(2'd3, TAGS_OUT_OF_RANGE[index], board.tile_address(2, 20 + 2 * index, 0), 0, 0),
                  board.cycle + 4, 1);
    board.plan_export(2, board.test_beat(2'd3, 6'd0, board.tile_address(2, 40, 0), 0, 0), board.cycle + 4, 1);
    wait_drained(500, "out-of-range writes");
    for (int tag = 2; tag < 48; tag += 16)
      board.plan_export(1, board.test_beat(2'd3, 6'(tag), board.tile_address(1, tag, 0), 0, 0), board.cycle + 4, 1);
    wait_drained(500, "out-of-range exports");
    if (board.error_word() != 32'h0000_00A0) board.fail($sformatf("bench error model gave %h, expected 000000a0", board.error_word()));
    check_snapshot(8'h00);

    board.progress("same-quad exports in a row under the depth-cache lock");
    board.store_policy = STORE_NEAR;
    board.plan_mask(4, 6'd0, 16'hFFFF, board.cycle + 2);
    wait_drained(200, "mask setup");
    for (int index = 0; index < 8; index++)
      board.plan_export(4, board.test_beat(2'(index % 2 == 0 ? 3 : 1), 6'd0, board.tile_address(4, 64, 4), 0, 0), board.cycle + 2,
                  RETURN_EARLY, 0);
    wait_drained(1000, "same-quad exports");

    board.progress("random mask writes and exports");
    board.set_traffic(20, 80);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < SLOTS; slot++) board.plan_mask(tile, 6'(slot), 16'(board.random_word()), board.cycle + 2);
      for (int index = 0; index < 40; index++) begin
        board.plan_export(tile, board.test_beat(2'(board.random_range(0, 3)), 6'(board.random_range(0, 47)),
                                    board.tile_address(tile, 2 * board.random_range(0, 31), 200 + 2 * board.random_range(0, 3)), 10, 0),
                    board.cycle + 30 + 3 * index, board.random_range(1, 6));
        board.plan_mask(tile, 6'(board.random_range(0, 47)), 16'(board.random_word()), board.cycle + 60 + 3 * index);
      end
    end
    wait_drained(3000, "random masks");

    board.progress("every slot keeps its mask until that slot is written");
    board.store_policy = STORE_PASSING;
    board.set_traffic(0, 100);
    for (int tile = 0; tile < TILES; tile++) begin
      int rewrites [$];
      board.forget_masks();
      for (int slot = 0; slot < SLOTS; slot++) board.plan_mask(tile, 6'(slot), board.fresh_mask(), board.cycle + 2);
      for (int slot = 1; slot < SLOTS; slot += 2) rewrites.insert(board.random_range(0, rewrites.size()), slot);
      foreach (rewrites[index]) board.plan_mask(tile, 6'(rewrites[index]), board.fresh_mask(), board.cycle + 2);
      last_rewrite[tile] = 6'(rewrites[rewrites.size() - 1]);
    end
    wait_drained(400, "slot fill");

    // Every export passes its depth test, so its depth-write mask is the coverage of its slot.
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < SLOTS; slot++)
        board.plan_export(tile, board.test_beat(2'd3, 6'(slot), board.tile_address(tile, 2 * slot, 400), 0, 0), board.cycle + 2, 1);
    wait_drained(2000, "export on every slot");

    // The last slot written was read back right after its own write, so write another and read it again.
    for (int tile = 0; tile < TILES; tile++) begin
      board.plan_mask(tile, 6'((last_rewrite[tile] + 1) % SLOTS), board.fresh_mask(), board.cycle + 2);
      board.plan_export(tile, board.test_beat(2'd3, last_rewrite[tile], board.tile_address(tile, 2 * SLOTS, 400), 0, 0),
                        board.cycle + 8, 1);
    end
    wait_drained(200, "last slot written");
  endtask

  // random traffic with backpressure on every port
  task automatic run_random();
    board.progress($sformatf("seed %0d", board.seed));
    for (int phase = 0; phase < 3; phase++) begin
      int start;
      logic [2:0] func;
      logic depth_write;
      logic [1:0] hash;
      func = 3'(board.random_range(0, 7));
      depth_write = board.chance(75);
      hash = 2'(board.random_range(0, 3));
      board.progress($sformatf("phase %0d: depth function %0d, depth write %0d, fold %0d", phase, func, depth_write, hash));
      apb_write(ADDRESS_DEPTH_FUNC, func);
      apb_write(ADDRESS_CTRL, {30'd0, depth_write, 1'b1});
      apb_write(ADDRESS_HASH_SELECT, hash);
      settle_config();
      board.store_policy = board.chance(70) ? STORE_NEAR : STORE_RANDOM;
      board.export_gap_percent = board.random_range(0, 50);
      board.mask_gap_percent = board.random_range(0, 50);
      board.return_gap_percent = board.random_range(0, 50);
      for (int bank = 0; bank < BANKS; bank++) board.bank_ready_percent[bank] = board.random_range(30, 100);
      for (int tile = 0; tile < TILES; tile++) board.dpw_ready_percent[tile] = board.random_range(30, 100);
      start = board.cycle + 2;
      for (int tile = 0; tile < TILES; tile++) begin
        for (int slot = 0; slot < 16; slot++) board.plan_mask(tile, 6'(slot), 16'(board.random_word()), start);
        for (int index = 0; index < 40; index++)
          board.plan_mask(tile, board.chance(4) ? 6'(board.random_range(48, 63)) : 6'(board.random_range(0, 15)), 16'(board.random_word()),
                    start + 20 + board.random_range(0, 150));
        for (int index = 0; index < 60; index++) begin
          beat_t beat;
          int export_index;
          beat = board.test_beat(2'(board.random_range(0, 3)), board.chance(2) ? 6'(board.random_range(48, 63)) : 6'(board.random_range(0, 15)),
                           board.tile_address(tile, board.random_range(0, 15), board.random_range(0, 3)), 12, board.random_range(0, 3));
          if (board.chance(50)) board.plan_export(tile, beat, start + 4, RETURN_EARLY, start + board.random_range(0, 200));
          else board.plan_export(tile, beat, start + 4, board.random_range(1, 12));
          export_index = board.plan[tile].size() - 1;
          if (board.chance(2)) begin
            board.plan[tile][export_index].return_tag_override = 1'b1;
            board.plan[tile][export_index].return_tag = beat_tag(beat) ^ 6'(board.random_range(1, 63));
          end
        end
      end
      wait_drained(20000, "random phase");
      board.progress($sformatf("phase %0d done: %0d exports, %0d words so far", phase, board.exports_total, board.words_total));
    end
    board.set_traffic(0, 100);
  endtask

  // contention: hot bank and uniform addresses
  task automatic check_fairness(int bank, int words_per_tile);
    int last_seen [TILES];
    int seen [TILES];
    for (int tile = 0; tile < TILES; tile++) begin
      last_seen[tile] = -1;
      seen[tile] = 0;
    end
    foreach (board.arrival_source[bank][index]) begin
      int source;
      source = board.arrival_source[bank][index];
      if (last_seen[source] >= 0 && index - last_seen[source] > TILES)
        board.fail($sformatf("bank %0d: tile %0d waited behind %0d other words", bank, source, index - last_seen[source] - 1));
      last_seen[source] = index;
      seen[source]++;
    end
    for (int tile = 0; tile < TILES; tile++)
      if (seen[tile] != words_per_tile)
        board.fail($sformatf("bank %0d: tile %0d delivered %0d words, expected %0d", bank, tile, seen[tile], words_per_tile));
  endtask

  task automatic run_contention();
    int start;
    real rate;
    board.store_policy = STORE_PASSING;
    board.set_traffic(0, 100);
    for (int tile = 0; tile < TILES; tile++) board.plan_mask(tile, 6'd0, 16'hFFFF, board.cycle + 2);
    wait_drained(200, "mask setup");

    for (int round = 0; round < 2; round++) begin
      board.progress($sformatf("all tiles to bank 3, bank ready %0d%%", round == 0 ? 100 : 50));
      board.bank_ready_percent[3] = round == 0 ? 100 : 50;
      board.arrival_source[3].delete();
      board.log_arrivals = 1'b1;
      start = board.cycle + 3;
      for (int tile = 0; tile < TILES; tile++)
        for (int index = 0; index < 24; index++)
          board.plan_export(tile, board.test_beat(RATE_1X1_CODE, 6'd0, board.tile_address(tile, 8 * index + 3 + 1024 * round, 0), 0, 0),
                      start, RETURN_WITH_EXPORT);
      wait_drained(2000, "hot bank");
      board.log_arrivals = 1'b0;
      check_fairness(3, 24);
    end
    board.bank_ready_percent[3] = 100;

    board.progress("uniformly random addresses, every bank ready");
    start = board.cycle + 3;
    for (int tile = 0; tile < TILES; tile++)
      for (int index = 0; index < 320; index++)
        board.plan_export(tile, board.test_beat(RATE_1X1_CODE, 6'd0, board.tile_address(tile, 8 * index + board.random_range(0, 7),
                                                                       16 + board.random_range(0, 7)), 0, 0),
                    start, RETURN_WITH_EXPORT);
    board.window_start = start + 60;
    board.window_end = board.window_start + 300;
    board.window_words = 0;
    while (board.cycle < board.window_end) @(negedge clk);
    for (int tile = 0; tile < TILES; tile++)
      if (board.export_next[tile] >= board.plan[tile].size()) board.fail($sformatf("tile %0d ran out of exports inside the window", tile));
    wait_drained(3000, "uniform addresses");
    rate = real'(board.window_words) / 300.0;
    board.progress($sformatf("uniform addresses delivered %0.3f words a cycle", rate));
    if (rate < 4.4 || rate > 5.4) board.fail($sformatf("%0.3f words a cycle lies outside 4.4 to 5.4", rate));

    held_reference = -1;
    for (int bank = 0; bank < BANKS; bank++) hold_bank_after_reset(bank);
  endtask

  // held bank: more words than its queue holds, from the first cycle after a core reset
  localparam int HELD_WORDS_PER_TILE = 24;
  localparam int HELD_CHECK_CYCLES = 40;
  int held_reference;

  task automatic hold_bank_after_reset(int bank);
    int sources [2];
    int exports_before;
    int taken;
    sources[0] = bank;
    sources[1] = (bank + 3) % TILES;
    board.progress($sformatf("bank %0d held after a core reset, tiles %0d and %0d sending it %0d words each", bank, sources[0],
                             sources[1], HELD_WORDS_PER_TILE));
    core_reset_assert(20);
    board.set_traffic(0, 100);
    board.bank_ready_percent[bank] = 0;
    foreach (sources[index]) begin
      board.plan_mask(sources[index], 6'd0, 16'hFFFF, 0);
      for (int word = 0; word < HELD_WORDS_PER_TILE; word++)
        board.plan_export(sources[index], board.test_beat(RATE_1X1_CODE, 6'd0, board.bank_address(sources[index], bank, word, 64 + 2 * bank),
                                                          0, 0), 0, RETURN_WITH_EXPORT);
    end
    exports_before = board.exports_total;
    core_reset_release();
    wait_readies_watched();
    wait_cycles(80);

    // check the stall
    taken = board.exports_total - exports_before;
    for (int index = 0; index < HELD_CHECK_CYCLES; index++) begin
      @(negedge clk);
      if (bank_valid[bank] !== 1'b1) board.fail($sformatf("bank %0d: bank_valid low with words queued and bank_ready held low", bank));
      foreach (sources[source]) begin
        if (!board.export_holding[sources[source]])
          board.fail($sformatf("bench: tile %0d ran out of exports before bank %0d filled", sources[source], bank));
        if (exp_ready[sources[source]] !== 1'b0)
          board.fail($sformatf("tile %0d: exp_ready high with an export waiting while bank %0d is held and full", sources[source],
                               bank));
      end
    end
    if (board.exports_total - exports_before != taken)
      board.fail($sformatf("bank %0d: %0d more exports taken while the bank was held and full", bank,
                           board.exports_total - exports_before - taken));

    // Every bank and tile is built alike, so every held bank must stop the same number of exports.
    board.progress($sformatf("bank %0d: %0d exports taken before the readies fell", bank, taken));
    if (held_reference < 0) held_reference = taken;
    else if (taken != held_reference)
      board.fail($sformatf("bank %0d held after %0d exports, bank 0 after %0d", bank, taken, held_reference));

    // release the bank
    board.bank_ready_percent[bank] = 100;
    wait_drained(1000, "held bank");
    for (int tile = 0; tile < TILES; tile++)
      if (board.expected_words[tile][bank].size() != 0)
        board.fail($sformatf("bank %0d: %0d words from tile %0d never arrived", bank, board.expected_words[tile][bank].size(), tile));
  endtask

  // apb: registers, handshake and configuration changes
  task automatic run_apb();
    logic [31:0] status;
    int polls;
    int start;
    logic [11:0] bad_addresses [9] = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h011};
    logic [11:0] read_only [4] = '{ADDRESS_STATUS, ADDRESS_ERROR, ADDRESS_BANK_COUNT, ADDRESS_BANK_COUNT + 12'h01C};

    board.progress("reset values");
    apb_read_check(ADDRESS_CTRL, 32'h3);
    apb_read_check(ADDRESS_DEPTH_FUNC, 32'h1);
    apb_read_check(ADDRESS_HASH_SELECT, 32'h0);
    apb_read_check(ADDRESS_SNAPSHOT, 32'h0);
    wait_not_pending();
    apb_read_check(ADDRESS_STATUS, 32'h0);
    apb_read_check(ADDRESS_ERROR, 32'h0);
    for (int bank = 0; bank < BANKS; bank++) apb_read_check(ADDRESS_BANK_COUNT + 12'(4 * bank), 32'h0);

    board.progress("read and write");
    board.mask_ready_required = 1'b0;
    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    apb_read_check(ADDRESS_CTRL, 32'h2);
    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    apb_read_check(ADDRESS_CTRL, 32'h3);
    apb_write(ADDRESS_DEPTH_FUNC, 32'hFFFF_FFFA);
    apb_read_check(ADDRESS_DEPTH_FUNC, 32'h2);
    apb_write(ADDRESS_DEPTH_FUNC, 32'h0000_0005);
    apb_read_check(ADDRESS_DEPTH_FUNC, 32'h5);
    apb_write(ADDRESS_DEPTH_FUNC, 32'hFFFF_FFFF);
    apb_read_check(ADDRESS_DEPTH_FUNC, 32'h7);
    apb_write(ADDRESS_HASH_SELECT, 32'hFFFF_FFFE);
    apb_read_check(ADDRESS_HASH_SELECT, 32'h2);
    apb_write(ADDRESS_HASH_SELECT, 32'h0000_0001);
    apb_read_check(ADDRESS_HASH_SELECT, 32'h1);
    apb_write(ADDRESS_SNAPSHOT, 32'hFFFF_FFFF);
    apb_read_check(ADDRESS_SNAPSHOT, 32'h0);

    board.progress("pslverr");
    foreach (bad_addresses[index]) begin
      logic [31:0] data;
      apb_read(bad_addresses[index], data);
      apb_write(bad_addresses[index], board.random_word());
    end

    board.progress("pslverr for unaligned addresses inside every register");
    for (int base = 0; base < 12'h040; base += 4) begin
      if (!board.registers.is_listed(12'(base))) continue;
      for (int offset = 1; offset < 4; offset++) begin
        logic [31:0] data;
        apb_read(12'(base + offset), data);
        apb_write(12'(base + offset), board.random_word());
      end
    end
    foreach (read_only[index]) apb_write(read_only[index], 32'hFFFF_FFFF);
    apb_read_check(ADDRESS_CTRL, 32'h3);
    apb_read_check(ADDRESS_DEPTH_FUNC, 32'h7);
    apb_read_check(ADDRESS_HASH_SELECT, 32'h1);
    apb_write(ADDRESS_DEPTH_FUNC, 32'h1);
    apb_write(ADDRESS_HASH_SELECT, 32'h0);
    settle_config();
    wait_cycles(8);
    board.mask_ready_required = 1'b1;
    check_snapshot(8'h00);

    board.progress("SNAPSHOT sets pending");
    apb_write(ADDRESS_SNAPSHOT, 32'h0);
    apb_read(ADDRESS_STATUS, status);
    if (!status[0]) board.fail("STATUS pending clear right after a SNAPSHOT write");
    polls = 1;
    while (status[0] && polls < 100) begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
    end
    if (status[0]) board.fail("STATUS pending never cleared after SNAPSHOT");
    board.progress($sformatf("pending cleared after %0d STATUS reads (%0d pclk cycles)", polls, 2 * polls));

    board.progress("second write during a running handshake");
    board.store_policy = STORE_NEAR;
    board.set_traffic(0, 100);
    apb_write(ADDRESS_DEPTH_FUNC, 32'h4);
    apb_write(ADDRESS_DEPTH_FUNC, 32'h2);
    settle_config();
    for (int tile = 0; tile < TILES; tile++) begin
      board.plan_mask(tile, 6'd0, 16'hFFFF, board.cycle + 2);
      for (int index = 0; index < 6; index++)
        board.plan_export(tile, board.test_beat(2'd3, 6'd0, board.tile_address(tile, 2 * index, 8), 0, 0), board.cycle + 4, 1);
    end
    wait_drained(500, "back-to-back writes");
    apb_write(ADDRESS_DEPTH_FUNC, 32'h1);
    settle_config();

    board.progress("busy bits with held depth writes");
    board.store_policy = STORE_PASSING;
    foreach (BUSY_TILES[index]) begin
      board.dpw_ready_percent[BUSY_TILES[index]] = 0;
      board.plan_export(BUSY_TILES[index], board.test_beat(RATE_1X1_CODE, 6'd0, board.tile_address(BUSY_TILES[index], 100, 8), 0, 0),
                  board.cycle + 2, 1);
    end
    wait_cycles(40);
    check_snapshot(8'h25);
    for (int tile = 0; tile < TILES; tile++) board.dpw_ready_percent[tile] = 100;
    wait_drained(200, "busy bits");
    check_snapshot(8'h00);

    board.progress("enable cleared");
    board.mask_ready_required = 1'b0;
    apb_write(ADDRESS_CTRL, 32'h2);
    settle_config();
    wait_cycles(8);
    begin
      int exports_before;
      int masks_before;
      int returns_before;
      exports_before = board.exports_total;
      masks_before = board.mask_writes_total;
      returns_before = 0;
      for (int tile = 0; tile < TILES; tile++) returns_before += board.returns_accepted[tile];
      for (int tile = 0; tile < TILES; tile++) begin
        board.plan_mask(tile, 6'd4, 16'(board.random_word()) | 16'h0001, board.cycle + 2);
        board.plan_export(tile, board.test_beat(2'd3, 6'd4, board.tile_address(tile, 120, 8), 0, 0), board.cycle + 2, RETURN_EARLY, board.cycle + 2);
      end
      for (int index = 0; index < 40; index++) begin
        @(negedge clk);
        if (exp_ready !== 8'h00 || msk_ready !== 8'h00 || dpr_ready !== 8'h00)
          board.fail($sformatf("readies %h %h %h with enable clear", exp_ready, msk_ready, dpr_ready));
      end
      for (int tile = 0; tile < TILES; tile++) returns_before -= board.returns_accepted[tile];
      if (board.exports_total != exports_before || board.mask_writes_total != masks_before || returns_before != 0)
        board.fail("a transfer was accepted with enable clear");
    end
    apb_write(ADDRESS_CTRL, 32'h3);
    settle_config();
    wait_drained(500, "enable set again");
    board.mask_ready_required = 1'b1;

    board.progress("configuration changes in mid-traffic");
    board.store_policy = STORE_NEAR;
    board.set_traffic(10, 100);
    apb_write(ADDRESS_HASH_SELECT, 32'h1);
    settle_config();
    start = board.cycle + 2;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < 4; slot++) board.plan_mask(tile, 6'(slot), slot == 0 ? 16'hFFFF : 16'(board.random_word()), start);
      for (int index = 0; index < 600; index++)
        board.plan_export(tile, board.test_beat(2'(board.random_range(0, 3)), 6'(board.random_range(0, 3)),
                                    board.tile_address(tile, 2 * board.random_range(0, 63), 2 * board.random_range(0, 15) + 64), 10,
                                    board.random_range(0, 1)), start + 4, board.random_range(1, 3));
    end
    wait_cycles(60);
    foreach (MID_TRAFFIC_WRITES[index]) begin
      board.progress($sformatf("write %h to %h in mid-traffic", MID_TRAFFIC_WRITES[index][31:0], MID_TRAFFIC_WRITES[index][43:32]));
      apb_write(MID_TRAFFIC_WRITES[index][43:32], MID_TRAFFIC_WRITES[index][31:0]);
      settle_config();
      wait_cycles(60);
      if (board.traffic_done()) board.fail("bench: traffic ended before every configuration change");
    end
    wait_drained(3000, "mid-traffic changes");
    apb_write(ADDRESS_HASH_SELECT, 32'h0);
    apb_write(ADDRESS_DEPTH_FUNC, 32'h1);
    settle_config();
  endtask

  // resets: each reset alone and both together
  task automatic plan_background(int quads_per_tile, int start);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < 4; slot++) board.plan_mask(tile, 6'(slot), slot == 0 ? 16'hFFFF : 16'(board.random_word()), start);
      for (int index = 0; index < quads_per_tile; index++)
        board.plan_export(tile, board.test_beat(2'(board.random_range(0, 3)), 6'(board.random_range(0, 3)),
                                    board.tile_address(tile, 2 * board.random_range(0, 63), 2 * board.random_range(0, 15) + 96), 10,
                                    board.random_range(0, 1)), start + 4, board.random_range(1, 3));
    end
  endtask

  task automatic plan_first_access(int round);
    for (int tile = 0; tile < TILES; tile++) begin
      beat_t beat;
      board.plan_mask(tile, 6'd0, 16'hFFFF, 0);
      beat = board.test_beat(2'd3, 6'd0, board.tile_address(tile, 300 + 4 * round, 40), 0, 0);
      board.plan_export(tile, beat, 0, RETURN_WITH_EXPORT);
      beat = board.test_beat(2'd3, 6'd0, board.tile_address(tile, 302 + 4 * round, 40), 0, 0);
      board.plan_export(tile, beat, 0, RETURN_WITH_EXPORT);
    end
  endtask

  task automatic run_resets();
    int words_before;
    board.store_policy = STORE_NEAR;

    board.progress("core reset alone in mid-traffic");
    board.set_traffic(20, 80);
    plan_background(100, board.cycle + 2);
    wait_cycles(150);
    if (board.traffic_done()) board.fail("bench: traffic ended before the core reset");
    core_reset_assert(20);
    plan_first_access(0);
    core_reset_release();
    apb_read_check(ADDRESS_CTRL, 32'h3);
    wait_drained(2000, "after core reset");
    check_snapshot(8'h00);

    board.progress("configuration kept over a core reset");
    board.set_traffic(0, 100);
    apb_write(ADDRESS_DEPTH_FUNC, 32'h4);
    settle_config();
    core_reset_assert(20);
    for (int tile = 0; tile < TILES; tile++) begin
      beat_t beat;
      board.plan_mask(tile, 6'd0, 16'hFFFF, 0);
      for (int index = 0; index < 2; index++) begin
        beat = board.test_beat(2'd3, 6'd0, board.tile_address(tile, 400 + 2 * index, 40), 0, 0);
        for (int quad = 0; quad < 4; quad++) begin
          logic [95:0] entry;
          for (int pixel = 0; pixel < 4; pixel++) entry[24*pixel +: 24] = lane_depth(beat, lane_of(quad, pixel)) - 24'd1;
          board.depth_store[fine_quad_addr(beat_addr(beat), 2'd3, quad)] = entry;
        end
        board.plan_export(tile, beat, 0, RETURN_WITH_EXPORT);
      end
    end
    words_before = board.words_total;
    core_reset_release();
    wait_drained(2000, "after core reset with a programmed function");
    if (board.words_total - words_before < TILES * 4)
      board.fail("bench: the quads after the core reset sent no words, so the programmed function went unchecked");

    board.progress("APB reset alone in mid-handshake and mid-traffic");
    board.set_traffic(10, 100);
    plan_background(120, board.cycle + 2);
    wait_cycles(60);
    apb_write(ADDRESS_DEPTH_FUNC, 32'h6);
    @(negedge pclk);
    @(negedge pclk);
    apb_reset(8);
    apb_read_check(ADDRESS_CTRL, 32'h3, 1'b1, 1'b1);
    apb_read_check(ADDRESS_DEPTH_FUNC, 32'h1, 1'b1);
    apb_read_check(ADDRESS_HASH_SELECT, 32'h0, 1'b1);
    settle_config();
    if (board.traffic_done()) board.fail("bench: traffic ended before the APB reset settled");
    plan_background(40, board.cycle + 2);
    wait_drained(3000, "after APB reset");

    board.progress("both resets together");
    apb_write(ADDRESS_DEPTH_FUNC, 32'h5);
    settle_config();
    plan_background(60, board.cycle + 2);
    wait_cycles(40);
    fork
      core_reset_assert(24);
      apb_reset(8);
    join
    plan_first_access(1);
    core_reset_release();
    apb_read_check(ADDRESS_DEPTH_FUNC, 32'h1, 1'b1);
    wait_drained(2000, "after both resets");
    check_snapshot(8'h00);

    board.progress("sticky error cleared by a core reset of an idle tile");
    board.plan_export(3, board.test_beat(RATE_1X1_CODE, 6'd0, board.tile_address(3, 500, 40), 0, 0), board.cycle + 2, 1);
    board.plan[3][board.plan[3].size() - 1].return_tag_override = 1'b1;
    board.plan[3][board.plan[3].size() - 1].return_tag = 6'd9;
    wait_drained(200, "tag mismatch");
    wait_cycles(60);
    if (board.error_word() != 32'h0000_0200) board.fail($sformatf("bench error model gave %h, expected 00000200", board.error_word()));
    check_snapshot(8'h00);
    wait_cycles(60);
    core_reset(20);
    wait_readies_watched();
    check_snapshot(8'h00);
    plan_background(10, board.cycle + 2);
    wait_drained(1000, "after the error reset");

    // The idle mask port carries a slot and a mask through each reset, and the export right after it must still
    // see a cleared slot. Over all rounds every tile sees every slot.
    board.progress("coverage table cleared by a core reset while the idle mask port carries data");
    board.store_policy = STORE_PASSING;
    board.set_traffic(0, 100);
    for (int round = 0; round < SLOTS; round++) begin
      logic [5:0] slots [TILES];
      for (int tile = 0; tile < TILES; tile++) begin
        slots[tile] = 6'((round + 6 * tile) % SLOTS);
        board.park_mask_lines(tile, slots[tile], 16'(board.random_word()) | 16'h0001);
      end
      core_reset_assert(16);
      for (int tile = 0; tile < TILES; tile++)
        board.plan_export(tile, board.test_beat(2'd3, slots[tile], board.tile_address(tile, 2 * round, 120), 0, 0), 0,
                          RETURN_WITH_EXPORT);
      core_reset_release();
      wait_drained(200, "cleared table");
    end
    board.progress($sformatf("%0d reset rounds, each export saw a cleared slot", SLOTS));
  endtask

  // A tile at 2x2 takes one export every four cycles, each with all 16 fine pixels written, and every bank
  // transfers a word in every cycle. Distinct values allow 1% repeats, because random 32-bit colors can repeat.
  task automatic check_window_counts(int window_length);
    string short;
    short = "";
    for (int tile = 0; tile < TILES; tile++) begin
      int exports;
      int words;
      int colors;
      int depths;
      exports = board.window_exports[tile];
      words = board.window_tile_words[tile];
      colors = board.window_colors[tile].num();
      depths = board.window_depths[tile].num();
      board.progress($sformatf("tile %0d window: %0d exports, %0d at 2x2, %0d fully written, %0d distinct colors in %0d words, %0d distinct depths",
                               tile, exports, board.window_exports_2x2[tile], board.window_exports_full[tile], colors, words, depths));
      if (exports < window_length / 4)
        short = {short, $sformatf("; tile %0d took %0d exports in %0d cycles, below one every four", tile, exports, window_length)};
      if (board.window_exports_2x2[tile] != exports)
        short = {short, $sformatf("; tile %0d sent %0d of %0d exports at 2x2", tile, board.window_exports_2x2[tile], exports)};
      if (board.window_exports_full[tile] != exports)
        short = {short, $sformatf("; tile %0d wrote all 16 fine pixels of %0d of %0d exports", tile,
                                  board.window_exports_full[tile], exports)};
      if (100 * colors < 99 * words)
        short = {short, $sformatf("; tile %0d carried %0d distinct colors in %0d words", tile, colors, words)};
      if (100 * depths < 99 * exports)
        short = {short, $sformatf("; tile %0d wrote %0d distinct depths for %0d exports", tile, depths, exports)};
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      board.progress($sformatf("bank %0d window: transferred in %0d of %0d cycles", bank, board.window_grants[bank], window_length));
      if (board.window_grants[bank] != window_length)
        short = {short, $sformatf("; bank %0d transferred in %0d of %0d window cycles", bank, board.window_grants[bank],
                                  window_length)};
    end
    if (short != "") board.fail({"virus counts short:", short.substr(1, short.len() - 1)});
  endtask

  // full load: eight tiles at 2x2, each head word on its own bank
  task automatic run_full_load(int quads_per_tile, int window_length, bit virus, string fault = "");
    int start;
    real rate;
    board.store_policy = STORE_PASSING;
    board.set_traffic(0, 100);
    apb_write(ADDRESS_HASH_SELECT, 32'h2);
    settle_config();
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < (virus ? SLOTS : 1); slot++) board.plan_mask(tile, 6'(slot), 16'hFFFF, board.cycle + 2);
    wait_drained(500, "mask setup");
    start = board.cycle + 4;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = 0; index < quads_per_tile; index++) begin
        beat_t beat;
        beat = board.test_beat(2'd3, virus ? 6'(board.random_range(0, 47)) : 6'd0, board.full_load_address(tile, index), 0, 0);
        if (virus) beat[Z0_LSB +: 24] = board.random_word() % 24'hE00000;
        board.plan_export(tile, beat, start, RETURN_WITH_EXPORT);
        if (virus) board.plan_mask(tile, 6'(board.random_range(0, 47)), 16'hFFFF, start + 4 * index);
      end
    end
    board.open_window(start + 40, window_length);
    board.progress($sformatf("%0d quads a tile, window of %0d cycles from cycle %0d", quads_per_tile, window_length,
                       board.window_start));

    // bench faults that the window counts must catch
    case (fault)
      "": ;
      "bank": begin
        board.fault_bank = 3;
        board.fault_bank_cycle = board.window_start + window_length / 2;
        board.progress($sformatf("fault: bank_ready of bank 3 held low in cycle %0d", board.fault_bank_cycle));
      end
      "rate": begin
        board.plan[2][quads_per_tile / 2].beat[RATE_LSB +: 2] = RATE_1X1_CODE;
        board.progress($sformatf("fault: tile 2 export %0d sent at 1x1", quads_per_tile / 2));
      end
      "gap": begin
        board.plan[5][quads_per_tile / 2].not_before = start + 4 * quads_per_tile / 2 + 40;
        board.progress($sformatf("fault: tile 5 export %0d held until cycle %0d", quads_per_tile / 2,
                                 board.plan[5][quads_per_tile / 2].not_before));
      end
      "repeat": begin
        for (int index = 1; index < quads_per_tile; index++)
          board.plan[4][index].beat[DZDY_LSB + 23:0] = board.plan[4][0].beat[DZDY_LSB + 23:0];
        board.progress("fault: every export of tile 4 carries the color and depth of its first");
      end
      default: board.fail($sformatf("unknown virus fault %s", fault));
    endcase
    while (board.cycle < board.window_end) @(negedge clk);
    for (int tile = 0; tile < TILES; tile++)
      if (board.export_next[tile] >= board.plan[tile].size()) board.fail($sformatf("tile %0d ran out of exports inside the window", tile));
    wait_drained(4000, "full load");
    rate = real'(board.window_words) / real'(window_length);
    $display("FIGURE fine_quads_per_cycle %0.3f", rate);
    if (virus) check_window_counts(window_length);
    if (rate < 7.9) board.fail($sformatf("%0.3f fine quads a cycle under full load, below 7.9", rate));
    apb_write(ADDRESS_HASH_SELECT, 32'h0);
    settle_config();
  endtask

  task automatic run_workload();
    run_full_load(140, 400, 1'b0);
  endtask

  task automatic run_virus();
    string fault;
    if (!$value$plusargs("virus_fault=%s", fault)) fault = "";
    run_full_load(320, 1100, 1'b1, fault);
  endtask

  // The spine holds no word once the last one has been taken at its bank port. Its gates are enabled by a word
  // held or one arriving, so they are closed from the next cycle, and four cycles also cover the credit loop.
  localparam int SPINE_IDLE_CYCLES = 4;
  localparam int EXPORT_TO_BANK_CYCLES = 8;
  localparam int PROBE_ROW = 200;

  // one word of the spine cases
  typedef struct {
    int tile;
    logic [25:0] addr;
    int first_cycle;
    int last_cycle;
  } probe_t;

  probe_t probes [$];
  int probes_planned;

  // plan a 1x1 export that gives exactly one word
  task automatic plan_probe(int tile, int bank, int export_cycle, int spread = 0);
    probe_t probe;
    probe.tile = tile;
    probe.addr = board.bank_address(tile, bank, probes_planned, PROBE_ROW);
    probe.first_cycle = export_cycle + EXPORT_TO_BANK_CYCLES;
    probe.last_cycle = probe.first_cycle + spread;
    board.plan_export(tile, board.test_beat(RATE_1X1_CODE, 6'd1, probe.addr, 0, 0), export_cycle, RETURN_WITH_EXPORT);
    probes.push_back(probe);
    probes_planned++;
  endtask

  // Check every word in its window, then leave the spine idle. The scoreboard fails on a lost, changed or
  // repeated word, so what is left to check here is when each word arrived.
  task automatic finish_probes(string what);
    int start;
    start = board.cycle;
    while (!board.traffic_done()) begin
      @(negedge clk);
      if (board.cycle - start > 200) begin
        board.fail($sformatf("%s: words still missing at their banks after 200 cycles", what));
        return;
      end
    end
    foreach (probes[index]) begin
      int arrival;
      arrival = board.arrival_cycle[probes[index].addr];
      if (arrival < probes[index].first_cycle || arrival > probes[index].last_cycle)
        board.fail($sformatf("%s: the word of tile %0d for fine quad %h reached its bank in cycle %0d, expected %0d to %0d", what,
                             probes[index].tile, probes[index].addr, arrival, probes[index].first_cycle, probes[index].last_cycle));
    end
    probes.delete();
    wait_cycles(SPINE_IDLE_CYCLES);
  endtask

  // first words into an idle spine
  task automatic run_spine_wake();
    int start;
    string fault;
    if (!$value$plusargs("idle_fault=%s", fault)) fault = "";
    if (fault != "" && fault != "late") board.fail($sformatf("unknown idle fault %s", fault));
    board.strict_timing = 1'b1;
    probes_planned = 0;

    board.progress("one word from each tile into an idle spine");
    for (int tile = 0; tile < TILES; tile++) begin
      plan_probe(tile, (tile + 3) % BANKS, board.cycle + 2);

      // bench fault that the arrival window must catch
      if (fault == "late" && tile == 2) begin
        board.fault_bank = 5;
        board.fault_bank_cycle = probes[0].first_cycle;
        board.progress($sformatf("fault: bank_ready of bank 5 held low in cycle %0d", board.fault_bank_cycle));
      end
      finish_probes($sformatf("tile %0d alone", tile));
    end

    board.progress("the eight tiles' words in one cycle, to eight banks");
    start = board.cycle + 2;
    for (int tile = 0; tile < TILES; tile++) plan_probe(tile, (tile + 5) % BANKS, start);
    finish_probes("eight words to eight banks");

    // One bank takes one word a cycle, so the eight words fill the eight cycles from the first arrival.
    board.progress("the eight tiles' words in one cycle, to one bank");
    start = board.cycle + 2;
    for (int tile = 0; tile < TILES; tile++) plan_probe(tile, 6, start, TILES - 1);
    finish_probes("eight words to one bank");

    // The second word is written into the spine while the first sits in its input buffer (delay 1), launch
    // register (2) or bank queue (3), or in the first cycle after the first has left the block (4).
    board.progress("a second tile's word to the same bank in each cycle around the first word leaving");
    for (int delay = 1; delay <= 6; delay++) begin
      for (int first = 0; first < TILES; first++) begin
        int bank;
        bank = (3 * first + delay) % BANKS;
        start = board.cycle + 2;
        plan_probe(first, bank, start);
        plan_probe((first + delay) % TILES, bank, start + delay);
        finish_probes($sformatf("tile %0d then tile %0d after %0d cycles", first, (first + delay) % TILES, delay));
      end
    end

    // With a delay of 2 the second word arrives in the first cycle after the first has left the input buffer.
    board.progress("a second word from the same tile in each cycle around the first leaving its input buffer");
    for (int delay = 1; delay <= 6; delay++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        start = board.cycle + 2;
        plan_probe(tile, (tile + delay) % BANKS, start);
        plan_probe(tile, (tile + delay) % BANKS, start + delay);
        finish_probes($sformatf("tile %0d twice, %0d cycles apart", tile, delay));
      end
    end

    board.progress("one word from each tile into the spine idle again");
    for (int tile = 0; tile < TILES; tile++) begin
      plan_probe(tile, (tile + 1) % BANKS, board.cycle + 2);
      finish_probes($sformatf("tile %0d alone after traffic", tile));
    end
    board.progress($sformatf("%0d spine words checked, each in its cycle", probes_planned));
    board.strict_timing = 1'b0;
  endtask

  // idle: wake-up in the cycles around the root gate closing, then first words into an idle spine
  task automatic run_idle();
    int base;
    int iteration;
    string part;
    if (!$value$plusargs("idle_part=%s", part)) part = "all";
    if (part != "all" && part != "spine") board.fail($sformatf("unknown idle part %s", part));
    board.store_policy = STORE_PASSING;
    board.set_traffic(0, 100);
    board.keep_arrivals = 1'b1;
    for (int tile = 0; tile < TILES; tile++) board.plan_mask(tile, 6'd1, 16'hFFFF, board.cycle + 2);
    wait_drained(200, "mask setup");
    if (part == "spine") begin
      run_spine_wake();
      return;
    end

    // The idle-power script takes its window from this quiet stretch, and the sweep must follow it directly.
    board.progress("no traffic for 200 cycles");
    for (int index = 0; index < 200; index++) begin
      @(negedge clk);
      if (bank_valid !== 8'h00 || dpw_valid !== 8'h00) board.fail("output valid while idle");
    end

    board.progress("transfers swept over the cycles after a quad");
    board.strict_timing = 1'b1;
    base = board.cycle + 4;
    iteration = 0;
    for (int variant = 0; variant < 4; variant++) begin
      for (int offset = 4; offset <= 16; offset++) begin
        int first;
        logic [5:0] slot;
        first = base + 36 * iteration;
        slot = 6'(2 + iteration % 40);
        for (int tile = 0; tile < TILES; tile++) begin
          beat_t probe;
          logic [15:0] mask;
          mask = 16'(board.random_word()) | 16'h8421;
          probe = board.test_beat(2'd3, slot, board.tile_address(tile, 2 * iteration, 60), 0, 0);
          board.plan_export(tile, board.test_beat(RATE_1X1_CODE, 6'd1, board.tile_address(tile, 2 * iteration, 62), 0, 0), first, 1);
          case (variant)
            0: begin
              board.plan_mask(tile, slot, mask, first + offset);
              board.plan_export(tile, probe, first + offset, RETURN_WITH_EXPORT);
            end
            1: begin
              board.plan_mask(tile, slot, mask, first + offset);
              board.plan_export(tile, probe, first + offset + 3, 1);
            end
            2: begin
              board.plan_mask(tile, slot, mask, first + offset + 3);
              board.plan_export(tile, probe, first + offset + 3, RETURN_EARLY, first + offset);
            end
            default: begin
              board.plan_mask(tile, slot, mask, first);
              board.plan_export(tile, probe, first + offset, 4);
              board.plan_mask(tile, slot, ~mask, first + offset + 2);
            end
          endcase
        end
        iteration++;
      end
    end
    wait_drained(36 * iteration + 500, "wake-up sweep");
    board.strict_timing = 1'b0;

    run_spine_wake();
  endtask

  // A depth return planned with this cycle is held back until the test lowers it.
  localparam int RETURN_HELD_BACK = 32'h7FFF_FFFF;
  localparam int OWED_RETURN_CYCLES = 100;
  localparam int DISABLED_OFFER_CYCLES = 40;

  // readies of new transfers while enable is clear
  bit disabled_watch;

  task automatic watch_disabled_readies();
    disabled_watch = 1'b1;
    fork
      while (disabled_watch) begin
        @(negedge clk);
        if (disabled_watch && (exp_ready !== 8'h00 || msk_ready !== 8'h00 || dpr_ready[7:1] !== 7'h00))
          board.fail($sformatf("exp_ready %h msk_ready %h dpr_ready %h with enable clear, expected exp_ready and msk_ready 00 and dpr_ready low on tiles 1 to 7, which owe no return",
                               exp_ready, msk_ready, dpr_ready));
      end
    join_none
  endtask

  // set up one directed case
  // The directed cases also run one after another in +test=order, so each sets enable, its configuration,
  // the traffic knobs and the watches itself instead of relying on the reset values.
  task automatic start_case(logic [2:0] depth_func, logic [1:0] hash_select);
    disabled_watch = 1'b0;
    board.watch_on = 1'b0;
    board.watched_words.delete();
    board.watched_banks.delete();
    board.watched_cycles.delete();
    board.store_policy = STORE_PASSING;
    board.set_traffic(0, 100);
    board.mask_ready_required = 1'b0;
    apb_write(ADDRESS_CTRL, 32'h3);
    apb_write(ADDRESS_DEPTH_FUNC, 32'(depth_func));
    apb_write(ADDRESS_HASH_SELECT, 32'(hash_select));
    settle_config();

    // check the readies with enable set
    wait_cycles(4);
    if (exp_ready !== 8'hFF || msk_ready !== 8'hFF || dpr_ready !== 8'hFF)
      board.fail($sformatf("exp_ready %h msk_ready %h dpr_ready %h at the start of the case, expected all high with enable set",
                           exp_ready, msk_ready, dpr_ready));
    board.mask_ready_required = 1'b1;
  endtask

  // enable_drain: an export accepted before enable is cleared still drains
  task automatic run_enable_drain();
    int index;
    int start;
    int depth_writes_before;
    int words_before;
    int exports_before;
    int masks_before;
    int returns_before;
    start_case(3'd1, 2'd0);
    board.plan_mask(0, 6'd5, 16'hFFFF, board.cycle + 2);
    wait_drained(200, "mask setup");

    // accept an export without its return
    board.progress("tile 0 accepts an export, its depth return held back");
    index = board.plan[0].size();
    board.plan_export(0, board.test_beat(2'd3, 6'd5, board.tile_address(0, 40, 10), 0, 0), board.cycle + 2, RETURN_EARLY,
                      RETURN_HELD_BACK);
    start = board.cycle;
    while (board.export_accepted[0] <= index) begin
      @(negedge clk);
      if (board.cycle - start > 50) begin
        board.fail("tile 0 did not accept an export within 50 cycles with enable set");
        return;
      end
    end
    board.progress($sformatf("export accepted in cycle %0d", board.plan[0][index].accept_cycle));

    // clear enable
    board.mask_ready_required = 1'b0;
    apb_write(ADDRESS_CTRL, 32'h2);
    settle_config();
    watch_disabled_readies();
    board.progress("enable cleared, the depth return now offered");

    // offer the owed return
    depth_writes_before = board.depth_writes_total;
    words_before = board.words_total;
    board.plan[0][index].return_not_before = board.cycle + 2;
    start = board.cycle;
    while (board.returns_accepted[0] <= index) begin
      @(negedge clk);
      if (board.cycle - start > OWED_RETURN_CYCLES) begin
        board.fail($sformatf("tile 0: depth return owed to an accepted export not taken within %0d cycles with enable clear (dpr_valid %b dpr_ready %b), expected it taken",
                             OWED_RETURN_CYCLES, dpr_valid[0], dpr_ready[0]));
        return;
      end
    end
    board.progress($sformatf("depth return taken in cycle %0d", board.cycle));
    wait_drained(200, "drain with enable clear");
    if (board.depth_writes_total - depth_writes_before != 1 || board.words_total - words_before != 4)
      board.fail($sformatf("tile 0: %0d depth writes and %0d words left with enable clear, expected 1 and 4",
                           board.depth_writes_total - depth_writes_before, board.words_total - words_before));
    check_snapshot(8'h00);

    // offer a return, an export and a mask write with nothing owed
    board.progress($sformatf("nothing owed, a depth return, an export and a mask write offered for %0d cycles", DISABLED_OFFER_CYCLES));
    exports_before = board.exports_total;
    masks_before = board.mask_writes_total;
    returns_before = board.returns_accepted[0];
    board.plan_mask(0, 6'd6, 16'hFFFF, board.cycle + 2);
    board.plan_export(0, board.test_beat(2'd3, 6'd6, board.tile_address(0, 44, 10), 0, 0), board.cycle + 2, RETURN_EARLY,
                      board.cycle + 2);
    wait_cycles(2);
    for (int cycle = 0; cycle < DISABLED_OFFER_CYCLES; cycle++) begin
      @(negedge clk);
      if (dpr_ready[0] !== 1'b0)
        board.fail("tile 0: dpr_ready high with enable clear and every accepted export already joined, expected low");
      if (board.exports_total != exports_before || board.mask_writes_total != masks_before ||
          board.returns_accepted[0] != returns_before)
        board.fail($sformatf("tile 0: %0d exports, %0d mask writes and %0d depth returns taken with enable clear and nothing owed, expected none",
                             board.exports_total - exports_before, board.mask_writes_total - masks_before,
                             board.returns_accepted[0] - returns_before));
      if (dpr_valid[0] !== 1'b1 || exp_valid[0] !== 1'b1 || msk_valid[0] !== 1'b1)
        board.fail($sformatf("bench: tile 0 offer not held (dpr_valid %b exp_valid %b msk_valid %b)", dpr_valid[0], exp_valid[0],
                             msk_valid[0]));
    end

    // set enable again
    disabled_watch = 1'b0;
    apb_write(ADDRESS_CTRL, 32'h3);
    settle_config();
    wait_drained(500, "enable set again");
    board.mask_ready_required = 1'b1;
  endtask

  // The held bank stays low this long after the second export, so that a word sent out of order has time to show.
  localparam int HELD_BANK_CYCLES = 100;

  // send one word and wait until it sits at its held bank port
  task automatic send_held_word(int tile, beat_t beat, int bank);
    int start;
    int writes_before;
    board.watch_addr = beat_addr(beat);
    board.watch_on = 1'b1;
    board.watched_words.delete();
    board.watched_banks.delete();
    board.watched_cycles.delete();
    writes_before = board.depth_writes_total;
    board.plan_export(tile, beat, board.cycle + 2, RETURN_WITH_EXPORT);
    start = board.cycle;
    while (board.depth_writes_total == writes_before || bank_valid[bank] !== 1'b1 ||
           bank_data[WORD_W*bank +: 128] !== beat[127:0]) begin
      @(negedge clk);
      if (board.cycle - start > 100) begin
        board.fail($sformatf("tile %0d: first word for fine quad %h not at bank %0d within 100 cycles", tile, beat_addr(beat), bank));
        return;
      end
    end
    board.progress($sformatf("first word of fine quad %h waits at bank %0d from cycle %0d", beat_addr(beat), bank, board.cycle));
  endtask

  // send a second word for the fine quad under another fold, then release the held bank
  task automatic check_held_order(int tile, beat_t first, beat_t second, int held_bank, int second_bank);
    int index;
    int start;
    logic [25:0] addr;
    addr = beat_addr(first);
    index = board.plan[tile].size();
    board.plan_export(tile, second, board.cycle + 2, RETURN_WITH_EXPORT);
    start = board.cycle;
    while (board.export_accepted[tile] <= index) begin
      @(negedge clk);
      if (board.cycle - start > 50) begin
        board.fail($sformatf("tile %0d did not accept the second export within 50 cycles", tile));
        return;
      end
    end
    board.progress($sformatf("second export accepted in cycle %0d, bank %0d held for %0d more cycles", board.cycle, held_bank,
                             HELD_BANK_CYCLES));

    // hold the first word
    for (int cycle = 0; cycle < HELD_BANK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++)
        if (bank_valid[bank] === 1'b1 && bank_data[WORD_W*bank + WORD_ADDR_LSB +: 26] === addr &&
            bank_data[WORD_W*bank +: 128] === second[127:0])
          board.fail($sformatf("tile %0d: second word for fine quad %h (color %h) at bank %0d while the first (color %h) waits at bank %0d, expected the first taken before it",
                               tile, addr, second[127:0], bank, first[127:0], held_bank));
      if (board.watched_words.size() != 0)
        board.fail($sformatf("tile %0d: a word for fine quad %h taken at bank %0d while bank %0d was held", tile, addr,
                             board.watched_banks[0], held_bank));
    end

    // release the held bank
    board.bank_ready_percent[held_bank] = 100;
    wait_drained(200, "held bank released");
    board.watch_on = 1'b0;
    if (board.watched_words.size() != 2) begin
      board.fail($sformatf("tile %0d: %0d words for fine quad %h, expected 2", tile, board.watched_words.size(), addr));
      return;
    end

    // Two words taken in one cycle are recorded in bank order, so the cycles are compared as well.
    if (board.watched_words[0][127:0] !== first[127:0] || board.watched_banks[0] != held_bank ||
        board.watched_words[1][127:0] !== second[127:0] || board.watched_banks[1] != second_bank ||
        board.watched_cycles[1] <= board.watched_cycles[0])
      board.fail($sformatf("tile %0d fine quad %h: colors %h at bank %0d in cycle %0d then %h at bank %0d in cycle %0d, expected %h at bank %0d and then %h at bank %0d in a later cycle",
                           tile, addr, board.watched_words[0][127:0], board.watched_banks[0], board.watched_cycles[0],
                           board.watched_words[1][127:0], board.watched_banks[1], board.watched_cycles[1], first[127:0], held_bank,
                           second[127:0], second_bank));
    board.progress($sformatf("fine quad %h taken at bank %0d in cycle %0d, then at bank %0d in cycle %0d", addr,
                             board.watched_banks[0], board.watched_cycles[0], board.watched_banks[1], board.watched_cycles[1]));
  endtask

  // HASH_SELECT changed while a word of the fine quad waits at its bank
  task automatic check_fold_change(int tile, logic [25:0] addr, logic [5:0] slot, logic [1:0] old_fold, logic [1:0] new_fold,
                                   bit snapshot);
    beat_t first;
    beat_t second;
    int held_bank;
    int new_bank;
    held_bank = bank_of(addr, old_fold);
    new_bank = bank_of(addr, new_fold);

    // first word held at its bank under the old fold
    board.progress($sformatf("tile %0d sends fine quad %h under fold %0d, bank %0d held", tile, addr, old_fold, held_bank));
    board.bank_ready_percent[held_bank] = 0;
    first = board.test_beat(RATE_1X1_CODE, slot, addr, 0, 0);
    send_held_word(tile, first, held_bank);
    if (snapshot) check_snapshot(8'h00);

    // second word under the new fold
    board.progress($sformatf("fold %0d, tile %0d sends fine quad %h again, now for bank %0d", new_fold, tile, addr, new_bank));
    apb_write(ADDRESS_HASH_SELECT, 32'(new_fold));
    settle_config();
    second = board.test_beat(RATE_1X1_CODE, slot, addr, 0, 0);
    check_held_order(tile, first, second, held_bank, new_bank);
  endtask

  // fine quad of one tile that the two folds send to different banks
  localparam int FOLD_SWEEP_ROW = 500;

  function automatic logic [25:0] fold_address(int tile, int index, logic [1:0] old_fold, logic [1:0] new_fold);
    logic [25:0] addr;
    for (int offset = 0; offset < 64; offset++) begin
      addr = board.tile_address(tile, 64 * index + offset, FOLD_SWEEP_ROW);
      if (bank_of(addr, old_fold) != bank_of(addr, new_fold)) return addr;
    end
    board.fail($sformatf("bench: no fine quad of tile %0d near x %0d changes bank between folds %0d and %0d", tile, 64 * index,
                         old_fold, new_fold));
    return addr;
  endfunction

  // fold_order: HASH_SELECT changed while a word of the fine quad waits at its bank
  task automatic run_fold_order();
    logic [1:0] fold;
    logic [1:0] next_fold;
    start_case(3'd7, 2'd0);
    board.plan_mask(0, 6'd7, 16'hFFFF, board.cycle + 2);
    wait_drained(200, "mask setup");
    check_fold_change(0, 26'h0C44248, 6'd7, 2'd0, 2'd3, 1'b1);
    if (board.failed) return;

    // Every tile has its own hold, and the hold compares both fold bits, so each tile sees one change of
    // each bit alone.
    board.progress("every tile, one fold bit changed at a time");
    for (int tile = 0; tile < TILES; tile++) board.plan_mask(tile, 6'd7, 16'hFFFF, board.cycle + 2);
    wait_drained(200, "mask setup");
    fold = 2'd3;
    for (int change = 0; change < 2 * TILES; change++) begin
      next_fold = fold ^ (change % 2 == 0 ? 2'b01 : 2'b10);
      check_fold_change(change / 2, fold_address(change / 2, change, fold, next_fold), 6'd7, fold, next_fold, 1'b0);
      if (board.failed) return;
      fold = next_fold;
    end
  endtask

  // fold_reset: presetn alone returns the fold to 0 while a word of the fine quad waits at its bank
  task automatic run_fold_reset();
    logic [25:0] addr;
    beat_t first;
    beat_t second;
    addr = 26'h18BCA18;
    start_case(3'd7, 2'd3);
    board.plan_mask(2, 6'd9, 16'hFFFF, board.cycle + 2);
    wait_drained(200, "mask setup");

    // first word held at its bank under fold 3
    board.progress($sformatf("tile 2 sends fine quad %h under fold 3, bank %0d held", addr, bank_of(addr, 2'd3)));
    board.bank_ready_percent[bank_of(addr, 2'd3)] = 0;
    first = board.test_beat(RATE_1X1_CODE, 6'd9, addr, 0, 0);
    send_held_word(2, first, bank_of(addr, 2'd3));

    // APB reset alone
    board.progress("presetn low for 4 pclk cycles");
    apb_reset(4);
    apb_read_check(ADDRESS_CTRL, 32'h3, 1'b1);
    settle_config();
    apb_read_check(ADDRESS_DEPTH_FUNC, 32'h1);
    apb_read_check(ADDRESS_HASH_SELECT, 32'h0);

    // Every lane of the second quad passes under less, because its depth is 0x10 against a stored 0xFFFFFF.
    board.progress($sformatf("fold 0, tile 2 sends fine quad %h again, now for bank %0d", addr, bank_of(addr, 2'd0)));
    second = make_beat({board.random_word(), board.random_word(), board.random_word(), board.random_word()}, 24'h000010, 24'd0,
                       24'd0, RATE_1X1_CODE, 4'h0, 4'h0, 6'd9, addr);
    board.preset_store(second, 24'hFFFFFF);
    check_held_order(2, first, second, bank_of(addr, 2'd3), bank_of(addr, 2'd0));
  endtask

  // order: the three directed cases in one simulation
  // No reset is placed between the cases, because each sets up its own state, and the end-of-run checks
  // follow every case.
  task automatic run_order();
    board.case_name = "enable_drain";
    run_enable_drain();
    if (board.failed) return;
    check_drained("end of enable_drain");

    board.case_name = "fold_order";
    run_fold_order();
    if (board.failed) return;
    check_drained("end of fold_order");

    board.case_name = "fold_reset";
    run_fold_reset();
    if (board.failed) return;
    board.case_name = "";
  endtask

  initial begin
    initialize();
    power_on_reset();
    case (board.test_name)
      "smoke", "latency": board.cycle_limit = 2000;
      "masks", "workload": board.cycle_limit = 5000;
      "virus": board.cycle_limit = 6000;
      "apb": board.cycle_limit = 12000;
      default: board.cycle_limit = 8000;
    endcase
    case (board.test_name)
      "smoke": run_smoke();
      "rates": run_rates();
      "masks": run_masks();
      "random": run_random();
      "contention": run_contention();
      "apb": run_apb();
      "resets": run_resets();
      "latency": run_latency();
      "workload": run_workload();
      "virus": run_virus();
      "idle": run_idle();
      "enable_drain": run_enable_drain();
      "fold_order": run_fold_order();
      "fold_reset": run_fold_reset();
      "order": run_order();
      default: board.fail($sformatf("unknown test %s", board.test_name));
    endcase
    finish_run();
  end

endmodule
