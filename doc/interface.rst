Interface specification
=======================

Mridangam-PAUT receives 16 channels of 10-bit ultrasonic samples over a double data rate link, forms up to four
receive lines from a 16-element aperture, tracks back-wall echoes on each line and sends thickness records and an
8-bit envelope over an 8-bit output link. This document gives what you see at the pins and in the registers, with
the arithmetic exactly, so that you can verify the chip from it. The reference model in ``model/`` follows it bit for
bit. Times are in core clock cycles (``clk``, 8.70 ns) unless a unit is given.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 64

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115 MHz. It may run slower or stop. Below about 100 MHz a slot is longer than the link's frame
       period of 40 ns, so the link FIFO fills and drops beats
   * - ``rst_n``
     - in
     - 1
     - async
     - Chip reset, active low. Resets the core and link domains
   * - ``link_clk``
     - in
     - 1
     -
     - Forwarded link clock, 50 MHz, asynchronous to ``clk``
   * - ``link_data``
     - in
     - 40
     - ``link_clk``
     - Link data, sampled on both edges
   * - ``link_ctl``
     - in
     - 1
     - ``link_clk``
     - Start bit on the rising edge, kind bit on the falling edge
   * - ``trigger``
     - in
     - 1
     - async
     - Shot trigger. A rising edge requests a receive window
   * - ``mux_sel``
     - out
     - 6
     - ``clk``
     - First probe element of the aperture, for the external 16:64 multiplexer
   * - ``rx_active``
     - out
     - 1
     - ``clk``
     - High while a receive window is open
   * - ``out_clk``
     - out
     - 1
     - ``clk``/2
     - Forwarded output clock, 57.5 MHz
   * - ``out_data``
     - out
     - 8
     - ``out_clk``
     - Output byte. Scan outputs in test mode
   * - ``out_valid``
     - out
     - 1
     - ``out_clk``
     - ``out_data`` holds a byte of a packet
   * - ``out_start``
     - out
     - 1
     - ``out_clk``
     - ``out_data`` holds the first byte of a packet
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - ``tck``
     - JTAG test access port. ``trst_n`` resets the TAP alone
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - JTAG data out, changes on the falling edge of ``tck``. Driven low outside Shift-DR and Shift-IR. The pad has
       no high-impedance state
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode. Must be low in operation
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Must be low in operation

In test mode the eight scan chains enter on ``link_data[7:0]`` and leave on ``out_data[7:0]``. Every flip-flop
outside the JTAG TAP is on a chain.

Link input
----------

Beats
~~~~~

One link clock cycle carries one beat of 80 data bits. The rising edge of ``link_clk`` samples beat bits [39:0] from
``link_data`` and the start bit from ``link_ctl``. The following falling edge samples beat bits [79:40] and the kind
bit. A beat with the start bit set begins a frame (kind 0) or a packet (kind 1). Beats without the start bit continue
the current frame or packet, or are idle beats when nothing is in progress. Idle beats are ignored.

Frames
~~~~~~

A frame is two beats, the start beat and one continuation beat, and holds one sample of each of the 16 channels.
Channel ``c`` is beat bits ``[10c+9:10c]`` of the start beat for ``c`` below 8, and bits ``[10(c-8)+9:10(c-8)]`` of
the second beat for the others. Samples are two's complement, from -512 to 511. The front end sends one frame every
two link cycles (40 ns, 4.6 core cycles).

A frame start that is followed by another start beat instead of its continuation is a partial frame. It is discarded
and counted in the status word. A continuation beat that arrives when no frame or packet is open is an idle beat.

The core accepts at most one frame every four core cycles (one slot). While frames wait in the link FIFO, the core
accepts exactly one frame per slot.

Timing at the input pins
~~~~~~~~~~~~~~~~~~~~~~~~

