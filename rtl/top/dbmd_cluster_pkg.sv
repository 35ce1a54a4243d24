// Constants and crossing formats of the cluster top
package dbmd_cluster_pkg;

  // The lane's own default, which the top instantiates without override.
  // HWCFG reports this value.
  localparam int LANE_KEY_WIDTH = dbmd_pkg::LANE_KEY_WIDTH;

  localparam int LANES = 8;
  localparam int TRIE_NODES = 64;
  localparam int MAX_COLUMNS = 32;
  localparam int ORDER_DEPTH = 128;

  // Query command, held by the APB block for the whole handshake
  typedef struct packed {
    logic         commit;
    logic         write;
    logic         begin_load;
    logic [223:0] node;
    logic [5:0]   address;
    logic [1:0]   trie_inject;
    logic [5:0]   ncols;
  } query_command_t;

  // Core state copied to the APB block
  typedef struct packed {
    logic         bist_done_event;
    logic         uncorrectable_event;
    logic [71:0]  bist_fail_bits;
    logic         bist_fail;
    logic         bist_done;
    logic         bist_busy;
    logic [15:0]  ecc_uncorrectable;
    logic [15:0]  ecc_corrected;
    logic [5:0]   ncols;
    logic [7:0]   epoch;
    logic         trie_error;
    logic         loading;
    logic         idle;
  } core_status_t;

endpackage
