Run final1: first sign-off of the routed design
===============================================

The first full pass of the flow at ``LANE_FIFO_DEPTH`` 48 routed with no
global overflow, no router violation and no antenna fault, and sign-off passed
every layout and timing check, the decks included::

    PASS  slack        39 of 39 items passed, 244 s
    PASS  electrical   19 of 19 items passed, 241 s
    PASS  clocks       28 of 28 items passed, 592 s
    PASS  routing      6 of 6 items passed, 599 s
    PASS  lvs          11 of 11 items passed, 1022 s
    PASS  drc          3 of 3 items passed, 5732 s
    figures: ... setup_slack_ns=0.30435 hold_slack_ns=0.055664 ...

Every check that reads the final netlist failed to start instead (rtl,
structure, equiv, crossings, gatesim, power, ir), and extraction left 5,608
nets without parasitics::

    ERROR: Cannot add cell `\reset_tree_clk_core_1_1' because a signal with the same name was already created

The reset trees and the scan enable tree named each buffer and its output net
alike, which a Verilog netlist cannot hold. Their nets now take the suffix
``_net``, in the clock tree stage and in placement.

.. list-table::
   :header-rows: 1

   * - Check
     - final1
   * - setup, slow corner, func (ns)
     - +0.304
   * - hold, fast corner, func (ns)
     - +0.056
   * - hold, slow corner, func (ns)
     - +0.165
   * - setup, slow corner, shift (ns)
     - +2.99
   * - router violations, antenna faults, DRC, LVS
     - 0, 0, pass, pass
   * - netlist checks
     - not run: name clash
   * - mutants
     - 21 of 30 caught (85% needed)

The mutant and record checks do not depend on the layout. The density rules
were not checked.
