--- a/tb/pau_tb.sv
+++ b/tb/pau_tb.sv
@@ -229,6 +229,33 @@
   int           ctrl_resets_done = 0;
   bit           core_with_ctrl = 1'b0;  // rst_core_n held low until rst_ctrl_n rises
 
+  // PORT GATES
+  // Port vectors hold, from bit 9 down, pix_tready, ref_tready, dec_tvalid,
+  // rec_tvalid, cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid
+  // and cfg_irq.
+  localparam logic [9:0] PIX_TREADY  = 10'h200;
+  localparam logic [9:0] REF_TREADY  = 10'h100;
+  localparam logic [9:0] DEC_TVALID  = 10'h080;
+  localparam logic [9:0] REC_TVALID  = 10'h040;
+  localparam logic [9:0] AWREADY     = 10'h020;
+  localparam logic [9:0] WREADY      = 10'h010;
+  localparam logic [9:0] ARREADY     = 10'h008;
+  localparam logic [9:0] BVALID      = 10'h004;
+  localparam logic [9:0] RVALID      = 10'h002;
+  localparam logic [9:0] IRQ         = 10'h001;
+  localparam logic [9:0] CORE_PORTS  = 10'h3C0;
+  localparam logic [9:0] CTRL_PORTS  = 10'h03F;
+  localparam real        PIN_SAMPLE_NS = 0.01;  // after a pin moves, far from any clock edge
+  localparam int         CORE_READY_EDGES = 3;    // release 1.1, pin rise to first pix_tready
+  localparam int         CTRL_READY_EDGES = 3;    // and to first cfg_awready, in control edges
+
+  logic [9:0]   ports_at_edge = '0;     // at each falling core edge, before the pins move
+  logic [9:0]   fall_high = '0;         // outputs that must be high when their pin falls next
+  logic [9:0]   seen_drop[3] = '{default: '0};  // high before a fall, then low: core, control, both
+  logic [9:0]   seen_kept[2] = '{default: '0};  // high through the other domain's reset alone
+  int           pin_falls = 0;
+  int           release_ready_edges[2] = '{-1, -1};  // as measured at the last rise of each pin
+
   // RANDOM NUMBERS
   logic [31:0]  rng = 32'h1;
 
@@ -257,6 +284,7 @@
       failed = 1'b1;
       $display("cycle %0d: %s", cycle, message);
       $display("BENCH FAIL: %s", message);
+      $error("bench failed");
       $finish;
     end
   endfunction
@@ -483,12 +511,15 @@
   endfunction
 
   // QUIET PORTS IN RESET
-  // The synchronized reset follows the pin by two or three edges and the
-  // port registers by one more, so the window opens at the fourth edge with
-  // the pin low and closes two edges after it rises.
+  // The ready and valid outputs are gated by their domain's pin, so the window
+  // opens at the first edge with the pin low. The edge at which the pin falls
+  // is left to the pin checks below, because this step may still read the
+  // ports from before the gate has acted. The synchronized reset follows the
+  // pin by two or three edges on release, so the window closes two edges
+  // after the pin rises.
   function automatic void check_quiet();
