Boxer-EDPRX specification
=========================

Boxer-EDPRX is the receive link layer of a tiled-panel timing controller. The
source stripes one video stream over two eDP 1.4b links, A and B, of four HBR2
lanes each. Every lane delivers four unaligned 10-bit symbols per link clock.
Each link is aligned, decoded, descrambled, deskewed and unpacked in its own
clock domain and written into its half of an elastic deskew buffer. The core
clock reads both halves in word lockstep, restores the pixel order and delivers
eight pixels per cycle on a valid/ready output, with sync flags and a CRC of
each color over each frame. Registers sit behind a request/acknowledge port.

The block is one flat level, ``edprx``, in IHP SG13G2. Ports and registers are
specified in the interface document (doc/interface.rst); this document gives
the data formats, the units, the clocking and resets, the memories, the
floorplan and the budgets from which they are sized.

.. contents::
   :local:
   :depth: 1

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - chip PLL
     - 6.25 ns (160 MHz)
     - buffer read side, reinterleaver, output stage, frame CRC
   * - ``clk_lnka``
     - PHY A recovered clock, 135 MHz with 0.5% down-spread
     - 7.407 ns (shortest)
     - link A receive path and buffer write
   * - ``clk_lnkb``
     - PHY B recovered clock, asynchronous to link A
     - 7.407 ns
     - link B
   * - ``clk_reg``
     - register bridge
     - 20 ns (50 MHz)
     - register bank

All four clocks are mutually asynchronous. Down-spread only lowers the link
frequency, so 7.407 ns is the shortest link period. A link clock can stop or
glitch while its PHY retrains. The PHY guarantees eight clean cycles after it
lowers ``lnkX_lock`` and before the clock may misbehave.

There are two modes. In ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) the
clocks run as above. In ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1) every
clock port runs at 25 MHz, every clock gate is open, every synchronized reset
is replaced by its port, and the flip-flops form 16 scan chains.

Each link domain has a root part and a gated part. The root part (lock
synchronizer, link control, control copy and register channel) runs on the
port clock. Everything else in the link runs on the output of one root clock
gate (``sg13g2_slgcp_1`` behind the clock gate wrapper), which link control
closes on lock loss.

Data formats
------------

Link data
~~~~~~~~~

``lnkX_data[159:0]`` carries lane l, symbol s at bits ``40*l + 10*s``. Within a
10-bit field, bit 0 is the first bit on the wire (8b/10b bit ``a``), bit 9 the
last (``j``). Symbol 0 of a cycle precedes symbol 1 on the wire, and symbol 3 of
one cycle precedes symbol 0 of the next. Symbol boundaries are unknown to the
receiver, so a symbol can start at any of the 40 bit positions of a cycle.

Symbols are 8b/10b coded with running disparity per lane. The control symbols
used are:

.. list-table::
   :header-rows: 1

   * - Name
     - Code
     - Decoded value
     - Use
   * - BS
     - K28.5
     - 0xBC
     - blanking start, the comma on which lanes lock
   * - SR
     - K28.0
     - 0x1C
     - scrambler reset, takes the place of a BS
   * - BE
     - K27.7
     - 0xFB
     - blanking end, active data follows
   * - FS
     - K30.7
     - 0xFE
     - fill start inside a transfer unit
   * - FE
     - K23.7
     - 0xF7
     - fill end

Any other control symbol is an unexpected symbol.

Line structure on a lane
~~~~~~~~~~~~~~~~~~~~~~~~

The source sends the same control structure on all four lanes of a link in
the same symbol time, and its lane skew is at most ``4 * (LANE_FIFO_DEPTH - 2)``
symbols. Every BS and SR stands in symbol slot 0 of the source's four-symbol
group, and is followed in slots 1, 2 and 3 by three data symbols: VB-ID, Mvid
and Maud. Bit 0 of VB-ID is the vertical blanking flag. The rest of the
blanking period consists of data symbols, which are ignored, and ends with BE.
BE, FS and FE may stand in any slot.

After BE, data symbols are pixel bytes until the next BS or SR. Between FS and
the following FE, data symbols are transfer-unit fill and are dropped. A line
ends at the BS or SR that follows its data. A frame starts with the first line
whose BE follows a VB-ID with the vertical blanking flag set, and ends with the
line after which a VB-ID with the flag set is sent. Vertical blanking consists
of BS (or SR), VB-ID, Mvid, Maud and blanking symbols without BE.

Each line carries at least one byte per lane, and its width in pixels is a
multiple of 8. The source sends an SR in place of a BS at least once every 512
blanking starts. Test sources send SR at the start of every frame's vertical
blanking.

Scrambling
~~~~~~~~~~

Data symbols are scrambled and control symbols are not. The scrambler is the
16-bit linear feedback shift register ``S`` of DisplayPort, with the polynomial
G(X) = X^16 + X^5 + X^4 + X^3 + 1. Each of the eight bits of a symbol, bit 0
first, is XORed with ``S[15]``, after which ``S`` steps to
``{S[14:0], 1'b0} ^ (S[15] ? 16'h0039 : 16'h0000)``, with the ``S[15]`` that
was just used. An SR sets ``S`` to 0xFFFF and does not step it. Every other
symbol, data or control, steps ``S`` eight times. After an SR, data bytes of
zero are sent as FF 17 C0 14 B2 E7 02 82 72 6E 28 A6 BE 6D BF 8D. The register
CTRL_LINKx.SCRAMBLE can turn descrambling off for a link, in which case data
bytes pass unchanged and the link needs no SR to become ready.

Pixel bytes on a lane
~~~~~~~~~~~~~~~~~~~~~

The source maps pixel p of a line to link ``(p / 4) mod 2`` and lane ``p mod 4``.
Each lane carries its pixels as one bit stream in pixel order, most significant
bit first. In 24-bit format a pixel is R[7:0], G[7:0], B[7:0]; in 30-bit format
R[9:0], G[9:0], B[9:0]. Bytes are cut from the stream eight bits at a time,
the first bit being the byte's bit 7. The last byte of a line is padded with
zero bits.

Words in the buffer
~~~~~~~~~~~~~~~~~~~

The unpacker packs each lane's bytes into 32-bit words, the first byte in bits
31:24. The four lanes of a link always hold the same number of bytes, so a
word is written to all four data banks of its link at one address. A 16-bit
marker is written at the same address of the marker bank:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - FRAME_START
     - first word of the first line of a frame
   * - 1
     - LINE_START
     - first word of a line
   * - 2
     - LINE_END
     - last word of a line
   * - 3
     - FRAME_END
     - last word of the last line of a frame
   * - 5:4
     - LAST_BYTES
     - with LINE_END: valid bytes per lane in this word, minus one
   * - 6
     - ERROR
     - a code, disparity or lane-vote error fell in this word's bytes
   * - 7
     - (zero)
     - written as 0
   * - 15:8
     - LINE
     - line number within the frame, modulo 256, first line 0

Output beats
~~~~~~~~~~~~

Each output beat carries eight consecutive pixels of one line, 8k to 8k+7,
taken from lanes A0, A1, A2, A3, B0, B1, B2, B3 in that order. Pixel i of the
beat occupies ``pix_data[30*i +: 30]`` as R in bits 29:20, G in 19:10 and B in
9:0. In 24-bit format each 8-bit component is placed in the upper eight bits of
its 10-bit field and the lower two bits are zero. A lane's residual bits at the
end of a line, fewer than one pixel, are discarded.

Frame CRC
~~~~~~~~~

Each color has a CRC-16 with the polynomial x^16 + x^15 + x^2 + 1, reset to 0
at the first beat of a frame. Every pixel of the frame is fed in output order
(pixel 0 of a beat first),
its component's 8 or 10 bits most significant first (the upper bits only in
24-bit format). The three values are latched when the frame's last beat is
produced and are read in CRC_RG and CRC_B.

