Run release11: release 2.1 from a clean checkout, with spare cells
===================================================================

Release 2.1 is commit d7167db: release 2.0's RTL and testbench, with 90 spare
cell groups placed by the spare stage, tree nets that keep to one side of a
macro, and the area taken back from the repairs (runs area1 and spares1 to
spares10). One ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
that commit with an empty ``build/``, at the flow's pinned
``FLOW_THREADS=8``: synthesis, the flow, the whole sign-off run with its
figures recorded, then the own checks, the views and the link A loss netlist
simulation on the run's parasitics. It took 95 minutes on this machine (13:09
to 14:44), DRC 89 minutes of those. ``runs/signoff.csv`` is that run's record.

The verdict::

    SIGNOFF PASS edprx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The four goals pass, the power goal among them: 199.95 mW against at most
240 mW. DRC found no marker, LVS no fault, and timing passed in both modes at
the slow, typical and fast corners. The structure check found no constant
output and lists nothing for the spares, whose gate outputs have no net;
equivalence and the RTL match passed with the spare flip-flops in, the RTL
match with 18 of 82,593 compare points (the frame CRC's) resting on random
cycles, as in release 2.0. The electrical check passed on all 360 spare tie
nets. The lock check has no lock to compare in a clone outside the project's
workspace, and the record check has nothing to compare while the figures are
being recorded.

``make signoff`` ends ``PASS``::

    utilization 62.49% of the core less the keep-out (3.373 of 5.398 mm2)
    utilization: PASS
    reset-wires: PASS
    spare-cells: PASS
    own-checks: 11 passed, 0 failed
    views: 17 files, 688 ports of edprx from build/edprx/final.def, 688 LEF pins, clocks clk_core clk_lnka clk_lnkb clk_reg, 1530 spare cells
    views: PASS
    netlist-loss: PASS
    make signoff: PASS

Every own check passes: the scan shift simulation through all 16 chains with
the 180 spare flip-flops in them, the four-state start, the equivalence of the
gate netlists, the frame CRC proof, insertion and skew over every sink
(spare flip-flops included) in both modes at both corners, the routed
utilization within the specification's 62.5%, the TopMetal2 spacing, the
clock-path slew step (which measures nothing, since the constraints set no
clock-path slew limit), the supply current density, the clock and reset nets,
none of which detours, and the spare cells. The link A loss simulation of the
routed netlist gates the link clock within 2 link cycles and is exact from
the first frame after lock.

The clean build's ``final.def`` is run spares9's byte for byte (SHA-256
85448c86...). Its ``DIEAREA`` and its ``PINS`` section equal those of the
build of commit 5e3e4c4 (release 2.0, run release10), so the outline, ports,
pin order, pins and abstract footprint are release 2.0's. The routed layout is
``runs/edprx.png``.

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are run release10's, on its own layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (release10)
     - Release 2.1 (release11)
   * - power, sustained workload, ``func``, typical corner
     - 199.16 mW
     - 199.95 mW, of which the spare cells 1.11 mW
   * - placed cells (sign-off's count)
     - 107,081
     - 106,234, of which 1,530 spare cells
   * - synthesized cells
     - 81,125
     - 81,125
   * - cell area
     - 2,474,715 um2
     - 2,487,658 um2, of which 26,127 um2 spare cells
   * - routed utilization, core less the keep-out (own check)
     - 62.25%
     - 62.49% (bound 62.5%)
   * - wire length
     - 8.51 m
     - 8.75 m
   * - static IR drop, VDD and VSS
     - 0.129%, 0.176%
     - 0.122%, 0.157%
   * - setup, hold, worst over modes and corners
     - +0.221 ns, +0.101 ns
     - +0.230 ns, +0.110 ns
   * - clock pin slew, typical corner
     - 90 ps
     - 77 ps
   * - clock and reset nets over twice their span and 100 um
     - 4 clock nets, no reset net
     - none (5,326 clock and 1,542 reset nets)
   * - sustained pixel rate
     - 947.9 Mpixel/s
     - 947.9 Mpixel/s
   * - coverage, lines and branches
     - 98.6%, 96.7%
     - 98.6%, 96.7%
   * - mutants caught, general and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - own checks passed
     - 10 of 10
     - 11 of 11
   * - ``make signoff`` from a clean checkout
     - 93 min (DRC 86)
     - 95 min (DRC 89)

Cell area by class (``make cell-classes``, run area1's classes; the routed
figures of both releases):

.. list-table::
   :header-rows: 1

   * - Class (um2)
     - Release 2.0
     - Release 2.1
   * - registers, clock gates and logic of synthesis
     - 2,103,173
     - 2,103,325
   * - synthesis buffers and inverters
     - 25,385
     - 25,146
   * - placement repair (rebuffer, fanout, slew, load, ports, remap)
     - 81,868
     - 79,881
   * - clock tree stage repair
     - 14,301
     - 14,022
   * - routing stage repair (fanout, repeaters on long nets, slew, load)
     - 40,588
     - 16,796
   * - hold and delay cells
     - 34,853
     - 39,031
   * - clock trees, SRAM clock lead and trim buffers
     - 83,225
     - 86,518
   * - reset trees and their pads
     - 36,368
     - 41,666
   * - scan enable tree and scan output gates
     - 31,560
     - 31,747
   * - tie cells and antenna diodes
     - 23,395
     - 23,400
   * - spare cells
     - 0
     - 26,127
   * - all standard cells
     - 2,474,715
     - 2,487,658

Power by group, and the change by unit from the power checks' instance
tables (``scripts/power_units.py``; the units sum to the check's totals):

.. list-table::
   :header-rows: 1

   * - Group or unit
     - Release 2.0 (mW)
     - Release 2.1 (mW)
   * - clock
     - 29.06
     - 29.13
   * - sequential
     - 110.79
     - 112.28
   * - combinational
     - 35.93
     - 35.15
   * - macro
     - 23.39
     - 23.39
   * - total
     - 199.16
     - 199.95
   * - clock network, ``clk_core``
     - 11.02
     - 10.87
   * - clock network, ``clk_lnka``
     - 9.37
     - 8.86
   * - clock network, ``clk_lnkb``
     - 8.26
     - 9.06
   * - clock network, ``clk_reg``
     - 0.41
     - 0.35
   * - spare cells
     -
     - 1.11

The spare cells draw 1.105 mW, almost all of it the internal power of the 180
flip-flops on their clocks: 0.419 mW in link A's 68, 0.410 mW in link B's 68,
0.259 mW in the core's 36 and 0.017 mW in the register domain's 8. The gates
and ties draw about 0.2 uW, and the spares' leakage is 0.3 uW. The plan
estimated about 0.7 mW from 0.0216 pJ a cycle for each flip-flop; the power
check reads about twice that per cycle, and the power goal keeps 40 mW of
margin. Every other unit moved by less than 0.25 mW but the link clock
networks, whose trees were built again.

Worst slack by domain, in ns (``scripts/slack_domains.py``; setup includes
recovery, hold includes removal):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Domain
     - Setup, 2.0
     - Setup, 2.1
     - Hold, 2.0
     - Hold, 2.1
   * - func, slow
     - ``clk_core``
     - +0.221
     - +0.230
     - +0.362
     - +0.330
   * - func, slow
     - ``clk_lnka``
     - +0.675
     - +0.328
     - +0.203
     - +0.165
   * - func, slow
     - ``clk_lnkb``
     - +0.499
     - +0.401
     - +0.173
     - +0.198
   * - func, slow
     - ``clk_reg``
     - +2.462
     - +2.691
     - +0.443
     - +0.417
   * - func, fast
     - ``clk_core``
     - +2.214
     - +2.273
     - +0.127
     - +0.115
   * - func, fast
     - ``clk_lnka``
     - +3.020
     - +3.090
     - +0.101
     - +0.133
   * - func, fast
     - ``clk_lnkb``
     - +3.088
     - +3.053
     - +0.139
     - +0.110
   * - func, fast
     - ``clk_reg``
     - +4.779
     - +4.836
     - +0.137
     - +0.133
   * - shift, slow
     - ``clk_core``
     - +3.148
     - +3.038
     - +0.362
     - +0.330
   * - shift, slow
     - ``clk_lnka``
     - +3.039
     - +3.393
     - +0.279
     - +0.375
   * - shift, slow
     - ``clk_lnkb``
     - +2.468
     - +2.686
     - +0.341
     - +0.340
   * - shift, slow
     - ``clk_reg``
     - +2.462
     - +2.691
     - +0.443
     - +0.417
   * - shift, fast
     - ``clk_core``
     - +4.695
     - +4.671
     - +0.127
     - +0.115
   * - shift, fast
     - ``clk_lnka``
     - +4.877
     - +4.889
     - +0.101
     - +0.133
   * - shift, fast
     - ``clk_lnkb``
     - +4.780
     - +4.810
     - +0.139
     - +0.110
   * - shift, fast
     - ``clk_reg``
     - +4.779
     - +4.836
     - +0.137
     - +0.133

Insertion and skew over every clock pin of each domain, spare flip-flops and
SRAMs included, in ns from the clock port, the same in both modes (``make
insertion`` on each run's sign-off parasitics; earliest, latest, skew):

.. list-table::
   :header-rows: 1

   * - Domain
     - Release 2.0, slow
     - Release 2.1, slow
     - Release 2.0, fast
     - Release 2.1, fast
   * - ``clk_core`` (3.0 ns)
     - 1.646, 2.188, 0.542
     - 1.471, 2.032, 0.560
     - 0.715, 0.966, 0.251
     - 0.657, 0.911, 0.254
   * - ``clk_lnka`` (2.7 ns)
     - 1.806, 2.180, 0.373
     - 1.709, 2.129, 0.420
     - 0.796, 0.953, 0.157
     - 0.752, 0.905, 0.153
   * - ``clk_lnkb`` (2.7 ns)
     - 1.723, 2.139, 0.416
     - 1.782, 2.266, 0.484
     - 0.746, 0.925, 0.180
     - 0.771, 0.976, 0.205
   * - ``clk_reg`` (2.7 ns)
     - 0.481, 0.496, 0.015
     - 0.532, 0.548, 0.016
     - 0.212, 0.225, 0.013
     - 0.222, 0.235, 0.013

The reset trees at the slow corner, from the driving register's clock pin in
``func`` and from the reset port in ``shift``, the longer of each domain's
trees: core 2.523 and 2.603 ns (budget 3.0 ns), link A 2.174 and 2.250 ns,
link B 2.401 and 2.472 ns, register 0.874 and 1.044 ns (budget 2.7 ns), with
a skew of at most 0.484 ns. The core clock's skew of 0.560 ns over all its
pins is the closest figure to its limit (0.6 ns).

The distance from every flip-flop to the nearest spare group of its own
domain (``make spare-cells``):

.. list-table::
   :header-rows: 1

   * - Domain
     - Groups
     - Flip-flops
     - Within 175 um
     - Farthest (um)
     - Flip-flop
   * - ``clk_lnka``
     - 34
     - 10,405
     - 81.3%
     - 354.6
     - ``u_link_a.u_rx.g_lane[3].u_lane.scr_q[2]``
   * - ``clk_lnkb``
     - 34
     - 10,405
     - 79.5%
     - 489.8
     - ``u_link_b.u_channel.ctl[0]``
   * - ``clk_core``
     - 18
     - 5,159
     - 51.4%
     - 678.9
     - ``u_realign_count.value[6]``
   * - ``clk_reg``
     - 4
     - 463
     - 60.3%
     - 299.4
     - ``u_reg_bank.u_lock_sync.sync_q2[1]``

Open
----

- The plan expected every flip-flop within about 175 um of a group of its
  domain; 51% to 81% are, and the farthest are registers that placement drew
  toward the register port (runs/spares1.rst). The reach is reported, not
  judged.
- The routed utilization keeps 550 um2 below the bound of 62.5%: a change
  that adds cells needs area from elsewhere first.
- The buffer reader (11.7 mW) and gearbox (9.5 mW) are not reworked; the
  density rules are not run (no fill), and crosstalk is not analysed.
