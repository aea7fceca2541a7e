Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and saw only the requirements and the plan, and a second time later from
the same documents. Each finding below was worked through a concrete case. The
table gives the failing case, its severity, the fix taken into the
specification, and the test or run that covers it. Status "open" means the
covering test or run has not yet been seen to pass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A reset of one side of a buffer half leaves the other side's pointer.
       With both pointers at 171, a link reset gives an occupancy of 341 and
       words 171 to 255 are read unwritten; a core reset re-reads words 0 to
       170. Seven Gray bits fall at once while "down" travels on another
       synchronizer.
     - fatal
     - The half handshake (specification, Half handshake): the writer's
       published pointer has no reset and is zeroed only while the reader's
       ``clear`` is seen; ``live`` falls first, so the reader never uses a
       pointer that changes at a reset. A core reset sends both writers
       through CLEAR.
     - Testbench run resets (each reset alone mid-line with a wrapped
       pointer); Murphi messages model with a one-sided reset at every step
       (occupancy never above the depth, no unwritten word read).
   * - L2
     - While A is down, B's half fills and drops words, so the next frame
       start pairs A's frame N+k with B's N+1. After an overflow the two
       writers resume words apart and nothing realigns.
     - fatal
     - While a half is down the other writer holds. Realignment by a core
       request to both writers once both are up and ready; marker comparison
       on every read; an overflow raises ``hold`` and realigns.
     - Testbench runs link A drop (5 us outage) and overflow (``pix_ready``
       low for 2,000 cycles with 3 words of inter-link skew), pixel-exact
       from the second frame.
   * - O1
     - Symbol lock only removes the bit phase. A lane locked at offset 27
       holds its marker in slot 2 while lane 0 holds it in slot 0, so rows
       read together are two symbols apart.
     - serious
     - The locked position selects 40 of 80 window bits, which is a 10-to-1
       bit shift and a 4-to-1 symbol rotation with a three-symbol carry, so
       BS lands in slot 0; the descrambler restarts at SR in slot 0.
     - Testbench runs with every lane at a random bit offset 0 to 39 and 0 to
       7 symbols of skew, 24- and 30-bit, pixel-exact.
   * - O2
     - The read credit loop is 9 to 10 cycles; a two-entry skid FIFO allows
       22% of cycles against 73% needed.
     - serious
     - An 8-word FIFO after the transport stage carries the seven-cycle
       credit loop; the gearbox feeds a four-beat output FIFO through a
       two-cycle loop (specification, Read pipeline).
     - Testbench workload with ``pix_ready`` high and with a random pattern,
       ``FIGURE pixel_rate_mps`` at least 938, no overflow; Murphi read
       pipeline model.
   * - O3
     - A bit error that hits FE or BS shortens one link's line by a word, and
       word n of A pairs with word n+1 of B from then on.
     - serious
     - Control symbols are decided by a vote of three lanes of four; the
       reader compares markers on every read and realigns on a mismatch.
     - Testbench errors run: one FE corrupted on link B lane 2 in frame 1,
       output pixel-exact from frame 3 with no lock loss.
   * - O4
     - With no frame-end mark, ``pix_eof`` and the CRC wait for the next frame;
       a line whose last word is full is written before BS shows it ends the
       line.
     - serious
     - FRAME_END marker bit; the unpacker holds each completed word until the
       next kept byte or the line's end.
     - Testbench small-frame runs: frames followed by blanking only,
       ``pix_eol`` and ``pix_eof`` on the right beats, CRC latched within a
       few cycles.
   * - L3
     - The writer's pointer reached the core 4.2 ns after the SRAM write edge
       of its word, and the macro has no conflict handling; the buffer
       normally runs near empty.
     - serious
     - Both pointers are published one cycle after the SRAM edge of their
       last word.
     - Testbench buffer-phase run (core clock phase swept in 0.1 ns steps
       with the buffer empty); Murphi read pipeline model.
   * - L4
     - Clearing the root clock gate's enable asynchronously from the lock
       input makes the gate latch metastable and can give a runt edge.
     - serious
     - Two synchronizer flip-flops on the free-running clock; the second
       stage, ANDed with a state register, drives the gate enable; the domain
       reset asserts one edge later.
     - The gate enable's timing path starts at a link-clock register in both
       modes; link control unit test counting gated edges after lock falls;
       netlist simulation sweeping lock's fall over one period.
   * - L5
     - Lock loss resets the link's control copy and no new request follows;
       a request in flight loses its acknowledge.
     - serious
     - The control copy and its channel sit in the root part and survive lock
       loss; every channel repeats its round without end, so any reset on
       either side is followed by a full copy, and link control releases the
       domain only with a valid copy.
     - Testbench link A drop run with controls away from their defaults and
       a control write during the outage.
   * - B1
     - The centre holds 0.57 mm2 of cells at 62% while the two aligners need
       0.9 to 1.1 mm2 at depth 40.
     - serious
     - Regions from the area table of the first synthesis; each link's region
       runs from the south band up through its half of the centre.
     - Per-unit area of the first synthesis against the floorplan (flow
       document); global placement density map.
   * - B2
     - SRAM read margin is 0.16 ns, not 0.4, and a macro clock 0.12 ns late
       fails it; the macro's input hold exceeds a pin flip-flop's clock to
       output by about 0.6 ns on about 490 inputs.
     - serious
     - Each macro's clock planned 0.3 to 0.4 ns ahead of its channel
       registers, within the 0.6 ns skew target.
     - Placed and routed timing through B_DOUT on all ten banks and hold at
       the SRAM inputs at both corners (run records).
   * - B3
     - The link window is at the pin but inputs are registered about 2.2 ns
       of tree later: hold slack -1.64 ns at slow and -0.58 ns at fast.
     - serious
     - Window held at the pin; about 960 delay cells budgeted in the south
       band.
     - Hold at the link input registers at both corners; sign-off's port and
       clock checks (run records).
   * - B4
     - Sizing the outline from synthesized area misses scan, trees, repair
       and hold cells, so a core sized to 62% ends near 75%.
     - serious
     - Outline fixed at RTL freeze from the placed and routed cell area of the
       first full pass.
     - Utilization of the first full pass; the floorplan check in CI.
   * - B5
     - Replicated reset pipelines take the raw reset outside synchronizer
       chains, assert late, or release on different edges.
     - serious
     - One two-stage reset synchronizer per domain with its scan bypass,
       driving a balanced tree within the core's 3.0 ns insertion budget.
     - Sign-off crossings on the first netlist; recovery and removal in both
       modes; netlist simulation with ``rst_core_n`` asserted and
       ``clk_core`` stopped; the insertion check (``make insertion``) on each
       reset tree's insertion and skew at both corners.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Link A loses lock while B and the core run. If A's read pointer and
       synchronized write pointer were cleared asynchronously, A's empty
       status would change anywhere in the core cycle, and the issue decision
       that enables B's pointer and the credit counter could capture a mix of
       bits; credits would then be lost or gained for good.
     - serious
     - Held by the half handshake: no core-side register is reset by a link's
       reset or lock loss. The reader sees ``live`` fall through a
       synchronizer and clears its side on its own clock, while the writer's
       pointer stays frozen until ``clear`` is seen.
     - Testbench link drop runs at several core clock phases; Murphi messages
       model (a pointer is never used while it changes).
   * - R2
     - The realignment request reaches writer A just before frame N and writer
       B just after. A stores frame N, B drops until N+1. A second
       realignment that discards only up to a frame start stops at A's old
       frame start and pairs frame N with N+1 with matching markers.
     - serious
     - Each writer acknowledges with ``hold`` that it holds with its pointer
       frozen; the reader empties both halves to those pointers (FLUSH), and
       only then drops ``realign`` so that the writers accept a frame start.
     - Testbench link B run with the two links' frame starts on either side
       of the arm; Murphi messages model (word pairing after a completed
       realignment).
   * - R3
     - Software selects 30-bit format, then ``rst_core_n`` alone is pulsed.
       The core's copy returns to 24-bit while the register still reads
       30-bit, and nothing reloads it. A register reset alone leaves the core
       and links on old settings.
     - serious
     - Every register channel repeats its round without end, so the core
       receives the register's value in its first round after its reset and
       starts no realignment before that, and after a register reset the
       defaults are copied out the same way.
     - Testbench resets run: core reset alone with 30-bit programmed, and
       register reset alone, pixel-exact afterwards in the registers' format.