Receive path
------------

Lane receiver
~~~~~~~~~~~~~

There are eight lane receivers, four per link. Each has five register stages.

1. Input register at the pins.
2. Comma search. The previous and current 40 bits form an 80-bit window. A
   comma (``abcdeif`` = 0011111 or 1100000) is looked for at each of the 40
   start positions 0 to 39 of the window.
3. Boundary lock and shift. The lowest position with a comma is the candidate.
   Two commas in a row at the same position lock the lane to that position;
   while locked, two commas in a row at another position relock to it. The
   locked position selects 40 bits of the window, so that a BS lands in slot 0
   (a 10-to-1 bit shift followed by a 4-to-1 symbol rotation with the previous
   word's three symbols as carry).
4. Four 8b/10b decoders with a running disparity chained through the four
   slots. A code error marks the symbol; a disparity error marks it and the
   running disparity takes the symbol's own.
5. Descrambler, which advances 32 bits a cycle and restarts at an SR in slot 0.

Lock takes effect from the cycle after the second comma, so the BS that
completed it is not delivered. A relock drops ``locked`` for one cycle, which
restarts the aligner, and clears the descrambler's readiness until the next
SR. After a lock the running disparity is unknown, so disparity errors are
counted only from the word after the first word that holds a symbol which
sets it. A code that is valid only under the other
disparity is a disparity error and keeps its control flag; any other invalid
code is a code error. The descrambler restarts only on an SR in slot 0 that
decoded without a code error.

An invalid code leaves as an undefined data byte with its error flag and
steps the descrambler like any other symbol. It sets the running disparity
sub-block by sub-block, as a valid code does, so a later symbol can count a
disparity error too.

Each symbol leaves the lane receiver as 10 bits: the byte, a control flag and
an error flag. The lane is ready once locked, and its descrambler once an SR
has been seen since lock (or at once with scrambling off). The descrambler's
readiness rises with the word that carries the SR, so it qualifies the
symbols that leave the lane receiver beside it. A relock clears both.

Lane aligner
~~~~~~~~~~~~

Each link has four lane FIFOs of ``LANE_FIFO_DEPTH`` entries of four symbols,
in flip-flops: ``LANE_FIFO_DEPTH - 1`` entries of storage and the output
register. Each lane is read at a tap fixed when reading starts, and tap t
delays the lane by t + 1 cycles to the output register. The storage is
described under Aligner storage below.

For each locked lane the aligner counts the cycles since the last entry that
held BS or SR in slot 0 (its age). It also keeps the number of cycles between
the lane's last two such entries (its interval), which reads as all ones until
the lane has seen two markers since lock. A lane that sees a marker closes a
group when it has seen a marker before and all four lanes are locked. Every
lane's age must also be less than ``LANE_FIFO_DEPTH - 1`` and less than half
the shortest interval of the four lanes, where a lane that sees a marker in
that cycle counts with the interval that this marker ends. Each lane's tap is
then its age, and reading starts on all four at once in the next cycle. The
group therefore takes, for every lane, the marker nearest to the latest
lane's, whatever the moment at which the lanes locked or the aligner
restarted. A lane that missed a marker has a long interval of its own, and
the shorter intervals of the other lanes keep it from closing a group a line
early. Blanking starts must lie more than twice the lane skew apart, or
markers of different lines could be paired.

From then on every read must show either BS or SR in slot 0 on all four lanes
or on none. A read that breaks this, or a lane that loses lock while the
aligner reads, restarts the aligner, which stops reading until the next group
closes. The ages and intervals run on through a restart and are cleared only
while their lane is not locked, so the next group can close at the next
marker. A lane
whose slot 0 carries the error flag counts as either marker or data, so one
broken BS does not restart the link.

The aligner's ``ready`` qualifies the symbols that it reads, which left their
descramblers t + 1 cycles earlier. It is high when the aligner reads and
every lane reads symbols that its descrambler had already made ready. The
aligner keeps each lane's readiness at the lane's last marker. When reading
starts, a lane's reads are ready if the marker at its tap was, and otherwise
they become ready with the first SR in slot 0 that the lane reads. This is
exact because a descrambler becomes ready only at an SR, which is a marker,
and loses its readiness only with its lock, which restarts the aligner. The
exceptions are SCRAMBLE set to 0 while a lane waits for its SR, after which the
lane's reads are taken as ready only from its next SR, and SCRAMBLE set to 1
on a lane that locked with it at 0, whose reads stay ready with an unknown
descrambler state until its next SR. The link is ready when
the unpacker's symbols are, so the link's READY follows the words that the
writer sees by the unpacker's stages. The SR that makes the link ready also
ends the line before it, and the one or two words that close that line leave
with READY already high, holding bytes descrambled before the SR. A writer
that leaves HOLD skips them, because it takes only a word with FRAME_START,
and only ready symbols can arm one.

The FIFO holds a lane skew of up to ``LANE_FIFO_DEPTH - 2`` entries. The depth
is the sizing parameter of the design (4 to 48); throughput does not depend
on it. Its value is chosen from the first full synthesis, see Size.

Aligner storage
^^^^^^^^^^^^^^^

The storage of a link is one circular buffer of L = ``LANE_FIFO_DEPTH - 1``
entries of 160 bits, the four symbols of all four lanes. A write pointer w
counts from 0 to L - 1 and wraps, once in every cycle, and the entry that it
selects loads that cycle's symbols. The entries have no reset. While the
domain reset is asserted, w stays at 0.

Lane l reads the entry written t_l + 1 cycles before the read, where t_l is its
tap. In a cycle in which the pointer is w, that entry is

    r_l = (w - 1 - t_l) mod L.

It holds the symbols that a shift line of L entries, shifted in every cycle,
would hold at position t_l. At t_l = L - 1 the lane reads the entry that is
being written in the same cycle, which still holds the symbols of L cycles
before, as the last position of a shift line does. The read position is kept
as an L-bit one-hot value per lane, which rotates by one entry in every cycle
with the pointer. When a group closes in a cycle with pointer w and the lane's
age a_l becomes its tap, the position of the next cycle (pointer w + 1) is
loaded as (w - a_l) mod L. After a reset the taps are 0 and the positions are
L - 1. The tap registers (``count_q``) stay as they are, beside the positions.
Each lane's 40 bits are selected by an AND-OR multiplexer from the L entries,
so only the two select lines that the rotation moves change in a cycle, and
the data inputs of the multiplexer change only at the one entry written.

Each entry is clocked through its own clock gate behind the clock gate
wrapper. Its enable comes from a flip-flop that holds the one-hot decode of
the pointer, registered from the pointer's next value, so the gate's latch
sees a register output one link cycle ahead of the edge that it passes. An
entry's 160 flip-flops therefore see one clock edge in L cycles. In ``shift``
``scan_mode`` opens every gate.

The entries differ from a shift line only in the first L cycles after a reset
ends, while some entries still hold symbols from before the reset. In those
cycles the output register may differ, but ``sym_valid`` is low, because a
group can only close on markers that arrived after the reset, whose entries
have been written since. The outputs ``sym_valid``, ``ready`` and ``restart``
are those of a shift line in every cycle.

Aligner power
^^^^^^^^^^^^^

In release 1.1 the two aligners drew 137.3 mW and the two link clock networks
39.9 mW of 316.4 mW in the sustained workload (run power1). The figures below
estimate release 2.0 from that run and the typical Liberty, per link, at
135 MHz, for L = 47.

A flip-flop that is clocked in every cycle with still data costs 5.85 uW at
160 MHz in run power1 (the word FIFO), 4.9 uW at 135 MHz, and the aligner's
flip-flops cost 8.8 uW with data that change. An entry clocked once in 47
cycles keeps about a forty-seventh of both, 1.4 mW for the 7,520 flip-flops.
The write broadcast still reaches every entry's D pin. The scan flip-flop
charges about 0.02 pJ of internal energy for each D transition, which at half
a transition per bit and cycle is 1.35 uW a flip-flop, 10.2 mW in all, and the
broadcast nets of about 47 loads of 2.8 fF and their wire switch about 5.7 mW.
The pointer, enables and read positions (241 flip-flops, most of whose data
stand still) take about 1.5 mW, the flip-flops kept from release 1.1 (output
register, taps, ages and intervals, 249) about 2.2 mW, the 47 gates and the
multiplexer about 1 mW. An aligner is then near 22 mW against 68.6 mW.

The link clock tree drives 47 gates and 2,673 other sinks instead of 10,193
sinks, so its power falls roughly with the sinks, from about 20 mW to about
6 mW. Together the estimate saves about 120 mW, to near 195 mW for the block
against the specification's goal of at most 240 mW. The estimate leaves out
glitches in the multiplexer and the extra hold and repair buffers of the
broadcast. The measured figure is in the README.

Unpacker
~~~~~~~~

The unpacker reads the aligned lanes four slots at a time and decides each
slot by vote: a control symbol counts when at least three lanes hold the same
one, and the VB-ID flag when at least three lanes have it set. A slot where
some lane holds a control symbol and not all four hold the same one counts a
vote error. A slot that no control symbol wins is treated as data on each lane,
and if some lane held a control symbol there the word is marked with ERROR.
Its states are HUNT (before the first BS or SR), BLANK, ACTIVE and FILL. An
aligner restart returns it to HUNT. Vote errors are counted whenever the
aligner reads, and unexpected symbols are not counted in HUNT.

- BS or SR in slot 0 ends the current line. VB-ID in slot 1 gives the vertical
  blanking flag. A set flag ends the frame, and it arms the next frame start
  if the symbols are ready (see Lane aligner). While they are not, the arm is
  cleared, so that no flag from before the SR can mark a frame start. Frame
  ends are marked from unready flags too, and a writer that is not yet
  writing drops those words.
- BE moves BLANK to ACTIVE. Its line is a new line, and the first line after
  an armed frame start is a frame start.
- FS moves ACTIVE to FILL and FE moves FILL to ACTIVE.
- Data bytes in ACTIVE are kept. Everything else is dropped. A control symbol
  is unexpected unless it is BS or SR in slot 0, BE in BLANK, FS in ACTIVE or
  FE in FILL. Each is counted and dropped, except in the slots behind a BS or
  SR in slot 0, which are not examined for unexpected symbols.

Kept bytes are packed into one 32-bit word per lane. A completed word is held
until the next kept byte, or the end of its line, shows whether it is the last
word of a line or a frame, and is then passed to the buffer writer. A line's
last partial word is padded with zero bytes and passed with LINE_END and
LAST_BYTES. At most one word leaves the unpacker per cycle, so a line that
ends with both a held word and a partial word passes them on two consecutive
edges. When the aligner stops reading, the unpacker drops its partial words and
returns to HUNT, and that line ends without LINE_END.

Deskew buffer
~~~~~~~~~~~~~

Each link writes its half of the buffer: four 256x32 data banks and one
256x16 marker bank, all at one address per word. The core reads both halves at
once, one word of each per read, in lockstep.

Pointers are nine bits: eight address bits and a wrap bit. The writer's pointer
crosses to the core and the reader's to the link in Gray code through
two-stage synchronizers, with every bit within 6.0 ns of the first stage. A
pointer is published one cycle after the SRAM edge that wrote (or read) its
last word, because the macro does not resolve a read and a write of one
address close together. The reader therefore never reads a word before its
write edge has passed, and the writer never overwrites a word before its read
edge has passed. The writer is full when its pointer is 256 ahead of the
synchronized read pointer. A word that arrives while full is dropped, the
overflow is counted and the writer stops writing (HOLD) until the next
realignment.

Half handshake
~~~~~~~~~~~~~~

The two sides of a half are never reset at once. Their states are tied by
levels that each side holds and the other synchronizes:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``live``
     - writer
     - the writer is out of reset and its published pointer is valid
   * - ``clear``
     - reader
     - the reader's side of the half is down and does not use the writer's
       pointer
   * - ``realign``
     - reader
     - the writer shall hold, then drop to a frame start
   * - ``hold``
     - writer
     - the writer is in HOLD with its pointer frozen

The writer's published Gray pointer has no reset. It only changes while the
writer writes, and it is cleared to zero, on the writer's clock, only while
``clear`` is seen high. The sequence is:

1. A link reset or lock loss drops ``live`` at once (asynchronous reset) and
   leaves the published pointer frozen.
2. The reader sees ``live`` low, stops using the half, clears its read pointer
   on its own clock and raises ``clear``.
3. When the link clock runs again, the writer sees ``clear``, zeroes its
   published pointer, and link control lets the link domain leave reset.
4. The writer raises ``live`` two cycles after its pointer is zero. The reader
   sees ``live`` with a zero pointer, takes the half up and drops ``clear``.
5. The writer leaves CLEAR only when it sees ``clear`` low, and starts in HOLD.

A core reset alone resets the reader side, which comes out with ``clear``
high. A writer that sees ``clear`` high while live drops ``live``, zeroes its
pointer and goes through steps 4 and 5 again. A core-side state therefore
never changes because another domain's reset arrived, and a writer pointer is
never read while it changes at reset.

Realignment
~~~~~~~~~~~

The reader's states are DOWN (a half is down, or CTRL.ENABLE is 0), REQUEST,
FLUSH, ARM, START, RUN, HALF_REQUEST and HALF_FLUSH. Each writer has its own
``realign`` level.

1. REQUEST raises ``realign`` to both writers, which enter HOLD, freeze their
   pointers and raise ``hold`` two cycles later.
2. When both halves are up and both ``hold`` levels are high, FLUSH waits for
   the read pipeline to drain, then moves each read pointer to its half's
   synchronized write pointer, which no longer moves. Both halves are now
   empty, whatever either writer had stored.
3. ARM drops ``realign``. Each writer, once its link is ready, drops ``hold``
   and drops words until one with FRAME_START, which it writes. From then on
   it writes every word.
4. START waits for both ``hold`` levels low and both halves non-empty. The
   first word of each is a frame start. RUN begins.
5. RUN reads both halves in lockstep while both are non-empty and the word
   FIFO has room. Each read compares the two markers' bits 3:0 and 15:8.

Any of these starts a new REQUEST from RUN, START or ARM, and counts a
realignment (in ARM and START the skew rule first tries the half
realignment below): a marker mismatch; a ``hold`` level raised by a writer
(overflow); one half holding words while the other has been empty for more
than CTRL.SKEW core cycles (the skew rule); a half going down. A half that
goes down stops reading at once and the state becomes DOWN, which holds both
``realign`` levels high. A change of CTRL.ENABLE from 0 to 1 starts a
REQUEST. The skew rule counts cycles rather than words so that it also holds
for frames with fewer words than the bound, and it sees a write pointer in the
same cycle as the decision to enter RUN does. It can see that frame N of one
link was paired with frame N+1 of the other only if a frame lasts longer than
CTRL.SKEW + 2 core cycles plus the inter-link skew. The frame period must
therefore exceed 2 x (CTRL.SKEW + 2) core cycles (0.83 us at the default
CTRL.SKEW of 64); shorter frames can be paired one frame apart without an
error.

When the two writers see ``realign`` fall on either side of a frame start,
one writer takes frame N and the other waits for frame N+1, and the skew rule
fires in ARM or START. The half that holds words alone is then realigned by
itself, so that frame N+1 is not lost:

1. HALF_REQUEST raises ``realign`` to that half's writer alone and waits for
   its ``hold``.
2. HALF_FLUSH moves that half's read pointer to its frozen write pointer, as
   FLUSH does, and returns to ARM, which drops its ``realign``.
3. The other writer stays armed throughout and takes frame N+1, as does the
   realigned one, and START pairs them.

This is tried once per realignment. A full REQUEST follows instead when the
skew rule fires again before RUN, when the other half holds words by the time
the rule fires or before HALF_FLUSH ends, or when the other writer raises
``hold``, because frames shorter than the bound and the realignment time
together would otherwise keep the two halves from pairing. Each half
realignment counts as a realignment. In RUN the skew rule always starts a
full REQUEST.

The timing of the levels follows from the protocol model (see Protocol
model) and is fixed as follows. A writer leaves HOLD only on a fall of
``realign`` that it saw high while in HOLD, whatever made it hold. FLUSH keeps
``realign`` high for eight cycles after both ``hold`` levels are seen, which
is longer than the ``realign`` synchronizer and the writer's two-cycle
``hold`` delay, and ARM drops ``realign`` four cycles after the pointers move,
after the flushed read pointers are published. After raising ``clear``, the
reader takes a half up only once it has seen ``live`` low and then high with
the writer's pointer at zero, so a ``live`` level from before the clear is
never trusted. A writer that sees ``clear`` while live drops ``live`` at
once, and it rises again only two cycles after the pointer is zero.

Two more rules hold the half realignment. An armed writer publishes its first
pointer three link cycles after it drops ``hold``, and both pass the same
two-stage synchronizers, so the reader sees ``hold`` low before that pointer
and HALF_REQUEST never takes an old ``hold`` as the lone writer's answer.
HALF_FLUSH, like FLUSH, keeps that writer's ``realign`` high for eight cycles
after its ``hold`` is seen, so a writer that held on an overflow before the
request still sees ``realign`` high and leaves HOLD when it falls.

While a half is down the other writer holds, so nothing is stored and nothing
needs draining. Output stops at the next beat boundary, but beats already in
the output FIFO, up to four, still leave. A frame cut by a realignment ends
without ``pix_eof``.

Read pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - issue decision from registered occupancy and credits (no ``pix_ready``
       term), registered as ``issue``
   * - 1
     - each bank's own pointer copy and read enable, at its pins, load
   * - 2
     - SRAM read edge
   * - 3
     - capture flip-flops at DOUT
   * - 4
     - transport register toward the centre
   * - 5
     - marker comparison; word FIFO write

The read pointer is published one cycle after the read edge, at edge 3. The
credit loop from the decision to the word FIFO write and back to the credit
counter is seven cycles, so the word FIFO holds 8 words and sustains a read
every cycle. A read costs one credit and a word taken by the gearbox returns
one. The occupancy that the decision reads already counts the read being
issued, because the issue pointer advances with the decision, so a single
word is never read twice.

Reinterleaver and output
~~~~~~~~~~~~~~~~~~~~~~~~

The gearbox holds up to 62 bits per lane. It takes a word from the word FIFO
when it holds fewer bits than one pixel and the line has not ended, and
produces a beat of eight pixels when it holds at least one pixel and the
output FIFO has room. At a word with LINE_END it produces the line's last
pixels and then discards the rest. The flags of a beat are ``pix_sof`` (first
beat of a frame), ``pix_sol`` (first of a line), ``pix_eol`` (last of a line)
and ``pix_eof`` (last of a frame).

The output FIFO holds four beats. Its head drives ``pix_valid``,
``pix_data`` and the flags from registers; a beat moves on each edge at which
``pix_valid`` and ``pix_ready`` are both high. The gearbox runs from a
registered count of free entries, so the loop from the gearbox to the FIFO is
two cycles, and four entries keep a beat per cycle moving.

A 24-bit beat takes 24 bits per lane, so three words give four beats; 30-bit
beats take 15 words for 16. At the sustained 5K rate of 938 Mpixel/s the
output is busy 73% of cycles, and reads run at 55% (24-bit) or 69% (30-bit).

Core clock gates
^^^^^^^^^^^^^^^^

The word FIFO and the output FIFO hold their data in flip-flops that load
only when a word or beat arrives or the head moves. Each of their entries and
each head register is clocked through a clock gate behind the clock gate
wrapper, so that these flip-flops are not clocked in the cycles in which they
hold. There are twelve such gates on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Flip-flops
     - Gates
     - Enable
   * - word FIFO entries, 7 of 272 bits
     - 7
     - ``push`` and the write index at the entry
   * - word FIFO head, 272 bits
     - 1
     - head free (``word_valid`` low, or ``pop``)
   * - output FIFO entries, 3 of 244 bits
     - 3
     - ``beat_valid`` and the write index at the entry
   * - pixel port registers (data and flags), 244 bits
     - 1
     - head free (``pix_valid`` low, or ``pix_ready``), and a beat to load
       (``beat_valid`` or a stored beat) or ``pix_valid`` high

An entry loads at every push or beat, also one that passes straight to an
empty FIFO's head and so does not advance the write index. The entry at the
write index holds no word that is still to be read when a push comes, so the
extra load changes nothing that is read. Two rules give this, and both are
assertions in the RTL.

- The reader holds one credit for each of the eight places (seven entries and
  the head) and spends one for each read it issues, so a push never comes to
  a full FIFO whose head stays. When the FIFO is full and the head moves, the
  entry at the write index is the read index, and its word moves into the
  head at the same edge at which the push replaces it.
- ``room`` is registered from the occupancy after this edge plus a beat that
  the gearbox may make at the next edge, because the gearbox sees ``room`` a
  cycle late. A beat therefore never comes to a full output FIFO whose head
  stays.

A flush sets the word FIFO's indices and count to zero, and the next push
loads entry 0. The entry gates' enables therefore stay clear of the pop and
``pix_ready`` paths.

The port registers hold zeros whenever ``pix_valid`` is low (reset clears
them, and they load zeros when the last beat leaves), so they load only for a
beat or for the fall of ``pix_valid``, and the same values reach the ports in
every cycle. The word FIFO head keeps the released enable, head free, so it
is clocked in empty cycles too, and ``word_data`` follows the released
multiplexer in every cycle. ``pix_valid`` and ``word_valid`` keep their own
enables on the ungated clock.

The gates' latches close at the rising edge at the gate's clock pin, which
the clock tree places ahead of the flip-flops behind it, so the enable paths
are checked as clock-gating setup and hold in both modes. Every enable starts
at a register, except the head enables, which take ``pop`` (from registers in
the gearbox) and ``pix_ready`` (3.1 ns input delay). The port registers'
clock must arrive within about 2.6 ns at the slow corner for the 2.8 ns output
delay, which their gate's subtree must allow. In ``shift`` ``scan_mode`` opens
every gate. A gate's flip-flops are kept on one scan chain, as for the
aligner entries.

In run power1 the word FIFO drew 13.2 mW, the output stage 7.7 mW and the
core clock network 16.3 mW. Their data flip-flops, about 3,080 after
synthesis removes the constant marker bits, were clocked in every cycle at
5.85 uW each, 12.3 and 5.7 mW. Reads run at 55 to 69% of cycles, so a word
FIFO entry loads at about one cycle in ten, while the head is clocked in most
cycles. The output is busy 73% of cycles, so an output entry loads at about
one in four and the port registers at about three in four. Gated, the
entries' D pins follow the push and beat buses (about 0.02 pJ for each D
transition, as in the aligner estimate), which adds about 1.6 and 0.6 mW. The
two units then keep about 4.2 and 2.7 mW, about 11 mW less. The core tree's
leaves clock about 2,900 sinks a cycle instead of 5,169, which bounds its
saving at about 7 mW, since the trunk and the branches to the gates still
switch in every cycle. The measured figures are in the run records.

