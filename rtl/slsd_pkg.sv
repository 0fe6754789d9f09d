// Detector parameters

package slsd_pkg;

  // sizing
  localparam int NUM_ENGINES = 2;

  // capture and residual buffer
  localparam int NUM_ANT = 4;
  localparam int WINDOW_SAMPLES = 4096;
  localparam int WINDOW_WORDS = 2048;
  localparam int WORD_W = 11;
  localparam int NUM_BANKS = 8;
  localparam int BANK_DEPTH = 256;
  localparam int RBUF_RD_LAT = 2;
  localparam int SAMPLE_W = 16;

  // search
  localparam int NUM_LAGS = 2048;
  localparam int LAG_W = 11;
  localparam int LAG_LAST_VALID = 1920;
  localparam int NUM_ROOTS = 2;
  localparam int NUM_OFFSETS = 16;
  localparam int NUM_HYP = 32;
  localparam int TEMPLATE_LEN = 128;
  localparam int SCORE_W = 23;
  localparam int CAND_PER_ROOT = 32;

  // sync block timing in samples
  localparam int SYMBOL_LEN = 256;
  localparam int CP_LEN = 18;
  localparam int SYMBOL_SPAN = 274;
  localparam int BLOCK_LEN = 1096;

  // loop and tracking
  localparam int MAX_ITERATIONS = 24;
  localparam int NUM_SOURCES = 64;
  localparam int SLOT_CYCLES = 614400;
  localparam int SLOT_SAMPLES = 3840;
  localparam int HALF_SLOT_SAMPLES = 1920;
  localparam int SLOTS_PER_PERIOD = 320;

  // identity fields
  localparam int ID1_W = 9;
  localparam int SSID_W = 10;

endpackage
