--- a/README.rst
+++ b/README.rst
@@ -107,6 +107,12 @@
 Stimulus), counted in cycles of the run's ``clk_core`` period with the
 CTRL.SKEW in force. No run expects such a frame.
 
+The runs that neither clear the counts nor reset a link or the registers
+(``workload``, ``ready75``, ``frames24``, ``frames30``, ``skew``, ``lossa``,
+``lossb`` and ``phase``) end with a read of IRQ_STATUS. ALIGN_A and ALIGN_B
+must be set exactly for the links whose restart count in ALIGN_x bits 15:0 is
+not 0.
+
 The bench computes the CRCs from the specification's definition over the
 frames that come out and compares them with CRC_RG and CRC_B. It reads
 FRAMES before and after the CRCs and repeats the reads until both counts agree.
@@ -152,7 +158,8 @@
        count one vote error each in bits 31:16, beside the corrupted FE.
        The aligner restart counts and the lock stay unchanged. Then one BS
        at a time arrives as a valid data symbol on one lane, sixteen times
-       (see Broken BS).
+       (see Broken BS). Each must set the ALIGN bit of its own link in
+       IRQ_STATUS and not that of the other link.
    * - ``lossa``
      - Link A loses lock mid-frame four times, once in each quarter of the
        core clock period, with controls away from their defaults. The clock
