// Payload buffer of 512 beats in two banks with read priority.
module payload_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [8:0]   write_beat,
  input  logic [511:0] write_data,

  input  logic         read_valid,
  input  logic [8:0]   read_beat,
  output logic [511:0] read_data,

  input  logic [1:0]   release_count,

  output logic         empty
);

  localparam int BUFFER_BEATS = 512;
  localparam int LANES        = 4;

  // WRITE HOLDING REGISTER

  logic         hold_valid;
  logic [8:0]   hold_beat;
  logic [511:0] hold_data;
  logic         hold_go;
  logic         station_go;
  logic         hold_load;

  assign hold_go    = hold_valid & ~(read_valid & (read_beat[0] == hold_beat[0]));
  assign station_go = write_valid & ~(read_valid & (read_beat[0] == write_beat[0]));
  assign hold_load  = write_valid & ~station_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & ~hold_go) | hold_load;
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_beat <= write_beat;
    hold_data <= write_data;
  end

  // BANK ACCESS

  // The held write and the station write are consecutive beats, so they
  // never share a bank and the data select needs no read information.
  logic [511:0] bank_rdata [2];
  logic [LANES-1:0] select_bank1;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         hold_here;
    logic         read_here;
    logic         write_here;
    logic         bank_ce;
    logic         bank_we;
    logic [7:0]   bank_addr;
    logic [7:0]   write_row;
    logic [511:0] bank_wdata;

    assign hold_here  = hold_valid & (hold_beat[0] == 1'(b));
    assign read_here  = read_valid & (read_beat[0] == 1'(b));
    assign write_here = (hold_here & hold_go)
                      | (write_valid & (write_beat[0] == 1'(b)) & station_go);
    assign write_row  = hold_here ? hold_beat[8:1] : write_beat[8:1];
    assign bank_wdata = hold_here ? hold_data : write_data;
    assign bank_ce    = read_here | write_here;
    assign bank_we    = write_here;
    assign bank_addr  = read_here ? read_beat[8:1] : write_row;

    for (genvar g = 0; g < LANES; g++) begin : g_lane
      sram_256x128 u_ram (
        .clk   (clk),
        .ce    (bank_ce),
        .we    (bank_we),
        .addr  (bank_addr),
        .wdata (bank_wdata[128*g +: 128]),
        .rdata (bank_rdata[b][128*g +: 128])
      );
    end

    // ACCESS CHECKS

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(read_here && write_here))
          else $error("payload bank %0d read and written in one cycle", b);
      end
    end
  end

  // READ SELECT

  // The bank select is replicated for each lane group along the bus, and
  // the keep attribute stops synthesis from merging the copies
  for (genvar g = 0; g < LANES; g++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      select_bank1[g] <= read_beat[0];
    end
  end

  for (genvar g = 0; g < LANES; g++) begin : g_select
    assign read_data[128*g +: 128] = select_bank1[g] ? bank_rdata[1][128*g +: 128]
                                                     : bank_rdata[0][128*g +: 128];
  end

  // OCCUPANCY

  logic [9:0] occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 10'd0;
    end else begin
      occupancy <= occupancy + {9'd0, write_valid} - {8'd0, release_count};
    end
  end

  assign empty = (occupancy == 10'd0) & ~write_valid;

  // ASSERTIONS

  // Beats below the write count are in the buffer unless one is still held
  logic [9:0] written_count;
  logic [9:0] released_count;
  logic [8:0] read_distance;
  logic [9:0] written_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_count  <= 10'd0;
      released_count <= 10'd0;
    end else begin
      written_count  <= written_count + {9'd0, write_valid};
      released_count <= released_count + {8'd0, release_count};
    end
  end

  assign read_distance = read_beat - released_count[8:0];
  assign written_beats = written_count - released_count;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (occupancy <= 10'(BUFFER_BEATS))
        else $error("payload buffer overflow");
      assert (occupancy >= {8'd0, release_count})
        else $error("payload buffer released more beats than it holds");
      assert (!write_valid || occupancy < 10'(BUFFER_BEATS))
        else $error("payload buffer written while full");
      assert (!write_valid || write_beat == written_count[8:0])
        else $error("payload beat written out of order");
      assert (!(hold_load && hold_valid && !hold_go))
        else $error("payload holding register overwritten");
      assert (!read_valid || {1'b0, read_distance} < written_beats)
        else $error("payload beat %0d read before it was written", read_beat);
      assert (!(read_valid && hold_valid && read_beat == hold_beat))
        else $error("payload beat %0d read while its write is held", read_beat);
    end
  end

endmodule
