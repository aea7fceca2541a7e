Run power1: release 1.1's power by unit
=======================================

Release 1.1 draws 316.4 mW in the sign-off power check of run release5 (Runs
release4 and release5), configuration ``edprx_eco1``, which is release 1.1's
routed layout built from a clean checkout of commit fbab271. The check runs
the testbench's sustained workload (``+test=workload``, 947.9 Mpixel/s) in
``func`` at the typical corner (1.20 V, 25 C) with parasitics extracted at
that corner, and takes its activity from a simulation of the whole netlist
without cell delays, so glitch power is left out. The same run gave 317.5 mW
on release 1.0's layout, the figure that the specification's power goal of
release 2.0 was set against.

The tables split the check's own instance table (``power/instances.tsv`` of
the run) by unit. A cell that the flow added at the top (repair, hold and
port buffers) counts with the unit of the design cell or port that drives it,
through any other added cells. Every cell of the check's clock group counts
with the clock network of the port that it is traced from, including the root
gates and the SRAM clock delay cells. ``scripts/power_cells.tcl`` traces the
clock networks and the added cells on the run's layout database, and
``scripts/power_units.py`` sums the table and fails unless the units add up to
the check's total within 0.05 mW. Both were run as::

    CLOCK_CELLS_ODB=RUN/layout/final.odb CLOCK_CELLS_TABLE=cells.tsv \
        openroad -exit -no_splash scripts/power_cells.tcl
    python3 scripts/power_units.py RUN cells.tsv

where RUN is the sign-off output folder of ``edprx_eco1`` in run release5.
The trace found 4,970 clock network cells (1,681 ``clk_core``, 1,664
``clk_lnka``, 1,549 ``clk_lnkb``, 76 ``clk_reg``), the same number as the
check's clock group. Power is in mW except leakage. The last three columns
split a unit's total into the check's groups.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Sequential
     - Combinational
     - Macro
   * - link A aligner
     - 15,824
     - 63.15
     - 5.58
     - 6.7 uW
     - 68.74
     - 68.22
     - 0.52
     - 
   * - link B aligner
     - 15,544
     - 63.16
     - 5.40
     - 6.7 uW
     - 68.57
     - 67.87
     - 0.70
     - 
   * - SRAMs
     - 2,326
     - 23.35
     - 0.04
     - 1.6 uW
     - 23.39
     - 
     - 0.00
     - 23.39
   * - clock network, clk_lnkb
     - 1,549
     - 8.05
     - 12.00
     - 0.6 uW
     - 20.05
     - 
     - 
     - 
   * - clock network, clk_lnka
     - 1,664
     - 7.79
     - 12.04
     - 0.6 uW
     - 19.83
     - 
     - 
     - 
   * - clock network, clk_core
     - 1,681
     - 7.03
     - 9.22
     - 0.5 uW
     - 16.25
     - 
     - 
     - 
   * - reinterleaver, word FIFO
     - 9,053
     - 12.24
     - 1.00
     - 2.2 uW
     - 13.24
     - 12.32
     - 0.92
     - 
   * - buffer reader
     - 2,530
     - 8.10
     - 2.57
     - 1.0 uW
     - 10.67
     - 9.65
     - 1.01
     - 
   * - reinterleaver, gearbox
     - 6,357
     - 6.49
     - 2.51
     - 1.1 uW
     - 9.00
     - 5.97
     - 3.03
     - 
   * - output stage
     - 4,248
     - 7.34
     - 0.40
     - 1.0 uW
     - 7.74
     - 7.41
     - 0.33
     - 
   * - link B unpacker
     - 3,316
     - 5.42
     - 1.12
     - 0.8 uW
     - 6.54
     - 5.66
     - 0.88
     - 
   * - link A unpacker
     - 3,280
     - 5.40
     - 1.02
     - 0.8 uW
     - 6.42
     - 5.65
     - 0.77
     - 
   * - link B lane 3 receiver
     - 2,621
     - 2.96
     - 1.63
     - 0.5 uW
     - 4.59
     - 2.99
     - 1.60
     - 
   * - link A lane 2 receiver
     - 2,601
     - 2.95
     - 1.28
     - 0.5 uW
     - 4.23
     - 2.94
     - 1.29
     - 
   * - link B lane 2 receiver
     - 2,597
     - 2.94
     - 1.21
     - 0.5 uW
     - 4.16
     - 2.90
     - 1.26
     - 
   * - link A lane 1 receiver
     - 2,542
     - 2.94
     - 1.16
     - 0.5 uW
     - 4.10
     - 2.96
     - 1.14
     - 
   * - link A lane 0 receiver
     - 2,660
     - 2.97
     - 1.01
     - 0.5 uW
     - 3.98
     - 2.85
     - 1.13
     - 
   * - link A lane 3 receiver
     - 2,618
     - 2.97
     - 1.00
     - 0.5 uW
     - 3.97
     - 2.84
     - 1.13
     - 
   * - link B lane 1 receiver
     - 2,535
     - 2.95
     - 0.99
     - 0.5 uW
     - 3.93
     - 2.86
     - 1.07
     - 
   * - link B lane 0 receiver
     - 2,592
     - 2.95
     - 0.97
     - 0.5 uW
     - 3.92
     - 2.84
     - 1.08
     - 
   * - link A buffer writer
     - 1,461
     - 1.87
     - 0.65
     - 0.4 uW
     - 2.52
     - 1.65
     - 0.88
     - 
   * - link B buffer writer
     - 1,387
     - 1.87
     - 0.52
     - 0.4 uW
     - 2.39
     - 1.65
     - 0.74
     - 
   * - port buffers
     - 1,445
     - 1.16
     - 0.65
     - 0.4 uW
     - 1.80
     - 
     - 1.80
     - 
   * - frame CRC
     - 1,568
     - 1.16
     - 0.63
     - 0.3 uW
     - 1.80
     - 0.83
     - 0.97
     - 
   * - register bank
     - 2,166
     - 1.03
     - 0.07
     - 0.5 uW
     - 1.10
     - 1.02
     - 0.09
     - 
   * - core control and status
     - 593
     - 0.97
     - 0.02
     - 0.1 uW
     - 0.98
     - 0.96
     - 0.02
     - 
   * - link A control and status
     - 668
     - 0.96
     - 0.01
     - 0.2 uW
     - 0.97
     - 0.96
     - 0.01
     - 
   * - link B control and status
     - 660
     - 0.94
     - 0.01
     - 0.2 uW
     - 0.96
     - 0.94
     - 0.01
     - 
   * - clock network, clk_reg
     - 76
     - 0.26
     - 0.27
     - 0.1 uW
     - 0.54
     - 
     - 
     - 
   * - reset trees
     - 1,430
     - 0.00
     - 0.00
     - 0.9 uW
     - 0.00
     - 
     - 0.00
     - 
   * - scan enable tree and outputs
     - 4,772
     - 0.00
     - 0.00
     - 1.1 uW
     - 0.00
     - 
     - 0.00
     - 
   * - tie-off buffers
     - 4,331
     - 0.00
     - 0.00
     - 0.4 uW
     - 0.00
     - 
     - 0.00
     -

