// ============================================================================
// l15_icache_model.sv   Reference model and scoreboard of the L1.5 cache
// ============================================================================

package l15_icache_model;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================
  localparam int CORES           = 8;
  localparam int BANKS           = 4;
  localparam int MISS_ENTRIES    = 4;
  localparam int RETURN_DEPTH    = 2;
  localparam int HIT_LATENCY     = 4 + RETURN_DEPTH;
  localparam int COMPARE_TO_BEAT = 2 + RETURN_DEPTH;
  localparam int EVENT_LAG       = COMPARE_TO_BEAT + 1;
  localparam int L0_LINES        = 16;
  localparam int CLEARED_WINDOW  = 256;

  typedef logic [25:0] line_t;
  typedef logic [28:0] key_t;

  // ==========================================================================
  // Run state and failure reporting
  // ==========================================================================
  longint cycle;
  bit     failed;
  string  first_failure;
  int     error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 10)
      $display("error at cycle %0d: %s", cycle, message);
    if (!failed) begin
      failed        = 1;
      first_failure = message;
    end
  endfunction

  function automatic key_t key(int core, line_t line);
    return {core[2:0], line};
  endfunction

  // ==========================================================================
  // Random streams
  // ==========================================================================
  localparam int STREAM_L2       = 8;
  localparam int STREAM_RING     = 9;
  localparam int STREAM_SCAN     = 11;

  longint unsigned random_state [16];

  function automatic void seed_streams(int seed);
    for (int i = 0; i < 16; i++)
      random_state[i] = 64'h9E3779B97F4A7C15 * longint'(seed + 1) + 64'hBF58476D1CE4E5B9 * longint'(i + 1);
  endfunction

  function automatic int unsigned random(int stream);
    longint unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[47:16];
  endfunction

  function automatic int unsigned below(int stream, int unsigned limit);
    return random(stream) % limit;
  endfunction

  function automatic bit chance(int stream, int percent);
    return below(stream, 100) < percent;
  endfunction

  // ==========================================================================
  // L2 contents: data is a fixed function of the 40-bit beat address
  // ==========================================================================
  function automatic logic [255:0] beat_data(logic [39:0] address);
    logic [255:0] data;
    logic [63:0]  hash;
    for (int i = 0; i < 8; i++) begin
      hash = ({24'h0, address} ^ (64'(i) << 44)) * 64'hD6E8FEB86659FD93;
      hash = hash ^ (hash >> 29);
      data[32*i +: 32] = hash[63:32] ^ hash[31:0];
    end
    return data;
  endfunction

  function automatic logic [255:0] error_data(logic [39:0] address);
    return ~beat_data(address);
  endfunction

  function automatic logic [7:0] parity_of(logic [255:0] data);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++)
      parity[i] = ^data[32*i +: 32];
    return parity;
  endfunction

  function automatic logic [39:0] beat_address(logic [7:0] base, line_t line, int beat);
    return {base, line, beat[0], 5'b0};
  endfunction

  // ==========================================================================
  // Refills seen on AXI
  // ==========================================================================
  typedef struct {
    line_t      line;
    logic [7:0] base;
    longint     ar_time;
    longint     r_time;
    bit         error;
    bit         dropped;
    logic [7:0] delivered;
    logic [7:0] missed;
  } refill_t;

  refill_t refills [$];
  int      line_refills [line_t][$];
  longint  barriers [$];

  int      refill_count;
  int      error_refill_count;
  int      shared_copy_count;
  int      merged_refill_count;
  bit      sweep_active;

  function automatic longint barrier_before(longint stamp);
    longint result;
    result = -1;
    foreach (barriers[i])
      if (barriers[i] <= stamp)
        result = barriers[i];
    return result;
  endfunction

  function automatic int open_refills_in_bank(int bank);
    int count;
    count = 0;
    foreach (refills[i])
      if (!refills[i].dropped && refills[i].r_time < 0 && refills[i].line[1:0] == bank[1:0])
        count++;
    return count;
  endfunction

  function automatic bit refill_open(line_t line);
    int ids [$];
    if (!line_refills.exists(line))
      return 0;
    ids = line_refills[line];
    foreach (ids[i]) begin
      int id;
      id = ids[i];
      if (!refills[id].dropped && refills[id].r_time < 0)
        return 1;
    end
    return 0;
  endfunction

  // Latest refill of the line that can have supplied a compare at the given
  // edge; an install compare always follows the last R beat by an edge or more.
  function automatic int delivering_refill(line_t line, longint stamp);
    longint barrier;
    if (!line_refills.exists(line))
      return -1;
    barrier = barrier_before(stamp);
    for (int i = line_refills[line].size() - 1; i >= 0; i--) begin
      int id;
      id = line_refills[line][i];
      if (refills[id].dropped || refills[id].r_time < 0 || refills[id].r_time >= stamp)
        continue;
      if (refills[id].ar_time <= barrier)
        return -1;
      return id;
    end
    return -1;
  endfunction

  function automatic int latest_refill(line_t line);
    if (!line_refills.exists(line) || line_refills[line].size() == 0)
      return -1;
    return line_refills[line][line_refills[line].size() - 1];
  endfunction

  // ==========================================================================
  // Code base, as written on the ring
  // ==========================================================================
  localparam real BASE_WINDOW_NS = 16 * 10.01;

  logic [7:0] base_now;
  logic [7:0] base_before;
  real        base_changed_ns;
  bit         strict_base_next_ar;
  bit         first_ar_seen;
  logic [3:0] first_ar_id;
  logic [7:0] first_ar_base;

  function automatic void note_code_base(logic [7:0] value, real entered_ns);
    if (value != base_now) begin
      base_before     = base_now;
      base_now        = value;
      base_changed_ns = entered_ns;
    end
  endfunction

  // An AR formed less than 16 ring_clk cycles after the change may carry
  // either base.
  function automatic bit base_allowed(logic [7:0] base, real formed_ns);
    if (base == base_now)
      return 1;
    return base == base_before && formed_ns - base_changed_ns < BASE_WINDOW_NS;
  endfunction

  // ==========================================================================
  // Per-core state
  // ==========================================================================
  typedef struct {
    line_t  line;
    longint accepted;
  } fetch_t;

  typedef struct {
    line_t  line;
    longint not_before;
  } work_t;

  typedef struct {
    longint stamp;
    line_t  line;
    int     copy;
    longint land;
  } presence_event_t;

  typedef struct {
    longint stamp;
    line_t  line;
    bit     all;
    bit     clearing;
  } binv_event_t;

  typedef struct {
    int     copy;
    longint land;
    longint expires;
  } presence_t;

  // traffic controls, written by the sequence
  work_t  work [CORES][$];
  line_t  pool [$];
  bit     pool_enable [CORES];
  line_t  own_lines [CORES][$];   // replaces the pool for its core
  int     fetch_limit;             // fetches unanswered per core, 0 for any
  int     issue_percent;
  int     refetch_percent;
  int     binv_policy [CORES];
  localparam int BINV_READY  = 0;
  localparam int BINV_RANDOM = 1;
  localparam int BINV_HOLD   = 2;

  bit     checking;
  int     snoop_percent;

  // L2 behaviour
  int     l2_latency_min;
  int     l2_latency_max;
  int     l2_arready_percent;
  int     l2_error_percent;
  int     l2_exokay_percent;
  int     l2_gap_percent;
  bit     l2_reorder;
  bit     l2_interleave;

  // ring traffic
  bit          ring_background;
  bit          ring_flit_pending;
  logic [31:0] ring_flit;
  int          ring_reset_cycles;
  logic [31:0] ring_responses [$];

  // scoreboard
  bit              requesting [CORES];
  fetch_t          outstanding [CORES][$];
  int              l0_copy [key_t];
  line_t           l0_order [CORES][$];
  bit              owed [key_t];
  presence_t       presence [key_t][$];
  presence_t       cleared [key_t][$];
  int              popped [key_t];
  presence_event_t presence_events [CORES][$];
  binv_event_t     binv_events [CORES][$];
  longint          ignore_binv_until [CORES];

  bit     second_beat_due [CORES];
  int     fill_refill [CORES];
  longint fill_stamp [CORES];
  longint fetch_accepted [CORES];
  longint last_fill_land [key_t];

  int     expected_clearing [CORES];
  int     clearing_seen [CORES];
  int     clearing_requested;
  int     closed_event;
  int     barrier_events;
  real    clearing_valid_ns;
  bit     parity_window [CORES];
  bit     port_closed [CORES];

  int     fetch_count [CORES];
  int     fill_count [CORES];
  int     binv_count [CORES];
  int     binv_all_count [CORES];
  int     error_fill_count;
  int     race_count;
  int     last_latency [CORES];

  // Every variable is set here, because gate-level runs start the bench
  // from random or all-ones values.
  function automatic void initialize();
    cycle               = 0;
    failed              = 0;
    first_failure       = "";
    error_count         = 0;
    refills.delete();
    line_refills.delete();
    barriers.delete();
    refill_count        = 0;
    error_refill_count  = 0;
    shared_copy_count   = 0;
    merged_refill_count = 0;
    sweep_active        = 0;
    base_now            = 0;
    base_before         = 0;
    base_changed_ns     = 0;
    strict_base_next_ar = 0;
    first_ar_seen       = 0;
    first_ar_id         = 0;
    first_ar_base       = 0;
    pool.delete();
    fetch_limit         = 0;
    issue_percent       = 60;
    refetch_percent     = 10;
    checking            = 1;
    snoop_percent       = 0;
    l2_latency_min      = 6;
    l2_latency_max      = 24;
    l2_arready_percent  = 100;
    l2_error_percent    = 0;
    l2_exokay_percent   = 0;
    l2_gap_percent      = 0;
    l2_reorder          = 0;
    l2_interleave       = 0;
    ring_background     = 0;
    ring_flit_pending   = 0;
    ring_flit           = 0;
    ring_reset_cycles   = 4;
    ring_responses.delete();
    l0_copy.delete();
    owed.delete();
    presence.delete();
    cleared.delete();
    popped.delete();
    last_fill_land.delete();
    clearing_requested  = 0;
    closed_event        = 0;
    barrier_events      = 0;
    clearing_valid_ns   = 0;
    error_fill_count    = 0;
    race_count          = 0;
    for (int k = 0; k < CORES; k++) begin
      work[k].delete();
      pool_enable[k]       = 0;
      own_lines[k].delete();
      binv_policy[k]       = BINV_READY;
      requesting[k]        = 0;
      outstanding[k].delete();
      l0_order[k].delete();
      presence_events[k].delete();
      binv_events[k].delete();
      ignore_binv_until[k] = 0;
      second_beat_due[k]   = 0;
      fill_refill[k]       = 0;
      fill_stamp[k]        = 0;
      fetch_accepted[k]    = 0;
      expected_clearing[k] = 0;
      clearing_seen[k]     = 0;
      parity_window[k]     = 0;
      port_closed[k]       = 0;
      fetch_count[k]       = 0;
      fill_count[k]        = 0;
      binv_count[k]        = 0;
      binv_all_count[k]    = 0;
      last_latency[k]      = 0;
    end
  endfunction

  // ==========================================================================
  // L0 contents
  // ==========================================================================
  function automatic bit l0_holds(int core, line_t line);
    return l0_copy.exists(key(core, line));
  endfunction

  function automatic void l0_remove(int core, line_t line);
    key_t index;
    index = key(core, line);
    if (!l0_copy.exists(index))
      return;
    l0_copy.delete(index);
    if (owed.exists(index))
      owed.delete(index);
    foreach (l0_order[core][i])
      if (l0_order[core][i] == line) begin
        l0_order[core].delete(i);
        break;
      end
  endfunction

  function automatic void l0_clear(int core);
    while (l0_order[core].size() > 0)
      l0_remove(core, l0_order[core][0]);
  endfunction

  // A line from a copy that a later refill has replaced must still be
  // back-invalidated.
  function automatic void l0_install(int core, line_t line, int copy);
    key_t index;
    index = key(core, line);
    if (!l0_copy.exists(index)) begin
      l0_order[core].push_back(line);
      if (l0_order[core].size() > L0_LINES)
        l0_remove(core, l0_order[core][0]);
    end
    l0_copy[index] = copy;
    if (latest_refill(line) != copy)
      owed[index] = 1;
  endfunction

  // ==========================================================================
  // AXI events
  // ==========================================================================
  function automatic int note_ar(line_t line, logic [7:0] base, logic [3:0] id, real formed_ns);
    refill_t record;
    bit      wanted;
    int      number;

    if (sweep_active)
      fail($sformatf("read of line %h during the final sweep: an L0 holds a line that the cache does not", line));

    wanted = 0;
    for (int k = 0; k < CORES; k++)
      foreach (outstanding[k][i])
        if (outstanding[k][i].line == line && outstanding[k][i].accepted <= cycle - 3)
          wanted = 1;
    if (!wanted)
      fail($sformatf("read of line %h that no core has outstanding", line));
    if (refill_open(line))
      fail($sformatf("second read of line %h while its first refill is open", line));
    if (open_refills_in_bank(line[1:0]) >= MISS_ENTRIES)
      fail($sformatf("more than %0d refills open in bank %0d", MISS_ENTRIES, line[1:0]));

    if (strict_base_next_ar) begin
      strict_base_next_ar = 0;
      first_ar_seen       = 1;
      first_ar_id         = id;
      first_ar_base       = base;
      if (!base_allowed(base, formed_ns))
        fail($sformatf("first read after reset carries code base %h, ring holds %h", base, base_now));
    end else if (!base_allowed(base, formed_ns)) begin
      fail($sformatf("read of line %h carries code base %h, ring holds %h", line, base, base_now));
    end

    for (int k = 0; k < CORES; k++)
      if (l0_holds(k, line))
        owed[key(k, line)] = 1;

    record.line      = line;
    record.base      = base;
    record.ar_time   = cycle;
    record.r_time    = -1;
    record.error     = 0;
    record.dropped   = 0;
    record.delivered = 0;
    record.missed    = 0;
    number = refills.size();
    refills.push_back(record);
    line_refills[line].push_back(number);
    refill_count++;
    return number;
  endfunction

  function automatic void note_r_done(int number, bit error);
    refills[number].r_time = cycle;
    refills[number].error  = error;
    if (error)
      error_refill_count++;
  endfunction

  function automatic void note_link_reset();
    foreach (refills[i])
      if (refills[i].r_time < 0)
        refills[i].dropped = 1;
  endfunction

  // ==========================================================================
  // Core port events
  // ==========================================================================
  function automatic void forget_core(int core);
    key_t indices [$];
    foreach (presence[index])
      if (index[28:26] == core[2:0])
        indices.push_back(index);
    foreach (indices[i])
      presence.delete(indices[i]);
    indices.delete();
    foreach (cleared[index])
      if (index[28:26] == core[2:0])
        indices.push_back(index);
    foreach (indices[i])
      cleared.delete(indices[i]);
  endfunction

  function automatic void note_core_reset(int core);
    outstanding[core].delete();
    second_beat_due[core] = 0;
    presence_events[core].delete();
    binv_events[core].delete();
    ignore_binv_until[core] = cycle + 2;
    forget_core(core);
    foreach (l0_order[core][i])
      owed[key(core, l0_order[core][i])] = 1;
  endfunction

  function automatic void note_fetch(int core, line_t line);
    fetch_t entry;
    if (port_closed[core])
      fail($sformatf("core %0d fetch accepted between the invalidate-all and its binv_all", core));
    entry.line     = line;
    entry.accepted = cycle;
    outstanding[core].push_back(entry);
    fetch_count[core]++;
  endfunction

  function automatic void check_beat(int core, line_t line, int number, int beat,
                                     logic [255:0] data, logic [7:0] parity);
    logic [39:0]  address;
    logic [255:0] expected;
    address = beat_address(refills[number].base, line, beat);
    if (refills[number].error) begin
      expected = error_data(address);
      if (parity != ~parity_of(data))
        fail($sformatf("core %0d line %h beat %0d after an AXI error: parity %h, expected all inverted %h",
                       core, line, beat, parity, ~parity_of(data)));
    end else begin
      expected = beat_data(address);
      if (parity != parity_of(data))
        fail($sformatf("core %0d line %h beat %0d: parity %h, expected %h", core, line, beat, parity, parity_of(data)));
    end
    if (data != expected)
      fail($sformatf("core %0d line %h beat %0d: data %h, expected %h (code base %h)",
                     core, line, beat, data, expected, refills[number].base));
  endfunction

  function automatic void note_fill_beat(int core, bit last, logic [255:0] data, logic [7:0] parity);
    line_t line;
    int    number;

    if (!second_beat_due[core]) begin
      if (last)
        fail($sformatf("core %0d fill_last on a first beat", core));
      if (outstanding[core].size() == 0) begin
        fail($sformatf("core %0d fill with no fetch outstanding", core));
        return;
      end
      line   = outstanding[core][0].line;
      number = delivering_refill(line, cycle - COMPARE_TO_BEAT);
      if (number < 0) begin
        fail($sformatf("core %0d fill of line %h that no refill since the last invalidation can supply", core, line));
        return;
      end
      check_beat(core, line, number, 0, data, parity);
      second_beat_due[core] = 1;
      fill_refill[core]     = number;
      fill_stamp[core]      = cycle - COMPARE_TO_BEAT;
      last_latency[core]    = int'(cycle - 1 - outstanding[core][0].accepted);
      fetch_accepted[core]  = outstanding[core][0].accepted;
      return;
    end

    if (!last)
      fail($sformatf("core %0d second beat without fill_last", core));
    line   = outstanding[core][0].line;
    number = fill_refill[core];
    check_beat(core, line, number, 1, data, parity);
    second_beat_due[core] = 0;
    void'(outstanding[core].pop_front());
    fill_count[core]++;
    last_fill_land[key(core, line)] = cycle;
    refills[number].delivered[core] = 1;
    if ($countones(refills[number].delivered) == 2)
      shared_copy_count++;

    // Fetched before the data arrived, so the fetch missed and waited on
    // this refill.
    if (fetch_accepted[core] < refills[number].r_time) begin
      refills[number].missed[core] = 1;
      if ($countones(refills[number].missed) == 2)
        merged_refill_count++;
    end

    if (refills[number].error) begin
      error_fill_count++;
    end else begin
      presence_event_t event_entry;
      event_entry.stamp = fill_stamp[core];
      event_entry.line  = line;
      event_entry.copy  = number;
      event_entry.land  = cycle;
      presence_events[core].push_back(event_entry);
      l0_install(core, line, number);
    end
  endfunction

  function automatic void note_binv(int core, bit all, line_t line);
    binv_event_t event_entry;
    event_entry.stamp    = cycle;
    event_entry.line     = line;
    event_entry.all      = all;
    event_entry.clearing = 0;
    binv_count[core]++;

    if (all) begin
      binv_all_count[core]++;
      if (line != 0)
        fail($sformatf("core %0d binv_all with binv_addr %h", core, line));
      if (expected_clearing[core] > 0) begin
        expected_clearing[core]--;
        clearing_seen[core]++;
        event_entry.clearing = 1;
        port_closed[core]    = clearing_seen[core] < closed_event;
        if (clearing_seen[core] > barrier_events) begin
          barrier_events = clearing_seen[core];
          barriers.push_back(cycle);
        end
      end else if (!parity_window[core]) begin
        fail($sformatf("core %0d binv_all with no reset, invalidate-all or parity error behind it", core));
      end
      l0_clear(core);
    end else begin
      if (last_fill_land.exists(key(core, line)) && cycle - last_fill_land[key(core, line)] < 4)
        race_count++;
      l0_remove(core, line);
    end

    if (cycle > ignore_binv_until[core])
      binv_events[core].push_back(event_entry);
  endfunction

  // Back-invalidations are matched to presence in compare order, so each one
  // waits until every fill committed before it has been seen at the port.
  function automatic void process_presence(int core, presence_event_t entry);
    key_t      index;
    presence_t item;
    bit        found;
    index = key(core, entry.line);
    if (popped.exists(index) && popped[index] == entry.copy)
      fail($sformatf("core %0d received line %h from a copy that was already back-invalidated", core, entry.line));
    found = 0;
    if (presence.exists(index))
      for (int i = 0; i < presence[index].size(); i++)
        if (presence[index][i].copy == entry.copy) begin
          presence[index][i].land = entry.land;
          found = 1;
        end
    if (!found) begin
      item.copy    = entry.copy;
      item.land    = entry.land;
      item.expires = 0;
      presence[index].push_back(item);
    end
  endfunction

  function automatic void process_binv(int core, binv_event_t entry);
    key_t      index;
    presence_t item;
    if (entry.all) begin
      key_t indices [$];
      if (!entry.clearing)
        return;
      foreach (presence[index_all])
        if (index_all[28:26] == core[2:0])
          indices.push_back(index_all);
      foreach (indices[n]) begin
        index = indices[n];
        for (int i = 0; i < presence[index].size(); i++) begin
          if (presence[index][i].land >= entry.stamp)
            fail($sformatf("core %0d line %h landed after the clearing binv_all", core, index[25:0]));
          item         = presence[index][i];
          item.expires = entry.stamp + CLEARED_WINDOW;
          cleared[index].push_back(item);
        end
        presence.delete(index);
      end
      return;
    end

    index = key(core, entry.line);
    if (cleared.exists(index)) begin
      while (cleared[index].size() > 0 && cleared[index][0].expires < entry.stamp)
        void'(cleared[index].pop_front());
      if (cleared[index].size() > 0) begin
        void'(cleared[index].pop_front());
        return;
      end
    end
    if (!presence.exists(index) || presence[index].size() == 0) begin
      fail($sformatf("core %0d binv of line %h, which it never received", core, entry.line));
      return;
    end
    item = presence[index].pop_front();
    popped[index] = item.copy;
    if (item.land >= entry.stamp)
      fail($sformatf("core %0d fill of line %h landed at cycle %0d, after its back-invalidation at cycle %0d",
                     core, entry.line, item.land, entry.stamp));
  endfunction

  function automatic void process_events(int core);
    longint limit;
    limit = cycle - EVENT_LAG;
    forever begin
      bit take_presence;
      bit have_presence;
      bit have_binv;
      have_presence = presence_events[core].size() > 0 && presence_events[core][0].stamp <= limit;
      have_binv     = binv_events[core].size() > 0 && binv_events[core][0].stamp <= limit;
      if (!have_presence && !have_binv)
        break;
      take_presence = have_presence && (!have_binv || presence_events[core][0].stamp < binv_events[core][0].stamp);
      if (take_presence)
        process_presence(core, presence_events[core].pop_front());
      else
        process_binv(core, binv_events[core].pop_front());
    end
  endfunction

  // ==========================================================================
  // Events started by the bench
  // ==========================================================================
  // Invalidate-all and reset clears are numbered. A core's ports close for
  // clear m once any core shows the binv_all of clear m, and reopen when
  // the core accepts its own.
  function automatic void expect_clearing_all();
    clearing_requested++;
    for (int k = 0; k < CORES; k++)
      expected_clearing[k]++;
  endfunction

  // A reset replaces any clear still pending with its own.
  function automatic void expect_reset_clearing();
    for (int k = 0; k < CORES; k++) begin
      clearing_seen[k]     = clearing_requested;
      expected_clearing[k] = 1;
      port_closed[k]       = 1;
    end
    clearing_requested++;
    closed_event   = clearing_requested;
    barrier_events = clearing_requested - 1;
  endfunction

  function automatic void note_clearing_valid(int core);
    int number;
    if (expected_clearing[core] == 0)
      return;
    number = clearing_seen[core] + 1;
    if (number <= closed_event)
      return;
    closed_event      = number;
    clearing_valid_ns = $realtime / 1ns;
    for (int k = 0; k < CORES; k++)
      if (clearing_seen[k] < number)
        port_closed[k] = 1;
  endfunction

  // ==========================================================================
  // Queries for the sequences
  // ==========================================================================
  function automatic bit quiet();
    for (int k = 0; k < CORES; k++)
      if (outstanding[k].size() > 0 || work[k].size() > 0 || second_beat_due[k] || requesting[k])
        return 0;
    return 1;
  endfunction

  function automatic int total_fills();
    int total;
    total = 0;
    for (int k = 0; k < CORES; k++)
      total += fill_count[k];
    return total;
  endfunction

  function automatic void load_sweep();
    for (int k = 0; k < CORES; k++)
      foreach (l0_order[k][i]) begin
        work_t entry;
        entry.line       = l0_order[k][i];
        entry.not_before = 0;
        work[k].push_back(entry);
      end
  endfunction

  function automatic void push_work(int core, line_t line, longint not_before);
    work_t entry;
    entry.line       = line;
    entry.not_before = not_before;
    work[core].push_back(entry);
  endfunction

  function automatic void final_checks();
    for (int k = 0; k < CORES; k++) begin
      if (expected_clearing[k] > 0)
        fail($sformatf("core %0d never received its binv_all", k));
      if (outstanding[k].size() > 0)
        fail($sformatf("core %0d still has %0d fetches outstanding", k, outstanding[k].size()));
    end
    foreach (owed[index])
      fail($sformatf("core %0d still holds line %h after the cache evicted it", index[28:26], index[25:0]));
  endfunction

  function automatic void print_summary();
    int fetches;
    int binvs;
    int alls;
    fetches = 0;
    binvs   = 0;
    alls    = 0;
    for (int k = 0; k < CORES; k++) begin
      fetches += fetch_count[k];
      binvs   += binv_count[k] - binv_all_count[k];
      alls    += binv_all_count[k];
    end
    $display("summary: fetches %0d, fills %0d, refills %0d (%0d with AXI errors, %0d merged by two or more cores)",
             fetches, total_fills(), refill_count, error_refill_count, merged_refill_count);
    $display("summary: copies held by two or more cores %0d, error fills %0d, binv %0d, binv_all %0d, binv within 4 cycles of a fill of its line %0d",
             shared_copy_count, error_fill_count, binvs, alls, race_count);
  endfunction

endpackage
