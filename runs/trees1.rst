Runs trees1 to trees4: the flow's extraction, the core clock's skew and the core reset tree
===========================================================================================

Run final4 (runs/final4.rst) left three own-check items open on release 2.0's
layout: the core clock's skew (0.618 ns against 0.6 ns) and the core reset
tree in shift mode (3.018 ns against 3.0 ns), both on sign-off's parasitics
only, and one reset net that the router detoured. These runs started from the
placement of commit 027a2d7 (unchanged), with ``FLOW_THREADS=8``. Figures are
the flow's own at the slow corner unless a line names sign-off.

Diagnosis on the layout of run final4
-------------------------------------

The insertion check read the layout of run final4 once with sign-off's slow
parasitics and once with the flow's scaled extraction (``route_slow.spef``):
the core clock's skew read 0.618 and 0.559 ns. Sign-off's and the flow's
extractions gave a core clock leaf net (``clknet_leaf_4_clk_core``) about the
same capacitance (2.60 and 2.89 fF) but 69.8 and 15.5 ohm, and the core reset
tree net ``reset_tree_clk_core_1_129_net`` 1,015 and 381 ohm. The database's
cut layers held 2 ohm for Via1 to Via4, 0.4 and 0.22 ohm for the top vias,
a tenth of the kit's technology LEF (20, 4 and 2.2 ohm): the platform's RC
settings, which the flow sources for its estimates, set them so, and the
extraction takes a cut's resistance from the database. With the LEF's cut
resistances set before extraction the flow read 69.5 and 1,010.5 ohm on the
same nets, the core clock's skew 0.609 ns and the core shift reset tree
3.013 ns, against sign-off's 0.618 and 3.018 ns (``flow/kit_cuts.tcl``).

The core clock's skew ran from the read ports of the marker banks, the
domain's earliest pins (1.394 and 1.419 ns at sign-off), to the read channel
registers of link B's half that the SRAM clock lead delays (2.013 ns). The
marker banks' read paths had 0.83 ns of setup slack at sign-off's slow corner.
The SRAM lead cap (0.4 ns) holds on placement parasitics, and routing moved
the spread by about 0.2 ns.

The core's shift reset tree ran latest to the read address registers below
link B's bank 0 (cluster buffer ``reset_tree_clk_core_1_33``), behind the
detoured leg: the tree's path took 0.71 ns from the port to the bypass
multiplexer and 2.13 ns of tree, 14 stages of ``sg13g2_buf_8`` and
``sg13g2_buf_16``. The detoured leg joined two repeaters on the two level legs
of a path round the bank's inner edge, with the path's corner between them, so
the router's shortest way crossed the bank upright, which the bank's blocked
Metal1 to Metal4 forbid.

Run trees1: corner repeaters and strong repeaters
-------------------------------------------------

The clock tree stage put a repeater at a path's corner between neighbours that
no single bend joins (flow document, Reset trees), and used ``sg13g2_buf_16``
for every repeater; the routing stage set the kit's cut resistances and
buffered early SRAM clock pins (flow document, SRAM clock lead). The placement
of the stronger repeaters moved neighbouring cells, and the clock tree builder
then built different trees: ``clk_lnkb`` 1.94 to 2.18 ns against 1.70 to
1.91 ns. The first global route ended with one gcell edge one track over
(Metal2, capacity 21, at 1,994 to 2,002 um, 936 to 943 um, beside link B's
bank 3), and the stage stopped before detailed routing, as it must.

Run trees2: corner repeaters alone
----------------------------------

The repeaters stayed ``sg13g2_buf_8``; the trees came out as in run final4's
flow. Two corner repeaters were placed. The routing stage read setup -0.28 ns
after the first detailed route with the kit's cuts, buffered six SRAM read
ports (eight ``sg13g2_buf_1``, the marker banks twice) and ended at +0.13 ns
setup and +0.12 ns hold. On the flow's scaled extraction:

