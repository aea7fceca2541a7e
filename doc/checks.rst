Boxer-EDPRX own checks
======================

The sign-off command judges timing, layout, crossings and the testbench on
the netlists. The checks below cover what it does not measure: the scan
chains in shift mode, the outputs from an unknown start, equivalence of each
netlist with the RTL, the frame CRC unit register by register, the clock and
reset insertion delays against the
targets in the Budgets section of the specification in both modes,
utilization of the final layout, the TopMetal2 spacing rule of the
floorplan, the supply grid's current density, detours on the clock and reset
nets, the spare cell groups, a lock loss of link A on the routed netlist and
the hand-off views. Each check ends with a line that names it and says
``PASS`` or ``FAIL``, and exits non-zero on a failure. A missing input, a
crash or a time-out is a failure.

Running the checks
------------------

``make own-checks`` runs every check but the last two, goes on after a
failure and ends with the count of checks passed and failed. ``make signoff``
runs the sign-off command and then the own checks, the views and the link A
loss simulation on the sign-off run's parasitics, and fails if any of them
fails (``make signoff-released``). Each check also has its own target. An ECO
has the same checks under ``make signoff-eco``, with ``domain-margins-eco`` as
well, and ``make own-checks-eco``, ``views-eco`` and ``netlist-loss-eco`` point
them at the ECO's layout, its patched RTL and its sign-off run (flow
document, ECO). ECO 1 ran them for release 1.1 and stands at commit fbab271;
no ECO is built on main, and CI runs none.
Results are written under ``build/checks``. The tools behind the simulation
and equivalence steps are listed in the document Tools, under Steps and
tools.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Run time
   * - ``make scan-sim``
     - layout DEF
     - 10 s
   * - ``make xprop-sim``
     - synthesis netlist
     - 1 s
   * - ``make equiv``
     - RTL, synthesis netlist, layout DEF
     - 40 s
   * - ``make equiv-crc``
     - frame CRC unit's RTL, synthesis netlist, layout DEF
     - 10 s
   * - ``make insertion``
     - layout DEF, both modes' constraints, SPEF where given
     - 30 s
   * - ``make reset-wires``
     - layout DEF (its clock and reset nets), the flow's extracted parasitics
     - 3 s
   * - ``make spare-cells``
     - layout DEF, slow Liberty, functional constraints
     - 2 s
   * - ``make netlist-loss``
     - layout DEF, the flow's or sign-off's slow SPEF
     - 2 min
   * - ``make views``
     - the flow's final database, DEF and GDS, a sign-off run
     - 1 min
   * - ``make tm2-spacing``
     - final GDS, else the layout DEF
     - 2 s
   * - ``make current-density``
     - sign-off's IR drop currents, technology LEF
     - 3 s

The layout is ``CHECK_DEF``. It defaults to ``build/edprx/final.def``, then
``route.def``, then ``place.def``, whichever exists first when the variable is
expanded, and every check prints the file that it read. ``make signoff`` names
the final DEF and GDS for the checks after sign-off, because from an empty
``build/`` the top make expands that default before the flow has written them:
run release4 read ``place.def`` that way (Runs release4 and release5).
``make ci`` names them too. Before it did, CI's scan shift simulation and
layout equivalence read ``place.def`` from its empty ``build/``, as a local
run of ``make ci`` on commit 2913552 showed (``equiv/layout: layout
build/edprx/place.def``), while the sign-off runs checked the routed layout. Any
check can be pointed at another layout, for example ``make scan-sim
CHECK_DEF=build/edprx/route.def``. The netlists of a layout are written from
its DEF by ``scripts/write_netlist.tcl``. Every tool runs on four threads
(``CHECK_THREADS``).

Scan shift simulation
---------------------

``scripts/scan_chains.py`` first traces each chain in the layout netlist,
backward from ``scan_out[k]`` through buffers and scan flip-flops to
``scan_in[k]``. It fails if a chain ends elsewhere, passes an inverter or a
cell that is not a buffer, or if a scan flip-flop lies on no chain. The
lengths it finds are passed to the testbench ``tests/scan/scan_shift_tb.sv``.

The testbench runs the netlist in four states from X, with the kit's cell
and SRAM models and without their timing, in shift mode (``scan_mode`` and
``scan_en`` at 1, resets released, clocks at 25 MHz). Each chain gets its own
pseudo-random bit stream. After the chains are flushed, the last 256 bits
that leave each ``scan_out`` must equal the bits that entered its
``scan_in`` exactly the chain's length of cycles earlier. A wrong length
would match only by chance, at odds of 2 to the power of -256. The run is
made once with all four clocks in phase, as the mode defines them, and then
once with each clock alone. The second set fails a chain that holds a
flip-flop of another domain, because that flip-flop does not move. Chains 0
to 5 must shift on ``clk_lnka``, 6 to 11 on ``clk_lnkb``, 12 to 14 on
``clk_core`` and 15 on ``clk_reg``.

On a failure the testbench searches for the length that does fit and prints
it, or says that none does.

.. list-table:: Chain lengths of the placed and of the first routed layout
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0 to 4, 6 to 8, 10, 11
     - ``clk_lnka``, ``clk_lnkb``
     - 1,689
   * - 5, 9
     - ``clk_lnka``, ``clk_lnkb``
     - 1,684
   * - 12
     - ``clk_core``
     - 1,724
   * - 13, 14
     - ``clk_core``
     - 1,725
   * - 15
     - ``clk_reg``
     - 455

All 25,887 flip-flops lie on the chains, and every chain shifts at its
length with all clocks and with its own clock alone. No delays are needed
for the routed netlist, because the simulator gives a flip-flop behind a
deeper clock buffer the old value of its neighbour, as a register pair on
buffers of different depth showed.

Planted fault: in a copy of the placed DEF the clock pin of
``u_link_a.u_channel.clear`` was moved from ``clk_lnka`` to ``clk_lnkb``. The
run with all clocks passed, and the run with ``clk_lnka`` alone printed::

    chain  1 on clk_lnka: 1689 flip-flops, 127 of 256 bits wrong at that length, and no length fits
    clk_lnka alone: 5 of 6 chains shift
    scan shift: FAIL, 1 faults

Limits. Shift timing (hold on the scan paths) is not simulated, since the
cells carry no delays. It is covered by sign-off's timing in the shift mode.
Capture is not simulated.

Four-state start
----------------

``tests/gates/xprop_tb.sv`` runs the synthesis netlist from X with the kit's
models and without timing. The clocks run at their functional periods with
the link clocks out of phase. After two register cycles in the unknown state,
all four resets are asserted together for four register cycles, which is at
least three cycles of every clock, and then released. Both links stay down
for 300 core cycles and are then locked with all data inputs at 0 for another
300. Finally every address from 0 to 15 is read once.

