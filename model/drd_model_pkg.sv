`timescale 1ns/1ps

package drd_model_pkg;

  localparam int SAMPLES = 20;
  localparam int MAX_WINDOW_CYCLES = 262144;
  localparam int FINE_QUEUE_DEPTH = 8;

  // a fine-timing entry older than this has left the queue
  localparam int FINE_QUEUE_AGE = 256;

  // event counters hold here, release 1.0 wrapped to 0
  localparam int COUNTER_MAX = 'hFFFF;

  function automatic int counter_value(int events);
    return (events > COUNTER_MAX) ? COUNTER_MAX : events;
  endfunction

  // STORE.high_water is set while the store holds this many reports or more
  localparam int STORE_HIGH_WATER = 192;

  function automatic logic [31:0] store_word(int level, bit overflow, bit high_water);
    logic [31:0] word;
    word = '0;
    word[8:0] = level;
    word[16] = overflow;
    word[17] = high_water || level >= STORE_HIGH_WATER;
    return word;
  endfunction

  typedef struct packed {
    logic [15:0] pattern;
    logic [3:0]  length;
    logic [7:0]  threshold;
    logic [2:0]  energy_shift;
  } detect_set_t;

  typedef struct packed {
    logic [7:0] spacing;
    logic [7:0] ratio;
  } collision_set_t;

  localparam detect_set_t DETECT_RESET = '{
    pattern: 16'hB5A3,
    length: 4'hF,
    threshold: 8'd51,
    energy_shift: 3'd3
  };

  localparam collision_set_t COLLISION_RESET = '{
    spacing: 8'd16,
    ratio: 8'd64
  };

  typedef struct {
    int metric;
    int cycle;
    int alignment;
    bit same_cycle;
    int second_alignment;
    int fraction;
    int power;
    int second_power;
    bit queue_full_possible;
  } candidate_t;

  // report field positions
  localparam int R_METRIC = 0;
  localparam int R_CYCLE = 10;
  localparam int R_ALIGNMENT = 28;
  localparam int R_FRACTION = 33;
  localparam int R_POWER = 41;
  localparam int R_SECOND_ALIGNMENT = 52;
  localparam int R_SECOND_POWER = 64;
  localparam int R_PORT = 75;
  localparam int R_SEQUENCE = 77;
  localparam int R_RANK = 89;
  localparam int R_COUNT = 93;
  localparam int R_PARTNER = 98;
  localparam int R_RESULT_VALID = 102;
  localparam int R_QUEUE_FULL = 103;
  localparam int R_SAME_CYCLE = 104;
  localparam int R_SHORT_WINDOW = 105;
  localparam int R_TRUNCATED = 106;
  localparam int R_LIST_OVERFLOW = 107;
  localparam int R_COLLISION = 108;
  localparam int R_SAME_CYCLE_COLLISION = 109;
  localparam int R_POWER_UNKNOWN = 110;

  function automatic int sample_of(logic [79:0] word, int index);
    logic signed [3:0] value;
    value = word[4*index +: 4];
    return int'(value);
  endfunction

  function automatic string report_text(logic [127:0] r);
    string head;
    string tail;
    head = $sformatf("port %0d seq %0d rank %0d/%0d metric %0d cycle %0d align %0d frac %0d power %0d",
                     r[R_PORT +: 2], r[R_SEQUENCE +: 12], r[R_RANK +: 4], r[R_COUNT +: 5], r[R_METRIC +: 10],
                     r[R_CYCLE +: 18], r[R_ALIGNMENT +: 5], r[R_FRACTION +: 8], r[R_POWER +: 11]);
    tail = $sformatf(" second %0d/%0d partner %0d flags rv%0d qf%0d sc%0d sw%0d tr%0d lo%0d co%0d scc%0d pu%0d",
                     r[R_SECOND_ALIGNMENT +: 5], r[R_SECOND_POWER +: 11], r[R_PARTNER +: 4], r[R_RESULT_VALID],
                     r[R_QUEUE_FULL], r[R_SAME_CYCLE], r[R_SHORT_WINDOW], r[R_TRUNCATED], r[R_LIST_OVERFLOW],
                     r[R_COLLISION], r[R_SAME_CYCLE_COLLISION], r[R_POWER_UNKNOWN]);
    return {head, tail};
  endfunction

  class drd_window_model;
    int port;
    int sequence_number;
    detect_set_t detect;
    collision_set_t collision;
    int cycles;
    bit truncated;

    int sample[];
    int correlation[];
    int threshold[];
    int metric[];
    candidate_t peaks[$];

    candidate_t list[$];
    int entries;
    int lost;
    int entrants;
    int queue_full_limit;

    function new(int port, int sequence_number, detect_set_t detect, collision_set_t collision);
      this.port = port;
      this.sequence_number = sequence_number;
      this.detect = detect;
      this.collision = collision;
      cycles = 0;
      truncated = 0;
      entries = 8;
    endfunction

    function void add_word(logic [79:0] word);
      int base;
      base = SAMPLES * cycles;
      sample = new[base + SAMPLES](sample);
      for (int i = 0; i < SAMPLES; i++)
        sample[base + i] = sample_of(word, i);
      cycles++;
    endfunction

    function int sample_at(int n);
      if (n < 0 || n >= SAMPLES * cycles)
        return 0;
      return sample[n];
    endfunction

    function int pattern_length();
      return int'(detect.length) + 1;
    endfunction

    function int correlate(int n);
      int length;
      int sum;
      length = pattern_length();
      sum = 0;
      for (int k = 0; k < length; k++) begin
        int value;
        value = sample_at(n - 2 * (length - 1 - k));
        sum += detect.pattern[k] ? value : -value;
      end
      return sum;
    endfunction

    function int power_at(int n);
      int length;
      int sum;
      length = pattern_length();
      sum = 0;
      for (int k = 0; k < length; k++) begin
        int value;
        value = sample_at(n - 2 * (length - 1 - k));
        sum += value * value;
      end
      return sum;
    endfunction

    // C(n) for n = -1 .. 20W, stored at n + 1
    function int corr(int n);
      return correlation[n + 1];
    endfunction

    function int metric_at(int n);
      if (n < 0 || n >= SAMPLES * cycles)
        return 0;
      return metric[n];
    endfunction

    function void fine_timing(ref candidate_t k);
      int n;
      int numerator;
      int denominator;
      int d;
      n = SAMPLES * k.cycle + k.alignment;
      numerator = corr(n + 1) - corr(n - 1);
      denominator = 2 * corr(n) - corr(n - 1) - corr(n + 1);
      if (denominator <= 0) begin
        d = 0;
      end else begin
        d = (64 * numerator) / denominator;
        if (d > 64)
          d = 64;
        if (d < -64)
          d = -64;
      end
      k.fraction = (128 * (k.alignment % 2) + d + 256) % 256;
      k.power = power_at(n);
      k.second_power = k.same_cycle ? power_at(SAMPLES * k.cycle + k.second_alignment) : 0;
    endfunction

    // correlation, energy, metric and the per-cycle candidates
    function void analyze();
      int total;
      int energy;
      total = SAMPLES * cycles;

      correlation = new[total + 2];
      for (int n = -1; n <= total; n++)
        correlation[n + 1] = correlate(n);

      threshold = new[cycles];
      energy = 0;
      for (int c = 0; c < cycles; c++) begin
        int magnitude;
        magnitude = 0;
        for (int i = 0; i < SAMPLES; i++) begin
          int value;
          value = sample[SAMPLES * c + i];
          magnitude += (value < 0) ? -value : value;
        end
        energy = energy + ((16 * magnitude - energy) >>> detect.energy_shift);
        threshold[c] = (energy * int'(detect.threshold)) >> 8;
      end

      metric = new[total];
      for (int n = 0; n < total; n++) begin
        int m;
        m = 8 * corr(n) - threshold[n / SAMPLES];
        if (m < 0)
          m = 0;
        if (m > 1023)
          m = 1023;
        metric[n] = m;
      end

      peaks.delete();
      for (int c = 0; c < cycles; c++) begin
        int found[$];
        int best;
        int second;
        for (int a = 0; a < SAMPLES; a++) begin
          int n;
          n = SAMPLES * c + a;
          if (metric_at(n) > 0 && metric_at(n) > metric_at(n - 1) && metric_at(n) >= metric_at(n + 1))
            found.push_back(a);
        end
        if (found.size() == 0)
          continue;
        best = found[0];
        foreach (found[i])
          if (metric[SAMPLES * c + found[i]] > metric[SAMPLES * c + best])
            best = found[i];
        second = -1;
        foreach (found[i]) begin
          if (found[i] == best)
            continue;
          if (second < 0 || metric[SAMPLES * c + found[i]] > metric[SAMPLES * c + second])
            second = found[i];
        end
        begin
          candidate_t k;
          k.metric = metric[SAMPLES * c + best];
          k.cycle = c;
          k.alignment = best;
          k.same_cycle = (second >= 0);
          k.second_alignment = (second >= 0) ? second : 0;
          k.queue_full_possible = 0;
          fine_timing(k);
          peaks.push_back(k);
        end
      end
    endfunction

    // sorted list of the given size, with the fine-timing queue bound
    function void select(int entries);
      int entrant_cycles[$];
      this.entries = entries;
      list.delete();
      lost = 0;
      entrants = 0;
      queue_full_limit = 0;
      foreach (peaks[i]) begin
        candidate_t k;
        int waiting;
        int position;
        k = peaks[i];
        if (list.size() >= entries) begin
          lost++;
          if (k.metric <= list[$].metric)
            continue;
          void'(list.pop_back());
        end
        waiting = 0;
        foreach (entrant_cycles[j])
          if (entrant_cycles[j] > k.cycle - FINE_QUEUE_AGE)
            waiting++;
        k.queue_full_possible = (waiting >= FINE_QUEUE_DEPTH);
        if (k.queue_full_possible)
          queue_full_limit++;
        entrants++;
        entrant_cycles.push_back(k.cycle);
        position = list.size();
        foreach (list[j])
          if (list[j].metric < k.metric) begin
            position = j;
            break;
          end
        list.insert(position, k);
      end
    endfunction

    function void evaluate(int entries = 8);
      analyze();
      select(entries);
    endfunction

    function int count();
      return list.size();
    endfunction

    function bit short_window();
      return cycles < 4;
    endfunction

    function int time_of(int rank);
      return SAMPLES * list[rank].cycle + list[rank].alignment;
    endfunction

    function bit powers_close(int a, int b);
      int high;
      int low;
      high = (a > b) ? a : b;
      low = (a > b) ? b : a;
      return 16 * high <= int'(collision.ratio) * low;
    endfunction

    // the reports of the window, given which candidates got a fine-timing result
    function void build_reports(bit valid[$], ref logic [127:0] reports[$]);
      int m;
      m = list.size();
      reports.delete();
      for (int i = 0; i < m; i++) begin
        logic [127:0] r;
        candidate_t k;
        bit collide;
        bit scc;
        bit unknown;
        int partner;
        int partner_spacing;
        k = list[i];
        collide = 0;
        scc = 0;
        unknown = 0;
        partner = 0;
        partner_spacing = 0;

        for (int j = 0; j < m; j++) begin
          int spacing;
          bit pair;
          if (j == i)
            continue;
          spacing = time_of(i) - time_of(j);
          if (spacing < 0)
            spacing = -spacing;
          if (spacing >= int'(collision.spacing))
            continue;
          if (valid[i] && valid[j]) begin
            pair = powers_close(list[i].power, list[j].power);
          end else begin
            pair = 1;
            unknown = 1;
          end
          if (!pair)
            continue;
          if (!collide || spacing < partner_spacing) begin
            partner = j;
            partner_spacing = spacing;
          end
          collide = 1;
        end

        if (k.same_cycle) begin
          int spacing;
          spacing = k.alignment - k.second_alignment;
          if (spacing < 0)
            spacing = -spacing;
          if (spacing < int'(collision.spacing)) begin
            if (valid[i]) begin
              scc = powers_close(k.power, k.second_power);
            end else begin
              scc = 1;
              unknown = 1;
            end
          end
        end

        r = '0;
        r[R_METRIC +: 10] = k.metric;
        r[R_CYCLE +: 18] = k.cycle;
        r[R_ALIGNMENT +: 5] = k.alignment;
        r[R_FRACTION +: 8] = valid[i] ? k.fraction : 0;
        r[R_POWER +: 11] = valid[i] ? k.power : 0;
        r[R_SECOND_ALIGNMENT +: 5] = k.second_alignment;
        r[R_SECOND_POWER +: 11] = valid[i] ? k.second_power : 0;
        r[R_PORT +: 2] = port;
        r[R_SEQUENCE +: 12] = sequence_number;
        r[R_RANK +: 4] = i;
        r[R_COUNT +: 5] = m;
        r[R_PARTNER +: 4] = collide ? partner : 0;
        r[R_RESULT_VALID] = valid[i];
        r[R_QUEUE_FULL] = !valid[i];
        r[R_SAME_CYCLE] = k.same_cycle;
        r[R_SHORT_WINDOW] = short_window();
        r[R_TRUNCATED] = truncated;
        r[R_LIST_OVERFLOW] = (lost > 0);
        r[R_COLLISION] = collide;
        r[R_SAME_CYCLE_COLLISION] = scc;
        r[R_POWER_UNKNOWN] = unknown;
        reports.push_back(r);
      end
    endfunction

    function void reports_all_valid(ref logic [127:0] reports[$]);
      bit valid[$];
      foreach (list[i])
        valid.push_back(1'b1);
      build_reports(valid, reports);
    endfunction

    // Compares the reports received so far (ranks 0 onward). The queue-full
    // outcome of each candidate is taken from what was received, where the
    // queue bound allows it; a candidate not received is taken as served.
    function string check(logic [127:0] got[$]);
      bit valid[$];
      logic [127:0] expected[$];
      if (got.size() > list.size())
        return $sformatf("%0d reports received, %0d expected", got.size(), list.size());
      foreach (list[i]) begin
        if (i < got.size()) begin
          if (!got[i][R_RESULT_VALID] && !list[i].queue_full_possible)
            return $sformatf("rank %0d has no fine-timing result but the queue cannot have been full\n  got %s",
                             i, report_text(got[i]));
          valid.push_back(got[i][R_RESULT_VALID]);
        end else begin
          valid.push_back(1'b1);
        end
      end
      build_reports(valid, expected);
      foreach (got[i])
        if (got[i] !== expected[i])
          return $sformatf("rank %0d differs\n  expected %s\n  got      %s\n  (raw %h / %h)",
                           i, report_text(expected[i]), report_text(got[i]), expected[i], got[i]);
      return "";
    endfunction

    // earliest window cycle of a report that is missing or differs, -1 when all match
    function int first_mismatch_cycle(logic [127:0] got[$]);
      bit valid[$];
      logic [127:0] expected[$];
      int earliest;
      foreach (list[i])
        valid.push_back((i < got.size()) ? got[i][R_RESULT_VALID] : 1'b1);
      build_reports(valid, expected);
      earliest = -1;
      for (int i = 0; i < expected.size() || i < got.size(); i++) begin
        int c;
        bit bad;
        bad = (i >= expected.size()) || (i >= got.size()) || (got[i] !== expected[i]);
        if (i < got.size() && !got[i][R_RESULT_VALID] && i < list.size() && !list[i].queue_full_possible)
          bad = 1;
        if (!bad)
          continue;
        c = (i < expected.size()) ? int'(expected[i][R_CYCLE +: 18]) : int'(got[i][R_CYCLE +: 18]);
        if (i < got.size() && int'(got[i][R_CYCLE +: 18]) < c)
          c = got[i][R_CYCLE +: 18];
        if (earliest < 0 || c < earliest)
          earliest = c;
      end
      return earliest;
    endfunction

    // whether every given sample index has a listed candidate within the tolerance
    function bit resolves(int positions[$], int tolerance);
      foreach (positions[p]) begin
        bit seen;
        seen = 0;
        foreach (list[i]) begin
          int distance;
          distance = time_of(i) - positions[p];
          if (distance < 0)
            distance = -distance;
          if (distance <= tolerance)
            seen = 1;
        end
        if (!seen)
          return 0;
      end
      return 1;
    endfunction

    function int peak_count_near(int position, int tolerance);
      int found;
      found = 0;
      foreach (peaks[i]) begin
        int distance;
        distance = SAMPLES * peaks[i].cycle + peaks[i].alignment - position;
        if (distance < 0)
          distance = -distance;
        if (distance <= tolerance)
          found++;
      end
      return found;
    endfunction

  endclass

endpackage
