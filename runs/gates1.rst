Runs gates1 to gates4: the layout of the gated aligner entries
==============================================================

Release 2.0's aligner holds each link's 47 entries of 160 bits behind one
clock gate each (specification, Aligner storage). These runs took the flow
from release 1.1's scripts to a routed layout of the new RTL at release 1.1's
outline and pins. All used ``FLOW_THREADS=8``. Figures are the flow's own at
the slow corner unless a line names sign-off.

Run gates1: release 1.1's flow on the new RTL
---------------------------------------------

The released scripts ran unchanged from synthesis to the final database.
Synthesis gave 88,083 cells and 1,883,534 um2 against release 1.1's 84,971
and 1,836,418 um2. Each aligner went from 15,206 cells and 456,563 um2 to
16,706 and 478,670 um2: 266 more flip-flops (pointer, enables and read
positions), 47 gates and about 1,060 more buffers on the write broadcast.
Release 1.1's tap multiplexer was already synthesized as AND-OR cells
(3,694 ``a22oi`` a link), so the new multiplexer offsets nothing (design
review, P3).

The layout routed without overflow or router violations, but the floorplan
check failed on the routed DEF::

    utilization 64.87% of the core less the keep-out (3.501 of 5.398 mm2)
    FAIL utilization: 1 faults

The placer spread each gate's 160 flip-flops over the whole link, so each
gate's clock subtree spanned the link (622 mm of link A tree wire against
172 mm), and scan stitched by location joined two gated subtrees at most
entry hops, for which hold repair added 6,389 ``buf_1`` hold cells (release 1.1:
611).
This is design review finding P5.

Run gates2: entry blocks and scan by gate
-----------------------------------------

The entries, their gates, the read multiplexer and the read positions of a
link were made one OpenROAD region beside the lane receivers (0.888 mm2 at the
placement density of 0.62), and scan was stitched gate by gate. Three results
decided the method (flow document, Entry blocks):

- A region of any type acts as a fence in the placer, and kept the clock and
  repair buffers out of the block (link trees 2.75 to 3.73 ns), so the region
  is removed once global placement has placed its members.
- Left to the placer, the entries clustered by bit. Broadcast and multiplexer
  were short, but each gate's subtree and scan group spanned the block (link
  tree wire 532 mm, scan hops 1,260 mm, global route 14.3 m with overflow).
- A grid of one column a gate and one row a bit brought the link trees to 249
  to 276 mm and the scan hops to 452 mm (release 1.1: 462 mm).

The entries' tied reset pins had become one tie net a link, which placement
buffered into about 500 mm of tree; each eight pins of a column now get a tie
cell. The core reset tree reached 3.175 ns against 3.0 ns with its bypass
multiplexer in the northeast corner, so the clock tree stage now moves each
multiplexer toward its reset pins.

Run gates3: pins, ties, routing and sign-off timing
---------------------------------------------------

The pin placer moved 498 of 688 pins once the netlist changed, so every signal
pin is now placed from a table written from release 1.1's routed DEF (``make
pin-table``). Die and pins of the final DEF equal release 1.1's in every pin's
net, direction, layer, shape, place and order.

Sign-off's electrical check failed on a buffered tie tree::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer2145/A 3.468 ns (at most 2.507)

After placement every buffered tie tree is replaced by tie cells for each
eight neighbouring pins, and the last repair keeps slew and load limits in
hand. Electrical then passed, 19 of 19. With release 1.1's layer reserves the
global route overflowed by 231 tracks; reserves of 0.05 on Metal2 and Metal3
and 200 rounds route the present placement, with one or two tracks of margin
at the stack corners.

Sign-off read setup below zero on the core's read address path, which the
flow read positive:

    fail setup/func/slow_1p08V_125C: -0.284 ns ... u_half_a (setup margin 0.4 ns in the last repair)
    fail setup/func/slow_1p08V_125C: -0.169 ns, 2 endpoints, u_read.state_q[2] to u_read.u_half_a.rd_addr_q[0][7]