- core clock skew 0.540 ns (SRAM clock pins 1.550 to 1.670 ns, registers
  1.537 to 2.077 ns): passes;
- core shift reset tree 3.076 ns: fails. The latest pin was a read address
  register of link B's half whose own delay cell, added for being 0.721 ns
  early, took 0.78 ns behind a cluster buffer that drove 0.27 pF;
- the detoured leg of run final4 was routed straight, but the cluster net
  ``reset_tree_clk_core_1_34_net`` detoured (1,300 um over a span of 535 um);
- routed utilization 64.09%.

Run trees3: the core reset tree's buffers made strong at routing
----------------------------------------------------------------

On run trees2's placement and trees, the routing stage made the 228
``sg13g2_buf_8`` of the core reset tree and of its port's wire
``sg13g2_buf_16`` before padding the clusters (flow document, Reset trees).
The clock trees are those of run trees2. The stage ended at +0.13 ns setup and
+0.12 ns hold, and the detailed router without violations.

On sign-off's parasitics (``signoff run --only timing,power`` on this layout,
``build/so_try3``)::

    PASS  slack        39 of 39 items passed
    PASS  clocks       28 of 28 items passed
    PASS  power        6 of 6 items passed
    figures: power_mw=219.04 period_ns=6.25 setup_slack_ns=0.12677 hold_slack_ns=0.12427

and the insertion check with those parasitics::

    clk_core  all clock pins                                 5169    1.538   1.643   2.089   0.551       -  pass
    clk_core  rst_core_n via bypass of u_core_rst_sync.rst_q2 686    2.653   2.816   2.996   0.342   2.973  pass
    insertion: PASS

The reset net check found two detours: ``reset_tree_clk_core_1_34_net``
(1,229 um over a span of 534 um), from a cluster buffer in link B's second
channel to four repeaters in the column beside the stack, and
``reset_tree_clk_core_1_repeater_4_net`` (897 um over 361 um), from a repeater
beside link A's bank 0 to a pin's delay cell below it. Both run in the columns
beside the stacks, the die's most crowded, where the first global route of run
trees1 overflowed. The check listed only the first, since it listed the 15
largest nets alone; it now lists every detoured net as well. Routed
utilization is 64.17% (3.464 of 5.398 mm2). Scan shift (16 chains) and the
equivalence of the layout netlist pass.

Run trees4: global routing without timing weights
-------------------------------------------------

The router weighs each net by its slack, and the reset nets, with 2.7 ns of
recovery slack, are the ones it sends round the crowded columns. Run trees4
repeated run trees3 with ``-critical_nets_percentage 0`` on the first global
route. The stage ended at +0.13 ns setup and +0.12 ns hold, but on the flow's
scaled extraction the core shift reset tree read 3.018 ns (fails) and the core
clock's skew 0.574 ns, and two reset nets still detoured, both from repeaters
beside link A's bank 0 to pins below it (``reset_tree_clk_core_1_repeater_4_net``
882 um over 361 um, ``reset_tree_clk_core_1_repeater_2_net`` 837 um over
334 um). The change was not kept; the flow is that of run trees3 (commit
2422f21), and the detours stay listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run final4 (sign-off)
     - Run trees2 (flow)
     - Run trees3 (flow)
     - Run trees3 (sign-off)
   * - core clock skew (ns)
     - 0.618
     - 0.540
     - 0.548
     - 0.551
   * - core shift reset tree (ns)
     - 3.018
     - 3.076
     - 2.967
     - 2.973
   * - setup, hold, slow corner (ns)
     - +0.112, +0.082
     - +0.13, +0.12
     - +0.13, +0.12
     - +0.127, +0.124
   * - detoured reset nets
     - 1
     - 1
     - 2
     - 2
   * - routed utilization
     - 64.06%
     - 64.09%
     - 64.17%
     - 64.17%
   * - power (mW)
     - 219.76
     -
     -
     - 219.04
