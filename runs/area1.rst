Run area1: release 2.0's standard-cell area by class
=====================================================

Release 2.0 (commit 5e3e4c4) fills 62.25% of the core less the keep-out once
routed, against the specification's bound of 62.5%. Release 2.1 adds about 90
groups of spare cells, about 25,500 um2 or 0.47 points, so at least 0.3 points
(about 16,000 um2 of the 5.398 mm2) must come back before they fit. This run
finds where the standard-cell area of release 2.0 stands and which of it the
layout's timing does not need.

It read run release10's clean build of release 2.0: the synthesis netlist, the
placement, clock tree, routing and final DEFs, and the routing stage's
extraction scaled for each corner (``route_slow.spef``, ``route_fast.spef``).
No flow stage was run. ``make cell-classes CLASS_DIR=<build folder>`` runs
``scripts/cell_classes.py``, which classes every placed cell by its name, its
master and the first stage DEF that holds it, and writes ``cell_classes.txt``
with a list of every instance beside it. ``scripts/cell_slack.tcl``, run in the
place-and-route tool on that list with ``SLACK_DEF``, ``SLACK_SPEF_SLOW``,
``SLACK_SPEF_FAST``, ``SLACK_CLASSES``, ``SLACK_TABLE``, ``SLACK_THREADS=4`` and
``HOLD_MARGIN=0.1`` beside the kit variables of the flow, times the final layout
at the slow and fast corners with ``constraints/func.sdc`` and propagated
clocks. It took 25 seconds and read the flow's worst slack again::

    worst slack max 0.23
    worst slack min 0.13

Cells by class
--------------

Fill cells are left out. The 10 SRAMs cover 885,174 um2 besides. Synthesis
made the registers, clock gates, logic, buffers and inverters. The flow removed
7,985 of synthesis's 7,996 buffers, and the repairs of each stage added the
buffers, inverters and remapped gates named after their own repair. Hold and
delay cells are the repairs' ``hold*`` cells and every ``sg13g2_dlygate*``, but
the reset trees' pads, which stand apart.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share (%)
     - Where it stands (share of its area)
   * - registers
     - 26,432
     - 1,679,385
     - 67.86
     - entry blocks, 31% each
   * - clock gates
     - 108
     - 3,331
     - 0.13
     - link B entry block 52%, link A's 44%
   * - logic
     - 40,647
     - 420,456
     - 16.99
     - every region, 13% to 16% in each link's entry block and receiver band
   * - synthesis buffers and inverters
     - 4,528
     - 25,385
     - 1.03
     - lane receiver bands, 41%
   * - placement repair: rebuffer
     - 9,236
     - 60,704
     - 2.45
     - entry blocks 48%, north band 16%
   * - placement repair: fanout, load_slew, max_cap
     - 1,611
     - 12,391
     - 0.50
     - load_slew in the stacks, the others in the entry blocks
   * - placement repair: input and output port buffers
     - 644
     - 4,683
     - 0.19
     - inputs in the receiver bands, outputs in the north band
   * - placement repair: remap
     - 396
     - 4,090
     - 0.17
     - link B entry block 25%, link A receiver band 21%
   * - clock tree stage repair: rebuffer
     - 767
     - 5,209
     - 0.21
     - entry blocks 70%
   * - clock tree stage repair: fanout, load_slew, max_cap
     - 129
     - 1,129
     - 0.05
     - entry blocks 59%
   * - clock tree stage repair: remap
     - 748
     - 7,963
     - 0.32
     - link B entry block 23%, link A receiver band 20%
   * - routing stage repair: rebuffer
     - 62
     - 486
     - 0.02
     - link A entry block 28%, link B stack 21%
   * - routing stage repair: fanout
     - 2,459
     - 17,870
     - 0.72
     - entry blocks 82%
   * - routing stage repair: max_length
     - 2,329
     - 19,245
     - 0.78
     - entry blocks 74%, north band 11%
   * - routing stage repair: load_slew, max_cap, remap
     - 345
     - 2,987
     - 0.12
     - stacks 48%
   * - hold and delay, placement
     - 20
     - 310
     - 0.01
     - receiver bands 83%
   * - hold and delay, clock tree stage
     - 1,714
     - 25,146
     - 1.02
     - receiver bands 61%, stacks 36%
   * - hold and delay, routing stage
     - 1,197
     - 9,397
     - 0.38
     - stacks 57%, north band 17%
   * - reset tree pads
     - 346
     - 5,051
     - 0.20
     - link A receiver band 21%, north band 19%
   * - clock trees
     - 5,309
     - 82,022
     - 3.31
     - entry blocks 59%
   * - SRAM clock lead and clock trim buffers
     - 133
     - 1,203
     - 0.05
     - stacks 87%
   * - reset trees
     - 904
     - 31,317
     - 1.27
     - register corner 22%, entry blocks 29%
   * - scan enable tree
     - 3,777
     - 31,411
     - 1.27
     - entry blocks 61%
   * - scan output gates
     - 16
     - 149
     - 0.01
     - entry blocks 76%
   * - tie-high cells of the entry reset pins
     - 1,880
     - 13,644
     - 0.55
     - entry blocks, all
   * - other tie-high cells
     - 1,127
     - 8,179
     - 0.33
     - every region
   * - tie-low cells
     - 215
     - 1,560
     - 0.06
     - stacks 99%
   * - antenna diodes
     - 2
     - 11
     - 0.00
     - link A stack, register corner
   * - taps
     - 0
     - 0
     - 0
     - none
   * - spare cells
     - 0
     - 0
     - 0
     - none
   * - total
     - 107,081
     - 2,474,715
     - 100
     -