The read controller now stands north of the entry blocks, about 1.5 mm from
link A's channel, and the flow's own parasitics read the path 0.3 to 0.4 ns
better than sign-off's. A setup margin, wire length limits of 1 mm and
600 um, a slew limit of 1 ns and higher net derates in the last repair did not
close it; the derates made no move, because the flow's worst path is
elsewhere (run gates4 found the cause).

The entry gates sit where the clock tree builder balanced them: at link A the
gates' clock pins arrive at 1.29 to 1.33 ns and their subtrees add 0.68 to
0.76 ns, so the entries arrive at 2.01 to 2.06 ns, within the 1.49 to 2.08 ns
of the other sinks (placement parasitics). A separate tree from the root gate
to the 47 gates was tried twice, and left the entries 0.19 to 0.38 ns late,
with 0.77 to 0.87 ns of skew, so it was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - gates1
     - gates3
   * - placed utilization
     - 59.63%
     - 60.64%
     - 60.64%
   * - routed utilization
     - 62.04%
     - 64.87%
     - 63.86%
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0, 0
   * - flow setup and hold, slow
     - +0.37, +0.20
     - +0.33, +0.17
     - +0.15, +0.25
   * - sign-off setup, ``func`` slow
     - +0.375
     - not run
     - -0.169
   * - ``clk_lnka`` insertion and skew, ``func`` slow (insertion check)
     - 1.63, 0.32
     - 1.95, 0.24
     - 2.145, 0.382
   * - ``clk_lnkb`` insertion and skew
     - 1.64, 0.27
     - 2.33, 0.38
     - 2.014, 0.290
   * - ``clk_core`` insertion and skew
     - 1.52, 0.44
     - not read
     - 1.899, 0.570
   * - hold cells (of them ``buf_1``)
     - 1,904 (611)
     - not counted (6,389)
     - 2,413 (796)
   * - shift hold on hops between clock subtrees, slow and fast
     - not reported
     - not reported
     - +0.427, +0.143 (61 hops, link A); +0.426, +0.144 (67, link B)
   * - global route wire
     - 9.27 m
     - about 10.9 m
     - 12.7 m

The hop counts include the hops between the root part and the gated part of a
link, not only the hops between entry groups. Scan shift simulation, the
four-state simulation, both equivalence runs, the early sign-off and the
placed floorplan check passed on gates3's layout, and CI passed on its commit
(efdb166) from a clean clone, 9 steps of 9.

Run gates4: repair on sign-off's corner scaling
-----------------------------------------------

Sign-off's corners note says::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The flow extracted with the same rules at nominal, so on the read address
path, whose delay is mostly 1.5 mm of wire behind small drivers, it read the
wire capacitance 12% low at the slow corner. The routing stage now writes a
copy of each extraction with the capacitance scaled for each corner and reads
it per corner (flow document, Routing). Only the routing stage ran again. Its
log reads, on the first extraction and after the last repair::

    worst slack max -0.28
    worst slack max 0.13

Sign-off's slack and electrical checks (a ``--only`` run) then passed, 39 of
39 and 19 of 19. Shift-mode hold on the hops between clock subtrees reads
+0.414 and +0.139 ns (link A, slow and fast) and +0.412 and +0.140 ns (link B)
on the scaled extraction. The repairs took the routed utilization from 63.86% to
64.06%. The whole sign-off run on this layout is recorded in
runs/final4.rst.

The placed layout of run gates3, drawn by ``make picture`` from the placement
DEF (``flow/picture.tcl``) and copied here, shows the two entry grids in the
centre column above the lane receivers, with the SRAM stacks on either side:

.. image:: entries.png
   :width: 480

Margins left thin: the core's shift-mode reset tree at 2.897 ns against
3.0 ns, the core's skew at 0.570 ns against 0.6 ns, and sign-off hold at a
link B input register at +0.084 ns.
