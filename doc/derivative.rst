Release 2.0 derivative
======================

Release 2.0 is a low-power derivative of Mridangam-PAUT for the battery-powered instrument. Release 1.4 draws
47.7 mW of core and SRAM power at full load at the slow corner (57.4 mW at typical), taken over the whole workload run, and the largest single saving
found for it lies in the delay lanes. When each delay memory word holds two new samples of one element instead of a
sample and its predecessor, every sample is written once and every word is read once, which halves the lanes' SRAM
accesses. The fourth attempt on the partial load (run record "Partial load on the workload's schedule", section
"Fourth attempt: the release 1.1 power plan, estimated") priced this at about 10.2 mW of the full load and 5.1 mW of
the partial load at slow, with the two-port 512x32's energies. With 64 words per element, a lane's four elements fill
256 words, which is the kit's two-port 256x32, and that macro is smaller and cheaper per access.

.. list-table:: Delay memory macros, from the kit's LEF and Liberty
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 2P 256x32
     - 2P 512x32
     - Ratio
   * - Size
     - 702.83 x 136.97 um
     - 685.49 x 219.77 um
     -
   * - Area
     - 0.0963 mm²
     - 0.1507 mm²
     - 0.64
   * - Write energy, typical (1.20 V, 25 C)
     - 33.45 pJ
     - 42.32 pJ
     - 0.79
   * - Read energy, typical
     - 26.01 pJ
     - 36.01 pJ
     - 0.72
   * - Write energy, slow (1.08 V, 125 C)
     - 28.01 pJ
     - 35.05 pJ
     - 0.80
   * - Read energy, slow
     - 21.95 pJ
     - 29.17 pJ
     - 0.75
   * - Write energy, fast (1.32 V, -55 C)
     - 41.26 pJ
     - 54.86 pJ
     - 0.75
   * - Read energy, fast
     - 34.03 pJ
     - 45.36 pJ
     - 0.75

The energies are the Liberty's internal power on the clock pin of the accessing port (``A_MEN & A_WEN & !A_REN``
for a write, ``B_MEN & !B_WEN & B_REN`` for a read). Power figures priced with them are estimates, since they rest
on the kit's SRAM models.

Release 2.0 is therefore a derivative with other memories and lower power. It is a new full mask set on the same
die, with the same pads and pin order, and it keeps the function of release 1.4 at the ports. Besides the new delay
lanes it makes three power changes: clock gates per channel field on the link side, the partial load's excess
removed at its cause, and one more gate at the clock root.

Function at the ports
---------------------

The ports, registers, packets, latency and throughput are those of release 1.4, as :doc:`interface` specifies them,
configuration read-back included. Line sample ``n`` is formed exactly 20 cycles after the core accepts frame ``n``,
and the core accepts one frame per four-cycle slot. The reference model and the testbench's cases therefore apply to
the derivative unchanged. Releases 1.2 and 1.4 were made as patches on copies of the sources, and release 2.0 carries
both in ``rtl/`` and ``tb/``.

IDCODE reads 0x10C2B001: part number 0x0C2B and version 1. A new part number is needed because the die, its memories
and its memory test program differ from release 1.4's, and a tester must not take one for the other.

Delay lanes
-----------

Each lane holds the four aperture elements of one sub-aperture, as in release 1.4, and handles its element ``k`` (0
to 3) in cycle ``k`` of the slot. What changes is how the samples are stored and read. Below, ``x[j]`` is the sample
of one element in frame ``j`` of the window, ``d`` is the element's integer delay in the zone of frame ``n``, and the
interpolation of frame ``n`` needs the pair ``(x[n-d-1], x[n-d])``. The read index of frame ``n`` is
``i = n - d - 1``, the index of the pair's older sample.

A law register stores a delay field of 0 as 1 when a zone load writes it, which is how the delay of 0 that
:doc:`interface` takes as 1 is handled. Every rule below, the scheduler's included, therefore sees ``d`` from 1 to
127. Taken as 0, the delay would make an odd frame read a word that port A writes later in the same frame.

Memory layout
~~~~~~~~~~~~~

Word ``m`` of an element holds ``x[2m]`` and ``x[2m+1]``. Each element owns 64 words, a quarter of the lane's
two-port 256x32, so the memory keeps 128 samples of each element, as the largest delay with a nonzero fraction needs.

