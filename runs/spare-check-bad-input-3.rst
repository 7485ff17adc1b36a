Spare check, bad input 3: a spare clock gate with dont_touch
============================================================

The spare check now judges the dont_touch flag of the unused spare clock gates as it does that of the flops: the
spares' own stage leaves both without it, since a dont_touch flop stops the tree builder, and they are only
locked. Up to release 1.4 the check only reported the clock gates' flag, because the clock ECO set dont_touch on
every ICG master for its hold repair, the spare gates included. The clock ECO now leaves every cell named spare_*
out of that list.

The check was run on a copy of the final database of the rebuild of release 1.3's flow on the folded sources
(build of commit 82d0b86), first as written and then with dont_touch set on spare_g000_icg alone:

.. code-block:: text

   ok   dont_touch             768 unused gates and tie cells with dont_touch, 128 unused flops and 64 unused
                               clock gates without, 128 tie nets and 16 version cells with 16 nets with it
   CHECK PASS

   FAIL dont_touch             768 unused gates and tie cells with dont_touch, 128 unused flops and 64 unused
                               clock gates without, 128 tie nets and 16 version cells with 16 nets with it;
                               1 fault: spare_g000_icg carries dont_touch
   CHECK FAIL: 1 items

In that build the spare gates carried no dont_touch although the ECO's list still held them, so release 1.4's
finding was not reproduced on it; the change keeps the ECO from setting the flag in any case.
