// -----------------------------------------------------------------------------
// t2p_pkg.sv : shared parameters and record formats
// -----------------------------------------------------------------------------

package t2p_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================
  localparam int MAX_DECODERS = 10;
  localparam int MAX_LAYERS   = 42;
  localparam int MAX_PACKETS  = 1024;
  localparam int NUM_SUBBANDS = 19;

  // ===========================================================================
  // Code-block segment record, decoder to merge
  // ===========================================================================
  typedef struct packed {
    logic [1:0]  layer_tag;
    logic        empty;
    logic        last;
    logic        first;
    logic [1:0]  cb_x;
    logic [1:0]  cb_y;
    logic [1:0]  band;
    logic [4:0]  zero_bp;
    logic [7:0]  passes;
    logic [15:0] seg_length;
    logic [23:0] seg_offset;
  } record_t;

  // ===========================================================================
  // Descriptor to Tier-1
  // ===========================================================================
  typedef struct packed {
    logic        frame;
    logic        last;
    logic        first;
    logic [5:0]  layer;
    logic [6:0]  cb_y;
    logic [6:0]  cb_x;
    logic [1:0]  component;
    logic [2:0]  resolution;
    logic [1:0]  band;
    logic [4:0]  mb;
    logic [4:0]  zero_bp;
    logic [7:0]  passes;
    logic [15:0] seg_length;
    logic [31:0] seg_addr;
  } descriptor_t;

  // ===========================================================================
  // Index entry
  // ===========================================================================
  // Offsets and lengths of a supported codestream fit 24 bits. The entry also
  // holds what the lookup stage would otherwise derive from the frame base:
  // the first fetch's beat count and carry[k], the carry of base + offset
  // into address bit 4k+4.
  typedef struct packed {
    logic [3:0]  zero_high;
    logic [3:0]  first_beats;
    logic [23:0] length;
    logic [1:0]  zero_low;
    logic [5:0]  carry;
    logic [23:0] offset;
  } index_entry_t;

  // Entry of one packet, written by the marker reader. The first fetch covers
  // at most eight beats from the beat holding the packet's first byte, and
  // never reaches past the beat holding its last.
  function automatic index_entry_t index_entry(input logic [31:0] base, input logic [23:0] offset,
                                               input logic [27:0] length);
    index_entry_t entry;
    logic [24:0]  sum;
    logic [2:0]   start_byte;
    logic [3:0]   span_beats;

    entry        = '0;
    entry.offset = offset;
    entry.length = length[23:0];

    // carry into bit j of a sum is its bit j against both operands
    sum = {1'b0, base[23:0]} + {1'b0, offset};
    for (int k = 0; k < 5; k++) begin
      entry.carry[k] = sum[4*k+4] ^ base[4*k+4] ^ offset[4*k+4];
    end
    entry.carry[5] = sum[24];

    start_byte = base[2:0] + offset[2:0];
    span_beats = 4'(({1'b0, length[5:0]} + {4'b0000, start_byte} + 7'd7) >> 3);
    if ((length[27:6] != 22'd0) || span_beats[3]) begin
      entry.first_beats = 4'd8;
    end else if (span_beats[2:0] == 3'd0) begin
      entry.first_beats = 4'd1;
    end else begin
      entry.first_beats = {1'b0, span_beats[2:0]};
    end
    return entry;
  endfunction

  // Packet address base + offset, in 4-bit parts that take their carry from
  // the entry, so no carry runs further than one part.
  function automatic logic [31:0] entry_address(input logic [31:0] base, input index_entry_t entry);
    logic [31:0] address;

    address[3:0] = base[3:0] + entry.offset[3:0];
    for (int k = 1; k < 6; k++) begin
      address[4*k +: 4] = base[4*k +: 4] + entry.offset[4*k +: 4] + 4'(entry.carry[k-1]);
    end
    address[31:24] = base[31:24] + 8'(entry.carry[5]);
    return address;
  endfunction

  // ===========================================================================
  // Frame parameters, marker reader to dispatcher
  // ===========================================================================
  typedef struct packed {
    logic [31:0]                   base;
    logic [15:0]                   width;
    logic [15:0]                   height;
    logic [2:0]                    levels;
    logic [5:0]                    layers;
    logic                          sop;
    logic                          eph;
    logic [2:0]                    poc_split;
    logic [2:0]                    guard;
    logic [NUM_SUBBANDS-1:0][4:0]  exponent;
    logic [10:0]                   packets;
    logic                          parity;
  } frame_info_t;

  // ===========================================================================
  // Precinct and packet, dispatcher to header decoder
  // ===========================================================================
  typedef struct packed {
    logic            res0;
    logic [2:0][2:0] cbw;
    logic [2:0][2:0] cbh;
    logic [5:0]      layers;
    logic            sop;
    logic            eph;
  } prec_t;

  typedef struct packed {
    logic [31:0] addr;
    logic [23:0] offset;
    logic [23:0] length;
    logic [3:0]  first_beats;
  } pkt_t;

  // ===========================================================================
  // Precinct, dispatcher to back end
  // ===========================================================================
  typedef struct packed {
    logic [3:0]      decoder;
    logic [1:0]      comp;
    logic [2:0]      res;
    logic [3:0]      px;
    logic [3:0]      py;
    logic [5:0]      layers;
    logic [2:0][4:0] mb;
    logic            last;
    logic            parity;
  } bprec_t;

endpackage
