Release 2.0 power estimate
==========================

Release 2.0 is a derivative of release 1.4 with four changes for power: delay lanes whose words hold two new
samples, in four two-port 256x32 memories (``RM_IHPSG13_2P_256x32_c2_bm_bist``) in place of the 512x32; one clock
gate per 10-bit channel field in the link FIFO entries, the frame assembler and the crossbar; each unit's excess over
its needed share removed at its cause; and the SRAM wrappers' BIST fail flops moved behind a gate at the clock root.
The derivative's specification lets the RTL change go ahead only if an estimate gives, at the slow corner, a full
load of at most 38.0 mW, idle at most 14% of full load, and a partial load no higher than release 1.4's 49.8% of
full load. Every figure in this record is an estimate. Nothing was simulated or built with the changes made.

How the estimate is made
------------------------

``make power-estimate-2.0`` (``scripts/derivative_estimate.py``) starts from release 1.4's power check on its final
netlist: the power of every core instance in the idle, partial and full runs at the slow, typical and fast corners,
and the SRAM transitions counted in the same three VCDs. A saving is the part of today's power that a change
removes, and a cost is priced from the power of the registers or gates that the change copies. The link-side gates
and the excess at its cause are priced as in the fourth partial-load attempt (:doc:`partial_power`), by the same
functions, and now in the idle load too. Savings in registers are taken above their idle power, so a change that
only stops loads leaves the idle load as it is.

The delay memories are priced transition by transition. Each counted transition of a 512x32 pin is priced again with
the 256x32's energy for the same pin and condition, from its own Liberty at each corner, and multiplied by the ratio
of its port's accesses then and now. The reference model replays the idle, partial and workload cases with each
window's laws. It gives today's accesses exactly as the VCDs count them, and then the accesses with words of two new
samples. The transitions of the ninth address bits have no counterpart and are left out, and the 256x32's leakage
replaces the 512x32's. Before any pricing, the script recounts every SRAM's internal power at each corner from the
VCDs and the Liberty given, and stops unless each SRAM comes within 0.5% of the report. Every SRAM came within
0.005 uW.

.. list-table:: Access energy and leakage of one delay memory, from the kit's Liberty, the 512x32's in parentheses
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Write, pJ
     - Read, pJ
     - Leakage, uW
   * - Slow
     - 28.01 (35.05)
     - 21.95 (29.17)
     - 0.95 (1.91)
   * - Typical
     - 33.45 (42.32)
     - 26.01 (36.01)
     - 0.16 (0.32)
   * - Fast
     - 41.26 (54.86)
     - 34.03 (45.36)
     - 0.45 (0.90)

In the full load the delay memories' accesses go from 14,128 reads and 14,592 writes to 7,372 and 7,296, and in the
partial load from 7,056 and 7,296 to 3,676 and 3,648. The idle load has no access to them, so their idle power is
their leakage, 3.8 uW for all four at slow against 7.6 uW today.

The lanes' registers are priced above their idle power. The previous-sample register keeps an eighth of that power,
since a 10-bit hold per element loads once in two frames where today its four entries shift in every cycle. The
write data register keeps half, and the read data register the share of reads that remains (0.522 in the full load).
The new held words (20 flops per element) load once per read at the read data register's energy per flop, and their
select is taken from nothing to half of those loads.

Fixes of the design review
--------------------------

The estimate prices the fixes of rows D1 to D3 of the design review.

The port-B scheduler of D1 is priced from an assumed size, since no RTL exists. Each lane is given a queue of the
reads of the next two slots (eight entries of an 8-bit word address, a 2-bit element and a valid bit), three words
fetched ahead of their slot (20 bits, with an element and a valid bit), eight flops of slot count and queue pointers,
and 11 clock gates: 165 flops per lane and 660 in all. A read loads one queue entry and a word fetched ahead one
prefetch register, at the read data register's energy per flop load. The control flops load in every cycle of a
window at the read address register's power per flop (4.4 uW above idle at slow). Every added flop idles at the
read data register's idle power per flop (56 nW at slow), and every gate draws the mean power of the lanes' input
gates. The scheduler's logic is taken from nothing to as much as its flops. In the workload's replay, 168 frames need
two reads, 90 slots of a lane need more than four (at most seven), and 136 reads fit in the slot before their own.
No read in these cases needed to move two slots ahead. The earlier refill of the element-law bank changes only when
the law words load, so it is not priced.