Link control and lock loss
~~~~~~~~~~~~~~~~~~~~~~~~~~

Link control runs on the root clock. ``lnkX_lock`` passes two synchronizer
flip-flops, and the second stage, ANDed with the state's gate-open bit (a
register), drives the root clock gate's enable. The gate's latch therefore
only sees register outputs. After lock falls, at most three gated edges pass
(one for the first stage, one more when it resolves late, and the edge that
the latch already let through), within the four that the requirements allow
and the eight that the PHY guarantees. The domain reset is asserted by a root
register one edge after the enable falls, with the gated clock already
stopped.

Its states are OFF, WAIT, OPEN and RUN.

.. list-table::
   :header-rows: 1

   * - State
     - Gate
     - Domain reset
     - Leaves when
   * - OFF
     - closed
     - asserted
     - lock seen high
   * - WAIT
     - closed
     - asserted
     - lock held high for 16 root cycles (a clean clock)
   * - OPEN
     - open
     - asserted
     - 8 gated cycles have passed, the control copy is valid and the half's
       ``clear`` is seen high
   * - RUN
     - open
     - released
     - lock falls (to OFF)

A link therefore starts about 1 us after its reset or lock returns: 16 root
cycles, 8 gated cycles and up to two register channel rounds. Lock falling in
any state closes the gate and returns to OFF. The control
copy and the register channel sit in the root part and keep their state
through lock loss.

