  // HELPERS FOR TESTS
  function automatic int reads_of(int handle);
    return header_reads.exists(handle) ? header_reads[handle] : 0;
  endfunction

  function automatic int node_reads_of(int handle);
    return node_reads.exists(handle) ? node_reads[handle] : 0;
  endfunction

  function automatic descriptor with_stride(descriptor item, int stride);
    descriptor copy;
    copy = new();
    copy.nodes = item.nodes;
    copy.stride = 16'(stride);
    copy.list = item.list;
    return copy;
  endfunction

  // Leaves at depth LEVELS - 1
  function automatic descriptor full_depth_descriptor(int list, int length_min, int length_max);
    int unsigned lengths [$];
    int fanout;
    int blocks;
    fanout = 4;
    blocks = 1;
    for (int l = 0; l < levels; l++)
      blocks *= fanout;
    if ((blocks - 1) / (fanout - 1) > MAX_NODES) begin
      fanout = 2;
      blocks = 1 << levels;
    end
    for (int b = 0; b < blocks; b++)
      lengths.push_back(pick(length_min, length_max));
    return block_descriptor(lengths, 16, 1, fanout, list);
  endfunction

  // One node per depth
  function automatic descriptor chain_descriptor(int depth, int list);
    tree_node root;
    tree_node item;
    longint position;
    descriptor built;
    root = new();
    item = root;
    for (int d = 0; d < depth; d++) begin
      tree_node next;
      int slot;
      next = new();
      for (int k = 0; k < 4; k++)
        item.length[k] = pick(8, 40);
      slot = pick(0, 3);
      item.leaf[slot] = 1'b0;
      item.child[slot] = next;
      item = next;
    end
    for (int k = 0; k < 4; k++)
      item.length[k] = pick(8, 40);
    position = 0;
    root.lay_out(position, 8, 1);
    built = new();
    built.build(root, 16'(position), 8'(list));
    return built;
  endfunction

  function automatic descriptor one_node_descriptor(int list);
    return chain_descriptor(0, list);
  endfunction

  function automatic int random_bytes(int max_bytes);
    if (chance(30))
      return pick(1, 64);
    return pick(1, max_bytes);
  endfunction

  // Random packets
  function automatic void send_random(int handles [$], int count, int max_bytes, int far_percent = 10);
    for (int i = 0; i < count; i++) begin
      int handle;
      int bytes;
      handle = handles[pick(0, handles.size() - 1)];
      bytes = random_bytes(max_bytes);
      void'(send(handle, random_offset(handle, bytes, far_percent), random_base(), bytes));
    end
  endfunction

  task automatic host_ready();
    arready_percent = 100;
    rvalid_percent = 100;
    awready_percent = 100;
    wready_percent = 100;
    bresp_delay_min = 0;
    bresp_delay_max = 2;
    stream_gap_percent = 0;
  endtask

  task automatic host_random(int level);
    arready_percent = 100 - pick(0, level);
    rvalid_percent = 100 - pick(0, level);
    awready_percent = 100 - pick(0, level);
    wready_percent = 100 - pick(0, level);
    bresp_delay_max = pick(0, level / 2);
    stream_gap_percent = pick(0, level);
    stream_gap_max = pick(1, 8);
  endtask

  function automatic int rate(longint events, longint cycles);
    if (cycles <= 0)
      return 0;
    return int'((events * 1000 + cycles / 2) / cycles);
  endfunction

  // WORKLOAD
  // Windows 1 and 2 start once the traffic has run long enough to fill the pipeline (400 ingress beats in
  // window 1, 300 write beats in window 2) and end with the last ingress beat, while the engine still
  // holds work, so neither the fill nor the drain is counted. Beats are counted from cycle stamps taken
  // at each handshake, and the blocks of window 3 from the cycle in which the last byte of each arrives.
  function automatic int window_count(longint unsigned stamps [$], longint unsigned first, longint unsigned last);
    int count;
    count = 0;
    foreach (stamps[i])
      if (stamps[i] > first && stamps[i] <= last)
        count++;
    return count;
  endfunction

  // Small blocks at a fixed host stride
  // A leaf entry describes one block, so a node holds four blocks at most, and one node is the smallest
  // descriptor there is. That node is the whole element, and an element stride of four block strides
  // repeats it, so every walk finds four blocks. Another form goes in as a further case item.
  localparam int SMALL_FOUR_SLOTS = 0;
  localparam int SMALL_FORM = SMALL_FOUR_SLOTS;

  function automatic descriptor small_block_descriptor(int size, int stride, int list);
    descriptor item;
    node row;
    item = new();
    item.list = 8'(list);
    case (SMALL_FORM)
      SMALL_FOUR_SLOTS: begin
        row = new();
        for (int k = 0; k < 4; k++) begin
          row.sum[k] = size * (k + 1);
          row.disp[k] = stride * k;
        end
        item.nodes.push_back(row);
        item.stride = 16'(4 * stride);
      end
      default: $fatal(1, "bench: no small-block descriptor form %0d", SMALL_FORM);
    endcase
    return item;
  endfunction

  // Window 3 at one block size
  // Packets start on a block and carry whole beats, so every block lies in one packet. The window leaves
  // out the blocks of the first two and of the last two beats, and packets keep coming for at least
  // SMALL_WINDOW_CYCLES after it opens.
  localparam int SMALL_WINDOW_CYCLES = 1000;

  task automatic small_block_window(input int handle, input int size, output int blocks_rate);
    int first;
    int edge_blocks;
    int total;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    longint unsigned feed_until;
    int count;
    edge_blocks = 2 * 64 / size;
    first = block_log.size();
    total = 0;
    start_cycle = 0;
    feed_until = 0;
    block_count_on = 1'b1;
    while (start_cycle == 0 || cycle < feed_until) begin
      if (stream_queue.size() < 2) begin
        int beats;
        beats = pick(4, 16);
        void'(send(handle, 32'(size * pick(0, 4095)), random_base(64) + longint'(pick(0, 64 - size)),
                   64 * beats));
        total += 64 * beats / size;
      end
      if (start_cycle == 0 && block_log.size() > first + edge_blocks) begin
        start_cycle = block_log[first + edge_blocks];
        feed_until = start_cycle + SMALL_WINDOW_CYCLES;
      end
      @(posedge clk);
    end
    wait_stream(400000);
    block_count_on = 1'b0;
    while (block_log.size() < first + total - edge_blocks && cycle < feed_until + 400000)
      @(posedge clk);
    if (block_log.size() < first + total - edge_blocks) begin
      fail($sformatf("window 3: %0d of %0d blocks of %0d bytes written", block_log.size() - first, total, size));
      blocks_rate = 0;
      return;
    end
    end_cycle = block_log[first + total - edge_blocks - 1];
    count = window_count(block_log, start_cycle, end_cycle);
    blocks_rate = rate(count, longint'(end_cycle - start_cycle));
    $display("NOTE small_blocks size=%0d blocks=%0d cycles=%0d blocks_per_kcycle=%0d", size, count,
             end_cycle - start_cycle, blocks_rate);
    drain(400000, $sformatf("window 3 at %0d bytes", size));
  endtask

  task automatic test_workload();
    int aligned [$];
    int mixed [$];
    int small_handles [$];
    int small_sizes [$];
    int small_rate;
    int first;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    int hit_rate;
    int write_rate;
    int count;
    watchdog_cycles = 100000;
    start_up();
    host_ready();

    // Whole host lines on 64-byte boundaries
    for (int h = 0; h < 8; h++) begin
      store(h, random_descriptor(pick(0, levels - 1), 1, 6, 30, 3, 64, h, 0, 64));
      aligned.push_back(h);
    end

    // Mixed blocks from 8 bytes, each leaf node at least 32 bytes
    for (int h = 8; h < 16; h++) begin
      int unsigned lengths [$];
      int blocks;
      blocks = 4 * pick(4, 16);
      for (int b = 0; b < blocks; b++)
        lengths.push_back(chance(50) ? pick(8, 63) : pick(64, 256));
      store(h, block_descriptor(lengths, 40, 1, 4, h, pick(0, 64)));
      mixed.push_back(h);
    end

    // Small blocks, each in one host line
    small_sizes = '{1, 2, 4, 8, 16, 32};
    foreach (small_sizes[i]) begin
      store(16 + i, small_block_descriptor(small_sizes[i], 64 * pick(1, 4), 16 + i));
      small_handles.push_back(16 + i);
    end
    warm(aligned);
    warm(mixed);
    warm(small_handles);

    // WINDOW 1
    first = accept_log.size();
    for (int p = 0; p < 48; p++) begin
      int handle;
      int beats;
      handle = aligned[pick(0, aligned.size() - 1)];
      beats = pick(16, 64);
      void'(send(handle, 32'(64 * pick(0, desc_of[handle].extent() / 16)), random_base(64), 64 * beats));
    end
    while (accept_log.size() <= first + 400)
      @(posedge clk);
    start_cycle = accept_log[first + 400];
    wait_stream(100000);
    end_cycle = accept_log[accept_log.size() - 1];
    count = window_count(accept_log, start_cycle, end_cycle);
    hit_rate = rate(count, longint'(end_cycle - start_cycle));
    note($sformatf("window 1: %0d beats in %0d cycles", count, end_cycle - start_cycle));
    drain(40000, "window 1");

    // WINDOW 2
    first = write_log.size();
    for (int p = 0; p < 40; p++) begin
      int handle;
      int bytes;
      handle = mixed[pick(0, mixed.size() - 1)];
      bytes = 64 * pick(8, 48) - pick(0, 63);
      void'(send(handle, random_offset(handle, bytes, 5), random_base(), bytes));
    end
    while (write_log.size() <= first + 300)
      @(posedge clk);
    start_cycle = write_log[first + 300];
    wait_stream(200000);
    end_cycle = accept_log[accept_log.size() - 1];
    count = window_count(write_log, start_cycle, end_cycle);
    write_rate = rate(count, longint'(end_cycle - start_cycle));
    note($sformatf("window 2: %0d write beats in %0d cycles", count, end_cycle - start_cycle));
    drain(60000, "window 2");

    // WINDOW 3
    small_rate = -1;
    foreach (small_handles[i]) begin
      int blocks_rate;
      small_block_window(small_handles[i], small_sizes[i], blocks_rate);
      if (small_rate < 0 || blocks_rate < small_rate)
        small_rate = blocks_rate;
    end
    check_counters();

    $display("FIGURE hit_beats_per_kcycle %0d", hit_rate);
    $display("FIGURE write_beats_per_kcycle %0d", write_rate);
    $display("FIGURE small_blocks_per_kcycle %0d", small_rate);
  endtask

  // LATENCY
  task automatic test_latency();
    int handles [$];
    int worst;
    watchdog_cycles = 20000;
    start_up();
    host_ready();
    for (int h = 0; h < 4; h++) begin
      store(h, full_depth_descriptor(h, 16, 128));
      if (desc_of[h].depth() != levels - 1)
        fail("bench: latency descriptor of the wrong depth");
      handles.push_back(h);
    end
    warm(handles);
    worst = 0;
    for (int p = 0; p < 24; p++) begin
      int handle;
      int id;
      int bytes;
      int waited;
      longint latency;
      drain(20000, "latency packet");
      wait_cycles(40);
      handle = handles[pick(0, handles.size() - 1)];
      bytes = pick(1, 256);
      id = send(handle, random_offset(handle, bytes, 20), random_base(), bytes);
      while (packets[id].accepted == 0)
        @(posedge clk);
      waited = 0;
      while (!(wvalid_seen && wvalid_cycle >= packets[id].first_cycle) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 1000) begin
        fail("no write beat within 1000 cycles of a hit");
        continue;
      end
      latency = longint'(wvalid_cycle) - longint'(packets[id].first_cycle);
      if (latency > worst)
        worst = int'(latency);
    end
    drain(20000, "latency");
    check_counters();
    if (worst > 19 + 3 * levels)
      fail($sformatf("hit latency %0d cycles, over the bound of 19 + 3 * LEVELS = %0d", worst, 19 + 3 * levels));
    $display("FIGURE hit_latency_cycles %0d", worst);
    $display("FIGURE levels %0d", levels);
  endtask

  // MISS
  task automatic test_miss();
    descriptor lists [256];
    int order [$];
    int reads_before;
    int list_reads [int];
    watchdog_cycles = 80000;
    start_up();
    host_ready();
    strict = 1'b1;

    // Lists shared by handles l and l + 256
    for (int l = 0; l < 256; l++) begin
      lists[l] = random_descriptor(pick(0, 1), 1, 120, 0, 16, 1, l);
      store(l, lists[l]);
      store(l + 256, with_stride(lists[l], pick(0, 65535)));
    end

    // DR-1 cold handle
    void'(send(0, 0, random_base(), 256));
    for (int i = 0; i < 4; i++)
      void'(send(0, random_offset(0, 16, 0), random_base(), pick(1, 64)));
    drain(20000, "cold handle");
    if (reads_of(0) != 1 || node_reads_of(0) != 1)
      fail($sformatf("cold handle 0: %0d header reads and %0d node reads, expected one each", reads_of(0),
                     node_reads_of(0)));

    // Other handles in batches
    for (int h = 1; h < 512; h++)
      order.push_back(h);
    order.shuffle();
    while (order.size() > 0) begin
      for (int i = 0; i < 24 && order.size() > 0; i++) begin
        int handle;
        int bytes;
        handle = order.pop_front();
        bytes = pick(1, 128);
        void'(send(handle, random_offset(handle, bytes, 5), random_base(), bytes));
      end
      drain(40000, "shared lists");
    end
    for (int h = 0; h < 512; h++) begin
      if (reads_of(h) != 1)
        fail($sformatf("handle %0d: %0d header reads, expected 1", h, reads_of(h)));
      list_reads[h % 256] = (list_reads.exists(h % 256) ? list_reads[h % 256] : 0) + node_reads_of(h);
    end
    for (int l = 0; l < 256; l++)
      if (list_reads[l] != 1)
        fail($sformatf("list %0d: %0d node reads, expected 1", l, list_reads[l]));

    // Second round of hits
    reads_before = reads_total;
    for (int h = 0; h < 512; h++)
      order.push_back(h);
    order.shuffle();
    foreach (order[i]) begin
      int bytes;
      bytes = pick(1, 128);
      void'(send(order[i], random_offset(order[i], bytes, 5), random_base(), bytes));
    end
    drain(60000, "second round");
    if (reads_total != reads_before)
      fail($sformatf("%0d descriptor reads in a round of cached handles", reads_total - reads_before));
    check_counters(-1, -1, 1'b1);

    base_write_around_miss();
    check_counters(-1, -1, 1'b1);
  endtask

  // DESC_BASE WRITTEN AROUND A MISS
  // Two tables hold the same descriptors, and each step writes DESC_BASE_LO to move from one to the
  // other while a one-beat packet of a new handle misses. The packet leaves one clk cycle later in each
  // step, so the configuration transfer reaches the clk domain in every cycle around the miss and the
  // fill's start. The header must be read from one table, as DESC_BASE stood before or after the write.
  // The pclk phase moves the transfer by up to a cycle from step to step, so the steps where the header
  // moves to the new table are run again a few times.
  localparam longint unsigned MOVE_BASE_OLD = 64'h0000_0040_1234_5800;
  localparam longint unsigned MOVE_BASE_NEW = 64'h0000_0040_9876_5000;
  localparam int MOVE_STEPS = 60;
  localparam int MOVE_LEAD = 12;         // puts the miss in the middle of the sweep
  localparam int MOVE_AGAIN = 4;

  localparam int MOVE_READ_OLD = 0;
  localparam int MOVE_READ_NEW = 1;
  localparam int MOVE_READ_OTHER = 2;

  longint unsigned move_tables [2] = '{MOVE_BASE_OLD, MOVE_BASE_NEW};
  int move_current = 0;
  int move_handles = 0;

  task automatic move_base_step(input descriptor item, input int step, output int outcome);
    int handle;
    int mark;
    longint unsigned address;
    longint unsigned old_header;
    longint unsigned new_header;
    handle = 16'h52d7 + 16'h0101 * move_handles++;
    foreach (move_tables[t])
      item.store(memory, move_tables[t], handle);
    desc_of[handle] = item;
    old_header = move_tables[move_current] + longint'(handle) * HANDLE_BYTES;
    new_header = move_tables[1 - move_current] + longint'(handle) * HANDLE_BYTES;
    mark = read_log.size();
    stream_hold = 1'b1;
    void'(send(handle, 0, random_base(), pick(1, 64)));
    @(posedge pclk);
    fork
      apb_write(ADDR_DESC_BASE_LO, move_tables[1 - move_current][31:0]);
      begin
        repeat (MOVE_LEAD + step)
          @(posedge clk);
        stream_hold = 1'b0;
      end
    join
    wait_status(STATUS_CONFIG_BUSY, 0, 50, "CONFIG_BUSY clear");
    move_current = 1 - move_current;
    desc_base = move_tables[move_current];
    mirror_bases = '{move_tables[1 - move_current]};
    drain(20000, "DESC_BASE written around a miss");
    if (pending_bytes != 0)
      drop_expectations();
    outcome = MOVE_READ_OTHER;
    if (read_log.size() == mark) begin
      fail($sformatf("step %0d: no descriptor read after the miss of handle %h", step, handle));
      return;
    end
    address = read_log[mark];
    if (address == old_header)
      outcome = MOVE_READ_OLD;
    else if (address == new_header)
      outcome = MOVE_READ_NEW;
    else
      fail($sformatf("step %0d: header of handle %h read at %h, neither %h (table before the write) nor %h (after)",
                     step, handle, address, old_header, new_header));
  endtask

  task automatic base_write_around_miss();
    descriptor item;
    int counts [3];
    int outcome;
    int first_new;
    counts = '{0, 0, 0};
    first_new = -1;
    invalidate(0, 1'b1);
    item = one_node_descriptor(0);
    configure(MOVE_BASE_OLD, 1'b1);
    mirror_bases = '{MOVE_BASE_NEW};
    move_current = 0;
    for (int step = 0; step < MOVE_STEPS; step++) begin
      move_base_step(item, step, outcome);
      counts[outcome]++;
      if (outcome == MOVE_READ_NEW && first_new < 0)
        first_new = step;
    end
    note($sformatf("DESC_BASE written around a miss: %0d headers read from the table before the write, %0d after",
                   counts[MOVE_READ_OLD], counts[MOVE_READ_NEW]));
    if (counts[MOVE_READ_OLD] == 0 || counts[MOVE_READ_NEW] == 0)
      fail("bench: the DESC_BASE write never moved across the miss");
    for (int again = 0; again < MOVE_AGAIN && first_new >= 0; again++)
      for (int step = first_new - 2; step <= first_new + 2; step++)
        move_base_step(item, step, outcome);
    mirror_bases.delete();
  endtask

  // DEEP
  task automatic test_deep();
    int handles [$];
    watchdog_cycles = 60000;
    start_up();
    host_ready();
    for (int h = 0; h < 12; h++) begin
      int depth;
      depth = (h < 7) ? pick(levels, MAX_DEPTH) : pick(0, levels - 1);
      if (h == 0)
        depth = MAX_DEPTH;
      store(h, random_descriptor(depth, 4, 160, 20, 24, 1, h, pick(0, 2)));
      handles.push_back(h);
    end

    store(12, chain_descriptor(MAX_DEPTH, 12));
    handles.push_back(12);
    send_random(handles, 120, 1024);
    drain(100000, "deep trees");
    host_random(40);
    send_random(handles, 60, 512);
    drain(100000, "deep trees with backpressure");

    // Quiesce with writes held back and re-walks owed
    // Every third round leaves the host ready, so that the walks and re-walks end last.
    for (int round = 0; round < 9; round++) begin
      longint unsigned start;
      int waited;
      bit hold;
      host_ready();
      hold = (round % 3 != 2);
      wready_low = hold;
      awready_percent = (round % 3 == 0) ? 0 : 100;
      bresp_delay_max = hold ? 40 : 0;
      send_random(handles, 16, 1024, 0);
      start = count_beats;
      waited = 0;
      while (count_beats < start + longint'(pick(2, 20)) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      set_enable(1'b0);
      if (hold) begin
        poll_status(pick(2, 6));
        wready_low = 1'b0;
        wready_percent = (round % 3 == 0) ? pick(5, 60) : 100;
        awready_percent = (round % 3 == 0) ? pick(20, 100) : 100;
        bresp_delay_max = (round % 3 == 0) ? 40 : 0;
      end
      waited = 0;
      while (!quiesce_idle && waited < 400) begin
        poll_status(1);
        waited++;
      end
      if (!quiesce_idle)
        report_drain("quiesce with writes held back");
      poll_status(4);
      if (stream_idle())
        fail("bench: quiesce came after the last beat");
      note($sformatf("quiesce %0d: IDLE read 1 at pclk edge %0d after the engine settled", round, idle_edges));
      host_ready();
      set_enable(1'b1);
      drain(100000, "after a quiesce of deep trees");
    end
    note($sformatf("%0d STATUS reads judged in quiesces, IDLE owed in %0d", idle_reads, idle_due_reads));
    check_counters();
  endtask

  // SMALL
  task automatic test_small();
    int handles [$];
    int beats_before;
    int high_late;
    watchdog_cycles = 250000;
    start_up();
    host_ready();
    for (int h = 0; h < 8; h++) begin
      store(h, random_descriptor(pick(0, 2), 8, 63, 30, 20, 1, h));
      handles.push_back(h);
    end
    warm(handles);
    send_random(handles, 60, 512);
    drain(100000, "small blocks");

    // DR-6 host pause
    for (int p = 0; p < 16; p++) begin
      int handle;
      handle = handles[pick(0, handles.size() - 1)];
      void'(send(handle, random_offset(handle, 4096, 0), random_base(), 64 * pick(48, 64)));
    end
    while (count_writes < 20)
      @(posedge clk);
    wready_low = 1'b1;
    beats_before = int'(count_beats);
    high_late = 0;
    for (int i = 0; i < 1000; i++) begin
      @(posedge clk);
      if (i >= 900 && s_axis_tready)
        high_late++;
    end
    if (high_late > 0)
      fail($sformatf("ingress still ready %0d cycles into a host pause", high_late));
    if (int'(count_beats) - beats_before > 520)
      fail($sformatf("%0d beats accepted during a host pause", int'(count_beats) - beats_before));
    wready_low = 1'b0;
    drain(200000, "after the pause");

    // Eight-byte blocks, host paused
    begin
      int unsigned lengths [$];
      for (int b = 0; b < 64; b++)
        lengths.push_back(8);
      store(8, block_descriptor(lengths, 24, 1, 4, 8));
      warm('{8});
      for (int p = 0; p < 6; p++)
        void'(send(8, random_offset(8, 4096, 0), random_base(), 64 * pick(32, 64)));
      while (count_beats < beats_before + 20)
        @(posedge clk);
      wready_low = 1'b1;
      wait_cycles(1000);
      wready_low = 1'b0;
      drain(200000, "eight-byte blocks after the pause");
    end
    check_counters();

    rewalk_rates();
    check_counters();
  endtask

  // WRITE RATE AROUND RE-WALKS
  // With the host always ready and every handle cached, the write channel must carry a beat in every
  // cycle while there is work for it, where every leaf node covers at least 32 message bytes and no tree
  // is deeper than LEVELS levels. Each case feeds packets back to back with tvalid high in every cycle,
  // each B two cycles after its burst, and counts the W beats in a window that opens a warm-up after its
  // first beat: REWALK_WINDOW_CYCLES after REWALK_WARM_CYCLES for a to g, the PAIR lengths for pair32 and
  // pair64, and the MIXED lengths below for the mixed trees.
  // a: blocks of 64 bytes that fill host lines, at offsets 64k + 1 to 64k + 63, so every packet's last
  //    beat runs past its block (stride 128, and stride 64 for a contiguous buffer)
  // b: leaf nodes of one 32-byte block, two blocks in every beat
  // c: leaf nodes of four 8-byte blocks in four lines, at offsets 32k + 16, so a beat spans three
  // f: one 32-byte block per element at offsets 32k + 16, so a beat ends one element, repeats the node once
  //    and joins the next beat's run in the third
  // g: one 16-byte block per element at offsets 16k + 8, so a beat repeats the node three times
  // The elements of pair32 and pair64 are a root over two leaf nodes of one block each.
  // pair32: 32-byte blocks in lines of their own (extent 64, stride 128), packets at offsets 64k, so every
  //    beat runs past its first leaf node into the second, two write beats per payload beat
  // pair64: 64-byte blocks at offsets 64k + 1 to 64k + 63 (extent 128, stride 128 and 256), so the last
  //    beat of every packet runs into a further leaf node
  // mixed: six handles with trees of one to LEVELS levels, where a beat can touch three leaf nodes
  localparam int REWALK_WARM_CYCLES = 2000;
  localparam int REWALK_WINDOW_CYCLES = 8000;
  localparam int PAIR_WARM_CYCLES = 1000;
  localparam int PAIR_WINDOW_CYCLES = 3000;

  function automatic descriptor one_leaf_node(int unsigned sums [4], int unsigned disps [4], int stride, int list);
    descriptor item;
    node row;
    item = new();
    row = new();
    for (int k = 0; k < 4; k++) begin
      row.sum[k] = sums[k];
      row.disp[k] = disps[k];
    end
    item.nodes.push_back(row);
    item.stride = 16'(stride);
    item.list = 8'(list);
    return item;
  endfunction

  // Root with two leaf nodes of one block each, the second block spacing bytes after the first
  function automatic descriptor two_leaf_nodes(int size, int spacing, int stride, int list);
    descriptor item;
    node root;
    item = new();
    for (int n = 0; n < 2; n++) begin
      node row;
      row = new();
      row.depth = 1;
      for (int k = 0; k < 4; k++)
        row.sum[k] = size;
      item.nodes.push_back(row);
    end
    root = new();
    for (int k = 0; k < 4; k++)
      root.sum[k] = (k == 0) ? size : 2 * size;
    for (int n = 0; n < 2; n++) begin
      root.leaf[n] = 1'b0;
      root.child[n] = n;
      root.disp[n] = n * spacing;
    end
    item.nodes.push_back(root);
    item.stride = 16'(stride);
    item.list = 8'(list);
    return item;
  endfunction

  task automatic rewalk_window(input string name, input int handles [$], input int beats_min, input int beats_max,
                               input int offset_step, input int offset_low, input int offset_high,
                               input int warm_cycles = REWALK_WARM_CYCLES,
                               input int window_cycles = REWALK_WINDOW_CYCLES);
    int first;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    host_ready();
    bresp_delay_min = 2;
    bresp_delay_max = 2;
    warm(handles);
    first = accept_log.size();
    start_cycle = 0;
    end_cycle = 0;
    while (start_cycle == 0 || cycle <= end_cycle) begin
      if (stream_queue.size() < 64) begin
        int handle;
        handle = handles[pick(0, handles.size() - 1)];
        void'(send(handle, 32'(offset_step * pick(0, 4000) + pick(offset_low, offset_high)), random_base(64),
                   64 * pick(beats_min, beats_max)));
      end
      if (start_cycle == 0 && accept_log.size() > first) begin
        start_cycle = accept_log[first] + warm_cycles;
        end_cycle = start_cycle + window_cycles;
      end
      @(posedge clk);
    end
    wait_stream(100000);
    judge_window(name, start_cycle, end_cycle, window_cycles);
  endtask

  task automatic judge_window(input string name, input longint unsigned start_cycle, input longint unsigned end_cycle,
                              input int window_cycles);
    int count;
    count = window_count(write_log, start_cycle, end_cycle);
    $display("NOTE rewalk %s W %0d of %0d", name, count, window_cycles);
    if (count < window_cycles)
      fail($sformatf("rewalk %s: %0d W beats in %0d cycles with the host always ready and work queued, expected one in every cycle",
                     name, count, window_cycles));
    drain(100000, $sformatf("rewalk %s", name));
    host_ready();
  endtask

  task automatic rewalk_rates();
    store(40, one_leaf_node('{64, 64, 64, 64}, '{0, 0, 0, 0}, 128, 40));
    store(41, one_leaf_node('{64, 64, 64, 64}, '{0, 0, 0, 0}, 64, 40));
    rewalk_window("a", '{40, 41}, 8, 30, 64, 1, 63);
    store(42, one_leaf_node('{32, 32, 32, 32}, '{0, 0, 0, 0}, 64, 42));
    rewalk_window("b", '{42}, 2, 30, 64, 0, 0);
    store(43, one_leaf_node('{8, 16, 24, 32}, '{0, 64, 128, 192}, 256, 43));
    rewalk_window("c", '{43}, 2, 30, 32, 16, 16);
    store(44, one_leaf_node('{32, 32, 32, 32}, '{0, 0, 0, 0}, 64, 44));
    rewalk_window("f", '{44}, 2, 30, 32, 16, 16);
    store(45, one_leaf_node('{16, 16, 16, 16}, '{0, 0, 0, 0}, 64, 45));
    rewalk_window("g", '{45}, 2, 30, 16, 8, 8);
    store(46, two_leaf_nodes(32, 64, 128, 46));
    rewalk_window("pair32", '{46}, 2, 30, 64, 0, 0, PAIR_WARM_CYCLES, PAIR_WINDOW_CYCLES);
    store(47, two_leaf_nodes(64, 64, 128, 47));
    store(48, two_leaf_nodes(64, 64, 256, 47));
    rewalk_window("pair64", '{47, 48}, 2, 30, 64, 1, 63, PAIR_WARM_CYCLES, PAIR_WINDOW_CYCLES);
    for (int draw = 0; draw < MIXED_DRAWS; draw++)
      rewalk_mixed(draw);
    shaped_rates();
  endtask

  // Mixed trees
  // Each draw stores MIXED_HANDLES descriptors of one to LEVELS levels with fan-out 4, whose leaf nodes
  // hold four blocks of one size per tree (8, 16, 24, 32 or 40 bytes), and sends packets of 64 to 2,000
  // bytes to handles drawn at random, at 32-byte aligned offsets or at any offset. After MIXED_WARM_CYCLES
  // from the first beat, each of MIXED_WINDOWS windows of MIXED_WINDOW_CYCLES must carry a W beat in every
  // cycle. Blocks start 64 to 300 bytes apart, a block never starts in the line where the one before it
  // ends, and the stride is a multiple of 64 past the last line, so every block has host lines of its own
  // and a full payload beat gives at least two write beats.
  localparam int MIXED_DRAWS = 6;
  localparam int MIXED_HANDLES = 6;
  localparam int MIXED_FIRST_HANDLE = 50;
  localparam int MIXED_WARM_CYCLES = 500;
  localparam int MIXED_WINDOWS = 3;
  localparam int MIXED_WINDOW_CYCLES = 1000;

  function automatic int tree_nodes(int leaves);
    int count;
    count = leaves;
    while (leaves > 1) begin
      leaves = (leaves + 3) / 4;
      count += leaves;
    end
    return count;
  endfunction

  function automatic descriptor mixed_tree(int list);
    int depth;
    int leaves;
    int unsigned lengths [$];
    longint positions [$];
    longint position;
    longint end_line;
    int size;
    tree_node root;
    descriptor item;
    depth = pick(1, levels);
    leaves = 1;
    for (int d = 1; d < depth; d++)
      leaves *= 4;

    // A full tree of four levels has 85 nodes, so its root takes fewer children
    while (tree_nodes(leaves) > MAX_NODES)
      leaves /= 2;

    size = 8 * pick(1, 5);
    position = pick(0, 63);
    end_line = -1;
    for (int n = 0; n < leaves; n++) begin
      for (int k = 0; k < 4; k++) begin
        if (end_line >= 0) begin
          position += pick(64, 300);
          if (position / 64 == end_line)
            position = 64 * (end_line + 1);
        end
        lengths.push_back(size);
        positions.push_back(position);
        end_line = (position + size - 1) / 64;
      end
    end
    root = tree_of_blocks(lengths, positions, 4);
    item = new();
    item.build(root, 16'(64 * pick(end_line + 1, 65535 / 64)), 8'(list));
    if (item.depth() != depth - 1)
      fail($sformatf("bench: mixed tree of depth %0d, expected %0d", item.depth(), depth - 1));
    return item;
  endfunction

  task automatic rewalk_mixed(input int draw);
    int handles [$];
    int first;
    int reads_before;
    int counts [$];
    string figures;
    string depths;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    for (int h = 0; h < MIXED_HANDLES; h++) begin
      int handle;
      handle = MIXED_FIRST_HANDLE + MIXED_HANDLES * draw + h;
      store(handle, mixed_tree(handle));
      handles.push_back(handle);
    end
    host_ready();
    bresp_delay_min = 2;
    bresp_delay_max = 2;

    // A fill that runs out of rows flushes the handles warmed before it, which the second pass fetches again
    warm(handles);
    warm(handles);
    reads_before = reads_total;

    first = accept_log.size();
    start_cycle = 0;
    end_cycle = 0;
    while (start_cycle == 0 || cycle <= end_cycle) begin
      if (stream_queue.size() < 64) begin
        int handle;
        bit [31:0] offset;
        handle = handles[pick(0, handles.size() - 1)];
        offset = 32'(pick(0, 4000 * desc_of[handle].extent()));
        if (chance(50))
          offset[4:0] = 5'd0;
        void'(send(handle, offset, random_base(64), pick(64, 2000)));
      end
      if (start_cycle == 0 && accept_log.size() > first) begin
        start_cycle = accept_log[first] + MIXED_WARM_CYCLES;
        end_cycle = start_cycle + MIXED_WINDOWS * MIXED_WINDOW_CYCLES;
      end
      @(posedge clk);
    end
    wait_stream(100000);
    for (int w = 0; w < MIXED_WINDOWS; w++)
      counts.push_back(window_count(write_log, start_cycle + w * MIXED_WINDOW_CYCLES,
                                    start_cycle + (w + 1) * MIXED_WINDOW_CYCLES));
    figures = "";
    foreach (counts[w])
      figures = $sformatf("%s %0d", figures, counts[w]);
    depths = "";
    foreach (handles[h])
      depths = $sformatf("%s %0d", depths, desc_of[handles[h]].depth() + 1);
    $display("NOTE rewalk mixed draw %0d W%s of %0d each, tree levels%s", draw, figures, MIXED_WINDOW_CYCLES,
             depths);
    foreach (counts[w])
      if (counts[w] < MIXED_WINDOW_CYCLES)
        fail($sformatf("rewalk mixed draw %0d window %0d: %0d W beats in %0d cycles with the host always ready and work queued, expected one in every cycle",
                       draw, w, counts[w], MIXED_WINDOW_CYCLES));
    if (reads_total != reads_before)
      fail($sformatf("bench: %0d descriptor reads during mixed draw %0d", reads_total - reads_before, draw));
    drain(100000, $sformatf("rewalk mixed draw %0d", draw));
    host_ready();
  endtask

  // Packets inside elements of several nodes, and short last beats
  // The write rate above, with packets drawn from a list of shapes. Every payload beat gives at least one
  // write beat in each window, so the write channel always has work. The windows are shorter than those
  // above to keep the small run fast.
  // inside32: two leaf nodes of one 32-byte block each (extent 64, stride 128), packets of 2 to 30 beats at
  //    offsets 64k + 8 and 64k + 40, so a packet of n beats gives 2n + 1 write beats and its last beat runs
  //    into a further leaf node
  // single: one-beat packets, half at offsets 64k + 8 and 64k + 40 in those elements (three write beats),
  //    half at 64k + 1 to 64k + 63 in elements of two 64-byte leaf nodes (two write beats), stride 128 or 256
  // short: one 64-byte block per element (stride 128, and 64 for a contiguous buffer), packets of two or
  //    three beats at offsets 64k to 64k + 63 whose last beat holds 1 to 63 bytes
  // short16: the same elements, every packet 96 bytes at offset 64k + 16
  localparam int SHAPED_WARM_CYCLES = 1000;
  localparam int SHAPED_WINDOW_CYCLES = 3000;
  localparam int SHORT16_WARM_CYCLES = 500;
  localparam int SHORT16_WINDOW_CYCLES = 1000;

  typedef struct {
    int handle;
    int beats_min;
    int beats_max;
    int offset_step;
    int offset_low;
    int offset_high;
    int last_min;   // bytes in the last beat
    int last_max;
  } packet_shape;

  function automatic packet_shape shape(int handle, int beats_min, int beats_max, int offset_step, int offset_low,
                                        int offset_high, int last_min = 64, int last_max = 64);
    packet_shape item;
    item.handle = handle;
    item.beats_min = beats_min;
    item.beats_max = beats_max;
    item.offset_step = offset_step;
    item.offset_low = offset_low;
    item.offset_high = offset_high;
    item.last_min = last_min;
    item.last_max = last_max;
    return item;
  endfunction

  task automatic shaped_window(input string name, input packet_shape shapes [$], input int warm_cycles,
                               input int window_cycles);
    int handles [$];
    bit listed [int];
    int first;
    int reads_before;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    foreach (shapes[s])
      if (!listed.exists(shapes[s].handle)) begin
        listed[shapes[s].handle] = 1'b1;
        handles.push_back(shapes[s].handle);
      end
    host_ready();
    bresp_delay_min = 2;
    bresp_delay_max = 2;

    // A fill that runs out of rows flushes the handles warmed before it, which the second pass fetches again
    warm(handles);
    warm(handles);
    reads_before = reads_total;

    first = accept_log.size();
    start_cycle = 0;
    end_cycle = 0;
    while (start_cycle == 0 || cycle <= end_cycle) begin
      if (stream_queue.size() < 64) begin
        packet_shape item;
        int beats;
        int offset;
        int last;
        item = shapes[pick(0, shapes.size() - 1)];
        beats = pick(item.beats_min, item.beats_max);
        offset = item.offset_step * pick(0, 4000);
        offset += pick(item.offset_low, item.offset_high);
        last = pick(item.last_min, item.last_max);
        void'(send(item.handle, 32'(offset), random_base(64), 64 * (beats - 1) + last));
      end
      if (start_cycle == 0 && accept_log.size() > first) begin
        start_cycle = accept_log[first] + warm_cycles;
        end_cycle = start_cycle + window_cycles;
      end
      @(posedge clk);
    end
    wait_stream(100000);
    if (reads_total != reads_before)
      fail($sformatf("bench: %0d descriptor reads during rewalk %s", reads_total - reads_before, name));
    judge_window(name, start_cycle, end_cycle, window_cycles);
  endtask

  task automatic shaped_rates();
    packet_shape shapes [$];
    store(90, two_leaf_nodes(32, 64, 128, 90));
    store(91, two_leaf_nodes(64, 64, 128, 91));
    store(92, two_leaf_nodes(64, 64, 256, 91));
    store(93, one_leaf_node('{64, 64, 64, 64}, '{0, 0, 0, 0}, 128, 93));
    store(94, one_leaf_node('{64, 64, 64, 64}, '{0, 0, 0, 0}, 64, 93));

    shapes.push_back(shape(90, 2, 30, 32, 8, 8));
    shaped_window("inside32", shapes, SHAPED_WARM_CYCLES, SHAPED_WINDOW_CYCLES);

    shapes.delete();
    shapes.push_back(shape(90, 1, 1, 32, 8, 8));
    shapes.push_back(shape(90, 1, 1, 32, 8, 8));
    shapes.push_back(shape(91, 1, 1, 64, 1, 63));
    shapes.push_back(shape(92, 1, 1, 64, 1, 63));
    shaped_window("single", shapes, SHAPED_WARM_CYCLES, SHAPED_WINDOW_CYCLES);

    shapes.delete();
    shapes.push_back(shape(93, 2, 3, 64, 0, 63, 1, 63));
    shapes.push_back(shape(94, 2, 3, 64, 0, 63, 1, 63));
    shaped_window("short", shapes, SHAPED_WARM_CYCLES, SHAPED_WINDOW_CYCLES);

    shapes.delete();
    shapes.push_back(shape(93, 2, 2, 64, 16, 16, 32, 32));
    shapes.push_back(shape(94, 2, 2, 64, 16, 16, 32, 32));
    shaped_window("short16", shapes, SHORT16_WARM_CYCLES, SHORT16_WINDOW_CYCLES);
  endtask

  // INVAL
  task automatic test_inval();
    int handles [$];
    int prior;
    int inside_rounds;
    descriptor fresh;
    watchdog_cycles = 60000;
    start_up();
    host_ready();
    for (int h = 0; h < 6; h++) begin
      store(h, random_descriptor(pick(0, 3), 8, 200, 30, 20, 1, h));
      handles.push_back(h);
    end
    warm(handles);
    strict = 1'b1;

    // Between packets
    for (int round = 0; round < 3; round++) begin
      int handle;
      handle = handles[pick(0, handles.size() - 1)];
      send_random('{handle}, 6, 512);
      drain(40000, "before invalidation");
      store(handle, random_descriptor(pick(0, 3), 8, 200, 30, 20, 1, 100 + round));
      prior = reads_of(handle);
      invalidate(handle);
      send_random('{handle}, 6, 512);
      drain(40000, "after invalidation");
      if (reads_of(handle) != prior + 1)
        fail($sformatf("handle %0d: %0d header reads after an invalidation, expected 1", handle,
                       reads_of(handle) - prior));
    end
    strict = 1'b0;

    // DR-2 during a fill
    for (int round = 0; round < 4; round++) begin
      int handle;
      bit all;
      handle = 20 + round;
      all = (round >= 2);
      store(handle, random_descriptor(2, 8, 200, 40, 20, 1, 110 + round));
      desc_of[handle].store(stale, desc_base, handle);
      fresh = random_descriptor(pick(0, 3), 8, 200, 30, 20, 1, 120 + round);
      store(handle, fresh);
      stale_reads[handle] = 2;
      read_hold = 1'b1;
      read_hold_after = (round % 2 == 0) ? 0 : 3;
      prior = reads_of(handle);
      send_random('{handle}, 3, 256);
      while (reads_of(handle) == prior)
        @(posedge clk);
      apb_write(ADDR_INVAL, {all, 15'h0, 16'(handle)});
      wait_cycles(600);
      read_hold = 1'b0;
      read_hold_after = -1;
      wait_status(STATUS_INVAL_BUSY, 0, 50, "INVAL_BUSY clear");
      drain(40000, "fill after invalidation");
      if (reads_of(handle) < prior + 2)
        fail($sformatf("handle %0d: an invalidation during its fill did not fetch the descriptor again", handle));
      stale_reads.delete(handle);
    end

    // Inside a packet across leaves
    // Each round warms its handle first, because an invalidation cancels a fill in flight and a second
    // header read follows. Beats accepted after INVAL_BUSY reads 0 must miss and fetch once, and earlier
    // beats can compare on either side of the invalidation.
    stream_gap_percent = 60;
    stream_gap_max = 12;
    inside_rounds = 0;
    for (int round = 0; round < 8; round++) begin
      int unsigned lengths [$];
      int handle;
      int first;
      int second;
      int beats;
      int start;
      int late;
      int fetches;
      handle = 30 + (round % 2);
      if (round < 2) begin
        for (int b = 0; b < 32; b++)
          lengths.push_back(pick(8, 40));
        store(handle, block_descriptor(lengths, 16, 1, 4, 130 + round));
      end
      warm('{handle});

      first = send(handle, random_offset(handle, 4096, 0), random_base(), 4096);
      second = send(handle, random_offset(handle, 1024, 0), random_base(), 1024);
      beats = packets[first].beats + packets[second].beats;
      start = pick(1, beats);
      while (packets[first].accepted + packets[second].accepted < start)
        @(posedge clk);

      prior = reads_of(handle);
      invalidate(handle);
      late = beats - packets[first].accepted - packets[second].accepted;
      if (late > 0)
        inside_rounds++;
      drain(60000, "invalidation inside a packet");
      fetches = reads_of(handle) - prior;
      if (late > 0 && fetches != 1)
        fail($sformatf("handle %0d: %0d header reads after an invalidation with %0d beats still to come, expected 1",
                       handle, fetches, late));
      else if (fetches > 1)
        fail($sformatf("handle %0d: %0d header reads after an invalidation behind its beats, expected 0 or 1",
                       handle, fetches));
    end
    stream_gap_percent = 0;
    note($sformatf("%0d of 8 invalidations took effect with beats of their packets still to come", inside_rounds));

    // INVAL.ALL during traffic
    for (int round = 0; round < 3; round++) begin
      send_random(handles, 40, 1024);
      wait_cycles(pick(50, 800));
      invalidate(0, 1'b1);
      drain(100000, "INVAL.ALL during traffic");
    end
    check_counters();
  endtask

  // ERRORS
  task automatic check_err_status(input bit [31:0] expected, input string what);
    bit [31:0] value;
    wait_cycles(100);
    apb_read(ADDR_ERR_STATUS, value);
    if (value != expected)
      fail($sformatf("ERR_STATUS %h after %s, expected %h", value, what, expected));
  endtask

  task automatic clear_errors();
    apb_write(ADDR_ERR_STATUS, 32'hF);
    check_err_status(0, "a clear");
  endtask

  task automatic check_irq(input string what);
    bit [31:0] status;
    bit [31:0] enable;
    apb_read(ADDR_ERR_STATUS, status);
    apb_read(ADDR_IRQ_ENABLE, enable);
    @(posedge pclk);
    if (irq !== ((status & enable) != 0))
      fail($sformatf("irq %b with ERR_STATUS %h and IRQ_ENABLE %h (%s)", irq, status, enable, what));
  endtask

  // Malformed descriptor by rule
  function automatic void store_malformed(int handle, int rule, int list);
    longint unsigned start;
    logic [255:0] header;
    node parts [$];
    start = desc_base + longint'(handle) * HANDLE_BYTES;
    for (int n = 0; n < 3; n++) begin
      node item;
      item = new();
      parts.push_back(item);
    end
    // Nodes 0 and 1 under root 2
    for (int n = 0; n < 2; n++) begin
      parts[n].depth = 1;
      for (int k = 0; k < 4; k++) begin
        parts[n].sum[k] = 16 * (k + 1);
        parts[n].disp[k] = 20 * k;
      end
    end
    parts[2].depth = 0;
    parts[2].leaf[0] = 0;
    parts[2].child[0] = 0;
    parts[2].leaf[1] = 0;
    parts[2].child[1] = 1;
    parts[2].disp[1] = 100;
    for (int k = 0; k < 4; k++)
      parts[2].sum[k] = (k == 0) ? 64 : 128;
    case (rule)
      1: ;
      3: begin
        // Child numbered above its parent
        parts[1].depth = 2;
        parts[0].leaf[0] = 0;
        parts[0].child[0] = 1;
        for (int k = 0; k < 4; k++)
          parts[0].sum[k] = 64;
        parts[2].leaf[1] = 1;
        parts[2].disp[1] = 0;
      end
      4: parts[1].depth = 2;
      5: begin
        parts[0].depth = 2;
        parts[1].depth = 2;
        parts[2].depth = 1;
      end
      6: parts[0].sum[2] = 8;
      7: begin
        for (int k = 0; k < 4; k++)
          parts[2].sum[k] = 0;
      end
      8: parts[1].sum[3] = 72;
      default: ;
    endcase
    header = header_beat(reciprocal(128), 16'd256, (rule == 1) ? 0 : 3, 8'(list));
    memory.write_beat(start, header);
    foreach (parts[n])
      memory.write_beat(start + longint'(32 * (n + 1)), parts[n].encode());
  endfunction

  task automatic test_errors();
    int handles [$];
    int rules [$];
    logic [63:0] keeps [$];
    watchdog_cycles = 60000;
    rules = '{1, 3, 4, 5, 6, 7, 8};
    start_up();
    host_ready();
    for (int h = 0; h < 4; h++) begin
      store(h, random_descriptor(pick(0, 2), 8, 200, 30, 20, 1, h));
      handles.push_back(h);
    end
    warm(handles);
    check_err_status(0, "start-up");

    // Read error responses
    for (int round = 0; round < 4; round++) begin
      int handle;
      handle = 40 + round;
      store(handle, random_descriptor(1, 8, 200, 30, 20, 1, 40 + round));
      read_error_beat[handle] = (round % 2 == 0) ? 0 : pick(1, desc_of[handle].nodes.size());
      read_error_response[handle] = (round < 2) ? 2 : 3;
      void'(send(handle, random_offset(handle, 200, 0), random_base(), pick(1, 300), 0));
      drain(20000, "read error");
      check_err_status(ERR_READ, "a read error");
      clear_errors();
      send_random('{handle}, 2, 256);
      drain(20000, "after a read error");
    end

    // Malformed descriptors
    foreach (rules[i]) begin
      int rule;
      int handle;
      rule = rules[i];
      handle = 50 + rule;
      store_malformed(handle, rule, 50 + rule);
      begin
        descriptor_view view;
        view = new(memory, desc_base, handle);
        if (view.malformed() == 0)
          fail($sformatf("bench: rule %0d copy is well formed", rule));
      end
      void'(send(handle, 0, random_base(), pick(1, 200), 0));
      void'(send(handle, 32, random_base(), pick(1, 200), 0));
      drain(20000, "malformed descriptor");
      check_err_status(ERR_DESC, $sformatf("a descriptor breaking rule %0d", rule));
      clear_errors();
      store_malformed(handle, 0, 50 + rule);
      void'(send(handle, 0, random_base(), pick(1, 128)));
      drain(20000, "corrected descriptor");
      check_err_status(0, "a corrected descriptor");
    end

    // Write error responses
    write_error_bursts = 3;
    send_random(handles, 4, 512);
    drain(20000, "write errors");
    check_err_status(ERR_WRITE, "write errors");
    clear_errors();

    // Malformed tkeep
    for (int rule = 0; rule < 5; rule++)
      for (int place = 0; place < 3; place++) begin
        int beats;
        int bad;
        logic [63:0] keep;
        beats = 4;
        bad = (place == 0) ? 0 : (place == 1) ? 2 : 3;
        keeps.delete();
        for (int b = 0; b < beats; b++)
          keeps.push_back('1);
        keeps[beats - 1] = 64'((65'h1 << pick(1, 64)) - 65'h1);
        case (rule)
          0: keep = 64'((65'h1 << pick(1, 63)) - 65'h1);
          1: keep = ~(64'h1 << pick(0, 63));
          2: keep = '0;
          3: keep = 64'((65'h1 << pick(2, 64)) - 65'h1) & ~64'h1;
          default: begin
            int run;
            run = pick(3, 63);
            keep = 64'((65'h1 << run) - 65'h1) ^ (64'h1 << pick(1, run - 2));
          end
        endcase
        if (bad == beats - 1 && rule < 2)
          keep = keep ^ 64'h3;
        keeps[bad] = keep;
        if (keep_violation(keeps) != bad) begin
          fail($sformatf("bench: tkeep rule %0d case not broken at beat %0d", rule, bad));
          continue;
        end
        void'(send_keeps(handles[pick(0, 3)], random_offset(0, 256, 0), random_base(), keeps));
        void'(send(handles[pick(0, 3)], random_offset(0, 256, 0), random_base(), pick(1, 256)));
        drain(20000, "malformed tkeep");
        check_err_status(ERR_TKEEP, "a malformed tkeep");
        clear_errors();
      end

    // Every last-beat length
    for (int length = 1; length <= 64; length++) begin
      int handle;
      handle = handles[pick(0, 3)];
      void'(send(handle, random_offset(handle, 256, 5), random_base(), 64 * pick(0, 3) + length));
    end
    drain(40000, "last-beat lengths");
    check_err_status(0, "every last-beat length");

    // Interrupt enables
    apb_write(ADDR_IRQ_ENABLE, 32'hF);
    check_irq("no error");
    keeps = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_00F0};
    void'(send_keeps(handles[0], 0, random_base(), keeps));
    drain(20000, "interrupt error");
    wait_cycles(100);
    check_irq("a tkeep error");
    if (!irq)
      fail("irq low with ERR_STATUS.TKEEP enabled");
    apb_write(ADDR_IRQ_ENABLE, 32'hE);
    check_irq("TKEEP masked");
    if (irq)
      fail("irq high with ERR_STATUS.TKEEP masked");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    write_error_bursts = 1;
    send_random('{handles[1]}, 1, 64);
    drain(20000, "write error");
    check_err_status(ERR_TKEEP | ERR_WRITE, "two errors");
    apb_write(ADDR_ERR_STATUS, ERR_TKEEP);
    check_irq("TKEEP cleared, WRITE masked");
    if (irq)
      fail("irq high with only a masked error left");
    check_err_status(ERR_WRITE, "a clear of TKEEP");
    apb_write(ADDR_IRQ_ENABLE, 32'h8);
    check_irq("WRITE enabled");
    clear_errors();
    check_irq("all clear");

    // Clears against new errors
    begin
      bit running;
      running = 1'b1;
      stream_gap_percent = 0;
      fork
        begin
          while (running) begin
            keeps = '{64'h0000_0000_0000_00FF, 64'h0000_0000_0000_00FF};
            void'(send_keeps(handles[0], 0, random_base(), keeps));
            wait_cycles(pick(2, 30));
          end
        end
        begin
          for (int i = 0; i < 24; i++) begin
            apb_write(ADDR_ERR_STATUS, ERR_TKEEP);
            repeat (pick(0, 3))
              @(posedge pclk);
          end
          wait_cycles(20);
          check_err_status(ERR_TKEEP, "clears while errors arrive");
          running = 1'b0;
        end
      join
      drain(20000, "error stream");
      wait_cycles(200);
      clear_errors();
      wait_cycles(200);
      check_err_status(0, "the last clear");
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    check_counters();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int handles [$];
    watchdog_cycles = 100000;
    start_up();
    for (int h = 0; h < 16; h++) begin
      store(h, random_descriptor(pick(0, 4), 1, 300, 30, 40, 1, h, pick(0, 2)));
      handles.push_back(h);
    end
    for (int round = 0; round < 4; round++) begin
      host_random(70);
      send_random(handles, 40, 1024);
      drain(200000, "backpressure");
      if (round == 1)
        invalidate(0, 1'b1);
    end
    host_ready();
    check_counters();

    full_queue_cases();
    check_counters();
  endtask

  // WRITE CHANNEL HELD WITH THE ENGINE FULL
  // Two packets in one long block are offered back to back while the host holds the write channel, so
  // the engine fills with beats that wait for writes and the ingress stops. The write channel runs
  // again 100 cycles after the last beat is accepted. Every byte must be written once, at its own
  // address. The first packet's length is swept, so the engine stops with a different mix of the two
  // packets in it each time.
  localparam int LONG_HANDLE = 16'h2468;
  localparam int LONG_LIST = 60;
  localparam longint unsigned LONG_BASE_FIRST = 64'h0000_0040_0230_0000;
  localparam longint unsigned LONG_BASE_SECOND = 64'h0000_0080_0230_0000;

  task automatic hold_writes_until_full(input int handle, input int first_beats, input bit [31:0] first_offset,
                                        input int second_beats, input bit [31:0] second_offset);
    string what;
    what = $sformatf("%0d and %0d beats with the write channel held", first_beats, second_beats);
    note(what);
    wready_low = 1'b1;
    void'(send(handle, first_offset, LONG_BASE_FIRST, 64 * first_beats));
    void'(send(handle, second_offset, LONG_BASE_SECOND, 64 * second_beats));
    while (!stream_idle() && cycle < last_accept_cycle + 300)
      @(posedge clk);
    while (cycle < last_accept_cycle + 100)
      @(posedge clk);
    wready_low = 1'b0;
    drain(20000, what);
  endtask

  task automatic full_queue_cases();
    int long_handles [$];
    host_ready();
    store(LONG_HANDLE, one_leaf_node('{20000, 20000, 20000, 20000}, '{0, 0, 0, 0}, 20000, LONG_LIST));
    warm('{LONG_HANDLE});

    // First packet of 35 beats at LEVELS 3, 32 at LEVELS 2, then a sweep of its length
    hold_writes_until_full(LONG_HANDLE, (levels == 2) ? 32 : 35, 0, 4, 6400);
    for (int beats = 20; beats <= 48; beats++)
      hold_writes_until_full(LONG_HANDLE, beats, 0, 4, 6400);

    // Random blocks of 4,000 to 65,535 bytes, or two blocks with a gap, packets of 20 to 60 beats back to
    // back, the write channel ready in 15 to 85% of cycles, and the handles invalidated now and then
    for (int draw = 0; draw < 4; draw++) begin
      long_handles.delete();
      for (int h = 0; h < 3; h++) begin
        int handle;
        int extent;
        handle = 16'h3000 + 4 * draw + h;
        extent = pick(4000, 65535);
        if (h == 2)
          store(handle, one_leaf_node('{20000, 20000, 25535, 25535}, '{0, 20000, 40000, 0}, 65535,
                                      LONG_LIST + 1 + 4 * draw + h));
        else
          store(handle, one_leaf_node('{extent, extent, extent, extent}, '{0, 0, 0, 0}, pick(extent, 65535),
                                      LONG_LIST + 1 + 4 * draw + h));
        long_handles.push_back(handle);
      end
      warm(long_handles);
      host_ready();
      wready_percent = pick(15, 85);
      for (int p = 0; p < 12; p++) begin
        int handle;
        int bytes;
        handle = long_handles[pick(0, long_handles.size() - 1)];
        bytes = 64 * pick(20, 60) - pick(0, 63);
        void'(send(handle, random_offset(handle, bytes, 5), random_base(), bytes));
      end
      if (draw % 2 == 1)
        while (!stream_idle()) begin
          wait_cycles(pick(100, 600));
          invalidate(long_handles[pick(0, long_handles.size() - 1)]);
        end
      drain(100000, "long blocks with the write channel ready at random");
    end
    host_ready();
  endtask

  // REGISTERS
  task automatic check_register(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    apb_read(address, value);
    if (value != expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
  endtask

  // Reset values, and DESC_BASE as its last write and the resets since leave it
  task automatic check_reset_values(input string what);
    check_register(ADDR_ID, id_expected(), what);
    check_register(ADDR_CTRL, 0, what);
    check_base_registers(what);
    check_register(ADDR_ERR_STATUS, 0, what);
    check_register(ADDR_IRQ_ENABLE, 0, what);
    for (int i = 0; i < 8; i++)
      check_register(ADDR_COUNT + 12'(4 * i), 0, what);
  endtask

  // Write, then STATUS at once
  task automatic write_then_status(input bit [11:0] address, input bit [31:0] data, output bit [31:0] status);
    bit [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    apb_access(1'b0, ADDR_STATUS, 0, status, error, 1'b0);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] status;
    bit error;
    bit [11:0] unmapped [$];
    int handles [$];
    int hits;
    int misses;
    bit busy_seen;
    watchdog_cycles = 40000;
    while (!resets_started)
      #0.1;
    wait_cycles(RST_N_EDGES + 4);
    #(release_delay);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(8);

    // Reset values
    apb_read(ADDR_ID, value);
    take_levels(value);
    check_reset_values("reset value");
    wait_cycles(100);
    apb_read(ADDR_STATUS, status);
    if (status != STATUS_IDLE)
      fail($sformatf("STATUS %h after reset, expected IDLE alone", status));
    check_register(ADDR_INVAL, 0, "write-only register");
    check_register(ADDR_SNAP, 0, "write-only register");

    // Access types
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++)
      apb_write(ADDR_COUNT + 12'(4 * i), 32'hFFFF_FFFF);
    apb_write(ADDR_ERR_STATUS, 32'hFFFF_FFFF);
    check_reset_values("read-only after writes");
    apb_write(ADDR_DESC_BASE_LO, 32'hFFFF_FFFF);
    apb_write(ADDR_DESC_BASE_HI, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_DESC_BASE_LO, 32'hFFFF_F800, "DESC_BASE_LO");
    check_register(ADDR_DESC_BASE_HI, 32'hFFFF_FFFF, "DESC_BASE_HI");
    check_register(ADDR_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    apb_write(ADDR_DESC_BASE_LO, 32'h1234_5ABC);
    apb_write(ADDR_DESC_BASE_HI, 32'h0000_00A5);
    apb_write(ADDR_IRQ_ENABLE, 32'h5);
    check_register(ADDR_DESC_BASE_LO, 32'h1234_5800, "DESC_BASE_LO");
    check_register(ADDR_DESC_BASE_HI, 32'h0000_00A5, "DESC_BASE_HI");
    check_register(ADDR_IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    if (irq)
      fail("irq high without errors");

    // Byte address bits
    for (int i = 1; i < 4; i++)
      check_register(ADDR_ID + 12'(i), id_expected(), "ID at an unaligned address");
    apb_write(ADDR_IRQ_ENABLE + 12'h3, 32'hA);
    check_register(ADDR_IRQ_ENABLE, 32'hA, "IRQ_ENABLE written at an unaligned address");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);

    // Unmapped addresses
    unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h024, 12'h02C, 12'h038, 12'h03C, 12'h044, 12'h07C, 12'h0A0,
                 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 0, value, error);
      if (!error || value != 0)
        fail($sformatf("read of unmapped %h: pslverr %b data %h", unmapped[i], error, value));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, error);
      if (!error)
        fail($sformatf("write of unmapped %h without pslverr", unmapped[i]));
    end
    for (int i = 0; i < 40; i++) begin
      bit [11:0] address;
      address = 12'(pick(0, 4095));
      if (address[11:2] inside {10'h000, 10'h001, 10'h002, 10'h004, 10'h005, 10'h008, 10'h00C, 10'h00D, 10'h010} ||
          (address[11:2] >= 10'h020 && address[11:2] <= 10'h027))
        continue;
      apb_access(1'b0, address, 0, value, error);
      if (!error || value != 0)
        fail($sformatf("read of unmapped %h: pslverr %b data %h", address, error, value));
    end
    check_register(ADDR_DESC_BASE_LO, 32'h1234_5800, "DESC_BASE_LO after unmapped writes");
    check_register(ADDR_DESC_BASE_HI, 32'h0000_00A5, "DESC_BASE_HI after unmapped writes");
    check_register(ADDR_CTRL, 0, "CTRL after unmapped writes");

    // CONFIG_BUSY and ENABLE
    desc_base = 64'h0000_00A5_1234_5800;
    write_then_status(ADDR_CTRL, 32'hFFFF_FFFF, status);
    if (!(status & STATUS_CONFIG_BUSY))
      fail($sformatf("STATUS %h straight after a CTRL write, expected CONFIG_BUSY", status));
    wait_status(STATUS_CONFIG_BUSY, 0, 50, "CONFIG_BUSY clear");
    check_register(ADDR_CTRL, 1, "CTRL");
    wait_status(STATUS_IDLE, 0, 10, "IDLE clear while enabled");
    set_enable(1'b0);
    wait_status(STATUS_IDLE, STATUS_IDLE, 10, "IDLE with enable clear");
    for (int h = 0; h < 4; h++) begin
      store(h, random_descriptor(pick(0, 2), 8, 200, 30, 20, 1, h));
      handles.push_back(h);
    end
    void'(send(0, 0, random_base(), 64));
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (s_axis_tready)
        fail("tready high with ENABLE clear");
    end
    set_enable(1'b1);
    drain(20000, "first packet");

    // Exact counters
    hits = 1;
    misses = 1;
    for (int h = 1; h < 4; h++) begin
      void'(send(h, 0, random_base(), 32));
      drain(20000, "one-beat miss");
      hits++;
      misses++;
    end
    for (int p = 0; p < 40; p++) begin
      int handle;
      int bytes;
      handle = handles[pick(0, 3)];
      bytes = pick(1, 700);
      void'(send(handle, random_offset(handle, bytes, 10), random_base(), bytes));
      hits += (bytes + 63) / 64;
    end
    drain(40000, "hits");
    predicted_fills = 4;
    predicted_flushes = 0;
    check_counters(hits, misses, 1'b1);

    // Snapshot holds
    send_random(handles, 10, 256);
    drain(20000, "traffic after a snapshot");
    apb_read(ADDR_COUNT + 4 * COUNT_PACKETS, value);
    if (value != 32'(count_packets - 10))
      fail($sformatf("COUNT PACKETS %0d without a new snapshot, expected %0d", value, count_packets - 10));

    // Busy bits after their writes
    write_then_status(ADDR_SNAP, 32'h1, status);
    if (!(status & STATUS_SNAP_BUSY))
      fail($sformatf("STATUS %h straight after a SNAP write, expected SNAP_BUSY", status));
    wait_status(STATUS_SNAP_BUSY, 0, 50, "SNAP_BUSY clear");
    write_then_status(ADDR_INVAL, 32'h0000_0001, status);
    busy_seen = (status & STATUS_INVAL_BUSY) != 0;
    if (!busy_seen)
      fail($sformatf("STATUS %h straight after an INVAL write, expected INVAL_BUSY", status));
    wait_status(STATUS_INVAL_BUSY, 0, 50, "INVAL_BUSY clear");

    // INVAL while busy
    warm('{1});
    begin
      int reads_one;
      int reads_two;
      apb_access(1'b1, ADDR_INVAL, 32'h0000_0001, value, error);
      apb_access(1'b1, ADDR_INVAL, 32'h0000_0002, value, error, 1'b0);
      wait_status(STATUS_INVAL_BUSY, 0, 50, "INVAL_BUSY clear");
      reads_one = reads_of(1);
      reads_two = reads_of(2);
      void'(send(1, 0, random_base(), 16));
      void'(send(2, 0, random_base(), 16));
      drain(20000, "after two invalidations");
      if (reads_of(1) != reads_one + 1)
        fail("handle 1 still cached after its invalidation");
      if (busy_seen && reads_of(2) != reads_two)
        fail("an INVAL written while INVAL_BUSY was set took effect");
    end

    // IDLE waits for a fill
    read_hold = 1'b1;
    read_hold_after = 0;
    store(5, random_descriptor(1, 8, 200, 30, 20, 1, 5));
    void'(send(5, 0, random_base(), 64));
    while (reads_of(5) == 0)
      @(posedge clk);
    set_enable(1'b0);
    for (int i = 0; i < 6; i++) begin
      read_status(status);
      if (status & STATUS_IDLE)
        fail("IDLE during a fill");
    end
    read_hold = 1'b0;
    read_hold_after = -1;
    wait_status(STATUS_IDLE, STATUS_IDLE, 40, "IDLE after the fill");
    if (pending_bytes != 0 || !host_idle())
      fail("IDLE before every accepted beat was written and answered");
    set_enable(1'b1);

    // Quiesce inside a packet
    wready_percent = 30;
    bresp_delay_max = 40;
    for (int p = 0; p < 4; p++)
      void'(send(handles[pick(0, 3)], random_offset(0, 4096, 0), random_base(), 4096));
    begin
      longint unsigned start;
      start = count_beats;
      while (count_beats < start + 30)
        @(posedge clk);
    end
    set_enable(1'b0);
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (s_axis_tready)
        fail("tready high after ENABLE was cleared");
    end
    wait_status(STATUS_IDLE, STATUS_IDLE, 400, "IDLE after a quiesce");
    if (pending_bytes != 0 || !host_idle())
      fail($sformatf("IDLE with %0d bytes unwritten or responses open", pending_bytes));
    if (stream_idle())
      fail("bench: quiesce came after the last beat");
    host_ready();
    set_enable(1'b1);
    drain(40000, "after a quiesce");
    check_counters();
  endtask

  // RESET CASES
  // Case                              Where it is tested (resets run unless named)
  // rst_n alone                       quiesced rst_n of 1,000 edges, with the register file read and
  //                                   written during it and irq held; DR-4, DR-5, crossing steps, sweep
  // presetn alone                     presetn alone, crossing steps, presetn sweep, presetn with fills
  //                                   owed (DESC_BASE not written again, or set up in every order)
  // In mid-traffic                    DR-4 (stream handshake), DR-5 (three node beats in and a write burst
  //                                   open), presetn alone (packets under way, and once inside an APB
  //                                   write), presetn with fills owed (a miss and a lookup behind it owed
  //                                   while the write channel is held), both resets (random backpressure, a
  //                                   crossing under way)
  // First cycle after the release     rst_n: DR-5 and both resets offer a beat, which waits for ENABLE and
  //                                   is written. presetn: presetn alone and both resets start an APB read
  //                                   of ID or a write of IRQ_ENABLE, which is read back.
  // Minimum length alone              48 clk edges in DR-4 (with CLK_RESET read during it), DR-5, crossing
  //                                   steps and the sweep, 4 pclk edges in presetn alone, the crossing
  //                                   steps and the presetn sweep
  // Minimum length together           start-up of this run, both resets (always overlapping)
  // From a random start state         start-up of every run from the first flop state (zeros in RTL, random
  //                                   in gatesim), both resets after random traffic with a crossing open
  // Each cycle of a transfer          crossing steps: each reset in each of the first eight pclk cycles of
  //                                   the four transfers. Sweeps: rst_n, then presetn, in each of the first
  //                                   sixteen clk cycles.
  // Monitors in every run check that the handshake outputs are low while their reset is low, also between
  // edges, how bready and pready follow each release, and that tready waits for ENABLE after rst_n.

  // RESETS
  // Tables at two bases, so that a fetch at a stale base is seen. A reset of both domains sets DESC_BASE
  // to 0, so the tables stand at 0 as well.
  longint unsigned base_one = 64'h0000_0040_0000_0000;
  longint unsigned base_two = 64'h0000_1000_0000_0000;

  function automatic void store_both(int handle, descriptor item);
    item.store(memory, 0, handle);
    item.store(memory, base_one, handle);
    item.store(memory, base_two, handle);
    desc_of[handle] = item;
  endfunction

  // ENABLE resend bound
  function automatic int resend_cycles();
    return int'(8.0 * 2.0 * PCLK_HALF / period_ns) + 4;
  endfunction

  task automatic wait_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (!s_axis_tready) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tready never rose %s", what));
        return;
      end
    end
  endtask

  // presetn, then an access at once
  // A write must reach its register, so it is read back and cleared again. With cut set, presetn falls
  // in the access phase of a write to IRQ_ENABLE, which must then read 0.
  task automatic pclk_reset_with_access(input bit write = 1'b0, input bit cut = 1'b0);
    bit [31:0] value;
    bit [31:0] written;
    bit error;
    if (cut)
      fork
        apb_access(1'b1, ADDR_IRQ_ENABLE, 32'hF, value, error);
        begin
          @(posedge apb_penable);
          #(realtime'(pick(5, 75)) / 10.0);
          pclk_reset_now(PRESETN_EDGES);
        end
      join
    else
      pclk_reset(PRESETN_EDGES);
    apb_waits_allowed = 2;
    if (write) begin
      written = 32'(pick(1, 15));
      apb_access(1'b1, ADDR_IRQ_ENABLE, written, value, error, 1'b0);
      apb_waits_allowed = 0;
      if (error)
        fail("first access after presetn, a write, took pslverr");
      check_register(ADDR_IRQ_ENABLE, written, "IRQ_ENABLE written in the first access after presetn");
      apb_write(ADDR_IRQ_ENABLE, 32'h0);
    end
    else begin
      apb_access(1'b0, ADDR_ID, 0, value, error, 1'b0);
      apb_waits_allowed = 0;
      if (error || value != id_expected())
        fail($sformatf("first access after presetn: pslverr %b data %h", error, value));
    end
  endtask

  // Every handle cached before the last rst_n is fetched again, once
  task automatic check_refetch(input int handles [$], input string what);
    foreach (handles[i])
      void'(send(handles[i], 0, random_base(), 16));
    drain(20000, what);
    foreach (handles[i]) begin
      int earlier;
      earlier = reads_at_clk_reset.exists(handles[i]) ? reads_at_clk_reset[handles[i]] : 0;
      if (reads_of(handles[i]) != earlier + 1)
        fail($sformatf("handle %0d: %0d header reads after %s, expected 1", handles[i],
                       reads_of(handles[i]) - earlier, what));
    end
  endtask

  // Configuration agreement
  task automatic check_agreement(input string what);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] control;
    int handle;
    int prior;
    apb_read(ADDR_DESC_BASE_LO, low);
    apb_read(ADDR_DESC_BASE_HI, high);
    apb_read(ADDR_CTRL, control);
    wait_status(STATUS_CONFIG_BUSY, 0, 50, "CONFIG_BUSY clear");
    desc_base = {high, low};
    mirror_bases.delete();
    if (desc_base != base_one && desc_base != base_two) begin
      fail($sformatf("DESC_BASE %h after %s is neither value written", desc_base, what));
      return;
    end
    if (!control[0]) begin
      void'(send(60, 0, random_base(), 64));
      for (int i = 0; i < 200; i++) begin
        @(posedge clk);
        if (s_axis_tready)
          fail($sformatf("tready high with ENABLE clear after %s", what));
      end
      set_enable(1'b1);
    end
    handle = 60 + pick(0, 3);
    invalidate(handle);
    prior = reads_of(handle);
    void'(send(handle, 0, random_base(), pick(1, 256)));
    drain(20000, what);
    if (reads_of(handle) != prior + 1)
      fail($sformatf("no fetch at base %h after %s", desc_base, what));
    mirror_bases = '{0, base_one, base_two};
  endtask

  // STATUS read back to back from the fall of rst_n until after its release
  task automatic watch_clk_reset(output bit seen);
    bit [31:0] value;
    bit error;
    seen = 1'b0;
    while (rst_n)
      @(negedge rst_n);
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, value, error, 1'b0);
      seen |= (value & STATUS_CLK_RESET) != 0;
    end while (!rst_n);
  endtask

  // PRESETN WITH FILLS OWED
  // The write channel is held while a hit packet, a packet that misses and one behind it are accepted,
  // so the miss's fill and the lookup behind it are owed when presetn falls. Each fill must read the
  // table that DESC_BASE named when its beat was accepted, as software writes it again after the
  // release in any order and at any time, or as it stands when software does not write it.
  localparam longint unsigned OWED_BASE = 64'h0000_0034_5678_9800;
  localparam int OWED_HIT = 16'h0a11;
  localparam int OWED_MISS = 16'h1020;
  localparam int OWED_BEHIND = 16'h2041;
  localparam int OWED_LIST = 200;

  // Set-up after the release: each order is a list of registers written
  localparam int SETUP_NONE = 0;
  localparam int SETUP_LOW = 1;
  localparam int SETUP_HIGH = 2;
  localparam int SETUP_LOW_HIGH = 3;
  localparam int SETUP_HIGH_LOW = 4;
  localparam int SETUP_CTRL = 5;
  localparam int SETUP_CTRL_LOW_HIGH = 6;
  localparam int SETUP_LOW_THEN_HIGH = 7;   // DESC_BASE_LO, then the rest once the write channel has run

  // When: the set-up ends before the write channel runs again, the write channel runs again once the
  // first register of the set-up is written, or the set-up starts a number of clk cycles after the
  // write channel runs again at the release
  localparam int SETUP_BEFORE = -1;
  localparam int SETUP_AROUND = -2;
  localparam int SETUP_GAP = 400;

  function automatic string setup_name(int order);
    case (order)
      SETUP_NONE: return "none, DESC_BASE not written again";
      SETUP_LOW: return "DESC_BASE_LO, CTRL";
      SETUP_HIGH: return "DESC_BASE_HI, CTRL";
      SETUP_LOW_HIGH: return "DESC_BASE_LO, DESC_BASE_HI, CTRL";
      SETUP_HIGH_LOW: return "DESC_BASE_HI, DESC_BASE_LO, CTRL";
      SETUP_CTRL: return "CTRL";
      SETUP_CTRL_LOW_HIGH: return "CTRL, DESC_BASE_LO, DESC_BASE_HI";
      default: return "DESC_BASE_LO, then DESC_BASE_HI and CTRL 400 cycles after the write channel runs";
    endcase
  endfunction

  function automatic descriptor owed_descriptor();
    descriptor item;
    node row;
    item = new();
    row = new();
    for (int k = 0; k < 4; k++) begin
      row.sum[k] = 64 * (k + 1);
      row.disp[k] = 128 * k;
    end
    item.nodes.push_back(row);
    item.stride = 16'd512;
    item.list = 8'(OWED_LIST);
    return item;
  endfunction

  task automatic setup_write(input bit [11:0] address);
    case (address)
      ADDR_DESC_BASE_LO: apb_write(address, OWED_BASE[31:0]);
      ADDR_DESC_BASE_HI: apb_write(address, OWED_BASE[63:32]);
      default: apb_write(address, 32'h1);
    endcase
  endtask

  // The split order writes DESC_BASE_LO as its first part and the rest as its second
  task automatic setup_writes(input int order, input bit second_part = 1'b0, input bit run_after_first = 1'b0);
    bit [11:0] list [$];
    case (order)
      SETUP_LOW: list = '{ADDR_DESC_BASE_LO, ADDR_CTRL};
      SETUP_HIGH: list = '{ADDR_DESC_BASE_HI, ADDR_CTRL};
      SETUP_LOW_HIGH: list = '{ADDR_DESC_BASE_LO, ADDR_DESC_BASE_HI, ADDR_CTRL};
      SETUP_HIGH_LOW: list = '{ADDR_DESC_BASE_HI, ADDR_DESC_BASE_LO, ADDR_CTRL};
      SETUP_CTRL: list = '{ADDR_CTRL};
      SETUP_CTRL_LOW_HIGH: list = '{ADDR_CTRL, ADDR_DESC_BASE_LO, ADDR_DESC_BASE_HI};
      SETUP_LOW_THEN_HIGH: list = second_part ? '{ADDR_DESC_BASE_HI, ADDR_CTRL} : '{ADDR_DESC_BASE_LO};
      default: ;
    endcase
    foreach (list[i]) begin
      setup_write(list[i]);
      if (run_after_first)
        wready_low = 1'b0;
    end
    if (list.size() > 0)
      wait_status(STATUS_CONFIG_BUSY, 0, 50, "CONFIG_BUSY clear after the set-up");
  endtask

  task automatic presetn_with_fills_owed(input int order, input int start);
    string what;
    int packet_hit;
    int packet_miss;
    int packet_behind;
    int mark;
    int waited;
    bit enabled;
    longint unsigned header_miss;
    longint unsigned header_behind;
    int reads_miss;
    int reads_behind;
    what = $sformatf("presetn with fills owed, set-up %s, %s", setup_name(order),
                     (start == SETUP_BEFORE) ? "before the write channel runs" :
                     (start == SETUP_AROUND) ? "the write channel running after its first write" :
                     $sformatf("%0d cycles after the write channel runs", start));
    host_ready();
    configure(OWED_BASE, 1'b1);
    mirror_bases.delete();
    warm('{OWED_HIT});
    invalidate(OWED_MISS);
    invalidate(OWED_BEHIND);

    // Three packets back to back with the write channel held
    wready_low = 1'b1;
    mark = read_log.size();
    packet_hit = send(OWED_HIT, 0, random_base(), 12 * 64);
    packet_miss = send(OWED_MISS, 0, random_base(), 2 * 64);
    packet_behind = send(OWED_BEHIND, 0, random_base(), 2 * 64);
    waited = 0;
    while (packets[packet_behind].accepted < 2 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (packets[packet_behind].accepted < 2)
      fail($sformatf("%s: %0d of 16 beats accepted with the write channel held", what,
                     packets[packet_hit].accepted + packets[packet_miss].accepted + packets[packet_behind].accepted));
    wait_cycles(40);
    pclk_reset(PRESETN_EDGES);

    // Set-up in the chosen order and time
    if (start >= 0)
      wready_low = 1'b0;
    repeat (3)
      @(posedge pclk);
    if (start > 0)
      wait_cycles(start);
    setup_writes(order, 1'b0, start == SETUP_AROUND);
    wready_low = 1'b0;
    if (order == SETUP_LOW_THEN_HIGH) begin
      wait_cycles(SETUP_GAP);
      setup_writes(order, 1'b1);
    end
    drain(3000, what);

    // Both fills at the table that software configured
    header_miss = OWED_BASE + longint'(OWED_MISS) * HANDLE_BYTES;
    header_behind = OWED_BASE + longint'(OWED_BEHIND) * HANDLE_BYTES;
    reads_miss = 0;
    reads_behind = 0;
    for (int i = mark; i < read_log.size(); i++) begin
      if (read_log[i] == header_miss)
        reads_miss++;
      else if (read_log[i] == header_behind)
        reads_behind++;
      else
        fail($sformatf("%s: descriptor read at %h, where the table at %h holds no descriptor of the packets owed",
                       what, read_log[i], OWED_BASE));
    end
    if (reads_miss != 1 || reads_behind != 1)
      fail($sformatf("%s: %0d header reads of handle %h at %h and %0d of handle %h at %h, expected one each", what,
                     reads_miss, OWED_MISS, header_miss, reads_behind, OWED_BEHIND, header_behind));

    // Registers after the set-up
    enabled = order != SETUP_NONE;
    check_register(ADDR_CTRL, 32'(enabled), what);
    if (order != SETUP_NONE)
      check_base_registers(what);
    if (written_base() != OWED_BASE)
      fail($sformatf("bench: %s: DESC_BASE last written %h, expected %h", what, written_base(), OWED_BASE));

    // A case that failed leaves nothing behind for the next
    if (pending_bytes != 0)
      drop_expectations();
    apb_write(ADDR_ERR_STATUS, 32'hF);
  endtask

  task automatic presetn_fill_cases();
    int orders [$];
    int starts [$];
    descriptor item;
    item = owed_descriptor();
    item.store(memory, OWED_BASE, OWED_HIT);
    item.store(memory, OWED_BASE, OWED_MISS);
    item.store(memory, OWED_BASE, OWED_BEHIND);
    desc_of[OWED_HIT] = item;
    desc_of[OWED_MISS] = item;
    desc_of[OWED_BEHIND] = item;

    // DESC_BASE is not written after the release
    presetn_with_fills_owed(SETUP_NONE, SETUP_BEFORE);

    // Every order of the set-up, before, while and after the fills run
    orders = '{SETUP_LOW, SETUP_HIGH, SETUP_LOW_HIGH, SETUP_HIGH_LOW, SETUP_CTRL, SETUP_CTRL_LOW_HIGH};
    starts = '{SETUP_BEFORE, SETUP_AROUND, 0, 150, SETUP_GAP};
    foreach (orders[i])
      foreach (starts[j])
        presetn_with_fills_owed(orders[i], starts[j]);
    presetn_with_fills_owed(SETUP_LOW_THEN_HIGH, SETUP_BEFORE);
    presetn_with_fills_owed(SETUP_LOW_THEN_HIGH, 0);
    configure(base_one, 1'b1);
    mirror_bases = '{0, base_one, base_two};
  endtask

  localparam int QUIESCED_EDGES = 1000;

  task automatic test_resets();
    int handles [$];
    bit [31:0] value;
    bit [31:0] status;
    bit seen;
    watchdog_cycles = 300000;
    start_up(base_one, 1'b1);
    host_ready();
    mirror_bases = '{0, base_one, base_two};
    for (int h = 0; h < 64; h++) begin
      store_both(h, random_descriptor(pick(0, 2), 8, 200, 30, 20, 1, h));
      if (h < 8)
        handles.push_back(h);
    end
    warm(handles);
    presetn_fill_cases();

    // Quiesced rst_n
    // An error and its interrupt stand over the reset, and the register file is written while it lasts.
    // The configuration written then is sent after the release, so traffic fetches at the new base.
    send_tkeep_error(handles[0]);
    send_random(handles, 20, 1024);
    wait_cycles(pick(50, 400));
    set_enable(1'b0);
    wait_status(STATUS_IDLE, STATUS_IDLE, 400, "IDLE before rst_n");
    apb_write(ADDR_IRQ_ENABLE, ERR_TKEEP);
    check_err_status(ERR_TKEEP, "a tkeep error before a quiesced rst_n");
    check_irq("before a quiesced rst_n");
    begin
      bit [31:0] counts [8];
      read_counters(counts);
    end
    drop_on_clk_reset = 1'b0;
    fork
      clk_reset(QUIESCED_EDGES);
      begin
        wait_cycles(60);
        check_held_counts("during rst_n");
        for (int i = 0; i < 4; i++) begin
          read_status(status);
          if ((status & (STATUS_CLK_RESET | STATUS_IDLE)) != STATUS_CLK_RESET)
            fail($sformatf("STATUS %h during rst_n, expected CLK_RESET set and IDLE clear", status));
        end
        apb_write(ADDR_SNAP, 32'h1);
        read_status(status);
        if (status & STATUS_SNAP_BUSY)
          fail($sformatf("STATUS %h after a SNAP write during rst_n, which must be ignored", status));
        apb_write(ADDR_DESC_BASE_HI, base_two[63:32]);
        apb_write(ADDR_CTRL, 32'h1);
        check_register(ADDR_ERR_STATUS, ERR_TKEEP, "ERR_STATUS during rst_n");
        check_register(ADDR_IRQ_ENABLE, ERR_TKEEP, "IRQ_ENABLE during rst_n");
        if (rst_n)
          fail("bench: rst_n ended before the accesses made during it");
      end
      begin
        bit dropped;
        dropped = 1'b0;
        @(negedge rst_n);
        while (!rst_n && !dropped) begin
          @(posedge pclk);
          if (irq !== 1'b1) begin
            fail("irq fell during rst_n alone with ERR_STATUS.TKEEP and its enable set");
            dropped = 1'b1;
          end
        end
      end
    join
    drop_on_clk_reset = 1'b1;
    wait_ready(resend_cycles(), "after a quiesced rst_n, with ENABLE written during it");
    wait_status(STATUS_CLK_RESET, 0, 20, "CLK_RESET clear");
    check_held_counts("after a quiesced rst_n");
    check_register(ADDR_CTRL, 1, "CTRL written during rst_n");
    check_register(ADDR_DESC_BASE_LO, base_two[31:0], "DESC_BASE_LO kept over rst_n");
    check_register(ADDR_DESC_BASE_HI, base_two[63:32], "DESC_BASE_HI written during rst_n");
    check_err_status(ERR_TKEEP, "a quiesced rst_n");
    check_irq("after a quiesced rst_n");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_ERR_STATUS, 32'hF);
    desc_base = base_two;
    mirror_bases.delete();
    send_random(handles, 20, 1024);
    drain(100000, "traffic after a quiesced rst_n");
    check_counters();
    mirror_bases = '{0, base_one, base_two};
    configure(base_one, 1'b1);

    // DR-4 rst_n during a stream handshake
    for (int round = 0; round < 3; round++) begin
      int waited;
      warm(handles);
      for (int p = 0; p < 4; p++)
        void'(send(handles[pick(0, 7)], 0, random_base(), 2048));
      waited = 0;
      do begin
        @(posedge clk);
        #(drive + realtime'(pick(10, 50)) / 1000.0);
        waited++;
      end while (!(s_axis_tvalid && s_axis_tready) && waited < 4000);
      if (waited >= 4000)
        fail("bench: no stream handshake to reset into");
      fork
        begin
          rst_n = 1'b0;
          repeat (RST_N_EDGES)
            @(posedge clk);
          #(release_delay);
          rst_n = 1'b1;
          wait_ready(resend_cycles(), "after rst_n during a handshake");
        end
        watch_clk_reset(seen);
      join
      if (!seen)
        fail("STATUS.CLK_RESET never read 1 during rst_n of the minimum length");
      check_held_counts("after rst_n during a handshake");
      drain(40000, "traffic after rst_n during a handshake");
      check_err_status(0, "rst_n during a handshake");
      check_counters();
      check_refetch(handles, "rst_n during a handshake");
    end

    // DR-5 rst_n alone mid-fill
    for (int round = 0; round < 3; round++) begin
      int handle;
      handle = 70 + round;
      store_both(handle, random_descriptor(3, 8, 100, 60, 20, 1, 70 + round));
      rvalid_percent = 30;
      wready_percent = 40;
      bresp_delay_max = 60;
      send_random(handles, 6, 2048, 0);
      void'(send(handle, 0, random_base(), 1024));
      send_random(handles, 10, 2048, 0);

      // Three node beats in and a write burst open
      begin
        int waited;
        waited = 0;
        while (!(reads_outstanding > 0 && read_current.data.size() >= 3 && !read_current.header &&
                 (address_queue.size() > 0 || data_queue.size() > 0 || bursts_outstanding > 0 ||
                  m_axi_wr_wvalid)) &&
               waited < 40000) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 40000)
          fail("bench: no node burst under way with a write burst open for the rst_n case");
      end
      clk_reset(RST_N_EDGES);
      @(posedge clk);
      if (!s_axis_tvalid)
        fail("bench: no stream beat offered in the first cycle after rst_n");
      host_ready();
      wait_ready(resend_cycles(), "within eight pclk cycles of rst_n alone with ENABLE set");
      check_held_counts("after rst_n alone");
      drain(200000, "traffic after rst_n alone");
      check_err_status(0, "rst_n alone mid-fill");
      check_counters();
      check_refetch(handles, "rst_n alone mid-fill");
    end

    // presetn alone
    // The clk domain keeps its cache, so the warm handles are not fetched again.
    for (int round = 0; round < 3; round++) begin
      longint unsigned beats_at_reset;
      int reads_at_reset;
      int waited;
      warm(handles);
      for (int p = 0; p < 10; p++)
        void'(send(handles[pick(0, 7)], random_offset(0, 2048, 0), random_base(), 2048));
      wait_cycles(pick(20, 300));
      beats_at_reset = count_beats;
      reads_at_reset = reads_total;
      pclk_reset_with_access(round == 1, round == 2);
      waited = 0;
      while (s_axis_tready && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (s_axis_tready)
        fail("tready still high 200 cycles after presetn");
      begin
        longint unsigned beats_now;
        beats_now = count_beats;
        waited = 0;
        while (!(pending_bytes == 0 && host_idle()) && waited < 40000) begin
          @(posedge clk);
          waited++;
        end
        if (pending_bytes != 0)
          fail($sformatf("%0d bytes accepted before presetn never written", pending_bytes));
        if (count_beats != beats_now)
          fail("beats accepted after presetn without ENABLE");
      end
      wait_status(STATUS_IDLE, STATUS_IDLE, 10, "IDLE after presetn alone, with ENABLE taken as 0");
      check_reset_values("after presetn");
      desc_base = base_one;
      configure(base_one, 1'b1);
      drain(100000, "traffic after presetn");
      check_counters();
      foreach (handles[i])
        void'(send(handles[i], random_offset(handles[i], 64, 0), random_base(), 64));
      drain(20000, "cached handles after presetn");
      if (reads_total != reads_at_reset)
        fail($sformatf("%0d descriptor reads after presetn alone, which must leave the cache",
                       reads_total - reads_at_reset));
    end

    // Both resets at minimum length
    // A crossing transfer is under way when they fall. presetn falls 10.5 to 19.5 ns after the pclk edge
    // that follows its write, and rst_n 0.2 to 31 ns after it, so the two always overlap, in either order.
    for (int round = 0; round < 4; round++) begin
      host_random(50);
      send_random(handles, 12, 2048, 0);
      for (int h = 8; h < 16; h++)
        invalidate(h);
      send_random('{8, 9, 10, 11, 12, 13, 14, 15}, 8, 512, 0);
      wait_cycles(pick(50, 1500));
      case (pick(0, 2))
        0: apb_write(ADDR_DESC_BASE_HI, base_two[63:32]);
        1: apb_write(ADDR_INVAL, 32'(pick(8, 15)));
        default: apb_write(ADDR_SNAP, 32'h1);
      endcase
      @(posedge pclk);
      fork
        begin
          #(realtime'(pick(0, 300)) / 10.0);
          fork
            clk_reset(RST_N_EDGES);
            begin
              @(negedge rst_n);
              void'(send(handles[pick(0, 7)], 0, random_base(), pick(1, 256)));
            end
          join
          @(posedge clk);
          if (!s_axis_tvalid)
            fail("bench: no stream beat offered in the first cycle after rst_n of both resets");
        end
        pclk_reset_with_access(round % 2 == 1);
      join
      host_ready();
      wait_status(STATUS_IDLE | STATUS_CLK_RESET, STATUS_IDLE, 10, "IDLE after both resets, with ENABLE clear");
      check_reset_values("after both resets");
      configure(base_one, 1'b1);
      drain(200000, "traffic after both resets");
      send_random(handles, 10, 1024);
      drain(100000, "traffic after both resets");
      check_counters();
      check_refetch(handles, "both resets");
    end

    // Resets inside crossing transfers
    for (int kind = 0; kind < 4; kind++)
      for (int which = 0; which < 2; which++)
        for (int step = 0; step < 8; step++)
          reset_in_transfer(kind, which, step);

    // rst_n in each clk cycle of the start of a transfer
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < CLK_OFFSETS; offset++)
        clk_reset_in_transfer(kind, offset);

    // presetn in each clk cycle of the start of a transfer
    // The clk domain keeps its cache over presetn, so one group of handles is warmed once.
    configure(base_one, 1'b1);
    host_ready();
    begin
      int group [$];
      int target;
      target = 16 + 8 * pick(0, 3);
      for (int m = 0; m < 8; m++)
        group.push_back(target ^ m);
      warm(group);
      for (int kind = 0; kind < 4; kind++)
        for (int offset = 0; offset < CLK_OFFSETS; offset++)
          presetn_in_transfer(kind, offset, group);
    end
    configure(base_one, 1'b1);
  endtask

  // tready stays low while CTRL holds its reset value
  task automatic check_enable_clear(input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (s_axis_tready) begin
        fail($sformatf("tready high after %s, with CTRL at its reset value", what));
        return;
      end
    end
  endtask

  // A beat whose tkeep has gaps, which the ingress reports in ERR_STATUS.TKEEP
  task automatic send_tkeep_error(input int unsigned handle);
    logic [63:0] keeps [$];
    keeps = '{64'h0000_0000_0000_0F0F};
    void'(send_keeps(handle, 0, random_base(), keeps));
  endtask

  localparam int UNCACHED_HANDLE = 200;
  localparam int STORED_HANDLE = 63;

  // One more transfer of a kind, so that the next toggle of its crossing flips the other way
  // A reset clears every toggle, so without it each step would test one direction of the toggle only.
  task automatic flip_toggle(input int kind);
    case (kind)
      0: set_enable(1'b1);
      1: invalidate(UNCACHED_HANDLE);
      2: begin
        apb_write(ADDR_SNAP, 32'h1);
        wait_status(STATUS_SNAP_BUSY, 0, 50, "SNAP_BUSY clear");
      end
      default: begin
        send_tkeep_error(STORED_HANDLE);
        drain(20000, "an error ahead of a transfer");
        check_err_status(ERR_TKEEP, "an error ahead of a transfer");
        apb_write(ADDR_ERR_STATUS, 32'hF);
      end
    endcase
  endtask

  function automatic string transfer_name(int kind);
    return (kind == 0) ? "configuration" : (kind == 1) ? "invalidation" : (kind == 2) ? "snapshot" : "error";
  endfunction

  // A transfer starts at the pclk edge that ends its write, or at the next, and spends its first clk
  // cycles in the synchronizer and the receiver. Sixteen clk cycles from the end of the write, or from
  // the error beat, take in both starts.
  localparam int CLK_OFFSETS = 16;

  task automatic clk_reset_in_transfer(input int kind, input int offset);
    string what;
    int handle;
    int prior;
    bit [31:0] value;
    longint unsigned base;
    what = $sformatf("rst_n in clk cycle %0d of a %s transfer", offset, transfer_name(kind));
    handle = 16 + pick(0, 31);
    if (kind == 1)
      warm('{handle});
    if (offset % 2 == 1)
      flip_toggle(kind);
    apb_write(ADDR_ERR_STATUS, 32'hF);
    base = (desc_base == base_one) ? base_two : base_one;

    // Both bases have DESC_BASE_LO at 0, so one write moves the base
    fork
      begin
        case (kind)
          0: apb_write(ADDR_DESC_BASE_HI, base[63:32]);
          1: apb_write(ADDR_INVAL, 32'(handle));
          2: apb_write(ADDR_SNAP, 32'h1);
          default: send_tkeep_error(handle);
        endcase
      end
      begin
        if (kind == 3)
          while (stream_queue.size() > 0 || source_valid)
            @(posedge clk);
        else
          @(negedge apb_penable);
        repeat (offset)
          @(posedge clk);
        clk_reset(RST_N_EDGES);
      end
    join
    wait_ready(resend_cycles(), what);

    case (kind)
      0: begin
        wait_status(STATUS_CONFIG_BUSY, 0, 50, "CONFIG_BUSY clear");
        desc_base = base;
        mirror_bases.delete();
        prior = reads_of(handle);
        void'(send(handle, 0, random_base(), pick(1, 256)));
        drain(20000, what);
        if (reads_of(handle) != prior + 1)
          fail($sformatf("no fetch at base %h after %s", desc_base, what));
        mirror_bases = '{0, base_one, base_two};
      end
      1: begin
        wait_status(STATUS_INVAL_BUSY, 0, 50, "INVAL_BUSY clear");
        prior = reads_of(handle);
        void'(send(handle, 0, random_base(), 16));
        drain(20000, what);
        invalidate(handle);
        void'(send(handle, 0, random_base(), 16));
        drain(20000, what);
        if (reads_of(handle) != prior + 2)
          fail($sformatf("handle %0d: %0d header reads after %s and one more invalidation, expected 2", handle,
                         reads_of(handle) - prior, what));
      end
      2: begin
        wait_status(STATUS_SNAP_BUSY, 0, 50, "SNAP_BUSY clear");
        check_counters();
      end
      default: begin
        apb_read(ADDR_ERR_STATUS, value);
        if (value & ~ERR_TKEEP)
          fail($sformatf("ERR_STATUS %h after %s", value, what));
        apb_write(ADDR_ERR_STATUS, 32'hF);
        begin
          logic [63:0] keeps [$];
          keeps = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0};
          void'(send_keeps(handle, 0, random_base(), keeps));
        end
        drain(20000, what);
        check_err_status(ERR_TKEEP, $sformatf("an error after %s", what));
        apb_write(ADDR_ERR_STATUS, 32'hF);
      end
    endcase

    // No error came near this reset, so none may be reported
    if (kind != 3)
      check_err_status(0, what);
    drain(40000, what);
  endtask

  // presetn falls in a clk cycle counted from the end of the write, or from the error beat. Every check
  // is of the state that presetn must leave: the register file at its reset values but DESC_BASE, which
  // both domains keep, the cache kept, no handle but the target invalidated, no snapshot or error taken
  // after the fall. Only ENABLE is written again, and the engine runs at the base last written.
  task automatic presetn_in_transfer(input int kind, input int offset, input int group [$]);
    string what;
    int handle;
    int prior [int];
    bit [31:0] value;
    what = $sformatf("presetn in clk cycle %0d of a %s transfer", offset, transfer_name(kind));
    handle = (kind == 0) ? 60 + pick(0, 3) : group[0];
    if (kind == 0)
      invalidate(handle);
    foreach (group[i])
      prior[group[i]] = reads_of(group[i]);
    prior[handle] = reads_of(handle);
    if (offset % 2 == 1)
      flip_toggle(kind);
    if (kind == 3) begin
      apb_write(ADDR_ERR_STATUS, 32'hF);
      send_tkeep_error(group[1]);
    end

    fork
      begin
        case (kind)
          0: apb_write(ADDR_DESC_BASE_HI, base_two[63:32]);
          1: apb_write(ADDR_INVAL, 32'(handle));
          2: apb_write(ADDR_SNAP, 32'h1);
          default: ;
        endcase
      end
      begin
        if (kind == 3)
          while (stream_queue.size() > 0 || source_valid)
            @(posedge clk);
        else
          @(negedge apb_penable);
        repeat (offset)
          @(posedge clk);
        pclk_reset_in_clk_cycle(PRESETN_EDGES);
      end
    join
    check_enable_clear(60, what);
    desc_base = written_base();

    case (kind)
      0: begin
        check_register(ADDR_CTRL, 0, what);
        check_base_registers(what);
        mirror_bases.delete();
        set_enable(1'b1);
        void'(send(handle, 0, random_base(), pick(1, 256)));
        drain(20000, what);
        if (reads_of(handle) != prior[handle] + 1)
          fail($sformatf("no fetch at base %h after %s", desc_base, what));
        mirror_bases = '{0, base_one, base_two};
      end
      1: begin
        wait_status(STATUS_INVAL_BUSY, 0, 10, "INVAL_BUSY clear");
        set_enable(1'b1);
        foreach (group[i])
          void'(send(group[i], 0, random_base(), 16));
        drain(20000, what);
        foreach (group[i])
          if (group[i] != handle && reads_of(group[i]) != prior[group[i]])
            fail($sformatf("handle %0d invalidated by %s of handle %0d", group[i], what, handle));
        invalidate(handle);
        value = reads_of(handle);
        void'(send(handle, 0, random_base(), 16));
        drain(20000, what);
        if (reads_of(handle) != value + 1)
          fail($sformatf("an invalidation after %s did not take effect", what));
      end
      2: begin
        wait_status(STATUS_SNAP_BUSY, 0, 10, "SNAP_BUSY clear");
        check_register(ADDR_COUNT + 4 * COUNT_BEATS, 0, $sformatf("COUNT BEATS after %s", what));
        check_register(ADDR_COUNT + 4 * COUNT_WRITES, 0, $sformatf("COUNT WRITES after %s", what));
        set_enable(1'b1);
        check_counters();
      end
      default: begin
        check_register(ADDR_ERR_STATUS, 0, $sformatf("ERR_STATUS after %s", what));
        set_enable(1'b1);
        begin
          logic [63:0] keeps [$];
          keeps = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0};
          void'(send_keeps(group[2], 0, random_base(), keeps));
        end
        drain(20000, what);
        check_err_status(ERR_TKEEP, $sformatf("an error after %s", what));
        apb_write(ADDR_ERR_STATUS, 32'hF);
      end
    endcase
  endtask

  // Kind: configuration, invalidation, snapshot, error
  task automatic reset_in_transfer(input int kind, input int which, input int step);
    string what;
    int target;
    int group [$];
    int prior [int];
    bit [31:0] value;
    what = $sformatf("%s in pclk cycle %0d of a %s transfer", (which == 0) ? "rst_n" : "presetn", step,
                     (kind == 0) ? "configuration" : (kind == 1) ? "invalidation" : (kind == 2) ? "snapshot" :
                     "error");
    target = 16 + 8 * pick(0, 3);
    for (int m = 0; m < 8; m++)
      group.push_back(target ^ m);
    if (kind == 1) begin
      invalidate(target ^ 7);
      warm(group);
    end
    foreach (group[i])
      prior[group[i]] = reads_of(group[i]);
    apb_write(ADDR_ERR_STATUS, 32'hF);

    fork
      begin
        case (kind)
          0: begin
            longint unsigned base;
            base = (desc_base == base_one) ? base_two : base_one;
            apb_write(ADDR_DESC_BASE_LO, base[31:0]);
            apb_write(ADDR_DESC_BASE_HI, base[63:32]);
          end
          1: apb_write(ADDR_INVAL, 32'(target));
          2: apb_write(ADDR_SNAP, 32'h1);
          default: send_tkeep_error(group[0]);
        endcase
      end
      begin
        if (kind == 3)
          while (stream_queue.size() > 0 || source_valid)
            @(posedge clk);
        else
          @(posedge apb_penable);
        repeat (step)
          @(posedge pclk);
        if (which == 0)
          clk_reset(RST_N_EDGES);
        else
          pclk_reset(PRESETN_EDGES);
      end
    join
    wait_cycles(20);

    // Recovery
    if (which == 1) begin
      check_enable_clear(200, what);
      check_reset_values(what);
      desc_base = base_one;
      configure(base_one, 1'b1);
    end
    else
      wait_ready(resend_cycles(), what);
    drain(40000, what);

    case (kind)
      0: check_agreement(what);
      1: begin
        wait_status(STATUS_INVAL_BUSY, 0, 50, "INVAL_BUSY clear");
        if (which == 1) begin
          foreach (group[i])
            void'(send(group[i], 0, random_base(), 16));
          drain(20000, what);
          foreach (group[i])
            if (group[i] != target && reads_of(group[i]) != prior[group[i]])
              fail($sformatf("handle %0d invalidated by %s of handle %0d", group[i], what, target));
        end
        invalidate(target);
        begin
          int reads_target;
          void'(send(target, 0, random_base(), 16));
          drain(20000, what);
          reads_target = reads_of(target);
          invalidate(target);
          void'(send(target, 0, random_base(), 16));
          drain(20000, what);
          if (reads_of(target) != reads_target + 1)
            fail($sformatf("an invalidation after %s did not take effect", what));
        end
      end
      2: begin
        wait_status(STATUS_SNAP_BUSY, 0, 50, "SNAP_BUSY clear");
        if (which == 1)
          for (int i = 0; i < 8; i++)
            check_register(ADDR_COUNT + 12'(4 * i), 0, $sformatf("COUNT after %s", what));
        send_random('{group[1]}, 2, 256);
        drain(20000, what);
        check_counters();
      end
      default: begin
        wait_cycles(300);
        apb_read(ADDR_ERR_STATUS, value);
        if (which == 1 && value != 0)
          fail($sformatf("ERR_STATUS %h after %s", value, what));
        if (value & ~ERR_TKEEP)
          fail($sformatf("ERR_STATUS %h after %s", value, what));
        apb_write(ADDR_IRQ_ENABLE, 32'hF);
        apb_write(ADDR_ERR_STATUS, 32'hF);
        wait_cycles(600);
        check_err_status(0, $sformatf("a clear after %s", what));
        check_irq(what);
        begin
          logic [63:0] keeps [$];
          keeps = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0};
          void'(send_keeps(group[2], 0, random_base(), keeps));
        end
        drain(20000, what);
        wait_cycles(100);
        check_err_status(ERR_TKEEP, $sformatf("an error after %s", what));
        check_irq(what);
        apb_write(ADDR_ERR_STATUS, 32'hF);
        apb_write(ADDR_IRQ_ENABLE, 32'h0);
      end
    endcase
  endtask

  // CAPACITY
  task automatic test_capacity();
    int handles [$];
    int prior;
    watchdog_cycles = 250000;
    start_up();
    host_ready();
    strict = 1'b1;

    // Level overflow
    for (int h = 0; h < 10; h++) begin
      int unsigned lengths [$];
      for (int b = 0; b < 4 * pick(36, 44); b++)
        lengths.push_back(pick(4, 60));
      store(h, block_descriptor(lengths, 8, 1, 4, h));
      handles.push_back(h);
    end
    for (int round = 0; round < 2; round++) begin
      foreach (handles[i]) begin
        send_random('{handles[i]}, 2, 512);
        drain(40000, "large descriptors");
      end
    end
    if (predicted_flushes == 0)
      fail("bench: large descriptors predicted no flush");
    check_counters(-1, -1, 1'b1);

    // 300 handles in rotation
    invalidate(0, 1'b1);
    handles.delete();
    for (int l = 0; l < 50; l++) begin
      descriptor shape;
      shape = random_descriptor(pick(0, 2), 8, 150, 20, 20, 1, 200 + l);
      for (int h = 100 + l; h < 400; h += 50)
        store(h, with_stride(shape, pick(0, 65535)));
    end
    for (int h = 100; h < 400; h++)
      handles.push_back(h);
    for (int round = 0; round < 3; round++) begin
      handles.shuffle();
      if (round == 1)
        prior = reads_total;
      for (int i = 0; i < handles.size(); i += 20) begin
        for (int j = i; j < i + 20 && j < handles.size(); j++)
          void'(send(handles[j], random_offset(handles[j], 128, 5), random_base(), pick(1, 128)));
        drain(40000, "rotation");
      end
    end
    if (reads_total != prior)
      fail($sformatf("%0d descriptor reads while 300 resident handles rotate", reads_total - prior));
    check_counters(-1, -1, 1'b1);

    // 257 root rows
    invalidate(0, 1'b1);
    handles.delete();
    for (int i = 0; i < 256; i++) begin
      store(1000 + i, (i < 255) ? one_node_descriptor(i) : chain_descriptor(levels, 255));
      handles.push_back(1000 + i);
    end
    prior = predicted_flushes;
    for (int i = 0; i < 255; i++) begin
      void'(send(handles[i], random_offset(handles[i], 64, 5), random_base(), pick(1, 64)));
      if (i % 16 == 15)
        drain(40000, "255 lists");
    end
    drain(40000, "255 lists");
    if (predicted_flushes != prior)
      fail("bench: 255 one-node lists predicted a flush");
    send_random('{1255}, 3, 256);
    drain(40000, "the 257th root row");
    if (predicted_flushes != prior + 1)
      fail("bench: the 257th root row predicted no flush");
    for (int i = 0; i < 8; i++)
      void'(send(handles[i], random_offset(handles[i], 64, 5), random_base(), 64));
    send_random('{1255}, 2, 256);
    drain(40000, "lists after the flush");
    check_counters(-1, -1, 1'b1);

    // Level 2 past row 128
    // Fifteen lists of 16 depth-2 nodes and one of 12 fill level 2 up to row 252. Every list is walked
    // again once all are installed, so rows 0 to 127 are read after rows 128 to 255 were written.
    invalidate(0, 1'b1);
    handles.delete();
    for (int i = 0; i < 17; i++) begin
      int unsigned lengths [$];
      for (int b = 0; b < ((i == 15) ? 48 : 64); b++)
        lengths.push_back(pick(16, 48));
      store(2000 + i, block_descriptor(lengths, 8, 1, 4, i));
      handles.push_back(2000 + i);
    end
    prior = predicted_flushes;
    for (int i = 0; i < 16; i++) begin
      void'(send(handles[i], 0, random_base(), pick(1, 64)));
      drain(40000, "lists of depth 2");
    end
    if (predicted_flushes != prior)
      fail("bench: sixteen lists of depth 2 predicted a flush");
    if (levels == 3 && level_used[2] != 252)
      fail($sformatf("bench: level 2 holds %0d rows, expected 252", level_used[2]));
    for (int i = 0; i < 16; i++) begin
      int extent;
      extent = int'(desc_of[handles[i]].extent());
      void'(send(handles[i], 0, random_base(), extent));
      void'(send(handles[i], 32'(extent * pick(1, 40)), random_base(), extent));
    end
    drain(100000, "level 2 rows past 128");
    check_counters(-1, -1, 1'b1);

    // Overflow inside a node burst
    // The fifth depth-2 node of the last list finds level 2 full, in beat 6 of 21, while the root
    // level still has room. The fill must flush and fetch the whole descriptor again.
    begin
      int header_before;
      int nodes_before;
      int extent;
      header_before = reads_of(handles[16]);
      nodes_before = node_reads_of(handles[16]);
      extent = int'(desc_of[handles[16]].extent());
      void'(send(handles[16], 0, random_base(), extent));
      void'(send(handles[16], 32'(extent * pick(1, 40)), random_base(), extent));
      drain(40000, "level overflow inside a burst");
      if (predicted_flushes != prior + 1)
        fail("bench: the overflow inside a burst predicted no flush");
      if (reads_of(handles[16]) != header_before + 2 || node_reads_of(handles[16]) != nodes_before + 2)
        fail($sformatf("handle %0d: %0d header and %0d node reads over a level overflow, expected 2 each",
                       handles[16], reads_of(handles[16]) - header_before,
                       node_reads_of(handles[16]) - nodes_before));
      check_counters(-1, -1, 1'b1);
    end
    for (int i = 0; i < 17; i += 4)
      void'(send(handles[i], 0, random_base(), int'(desc_of[handles[i]].extent())));
    drain(40000, "lists after the overflow");
    check_counters(-1, -1, 1'b1);
  endtask

  // BOUNDARIES
  task automatic test_boundaries();
    int handles [$];
    watchdog_cycles = 200000;
    start_up();
    host_ready();

    // DR-8 last beat past a block
    begin
      tree_node root;
      descriptor item;
      root = new();
      root.length[0] = 100;
      root.position[0] = 0;
      item = new();
      item.build(root, 16'd128, 8'd0);
      store(0, item);
      root = new();
      root.length[0] = 60;
      root.length[1] = 40;
      root.position[0] = 0;
      root.position[1] = 60;
      item = new();
      item.build(root, 16'd128, 8'd1);
      store(1, item);
    end
    warm('{0, 1});
    for (int round = 0; round < 12; round++) begin
      int handle;
      handle = round % 2;
      void'(send(handle, 32'(100 * pick(0, 20) + ((round < 6) ? 0 : pick(0, 99))), random_base(),
                 448 - ((round % 3 == 0) ? 0 : pick(1, 63))));
      if (round % 4 < 2)
        drain(20000, "last beat past its block");
      else
        void'(send(1 - handle, random_offset(1 - handle, 448, 0), random_base(), 448));
    end
    drain(20000, "last beat past its block");

    // Limits of extent, stride and displacement
    begin
      tree_node root;
      descriptor item;
      int unsigned lengths [$];
      root = new();
      root.length[3] = 1;
      item = new();
      item.build(root, 16'd0, 8'd20);
      store(20, item);
      root = new();
      root.length[0] = 1;
      item = new();
      item.build(root, 16'd3, 8'd21);
      store(21, item);
      for (int k = 0; k < 4; k++)
        lengths.push_back((k < 3) ? 16384 : 16383);
      item = block_descriptor(lengths, 0, 1, 4, 22);
      item.stride = 16'd65535;
      store(22, item);
      root = new();
      root.length[1] = 200;
      root.position[1] = 65535;
      item = new();
      item.build(root, 16'd65535, 8'd23);
      store(23, item);
    end
    send_random('{20, 21, 22, 23}, 24, 512, 30);
    drain(100000, "limit descriptors");

    // Random soak, four handles sharing cache set 2
    for (int h = 2; h < 20; h++) begin
      store(h, random_descriptor(pick(0, 6), 1, 400, 30, 64, (h % 5 == 0) ? 8 : 1, h, pick(0, 3)));
      handles.push_back(h);
    end
    for (int h = 258; h < 1024; h += 256) begin
      store(h, random_descriptor(pick(0, 3), 1, 400, 30, 64, 1, 24 + h / 256, pick(0, 3)));
      handles.push_back(h);
    end
    for (int round = 0; round < 3; round++) begin
      host_random(40);
      send_random(handles, 50, 2048, 15);
      drain(200000, "random soak");
    end
    host_ready();
    check_counters();
  endtask
