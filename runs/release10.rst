Run release10: release 2.0 from a clean checkout, every own check passing
=========================================================================

Release 2.0 is commit 5e3e4c4: the aligner storage, the word FIFO and output
stage clock gates, the flow of run fifo6 (tie groups at the pins, groups of
exactly eight), and the long clock and reset nets routed ahead of the signal
nets (runs trees5 and trees6). One ``make signoff SIGNOFF_ARGS=--record`` ran
on a clean clone of that commit with an empty ``build/``, at the flow's pinned
``FLOW_THREADS=8``: synthesis, the flow, the whole sign-off run with its
figures recorded, then the own checks, the views and the link A loss netlist
simulation on the run's parasitics. It took 93 minutes on this machine (09:31
to 11:03), DRC 86 minutes of those. ``runs/signoff.csv`` is that run's
record.

The verdict::

    SIGNOFF PASS edprx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The four goals pass, the power goal of release 2.0 among them: 199.16 mW
against at most 240 mW. DRC found no marker, LVS no fault, and timing passed
in both modes at the slow, typical and fast corners, with the clock pins'
slew at most 90 ps at the typical corner. The lock check has no lock to
compare in a clone outside the project's workspace, and the record check has
nothing to compare while the figures are being recorded.

``make signoff`` ends ``PASS``::

    utilization 62.25% of the core less the keep-out (3.360 of 5.398 mm2)
    utilization: PASS
    reset-wires: PASS
    own-checks: 10 passed, 0 failed
    views: PASS
    netlist-loss: PASS
    make signoff: PASS

Every own check passes: the scan shift simulation through all 16 chains, the
four-state start, the equivalence of the gate netlists, the frame CRC proof,
insertion and skew over every sink in both modes at both corners, the routed
utilization within the specification's 62.5%, the TopMetal2 spacing, the
clock-path slew step (which measures nothing, since the constraints set no
clock-path slew limit), the supply current density and the reset nets, none
of which detours. The link A loss simulation of the routed netlist gates the
link clock within 2 link cycles and is exact from the first frame after lock.

The clean build's ``final.def`` is run trees6's byte for byte (SHA-256
3974a55b...). Its ``DIEAREA`` and its ``PINS`` section equal those of the
build of commit fbab271 (release 1.1, run release5), so the outline, pins and
abstract footprint are release 1.1's. The routed layout is
``runs/edprx.png``.

