Run release1: make signoff from a clean checkout at commit 628ff91
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran once on a clean clone of commit
628ff91, with an empty ``build/``, at ``FLOW_THREADS=8``. It rebuilt the
layout from synthesis to GDS at the outline of 2,736 x 2,052 um, ran the whole
sign-off run with ``--record``, then the own checks, ``make views`` and
``make netlist-loss`` on the run's parasitics. It took 104 minutes, of which
the kit's DRC deck took 97. The layout is the same as run die8's (the flow is
deterministic at a fixed thread count).

Sign-off report, summary lines::

    PASS  slack        39 of 39 items passed, 343 s
    PASS  gatesim      24 of 24 items passed, 493 s
    PASS  mutants      2 of 2 items passed, 666 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  rtl          7 of 7 items passed, 1158 s
    PASS  lvs          11 of 11 items passed, 1246 s
    PASS  drc          3 of 3 items passed, 5836 s
    SIGNOFF PASS edprx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check does not apply to a run with ``--record``, which wrote
``runs/signoff.csv``; later runs are compared with it.

Own checks, views and netlist simulation::

    scan shift: PASS, 16 chains
    xprop: PASS, 725 pixel and 227 register samples, 16 reads
    equiv synth: PASS
    equiv layout: PASS
    fail: func slow clk_lnkb reset skew (reset from u_link_b.u_rst_sync.rst_q2) 0.604 ns over 0.6 ns
    fail: shift slow clk_lnkb reset skew (rst_lnkb_n via bypass of u_link_b.u_rst_sync.rst_q2) 0.604 ns over 0.6 ns
    insertion: FAIL
    utilization: PASS
    tm2-spacing: PASS, no wide line within 5 um of another over 50 um
    current-density: PASS
    reset-wires: PASS
    own-checks: 8 passed, 1 failed
    views: PASS
    netlist-loss: PASS
    make signoff: FAIL

The design passes sign-off at the specified outline, but the own insertion
check misses the 0.6 ns skew target on link B's root reset tree by 4 ps at
the slow corner, in both modes. Its earliest pin,
``u_link_b.u_ctrl.u_clear_sync.sync_q1``, hangs directly on the cluster buffer
``reset_tree_clk_lnkb_1_376`` (released at 2.899 ns), whose three other
loads are repeaters leading to far pins released up to 3.502 ns. The routing
stage balances clusters by their latest pin, on its own extraction, and saw
the tree's clusters within 0.263 ns, so the spread inside this one cluster
was never padded. The miss stands in ``signoff/pending``. The fix is to pad
within a cluster, or to keep a cluster's near pins off a buffer that also
drives repeaters, and it needs another whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - final3 (2,760 x 2,070 um)
     - release1 (2,736 x 2,052 um)
   * - die area (goal at most 5,620,000 um2)
     - 5,713,200 um2
     - 5,614,272 um2
   * - utilization of the core less the keep-out (floorplan check)
     - 60.9%
     - 62.01%
   * - placed cells (sign-off's count, fill aside)
     - 107,712 (routed, fill aside)
     - 108,555
   * - setup, ``func`` slow
     - +0.397 ns
     - +0.375 ns
   * - hold, worst corner
     - +0.108 ns (fast)
     - +0.100 ns (slow, link B data input)
   * - setup, ``shift`` slow
     - +2.44 ns
     - +3.21 ns
   * - recovery, removal (``func``)
     - +2.60, +0.40 ns
     - +3.16, +0.48 ns
   * - static IR drop, VDD and VSS
     - 0.17%, 0.19%
     - 0.12%, 0.16%
   * - power, workload
     - 319.5 mW
     - 317.5 mW
   * - coverage (lines, branches)
     - met
     - 98.7%, 96.9%
   * - mutants (general, control)
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - router coupling warnings on reset nets
     - 43 to 49
     - none

Setup lost 22 ps: the worst path is still an SRAM read (link A's bank 3 to
``u_read.u_half_a.capture_data_q``), whose margin follows the SRAM clock lead
that the tree builder reaches on each placement. Hold lost 8 ps: link B's data
inputs at the slow corner now bind, repaired to the flow's 0.1 ns hold margin
(``HOLD_MARGIN``), which sign-off reads as +0.100 ns; the fast corner stays at
+0.109 ns. Both margins stay positive at every corner in both modes.

The mutant draw follows the RTL, so it changed with the aligner. Its three
general survivors are a lane's shift line reading the next lane at one entry
(``rtl/edprx_lane_align.sv`` line 55), the bank address reset that every path through FLUSH repeats, and
a synchronizer stage reset that a reset of minimum length hides. The first is
new, and no test yet catches it.

Not run: the kit's density rules (the block carries no fill), and any
crosstalk analysis.
