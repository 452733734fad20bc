// -----------------------------------------------------------------------------
// lane_buffer.sv : segment buffer, entry tags and credit return
// -----------------------------------------------------------------------------
module lane_buffer
  import digest_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           write,
  input  logic [SLOT_BITS-1:0]           write_slot,
  input  logic [BYTE_COUNT_BITS-1:0]     write_bytes,
  input  logic                           write_start,
  input  logic                           write_end,
  input  logic                           write_close,
  input  logic [8*BEAT_BYTES-1:0]        write_data,

  output logic                           available,
  input  logic                           read,
  output logic [8*BEAT_BYTES-1:0]        read_data,
  output logic [SLOT_BITS-1:0]           read_slot,
  output logic [BYTE_COUNT_BITS-1:0]     read_bytes,
  output logic                           read_start,
  output logic                           read_end,
  output logic                           read_close,
  input  logic [1:0]                     free,

  input  logic                           sweep_done,
  input  logic                           hold,
  output logic                           credit,
  output logic [ENTRY_BITS:0]            level
);

  localparam int TAG_BITS     = SLOT_BITS + BYTE_COUNT_BITS + 3;
  localparam int POINTER_BITS = ENTRY_BITS + 1;
  localparam int TAG_COLUMNS  = 8;
  localparam int TAG_ROWS     = BUFFER_ENTRIES / TAG_COLUMNS;

  // ===========================================================================
  // Pointers
  // ===========================================================================

  // One wrap bit above the entry index tells full from empty
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] free_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free_pointer  <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      free_pointer <= free_pointer + POINTER_BITS'(free);
    end
  end

  assign available = read_pointer != write_pointer;
  assign level     = write_pointer - free_pointer;

  // ===========================================================================
  // Tags
  // ===========================================================================

  logic [TAG_BITS-1:0] tags [BUFFER_ENTRIES];
  logic [TAG_BITS-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (write) begin
      tags[write_pointer[ENTRY_BITS-1:0]] <= {write_slot, write_bytes, write_start, write_end, write_close};
    end
  end

  // The read pointer is kept again as one-hot row and column selects, so
  // that no select drives more than one row of the array.
  logic [TAG_ROWS-1:0]                  read_row;
  logic [TAG_COLUMNS-1:0]               read_column;
  logic [TAG_COLUMNS-1:0][TAG_BITS-1:0] column_tag;
  logic [TAG_BITS-1:0]                  selected_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_row    <= TAG_ROWS'(1);
      read_column <= TAG_COLUMNS'(1);
    end else if (read) begin
      read_column <= {read_column[TAG_COLUMNS-2:0], read_column[TAG_COLUMNS-1]};
      if (read_column[TAG_COLUMNS-1]) begin
        read_row <= {read_row[TAG_ROWS-2:0], read_row[TAG_ROWS-1]};
      end
    end
  end

  always_comb begin
    selected_tag = '0;
    for (int c = 0; c < TAG_COLUMNS; c++) begin
      column_tag[c] = '0;
      for (int r = 0; r < TAG_ROWS; r++) begin
        column_tag[c] = column_tag[c] | (tags[TAG_COLUMNS*r+c] & {TAG_BITS{read_row[r]}});
      end
      selected_tag = selected_tag | (column_tag[c] & {TAG_BITS{read_column[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_tag <= selected_tag;
    end
  end

  assign {read_slot, read_bytes, read_start, read_end, read_close} = read_tag;

  // ===========================================================================
  // Entry macros
  // ===========================================================================

  // Bytes 0 to 7 of a beat in the first macro, bytes 8 to 15 in the second
  regfile_128x64 u_entry_ram_0 (
    .clk        (clk),
    .write      (write),
    .write_addr (write_pointer[ENTRY_BITS-1:0]),
    .wdata      (write_data[63:0]),
    .read       (read),
    .read_addr  (read_pointer[ENTRY_BITS-1:0]),
    .rdata      (read_data[63:0])
  );

  regfile_128x64 u_entry_ram_1 (
    .clk        (clk),
    .write      (write),
    .write_addr (write_pointer[ENTRY_BITS-1:0]),
    .wdata      (write_data[127:64]),
    .read       (read),
    .read_addr  (read_pointer[ENTRY_BITS-1:0]),
    .rdata      (read_data[127:64])
  );

  // ===========================================================================
  // Credits
  // ===========================================================================

  // Two entries can be freed in one cycle. Freed entries are counted and
  // returned as one pulse a cycle.
  logic [POINTER_BITS-1:0] unreturned;

  assign credit = (unreturned != '0) && !hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      unreturned <= '0;
    end else if (sweep_done) begin
      unreturned <= POINTER_BITS'(BUFFER_ENTRIES);
    end else begin
      unreturned <= unreturned + POINTER_BITS'(free) - POINTER_BITS'(credit);
    end
  end

endmodule
