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
@@ -1788,6 +1789,445 @@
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
+    same_cycle = 0;
+    foreach (same_cycle_reads[k]) same_cycle += same_cycle_reads[k];
+    $display("%0t: read_clear reads: %0d read-and-clear (%0d placed on an event), %0d plain; lag estimate held for %0d of %0d judged",
+             $realtime, clear_reads, aimed_reads, plain_reads, estimate_held, estimate_judged);
+    $display("read_clear same-cycle events %0d (CELLS_ACCEPTED %0d, FRAMES_QUEUED %0d)", same_cycle,
+             same_cycle_reads[CELLS_ACCEPTED], same_cycle_reads[FRAMES_QUEUED]);
+    if (same_cycle == 0) env.error("read_clear: no read-and-clear took its value in the core cycle of an event of its counter");
+  endtask
+
   initial begin
     pause_percent = 0;
     traffic_min_cells = 1;
@@ -1831,6 +2271,8 @@
     u_spi.checking = 1;
     if (test_name == "spi") early_table_write();
     else if (test_name == "resets") expect_reg(REG_ID, '1, CHIP_ID, "first access after rst_n");
+    else if (test_name == "read_clear")
+      expect_reg(REG_COUNTERS_CLEAR + CELLS_ACCEPTED, '1, 0, "read-and-clear as the first access after rst_n");
     start_checks();
 
     case (test_name)
@@ -1840,6 +2282,7 @@
       "resets": test_resets();
       "spi": test_spi();
       "review": test_review();
+      "read_clear": test_read_clear();
       default: env.error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
