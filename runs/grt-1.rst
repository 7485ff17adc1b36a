Global route 1: deep capacity cuts on M2 and M3
===============================================

Global route on clock tree 2, on M2 to M7 with capacity cuts of 0.5 on M2, 0.4 on M3, 0.2 on M4 and 0.15 above,
and the clock trunks on M4 to M7. It took 10 s and overflowed:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              607102        253475           41.75%             4 /  0 / 3927
   M3              962370        454256           47.20%             0 /  3 / 470
   Total          5837853       2104038           36.04%             6 /  5 / 4796
   [INFO GRT-9010] 3787 gcell edges exceed the adjusted capacity by 4796 tracks; all have free tracks.

The congestion report puts most of the overflow on M2 over the solver, east of slice 2. Every overflowing edge
still had free tracks under the cut, so the cuts were lowered to 0.3 on M2 and M3. Timing on the global routes:
setup -72.7 ps at the slow corner (102 endpoints), hold -3.6 ps at the slow corner on one endpoint and +0.2 ps at
the fast one. The stage failed on the overflow, as it should.
