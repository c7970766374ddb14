// Result queue in beat order, re-walk decisions and pieces of one host write beat each.
module block_sequencer #(
  parameter int RESULTS = 22,  // result queue entries, one per beat in flight
  parameter int REWALKS = 4    // re-walk result buffer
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
  output logic [4:0]   push_slot,
  output logic [5:0]   used_next,

  // tag compare outcome
  input  logic         hit_mark,
  input  logic [4:0]   hit_slot,
  input  logic         discard_mark,
  input  logic [4:0]   discard_slot,
  input  logic         miss_pending,
  input  logic [4:0]   miss_slot,

  // walk results
  input  logic         result_valid,
  input  logic         result_rewalk,
  input  logic [4:0]   result_slot,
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
  input  logic         rewalk_ready,
  output logic [2:0]   rewalk_slot,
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
  localparam int SEGMENTS    = 3;

  typedef struct packed {
    logic [15:0] extent;
    logic [7:0]  root;
    logic [15:0] stride;
    logic [63:0] element;
    logic        step;
    logic [15:0] element_rem;  // element remainder at the walk point
    logic [15:0] back;         // run bytes before the walk point
    logic [15:0] reach;        // run bytes from the walk point on
    logic [15:0] slot_offset;  // walk point within its slot
    logic [2:0]  run_end;      // first slot after the run
    logic [1:0]  run_start;
    logic [1:0]  slot;
    logic [83:0] low;          // path displacement plus the slot's own, 21 bits a slot
    logic [63:0] length;       // slot lengths
  } result_t;

  typedef struct packed {
    logic        discard;
    logic [63:0] element;
    logic [83:0] low;      // disp_path + disp[k], 21 bits a slot
    logic [23:0] dst;      // host byte of each block start within its line
    logic [63:0] length;   // block lengths
    logic [11:0] next;     // next block of the run, bit 2 set at the run end
    logic [5:0]  dst0;
    logic [15:0] left0;
    logic [15:0] offset0;
    logic [1:0]  slot0;
  } segment_t;

  typedef struct packed {
    logic [57:0] line;
    logic [5:0]  dst;
    logic [6:0]  len;
    logic [8:0]  beat;
    logic [5:0]  src;
    logic [1:0]  release_count;
  } piece_t;

  function automatic logic [4:0] wrap(input logic [4:0] index, input logic [1:0] step);
    logic [5:0] sum;
    sum = {1'b0, index} + {4'd0, step};
    if (sum >= 6'(RESULTS)) begin
      sum = sum - 6'(RESULTS);
    end
    wrap = sum[4:0];
  endfunction

  function automatic logic [2:0] rewalk_step_next(input logic [2:0] index);
    rewalk_step_next = (index == 3'(REWALKS - 1)) ? 3'd0 : index + 3'd1;
  endfunction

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

  // Lengths and displacements are formed here, so the segment build only selects
  logic [15:0] in_before [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_before[k] = (k == 0) ? 16'd0 : in_sum[k-1];
    end
  end

  always_comb begin
    incoming.extent      = result_extent;
    incoming.root        = result_root;
    incoming.stride      = result_stride;
    incoming.element     = result_element;
    incoming.step        = result_step;
    incoming.element_rem = result_element_rem;
    incoming.back        = in_rem - ((in_start == 2'd0) ? 16'd0 : in_sum[in_start - 2'd1]);
    incoming.reach       = in_sum[2'(in_end - 3'd1)] - in_rem;
    incoming.slot_offset = in_rem - in_before[in_slot];
    incoming.run_end     = in_end;
    incoming.run_start   = in_start;
    incoming.slot        = in_slot;
    for (int k = 0; k < 4; k++) begin
      incoming.low[21*k +: 21]    = {1'b0, result_disp} + {5'd0, result_leaf[64+16*k +: 16]};
      incoming.length[16*k +: 16] = in_sum[k] - in_before[k];
    end
  end

  // RESULT QUEUE
  result_t     entry [RESULTS];
  logic [6:0]  entry_bytes [RESULTS];
  logic        entry_last [RESULTS];
  logic [8:0]  entry_beat [RESULTS];
  logic        entry_joined [RESULTS];
  logic [RESULTS-1:0] allocated;
  logic [RESULTS-1:0] hit;
  logic [RESULTS-1:0] present;
  logic [RESULTS-1:0] discarded;
  logic [RESULTS-1:0] decided;
  logic [RESULTS-1:0] terminal;
  logic [RESULTS-1:0] rewalked;
  logic [RESULTS-1:0] continued;

  logic [4:0] head;
  logic [4:0] tail;
  logic [5:0] used;
  logic [1:0] freed;

  assign push_slot = tail;
  assign used_next = used + {5'd0, push} - {4'd0, freed};

  for (genvar i = 0; i < RESULTS; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid & ~result_rewalk & (result_slot == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    result_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign entry[i] = entry_q;

    always_ff @(posedge clk) begin
      if (push && tail == 5'(i)) begin
        entry_bytes[i]  <= push_bytes;
        entry_last[i]   <= push_last;
        entry_beat[i]   <= push_beat;
        entry_joined[i] <= push_joined;
      end
    end
  end

  // REWALK BUFFER
  result_t            rewalk_entry [REWALKS];
  logic [REWALKS-1:0] rewalk_present;
  logic [2:0]         rewalk_alloc;
  logic [2:0]         rewalk_take;
  logic [3:0]         rewalk_used;
  logic [REWALK_BITS-1:0] take_index;

  assign take_index = rewalk_take[REWALK_BITS-1:0];

  for (genvar i = 0; i < REWALKS; i++) begin : g_rewalk
    logic rewalk_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid & result_rewalk & (result_slot[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (rewalk_clk)
    );

    result_t rewalk_q;

    always_ff @(posedge rewalk_clk) begin
      rewalk_q <= incoming;
    end

    assign rewalk_entry[i] = rewalk_q;
  end

  // DECIDER
  // Runs ahead in beat order and settles for each beat whether its successor continues it
  logic [4:0] decide_ptr;
  logic [4:0] decide_next;
  logic       decide_go;
  logic       decide_terminal;
  logic       decide_rewalk;
  logic       decide_continue;
  logic       decide_known;
  logic       successor_pushed;
  logic       need_more;
  logic [16:0] decide_end;
  logic       request_free;

  // re-walk request registers: chain requests from the prepare stage go first
  logic       early_valid;
  logic       chain_valid;
  logic [2:0] early_slot;
  logic [2:0] chain_slot;
  logic [39:0] early_shape;   // {extent, root, stride}
  logic [39:0] chain_shape;
  logic [16:0] early_end;
  logic [16:0] chain_end;

  assign decide_next      = wrap(decide_ptr, 2'd1);
  assign successor_pushed = allocated[decide_next] & (decide_next != head);
  // The decider reads its beat and the next one through one-hot selects kept beside the pointer
  logic [RESULTS-1:0] decide_select;
  logic [RESULTS-1:0] decide_next_select;
  result_t            decide_entry;
  logic [15:0]        decide_next_back;

  assign decide_next_select = {decide_select[RESULTS-2:0], decide_select[RESULTS-1]};

  always_comb begin
    decide_entry     = '0;
    decide_next_back = 16'd0;
    for (int i = 0; i < RESULTS; i++) begin
      decide_entry     = decide_entry | (entry[i] & {$bits(result_t){decide_select[i]}});
      decide_next_back = decide_next_back | (entry[i].back & {16{decide_next_select[i]}});
    end
  end

  assign need_more        = decide_entry.reach < {9'd0, entry_bytes[decide_ptr]};
  assign decide_end       = {1'b0, decide_entry.element_rem} + {1'b0, decide_entry.reach};
  assign request_free     = ~early_valid & (rewalk_used < 4'(REWALKS));

  always_comb begin
    decide_known    = 1'b0;
    decide_terminal = 1'b1;
    if (entry_last[decide_ptr] || discarded[decide_ptr]) begin
      decide_known = 1'b1;
    end else if (successor_pushed) begin
      if (!entry_joined[decide_next]) begin
        decide_known = 1'b1;
      end else if (miss_pending && miss_slot == decide_next) begin
        decide_known = 1'b1;
      end else if (hit[decide_next] && (!need_more || present[decide_next])) begin
        decide_known    = 1'b1;
        decide_terminal = 1'b0;
      end
    end else if (!request_pending) begin
      decide_known = 1'b1;
    end
  end

  assign decide_continue = ~decide_terminal & need_more & ~discarded[decide_ptr]
                         & ({1'b0, decide_entry.reach} + {1'b0, decide_next_back} == 17'd64);
  assign decide_rewalk   = need_more & ~decide_continue & ~discarded[decide_ptr];
  assign decide_go       = allocated[decide_ptr] & present[decide_ptr] & ~decided[decide_ptr]
                         & decide_known & (~decide_rewalk | request_free);

  // PREPARE
  // Turns results into runs for the piece loop, in message order
  typedef enum logic [1:0] {
    P_OWN,
    P_AFTER,
    P_REWALK,
    P_CONTINUE
  } prepare_t;

  prepare_t    prepare_state;
  logic [4:0]  prepare_ptr;
  logic [4:0]  prepare_next;
  logic [16:0] prepare_reach;
  logic        prepare_push;
  logic        prepare_use_rewalk;
  logic        prepare_from_start;
  logic        prepare_discard;
  logic        prepare_advance;
  logic        prepare_fresh;
  logic [16:0] rewalk_reach;
  logic        rewalk_done;
  logic        rewalk_joins;
  logic        chain_issue;
  logic        segment_space;
  logic [1:0]  segment_used;
  logic        build_valid;

  assign prepare_next      = wrap(prepare_ptr, 2'd1);
  assign segment_space     = ({1'b0, segment_used} + {2'd0, build_valid}) < 3'(SEGMENTS);
  assign rewalk_reach      = prepare_reach + {1'b0, rewalk_entry[take_index].reach};
  assign rewalk_done       = rewalk_reach >= {10'd0, entry_bytes[prepare_ptr]};
  assign rewalk_joins      = ~terminal[prepare_ptr]
                           & (rewalk_reach + {1'b0, entry[prepare_next].back} == 17'd64);

  logic own_ready;
  logic after_ready;
  logic after_simple;
  logic after_fresh;
  logic rewalk_ready_now;

  assign own_ready        = allocated[prepare_ptr] & present[prepare_ptr];
  assign after_ready      = decided[prepare_ptr];
  assign after_simple     = ~rewalked[prepare_ptr] & ~continued[prepare_ptr];
  assign after_fresh      = terminal[prepare_ptr]
                          | (entry[prepare_ptr].reach == {9'd0, entry_bytes[prepare_ptr]});
  assign rewalk_ready_now = rewalk_present[take_index] & segment_space
                          & (rewalk_done | rewalk_joins | ~chain_valid);

  always_comb begin
    prepare_push           = 1'b0;
    prepare_use_rewalk     = 1'b0;
    prepare_from_start     = 1'b0;
    prepare_discard        = 1'b0;
    prepare_advance        = 1'b0;
    prepare_fresh          = 1'b1;
    chain_issue            = 1'b0;
    case (prepare_state)
      P_OWN: begin
        if (own_ready && segment_space) begin
          prepare_push    = 1'b1;
          prepare_discard = discarded[prepare_ptr];
          if (discarded[prepare_ptr] || (after_ready && after_simple)) begin
            prepare_advance = 1'b1;
            prepare_fresh   = discarded[prepare_ptr] | after_fresh;
          end
        end
      end
      P_AFTER: begin
        if (after_ready && after_simple) begin
          prepare_advance = 1'b1;
          prepare_fresh   = after_fresh;
        end else if (after_ready && continued[prepare_ptr] && segment_space) begin
          prepare_push           = 1'b1;
          prepare_from_start     = 1'b1;
          prepare_advance        = 1'b1;
          prepare_fresh          = 1'b0;
        end
      end
      P_REWALK: begin
        if (rewalk_ready_now) begin
          prepare_push       = 1'b1;
          prepare_use_rewalk = 1'b1;
          if (rewalk_done) begin
            prepare_advance = 1'b1;
            prepare_fresh   = 1'b1;
          end else if (!rewalk_joins) begin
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
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_state <= P_OWN;
      prepare_ptr   <= 5'd0;
      prepare_reach <= 17'd0;
    end else begin
      if (prepare_advance) begin
        prepare_ptr   <= prepare_next;
        prepare_state <= prepare_fresh ? P_OWN : P_AFTER;
      end else begin
        case (prepare_state)
          P_OWN: begin
            if (prepare_push) begin
              prepare_state <= P_AFTER;
            end
          end
          P_AFTER: begin
            if (after_ready && rewalked[prepare_ptr]) begin
              prepare_state <= P_REWALK;
              prepare_reach <= {1'b0, entry[prepare_ptr].reach};
            end
          end
          P_REWALK: begin
            if (prepare_push) begin
              prepare_reach <= rewalk_reach;
              if (!chain_issue) begin
                prepare_state <= P_CONTINUE;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // SEGMENT BUILD
  logic [63:0] source_length;
  logic [83:0] source_low_all;
  logic [63:0] source_element;
  logic [15:0] source_offset;
  logic [1:0]  source_slot;
  logic [1:0]  source_run_start;
  logic [2:0]  source_run_end;
  logic [1:0]  source_lower;
  segment_t    built;
  logic [1:0]  first_slot;
  logic [15:0] first_offset;
  logic [3:0]  in_run;
  logic [23:0] block_dst;  // host byte of each block start within its line

  logic [63:0] prepare_element;
  logic [63:0] rewalk_element;

  // BUILD STAGE
  // The prepare stage decides in one cycle and the segment is built from the queue in the next one
  logic [4:0]             prepare_read;
  logic                   build_use_rewalk;
  logic                   build_from_start;
  logic                   build_discard;
  logic [RESULTS-1:0]     build_select;  // one-hot, so the read is an AND-OR without a decoder
  logic [REWALK_BITS-1:0] build_take;

  assign prepare_read = (prepare_state == P_AFTER || prepare_state == P_CONTINUE) ? prepare_next : prepare_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= prepare_push;
    end
  end

  always_ff @(posedge clk) begin
    build_use_rewalk <= prepare_use_rewalk;
    build_from_start <= prepare_from_start;
    build_discard    <= prepare_discard;
    for (int i = 0; i < RESULTS; i++) begin
      build_select[i] <= prepare_read == 5'(i);
    end
    build_take       <= take_index;
  end

  result_t build_entry;

  always_comb begin
    build_entry = '0;
    for (int i = 0; i < RESULTS; i++) begin
      build_entry = build_entry | (entry[i] & {$bits(result_t){build_select[i]}});
    end
  end

  assign source_length    = build_use_rewalk ? rewalk_entry[build_take].length : build_entry.length;
  assign source_low_all   = build_use_rewalk ? rewalk_entry[build_take].low : build_entry.low;
  assign source_element   = build_use_rewalk ? rewalk_element : build_entry.element;
  assign source_offset    = build_use_rewalk ? rewalk_entry[build_take].slot_offset : build_entry.slot_offset;
  assign source_slot      = build_use_rewalk ? rewalk_entry[build_take].slot : build_entry.slot;
  assign source_run_start = build_use_rewalk ? rewalk_entry[build_take].run_start : build_entry.run_start;
  assign source_run_end   = build_use_rewalk ? rewalk_entry[build_take].run_end : build_entry.run_end;

  // RE-WALK ELEMENT
  // Re-walks carry no address. Their element is the beat's own, plus one stride for each re-walk that
  // stepped into the next element, so the prepare stage keeps the element of the beat it works on.
  assign rewalk_element = rewalk_entry[build_take].step
                        ? prepare_element + {48'd0, rewalk_entry[build_take].stride}
                        : prepare_element;

  always_ff @(posedge clk) begin
    if (build_valid) begin
      prepare_element <= source_element;
    end
  end

  assign source_lower = build_from_start ? source_run_start : source_slot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_run[k] = (2'(k) >= source_lower) & (3'(k) < source_run_end) & (source_length[16*k +: 16] != 16'd0);
    end
  end

  always_comb begin
    first_slot = source_slot;
    for (int k = 3; k >= 0; k--) begin
      if (build_from_start && in_run[k]) begin
        first_slot = 2'(k);
      end
    end
    first_offset = build_from_start ? 16'd0 : source_offset;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      block_dst[6*k +: 6] = source_element[5:0] + source_low_all[21*k +: 6];
    end
  end

  always_comb begin
    built.discard = build_discard;
    built.element = source_element;
    built.low     = source_low_all;
    built.length  = source_length;
    built.dst     = block_dst;
    for (int k = 0; k < 4; k++) begin
      built.next[3*k +: 3] = 3'b100;
      for (int n = 3; n > k; n--) begin
        if (in_run[n]) begin
          built.next[3*k +: 3] = 3'(n);
        end
      end
    end
    built.slot0   = first_slot;
    built.offset0 = first_offset;
    built.left0   = source_length[16*first_slot +: 16] - first_offset;
    built.dst0    = block_dst[6*first_slot +: 6] + first_offset[5:0];
  end

  // SEGMENT QUEUE
  // Three entries, because the space check counts the segment in the build stage
  segment_t   segment [SEGMENTS];
  logic [1:0] segment_write;
  logic [1:0] segment_read;
  logic       segment_pop;

  for (genvar i = 0; i < SEGMENTS; i++) begin : g_segment
    logic segment_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (build_valid & (segment_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    segment_t segment_q;

    always_ff @(posedge segment_clk) begin
      segment_q <= built;
    end

    assign segment[i] = segment_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_write <= 2'd0;
      segment_read  <= 2'd0;
      segment_used  <= 2'd0;
    end else begin
      if (build_valid) begin
        segment_write <= (segment_write == 2'(SEGMENTS - 1)) ? 2'd0 : segment_write + 2'd1;
      end
      if (segment_pop) begin
        segment_read <= (segment_read == 2'(SEGMENTS - 1)) ? 2'd0 : segment_read + 2'd1;
      end
      segment_used <= segment_used + {1'b0, build_valid} - {1'b0, segment_pop};
    end
  end

  // PIECE LOOP
  segment_t    run;
  logic        loaded;
  logic [1:0]  loop_slot;
  logic [15:0] loop_offset;
  logic [15:0] loop_left;
  logic [5:0]  loop_dst;
  logic [4:0]  beat_ptr;
  logic [6:0]  beat_pos;

  logic [1:0]  cur_slot;
  logic [15:0] cur_offset;
  logic [15:0] cur_left;
  logic [5:0]  cur_dst;
  logic [4:0]  beat_next;
  logic [6:0]  beat_bytes;
  logic [6:0]  next_bytes;
  logic        beat_known;
  logic        beat_terminal;
  logic [6:0]  beat_rest;
  logic [6:0]  line_room;
  logic [6:0]  block_room;
  logic [6:0]  limit;
  logic [7:0]  window;
  logic        spans;
  logic        need_known;
  logic [6:0]  len;
  logic [1:0]  release_count;
  logic        block_end;
  logic        run_end;
  logic        loop_go;
  logic        out_space;
  logic [1:0]  out_used;
  logic [2:0]  next_slot;
  logic [63:0] piece_address;
  piece_t      piece;

  assign run        = segment[segment_read];
  assign cur_slot   = loaded ? loop_slot : run.slot0;
  assign cur_offset = loaded ? loop_offset : run.offset0;
  assign cur_left   = loaded ? loop_left : run.left0;
  assign cur_dst    = loaded ? loop_dst : run.dst0;

  assign beat_next     = wrap(beat_ptr, 2'd1);
  assign beat_bytes    = entry_bytes[beat_ptr];
  assign next_bytes    = entry_bytes[beat_next];
  assign beat_known    = decided[beat_ptr];  // a beat is freed only after the decider has passed it
  assign beat_terminal = entry_last[beat_ptr] | terminal[beat_ptr];
  assign beat_rest     = beat_bytes - beat_pos;
  assign line_room     = 7'd64 - {1'b0, cur_dst};
  assign block_room    = (cur_left > 16'd64) ? 7'd64 : cur_left[6:0];
  assign limit         = (block_room < line_room) ? block_room : line_room;
  assign window        = {1'b0, beat_rest} + {1'b0, next_bytes};
  assign spans         = limit > beat_rest;
  assign out_space     = out_used != 2'd2;

  always_comb begin
    if (run.discard) begin
      len           = 7'd0;
      release_count = 2'd1;
      need_known    = 1'b0;
    end else if (!spans) begin
      len           = limit;
      release_count = {1'b0, limit == beat_rest};
      need_known    = limit == beat_rest;
    end else if (beat_terminal) begin
      len           = beat_rest;
      release_count = 2'd1;
      need_known    = 1'b1;
    end else if ({1'b0, limit} >= window) begin
      len           = window[6:0];
      release_count = 2'd2;
      need_known    = 1'b1;
    end else begin
      len           = limit;
      release_count = 2'd1;
      need_known    = 1'b1;
    end
  end

  assign next_slot   = run.next[3*cur_slot +: 3];
  assign block_end   = (cur_left <= 16'd64) & (len == cur_left[6:0]);
  assign run_end     = run.discard | (block_end & next_slot[2])
                     | ((release_count != 2'd0) & beat_terminal)
                     | (release_count == 2'd2);
  // A piece that releases the next beat waits until that beat is decided, so its entry is not freed ahead of the decider
  assign loop_go     = (segment_used != 2'd0) & out_space & (~need_known | beat_known)
                     & ((release_count != 2'd2) | decided[beat_next]);
  assign segment_pop = loop_go & run_end;

  assign piece_address = run.element + {43'd0, run.low[21*cur_slot +: 21]} + {48'd0, cur_offset};

  always_comb begin
    piece.line          = piece_address[63:6];
    piece.dst           = run.discard ? 6'd0 : piece_address[5:0];
    piece.len           = len;
    piece.beat          = entry_beat[beat_ptr];
    piece.src           = beat_pos[5:0];
    piece.release_count = release_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded   <= 1'b0;
      beat_ptr <= 5'd0;
      beat_pos <= 7'd0;
    end else if (loop_go) begin
      loaded <= ~run_end;
      case (release_count)
        2'd0: begin
          beat_pos <= beat_pos + len;
        end
        2'd1: begin
          beat_ptr <= beat_next;
          beat_pos <= run.discard ? 7'd0 : beat_pos + len - beat_bytes;
        end
        default: begin
          beat_ptr <= wrap(beat_ptr, 2'd2);
          beat_pos <= 7'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (loop_go) begin
      if (block_end) begin
        loop_slot   <= next_slot[1:0];
        loop_offset <= 16'd0;
        loop_left   <= run.length[16*next_slot[1:0] +: 16];
        loop_dst    <= run.dst[6*next_slot[1:0] +: 6];
      end else begin
        loop_slot   <= cur_slot;
        loop_offset <= cur_offset + {9'd0, len};
        loop_left   <= cur_left - {9'd0, len};
        loop_dst    <= cur_dst + len[5:0];
      end
    end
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
    end else begin
      if (loop_go) begin
        out_write <= ~out_write;
      end
      if (out_pop) begin
        out_read <= ~out_read;
      end
      out_used <= out_used + {1'b0, loop_go} - {1'b0, out_pop};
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
    end else begin
      if (rewalk_valid && rewalk_ready) begin
        if (chain_valid) begin
          chain_valid <= 1'b0;
        end else begin
          early_valid <= 1'b0;
        end
      end
      if (decide_go && decide_rewalk) begin
        early_valid <= 1'b1;
      end
      if (chain_issue) begin
        chain_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_go && decide_rewalk) begin
      early_slot    <= rewalk_alloc;
      early_shape   <= {decide_entry.extent, decide_entry.root, decide_entry.stride};
      early_end     <= decide_end;
    end
    if (chain_issue) begin
      chain_slot    <= rewalk_take;
      chain_shape   <= {rewalk_entry[take_index].extent, rewalk_entry[take_index].root,
                        rewalk_entry[take_index].stride};
      chain_end     <= {1'b0, rewalk_entry[take_index].element_rem}
                     + {1'b0, rewalk_entry[take_index].reach};
    end
  end

  // At an element end the walk continues in the next element at remainder 0
  logic [39:0] request_shape;
  logic [16:0] request_end;

  assign request_shape  = chain_valid ? chain_shape : early_shape;
  assign request_end    = chain_valid ? chain_end : early_end;

  assign rewalk_valid   = chain_valid | early_valid;
  assign rewalk_slot    = chain_valid ? chain_slot : early_slot;
  assign rewalk_step    = request_end >= {1'b0, request_shape[39:24]};
  assign rewalk_rem     = rewalk_step ? 16'd0 : request_end[15:0];
  assign rewalk_root    = request_shape[23:16];
  assign rewalk_stride  = request_shape[15:0];
  assign rewalk_extent  = request_shape[39:24];

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head           <= 5'd0;
      tail           <= 5'd0;
      used           <= 6'd0;
      decide_ptr     <= 5'd0;
      decide_select  <= RESULTS'(1);
      allocated      <= '0;
      hit            <= '0;
      present        <= '0;
      discarded      <= '0;
      decided        <= '0;
      terminal       <= '0;
      rewalked       <= '0;
      continued      <= '0;
      rewalk_present <= '0;
      rewalk_alloc   <= 3'd0;
      rewalk_take    <= 3'd0;
      rewalk_used    <= 4'd0;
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
        rewalked[tail]  <= 1'b0;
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
        decide_ptr            <= decide_next;
        decide_select         <= decide_next_select;
        decided[decide_ptr]   <= 1'b1;
        terminal[decide_ptr]  <= decide_terminal;
        rewalked[decide_ptr]  <= decide_rewalk;
        continued[decide_ptr] <= decide_continue;
      end

      if (result_valid && result_rewalk) begin
        rewalk_present[result_slot[REWALK_BITS-1:0]] <= 1'b1;
      end
      if (chain_issue) begin
        rewalk_present[take_index] <= 1'b0;
      end
      if (decide_go && decide_rewalk) begin
        rewalk_alloc <= rewalk_step_next(rewalk_alloc);
      end
      if (prepare_use_rewalk && !chain_issue) begin
        rewalk_present[take_index] <= 1'b0;
        rewalk_take                 <= rewalk_step_next(rewalk_take);
      end
      rewalk_used <= rewalk_used + {3'd0, decide_go & decide_rewalk}
                   - {3'd0, prepare_use_rewalk & ~chain_issue};
    end
  end

  // STATUS
  assign idle  = (out_used == 2'd0) & (segment_used == 2'd0) & ~build_valid & (rewalk_used == 4'd0)
               & ~early_valid & ~chain_valid & ((used == 6'd0) | ~present[head]);
  assign empty = (used == 6'd0) & (out_used == 2'd0) & (segment_used == 2'd0) & ~build_valid
               & (rewalk_used == 4'd0) & ~early_valid & ~chain_valid;

  // ASSERTIONS
  property no_overflow;
    @(posedge clk) disable iff (!rst_n)
      push |-> used < 6'(RESULTS);
  endproperty

  assert property (no_overflow)
    else $error("result queue overflow");

endmodule
