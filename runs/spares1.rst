Runs spares1 to spares10: spare cells, clock nets across macros and area recovery
=================================================================================

These runs built release 2.1's spare cell groups (flow document, Spare cells)
into release 2.0's design, with the clock tree stage's rule that a tree net
joins only loads that no macro separates, and looked for the area that the
spares need. Each started from release 2.0's synthesis netlist and ran the
flow to the final layout; utilization is the floorplan check's routed figure
over the core less the keep-out, and slack is the flow's own on its final
extraction, nominal RC, slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Utilization (%)
     - Result
   * - release10
     - release 2.0, no spares
     - +0.22
     - +0.24
     - 62.25
     - signed off
   * - spares1
     - first groups; tree drivers copied for loads across a macro;
       placement buffers with 2 ns of slack taken out; cells sized down
     - -0.11
     - +0.17
     - 63.10
     - read capture misses setup
   * - spares2
     - groups at the stacks' upper ends and above link B's stack
     - -
     - -
     - -
     - clock tree stage stopped: ``clk_lnkb`` 2.700 ns over 2.7
   * - spares3
     - loads across a macro moved to a neighbouring driver of the same
       tree and depth; hold cells with slack to spare taken out
     - +0.30
     - +0.22
     - 62.66
     - shift reset insertion 2.815 ns over 2.7
   * - spares4
     - placement buffers with 1 ns of slack taken out
     - +0.28
     - +0.25
     - 62.88
     - more area
   * - spares5
     - global placement keeps none of its own buffering
     - -
     - -
     - -
     - clock tree stage stopped: ``clk_core`` 3.483 ns, ``clk_lnkb`` 3.638
   * - spares6
     - the clock tree stage sizes cells down too; hold cells judged by
       their own delay
     - +0.30
     - +0.20
     - 62.66
     - the same as spares3 to 75 um2
   * - spares7
     - reset multiplexer placed by the mean way as well; repeaters only on
       nets over 1,000 um
     - +0.24
     - +0.20
     - 62.54
     - insertion passes
   * - spares8
     - reset multiplexer change alone, repeaters on nets over 600 um
     - +0.19
     - +0.20
     - 62.73
     -
   * - spares9
     - repeaters only on nets over 1,200 um
     - +0.23
     - +0.22
     - 62.49
     - within the bound; release 2.1's settings
   * - spares10
     - spares7 without the routing stage's hold cell removal
     - +0.24
     - +0.24
     - 62.54
     - the removal saves 234 um2

Spare groups
------------

Run spares1 placed 90 groups of 17 cells (26,127 um2): 34 for each link, 18
for the core and 4 for the register domain, by the domains' cell area (38.9%,
38.9%, 19.7% and 2.2%). The grid covered the south bands, the entry blocks,
the north band and the register region. Every group was complete, tied and
on its clock, scan chain and scan enable tree, and sign-off's structure and
electrical checks passed with the spares in (tie nets of exactly eight
loads). The structure check reported no constant output, because the spare
gates' outputs have no net; a configuration that listed ``spare_*`` under
``[[allow]] what = "constant_output"`` failed it::

    FAIL  structure    6 of 7 items passed, 42 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

