`timescale 1ns/1ps

package drd_stimulus_pkg;

  import drd_model_pkg::*;

  // Waveform of one port over a number of cycles, kept in quarter-sample
  // units so that a response can start a fraction of a sample late.
  class drd_scene;
    int cycles;
    int level[];
    int peak[$];

    function new(int cycles);
      this.cycles = cycles;
      level = new[SAMPLES * cycles];
      foreach (level[n])
        level[n] = 0;
    endfunction

    function void add_level(int n, int value);
      if (n >= 0 && n < SAMPLES * cycles)
        level[n] += value;
    endfunction

    // Bits of +/- amplitude, two samples each, from sample start, delayed by
    // quarter/4 of a sample.
    function void add_bits(int start, int quarter, int amplitude, bit bits[$]);
      int span;
      span = 2 * bits.size();
      for (int m = 0; m <= span; m++) begin
        int now;
        int previous;
        now = (m < span) ? (bits[m / 2] ? amplitude : -amplitude) : 0;
        previous = (m > 0) ? (bits[(m - 1) / 2] ? amplitude : -amplitude) : 0;
        add_level(start + m, (4 - quarter) * now + quarter * previous);
      end
    endfunction

    // A burst: lead bits, the pattern, then payload. The expected peak is
    // recorded at the first sample of the last pattern bit.
    function void add_response(int pattern_start, int quarter, int amplitude, detect_set_t detect,
                               int lead_bits, int payload_bits);
      bit bits[$];
      int length;
      length = int'(detect.length) + 1;
      for (int i = 0; i < lead_bits; i++)
        bits.push_back(i % 2 == 0);
      for (int k = 0; k < length; k++)
        bits.push_back(detect.pattern[k]);
      for (int i = 0; i < payload_bits; i++)
        bits.push_back($urandom_range(1, 0));
      add_bits(pattern_start - 2 * lead_bits, quarter, amplitude, bits);
      peak.push_back(pattern_start + 2 * (length - 1));
    endfunction

    function void add_noise(int first_cycle, int last_cycle, int amplitude);
      for (int n = SAMPLES * first_cycle; n < SAMPLES * (last_cycle + 1) && n < SAMPLES * cycles; n++)
        level[n] += 4 * ($urandom_range(2 * amplitude, 0) - amplitude);
    endfunction

    function void set_sample(int n, int value);
      if (n >= 0 && n < SAMPLES * cycles)
        level[n] = 4 * value;
    endfunction

    function int sample(int n);
      int value;
      value = (level[n] + 2) >>> 2;
      if (value > 7)
        value = 7;
      if (value < -8)
        value = -8;
      return value;
    endfunction

    function logic [79:0] word(int c);
      logic [79:0] w;
      for (int i = 0; i < SAMPLES; i++) begin
        logic [31:0] value;
        value = sample(SAMPLES * c + i);
        w[4*i +: 4] = value[3:0];
      end
      return w;
    endfunction
  endclass

  // One accepted window as the bench sees it: the model under each
  // configuration the window may have started with, and the reports received.
  class drd_window_record;
    int port;
    int sequence_number;
    int open_cycle;
    int end_cycle;
    bit truncated;
    drd_window_model alternatives[$];
    drd_window_model chosen;
    logic [127:0] got[$];
    logic [7:0] snapshot;
    bit snapshot_valid;
    int preset_epoch;
    int mismatch_cycle;
    int completion_index;
    bit matched;

    function new(int port, int sequence_number, int open_cycle);
      this.port = port;
      this.sequence_number = sequence_number;
      this.open_cycle = open_cycle;
      end_cycle = -1;
      truncated = 0;
      snapshot_valid = 0;
      preset_epoch = 0;
      mismatch_cycle = -1;
      completion_index = 0;
      matched = 0;
    endfunction

    function void add_word(logic [79:0] word);
      foreach (alternatives[i])
        alternatives[i].add_word(word);
    endfunction

    function int cycles();
      return alternatives[0].cycles;
    endfunction

    function int expected_count();
      int m;
      m = 0;
      foreach (alternatives[i])
        if (alternatives[i].count() > m)
          m = alternatives[i].count();
      return m;
    endfunction

    function int least_count();
      int m;
      m = alternatives[0].count();
      foreach (alternatives[i])
        if (alternatives[i].count() < m)
          m = alternatives[i].count();
      return m;
    endfunction
  endclass

endpackage
