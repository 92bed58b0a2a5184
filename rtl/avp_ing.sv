// ---------------------------------------------------------------------------
// avp_ing.sv  ingress buffer
// ---------------------------------------------------------------------------

module avp_ing (
  input  logic         clk,
  input  logic         rst,

  // ingress port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_start,
  input  logic         in_end,
  input  logic [4:0]   in_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  in_meta,
  /* verilator lint_on UNUSEDSIGNAL */

  // table state
  input  logic         clear_busy,

  // beats to the header decoder
  output logic         ing_valid,
  input  logic         ing_ready,
  output logic [127:0] ing_data,
  output logic         ing_start,
  output logic         ing_end,
  output logic [4:0]   ing_count,
  output logic [31:0]  ing_meta,
  output logic         ing_frame_error,
  output logic [7:0]   ing_level
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int         BEATS        = 128;
  localparam int         DESCRIPTORS  = 32;
  localparam int         META_BITS    = 17;
  localparam logic [8:0] BEAT_LIMIT   = 9'd127;
  localparam logic [6:0] DESC_LIMIT   = 7'd31;
  localparam logic [4:0] FULL_COUNT   = 5'd16;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // port registers
  logic                 port_valid;
  logic                 port_ready;
  logic [127:0]         port_data;
  logic                 port_start;
  logic                 port_end;
  logic [4:0]           port_count;
  logic [META_BITS-1:0] port_meta;
  logic                 beat;

  // write side
  logic [6:0]           write_pointer;
  logic                 write_first;
  logic                 open_error;
  logic                 start_error;
  logic                 count_error;
  logic                 message_error;
  logic [4:0]           desc_write_pointer;
  logic [BEATS-1:0]     end_flag;

  // descriptor queue
  logic [META_BITS-1:0] desc_meta [DESCRIPTORS];
  logic [4:0]           desc_count [DESCRIPTORS];
  logic [DESCRIPTORS-1:0] desc_error;
  logic [6:0]           desc_used;
  logic                 desc_allocate;
  logic                 desc_free;

  // occupancy and ready
  logic [7:0]           beats_used;
  logic [8:0]           beat_demand;
  logic [6:0]           desc_demand;

  // read side
  logic [6:0]           read_pointer;
  logic [6:0]           read_pointer_next;
  logic                 read_first;
  logic [4:0]           desc_read_pointer;
  logic                 read_issue;
  logic                 read_end;
  logic                 next_end;
  logic                 read_pending;
  logic [63:0]          read_low;
  logic [63:0]          read_high;

  // sideband of the beat being read
  logic                 pending_start;
  logic                 pending_end;
  logic [4:0]           pending_count;
  logic                 pending_error;
  logic [META_BITS-1:0] pending_meta;

  // output stage
  logic                 pop;
  logic [1:0]           stage_count;
  logic                 head_valid;
  logic [127:0]         head_data;
  logic                 head_start;
  logic                 head_end;
  logic [4:0]           head_count;
  logic                 head_error;
  logic [META_BITS-1:0] head_meta;
  logic                 skid_valid;
  logic [127:0]         skid_data;
  logic                 skid_start;
  logic                 skid_end;
  logic [4:0]           skid_count;
  logic                 skid_error;
  logic [META_BITS-1:0] skid_meta;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // in_meta[31:17] carries nothing that the slice uses.
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data  <= in_data;
    port_start <= in_start;
    port_end   <= in_end;
    port_count <= in_count;
    port_meta  <= in_meta[META_BITS-1:0];
  end

  // port_ready is the in_ready that the sender saw with this beat
  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end
    else begin
      port_ready <= in_ready;
    end
  end

  assign beat = port_valid && port_ready;

  // ---------------------------------------------------------------------------
  // Framing check
  // ---------------------------------------------------------------------------

  // The first beat after an end beat opens a message and must carry the
  // start flag. No other beat may carry it.
  assign start_error   = write_first ? !port_start : port_start;
  assign count_error   = (port_count == 5'd0) || (port_count > FULL_COUNT);
  assign message_error = start_error || open_error || (port_end && count_error);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_first <= 1'b1;
      open_error  <= 1'b0;
    end
    else if (beat) begin
      write_first <= port_end;
      open_error  <= message_error && !port_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat store
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
    end
    else if (beat) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      end_flag[write_pointer] <= port_end;
    end
  end

  avp_rf_128x64 u_low (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_low),
    .write_enable  (beat),
    .write_address (write_pointer),
    .write_data    (port_data[63:0])
  );

  avp_rf_128x64 u_high (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_high),
    .write_enable  (beat),
    .write_address (write_pointer),
    .write_data    (port_data[127:64])
  );

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  // The metadata is written with the first beat and the count and framing
  // result with the end beat, so a message longer than the buffer can leave
  // before its end arrives.
  assign desc_allocate = beat && write_first;

  always_ff @(posedge clk) begin
    if (desc_allocate) begin
      desc_meta[desc_write_pointer] <= port_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (beat && port_end) begin
      desc_count[desc_write_pointer] <= port_count;
      desc_error[desc_write_pointer] <= message_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_pointer <= 5'd0;
    end
    else if (beat && port_end) begin
      desc_write_pointer <= desc_write_pointer + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy and ready
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_used <= 8'd0;
    end
    else if (beat != read_issue) begin
      beats_used <= beat ? beats_used + 8'd1 : beats_used - 8'd1;
    end
  end

  assign desc_free = read_issue && read_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_used <= 7'd0;
    end
    else if (desc_allocate != desc_free) begin
      desc_used <= desc_allocate ? desc_used + 7'd1 : desc_used - 7'd1;
    end
  end

  // in_ready is decided a cycle ahead without looking at in_valid, so it
  // counts the beat in the port register, a beat that may arrive while
  // in_ready is high now, and the one it admits. That bounds the store at
  // 128 beats and 32 descriptors.
  assign beat_demand = {1'b0, beats_used} + {8'd0, beat} + {8'd0, in_ready};
  assign desc_demand = desc_used + {6'd0, beat} + {6'd0, in_ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end
    else begin
      in_ready <= !clear_busy && (beat_demand <= BEAT_LIMIT) && (desc_demand <= DESC_LIMIT);
    end
  end

  assign ing_level = beats_used;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // A read is issued only while the output stage will have room for its data
  // a cycle later.
  assign pop         = head_valid && ing_ready;
  assign stage_count = {1'b0, head_valid} + {1'b0, skid_valid} + {1'b0, read_pending};
  assign read_issue  = (beats_used != 8'd0) && ((stage_count - {1'b0, pop}) <= 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer      <= 7'd0;
      read_pointer_next <= 7'd1;
      read_first        <= 1'b1;
      desc_read_pointer <= 5'd0;
      read_pending      <= 1'b0;
    end
    else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_pointer      <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 7'd1;
        read_first        <= read_end;
      end
      if (desc_free) begin
        desc_read_pointer <= desc_read_pointer + 5'd1;
      end
    end
  end

  // read_end holds the end flag of the beat at read_pointer, so the 128-way
  // flag select is a cycle ahead of its use. A beat written on the same edge
  // passes its flag straight through.
  assign next_end = (beat && (write_pointer == read_pointer_next)) ? port_end : end_flag[read_pointer_next];

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_end <= next_end;
    end
    else if (beat && (write_pointer == read_pointer)) begin
      read_end <= port_end;
    end
  end

  // The sideband is loaded every cycle and used only after a read. Non-end
  // beats are always full, so they carry a count of 16.
  always_ff @(posedge clk) begin
    pending_start <= read_first;
    pending_end   <= read_end;
    pending_count <= read_end ? desc_count[desc_read_pointer] : FULL_COUNT;
    pending_error <= read_end && desc_error[desc_read_pointer];
    pending_meta  <= desc_meta[desc_read_pointer];
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // The head drives the header decoder, and the skid catches the read that was
  // already issued when the head stalls.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (!head_valid || pop) begin
      head_valid <= skid_valid || read_pending;
      skid_valid <= skid_valid && read_pending;
    end
    else if (read_pending) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((!head_valid || pop) && skid_valid) begin
      head_data  <= skid_data;
      head_start <= skid_start;
      head_end   <= skid_end;
      head_count <= skid_count;
      head_error <= skid_error;
      head_meta  <= skid_meta;
    end
    else if ((!head_valid || pop) && read_pending) begin
      head_data  <= {read_high, read_low};
      head_start <= pending_start;
      head_end   <= pending_end;
      head_count <= pending_count;
      head_error <= pending_error;
      head_meta  <= pending_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && (skid_valid || (head_valid && !pop))) begin
      skid_data  <= {read_high, read_low};
      skid_start <= pending_start;
      skid_end   <= pending_end;
      skid_count <= pending_count;
      skid_error <= pending_error;
      skid_meta  <= pending_meta;
    end
  end

  assign ing_valid       = head_valid;
  assign ing_data        = head_data;
  assign ing_start       = head_start;
  assign ing_end         = head_end;
  assign ing_count       = head_count;
  assign ing_frame_error = head_error;
  assign ing_meta        = {{(32-META_BITS){1'b0}}, head_meta};

endmodule
