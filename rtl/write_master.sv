// Write master with burst forming, AW, W and B channels.
module write_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [57:0]  issue_line,
  input  logic         issue_follows,
  output logic         write_room,
  input  logic         issue,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [5:0]   beat_dst,
  input  logic [6:0]   beat_len,

  output logic [63:0]  awaddr,
  output logic [7:0]   awlen,
  output logic         awvalid,
  input  logic         awready,
  output logic [511:0] wdata,
  output logic [63:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic [1:0]   bresp,
  input  logic         bvalid,

  output logic         idle,
  output logic         event_write,
  output logic         error_write
);

  // Credits cover the beats from issue to W acceptance. A credit comes back
  // seven cycles after it was taken, so seven keep the channel busy.
  localparam int CREDITS        = 7;
  localparam int FIFO_DEPTH     = CREDITS - 1;
  localparam int BURST_BEATS    = 16;
  localparam int OUTSTANDING    = 16;
  // An address stays pending for five cycles from burst start to the
  // return of its acceptance, so six keep one burst per cycle going.
  localparam int ADDRESS_DEPTH  = 6;
  localparam int IDLE_CLOSE     = 1;

  // PORT INPUT REGISTERS

  logic       write_accepted;
  logic       address_accepted;
  logic       response_valid;
  logic [1:0] response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_accepted   <= 1'b0;
      address_accepted <= 1'b0;
      response_valid   <= 1'b0;
    end else begin
      write_accepted   <= wvalid & wready;
      address_accepted <= awvalid & awready;
      response_valid   <= bvalid;
    end
  end

  always_ff @(posedge clk) begin
    response <= bresp;
  end

  assign event_write = write_accepted;
  assign error_write = response_valid & (response != 2'b00);

  // CREDITS

  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - {2'd0, issue} + {2'd0, write_accepted};
    end
  end

  // BURST FORMING

  logic        burst_open;
  logic        burst_full;
  logic [57:0] burst_start;
  logic [4:0]  burst_beats;
  logic [2:0]  burst_last_id;
  logic [1:0]  idle_cycles;
  logic [2:0]  issue_id;
  logic [4:0]  outstanding;
  logic [2:0]  address_pending;
  logic        extend;
  logic        start_allowed;
  logic        close;
  logic        start;

  assign extend        = burst_open & ~burst_full & issue_follows;
  assign start_allowed = (outstanding < 5'(OUTSTANDING)) & (address_pending < 3'(ADDRESS_DEPTH));
  assign write_room    = (credits != 3'd0) & (extend | start_allowed);
  assign start         = issue & ~extend;
  assign close         = burst_open
                       & (issue ? ~extend : (burst_full | (idle_cycles == 2'(IDLE_CLOSE))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open  <= 1'b0;
      burst_full  <= 1'b0;
      burst_beats <= 5'd0;
      idle_cycles <= 2'd0;
      issue_id    <= 3'd0;
    end else begin
      if (issue) begin
        issue_id    <= issue_id + 3'd1;
        burst_open  <= 1'b1;
        idle_cycles <= 2'd0;
      end else if (close) begin
        burst_open  <= 1'b0;
      end else if (burst_open) begin
        idle_cycles <= idle_cycles + 2'd1;
      end
      if (start) begin
        burst_beats <= 5'd1;
        burst_full  <= issue_line[5:0] == 6'h3f;
      end else if (issue) begin
        burst_beats <= burst_beats + 5'd1;
        burst_full  <= (burst_beats == 5'(BURST_BEATS - 1)) | (issue_line[5:0] == 6'h3f);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      burst_last_id <= issue_id;
    end
    if (start) begin
      burst_start <= issue_line;
    end
  end

  // Last flags by issue number, settled before a beat reaches W
  logic [7:0] last_flag;
  logic [7:0] decided;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_flag <= 8'd0;
      decided   <= 8'd0;
    end else begin
      if (issue) begin
        last_flag[issue_id] <= 1'b0;
        decided[issue_id]   <= 1'b0;
      end
      if (issue && extend) begin
        decided[burst_last_id] <= 1'b1;
      end
      if (close) begin
        last_flag[burst_last_id] <= 1'b1;
        decided[burst_last_id]   <= 1'b1;
      end
    end
  end

  // OUTSTANDING BURSTS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding     <= 5'd0;
      address_pending <= 3'd0;
    end else begin
      outstanding     <= outstanding + {4'd0, start} - {4'd0, response_valid};
      address_pending <= address_pending + {2'd0, start} - {2'd0, address_accepted};
    end
  end

  // ADDRESS QUEUE

  logic [61:0] address_queue [ADDRESS_DEPTH];
  logic [2:0]  address_read;
  logic [2:0]  address_write;
  logic [2:0]  address_count;
  logic        address_load;
  logic        address_pop;
  logic [61:0] address_word;

  assign address_load = ~awvalid | awready;
  assign address_pop  = address_load & (address_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_read  <= 3'd0;
      address_write <= 3'd0;
      address_count <= 3'd0;
    end else begin
      address_count <= address_count + {2'd0, close} - {2'd0, address_pop};
      if (close) begin
        address_write <= (address_write == 3'(ADDRESS_DEPTH - 1)) ? 3'd0 : address_write + 3'd1;
      end
      if (address_pop) begin
        address_read <= (address_read == 3'(ADDRESS_DEPTH - 1)) ? 3'd0 : address_read + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < ADDRESS_DEPTH; e++) begin : g_address
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (close & (address_write == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [61:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {burst_start, 4'(burst_beats - 5'd1)};
    end

    assign address_queue[e] = entry;
  end

  // AW port register, loaded while empty or accepted
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
    end else if (address_load) begin
      awvalid <= address_count != 3'd0;
    end
  end

  always_ff @(posedge address_clk) begin
    address_word <= address_queue[address_read];
  end

  assign awaddr = {address_word[61:4], 6'd0};
  assign awlen  = {4'd0, address_word[3:0]};

  // W QUEUE

  // Every beat is written into the queue. When the queue is empty the port
  // register takes the arriving beat in the same cycle and the entry is
  // left behind unread.
  logic [524:0]          data_queue [FIFO_DEPTH];
  logic [524:0]          data_selected;
  logic [FIFO_DEPTH-1:0] data_write;
  logic [2:0]            data_count;
  logic                  data_load;
  logic                  data_pop;
  logic                  data_head_valid;
  logic [524:0]          data_head;
  logic [5:0]            head_dst;
  logic [7:0]            head_end;
  logic [63:0]           head_strobe;
  logic [2:0]            beat_id;

  assign data_load       = ~wvalid | wready;
  assign data_head_valid = (data_count != 3'd0) | beat_valid;
  assign data_pop        = data_load & data_head_valid;
  assign data_head       = (data_count != 3'd0) ? data_selected
                                                : {beat_len, beat_dst, beat_data};

  // Read and write pointers are one-hot rings, so the read is an AND-OR. The read pointer has a copy
  // for each quarter of the beat, so no pointer bit drives the select of all 525 bits. The keep
  // attribute stops synthesis from merging the copies.
  localparam int READ_COPIES = 4;
  localparam int READ_SHARE  = 132;

  logic [FIFO_DEPTH-1:0] read_copy [READ_COPIES];

  for (genvar c = 0; c < READ_COPIES; c++) begin : g_read_copy
    logic [FIFO_DEPTH-1:0] pointer;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= FIFO_DEPTH'(1);
      end else if (data_pop) begin
        pointer <= {pointer[FIFO_DEPTH-2:0], pointer[FIFO_DEPTH-1]};
      end
    end

    assign read_copy[c] = pointer;
  end

  always_comb begin
    data_selected = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      for (int b = 0; b < 525; b++) begin
        data_selected[b] = data_selected[b] | (data_queue[e][b] & read_copy[b / READ_SHARE][e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write <= FIFO_DEPTH'(1);
      data_count <= 3'd0;
      beat_id    <= 3'd0;
    end else begin
      data_count <= data_count + {2'd0, beat_valid} - {2'd0, data_pop};
      if (beat_valid) begin
        data_write <= {data_write[FIFO_DEPTH-2:0], data_write[FIFO_DEPTH-1]};
      end
      if (data_pop) begin
        beat_id <= beat_id + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_data
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (beat_valid & data_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [524:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {beat_len, beat_dst, beat_data};
    end

    assign data_queue[e] = entry;
  end

  // W port register, loaded while empty or accepted
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid <= 1'b0;
      wlast  <= 1'b0;
    end else if (data_load) begin
      wvalid <= data_head_valid;
      wlast  <= data_head_valid & last_flag[beat_id];
    end
  end

  // Strobes are kept as first byte and length until the port register
  assign head_dst = data_head[517:512];
  assign head_end = {2'd0, head_dst} + {1'b0, data_head[524:518]};

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      head_strobe[j] = (6'(j) >= head_dst) & (8'(j) < head_end);
    end
  end

  always_ff @(posedge data_clk) begin
    wstrb <= head_strobe;
    wdata <= data_head[511:0];
  end

  assign idle = (credits == 3'(CREDITS))
              & ~burst_open
              & (address_count == 3'd0)
              & ~awvalid
              & (outstanding == 5'd0);

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && !write_room))
        else $error("write beat issued without room");
      assert (!(data_pop && !decided[beat_id]))
        else $error("write beat %0d reached W before its burst end was known", beat_id);
      assert (!(beat_valid && data_count == 3'(FIFO_DEPTH) && !data_pop))
        else $error("W queue overflow");
      assert (outstanding <= 5'(OUTSTANDING))
        else $error("more than sixteen bursts outstanding");
      assert (!(close && address_count == 3'(ADDRESS_DEPTH)))
        else $error("AW queue overflow");
      assert (!(response_valid && outstanding == 5'd0))
        else $error("write response without a burst");
    end
  end

endmodule
