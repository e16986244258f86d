diff --git a/tb/aardwolf_advb_tb.sv b/tb/aardwolf_advb_tb.sv
index 01cc132..efcceb6 100644
--- a/tb/aardwolf_advb_tb.sv
+++ b/tb/aardwolf_advb_tb.sv
@@ -198,6 +198,7 @@ module aardwolf_advb_tb;
   bit walk_posted_any [NUM_SOURCES];
   bit close_flag [NUM_SOURCES];
   bit first_pending [NUM_SOURCES];
+  bit port_open [NUM_SOURCES];
   int containers_sent [NUM_SOURCES];
   longint last_deadline [NUM_SOURCES];
   int delivered_count [NUM_SOURCES];
@@ -369,6 +370,7 @@ module aardwolf_advb_tb;
       walk_posted_any[source] = 1'b0;
       close_flag[source] = 1'b0;
       first_pending[source] = 1'b0;
+      port_open[source] = 1'b0;
       containers_sent[source] = 0;
       last_deadline[source] = -(64'sd1 << 40);
       delivered_count[source] = 0;
@@ -1246,6 +1248,8 @@ module aardwolf_advb_tb;
       LINE_SHORT, LINE_ABORTED, LINE_OPEN: begin
         if (record.line == record.height - 1 && walk_posted_any[source]) close_flag[source] = 1'b1;
       end
+      // The ingest unit posted a flushed line, so its close flag counts it although the port never sent it.
+      LINE_FLUSHED: walk_posted_any[source] = 1'b1;
       default: ;
     endcase
   endfunction
@@ -1440,6 +1444,7 @@ module aardwolf_advb_tb;
     int cost;
     bit first;
     bit close;
+    bit close_frame_due;
     bit last;
     bit reported;
     line_record_t record;
@@ -1466,8 +1471,12 @@ module aardwolf_advb_tb;
     last = (record.line == record.height - 1);
 
     // close frame before the line
-    if (close && line_state != AWAIT_A) fail($sformatf("source %0d line %0d: close frame missing", source, index));
-    if (!close && line_state == AWAIT_A) fail($sformatf("source %0d line %0d: close frame not expected", source, index));
+    // It is due only while the port holds the source's container open, whatever the line's close_prev says.
+    close_frame_due = port_open[source] && (first || close);
+    if (close_frame_due && line_state != AWAIT_A) fail($sformatf("source %0d line %0d: close frame missing", source, index));
+    if (!close_frame_due && line_state == AWAIT_A) fail($sformatf("source %0d line %0d: close frame not expected", source, index));
+    if (close_frame_due) port_open[source] = 1'b0;
+    if (first) port_open[source] = 1'b1;
     if (line_state == AWAIT_A && close_source != source) fail($sformatf("close frame of source %0d followed by a line of source %0d", close_source, source));
     if (line_state == AWAIT_A && close_sequence != 8'(containers_sent[source] - 1)) begin
       fail($sformatf("close frame of source %0d has SEQ_ID %0d, expected %0d", source, close_sequence, 8'(containers_sent[source] - 1)));
@@ -1509,6 +1518,7 @@ module aardwolf_advb_tb;
     end
 
     // credit, deadline order and share
+    // The debit follows close_prev, whether or not the close frame was sent.
     cost = line_cycles(record.width, min_idle, first) + (close ? FRAME_OVERHEAD + min_idle : 0);
     credit_low[source] -= cost;
     sent_cost[source] += line_cycles(record.width, min_idle, first);
@@ -1588,6 +1598,7 @@ module aardwolf_advb_tb;
     window_end_ns.push_back($realtime + min_idle * link_period_ns);
     window_cycles.push_back(int'(cycle - line_sof_cycle) + 1 + min_idle);
 
+    if (line_last) port_open[source] = 1'b0;
     lines[source][line_index].release_cycle = cycle;
     delivered_count[source]++;
     delivered_total++;
@@ -1723,6 +1734,118 @@ module aardwolf_advb_tb;
     end
   end
 
+  // ---------------------------------------------------------------------
+  // Container monitor: each source's frames at the port form whole containers,
+  // judged from the port words alone and apart from the scoreboard
+
+  bit monitor_in_frame = 1'b0;
+  logic [31:0] monitor_sof = 32'h0;
+  longint monitor_sof_cycle = 0;
+  int monitor_words = 0;
+  logic [31:0] monitor_word4 = 32'h0;
+  logic [31:0] monitor_word5 = 32'h0;
+  bit container_open [NUM_SOURCES];
+  longint container_open_cycle [NUM_SOURCES];
+  int containers_opened [NUM_SOURCES];
+  int containers_ended [NUM_SOURCES];
+  int close_frames_seen [NUM_SOURCES];
+  int monitor_breaches = 0;
+
+  function automatic void monitor_breach(int source, string frame, string message);
+    monitor_breaches++;
+    fail($sformatf("container monitor: source %0d, %s from cycle %0d: %s", source, frame, monitor_sof_cycle, message));
+  endfunction
+
+  function automatic void monitor_reset();
+    monitor_in_frame = 1'b0;
+    for (int source = 0; source < NUM_SOURCES; source++) container_open[source] = 1'b0;
+  endfunction
+
+  function automatic void monitor_frame(logic [31:0] eof);
+    int source;
+    int line;
+    bit close;
+    string frame;
+
+    // take the source and line from header words 4 and 5
+    if (monitor_words < HEADER_WORDS + 1 || monitor_word4[31:19] != 13'h0 || monitor_word4[15:0] != 16'hFFFF || int'(monitor_word4[18:16]) >= NUM_SOURCES) begin
+      fail($sformatf("container monitor: frame from cycle %0d of %0d words names no source", monitor_sof_cycle, monitor_words));
+      monitor_breaches++;
+      return;
+    end
+    source = int'(monitor_word4[18:16]);
+    line = int'(monitor_word5[27:16]);
+    close = (line == CLOSE_LINE) || (monitor_words == HEADER_WORDS + 1);
+    if (close) frame = "close frame";
+    else frame = $sformatf("%s...%s frame %s of L=%0d", word_name(monitor_sof, K_ORDERED_SET), word_name(eof, K_ORDERED_SET), monitor_word5[0] ? "B" : "A", line);
+
+    // check the frame against the source's open container
+    if (close) begin
+      if (monitor_words != HEADER_WORDS + 1 || monitor_sof != WORD_SOFN3 || eof != WORD_EOFT) begin
+        monitor_breach(source, frame, $sformatf("%s...%s with %0d words, expected SOFn3...EOFt with the header and CRC alone", word_name(monitor_sof, K_ORDERED_SET), word_name(eof, K_ORDERED_SET), monitor_words));
+      end
+      if (!container_open[source]) monitor_breach(source, frame, "no container of the source is open");
+      close_frames_seen[source]++;
+    end else if (monitor_sof == WORD_SOFI3) begin
+      if (container_open[source]) monitor_breach(source, frame, $sformatf("the container opened at cycle %0d has had no EOFt", container_open_cycle[source]));
+      container_open[source] = 1'b1;
+      container_open_cycle[source] = monitor_sof_cycle;
+      containers_opened[source]++;
+    end else if (!container_open[source]) begin
+      monitor_breach(source, frame, "SOFn3 frame while no container of the source is open");
+    end
+    if (eof == WORD_EOFT) begin
+      if (container_open[source]) containers_ended[source]++;
+      container_open[source] = 1'b0;
+    end
+  endfunction
+
+  // A reset ends every container at the port, so the monitor forgets the open ones.
+  always @(posedge clk_link) begin : container_monitor
+    logic [31:0] word;
+    logic [3:0] flags;
+    word = pcs_txd;
+    flags = pcs_txk;
+    if (!rst_n) begin
+      monitor_reset();
+    end else if (judging && !$isunknown({word, flags})) begin
+      if (flags == K_ORDERED_SET && (word == WORD_SOFI3 || word == WORD_SOFN3)) begin
+        monitor_in_frame = 1'b1;
+        monitor_sof = word;
+        monitor_sof_cycle = link_cycle;
+        monitor_words = 0;
+      end else if (monitor_in_frame && flags == K_DATA) begin
+        if (monitor_words == 4) monitor_word4 = word;
+        if (monitor_words == 5) monitor_word5 = word;
+        monitor_words++;
+      end else if (monitor_in_frame && flags == K_ORDERED_SET && (word == WORD_EOFN || word == WORD_EOFT)) begin
+        monitor_frame(word);
+        monitor_in_frame = 1'b0;
+      end else begin
+        monitor_in_frame = 1'b0;
+      end
+    end
+  end
+
+  function automatic void monitor_summary();
+    int opened;
+    int ended;
+    int closes;
+    int open_now;
+    opened = 0;
+    ended = 0;
+    closes = 0;
+    open_now = 0;
+    for (int source = 0; source < NUM_SOURCES; source++) begin
+      opened += containers_opened[source];
+      ended += containers_ended[source];
+      closes += close_frames_seen[source];
+      open_now += int'(container_open[source]);
+    end
+    note($sformatf("container monitor: %0d containers opened, %0d ended with EOFt (%0d by close frames), %0d open at the end, %0d breaches",
+                   opened, ended, closes, open_now, monitor_breaches));
+  endfunction
+
   // ---------------------------------------------------------------------
   // Test steps
 
@@ -1841,7 +1964,8 @@ module aardwolf_advb_tb;
     wait_link(300);
     posted = 0;
     for (int position = 0; position < line_count[source]; position++) begin
-      if (lines[source][position].epoch == reset_epoch && lines[source][position].status == LINE_COMPLETE) posted++;
+      if (lines[source][position].epoch != reset_epoch) continue;
+      if (lines[source][position].status == LINE_COMPLETE || lines[source][position].status == LINE_FLUSHED) posted++;
     end
     posted -= lost_count[source];
     post_expect(source_register(source, SRC_LINES_POSTED), 32'(posted), $sformatf("LINES_POSTED[%0d]", source), 32'h0000FFFF);
@@ -1857,6 +1981,7 @@ module aardwolf_advb_tb;
   task automatic finish_run();
     resolve_remaining();
     if (line_state != AWAIT_LINE) fail("run ended inside a line");
+    monitor_summary();
     note($sformatf("%0d frames checked, %0d lines delivered (%0d %0d %0d %0d %0d), %0d exact-idle checks, %0d deadline-order checks, %0d other posts within 4 cycles of a pick",
                    frames_checked, delivered_total, delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3], delivered_count[4],
                    exact_checks, edf_checks, near_picks));
@@ -2817,6 +2942,296 @@ module aardwolf_advb_tb;
     drain(20000);
   endtask
 
+  // BISTs that cut containers at the port: each source's phase when the BIST starts
+  typedef enum int {
+    PHASE_UNSENT,
+    PHASE_LAST_QUEUED,
+    PHASE_LINES_TO_COME
+  } container_phase_t;
+
+  container_phase_t bist_phase [NUM_SOURCES];
+
+  // close frames due after the BIST: only a container that the port holds open gets one
+  function automatic int closes_due(container_phase_t phase);
+    return (phase == PHASE_UNSENT) ? 0 : 1;
+  endfunction
+
+  // show each source's current container as the BIST starts, and fail one that missed its phase
+  function automatic int check_phase(int source);
+    int container;
+    int posted;
+    int sent;
+    int writing;
+    bit last_posted;
+    bit reached;
+    line_record_t record;
+    container = container_count[source] - 1;
+    posted = 0;
+    sent = 0;
+    writing = 0;
+    last_posted = 1'b0;
+    for (int position = 0; position < line_count[source]; position++) begin
+      record = lines[source][position];
+      if (record.epoch != reset_epoch || record.container != container) continue;
+      if (record.status == LINE_OPEN) writing++;
+      if (record.status != LINE_COMPLETE) continue;
+      posted++;
+      if (record.delivered) sent++;
+      if (record.line == record.height - 1) last_posted = 1'b1;
+    end
+    case (bist_phase[source])
+      PHASE_UNSENT: reached = posted > 0 && sent == 0;
+      PHASE_LAST_QUEUED: reached = sent > 0 && last_posted && posted > sent;
+      default: reached = sent > 0 && (containers[source][container].lines_started < containers[source][container].height || writing > 0);
+    endcase
+    note($sformatf("source %0d at %s: %0d of %0d lines started, %0d being written, %0d posted, %0d sent, %0d queued, last line %0s",
+                   source, bist_phase[source].name(), containers[source][container].lines_started, containers[source][container].height,
+                   writing, posted, sent, posted - sent, last_posted ? "posted" : "not posted"));
+    if (!reached) fail($sformatf("source %0d is not at %s when the BIST starts", source, bist_phase[source].name()));
+    return posted - sent;
+  endfunction
+
+  // start a BIST with lines queued, the model discarding them, and wait for its end
+  task automatic bist_discarding_queue();
+    logic [31:0] status;
+    longint start;
+    int frames_before;
+    bist_active = 1'b1;
+    for (int source = 0; source < NUM_SOURCES; source++) begin
+      for (int position = walk_index[source]; position < line_count[source]; position++) begin
+        if (lines[source][position].epoch == reset_epoch && lines[source][position].status == LINE_COMPLETE && !lines[source][position].delivered) begin
+          lines[source][position].status = LINE_FLUSHED;
+        end
+      end
+    end
+    model_bist_abort();
+    frames_before = lines_on_port;
+    csr_write(REG_BIST_CONTROL, 1);
+    start = link_cycle;
+    do begin
+      wait_link(512);
+      csr_read(REG_BIST_STATUS, status);
+    end while (status[0] && link_cycle - start < 40000);
+    if (status[2:0] != 3'b010) fail($sformatf("BIST_STATUS is %03b after %0d link cycles, expected done without fail", status[2:0], link_cycle - start));
+    csr_expect(REG_TABLE_STATUS, 0, "TABLE_STATUS after the BIST", 32'h0000003F);
+    if (lines_on_port != frames_before) fail($sformatf("%0d lines started during the BIST", lines_on_port - frames_before));
+    note($sformatf("BIST done after about %0d link cycles", link_cycle - start));
+    bist_active = 1'b0;
+    hold_until = link_cycle + 50;
+  endtask
+
+  // the first line after the BIST carries close_prev in cases a and c, but not in case b
+  function automatic bit close_prev_due(container_phase_t phase);
+    return (phase == PHASE_LAST_QUEUED) ? 1'b0 : 1'b1;
+  endfunction
+
+  // send a source's first line after the BIST alone, and check its debit from CREDIT read before and after it
+  task automatic check_first_debit(int source, int closes_before [NUM_SOURCES]);
+    logic [31:0] credit_before;
+    logic [31:0] credit_after;
+    longint refill;
+    longint start;
+    int delivered;
+    int debit;
+    int cost;
+    int closes;
+    bit close_prev;
+
+    // Wait past a refill due within the next 3,000 cycles, so that between the reads only the debit moves CREDIT.
+    // The ceiling applies only at a refill, so a credit at the ceiling is then read exactly.
+    if (next_refill - REFILL_SLACK < link_cycle + 3000) begin
+      refill = next_refill;
+      while (link_cycle < refill + 16) @(posedge clk_link);
+    end
+    refill = next_refill - REFILL_SLACK;
+
+    start = link_cycle;
+    delivered = delivered_count[source];
+    csr_read(source_register(source, SRC_CREDIT), credit_before);
+    send_line(source, 64, 1'b1, 300);
+    wait_delivered(source, delivered + 1, 5000);
+    csr_read(source_register(source, SRC_CREDIT), credit_after);
+    if (link_cycle + 16 >= refill) fail($sformatf("source %0d: a refill may fall between the reads of CREDIT", source));
+
+    // compare the debit with the line's cost, which follows close_prev and not the close frame
+    close_prev = close_prev_due(bist_phase[source]);
+    cost = line_cycles(64, min_idle, 1'b1) + (close_prev ? FRAME_OVERHEAD + min_idle : 0);
+    debit = signed_credit(credit_before) - signed_credit(credit_after);
+    closes = close_frames_seen[source] - closes_before[source];
+    note($sformatf("source %0d at %s: CREDIT %0d before its first line and %0d after, debit %0d cycles, cost %0d, close_prev %0d, %0d close frames sent, %0d cycles between the reads",
+                   source, bist_phase[source].name(), signed_credit(credit_before), signed_credit(credit_after), debit, cost, close_prev, closes, link_cycle - start));
+    if (debit != cost) fail($sformatf("source %0d at %s: first line after the BIST debited %0d cycles, expected %0d", source, bist_phase[source].name(), debit, cost));
+  endtask
+
+  // the rest of a container whose first line has been sent
+  task automatic send_container_rest(int source, int height);
+    for (int line = 1; line < height; line++) queue_line(source, 64, 1'b0, 300);
+    wait_source(source);
+  endtask
+
+  // a whole container on every source after the BIST, then the close frames counted per source
+  task automatic resume_containers(int height [NUM_SOURCES], int closes_before [NUM_SOURCES]);
+    int closes;
+    note("each source sends its first line alone, with CREDIT read around it");
+    for (int source = 0; source < NUM_SOURCES; source++) check_first_debit(source, closes_before);
+
+    note("every source sends the rest of its container");
+    fork
+      send_container_rest(0, height[0]);
+      send_container_rest(1, height[1]);
+      send_container_rest(2, height[2]);
+      send_container_rest(3, height[3]);
+      send_container_rest(4, height[4]);
+    join
+    drain(20000);
+    for (int source = 0; source < NUM_SOURCES; source++) begin
+      closes = close_frames_seen[source] - closes_before[source];
+      note($sformatf("source %0d at %s: %0d close frames after the BIST, %0d due", source, bist_phase[source].name(), closes, closes_due(bist_phase[source])));
+      if (closes != closes_due(bist_phase[source])) begin
+        fail($sformatf("source %0d at %s: %0d close frames after the BIST, expected %0d", source, bist_phase[source].name(), closes, closes_due(bist_phase[source])));
+      end
+      if (container_open[source]) fail($sformatf("source %0d: its new container is still open at the port", source));
+      check_counters(source, 0);
+    end
+  endtask
+
+  // BIST with the link disabled: sources 0 and 1 post two of four lines and send none, sources 2
+  // and 3 send their first line and post the rest, and source 4 sends two of four and posts a third
+  task automatic test_bist_containers();
+    int height [NUM_SOURCES];
+    int closes_before [NUM_SOURCES];
+    int queued;
+    watchdog_ns = 700000.0;
+    height = '{4, 4, 3, 3, 4};
+    bist_phase = '{PHASE_UNSENT, PHASE_UNSENT, PHASE_LAST_QUEUED, PHASE_LAST_QUEUED, PHASE_LINES_TO_COME};
+    power_on_reset();
+    check_id();
+    set_identifiers();
+    for (int source = 0; source < NUM_SOURCES; source++) post_configure(source, 64, height[source], 5440);
+    axi_sync();
+    set_link(1'b1);
+    settle();
+
+    note("first lines sent on sources 2 to 4");
+    fork
+      send_line(2, 64, 1'b1, 300);
+      send_line(3, 64, 1'b1, 300);
+      begin
+        send_line(4, 64, 1'b1, 300);
+        send_line(4, 64, 1'b0, 300);
+      end
+    join
+    wait_delivered(2, 1, 5000);
+    wait_delivered(3, 1, 5000);
+    wait_delivered(4, 2, 5000);
+
+    note("link disabled; lines queue on every source");
+    set_link(1'b0);
+    fork
+      begin
+        send_line(0, 64, 1'b1, 300);
+        send_line(0, 64, 1'b0, 300);
+      end
+      begin
+        send_line(1, 64, 1'b1, 300);
+        send_line(1, 64, 1'b0, 300);
+      end
+      begin
+        send_line(2, 64, 1'b0, 300);
+        send_line(2, 64, 1'b0, 300);
+      end
+      begin
+        send_line(3, 64, 1'b0, 300);
+        send_line(3, 64, 1'b0, 300);
+      end
+      send_line(4, 64, 1'b0, 300);
+    join
+    wait_link(POST_MARGIN + 100);
+
+    note("BIST started with the link idle and nine lines queued");
+    queued = 0;
+    for (int source = 0; source < NUM_SOURCES; source++) queued += check_phase(source);
+    csr_expect(REG_TABLE_STATUS, 2 * queued, "TABLE_STATUS before the BIST", 32'h0000003F);
+    for (int source = 0; source < NUM_SOURCES; source++) closes_before[source] = close_frames_seen[source];
+    bist_discarding_queue();
+
+    set_link(1'b1);
+    resume_containers(height, closes_before);
+  endtask
+
+  // BIST at MIN_IDLE 12 with a line on the link: sources 0 and 1 send their first line and post
+  // the rest, source 2 posts one line, source 3 posts one and stops in mid-line in the next, and
+  // source 4 has its second line on the link and two still to come
+  task automatic test_bist_containers_idle12();
+    int height [NUM_SOURCES];
+    int closes_before [NUM_SOURCES];
+    int period [NUM_SOURCES];
+    int queued;
+    int flight_index;
+    longint start;
+    watchdog_ns = 700000.0;
+    height = '{2, 3, 3, 4, 4};
+    period = '{20000, 20000, 20000, 20000, 400};
+    bist_phase = '{PHASE_LAST_QUEUED, PHASE_LAST_QUEUED, PHASE_UNSENT, PHASE_UNSENT, PHASE_LINES_TO_COME};
+    power_on_reset();
+    check_id();
+    set_identifiers();
+    csr_write(REG_MIN_IDLE, 12);
+    csr_expect(REG_MIN_IDLE, 12, "MIN_IDLE");
+    for (int source = 0; source < NUM_SOURCES; source++) post_configure(source, 64, height[source], period[source]);
+    axi_sync();
+    set_link(1'b1);
+    settle();
+
+    note("first lines sent on sources 0, 1 and 4");
+    fork
+      send_line(0, 64, 1'b1, 300);
+      send_line(1, 64, 1'b1, 300);
+      send_line(4, 64, 1'b1, 300);
+    join
+    wait_delivered(0, 1, 5000);
+    wait_delivered(1, 1, 5000);
+    wait_delivered(4, 1, 5000);
+
+    // Source 4's short LINE_PERIOD gives its line the earliest deadline, so it leaves first.
+    note("link disabled; lines queue, and source 3 stops in mid-line");
+    set_link(1'b0);
+    fork
+      send_line(0, 64, 1'b0, 300);
+      begin
+        send_line(1, 64, 1'b0, 300);
+        send_line(1, 64, 1'b0, 300);
+      end
+      send_line(2, 64, 1'b1, 300);
+      begin
+        send_line(3, 64, 1'b1, 300);
+        send_partial_line(3, 40, 1'b0);
+      end
+    join
+    wait_link(POST_MARGIN + 100);
+    send_line(4, 64, 1'b0, 300);
+    flight_index = line_count[4] - 1;
+    wait_link(POST_MARGIN + 100);
+    csr_expect(REG_TABLE_STATUS, 2 * 6, "TABLE_STATUS with six lines queued", 32'h0000003F);
+
+    // Start the BIST at once after frame A, so that its request reaches the scheduler before the builder asks for the next line.
+    note("link enabled; the BIST starts after frame A of source 4's line");
+    set_link(1'b1);
+    start = link_cycle;
+    while (!(line_state == AWAIT_B && line_source == 4) && link_cycle - start < 2000) @(posedge clk_link);
+    if (line_state != AWAIT_B || line_source != 4 || line_index != flight_index) begin
+      fail("source 4's line did not reach the link first");
+    end
+    queued = 0;
+    for (int source = 0; source < NUM_SOURCES; source++) queued += check_phase(source);
+    if (queued != 5) fail($sformatf("%0d lines queued when the BIST starts, expected 5", queued));
+    for (int source = 0; source < NUM_SOURCES; source++) closes_before[source] = close_frames_seen[source];
+    bist_discarding_queue();
+    if (!lines[4][flight_index].delivered || lines[4][flight_index].release_cycle == 0) fail("source 4's line on the link was not finished");
+
+    resume_containers(height, closes_before);
+  endtask
+
   // resets of minimum length in mid-traffic and across each crossing
   bit traffic_on = 1'b0;
   bit traffic_stop = 1'b0;
@@ -3004,6 +3419,8 @@ module aardwolf_advb_tb;
       "deadline_wrap": test_deadline_wrap();
       "mbist": test_mbist();
       "reset": test_reset();
+      "bist_containers": test_bist_containers();
+      "bist_containers_idle12": test_bist_containers_idle12();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
