synth-hier-1: hierarchical synthesis of the frozen RTL
======================================================

synth-hier-1 synthesized the frozen base RTL with the flow of commit 26afccf and SYNTH_HIERARCHICAL=1, SYNTH_MINIMUM_KEEP_SIZE=0 (``make synth`` in a work folder of its own, 4 threads), to find whether the units keep their names for placement regions. After flat synthesis only registers keep a unit's name, which is why the channel regions of grt-4 to grt-6 failed (runs/place-regions.rst), and the worst path of eco-54 runs from channel T through channel R to channel S.

Results
-------

Every unit is kept as a module (85 modules). Against flat synthesis of the same commit and RTL (``make synth`` alone), the standard-cell area is 2.7 % smaller (654,988 against 673,240 um² without the SRAMs' 1,347,888 um²) with 12 % fewer cells:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area with the SRAMs (um²)
   * - flat
     - 41,842
     - 2,021,128
   * - hierarchical (synth-hier-1)
     - 36,959
     - 2,002,876

Own cell area of the larger units (um², without their SRAMs and clock gates): gate list 175,763, rule stage 78,878, tree top 75,729, decide (sequence recovery and verdict decision) 61,879, each tree level about 26,000, time of week 27,139, configuration port 26,647. The rule stage's logic would take channel R (104 um between the rule bank rows, 1,599 um wide, about 166,000 um²) to 48 %.

Not done
--------

Not placed. Scan replacement, the scan stitching and the checks that read instance names were not run on the hierarchical netlist, and equivalence with the flat netlist was not checked.