Protocol model
--------------

The half handshake, the realignment and the read pipeline were model-checked
in Murphi (murphi/, ``make model``, outside CI) before the buffer's RTL was
written: a model of the messages between the two writers and the reader at a
buffer depth of 2, with link and core resets at every step and synchronizer
latency as any interleaving, and a cycle model of one half's read pipeline at
a depth of 4. Taken literally, the first text of this section failed in five
ways, each shown by a counterexample that murphi/README.rst keeps and that
``make -C murphi counterexamples`` repeats:

1. a writer zeroed its pointer in the cycle it dropped ``live``, while the
   reader still saw ``live`` high;
2. both writers reached HOLD before seeing ``realign``, the reader flushed and
   dropped ``realign`` unseen, and the writers held for good;
3. ARM dropped ``realign`` before the flushed read pointer was published, so
   a writer overwrote an unread word;
4. an occupancy register that did not count the read being issued let one
   word be read twice;
5. writers that saw ``realign`` fall on either side of a frame start paired
   frame N with N+1 for as long as frames held fewer words than the skew
   bound.

The rules above answer each one, and the buffer unit bench covers them with
unrelated clocks, one-sided resets and enable toggles.

The message model was extended later with the half realignment (a
``realign`` level for each writer, HALF_REQUEST and HALF_FLUSH, one try, and
the fall-back to a full REQUEST). It checks stream order on each half and that
only the lone half is flushed, besides the checks above, in 22.2 million
states. Taken literally, the text then failed twice more:

