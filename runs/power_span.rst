Power over the back-to-back windows
===================================

The specification defines full load as all channels and four lines with back-to-back receive windows, and sets the
idle and partial-load budgets and the static drop against it. The power check and the sign-off command's ``power``
and ``ir`` checks took the workload over its whole run, 48.75 us, which also holds the register and law packets and
their settling before the first window (4.84 us) and the drain and idle tail after the last (2.40 us). The full
load was therefore averaged over time in which the core does little, and the ratios and the static drop were judged
against that lower figure.

Change
------

The power check (``scripts/power_ratio.py``) now finds the first rise and the last fall of the chip's ``rx_active``
in each run's own VCD while it filters the VCD to the chip. It cuts the partial and full loads to that span, shifted
to start at 0, and both the timer's activity and the SRAMs' counted transitions are read from the cut VCD. Idle has
no window, so it stays over its whole run, and it fails if ``rx_active`` rises in it. A run with windows fails when
``rx_active`` never rises or does not fall after every rise. The report keeps the spans in ``spans.csv``, each SRAM's
counted and estimated internal power in ``sram.csv``, and the whole filtered workload in ``full_whole.vcd``.

The sign-off configuration's power table takes ``from_ns`` and ``to_ns`` for the workload, and ``make
check-power-span`` fails when either lies more than one core cycle from the workload's VCD on the final netlist.
``make macro-mw`` prints the SRAM power that the configuration adds to each macro from the power check's report.
``make power-units`` compares the two loads' work per unit of time, the supply step reads the whole run, which it
needs for the levels before and after the windows, and ``make power-estimate``, whose link beats are counted over
whole runs, refuses a report taken over the windows (``POWER_WHOLE_RUNS=1`` gives one over whole runs).

Run
---

Main's sources at 524cfae were laid out from nothing (``make layout-rebuild FLOW_THREADS=6``, 137 s, final setup
WNS +0.915 ns and hold +0.074 ns by the flow's own timing) and the hand-off views written (``make handoff``, 61 s).
The power check then ran with the final settings of ``make signoff`` on the same three simulations, once with
``POWER_WHOLE_RUNS=1`` (125 s) and once over the windows (121 s):

.. code-block:: text

   power ratio: partial: 8 windows from 4841.550 ns to 46357.950 ns, 41516.400 ns with rx_active high for 87.1% of it
   power ratio: full: 8 windows from 4841.550 ns to 46357.950 ns, 41516.400 ns with rx_active high for 87.1% of it
   power ratio: idle: no receive window, taken over its whole run
   power ratio: typical: full: SRAM internal power 35.409 mW counted transition by transition, against the timer's 22.659 mW
   power ratio: PASS: slow: idle 8.7% of full load (4.770 of 54.548 mW), limit 15%
   power ratio: FAIL: slow: partial 48.6% of full load (26.507 of 54.548 mW), limit 45%

Both loads run the same schedule, so their spans agree. Inside the span ``rx_active`` is low in the seven gaps before
each trigger (68 to 72 cycles) and in the reconfiguration after the sixth window (200 cycles).

Core cells and SRAMs, without the pads, on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Idle
     - Partial, whole run
     - Full, whole run
     - Partial, windows
     - Full, windows
     - Ratios, whole run and windows
   * - Slow
     - 4.770 mW
     - 23.812 mW
     - 47.867 mW
     - 26.507 mW
     - 54.548 mW
     - idle 10.0% and 8.7%, partial 49.7% and 48.6%
   * - Typical
     - 5.515 mW
     - 28.563 mW
     - 57.594 mW
     - 31.827 mW
     - 65.676 mW
     - idle 9.6% and 8.4%, partial 49.6% and 48.5%
   * - Fast
     - 6.662 mW
     - 35.517 mW
     - 71.886 mW
     - 39.593 mW
     - 82.002 mW
     - idle 9.3% and 8.1%, partial 49.4% and 48.3%

The whole-run figures equal those of the baseline's ``make signoff`` at 3430ed1 at the slow corner. Over the windows
the full load is 14.0% higher at the typical corner. The partial load gains less, 11.4%, because the link receiver,
control and clock root draw about the same in the setup and drain as in the windows, so the partial ratio falls by
about one point and still misses 45%. The split by unit over the windows (``make power-units``) finds that every
unit at the share of its work that the partial load needs would give 46.2%, against 47.2% over whole runs on
the same layout.

The supply step on the same layout gives 68.7 mW over back-to-back windows at typical and 85.8 mW at fast (settled
from 100 cycles after the first window opens to 20 cycles before the sixth closes), above the power check's full
load because its level leaves out the first window's ramp, the reconfiguration and the two shorter windows.

SRAM power added in the sign-off configuration
----------------------------------------------

The timer weighs each access by the product of its enables' probabilities, and that product grows faster than the
accesses when the idle time is cut away. Over the windows the timer gives 64% of the counted SRAM power at typical,
against 49% over the whole run, so the difference that the configuration adds shrinks. Computed from the whole-run
report, the same averages give exactly the old values, which confirms the method.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``macro_mw``, typical, per instance
     - Whole run (old values)
     - Windows (``make macro-mw``)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2.911 mW
     - 2.240 mW
   * - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 0.654 mW
     - 0.630 mW
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 0.485 mW
     - 0.424 mW

The sign-off command
--------------------

``signoff run signoff/paut_chip.toml --only power,ir`` on the same layout, once with the configuration before the
change (221 s) and once with ``from_ns``, ``to_ns`` and the new ``macro_mw`` (237 s):

.. code-block:: text

   note: activity is counted from 4841.55 to 46357.9 ns of the run's 48754.8

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off command, typical corner
     - Whole run
     - Windows
   * - ``workload_ns``
     - 48,754.8
     - 41,516.4
   * - ``power_mw``, with the pads
     - 71.725 mW
     - 80.640 mW
   * - SRAMs (``macro_power_mw``)
     - 30.770 mW
     - 35.460 mW
   * - Pads (``pad_power_mw``)
     - 14.206 mW
     - 15.004 mW
   * - Core and SRAMs
     - 57.519 mW
     - 65.636 mW
   * - Static drop, VDD
     - 0.459% (5.51 mV)
     - 0.525% (6.30 mV)
   * - Static drop, VSS
     - 0.397% (4.77 mV)
     - 0.451% (5.42 mV)

The command's core figure over the windows agrees with the power check's 65.676 mW to 0.1%, and its span of
41,516.4 ns is the one that the power check found, so its own simulation of the workload has the same times. The
drop stays within 1.6% at full load, the specification's 2% at 1.25 times full load.

Not run
-------

The whole ``make signoff`` was not run with these changes, and the figures are those of the baseline's RTL, before
the mends of the same change set. A sign-off run over the windows with the old ``macro_mw`` was not made, so the
command's rise is not split between the span and the added SRAM power. ``make power-estimate`` was not run again on
a whole-run report.