Findings from verification
--------------------------

These faults were found by the top-level testbench after the review and
changed the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Blanking starts 33 link cycles apart with one lane 8 symbols late: the
       late lane started on line k and the others on line k+1, within the
       FIFO's window, so the aligner paired markers of different lines and
       restarted every 1.2 us.
     - serious
     - Each lane's tap is its distance to the last marker of every lane, and
       a group closes only when all are reachable and less than half a line
       apart.
     - Testbench frames24 seed 2; link unit bench in its short-line mode.
   * - V2
     - The realignment after lock armed the writers between the two links'
       frame starts; the full realignment that the skew rule then started lost
       the second frame after lock.
     - serious
     - In ARM and START, the half that waits alone is flushed and re-armed
       alone, once per realignment, while the other writer stays armed.
     - Testbench lossb (16 drops with the inter-link skew and frame gap
       swept); buffer unit bench.
   * - V3
     - The skew rule counted words, so frames shorter than CTRL.SKEW words
       could be paired one frame apart without any error.
     - serious
     - The rule counts core cycles that one half waits alone, which also
       holds for short frames.
     - Buffer unit bench enable toggles; testbench lossb.
   * - M1 to M5
     - The protocol model's five counterexamples on the first text of the
       half handshake, realignment and read pipeline (specification,
       Protocol model).
     - serious
     - The level timing rules of the Realignment and Read pipeline sections.
     - murphi/ models, ``make model``; buffer unit bench.
   * - M6, M7
     - The extended message model's two counterexamples on the half
       realignment: HALF_REQUEST taking an old ``hold`` as the lone writer's
       answer, and a HALF_FLUSH shorter than the ``realign`` synchronizer
       (specification, Protocol model).
     - serious
     - The two rules at the end of Realignment, which the RTL already kept.
     - murphi/ models (``halves-HOLD_BEFORE_POINTER``,
       ``halves-HALF_FLUSH_WAIT``); buffer unit bench.