The testbench checks the following.

- As the resets assert, before the next clock edge, ``pix_valid``, the four
  sync flags, ``pix_data``, ``reg_ack``, ``reg_rdata`` and ``reg_irq`` are 0.
- At every core clock edge from then on, ``pix_valid`` and the sync flags are
  known, and while ``pix_valid`` is low the flags and ``pix_data`` are 0.
- At every register clock edge, ``reg_ack`` and ``reg_irq`` are known,
  ``reg_rdata`` is 0 while ``reg_ack`` is low and known while it is high.
- All 16 reads are acknowledged.

On the current netlist it passes with 725 pixel samples, 227 register
samples and 16 reads.

Planted fault: in a copy of the synthesis netlist the reset pin of
``u_output.pix_valid`` was tied high. It printed::

    31.20 ns: outputs not low as the resets assert: pix_valid x flags 0000 reg_ack 0 reg_irq 0
    xprop: FAIL, 1 faults

Limits. Only the synthesis netlist is run. The links see no symbols, so the
lanes never lock and no pixel leaves. The outputs are checked at clock edges
and once at the reset assertion, not between edges.

Equivalence
-----------

``make equiv`` proves two netlists equal to the RTL: the synthesis netlist,
and the netlist of the layout. The reference is elaborated from the RTL
files with the same ``LANE_FIFO_DEPTH`` as synthesis, with the kit's slow
Liberty and the SRAM views. The SRAMs are compared at their pins. The proof
lets registers be merged or copied and takes the RTL's power-up state as
whatever serves. All four clocks are listed, and the check for glitches on
clocks and resets is off, because it cannot be used with several clocks, so
glitches and crossings are left to sign-off. ``scan_en`` is held at 0 and
``scan_out`` is removed from both sides, since the chains are stitched after
synthesis. ``scan_mode`` is left free, so the test-mode paths of the reset
synchronizers and clock gates are proved too. Each proof has 600 s. Only a
proof passes, and a run with no answer fails.

The proof's compare points are the outputs and the SRAM pins. With registers
free, a register's next state is not a compare point of its own, and is
proved only through what the ports and the SRAMs see of it.

.. list-table:: Results
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - synthesis, run release2
     - proved
     - 9 s
   * - layout, run release2
     - proved
     - 9 s
   * - synthesis of ECO 1, against the patched RTL
     - proved
     - 6 s
   * - layout of ECO 1, against the patched RTL
     - proved
     - 7 s
   * - released layout, against the patched RTL
     - differs at ``reg_rdata[8]``
     - under a minute

The last row is the released layout proved against ECO 1's RTL, which must
fail. An earlier layout failed at ``u_marker_b.u_macro/A_CLK`` because the
scan enable tree reached the test enable of the two root clock gates; the
placement script now takes only flip-flops into that tree.

Planted fault: in a copy of the synthesis netlist the data inputs of the
``reg_rdata[0]`` and ``reg_rdata[3]`` registers were swapped. The proof found
a difference at ``reg_rdata[0]`` within a minute. A swap of two ``pix_data``
registers, which needs locked links and a frame to show, ran out of its
600 s with no answer and failed in the same way.

Frame CRC compare points
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's rtl check compares the final netlist with the RTL
register by register. On the layout of run release2 it proves 81,234 of
81,255 compare points (26,031 of 26,052 register next states). The other 21
are next states of the frame CRC unit (``u_frame_crc``), which rest on the
check's 64 random runs of 20,000 cycles, as its report notes. They are not
proved there.

.. list-table:: Points that rest on random simulation in sign-off's rtl check
   :header-rows: 1

   * - Register
     - Bits
   * - ``crc_r``
     - 0, 1, 2, 15
   * - ``crc_g``
     - 0, 1, 15
   * - ``crc_b``
     - 0, 1, 2, 3, 15
   * - ``running``, each color
     - 0, 1, 15

Each bit of the CRC update is the parity of the inputs that its row of the
CRC-16 matrix selects from the running value and the beat. Bits 0, 1 and 15
take 82 or 83 of the 96 inputs with 30-bit pixels and 66 or 67 of the 80 with
24-bit pixels, while no other bit takes more than 23. Synthesis builds these
parity trees in another shape than the RTL (cones of 158 to 248 cells, 15 to
18 deep, reading 74 to 77 beat bits, 15 running bits and the control bits), so
the two sides share no inner points that the check could prove first, and
each call of its SAT solver is limited to 3,000 conflicts. Two parity trees of
different shape over about 95 inputs are not proved within that limit: all 18
points of bits 0, 1 and 15 are left open, and three of the 78 narrower points
(42 inputs each) at the edge of it. Wider cones of other logic, up to 105
inputs, are proved. These figures were read from the check's own files of run
release2; the check was not run with another limit. On the layout of ECO 1 (run eco1)
the check left 18 points, the 18 wide ones, and proved the three narrow ones.

Sign-off's equiv check compares the final netlist with the synthesis netlist,
where the parity trees have the same shape, and proves all 25,988 registers.
``make equiv`` covers these registers only through the CRC status words that
``reg_rdata`` returns, because its registers are free. A register-by-register
run of the same checker on the whole synthesis netlist ended without an answer,
because 931 compare points outside the frame CRC unit differ under the pairs
that register names give. No proof over the whole design covers the 21 points
register by register against the RTL; the unit proof below does, for the unit
alone.

Frame CRC unit proof
~~~~~~~~~~~~~~~~~~~~

``make equiv-crc`` proves the frame CRC unit alone, register by register,
against the RTL of ``edprx_frame_crc`` with ``edprx_crc_update`` and
``edprx_counter``. It covers the 21 points above and every other next state of
the unit. The unit is cut out of the synthesis netlist and out of the netlist
written from the layout, and each cut is proved on its own. The target passes
only when both proofs pass.

``scripts/frame_crc_cut.py`` starts at the data pins of the unit's 112
flip-flops (48 ``running``, 48 ``crc_r``, ``crc_g`` and ``crc_b``, 16
``u_frames.value``) and follows the gates back until it reaches a register.
Every register it reaches must be one of the unit's own or one of those that
drive the unit's ports in the RTL, and it is read at its ``Q`` pin. Each of
these becomes the input port it drives.

.. list-table:: Registers at the edge of the cut
   :header-rows: 1

   * - Register
     - Port of the cut
   * - ``u_gearbox.beat_data[k]``
     - ``beat_data[k]``
   * - ``u_gearbox.beat_valid``, ``beat_sof``, ``beat_eof``
     - same name
   * - ``u_core_channel.ctl[1]``
     - ``format``
   * - ``u_core_channel.clear``
     - ``clear``

