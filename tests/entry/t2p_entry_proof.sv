// -----------------------------------------------------------------------------
// t2p_entry_proof.sv : index entry fields against plain arithmetic
// -----------------------------------------------------------------------------

module t2p_entry_proof
  import t2p_pkg::*;
#(
  parameter int ADDRESS_SLIP = 0
) (
  input  logic [31:0] base,
  input  logic [23:0] offset,
  input  logic [27:0] length,
  output logic        ok
);

  index_entry_t entry;
  logic [31:0]  address;
  logic [2:0]   start_byte;
  logic [28:0]  beats_to_last;
  logic [3:0]   first_beats;

  assign entry   = index_entry(base, offset, length);
  assign address = base + {8'd0, offset};

  // beats from the one holding the first byte to the one holding the last
  assign start_byte    = address[2:0];
  assign beats_to_last = 29'(({26'd0, start_byte} + {1'b0, length} - 29'd1) >> 3) + 29'd1;
  assign first_beats   = (length == 28'd0)       ? 4'd1 :
                         (beats_to_last > 29'd8) ? 4'd8 : beats_to_last[3:0];

  assign ok = (entry_address(base, entry) == address + 32'(ADDRESS_SLIP)) &&
              (entry.first_beats == first_beats) &&
              (entry.offset == offset) &&
              (entry.length == length[23:0]) &&
              (entry.zero_low == 2'd0) &&
              (entry.zero_high == 4'd0);

endmodule
