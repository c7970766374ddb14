// Ingress capture, tkeep check, walk requests and payload stations.
module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [111:0] s_axis_tuser,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [15:0]  req_handle,
  output logic [31:0]  req_offset,
  output logic [63:0]  req_base,
  output logic [6:0]   req_bytes,
  output logic         req_last,
  output logic [8:0]   req_beat,
  output logic         req_joined,  // continues the request before it

  output logic         payload_valid,
  output logic [8:0]   payload_beat,
  output logic [511:0] payload_data,

  input  logic [1:0]   release_count,

  output logic         empty,
  output logic         event_beat,
  output logic         event_packet,
  output logic         event_discard,
  output logic         error_tkeep
);

  localparam int BUFFER_BEATS = 512;

  // CAPTURE REGISTER

  logic         capture_tvalid;
  logic         capture_tready;
  logic [511:0] capture_data;
  logic [63:0]  capture_keep;
  logic         capture_last;
  logic [111:0] capture_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_tvalid <= 1'b0;
      capture_tready <= 1'b0;
    end else begin
      capture_tvalid <= s_axis_tvalid;
      capture_tready <= s_axis_tready;
    end
  end

  // The tkeep check is begun on the inputs in groups of eight bits, so that only a short AND remains
  // between the capture register and the request handshake. A group's run term includes the pair
  // across its upper boundary.
  logic [7:0] input_run;
  logic [7:0] input_full;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      input_run[g]  = 1'b1;
      input_full[g] = &s_axis_tkeep[8*g +: 8];
      for (int i = 8 * g; i < 8 * g + 8 && i < 63; i++) begin
        input_run[g] = input_run[g] & (s_axis_tkeep[i] | ~s_axis_tkeep[i + 1]);
      end
    end
  end

  logic [7:0] capture_run;
  logic [7:0] capture_full;

  // Data is loaded every cycle and qualified by the handshake
  always_ff @(posedge clk) begin
    capture_data <= s_axis_tdata;
    capture_keep <= s_axis_tkeep;
    capture_last <= s_axis_tlast;
    capture_user <= s_axis_tuser;
    capture_run  <= input_run;
    capture_full <= input_full;
  end

  logic capture_valid;

  assign capture_valid = capture_tvalid & capture_tready;

  // TKEEP CHECK AND BYTE COUNT

  logic       keep_full;
  logic       keep_run;
  logic       capture_keep_ok;
  logic [6:0] run_length;
  logic [6:0] capture_bytes;

  assign keep_full = &capture_full;
  assign keep_run  = capture_keep[0] & (&capture_run);

  // A valid run has exactly one falling edge, so the count is an OR of edges
  always_comb begin
    run_length = capture_keep[63] ? 7'd64 : 7'd0;
    for (int k = 1; k < 64; k++) begin
      if (capture_keep[k - 1] && !capture_keep[k]) begin
        run_length = run_length | 7'(k);
      end
    end
  end

  assign capture_keep_ok = capture_last ? keep_run : keep_full;
  assign capture_bytes   = capture_last ? run_length : 7'd64;

  // Offset of the beat after a first beat, ready before the head select
  logic [31:0] capture_offset_next;

  assign capture_offset_next = capture_user[47:16] + 32'd64;

  // SKID BUFFER

  logic [511:0] skid_data  [2];
  logic [111:0] skid_user  [2];
  logic         skid_last  [2];
  logic         skid_keep_ok [2];
  logic [6:0]   skid_bytes [2];
  logic [31:0]  skid_offset_next [2];
  logic         skid_read;
  logic         skid_write;
  logic [1:0]   skid_count;
  logic         skid_nonempty;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;

  logic         head_valid;
  logic [511:0] head_data;
  logic [111:0] head_user;
  logic         head_last;
  logic         head_keep_ok;
  logic [6:0]   head_bytes;
  logic [31:0]  head_offset_next;
  logic         head_leaves;

  // The payload and the user field each have their own copy of the head
  // select, so that the control fields and the walk request see a select
  // with a small load. The payload's copy is held four times, one for each
  // 128-bit lane group, because one pair of flops would drive 512 mux bits.
  // The keep attribute stops synthesis from merging the copies.
  localparam int DATA_COPIES = 4;
  localparam int DATA_SHARE  = 512 / DATA_COPIES;

  logic user_nonempty;
  logic user_read;

  always_comb begin
    if (skid_nonempty) begin
      head_valid       = 1'b1;
      head_last        = skid_last[skid_read];
      head_keep_ok     = skid_keep_ok[skid_read];
      head_bytes       = skid_bytes[skid_read];
      head_offset_next = skid_offset_next[skid_read];
    end else begin
      head_valid       = capture_valid;
      head_last        = capture_last;
      head_keep_ok     = capture_keep_ok;
      head_bytes       = capture_bytes;
      head_offset_next = capture_offset_next;
    end
  end

  always_comb begin
    if (user_nonempty) begin
      head_user = skid_user[user_read];
    end else begin
      head_user = capture_user;
    end
  end

  assign skid_pop  = skid_nonempty & head_leaves;
  assign skid_push = capture_valid & ~(~skid_nonempty & head_leaves);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_read     <= 1'b0;
      skid_write    <= 1'b0;
      skid_count    <= 2'd0;
      skid_nonempty <= 1'b0;
    end else begin
      skid_count    <= skid_count_next;
      skid_nonempty <= skid_count_next != 2'd0;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
    end
  end

  for (genvar c = 0; c < DATA_COPIES; c++) begin : g_data_select
    logic data_nonempty;
    logic data_read;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_read     <= 1'b0;
        data_nonempty <= 1'b0;
      end else begin
        data_nonempty <= skid_count_next != 2'd0;
        if (skid_pop) begin
          data_read <= ~data_read;
        end
      end
    end

    assign head_data[c*DATA_SHARE +: DATA_SHARE] = data_nonempty
                                                 ? skid_data[data_read][c*DATA_SHARE +: DATA_SHARE]
                                                 : capture_data[c*DATA_SHARE +: DATA_SHARE];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_read     <= 1'b0;
      user_nonempty <= 1'b0;
    end else begin
      user_nonempty <= skid_count_next != 2'd0;
      if (skid_pop) begin
        user_read <= ~user_read;
      end
    end
  end

  // Entries load through their own clock gates
  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] entry_data;
    logic [111:0] entry_user;
    logic         entry_last;
    logic         entry_keep_ok;
    logic [6:0]   entry_bytes;
    logic [31:0]  entry_offset_next;

    always_ff @(posedge entry_clk) begin
      entry_data        <= capture_data;
      entry_user        <= capture_user;
      entry_last        <= capture_last;
      entry_keep_ok     <= capture_keep_ok;
      entry_bytes       <= capture_bytes;
      entry_offset_next <= capture_offset_next;
    end

    assign skid_data[e]        = entry_data;
    assign skid_user[e]        = entry_user;
    assign skid_last[e]        = entry_last;
    assign skid_keep_ok[e]     = entry_keep_ok;
    assign skid_bytes[e]       = entry_bytes;
    assign skid_offset_next[e] = entry_offset_next;
  end

  // PACKET STATE

  logic        in_packet;
  logic        dropping;
  logic [15:0] packet_handle;
  logic [63:0] packet_base;
  logic [31:0] next_offset;
  logic [8:0]  beat_count;
  logic        head_drop;
  logic        head_push;

  assign head_drop   = head_valid & (dropping | ~head_keep_ok);
  assign head_push   = head_valid & ~head_drop & req_ready;
  assign head_leaves = head_drop | head_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet  <= 1'b0;
      dropping   <= 1'b0;
      beat_count <= 9'd0;
    end else begin
      if (head_leaves) begin
        in_packet <= ~head_last;
        dropping  <= head_drop & ~head_last;
      end
      if (head_push) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_push) begin
      next_offset <= in_packet ? next_offset + 32'd64 : head_offset_next;
    end
  end

  logic packet_clk;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (head_push & ~in_packet),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_handle <= head_user[15:0];
    packet_base   <= head_user[111:48];
  end

  // WALK REQUEST

  assign req_valid  = head_valid & ~head_drop;
  assign req_handle = in_packet ? packet_handle : head_user[15:0];
  assign req_offset = in_packet ? next_offset : head_user[47:16];
  assign req_base   = in_packet ? packet_base : head_user[111:48];
  assign req_bytes  = head_bytes;
  assign req_last   = head_last;
  assign req_beat   = beat_count;

  // CONTINUATION
  // Each source of the request is compared with the request before it, so the late selects pick a
  // single compare result instead of 112 bits ahead of the compare
  logic        last_valid;
  logic        last_last;
  logic [15:0] last_handle;
  logic [63:0] last_base;
  logic [31:0] last_offset_next;  // offset of a continuation

  logic capture_continues;
  logic skid_continues [2];
  logic packet_continues;
  logic head_continues;

  assign capture_continues = (capture_user[15:0] == last_handle) & (capture_user[111:48] == last_base)
                           & (capture_user[47:16] == last_offset_next);

  for (genvar e = 0; e < 2; e++) begin : g_continues
    assign skid_continues[e] = (skid_user[e][15:0] == last_handle) & (skid_user[e][111:48] == last_base)
                             & (skid_user[e][47:16] == last_offset_next);
  end

  assign packet_continues = (packet_handle == last_handle) & (packet_base == last_base)
                          & (next_offset == last_offset_next);
  assign head_continues   = user_nonempty ? skid_continues[user_read] : capture_continues;

  assign req_joined = last_valid & ~last_last & (in_packet ? packet_continues : head_continues);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_last  <= 1'b0;
    end else if (head_push) begin
      last_valid <= 1'b1;
      last_last  <= req_last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_push) begin
      last_handle      <= req_handle;
      last_base        <= req_base;
      last_offset_next <= req_offset + 32'd64;
    end
  end

  // PAYLOAD STATIONS

  logic         station_valid [2];
  logic [8:0]   station_beat  [2];
  logic [511:0] station_data  [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid[0] <= 1'b0;
      station_valid[1] <= 1'b0;
    end else begin
      station_valid[0] <= head_push;
      station_valid[1] <= station_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    station_beat[0] <= beat_count;
    station_data[0] <= head_data;
    station_beat[1] <= station_beat[0];
    station_data[1] <= station_data[0];
  end

  assign payload_valid = station_valid[1];
  assign payload_beat  = station_beat[1];
  assign payload_data  = station_data[1];

  // PAYLOAD CREDITS

  // A credit is taken when a beat is accepted and returned when the scatter
  // releases it or the ingress drops it. The ready decision is one cycle
  // ahead of the acceptance it allows, so two credits must be free.
  logic [9:0] free_beats;
  logic [9:0] free_beats_next;
  logic [1:0] release_held;
  logic       drop_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_held <= 2'd0;
      drop_held    <= 1'b0;
    end else begin
      release_held <= release_count;
      drop_held    <= head_drop;
    end
  end

  assign free_beats_next = free_beats
                         - {9'd0, capture_valid}
                         + {9'd0, drop_held}
                         + {8'd0, release_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_beats <= 10'(BUFFER_BEATS);
    end else begin
      free_beats <= free_beats_next;
    end
  end

  // READY

  // At most one beat may be held besides the one that the current ready
  // can still bring, so the skid buffer never holds more than two.
  logic tready;
  logic held_room;

  assign held_room = ({1'b0, skid_count_next} + {2'd0, tready}) <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= enable & req_ready & held_room & (free_beats_next >= 10'd2);
    end
  end

  assign s_axis_tready = tready;

  // EVENTS

  assign event_beat    = capture_valid;
  assign event_packet  = capture_valid & capture_last;
  assign event_discard = head_drop;
  assign error_tkeep   = head_valid & ~head_keep_ok;
  assign empty         = ~capture_valid
                       & ~skid_nonempty
                       & ~station_valid[0]
                       & ~station_valid[1];

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (skid_count <= 2'd2)
        else $error("ingress skid buffer overflow");
      assert (!(skid_push && skid_count == 2'd2 && !skid_pop))
        else $error("ingress push into a full skid buffer");
      assert (free_beats <= 10'(BUFFER_BEATS))
        else $error("ingress payload credits above the buffer size");
      assert (!(capture_valid && free_beats == 10'd0))
        else $error("ingress beat accepted without a payload credit");
    end
  end

endmodule
