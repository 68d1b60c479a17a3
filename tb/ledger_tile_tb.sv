// ----------------------------------------------------------------------------
// ledger_tile_tb.sv: tile testbench with an emulated spine
// ----------------------------------------------------------------------------
module ledger_tile_tb;

  import ledger_pkg::THREADS;
  import ledger_pkg::THREAD_BITS;
  import ledger_pkg::BANKS;
  import ledger_pkg::STACK_DEPTH;
  import ledger_pkg::RESPONSE_BITS;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int MESH_WORDS  = 2048;
  localparam int TAG_WIDTH   = BANKS * THREAD_BITS;
  localparam int QUERIES_MAX = 1024;

  localparam int KIND_NODE     = 0;
  localparam int KIND_TRIANGLE = 1;

  localparam int SOURCE_ROOT     = 0;
  localparam int SOURCE_LOOP     = 1;
  localparam int SOURCE_POP      = 2;
  localparam int SOURCE_TRIANGLE = 3;

  localparam int STATE_IDLE     = 0;
  localparam int STATE_WALKING  = 1;
  localparam int STATE_FINISHED = 2;

  localparam int STEP_OFFER = -1;
  localparam int STEP_TAKE  = -2;

  // A walk that ends on a triangle can wait for another thread's triangle in
  // the tester, so its result may reach an empty register two triangle tests
  // after its last word. The turn check counts a thread as finished inside
  // the tile only a few cycles after that bound.
  localparam int RESULT_LATENCY = 40;
  localparam int SETTLE_CYCLES  = RESULT_LATENCY + 4;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string test_name     = "workload";
  string case_name     = "sustained";
  int    seed          = 1;
  real   period_ns     = 1.25;
  int    delay_percent = 30;
  int    delay_most    = 3;
  int    ready_percent = 70;
  int    gap_percent   = 0;
  bit    leaves_mode   = 1'b0;
  bit    reset_mode    = 1'b0;
  bit    pinned_threads = 1'b0;
  bit    order_mode    = 1'b0;
  longint cycle_limit   = 200000;
  bit    verbose       = 1'b0;

  // --------------------------------------------------------------------------
  // Clock and design under test
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic rst_n    = 1'b0;
  bit   running  = 1'b0;

  initial begin
    wait (running);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  logic [BANKS-1:0]             rsp_valid  = '0;
  logic [BANKS*THREAD_BITS-1:0] rsp_thread = '0;
  logic [BANKS*RESPONSE_BITS-1:0] rsp_data = '0;
  wire                          req_valid;
  wire  [THREAD_BITS-1:0]       req_thread;
  wire  [10:0]                  req_addr;
  logic                         dsp_valid  = 1'b0;
  logic                         dsp_last   = 1'b0;
  logic [THREAD_BITS-1:0]       dsp_thread = '0;
  logic [63:0]                  dsp_data   = '0;
  wire  [THREADS-1:0]           dsp_free;
  wire                          res_valid;
  logic                         res_ready  = 1'b0;
  wire  [15:0]                  res_tag;
  wire                          res_hit;
  wire  [10:0]                  res_tri;
  wire  [15:0]                  res_words;
  wire  [7:0]                   scan_out;

  ledger_tile dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .rsp_valid  (rsp_valid),
    .rsp_thread (rsp_thread),
    .rsp_data   (rsp_data),
    .req_valid  (req_valid),
    .req_thread (req_thread),
    .req_addr   (req_addr),
    .dsp_valid  (dsp_valid),
    .dsp_last   (dsp_last),
    .dsp_thread (dsp_thread),
    .dsp_data   (dsp_data),
    .dsp_free   (dsp_free),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_tag    (res_tag),
    .res_hit    (res_hit),
    .res_tri    (res_tri),
    .res_words  (res_words)
  );

  bit failed = 1'b0;

  // $finish ends the run only at the end of the time step, so the main block
  // checks the flag before it reports a pass.
  function automatic void fail(input string message);
    $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
    failed = 1'b1;
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [255:0] mesh_words     [0:MESH_WORDS-1];
  logic [319:0] query_context  [0:QUERIES_MAX-1];
  logic [63:0]  query_result   [0:QUERIES_MAX-1];
  logic [31:0]  case_counts    [0:7];
  int           query_count = 0;
  bit           query_done     [0:QUERIES_MAX-1];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < 8; index++) begin
      case_counts[index] = '0;
    end
    $readmemh({folder, "counts.memh"}, case_counts);
    query_count = int'(case_counts[0]);
    if (query_count <= 0 || query_count > QUERIES_MAX) begin
      fail($sformatf("case %s: counts.memh gives %0d queries", name, query_count));
    end
    query_context[query_count-1] = '1;
    query_result[query_count-1] = '1;
    $readmemh({folder, "mem.memh"}, mesh_words);
    $readmemh({folder, "queries.memh"}, query_context, 0, query_count - 1);
    $readmemh({folder, "results.memh"}, query_result, 0, query_count - 1);
    if (query_context[query_count-1] == '1 || query_result[query_count-1] == '1) begin
      fail($sformatf("case %s: queries.memh or results.memh is shorter than %0d lines", name, query_count));
    end
    for (int index = 0; index < query_count; index++) begin
      query_done[index] = 1'b0;
      if (query_context[index][15:0] != query_result[index][15:0]) begin
        fail($sformatf("case %s: query %0d and its result disagree on the tag", name, index));
      end
    end
    $display("case %s: %0d queries", name, query_count);
  endtask

  // --------------------------------------------------------------------------
  // Reference walk of every thread
  // --------------------------------------------------------------------------
  // Each response is run through the traversal rules to give the one fetch
  // that must follow it. A triangle ends the walk only where the model's
  // result names it, since any-hit stops at the first touching triangle.
  int          thread_state    [0:THREADS-1];
  int          thread_query    [0:THREADS-1];
  logic [15:0] thread_stack    [0:THREADS-1][0:STACK_DEPTH-1];
  int          thread_depth    [0:THREADS-1];
  logic [10:0] thread_next     [0:THREADS-1];
  int          thread_kind     [0:THREADS-1];
  int          thread_source   [0:THREADS-1];
  logic [10:0] thread_last_triangle [0:THREADS-1];
  int          thread_words    [0:THREADS-1];
  bit          thread_taken    [0:THREADS-1];
  longint      thread_loop_due [0:THREADS-1];
  longint      thread_data_edge [0:THREADS-1];
  longint      thread_dispatch_end [0:THREADS-1];
  bit          thread_pending  [0:THREADS-1];
  longint      thread_fall_check [0:THREADS-1];
  longint      thread_finished_at [0:THREADS-1];

  // The spine's view of each thread's fetch
  bit          fetch_valid     [0:THREADS-1];
  bit          fetch_tagged    [0:THREADS-1];
  logic [10:0] fetch_addr      [0:THREADS-1];
  int          fetch_kind      [0:THREADS-1];
  longint      fetch_ready     [0:THREADS-1];
  longint      fetch_held_since [0:THREADS-1];
  int          triangles_in_flight = 0;

  function automatic bit child_hits(input logic [127:0] child, input logic [319:0] context_bits);
    if (!child[112]) begin
      return 1'b0;
    end
    for (int axis = 0; axis < 3; axis++) begin
      if ($signed(child[16*axis +: 16]) > $signed(context_bits[259 + 16*axis +: 16]) ||
          $signed(context_bits[211 + 16*axis +: 16]) > $signed(child[48 + 16*axis +: 16])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [15:0] child_entry(input logic [127:0] child);
    return {child[110:107], child[111], child[106:96]};
  endfunction

  function automatic void finish_walk(input int thread, input bit hit_end);
    logic [63:0] expected;
    expected = query_result[thread_query[thread]];
    if (!hit_end && expected[55]) begin
      fail($sformatf("thread %0d ended its walk with a miss; the model hits triangle %0d", thread, expected[54:44]));
    end
    thread_state[thread] = STATE_FINISHED;
    thread_finished_at[thread] = cycle;
  endfunction

  function automatic void go_to_entry(input int thread, input logic [15:0] entry, input longint data_edge,
                                      input bit from_node);
    if (entry[11]) begin
      thread_kind[thread] = KIND_TRIANGLE;
      thread_source[thread] = SOURCE_TRIANGLE;
      thread_next[thread] = entry[10:0];
      thread_last_triangle[thread] = entry[10:0] + 11'(entry[15:12]);
    end else begin
      thread_kind[thread] = KIND_NODE;
      thread_next[thread] = entry[10:0];
      if (from_node) begin
        thread_source[thread] = SOURCE_LOOP;
        thread_loop_due[thread] = data_edge + 2;
        thread_data_edge[thread] = data_edge;
      end else begin
        thread_source[thread] = SOURCE_POP;
      end
    end
  endfunction

  function automatic void pop_entry(input int thread, input longint data_edge, input bit from_node);
    if (thread_depth[thread] == 0) begin
      finish_walk(thread, 1'b0);
    end else begin
      thread_depth[thread]--;
      go_to_entry(thread, thread_stack[thread][thread_depth[thread]], data_edge, from_node);
    end
  endfunction

  // data_edge is the edge at which the tile's response register takes the word
  function automatic void walk_word(input int thread, input logic [10:0] address, input logic [255:0] word,
                                    input longint data_edge);
    logic [319:0] context_bits;
    logic [63:0]  expected;
    bit           left_hits;
    bit           right_hits;

    context_bits = query_context[thread_query[thread]];
    expected = query_result[thread_query[thread]];
    if (verbose) begin
      $display("%0d: word %0d to thread %0d (query %0d)", cycle, address, thread, thread_query[thread]);
    end
    if (fetch_kind[thread] == KIND_NODE) begin
      left_hits = child_hits(word[127:0], context_bits);
      right_hits = child_hits(word[255:128], context_bits);
      if (left_hits && right_hits) begin
        if (thread_depth[thread] == STACK_DEPTH) begin
          fail($sformatf("query %0d needs more than %0d stack entries", thread_query[thread], STACK_DEPTH));
        end
        thread_stack[thread][thread_depth[thread]] = child_entry(word[255:128]);
        thread_depth[thread]++;
        go_to_entry(thread, child_entry(word[127:0]), data_edge, 1'b1);
      end else if (left_hits) begin
        go_to_entry(thread, child_entry(word[127:0]), data_edge, 1'b1);
      end else if (right_hits) begin
        go_to_entry(thread, child_entry(word[255:128]), data_edge, 1'b1);
      end else begin
        pop_entry(thread, data_edge, 1'b1);
      end
    end else if (expected[55] && address == expected[54:44]) begin
      finish_walk(thread, 1'b1);
    end else if (address != thread_last_triangle[thread]) begin
      thread_next[thread] = address + 11'd1;
      thread_source[thread] = SOURCE_TRIANGLE;
    end else begin
      pop_entry(thread, data_edge, 1'b0);
    end
  endfunction

  // Where a node word held for a thread would send it: 1 into a leaf, 2 on
  // to another node by the loop, 0 to the end of the walk
  function automatic int node_outcome(input int thread, input logic [255:0] word);
    logic [319:0] context_bits;
    logic [15:0]  entry;
    context_bits = query_context[thread_query[thread]];
    if (child_hits(word[127:0], context_bits)) begin
      entry = child_entry(word[127:0]);
    end else if (child_hits(word[255:128], context_bits)) begin
      entry = child_entry(word[255:128]);
    end else if (thread_depth[thread] > 0) begin
      entry = thread_stack[thread][thread_depth[thread] - 1];
    end else begin
      return 0;
    end
    return entry[11] ? 1 : 2;
  endfunction

  // --------------------------------------------------------------------------
  // Bench-built trees
  // --------------------------------------------------------------------------
  // The model's trees reach a stack depth of six at most. These trees push
  // all twelve entries, with leaves of every size, so every stack entry and
  // count bit is used. Their queries have no rotation and a centre at the
  // origin, so the outcome of each triangle is known from its construction.
  // A triangle with all vertices at the origin touches the box and one with
  // all vertices at x = 500 is cut off by the x face. The last queries add
  // triangles that touch the box exactly on the normal axis or on an edge
  // axis (u_x cross e_2), each next to a copy moved by one unit that only
  // that axis separates. The wide ones have normals of up to 2^18, so the
  // upper bits of the normal decide. They were worked out with the
  // reference model.
  localparam int TRIANGLE_CENTRE      = 0;
  localparam int TRIANGLE_FAR         = 1;
  localparam int TRIANGLE_NORMAL_TOUCH = 2;
  localparam int TRIANGLE_NORMAL_MISS  = 3;
  localparam int TRIANGLE_EDGE_TOUCH   = 4;
  localparam int TRIANGLE_EDGE_MISS    = 5;
  localparam int TRIANGLE_WIDE_TOUCH   = 6;
  localparam int TRIANGLE_WIDE_MISS    = 7;
  localparam int TRIANGLE_WIDER_TOUCH  = 8;
  localparam int TRIANGLE_WIDER_MISS   = 9;
  localparam int TRIANGLE_MIRROR       = 16;

  int build_next = 0;
  bit triangle_touches [0:MESH_WORDS-1];

  function automatic logic [127:0] make_child(input bit valid, input bit leaf, input int count, input int pointer,
                                              input int low_x, input int high);
    logic [127:0] child;
    child = '0;
    child[15:0] = 16'(low_x);
    child[31:16] = 16'(-high);
    child[47:32] = 16'(-high);
    child[63:48] = 16'(high);
    child[79:64] = 16'(high);
    child[95:80] = 16'(high);
    child[106:96] = 11'(pointer);
    child[110:107] = 4'(count - 1);
    child[111] = leaf;
    child[112] = valid;
    return child;
  endfunction

  // A kind plus TRIANGLE_MIRROR is the same triangle through the origin,
  // which puts the touch or the separation on the negative side of its axis
  function automatic void build_triangle(input int kind);
    int vertices [0:8];
    case (kind % TRIANGLE_MIRROR)
      TRIANGLE_FAR:          vertices = '{500, 0, 0, 500, 0, 0, 500, 0, 0};
      TRIANGLE_NORMAL_TOUCH: vertices = '{103, 102, 106, 100, 105, 106, 100, 102, 109};
      TRIANGLE_NORMAL_MISS:  vertices = '{104, 102, 106, 101, 105, 106, 101, 102, 109};
      TRIANGLE_EDGE_TOUCH:   vertices = '{-163, -249, -84, 104, -187, -250, 67, 189, -153};
      TRIANGLE_EDGE_MISS:    vertices = '{-163, -249, -85, 104, -187, -251, 67, 189, -154};
      TRIANGLE_WIDE_TOUCH:   vertices = '{301, 3, 107, 201, 203, 7, -199, 103, 207};
      TRIANGLE_WIDE_MISS:    vertices = '{302, 3, 107, 202, 203, 7, -198, 103, 207};
      TRIANGLE_WIDER_TOUCH:  vertices = '{401, -47, 107, 251, 253, -43, -349, 103, 257};
      TRIANGLE_WIDER_MISS:   vertices = '{402, -47, 107, 252, 253, -43, -348, 103, 257};
      default:               vertices = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
    endcase
    mesh_words[build_next] = '0;
    for (int index = 0; index < 9; index++) begin
      mesh_words[build_next][16*index +: 16] = 16'(kind >= TRIANGLE_MIRROR ? -vertices[index] : vertices[index]);
    end
    triangle_touches[build_next] = (kind % TRIANGLE_MIRROR == TRIANGLE_CENTRE || kind % TRIANGLE_MIRROR == TRIANGLE_NORMAL_TOUCH ||
                                    kind % TRIANGLE_MIRROR == TRIANGLE_EDGE_TOUCH || kind % TRIANGLE_MIRROR == TRIANGLE_WIDE_TOUCH ||
                                    kind % TRIANGLE_MIRROR == TRIANGLE_WIDER_TOUCH);
    build_next++;
  endfunction

  // Leaf of count triangles; the one at hit_index (or none, if negative) touches
  function automatic int build_leaf(input int count, input int hit_index);
    int first;
    first = build_next;
    for (int index = 0; index < count; index++) begin
      build_triangle(index == hit_index ? TRIANGLE_CENTRE : TRIANGLE_FAR);
    end
    return first;
  endfunction

  // Expected record of a query by the traversal rules
  function automatic logic [63:0] reference_result(input int query);
    logic [15:0]  stack [0:STACK_DEPTH-1];
    int           depth;
    logic [15:0]  target;
    logic [255:0] word;
    int           words;
    bit           left_hits;
    bit           right_hits;

    depth = 0;
    words = 0;
    target = {5'b0, query_context[query][317:307]};
    forever begin
      if (target[11]) begin
        for (int index = 0; index <= int'(target[15:12]); index++) begin
          words++;
          if (triangle_touches[target[10:0] + 11'(index)]) begin
            return {8'h01, 1'b1, target[10:0] + 11'(index), 12'h000, 16'(words), query_context[query][15:0]};
          end
        end
      end else begin
        word = mesh_words[target[10:0]];
        words++;
        left_hits = child_hits(word[127:0], query_context[query]);
        right_hits = child_hits(word[255:128], query_context[query]);
        if (left_hits && right_hits) begin
          stack[depth] = child_entry(word[255:128]);
          depth++;
          target = child_entry(word[127:0]);
          continue;
        end else if (left_hits) begin
          target = child_entry(word[127:0]);
          continue;
        end else if (right_hits) begin
          target = child_entry(word[255:128]);
          continue;
        end
      end
      if (depth == 0) begin
        return {8'h01, 1'b0, 11'h000, 12'h000, 16'(words), query_context[query][15:0]};
      end
      depth--;
      target = stack[depth];
    end
  endfunction

  function automatic logic [319:0] make_context(input int query, input int grown_x, input int grown_y, input int grown_z,
                                                input int root);
    logic [319:0] context_bits;
    int           grown [0:2];
    grown = '{grown_x, grown_y, grown_z};
    context_bits = '0;
    context_bits[15:0] = 16'h5000 + 16'(query);
    for (int axis = 0; axis < 3; axis++) begin
      context_bits[64 + 13*axis +: 13] = 13'(grown[axis]);
      context_bits[103 + 12*(4*axis) +: 12] = 12'd1024;
      context_bits[211 + 16*axis +: 16] = 16'(-grown[axis]);
      context_bits[259 + 16*axis +: 16] = 16'(grown[axis]);
    end
    context_bits[317:307] = 11'(root);
    return context_bits;
  endfunction

  // Each tree serves one query on every thread, so that every thread's
  // stack sees every pattern. Query q runs on thread q % THREADS.
  task automatic build_stack_case();
    localparam int DEEP = 20;
    localparam int EDGE = 12;
    int           levels;
    int           grown;
    int           root;
    int           hit_level;
    int           kind;
    int           count;
    int           pointer;
    int           shared_leaf;
    int           hits;
    int           words;
    int           boundary [0:EDGE-1][0:2];
    int           roots [0:DEEP+EDGE-1];
    int           sizes [0:DEEP+EDGE-1][0:2];
    logic [127:0] right;

    build_next = 0;
    for (int address = 0; address < MESH_WORDS; address++) begin
      triangle_touches[address] = 1'b0;
    end
    shared_leaf = build_leaf(16, -1);

    // Deep trees; the even ones unwind the whole stack without a hit
    for (int tree = 0; tree < DEEP; tree++) begin
      levels = (tree < 14) ? STACK_DEPTH : 3 + tree % 8;
      grown = 100 + tree;
      hit_level = (tree % 2 == 0) ? -1 : (tree * 5) % levels;
      root = build_next;
      build_next += levels;
      for (int level = 0; level < levels; level++) begin
        kind = (level + tree) % 3;
        count = (level * 7 + tree * 3) % 16 + 1;
        if (kind == 1) begin
          // Right child whose box misses the query's by one unit in x
          right = make_child(1'b1, 1'b1, count, shared_leaf, grown + 1, 300);
        end else if (kind == 2) begin
          pointer = build_next;
          mesh_words[build_next] = '0;
          build_next++;
          right = make_child(1'b1, 1'b0, 1, pointer, grown, 300);
        end else begin
          pointer = build_leaf(count, (level == hit_level) ? (tree * 7) % count : -1);
          right = make_child(1'b1, 1'b1, count, pointer, grown, 300);
        end
        if (level < levels - 1) begin
          mesh_words[root + level] = {right, make_child(1'b1, 1'b0, 1, root + level + 1, -300, 300)};
        end else begin
          count = tree % 16 + 1;
          pointer = build_leaf(count, -1);
          mesh_words[root + level] = {right, make_child(1'b1, 1'b1, count, pointer, -300, 300)};
        end
      end
      roots[tree] = root;
      sizes[tree] = '{grown, grown, grown};
    end

    // One leaf each of boundary triangles
    boundary = '{'{TRIANGLE_NORMAL_MISS, TRIANGLE_EDGE_MISS, TRIANGLE_EDGE_TOUCH},
                 '{TRIANGLE_EDGE_MISS, TRIANGLE_NORMAL_TOUCH, TRIANGLE_FAR},
                 '{TRIANGLE_NORMAL_MISS, TRIANGLE_EDGE_MISS, TRIANGLE_FAR},
                 '{TRIANGLE_FAR, TRIANGLE_NORMAL_TOUCH, TRIANGLE_EDGE_TOUCH},
                 '{TRIANGLE_MIRROR + TRIANGLE_NORMAL_MISS, TRIANGLE_MIRROR + TRIANGLE_EDGE_MISS,
                   TRIANGLE_MIRROR + TRIANGLE_EDGE_TOUCH},
                 '{TRIANGLE_MIRROR + TRIANGLE_EDGE_MISS, TRIANGLE_MIRROR + TRIANGLE_NORMAL_TOUCH, TRIANGLE_FAR},
                 '{TRIANGLE_MIRROR + TRIANGLE_NORMAL_MISS, TRIANGLE_MIRROR + TRIANGLE_EDGE_MISS,
                   TRIANGLE_MIRROR + TRIANGLE_FAR},
                 '{TRIANGLE_MIRROR + TRIANGLE_EDGE_MISS, TRIANGLE_MIRROR + TRIANGLE_NORMAL_MISS,
                   TRIANGLE_MIRROR + TRIANGLE_NORMAL_TOUCH},
                 '{TRIANGLE_WIDE_MISS, TRIANGLE_WIDE_TOUCH, TRIANGLE_FAR},
                 '{TRIANGLE_WIDER_MISS, TRIANGLE_WIDER_TOUCH, TRIANGLE_FAR},
                 '{TRIANGLE_MIRROR + TRIANGLE_WIDE_MISS, TRIANGLE_MIRROR + TRIANGLE_WIDER_MISS,
                   TRIANGLE_MIRROR + TRIANGLE_WIDE_TOUCH},
                 '{TRIANGLE_WIDE_MISS, TRIANGLE_WIDER_MISS, TRIANGLE_MIRROR + TRIANGLE_WIDER_TOUCH}};
    for (int tree = DEEP; tree < DEEP + EDGE; tree++) begin
      root = build_next;
      build_next++;
      pointer = build_next;
      for (int index = 0; index < 3; index++) begin
        build_triangle(boundary[tree - DEEP][index]);
      end
      mesh_words[root] = {make_child(1'b0, 1'b0, 1, 0, 0, 0), make_child(1'b1, 1'b1, 3, pointer, -400, 400)};
      roots[tree] = root;
      sizes[tree] = '{101, 103, 107};
    end
    if (build_next > MESH_WORDS) begin
      fail("bench-built trees do not fit the bank words");
    end

    query_count = (DEEP + EDGE) * THREADS;
    hits = 0;
    words = 0;
    for (int query = 0; query < query_count; query++) begin
      query_context[query] = make_context(query, sizes[query / THREADS][0], sizes[query / THREADS][1],
                                          sizes[query / THREADS][2], roots[query / THREADS]);
      query_result[query] = reference_result(query);
      query_done[query] = 1'b0;
      hits += int'(query_result[query][55]);
      words += int'(query_result[query][31:16]);
    end
    $display("bench-built trees: %0d queries on %0d trees in %0d words, %0d hits, %0d words fetched", query_count,
             DEEP + EDGE, build_next, hits, words);
  endtask

  // --------------------------------------------------------------------------
  // Spine emulation
  // --------------------------------------------------------------------------
  longint      cycle = 0;
  longint      node_loop_worst = -1;
  int          loop_fetches = 0;
  int          dispatch_thread = -1;
  int          dispatch_beat = 0;
  int          dispatch_query = 0;
  int          dispatch_queue [$];
  int          dispatch_round = 0;
  int          results_taken = 0;
  int          resets_done = 0;
  bit          first_after_reset = 1'b0;
  bit          result_waiting = 1'b0;
  logic [43:0] result_held = '0;
  logic [THREADS-1:0] free_before = '0;

  // Turn order of finished results
  int          turn_last = -1;
  bit          turn_waiting [0:THREADS-1];
  longint      last_take_edge = -10;
  int          empty_edges = 0;
  int          turn_checks = 0;
  int          turn_after_zero = 0;

  // Round plan of the order run
  int          order_plan [$];
  int          order_round = 0;
  logic [THREADS-1:0] order_threads = '0;

  bit          data_valid = 1'b0;
  int          data_thread = 0;
  logic [10:0] data_addr = '0;

  // Arranged meetings of the loop fetch with other request sources
  longint      root_latency = -1;
  longint      last_loop_edge = -10;
  int          root_met = 0;
  int          pop_met = 0;
  int          leaf_pairs = 0;
  int          partner_next = -1;

  // Reset plan of the reset run
  int          reset_after [0:2] = '{5, 15, 30};
  int          reset_length [0:2] = '{1, 3, 8};
  int          reset_wait = 0;
  int          reset_left = 0;
  longint      triangle_delivered = -10;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic void clear_spine();
    for (int thread = 0; thread < THREADS; thread++) begin
      if (thread_state[thread] != STATE_IDLE && !thread_taken[thread]) begin
        dispatch_queue.push_front(thread_query[thread]);
      end
      thread_state[thread] = STATE_IDLE;
      thread_pending[thread] = 1'b0;
      thread_loop_due[thread] = -1;
      thread_fall_check[thread] = -1;
      thread_taken[thread] = 1'b0;
      fetch_valid[thread] = 1'b0;
      fetch_tagged[thread] = 1'b0;
    end
    if (dispatch_thread >= 0) begin
      dispatch_thread = -1;
    end
    triangles_in_flight = 0;
    data_valid = 1'b0;
    result_waiting = 1'b0;
    partner_next = -1;
    turn_last = -1;
    for (int thread = 0; thread < THREADS; thread++) begin
      turn_waiting[thread] = 1'b0;
    end
    order_plan.delete();
    order_threads = '0;
  endfunction

  function automatic void take_request();
    int     thread;
    longint extra;

    thread = int'(req_thread);
    if (verbose) begin
      $display("%0d: request thread %0d address %0d", cycle, thread, req_addr);
    end
    if (thread < THREADS && thread_state[thread] == STATE_FINISHED && query_result[thread_query[thread]][55]) begin
      fail($sformatf("thread %0d fetched %0d after triangle %0d, which the model finds touching (query %0d)", thread,
                     req_addr, query_result[thread_query[thread]][54:44], thread_query[thread]));
    end
    if (thread >= THREADS || thread_state[thread] != STATE_WALKING) begin
      fail($sformatf("request for %0d from thread %0d, which has no walk", req_addr, thread));
    end
    if (cycle <= thread_dispatch_end[thread]) begin
      fail($sformatf("thread %0d fetched before its dispatch ended", thread));
    end
    if (fetch_valid[thread]) begin
      fail($sformatf("thread %0d has a second fetch in flight", thread));
    end
    if (req_addr != thread_next[thread]) begin
      fail($sformatf("thread %0d fetched %0d; its walk goes to %0d", thread, req_addr, thread_next[thread]));
    end

    if (thread_loop_due[thread] >= 0) begin
      if (cycle - thread_data_edge[thread] - 1 > node_loop_worst) begin
        node_loop_worst = cycle - thread_data_edge[thread] - 1;
      end
      thread_loop_due[thread] = -1;
      loop_fetches++;
      last_loop_edge = cycle;
    end else if (thread_source[thread] == SOURCE_ROOT) begin
      if (root_latency < 0 || cycle - thread_dispatch_end[thread] < root_latency) begin
        root_latency = cycle - thread_dispatch_end[thread];
      end else if (cycle - thread_dispatch_end[thread] > root_latency && last_loop_edge == cycle - 1) begin
        root_met++;
      end
    end else if (thread_source[thread] == SOURCE_POP && last_loop_edge == cycle - 1) begin
      pop_met++;
    end

    if (thread_kind[thread] == KIND_TRIANGLE) begin
      if (triangles_in_flight != 0) begin
        fail($sformatf("thread %0d fetched a triangle while the triangle credit was taken", thread));
      end
      triangles_in_flight = 1;
    end

    extra = 0;
    if ($urandom_range(99) < delay_percent) begin
      extra = $urandom_range(delay_most, 1);
    end
    fetch_valid[thread] = 1'b1;
    fetch_tagged[thread] = 1'b0;
    fetch_addr[thread] = req_addr;
    fetch_kind[thread] = thread_kind[thread];
    fetch_ready[thread] = cycle + 1 + extra;
    fetch_held_since[thread] = -1;
    thread_words[thread]++;
  endfunction

  function automatic void take_result();
    logic [63:0] record;
    int          owner;

    record = {8'h01, res_hit, res_tri, 12'h000, res_words, res_tag};
    if (verbose) begin
      $display("%0d: result %h", cycle, record);
    end
    owner = -1;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (thread_state[thread] == STATE_FINISHED && !thread_taken[thread] &&
          query_context[thread_query[thread]][15:0] == res_tag) begin
        owner = thread;
      end
    end
    if (owner < 0) begin
      fail($sformatf("result %h belongs to no finished walk", record));
    end
    if (record != query_result[thread_query[owner]]) begin
      fail($sformatf("result for tag %h is %h, expected %h", res_tag, record, query_result[thread_query[owner]]));
    end
    if ((thread_words[owner] > 65535 ? 65535 : thread_words[owner]) != int'(res_words)) begin
      fail($sformatf("result for tag %h counts %0d words; the tile fetched %0d", res_tag, res_words, thread_words[owner]));
    end
    if (fetch_valid[owner]) begin
      fail($sformatf("result for tag %h offered with a fetch still in flight", res_tag));
    end
    thread_taken[owner] = 1'b1;
    query_done[thread_query[owner]] = 1'b1;
    results_taken++;

    // No thread that was surely finished at the last take may come between
    // that thread and this one in turn. Nothing is checked before the
    // first take after a reset.
    if (turn_last >= 0) begin
      if (turn_waiting.or() != 0) begin
        turn_checks++;
      end
      for (int step = 1; step < THREADS; step++) begin
        int thread;
        thread = (turn_last + step) % THREADS;
        if (thread == owner) begin
          break;
        end
        if (turn_waiting[thread]) begin
          fail($sformatf("tag %h of thread %0d offered after thread %0d was taken; thread %0d had finished and comes first in turn",
                         res_tag, owner, turn_last, thread));
        end
      end
      if (turn_last == 0 && turn_waiting[1] && turn_waiting[THREADS-1]) begin
        turn_after_zero++;
      end
    end
    turn_last = owner;
    for (int thread = 0; thread < THREADS; thread++) begin
      turn_waiting[thread] = thread_state[thread] == STATE_FINISHED && !thread_taken[thread] &&
                             cycle - thread_finished_at[thread] >= SETTLE_CYCLES;
    end
    last_take_edge = cycle;
  endfunction

  // Round r walks thread r % THREADS alone and holds its result, then
  // finishes both other threads before the first take. In every second set
  // of THREADS rounds only the thread before it in turn is finished by the
  // first take, and the remaining thread is dispatched after it.
  function automatic void plan_round();
    int first;
    first = order_round % THREADS;
    order_plan.delete();
    order_plan.push_back(first);
    order_plan.push_back(STEP_OFFER);
    if ((order_round / THREADS) % 2 == 0) begin
      for (int step = 1; step < THREADS; step++) begin
        order_plan.push_back((first + step) % THREADS);
      end
      for (int step = 0; step < THREADS; step++) begin
        order_plan.push_back(STEP_TAKE);
      end
    end else begin
      for (int step = THREADS - 1; step > 0; step--) begin
        order_plan.push_back((first + step) % THREADS);
        order_plan.push_back(STEP_TAKE);
      end
      order_plan.push_back(STEP_TAKE);
    end
    order_threads = '0;
    order_round++;
  endfunction

  // Every thread of the round has been finished long enough or is done
  function automatic bit round_settled();
    for (int thread = 0; thread < THREADS; thread++) begin
      if (order_threads[thread] && thread_state[thread] != STATE_IDLE && !thread_taken[thread] &&
          (thread_state[thread] != STATE_FINISHED || cycle - thread_finished_at[thread] < SETTLE_CYCLES)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Pick the response to tag this cycle. In the leaves run a word that
  // sends its thread into a leaf waits for a partner, so that two threads
  // reach leaves one cycle apart; a word that continues the loop may wait so
  // that its loop fetch meets the root fetch of a dispatch.
  function automatic int pick_response();
    int     chosen;
    int     outcome;
    int     partner;
    longint root_due;

    if (partner_next >= 0 && fetch_valid[partner_next] && !fetch_tagged[partner_next]) begin
      chosen = partner_next;
      partner_next = -1;
      return chosen;
    end
    partner_next = -1;

    chosen = -1;
    for (int offset = 0; offset < THREADS; offset++) begin
      int thread;
      thread = (int'(cycle) + offset) % THREADS;
      if (fetch_valid[thread] && !fetch_tagged[thread] && fetch_ready[thread] <= cycle) begin
        if (leaves_mode && fetch_kind[thread] == KIND_NODE) begin
          if (fetch_held_since[thread] < 0) begin
            fetch_held_since[thread] = cycle;
          end
          outcome = node_outcome(thread, mesh_words[fetch_addr[thread]]);
          if (outcome == 1 && cycle - fetch_held_since[thread] < 24) begin
            partner = -1;
            for (int other = 0; other < THREADS; other++) begin
              if (other != thread && fetch_valid[other] && !fetch_tagged[other] && fetch_ready[other] <= cycle &&
                  fetch_kind[other] == KIND_NODE && node_outcome(other, mesh_words[fetch_addr[other]]) == 1) begin
                partner = other;
              end
            end
            if (partner < 0) begin
              continue;
            end
            partner_next = partner;
            leaf_pairs++;
            return thread;
          end
          if (outcome == 2 && dispatch_thread >= 0 && root_latency >= 0 && cycle - fetch_held_since[thread] < 16) begin
            // Root fetch expected at the end of the dispatch plus the learned latency
            root_due = cycle + longint'(5 - dispatch_beat) + root_latency;
            if (cycle + 4 < root_due) begin
              continue;
            end
          end
        end
        if (chosen < 0 || fetch_ready[thread] < fetch_ready[chosen]) begin
          chosen = thread;
        end
      end
    end
    return chosen;
  endfunction

  function automatic void start_dispatch();
    int thread;
    int query;
    if (dispatch_queue.size() == 0 || (gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
      return;
    end
    thread = -1;
    if (order_mode) begin
      if (order_plan.size() != 0 && order_plan[0] >= 0 && (dsp_free[order_plan[0]] || first_after_reset) &&
          !thread_pending[order_plan[0]] && thread_state[order_plan[0]] == STATE_IDLE) begin
        thread = order_plan.pop_front();
        order_threads[thread] = 1'b1;
      end
    end else begin
      for (int offset = 0; offset < THREADS; offset++) begin
        int candidate;
        candidate = (dispatch_round + offset) % THREADS;
        if (pinned_threads) begin
          candidate = dispatch_queue[0] % THREADS;
        end
        if (thread < 0 && (dsp_free[candidate] || first_after_reset) && !thread_pending[candidate] &&
            thread_state[candidate] == STATE_IDLE) begin
          thread = candidate;
        end
      end
    end
    if (thread < 0) begin
      return;
    end
    dispatch_round = thread + 1;
    query = dispatch_queue.pop_front();
    dispatch_thread = thread;
    dispatch_query = query;
    dispatch_beat = 0;
    thread_state[thread] = STATE_WALKING;
    thread_query[thread] = query;
    thread_depth[thread] = 0;
    thread_next[thread] = query_context[query][317:307];
    thread_kind[thread] = KIND_NODE;
    thread_source[thread] = SOURCE_ROOT;
    thread_words[thread] = 0;
    thread_taken[thread] = 1'b0;
    thread_loop_due[thread] = -1;
    thread_pending[thread] = 1'b1;
    // The first beat passes the input register before dsp_free is updated,
    // so the fall shows in the second cycle after the beat is sampled.
    thread_fall_check[thread] = cycle + 3;
    thread_dispatch_end[thread] = cycle + 5;
  endfunction

  always @(posedge clk_core) begin
    if (running) begin
      if (!rst_n) begin
        // Spine and tile reset together; nothing in flight survives
        clear_spine();
        free_before = '1;
        rsp_valid <= '0;
        dsp_valid <= 1'b0;
        dsp_last <= 1'b0;
        res_ready <= 1'b0;
        if (reset_left > 1) begin
          reset_left--;
        end else begin
          rst_n <= 1'b1;
          reset_left = 0;
          first_after_reset = 1'b1;
          start_dispatch();
          if (dispatch_thread >= 0) begin
            dsp_valid <= 1'b1;
            dsp_last <= 1'b0;
            dsp_thread <= THREAD_BITS'(dispatch_thread);
            dsp_data <= query_context[dispatch_query][63:0];
            dispatch_beat = 1;
          end
        end
      end else begin
        // State right after a reset
        if (first_after_reset) begin
          if (req_valid || res_valid || dsp_free != '1) begin
            fail($sformatf("after reset: req_valid %0d, res_valid %0d, dsp_free %b", req_valid, res_valid, dsp_free));
          end
          first_after_reset = 1'b0;
        end

        // Result offer held until taken
        if (result_waiting && (!res_valid || {res_tag, res_hit, res_tri, res_words} != result_held)) begin
          fail("result offer changed before it was taken");
        end
        result_waiting = res_valid && !res_ready;
        result_held = {res_tag, res_hit, res_tri, res_words};
        if (res_valid && res_ready) begin
          take_result();
        end

        // Finished results reach an empty register in time
        empty_edges = res_valid ? 0 : empty_edges + 1;
        if (empty_edges >= 2 && last_take_edge < cycle - 1) begin
          for (int thread = 0; thread < THREADS; thread++) begin
            if (thread_state[thread] == STATE_FINISHED && !thread_taken[thread] &&
                cycle - thread_finished_at[thread] > RESULT_LATENCY + 1) begin
              fail($sformatf("thread %0d finished %0d cycles ago and its result is not offered", thread,
                             cycle - thread_finished_at[thread]));
            end
          end
        end

        // Requests
        if (req_valid) begin
          take_request();
        end
        for (int thread = 0; thread < THREADS; thread++) begin
          if (thread_loop_due[thread] == cycle) begin
            fail($sformatf("thread %0d missed its loop fetch: response at the pins in cycle %0d, no request two cycles later",
                           thread, thread_data_edge[thread] - 1));
          end
        end

        // Free flags
        for (int thread = 0; thread < THREADS; thread++) begin
          if (thread_fall_check[thread] == cycle) begin
            if (dsp_free[thread]) begin
              fail($sformatf("dsp_free[%0d] still high two cycles after the first dispatch beat", thread));
            end
            thread_fall_check[thread] = -1;
          end
          if (dsp_free[thread] && !free_before[thread] && thread_pending[thread]) begin
            if (thread_state[thread] != STATE_FINISHED || !thread_taken[thread]) begin
              fail($sformatf("dsp_free[%0d] rose before the thread's result was taken", thread));
            end
            thread_pending[thread] = 1'b0;
            thread_state[thread] = STATE_IDLE;
          end
        end
        free_before = dsp_free;

        // Data of the response tagged last cycle
        rsp_data <= (BANKS*RESPONSE_BITS)'({random_word(), random_word(), random_word(), random_word()});
        if (data_valid) begin
          rsp_data[RESPONSE_BITS*int'(data_addr[1:0]) +: RESPONSE_BITS] <= mesh_words[data_addr][RESPONSE_BITS-1:0];
          if (fetch_kind[data_thread] == KIND_TRIANGLE) begin
            triangles_in_flight = 0;
            triangle_delivered = cycle;
          end
          fetch_valid[data_thread] = 1'b0;
          walk_word(data_thread, data_addr, mesh_words[data_addr], cycle + 1);
          data_valid = 1'b0;
        end

        // Tag of the next response, a cycle ahead of its data
        begin
          int          chosen;
          logic [TAG_WIDTH-1:0] threads;
          threads = TAG_WIDTH'($urandom());
          chosen = pick_response();
          if (chosen >= 0) begin
            rsp_valid <= BANKS'(1) << fetch_addr[chosen][1:0];
            threads[THREAD_BITS*int'(fetch_addr[chosen][1:0]) +: THREAD_BITS] = THREAD_BITS'(chosen);
            fetch_tagged[chosen] = 1'b1;
            data_valid = 1'b1;
            data_thread = chosen;
            data_addr = fetch_addr[chosen];
          end else begin
            rsp_valid <= '0;
          end
          rsp_thread <= threads;
        end

        // Dispatch beats
        if (dispatch_thread >= 0 && dispatch_beat > 0) begin
          dsp_valid <= 1'b1;
          dsp_thread <= THREAD_BITS'(dispatch_thread);
          dsp_data <= query_context[dispatch_query][64*dispatch_beat +: 64];
          dsp_last <= (dispatch_beat == 4);
          if (dispatch_beat == 4) begin
            dispatch_thread = -1;
            dispatch_beat = 0;
          end else begin
            dispatch_beat++;
          end
        end else begin
          start_dispatch();
          if (dispatch_thread >= 0) begin
            dsp_valid <= 1'b1;
            dsp_last <= 1'b0;
            dsp_thread <= THREAD_BITS'(dispatch_thread);
            dsp_data <= query_context[dispatch_query][63:0];
            dispatch_beat = 1;
          end else begin
            dsp_valid <= 1'b0;
            dsp_last <= 1'($urandom());
            dsp_thread <= THREAD_BITS'($urandom());
            dsp_data <= {$urandom(), $urandom()};
          end
        end

        // Takes of the order run, one at a time
        if (order_mode) begin
          if (order_plan.size() == 0 && dispatch_thread < 0 && dispatch_queue.size() != 0 && dsp_free == '1) begin
            plan_round();
          end
          res_ready <= 1'b0;
          if (order_plan.size() != 0 && order_plan[0] == STEP_OFFER && res_valid) begin
            void'(order_plan.pop_front());
          end else if (order_plan.size() != 0 && order_plan[0] == STEP_TAKE && res_valid && !res_ready &&
                       round_settled()) begin
            void'(order_plan.pop_front());
            res_ready <= 1'b1;
          end
        end else begin
          res_ready <= ($urandom_range(99) < ready_percent);
        end

        // Resets of the reset run, each in a different state of the tile
        if (reset_mode && resets_done < 3 && results_taken >= reset_after[resets_done]) begin
          if (resets_done == 0 && dispatch_thread >= 0 && dispatch_beat == 3) begin
            reset_wait = 1;
          end else if (resets_done == 1 && res_valid && !res_ready) begin
            reset_wait = 1;
          end else if (resets_done == 2 && triangle_delivered == cycle - 2) begin
            reset_wait = 1;
          end
          if (resets_done == 1) begin
            res_ready <= 1'b0;
          end
          if (reset_wait != 0) begin
            rst_n <= 1'b0;
            reset_left = reset_length[resets_done];
            reset_wait = 0;
            resets_done++;
            $display("reset %0d for %0d cycles at cycle %0d, after %0d results", resets_done, reset_left, cycle,
                     results_taken);
          end
        end
      end
      cycle++;
    end
  end

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    case (test_name)
      "workload": begin
        case_name = "sustained";
      end
      "leaves": begin
        case_name = "leaves";
        leaves_mode = 1'b1;
        delay_percent = 20;
        delay_most = 2;
        ready_percent = 50;
      end
      "limits": begin
        case_name = "limits";
      end
      "reset": begin
        case_name = "sustained";
        reset_mode = 1'b1;
        gap_percent = 20;
      end
      "stack": begin
        case_name = "bench-built";
        ready_percent = 40;
        pinned_threads = 1'b1;
      end
      "triangles": begin
        case_name = "triangles";
        ready_percent = 60;
        pinned_threads = 1'b1;
      end
      "saturation": begin
        case_name = "saturation";
        pinned_threads = 1'b1;
        cycle_limit = 1000000;
      end
      "order": begin
        case_name = "sustained";
        order_mode = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    $display("test %s, case %s, seed %0d, core %0.3f ns", test_name, case_name, seed, period_ns);

    if (case_name == "bench-built") begin
      build_stack_case();
    end else begin
      load_case(case_name);
    end
    if (reset_mode && query_count > 64) begin
      query_count = 64;
    end
    if (order_mode && query_count > 4 * THREADS * THREADS) begin
      query_count = 4 * THREADS * THREADS;
    end
    for (int query = 0; query < query_count; query++) begin
      dispatch_queue.push_back(query);
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      thread_state[thread] = STATE_IDLE;
      thread_pending[thread] = 1'b0;
      thread_loop_due[thread] = -1;
      thread_fall_check[thread] = -1;
      thread_taken[thread] = 1'b0;
      thread_dispatch_end[thread] = 0;
      thread_finished_at[thread] = 0;
      turn_waiting[thread] = 1'b0;
      fetch_valid[thread] = 1'b0;
      fetch_tagged[thread] = 1'b0;
    end

    // Reset for five cycles, then run to the last result
    reset_left = 5;
    running = 1'b1;
    while (results_taken < query_count || dispatch_queue.size() != 0) begin
      @(posedge clk_core);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: %0d of %0d results after %0d cycles", results_taken, query_count, cycle));
      end
    end
    repeat (20) @(posedge clk_core);
    if (req_valid || res_valid) begin
      fail("requests or results after the last query");
    end
    for (int query = 0; query < query_count; query++) begin
      if (!query_done[query]) begin
        fail($sformatf("query %0d never returned", query));
      end
    end

    $display("%0d results in %0d cycles, %0d loop fetches", results_taken, cycle, loop_fetches);
    if (leaves_mode) begin
      $display("leaf pairs one cycle apart: %0d, loop fetches meeting a root fetch: %0d, meeting a pop: %0d", leaf_pairs,
               root_met, pop_met);
      if (leaf_pairs == 0 || root_met == 0) begin
        fail("the leaves run never brought two threads into leaves together or a loop fetch onto a root fetch");
      end
    end
    $display("offers with a finished thread waiting: %0d, after thread 0 with both others finished: %0d", turn_checks,
             turn_after_zero);
    if (order_mode && turn_after_zero == 0) begin
      fail("the order run never offered a result after thread 0 with both other threads finished");
    end
    if (reset_mode && resets_done < 3) begin
      fail($sformatf("only %0d of 3 resets were applied", resets_done));
    end
    if (loop_fetches == 0) begin
      fail("no loop fetch was seen, so node_loop_cycles cannot be measured");
    end
    if (!failed) begin
      $display("FIGURE node_loop_cycles %0d", node_loop_worst);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
