Runs descr1 to descr8: the repaired receive path through the flow
=================================================================

These runs took the RTL with eDP's descrambler and the readiness that
qualifies the lane FIFOs' outputs (specification, Scrambling, Lane aligner and
Unpacker) through the flow at release 2.1's outline and pins. Each ran from
synthesis, or from the stage that its change touched, to the final layout or
to the stage where it stopped. Utilization is the floorplan check's figure
over the core less the keep-out, and slack is the flow's own, on its final
extraction at the slow corner where the run was routed and on placement
parasitics at the end of the clock tree stage where it was not.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Utilization (%)
     - Result
   * - release11
     - release 2.1, depth 48
     - +0.23
     - +0.11
     - 62.49
     - signed off
   * - descr1
     - repaired RTL, depth 48, release 2.1's flow
     - +0.04
     - +0.10
     - 62.31 after the trees
     - global route overflows by one track at the keep-out's corner
   * - descr2
     - the tree builder gets every buffer and inverter
     - -0.18
     - +0.10
     - 61.94 after the trees
     - the same overflow; read capture misses setup
   * - descr3
     - cells keep one gcell from the keep-out
     - -0.11
     - +0.19
     - 62.56
     - routed, over the 62.5% bound
   * - descr4
     - depth 47
     - -0.13
     - +0.08
     - 62.23
     - routed; read capture misses setup
   * - descr5
     - late SRAM clock pins moved to earlier tree drivers after the builder
     - -
     - -
     - -
     - the script stopped on an error after the first moves; link B's
       banks 2 and 3 at 3.2 ns
   * - descr6
     - descr5 with leaf drivers only
     - -
     - -
     - -
     - 2 of 13 late pins moved, stopped after the trees
   * - descr7
     - descr5 measured again after each move
     - -
     - -
     - -
     - 9 pins moved, link B's banks 2 and 3 still at 3.0 ns; stopped after
       the trees
   * - descr8
     - each SRAM clock pin behind a buffer of its own, placed before the trees
     - +0.09
     - +0.03
     - 62.44
     - routed; sign-off's slack and electrical checks pass

Trees of buffers alone
----------------------

Release 2.1's flow on the repaired RTL gave trees built of buffers alone,
where release 2.1's trees mix buffers and inverters. The tree builder chooses
its cells itself and kept to buffers for this netlist. The clock tree cells
then took 103,657 um2 against 85,622 um2, the core tree came 0.4 to 0.6 ns
later, and the first setup repair after the tree met a clock gate path at
-0.46 ns, so it took out no placement buffers. After the tree the layout
stood at 62.31% against release 2.1's 61.88% at the same stage, which routes
to about 62.9%. The builder now gets every buffer and inverter of the kit
(``-buf_list``), and in descr2 the tree cells took their usual area again
(61.94% after the trees).

The keep-out's corner
---------------------

Global routing in descr1 and descr2 ended with one gcell edge over its
adjusted capacity by one track, at the keep-out's corner::

    violation type: Horizontal congestion
        srcs: net:net16023 net:net17443 ... net:u_link_a.u_write._0216_
        comment: capacity:9 usage:10 congestion:1
        bbox = (345.6000, 345.6000) - (352.8000, 352.8000) on Layer -

The keep-out's edge at 350 um cuts the gcells along it, which keep only part
of their tracks, and link A's writer had five of its cells in the gcells
beside the corner. Cells now keep one gcell (7.2 um) from the keep-out, and
descr3 and every later run routed without overflow.

Depth 47
--------

At depth 48 the routed layout of descr3 measured 62.56%, over the routed
bound of 62.5% (checks document, Utilization)::

    utilization 62.56% of the core less the keep-out (3.377 of 5.398 mm2)

The depth is the design's sizing parameter, and one entry less takes
8,852 um2 from each link at synthesis (676,270 um2 against 685,123 um2).
descr4 measured 62.23%.

SRAM clock pins
---------------

descr2 to descr4 missed setup at the read capture of the SRAMs' core port,
in descr4 on 48 registers of link B's banks 2 and 3::

    clk_core  -0.168 g_data[2].u_bank_b.u_macro/B_DOUT[4] -> u_read.u_half_b.capture_data_q[68]$_DFF_P_/D

The macro's clock came 0.38 ns after the capture register's instead of
0.35 ns before it. The tree builder had joined the B_CLK pins of banks 2 and
3 of both stacks, which stand at one height, under one driver at x = 243 um
whose net ran to a driver at x = 2,330 um, 2,100 um across the die, and the
pins of link B's banks took the clock at 2.51 ns against 1.51 ns at banks 0
and 1. The lead buffers of the capture registers were then taken back at
their cap, which is measured from the domain's earliest clock pin. The
stage's lead table in descr4 (excerpt)::

    SRAM clock pin                        lead (ns)  registers
    g_data\[2\].u_bank_a.u_macro/B_CLK       -0.087         54
    g_data\[2\].u_bank_b.u_macro/B_CLK       -0.049         48
    g_data\[3\].u_bank_a.u_macro/B_CLK       -0.158         74
    g_data\[3\].u_bank_b.u_macro/B_CLK       -0.083         65

descr3, at depth 48, had the same fault at link B's banks 0 and 1, whose pins
hung on a net across the die from x = 2,004 um to x = 438 um.

Moving a late pin after the builder to the tree driver within 200 um whose
arrival came nearest the registers' mean less the lead (descr5) sent link A's
pins of banks 2 and 3 to the driver with the net across the die, whose far
end then reached link B's banks 2 and 3 at 3.2 ns, before the script stopped
on a removed driver. With leaf drivers only (descr6) no driver was early
enough for 11 of the 13 late pins. Measuring again after each move (descr7)
moved nine pins and left link B's banks 2 and 3 at 3.0 ns.

In descr8 each SRAM clock pin hangs behind an ``sg13g2_buf_4`` of its own,
placed at the pin before the trees are built, so that the builder clusters
and balances it as it does a register. Every lead is then positive::

    SRAM clock pin                        lead (ns)  registers
    g_data\[2\].u_bank_a.u_macro/B_CLK        0.304         54
    g_data\[2\].u_bank_b.u_macro/B_CLK        0.143         48
    g_data\[3\].u_bank_a.u_macro/B_CLK        0.358         74
    g_data\[3\].u_bank_b.u_macro/B_CLK        0.214         65
    u_marker_b.u_macro/A_CLK                  0.001         39

The flow ends at +0.09 ns setup and +0.03 ns hold with no failing endpoint,
and sign-off's slack (39 items) and electrical (19 items) checks pass on the
layout. A clean checkout at 8 threads gives the same final DEF as the trial
at 7. The write ports' leads (link clocks) are 0.00 to 0.21 ns, below the
planned 0.3 to 0.4 ns, and the hold repair meets their input hold with delay
cells, as the flow document says of the write ports.

Not checked here: the whole sign-off, the own checks and the power of these
layouts; they were run on the release's layout (run release12).
