Runs fifo1 to fifo6: clock gates in the word FIFO and output stage
==================================================================

Run power1 (runs/power1.rst, Consumers and their causes, items 4, 5 and 7)
found that the word FIFO and the output stage held their data in load-enable
flip-flops clocked in every core cycle: 13.77 and 7.84 mW on release 2.0's
layout (run release6), and most of the core clock network's 15.64 mW. Commit
b845779 puts each entry and each head register of the two FIFOs behind a
clock gate (specification, Core clock gates). These runs took that RTL through
the flow from synthesis, with ``FLOW_THREADS=8``. Figures are the flow's own
at the slow corner unless a line names sign-off.

Synthesis
---------

The gates replace the hold multiplexers (an ``a22oi`` and an inverter a bit)
of 2,636 entry flip-flops and the port registers' hold path::

    u_word_fifo     3502 cells  2114 flops  118351.5 um2
    u_output        1765 cells   988 flops   55800.1 um2
    cells without buffers  73170 cells  26540 flops  1755154.4 um2

The design synthesizes to 81,186 cells and 1,823,009 um2 with buffers, against
88,083 cells and 1,883,534 um2 at release 2.0 (-60,525 um2, 3.2%).

Run fifo1: the released lane beside the stacks
----------------------------------------------

The clock trees came out within budget (core 1.567 to 1.997 ns, twelve core
gates), but the first global route of the routing stage ended with three gcell
edges one track over::

    Horizontal congestion  capacity:9   usage:10  (345.6, 345.6) keep-out corner
    Horizontal congestion  capacity:25  usage:23  (2016.0, 489.6) link B bank 0 channel mouth
    Vertical congestion    capacity:11  usage:12  (7.2, 936.0) west edge beside link A's bank 3
    Tightest area (1958.4, 1051.2) (1987.2, 1080.0) um: 120% of what detailed routing can fill

The stage stopped before detailed routing, as it must. The tightest area was
the 40 um lane between link B's entry block and its stack, the column in which
release 2.0's two reset nets had detoured (runs/trees1.rst). Every net into
the stack's channels, the writer's and the reader's, runs in that lane.

Run fifo2: a 60 um lane
-----------------------

The placement stage now keeps 60 um between each entry block and its stack.
The blocks keep their 47 columns, 12.55 um apart instead of 12.97 um, two rows
a bit (link B x 1,373.0 to 1,962.7 um, y 328.9 to 1,837.1 um). The global
route ended without overflow (tightest area 118%), the flow's timing closed at
+0.38 ns setup and +0.12 ns hold, and the router left no violation. The own
checks on the flow's extraction::

    clk_core  all clock pins                 5169  1.447  1.672  1.995  0.549  pass
    clk_core  rst_core_n via bypass of u_core_rst_sync.rst_q2   686  2.291  2.514  2.681  0.390  2.657  pass
    insertion: PASS
    reset nets: 1637 routed, 14792 of 29183 fF coupled to neighbours, 23 over 100 fF, 0 detoured
    reset-wires: PASS
    63.10% is over 62.5%

Run fifo3: the port registers load only for a beat
--------------------------------------------------

The review of the clock gates (design review, Review of the core clock gates)
found that the port registers' gate, enabled while the head was free, stayed
open in every cycle of the workload, whose ``pix_ready`` is always high. The
enable now also needs a beat to load or ``pix_valid`` high, which keeps the
ports' values in every cycle. The new placement moved link A's reset
synchronizer apart, and the insertion check failed in shift mode at the slow
corner::

    clk_lnka  rst_lnka_n to synchronizer stages   2  0.431  0.791  1.151  0.720  1.128  FAIL

The clock tree stage had moved the second stage 1,253 um to its scan bypass
multiplexer and left the first stage where placement set it, 1.1 mm away. Two
reset legs detoured in the lane beside link B's bank 3::

    reset_tree_clk_core_1_repeater_58_net   sg13g2_buf_16   611   220  DETOUR
    reset_tree_clk_lnkb_2_repeater_201_net  sg13g2_buf_8    700   265  DETOUR

Sign-off's timing and power checks on fifo3's layout
(``signoff run signoff/edprx.toml --only timing,power``) passed::

    figures: power_mw=200.18 period_ns=6.25 setup_slack_ns=0.34932 hold_slack_ns=0.12607

Run fifo4: synchronizer stages kept together
--------------------------------------------

