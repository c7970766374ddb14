// Scatter of pieces from a two-beat payload window into host write beats.
module scatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         piece_valid,
  output logic         piece_ready,
  input  logic [57:0]  piece_line,
  input  logic [5:0]   piece_dst,
  input  logic [6:0]   piece_len,
  input  logic [8:0]   piece_beat,
  input  logic [5:0]   piece_src,
  input  logic [1:0]   piece_release,

  output logic         read_valid,
  output logic [8:0]   read_beat,
  input  logic [511:0] read_data,
  output logic [1:0]   release_count,

  output logic [57:0]  issue_line,
  output logic         issue_follows,
  input  logic         write_room,
  output logic         issue,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [5:0]   beat_dst,
  output logic [6:0]   beat_len,

  output logic         empty
);

  localparam int QUEUE_DEPTH = 4;
  localparam int LANES       = 4;

  typedef struct packed {
    logic [57:0] line;
    logic [5:0]  dst;
    logic [6:0]  len;
    logic        has_bytes;
    logic        crosses;
    logic        follows;
    logic [8:0]  beat;
    logic [8:0]  beat_next;
    logic [8:0]  beat_after;
    logic [1:0]  release_beats;
    logic [6:0]  rotate;
  } piece_t;

  // WALK RESULT STATION

  logic        station_valid;
  piece_t      station;
  piece_t      arriving;
  logic        arriving_take;
  logic [57:0] previous_line;
  logic [57:0] last_line;
  logic        follows;

  assign arriving_take = piece_valid & piece_ready;

  // A piece follows the previous write piece when it goes to the next host
  // line. Bursts end at 4 KiB, so a line at the end of a page needs no
  // carry into the upper bits, and the compare has no long increment.
  assign previous_line = (station_valid & station.has_bytes) ? station.line : last_line;
  assign follows       = (piece_line[57:6] == previous_line[57:6])
                       & (piece_line[5:0] == previous_line[5:0] + 6'd1)
                       & (previous_line[5:0] != 6'h3f);

  always_ff @(posedge clk) begin
    last_line <= previous_line;
  end

  // A piece reaches into the next beat when its bytes pass byte 63
  always_comb begin
    arriving.line          = piece_line;
    arriving.dst           = piece_dst;
    arriving.len           = piece_len;
    arriving.has_bytes     = piece_len != 7'd0;
    arriving.crosses       = ({1'b0, piece_src} + piece_len) > 7'd64;
    arriving.follows       = follows;
    arriving.beat          = piece_beat;
    arriving.beat_next     = piece_beat + 9'd1;
    arriving.beat_after    = piece_beat + 9'd2;
    arriving.release_beats = piece_release;
    arriving.rotate        = {piece_beat[0], 6'd0} + {1'b0, piece_src} - {1'b0, piece_dst};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= arriving_take;
    end
  end

  always_ff @(posedge clk) begin
    station <= arriving;
  end

  // PIECE QUEUE

  // Entry 0 is the head, and entries move down when the head is taken
  piece_t     queue [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic [2:0] queue_after_pop;
  logic       queue_nonempty;
  logic       queue_push;
  logic       queue_pop;

  piece_t head;
  logic   head_valid;
  logic   head_pop;

  assign head             = queue_nonempty ? queue[0] : station;
  assign head_valid       = queue_nonempty | station_valid;
  assign queue_pop        = queue_nonempty & head_pop;
  assign queue_push       = station_valid & ~(~queue_nonempty & head_pop);
  assign queue_after_pop  = queue_count - {2'd0, queue_pop};
  assign queue_count_next = queue_after_pop + {2'd0, queue_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count    <= 3'd0;
      queue_nonempty <= 1'b0;
    end else begin
      queue_count    <= queue_count_next;
      queue_nonempty <= queue_count_next != 3'd0;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic   take_station;
    logic   take_next;
    logic   entry_clk;
    piece_t entry;

    assign take_station = queue_push & (queue_after_pop == 3'(e));
    assign take_next    = queue_pop & (queue_count > 3'(e + 1));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (take_station | take_next),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // An entry with a piece behind it only shifts, so the data select
    // follows from the count alone and not from the head decision
    if (e < QUEUE_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry <= (queue_count > 3'(e + 1)) ? queue[e + 1] : station;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry <= station;
      end
    end

    assign queue[e] = entry;
  end

  // Two pieces can still arrive after the ready decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_ready <= 1'b0;
    end else begin
      piece_ready <= queue_count_next <= 3'(QUEUE_DEPTH - 2);
    end
  end

  // PAYLOAD READS

  // Beats are read once each, in order, at most one per cycle. Pieces come
  // in beat order and every beat below a piece's own is released, so the
  // read pointer is always zero to two beats past the head piece's beat.
  // The window keeps beat n in slot n mod 2, and a read lands two cycles
  // after it is issued, so pieces already taken still see the slot they
  // need.
  logic [8:0] read_next;
  logic       at_beat;
  logic       at_next;
  logic       satisfied;
  logic [1:0] position;
  logic [1:0] position_after;
  logic [1:0] position_new;

  assign at_beat       = read_next == head.beat;
  assign at_next       = read_next == head.beat_next;

  // The read goes straight to the payload banks' address select, so it is formed for the queue head and
  // for the station, and the late queue state picks one of the two
  logic       queue_at_beat;
  logic       station_at_beat;
  (* keep *) logic       queue_read_valid;
  (* keep *) logic       station_read_valid;
  logic [8:0] queue_read_beat;
  logic [8:0] station_read_beat;

  assign queue_at_beat      = read_next == queue[0].beat;
  assign station_at_beat    = read_next == station.beat;
  assign queue_read_valid   = queue[0].has_bytes
                            & (queue_at_beat | (queue[0].crosses & (read_next == queue[0].beat_next)));
  assign station_read_valid = station_valid & station.has_bytes
                            & (station_at_beat | (station.crosses & (read_next == station.beat_next)));
  assign queue_read_beat    = queue_at_beat ? queue[0].beat : queue[0].beat_next;
  assign station_read_beat  = station_at_beat ? station.beat : station.beat_next;
  assign read_valid         = queue_nonempty ? queue_read_valid : station_read_valid;
  assign read_beat          = queue_nonempty ? queue_read_beat : station_read_beat;
  assign satisfied     = ~(head.has_bytes & head.crosses & at_beat);
  assign head_pop      = head_valid & satisfied & (~head.has_bytes | write_room);
  assign issue         = head_pop & head.has_bytes;
  assign issue_line    = head.line;
  assign issue_follows = head.follows;

  // Read pointer relative to the head beat, after this cycle's read
  always_comb begin
    if (at_beat) begin
      position = 2'd0;
    end else if (at_next) begin
      position = 2'd1;
    end else begin
      position = 2'd2;
    end
    position_after = position + {1'b0, read_valid};
    position_new   = position_after;
    if (head_pop && head.release_beats > position_after) begin
      position_new = head.release_beats;
    end
  end

  // Released beats that were never read are skipped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_next <= 9'd0;
    end else if (head_valid) begin
      case (position_new)
        2'd0:    read_next <= head.beat;
        2'd1:    read_next <= head.beat_next;
        default: read_next <= head.beat_after;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= 2'd0;
    end else begin
      release_count <= head_pop ? head.release_beats : 2'd0;
    end
  end

  // WINDOW

  logic         fetch_valid;
  logic         fetch_slot;
  logic [511:0] window [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= read_beat[0];
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    for (genvar g = 0; g < LANES; g++) begin : g_lane
      logic lane_clk;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (fetch_valid & (fetch_slot == 1'(k))),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      logic [127:0] lane_data;

      always_ff @(posedge lane_clk) begin
        lane_data <= read_data[128*g +: 128];
      end

      assign window[k][128*g +: 128] = lane_data;
    end
  end

  // PIECE PIPELINE

  logic       align_valid;
  logic [6:0] align_rotate;
  logic [5:0] align_dst;
  logic [6:0] align_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    align_rotate <= head.rotate;
    align_dst    <= head.dst;
    align_len    <= head.len;
  end

  // ROTATOR

  // The rotate amount moves window byte 64 * (beat mod 2) + src to host byte
  // dst. Its controls are registered once for each lane group and already
  // decoded to one-hot selects, so that each copy drives only the AND-OR
  // muxes of its own group. The keep attribute stops synthesis from merging
  // the copies back into one register.
  logic        merge_valid;
  logic [15:0] merge_high [LANES];
  logic [2:0]  merge_low;
  logic [5:0]  merge_dst;
  logic [6:0]  merge_len;
  logic [15:0] high_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= align_valid;
    end
  end

  assign high_select = 16'd1 << align_rotate[6:3];

  for (genvar g = 0; g < LANES; g++) begin : g_merge_control
    logic [15:0] high_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      high_copy <= high_select;
    end

    assign merge_high[g] = high_copy;
  end

  always_ff @(posedge clk) begin
    merge_low <= align_rotate[2:0];
    merge_dst <= align_dst;
    merge_len <= align_len;
  end

  // First stage, steps of eight bytes over the two-beat window
  logic [7:0] window_byte [128];
  logic [7:0] coarse      [71];

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      window_byte[k]      = window[0][8*k +: 8];
      window_byte[k + 64] = window[1][8*k +: 8];
    end
  end

  always_comb begin
    for (int i = 0; i < 71; i++) begin
      coarse[i] = 8'd0;
      for (int h = 0; h < 16; h++) begin
        coarse[i] = coarse[i]
                  | (window_byte[(i + 8 * h) % 128] & {8{merge_high[(i < 64) ? i / 16 : 3][h]}});
      end
    end
  end

  logic       shift_valid;
  logic [7:0] shift_bytes [71];
  logic [7:0] shift_low [LANES];
  logic [5:0] shift_dst;
  logic [6:0] shift_len;
  logic [7:0] low_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 71; i++) begin
      shift_bytes[i] <= coarse[i];
    end
    shift_dst <= merge_dst;
    shift_len <= merge_len;
  end

  assign low_select = 8'd1 << merge_low;

  for (genvar g = 0; g < LANES; g++) begin : g_shift_control
    logic [7:0] low_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      low_copy <= low_select;
    end

    assign shift_low[g] = low_copy;
  end

  // Second stage, steps of one byte
  logic [511:0] fine;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      fine[8*j +: 8] = 8'd0;
      for (int l = 0; l < 8; l++) begin
        fine[8*j +: 8] = fine[8*j +: 8] | (shift_bytes[j + l] & {8{shift_low[j / 16][l]}});
      end
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fine;
    beat_dst  <= shift_dst;
    beat_len  <= shift_len;
  end

  assign empty = ~station_valid
               & ~queue_nonempty
               & ~fetch_valid
               & ~align_valid
               & ~merge_valid
               & ~shift_valid
               & ~beat_valid;

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_count <= 3'(QUEUE_DEPTH))
        else $error("scatter piece queue overflow");
      assert (!(queue_push && queue_count == 3'(QUEUE_DEPTH) && !queue_pop))
        else $error("scatter push into a full piece queue");
      assert (!head_valid || at_beat || at_next || read_next == head.beat_after)
        else $error("scatter read pointer %0d away from piece beat %0d", read_next, head.beat);
      assert (!(station_valid && station.len > 7'd64))
        else $error("scatter piece longer than a line");
      assert (!(station_valid && ({1'b0, station.dst} + station.len) > 8'd64))
        else $error("scatter piece runs past its host line");
    end
  end

endmodule