6. HALF_REQUEST took the old ``hold`` of a writer that had just armed and
   written as its answer, and HALF_FLUSH moved that half's read pointer while
   the writer still wrote;
7. a HALF_FLUSH shorter than the ``realign`` synchronizer let a writer that
   held on an overflow miss ``realign`` and stay in HOLD until a full
   realignment.

The two rules at the end of Realignment answer them, and the RTL keeps both
(three link cycles, eight flush cycles). The buffer unit bench checks each
HALF_FLUSH against them.

The models leave out link bit errors (and with them marker mismatches),
blanking, CTRL.ENABLE, a link that is up but not ready, link A trailing
link B, throughput and the aligner's group rule, which is a cycle rule inside
one link with no message to model. The message model's skew rule may fire but
is never forced, and its progress check lets every synchronizer settle between
two link words. It therefore cannot show why the half realignment is tried
only once or why words in the other half end it, and it passes with either
rule removed; short frames against the cycle-counting skew rule are covered
by the testbench alone. Its progress check is bounded at 12 words rather than
a full liveness proof.

Registers and control copies
----------------------------

The register bank runs on ``clk_reg``. Each of the core and the two links
holds a copy of its control fields, and the bank collects a status snapshot
from each. One channel per domain repeats a four-phase handshake without end:
the bank raises ``req`` with the control word held; the other side, on seeing
``req``, loads its copy, captures its status word into a held register and
raises ``ack``; the bank, on seeing ``ack``, takes the status word and drops
``req``; the other side drops ``ack``. Both words are held while the level
that qualifies them is high. A round takes about 0.3 us.