Review of the half realignment and the aligner's group rule
-----------------------------------------------------------

The half realignment (HALF_REQUEST, HALF_FLUSH) and the aligner's group rule
were added after the second review, from findings V1 and V2. They were
reviewed by a reader who saw only the requirements, the specification and
the change, and who worked lock loss in every reader state, both links
dropping together, resets in HALF_FLUSH, frame starts on either side of the
arm, overflow, the skew rule, pointer wrap, synchronizer latency, the deepest
lane skew, adjacent lines, a late lane and a broken BS. Findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Lanes 0 to 2 without skew, lane 3 20 cycles late, a BS every 45 link
       cycles. Lane 2's BS arrives as a valid data symbol, the aligner
       restarts, and at the next marker lane 2, whose previous marker is two
       lines back, closes the group with lane 3 a line behind. Every later
       read pairs line k+1 with line k, and with a constant line period
       nothing breaks it.
     - serious
     - A group closes only when every lane's age is less than half the
       shortest interval between the last two markers of any lane. Post-freeze
       RTL change (specification, Lane aligner).
     - Link unit bench case with these skews and the period held constant;
       testbench errors run (16 broken BS a seed).
   * - A2
     - Frames of 1.63 us at CTRL.SKEW = 255: the skew rule cannot see frame N
       of one link paired with frame N+1 of the other when a frame lasts less
       than CTRL.SKEW + 2 core cycles plus the inter-link skew.
     - minor
     - The frame period bound of 2 x (CTRL.SKEW + 2) core cycles, in
       Realignment and the CTRL.SKEW field.
     - Documentation. The testbench's random small frames were not all
       measured against the bound.
   * - A3
     - Realignment said that the skew rule starts a REQUEST from ARM and
       START, where it first tries the half realignment.
     - minor
     - The sentence names the exception.
     - Documentation.

No fault was found in the reader's states under lock loss, resets, overflow,
pointer wrap or synchronizer latency, nor in the aligner with the deepest
skew, adjacent lines or a late lane.

Closure review
--------------

These findings came with the closure at the specified outline.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The router's repair step warned that switching neighbours could pull
       35 to 49 reset tree nets by up to 0.78 of the supply. An
       asynchronously asserted reset glitch of that size resets flip-flops in
       mid-traffic. The nets were tree legs routed round an SRAM stack at up
       to four times their length, 88 fF of 153 coupled.
     - serious
     - Tree legs take macro-free paths and clusters stay between macros
       (flow document, Reset trees).
     - Own check ``reset-wires`` (no detoured reset net); no coupling warning
       in the flow logs (runs/outline.rst).
   * - C2
     - The insertion check timed the functional mode only. In shift mode the
       core reset tree took 3.127 ns from its port on final3's layout, and
       link A's 3.837 ns on the smaller die, behind a string of repair buffers
       from the port.
     - serious
     - The check times both modes at both corners; each reset port's wire is
       built as part of its tree.
     - Own check ``insertion`` in both modes (checks document), which
       passes on run release2. Run release1 missed link B's root reset tree
       skew by 4 ps (0.604 ns), mended by padding early reset pins.
   * - C3
     - The protocol models left out the half realignment.
     - serious
     - Message model extended (M6, M7 above).
     - ``make model``.
   * - C4
     - One BS received as data on one lane: the bench required only a
       restart, and the specification gave no recovery bound.
     - serious
     - Bound: exact output from the second frame that starts after the
       event, as for the other events; the aligner's rule fixed (A1).
     - Testbench errors run, 16 events a seed at every lane and place.
   * - C5
     - Mutant survivor: the overflow counter above 255.
     - minor
     - None needed in the design.
     - Testbench overflow run reads the count at 262.
   * - C6
     - The routed netlist's scan outputs were unknown for up to 3.2 us after
       reset, because each chain's last flip-flop carried data not yet set.
     - serious
     - Each scan output is gated low by ``scan_mode`` at stitching, as the
       RTL ties it low.
     - Link A loss netlist simulation (``make netlist-loss``).

