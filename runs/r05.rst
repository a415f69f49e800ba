.. ==========================================================================
.. r05.rst -- chip select bound and early sign-off
.. ==========================================================================

r05: chip select bound and early sign-off
=========================================

The placement stages passed and the floorplan check passed on the legal
placement (utilization 0.637, 8,739 scan flip-flops). The repair stage
stopped at its report, on a command that this OpenROAD lacks
(``sta::find_corner``). The report now uses ``worst_slack`` and
``total_negative_slack`` by corner.

The early sign-off of the legal placement rejected the chip-select bound
that r04 introduced:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 23 exceptions match no path in any mode
   FAIL  constrained  17 of 19 items passed
           fail crossings/func: spi_sclk to clk: no bound on the paths to
           u_regs.u_request_sync.stage1[2]$_DFF_PN0_/D

Sign-off sees the chip select into the synchronizer as a crossing from
spi_sclk, since the port's delay is referenced to it, and wants that
crossing bounded. The false path on the spi_sclk-referenced arrival
removed the bound. The constraint is back to a bound from the port, which
passes, and the port's 40 ns input delay then counts into the 7.5 ns bound
(slack about -35 ns at every corner). This needs a decision outside the
constraints: a chip-select budget that does not apply to the synchronizer,
or an entry in the sign-off limits.
