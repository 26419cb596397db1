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

The floorplan stage on that netlist (``make place`` with the same settings) stopped in the macro placement, whose roles match the flat instance names::

    Error: macro_place.tcl, 6 macros without exactly one role: gen_level[2].u_level/u_ram/u_macro
    (RM_IHPSG13_1P_256x48_c2_bm_bist): roles {}; ...

Hierarchical synthesis separates the levels with ``/`` (``gen_level[2].u_level/u_ram/u_macro``) where the flat netlist has ``gen_level[2].u_level.u_ram.u_macro``, so every script and check that finds objects by name needs both forms before a placement run. Not placed. Scan replacement, the scan stitching and the checks that read instance names were not run on the hierarchical netlist, and equivalence with the flat netlist was not checked.