The clock pins of the unit's flip-flops must trace back through buffers to
``clk_core`` without an inversion, and all their reset pins to one net. The
clock pins become ``clk`` and the reset pins ``rst_n``. Scan enable must
come from ``scan_en``, and scan enable and scan data are tied to 0 in the
cut. The register names and the 64 outputs (``crc_r``, ``crc_g``, ``crc_b``,
``frames``) are kept, so the checker pairs every register with its RTL
register by name. The cut fails on any other register count, leaf, clock or
reset, and the proof fails on a register that does not pair. Each proof has
600 s, and only a proof passes.

.. list-table:: Results of ``make equiv-crc``
   :header-rows: 1

   * - Netlist
     - Gates in the cut
     - Compare points
     - Result
     - Checker time
   * - synthesis, released design
     - 1,592
     - 400
     - proved
     - 0.6 s
   * - layout, released design
     - 1,780
     - 624
     - proved
     - 0.5 s
   * - synthesis of ECO 1, against the patched RTL
     - 1,599
     - 400
     - proved
     - 0.6 s
   * - layout of ECO 1, against the patched RTL
     - 1,780
     - 624
     - proved
     - 0.5 s

The compare points are the 64 outputs and the pins of the 112 flip-flops,
which include scan enable and scan data in the layout. Each target took about
7 s, most of it to write the layout netlist. The ECO does not change the unit,
and its layout holds the released unit's cells. The ECO run used
``FLOW_DIR=build/eco1 CHECK_DIR=build/eco1/checks
CHECK_DEF=build/eco1/final.def`` and the patched RTL files.

Planted fault: ``make equiv-crc-fault`` cuts the synthesis netlist, turns
one XOR cell that only ``crc_b[15]`` and ``running[2][15]`` read into an
XNOR (``tests/equiv/plant_fault.py``), and passes only if the proof then finds
a difference at one of these registers. On the released netlist it printed::

    plant_fault: u_frame_crc._2718_ sg13g2_xor2_1 turned into an XNOR, one of 3 XOR cells read only by crc_b[15] running[2][15]
    equiv fault: FAIL, the netlist differs at crc_b[15] running[2][15]
    equiv-crc-fault: PASS, the planted fault was found at crc_b[15]

The same fault in a copy of the whole synthesis netlist made ``make
equiv-crc`` fail, and a copy with ``crc_r[3]`` renamed failed at the cut.

Limits. The cut rests on register names. That ``u_gearbox.beat_data[k]`` and
the control channel's registers hold the RTL bits that drive the unit's ports
is proved by sign-off's rtl check, not here. The unit's clock and reset trees
are not part of the proof. The reset is taken at the output of the scan mode
multiplexer that feeds the unit's reset tree, and the clock at the
flip-flops' pins. Since scan enable and scan data are tied to 0, shift mode
is not proved, which the scan shift simulation covers. A netlist that merges,
copies or moves a register of the unit fails the cut instead of being
proved.

Clock and reset insertion
-------------------------

``scripts/clock_insertion.tcl`` measures the insertion delay and skew of each
clock and each reset tree on the layout, in both modes and at both corners.
``make insertion`` runs it in four sessions of the router, one for each mode
and corner, two at a time. The functional mode reads ``constraints/func.sdc``,
the shift mode ``constraints/shift.sdc``. The slow corner is 1.08 V, 125 C and
the fast one 1.32 V, -40 C, with the SRAMs at -55 C. Parasitics are read from
``CHECK_SPEF_SLOW`` and ``CHECK_SPEF_FAST`` where these are given, extracted
from the routed wires with the platform's rules where the layout is routed,
and estimated from placement otherwise. Clocks are propagated, and the 5% OCV
derates of the constraints are removed, so that the tables give the delays as
built. The hold cut on the asynchronous inputs is also removed, because it
leaves the reset pins with no early arrival from their ports.

For each clock the rising arrival is read at every register clock pin and
every SRAM clock pin of its domain, from the clock port, behind the root and
entry clock gates as well. The check also walks each clock network from its
port through buffers, inverters and clock gates, and fails if a register or
SRAM clock pin is reached but not timed, or timed but not reached. Each
domain's register row is split by the number of clock gates ahead of the
registers (in a link: the root part with none, the rest of the link behind
the root gate, and the aligner entries behind two), so the entries' arrival
and skew stand in a row of their own, and the domain's limits apply over all
of its rows together. The clock trees are the same in both modes, because the
shift mode only opens the clock gates.

Each reset pin with a recovery check belongs to the tree that releases it.
Its row gives the rising arrival at the reset pins, and the tree delay is the
latest of these less the arrival at the tree's start. The start differs by
mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Reset rows
     - Arrival from
     - Tree starts at
   * - functional
     - one for each register that drives reset pins (each reset
       synchronizer's last stage and each link's domain reset in link
       control)
     - the clock port
     - that register's clock pin, so its clock-to-output delay is part of
       the tree
   * - shift
     - one for each bypass multiplexer, named after the register that it
       bypasses, and one for each port's own synchronizer stages
     - the reset port
     - the reset port

In the functional mode the reset ports are left out, because they reach only
the synchronizer stages.

.. list-table:: Limits
   :header-rows: 1

   * - Domain
     - Insertion and reset tree
     - Skew
   * - ``clk_core``
     - 3.0 ns
     - 0.6 ns
   * - ``clk_lnka``, ``clk_lnkb``, ``clk_reg``
     - 2.7 ns
     - 0.6 ns

A clock fails when its latest arrival or its skew (latest less earliest) is
over the limit, and a reset tree fails when its tree delay or its skew is
over the limit. Each miss is printed on a line that names the mode, corner,
domain and figure, for example::

    fail: shift slow clk_core reset tree (rst_core_n via bypass of u_core_rst_sync.rst_q2) 3.127 ns over 3.0 ns

The check also fails when a clock reaches no register, a domain has no reset
tree, a reset pin in shift mode is released from a register instead of a
port, or a session ends without its verdict. The tables are written to
``build/checks/insertion/MODE_CORNER.txt`` and joined in
``build/checks/insertion.txt``, which is handed off. Each table names the
layout, corner, mode and parasitics, and gives the count, earliest, mean and
latest arrival, the skew and the tree delay of every row.

Results
~~~~~~~

The layout of run release2 (``make signoff`` at commit bfd1daf) was measured
with that run's sign-off parasitics. Every clock passes in both modes at both
corners:

