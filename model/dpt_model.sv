// ==========================================================================
// dpt_model.sv  Bit-exact reference model of the tracker
// ==========================================================================

package dpt_model;

  // ==========================================================================
  // Sizes and number formats
  // ==========================================================================

  localparam int LAGS_MAX    = 16;
  localparam int KERNEL      = 16;
  localparam int LINE_BEATS  = 544;
  localparam int SAMPLES     = 512;
  localparam int COST_MAX    = 63;
  localparam int METRIC_MASK = (1 << 14) - 1;
  localparam int METRIC_HALF = 1 << 13;
  localparam int OFFSET_MAX  = 128;
  localparam int STRAIN_GAIN = 4369;
  localparam int STRAIN_HALF = 8192;
  localparam int STRAIN_EDGE = 4;

  localparam int PTR_STAY    = 0;
  localparam int PTR_DOWN    = 1;
  localparam int PTR_UP      = 2;

  // ==========================================================================
  // Scalar rules
  // ==========================================================================

  function automatic bit metric_less(int a, int b);
    return ((a - b) & METRIC_MASK) >= METRIC_HALF;
  endfunction

  function automatic int cost_of(int sad, int shift);
    int shifted;
    shifted = sad >> shift;
    return (shifted > COST_MAX) ? COST_MAX : shifted;
  endfunction

  function automatic int fit_offset(int c0, int c1, int c2, int lag, int lags);
    int den;
    int num;
    int magnitude;
    den = c0 - 2 * c1 + c2;
    num = c0 - c2;
    if (lag == 0 || lag == lags - 1 || den <= 0)
      return 0;
    if (num >= den)
      return OFFSET_MAX;
    if (-num >= den)
      return -OFFSET_MAX;
    magnitude = (OFFSET_MAX * ((num < 0) ? -num : num)) / den;
    return (num < 0) ? -magnitude : magnitude;
  endfunction

  function automatic int strain_of_sum(int slope_sum);
    return (slope_sum * STRAIN_GAIN + STRAIN_HALF) >>> 14;
  endfunction

  function automatic int sample_value(logic [15:0] bits);
    return int'($signed(bits));
  endfunction

  // ==========================================================================
  // One lane over one line
  // ==========================================================================

  class lane_model;

    int lags;
    int pre       [LINE_BEATS];
    int post      [LINE_BEATS];
    int sad       [SAMPLES][LAGS_MAX];
    int cost      [SAMPLES][LAGS_MAX];
    int metric    [SAMPLES][LAGS_MAX];
    int exact     [SAMPLES][LAGS_MAX];
    int ptr       [SAMPLES][LAGS_MAX];
    int track     [SAMPLES];
    int cost_prev [SAMPLES];
    int cost_here [SAMPLES];
    int cost_next [SAMPLES];
    int offset    [SAMPLES];
    int disp      [SAMPLES];
    int strain    [SAMPLES];
    int order_faults;

    function new(int lag_count = LAGS_MAX);
      lags = lag_count;
      order_faults = 0;
    endfunction

    // sums of absolute differences
    function void find_sad();
      for (int s = 0; s < SAMPLES; s++) begin
        for (int l = 0; l < lags; l++) begin
          int sum;
          sum = 0;
          for (int j = 0; j < KERNEL; j++) begin
            int diff;
            diff = pre[s + j] - post[s + l + j];
            sum += (diff < 0) ? -diff : diff;
          end
          sad[s][l] = sum;
        end
      end
    endfunction

    // cost compression
    function void compress(int shift);
      for (int s = 0; s < SAMPLES; s++)
        for (int l = 0; l < lags; l++)
          cost[s][l] = cost_of(sad[s][l], shift);
    endfunction

    // Exact metrics run beside the modulo ones, and any choice on which the
    // two orders disagree is counted in order_faults.
    function void forward(int penalty);
      for (int s = 0; s < SAMPLES; s++) begin
        for (int l = 0; l < lags; l++) begin
          int best;
          int best_exact;
          int choice;
          int choice_exact;
          int prev_stay;
          int prev_exact;

          prev_stay  = (s == 0) ? 0 : metric[s - 1][l];
          prev_exact = (s == 0) ? 0 : exact[s - 1][l];
          best         = prev_stay;
          best_exact   = prev_exact;
          choice       = PTR_STAY;
          choice_exact = PTR_STAY;

          if (l >= 1) begin
            int down;
            int down_exact;
            down       = (((s == 0) ? 0 : metric[s - 1][l - 1]) + penalty) & METRIC_MASK;
            down_exact = ((s == 0) ? 0 : exact[s - 1][l - 1]) + penalty;
            if (metric_less(down, best)) begin
              best   = down;
              choice = PTR_DOWN;
            end
            if (down_exact < best_exact) begin
              best_exact   = down_exact;
              choice_exact = PTR_DOWN;
            end
          end

          if (l <= lags - 2) begin
            int up;
            int up_exact;
            up       = (((s == 0) ? 0 : metric[s - 1][l + 1]) + penalty) & METRIC_MASK;
            up_exact = ((s == 0) ? 0 : exact[s - 1][l + 1]) + penalty;
            if (metric_less(up, best)) begin
              best   = up;
              choice = PTR_UP;
            end
            if (up_exact < best_exact) begin
              best_exact   = up_exact;
              choice_exact = PTR_UP;
            end
          end

          if (choice != choice_exact)
            order_faults++;
          metric[s][l] = (cost[s][l] + best) & METRIC_MASK;
          exact[s][l]  = cost[s][l] + best_exact;
          ptr[s][l]    = choice;
        end
      end
    endfunction

    // track start and backtrack
    function void backtrack();
      int start;
      int start_exact;
      start = 0;
      start_exact = 0;
      for (int l = 1; l < lags; l++) begin
        if (metric_less(metric[SAMPLES - 1][l], metric[SAMPLES - 1][start]))
          start = l;
        if (exact[SAMPLES - 1][l] < exact[SAMPLES - 1][start_exact])
          start_exact = l;
      end
      if (start != start_exact)
        order_faults++;

      track[SAMPLES - 1] = start;
      for (int s = SAMPLES - 1; s >= 1; s--) begin
        case (ptr[s][track[s]])
          PTR_DOWN: track[s - 1] = track[s] - 1;
          PTR_UP:   track[s - 1] = track[s] + 1;
          default:  track[s - 1] = track[s];
        endcase
      end

      for (int s = 0; s < SAMPLES; s++) begin
        int t;
        t = track[s];
        cost_here[s] = cost[s][t];
        cost_prev[s] = (t == 0) ? 0 : cost[s][t - 1];
        cost_next[s] = (t == lags - 1) ? 0 : cost[s][t + 1];
      end
    endfunction

    // subsample fit and displacement
    function void fit();
      for (int s = 0; s < SAMPLES; s++) begin
        offset[s] = fit_offset(cost_prev[s], cost_here[s], cost_next[s], track[s], lags);
        disp[s]   = 256 * track[s] + offset[s];
      end
    endfunction

    // nine-sample slope
    function void find_strain();
      for (int s = 0; s < SAMPLES; s++) begin
        int centre;
        int slope_sum;
        centre = s;
        if (centre < STRAIN_EDGE)
          centre = STRAIN_EDGE;
        if (centre > SAMPLES - 1 - STRAIN_EDGE)
          centre = SAMPLES - 1 - STRAIN_EDGE;
        slope_sum = 0;
        for (int i = -STRAIN_EDGE; i <= STRAIN_EDGE; i++)
          slope_sum += i * disp[centre + i];
        strain[s] = strain_of_sum(slope_sum);
      end
    endfunction

    // everything after the sums, for one configuration
    function void run(int penalty, int shift);
      compress(shift);
      forward(penalty);
      backtrack();
      fit();
      find_strain();
    endfunction

    function logic [31:0] out_word(int s);
      logic [15:0] disp_bits;
      logic [15:0] strain_bits;
      disp_bits   = disp[s][15:0];
      strain_bits = strain[s][15:0];
      return {strain_bits, disp_bits};
    endfunction

  endclass

  // ==========================================================================
  // Self-test
  // ==========================================================================

  function automatic int expect_value(string what, int got, int want);
    if (got != want) begin
      $display("MODEL FAIL %s: got %0d, expected %0d", what, got, want);
      return 1;
    end
    return 0;
  endfunction

  function automatic int self_test();
    int errors;
    lane_model lane;
    errors = 0;

    // modulo order
    errors += expect_value("wrap 3fff < 0000", int'(metric_less(16383, 0)), 1);
    errors += expect_value("wrap 0000 < 3fff", int'(metric_less(0, 16383)), 0);
    errors += expect_value("equal metrics", int'(metric_less(100, 100)), 0);
    errors += expect_value("spread 4770", int'(metric_less(16000, (16000 + 4770) & METRIC_MASK)), 1);

    // cost compression
    errors += expect_value("cost shift 0 saturates", cost_of(1000, 0), 63);
    errors += expect_value("cost shift 4", cost_of(1000, 4), 62);
    errors += expect_value("cost largest sum", cost_of(16 * 65535, 15), 31);
    errors += expect_value("cost shift 15 small", cost_of(32767, 15), 0);

    // fit zero cases of the design review
    errors += expect_value("fit 10,10,12 lag 0", fit_offset(10, 10, 12, 0, 16), 0);
    errors += expect_value("fit 12,10,10 lag 15", fit_offset(12, 10, 10, 15, 16), 0);
    errors += expect_value("fit 10,30,20", fit_offset(10, 30, 20, 7, 16), 0);
    errors += expect_value("fit flat", fit_offset(10, 10, 10, 7, 16), 0);
    errors += expect_value("fit lag 11 of 12", fit_offset(30, 10, 20, 11, 12), 0);

    // fit quotient, sign and clamp
    errors += expect_value("fit +32", fit_offset(20, 10, 16, 5, 16), 32);
    errors += expect_value("fit -32", fit_offset(16, 10, 20, 5, 16), -32);
    errors += expect_value("fit truncation", fit_offset(30, 10, 12, 5, 16), 104);
    errors += expect_value("fit truncation negative", fit_offset(12, 10, 30, 5, 16), -104);
    errors += expect_value("fit clamp high", fit_offset(40, 0, 0, 5, 16), 128);
    errors += expect_value("fit clamp low", fit_offset(0, 0, 40, 5, 16), -128);

    // strain rounding
    errors += expect_value("strain unit slope", strain_of_sum(60), 16);
    errors += expect_value("strain zero", strain_of_sum(0), 0);
    errors += expect_value("strain -1", strain_of_sum(-1), 0);
    errors += expect_value("strain -4", strain_of_sum(-4), -1);
    errors += expect_value("strain half up", strain_of_sum(15), 4);
    errors += expect_value("strain largest", strain_of_sum(38400), 10240);

    // flat costs keep lag 0
    lane = new(16);
    for (int n = 0; n < LINE_BEATS; n++) begin
      lane.pre[n]  = 1000;
      lane.post[n] = 1000;
    end
    lane.find_sad();
    lane.run(8, 8);
    errors += expect_value("flat track 511", lane.track[511], 0);
    errors += expect_value("flat track 0", lane.track[0], 0);
    errors += expect_value("flat disp 200", lane.disp[200], 0);
    errors += expect_value("flat strain 0", lane.strain[0], 0);

    // a tie of down and up goes down, a tie with stay stays
    for (int s = 0; s < SAMPLES; s++)
      for (int l = 0; l < 16; l++)
        lane.cost[s][l] = 63;
    lane.cost[0][3] = 0;
    lane.cost[0][5] = 0;
    lane.cost[1][4] = 0;
    lane.forward(0);
    errors += expect_value("tie down and up", lane.ptr[1][4], PTR_DOWN);
    errors += expect_value("own minimum stays", lane.ptr[1][3], PTR_STAY);
    errors += expect_value("up alone", lane.ptr[1][2], PTR_UP);
    errors += expect_value("down alone", lane.ptr[1][6], PTR_DOWN);
    lane.forward(63);
    errors += expect_value("tie of all three", lane.ptr[1][4], PTR_STAY);
    errors += expect_value("lag 0 has no down", lane.ptr[1][0], PTR_STAY);

    // track start takes the lowest of equal lags
    for (int s = 0; s < SAMPLES; s++)
      for (int l = 0; l < 16; l++)
        lane.cost[s][l] = (l == 6 || l == 9) ? 0 : 40;
    lane.forward(255);
    lane.backtrack();
    errors += expect_value("lowest lag on a tie", lane.track[511], 6);
    errors += expect_value("neighbour below", lane.cost_prev[511], 40);
    errors += expect_value("neighbour above", lane.cost_next[511], 40);

    // a post line delayed by three samples tracks at lag 3
    for (int n = 0; n < LINE_BEATS; n++) begin
      lane.pre[n]  = ((n * 7919) % 4001) - 2000;
      lane.post[n] = (n >= 3) ? lane.pre[n - 3] : 0;
    end
    lane.find_sad();
    lane.run(8, 4);
    errors += expect_value("delay 3 track", lane.track[300], 3);
    errors += expect_value("delay 3 disp", lane.disp[300], 768);
    errors += expect_value("delay 3 strain", lane.strain[300], 0);
    errors += expect_value("delay 3 strain at 0", lane.strain[0], lane.strain[4]);
    errors += expect_value("delay 3 strain at 511", lane.strain[511], lane.strain[507]);
    errors += expect_value("order faults", lane.order_faults, 0);

    // extreme samples at the top of the 20-bit sum
    for (int n = 0; n < LINE_BEATS; n++) begin
      lane.pre[n]  = -32768;
      lane.post[n] = 32767;
    end
    lane.find_sad();
    errors += expect_value("largest sum", lane.sad[0][0], 16 * 65535);
    lane.run(0, 15);
    errors += expect_value("largest cost", lane.cost[0][0], 31);

    return errors;
  endfunction

endpackage