.. list-table:: Delay memory word and address
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Content
   * - Data [9:0]
     - ``x[2m]``, the even sample
   * - Data [25:16]
     - ``x[2m+1]``, the odd sample
   * - Data [15:10], [31:26]
     - Zero
   * - Address [7:6]
     - Element ``k`` of the lane
   * - Address [5:0]
     - ``m mod 64``, which is bits [6:1] of the sample's frame index

Every lane keeps three registers for each of its elements:

* a holding register of 10 bits, which keeps ``x[2m]`` until ``x[2m+1]`` arrives,
* a held word of 20 bits, the last word read for the element's own pair,
* a prefetch register of 10 bits, the odd sample of a word fetched ahead of a zone change.

Writes
~~~~~~

In an even frame the sample goes into the element's holding register and nothing is written. In an odd frame
``2m+1`` the holding register and the new sample form word ``m``, which port A writes. An enabled element therefore
writes one word every two frames, and a disabled element writes nothing.

Reads
~~~~~

For its own pair an element reads only the word that holds ``x[n-d]``, at most once in a frame, and only in the
frames that the rules below name. The pair lies in one word when ``i`` is even. When ``i`` is odd it spans two words,
and ``x[i]`` comes from the held word, which the element read for an earlier pair.

* In a zone's steady run, with ``d`` of 2 or more, the element reads the word of ``x[n-d]`` in the frame in which
  ``x[n-d]`` is that word's even sample (``i`` odd). In the next frame both samples of the pair lie in the held word.
* With a delay of one sample the word of ``x[n-1]`` is being written in frame ``n`` when ``n`` is odd. The element
  then takes ``x[n-1]`` from its holding register and reads the word in the next frame, one slot after it was
  written.
* In the first frame of a zone other than zone 0, the element reads the word of ``x[n-d]`` whatever it holds, and
  takes the older sample of a pair that spans two words from its prefetch register (see `Zone changes`_).
* No word before the window's first word is ever read, and ``x[-1]`` is zero. While ``n < d`` nothing is read and
  the weight is forced to zero, as in release 1.4.
* A disabled element reads nothing, and its pair is zero (see `Disabled elements and stopped lanes`_).

.. list-table:: Sources of the pair, chosen in the select stage
   :header-rows: 1
   :widths: 30 22 24 24

   * - Case
     - Port B read in the frame
     - ``x[i]``
     - ``x[i+1]``
   * - Element disabled in the window, any ``i``
     - none
     - zero
     - zero
   * - ``i < -1`` (``n < d``)
     - none
     - zero
     - zero
   * - ``i = -1``, ``d`` of 2 or more
     - word 0
     - zero
     - read word, even sample
   * - ``i = -1``, ``d = 1`` (frame 1)
     - none
     - zero
     - holding register
   * - ``i`` odd, ``d`` of 2 or more
     - word ``(i+1)/2``
     - held word, odd sample
     - read word, even sample
   * - ``i`` even, ``d`` of 2 or more
     - none
     - held word, even sample
     - held word, odd sample
   * - ``i`` odd, ``d = 1``
     - none
     - held word, odd sample
     - holding register
   * - ``i`` even, ``d = 1``
     - word ``i/2``
     - read word, even sample
     - read word, odd sample
   * - First frame of a zone, ``i`` even
     - word ``i/2``
     - read word, even sample
     - read word, odd sample
   * - First frame of a zone, ``i`` odd
     - word ``(i+1)/2``
     - prefetch register
     - read word, even sample
   * - First frame of a zone, ``i = -1``
     - word 0
     - zero
     - read word, even sample

For an enabled element in the first frame of a zone other than zone 0, the last three rows take the place of the
others for ``i`` of -1 or more. The held word takes every word that port B reads for the element's own pair, and
prefetch reads go to the prefetch register alone.

Slot schedule
~~~~~~~~~~~~~

The read address does not depend on the sample, only on the frame index and the delay, so the lane forms it one
cycle earlier than release 1.4 did, beside the crossbar's selection. The cycle gained holds the select stage, and the
latency stays 20 cycles. The table gives the cycles after the acceptance of a frame (cycle 0).

