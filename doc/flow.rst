Boxer-EDPRX implementation flow
===============================

The flow takes the RTL of ``edprx`` through synthesis, floorplan, power grid,
spare cells, placement, clock trees and routing to a routed database and its
GDS, one script a stage, driven by make.
Every stage writes its database and a DEF under ``build/edprx``, so that the
next stage, the layout picture, sign-off's early run and the floorplan check
can read it. The tools behind each step and their versions are listed in the
document Tools, under Steps and tools, which stands in the ``tools`` folder.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``make synth``
     - synthesis script in ``tools/``, ``flow/area.tcl``
     - ``synth.v``, ``synth/area.txt``, ``synth/cells_by_module.txt``
   * - ``make floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``, ``floorplan.def``
   * - ``make pdn``
     - ``flow/pdn.tcl``
     - ``pdn.odb``, ``pdn.def``
   * - ``make spares``
     - ``flow/spares.tcl``
     - ``spares.odb``, ``spares.def``
   * - ``make place``
     - ``flow/place.tcl``, ``flow/report.tcl``
     - ``place.odb``, ``place.def``, ``logs/place_func.log``,
       ``logs/place_shift.log``
   * - ``make cts``
     - ``flow/cts.tcl``
     - ``cts.odb``, ``cts.def``, ``logs/cts.log``
   * - ``make route``
     - ``flow/route.tcl``
     - ``route.odb``, ``route.def``, ``logs/route.log``
   * - ``make final``
     - ``flow/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.spef``, ``logs/final.log``
   * - ``make gds``
     - ``flow/gds.py``
     - ``final.gds``
   * - ``make picture``
     - ``flow/picture.tcl``
     - ``edprx.png``, 800 pixels wide
   * - ``make route-picture``
     - ``flow/picture.tcl``
     - ``runs/edprx.png``, the routed design, 800 pixels wide
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py``
     - a verdict on ``place.def``

Each target builds the stages before it. A stage reruns only when the content
of its inputs changes: its key file (``build/edprx/STAGE.key``) holds the
hashes of its scripts, constraints and inputs, the tool version and its
settings, and is rewritten only when one of them differs. A new date on an
unchanged file therefore reruns nothing. ``FLOW_THREADS`` (8 by default) pins
the thread count of every stage, and ``LANE_FIFO_DEPTH`` (40) is passed to the
RTL. From a clean folder the whole flow takes under a minute on four threads.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the clocks, the
case analysis and the port budgets of each mode. Both source
``constraints/boundary.tcl`` (drivers, loads and the 5% derates) and
``constraints/crossings.tcl`` (the bounds on crossings and asynchronous inputs),
which are the same in both modes.

In shift mode every synchronous port is given a quarter of the 40 ns period on
its own clock, and the scan ports are given a quarter of their chain's clock
in functional mode too. Every path into a first synchronizer stage
(``*sync_q1*``), from a held word of a register channel (``ctl_held``,
``sts_held``) into another clock, and from an asynchronous input is held to
6.0 ns by ``set_max_delay -ignore_clock_latency`` and has its hold check
removed. No other path crosses between the four clocks.

Synthesis
---------

Synthesis runs at the slow corner (1.08 V, 125 C) with the SRAM views, against
the functional constraints. Registers keep their RTL names and polarity, and
the netlist is flat with the path of each module in its cell names.
``flow/area.tcl`` groups the cells by top-level unit into the area table.

Floorplan
---------

Area table
~~~~~~~~~~

The first synthesis at ``LANE_FIFO_DEPTH`` 40 gives the following, buffers
aside.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``u_link_a``
     - 25,434
     - 8,850
     - 591,689
   * - ``u_link_b``
     - 25,391
     - 8,850
     - 591,672
   * - ``u_word_fifo``
     - 8,266
     - 2,106
     - 156,879
   * - ``u_gearbox``
     - 5,103
     - 735
     - 77,210
   * - ``u_output``
     - 3,843
     - 984
     - 72,672
   * - ``u_read``
     - 1,864
     - 1,090
     - 60,917
   * - ``u_reg_bank``
     - 1,936
     - 453
     - 38,112
   * - ``u_frame_crc``
     - 1,558
     - 112
     - 23,402
   * - ``u_core_channel``
     - 335
     - 113
     - 7,343
   * - counters, reset synchronizers, top
     - 283
     - 36
     - 3,614
   * - total
     - 74,013
     - 23,329
     - 1,623,509

Synthesis adds 5,172 buffers (46,245 um2), and the ten SRAMs cover
885,174 um2.

Die size
~~~~~~~~

``DIE_WIDTH`` and ``DIE_HEIGHT`` in ``flow/flow.mk`` give a die of 2,736 x
2,052 um, which the specification (Floorplan) derives from the routed cell and
SRAM area at 62% of the core less the keep-out. The core stands 10 um inside
the die. The first estimate from the synthesized area, with 15% for the trees
and repairs, gave 2,672 x 2,004 um, but the routed cells came out larger, and
a first routed pass on a die of 2,760 x 2,070 um measured 60.9%. On the
present die the routed design fills 61.9% (floorplan check).

Keep-out
~~~~~~~~

The 350 um square at the southwest corner of the die holds the PHY's PLL. It
carries a placement blockage, a routing obstruction on every layer below
TopMetal2, and no rows, so that no Metal1 rail is drawn there. The core grid
honours the obstructions, and only the TopMetal2 straps cross the square.

SRAM stacks and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The banks are found by the clock on their write port: those on ``clk_lnka``
stand against the west edge above the keep-out, those on ``clk_lnkb`` against
the east edge at the same heights. Lanes follow in name order, and the marker
bank is on top. All pins of a bank lie on its bottom edge, so the pairs face
each other in R0 and MX across a channel that is closed at the die edge and
open toward the centre.

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - Bottom edge (um)
     - Pins face
   * - lane 0
     - MX
     - 355.32
     - channel 1
   * - lane 1
     - R0
     - 578.34
     - channel 1
   * - lane 2
     - MX
     - 718.20
     - channel 2
   * - lane 3
     - R0
     - 941.22
     - channel 2
   * - marker
     - R0
     - 1,164.24
     - channel 3

Link A's banks start at x = 10.08 um, link B's end at the core's east edge
(x = 1,958.40 um for the data banks). A channel is 22 rows (83.2 um) by
construction and 86.05 um between the pin edges after the banks are put on
rows. The backs of lanes 1 and 2 stand 2.9 um apart, with no row between them.

