// Reference model of the slope engine, bit for bit
package epi_model_pkg;

  localparam int VIEWS = 9;
  localparam int CENTER = 4;
  localparam int WIDTH = 512;
  localparam int WORDS = 128;
  localparam int SLOPES = 16;
  localparam logic [3:0] ID_VERSION = 4'd2;

  typedef struct packed {
    logic [9:0] frame_rows;
    logic [2:0] recursion_shift;
    logic [3:0] cost_shift;
    logic [7:0] confidence_floor;
  } epi_config_t;

  localparam epi_config_t CONFIG_RESET = '{frame_rows: 10'd384, recursion_shift: 3'd2, cost_shift: 4'd4,
                                           confidence_floor: 8'd0};

  function automatic logic [31:0] tuning_word(epi_config_t config_value);
    return {8'd0, config_value.confidence_floor, 4'd0, config_value.cost_shift, 5'd0, config_value.recursion_shift};
  endfunction

  function automatic logic [31:0] id_word(int shear);
    return {24'h455049, ID_VERSION, 4'(shear)};
  endfunction

  // Shear in quarter pixels, n / 8 with halves away from zero
  function automatic int shear_quarters(int u, int s, int shear);
    int n;
    n = u * (s - 8) * shear;
    if (n >= 0)
      return (n + 4) >>> 3;
    return -((-n + 4) >>> 3);
  endfunction

  function automatic int clamp_column(int x);
    if (x < 0)
      return 0;
    if (x > WIDTH - 1)
      return WIDTH - 1;
    return x;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Interpolated intensity and gradient in quarter units
  function automatic int intensity(int f, int a, int b);
    return (4 - f) * a + f * b;
  endfunction

  function automatic int gradient(int f, int a, int b, int c);
    return (4 - f) * (b - a) + f * (c - b);
  endfunction

  function automatic int compress(int raw, int cost_shift);
    int shifted;
    shifted = raw >>> cost_shift;
    return (shifted > 255) ? 255 : shifted;
  endfunction

  // One-pole recursion, rounded toward the new cost
  function automatic int recurse(int previous, int cost, int k);
    int bias;
    bias = (cost > previous) ? (1 << k) - 1 : 0;
    return previous + ((cost - previous + bias) >>> k);
  endfunction

  function automatic int fit_offset(int below, int best, int above);
    int num;
    int den;
    int magnitude;
    num = below - above;
    den = below + above - 2 * best;
    if (den == 0)
      return 0;
    magnitude = (16 * absolute(num) + den) / (2 * den);
    return (num < 0) ? -magnitude : magnitude;
  endfunction

  function automatic int confidence(int best, int second);
    return (256 * (second - best)) / (second + 1);
  endfunction

  // Selection over the 16 boxed costs of one column
  function automatic logic [15:0] select_word(int box [SLOPES]);
    int best_slope;
    int best;
    int second;
    int depth;
    best_slope = 0;
    for (int s = 1; s < SLOPES; s++)
      if (box[s] < box[best_slope])
        best_slope = s;
    best = box[best_slope];

    second = -1;
    for (int s = 0; s < SLOPES; s++)
      if (s < best_slope - 1 || s > best_slope + 1)
        if (second < 0 || box[s] < second)
          second = box[s];

    depth = 16 * best_slope;
    if (best_slope > 0 && best_slope < SLOPES - 1)
      depth += fit_offset(box[best_slope - 1], best, box[best_slope + 1]);
    return {8'(depth), 8'(confidence(best, second))};
  endfunction

  // A word whose confidence is below its row's floor leaves as 0
  function automatic logic [15:0] floor_word(logic [15:0] word, int floor);
    return (int'(word[7:0]) < floor) ? 16'd0 : word;
  endfunction

  // Nine view rows of one set
  class epi_row_set;
    byte unsigned pixel [VIEWS][WIDTH];

    function byte unsigned at(int v, int x);
      return pixel[v][clamp_column(x)];
    endfunction

    function logic [31:0] word(int v, int w);
      return {pixel[v][4 * w + 3], pixel[v][4 * w + 2], pixel[v][4 * w + 1], pixel[v][4 * w]};
    endfunction

    function void set_word(int v, int w, logic [31:0] data);
      for (int k = 0; k < 4; k++)
        pixel[v][4 * w + k] = data[8 * k +: 8];
    endfunction
  endclass

  // Core state that rows carry from one to the next
  class epi_core_state;
    byte unsigned smoothed [SLOPES][WIDTH];
    int next_index;
    bit restart_pending;
    epi_config_t pending;
    epi_config_t applied;
    int next_event;
    int row_index;
    bit history_known;

    function new();
      reset();
      next_event = 0;
      history_known = 0;
      for (int s = 0; s < SLOPES; s++)
        for (int x = 0; x < WIDTH; x++)
          smoothed[s][x] = 0;
    endfunction

    // Core reset, after which the next complete set is row 0 of a frame
    function void reset();
      next_index = 0;
      restart_pending = 0;
      pending = CONFIG_RESET;
      applied = CONFIG_RESET;
      row_index = 0;
    endfunction

    function epi_core_state copy();
      epi_core_state other;
      other = new();
      for (int s = 0; s < SLOPES; s++)
        for (int x = 0; x < WIDTH; x++)
          other.smoothed[s][x] = smoothed[s][x];
      other.next_index = next_index;
      other.restart_pending = restart_pending;
      other.pending = pending;
      other.applied = applied;
      other.next_event = next_event;
      other.row_index = row_index;
      other.history_known = history_known;
      return other;
    endfunction

    function bit same(epi_core_state other);
      if (next_index != other.next_index || restart_pending != other.restart_pending ||
          pending != other.pending || applied != other.applied ||
          next_event != other.next_event || history_known != other.history_known)
        return 0;
      for (int s = 0; s < SLOPES; s++)
        for (int x = 0; x < WIDTH; x++)
          if (smoothed[s][x] != other.smoothed[s][x])
            return 0;
      return 1;
    endfunction

    // Row start with its index, applying the pending configuration at a frame start
    function void start_row(bit apply_at_frame_start);
      if (restart_pending)
        row_index = 0;
      else
        row_index = next_index;
      restart_pending = 0;
      if (row_index == 0 && apply_at_frame_start)
        applied = pending;
      if (applied.frame_rows <= 1 || row_index >= int'(applied.frame_rows) - 1)
        next_index = 0;
      else
        next_index = row_index + 1;
    endfunction
  endclass

  class epi_model;
    int shear;
    int quarter [VIEWS][SLOPES];
    int cost [SLOPES][WIDTH];
    logic [15:0] words [WIDTH];

    function new(int shear_value);
      shear = shear_value;
      for (int v = 0; v < VIEWS; v++)
        for (int s = 0; s < SLOPES; s++)
          quarter[v][s] = shear_quarters(v - CENTER, s, shear);
    endfunction

    // Raw cost D of one slope and column
    function int raw_cost(epi_row_set set, int s, int x);
      int center_i;
      int center_g;
      int total;
      center_i = 4 * set.at(CENTER, x);
      center_g = 4 * (set.at(CENTER, x + 1) - set.at(CENTER, x));
      total = 0;
      for (int v = 0; v < VIEWS; v++) begin
        int q;
        int i;
        int f;
        int a;
        int b;
        int c;
        if (v == CENTER)
          continue;
        q = quarter[v][s];
        i = q >>> 2;
        f = q & 3;
        a = set.at(v, x + i);
        b = set.at(v, x + i + 1);
        c = set.at(v, x + i + 2);
        total += absolute(intensity(f, a, b) - center_i) + absolute(gradient(f, a, b, c) - center_g);
      end
      return total;
    endfunction

    function void compute_costs(epi_row_set set, int cost_shift);
      for (int s = 0; s < SLOPES; s++)
        for (int x = 0; x < WIDTH; x++)
          cost[s][x] = compress(raw_cost(set, s, x), cost_shift);
    endfunction

    // Recursion, box, selection and confidence floor of one row from its costs
    function void finish_row(epi_core_state state, bit first_row, int k, int floor = 0);
      int box [SLOPES];
      for (int s = 0; s < SLOPES; s++)
        for (int x = 0; x < WIDTH; x++)
          if (first_row)
            state.smoothed[s][x] = 8'(cost[s][x]);
          else
            state.smoothed[s][x] = 8'(recurse(int'(state.smoothed[s][x]), cost[s][x], k));
      for (int x = 0; x < WIDTH; x++) begin
        for (int s = 0; s < SLOPES; s++) begin
          box[s] = 0;
          for (int d = -2; d <= 2; d++)
            box[s] += int'(state.smoothed[s][clamp_column(x + d)]);
        end
        words[x] = floor_word(select_word(box), floor);
      end
    endfunction

    function void compute_row(epi_row_set set, epi_core_state state, bit first_row);
      compute_costs(set, int'(state.applied.cost_shift));
      finish_row(state, first_row, int'(state.applied.recursion_shift), int'(state.applied.confidence_floor));
    endfunction
  endclass

  // STATUS.ORDER_ERROR and COUNTS as the core keeps them, all cleared by a core reset
  class epi_status_model;
    bit order_error;
    int rows_done;
    int sets_dropped;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      order_error = 0;
      rows_done = 0;
      sets_dropped = 0;
    endfunction

    // a row that has issued its last column
    function void row_done();
      rows_done = (rows_done + 1) % 65536;
    endfunction

    function void set_discarded();
      order_error = 1;
      sets_dropped = (sets_dropped + 1) % 65536;
    endfunction

    function void clear_error();
      order_error = 0;
    endfunction

    function logic [31:0] counts();
      return {16'(sets_dropped), 16'(rows_done)};
    endfunction
  endclass

  // Order check of the input stream
  typedef enum int {INPUT_NONE, INPUT_COMPLETE, INPUT_DISCARD} input_outcome_t;

  class epi_input_model;
    int expect_view;
    int expect_word;
    bit dropping;
    bit began_in_order;
    epi_row_set building;

    function new();
      reset();
    endfunction

    function void reset();
      expect_view = 0;
      expect_word = 0;
      dropping = 0;
      began_in_order = 0;
      building = new();
    endfunction

    // The next word in order would complete the set
    function bit completing_next();
      return !dropping && expect_view == VIEWS - 1 && expect_word == WORDS - 1;
    endfunction

    function input_outcome_t accept(logic [31:0] data, logic [3:0] view, logic last);
      bit in_order;
      if (dropping) begin
        if (view == VIEWS - 1 && last) begin
          dropping = 0;
          expect_view = 0;
          expect_word = 0;
        end
        return INPUT_NONE;
      end

      in_order = (int'(view) == expect_view) && (last == (expect_word == WORDS - 1));
      if (in_order) begin
        building.set_word(expect_view, expect_word, data);
        if (expect_word < WORDS - 1) begin
          expect_word++;
          return INPUT_NONE;
        end
        expect_word = 0;
        if (expect_view < VIEWS - 1) begin
          expect_view++;
          return INPUT_NONE;
        end
        expect_view = 0;
        return INPUT_COMPLETE;
      end

      began_in_order = !(expect_view == 0 && expect_word == 0);
      expect_view = 0;
      expect_word = 0;
      dropping = !(view == VIEWS - 1 && last);
      return INPUT_DISCARD;
    endfunction

    // Hand the finished set over and start a fresh one
    function epi_row_set take_set();
      epi_row_set done;
      done = building;
      building = new();
      return done;
    endfunction
  endclass

endpackage
