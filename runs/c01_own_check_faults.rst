===================================================
C01 Own checks on damaged copies
===================================================

Each check that the project writes itself was run once on a damaged copy of
its input, to show that it fails. The floorplan and constraint faults come
from ``make check-fail-demo`` on the placed three-lane database of run R02
(commit 50f86ad, run at 19:00 on the day of R02). The four-state and scan
faults come from ``make fourstate-fault`` and ``make scan-sim-fault``.

1. Floorplan and constraint checks
==================================

The first failure line of each damaged run is given below. Every clean run
passed on the same database.

.. code-block:: text

   macro     FAIL channels: lane 0 slot 1 M0 and M1 do not stand back to back
   orient    FAIL macros: ...g_macro[0].u_sram/u_ram overlaps ...g_macro[1].u_sram/u_ram
   pin       FAIL pins: m_byt_tvalid (east) on M6 at (0.000, 102.600)
   layer     FAIL layers: signal routing M2 to M8, expected M2 to M7
   blockage  FAIL keepouts: lane 0 slot 0: no hard placement blockage on the M0 and M1 edge
   m7        FAIL m7: 34 of 1710 reserved M7 tracks have no full-height obstruction
   strap     FAIL supply: VDD grid: PSM-0069
   chain     FAIL scan: chain 5 does not run from scan_in to scan_out (152 flops found)
   slvt      FAIL slvt: 50.0% of 52643 instances are SLVT, over 28%
   supply    FAIL supply: 1 supply pins on no supply net of their kind
   util      FAIL outline: ... starting utilization 70.13%, outside 50 +- 0.6%
   ratio     FAIL outline: die 348.320 x 205.200 um, ratio 1.6975, not 1.6 +- 0.002
   typo      FAIL typo.sdc: [WARNING STA-0366] port 'm_byt_tdata_typo' not found.
   bare      FAIL 10595 endpoints are constrained in no mode

The orientation fault turns one macro about its own origin, so the first rule
to fail is the overlap with its neighbour rather than the orientation rule
itself. The orientation rule was not seen to fail on its own.

2. Four-state and scan shift simulations
========================================

The four-state Icarus run first failed on the clean RTL: ``m_byt_tlast``,
``m_byt_tkeep`` and ``m_byt_tdest`` were unknown in 620 ``clk`` samples from
reset until the first beat. The packer now resets them, and the clean run
passes. With the reset of the beat register's valid bit removed in a copy of
the packer, the run fails and names ``m_byt_tvalid``. A second fault, the
reset of ``ring_out_valid`` removed, was not caught, because the register
reads 0 at the first edge while ``ring_in_valid`` is low, and an unknown
``if`` condition takes the else branch at RTL.

The scan shift simulation passed on all 16 chains of the placed netlist
(chains 0 to 14 of 632 or 633 flops on ``clk``, chain 15 of 752 on
``ring_clk``). With the scan inputs of flops 100 and 140 of chain 3 swapped,
chain 3 delivered its pattern after 593 cycles instead of 633 and the run
failed.
