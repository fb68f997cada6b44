// ============================================================
// clu_tb.sv
// Self-checking top-level testbench of clu_top
// ============================================================

`timescale 1ns/1ps

module clu_tb;

  // ============================================================
  // Constants
  // ============================================================

  localparam int          LANES          = 4;
  localparam int          DEPTH_IN       = 1 << 17;
  localparam int          DEPTH_OUT      = 1 << 15;
  localparam int          MAX_EVENTS     = 8192;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_EVENTS     = 12'h00C;
  localparam logic [11:0] REG_DROP_RANGE = 12'h010;
  localparam logic [11:0] REG_DROP_FULL  = 12'h014;
  localparam logic [11:0] REG_DISCARDS   = 12'h018;
  localparam logic [11:0] REG_CLUSTERS   = 12'h01C;
  localparam logic [11:0] REG_FLAGS      = 12'h020;
  localparam logic [31:0] ID_VALUE       = 32'h434C5504;

  localparam logic [31:0] STATUS_OFF     = 32'h1;
  localparam logic [31:0] STATUS_ON      = 32'h2;
  localparam logic [31:0] STATUS_VDDP    = 32'h4;
  localparam logic [31:0] STATUS_LOST    = 32'h8;

  // Rising edges of clk at which cell_ready must still be 0 after a power-up
  // starts. From vddp_good: two synchronizer stages, one edge to start the
  // partition clock, 16 of partition reset and two to the clamp release. From
  // rst_n: two more for the reset synchronizer. From the start of a part_on
  // write: one edge for the write, the rest as from vddp_good.
  localparam int          POWER_UP_RAIL  = 21;
  localparam int          POWER_UP_RESET = 23;
  localparam int          POWER_UP_CTRL  = 20;
  // The clamps assert within three edges of a vddp_good fall. An event can
  // begin at the third edge at the latest and is then discarded, so
  // cell_ready is 0 from the fourth edge outside the event that was loading.
  localparam int          RAIL_CLOSE     = 3;

  localparam int          STALL_LIMIT    = 6000;
  localparam int          APB_WAIT_LIMIT = 400;
  localparam int          EVENT_LIMIT    = 640;

  localparam int          NORMAL         = 0;
  localparam int          EITHER         = 1;
  localparam int          DISCARD        = 2;

  // Rail losses of rail_credits, in cycles after the last beat of the event
  // in process: ev_start follows the beat by 25 cycles, the merged list takes
  // cycles 384 to 399, and the credit records take cycles 507 to 523.
  localparam int          LOSS_ITERATING  = 0;
  localparam int          LOSS_LOADING    = 1;
  localparam int          LOSS_SWEEPING   = 2;
  localparam int          LOSS_COLLECTING = 3;
  localparam int          LOSS_COLLECTED  = 4;
  localparam int          LOSS_AFTER_LAST [5] = '{189, 189, 453, 513, 525};

  // Offsets of the first beat in rail_start, in rising clk edges from the
  // fall of vddp_good (edge 1 is the first edge after it), and the cycles
  // until the rail returns
  localparam int          START_FIRST    = -2;
  localparam int          START_LAST     = 7;
  localparam int          START_RAIL_UP  = 60;

  // Idle cycles before the first event of a back-to-back pair, after which
  // both halves are free when that event ends
  localparam int          PAIR_SETTLE    = 1500;

  localparam int          SINK_ALWAYS    = 0;
  localparam int          SINK_LIGHT     = 1;
  localparam int          SINK_HEAVY     = 2;
  localparam int          SINK_HOLD      = 3;

  // ============================================================
  // Ports
  // ============================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [19:0]  scan_in       = '0;
  logic         cell_valid    = 1'b0;
  logic [63:0]  cell_data     = '0;
  wire          cell_ready;
  logic [191:0] tsum_in       = '0;
  wire  [191:0] tsum_out;
  wire          cluster_valid;
  wire  [63:0]  cluster_data;
  logic         cluster_ready = 1'b0;
  wire  [19:0]  scan_out;
  logic         pclk          = 1'b0;
  logic         presetn       = 1'b1;
  logic         psel          = 1'b0;
  logic         penable       = 1'b0;
  logic         pwrite        = 1'b0;
  logic [11:0]  paddr         = '0;
  logic [31:0]  pwdata        = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         vddp_good     = 1'b1;

  clu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data),
    .cell_ready    (cell_ready),
    .tsum_in       (tsum_in),
    .tsum_out      (tsum_out),
    .cluster_valid (cluster_valid),
    .cluster_data  (cluster_data),
    .cluster_ready (cluster_ready),
    .scan_out      (scan_out),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .vddp_good     (vddp_good)
  );

  // ============================================================
  // Run state
  // ============================================================

  string        test_name     = "smoke";
  string        case_name     = "smoke";
  real          clk_period_ns = 8.333;
  // pclk runs 0.01% slower than 33.333 ns, so that its edges sweep a whole
  // clk period in about 2,500 pclk cycles instead of keeping one phase.
  real          pclk_period_ns = 33.333 * 1.0001;
  real          pclk_phase_ns  = 0.0;
  bit           verbose       = 1'b0;
  bit           failed        = 1'b0;
  longint       cycle         = 0;

  // ============================================================
  // Case data
  // ============================================================

  logic [79:0]  in_mem  [DEPTH_IN];
  logic [63:0]  out_mem [DEPTH_OUT];
  int           n_beats;
  int           n_out;
  int           n_events;

  int           beat_event     [DEPTH_IN];
  int           ev_first_beat  [MAX_EVENTS];
  int           ev_last_beat   [MAX_EVENTS];
  int           ev_gaps        [MAX_EVENTS];
  int           ev_out_first   [MAX_EVENTS];
  int           ev_out_count   [MAX_EVENTS];
  int           ev_stored      [MAX_EVENTS];
  int           ev_seeded      [MAX_EVENTS];
  int           ev_drop_range  [MAX_EVENTS];
  int           ev_drop_full   [MAX_EVENTS];
  int           ev_disposition [MAX_EVENTS];

  longint       ev_t_first     [MAX_EVENTS];
  longint       ev_t_last      [MAX_EVENTS];
  real          ev_ns_first    [MAX_EVENTS];

  // ============================================================
  // Failure and pass
  // ============================================================

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string decode(input logic [63:0] beat);
    if (beat[63])
      return $sformatf("end event=%0d clusters=%0d unclustered=%0d uncounted=%0d discarded=%0d zero_bits=0x%0h",
                       beat[45:38], beat[37:33], beat[21:0], beat[32:22], beat[62], beat[61:46]);
    return $sformatf("cluster index=%0d x=%0d y=%0d energy=%0d count=%0d bit62=%0d",
                     beat[61:57], beat[11:0], beat[23:12], beat[45:24], beat[56:46], beat[62]);
  endfunction

  // ============================================================
  // Case loading
  // ============================================================

  task automatic load_case();
    string in_file;
    string out_file;
    int    e;
    bit    open;
    int    bin_fill [24*8];
    bit    candidate [4][12];

    in_file  = {"tests/cases/", case_name, ".in.hex"};
    out_file = {"tests/cases/", case_name, ".out.hex"};
    foreach (in_mem[i]) in_mem[i] = '0;
    foreach (out_mem[i]) out_mem[i] = '0;
    $readmemh(in_file, in_mem);
    $readmemh(out_file, out_mem);

    n_beats = -1;
    for (int i = 0; i < DEPTH_IN; i++) begin
      if (in_mem[i] == {80{1'b1}}) begin
        n_beats = i;
        break;
      end
    end
    if (n_beats <= 0) fail({in_file, " is missing, empty or has no end line"});

    n_out = -1;
    for (int i = 0; i < DEPTH_OUT; i++) begin
      if (out_mem[i] == {64{1'b1}}) begin
        n_out = i;
        break;
      end
    end
    if (n_out <= 0) fail({out_file, " is missing, empty or has no end line"});

    // input events, drops and seeds
    e = 0;
    open = 1'b0;
    for (int b = 0; b < n_beats; b++) begin
      bit ends;
      if (!open) begin
        if (e >= MAX_EVENTS) fail("case has too many events");
        open = 1'b1;
        ev_first_beat[e] = b;
        ev_gaps[e] = 0;
        ev_stored[e] = 0;
        ev_drop_range[e] = 0;
        ev_drop_full[e] = 0;
        ev_disposition[e] = NORMAL;
        foreach (bin_fill[i]) bin_fill[i] = 0;
        foreach (candidate[s, c]) candidate[s][c] = 1'b0;
      end else if (in_mem[b][79:64] != 0) begin
        ev_gaps[e]++;
      end
      beat_event[b] = e;
      ends = 1'b0;
      for (int r = 0; r < 2 && !ends; r++) begin
        logic [31:0] record;
        int x;
        int y;
        record = r == 0 ? in_mem[b][31:0] : in_mem[b][63:32];
        x = int'(record[20:12]);
        y = int'(record[29:21]);
        if (record[30]) begin
          if (x >= 384) begin
            ev_drop_range[e]++;
          end else if (bin_fill[(x >> 4) * 8 + (y >> 6)] >= 4) begin
            ev_drop_full[e]++;
          end else begin
            int slice;
            slice = (x >> 4) / 6;
            bin_fill[(x >> 4) * 8 + (y >> 6)]++;
            ev_stored[e]++;
            candidate[slice][3 * (y >> 7) + (((x >> 4) - 6 * slice) >> 1)] = 1'b1;
          end
        end
        ends = record[31];
      end
      if (ends) begin
        int seeded;
        seeded = 0;
        for (int s = 0; s < 4; s++) begin
          int count;
          count = 0;
          for (int c = 0; c < 12; c++) count += int'(candidate[s][c]);
          if (count >= LANES) seeded++;
        end
        ev_seeded[e] = seeded;
        ev_last_beat[e] = b;
        open = 1'b0;
        e++;
      end
    end
    if (open) fail({in_file, " ends inside an event"});
    n_events = e;

    // expected records per event
    e = 0;
    ev_out_first[0] = 0;
    for (int i = 0; i < n_out; i++) begin
      if (out_mem[i][63]) begin
        if (e >= n_events) fail({out_file, " has more events than ", in_file});
        if (int'(out_mem[i][45:38]) != (e & 255))
          fail($sformatf("%s numbers event %0d as %0d", out_file, e, out_mem[i][45:38]));
        ev_out_count[e] = i + 1 - ev_out_first[e];
        e++;
        if (e < MAX_EVENTS) ev_out_first[e] = i + 1;
      end
    end
    if (e != n_events)
      fail($sformatf("%s has %0d events and %s has %0d", out_file, e, in_file, n_events));

    $display("case %s: %0d beats, %0d events, %0d expected records", case_name, n_beats, n_events, n_out);
  endtask

  // ============================================================
  // Clocks
  // ============================================================

  task automatic run_clk();
    longint edges;
    edges = 0;
    forever begin
      edges++;
      #(edges * clk_period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  endtask

  task automatic run_pclk();
    longint edges;
    edges = 0;
    forever begin
      edges++;
      #(pclk_phase_ns + edges * pclk_period_ns / 2.0 - $realtime);
      pclk = ~pclk;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // ============================================================
  // Tower-sum bus and scan inputs
  // ============================================================

  logic [191:0] tsum_seen [2];
  longint       tsum_edges = 0;

  always @(posedge clk) begin : tower_sum
    if (tsum_edges >= 2 && tsum_out !== tsum_seen[1])
      fail($sformatf("tsum_out is not tsum_in of two cycles before: expected %h, got %h", tsum_seen[1], tsum_out));
    tsum_seen[1] = tsum_seen[0];
    tsum_seen[0] = tsum_in;
    tsum_edges++;
    tsum_in <= tsum_in ^ {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    scan_in <= 20'($urandom);
  end

  // ============================================================
  // Cell link source
  // ============================================================

  // Controls, written by the test between clock edges
  bit           src_run           = 1'b0;
  int           src_limit         = 0;
  int           src_restart_count = 0;
  int           src_restart_beat  = 0;
  bit           rail_loss         = 1'b0;
  bit           src_no_gaps       = 1'b0;
  bit           ready_low_hold    = 1'b0;
  longint       ctrl_on_edge      = -1000;

  // State, written by the source alone
  int           src_ptr           = 0;
  int           src_idle          = 0;
  bit           src_in_event      = 1'b0;
  int           src_restart_seen  = 0;
  int           reset_edges       = 0;
  int           rail_up_edges     = 0;
  int           rail_down_edges   = 0;
  bit           rail_seen         = 1'b0;
  int           rail_rises        = 0;
  string        opening_cause     = "";
  bit           link_was_open     = 1'b0;
  int           openings_waiting [string];
  int           events_started    = 0;
  int           events_accepted   = 0;
  longint       src_accepts       = 0;
  longint       src_waits         = 0;

  always @(posedge clk) begin : cell_source
    bit accepted;
    accepted = cell_valid && cell_ready;

    // link rules at this edge
    if (cycle >= 2 && !rst_n && cell_ready)
      fail("cell_ready is 1 while rst_n is asserted");
    if (rst_n && src_in_event && !cell_ready && !rail_loss)
      fail($sformatf("cell_ready fell inside event %0d", beat_event[src_ptr]));
    if (ready_low_hold && cell_ready)
      fail("cell_ready is 1 while the partitions are off");

    // isolation sequence as the link shows it
    reset_edges = !rst_n ? 0 : reset_edges < 1000 ? reset_edges + 1 : reset_edges;
    if (vddp_good && !rail_seen) begin
      rail_up_edges = 0;
      rail_rises++;
      opening_cause = "vddp_good rose";
    end
    if (!vddp_good && rail_seen) rail_down_edges = 0;
    rail_seen = vddp_good;
    if (rail_up_edges < 1000) rail_up_edges++;
    if (rail_down_edges < 1000) rail_down_edges++;
    if (rst_n && reset_edges == 1) opening_cause = "rst_n was released";
    if (rst_n && cell_ready) begin
      if (reset_edges <= POWER_UP_RESET)
        fail($sformatf("cell_ready is 1 at edge %0d after rst_n was released, before the partition reset and clamp release", reset_edges));
      if (vddp_good && rail_up_edges <= POWER_UP_RAIL)
        fail($sformatf("cell_ready is 1 at edge %0d after vddp_good rose, before the partition reset and clamp release", rail_up_edges));
      if (cycle - ctrl_on_edge < longint'(POWER_UP_CTRL))
        fail($sformatf("cell_ready is 1 at edge %0d after the part_on write began, before the partition reset and clamp release", cycle - ctrl_on_edge + 1));
      if (!vddp_good && rail_down_edges > RAIL_CLOSE && !src_in_event)
        fail($sformatf("cell_ready is 1 at edge %0d after vddp_good fell, outside the event that was loading", rail_down_edges));
    end

    // first edge of an open link after a power-up
    if (rst_n && cell_ready && !link_was_open && opening_cause != "" && !failed) begin
      $display("%0.3f ns: cell link opens after %0s, %0s", $realtime, opening_cause,
               cell_valid ? "the beat waiting is taken at its first edge" : "no beat waiting");
      if (cell_valid) begin
        if (!openings_waiting.exists(opening_cause)) openings_waiting[opening_cause] = 0;
        openings_waiting[opening_cause]++;
      end
      opening_cause = "";
    end
    link_was_open = rst_n && cell_ready;

    // transfer
    if (cell_valid && !cell_ready) src_waits++;
    if (accepted) begin
      int e;
      e = beat_event[src_ptr];
      if (src_ptr == ev_first_beat[e]) begin
        ev_t_first[e] = cycle;
        ev_ns_first[e] = $realtime;
        events_started++;
        src_in_event = 1'b1;
      end
      if (src_ptr == ev_last_beat[e]) begin
        ev_t_last[e] = cycle;
        events_accepted++;
        src_in_event = 1'b0;
      end
      src_accepts++;
      src_ptr++;
      src_idle = src_ptr < n_beats && !src_no_gaps ? int'(in_mem[src_ptr][79:64]) : 0;
    end

    // restart after a core reset
    if (src_restart_count != src_restart_seen) begin
      src_restart_seen = src_restart_count;
      src_ptr = src_restart_beat;
      src_idle = 0;
      events_started = 0;
      events_accepted = 0;
    end
    if (!rst_n) src_in_event = 1'b0;

    // next offer
    if (!src_run) begin
      cell_valid <= 1'b0;
      cell_data <= {$urandom, $urandom};
    end else if (cell_valid && !accepted) begin
      cell_valid <= 1'b1;
    end else if (src_ptr < src_limit && src_idle == 0) begin
      cell_valid <= 1'b1;
      cell_data <= in_mem[src_ptr][63:0];
    end else begin
      if (src_ptr < src_limit) src_idle--;
      cell_valid <= 1'b0;
      cell_data <= {$urandom, $urandom};
    end
  end

  // ============================================================
  // Cluster link sink and checker
  // ============================================================

  int           sink_mode         = SINK_ALWAYS;
  int           sink_left         = 0;
  bit           sink_level        = 1'b1;
  int           mon_restart_count = 0;
  int           mon_restart_event = 0;

  int           mon_restart_seen  = 0;
  int           mon_event         = 0;
  int           mon_beat          = 0;
  int           mon_base          = 0;
  int           clusters_seen     = 0;
  int           discards_seen     = 0;
  longint       mon_takes         = 0;
  longint       mon_stalls        = 0;
  bit           sink_stalled      = 1'b0;
  logic [63:0]  stalled_data      = '0;

  function automatic logic [63:0] discard_record(input int number);
    logic [63:0] record;
    record = '0;
    record[63] = 1'b1;
    record[62] = 1'b1;
    record[45:38] = 8'(number);
    return record;
  endfunction

  task automatic take_beat(input logic [63:0] beat);
    int          e;
    int          number;
    logic [63:0] expected;

    if (mon_event >= n_events)
      fail($sformatf("cluster link sent a record after the last expected event: %h  %s", beat, decode(beat)));
    e = mon_event;
    number = (e - mon_base) & 255;

    if (mon_beat == 0 && beat[63] && beat[62] && ev_disposition[e] != NORMAL) begin
      expected = discard_record(number);
    end else if (ev_disposition[e] == DISCARD) begin
      expected = discard_record(number);
    end else begin
      expected = out_mem[ev_out_first[e] + mon_beat];
      if (expected[63]) expected[45:38] = 8'(number);
    end

    if (beat !== expected) begin
      $display("%0.3f ns: cluster link mismatch in case event %0d (link event %0d), record %0d of the event",
               $realtime, e, number, mon_beat);
      $display("  expected %h  %s", expected, decode(expected));
      $display("  received %h  %s", beat, decode(beat));
      fail("cluster record differs from the model");
    end

    mon_takes++;
    if (!beat[63]) begin
      clusters_seen++;
      mon_beat++;
    end else begin
      if (beat[62]) discards_seen++;
      if (verbose) $display("%0.3f ns: event %0d (link event %0d) done, %0d records", $realtime, e, number, mon_beat + 1);
      mon_event++;
      mon_beat = 0;
    end
  endtask

  function automatic bit next_sink_level();
    if (sink_mode == SINK_ALWAYS) return 1'b1;
    if (sink_mode == SINK_HOLD) return 1'b0;
    if (sink_left == 0) begin
      int pick;
      pick = int'($urandom % 100);
      if (sink_mode == SINK_HEAVY && pick < 4) begin
        sink_level = 1'b0;
        sink_left = 300 + int'($urandom % 1200);
      end else if (pick < 50) begin
        sink_level = 1'b0;
        sink_left = 1 + int'($urandom % (sink_mode == SINK_HEAVY ? 12 : 3));
      end else begin
        sink_level = 1'b1;
        sink_left = 1 + int'($urandom % 40);
      end
    end
    sink_left--;
    return sink_level;
  endfunction

  always @(posedge clk) begin : cluster_sink
    if (mon_restart_count != mon_restart_seen) begin
      mon_restart_seen = mon_restart_count;
      mon_event = mon_restart_event;
      mon_beat = 0;
      mon_base = mon_restart_event;
      clusters_seen = 0;
      discards_seen = 0;
    end

    if (cycle >= 2 && !rst_n && cluster_valid)
      fail("cluster_valid is 1 while rst_n is asserted");
    if (rst_n && sink_stalled) begin
      if (!cluster_valid)
        fail("cluster_valid fell without a transfer");
      else if (cluster_data !== stalled_data)
        fail($sformatf("cluster_data changed from %h to %h while cluster_ready was 0", stalled_data, cluster_data));
    end

    if (rst_n && cluster_valid && cluster_ready) take_beat(cluster_data);

    // Heavy sinking also stops the link for 80 cycles once an event's
    // second-last cluster record is next, so that the end record waits
    // behind two held records.
    if (sink_mode == SINK_HEAVY && rst_n && cluster_valid && cluster_ready && mon_event < n_events &&
        ev_disposition[mon_event] == NORMAL && mon_beat == ev_out_count[mon_event] - 3) begin
      sink_level = 1'b0;
      sink_left = 80;
    end

    sink_stalled = rst_n && cluster_valid && !cluster_ready;
    if (sink_stalled) mon_stalls++;
    stalled_data = cluster_data;
    cluster_ready <= next_sink_level();
  end

  // ============================================================
  // APB rules and master
  // ============================================================

  int           rst_low_pclk = 0;

  always @(posedge pclk) begin : apb_rules
    if (!presetn && pready && $realtime > pclk_phase_ns + pclk_period_ns)
      fail("pready is 1 while presetn is asserted");
    if (rst_low_pclk >= 3 && psel && penable && pready)
      fail("an APB access completed while rst_n was asserted");
    rst_low_pclk = rst_n ? 0 : rst_low_pclk + 1;
  end

  // Signals change on the falling edge of pclk. With now set, the setup phase
  // starts at once, so that the first rising edge already samples it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit now, output logic [31:0] rdata, output bit error, output bit done);
    int waits;
    done = 1'b0;
    error = 1'b0;
    rdata = '0;
    if (!now) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    @(negedge pclk);
    if (presetn) begin
      penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (pready) begin
          done = 1'b1;
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT)
          fail($sformatf("APB access to 0x%03h gets no pready after %0d pclk cycles", address, waits));
      end
      rdata = prdata;
      error = pslverr;
      if (done && waits < 2)
        fail($sformatf("APB access to 0x%03h took %0d pclk cycles, fewer than four", address, waits + 2));
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom);
  endtask

  // STATUS.on means that the clamps are released, so it must read 0 while
  // the rail is down and before the power-up sequence can have finished.
  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit done;
    bit rail_down;
    int rises;
    rail_down = !vddp_good && rail_down_edges > RAIL_CLOSE;
    rises = rail_rises;
    apb_access(1'b0, address, '0, 1'b0, value, error, done);
    if (!done) fail($sformatf("APB read of 0x%03h was abandoned", address));
    if (error) fail($sformatf("APB read of 0x%03h returned pslverr", address));
    if (address[11:2] == REG_STATUS[11:2] && (value & STATUS_ON) != 0) begin
      if (rail_down && rail_rises == rises)
        fail("STATUS.on reads 1 in an access that began after the clamps had to assert on a vddp_good fall");
      if (vddp_good && rail_up_edges <= POWER_UP_RAIL)
        fail($sformatf("STATUS.on reads 1 at edge %0d after vddp_good rose, before the clamp release", rail_up_edges));
      if (reset_edges <= POWER_UP_RESET)
        fail($sformatf("STATUS.on reads 1 at edge %0d after rst_n was released, before the clamp release", reset_edges));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_access(1'b1, address, value, 1'b0, rdata, error, done);
    if (!done) fail($sformatf("APB write of 0x%03h was abandoned", address));
    if (error) fail($sformatf("APB write of 0x%03h returned pslverr", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_access(write, address, 32'($urandom), 1'b0, rdata, error, done);
    if (!done || !error)
      fail($sformatf("APB %0s of unmapped address 0x%03h completed without pslverr", write ? "write" : "read", address));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("STATUS stays 0x%0h, waiting for %s", status, what));
  endtask

  // ============================================================
  // Waits
  // ============================================================

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int progress(input bit output_side);
    return output_side ? mon_event : src_ptr;
  endfunction

  task automatic wait_progress(input bit output_side, input int target);
    longint last;
    int     idle;
    last = src_accepts + mon_takes;
    idle = 0;
    while (progress(output_side) < target && !failed) begin
      @(negedge clk);
      if (src_accepts + mon_takes != last) begin
        last = src_accepts + mon_takes;
        idle = 0;
      end else begin
        idle++;
        if (idle > STALL_LIMIT)
          fail($sformatf("no link activity for %0d cycles while waiting for %s %0d (at %0d)", idle,
                         output_side ? "the records of event" : "cell beat", target - 1, progress(output_side)));
      end
    end
  endtask

  task automatic wait_output(input int events);
    wait_progress(1'b1, events);
  endtask

  task automatic wait_beats(input int beats);
    wait_progress(1'b0, beats);
  endtask

  // ============================================================
  // Block control
  // ============================================================

  task automatic bring_up();
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_clk(10);
    @(negedge pclk);
    presetn = 1'b1;
    #(pclk_period_ns / 3.0);
    rst_n = 1'b1;
    wait_status(STATUS_ON, STATUS_ON, "STATUS.on after reset");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    reg_expect(REG_STATUS, STATUS_ON | STATUS_VDDP, "STATUS");
  endtask

  task automatic register_checks();
    reg_expect(12'h003, ID_VALUE, "ID through paddr[1:0] = 3");
    reg_write(12'h006, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writing all ones");
    reg_expect_error(1'b0, 12'h024);
    reg_expect_error(1'b0, 12'hFFC);
    reg_expect_error(1'b1, 12'h404);
    reg_expect_error(1'b1, 12'h804);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writes to unmapped addresses");
    reg_write(REG_FLAGS, 32'hFFFF_FFFF);
    reg_expect(REG_FLAGS, 32'h0, "FLAGS");
    reg_expect(REG_DISCARDS, 32'h0, "DISCARDS");
  endtask

  task automatic start_source(input int limit);
    @(negedge clk);
    src_limit = limit;
    src_run = 1'b1;
  endtask

  task automatic check_counters(input int first_event);
    int drop_range;
    int drop_full;
    drop_range = 0;
    drop_full = 0;
    for (int e = first_event; e < n_events; e++) begin
      drop_range += ev_drop_range[e];
      drop_full += ev_drop_full[e];
    end
    reg_expect(REG_EVENTS, 32'(events_accepted), "EVENTS");
    reg_expect(REG_CLUSTERS, 32'(clusters_seen), "CLUSTERS");
    reg_expect(REG_DROP_RANGE, 32'(drop_range), "DROP_RANGE");
    reg_expect(REG_DROP_FULL, 32'(drop_full), "DROP_FULL");
    reg_expect(REG_DISCARDS, 32'(discards_seen), "DISCARDS");
    $display("counters: EVENTS %0d, CLUSTERS %0d, DROP_RANGE %0d, DROP_FULL %0d, DISCARDS %0d",
             events_accepted, clusters_seen, drop_range, drop_full, discards_seen);
  endtask

  // Each power-up must have found a beat waiting, taken at the link's first
  // open edge, as often as the run asks.
  task automatic expect_openings(input string cause, input int count);
    int seen;
    seen = openings_waiting.exists(cause) ? openings_waiting[cause] : 0;
    if (seen < count)
      fail($sformatf("cell link opened %0d times after %0s with a beat waiting, the run needs %0d", seen, cause, count));
  endtask

  task automatic finish_run();
    wait_output(n_events);
    wait_clk(300);
    if (failed) return;
    foreach (openings_waiting[cause])
      $display("beats taken at the first open edge after %0s: %0d", cause, openings_waiting[cause]);
    $display("links: %0d cycles with a cell beat waiting, %0d cycles with a cluster record stalled", src_waits, mon_stalls);
    $display("test %s: %0d events, %0d cluster records checked, %0d discarded", test_name, n_events, clusters_seen, discards_seen);
    $display("BENCH PASS");
    $finish;
  endtask

  // ============================================================
  // Core reset
  // ============================================================

  task automatic core_reset_begin(input int restart_event);
    @(negedge clk);
    rst_n = 1'b0;
    src_run = 1'b0;
    src_restart_beat = ev_first_beat[restart_event];
    src_restart_count++;
    mon_restart_event = restart_event;
    mon_restart_count++;
    $display("%0.3f ns: rst_n asserted in event %0d with the records of event %0d next, restart from event %0d",
             $realtime, beat_event[src_ptr], mon_event, restart_event);
  endtask

  task automatic run_core_reset();
    int          first;
    int          second;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    real         release_ns;
    real         done_ns;

    if (n_events < 7) fail("reset case needs at least seven events");
    first = n_events / 3 > 2 ? n_events / 3 : 2;
    second = first + 3;

    start_source(n_beats);
    sink_mode = SINK_ALWAYS;

    // reset in the middle of an event, APB access in the first pclk cycle after it
    wait_beats(ev_first_beat[first] + (ev_last_beat[first] - ev_first_beat[first]) / 2);
    core_reset_begin(first);
    wait_clk(12);
    @(negedge pclk);
    rst_n = 1'b1;
    src_run = 1'b1;
    apb_access(1'b0, REG_ID, '0, 1'b1, rdata, error, done);
    if (!done || error || rdata !== ID_VALUE)
      fail($sformatf("ID read in the first pclk cycle after rst_n: done %0d, pslverr %0d, data 0x%08h", done, error, rdata));
    reg_expect(REG_CTRL, 32'h1, "CTRL after rst_n");

    // reset with an access waiting
    wait_beats(ev_first_beat[second] + (ev_last_beat[second] - ev_first_beat[second]) / 2);
    core_reset_begin(second);
    wait_clk(3);
    fork
      begin
        apb_access(1'b0, REG_CTRL, '0, 1'b0, rdata, error, done);
        done_ns = $realtime;
      end
      begin
        repeat (8) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
        src_run = 1'b1;
        release_ns = $realtime;
      end
    join
    if (!done || error || rdata !== 32'h1)
      fail($sformatf("CTRL read across rst_n: done %0d, pslverr %0d, data 0x%08h", done, error, rdata));
    if (done_ns < release_ns)
      fail("APB access completed before rst_n was released");

    wait_output(n_events);
    check_counters(second);
    reg_expect(REG_STATUS, STATUS_ON | STATUS_VDDP, "STATUS");
    expect_openings("rst_n was released", 2);
  endtask

  // ============================================================
  // APB reset
  // ============================================================

  task automatic apb_reset_during_access(input int depth);
    logic [31:0] rdata;
    bit          error;
    bit          done;

    @(posedge pclk);
    fork
      apb_access(1'b0, REG_EVENTS, '0, 1'b0, rdata, error, done);
      begin
        repeat (depth) @(posedge pclk);
        #(0.7 * pclk_period_ns);
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
      end
    join
    if (done) fail($sformatf("APB access completed although presetn was asserted %0d pclk cycles into it", depth));
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    if (depth % 2 == 0) begin
      apb_access(1'b0, REG_ID, '0, 1'b1, rdata, error, done);
      if (!done || error || rdata !== ID_VALUE)
        fail($sformatf("ID read in the first pclk cycle after presetn: done %0d, pslverr %0d, data 0x%08h", done, error, rdata));
    end else begin
      apb_access(1'b1, REG_CTRL, 32'h1, 1'b1, rdata, error, done);
      if (!done || error)
        fail($sformatf("CTRL write in the first pclk cycle after presetn: done %0d, pslverr %0d", done, error));
      reg_expect(REG_CTRL, 32'h1, "CTRL after presetn");
    end
  endtask

  task automatic counters_in_range();
    logic [31:0] events;
    logic [31:0] clusters;
    int          low_events;
    int          high_events;
    int          low_clusters;
    int          high_clusters;

    low_events = events_accepted;
    low_clusters = clusters_seen;
    reg_read(REG_EVENTS, events);
    high_events = events_started;
    reg_read(REG_CLUSTERS, clusters);
    high_clusters = clusters_seen;
    if (int'(events) < low_events - 1 || int'(events) > high_events)
      fail($sformatf("EVENTS reads %0d during traffic, outside %0d to %0d", events, low_events - 1, high_events));
    if (int'(clusters) < low_clusters - 1 || int'(clusters) > high_clusters)
      fail($sformatf("CLUSTERS reads %0d during traffic, outside %0d to %0d", clusters, low_clusters - 1, high_clusters));
  endtask

  task automatic run_apb_reset();
    int middle;
    middle = n_events / 2;
    sink_mode = SINK_LIGHT;

    // first half with resets during accesses
    start_source(ev_last_beat[middle - 1] + 1);
    wait_beats(ev_first_beat[1] + 4);
    for (int depth = 0; depth < 4; depth++) begin
      apb_reset_during_access(depth);
      counters_in_range();
    end

    // counters with the link idle
    wait_output(middle);
    wait_clk(50);
    reg_expect(REG_EVENTS, 32'(events_accepted), "EVENTS with the link idle");
    reg_expect(REG_CLUSTERS, 32'(clusters_seen), "CLUSTERS with the link idle");
    if (events_accepted != middle) fail("source did not stop at the middle event");

    // second half
    start_source(n_beats);
    wait_beats(ev_first_beat[middle] + 2);
    apb_reset_during_access(1);
    apb_reset_during_access(2);
    wait_output(n_events);
    check_counters(0);
  endtask

  // ============================================================
  // Partition power
  // ============================================================

  task automatic run_power();
    int     loss;
    int     cycle_event;
    longint loss_cycle;
    int     beats;

    if (n_events < 7) fail("power case needs at least seven events");
    loss = n_events * 3 / 8 > 2 ? n_events * 3 / 8 : 2;
    cycle_event = (loss + 1 + n_events) / 2 > loss + 2 ? (loss + 1 + n_events) / 2 : loss + 2;
    beats = ev_last_beat[loss] - ev_first_beat[loss] + 1;
    if (beats < 8) fail("power case: the rail-loss event is too short");

    start_source(n_beats);

    // rail loss in the middle of an event
    wait_beats(ev_first_beat[loss] + 1);
    while (src_ptr < ev_first_beat[loss] + beats / 2 && cycle - ev_t_first[loss] < 150) @(negedge clk);
    @(negedge clk);
    #(clk_period_ns / 4.0);
    vddp_good = 1'b0;
    rail_loss = 1'b1;
    src_no_gaps = 1'b1;
    loss_cycle = cycle;
    ev_disposition[loss] = DISCARD;
    if (ev_stored[loss - 1] > 0 && loss_cycle - ev_t_last[loss - 1] < 330)
      ev_disposition[loss - 1] = DISCARD;
    else
      ev_disposition[loss - 1] = EITHER;
    $display("%0.3f ns: vddp_good falls in event %0d at beat %0d of %0d with the records of event %0d next",
             $realtime, loss, src_ptr - ev_first_beat[loss], beats, mon_event);

    // rest of the loading event is taken, then the link stays closed, and
    // STATUS read at once must already show the clamps asserted
    fork
      begin
        logic [31:0] status;
        wait_clk(RAIL_CLOSE + 1);
        reg_read(REG_STATUS, status);
      end
      wait_beats(ev_last_beat[loss] + 1);
    join
    @(negedge clk);
    ready_low_hold = 1'b1;
    wait_output(loss + 1);
    wait_clk(200);
    reg_expect(REG_STATUS, STATUS_OFF | STATUS_LOST, "STATUS after the rail loss");
    reg_expect(REG_FLAGS, 32'h1, "FLAGS after the rail loss");
    reg_expect(REG_DISCARDS, 32'(discards_seen), "DISCARDS after the rail loss");
    if (discards_seen < 1 + int'(ev_disposition[loss - 1] == DISCARD))
      fail("rail loss discarded too few events");
    if (src_ptr != ev_last_beat[loss] + 1) fail("cell link took a beat while the partitions were off");

    // rail returns with part_on still 1
    @(negedge clk);
    vddp_good = 1'b1;
    ready_low_hold = 1'b0;
    wait_status(STATUS_ON, STATUS_ON, "STATUS.on after the rail returns");
    @(negedge clk);
    rail_loss = 1'b0;
    src_no_gaps = 1'b0;
    reg_expect(REG_STATUS, STATUS_ON | STATUS_VDDP | STATUS_LOST, "STATUS after the rail returns");
    reg_write(REG_FLAGS, 32'h1);
    reg_expect(REG_FLAGS, 32'h0, "FLAGS after clearing");
    reg_expect(REG_STATUS, STATUS_ON | STATUS_VDDP, "STATUS after clearing FLAGS");

    // normal power cycle in mid-traffic
    wait_beats(ev_first_beat[cycle_event] + 1);
    reg_write(REG_CTRL, 32'h0);
    while (src_in_event) @(negedge clk);
    wait_clk(3);
    if (src_in_event) fail("cell link started an event after part_on was written 0");
    ready_low_hold = 1'b1;
    wait_status(STATUS_OFF, STATUS_OFF, "STATUS.off after part_on = 0");
    reg_expect(REG_STATUS, STATUS_OFF | STATUS_VDDP, "STATUS with the partitions off");
    wait_output(events_accepted);
    $display("%0.3f ns: partitions off after event %0d", $realtime, events_accepted - 1);
    @(negedge clk);
    vddp_good = 1'b0;
    wait_clk(300);
    reg_expect(REG_STATUS, STATUS_OFF, "STATUS with the rail down");
    @(negedge clk);
    vddp_good = 1'b1;
    wait_clk(100);
    reg_expect(REG_STATUS, STATUS_OFF | STATUS_VDDP, "STATUS with the rail up and part_on = 0");
    @(negedge clk);
    ready_low_hold = 1'b0;
    ctrl_on_edge = cycle;
    opening_cause = "part_on was written 1";
    reg_write(REG_CTRL, 32'h1);
    wait_status(STATUS_ON, STATUS_ON, "STATUS.on after part_on = 1");

    wait_output(n_events);
    wait_clk(50);
    reg_expect(REG_EVENTS, 32'(events_accepted), "EVENTS at the end");
    reg_expect(REG_CLUSTERS, 32'(clusters_seen), "CLUSTERS at the end");
    reg_expect(REG_DISCARDS, 32'(discards_seen), "DISCARDS at the end");
    reg_expect(REG_FLAGS, 32'h0, "FLAGS at the end");
    expect_openings("vddp_good rose", 1);
    expect_openings("part_on was written 1", 1);
  endtask

  // Event k loads alone once event k - 1 has been sent, and no event loads
  // while it iterates, so its credit phases fall at fixed offsets from its last
  // beat. Event k + 1 is let in halfway through k's iterations for the loading
  // loss, and so that its first beat comes six cycles ahead of the collected
  // loss, after k's credit sweep has read its cells. The collecting loss
  // leaves at least eight records to come and the collected one falls two
  // cycles after the last, so either one fails if the offsets drift.
  task automatic run_rail_credits();
    string  names     [5] = '{"iterating", "iterating", "in its credit sweep", "collecting its credit records",
                              "with its credit records collected"};
    longint t_last;
    int     phase;
    int     resume;
    int     target;
    int     first_lost;
    int     lost;
    int     later_lost;
    int     loading_drops;

    if (n_events < 18) fail("rail_credits case needs at least eighteen events");
    resume = 0;
    lost = 0;
    later_lost = 0;
    loading_drops = 0;
    start_source(0);

    for (int k = 0; k < 5; k++) begin
      phase = k;

      // target after one normal event since the resume
      target = -1;
      for (int e = resume + 1; e + 3 < n_events && target < 0; e++)
        if (ev_seeded[e] == 4 && ev_out_count[e] > 1 && ev_last_beat[e + 1] - ev_first_beat[e + 1] >= 16) target = e;
      if (target < 0) fail($sformatf("rail_credits case has no event for rail loss %0d after event %0d", k, resume));

      // event k loads alone
      src_limit = ev_first_beat[target];
      wait_output(target);
      wait_clk(20);
      src_limit = ev_last_beat[target] + 1;
      wait_beats(ev_last_beat[target] + 1);
      t_last = ev_t_last[target];

      // rail loss at its offset from the last beat
      case (phase)
        LOSS_LOADING: begin
          while (cycle < t_last + longint'(LOSS_AFTER_LAST[LOSS_ITERATING])) @(negedge clk);
          src_limit = n_beats;
          wait_beats((ev_first_beat[target + 1] + ev_last_beat[target + 1] + 1) / 2);
        end
        LOSS_COLLECTED: begin
          while (cycle < t_last + longint'(LOSS_AFTER_LAST[phase] - 6 - int'(in_mem[ev_first_beat[target + 1]][79:64]))) @(negedge clk);
          src_limit = n_beats;
          while (cycle < t_last + longint'(LOSS_AFTER_LAST[phase])) @(negedge clk);
        end
        default:
          while (cycle < t_last + longint'(LOSS_AFTER_LAST[phase])) @(negedge clk);
      endcase
      if (mon_event > target) fail($sformatf("end record of event %0d was sent before its rail loss", target));
      if ((phase == LOSS_LOADING || phase == LOSS_COLLECTED) && !src_in_event)
        fail($sformatf("event %0d is not loading at the rail loss", target + 1));
      #(clk_period_ns / 4.0);
      vddp_good = 1'b0;
      rail_loss = 1'b1;
      src_no_gaps = 1'b1;
      first_lost = phase == LOSS_COLLECTED ? target + 1 : target;
      src_limit = n_beats;
      if (src_in_event) loading_drops++;
      $display("%0.3f ns: rail loss %0d, vddp_good falls %0d cycles after the last beat of event %0d, event %0d %0s, %0s",
               $realtime, k, cycle - t_last, target, target, names[phase],
               src_in_event ? $sformatf("event %0d loading at beat %0d", events_started - 1, src_ptr - ev_first_beat[events_started - 1])
                            : "no event loading");

      // every event started before the link closes is lost
      for (int i = 0; i < 8 || src_in_event; i++) begin
        for (int e = first_lost; e < events_started; e++) ev_disposition[e] = DISCARD;
        if (i > STALL_LIMIT) fail("the loading event never ended after the rail loss");
        @(negedge clk);
      end
      for (int e = first_lost; e < events_started; e++) ev_disposition[e] = DISCARD;
      ready_low_hold = 1'b1;
      lost += events_started - first_lost;
      later_lost += events_started - target - 1;
      $display("%0.3f ns: events %0d to %0d expected discarded, event %0d expected %0s",
               $realtime, first_lost, events_started - 1, target, first_lost == target ? "discarded" : "sent normally");

      // end records while the rail is down
      wait_output(events_started);
      wait_clk(200);
      if (discards_seen != lost)
        fail($sformatf("%0d discarded end records after rail loss %0d, expected %0d", discards_seen, k, lost));
      reg_expect(REG_STATUS, STATUS_OFF | STATUS_LOST, "STATUS after the rail loss");
      reg_expect(REG_FLAGS, 32'h1, "FLAGS after the rail loss");
      reg_expect(REG_DISCARDS, 32'(lost), "DISCARDS after the rail loss");

      // power-up, traffic resumes with the next event
      @(negedge clk);
      vddp_good = 1'b1;
      ready_low_hold = 1'b0;
      resume = events_started;
      wait_status(STATUS_ON, STATUS_ON, "STATUS.on after the rail returns");
      @(negedge clk);
      rail_loss = 1'b0;
      src_no_gaps = 1'b0;
      reg_expect(REG_STATUS, STATUS_ON | STATUS_VDDP | STATUS_LOST, "STATUS after the rail returns");
      reg_write(REG_FLAGS, 32'h1);
      reg_expect(REG_FLAGS, 32'h0, "FLAGS after clearing");
      reg_expect(REG_STATUS, STATUS_ON | STATUS_VDDP, "STATUS after clearing FLAGS");
    end

    // remaining events
    wait_output(n_events);
    wait_clk(50);
    if (later_lost < 2 || loading_drops < 2)
      fail($sformatf("rail losses met %0d later events and %0d loading events, the run needs two of each", later_lost, loading_drops));
    reg_expect(REG_EVENTS, 32'(events_accepted), "EVENTS at the end");
    reg_expect(REG_CLUSTERS, 32'(clusters_seen), "CLUSTERS at the end");
    reg_expect(REG_DISCARDS, 32'(lost), "DISCARDS at the end");
    reg_expect(REG_FLAGS, 32'h0, "FLAGS at the end");
    reg_expect(REG_STATUS, STATUS_ON | STATUS_VDDP, "STATUS at the end");
    $display("rail losses: %0d events discarded, %0d of them after the event in its credit phase, %0d with an event loading",
             lost, later_lost, loading_drops);
    expect_openings("vddp_good rose", 5);
  endtask

  // The link is idle and on before each loss. The first beat of the next
  // event is offered at one edge of the sweep, and the rest follow at once.
  // An event that began by edge RAIL_CLOSE is dropped and discarded, and
  // one not yet begun must wait for the power-up and is then sent.
  task automatic run_rail_start();
    int     e;
    int     last;
    int     first_edge;
    int     lost;
    int     waiting;
    bit     taken;
    longint edge_zero;

    if (n_events < START_LAST - START_FIRST + 3) fail("rail_start case has too few events for the sweep");
    lost = 0;
    waiting = 0;
    src_no_gaps = 1'b1;
    start_source(0);

    for (int offset = START_FIRST; offset <= START_LAST; offset++) begin
      e = events_started;

      // block idle and on
      wait_output(e);
      wait_clk(30);
      reg_expect(REG_STATUS, STATUS_ON | STATUS_VDDP, "STATUS before the rail loss");
      @(negedge clk);
      if (!cell_ready) fail("cell_ready is 0 with the block idle and on");

      // Negedge k precedes edge k + 1. A limit raised at negedge k is
      // offered from edge k + 1 and can be taken at edge k + 2. An event
      // not begun by negedge RAIL_CLOSE must wait for the power-up, which
      // the rail-down check of the cell source holds from the next edge.
      last = offset - 2 > RAIL_CLOSE ? offset - 2 : RAIL_CLOSE;
      for (int k = offset - 2 < 0 ? offset - 2 : 0; k <= last; k++) begin
        if (k == offset - 2) src_limit = ev_last_beat[e] + 1;
        if (k == 0) begin
          edge_zero = cycle - 1;
          #(clk_period_ns / 4.0);
          vddp_good = 1'b0;
          rail_loss = 1'b1;
        end
        if (k == RAIL_CLOSE) taken = events_started > e;
        if (k < last) @(negedge clk);
      end

      // disposition from the edge that took the first beat
      first_edge = taken ? int'(ev_t_first[e] - edge_zero) : 0;
      $display("%0.3f ns: rail loss %0d, first beat of event %0d offered at edge %0d from the fall, %0s",
               $realtime, offset - START_FIRST, e, offset,
               taken ? $sformatf("taken at edge %0d, expected discarded", first_edge)
                     : "not taken, expected sent after the power-up");
      if (taken) begin
        ev_disposition[e] = DISCARD;
        lost++;
        wait_beats(ev_last_beat[e] + 1);
      end else begin
        waiting++;
      end
      @(negedge clk);
      ready_low_hold = 1'b1;

      // rail returns with part_on still 1
      while (cycle - edge_zero < longint'(START_RAIL_UP)) @(negedge clk);
      if (src_ptr != ev_last_beat[e] + 1 && src_ptr != ev_first_beat[e])
        fail($sformatf("event %0d is still loading when the rail returns", e));
      vddp_good = 1'b1;
      ready_low_hold = 1'b0;
      wait_status(STATUS_ON, STATUS_ON, "STATUS.on after the rail returns");
      @(negedge clk);
      rail_loss = 1'b0;

      // the event's own records, discarded or sent
      wait_output(e + 1);
      if (discards_seen != lost)
        fail($sformatf("%0d discarded end records after rail loss %0d, expected %0d", discards_seen,
                       offset - START_FIRST, lost));
      reg_expect(REG_DISCARDS, 32'(lost), "DISCARDS after the rail loss");
      reg_expect(REG_FLAGS, 32'h1, "FLAGS after the rail loss");
      reg_write(REG_FLAGS, 32'h1);
      reg_expect(REG_FLAGS, 32'h0, "FLAGS after clearing");
    end

    // remaining events without a loss
    @(negedge clk);
    src_limit = n_beats;
    wait_output(n_events);
    wait_clk(50);
    check_counters(0);
    reg_expect(REG_STATUS, STATUS_ON | STATUS_VDDP, "STATUS at the end");
    $display("rail start sweep: %0d events discarded, %0d sent after the power-up", lost, waiting);
    expect_openings("vddp_good rose", waiting);
  endtask

  task automatic run_sumonly();
    logic [31:0] status;

    // partitions off, rail down
    reg_write(REG_CTRL, 32'h0);
    wait_status(STATUS_OFF, STATUS_OFF, "STATUS.off after part_on = 0");
    @(negedge clk);
    ready_low_hold = 1'b1;
    vddp_good = 1'b0;
    start_source(n_beats);
    for (int i = 0; i < 8; i++) begin
      wait_clk(500);
      reg_expect(REG_STATUS, STATUS_OFF, "STATUS in sum-only running");
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL in sum-only running");
    if (src_ptr != 0) fail("cell link took a beat in sum-only running");

    // partitions back
    @(negedge clk);
    vddp_good = 1'b1;
    wait_clk(100);
    reg_expect(REG_STATUS, STATUS_OFF | STATUS_VDDP, "STATUS with the rail up and part_on = 0");
    @(negedge clk);
    ready_low_hold = 1'b0;
    ctrl_on_edge = cycle;
    opening_cause = "part_on was written 1";
    reg_write(REG_CTRL, 32'h1);
    wait_status(STATUS_ON, STATUS_ON, "STATUS.on after part_on = 1");
    wait_output(n_events);
    check_counters(0);
    expect_openings("part_on was written 1", 1);
  endtask

  // ============================================================
  // Straight runs and workload figures
  // ============================================================

  task automatic report_workload();
    longint total;
    longint longest;
    longint intervals;
    int     pick;
    real    start_ns;
    real    end_ns;

    if (n_events < 4) fail("workload case needs at least four events");
    intervals = longint'(n_events - 2);
    total = ev_t_first[n_events - 1] - ev_t_first[1];
    longest = 0;
    for (int e = 1; e < n_events - 1; e++) begin
      if (verbose) $display("event %0d to %0d: %0d cycles", e, e + 1, ev_t_first[e + 1] - ev_t_first[e]);
      if (ev_t_first[e + 1] - ev_t_first[e] > longest) longest = ev_t_first[e + 1] - ev_t_first[e];
    end
    $display("event interval: mean %0.1f, longest %0d cycles over %0d events",
             real'(total) / real'(intervals), longest, intervals);
    $display("FIGURE event_cycles %0d", (total + intervals / 2) / intervals);
    $display("FIGURE event_cycles_longest %0d", longest);
    if (total > longint'(EVENT_LIMIT) * intervals)
      fail($sformatf("mean event interval %0.1f cycles is over the limit of %0d", real'(total) / real'(intervals), EVENT_LIMIT));

    // full load: event k iterates with every lane seeded while event k + 1 loads
    pick = -1;
    for (int k = 1; k + 1 < n_events; k++) begin
      if (ev_seeded[k] == 4 && ev_gaps[k + 1] == 0 && ev_last_beat[k + 1] - ev_first_beat[k + 1] >= 300)
        if (pick < 0 || (k - n_events / 2) * (k - n_events / 2) < (pick - n_events / 2) * (pick - n_events / 2))
          pick = k;
    end
    if (pick < 0) fail("workload case has no event pair for the full-load window");
    start_ns = ev_ns_first[pick + 1] + 32 * clk_period_ns;
    end_ns = ev_ns_first[pick + 1] + 288 * clk_period_ns;
    $display("full load: event %0d iterates while event %0d loads", pick, pick + 1);
    $display("FIGURE full_load_start_ns %0d", longint'($ceil(start_ns)));
    $display("FIGURE full_load_end_ns %0d", longint'($floor(end_ns)));
  endtask

  // The cluster link is held long enough for the queues of any design to
  // fill, and the cell link must then stop taking beats.
  task automatic hold_cluster_link();
    int held_at;
    if (n_events < 4) fail("backpressure case needs at least four events");
    wait_beats(ev_first_beat[2] + 1);
    @(negedge clk);
    sink_mode = SINK_HOLD;
    wait_clk(3000);
    held_at = src_ptr;
    wait_clk(1000);
    if (src_ptr != held_at || src_ptr >= n_beats)
      fail($sformatf("cell link still takes beats after %0d cycles of cluster_ready at 0", 4000));
    $display("%0.3f ns: cluster link held for 4000 cycles, cell link stopped at beat %0d of %0d", $realtime, src_ptr, n_beats);
    @(negedge clk);
    sink_mode = SINK_HEAVY;
  endtask

  // An event offered without idle cycles after an event of two or more
  // beats that itself followed PAIR_SETTLE idle cycles finds both halves
  // free, so it must be taken at the edge after that event's last beat.
  task automatic check_back_to_back();
    int pairs;
    pairs = 0;
    for (int e = 1; e < n_events; e++) begin
      if (in_mem[ev_first_beat[e]][79:64] == 0 && ev_last_beat[e - 1] > ev_first_beat[e - 1] &&
          int'(in_mem[ev_first_beat[e - 1]][79:64]) >= PAIR_SETTLE) begin
        pairs++;
        if (ev_t_first[e] != ev_t_last[e - 1] + 1)
          fail($sformatf("event %0d was taken %0d cycles after the last beat of event %0d, not at the next edge",
                         e, ev_t_first[e] - ev_t_last[e - 1], e - 1));
      end
    end
    if (pairs < 8) fail($sformatf("backtoback case has %0d back-to-back pairs, the run needs eight", pairs));
    $display("back to back: %0d events taken at the edge after the last beat of the event before", pairs);
  endtask

  task automatic run_straight();
    register_checks();
    start_source(n_beats);
    if (test_name == "backpressure") hold_cluster_link();
    wait_output(n_events);
    wait_clk(50);
    check_counters(0);
    reg_expect(REG_STATUS, STATUS_ON | STATUS_VDDP, "STATUS at the end");
    if (test_name == "workload") report_workload();
    if (test_name == "backtoback") check_back_to_back();
  endtask

  // ============================================================
  // Watchdog
  // ============================================================

  task automatic watchdog();
    real limit_ns;
    limit_ns = 200_000.0 + 12.0 * clk_period_ns * (n_beats + EVENT_LIMIT * n_events);
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
  endtask

  // ============================================================
  // Test sequence
  // ============================================================

  initial begin : main
    int seed;
    int name_sum;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    case (test_name)
      "core_reset", "apb_reset": case_name = "reset";
      "rail_credits":            case_name = "random";
      default:                   case_name = test_name;
    endcase
    name_sum = 0;
    for (int i = 0; i < test_name.len(); i++) name_sum += int'(test_name[i]);
    pclk_phase_ns = 0.37 * real'(name_sum % 89);
    tsum_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    $display("test %s, clk %0.3f ns, pclk %0.4f ns from %0.2f ns", test_name, clk_period_ns, pclk_period_ns, pclk_phase_ns);

    load_case();
    fork
      run_clk();
      run_pclk();
      watchdog();
    join_none

    case (test_name)
      "backpressure":           sink_mode = SINK_HEAVY;
      "random", "rail_credits": sink_mode = SINK_LIGHT;
      default:                  sink_mode = SINK_ALWAYS;
    endcase

    bring_up();
    case (test_name)
      "smoke", "workload", "random", "backpressure", "fullbins", "edges", "modes", "zeroweight",
      "sweep_writes", "bincounts", "backtoback":
        run_straight();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "power":        run_power();
      "rail_credits": run_rail_credits();
      "rail_start":   run_rail_start();
      "sumonly":      run_sumonly();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
