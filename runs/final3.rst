Run final3: sign-off with balanced reset trees and bounded SRAM leads
=====================================================================

The own insertion check of final2's layout (flow at 75abb97) missed link B's
clock skew and three reset trees at the slow corner. Link B's write port
registers had been delayed behind their SRAM clock pins by a whole buffer
stage per leaf net, and single registers landed 0.67 ns after the domain's
earliest SRAM clock pin. The reset trees were built from the scan bypass
multiplexer out, with no balancing, so near clusters released up to 1.4 ns
before far ones, and link B's domain reset register stood 1,134 um from its
multiplexer behind eleven repair buffers (2.1 ns).

The clock tree stage now moves each reset synchronizer's last stage beside its
multiplexer, drives each cluster with a ``sg13g2_buf_8`` and pads early
clusters with delay cells, first on placement parasitics (0.45 ns window) and
then on the first extraction in the routing stage (0.25 ns window). The SRAM
lead stages are decided per register group and taken back where a group would
land more than 0.5 ns after its domain's earliest clock pin. Metal2's global
route reserve went from 0.35 to 0.30 to clear four tracks of overflow at the
west edge beside link A's stack. The flow is at commit 8e05995; the layout is
the same as at 392871f (identical final DEF), which the sign-off run read.

Insertion check (``make insertion``), routed, slow corner:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - final2 (75abb97)
     - final3 (392871f)
     - Limit
   * - ``clk_core`` latest, skew
     - 1.762, 0.531
     - 1.745, 0.435
     - 3.0, 0.6
   * - ``clk_lnka`` latest, skew
     - 1.999, 0.413
     - 1.813, 0.261
     - 2.7, 0.6
   * - ``clk_lnkb`` latest, skew
     - 2.321, 0.669
     - 1.943, 0.311
     - 2.7, 0.6
   * - core reset tree, skew
     - 2.314, 1.413
     - 2.724, 0.382
     - 3.0, 0.6
   * - link A domain reset tree, skew
     - 2.700, 0.648
     - 1.621, 0.270
     - 2.7, 0.6
   * - link B domain reset tree, skew
     - 3.534, 0.628
     - 1.777, 0.449
     - 2.7, 0.6
   * - link B root reset tree, skew
     - 1.958, 0.753
     - 1.788, 0.389
     - 2.7, 0.6

Every clock and reset passes at the fast corner too. Sign-off, one corner at a
time on its own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - final2
     - final3
   * - setup, slow corner, func (ns)
     - +0.301
     - +0.397
   * - hold, fast corner, func (ns)
     - +0.116
     - +0.108
   * - hold, slow corner, func (ns)
     - +0.165
     - +0.227
   * - setup, slow corner, shift (ns)
     - +2.37
     - +2.44
   * - hold, fast corner, shift (ns)
     - not recorded
     - +0.108
   * - utilization of the core less the keep-out
     - 59.6%
     - 60.9%
   * - routed cells, fill aside
     - 106,018
     - 107,712

Worst paths:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ns)
     - Path
   * - func, slow, setup
     - +0.397
     - ``g_data[2].u_bank_a.u_macro`` to ``u_read.u_half_a.capture_data_q[95]`` (SRAM read data)
   * - func, slow, hold
     - +0.227
     - ``lnkb_data[128]`` to ``u_link_b.u_rx.g_lane[3].u_lane.pin_q[8]``
   * - func, fast, setup
     - +1.959
     - ``pix_ready`` to ``u_output.pix_data[193]``
   * - func, fast, hold
     - +0.108
     - ``u_link_a.u_write.wr_en_q[1]`` to ``g_data[1].u_bank_a.u_macro`` (SRAM input hold)
   * - shift, slow, setup
     - +2.443
     - ``rst_core_n`` to ``u_read.u_half_b.rd_addr_q[2][1]`` (reset bypass)
   * - shift, slow, hold
     - +0.264
     - ``u_link_b.u_write.wr_data_q[85]`` to ``g_data[2].u_bank_b.u_macro``
   * - shift, fast, setup
     - +4.472
     - ``rst_core_n`` to ``u_read.u_half_b.rd_addr_q[2][1]``
   * - shift, fast, hold
     - +0.108
     - ``u_link_a.u_write.wr_en_q[1]`` to ``g_data[1].u_bank_a.u_macro``

The first whole run, with ``--record``, shared the machine with a CI run and
lost two of its tools to the memory limit::

    ERROR rtl          0 of 1 items passed, 222 s
            error run: read_slang: yosys exited with -9: no output; ...
    PASS  mutants      2 of 2 items passed, 618 s
            note: survivors were not tried for differences that no output uses: yosys exited with -9 ...
            note: survivor 103 (control): rtl/edprx_unpack.sv:201: bit 1 of the value after ...
    PASS  drc          3 of 3 items passed, 5723 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row edprx:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL edprx (not signed off): 28 passed; failed: rtl, record; ...

Every other check passed. Survivor 103 equals the design (testbench README,
results on the RTL); the proof that sets such mutants aside was the tool that
was killed. The recorded figures were committed and the pending rows removed,
and the whole run was repeated with nothing else on the machine::

    PASS  mutants      2 of 2 items passed, 737 s
    PASS  slack        39 of 39 items passed, 379 s
    PASS  electrical   19 of 19 items passed, 366 s
    PASS  clocks       28 of 28 items passed, 793 s
    PASS  ir           2 of 2 items passed, 1134 s
    PASS  rtl          7 of 7 items passed, 1281 s
    PASS  lvs          11 of 11 items passed, 1400 s
    PASS  drc          3 of 3 items passed, 6133 s
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=319.54 period_ns=6.25 setup_slack_ns=0.39739 hold_slack_ns=0.10833 ...
    SIGNOFF PASS edprx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, and the mutant proof finished: only the three general
survivors that the specification lists remain. The own checks (``make
own-checks`` with ``IR_DIR`` at this run) passed all eight, the supply current
density included.

The router's repair step still warns that switching neighbours could pull 43
reset tree nets by up to 0.77 of the supply. Nothing here analyses crosstalk
(specification, known limits). The density rules were not checked, as the DRC
check notes.
