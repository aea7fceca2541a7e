Runs eco1 and release3: release 1.1
===================================

ECO 1 adds the aligner restart interrupts ALIGN_A and ALIGN_B (design review,
E1) to the routed database of release 1.0, as the flow document's ECO section
describes. The released design was first rebuilt from a clean clone of commit
eb067c1 with an empty ``build/``: its ``final.def`` is byte for byte that of
run release2 (SHA-256 0699136c...), and ``scripts/gds_compare.py`` finds its
``final.gds`` equal to release2's in all 14,902,205 records but the 330 that
hold the dates of writing.

The ECO's routed layout (``runs/eco1.png``, drawn by ``make eco-picture``) looks
as release 1.0's, since its 149 cells stand among the released ones.

Patch
-----

``eco/cones.py`` compared the released and patched synthesized netlists.
8,043 register and output cones differ in structure, because synthesis
restructures logic around the change; random patterns and a proof in ABC
leave 15 changed endpoints::

    cones: 8043 endpoints restructured, 8040 of them proved equal, 15 changed, 0 removed, 12 new registers, 128 gates in their cones

The 12 new registers are the two links' ``restart_flag`` and
``u_channel.sts_held[65]``, the register side's ``sts[65]`` and ``round_end``
of both link channels, and ``irq_status`` and ``irq_enable`` bits 7 and 8. The
three changed registers are ``reg_irq``, ``reg_rdata[7]`` and
``reg_rdata[8]``. The stages logged::

    patch: 12 registers and 128 gates added, 3 registers moved to new cones
    patch: 20 dead cells removed: u_reg_bank._1819_ u_reg_bank._1182_ ...
    place: 140 new cells placed, 108546 cells locked
    trees: 12 registers swapped to scan flip-flops and stitched, 9 new leaf buffers
    route: 264 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The largest move of a new cell in legalization was 35 um. The first trial
gave every new register its own new clock leaf where its siblings' leaves were
full (16 new leaf buffers); the stage now lets later registers share a new
leaf beside the same full leaf, which leaves 9. The chain of each register's
domain grows by the registers stitched into it: chain 15 (``clk_reg``) by 8,
and one chain of each link by 2 (chains 1 and 10, now 1,700 long); the scan
shift simulation passes on all 16 chains at their new lengths (25,998 flip-flops).

Before the ECO's run, the stages ran on the build of the working tree, where
the ECO's final DEF came out byte for byte the same as in the clean clone.
``make equiv-eco`` proved both of its netlists equal to the patched RTL, and the
released layout against the patched RTL failed at ``reg_rdata[8]``, as it
must. The insertion check passed in both modes at both corners on the flow's
own extraction.

Sign-off
--------

``make signoff-eco SIGNOFF_ARGS=--record`` ran on the clean clone once the
released layout stood in its ``build/``, with the clone moved to commit
f40055f, which brought the final testbench (``FLOW_THREADS=8``). It took 83
minutes on this machine, of which the kit's DRC deck took 78, and it recorded
the ECO's figures in ``runs/signoff.csv`` under ``edprx_eco1``.

Sign-off report, summary lines::

    PASS  slack        39 of 39 items passed, 276 s
    PASS  frozen       7 of 7 items passed, 447 s
    PASS  gatesim      24 of 24 items passed, 489 s
    PASS  mutants      2 of 2 items passed, 665 s
    PASS  rtl          7 of 7 items passed, 970 s
    PASS  lvs          11 of 11 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 4650 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       85 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edprx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks, views, netlist simulation and the domain margins::

    domain margins: PASS
    scan shift: PASS, 16 chains
    equiv-crc: PASS
    insertion: PASS
    utilization 62.04% of the core less the keep-out (3.349 of 5.398 mm2)
    reset nets: 1446 routed, 9224 of 21093 fF coupled to neighbours, 6 over 100 fF, 0 detoured
    own-checks: 10 passed, 0 failed
    views: 16 files, 688 ports of edprx from build/eco1/final.def, 688 LEF pins, clocks clk_core clk_lnka clk_lnkb clk_reg
    views: PASS
    netlist-loss: PASS
    make signoff-eco: PASS