ECO 1 review
------------

The first change after release 1.0, the aligner restart interrupts (E1), was
planned as an ECO on the released layout. Its plan was reviewed by a reader who
saw only the requirements, the released interface and register bank, and the
plan, and the plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An aligner restart, which is how a BS received as data on one lane
       shows, is counted in ALIGN_x bits 15:0 but sets no IRQ_STATUS bit, so
       software learns of it only by polling while that link's lines are
       wrong.
     - serious
     - IRQ_STATUS and IRQ_ENABLE bits 7 and 8 (ALIGN_A, ALIGN_B), set from a
       restart flag that the link holds until a channel round takes it
       (interface, Interrupts).
     - ECO 1 testbench (errors run and the interrupt cases below); sign-off
       of ECO 1.
   * - E2
     - New ``clk_reg`` flip-flops cannot hang on leaves already at the
       Liberty fanout limit of 8, and new or resized leaf buffers break a
       clock tree keep whose exceptions list only removed cells and added
       sinks. Stitching scan and joining the trees before ECO placement has
       no positions to work from.
     - high
     - ECO placement first; then scan stitching and the clock, reset and scan
       enable leaves from those places, with new leaf buffers under the
       prefixes ``eco1_clock_leaf``, ``eco1_reset_leaf`` and
       ``eco1_scan_enable_leaf`` where a leaf is full, listed under the frozen
       table's exceptions (flow document, ECO).
     - ECO 1's frozen, electrical and clocks checks; the insertion check on
       its layout in both modes at both corners.
   * - E3
     - A bit set when a snapshot's count differs from the one before fires on
       a CLEAR (2 to 0), fires after a register reset, misses a restart after
       a CLEAR before the next round (count back at 1), and misses every
       restart once the count saturates. The released count bits have the
       same holes.
     - medium
     - The restart flag (E1) holds in all four cases. The released bits'
       outcomes are measured and stated in the interface (F4 below).
     - ECO 1 testbench cases for CLEAR, register reset, a restart after
       CLEAR, a saturated count and a link reset.
   * - E4
     - Bounds on rerouted nets taken from the patch alone fail as soon as the
       router moves a neighbouring net, and antenna repair adds diodes.
     - low
     - Bounds from a trial ECO round with a margin, the patch's own nets
       counted apart from its neighbours (264 and 64), and the other domains'
       margins read per domain.
     - The goals of ECO 1's sign-off configuration; ``domain-margins-eco``
       on ``clk_core``.

Findings on release 1.0
-----------------------

