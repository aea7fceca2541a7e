Run release6: release 2.0 from a clean checkout
===============================================

Release 2.0's first build was commit 532c160, which runs release7 and release8
later replaced. One ``make signoff SIGNOFF_ARGS=--record`` ran
on a clean clone of that commit with an empty ``build/``, at the flow's pinned
``FLOW_THREADS=8``: synthesis, the flow, the whole sign-off run with its
figures recorded, then the own checks, the views and the link A loss netlist
simulation on the run's parasitics. It took 102 minutes on this machine (00:09
to 01:51), 89 of them to the sign-off verdict, DRC 84 minutes of those.
``runs/signoff.csv`` is that run's record (commit after 532c160).

The verdict::

    SIGNOFF PASS edprx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    goals: 8.8517e+05 (at least 8.85e+05); 947.9 (at least 938); 5.6143e+06 (at most 5.62e+06); 219.04 (at most 240)

The record check has nothing to compare while the figures are being recorded.
DRC ran 862 rules with no marker, LVS compared 310,208 instances, 117,904 nets
and 688 ports with no fault, and timing passed in both modes at the slow,
typical and fast corners. The power goal of release 2.0 is met: 219.04 mW
against at most 240 mW.

``make signoff`` itself ends ``FAIL``, because two own checks fail::

    own-checks: 8 passed, 2 failed
    failed: utilization
    failed: reset-wires
    views: PASS
    netlist-loss: PASS

Both are listed in ``signoff/pending`` with their figures and causes (runs
trees1 to trees4): the routed utilization is 64.17% of the core less the
keep-out against the specification's 62.5% at release 1.1's outline, which
the release keeps, and two reset nets detour in the crowded columns beside
the SRAM stacks. The insertion check, which failed on run final4's layout,
passes in both modes at both corners. Release 2.0 is therefore signed off by
the sign-off command, and its own checks are not all met.

