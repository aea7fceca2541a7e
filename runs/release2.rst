Run release2: make signoff from a clean checkout at commit bfd1daf
=================================================================

Run release1 missed the 0.6 ns skew target on link B's root reset tree by
4 ps (runs/release1.rst). The routing stage now gives each reset pin that
releases more than 0.45 ns before its tree's latest pin its own delay cells,
after the cluster pads. On this layout it padded one pin::

    reset_tree_clk_lnkb_1: pin u_link_b.u_ctrl.u_clear_sync.sync_q1$_DFF_PP0_/RESET_B 0.582 ns early, 1 cells

``make signoff SIGNOFF_ARGS=--record`` then ran once on a clean clone of
commit bfd1daf, with an empty ``build/``, at ``FLOW_THREADS=8``, as for
release1. It took 105 minutes, of which the kit's DRC deck took 99.

Sign-off report, summary lines::

    PASS  slack        39 of 39 items passed, 333 s
    PASS  gatesim      24 of 24 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 654 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  rtl          7 of 7 items passed, 1165 s
    PASS  lvs          11 of 11 items passed, 1220 s
    PASS  drc          3 of 3 items passed, 5919 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS edprx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, views and netlist simulation::

    insertion: PASS
    reset nets: 1443 routed, 9149 of 20982 fF coupled to neighbours, 6 over 100 fF, 0 detoured
    own-checks: 9 passed, 0 failed
    views: 16 files, 688 ports of edprx from build/edprx/final.def, 688 LEF pins, clocks clk_core clk_lnka clk_lnkb clk_reg
    views: PASS
    netlist-loss: PASS
    make signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - release1
     - release2
   * - link B root reset tree skew, slow corner, both modes
     - 0.604 ns (fails)
     - 0.449 ns
   * - its earliest pin (``sync_q1`` of the clear synchronizer)
     - 2.899 ns
     - 3.054 ns
   * - link B root reset tree skew, fast corner
     - 0.254 ns
     - 0.193 ns
   * - setup ``func`` slow, hold worst
     - +0.375, +0.100 ns
     - +0.375, +0.100 ns
   * - placed cells
     - 108,555
     - 108,556
   * - own checks
     - 8 of 9
     - 9 of 9

Every other figure of release1 holds: the die of 5,614,272 um2, routed
utilization 62.01%, IR drop, power, coverage and the mutant draw, whose three
general survivors are listed in runs/release1.rst. The figures of this run
are recorded in ``runs/signoff.csv``.

Not run: the kit's density rules (the block carries no fill), and any
crosstalk analysis.
