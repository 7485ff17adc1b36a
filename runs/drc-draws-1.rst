DRC draws 1: more DRC windows on release 1.4's layout
=====================================================

Sign-off's DRC runs the deck on 98 of the die's 486 windows, and in signoff-10 three of the twelve windows that hold
release 1.4's changed shapes were among them (run record ECO config done 1): 2,068 of the ECO's 3,540 changed
shapes had no DRC. The sign-off command draws other windows with its --seed option ("the deck ran on 98 of the die's
486 windows; --seed draws others", in its DRC note). ``make config-done-drc-draws`` runs the sign-off command's DRC
check alone on the ECO's configuration, one run a seed, and then scripts/drc_windows.py on the sign-off run's
windows and every draw's together.

What was run
------------

``make -j3 config-done-drc-draws`` at commit 40e1e0c in the build of the release run signoff-10 (a clean clone of
d7f3235; the new commit changed only the window script and this target, so nothing was rebuilt), with the default
seeds 2 to 9, three draws at a time at four threads each. The landing checks of commit 40e1e0c ran beside the first
round at low priority. Each draw took 30 to 35 minutes; the eight took 1 h 42 min in all (08:35 to 10:17).

Each draw is a sign-off run with --only drc, so its verdict is SIGNOFF PARTIAL; its DRC check judges the windows
that it drew, as the full run does, and counts the markers of the rules that stock blocks break apart:

.. code-block:: text

   seed 2: PASS  drc          3 of 3 items passed, 2053 s
   seed 3: PASS  drc          3 of 3 items passed, 2107 s
   seed 4: PASS  drc          3 of 3 items passed, 2045 s
   seed 5: PASS  drc          3 of 3 items passed, 2022 s
   seed 6: PASS  drc          3 of 3 items passed, 2008 s
   seed 7: PASS  drc          3 of 3 items passed, 1984 s
   seed 8: PASS  drc          3 of 3 items passed, 1825 s
   seed 9: PASS  drc          3 of 3 items passed, 1855 s
   882 windows in build/flow/config_done/signoff/drc build/flow/config_done/drc_draws/seed2/drc ... seed9/drc
   changed shapes in no drawn window: 14 of 3540
   DRC WINDOWS PASS

Which windows hold changed shapes
---------------------------------

The windows form a grid of 27 by 18 (9.68 by 9.72 um). The ECO's changed shapes touch twelve: columns 2 to 9 of
the top row (row 17, y 165.24 to 174.96 um) and columns 3 to 6 of the row below (row 16). The window script found
every added shape of each drawn window in that window's layout (``added seen`` equal to the count in every line), so
the windows are the ECO's layout:

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Drawn by
     - Changed shapes that touch it (windows overlap, so a shape can count twice)
   * - 2, 17
     - seed 4
     - 460
   * - 3, 17
     - signoff-10, seed 5
     - 779
   * - 4, 17
     - signoff-10
     - 710
   * - 5, 17
     - seed 8
     - 693
   * - 6, 17
     - seeds 3, 5, 7, 9
     - 627
   * - 7, 17
     - signoff-10, seeds 3, 6
     - 30
   * - 8, 17
     - none
     - 14 centred in it (hwdata[5]'s buffered net net13179, M3 to M5, V3, V4)
   * - 9, 17
     - seed 2
     - 26
   * - 3, 16
     - seeds 2, 3, 5, 6, 9
     - 93
   * - 4, 16
     - seeds 3, 4, 7
     - 629
   * - 5, 16
     - seeds 4, 7
     - 500
   * - 6, 16
     - seeds 2, 3, 4, 5
     - 10

After the nine draws (the sign-off run's and seeds 2 to 9), 11 of the 12 windows were drawn and passed DRC, and
3,526 of the 3,540 changed shapes lie in a drawn window, g038's logic among them. The 14 left lie in window
(8, 17), x 77.44 to 87.12 um: seven added and seven removed shapes of net13179, the net of hwdata[5] after its input
buffer, which the ECO routed again to reach its new loads. Every draw's DRC passed, and the stock-rule markers were
counted apart as in sign-off.

Not checked
-----------

- The DRC of window (8, 17), which no draw took; only another seed of the sign-off command would draw it, and no
  further draw was run.
- The draws ran on the release run's build after it ended, at commit 40e1e0c, not within ``make signoff``; the
  release run's own DRC is signoff-10's.

A run of the script with release 1.3's sign-off windows given as a second draw of the ECO's layout (the same seed
draws the same windows on both layouts) failed, as it must: 733 lines name an added shape of the ECO that is not in
release 1.3's window of the same place.