Each bank's address, enable, write data and capture flip-flops are set in the
three rows along its pin edge, in the order of its pins, because the read data
allow only 64 fF. The transport registers behind the capture flip-flops stand
just outside the channel's mouth. A soft placement blockage over each channel
keeps other logic out, which would else connect across the stack along the die
edge. These registers stay FIRM after placement.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Prefix
     - Edge
     - Span
   * - ``clk_lnka``, ``rst_lnka_n``, ``lnka_*``, scan chains 0 to 5
     - south
     - from the keep-out's east side to mid-die
   * - ``clk_lnkb``, ``rst_lnkb_n``, ``lnkb_*``, scan chains 6 to 11
     - south
     - east half
   * - ``clk_core``, ``rst_core_n``, ``pix_*``, scan chains 12 to 14
     - north
     - whole edge
   * - ``clk_reg``, ``rst_reg_n``, ``reg_*``, ``scan_en``, ``scan_mode``,
       scan chain 15
     - west
     - above link A's stack

The data buses are placed in bit order, lane 0 and pixel 0 at the west end.
Pins are on Metal2 (north and south) and Metal3 (west), at least 5 um apart.

Release 2.0 keeps the die, the ports, their order and every pin's place and
shape from release 1.1, so that chip integration keeps the block's footprint
and abstract. The pin placer would move pins whenever the netlist changes, so
the floorplan stage places each signal pin from ``constraints/pins.tcl``
instead, a table of ``place_pin`` commands taken from release 1.1's routed
DEF. ``flow/pin_table.tcl`` writes it: run in the place-and-route tool with
``PIN_DEF`` set to that DEF and ``PIN_TABLE`` to the table, beside the kit
variables of ``flow/flow.mk``. The table lies within the edges and spans above,
which the floorplan check holds.

Regions
~~~~~~~

The units take their regions from the data flow and the fixed registers. The
table gives the area that each needs at 62%, scan flip-flops included, and
where 90% of its cells stand after placement in release 2.0.

.. list-table::
   :header-rows: 1

   * - Unit
     - At 62% (mm2)
     - Placed x (um)
     - Placed y (um)
   * - link A
     - 1.16
     - 398 to 1,464
     - 79 to 1,667
   * - link B
     - 1.16
     - 1,406 to 2,496
     - 68 to 1,667
   * - word FIFO
     - 0.30
     - 425 to 2,580
     - 1,620 to 1,847
   * - gearbox
     - 0.14
     - 512 to 2,429
     - 1,858 to 1,956
   * - output stage
     - 0.14
     - 658 to 2,127
     - 1,952 to 2,028
   * - register bank
     - 0.07
     - 97 to 346
     - 1,574 to 1,911

Each link's lane receivers line the south band above its pins, and its entry
block (below) fills its half of the centre column above them, up to about
y = 1,785 um. The unpacker and write side stand beside the stack and at the
channel mouths, and the read side sits in the channels and at their mouths.
The word FIFO, gearbox and output stage lie in bands along the north edge, above
the entry blocks and the stacks, and the register bank takes the northwest
corner beside its pins.

Entry blocks
~~~~~~~~~~~~

Each link's lane aligner holds 46 entries of 160 bits, each entry behind a
clock gate of its own (``g_entry[e].u_gate``). The entries of a link, their
gates, the read mux behind them and the registers that select in it stand as
one block above that link's lane receivers, so that the write broadcast and
the read mux stay short. The placement stage finds the cells by query: the
clock gates in the link's aligner, the flip-flops on their outputs, the logic
from those flip-flops' outputs up to the next registers (the read mux), and
the registers that drive that logic (``read_q``).

The block's size comes from the area of those cells at the placement
density of 0.62, the same bound as for the other regions.

.. list-table::
   :header-rows: 1

   * - Cells, each link
     - Count
     - Area (um2)
   * - entry flip-flops (``sg13g2_sdfrbpq_1``, 63.50 um2)
     - 7,360
     - 467,360
   * - entry clock gates (``sg13g2_slgcp_1``, 30.84 um2)
     - 46
     - 1,419
   * - read mux
     - 5,033
     - 55,583
   * - select registers
     - 185
     - 11,748
   * - total
     - 12,624
     - 536,110
   * - at 0.62
     -
     - 864,694

The block spans the width between the link's stack and the middle of the die,
less a lane of 60 um along the stack for the nets into its channels and 5 um
at the middle, about 590 um. Every net of the writer and the reader into the
stack's channels runs in that lane. At 40 um it was the die's most crowded
column: global routing overflowed there once the core's FIFO gates moved the
placement (run fifo1), and reset nets detoured round it (runs release6 and
trees1) until the long clock and reset nets were routed first (Routing).
The block stands on the lane receivers' band, which is as tall as their cells
need at 0.62 over the span of the link's data pins (about
166,000 um2 over 840 um, so the band ends at y = 329 um), and it rises until
its rows hold the cells at 0.62, less the registers already set at the channel
mouths inside it. That gives 0.874 mm2 for link A (x 772.9 to 1,363.0 um,
y 328.9 to 1,810.6 um) and 0.876 mm2 for link B (x 1,373.0 to 1,962.7 um,
y 328.9 to 1,814.4 um), in run descr8.

Inside the block the entries form a grid. Each gate's 160 flip-flops are one
column and each bit is one row, so that a gate's clock subtree and its scan
chain run straight up its column, while each bit's write broadcast and its
read mux run along its row. The 46 columns stand 12.83 um apart, closer than
a flip-flop is wide (16.8 um), so each bit takes two rows and neighbouring
columns alternate between them. Each gate stands in its column's free place in
the middle bit. Bits are ordered by the lane register that they come from, so
each lane's 40 bits are neighbours and a select register's 40 loads lie in a
short run of its column. Rows that hold registers set at a channel mouth are
left out of the grid.

The entries have no reset, and their reset pins are tied high. Left on one tie
net, that net became a buffer tree of about 500 mm of wire a link once placed,
so each eight neighbouring reset pins of a column get a tie cell of their own,
held from the repairs (1,880 tie cells in all, 6,800 um2 a link).

The block is an OpenROAD region of the placement stage. The router's placer
keeps every cell that is not a member out of a region, whatever its type, which
would keep the clock tree and the repairs out of the block too, so the region
is removed once global placement has placed the members, and the grid cells
are released from their fixed places for the legalizer.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails along the rows
     - 0.44
     - row
   * - Metal5
     - stripes across each SRAM, joined to its Metal4 supply pins
     - 2.0
     - 20
   * - TopMetal1
     - upright straps, one pair per pitch
     - 2.2
     - 75.6
   * - TopMetal2
     - horizontal straps and the block's supply pins, one pair per pitch
     - 6.0
     - 75.6

``VDD!`` and ``VDDARRAY!`` of the SRAMs join VDD, ``VSS!`` joins VSS. The two
TopMetal2 straps of a pair are 6 um apart and a pair lies 57.6 um from the
next, so that straps wider than 5 um keep 5 um between them over their whole
length. The TopMetal2 straps run to the die edge.

