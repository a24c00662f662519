diff -ruN a/tb/cell_bus_sender.sv b/tb/cell_bus_sender.sv
--- a/tb/cell_bus_sender.sv
+++ b/tb/cell_bus_sender.sv
@@ -36,6 +36,7 @@
   int pause_left;
   int extra_left;
   int driven_kind;
+  int driven_word;
 
   // the value that the next rising edge samples
   always @(negedge cb_clk) clav_next = cb_clav;
@@ -46,6 +47,7 @@
     cb_data = atm.word(index);
     cb_prty = atm.parity(index);
     driven_kind = kind;
+    driven_word = index;
   endfunction
 
   function automatic void drive_idle();
diff -ruN a/tb/kwango_tb.sv b/tb/kwango_tb.sv
--- a/tb/kwango_tb.sv
+++ b/tb/kwango_tb.sv
@@ -139,6 +139,65 @@
     end
   end
 
+  // bus outputs against their own clocks
+  // Each output is taken 1 ps after a rising edge of its clock and compared 2 ps after every core_clk edge,
+  // so that edges at the same time do not race. rst_n and test_mode may change the outputs at any time.
+  // The delays slow the simulator markedly, so only the bus_resets run watches.
+  bit outputs_watched;
+  realtime cb_rise;
+  realtime cb_rise_taken;
+  logic cb_clav_taken;
+  realtime pb_rise;
+  realtime pb_rise_taken;
+  logic [19:0] pb_outputs_taken;
+  realtime pins_changed;
+  int output_compares;
+  int output_slips;
+
+  always @(rst_n or test_mode) pins_changed = $realtime;
+
+  always @(posedge cb_clk) begin
+    if (outputs_watched) begin
+      cb_rise = $realtime;
+      #0.001;
+      cb_clav_taken = cb_clav;
+      cb_rise_taken = cb_rise;
+    end
+  end
+
+  always @(posedge pb_clk) begin
+    if (outputs_watched) begin
+      pb_rise = $realtime;
+      #0.001;
+      pb_outputs_taken = {pb_data, pb_enb_n, pb_sop, pb_eop, pb_mod};
+      pb_rise_taken = pb_rise;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (outputs_watched) #0.002;
+    if (outputs_watched && outputs_judged && rst_n) begin
+      if (cb_rise_taken == cb_rise && pins_changed < cb_rise) begin
+        output_compares++;
+        if (cb_clav !== cb_clav_taken) begin
+          output_slips++;
+          env.error($sformatf("cb_clav changed from %b to %b at the core_clk edge at %0t, %0t after the last rising edge of cb_clk",
+                              cb_clav_taken, cb_clav, $realtime - 0.002, $realtime - 0.002 - cb_rise));
+        end
+      end
+      if (pb_rise_taken == pb_rise && pins_changed < pb_rise) begin
+        output_compares++;
+        if ({pb_data, pb_enb_n, pb_sop, pb_eop, pb_mod} !== pb_outputs_taken) begin
+          output_slips++;
+          env.error($sformatf("packet bus outputs changed at the core_clk edge at %0t, %0t after the last rising edge of pb_clk: pb_data %04h to %04h, pb_enb_n %b to %b, pb_sop %b to %b, pb_eop %b to %b, pb_mod %b to %b",
+                              $realtime - 0.002, $realtime - 0.002 - pb_rise, pb_outputs_taken[19:4], pb_data,
+                              pb_outputs_taken[3], pb_enb_n, pb_outputs_taken[2], pb_sop, pb_outputs_taken[1], pb_eop,
+                              pb_outputs_taken[0], pb_mod));
+        end
+      end
+    end
+  end
+
   // report
   function automatic void report();
     int total;
@@ -908,16 +967,16 @@
     close_open_connections();
     check_blocks("before the DP soft reset");
 
