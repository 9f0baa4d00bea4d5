diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -57,7 +57,8 @@
       "+test=ahb +seed=2",
       "+test=startup,mask,framing,stall,collision +seed=3 +subframes=33",
       "+test=resets +seed=4",
-      "+test=precharge +seed=5"
+      "+test=precharge +seed=5",
+      "+test=linkedge +seed=6"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/quagga_tb.sv b/tb/quagga_tb.sv
--- a/tb/quagga_tb.sv
+++ b/tb/quagga_tb.sv
@@ -1810,6 +1810,157 @@
     check_status("core resets");
   endtask
 
+  // LINK RESET AT THE FRAME'S END
+  // The gain-255 columns of each image invert those of the image before, so
+  // that every row of plane 15 tells consecutive frames apart.
+  task automatic next_image(ref logic [47:0] image [LEDS]);
+    logic [47:0] fresh [LEDS];
+    new_image(fresh);
+    for (int led = 0; led < LEDS; led++)
+      image[led] = ((led % COLUMNS) % 8 == 0) ? ~image[led] : fresh[led];
+  endtask
+
+  task automatic read_frame_count(output logic [15:0] count);
+    int tag;
+    ahb_push(1, HTRANS_NONSEQ, 0, ADDRESS_FRAME_COUNT, 3'd2, 0, tag);
+    ahb_wait(tag);
+    count = ahb_rdata[tag][15:0];
+  endtask
+
+  // chan_en in plane 15 of every row of the next subframe, against the image
+  // sent rather than the framer's copy
+  task automatic check_image_shown(ref logic [47:0] image [LEDS], input string what);
+    quagga_frame frame;
+    int rows_wrong;
+    frame = new(-1);
+    for (int led = 0; led < LEDS; led++)
+      frame.set_data(led, image[led]);
+    frame.store(registers);
+    rows_wrong = 0;
+    @(subframe_started);
+    for (int index = 0; index < ROWS; index++) begin
+      if (index > 0)
+        @(slot_started);
+      wait_cycles(8);
+      if (chan_en !== (frame.plane_word[row][PLANES - 1] & ~active_mask))
+        rows_wrong++;
+    end
+    if (rows_wrong > 0)
+      bench_failure("linkedge_shown", core_cycle, $sformatf("%s: plane 15 differs from it in %0d of %0d rows",
+                                                            what, rows_wrong, ROWS));
+  endtask
+
+  // One frame is shown and none waits. link_rst_n falls so that the next
+  // frame's last pixel is taken at the given edge of the reset, with pix_valid
+  // high through the reset, and the frame after it is sent once the first
+  // waits for the swap. Both are then shown in turn, and FRAME_COUNT counts
+  // both swaps.
+  task automatic link_edge_case(int last_edge, ref logic [47:0] image [LEDS]);
+    localparam int RESET_EDGES = 4;  // in LINK_RESET_MIN_NS
+    localparam int WATCH_EDGES = RESET_EDGES + 2;
+    logic [47:0] completed [LEDS];
+    bit ready [1:WATCH_EDGES];
+    bit valid [1:WATCH_EDGES];
+    logic [47:0] offered [1:WATCH_EDGES];
+    logic [15:0] frames_base;
+    logic [15:0] frames;
+    int tag;
+    string what;
+
+    what = $sformatf("frame ending at link edge %0d of the reset", last_edge);
+    completed = image;
+    next_image(completed);
+    image = completed;
+    next_image(image);
+
+    // Starting in row 1 puts the frame's end well before the swap decision
+    // in row 15, so the next subframe shows it.
+    do
+      @(slot_started);
+    while (row != 1);
+    read_frame_count(frames_base);
+    send_image(completed);
+    repeat (8)
+      send_pixel({$urandom, $urandom}, 0, 0, 0);
+
+    // fall in the link cycle before the edge that takes position FRAME_PIXELS - last_edge
+    while (!(framer.in_frame && framer.position == FRAME_PIXELS - 2 - last_edge))
+      @(negedge link_clk);
+    @(posedge link_clk);
+    #($urandom_range(1000, 19000) * 1ps);
+
+    // Each edge's inputs are read before it, clear of the clock.
+    fork
+      begin
+        link_reset_pulse(LINK_RESET_MIN_NS);
+        source_flush();
+      end
+      for (int link_edge = 1; link_edge <= WATCH_EDGES; link_edge++) begin
+        if (link_edge > 1) begin
+          @(posedge link_clk);
+          @(negedge link_clk);
+        end
+        ready[link_edge] = pix_ready === 1'b1;
+        valid[link_edge] = pix_valid === 1'b1;
+        offered[link_edge] = pix_data;
+      end
+    join
+
+    if (verbose) begin
+      string edges;
+      edges = "";
+      for (int link_edge = 1; link_edge <= WATCH_EDGES; link_edge++)
+        edges = {edges, $sformatf(" %0d%0d", valid[link_edge], ready[link_edge])};
+      $display("%s: pix_valid and pix_ready at link edges 1 to %0d:%s", what, WATCH_EDGES, edges);
+    end
+    for (int link_edge = 1; link_edge <= last_edge; link_edge++)
+      if (!(ready[link_edge] && valid[link_edge]))
+        bench_failure("linkedge_setup", core_cycle, $sformatf("%s: no pixel taken at link edge %0d", what, link_edge));
+    if (offered[last_edge] !== completed[FRAME_PIXELS - 1])
+      bench_failure("linkedge_setup", core_cycle, $sformatf("%s: that edge was offered another pixel than the last", what));
+
+    // The release passes the same synchronizer, so the logic behind the port
+    // is still in reset at the two edges after link_rst_n rises.
+    for (int link_edge = RESET_READY_LINK_EDGES + 1; link_edge <= WATCH_EDGES; link_edge++)
+      if (ready[link_edge])
+        bench_failure("linkedge_ready", core_cycle, $sformatf("%s: pix_ready high at link edge %0d after link_rst_n fell",
+                                                              what, link_edge));
+
+    // The frame is written and waits for the swap before the next is sent.
+    wait_cycles(COMPLETE_MAX_CYCLES);
+    ahb_push(1, HTRANS_NONSEQ, 0, ADDRESS_STATUS, 3'd2, 0, tag);
+    ahb_wait(tag);
+    if (ahb_rdata[tag][1] !== 1'b1)
+      bench_failure("linkedge_waiting", core_cycle, $sformatf("%s: FRAME_WAITING low before the next frame was sent", what));
+    send_image(image);
+
+    check_image_shown(completed, what);
+    check_image_shown(image, $sformatf("frame after the one ending at link edge %0d", last_edge));
+    read_frame_count(frames);
+    if (frames != frames_base + 16'd2)
+      bench_failure("linkedge_count", core_cycle, $sformatf("%s: FRAME_COUNT %0d, expected %0d",
+                                                            what, frames, frames_base + 16'd2));
+  endtask
+
+  // A frame whose last pixel is taken at the second or third edge of a link
+  // reset is kept and shown, as is one ending at the first edge.
+  task automatic test_linkedge();
+    int last_edges [3] = '{2, 3, 1};
+    logic [47:0] image [LEDS];
+    int shown_base;
+
+    bring_up(1);
+    mask_clear();
+    set_input_enable(1);
+    shown_base = shown_count();
+    new_image(image);
+    send_image(image);
+    wait_shown(shown_base + 1, 3);
+    foreach (last_edges[index])
+      link_edge_case(last_edges[index], image);
+    check_status("link edge");
+  endtask
+
   // Gain writes of the stored values and gain reads meet the pixel path's
   // gain reads of the same LED. Each write sweep passes the pixel position at
   // one LED a cycle, and the reads step through the offsets around it.
@@ -1972,8 +2123,8 @@
         start = index + 1;
       end
     foreach (tests[index])
-      if (!(tests[index] inside {"workload", "startup", "mask", "ahb", "framing", "stall", "resets", "collision",
-                                 "precharge"})) begin
+      if (!(tests[index] inside {"workload", "startup", "mask", "ahb", "framing", "stall", "resets", "linkedge",
+                                 "collision", "precharge"})) begin
         bench_failure("bench", 0, {"unknown test ", tests[index]});
         finish_run();
       end
@@ -1986,6 +2137,7 @@
         "framing": test_framing();
         "stall": test_stall();
         "resets": test_resets();
+        "linkedge": test_linkedge();
         "collision": test_collision();
         "precharge": test_precharge();
       endcase