Spare cells
-----------

The layout carries groups of spare cells, so that a later fix of a few gates
can be made in the metal layers alone. A group holds 13 spare cells and the
four tie cells that hold their inputs:

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Inputs held by
   * - ``flop_0``, ``flop_1``
     - ``sg13g2_sdfrbp_1``
     - ``D`` by ``tielo_2``, ``RESET_B`` by ``tiehi``
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - ``tielo_0``
   * - ``inv_0``, ``inv_1``, ``aoi21``, ``oai21``
     - ``sg13g2_inv_2``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - ``tielo_1``
   * - ``mux2``, ``xor2``, ``buf4``
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - ``tielo_2``
   * - ``tielo_0``, ``tielo_1``, ``tielo_2``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     -

Each tie-low cell holds exactly eight inputs, the kit's fanout limit, and the
tie-high holds the two resets. The ties stay inside the group, so that a fix
can free one input without cutting a tie net that another group shares. A
group is 290.3 um2 in two rows of 38.4 um, the flip-flops and the tie-high
below, the gates above. Its cells are named ``spare_DOMAIN_INDEX_CELL``
(``spare_lnka_12_nand2_0``), with the domain ``lnka``, ``lnkb``, ``core`` or
``reg``, and the index counted per domain.

The spare stage (``flow/spares.tcl``) runs after the power grid and before
placement. It places 90 groups (``SPARE_GROUPS``), 26,127 um2 in all, about
1% of release 2.0's standard-cell area of 2,474,715 um2. The groups are shared
out among the domains in proportion to their cell area, with at least four
for the register domain (``SPARE_REG_GROUPS``). A domain's area is that of its
registers and of the logic in front of them, found by walking back from the
register inputs through the synthesis netlist.

.. list-table::
   :header-rows: 1

   * - Domain
     - Cell area (um2)
     - Groups
     - In the channels
     - At the register bank
     - On the grid
   * - ``clk_lnka``
     - 709,407
     - 34
     - 5
     - 1
     - 28
   * - ``clk_lnkb``
     - 709,407
     - 34
     - 5
     - 1
     - 28
   * - ``clk_core``
     - 359,850
     - 18
     - 10
     - 1
     - 7
   * - ``clk_reg``
     - 40,485
     - 4
     -
     -
     - 4

Every place is found from the floorplan. The registers at the SRAM pins lie
up to 700 um inside a channel, where no group outside would reach them, so
each data channel gets a link group and a core group at a quarter and at three
quarters of its length, and each marker channel one of each in its middle,
the core group above the link group. The register channels of every domain
end beside the register bank, so the register region at the west edge holds
one link A, one link B and one core group on its middle line besides its own
four. The other groups stand on a grid over their domain's region, each box
of a region taking a share of the domain's groups by its area, in rows about
as far apart as the groups in a row:

- link A: the south band from the keep-out to the middle of the die, as tall
  as the lane receivers need at the placement density over the span of the
  link's data pins; the entry block above it, sized as the placement stage
  sizes it (Floorplan, Entry blocks); and the stack's upper end, beside the
  marker bank and up to one grid pitch (``SPARE_PITCH``, 200 um) above the
  stack,
- link B: the same, mirrored,
- core: the north band above the entry blocks, and the box above link B's
  stack end,
- register: the west edge above link A's stack end.

A group never stands on the keep-out (no rows there), on a macro, in the 60 um
lane beside either stack, or within 20 um of the line into the die from a
clock or reset port. A place that falls on one moves to the nearest free one,
at least eight sites from any other group. The cells are placed ``FIRM``, so
that global placement and the detailed placer leave them where they stand,
and the entry block grid leaves their rows to them.

Each spare flip-flop's clock pin joins the net that drives most of its
domain's registers, so that the tree builder takes it in as a sink of that
domain; its scan input and enable are stitched by the placement stage with the
other flip-flops (Scan chains), and its data and reset pins are tied. The
gates and tie cells are held with ``setDoNotTouch``, so that no repair resizes
or removes them; the flip-flops are not, because the scan stitching and the
tree builder must connect them.

Sign-off takes the spares as they are built. Equivalence and the RTL match
pass with the spare flip-flops as unmatched registers, since in ``func``
``scan_en`` holds their scan inputs off and nothing reads their outputs but
the next scan input. The structure check finds no constant output: the spare
gates' outputs have no net, and the check judges nets, so there is nothing of
theirs to list, and an ``[[allow]]`` entry naming them fails as matching no
finding (run spares1). The electrical check holds each tie net to its eight
loads.

A metal-only change finds its spares by name in the spare list of the views
(``edprx_spares.txt``): the cells of a domain near the logic to be changed,
their places and the net on each tied input. To use a gate, its inputs are cut
from the tie net and wired to the fix, and its output is routed to its loads;
the other inputs of that tie stay tied. A spare flip-flop keeps its clock and
scan connections, and gets its data and reset from the fix. The check
``make spare-cells`` (checks document, Spare cells) reports, for every
flip-flop, the distance to the nearest group of its own domain.

Placement
---------

The placement stage runs these steps in order.

1. Every flip-flop is replaced by the kit's scan twin under its own name. The
   spare flip-flops are scan flip-flops already. The constraints are read
   after this, and the test inputs are left free of case analysis.
2. The SRAM pin and transport registers are set, and the channels blocked.
3. The entry blocks: each link's region is sized and made, the entry
   flip-flops and gates are set in its grid, and their reset pins get their
   tie cells (Floorplan, Entry blocks).
4. Global placement, timing and routability driven, at a target density of
   0.62. The regions are then removed. Cells keep one gcell (7.2 um) away
   from the keep-out, whose edge cuts the gcells along it, so that those
   keep their few tracks for wires. With a link writer's cells against its
   corner, one gcell edge there overflowed by one track (run descr2).
5. Scan stitching, described below.
6. The scan enable tree: flip-flops in neighbouring groups of 8 get a
   ``sg13g2_buf_1``, and the buffers are grouped again, up to the port
   (3,304 leaves). ``scan_en`` is constant in each mode, so the tree is never
   timed and only its slew and load count.
7. Tied pins. Global placement buffers the tie nets of the flip-flops without
   reset (about 1,950 a link besides the entries) and of the SRAMs' tied
   inputs into trees across the die, one of which reached 3.5 ns of slew at
   sign-off. Each such tree is taken out, and its pins are tied again in
   groups of eight neighbours, each from a tie cell at the group's centre
   that the repairs leave alone (1,342 tie cells, 2,335 tree cells removed).
   Each pin is taken where it stands: an SRAM's tied pins lie along its pin
   edge, and grouped at the macro's centre their tie cells had landed on the
   far side, with nets round the stack that overflowed global routing (runs
   fifo1 and fifo5).

