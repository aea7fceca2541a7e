Run die8: the lane aligner's group rule after RTL freeze
=======================================================

The review of the half realignment and the aligner's group rule (design
review, A1) showed that after one BS arrived as a valid data symbol on a lane
that was not the latest, the aligner restarted and that lane could close the
next group with the latest lane a line behind, because its own previous marker
lay two lines back. With a constant line period no read ever mismatched, so
lines of one link stayed paired wrongly. The testbench's broken-BS events vary
the line period, so there the wrong group met a mismatch and restarted a
second time, and output was exact from the second frame after the event, but
the review's case through the aligner alone kept the wrong taps for good.

Commit cd74a64 changes ``rtl/edprx_lane_align.sv`` only: each lane keeps the
interval between its last two markers, and a group closes only when every
lane's age is below half the shortest interval of the four lanes. Run die8 is
the whole flow from synthesis at that commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (die1, RTL freeze)
     - After (die8)
   * - review's case (skews 0, 0, 0, 20; marker every 45 cycles)
     - closes at cycle 190 with taps 0, 0, 0, 25, wrong for good
     - closes at cycle 210 with taps 20, 20, 20, 0
   * - link unit bench, 200 random aligner cases a run (depth 48, seeds 1-3)
     - 60, 53, 57 failed
     - 0 failed (28,800 cases over depths 4 to 48)
   * - testbench errors run, 480 broken-BS events over seeds 1 to 30
     - up to 2 restarts, worst 738 core cycles wrong
     - 1 restart each, worst 654 core cycles wrong
   * - first exact frame after a broken BS
     - second frame that starts after it, at worst
     - the same
   * - synthesized cells (buffers aside), flip-flops
     - 77,738, 25,932
     - 77,962, 25,988
   * - link A aligner and receive path (cells, flip-flops)
     - 27,723, 10,159
     - 27,904, 10,187
   * - flow after routing: setup, hold (ns, slow corner)
     - +0.35, +0.28
     - +0.37, +0.20

The flow figures of die1 and die8 also differ by the macro-free reset trees,
the reset port trees and the scan output gates that came between them
(runs/outline.rst). Synthesis of the aligner alone at the slow corner, with
its own wire estimate, leaves 1.55 ns of slack after the change (1.38 ns
before). No RTL file other than the aligner
changed after RTL freeze.
