Run cts2: repeated reset trees and the SRAM clock lead
======================================================

With repeaters every 350 um and the repairs kept off, the reset trees were
still built bottom-up, with each buffer at the centre of its children. A path
therefore ran from the synchronizer to the centre of the whole domain and back
out, which for the root part of link B crossed the die twice::

    u_link_b._244_/X (sg13g2_mux2_1)                 2.63
    reset_tree_clk_lnkb_1_repeater_90 .. _95          3.12 .. 4.05
    reset_tree_clk_lnkb_1_3_1/X (sg13g2_buf_16)       4.24
    reset_tree_clk_lnkb_1_repeater_87 .. _89          4.69 .. 5.03
    u_link_b.u_channel.ctl[2]$_DFFE_PP0P_/RESET_B     5.68

The core tree reached 3.11 ns and the root part of link B 3.06 ns, both over
budget. The tree is now grown top-down from a buffer beside the synchronizer,
with each buffer at the corner of its part nearest to its parent, over
clusters of eight loads.

The SRAM clock pins, hung on earlier nets of the tree, missed the lead in two
ways. Every net of the tree already drives eight pins, so the hung pin broke
the fanout limit (``clkbuf_5_20_0__1469_/X`` with 10). Restricted to nets with
room, the search found few near the banks, and one clock pin landed on a net
3.0 ns late, which stopped the stage on its insertion check::

    Error: cts.tcl, 484 clock insertion over its budget: clk_core clk_lnkb

The SRAMs now stay sinks of the tree, and the registers at each port take
their clock through one ``sg13g2_buf_2`` per leaf net (run cts3).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts2
     - cts3
   * - core reset tree (ns)
     - 1.60 to 3.11
     - 0.70 to 2.72
   * - link reset trees (ns)
     - 1.11 to 3.06
     - 0.72 to 1.91
   * - SRAM clock lead (ns)
     - 0.17 to 0.42
     - 0.31 to 0.37
   * - fanout over 8
     - 1 net
     - none
   * - worst setup, worst hold (ns)
     - +0.01, +0.10
     - +0.36, +0.10
