Boxer-EDPRX integration notes
=============================

``edprx`` is a routed hard block in IHP SG13G2 with ten two-port SRAMs, on a
single 1.2 V supply. It is handed off as a layout with its abstract, timing
models, netlists, parasitics, constraints and measured insertion delays. The
ports and registers are specified in the interface document, and the
specification gives the function, clocks and resets.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,736 x 2,052 um (5.614 mm2), long edges north and south
   * - core
     - 10 um inside the die edge
   * - keep-out
     - 350 x 350 um at the southwest corner of the die, for the PHY's PLL:
       no cells, and every layer below TopMetal2 blocked, contact and via
       layers included
   * - SRAMs
     - link A's five banks against the west edge above the keep-out, link
       B's against the east edge, from y = 355 um to 1,301 um
   * - routing layers of the block
     - Metal1 to Metal5 for signals; Metal5, TopMetal1 and TopMetal2 for the
       grid

The chip may route over the block on TopMetal2 only, between and beside the
block's supply straps, and over the keep-out on TopMetal2 and above.

Pins
----

Every signal pin is on the die edge, with the layer that the floorplan
gives its edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - south, from the keep-out's east side to mid-die
     - Metal2
     - ``clk_lnka``, ``rst_lnka_n``, ``lnka_lock``, ``lnka_data[159:0]``,
       ``scan_in[5:0]``, ``scan_out[5:0]``
   * - south, east half
     - Metal2
     - ``clk_lnkb``, ``rst_lnkb_n``, ``lnkb_lock``, ``lnkb_data[159:0]``,
       ``scan_in[11:6]``, ``scan_out[11:6]``
   * - north
     - Metal2
     - ``clk_core``, ``rst_core_n``, ``pix_*``, ``pix_ready``,
       ``scan_in[14:12]``, ``scan_out[14:12]``
   * - west, above the SRAM stack
     - Metal3
     - ``clk_reg``, ``rst_reg_n``, ``reg_*``, ``scan_en``, ``scan_mode``,
       ``scan_in[15]``, ``scan_out[15]``

The exact pin shapes are in the LEF abstract and the DEF.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal2: 27 horizontal straps each, 6 um
wide at a pitch of 75.6 um, with 6 um between the two nets of a pair, running
the full width of the die. Below them TopMetal1 straps (2.2 um, pitch 75.6 um)
feed the Metal1 rails, and Metal5 stripes cross the SRAMs' Metal4 supply pins.
The chip's grid must connect to every TopMetal2 strap. Sign-off's static IR
drop, fed from all the straps, is given in the README; the chip's drop from
its bumps to the straps comes on top of it and shares the 3% budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 6.25 ns (160 MHz)
     - chip PLL
   * - ``clk_lnka``, ``clk_lnkb``
     - 7.407 ns (135 MHz with 0.5% down-spread), asynchronous
     - each PHY's recovered clock, forwarded with its data
   * - ``clk_reg``
     - 20 ns (50 MHz), asynchronous
     - register bridge
   * - all, scan shift
     - 40 ns (25 MHz)
     - tester

A link clock may stop and glitch while its PHY retrains, provided the PHY
gives eight clean cycles after ``lnkX_lock`` falls. The block gates the link's
clock at its root within four of them (two in the link A loss netlist
simulation of run release2) and holds the link in reset until lock returns on a clean clock.

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its domain. The minimum assertion is 3 cycles of
the domain's clock with the clock running, for every reset (specification,
Resets). A link reset held while its clock is stopped takes effect when the
clock returns. The reset and lock inputs are asynchronous: the chip must
bound them with a 6.0 ns maximum delay to the block's first stages and no
hold check, as the block's constraints do.

Insertion delays
----------------

The tables below come from ``make insertion`` on the layout of run release2
(commit bfd1daf) with the sign-off run's parasitics, without the OCV derates.
Clock rows give the rising edge at every register and SRAM clock pin of the
domain, from the clock port. In ``func`` a reset row gives the release at its
tree's reset pins, from the clock port through the register that drives the
tree; in ``shift`` the same pins are released from the reset port through the
bypass multiplexers. The second table gives each reset tree's delay: from the
driving register's clock pin in ``func``, from the reset port in ``shift``.
The full tables, with the means and counts, are handed off under
``insertion/`` of the views. Every figure is within its budget and the 0.6 ns
skew target.

