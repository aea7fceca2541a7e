Runs release4 and release5: release 1.1 from one clean checkout
===============================================================

Release 1.1 is signed off by one ``make signoff`` from a clean checkout at one
commit: the released design built from the committed files into an empty
``build/``, its whole sign-off run, the own checks, the views and the link A
loss netlist simulation on it; then, from its routed database, ECO 1 and the
same on the ECO's layout (runs/eco1.rst describes the ECO). Both runs below
used ``FLOW_THREADS=8`` and no ``SIGNOFF_ARGS``, so that the record check of
each configuration compared its figures with ``runs/signoff.csv``.

Run release4, stopped
---------------------

``make signoff`` ran on a clean clone of commit 52b0295. The flow built the
released layout in about two minutes, and its ``final.def`` was byte for byte
that of run release2 (SHA-256 0699136c...). The released configuration's
sign-off ended ``SIGNOFF PASS`` with 30 checks passed, the record check
among them (87 of 87 figures within 2% of ``runs/signoff.csv``).

The own checks after it read ``build/edprx/place.def``, not the final DEF.
``CHECK_DEF``, the checks' layout, is ``final.def``, else ``route.def``, else
``place.def``, whichever exists when the variable is expanded, and make
exports it. Since ECO 1 came in, ``make signoff`` only starts two sub-makes,
``signoff-released`` and ``signoff-eco``; the top make expanded the default
for the first sub-make's environment before anything was built, and the
placement DEF was passed on from there. The insertion check failed on it (no
clock tree, so it read up to 122 ns of clock insertion on the link clocks'
unbuffered nets) and so did the reset-wire check (no routed reset net): 8 of
10 passed. The scan shift simulation, the equivalence runs, the utilization
check and the link A loss simulation passed on the placement DEF, which is
not the layout that they are meant to judge. The views, which name the final
DEF themselves, passed. In release1 and release2 the ``signoff`` target built
the layout itself before its checks, and runs release3 and eco1 started with
a built ``build/``, so they read the final DEF.

The run was stopped during the ECO's sign-off. Commit fbab271 makes
``signoff-released`` name the final DEF and GDS for its checks, as
``signoff-eco`` already did for the ECO's layout.

Run release5
------------

``make signoff`` then ran on a fresh clean clone of commit fbab271, with an
empty ``build/``. It took 194 minutes on this machine: 96 for the released
configuration (the flow 3, its sign-off run 89, in which the kit's DRC deck
took 88, then the own checks, views and loss simulation 5) and 98 for ECO 1
(its build 1, its sign-off run 93, which the DRC deck took whole, then the
domain margins, own checks, views and loss simulation). Both configurations
end ``SIGNOFF PASS``, and the run ends ``make signoff: PASS``.

The clean build's ``final.def`` is byte for byte run release2's (SHA-256
0699136c...), and the ECO's ``final.def`` is byte for byte run eco1's
(SHA-256 f7d7d3c4...).

Released configuration
~~~~~~~~~~~~~~~~~~~~~~

Sign-off report, summary lines::

    PASS  bench        18 of 18 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  slack        39 of 39 items passed, 327 s
    PASS  gatesim      24 of 24 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 678 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  rtl          7 of 7 items passed, 1116 s
    PASS  lvs          11 of 11 items passed, 1171 s
    PASS  drc          3 of 3 items passed, 5307 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       87 of 87 items passed, 0 s
    SIGNOFF PASS edprx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared all 87 figures with those of run release3 in
