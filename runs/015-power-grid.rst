015 Power grid
==============

Run 014 left the static drop at SS over the specification's 3% on both
rails::

  fail drop/VDD: 3.2824 % (at most 3), 20.7 mV at _123230_ (111.213, 139.59)
  fail drop/VSS: 3.7192 % (at most 3), 23.4 mV at _115422_ (111.213, 139.32)

The whole drop map, not only its worst instance, shows two causes. The SRAMs
draw 92.8 of the block's 115.9 mW (about 5.3 mW each), and their current
reached the M8 straps through the logic's M6 and M7, which are sparse in the
channels between the banks. The worst spots lie at the row ends west of the
bus column beside bank 3's halo, where the halo cuts the M5 strap at
x = 110.2 um, so that the M2 rails there were fed from an M5 strap 10.8 um
away.

The grid now carries M5 straps at 5.4 um pitch over the logic, and each SRAM
has its own M6 (0.288 um, 5.4 um pitch) and M7 (0.544 um, 5.4 um pitch)
straps joined to the core's M8, with the M6 to M7 vias at the cut pitch that
the deck's V6 spacing needs. M8 and M9 are unchanged and still repeat across
the seam. The flow was rebuilt from synthesis on the new grid (22 minutes on
eight threads) and the sign-off command ran whole on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 015
   * - drop VDD, SS
     - 3.28% (20.7 mV)
     - 1.42% (8.95 mV)
   * - drop VSS, SS
     - 3.72% (23.4 mV)
     - 1.39% (8.74 mV)
   * - setup slack, func, SS (flow)
     - +38.8 ps
     - +31.5 ps
   * - hold slack, FF (flow)
     - +5.7 ps
     - +7.3 ps
   * - overflow, DRC markers
     - 0, 0
     - 0, 0
   * - routed cell area
     - 16,016 um²
     - 15,850 um²

The worst point is still at (111.1, 139.1) um, now with 1.6 points of
margin. The same run failed the sign-off electrical check on the scan
enable (4,099 SE pins over the 320 ps slew limit at SS, worst 480 ps). The
scan enable tree's leaves each drive every flop of an 11 um tile, which is
over 130 flops among the ring's shadow registers. That tree was built the
same way in run 014, which passed the check, so what moved the slew past the
limit is not yet diagnosed. The leaves are split to at most 32 loads in the
next run.