So every control write reaches its domain within two rounds, and a domain
that leaves reset gets a full copy in its first round. The core starts no
realignment, and link control releases no domain reset, before its copy is
valid. After a register reset, the bank's defaults are copied out in the same
way, so the core and the links always follow what the registers read.

Resets
------

Each domain has an active-low reset port. It asserts asynchronously and is
released by a two-stage reset synchronizer in its domain, which drives a
balanced reset tree. In ``shift`` the synchronizer is bypassed by the port.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Minimum length
   * - ``rst_core_n``
     - read side of both halves, read pipeline, word and output FIFOs,
       gearbox, CRC, core control copy; ``pix_valid`` low
     - 3 ``clk_core`` cycles
   * - ``rst_lnkX_n``
     - link control, lane receivers, aligner, unpacker, writer; the gate
       closes
     - 3 ``clk_lnkX`` cycles with the clock running
   * - ``rst_reg_n``
     - registers to defaults, channels, ``reg_ack`` and ``reg_irq`` low
     - 3 ``clk_reg`` cycles

The lengths cover the reset synchronizer and the pulse width of the reset
pins; every clock, pipeline and handshake that a reset must clear is cleared
by its asynchronous assertion or restored by the half handshake and the
register channels after it ends, so no reset needs to outlast another
domain's cycles. A link reset held while its clock is stopped takes effect
when the clock returns, because the gate stays closed and the domain stays in
reset until link control has seen a clean clock.

A reset of one domain alone does the following.

- Core: output stops at once. Both halves go down on the read side and both
  writers are sent through CLEAR, then realignment. The core control copy is
  reloaded before realignment.
- Link: that link's half goes down; the core holds the other writer, stops
  output, and realigns both when the link is ready again.
- Register: registers return to defaults, and the defaults are copied to the
  core and the links. Traffic continues unless the defaults stop it
  (CTRL.ENABLE is 1 by default, so it continues in the default format).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Port A (write)
     - Port B (read)
   * - link X data bank, lanes 0 to 3
     - RM_IHPSG13_2P_256x32_c2_bm_bist, 702.8 x 137.0 um
     - 8
     - ``clk_lnkX`` (gated)
     - ``clk_core``
   * - link X marker bank
     - RM_IHPSG13_2P_256x16_c2_bm_bist, 420.0 x 137.0 um
     - 2
     - ``clk_lnkX`` (gated)
     - ``clk_core``

BIST inputs are tied inactive, bit masks all ones, ``A_DLY`` and ``B_DLY``
high. Every address, enable and data input is driven by a flip-flop, and DOUT
is captured by flip-flops placed at the pins.

Size
----

``LANE_FIFO_DEPTH`` is the only sizing parameter. Its value is set from the
first full synthesis to come nearest 112,000 placed cells, scan flip-flops,
clock trees, repair and hold cells included.

.. list-table::
   :header-rows: 1

   * - LANE_FIFO_DEPTH
     - Synthesized cells
     - Flip-flops
     - Placed cells
     - Routed cells
   * - 40
     - 79,195
     - 23,329
     - 94,351
     - (not routed)
   * - 48
     - 84,006
     - 25,889
     - 100,215
     - 106,018

The figures come from the flow's synthesis and placement logs at each depth
and, for depth 48, from a routed run of the CI flow at the commit that
declared RTL freeze. At 40 the design would end near 100,000 cells, so the
depth is 48, the top of the accepted range, which ends 6,000 cells (5%)
short of the estimate. No cells are added to reach it. With the balanced
reset trees, the aligner change and the scan output gates, the released
layout holds 108,556 placed cells (sign-off run release2). The two links hold
54,998 of the synthesized cells at depth 48 (27,499 each, buffers aside).