.. list-table:: Cycles of one frame in a lane
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Step
     - Element 0
     - Element 1
     - Element 2
     - Element 3
   * - Crossbar frame register
     - 0
     - 0
     - 0
     - 0
   * - Crossbar selection. Port-B address formed, delays read from the law registers
     - 1
     - 2
     - 3
     - 4
   * - Port B read. Sample into the holding register (even frame) or the write register (odd frame)
     - 2
     - 3
     - 4
     - 5
   * - Read data registered at the macro. Port A write (odd frame)
     - 3
     - 4
     - 5
     - 6
   * - Select. Pair register, held word and prefetch register loaded
     - 4
     - 5
     - 6
     - 7
   * - Interpolation, weight selected
     - 5
     - 6
     - 7
     - 8
   * - Weight multiply, partial products
     - 6
     - 7
     - 8
     - 9
   * - Product added into the sub-aperture sum
     - 7
     - 8
     - 9
     - 10

The sum is registered in cycle 11. Since a slot starts every four cycles, port B serves element ``k`` in slot cycle
``(2 + k) mod 4`` and port A serves it one cycle later. In every cycle the two ports therefore address different
elements, whose words lie in different quarters of the macro, so no word is read in the cycle in which it is
written, whatever the delays. The macro has no collision logic and relies on this. A word written in frame ``n`` is
read in frame ``n+1`` at the earliest, three cycles after its write.

Each element has one port-B cycle in each slot. A lane therefore never makes more than four reads in a slot, provided
that no element needs two reads in one frame, which the prefetch below ensures. In a zone's steady run an element
reads once every two frames, so a lane with all elements enabled makes two reads per slot. Each zone change adds at
most one read per element (see `Zone changes`_). At the minimum zone length of 16 frames an element therefore makes
at most nine reads in a zone, and a lane at most 2.25 reads per slot over a window. With a random delay for every
element in every 16-frame zone, a lane averages 2.16 reads per slot.

.. list-table:: Delay memory accesses per slot
   :header-rows: 1
   :widths: 28 24 24 24

   * - Memory
     - Writes on port A
     - Reads on port B
     - Release 1.4
   * - Delay D0 to D3 (2P 256x32)
     - 4 in odd frames, none in even frames
     - at most 4, and 2 to 2.25 on average
     - 4 writes and 4 reads in every slot

The oldest sample that a frame needs is ``x[n-128]`` (delay 127 with a nonzero fraction). Its word shares its
address with the word of ``x[n]``. When ``n`` is even that word is written in frame ``n+1``, after the read. When
``n`` is odd it is written in frame ``n``, and ``x[n-128]`` is then the odd sample of the held word, read in an
earlier frame.

Zone changes
~~~~~~~~~~~~

At a zone change the integer delay can jump anywhere from 1 to 127. The first frame ``n0`` of the new zone can then
need two words that the element does not hold, and one of them may have been written only in frame ``n0-1``, so it
cannot be read earlier. A port-B scheduler in each lane fetches the other word ahead. Shot control marks the last
two frames of a zone that another zone of the same window follows, and the first frame of every zone but zone 0.
The marks travel with the frame like its bank bit.

