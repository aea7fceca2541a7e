Run cts1: first clock trees and reset trees
===========================================

The first clock tree stage ran on the placed design at ``LANE_FIFO_DEPTH`` 48.
It took the buffer chains of the synchronized resets out and rebuilt each reset
as a bottom-up tree of fanout 8, with buffers at the centres of their loads and
nothing else on the long wires. The SRAM clock pins were kept off the tree
builder and hung afterwards on the tree net nearest to a 0.35 ns lead.

The clock trees met their budgets (core 1.44 to 1.50 ns, links 1.72 to
2.04 ns, register 0.72 to 0.74 ns, skew under 75 ps), but the core reset tree
did not. Repair buffered its long wires against slew and crosstalk, one cell
every 100 to 200 um::

    [INFO RSZ-9970] Found 159 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
    [INFO RSZ-0038] Inserted 454 buffers in 209 nets.
    worst reset arrival 7.204458 u_read.u_half_b.rd_addr_q[2][7]$_DFFE_PP0P_/RESET_B

The worst path passed 34 buffers and arrived 5.07 ns after the synchronizer.
Recovery still held by 0.16 ns, but the tree was far over the core's 3.0 ns
budget. Setup repair also moved the SRAM leads to 0.17 to 0.41 ns, and one
SRAM write port lost all its registers from view behind the new hold cells, so
the lead report divided by zero.

The fix put repeaters on every tree wire longer than 350 um and held the tree's
cells and nets from the repairs (run cts2), and the register search now walks
through buffers and delay cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts1
     - cts2
   * - core reset tree (ns)
     - 2.07 to 5.07
     - 1.60 to 3.11
   * - link B root reset tree (ns)
     - 2.21 to 3.67
     - 2.00 to 3.06
   * - worst setup (ns)
     - -0.01
     - +0.01
   * - worst hold (ns)
     - +0.10
     - +0.10
   * - hold cells
     - 1,730
     - 1,703

Slack is from the stage's own estimate on placement, both corners together.
