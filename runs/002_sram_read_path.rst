SRAM read registers
===================

The first placements (runs p01 to p04) failed setup only on the registers
that take SRAM read data. The macro's clock-to-output at the slow corner is
about 6.6 ns at a light load, so with the scan flop's setup of 0.34 ns and
0.25 ns of uncertainty only about 1 ns is left for the wire::

    u_stokes_bank0.u_macro/A_DOUT[32]   6.993   6.993 ^  (0.186 pF)
    max_cap30269/X                      0.544   7.536 ^
    ... three more buffers and four inverters
    u_stokes_bank0.dout[32]$_DFF_P_/D           8.494 ^
    slack (VIOLATED)                           -0.748

Two causes were found. The wrapper's read register loaded under an enable,
which put a multiplexer in the path; it now loads every cycle, since the
macro holds its output between reads. And the register, placed at its pin
before global placement, was released afterwards: legalization pushed the
registers of the outer macros out of the stack channels, whose partial
blockage covered their rows, and registers in flipped rows did not match the
row orientation. The register of u_stokes_bank0's bit 32 ended 272 um from
its pin.

The channel blockage now leaves four rows free at the outer macro's pins,
each register takes its row's orientation and snaps away from the halo, and
the registers stay FIRM through repair. Two attempts in between failed the
placement check (277 and then 2 registers outside rows, the last two at the
east edge of the core), which the clamp to the core's width cured.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - p04
     - -0.748
     - -14.643
     - u_stokes_bank0 read data
   * - p05
     - +0.208
     - 0
     - solver reciprocal, inside the unit

Hold is not repaired before the clock tree (-0.48 ns at placement).