The clock tree stage now moves a synchronizer's first stage with its last
(flow document, Reset trees). From fifo3's placement, the insertion check
passes in both modes at both corners, with both stages of each synchronizer
reached at one time (link A 1.201 ns in shift at the slow corner) and the core
shift reset tree at 2.726 ns. Two legs of link B's second reset tree still
detour in the same lane, from repeaters at the mouth of the channel between
banks 2 and 3 (1,988 and 1,994 um, 934 um) up past bank 3 to cluster buffers
in the marker bank's channel::

    reset_tree_clk_lnkb_2_repeater_201_net  sg13g2_buf_8   651   265  DETOUR
    reset_tree_clk_lnkb_2_repeater_200_net  sg13g2_buf_8   733   263  DETOUR
    reset-wires: FAIL, 2 reset nets detour

The routed utilization is 62.98% (3.400 of 5.398 mm2) and the placed
utilization 59.37%. The layout holds 109,737 cells (fill, decap and antenna
cells left out). Run fifo4's flow is the one that commit 44c15f7 builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - release6
     - fifo2
     - fifo3
     - fifo4
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - setup / hold slack, flow (ns)
     - +0.35 / +0.12
     - +0.38 / +0.12
     - +0.36 / +0.13
     - +0.27 / +0.12
   * - core clock skew, slow, flow extraction (ns)
     - 0.551
     - 0.549
     - 0.529
     - 0.537
   * - core shift reset tree, slow (ns)
     - 2.973
     - 2.657
     - 2.710
     - 2.726
   * - insertion check
     - pass
     - pass
     - fail
     - pass
   * - reset nets detoured
     - 2
     - 0
     - 2
     - 2
   * - routed utilization (%)
     - 64.17
     - 63.10
     - 62.95
     - 62.98

Release6's figures are sign-off's parasitics for the clock and reset rows.

Run fifo5: groups of exactly eight (not kept)
---------------------------------------------

The scan enable tree, the tie cells and the reset tree clusters group their
loads by halving the die's loads until a group holds at most eight, so groups
end with five to eight loads: 4,096 scan enable leaves for 26,432 flip-flops,
where 3,304 would do, and 2,097 tie cells for 10,729 tied pins, where 1,342
would do. From fifo4's floorplan this run cut each group at a whole number of
groups of eight, and the scan enable leaves used ``sg13g2_buf_1``, since
``scan_en`` is constant in both modes. Placement went to 3,304 leaves and
1,342 tie cells, and the placed utilization from 59.37% to 59.00%, about
20,000 um2 less, which would leave the routed utilization near 62.6%, still
over 62.5%. The first global route then ended with two gcell edges one track
over, at the keep-out's corner and at the west edge beside link A's bank 3,
the places where run fifo1 overflowed, and the stage stopped. The change was
not kept as it stood, and run fifo6 found the cause of the overflow.

Run fifo6: tie groups at the pins
---------------------------------

Fifo5's overflowing edges, like fifo1's, were crossed by tie nets. Each net
tied SRAM pins, for example ``tie_3093_net`` eight pins of link A's bank 3
(``B_DIN[6]``, ``A_BIST_DIN[7]`` and others on the bank's lower edge at
y = 941 um), from a tie cell at (370, 1085) um above the bank. The tie step
took every pin at its cell's centre, so a macro's tied pins were grouped at the
macro's centre, and the legalizer moved the tie cell off the macro to whichever
side was nearest. The nets then ran round the stack, past the keep-out's
corner and in the column at the die's west edge beside the stack. The step now
takes each pin where it stands, with fifo5's groups of eight (commit c398c49).

The global route ended without overflow (tightest area 118%), the flow's
timing closed at +0.22 ns setup and +0.13 ns hold, and the router left no
violation. The routed utilization is 62.48% (3.373 of 5.398 mm2), within the
specification's 62.5%, and the placed 59.00%. The placed layout, drawn by
``flow/picture.tcl`` from the placement DEF and copied here, shows the two
entry grids in the centre column above the lane receivers, with the 60 um
lanes between them and the stacks:

.. image:: entries_fifo6.png
   :width: 480

The insertion check passes in both modes at both corners on the flow's
extraction (core 2.108 ns, skew 0.490 ns, slow; core shift reset tree
2.531 ns). Three reset legs detour in
the same lane beside link B's stack::

    reset_tree_clk_lnkb_2_499_net          sg13g2_buf_16  1398  579  DETOUR
    reset_tree_clk_core_1_repeater_92_net  sg13g2_buf_16   679  281  DETOUR
    reset_tree_clk_lnkb_2_repeater_228_net sg13g2_buf_8    686  219  DETOUR

The routing stage's first global route on fifo6's clock tree database already
takes the three detours (1,555, 727 and 799 um), before any repair or
incremental route, as it took fifo4's two (799 and 727 um).

Not done: the lane beside the stacks is still the die's most crowded column,
and which reset legs detour there follows the placement. The reset nets are
not routed ahead of the signal nets, since the global router takes no order or
weight for a net that is not timing-critical.