.. list-table:: Clocks, both modes (ns)
   :header-rows: 1

   * - Clock
     - Slow: earliest, latest, skew
     - Fast: earliest, latest, skew
   * - ``clk_core``
     - 1.080, 1.521, 0.441
     - 0.495, 0.707, 0.212
   * - ``clk_lnka``
     - 1.313, 1.633, 0.320
     - 0.604, 0.749, 0.145
   * - ``clk_lnkb``
     - 1.371, 1.640, 0.268
     - 0.633, 0.779, 0.146
   * - ``clk_reg``
     - 0.607, 0.622, 0.015
     - 0.289, 0.307, 0.018

Every reset tree is within its insertion budget and the skew target in both
modes at both corners:

.. list-table:: Reset trees, tree delay and skew (ns)
   :header-rows: 1

   * - Tree
     - Functional, slow
     - Functional, fast
     - Shift, slow
     - Shift, fast
   * - ``u_core_rst_sync.rst_q2``
     - 2.216, 0.305
     - 0.943, 0.137
     - 2.432, 0.305
     - 1.038, 0.137
   * - ``u_link_a.u_ctrl.domain_rst_n_q``
     - 1.518, 0.295
     - 0.644, 0.135
     - 2.081, 0.295
     - 0.884, 0.135
   * - ``u_link_a.u_rst_sync.rst_q2``
     - 1.131, 0.301
     - 0.479, 0.139
     - 1.785, 0.301
     - 0.758, 0.139
   * - ``u_link_b.u_ctrl.domain_rst_n_q``
     - 1.714, 0.466
     - 0.742, 0.228
     - 2.214, 0.466
     - 0.955, 0.228
   * - ``u_link_b.u_rst_sync.rst_q2``
     - 1.658, 0.449
     - 0.696, 0.193
     - 2.147, 0.449
     - 0.908, 0.193
   * - ``u_reg_rst_sync.rst_q2``
     - 1.100, 0.185
     - 0.487, 0.092
     - 1.286, 0.185
     - 0.570, 0.092

The synchronizer stages themselves are released 0.23 to 0.71 ns after their
ports in shift mode at the slow corner. The skews are equal in both modes,
because the trees share every cell behind the bypass multiplexer.

On the layout of run release1 (commit 628ff91) link B's root tree failed at
0.604 ns in both modes at the slow corner. Its earliest pin,
``u_link_b.u_ctrl.u_clear_sync.sync_q1``, hung directly on the cluster buffer
``reset_tree_clk_lnkb_1_376`` (2.899 ns), whose other loads were repeaters to
pins released up to 3.502 ns, and cluster padding could not mend the spread
inside one cluster. The routing stage's pin padding (flow document, Reset
trees) gave that pin one delay cell, and release2 reads 0.449 ns.

On the layout of the flow at 57d920b (sign-off run final3's parasitics), the
first run of the check in both modes found the core reset tree at 3.127 ns in
shift mode at the slow corner, over its 3.0 ns, because the port reached the
bypass multiplexer through a string of repair buffers. The reset port trees
of the clock tree stage answer that (flow document, Reset trees).

Planted faults: in a copy of the final DEF, three delay cells
(``sg13g2_dlygate4sd3_1``) were put between a ``clk_lnka`` leaf net and the
clock pin of ``u_link_a.u_channel.clear``, and one between link B's reset
path and the port input of its synchronizer's bypass multiplexer. With the
same parasitics the check failed in all four tables on ``clk_lnka`` (slow:
latest 3.486 ns and skew 1.874 ns, fast: skew 0.819 ns), and in the shift
mode at the slow corner on the tree from ``rst_lnkb_n`` through the bypass of
``u_link_b.u_rst_sync.rst_q2`` (3.050 ns over 2.7 ns), which the functional
tables do not see. A parasitics file that does not exist ended both slow
sessions without a verdict, and the check failed.

Limits. Each pin's arrival is its rising edge alone. The bypass multiplexers
are found by their cell (``sg13g2_mux2``). Extraction uses the one model of
the platform's rules at both corners, so the fast corner does not see minimum
RC unless ``CHECK_SPEF_FAST`` is given. Sign-off's parasitics of the two
corners differ only in the scale of their capacitance (1.12 slow, 0.88 fast),
with the same resistance. The four sessions take about 6 s together with
sign-off's parasitics and 14 s with their own extraction.

Utilization
-----------

``scripts/check_floorplan.py``, the floorplan check of the flow, measures the
cell area over the core less the 350 um keep-out, with fill, decap and
antenna cells left out. Here it runs on the layout, and only its utilization
line decides the step.

The floorplan check also holds the scan chains. Every scan flip-flop must be
on exactly one chain of its own clock, the chains of a clock must be within a
few flip-flops of each other in length, and the flip-flops behind one entry
clock gate must form one run on one chain. A copy of the placement DEF with
the scan inputs of two entry flip-flops swapped failed it.

The bound is the specification's 62% on a placed layout, as in CI, and 62.5%
on a routed one. The die is sized at 62% of the routed area at RTL freeze
(specification, Floorplan), and the aligner change after freeze, the reset
port trees and the scan output gates came after that sizing, so the routed
layout may end a few tenths over 62%. There the die area goal of the limits
(at most 5,620,000 um2, met at 5,614,272 um2) binds, and the routed bound only
keeps growth from going unseen. The layout of run release2 (commit bfd1daf)
is at 62.01% routed (3.347 of 5.398 mm2), as was release1's, which measured
59.63% placed; with the 62% bound the routed figure failed the check.
Release 2.0's first layout (commit 5c2ce91) measures 60.64% placed and
64.06% routed, over the bound, at release 1.1's outline. With the core clock
gates, the layout of run release7 (commit 44c15f7) measures 59.37% placed and
62.98% routed (3.400 of 5.398 mm2), still over. With the tie cells grouped at
their pins and every grouping cut at whole groups of eight, the layout of run
release8 (commit c398c49) measures 59.00% placed and 62.48% routed (3.373 of
5.398 mm2), and the check passes. Release 2.0's layout (run release10, commit
5e3e4c4), from the same placement with the long clock and reset nets routed
first, measures 62.25% routed (3.360 of 5.398 mm2).

TopMetal2 spacing
-----------------

``scripts/tm2_spacing.py`` applies the kit's rule TM2.bR. Where a TopMetal2
line wider than 5 um runs beside another TopMetal2 line for more than 50 um,
the two must be at least 5 um apart. The TopMetal2 shapes are taken from the
final GDS (layer 134, drawing, pin and fill) or else from the DEF with its
LEF views, which gives the straps, rings, vias and pins. They are merged, and
the wide parts are those that survive a shrink by 2.5 um and a growth back.
Every pair of edges closer than 5 um whose projection on each other exceeds
50 um is reported when one of its edges bounds a wide part.

The power grid of the placed and the first routed layout has 54 straps of
6 um at 6 um spacing and passes.

