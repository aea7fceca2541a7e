Boxer-EDPRX interface
=====================

This document gives what is seen at the ports and in the registers of
``edprx``. Data formats, clocking and the behaviour behind the ports are in
the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_lnka``
     - in
     - 1
     - 
     - south
     - link A recovered clock, 135 MHz nominal
   * - ``rst_lnka_n``
     - in
     - 1
     - async
     - south
     - link A reset, active low
   * - ``lnka_lock``
     - in
     - 1
     - async
     - south
     - PHY A lock; low while the link retrains
   * - ``lnka_data``
     - in
     - 160
     - ``clk_lnka``
     - south
     - four lanes of four 10-bit symbols, lane l symbol s at 40l+10s
   * - ``clk_lnkb``, ``rst_lnkb_n``, ``lnkb_lock``, ``lnkb_data``
     - in
     - 
     - 
     - south
     - the same for link B
   * - ``clk_core``
     - in
     - 1
     - 
     - north
     - core clock, 160 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``pix_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - a beat is offered
   * - ``pix_ready``
     - in
     - 1
     - ``clk_core``
     - north
     - the sink takes the beat
   * - ``pix_data``
     - out
     - 240
     - ``clk_core``
     - north
     - eight pixels, pixel i at 30i
   * - ``pix_sof``, ``pix_sol``, ``pix_eol``, ``pix_eof``
     - out
     - 1 each
     - ``clk_core``
     - north
     - first beat of a frame, of a line; last beat of a line, of a frame
   * - ``clk_reg``
     - in
     - 1
     - 
     - west
     - register clock, 50 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - west
     - register reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``clk_reg``
     - west
     - request and its direction (1: write)
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - west
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - west
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - west
     - read data, valid with the acknowledge of a read, zero otherwise
   * - ``reg_irq``
     - out
     - 1
     - ``clk_reg``
     - west
     - interrupt, active high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - 
     - west
     - scan shift enable and test mode; 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - 
     - by domain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - by domain
     - scan chain outputs; tied low in the RTL, driven by the chains after
       scan insertion

Scan chains 0 to 5 are link A's, 6 to 11 link B's, 12 to 14 the core's and 15
the register bank's; each chain's ports stand beside its domain's ports.

Link inputs
-----------

``lnkX_data`` is sampled on every rising edge of ``clk_lnkX`` and is valid
from 0.4 ns to 3.3 ns after that edge at the pin. Nothing is required of the
data while ``lnkX_lock`` is low, while the link is in reset, or before the
lanes have locked. ``lnkX_lock`` may change at any time. After it falls, the
clock must give at least four more clean cycles before it stops or glitches;
the PHY guarantees eight. After it rises, the clock must be clean; the block
waits 16 cycles before it opens the link's clock gate.

Pixel output
------------

A beat moves at each rising edge of ``clk_core`` at which ``pix_valid`` and
``pix_ready`` are both high. While ``pix_valid`` is high and ``pix_ready`` low,
``pix_data`` and the flags hold. ``pix_valid`` never falls without a transfer,
except at a core reset. The flags are valid with ``pix_valid``; ``pix_sof``
implies ``pix_sol`` and ``pix_eof`` implies ``pix_eol``. A frame cut short by
a link loss or a realignment ends without ``pix_eof``; the next frame starts
with ``pix_sof``. Outputs are zero while ``pix_valid`` is low.

Register port
-------------

The bridge raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until it samples ``reg_ack`` high. The bank accepts a
request at a rising edge where ``reg_req`` is high and ``reg_ack`` is low,
performs it at that edge and raises ``reg_ack`` for exactly the following
cycle, with ``reg_rdata`` for a read. The edge at which ``reg_ack`` is high
never accepts a request, so the bridge may present its next request from then
on, and accesses can follow every second cycle. Every address is
acknowledged. Unused addresses read zero and ignore writes, and a write to a
read-only register changes nothing.

While ``rst_reg_n`` is low, and until its synchronizer releases, no request is
accepted, and ``reg_ack``, ``reg_rdata`` and ``reg_irq`` are low.

Registers
---------