.. list-table:: Insertion: earliest, latest and skew at the sinks, in ns from the port
   :header-rows: 1

   * - Tree
     - Sinks
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - ``clk_core`` clock
     - 5169
     - 1.080, 1.521, 0.441
     - 0.495, 0.707, 0.212
     - 1.080, 1.521, 0.441
     - 0.495, 0.707, 0.212
   * - ``clk_lnka`` clock
     - 10191
     - 1.313, 1.633, 0.320
     - 0.604, 0.749, 0.145
     - 1.313, 1.633, 0.320
     - 0.604, 0.749, 0.145
   * - ``clk_lnkb`` clock
     - 10191
     - 1.371, 1.640, 0.268
     - 0.633, 0.779, 0.146
     - 1.371, 1.640, 0.268
     - 0.633, 0.779, 0.146
   * - ``clk_reg`` clock
     - 455
     - 0.607, 0.622, 0.015
     - 0.289, 0.307, 0.018
     - 0.607, 0.622, 0.015
     - 0.289, 0.307, 0.018
   * - clk_core reset, ``u_core_rst_sync.rst_q2``
     - 686
     - 3.488, 3.793, 0.305
     - 1.513, 1.651, 0.137
     - 2.150, 2.455, 0.305
     - 0.912, 1.049, 0.137
   * - clk_lnka reset, ``u_link_a.u_ctrl.domain_rst_n_q``
     - 622
     - 3.064, 3.358, 0.295
     - 1.300, 1.435, 0.135
     - 1.815, 2.109, 0.295
     - 0.761, 0.896, 0.135
   * - clk_lnka reset, ``u_link_a.u_rst_sync.rst_q2``
     - 87
     - 2.689, 2.990, 0.301
     - 1.137, 1.277, 0.139
     - 1.512, 1.813, 0.301
     - 0.630, 0.770, 0.139
   * - clk_lnkb reset, ``u_link_b.u_ctrl.domain_rst_n_q``
     - 622
     - 3.061, 3.526, 0.466
     - 1.283, 1.511, 0.228
     - 1.773, 2.239, 0.466
     - 0.739, 0.966, 0.228
   * - clk_lnkb reset, ``u_link_b.u_rst_sync.rst_q2``
     - 87
     - 3.054, 3.502, 0.449
     - 1.281, 1.474, 0.193
     - 1.723, 2.172, 0.449
     - 0.726, 0.919, 0.193
   * - clk_reg reset, ``u_reg_rst_sync.rst_q2``
     - 430
     - 1.833, 2.019, 0.185
     - 0.820, 0.912, 0.092
     - 1.123, 1.309, 0.185
     - 0.488, 0.580, 0.092
   * - clk_core port to its synchronizer
     - 2
     - not applicable
     - not applicable
     - 0.254, 0.254, 0.000
     - 0.110, 0.110, 0.000
   * - clk_lnka port to its synchronizer
     - 2
     - not applicable
     - not applicable
     - 0.714, 0.715, 0.001
     - 0.298, 0.299, 0.001
   * - clk_lnkb port to its synchronizer
     - 2
     - not applicable
     - not applicable
     - 0.545, 0.545, 0.000
     - 0.231, 0.231, 0.000
   * - clk_reg port to its synchronizer
     - 2
     - not applicable
     - not applicable
     - 0.229, 0.230, 0.000
     - 0.100, 0.100, 0.000

.. list-table:: Reset trees against their budgets (ns)
   :header-rows: 1

   * - Tree
     - Budget
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - clk_core reset, ``u_core_rst_sync.rst_q2``
     - 3.0
     - 2.216
     - 0.943
     - 2.432
     - 1.038
   * - clk_lnka reset, ``u_link_a.u_ctrl.domain_rst_n_q``
     - 2.7
     - 1.518
     - 0.644
     - 2.081
     - 0.884
   * - clk_lnka reset, ``u_link_a.u_rst_sync.rst_q2``
     - 2.7
     - 1.131
     - 0.479
     - 1.785
     - 0.758
   * - clk_lnkb reset, ``u_link_b.u_ctrl.domain_rst_n_q``
     - 2.7
     - 1.714
     - 0.742
     - 2.214
     - 0.955
   * - clk_lnkb reset, ``u_link_b.u_rst_sync.rst_q2``
     - 2.7
     - 1.658
     - 0.696
     - 2.147
     - 0.908
   * - clk_reg reset, ``u_reg_rst_sync.rst_q2``
     - 2.7
     - 1.100
     - 0.487
     - 1.286
     - 0.570
   * - clk_core port to its synchronizer
     - 3.0
     - not applicable
     - not applicable
     - 0.230
     - 0.099
   * - clk_lnka port to its synchronizer
     - 2.7
     - not applicable
     - not applicable
     - 0.686
     - 0.287
   * - clk_lnkb port to its synchronizer
     - 2.7
     - not applicable
     - not applicable
     - 0.520
     - 0.220
   * - clk_reg port to its synchronizer
     - 2.7
     - not applicable
     - not applicable
     - 0.207
     - 0.089

