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
  typedef struct packed {
    logic [31:0] length;
    logic [31:0] offset;
  } index_entry_t;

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
