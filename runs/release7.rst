Run release7: release 2.0 with the core clock gates, from a clean checkout
==========================================================================

Commit 44c15f7 was release 2.0's second build: the aligner storage of the
first build (commit 532c160, run release6) and the word FIFO and output stage
clock gates (runs fifo1 to fifo4). Run release8 (commit c398c49) then replaced
it as release 2.0, with the utilization within its bound. One ``make signoff SIGNOFF_ARGS=--record`` ran on a clean
clone of that commit with an empty ``build/``, at the flow's pinned
``FLOW_THREADS=8``: synthesis, the flow, the whole sign-off run with its
figures recorded, then the own checks, the views and the link A loss netlist
simulation on the run's parasitics. It took 86 minutes on this machine (03:13
to 04:39), DRC 80 minutes of those. ``runs/signoff.csv`` is that run's
record.

The verdict::

    SIGNOFF PASS edprx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The four goals pass, the power goal of release 2.0 among them: 199.17 mW
against at most 240 mW. DRC found no marker, LVS no fault, and timing passed
in both modes at the slow, typical and fast corners. The lock check has no
lock to compare in a clone outside the project's workspace, and the record
check has nothing to compare while the figures are being recorded.

``make signoff`` itself ends ``FAIL``, because two own checks fail::

    own-checks: 8 passed, 2 failed
    failed: utilization
    failed: reset-wires
    views: PASS
    netlist-loss: PASS

The routed utilization is 62.98% of the core less the keep-out against the
specification's 62.5%, at release 1.1's outline, which the release keeps. Two
legs of link B's second reset tree detour in the lane beside link B's bank 3
(runs/fifo1.rst). Both stand in ``signoff/pending`` with their figures and
causes. The insertion check passes in both modes at both corners, and so do
the scan shift simulation through all 16 chains, the four-state start, the
equivalence of the gate netlists, the TopMetal2 spacing and the supply
current density.