Each address holds one 32-bit register. Bits not listed read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x45445058
     - identification
   * - 0x01
     - CTRL
     - RW
     - 0x00004001
     - 0 ENABLE; 1 FORMAT (0: 24-bit, 1: 30-bit); 15:8 SKEW (core cycles)
   * - 0x02
     - CTRL_LINKA
     - RW
     - 0x00000001
     - 0 SCRAMBLE; 7:4 INVERT (lane 3 to 0)
   * - 0x03
     - CTRL_LINKB
     - RW
     - 0x00000001
     - as CTRL_LINKA
   * - 0x04
     - STATUS
     - RO
     - 0
     - 0 LOCK_A; 1 LOCK_B; 2 READY_A; 3 READY_B; 4 RUN; 8 COPY_CORE;
       9 COPY_A; 10 COPY_B
   * - 0x05
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 LOCK_LOST_A; 1 LOCK_LOST_B; 2 REALIGN; 3 OVERFLOW; 4 FRAME;
       5 CODE_A; 6 CODE_B; 7 ALIGN_A; 8 ALIGN_B (release 1.1)
   * - 0x06
     - IRQ_ENABLE
     - RW
     - 0
     - a bit for each IRQ_STATUS bit
   * - 0x07
     - CLEAR
     - WO
     - 
     - writing 1 to bit 0 clears every counter, and the register reads zero
   * - 0x08
     - ERRORS_A
     - RO
     - 0
     - 15:0 symbols with a code or disparity error; 31:16 slots with a
       lane-vote error or an unexpected symbol, one count a slot
   * - 0x09
     - ERRORS_B
     - RO
     - 0
     - as ERRORS_A
   * - 0x0A
     - ALIGN_A
     - RO
     - 0
     - 15:0 aligner restarts; 31:16 buffer overflows
   * - 0x0B
     - ALIGN_B
     - RO
     - 0
     - as ALIGN_A
   * - 0x0C
     - REALIGN
     - RO
     - 0
     - 15:0 realignments started, the first and each ENABLE 0 to 1
       included; 31:16 marker mismatches
   * - 0x0D
     - FRAMES
     - RO
     - 0
     - 15:0 frames completed
   * - 0x0E
     - CRC_RG
     - RO
     - 0
     - 15:0 red CRC; 31:16 green CRC
   * - 0x0F
     - CRC_B
     - RO
     - 0
     - 15:0 blue CRC

Field meanings:

- ENABLE: 0 holds both writers and stops output at the next beat boundary,
  but beats already in the output FIFO, up to four, still leave. A change from
  0 to 1 starts a realignment.
- FORMAT: the pixel format of the reinterleaver and the CRC. It must be
  changed only with ENABLE at 0; a change while enabled takes effect at an
  undefined beat.
- SKEW: the most ``clk_core`` cycles one half may hold words while the other
  is empty before the core realigns. It must exceed the inter-link skew at
  the pins plus the lane skew of either link, since the buffer sees both, and
  the frame period must exceed 2 x (SKEW + 2) core cycles, or frames can be
  paired one frame apart without an error.
- SCRAMBLE: 1 descrambles the link's data symbols.
- INVERT: inverts every bit of a lane's input before the comma search.
- SCRAMBLE and INVERT: a change while the link runs takes effect at an
  undefined symbol, and the link's data, frame flags and READY_x are
  undefined until its next SR.
- LOCK_x: ``lnkX_lock`` through a synchronizer.
- READY_x, RUN: link ready and core in RUN, from the latest snapshot.
- COPY_CORE, COPY_A, COPY_B: the domain has completed a channel round since
  the register bank left reset.
- CLEAR reaches each domain through its channel and clears its counters
  once. A register reset does not clear them.
- Counters are 16 bits and saturate. The link counters restart at zero after
  a link reset and keep their counts through a lock loss. The core counters
  restart at zero after a core reset.
- CRC_RG, CRC_B and FRAMES come from one snapshot of the core, so they belong
  to the same frame.