Planted fault: a 6 um strap 100 um long was added 3 um above a ground strap
in a copy of the grid's DEF. It printed::

    2111 TopMetal2 shapes in 55 lines, 55 parts wider than 5 um
        3.00 um apart over 100.0 um at (496.00, 46.34) (604.00, 49.34)
    tm2-spacing: FAIL, 1 places under 5 um

A 2 um line at the same gap failed in the same way, while a 6 um strap at 3 um
over 46 um, and one at 5 um over 100 um, passed.

Limits. Inductor regions, which the kit leaves out of the rule, are not cut
out, as the design has none.

Clock-path slew
---------------

The constraints set no ``set_max_transition -clock_path``, so no clock-path
slew is measured here. ``make own-checks`` fails if such a limit appears in
``constraints/`` while no check measures it.

Supply current density
----------------------

``scripts/current_density.py`` reads the current of every segment and via of
the VDD and VSS grids from the sign-off command's static IR drop run
(``build/signoff/edprx/ir``, or ``IR_DIR``) and compares it with the average
current density limits (``DCCURRENTDENSITY``) of the technology LEF. A wire is
taken at its layer's minimum width and a via as one cut, so every density is
an upper bound. The check fails on a missing or unreadable file, a file with
no segments, a layer without a limit, or any density over its limit. A
Metal1 segment of 1 mA, written into a copy of the table, failed it at
6.25 mA/um against 1 mA/um.

On the sign-off run final3 (layout of commit 392871f) the highest densities
are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst current (mA)
     - Bound (mA/um or mA/cut)
     - Limit
   * - Metal1 (VSS)
     - 0.103
     - 0.64
     - 1.0
   * - Via1 to Via4 (VSS)
     - 0.085
     - 0.085
     - 0.4
   * - Metal4, Metal5 (VSS)
     - 0.058, 0.029
     - 0.29, 0.14
     - 2.0
   * - TopMetal1, TopVia2 (VSS)
     - 0.324, 0.423
     - 0.20, 0.42
     - 15, 10

Limits. The currents are those of sign-off's power run (the workload run of
the testbench, functional mode, at the typical corner), not of a worst-case
electromigration corner. TopMetal2 carries no current in that run, because
its pin shapes are the grid's ideal sources.

Reset net detours
-----------------

``scripts/reset_wires.tcl`` reads the layout with the couplings of the flow's
extraction (``final.spef``) and collects two kinds of nets. The reset nets
are every net from a reset pin back through buffers, delay cells and the scan
bypass multiplexers, leaving out nets that a tie cell holds high. The clock
nets are every net of type ``CLOCK`` in the DEF, and any other net that a
clock tree cell (buffer, inverter, delay cell, multiplexer or clock gate)
drives to a register clock pin. Nets without a routed wire are left out, and
the report says how many of each kind were read and left out. A net fails
when its routed wire is longer than twice its pins' half perimeter plus
100 um, which is a detour.

The report is one table with a kind column. It lists the 15 largest nets of
each kind with their driver, wire, span, capacitance, coupled capacitance and
largest neighbour, then every other net that detours, and ends with a line of
totals for each kind and the verdict, which names the detoured nets of each
kind. Before the detoured nets were listed, run trees3 counted two and showed
one, since the other's load was not among the 15 largest.

The check answers the router's warning that switching neighbours could pull
reset nets far from the supply: every net that the warning counted was a
tree leg routed round an SRAM stack (runs/outline.rst). It fails on the
layout of run die1 (``38 reset nets detour``) and passes from run die3 on.
On the layout of run release2 (commit bfd1daf)::

    reset nets: 1443 routed, 9149 of 20982 fF coupled to neighbours, 6 over 100 fF, 0 detoured
    reset-wires: PASS

On release 2.0's first layout (run release6, commit 532c160) it fails::

    reset_tree_clk_core_1_34_net                 sg13g2_buf_16           1229     534   211.6   144.0  net19630 9.5  DETOUR
    reset_tree_clk_core_1_repeater_4_net         sg13g2_buf_16            897     361   103.5    42.5  net32706 18.3  DETOUR
    reset-wires: FAIL, 2 reset nets detour

The first net's upright run left the crowded column beside link B's stack
for one 200 um further west and came back, the second's ran round a crowded
strip below link A's bank 0 (runs trees1 to trees4).

With the lane beside each stack widened to 60 um it passed on run fifo2's
layout and failed again on the layout of run release7 (commit 44c15f7), from
the same placement as run fifo4::

    reset_tree_clk_lnkb_2_repeater_201_net       sg13g2_buf_8             651     265   121.2    82.8  scan_en_tree_4_6_net 10.2  DETOUR
    reset_tree_clk_lnkb_2_repeater_200_net       sg13g2_buf_8             733     263   117.1    78.4  clknet_2_0_0_u_link_b_u_rx_u_align__00050_ 7.2  DETOUR
    reset nets: 1872 routed, 14542 of 27785 fF coupled to neighbours, 25 over 100 fF, 2 detoured
    reset-wires: FAIL, 2 reset nets detour

Both legs run from repeaters at the mouth of the channel between link B's
banks 2 and 3 up the lane beside bank 3 to the marker bank's channel, and the
router took them up to 220 um west into the entry block. On the layout of run
release8 (commit c398c49) three legs detoured in the same lane::

    reset_tree_clk_lnkb_2_499_net                sg13g2_buf_16           1398     579   214.0   120.6  u_link_b.u_rx.u_align._02474_ 10.7  DETOUR
    reset_tree_clk_core_1_repeater_92_net        sg13g2_buf_16            679     281   108.0    68.5  u_link_b._097_ 5.8  DETOUR
    reset_tree_clk_lnkb_2_repeater_228_net       sg13g2_buf_8             686     219    97.7    54.1  u_link_b.u_rx.u_align._03227_ 8.0  DETOUR
    reset nets: 1271 routed, 13022 of 26049 fF coupled to neighbours, 20 over 100 fF, 3 detoured
    reset-wires: FAIL, 3 reset nets detour

The first global route already took such detours, before any repair, since
the reset legs were routed together with the signal nets (runs/fifo1.rst).
The routing stage now routes the clock and reset nets of 200 um and more
first (runs/trees5.rst), and the check, which then read the reset nets alone,
passed on release 2.0's layout (run release10, commit 5e3e4c4)::

    reset nets: 1263 routed, 12452 of 25305 fF coupled to neighbours, 18 over 100 fF, 0 detoured
    reset-wires: PASS

