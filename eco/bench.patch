--- a/tb/kwango_tb.sv
+++ b/tb/kwango_tb.sv
@@ -375,7 +375,8 @@
     env.model.check_counters(values, baseline);
     $display("%0t: %s checked: %0d packets, %0d cut, %0d new errors; %0d delivered, %0d sent, %0d aborted", $realtime,
              label, env.packets_complete, env.packets_cut, env.error_count() - earlier, env.model.sent_observed,
-             values[FRAMES_SENT] - baseline[FRAMES_SENT], values[FRAMES_ABORTED] - baseline[FRAMES_ABORTED]);
+             values[FRAMES_SENT] + 32'(env.model.taken[FRAMES_SENT]) - baseline[FRAMES_SENT],
+             values[FRAMES_ABORTED] + 32'(env.model.taken[FRAMES_ABORTED]) - baseline[FRAMES_ABORTED]);
     baseline = values;
     env.model.start_phase();
   endtask
@@ -1788,6 +1789,890 @@
     check_phase("interleaved frames, egress idle");
   endtask
 
+  // read-and-clear counters
+  // The run keeps every core clock edge, so that a read can be placed on the core cycle of a counter's event.
+  // An event is anchored at the first core edge after the cell FIFO took the cell's last word, one cb_clk
+  // period after the sender saw it taken. A counter's lag is the largest number of core cycles from that
+  // anchor to the take of a read-and-clear that still leaves the event to the new value: such a read takes
+  // its value in the event's own cycle, where the clear and the event meet.
+  localparam int LAG_LOW = -15;
+  localparam int LAG_HIGH = 60;
+
+  bit edges_kept;
+  realtime core_edges[$];
+  int counter_lag[NUM_COUNTERS];
+  bit lag_known[NUM_COUNTERS];
+  realtime last_take[NUM_COUNTERS];
+  int last_possible[NUM_COUNTERS];
+  bit reader_on;
+  int clear_reads;
+  int plain_reads;
+  int aimed_reads;
+  int same_cycle_reads[NUM_COUNTERS];
+  int estimate_judged;
+  int estimate_held;
+
+  always @(posedge core_clk) if (edges_kept) core_edges.push_back($realtime);
+
+  function automatic realtime core_step();
+    return core_edges[core_edges.size() - 1] - core_edges[core_edges.size() - 2];
+  endfunction
+
+  // core edges before a moment, which is the index of the first edge after it
+  function automatic int core_index(realtime moment);
+    int low;
+    int high;
+    realtime last;
+    last = core_edges[core_edges.size() - 1];
+    if (moment > last) return core_edges.size() + int'($floor((moment - last) / core_step()));
+    low = 0;
+    high = core_edges.size();
+    while (low < high) begin
+      int middle;
+      middle = (low + high) / 2;
+      if (core_edges[middle] < moment) low = middle + 1;
+      else high = middle;
+    end
+    return low;
+  endfunction
+
+  function automatic realtime core_edge_time(int index);
+    int last;
+    last = core_edges.size() - 1;
+    if (index <= last) return core_edges[index];
+    return core_edges[last] + (index - last) * core_step();
+  endfunction
+
+  function automatic int event_anchor(realtime counted);
+    return core_index(counted + 10.0);
+  endfunction
+
+  // a time for bit 8 in the middle of the core cycle before edge index
+  function automatic realtime take_target(int index);
+    return core_edge_time(index - 1) + core_step() / 2.0;
+  endfunction
+
+  // starts the next transfer so that it takes bit 8 at a time no earlier than next_bit_time(8)
+  task automatic wait_bit8(realtime target);
+    #(target - $realtime - (u_spi.period / 2.0 + 7 * u_spi.period));
+  endtask
+
+  // Against its lag, a read-and-clear takes the events anchored more than lag cycles before its take that the
+  // one before left. Only a counter whose counts since that read were all certain is judged.
+  function automatic void judge_take(int index, logic [31:0] value, realtime take);
+    int now;
+    int earlier;
+    int predicted;
+    bit same;
+    bit judged;
+    realtime horizon;
+    realtime times[$];
+    times = env.model.counted_at[index];
+    if (lag_known[index]) begin
+      now = core_index(take);
+      judged = last_take[index] > 0 && env.model.possible_counts[index] == last_possible[index] &&
+               (times.size() < EVENT_TIMES_KEPT || times[0] < last_take[index] - 2000.0);
+      earlier = judged ? core_index(last_take[index]) : 0;
+      horizon = (judged ? last_take[index] : take) - 2000.0;
+      predicted = 0;
+      same = 0;
+      foreach (times[i]) begin
+        int anchor;
+        if (times[i] < horizon) continue;
+        anchor = event_anchor(times[i]);
+        if (now - anchor == counter_lag[index]) same = 1;
+        if (now - anchor > counter_lag[index] && earlier - anchor <= counter_lag[index]) predicted++;
+      end
+      if (same) same_cycle_reads[index]++;
+      if (judged) begin
+        estimate_judged++;
+        if (predicted == value) estimate_held++;
+      end
+    end
+    last_take[index] = take;
+    last_possible[index] = env.model.possible_counts[index];
+  endfunction
+
+  task automatic counter_read(logic [6:0] address, output logic [31:0] value);
+    reg_read(address, value);
+    env.model.counter_read(address, value);
+    if (env.model.read_clears(address)) begin
+      clear_reads++;
+      judge_take(address[3:0], value, u_spi.command_time);
+    end else plain_reads++;
+  endtask
+
+  // Single-cell frames in pairs, back to back, with a read-and-clear of the counter placed at a lag from the
+  // second one's anchor, halving the range between the lags seen taken and left. The events the counter still
+  // holds are taken oldest first.
+  task automatic find_lag(int index, int connection);
+    realtime pending[$];
+    int low;
+    int high;
+    int found;
+    logic [31:0] value;
+    low = LAG_LOW - 1;
+    high = LAG_HIGH + 1;
+    found = 0;
+    counter_read(REG_COUNTERS_CLEAR + index, value);
+    for (int step = 0; step < 16 && found < 3; step++) begin
+      aal5_frame frame;
+      atm_cell items[$];
+      int started;
+      int counted;
+      int aim;
+      int anchor;
+      int now;
+      realtime target;
+      for (int i = 0; i < 2; i++) begin
+        frame = env.make_frame(connection, 1);
+        env.frame_cells(frame, items);
+      end
+      counted = env.model.counted_at[index].size();
+      started = u_sender.cells_started;
+      queue_cells(items);
+      wait (u_sender.cells_started != started);
+      anchor = core_index(u_sender.started.time_start + 2 * CELL_TIME);
+      if (high - low > 1) aim = (low + high) / 2;
+      else aim = (found == 1) ? low : high;
+      target = take_target(anchor + aim);
+      while (target < next_bit_time(8)) begin
+        aim++;
+        target = take_target(anchor + aim);
+      end
+      wait_bit8(target);
+      counter_read(REG_COUNTERS_CLEAR + index, value);
+      wait_sender_idle();
+      #500;
+      if (env.model.counted_at[index].size() != counted + 2)
+        env.error($sformatf("bench: %0d certain counts of %s for two good frames", env.model.counted_at[index].size() - counted,
+                            counter_name(index)));
+      for (int i = counted; i < env.model.counted_at[index].size(); i++) pending.push_back(env.model.counted_at[index][i]);
+      if (value > pending.size()) begin
+        env.error($sformatf("lag of %s: read-and-clear reads %0d with %0d events held", counter_name(index), value,
+                            pending.size()));
+        break;
+      end
+      now = core_index(u_spi.command_time);
+      foreach (pending[i]) begin
+        int lag;
+        lag = now - event_anchor(pending[i]);
+        if (i < value && lag < high) high = lag;
+        if (i >= value && lag > low) low = lag;
+      end
+      for (int i = 0; i < value; i++) void'(pending.pop_front());
+      if (low >= high) begin
+        env.error($sformatf("lag of %s: an event %0d core cycles before a take was left and one %0d cycles before was taken",
+                            counter_name(index), low, high));
+        break;
+      end
+      if (high - low == 1) found++;
+    end
+    if (high - low != 1 || low < LAG_LOW || high > LAG_HIGH)
+      env.error($sformatf("lag of %s not found between %0d and %0d core cycles", counter_name(index), low, high));
+    counter_lag[index] = low;
+    lag_known[index] = 1;
+    $display("%0t: read_clear lag of %s: %0d core cycles", $realtime, counter_name(index), low);
+  endtask
+
+  function automatic bit whole_cell(atm_cell atm);
+    return atm.connection >= 0 && atm.cut_after == 0 && atm.extra_words == 0 && atm.pause_cycles == 0;
+  endfunction
+
+  // a read-and-clear placed on the predicted cycle of a cell's event; cells back to back end a cell time
+  // apart, so those in the sender's queue are predicted from the one on the bus
+  task automatic aimed_read_clear(int index, bit frame_end);
+    atm_cell ahead[$];
+    realtime ending;
+    realtime target;
+    int chosen;
+    logic [31:0] value;
+    if (u_sender.current != null && u_sender.current == u_sender.started && u_sender.started.time_start > 0 &&
+        whole_cell(u_sender.current)) begin
+      ending = u_sender.started.time_start + CELL_TIME - 10.0;
+      ahead.push_back(u_sender.current);
+      foreach (u_sender.queue[i]) begin
+        if (!whole_cell(u_sender.queue[i])) break;
+        ahead.push_back(u_sender.queue[i]);
+      end
+    end
+    chosen = -1;
+    for (int i = 0; i < ahead.size() && chosen < 0; i++) begin
+      if (frame_end && !ahead[i].is_last()) continue;
+      target = take_target(event_anchor(ending + i * CELL_TIME) + counter_lag[index]);
+      if (target >= next_bit_time(8) + 1.0) chosen = i;
+    end
+    if (chosen >= 0) begin
+      wait_bit8(target);
+      aimed_reads++;
+    end else #(env.random.range(20, 300));
+    counter_read(REG_COUNTERS_CLEAR + index, value);
+  endtask
+
+  // reads while traffic runs: placed on events, at random times, and plain reads, which must not clear
+  task automatic read_clear_reader(int focus);
+    while (reader_on) begin
+      logic [31:0] value;
+      int choice;
+      choice = env.random.range(0, 99);
+      if (focus >= 0 && choice < 50) begin
+        #(env.random.range(0, 400));
+        counter_read(REG_COUNTERS_CLEAR + focus, value);
+      end else if (choice < 45) aimed_read_clear(CELLS_ACCEPTED, 0);
+      else if (choice < 60) aimed_read_clear(FRAMES_QUEUED, 1);
+      else if (choice < 85) begin
+        #(env.random.range(0, 400));
+        counter_read(REG_COUNTERS_CLEAR + env.random.range(0, NUM_COUNTERS - 1), value);
+      end else begin
+        #(env.random.range(0, 400));
+        counter_read(REG_COUNTERS + env.random.range(0, NUM_COUNTERS - 1), value);
+      end
+    end
+  endtask
+
+  // one bad frame or cell of each kind in turn, each decided by its own counter
+  function automatic void fault_cells(int kind, int connection, int off, ref atm_cell items[$]);
+    aal5_frame frame;
+    items.delete();
+    case (kind)
+      0: begin
+        frame = env.make_frame(connection, 2);
+        frame.flip_bit = env.random.range(0, 48 * 2 * 8 - 1);
+      end
+      1: frame = env.make_frame(connection, 1, 0);
+      2: begin
+        frame = env.make_frame(connection, 2);
+        frame.cpi = env.random.range(1, 255);
+      end
+      3: frame = env.make_frame(connection, 3, 10);
+      4, 5, 8: frame = env.make_frame(connection, 1);
+      6: items.push_back(env.oam_cell(connection, 3'(env.random.range(4, 7))));
+      7: frame = env.make_frame(off, env.random.range(1, 3));
+      default: frame = env.make_frame(connection, env.model.max_cells + 3);
+    endcase
+    if (frame != null) env.frame_cells(frame, items);
+    case (kind)
+      4: items[0].parity_words.push_back(env.random.range(0, CELL_WORDS - 1));
+      5: items[0].cut_after = env.random.range(2, CELL_WORDS - 2);
+      8: items[0].extra_words = env.random.range(1, 3);
+      default: ;
+    endcase
+  endfunction
+
+  // streams back to back, with a bad frame every few cells when faults is set
+  task automatic read_clear_traffic(int budget, bit faults, int faulty[$], int off);
+    int next_fault;
+    int fault;
+    traffic_cells = 0;
+    traffic_cell_budget = budget;
+    traffic_finish = 0;
+    next_fault = env.random.range(4, 10);
+    fault = 0;
+    forever begin
+      atm_cell atm;
+      @(posedge cb_clk);
+      if (u_sender.queue.size() >= 4) continue;
+      if (faults && traffic_cells >= next_fault && traffic_cells < budget) begin
+        atm_cell items[$];
+        fault_cells(fault % 10, faulty[fault % faulty.size()], off, items);
+        foreach (items[i]) u_sender.queue.push_back(items[i]);
+        fault++;
+        next_fault = traffic_cells + env.random.range(4, 10);
+        continue;
+      end
+      atm = stream_cell();
+      if (atm == null) break;
+      u_sender.queue.push_back(atm);
+    end
+    wait_sender_idle();
+  endtask
+
+  // one fault of each kind and a good frame after each, so that most counters are not 0
+  task automatic refill_counters(string label, int good[$], int faulty[$], int off);
+    for (int kind = 0; kind < 10; kind++) begin
+      atm_cell items[$];
+      fault_cells(kind, faulty[kind % faulty.size()], off, items);
+      queue_cells(items);
+      send_frame(good[kind % good.size()], env.random.range(1, 4));
+    end
+    drain(label);
+  endtask
+
+  // event cycles of every counter
+  // We make each counter's events one at a time, between the cells of long frames that fill the buffer
+  // meanwhile, and aim a read-and-clear at a lag from the event's predicted anchor. The values read tell which
+  // events each read took, so the lag is searched until one cycle brackets it. Reads are then placed on the
+  // lag, where the clear and the event meet.
+  localparam int SEARCH_LOW = -20;
+  localparam int SEARCH_HIGH = 120;
+  localparam int HITS_WANTED = 2;
+  localparam int PROBES_MOST = 14;
+  localparam int HOLDER_CELLS = 255;
+  localparam int FILL_CELLS = 4 * HOLDER_CELLS + 2;
+
+  int search_low[NUM_COUNTERS];
+  int search_high[NUM_COUNTERS];
+  int search_step[NUM_COUNTERS];
+  int probes_made[NUM_COUNTERS];
+  int events_made[NUM_COUNTERS];
+  int pending_anchors[NUM_COUNTERS][$];
+  int left_lags[NUM_COUNTERS][$];
+  realtime last_event[NUM_COUNTERS];
+  realtime event_offset[NUM_COUNTERS];
+  bit tracked[NUM_COUNTERS];
+  int source_counter[NUM_COUNTERS];
+  int source_seen[NUM_COUNTERS];
+  int source_possible[NUM_COUNTERS];
+  atm_cell watched[NUM_COUNTERS][$];
+  realtime watch_after[NUM_COUNTERS];
+  int earliest_lag[NUM_COUNTERS];
+  bit out_of_reach[NUM_COUNTERS];
+
+  bit fill_on;
+  int fill_limit;
+  int fill_next;
+  atm_cell fill_cells[$];
+
+  // fill cells keep the sender busy
+  always @(posedge cb_clk)
+    if (fill_on && fill_next < fill_limit && u_sender.queue.size() < 2) begin
+      u_sender.queue.push_back(fill_cells[fill_next]);
+      fill_next++;
+    end
+
+  // events from the model's certain counts of source, or from the bench's own list when source is -1
+  function automatic void track(int index, int source);
+    tracked[index] = 1;
+    source_counter[index] = source;
+    pending_anchors[index].delete();
+    watched[index].delete();
+    search_low[index] = SEARCH_LOW - 1;
+    search_high[index] = SEARCH_HIGH + 1;
+    if (source >= 0) begin
+      source_seen[index] = env.model.counted_at[source].size();
+      source_possible[index] = env.model.possible_counts[source];
+    end
+  endfunction
+
+  function automatic void add_event(int index, int anchor, realtime moment);
+    pending_anchors[index].push_back(anchor);
+    last_event[index] = moment;
+    events_made[index]++;
+  endfunction
+
+  function automatic void collect(int index);
+    int source;
+    source = source_counter[index];
+    while (watched[index].size() > 0 && watched[index][0].time_end > 0) begin
+      atm_cell item;
+      item = watched[index].pop_front();
+      add_event(index, event_anchor(item.time_end + watch_after[index]), item.time_end + watch_after[index]);
+    end
+    if (source < 0) return;
+    if (env.model.possible_counts[source] != source_possible[index]) begin
+      env.error($sformatf("bench: uncertain counts of %s while the events of %s are followed", counter_name(source),
+                          counter_name(index)));
+      source_possible[index] = env.model.possible_counts[source];
+    end
+    if (env.model.counted_at[source].size() >= EVENT_TIMES_KEPT)
+      env.error($sformatf("bench: more than %0d event times of %s", EVENT_TIMES_KEPT, counter_name(source)));
+    for (int i = source_seen[index]; i < env.model.counted_at[source].size(); i++)
+      add_event(index, event_anchor(env.model.counted_at[source][i]), env.model.counted_at[source][i]);
+    source_seen[index] = env.model.counted_at[source].size();
+  endfunction
+
+  function automatic bit lag_found(int index);
+    return search_high[index] - search_low[index] == 1;
+  endfunction
+
+  function automatic int event_hits(int index);
+    int hits;
+    hits = 0;
+    if (lag_found(index)) foreach (left_lags[index][i]) if (left_lags[index][i] == search_low[index]) hits++;
+    return hits;
+  endfunction
+
+  function automatic bit probing_done(int index);
+    return out_of_reach[index] || probes_made[index] >= PROBES_MOST ||
+           (lag_found(index) && event_hits(index) >= HITS_WANTED);
+  endfunction
+
+  // A read took the oldest events held, as many as it read. Those it left bound the lag from below and those
+  // it took bound it from above.
+  function automatic void settle(int index, logic [31:0] value, realtime take);
+    int now;
+    collect(index);
+    now = core_index(take);
+    if (value > pending_anchors[index].size()) begin
+      env.error($sformatf("%s: read-and-clear reads %0d with %0d events made since the read before", counter_name(index),
+                          value, pending_anchors[index].size()));
+      pending_anchors[index].delete();
+      return;
+    end
+    foreach (pending_anchors[index][i]) begin
+      int lag;
+      lag = now - pending_anchors[index][i];
+      if (i < value) begin
+        if (lag < search_high[index]) search_high[index] = lag;
+      end else begin
+        if (lag > search_low[index]) search_low[index] = lag;
+        left_lags[index].push_back(lag);
+      end
+    end
+    for (int i = 0; i < value; i++) void'(pending_anchors[index].pop_front());
+    if (search_low[index] >= search_high[index]) begin
+      env.error($sformatf("lag of %s: an event %0d core cycles before a take was left and one %0d cycles before was taken",
+                          counter_name(index), search_low[index], search_high[index]));
+      search_low[index] = SEARCH_LOW - 1;
+      search_high[index] = SEARCH_HIGH + 1;
+    end
+  endfunction
+
+  // bisection once both ends are known, doubling steps from the one known end before
+  function automatic int next_aim(int index, int guess);
+    bit low_known;
+    bit high_known;
+    low_known = search_low[index] >= SEARCH_LOW;
+    high_known = search_high[index] <= SEARCH_HIGH;
+    if (low_known && high_known) begin
+      if (!lag_found(index)) return (search_low[index] + search_high[index]) / 2;
+      return search_low[index];
+    end
+    if (!low_known && !high_known) return guess;
+    search_step[index] = (search_step[index] == 0) ? 1 : 2 * search_step[index];
+    return low_known ? search_low[index] + search_step[index] : search_high[index] - search_step[index];
+  endfunction
+
+  task automatic clear_at(int index, int anchor, int aim);
+    realtime target;
+    logic [31:0] value;
+    target = take_target(anchor + aim);
+    while (target < next_bit_time(8) + 1.0) begin
+      aim++;
+      target = take_target(anchor + aim);
+    end
+    wait_bit8(target);
+    counter_read(REG_COUNTERS_CLEAR + index, value);
+    settle(index, value, u_spi.command_time);
+  endtask
+
+  function automatic atm_cell lead_cell(int connection);
+    return env.oam_cell(connection, 3'(env.random.range(4, 7)));
+  endfunction
+
+  // The items go behind the whole cells that the sender holds, which start a cell time apart, or after two
+  // OAM cells when the sender is idle, so that there is time to aim the read. The event is expected span
+  // after the start of item deciding, corrected by what the counter's earlier events showed.
+  task automatic probe(int index, atm_cell items[$], int deciding, realtime span, int guess, int connection);
+    realtime first;
+    realtime predicted;
+    int aim;
+    realtime previous;
+    bit held;
+    probes_made[index]++;
+    aim = next_aim(index, guess);
+
+    // room to aim
+    forever begin
+      if (u_sender.current != null && u_sender.current == u_sender.started && u_sender.started.time_start > 0 &&
+          whole_cell(u_sender.current)) begin
+        bit whole;
+        whole = 1;
+        foreach (u_sender.queue[i]) if (!whole_cell(u_sender.queue[i])) whole = 0;
+        if (whole) begin
+          first = u_sender.started.time_start + (u_sender.queue.size() + 1) * CELL_TIME;
+          predicted = first + deciding * CELL_TIME + span + event_offset[index];
+          if (take_target(event_anchor(predicted) + aim) >= next_bit_time(8) + 1.0) break;
+          if (fill_on && fill_next < fill_limit) begin
+            u_sender.queue.push_back(fill_cells[fill_next]);
+            fill_next++;
+            continue;
+          end
+        end
+      end
+      if (u_sender.current == null && u_sender.queue.size() == 0 && !(fill_on && fill_next < fill_limit)) begin
+        first = 0;
+        break;
+      end
+      @(posedge cb_clk);
+      #3;
+    end
+    if (first == 0) begin
+      items.push_front(lead_cell(connection));
+      items.push_front(lead_cell(connection));
+      deciding += 2;
+    end
+    foreach (items[i]) u_sender.queue.push_back(items[i]);
+
+    // The fill stops while a send is aimed, because cells written during the frame's read-out move its last
+    // word into the packet FIFO by up to a few cycles.
+    held = fill_on && index == FRAMES_SENT;
+    if (held) fill_on = 0;
+    if (first == 0) begin
+      while (items[0].time_start == 0) @(posedge cb_clk);
+      first = items[0].time_start;
+    end
+
+    // read and clear
+    predicted = first + deciding * CELL_TIME + span + event_offset[index];
+    previous = last_event[index];
+    clear_at(index, event_anchor(predicted), aim);
+    if (held) fill_on = 1;
+    if (last_event[index] != previous && items[deciding].time_start > 0)
+      event_offset[index] = last_event[index] - items[deciding].time_start - span;
+  endtask
+
+  // one event of the counter, from a frame or cell of its kind
+  task automatic probe_counter(int index, int connection, int off, int guess);
+    aal5_frame frame;
+    atm_cell items[$];
+    int deciding;
+    realtime span;
+
+    // The simulator keeps an automatic task's locals from the call before, so they are cleared here.
+    frame = null;
+    items.delete();
+    deciding = 0;
+    span = CELL_TIME - 10.0;
+    case (index)
+      DROP_OAM: items.push_back(lead_cell(connection));
+      DROP_DISABLED: frame = env.make_frame(off, 1);
+      DROP_ZERO: frame = env.make_frame(connection, 1, 0);
+      DROP_LENGTH: begin
+        frame = env.make_frame(connection, 2, env.random.range(1, 30));
+        deciding = 1;
+      end
+      DROP_OVERSIZE: begin
+        frame = env.make_frame(connection, env.model.max_cells + 2);
+        deciding = env.model.max_cells + 1;
+      end
+      DROP_LONG: begin
+        if (fill_on && fill_next < fill_limit) begin
+          items.push_back(fill_cells[fill_next]);
+          fill_next++;
+        end else items.push_back(lead_cell(connection));
+        span = CELL_TIME;
+      end
+      FRAMES_SENT: frame = env.make_frame(connection, 1, 20);
+      default: frame = env.make_frame(connection, 1, env.random.range(1, 30));
+    endcase
+    if (index == DROP_CRC) frame.flip_bit = env.random.range(0, 48 * 8 - 1);
+    if (index == DROP_CPI) frame.cpi = env.random.range(1, 255);
+    if (frame != null) env.frame_cells(frame, items);
+    case (index)
+      DROP_PARITY: items[0].parity_words.push_back(env.random.range(0, CELL_WORDS - 1));
+      DROP_RUNT: begin
+        items[0].cut_after = env.random.range(2, CELL_WORDS - 2);
+        span = 10.0 * items[0].cut_after;
+        items.push_back(lead_cell(connection));
+      end
+      DROP_LONG: begin
+        items[0].extra_words = 1;
+        watched[index].push_back(items[0]);
+      end
+      DROP_CQ_FULL: watched[index].push_back(items[0]);
+      default: ;
+    endcase
+    probe(index, items, deciding, span, guess, connection);
+  endtask
+
+  task automatic probe_until_done(int list[$], int connection, int off);
+    bit busy;
+    do begin
+      busy = 0;
+      foreach (list[i]) begin
+        int k;
+        int guess;
+        k = list[i];
+        if (!tracked[k] || probing_done(k)) continue;
+        busy = 1;
+        guess = (k == FRAMES_SENT || k == DROP_CRC || k == DROP_ZERO || k == DROP_CPI || k == DROP_LENGTH ||
+                 k == DROP_CQ_FULL) ? counter_lag[FRAMES_QUEUED] : counter_lag[CELLS_ACCEPTED];
+        probe_counter(k, connection, off, guess);
+      end
+    end while (busy);
+  endtask
+
+  // a last read with the counter quiet must take every event still held
+  task automatic tally(int index);
+    logic [31:0] value;
+    counter_read(REG_COUNTERS_CLEAR + index, value);
+    collect(index);
+    if (value != pending_anchors[index].size())
+      env.error($sformatf("%s: read-and-clear with the counter quiet reads %0d, %0d events were held", counter_name(index),
+                          value, pending_anchors[index].size()));
+    pending_anchors[index].delete();
+  endtask
+
+  task automatic test_event_cycles(int good[$], int off);
+    int cell_kinds[$] = '{FRAMES_SENT, DROP_PARITY, DROP_RUNT, DROP_LONG, DROP_OAM, DROP_DISABLED, DROP_CRC, DROP_ZERO,
+                           DROP_CPI, DROP_LENGTH};
+    int single[$] = '{0};
+    int connection;
+    atm_cell holders[5][$];
+    atm_cell items[$];
+    reset_window windows[$];
+    logic [31:0] value;
+    connection = good[5];
+
+    // four frames of 255 cells and one of 2 fill the buffer, one cell of each in turn
+    reg_write(REG_MAX_CELLS, 32'h3FF);
+    env.model.set_max_cells(32'h3FF);
+    for (int h = 0; h < 5; h++) begin
+      items.delete();
+      env.frame_cells(env.make_frame(good[h], (h < 4) ? HOLDER_CELLS + 1 : 3), items);
+      holders[h] = items;
+    end
+    fill_cells.delete();
+    for (int n = 0; n < HOLDER_CELLS; n++) for (int h = 0; h < 4; h++) fill_cells.push_back(holders[h][n]);
+    for (int n = 0; n < 2; n++) fill_cells.push_back(holders[4][n]);
+    fill_next = 0;
+    fill_limit = FILL_CELLS - 64;
+    fill_on = 1;
+
+    // cell and frame drops, and frames of 20 bytes sent on an idle packet bus, anchored at their last cell
+    track(FRAMES_SENT, FRAMES_QUEUED);
+    track(DROP_LONG, -1);
+    watch_after[DROP_LONG] = 10.0;
+    foreach (cell_kinds[i]) if (cell_kinds[i] != FRAMES_SENT && cell_kinds[i] != DROP_LONG) track(cell_kinds[i], cell_kinds[i]);
+    probe_until_done(cell_kinds, connection, off);
+    tracked[FRAMES_SENT] = 0;
+
+    // pb_pa low: the completion queue full behind a long frame stuck in its read-out
+    u_receiver.pa_mode = u_receiver.PA_LOW;
+    for (int i = 0; i < 2; i++) begin
+      items.delete();
+      env.frame_cells(env.make_frame(connection, 3, 130), items);
+      queue_cells(items);
+    end
+    for (int i = 0; i < cq_depth + 4; i++) begin
+      items.delete();
+      env.frame_cells(env.make_frame(connection, 1, env.random.range(1, 30)), items);
+      queue_cells(items);
+    end
+    while (items[0].time_end == 0) @(posedge cb_clk);
+    #1000;
+    expect_reg(REG_CQ_LEVEL, 32'h7F, cq_depth, "CQ_LEVEL with pb_pa held low before the DROP_CQ_FULL events");
+    counter_read(REG_COUNTERS_CLEAR + DROP_CQ_FULL, value);
+    track(DROP_CQ_FULL, -1);
+    watch_after[DROP_CQ_FULL] = 0.0;
+    single[0] = DROP_CQ_FULL;
+    probe_until_done(single, connection, off);
+    #1000;
+    tally(DROP_CQ_FULL);
+
+    // PB soft resets during the read-out of a long frame
+    // The abort follows the CONTROL write, so the read is placed as early as SPI allows after it. The counter
+    // is out of reach when even that read took the abort.
+    track(FRAMES_ABORTED, -1);
+    for (int round = 0; round < 2; round++) begin
+      int anchor;
+      int aim;
+      soft_reset(3'b010, windows);
+      anchor = core_index(u_spi.last_bit_time);
+      add_event(FRAMES_ABORTED, anchor, u_spi.last_bit_time);
+      earliest_lag[FRAMES_ABORTED] = 0;
+      while (take_target(anchor + earliest_lag[FRAMES_ABORTED]) < next_bit_time(8) + 1.0) earliest_lag[FRAMES_ABORTED]++;
+      aim = next_aim(FRAMES_ABORTED, earliest_lag[FRAMES_ABORTED]);
+      probes_made[FRAMES_ABORTED]++;
+      clear_at(FRAMES_ABORTED, anchor, aim);
+      if (search_high[FRAMES_ABORTED] <= earliest_lag[FRAMES_ABORTED]) out_of_reach[FRAMES_ABORTED] = 1;
+      wait_windows();
+      #1000;
+    end
+    u_receiver.pa_mode = u_receiver.PA_HIGH;
+    drain("packet bus resets with pb_pa low");
+
+    // the buffer exhausted: 1022 blocks in open frames, and one-cell frames that find no block
+    // The fill ends only now, because the model counts the aborted frames' blocks as held until the drain.
+    fill_limit = FILL_CELLS;
+    while (fill_next < fill_limit) @(posedge cb_clk);
+    fill_on = 0;
+    wait_sender_idle();
+    #1000;
+    expect_reg(REG_FREE_BLOCKS, 32'h7FF, KEPT_BLOCKS, "FREE_BLOCKS with 1022 blocks in open frames");
+    track(DROP_NO_BLOCK, DROP_NO_BLOCK);
+    single[0] = DROP_NO_BLOCK;
+    probe_until_done(single, connection, off);
+
+    // MAX_CELLS 1: the last cells of the long frames, then frames of three cells, are over the size
+    wait_sender_idle();
+    reg_write(REG_MAX_CELLS, 32'h1);
+    env.model.set_max_cells(1);
+    track(DROP_OVERSIZE, DROP_OVERSIZE);
+    for (int h = 0; h < 5; h++) begin
+      items.delete();
+      items.push_back(holders[h][holders[h].size() - 1]);
+      probe(DROP_OVERSIZE, items, 0, CELL_TIME - 10.0, counter_lag[CELLS_ACCEPTED], connection);
+    end
+    single[0] = DROP_OVERSIZE;
+    probe_until_done(single, connection, off);
+    wait_sender_idle();
+  endtask
+
+  // lag, same-cycle reads and events of each counter
+  task automatic report_event_cycles();
+    for (int k = 0; k < NUM_COUNTERS; k++) begin
+      int lag;
+      int hits;
+      int events;
+      if (k == CELLS_ACCEPTED || k == FRAMES_QUEUED) begin
+        lag = counter_lag[k];
+        hits = same_cycle_reads[k];
+        events = env.model.counted_at[k].size();
+      end else begin
+        lag = search_low[k];
+        hits = event_hits(k);
+        events = events_made[k];
+      end
+      if (out_of_reach[k]) begin
+        $display("read_clear event cycle %s: out of reach, %0d events; the earliest read-and-clear after the CONTROL write takes its value %0d core cycles after the write's last bit and already holds the event",
+                 counter_name(k), events, earliest_lag[k]);
+        continue;
+      end
+      $display("read_clear event cycle %s: lag %0d, %0d same-cycle reads, %0d events", counter_name(k), lag, hits, events);
+      if (k != CELLS_ACCEPTED && k != FRAMES_QUEUED && !lag_found(k))
+        env.error($sformatf("lag of %s not found between %0d and %0d core cycles", counter_name(k), search_low[k],
+                            search_high[k]));
+      if (hits == 0) env.error($sformatf("read_clear: no read-and-clear of %s met an event of it in the same core cycle",
+                                         counter_name(k)));
+    end
+  endtask
+
+  task automatic test_read_clear();
+    int good[$];
+    int faulty[$];
+    int off;
+    int same_cycle;
+    int nonzero;
+    int changed[4] = '{FRAMES_QUEUED, DROP_PARITY, DROP_ZERO, DROP_LENGTH};
+    int cut_bits[4] = '{8, 16, 33, 47};
+    int cut_counters[4] = '{DROP_CRC, DROP_CPI, DROP_DISABLED, DROP_OAM};
+    logic [2:0] reset_bits[3] = '{3'b001, 3'b010, 3'b111};
+    int reset_counters[3] = '{CELLS_ACCEPTED, FRAMES_SENT, FRAMES_QUEUED};
+    logic [31:0] values[NUM_COUNTERS];
+    logic [31:0] registers[3];
+    logic [31:0] value;
+    reset_window windows[$];
+    bit saw_busy;
+    edges_kept = 1;
+    setup_connections(6, good, 6);
+    setup_connections(3, faulty, 3);
+    off = fresh_connection();
+    connections.push_back(off);
+
+    // lags of the counters that reads are placed against
+    find_lag(CELLS_ACCEPTED, good[0]);
+    find_lag(FRAMES_QUEUED, good[0]);
+
+    // sustained traffic with every fault that decides a counter, then the completion queue full
+    reg_write(REG_MAX_CELLS, 32'h5);
+    env.model.set_max_cells(5);
+    make_streams(good);
+    traffic_min_cells = 1;
+    traffic_max_cells = 4;
+    reader_on = 1;
+    fork
+      begin
+        read_clear_traffic(450, 1, faulty, off);
+        reader_on = 0;
+      end
+      read_clear_reader(-1);
+    join
+    u_receiver.pa_mode = u_receiver.PA_LOW;
+    traffic_max_cells = 1;
+    reader_on = 1;
+    fork
+      begin
+        read_clear_traffic(cq_depth + 40, 0, faulty, off);
+        reader_on = 0;
+      end
+      read_clear_reader(DROP_CQ_FULL);
+    join
+    u_receiver.pa_mode = u_receiver.PA_HIGH;
+    check_phase("read-and-clear in traffic");
+
+    // plain reads keep the value, and writes to the read-and-clear page are ignored
+    reg_read(REG_TABLE_ADDR, registers[0]);
+    reg_read(REG_TABLE_DATA_LO, registers[1]);
+    reg_read(REG_TABLE_DATA_HI, registers[2]);
+    foreach (changed[i]) reg_write(REG_COUNTERS_CLEAR + changed[i], (i == 0) ? '1 : env.random.next());
+    reg_write(REG_COUNTERS_CLEAR + 7'h1, 32'h7);
+    reg_write(REG_COUNTERS_CLEAR + 7'h9, 32'h4);
+    read_counters(values);
+    foreach (values[k]) if (values[k] != baseline[k])
+      env.error($sformatf("counter %s reads %0d after a plain read and writes to the read-and-clear page, expected %0d",
+                          counter_name(k), values[k], baseline[k]));
+    expect_reg(REG_CONTROL, '1, 0, "CONTROL after writes to the read-and-clear page");
+    expect_reg(REG_STATUS, '1, 32'h7, "STATUS after writes to the read-and-clear page");
+    expect_reg(REG_MAX_CELLS, '1, 32'h5, "MAX_CELLS after writes to the read-and-clear page");
+    expect_reg(REG_TABLE_ADDR, '1, registers[0], "TABLE_ADDR after writes to the read-and-clear page");
+    expect_reg(REG_TABLE_DATA_LO, '1, registers[1], "TABLE_DATA_LO after writes to the read-and-clear page");
+    expect_reg(REG_TABLE_DATA_HI, '1, registers[2], "TABLE_DATA_HI after writes to the read-and-clear page");
+    expect_reg(REG_ID, '1, CHIP_ID, "ID");
+    expect_reg(7'h30 + CELLS_ACCEPTED, '1, 0, "unlisted address above the read-and-clear page");
+    expect_reg(7'h60 + CELLS_ACCEPTED, '1, 0, "unlisted address");
+    expect_reg(REG_COUNTERS + CELLS_ACCEPTED, '1, values[CELLS_ACCEPTED], "CELLS_ACCEPTED after reads of unlisted addresses");
+
+    // the first access after each soft reset is a read-and-clear
+    refill_counters("traffic before the soft resets", good, faulty, off);
+    foreach (reset_bits[i]) begin
+      int k;
+      k = reset_counters[i];
+      counter_read(REG_COUNTERS + k, values[k]);
+      if (values[k] == 0) env.error($sformatf("bench: %s is 0 before a soft reset", counter_name(k)));
+      soft_reset(reset_bits[i], windows);
+      counter_read(REG_COUNTERS_CLEAR + k, value);
+      if (value != values[k])
+        env.error($sformatf("first access after soft reset %03b: read-and-clear of %s reads %0d, expected %0d",
+                            reset_bits[i], counter_name(k), value, values[k]));
+      if (reset_bits[i][2]) wait_init("soft resets", u_spi.last_bit_time + 1000.0, saw_busy);
+      wait_windows();
+      expect_reg(REG_COUNTERS + k, '1, 0, $sformatf("%s after a read-and-clear after soft reset %03b", counter_name(k),
+                                                    reset_bits[i]));
+    end
+
+    // a read-and-clear cut after its command has cleared the counter, one cut inside its command has not
+    foreach (cut_counters[i]) begin
+      int k;
+      k = cut_counters[i];
+      counter_read(REG_COUNTERS + k, values[k]);
+      if (values[k] == 0) env.error($sformatf("bench: %s is 0 before a cut read-and-clear", counter_name(k)));
+      if (i == 3) begin
+        u_spi.partial(7, {1'b1, REG_COUNTERS_CLEAR + 7'(k)} >> 1);
+        expect_reg(REG_COUNTERS + k, '1, values[k], $sformatf("%s after a read-and-clear cut after 7 bits", counter_name(k)));
+      end
+      u_spi.partial(cut_bits[i], {1'b1, REG_COUNTERS_CLEAR + 7'(k), 40'h0} >> (48 - cut_bits[i]));
+      env.model.counter_read(REG_COUNTERS_CLEAR + k, values[k]);
+      expect_reg(REG_COUNTERS + k, '1, 0, $sformatf("%s after a read-and-clear cut after %0d bits", counter_name(k),
+                                                    cut_bits[i]));
+    end
+
+    // idle counters read and cleared read 0 after
+    refill_counters("traffic before the idle read-and-clear", good, faulty, off);
+    nonzero = 0;
+    for (int k = 0; k < NUM_COUNTERS; k++) begin
+      counter_read(REG_COUNTERS_CLEAR + k, value);
+      if (value != 0) nonzero++;
+    end
+    for (int k = 0; k < NUM_COUNTERS; k++)
+      expect_reg(REG_COUNTERS_CLEAR + k, '1, 0, $sformatf("%s read and cleared again with traffic stopped", counter_name(k)));
+    $display("%0t: read_clear idle: %0d of %0d counters were not 0 before their read-and-clear", $realtime, nonzero,
+             NUM_COUNTERS);
+
+    // every counter's events, with reads placed on their cycles
+    test_event_cycles(good, off);
+
+    same_cycle = 0;
+    foreach (same_cycle_reads[k]) same_cycle += same_cycle_reads[k];
+    $display("%0t: read_clear reads: %0d read-and-clear (%0d placed on an event), %0d plain; lag estimate held for %0d of %0d judged",
+             $realtime, clear_reads, aimed_reads, plain_reads, estimate_held, estimate_judged);
+    $display("read_clear same-cycle events %0d (CELLS_ACCEPTED %0d, FRAMES_QUEUED %0d)", same_cycle,
+             same_cycle_reads[CELLS_ACCEPTED], same_cycle_reads[FRAMES_QUEUED]);
+    if (same_cycle == 0) env.error("read_clear: no read-and-clear took its value in the core cycle of an event of its counter");
+    report_event_cycles();
+  endtask
+
   initial begin
     pause_percent = 0;
     traffic_min_cells = 1;
@@ -1831,6 +2716,8 @@
     u_spi.checking = 1;
     if (test_name == "spi") early_table_write();
     else if (test_name == "resets") expect_reg(REG_ID, '1, CHIP_ID, "first access after rst_n");
+    else if (test_name == "read_clear")
+      expect_reg(REG_COUNTERS_CLEAR + CELLS_ACCEPTED, '1, 0, "read-and-clear as the first access after rst_n");
     start_checks();
 
     case (test_name)
@@ -1840,6 +2727,7 @@
       "resets": test_resets();
       "spi": test_spi();
       "review": test_review();
+      "read_clear": test_read_clear();
       default: env.error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