``runs/signoff.csv``, which equal run release2's but for the testbench's
(runs/eco1.rst), and each lies within 2%. Its rtl check again rests the same
21 of 81,255 compare points (the frame CRC unit's wide parity bits) on random
simulation.

Own checks, views and netlist simulation, each on ``build/edprx/final.def``::

    scan shift: PASS, 16 chains
    xprop: PASS, 725 pixel and 227 register samples, 16 reads
    equiv synth: PASS
    equiv layout: PASS
    equiv-crc: PASS
    insertion: PASS
    utilization 62.01% of the core less the keep-out (3.347 of 5.398 mm2)
    current-density: PASS
    reset nets: 1443 routed, 9149 of 20982 fF coupled to neighbours, 6 over 100 fF, 0 detoured
    own-checks: 10 passed, 0 failed
    views: 16 files, 688 ports of edprx from build/edprx/final.def, 688 LEF pins, clocks clk_core clk_lnka clk_lnkb clk_reg
    views: PASS
    netlist-loss: PASS
    make signoff-released: PASS

ECO 1
~~~~~

Sign-off report, summary lines::

    PASS  bench        18 of 18 items passed, 59 s
    PASS  slack        39 of 39 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  frozen       7 of 7 items passed, 526 s
    PASS  mutants      2 of 2 items passed, 684 s
    PASS  ir           2 of 2 items passed, 775 s
    PASS  rtl          7 of 7 items passed, 1165 s
    PASS  lvs          11 of 11 items passed, 1232 s
    PASS  drc          3 of 3 items passed, 5571 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       87 of 87 items passed, 0 s
    SIGNOFF PASS edprx_eco1: 31 passed; not applicable: rebuilt, levels, faults

The record check compared all 87 figures with run eco1's, each within 2%. The
frozen check and the ECO's goals give the figures of run eco1: 149 cells
added, 20 removed, none moved or resized, and 328 nets routed again.

Domain margins, own checks, views and netlist simulation, each on
``build/eco1/final.def``::

    untouched domain: clk_core, limit 10 ps
    domain margins: PASS
    scan shift: PASS, 16 chains
    xprop: PASS, 725 pixel and 227 register samples, 16 reads
    equiv synth: PASS
    equiv layout: PASS
    equiv-crc: PASS
    insertion: PASS
    utilization 62.04% of the core less the keep-out (3.349 of 5.398 mm2)
    current-density: PASS
    reset nets: 1446 routed, 9224 of 21093 fF coupled to neighbours, 6 over 100 fF, 0 detoured
    own-checks: 10 passed, 0 failed
    views: 16 files, 688 ports of edprx from build/eco1/final.def, 688 LEF pins, clocks clk_core clk_lnka clk_lnkb clk_reg
    views: PASS
    netlist-loss: PASS
    make signoff-eco: PASS
    make signoff: PASS

``clk_core`` moved by at most 0.1 ps in either mode at either corner. The
link domains moved by at most 1.6 ps; ``clk_reg`` lost 294 ps of setup and
gained 90 ps of hold at the slow corner, on the new ``reg_rdata`` paths.

Before and after
~~~~~~~~~~~~~~~~

Both columns are this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (released configuration)
     - release 1.1 (ECO 1)
   * - setup, ``func`` slow (binding path)
     - +0.375 ns, SRAM read
     - +0.375 ns, SRAM read
   * - ``clk_reg`` setup, ``func`` slow
     - +6.954 ns
     - +6.660 ns
   * - hold, worst (slow corner, link B data input)
     - +0.100 ns
     - +0.100 ns
   * - hold, fast corner
     - +0.109 ns
     - +0.109 ns
   * - placed cells
     - 108,556
     - 108,685
   * - cells added, removed, moved, resized
     - 
     - 149, 20, 0, 0
   * - nets routed again
     - 
     - 328 (264 of the patch)
   * - static IR drop, VDD and VSS
     - 0.12%, 0.16%
     - 0.12%, 0.16%
   * - power
     - 317.5 mW
     - 316.4 mW
   * - coverage, lines and branches
     - 98.6%, 96.7%
     - 98.6%, 96.7%
   * - mutants caught, general and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - routed utilization (own check)
     - 62.01%
     - 62.04%
   * - sign-off run time on this machine
     - 89 min (DRC 88)
     - 93 min (DRC 93)

What was not run
----------------

The kit's density rules were not run (the block carries no fill), and
crosstalk is not analysed. The two ECO cases that can't be timed from the
ports, a restart lost in a register reset that interrupts a round and one lost
in a link reset, are argued in the specification and not tested.