``link_clk`` runs at 50 MHz, so its edges are 10 ns apart. The front end drives ``link_data`` and ``link_ctl`` from
each edge of ``link_clk``, and the next edge of the opposite polarity samples them. Each half-beat is therefore
launched by one edge and captured by the next.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Half-beat
     - Captured by
     - Launched by
   * - Bits [39:0] and the start bit
     - rising edge
     - the falling edge before it
   * - Bits [79:40] and the kind bit
     - falling edge
     - the rising edge before it

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Parameter at the pins, against each edge of ``link_clk``
     - Value
     - Constraint
   * - Earliest change after the launching edge
     - 1.0 ns
     - input delay, minimum
   * - Latest change after the launching edge
     - 4.5 ns
     - input delay, maximum
   * - Stable before the capturing edge (setup)
     - 5.5 ns
     -
   * - Stable after the capturing edge (hold)
     - 1.0 ns
     -

The inputs may change only from 1.0 ns to 4.5 ns after each edge, so they are stable from 4.5 ns after one edge
until 1.0 ns after the next.

Packets
~~~~~~~

A packet is a header beat followed by one to four payload beats. It carries configuration and focal laws.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - type
     - 0 register write, 1 element-law write, 2 line-law write. Other values are dropped and counted
   * - [10:8]
     - count
     - Number of 32-bit words minus one (1 to 8 words)
   * - [24:16]
     - address
     - Register number, or first law word address. Addresses increase by one per word, modulo 512

Payload beat ``i`` carries word ``2i`` in bits [31:0] (rising edge) and word ``2i+1`` in bits [71:40] (falling
edge). A packet of ``count+1`` words has ``ceil((count+1)/2)`` payload beats. Unused bits are ignored.

A packet is staged as it arrives and committed in the cycle after its last payload beat is read from the link FIFO.
It is dropped instead of committed, and counted, if any of the following holds:

* a receive window was open at any time from its header to its last beat (a window counts as open from the
  accepted trigger until ``rx_active`` falls),
* a start beat arrived before its last payload beat (the new start is then processed as usual),
* its type is not 0, 1 or 2 (such a packet is read to its last payload beat and counted once),
* a memory test was running or about to start (see `Memory test`_).

A packet whose header follows the last beat of a window's last frame with fewer than four idle beats between them may
be dropped (and counted) or committed.

A committed law packet writes its words into the law memory, one word per cycle. Every committed packet, of any
type, then reloads the zone 0 laws of the next shot (see `Focal laws`_). While the writes and the reload are in
progress, a trigger is refused. The reload ends at most 48 cycles after the last payload beat leaves the link FIFO, so
a trigger that reaches the pin 60 cycles (522 ns) or more after the last beat of a packet at the pins is never
refused for this reason.

Link FIFO
~~~~~~~~~

Beats cross into the core clock domain through a FIFO of eight entries of 82 bits (80 data bits, start and kind).
Every link cycle writes one beat, idle beats included, and the core side reads at most one beat per cycle. A beat is
written at the rising edge of ``link_clk`` that ends its link cycle, so the third rising edge after ``rst_n`` rises
writes an idle beat, and a link clock that stops after a falling edge writes that cycle's beat when it restarts.
When the FIFO is full, an arriving beat is dropped, and so are the following beats up to the next start beat. A
frame or packet that loses a continuation beat this way is discarded and counted as above. One whose start beat is
dropped is lost without a count. At the normal link rate the FIFO never fills, because the core reads a frame every
slot and the link delivers one every 4.6 cycles.

Configuration registers
-----------------------

Registers are written only by committed register packets (type 0), so they change only between receive windows. From
release 1.2 they can be read back through the TAP (see `Configuration read-back`_); release 1.0 cannot read them. A
write to a register number that is not listed has no effect. Every register resets to zero.