8. Port buffers, one tie cell per remaining tied pin, electrical repair,
   detailed placement, setup repair against ideal clocks and detailed
   placement.

Every grouping of loads in the flow (scan enable, tie cells, reset tree
clusters) halves the loads along the longer side of their box, cutting at a
whole number of groups of eight, so that every group but one holds eight, the
kit's fanout limit. Halving down to at most eight, as before, left groups of
five to eight and about 20,000 um2 more cells (run fifo5).

Scan chains
~~~~~~~~~~~

Each clock domain's flip-flops are stitched into its own chains. A clock gate
that drives scan flip-flops alone keeps them together: its flip-flops form one
group, stitched consecutively on one chain, so that only the hop into the next
group crosses from one gated subtree to another. In the link domains these are
the 46 entry gates with 160 flip-flops each. The groups are taken in order of
their gates from west to east and shared out evenly, eight or seven to a
chain, and the domain's other flip-flops fill each chain up to its share of
the domain, so that the chains stay within one flip-flop of each other.

Each chain first takes its slice of the other flip-flops, cut by x from west
to east in the order of the chains' ``scan_in`` pins, up the west half of the
slice and back down the east half in bands of four rows. It then runs through
its groups one after the other, each group along its grid column, every other
group the other way round, so that one group ends beside the next one's start.
No chain ends on a first synchronizer stage, and a flip-flop left off a chain
stops the run. A chain can end on an entry, which has no reset, so each scan
output is gated low by ``scan_mode`` in functional mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Entry groups each
   * - 0 to 5
     - ``clk_lnka``
     - 1,734 or 1,735
     - 7 or 8
   * - 6 to 11
     - ``clk_lnkb``
     - 1,734 or 1,735
     - 7 or 8
   * - 12 to 14
     - ``clk_core``
     - 1,719 or 1,720
     - none
   * - 15
     - ``clk_reg``
     - 463
     - none

With the groups and the grid, the scan hops total 445 mm of distance between
flip-flops, 160 mm of it into the entries (release 1.1: 462 mm). Stitched by
location instead, most of the 15,040 entry hops ran between two gated
subtrees, and the repairs put about 5,800 hold buffers on them.

The routing stage's log ends with the shift-mode hold slack, at both corners,
of every hop whose two flip-flops stand behind different clock gates (or one
behind none), by domain. Besides the hops between entry groups these are the
hops between the link's root part and its gated part.

``flow/report.tcl`` then times the placed design at the slow corner in each
mode and writes the setup slack by clock, the worst path of each clock and the
electrical limits to the stage's logs.

Clock and reset trees
---------------------

The clock tree stage reads both corners, slow (1.08 V, 125 C) and fast (1.32 V,
-40 C), with the SRAM views of each, and repairs at both.

Reset trees
~~~~~~~~~~~

Placement leaves each synchronized reset as a chain of buffers and inverter
pairs, which releases the far flip-flops up to 5 ns after the near ones. The
stage takes the chains out and builds one tree for each reset that drives more
than eight pins.

Each tree is driven by the scan bypass multiplexer behind its synchronizer's
last stage. Placement can leave the multiplexer in a corner of its loads: with
the entry blocks in the centre, the core's stood beside the output stage at the
northeast, and its tree took 3.2 ns to the read registers in link A's lowest
channel, over the 3.0 ns budget. The stage therefore moves each multiplexer
toward the middle of its reset pins' box. In scan shift the reset port drives
the tree through the multiplexer, so it moves along the line from its port to
that middle only as far as the way from the port through the multiplexer to the
farthest pin stays its shortest (in level and upright runs). Where several
places on that line give the same longest way, the one with the shortest mean
way to the pins is taken: link B's longest way, to its register channel end
beside the register bank, was the same all along its line, and taking the far
end put the multiplexer 370 um west of most of its pins, for 2.815 ns of tree
in shift mode against the 2.7 ns budget (run spares3). Placement can
also leave the synchronizer's last stage far from the multiplexer: link B's
domain reset register stood 1,134 um away, behind eleven repair buffers that
took 2.1 ns. The stage therefore moves the register beside the multiplexer and
takes out the buffers between them; the repairs after the tree buffer the
register's other loads (its scan successor) where they are far. Where that
register is a synchronizer's last stage, the first stage moves beside it too,
so that the two stay together and the reset port reaches both at one time. In
run fifo3, before this, link A's first stage stood 1.1 mm from its second, and
the port's wire to the two stages spread 0.72 ns in shift mode against the
0.6 ns skew target (runs/fifo1.rst).

The loads are first grouped into clusters of eight neighbours, each
driven by a ``sg13g2_buf_8`` at its centre. A tree of fanout 8 is then grown
from a buffer beside the driver toward the clusters. Each of its buffers
stands at the corner of its part of the die nearest to its parent, so that no
path turns back, and a wire longer than 350 um gets a repeater every 350 um or
less. The tree's cells and nets are held with ``set_dont_touch``, because the
repairs would otherwise string buffers along them again.

The SRAMs block Metal1 to Metal4, so no upright wire can cross a stack. Each
leg of the tree therefore takes the shortest path of level and upright runs
that crosses no macro upright, if need be through a column 30 um beside the
stack, and clusters are formed only from loads that no macro separates (loads
with the same macros below them in their own column). A tree cell whose place
falls on a macro moves out past its nearest edge. Before this, 35 tree nets
that joined loads in two channels of a stack were routed round its inner edge
at up to four times their length, and the router's repair step warned that
switching neighbours could pull them by up to 0.75 of the supply. With the
macro-free paths the warning is gone (runs/outline.rst).

Two neighbouring cells on such a path must be joinable by one bend that crosses
no macro upright; otherwise the router takes their wire round the stack. In run
final4 a core tree leg from a repeater in link B's first channel to one below
bank 0, with the path's corner beside the stack between them, was routed over
682 um for a span of 200 um. A corner of the path that lies between two such
neighbours therefore gets a repeater of its own: the first corner that leaves
both sides joinable, or else each corner between them. Run trees2 placed two
such repeaters, and that net was routed straight (runs/trees1.rst).

Each reset port's wire to its synchronizer and bypass multiplexers is built
the same way, with a buffer at the pin: in scan shift the port drives the
domain through the multiplexers, so that wire is part of the tree's insertion.
Repair had strung 18 buffers along link A's, round its stack, for 2.3 ns.

