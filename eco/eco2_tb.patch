--- a/tb/aardwolf_advb_tb.sv
+++ b/tb/aardwolf_advb_tb.sv
@@ -43,6 +43,8 @@
     longint done_cycle;
     longint deadline;
     bit deadline_known;
+    int posted_min_idle;
+    bit bist_first;
     bit at_risk;
     bit delivered;
     longint sof_cycle;
@@ -199,6 +201,7 @@
   bit close_flag [NUM_SOURCES];
   bit first_pending [NUM_SOURCES];
   bit port_open [NUM_SOURCES];
+  bit bist_post_pending [NUM_SOURCES];
   int containers_sent [NUM_SOURCES];
   longint last_deadline [NUM_SOURCES];
   int delivered_count [NUM_SOURCES];
@@ -371,6 +374,7 @@
       close_flag[source] = 1'b0;
       first_pending[source] = 1'b0;
       port_open[source] = 1'b0;
+      bist_post_pending[source] = 1'b0;
       containers_sent[source] = 0;
       last_deadline[source] = -(64'sd1 << 40);
       delivered_count[source] = 0;
@@ -560,6 +564,8 @@
     record.done_cycle = 0;
     record.deadline = 0;
     record.deadline_known = 1'b0;
+    record.posted_min_idle = 0;
+    record.bist_first = 1'b0;
     record.at_risk = 1'b0;
     record.delivered = 1'b0;
     record.sof_cycle = 0;
@@ -627,6 +633,9 @@
     lines[source][index].done_cycle = link_cycle + 2;
     lines[source][index].deadline = deadline;
     lines[source][index].deadline_known = 1'b1;
+    lines[source][index].posted_min_idle = min_idle;
+    lines[source][index].bist_first = bist_post_pending[source];
+    bist_post_pending[source] = 1'b0;
     lines_done[source]++;
     recent_done[recent_next % 16] = link_cycle + 2;
     recent_source[recent_next % 16] = source;
@@ -653,6 +662,7 @@
       end
       last = container_count[source] - 1;
       if (taken[source] && last >= 0 && next_line[source] < containers[source][last].height) containers[source][last].cut = 1'b1;
+      bist_post_pending[source] = 1'b1;
       taken[source] = 1'b0;
       next_line[source] = 0;
     end
@@ -1445,6 +1455,8 @@
     bit first;
     bit close;
     bit close_frame_due;
+    bit close_sent;
+    int debit_idle;
     bit last;
     bit reported;
     line_record_t record;
@@ -1473,6 +1485,7 @@
     // close frame before the line
     // It is due only while the port holds the source's container open, whatever the line's close_prev says.
     close_frame_due = port_open[source] && (first || close);
+    close_sent = (line_state == AWAIT_A) && (close_source == source);
     if (close_frame_due && line_state != AWAIT_A) fail($sformatf("source %0d line %0d: close frame missing", source, index));
     if (!close_frame_due && line_state == AWAIT_A) fail($sformatf("source %0d line %0d: close frame not expected", source, index));
     if (close_frame_due) port_open[source] = 1'b0;
@@ -1518,9 +1531,12 @@
     end
 
     // credit, deadline order and share
-    // The debit follows close_prev, whether or not the close frame was sent.
-    cost = line_cycles(record.width, min_idle, first) + (close ? FRAME_OVERHEAD + min_idle : 0);
+    // The lower bound takes a close frame for close_prev, for one sent and for the first line after a BIST, at the
+    // larger of MIN_IDLE now and at the post, so that it holds under the credit rules of releases 1.2 and 1.3.
+    debit_idle = (record.posted_min_idle > min_idle) ? record.posted_min_idle : min_idle;
+    cost = line_cycles(record.width, debit_idle, first) + ((close || close_sent || record.bist_first) ? FRAME_OVERHEAD + debit_idle : 0);
     credit_low[source] -= cost;
+    account_debit(source, record, first, close_sent);
     sent_cost[source] += line_cycles(record.width, min_idle, first);
     for (int position = 0; position < edf_source.size(); position++) begin
       if (edf_source[position] == source) continue;
@@ -2438,7 +2454,7 @@
     wait_delivered(0, 3, 30000);
     drain(20000);
     note("the next container closes the one that lost its last line");
-    send_line(0, 640, 1'b1, 800);
+    send_line_alone(0, 640, 1'b1, 800, "line after a lost last line");
     send_line(0, 640, 1'b0, 800);
     drain(20000);
     check_counters(0, 1);
@@ -2494,6 +2510,17 @@
     wait_source(source);
   endtask
 
+  // send one line with CREDIT read around it, once the link has nothing left to send
+  task automatic send_line_alone(int source, int pixels, bit with_sof, int period, string label);
+    int delivered;
+    drain(20000);
+    open_debit_window(3000);
+    delivered = delivered_count[source];
+    send_line(source, pixels, with_sof, period);
+    wait_delivered(source, delivered + 1, 5000);
+    close_debit_window(label, 1'b0);
+  endtask
+
   task automatic test_container_edges();
     watchdog_ns = 900000.0;
     power_on_reset();
@@ -2511,7 +2538,8 @@
     queue_line(1, 64, 1'b1, 600);
     queue_line(1, 64, 1'b0, 600);
     queue_line(1, 10, 1'b0, 600);
-    queue_line(1, 64, 1'b1, 600);
+    wait_source(1);
+    send_line_alone(1, 64, 1'b1, 600, "line after a short last line");
     queue_line(1, 69, 1'b0, 600);
     queue_line(1, 64, 1'b0, 600);
     wait_source(1);
@@ -2525,7 +2553,9 @@
     note("a short container and a line beyond the active height");
     send_line(1, 64, 1'b1, 600);
     send_line(1, 64, 1'b0, 600);
-    edge_stream_full(1, 3);
+    send_line_alone(1, 64, 1'b1, 600, "line after a short container");
+    send_line(1, 64, 1'b0, 600);
+    send_line(1, 64, 1'b0, 600);
     edge_stream_full(1, 4);
     edge_stream_full(1, 3);
     drain(20000);
@@ -2549,12 +2579,17 @@
     wait_delivered(2, 3, 20000);
     wait_delivered(3, 3, 20000);
     wait_link(RELEASE_MARGIN + 100);
+    send_line_alone(3, 64, 1'b1, 600, "line after a dropped last line");
     fork
       begin
         send_line(2, 64, 1'b0, 600);
         send_line(2, 64, 1'b0, 600);
       end
-      edge_stream_full(3, 4);
+      begin
+        send_line(3, 64, 1'b0, 600);
+        send_line(3, 64, 1'b0, 600);
+        send_line(3, 64, 1'b0, 600);
+      end
     join
     drain(20000);
     check_counters(2, 1);
@@ -2946,33 +2981,50 @@
   typedef enum int {
     PHASE_UNSENT,
     PHASE_LAST_QUEUED,
-    PHASE_LINES_TO_COME
+    PHASE_LINES_TO_COME,
+    PHASE_NEXT_STARTED,
+    PHASE_NEXT_DISABLED,
+    PHASE_SENT_DISABLED
   } container_phase_t;
 
   container_phase_t bist_phase [NUM_SOURCES];
 
   // close frames due after the BIST: only a container that the port holds open gets one
   function automatic int closes_due(container_phase_t phase);
-    return (phase == PHASE_UNSENT) ? 0 : 1;
+    return (phase == PHASE_UNSENT || phase == PHASE_SENT_DISABLED) ? 0 : 1;
   endfunction
 
   // show each source's current container as the BIST starts, and fail one that missed its phase
+  // In PHASE_NEXT_STARTED the container shown is the one before the newest, which has only a line being written.
   function automatic int check_phase(int source);
     int container;
     int posted;
     int sent;
     int writing;
+    int next_posted;
+    int next_writing;
     bit last_posted;
+    bit disabled;
     bit reached;
     line_record_t record;
     container = container_count[source] - 1;
+    if (bist_phase[source] == PHASE_NEXT_STARTED) container--;
     posted = 0;
     sent = 0;
     writing = 0;
+    next_posted = 0;
+    next_writing = 0;
     last_posted = 1'b0;
+    disabled = (pix_enable[source] == 0) && !taken[source];
     for (int position = 0; position < line_count[source]; position++) begin
       record = lines[source][position];
-      if (record.epoch != reset_epoch || record.container != container) continue;
+      if (record.epoch != reset_epoch) continue;
+      if (record.container > container) begin
+        next_posted += int'(record.status == LINE_COMPLETE);
+        next_writing += int'(record.status == LINE_OPEN);
+        continue;
+      end
+      if (record.container != container) continue;
       if (record.status == LINE_OPEN) writing++;
       if (record.status != LINE_COMPLETE) continue;
       posted++;
@@ -2982,11 +3034,14 @@
     case (bist_phase[source])
       PHASE_UNSENT: reached = posted > 0 && sent == 0;
       PHASE_LAST_QUEUED: reached = sent > 0 && last_posted && posted > sent;
+      PHASE_NEXT_STARTED: reached = sent > 0 && last_posted && posted > sent && next_posted == 0 && next_writing > 0;
+      PHASE_NEXT_DISABLED: reached = sent > 0 && last_posted && posted > sent && disabled;
+      PHASE_SENT_DISABLED: reached = last_posted && posted == sent && disabled;
       default: reached = sent > 0 && (containers[source][container].lines_started < containers[source][container].height || writing > 0);
     endcase
-    note($sformatf("source %0d at %s: %0d of %0d lines started, %0d being written, %0d posted, %0d sent, %0d queued, last line %0s",
+    note($sformatf("source %0d at %s: %0d of %0d lines started, %0d being written, %0d posted, %0d sent, %0d queued, last line %0s; next container %0d posted, %0d being written; %0s",
                    source, bist_phase[source].name(), containers[source][container].lines_started, containers[source][container].height,
-                   writing, posted, sent, posted - sent, last_posted ? "posted" : "not posted"));
+                   writing, posted, sent, posted - sent, last_posted ? "posted" : "not posted", next_posted, next_writing, disabled ? "disabled" : "enabled"));
     if (!reached) fail($sformatf("source %0d is not at %s when the BIST starts", source, bist_phase[source].name()));
     return posted - sent;
   endfunction
@@ -3020,47 +3075,131 @@
     hold_until = link_cycle + 50;
   endtask
 
-  // the first line after the BIST carries close_prev in cases a and c, but not in case b
-  function automatic bit close_prev_due(container_phase_t phase);
-    return (phase == PHASE_LAST_QUEUED) ? 1'b0 : 1'b1;
+  // debit windows
+  // Every CREDIT is read before a run of lines and again after it, with no refill between the reads. A close
+  // frame sent must be debited 9 + MIN_IDLE at the MIN_IDLE of its line's post. The source's first line after a
+  // BIST is debited a close frame whether or not the port sends one, because every abort sets the close flag.
+  // A MIN_IDLE raise may leave each waiting line short by 3 x the increase.
+  longint window_refill = 0;
+  logic [31:0] window_credit [NUM_SOURCES];
+  int window_lines [NUM_SOURCES];
+  int window_closes [NUM_SOURCES];
+  int window_monitor_closes [NUM_SOURCES];
+  int window_due [NUM_SOURCES];
+  int window_unsent_close [NUM_SOURCES];
+  int window_port_cycles [NUM_SOURCES];
+  int window_shortfall [NUM_SOURCES];
+
+  // add a picked line: what its source must or may be debited, and what the port sent for it
+  function automatic void account_debit(int source, line_record_t record, bit first, bit close_sent);
+    int posted_close;
+    posted_close = FRAME_OVERHEAD + record.posted_min_idle;
+    window_lines[source]++;
+    window_closes[source] += int'(close_sent);
+    window_due[source] += line_cycles(record.width, record.posted_min_idle, first) + (close_sent ? posted_close : 0);
+    if (record.bist_first && !close_sent) window_unsent_close[source] += posted_close;
+    window_port_cycles[source] += line_cycles(record.width, min_idle, first) + (close_sent ? FRAME_OVERHEAD + min_idle : 0);
+    if (min_idle > record.posted_min_idle) window_shortfall[source] += 3 * (min_idle - record.posted_min_idle);
   endfunction
 
-  // send a source's first line after the BIST alone, and check its debit from CREDIT read before and after it
-  task automatic check_first_debit(int source, int closes_before [NUM_SOURCES]);
-    logic [31:0] credit_before;
-    logic [31:0] credit_after;
+  // wait past a refill due within `span` cycles, then read every CREDIT
+  task automatic open_debit_window(int span);
     longint refill;
-    longint start;
-    int delivered;
+    if (next_refill - REFILL_SLACK < link_cycle + span) begin
+      refill = next_refill;
+      while (link_cycle < refill + 16) @(posedge clk_link);
+    end
+    window_refill = next_refill - REFILL_SLACK;
+    for (int source = 0; source < NUM_SOURCES; source++) begin
+      window_lines[source] = 0;
+      window_closes[source] = 0;
+      window_monitor_closes[source] = close_frames_seen[source];
+      window_due[source] = 0;
+      window_unsent_close[source] = 0;
+      window_port_cycles[source] = 0;
+      window_shortfall[source] = 0;
+    end
+    for (int source = 0; source < NUM_SOURCES; source++) csr_read(source_register(source, SRC_CREDIT), window_credit[source]);
+  endtask
+
+  // read every CREDIT again and hold each debit to the lines and close frames that left the port
+  task automatic close_debit_window(string label, bit with_phase = 1'b1);
+    logic [31:0] credit;
     int debit;
-    int cost;
+    int expected;
     int closes;
-    bit close_prev;
+    int shortfall;
+    string name;
+    for (int source = 0; source < NUM_SOURCES; source++) begin
+      csr_read(source_register(source, SRC_CREDIT), credit);
+      debit = signed_credit(window_credit[source]) - signed_credit(credit);
+      closes = close_frames_seen[source] - window_monitor_closes[source];
+      shortfall = window_port_cycles[source] - debit;
+      name = with_phase ? $sformatf("%s, source %0d at %s", label, source, bist_phase[source].name()) : $sformatf("%s, source %0d", label, source);
+      if (window_lines[source] > 0 || debit != 0) begin
+        note($sformatf("%s: CREDIT %0d to %0d, debit %0d; sent %0d cycles with lines %0d and close frames %0d; due %0d, unsent close frame %0d, raise allowance %0d",
+                       name, signed_credit(window_credit[source]), signed_credit(credit), debit, window_port_cycles[source], window_lines[source],
+                       closes, window_due[source], window_unsent_close[source], window_shortfall[source]));
+      end
 
-    // Wait past a refill due within the next 3,000 cycles, so that between the reads only the debit moves CREDIT.
-    // The ceiling applies only at a refill, so a credit at the ceiling is then read exactly.
-    if (next_refill - REFILL_SLACK < link_cycle + 3000) begin
-      refill = next_refill;
-      while (link_cycle < refill + 16) @(posedge clk_link);
+      // count close frames at the port
+      if (closes != window_closes[source]) begin
+        fail($sformatf("%s: the container monitor saw %0d close frames, the scoreboard %0d", name, closes, window_closes[source]));
+      end
+
+      // check the debit of every close frame sent, and of the unsent one on the first line after a BIST
+      expected = window_due[source] + window_unsent_close[source];
+      if (debit < expected) begin
+        fail($sformatf("%s: debited %0d cycles, short of the %0d due (close frames sent %0d, unsent close frame after the BIST %0d)",
+                       name, debit, expected, closes, window_unsent_close[source]));
+      end else if (debit != expected) begin
+        fail($sformatf("%s: debited %0d cycles, expected %0d", name, debit, expected));
+      end
+
+      // check the under-debit left by a MIN_IDLE raise
+      if (shortfall > window_shortfall[source]) begin
+        fail($sformatf("%s: the port sent %0d cycles, %0d more than debited, and the MIN_IDLE raise allows %0d", name, window_port_cycles[source], shortfall, window_shortfall[source]));
+      end
     end
-    refill = next_refill - REFILL_SLACK;
+    if (link_cycle + 16 >= window_refill) fail($sformatf("%s: a refill may fall between the reads of CREDIT", label));
+  endtask
 
-    start = link_cycle;
-    delivered = delivered_count[source];
-    csr_read(source_register(source, SRC_CREDIT), credit_before);
-    send_line(source, 64, 1'b1, 300);
-    wait_delivered(source, delivered + 1, 5000);
-    csr_read(source_register(source, SRC_CREDIT), credit_after);
-    if (link_cycle + 16 >= refill) fail($sformatf("source %0d: a refill may fall between the reads of CREDIT", source));
+  // send each source's first line after the BIST alone, with CREDIT read around it
+  task automatic send_first_lines_alone();
+    int delivered;
+    note("each source sends its first line alone, with CREDIT read around it");
+    for (int source = 0; source < NUM_SOURCES; source++) begin
+      open_debit_window(3000);
+      delivered = delivered_count[source];
+      send_line(source, 64, 1'b1, 300);
+      wait_delivered(source, delivered + 1, 5000);
+      close_debit_window("first line alone");
+    end
+  endtask
+
+  // post every source's first line after the BIST with the link disabled, and raise MIN_IDLE before they leave
+  task automatic send_first_lines_raised(int posted_idle, int raised_idle);
+    int delivered [NUM_SOURCES];
+    note($sformatf("each source posts its first line at MIN_IDLE %0d with the link disabled; MIN_IDLE is raised to %0d before they leave", posted_idle, raised_idle));
+    set_link(1'b0);
+    csr_write(REG_MIN_IDLE, posted_idle);
+    for (int source = 0; source < NUM_SOURCES; source++) delivered[source] = delivered_count[source];
+    fork
+      send_line(0, 64, 1'b1, 300);
+      send_line(1, 64, 1'b1, 300);
+      send_line(2, 64, 1'b1, 300);
+      send_line(3, 64, 1'b1, 300);
+      send_line(4, 64, 1'b1, 300);
+    join
+    wait_link(POST_MARGIN + 100);
+    csr_expect(REG_TABLE_STATUS, 2 * NUM_SOURCES, "TABLE_STATUS with every first line queued", 32'h0000003F);
 
-    // compare the debit with the line's cost, which follows close_prev and not the close frame
-    close_prev = close_prev_due(bist_phase[source]);
-    cost = line_cycles(64, min_idle, 1'b1) + (close_prev ? FRAME_OVERHEAD + min_idle : 0);
-    debit = signed_credit(credit_before) - signed_credit(credit_after);
-    closes = close_frames_seen[source] - closes_before[source];
-    note($sformatf("source %0d at %s: CREDIT %0d before its first line and %0d after, debit %0d cycles, cost %0d, close_prev %0d, %0d close frames sent, %0d cycles between the reads",
-                   source, bist_phase[source].name(), signed_credit(credit_before), signed_credit(credit_after), debit, cost, close_prev, closes, link_cycle - start));
-    if (debit != cost) fail($sformatf("source %0d at %s: first line after the BIST debited %0d cycles, expected %0d", source, bist_phase[source].name(), debit, cost));
+    open_debit_window(3000);
+    csr_write(REG_MIN_IDLE, raised_idle);
+    csr_expect(REG_MIN_IDLE, raised_idle, "MIN_IDLE");
+    set_link(1'b1);
+    for (int source = 0; source < NUM_SOURCES; source++) wait_delivered(source, delivered[source] + 1, 5000);
+    close_debit_window("first lines across the raise");
   endtask
 
   // the rest of a container whose first line has been sent
@@ -3069,13 +3208,13 @@
     wait_source(source);
   endtask
 
-  // a whole container on every source after the BIST, then the close frames counted per source
-  task automatic resume_containers(int height [NUM_SOURCES], int closes_before [NUM_SOURCES]);
+  // the rest of every source's container in one debit window, then the close frames counted per source
+  task automatic finish_containers(int height [NUM_SOURCES], int closes_before [NUM_SOURCES]);
+    int delivered [NUM_SOURCES];
     int closes;
-    note("each source sends its first line alone, with CREDIT read around it");
-    for (int source = 0; source < NUM_SOURCES; source++) check_first_debit(source, closes_before);
-
     note("every source sends the rest of its container");
+    open_debit_window(4000);
+    for (int source = 0; source < NUM_SOURCES; source++) delivered[source] = delivered_count[source];
     fork
       send_container_rest(0, height[0]);
       send_container_rest(1, height[1]);
@@ -3083,6 +3222,9 @@
       send_container_rest(3, height[3]);
       send_container_rest(4, height[4]);
     join
+    for (int source = 0; source < NUM_SOURCES; source++) wait_delivered(source, delivered[source] + height[source] - 1, 5000);
+    close_debit_window("rest of the containers");
+
     drain(20000);
     for (int source = 0; source < NUM_SOURCES; source++) begin
       closes = close_frames_seen[source] - closes_before[source];
@@ -3095,8 +3237,76 @@
     end
   endtask
 
+  // lines of a new container on one source, the first with sof
+  task automatic send_lines(int source, int count, bit with_sof);
+    for (int line = 0; line < count; line++) queue_line(source, 64, with_sof && line == 0, 300);
+    wait_source(source);
+  endtask
+
+  // Each source sends `sent` lines of a new container with the link enabled, then posts `queued` more with
+  // the link disabled, and a BIST starts with every source in its phase.
+  task automatic cut_containers(int sent [NUM_SOURCES], int queued [NUM_SOURCES], output int closes_before [NUM_SOURCES]);
+    int delivered [NUM_SOURCES];
+    int waiting;
+    for (int source = 0; source < NUM_SOURCES; source++) delivered[source] = delivered_count[source];
+    set_link(1'b1);
+    fork
+      send_lines(0, sent[0], 1'b1);
+      send_lines(1, sent[1], 1'b1);
+      send_lines(2, sent[2], 1'b1);
+      send_lines(3, sent[3], 1'b1);
+      send_lines(4, sent[4], 1'b1);
+    join
+    for (int source = 0; source < NUM_SOURCES; source++) wait_delivered(source, delivered[source] + sent[source], 5000);
+
+    set_link(1'b0);
+    fork
+      send_lines(0, queued[0], sent[0] == 0);
+      send_lines(1, queued[1], sent[1] == 0);
+      send_lines(2, queued[2], sent[2] == 0);
+      send_lines(3, queued[3], sent[3] == 0);
+      send_lines(4, queued[4], sent[4] == 0);
+    join
+    wait_link(POST_MARGIN + 100);
+    start_next_containers();
+
+    waiting = 0;
+    for (int source = 0; source < NUM_SOURCES; source++) waiting += check_phase(source);
+    csr_expect(REG_TABLE_STATUS, 2 * waiting, "TABLE_STATUS before the second BIST", 32'h0000003F);
+    for (int source = 0; source < NUM_SOURCES; source++) closes_before[source] = close_frames_seen[source];
+    bist_discarding_queue();
+
+    // enable the sources again
+    for (int source = 0; source < NUM_SOURCES; source++) begin
+      if (bist_phase[source] == PHASE_NEXT_DISABLED || bist_phase[source] == PHASE_SENT_DISABLED) post_source_write(source, SRC_CONTROL, 1);
+    end
+    axi_sync();
+    settle();
+  endtask
+
+  // Bring the sources whose phase lies past their next sof there: a line with sof left in mid-line, or a
+  // disable that the next sof applies, so that the line with that sof is ignored.
+  task automatic start_next_containers();
+    for (int source = 0; source < NUM_SOURCES; source++) begin
+      if (bist_phase[source] == PHASE_NEXT_DISABLED || bist_phase[source] == PHASE_SENT_DISABLED) post_source_write(source, SRC_CONTROL, 0);
+    end
+    axi_sync();
+    settle();
+    for (int source = 0; source < NUM_SOURCES; source++) begin
+      case (bist_phase[source])
+        PHASE_NEXT_STARTED: send_partial_line(source, 40, 1'b1);
+        PHASE_NEXT_DISABLED, PHASE_SENT_DISABLED: send_line(source, 64, 1'b1, 300);
+        default: ;
+      endcase
+    end
+    wait_link(POST_MARGIN + 100);
+  endtask
+
   // BIST with the link disabled: sources 0 and 1 post two of four lines and send none, sources 2
-  // and 3 send their first line and post the rest, and source 4 sends two of four and posts a third
+  // and 3 send their first line and post the rest, and source 4 sends two of four and posts a third.
+  // A second BIST comes with the last line of sources 0 to 2 queued, after source 0 has started its next
+  // container and source 2 was disabled at its next sof. Source 3 has sent its whole container and was disabled
+  // at its next sof, and source 4 has sent none. Their first lines after it wait across a MIN_IDLE raise from 6 to 12.
   task automatic test_bist_containers();
     int height [NUM_SOURCES];
     int closes_before [NUM_SOURCES];
@@ -3156,12 +3366,21 @@
     bist_discarding_queue();
 
     set_link(1'b1);
-    resume_containers(height, closes_before);
+    send_first_lines_alone();
+    finish_containers(height, closes_before);
+
+    note("second BIST with the link disabled: sources 0 to 2 have their last line queued, source 0 has started its next container, sources 2 and 3 were disabled at their next sof, source 4 has two lines and none sent");
+    bist_phase = '{PHASE_NEXT_STARTED, PHASE_LAST_QUEUED, PHASE_NEXT_DISABLED, PHASE_SENT_DISABLED, PHASE_UNSENT};
+    cut_containers('{3, 1, 2, 3, 0}, '{1, 3, 1, 0, 2}, closes_before);
+    send_first_lines_raised(6, 12);
+    finish_containers(height, closes_before);
   endtask
 
   // BIST at MIN_IDLE 12 with a line on the link: sources 0 and 1 send their first line and post
   // the rest, source 2 posts one line, source 3 posts one and stops in mid-line in the next, and
-  // source 4 has its second line on the link and two still to come
+  // source 4 has its second line on the link and two still to come. A second BIST cuts sources 2
+  // to 4 with their last line queued, source 0 with a line to come and source 1 with none sent, and
+  // their first lines after it wait across a MIN_IDLE raise from 9 to 12.
   task automatic test_bist_containers_idle12();
     int height [NUM_SOURCES];
     int closes_before [NUM_SOURCES];
@@ -3229,7 +3448,14 @@
     bist_discarding_queue();
     if (!lines[4][flight_index].delivered || lines[4][flight_index].release_cycle == 0) fail("source 4's line on the link was not finished");
 
-    resume_containers(height, closes_before);
+    send_first_lines_alone();
+    finish_containers(height, closes_before);
+
+    note("second BIST with the link disabled: sources 2 to 4 have their last line queued, source 0 a line to come, source 1 two lines and none sent");
+    bist_phase = '{PHASE_LINES_TO_COME, PHASE_UNSENT, PHASE_LAST_QUEUED, PHASE_LAST_QUEUED, PHASE_LAST_QUEUED};
+    cut_containers('{1, 0, 2, 1, 3}, '{0, 2, 1, 3, 1}, closes_before);
+    send_first_lines_raised(9, 12);
+    finish_containers(height, closes_before);
   endtask
 
   // resets of minimum length in mid-traffic and across each crossing