These were found on release 1.0 while ECO 1 was planned. None needed a change
of the released design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Mutant survivor of the sign-off mutant check: link B lane 1's shift
       line loads lane 0's entry 3 into its entry 4, so the lane reads
       lane 0's symbols at any tap of 4 or more. No run gave that lane a tap
       above 2 (the skew run's largest tap was on lane 0).
     - minor
     - None needed in the design; the skew run now sets link B lane 1 92
       symbols ahead, for taps of 46, 23, 0 and 0.
     - Testbench skew run; with the mutation applied by hand it fails for
       seeds 1 to 8 and link B never becomes ready. The mutant check then
       catches 28 of 30.
   * - F2
     - The testbench's random small frames were not measured against the
       frame period bound of 2 x (CTRL.SKEW + 2) core cycles. Measured, six
       of the twelve runs broke it (down to 52 core cycles against 132).
     - minor
     - The generator spaces frames by the bound and two link cycles, and a
       monitor fails any run in which two frames of one link start within
       the bound at the CTRL.SKEW in force. No run sends shorter frames, so
       the outcome stated for them (pairing one frame apart without an
       error) is not tested.
     - Every testbench run; each prints its shortest frame period and bound.
   * - F3
     - Sign-off's rtl check on the released layout rests 21 of 81,255 compare
       points (parity bits 0, 1, 15 and a few others of the frame CRC unit)
       on random simulation, while the documents said only that it passes,
       and ``make equiv`` proves registers only through the ports.
     - minor
     - The points and the reason (parity trees of about 95 inputs in another
       shape than the RTL, past the check's SAT limit) are stated in the
       checks document, and a new own check proves the unit register by
       register.
     - ``make equiv-crc`` on the released and ECO 1 layouts and synthesis
       netlists; ``make equiv-crc-fault``.
   * - F4
     - The released count-based bits (REALIGN, OVERFLOW, FRAME, CODE_x) have
       the holes of E3, and the interface did not say what they do at a
       CLEAR, a register reset, an event after a CLEAR or a saturated count.
     - medium
     - Outcomes measured and stated in the interface's table of requests
       that meet. Not fixed in ECO 1: the restart flag would serve, but it
       changes the core's status word and channel, which ECO 1 leaves as
       released.
     - Testbench overflow run, on all five bits; saturation on CODE_x only,
       because the other counts need 40 to 190 ms of simulated time.

Release 2.0 review
------------------

Release 2.0 replaces the aligner's shift lines by a circular buffer with one
clock gate per entry (specification, Aligner storage). Its plan was reviewed
by a reader who saw only the requirements, the plan's section on the change,
and the released RTL, constraints and limits, and who worked cases through the
buffer, its gates and the budgets without running the flow. Power and area
figures in the review were estimates from the typical Liberty and release
1.1's figures. The plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Link A's 10,191 clock sinks arrive at 1.31 to 1.63 ns at the slow
       corner in release 1.1. A gate and its subtree (0.4 to 0.6 ns) added
       to the 7,520 entry sinks alone give 2.03 to 2.23 ns against 1.31 to
       1.63 ns on the others, a skew of 0.72 to 0.92 ns against 0.6 ns.
       Delaying the other sinks instead moves the 320 link input registers,
       whose hold binds at +0.100 ns.
     - serious
     - The gates sit at the depth of the link tree at which gated and
       ungated sinks arrive together, since the tree to 47 gates is shallower
       than the one to 7,520 flip-flops. Skew is judged over every sink of a
       link domain.
     - ``make insertion`` over every link sink, gated or not, in both modes
       at both corners; hold on the write broadcast and at the link input
       registers at both corners in sign-off.
   * - P2
     - A binary read index changes in every cycle, so select bit 0 of each
       lane's 47:1 multiplexer (3,680 select pins a link) toggles in 46 of
       47 cycles, about 13 mW, which with the other additions ends at 245 to
       251 mW, over the goal of 240 mW.
     - serious
     - Each lane's read position is a one-hot value that rotates with the
       write pointer and is loaded at a group close, and drives an AND-OR
       multiplexer, so two select lines change in a cycle.
     - Sign-off's power check with its table by unit before (run power1) and
       after.
   * - P3
     - The additions are about 2,700 cells and 28,600 um2, not 2,000 cells.
       Release 1.1 is routed at 62.04% of the core less the keep-out, so the
       change alone reaches about 62.6%, over the routed bound of 62.5%, at
       the same outline.
     - minor
     - The additions are counted, and the outline and pins stay release
       1.1's. The plan expected the AND-OR multiplexer to offset them against
       the released tap multiplexer.
     - Aligner cell area at the first synthesis against release 1.1's; the
       utilization check on the placed and routed layouts.
   * - P4
     - The unit testbench of the unpacker and link reads ``count_q`` as the
       aligner's taps over thousands of cases at depths 4 to 48, and a read
       index in its place breaks the only aligner check over that range.
     - minor
     - ``count_q`` stays the tap register beside the read positions.
     - ``edprx_unpack_link_tb`` unchanged at every depth from 4 to 48.
   * - P5
     - Scan chains are stitched by location. With each bit's 47 entries
       placed together, chain neighbours sit behind different gates, and most
       of the 15,040 entry hops become paths between gated subtrees with
       about 0.15 ns of skew at the fast corner against about 0.30 ns of
       hold needed, so up to half would need a hold cell.
     - serious
     - The entries are stitched gate by gate, 160 flip-flops behind one gate
       in a row, so about 47 hops a link cross between subtrees.
     - Shift-mode hold on the crossing hops at both corners; the scan shift
       simulation through every chain.

On release 2.0's first build, commit 532c160 (run release6, from a clean
checkout, with runs gates1 to gates4 and trees1 to trees4 before it), the
findings' tests gave:

- P1: the entry gates sit where the clock tree builder balanced them, at
  1.29 to 1.33 ns with subtrees of 0.68 to 0.76 ns (link A, placement
  parasitics). ``make insertion`` over all 10,410 sinks of each link passes in
  both modes at both corners on sign-off's parasitics: link A 2.240 ns and
  0.350 ns of skew, link B 2.204 ns and 0.302 ns (slow corner), 0.993 and
  0.175 ns, 1.000 and 0.162 ns (fast corner). Sign-off's hold, which covers
  the write broadcast and the link input registers, passes at both corners
  (link A +0.234 and +0.126 ns, link B +0.188 and +0.127 ns, ``func``).
- P2: sign-off's power check reads 219.04 mW against 316.38 mW in release
  1.1; each aligner draws about 23.6 mW against 68.6 mW, and combinational
  power rises by 19.5 mW on the broadcast and the read multiplexers.
- P3: each aligner synthesizes to 478,670 um2 against 456,563 um2 (4.8%
  more), because release 1.1's tap multiplexer was already built of AND-OR
  cells. The routed utilization was 64.17% against the bound of 62.5%, then
  listed in ``signoff/pending``.
- P4: the unpacker and link testbench passes unchanged at every depth from 4
  to 48.
- P5: the route stage reports shift-mode hold on the hops between clock
  subtrees at +0.436 ns slow and +0.142 ns fast (link A, 61 hops) and
  +0.419 ns and +0.142 ns (link B, 67 hops), on its scaled extraction in run
  release6; sign-off's shift-mode hold passes at every corner (+0.124 ns
  worst, fast corner), and the scan shift simulation passes through all 16
  chains.