The script prints every repair prefix by stage on a row of its own and the
share of each class in every region. The kit has no well tap or end cap cell,
and the platform's tap step only cuts the rows (its configuration says so), so
no taps are placed. Repair resized 1,298 synthesized cells, which carry
2,330 um2 more than at their synthesized drive.

The regions are found in the final DEF. The stacks are the boxes of the SRAMs
on each side of the middle of the die, from the die edge. The entry blocks span
from each stack to the middle, between the lowest and the highest cell of the
link's aligner entries (y 328.9 to 1,833.3 um). The lane receiver bands lie
below them, the register corner above link A's stack, and the north band above
the entry blocks. The keep-out is the hard placement blockage, and it holds no
cell.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Cell area (um2)
   * - lane receiver bands, link A and link B
     - 0 to 1,368 and 1,368 to 2,736
     - 0 to 328.9
     - 155,284 and 185,121
   * - SRAM stacks with their channels, link A and link B
     - 0 to 712.9 and 2,022.7 to 2,736
     - 328.9 to 1,301.2
     - 78,041 and 81,735
   * - entry blocks, link A and link B
     - 712.9 to 1,368 and 1,368 to 2,022.7
     - 328.9 to 1,833.3
     - 670,415 and 669,989
   * - register corner, above link A's stack
     - 0 to 712.9
     - 1,301.2 to 2,052
     - 241,281
   * - east edge above link B's stack
     - 2,022.7 to 2,736
     - 1,301.2 to 1,833.3
     - 168,705
   * - north band
     - 712.9 to 2,736
     - 1,833.3 to 2,052
     - 224,144

Slack through the repair and hold cells
---------------------------------------

