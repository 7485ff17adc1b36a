Clock tree 1: first tree, stopped in the constraint check
=========================================================

The first tree was built from placement 4 with the big groups' clock gates moved under the pix_clk pin, the SRAM
clock pins taken off before the tree and each hung directly on the tap of the ungated tree nearest 60 ps before
its registers, and a hold margin of 15 ps. The builder gave pix_clk 383 to 400 ps of insertion delay and 17 ps of
skew. The stage then stopped in the constraint check, so no database was written.

Three things were read from the log and from a second session on the tree alone:

- The SRAM leads came out at -88 to +16 ps against the 60 ps asked. The pin's 25 fF and up to 84 um of wire on a
  tap slowed the whole tap:

  ::

     cts: u_block_bank.u_bank1_sram1.u_macro clock on clknet_10_0__f_pix_clk (353.3 ps, target 349.5 ps, 46.1 um away)
     cts: u_block_bank.u_bank1_sram1.u_macro lead slow -87.6 ps fast -63.1 ps

- The worst setup paths ran from scan_en to the test enables of the moved gates, at -117 ps. The budget counts
  from the mean register arrival (809 ps with its 400 ps), the gates see the edge at about 100 ps, and the shared
  scan_en tree takes about 300 ps to reach them.
- Hold repair found 8,639 endpoints under the margin at the fast corner, 3,074 of them scan inputs, and inserted
  15,829 buffers. At a margin of 0, 3,290 endpoints missed.
- The check failed on ten AHB inputs that the design leaves unread (haddr[1:0], hburst, hprot, htrans[0]). They
  drive nothing, and the timer lists them as unconstrained once their budgets name a reference pin.

Fixes for the next run: each SRAM gets a buffer of its own beside its pin, the gates' test enables get a branch of
their own, the hold margin goes to 10 ps as derived in the floorplan document, and the stage's constraint check
lets unloaded input ports alone stand unconstrained.

Not run: clock report, global route.