A window works with the registers as they were when its trigger was accepted, up to its status word. A register packet
can be committed after ``rx_active`` falls while the window's last frames are still in the pipeline, which takes up to
24 cycles (see `Latency`_). Its writes take effect from the next window. The line samples, envelope words and records
of the draining window follow the registers of its own trigger, so a line that the packet enables gives no envelope
byte and no record from that window's samples, and a line that it disables still gives both. A line enabled this way
starts its envelope and tracking at the first sample of the next window, with ``e[-1] = 0`` as in every window.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 64

   * - No.
     - Name
     - Bits
     - Function
   * - 0
     - CONTROL
     - [0] enable
     - A trigger is accepted only while enable is 1
   * - 1
     - ENABLES
     - [15:0] element, [19:16] line
     - Aperture element enables and line enables. Lines at or above ``NUM_LINES`` are never enabled
   * - 2
     - WINDOW
     - [4:0] zones, [14:8] quads
     - Zone count minus one (1 to 32 zones), and zone length in units of four frames. A zone length below 4 units is
       taken as 4 (16 frames). This holds for the reset value as well, so a WINDOW that was never written gives one
       zone of 16 frames, although it reads back as 0
   * - 3
     - APERTURE
     - [5:0] first, [13:8] last
     - First and last aperture start. Writing this register sets ``mux_sel`` to first
   * - 4
     - THRESHOLD
     - [17:0]
     - Echo threshold on the envelope
   * - 5
     - GATE
     - [13:0] start, [29:16] length
     - First tracking gate start (line sample number) and the length of every gate in line samples
   * - 6
     - BLANK
     - [13:0]
     - Gate offset after an echo, in line samples
   * - 7
     - ENVELOPE
     - [3:0] shift
     - Right shift applied to the envelope before it is clipped to 8 bits

Shots and receive windows
-------------------------

A rising edge on ``trigger`` passes a two-flop synchronizer. The synchronized edge is accepted if all of the
following hold, and is otherwise refused and counted:

* CONTROL.enable is 1,
* the focal laws are valid (written by a committed law packet since the last reset or memory test),
* no window is open,
* no zone 0 load or packet commit is pending or in progress,
* no memory test is running or about to start,
* the output buffer holds fewer than 256 words (see `Output link`_).

After an accepted trigger, the next frame that the core accepts is frame 0 of the window, and ``rx_active`` rises in
the cycle after it is accepted. The window holds ``W = zones x quads x 4`` frames. Frame ``n`` of the window is line
sample ``n``. ``rx_active`` falls in the cycle after frame ``W-1`` is accepted. Frames accepted outside a window are
discarded. A trigger pulse must be high for at least two core cycles and low for at least two between pulses.

``mux_sel`` holds the first element of the aperture. It changes only while ``rx_active`` is low: in the cycle after
the window closes it steps to the next start (first after last, else one up, modulo 64), and a committed APERTURE write sets it
to first. Aperture start ``s`` of a window is ``mux_sel mod 16`` at the trigger.

Aperture order
~~~~~~~~~~~~~~

Probe element ``e`` lands on channel ``e mod 16``. Aperture element ``a`` (0 to 15) of a window with aperture start
``s`` is channel ``(a + s) mod 16``. Element laws, enables and sub-apertures are in aperture order. Sub-aperture ``k``
holds aperture elements ``4k`` to ``4k+3``.

Focal laws
~~~~~~~~~~

The window is divided into zones of ``quads x 4`` frames. Zone ``z`` holds line samples ``z x quads x 4`` to
``(z+1) x quads x 4 - 1``. Each zone has its own laws, stored in two memories of 512 words.

.. list-table:: Element law word, address ``16z + a``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - delay
     - Integer delay ``d`` in samples, 1 to 127. A value of 0 is taken as 1
   * - [9:7]
     - fraction
     - Fractional delay ``f`` in eighths of a sample
   * - [21:10]
     - weight
     - Element weight ``w``, two's complement, -2048 to 2047

.. list-table:: Line law word, address ``16z + 4l + k``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - delay
     - Coarse delay ``c`` of sub-aperture ``k`` for line ``l``, 1 to 255. A value of 0 is taken as 1
   * - [19:8]
     - weight
     - Line weight ``v``, two's complement, -2048 to 2047

Other bits are ignored. The core holds two banks of law registers. While zone ``z`` is processed, the other bank is
loaded with the laws of the next zone, or of zone 0 of the next shot during the last zone. Only the words of enabled
elements and enabled lines are read. The load starts after the last frame of the bank's previous zone has left the
line former, so every line sample is formed with the laws of its own zone in every stage. A committed packet also
reloads zone 0 of the next shot.

Beamforming arithmetic
~~~~~~~~~~~~~~~~~~~~~~

Let ``x_a[n]`` be the sample of aperture element ``a`` in frame ``n`` of the window, taken as 0 for ``n < 0`` and for
a disabled element. All laws below are those of the zone of line sample ``n``. Shifts are arithmetic (towards minus
infinity).

