Run release9: reset legs routed first, one clock pin over its slew limit
========================================================================

Run release9 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit e690078, with an empty ``build/`` at ``FLOW_THREADS=8``, the flow of
run trees5 (runs/trees5.rst). It took 89 minutes. Its ``final.def`` is
trees5's byte for byte.

Every own check passed, the reset-wires check among them::

    reset-wires: PASS
    own-checks: 10 passed, 0 failed
    views: PASS
    netlist-loss: PASS

Sign-off failed one check::

    FAIL  clocks       26 of 28 items passed, 541 s
            fail slew/func/typ_1p20V_25C: 194.44 ps (at most 150), u_link_b.u_write.wr_data_q[27]$_DFFE_PP_/CLK; 1 of 26432 pins over
            fail slew/shift/typ_1p20V_25C: 194.44 ps (at most 150), u_link_b.u_write.wr_data_q[27]$_DFFE_PP_/CLK; 1 of 26432 pins over
    SIGNOFF FAIL edprx (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The other checks passed with figures close to run release8's: power
199.54 mW, setup +0.214 ns, hold +0.104 ns, 108,012 placed cells, routed
utilization 62.43%. The cause, a clock leaf net across link B's bank 0 that
lost its one short track to the reset legs, and the fix, the long clock nets
routed first as well, are in runs/trees5.rst (run trees6). Its recorded
figures were not kept, and ``runs/signoff.csv`` holds run release10's.
