Memory test on the final netlist
================================

The memory test ran on the final netlist of the sign-off run at commit 6c802c5 (``runs/closure_signoff.rst``), as
the ``check-mbist`` step of ``make signoff``. The netlist bench drives only the chip's pins, with ``clk`` at 8.70 ns,
``link_clk`` at 20 ns and ``tck`` at 50 ns, from the kit's cell, pad and SRAM models with timing off. It ran once with
every SRAM good, and once for each SRAM type with a stuck-bit model swapped in for one of its SRAMs.

TAP sequence
------------

1. ``rst_n`` and ``trst_n`` low for 20 core cycles, then high.
2. IDCODE, which the TAP reset selects, read as 0x10C2A001.
3. Instruction 0x8 (MBIST_CTRL), data 12 bits with the request set and the select at 0x7FF (all 11 SRAMs).
4. Instruction 0x9 (MBIST_STATUS), data 14 bits, read again and again until busy has been seen high and then low.
5. Instruction 0x8 with the request cleared.

Every instruction shift checks the captured 0b0001.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 16 14

   * - Run
     - Stuck bit
     - Status
     - Fails in
     - Wall time
   * - All SRAMs good
     - none
     - 00000000000010
     - none
     - 2 s
   * - 2P 512x32
     - D2 (``g_lane[2]``), word 300, bit 21 at 0
     - 00000000100110
     - D2, fail bit 2
     - 3 s
   * - 2P 256x16
     - L1 (``g_sum[1]``), word 37, bit 5 at 1
     - 00000100000110
     - L1, fail bit 5
     - 2 s
   * - 1P 512x32
     - O0 (``u_obuf``), word 449, bit 30 at 1
     - 10000000000110
     - O0, fail bit 10
     - 2 s

Each run found done after 112.6 us of simulated time from the request, which is the 12,800 core cycles of the three
March C- passes plus the request's synchronizer, the wait for an idle core and the polling. The whole check, with
its four simulations, took 10 s.

.. code-block:: text

   mbist: all SRAMs good, log in build/checks_final/mbist/good.log
   jtag: IDCODE 10c2a001
   mbist: memory test of all 11 SRAMs requested
   mbist: status 00000000000010 after 112.6 us: busy 0, done 1, fail 0, fails in none
   MBIST PASS
   mbist: stuck bit in u_core.u_delay.g_lane[2].u_lane.u_ram.u_macro (fail bit 2, stuck_bit_sram_2p_512x32)
   mbist: status 00000000100110 after 112.6 us: busy 0, done 1, fail 1, fails in D2
   MBIST PASS
   mbist: stuck bit in u_core.u_line.g_sum[1].u_ram.u_macro (fail bit 5, stuck_bit_sram_2p_256x16)
   mbist: status 00000100000110 after 112.6 us: busy 0, done 1, fail 1, fails in L1
   MBIST PASS
   mbist: stuck bit in u_core.u_obuf.u_ram.u_macro (fail bit 10, stuck_bit_sram_1p_512x32)
   mbist: status 10000000000110 after 112.6 us: busy 0, done 1, fail 1, fails in O0
   MBIST PASS
   mbist: 0 of 3 stuck-bit runs failed

Not covered
-----------

A stuck bit was put into one SRAM of each type, not into each of the 11 on the netlist. The white-box bench does
that on the RTL (run ``mbist_faults``). The kit's SRAM models are behavioural, so the test shows that the controller,
the wrappers and the TAP find a fault at the pins of a macro, not that March C- covers the faults of the macro's
own array.