Interpolation, for element ``a`` with delay ``d`` and fraction ``f``::

    p_a[n] = (8 - f) * x_a[n - d] + f * x_a[n - d - 1]          (13 bits, signed)

Sub-aperture sum ``k``, zero when no element of sub-aperture ``k`` is enabled::

    S_k[n] = (p_4k[n]*w_4k + p_4k+1[n]*w_4k+1 + p_4k+2[n]*w_4k+2 + p_4k+3[n]*w_4k+3) >> 11     (16 bits, signed)

Line ``l`` with coarse delays ``c_k`` and weights ``v_k``, where ``S_k[m]`` is 0 for ``m < 0``::

    y_l[n] = (S_0[n - c_0]*v_0 + S_1[n - c_1]*v_1 + S_2[n - c_2]*v_2 + S_3[n - c_3]*v_3) >> 11     (18 bits, signed)

The sum ``S_k[n - c]`` uses the element laws of the zone of ``n - c``, the zone in which it was formed. A disabled
line produces no samples. The results always fit their widths, so no saturation is needed.

Echo tracking
~~~~~~~~~~~~~

Each enabled line follows its envelope::

    e[n] = max(|y[n]|, e[n-1] - (e[n-1] >> 3)),   e[-1] = 0         (18 bits, unsigned)

The first tracking gate covers line samples ``start`` to ``start + length - 1``. The first sample in an open gate
with ``e[n] >= THRESHOLD`` is an echo, at time ``t``. It closes the gate, and the next gate covers ``t + b`` to
``t + b + length - 1``, where ``b`` is BLANK, or 1 if BLANK is 0. Tracking stops when a gate closes without an echo, after the fourth echo, or at the end of
the window. With echoes at ``t_0`` to ``t_k``, the record reports ``t_0``, the number of intervals ``k`` (0 to 3) and
the span ``t_k - t_0``. The wall thickness is the span divided by ``k``, times half the sound velocity, times the 40 ns
sample period. When no echo was found, ``k``, ``t_0`` and the span are zero, and the line field still holds the
line. A gate that reaches past the window ends with it.

The 8-bit envelope is decimated by four. Envelope value ``m`` of line ``l`` is
``min(255, e[4m+3] >> shift)``.

Output link
-----------

Packets
~~~~~~~

Each window produces one packet of 32-bit words, sent least significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Content
   * - header
     - [31:28] 0xA, [27:22] ``mux_sel`` of the window, [21:18] line enables, [17:16] 0, [15:0] number of words that
       follow
   * - envelope ``m``
     - One per four line samples (``zones x quads`` words). Byte ``l`` is envelope value ``m`` of line ``l``, or 0
       for a disabled line
   * - record ``l``
     - One per enabled line, in line order. [31:30] line, [29:28] intervals ``k``, [27:14] ``t_0``, [13:0] span
   * - status
     - [31:24] dropped packets, [23:16] refused triggers, [15:8] discarded partial frames, [7:0] lost output words.
       Each count is the number since the previous status word, and holds at 255

The header is written two cycles after frame 0 is accepted, or after the status word of the previous window if that is later,
so packets never interleave. The records and the status word are written after the last line sample. The
words pass through a buffer of 512 words, from which the output link reads one word every 8 cycles while the buffer
holds one.

A trigger is refused while the buffer holds 256 words or more. The level counts the words in the buffer memory. It is
0 to 3 words below the number of words written and not yet begun at ``out_data``, because up to two words wait
outside the memory for the output link, and the link holds the next word for up to one ``out_clk`` period before
its first byte. At the front end's rate of one frame per 40 ns, only the shortest windows with four lines write
faster than the link reads. Windows of 16 frames back to back write 10 words in every 74 to 78 cycles, which take 80
cycles to send, so once the level reaches 256 some of their triggers are refused.