@@ -205,6 +212,7 @@
        accesses every second cycle, two writes within one round, ``reg_irq``
        against IRQ_ENABLE, W1C of FRAME every second cycle while frames
        complete (no event lost, and at least one W1C at the event's edge),
+       the ALIGN_A and ALIGN_B interrupts (see Aligner restart interrupts),
        and CLEAR while code errors are counted.
    * - ``phase``
      - Both link clocks at 1.2 times the core period, and the core clock
@@ -325,6 +333,55 @@
 at about 0.35 ms of simulated time a second, and the sign-off command does
 not let the bench write a count inside the design.
 
+Aligner restart interrupts
+--------------------------
+
+IRQ_STATUS bits 7 (ALIGN_A) and 8 (ALIGN_B) are set for every aligner restart
+of their link and for nothing else. Near the end of the ``registers`` run the
+idle blanking lines are shortened to 60 ns, so that a broken BS follows soon
+after any moment, and the cases below are run on the two links. A restart is
+made by one broken BS and is seen as a step of the link's restart count.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Expected
+   * - a restart of one link
+     - its bit is set and the other link's is not, and ``reg_irq``
+       follows IRQ_ENABLE and a W1C one cycle after the write
+   * - 24 broken BSs, about 1 us apart on alternate links, under a W1C of
+       both bits every second cycle
+     - at least one ``reg_irq`` pulse for each broken BS and no more than
+       restarts, and at least one W1C at the edge of its event
+   * - CLEAR of a count of 2
+     - nothing is set
+   * - one restart after a CLEAR of a count of 1, before the next round
+     - the bit is set, although the count stays at 1
+   * - register reset after the restart was taken by a round
+     - nothing is set
+   * - restart while the register reset is held
+     - the bit is set after the reset
+   * - link reset after the restart was taken
+     - nothing is set while no restart follows the reset
+   * - restart with the count saturated at 65535
+     - the bit is set each time, three times
+
+The restart after a CLEAR is placed by trial, as in Count-based interrupts. The
+broken BS is armed 30 ns later at each try, and the try counts when the
+restart count goes from 1 to 1 with no round in between that read 0.
+
+To saturate the count, the idle lines are cut to three link cycles and every
+second BS of link A lane 0 is broken, which restarts the aligner every second
+line. The 65,550 restarts take 2.9 ms of simulated time, so the
+``registers`` run simulates 3.2 ms. The count cannot be written from the
+bench, because the sign-off command does not let the bench reach inside the
+design.
+
+Two cases are not covered. A restart that a round takes while a register
+reset interrupts it, and one not yet taken when a link reset asserts, are
+lost with the reset. The bench cannot time either from the ports.
+
 Expectations beyond the documents
 ---------------------------------
 
@@ -381,7 +438,9 @@
 ``errors`` run 0.5 s. The ``errors`` and ``overflow`` runs also pass in the
 four-state simulator. The checks of count-based interrupts add 200 us of
 simulated time and 0.5 s to the overflow run, which passes with them for
-seeds 1 to 8.
+seeds 1 to 8. With the aligner restart interrupts the twelve runs of the
+sign-off set take about 12 s together, of which the ``registers`` run takes
+6.5 s.
 
 Broken BS figures over seeds 1 to 30 (480 events), for each phase and place,
 with the aligner's group rule of commit cd74a64 and frames kept apart by the
--- a/edprx_tb.sv
+++ b/edprx_tb.sv
@@ -1165,6 +1165,7 @@
     name = $sformatf("bs_%s_%s%0d_%s", bs_phase, x ? "b" : "a", l, name);
     reg_read(x ? R_ALIGN_B : R_ALIGN_A, align_before);
     reg_read(x ? R_ALIGN_A : R_ALIGN_B, other_before);
+    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
     deadline = $realtime + 20000.0;
     while (target < 0 && $realtime < deadline) begin
       target = bs_target(x, place);
@@ -1225,6 +1226,7 @@
       fail($sformatf("%s: the other link counted %0d aligner restarts", name, other_after[15:0] - other_before[15:0]));
     if (align_after[31:16] != align_before[31:16] || other_after[31:16] != other_before[31:16])
       fail($sformatf("%s: a buffer overflow was counted", name));
+    expect_align_irq(name, x ? 2'b10 : 2'b01);
     if (rank > bs_worst_frame)
       bs_worst_frame = rank;
     if (cycles_wrong > bs_worst_cycles)
@@ -1556,7 +1558,7 @@
       reg_expect(R_CTRL_LINKB, 32'h0000_0051);
     reg_write(R_IRQ_ENABLE, 32'hFFFF_FFFF);
     repeat (2)
-      reg_expect(R_IRQ_ENABLE, 32'h0000_007F);
+      reg_expect(R_IRQ_ENABLE, 32'h0000_01FF);
     reg_write(R_IRQ_ENABLE, 32'h0);
     repeat (2)
       reg_expect(R_IRQ_ENABLE, 32'h0);
@@ -1684,6 +1686,13 @@
       fail("no FRAME event met a W1C at its edge");
     reg_write(R_IRQ_ENABLE, 32'h0);
     reg_write(R_IRQ_STATUS, 32'h7F);
+    producing = 0;
+    wait_frames_out();
+    align_interrupts();
+    add_random_frame($realtime + 1000.0 - video.offset);
+    producing = 1;
+    chk.disrupt($realtime, 2);
+    wait_recovered();
 
     // CLEAR against counting code errors on link B
     for (int i = 0; i < 8; i++) begin
@@ -2036,6 +2045,282 @@
     traffic_lines_max = 3;
   endtask
 
+  // ALIGN_A and ALIGN_B interrupts, against the restart counts in ALIGN_A and ALIGN_B
+  task automatic expect_align_irq(string name, logic [1:0] expected);
+    logic [31:0] data;
+    reg_read(R_IRQ_STATUS, data);
+    if (data[IRQ_ALIGN_B:IRQ_ALIGN_A] != expected)
+      fail($sformatf("%s: ALIGN_B and ALIGN_A read %02b in IRQ_STATUS, expected %02b", name, data[IRQ_ALIGN_B:IRQ_ALIGN_A], expected));
+  endtask
+
+  task automatic read_restarts(int x, output int count);
+    logic [31:0] data;
+    reg_read(x ? R_ALIGN_B : R_ALIGN_A, data);
+    count = data[15:0];
+  endtask
+
+  // in runs that neither clear the counts nor reset a link or the registers, a bit is set
+  // exactly for a link that has counted a restart
+  task automatic expect_align_irq_counts();
+    int count_a;
+    int count_b;
+    ns_wait(ROUNDS_NS);
+    read_restarts(0, count_a);
+    read_restarts(1, count_b);
+    expect_align_irq($sformatf("%0d and %0d aligner restarts", count_a, count_b), {count_b != 0, count_a != 0});
+  endtask
+
+  // one BS on a random lane arrives as data, once the aligner has read again
+  task automatic break_idle_bs(int x);
+    int l = place_rng.range(0, 3);
+    int done = source[x].lane[l].bs_corruptions_done;
+    ns_wait(400.0);
+    source[x].lane[l].bs_corruptions = 1;
+    while (source[x].lane[l].bs_corruptions_done == done)
+      link_wait(x, 1);
+  endtask
+
+  task automatic make_restart(int x);
+    int first_count;
+    int count;
+    real deadline;
+    read_restarts(x, first_count);
+    break_idle_bs(x);
+    deadline = $realtime + 2000.0;
+    do
+      read_restarts(x, count);
+    while (count == first_count && $realtime < deadline);
+    if (count == first_count)
+      fail($sformatf("no aligner restart of link %0d counted after a broken BS", x));
+  endtask
+
+  task automatic align_irq_follows_enable(int irq);
+    reg_write(R_IRQ_ENABLE, 32'h1 << irq);
+    if (reg_irq_seen)
+      fail("reg_irq rose in the cycle of the IRQ_ENABLE write");
+    @(posedge clk_reg);
+    if (!reg_irq_seen)
+      fail($sformatf("reg_irq not high one cycle after IRQ_ENABLE bit %0d was set", irq));
+    reg_write(R_IRQ_ENABLE, 32'h0);
+    if (!reg_irq_seen)
+      fail("reg_irq fell in the cycle of the IRQ_ENABLE write");
+    @(posedge clk_reg);
+    if (reg_irq_seen)
+      fail($sformatf("reg_irq still high one cycle after IRQ_ENABLE bit %0d was cleared", irq));
+    reg_write(R_IRQ_ENABLE, 32'h1 << irq);
+    @(posedge clk_reg);
+    reg_write(R_IRQ_STATUS, 32'h1 << irq);
+    if (!reg_irq_seen)
+      fail("reg_irq fell in the cycle of the W1C");
+    @(posedge clk_reg);
+    if (reg_irq_seen)
+      fail($sformatf("reg_irq still high one cycle after bit %0d was cleared", irq));
+    reg_write(R_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // W1C of both bits every second cycle while BSs break one at a time on alternate links, 1 us
+  // apart, so that every restart is taken by a round of its own
+  localparam int ALIGN_BREAKS = 24;
+
+  task automatic align_w1c_against_restarts();
+    int start_counts [2];
+    int end_counts [2];
+    int restarts;
+    int pulses = 0;
+    int long_pulses = 0;
+    int high_for = 0;
+    bit stop = 0;
+    logic [31:0] data;
+    read_restarts(0, start_counts[0]);
+    read_restarts(1, start_counts[1]);
+    reg_write(R_IRQ_ENABLE, ALIGN_IRQS);
+    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
+    fork
+      begin
+        for (int i = 0; i < 1500; i++) begin
+          reg_write(R_IRQ_STATUS, ALIGN_IRQS);
+          if (i % 16 == 15)
+            @(posedge clk_reg);
+        end
+        stop = 1;
+      end
+      begin
+        while (!stop) begin
+          @(posedge clk_reg);
+          if (reg_irq_seen)
+            high_for++;
+          else if (high_for != 0) begin
+            pulses++;
+            if (high_for == 2)
+              long_pulses++;
+            if (high_for > 3)
+              fail($sformatf("an ALIGN bit stayed set %0d cycles under W1C every second cycle", high_for));
+            high_for = 0;
+          end
+        end
+      end
+      for (int i = 0; i < ALIGN_BREAKS; i++) begin
+        break_idle_bs(i % 2);
+        ns_wait(600.0);
+      end
+    join
+    reg_read(R_IRQ_STATUS, data);
+    if (high_for != 0 || data[IRQ_ALIGN_A] || data[IRQ_ALIGN_B])
+      pulses++;
+    read_restarts(0, end_counts[0]);
+    read_restarts(1, end_counts[1]);
+    restarts = end_counts[0] - start_counts[0] + end_counts[1] - start_counts[1];
+    note($sformatf("%0d broken BSs, %0d aligner restarts, %0d interrupt pulses, %0d of them with the W1C at the event's edge", ALIGN_BREAKS, restarts, pulses, long_pulses));
+    if (restarts < ALIGN_BREAKS)
+      fail($sformatf("%0d aligner restarts counted for %0d broken BSs", restarts, ALIGN_BREAKS));
+    if (pulses < ALIGN_BREAKS || pulses > restarts)
+      fail($sformatf("%0d interrupt pulses for %0d broken BSs and %0d restarts", pulses, ALIGN_BREAKS, restarts));
+    if (long_pulses == 0)
+      fail("no restart event met a W1C at its edge");
+    reg_write(R_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // A restart after a CLEAR of a count of 1, moved later each try until the restart count goes
+  // from 1 to 1 with no round between that took a 0, which places the restart before the
+  // round that follows the clear.
+  task automatic restart_after_clear(int x);
+    bit placed = 0;
+    int count;
+    real stop;
+    for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
+      reg_write(R_CLEAR, 32'h1);
+      ns_wait(2.0 * ROUNDS_NS);
+      make_restart(x);
+      ns_wait(2.0 * ROUNDS_NS);
+      read_restarts(x, count);
+      if (count != 1)
+        continue;
+      reg_write(R_IRQ_STATUS, ALIGN_IRQS);
+      ns_wait(400.0 + 10.0 * attempt);
+      reg_write(R_CLEAR, 32'h1);
+      placed = 1;
+      fork
+        begin
+          ns_wait(30.0 * attempt);
+          source[x].lane[place_rng.range(0, 3)].bs_corruptions = 1;
+        end
+        begin
+          stop = $realtime + 1500.0;
+          while ($realtime < stop) begin
+            read_restarts(x, count);
+            if (count == 0)
+              placed = 0;
+          end
+        end
+      join
+      placed = placed && count == 1;
+    end
+    if (!placed)
+      fail("no restart could be placed between a CLEAR and the next round");
+    expect_align_irq("restart after a CLEAR of a count of 1", x ? 2'b10 : 2'b01);
+    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
+  endtask
+
+  // every second BS of link A lane 0 broken, so that the aligner restarts every second line
+  task automatic restart_storm(int restarts);
+    int done;
+    int line;
+    repeat (restarts) begin
+      done = source[0].lane[0].bs_corruptions_done;
+      source[0].lane[0].bs_corruptions = 1;
+      while (source[0].lane[0].bs_corruptions_done == done)
+        link_wait(0, 1);
+      line = source[0].number;
+      while (source[0].number == line)
+        link_wait(0, 1);
+    end
+  endtask
+
+  // called from the registers run with no frame left
+  task automatic align_interrupts();
+    int count [2];
+    int restarts;
+    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
+
+    // short idle lines, so that a broken BS follows soon after any moment
+    video.idle_period = 60.0;
+    for (int x = 0; x < 2; x++) begin
+      read_restarts(1 - x, count[1 - x]);
+      make_restart(x);
+      ns_wait(ROUNDS_NS);
+      read_restarts(1 - x, restarts);
+      if (restarts != count[1 - x])
+        fail($sformatf("link %0d restarted with link %0d", 1 - x, x));
+      expect_align_irq($sformatf("restart of link %0d", x), x ? 2'b10 : 2'b01);
+      align_irq_follows_enable(IRQ_ALIGN_A + x);
+    end
+    align_w1c_against_restarts();
+
+    // CLEAR of a count of 2, then a restart right after a CLEAR
+    make_restart(0);
+    make_restart(0);
+    ns_wait(ROUNDS_NS);
+    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
+    reg_write(R_CLEAR, 32'h1);
+    ns_wait(2.0 * ROUNDS_NS);
+    read_restarts(0, count[0]);
+    if (count[0] != 0)
+      fail($sformatf("ALIGN_A counts %0d restarts after a CLEAR", count[0]));
+    expect_align_irq("CLEAR of a count of 2", 2'b00);
+    restart_after_clear(0);
+
+    // register resets, a short one after the restart was taken and a long one around a restart
+    make_restart(1);
+    ns_wait(ROUNDS_NS);
+    reset_register(3, R_ID, ID_VALUE);
+    ns_wait(2.0 * ROUNDS_NS);
+    expect_align_irq("register reset", 2'b00);
+    read_restarts(1, count[1]);
+    @(posedge clk_reg);
+    #1.0;
+    rst_reg_n = 1'b0;
+    break_idle_bs(1);
+    ns_wait(ROUNDS_NS);
+    @(posedge clk_reg);
+    #1.0;
+    rst_reg_n = 1'b1;
+    registers_to_defaults();
+    ns_wait(2.0 * ROUNDS_NS);
+    read_restarts(1, restarts);
+    if (restarts == count[1])
+      fail("no aligner restart counted for a BS broken inside a register reset");
+    expect_align_irq("restart inside a register reset", 2'b10);
+    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
+
+    // link reset after the restart was taken
+    make_restart(1);
+    ns_wait(ROUNDS_NS);
+    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
+    reset_link(1);
+    ns_wait(LINK_START_NS + 2.0 * ROUNDS_NS);
+    read_restarts(1, count[1]);
+    expect_align_irq("link reset", {count[1] != 0, 1'b0});
+
+    // saturated restart count: lines of three link cycles, and a restart every second line
+    video.idle_period = 3.0 * LINK_NS;
+    read_restarts(0, count[0]);
+    note($sformatf("%0d restarts of link A to saturate its count", 65535 - count[0]));
+    restart_storm(65535 - count[0] + 16);
+    video.idle_period = 60.0;
+    ns_wait(2.0 * ROUNDS_NS);
+    read_restarts(0, count[0]);
+    if (count[0] != 65535)
+      fail($sformatf("ALIGN_A counts %0d restarts after the storm, expected 65535", count[0]));
+    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
+    repeat (3) begin
+      break_idle_bs(0);
+      ns_wait(ROUNDS_NS);
+      expect_align_irq("restart with the count at 65535", 2'b01);
+      reg_write(R_IRQ_STATUS, ALIGN_IRQS);
+    end
+    video.idle_period = 250.0;
+  endtask
+
   // run control
   task automatic finish_run();
     chk.finish();
@@ -2097,6 +2382,8 @@
     note($sformatf("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period));
     if (test_name == "overflow")
       watchdog_ns = 2000000.0;
+    if (test_name == "registers")
+      watchdog_ns = 6000000.0;
     configured = 1;
     case (test_name)
       "workload": test_workload();
@@ -2117,6 +2404,8 @@
       "phase": test_phase();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
+    if (test_name inside {"workload", "ready75", "frames24", "frames30", "skew", "lossa", "lossb", "phase"})
+      expect_align_irq_counts();
     finish_run();
   end
 
--- a/edprx_tb_pkg.sv
+++ b/edprx_tb_pkg.sv
@@ -40,6 +40,9 @@
   localparam int IRQ_FRAME = 4;
   localparam int IRQ_CODE_A = 5;
   localparam int IRQ_CODE_B = 6;
+  localparam int IRQ_ALIGN_A = 7;
+  localparam int IRQ_ALIGN_B = 8;
+  localparam logic [31:0] ALIGN_IRQS = 32'h180;
 
   // error reporting
   int error_count = 0;
