Run final2: sign-off after the netlist names were mended
========================================================

With the tree nets renamed and the extraction read back as SPEF, every check
that reads the final netlist ran. The layout, timing and netlist checks pass::

    PASS  equiv        6 of 6 items passed, 272 s
    PASS  parasitics   3 of 3 items passed, 420 s
    PASS  slack        39 of 39 items passed, 447 s
    PASS  gatesim      24 of 24 items passed, 450 s
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  rtl          7 of 7 items passed, 1316 s
    PASS  lvs          11 of 11 items passed, 1403 s

.. list-table::
   :header-rows: 1

   * - Figure
     - final1
     - final2
   * - setup, slow corner, func (ns)
     - +0.304
     - +0.301
   * - hold, fast corner, func (ns)
     - +0.056
     - +0.116
   * - hold, slow corner, func (ns)
     - +0.165
     - +0.165
   * - setup, slow corner, shift (ns)
     - +2.99
     - +2.37
   * - static IR drop, VDD and VSS
     - not run
     - 0.17%
   * - DRC
     - pass
     - still running when this was written

Two checks fail on matters outside the back end, and stand in
``signoff/pending``. Structure finds 16 unread inputs (``reg_wdata[16]`` to
``reg_wdata[31]``). Crossings finds the register channels' ``req`` and ``ack``
unlisted, because the pattern ``*u_channel*req*`` is taken by an earlier entry,
and the core channel's held control word without a qualifying enable. The
record check wants a run with ``--record``.