Release 2.0's aligner storage synthesizes to 88,083 cells and 1,883,534 um2
at depth 48, against release 1.1's 84,971 cells and 1,836,418 um2. Each
aligner grows from 15,206 cells and 456,563 um2 to 16,706 cells and
478,670 um2 (4.8%), with 266 more flip-flops, 47 clock gates and about 1,060
more write broadcast buffers, and its AND-OR multiplexer offsets nothing,
because release 1.1's tap multiplexer was already built of AND-OR cells. The
routed layout of run gates4 holds 117,288 cells (fill, decap and antenna
cells and the SRAMs left out), 5% over the estimate, and release 2.0's first
build, of run release6, 116,939 by sign-off's count (4.4% over). The core
clock gates then take 2,636 hold multiplexers out, and the design synthesizes
to 81,125 cells. Release 2.0's layout, of run release10, holds 107,081
placed cells by sign-off's count (4.4% under), and release 2.1's, of run
release11, 106,234 with its 1,530 spare cells, at 62.49% routed utilization
against the 62.5% bound.

From release 2.2 the depth is 47. The repaired receive path (Lane aligner,
readiness) adds 11 flip-flops a link, and at depth 48 its layout measured
62.56% routed (run descr3), over the bound. One entry less takes 17,700 um2
from the synthesized area (8,852 um2 a link) and leaves a lane skew of up to
45 entries (180 symbols), which the testbench's skew run takes at its limit.
Release 2.2's layout, of run release13, holds 108,007 placed cells by
sign-off's count (3.6% under), 1,530 spare cells included, at 62.39% routed
utilization.

Floorplan
---------

The die is a 4:3 rectangle of 2,736 by 2,052 um (5.614 mm2) with its long
edges north and south. The core stands 10 um inside the die edge. A 350 um
square at the southwest corner is kept free of cells and of routing below
TopMetal2 for the PHY's PLL.

The outline is sized from the routed area at 62% utilization of the core less
the keep-out, which is what the floorplan check measures (cell and SRAM area
over the core area less the keep-out's part of it, with fill and antenna cells
left out). The figures below come from the routed flow at the commit that set
this outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - standard cells after routing (107,577 cells)
     - 2.454
   * - of which 25,930 scan flip-flops with reset, 63.5 um2 each
     - 1.647
   * - SRAMs, eight 256x32 and two 256x16
     - 0.885
   * - cells and SRAMs
     - 3.340
   * - core less keep-out needed at 62%
     - 5.387
   * - keep-out inside the core (340 by 340 um)
     - 0.116
   * - core, 4:3 less the 10 um ring (2,712 by 2,029 um)
     - 5.503
   * - die (2,732 by 2,049 um)
     - 5.598

The die is rounded up to 2,736 by 2,052 um, which gives a core less keep-out
of 5.398 mm2 and a measured utilization of 61.9%. The 5 um halos round the
SRAMs (about 0.06 mm2) carry no rows and stay in the free area of the check.
The die lies above the 4.3 mm2 estimate of the requirements for two reasons.
The kit's SRAMs take 0.885 mm2 against the estimated 0.74 mm2 (0.08 and
0.05 mm2 a macro). Every flip-flop is a scan flip-flop with an asynchronous
reset pin, so flip-flops alone take two thirds of the cell area, and a routed
cell takes 22.8 um2 on average, where the estimate leaves about 16 um2 for
each of 112,000 cells.

Link A's pins lie on the south edge from the keep-out's east side to mid-die,
link B's on the east half of the south edge. The pixel output and
``clk_core`` are on the north edge, the register port on the west edge, and
``scan_en`` and ``scan_mode`` on the west. Each scan chain's ports stand
beside its domain's ports.

Each link's five banks stand in a stack against its side edge: link A above
the keep-out, link B at the east edge. They keep their kit orientation (R0 or
MX), because their supply pins run vertically on Metal4 and are crossed by
horizontal Metal5 stripes. Banks face each other in pairs across channels of
at least 80 um that open toward the centre, and the marker bank faces its own
channel. Each channel holds the write registers of its link and the read
capture registers. The lane receivers sit above their pins, the aligners and
the read side fill the centre, and the reinterleaver and output stage lie
along the north edge. Region sizes come from the area table of the first
synthesis, with no region above 62%.

Signals use Metal1 to Metal5. The power grid uses Metal5, TopMetal1 and
TopMetal2, with the block's supply pins on TopMetal2. TopMetal2 straps wider
than 5 um keep 5 um apart where they run side by side for over 50 um.

Spare cells
~~~~~~~~~~~

From release 2.1 the layout carries spare cells, so that a small fix can be
made in the metal layers alone. A group holds two ``sg13g2_sdfrbp_1``, two
each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and ``sg13g2_inv_2``, and one
each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
``sg13g2_xor2_1`` and ``sg13g2_buf_4``: 13 spare cells with 24 inputs. Three
tie-low cells hold exactly eight inputs each, since the kit's Liberty limits
every output to a fanout of 8, and one tie-high holds both flip-flops'
resets. A group is thus 17 cells and 290.3 um2, and 90 groups (1,530 cells,
26,127 um2) take about 1% of the standard-cell area and 0.48 points of the
core less the keep-out. The groups are shared out among the four clock
domains in proportion to their cell area, at least four for ``clk_reg``, and
stand in their own domain's region: 20 in the SRAM channels, three at the
register bank for the far ends of the other domains' register channels, and
the rest on a grid of about 200 um. Each spare flip-flop is a sink of its
domain's clock tree and a link of one of its domain's scan chains, whose
lengths stay balanced with the spares counted. The places and rules are given
in the flow document (Spare cells).

The routed utilization of the core less the keep-out, spares included, must
stay within 62.5% at release 2.0's outline, ports and pin positions, so the
implementation must give back at least 0.3 points of the area that its
repairs and trees added (run area1). The distance from every flip-flop to the
nearest group of its own domain is reported from the final layout
(``make spare-cells``); the plan expected about 175 um at most, and the
figures reached stand in the run records.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - link data inputs
     - 0.4 ns min, 3.3 ns max after the link clock at the pin
   * - ``pix_*`` outputs
     - 2.8 ns output delay
   * - ``pix_ready``
     - 3.1 ns input delay
   * - register port
     - 8 ns input, 9 ns output delay
   * - setup uncertainty
     - 3% of each period (0.1875, 0.2222, 0.6 ns; 1.2 ns in shift)
   * - hold uncertainty
     - 0.05 ns
   * - clock insertion
     - 3.0 ns core, 2.7 ns links and register
   * - clock skew
     - 0.6 ns per domain
   * - Gray pointer bits
     - 6.0 ns to the first synchronizer stage
   * - static IR drop
     - 3% of the supply per rail