For D2, the holding registers and held words (120 flops per lane) load once more at each window's start, and the
gates of the clear are taken from nothing to a quarter of those registers' loads. The replay never reads a word from
before a window's first word: in the full load 128 pairs reach before the window and take x[-1] as zero.

For D3, the MBIST hold flop stays on the running clock at 4.1 uW. Its root share, up to 8.8 uW, stays in the root
row. The request synchronizer and edge detector (3 flops, 12.3 uW) stay on the running clock as in release 1.4.

Results
-------

Run at commit 7f3290e, with the inputs copied from release 1.4's ``build/metal/flow/final.v`` and
``build/checks_metal/power/report`` into ``build/release_1.4`` (the figures of :doc:`metal_revision`). The copies'
SHA-256 digests begin ``a21e8a19`` (``final.v``), ``b427cdb9`` (``instances.csv``), ``506dd905`` (``idle.vcd``),
``0adce1fd`` (``partial.vcd``) and ``fe83a4b8`` (``full.vcd``).

.. code-block:: text

   make power-estimate-2.0 DERIVATIVE_NETLIST=build/release_1.4/flow/final.v \
     DERIVATIVE_REPORT=build/release_1.4/power/report
   derivative estimate: slow: SRAM internal power recounted, mW: idle 0.247, partial 11.285, full 25.247; each SRAM
     within 0.00 uW of the report
   derivative estimate: full: delay lanes now 14128 reads and 14592 writes (as counted in the VCD), then 7372 reads and
     7296 writes; 168 frames need two reads, 90 slots of a lane more than four (at most 7), so 136 reads are made in
     an earlier slot, at most 1 ahead; 128 pairs reach before the window and read no word there
   derivative estimate: slow: idle 4.733 mW, partial 16.982 mW (16.810 to 17.153), full 35.944 mW (35.704 to
     36.183); idle 13.2% (13.0 to 13.3), partial 47.2% (46.5 to 48.0); release figures 4.706, 23.756 and 47.721 mW,
     9.9% and 49.8%
   derivative estimate: PASS: slow: full load 35.94 mW, at most 36.18 mW, bar 38.0 mW
   derivative estimate: PASS: slow: idle against full load 13.2%, at most 13.3%, bar 14.0%
   derivative estimate: PASS: slow: partial against full load 47.2%, at most 48.0%, bar 49.8%
   derivative estimate: typical: idle 5.443 mW, partial 20.221 mW (20.023 to 20.420), full 42.851 mW (42.568 to
     43.133); idle 12.7% (12.5 to 12.9), partial 47.2% (46.4 to 48.0); release figures 5.417, 28.474 and 57.408 mW,
     9.4% and 49.6%
   derivative estimate: fast: idle 6.560 mW, partial 24.827 mW (24.592 to 25.063), full 52.890 mW (52.556 to
     53.224); idle 12.4% (12.3 to 12.6), partial 46.9% (46.2 to 47.7); release figures 6.527, 35.391 and 71.647 mW,
     9.1% and 49.4%
   derivative estimate: PASS: the four changes with their fixes meet every bar at the slow corner, at the least
     favourable end of each range

Where a share is not fixed by a count, the row has a range. The range of a ratio takes the most partial saving with
the least full saving and the reverse, as in the fourth attempt, and each bar is judged at the least favourable end
of its range.

