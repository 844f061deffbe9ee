  // SHARED STIMULUS
  logic [255:0] flow_pool [4][16];
  int sequence_number = 0;
  logic traffic_pause = 1'b0;
  int traffic_sent = 0;

  function automatic logic [255:0] sequenced(logic [255:0] field);
    sequence_number++;
    field[255:224] = 32'(sequence_number);
    return field;
  endfunction

  function automatic void fill_flow_pool();
    for (int kind = 0; kind < 4; kind++) begin
      for (int flow = 0; flow < 16; flow++) begin
        flow_pool[kind][flow] = random_field();
      end
    end
  endfunction

  function automatic logic [1:0] random_kind(logic [3:0] kinds);
    logic [1:0] kind;
    do begin
      kind = 2'($urandom);
    end while (!kinds[kind]);
    return kind;
  endfunction

  // A random array index is drawn into a variable first, because the simulator
  // otherwise draws it again for each 32-bit word of a wide element.
  task automatic traffic(input int count, input logic [3:0] kinds, input int depth_per_link);
    logic [1:0] kind;
    int flow;
    traffic_sent = 0;
    while (traffic_sent < count) begin
      @(posedge clk_core);
      if (!traffic_pause) begin
        for (int link = 0; link < 4; link++) begin
          if (stage_queue[link].size() < depth_per_link && traffic_sent < count) begin
            kind = random_kind(kinds);
            flow = $urandom % 16;
            send(link, kind, sequenced(flow_pool[kind][flow]));
            traffic_sent++;
          end
        end
      end
    end
  endtask

  task automatic send_spaced(input logic [1:0] kind, input int count, input int spacing);
    for (int number = 0; number < count; number++) begin
      send(number % 4, kind, sequenced(random_field()));
      core_cycles(spacing);
    end
  endtask

  task automatic configure_identity(input int kind, input int window_ticks, input logic [31:0] rate_value);
    configure_type(kind, identity_map(), 32'h0FFF_FFFF, window_ticks, rate_value, 224);
  endtask

  task automatic wait_words(input longint count);
    longint start;
    int waited;
    start = words_accepted;
    waited = 0;
    while (words_accepted < start + count && waited < 20000) begin
      @(negedge dma_clk);
      waited++;
    end
    if (words_accepted < start + count) fail("the DMA link sent no words");
  endtask

  task automatic wait_batch_end();
    int waited;
    waited = 0;
    while ((batch_active || dma_idle_cycles < 40) && waited < 20000) begin
      @(negedge dma_clk);
      waited++;
    end
    if (batch_active) fail("the DMA batch did not finish");
  endtask

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      fail($sformatf("%s: %0d, expected %0d", what, seen, wanted));
    end else begin
      $display("CHECK %s: %0d", what, seen);
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int first;
    $display("BENCH checks: four links valid every cycle, four configured types, DMA ready 94%%, every record against the bench model and the Python model, throughput over 4,000 cycles");
    for (int line = 0; line < 64; line++) workload_config[line] = '1;
    $readmemh("tests/cases/workload_config.hex", workload_config);
    $readmemh("tests/cases/workload_pool.hex", workload_pool);
    $readmemh("tests/cases/workload_digests.hex", workload_digests);
    $readmemh($sformatf("tests/cases/workload_expected_%0d_banks.hex", filter_banks), workload_expected);
    $readmemh($sformatf("tests/cases/workload_counts_%0d_banks.hex", filter_banks), workload_counts);
    first = 0;
    for (int kind = 0; kind < TYPES; kind++) begin
      workload_expected_first[kind] = first;
      workload_expected_count[kind] = int'(workload_counts[4*kind]);
      first += workload_expected_count[kind];
      for (int line = workload_expected_first[kind]; line < first; line++) begin
        if (workload_expected[line][259:256] != 4'(kind)) fail("workload_expected.hex is not grouped by type");
      end
    end

    for (int line = 0; line < 64 && workload_config[line] !== '1; line++) begin
      write_register(workload_config[line][39:32], workload_config[line][31:0]);
    end
    dma_ready_mode = 2;
    dma_ready_percent = 94;
    wait_buckets_full(4000);

    @(posedge clk_core);
    workload_request = 1'b1;
    while (!workload_running) @(posedge clk_core);
    wait_links_idle(20000);
    $display("FIGURE digests_per_kcycle %0.1f", real'(window_transfers) * 1000.0 / 4000.0);
    workload_running = 1'b0;

    for (int kind = 0; kind < TYPES; kind++) begin
      expect_count($sformatf("type %0d records passed by the buckets, Python model", kind),
                   workload_expected_next[kind], workload_expected_count[kind]);
      expect_count($sformatf("type %0d filter hits, Python model", kind), model_hit[kind],
                   int'(workload_counts[4*kind+2]));
      expect_count($sformatf("type %0d bucket drops, Python model", kind), model_bucket[kind],
                   int'(workload_counts[4*kind+3]));
      expect_count($sformatf("type %0d disabled drops, Python model", kind), model_disabled[kind],
                   int'(workload_counts[4*kind+1]));
    end
    expect_count("digests picked, Python model", model_digests, int'(workload_counts[16]));
  endtask

  // BURSTS AND CLAMPS
  task automatic clamp_check(input logic [7:0] address, input logic [31:0] data, input logic [31:0] wanted);
    write_register(address, data);
    check_register(address, wanted);
  endtask

  task automatic test_burst();
    int passed_before;
    $display("BENCH checks: register clamps, a one-type burst from full buckets at one digest per cycle, a two-type burst, drops when a type buffer is full, and the exact pass and drop cycles of every type bucket and the aggregate bucket at rates whose every bit matters");
    clamp_check(address_rate(1), 32'h000F_FFFF, 32'h0008_0000);
    clamp_check(address_rate(1), 32'h0008_0001, 32'h0008_0000);
    clamp_check(address_rate(1), 32'h0008_0000, 32'h0008_0000);
    clamp_check(address_rate(1), 32'h0007_FFFF, 32'h0007_FFFF);
    clamp_check(address_depth(1), 32'h0000_00FF, 32'd224);
    clamp_check(address_depth(1), 32'd225, 32'd224);
    clamp_check(address_depth(1), 32'd223, 32'd223);
    clamp_check(address_window(1), 32'hFFFF_FFFF, 32'h0000_7FFF);
    clamp_check(address_window(1), 32'h0000_8001, 32'h0000_0001);
    clamp_check(ADDRESS_AGGREGATE_RATE, 32'h000F_FFFF, 32'h0008_0000);
    clamp_check(ADDRESS_AGGREGATE_RATE, 32'h0007_0001, 32'h0007_0001);
    clamp_check(ADDRESS_AGGREGATE_DEPTH, 32'h0000_00E1, 32'd224);
    clamp_check(ADDRESS_AGGREGATE_DEPTH, 32'h0000_0040, 32'h0000_0040);
    clamp_check(address_enable(1), 32'hFFFF_FFFE, 32'h0);

    configure_type(2, identity_map(), 32'h0FFF_FFFF, 0, 32'h000F_FFFF, 255);
    configure_type(0, identity_map(), 32'h0FFF_FFFF, 0, 32'h0001_0000, 224);
    write_register(ADDRESS_AGGREGATE_RATE, 32'h000F_FFFF);
    write_register(ADDRESS_AGGREGATE_DEPTH, 32'h0000_00FF);
    dma_ready_mode = 1;
    wait_buckets_full(2000);

    passed_before = model_bucket_passed[2];
    for (int number = 0; number < 64; number++) send(number % 4, 2'd2, sequenced(random_field()));
    wait_links_idle(2000);
    $display("CHECK one-type burst: %0d of 64 records passed the buckets", model_bucket_passed[2] - passed_before);
    if (model_bucket_passed[2] - passed_before < 9) fail("the bench model passed fewer than nine records from full buckets");
    drain(20000);

    configure_type(1, identity_map(), 32'h0FFF_FFFF, 0, 32'h0008_0000, 224);
    wait_buckets_full(2000);
    for (int number = 0; number < 64; number++) send(number % 4, 2'(1 + number % 2), sequenced(random_field()));
    wait_links_idle(2000);
    drain(20000);

    dma_ready_mode = 0;
    wait_buckets_full(2000);
    send_spaced(2'd2, 44, 5);
    wait_links_idle(2000);
    core_cycles(200);
    $display("CHECK buffer full: 44 records sent with DMA ready low, 32 fit");
    dma_ready_mode = 1;
    drain(20000);
    expect_count("type 2 drops for a full buffer", dropped_full_only[2], 12);

    bucket_rate_bits();
    fill_flow_pool();
    depth_raise(1'b0);
    depth_raise(1'b1);
    rate_raise();
  endtask

  // BUCKET RATE BITS
  // Each case is a rate, depth and two idle gaps found by the Python model for
  // which flipping any one bit of rate or depth, or moving the depth compare,
  // changes a pass or a drop. The gaps are digests of a disabled type, so that
  // every digest is picked in the cycle that the model assumes. A type case runs
  // on every type's bucket.
  localparam int BUCKET_RUNS [3] = '{600, 200, 200};
  logic [79:0] bucket_cases [4];

  task automatic bucket_case(input int kind, input logic aggregate, input logic [79:0] line_value);
    logic [19:0] rate_value;
    logic [7:0] depth_value;
    int gaps [2];
    int filler;
    int position;
    int digests;
    int passed_before;
    int bucket_before;
    int disabled_before;
    string bucket = "type";
    rate_value = line_value[75:56];
    depth_value = line_value[55:48];
    gaps[0] = int'(line_value[47:32]);
    gaps[1] = int'(line_value[31:16]);
    filler = (kind + 1) % TYPES;
    if (aggregate) bucket = "aggregate";
    write_register(address_rate(kind), aggregate ? 32'(RATE_CLAMP) : 32'(rate_value));
    write_register(address_depth(kind), aggregate ? 32'(DEPTH_CLAMP) : 32'(depth_value));
    write_register(ADDRESS_AGGREGATE_RATE, aggregate ? 32'(rate_value) : 32'(RATE_CLAMP));
    write_register(ADDRESS_AGGREGATE_DEPTH, aggregate ? 32'(depth_value) : 32'(DEPTH_CLAMP));
    write_register(address_enable(filler), 32'h0);
    wait_buckets_full(4000);

    passed_before = model_bucket_passed[kind];
    bucket_before = model_bucket[kind];
    disabled_before = model_disabled[filler];
    position = 0;
    digests = 0;
    for (int run = 0; run < 3; run++) begin
      if (run > 0) begin
        for (int number = 0; number < gaps[run-1]; number++) begin
          send((merge_next + position) % 4, 2'(filler), random_field());
          position++;
        end
      end
      for (int number = 0; number < BUCKET_RUNS[run]; number++) begin
        send((merge_next + position) % 4, 2'(kind), sequenced(random_field()));
        position++;
        digests++;
      end
    end
    wait_links_idle(4000);
    expect_count($sformatf("%s bucket at rate %h and depth %0d, type %0d: records passed of %0d, Python model", bucket,
                           rate_value, depth_value, kind, digests),
                 model_bucket_passed[kind] - passed_before, int'(line_value[15:0]));
    expect_count("bucket drops in that run", model_bucket[kind] - bucket_before, digests - int'(line_value[15:0]));
    expect_count("gap digests of the disabled type", model_disabled[filler] - disabled_before, gaps[0] + gaps[1]);
    write_register(address_enable(filler), 32'h1);
    drain(20000);
  endtask

  task automatic bucket_rate_bits();
    configure_type(3, identity_map(), 32'h0FFF_FFFF, 0, 32'h0008_0000, 224);
    for (int line = 0; line < 4; line++) bucket_cases[line] = '1;
    $readmemh("tests/cases/bucket_cases.hex", bucket_cases);
    if (bucket_cases[0] === '1) fail("tests/cases/bucket_cases.hex holds no case");
    for (int line = 0; line < 4 && bucket_cases[line] !== '1; line++) begin
      if (bucket_cases[line][79:76] == 4'd0) begin
        for (int kind = 0; kind < TYPES; kind++) bucket_case(kind, 1'b0, bucket_cases[line]);
      end else begin
        bucket_case(line % TYPES, 1'b1, bucket_cases[line]);
      end
    end
  endtask

  // RAISED DEPTH AND RATE
  // A bucket full at 40 bytes keeps its level when its depth is raised, and then
  // refills at its rate. A bucket at a depth below 32 bytes never passes a record,
  // whatever happens to its rate. The link is held so that the counter tells first.
  task automatic read_passed(input int kind, output int value);
    logic [31:0] data;
    read_register(address_counter(kind, COUNTER_PASSED), data);
    value = int'(data);
  endtask

  task automatic depth_raise(input logic aggregate);
    int passed_before;
    int passed_after;
    string bucket;
    bucket = aggregate ? "aggregate" : "type 0";
    dma_ready_mode = 0;
    write_register(address_rate(0), 32'(RATE_CLAMP));
    write_register(address_depth(0), aggregate ? 32'(DEPTH_CLAMP) : 32'd40);
    write_register(ADDRESS_AGGREGATE_RATE, 32'(RATE_CLAMP));
    write_register(ADDRESS_AGGREGATE_DEPTH, aggregate ? 32'd40 : 32'(DEPTH_CLAMP));
    wait_buckets_full(2000);
    write_register(aggregate ? ADDRESS_AGGREGATE_RATE : address_rate(0), 32'd1);
    write_register(aggregate ? ADDRESS_AGGREGATE_DEPTH : address_depth(0), 32'(DEPTH_CLAMP));
    core_cycles(40);
    read_passed(0, passed_before);
    for (int number = 0; number < 8; number++) send(number % 4, 2'd0, sequenced(random_field()));
    wait_links_idle(2000);
    read_passed(0, passed_after);
    expect_count($sformatf("%s bucket full at 40 bytes, depth raised to 224 at a rate of 1/65536 byte per cycle, records passed of 8",
                           bucket), passed_after - passed_before, 1);
    dma_ready_mode = 1;
    drain(20000);
  endtask

  task automatic rate_raise();
    int passed_before;
    int passed_after;
    dma_ready_mode = 0;
    write_register(address_depth(0), 32'd31);
    write_register(address_rate(0), 32'(RATE_CLAMP));
    write_register(ADDRESS_AGGREGATE_RATE, 32'(RATE_CLAMP));
    write_register(ADDRESS_AGGREGATE_DEPTH, 32'(DEPTH_CLAMP));
    wait_buckets_full(2000);
    read_passed(0, passed_before);
    for (int round = 0; round < 6; round++) begin
      write_register(address_rate(0), 32'd0);
      core_cycles(20);
      fork
        traffic(160, 4'b0001, 2);
        begin
          core_cycles(20 + round);
          write_register(address_rate(0), 32'(RATE_CLAMP));
        end
      join
      wait_links_idle(2000);
    end
    read_passed(0, passed_after);
    expect_count("type 0 bucket at a depth of 31 bytes, rate raised from 0 to the clamp six times under a digest a cycle, records passed",
                 passed_after - passed_before, 0);
    dma_ready_mode = 1;
    drain(20000);
    write_register(address_depth(0), 32'(DEPTH_CLAMP));
  endtask

  // DUPLICATES
  task automatic test_duplicates();
    int hits_before;
    int passed_before;
    logic [255:0] field;
    logic [255:0] other;
    logic [1:0] kind;
    int flow;
    $display("BENCH checks: back-to-back duplicates while the time base steps one tick per cycle, two keys sharing one filter entry, and mixed keys with uneven steps");
    configure_type(1, identity_map(), 32'h0000_FFFF, 40, 32'h0008_0000, 224);
    write_register(ADDRESS_AGGREGATE_RATE, 32'h0008_0000);
    dma_ready_mode = 1;
    wait_buckets_full(2000);

    time_step = 1;
    field = random_field();
    hits_before = model_hit[1];
    passed_before = model_bucket_passed[1];
    for (int number = 0; number < 160; number++) send(number % 4, 2'd1, sequenced(field));
    wait_links_idle(2000);
    expect_count("duplicates dropped in a 160-digest run, window 40", model_hit[1] - hits_before, 156);
    expect_count("records delivered from that run", model_bucket_passed[1] - passed_before, 4);

    // two keys on one filter entry, back to back
    field = random_field();
    other = field_sharing_index(2'd1, field, 32'h0000_FFFF, $urandom, filter_entries);
    if (other == field) fail("no second key found for the filter entry");
    hits_before = model_hit[1];
    for (int number = 0; number < 16; number++) send(number % 4, 2'd1, sequenced(number % 2 ? other : field));
    wait_links_idle(2000);
    expect_count("hits while two keys on one entry alternate", model_hit[1] - hits_before, 0);
    hits_before = model_hit[1];
    send(0, 2'd1, sequenced(field));
    send(0, 2'd1, sequenced(field));
    send(0, 2'd1, sequenced(other));
    send(0, 2'd1, sequenced(field));
    wait_links_idle(2000);
    expect_count("hits for the pattern K1 K1 K2 K1 on one entry", model_hit[1] - hits_before, 1);

    // key pairs sharing an entry, every type: K K' K K gives one hit
    configure_type(0, identity_map(), 32'h0FFF_FFFF, 40, 32'h0008_0000, 224);
    configure_type(2, identity_map(), 32'h0FFF_0000, 40, 32'h0008_0000, 224);
    configure_type(3, identity_map(), 32'h00F0_F0F0, 40, 32'h0008_0000, 224);
    wait_buckets_full(2000);
    hits_before = model_hit[0] + model_hit[1] + model_hit[2] + model_hit[3];
    for (int pair = 0; pair < 48; pair++) begin
      kind = 2'(pair % 4);
      field = random_field();
      other = field_sharing_index(kind, field, key_active[kind], $urandom, filter_entries);
      if (other == field) fail("no second key found for the filter entry");
      send(0, kind, sequenced(field));
      send(0, kind, sequenced(other));
      send(0, kind, sequenced(field));
      send(0, kind, sequenced(field));
      core_cycles(24);
    end
    wait_links_idle(2000);
    expect_count("hits in 48 key pairs sharing an entry", model_hit[0] + model_hit[1] + model_hit[2] + model_hit[3] - hits_before, 48);
    drain(20000);

    write_register(address_window(1), 32'd25);
    fill_flow_pool();
    for (int number = 0; number < 400; number++) begin
      flow = $urandom % 4;
      send(number % 4, 2'd1, sequenced(flow_pool[1][flow]));
    end
    for (int cycle = 0; cycle < 130; cycle++) begin
      time_step = $urandom % 3;
      @(posedge clk_core);
    end
    time_step = 1;
    wait_links_idle(4000);

    write_register(address_window(1), 32'd1);
    time_step = 0;
    field = random_field();
    hits_before = model_hit[1];
    for (int number = 0; number < 8; number++) send(number % 4, 2'd1, sequenced(field));
    wait_links_idle(2000);
    expect_count("same-tick duplicates dropped with window 1", model_hit[1] - hits_before, 7);
    time_step = 1;
    hits_before = model_hit[1];
    for (int number = 0; number < 8; number++) send(number % 4, 2'd1, sequenced(field));
    wait_links_idle(2000);
    expect_count("duplicates one tick apart dropped with window 1", model_hit[1] - hits_before, 0);
    drain(20000);
  endtask

  // HASH BIT PAIRS
  // The two keys of a pair differ in exactly one signature bit, or in exactly one
  // index bit, or share the index across two types. A fault that loses that bit
  // merges the pair, so a signature pair gives a false duplicate and an index
  // pair shares one row.
  localparam int PAIR_SIGNATURE = 0;
  localparam int PAIR_INDEX = 1;
  localparam int PAIR_TYPES = 2;
  logic [531:0] hash_pairs [128];

  function automatic logic pair_holds(int pair_class, logic [1:0] kind_a, logic [1:0] kind_b, int target_bit,
                                      logic [255:0] key_a, logic [255:0] key_b);
    logic [9:0] index_difference;
    logic [39:0] signature_difference;
    index_difference = 10'(crc32c_message(kind_a, key_a) ^ crc32c_message(kind_b, key_b));
    signature_difference = crc40_message(kind_a, key_a) ^ crc40_message(kind_b, key_b);
    case (pair_class)
      PAIR_SIGNATURE: return kind_a == kind_b && index_difference == 0 && signature_difference == 40'd1 << target_bit;
      PAIR_INDEX: return kind_a == kind_b && index_difference == 10'd1 << target_bit && signature_difference == 0;
      default: return kind_a != kind_b && index_difference == 0;
    endcase
  endfunction

  function automatic logic [255:0] key_elsewhere(logic [1:0] kind, logic [255:0] key);
    logic [255:0] other;
    do begin
      other = random_field();
    end while (index_of(kind, other, 32'hFFFF_FFFF, filter_entries) == index_of(kind, key, 32'hFFFF_FFFF, filter_entries));
    return other;
  endfunction

  function automatic int all_hits();
    return model_hit[0] + model_hit[1] + model_hit[2] + model_hit[3];
  endfunction

  function automatic int all_passed();
    return model_bucket_passed[0] + model_bucket_passed[1] + model_bucket_passed[2] + model_bucket_passed[3];
  endfunction

  task automatic expect_filter(input string what, input int hits_before, input int passed_before, input int hits,
                               input int passed);
    expect_count($sformatf("%s: hits", what), all_hits() - hits_before, hits);
    expect_count($sformatf("%s: records passed", what), all_passed() - passed_before, passed);
  endtask

  task automatic test_hash_pairs();
    logic [531:0] pair;
    int pair_class;
    logic [1:0] kind_a;
    logic [1:0] kind_b;
    int target_bit;
    logic [255:0] key_a;
    logic [255:0] key_b;
    logic [255:0] offset;
    logic [255:0] keys [32];
    int pairs_seen [3];
    int index_pairs;
    int hits_before;
    int passed_before;
    $display("BENCH checks: key pairs whose signatures differ in one bit b at one index (each b), pairs at one signature whose index differs in one bit j (each j), pairs of two types at one index, duplicates two cycles behind, overwrite then duplicate, and a core reset with misses in F2 and F3");
    for (int line = 0; line < 128; line++) hash_pairs[line] = '1;
    $readmemh("tests/cases/hash_pairs.hex", hash_pairs);
    for (int kind = 0; kind < TYPES; kind++) begin
      configure_type(kind, identity_map(), 32'hFFFF_FFFF, 30000, 32'h0008_0000, 224);
    end
    write_register(ADDRESS_AGGREGATE_RATE, 32'h0008_0000);
    dma_ready_mode = 1;
    time_step = 1;
    wait_buckets_full(2000);

    // every pair on one link, so its digests are picked in consecutive cycles
    for (int number = 0; number < 3; number++) pairs_seen[number] = 0;
    index_pairs = 0;
    hits_before = all_hits();
    passed_before = all_passed();
    for (int line = 0; line < 128 && hash_pairs[line] !== '1; line++) begin
      pair = hash_pairs[line];
      pair_class = int'(pair[531:528]);
      kind_a = pair[525:524];
      kind_b = pair[521:520];
      target_bit = int'(pair[519:512]);
      key_a = pair[511:256];
      key_b = pair[255:0];
      if (!pair_holds(pair_class, kind_a, kind_b, target_bit, key_a, key_b)) begin
        fail($sformatf("line %0d of tests/cases/hash_pairs.hex is not a pair of its class", line + 2));
        continue;
      end
      if (pair_class == PAIR_INDEX && (1 << target_bit) >= filter_entries) continue;
      pairs_seen[pair_class]++;
      send(0, kind_a, key_a);
      send(0, kind_b, key_b);
      if (pair_class == PAIR_INDEX) begin
        // the return sees the other key in F2, or in F3 after one digest elsewhere
        if (index_pairs % 2) send(0, kind_a, key_elsewhere(kind_a, key_a));
        index_pairs++;
      end
      send(0, kind_a, key_a);
      core_cycles(24);
    end
    wait_links_idle(2000);
    $display("CHECK %0d signature pairs, %0d index pairs and %0d pairs of two types", pairs_seen[PAIR_SIGNATURE],
             pairs_seen[PAIR_INDEX], pairs_seen[PAIR_TYPES]);
    if (pairs_seen[PAIR_SIGNATURE] < 80 || pairs_seen[PAIR_INDEX] < 2 * $clog2(filter_entries) || pairs_seen[PAIR_TYPES] < 3)
      fail("tests/cases/hash_pairs.hex does not hold two pairs for every hash bit");
    expect_filter("hash pairs, only the return of each index pair's first key hits", hits_before, passed_before,
                  index_pairs, 3 * pairs_seen[PAIR_SIGNATURE] + 3 * pairs_seen[PAIR_TYPES] + 2 * index_pairs
                  + index_pairs / 2);

    // overwrite then duplicate: B, A, A on one index, shifted copies of signature pairs
    hits_before = all_hits();
    passed_before = all_passed();
    for (int line = 0; line < 8; line++) begin
      pair = hash_pairs[line];
      offset = random_field();
      send(0, pair[525:524], pair[255:0] ^ offset);
      send(0, pair[525:524], pair[511:256] ^ offset);
      send(0, pair[525:524], pair[511:256] ^ offset);
      core_cycles(24);
    end
    wait_links_idle(2000);
    expect_filter("overwrite then duplicate", hits_before, passed_before, 8, 16);

    // duplicate two cycles behind
    hits_before = all_hits();
    passed_before = all_passed();
    for (int number = 0; number < 8; number++) begin
      key_a = random_field();
      send(0, 2'(number), key_a);
      send(0, 2'(number), key_elsewhere(2'(number), key_a));
      send(0, 2'(number), key_a);
      core_cycles(24);
    end
    wait_links_idle(2000);
    expect_filter("duplicate two cycles behind", hits_before, passed_before, 8, 16);
    drain(20000);

    // core reset with misses in F2 and F3
    for (int number = 0; number < 32; number++) keys[number] = random_field();
    write_register(address_window(0), 32'd30000);
    for (int number = 0; number < 32; number++) send(number % 4, 2'd0, keys[number]);
    core_cycles(14);
    pulse_core_reset(20);
    wait_core_running();
    wait_links_idle(2000);
    configure_type(0, identity_map(), 32'hFFFF_FFFF, 30000, 32'h0008_0000, 224);
    write_register(ADDRESS_AGGREGATE_RATE, 32'h0008_0000);
    wait_buckets_full(2000);
    hits_before = all_hits();
    passed_before = all_passed();
    for (int number = 0; number < 32; number++) begin
      send(0, 2'd0, keys[number]);
      core_cycles(4);
    end
    wait_links_idle(2000);
    expect_filter("keys in flight at a core reset, sent again after it", hits_before, passed_before, 0, 32);
    hits_before = all_hits();
    passed_before = all_passed();
    for (int number = 0; number < 32; number++) send(number % 4, 2'd0, keys[number]);
    wait_links_idle(2000);
    expect_filter("the same keys once more", hits_before, passed_before, 32, 0);
    drain(20000);
  endtask

  // EPOCH MARKS
  // One key for every filter entry
  logic [255:0] entry_key [FILTER_ENTRIES_LIMIT];
  logic entry_found [FILTER_ENTRIES_LIMIT];

  task automatic find_entry_keys();
    logic [255:0] field;
    logic [9:0] index;
    int found;
    for (int entry = 0; entry < filter_entries; entry++) entry_found[entry] = 1'b0;
    found = 0;
    for (int attempt = 0; found < filter_entries && attempt < 200000; attempt++) begin
      field = '0;
      field[31:0] = 32'h5EED_0001;
      field[63:32] = 32'(attempt);
      index = index_of(2'd0, field, 32'h0FFF_FFFF, filter_entries);
      if (!entry_found[index]) begin
        entry_found[index] = 1'b1;
        entry_key[index] = field;
        found++;
      end
    end
    if (found != filter_entries) fail("keys were not found for every filter entry");
  endtask

  task automatic send_every_entry(input logic descending);
    int entry;
    for (int number = 0; number < filter_entries; number++) begin
      entry = descending ? filter_entries - 1 - number : number;
      send(number % 4, 2'd0, sequenced(entry_key[entry]));
    end
    wait_links_idle(4000);
  endtask

  task automatic visit_every_entry(input logic descending, input int hits, input string what);
    int hits_before;
    hits_before = model_hit[0];
    send_every_entry(descending);
    expect_count(what, model_hit[0] - hits_before, hits);
  endtask

  // Every entry with both mark parities: a second visit hits through the banks,
  // and a visit 2^17 ticks later misses though its 16-bit age is small. Visits
  // go in rising and in falling index order, so that a mark disturbed by the
  // sets that follow it, or set by another bank's digest on its row, is seen.
  task automatic every_entry_marks();
    longint target;
    longint first_visit;
    find_entry_keys();
    write_register(address_window(0), 32'd3000);
    core_cycles(40);
    for (int parity = 0; parity < 2; parity++) begin
      target = (((time_absolute + 4000) >> 15) + 1) << 15;
      if (((target >> 15) & 1) != parity) target += 64'd1 << 15;
      advance_time(target + 100, 4096);
      time_step = 1;
      first_visit = time_absolute;
      visit_every_entry(1'b0, 0, $sformatf("epoch parity %0d: hits on the first visit to every entry", parity));
      visit_every_entry(1'b0, filter_entries, $sformatf("epoch parity %0d: hits on the second visit", parity));
      advance_time(first_visit + (64'd1 << 17) + 50, 4096);
      time_step = 1;
      first_visit = time_absolute;
      visit_every_entry(1'b1, 0, $sformatf("epoch parity %0d: hits 2^17 ticks later, falling order", parity));
      visit_every_entry(1'b1, filter_entries, $sformatf("epoch parity %0d: hits on the visit after that", parity));
      advance_time(first_visit + (64'd1 << 17) + 50, 4096);
      time_step = 1;
      visit_every_entry(1'b0, 0, $sformatf("epoch parity %0d: hits another 2^17 ticks later, rising order", parity));
    end
  endtask

  task automatic test_epoch();
    logic [255:0] flood [4];
    logic [255:0] returning;
    logic [255:0] probe_field;
    longint start;
    longint base;
    int hits_before;
    int misses_before;
    int flow;
    $display("BENCH checks: a flow returning after a one-bank flood past 65,536 ticks, an idle gap past 2^17 ticks, hits across epoch changes, a key returning exactly 65,536 ticks later at one tick and at 4,096 ticks per cycle, duplicates at the fastest time base, and both marks of every filter entry");
    configure_identity(0, 1000, 32'h0008_0000);
    write_register(ADDRESS_AGGREGATE_RATE, 32'h0008_0000);
    dma_ready_mode = 1;
    time_step = 1;
    wait_buckets_full(2000);

    // flood of bank 3
    returning = field_in_bank(3, -1, 32'hC0DE_0001, filter_banks);
    for (int link = 0; link < 4; link++) begin
      flood[link] = field_in_bank(3, row_of(returning), 32'hF100_0000 + 32'(link), filter_banks);
    end
    start = time_absolute + 20;
    send_probe(0, 2'd0, sequenced(returning), 8'd1, start);
    expect_probe(8'd1, 1'b0, "flow C first seen");
    time_step = 16;
    while (time_absolute < start + 65636 - 400) begin
      for (int link = 0; link < 4; link++) begin
        if (stage_queue[link].size() < 2) send(link, 2'd0, sequenced(flood[link]));
      end
      @(posedge clk_core);
    end
    wait_links_idle(2000);
    advance_time(start + 65636 - 30, 4);
    time_step = 1;
    send_probe(0, 2'd0, sequenced(returning), 8'd2, start + 65636);
    expect_probe(8'd2, 1'b0, "flow C back 65,636 ticks later after a bank 3 flood");
    wait_links_idle(200);

    // idle gap past 2^17 ticks
    probe_field = field_in_bank(5, -1, 32'hD0D0_0001, filter_banks);
    start = time_absolute + 10;
    send_probe(1, 2'd0, sequenced(probe_field), 8'd3, start);
    expect_probe(8'd3, 1'b0, "flow D first seen");
    advance_time(start + (64'd1 << 17) + 50 - 20, 4096);
    time_step = 1;
    send_probe(1, 2'd0, sequenced(probe_field), 8'd4, start + (64'd1 << 17) + 50);
    expect_probe(8'd4, 1'b0, "flow D back after an idle gap of 2^17 + 50 ticks");
    wait_links_idle(200);

    // hits across an epoch change and across the wrap
    base = ((time_absolute >> 16) + 1) << 16;
    probe_field = field_in_bank(1, -1, 32'hE0E0_0001, filter_banks);
    advance_time(base + 16'h7FF0 - 20, 4096);
    time_step = 1;
    send_probe(2, 2'd0, sequenced(probe_field), 8'd5, base + 16'h7FF0);
    send_probe(2, 2'd0, sequenced(probe_field), 8'd6, base + 16'h8010);
    expect_probe(8'd5, 1'b0, "flow E at 0x7FF0");
    expect_probe(8'd6, 1'b1, "flow E at 0x8010, across an epoch change");
    probe_field = field_in_bank(2, -1, 32'hE0E0_0002, filter_banks);
    advance_time(base + 16'hFFF8 - 20, 4096);
    time_step = 1;
    send_probe(2, 2'd0, sequenced(probe_field), 8'd7, base + 16'hFFF8);
    send_probe(2, 2'd0, sequenced(probe_field), 8'd8, base + 32'h1_0008);
    expect_probe(8'd7, 1'b0, "flow F at 0xFFF8");
    expect_probe(8'd8, 1'b1, "flow F at 0x0008 after the wrap");
    wait_links_idle(200);

    // exact return at one tick per cycle, window 100
    write_register(address_window(0), 32'd100);
    core_cycles(40);
    base = ((time_absolute >> 16) + 1) << 16;
    advance_time(base - 40, 4096);
    time_step = 1;
    probe_field = field_in_bank(4, -1, 32'hAB00_0001, filter_banks);
    send_probe(3, 2'd0, sequenced(probe_field), 8'd9, base);
    send_probe(3, 2'd0, sequenced(field_in_bank(6, -1, 32'hAB00_0002, filter_banks)), 8'd10, base + 16'h7FFE);
    send_probe(3, 2'd0, sequenced(field_in_bank(6, -1, 32'hAB00_0002, filter_banks)), 8'd11, base + 16'h8001);
    send_probe(3, 2'd0, sequenced(field_in_bank(7, -1, 32'hAB00_0003, filter_banks)), 8'd12, base + 16'hFFC0);
    send_probe(3, 2'd0, sequenced(probe_field), 8'd13, base + 32'h1_0000);
    send_probe(3, 2'd0, sequenced(field_in_bank(7, -1, 32'hAB00_0003, filter_banks)), 8'd14, base + 32'h1_0010);
    send_probe(3, 2'd0, sequenced(field_in_bank(0, -1, 32'hAB00_0004, filter_banks)), 8'd15, base + 32'h1_0002);
    send_probe(3, 2'd0, sequenced(field_in_bank(0, -1, 32'hAB00_0004, filter_banks)), 8'd16, base + 32'h1_0005);
    expect_probe(8'd9, 1'b0, "key K at 0x0000");
    expect_probe(8'd10, 1'b0, "key L at 0x7FFE");
    expect_probe(8'd11, 1'b1, "key L at 0x8001, one tick per cycle over the epoch change");
    expect_probe(8'd12, 1'b0, "key M at 0xFFC0");
    expect_probe(8'd13, 1'b0, "key K back exactly 65,536 ticks later at 0x0000");
    expect_probe(8'd14, 1'b1, "key M at 0x0010, over the epoch change");
    expect_probe(8'd15, 1'b0, "key N at 0x0002");
    expect_probe(8'd16, 1'b1, "key N at 0x0005, own-epoch mark after the clear");
    wait_links_idle(200);

    // return at the epoch edge, time base stepping 4,096 ticks a cycle
    write_register(address_window(0), 32'h0000_7FFF);
    core_cycles(40);
    for (int offset = 0; offset < 2; offset++) begin
      base = (((time_absolute >> 16) + 2) << 16) + 64'(offset) * 4096;
      advance_time(base - 8 * 4096, 4096);
      time_step = 4096;
      probe_field = field_in_bank(2 + offset, -1, 32'hED6E_0001 + 32'(offset), filter_banks);
      send_probe(1, 2'd0, sequenced(probe_field), 8'(20 + 3 * offset), base);
      send_probe(1, 2'd0, sequenced(probe_field), 8'(21 + 3 * offset), base + 32'h1_0000);
      send_probe(1, 2'd0, sequenced(probe_field), 8'(22 + 3 * offset), base + 32'h1_1000);
      expect_probe(8'(20 + 3 * offset), 1'b0, $sformatf("key P at %04h, window 7FFF", base[15:0]));
      expect_probe(8'(21 + 3 * offset), 1'b0, "key P back 65,536 ticks later, time base stepping 4,096 a cycle");
      expect_probe(8'(22 + 3 * offset), 1'b1, "key P 4,096 ticks after its return");
      time_step = 1;
      wait_links_idle(200);
    end

    // duplicates in flight at the fastest time base
    write_register(address_window(0), 32'd20000);
    core_cycles(40);
    for (int link = 0; link < 4; link++) flood[link] = random_field();
    hits_before = model_hit[0];
    misses_before = model_bucket_passed[0] + model_bucket[0];
    time_step = 4096;
    for (int number = 0; number < 240; number++) begin
      flow = $urandom % 4;
      probe_field = flood[flow];
      probe_field[7:0] = 8'($urandom % 3);
      send(number % 4, 2'd0, sequenced(probe_field));
    end
    wait_links_idle(2000);
    time_step = 1;
    $display("CHECK 240 digests of 12 keys at 4,096 ticks a cycle, window 20,000: %0d hits, %0d misses",
             model_hit[0] - hits_before, model_bucket_passed[0] + model_bucket[0] - misses_before);
    if (model_hit[0] - hits_before < 20 || model_bucket_passed[0] + model_bucket[0] - misses_before < 20)
      fail("the fast time base run gave too few hits or misses to test either");

    every_entry_marks();
    drain(20000);
  endtask

  // REGISTER PORT ACROSS RESETS
  localparam logic [31:0] VALUE_A = 32'h0000_1234;
  localparam logic [31:0] VALUE_B = 32'h0000_0777;

  task automatic prepare_registers();
    wait_core_running();
    write_register(address_window(1), VALUE_A);
    write_register(address_window(2), VALUE_B);
  endtask

  task automatic check_one_of(input string what, input logic [31:0] seen, input logic [31:0] first,
                              input logic [31:0] second);
    if (seen !== first && seen !== second) begin
      fail($sformatf("%s: read %h, allowed %h or %h", what, seen, first, second));
    end
  endtask

  task automatic core_reset_during_request(input logic write, input int delay);
    logic seen;
    logic [31:0] data;
    prepare_registers();
    register_request(write, address_window(1), 32'h0000_0555);
    repeat (delay) @(negedge cfg_clk);
    pulse_core_reset(20);
    wait_acknowledge(400, seen);
    if (!seen) fail($sformatf("no acknowledge after a core reset %0d cycles into the request", delay));
    data = read_result;
    register_release();
    wait_core_running();
    if (!write) begin
      if (delay == 0) begin
        if (data !== 32'h0) fail($sformatf("read started with the core reset returned %h, not the reset value", data));
      end else begin
        check_one_of($sformatf("read with a core reset %0d cycles into the request", delay), data, VALUE_A, 32'h0);
      end
    end else begin
      read_register(address_window(1), data);
      if (delay == 0) begin
        if (data !== 32'h0555) fail($sformatf("write started with the core reset left %h", data));
      end else begin
        check_one_of($sformatf("write with a core reset %0d cycles into the request", delay), data, 32'h0555, 32'h0);
      end
    end
  endtask

  task automatic core_reset_while_acknowledged(input logic write, input int release_delay);
    logic seen;
    logic [31:0] data;
    prepare_registers();
    register_request(write, address_window(1), 32'h0000_0555);
    wait_acknowledge(400, seen);
    if (!seen) fail("no acknowledge before the core reset");
    data = read_result;
    if (!write && data !== VALUE_A) fail($sformatf("read acknowledged before a core reset returned %h", data));
    pulse_core_reset(20);
    repeat (release_delay) @(negedge cfg_clk);
    if (reg_ack !== 1'b1) fail("reg_ack fell during a core reset while reg_req was high");
    register_release();
    wait_core_running();
    if (write) begin
      check_register(address_window(1), 32'h0);
    end
    check_register(ADDRESS_AGGREGATE_RATE, 32'(AGGREGATE_RATE_RESET));
  endtask

  // Read A is released, a core reset follows, and read B goes out as soon as reg_ack has fallen.
  task automatic core_reset_after_release(input int delay);
    logic seen;
    logic [31:0] data;
    prepare_registers();
    register_request(1'b0, address_window(2), 32'h0);
    wait_acknowledge(400, seen);
    if (read_result !== VALUE_B) fail($sformatf("read of WINDOW_2 returned %h", read_result));
    @(negedge cfg_clk);
    #0.1;
    reg_req = 1'b0;
    repeat (delay) @(negedge cfg_clk);
    fork
      pulse_core_reset(20);
      begin
        while (reg_ack === 1'b1) @(negedge cfg_clk);
        register_request(1'b0, address_window(1), 32'h0);
        wait_acknowledge(400, seen);
        if (!seen) fail("no acknowledge for a read issued around a core reset");
        data = read_result;
        register_release();
      end
    join
    wait_core_running();
    check_one_of($sformatf("read B %0d cycles after read A was released and the core reset", delay), data,
                 VALUE_A, 32'h0);
    check_register(address_window(2), 32'h0);
  endtask

  task automatic cfg_reset_during_request(input logic write, input int delay);
    logic [31:0] data;
    logic [31:0] old_value;
    prepare_registers();
    old_value = VALUE_A;
    register_request(write, address_window(1), 32'h0000_0999);
    repeat (delay) @(negedge cfg_clk);
    pulse_cfg_reset(20);
    read_register(address_window(2), data);
    if (data !== VALUE_B) fail($sformatf("first read after a cfg reset returned %h, not WINDOW_2", data));
    read_register(address_window(1), data);
    if (write) begin
      check_one_of($sformatf("write with a cfg reset %0d cycles into the request", delay), data, 32'h0999, old_value);
      write_register(address_window(1), 32'h0999);
      check_register(address_window(1), 32'h0999);
    end else if (data !== VALUE_A) begin
      fail($sformatf("repeated read after a cfg reset returned %h", data));
    end
  endtask

  task automatic cfg_reset_after_release(input int delay);
    logic seen;
    logic [31:0] data;
    prepare_registers();
    register_request(1'b0, address_window(1), 32'h0);
    wait_acknowledge(400, seen);
    @(negedge cfg_clk);
    #0.1;
    reg_req = 1'b0;
    repeat (delay) @(negedge cfg_clk);
    pulse_cfg_reset(20);
    read_register(address_window(2), data);
    if (data !== VALUE_B) fail($sformatf("read after a cfg reset in the release phase returned %h", data));
  endtask

  // A write is acknowledged and the user still holds reg_req when a cfg reset
  // starts. It lowers reg_req some cycles after the pin rises and raises the next
  // write as soon as reg_ack is 0, and that write must be performed.
  task automatic cfg_reset_held_after_acknowledge(input int delay);
    logic seen;
    logic [31:0] first_value;
    logic [31:0] second_value;
    first_value = 32'(1000 + delay);
    second_value = 32'(2000 + delay);
    register_request(1'b1, address_window(0), first_value);
    wait_acknowledge(400, seen);
    if (!seen) fail("no acknowledge for the write held through a cfg reset");
    configuration_write(address_window(0), first_value);
    repeat (2) @(negedge cfg_clk);
    #0.1;
    rst_cfg_n = 1'b0;
    repeat (16) @(negedge cfg_clk);
    #0.1;
    rst_cfg_n = 1'b1;
    repeat (delay) @(negedge cfg_clk);
    #0.1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge cfg_clk);
    register_request(1'b1, address_window(1), second_value);
    wait_acknowledge(400, seen);
    if (!seen) fail("no acknowledge for the write raised after the cfg reset");
    configuration_write(address_window(1), second_value);
    register_release();
    read_register(address_window(1), first_value);
    if (first_value !== second_value)
      fail($sformatf("WINDOW_1 reads %0d after its write was acknowledged, expected %0d: reg_req of the write before was held through a cfg reset and lowered %0d cfg cycles after the pin rose",
                     first_value, second_value, delay));
    check_configuration(address_window(0));
  endtask

  task automatic test_register_reset();
    $display("BENCH checks: reads and writes with a core reset or a cfg reset in each phase of the handshake, and the read after a core reset that ends just before reg_req falls");
    for (int delay = 0; delay < 8; delay++) begin
      core_reset_during_request(1'b0, delay);
      core_reset_during_request(1'b1, delay);
    end
    for (int delay = 0; delay < 4; delay++) begin
      core_reset_while_acknowledged(1'b0, delay);
    end
    core_reset_while_acknowledged(1'b1, 0);
    for (int delay = 0; delay < 6; delay++) begin
      core_reset_after_release(delay);
    end
    for (int delay = 0; delay < 10; delay++) begin
      cfg_reset_during_request(1'b0, delay);
      cfg_reset_during_request(1'b1, delay);
    end
    for (int delay = 0; delay < 6; delay++) begin
      cfg_reset_after_release(delay);
    end
    for (int delay = 0; delay < 14; delay++) begin
      cfg_reset_held_after_acknowledge(delay);
    end
    pulse_core_reset(20);
    wait_core_running();
  endtask

  // TYPE BUFFERS ACROSS RESETS
  task automatic access_after_core_reset();
    logic [31:0] data;
    for (int link = 0; link < 4; link++) send(link, 2'(link), sequenced(random_field()));
    while (rst_core_n !== 1'b1) @(negedge cfg_clk);
    read_register(ADDRESS_ID, data);
    if (data !== id_value) fail($sformatf("ID read right after a core reset returned %h", data));
  endtask

  task automatic core_reset_with_access();
    fork
      pulse_core_reset(20);
      begin
        repeat (4) @(negedge cfg_clk);
        access_after_core_reset();
      end
    join
    wait_core_running();
  endtask

  task automatic reconfigure_after_core_reset();
    for (int kind = 0; kind < TYPES; kind++) begin
      configure_identity(kind, 0, 32'h0008_0000);
    end
    write_register(ADDRESS_AGGREGATE_RATE, 32'h0008_0000);
    wait_buckets_full(2000);
  endtask

  function automatic int drops_of(logic [1:0] kind);
    return dropped_full_only[kind] + dropped_flush_only[kind] + dropped_either[kind];
  endfunction

  // One record of the stall type holds the link while twelve records of the
  // main type gather, so the main type's next batch has eight records.
  task automatic stall_batch(input logic [1:0] stall_kind, input logic [1:0] kind, input int words);
    dma_ready_mode = 0;
    send_spaced(stall_kind, 1, 5);
    core_cycles(60);
    send_spaced(kind, 12, 5);
    wait_links_idle(2000);
    core_cycles(100);
    dma_ready_mode = 1;
    wait_words(words);
    dma_ready_mode = 0;
  endtask

  // The batch in progress at the reset is finished, the records behind it are
  // discarded, and the buffer stays closed (records flushed) until then.
  task automatic core_reset_in_stalled_batch(input logic [1:0] kind, input string what);
    int flushed;
    flushed = dropped_flush_only[kind];
    core_reset_with_access();
    reconfigure_after_core_reset();
    send_spaced(kind, 5, 5);
    wait_links_idle(2000);
    core_cycles(200);
    dma_ready_mode = 1;
    wait_batch_end();
    core_cycles(200);
    send_spaced(kind, 5, 5);
    drain(20000);
    expect_count($sformatf("type %0d records flushed while %s", kind, what), dropped_flush_only[kind] - flushed, 5);
    expect_count($sformatf("type %0d records delivered after its buffer reopened", kind), entered[kind], 5);
    check_counters();
  endtask

  task automatic test_buffer_reset();
    int drops;
    int entered_before;
    int passed_before;
    $display("BENCH checks: core resets in mid-batch with DMA ready low, DMA resets in mid-batch with ready low and high, a core reset with empty buffers, each followed by a stage transfer, a DMA word and a register request, a core reset with records buffered and ready high, and a DMA reset while the buffers reopen");
    reconfigure_after_core_reset();

    // core reset in an eight-record batch, ready low
    stall_batch(2'd3, 2'd0, 6);
    core_reset_in_stalled_batch(2'd0, "an eight-record batch was stalled");
    stall_batch(2'd0, 2'd1, 7);
    core_reset_in_stalled_batch(2'd1, "an eight-record batch was stalled");
    stall_batch(2'd1, 2'd2, 5);
    core_reset_in_stalled_batch(2'd2, "an eight-record batch was stalled");
    stall_batch(2'd2, 2'd3, 6);
    core_reset_in_stalled_batch(2'd3, "an eight-record batch was stalled");

    // DMA reset in mid-batch, ready low, then ready in the first cycle after it
    drops = drops_of(2'd1);
    stall_batch(2'd0, 2'd1, 6);
    pulse_dma_reset(20);
    dma_ready_mode = 1;
    drain(20000);
    expect_count("type 1 records lost across a DMA reset in a stalled batch", drops_of(2'd1) - drops, 0);

    // DMA reset in mid-batch with ready high
    drops = drops_of(2'd3);
    entered_before = entered[3];
    passed_before = model_bucket_passed[3];
    send_spaced(2'd3, 24, 1);
    wait_words(5);
    pulse_dma_reset(20);
    drain(20000);
    expect_count("type 3 records lost across a DMA reset with ready high", drops_of(2'd3) - drops, 0);
    expect_count("type 3 records delivered across a DMA reset with ready high", entered[3] - entered_before,
                 model_bucket_passed[3] - passed_before);

    // core reset with empty buffers
    send_spaced(2'd2, 6, 5);
    send_spaced(2'd3, 6, 5);
    drain(20000);
    core_reset_with_access();
    reconfigure_after_core_reset();
    for (int number = 0; number < 24; number++) send_spaced(2'(number % 4), 1, 5);
    drain(20000);
    for (int kind = 0; kind < TYPES; kind++) begin
      expect_count($sformatf("type %0d records after a core reset with empty buffers", kind), entered[kind], 6);
    end

    // core reset while records wait in a buffer, ready high
    send_spaced(2'd2, 40, 1);
    core_reset_with_access();
    reconfigure_after_core_reset();
    send_spaced(2'd2, 6, 5);
    drain(20000);
    expect_count("type 2 records after a core reset with records buffered and ready high", entered[2], 6);

    // DMA reset while the buffers reopen after a core reset
    stall_batch(2'd3, 2'd1, 6);
    pulse_core_reset(20);
    repeat (4) @(negedge dma_clk);
    pulse_dma_reset(20);
    dma_ready_mode = 1;
    reconfigure_after_core_reset();
    send_spaced(2'd1, 5, 5);
    drain(20000);
    expect_count("type 1 records after a DMA reset in the reopening", entered[1], 5);
  endtask

  task automatic test_single_batch_reset();
    $display("BENCH checks: a core reset while a one-record batch waits for ready with eleven records behind it, then a stage transfer and a register request");
    reconfigure_after_core_reset();
    dma_ready_mode = 0;
    send_spaced(2'd0, 12, 5);
    wait_links_idle(2000);
    core_cycles(100);
    dma_ready_mode = 1;
    wait_words(2);
    dma_ready_mode = 0;
    core_reset_in_stalled_batch(2'd0, "a one-record batch was stalled");
  endtask

  // EACH DOMAIN'S RESET ALONE IN MID-TRAFFIC
  task automatic configure_random_types();
    for (int kind = 0; kind < TYPES; kind++) begin
      configure_type(kind, random_map(), random_key_mask(), 20 + $urandom % 3000,
                     32'h0001_0000 + ($urandom % 32'h0003_0000), 64 + $urandom % 192);
    end
    write_register(ADDRESS_AGGREGATE_RATE, 32'h0005_0000 + ($urandom % 32'h0003_0000));
  endtask

  task automatic test_domain_reset();
    logic [31:0] data;
    logic seen;
    $display("BENCH checks: a core reset, a DMA reset and a cfg reset, each alone in mid-traffic, with accesses in the first cycle after each");
    fill_flow_pool();
    configure_random_types();
    time_step = 1;
    dma_ready_mode = 2;
    dma_ready_percent = 85;
    wait_buckets_full(4000);

    fork
      traffic(3000, 4'hF, 2);
      begin
        core_cycles(1500);
        traffic_pause = 1'b1;
        drain(20000);
        check_counters();
        traffic_pause = 1'b0;
        core_cycles(300);
        traffic_pause = 1'b1;
        core_reset_with_access();
        wait_links_idle(2000);
        configure_random_types();
        wait_buckets_full(4000);
        traffic_pause = 1'b0;
      end
    join
    wait_links_idle(4000);

    fork
      traffic(3000, 4'hF, 2);
      begin
        core_cycles(1200);
        pulse_dma_reset(20);
      end
    join
    wait_links_idle(4000);

    fork
      traffic(2000, 4'hF, 2);
      begin
        core_cycles(600);
        register_request(1'b0, address_window(2), 32'h0);
        repeat (3) @(negedge cfg_clk);
        pulse_cfg_reset(20);
        read_register(address_window(2), data);
        if (data !== configuration_read(address_window(2))) fail($sformatf("WINDOW_2 read after a cfg reset: %h", data));
        check_configuration(address_rate(3));
      end
    join
    wait_links_idle(4000);
  endtask

  // DMA BACKPRESSURE
  task automatic test_backpressure();
    $display("BENCH checks: random DMA ready with long stalls, random stage gaps and time steps, random maps, windows and rates, buffers filling up");
    fill_flow_pool();
    configure_random_types();
    if ($urandom % 2) write_register(address_enable($urandom % 4), 32'h0);
    write_register(ADDRESS_AGGREGATE_DEPTH, 32'(96 + $urandom % 160));
    dma_ready_mode = 2;
    dma_ready_percent = 60;
    wait_buckets_full(4000);
    stage_gap_percent = 20;
    fork
      traffic(8000, 4'hF, 2);
      begin
        while (traffic_sent < 7900) begin
          dma_ready_percent = 10 + $urandom % 90;
          if ($urandom % 5 == 0) dma_ready_mode = 0;
          time_step = $urandom % 4;
          if ($urandom % 50 == 0) time_step = 4096;
          core_cycles(50 + $urandom % 400);
          dma_ready_mode = 2;
        end
      end
    join
    time_step = 1;
    stage_gap_percent = 0;
    wait_links_idle(4000);
  endtask

  // REGISTER CLASSES AND A MAP CHANGE UNDER TRAFFIC
  task automatic check_all_addresses();
    logic [31:0] data;
    for (int address = 0; address < 256; address++) begin
      read_register(8'(address), data);
      if (is_counter(8'(address))) begin
        if (data !== 32'h0) fail($sformatf("counter %h reads %h while idle after reset", address, data));
      end else if (data !== configuration_read(8'(address))) begin
        fail($sformatf("register %h reads %h, expected %h", address, data, configuration_read(8'(address))));
      end
    end
  endtask

  function automatic logic writable(int address);
    if (address >= 1 && address <= 9 && address != 7) return 1'b1;
    if (address >= 8'h10 && address < 8'h50 && (address & 15) <= 3) return 1'b1;
    return 1'b0;
  endfunction

  // Every record byte takes every field byte once over the 32 rotations, with
  // a field and its complement, so each crossbar bit carries a 0 and a 1. A copy
  // with new non-key bytes must hit and a copy with one key byte changed must miss.
  task automatic packer_sweep();
    logic [255:0] field;
    logic [255:0] copy;
    logic [31:0] key_mask;
    int source;
    int hits_before;
    int passed_before;
    for (int kind = 0; kind < TYPES; kind++) begin
      write_register(address_window(kind), 32'd2000);
      write_register(address_rate(kind), 32'h0008_0000);
      write_register(address_depth(kind), 32'd224);
      write_register(address_enable(kind), 32'h1);
    end
    write_register(ADDRESS_AGGREGATE_RATE, 32'h0008_0000);
    write_register(ADDRESS_AGGREGATE_DEPTH, 32'd224);
    time_step = 1;
    dma_ready_mode = 1;
    hits_before = model_hit[0] + model_hit[1] + model_hit[2] + model_hit[3];
    passed_before = model_bucket_passed[0] + model_bucket_passed[1] + model_bucket_passed[2] + model_bucket_passed[3];
    for (int offset = 0; offset < 32; offset++) begin
      key_mask = $urandom | 32'h0000_0001;
      key_mask[31:28] = 4'h0;
      commit_map(offset % 4, rotated_map(offset), key_mask);
      core_cycles(20);
      do begin
        field = random_field();
        field[255:224] = 32'(offset);
      end while (index_of(2'(offset % 4), pack_record(field, rotated_map(offset)), key_mask, filter_entries)
                 == index_of(2'(offset % 4), pack_record(~field, rotated_map(offset)), key_mask, filter_entries));
      send(0, 2'(offset % 4), field);
      core_cycles(8);
      send(0, 2'(offset % 4), ~field);
      core_cycles(8);
      copy = field;
      for (int position = 0; position < 32; position++) begin
        source = (position + offset) % 32;
        if (!key_mask[position]) copy[8*source +: 8] = 8'($urandom);
      end
      send(0, 2'(offset % 4), copy);
      core_cycles(8);
      source = offset % 32;
      copy = field;
      copy[8*source +: 8] = ~copy[8*source +: 8];
      send(0, 2'(offset % 4), copy);
      core_cycles(8);
    end
    wait_links_idle(2000);
    expect_count("packer sweep: copies with new non-key bytes dropped as duplicates",
                 model_hit[0] + model_hit[1] + model_hit[2] + model_hit[3] - hits_before, 32);
    expect_count("packer sweep: records passed", model_bucket_passed[0] + model_bucket_passed[1]
                 + model_bucket_passed[2] + model_bucket_passed[3] - passed_before, 96);
    drain(20000);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [159:0] new_map;
    $display("BENCH checks: reset values at every address, clamps of whole written words, read-write, read-only, write-only, unused addresses, staging and commit, a packer sweep over 32 rotated maps, and a select map committed under traffic");
    check_all_addresses();

    // words above a clamp whose low bits alone would be below it
    for (int kind = 0; kind < TYPES; kind++) begin
      clamp_check(address_rate(kind), 32'h0010_0000, 32'h0008_0000);
      clamp_check(address_rate(kind), 32'h8000_1234, 32'h0008_0000);
      clamp_check(address_depth(kind), 32'h0000_0100, 32'd224);
      clamp_check(address_depth(kind), 32'h0001_0040, 32'd224);
      clamp_check(address_rate(kind), 32'h0008_0000, 32'h0008_0000);
      clamp_check(address_depth(kind), 32'd224, 32'd224);
    end
    clamp_check(ADDRESS_AGGREGATE_RATE, 32'h0010_0000, 32'h0008_0000);
    clamp_check(ADDRESS_AGGREGATE_RATE, 32'h0018_0001, 32'h0008_0000);
    clamp_check(ADDRESS_AGGREGATE_DEPTH, 32'h0000_0100, 32'd224);
    clamp_check(ADDRESS_AGGREGATE_DEPTH, 32'h0200_0010, 32'd224);
    clamp_check(ADDRESS_AGGREGATE_RATE, 32'd394755, 32'd394755);
    clamp_check(ADDRESS_AGGREGATE_DEPTH, 32'd224, 32'd224);

    for (int round = 0; round < 2; round++) begin
      for (int address = 0; address < 256; address++) begin
        if (writable(address)) begin
          data = $urandom;
          if ((address & 15) == 2 || address == 8) data = data & 32'h001F_FFFF;
          if ((address & 15) == 3 || address == 9) data = data & 32'h0000_01FF;
          write_register(8'(address), data);
          check_configuration(8'(address));
        end
      end
    end

    for (int address = 0; address < 256; address++) begin
      if (!writable(address) && address != ADDRESS_COMMIT) begin
        write_register(8'(address), $urandom | 32'h1);
      end
    end
    check_all_addresses();

    for (int kind = 0; kind < TYPES; kind++) begin
      commit_map(kind, random_map(), $urandom);
      for (int word = 0; word < 10; word++) check_configuration(8'(8'h14 + 16 * kind + word));
      check_register(ADDRESS_COMMIT, 32'h0);
    end
    check_all_addresses();

    packer_sweep();

    // map change under traffic
    for (int kind = 0; kind < TYPES; kind++) begin
      configure_type(kind, identity_map(), 32'h0000_FFFF, 0, 32'h0002_0000, 224);
    end
    write_register(ADDRESS_AGGREGATE_RATE, 32'h0008_0000);
    dma_ready_mode = 1;
    wait_buckets_full(2000);
    fill_flow_pool();
    new_map = reversed_map();
    fork
      traffic(3000, 4'b0110, 1);
      begin
        core_cycles(800);
        for (int word = 0; word < 5; word++) write_register(8'(ADDRESS_MAP_STAGE + word), new_map[32*word +: 32]);
        write_register(ADDRESS_KEY_STAGE, 32'hFFFF_0000);
        map_pending_value[1] = new_map;
        map_pending[1] = 1'b1;
        core_cycles(20);
        write_register(ADDRESS_COMMIT, 32'd1);
      end
    join
    wait_links_idle(4000);
    drain(20000);
    $display("CHECK map change under traffic: %0d records could use either map, %0d used the old, %0d the new",
             versions_old[1] + versions_new[1], versions_old[1], versions_new[1]);
    if (versions_old[1] + versions_new[1] == 0) fail("no record was picked while the map change was in flight");
  endtask
