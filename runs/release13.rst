Run release13: release 2.2 from a clean checkout
================================================

Release 2.2 is commit bd360fc: release 2.1 with the repaired receive path
(eDP's descrambler, and readiness that qualifies the symbols leaving the lane
FIFOs), LANE_FIFO_DEPTH 47, the flow changes of runs descr1 to descr8, and the
routing stage's clock trims of run descr9. One ``make signoff
SIGNOFF_ARGS=--record`` ran on a clean clone of that commit with an empty
``build/``, at the flow's pinned ``FLOW_THREADS=8``: synthesis, the flow, the
whole sign-off run with its figures recorded, then the own checks, the views
and the link A loss netlist simulation on the run's parasitics. It took 98
minutes (00:55 to 02:33), DRC 92 minutes of those. ``runs/signoff.csv`` is
that run's record. The clean build's ``final.def`` is run descr9's byte for
byte (SHA-256 b0d3d7b1...).

The verdict::

    SIGNOFF PASS edprx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The four goals pass, the power goal among them: 200.62 mW against at most
240 mW. DRC found no marker, LVS no fault, and timing passed in both modes at
the slow, typical and fast corners. Equivalence and the RTL match passed, the
RTL match with 19 of 81,669 compare points (the frame CRC's) resting on
random cycles. The lock check has no lock to compare in a clone outside the
project's workspace, and the record check has nothing to compare while the
figures are being recorded.

``make signoff`` ends ``PASS``::

    clk_core  all clock pins                 5205    1.630   1.990   2.196   0.566       -  pass
    clk_lnkb  all clock pins                10324    2.160   2.376   2.571   0.411       -  pass
    insertion: PASS
    utilization 62.39% of the core less the keep-out (3.368 of 5.398 mm2)
    utilization: PASS
    own-checks: 11 passed, 0 failed
    views: 17 files, 688 ports of edprx from build/edprx/final.def, 688 LEF pins, clocks clk_core clk_lnka clk_lnkb clk_reg, 1530 spare cells
    views: PASS
    gating delay: 2 link cycles (limit 4)
    netlist-loss: PASS
    make signoff: PASS

Every own check passes: the scan shift simulation through all 16 chains, the
four-state start, the equivalence of the gate netlists, the frame CRC proof,
insertion and skew over every sink in both modes at both corners, the routed
utilization, the TopMetal2 spacing, the clock-path slew step (which measures
nothing, since the constraints set no clock-path slew limit), the supply
current density, the clock and reset nets, none of which detours, and the
spare cells. The link A loss simulation of the routed netlist gates the link
clock within 2 link cycles and is exact from the first frame after lock.

The ``DIEAREA`` line and the 686 signal pins of the final DEF, in their
order, equal those of the floorplan DEF of commit d7167db (release 2.1),
rebuilt for the comparison. The supply pins are added by the power grid
stage, whose script is unchanged since that commit. The outline, ports, pin
order, pins and abstract footprint are release 2.1's. The routed layout is ``runs/edprx.png``.

Release 2.1 against release 2.2
-------------------------------

Release 2.1's figures are run release11's, on its own layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (release11)
     - Release 2.2 (release13)
   * - power, sustained workload, ``func``, typical corner
     - 199.95 mW, of which the spare cells 1.11 mW
     - 200.62 mW, of which the spare cells 1.10 mW
   * - placed cells (sign-off's count)
     - 106,234
     - 108,007
   * - synthesized cells
     - 81,125
     - 80,346
   * - cell area
     - 2,487,658 um2
     - 2,482,653 um2
   * - routed utilization, core less the keep-out (own check)
     - 62.49%
     - 62.39% (bound 62.5%)
   * - wire length
     - 8.75 m
     - 8.59 m
   * - static IR drop, VDD and VSS
     - 0.122%, 0.157%
     - 0.168%, 0.221%
   * - setup, ``func`` and ``shift``, slow corner
     - +0.230 ns, +2.69 ns
     - +0.086 ns, +2.57 ns
   * - hold, slow and fast corners
     - +0.165 ns, +0.110 ns
     - +0.109 ns, +0.077 ns
   * - latest clock pin, slow corner: core, link A, link B, register
     - 2.03, 2.13, 2.27, 0.55 ns
     - 2.20, 2.12, 2.57, 0.56 ns
   * - skew, slow corner: core, link A, link B, register
     - 0.56, 0.42, 0.48, 0.02 ns
     - 0.57, 0.33, 0.41, 0.01 ns
   * - longest reset tree and its skew, slow corner
     - 2.60 ns (core, ``shift``), 0.48 ns
     - 2.66 ns (core, ``shift``), 0.38 ns
   * - clock pin slew, typical corner
     - 77 ps
     - 70 ps
   * - sustained pixel rate
     - 947.9 Mpixel/s
     - 947.9 Mpixel/s
   * - coverage, lines and branches
     - 98.6%, 96.7%
     - 98.6%, 96.6%
   * - mutants caught, general and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - own checks passed
     - 11 of 11
     - 11 of 11
   * - ``make signoff`` from a clean checkout
     - 95 min (DRC 89)
     - 98 min (DRC 92)

Release 2.2 has 1,773 more placed cells on 779 fewer synthesized ones. The
routing stage's clock trims add 270 buffers, the SRAM clock pins 20, and hold
and delay cells grow from 39,031 to 50,108 um2, 26,645 um2 of them placed
by the clock tree stage. Cell area by class (``make cell-classes`` on both layouts):

.. list-table::
   :header-rows: 1

   * - Class (um2)
     - Release 2.1
     - Release 2.2
   * - registers, clock gates and logic of synthesis
     - 2,103,325
     - 2,083,243
   * - synthesis buffers and inverters
     - 25,146
     - 25,917
   * - placement repair
     - 79,881
     - 77,386
   * - clock tree stage repair
     - 14,022
     - 8,112
   * - routing stage repair
     - 16,796
     - 30,651
   * - hold and delay cells
     - 39,031
     - 50,108
   * - clock trees, SRAM clock pin, lead and trim buffers
     - 86,518
     - 86,186
   * - reset trees and their pads
     - 41,666
     - 40,379
   * - scan enable tree and scan output gates
     - 31,747
     - 31,389
   * - tie cells and antenna diodes
     - 23,400
     - 23,154
   * - spare cells
     - 26,127
     - 26,127
   * - all standard cells
     - 2,487,658
     - 2,482,653

Power by group and clock network, from sign-off's power check:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.1 (mW)
     - Release 2.2 (mW)
   * - clock
     - 29.13
     - 29.92
   * - sequential
     - 112.28
     - 111.19
   * - combinational
     - 35.15
     - 36.12
   * - macro
     - 23.39
     - 23.39
   * - total
     - 199.95
     - 200.62
   * - clock network, ``clk_core``
     - 10.87
     - 11.79
   * - clock network, ``clk_lnka``
     - 8.86
     - 8.71
   * - clock network, ``clk_lnkb``
     - 9.06
     - 8.98
   * - clock network, ``clk_reg``
     - 0.35
     - 0.44
   * - spare cells
     - 1.11
     - 1.10

The units come from the power check's instance table with
``scripts/power_units.py`` and the clock network cells of
``scripts/power_cells.tcl`` on the release's database, as for release 2.1.
The largest units of release 2.2 are the two aligners (22.59 and 22.48 mW),
the buffer reader (11.96 mW) and the gearbox (9.70 mW). The core's clock
network draws 0.92 mW more than in release 2.1, and the routing stage's trims
put 259 buffers into it (run descr9).

What is left
------------

The core's clock skew keeps 34 ps to the specification's 0.6 ns and link B's
latest clock pin 0.13 ns to its 2.7 ns budget; the utilization keeps 0.11
points to its bound. The density rules are not run (no fill), crosstalk is not analysed,
and the buffer reader and gearbox are not reworked for power.
