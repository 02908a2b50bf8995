// Narok-IRC shared sizes and the subframe descriptor
package irc_pkg;

  // Narrowband and subframe
  localparam int NUM_ANT = 4;
  localparam int NUM_RB = 6;
  localparam int NUM_SYM = 14;
  localparam int NUM_SC = 72;
  localparam int RB_SLOTS = 168;
  localparam int MAX_PILOTS = 24;

  // Input tag fields
  localparam int TAG_W = 15;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_PILOT = 2'd1;
  localparam logic [1:0] KIND_UNUSED = 2'd2;
  localparam logic [1:0] KIND_PACKET = 2'd3;

  // Output tag kinds
  localparam logic [1:0] OUT_LLR = 2'd0;
  localparam logic [1:0] OUT_RESPONSE = 2'd1;
  localparam logic [1:0] OUT_STATUS = 2'd2;

  // Subframe descriptor, latched at a subframe's first RE
  typedef struct packed {
    logic [7:0] diag_load;
    logic [7:0] llr_scale;
    logic [7:0] alpha;
    logic [7:0] group;
    logic cov_restart;
    logic rep_last;
    logic rep_first;
    logic mod16;
  } desc_t;

  localparam int DESC_W = $bits(desc_t);

  // Events from the ingest to the demapper
  localparam logic EVT_OPEN = 1'b0;
  localparam logic EVT_DROP = 1'b1;

endpackage
