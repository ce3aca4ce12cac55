// One bank of the read scheduler as an earliest-due-first arbiter, one clock a cycle. The inputs choose what each
// gearbox requests in the cycle, which request wins a tie and which links hold link<N>_ready low. Due cycles,
// floors and waits are counted from the current cycle.

module read_bank #(
  parameter int GEARBOXES = 8,
  parameter int BANK = 0,
  parameter int RELEASE = 13,
  parameter bit CURRENT_FIRST_AT_TIE = 1,
  parameter bit SORTED = 1,
  parameter int MARGIN = 0,
  parameter bit LEMMAS = 0,
  parameter bit ARRIVALS = 1,
  parameter int PICKS = 0
) (
  input logic clk,
  input logic [3*GEARBOXES-1:0] action,
  input logic [4*GEARBOXES-1:0] value,
  input logic [GEARBOXES-1:0] not_ready,
  input logic [2:0] crossing,
  input logic [2:0] pointer
);

  // request timing of the bank
  localparam int SPACING = 8;
  localparam int FIRST_DUE_LOW = BANK == 0 ? 5 : 0;
  localparam int FIRST_DUE_HIGH = BANK == 0 ? 5 : 6;
  localparam int NEXT_FIRST_OFFSET = BANK == 0 ? 5 : 7;
  localparam int NEXT_LATER_OFFSET = BANK == 0 ? 5 : 9;
  localparam int FIRST_FLOOR = BANK == 0 ? 10 : 12;
  localparam int FIRST_GAP = BANK == 0 ? 6 : 5;
  localparam int LATER_DUE = BANK == 0 ? 4 : 8;
  localparam int LATER_WAIT = BANK == 0 ? 3 : 1;
  localparam int LATER_OTHER_FLOOR = BANK == 0 ? 13 : 17;
  localparam int FLOOR_LOW = BANK == 0 ? 0 : -7;

  // gearbox states
  localparam logic [2:0] EMPTY = 0;
  localparam logic [2:0] AFTER_CURRENT = 1;
  localparam logic [2:0] AFTER_FIRST = 2;
  localparam logic [2:0] FIRST_OTHER = 3;
  localparam logic [2:0] LATER_OTHER = 4;
  localparam logic [2:0] START = 5;
  localparam logic [2:0] CURRENT = 6;

  // requests
  localparam logic [2:0] NOTHING = 0;
  localparam logic [2:0] CURRENT_READ = 1;
  localparam logic [2:0] START_READ = 2;
  localparam logic [2:0] READ_AHEAD = 3;
  localparam logic [2:0] READ_AHEAD_STARTS = 4;
  localparam logic [2:0] LATER_READ = 5;
  localparam logic [2:0] HEADER = 6;
  localparam logic [2:0] READ_AHEAD_PICKED = 7;

  // with PICKS > 0, the cycles that a read-ahead made without a pick waits before it can become a start read
  localparam int AHEAD_WAIT = 7;

  // floor, wait or due cycle, by state
  logic [2:0] state [GEARBOXES];
  logic signed [6:0] count [GEARBOXES];
  logic [2:0] ahead [GEARBOXES];

  initial begin
    for (int g = 0; g < GEARBOXES; g++) begin
      state[g] = EMPTY;
      count[g] = 0;
      ahead[g] = 0;
    end
  end

  logic [2:0] arrived [GEARBOXES];
  logic signed [6:0] arrived_count [GEARBOXES];
  logic [2:0] arrived_ahead [GEARBOXES];
  logic [2:0] next_state [GEARBOXES];
  logic signed [6:0] next_count [GEARBOXES];
  logic [2:0] next_ahead [GEARBOXES];
  logic [GEARBOXES-1:0] ranked;
  logic [GEARBOXES-1:0] eligible;
  logic [5:0] rank [GEARBOXES];
  logic [5:0] best;
  logic [GEARBOXES-1:0] granted;

  // requests made in this cycle
  // With PICKS > 0 (bank 0), a start read from a floor or from empty follows a pick into a gearbox that holds no beat,
  // and a read-ahead is made either in the cycle after a pick into the slot (READ_AHEAD_PICKED) or in the cycle after
  // the grant of the current cell's last read (READ_AHEAD). The sprayer picks at most PICKS cells a cycle, so at most
  // PICKS requests of the first two kinds are made in a cycle. A gearbox holds no beat at the earliest 8 cycles after
  // the grant of its last read, so a read-ahead made without a pick waits AHEAD_WAIT cycles before it can become a
  // start read.
  int picked;
  always_comb begin
    picked = 0;
    for (int g = 0; g < GEARBOXES; g++) begin
      logic [2:0] a;
      int v;
      int f;
      a = action[3*g +: 3];
      v = value[4*g +: 4];
      f = count[g];
      arrived[g] = state[g];
      arrived_count[g] = count[g];
      arrived_ahead[g] = ahead[g];
      case (a)
        CURRENT_READ:
          if ((state[g] == AFTER_CURRENT || (BANK == 1 && state[g] == AFTER_FIRST)) &&
              v >= 3 && v <= SPACING && v >= f && (v == SPACING || crossing == g)) begin
            arrived[g] = CURRENT;
            arrived_count[g] = v;
          end
        START_READ:
          if (v >= FIRST_DUE_LOW && v <= FIRST_DUE_HIGH && (BANK == 0 || crossing == g) &&
              (BANK == 1 || PICKS == 0 || picked < PICKS) &&
              (state[g] == EMPTY ||
               ((state[g] == AFTER_CURRENT || state[g] == AFTER_FIRST) && v >= f + NEXT_FIRST_OFFSET))) begin
            arrived[g] = START;
            arrived_count[g] = v;
            picked++;
          end
        READ_AHEAD:
          if (state[g] == AFTER_CURRENT || (state[g] == AFTER_FIRST && f <= FIRST_FLOOR - FIRST_GAP)) begin
            arrived[g] = FIRST_OTHER;
            arrived_ahead[g] = 0;
          end
        READ_AHEAD_PICKED:
          if (BANK == 0 && PICKS > 0 && picked < PICKS &&
              (state[g] == AFTER_CURRENT || (state[g] == AFTER_FIRST && f <= FIRST_FLOOR - FIRST_GAP))) begin
            arrived[g] = FIRST_OTHER;
            arrived_ahead[g] = 3'(AHEAD_WAIT);
            picked++;
          end
        READ_AHEAD_STARTS:
          if (BANK == 0 && state[g] == FIRST_OTHER && f + NEXT_FIRST_OFFSET <= FIRST_DUE_LOW &&
              (PICKS == 0 || ahead[g] >= AHEAD_WAIT)) begin
            arrived[g] = START;
            arrived_count[g] = FIRST_DUE_LOW;
          end
        LATER_READ:
          if (state[g] == AFTER_FIRST) begin
            arrived[g] = LATER_OTHER;
            arrived_count[g] = f - LATER_DUE > LATER_WAIT ? f - LATER_DUE : LATER_WAIT;
          end
        HEADER:
          if (state[g] == LATER_OTHER && f == 0) begin
            arrived[g] = CURRENT;
            arrived_count[g] = LATER_DUE;
          end
        default: ;
      endcase
    end
  end

  // earliest due first, a current read before a start read due in the same cycle, other reads last
  always_comb begin
    best = 63;
    for (int g = 0; g < GEARBOXES; g++) begin
      ranked[g] = arrived[g] == START || arrived[g] == CURRENT;
      if (arrived[g] == CURRENT)
        rank[g] = 2 * arrived_count[g] + (CURRENT_FIRST_AT_TIE ? 0 : 1);
      else if (RELEASE == 12)
        rank[g] = 2 * 4;
      else
        rank[g] = 2 * arrived_count[g] + (CURRENT_FIRST_AT_TIE ? 1 : 0);
      if (ranked[g] && rank[g] < best)
        best = rank[g];
    end
    for (int g = 0; g < GEARBOXES; g++) begin
      if (best != 63)
        eligible[g] = ranked[g] && rank[g] == best;
      else
        eligible[g] = arrived[g] == FIRST_OTHER || arrived[g] == LATER_OTHER;
    end
  end

  // any eligible request can win, the first one at or after the pointer
  always_comb begin
    logic found;
    granted = '0;
    found = 0;
    for (int g = 0; g < GEARBOXES; g++) begin
      if (!found && eligible[g] && g >= pointer) begin
        granted[g] = 1;
        found = 1;
      end
    end
    for (int g = 0; g < GEARBOXES; g++) begin
      if (!found && eligible[g]) begin
        granted[g] = 1;
        found = 1;
      end
    end
  end

  // grant, then one cycle of time
  always_comb begin
    for (int g = 0; g < GEARBOXES; g++) begin
      int f;
      f = arrived_count[g];
      next_state[g] = arrived[g];
      next_count[g] = f;
      next_ahead[g] = 0;
      if (granted[g]) begin
        case (arrived[g])
          START: begin
            next_state[g] = AFTER_FIRST;
            f = FIRST_FLOOR;
          end
          CURRENT: begin
            next_state[g] = AFTER_CURRENT;
            f = f + SPACING;
          end
          FIRST_OTHER: begin
            next_state[g] = AFTER_FIRST;
            f = f + NEXT_LATER_OFFSET > FIRST_FLOOR ? f + NEXT_LATER_OFFSET : FIRST_FLOOR;
          end
          default: begin
            next_state[g] = AFTER_CURRENT;
            f = LATER_OTHER_FLOOR;
          end
        endcase
        next_count[g] = f - 1;
      end else begin
        if (PICKS > 0 && arrived[g] == FIRST_OTHER)
          next_ahead[g] = arrived_ahead[g] < AHEAD_WAIT ? arrived_ahead[g] + 1 : 3'(AHEAD_WAIT);
        case (arrived[g])
          AFTER_CURRENT, AFTER_FIRST, FIRST_OTHER:
            next_count[g] = f > FLOOR_LOW ? f - 1 : FLOOR_LOW;
          LATER_OTHER, START:
            next_count[g] = f > 0 ? f - 1 : 0;
          CURRENT:
            next_count[g] = not_ready[g] ? f : f - 1;
          default:
            next_count[g] = 0;
        endcase
      end
    end
  end

  // The gearboxes are alike apart from the choices of the inputs, so their states are kept in sorted order.
  // This only renames gearboxes and leaves every behaviour of the bank in place.
  logic [12:0] key [GEARBOXES];
  always_comb begin
    logic [12:0] swap;
    swap = 0;
    for (int g = 0; g < GEARBOXES; g++)
      key[g] = {next_state[g], next_count[g], next_ahead[g]};
    for (int i = 0; i < GEARBOXES - 1; i++) begin
      for (int g = 0; g < GEARBOXES - 1 - i; g++) begin
        if (key[g] > key[g + 1]) begin
          swap = key[g];
          key[g] = key[g + 1];
          key[g + 1] = swap;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GEARBOXES; g++) begin
      state[g] <= SORTED ? key[g][12:10] : next_state[g];
      count[g] <= SORTED ? key[g][9:3] : next_count[g];
      ahead[g] <= SORTED ? key[g][2:0] : next_ahead[g];
    end
  end

  // a current read still waiting after its due cycle is granted with fewer than 4 words in hand
  logic [GEARBOXES-1:0] late;
  always_comb begin
    for (int g = 0; g < GEARBOXES; g++)
      late[g] = state[g] == CURRENT && count[g] < MARGIN;
  end

  always_comb no_late_current: assert (late == '0);

  // Lemmas for the proof by induction. Each is asserted, so an induction proof of no_late_current with LEMMAS = 1
  // proves them together with it.
  localparam int CURRENT_TOP = 2 * SPACING - 1;
  localparam int AFTER_CURRENT_TOP = CURRENT_TOP > LATER_OTHER_FLOOR - 1 ? CURRENT_TOP : LATER_OTHER_FLOOR - 1;
  localparam int AFTER_FIRST_TOP = AFTER_CURRENT_TOP + NEXT_LATER_OFFSET - 1;
  localparam int LATER_OTHER_TOP = AFTER_FIRST_TOP - LATER_DUE - 1;

  logic [GEARBOXES-1:0] in_range;
  logic [GEARBOXES-1:0] in_order;
  always_comb begin
    for (int g = 0; g < GEARBOXES; g++) begin
      case (state[g])
        EMPTY: in_range[g] = count[g] == 0;
        AFTER_CURRENT: in_range[g] = count[g] >= FLOOR_LOW && count[g] <= AFTER_CURRENT_TOP;
        AFTER_FIRST: in_range[g] = count[g] >= FLOOR_LOW && count[g] <= AFTER_FIRST_TOP;
        FIRST_OTHER: in_range[g] = count[g] >= FLOOR_LOW && count[g] <= AFTER_CURRENT_TOP;
        LATER_OTHER: in_range[g] = count[g] >= 0 && count[g] <= LATER_OTHER_TOP;
        START: in_range[g] = count[g] >= 0 && count[g] < FIRST_DUE_HIGH;
        CURRENT: in_range[g] = count[g] <= SPACING;
        default: in_range[g] = 0;
      endcase
      if (ahead[g] != 0 && (PICKS == 0 || state[g] != FIRST_OTHER))
        in_range[g] = 0;
      in_order[g] = !SORTED || g == GEARBOXES - 1 ||
                    {state[g], count[g], ahead[g]} <= {state[g + 1], count[g + 1], ahead[g + 1]};
    end
  end

  int current_upto [SPACING+1];
  int start_upto [SPACING+1];
  logic [4:0] start_free [SPACING+1][SPACING];
  logic signed [6:0] lowest_floor;
  logic signed [6:0] highest_low_floor;
  logic signed [6:0] crossing_floor_used;
  logic crossing_read;
  logic [3:0] crossing_due;
  logic [GEARBOXES-1:0] later_arrival [SPACING+1][SPACING];
  logic [GEARBOXES-1:0] start_arrival [SPACING+1][SPACING];
  logic [GEARBOXES-1:0] start_by_pick [SPACING+1][SPACING];
  logic [GEARBOXES-1:0] crossing_candidate [SPACING+1][SPACING];
  logic [4:0] crossing_candidates [SPACING+1][SPACING];
  logic [SPACING:0][SPACING-1:0] lowest_is_candidate;
  logic [4:0] later_upto [SPACING+1][SPACING];
  logic [4:0] start_arrival_upto [SPACING+1][SPACING];
  logic [SPACING:0][SPACING-1:0] crossing_start_counted;
  logic [1:0][SPACING:0][SPACING:0] pair_safe;

  // the lemmas and what they count, built only with LEMMAS = 1
  if (LEMMAS) begin : lemmas
    // Reads due within v cycles. link<N>_ready low can keep a current read from counting down while the bank grants
    // other reads, so two current reads due at a and b (a <= b) can both be held until cycle b. In cycle t of those,
    // a current read due within min(b, a + t) cycles or a start read due before that goes before both of them. If
    // for every t at least t + 1 such reads are there, the two reads meet at their due cycle and one is late.
    always_comb begin
      for (int v = 0; v <= SPACING; v++) begin
        current_upto[v] = 0;
        start_upto[v] = 0;
        for (int g = 0; g < GEARBOXES; g++) begin
          if (state[g] == CURRENT && count[g] <= v)
            current_upto[v]++;
          if (RELEASE == 13 && state[g] == START && count[g] <= v)
            start_upto[v]++;
        end
      end
    end

    // Reads that are not waiting yet but can be made in time to go before a held pair. A later read waiting c cycles
    // for its header becomes a current read due LATER_DUE in cycle c. In bank 0 a gearbox whose floor falls to 0 in
    // cycle c can make a start read due FIRST_DUE_LOW then. In bank 1 a gearbox with floor f can make a start read in
    // cycle s >= f + 1, due max(f + 7, s), one gearbox a cycle, since each takes the crossing. With the crossing in the first
    // cycle, a gearbox whose floor allows a current read makes one due at its floor, and at least 3: the one with the
    // lowest floor, or in bank 1 of those due 3 the one with the highest floor, which leaves the others for start reads.
    always_comb begin
      lowest_floor = 63;
    highest_low_floor = -64;
      for (int v = 0; v <= SPACING; v++)
        for (int s = 0; s < SPACING; s++)
          start_free[v][s] = 0;
      for (int g = 0; g < GEARBOXES; g++) begin
        // bank 1: a gearbox with floor f can make a start read in cycle s >= f + 1, due max(f + 7, s), which goes
        // before current reads due v if f + 7 < v
        for (int v = 0; v <= SPACING; v++)
          for (int s = 0; s < SPACING; s++)
            if (BANK == 1 && (state[g] == EMPTY ||
                              ((state[g] == AFTER_CURRENT || state[g] == AFTER_FIRST) &&
                               count[g] <= s - 1 && count[g] <= v - 8)))
              start_free[v][s] = start_free[v][s] + 1;
        if ((state[g] == AFTER_CURRENT || (BANK == 1 && state[g] == AFTER_FIRST)) && count[g] < lowest_floor)
          lowest_floor = count[g];
        if ((state[g] == AFTER_CURRENT || (BANK == 1 && state[g] == AFTER_FIRST)) && count[g] <= 3 &&
            count[g] > highest_low_floor)
          highest_low_floor = count[g];
      end
      crossing_read = lowest_floor <= SPACING;
      crossing_due = lowest_floor < 3 ? 3 : lowest_floor[3:0];
      crossing_floor_used = BANK == 1 && lowest_floor <= 3 ? highest_low_floor : lowest_floor;
    end

    for (genvar v = 0; v <= SPACING; v++) begin : arrivals_by_due
      for (genvar t = 0; t < SPACING; t++) begin : arrivals_by_cycle
        for (genvar g = 0; g < GEARBOXES; g++) begin : arrival
          wire signed [6:0] floor = count[g] > 0 ? count[g] : 7'sd0;
          assign later_arrival[v][t][g] = state[g] == LATER_OTHER && floor <= t && floor + LATER_DUE <= v;
          // With PICKS > 0, a waiting read-ahead that has waited AHEAD_WAIT cycles by cycle t starts without a pick,
          // and a gearbox with a floor does so from cycle AHEAD_WAIT on; before that it starts only after a pick.
          wire unpicked = PICKS == 0 ? state[g] != EMPTY :
                          state[g] == FIRST_OTHER ? ahead[g] + t >= AHEAD_WAIT :
                          state[g] != EMPTY && t >= AHEAD_WAIT;
          wire can_start = BANK == 0 && floor <= t && floor + FIRST_DUE_LOW < v &&
              (state[g] == EMPTY || state[g] == AFTER_CURRENT || state[g] == AFTER_FIRST || state[g] == FIRST_OTHER);
          assign start_arrival[v][t][g] = can_start && unpicked;
          assign start_by_pick[v][t][g] = can_start && !unpicked && state[g] != FIRST_OTHER;
          // bank 0: a gearbox with a floor that is not counted for a start read can make a current read through the
          // crossing in a later cycle u, due max(floor, u + 3)
          assign crossing_candidate[v][t][g] = BANK == 0 && state[g] == AFTER_CURRENT && count[g] <= v &&
              !(floor <= t && floor + FIRST_DUE_LOW < v);
        end
        assign crossing_candidates[v][t] = $countones(crossing_candidate[v][t]);
        // starts that need a pick: with PICKS > 0 at most PICKS in each of the cycles 0 to t
        wire [4:0] picked_upto = $countones(start_by_pick[v][t]);
        wire [4:0] pick_starts = PICKS > 0 && picked_upto > PICKS * (t + 1) ? 5'(PICKS * (t + 1)) : picked_upto;
        wire signed [6:0] crossing_floor = lowest_floor > 0 ? lowest_floor : 7'sd0;
        assign crossing_start_counted[v][t] = BANK == 0 && crossing_read && crossing_floor <= t &&
            crossing_floor + FIRST_DUE_LOW < v;
        assign lowest_is_candidate[v][t] = BANK == 0 && crossing_read && lowest_floor <= v &&
            !(crossing_floor <= t && crossing_floor + FIRST_DUE_LOW < v);
        assign later_upto[v][t] = $countones(later_arrival[v][t]);
        assign start_arrival_upto[v][t] = $countones(start_arrival[v][t]) + pick_starts;
      end
    end

    // Variant 0 leaves the crossing of the first cycle free, variant 1 spends it on the current read above.
    for (genvar variant = 0; variant < 2; variant++) begin : crossing_use
      wire signed [6:0] upto [SPACING+1];
      wire signed [6:0] pair_upto [SPACING+1];
      wire signed [6:0] start_by_crossing [SPACING+1][SPACING];
      for (genvar v = 0; v <= SPACING; v++) begin : reads_upto
        assign upto[v] = current_upto[v] + (ARRIVALS && v >= LATER_DUE ? later_upto[v][0] : 0) +
                         (ARRIVALS && variant == 1 && crossing_read && crossing_due <= v ? 1 : 0);
        // A later read whose header can come c cycles from now can also be one of the pair, due c + LATER_DUE: its
        // header can wait as long as a current read can be held. It counts among the others only from cycle c on.
        assign pair_upto[v] = upto[v] + (ARRIVALS && v >= LATER_DUE ?
                                         later_upto[v][SPACING-1] - later_upto[v][0] : 0);
      end
      // start reads by the crossing up to cycle t: the cycles from the first free one to t, and for each later u the
      // cycles from u to t with the gearboxes free before u, whichever is least
      for (genvar v = 0; v <= SPACING; v++) begin : crossing_by_due
        wire signed [6:0] free_left [SPACING];
        for (genvar u = 0; u < SPACING; u++) begin : free_by_cycle
          assign free_left[u] = start_free[v][u] - (BANK == 1 && variant == 1 && crossing_floor_used <= u - 1 &&
                                                    crossing_floor_used <= v - 8 ? 1 : 0);
        end
        for (genvar t = 0; t < SPACING; t++) begin : crossing_starts
          wire signed [6:0] bound [t+2];
          for (genvar u = variant; u <= t + 1; u++) begin : cut
            if (u == variant)
              assign bound[u] = t + 1 - u;
            else
              assign bound[u] = bound[u - 1] < t + 1 - u + free_left[u - 1] ? bound[u - 1] : t + 1 - u + free_left[u - 1];
          end
          assign start_by_crossing[v][t] = bound[t + 1];
        end
      end
      for (genvar a = 0; a <= SPACING; a++) begin : held_early
        for (genvar b = 0; b <= SPACING; b++) begin : held_late
          wire signed [6:0] due_at_a = pair_upto[a] - (a > 0 ? pair_upto[a > 0 ? a - 1 : 0] : 0);
          wire signed [6:0] due_at_b = pair_upto[b] - (b > 0 ? pair_upto[b > 0 ? b - 1 : 0] : 0);
          // A read of the pair is waiting from the first cycle if one due then is (a current read, a later read
          // whose header can come now, the crossing read), and is otherwise a later read that comes in cycle a - 4
          // or b - 4 (bank 0) and counts among the reads only from then on.
          wire signed [6:0] now_at_a = upto[a] - (a > 0 ? upto[a > 0 ? a - 1 : 0] : 0);
          wire signed [6:0] now_at_b = upto[b] - (b > 0 ? upto[b > 0 ? b - 1 : 0] : 0);
          wire a_now = now_at_a >= 1;
          wire b_now = a == b ? now_at_a >= 2 : now_at_b >= 1;
          wire [SPACING:0] gap;
          for (genvar t = 0; t <= SPACING; t++) begin : cycle
            localparam int TOP = a + t < b ? a + t : b;
            // bank 0: current reads through the crossing in cycles 1 to t, one a cycle, each due by TOP if made by
            // cycle TOP - 3, from gearboxes with a floor of TOP or less that are not counted otherwise
            localparam int CROSSING_CYCLES = t < TOP - 3 ? t : (TOP - 3 > 0 ? TOP - 3 : 0);
            wire signed [6:0] crossing_left = crossing_candidates[TOP][t < SPACING ? t : 0] -
                (variant == 1 && lowest_is_candidate[TOP][t < SPACING ? t : 0] ? 1 : 0);
            wire signed [6:0] crossing_reads = crossing_left < CROSSING_CYCLES ? crossing_left : CROSSING_CYCLES;
            wire a_in = a_now || a - LATER_DUE <= t;
            wire b_in = b <= a + t && (b_now || b - LATER_DUE <= t);
            wire signed [6:0] others = upto[TOP] - (a_in ? 1 : 0) - (b_in ? 1 : 0) +
                (ARRIVALS && a > 0 && t < SPACING && BANK == 0 ? crossing_reads : 0) +
                (TOP > 0 ? start_upto[TOP > 0 ? TOP - 1 : 0] : 0) +
                (ARRIVALS && a > 0 && t < SPACING ? later_upto[TOP][t < SPACING ? t : 0] - later_upto[TOP][0] : 0) +
                (ARRIVALS && a > 0 && t < SPACING && RELEASE == 13 && BANK == 0 ?
                 start_arrival_upto[TOP][t < SPACING ? t : 0] -
                 (variant == 1 && crossing_start_counted[TOP][t < SPACING ? t : 0] ? 1 : 0) : 0) +
                (ARRIVALS && a > 0 && t < SPACING && RELEASE == 13 && BANK == 1 ?
                 start_by_crossing[TOP][t < SPACING ? t : 0] : 0);
            assign gap[t] = t < b && others <= t;
          end
          assign pair_safe[variant][a][b] = b < a || (a < b ? due_at_a == 0 || due_at_b == 0 : due_at_a < 2) || |gap;
        end
      end
    end

    always_comb states_in_range: assert (&in_range);
    always_comb states_in_order: assert (&in_order);
    always_comb held_reads_schedulable: assert (&pair_safe);
  end

endmodule