In the last two frames of such a zone, frames ``n0-2`` and ``n0-1``, the scheduler reads each element's integer
delay ``d'`` for the next zone from the other bank, in the element's address cycle (cycle ``1+k``). If the pair of
frame ``n0`` spans two words (``i' = n0 - d' - 1`` odd and at least 1, which is the case for an even ``d'`` up to
``n0 - 2``), the element's port-B cycle in the first of the two frames that has no read of its own reads the word of
``x[i']``, and its odd sample goes into the prefetch register. In frame ``n0`` the element reads the word of
``x[n0-d']``. These reads are made even when the word is already held, which keeps the scheduler free of word
comparisons. Counted against the steady runs of the two zones, the prefetch and the read of frame ``n0`` together
cost each element at most one read at a zone change. With an even ``d'`` the extra read is the prefetch, since a
steady run would read in frame ``n0`` too. With an odd ``d'`` of 3 or more it is the read in frame ``n0``, and with
``d'`` of 1 there is none.

No element ever needs two port-B cycles in one frame:

* Of frames ``n0-2`` and ``n0-1`` at most one carries a read of the old zone, because the element's read index moves
  by one per frame and it reads at most every second frame. The other frame's cycle is free.
* The word of ``x[i']`` is needed only when ``d'`` is even and at least 2. It holds ``x[i'-1]`` and ``x[i']`` and was
  written in frame ``i'``, which is at most ``n0-3``. It can be read in either of the two frames.
* Frame ``n0`` is even, so it writes nothing. Its one read, the word of ``x[n0-d']``, follows the last write of that
  word by at least a slot.

The rules need an even ``n0``. At an odd start (delay 3, then delay 1 from frame 17), the first frame would read
word 8 in cycle ``2+k``, one cycle before port A writes it in the same frame. Every zone starts at a multiple of four
frames, because the zone length is set in units of four frames (the WINDOW register's quads field in
:doc:`interface`, section Configuration registers), so ``n0`` is always even.

Without the prefetch a lane can need eight reads in one slot. With every element of lane 0 at delay 5 in zone 11 and
at delay 2 in zone 12 of 16-frame zones, frame 191 reads a word for each element and frame 192 needs words 94 and
95 of each, since the elements hold word 93. Word 95 is written in frame 191. The scheduler fills all twelve port-B
cycles of frames 190 to 192, with no cycle to spare.

.. list-table:: Lane 0, every element at delay 5 in zone 11 and at delay 2 in zone 12
   :header-rows: 1
   :widths: 10 22 18 50

   * - Frame
     - Reads needed without prefetch
     - Reads made
     - Words read, for each element
   * - 189
     - 4
     - 4
     - Word 92, steady run
   * - 190
     - 0
     - 4
     - Word 94, prefetched for frame 192, ``x[189]`` into the prefetch register
   * - 191
     - 4
     - 4
     - Word 93, steady run. Port A writes word 95
   * - 192
     - 8
     - 4
     - Word 95, written in frame 191. ``x[189]`` from the prefetch register
   * - 193
     - 0
     - 0
     - None, the pair ``(x[190], x[191])`` lies in the held word 95

Zones and law banks
~~~~~~~~~~~~~~~~~~~

The scheduler reads the next zone's delays in frame ``n0-2``, nine cycles before release 1.4's lanes read them at
back-to-back frames, so the element laws of a zone must be in their bank earlier than before. A bank's element laws
are free once the last frame of the bank's previous zone has left the lanes, which take that frame's last element
law, the weight of element 3, in cycle 8 after its acceptance. Its line laws are free once the frame has left the
line former, 20 cycles after acceptance. The load of the next zone keeps release 1.4's start, with the acceptance of a
zone's seventh frame, and reads the element words before the line words, so it meets both conditions and the
scheduler's need. The minimum zone length stays 16 frames.

.. list-table:: Law timing at 16-frame zones with frames back to back, cycles after zone z's first frame is accepted
   :header-rows: 1
   :widths: 80 20

   * - Event
     - Cycle
   * - Last frame of zone z-1 accepted
     - -4
   * - Its last element law used (weight of element 3)
     - 4
   * - It leaves the line former, its last line law used
     - 16
   * - Seventh frame of zone z accepted, the load of zone z+1 into the other bank starts
     - 24
   * - First word of the load on the law bus
     - 28
   * - Last element word (16 enabled elements) written into its lane
     - 43
   * - Scheduler reads zone z+1's delays (frame 14 of zone z, element 0)
     - 57
   * - Last line word on the law bus
     - 59
   * - First frame of zone z+1 accepted
     - 64

The element laws of zone z+1 are in the lanes 13 cycles before the scheduler first reads them. Gaps between frames
only widen the margins, since the load starts from an accepted frame. In the last zone of a window nothing is
prefetched, and the other bank takes zone 0 of the next shot as in release 1.4.

A zone load writes the law registers of enabled elements and enabled lines alone, by the ENABLES register as
committed at the time of the load. Inside a window that register holds the window's own enables, because no packet
is committed while a window is open. Zone 0 of the next shot is loaded in the window's last zone and loaded again
after every committed packet of any type, as :doc:`interface` requires in section Focal laws. The reload therefore
runs under the enables of the shot that it serves, and a lane or line that a packet enables has its zone 0 laws
before a trigger can be accepted. The reload writes an enabled element's law registers even when its lane is stopped
for the window whose last frames are still draining, because the stopped-lane rule (see `Disabled elements and
stopped lanes`_) does not cover law registers.

Window start
~~~~~~~~~~~~

The memory holds the previous window's samples, or the memory test's patterns after a test, in every word that the
new window has not yet written. Release 1.4 kept them out by writing zero as the older sample of frame 0's word.
Here a word holds two new samples, and a pair at ``i = -1`` or ``i`` odd takes its older sample from outside the
word, so the lane keeps them out in two ways:

* frame 0 of a window clears the held word and the prefetch register of every element in a running lane, and loads
  every holding register (``x[0]``, or zero for a disabled element),
* no word before the window's first word is read. ``x[-1]`` comes out of the select as zero, for the window's first
  pair and for a zone change that puts ``i'`` at -1.

Without these, an element at delay 4 with a fraction of 4/8 would take ``x[-1]`` in frame 4 from word -1 (address
63 of the element's quarter), and half of its weight would apply to a sample of the previous shot in every window.

Disabled elements and stopped lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes and the line former work from the window's element and line enables, which they take with frame 0 and keep
until the window's last frame has left the line former. A register packet committed while the window drains
therefore changes nothing for the window's own frames.

A disabled element of a running lane writes nothing and makes no port-B read, neither for its own pair nor as a
prefetch. The select stage forces its pair to zero in every frame of the window, whatever its law holds, so it adds
nothing to the sum, as ``x_a = 0`` for a disabled element requires (:doc:`interface`, section Beamforming
arithmetic). Its holding register, held word and prefetch register load nothing after frame 0. The zero is needed
because the element's quarter of the memory still holds an earlier window's words, which the element no longer
overwrites. At delay 4 its read rules would read address 64 in frame 4 and take word 192 of a preceding 400-frame
window, and at delay 1 its holding register would give a sample from before the window in every odd frame.

A lane without an enabled element is stopped. No register of a stopped lane loads during the window or its drain,
apart from its law registers (see `Zones and law banks`_), so its sum register keeps the last sum of an earlier
window. The line former makes that sub-aperture's sum zero at the lines instead, as release 1.4 does and as the same
section of :doc:`interface` requires. In every frame of the window, by the window's enables, the sub-aperture's line
memory is neither written nor read, and every line MAC forces its line weight for that sub-aperture to zero. The
line memory keeps the sums of an earlier window. When the lane runs again, a line reads only sums of the new window,
because its line weight is forced to zero while ``n`` is below its coarse delay.

Worked examples
~~~~~~~~~~~~~~~

In these tables a cell gives the element's read index, its port-B read with the macro address, and the sources of
``x[i]`` and ``x[i+1]``. Element ``k``'s read is in cycle ``2+k`` and its write in cycle ``3+k`` after the frame's
acceptance.

.. list-table:: Steady run, lane 0, element 0 at delay 5 and element 1 at delay 4, frames 10 to 13
   :header-rows: 1
   :widths: 8 34 34 24

   * - Frame
     - Element 0, ``d = 5``
     - Element 1, ``d = 4``
     - Port A
   * - 10
     - ``i = 4``, no read. Both samples from held word 2
     - ``i = 5``, reads word 3 (address 67). ``x[5]`` from held word 2, ``x[6]`` from the read word
     - None. ``x[10]`` into the holding registers
   * - 11
     - ``i = 5``, reads word 3 (address 3). ``x[5]`` from held word 2, ``x[6]`` from the read word
     - ``i = 6``, no read. Both samples from held word 3
     - Word 5 (``x[10]``, ``x[11]``) to addresses 5 and 69
   * - 12
     - ``i = 6``, no read. Held word 3
     - ``i = 7``, reads word 4 (address 68). ``x[7]`` from held word 3, ``x[8]`` from the read word
     - None
   * - 13
     - ``i = 7``, reads word 4 (address 4). ``x[7]`` from held word 3, ``x[8]`` from the read word
     - ``i = 8``, no read. Held word 4
     - Word 6 to addresses 6 and 70

.. list-table:: Window start, lane 0, element 0 at delay 1 and element 1 at delay 4, frames 0 to 6
   :header-rows: 1
   :widths: 8 34 34 24

   * - Frame
     - Element 0, ``d = 1``
     - Element 1, ``d = 4``
     - Port A
   * - 0
     - ``i = -2``, no read, weight zero. Held word and prefetch register cleared
     - ``i = -5``, the same
     - None. ``x[0]`` into the holding registers
   * - 1
     - ``i = -1``, no read. ``x[-1]`` zero, ``x[0]`` from the holding register
     - ``i = -4``, weight zero
     - Word 0 to addresses 0 and 64
   * - 2
     - ``i = 0``, reads word 0 (address 0), written one slot earlier. Both samples from the read word
     - ``i = -3``, weight zero
     - None
   * - 3
     - ``i = 1``, no read. ``x[1]`` from held word 0, ``x[2]`` from the holding register
     - ``i = -2``, weight zero
     - Word 1 to addresses 1 and 65
   * - 4
     - ``i = 2``, reads word 1 (address 1). Both samples from the read word
     - ``i = -1``, reads word 0 (address 64). ``x[-1]`` zero, ``x[0]`` from the read word. Address 127 (word -1) is
       not read
     - None
   * - 5
     - ``i = 3``, no read. ``x[3]`` from held word 1, ``x[4]`` from the holding register
     - ``i = 0``, no read. Both samples from held word 0
     - Word 2 to addresses 2 and 66
   * - 6
     - ``i = 4``, reads word 2 (address 2)
     - ``i = 1``, reads word 1 (address 65). ``x[1]`` from held word 0, ``x[2]`` from the read word
     - None

The largest jumps of the integer delay, up and down, meet in the next table at the change from zone 11 to zone 12 of
16-frame zones (``n0 = 192``). Elements 2 and 3 have pairs that span two words in frame 192, and each prefetches in
its free cycle: element 2 in frame 190, since its own read falls in frame 191, and element 3 in frame 191.

.. list-table:: Zone change at frame 192, lane 0, delays 127 to 1, 1 to 127, 127 to 2 and 1 to 126
   :header-rows: 1
   :widths: 8 20 20 20 20 12

   * - Frame
     - Element 0, 127 to 1
     - Element 1, 1 to 127
     - Element 2, 127 to 2
     - Element 3, 1 to 126
     - Port A
   * - 190
     - ``i = 62``, no read. Held word 31
     - ``i = 188``, reads word 94 (address 94). Read word
     - ``i = 62``, held word 31. Prefetch: reads word 94 (address 158), ``x[189]`` into the prefetch register
     - ``i = 188``, reads word 94 (address 222). Read word
     - None
   * - 191
     - ``i = 63``, reads word 32 (address 32). ``x[63]`` from held word 31, ``x[64]`` from the read word
     - ``i = 189``, no read. ``x[189]`` from held word 94, ``x[190]`` from the holding register. Nothing to prefetch
     - ``i = 63``, reads word 32 (address 160). ``x[63]`` from held word 31, ``x[64]`` from the read word
     - ``i = 189``, as element 1. Prefetch: reads word 32 (address 224), ``x[65]`` into the prefetch register
     - Word 95 to addresses 31, 95, 159 and 223
   * - 192
     - ``i = 190``, reads word 95 (address 31), written in frame 191. Read word
     - ``i = 64``, reads word 32 (address 96). Read word
     - ``i = 189``, reads word 95 (address 159). ``x[189]`` from the prefetch register, ``x[190]`` from the read word
     - ``i = 65``, reads word 33 (address 225). ``x[65]`` from the prefetch register, ``x[66]`` from the read word
     - None
   * - 193
     - ``i = 191``, no read. ``x[191]`` from held word 95, ``x[192]`` from the holding register
     - ``i = 65``, reads word 33 (address 97). ``x[65]`` from held word 32, ``x[66]`` from the read word
     - ``i = 190``, no read. Held word 95
     - ``i = 66``, no read. Held word 33
     - Word 96 to addresses 32, 96, 160 and 224

Element 1's word 32 at address 96 is overwritten in frame 193, after its last read in frame 192.

Latency
-------

The bound is 24 cycles from the acceptance of a frame to the line sums, beyond the programmed delays.

.. list-table::
   :header-rows: 1
   :widths: 50 14

   * - Step
     - Cycles
   * - Crossbar (frame register, selection), with the read address formed beside the selection
     - 2
   * - Delay memory read, read data registered at the macro
     - 2
   * - Select of the pair
     - 1
   * - Interpolation
     - 1
   * - Weight multiply
     - 2
   * - Sub-aperture accumulation over the slot
     - 4
   * - Line memory write and read
     - 2
   * - Line MAC, multiply and accumulation
     - 5
   * - Output register
     - 1
   * - Total
     - 20

This is release 1.4's latency, and 4 cycles of the bound are left for timing closure.

Memory test
-----------

The memory test runs one March C- pass for each macro type, at that type's own depth and width, in the order below.
The two-port passes write through port A's test inputs and read through port B's, as in release 1.4. The fail map
keeps release 1.4's bits.

.. list-table::
   :header-rows: 1
   :widths: 8 22 28 10 10 22

   * - Pass
     - Macro type
     - Memories
     - Words
     - Bits
     - Select and fail bits
   * - 1
     - Two-port 256x32
     - Delay memories D0 to D3
     - 256
     - 32
     - 0 to 3
   * - 2
     - Two-port 256x16
     - Line memories L0 to L3
     - 256
     - 16
     - 4 to 7
   * - 3
     - Single-port 512x32
     - Law memories C0 and C1, output buffer O0
     - 512
     - 32
     - 8, 9 and 10

Each word takes ten March C- operations, one per cycle, so the three passes take 10,240 cycles against release
1.4's 12,800. Everything else about the test is as :doc:`interface` states.

Other power changes
-------------------

Channel fields on the link side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside a window only the channels of enabled elements are needed, channel ``(a + s) mod 16`` for aperture element
``a`` with aperture start ``s``. Each 10-bit channel field of the link FIFO entries, the frame assembler and the
crossbar gets its own clock gate, 104 in all, which opens for a needed field while the channel mask is in force.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Register
     - Gates
     - Channel of field ``j``
   * - Link FIFO entries (``link_clk``)
     - 64
     - Channel ``j`` in a start beat and channel ``j + 8`` in any other beat
   * - Beat register of the frame assembler
     - 8
     - Channel ``j`` (start beats hold channels 0 to 7)
   * - Holding register of the frame assembler
     - 16
     - Channel ``j``
   * - Crossbar frame register
     - 16
     - Channel ``j``, for every frame of the window

Under the mask a field loads only if its channel is needed. The start and kind bits of a FIFO entry stay under the
entry's own gate. Every field loads outside windows and through the last frames of a window. A frame that follows a window can be
frame 0 of the next one, whose aperture start and enables can differ, and a packet that follows it can be committed,
so both must arrive whole. The rules are these:

* The 16-bit mask word is loaded from the window's element enables and aperture start in the cycle after the trigger
  is accepted, and holds until the next accepted trigger.
* The mask enable rises in the cycle after the word is loaded and falls in the cycle in which frame ``W-8`` is
  accepted, ``W`` being the window's frame count.
* The frame assembler's registers follow the enable on ``clk``. The link FIFO follows it through a two-flop
  synchronizer on ``link_clk``, so that a FIFO write uses a change of the enable from the third or fourth
  ``link_clk`` rising edge after it.
* The crossbar's frame register loads only accepted frames of a window and keeps the window's mask for all of them.
* An assertion in the synchronizer wrapper checks that the mask word does not change while the enable is high on
  either side. The mask word and the enable are crossings with the bound of one core period that every crossing has.

The fall at frame ``W-8`` follows from the beats that can wait behind a frame. When frame ``W-8`` is accepted, at
most 14 beats can have been written under the mask and not yet accepted: a frame in the holding register, a start
beat in the beat register, eight FIFO entries and three beats written before the link side sees the enable fall.
These are frames ``W-7`` to ``W-1`` at most, so every later beat is written whole. Packet beats written under the mask
are read while the window is open, and the packet rules drop them.

Excess at its cause
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Rule
   * - Law bus
     - The law word reaches an element's law registers only if the element is enabled, and a line MAC's only if its
       line is enabled, by the committed enables (see `Zones and law banks`_). The inputs of other law registers are
       held at zero, so that a zone load toggles nothing in stopped lanes and disabled lines
   * - Stopped lanes
     - No register of a lane without an enabled element loads during a window or its drain, apart from its law
       registers. The line former keeps the lane's sum from the lines (see `Disabled elements and stopped lanes`_)
   * - Trackers
     - The line strobe reaches only the trackers of enabled lines

Clock root
~~~~~~~~~~

Of the flops on the core clock outside every unit gate, only the BIST fail flops of the seven SRAM wrappers outside
the lanes (line memories, law memories and output buffer) move behind a gate, which opens in the cycles of a test
clear or compare. The delay memories' wrappers already sit behind their lane gates. Every other flop stays on the
running clock, because it must see every edge.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Flops on the running clock
     - Reason
   * - Memory test hold copy in shot control
     - Behind the controller's gate it would miss the cycle after busy falls. Busy and the test enable fall at one
       edge, the gate's latch then samples the controller idle, the next edge is blocked, and the copy stays set, so
       every trigger is refused until ``rst_n``
   * - Memory test request synchronizer and its edge detector
     - A run starts on the request's rising edge, which a stopped clock would lose
   * - Trigger and reset synchronizers, the link FIFO's read pointer and write-pointer synchronizers
     - Asynchronous inputs
   * - Slot phase and output clock divider
     - Count every cycle
   * - Read-pending flops of the SRAM wrappers
     - Each opens its read register's gate in the cycle after a read

Resets
------

The core reset ``rst_n`` resets the core and link domains together and leaves the TAP as it is, as :doc:`interface`
states in section Resets. A reset of the TAP alone (``trst_n``) touches none of the state below. A core reset acts
on the derivative's new state as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - State
     - At a core reset
   * - Mask word
     - Not reset. It loads only at an accepted trigger, so it never changes while the mask enable is high on either
       side, through a reset as well. Every field gate is open while the enable is low, whatever the word holds, so the
       word's content before the first trigger after power-up is never used
   * - Mask enable on ``clk``
     - Cleared
   * - Both flops of the mask enable's synchronizer on ``link_clk``
     - Cleared asynchronously by the link domain's reset and released with it on ``link_clk``. The FIFO's field gates
       are therefore open from the moment ``rst_n`` falls, not three or four ``link_clk`` edges later
   * - Holding registers, held words and prefetch registers of every element
     - Cleared, like every other core register. Frame 0 of the next window clears the held words and prefetch
       registers again
   * - The window's element and line enables in the delay stage and the line former
     - Cleared
   * - Zone marks, bank bits and valid flags of the frames in the pipeline, and the scheduler's prefetch choices
     - Cleared. Frames in flight are dropped with their marks, and no read or prefetch of theirs is made

A core reset in mid-window ends the window, as in release 1.4. The channel fields open on both sides at once and stay
open until the next accepted trigger, so the assertion on the mask word holds through the reset. The first beat that
the link FIFO accepts after the reset, on the third ``link_clk`` rising edge after ``rst_n`` rises, is written whole,
and so is a packet that starts with it. The next trigger can only follow a committed law packet, because a
reset leaves the laws invalid, and that packet's commit reloads zone 0 under the enables as they are then committed.

Power budget
------------

The locked budgets stay as they are: idle at most 15% and partial load at most 45% of full load at every corner, and
at least 90% of flops behind clock gates. The architecture bounds the partial-load ratio at about 47%, so the
derivative's partial-load figure stays listed as a pending miss against the specification's 45%, with its measured
figure, as release 1.4's is.

The four changes are estimated before the RTL changes, from release 1.4's instance power and counted SRAM accesses
with the 256x32's energies, in the partial and full loads and in idle, at every corner. The RTL change is made only
if the estimate gives, at the slow corner, a full load of at most 38.0 mW, an idle ratio of at most 14% and a
partial-load ratio no higher than release 1.4's 49.8%. The idle bar is tighter than the budget, because idle power
barely moves and its ratio rises as the full load falls. These bars decide only whether the RTL change is worth
making. No bar of the estimate relaxes a limit of the specification, and a partial-load ratio under the 49.8% bar
is still judged against 45%. The estimate is recorded in ``runs/``, and the derivative's goals for full load,
idle and partial load at each corner are set from it. The measured figures of the routed derivative are held to
those goals and to the locked budgets.

Departures from the requirements
--------------------------------

The requirements fix the delay stage's memories, how their words are used and how their addresses are formed. The
derivative departs from three of their lines, and keeps the stage's 128 samples per channel, its four memories and
the chip's 11 SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Requirement line
     - Derivative
     - Reason
   * - The requirements' delay stage line: "four two-port 512x32 SRAMs, with adjacent sample pairs in each word"
     - Four two-port 256x32, each word holding two new samples, ``x[2m]`` and ``x[2m+1]``, of one element
     - A sample is written once and a word read once, which halves the accesses, and the 256x32 costs 21% less per
       write, 28% less per read at typical and 36% less area. Together they are the largest saving found for the
       full and partial loads
   * - The requirements' known risks: "The four-cycle frame slot leaves each delay-buffer SRAM no spare access"
     - Port A is idle in even frames, and port B makes 2 to 2.25 reads per slot of its four on average
     - The spare port-B cycles carry the prefetch at zone changes, without which a slot could need eight reads
   * - The requirements' known risks: "Delay-buffer address generation (a 9-bit subtract and select) is therefore
       fixed to one cycle"
     - An 8-bit word address, made of the element and bits [6:1] of ``n - d`` from a 7-bit subtract (of
       ``n0 - d' - 1`` for a prefetch), with each read chosen from the parity, the delay and the frame's place in its
       zone. It is formed in one cycle, a cycle earlier than before
     - 64 words per element need 6 address bits. The address no longer depends on the sample, so forming it beside the
       crossbar's selection makes room for the select stage and keeps the latency at 20 cycles
