Run route2: extracted timing that saw no wires
==============================================

The routing stage's last repair and the final report both ran on extracted
wires, or seemed to. The report of the final stage read hold -0.16 ns at the
SRAM address inputs, while sign-off on the same layout read +0.16 ns at the
slow corner and +0.06 ns at the fast one. The session had taken no wire into
timing at all::

    [INFO RCX-0045] Extract 106686 nets, 1665057 pieces of metal, 1782211 ccs
    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction
    Found 106985 unannotated drivers.

Clock latencies without wires were about 1.0 ns against 1.9 ns, which moved
the SRAM lead and the hold at its pins. Both stages now write the extraction
as SPEF and read it back before they time or repair. The repair on real
extracted wires then found the hold margin short at several hundred endpoints
and added 698 hold cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst hold before the last repair (ns)
     - +0.10 (no wires)
     - +0.06
   * - hold cells in the last repair
     - 6
     - 698
   * - worst setup, hold after routing (ns)
     - +0.35, +0.10
     - +0.35, +0.12
   * - router violations, antenna faults
     - 0, 0
     - 0, 0

Both corners are loaded in the routing stage. The final stage times the slow
corner alone (setup +0.35 ns, hold +0.23 ns) and leaves the fast corner to
sign-off.