With this rule no window can fill the buffer. Frames are accepted at most once per slot, so envelope words are written
at most once per 16 cycles, also where one window ends and the next begins, since the next window's first envelope word
needs four of its own frames. Envelope words alone therefore cannot build up in the buffer. Between one accepted trigger
and the next, the other words written are at most the records and status word of the previous window, which can follow
the trigger, the new window's header, and its own records and status word. That is ``2L + 3`` words for ``L`` enabled
lines, 11 with four. The level is below 256 when a trigger is accepted, so it stays below 256 + 11 words plus the few
words by which the link's reads can trail the writes, under 300. The buffer therefore never fills in operation, no word
is lost, and the status word's count of lost words stays 0.

Timing at the pins
~~~~~~~~~~~~~~~~~~

``out_clk`` is the core clock divided by two. ``out_data``, ``out_valid`` and ``out_start`` change with the rising
edge of ``out_clk`` and are held for one ``out_clk`` period, so the receiver samples them on the next rising edge of
``out_clk``. ``out_valid`` is high for every byte of a packet, and the bytes of a packet follow each other without a
gap unless the buffer runs empty. ``out_start`` is high with the first byte of the header. When there is nothing to
send, ``out_valid`` and ``out_start`` are low and ``out_data`` is zero.

``rx_active`` changes with a rising edge of ``clk`` and holds each level for at least two core cycles. It is valid
at its pin 30% of a core period before the second rising edge of ``clk`` after the change, and it is a level for the
board to read through a synchronizer.

Latency
~~~~~~~

Line sample ``n`` is formed exactly 20 cycles after the core accepts frame ``n``, which meets the bound of 24 cycles
beyond the programmed delays. Envelope word ``m`` is written into the output buffer 4 cycles after line sample
``4m+3`` is formed. When the buffer is empty and the output link idle, the first byte of a word written in cycle
``t`` appears at the pins on the ``out_clk`` rising edge in cycle ``t+4`` or ``t+5``.

Memory test
-----------

The JTAG TAP starts the memory test (MBIST) of the 11 SRAMs and reads its result.

.. list-table:: TAP instructions (4-bit instruction register, captures 0b0001)
   :header-rows: 1
   :widths: 12 16 12 60

   * - Code
     - Name
     - DR bits
     - Function
   * - 0x1
     - IDCODE
     - 32
     - Reads 0x10C2B001 (release 1.4: 0x30C2A001, releases 1.2 and 1.3: 0x20C2A001, release 1.0: 0x10C2A001).
       Selected after a TAP reset
   * - 0x8
     - MBIST_CTRL
     - 12
     - [0] request, [11:1] SRAM select. Update sets the request and select. Capture loads the request and select
       in force
   * - 0x9
     - MBIST_STATUS
     - 14
     - [0] busy, [1] done, [2] fail, [13:3] fail of each SRAM. Capture only. The bits reach the TAP through
       two-flop synchronizers on ``tck`` (done through three), which ``trst_n`` clears, so a capture shows the state
       of two ``tck`` rising edges earlier (three for done). One capture at the end of a run can read busy and done
       both low
   * - 0xA
     - CONFIG_READ
     - 34
     - Configuration read-back, from release 1.2 (in release 1.0 this code selects BYPASS). See
       `Configuration read-back`_
   * - 0xF
     - BYPASS
     - 1
     - Bypass. Every other code also selects BYPASS

IDCODE's bits 27 to 0 hold the part number, the manufacturer field 0x000 and bit 0 high. The part number is 0x0C2A
for releases 1.0 to 1.4 and 0x0C2B for release 2.0, the derivative with other memories and new base layers
(:doc:`derivative`). The RTL reads 0x10C2B001 from the start of release 2.0's work, before its delay lanes change.
Bits 31 to 28 hold the version, which tells apart parts that a tester or the instrument's software must treat
differently: 1 for release 1.0, 2 for releases 1.2 and 1.3, which share their function, and 3 for release 1.4, the
first revision made in metal alone on release 1.3's base layers. Each later metal revision raises the version by
one. Release 2.0 starts its part number at version 1.

SRAM select and fail bits are in this order: 0 to 3 the delay memories D0 to D3, 4 to 7 the line memories L0 to L3,
8 the element-law memory C0, 9 the line-law memory C1, 10 the output buffer O0.