On release 2.0's final layout, commit 5e3e4c4 (run release10, from a clean
checkout, with the core clock gates, runs fifo1 to fifo6 and the long clock
and reset nets routed first, runs trees5 and trees6):

- P1: ``make insertion`` over all 10,410 sinks of each link passes in both
  modes at both corners on sign-off's parasitics: link A 2.180 ns and
  0.373 ns of skew, link B 2.139 ns and 0.416 ns (slow corner), 0.953 and
  0.157 ns, 0.925 and 0.180 ns (fast corner). Sign-off's hold passes at both
  corners (link A +0.203 and +0.101 ns, link B +0.173 and +0.139 ns,
  ``func``).
- P2: 199.16 mW against 316.38 mW; the aligners draw 22.99 and 23.08 mW.
- P3: the routed utilization is 62.25% against the bound of 62.5%, after the
  core clock gates and the flow's groups of eight took 1.9 points off the
  first build's 64.17%.
- P5: shift-mode hold on the hops between clock subtrees is +0.415 and
  +0.142 ns (link A, 63 hops), +0.412 and +0.143 ns (link B, 67 hops) and
  +0.459 and +0.148 ns (core, 12 hops), slow and fast, on the flow's scaled
  extraction; sign-off's shift-mode hold passes at every corner (+0.101 ns
  worst, fast corner), and the scan shift simulation passes through all 16
  chains.

Findings on release 1.1
-----------------------

These were found on release 1.1's RTL by the unit testbenches written for
release 2.0. Release 2.0 keeps release 1.1's function at the ports and
registers, so none changed the design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The interface had every aligner restart that no round had taken when
       ``rst_reg_n`` asserted set by a later round. A request that the link's
       request synchronizer already holds is still taken up to two link
       cycles (14.7 ns) after the reset asserts, the flag clears, and the
       register side never ends that round, so the restart is lost (30 and 29
       of 60 timings on links A and B).
     - minor
     - The interface's table of requests that meet states that take, and the
       outcome of a link reset after a take, which it did not name.
     - ``edprx_align_irq_tb``, which sweeps both resets across the take on
       both links and requires every timing class.

Review of the core clock gates
------------------------------

