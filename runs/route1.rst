Run route1: global route overflow at the SRAM stacks
====================================================

Global routing of the first clock tree database with the reserves used at
placement (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) overflowed by 517
tracks on 312 gcell edges::

    Metal2          416335        154296           37.06%             0 /  5 / 216
    Metal3          729666        240275           32.93%             5 /  0 / 221
    Metal4         1019659        252991           24.81%             0 /  1 / 13
    Metal5         1395226        252910           18.13%             2 /  0 / 67

Sorted by place, 250 of them were horizontal at x = 705 um, the mouths of link
A's channels 1 and 2, where every write, read and transport net of two banks
leaves the channel. Most of the rest were upright along link B's stack and in
the 10 um between each stack and the die edge. Metal4 is closed over the banks
and Metal5 carries no cell pins, so their reserve was taken away, and the lower
layers' reserve was cut to 0.35 and 0.25. That left 2 to 3 tracks, 2 of them on one gcell at
the corner of link B's lane 3 bank (2044.8, 1072.8), which holds six upright
tracks and was crossed by two clock root nets with the double-spacing rule.
Without the rule the route has no overflow.

Regional reserves over the channels were tried as well. The router's regional
setting only removes capacity, and the overflow rose to 1,031 tracks.

.. list-table::
   :header-rows: 1

   * - Database
     - Reserve (Metal2, 3, 4, 5)
     - Clock root rule
     - Overflow (tracks)
     - Worst setup, hold (ns)
   * - cts1
     - 0.65, 0.5, 0.15, 0.15
     - double spacing
     - 517
     - +0.18, +0.09
   * - cts2
     - 0.65, 0.5, 0.15, 0.15
     - double spacing
     - 310
     - +0.20, -0.03
   * - cts2
     - 0.45, 0.3, 0.1, 0.1
     - double spacing
     - 6
     - +0.24, -0.04
   * - final flow
     - 0.35, 0.25, 0, 0
     - double spacing
     - 3
     - +0.36, -0.01
   * - final flow
     - 0.35, 0.25, 0, 0
     - none
     - 0
     - +0.35, -0.01

Slack is read on the global routes before the stage's repair.

Detailed routing of an earlier database with 11 tracks of overflow ended
clean, with no violation and no antenna fault, in 8 seconds, so the reserves
above cost the detailed router nothing.