The clean build's ``final.def`` is run fifo4's byte for byte (SHA-256
64157f80...). Its ``DIEAREA`` and its ``PINS`` section equal those of the
build of commit fbab271 (release 1.1, run release5), so the outline, pins and
abstract footprint are release 1.1's. The routed layout is
``runs/edprx.png``.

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
     - Release 2.0 (release7)
   * - power, sustained workload, ``func``, typical corner
     - 316.38 mW
     - 219.04 mW
     - 199.17 mW
   * - placed cells (sign-off's count)
     - 108,685
     - 116,939
     - 109,728
   * - synthesized cells
     - 84,971
     - 88,083
     - 81,125
   * - cell area
     - 2,463,650 um2
     - 2,578,377 um2
     - 2,514,503 um2
   * - routed utilization, core less the keep-out (own check)
     - 62.04%
     - 64.17%
     - 62.98% (bound 62.5%, pending)
   * - wire length
     - 6.77 m
     - 9.80 m
     - 8.81 m
   * - static IR drop, VDD and VSS
     - 0.125%, 0.162%
     - 0.157%, 0.175%
     - 0.144%, 0.132%
   * - setup, hold, worst over modes and corners
     - +0.375 ns, +0.100 ns
     - +0.127 ns, +0.124 ns
     - +0.264 ns, +0.119 ns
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
     - 8 of 10
   * - sign-off run time on this machine
     - 93 min (DRC 93)
     - 89 min with synthesis and the flow (DRC 84)
     - 84 min with synthesis and the flow (DRC 80)
   * - ``make signoff`` from a clean checkout
     - 194 min, with ECO 1
     - 102 min
     - 86 min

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
     - 27.78
   * - sequential
     - 213.96
     - 119.71
     - 110.49
   * - combinational
     - 22.37
     - 41.84
     - 37.52
   * - macro
     - 23.39
     - 23.39
     - 23.39
   * - internal
     - 251.38
     - 161.74
     - 148.68
   * - switching
     - 64.97
     - 57.26
     - 50.46
   * - total
     - 316.38
     - 219.04
     - 199.17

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
     - 23.00
   * - link B aligner
     - 68.57
     - 23.71
     - 23.12
   * - SRAMs
     - 23.39
     - 23.39
     - 23.39
   * - buffer reader
     - 10.67
     - 12.14
     - 12.10
   * - clock network, ``clk_core``
     - 16.25
     - 15.64
     - 10.51
   * - reinterleaver, gearbox
     - 9.00
     - 9.46
     - 9.65
   * - clock network, ``clk_lnkb``
     - 20.05
     - 9.59
     - 8.54
   * - clock network, ``clk_lnka``
     - 19.83
     - 8.54
     - 8.38
   * - link B unpacker
     - 6.54
     - 7.55
     - 7.33
   * - link A unpacker
     - 6.42
     - 7.33
     - 7.14
   * - reinterleaver, word FIFO
     - 13.24
     - 13.77
     - 7.03
   * - link B lane 3 receiver
     - 4.59
     - 5.01
     - 5.66
   * - link A lane 3 receiver
     - 3.97
     - 5.39
     - 5.31
   * - link B lane 2 receiver
     - 4.16
     - 5.24
     - 5.15
   * - output stage
     - 7.74
     - 7.84
     - 5.09
   * - link B lane 1 receiver
     - 3.93
     - 5.07
     - 4.89
   * - link A lane 2 receiver
     - 4.23
     - 4.93
     - 4.75
   * - link A lane 1 receiver
     - 4.10
     - 4.79
     - 4.70
   * - link B lane 0 receiver
     - 3.92
     - 4.92
     - 4.68
   * - link A lane 0 receiver
     - 3.98
     - 4.90
     - 4.66
   * - link B buffer writer
     - 2.39
     - 3.28
     - 3.16
   * - link A buffer writer
     - 2.52
     - 3.35
     - 2.84
   * - port buffers
     - 1.80
     - 3.52
     - 2.02
   * - frame CRC
     - 1.80
     - 1.84
     - 1.74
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
     - 0.96
   * - link A control and status
     - 0.97
     - 0.95
     - 0.95
   * - clock network, ``clk_reg``
     - 0.54
     - 0.33
     - 0.34

The aligners fall by 45 mW each and the link clock networks by 11 to 12 mW,
since 7,520 flip-flops a link are clocked once in 47 cycles instead of every
cycle (specification, Aligner storage). The core clock gates take the word
FIFO from 13.77 to 7.03 mW, the output stage from 7.84 to 5.09 mW and the
core clock network from 15.64 to 10.51 mW against the first build, 14.6 mW in
all, where the specification estimated about 11 mW in the units and at most
7 mW in the tree (specification, Core clock gates). Combinational power rises
by 15.2 mW over release 1.1, most of it on the write broadcast and the AND-OR
read multiplexers.

Worst slack by clock domain, mode and corner (``scripts/slack_domains.py``
on run release7, "before" is release 1.1)::

    worst slack (ns) by mode, corner and domain; setup includes recovery, hold includes removal
    mode   corner   domain         setup     hold  setup before  hold before
    func   slow     clk_core      +0.264   +0.400        +0.375       +0.386
    func   slow     clk_lnka      +0.547   +0.241        +1.400       +0.138
    func   slow     clk_lnkb      +0.549   +0.183        +1.045       +0.100
    func   slow     clk_reg       +2.110   +0.435        +3.594       +0.477
    func   slow     outputs       +1.375   +0.415        +2.070       +0.435
    func   slow     clock gates   +0.692   +1.078        +4.532       +2.083
    func   fast     clk_core      +2.213   +0.119        +2.001       +0.114
    func   fast     clk_lnka      +3.094   +0.139        +3.303       +0.122
    func   fast     clk_lnkb      +2.967   +0.130        +3.178       +0.109
    func   fast     clk_reg       +4.642   +0.143        +5.065       +0.151
    func   fast     outputs       +2.623   +0.148        +2.831       +0.152
    func   fast     clock gates   +2.069   +0.383        +6.160       +0.802
    shift  slow     clk_core      +2.911   +0.400        +3.210       +0.386
    shift  slow     clk_lnka      +3.263   +0.317        +3.469       +0.317
    shift  slow     clk_lnkb      +2.105   +0.277        +3.449       +0.311
    shift  slow     clk_reg       +2.110   +0.435        +3.594       +0.477
    shift  fast     clk_core      +4.600   +0.119        +4.818       +0.114
    shift  fast     clk_lnka      +4.825   +0.139        +4.981       +0.122
    shift  fast     clk_lnkb      +4.642   +0.130        +4.908       +0.109
    shift  fast     clk_reg       +4.642   +0.143        +5.065       +0.151

The typical corner, the ``other`` rows and the shift-mode output and gate rows
are in the script's output and pass with more margin. The core's binding path
at the slow corner is a read of link B's bank 3 into the reader's capture
registers (+0.264 ns), as in the first build (+0.127 ns). The clock gates' setup
falls to +0.692 ns at the slow corner, on the head enables of the core gates,
which take ``pop`` and ``pix_ready``.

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
     - 1.943, skew 0.542
     - 0.707, skew 0.212
     - 0.859, skew 0.232
   * - ``clk_lnka``
     - 1.633, skew 0.320
     - 2.123, skew 0.445
     - 0.749, skew 0.145
     - 0.934, skew 0.230
   * - ``clk_lnkb``
     - 1.640, skew 0.268
     - 2.560, skew 0.489
     - 0.779, skew 0.146
     - 1.076, skew 0.160
   * - ``clk_reg``
     - 0.632, skew 0.024
     - 0.588, skew 0.019
     - 0.311, skew 0.020
     - 0.272, skew 0.021

The core's reset tree takes 2.128 ns from its synchronizer and 2.729 ns from
the reset port in shift mode (budget 3.0 ns), the link trees at most 2.021 and
2.530 ns (budget 2.7 ns). The route stage reports shift-mode hold on the scan
hops between clock subtrees at +0.416/+0.142 ns (link A, 63 hops),
+0.278/+0.142 ns (link B, 67 hops) and +0.444/+0.163 ns (core, 12 hops), slow
and fast, on its scaled extraction.

What was not run or is open
---------------------------

- Two own checks fail, as above; they are listed in ``signoff/pending``.
- The kit's density rules were not run, because the block carries no fill,
  and crosstalk is not analysed (specification, Known limits).
- Of the consumers that run power1 named after the aligners, the core clock
  network, the word FIFO and the output stage were reworked (one cause, the
  load-enable flip-flops clocked in every cycle). The buffer reader
  (12.10 mW) and the gearbox (9.65 mW) were not. The reader's capture and
  transport registers load in every cycle while their data change only after
  a read. A gate would save about 1.3 mW of their clocking, and it would stand
  between the SRAM clock lead's buffers and the capture registers, on the
  core's tightest setup path (specification, Budgets), so it was left
  out. The gearbox's windows change with every word and beat.
- The general set's survivors are mutants 10 (read half's zero condition),
  18 (a synchronizer stage never reset) and 25 (the aligner's read start),
  which the aligner's unit testbench catches (checks document, Aligner storage
  against release 1.1).