Each cell is timed through its output: the worst setup path at the slow corner
and the worst hold path at each corner. The test inputs are left free of case
analysis, as in the repairs, so that the shift paths count too. Cells by slack
(ns), from the script's report::

    setup slack at the slow corner (ns), cells by class
    class                                 cells     um2  < 0.2 0.2-0.5  0.5-1   1-2  >= 2 untimed
    hold and delay, clock tree stage       1714   25146      0       0      0    37  1677       0
    hold and delay, routing stage          1197    9397      0       0      0    24  1173       0
    repair, placement: rebuffer            9236   60704      0     183    718  2073  6250      12
    repair, clock tree stage: rebuffer      767    5209      0       6     60   206   495       0
    repair, clock tree stage: remap         748    7963      0      19    202   331   196       0
    repair, routing stage: fanout          2459   17870      0      18     95   401  1943       2
    repair, routing stage: max_length      2329   19245      0      43    201   454  1624       7
    resized since synthesis                1298   47105      0      32    170   477   619       0

    hold slack at the fast corner (ns), cells by class
    hold and delay, clock tree stage       1714   25146    620    1057     37     0     0       0
    hold and delay, routing stage          1197    9397    900     274     23     0     0       0
    repair, placement: rebuffer            9236   60704     38    2195   5890  1095     0      18

    hold and delay cells by the worst hold path through them
    target                 cells        um2   worst slow   worst fast  median fast
    SRAM inputs             1320      14268        0.280        0.155        0.189
    link data inputs         990      15970        0.193        0.208        0.296
    scan hops                194       1515        0.471        0.144        0.183
    output ports             208       1510        0.450        0.147        0.191
    other endpoints          219       1589        0.518        0.166        0.194

No repair or hold cell lies on a path with less than 0.2 ns of setup slack at
the slow corner, and two thirds of the placement's rebuffer cells lie on paths
with 2 ns or more. The hold cells sit on paths with 1 ns or more of setup slack,
so that removing one costs no setup. The link data inputs' hold binds at the
slow corner (0.193 ns), where the clock tree is late and the input delay is
not, so a hold cell counts as spare only where both corners allow.

What a recovery can take
------------------------

The estimates below are the script's, and each counts a cell once.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Why it can go
   * - rebuffer cells of placement and the clock tree stage, on paths with 2 ns
       of setup slack or more through the cell and through its driver, 0.3 ns of
       hold at both corners, and a driver that can take the cell's loads within
       the fanout limit of 8
     - 2,408
     - 15,143
     - placed by the setup repair against ideal clocks and on placement
       parasitics, and no path needs them on the routed layout
   * - hold and delay cells whose paths keep 0.1 ns of hold at both corners
       without them (least delay first along the cells to one endpoint)
     - 1,117
     - 8,593
     - the hold repair's cell steps overshoot the 0.1 ns margin, most of all at
       the SRAM inputs (525 cells, 3,876 um2)
   * - cells on paths with 2 ns of setup slack or more that are larger than the
       smallest drive of their kind (resized synthesized cells against their
       synthesized drive)
     - resized only
     - 1,393
     - repair upsized them for paths that no longer need it
   * - total
     - 3,525 removed
     - 25,129
     - 0.47 points of the core less the keep-out

At 1 ns of setup slack instead of 2 ns, the rebuffer cells give 23,684 um2 and
the resized cells 3,180 um2. The 990 delay cells ahead of the link data input
registers (15,970 um2, 910 of them ``sg13g2_dlygate4sd3_1``) are needed because
their registers see about 2 ns of clock tree against an input window held at
the pin. An earlier clock at those registers would make most of them
unnecessary, but that is a change of the clock tree, and its gain is not
estimated here. The electrical repairs on paths with 2 ns of setup slack or
more that the fanout limit would spare (2,467 fanout buffers, 17,931 um2, 1,601
max_length repeaters, 13,089 um2, and 488 load_slew buffers, 3,897 um2) are not
counted, because they serve the
slew, load and wire length limits, which slack does not show.

What was not measured
---------------------

- Slew and load after a removal are not estimated. A rebuffer cell's loads
  move to its driver, which stays within the fanout limit but can exceed the
  routing stage's slew margin (40% of the 1 ns limit). Inverter rebuffer cells
  can only go in pairs (3,778 of the 6,250 placement rebuffer cells on paths of
  2 ns or more are inverters).
- Hold is the flow's, on its own extraction scaled per corner. Sign-off's fast
  corner read the worst hold 0.03 ns lower (+0.101 ns against +0.13 ns), so the
  hold cell estimate can be high by the cells that lean on that difference.
- A hold cell on paths to several endpoints is counted with its worst endpoint
  only.
- The estimates rest on release 2.0's placement. Removing cells and placing the
  spare groups will move the placement and the repairs, so the routed
  utilization must be measured again on the recovered layout.
- Only the functional constraints with free test inputs were timed. The shift
  constraints and the typical corner were not.
