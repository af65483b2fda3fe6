package drd_pkg;

  // sample bus
  localparam int SAMPLES = 20;
  localparam int SAMPLE_BITS = 4;
  localparam int SAMPLE_BUS_BITS = SAMPLES * SAMPLE_BITS;

  // window timestamp
  localparam int CYCLE_BITS = 18;
  localparam int ALIGN_BITS = 5;
  localparam int METRIC_BITS = 10;
  localparam int FRACTION_BITS = 8;
  localparam int POWER_BITS = 11;
  localparam int RANK_BITS = 4;

  // candidate fields
  localparam int CAND_BITS = 74;
  localparam int CAND_METRIC_LSB = 0;
  localparam int CAND_CYCLE_LSB = 10;
  localparam int CAND_ALIGN_LSB = 28;
  localparam int CAND_FRACTION_LSB = 33;
  localparam int CAND_POWER_LSB = 41;
  localparam int CAND_SECOND_ALIGN_LSB = 52;
  localparam int CAND_SECOND_POWER_LSB = 57;
  localparam int CAND_RESULT_VALID = 68;
  localparam int CAND_QUEUE_FULL = 69;
  localparam int CAND_SAME_CYCLE = 70;
  localparam int CAND_SHORT_WINDOW = 71;
  localparam int CAND_TRUNCATED = 72;
  localparam int CAND_LIST_OVERFLOW = 73;

  // report fields beyond the candidate's
  localparam int REPORT_BITS = 128;
  localparam int REPORT_SECOND_POWER_LSB = 64;
  localparam int REPORT_PORT_LSB = 75;
  localparam int REPORT_SEQUENCE_LSB = 77;
  localparam int REPORT_RANK_LSB = 89;
  localparam int REPORT_COUNT_LSB = 93;
  localparam int REPORT_PARTNER_LSB = 98;
  localparam int REPORT_RESULT_VALID = 102;
  localparam int REPORT_QUEUE_FULL = 103;
  localparam int REPORT_SAME_CYCLE = 104;
  localparam int REPORT_SHORT_WINDOW = 105;
  localparam int REPORT_TRUNCATED = 106;
  localparam int REPORT_LIST_OVERFLOW = 107;
  localparam int REPORT_COLLISION = 108;
  localparam int REPORT_SAME_CYCLE_COLLISION = 109;
  localparam int REPORT_POWER_UNKNOWN = 110;

  // sizing
  localparam int CANDIDATE_ENTRIES = 5;

  // windows
  localparam int SHORT_WINDOW_CYCLES = 4;
  localparam int SEQUENCE_BITS = 12;
  localparam int FINE_QUEUE_DEPTH = 8;

endpackage
