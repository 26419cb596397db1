grt-48: wire parasitics fitted to sign-off's extraction
=========================================================

grt-48 is the frozen RTL (9d9d185) with the flow of commit 2270327, which replaces the platform's wire parasitics by flow/layer_rc.tcl from placement on. Synthesis and floorplan were taken from route-45 (their inputs are unchanged), and placement, clock tree and global routing ran again (make grt, 2 threads).

.. image:: grt-48.png

The picture is the database after global routing. Its view is offset from the die and leaves out part of the band.

Cause
-----

On eco-45 the flow's repair at global routing read -0.85 ns, and sign-off read -2.175 ns on the same wires. Loading eco-45's global routing database with sign-off's slow-corner parasitics of its final layout gave the same -2.175 ns that sign-off reports, and the global routing estimate on that database gave -0.852 ns. On each of the 40 worst endpoints of the rule stage the difference was 0.9 to 1.4 ns (word select to first match, for example -0.762 against -2.175 ns).

The estimate's parasitics were written out (``estimate_parasitics -global_routing -spef_file``) and compared net by net with sign-off's slow-corner file (39,407 nets)::

    estimated wire C (fF)   nets    sign-off C / estimate    sign-off R / estimate
    16 to 32                5469    1.086                    1.226
    32 to 64                3166    1.485                    0.924
    64 to 128               2049    1.503                    0.755
    128 to 256               543    1.572                    0.720
    all                    39407    1.301                    1.062

A least-squares fit of each net's extracted capacitance to its guide length a layer (20,780 nets with over 20 um of guide, R squared 0.969) gave 0.195, 0.242, 0.195 and 0.238 fF/um on Metal2 to Metal5, against the platform's 0.169, 0.183, 0.166 and 0.086. Metal5 carries the grid's straps, and most long nets run on it (988 mm of its 3,900 mm of guides). The fit includes the slow corner's 1.12 scaling of capacitance, which is the corner that setup closes at. The resistance fit was poor (R squared 0.65), so the layer resistances stay the platform's, and the vias take the technology LEF's 20 ohm a cut in place of the platform's 2 ohm.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (fitted parasitics, slow corner)
     - route-45's database
     - grt-48
   * - after the tree, setup and TNS (ns)
     - -1.80, -314.3
     - -1.12, -129.4
   * - placement repair (buffers, resized)
     - 218, 14
     - 331, 18
   * - global routing overflow
     - none (platform parasitics)
     - 2 units after 40 rounds
   * - global routing, setup, TNS, hold (ns)
     - not measured
     - -4.18, -803.1, -1.14 (no repair)

route-45's figure in the first row is its clock tree database read again with the fitted parasitics (placement estimate), so both columns use the same model. With the platform's parasitics route-45 read -0.81 ns after the tree.

Global routing left 2 units of overflow at x 785 to 792 um and y 497 to 511 um, the place where grt-46 also overflowed, one of them a gcell without capacity that the stream-state read data bit 28 (``u_decide.state_read_data[28]``) has to cross. The flow then skips its repair, so the worst path kept a sg13g2_buf_2 on 494 fF (1.12 ns of slew) and read -4.18 ns. A trial copy of the stage script that repaired with up to 10 congested gcells left (not committed) stopped in the incremental routing after repair_design::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The worst path at global routing also had its launch register clocked 1.08 ns after its capture register (5.335 against 4.259 ns of clock network delay).

Check of the model
------------------

eco-45's own global routing database was read again with each set of wire parasitics (``estimate_parasitics -global_routing``, the same session's STA) and compared with sign-off's extraction of eco-45's routed wires:

.. list-table::
   :header-rows: 1

   * - Wire parasitics
     - setup (ns)
     - TNS (ns)
   * - platform (setRC.tcl)
     - -0.852
     - -32.0
   * - fitted capacitance, platform resistance, vias 20 ohm (commit 2270327, grt-48)
     - -2.713
     - -551.6
   * - fitted capacitance and resistance, vias 20 ohm (flow/layer_rc.tcl now)
     - -2.312
     - -439.4
   * - fitted capacitance, platform resistance and vias
     - -2.364
     - -489.1
   * - sign-off, extracted from the routed wires
     - -2.175
     - -183.1

grt-48 ran with the second row, which read the worst path 0.54 ns worse than sign-off. The layer resistances now come from the same fit as the capacitances, which reads it 0.14 ns worse. Every fitted set reads TNS more than twice sign-off's. Why was not found; the clock nets, which are routed with a non-default rule and take the same layer parasitics in the estimate, were not checked.

A trial copy of the global routing stage (not committed) then ran the repair on grt-48 with its 2 units of overflow left and ``-allow_congestion`` on the incremental routing. repair_design passed (367 buffers, 192 resized), and repair_timing took setup from -4.18 to -3.50 ns (TNS -803.1 to -628.9 ns, 747 resized and 386 buffers), the worst endpoint u_rule.match_schedule[4]. Hold repair started from -0.89 ns on 1,230 endpoints. The stage had not ended when this record was written.

Not done
--------

grt-48 was not routed. The overflow at x 785 to 792 um (a column of grid via stacks in channel S, see runs/eco-51.rst) has to go before the repair at global routing can run, and the 1.08 ns of clock skew on the rule stage's worst path was not analysed. The fitted capacitances come from one layout (eco-45) and were not checked against a second one.
