package agusan_pkg;

  // sizing
  parameter int N_LANES = 1;

  // memory read latencies, request cycle to registered data
  parameter int STORE_RD_LAT = 2;
  parameter int COEF_RD_LAT = 2;

  // configuration set, as committed in hclk and copied into clk_core
  typedef struct packed {
    logic             class_force;
    logic [2:0]       class_sel;
    logic [6:0]       n_rb;
    logic [3:0]       sym_last;
    logic [1:0]       mod;
    logic [2:0]       delay_class;
    logic [2:0]       table_sel;
    logic [13:0]      dmrs_mask;
    logic [2:0]       iir_shift;
    logic [15:0]      qam_scale;
    logic [4:0]       llr_shift;
    logic [3:0][30:0] cinit;
    logic [6:0][15:0] thresh;
  } cfg_t;

  // DMRS RE from the grid input to the estimator
  typedef struct packed {
    logic [63:0] data;
    logic [10:0] k;           // subcarrier
    logic        sym_last;    // last RE of the symbol
    logic [1:0]  index;       // DMRS symbol of the slot, 0 to 3
    logic [1:0]  count;       // DMRS counter mod 4, across slots
    logic        correlate;   // not the first DMRS symbol of the slot
    logic [1:0]  span;        // span closed by this symbol (index - 1)
    logic [1:0]  span_slot;   // grid buffer slot of that span's first symbol
    logic [2:0]  span_syms;   // data symbols in that span
    logic [2:0]  extrap_syms; // symbols after this one when it is the slot's last DMRS, else 0
    logic [1:0]  extrap_slot; // grid buffer slot of the first of them
  } dmrs_re_t;

  // despread comb pair from the estimator to the Doppler tracker
  typedef struct packed {
    logic [127:0] data;       // D[q], entry e in [32e+31:32e], Q above I
    logic [8:0]   q;
    logic         sym_last;   // last comb pair of the symbol
  } despread_t;

  // store access: group from the DMRS counter or slot, bank p mod 5, row p div 5
  typedef struct packed {
    logic [1:0] sel;          // DMRS counter (H store) or slot (grid buffer)
    logic [2:0] bank;
    logic [6:0] row;
  } store_addr_t;

  // span closed by a DMRS symbol, from the Doppler tracker to the grid buffer
  typedef struct packed {
    logic       set;          // weight set, span number mod 2
    logic       extrap;       // symbols drain once written
    logic [1:0] first_slot;
    logic [2:0] n_sym;        // 1 to 4
    logic [1:0] h0;           // DMRS counter of the earlier estimate
    logic [1:0] h1;           // DMRS counter of the later estimate
    logic [9:0] n_pairs;      // 6 N_RB
  } span_t;

  // weight set of one span, broadcast to every lane
  typedef struct packed {
    logic [3:0][63:0] word;   // one per symbol position
    logic [1:0]       mod;
    logic [15:0]      qam_scale;
    logic [4:0]       llr_shift;
  } wset_t;

  // pair as presented to a lane
  typedef struct packed {
    logic [127:0] y;          // RE 2p in [63:0], RE 2p+1 in [127:64]
    logic [127:0] h0;
    logic [127:0] h1;
    logic [1:0]   pos;        // symbol position in the span
    logic         set;
    logic         span_first; // first pair of the span
    logic         span_last;  // last pair of the span
    logic         sym_last;   // last pair of its symbol
  } pair_t;

  // one RE of LLRs from a lane
  typedef struct packed {
    logic [1:0][7:0][5:0] llr; // [layer][bit]
    logic [1:0]           mod;
    logic                 span_first; // RE 2p of the span's first pair
    logic                 sym_last;   // RE 2p+1 of a symbol's last pair
  } lane_re_t;

  // memory store from the AHB slave: weights 0 to 3, taps 4
  typedef struct packed {
    logic [2:0]   mem;
    logic [7:0]   addr;
    logic [127:0] data;       // weights use [63:0]
  } store_t;

endpackage
