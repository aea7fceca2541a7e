Runs
====

Each run below changed a setting or a script, or showed where the design
stands. Slack is in ns at the slow corner for setup and the worse corner for
hold. Overflow is the global route's, in tracks. Router violations are counted
after detailed routing. Area is the placed cells, SRAMs included, as a share
of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router violations
     - Area (%)
     - Record
   * - cts1
     - clock trees
     - -0.01
     - -0.03
     - +0.10
     - 517
     - not routed
     - 59.3
     - cts1.rst
   * - cts2
     - clock trees
     - +0.01
     - 0
     - +0.10
     - 310
     - not routed
     - 59.3
     - cts1.rst, cts2.rst
   * - cts3
     - clock trees
     - +0.36
     - 0
     - +0.10
     - 0
     - not routed
     - 59.3
     - cts2.rst
   * - route1
     - detailed routing
     - +0.23
     - 0
     - +0.10
     - 11
     - 0
     - 59.3
     - route1.rst
   * - final1
     - sign-off
     - +0.30
     - 0
     - +0.06
     - 0
     - 0
     - 59.6
     - route2.rst, final1.rst
   * - final2
     - sign-off
     - +0.30
     - 0
     - +0.12
     - 0
     - 0
     - 59.6
     - final2.rst
   * - final3
     - sign-off
     - +0.40
     - 0
     - +0.11
     - 0
     - 0
     - 60.9
     - final3.rst
   * - die1
     - detailed routing
     - +0.35
     - 0
     - +0.28
     - 0
     - 0
     - 62.0
     - outline.rst
   * - die3
     - detailed routing
     - +0.37
     - 0
     - +0.22
     - 0
     - 0
     - 61.9
     - outline.rst
   * - die4
     - global routing
     - not routed
     - not routed
     - not routed
     - 1
     - not routed
     - 61.9
     - outline.rst
   * - die5
     - detailed routing
     - +0.38
     - 0
     - +0.23
     - 0
     - 0
     - 61.9
     - outline.rst
   * - die7
     - detailed routing
     - +0.37
     - 0
     - +0.20
     - 0
     - 0
     - 62.0
     - outline.rst
   * - die8
     - detailed routing
     - +0.37
     - 0
     - +0.20
     - 0
     - 0
     - 62.0
     - aligner.rst
   * - release1
     - sign-off, own checks, views
     - +0.375
     - 0
     - +0.100
     - 0
     - 0
     - 62.0
     - release1.rst
   * - release2
     - sign-off, own checks, views
     - +0.375
     - 0
     - +0.100
     - 0
     - 0
     - 62.0
     - release2.rst
   * - eco1
     - ECO 1: sign-off, own checks, views
     - +0.375
     - 0
     - +0.100
     - 0
     - 0
     - 62.0
     - eco1.rst
   * - release3
     - sign-off, own checks, views
     - +0.375
     - 0
     - +0.100
     - 0
     - 0
     - 62.0
     - eco1.rst
   * - release4
     - released sign-off from a clean checkout; own checks read the placement, stopped
     - +0.375
     - 0
     - +0.100
     - 0
     - 0
     - 62.0
     - release5.rst
   * - release5
     - release 1.1: both configurations from one clean checkout, own checks, views
     - +0.375
     - 0
     - +0.100
     - 0
     - 0
     - 62.0
     - release5.rst
   * - power1
     - release 1.1's power by unit, from release5's power check on the ECO layout
     - +0.375
     - 0
     - +0.100
     - 0
     - 0
     - 62.0
     - power1.rst
   * - gates1
     - release 2.0's RTL through release 1.1's flow, to the final database
     - +0.33
     - 0
     - +0.17
     - 0
     - 0
     - 64.9
     - gates1.rst
   * - gates2
     - entry blocks and scan by gate, placement and clock trees
     - not routed
     - not routed
     - not routed
     - 1 to 6
     - not routed
     - 63.9
     - gates1.rst
   * - gates3
     - fixed pins, tie cells, routing reserves, last repair; final database
     - +0.15
     - 0
     - +0.25
     - 0
     - 0
     - 63.9
     - gates1.rst
   * - gates4
     - routing stage repairs on extraction scaled per corner as in sign-off
     - +0.15
     - 0
     - +0.23
     - 0
     - 0
     - 64.1
     - gates1.rst
   * - final4
     - release 2.0's layout, whole sign-off (record check fails), own checks
     - +0.112
     - 0
     - +0.082
     - 0
     - 0
     - 64.1
     - final4.rst
   * - trees1
     - kit cut resistances, buf_16 repeaters, SRAM clock pin buffers; stopped at global route
     - not routed
     - not routed
     - not routed
     - 1 track
     - not routed
     - not routed
     - trees1.rst
   * - trees2
     - corner repeaters, kit cut resistances, SRAM clock pin buffers
     - +0.13
     - 0
     - +0.12
     - 0
     - 0
     - 64.1
     - trees1.rst
   * - trees3
     - trees2 with the core reset tree strong at routing (kept)
     - +0.13
     - 0
     - +0.12
     - 0
     - 0
     - 64.2
     - trees1.rst
   * - trees4
     - trees3 with global routing without timing weights (not kept)
     - +0.13
     - 0
     - +0.12
     - 0
     - 0
     - not read
     - trees1.rst
   * - release6
     - release 2.0's first build from a clean checkout, whole sign-off recorded (SIGNOFF PASS), own checks 8 of 10
     - +0.127
     - 0
     - +0.124
     - 0
     - 0
     - 64.2
     - release6.rst
   * - fifo1
     - word FIFO and output stage clock gates; stopped at global route
     - +0.27
     - 0
     - +0.10
     - 3 tracks
     - not routed
     - not routed
     - fifo1.rst
   * - fifo2
     - fifo1 with a 60 um lane beside each stack
     - +0.38
     - 0
     - +0.12
     - 0
     - 0
     - 63.1
     - fifo1.rst
   * - fifo3
     - fifo2 with the port registers loaded only for a beat; sign-off timing and power at 200.18 mW
     - +0.349
     - 0
     - +0.126
     - 0
     - 0
     - 63.0
     - fifo1.rst
   * - fifo4
     - fifo3 with reset synchronizer stages kept together (kept)
     - +0.27
     - 0
     - +0.12
     - 0
     - 0
     - 63.0
     - fifo1.rst
   * - release7
     - release 2.0's second build, with the core clock gates, from a clean checkout, whole sign-off recorded (SIGNOFF PASS), own checks 8 of 10
     - +0.264
     - 0
     - +0.119
     - 0
     - 0
     - 63.0
     - release7.rst
   * - fifo5
     - fifo4 with groups of exactly eight and the smallest scan enable leaves; stopped at global route
     - +0.27
     - 0
     - +0.10
     - 2 tracks
     - not routed
     - not routed
     - fifo1.rst
   * - fifo6
     - fifo5 with tie groups at the pins' own places (kept)
     - +0.22
     - 0
     - +0.13
     - 0
     - 0
     - 62.5
     - fifo1.rst
   * - release8
     - release 2.0's third build, with fifo6's flow, from a clean checkout, whole sign-off recorded (SIGNOFF PASS), own checks 9 of 10
     - +0.206
     - 0
     - +0.091
     - 0
     - 0
     - 62.5
     - release8.rst
   * - trees5
     - fifo6 with the reset legs of 200 um and more routed first (kept)
     - +0.22
     - 0
     - +0.13
     - 0
     - 0
     - 62.4
     - trees5.rst
   * - release9
     - trees5's flow from a clean checkout (SIGNOFF FAIL on one clock pin's slew), own checks 10 of 10
     - +0.214
     - 0
     - +0.104
     - 0
     - 0
     - 62.4
     - release9.rst
   * - trees6
     - trees5 with the clock nets of 200 um and more routed first as well (kept)
     - +0.23
     - 0
     - +0.13
     - 0
     - 0
     - 62.3
     - trees5.rst
   * - release10
     - release 2.0 with trees6's flow from a clean checkout, whole sign-off recorded (SIGNOFF PASS), own checks 10 of 10
     - +0.221
     - 0
     - +0.101
     - 0
     - 0
     - 62.3
     - release10.rst
   * - area1
     - release 2.0's final layout by cell class, with slack through the repair and hold cells; no stage run
     - +0.23
     - 0
     - +0.13
     - 0
     - 0
     - 62.3
     - area1.rst
   * - spares1
     - routed, first spare groups; copied tree drivers
     - -0.11
     - -2.23
     - +0.17
     - 0
     - 0
     - 63.1
     - spares1.rst
   * - spares2
     - clock trees, stopped over link B's insertion budget
     - -
     - -
     - -
     - not routed
     - not routed
     - -
     - spares1.rst
   * - spares3
     - routed, tree loads moved to neighbouring drivers
     - +0.30
     - 0
     - +0.22
     - 0
     - 0
     - 62.7
     - spares1.rst
   * - spares4
     - routed, placement buffers taken out down to 1 ns
     - +0.28
     - 0
     - +0.25
     - 0
     - 0
     - 62.9
     - spares1.rst
   * - spares5
     - clock trees, stopped over core and link B budgets
     - -
     - -
     - -
     - not routed
     - not routed
     - -
     - spares1.rst
   * - spares6
     - routed, clock tree stage sizes down as well
     - +0.30
     - 0
     - +0.20
     - 0
     - 0
     - 62.7
     - spares1.rst
   * - spares7
     - routed, reset multiplexer rule, repeaters over 1,000 um
     - +0.24
     - 0
     - +0.20
     - 0
     - 0
     - 62.5
     - spares1.rst
   * - spares8
     - routed, reset multiplexer rule alone
     - +0.19
     - 0
     - +0.20
     - 0
     - 0
     - 62.7
     - spares1.rst
   * - spares9
     - routed, repeaters over 1,200 um
     - +0.23
     - 0
     - +0.22
     - 0
     - 0
     - 62.5
     - spares1.rst
   * - spares10
     - routed, spares7 without hold cell removal
     - +0.24
     - 0
     - +0.24
     - 0
     - 0
     - 62.5
     - spares1.rst
   * - release11
     - sign-off, release 2.1 from a clean checkout
     - +0.23
     - 0
     - +0.11
     - 0
     - 0
     - 62.5
     - release11.rst
   * - descr1
     - global route, overflow at the keep-out's corner
     - +0.04
     - 0
     - +0.10
     - 1
     - not routed
     - 62.3
     - descr1.rst
   * - descr2
     - global route, tree builder given every buffer and inverter
     - -0.18
     - -2.35
     - +0.10
     - 1
     - not routed
     - 61.9
     - descr1.rst
   * - descr3
     - routed, cells kept one gcell from the keep-out
     - -0.11
     - -3.14
     - +0.19
     - 0
     - 0
     - 62.6
     - descr1.rst
   * - descr4
     - routed, depth 47
     - -0.13
     - -1.73
     - +0.08
     - 0
     - 0
     - 62.2
     - descr1.rst
   * - descr5
     - clock trees, SRAM clock pins moved after the builder
     - -
     - -
     - -
     - not routed
     - not routed
     - -
     - descr1.rst
   * - descr6
     - clock trees, descr5 with leaf drivers only
     - -
     - -
     - -
     - not routed
     - not routed
     - -
     - descr1.rst
   * - descr7
     - clock trees, descr5 measured after each move
     - -
     - -
     - -
     - not routed
     - not routed
     - -
     - descr1.rst
   * - descr8
     - routed, SRAM clock pins behind their own buffers
     - +0.09
     - 0
     - +0.03
     - 0
     - 0
     - 62.4
     - descr1.rst
   * - release12
     - sign-off, release 2.2's first candidate; own insertion check fails
     - +0.09
     - 0
     - +0.05
     - 0
     - 0
     - 62.4
     - release12.rst
   * - descr9
     - routed, early leaves delayed, drive-1 tree cells sized up
     - +0.09
     - 0
     - +0.11
     - 0
     - 0
     - 62.4
     - release12.rst
   * - release13
     - sign-off, release 2.2 from a clean checkout
     - +0.09
     - 0
     - +0.08
     - 0
     - 0
     - 62.4
     - release13.rst
   * - derisk
     - sign-off without the testbench checks, DRC stopped
     - +0.38
     - 0
     - +0.11
     - 0
     - 0
     - 61.9
     - outline.rst

The figures of cts1 to route1 come from the flow's own estimates on placement
or global routes, with both corners in one session. Those of die1 to die7 are
the flow's final report at the slow corner on its own extraction, and their
area is routed, on the die of 2,736 x 2,052 um. Those of final1 to final3,
derisk, release1 to release13, eco1 and final4 are sign-off's, on its own
extraction, one corner at a time. Those of gates1 to gates4, trees1 to trees6
and fifo1 to fifo6 are the flow's final report at the slow corner, with routed
area (gates2's at the clock tree stage) over the core less the keep-out, but
fifo3's slack, which is sign-off's. Those of descr3, descr4, descr8 and descr9
are the flow's final report at the slow corner, and those of descr1 and descr2
the clock tree stage's on placement parasitics, with the floorplan check's
utilization after the trees. The layout picture of the routed design of
release13 is ``edprx.png``. The sign-off figures of release13 are recorded in
``signoff.csv``, which the sign-off command's record check compares with each
later run.