The request is a level. A run starts on its rising edge, seen in the core clock domain. ``trst_n`` clears the
request, and neither reset alone can start a run, whatever the request's level. The select word must not change while
the request is high. A run first waits until the core is idle: no window open, no packet in progress or committing,
no frame in the datapath, the output buffer empty and the output link idle. Frames outside a window are discarded and
do not delay a run. From the cycle in which the core is found idle, triggers are refused and packets dropped until the
run has ended. The run tests each selected SRAM with a March C- algorithm (up w0, up r0 w1, up r1 w0, down r0 w1, down
r1 w0, up r0), one pass for each macro type at that type's own depth and width (release 2.0's passes, with its
two-port 256x32 delay memories, are listed in :doc:`derivative`). A run takes the same time whatever the select, and
done rises 12,806 cycles after the cycle in which the core is found idle, 12,800 of them for the March C- operations.
With no SRAM selected it ends with done and no fail. The functional enables of every SRAM are low in the cycle
before and the cycle after its BIST enable changes. After the run the output buffer is empty, the focal laws are
invalid, and triggers are refused until a law packet is committed. A run keeps the status word's counts. done and fail
hold until the next run starts, or until ``rst_n`` resets the core domain, which holds the controller.

A rising edge of the request that reaches the core clock domain while a run is in progress (busy high) is ignored.
That run keeps the select word that it took at its start and reports on those SRAMs alone, and no second run follows.

Configuration read-back
-----------------------

From release 1.2 the eight configuration registers can be read through the TAP with the CONFIG_READ instruction.
Each scan of its data register asks for one register and returns the answer to the scan before it. Releases 1.2,
1.3 and 1.4 carry the read-back that release 1.2 added to release 1.0's layout, and release 2.0 has it in its RTL
from the start. Release 1.0 has none.

.. list-table:: CONFIG_READ data register (34 bits, bit 0 is shifted out first)
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Name
     - Function
   * - [2:0]
     - number
     - Shifted in: the register asked for, taken at Update-DR. Captured: the number of the register in ``value``
   * - [3]
     - ready
     - Captured: 1 when the core's acknowledge equals the request bit, normally once the latest request is answered
   * - [33:4]
     - value
     - Captured: the register's 30 bits, at the bit positions of its register packet word

A scan that shifts in number ``k`` requests register ``k`` at its Update-DR. The core copies the register into a
snapshot, with its number, and then acknowledges. A later Capture-DR of CONFIG_READ loads the snapshot's number, ready
and value. While ready is 0 the number and value are captured as 0, and you capture again. When ready is 1, the value
always belongs to the register whose number is captured with it, so you compare that number with the one you asked
for.

The value is the committed register as stored. A WINDOW quads field written below 4 reads as 4. Bits that the
register does not store read as 0, so ENABLES returns line enables only for lines below ``NUM_LINES`` (all four
line bits at ``NUM_LINES`` = 4, and nothing at bit 20 or above). A register packet committed while a window drains
is read back at once, although the draining window still uses the registers of its own trigger.

To read registers ``k0, k1, ...``, select CONFIG_READ and run one DR scan for each register, with one more at the
end: each scan shifts in the next number and shifts out the answer to the number before. With ``clk`` at 115 MHz and
``tck`` at 20 MHz or slower, ready is always 1 when the Capture-DR comes at least three ``tck`` cycles after the
Update-DR, as in Update-DR, Run-Test/Idle, Select-DR-Scan, Capture-DR. With two cycles (Update-DR, Select-DR-Scan,
Capture-DR) the request has not been answered yet, and ready reads 0 whenever the request before it was answered.

