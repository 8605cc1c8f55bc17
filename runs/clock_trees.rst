Clock trees
===========

The first clock trees were built on the placement of the first placement run, with the tree builder's own
balancing, leaf clusters of eight registers for the Liberty fanout limit and a skew aim of 0.25 ns. Timing was read
at the slow and fast corners together, on placement estimates, with propagated clocks.

First trees
-----------

The core clock reached its 5,243 register and SRAM clock pins between 1.99 and 2.28 ns at the slow corner, through
13 levels and 1,357 buffers. The SRAM clock pins sat in the middle of that range (1.99 to 2.07 ns). Three faults
showed up at once.

The ``rx_active`` output missed setup by 1.30 ns. Its output pad alone takes 4.40 ns into the 10 pF board load:

.. code-block:: text

   2.196   clock network delay to u_core.u_shot.rx_active_q/CLK
   0.530   u_core.u_shot.rx_active_q/Q (sg13g2_sdfrbpq_2)
   4.400   u_pad_rx_active/pad (sg13g2_IOPadOut30mA), 10 pF
   7.126   data arrival, against 5.830 required (8.70 - 0.26 - 2.61)

The port budget of 30% of the period therefore leaves the register at most about 0.9 ns of clock insertion, while
the tree delivers 2.0 to 2.3 ns everywhere. No tree over a 1.7 mm core reaches every register that early.

The link capture registers on the rising edge were clocked at 1.83 to 1.89 ns and those on the falling edge at 2.37
to 2.39 ns, because the link clock pad passes a falling edge later than a rising one. That is 0.5 ns between the two
groups, against the 0.6 ns that the port-register window allows for all of them.

Hold missed by up to 0.96 ns at the link capture registers (input hold of 1.0 ns against a 2 ns tree), by 1.32 ns
at the output link ports, and by up to 0.62 ns at the delay memories' data inputs. These are ordinary hold repairs.

Fixes
-----

The ``rx_active`` pad moved to the second slot of the west row, beside the clock pad. The clock tree stage moves the
register's clock gate (``u_shot.u_window_gate``) and the register to the core's edge between the two pads, feeds the
gate straight from the clock pad and the register straight from the gate. The 72 other registers behind that gate
keep their latency through a buffer beside the gate and four delay cells ahead of their subtree (2.11 ns before,
2.05 ns after). The register is now clocked at 0.47 ns, and the path meets with 0.34 ns on placement estimates.

The rising-edge capture group gets one delay cell ahead of each of its leaf buffers. Where a leaf also drives other
link registers, the capture registers get a leaf buffer of their own behind the delay cell. The stage tries the three
delay cells of the kit and keeps the one that holds all 82 capture registers closest to their mean at both corners,
then tries again for the delay cells behind shared leaves.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, slow corner
     - First trees
     - After the fixes
   * - ``rx_active`` setup slack, placement estimates
     - -1.296 ns
     - +0.344 ns
   * - Rising and falling link capture groups
     - 1.86 and 2.38 ns
     - 2.35 and 2.31 ns
   * - Capture registers from their mean, both corners
     - 0.27 ns
     - 0.13 ns
   * - Core clock registers and SRAMs, ``rx_active`` aside
     - 1.99 to 2.28 ns
     - 2.13 to 2.32 ns

What the sign-off command then said
-----------------------------------

A run of the sign-off command's slack, electrical and clocks checks on the first routed layout passed slack in the
functional and memory test modes and failed the port-register window of the core clock in every mode:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 1.8919 ns (at most 0.5),
        u_core.u_shot.rx_active_q$_DFFE_PP0P_/CLK at 0.4719, mean 2.364; 1 of 11 port registers over

The two targets cannot both hold for this register: its port budget needs it under 0.9 ns, and the window needs it
within 0.5 ns of the other port registers of the core clock, which the tree clocks at about 2.3 ns. The register is
listed under ``[[timing.offset]]`` in ``signoff/paut_chip.toml`` with that reason, and the clocks check then passed
at every corner and mode. The link clock's window passed with 0.579 ns at the slow corner against 0.6 ns, the
widest being ``rise_q[40]`` behind a delay cell that drove registers itself, which led to the leaf buffer behind
such delay cells.

The same run found scan shift and capture hold misses of 0.034 ns on two scan paths after routing, which the
repair behind the trees had met on placement estimates. The test-mode hold repair now keeps 0.1 ns in hand
(``TEST_HOLD_MARGIN``), which costs nothing at a 40 ns shift clock.

Open
----

The ``rx_active`` register is 1.9 ns ahead of the rest of the tree, so the skew over every sink of the core clock is
about 2 ns with it and within 0.6 ns without it. On the routed layout, with extracted wires at the slow corner, the
other 5,242 register and SRAM clock pins lie between 2.14 and 2.55 ns, and ``rx_active``'s at 0.51 ns. The
specification's skew target does not foresee such a register. The 135 clock gates sit between 0.30 and 1.96 ns,
ahead of their registers by the depth of their own subtrees.

The tree is the tree builder's balanced tree from the pad, with its root levels routed on Metal4 and Metal5 under a
non-default rule, and not a trunk drawn towards the northeast with each gate placed beside it. The clock gates stand
where placement put them, near their registers.
