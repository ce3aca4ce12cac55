=============================
r11: idle power judged at SS
=============================

The idle power check measured at TT (17.9% in r05, 0.1 point under the limit), while the requirements' targets stand
at SS 0.63 V 100 C. The check now simulates the testbench's idle run once on the final netlist, times the idle window
(input and descriptor bus idle, links up) and the workload's full-load window at SS with the SS Liberty and the SS
parasitics, and at TT beside it, prints where idle power goes by tree, region and unit, and judges at SS. The window
and the reference were not moved.

On the layout of commit 9421dcd (one read a cycle) the check failed at SS:

::

   IDLE POWER at TT (reported only): 17.5%
   IDLE POWER FAIL at SS: idle standard-cell power 4.736 mW is 20.1% of full load 23.524 mW (limit 18% at SS)

SS reads worse than TT because full load falls with the supply (28.2 to 23.5 mW) while leakage at 100 C rises (0.094
to 0.685 mW at idle). The breakdown put 65% of idle power in the clock network, and 1,439 ungated flops still clocked
at idle, each on a leaf buffer with no leaf gate: the flush pending, aged and chosen vectors (806 flops, 781 uW and
343 uW of their branch), the register file's cell and event counters (247 flops, 243 + 126 uW) and the sprayer's pick
descriptors (145 flops, 147 + 26 uW). Synthesis had left them ungated as small sets or late enables.

Fix (commit 9ae0361). Explicit clock gates of at most 16 flops on those banks (80 gates), each enabled by its bank's
own load condition and the synchronous reset, with the scan enable as test enable. Every bench run keeps its register
values edge for edge. The flush timer's counter stays ungated, since pausing it would move the ticks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Idle at SS
     - Full load at SS
     - Ratio at SS
     - Ratio at TT
   * - 9421dcd, one read a cycle, banks ungated
     - 4.736 mW
     - 23.524 mW
     - 20.1% (fail)
     - 17.5%
   * - d96c009, two reads a cycle, banks gated
     - 3.761 mW
     - 23.379 mW
     - 16.1% (pass)
     - 12.2%

The power figures leave the SRAMs out and rest on their typical-only views.
