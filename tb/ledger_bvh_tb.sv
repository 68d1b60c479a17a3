// ----------------------------------------------------------------------------
// ledger_bvh_tb.sv: self-checking testbench of the ledger_bvh top
// ----------------------------------------------------------------------------
module ledger_bvh_tb;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int MESH_WORDS   = 2048;
  localparam int INGRESS_MAX  = 16384;
  localparam int EGRESS_MAX   = 8192;
  localparam int PACKETS_MAX  = 8192;
  localparam int POOL_MAX     = 1024;
  localparam int EXPECTED_MAX = 8192;
  localparam int RECORDS_MAX  = 16384;
  localparam int TX_SIZE      = 65536;

  localparam logic [7:0] PACKET_QUERY    = 8'h01;
  localparam logic [7:0] PACKET_WRITE    = 8'h02;
  localparam logic [7:0] PACKET_REGISTER = 8'h03;
  localparam logic [7:0] PACKET_BARRIER  = 8'h04;
  localparam logic [7:0] RECORD_RESULT   = 8'h01;
  localparam logic [7:0] RECORD_BARRIER  = 8'h02;

  // Edges closer than this to an asynchronous reset edge are avoided, so that
  // the outcome never rests on the simulator's event order.
  localparam real EDGE_GUARD_NS = 0.04;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string test_name        = "workload";
  int    seed             = 1;
  real   core_period_ns   = 1.25;
  real   fabric_period_ns = 2.5;
  real   fabric_phase_ns  = 0.37;
  real   watchdog_ns      = 150000.0;
  bit    clocks_running   = 1'b0;
  string arrival          = "early";
  bit    arrival_late     = 1'b0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic test_mode    = 1'b0;

  // A reset synchronizer that resolves late is modelled at the design's pin,
  // which keeps its old level for one period of its clock, because the bench
  // may not reach inside the design. The logic's reset then moves by one edge
  // as it would, and only the m_axis_tvalid gate moves with it.
  bit  core_fall_late   = 1'b0;
  bit  core_rise_late   = 1'b0;
  bit  fabric_fall_late = 1'b0;
  bit  fabric_rise_late = 1'b0;
  wire core_pin_n       = (rst_core_n || core_fall_late) && !core_rise_late;
  wire fabric_pin_n     = (rst_fabric_n || fabric_fall_late) && !fabric_rise_late;

  initial begin
    wait (clocks_running);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_running);
    #(fabric_phase_ns);
    forever begin
      #(fabric_period_ns / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  // Core cycles since the core reset pin rose, counted at the pins
  longint core_cycles_since_release = 0;
  int     core_reset_count          = 0;
  int     fabric_reset_count        = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      core_cycles_since_release <= core_cycles_since_release + 1;
    end else begin
      core_cycles_since_release <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  wire  [127:0] s_axis_tdata;
  wire          s_axis_tvalid;
  wire          s_axis_tlast;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire          m_axis_tready;
  wire  [11:0]  scan_out;
  wire  [95:0]  scan_tile_out;

  ledger_bvh dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (core_pin_n),
    .rst_fabric_n  (fabric_pin_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (12'h000),
    .scan_out      (scan_out),
    .scan_tile_in  (96'h0),
    .scan_tile_out (scan_tile_out)
  );

  // --------------------------------------------------------------------------
  // Reset windows at the ports
  // --------------------------------------------------------------------------
  // A check at a fabric edge reads fabric_edges before it counts that edge,
  // so the j-th edge after an event reads the count at the event plus j - 1.
  // Every window takes the later bound where a synchronizer may resolve late.
  localparam longint EDGE_NEVER = 64'h7fff_ffff_ffff_ffff;

  longint fabric_edges        = 0;
  longint fabric_fall_edge    = 0;
  longint fabric_rise_edge    = 0;
  longint core_stop_from_edge = EDGE_NEVER;
  longint core_stop_to_edge   = EDGE_NEVER;
  longint core_offer_to_edge  = -1;
  real    core_cut_ns         = 0.0;
  bit     core_reset_offers [int];

  always @(posedge clk_fabric) begin
    fabric_edges <= fabric_edges + 1;
  end

  // Fabric reset: s_axis_tready falls on the second or third edge after the
  // fall, and cannot rise before the synchronizer releases, on the fourth
  // edge after the rise at the earliest.
  always @(negedge rst_fabric_n) begin
    fabric_fall_edge = fabric_edges;
  end

  always @(posedge rst_fabric_n) begin
    fabric_rise_edge = fabric_edges;
  end

  wire fabric_ready_forbidden = fabric_edges >= fabric_fall_edge + 3 &&
                                (!rst_fabric_n || fabric_edges <= fabric_rise_edge + 3);

  // Core reset: the stop request rises on the third or fourth core edge after
  // the fall, and s_axis_tready falls on the second or third fabric edge
  // after that. A record may still begin its offer on the next fabric edge,
  // which the host sees one edge later. Beats taken up to the last possible
  // fall are discarded.
  always @(negedge rst_core_n) begin
    core_stop_from_edge = EDGE_NEVER;
    core_stop_to_edge = EDGE_NEVER;
    core_offer_to_edge = EDGE_NEVER;
    core_cut_ns = 1.0e30;
    core_reset_offers.delete();
    repeat (4) @(posedge clk_core);
    core_stop_from_edge = fabric_edges + 3;
    core_offer_to_edge = fabric_edges + 4;
    repeat (3) @(posedge clk_fabric);
    #(0.001);
    core_cut_ns = $realtime;
  end

  // The request falls on the fifth core edge after the rise at the earliest,
  // and s_axis_tready rises on the second fabric edge after that.
  always @(posedge rst_core_n) begin
    repeat (5) @(posedge clk_core);
    core_stop_to_edge = fabric_edges + 1;
  end

  wire core_ready_forbidden    = fabric_edges >= core_stop_from_edge && fabric_edges <= core_stop_to_edge;
  wire ingress_ready_forbidden = fabric_ready_forbidden || core_ready_forbidden;

  ledger_stream_checker #(.WIDTH(128), .NAME("s_axis")) ingress_checker (
    .clk             (clk_fabric),
    .sender_reset    (!rst_fabric_n),
    .ready_forbidden (ingress_ready_forbidden),
    .tvalid          (s_axis_tvalid),
    .tready          (s_axis_tready),
    .tdata           (s_axis_tdata),
    .tlast           (s_axis_tlast)
  );

  // The m_axis_tvalid gate follows the design's own pin
  ledger_stream_checker #(.WIDTH(64), .NAME("m_axis")) egress_checker (
    .clk             (clk_fabric),
    .sender_reset    (!fabric_pin_n),
    .ready_forbidden (1'b0),
    .tvalid          (m_axis_tvalid),
    .tready          (m_axis_tready),
    .tdata           (m_axis_tdata),
    .tlast           (m_axis_tlast)
  );

  bit failed = 1'b0;

  // $finish ends the run only at the end of the time step, so the main block
  // checks the flag before it reports a pass.
  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    failed = 1'b1;
    $finish;
  endfunction

  // A failure that lets the run go on, so that later checks report as well
  function automatic void note_failure(input string message);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    failed = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Vectors of one case
  // --------------------------------------------------------------------------
  string        case_name;
  logic [128:0] ingress_beats [0:INGRESS_MAX-1];
  logic [63:0]  egress_beats  [0:EGRESS_MAX-1];
  logic [255:0] mesh_words    [0:MESH_WORDS-1];
  logic [31:0]  case_counts   [0:7];
  int           ingress_count = 0;
  int           egress_count  = 0;

  int           packet_first  [0:PACKETS_MAX-1];
  int           packet_beats  [0:PACKETS_MAX-1];
  int           packet_count  = 0;
  int           first_query_packet = 0;

  int           pool_packet   [0:POOL_MAX-1];
  logic [63:0]  pool_result   [0:POOL_MAX-1];
  logic [63:0]  pool_reset_result [0:POOL_MAX-1];
  logic [7:0]   case_margin   = '0;
  int           pool_count    = 0;
  int           pool_next     = 0;
  logic [63:0]  case_result_by_tag [int];

  function automatic logic [7:0] packet_type(input int packet);
    return ingress_beats[packet_first[packet]][127:120];
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    start;
    logic [15:0] tag;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++) begin
      case_counts[i] = '0;
    end
    $readmemh({folder, "counts.memh"}, case_counts);
    ingress_count = int'(case_counts[1]);
    egress_count  = int'(case_counts[2]);
    if (ingress_count <= 0 || ingress_count > INGRESS_MAX || egress_count > EGRESS_MAX) begin
      fail($sformatf("case %s: counts.memh gives %0d ingress and %0d egress beats", name, ingress_count, egress_count));
    end

    // Sentinels show a file shorter than its count
    ingress_beats[ingress_count-1] = '1;
    $readmemh({folder, "ingress.memh"}, ingress_beats, 0, ingress_count - 1);
    if (ingress_beats[ingress_count-1] == '1) begin
      fail($sformatf("case %s: ingress.memh holds fewer than %0d beats", name, ingress_count));
    end
    if (egress_count > 0) begin
      egress_beats[egress_count-1] = '1;
      $readmemh({folder, "egress.memh"}, egress_beats, 0, egress_count - 1);
      if (egress_beats[egress_count-1] == '1) begin
        fail($sformatf("case %s: egress.memh holds fewer than %0d beats", name, egress_count));
      end
    end
    $readmemh({folder, "mem.memh"}, mesh_words);

    // Packets by TLAST
    packet_count = 0;
    start = 0;
    for (int beat = 0; beat < ingress_count; beat++) begin
      if (ingress_beats[beat][128] || beat == ingress_count - 1) begin
        packet_first[packet_count] = start;
        packet_beats[packet_count] = beat - start + 1;
        packet_count++;
        start = beat + 1;
      end
    end

    // Expected result of every query, by tag
    case_result_by_tag.delete();
    for (int beat = 0; beat < egress_count; beat++) begin
      if (egress_beats[beat][63:56] == RECORD_RESULT) begin
        case_result_by_tag[int'(egress_beats[beat][15:0])] = egress_beats[beat];
      end else if (egress_beats[beat][63:56] == RECORD_BARRIER) begin
        beat += 3;
      end else begin
        fail($sformatf("case %s: egress.memh beat %0d has record type %h", name, beat, egress_beats[beat][63:56]));
      end
    end

    // Well-formed queries with a known result, and the MARGIN they run at
    pool_count = 0;
    pool_next = 0;
    case_margin = '0;
    first_query_packet = packet_count;
    for (int packet = 0; packet < packet_count; packet++) begin
      if (first_query_packet == packet_count && packet_type(packet) == PACKET_REGISTER && packet_beats[packet] == 1 &&
          ingress_beats[packet_first[packet]][39:32] == 8'h00) begin
        case_margin = ingress_beats[packet_first[packet]][7:0];
      end
      if (packet_type(packet) == PACKET_QUERY && packet_beats[packet] == 2) begin
        tag = ingress_beats[packet_first[packet]][99:84];
        if (first_query_packet == packet_count) begin
          first_query_packet = packet;
        end
        if (case_result_by_tag.exists(int'(tag)) && pool_count < POOL_MAX) begin
          pool_packet[pool_count] = packet;
          pool_result[pool_count] = case_result_by_tag[int'(tag)];
          pool_count++;
        end
      end
    end
    $display("case %s: %0d ingress beats, %0d packets, %0d egress beats, %0d queries in the pool",
             name, ingress_count, packet_count, egress_count, pool_count);
  endtask

  // --------------------------------------------------------------------------
  // Ingress host
  // --------------------------------------------------------------------------
  // The host is a ring of beats. The sequence writes tx_write and the driver
  // moves tx_read, so each pointer has one writer.
  logic [128:0] tx_beats [0:TX_SIZE-1];
  int           tx_write     = 0;
  int           tx_read      = 0;
  int           gap_left     = 0;
  int           gap_percent  = 0;
  bit           host_hold    = 1'b0;
  logic         tx_in_packet = 1'b0;
  int           beats_accepted = 0;

  assign s_axis_tvalid = (tx_read != tx_write) && (gap_left == 0) && !host_hold && rst_fabric_n;
  assign s_axis_tdata  = tx_beats[tx_read % TX_SIZE][127:0];
  assign s_axis_tlast  = tx_beats[tx_read % TX_SIZE][128];

  // Query packets taken whole by the port, with their time
  bit           tag_accepted  [int];
  real          tag_accept_ns [int];
  real          tag_first_ns  [int];
  real          ingress_first_ns    = 0.0;
  logic [127:0] ingress_first_beat  = '0;
  int           ingress_packet_beats = 0;
  int           queries_accepted    = 0;

  // Core resets ahead of each barrier packet, since its counters restart there
  int           barrier_epoch [int];
  real          barrier_accept_ns [int];

  function automatic void note_ingress_beat(input logic [128:0] beat);
    int tag;
    if (ingress_packet_beats == 0) begin
      ingress_first_beat = beat[127:0];
      ingress_first_ns = $realtime;
    end
    ingress_packet_beats++;
    if (beat[128]) begin
      if (ingress_first_beat[127:120] == PACKET_BARRIER && ingress_packet_beats == 1) begin
        barrier_epoch[int'(ingress_first_beat[15:0])] = core_reset_count;
        barrier_accept_ns[int'(ingress_first_beat[15:0])] = $realtime;
      end
      if (ingress_first_beat[127:120] == PACKET_QUERY && ingress_packet_beats == 2) begin
        tag = int'(ingress_first_beat[99:84]);
        tag_accepted[tag] = 1'b1;
        tag_accept_ns[tag] = $realtime;
        tag_first_ns[tag] = ingress_first_ns;
        queries_accepted++;
      end
      ingress_packet_beats = 0;
    end
  endfunction

  function automatic int packet_end_from(input int pointer);
    int position = pointer;
    while (position != tx_write && !tx_beats[position % TX_SIZE][128]) begin
      position++;
    end
    return (position == tx_write) ? position : position + 1;
  endfunction

  always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      // The host shares the fabric reset, so it drops the packet it was sending
      if (tx_in_packet) begin
        tx_read <= packet_end_from(tx_read);
      end
      tx_in_packet <= 1'b0;
      gap_left <= 0;
      ingress_packet_beats = 0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      note_ingress_beat({s_axis_tlast, s_axis_tdata});
      beats_accepted <= beats_accepted + 1;
      tx_in_packet <= !s_axis_tlast;
      tx_read <= tx_read + 1;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        gap_left <= $urandom_range(3, 1);
      end
    end else if (gap_left > 0) begin
      gap_left <= gap_left - 1;
    end
  end

  task automatic push_beat(input logic [127:0] data, input logic last);
    while (tx_write - tx_read >= TX_SIZE - 1) begin
      wait_fabric(1);
    end
    tx_beats[tx_write % TX_SIZE] = {last, data};
    tx_write = tx_write + 1;
  endtask

  task automatic push_case_packet(input int packet);
    for (int beat = 0; beat < packet_beats[packet]; beat++) begin
      push_beat(ingress_beats[packet_first[packet] + beat][127:0], ingress_beats[packet_first[packet] + beat][128]);
    end
  endtask

  task automatic push_barrier(input logic [15:0] tag);
    push_beat({PACKET_BARRIER, 104'h0, tag}, 1'b1);
  endtask

  task automatic push_margin(input logic [7:0] margin);
    push_beat({PACKET_REGISTER, 80'h0, 8'h00, 24'h0, margin}, 1'b1);
  endtask

  task automatic push_memory_write(input logic [10:0] address, input logic [255:0] word);
    push_beat({PACKET_WRITE, 109'h0, address}, 1'b0);
    push_beat(word[127:0], 1'b0);
    push_beat(word[255:128], 1'b1);
  endtask

  // Query of the pool under a new tag; its expected record follows the tag
  bit [63:0] tag_expected [int];
  int        tag_origin [int];
  int        fresh_tag_next = 16'h8000;

  // Fresh tags skip those of the case, which keep their model records
  function automatic logic [15:0] fresh_tag();
    while (case_result_by_tag.exists(fresh_tag_next)) begin
      fresh_tag_next++;
    end
    if (fresh_tag_next > 16'hffff) begin
      fail("out of fresh tags");
    end
    fresh_tag_next++;
    return 16'(fresh_tag_next - 1);
  endfunction

  task automatic push_pool_query(input int index, input logic [15:0] tag, output logic [63:0] expected);
    logic [127:0] first;
    int           packet;
    packet = pool_packet[index % pool_count];
    first = ingress_beats[packet_first[packet]][127:0];
    first[99:84] = tag;
    push_beat(first, 1'b0);
    push_beat(ingress_beats[packet_first[packet] + 1][127:0], 1'b1);
    expected = {pool_result[index % pool_count][63:16], tag};
    tag_expected[int'(tag)] = expected;
    tag_origin[int'(tag)] = index % pool_count;
  endtask

  function automatic bit tx_idle();
    return tx_read == tx_write && !tx_in_packet;
  endfunction

  // --------------------------------------------------------------------------
  // Egress host: framing, record log and scoreboard
  // --------------------------------------------------------------------------
  logic        host_ready    = 1'b1;
  int          ready_percent = 100;
  bit          ready_block   = 1'b0;
  int          ready_every   = 0;
  bit          hold_active   = 1'b0;
  int          hold_beat     = 0;
  logic [15:0] hold_tag      = '0;
  int          rx_beats      = 0;
  logic [63:0] rx_frame [0:3];
  int          fragments_discarded = 0;

  // The host may stop a chosen barrier record at one of its beats
  wire hold_match = hold_active && m_axis_tvalid && rx_beats == hold_beat &&
                    ((hold_beat == 0) ? (m_axis_tdata[63:56] == RECORD_BARRIER && m_axis_tdata[15:0] == hold_tag)
                                      : (rx_frame[0][63:56] == RECORD_BARRIER && rx_frame[0][15:0] == hold_tag));

  assign m_axis_tready = host_ready && rst_fabric_n && !hold_match;

  // Record log
  int          record_count = 0;
  bit          record_barrier  [0:RECORDS_MAX-1];
  logic [63:0] record_first    [0:RECORDS_MAX-1];
  logic [63:0] record_words    [0:RECORDS_MAX-1];
  real         record_ns       [0:RECORDS_MAX-1];
  longint      record_cycles   [0:RECORDS_MAX-1];

  // Expected records; results between two barriers may come in any order
  int          expected_count = 0;
  int          expected_open  = 0;
  int          segment_first  = 0;
  bit          expected_barrier [0:EXPECTED_MAX-1];
  logic [63:0] expected_first   [0:EXPECTED_MAX-1];
  logic [63:0] expected_words   [0:EXPECTED_MAX-1];
  logic [31:0] expected_completed [0:EXPECTED_MAX-1];
  logic [31:0] expected_dropped [0:EXPECTED_MAX-1];
  bit          expected_exact   [0:EXPECTED_MAX-1];
  bit          expected_matched [0:EXPECTED_MAX-1];

  // Counters since the core reset, as the bench expects them
  longint      total_words     = 0;
  longint      total_completed = 0;
  longint      total_dropped   = 0;

  // Results that a reset may leave behind: each at most once, and never
  // after the record of a barrier whose packet followed the query
  bit          leftovers_allowed = 1'b0;
  real         latest_barrier_accept_ns = 0.0;
  bit          tag_seen [int];
  logic [63:0] tag_alternative [int];
  int          alternative_results = 0;

  // Queries that a reset must discard, and queries that must never hit
  bit          tag_discarded [int];
  bit          tag_miss_only [int];

  // Barrier that a fabric reset may destroy: whole, once, or never
  bit          optional_barrier_active = 1'b0;
  logic [15:0] optional_barrier_tag    = '0;
  longint      optional_barrier_words  = 0;
  longint      optional_barrier_completed = 0;
  longint      optional_barrier_dropped = 0;
  int          optional_barrier_seen   = 0;

  // Last barrier record
  logic [15:0] barrier_tag       = '0;
  longint      barrier_cycles    = 0;
  longint      barrier_words     = 0;
  longint      barrier_completed = 0;
  longint      barrier_dropped   = 0;
  real         barrier_ns        = 0.0;
  int          barrier_core_resets = -1;

  function automatic int segment_end();
    for (int index = segment_first; index < expected_count; index++) begin
      if (expected_barrier[index]) begin
        return index;
      end
    end
    return expected_count;
  endfunction

  function automatic void expect_result(input logic [63:0] record);
    if (expected_count >= EXPECTED_MAX) begin
      fail("expected-record list is full");
    end
    expected_barrier[expected_count] = 1'b0;
    expected_first[expected_count] = record;
    expected_matched[expected_count] = 1'b0;
    expected_exact[expected_count] = 1'b1;
    expected_count++;
    expected_open++;
    total_words += longint'(record[31:16]);
    total_completed++;
  endfunction

  // Counters are checked exactly, or by the sequence that expects the barrier
  function automatic void expect_barrier(input logic [15:0] tag, input bit exact);
    if (expected_count >= EXPECTED_MAX) begin
      fail("expected-record list is full");
    end
    expected_barrier[expected_count] = 1'b1;
    expected_first[expected_count] = {RECORD_BARRIER, 40'h0, tag};
    expected_words[expected_count] = 64'(total_words);
    expected_completed[expected_count] = 32'(total_completed);
    expected_dropped[expected_count] = 32'(total_dropped);
    expected_exact[expected_count] = exact;
    expected_matched[expected_count] = 1'b0;
    expected_count++;
    expected_open++;
  endfunction

  function automatic void log_record(input bit is_barrier, input logic [63:0] first, input logic [63:0] words,
                                     input logic [63:0] cycles);
    if (record_count >= RECORDS_MAX) begin
      fail("record log is full");
    end
    record_barrier[record_count] = is_barrier;
    record_first[record_count] = first;
    record_words[record_count] = words;
    record_ns[record_count] = $realtime;
    record_cycles[record_count] = longint'(cycles);
    record_count++;
  endfunction

  function automatic void take_result(input logic [63:0] record);
    int tag;
    int found;
    int last;

    tag = int'(record[15:0]);
    log_record(1'b0, record, 64'(record[31:16]), 64'h0);

    if (tag_discarded.exists(tag)) begin
      note_failure($sformatf("result %h of query %h, which the core reset should have discarded", record, record[15:0]));
      tag_seen[tag] = 1'b1;
      return;
    end
    if (tag_miss_only.exists(tag) && record[55]) begin
      note_failure($sformatf("result %h of query %h is a hit on triangle %0d; it may only miss", record, record[15:0],
                             record[54:44]));
      tag_seen[tag] = 1'b1;
      return;
    end

    // Results lost with a core reset
    if (core_reset_offers.exists(tag)) begin
      core_reset_offers.delete(tag);
    end else if (core_reset_count > 0 && tag_accept_ns.exists(tag) && tag_accept_ns[tag] < core_cut_ns) begin
      fail($sformatf("result %h of a query taken at %0.3f ns arrived %0.3f ns after the core reset and was not offered by then",
                     record, tag_accept_ns[tag], $realtime - core_reset_ns));
    end
    if (record[43:32] != 0 || (!record[55] && record[54:44] != 0)) begin
      fail($sformatf("result record %h has reserved bits set or a triangle on a miss", record));
    end

    found = -1;
    last = segment_end();
    for (int index = segment_first; index < last; index++) begin
      if (found < 0 && !expected_barrier[index] && !expected_matched[index] && expected_first[index][15:0] == record[15:0]) begin
        found = index;
      end
    end

    if (found >= 0) begin
      if (record != expected_first[found]) begin
        fail($sformatf("result for tag %h%s is %h, expected %h", record[15:0],
                       tag_origin.exists(tag) ? $sformatf(" (query %0d of case %s)", tag_origin[tag], case_name) : "",
                       record, expected_first[found]));
      end
      expected_matched[found] = 1'b1;
      expected_open--;
    end else if (leftovers_allowed && tag_expected.exists(tag) && tag_accepted.exists(tag) && !tag_seen.exists(tag)) begin
      if (tag_accept_ns[tag] < latest_barrier_accept_ns) begin
        fail($sformatf("result %h of a query taken at %0.3f ns came after the record of a barrier taken at %0.3f ns", record,
                       tag_accept_ns[tag], latest_barrier_accept_ns));
      end
      if (record != tag_expected[tag] && !(tag_alternative.exists(tag) && record == tag_alternative[tag])) begin
        fail($sformatf("result for tag %h is %h, expected %h", record[15:0], record, tag_expected[tag]));
      end
      if (tag_alternative.exists(tag) && record == tag_alternative[tag]) begin
        alternative_results++;
      end
    end else if (tag_seen.exists(tag)) begin
      fail($sformatf("result for tag %h seen twice", record[15:0]));
    end else if (tag_expected.exists(tag) && !tag_accepted.exists(tag)) begin
      fail($sformatf("result for tag %h, whose query packet was cut", record[15:0]));
    end else if (tag_expected.exists(tag)) begin
      fail($sformatf("result %h of a query taken at %0.3f ns was not expected after barrier %h (received at %0.3f ns)",
                     record, tag_accept_ns[tag], barrier_tag, barrier_ns));
    end else begin
      for (int index = last; index < expected_count; index++) begin
        if (!expected_barrier[index] && !expected_matched[index] && expected_first[index][15:0] == record[15:0]) begin
          fail($sformatf("result for tag %h overtook the barrier record before it", record[15:0]));
        end
      end
      fail($sformatf("unexpected result record %h", record));
    end
    tag_seen[tag] = 1'b1;
  endfunction

  function automatic void take_barrier(input logic [63:0] first, input logic [63:0] cycles, input logic [63:0] words,
                                       input logic [63:0] last);
    int position;
    int missing;
    int epoch;

    log_record(1'b1, first, words, cycles);
    if (first[55:16] != 0) begin
      fail($sformatf("barrier beat 0 %h has reserved bits set", first));
    end
    epoch = barrier_epoch.exists(int'(first[15:0])) ? barrier_epoch[int'(first[15:0])] : -2;
    if (epoch == barrier_core_resets && longint'(cycles) <= barrier_cycles) begin
      fail($sformatf("barrier core cycles %0d do not follow the previous %0d", cycles, barrier_cycles));
    end
    if (epoch == core_reset_count && longint'(cycles) > core_cycles_since_release) begin
      fail($sformatf("barrier core cycles %0d exceed the %0d cycles since the core reset", cycles, core_cycles_since_release));
    end

    position = segment_end();
    if (optional_barrier_active && first[15:0] == optional_barrier_tag && !(position < expected_count && expected_first[position][15:0] == first[15:0])) begin
      optional_barrier_seen++;
      if (optional_barrier_seen > 1) begin
        fail($sformatf("barrier record %h seen twice", first[15:0]));
      end
      if (longint'(words) != optional_barrier_words || longint'(last[63:32]) != optional_barrier_completed ||
          longint'(last[31:0]) != optional_barrier_dropped) begin
        fail($sformatf("barrier %h counters %0d words, %0d queries, %0d dropped; expected %0d, %0d, %0d", first[15:0],
                       words, last[63:32], last[31:0], optional_barrier_words, optional_barrier_completed, optional_barrier_dropped));
      end
    end else begin
      if (position >= expected_count || expected_first[position] != first) begin
        fail($sformatf("unexpected barrier record %h", first));
      end
      missing = 0;
      for (int index = segment_first; index < position; index++) begin
        if (!expected_matched[index]) begin
          missing++;
        end
      end
      if (missing > 0) begin
        fail($sformatf("barrier record %h came ahead of %0d results of earlier queries", first[15:0], missing));
      end
      if (expected_exact[position] && (words != expected_words[position] || last[63:32] != expected_completed[position] ||
                                       last[31:0] != expected_dropped[position])) begin
        fail($sformatf("barrier %h counters %0d words, %0d queries, %0d dropped; expected %0d, %0d, %0d", first[15:0],
                       words, last[63:32], last[31:0], expected_words[position], expected_completed[position],
                       expected_dropped[position]));
      end
      expected_matched[position] = 1'b1;
      expected_open--;
      segment_first = position + 1;
    end

    if (barrier_accept_ns.exists(int'(first[15:0])) && barrier_accept_ns[int'(first[15:0])] > latest_barrier_accept_ns) begin
      latest_barrier_accept_ns = barrier_accept_ns[int'(first[15:0])];
    end
    barrier_tag = first[15:0];
    barrier_cycles = longint'(cycles);
    barrier_words = longint'(words);
    barrier_completed = longint'(last[63:32]);
    barrier_dropped = longint'(last[31:0]);
    barrier_ns = $realtime;
    barrier_core_resets = epoch;
  endfunction

  always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      // The host's receiver resets too and throws away a partial record
      if (rx_beats != 0) begin
        fragments_discarded++;
      end
      rx_beats <= 0;
      host_ready <= 1'b1;
    end else begin
      // Results offered before the core reset's window closes may finish
      if (fabric_edges <= core_offer_to_edge && m_axis_tvalid && rx_beats == 0 &&
          m_axis_tdata[63:56] == RECORD_RESULT) begin
        core_reset_offers[int'(m_axis_tdata[15:0])] = 1'b1;
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (rx_beats == 0) begin
          if (m_axis_tdata[63:56] == RECORD_RESULT) begin
            if (!m_axis_tlast) begin
              fail($sformatf("result record %h without TLAST", m_axis_tdata));
            end
            take_result(m_axis_tdata);
          end else if (m_axis_tdata[63:56] == RECORD_BARRIER) begin
            if (m_axis_tlast) begin
              fail("barrier record ends on its first beat");
            end
            rx_frame[0] <= m_axis_tdata;
            rx_beats <= 1;
          end else begin
            fail($sformatf("record starts with beat %h, which is neither a result nor a barrier", m_axis_tdata));
          end
        end else begin
          if (m_axis_tlast != (rx_beats == 3)) begin
            fail($sformatf("barrier record beat %0d has TLAST %0d", rx_beats, m_axis_tlast));
          end
          rx_frame[rx_beats] <= m_axis_tdata;
          if (rx_beats == 3) begin
            take_barrier(rx_frame[0], rx_frame[1], rx_frame[2], m_axis_tdata);
            rx_beats <= 0;
          end else begin
            rx_beats <= rx_beats + 1;
          end
        end
      end
      if (ready_every > 0) begin
        host_ready <= (fabric_edges % ready_every) == ready_every - 1;
      end else begin
        host_ready <= !ready_block && ($urandom_range(99) < ready_percent);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence tasks
  // --------------------------------------------------------------------------
  // The sequence acts a fifth of a period after a fabric edge, never on one
  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge clk_fabric);
    #(fabric_period_ns / 5.0);
  endtask

  task automatic wait_expected(input real timeout_ns, input string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (expected_open > 0) begin
      wait_fabric(1);
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d expected records still missing after %0.0f ns (%0d ingress beats waiting, last barrier %h)",
                       what, expected_open, timeout_ns, tx_write - tx_read, barrier_tag));
      end
    end
  endtask

  task automatic wait_tx_idle(input real timeout_ns, input string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!tx_idle()) begin
      wait_fabric(1);
      if ($realtime > deadline) begin
        fail($sformatf("%s: ingress stalled with %0d beats left", what, tx_write - tx_read));
      end
    end
  endtask

  // Quiet period in which no record may arrive
  task automatic expect_quiet(input int cycles);
    int earlier;
    earlier = record_count;
    wait_fabric(cycles);
    if (record_count != earlier) begin
      fail($sformatf("%0d records arrived after every expected one", record_count - earlier));
    end
  endtask

  function automatic bit near_clock_edge(input real time_ns);
    real core_offset;
    real fabric_offset;
    real core_half;
    real fabric_half;
    core_half = core_period_ns / 2.0;
    fabric_half = fabric_period_ns / 2.0;
    core_offset = time_ns - core_half * $floor(time_ns / core_half);
    fabric_offset = (time_ns - fabric_phase_ns) - fabric_half * $floor((time_ns - fabric_phase_ns) / fabric_half);
    return core_offset < EDGE_GUARD_NS || core_offset > core_half - EDGE_GUARD_NS ||
           fabric_offset < EDGE_GUARD_NS || fabric_offset > fabric_half - EDGE_GUARD_NS;
  endfunction

  task automatic step_off_edges();
    while (near_clock_edge($realtime)) begin
      #(0.013);
    end
  endtask

  // Random point within the next core cycle, off every clock edge
  task automatic random_phase();
    #(real'($urandom_range(999)) * core_period_ns / 1000.0);
    step_off_edges();
  endtask

  real core_reset_ns   = 0.0;
  real core_release_ns = 0.0;

  // The host is not reset with the core, so it finishes the packet it was
  // sending and then offers the barrier given.
  task automatic pulse_core_reset(input real width_ns, input logic [15:0] next_barrier);
    step_off_edges();
    if (tx_in_packet || s_axis_tvalid) begin
      tx_write = packet_end_from(tx_read);
    end else begin
      tx_write = tx_read;
    end
    core_reset_ns = $realtime;
    rst_core_n = 1'b0;
    core_reset_count++;
    #(width_ns);
    step_off_edges();
    rst_core_n = 1'b1;
    core_release_ns = $realtime;

    // Hold the barrier back until s_axis_tready has fallen, because a beat
    // taken before that is discarded.
    while (fabric_edges < core_stop_from_edge) begin
      wait_fabric(1);
    end
    push_barrier(next_barrier);
    total_words = 0;
    total_completed = 0;
    total_dropped = 0;
  endtask

  // A fabric reset with nothing queued behind it
  task automatic pulse_fabric_reset_only(input real width_ns);
    step_off_edges();
    rst_fabric_n = 1'b0;
    fabric_reset_count++;
    #(width_ns);
    step_off_edges();
    rst_fabric_n = 1'b1;
  endtask

  // The host resets with the fabric. The barrier given is set up during the
  // pulse, so that it is offered in the first cycle after the reset ends. A
  // host that shares the reset must hold it over three fabric edges, or its
  // next beat can be taken before the logic is in reset and then lost.
  task automatic pulse_fabric_reset(input real width_ns, input logic [15:0] next_barrier);
    step_off_edges();
    rst_fabric_n = 1'b0;
    fabric_reset_count++;
    #(0.01);
    tx_write = tx_read;
    push_barrier(next_barrier);
    #(width_ns);
    step_off_edges();
    if (fabric_edges < fabric_fall_edge + 3) begin
      fail($sformatf("a shared fabric reset of %0.1f ns spans fewer than three fabric edges", width_ns));
    end
    rst_fabric_n = 1'b1;
  endtask

  // The resets start in test mode, which bypasses their synchronizers, and
  // the mode returns to func before either reset ends.
  task automatic start_engine();
    fresh_tag_next = 16'h8000;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    test_mode = 1'b1;
    clocks_running = 1'b1;
    #(10.0 * core_period_ns);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("in reset with test_mode high: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    end
    test_mode = 1'b0;
    #(10.0 * core_period_ns);
    step_off_edges();
    rst_fabric_n = 1'b1;
    #(3.3);
    step_off_edges();
    rst_core_n = 1'b1;
    wait_fabric(2);
  endtask

  // Setup packets of the case: every packet ahead of its first query
  task automatic push_setup();
    for (int packet = 0; packet < first_query_packet; packet++) begin
      if (packet_type(packet) == PACKET_BARRIER) begin
        expect_barrier(ingress_beats[packet_first[packet]][15:0], 1'b1);
      end
      push_case_packet(packet);
    end
  endtask

  // The whole stream of the case, checked record by record against the model
  task automatic play_case(input real timeout_ns);
    longint base_words;
    longint base_completed;
    longint base_dropped;
    int     beat;

    base_words = total_words;
    base_completed = total_completed;
    base_dropped = total_dropped;
    beat = 0;
    while (beat < egress_count) begin
      if (egress_beats[beat][63:56] == RECORD_RESULT) begin
        expect_result(egress_beats[beat]);
        beat++;
      end else begin
        total_words = base_words + longint'(egress_beats[beat+2]);
        total_completed = base_completed + longint'(egress_beats[beat+3][63:32]);
        total_dropped = base_dropped + longint'(egress_beats[beat+3][31:0]);
        expect_barrier(egress_beats[beat][15:0], 1'b1);
        beat += 4;
      end
    end
    for (int index = 0; index < ingress_count; index++) begin
      push_beat(ingress_beats[index][127:0], ingress_beats[index][128]);
    end
    wait_expected(timeout_ns, {"case ", case_name});
  endtask

  // Results logged from a given record on whose query was taken after a time
  function automatic int results_after(input int from_record, input real after_ns, output longint words);
    int count;
    count = 0;
    words = 0;
    for (int index = from_record; index < record_count; index++) begin
      if (!record_barrier[index] && tag_accept_ns.exists(int'(record_first[index][15:0])) &&
          tag_accept_ns[int'(record_first[index][15:0])] > after_ns) begin
        count++;
        words += longint'(record_words[index]);
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  // Sustained workload. The window for bank_words_per_cycle is the first
  // half of the query stream while the second half keeps every thread busy.
  // The stream is run whole and then only its second half, each from an
  // idle engine to a barrier. Both runs fill the threads at the ingress rate
  // and end with the same queries, so the difference of their barrier
  // counters leaves out the fill and the drain.
  task automatic test_workload();
    logic [63:0] expected;
    logic [15:0] tag;
    longint      words_start;
    longint      words_whole;
    longint      words_tail;
    longint      cycles_start;
    longint      cycles_whole;
    longint      cycles_tail;
    real         window_start_ns;
    real         window_end_ns;
    real         rate;
    int          half;

    load_case("sustained");
    push_setup();
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    wait_expected(60000.0, "mesh load");
    words_start = barrier_words;
    cycles_start = barrier_cycles;
    window_start_ns = $realtime;

    for (int index = 0; index < pool_count; index++) begin
      push_pool_query(index, pool_result[index][15:0], expected);
      expect_result(expected);
    end
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    wait_expected(60000.0, "whole stream");
    words_whole = barrier_words - words_start;
    cycles_whole = barrier_cycles - cycles_start;
    window_end_ns = $realtime;

    half = pool_count / 2;
    words_start = barrier_words;
    cycles_start = barrier_cycles;
    for (int index = half; index < pool_count; index++) begin
      push_pool_query(index, fresh_tag(), expected);
      expect_result(expected);
    end
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    wait_expected(60000.0, "second half");
    words_tail = barrier_words - words_start;
    cycles_tail = barrier_cycles - cycles_start;

    if (cycles_whole <= cycles_tail || words_whole <= words_tail) begin
      fail($sformatf("window is empty: %0d and %0d cycles", cycles_whole, cycles_tail));
    end
    rate = real'(words_whole - words_tail) / real'(cycles_whole - cycles_tail);
    $display("whole stream: %0d queries, %0d words in %0d core cycles (%0.3f words per cycle)", pool_count, words_whole,
             cycles_whole, real'(words_whole) / real'(cycles_whole));
    $display("second half:  %0d queries, %0d words in %0d core cycles", pool_count - half, words_tail, cycles_tail);
    $display("window:       %0d words in %0d core cycles", words_whole - words_tail, cycles_whole - cycles_tail);
    $display("tester busy share: not visible at the top's ports; at most %0.3f from %0d triangles at 16 cycles on 12 testers",
             real'(case_counts[5]) * 16.0 / (12.0 * real'(cycles_whole)), case_counts[5]);
    $display("FIGURE bank_words_per_cycle %0.3f", rate);
    if (rate < 3.0) begin
      fail($sformatf("%0.3f bank words per cycle, below the 3.0 that the workload must sustain", rate));
    end
    $display("FIGURE workload_from_ns %0.1f", window_start_ns);
    $display("FIGURE workload_to_ns %0.1f", window_end_ns);
  endtask

  task automatic test_latency();
    longint cycles_shallow;
    longint cycles_deep;
    longint cycles_again;
    longint words_shallow;
    longint words_deep;
    longint words_unused;
    real    port_shallow;
    real    port_deep;
    real    port_unused;
    int     depth_shallow;
    int     depth_deep;
    real    figure;

    latency_between_barriers("latency_shallow", cycles_shallow, words_shallow, port_shallow);
    depth_shallow = int'(case_counts[3]);
    latency_between_barriers("latency_deep", cycles_deep, words_deep, port_deep);
    depth_deep = int'(case_counts[3]);
    latency_between_barriers("latency_shallow", cycles_again, words_unused, port_unused);

    $display("latency_shallow: %0d core cycles between barriers, %0d words, tree depth %0d, %0.2f ns at the ports",
             cycles_shallow, words_shallow, depth_shallow, port_shallow);
    $display("latency_deep:    %0d core cycles between barriers, %0d words, tree depth %0d, %0.2f ns at the ports",
             cycles_deep, words_deep, depth_deep, port_deep);
    $display("latency_shallow again: %0d core cycles", cycles_again);
    if (words_deep <= words_shallow) begin
      fail("the deep query fetches no more words than the shallow one");
    end
    if (depth_deep - depth_shallow != words_deep - words_shallow) begin
      $display("note: depth difference %0d and word difference %0d differ; the word difference is used",
               depth_deep - depth_shallow, words_deep - words_shallow);
    end
    if (cycles_again != cycles_shallow) begin
      $display("note: idle-engine latency not repeatable, %0d then %0d cycles", cycles_shallow, cycles_again);
    end
    figure = real'(cycles_deep - cycles_shallow) / real'(words_deep - words_shallow) - 1.0;
    $display("FIGURE fetch_round_trip_cycles %0.2f", figure);
  endtask

  // One query on an idle engine between two barriers, whose core-cycle
  // stamps give its latency without the quantization of the crossings
  task automatic latency_between_barriers(input string name, output longint cycles, output longint words,
                                          output real port_ns);
    logic [63:0] expected;
    logic [15:0] tag;

    load_case(name);
    if (pool_count < 1) begin
      fail($sformatf("case %s has no query", name));
    end
    push_setup();
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    wait_expected(40000.0, {"mesh load of ", name});
    wait_fabric(20);

    // Barrier, query and barrier go back to back
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    push_pool_query(0, fresh_tag(), expected);
    expect_result(expected);
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    wait_expected(40000.0, {"latency query of ", name});

    if (!record_barrier[record_count - 3] || record_barrier[record_count - 2] || !record_barrier[record_count - 1]) begin
      fail("latency records are not barrier, result, barrier");
    end
    cycles = record_cycles[record_count - 1] - record_cycles[record_count - 3];
    words = longint'(expected[31:16]);
    port_ns = record_ns[record_count - 2] - tag_accept_ns[int'(expected[15:0])];
  endtask

  // A case played whole against the model, with both ports roughened
  task automatic test_case(input string name, input int gaps, input int ready);
    load_case(name);
    gap_percent = gaps;
    ready_percent = ready;
    play_case(150000.0);
    expect_quiet(200);
  endtask

  // Egress back-pressure: every barrier record is stopped on one of its
  // middle beats, and the port is held shut from the moment a barrier
  // packet is taken, while the last queries ahead of it finish on the tiles.
  task automatic test_backpressure();
    logic [63:0] expected;
    logic [15:0] tag;
    int          round_queries;

    load_case("sustained");
    ready_percent = 60;
    push_setup();
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    wait_expected(60000.0, "mesh load");

    for (int round = 0; round < 4; round++) begin
      round_queries = 24 + 16 * round;
      for (int index = 0; index < round_queries; index++) begin
        push_pool_query(pool_next, fresh_tag(), expected);
        pool_next++;
        expect_result(expected);
      end
      tag = fresh_tag();
      push_barrier(tag);
      expect_barrier(tag, 1'b1);

      wait_tx_idle(40000.0, "back-pressure traffic");
      ready_block = 1'b1;
      hold_tag = tag;
      hold_beat = 1 + round % 3;
      hold_active = 1'b1;
      wait_fabric(150 + 50 * round);
      ready_block = 1'b0;
      for (int cycle = 0; cycle < 10000 && !hold_match; cycle++) begin
        wait_fabric(1);
      end
      if (!hold_match) begin
        fail($sformatf("barrier record %h never reached beat %0d", tag, hold_beat));
      end
      wait_fabric(200);
      hold_active = 1'b0;
      wait_expected(40000.0, "back-pressure round");
    end
    expect_quiet(200);
  endtask

  // Queries of the pool kept in flight while a reset is pulsed
  task automatic push_traffic(input int count);
    logic [63:0] expected;
    leftovers_allowed = 1'b1;
    for (int index = 0; index < count; index++) begin
      push_pool_query(pool_next, fresh_tag(), expected);
      pool_next++;
    end
  endtask

  task automatic wait_queries_accepted(input int count, input string what);
    int target;
    target = queries_accepted + count;
    for (int cycle = 0; cycle < 10000 && queries_accepted < target; cycle++) begin
      wait_fabric(1);
    end
    if (queries_accepted < target) begin
      fail($sformatf("%s: the ingress took no more queries", what));
    end
  endtask

  // Every tile has running threads once more queries are outstanding than
  // the threads and the four-entry egress FIFO can hold, because the queue
  // then refills each thread that frees up.
  localparam int BUSY_OUTSTANDING = ledger_pkg::TILES * ledger_pkg::THREADS + 8;

  task automatic wait_threads_busy(input int first_query, input int first_record, input string what);
    int outstanding;
    outstanding = 0;
    for (int cycle = 0; cycle < 10000 && outstanding < BUSY_OUTSTANDING; cycle++) begin
      wait_fabric(1);
      outstanding = queries_accepted - first_query;
      for (int index = first_record; index < record_count; index++) begin
        if (!record_barrier[index]) begin
          outstanding--;
        end
      end
    end
    if (outstanding < BUSY_OUTSTANDING) begin
      fail($sformatf("%s: only %0d queries outstanding, the threads were never all busy", what, outstanding));
    end
  endtask

  // Exact traffic after a reset: the counters go on from the last barrier
  task automatic exact_round(input int count, input string what);
    logic [63:0] expected;
    logic [15:0] tag;
    for (int index = 0; index < count; index++) begin
      push_pool_query(pool_next, fresh_tag(), expected);
      pool_next++;
      expect_result(expected);
    end
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    wait_expected(40000.0, what);
  endtask

  task automatic adopt_barrier_counters();
    total_words = barrier_words;
    total_completed = barrier_completed;
    total_dropped = barrier_dropped;
  endtask

  task automatic load_pool_mesh(input string name);
    logic [15:0] tag;
    load_case(name);
    push_setup();
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    wait_expected(60000.0, "mesh load");
  endtask

  // Records of the pool's queries at MARGIN 0, in the order of the pool
  task automatic load_reset_results();
    logic [63:0] records [0:POOL_MAX-1];
    records[pool_count-1] = '1;
    $readmemh({"tests/cases/", case_name, "/reset.memh"}, records, 0, pool_count - 1);
    for (int index = 0; index < pool_count; index++) begin
      if (records[index][15:0] != pool_result[index][15:0] || records[index] == '1) begin
        fail($sformatf("case %s: reset.memh line %0d does not match query %0d of the pool", case_name, index, index));
      end
      pool_reset_result[index] = records[index];
    end
  endtask

  // After a core reset MARGIN is 0 until the host writes it again. Queries
  // whose record depends on it are sent first, then the case's MARGIN.
  task automatic margin_after_core_reset(input int count);
    logic [63:0] expected;
    logic [15:0] tag;
    int          sent;
    int          index;

    sent = 0;
    for (int tries = 0; tries < pool_count && sent < count; tries++) begin
      index = pool_next % pool_count;
      pool_next++;
      if (pool_reset_result[index] != pool_result[index]) begin
        tag = fresh_tag();
        push_pool_query(index, tag, expected);
        expected = {pool_reset_result[index][63:16], tag};
        tag_expected[int'(tag)] = expected;
        expect_result(expected);
        sent++;
      end
    end
    if (sent < count) begin
      fail($sformatf("case %s has only %0d queries that MARGIN changes", case_name, sent));
    end
    push_margin(case_margin);
  endtask

  // Core reset alone while every thread is busy. Of the queries taken before
  // the reset, only results offered by the edge after s_axis_tready falls
  // may still leave. The
  // first barrier after the reset must count exactly the queries taken after
  // it, and at most the cut packet as dropped. Round 0 holds a barrier record
  // mid-offer across the reset.
  task automatic test_reset_core();
    real         widths [0:5];
    logic [15:0] tag;
    logic [15:0] held_tag;
    int          first_query;
    int          first_record;
    int          later;
    int          leftovers;
    longint      later_words;
    logic [63:0] expected;
    logic [10:0] root;
    int          target;

    widths = '{0.5, 1.1, 2.6, 4.9, 11.3, 30.0};
    gap_percent = 10;
    ready_percent = 80;
    load_pool_mesh("sustained");
    load_reset_results();

    for (int round = 0; round < 6; round++) begin
      if (round == 0) begin
        for (int index = 0; index < 12; index++) begin
          push_pool_query(pool_next, fresh_tag(), expected);
          pool_next++;
          expect_result(expected);
        end
        held_tag = fresh_tag();
        push_barrier(held_tag);
        expect_barrier(held_tag, 1'b1);
        hold_tag = held_tag;
        hold_beat = 2;
        hold_active = 1'b1;
        for (int cycle = 0; cycle < 10000 && !hold_match; cycle++) begin
          wait_fabric(1);
        end
        if (!hold_match) begin
          fail("barrier record never reached beat 2");
        end
      end

      // Reset with every thread busy
      first_query = queries_accepted;
      first_record = record_count;
      push_traffic(96);
      wait_threads_busy(first_query, first_record, "reset_core traffic");
      wait_fabric($urandom_range(24));

      random_phase();
      first_record = record_count;
      leftovers_allowed = 1'b1;
      tag = fresh_tag();
      pulse_core_reset(widths[round], tag);
      expect_barrier(tag, 1'b0);
      for (int cycle = 0; cycle < 200 && !barrier_accept_ns.exists(int'(tag)); cycle++) begin
        wait_fabric(1);
      end
      if (barrier_accept_ns.exists(int'(tag))) begin
        $display("core reset %0.3f to %0.3f ns; barrier %h taken at %0.3f ns", core_reset_ns, core_release_ns, tag,
                 barrier_accept_ns[int'(tag)]);
      end
      if (round == 0) begin
        wait_fabric(40);
        hold_active = 1'b0;
      end

      wait_expected(40000.0, "first barrier after the core reset");
      later = results_after(first_record, core_reset_ns, later_words);
      leftovers = 0;
      for (int index = first_record; index < record_count; index++) begin
        if (!record_barrier[index] && tag_accept_ns.exists(int'(record_first[index][15:0])) &&
            tag_accept_ns[int'(record_first[index][15:0])] < core_reset_ns) begin
          leftovers++;
        end
      end
      $display("core reset %0d (%0.1f ns): %0d earlier results left after it, %0d later queries", round, widths[round],
               leftovers, later);
      $display("  barrier after it: %0d queries, %0d words, %0d dropped, %0d cycles", barrier_completed, barrier_words,
               barrier_dropped, barrier_cycles);
      if (barrier_completed != later || barrier_words != later_words) begin
        fail($sformatf("after the core reset the barrier counts %0d queries and %0d words; the host saw %0d and %0d",
                       barrier_completed, barrier_words, later, later_words));
      end
      if (barrier_dropped > 1) begin
        fail($sformatf("after the core reset the barrier counts %0d dropped packets", barrier_dropped));
      end
      adopt_barrier_counters();
      margin_after_core_reset(4);
      exact_round(24, "traffic after the core reset");
    end

    // Core reset after the first beat of a write that zeroes the root. The
    // host holds the other two beats until the link is up again, so they
    // reach the parser without a start bit and must be dropped.
    root = ingress_beats[packet_first[pool_packet[0]]][110:100];
    wait_tx_idle(40000.0, "traffic before the cut write");
    target = beats_accepted + 1;
    push_beat({PACKET_WRITE, 109'h0, root}, 1'b0);
    for (int cycle = 0; cycle < 10000 && beats_accepted < target; cycle++) begin
      wait_fabric(1);
    end
    host_hold = 1'b1;
    push_beat(128'h0, 1'b0);
    push_beat(128'h0, 1'b1);
    random_phase();
    tag = fresh_tag();
    pulse_core_reset(3.7, tag);
    wait_fabric(40);
    host_hold = 1'b0;
    expect_barrier(tag, 1'b0);
    wait_expected(40000.0, "barrier after the cut write");
    if (barrier_completed != 0 || barrier_words != 0 || barrier_dropped != 1) begin
      fail($sformatf("after the write cut by a core reset the barrier counts %0d queries, %0d words, %0d dropped",
                     barrier_completed, barrier_words, barrier_dropped));
    end
    adopt_barrier_counters();
    margin_after_core_reset(4);
    exact_round(24, "traffic after the cut write");
    expect_quiet(200);
  endtask

  // Rules for the first barrier after a fabric reset, given the queries of
  // the round: what the host saw is a lower bound, what it sent is an upper.
  task automatic check_fabric_round(input int first_tag, input int last_tag, input string what);
    longint seen_count;
    longint seen_words;
    longint sent_count;
    longint sent_words;
    longint completed;
    longint words;
    longint dropped;

    seen_count = 0;
    seen_words = 0;
    sent_count = 0;
    sent_words = 0;
    for (int tag = first_tag; tag < last_tag; tag++) begin
      if (tag_accepted.exists(tag)) begin
        sent_count++;
        sent_words += longint'(tag_expected[tag][31:16]);
      end
      if (tag_seen.exists(tag)) begin
        seen_count++;
        seen_words += longint'(tag_expected[tag][31:16]);
      end
    end
    completed = barrier_completed - total_completed;
    words = barrier_words - total_words;
    dropped = barrier_dropped - total_dropped;
    $display("%s: host sent %0d queries and saw %0d results; barrier adds %0d queries, %0d words, %0d dropped",
             what, sent_count, seen_count, completed, words, dropped);
    if (completed < seen_count || completed > sent_count || words < seen_words || words > sent_words) begin
      fail($sformatf("%s: barrier counts %0d queries and %0d words, outside %0d..%0d queries and %0d..%0d words", what,
                     completed, words, seen_count, sent_count, seen_words, sent_words));
    end
    if (dropped < 0 || dropped > 1) begin
      fail($sformatf("%s: barrier adds %0d dropped packets", what, dropped));
    end
    adopt_barrier_counters();
  endtask

  // Fabric reset alone in mid-traffic; the engine keeps its threads
  task automatic test_reset_fabric();
    real         widths [0:5];
    logic [15:0] tag;
    int          first_tag;

    widths = '{7.6, 8.3, 9.4, 11.2, 13.9, 30.0};
    gap_percent = 10;
    ready_percent = 70;
    load_pool_mesh("sustained");

    for (int round = 0; round < 6; round++) begin
      first_tag = fresh_tag_next;
      push_traffic(64);
      wait_queries_accepted(8 + $urandom_range(30), "reset_fabric traffic");
      random_phase();
      leftovers_allowed = 1'b1;
      tag = fresh_tag();
      pulse_fabric_reset(widths[round], tag);
      expect_barrier(tag, 1'b0);
      wait_expected(40000.0, "first barrier after the fabric reset");
      check_fabric_round(first_tag, fresh_tag_next, $sformatf("fabric reset %0d (%0.1f ns)", round, widths[round]));
      exact_round(24, "traffic after the fabric reset");
    end

    // Second fabric reset while the link between the domains is still
    // coming up from the first, at each fabric cycle of the exchange
    for (int delay = 0; delay < 8; delay++) begin
      pulse_fabric_reset_only(1.3);
      wait_fabric(delay);
      random_phase();
      tag = fresh_tag();
      pulse_fabric_reset(7.7, tag);
      expect_barrier(tag, 1'b1);
      wait_expected(40000.0, $sformatf("barrier after two fabric resets %0d cycles apart", delay));
    end
    exact_round(24, "traffic after the double fabric resets");
    $display("partial records thrown away by the host: %0d", fragments_discarded);
    expect_quiet(200);
  endtask

  // Fabric reset during a barrier record, at each of its beats in turn, then
  // once while the egress FIFO is full and the collector is mid-record.
  task automatic test_barrier_reset();
    real         widths [0:4];
    logic [15:0] tag;
    logic [15:0] held_tag;
    int          first_tag;
    logic [63:0] expected;
    longint      round_words;

    widths = '{7.7, 8.2, 9.4, 12.0, 25.0};
    ready_percent = 90;
    load_pool_mesh("sustained");

    for (int round = 0; round < 5; round++) begin
      first_tag = fresh_tag_next;
      round_words = 0;
      for (int index = 0; index < 16; index++) begin
        push_pool_query(pool_next, fresh_tag(), expected);
        round_words += longint'(expected[31:16]);
        pool_next++;
      end
      held_tag = fresh_tag();
      push_barrier(held_tag);
      optional_barrier_active = 1'b1;
      optional_barrier_tag = held_tag;
      optional_barrier_words = total_words + round_words;
      optional_barrier_completed = total_completed + 16;
      optional_barrier_dropped = total_dropped;
      optional_barrier_seen = 0;
      leftovers_allowed = 1'b1;

      if (round < 4) begin
        hold_tag = held_tag;
        hold_beat = round;
        hold_active = 1'b1;
        for (int cycle = 0; cycle < 10000 && !hold_match; cycle++) begin
          wait_fabric(1);
        end
        if (!hold_match) begin
          fail($sformatf("barrier record never reached beat %0d", round));
        end
        wait_fabric(10);
      end else begin
        ready_block = 1'b1;
        wait_tx_idle(40000.0, "traffic ahead of the barrier");
        wait_fabric(400);
      end

      random_phase();
      tag = fresh_tag();
      pulse_fabric_reset(widths[round], tag);
      hold_active = 1'b0;
      ready_block = 1'b0;
      expect_barrier(tag, 1'b0);
      wait_expected(40000.0, "first barrier after the fabric reset");
      if (round < 4 && (barrier_completed != total_completed + 16 || barrier_words != total_words + round_words ||
                        barrier_dropped != total_dropped)) begin
        fail($sformatf("barrier after the reset counts %0d queries, %0d words, %0d dropped; expected %0d, %0d, %0d",
                       barrier_completed, barrier_words, barrier_dropped, total_completed + 16, total_words + round_words,
                       total_dropped));
      end
      $display("fabric reset at barrier beat %0d (%0.1f ns): held record seen again %0d times", round, widths[round],
               optional_barrier_seen);
      check_fabric_round(first_tag, fresh_tag_next, $sformatf("fabric reset round %0d", round));
      optional_barrier_active = 1'b0;
      exact_round(16, "traffic after the fabric reset");
    end
    $display("partial records thrown away by the host: %0d", fragments_discarded);
    expect_quiet(200);
  endtask

  // Fabric reset while a memory write to the root node is being taken,
  // after its first and after its second beat. The cut write must leave the
  // mesh as it was. Once its third beat is taken the write is whole and may
  // or may not be applied, but every later query must agree on which.
  task automatic test_write_reset();
    logic [10:0]  root;
    logic [255:0] original;
    logic [63:0]  expected;
    logic [15:0]  tag;
    int           round_tags [$];
    int           queries;
    int           target;
    int           applied;
    real          widths [0:2];

    widths = '{7.6, 9.1, 21.0};
    ready_percent = 85;
    load_pool_mesh("ordering");
    root = ingress_beats[packet_first[pool_packet[0]]][110:100];
    original = mesh_words[root];
    queries = pool_count;

    // Short fabric reset with nothing offered
    // A pulse of any length acts, and a host with nothing to send need not
    // share it. The next beat waits for the third fabric edge after the fall,
    // when the logic is in reset even if the synchronizer resolves late.
    wait_tx_idle(40000.0, "mesh load");
    random_phase();
    $display("fabric reset of 0.6 ns at %0.3f ns with nothing offered", $realtime);
    pulse_fabric_reset_only(0.6);
    while (fabric_edges < fabric_fall_edge + 3) begin
      wait_fabric(1);
    end
    exact_round(queries, "queries after the short fabric reset");

    for (int cut = 0; cut < 3; cut++) begin
      wait_tx_idle(40000.0, "restore write");
      target = beats_accepted + cut + 1;
      push_memory_write(root, 256'h0);
      for (int cycle = 0; cycle < 10000 && beats_accepted < target; cycle++) begin
        wait_fabric(1);
      end
      if (beats_accepted != target) begin
        fail($sformatf("memory write stopped at %0d beats, not %0d", beats_accepted - target + cut + 1, cut + 1));
      end
      random_phase();
      $display("fabric reset of %0.1f ns at %0.3f ns, after %0d beats of a write to the root word %0d", widths[cut],
               $realtime, cut + 1, root);
      tag = fresh_tag();
      pulse_fabric_reset(widths[cut], tag);
      expect_barrier(tag, 1'b0);
      wait_expected(40000.0, "barrier after the cut write");
      if (barrier_completed != total_completed || barrier_words != total_words ||
          barrier_dropped < total_dropped || barrier_dropped > total_dropped + 1) begin
        fail($sformatf("barrier after the cut write counts %0d queries, %0d words, %0d dropped", barrier_completed,
                       barrier_words, barrier_dropped));
      end
      adopt_barrier_counters();

      round_tags.delete();
      alternative_results = 0;
      for (int index = 0; index < queries; index++) begin
        tag = fresh_tag();
        round_tags.push_back(int'(tag));
        push_pool_query(index, tag, expected);
        if (cut < 2) begin
          expect_result(expected);
        end else begin
          tag_alternative[int'(tag)] = {RECORD_RESULT, 1'b0, 11'h0, 12'h0, 16'd1, tag};
        end
      end
      if (cut == 2) begin
        leftovers_allowed = 1'b1;
        wait_tx_idle(40000.0, "queries after the write");
        for (int cycle = 0; cycle < 10000 && !all_seen(round_tags); cycle++) begin
          wait_fabric(1);
        end
        if (!all_seen(round_tags)) begin
          fail("queries after the whole write did not all return");
        end
        applied = alternative_results;
        if (applied != 0 && applied != queries) begin
          fail($sformatf("%0d of %0d queries saw the root write; the mesh changed between them", applied, queries));
        end
        $display("write taken whole before the fabric reset: %s", applied != 0 ? "applied" : "dropped");
        leftovers_allowed = 1'b0;
        foreach (round_tags[index]) begin
          if (applied != 0) begin
            total_words += 1;
          end else begin
            total_words += longint'(tag_expected[round_tags[index]][31:16]);
          end
          total_completed++;
        end
        tag_alternative.delete();
      end
      tag = fresh_tag();
      push_barrier(tag);
      expect_barrier(tag, 1'b1);
      wait_expected(40000.0, "queries after the cut write");

      // Put the original root back whatever happened
      push_memory_write(root, original);
    end

    // A whole write seen by every later query, then the original again
    push_memory_write(root, 256'h0);
    for (int index = 0; index < queries; index++) begin
      tag = fresh_tag();
      push_pool_query(index, tag, expected);
      tag_expected[int'(tag)] = {RECORD_RESULT, 1'b0, 11'h0, 12'h0, 16'd1, tag};
      expect_result({RECORD_RESULT, 1'b0, 11'h0, 12'h0, 16'd1, tag});
    end
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    wait_expected(40000.0, "queries on the zeroed root");
    push_memory_write(root, original);
    exact_round(queries, "queries on the restored root");
    expect_quiet(200);
  endtask

  function automatic bit all_seen(input int tags [$]);
    foreach (tags[index]) begin
      if (!tag_seen.exists(tags[index])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Result stream and split resets
  // --------------------------------------------------------------------------
  localparam logic [107:0] ROTATION_IDENTITY = {12'd1024, 36'h0, 12'd1024, 36'h0, 12'd1024};
  localparam logic [107:0] ROTATION_ZERO     = '0;

  // Left child a leaf over the whole space, holding the triangle at word 1
  localparam logic [255:0] SPLIT_ROOT     = {128'h0, 15'h0, 1'b1, 1'b1, 4'd0, 11'd1, {3{16'h7fff}}, {3{16'h8000}}};
  localparam logic [255:0] SPLIT_TRIANGLE = {112'h0, {9{16'd1000}}};

  // A result may wait at most three times the mean. Served in turn, the
  // worst waits about 1.2 times the mean, for the backlog ahead of it, while
  // a result held back until the stream drains waits about six times.
  localparam int          STREAM_QUERIES = 600;
  localparam logic [15:0] STREAM_TAG     = 16'h4000;
  localparam real         STREAM_BOUND   = 3.0;

  task automatic push_query(input logic [15:0] tag, input logic [10:0] root, input logic [107:0] rotation);
    push_beat({PACKET_QUERY, 9'h0, root, tag, 12'd70, 12'd60, 12'd50, 16'sd300, -16'sd200, 16'sd100}, 1'b0);
    push_beat({20'h0, rotation}, 1'b1);
  endtask

  // The small query of the split tests, centered on the origin
  task automatic push_split_query(input logic [15:0] tag, input logic [107:0] rotation);
    push_beat({PACKET_QUERY, 9'h0, 11'd0, tag, {3{12'd10}}, 48'h0}, 1'b0);
    push_beat({20'h0, rotation}, 1'b1);
  endtask

  function automatic logic [63:0] split_result(input logic [15:0] tag, input bit hit);
    return {RECORD_RESULT, hit, hit ? 11'd1 : 11'd0, 12'h0, 16'd2, tag};
  endfunction

  // A test that follows another in the same run starts from a quiet engine
  // with the tag maps cleared, because the earlier test may have used its tags.
  task automatic settle_for_test();
    wait_tx_idle(40000.0, "traffic of the test before");
    hold_active = 1'b0;
    ready_block = 1'b0;
    ready_every = 0;
    ready_percent = 100;
    gap_percent = 0;
    optional_barrier_active = 1'b0;
    wait_expected(40000.0, "records of the test before");
    expect_quiet(200);
    leftovers_allowed = 1'b0;
    tag_expected.delete();
    tag_origin.delete();
    tag_seen.delete();
    tag_accepted.delete();
    tag_accept_ns.delete();
    tag_first_ns.delete();
    tag_alternative.delete();
    tag_discarded.delete();
    tag_miss_only.delete();
    core_reset_offers.delete();
  endtask

  task automatic load_words(input logic [10:0] address [], input logic [255:0] words []);
    logic [15:0] tag;
    foreach (address[index]) begin
      push_memory_write(address[index], words[index]);
    end
    push_margin(8'h00);
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b0);
    wait_expected(40000.0, "mesh words");
    adopt_barrier_counters();
  endtask

  // Queries on an empty root back to back, with m_axis taking one record in
  // four fabric cycles. The latency of each query runs from its first beat
  // to its record, and no record may wait much longer than the mean.
  task automatic test_result_stream();
    logic [15:0] tag;
    logic [63:0] expected;
    int          first_record;
    int          results;
    int          over;
    int          worst_tag;
    real         latency;
    real         total;
    real         worst;
    real         mean;
    real         bound;

    settle_for_test();
    load_words('{11'd5}, '{256'h0});

    first_record = record_count;
    ready_every = 4;
    for (int index = 0; index < STREAM_QUERIES; index++) begin
      tag = STREAM_TAG + 16'(index);
      push_query(tag, 11'd5, ROTATION_IDENTITY);
      expected = {RECORD_RESULT, 1'b0, 11'h0, 12'h0, 16'd1, tag};
      tag_expected[int'(tag)] = expected;
      expect_result(expected);
    end
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b1);
    wait_expected(60000.0, "result stream");
    ready_every = 0;

    results = 0;
    total = 0.0;
    worst = 0.0;
    worst_tag = 0;
    for (int index = first_record; index < record_count; index++) begin
      if (!record_barrier[index]) begin
        latency = (record_ns[index] - tag_first_ns[int'(record_first[index][15:0])]) / core_period_ns;
        results++;
        total += latency;
        if (latency > worst) begin
          worst = latency;
          worst_tag = int'(record_first[index][15:0]);
        end
      end
    end
    if (results != STREAM_QUERIES) begin
      fail($sformatf("%0d result records for %0d queries", results, STREAM_QUERIES));
    end
    mean = total / real'(results);
    bound = STREAM_BOUND * mean;
    over = 0;
    for (int index = first_record; index < record_count; index++) begin
      if (!record_barrier[index] &&
          (record_ns[index] - tag_first_ns[int'(record_first[index][15:0])]) / core_period_ns > bound) begin
        over++;
      end
    end
    $display("result stream: %0d results, latency mean %0.1f, worst %0.1f core cycles (query %h taken at %0.3f ns)",
             results, mean, worst, worst_tag, tag_first_ns[worst_tag]);
    if (over > 0) begin
      fail($sformatf("%0d results waited longer than %0.1f core cycles (%0.1f times the mean), the worst %0.1f", over,
                     bound, STREAM_BOUND, worst));
    end
    expect_quiet(200);
  endtask

  // Reset pins, a period late at the design when late arrival is modelled
  task automatic set_core_reset(input logic level);
    if (level) begin
      core_rise_late = arrival_late;
    end else begin
      core_fall_late = arrival_late;
    end
    rst_core_n = level;
    if (arrival_late) begin
      #(core_period_ns);
      core_fall_late = 1'b0;
      core_rise_late = 1'b0;
    end
  endtask

  task automatic set_fabric_reset(input logic level);
    if (level) begin
      fabric_rise_late = arrival_late;
    end else begin
      fabric_fall_late = arrival_late;
    end
    rst_fabric_n = level;
    if (arrival_late) begin
      #(fabric_period_ns);
      fabric_fall_late = 1'b0;
      fabric_rise_late = 1'b0;
    end
  endtask

  // Core reset while a query waits unread in the ingress FIFO behind a
  // barrier that cannot leave. Nothing of it may survive the reset.
  task automatic test_reset_core_split();
    logic [15:0] tag;

    settle_for_test();
    load_words('{11'd0, 11'd1}, '{SPLIT_ROOT, SPLIT_TRIANGLE});

    // Traffic behind a stopped egress
    ready_block = 1'b1;
    wait_fabric(4);
    leftovers_allowed = 1'b1;
    for (int index = 1; index <= 6; index++) begin
      tag = 16'h0600 + 16'(index);
      tag_expected[int'(tag)] = split_result(tag, 1'b0);
      push_split_query(tag, ROTATION_IDENTITY);
    end
    push_barrier(16'hb1b1);
    push_split_query(16'h0666, ROTATION_ZERO);
    tag_discarded[16'h0666] = 1'b1;
    wait_fabric(60);
    if (!tx_idle() || !tag_accepted.exists(16'h0666)) begin
      fail($sformatf("query 0666 was not taken before the core reset (%0d beats waiting)", tx_write - tx_read));
    end

    // Reset 50 ps after a core edge
    forever begin
      @(posedge clk_core);
      #(0.05);
      if (!near_clock_edge($realtime)) begin
        break;
      end
    end
    core_reset_ns = $realtime;
    core_release_ns = core_reset_ns + 20.0 * core_period_ns;
    core_reset_count++;
    set_core_reset(1'b0);
    #(core_release_ns - $realtime);
    set_core_reset(1'b1);
    $display("core reset %0.3f to %0.3f ns, %s arrival", core_reset_ns, core_release_ns, arrival);

    total_words = 0;
    total_completed = 0;
    total_dropped = 0;
    while ($realtime < core_release_ns + 40.0 * fabric_period_ns) begin
      wait_fabric(1);
    end
    ready_block = 1'b0;
    push_barrier(16'hb2b2);
    expect_barrier(16'hb2b2, 1'b1);
    wait_expected(40000.0, "barrier b2b2 after the core reset");
    $display("barrier b2b2: %0d words, %0d queries, %0d dropped", barrier_words, barrier_completed, barrier_dropped);
    expect_quiet(200);
  endtask

  // Fabric reset on the edge after the last beat of a query. The queries
  // stay queued, and the reset may not turn a miss into a hit.
  task automatic test_reset_fabric_split();
    logic [15:0] tag;
    real         fall_ns;
    longint      seen_count;
    longint      seen_words;
    longint      base_completed;
    longint      base_words;
    longint      base_dropped;
    longint      completed;
    longint      words;
    longint      dropped;

    settle_for_test();
    load_words('{11'd0, 11'd1}, '{SPLIT_ROOT, SPLIT_TRIANGLE});
    base_completed = total_completed;
    base_words = total_words;
    base_dropped = total_dropped;

    leftovers_allowed = 1'b1;
    for (int index = 1; index <= 4; index++) begin
      tag = 16'h0200 + 16'(index);
      tag_expected[int'(tag)] = split_result(tag, index <= 2);
      push_split_query(tag, index <= 2 ? ROTATION_ZERO : ROTATION_IDENTITY);
    end
    tag_miss_only[16'h0204] = 1'b1;

    // Reset 50 ps after the edge that takes the last beat of 0204
    for (int cycle = 0; cycle < 1000 && !tag_accepted.exists(16'h0204); cycle++) begin
      @(posedge clk_fabric);
      #(0.05);
    end
    if (!tag_accepted.exists(16'h0204)) begin
      fail("query 0204 was never taken");
    end
    fall_ns = $realtime;
    fabric_reset_count++;
    set_fabric_reset(1'b0);
    #(0.01);

    // Query and barrier offered as the reset ends
    tx_write = tx_read;
    push_split_query(16'h0205, ROTATION_IDENTITY);
    expect_result(split_result(16'h0205, 1'b0));
    tag = fresh_tag();
    push_barrier(tag);
    expect_barrier(tag, 1'b0);
    #(fall_ns + 10.0 * fabric_period_ns - $realtime);
    set_fabric_reset(1'b1);
    $display("fabric reset %0.3f to %0.3f ns, %s arrival", fall_ns, fall_ns + 10.0 * fabric_period_ns, arrival);

    wait_expected(40000.0, "barrier after the fabric reset");
    seen_count = 0;
    seen_words = 0;
    for (int index = 1; index <= 5; index++) begin
      if (tag_seen.exists(16'h0200 + index)) begin
        seen_count++;
        seen_words += 2;
      end
    end
    completed = barrier_completed - base_completed;
    words = barrier_words - base_words;
    dropped = barrier_dropped - base_dropped;
    $display("after the fabric reset: 0201 %s, 0202 %s, 0203 %s, 0204 %s; barrier adds %0d queries, %0d words, %0d dropped",
             tag_seen.exists(16'h0201) ? "seen" : "lost", tag_seen.exists(16'h0202) ? "seen" : "lost",
             tag_seen.exists(16'h0203) ? "seen" : "lost", tag_seen.exists(16'h0204) ? "seen" : "lost", completed, words,
             dropped);
    if (completed != seen_count || words != seen_words || dropped != 0) begin
      fail($sformatf("barrier adds %0d queries, %0d words, %0d dropped; the host saw %0d results of %0d words and cut no packet",
                     completed, words, dropped, seen_count, seen_words));
    end
    adopt_barrier_counters();
    expect_quiet(200);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    string tests [$];
    int    start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    void'($value$plusargs("arrival=%s", arrival));
    arrival_late = arrival == "late";

    // A run may chain several tests, separated by commas
    start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        tests.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end

    for (int index = 0; index < TX_SIZE; index++) begin
      tx_beats[index] = '0;
    end
    for (int index = 0; index < 4; index++) begin
      rx_frame[index] = '0;
    end

    // Each reset run sees the clocks at another phase
    case (tests[0])
      "reset_fabric":  fabric_phase_ns = 1.02;
      "barrier_reset": fabric_phase_ns = 0.21;
      "write_reset":   fabric_phase_ns = 0.83;
      default:         fabric_phase_ns = 0.37;
    endcase
    void'($value$plusargs("fabric_phase_ns=%f", fabric_phase_ns));
    $display("test %s, seed %0d, core %0.3f ns, fabric %0.3f ns at phase %0.3f ns, %s arrival", test_name, seed,
             core_period_ns, fabric_period_ns, fabric_phase_ns, arrival);
    if (arrival != "early" && arrival != "late") begin
      fail($sformatf("unknown arrival %s", arrival));
    end

    start_engine();
    foreach (tests[index]) begin
      test_name = tests[index];
      case (test_name)
        "workload":           test_workload();
        "latency":            test_latency();
        "config":             test_case("config", 20, 70);
        "malformed":          test_case("malformed", 10, 90);
        "limits": begin
          test_case("limits", 0, 100);
          test_case("triangles", 10, 90);
          test_case("stack", 10, 90);
        end
        "ordering":           test_case("ordering", 0, 100);
        "backpressure":       test_backpressure();
        "reset_core":         test_reset_core();
        "reset_fabric":       test_reset_fabric();
        "barrier_reset":      test_barrier_reset();
        "write_reset":        test_write_reset();
        "result_stream":      test_result_stream();
        "reset_core_split":   test_reset_core_split();
        "reset_fabric_split": test_reset_fabric_split();
        default:              fail($sformatf("unknown test %s", test_name));
      endcase
    end

    $display("%0d records checked, %0d core resets, %0d fabric resets", record_count, core_reset_count, fabric_reset_count);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    wait (clocks_running);
    #(watchdog_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
  end

endmodule
