Floorplan check on a bad input
==============================

The floorplan check was run on a copy of the placed database of the first full placement in which the upper
SRAM of slice 1 (u_block_bank.u_bank0_sram1.u_macro) was turned back from MY to R0, so that its pins face the
back of slice 0. Turning it about its fixed origin also moved its outline over slice 0 and over placed cells.
The check failed, as it should:

::

   FAIL macro_orientation      u_block_bank.u_bank0_sram1.u_macro is R0, slice 1 wants MY
   FAIL macro_grid             u_block_bank.u_bank0_sram1.u_macro at 92.434 92.880, FIRM
   FAIL macro_slices           slice 1 holds bank 0 above bank 1 in one column
   FAIL keepouts               4387 cells within 2.16 x 2.16 um of an SRAM
   CHECK FAIL: 4 items

It exited with 1. On the unchanged database the same check passes all its items (CHECK PASS, exit 0).

An earlier version of the check traced the scan chains from net to net and found them broken, since placement
puts buffers and inverter pairs on the links. It now follows buffers and inverters from each scan output to the
next scan input.

The region densities were added to the check later. Run on placement 4 with the bound lowered from 75% to 45%
in the environment, the check failed the four regions above it and exited with 1:

::

   ok   region_density         west         23.8 um wide,  43.0% of   4259.7 um2 (at most 45%)
   FAIL region_density         slices_0_1   66.5 um wide,  50.2% of   5700.2 um2 (at most 45%)
   FAIL region_density         channel      28.1 um wide,  47.0% of   5036.7 um2 (at most 45%)
   FAIL region_density         slice_2      33.2 um wide,  47.9% of   2848.9 um2 (at most 45%)
   FAIL region_density         east        116.2 um wide,  52.6% of  20836.3 um2 (at most 45%)
   CHECK FAIL: 4 items