The SRAM read path binds the core clock. Clock to DOUT is 5.33 ns at the slow
corner with a 0.19 ns clock slew, 5.60 ns with the 5% derate, which leaves
0.16 ns after a scan flip-flop's 0.30 ns setup and the uncertainty. DOUT allows
only 64 fF, so each capture flip-flop sits at its pin, and each macro's read
clock is planned 0.3 to 0.4 ns ahead of its channel registers, which brings the
DOUT margin to about 0.45 ns and covers part of the macro's 0.8 to 1.0 ns input
hold at the slow corner. Each lead stays inside its domain's 0.6 ns skew
target: no channel register may lag the domain's earliest flip-flop or SRAM
clock pin by more than 0.5 ns when the tree is built (a clock gate's pin is
not counted, since it leads its flip-flops by design). The write ports' registers, spread wider,
keep leads of about 0.2 ns, and their input hold is met with delay cells.

The link data window is held at the pin. With a link tree of about 2.2 ns at
the slow corner and port registers within 300 ps of the mean arrival, each of
the 320 data inputs needs about the tree's insertion less 0.35 ns of delay
ahead of its register, about 960 delay cells in the south band. Setup keeps
about 3.6 ns.

The core reset releases every core flip-flop within one cycle: one
synchronizer drives a balanced buffer tree of fanout 8, which meets recovery
with about 3.5 ns to spare. Every reset tree is held to its domain's insertion
budget from the synchronizer's output, and in scan shift from its reset port
through the bypass multiplexers, and to the 0.6 ns skew target over its reset
pins, at both corners; the flow pads its early branches with delay cells to
get there. Its insertion is measured in both modes and handed off with the
clock's.

Verification
------------

The self-checking testbench (tb/) was written from this document and the
interface document by authors other than the RTL's. Its twelve runs are listed
in tb/README.rst. The workload run measures 947.9 Mpixel/s over active lines
with ``pix_ready`` high (sign-off bench check, figure
``bench_pixel_rate_mps``), against 938 required. The bit-exact reference model
(model/) generates link streams from the cases in tests/cases/ and predicts
their beats and CRCs; it checks itself against the generator's pixels. Unit
benches for each unit stand in tests/unit/. The sign-off command's coverage
check reaches its 90% bars (98.7% of lines, 96.9% of branches). Its mutant
check caught 27 of 30 general and 20 of 20 control mutants in sign-off runs
release1 and release2. The survivor at link B lane 1's shift line, which reads
lane 0's entry at one position, is now caught by the skew run, which gives
that lane a tap of 23 (design review, F1). The two general survivors left are a
bank address reset that every path through FLUSH repeats, and a synchronizer
stage reset that a reset of minimum length hides. Every run measures each
frame period against the bound of Realignment and fails below it (F2). The overflow counter above 255, which survived an
earlier draw, is caught by the overflow run, which reads the count at 262.

RTL freeze
----------

The RTL was frozen at commit 01e8076, after the routed runs of the first
full pass called for no further change. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit message.
One change followed: the lane aligner's group rule, for the review finding
A1 (design review), which a broken BS on one lane showed.

Release 1.0 is commit bfd1daf. Changes after the release are made as ECOs:
the released RTL stays as it is, so that ``make`` rebuilds the released
database, and each change is a patch in ``eco/`` with a script on the released
routed database and a sign-off configuration of its own (flow document, ECO).
ECO 1 adds the aligner restart interrupts ALIGN_A and ALIGN_B (interface,
Interrupts) for the review finding E1 (design review), and makes release 1.1.

Known limits
------------

- After one BS arrives as a valid data symbol on one lane, the aligner
  restarts once, when that line is read, and the next group closes at the
  next marker of the latest lane. The link loses the broken line and the last
  words of the line before, which the unpacker still held, and the later
  lines of that frame come out shifted. Output is exact again from the second
  frame that starts after the broken BS at the latest, as after the other
  events (testbench errors run; the frame is lost when the BS opens its first
  line). Before the change of the aligner's rule after RTL freeze, a group
  could close a line early after such a restart and, with a constant line
  period, pair lines of one link wrongly for good (design review, A1).
- The count-based interrupt bits (REALIGN, OVERFLOW, FRAME, CODE_x) compare
  counts between channel rounds, so a CLEAR or a register reset can set them
  without an event, and one event after a CLEAR of a count of 1, or any event
  on a saturated count, sets nothing (interface, Requests that meet). ALIGN_x
  of release 1.1 has no such hole (design review, E3 and F4).
- The unpacker's assertion of its one-word rule samples on the clock while
  its reset is released. From a random start state with a link clock edge
  before the first reset, it can fire before reset has acted. Sign-off's
  bench and netlist runs are not affected, since the first starts from zero
  and the second has no assertions. The word FIFO's two assertions and the
  gearbox's one are disabled by a reset that is still unknown in a
  four-state simulation, and they fired before the resets were driven when
  the link A loss bench ran on the RTL in the four-state simulator.
- A lane relock while a writer writes drops the link's READY, but the writer
  goes on writing. Until that lane's next SR its bytes are descrambled out of
  step, and the restart cuts the line, so the reader's marker comparison
  normally starts a realignment before such a word is read. When the restart
  falls while every lane reads blanking, whole lines are lost and the later
  lines of the frame can match the other link's markers, so beats can carry
  bytes that were not sent until the frame ends. Output is exact again from
  the second frame after the relock, as after the other events. This case was
  worked through by hand and is not simulated.
- The protocol models do not include the aligner's group rule, and the
  message model cannot show the need for the half realignment's single try
  or its fall-back on words in the other half (Protocol model).
- Crosstalk is not analysed. The router's repair step had warned that
  switching neighbours could pull up to 49 reset tree nets by up to 0.78 of
  the supply. Stronger cluster drivers with repeaters every 200 um, and twice
  the spacing on every tree net (global routing then overflowed by 146
  tracks), did not change that. The cause was tree legs routed round the
  SRAM stacks at up to four times their length, and since the tree keeps off
  the stacks the warning no longer appears (runs/outline.rst, own check
  ``reset-wires``). The sign-off command computes no coupling noise or delay,
  and neither does any check here, so the reset nets' noise margin is
  estimated by the router only.