The insertion check passed in both modes at both corners. The new clock
leaves moved ``clk_reg``'s latest pin from 0.622 to 0.632 ns at the slow
corner; the new reset leaf of link B's restart flag moved that link's root
reset tree's spread from 0.449 to 0.470 ns, within the 0.6 ns target.

The frozen check found no change to ports, pin shapes, pin order or the
outline, no released cell moved or resized, and only the excepted changes to
placement and the clock trees: the 20 removed cells, the 5 new clock leaf
buffers and the 12 new sinks. Its figures are within the ECO's goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (release2)
     - ECO 1 (eco1)
   * - setup, ``func`` slow (worst, binding path)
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
   * - ``clk_core`` setup and hold, every mode and corner
     - as released
     - within 0.1 ps of release 1.0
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
   * - mutants caught, general and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - rtl check points on random simulation
     - 21 of 81,255
     - 18 of 81,291
   * - run time on this machine
     - 105 min
     - 83 min

``scripts/domain_margins.py`` compared the two runs' timing reports. The
untouched ``clk_core`` moved by at most 0.1 ps in either mode at either
corner, and the link domains, whose root parts gained the restart flags, by at
most 1.6 ps. ``clk_reg`` lost 294 ps of its 6.95 ns setup margin, on the new
read paths of ``reg_rdata``, and gained 90 ps of hold.

The rtl check left 18 compare points on random simulation, the wide parity
bits of the frame CRC unit, where release2 left 21; the three narrow bits at
the edge of its limit were proved this time. ``make equiv-crc`` proves all of
them on this layout.

Released design
---------------

Release 1.1 also needs the released configuration signed off again, because
the testbench changed (design review, F1, F2 and F4) and the lock now holds
the ECO's limits. Two attempts on the clean clone were lost to memory, each
killed by the kernel in the DRC stage with every other check passed: the
first beside the ECO's trial runs and the testbench work, whose leftover DRC
decks then held 16 GB, the second at commit eb067c1 when run eco1 started
beside it. The sign-off command holds about 20 GB through a whole run and the
DRC decks up to 15 GB more, so two whole runs do not fit in the machine's
47 GB. Run release3 therefore ran alone after eco1, as ``make
signoff-released SIGNOFF_ARGS=--record`` on the same clone at commit
f40055f.

It took 93 minutes on this machine, of which the kit's DRC deck took 88, and
recorded the released figures with the new testbench in ``runs/signoff.csv``.
Sign-off report, summary lines::

    PASS  bench        18 of 18 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  gatesim      24 of 24 items passed, 422 s
    PASS  mutants      2 of 2 items passed, 581 s
    PASS  drc          3 of 3 items passed, 5301 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       85 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edprx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, views and netlist simulation::

    own-checks: 10 passed, 0 failed
    views: PASS
    netlist-loss: PASS
    make signoff-released: PASS

Every figure that it recorded equals run release2's but those of the
testbench: the broken BS figures, which the frame spacing changed (for
example the worst cycles wrong after a BS received as data, 653 where release2
had 654), and the new frame period figures. Setup is +0.375 ns, hold
+0.100 ns, power 317.5 mW and the IR drop 0.16%, as in release2. The mutant
check catches 28 of 30 general mutants, the shift line mutant among them, and
coverage is 98.6% of lines and 96.7% of branches (98.7% and 96.9% in release2).

What was not done here: the two configurations were not signed off by one
``make signoff`` from one clean checkout at one commit, as release 1.1 asks.
Run release5 did that later (Runs release4 and release5).
The clone was built clean at eb067c1 and moved to f40055f before eco1 and
release3; the commits between them change the testbench, the ECO's patches,
scripts and documents, and no file that the released layout is built from.
The kit's density rules were not run, and crosstalk was not analysed.