.. list-table:: Slow corner, core cells and SRAMs, estimated change in mW against release 1.4
   :header-rows: 1
   :widths: 46 12 21 21

   * - Change
     - Idle
     - Partial
     - Full
   * - Channel-field gates: FIFO entries, beat and holding registers, crossbar register, 104 gates and the mask
       enable's synchronizer
     - +0.028
     - -0.593 (-0.558 to -0.627)
     - +0.033
   * - Excess at its cause: law bus held at stopped lanes and disabled lines, stopped lanes' registers, line strobe
     - 0.000
     - -0.274
     - +0.002
   * - Clock root: seven BIST fail flops behind a new gate, root buffers (0 to 6 sinks' share)
     - -0.057
     - -0.057 (-0.031 to -0.084)
     - -0.057 (-0.030 to -0.083)
   * - D3: hold flop left on the running clock
     - +0.004
     - +0.004
     - +0.004
   * - Delay lanes: fewer accesses, at the 512x32's energies
     - 0.000
     - -4.714
     - -9.382
   * - Delay lanes: the 256x32's energies and leakage
     - -0.004
     - -1.080
     - -2.150
   * - Delay lanes: previous-sample, write data and read data registers loading less
     - 0.000
     - -0.565
     - -1.161
   * - Delay lanes: 320 held-word flops, 32 gates, the select
     - +0.018
     - +0.181 (+0.157 to +0.204)
     - +0.349 (+0.301 to +0.397)
   * - D1: port-B scheduler, 660 flops, 44 gates and its logic
     - +0.038
     - +0.305 (+0.236 to +0.374)
     - +0.544 (+0.416 to +0.671)
   * - D2: clear of the holding registers and held words at a window's start
     - 0.000
     - +0.020 (+0.002 to +0.037)
     - +0.041 (+0.005 to +0.076)
   * - All
     - +0.027
     - -6.774
     - -11.777
   * - Estimate
     - 4.733
     - 16.982 (16.810 to 17.153)
     - 35.944 (35.704 to 36.183)

.. list-table:: Estimate at each corner against release 1.4's power check, core cells and SRAMs
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Corner
     - Idle, mW
     - Partial, mW
     - Full, mW
     - Idle / full
     - Partial / full
     - Full saving
   * - Slow, release 2.0
     - 4.733
     - 16.982
     - 35.944
     - 13.2%
     - 47.2%
     - 24.7%
   * - Slow, release 1.4
     - 4.706
     - 23.756
     - 47.721
     - 9.9%
     - 49.8%
     -
   * - Typical, release 2.0
     - 5.443
     - 20.221
     - 42.851
     - 12.7%
     - 47.2%
     - 25.4%
   * - Typical, release 1.4
     - 5.417
     - 28.474
     - 57.408
     - 9.4%
     - 49.6%
     -
   * - Fast, release 2.0
     - 6.560
     - 24.827
     - 52.890
     - 12.4%
     - 46.9%
     - 26.2%
   * - Fast, release 1.4
     - 6.527
     - 35.391
     - 71.647
     - 9.1%
     - 49.4%
     -

.. list-table:: Bars at the slow corner
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bar
     - Estimate
     - Least favourable
     - Verdict
   * - Full load at most 38.0 mW
     - 35.94 mW
     - 36.18 mW
     - pass
   * - Idle at most 14% of full load
     - 13.2%
     - 13.3%
     - pass
   * - Partial load at most 49.8% of full load
     - 47.2%
     - 48.0%
     - pass

The four changes with their fixes meet every bar, so the RTL change may go ahead on this estimate. The delay
memories give 11.5 of the 11.8 mW saved at full load at slow, 2.2 mW of it from the 256x32's lower energies. Idle
power barely moves (+0.027 mW), so the idle ratio rises from 9.9% to 13.2% as the full load falls. It is 0.8 point
below its bar: about 0.3 mW more idle power, or a full load 2.1 mW lower, would reach it. The partial load stays
above the requirements' 45% at 47.2%, as the architecture bounds it (:doc:`partial_power`). The fixes of the review
cost 0.59 mW at full load and 0.33 mW in the partial load at slow, most of it in the scheduler.

Checks seen to fail
-------------------

``make power-estimate-2.0-probe`` runs the estimate on four wrong inputs, each of which must stop it with its own
error: the workload's commands as the partial case, the 256x16's Liberty as the delay memory's, the typical corner's
Liberty for the slow corner's report, and the delay memory's typical Liberty at the slow corner. At 7f3290e it gave:

.. code-block:: text

   derivative estimate: ERROR: partial: the replay gives 14128 reads and 14592 writes, the VCD 7056 and 7296
   derivative estimate: ERROR: RM_IHPSG13_2P_256x16_c2_bm_bist at slow holds 256 words of 16 bits, and a lane needs
     256 of 32
   derivative estimate: ERROR: slow idle: u_core.u_law.u_element_ram.u_macro draws 0.174 mW of internal power as
     counted with the Liberty given, and 0.142 mW in the report
   derivative estimate: ERROR: .../RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib is characterized at 1.2 V and
     25 C, the slow corner's RM_IHPSG13_2P_512x32_c2_bm_bist at 1.08 V and 125 C
   derivative estimate probe: PASS: the four wrong inputs were refused

The estimate took 63 s with three VCDs counted at once and peaked at 0.5 GiB. The probe took 116 s. ``make
power-estimate`` was run again after its functions were shared with this estimate and printed the same lines as
before on the same reports.

What was not priced
-------------------

- Every added register is priced from a count and the power of a register that it copies, and the scheduler from an
  assumed size. Their logic (the select, the scheduler's compare and pick, the clear's gates) is a range, not a
  count of cells.
- The accesses then come from the reference model's replay, not from a simulation of new RTL. Address and data
  transitions are scaled with their port's accesses. The replay does not check that a word fetched ahead has been
  written by then.
- The layout of release 2.0 is not priced: its floorplan, a core of about 1,600 um against 1,712 um, its clock tree
  and root buffers, and the 256x32's pin loads on the nets that drive them.
- The 8-bit word address of the new lanes is taken to cost what the 9-bit subtract costs today. The leakage of added
  gates other than flops and clock gates is left out. At slow the core cells and SRAMs leak about 50 uW in all.
- No slot of these cases needs a read made two slots ahead, as the case of D1 does, so the scheduler's fetch two
  slots ahead is priced by its size, not by the counts of these cases.
- Glitch power is left out, as in every release.

Repeated on release 1.4's rebuild
---------------------------------

The figures above were made from copies of the working tree's release 1.4 reports, whose final DEF has release
1.4's recorded digest. ``make power-estimate-2.0`` and its probe were run again at e15831b on the reports that
``make release-rebuild-1.4 RELEASE_POWER=1`` made in a clean clone (:doc:`release_rebuild`). Every figure and
verdict line came out the same, and the probe refused all four wrong inputs::

   derivative estimate: slow: idle 4.733 mW, partial 16.982 mW (16.810 to 17.153), full 35.944 mW (35.704 to 36.183);
     idle 13.2% (13.0 to 13.3), partial 47.2% (46.5 to 48.0); release figures 4.706, 23.756 and 47.721 mW, 9.9% and 49.8%
   derivative estimate: PASS: the four changes with their fixes meet every bar at the slow corner, at the least
     favourable end of each range

Two points of the amended specification
---------------------------------------

The derivative's specification was amended after its review (design review V1 to V8 and W1 to W9) in two ways that
touch the counts priced here.

- The link side loads every field through the last eight frames of a window, not six (W3). The same run with the
  last eight frames gives a partial load of 16.991 mW and 47.3% at slow, 0.009 mW more, and the same full load and
  idle. The estimate keeps six.
- At a zone change the specification reads the newer word of every enabled element even when it is held, which is
  at most one read per element more than the replay's count of the words needed (V7). The workload has 46 zone
  changes over its eight windows, so at most 736 reads more in the full load and 368 in the partial load. At the slow
  corner's 21.95 pJ a read, over the 48.3 us in which today's removed accesses give the change's 9.38 mW, that is
  at most 0.33 mW on the full load and 0.17 mW on the partial load: a full load of 36.27 mW, a partial load of
  47.3% and idle of 13.0%, each inside its bar. This bound is worked by hand from the figures above and was not run.
