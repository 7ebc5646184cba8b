R01: trial synthesis and the choice of WINDOW
=============================================

The first full RTL (all units, all 13 macros, scan flops from synthesis) was
synthesized in OpenROAD-flow-scripts on the reduced SS views, with
``clk_core`` at 1,176 ps, once at the planned ``WINDOW`` of 5 and once at 3.
Both runs used the same RTL and ``ASAP7_USE_VT = LVT RVT``. Counts are from
``synth_stat.txt`` and include the buffers that ABC inserts.

.. list-table::
   :header-rows: 1

   * - WINDOW
     - cells
     - of which flops
     - of which buffers
     - area, um2 (macros 14,163)
   * - 5
     - 61,687
     - 9,704
     - 3,608
     - 22,642
   * - 3
     - 53,245
     - 8,844
     - about 3,100
     - 21,542

The plan sets ``WINDOW`` within 3 to 7 to come nearest 50,000 cells, so it is
3 from here on (``rtl/gftt.sv``, ``tests/gen_cases.py``). The line buffer
dominates the standard-cell area at any window: its two 128-bit word
registers per stored row and the tag pipelines do not shrink with the
window. The planned size of 50,000 cells stands, since 53,245 is within the
estimate's range.

The synthesis of the main flow (``make synth``, three Vt flavors) then gave
52,790 cells, 8,820 flops and 21,490 um2, with 11.2% SLVT cells, 18.2% LVT
and 70.6% RVT.

Not checked here: timing beyond the unplaced estimate, and run-to-run
repeatability of synthesis.

After the logarithmic code was removed from the score unit (the suppression
unit derives it), synthesis gave 52,959 cells, 8,820 flops, 21,504 um2 and
11.1% SLVT. ABC's mapping moves the count by a few hundred cells between such
runs.
