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
