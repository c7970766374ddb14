// Result queue in beat order, re-walk decisions and pieces of one host write beat each.
module block_sequencer #(
  parameter int RESULTS   = 22,  // result queue entries, one per beat in flight
  parameter int REWALKS   = 4,   // re-walk result buffer
  parameter int SLOT_BITS = 5    // result entry index, wide enough for the re-walk buffer index too
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request_pending,  // a further beat is waiting at the walk queue input

  // beat fields, at the walk request
  input  logic         push,
  input  logic [6:0]   push_bytes,
  input  logic         push_last,
  input  logic [8:0]   push_beat,
  input  logic         push_joined,
  output logic [SLOT_BITS-1:0] push_slot,
  output logic         room_next,  // an entry is free in the next cycle

  // tag compare outcome
  input  logic         hit_mark,
  input  logic [SLOT_BITS-1:0] hit_slot,
  input  logic         discard_mark,
  input  logic [SLOT_BITS-1:0] discard_slot,
  input  logic         miss_pending,
  input  logic [SLOT_BITS-1:0] miss_slot,

  // walk results
  input  logic         result_valid,
  input  logic         result_rewalk,
  input  logic [SLOT_BITS-1:0] result_slot,
  input  logic [149:0] result_leaf,
  input  logic [19:0]  result_disp,
  input  logic [63:0]  result_element,
  input  logic         result_step,  // re-walk result in the element after its beat's
  input  logic [15:0]  result_element_rem,
  input  logic [15:0]  result_stride,
  input  logic [7:0]   result_root,
  input  logic [15:0]  result_extent,

  // re-walk requests to the walk front
  output logic         rewalk_valid,
  output logic         rewalk_held,  // same as rewalk_valid, for the idle logic
  input  logic         rewalk_ready,
  output logic [$clog2(REWALKS)-1:0] rewalk_slot,
  output logic         rewalk_step,
  output logic [15:0]  rewalk_rem,
  output logic [7:0]   rewalk_root,
  output logic [15:0]  rewalk_stride,
  output logic [15:0]  rewalk_extent,

  // pieces to the scatter
  output logic         piece_valid,
  input  logic         piece_ready,
  output logic [57:0]  piece_line,
  output logic [5:0]   piece_dst,
  output logic [6:0]   piece_len,
  output logic [8:0]   piece_beat,
  output logic [5:0]   piece_src,
  output logic [1:0]   piece_release,

  // state
  output logic         idle,   // no beat with a result is unfinished and no re-walk is owed
  output logic         empty
);

  localparam int REWALK_BITS = $clog2(REWALKS);
  localparam int COUNT_BITS  = SLOT_BITS + 1;           // result queue counts
  localparam int RCOUNT_BITS = $clog2(REWALKS + 1);     // re-walk buffer count
  localparam int SEGMENTS    = 4;
  localparam int READS       = RESULTS + REWALKS;

  // Result fields that the segment build reads, as they are stored
  typedef struct packed {
    logic [15:0] stride;
    logic [63:0] element;
    logic        step;
    logic [15:0] slot_left;    // slot bytes from the walk point on
    logic [15:0] slot_offset;  // walk point within its slot
    logic [2:0]  run_end;      // first slot after the run
    logic [1:0]  run_start;
    logic [1:0]  slot;
    logic [83:0] low;          // path displacement plus the slot's own, 21 bits a slot
    logic [63:0] length;       // slot lengths
  } stored_t;

  // The same fields in the form that the build uses
  typedef struct packed {
    logic [15:0] stride;
    logic [63:0] element;
    logic        step;
    logic [15:0] slot_left;
    logic [15:0] slot_offset;
    logic [2:0]  run_end;
    logic [1:0]  run_start;
    logic [1:0]  slot;
    logic [83:0] low;          // path displacement plus the slot's own, 21 bits a slot
    logic [63:0] length;       // slot lengths
    logic [3:0]  filled;       // slots of nonzero length
  } build_t;

  typedef struct packed {
    logic        whole;        // the leaf node's slots are all leaf blocks and cover the element
    logic        short_run;    // the run ends inside the beat: reach below the beat's bytes
    logic        fills;        // the run ends at the beat's last byte
    logic        leaves_more;  // more than 32 bytes of the beat follow the run
    logic        leaves_pair;  // and they look like two further runs
    logic [6:0]  gap;          // 64 less the reach, where the run ends inside the beat
    logic [15:0] extent;
    logic [7:0]  root;
    logic [15:0] element_rem;  // element remainder at the walk point
    logic [7:0]  back;         // run bytes before the walk point, 128 to 255 for 128 or more
    logic [7:0]  reach;        // run bytes from the walk point on, the same
    stored_t     stored;
  } result_t;

  // Place of the next piece. The loop keeps it in the form that its length select needs.
  typedef struct packed {
    logic [1:0]  slot;
    logic [3:0]  slot_select;  // one-hot copy of slot
    logic [21:0] relative;     // slot displacement plus bytes into the block
    logic [15:0] left;         // block bytes from here on
    logic [6:0]  room;         // bytes to the end of the host line, 1 to 64
    logic [6:0]  limit;        // smaller of left and room
    logic        last;         // the block ends within this line
  } position_t;

  typedef struct packed {
    logic        discard;
    logic [63:0] element;
    logic [83:0] low;          // disp_path + disp[k], 21 bits a slot
    logic [27:0] room;         // line bytes from each block start, 7 bits a slot
    logic [63:0] length;       // block lengths
    logic [11:0] next;         // next block of the run, bit 2 set at the run end
    position_t   start;
  } segment_t;

  typedef struct packed {
    logic [57:0] line;
    logic [5:0]  dst;
    logic [6:0]  len;
    logic [8:0]  beat;
    logic [5:0]  src;
    logic [1:0]  release_count;
  } piece_t;

  function automatic logic [SLOT_BITS-1:0] wrap(input logic [SLOT_BITS-1:0] index, input logic [1:0] step);
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, index} + COUNT_BITS'(step);
    if (sum >= COUNT_BITS'(RESULTS)) begin
      sum = sum - COUNT_BITS'(RESULTS);
    end
    wrap = sum[SLOT_BITS-1:0];
  endfunction

  function automatic logic [REWALK_BITS-1:0] rewalk_step_next(input logic [REWALK_BITS-1:0] index);
    rewalk_step_next = (index == REWALK_BITS'(REWALKS - 1)) ? '0 : index + REWALK_BITS'(1);
  endfunction

  function automatic logic [RESULTS-1:0] rotate(input logic [RESULTS-1:0] select, input int step);
    rotate = (select << step) | (select >> (RESULTS - step));
  endfunction

  // Compares a + b with k without a carry chain, because the carry into each bit follows from the target
  function automatic logic sum_is(input logic [16:0] a, input logic [16:0] b, input logic [16:0] k);
    logic [17:0] carry_in;
    logic [17:0] carry_out;
    carry_in  = {1'b0, a ^ b ^ k};
    carry_out = {(a & b) | ((a ^ b) & carry_in[16:0]), 1'b0};
    sum_is    = carry_in == carry_out;
  endfunction

  // Bytes from a line position to the line end
  function automatic logic [6:0] line_room(input logic [5:0] dst);
    logic [5:0] rest;
    rest      = 6'd0 - dst;
    line_room = (rest == 6'd0) ? 7'd64 : {1'b0, rest};
  endfunction

  // Smaller of a block length and a line room, and whether the block ends within the line
  function automatic logic [6:0] first_limit(input logic [15:0] left, input logic [6:0] room);
    first_limit = (left[15:7] == 9'd0 && left[6:0] < room) ? left[6:0] : room;
  endfunction

  function automatic logic ends_within(input logic [15:0] left, input logic [6:0] room);
    ends_within = left[15:7] == 9'd0 && left[6:0] <= room;
  endfunction

  // Beat byte counts of the result queue, written at the push
  logic [6:0]  entry_bytes [RESULTS];

  // RESULT FORMAT
  result_t incoming;
  logic [15:0] in_sum [4];
  logic [3:0]  in_leaf;
  logic [1:0]  in_slot;
  logic [15:0] in_rem;
  logic [1:0]  in_start;
  logic [2:0]  in_end;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_sum[k] = result_leaf[16*k +: 16];
    end
    in_leaf = result_leaf[131:128];
    in_slot = result_leaf[133:132];
    in_rem  = result_leaf[149:134];
  end

  always_comb begin
    in_start = in_slot;
    for (int s = 2; s >= 0; s--) begin
      if (s < int'(in_slot) && in_start == 2'(s + 1) && in_leaf[s]) begin
        in_start = 2'(s);
      end
    end
    in_end = {1'b0, in_slot} + 3'd1;
    for (int s = 1; s < 4; s++) begin
      if (s > int'(in_slot) && in_end == 3'(s) && in_leaf[s]) begin
        in_end = 3'(s + 1);
      end
    end
  end

  // Run bounds, lengths and block displacements are formed here, so the later stages only select.
  // Every difference that a run bound can pick is formed first, and the bounds then select among them.
  localparam int SUMS = 14;

  logic [20:0] sum_a [SUMS];
  logic [20:0] sum_b [SUMS];
  logic        sum_carry [SUMS];
  logic [21:0] sum_out [SUMS];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum_a[k]        = {5'd0, in_sum[k]};  // sum[k] - rem
      sum_b[k]        = {5'd0, ~in_rem};
      sum_carry[k]    = 1'b1;
      sum_a[4+k]      = {1'b0, result_disp};  // block displacements
      sum_b[4+k]      = {5'd0, result_leaf[64+16*k +: 16]};
      sum_carry[4+k]  = 1'b0;
    end
    for (int k = 1; k < 4; k++) begin
      sum_a[7+k]      = {5'd0, in_rem};  // rem - sum[k-1]
      sum_b[7+k]      = {5'd0, ~in_sum[k-1]};
      sum_carry[7+k]  = 1'b1;
      sum_a[10+k]     = {5'd0, in_sum[k]};  // slot lengths
      sum_b[10+k]     = {5'd0, ~in_sum[k-1]};
      sum_carry[10+k] = 1'b1;
    end
  end

  // Each sum is split into two halves with a carry select, and the halves are kept, because synthesis
  // otherwise maps the sum as one ripple of carry cells, which leaves too little of the cycle for the
  // fan-out to the entries.
  for (genvar n = 0; n < SUMS; n++) begin : g_sum
    localparam int WIDTH = (n >= 4 && n < 8) ? 21 : 16;
    localparam int SPLIT = (WIDTH + 1) / 2;

    (* keep *) logic [SPLIT:0]       sum_low;
    (* keep *) logic [WIDTH-SPLIT:0] sum_high;
    (* keep *) logic [WIDTH-SPLIT:0] sum_high_next;

    assign sum_low       = {1'b0, sum_a[n][SPLIT-1:0]} + {1'b0, sum_b[n][SPLIT-1:0]} + {{SPLIT{1'b0}}, sum_carry[n]};
    assign sum_high      = {1'b0, sum_a[n][WIDTH-1:SPLIT]} + {1'b0, sum_b[n][WIDTH-1:SPLIT]};
    assign sum_high_next = {1'b0, sum_a[n][WIDTH-1:SPLIT]} + {1'b0, sum_b[n][WIDTH-1:SPLIT]} + {{(WIDTH-SPLIT){1'b0}}, 1'b1};
    assign sum_out[n]    = 22'({sum_low[SPLIT] ? sum_high_next : sum_high, sum_low[SPLIT-1:0]});
  end

  logic [15:0] in_after [4];  // sum[k] - rem
  logic [15:0] in_into [4];   // rem - before[k]

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_after[k] = sum_out[k][15:0];
      in_into[k]  = (k == 0) ? in_rem : sum_out[7+k][15:0];
    end
  end

  // A node that starts at element remainder 0, spans the extent and holds only leaf blocks is the
  // whole element, so the walk of the next element at remainder 0 finds it again
  logic in_whole;

  assign in_whole = (in_leaf == 4'b1111) & (in_sum[3] == result_extent) & (result_element_rem == in_rem);

  // The decider's and the prepare stage's tests of an entry's run against its beat's bytes are made as the
  // result enters the queue, from the bytes pushed into its entry long before, so they read one bit later
  logic [6:0]  in_bytes;
  logic [7:0]  in_reach;   // run bytes from the walk point on, 128 to 255 for 128 or more
  logic [7:0]  in_back;

  always_comb begin
    in_bytes = 7'd0;
    for (int i = 0; i < RESULTS; i++) begin
      in_bytes = in_bytes | (entry_bytes[i] & {7{result_slot == SLOT_BITS'(i)}});
    end
  end

  assign in_reach = {|in_after[2'(in_end - 3'd1)][15:7], in_after[2'(in_end - 3'd1)][6:0]};
  assign in_back  = {|in_into[in_start][15:7], in_into[in_start][6:0]};

  always_comb begin
    incoming.whole              = in_whole;
    incoming.short_run          = ~in_reach[7] & (in_reach[6:0] < in_bytes);
    incoming.fills              = in_reach == {1'b0, in_bytes};
    incoming.leaves_more        = ~in_reach[7] & ({1'b0, in_reach[6:0]} + 8'd33 <= {1'b0, in_bytes});
    // A run as long as this one would not reach the beat end either. Elements of 64 bytes or more, so
    // that the beat's last byte lies at most one element on.
    incoming.leaves_pair        = incoming.leaves_more & ~in_back[7] & (result_extent[15:6] != 10'd0)
                                & ({2'd0, in_back[6:0]} + {1'b0, in_reach[6:0], 1'b0} < {2'd0, in_bytes});
    incoming.gap                = 7'd64 - in_reach[6:0];
    incoming.extent             = result_extent;
    incoming.root               = result_root;
    incoming.element_rem        = result_element_rem;
    incoming.back               = in_back;
    incoming.reach              = in_reach;
    incoming.stored.stride      = result_stride;
    incoming.stored.element     = result_element;
    incoming.stored.step        = result_step;
    incoming.stored.slot_left   = in_after[in_slot];
    incoming.stored.slot_offset = in_into[in_slot];
    incoming.stored.run_end     = in_end;
    incoming.stored.run_start   = in_start;
    incoming.stored.slot        = in_slot;
    for (int k = 0; k < 4; k++) begin
      incoming.stored.low[21*k +: 21]    = sum_out[4+k][20:0];
      incoming.stored.length[16*k +: 16] = (k == 0) ? in_sum[0] : sum_out[10+k][15:0];
    end
  end

  // RESULT QUEUE
  result_t     entry [RESULTS];
  logic        entry_last [RESULTS];
  logic [8:0]  entry_beat [RESULTS];
  logic        entry_joined [RESULTS];
  logic [RESULTS-1:0] allocated;
  logic [RESULTS-1:0] hit;
  logic [RESULTS-1:0] present;
  logic [RESULTS-1:0] discarded;
  logic [RESULTS-1:0] decided;
  logic [RESULTS-1:0] terminal;
  logic [RESULTS-1:0] beyond;     // needs a re-walk, or a repeat where the entry is its whole element
  logic [RESULTS-1:0] continued;
  logic [RESULTS-1:0] last_flag;
  logic [RESULTS-1:0] joined_flag;

  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS:0]   used;
  logic [1:0]           freed;

  logic [SLOT_BITS:0]   used_next;
  logic [SLOT_BITS:0]   used_pushed;

  assign push_slot   = tail;
  assign used_pushed = used + COUNT_BITS'(push);
  assign used_next   = used_pushed - COUNT_BITS'(freed);

  // The freed count comes from the scatter's ready late in the cycle, so it selects among bounds
  // formed ahead of it from the pushed count
  always_comb begin
    case (freed)
      2'd1:    room_next = (used_pushed != '0) & (used_pushed <= COUNT_BITS'(RESULTS));
      2'd2:    room_next = (used_pushed >= COUNT_BITS'(2)) & (used_pushed <= COUNT_BITS'(RESULTS + 1));
      2'd3:    room_next = (used_pushed >= COUNT_BITS'(3)) & (used_pushed <= COUNT_BITS'(RESULTS + 2));
      default: room_next = used_pushed < COUNT_BITS'(RESULTS);
    endcase
  end

  for (genvar i = 0; i < RESULTS; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid & ~result_rewalk & (result_slot == SLOT_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    result_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign entry[i] = entry_q;

    always_ff @(posedge clk) begin
      if (push && tail == SLOT_BITS'(i)) begin
        entry_bytes[i]  <= push_bytes;
        entry_last[i]   <= push_last;
        entry_beat[i]   <= push_beat;
        entry_joined[i] <= push_joined;
      end
    end

    assign last_flag[i]   = entry_last[i];
    assign joined_flag[i] = entry_joined[i];
  end

  // One-hot reads of the beat fields
  function automatic logic [6:0] bytes_at(input logic [RESULTS-1:0] select);
    bytes_at = 7'd0;
    for (int i = 0; i < RESULTS; i++) begin
      bytes_at = bytes_at | (entry_bytes[i] & {7{select[i]}});
    end
  endfunction

  function automatic logic [15:0] reach_at(input logic [RESULTS-1:0] select);
    reach_at = 16'd0;
    for (int i = 0; i < RESULTS; i++) begin
      reach_at = reach_at | ({8'd0, entry[i].reach} & {16{select[i]}});
    end
  endfunction

  function automatic logic [15:0] back_at(input logic [RESULTS-1:0] select);
    back_at = 16'd0;
    for (int i = 0; i < RESULTS; i++) begin
      back_at = back_at | ({8'd0, entry[i].back} & {16{select[i]}});
    end
  endfunction

  // Extent of the selected entry, 128 for 128 bytes or more
  function automatic logic [7:0] extent_at(input logic [RESULTS-1:0] select);
    extent_at = 8'd0;
    for (int i = 0; i < RESULTS; i++) begin
      extent_at = extent_at | ({|entry[i].extent[15:7], entry[i].extent[6:0]} & {8{select[i]}});
    end
  endfunction

  // REWALK BUFFER
  result_t            rewalk_entry [REWALKS];
  logic [REWALKS-1:0] rewalk_present;
  logic [REWALK_BITS-1:0] rewalk_alloc;
  logic [REWALK_BITS-1:0] rewalk_take;
  logic [REWALKS-1:0] take_select;  // one-hot copy of rewalk_take
  logic [RCOUNT_BITS-1:0] rewalk_used;
  logic [RCOUNT_BITS-1:0] rewalk_used_next;
  logic               rewalk_none;  // rewalk_used is zero, registered beside it for the status outputs
  logic [1:0]         rewalk_count_up;
  logic [1:0]         rewalk_count_down;
  logic [REWALK_BITS-1:0] take_index;

  // A terminal beat with more than 32 bytes after its own run takes two entries in a row, a pair. Where its
  // rest looks like two further runs, both re-walks are requested at its decision: the first from the end
  // of the beat's own run, the second at the beat's last byte. Where the first run ends where the second
  // one starts, the sequencer takes the second from its start; where the first run finishes the beat, the
  // second entry is dropped; where a gap is left, the first entry is chained as for any re-walk. Otherwise
  // the pair is checked: the first result is compared with the beat's rest as it leaves the walker, and
  // where its run ends inside the beat the second re-walk, from that end, is requested at once into the
  // second entry. Where the request register for it is held, the prepare stage chains into the second
  // entry when it takes the first.
  logic [REWALKS-1:0] rewalk_pair;   // the entry is the first of a pair
  logic [REWALKS-1:0] rewalk_spec;   // the entry is the second of a pair, walked at the beat's last byte
  logic [REWALKS-1:0] rewalk_check;  // the first entry of a checked pair, its result not yet arrived
  logic [REWALKS-1:0] rewalk_wait;   // the first entry of a pair whose second re-walk has been requested
  logic [REWALKS-1:0] rewalk_late;   // the first entry of a checked pair whose second request waits
  logic [6:0]         rewalk_rest [REWALKS];  // beat bytes after the beat's own run, for a checked pair

  assign take_index = rewalk_take;

  for (genvar i = 0; i < REWALKS; i++) begin : g_rewalk
    logic rewalk_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid & result_rewalk & (result_slot[REWALK_BITS-1:0] == REWALK_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (rewalk_clk)
    );

    result_t rewalk_q;

    always_ff @(posedge rewalk_clk) begin
      rewalk_q <= incoming;
    end

    assign rewalk_entry[i] = rewalk_q;
  end

  logic [15:0] take_reach;
  logic        take_present;  // present, and where it is the first entry of a pair, its second too
  logic        take_pair;
  logic        take_spec;
  logic [15:0] spec_back;     // run bytes before the last byte, in the entry after the take
  logic [REWALKS-1:0] spec_select;
  logic        take_checked;  // the first entry of a checked pair
  logic        take_late;     // and its second request waits for the prepare stage

  assign spec_select  = rotate_rewalk(take_select, 2'd1);
  assign take_checked = take_pair & ~(|(spec_select & rewalk_spec));
  assign take_late    = |(take_select & rewalk_late);

  always_comb begin
    take_reach   = 16'd0;
    take_present = 1'b0;
    take_pair    = 1'b0;
    take_spec    = 1'b0;
    spec_back    = 16'd0;
    for (int i = 0; i < REWALKS; i++) begin
      take_reach   = take_reach | ({8'd0, rewalk_entry[i].reach} & {16{take_select[i]}});
      take_present = take_present
                   | (rewalk_present[i] & (~rewalk_wait[i] | rewalk_present[(i + 1) % REWALKS]) & take_select[i]);
      take_pair    = take_pair | (rewalk_pair[i] & take_select[i]);
      take_spec    = take_spec | (rewalk_spec[i] & take_select[i]);
      spec_back    = spec_back | ({8'd0, rewalk_entry[(i + 1) % REWALKS].back} & {16{take_select[i]}});
    end
  end

  function automatic logic [REWALKS-1:0] rotate_rewalk(input logic [REWALKS-1:0] select, input logic [1:0] step);
    rotate_rewalk = (select << step) | (select >> (REWALKS - int'(step)));
  endfunction

  function automatic logic [REWALK_BITS-1:0] rewalk_step_by(input logic [REWALK_BITS-1:0] index,
                                                            input logic [1:0] step);
    rewalk_step_by = index;
    for (int k = 0; k < 2; k++) begin
      if (k < int'(step)) begin
        rewalk_step_by = rewalk_step_next(rewalk_step_by);
      end
    end
  endfunction

  // DECIDER
  // Runs ahead in beat order and settles for each beat whether its successor continues it
  logic [SLOT_BITS-1:0] decide_next;
  logic       decide_go;
  logic       decide_terminal;
  logic       decide_rewalk;
  logic       decide_beyond;
  logic       decide_continue;
  logic       decide_known;
  logic       successor_pushed;
  logic       need_more;
  logic [16:0] decide_end;
  logic       request_free;
  logic       decide_pair;   // the re-walk takes a pair of entries
  logic       decide_spec;   // and both are requested at once
  logic [6:0] decide_rest;   // beat bytes after the beat's own run
  logic       early_taken;  // the walk front takes the early request in this cycle

  // re-walk request registers: chain requests from the prepare stage go first
  logic       early_valid;
  logic       chain_valid;
  logic [REWALK_BITS-1:0] early_slot;
  logic [REWALK_BITS-1:0] chain_slot;
  logic [39:0] early_shape;   // {extent, root, stride}
  logic [39:0] chain_shape;
  logic [16:0] early_end;
  logic [16:0] chain_end;
  logic        pair_valid;
  logic        pair_taken;
  logic        arrive_valid;   // a checked pair's second request, from its first result
  logic        arrive_taken;
  logic        arrive_need;    // a checked pair's first result leaves the beat unfinished
  logic        arrive_load;
  logic [REWALK_BITS-1:0] arrive_slot;
  logic [39:0] arrive_shape;
  logic [16:0] arrive_end;
  logic [REWALK_BITS-1:0] pair_slot;
  logic [39:0] pair_shape;
  logic [16:0] pair_end;

  // The decider reads its beat and the next one through one-hot selects kept beside the pointers
  logic [RESULTS-1:0] decide_select;
  logic [RESULTS-1:0] decide_next_select;
  result_t            decide_entry;
  logic               decide_present;
  logic [RESULTS-1:0] runs_short;  // the entry's run ends inside its beat
  logic [RESULTS-1:0] joins_next;  // the next entry's run starts where this one ends
  logic [RESULTS-1:0] whole_node;  // the entry's leaf node is its whole element
  logic [RESULTS-1:0] repeat_once; // one repeat run reaches the end of the entry's beat
  logic [RESULTS-1:0] repeat_joins_next; // the next entry's run starts where one repeat run ends
  logic [RESULTS-1:0] leaves_more; // more than 32 bytes of the entry's beat follow its run
  logic [RESULTS-1:0] leaves_pair; // and they look like two further runs
  logic [RESULTS-1:0] fills_beat;  // the entry's run ends at its beat's last byte

  assign decide_next_select = rotate(decide_select, 1);

  always_comb begin
    decide_entry = '0;
    for (int i = 0; i < RESULTS; i++) begin
      decide_entry = decide_entry | (entry[i] & {$bits(result_t){decide_select[i]}});
    end
  end

  // Re-walk ends of the decider and of a chained request, element_rem + reach, and the last byte of the
  // decider's beat, element_rem + bytes - 1, behind the entry selects. The carries come from a prefix
  // tree whose levels are kept, because synthesis otherwise maps the sum as a ripple of carry cells, and
  // behind the one-hot read the ripple takes most of the cycle.
  logic [15:0] end_a [3];
  logic [15:0] end_b [3];
  logic [16:0] end_out [3];

  assign end_a[0] = decide_entry.element_rem;
  assign end_b[0] = {8'd0, decide_entry.reach};
  assign end_a[1] = rewalk_entry[take_index].element_rem;
  assign end_b[1] = {8'd0, rewalk_entry[take_index].reach};
  assign end_a[2] = decide_entry.element_rem;
  assign end_b[2] = {9'd0, bytes_at(decide_select) - 7'd1};

  for (genvar n = 0; n < 3; n++) begin : g_end
    (* keep *) logic [4:0][15:0] generated;  // level l: carry out of the group of 2**l bits ending here
    (* keep *) logic [4:0][15:0] propagated;

    always_comb begin
      generated[0]  = end_a[n] & end_b[n];
      propagated[0] = end_a[n] ^ end_b[n];
      for (int level = 1; level < 5; level++) begin
        for (int i = 0; i < 16; i++) begin
          if ((i >> (level - 1)) % 2 == 1) begin
            generated[level][i]  = generated[level-1][i]
                                 | (propagated[level-1][i] & generated[level-1][((i >> (level - 1)) << (level - 1)) - 1]);
            propagated[level][i] = propagated[level-1][i] & propagated[level-1][((i >> (level - 1)) << (level - 1)) - 1];
          end else begin
            generated[level][i]  = generated[level-1][i];
            propagated[level][i] = propagated[level-1][i];
          end
        end
      end
    end

    assign end_out[n] = {generated[4][15], propagated[0] ^ {generated[4][14:0], 1'b0}};
  end

  // The tests are made as the result enters the queue, or beside every entry, so the decider selects single
  // bits and not 16-bit fields. joins_next is used only where runs_short holds, so the reach is below 64 and
  // the gap is 1 to 64.
  for (genvar i = 0; i < RESULTS; i++) begin : g_decide_test
    localparam int NEXT = (i + 1) % RESULTS;

    assign runs_short[i]  = entry[i].short_run;
    assign leaves_more[i] = entry[i].leaves_more;
    assign leaves_pair[i] = entry[i].leaves_pair;
    assign fills_beat[i]  = entry[i].fills;
    assign whole_node[i]  = entry[i].whole;
    assign joins_next[i]  = ~entry[NEXT].back[7] & (entry[i].gap == entry[NEXT].back[6:0]);

    // Registered, so its add is off the prepare stage's path. The prepare stage reads it only once the
    // entry is decided, which is at least one cycle after the entry's result and bytes were written.
    logic once_q;

    always_ff @(posedge clk) begin
      once_q <= (entry[i].extent[15:7] != 9'd0)
              | (({1'b0, entry[i].extent[6:0]} + {1'b0, entry[i].reach[6:0]}) >= {1'b0, entry_bytes[i]});
    end

    assign repeat_once[i] = once_q;

    // Registered like once_q. The prepare stage reads it only for a beat decided as not terminal and
    // needing more than its run, which needs the next entry's result, so it too was written a cycle before.
    logic joins_q;

    always_ff @(posedge clk) begin
      joins_q <= (entry[i].extent[15:7] == 9'd0) & (~entry[NEXT].back[7])
               & (({2'd0, entry[i].reach[6:0]} + {2'd0, entry[i].extent[6:0]} + {2'd0, entry[NEXT].back[6:0]})
                  == 9'd64);
    end

    assign repeat_joins_next[i] = joins_q;
  end

  assign decide_present   = |(allocated & present & ~decided & decide_select);
  assign successor_pushed = |(allocated & decide_next_select) & (decide_next != head);

  assign need_more        = |(runs_short & decide_select);
  assign decide_end       = end_out[0];
  // Two entries are kept free for a decision, so that a pair needs no late term. A pair's second request
  // goes first, so a decision waits while one is held.
  assign request_free     = (~early_valid | early_taken) & ~pair_valid & (rewalk_used < RCOUNT_BITS'(REWALKS - 1));

  always_comb begin
    decide_known    = 1'b0;
    decide_terminal = 1'b1;
    if (|((last_flag | discarded) & decide_select)) begin
      decide_known = 1'b1;
    end else if (successor_pushed) begin
      if (!(|(joined_flag & decide_next_select))) begin
        decide_known = 1'b1;
      end else if (miss_pending && miss_slot == decide_next) begin
        decide_known = 1'b1;
      end else if (|(hit & decide_next_select) && (!need_more || |(present & decide_next_select))) begin
        decide_known    = 1'b1;
        decide_terminal = 1'b0;
      end
    end else if (!request_pending) begin
      decide_known = 1'b1;
    end
  end

  logic decide_discarded;

  assign decide_discarded = |(discarded & decide_select);
  assign decide_continue  = ~decide_terminal & need_more & ~decide_discarded & |(joins_next & decide_select);
  // A repeat needs no request, but it waits for a free one like a re-walk, which keeps the whole-element
  // bit off the path of the decision and of the flag updates
  assign decide_beyond    = need_more & ~decide_continue & ~decide_discarded;
  assign decide_rewalk    = decide_beyond & ~(|(whole_node & decide_select));
  assign decide_go        = decide_present & decide_known & (~decide_beyond | request_free);
  // Only a terminal beat takes a pair, because a beat that its successor continues ends at that run
  assign decide_pair      = decide_terminal & |(leaves_more & decide_select);
  assign decide_spec      = decide_terminal & |(leaves_pair & decide_select);
  assign decide_rest      = bytes_at(decide_select) - decide_entry.reach[6:0];

  // PREPARE
  // Turns results into runs for the piece loop, in message order
  typedef enum logic [2:0] {
    P_OWN,
    P_AFTER,
    P_REWALK,
    P_CONTINUE,
    P_REPEAT
  } prepare_t;

  prepare_t           prepare_state;
  logic [RESULTS-1:0] prepare_select;
  logic [RESULTS-1:0] prepare_next_select;
  logic [6:0]         prepare_rest;  // beat bytes after the runs so far
  logic [6:0]         prepare_gap;   // 64 less the run bytes so far
  logic [6:0]         next_rest;     // the same counts of the next beat
  logic [6:0]         next_gap;
  logic               rest_next;     // the re-walk state was entered by an advance and reads next_rest
  logic [6:0]         taken_rest;    // the counts that a re-walk run reads
  logic [6:0]         taken_gap;
  logic        prepare_push;
  logic        prepare_use_rewalk;
  logic        prepare_from_start;
  logic        prepare_repeat;
  logic        prepare_discard;
  logic        prepare_advance;
  logic        prepare_fresh;
  logic        prepare_skip;   // the advance passes the next beat too, whose run was prepared already
  logic        prepare_spec;   // the run is a pair's second entry
  logic        rewalk_done;
  logic        rewalk_joins;
  logic        spec_joins;     // the pair's second run starts where the taken run ends
  logic        chain_issue;
  logic        segment_space;
  logic [2:0]  segment_used;
  logic        segment_none;  // segment_used is zero, registered beside it for the status outputs
  logic        read_valid;
  logic        build_valid;

  // Entries pushed and not yet passed by the prepare stage. With every entry in use, the slot after
  // the newest beat is the head, whose flags still belong to an older beat, so the prepare stage takes
  // an entry only while this count is nonzero.
  logic [SLOT_BITS:0] unprepared;
  logic        prepare_owed;  // unprepared is nonzero, registered beside it
  logic        prepare_two;   // unprepared is two or more, registered beside it
  logic [1:0]  prepare_passed;

  logic        prepare_present;
  logic        prepare_decided;
  logic        prepare_terminal;
  logic        prepare_beyond;
  logic        prepare_rewalked;
  logic        prepare_repeated;
  logic        prepare_once;
  logic        prepare_once_joins;
  logic        prepare_continued;
  logic        prepare_discarded;
  logic [6:0]  prepare_bytes;
  logic [15:0] prepare_reach;
  logic [15:0] prepare_next_back;
  logic [6:0]  next_bytes;
  logic [15:0] next_reach;
  logic        next_rewalked;    // the next beat is decided and needs a re-walk
  logic        next_covered;     // the next beat is decided, needs nothing after its own run and ends it
  logic [7:0]  prepare_extent;   // extent of the entry, 128 for 128 bytes or more
  logic [7:0]  repeat_bytes;     // prepare_extent, registered for the repeat runs
  logic [7:0]  repeat_reach;     // bytes of the repeat runs up to and including the next one
  logic        repeat_done;
  logic        repeat_joins;

  assign prepare_next_select = rotate(prepare_select, 1);
  assign prepare_present     = prepare_owed & |(allocated & present & prepare_select);
  assign prepare_decided     = |(decided & prepare_select);
  assign prepare_terminal    = |(terminal & prepare_select);
  assign prepare_beyond      = |(beyond & prepare_select);
  assign prepare_rewalked    = |(beyond & ~whole_node & prepare_select);
  assign prepare_repeated    = |(beyond & whole_node & prepare_select);
  assign prepare_once        = |(repeat_once & prepare_select);
  assign prepare_once_joins  = |(repeat_joins_next & prepare_select) & ~prepare_terminal;
  assign prepare_continued   = |(continued & prepare_select);
  assign prepare_discarded   = |(discarded & prepare_select);
  assign prepare_bytes       = bytes_at(prepare_select);
  assign prepare_reach       = reach_at(prepare_select);
  assign prepare_next_back   = back_at(prepare_next_select);
  assign next_bytes          = bytes_at(prepare_next_select);
  assign next_reach          = reach_at(prepare_next_select);
  assign next_rewalked       = |(decided & beyond & ~whole_node & prepare_next_select);
  assign next_covered        = |(decided & ~beyond & ~continued & (terminal | fills_beat) & prepare_next_select);

  assign prepare_extent      = extent_at(prepare_select);

  assign segment_space     = (segment_used + {2'd0, read_valid} + {2'd0, build_valid}) < 3'(SEGMENTS);
  assign taken_rest        = rest_next ? next_rest : prepare_rest;
  assign taken_gap         = rest_next ? next_gap : prepare_gap;
  assign rewalk_done       = take_reach >= {9'd0, taken_rest};
  assign rewalk_joins      = ~prepare_terminal
                           & sum_is({1'b0, take_reach}, {1'b0, prepare_next_back}, {10'd0, taken_gap});
  assign spec_joins        = sum_is({1'b0, take_reach}, {1'b0, spec_back}, {10'd0, taken_rest - 7'd1});
  assign repeat_done       = repeat_reach >= {1'b0, prepare_rest};
  assign repeat_joins      = ~prepare_terminal & (prepare_next_back[15:7] == 9'd0)
                           & sum_is({9'd0, repeat_reach}, {10'd0, prepare_next_back[6:0]}, {10'd0, prepare_gap});

  logic after_ready;
  logic after_simple;
  logic after_fresh;
  logic rewalk_ready_now;

  assign after_ready      = prepare_decided;
  assign after_simple     = ~prepare_beyond & ~prepare_continued;
  assign after_fresh      = |((terminal | fills_beat) & prepare_select);
  assign rewalk_ready_now = take_present & segment_space
                          & (rewalk_done | rewalk_joins | take_spec | (take_pair & ~take_checked & spec_joins)
                             | (take_checked & ~take_late) | ~chain_valid);

  always_comb begin
    prepare_push           = 1'b0;
    prepare_use_rewalk     = 1'b0;
    prepare_from_start     = 1'b0;
    prepare_repeat         = 1'b0;
    prepare_discard        = 1'b0;
    prepare_advance        = 1'b0;
    prepare_fresh          = 1'b1;
    prepare_spec           = 1'b0;
    chain_issue            = 1'b0;
    case (prepare_state)
      P_OWN: begin
        if (prepare_present && segment_space) begin
          prepare_push    = 1'b1;
          prepare_discard = prepare_discarded;
          if (prepare_discarded || (after_ready && after_simple)) begin
            prepare_advance = 1'b1;
            prepare_fresh   = prepare_discarded | after_fresh;
          end
        end
      end
      P_AFTER: begin
        if (after_ready && after_simple) begin
          prepare_advance = 1'b1;
          prepare_fresh   = after_fresh;
        end else if (after_ready && prepare_continued && segment_space) begin
          prepare_push           = 1'b1;
          prepare_from_start     = 1'b1;
          prepare_advance        = 1'b1;
          prepare_fresh          = 1'b0;
        end else if (after_ready && prepare_repeated && segment_space) begin
          prepare_push           = 1'b1;
          prepare_from_start     = 1'b1;
          prepare_repeat         = 1'b1;
          prepare_advance        = prepare_once;
        end
      end
      P_REWALK: begin
        if (rewalk_ready_now) begin
          prepare_push       = 1'b1;
          prepare_use_rewalk = 1'b1;
          if (take_spec) begin
            prepare_from_start = 1'b1;
            prepare_spec       = 1'b1;
            prepare_advance    = 1'b1;
            prepare_fresh      = 1'b1;
          end else if (rewalk_done) begin
            prepare_advance = 1'b1;
            prepare_fresh   = 1'b1;
          end else if (take_checked && !take_late) begin
            // the second entry holds the run from the end of this one
          end else if (!rewalk_joins && !(take_pair && !take_checked && spec_joins)) begin
            chain_issue = 1'b1;
          end
        end
      end
      P_CONTINUE: begin
        if (segment_space) begin
          prepare_push           = 1'b1;
          prepare_from_start     = 1'b1;
          prepare_advance        = 1'b1;
          prepare_fresh          = 1'b0;
        end
      end
      P_REPEAT: begin
        if (segment_space) begin
          prepare_push       = 1'b1;
          prepare_from_start = 1'b1;
          prepare_repeat     = 1'b1;
          if (repeat_done) begin
            prepare_advance = 1'b1;
            prepare_fresh   = 1'b1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // An advance that leaves the next beat's run prepared passes that beat too where it needs nothing more
  // and its successor starts afresh, so the beat costs no cycle without a run. The next entry's flags are
  // read only where it has been pushed since the stage last passed it.
  assign prepare_skip   = prepare_advance & ~prepare_fresh & prepare_two & next_covered;
  assign prepare_passed = prepare_skip ? 2'd2 : {1'b0, prepare_advance};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_state  <= P_OWN;
      prepare_select <= RESULTS'(1);
    end else begin
      if (prepare_skip) begin
        prepare_select <= rotate(prepare_select, 2);
        prepare_state  <= P_OWN;
      end else if (prepare_advance) begin
        prepare_select <= prepare_next_select;
        prepare_state  <= prepare_fresh ? P_OWN : next_rewalked ? P_REWALK : P_AFTER;
      end else begin
        case (prepare_state)
          P_OWN: begin
            if (prepare_push) begin
              prepare_state <= (after_ready && prepare_repeated) ? P_REPEAT
                             : (after_ready && prepare_rewalked) ? P_REWALK
                             : P_AFTER;
            end
          end
          P_AFTER: begin
            if (after_ready && prepare_rewalked) begin
              prepare_state <= P_REWALK;
            end else if (prepare_repeat) begin
              prepare_state <= prepare_once_joins ? P_CONTINUE : P_REPEAT;
            end
          end
          P_REWALK: begin
            // after the first entry of a pair, the second entry is taken next
            if (prepare_push && !chain_issue && !take_pair) begin
              prepare_state <= P_CONTINUE;
            end
          end
          P_REPEAT: begin
            if (prepare_push && repeat_joins) begin
              prepare_state <= P_CONTINUE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  logic [SLOT_BITS:0] unprepared_next;
  logic [SLOT_BITS:0] unprepared_pushed;
  logic               owed_next;
  logic               two_next;

  // The sums for each pass count are formed ahead of the late advance, which only selects
  assign unprepared_pushed = unprepared + COUNT_BITS'(push);
  assign unprepared_next   = prepare_skip ? unprepared_pushed - COUNT_BITS'(2)
                           : prepare_advance ? unprepared_pushed - COUNT_BITS'(1)
                           : unprepared_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unprepared   <= '0;
      prepare_owed <= 1'b0;
      prepare_two  <= 1'b0;
    end else begin
      unprepared   <= unprepared_next;
      prepare_owed <= owed_next;
      prepare_two  <= two_next;
    end
  end

  // The flags select among bounds formed from the count ahead of the late advance
  always_comb begin
    case (prepare_passed)
      2'd1: begin
        owed_next = push | (unprepared >= COUNT_BITS'(2));
        two_next  = push ? (unprepared >= COUNT_BITS'(2)) : (unprepared >= COUNT_BITS'(3));
      end
      2'd2: begin
        owed_next = push | (unprepared >= COUNT_BITS'(3));
        two_next  = push ? (unprepared >= COUNT_BITS'(3)) : (unprepared >= COUNT_BITS'(4));
      end
      default: begin
        owed_next = push | (unprepared >= COUNT_BITS'(1));
        two_next  = push ? (unprepared >= COUNT_BITS'(1)) : (unprepared >= COUNT_BITS'(2));
      end
    endcase
  end

  // The run counts are read only in P_REWALK and P_REPEAT. They load in every cycle of P_OWN and P_AFTER,
  // from which both are entered, and at every re-walk or repeat run, without the late advance and decision
  // terms. A continuation into a beat that is decided as needing a re-walk enters P_REWALK at once, so the
  // next beat's counts are kept beside them, loaded in every cycle outside P_REWALK, and P_REWALK reads
  // those until its first run where an advance entered it. The repeat runs count up in repeat_reach and
  // leave the beat's counts as they were loaded. P_AFTER enters P_REPEAT only after it has prepared the first repeat run
  // itself, so there the count starts at two runs. The doubled extent is used only below 128 bytes,
  // because a larger extent reaches the end of the beat in one repeat run.
  always_ff @(posedge clk) begin
    if (prepare_state != P_REWALK) begin
      next_rest <= next_bytes - next_reach[6:0];
      next_gap  <= 7'd64 - next_reach[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rest_next <= 1'b0;
    end else if (prepare_advance) begin
      rest_next <= 1'b1;
    end else if (prepare_state != P_REWALK || prepare_push) begin
      rest_next <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_rest <= 7'd0;
      prepare_gap  <= 7'd0;
      repeat_bytes <= 8'd0;
      repeat_reach <= 8'd0;
    end else if (prepare_state == P_OWN || prepare_state == P_AFTER) begin
      prepare_rest <= prepare_bytes - prepare_reach[6:0];
      prepare_gap  <= 7'd64 - prepare_reach[6:0];
      repeat_bytes <= prepare_extent;
      repeat_reach <= (prepare_state == P_OWN) ? prepare_extent : {prepare_extent[6:0], 1'b0};
    end else if (prepare_state == P_REWALK && prepare_push) begin
      prepare_rest <= taken_rest - take_reach[6:0];
      prepare_gap  <= taken_gap - take_reach[6:0];
    end else if (prepare_state == P_REPEAT && prepare_push) begin
      repeat_reach <= repeat_reach + repeat_bytes;
    end
  end

  // SEGMENT READ
  // The prepare stage decides in one cycle, the next one reads the entry of the run, from the result
  // queue or the re-walk buffer, and registers the fields that the build needs, and the segment is built
  // from those registers in the third. Every kind of run passes the same read port, so a re-walk run
  // can follow its beat's own run in the next cycle.
  logic [READS-1:0]   read_select_next;  // one-hot over the result queue and the re-walk buffer
  logic               read_rewalk;
  logic               read_from_start;
  logic               read_repeat;
  logic               read_discard;
  logic               read_spec;
  logic               build_carried;  // the element follows the segment built before (re-walk or repeat run)
  logic               build_spec;
  logic               build_from_start;
  logic               build_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      build_valid <= 1'b0;
    end else begin
      read_valid  <= prepare_push;
      build_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_rewalk      <= prepare_use_rewalk;
    read_from_start  <= prepare_from_start;
    read_repeat      <= prepare_repeat;
    read_discard     <= prepare_discard;
    read_spec        <= prepare_spec;
    build_carried    <= read_valid & (read_rewalk | read_repeat);
    build_spec       <= read_valid & read_spec;
    build_from_start <= read_valid & read_from_start;
    build_discard    <= read_valid & read_discard;
  end

  always_comb begin
    if (prepare_state == P_REWALK) begin
      read_select_next = {take_select, RESULTS'(0)};
    end else if ((prepare_state == P_AFTER && !prepare_repeated) || prepare_state == P_CONTINUE) begin
      read_select_next = {REWALKS'(0), prepare_next_select};
    end else begin
      read_select_next = {REWALKS'(0), prepare_select};
    end
  end

  // The select is held in eight copies, each reading its own share of the field bits, because a single
  // copy drives some 270 bits and its buffer tree alone takes half the cycle. The keep attribute
  // stops synthesis from merging the copies.
  localparam int READ_COPIES = 8;
  localparam int READ_SHARE  = ($bits(stored_t) + READ_COPIES - 1) / READ_COPIES;

  logic [READS-1:0] read_select [READ_COPIES];

  for (genvar c = 0; c < READ_COPIES; c++) begin : g_read_select
    logic [READS-1:0] select_q;

    (* keep *)
    always_ff @(posedge clk) begin
      select_q <= read_select_next;
    end

    assign read_select[c] = select_q;
  end

  stored_t read_entry;
  stored_t rewalk_read;

  // Copy c reads field bits c * READ_SHARE and up
  logic [READ_COPIES*READ_SHARE-1:0] read_mask [READS];

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      for (int c = 0; c < READ_COPIES; c++) begin
        read_mask[i][c*READ_SHARE +: READ_SHARE] = {READ_SHARE{read_select[c][i]}};
      end
    end
  end

  // A re-walk result has no element of its own, so its element field is left out of the read
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < RESULTS; i++) begin
      read_entry = read_entry | (entry[i].stored & read_mask[i][$bits(stored_t)-1:0]);
    end
    for (int i = 0; i < REWALKS; i++) begin
      rewalk_read         = rewalk_entry[i].stored;
      rewalk_read.element = 64'd0;
      read_entry          = read_entry | (rewalk_read & read_mask[RESULTS+i][$bits(stored_t)-1:0]);
    end
  end

  build_t build_in;

  always_comb begin
    build_in.stride      = read_entry.stride;
    build_in.element     = read_entry.element;
    build_in.step        = read_entry.step | read_repeat;  // a repeat run is always in the next element
    build_in.slot_left   = read_entry.slot_left;
    build_in.slot_offset = read_entry.slot_offset;
    build_in.run_end     = read_entry.run_end;
    build_in.run_start   = read_entry.run_start;
    build_in.slot        = read_entry.slot;
    build_in.low         = read_entry.low;
    build_in.length      = read_entry.length;
    for (int k = 0; k < 4; k++) begin
      build_in.filled[k] = read_entry.length[16*k +: 16] != 16'd0;
    end
  end

  build_t build_entry;
  logic   build_clk;

  clock_gate u_build_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  always_ff @(posedge build_clk) begin
    build_entry <= build_in;
  end

  // RE-WALK AND REPEAT ELEMENT
  // Re-walks carry no address. Their element is the beat's own, plus one stride for each re-walk that
  // stepped into the next element, so the build stage keeps the element of the segment it built last,
  // and that element plus its stride. A repeat run is always one element on from the segment before
  // it. A re-walk or repeat segment can be built in the next cycle. A pair's second entry was walked
  // from the beat's own element, and its elements are at least 64 bytes, so its beat steps at most once:
  // it steps only where no run of the beat before it has.
  logic [63:0] prepare_element;
  logic        beat_stepped;   // a run of this beat after its own one stepped into the next element
  logic        carried_step;
  logic [16:0] stepped_low;
  logic [47:0] stepped_high;
  logic [63:0] stepped_element;
  logic [63:0] source_element;
  logic [5:0]  source_line_byte;

  assign carried_step     = build_entry.step & ~(build_spec & beat_stepped);
  assign stepped_element  = {stepped_low[16] ? stepped_high : prepare_element[63:16], stepped_low[15:0]};
  assign source_element   = ~build_carried ? build_entry.element
                          : carried_step ? stepped_element
                          : prepare_element;
  assign source_line_byte = ~build_carried ? build_entry.element[5:0]
                          : carried_step ? stepped_low[5:0]
                          : prepare_element[5:0];

  // The upper part steps by one, and each source is stepped ahead of the source select
  (* keep *) logic [47:0] entry_high_next;
  (* keep *) logic [47:0] prepare_high_next;
  (* keep *) logic [47:0] stepped_high_next;
  logic [47:0]            source_high_next;

  assign entry_high_next   = build_entry.element[63:16] + 48'd1;
  assign prepare_high_next = prepare_element[63:16] + 48'd1;
  assign stepped_high_next = stepped_high + 48'd1;
  assign source_high_next  = ~build_carried ? entry_high_next
                           : carried_step && stepped_low[16] ? stepped_high_next
                           : prepare_high_next;

  always_ff @(posedge clk) begin
    if (build_valid) begin
      prepare_element <= source_element;
      stepped_low     <= {1'b0, source_element[15:0]} + {1'b0, build_entry.stride};
      stepped_high    <= source_high_next;
      beat_stepped    <= build_carried & (beat_stepped | carried_step);
    end
  end

  // SEGMENT BUILD
  segment_t    built;
  logic [1:0]  source_lower;
  logic [3:0]  in_run;
  logic [1:0]  first_slot;
  logic [1:0]  run_first;
  logic [5:0]  slot_low;
  logic [15:0] first_left;
  logic [5:0]  first_dst;
  logic [6:0]  first_room;
  logic [27:0] block_room;

  assign source_lower = build_from_start ? build_entry.run_start : build_entry.slot;
  assign slot_low     = build_entry.low[21*build_entry.slot +: 6];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_run[k] = (2'(k) >= source_lower) & (3'(k) < build_entry.run_end) & build_entry.filled[k];
      block_room[7*k +: 7] = line_room(source_line_byte + build_entry.low[21*k +: 6]);
    end
  end

  always_comb begin
    run_first = build_entry.slot;
    for (int k = 3; k >= 0; k--) begin
      if (in_run[k]) begin
        run_first = 2'(k);
      end
    end
    first_slot = build_from_start ? run_first : build_entry.slot;
  end

  // The walk point of an own or re-walk run is slot_left bytes before its slot end
  assign first_left = build_from_start ? build_entry.length[16*run_first +: 16] : build_entry.slot_left;
  assign first_dst  = source_line_byte + slot_low + build_entry.slot_offset[5:0];
  assign first_room = build_from_start ? block_room[7*run_first +: 7] : line_room(first_dst);

  // Relative address of the first piece, formed for both kinds of run before the select
  logic [21:0] point_relative;
  logic [20:0] start_low;

  assign point_relative = {1'b0, build_entry.low[21*build_entry.slot +: 21]} + {6'd0, build_entry.slot_offset};
  assign start_low      = build_entry.low[21*run_first +: 21];

  always_comb begin
    built.discard = build_discard;
    built.element = source_element;
    built.low     = build_entry.low;
    built.length  = build_entry.length;
    built.room    = block_room;
    for (int k = 0; k < 4; k++) begin
      built.next[3*k +: 3] = 3'b100;
      for (int n = 3; n > k; n--) begin
        if (in_run[n]) begin
          built.next[3*k +: 3] = 3'(n);
        end
      end
    end
    built.start.slot        = first_slot;
    built.start.slot_select = 4'b0001 << first_slot;
    built.start.relative    = build_from_start ? {1'b0, start_low} : point_relative;
    built.start.left        = first_left;
    built.start.room        = first_room;
    built.start.limit       = first_limit(first_left, first_room);
    built.start.last        = ends_within(first_left, first_room);
  end

  // SEGMENT QUEUE
  // Entry 0 is the segment of the piece loop. Entries move down when it ends, and the data select
  // follows from the count alone, so the loop's end decision only drives the clock gate enables.
  segment_t   segment [SEGMENTS];
  logic       segment_pop;
  logic [2:0] segment_base;  // entries that stay after the pop
  logic [SEGMENTS-1:0] segment_load;
  segment_t   segment_in [SEGMENTS];

  assign segment_base = segment_used - {2'd0, segment_pop};

  for (genvar i = 0; i < SEGMENTS; i++) begin : g_segment
    logic segment_clk;

    assign segment_load[i] = (segment_pop & (segment_used > 3'(i)))
                           | (build_valid & (segment_base == 3'(i)));

    if (i < SEGMENTS - 1) begin : g_shift
      assign segment_in[i] = (segment_used > 3'(i + 1)) ? segment[i + 1] : built;
    end else begin : g_last
      assign segment_in[i] = built;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (segment_load[i]),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    segment_t segment_q;

    always_ff @(posedge segment_clk) begin
      segment_q <= segment_in[i];
    end

    assign segment[i] = segment_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_used <= 3'd0;
      segment_none <= 1'b1;
    end else begin
      segment_used <= segment_used + {2'd0, build_valid} - {2'd0, segment_pop};
      segment_none <= ~build_valid & (segment_none | ((segment_used == 3'd1) & segment_pop));
    end
  end

  // PIECE LOOP
  logic        run_discard;
  logic [63:0] run_element;
  logic [83:0] run_low;
  logic [27:0] run_room;
  logic [63:0] run_length;
  logic [11:0] run_next;
  position_t   at;
  position_t   at_next;
  logic [RESULTS-1:0] beat_select;  // one-hot beat of the next piece
  logic [6:0]  beat_pos;
  logic [6:0]  beat_rest;           // bytes of the beat from beat_pos on
  logic [7:0]  beat_window;         // beat_rest plus the bytes of the next beat
  logic        beat_known;
  logic        beat_terminal;
  logic        next_known;

  logic [RESULTS-1:0] select_1;
  logic [RESULTS-1:0] select_2;
  logic [RESULTS-1:0] select_3;
  logic [6:0]  bytes_0;
  logic [6:0]  bytes_1;
  logic [6:0]  bytes_2;
  logic [6:0]  bytes_3;
  logic [RESULTS-1:0] ends;

  logic        spans;
  logic        cut;
  logic        need_known;
  logic [6:0]  len;
  logic [1:0]  release_count;
  logic        run_end;
  logic        loop_go;
  logic        out_space;
  logic [1:0]  out_used;
  logic        out_none;  // out_used is zero, registered beside it for the status outputs
  logic [2:0]  next_slot;
  piece_t      piece;

  assign run_discard = segment[0].discard;
  assign run_element = segment[0].element;
  assign run_low     = segment[0].low;
  assign run_room    = segment[0].room;
  assign run_length  = segment[0].length;
  assign run_next    = segment[0].next;
  assign select_1 = rotate(beat_select, 1);
  assign select_2 = rotate(beat_select, 2);
  assign select_3 = rotate(beat_select, 3);
  assign bytes_0  = bytes_at(beat_select);
  assign bytes_1  = bytes_at(select_1);
  assign bytes_2  = bytes_at(select_2);
  assign bytes_3  = bytes_at(select_3);
  assign ends     = last_flag | terminal;

  assign out_space = out_used != 2'd2;
  assign spans     = at.limit > beat_rest;
  assign cut       = spans & ~beat_terminal & ({1'b0, at.limit} < beat_window);

  always_comb begin
    if (run_discard) begin
      len           = 7'd0;
      release_count = 2'd1;
      need_known    = 1'b0;
    end else if (!spans) begin
      len           = at.limit;
      release_count = {1'b0, at.limit == beat_rest};
      need_known    = at.limit == beat_rest;
    end else if (beat_terminal) begin
      len           = beat_rest;
      release_count = 2'd1;
      need_known    = 1'b1;
    end else if (!cut) begin
      len           = beat_window[6:0];
      release_count = 2'd2;
      need_known    = 1'b1;
    end else begin
      len           = at.limit;
      release_count = 2'd1;
      need_known    = 1'b1;
    end
  end

  always_comb begin
    next_slot = 3'd0;
    for (int k = 0; k < 4; k++) begin
      next_slot = next_slot | (run_next[3*k +: 3] & {3{at.slot_select[k]}});
    end
  end

  // A run goes on only after a piece of at.limit bytes, which ends at the block end or at the line end
  assign run_end     = run_discard | (at.last & next_slot[2])
                     | ((release_count != 2'd0) & beat_terminal)
                     | (release_count == 2'd2);
  // A piece that releases the next beat waits until that beat is decided, so its entry is not freed ahead of the decider
  assign loop_go     = (segment_used != 3'd0) & out_space & (~need_known | beat_known)
                     & ((release_count != 2'd2) | next_known);
  assign segment_pop = loop_go & run_end;

  // Next place: the next block of the run, or the next line of this block
  logic [15:0] next_length;
  logic [6:0]  next_room;
  logic [20:0] next_low;
  logic [15:0] line_left;

  assign next_length = run_length[16*next_slot[1:0] +: 16];
  assign next_room   = run_room[7*next_slot[1:0] +: 7];
  assign next_low    = run_low[21*next_slot[1:0] +: 21];
  assign line_left   = at.left - {9'd0, at.room};

  always_comb begin
    if (at.last) begin
      at_next.slot        = next_slot[1:0];
      at_next.slot_select = 4'b0001 << next_slot[1:0];
      at_next.relative    = {1'b0, next_low};
      at_next.left        = next_length;
      at_next.room        = next_room;
      at_next.limit       = first_limit(next_length, next_room);
      at_next.last        = ends_within(next_length, next_room);
    end else begin
      at_next.slot        = at.slot;
      at_next.slot_select = at.slot_select;
      at_next.relative    = at.relative + {15'd0, at.room};
      at_next.left        = line_left;
      at_next.room        = 7'd64;
      at_next.limit       = first_limit(line_left, 7'd64);
      at_next.last        = ends_within(line_left, 7'd64);
    end
  end

  logic at_load;
  logic at_clk;

  assign at_load = loop_go | segment_load[0];

  clock_gate u_at_gate (
    .clk         (clk),
    .enable      (at_load),
    .test_enable (scan_en),
    .gated_clk   (at_clk)
  );

  always_ff @(posedge at_clk) begin
    if (run_end || segment_used == 3'd0) begin
      at <= segment_in[0].start;
    end else begin
      at <= at_next;
    end
  end

  // Beat place and its byte counts, kept one cycle ahead. A beat is used only long after its push, so
  // counts read from an entry in the cycle after its push are never used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_select <= RESULTS'(1);
      beat_pos    <= 7'd0;
    end else if (loop_go) begin
      case (release_count)
        2'd0: begin
          beat_pos <= beat_pos + at.limit;
        end
        2'd1: begin
          beat_select <= select_1;
          beat_pos    <= cut ? at.limit - beat_rest : 7'd0;
        end
        default: begin
          beat_select <= select_2;
          beat_pos    <= 7'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!loop_go) begin
      beat_rest     <= bytes_0 - beat_pos;
      beat_window   <= {1'b0, bytes_0 - beat_pos} + {1'b0, bytes_1};
      beat_known    <= |(decided & beat_select);
      next_known    <= |(decided & select_1);
      beat_terminal <= |(ends & beat_select);
    end else begin
      case (release_count)
        2'd0: begin
          beat_rest     <= beat_rest - at.limit;
          beat_window   <= beat_window - {1'b0, at.limit};
          beat_known    <= |(decided & beat_select);
          next_known    <= |(decided & select_1);
          beat_terminal <= |(ends & beat_select);
        end
        2'd1: begin
          if (cut) begin
            beat_rest   <= beat_window[6:0] - at.limit;
            beat_window <= beat_window - {1'b0, at.limit} + {1'b0, bytes_2};
          end else begin
            beat_rest   <= bytes_1;
            beat_window <= {1'b0, bytes_1} + {1'b0, bytes_2};
          end
          beat_known    <= |(decided & select_1);
          next_known    <= |(decided & select_2);
          beat_terminal <= |(ends & select_1);
        end
        default: begin
          beat_rest     <= bytes_2;
          beat_window   <= {1'b0, bytes_2} + {1'b0, bytes_3};
          beat_known    <= |(decided & select_2);
          next_known    <= |(decided & select_3);
          beat_terminal <= |(ends & select_2);
        end
      endcase
    end
  end

  // Piece address: the element plus the relative address. The sums are split with carry selects, and
  // the parts are kept, because otherwise synthesis chains the carries into one long path.
  (* keep *) logic [11:0] sum_low;
  (* keep *) logic [11:0] sum_middle;
  (* keep *) logic [11:0] sum_middle_next;
  (* keep *) logic [41:0] element_next;
  logic [11:0] middle;
  logic [22:0] address_low;

  assign sum_low         = {1'b0, run_element[10:0]} + {1'b0, at.relative[10:0]};
  assign sum_middle      = {1'b0, run_element[21:11]} + {1'b0, at.relative[21:11]};
  assign sum_middle_next = {1'b0, run_element[21:11]} + {1'b0, at.relative[21:11]} + 12'd1;
  assign element_next    = run_element[63:22] + 42'd1;
  assign middle          = sum_low[11] ? sum_middle_next : sum_middle;
  assign address_low     = {middle, sum_low[10:0]};

  logic [8:0] beat_number;

  always_comb begin
    beat_number = 9'd0;
    for (int i = 0; i < RESULTS; i++) begin
      beat_number = beat_number | (entry_beat[i] & {9{beat_select[i]}});
    end
  end

  always_comb begin
    piece.line          = {address_low[22] ? element_next : run_element[63:22], address_low[21:6]};
    piece.dst           = run_discard ? 6'd0 : address_low[5:0];
    piece.len           = len;
    piece.beat          = beat_number;
    piece.src           = beat_pos[5:0];
    piece.release_count = release_count;
  end

  // PIECE QUEUE
  piece_t out [2];
  logic   out_write;
  logic   out_read;
  logic   out_pop;
  piece_t out_head;

  for (genvar i = 0; i < 2; i++) begin : g_out
    logic out_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (loop_go & (out_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    piece_t out_q;

    always_ff @(posedge out_clk) begin
      out_q <= piece;
    end

    assign out[i] = out_q;
  end

  assign out_head = out[out_read];
  assign out_pop  = piece_valid & piece_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_read  <= 1'b0;
      out_used  <= 2'd0;
      out_none  <= 1'b1;
    end else begin
      if (loop_go) begin
        out_write <= ~out_write;
      end
      if (out_pop) begin
        out_read <= ~out_read;
      end
      out_used <= out_used + {1'b0, loop_go} - {1'b0, out_pop};
      out_none <= ~loop_go & (out_none | ((out_used == 2'd1) & out_pop));
    end
  end

  assign piece_valid   = out_used != 2'd0;
  assign piece_line    = out_head.line;
  assign piece_dst     = out_head.dst;
  assign piece_len     = out_head.len;
  assign piece_beat    = out_head.beat;
  assign piece_src     = out_head.src;
  assign piece_release = out_head.release_count;

  assign freed = out_pop ? out_head.release_count : 2'd0;

  // RE-WALK REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      chain_valid <= 1'b0;
      pair_valid  <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      if (rewalk_valid && rewalk_ready) begin
        if (chain_valid) begin
          chain_valid <= 1'b0;
        end else if (arrive_valid) begin
          arrive_valid <= 1'b0;
        end else if (pair_valid) begin
          pair_valid <= 1'b0;
        end else begin
          early_valid <= 1'b0;
        end
      end
      if (decide_go && decide_rewalk) begin
        early_valid <= 1'b1;
      end
      if (decide_go && decide_rewalk && decide_spec) begin
        pair_valid <= 1'b1;
      end
      if (arrive_load) begin
        arrive_valid <= 1'b1;
      end
      if (chain_issue) begin
        chain_valid <= 1'b1;
      end
    end
  end

  // Copies of the request flags for the idle and empty outputs. The flags themselves drive the walk
  // front's selects, and behind their buffer tree the idle paths to the fill unit and the status were
  // the longest of the placement.
  logic early_held;
  logic chain_held;
  logic pair_held;
  logic arrive_held;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_held <= 1'b0;
      chain_held <= 1'b0;
      pair_held  <= 1'b0;
      arrive_held <= 1'b0;
    end else begin
      if (rewalk_valid && rewalk_ready) begin
        if (chain_valid) begin
          chain_held <= 1'b0;
        end else if (arrive_valid) begin
          arrive_held <= 1'b0;
        end else if (pair_valid) begin
          pair_held <= 1'b0;
        end else begin
          early_held <= 1'b0;
        end
      end
      if (decide_go && decide_rewalk) begin
        early_held <= 1'b1;
      end
      if (decide_go && decide_rewalk && decide_spec) begin
        pair_held <= 1'b1;
      end
      if (arrive_load) begin
        arrive_held <= 1'b1;
      end
      if (chain_issue) begin
        chain_held <= 1'b1;
      end
    end
  end

  assign rewalk_held = early_held | chain_held | pair_held | arrive_held;

  // Each request is loaded in every cycle in which it is not held or is taken, so it holds the decision
  // that set it. A chain request is issued only while none is held, and its registers then need no enable
  // from the prepare stage's late decision. A pair's two requests are loaded together, and the early one
  // waits behind the pair's second.
  assign early_taken  = early_valid & ~chain_valid & ~arrive_valid & ~pair_valid & rewalk_ready;
  assign pair_taken   = pair_valid & ~chain_valid & ~arrive_valid & rewalk_ready;
  assign arrive_taken = arrive_valid & ~chain_valid & rewalk_ready;

  // A checked pair's first result as it leaves the walker. The run end in the element is the element
  // remainder less the walk point's remainder in the node, plus the sum at the run's last slot, all of them
  // registers of the walker's last stage.
  logic        arrive_check;
  logic [6:0]  arrive_rest;
  logic [16:0] arrive_end_in;

  always_comb begin
    arrive_check = 1'b0;
    arrive_rest  = 7'd0;
    for (int i = 0; i < REWALKS; i++) begin
      arrive_check = arrive_check | (rewalk_check[i] & (result_slot[REWALK_BITS-1:0] == REWALK_BITS'(i)));
      arrive_rest  = arrive_rest | (rewalk_rest[i] & {7{result_slot[REWALK_BITS-1:0] == REWALK_BITS'(i)}});
    end
  end

  assign arrive_need   = result_valid & result_rewalk & arrive_check & (in_reach < {1'b0, arrive_rest});
  assign arrive_load   = arrive_need & (~arrive_valid | arrive_taken);
  assign arrive_end_in = {1'b0, result_element_rem - in_rem} + {1'b0, in_sum[2'(in_end - 3'd1)]};

  always_ff @(posedge clk) begin
    if (!early_valid || early_taken) begin
      early_slot    <= rewalk_alloc;
      early_shape   <= {decide_entry.extent, decide_entry.root, decide_entry.stored.stride};
      early_end     <= decide_end;
    end
    if (!arrive_valid || arrive_taken) begin
      arrive_slot   <= rewalk_step_next(result_slot[REWALK_BITS-1:0]);
      arrive_shape  <= {result_extent, result_root, result_stride};
      arrive_end    <= arrive_end_in;
    end
    if (!pair_valid || pair_taken) begin
      pair_slot     <= rewalk_step_next(rewalk_alloc);
      pair_shape    <= {decide_entry.extent, decide_entry.root, decide_entry.stored.stride};
      pair_end      <= end_out[2];
    end
    if (!chain_valid) begin
      chain_slot    <= take_late ? rewalk_step_next(rewalk_take) : rewalk_take;
      chain_shape   <= {rewalk_entry[take_index].extent, rewalk_entry[take_index].root,
                        rewalk_entry[take_index].stored.stride};
      chain_end     <= end_out[1];
    end
  end

  // A run's end at the element end continues in the next element at remainder 0. A pair's second request,
  // at the beat's last byte, lies at most one element on, so past the element end its remainder is the
  // end less the extent. Each request's step and remainder are formed from its own registers, ahead of
  // the select.
  logic [39:0] request_shape;
  logic        chain_over;
  logic        arrive_over;
  logic        pair_over;
  logic        early_over;
  logic [16:0] pair_past;

  assign chain_over = chain_end >= {1'b0, chain_shape[39:24]};
  assign pair_over  = pair_end >= {1'b0, pair_shape[39:24]};
  assign arrive_over = arrive_end >= {1'b0, arrive_shape[39:24]};
  assign early_over = early_end >= {1'b0, early_shape[39:24]};
  assign pair_past  = pair_end - {1'b0, pair_shape[39:24]};

  assign request_shape  = chain_valid ? chain_shape : arrive_valid ? arrive_shape : pair_valid ? pair_shape : early_shape;

  assign rewalk_valid   = chain_valid | arrive_valid | pair_valid | early_valid;
  assign rewalk_slot    = chain_valid ? chain_slot : arrive_valid ? arrive_slot : pair_valid ? pair_slot : early_slot;
  assign rewalk_step    = chain_valid ? chain_over : arrive_valid ? arrive_over : pair_valid ? pair_over : early_over;
  assign rewalk_rem     = chain_valid ? (chain_over ? 16'd0 : chain_end[15:0])
                        : arrive_valid ? (arrive_over ? 16'd0 : arrive_end[15:0])
                        : pair_valid ? (pair_over ? pair_past[15:0] : pair_end[15:0])
                        : (early_over ? 16'd0 : early_end[15:0]);
  assign rewalk_root    = request_shape[23:16];
  assign rewalk_stride  = request_shape[15:0];
  assign rewalk_extent  = request_shape[39:24];

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head           <= '0;
      tail           <= '0;
      used           <= '0;
      decide_next    <= SLOT_BITS'(1);
      decide_select  <= RESULTS'(1);
      allocated      <= '0;
      hit            <= '0;
      present        <= '0;
      discarded      <= '0;
      decided        <= '0;
      terminal       <= '0;
      beyond         <= '0;
      continued      <= '0;
      rewalk_present <= '0;
      rewalk_alloc   <= '0;
      rewalk_take    <= '0;
      take_select    <= REWALKS'(1);
      rewalk_used    <= '0;
      rewalk_pair    <= '0;
      rewalk_spec    <= '0;
      rewalk_check   <= '0;
      rewalk_wait    <= '0;
      rewalk_late    <= '0;
      rewalk_none    <= 1'b1;
    end else begin
      used <= used_next;

      if (freed != 2'd0) begin
        allocated[head] <= 1'b0;
        head            <= wrap(head, freed);
      end
      if (freed == 2'd2) begin
        allocated[wrap(head, 2'd1)] <= 1'b0;
      end

      if (push) begin
        tail            <= wrap(tail, 2'd1);
        allocated[tail] <= 1'b1;
        hit[tail]       <= 1'b0;
        present[tail]   <= 1'b0;
        discarded[tail] <= 1'b0;
        decided[tail]   <= 1'b0;
        terminal[tail]  <= 1'b0;
        beyond[tail]    <= 1'b0;
        continued[tail] <= 1'b0;
      end

      if (hit_mark) begin
        hit[hit_slot] <= 1'b1;
      end
      if (discard_mark) begin
        present[discard_slot]   <= 1'b1;
        discarded[discard_slot] <= 1'b1;
      end
      if (result_valid && !result_rewalk) begin
        present[result_slot] <= 1'b1;
      end

      if (decide_go) begin
        decide_next   <= wrap(decide_next, 2'd1);
        decide_select <= decide_next_select;
        for (int i = 0; i < RESULTS; i++) begin
          if (decide_select[i]) begin
            decided[i]   <= 1'b1;
            terminal[i]  <= decide_terminal;
            beyond[i]    <= decide_beyond;
            continued[i] <= decide_continue;
          end
        end
      end

      if (result_valid && result_rewalk) begin
        rewalk_present[result_slot[REWALK_BITS-1:0]] <= 1'b1;
      end
      // A pair whose first run finishes the beat drops its second entry with it
      if (prepare_use_rewalk) begin
        for (int i = 0; i < REWALKS; i++) begin
          if (take_select[i] || (spec_select[i] && rewalk_count_down == 2'd2)) begin
            rewalk_present[i] <= 1'b0;
          end
        end
      end
      if (decide_go && decide_rewalk) begin
        rewalk_alloc                                <= rewalk_step_by(rewalk_alloc, rewalk_count_up);
        rewalk_pair[rewalk_alloc]                   <= decide_pair;
        rewalk_spec[rewalk_alloc]                   <= 1'b0;
        rewalk_check[rewalk_alloc]                  <= decide_pair & ~decide_spec;
        rewalk_wait[rewalk_alloc]                   <= decide_spec;
        rewalk_late[rewalk_alloc]                   <= 1'b0;
        rewalk_pair[rewalk_step_next(rewalk_alloc)] <= 1'b0;
        rewalk_spec[rewalk_step_next(rewalk_alloc)] <= decide_spec;
        rewalk_check[rewalk_step_next(rewalk_alloc)] <= 1'b0;
        rewalk_wait[rewalk_step_next(rewalk_alloc)]  <= 1'b0;
      end
      // A checked pair's first result: the second request goes out now, or waits for the prepare stage
      if (result_valid && result_rewalk && arrive_check) begin
        rewalk_check[result_slot[REWALK_BITS-1:0]] <= 1'b0;
        rewalk_wait[result_slot[REWALK_BITS-1:0]]  <= arrive_load;
        rewalk_late[result_slot[REWALK_BITS-1:0]]  <= arrive_need & ~arrive_load;
      end
      if (rewalk_count_down != 2'd0) begin
        rewalk_take <= rewalk_step_by(rewalk_take, rewalk_count_down);
        take_select <= rotate_rewalk(take_select, rewalk_count_down);
      end
      rewalk_used <= rewalk_used_next;
      rewalk_none <= rewalk_used_next == '0;
    end
  end

  assign rewalk_count_up   = !(decide_go && decide_rewalk) ? 2'd0 : decide_pair ? 2'd2 : 2'd1;
  assign rewalk_count_down = !prepare_use_rewalk ? 2'd0
                           : (take_pair && rewalk_done) ? 2'd2
                           : (chain_issue && !take_late) ? 2'd0
                           : 2'd1;
  assign rewalk_used_next  = rewalk_used + RCOUNT_BITS'(rewalk_count_up) - RCOUNT_BITS'(rewalk_count_down);

  // The rest of a checked pair's beat is kept beside its first entry
  always_ff @(posedge clk) begin
    if (decide_go && decide_rewalk) begin
      rewalk_rest[rewalk_alloc] <= decide_rest;
    end
  end

  // STATUS
  // The counters' zero flags stand for their compares, so the status is a narrow AND of flops.
  assign idle  = out_none & segment_none & ~read_valid & ~build_valid
               & rewalk_none & ~rewalk_held & ((used == '0) | ~present[head]);
  assign empty = (used == '0) & out_none & segment_none & ~read_valid & ~build_valid
               & rewalk_none & ~rewalk_held;

  // ASSERTIONS
  property no_overflow;
    @(posedge clk) disable iff (!rst_n)
      push |-> used < COUNT_BITS'(RESULTS);
  endproperty

  assert property (no_overflow)
    else $error("result queue overflow");

  property rewalk_read_selected;
    @(posedge clk) disable iff (!rst_n)
      read_valid |-> (read_select[0][RESULTS-1:0] == '0) == read_rewalk;
  endproperty

  assert property (rewalk_read_selected)
    else $error("re-walk run read through a stale select");

  property zero_flags_match;
    @(posedge clk) disable iff (!rst_n)
      (segment_none == (segment_used == 3'd0)) && (out_none == (out_used == 2'd0))
      && (rewalk_none == (rewalk_used == '0));
  endproperty

  assert property (zero_flags_match)
    else $error("counter zero flag differs from its count");

  property prepared_entry_pushed;
    @(posedge clk) disable iff (!rst_n)
      (prepare_advance || prepare_state != P_OWN) |-> prepare_owed;
  endproperty

  assert property (prepared_entry_pushed)
    else $error("prepare stage past an entry that was not pushed");

  property owed_flag_matches;
    @(posedge clk) disable iff (!rst_n)
      (prepare_owed == (unprepared != '0)) && (prepare_two == (unprepared >= COUNT_BITS'(2)));
  endproperty

  assert property (owed_flag_matches)
    else $error("prepare count zero flag differs from its count");

  property pair_only_terminal;
    @(posedge clk) disable iff (!rst_n)
      prepare_use_rewalk && take_pair |-> prepare_terminal && !rewalk_joins;
  endproperty

  assert property (pair_only_terminal)
    else $error("pair of re-walk entries taken for a beat that is not terminal");

  property pair_in_order;
    @(posedge clk) disable iff (!rst_n)
      prepare_use_rewalk && take_pair |-> (spec_select & rewalk_pair) == '0 && !take_spec;
  endproperty

  assert property (pair_in_order)
    else $error("first entry of a pair taken with another first entry after it");

  // A checked pair's first entry is taken only after its result has been checked, and its second entry
  // is requested by then or left to the prepare stage
  property checked_before_take;
    @(posedge clk) disable iff (!rst_n)
      prepare_use_rewalk && take_checked |-> (take_select & rewalk_check) == '0
                                          && (rewalk_done || take_late || (take_select & rewalk_wait) != '0);
  endproperty

  assert property (checked_before_take)
    else $error("checked pair taken before its check, or with its second re-walk neither requested nor due");

  // The second entry of a pair is taken only right after its first entry's run joined it
  logic spec_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_due <= 1'b0;
    end else if (prepare_use_rewalk) begin
      spec_due <= take_pair & ~take_checked & spec_joins & ~rewalk_done;
    end
  end

  property spec_after_first;
    @(posedge clk) disable iff (!rst_n)
      prepare_use_rewalk && take_spec |-> spec_due && prepare_terminal;
  endproperty

  assert property (spec_after_first)
    else $error("second entry of a pair taken out of turn");

  property skip_pushed;
    @(posedge clk) disable iff (!rst_n)
      prepare_skip |-> unprepared >= COUNT_BITS'(2);
  endproperty

  assert property (skip_pushed)
    else $error("prepare stage passed a beat that was not pushed");

  property chain_issued_free;
    @(posedge clk) disable iff (!rst_n)
      chain_issue |-> !chain_valid;
  endproperty

  assert property (chain_issued_free)
    else $error("chain request issued while one is held");

endmodule