A tree built so releases its near clusters long before its far ones (2.2 ns
apart for the core reset on placement parasitics). ``flow/reset_pad.tcl``
pads the early clusters: a cluster that releases its pins earlier than the
tree's latest cluster by more than a window gets a delay cell
(``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` or ``sg13g2_buf_2``, by the
shortfall) ahead of its buffer, pass by pass. Placement parasitics make the
long branches slower than they turn out once routed, so the clock tree stage
pads only to a window of 0.45 ns (``RESET_SKEW_WINDOW``). The routing stage
pads once more on the extracted wires of the first detailed route, to a window
of 0.25 ns (``RESET_ECO_WINDOW``), with a chain of cells whose delays it reads
from the pads that already stand, before its last repair and routing round.
The padding raises no tree's latest release, so the insertion stays that of the
longest branch. A cluster buffer can drive a near pin directly while its
other loads lie behind repeaters, and no cluster pad mends the spread inside
one cluster: after the cluster pads, the routing stage gives each reset pin
that releases more than 0.45 ns (``RESET_PIN_WINDOW``) before its tree's
latest pin its own delay cells. Run release1 missed link B's root tree skew
by 4 ps for want of this (runs/release1.rst).

The core's tree shares the core clock's insertion budget of 3.0 ns, and in
scan shift it runs from the reset port through the bypass multiplexer. On the
extracted wires with the kit's cut resistances (Routing) it took 3.076 ns there
in run trees2, its ``sg13g2_buf_8`` repeaters 0.14 to 0.28 ns a stage at the
slow corner. The routing stage therefore makes every ``sg13g2_buf_8`` of the
trees named in ``RESET_STRONG_TREES`` (``clk_core``), repeaters and cluster
buffers of the tree and of its port's wire, a ``sg13g2_buf_16`` before it pads
the clusters, and routes them again; run trees3 took 228 buffers so, and the
tree then read 2.967 ns. The link and register trees stay within 1.6 ns of
their 2.7 ns budgets and keep theirs.

Both stages hold the trees to the targets. The clock tree stage stops when a
tree's latest release, from the bypass multiplexer's output, exceeds its
clock's insertion budget. The routing stage stops when a tree's clusters
spread over more than 0.6 ns on the routed wires (``RESET_SKEW_LIMIT``); run
with a limit of 0.2 ns, it stopped on the core tree's 0.329 ns.

.. list-table::
   :header-rows: 1

   * - Tree
     - Driver
     - Loads
     - Budget (ns)
   * - ``reset_tree_clk_core_1``
     - core reset synchronizer
     - 686
     - 3.0
   * - ``reset_tree_clk_lnka_1``, ``reset_tree_clk_lnkb_1``
     - link reset synchronizer (root part)
     - 87
     - 2.7
   * - ``reset_tree_clk_lnka_2``, ``reset_tree_clk_lnkb_2``
     - link control (gated part)
     - 594
     - 2.7
   * - ``reset_tree_clk_reg_1``
     - register reset synchronizer
     - 430
     - 2.7

The stage log lists each tree's spread over its clusters on every pass, and the
routing stage's log lists it again on the routed wires. The measured insertion
and skew of every tree at both corners are in the insertion check
(``make insertion``, in the checks document).

Clock trees
~~~~~~~~~~~

The tree builder runs on all four clocks at once, with clusters of at most 8
sinks and a skew bound of 0.3 ns (``CTS_MAX_SKEW``), half the specification's
0.6 ns, so that port registers stay within 300 ps of their clock's mean
arrival. Each link tree has a root part up to the root clock gate, a gated
part behind it, and behind 46 of the gated part's sinks the entry clock gates,
each with 160 flip-flops of its own. No tree is delayed to match another, since
the four clocks are asynchronous. The root nets get no double-spacing rule,
because they pass the corners of link B's stack, where a gcell holds only six
upright tracks.

The builder is given every buffer and inverter of the kit. Left to choose its
cells, it built the trees of release 2.2's first netlist from buffers alone,
18,000 um2 larger than the same trees with inverters and with the core tree
0.6 ns later (run descr1).

Each SRAM clock pin is driven by an ``sg13g2_buf_4`` of its own, placed at the
pin before the trees are built, so that the builder sees a buffer input, which
it clusters with the registers around it and balances as it does a register.
As sinks themselves, the pins of one height in both stacks were joined under
one driver whose net crossed the die, and they took their clock 0.6 to 1.0 ns
after their channel registers, so the lead buffers were taken back at their
cap and the read capture missed setup by 0.17 ns (runs descr3 and descr4).
Moving the late pins to earlier tree drivers after the builder, which was
tried, loaded the net across the die further and made the other stack's pins
later still (run descr5).

The tree builder groups sinks by distance alone, and release 2.0's tree joined
registers in two channels of one stack, or in a channel and the band below it,
onto one net; four such nets ran round the bank between them at over twice
their span (clknet_11_1__f_clk_core, clknet_7_42__f__1472_,
clknet_9_17__f_clk_core and clknet_leaf_318__1204_). After the builder, a tree
net keeps only the loads that its driver reaches by one bend without an
upright leg over a macro, as the reset tree clusters do; an SRAM clock pin
counts at the point just outside its macro. Every other group of its loads
moves to the nearest driver of the same tree, behind the same gate or root,
that reaches the whole group so, whose output the clock reaches within
0.05 ns (``SPLIT_WINDOW``) of the first driver's, and that has room for the
group within eight loads, so that the group keeps its gating, depth and
arrival. Only where no driver qualifies does the group get a copy of its
driver, fed from the driver's own input and placed at the group's centre, or
nearer the middle of the die where the input's other pins reach it. A driver
left with no load is removed. The step runs until no net splits, at most four
passes. On release 2.1's layout 32 groups moved and 2 got copies, in two
passes. Copies alone, placed at the channel mouths, had spread the core tree
to 0.698 ns, and the read capture into link A's bank 1 missed setup by
0.11 ns (run spares1).

Placement buffers for timing against ideal clocks (global placement in its
timing mode and the setup repair after it, ``rebuffer*`` and ``split*``
cells), and on release 2.0's final layout 2,408 of those buffers stood on
paths with over 2 ns of setup slack (run area1). Before its repairs the stage
takes out those whose output keeps 2 ns of setup slack (``REBUFFER_SLACK``) at
the slow corner and 0.3 ns of hold slack at the fast one with the tree built,
and whose removal leaves the driver within eight loads (850 on release 2.1's
layout). The repairs after it put back whatever slew, load or timing needs;
at 1 ns they put back more than was taken (run spares4).

The builder balances the branches behind every clock gate against the rest of
its tree. Each entry gate's subtree runs up the gate's grid column, and the
gate is driven from the level of the link tree at which its clock pin is
reached earlier than the other sinks by that subtree's latency, so that the
7,360 gated flip-flops of a link and its other sinks arrive together. The
ungated sinks are not delayed for this, because the 320 link input registers'
hold is met by the delay cells ahead of them at their present arrival. The
The core's twelve FIFO gates (specification, Core clock gates) are balanced the
same way. The stage's log gives the gate depth on placement parasitics at the
slow corner in run fifo4:

.. list-table::
   :header-rows: 1

   * - Clock
     - Gate clock pins (ns)
     - Gate subtrees (ns)
     - Gated flip-flops (ns)
     - Other clock pins (ns)
   * - ``clk_core``
     - 0.756 to 0.829
     - 0.745 to 0.877
     - 1.571 to 1.639
     - 1.400 to 2.041
   * - ``clk_lnka``
     - 1.212 to 1.279
     - 0.639 to 0.725
     - 1.900 to 1.974
     - 1.423 to 1.946
   * - ``clk_lnkb``
     - 1.505 to 1.573
     - 0.624 to 0.742
     - 2.193 to 2.258
     - 1.400 to 2.249

The stage stops when a clock's latest register arrival at the slow corner
exceeds its insertion budget. The table gives the stage's own figures in run
fifo4 on placement parasitics with both corners loaded; the routed figures are
in the insertion check, which reads every sink of each domain, gated or not, and
gives the registers by the number of clock gates ahead of them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion (ns)
     - Latest (ns)
     - Budget (ns)
   * - ``clk_core``
     - 1.62
     - 2.04
     - 3.0
   * - ``clk_lnka``
     - 1.92
     - 1.97
     - 2.7
   * - ``clk_lnkb``
     - 2.23
     - 2.26
     - 2.7
   * - ``clk_reg``
     - 0.62
     - 0.63
     - 2.7

With the entry gates taken off while the tree was built and hung on a tree of
their own from the root gate's output, which was tried, the link tree's other
sinks arrived at 1.56 to 2.08 ns (``clk_lnka``), as they do with the gates in
the tree, so the builder does not delay them for the gates. That own tree put
the gates' flip-flops 0.19 to 0.38 ns after the other sinks and the skew over
0.6 ns, so the builder's own balancing is kept. The link data inputs need 1,373
delay cells in run fifo4 (release 1.1: 1,114). The place of the tree's cells follows the
placement, and earlier layouts of the same flow had link trees up to 0.4 ns
later.

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM port's clock should lead the registers at its pins by 0.3 to 0.4 ns
(``SRAM_CLOCK_LEAD`` is 0.35 ns). The SRAM pin buffers stay sinks of the
tree, and the registers at each port take their clock through buffers of their
own. The
registers of one port on one leaf net form a group; a group whose mean lead is
below 0.30 ns gets one ``sg13g2_buf_2`` between the leaf net and its registers,
so the leaf nets keep their fanout, and a second and third stage follow while
the lead stays short. A stage that takes a group's latest register more than
0.4 ns (``SRAM_LEAD_CAP``) behind the earliest clock pin of its domain is taken
back, so that the leads stay inside the 0.6 ns skew target with room for
routing. The cap was 0.5 ns in release 1.1; with the entry blocks in the centre
the core domain lies in a band along the north edge and in both stacks'
channels, its routed skew reached 0.640 ns with that cap, and 0.54 to 0.59 ns
with 0.4 ns. The registers are found by their nets to the macro's pins, through
any buffers that repair has put between them.

Without the cap, one stage on every group of a port gave leads of 0.31 to
0.40 ns on average, but single registers of link B's write ports reached
0.67 ns behind the domain's earliest SRAM clock pin once routed, over the skew
target. With the cap, the read ports (core clock) keep leads of 0.25 to
0.38 ns, and the write ports (link clocks), whose registers are spread wider
than the domain's floor allows, keep 0.17 to 0.25 ns. The write ports' input
hold is then met by the hold repair with delay cells rather than by the lead.

The cap is measured on placement parasitics, and routing moved the domain's
spread by about 0.2 ns: in run final4 the core clock's read ports of the two
marker banks took the clock at 1.394 and 1.419 ns at sign-off and the latest
read channel register at 2.013 ns, 0.618 ns apart. The routing stage therefore
reads every domain once more on the extracted wires of its first detailed
route, at the slow corner without derates as the insertion check does, and an
SRAM clock pin that leads its domain's latest register by more than the skew
limit less 0.05 ns (``CLOCK_SKEW_LIMIT``, ``CLOCK_TRIM_MARGIN``) gets a
``sg13g2_buf_1`` ahead of it, up to four rounds. The marker banks' read paths
had 0.83 ns of setup slack, and the hold of the ports' inputs is repaired after
with the rest. In run trees3 six read ports took eight buffers, and the core
clock's skew read 0.548 ns on the flow's scaled extraction.

Hanging the SRAM clock pins on an earlier net of the tree, which was tried
first, breaks the fanout limit of 8, because every net of the tree already
drives eight pins.

The same reading then trims the registers. A leaf net whose earliest register
takes the clock before the domain's latest register less the skew limit and
the margin gets an ``sg13g2_buf_2`` ahead of its driver, unless its latest
register is within 0.15 ns of the domain's latest, up to four rounds. A tree
cell of drive 1 on the way from the port to a register later than the
domain's insertion budget less the margin takes drive 4. On run descr8's
layout, without these steps, the core clock's registers took the clock
0.729 ns apart at sign-off and link B's latest register 2.701 ns against its
2.7 ns budget, because an inverter of drive 1 fed link B's root clock gate
(0.25 ns of the tree). In run descr9, 259 core leaves got a buffer (16 of
them in a second round) and the one inverter took drive 4: the core clock's
registers then read 1.639 to 2.189 ns and link B's latest 2.553 ns in the
routing stage.

Repair
~~~~~~

After the tree, the constraints are read again with ``clock_tree_built`` set,
so that port budgets follow the tree. The scan inputs are left free, as in
placement, so that shift paths are repaired too. Setup and hold are repaired at
both corners with a hold margin of 0.1 ns (``HOLD_MARGIN``), which the SRAMs'
input hold needs. The link data inputs get one to four delay cells each, 1,187
in all, because their window is held at the pin and their registers see about
2.0 ns of tree.

Routing
-------

Signals route on Metal2 to Metal5, with Metal1 for pin access only. Global
routing keeps a reserve on the lower layers for pin access and the detailed
router's detours.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Reserve (``ROUTE_ADJUSTMENTS``)
   * - Metal2
     - upright
     - 0.05
   * - Metal3
     - horizontal
     - 0.05
   * - Metal4
     - upright
     - 0
   * - Metal5
     - horizontal
     - 0

The overflow sits where every signal of a channel leaves it: at the mouths of
the channels and at the stacks' corners, where the nets of the unpacker and the
write side turn round a stack into its channels. Metal4 is closed over the banks
and Metal5 is free of pins, so neither needs a reserve. The stage stops before
detailed routing if any gcell edge overflows, and the global router takes up to
200 rounds (``-congestion_iterations``) to remove overflow, against its default
of 50 with an early end.

Release 1.1 routed with reserves of 0.30 and 0.25. With the entry blocks those
left 231 tracks of overflow, chiefly beside the stacks, since the blocks take
the centre column that the channels' nets used to spread into. Lower reserves
left one or two tracks in one gcell at a stack corner, whose place moved with
every small change of the placement (link A's lower east corner and its marker
bank's upper east corner, where a gcell holds five tracks, link B's lower
corners or the mouth of its second channel). Reserves of 0.05 with the longer
search route the present placement without overflow, but this margin is thin:
a change of the placement can bring one track back. The whole route is 12.7 m
on the global routes (release 1.1: 9.3 m), and the detailed router ends
without violations.

Clock and reset tree nets whose pins span 200 um or more
(``ROUTE_FIRST_SPAN``) route ahead of the signal nets, each with a length limit
of 1.5 times that span, which the global and detailed routers keep to as far as
they can (the routing hook, tools folder). Routed together with the signal
nets, long reset legs in the lane beside link B's stack gave way where its
gcell edges filled up and ran round the banks at up to 3.1 times their span
(runs release6, trees1, fifo3, fifo4 and fifo6). With the 333 reset legs of
200 um and more first, the same placement routed without overflow and no
reset net detoured (run trees5), but a clock leaf net that crosses link B's
bank 0 lost the one Metal4 track at the die's east edge and went round the
stack, so one clock pin read 194 ps of slew against sign-off's 150 ps (run
release9). With the 931 clock nets of 200 um and more first as well, that net
routes short again and four clock nets instead of eight run over twice their
span (run trees6). With all 1,126 reset nets first, one gcell edge in the lane
overflowed by one track, and the clock tree stage still clusters sinks on
both sides of a bank onto one net.

On the global routes the stage repairs electrical limits, setup and hold, puts
antenna diodes (``sg13g2_antennanp``) where needed and routes the changed nets
again. Nets longer than 1,200 um (``ROUTE_MAX_WIRE``) get repeaters in these
repairs: the core's read address nets run about 1.5 mm from the read
controller north of the entry blocks into the channels, and from one small
driver they read up to 0.5 ns later at sign-off than in the stage's own
timing. Release 2.0 set the bound at 600 um, which put 2,329 repeaters
(19,245 um2) on its layout, 74% of them on the entry blocks' nets and 1,601 on
paths with 2 ns of setup slack or more (run area1); at 1,200 um the read
address nets keep theirs, and the slew and load repairs serve the rest. Detailed routing follows. The design is then extracted, and electrical
limits, setup and hold are repaired once more on the extracted wires before
the changed nets are routed again. This last round is needed because hold at
the SRAM inputs reads worse on extracted wires than on global routes, and it
adds about 700 hold cells. It aims at 0.4 ns of setup slack
(``SETUP_MARGIN``), holds slews to 40% of their limit (1 ns) and keeps a tenth of
each load limit in hand, before and again after the hold cells, because
sign-off's slow corner reads long wires from small drivers later than this
extraction: the core's read address path into link B's channel
(``u_read.state_q`` to ``u_half_b.rd_addr_q``) read +0.18 ns here and -0.19 ns at
sign-off. Note that timing sees an extraction only once it
has been written as SPEF and read back, which both stages do.

Two steps of this last round give back area that the earlier repairs left. A
hold cell of the clock tree stage (``hold*``) whose paths would keep the hold
margin and 0.05 ns more (``HOLD_SPARE``) without its own delay, at either
corner, is taken out before the round's hold repair, which puts back any that
a path still needs; on release 2.0's final layout 1,117 hold cells stood where
hold kept its margin without them (run area1). That repair puts back nearly
as much: the step took out 226 cells on release 2.1's layout and saved
234 um2 in run spares10. After the hold repair, cells that the repairs left
larger than their paths need are sized down with the same setup slack in hand
(``repair_timing -recover_power``), which gave back 6,935 um2 on release 2.0's
routing stage. The clock tree stage sizes down the same way after its own
repairs, which changed run spares6's layout by 75 um2.

Those margins alone left the same path at -0.169 ns at sign-off while the
stage read +0.15 ns. Sign-off extracts with the kit's nominal rules and reads
their capacitance times 1.12 at the slow corner and 0.88 at the fast one, and
on this path, 1.5 mm of wire from small drivers, the 12% is the whole
difference. Both extractions of the routing stage are therefore written at
nominal (``route.spef``) and copied with every ground and coupling
capacitance scaled (``route_slow.spef`` by 1.12, ``route_fast.spef`` by 0.88,
``flow/scale_spef.py``), and each corner reads its own copy. The stage then
read -0.28 ns on the path before its last repair and +0.13 ns after it, and
sign-off's slack and electrical checks pass. ``final.spef`` of the finishing
stage stays nominal, so its timing report reads a little better than
sign-off's.

Both extractions take the resistance of each via from the database, and the
platform's RC settings, which the stage sources for its estimates, set Via1 to
Via4 at 2 ohm and the top vias at a tenth of the kit's technology LEF
(``flow/kit_cuts.tcl``). Sign-off extracts with the LEF's cuts. On the layout
of run final4 a core clock leaf net read 15.5 ohm in the stage's extraction and
69.8 ohm in sign-off's, and the core clock's skew 0.559 ns against sign-off's
0.618 ns. The stage and the finishing stage therefore set each cut layer's
resistance from the LEF before they extract: on the same layout the flow then
read 69.5 ohm and 0.609 ns, and the core's shift-mode reset tree 3.013 ns
against sign-off's 3.018 ns. With the cuts counted, setup read -0.28 ns before
the last repair in run trees3 and +0.13 ns after it.

The stage's log ends with the shift-mode hold slack of the scan hops between
clock subtrees (Placement, Scan chains), at both corners.

Final database and GDS
----------------------

``flow/finish.tcl`` fills the rows with ``sg13g2_fill_*`` cells and no decap
cells, since the kit's decap cells break its Metal1 spacing rule, connects the
supplies, and writes ``final.odb`` and ``final.def``, which sign-off reads. It
then extracts the design into ``final.spef`` and reports timing at the slow
corner and the electrical limits to its log.
``flow/gds.py`` is run by KLayout. It reads ``final.def`` with the kit's LEF
files given by their full paths, replaces every cell by its layout from the
kit's GDS (standard cells and both SRAMs) and writes ``final.gds``. It fails
when a placed cell has no layout.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed or routed DEF to the targets of
the specification (Floorplan) and fails on any miss, a file it cannot read
included. It finds each flip-flop's clock and clock gate by walking the clock
network from the port through repeaters and gates.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - utilization
     - cells, taps and SRAMs over the core less the keep-out, at most 62%
   * - keep-out
     - no cell, and no wire, via or pin below TopMetal2, in the 350 um square
       at the southwest corner
   * - pins
     - every signal pin on the edge and span of its prefix, as in the pin
       table
   * - macros
     - every SRAM in R0 or MX
   * - layers
     - signal pins and wires on Metal1 to Metal5, supply pins on TopMetal2
   * - chains
     - each of the 16 chains whole from ``scan_in`` to ``scan_out``, every
       scan flip-flop on exactly one chain of its own clock, the chains of a
       clock within 2 flip-flops (or 1% of their mean) of each other, and the
       flip-flops behind each clock gate that has no gate behind it in one run
       on one chain

ECO
---

A change after a release is made on the released routed database rather than
by a new pass of the flow, so that only the change needs to be verified again.
The released RTL, constraints and flow scripts stay as they are, and ``make``
still rebuilds the released database in ``build/edprx``. An ECO is named on
the command line (``make eco ECO_NAME=eco2``). It keeps its RTL and testbench
changes as patches in ``eco/`` (``rtl.patch``, ``tb.patch``), which ``make
eco`` applies to copies in ``build/ECO_NAME``, next to a copy of the design
list that names them, and it has its own sign-off configuration,
``signoff/edprx_ECO_NAME.toml``, with the released design's limits and a
frozen table. ``make signoff-eco`` runs that configuration and the own checks,
views and loss simulation on the ECO's layout, and ``ECO_KEPT_CLOCKS`` names
the clock domains whose margins must not move. New cells and nets take the
ECO's name as their prefix. The stages each save a database and rerun only
when their inputs change, like the flow's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - synthesis
     - the flow's synthesis script and settings, on the patched RTL
     - ``synth.v``
   * - cones
     - ``eco/cones.py``
     - the changed registers and their cones (``patch_data.tcl``)
   * - patch
     - ``eco/patch.tcl``
     - ``patch.odb``
   * - placement
     - ``eco/place.tcl``
     - ``place.odb``
   * - trees
     - ``eco/trees.tcl``
     - ``trees.odb``
   * - routing
     - ``eco/route.tcl``
     - ``route.odb``
   * - fill, GDS
     - ``flow/finish.tcl``, ``flow/gds.py``
     - ``final.odb``, ``final.def``, ``final.gds``

ECO 1, the only ECO so far, added the aligner restart interrupts (the
interface, IRQ_STATUS) to release 1.0 and made release 1.1. Its patches, its
sign-off configuration ``signoff/edprx_eco1.toml`` and its make targets stand
at commit fbab271, from which release 1.1 is rebuilt and signed off (README,
Releases). Release 2.0 folds its patches into ``rtl/`` and ``tb/`` and is built
by the flow from synthesis, so ECO 1 is no longer built here and CI runs no
ECO. The figures below are ECO 1's, from runs eco1 and release5.

No tool computes a functional patch, so ``eco/cones.py`` compares the released
and the patched synthesized netlists register by register. Each register's
next-state cone and each output's cone is hashed down to registers, ports,
macros and constants, through buffers. Synthesis restructures far more than
the change (8,043 cones differ in structure for ECO 1), so a cone that differs
is simulated on 4,096 random patterns at its leaves, and the ones that agree
are proved equal by a miter in ABC. What remains changed is copied. For ECO 1
these are 12 new registers and three registers whose logic changed
(``reg_irq``, ``reg_rdata[7]`` and ``reg_rdata[8]``), with 128 gates.

``eco/patch.tcl`` starts from the released ``final.odb``. It removes the fill,
creates the new registers under their RTL names and the cones' gates under the
prefix ``ECO_NAME_cell`` (``eco1_cell`` in ECO 1), and connects them to the released registers, to the port
buffers of the inputs and to each other. The changed registers' data pins move
to their new cones, and the old cones' gates that are left without a load are
removed, back to the first gate that still drives something (20 cells).

``eco/place.tcl`` sets each new cell at the centre of the cells that it
connects to and legalizes the new cells alone: every released cell is locked
for the legalizer and gets its own placement status back afterwards. No
released cell moves.

``eco/trees.tcl`` then works from those places. Each new register becomes its
scan twin and is stitched into its domain's chain behind the nearest released
register of the same clock and reset, through any hold buffers that stood
between that register and its successor. Its clock, reset and scan enable pins
join the nearest leaf with room among the leaves of its siblings (released
registers of the same clock and reset) within 50 um. Liberty's fanout limit
of 8 binds every leaf, so where those leaves are full, a new leaf buffer, a
copy of the full leaf's buffer, is set beside the register under the full
leaf's own driver net, if that net has room, and later registers beside the
same full leaf share it. New leaves are named ``ECO_NAME_clock_leaf``,
``ECO_NAME_reset_leaf`` and ``ECO_NAME_scan_enable_leaf``. The scan flip-flops, which
are wider than the plain ones, and the new leaves are legalized with every
other cell locked.

``eco/route.tcl`` removes the wires of every net that the patch made or
changed and routes them again incrementally, global routing and then detailed
routing, with the released design's layer reserves; all other nets keep their
wires. The router still moves some neighbouring nets while it clears its
violations. Fill, the supplies and the GDS come from the released design's own
scripts. The stages take about one and a half minutes on eight threads, and two
runs give the same DEF.

What is kept, and why
~~~~~~~~~~~~~~~~~~~~~

The ECO keeps the ports, pin shapes, pin order, outline, the place of every
released cell and the released clock trees, because the block's floorplan,
its hand-off views and the insertion delays that chip integration has taken
depend on them. The frozen check of the ECO's sign-off proves this against the
released DEF. Its exceptions are the 20 removed cells, the new clock leaf
buffers and the 12 new registers, which are new sinks of the clock trees. The
ECO's own goals bound its size on the frozen check's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 trial round
     - Goal
   * - cells added
     - 149
     - at most 164
   * - cells removed
     - 20
     - at most 22
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 328 (264 of the patch, 64 neighbours)
     - at most 410

The bounds are the trial round's figures with a margin of 10% on cells and
25% on nets, because the router moves neighbouring nets by its own choice.
Setup and hold of every clock domain that the patch does not touch must stay
within 10 ps of the released run in both modes at both corners.
``scripts/domain_margins.py`` reads the worst slack of each path group from the
two sign-off runs' timing reports and fails otherwise. ECO 1 touches
``clk_lnka``, ``clk_lnkb`` (the link's root part) and ``clk_reg``, so the check
holds ``clk_core``.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change keeps every cell and changes wires alone, so that a mask
set needs only new metal masks. It needs spare gates in the layout to rewire,
and this block has none, because every cell serves the function. A change that
needs logic therefore becomes an ECO like ECO 1, which changes the base layers.
A wiring-only change (a swapped connection, an inverted bit through an
existing gate) can be made by the same routing stage, with the frozen table's
``base_layers`` kept, and has to show that no cell was added, moved or
resized.
