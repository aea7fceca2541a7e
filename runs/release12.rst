Runs release12 and descr9: release 2.2's first clean build and its clock trims
==============================================================================

Release 2.2's first candidate was commit fbeb3e9: release 2.1 with the
repaired receive path (eDP's descrambler, and readiness that qualifies the
symbols leaving the lane FIFOs), the testbench, model and vectors to match,
LANE_FIFO_DEPTH 47, and the flow changes of runs descr1 to descr8. One
``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of it with an
empty ``build/`` (87 minutes, 22:29 to 23:56). Its final DEF is run descr8's
byte for byte (SHA-256 ed36f4a1...).

Sign-off passed::

    SIGNOFF PASS edprx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with 199.93 mW in the sustained workload, setup +0.090 ns and hold +0.047 ns
at the slow corner, DRC without a marker and LVS clean. The views and the
link A loss netlist simulation passed. One own check failed, so ``make
signoff`` ended ``FAIL``::

    clk_core  all clock pins                 5205    1.469   1.968   2.198   0.729       -  FAIL
    clk_lnkb  all clock pins                10324    2.305   2.511   2.701   0.396       -  FAIL
    fail: func slow clk_core skew 0.729 ns over 0.6 ns
    fail: func slow clk_lnkb insertion 2.701 ns over 2.7 ns
    own-checks: 10 passed, 1 failed
    make signoff: FAIL

The sign-off command's clock check passed, since it bounds the skew at port
registers; the specification's 0.6 ns over every sink of a domain and the
insertion budgets are the own insertion check's.

Cause
-----

Core skew. The core's clock gates took the clock from 0.90 to 1.50 ns after
the tree builder (release 2.1: 0.74 to 1.00 ns), so the flip-flops behind
the later gates and the capture registers of link B's banks 2 and 3 ran to
2.20 ns, while 2,123 ungated registers started at 1.47 ns. The routing
stage's trim moved only SRAM clock pins.

Link B's insertion. The root clock gate of link B was fed by an inverter of
drive 1 (``clkbuf_leaf_0_clk_lnkb``, ``sg13g2_inv_1``), where release 2.1's
tree had one of drive 4. It put the gate's output 0.25 ns later (0.925 ns
against 0.680 ns on the flow's extraction), and every register of the link
with it. The tree builder chooses the cells of each net itself.

Fix and run descr9
------------------

On the extracted wires of its first detailed route the routing stage now
gives each leaf net whose earliest register is before the domain's latest
less the skew limit and the margin an ``sg13g2_buf_2`` ahead of its driver,
and sizes each tree cell of drive 1 on the way from the port to a register
later than the domain's budget less the margin to drive 4 (flow document,
SRAM clock lead). Run descr9 is run descr8's clock tree database with that
stage::

    clk_core round 1: registers 1.468 to 2.189 ns, 243 leaves changed
    clk_core round 2: registers 1.566 to 2.189 ns, 16 leaves changed
    clk_core round 3: registers 1.639 to 2.189 ns, 0 leaves changed
    clk_lnkb round 1: registers 2.297 to 2.686 ns, 1 leaves changed
    clk_lnkb round 2: registers 2.153 to 2.553 ns, 0 leaves changed
    clock trim: 259 leaves delayed, 1 tree cells sized up

The insertion check on sign-off's parasitics of descr9's layout, which
sign-off's slack, electrical and parasitics checks passed::

    clk_core  all clock pins                 5205    1.630   1.990   2.196   0.566       -  pass
    clk_lnkb  all clock pins                10324    2.160   2.376   2.571   0.411       -  pass

.. list-table::
   :header-rows: 1

   * - Figure
     - release12 (descr8's layout)
     - descr9
   * - core skew, slow corner
     - 0.729 ns
     - 0.566 ns
   * - link B latest clock pin, slow corner
     - 2.701 ns
     - 2.571 ns
   * - setup, hold (flow's own report)
     - +0.09 ns, +0.03 ns
     - +0.09 ns, +0.11 ns
   * - utilization
     - 62.44%
     - 62.39%

The 259 leaf buffers cost about 1,900 um2, and the hold repair then needed
fewer cells. The core's skew keeps 34 ps of margin. Not run on descr9: the
whole sign-off and the other own checks, which run release13 ran on the same
flow from a clean checkout.