By group over the whole block:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - clock
     - 56.67
   * - sequential
     - 213.96
   * - combinational
     - 22.37
   * - macro
     - 23.39
   * - internal
     - 251.38
   * - switching
     - 64.97
   * - leakage
     - 32.4 uW
   * - total
     - 316.38

Consumers and their causes
--------------------------

Sequential cells take 214 mW of the 316 mW, and most of it is internal power
at the clock pins. A flip-flop that is clocked in every cycle costs 5.9 uW at
160 MHz even when its data stand still, which is what the word FIFO's
load-enable flip-flops show (below), and 8 to 9 uW when its data change as
well. Power therefore follows the number of flip-flops clocked in every
cycle, not the work done.

1. The two lane aligners, 68.7 and 68.6 mW. Each holds 7,769 flip-flops at
   8.8 uW each, 7,520 of them the four lanes' delay lines of 47 entries, which
   shift in every link cycle while each lane reads one entry.
2. The link clock networks, 19.8 mW (A) and 20.1 mW (B). Each domain has
   10,193 clock sinks, 7,520 of them the delay lines, so about three quarters
   of each link tree exists to clock the aligner.
3. The SRAMs, 23.4 mW, all of it in the macros. The macros' Liberty models
   charge internal power at a clock edge only with the port enabled (``A_MEN``
   or ``B_MEN``), and the wrappers enable a port only for an access, so this
   is the access energy of the workload's writes and reads.
4. The core clock network, 16.3 mW, for 5,169 sinks that are all clocked in
   every core cycle. There is no clock gate below the ``clk_core`` port.
5. The reinterleaver's word FIFO, 13.2 mW. Its 2,106 flip-flops, 2,103 of them
   load-enable flip-flops and most of those the seven entries of 272 bits, are
   clocked in every core cycle at 5.85 uW each, although an entry loads only
   when a word is written to it.
6. The buffer reader, 10.7 mW, with 1,075 flip-flops at 9.0 uW each, and the
   gearbox, 9.0 mW.
7. The output stage, 7.7 mW. 981 of its 984 flip-flops are load-enable
   flip-flops, most of them the output FIFO of four beats, clocked in every
   core cycle.
8. The eight lane receivers, 3.9 to 4.6 mW each with the repair buffers that
   their outputs drive, and the two unpackers, 6.4 and 6.5 mW. Their data
   change in nearly every link cycle.

Items 1 and 2 are the aligner storage change of release 2.0 (specification,
Lane aligner). Items 4, 5 and 7 share one cause: the word FIFO and the output
stage hold data in load-enable flip-flops that are clocked in every cycle, and
their 3,090 flip-flops are most of the core tree's 5,169 sinks. Item 3 is set
by the data rate.

Not analysed: glitch power (the activity has no cell delays), power in
``shift``, and the other corners.