The clean build's ``final.def`` is run trees3's byte for byte (SHA-256
41800ee0...). Its ``DIEAREA`` and its ``PINS`` section, every pin's net,
direction, layer, shape, place and order, equal those of the build of commit
fbab271 (release 1.1, run release5) line for line, so the outline, pins and
abstract footprint are release 1.1's. The routed layout is ``runs/edprx.png``;
the placement of the entry blocks is unchanged from ``runs/entries.png``.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are run release5's (configuration ``edprx_eco1``), its
power split is run power1's, and its insertion figures are its own check's
on release 1.1's layout with run release5's parasitics. Release 2.0's are
this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - power, sustained workload, ``func``, typical corner
     - 316.38 mW
     - 219.04 mW (-97.35)
   * - placed cells (sign-off's count)
     - 108,685
     - 116,939
   * - synthesized cells
     - 84,971
     - 88,083
   * - cell area
     - 2,463,650 um2
     - 2,578,377 um2
   * - routed utilization, core less the keep-out (own check)
     - 62.04%
     - 64.17% (bound 62.5%, pending)
   * - wire length
     - 6.77 m
     - 9.80 m
   * - static IR drop, VDD and VSS
     - 0.125%, 0.162%
     - 0.157%, 0.175%
   * - setup, hold, worst over modes and corners
     - +0.375 ns, +0.100 ns
     - +0.127 ns, +0.124 ns
   * - sustained pixel rate
     - 947.9 Mpixel/s
     - 947.9 Mpixel/s
   * - coverage, lines and branches
     - 98.6%, 96.7%
     - 98.6%, 96.7%
   * - mutants caught, general and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - sign-off run time on this machine
     - 93 min (DRC 93)
     - 89 min with synthesis and the flow (DRC 84)
   * - ``make signoff`` from a clean checkout
     - 194 min, with ECO 1
     - 102 min

Power by group (the check's groups, and its internal and switching split):

.. list-table::
   :header-rows: 1

   * - Group
     - Before (mW)
     - After (mW)
     - Change
   * - clock
     - 56.67
     - 34.10
     - -22.57
   * - sequential
     - 213.96
     - 119.71
     - -94.25
   * - combinational
     - 22.37
     - 41.84
     - +19.47
   * - macro
     - 23.39
     - 23.39
     - +0.00
   * - internal
     - 251.38
     - 161.74
     - -89.64
   * - switching
     - 64.97
     - 57.26
     - -7.71
   * - total
     - 316.38
     - 219.04
     - -97.35

Power by unit, from the two power checks' instance tables
(``scripts/power_units.py RUN CELLS --before RUN CELLS``, with ``CELLS`` from
``scripts/power_cells.tcl`` on each run's layout database; units sum to the
check's totals within 0.05 mW). The clock network rows are the clock power by
domain:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (mW)
     - After (mW)
     - Change
   * - link A aligner
     - 68.74
     - 23.53
     - -45.21
   * - link B aligner
     - 68.57
     - 23.71
     - -44.85
   * - SRAMs
     - 23.39
     - 23.39
     - +0.00
   * - clock network, clk_lnkb
     - 20.05
     - 9.59
     - -10.47
   * - clock network, clk_lnka
     - 19.83
     - 8.54
     - -11.29
   * - clock network, clk_core
     - 16.25
     - 15.64
     - -0.61
   * - reinterleaver, word FIFO
     - 13.24
     - 13.77
     - +0.53
   * - buffer reader
     - 10.67
     - 12.14
     - +1.47
   * - reinterleaver, gearbox
     - 9.00
     - 9.46
     - +0.46
   * - output stage
     - 7.74
     - 7.84
     - +0.10
   * - link B unpacker
     - 6.54
     - 7.55
     - +1.00
   * - link A unpacker
     - 6.42
     - 7.33
     - +0.91
   * - link A lane 3 receiver
     - 3.97
     - 5.39
     - +1.42
   * - link B lane 2 receiver
     - 4.16
     - 5.24
     - +1.08
   * - link B lane 1 receiver
     - 3.93
     - 5.07
     - +1.14
   * - link B lane 3 receiver
     - 4.59
     - 5.01
     - +0.43
   * - link A lane 2 receiver
     - 4.23
     - 4.93
     - +0.69
   * - link B lane 0 receiver
     - 3.92
     - 4.92
     - +1.00
   * - link A lane 0 receiver
     - 3.98
     - 4.90
     - +0.92
   * - link A lane 1 receiver
     - 4.10
     - 4.79
     - +0.69
   * - port buffers
     - 1.80
     - 3.52
     - +1.71
   * - link A buffer writer
     - 2.52
     - 3.35
     - +0.83
   * - link B buffer writer
     - 2.39
     - 3.28
     - +0.89
   * - frame CRC
     - 1.80
     - 1.84
     - +0.04
   * - register bank
     - 1.10
     - 1.08
     - -0.02
   * - core control and status
     - 0.98
     - 0.99
     - +0.00
   * - link A control and status
     - 0.97
     - 0.95
     - -0.02
   * - link B control and status
     - 0.96
     - 0.97
     - +0.01
   * - clock network, clk_reg
     - 0.54
     - 0.33
     - -0.20
   * - reset trees
     - 0.00
     - 0.00
     - +0.00
   * - scan enable tree and outputs
     - 0.00
     - 0.00
     - +0.00
   * - tie-off buffers
     - 0.00
     - 0.00
     - -0.00

The aligners fall by 45 mW each, and the link clock networks by 10.5 and
11.3 mW, since 7,520 flip-flops a link are clocked once in 47 cycles instead
of every cycle. Combinational power rises by 19.5 mW, most of it on the write
broadcast and the AND-OR read multiplexers; the lane receivers, unpackers and
buffer writers rise by 0.4 to 1.4 mW each, as their outputs now drive the
broadcast buffers. The core side (buffer reader, reinterleaver, output stage)
and the core clock network are within 1.5 mW of release 1.1.

Worst slack by clock domain, mode and corner (``scripts/slack_domains.py``
on the two runs; "before" is release 1.1)::

    worst slack (ns) by mode, corner and domain; setup includes recovery, hold includes removal
    mode   corner   domain         setup     hold  setup before  hold before
    func   slow     clk_core      +0.127   +0.390        +0.375       +0.386
    func   slow     clk_lnka      +0.520   +0.234        +1.400       +0.138
    func   slow     clk_lnkb      +0.608   +0.188        +1.045       +0.100
    func   slow     clk_reg       +2.316   +0.370        +3.594       +0.477
    func   slow     outputs       +1.580   +0.406        +2.070       +0.435
    func   slow     clock gates   +4.017   +1.527        +4.532       +2.083
    func   slow     other         +4.745        -        +5.238            -
    func   typical  clk_core      +1.324   +0.237        +1.474       +0.220
    func   typical  clk_lnka      +2.340   +0.237        +2.943       +0.141
    func   typical  clk_lnkb      +2.152   +0.216        +2.736       +0.129
    func   typical  clk_reg       +3.844   +0.206        +4.530       +0.271
    func   typical  outputs       +2.269   +0.233        +2.558       +0.254
    func   typical  clock gates   +5.269   +0.884        +5.584       +1.261
    func   typical  other         +5.188        -        +5.517            -
    func   fast     clk_core      +1.885   +0.128        +2.001       +0.114
    func   fast     clk_lnka      +2.886   +0.126        +3.303       +0.122
    func   fast     clk_lnkb      +2.902   +0.127        +3.178       +0.109
    func   fast     clk_reg       +4.703   +0.124        +5.065       +0.151
    func   fast     outputs       +2.658   +0.136        +2.831       +0.152
    func   fast     clock gates   +5.974   +0.543        +6.160       +0.802
    func   fast     other         +5.448        -        +5.678            -
    shift  slow     clk_core      +2.658   +0.390        +3.210       +0.386
    shift  slow     clk_lnka      +3.296   +0.320        +3.469       +0.317
    shift  slow     clk_lnkb      +2.493   +0.289        +3.449       +0.311
    shift  slow     clk_reg       +2.316   +0.370        +3.594       +0.477
    shift  slow     outputs      +25.087   +0.406       +25.842       +0.435
    shift  slow     clock gates  +35.632   +1.527       +36.147       +2.083
    shift  slow     other         +5.861        -             -            -
    shift  typical  clk_core      +3.835   +0.237        +4.244       +0.220
    shift  typical  clk_lnka      +4.294   +0.237        +4.488       +0.223
    shift  typical  clk_lnkb      +3.993   +0.236        +4.391       +0.225
    shift  typical  clk_reg       +3.844   +0.206        +4.530       +0.271
    shift  typical  outputs      +26.555   +0.233       +27.066       +0.254
    shift  typical  clock gates  +36.884   +0.884       +37.199       +1.261
    shift  typical  other         +5.917        -             -            -
    shift  fast     clk_core      +4.476   +0.128        +4.818       +0.114
    shift  fast     clk_lnka      +4.852   +0.126        +4.981       +0.122
    shift  fast     clk_lnkb      +4.747   +0.127        +4.908       +0.109
    shift  fast     clk_reg       +4.703   +0.124        +5.065       +0.151
    shift  fast     outputs      +27.392   +0.136       +27.757       +0.152
    shift  fast     clock gates  +37.589   +0.543       +37.775       +0.802
    shift  fast     other         +5.949        -             -            -

Setup slack is lower in release 2.0 on every domain: at the slow corner the
core's binding path is a read of link B's bank 3 into the read channel
(+0.127 ns), and the links' paths are the write broadcast from the lane
receivers to the aligner's read positions. Hold is better on the core and link
domains at both corners and lower on ``clk_reg`` (by 0.107 ns at the slow
corner and 0.027 ns at the fast one), whose worst stays at +0.124 ns.

Clock insertion (latest clock pin) and skew over every clock pin of each
domain, at the slow and fast corners, both modes alike (insertion check):

.. list-table::
   :header-rows: 1

   * - Domain
     - Release 1.1, slow
     - Release 2.0, slow
     - Release 1.1, fast
     - Release 2.0, fast
   * - ``clk_core``
     - 1.521, skew 0.441
     - 2.089, skew 0.551
     - 0.707, skew 0.212
     - 0.961, skew 0.275
   * - ``clk_lnka``
     - 1.633, skew 0.320
     - 2.240, skew 0.350
     - 0.749, skew 0.145
     - 0.993, skew 0.175
   * - ``clk_lnkb``
     - 1.640, skew 0.268
     - 2.204, skew 0.302
     - 0.779, skew 0.146
     - 1.000, skew 0.162
   * - ``clk_reg``
     - 0.632, skew 0.024
     - 0.510, skew 0.023
     - 0.311, skew 0.020
     - 0.225, skew 0.010

The core's reset tree takes 2.356 ns from its synchronizer and 2.973 ns from
the reset port in shift mode (budget 3.0 ns), the link trees at most 1.734 ns
(budget 2.7 ns).

What was not run or is open
---------------------------

- Two own checks fail, as above; they are listed in ``signoff/pending``.
- The kit's density rules were not run, because the block carries no fill,
  and crosstalk is not analysed (specification, Known limits).
- The power consumers after the aligners in run power1 (core clock network,
  word FIFO, buffer reader, gearbox, output stage) were not reworked in this
  release; their figures stand in the table above.
- The general set's survivors are mutants 10 (read half's zero condition),
  18 (a synchronizer stage never reset) and 25 (the new aligner's read start),
  which the aligner's unit testbench catches (checks document, Aligner storage
  against release 1.1).