-    // cells sent against cb_clav while the tables initialise after a DP soft reset: the 64-word cell FIFO
-    // takes two cells and ten words of the third, the word that finds it full and the rest of its cell are
-    // discarded without a count, so is the fourth cell, and the third counts as a runt at the next cb_soc
+    // cells sent against cb_clav while the tables initialise after a DP soft reset: the 128-word cell FIFO
+    // takes four cells and 20 words of the fifth, the word that finds it full and the rest of its cell are
+    // discarded without a count, so is the sixth cell, and the fifth counts as a runt at the next cb_soc
     begin
       atm_cell burst[$];
       atm_cell second[$];
       atm_cell late[$];
       bit ready;
       realtime start;
-      frame = env.make_frame(a, 2);
+      frame = env.make_frame(a, 4);
       env.frame_cells(frame, burst);
       frame = env.make_frame(a, 2);
       env.frame_cells(frame, second);
@@ -926,8 +985,8 @@
       env.frame_cells(frame, late);
       burst.push_back(late[0]);
       foreach (burst[i]) burst[i].certain = 1;
-      burst[2].stored_words = 10;
-      burst[3].overflowed = 1;
+      burst[4].stored_words = 20;
+      burst[5].overflowed = 1;
       reg_write(REG_CONTROL, 32'h4);
       start = $realtime;
       ready = 0;
@@ -1789,6 +1848,152 @@
     check_phase("interleaved frames, egress idle");
   endtask
 
+  // bus soft resets
+  task automatic wait_new_packet(string label);
+    realtime start;
+    int packets;
+    start = $realtime;
+    packets = env.packets_complete;
+    while (env.packets_complete == packets || env.packet_start < start) begin
+      #100;
+      if ($realtime - start > 150000.0) begin
+        env.error($sformatf("%s: no packet begun and ended within 150 us", label));
+        break;
+      end
+    end
+  endtask
+
+  // Every reset is written amid back-to-back cells, and all but the CB reset alone as a packet begins, so
+  // that cb_clav is high and a packet is on the bus when the reset takes effect.
+  task automatic test_bus_resets();
+    logic [2:0] reset_bits[6] = '{3'b001, 3'b010, 3'b011, 3'b101, 3'b110, 3'b111};
+    int list[$];
+    reset_window windows[$];
+    bit saw_busy;
+    setup_connections(12, list);
+    make_streams(list);
+    traffic_min_cells = 10;
+    traffic_max_cells = 12;
+    traffic_cell_budget = 0;
+    traffic_on = 1;
+    wait_new_packet("traffic before the bus soft resets");
+    foreach (reset_bits[i]) begin
+      realtime issue;
+      realtime since;
+      bit clav;
+      bit packet_on;
+      if (reset_bits[i] != 3'b001) begin
+        since = env.packet_start;
+        while (env.packet_start == since) @(negedge pb_clk);
+      end
+
+      // the write, with the bus state at its 40th bit
+      issue = next_bit_time(40);
+      fork
+        begin
+          #(issue - $realtime);
+          clav = cb_clav;
+          packet_on = env.in_packet;
+        end
+        soft_reset(reset_bits[i], windows);
+      join
+      $display("%0t: bus_resets: CONTROL %08h taken at %0t with cb_clav %0d, %0s", $realtime, reset_bits[i], issue,
+               clav, packet_on ? $sformatf("packet begun at %0t on the bus", env.packet_start) : "no packet on the bus");
+      if (!clav) env.error($sformatf("bench: cb_clav low when CONTROL %08h was taken", reset_bits[i]));
+      if (reset_bits[i] != 3'b001 && !packet_on)
+        env.error($sformatf("bench: no packet on the bus when CONTROL %08h was taken", reset_bits[i]));
+      if (reset_bits[i][2]) wait_init("bus soft resets", u_spi.last_bit_time + 1000.0, saw_busy);
+      wait_windows();
+      wait_new_packet($sformatf("traffic after CONTROL %08h", reset_bits[i]));
+    end
+    stop_traffic();
+    check_phase("bus soft resets");
+    $display("%0t: bus_resets: %0d resets, %0d output comparisons at core_clk edges, %0d changes away from a bus clock edge",
+             $realtime, $size(reset_bits), output_compares, output_slips);
+  endtask
+
+  // CLOSE in back-to-back traffic
+  // The sender keeps to cb_clav with the credit of any edge, so a short drop costs it nothing. A sender that
+  // samples cb_clav only at the edge taking word 1 would have to wait there, and that is counted apart.
+  bit rate_watch;
+  int clav_low_edges;
+  int word_one_waits;
+
+  always @(posedge cb_clk) begin
+    if (rate_watch && !u_sender.clav_next) begin
+      if (u_sender.queue.size() != 0) begin
+        clav_low_edges++;
+        env.error("cb_clav low at a rising edge of cb_clk with a cell waiting to be sent");
+      end
+      if (u_sender.driven_kind == u_sender.DRIVE_WORD && u_sender.driven_word == 1) begin
+        word_one_waits++;
+        env.error("cb_clav low at the edge taking word 1 of a cell: a sender sampling it there would wait");
+      end
+    end
+  end
+
+  task automatic test_close_rate();
+    int list[$];
+    int closes;
+    int cells;
+    int first_cells;
+    realtime first_start;
+    realtime last_start;
+    bit done;
+    setup_connections(100, list, 10);
+    make_streams(list);
+    traffic_min_cells = 1;
+    traffic_max_cells = 12;
+    cells = u_sender.cells_started;
+    rate_watch = 1;
+    fork
+      begin
+        run_traffic(1300);
+        done = 1;
+      end
+      while (!done) begin
+        stream idle[$];
+        stream chosen;
+        #(env.random.range(1000, 3000));
+        if (done) break;
+        if (first_start == 0) begin
+          first_start = u_sender.started.time_start;
+          first_cells = u_sender.cells_started;
+        end
+
+        // an idle connection: no frame open and none of its cells on the way
+        idle.delete();
+        foreach (streams[i]) begin
+          bit busy;
+          busy = streams[i].frame != null || streams[i].held || !env.model.connection_idle(streams[i].connection);
+          foreach (u_sender.queue[k]) if (u_sender.queue[k].connection == streams[i].connection) busy = 1;
+          if (u_sender.current != null && u_sender.current.connection == streams[i].connection) busy = 1;
+          if (!busy) idle.push_back(streams[i]);
+        end
+        if (idle.size() == 0) continue;
+        chosen = idle[env.random.range(0, idle.size() - 1)];
+        chosen.held = 1;
+        close_connection(chosen.connection);
+        closes++;
+        fork
+          begin
+            automatic stream item = chosen;
+            #(2.0 * WINDOW_AFTER);
+            item.held = 0;
+          end
+        join_none
+      end
+    join
+    rate_watch = 0;
+    last_start = u_sender.started.time_start;
+    $display("%0t: close_rate: %0d closes, %0d cells; %0.3f million cells a second from %0t to %0t", $realtime, closes,
+             u_sender.cells_started - cells, real'(u_sender.cells_started - first_cells) / ((last_start - first_start) / 1000.0),
+             first_start, last_start);
+    $display("%0t: close_rate: %0d cb_clk edges with cb_clav low and a cell waiting, %0d waits at word 1",
+             $realtime, clav_low_edges, word_one_waits);
+    check_phase("CLOSE in back-to-back traffic");
+  endtask
+
   // read-and-clear counters
   // The run keeps every core clock edge, so that a read can be placed on the core cycle of a counter's event.
   // An event is anchored at the first core edge after the cell FIFO took the cell's last word, one cb_clk
@@ -2684,6 +2889,7 @@
     env = new(seed);
     env.model.self_test();
     limit = 4.0e6;
+    outputs_watched = test_name == "bus_resets";
 
     // power-up: inputs wander before the first reset in the reset run
     #1;
@@ -2728,6 +2934,8 @@
       "spi": test_spi();
       "review": test_review();
       "read_clear": test_read_clear();
+      "bus_resets": test_bus_resets();
+      "close_rate": test_close_rate();
       default: env.error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