-    bit core_quiet = (!rst_core_n && core_low_edges >= 4) || (rst_core_n && core_high_edges <= 2);
-    bit ctrl_quiet = (!rst_ctrl_n && ctrl_low_edges >= 4) || (rst_ctrl_n && ctrl_high_edges <= 2);
+    bit core_quiet = (!rst_core_n && core_low_edges >= 1) || (rst_core_n && core_high_edges <= 2);
+    bit ctrl_quiet = (!rst_ctrl_n && ctrl_low_edges >= 1) || (rst_ctrl_n && ctrl_high_edges <= 2);
     if (core_quiet) begin
       if (pix_tready !== 1'b0 || ref_tready !== 1'b0 || dec_tvalid !== 1'b0 || rec_tvalid !== 1'b0)
         fail($sformatf("core port active in reset: pix_tready %b ref_tready %b dec_tvalid %b rec_tvalid %b",
@@ -504,7 +535,79 @@
     end
   endfunction
 
+  // PORTS AT THE RESET PINS
+  // The main loop samples the ports at each falling core edge before a pin
+  // moves, and the pins move only there. Each fall is checked 10 ps later,
+  // with no clock edge in between: the domain's ready and valid outputs must
+  // be low, and those of the other domain unchanged unless its pin is low too.
+  function automatic logic [9:0] port_vector();
+    return {pix_tready, ref_tready, dec_tvalid, rec_tvalid, cfg_awready, cfg_wready, cfg_arready, cfg_bvalid,
+            cfg_rvalid, cfg_irq};
+  endfunction
+
+  function automatic string port_names(logic [9:0] ports);
+    string names[10] = '{"cfg_irq", "cfg_rvalid", "cfg_bvalid", "cfg_arready", "cfg_wready", "cfg_awready",
+                         "rec_tvalid", "dec_tvalid", "ref_tready", "pix_tready"};
+    string list = "";
+    for (int i = 9; i >= 0; i--)
+      if (ports[i] !== 1'b0)
+        list = {list, list.len() > 0 ? " " : "", names[i]};
+    return list.len() > 0 ? list : "none";
+  endfunction
+
+  task automatic check_pin_fall(bit core);
+    logic [9:0] at_edge = ports_at_edge;
+    logic [9:0] own = core ? CORE_PORTS : CTRL_PORTS;
+    string      pin = core ? "rst_core_n" : "rst_ctrl_n";
+    logic [9:0] sampled;
+    bit         both;
+    #(PIN_SAMPLE_NS);
+    sampled = port_vector();
+    both = !rst_core_n && !rst_ctrl_n;
+    pin_falls++;
+    if ((sampled & own) !== '0)
+      fail($sformatf("%s fell and %s did not fall with it", pin, port_names(sampled & own)));
+    if (!both && (sampled & ~own) !== (at_edge & ~own))
+      fail($sformatf("%s fell alone and %s moved", pin, port_names((sampled ^ at_edge) & ~own)));
+    if ((at_edge & fall_high & own) !== (fall_high & own))
+      fail($sformatf("%s low when %s fell, so the check shows nothing", port_names(fall_high & own & ~at_edge), pin));
+    seen_drop[both ? 2 : (core ? 0 : 1)] |= at_edge & own;
+    if (!both)
+      seen_kept[core ? 0 : 1] |= at_edge & sampled & ~own;
+    fall_high &= ~own;
+  endtask
+
+  // Nothing rises with a pin: the registers are still in reset. The edges to
+  // the domain's first ready are kept for the release checks.
+  task automatic check_pin_rise(bit core);
+    logic [9:0] own = core ? CORE_PORTS : CTRL_PORTS;
+    #(PIN_SAMPLE_NS);
+    if ((port_vector() & own) !== '0)
+      fail($sformatf("%s rose with %s", core ? "rst_core_n" : "rst_ctrl_n", port_names(port_vector() & own)));
+    release_ready_edges[core ? 0 : 1] = -1;
+    for (int edge_count = 1; edge_count <= 32; edge_count++) begin
+      if (core)
+        @(posedge clk_core);
+      else
+        @(posedge clk_ctrl);
+      #(PIN_SAMPLE_NS);
+      if (core ? !rst_core_n : !rst_ctrl_n)
+        break;
+      if ((core ? pix_tready : cfg_awready) === 1'b1) begin
+        release_ready_edges[core ? 0 : 1] = edge_count;
+        break;
+      end
+    end
+  endtask
+
+  always @(negedge rst_core_n) check_pin_fall(1'b1);
+  always @(negedge rst_ctrl_n) check_pin_fall(1'b0);
+  always @(posedge rst_core_n) check_pin_rise(1'b1);
+  always @(posedge rst_ctrl_n) check_pin_rise(1'b0);
+
   // READY PACING
+  // The decimated-line and record consumers share rst_core_n and hold their
+  // ready low while it is asserted.
   function automatic void step_readies();
     dec_tready = chance(dec_ready_pct);
     if (rec_bursts && rec_burst_left == 0 && rand32() % 3000 == 0)
@@ -512,6 +615,10 @@
     if (rec_burst_left > 0)
       rec_burst_left--;
     rec_tready = (rec_hold_low || rec_burst_left > 0) ? 1'b0 : chance(rec_ready_pct);
+    if (!rst_core_n) begin
+      dec_tready = 1'b0;
+      rec_tready = 1'b0;
+    end
   endfunction
 
   // AXI4-LITE MASTER
@@ -684,6 +791,19 @@
       pix_tvalid = 1'b0;
       pix_will = 1'b0;
     end
+
+    // The pixel source shares rst_core_n and withdraws its beat while the pin
+    // is low. With the port gates, a beat that the unit takes in the edges
+    // before its synchronized reset no longer shows at the port, and a start
+    // of frame taken there would still advance the tag counter, which a core
+    // reset keeps, so the tag mirror would go wrong. A withdrawn start of frame
+    // is counted again when it is offered again.
+    if (!rst_core_n) begin
+      if (pix_tvalid && pix_tuser)
+        pix_sofs--;
+      pix_tvalid = 1'b0;
+      return;
+    end
     if (pix_tvalid)
       return;
     noise = rand32();
@@ -769,6 +889,13 @@
         ref_front_taken = 0;
       end
     end
+
+    // The agent's port toward the block shares rst_core_n. Its frames stay
+    // queued and the withdrawn beat is offered again after the reset.
+    if (!rst_core_n) begin
+      ref_tvalid = 1'b0;
+      return;
+    end
     if (ref_tvalid)
       return;
     noise = rand32();
@@ -993,6 +1120,7 @@
     cycle++;
     if (clk_ctrl)
       ctrl_edges++;
+    ports_at_edge = port_vector();
     step_resets();
     check_quiet();
     step_readies();
@@ -2208,6 +2336,354 @@
              heads_offered);
   endtask
 
+  // RESETS AT THE PORTS
+  // The tag counter takes a start of frame only when the decimator takes it
+  // from the pixel input, which pix_tready shows by rising again. A reset of
+  // one domain alone in between would leave the bench's tag mirror one off,
+  // so such a reset waits for it.
+  bit           sof_untaken = 1'b0;
+  longint       sof_cycle = 0;
+
+  always @(tick) begin
+    if (pix_will && pix_tuser) begin
+      sof_untaken = 1'b1;
+      sof_cycle = cycle;
+    end else if (sof_untaken && cycle > sof_cycle && pix_tready === 1'b1) begin
+      sof_untaken = 1'b0;
+    end
+  end
+
+  // A ready that takes a beat at the coming edge may fall there, so no such
+  // beat may be due when the pins are about to fall.
+  task automatic wait_ports_high(logic [9:0] high, bit settle_sof, string what);
+    int waited = 0;
+    while ((port_vector() & high) !== high || !clk_ctrl || ((high & PIX_TREADY) != 0 && pix_will) ||
+           ((high & REF_TREADY) != 0 && ref_will) || (settle_sof && (sof_untaken || (pix_will && pix_tuser)))) begin
+      @(tick);
+      waited++;
+      if (waited > 40000)
+        fail($sformatf("reset_ports, %s: %s never high", what, port_names(high & ~port_vector())));
+    end
+  endtask
+
+  // The pins fall at the next falling core edge, and the outputs named in
+  // high must be high there. A control output changes only at a control edge,
+  // so the request is made in the first half of a control cycle. The memory
+  // agent of these tests empties its storage with the core reset, which the
+  // integration notes allow; the stale-frame tests keep theirs.
+  task automatic drop_resets(bit core, bit ctrl, logic [9:0] high, string what);
+    string pins = core ? "core" : "control";
+    if (core && ctrl)
+      pins = "both";
+    wait_ports_high(high, core != ctrl, what);
+    $display("reset_ports: %s reset with %s high, %s", pins, port_names(high), what);
+    fall_high = high;
+    core_reset_request = core;
+    ctrl_reset_request = ctrl;
+    @(tick);
+    if (core) begin
+      ref_beats.delete();
+      ref_len_q.delete();
+      ref_front_taken = 0;
+    end
+  endtask
+
+  // A write and a read go out at the first control edge after a control
+  // reset, and the write must be taken exactly as early as in the release.
+  task automatic release_resets(bit ctrl);
+    if (ctrl) begin
+      ctrl_reset_accesses();
+      if (release_ready_edges[1] != CTRL_READY_EDGES)
+        fail($sformatf("first cfg_awready %0d control edges after rst_ctrl_n rose, expected %0d",
+                       release_ready_edges[1], CTRL_READY_EDGES));
+      reapply_config(0);
+      irq_expect = '0;
+    end
+    while (!rst_core_n)
+      @(tick);
+  endtask
+
+  // After a core reset alone, with the configuration committed, pix_tready
+  // must come back exactly as early as in the release.
+  task automatic check_core_release();
+    wait_cycles(34);
+    if (release_ready_edges[0] != CORE_READY_EDGES)
+      fail($sformatf("first pix_tready %0d core edges after rst_core_n rose, expected %0d", release_ready_edges[0],
+                     CORE_READY_EDGES));
+  endtask
+
+  task automatic hold_responses();
+    axi_ready_pct = 0;
+    wait_cycles(2);
+    offer_accesses();
+  endtask
+
+  task automatic offer_accesses();
+    while (wr_finished != wr_pushed || rd_finished != rd_pushed)
+      @(tick);
+    wr_q.push_back({4'hF, REG_VAR_THR2, 32'h0000_0400});
+    wr_pushed++;
+    rd_q.push_back(REG_CHANGE_THR);
+    rd_pushed++;
+  endtask
+
+  // The control reset alone must leave the held output high, the core reset
+  // alone and both together must drop it. Each core reset starts the case
+  // again, with its first beat offered in the first cycle after the release.
+  task automatic stream_resets(logic [9:0] port, string what);
+    wait_ports_high(port, 1'b0, what);
+    hold_sof_for_ctrl_reset();
+    drop_resets(1'b0, 1'b1, port, what);
+    release_resets(1'b1);
+    pix_sof_hold = 1'b0;
+
+    fresh_on_core_release = 1'b1;
+    drop_resets(1'b1, 1'b0, port, what);
+    release_resets(1'b0);
+    check_core_release();
+
+    fresh_on_core_release = 1'b1;
+    drop_resets(1'b1, 1'b1, port, what);
+    release_resets(1'b1);
+  endtask
+
+  task automatic test_reset_ports();
+    int kinds[6] = '{0, 1, 2, 0, 1, 2};
+    int pick;
+    int kind;
+    load_case("small");
+
+    // Idle after a whole case, pix_tready waits for a start of frame and
+    // cfg_irq shows the frame-done event. A write and a read then wait for
+    // their responses with bready and rready low.
+    start_case();
+    wait_case_done();
+    hold_responses();
+    drop_resets(1'b1, 1'b0, PIX_TREADY | BVALID | RVALID | IRQ, "idle, responses held");
+    release_resets(1'b0);
+    check_core_release();
+    drop_resets(1'b0, 1'b1, PIX_TREADY | BVALID | RVALID | IRQ, "idle, responses held");
+    axi_ready_pct = 100;
+    release_resets(1'b1);
+    start_case();
+    wait_case_done();
+    hold_responses();
+    drop_resets(1'b1, 1'b1, PIX_TREADY | BVALID | RVALID | IRQ, "idle, responses held");
+    axi_ready_pct = 100;
+    release_resets(1'b1);
+
+    // Address, data and read address ready together
+    offer_accesses();
+    drop_resets(1'b1, 1'b0, PIX_TREADY | AWREADY | WREADY | ARREADY, "write and read offered");
+    release_resets(1'b0);
+    check_core_release();
+    offer_accesses();
+    drop_resets(1'b0, 1'b1, PIX_TREADY | AWREADY | WREADY | ARREADY, "write and read offered");
+    release_resets(1'b1);
+    offer_accesses();
+    drop_resets(1'b1, 1'b1, PIX_TREADY | AWREADY | WREADY | ARREADY, "write and read offered");
+    release_resets(1'b1);
+
+    // Stream outputs held high
+    dec_ready_pct = 0;
+    start_case();
+    stream_resets(DEC_TVALID, "decimated line held by dec_tready");
+    dec_ready_pct = 100;
+    rec_hold_low = 1'b1;
+    stream_resets(REC_TVALID, "record held by rec_tready");
+    rec_hold_low = 1'b0;
+    ref_gap_pct = 100;
+    stream_resets(REF_TREADY, "reference held back by the agent");
+    ref_gap_pct = 0;
+    pix_gap_pct = 100;
+    stream_resets(PIX_TREADY, "pixels held back by the source");
+
+    // Mid-traffic, at seeded points, pacing and order of the three kinds
+    pix_gap_pct = rand_range(0, 40);
+    ref_gap_pct = rand_range(0, 40);
+    dec_ready_pct = rand_range(40, 100);
+    rec_ready_pct = rand_range(30, 100);
+    axi_ready_pct = rand_range(40, 100);
+    for (int i = 5; i > 0; i--) begin
+      pick = rand_range(0, i);
+      kind = kinds[pick];
+      kinds[pick] = kinds[i];
+      kinds[i] = kind;
+    end
+    foreach (kinds[i]) begin
+      kind = kinds[i];
+      wait_cycles(rand_range(200, 2500));
+      wr_q.push_back({4'hF, REG_VAR_THR2, 32'h0000_0400});
+      wr_pushed++;
+      rd_q.push_back(REG_STATUS);
+      rd_pushed++;
+      wait_cycles(rand_range(0, 7));
+      if (kind == 1)
+        hold_sof_for_ctrl_reset();
+      fresh_on_core_release = kind != 1;
+      drop_resets(kind != 1, kind != 0, '0, $sformatf("mid-traffic at pixel beat %0d", pix_idx));
+      release_resets(kind != 0);
+      pix_sof_hold = 1'b0;
+    end
+    wait_case_done();
+    check_idle_registers("reset_ports, case after the resets");
+
+    if (seen_drop[0] !== CORE_PORTS || seen_drop[1] !== CTRL_PORTS || seen_drop[2] !== (CORE_PORTS | CTRL_PORTS))
+      fail($sformatf("outputs never seen high at a fall: %s with the core reset, %s with the control reset, %s with both",
+                     port_names(~seen_drop[0] & CORE_PORTS), port_names(~seen_drop[1] & CTRL_PORTS),
+                     port_names(~seen_drop[2])));
+    if (seen_kept[0] !== CTRL_PORTS || seen_kept[1] !== CORE_PORTS)
+      fail($sformatf("outputs never seen high through the other domain's reset: %s, %s",
+                     port_names(~seen_kept[0] & CTRL_PORTS), port_names(~seen_kept[1] & CORE_PORTS)));
+    $display("reset_ports: %0d pin falls, every ready and valid output high before a fall of its pin alone, of both pins, and of the other pin alone",
+             pin_falls);
+    $display("reset_ports: first ready %0d core edges after rst_core_n, %0d control edges after rst_ctrl_n",
+             CORE_READY_EDGES, CTRL_READY_EDGES);
+  endtask
+
+  // START OF FRAME CUT BY A CORE RESET
+  // The tag counter advances when the decimator takes a start of frame, so a
+  // start taken on pix_ and cut by a core reset before that gets no tag.
+  logic [7:0]   dec_sof_tag = '0;       // tag of the last start of frame taken on dec_
+  int           dec_sofs = 0;
+
+  always @(tick) begin
+    if (dec_tvalid === 1'b1 && dec_tready && dec_tuser[0] && rst_core_n && core_high_edges > 2) begin
+      dec_sof_tag = dec_tuser[8:1];
+      dec_sofs++;
+    end
+  end
+
+  task automatic wait_dec_offer(string what);
+    int waited = 0;
+    while (dec_tvalid !== 1'b1) begin
+      @(tick);
+      waited++;
+      if (waited > 20000)
+        fail($sformatf("tag_cut: no beat offered on dec_ %s", what));
+    end
+  endtask
+
+  // Frame 1 of the geometry case has four beats a quarter line, more than
+  // the decimator's output buffer holds. With dec_tready low from its last
+  // quarter line on, that frame cannot close, so the decimator cannot take
+  // frame 2's start while the start waits behind pix_tready.
+  task automatic test_tag_cut();
+    int         frame_two = -1;
+    int         hold_beat;
+    int         sofs = 0;
+    int         sofs_at_cut;
+    int         waited = 0;
+    logic [7:0] last_tag;
+    logic [7:0] expected;
+
+    pix_gap_pct = 0;
+    ref_gap_pct = 0;
+    dec_ready_pct = 100;
+    rec_ready_pct = 100;
+    axi_ready_pct = 100;
+    rec_hold_low = 1'b0;
+
+    // A core reset first, so that the case's frame 0 has no reference. The
+    // agent empties its storage with it, as in reset_ports.
+    core_reset_request = 1'b1;
+    while (rst_core_n)
+      @(tick);
+    ref_beats.delete();
+    ref_len_q.delete();
+    ref_front_taken = 0;
+    while (!rst_core_n)
+      @(tick);
+    load_case("geometry");
+
+    // First dec_ beat of frame 2 and of frame 1's last quarter line
+    foreach (dec_exp[i])
+      if (dec_exp[i][128]) begin
+        sofs++;
+        if (sofs == 3) begin
+          frame_two = i;
+          break;
+        end
+      end
+    if (frame_two < 0)
+      fail("tag_cut needs a case with three frames");
+    hold_beat = frame_two - 1;
+    while (!dec_exp[hold_beat - 1][137])
+      hold_beat--;
+    if (frame_two - hold_beat < 3)
+      fail($sformatf("tag_cut: frame 1 has %0d beats a quarter line, three are needed to hold the decimator",
+                     frame_two - hold_beat));
+
+    // Frame 1 whole on pix_, its last quarter line held on dec_
+    pix_stop_frame = 2;
+    start_case();
+    while (dec_idx < hold_beat)
+      @(tick);
+    dec_ready_pct = 0;
+    while (!pix_stopped)
+      @(tick);
+    wait_dec_offer("for frame 1's last quarter line");
+    if (dec_tuser[0] || dec_tuser[8:1] !== dec_sof_tag)
+      fail($sformatf("tag_cut: held dec_ beat has tuser %h, expected a beat of the frame with tag %0d", dec_tuser,
+                     dec_sof_tag));
+    last_tag = dec_sof_tag;
+    sofs_at_cut = dec_sofs;
+
+    // Frame 2's start taken on pix_, the driver stopped behind it
+    pix_stop_beat = sof_index[2] + 1;
+    pix_stop_frame = -1;
+    pix_stopped = 1'b0;
+    while (!(pix_will && pix_tuser)) begin
+      @(tick);
+      waited++;
+      if (waited > 20000)
+        fail("tag_cut: frame 2's start of frame never taken on pix_");
+    end
+    $display("tag_cut: start of frame 2 taken on pix_ at cycle %0d, last start on dec_ had tag %0d", cycle, last_tag);
+
+    // pix_tready rises again once the decimator takes the start, so it must
+    // stay low up to the reset.
+    @(tick);
+    repeat (16) begin
+      @(tick);
+      if (pix_tready !== 1'b0)
+        fail("tag_cut: pix_tready rose before the core reset, so the decimator took the start of frame");
+    end
+    pix_run = 1'b0;
+    core_reset_request = 1'b1;
+    while (rst_core_n)
+      @(tick);
+
+    // The mirror counted the cut start at the port and gives its number back.
+    tag_count = tag_count - 8'd1;
+    number_count = number_count - 32'd1;
+    expected = last_tag + 8'd1;
+    while (!rst_core_n)
+      @(tick);
+    pix_stop_beat = -1;
+    pix_stopped = 1'b0;
+
+    // The next frame, held on dec_ until its first beat is seen
+    load_case("small");
+    start_case();
+    wait_dec_offer("after the core reset");
+    if (dec_sofs != sofs_at_cut)
+      fail($sformatf("tag_cut: %0d starts of frame taken on dec_ between the cut and the next frame",
+                     dec_sofs - sofs_at_cut));
+    if (!dec_tuser[0])
+      fail($sformatf("tag_cut: first dec_ beat after the core reset has tuser %h, not a start of frame", dec_tuser));
+    if (dec_tuser[8:1] !== expected)
+      fail($sformatf("tag_cut: frame after the cut has tag %0d on dec_, expected %0d, one more than tag %0d of the last start of frame on dec_ before the core reset",
+                     dec_tuser[8:1], expected, last_tag));
+    $display("tag_cut: frame after the cut has tag %0d on dec_", dec_tuser[8:1]);
+    dec_ready_pct = 100;
+
+    // Small's frame 0 has no reference, while the agent still offers the
+    // geometry case's frame 0.
+    wait_case_done();
+    check_idle_registers("tag_cut, case after the cut");
+  endtask
+
   // SEQUENCE
   // A run may name several tests, separated by commas, which run in turn.
   initial begin
@@ -2246,10 +2722,20 @@
         "resets":     cycle_limit += 400000;
         "stale_wrap": cycle_limit += 500000;
         "stale_many": cycle_limit += 3500000;
+        "reset_ports": cycle_limit += 200000;
         default:      cycle_limit += 300000;
       endcase
 
+    // Both pins are low from time 0, so before the first clock edge only the
+    // gates can set the ready and valid outputs. The design's assertions wait
+    // for the power-up reset, because from a random start the synchronized
+    // resets may read high for the first edges.
+    $assertoff;
+    #(PIN_SAMPLE_NS);
+    if (port_vector() !== '0)
+      fail($sformatf("at power-up with both pins low, %s not low", port_names(port_vector())));
     power_up();
+    $asserton;
     foreach (tests[i])
       case (tests[i])
         "workload":   test_workload();
@@ -2269,6 +2755,8 @@
         "ref_sof":    test_ref_sof();
         "stale_lap":  test_stale_lap();
         "stale_upper": test_stale_upper();
+        "reset_ports": test_reset_ports();
+        "tag_cut":    test_tag_cut();
         "geometry", "hd1080", "full_width", "static", "edges":
           test_case(tests[i]);
         default:      fail($sformatf("unknown test %s", tests[i]));
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -1,17 +1,21 @@
-// Checks in four states that every control output is known after both resets at their minimum length.
+// Checks in four states the gated outputs from power-up and every control output after both resets.
 `timescale 1ns/1ps
 
 module reset_x_tb;
 
   localparam int RESET_CYCLES = 8;      // minimum assertion, in cycles of the domain's own clock
   localparam int IDLE_CYCLES = 200;     // core cycles in each idle phase
+  localparam int STOPPED_SAMPLES = 40;  // samples 0.5 ns apart before the clocks start
 
   // CLOCKS
   // Both clocks change in one process, so their rising edges are aligned without a race.
+  // They start only after the power-up checks.
   logic clk_core = 1'b0;
   logic clk_ctrl = 1'b0;
+  bit   clocks_on = 1'b0;
 
   initial begin
+    wait (clocks_on);
     forever begin
       #0.5;
       clk_core = 1'b1;
@@ -125,32 +129,85 @@
     expect_known("cfg_rvalid", cfg_rvalid, cycle);
     expect_known("cfg_rresp", cfg_rresp, cycle);
     expect_known("cfg_irq", cfg_irq, cycle);
-    expect_known("scan_out", scan_out, cycle);
-    if ($isunknown({dec_tdata, rec_tdata, cfg_rdata})) begin
+
+    // On a stitched netlist scan_out shows the last register of each chain, which may be a
+    // datapath register without a reset, so it counts with the data outputs.
+    if ($isunknown({dec_tdata, rec_tdata, cfg_rdata, scan_out})) begin
       unknown_data_cycles++;
     end
   endtask
 
-  // RESETS, THEN IDLE
-  // Both pins fall at time 0 and each rises after 8 rising edges of its own clock. The
-  // outputs are then sampled at every falling core edge, first with every ready input low,
-  // so that an unknown valid cannot drain, and then with them high.
+  // RESET GATES
+  // Every ready and valid output, and cfg_irq, is the AND of its register and its domain's
+  // reset pin, so it must be 0 whenever that pin is low, from time 0 and with no clock edge.
+  int gate_failures = 0;
+  int first_gate_failure [string];
+
+  task automatic expect_low(string name, logic value, string when);
+    if (value !== 1'b0) begin
+      gate_failures++;
+      if (!first_gate_failure.exists(name)) begin
+        first_gate_failure[name] = 1;
+        $display("FAIL %s is %0b %s", name, value, when);
+      end
+    end
+  endtask
+
+  task automatic check_gates(string when);
+    if (!rst_core_n) begin
+      expect_low("pix_tready", pix_tready, when);
+      expect_low("ref_tready", ref_tready, when);
+      expect_low("dec_tvalid", dec_tvalid, when);
+      expect_low("rec_tvalid", rec_tvalid, when);
+    end
+    if (!rst_ctrl_n) begin
+      expect_low("cfg_awready", cfg_awready, when);
+      expect_low("cfg_wready", cfg_wready, when);
+      expect_low("cfg_arready", cfg_arready, when);
+      expect_low("cfg_bvalid", cfg_bvalid, when);
+      expect_low("cfg_rvalid", cfg_rvalid, when);
+      expect_low("cfg_irq", cfg_irq, when);
+    end
+  endtask
+
+  // POWER-UP, RESETS, THEN IDLE
+  // Both pins are low from time 0 and the clocks stay stopped for 20 ns. Then each pin rises
+  // after 8 rising edges of its own clock, and the gated outputs are sampled after every
+  // rising core edge while their pin is low. The outputs are then sampled at every falling
+  // core edge, first with every ready input low, so that an unknown valid cannot drain, and
+  // then with them high.
   initial begin
     int cycle;
+    int held_cycles = 0;
 
     // The design's own assertions are held off until the pins rise: from an unknown start
     // the synchronized resets are X for the first two edges, and an immediate assertion
     // behind 'if (!rst_n)' then takes the X as a failure.
     $assertoff(0, dut);
 
-    // A simulator that starts its registers at 0 would pass this bench without a test.
-    #0.25;
-    if (!$isunknown({pix_tready, ref_tready, dec_tvalid, rec_tvalid, cfg_awready, cfg_arready, cfg_bvalid, cfg_rvalid})) begin
+    for (int sample = 0; sample < STOPPED_SAMPLES; sample++) begin
+      #0.25;
+      check_gates($sformatf("at %0.2f ns with the clocks stopped", $realtime));
+      #0.25;
+    end
+
+    // A simulator that starts its registers at 0 would pass this bench without a test. The
+    // gated outputs are 0 here, so the registers are seen through outputs without a gate.
+    if (!$isunknown({dec_tuser, dec_tlast, rec_tlast, dec_tdata, rec_tdata, cfg_rdata})) begin
       $fatal(1, "RESET X FAILED: the registers do not start unknown, so the bench shows nothing");
     end
 
+    clocks_on = 1'b1;
     fork
       begin
+        while (!rst_core_n || !rst_ctrl_n) begin
+          @(posedge clk_core);
+          #0.25;
+          check_gates($sformatf("in reset at core cycle %0d", held_cycles));
+          held_cycles++;
+        end
+      end
+      begin
         repeat (RESET_CYCLES) @(posedge clk_core);
         @(negedge clk_core);
         rst_core_n = 1'b1;
@@ -173,12 +230,19 @@
       end
     end
 
-    $display("RESET data outputs (dec_tdata, rec_tdata, cfg_rdata) unknown in %0d of %0d cycles, which is allowed",
+    $display("RESET data outputs (dec_tdata, rec_tdata, cfg_rdata, scan_out) unknown in %0d of %0d cycles, which is allowed",
              unknown_data_cycles, cycle);
+    if (gate_failures) begin
+      $error("RESET X FAILED: %0d ready and valid outputs not 0 with their pin low, %0d samples",
+             first_gate_failure.num(), gate_failures);
+    end else begin
+      $display("RESET gates: 10 ready and valid outputs 0 in %0d samples with the clocks stopped and %0d core cycles in reset",
+               STOPPED_SAMPLES, held_cycles);
+    end
     if (failures) begin
       $error("RESET X FAILED: %0d unknown control outputs, %0d samples", first_failure.num(), failures);
-    end else begin
-      $display("RESET X PASSED: 16 control outputs known for %0d core cycles after both resets", cycle);
+    end else if (!gate_failures) begin
+      $display("RESET X PASSED: 15 control outputs known for %0d core cycles after both resets", cycle);
     end
     $finish;
   end