The clock gates of the word FIFO and the output stage (specification, Core
clock gates) were reviewed against the requirements and the specification
alone, before the layout was built. No finding was serious.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The port registers' gate was enabled while the head was free (not
       ``pix_valid``, or ``pix_ready``). In the sustained workload
       ``pix_ready`` is always high, so the gate stayed open in every cycle
       and saved nothing. The word FIFO head's gate is open in empty cycles
       too.
     - minor
     - The port registers load only for a beat to load or while
       ``pix_valid`` is high, which keeps the ports' values in every cycle,
       because the registers hold zeros whenever ``pix_valid`` is low. The
       word FIFO head keeps the released enable, so that ``word_data`` stays
       as released in every cycle, and the specification says it is clocked
       in empty cycles.
     - ``edprx_core_gates_tb`` compares every output with release 1.1's in
       every cycle; the mutant that drops the ``pix_valid`` term is killed.
       Sign-off's power check (run fifo3).
   * - C2
     - The power estimate counted 3,152 gated flip-flops, more than the
       3,090 flip-flops of the two units, left out the entries' D pins that
       now follow the push and beat buses (about 2 mW), and gave the clock
       tree's saving as if every branch scaled with its sinks.
     - minor
     - The estimate counts the flip-flops after synthesis, adds the D pin
       term and gives the tree's figure as a bound.
     - Sign-off's power check, by unit and by clock domain (runs fifo3,
       release7, release8 and release10).
   * - C3
     - The argument that the entry at the write index is free when a push
       comes rested on rules that the specification did not state: the
       credit count, the ``room`` rule with its lag, and the flush. A full
       FIFO whose head moves does take a push into the entry being read.
     - medium
     - The specification states the credit and ``room`` rules and the flush,
       and the case of a full FIFO whose head moves, in which the entry's
       word reaches the head at the same edge. Both rules were already
       assertions in the RTL.
     - ``edprx_core_gates_tb``: pushes at the limit of the rule (7,694
       cycles of a full FIFO whose head moves with seed 1), flushes at every
       level, and a stop on any stimulus that breaks a rule.
   * - C4
     - The SRAM clock lead's cap is stated against the domain's earliest
       clock pin, and a gate's pin leads its flip-flops by 0.7 to 1.0 ns,
       so read literally the rule fails. The port registers' latency for the
       2.8 ns output delay was not stated.
     - minor
     - The cap is stated over flip-flop and SRAM clock pins, which is what
       the flow measures, and the port registers' latency limit (about
       2.6 ns at the slow corner) is stated.
     - ``make insertion`` over every core sink, gated or not; sign-off's
       port budgets at both corners.

On release 2.0's final layout (run release10), the word FIFO draws 7.02 mW,
the output stage 5.12 mW and the core clock network 11.02 mW, against 13.77,
7.84 and 15.64 mW on the first build (run release6), 14.1 mW less in all. The
insertion check passes over all 5,169 core sinks in both modes at both
corners (latest 2.188 ns, skew 0.542 ns at the slow corner), and sign-off's
port budgets, clock-gating checks and slack pass at every corner, the clock
gates' setup at +0.629 ns (slow corner).

Review of the spare cells
-------------------------

Release 2.1's spare cell groups were reviewed from the requirements and the
plan before they were built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One tie-low cell a group held all 24 spare inputs. The Liberty's
       fanout limit of 8 applies to the tie output and sign-off's electrical
       check holds it, so 90 tie nets fail at fanout 24. The tie-high cell
       was left out of the group's figures.
     - serious
     - Three tie-low cells a group with exactly eight loads each, and one
       tie-high for the two resets: 17 cells and 290.3 um2 a group, 0.48
       points of the core less the keep-out for 90 groups (the plan's list of
       13 spare cells; it counted 14 and 18).
     - ``make spare-cells``, which fails on any tie net with other than its
       eight loads (seen on a planted ninth load), and sign-off's electrical
       check with the spares in (runs spares1 and spares9); the group's cell
       list in the flow document, Spare cells.
   * - S2
     - Groups kept off the SRAM channels leave the about 760 registers at the
       bank pins up to 700 um from a group; a read data capture through a
       spare would need about 65 fF of wire against the DOUT pin's 64 fF, on
       a read path with 0.16 to 0.45 ns of slack.
     - serious
     - 20 of the 90 groups stand in the channels: a link and a core group at
       a quarter and three quarters of each data channel, one of each in the
       middle of each marker channel.
     - The reach report of ``make spare-cells`` from the layout, by domain
       with the worst case named (runs spares1 to spares9). Open: the plan's
       175 um is not reached by every flip-flop; in run spares9 51% to 81% of
       a domain's flip-flops are within it and the farthest stands 679 um
       from a core group (runs/spares1.rst).
   * - S3
     - About 180 spare flip-flops on their domains' trees draw 0.0216 pJ a
       cycle each at the typical corner, about 0.6 to 0.7 mW, not 0.3 mW.
     - minor
     - Stated as about 0.7 mW; the power goal keeps its margin.
     - The spares' share from sign-off's power check's instance table: 1.11
       mW in run release11, about twice the plan's figure, against a total of
       199.95 mW and the goal of at most 240 mW.

Findings on release 2.1
-----------------------

