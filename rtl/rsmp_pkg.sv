package rsmp_pkg;

  // sample and beat formats
  localparam int SAMPLE_W = 24;
  localparam int COMPONENT_W = 12;
  localparam int LANES = 4;
  localparam int BEAT_W = LANES * SAMPLE_W;
  localparam int WORD_SAMPLES = 8;
  localparam int WORD_W = WORD_SAMPLES * SAMPLE_W;

  // history
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 512;
  localparam int BANK_ADDR_W = 9;
  localparam int BANK_DATA_W = 32;
  localparam int HISTORY_SAMPLES = BANKS * BANK_WORDS;
  localparam int INDEX_W = 14;
  localparam int LAG_MAX = 4072;

  // asynchronous fifo
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_ADDR_W = 3;

  // trajectory
  localparam int TRJ_W = 64;
  localparam int SEGMENT_BEATS = 3;
  localparam int SEGMENT_QUEUE = 4;
  localparam int POS_W = 40;
  localparam int POS_FRAC_W = 26;
  localparam int POS_LOW_W = 30;
  localparam int STEP_W = 58;
  localparam int STEP_FRAC_W = 56;
  localparam int ACCEL_W = 33;
  localparam int BEAT_COUNT_W = 12;
  localparam int LENGTH_W = 32;
  localparam int PHASE_W = 32;

  // pipeline: a lane's output register holds its result LANE_LATENCY edges after its input registers
  localparam int LANE_LATENCY = 8;
  localparam int READ_LATENCY = 12;

  // registers
  localparam int REG_ADDR_W = 8;
  localparam int REG_DATA_W = 32;
  localparam int IDLE_W = 8;
  localparam int IDLE_DEFAULT = 16;
  localparam int RESUME_DEFAULT = 64;

endpackage
