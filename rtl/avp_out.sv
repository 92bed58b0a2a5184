// ---------------------------------------------------------------------------
// avp_out.sv  record FIFO and output buffer
// ---------------------------------------------------------------------------

module avp_out (
  input  logic         clk,
  input  logic         rst,

  // records from the table
  input  logic         record_valid,
  input  logic [255:0] record_data,
  output logic         record_credit,

  // record port
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,

  // events
  output logic         ev_record
);

  localparam logic [6:0] FIFO_DEPTH = 7'd64;

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   fifo_count;
  logic         read_issue;
  logic         read_pending;
  logic [255:0] fifo_read_data;
  logic         record_taken;
  logic [1:0]   buffer_load;
  logic         spare_valid;
  logic [255:0] spare_data;

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  // The table writes at most every second cycle, so the FIFO reads in every
  // cycle without a write. A read is issued only when the two-entry buffer
  // will have room for its data a cycle later.
  assign record_taken = rec_valid && rec_ready;
  assign buffer_load  = {1'b0, rec_valid} + {1'b0, spare_valid} + {1'b0, read_pending};
  assign read_issue   = !record_valid && (fifo_count != 7'd0)
                        && (buffer_load <= {1'b0, record_taken} + 2'd1);

  avp_ram_64x256 u_fifo (
    .clk          (clk),
    .rst          (rst),
    .read_enable  (read_issue),
    .write_enable (record_valid),
    .address      (record_valid ? write_pointer : read_pointer),
    .write_data   (record_data),
    .read_data    (fifo_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      fifo_count    <= 7'd0;
      read_pending  <= 1'b0;
      record_credit <= 1'b0;
    end
    else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 6'd1;
      end
      fifo_count    <= fifo_count + {6'd0, record_valid} - {6'd0, read_issue};
      read_pending  <= read_issue;
      record_credit <= read_issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  // rec_data is the head entry, spare_data the second
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid   <= 1'b0;
      spare_valid <= 1'b0;
      ev_record   <= 1'b0;
    end
    else begin
      ev_record <= record_taken;
      if (!rec_valid || record_taken) begin
        rec_valid   <= spare_valid || read_pending;
        spare_valid <= spare_valid && read_pending;
      end
      else if (read_pending) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rec_valid || record_taken) begin
      if (spare_valid) begin
        rec_data <= spare_data;
      end
      else if (read_pending) begin
        rec_data <= fifo_read_data;
      end
    end
    if (read_pending && (spare_valid || (rec_valid && !record_taken))) begin
      spare_data <= fifo_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      fifo_no_overflow   : assert (!record_valid || (fifo_count != FIFO_DEPTH));
      buffer_no_overflow : assert (!(read_pending && spare_valid && rec_valid && !record_taken));
    end
  end

endmodule