These faults of the receive path were found on release 2.1 and are mended in
release 2.2 (specification, Scrambling, Lane aligner and Unpacker). The
release 2.1 testbench, model and vectors held the same scrambler as the
RTL, so none of its tests could see the first one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A source that scrambles as eDP does sends black 64 x 16 frames with an
       SR at each vertical blanking, scrambling on. Every output pixel is
       non-zero (the first 0x3bcdf388) and the VB-ID flags decode at random,
       because the descrambler stepped S <= {S[14:0], S[15]^S[4]^S[3]^S[2]},
       the reciprocal polynomial, which agrees with eDP only in the first
       byte after an SR.
     - serious
     - The Galois form of G(X) = X^16 + X^5 + X^4 + X^3 + 1 in the lane
       receiver, the model, both testbench packages and the vectors.
     - The testbench's keystream check at the start of every run and its four
       black frames in frames24, which fail on release 2.1's RTL; the lane
       receiver unit bench's keystream check.
   * - D2
     - Link B is reset for three cycles in mid-frame, 24-pixel lines and an
       SR only at vertical blanking. READY rose from the descramblers'
       readiness at the lane FIFOs' inputs, so the writer left HOLD while the
       FIFOs and the unpacker still held a line descrambled before the SR,
       whose flag read FRAME_START. A beat with pix_sof carried pixels that
       were never sent, in 9 of 10 such resets, and also after lock losses.
     - serious
     - Each lane's readiness travels with its symbols through the lane FIFO
       and the unpacker, READY is the unpacker's, and the unpacker's arm is
       cleared while its symbols are not ready.
     - Testbench resets, lossa and lossb (link starts released 0.4 to 1 us
       before an SR, every beat checked against what was sent and the
       second frame after the start exact), at LANE_FIFO_DEPTH 47 and in
       ``bench-depth4`` and ``bench-depth48``; the aligner unit bench against
       a shadow line of readiness bits; the link unit bench's start in
       mid-frame. The three testbench runs, the aligner bench and the link
       bench fail on release 2.1's RTL.

Release 2.2 review
------------------

The mend of D1 and D2 was reviewed by two readers apart, each with no part
in it, who had the requirements and the repository at the change and ran
the unit and top testbenches on copies of their own. Neither found a
serious fault. The findings below changed the
specification and the reference model, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A link starts in mid-frame. The SR that makes it ready also ends the
       cut frame's last line, and the one or two words that close that line
       leave with READY high, holding bytes descrambled before the SR
       (link unit bench with a monitor, ``+midframe``, seeds 1 to 4).
     - minor
     - Stated in the specification (Lane aligner). A writer leaving HOLD
       takes only a FRAME_START word, and only ready symbols arm one.
     - Link unit bench ``+midframe`` (exactly three FRAME_START words);
       testbench resets, lossa and lossb, which hold every beat to data that
       was sent.
   * - R2
     - Frame ends are marked from VB-ID flags read before the link is ready
       (9, 3 and 6 such words with seeds 1 to 3 of the same run), against
       the Unpacker's text, which put the readiness condition on both the
       frame end and the arm.
     - minor
     - Stated in the specification (Unpacker): only the arm needs ready
       symbols.
     - As R1.
   * - R3
     - Disparity errors are counted only from the word after the first word
       that sets the disparity, so a disparity error in slot 1 of the first
       word after lock is not counted. The specification said the first
       symbol (code trace, not simulated).
     - minor
     - Stated in the specification (Lane receiver).
     - None; the statement follows the RTL line that masks the check.
   * - R4
     - SCRAMBLE is set to 1 on a lane that locked with it at 0, before any
       SR: the lane's reads stay ready with an unknown descrambler state
       (code trace, not simulated).
     - minor
     - Stated as a second exception in the specification (Lane aligner) and
       in the interface's SCRAMBLE text, which already left the data
       undefined until the next SR.
     - None.
   * - R5
     - A lane relock while a writer writes: READY falls, but the writer goes
       on writing. When the restart falls while every lane reads blanking,
       whole lines are lost and later lines can match the other link's
       markers, so beats can carry bytes that were not sent until the frame
       ends (worked by hand, not simulated; in the simulated slips the cut
       line started a realignment first).
     - minor
     - Stated in the specification (Known limits). Output is exact again
       from the second frame after the relock.
     - Not covered by a test.
   * - R6
     - The reference model restarted its descrambler, and made the lane
       ready, on an SR in any slot, where the RTL and the specification
       restart only on an SR in slot 0.
     - minor
     - The model restarts only in slot 0, and its invalid codes set the
       disparity sub-block by sub-block as the RTL's do. No vector changes.
     - The model's check steps a lane with an SR in slot 2 and fails if it
       restarts (seen to fail with the old rule).