With the clock nets read too, the same layout fails. All 5,554 clock nets are
of type ``CLOCK`` and routed, and four of them detour::

    read 1263 reset and 5554 clock nets, left out 0 reset and 0 clock nets without wire
    clock  clknet_9_17__f_clk_core                      sg13g2_buf_16           1116     494   157.5    66.3  net20929 22.3  DETOUR
    clock  clknet_11_1__f_clk_core                      sg13g2_buf_8             895     349   149.9   108.4  net28996 22.7  DETOUR
    clock  clknet_7_42__f__1472_                        sg13g2_buf_16           1026     447   139.5    86.1  clknet_8_7__f_clk_core 27.2  DETOUR
    clock  clknet_leaf_318__1204_                       sg13g2_buf_16            557     226   119.1    94.0  clknet_8_13_0__1204_ 10.8  DETOUR
    reset nets: 1263 routed, 12452 of 25305 fF coupled to neighbours, 18 over 100 fF, 0 detoured
    clock nets: 5554 routed, 34975 of 98570 fF coupled to neighbours, 72 over 100 fF, 4 detoured
    reset-wires: FAIL, 4 clock nets detour

Each of the four wires runs east of its pins' box, by 135 to 237 um. Two are
core clock nets, one beside the keep-out (pins at x 351 to 488 um) and one
among link B's banks (x 2,284 to 2,552 um), and two are leaves of the link
clocks behind their root gates (``_1204_`` of link A, ``_1472_`` of link B).

Limits. The check finds detours and reports couplings; it computes no noise
voltage or delay, so it does not show the noise margin of the clock and reset
nets.

Spare cells
-----------

The layout holds groups of spare cells for later metal-only changes, named
``spare_DOMAIN_INDEX_CELL`` by domain (``lnka``, ``lnkb``, ``core``, ``reg``
for ``clk_lnka``, ``clk_lnkb``, ``clk_core``, ``clk_reg``). The group's 17
cells, their masters and ties are given in the flow document (Spare cells).
Each flip-flop's ``CLK`` is on its domain's clock tree, its ``SCD`` on a scan
chain and its ``SCE`` on the scan enable tree, and the outputs of the eleven
logic cells are left open.

``scripts/spare_cells.tcl`` reads the layout with the slow Liberty files and
the functional constraints. It writes the list of spare cells to
``build/checks/spare_cells.txt``, one line a cell with its instance, master,
domain, lower-left corner in um, orientation, every input pin with its net
(``pin=net``) and the connected outputs, or ``-`` where none is. The same
list is handed off with the views. The check fails when

- the layout holds no spare cell, or a cell named ``spare_`` does not follow
  the naming rule,
- a group lacks a cell or has a cell of another master,
- a tie net has other loads than its eight pins (two for the tie high),
- a spare flip-flop's clock pin sees no clock, or another clock than its
  domain's, in static timing (propagated or ideal),
- a spare flip-flop's ``SCD`` is not driven by another scan flip-flop or a
  ``scan_in`` port, or its ``SCE`` does not come from ``scan_en``, in both
  cases through buffers, delay cells and an even number of inverters,
- a logic cell's output reaches another pin or a port, or
- a domain has no group.

The reach report, ``build/checks/spare_reach.txt``, takes every flip-flop
that is not a spare (clock gates and SRAMs are left out), in the domain of the
clock that static timing sees at its clock pin. The distance is Manhattan,
from the flip-flop's centre to the centre of the box around a group's cells.
For each domain it gives the number of groups and flip-flops, the share of
flip-flops within ``SPARE_REACH`` (175 um, the plan's figure), the largest
distance with its flip-flop and group, and then every fault and the verdict.
The distances are reported and not judged, since the groups' places follow
from the floorplan and the count per domain, not from where placement puts
each flip-flop.

On release 2.0's layout the check fails with ``no spare cell in the layout``
and no group in any of the four domains. On release 2.1's settings (run
spares9) every group is complete, tied and on its clock, scan chain and scan
enable tree, and the reach is::

    domain clock     groups flip-flops   within 175   largest  flip-flop                                          group
    lnka   clk_lnka      34      10405        81.3%     354.6  u_link_a.u_rx.g_lane\[3\].u_lane.scr_q\[2\]$_DFF_PP1_ spare_lnka_32
    lnkb   clk_lnkb      34      10405        79.5%     489.8  u_link_b.u_channel.ctl\[0\]$_DFFE_PP0P_            spare_lnkb_33
    core   clk_core      18       5159        51.4%     678.9  u_realign_count.value\[6\]$_DFF_PP0_               spare_core_17
    reg    clk_reg        4        463        60.3%     299.4  u_reg_bank.u_lock_sync.sync_q2\[1\]$_DFF_PP0_      spare_reg_3
    spare-cells: PASS

The farthest flip-flops are single registers that placement drew toward the
register port, outside their domain's region: link B's register channel
control and link A's lane 3 scrambler state between link A's stack and the
register bank, and the core's realign counter at the west edge
(runs/spares1.rst).

Planted faults: a copy of release 2.0's final DEF was given 266 groups by a
script, each at the centroid of a domain's flip-flops in a square of 170 um,
and passes. Each fault below was planted in a copy of it, and fails the check
with the line shown.

.. list-table::
   :header-rows: 1

   * - Fault
     - Reported
   * - an inverter added on a tie net
     - ``spare_core_2_tielo_0: net spare_core_2_tielo_0_net has 9 loads, not 8, also extra_load/A``
   * - a group's ``mux2`` removed
     - ``spare_lnkb_5: no spare_lnkb_5_mux2 (sg13g2_mux2_1)``, and its tie net
       with 5 loads, not 8
   * - a link A spare flip-flop clocked from a core clock leaf
     - ``spare_lnka_3_flop_1/CLK: on clk_core, its name says clk_lnka``
   * - a group's ``inv_1`` changed to ``sg13g2_inv_1``
     - ``spare_core_4_inv_1: sg13g2_inv_1, not sg13g2_inv_2``
   * - a NAND2 output joined to a tie net
     - ``spare_reg_0_nand2_1/Y: drives spare_reg_0_tielo_2_net, which must be left open``

Limits. The check reads the functional constraints alone, so a spare
flip-flop's clock is not checked in shift mode. It does not check that a
group's cells stand close together, and the spare list does not say which
cells a change has already used.

Link A lock loss on the routed netlist
--------------------------------------

``make netlist-loss`` runs the netlist of the layout through a lock loss of
link A while link B and the core carry traffic. The netlist is written from
``CHECK_DEF`` as for the other checks. ``scripts/netlist_loss_gate.tcl`` finds
link A's root clock gate in it by cell type (``sg13g2_slgcp_1`` under
``u_link_a.u_root_gate``), and the testbench
``tests/netlist/netlist_loss_tb.sv`` watches that cell's ``GCLK`` pin.