Port timing
-----------

The budgets below are those of the block's constraints, measured from the
mean clock arrival at the port registers (the ``-reference_pin`` in the
written SDC), so they hold at the pins whatever the tree's insertion.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the pin
   * - ``lnkX_data``
     - valid from 0.4 ns to 3.3 ns after the rising edge of ``clk_lnkX``
       (the PHY's window, held at the pin)
   * - ``pix_valid``, ``pix_data``, ``pix_sof``, ``pix_sol``, ``pix_eol``,
       ``pix_eof``
     - 2.8 ns output delay on ``clk_core``
   * - ``pix_ready``
     - 3.1 ns input delay on ``clk_core``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 8 ns input delay on ``clk_reg``
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - 9 ns output delay on ``clk_reg``
   * - ``scan_in``, ``scan_out``
     - a quarter of the chain's clock period, in both modes
   * - ``rst_*_n``, ``lnkX_lock``
     - asynchronous, 6.0 ns maximum delay, no hold check

Inputs are driven like ``sg13g2_buf_4`` and outputs see 10 fF in the block's
sign-off. The timing models carry the arcs of the functional mode at each
corner. Exceptions that end inside the block are left out of the models, so
the asynchronous inputs appear with setup arcs to the clocks that sample them
and must be constrained as above.

Scan
----

Every flip-flop is a scan flip-flop with an asynchronous reset, on 16 chains
by clock domain (chains 0 to 5 on ``clk_lnka``, 6 to 11 on ``clk_lnkb``, 12
to 14 on ``clk_core``, 15 on ``clk_reg``), stitched by location, 455 to about
1,720 flip-flops a chain. Shift mode is entered with ``scan_mode`` = 1, which
opens every clock gate and replaces each synchronized reset by its port, and
``scan_en`` = 1, which selects the scan inputs; all four clocks then run at
25 MHz. The reset ports must be held inactive during shift. In functional
mode ``scan_mode`` and ``scan_en`` must be 0, and each ``scan_out`` is then
held low. The block has no compression and no test points; capture uses the
functional clocks at the shift rate.

Spare cells
-----------

From release 2.1 the block carries 90 groups of spare cells (1,530 cells,
26,127 um2) for later changes in the metal layers alone. Each group holds two
scan flip-flops with reset, two each of NAND2, NOR2 and inverter, and one each
of AOI21, OAI21, MUX2, XOR2 and BUF4, with their inputs tied low by three
tie-low cells of eight loads each and the flip-flops' resets tied high. The
flip-flops are clocked by their domain's tree and stitched into its scan
chains, so a change keeps their clock and scan wiring and rewires only data,
reset and outputs. The groups are shared among the four clock domains by
cell area and stand in each domain's region, 20 of them in the SRAM channels
(flow document, Spare cells). Their instance names are
``spare_DOMAIN_INDEX_CELL``; the views' ``edprx_spares.txt`` lists every
spare cell with its master, domain, place and the net on each input, and
``make spare-cells`` writes the same list and the distance from every
flip-flop to the nearest group of its domain. The spare gates' outputs are
open, so the netlist has no constant net of theirs; the spare flip-flops are
extra registers that the functional mode never loads, which equivalence with
the RTL takes as unmatched.

Left to the chip
----------------

- Metal fill and the kit's density rules: the block carries no metal fill,
  and the density rules were not run on it.
- The chip's IR drop from its bumps to the block's TopMetal2 straps.
- The constraints of the asynchronous inputs as above, and the clocks'
  down-spread and stops, which the block's timing takes from the shortest
  period.
- Crosstalk: no check here computes coupling noise or delay. The block's
  reset nets are kept off detours (own check ``reset-wires``) and the
  router's coupling warning no longer appears, but noise margins were not
  analysed.

Views
-----

``make views`` builds the views under ``build/views`` from the routed layout
of the flow and from the sign-off run in ``build/signoff/edprx``
(``SIGNOFF_RUN``), and ``make signoff`` runs it after the sign-off run. It
refuses a sign-off run that read another DEF.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``edprx.odb``, ``edprx.def``, ``edprx.gds``
     - the routed and filled layout, as signed off
     - copies of ``final.odb``, ``final.def`` and ``final.gds`` of the flow
   * - ``edprx.lef``
     - abstract: pins, obstructions and supply pins
     - ``write_abstract_lef`` on the database, obstructions then edited
       (``flow/views_abstract.tcl``)
   * - ``edprx_slow_1p08V_125C.lib``, ``edprx_fast_1p32V_m40C.lib``
     - timing model of the functional mode at each corner
     - ``write_timing_model``, one session a corner (``flow/views_model.tcl``)
   * - ``edprx.v``, ``edprx.pg.v``
     - routed netlist, without and with the ``VDD`` and ``VSS`` connections
     - ``write_verilog`` on the database (``flow/views_abstract.tcl``)
   * - ``edprx_slow_1p08V_125C.spef``, ``edprx_fast_1p32V_m40C.spef``
     - parasitics of the routed wires at each corner
     - copies of the sign-off run's ``parasitics`` folder
   * - ``edprx_func.sdc``, ``edprx_shift.sdc``
     - constraints of the functional and scan shift modes, clocks propagated
     - ``write_sdc`` after the mode's constraints are read on the routed
       design (``flow/views_sdc.tcl``)
   * - ``insertion/*.txt``
     - clock and reset insertion delays by mode and corner
     - copies of the tables of ``make insertion``, run on the sign-off
       parasitics
   * - ``edprx_spares.txt``
     - spare cells, one line each: instance, master, clock domain, lower-left
       corner, orientation, input pins with their nets and the output net
     - ``scripts/spare_cells.tcl`` on the DEF of the views
   * - ``logs/``
     - one log for each session, and the check's result
     - ``make views``

Abstract
~~~~~~~~

The abstract is obstructed over the whole die on Metal1 to Metal5 and on
TopMetal1. The 350 um square at the southwest corner, which holds the PHY's
PLL, is obstructed on every layer below TopMetal2, the contact and via layers
included, exactly as the layout's blockages. TopMetal2 carries no obstruction,
so that the chip's grid can reach the supply pins and pass over the keep-out.

Each supply pin is 27 straps of 6 um, running east to west across the block
at a pitch of 75.6 um, with ``VDD`` and ``VSS`` 6 um apart in each pair. The
pins carry the antenna areas that the router reports for their nets.

Timing models
~~~~~~~~~~~~~

Each model is written from the functional constraints with the sign-off
parasitics of its corner and with propagated clocks. Only one corner is loaded
in each session, because with both loaded the fast model takes the slow
clock-to-output, which would hide hold misses at the chip. The input driving
cell of the constraints (``set_driving_cell``) is left out, since the model
would otherwise add it into every arc. The 5% OCV derates are also removed,
because the chip applies its own derates to the model's arcs.

Note that the models time the asynchronous inputs (``rst_*_n``,
``lnka_lock``, ``lnkb_lock``) with setup arcs to the clocks that sample them.
The chip must constrain these inputs as the block's constraints do, with a
6.0 ns maximum delay and no hold check. Exceptions that end on pins inside
the block (``-to``, ``-through``) are left out of the models, so the paths from
the ports into the synchronizers' first stages are timed as ordinary paths,
which is pessimistic.

Constraints
~~~~~~~~~~~

The mode files stand alone. The port budgets of the constraints are measured
from the mean clock arrival of the port registers, which the constraints find
through a helper procedure of the sign-off tools. Here that procedure runs on
the routed design at the slow corner, and the written file names the
register clock pin it chose with ``-reference_pin``. The files keep the
input driving cell, the output load and the 5% OCV derates of the mode.

Read back on the routed design with the slow parasitics, the functional file
gives a worst setup slack of 0.37 ns and a worst hold slack of 0.10 ns, the
figures of sign-off run release2 at that corner (+0.375 and +0.100 ns).

Insertion tables
~~~~~~~~~~~~~~~~

The tables are written by ``make insertion`` with the sign-off parasitics,
one for each mode and corner, and copied as they are. Their limits and
columns are described with the check in the document Boxer-EDPRX own checks,
section Clock and reset insertion. A delay over its limit is shown as
``FAIL`` in its table and does not stop ``make views``.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1 (flow document, ECO). Its views are
built by ``make views-eco`` under ``build/eco1/views`` from the ECO's layout and
its sign-off run in ``build/signoff/edprx_eco1``, with the same files as above.
The ECO keeps the ports, pin shapes, pin order, outline and the place of every
released cell, which its sign-off's frozen check proves against release 1.0's
DEF, so the abstract, the pin table and the supply connections above hold
unchanged.

For the chip, the differences are these:

- IRQ_STATUS and IRQ_ENABLE gain ALIGN_A and ALIGN_B (bits 7 and 8), set for
  every aligner restart of their link (interface, Interrupts). Software
  written for release 1.0 writes 0 to these bits of IRQ_ENABLE and sees no
  change.
- ``clk_reg`` reaches 463 sinks (455 in release 1.0). Its latest clock pin is
  0.632 ns after the port at the slow corner, 0.010 ns later than in the
  table above, and its skew 0.024 ns. The link clocks gain two sinks each
  without a change of their rows. Of the reset trees, link B's root tree
  (``u_link_b.u_rst_sync.rst_q2``) spreads over 0.470 ns (was 0.449) with its
  latest pin at 3.523 ns (was 3.502), and the others move by 4 ps or less, all
  at the slow corner in ``func``. The tables of release 1.1 are those of its
  views.
- The worst setup and hold slack of each mode and corner are those of release
  1.0; ``clk_reg``'s setup slack is 6.66 ns at the slow corner (6.95 ns in
  release 1.0).

Release 2.0
-----------

Release 2.0 (commit 5e3e4c4, run release10) keeps release 1.1's function at
the ports and registers, cycle for cycle, and its outline, ports, pin order
and pin shapes: the ``DIEAREA`` and ``PINS`` sections of its final DEF equal
those of release 1.1's build line for line, so the abstract's footprint and
the pin table above hold. Its views are built by ``make views`` (and by
``make signoff``) under ``build/views`` from its layout and sign-off run, with
the same files as above.

For the chip, the differences are these:

- Power in the sustained workload is 199.16 mW at the typical corner, against
  316.4 mW (runs/release10.rst, by unit and clock domain).
- The clock trees are built again and arrive later; the tables under
  ``insertion/`` of release 2.0's views replace those above. Earliest, latest
  and skew at every clock pin of each domain, in ns from the port, both modes
  alike, from ``make insertion`` with run release10's parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - slow
     - fast
   * - ``clk_core`` clock
     - 5169
     - 1.646, 2.188, 0.542
     - 0.715, 0.966, 0.251
   * - ``clk_lnka`` clock
     - 10410
     - 1.806, 2.180, 0.373
     - 0.796, 0.953, 0.157
   * - ``clk_lnkb`` clock
     - 10410
     - 1.723, 2.139, 0.416
     - 0.746, 0.925, 0.180
   * - ``clk_reg`` clock
     - 463
     - 0.481, 0.496, 0.015
     - 0.212, 0.225, 0.013

- The reset trees' delays, from the driving register's clock pin in ``func``
  and from the reset port in ``shift``, at the slow corner: core 1.899 and
  2.497 ns (budget 3.0 ns), link A 1.736 and 2.349 ns, link B 1.678 and
  2.311 ns, register 0.842 and 1.050 ns (budget 2.7 ns).
- The worst setup and hold slack are +0.221 ns and +0.101 ns (release 1.1:
  +0.375 and +0.100 ns), by domain in runs/release10.rst.

Release 2.1
-----------

Release 2.1 (commit d7167db, run release11) is release 2.0 with the spare
cells above. Its outline, ports, pin order and pin shapes are release 2.0's:
the ``DIEAREA`` and ``PINS`` sections of its final DEF equal those of
release 2.0's build line for line. Its views are built by ``make views`` (and
by ``make signoff``) under ``build/views`` from its layout and sign-off run,
with the spare list added.

For the chip, the differences are these:

- Power in the sustained workload is 199.95 mW at the typical corner, of which
  the spare cells draw 1.11 mW (runs/release11.rst).
- The clock trees are built again; the tables under ``insertion/`` of release
  2.1's views replace those above. Earliest, latest and skew at every clock
  pin of each domain, spare flip-flops included, in ns from the port, both
  modes alike, from ``make insertion`` with run release11's parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - slow
     - fast
   * - ``clk_core`` clock
     - 5205
     - 1.471, 2.032, 0.560
     - 0.657, 0.911, 0.254
   * - ``clk_lnka`` clock
     - 10478
     - 1.709, 2.129, 0.420
     - 0.752, 0.905, 0.153
   * - ``clk_lnkb`` clock
     - 10478
     - 1.782, 2.266, 0.484
     - 0.771, 0.976, 0.205
   * - ``clk_reg`` clock
     - 471
     - 0.532, 0.548, 0.016
     - 0.222, 0.235, 0.013

- The reset trees' delays, from the driving register's clock pin in ``func``
  and from the reset port in ``shift``, at the slow corner, the longer of each
  domain's trees: core 2.523 and 2.603 ns (budget 3.0 ns), link A 2.174 and
  2.250 ns, link B 2.401 and 2.472 ns, register 0.874 and 1.044 ns (budget
  2.7 ns).
- The worst setup and hold slack are +0.230 ns and +0.110 ns, by domain in
  runs/release11.rst.

Release 2.2
-----------

Release 2.2 (commit bd360fc, run release13) is release 2.1 with the receive
path repaired, implemented again from synthesis at LANE_FIFO_DEPTH 47. Its
outline, ports, pin order and pin shapes are release 2.1's: the ``DIEAREA``
line and the 686 signal pins of its final DEF, in their order, equal those of
release 2.1's floorplan, and the supply pins come from the same power grid
script. Its views are built by ``make views`` (and by ``make signoff``) under
``build/views`` from its layout and sign-off run, with the same files as
release 2.1's.

For the chip, the differences are these:

- The lane receivers descramble as eDP does (specification, Scrambling).
  Release 2.1 and earlier used the reciprocal polynomial, so that with
  SCRAMBLE at 1 no frame from an eDP source came out right. Registers and
  their reset values are unchanged.
- A link's READY (READY_x) rises only once the symbols that leave its lane
  FIFOs were descrambled after an SR, that is up to the largest lane tap and
  the unpacker's stages later than in release 2.1. The first frame that the
  core takes after a link start holds only such symbols.
- The lane FIFOs hold a lane skew of up to 45 entries (180 symbols), one
  entry less than release 2.1's 46, since the depth is 47.
- Power in the sustained workload is 200.62 mW at the typical corner
  (runs/release13.rst).
- Each SRAM clock pin is driven by a buffer of its own, and the clock trees
  are built again; the tables under ``insertion/`` of release 2.2's views
  replace those above. Earliest, latest and skew at every clock pin of each
  domain, spare flip-flops included, in ns from the port, both modes alike,
  from ``make insertion`` with run release13's parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - slow
     - fast
   * - ``clk_core`` clock
     - 5205
     - 1.630, 2.196, 0.566
     - 0.701, 0.943, 0.241
   * - ``clk_lnka`` clock
     - 10324
     - 1.798, 2.124, 0.326
     - 0.768, 0.902, 0.134
   * - ``clk_lnkb`` clock
     - 10324
     - 2.160, 2.571, 0.411
     - 0.892, 1.131, 0.240
   * - ``clk_reg`` clock
     - 471
     - 0.550, 0.563, 0.013
     - 0.233, 0.247, 0.013

- The reset trees' delays, from the driving register's clock pin in ``func``
  and from the reset port in ``shift``, at the slow corner, the longer of each
  domain's trees: core 2.590 and 2.656 ns (budget 3.0 ns), link A 2.188 and
  2.263 ns, link B 2.413 and 2.506 ns, register 0.964 and 1.030 ns (budget
  2.7 ns).
- The worst setup slack is +0.086 ns (``func``, slow corner) and the worst
  hold slack +0.077 ns (fast corner), by mode and corner in
  runs/release13.rst.
