Runs die1 to die7: the specified outline, reset coupling and shift-mode trees
============================================================================

The die went from 2,760 x 2,070 um (final3) to 2,736 x 2,052 um (5.614 mm2),
the outline that the specification derives from the routed area at 62%
utilization (specification, Floorplan). The SRAM stacks, their 80 um
channels, the keep-out and the pin sides are unchanged. Each run is the flow
from placement (die1) or from the clock trees (die2 to die5) at
``FLOW_THREADS=8``, on the synthesis netlist of RTL freeze.

Outline (die1)
--------------

The first run used final3's flow on the new die. Placement met timing in both
modes, global routing had no overflow, and the routed design measured 62.0%
(3.346 of 5.398 mm2). The router's repair step still warned of coupling onto
reset nets::

    [WARNING RSZ-9971] Switching neighbours could flip 35 net(s) ahead of set or reset pins: reset_tree_clk_core_1_repeater_27_net may move by 0.75 of the supply.

Reset coupling (die1 to die3)
-----------------------------

The named net joins two repeaters of the core reset tree at x = 2,368 um,
from y = 1,146 to 883 um, across link B's bank 3. The SRAMs block Metal1 to
Metal4, so the router took the net west on Metal5 for 478 um, down on Metal4
and Metal2 at x = 1,890 um, beside the stack's inner edge, and back: 1,232 um
of wire for a span of 266 um. Of its 153 fF, 88 fF coupled to about a hundred
neighbours (the largest 14 fF, another tree net, then link B's unpacker and
writer nets), with a ``sg13g2_buf_8`` driving it. Every reset net over
100 fF was such a detour, and the 35 nets whose wire exceeded 2.5 times their
pins' half perimeter were exactly the 35 that the warning counted. They are
tree legs and clusters that joined loads in two channels of one stack. The
two attempts listed in final3 (stronger drivers with 200 um repeaters, twice
the spacing on every tree net) left the detours in place.

The clock tree stage now takes each tree leg on the shortest path that
crosses no macro upright, clusters only loads that no macro separates, and
moves tree cells off the macros (die2). A path through a column beyond the
die edge left one leg over bank 3 (die2, two nets warned); candidate columns
are now kept inside the core (die3).

.. list-table::
   :header-rows: 1

   * - Figure
     - die1
     - die3
   * - coupling warnings (clock tree, routing stage)
     - 38, 35 and 6
     - none
   * - reset nets detoured (own check ``reset-wires``)
     - 38
     - 0
   * - reset nets over 100 fF
     - 39
     - 6
   * - reset tree wire, pins' half perimeter (mm)
     - 179.5, 135.2
     - 141.7, 129.9
   * - coupled part of the reset nets' capacitance
     - 10.9 of 23.6 pF
     - 8.9 of 19.4 pF
   * - core reset tree, slowest release (ns, clock tree stage)
     - 2.90
     - 2.06
   * - setup, hold after routing (ns, flow)
     - +0.35, +0.28
     - +0.37, +0.22

Shift-mode reset trees (die3 to die5)
-------------------------------------

The insertion check now times the shift mode too, where each reset port
drives its domain through the bypass multiplexers. On die3 it failed::

    fail: shift slow clk_lnka reset tree (rst_lnka_n via bypass of u_link_a.u_ctrl.domain_rst_n_q) 3.837 ns over 2.7 ns

Repair had strung 18 buffers (``buf_1`` to ``buf_8``) along the wire from
``rst_lnka_n`` on the south edge to the synchronizer and multiplexers in the
channel below link A's marker bank, round the stack, for 2.29 ns. The wire
from each reset port is now built like a tree, with a buffer at the pin and
repeaters on a macro-free path (die4). Its detour column stood 10 um beside
the stack, where global routing overflowed one gcell at link B's bank 3
corner (capacity 23, usage 22 on Metal2 plus the tree's leg); at 30 um it
routes clean (die5).

.. list-table::
   :header-rows: 1

   * - Shift mode, slow corner (ns)
     - die3
     - die5
     - Limit
   * - ``rst_core_n`` tree
     - 2.081
     - 2.260
     - 3.0
   * - ``rst_lnka_n`` trees
     - 3.837, 3.353
     - 2.316, 1.840
     - 2.7
   * - ``rst_lnkb_n`` trees
     - 2.832, 2.859
     - 2.354, 2.306
     - 2.7
   * - ``rst_reg_n`` tree
     - 1.094
     - 1.200
     - 2.7

Scan outputs (die6, die7)
-------------------------

The link A loss simulation of the routed netlist found 12 of the 16
``scan_out`` bits unknown after reset, ``scan_out[13]`` until 3.17 us, because
each chain's last flip-flop carried functional data that had not yet been set.
Ending each chain on a flip-flop with a reset (die6) did not help, because such
a flip-flop also loads unknown data after reset. Each scan output is now
gated low by ``scan_mode`` (die7), as the RTL ties it low, and the simulation
passes with and without the layout's delays. Run die7 was synthesized from an
intermediate copy of the aligner change that followed (runs/aligner.rst).

A sign-off run without the testbench checks (``derisk``, every other check
of the whole run) on die3's layout passed placement, grid, antenna, macros,
equivalence, crossings, parasitics, electrical, corners, slack, power,
routing, exceptions, clocks, constraints, IR drop, RTL and LVS, with setup
+0.383 ns (``func``, slow) and hold +0.109 ns (fast). The worst setup path is
an SRAM read (bank 3 of link A to its capture register), as in final3. Its
DRC was stopped unfinished after 40 minutes, when the layout had moved on, to
free the machine for the whole run on the final layout.
