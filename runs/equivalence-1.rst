Equivalence of the placed netlist with the RTL
==============================================

``make equivalence`` writes the placed netlist without its scan outputs, a reference of the RTL without them, and a
job that holds scan_en at 0, names both clocks and both resets, and takes the synthesis stages as hints. Five
runs led to a proof:

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Job
     - Verdict
     - Time
   * - 1
     - placement 1
     - mode replace, golden_x free
     - inconclusive, budget used up (22 points left, in the coefficient FIFO)
     - 2,965 s
   * - 2
     - placement 2
     - registers paired, no mode
     - inconclusive, 39,794 registers without a partner
     - 237 s
   * - 3
     - placement 2
     - run 1 and unset_registers: chosen_after_reset
     - inconclusive, budget used up (404 points left, in the pixel input)
     - 2,631 s
   * - 4
     - synthesized netlist
     - run 3 and golden_x: dont_care
     - equivalent
     - 75 s
   * - 5
     - placement 3
     - as run 4
     - equivalent
     - 73 s
   * - 6
     - placement 4, after the solver's index reads were rewritten
     - run 3 (golden_x free)
     - equivalent
     - 67 s

Run 2 failed because the reference names its registers after its own word cells, so nothing pairs by name.
Runs 1 and 3 failed because the reference holds unknown values (the reference's findings name an x constant and
reads that can pass the end of an array, such as context_finished in the solver). Under golden_x: free the
netlist must agree whatever such an x holds, which no synthesis can meet. With dont_care an x may take any value
that serves, as the reference's own notes advise for such findings. That proves less, so the solver's two index
reads were rewritten to compare the index with each entry, and the reference's findings then name no index that
can pass the end. The only unknown values left are the defaults of multiplexers that an outer multiplexer never
selects. Run 6 proved placement 4 under golden_x: free, which is the job the make target now writes. The data registers that no reset sets (the
FIFO entries among them) need unset_registers: chosen_after_reset.

The verdict of run 5 (run 6 gives the same without golden_x: dont_care):

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset ...
   pix_rst_n=0, hresetn=0, all at once; golden_x: dont_care; unset_registers: chosen_after_reset;
   control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 6

So the proof says less than a strict one: glitches and crossings are not judged (two clocks), the SRAMs are
compared at their pins, and the scan outputs and the shift mode are not
compared. A scan shift simulation through every chain is still to be written.
