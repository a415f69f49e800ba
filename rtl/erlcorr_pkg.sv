// ============================================================================
// erlcorr_pkg.sv -- shared constants and types
// ============================================================================

package erlcorr_pkg;

  // Array size
  localparam int NRX       = 12;
  localparam int NBASE     = 66;
  localparam int NCELL     = 22;
  localparam int P         = 3;
  localparam int NWORD     = 144;
  localparam int FRAME_LEN = 172;

  // Phase codes
  localparam logic [1:0] PH_SKY  = 2'd0;
  localparam logic [1:0] PH_HIGH = 2'd1;
  localparam logic [1:0] PH_LOW  = 2'd2;
  localparam logic [1:0] PH_LOAD = 2'd3;

  // Frame header fields from the sequencer, latched at a frame's last dump
  typedef struct packed {
    logic [31:0] number;
    logic        slip;
    logic        refill;
    logic        align;
    logic [15:0] count_s;
    logic [15:0] count_h;
    logic [15:0] count_l;
    logic [15:0] count_m;
    logic [15:0] frame_dumps;
    logic [15:0] step;
    logic [31:0] pattern;
    logic [11:0] walsh;
  } frame_info_t;

  // Receiver pair of baseline b, pairs in lexicographic order
  function automatic logic [3:0] base_i(input int b);
    int i;
    int j;
    int n;
    n = 0;
    base_i = '0;
    for (i = 0; i < NRX; i++) begin
      for (j = i + 1; j < NRX; j++) begin
        if (n == b) base_i = 4'(i);
        n++;
      end
    end
  endfunction

  function automatic logic [3:0] base_j(input int b);
    int i;
    int j;
    int n;
    n = 0;
    base_j = '0;
    for (i = 0; i < NRX; i++) begin
      for (j = i + 1; j < NRX; j++) begin
        if (n == b) base_j = 4'(j);
        n++;
      end
    end
  endfunction

endpackage
