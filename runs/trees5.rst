Runs trees5 and trees6: long clock and reset nets route first
=============================================================

Release 2.0's clean build (run release8) failed one own check. Three reset
tree legs in the lane beside link B's stack detoured round its banks::

    reset_tree_clk_lnkb_2_499_net          sg13g2_buf_16  1398  579  DETOUR
    reset_tree_clk_core_1_repeater_92_net  sg13g2_buf_16   679  281  DETOUR
    reset_tree_clk_lnkb_2_repeater_228_net sg13g2_buf_8    686  219  DETOUR

All three lie in the lane between link B's entry block and its stack. The
first leg runs 550 um up the lane from bank 0 to bank 3, and the other two
join the lane to the channels between banks 2 and 3 and between bank 3 and
the marker bank. Every net into the stack's channels crosses this lane, and
the first global route on run fifo6's clock tree database already took the
detours (1,555, 727 and 799 um), before any repair. The reset legs were routed
together with the signal nets, so where a gcell edge of the lane filled up,
a reset leg gave way as readily as any other net.

Probe of the first global route
-------------------------------

The routing stage's first global route was run on fifo6's clock tree database
with the router's length limit on some reset legs, at 1.5 times their pins'
half perimeter. A net with a limit routes ahead of the others. Lengths are
those of the global route, in whole gcells, so short nets read long:

.. list-table::
   :header-rows: 1

   * - Legs limited
     - Nets
     - Overflow
     - 499_net (um)
     - repeater_92_net (um)
     - repeater_228_net (um)
   * - none (fifo6)
     - 0
     - 0
     - 1,555
     - 727
     - 799
   * - all reset nets
     - 1,126
     - 1 edge
     - 720
     - 367
     - 324
   * - span of 50 um and more
     - 756
     - 0
     - 720
     - 367
     - 518
   * - span of 100 um and more
     - 498
     - 0
     - 806
     - 641
     - 331
   * - span of 200 um and more
     - 333
     - 0
     - 749
     - 396
     - 346

With every reset net first, one vertical gcell edge in the lane beside bank 3
ended one track over (capacity 21, usage 22 at 2,001.6, 972.0 um), and the
routing stage stops on any overflow. The limit is a priority and not a bound:
with the shorter legs limited too, some of the long ones still took detours of
over twice their span. The long legs are the ones that can take a detour round
a bank (137 um tall) and the ones the tree's repeaters are spaced for (350 um
of path), so the routing stage now limits reset legs whose pins span 200 um or
more (``ROUTE_FIRST_SPAN``), through the routing hook of the tools folder.

The run
-------

Run trees5 took fifo6's synthesis and clock tree database through the new
routing stage at ``FLOW_THREADS=8``. The global route ended without overflow
(tightest area 117% against fifo6's 118%), the flow's timing closed at
+0.22 ns setup and +0.13 ns hold, as fifo6's did, and the router left no
violation. The own checks on the flow's extraction::

    reset nets: 1263 routed, 12511 of 25366 fF coupled to neighbours, 20 over 100 fF, 0 detoured
    reset-wires: PASS
    insertion: PASS
    utilization 62.43% of the core less the keep-out (3.370 of 5.398 mm2)

.. list-table::
   :header-rows: 1

   * - Figure
     - fifo6
     - trees5
   * - ``reset_tree_clk_lnkb_2_499_net``, routed (um)
     - 1,398
     - 756
   * - ``reset_tree_clk_core_1_repeater_92_net``, routed (um)
     - 679
     - 323
   * - ``reset_tree_clk_lnkb_2_repeater_228_net``, routed (um)
     - 686
     - 255
   * - reset nets detoured
     - 3
     - 0
   * - global route overflow
     - 0
     - 0
   * - setup / hold slack, flow (ns)
     - +0.22 / +0.13
     - +0.22 / +0.13
   * - routed utilization (%)
     - 62.48
     - 62.43

Sign-off's checks were not run on trees5's layout. The clean build of the
commit that carries this stage (e690078) is run release9, whose layout is
trees5's byte for byte. There every own check passed, but sign-off's clocks
check failed at the typical corner::

    fail slew/func/typ_1p20V_25C: 194.44 ps (at most 150), u_link_b.u_write.wr_data_q[27]$_DFFE_PP_/CLK; 1 of 26432 pins over

Run trees6: clock nets first as well
------------------------------------

The failing pin is a write data register of link B set at its pins in the
channel above bank 0. The clock tree stage put it on one leaf net with seven
unpacker registers below the bank, so the leaf's wire must cross the stack.
In run fifo6 it went up the single Metal4 track at the core's east edge, just
past the bank (392 um of wire for a span of 242 um). With the reset legs
routed first that track was taken, and the wire went round the stack's west
end (1,584 um). The clock tree stage clusters sinks without regard to the
macros, and the same layouts hold seven or eight clock nets that run over
twice their span and 100 um::

    clknet_8_8__f__1472_                     pins  6 span  412.6 wire  1358.5
    clknet_leaf_364__1472_                   pins  9 span  242.0 wire  1584.2
    detoured clock nets: 8

The routing stage now gives the same priority and limit to every clock net
whose pins span 200 um or more (931 nets, with 333 reset legs). From trees5's
clock tree database the global route ended without overflow (tightest area
117%), the flow's timing closed at +0.23 ns setup and +0.13 ns hold, the
router left no violation, and four clock nets run over twice their span
(``clknet_9_17__f_clk_core``, ``clknet_11_1__f_clk_core``,
``clknet_leaf_318__1204_`` and ``clknet_7_42__f__1472_``, all driven by
``sg13g2_buf_16``). The leaf net above takes 392 um again. Sign-off's timing
and clocks checks on trees6's layout (``signoff run signoff/edprx.toml --only
timing,clocks``)::

    PASS  slack        39 of 39 items passed, 192 s
    PASS  clocks       28 of 28 items passed, 488 s
    figures: period_ns=6.25 setup_slack_ns=0.22071 hold_slack_ns=0.10071

The clock pin slew is 90 ps at the typical corner, the insertion and
reset-wires checks pass, and the routed utilization is 62.25%. A trial with
every clock net first (5,552 nets) left five clock nets over twice their
span, at six threads, and was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - trees5 (release9)
     - trees6
   * - ``clknet_leaf_364__1472_``, routed (um)
     - 1,584
     - 392
   * - clock nets over twice their span and 100 um
     - 8
     - 4
   * - worst clock pin slew, typical corner (ps)
     - 194
     - 90
   * - setup / hold slack, sign-off (ns)
     - +0.214 / +0.104
     - +0.221 / +0.101
   * - reset nets detoured
     - 0
     - 0
   * - routed utilization (%)
     - 62.43
     - 62.25

Not done: the clock tree stage still puts sinks on both sides of a bank on one
net. Four long clock nets, each from a strong buffer, still run over twice
their span, and no check here bounds a clock net's length.
