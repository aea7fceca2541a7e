Run final4: whole sign-off of release 2.0's layout
==================================================

The sign-off command ran whole on the layout of commit 5c2ce91 (run gates4,
``final.def`` SHA-256 711d7fe6...), built in ``build/`` with
``FLOW_THREADS=8``, without ``--record``. This is not the clean-checkout
``make signoff`` of the release, which has not yet been run. The own checks,
the insertion check and the link A loss simulation ran on the same layout
with the run's parasitics.

The verdict::

    SIGNOFF FAIL edprx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but the record check passed, DRC (0 violations, 77 min) and LVS
among them, and the goals with the power goal: 219.8 mW against at most
240 mW. The record check compares with ``runs/signoff.csv``, which still
holds release 1.0's figures, and 9 of 87 moved beyond its tolerance, as the
new storage must move them::

    fail power_mw: 219.76, recorded as 317.47 (within 6.35)
    fail setup_slack_ns: 0.11155, recorded as 0.37484 (within 0.125)
    fail cell_area_um2: 2.5725e+06, recorded as 2.4618e+06 (within 4.92e+04)
    fail wire_length_um: 9.9918e+06, recorded as 6.7515e+06 (within 1.35e+05)

and synthesized cells, timed and excepted endpoints and two figures of one
testbench case (``bs_zero_b0_middle``: 154 cycles and 3 lines wrong against
162 and 4; the case's frame is exact from the same frame as before). The
figures are recorded with ``--record`` by the release's own clean run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release5)
     - Run final4
   * - setup, ``func``, slow, typical, fast
     - +0.375
     - +0.112, +1.233, +1.853
   * - hold, ``func``, slow, typical, fast
     - +0.100 slow, +0.109 fast
     - +0.082, +0.120, +0.101
   * - setup and hold, ``shift``, slow
     - +3.21
     - +2.038, +0.326
   * - hold, ``shift``, fast
     - not listed
     - +0.101
   * - static IR drop
     - 0.12% VDD, 0.16% VSS
     - 0.21% worst rail
   * - placed cells (sign-off's count)
     - 108,685
     - 117,294
   * - cell area
     - 2,461,800 um2 (release 1.0, recorded)
     - 2,572,494 um2
   * - wire length
     - 6.75 m (release 1.0, recorded)
     - 9.99 m
   * - sustained pixel rate
     - 947.9 Mpixel/s
     - 947.9 Mpixel/s
   * - coverage, mutants
     - 98.6%, 96.7%; 28 of 30, 20 of 20
     - passed; 27 of 30, 20 of 20
   * - power, sustained workload, typical corner
     - 316.4 mW
     - 219.8 mW

Release 1.1's slack figures are run release5's, whose layout keeps release
1.0's timing.

Own checks
----------

``make own-checks`` with the run's parasitics and IR drop passed 7 of 10:
scan shift (16 chains), four-state start, equivalence of the synthesis and
layout netlists, the frame CRC proof, TopMetal2 spacing, the clock-path slew
step (which measures nothing, since the constraints set no clock-path slew
limit) and supply current density. Three failed, each listed in ``signoff/pending``::

    fail: func slow clk_core skew 0.618 ns over 0.6 ns
    fail: shift slow clk_core reset tree (rst_core_n via bypass of u_core_rst_sync.rst_q2) 3.018 ns over 3.0 ns
    utilization 64.06% of the core less the keep-out (3.458 of 5.398 mm2)
    reset-wires: FAIL, 1 reset nets detour

The insertion misses are 18 ps each and appear only with sign-off's
parasitics, whose slow corner reads the capacitance 12% above the nominal
extraction on which the clock tree stage builds and balances its trees (0.571
and 2.897 ns there). The same cause was fixed for setup in run gates4, and
the clock tree stage is the next place for it. The detoured reset net is a leg
of the core reset tree from a repeater in link B's first stack channel to one
below bank 0, which crosses the bank upright and was routed round it over
682 um. The link A loss netlist simulation passed: gating after 2 link cycles,
exact frames from the first small frame after lock.

Clock insertion and skew over every sink, with the run's parasitics, at the
slow corner (both modes read the same trees):

.. list-table::
   :header-rows: 1

   * - Domain
     - Release 1.1
     - Run final4
   * - ``clk_core``
     - 1.52, skew 0.44
     - 2.013, skew 0.618 (over)
   * - ``clk_lnka``
     - 1.63, skew 0.32
     - 2.265, skew 0.413
   * - ``clk_lnkb``
     - 1.64, skew 0.27
     - 2.116, skew 0.296
   * - ``clk_reg``
     - 0.63, skew 0.02
     - 0.507, skew 0.020

Power by unit
-------------

The change by unit against run power1, from the two power checks' instance
tables (``scripts/power_units.py`` with ``--before``), in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (mW)
     - After (mW)
     - Change
   * - link A aligner
     - 68.74
     - 23.59
     - -45.14
   * - link B aligner
     - 68.57
     - 23.80
     - -44.77
   * - SRAMs
     - 23.39
     - 23.39
     - +0.00
   * - clock network, clk_lnkb
     - 20.05
     - 9.53
     - -10.52
   * - clock network, clk_lnka
     - 19.83
     - 8.53
     - -11.30
   * - clock network, clk_core
     - 16.25
     - 15.60
     - -0.65
   * - reinterleaver, word FIFO
     - 13.24
     - 13.75
     - +0.51
   * - buffer reader
     - 10.67
     - 12.31
     - +1.64
   * - reinterleaver, gearbox
     - 9.00
     - 9.41
     - +0.41
   * - output stage
     - 7.74
     - 7.81
     - +0.07
   * - link B unpacker
     - 6.54
     - 7.58
     - +1.03
   * - link A unpacker
     - 6.42
     - 7.36
     - +0.93
   * - link B lane 2 receiver
     - 4.16
     - 5.52
     - +1.36
   * - link A lane 3 receiver
     - 3.97
     - 5.44
     - +1.47
   * - link B lane 1 receiver
     - 3.93
     - 5.13
     - +1.20
   * - link B lane 3 receiver
     - 4.59
     - 5.07
     - +0.48
   * - link A lane 2 receiver
     - 4.23
     - 5.05
     - +0.81
   * - link A lane 1 receiver
     - 4.10
     - 4.98
     - +0.89
   * - link B lane 0 receiver
     - 3.92
     - 4.97
     - +1.05
   * - link A lane 0 receiver
     - 3.98
     - 4.96
     - +0.98
   * - link A buffer writer
     - 2.52
     - 3.41
     - +0.89
   * - link B buffer writer
     - 2.39
     - 3.41
     - +1.02
   * - port buffers
     - 1.80
     - 2.98
     - +1.18
   * - frame CRC
     - 1.80
     - 1.86
     - +0.06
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

.. list-table::
   :header-rows: 1

   * - Group
     - Before (mW)
     - After (mW)
     - Change
   * - clock
     - 56.67
     - 33.99
     - -22.68
   * - sequential
     - 213.96
     - 119.53
     - -94.43
   * - combinational
     - 22.37
     - 42.85
     - +20.48
   * - macro
     - 23.39
     - 23.39
     - +0.00
   * - internal
     - 251.38
     - 161.31
     - -90.07
   * - switching
     - 64.97
     - 58.41
     - -6.56
   * - total
     - 316.38
     - 219.76
     - -96.63

The aligners fall from 68.7 and 68.6 mW to 23.6 and 23.8 mW and the link clock
networks from 19.8 and 20.1 mW to 8.5 and 9.5 mW, within a few mW of the
specification's estimate (Aligner power). The rest moved up by about 13 mW:
the write broadcast buffers count with the lane receivers that drive them
(about 1 mW a lane), the unpackers, buffer writers and reader drive longer
wires round the entry blocks, and combinational power rose by 20.5 mW, mostly
the broadcast buffers and the repeaters. The next consumers are the SRAMs
(23.4 mW, access energy), the core clock network (15.6 mW), the word FIFO
(13.8 mW) and the buffer reader (12.3 mW); none was reworked in this run.