Two earlier clean builds of this flow's predecessors are recorded. Run
release8 (commit c398c49) gave ``SIGNOFF PASS`` at 199.66 mW with three
detoured reset legs (runs/release8.rst). Run release9 (commit e690078), with
the reset legs routed first, passed every own check, and sign-off failed on
one clock pin's slew, 194 ps against 150 ps (runs/release9.rst).

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are run release5's (configuration ``edprx_eco1``), its
power split is run power1's, and its insertion figures are its own check's on
release 1.1's layout with run release5's parasitics. The middle column is
release 2.0's first build (run release6), the last this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First build (release6)
     - Release 2.0 (release10)
   * - power, sustained workload, ``func``, typical corner
     - 316.38 mW
     - 219.04 mW
     - 199.16 mW
   * - placed cells (sign-off's count)
     - 108,685
     - 116,939
     - 107,081
   * - synthesized cells
     - 84,971
     - 88,083
     - 81,125
   * - cell area
     - 2,463,650 um2
     - 2,578,377 um2
     - 2,474,715 um2
   * - routed utilization, core less the keep-out (own check)
     - 62.04%
     - 64.17%
     - 62.25% (bound 62.5%)
   * - wire length
     - 6.77 m
     - 9.80 m
     - 8.51 m
   * - static IR drop, VDD and VSS
     - 0.125%, 0.162%
     - 0.157%, 0.175%
     - 0.129%, 0.176%
   * - setup, hold, worst over modes and corners
     - +0.375 ns, +0.100 ns
     - +0.127 ns, +0.124 ns
     - +0.221 ns, +0.101 ns
   * - sustained pixel rate
     - 947.9 Mpixel/s
     - 947.9 Mpixel/s
     - 947.9 Mpixel/s
   * - coverage, lines and branches
     - 98.6%, 96.7%
     - 98.6%, 96.7%
     - 98.6%, 96.7%
   * - mutants caught, general and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - own checks passed
     - 10 of 10
     - 8 of 10
     - 10 of 10
   * - sign-off run time on this machine
     - 93 min (DRC 93)
     - 89 min with synthesis and the flow (DRC 84)
     - 91 min with synthesis and the flow (DRC 86)
   * - ``make signoff`` from a clean checkout
     - 194 min, with ECO 1
     - 102 min
     - 93 min

Power by group (the check's groups, and its internal and switching split):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - First build (mW)
     - Release 2.0 (mW)
   * - clock
     - 56.67
     - 34.10
     - 29.06
   * - sequential
     - 213.96
     - 119.71
     - 110.79
   * - combinational
     - 22.37
     - 41.84
     - 35.93
   * - macro
     - 23.39
     - 23.39
     - 23.39
   * - internal
     - 251.38
     - 161.74
     - 149.27
   * - switching
     - 64.97
     - 57.26
     - 49.86
   * - total
     - 316.38
     - 219.04
     - 199.16

Power by unit, from the power checks' instance tables
(``scripts/power_units.py RUN CELLS --before RUN CELLS``, with ``CELLS`` from
``scripts/power_cells.tcl`` on each run's layout database; units sum to the
check's totals within 0.05 mW). The clock network rows are the clock power by
domain:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 (mW)
     - First build (mW)
     - Release 2.0 (mW)
   * - link A aligner
     - 68.74
     - 23.53
     - 22.99
   * - link B aligner
     - 68.57
     - 23.71
     - 23.08
   * - SRAMs
     - 23.39
     - 23.39
     - 23.39
   * - buffer reader
     - 10.67
     - 12.14
     - 11.96
   * - clock network, ``clk_core``
     - 16.25
     - 15.64
     - 11.02
   * - reinterleaver, gearbox
     - 9.00
     - 9.46
     - 9.35
   * - clock network, ``clk_lnkb``
     - 20.05
     - 9.59
     - 8.26
   * - clock network, ``clk_lnka``
     - 19.83
     - 8.54
     - 9.37
   * - link B unpacker
     - 6.54
     - 7.55
     - 7.26
   * - link A unpacker
     - 6.42
     - 7.33
     - 7.08
   * - reinterleaver, word FIFO
     - 13.24
     - 13.77
     - 7.02
   * - link B lane 3 receiver
     - 4.59
     - 5.01
     - 5.57
   * - link A lane 3 receiver
     - 3.97
     - 5.39
     - 5.27
   * - link B lane 2 receiver
     - 4.16
     - 5.24
     - 5.12
   * - output stage
     - 7.74
     - 7.84
     - 5.12
   * - link B lane 1 receiver
     - 3.93
     - 5.07
     - 4.84
   * - link A lane 2 receiver
     - 4.23
     - 4.93
     - 4.76
   * - link A lane 1 receiver
     - 4.10
     - 4.79
     - 4.67
   * - link B lane 0 receiver
     - 3.92
     - 4.92
     - 4.62
   * - link A lane 0 receiver
     - 3.98
     - 4.90
     - 4.65
   * - link B buffer writer
     - 2.39
     - 3.28
     - 3.01
   * - link A buffer writer
     - 2.52
     - 3.35
     - 2.73
   * - port buffers
     - 1.80
     - 3.52
     - 1.89
   * - frame CRC
     - 1.80
     - 1.84
     - 1.73
   * - register bank
     - 1.10
     - 1.08
     - 1.09
   * - core control and status
     - 0.98
     - 0.99
     - 0.99
   * - link B control and status
     - 0.96
     - 0.97
     - 0.95
   * - link A control and status
     - 0.97
     - 0.95
     - 0.95
   * - clock network, ``clk_reg``
     - 0.54
     - 0.33
     - 0.41

The aligners fall by 45 mW each and the link clock networks by 10 to 12 mW,
since 7,520 flip-flops a link are clocked once in 47 cycles instead of every
cycle (specification, Aligner storage). The core clock gates take the word
FIFO from 13.77 to 7.02 mW, the output stage from 7.84 to 5.12 mW and the
core clock network from 15.64 to 11.02 mW against the first build, 14.1 mW in
all, where the specification estimated about 11 mW in the units and at most
7 mW in the tree (specification, Core clock gates). Combinational power rises
by 13.6 mW over release 1.1, most of it on the write broadcast and the AND-OR
read multiplexers. Run release8's figures by unit are within 0.7 mW of these.

Worst slack by clock domain, mode and corner (``scripts/slack_domains.py``
on run release10, "before" is release 1.1)::

    worst slack (ns) by mode, corner and domain; setup includes recovery, hold includes removal
    mode   corner   domain         setup     hold  setup before  hold before
    func   slow     clk_core      +0.221   +0.362        +0.375       +0.386
    func   slow     clk_lnka      +0.675   +0.203        +1.400       +0.138
    func   slow     clk_lnkb      +0.499   +0.173        +1.045       +0.100
    func   slow     clk_reg       +2.462   +0.443        +3.594       +0.477
    func   slow     outputs       +1.416   +0.420        +2.070       +0.435
    func   slow     clock gates   +0.629   +1.054        +4.532       +2.083
    func   fast     clk_core      +2.214   +0.127        +2.001       +0.114
    func   fast     clk_lnka      +3.020   +0.101        +3.303       +0.122
    func   fast     clk_lnkb      +3.088   +0.139        +3.178       +0.109
    func   fast     clk_reg       +4.779   +0.137        +5.065       +0.151
    func   fast     outputs       +2.628   +0.143        +2.831       +0.152
    func   fast     clock gates   +2.047   +0.356        +6.160       +0.802
    shift  slow     clk_core      +3.148   +0.362        +3.210       +0.386
    shift  slow     clk_lnka      +3.039   +0.279        +3.469       +0.317
    shift  slow     clk_lnkb      +2.468   +0.341        +3.449       +0.311
    shift  slow     clk_reg       +2.462   +0.443        +3.594       +0.477
    shift  fast     clk_core      +4.695   +0.127        +4.818       +0.114
    shift  fast     clk_lnka      +4.877   +0.101        +4.981       +0.122
    shift  fast     clk_lnkb      +4.780   +0.139        +4.908       +0.109
    shift  fast     clk_reg       +4.779   +0.137        +5.065       +0.151

The typical corner, the ``other`` rows and the shift-mode output and gate rows
are in the script's output and pass with more margin. The core's binding path
at the slow corner is a read of link B's bank 0 into the reader's capture
registers (+0.221 ns). The worst hold, +0.101 ns at the fast corner, is from
``scan_in[3]`` to a link A lane register in ``func``, where the scan inputs'
minimum input delay is zero. The clock gates' setup is +0.629 ns at the slow
corner, on the head enables of the core gates, which take ``pop`` and
``pix_ready``.

Clock insertion (latest clock pin) and skew over every clock pin of each
domain, at the slow and fast corners, both modes alike (insertion check with
this run's parasitics):

.. list-table::
   :header-rows: 1

   * - Domain
     - Release 1.1, slow
     - Release 2.0, slow
     - Release 1.1, fast
     - Release 2.0, fast
   * - ``clk_core``
     - 1.521, skew 0.441
     - 2.188, skew 0.542
     - 0.707, skew 0.212
     - 0.966, skew 0.251
   * - ``clk_lnka``
     - 1.633, skew 0.320
     - 2.180, skew 0.373
     - 0.749, skew 0.145
     - 0.953, skew 0.157
   * - ``clk_lnkb``
     - 1.640, skew 0.268
     - 2.139, skew 0.416
     - 0.779, skew 0.146
     - 0.925, skew 0.180
   * - ``clk_reg``
     - 0.632, skew 0.024
     - 0.496, skew 0.015
     - 0.311, skew 0.020
     - 0.225, skew 0.013

The core's reset tree takes 1.899 ns from its synchronizer and 2.497 ns from
the reset port in shift mode (budget 3.0 ns), the link trees at most 1.736 and
2.349 ns (budget 2.7 ns), with reset skew at most 0.387 ns. The route stage
reports shift-mode hold on the scan hops between clock subtrees at
+0.415/+0.142 ns (link A, 63 hops), +0.412/+0.143 ns (link B, 67 hops) and
+0.459/+0.148 ns (core, 12 hops), slow and fast, on its scaled extraction.

What was not run or is open
---------------------------

- Every own check passes, and ``signoff/pending`` is empty.
- The clock tree stage puts sinks on both sides of an SRAM bank on one net.
  Four clock nets, each from ``sg13g2_buf_16``, run over twice their span
  and 100 um (runs/trees5.rst, run trees6), and no check here bounds a clock
  net's length. Sign-off's clock slew, skew and insertion checks pass.
- The kit's density rules were not run, because the block carries no fill,
  and crosstalk is not analysed (specification, Known limits).
- Of the consumers that run power1 named after the aligners, the core clock
  network, the word FIFO and the output stage were reworked (one cause, the
  load-enable flip-flops clocked in every cycle). The buffer reader
  (11.96 mW) and the gearbox (9.35 mW) were not. The reader's capture and
  transport registers load in every cycle while their data change only after
  a read. A gate would save about 1.3 mW of their clocking, and it would stand
  between the SRAM clock lead's buffers and the capture registers, on the
  core's tightest setup path (specification, Budgets), so it was left
  out. The gearbox's windows change with every word and beat.
- The general set's survivors are mutants 10 (read half's zero condition),
  18 (a synchronizer stage never reset) and 25 (the aligner's read start),
  which the aligner's unit testbench catches (checks document, Aligner storage
  against release 1.1).
