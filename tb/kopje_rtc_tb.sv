// Top-level testbench of kopje_rtc
`timescale 1ns / 1ps

module kopje_rtc_tb;
  import rtc_ref_pkg::*;

  // Bench sizes
  localparam int POOL = 512;
  localparam int CANDIDATES = 4;
  localparam int PORT_LIST = 96;
  localparam int QUEUE_JOBS = 16;

  // Unfinished tiles a slice may hold
  localparam int SLICE_LIMIT = 8;

  // Input tile slots of a slice, and the cycles that we allow a freed slot's credit to reach tin ready
  localparam int SLICE_SLOTS = 4;
  localparam int SLOT_MARGIN = 32;

  // Quiet cycles after a CTRL write before tiles that must see it
  localparam int CONFIG_SETTLE = 16;

  // tin ready rises at this edge after the first edge that samples rst_n high
  localparam int RESUME_EDGE = 6;
  localparam int AXI_TIMEOUT = 400;
  localparam int HISTORY = 64;

  // Bench timing in ps. Every input changes a fixed time after the edge of
  // its clock and every output is sampled SAMPLE_PS before it, so no bench
  // process reads or drives a port at an edge. clk_axi lags clk by 60 ps
  // unless +axi_lag_ps says otherwise (0 to 100). AXI4-Lite inputs change
  // after the clk inputs at every lag, so the stimulus does not depend on it.
  localparam int DRIVE_PS = 150;
  localparam int AXI_DRIVE_PS = 200;
  localparam int SAMPLE_PS = 50;
  localparam int AXI_LAG_PS = 60;
  localparam int MAX_LAG_PS = 100;

  // Both clock pins run at 10 ns in scan shift
  localparam int SHIFT_HALF_PS = 5000;
  localparam int SHIFT_CYCLES = 40;

  // Below this lag the AXI4-Lite ports are sampled with the clk ports
  localparam int SPLIT_LAG_PS = 10;

  localparam logic [7:0] CTRL_RESET = 8'hF1;
  localparam logic [31:0] ID_VALUE = 32'h4B52_5443;
  localparam logic [31:0] INFO_VALUE = 32'h0000_0088;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_INFO = 12'h008;
  localparam logic [11:0] ADDR_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_TILES_IN = 12'h010;
  localparam logic [11:0] ADDR_TILES_DROPPED = 12'h020;
  localparam logic [11:0] ADDR_TILES_CODED = 12'h030;
  localparam logic [11:0] ADDR_TILES_RAW = 12'h034;
  localparam logic [11:0] ADDR_SECTORS_OUT = 12'h038;
  localparam logic [11:0] ADDR_RECORDS_OUT = 12'h03C;

  // Tile mixes
  localparam int GEN_OFF = 0;
  localparam int GEN_MIXED = 1;
  localparam int GEN_RAW = 2;
  localparam int GEN_NAN = 3;
  localparam int GEN_CODED = 4;
  localparam int GEN_FLAT = 5;
  localparam int GEN_CODED15 = 6;

  // Tile index choice
  localparam int INDEX_UNIQUE = 0;
  localparam int INDEX_POOL = 1;
  localparam int INDEX_FIXED = 2;
  localparam int INDEX_TWO = 3;

  // Ports
  logic clk;
  logic clk_axi;
  logic rst_n;
  logic rst_axi_n;

  logic [3:0] tin_valid;
  logic [3:0] tin_ready;
  logic [255:0] tin_data [4];
  logic [27:0] tin_addr [4];
  logic [3:0] tin_last;

  logic [3:0] cout_valid;
  logic [3:0] cout_ready;
  logic [255:0] cout_data [4];
  logic [31:0] cout_addr [4];
  logic [3:0] cout_last;

  logic meta_valid;
  logic meta_ready;
  logic [63:0] meta_data;
  logic [1:0] meta_keep;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  kopje_rtc dut (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .rst_axi_n(rst_axi_n),
    .tin0_valid(tin_valid[0]),
    .tin0_ready(tin_ready[0]),
    .tin0_data(tin_data[0]),
    .tin0_addr(tin_addr[0]),
    .tin0_last(tin_last[0]),
    .tin1_valid(tin_valid[1]),
    .tin1_ready(tin_ready[1]),
    .tin1_data(tin_data[1]),
    .tin1_addr(tin_addr[1]),
    .tin1_last(tin_last[1]),
    .tin2_valid(tin_valid[2]),
    .tin2_ready(tin_ready[2]),
    .tin2_data(tin_data[2]),
    .tin2_addr(tin_addr[2]),
    .tin2_last(tin_last[2]),
    .tin3_valid(tin_valid[3]),
    .tin3_ready(tin_ready[3]),
    .tin3_data(tin_data[3]),
    .tin3_addr(tin_addr[3]),
    .tin3_last(tin_last[3]),
    .cout0_valid(cout_valid[0]),
    .cout0_ready(cout_ready[0]),
    .cout0_data(cout_data[0]),
    .cout0_addr(cout_addr[0]),
    .cout0_last(cout_last[0]),
    .cout1_valid(cout_valid[1]),
    .cout1_ready(cout_ready[1]),
    .cout1_data(cout_data[1]),
    .cout1_addr(cout_addr[1]),
    .cout1_last(cout_last[1]),
    .cout2_valid(cout_valid[2]),
    .cout2_ready(cout_ready[2]),
    .cout2_data(cout_data[2]),
    .cout2_addr(cout_addr[2]),
    .cout2_last(cout_last[2]),
    .cout3_valid(cout_valid[3]),
    .cout3_ready(cout_ready[3]),
    .cout3_data(cout_data[3]),
    .cout3_addr(cout_addr[3]),
    .cout3_last(cout_last[3]),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .meta_keep(meta_keep),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int unsigned seed;
  longint cycle;
  longint axi_cycle;
  int errors;
  bit checking;
  bit finished;
  bit verbose;

  // Random streams: 0 to 3 tile-in ports, 4 ready patterns, 5 test sequence, 6 AXI master
  logic [63:0] rng [8];

  function automatic logic [31:0] rand32(input int stream);
    logic [63:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng[stream] = x;
    return x[63:32];
  endfunction

  function automatic int rand_range(input int stream, input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rand32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return int'(rand32(stream) % 100) < percent;
  endfunction

  // Errors and the end of a run
  function automatic void report_error(input string what);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("SUMMARY %s: %0d cycles, %0d tiles checked (%0d raw), %0d dropped, %0d lost in reset, %0d reads checked, %0d resumes checked",
             test_name, cycle, stat_checked, stat_raw, stat_dropped, stat_lost, reads_checked, resume_checked);
    $display("SUMMARY %0d record beats with two records, %0d records overtaken by a later version's sectors, %0d CTRL writes cut off by rst_axi_n, %0d tile boundaries with ready checked, %0d scan shifts",
             stat_pairs, stat_overtaken, stat_cut_off, ready_checked, stat_shifts);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks and sample points
  // clk_axi rises axi_lag_ps after every other rising edge of clk, as the divider delivers it.
  // With shift_clock set, both pins run at the shift period and clk_axi also falls after clk, so
  // it rises with every edge of clk. Each phase takes the mode in force when it starts.
  int period_ps;
  int half_ps;
  int axi_lag_ps;
  longint core_drive_ps;
  longint axi_drive_ps;
  bit shift_clock;

  function automatic real ps(input longint value);
    return real'(value) / 1000.0;
  endfunction

  // $realtime is copied before the cast, which Verilator 5.046 otherwise truncates to whole ns
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // one rising edge of clk, with a rising or falling edge of clk_axi after it
  task automatic clock_edge();
    bit axi_rise;
    int high_ps;
    int low_ps;
    axi_rise = !clk_axi;
    high_ps = shift_clock ? SHIFT_HALF_PS : half_ps;
    core_sample();
    if (axi_rise && axi_lag_ps < SPLIT_LAG_PS) begin
      axi_sample();
    end
    #(ps(SAMPLE_PS));
    core_drive_ps = now_ps() + DRIVE_PS;
    if (axi_rise) begin
      axi_drive_ps = now_ps() + axi_lag_ps + AXI_DRIVE_PS;
    end
    clk = 1;
    if (axi_lag_ps == 0) begin
      clk_axi = axi_rise;
    end else if (axi_rise && axi_lag_ps >= SPLIT_LAG_PS) begin
      #(ps(axi_lag_ps / 2));
      axi_sample();
      #(ps(axi_lag_ps - axi_lag_ps / 2));
      clk_axi = 1;
    end else begin
      #(ps(axi_lag_ps));
      clk_axi = axi_rise;
    end
    #(ps(high_ps - axi_lag_ps));
    clk = 0;
    if (shift_clock) begin
      low_ps = SHIFT_HALF_PS;
      #(ps(axi_lag_ps));
      clk_axi = 0;
      #(ps(low_ps - axi_lag_ps - SAMPLE_PS));
    end else begin
      low_ps = half_ps;
      #(ps(low_ps - SAMPLE_PS));
    end
  endtask

  initial begin
    real period_ns;
    clk = 0;
    clk_axi = 0;
    shift_clock = 0;
    period_ns = 1.0;
    axi_lag_ps = AXI_LAG_PS;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axi_lag_ps=%d", axi_lag_ps));
    period_ps = int'(period_ns * 1000.0);
    half_ps = period_ps / 2;
    if (axi_lag_ps < 0 || axi_lag_ps > MAX_LAG_PS) begin
      report_error($sformatf("bench: clk_axi lag %0d ps outside 0 to %0d ps", axi_lag_ps, MAX_LAG_PS));
      axi_lag_ps = AXI_LAG_PS;
    end
    core_drive_ps = -1;
    axi_drive_ps = -1;
    #(ps(half_ps - SAMPLE_PS));
    forever begin
      clock_edge();
    end
  end

  // Drive points: DRIVE_PS after the next edge, or now if this is one
  task automatic core_step();
    @(posedge clk);
    #(ps(DRIVE_PS));
  endtask

  task automatic axi_step();
    @(posedge clk_axi);
    #(ps(AXI_DRIVE_PS));
  endtask

  task automatic core_start();
    if (now_ps() < core_drive_ps) begin
      #(ps(core_drive_ps - now_ps()));
    end else if (now_ps() > core_drive_ps) begin
      core_step();
    end
  endtask

  task automatic axi_start();
    if (now_ps() < axi_drive_ps) begin
      #(ps(axi_drive_ps - now_ps()));
    end else if (now_ps() > axi_drive_ps) begin
      axi_step();
    end
  endtask

  // Statistics
  int stat_checked;
  int stat_dropped;
  int stat_lost;
  int stat_overtaken;
  int stat_raw;
  int stat_pairs;
  int stat_cut_off;
  int stat_shifts;
  int stat_throttle [4];

  //--------------------------------------------------------------------------
  // Reference coder and tile constructors
  //--------------------------------------------------------------------------

  // A tile or its sectors, beat b at [256 b +: 256]; a job has room for a long tile
  typedef logic [16*256-1:0] tile_t;
  typedef logic [2*16*256-1:0] job_t;

  localparam int TILE_FLAT = 0;
  localparam int TILE_GRADIENT = 1;
  localparam int TILE_NOISE = 2;
  localparam int TILE_RANDOM = 3;
  localparam int TILE_UNIFORM = 4;
  localparam int TILE_SECTORS = 5;
  localparam int TILE_BITS = 6;
  localparam int TILE_SPECIAL = 7;

  // Tiles travel through the bench as packed vectors, which copy in one
  // statement. The class converts to the package's arrays in one place, because
  // an array argument is copied word by word at every inlined call.
  class reference_model;
    function void encode(input tile_t tile, input logic [7:0] ctrl, output tile_t coded, output logic [3:0] code);
      logic [255:0] words [16];
      logic [255:0] sectors [16];
      for (int b = 0; b < 16; b++) begin
        words[b] = tile[256 * b +: 256];
      end
      encode_tile(words, ctrl[0], ctrl[7:4], sectors, code);
      for (int b = 0; b < 16; b++) begin
        coded[256 * b +: 256] = sectors[b];
      end
    endfunction

    // The package draws from its own generator, seeded here from a bench stream for every tile.
    function bit construct(input logic [31:0] seed_value, input int kind, input int first, input int second,
                           input logic [63:0] value, output tile_t tile);
      logic [255:0] words [16];
      bit ok;
      ok = 1;
      rng_seed(seed_value);
      case (kind)
        TILE_FLAT: flat_tile(value[15:0], value[31:16], value[47:32], value[63:48], words);
        TILE_GRADIENT: gradient_tile(words);
        TILE_NOISE: noise_tile(words);
        TILE_RANDOM: random_tile(words);
        TILE_UNIFORM: uniform_tile(first, second, words);
        TILE_SECTORS: tile_with_sectors(first, words);
        TILE_BITS: tile_with_bits(first, words, ok);
        default: special_tile(first, value[15:0], words);
      endcase
      for (int b = 0; b < 16; b++) begin
        tile[256 * b +: 256] = words[b];
      end
      return ok;
    endfunction
  endclass

  reference_model reference;

  function automatic void ref_encode(input tile_t beats, input logic [7:0] ctrl,
                                     output tile_t sectors, output logic [3:0] code);
    reference.encode(beats, ctrl, sectors, code);
  endfunction

  function automatic bit construct(input int stream, input int kind, input int first, input int second,
                                   input logic [63:0] value, output tile_t beats);
    return reference.construct(rand32(stream), kind, first, second, value, beats);
  endfunction

  function automatic void make_flat(input int stream, input logic [15:0] red, input logic [15:0] green,
                                    input logic [15:0] blue, input logic [15:0] alpha, output tile_t beats);
    void'(construct(stream, TILE_FLAT, 0, 0, {alpha, blue, green, red}, beats));
  endfunction

  function automatic void make_gradient(input int stream, output tile_t beats);
    void'(construct(stream, TILE_GRADIENT, 0, 0, 0, beats));
  endfunction

  function automatic void make_noise(input int stream, output tile_t beats);
    void'(construct(stream, TILE_NOISE, 0, 0, 0, beats));
  endfunction

  function automatic void make_random(input int stream, output tile_t beats);
    void'(construct(stream, TILE_RANDOM, 0, 0, 0, beats));
  endfunction

  function automatic void make_uniform(input int stream, input int dw, input int mw, output tile_t beats);
    void'(construct(stream, TILE_UNIFORM, dw, mw, 0, beats));
  endfunction

  function automatic void make_sectors(input int stream, input int count, output tile_t beats);
    void'(construct(stream, TILE_SECTORS, count, 0, 0, beats));
  endfunction

  function automatic void make_bits(input int stream, input int bits, output tile_t beats, output bit ok);
    ok = construct(stream, TILE_BITS, bits, 0, 0, beats);
    if (!ok) begin
      report_error($sformatf("bench: no tile of %0d bits", bits));
    end
  endfunction

  function automatic void make_special(input int stream, input int count, input logic [15:0] value,
                                       output tile_t beats);
    void'(construct(stream, TILE_SPECIAL, count, 0, {48'd0, value}, beats));
  endfunction

  //--------------------------------------------------------------------------
  // Expected tiles
  //--------------------------------------------------------------------------

  int next_id;
  bit t_busy [POOL];
  logic [27:0] t_index [POOL];
  int t_received [POOL];
  bit t_sectors_done [POOL];
  bit t_bad [POOL];
  longint t_last_cycle [POOL];
  int t_candidates [POOL];
  bit [CANDIDATES-1:0] t_alive [POOL];
  logic [7:0] t_config [POOL][CANDIDATES];
  logic [3:0] t_code [POOL][CANDIDATES];
  tile_t t_sector [POOL][CANDIDATES];

  // tiles in flight on each port, oldest first
  int flight [4][PORT_LIST];
  int flight_count [4];

  // Memory model
  logic [255:0] mem_sector [logic [31:0]];
  int mem_version [logic [31:0]];
  logic [3:0] mem_code [logic [27:0]];
  int latest_written [logic [27:0]];
  int final_id [logic [27:0]];
  logic [3:0] final_code [logic [27:0]];
  logic [255:0] final_sector [logic [31:0]];

  // Counter events since the last rst_n, and their values after each clk edge.
  // Coded and raw tiles are counted here when their last sector is accepted.
  localparam int EVENT_IN = 0;
  localparam int EVENT_DROPPED = 4;
  localparam int EVENT_SECTORS = 8;
  localparam int EVENT_RECORDS = 9;
  localparam int EVENT_CODED = 10;
  localparam int EVENT_RAW = 11;
  localparam int EVENT_WHOLE = 12;
  localparam int EVENTS = 13;
  localparam int CLEARS = 4;
  int cum [EVENTS];
  int history [EVENTS][HISTORY];

  // recent CLEAR writes (the clk edge at which bvalid rose) and the counts they removed
  longint clear_edge [CLEARS];
  int clear_base [CLEARS][EVENTS];
  int clear_next;
  longint reset_edge;

  // CTRL history: the clk edge at which each value was loaded. A tile whose first
  // beat is accepted after that edge is coded with it, and a read whose data
  // rises after it returns it. An alternate covers a write whose response was
  // cut off by rst_axi_n, which the block may or may not have loaded.
  longint ctrl_time [$];
  logic [7:0] ctrl_value [$];
  longint alternate_from [$];
  longint alternate_to [$];
  logic [7:0] alternate_value [$];
  logic [7:0] ctrl_shadow;

  function automatic void ctrl_event(input longint edge_number, input logic [7:0] value);
    ctrl_time.push_back(edge_number);
    ctrl_value.push_back(value);
    while (ctrl_time.size() > 64) begin
      void'(ctrl_time.pop_front());
      void'(ctrl_value.pop_front());
    end
  endfunction

  function automatic logic [7:0] ctrl_at(input longint edge_number);
    logic [7:0] value;
    value = CTRL_RESET;
    for (int j = 0; j < ctrl_time.size(); j++) begin
      if (ctrl_time[j] <= edge_number) begin
        value = ctrl_value[j];
      end
    end
    return value;
  endfunction

  function automatic void config_candidates(input longint first, output logic [7:0] list [CANDIDATES],
                                            output int count);
    list[0] = ctrl_at(first - 1);
    count = 1;
    for (int j = 0; j < alternate_from.size(); j++) begin
      if (first >= alternate_from[j] && first <= alternate_to[j] && alternate_value[j] != list[0] &&
          count < CANDIDATES) begin
        list[count] = alternate_value[j];
        count++;
      end
    end
  endfunction

  // The CLEAR in force for a read that counts the events up to edge_number, or -1
  function automatic int clear_in_force(input longint edge_number);
    int found;
    found = -1;
    for (int j = 0; j < CLEARS; j++) begin
      if (clear_edge[j] >= 0 && clear_edge[j] <= edge_number && clear_edge[j] > reset_edge) begin
        if (found < 0 || clear_edge[j] > clear_edge[found]) begin
          found = j;
        end
      end
    end
    if (found < 0 && reset_edge > edge_number) begin
      // a read that counts events from before the last reset
      for (int j = 0; j < CLEARS; j++) begin
        if (clear_edge[j] >= 0 && clear_edge[j] <= edge_number && (found < 0 || clear_edge[j] > clear_edge[found])) begin
          found = j;
        end
      end
    end
    return found;
  endfunction

  function automatic void check_counter_read(input logic [11:0] address, input logic [31:0] data,
                                             input longint edge_number);
    int slot;
    int which;
    int clear;
    int expected;
    int lower;
    int upper;
    int pending;
    string name;

    slot = int'(edge_number % HISTORY);
    clear = clear_in_force(edge_number);
    case (address[11:2])
      10'h004, 10'h005, 10'h006, 10'h007: begin
        which = EVENT_IN + int'(address[3:2]);
        name = $sformatf("TILES_IN%0d", address[3:2]);
      end
      10'h008, 10'h009, 10'h00A, 10'h00B: begin
        which = EVENT_DROPPED + int'(address[3:2]);
        name = $sformatf("TILES_DROPPED%0d", address[3:2]);
      end
      10'h00C: begin
        which = EVENT_CODED;
        name = "TILES_CODED";
      end
      10'h00D: begin
        which = EVENT_RAW;
        name = "TILES_RAW";
      end
      10'h00E: begin
        which = EVENT_SECTORS;
        name = "SECTORS_OUT";
      end
      default: begin
        which = EVENT_RECORDS;
        name = "RECORDS_OUT";
      end
    endcase

    // events up to the edge after the CLEAR's response are removed
    expected = history[which][slot];
    pending = history[EVENT_WHOLE][slot] - history[EVENT_CODED][slot] - history[EVENT_RAW][slot];
    if (clear >= 0) begin
      expected = (edge_number <= clear_edge[clear] + 1) ? 0 : expected - clear_base[clear][which];
    end

    // a coded or raw tile counts when its slice reports it, at the latest when its last sector is accepted
    if (which == EVENT_CODED || which == EVENT_RAW) begin
      lower = expected;
      upper = expected + pending;
      if (clear >= 0) begin
        lower = expected - clear_base[clear][EVENT_WHOLE] + clear_base[clear][EVENT_CODED] + clear_base[clear][EVENT_RAW];
        upper = (edge_number <= clear_edge[clear] + 1) ? pending : upper;
      end
      lower = (lower < 0) ? 0 : lower;
      if (int'(data) < lower || int'(data) > upper) begin
        report_error($sformatf("%s reads %0d, expected %0d to %0d (events to edge %0d)", name, data, lower, upper,
                               edge_number));
      end
    end else if (data !== 32'(expected)) begin
      report_error($sformatf("%s reads %0d, expected %0d (events to edge %0d)", name, data, expected, edge_number));
    end
  endfunction

  function automatic int find_sector_owner(input int port, input logic [27:0] index);
    int slot;
    for (int j = 0; j < flight_count[port]; j++) begin
      slot = flight[port][j] % POOL;
      if (t_index[slot] == index && !t_sectors_done[slot]) begin
        return flight[port][j];
      end
    end
    return -1;
  endfunction

  function automatic int find_record_owner(input logic [27:0] index, output int port);
    int slot;
    port = -1;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < flight_count[k]; j++) begin
        slot = flight[k][j] % POOL;
        if (t_index[slot] == index) begin
          port = k;
          return flight[k][j];
        end
      end
    end
    return -1;
  endfunction

  function automatic void remove_flight(input int port, input int id);
    int at;
    at = -1;
    for (int j = 0; j < flight_count[port]; j++) begin
      if (flight[port][j] == id) begin
        at = j;
      end
    end
    if (at < 0) begin
      return;
    end
    for (int j = at; j < flight_count[port] - 1; j++) begin
      flight[port][j] = flight[port][j + 1];
    end
    flight_count[port]--;
  endfunction

  function automatic int tiles_in_flight();
    return flight_count[0] + flight_count[1] + flight_count[2] + flight_count[3];
  endfunction

  //--------------------------------------------------------------------------
  // Tile-in framing as the block must see it
  //--------------------------------------------------------------------------

  int frame_count [4];
  tile_t frame_beats [4];
  logic [27:0] frame_index [4];
  longint frame_first [4];
  int beats_accepted [4];
  longint window_start;
  longint window_end;
  longint window_beats;

  function automatic void whole_tile(input int port);
    int id;
    int slot;
    int count;
    int same;
    logic [7:0] list [CANDIDATES];
    tile_t sectors;
    logic [3:0] code;

    id = next_id;
    next_id++;
    slot = id % POOL;
    if (t_busy[slot]) begin
      report_error("bench: expected-tile pool overflow");
      return;
    end
    if (flight_count[port] >= PORT_LIST) begin
      report_error("bench: flight list overflow");
      return;
    end

    t_busy[slot] = 1;
    t_index[slot] = frame_index[port];
    t_received[slot] = 0;
    t_sectors_done[slot] = 0;
    t_bad[slot] = 0;
    t_last_cycle[slot] = 0;

    // expected coding under every configuration the tile may see
    config_candidates(frame_first[port], list, count);
    t_candidates[slot] = count;
    t_alive[slot] = '0;
    for (int c = 0; c < count; c++) begin
      ref_encode(frame_beats[port], list[c], sectors, code);
      t_config[slot][c] = list[c];
      t_code[slot][c] = code;
      t_sector[slot][c] = sectors;
      t_alive[slot][c] = 1'b1;
    end

    flight[port][flight_count[port]] = id;
    flight_count[port]++;
    latest_written[frame_index[port]] = id;
    cum[EVENT_IN + port]++;
    cum[EVENT_WHOLE]++;

    // at most SLICE_LIMIT unfinished tiles a slice, and one index stays in one slice
    same = 0;
    for (int j = 0; j < flight_count[port]; j++) begin
      if (t_index[flight[port][j] % POOL] == frame_index[port]) begin
        same++;
      end
    end
    if (same > SLICE_LIMIT) begin
      report_error($sformatf("tin%0d: %0d unfinished tiles of index %07h, more than one slice may hold",
                             port, same, frame_index[port]));
    end
    if (flight_count[port] > 2 * SLICE_LIMIT) begin
      report_error($sformatf("tin%0d: %0d unfinished tiles, more than the pair may hold", port, flight_count[port]));
    end
  endfunction

  function automatic void frame_edge(input int port);
    bit handshake;
    handshake = tin_valid[port] && tin_ready[port];
    if (handshake) begin
      beats_accepted[port]++;
      if (cycle >= window_start && cycle < window_end) begin
        window_beats++;
      end
    end

    // a beat taken at the edge that samples rst_n low is lost with its tile
    if (!rst_n) begin
      frame_count[port] = 0;
      return;
    end
    if (!handshake) begin
      return;
    end

    if (frame_count[port] == 0) begin
      frame_index[port] = tin_addr[port];
      frame_first[port] = cycle;
    end
    if (frame_count[port] < 16) begin
      frame_beats[port][256 * frame_count[port] +: 256] = tin_data[port];
    end
    frame_count[port]++;

    // a short tile counts at its last beat, a long one at its 16th
    if (tin_last[port]) begin
      if (frame_count[port] == 16) begin
        whole_tile(port);
      end else if (frame_count[port] < 16) begin
        cum[EVENT_DROPPED + port]++;
        stat_dropped++;
        slot_event[port] = cycle;
      end
      frame_count[port] = 0;
    end else if (frame_count[port] == 16) begin
      cum[EVENT_DROPPED + port]++;
      stat_dropped++;
      slot_event[port] = cycle;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Coded-out and metadata checks
  //--------------------------------------------------------------------------

  function automatic string sector_text(input logic [255:0] value);
    return $sformatf("%064h", value);
  endfunction

  function automatic void sector_edge(input int port);
    logic [27:0] index;
    int number;
    int id;
    int slot;
    int open;
    bit [CANDIDATES-1:0] alive;
    int position;
    int first_alive;

    index = cout_addr[port][31:4];
    number = int'(cout_addr[port][3:0]);
    cum[EVENT_SECTORS]++;
    mem_sector[cout_addr[port]] = cout_data[port];
    mem_version[cout_addr[port]] = -1;

    id = find_sector_owner(port, index);
    if (id < 0) begin
      report_error($sformatf("cout%0d: sector %0d of tile %07h, which has no tile in flight on this port",
                             port, number, index));
      return;
    end
    slot = id % POOL;
    mem_version[cout_addr[port]] = id;
    position = t_received[slot];
    t_received[slot]++;
    if (cout_last[port]) begin
      t_sectors_done[slot] = 1;
      t_last_cycle[slot] = cycle;
      if (hold_armed[port] && index == hold_index[port]) begin
        cout_hold[port] = 1;
        hold_armed[port] = 0;
      end
    end
    if (hold_first[port] && index == hold_index[port]) begin
      cout_hold[port] = 1;
      hold_first[port] = 0;
    end
    if (t_bad[slot]) begin
      return;
    end

    if (number != position) begin
      report_error($sformatf("cout%0d: tile %07h sector number %0d, expected %0d", port, index, number, position));
      t_bad[slot] = 1;
      return;
    end
    if (position >= 16) begin
      report_error($sformatf("cout%0d: tile %07h has more than 16 sectors", port, index));
      t_bad[slot] = 1;
      return;
    end

    alive = t_alive[slot];
    first_alive = -1;
    for (int c = 0; c < t_candidates[slot]; c++) begin
      if (alive[c]) begin
        if (first_alive < 0) begin
          first_alive = c;
        end
        if (position >= tile_sectors(t_code[slot][c])) begin
          alive[c] = 1'b0;
        end else if (t_sector[slot][c][256 * position +: 256] !== cout_data[port]) begin
          alive[c] = 1'b0;
        end else if (cout_last[port] !== (position == tile_sectors(t_code[slot][c]) - 1)) begin
          alive[c] = 1'b0;
        end
      end
    end
    if (alive == 0) begin
      if (position >= tile_sectors(t_code[slot][first_alive])) begin
        report_error($sformatf("cout%0d: tile %07h sector %0d beyond its %0d sectors (CTRL %02h)", port, index,
                               position, tile_sectors(t_code[slot][first_alive]), t_config[slot][first_alive]));
      end else begin
        report_error($sformatf("cout%0d: tile %07h sector %0d (CTRL %02h, %0d sectors)\n  expected %s last %0d\n  seen     %s last %0d",
                               port, index, position, t_config[slot][first_alive],
                               tile_sectors(t_code[slot][first_alive]),
                               sector_text(t_sector[slot][first_alive][256 * position +: 256]),
                               position == tile_sectors(t_code[slot][first_alive]) - 1,
                               sector_text(cout_data[port]), cout_last[port]));
      end
      t_bad[slot] = 1;
      return;
    end
    t_alive[slot] = alive;
    if (cout_last[port]) begin
      for (int c = CANDIDATES - 1; c >= 0; c--) begin
        if (alive[c]) begin
          first_alive = c;
        end
      end
      if (t_code[slot][first_alive] == 0) begin
        cum[EVENT_RAW]++;
      end else begin
        cum[EVENT_CODED]++;
      end
    end

    // sectors of one slice's tiles never interleave, so at most two tiles are open on a port
    open = 0;
    for (int j = 0; j < flight_count[port]; j++) begin
      slot = flight[port][j] % POOL;
      if (t_received[slot] > 0 && !t_sectors_done[slot]) begin
        open++;
      end
    end
    if (open > 2) begin
      report_error($sformatf("cout%0d: sectors of %0d tiles interleave", port, open));
    end
  endfunction

  function automatic void record_edge(input logic [31:0] record, input longint offered);
    logic [27:0] index;
    logic [3:0] code;
    logic [31:0] key;
    int port;
    int id;
    int slot;
    int match;
    int sectors;

    index = record[27:0];
    code = record[31:28];
    cum[EVENT_RECORDS]++;
    id = find_record_owner(index, port);
    if (id < 0) begin
      report_error($sformatf("meta: record %08h for tile %07h, which is not in flight", record, index));
      return;
    end
    slot = id % POOL;
    remove_flight(port, id);
    slot_event[port] = cycle;
    t_busy[slot] = 0;
    mem_code[index] = code;

    if (!t_sectors_done[slot]) begin
      report_error($sformatf("meta: record of tile %07h (port %0d) before its last sector, %0d sectors seen",
                             index, port, t_received[slot]));
      return;
    end
    if (offered <= t_last_cycle[slot]) begin
      report_error($sformatf("meta: record of tile %07h offered at cycle %0d, its last sector accepted at cycle %0d",
                             index, offered, t_last_cycle[slot]));
    end
    if (t_bad[slot]) begin
      return;
    end

    match = -1;
    for (int c = 0; c < t_candidates[slot]; c++) begin
      if (t_alive[slot][c] && t_code[slot][c] == code && tile_sectors(code) == t_received[slot]) begin
        match = c;
      end
    end
    if (match < 0) begin
      for (int c = 0; c < t_candidates[slot]; c++) begin
        if (t_alive[slot][c]) begin
          match = c;
        end
      end
      report_error($sformatf("meta: tile %07h (port %0d) record code %0d, expected %0d (CTRL %02h, %0d sectors sent)",
                             index, port, code, t_code[slot][match], t_config[slot][match], t_received[slot]));
      return;
    end

    // the memory holds this version's sectors, or a later version's that overtook the record
    sectors = tile_sectors(code);
    for (int s = 0; s < sectors; s++) begin
      key = {index, 4'(s)};
      if (!mem_version.exists(key) || mem_version[key] < id) begin
        report_error($sformatf("meta: tile %07h record accepted with sector %0d stale in memory", index, s));
      end else if (mem_version[key] > id) begin
        stat_overtaken++;
      end
    end

    stat_checked++;
    if (code == 0) begin
      stat_raw++;
    end
    if (latest_written[index] == id) begin
      final_id[index] = id;
      final_code[index] = code;
      for (int s = 0; s < 16; s++) begin
        final_sector[{index, 4'(s)}] = t_sector[slot][match][256 * s +: 256];
      end
    end
  endfunction

  // An rst_n edge loses every tile that has not finished.
  function automatic void core_reset_edge();
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < flight_count[k]; j++) begin
        t_busy[flight[k][j] % POOL] = 0;
        stat_lost++;
      end
      flight_count[k] = 0;
      slot_event[k] = cycle;
    end
    for (int j = 0; j < EVENTS; j++) begin
      cum[j] = 0;
    end
    reset_edge = cycle;
  endfunction

  function automatic void record_history();
    for (int j = 0; j < EVENTS; j++) begin
      history[j][int'(cycle % HISTORY)] = cum[j];
    end
  endfunction

  // CLEAR with its response rising at edge_number removes the events up to the next edge
  function automatic void clear_counters_at(input longint edge_number);
    clear_edge[clear_next] = edge_number;
    for (int j = 0; j < EVENTS; j++) begin
      clear_base[clear_next][j] = history[j][int'((edge_number + 1) % HISTORY)];
    end
    clear_next = (clear_next + 1) % CLEARS;
  endfunction

  //--------------------------------------------------------------------------
  // Core-side monitor
  //--------------------------------------------------------------------------

  logic prev_rst_n;
  logic [3:0] prev_tin_ready;
  logic [3:0] prev_cout_valid;
  logic [3:0] prev_cout_ready;
  logic [255:0] prev_cout_data [4];
  logic [31:0] prev_cout_addr [4];
  logic [3:0] prev_cout_last;
  logic prev_meta_valid;
  logic prev_meta_ready;
  logic [63:0] prev_meta_data;
  logic [1:0] prev_meta_keep;
  bit [3:0] ready_may_change;
  longint meta_offered;

  // resume after rst_n
  longint core_release;

  // Ready must be 1 after a tile boundary while the port has fewer unfinished tiles than a slice has
  // slots, and no tile of the port has freed a slot lately (a dropped tile, a record or rst_n)
  longint slot_event [4];
  bit [3:0] ready_expected;
  int ready_checked;
  bit [3:0] resume_wait;
  int resume_checked;

  // Handshakes at the coming clk edge, for the drivers
  logic [3:0] tin_taken;
  logic [3:0] sampled_tin_ready;

  // From scan shift entry to the first edge that samples the domain's reset low, the ports are
  // undefined and are not judged
  bit core_unjudged;
  bit axi_unjudged;

  // Runs SAMPLE_PS before every clk edge, on the values that the edge samples
  function automatic void core_sample();
    tin_taken = tin_valid & tin_ready;
    sampled_tin_ready = tin_ready;
    if (checking && core_unjudged) begin
      for (int k = 0; k < 4; k++) begin
        frame_count[k] = 0;
      end
      ready_may_change = '1;
      ready_expected = '0;
      resume_wait = '0;
      if (!rst_n) begin
        core_reset_edge();
        core_unjudged = 0;
      end
    end else if (checking) begin
      // port valid and ready are 0 after every edge that samples rst_n low
      if (!prev_rst_n) begin
        for (int k = 0; k < 4; k++) begin
          if (tin_ready[k] !== 1'b0) begin
            report_error($sformatf("tin%0d_ready is 1 after an edge that sampled rst_n low", k));
          end
          if (cout_valid[k] !== 1'b0) begin
            report_error($sformatf("cout%0d_valid is 1 after an edge that sampled rst_n low", k));
          end
        end
        if (meta_valid !== 1'b0) begin
          report_error("meta_valid is 1 after an edge that sampled rst_n low");
        end
      end

      for (int k = 0; k < 4; k++) begin
        ready_checked += int'(ready_expected[k] && prev_rst_n);
        if (ready_expected[k] && prev_rst_n && tin_ready[k] !== 1'b1) begin
          report_error($sformatf("tin%0d_ready 0 after a tile boundary with %0d unfinished tiles on the port", k,
                                 flight_count[k]));
        end
      end

      // tin ready moves only at tile boundaries
      for (int k = 0; k < 4; k++) begin
        if (tin_ready[k] !== prev_tin_ready[k] && !ready_may_change[k]) begin
          report_error($sformatf("tin%0d_ready changed to %0d inside a tile", k, tin_ready[k]));
        end
        if (tin_valid[k] && !tin_ready[k] && rst_n) begin
          stat_throttle[k]++;
        end
      end

      // resume after rst_n
      if (rst_n && !prev_rst_n) begin
        core_release = cycle;
        resume_wait = 4'hF;
      end
      for (int k = 0; k < 4; k++) begin
        if (resume_wait[k] && rst_n) begin
          if (tin_ready[k] !== (cycle - core_release == RESUME_EDGE)) begin
            report_error($sformatf("tin%0d_ready %0d at edge R+%0d after rst_n, expected first 1 at R+%0d", k,
                                   tin_ready[k], cycle - core_release, RESUME_EDGE));
            resume_wait[k] = 0;
          end
          if (cycle - core_release >= RESUME_EDGE) begin
            resume_wait[k] = 0;
            resume_checked++;
          end
        end
      end

      // coded-out and metadata offers held until accepted
      for (int k = 0; k < 4; k++) begin
        if (prev_rst_n && prev_cout_valid[k] && !prev_cout_ready[k]) begin
          if (cout_valid[k] !== 1'b1) begin
            report_error($sformatf("cout%0d_valid withdrawn before the sector was accepted", k));
          end else if (cout_data[k] !== prev_cout_data[k] || cout_addr[k] !== prev_cout_addr[k] ||
                       cout_last[k] !== prev_cout_last[k]) begin
            report_error($sformatf("cout%0d sector changed while waiting (addr %08h to %08h)", k, prev_cout_addr[k],
                                   cout_addr[k]));
          end
        end
      end
      if (prev_rst_n && prev_meta_valid && !prev_meta_ready) begin
        if (meta_valid !== 1'b1) begin
          report_error("meta_valid withdrawn before the beat was accepted");
        end else if (meta_data !== prev_meta_data || meta_keep !== prev_meta_keep) begin
          report_error($sformatf("meta beat changed while waiting (%016h to %016h)", prev_meta_data, meta_data));
        end
      end
      if (meta_valid && !(prev_rst_n && prev_meta_valid && !prev_meta_ready)) begin
        meta_offered = cycle;
      end

      // boundaries seen at this edge decide whether ready may change at it
      for (int k = 0; k < 4; k++) begin
        ready_may_change[k] = !rst_n || (tin_valid[k] && tin_ready[k] && tin_last[k]) ||
                              (frame_count[k] == 0 && !(tin_valid[k] && tin_ready[k]));
      end

      // transfers at this edge
      for (int k = 0; k < 4; k++) begin
        frame_edge(k);
      end
      for (int k = 0; k < 4; k++) begin
        if (cout_valid[k] && cout_ready[k]) begin
          sector_edge(k);
        end
      end
      if (meta_valid && meta_ready) begin
        if (meta_keep == 2'b01) begin
          if (meta_data[63:32] !== 32'd0) begin
            report_error($sformatf("meta: high half %08h in a beat with keep 01", meta_data[63:32]));
          end
          record_edge(meta_data[31:0], meta_offered);
        end else if (meta_keep == 2'b11) begin
          stat_pairs++;
          record_edge(meta_data[31:0], meta_offered);
          record_edge(meta_data[63:32], meta_offered);
        end else begin
          report_error($sformatf("meta_keep %b", meta_keep));
        end
      end
      if (!rst_n) begin
        core_reset_edge();
      end
      for (int k = 0; k < 4; k++) begin
        ready_expected[k] = rst_n && ready_may_change[k] && flight_count[k] < SLICE_SLOTS &&
                            cycle - core_release > SLOT_MARGIN && cycle - slot_event[k] > SLOT_MARGIN;
      end
    end
    record_history();

    prev_rst_n = rst_n;
    prev_tin_ready = tin_ready;
    prev_cout_valid = cout_valid;
    prev_cout_ready = cout_ready;
    prev_cout_last = cout_last;
    for (int k = 0; k < 4; k++) begin
      prev_cout_data[k] = cout_data[k];
      prev_cout_addr[k] = cout_addr[k];
    end
    prev_meta_valid = meta_valid;
    prev_meta_ready = meta_ready;
    prev_meta_data = meta_data;
    prev_meta_keep = meta_keep;
    cycle++;
  endfunction

  //--------------------------------------------------------------------------
  // Tile-in drivers (the crossbar, which rst_n does not reset)
  //--------------------------------------------------------------------------

  int gen_mode [4];
  int index_mode [4];
  logic [27:0] fixed_index [4];
  int gap_percent [4];
  int malformed_percent [4];
  int next_index [4];
  int tiles_generated [4];

  job_t queue_beats [4][QUEUE_JOBS];
  logic [27:0] queue_index [4][QUEUE_JOBS];
  int queue_length [4][QUEUE_JOBS];
  int queue_head [4];
  int queue_count [4];

  bit driver_busy [4];
  int driver_beat [4];
  int driver_length [4];
  logic [27:0] driver_index [4];
  job_t driver_beats [4];

  function automatic logic [15:0] random_value(input int stream);
    logic [31:0] word;
    logic [15:0] value;
    word = rand32(stream);
    value = word[15:0];
    if (value[14:10] == 5'd31) begin
      value[14:10] = 5'(rand_range(stream, 0, 30));
    end
    return value;
  endfunction

  // One tile of a mix; the reference package draws from its own generator, seeded here per tile.
  function automatic void make_tile(input int port, input int mode, output tile_t beats);
    int pick;
    logic [15:0] special;
    pick = rand_range(port, 0, 99);
    if (mode == GEN_MIXED) begin
      if (pick < 20) begin
        mode = GEN_CODED;
      end else if (pick < 35) begin
        mode = GEN_RAW;
      end else if (pick < 45) begin
        mode = GEN_NAN;
      end else if (pick < 55) begin
        mode = GEN_FLAT;
      end else if (pick < 65) begin
        mode = GEN_CODED15;
      end else begin
        make_random(port, beats);
        return;
      end
      pick = rand_range(port, 0, 99);
    end
    case (mode)
      GEN_RAW: begin
        if (pick < 25) begin
          make_uniform(port, 3, 11, beats);
        end else if (pick < 50) begin
          make_uniform(port, 5, 11, beats);
        end else begin
          make_sectors(port, rand_range(port, 16, 17), beats);
        end
      end
      GEN_NAN: begin
        case (rand_range(port, 0, 3))
          0: special = FP16_NAN | 16'(rand_range(port, 0, 511));
          1: special = FP16_INF;
          2: special = FP16_NEG_INF;
          default: special = 16'hFE00 | 16'(rand_range(port, 1, 511));
        endcase
        if (pick < 15) begin
          make_noise(port, beats);
        end else begin
          make_special(port, rand_range(port, 3, 15), special, beats);
        end
      end
      GEN_FLAT: begin
        make_flat(port, random_value(port), random_value(port), random_value(port), random_value(port), beats);
      end
      GEN_CODED15: begin
        make_sectors(port, 15, beats);
      end
      default: begin
        if (pick < 10) begin
          make_gradient(port, beats);
        end else begin
          make_sectors(port, rand_range(port, 3, 15), beats);
        end
      end
    endcase
  endfunction

  function automatic logic [27:0] make_index(input int port);
    logic [27:0] index;
    case (index_mode[port])
      INDEX_FIXED: index = fixed_index[port];
      INDEX_TWO: index = {25'h0A5_5A5A, 1'(rand32(port)), 2'(port)};
      INDEX_POOL: index = {22'(rand32(port) & 32'h3), 4'(rand_range(port, 0, 2)), 2'(port)};
      default: begin
        index = {8'(rand32(port)), 18'(next_index[port]), 2'(port)};
        next_index[port]++;
      end
    endcase
    return index;
  endfunction

  function automatic void load_job(input int port);
    tile_t beats;
    int slot;
    driver_beat[port] = 0;
    if (queue_count[port] > 0) begin
      slot = queue_head[port];
      driver_index[port] = queue_index[port][slot];
      driver_length[port] = queue_length[port][slot];
      driver_beats[port] = queue_beats[port][slot];
      queue_head[port] = (queue_head[port] + 1) % QUEUE_JOBS;
      queue_count[port]--;
      driver_busy[port] = 1;
      return;
    end
    if (gen_mode[port] == GEN_OFF) begin
      return;
    end
    make_tile(port, gen_mode[port], beats);
    driver_index[port] = make_index(port);
    driver_length[port] = 16;
    if (chance(port, malformed_percent[port])) begin
      driver_length[port] = chance(port, 50) ? rand_range(port, 1, 15) : rand_range(port, 17, 32);
    end
    driver_beats[port] = {~beats, beats};
    tiles_generated[port]++;
    driver_busy[port] = 1;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_tin
    initial begin
      forever begin
        core_step();

        // the crossbar stops in scan shift and drops the tile it was sending
        if (scan_en) begin
          tin_valid[k] = 1'b0;
          driver_busy[k] = 0;
          continue;
        end

        if (tin_taken[k]) begin
          driver_beat[k]++;
          if (driver_beat[k] == driver_length[k]) begin
            driver_busy[k] = 0;
          end
        end
        if (!tin_valid[k] || tin_taken[k]) begin
          if (!driver_busy[k]) begin
            load_job(k);
          end
          if (driver_busy[k] && !chance(k, gap_percent[k])) begin
            tin_valid[k] = 1'b1;
            tin_data[k] = driver_beats[k][256 * driver_beat[k] +: 256];
            tin_addr[k] = driver_index[k];
            tin_last[k] = (driver_beat[k] == driver_length[k] - 1);
          end else begin
            tin_valid[k] = 1'b0;
          end
        end
      end
    end
  end

  // queue a directed tile; length 16 is a whole tile, others are short or long
  task automatic push_job(input int port, input logic [27:0] index, input tile_t beats,
                          input int length);
    int slot;
    while (queue_count[port] >= QUEUE_JOBS) begin
      @(posedge clk);
    end
    slot = (queue_head[port] + queue_count[port]) % QUEUE_JOBS;
    queue_index[port][slot] = index;
    queue_length[port][slot] = length;
    queue_beats[port][slot] = {beats ^ {128{32'hA5A5_5A5A}}, beats};
    queue_count[port]++;
  endtask

  function automatic bit ports_idle();
    for (int k = 0; k < 4; k++) begin
      if (driver_busy[k] || queue_count[k] > 0 || tin_valid[k] || gen_mode[k] != GEN_OFF) begin
        return 0;
      end
    end
    return 1;
  endfunction

  //--------------------------------------------------------------------------
  // Coded-out and metadata ready patterns (the memory controller)
  //--------------------------------------------------------------------------

  int cout_percent [4];
  int meta_percent;
  int burst_percent;
  int burst_length;
  int cout_burst [4];
  int meta_burst;
  bit meta_hold;
  bit [3:0] cout_hold;

  // coded-out of a port is held from the acceptance of this tile's last sector, or of its first
  logic [27:0] hold_index [4];
  bit [3:0] hold_armed;
  bit [3:0] hold_first;

  initial begin
    forever begin
      core_step();
      ready_pattern();
    end
  end

  function automatic void ready_pattern();
    for (int k = 0; k < 4; k++) begin
      if (cout_burst[k] > 0) begin
        cout_burst[k]--;
      end else if (chance(4, burst_percent)) begin
        cout_burst[k] = rand_range(4, 1, burst_length);
      end
      cout_ready[k] = !cout_hold[k] && cout_burst[k] == 0 && chance(4, cout_percent[k]);
    end
    if (meta_burst > 0) begin
      meta_burst--;
    end else if (chance(4, burst_percent)) begin
      meta_burst = rand_range(4, 1, burst_length);
    end
    meta_ready = !meta_hold && meta_burst == 0 && chance(4, meta_percent);
  endfunction

  task automatic set_backpressure(input int cout_pct, input int meta_pct, input int burst_pct, input int burst_len);
    for (int k = 0; k < 4; k++) begin
      cout_percent[k] = cout_pct;
    end
    meta_percent = meta_pct;
    burst_percent = burst_pct;
    burst_length = burst_len;
  endtask

  task automatic set_traffic(input int mode, input int gap_pct, input int malformed_pct, input int index_choice);
    for (int k = 0; k < 4; k++) begin
      gen_mode[k] = mode;
      gap_percent[k] = gap_pct;
      malformed_percent[k] = malformed_pct;
      index_mode[k] = index_choice;
    end
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite monitor
  //--------------------------------------------------------------------------

  logic prev_rst_axi_n;
  logic prev_bvalid;
  logic prev_bready;
  logic [1:0] prev_bresp;
  logic prev_rvalid;
  logic prev_rready;
  logic [31:0] prev_rdata;
  logic [1:0] prev_rresp;
  bit axi_resume;
  bit write_address_taken;
  bit write_data_taken;
  bit write_applied;
  bit response_seen;
  longint write_done_edge;
  bit read_address_taken;
  bit read_data_seen;
  logic [11:0] taken_awaddr;
  logic [31:0] taken_wdata;
  logic [3:0] taken_wstrb;
  logic [11:0] taken_araddr;
  int reads_checked;

  // Reads are checked here against the bench's own state. The clk edge under
  // the coming clk_axi edge is cycle - 1, because its own sample has already
  // run, and a valid first seen here rose at the clk_axi edge before, two clk
  // edges earlier. A counter read counts the events up to edge V-4, where V is
  // the clk edge at which rvalid rose.
  function automatic void check_read(input logic [11:0] address, input logic [31:0] data, input longint rise);
    logic [31:0] expected;
    reads_checked++;
    if (verbose) begin
      $display("cycle %0d: read %03h returns %08h, rvalid rose at clk edge %0d", cycle, address, data, rise);
    end
    case (address[11:2])
      ADDR_ID[11:2]: expected = ID_VALUE;
      ADDR_CTRL[11:2]: expected = {24'd0, ctrl_at(rise - 1)};
      ADDR_INFO[11:2]: expected = INFO_VALUE;
      ADDR_CLEAR[11:2]: expected = 32'd0;
      10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E,
      10'h00F: begin
        check_counter_read(address, data, rise - 4);
        expected = data;
      end
      default: expected = 32'd0;
    endcase
    if (data !== expected) begin
      report_error($sformatf("read of %03h returns %08h, expected %08h", address, data, expected));
    end
  endfunction

  // What the coming clk_axi edge samples, for the AXI4-Lite master
  logic axi_sampled_reset_n;
  logic axi_aw_taken;
  logic axi_w_taken;
  logic axi_b_taken;
  logic axi_b_offered;
  logic axi_ar_taken;
  logic axi_r_taken;
  logic axi_r_offered;
  logic [31:0] axi_sampled_rdata;

  // CTRL reaches tiles from the second edge that samples the reset, and a
  // write cut off before its response may have been loaded just before
  function automatic void axi_reset_edge();
    if (prev_rst_axi_n) begin
      if (write_applied && !response_seen && taken_awaddr[11:2] == ADDR_CTRL[11:2] && taken_wstrb[0]) begin
        alternate_from.push_back(write_done_edge);
        alternate_to.push_back(cycle + 1);
        alternate_value.push_back(taken_wdata[7:0] & CTRL_RESET);
        stat_cut_off++;
      end
      ctrl_shadow = CTRL_RESET;
      ctrl_event(cycle + 1, CTRL_RESET);
    end
    write_address_taken = 0;
    write_data_taken = 0;
    write_applied = 0;
    response_seen = 0;
    read_address_taken = 0;
    read_data_seen = 0;
    axi_resume = 0;
  endfunction

  // Runs just before every rising edge of clk_axi, on the values that the edge samples
  function automatic void axi_sample();
    axi_sampled_reset_n = rst_axi_n;
    axi_aw_taken = axi_awvalid && axi_awready;
    axi_w_taken = axi_wvalid && axi_wready;
    axi_b_taken = axi_bvalid && axi_bready;
    axi_b_offered = axi_bvalid;
    axi_ar_taken = axi_arvalid && axi_arready;
    axi_r_taken = axi_rvalid && axi_rready;
    axi_r_offered = axi_rvalid;
    axi_sampled_rdata = axi_rdata;
    if (checking && axi_unjudged) begin
      if (!rst_axi_n) begin
        axi_reset_edge();
        axi_unjudged = 0;
      end
    end else if (checking) begin
      if (!prev_rst_axi_n) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
            axi_rvalid !== 1'b0) begin
          report_error($sformatf("AXI ready or valid high after an edge that sampled rst_axi_n low (aw %0d w %0d ar %0d b %0d r %0d)",
                                 axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
        end
      end else begin
        if (prev_bvalid && !prev_bready && (axi_bvalid !== 1'b1 || axi_bresp !== prev_bresp)) begin
          report_error("axi_bvalid withdrawn or bresp changed before the response was accepted");
        end
        if (prev_rvalid && !prev_rready && (axi_rvalid !== 1'b1 || axi_rdata !== prev_rdata ||
                                            axi_rresp !== prev_rresp)) begin
          report_error($sformatf("axi_rvalid withdrawn or rdata changed before accepted (%08h to %08h)", prev_rdata,
                                 axi_rdata));
        end
      end
      if (axi_bvalid && axi_bresp !== 2'b00) begin
        report_error($sformatf("axi_bresp %b", axi_bresp));
      end
      if (axi_rvalid && axi_rresp !== 2'b00) begin
        report_error($sformatf("axi_rresp %b", axi_rresp));
      end

      // readies are 1 at the second edge that samples rst_axi_n high
      if (axi_resume) begin
        if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1) begin
          report_error($sformatf("AXI readies (aw %0d w %0d ar %0d) not all 1 at the second edge after rst_axi_n",
                                 axi_awready, axi_wready, axi_arready));
        end
        axi_resume = 0;
      end
      if (rst_axi_n && !prev_rst_axi_n) begin
        axi_resume = 1;
      end

      if (!rst_axi_n) begin
        axi_reset_edge();
      end else begin
        // responses only for transfers that were taken
        if (axi_bvalid && !write_applied) begin
          report_error("axi_bvalid without a write address and data taken");
        end
        if (axi_rvalid && !read_address_taken) begin
          report_error("axi_rvalid without a read address taken");
        end

        // a write takes effect at the edge at which bvalid rises
        if (axi_bvalid && write_applied && !response_seen) begin
          response_seen = 1;
          if (taken_awaddr[11:2] == ADDR_CTRL[11:2] && taken_wstrb[0]) begin
            ctrl_shadow = taken_wdata[7:0] & CTRL_RESET;
            ctrl_event(cycle - 3, ctrl_shadow);
          end
          if (taken_awaddr[11:2] == ADDR_CLEAR[11:2] && taken_wdata[0]) begin
            clear_counters_at(cycle - 3);
          end
          if (verbose) begin
            $display("cycle %0d: write %03h data %08h strobes %b, bvalid rose at clk edge %0d", cycle, taken_awaddr,
                     taken_wdata, taken_wstrb, cycle - 3);
          end
        end
        if (axi_rvalid && read_address_taken && !read_data_seen) begin
          read_data_seen = 1;
          check_read(taken_araddr, axi_rdata, cycle - 3);
        end

        if (axi_awvalid && axi_awready) begin
          if (write_address_taken) begin
            report_error("second write address taken before the response");
          end
          write_address_taken = 1;
          taken_awaddr = axi_awaddr;
        end
        if (axi_wvalid && axi_wready) begin
          if (write_data_taken) begin
            report_error("second write data taken before the response");
          end
          write_data_taken = 1;
          taken_wdata = axi_wdata;
          taken_wstrb = axi_wstrb;
        end
        if (write_address_taken && write_data_taken && !write_applied) begin
          write_applied = 1;
          write_done_edge = cycle - 1;
        end
        if (axi_bvalid && axi_bready) begin
          write_address_taken = 0;
          write_data_taken = 0;
          write_applied = 0;
          response_seen = 0;
        end
        if (axi_arvalid && axi_arready) begin
          if (read_address_taken) begin
            report_error("second read address taken before the data");
          end
          read_address_taken = 1;
          read_data_seen = 0;
          taken_araddr = axi_araddr;
        end
        if (axi_rvalid && axi_rready) begin
          read_address_taken = 0;
        end
      end
    end
    prev_rst_axi_n = rst_axi_n;
    prev_bvalid = axi_bvalid;
    prev_bready = axi_bready;
    prev_bresp = axi_bresp;
    prev_rvalid = axi_rvalid;
    prev_rready = axi_rready;
    prev_rdata = axi_rdata;
    prev_rresp = axi_rresp;
    axi_cycle++;
  endfunction

  // The sequences live in a class so that Verilator keeps each task as one
  // function instead of inlining every call into one huge process.
  class bench_runs;

  //--------------------------------------------------------------------------
  // AXI4-Lite master (shares rst_axi_n)
  //--------------------------------------------------------------------------

  // A transfer whose handshake falls on an edge that samples rst_axi_n low is
  // abandoned, as the master is in reset too. With hold set the master keeps its
  // offer up through reset and starts the transfer again after it.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, input int b_delay, input bit hold,
                           output bit done);
    int aw_wait;
    int w_wait;
    int b_wait;
    int guard;
    bit aw_done;
    bit w_done;

    done = 0;
    aw_done = 0;
    w_done = 0;
    aw_wait = aw_delay;
    w_wait = w_delay;
    b_wait = b_delay;
    guard = 0;
    axi_start();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    forever begin
      axi_awvalid = !aw_done && aw_wait == 0;
      axi_wvalid = !w_done && w_wait == 0;
      axi_bready = aw_done && w_done && b_wait == 0;
      axi_step();
      if (!axi_sampled_reset_n) begin
        if (!hold) begin
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          axi_bready = 1'b0;
          return;
        end
        while (!axi_sampled_reset_n) begin
          axi_awvalid = 1'b1;
          axi_wvalid = 1'b1;
          axi_bready = 1'b0;
          axi_step();
        end
        aw_done = 0;
        w_done = 0;
        aw_wait = 0;
        w_wait = 0;
        hold = 0;
        guard = 0;
      end
      if (axi_aw_taken) begin
        aw_done = 1;
      end
      if (axi_w_taken) begin
        w_done = 1;
      end
      if (axi_b_taken) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        done = 1;
        return;
      end
      if (aw_wait > 0) begin
        aw_wait--;
      end
      if (w_wait > 0) begin
        w_wait--;
      end
      if (axi_b_offered && b_wait > 0) begin
        b_wait--;
      end
      guard++;
      if (guard > AXI_TIMEOUT) begin
        report_error($sformatf("AXI write to %03h not completed in %0d clk_axi cycles (aw %0d w %0d)", address,
                               AXI_TIMEOUT, aw_done, w_done));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input int r_delay, input bit hold, output logic [31:0] data,
                          output bit done);
    int r_wait;
    int guard;
    bit ar_done;

    done = 0;
    ar_done = 0;
    r_wait = r_delay;
    guard = 0;
    data = 'x;
    axi_start();
    axi_araddr = address;
    forever begin
      axi_arvalid = !ar_done;
      axi_rready = ar_done && r_wait == 0;
      axi_step();
      if (!axi_sampled_reset_n) begin
        if (!hold) begin
          axi_arvalid = 1'b0;
          axi_rready = 1'b0;
          return;
        end
        while (!axi_sampled_reset_n) begin
          axi_arvalid = 1'b1;
          axi_rready = 1'b0;
          axi_step();
        end
        ar_done = 0;
        hold = 0;
        guard = 0;
      end
      if (axi_ar_taken) begin
        ar_done = 1;
      end
      if (axi_r_taken) begin
        data = axi_sampled_rdata;
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        done = 1;
        return;
      end
      if (axi_r_offered && r_wait > 0) begin
        r_wait--;
      end
      guard++;
      if (guard > AXI_TIMEOUT) begin
        report_error($sformatf("AXI read of %03h not completed in %0d clk_axi cycles", address, AXI_TIMEOUT));
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        return;
      end
    end
  endtask

  // random handshake order and delays
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int order;
    bit done;
    order = rand_range(6, 0, 2);
    axi_write(address, data, strobe, (order == 1) ? rand_range(6, 1, 4) : 0, (order == 2) ? rand_range(6, 1, 4) : 0,
              rand_range(6, 0, 3), 0, done);
    if (!done) begin
      report_error($sformatf("AXI write to %03h abandoned", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axi_read(address, rand_range(6, 0, 3), 0, data, done);
    if (!done) begin
      report_error($sformatf("AXI read of %03h abandoned", address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      report_error($sformatf("register %s (%03h) reads %08h, expected %08h", name, address, data, expected));
    end
  endtask

  //--------------------------------------------------------------------------
  // Common steps
  //--------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // low for the given number of edges of its clock, from the next drive point
  task automatic core_reset(input int edges);
    core_start();
    rst_n = 1'b0;
    repeat (edges) core_step();
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int edges);
    axi_start();
    rst_axi_n = 1'b0;
    repeat (edges) axi_step();
    rst_axi_n = 1'b1;
  endtask

  // count clk_axi cycles from the next drive point
  task automatic axi_wait(input int count);
    axi_start();
    repeat (count) axi_step();
  endtask

  // stop the crossbar at tile boundaries and wait for every tile to finish
  task automatic drain(input int limit);
    int waited;
    for (int k = 0; k < 4; k++) begin
      gen_mode[k] = GEN_OFF;
    end
    waited = 0;
    while ((!ports_idle() || tiles_in_flight() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("not drained after %0d cycles: in flight %0d %0d %0d %0d, frames %0d %0d %0d %0d",
                             limit, flight_count[0], flight_count[1], flight_count[2], flight_count[3],
                             frame_count[0], frame_count[1], frame_count[2], frame_count[3]));
      for (int k = 0; k < 4; k++) begin
        flight_count[k] = 0;
      end
    end
    wait_cycles(40);
  endtask

  // every read is checked by the AXI monitor
  task automatic check_counters();
    logic [31:0] data;
    for (int j = 4; j < 16; j++) begin
      reg_read(12'(4 * j), data);
    end
  endtask

  task automatic clear_counters();
    reg_write(ADDR_CLEAR, 32'h1);
  endtask

  task automatic set_ctrl(input logic [7:0] value);
    reg_write(ADDR_CTRL, {24'd0, value});
    reg_expect(ADDR_CTRL, {24'd0, value & CTRL_RESET}, "CTRL");
  endtask

  // the memory must end with the last version of every index
  function automatic void check_memory();
    int id;
    logic [31:0] key;
    foreach (latest_written[index]) begin
      id = latest_written[index];
      if (final_id.exists(index) && final_id[index] == id) begin
        if (mem_code[index] !== final_code[index]) begin
          report_error($sformatf("memory: tile %07h ends with code %0d, its last version has %0d", index,
                                 mem_code[index], final_code[index]));
        end
        for (int s = 0; s < tile_sectors(final_code[index]); s++) begin
          key = {index, 4'(s)};
          if (mem_sector[key] !== final_sector[key]) begin
            report_error($sformatf("memory: tile %07h ends with sector %0d of another version", index, s));
          end
        end
      end
    end
  endfunction

  function automatic void expect_code(input logic [27:0] index, input logic [3:0] code, input string what);
    if (!mem_code.exists(index)) begin
      report_error($sformatf("%s: tile %07h has no record", what, index));
    end else if (mem_code[index] !== code) begin
      report_error($sformatf("%s: tile %07h record code %0d, expected %0d", what, index, mem_code[index], code));
    end
  endfunction

  function automatic logic [3:0] reference_code(input tile_t beats, input logic [7:0] ctrl);
    tile_t sectors;
    logic [3:0] code;
    ref_encode(beats, ctrl, sectors, code);
    return code;
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Directed expectations, checked after a drain
  logic [3:0] want_code [logic [27:0]];
  string want_what [logic [27:0]];

  function automatic logic [27:0] fresh_index(input int port);
    logic [27:0] index;
    index = {8'hC3, 18'(next_index[port]), 2'(port)};
    next_index[port]++;
    return index;
  endfunction

  task automatic want(input int port, input logic [27:0] index, input tile_t beats,
                      input logic [3:0] code, input string what);
    logic [3:0] reference;
    reference = reference_code(beats, ctrl_shadow);
    if (reference !== code) begin
      report_error($sformatf("bench: %s codes to %0d in the reference, the case needs %0d", what, reference, code));
    end
    want_code[index] = code;
    want_what[index] = what;
    push_job(port, index, beats, 16);
  endtask

  task automatic check_wanted();
    foreach (want_code[index]) begin
      expect_code(index, want_code[index], want_what[index]);
    end
    want_code.delete();
    want_what.delete();
  endtask

  // Sustained full rate, one window per mix
  task automatic measure(input string name, input int mode, input int warm, input int length, input int lanes,
                         output real figure);
    for (int k = 0; k < 4; k++) begin
      gen_mode[k] = mode;
    end
    window_beats = 0;
    window_start = cycle + warm;
    window_end = window_start + length;
    while (cycle <= window_end) begin
      @(posedge clk);
    end
    figure = 32.0 * real'(window_beats) / real'(length);
    $display("FIGURE bytes_per_cycle_%s %0.2f", name, figure);
    if (figure < 16.0 * real'(lanes)) begin
      report_error($sformatf("%s stream: %0.2f bytes a cycle over %0d cycles, below %0d for %0d pack lanes", name,
                             figure, length, 16 * lanes, lanes));
    end
  endtask

  task automatic run_workload();
    logic [31:0] info;
    int lanes;
    real figure;
    real worst;
    int warm;
    int length;

    warm = 512;
    length = 2048;
    void'($value$plusargs("window=%d", length));
    length = (length + 31) / 32 * 32;
    reg_read(ADDR_INFO, info);
    lanes = int'(info[3:0]);
    $display("FIGURE pack_lanes %0d", lanes);

    // a wrong INFO fails on its own; the rate is then held to the planned 8 lanes
    if (lanes < 6 || lanes > 8) begin
      lanes = 8;
    end

    set_backpressure(100, 100, 0, 1);
    set_traffic(GEN_MIXED, 0, 0, INDEX_UNIQUE);
    measure("mixed", GEN_MIXED, warm, length, lanes, figure);
    worst = figure;
    measure("raw", GEN_RAW, 384, length / 2, lanes, figure);
    worst = (figure < worst) ? figure : worst;
    measure("nan", GEN_NAN, 384, length / 2, lanes, figure);
    worst = (figure < worst) ? figure : worst;
    measure("coded15", GEN_CODED15, 384, length / 2, lanes, figure);
    worst = (figure < worst) ? figure : worst;
    $display("FIGURE bytes_per_cycle %0.2f", worst);

    drain(4000);
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Coded, raw, NaN and mixed streams against random back-pressure
  task automatic run_stream();
    int modes [4];
    int heavy;
    modes[0] = GEN_CODED;
    modes[1] = GEN_RAW;
    modes[2] = GEN_NAN;
    modes[3] = GEN_MIXED;
    heavy = (seed % 2 == 0);
    for (int phase = 0; phase < 4; phase++) begin
      if (heavy) begin
        set_backpressure(rand_range(5, 20, 50), rand_range(5, 10, 40), 3, 60);
      end else begin
        set_backpressure(rand_range(5, 60, 90), rand_range(5, 40, 80), 1, 16);
      end
      set_traffic(modes[phase], rand_range(5, 0, 25), 0, (phase == 3) ? INDEX_POOL : INDEX_UNIQUE);
      wait_cycles(2000);
    end
    set_backpressure(100, 100, 0, 1);
    drain(6000);
    check_counters();
  endtask

  // Review cases one by one
  task automatic run_directed();
    tile_t beats;
    tile_t second;
    tile_t third;
    logic [27:0] index;
    logic [7:0] configs [8];
    bit ok;

    set_backpressure(100, 100, 0, 1);

    // flat tiles take three sectors
    make_flat(5, 16'h3266, 16'h3666, 16'h38CD, 16'h3C00, beats);
    want(0, fresh_index(0), beats, 4'd3, "flat RGBA (0.2, 0.4, 0.6, 1.0)");
    make_flat(5, 16'h8000, 16'h8000, 16'h8000, 16'h8000, beats);
    want(1, fresh_index(1), beats, 4'd3, "flat negative zero");
    make_flat(5, 16'h0001, 16'h03FF, 16'h8200, 16'h0000, beats);
    want(2, fresh_index(2), beats, 4'd3, "flat denormals");
    make_flat(5, 16'h7BFF, 16'hFBFF, 16'h0400, 16'h3C00, beats);
    want(3, fresh_index(3), beats, 4'd3, "flat extremes");
    make_gradient(5, beats);
    want(0, fresh_index(0), beats, 4'd8, "gradient");

    // sizes at the raw boundary and the worst case
    for (int k = 0; k < 4; k++) begin
      make_sectors(5, 15, beats);
      want(k, fresh_index(k), beats, 4'd15, "15 sectors");
      make_bits(5, 3840, beats, ok);
      want(k, fresh_index(k), beats, 4'd15, "3840 bits");
      make_bits(5, 3841, beats, ok);
      want(k, fresh_index(k), beats, 4'd0, "3841 bits");
      make_sectors(5, 16, beats);
      want(k, fresh_index(k), beats, 4'd0, "16 sectors");
      make_sectors(5, 17, beats);
      want(k, fresh_index(k), beats, 4'd0, "17 sectors");
      make_uniform(5, 5, 11, beats);
      want(k, fresh_index(k), beats, 4'd0, "dw 5 mw 11");
      make_uniform(5, 3, 11, beats);
      want(k, fresh_index(k), beats, 4'd0, "dw 3 mw 11");
      make_bits(5, 768, beats, ok);
      want(k, fresh_index(k), beats, 4'd3, "768 bits");
      make_sectors(5, 4, beats);
      want(k, fresh_index(k), beats, 4'd4, "4 sectors");
    end

    // NaN and infinity anywhere make a tile raw
    for (int k = 0; k < 4; k++) begin
      make_special(5, 3, FP16_NAN, beats);
      want(k, fresh_index(k), beats, 4'd0, "NaN");
      make_special(5, 15, FP16_INF, beats);
      want(k, fresh_index(k), beats, 4'd0, "infinity");
      make_special(5, 8, FP16_NEG_INF, beats);
      want(k, fresh_index(k), beats, 4'd0, "negative infinity");
      make_flat(5, 16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00, beats);
      beats[4095:4080] = 16'hFC01;
      want(k, fresh_index(k), beats, 4'd0, "NaN in the last value");
      make_flat(5, 16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00, beats);
      beats[15:0] = 16'h7C00;
      want(k, fresh_index(k), beats, 4'd0, "infinity in the first value");
    end
    drain(6000);
    check_wanted();
    check_counters();

    // one index written back to back with different sizes
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        set_backpressure(50, 30, 2, 30);
      end
      for (int k = 0; k < 4; k++) begin
        index = fresh_index(k);
        make_sectors(5, 15, beats);
        make_sectors(5, 3, second);
        push_job(k, index, beats, 16);
        want(k, index, second, 4'd3, "second write, 15 then 3 sectors");
        index = fresh_index(k);
        push_job(k, index, second, 16);
        want(k, index, beats, 4'd15, "second write, 3 then 15 sectors");
        index = fresh_index(k);
        make_uniform(5, 3, 11, beats);
        make_sectors(5, 5, second);
        push_job(k, index, beats, 16);
        want(k, index, second, 4'd5, "second write, raw by size then 5 sectors");
        index = fresh_index(k);
        push_job(k, index, second, 16);
        want(k, index, beats, 4'd0, "second write, 5 sectors then raw by size");
        index = fresh_index(k);
        make_special(5, 15, FP16_NAN, beats);
        make_sectors(5, 15, second);
        push_job(k, index, beats, 16);
        want(k, index, second, 4'd15, "second write, NaN then 15 sectors");
        index = fresh_index(k);
        push_job(k, index, second, 16);
        want(k, index, beats, 4'd0, "second write, 15 sectors then NaN");
        index = fresh_index(k);
        make_sectors(5, 3, beats);
        make_uniform(5, 5, 11, second);
        make_special(5, 9, FP16_NEG_INF, third);
        push_job(k, index, beats, 16);
        push_job(k, index, second, 16);
        want(k, index, third, 4'd0, "third write, 3 sectors, raw, NaN");
        index = fresh_index(k);
        make_sectors(5, 12, beats);
        make_sectors(5, 12, second);
        push_job(k, index, beats, 16);
        push_job(k, index, second, 16);
        want(k, index, beats, 4'd12, "third write, same size");
      end
      drain(8000);
      check_wanted();
    end
    set_backpressure(100, 100, 0, 1);

    // short and long tiles are dropped and counted, and the next tile is whole
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 7; j++) begin
        make_sectors(5, rand_range(5, 3, 15), beats);
        push_job(k, fresh_index(k), beats, (j == 0) ? 1 : (j == 1) ? 7 : (j == 2) ? 15 : (j == 3) ? 17 :
                                             (j == 4) ? 20 : (j == 5) ? 32 : 2);
        make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), second);
        want(k, fresh_index(k), second, 4'd3, "whole tile after a dropped one");
      end
    end
    drain(6000);
    check_wanted();
    check_counters();

    // CODE_EN and MAX_SECTORS
    configs[0] = 8'h00;
    configs[1] = 8'h01;
    configs[2] = 8'h21;
    configs[3] = 8'h31;
    configs[4] = 8'h71;
    configs[5] = 8'hE1;
    configs[6] = 8'hF0;
    configs[7] = 8'hF1;
    for (int j = 0; j < 8; j++) begin
      set_ctrl(configs[j]);
      wait_cycles(CONFIG_SETTLE);
      for (int k = 0; k < 4; k++) begin
        make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), beats);
        want(k, fresh_index(k), beats, reference_code(beats, configs[j]), $sformatf("flat, CTRL %02h", configs[j]));
        for (int n = 3; n <= 15; n += 4 + k) begin
          make_sectors(5, n, beats);
          want(k, fresh_index(k), beats, (configs[j][0] && n <= int'(configs[j][7:4])) ? 4'(n) : 4'd0,
               $sformatf("%0d sectors, CTRL %02h", n, configs[j]));
        end
        make_sectors(5, int'(configs[j][7:4]), beats);
        want(k, fresh_index(k), beats, reference_code(beats, configs[j]), $sformatf("MAX_SECTORS sectors, CTRL %02h", configs[j]));
      end
      drain(6000);
      check_wanted();
    end
    check_counters();

    // one tile on every port at once after rst_n, so four slices finish together
    for (int pass = 0; pass < 2; pass++) begin
      core_reset(8);
      make_sectors(5, (pass == 0) ? 16 : 15, beats);
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < 4; k++) begin
          want(k, fresh_index(k), beats, (pass == 0) ? 4'd0 : 4'd15, "the same tile on every port");
        end
      end
      drain(6000);
      check_wanted();
      check_counters();
    end
  endtask

  // Every tile of port 0 has one index, so a single slice takes them all
  task automatic wait_sectors_out(input logic [27:0] index, input int limit);
    int waited;
    bit pending;
    waited = 0;
    pending = 1;
    while (pending && waited < limit) begin
      @(posedge clk);
      waited++;
      pending = 0;
      for (int j = 0; j < flight_count[0]; j++) begin
        if (t_index[flight[0][j] % POOL] == index && !t_sectors_done[flight[0][j] % POOL]) begin
          pending = 1;
        end
      end
      if (queue_count[0] > 0 || driver_busy[0]) begin
        pending = 1;
      end
    end
    if (pending) begin
      report_error($sformatf("tile %07h: sectors not all out after %0d cycles with metadata held", index, limit));
    end
  endtask

  task automatic run_same_index();
    tile_t beats;
    tile_t second;
    logic [27:0] index;

    // full rate, then back-pressure
    index = 28'h5A5_A5A4;
    set_backpressure(100, 100, 0, 1);
    set_traffic(GEN_MIXED, 0, 0, INDEX_UNIQUE);
    index_mode[0] = INDEX_FIXED;
    fixed_index[0] = index;
    wait_cycles(2500);
    if (stat_throttle[0] == 0) begin
      report_error("tin0 never throttled with every tile on one index");
    end
    set_backpressure(60, 40, 2, 24);
    wait_cycles(1500);
    set_backpressure(100, 100, 0, 1);
    drain(8000);
    check_counters();

    // two indices a port with dropped tiles among them and the records held back
    set_traffic(GEN_MIXED, 10, 30, INDEX_TWO);
    set_backpressure(60, 20, 3, 40);
    wait_cycles(3000);
    set_backpressure(100, 100, 0, 1);
    drain(8000);
    check_counters();

    // metadata held while coded-out runs: a second write of X follows the first's sectors
    make_sectors(5, 15, beats);
    make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), second);
    meta_hold = 1;
    for (int k = 1; k < 4; k++) begin
      gen_mode[k] = GEN_MIXED;
      index_mode[k] = INDEX_UNIQUE;
    end
    push_job(0, index, beats, 16);
    wait_sectors_out(index, 2000);
    want(0, index, second, 4'd3, "second write of one index with metadata held");
    wait_sectors_out(index, 2000);
    wait_cycles(1200);
    for (int k = 1; k < 4; k++) begin
      if (sampled_tin_ready[k] !== 1'b0) begin
        report_error($sformatf("tin%0d_ready still 1 with metadata held for 1200 cycles (%0d tiles unfinished)", k,
                               flight_count[k]));
      end
    end
    meta_hold = 0;
    drain(8000);
    check_wanted();
    check_counters();

    // the in-flight rule with the other choices of slice against it
    chain_rounds(3);
    deep_rounds(16);
    order_rounds(8);
    check_counters();
    $display("records overtaken by a later version's sectors: %0d", stat_overtaken);
  endtask

  // Writes of one index on every port while coded-out and metadata are held, so that one slice takes them
  // all, up to its limit of unfinished tiles. The last is whole and follows a one-beat tile of the same
  // index, which takes a slot without being coded. Rounds of 3, 5 and 11 writes.
  task automatic chain_rounds(input int rounds);
    tile_t beats;
    logic [27:0] index [4];

    set_backpressure(100, 100, 0, 1);
    for (int r = 0; r < rounds; r++) begin
      meta_hold = 1;
      cout_hold = '1;
      for (int k = 0; k < 4; k++) begin
        index[k] = fresh_index(k);
        for (int j = 0; j < 3 + r * r * 2; j++) begin
          if (j % 2 == 0) begin
            make_sectors(5, 16, beats);
          end else begin
            make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), beats);
          end
          push_job(k, index[k], beats, 16);
        end
        push_job(k, index[k], beats, 1);
        make_sectors(5, 5, beats);
        want(k, index[k], beats, 4'd5, "write after a one-beat tile of one index");
      end
      wait_cycles(400);
      cout_hold = '0;
      wait_cycles(100);
      meta_hold = 0;
      drain(4000);
      check_wanted();
    end
  endtask

  // Two writes of index X on every port behind three writes each of A and B, which take one slice each,
  // and a fourth write and a dropped tile of each after it. Coded-out is held from the first sector of X,
  // while the records of the tiles before it leave, and then the second write of X is sent.
  task automatic deep_rounds(input int rounds);
    tile_t beats;
    logic [27:0] index [4];
    logic [27:0] chain [2];
    int waited;

    set_backpressure(100, 100, 0, 1);
    for (int r = 0; r < rounds; r++) begin
      for (int k = 0; k < 4; k++) begin
        chain[0] = fresh_index(k);
        chain[1] = fresh_index(k);
        for (int j = 0; j < 6; j++) begin
          make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), beats);
          push_job(k, chain[j % 2], beats, 16);
        end
        index[k] = fresh_index(k);
        make_sectors(5, 16, beats);
        push_job(k, index[k], beats, 16);
        hold_index[k] = index[k];
        hold_first[k] = 1;
        for (int j = 0; j < 2; j++) begin
          make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), beats);
          push_job(k, chain[(j + r / 2) % 2], beats, 16);
          push_job(k, chain[(j + r / 2) % 2], beats, 2 + (r + j) % 14);
        end
      end
      waited = 0;
      while (hold_first != 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(40 + r % 8);
      for (int k = 0; k < 4; k++) begin
        make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), beats);
        want(k, index[k], beats, 4'd3, "second write of a tile behind others");
      end
      wait_cycles(60);
      cout_hold = '0;
      hold_first = '0;
      drain(4000);
      check_wanted();
    end
  endtask

  // Two writes of index X on every port, the first large and held in coded-out, the second small and
  // sent after the pair's input slots have emptied. Around the first, the slice of X takes a write of an
  // index E, whose record is let out while X waits, then a second write of E and a dropped tile of E.
  // Tiles G fill the other slice first, so that E and X go to the same one. A second write of X sent to
  // the other slice would overtake the first.
  task automatic order_rounds(input int rounds);
    tile_t beats;
    tile_t first;
    tile_t second;
    logic [27:0] index [4];
    logic [27:0] other;
    int waited;
    int drop_length [5];

    drop_length[0] = 2;
    drop_length[1] = 17;
    drop_length[2] = 9;
    drop_length[3] = 20;
    drop_length[4] = 15;
    set_backpressure(100, 100, 0, 1);
    for (int r = 0; r < rounds; r++) begin
      meta_hold = 1;
      for (int k = 0; k < 4; k++) begin
        if (r % 2 == 1) begin
          make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), beats);
          push_job(k, fresh_index(k), beats, 16);
        end
        other = fresh_index(k);
        for (int j = 0; j < 3; j++) begin
          make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), beats);
          push_job(k, other, beats, 16);
        end
        other = fresh_index(k);
        make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), beats);
        push_job(k, other, beats, 16);
        hold_index[k] = other;
        hold_armed[k] = 1;
        index[k] = fresh_index(k);
        make_sectors(5, 16, first);
        push_job(k, index[k], first, 16);
        make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), beats);
        want(k, other, beats, 4'd3, "second write of a tile beside a held one");
        push_job(k, other, beats, drop_length[r % 5]);
      end

      // records out while the first tiles wait
      waited = 0;
      while (hold_armed != 0 && waited < 600) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(r / 2 % 8);
      meta_hold = 0;
      wait_cycles(150);

      for (int k = 0; k < 4; k++) begin
        make_flat(5, random_value(5), random_value(5), random_value(5), random_value(5), second);
        want(k, index[k], second, 4'd3, "second write of a tile held in coded-out");
      end
      wait_cycles(60);
      cout_hold = '0;
      hold_armed = '0;
      drain(4000);
      check_wanted();
    end
  endtask

  // Register block on its own
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    bit done;
    bit read_done;

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'h0000_00F1, "CTRL");
    reg_read(ADDR_INFO, data);
    reg_expect(ADDR_CLEAR, 0, "CLEAR");
    check_counters();

    // unmapped and unaligned
    for (int j = 0; j < 24; j++) begin
      address = (j < 8) ? 12'h040 + 12'(4 * j) : 12'(rand_range(6, 16, 1023) * 4);
      reg_expect(address, 0, $sformatf("unmapped %03h", address));
    end
    reg_expect(12'hFFC, 0, "unmapped FFC");
    reg_expect(12'h001, ID_VALUE, "ID at 001");
    reg_expect(12'h003, ID_VALUE, "ID at 003");
    reg_expect(12'h006, 32'h0000_00F1, "CTRL at 006");

    // writes that must change nothing
    for (int j = 0; j < 24; j++) begin
      address = (j < 4) ? 12'(4 * j) + ((j == 1) ? 12'h400 : 12'h000) : 12'(rand_range(6, 4, 1023) * 4);
      if (address[11:2] == ADDR_CTRL[11:2] || address[11:2] == ADDR_CLEAR[11:2]) begin
        address = 12'h0F0;
      end
      reg_write(address, 32'hFFFF_FFFF);
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes");
    reg_expect(ADDR_CTRL, 32'h0000_00F1, "CTRL after writes elsewhere");
    check_counters();

    // CTRL fields and byte strobes
    for (int s = 0; s < 16; s++) begin
      reg_write(ADDR_CTRL, 32'h0000_0000);
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'(s));
      reg_expect(ADDR_CTRL, s[0] ? 32'h0000_00F1 : 32'h0, $sformatf("CTRL after strobe %b", 4'(s)));
      reg_write(ADDR_CTRL, 32'h5A5A_5A5A & ~32'hFF | 32'(rand_range(6, 0, 255)), 4'(s));
    end
    for (int j = 0; j < 12; j++) begin
      value = rand32(6);
      reg_write(ADDR_CTRL, value);
      reg_expect(ADDR_CTRL, value & 32'hF1, "CTRL read back");
    end

    // handshake orders and response back-pressure
    for (int order = 0; order < 3; order++) begin
      for (int delay = 0; delay < 6; delay++) begin
        value = rand32(6) & 32'hF1;
        axi_write(ADDR_CTRL, value, 4'hF, (order == 1) ? delay : 0, (order == 2) ? delay : 0, delay, 0, done);
        if (!done) begin
          report_error("AXI write abandoned");
        end
        axi_read(ADDR_CTRL, 5 - delay, 0, data, done);
        if (data !== value) begin
          report_error($sformatf("CTRL reads %08h after a write of %08h (order %0d delay %0d)", data, value, order,
                                 delay));
        end
      end
    end

    // a read and a write at once
    for (int j = 0; j < 8; j++) begin
      value = rand32(6) & 32'hF1;
      fork
        axi_write(ADDR_CTRL, value, 4'hF, j % 3, (j + 1) % 3, j % 4, 0, done);
        axi_read((j % 2) ? ADDR_ID : ADDR_INFO, j % 5, 0, data, read_done);
      join
      if ((j % 2) && data !== ID_VALUE) begin
        report_error($sformatf("ID reads %08h during a write", data));
      end
      reg_expect(ADDR_CTRL, value, "CTRL after a write beside a read");
    end
    set_ctrl(CTRL_RESET);

    // counters under traffic, each read checked against the events before it
    set_backpressure(70, 50, 1, 16);
    set_traffic(GEN_MIXED, 10, 5, INDEX_UNIQUE);
    for (int j = 0; j < 30; j++) begin
      reg_read(12'(4 * rand_range(6, 4, 15)), data);
      wait_cycles(rand_range(6, 0, 40));
    end
    drain(6000);
    check_counters();

    // CLEAR acts on bit 0 alone, whatever the strobes
    reg_write(ADDR_CLEAR, 32'h0000_0000);
    check_counters();
    reg_write(ADDR_CLEAR, 32'hFFFF_FFFE);
    reg_expect(ADDR_CLEAR, 0, "CLEAR after a write of FFFFFFFE");
    check_counters();
    clear_counters();
    reg_expect(ADDR_CLEAR, 0, "CLEAR after a write of 1");
    check_counters();
    set_traffic(GEN_FLAT, 0, 10, INDEX_UNIQUE);
    wait_cycles(100);
    drain(4000);
    reg_write(ADDR_CLEAR, 32'h0000_0001, 4'h0);
    check_counters();

    // CLEAR under traffic, with reads in the cycles around it
    set_traffic(GEN_MIXED, 5, 5, INDEX_UNIQUE);
    for (int j = 0; j < 12; j++) begin
      wait_cycles(rand_range(6, 10, 60));
      fork
        reg_write(ADDR_CLEAR, 32'h1);
        begin
          axi_wait(j % 6);
          reg_read(ADDR_SECTORS_OUT + 12'(4 * (j % 2)), data);
        end
      join
      reg_read(12'(4 * rand_range(6, 4, 15)), data);
    end
    drain(6000);
    check_counters();
    reg_expect(ADDR_CLEAR, 0, "CLEAR");
    set_traffic(GEN_MIXED, 0, 10, INDEX_UNIQUE);
    wait_cycles(600);
    drain(6000);
    for (int j = 4; j < 16; j++) begin
      reg_write(12'(4 * j), 32'hFFFF_FFFF);
    end
    check_counters();
    set_traffic(GEN_MIXED, 0, 10, INDEX_UNIQUE);
    wait_cycles(600);
    drain(6000);
    check_counters();
    clear_counters();
    check_counters();
  endtask

  // CTRL changes and rst_axi_n under traffic; every tile decodes under one configuration
  task automatic run_config();
    logic [7:0] value;
    int pick;

    set_backpressure(75, 60, 1, 20);
    set_traffic(GEN_MIXED, 10, 3, INDEX_POOL);
    for (int j = 0; j < 40; j++) begin
      wait_cycles(rand_range(5, 10, 150));
      pick = rand_range(5, 0, 99);
      value = {4'(rand_range(5, 0, 15)), 3'd0, chance(5, 75)};
      if (pick < 60) begin
        reg_write(ADDR_CTRL, {24'h5A5A5A, value});
      end else if (pick < 70) begin
        reg_write(ADDR_CTRL, {24'h0, value}, 4'(rand_range(5, 1, 7) * 2));
      end else if (pick < 80) begin
        axi_reset(rand_range(5, 4, 7));
      end else begin
        reg_expect(ADDR_CTRL, {24'h0, ctrl_shadow}, "CTRL under traffic");
      end
    end
    drain(8000);
    reg_expect(ADDR_CTRL, {24'h0, ctrl_shadow}, "CTRL");
    check_counters();
  endtask

  // random ports mid-tile, then rst_n
  task automatic wait_mid_tile(input int limit);
    int waited;
    bit all;
    waited = 0;
    all = 0;
    while (!all && waited < limit) begin
      @(posedge clk);
      waited++;
      all = 1;
      for (int k = 0; k < 4; k++) begin
        if (frame_count[k] == 0) begin
          all = 0;
        end
      end
    end
  endtask

  task automatic random_traffic();
    int mode;
    mode = rand_range(5, GEN_MIXED, GEN_CODED15);
    set_traffic(mode, rand_range(5, 0, 30), rand_range(5, 0, 5), chance(5, 30) ? INDEX_POOL : INDEX_UNIQUE);
    if (chance(5, 30)) begin
      set_backpressure(100, 100, 0, 1);
    end else begin
      set_backpressure(rand_range(5, 30, 95), rand_range(5, 20, 95), rand_range(5, 0, 3), rand_range(5, 4, 60));
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [7:0] values [4];
    tile_t beats;

    // random start, mid-tile on every port, minimum length and longer
    for (int j = 0; j < 10; j++) begin
      random_traffic();
      wait_cycles(rand_range(5, 50, 500));
      wait_mid_tile(200);
      core_reset((j % 3 == 2) ? rand_range(5, 9, 24) : 8);
      wait_cycles(rand_range(5, 50, 200));
      if (j % 3 == 1) begin
        set_backpressure(100, 100, 0, 1);
        drain(8000);
        check_counters();
      end
    end
    set_backpressure(100, 100, 0, 1);
    drain(8000);
    check_counters();

    // rst_n in each cycle of a CTRL write, whose value must survive and reach the slices
    values[0] = 8'h00;
    values[1] = 8'h81;
    values[2] = 8'h31;
    values[3] = 8'hF1;
    for (int d = 0; d < 14; d++) begin
      fork
        reg_write(ADDR_CTRL, {24'd0, values[d % 4]});
        begin
          wait_cycles(d);
          core_reset(8);
        end
      join
      reg_expect(ADDR_CTRL, {24'd0, values[d % 4]}, "CTRL after rst_n during its write");
      wait_cycles(CONFIG_SETTLE);
      set_traffic(GEN_MIXED, 0, 0, INDEX_UNIQUE);
      wait_cycles(80);
      drain(6000);
      check_counters();
    end

    // rst_n in each cycle of a counter read
    for (int d = 0; d < 14; d++) begin
      set_traffic(GEN_FLAT, 0, 10, INDEX_UNIQUE);
      wait_cycles(40);
      drain(4000);
      fork
        reg_read(ADDR_TILES_IN + 12'(4 * (d % 4)), data);
        begin
          wait_cycles(d);
          core_reset(8);
        end
      join
      check_counters();
    end
    set_ctrl(CTRL_RESET);
    wait_cycles(CONFIG_SETTLE);

    // a beat offered in the first cycle after reset on an idle port
    for (int j = 0; j < 4; j++) begin
      drain(4000);
      fork
        core_reset(8);
        begin
          wait_cycles(8);
          for (int k = 0; k < 4; k++) begin
            make_sectors(5, rand_range(5, 3, 15), beats);
            push_job(k, fresh_index(k), beats, 16);
          end
        end
      join
      drain(4000);
      check_counters();
    end
  endtask

  // rst_axi_n alone: the registers reset, tiles in flight finish
  task automatic run_reset_axi();
    logic [31:0] data;
    logic [7:0] value;
    bit done;

    random_traffic();
    set_backpressure(80, 60, 1, 16);

    // each cycle of a write, in each handshake order
    for (int order = 0; order < 3; order++) begin
      for (int d = 0; d < 10; d++) begin
        value = 8'h30 | 8'(d % 2);
        fork
          axi_write(ADDR_CTRL, {24'd0, value}, 4'hF, (order == 1) ? 2 : 0, (order == 2) ? 2 : 0, 3, 0, done);
          begin
            axi_wait(d);
            axi_reset(4);
          end
        join
        reg_expect(ADDR_CTRL, 32'h0000_00F1, $sformatf("CTRL after rst_axi_n %0d cycles into a write", d));
      end
    end

    // each cycle of a read
    for (int d = 0; d < 8; d++) begin
      fork
        axi_read((d % 2) ? ADDR_ID : ADDR_TILES_IN, 3, 0, data, done);
        begin
          axi_wait(d);
          axi_reset(4);
        end
      join
      reg_expect(ADDR_ID, ID_VALUE, "ID after rst_axi_n during a read");
    end

    // offers at the reset edge held through reset, and offers in the first cycle after it
    for (int j = 0; j < 6; j++) begin
      value = 8'h40 | 8'(j % 2);
      fork
        axi_reset(4 + j % 3);
        begin
          axi_start();
          if (j % 2 == 0) begin
            axi_write(ADDR_CTRL, {24'd0, value}, 4'hF, 0, 0, j % 3, 1, done);
          end else begin
            axi_read(ADDR_ID, j % 3, 1, data, done);
            if (data !== ID_VALUE) begin
              report_error($sformatf("ID reads %08h when offered through rst_axi_n", data));
            end
          end
          if (!done) begin
            report_error("transfer held through rst_axi_n not completed");
          end
        end
      join
      if (j % 2 == 0) begin
        reg_expect(ADDR_CTRL, {24'd0, value}, "CTRL written through rst_axi_n");
      end
      axi_reset(4);
      if (j % 2 == 0) begin
        axi_write(ADDR_CTRL, {24'd0, value ^ 8'h01}, 4'hF, 0, 0, 0, 0, done);
        reg_expect(ADDR_CTRL, {24'd0, value ^ 8'h01}, "CTRL written in the first cycle after rst_axi_n");
      end else begin
        axi_read(ADDR_ID, 0, 0, data, done);
        if (data !== ID_VALUE) begin
          report_error($sformatf("ID reads %08h in the first cycle after rst_axi_n", data));
        end
      end
    end

    // counters are kept
    set_backpressure(100, 100, 0, 1);
    drain(8000);
    check_counters();
    axi_reset(4);
    check_counters();

    // random starts
    for (int j = 0; j < 8; j++) begin
      random_traffic();
      wait_cycles(rand_range(5, 20, 300));
      fork
        axi_reset(rand_range(5, 4, 8));
        if (chance(5, 50)) begin
          axi_write(ADDR_CTRL, {24'd0, 8'(rand32(5))}, 4'hF, rand_range(5, 0, 2), rand_range(5, 0, 2),
                    rand_range(5, 0, 4), chance(5, 50), done);
        end else begin
          axi_read(ADDR_TILES_CODED, rand_range(5, 0, 4), chance(5, 50), data, done);
        end
      join
      reg_expect(ADDR_CTRL, {24'd0, ctrl_shadow}, "CTRL after rst_axi_n");
      if (chance(5, 50)) begin
        reg_write(ADDR_CTRL, {24'd0, 8'(rand32(5))});
      end
    end
    set_backpressure(100, 100, 0, 1);
    drain(8000);
    check_counters();
  endtask

  // both resets, aligned and staggered
  task automatic run_reset_both();
    logic [31:0] data;
    int offset;
    bit done;

    for (int j = 0; j < 10; j++) begin
      random_traffic();
      wait_cycles(rand_range(5, 30, 400));
      reg_write(ADDR_CTRL, {24'd0, 8'(rand32(5))});
      offset = (j < 3) ? 0 : rand_range(5, -6, 6);
      fork
        begin
          if (offset > 0) begin
            wait_cycles(offset);
          end
          core_reset(8);
        end
        begin
          if (offset < 0) begin
            wait_cycles(-offset);
          end
          axi_reset(4);
        end
        if (j % 2 == 1) begin
          axi_read(ADDR_ID, 2, 1, data, done);
          if (data !== ID_VALUE) begin
            report_error($sformatf("ID reads %08h when offered through both resets", data));
          end
        end
      join
      reg_expect(ADDR_CTRL, 32'h0000_00F1, "CTRL after both resets");
      if (j % 2 == 0) begin
        set_backpressure(100, 100, 0, 1);
        drain(8000);
        check_counters();
      end
    end

    // both resets in each cycle of a CTRL write
    for (int d = 0; d < 12; d++) begin
      set_traffic(GEN_MIXED, 20, 0, INDEX_UNIQUE);
      fork
        axi_write(ADDR_CTRL, 32'h0000_0021, 4'hF, d % 3, (d + 1) % 3, 2, 0, done);
        begin
          wait_cycles(d);
          fork
            core_reset(8);
            axi_reset(4);
          join
        end
      join
      reg_expect(ADDR_CTRL, 32'h0000_00F1, "CTRL after both resets during its write");
      wait_cycles(100);
    end
    set_backpressure(100, 100, 0, 1);
    drain(8000);
    check_counters();
  endtask

  // Scan shift entered in mid-traffic at full rate, then both resets at their minimum and tiles that
  // must code as after any reset. Shift edges load the gated stages, so nothing that was in flight
  // is expected.
  task automatic run_scan_shift();
    int rounds;
    int modes [4];
    tile_t beats;

    rounds = 24;
    void'($value$plusargs("rounds=%d", rounds));
    modes[0] = GEN_CODED;
    modes[1] = GEN_RAW;
    modes[2] = GEN_NAN;
    modes[3] = GEN_MIXED;
    for (int r = 0; r < rounds; r++) begin
      set_backpressure(100, 100, 0, 1);
      set_traffic(GEN_MIXED, 0, 0, INDEX_UNIQUE);
      wait_cycles(rand_range(5, 100, 300));

      // shift entry
      core_start();
      for (int k = 0; k < 4; k++) begin
        gen_mode[k] = GEN_OFF;
        if (flight_count[k] < 2) begin
          report_error($sformatf("bench: tin%0d has %0d unfinished tiles at scan shift entry", k, flight_count[k]));
        end
      end
      if (verbose) begin
        $display("cycle %0d (%0.3f ns): scan shift from the next edge, %0d tiles unfinished", cycle, $realtime,
                 tiles_in_flight());
      end
      core_unjudged = 1;
      axi_unjudged = 1;
      scan_en = 1'b1;
      shift_clock = 1;
      tin_valid = '0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      set_backpressure(50, 50, 0, 1);
      for (int j = 0; j < SHIFT_CYCLES; j++) begin
        scan_in = 9'(rand32(5));
        core_step();
      end
      stat_shifts++;

      // functional clocks and both resets
      if (verbose) begin
        $display("cycle %0d (%0.3f ns): scan shift ends, both resets from the next edge", cycle, $realtime);
      end
      scan_en = 1'b0;
      scan_in = '0;
      shift_clock = 0;
      set_backpressure(100, 100, 0, 1);
      fork
        core_reset(8);
        axi_reset(4);
      join

      // four checked tiles a port, offered from the first cycle after rst_n
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          make_tile(k, modes[(r + k + j) % 4], beats);
          want(k, fresh_index(k), beats, reference_code(beats, CTRL_RESET), "tile after scan shift");
        end
      end
      drain(4000);
      check_wanted();
      reg_expect(ADDR_CTRL, {24'd0, CTRL_RESET}, "CTRL after scan shift");
      check_counters();
    end
  endtask

  // everything at random
  task automatic run_random();
    int pick;
    logic [31:0] data;
    for (int j = 0; j < 60; j++) begin
      if (j % 8 == 0) begin
        random_traffic();
      end
      wait_cycles(rand_range(5, 20, 250));
      pick = rand_range(5, 0, 99);
      if (pick < 30) begin
        reg_write(ADDR_CTRL, {24'd0, 4'(rand_range(5, 2, 15)), 3'd0, chance(5, 85)});
      end else if (pick < 36) begin
        core_reset(rand_range(5, 8, 12));
      end else if (pick < 42) begin
        axi_reset(rand_range(5, 4, 6));
      end else if (pick < 60) begin
        reg_read(12'(4 * rand_range(5, 4, 15)), data);
      end else if (pick < 70) begin
        set_backpressure(100, 100, 0, 1);
        drain(8000);
        check_counters();
      end
    end
    set_backpressure(100, 100, 0, 1);
    drain(8000);
    check_counters();
  endtask

  endclass

  bench_runs runner;

  // Watchdog
  int watchdog_cycles;

  // about twice each run's length, so that a hang ends early
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "reset_core": watchdog_cycles = 40000;
      "stream", "axi", "random", "same_index", "scan_shift": watchdog_cycles = 30000;
      default: watchdog_cycles = 20000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    report_error($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin
    logic [63:0] mix;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    for (int j = 0; j < 8; j++) begin
      mix = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) * 8 + 64'(j) + 1);
      mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
      rng[j] = mix ^ (mix >> 31);
      if (rng[j] == 0) begin
        rng[j] = 64'h1;
      end
    end

    // quiet bus and both resets from time zero
    reference = new;
    runner = new;
    cycle = 0;
    axi_cycle = 0;
    errors = 0;
    checking = 0;
    finished = 0;
    next_id = 0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    tin_valid = '0;
    tin_last = '0;
    for (int k = 0; k < 4; k++) begin
      tin_data[k] = '0;
      tin_addr[k] = '0;
      gen_mode[k] = GEN_OFF;
      index_mode[k] = INDEX_UNIQUE;
      fixed_index[k] = '0;
      gap_percent[k] = 0;
      malformed_percent[k] = 0;
      next_index[k] = 0;
      tiles_generated[k] = 0;
      queue_head[k] = 0;
      queue_count[k] = 0;
      driver_busy[k] = 0;
      driver_beat[k] = 0;
      driver_length[k] = 0;
      flight_count[k] = 0;
      frame_count[k] = 0;
      beats_accepted[k] = 0;
      cout_percent[k] = 100;
      cout_burst[k] = 0;
      stat_throttle[k] = 0;
    end
    for (int j = 0; j < POOL; j++) begin
      t_busy[j] = 0;
    end
    cout_ready = '0;
    cout_hold = '0;
    hold_armed = '0;
    hold_first = '0;
    meta_ready = 1'b0;
    meta_hold = 0;
    meta_percent = 100;
    meta_burst = 0;
    burst_percent = 0;
    burst_length = 1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_unjudged = 0;
    axi_unjudged = 0;
    for (int j = 0; j < EVENTS; j++) begin
      cum[j] = 0;
      for (int h = 0; h < HISTORY; h++) begin
        history[j][h] = 0;
      end
    end
    for (int j = 0; j < CLEARS; j++) begin
      clear_edge[j] = -1;
    end
    clear_next = 0;
    reset_edge = 0;
    ctrl_shadow = CTRL_RESET;
    ctrl_event(0, CTRL_RESET);
    prev_rst_n = 1'b0;
    prev_tin_ready = '0;
    prev_cout_valid = '0;
    prev_cout_ready = '0;
    prev_cout_last = '0;
    prev_meta_valid = 1'b0;
    prev_meta_ready = 1'b0;
    prev_meta_data = '0;
    prev_meta_keep = '0;
    prev_rst_axi_n = 1'b0;
    prev_bvalid = 1'b0;
    prev_bready = 1'b0;
    prev_bresp = '0;
    prev_rvalid = 1'b0;
    prev_rready = 1'b0;
    prev_rdata = '0;
    prev_rresp = '0;
    axi_resume = 0;
    write_address_taken = 0;
    write_data_taken = 0;
    write_applied = 0;
    response_seen = 0;
    write_done_edge = 0;
    read_address_taken = 0;
    read_data_seen = 0;
    taken_awaddr = '0;
    taken_wdata = '0;
    taken_wstrb = '0;
    taken_araddr = '0;
    reads_checked = 0;
    resume_checked = 0;
    core_release = 0;
    stat_checked = 0;
    stat_dropped = 0;
    stat_lost = 0;
    stat_overtaken = 0;
    stat_raw = 0;
    stat_pairs = 0;
    stat_cut_off = 0;
    stat_shifts = 0;
    window_start = 0;
    window_end = 0;
    window_beats = 0;
    resume_wait = '0;
    ready_expected = '0;
    ready_checked = 0;
    for (int k = 0; k < 4; k++) begin
      slot_event[k] = 0;
    end
    ready_may_change = '1;
    meta_offered = 0;

    repeat (2) @(posedge clk);
    checking = 1;
    repeat (9) @(posedge clk);
    core_step();
    rst_n = 1'b1;
    axi_step();
    rst_axi_n = 1'b1;
    repeat (4) @(posedge clk);

    case (test_name)
      "workload": runner.run_workload();
      "stream": runner.run_stream();
      "directed": runner.run_directed();
      "same_index": runner.run_same_index();
      "axi": runner.run_axi();
      "config": runner.run_config();
      "reset_core": runner.run_reset_core();
      "reset_axi": runner.run_reset_axi();
      "reset_both": runner.run_reset_both();
      "random": runner.run_random();
      "scan_shift": runner.run_scan_shift();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    runner.check_memory();
    finish_run();
  end

endmodule