Both links play the streams of the case ``rgb24_small`` in a loop of 572 link
cycles, which holds three frames of 48 x 3 pixels. ``pix_ready`` is high and
the registers keep their reset values. The four resets are asserted together
for four register cycles and released with both locks high.
``tests/netlist/frame_starts.py`` runs the reference model on link A's stream
to find the link cycle at which each frame starts and ends. In the middle of
the first pass's last frame (link cycle 528), ``lnka_lock`` falls 2 ns after a
clock edge. The clock gives the eight clean cycles that the PHY guarantees
and stops. It returns 270 link cycles (2 us) ahead of the next pass's first
frame, and ``lnka_lock`` rises four cycles later, on a clean clock, as link
control requires. The link A source keeps its place in the stream while the
clock is stopped.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - unknown outputs
     - from the release of the resets on, every output, ``scan_out``
       included, is known 50 ps before each edge of its clock
   * - gate
     - at most four rising edges at the gate's output between the fall of
       ``lnka_lock`` and its return, with an edge in the cycle before the fall
   * - frames before the drop
     - the two frames that end before the drop come out exactly and in order
   * - frames after lock
     - the first frame that starts after ``lnka_lock`` returns is free; from
       the second on, every beat and flag equals the reference model's, in
       order, to the end of the pass, and no beat follows

The run prints the gating delay, each frame that came out with its case frame
and whether it was exact, and the first exact frame after lock.

The run is made three times: without cell timing, then with the layout's
delays at the slow corner (1.08 V, 125 C) with link data 3.3 ns after its
clock, and at the fast corner (1.32 V, -40 C) with link data 0.4 ns after
it. ``flow/sdf.tcl`` writes the SDF of both corners from the layout and the
final stage's extracted parasitics, one extraction for both. A failed timing
check is reported without making the flip-flop unknown, because every
synchronizer's first stage misses its window by design. The failures are
counted afterwards, and one after the release of the resets that is not at a
synchronizer's first stage (``sync_q1``, ``rst_q1``) fails the run. The run
also fails when the gate's output does not lag ``clk_lnka``, which would mean
that the delays were not applied.

.. list-table:: Results on the layout of run release2 (commit bfd1daf), sign-off's slow SPEF
   :header-rows: 1

   * - Run
     - Gate edges after the fall
     - Gate lag (ns)
     - Frames
     - Timing checks (during reset, synchronizers, other)
   * - no delays
     - 2
     - 0
     - all exact, first exact frame after lock is the first out
     - not run
   * - slow
     - 2
     - 0.515
     - all exact
     - 102, 10, 0
   * - fast
     - 2
     - 0.260
     - all exact
     - 0, 6, 0

The whole target takes about two minutes on four threads. On the layout of
commit 7085dc1, before the scan outputs were gated, it failed because 12 of
the 16 ``scan_out`` bits were unknown after the resets were released,
``scan_out[13]`` until 3.17 us: each of those chains ended on a flip-flop
whose data had not yet been set.

Planted faults: ``make netlist-loss-stuck`` ties the gate's enable high in a
copy of the netlist and passes only if the testbench fails on the gate. It
printed::

    gating delay: 12 link cycles (limit 4)
    5218.33 ns: the link A root clock gate passed 12 edges after lnka_lock fell

One bit flipped in beat 25 of a copy of the expected beats failed both frame
checks (``frames after lock: beat 7 is ...a8, expected ...a9``). Link data
6.9 ns after its clock at the slow corner failed 102 timing checks at the
lane input registers.

Limits. One phase of the lock fall and one outage length are run, with
``pix_ready`` high and no register access. Link B's stream wraps in idle
blanking without carrying its running disparity. The first frame after lock
is checked for protocol only. The SDF carries no delay on the set and reset
arcs that timing leaves out, and the fast corner uses the same extraction as
the slow one.

Hand-off views
--------------

``make views`` ends with ``scripts/check_views.py``, which reads the port list
from the routed DEF (686 signal ports and the ``VDD`` and ``VSS`` pins) and
opens every file under ``build/views``. Each file must exist, be non-empty and
name the block and every port, as follows.

.. list-table::
   :header-rows: 1

   * - View
     - Checked
   * - DEF
     - the same design and pins as the flow's DEF
   * - database
     - names the block, and written back as DEF it equals the flow's DEF byte
       for byte (in the views session)
   * - GDS
     - a structure ``edprx`` and a label for every port
   * - LEF
     - macro ``edprx`` of the die's size, and every pin with the DEF's
       direction, layers and rectangles, within 1 nm
   * - Liberty
     - cell ``edprx``, every port with the DEF's direction, supply pins
   * - netlists
     - module ``edprx`` with every signal port and its direction, and the
       supply ports in the netlist with supplies
   * - SPEF
     - design ``edprx``, every signal port and its direction
   * - SDC
     - ``current_design edprx``, every signal port, no ``source`` and no
       helper call, every clock propagated
   * - insertion tables
     - a table for each mode at each corner, each naming every clock of the
       constraints
   * - spare list
     - names exactly the spare cells of the DEF, and at least one

The LEF is also held to the floorplan. Metal1 to Metal5 must be obstructed
over the whole die, every layer blockage of the DEF (the keep-out) must lie
inside an obstruction of its layer, and no obstruction on TopMetal2 may cover
a supply pin. A LEF pin that is moved shows the edge it was found on and the
edge of the DEF.

Before any view is written, the sign-off run is checked. Its ``report.json``
must name ``edprx`` as the top and record the sha256 of a DEF equal to the
flow's ``final.def``, and the run's ``parasitics`` folder must hold the slow and
fast SPEF of design ``edprx``. The GDS is compared too, but a difference
there is only a note, because the GDS carries its date of writing, so a GDS
rewritten from the same DEF differs. The check takes 4 s.

Planted faults, each in a copy of the views folder, failed the check::

    build/views/planted/edprx.lef: pin pix_valid missing (OUTPUT, north edge in the DEF)
    views: FAIL, 1 faults

    build/views/planted/edprx.lef: pin clk_lnka on ['Metal2'] at the north edge, the layout has ['Metal2'] at the south edge (2 shapes differ, such as Metal2 (490.46, 0.0, 490.66, 0.72))
    views: FAIL, 1 faults

The first removed the pin ``pix_valid`` from the LEF, the second moved
``clk_lnka`` to the north edge. The other faults below were each found.