so the configuration lists nothing for the spares. Sign-off's structure,
equivalence and RTL checks passed on spares7's layout, the RTL check with
19 of 82,593 compare points (the frame CRC's) resting on random cycles, where
release 2.0's run release10 left 18. The reach from the final layout was far from the plan's 175 um:

.. list-table::
   :header-rows: 1

   * - Domain
     - Groups
     - Within 175 um, spares1
     - Farthest (um), spares1
     - Within 175 um, spares9
     - Farthest (um), spares9
   * - ``clk_lnka``
     - 34
     - 82.9%
     - 512.7
     - 81.3%
     - 354.6
   * - ``clk_lnkb``
     - 34
     - 79.3%
     - 594.0
     - 79.5%
     - 489.8
   * - ``clk_core``
     - 18
     - 43.5%
     - 773.0
     - 51.4%
     - 678.9
   * - ``clk_reg``
     - 4
     - 47.3%
     - 364.5
     - 60.3%
     - 299.4

The far flip-flops stood where the regions left no group: each link's write
side and unpacker beside its marker bank and up to 200 um above its stack, the
core's word FIFO above link B's stack, and the register channels' far ends of
every domain beside the register bank. From spares2 on, each link's region
takes the stack's upper end (up to one grid pitch above the stack), the core
takes the box above link B's stack, and the register region holds one link A,
one link B and one core group for those channel ends. The remaining far ones
are single registers that placement drew toward the register port, outside
their domain's region: in spares9 link B's register channel control
(``u_link_b.u_channel.ctl[0]`` at 568.8, 1,466.6 um) and link A's lane 3
scrambler state (624.9, 1,598.9 um) between link A's stack and the register
bank, and the core's realign counter at the west edge (109.4, 1,927.8 um). In
spares3 the core's reset synchronizer, which the clock tree stage moves beside
its bypass multiplexer in the middle of the die, stood 904.8 um from a core
group. With 18 groups for a core domain spread over the north band,
ten channels and the register bank, the plan's 175 um cannot hold for every
core flip-flop; the reach is reported and not judged (checks document, Spare
cells).

Clock nets across macros
------------------------

Spares1 gave each group of loads that its driver could not reach without an
upright leg over a macro a copy of the driver, placed at the group or at the
mouth of its channel. The copies kept their depth, but their wires into the
channels made the core tree spread 0.698 ns at the clock tree stage (release
2.0: 0.452 ns), its latest register at 2.550 ns on the first extraction. The
routing stage then held the SRAM read clock pins within the 0.6 ns skew limit
of that latest register with 34 trim buffers, and delayed link A's bank 1
read clock to 2.128 ns against its capture register's 1.696 ns::

    g_data[1].u_bank_a.u_macro/B_CLK  2.128  (four clock_trim buffers)
    u_read.u_half_a.capture_data_q[39]$_DFF_P_/D   slack -0.110 (VIOLATED)

In spares2 the copies took link B's latest clock pin to 2.700 ns and the
clock tree stage stopped on its 2.7 ns budget. From spares3 on, a group of
loads across a macro moves to the nearest driver of the same tree (behind the
same gate or root), whose output the clock reaches within 0.05 ns
(``SPLIT_WINDOW``) of its own driver's and which has room within eight
loads; only where there is none does the driver get a copy. In spares3 32
groups moved and 4 got copies, in two passes, and the clock tree stage's
spread fell back to 0.460 ns (core), 0.594 ns (link A) and 0.651 ns (link B),
with one trim buffer in the routing stage. A first version of this step moved
loads between trees behind different clock gates, which changes their gating;
it was caught by its timing (-5.84 ns) and the tree root now bounds the move.

The reset net check now reads the clock nets too. On release 2.0's layout
(run release10's build) it fails on exactly the four clock nets that run round
a bank::

    read 1263 reset and 5554 clock nets, left out 0 reset and 0 clock nets without wire
    clock  clknet_9_17__f_clk_core        sg13g2_buf_16   1116   494   DETOUR
    clock  clknet_11_1__f_clk_core        sg13g2_buf_8     895   349   DETOUR
    clock  clknet_7_42__f__1472_          sg13g2_buf_16   1026   447   DETOUR
    clock  clknet_leaf_318__1204_         sg13g2_buf_16    557   226   DETOUR
    clock nets: 5554 routed, 34975 of 98570 fF coupled to neighbours, 72 over 100 fF, 4 detoured
    reset-wires: FAIL, 4 clock nets detour

On the final layout of spares3 it found none detoured (1,337 reset and 5,731
clock nets), and on spares9 none (1,542 reset and 5,326 clock nets). In
spares1 it left out 20 clock nets without wire: tree buffers whose loads had
all gone to copies, which drove nothing; from spares3 on such a driver is
removed. Sign-off's timing checks on spares3's layout
(electrical, parasitics, corners, slack, clocks, exceptions, constrained and
sdc) passed, with setup +0.288 ns, hold +0.124 ns, clock skew 0.434 ns and
clock slew 60 ps. The scan shift simulation passed through all 16 chains with
the spare flip-flops in them.

Area
----

Run area1 named the classes that could give area back. The spares add
26,127 um2, 0.48 points of the core less the keep-out, to release 2.0's
62.25%. Spares3 ended at 62.66%, and three attempts from there did not reach
the bound. Taking out placement's buffers down to 1 ns of slack (spares4) let
the later repairs put back more than it took (62.88%). Global placement
without its own buffering (spares5) left the repairs to buffer the clock
nets' drivers too, and the clock tree stage stopped with ``clk_core`` at
3.483 ns and ``clk_lnkb`` at 3.638 ns over their budgets. Sizing down in the
clock tree stage as well, and judging each hold cell by its own delay
(spares6), changed the layout by 75 um2; spares6 repeated byte for byte at
seven threads. The hold cells that the routing stage takes out come back in
its last hold repair, so the removal saves only 234 um2 (spares10 against
spares7).

The repeaters of the routing stage's repairs were the class that area1 had
left out: 2,329 of them (19,245 um2) on nets over 600 um, three quarters of
them on the entry blocks' nets and 1,601 on paths with 2 ns of setup slack or
more. With the bound at 1,000 um (spares7) and 1,200 um (spares9), the core's
read address nets into the channels, about 1.5 mm long, keep their
repeaters, and 355 remain in all:

.. list-table::
   :header-rows: 1

   * - Class (um2)
     - release10
     - spares9
     - Change
   * - spare cells
     - 0
     - 26,127
     - +26,127
   * - routing stage repair: repeaters on long nets
     - 19,245
     - 3,306
     - -15,940
   * - routing stage repair: fanout
     - 17,870
     - 6,702
     - -11,168
   * - placement repair: rebuffer
     - 60,704
     - 54,476
     - -6,229
   * - clock tree stage repair: remap
     - 7,963
     - 4,146
     - -3,818
   * - routing stage repair: load and slew
     - 2,805
     - 5,342
     - +2,537
   * - hold and delay cells
     - 34,853
     - 39,031
     - +4,179
   * - clock trees
     - 82,022
     - 85,622
     - +3,600
   * - reset trees and their pads
     - 36,367
     - 41,666
     - +5,299
   * - all standard cells
     - 2,474,715
     - 2,487,658
     - +12,944

Spares9 is routed at 62.49% (3,372,833 of 5,397,412 um2, 550 um2 under the
bound), with setup +0.23 ns and hold +0.22 ns on the flow's extraction, and
release 2.1 takes its settings. The longer unbuffered nets cost hold cells at
the word FIFO and output registers of the north band (854 hold cells on such
endpoints against 219 in release 2.0), and the reset trees' placement change
below costs 2,965 um2 of pads.

Reset tree in shift mode
------------------------

Spares3 failed the insertion check in shift mode: link B's gated reset tree
took 2.815 ns from ``rst_lnkb_n`` through the bypass multiplexer of
``u_link_b.u_ctrl.domain_rst_n_q``, over the 2.7 ns budget, against 2.171 ns
in release 2.0. The clock tree stage had moved the multiplexer to the middle
of its pins' box, 370 um west of release 2.0's place, because every place on
its line from the port gave the same longest way (to link B's register channel
end beside the register bank) and the last one was taken. Seven repeaters then
carried the port's wire 1.44 ns to it. From spares7 on, the place with the
shortest mean way to the pins wins such a tie, and the tree took 2.448 ns in
shift mode (insertion check on spares7's extraction, slow corner).

Not run
-------

Sign-off's power, equivalence and RTL checks were not run on these layouts;
the own equivalence check passed on the spares' placement.