Control writes reach their domain through the register channel of that domain
(see Registers and control copies in the specification) within two channel
rounds, about 0.6 us when the domain's clock runs. Reads of status registers
return the latest completed snapshot; all fields of one domain come from one
round.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two writes to one control register within one channel round
     - the domain receives the last value; an intermediate value can be
       skipped
   * - a write to one control register while its channel round is in flight
     - the round completes with the old value, and the next round carries
       the new one
   * - a domain reset while a write is on its way
     - the domain leaves reset with the register's value at its first round
   * - a register reset while a write is on its way
     - the domains receive the defaults. A CLEAR that a domain has not yet
       taken is lost there
   * - IRQ_STATUS write of 1 to a bit whose event is seen at the same edge
     - the bit stays set
   * - CLEAR and a counted event in the same cycle of the counting domain
     - the counter reads zero after it; the event is not counted
   * - two IRQ events of one bit between reads
     - one bit, set once
   * - a read of a status register and a snapshot update at the same edge
     - the read returns the snapshot as it stood before that edge
   * - a second CLEAR before the first has reached a domain
     - the domain clears once for both, or twice; counts between the two
       are cleared either way
   * - CLEAR (REALIGN, OVERFLOW, FRAME, CODE_x)
     - each of these bits whose count was not 0 is set, at the round that
       takes the cleared count; a CLEAR of a count of 0 sets nothing
   * - a register reset while the counts stand (REALIGN, OVERFLOW, FRAME,
       CODE_x)
     - each of these bits whose count is not 0 is set at the first round
       after the reset; a count of 0 sets nothing
   * - an event after a CLEAR has reached its domain and before the next
       round (REALIGN, OVERFLOW, FRAME, CODE_x)
     - the bit is set only when the count that the event leaves differs from
       the count before the CLEAR; one event after a CLEAR of a count of 1
       sets nothing
   * - an event with the count saturated at 65535 (REALIGN, OVERFLOW, FRAME,
       CODE_x)
     - nothing is set; the event that brings the count to 65535 sets the bit
   * - CLEAR with no aligner restart (ALIGN_x)
     - ALIGN_x is not set, whatever the count was
   * - a register reset while the link counts stand (ALIGN_x)
     - ALIGN_x is not set by the rounds after the reset unless a restart
       follows, or one that no round took before the reset ended. A request
       that already stands in the link's request synchronizer when the reset
       asserts is still taken, up to two link cycles later, by the round that
       the reset ends, and that restart is lost
   * - an aligner restart after a CLEAR and before the next round (ALIGN_x)
     - ALIGN_x is set, although the count is back at its old value
   * - an aligner restart with the count saturated at 0xFFFF (ALIGN_x)
     - ALIGN_x is set
   * - an aligner restart and a link reset (``rst_lnkX_n``) before the next
       round (ALIGN_x)
     - the restart is lost with the link's counts; no bit is set without a
       later restart
   * - a register reset between the round that takes a restart and the end
       of that round (ALIGN_x)
     - the restart is lost, as IRQ_STATUS is cleared by the reset
   * - a link reset (``rst_lnkX_n``) after the round that takes a restart
       (ALIGN_x)
     - ALIGN_x is set at the end of that round if a ``clk_reg`` edge falls
       between the take and the reset; otherwise the round ends without the
       word and the restart is lost

Interrupts
~~~~~~~~~~

An IRQ_STATUS bit is set when its event is seen in the register domain:
LOCK_LOST_x when LOCK_x falls, REALIGN when the REALIGN count of a new snapshot
differs from the one before, OVERFLOW when either link's overflow count
differs, FRAME when FRAMES differs, CODE_x when ERRORS_x bits 15:0 differ.
A counter that restarts at a domain reset differs too, and sets its bit.
``reg_irq`` is high while any bit of IRQ_STATUS and IRQ_ENABLE are both set,
one cycle after the change.

Because these five bits compare counts, a CLEAR and a register reset can set
them without an event, and an event can be missed after a CLEAR or on a
saturated count (table above). Software that must see every event reads the
counts. The same flag as ALIGN_x's would close these holes, but ECO 1 leaves
the five bits as released, because it would change the core's status word and
channel, which ECO 1 does not touch.

ALIGN_A and ALIGN_B (bits 7 and 8) are set for every aligner restart of their
link and for nothing else. They are held by release 1.1 (ECO 1); in release
1.0 bits 7 and 8 of IRQ_STATUS and IRQ_ENABLE read zero and ignore writes. The
link holds a restart flag from the restart until a register channel round
takes the link's status word, and the bit is set when that round ends with the
flag in it, so the count in ALIGN_x bits 15:0 plays no part. A restart is seen
within two channel rounds of the link (about 0.6 us).

Ports during reset
------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Port behaviour
   * - ``rst_core_n``
     - ``pix_valid`` and ``pix_*`` outputs low from the assertion on;
       ``pix_ready`` ignored; first beat no earlier than a realignment after
       release
   * - ``rst_lnkX_n``
     - ``lnkX_data`` and ``lnkX_lock`` ignored by the link until release,
       while LOCK_x still follows ``lnkX_lock``; the link's half is down
   * - ``rst_reg_n``
     - no request accepted; ``reg_ack``, ``reg_rdata``, ``reg_irq`` low