.. list-table::
   :header-rows: 1

   * - Fault
     - Faults reported
   * - ``reg_addr[0]`` one track along the west edge, ``reg_addr[1]`` on
       Metal4, ``reg_ack`` an input (LEF)
     - 3
   * - Metal4 obstruction cut to 2000 um, the keep-out's Via2 obstruction
       removed, a TopMetal2 obstruction over the die (LEF)
     - 3
   * - ``reg_we`` renamed (fast Liberty), ``VSS`` taken out of the netlist
       with supplies, ``source`` of the helper file added and ``scan_mode``
       removed (functional SDC)
     - 4
   * - the table of the shift mode at the slow corner left out
     - 1

The sign-off run ``xs``, made on an earlier layout, failed with::

    build/signoff/xs/report.json: the run read build/edprx/final.def with sha256 a89c3688397a, build/edprx/final.def is now 179fe295e215

A copy of the run ``full2`` with another DEF hash in its ``report.json``
failed with the first of these lines alone.

On the layout checked by the sign-off run ``full2`` the views passed, and on
that of run release2 (commit bfd1daf) they pass with 16 files and 688 ports::

    views: 16 files, 688 ports of edprx from build/edprx/final.def, 688 LEF pins, clocks clk_core clk_lnka clk_lnkb clk_reg
    views: PASS

An insertion delay over its limit does not fail the views. The tables are
handed off as measured, and the miss fails ``make insertion`` itself. On the
layout of run release1 the skew of link B's root reset tree read 0.604 ns at
the slow corner, over its 0.6 ns, and the views passed with that table.

Limits. The database is compared only through the DEF written from it.
Timing arcs and SPEF values are not checked. A GDS rewritten from the same DEF
differs in its bytes from the one that a sign-off run checked, which is only
a note.

Aligner storage against release 1.1
-----------------------------------

``tests/unit/edprx_lane_align_tb`` runs the lane aligner beside release 1.1's,
kept in ``tests/unit/edprx_lane_align_release11.sv``, and compares their
outputs in every cycle (tests/unit/README.rst, Link receive path). On the
RTL of release 2.0 it passed at ``DEPTH`` 4, 5, 47 and 48 on seeds 1 to 3, with
and without ``+strict``, every tap taken on every lane (12, 16, 184 and 188
of them) and 171 to 405 restarts, 79 to 118 resets and 57 to 80 clock stops
a run. It caught 17 of 19 hand-made mutants of the new storage at every
depth and seed. The two others cannot change the outputs that it compares:
an enable register reset to entry 1 leaves entry 0 stale only inside the
cycles after a reset in which ``sym_out`` is not compared (``+strict``
catches it), and an age bound of LENGTH instead of LENGTH - 1 has no effect at
``DEPTH`` 5, where a 3-bit age saturates below twice the bound. The unpacker
and link testbench passed unchanged at every ``DEPTH`` from 4 to 48, and in
``+bsdata`` from 22 to 48, with seed 1.

On the RTL of release 2.2 (commit bd360fc) it passes the same runs in the
open simulator, every tap taken on every lane, with 172 to 424 restarts, 92 to
115 resets and 52 to 76 clock stops a run.

The sign-off mutant check caught 27 of 30 general and 20 of 20 control
mutants on release 2.0's RTL (a ``--only`` run of lock, design, bench,
coverage and mutants), and again on release 2.2's in sign-off run release13.
Two of the survivors are release 1.1's (Top-level testbench, Results on the
RTL). The third, number 25 of the general draw, is in the new storage. One
compare of the read position's load in link B, ``back[l] == e`` for one lane l
and one entry e, has one bit of its constant inverted. The draw follows the
RTL, so the bit differs between the releases. The position loaded at a group
close then selects two entries when the pointer less the tap equals the
mutated constant, and none when it equals e. No run of the top-level
testbench catches it. For the release 2.0 survivor this was traced to the few
groups that the testbench closes on link B, which do not meet the two pointer
values.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test that catches it
   * - Release 2.2, ``LANE_FIFO_DEPTH`` 47: bit 4 inverted, so the compare
       takes e XOR 16. The reported constant has five bits, which puts e
       between 16 and 31.
     - ``edprx_lane_align_tb`` on release 2.2's RTL at ``DEPTH`` 47, and also
       at 48. The mutation was made by hand for each lane and each entry from
       0 to 31, the entries for which e XOR 16 is a position that the pointer
       less the tap can take (0 to ``DEPTH - 2``), 128 copies at each depth.
       Every copy failed on seeds 1 to 3, first on ``sym_valid`` in 344 of
       the 384 runs at ``DEPTH`` 47 and 346 at 48, and on ``sym_out`` in the
       others. The first mismatch came at cycle 10 to 29,466 at ``DEPTH``
       47 and 10 to 17,502 at 48, inside the first pass, which closes groups
       at every tap on every lane and ends near cycle 55,600 and 57,800. The
       testbench was not changed.
   * - Release 2.0, ``LANE_FIFO_DEPTH`` 48: bit 3 inverted, so the compare
       takes e - 8 for an entry from 8 to 15 (the entries whose number has
       bit 3 set in four bits)
     - ``edprx_lane_align_tb`` on release 2.0's RTL at ``DEPTH`` 48. The
       mutation was made by hand for each lane and each entry from 8 to 15,
       32 copies, and each failed on seeds 1 to 3, first on ``sym_valid``.

Core clock gates against release 1.1
------------------------------------

``tests/unit/edprx_core_gates_tb`` runs the word FIFO and the output stage
beside release 1.1's, kept in ``tests/unit/edprx_word_fifo_release11.sv``
and ``tests/unit/edprx_output_release11.sv``, and compares every output in
every cycle, also while ``word_valid`` or ``pix_valid`` is low
(tests/unit/README.rst, Core clock gates). On the RTL of commit b845779 it
passed on seeds 1 to 60 in the open simulator, about 117,000 cycles a seed,
and on seeds 1 to 3 in the four-state simulator. With too few stretches to
reach its cases, its coverage list failed the run. The gearbox testbench
passed with the gates in.

Of 33 hand-made mutants of the changed lines, the new testbench caught 29
(the gearbox testbench 24). The four others cannot change an output and are
listed as equivalent:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no output changes
   * - an entry enable of either FIFO from the released write condition
       instead of the push or beat (two mutants)
     - It skips only the load of a push or beat that passes straight to an
       empty FIFO's head, and the next stored word writes that entry before
       it is read.
   * - the word FIFO's entry enable also open at a flush
     - A flush sets every index and the count to zero, so every entry is
       written again before it is read.
   * - ``pix_valid`` moved behind the head gate with its reset kept
     - ``pix_valid`` loads only while the head is free. There the gate is
       closed only with ``pix_valid`` low, no beat and no stored beat, when
       the register would load a low again.

The sign-off mutant check on this RTL caught 27 of 30 general and 20 of 20
control mutants, the same three survivors as on release 2.0's aligner RTL
(above).