The request is a bit that each Update-DR of CONFIG_READ flips and that a TAP reset clears. The core answers by
copying it into its acknowledge, and ready is 1 while the acknowledge, as the TAP sees it, equals the request bit.
The request crosses to the core clock through a two-flop synchronizer, and the acknowledge returns through another.
The core answers within four ``clk`` cycles of the Update-DR, and the TAP sees the acknowledge two ``tck`` rising
edges later. In scan shift and capture the read-back has no function. A memory test keeps the registers, and
read-back works while it runs.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` low
     - Resets the core and link domains: registers to zero, laws invalid, no window, FIFO empty on both sides, output
       link idle, ``mux_sel`` zero, counts zero, MBIST done and fail cleared. The TAP and the MBIST request are not
       affected, and no memory test starts at its release. SRAM contents are kept but not trusted: laws must be written again.
       From release 1.2 it also clears the read-back snapshot (number 0, value 0) and the core's acknowledge, and
       the core takes no snapshot while it is in reset. The TAP keeps its request bit (see `Configuration
       read-back`_), and sees the cleared acknowledge from the third ``tck`` rising edge after ``rst_n`` falls.
       From then on, if that bit is 1, ready reads 0 until the core has left reset and answered the last request,
       with its number and the register's reset value. If it is 0, ready reads 1 with number 0 and value 0,
       register 0's reset value, and a request for another register made before or during the reset is not
       answered, which the captured number shows. A Capture-DR at the first or second ``tck`` rising edge after
       ``rst_n`` falls can still show ready as it was. After a core reset, make a new request and check the captured
       number
   * - ``trst_n`` low, or the TAP's Test-Logic-Reset state
     - Resets the TAP alone and clears the MBIST request. A run in progress completes. The core is not affected.
       From release 1.2 it also clears the read-back request and number, which the core takes as a request for
       register 0 if its acknowledge was set. The first CONFIG_READ capture after the reset then returns ready 1,
       with register 0 or with the snapshot of the last request answered before the reset
   * - Release
     - Each domain leaves reset through its own two-flop synchronizer. The link FIFO write side accepts beats from the
       third ``link_clk`` rising edge after ``rst_n`` rises, and the read side from the third ``clk`` edge

While a domain is in reset, its port accepts nothing: link beats are dropped, triggers are ignored, the output link
sends nothing and the TAP ignores ``tms``. The first beat or trigger after release is handled as usual. A trigger
that is already high when the core leaves reset counts as a rising edge.

Both resets act asynchronously and need no clock. While ``rst_n`` is low, with the clocks running or stopped,
``rx_active`` is low, ``mux_sel`` is zero, ``out_valid`` and ``out_start`` are low and ``out_data`` is zero. If
``rst_n`` rises while a clock is stopped, its domain stays in reset until that clock restarts, and then leaves it on
the third edge as the table says. In test mode the synchronizers are bypassed, so the core leaves reset as ``rst_n``
rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Trigger while a packet is arriving
     - The trigger is accepted if the conditions above hold. The window opens, and the packet is dropped and counted
   * - Trigger during a packet commit or zone 0 reload
     - Refused and counted
   * - Trigger during a window, or in the cycle a window closes
     - Refused and counted
   * - Trigger while the output buffer holds 256 words or more
     - Refused and counted, whether or not a window is draining (see `Output link`_)
   * - Register packet committed while a window drains
     - Takes effect from the next window. The draining window's envelope words and records follow the registers of
       its own trigger (see `Configuration registers`_)
   * - Zone change and law load
     - The load of a bank starts only after the last frame of the bank's previous zone has left the line former. A
       zone shorter than 16 frames is not possible
   * - Law packet commit and zone 0 reload
     - Serialized on the single-port law memories: the commit writes first, then the reload reads
   * - Read and write of one delay or line memory word
     - Cannot happen. The smallest delays (1 sample, 1 sample) read a word written one slot earlier
   * - Output buffer full
     - Cannot happen in operation, because of the trigger rule above (see `Output link`_)
   * - Link FIFO full
     - The beat is dropped. Its frame or packet is discarded and counted
   * - MBIST request during traffic
     - The run waits for the core to be idle. Triggers and packets arriving while it waits are accepted as usual
       until the idle cycle
   * - MBIST request and trigger in the same cycle
     - The trigger is taken first if its synchronized edge arrives in or before the idle cycle
   * - Configuration read during a register packet commit
     - The snapshot takes the register as it stands in the core cycle of the answer: its old value before the
       commit writes it and its new value after. Either way the value is whole, with ready 1 only after the snapshot
       is taken
   * - Configuration read during a window or its drain
     - Answered as usual. The value is the committed register, which after a commit in the drain differs from the
       copy that the draining window uses
   * - Configuration read during a memory test
     - Answered as usual. The memory test keeps the registers
