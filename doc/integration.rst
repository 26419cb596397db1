==================================
Chabazite-CLS integration notes
==================================

Chabazite-CLS is delivered as one hard block, ``chabazite``, of 2,144.1 x 1,532.1 um with its long edge south. It is placed with its south edge against the switch core, whose header, time and verdict interfaces meet its pins there in the core's own order. The register ring and the test ports enter from the west. Inside, the block uses Metal1 to Metal5 for signals and TopMetal1 for its supply, and TopMetal2 over it is the chip's. The base and the final revision share one outline and one pin placement, so the chip floorplan does not change between them. Behaviour at the ports is given in the Chabazite-CLS interface, and the floorplan, clock and grid derivations in Chabazite-CLS floorplan, clocking and power.

Views
=====

Each revision is handed over as the views below, written from its final routed database. Figures that come from those runs (the exact outline, slack, insertion delay, power and drop) are taken from the run records, not from this document.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Content
     - Corners and modes
   * - GDS
     - Full layout with the kit's SRAM layouts merged
     -
   * - LEF abstract
     - Outline, signal pins, the VDD and VSS pins on TopMetal1, obstructions on every layer the block uses
     -
   * - Liberty timing model
     - Arcs from ``core_clk`` and ``ring_clk`` to every port, including the block's insertion delay
     - slow (1.08 V, 125 C) and fast (1.32 V), func
   * - Netlist
     - Verilog after scan stitching and repair, with the SRAM instances
     -
   * - SPEF
     - Parasitics extracted from the routed database
     - slow and fast
   * - SDC
     - Clocks, port budgets, case analysis and crossing bounds
     - func and shift
   * - Pin order
     - flow/pin_order.cfg
     -

The fast corner pairs the standard cells at -40 C with the SRAMs at -55 C, because the kit characterizes the SRAMs there. Each corner's timing model is written in a session that loads that corner alone, from an SDC that sets no driving cell on the clock ports. A session with several corners gives every model the slow clock-to-output, and a driving cell on a clock port is counted into every arc.

Files
-----

``make handoff`` writes the base's views into build/handoff/base from the routed database in the ECO's work folder, and ``make handoff REVISION=final`` writes the final revision's into build/handoff/final from build/final_flow. HANDOFF_WORK and HANDOFF_DIR name other folders. The SPEF files are sign-off's extraction of the same database, and the timing models are written on them. The models' SDC is the func SDC with the driving cell given to the data inputs alone. A view is written again only when the content of its database or scripts changes. The target then reads the abstract and both models back and stops if their pins or outline differ from the database's, or if any clock-to-output arc of the fast model is not faster than the slow one's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - chabazite.gds
     - GDS
   * - chabazite.lef
     - LEF abstract
   * - chabazite_slow.lib, chabazite_fast.lib
     - Liberty timing model, func mode
   * - chabazite.v
     - Netlist without filler and antenna diode cells, for timing and simulation
   * - chabazite_pg.v
     - Netlist with the VDD and VSS ports and every instance, for layout versus schematic
   * - chabazite_slow.spef, chabazite_fast.spef
     - SPEF
   * - func.sdc, shift.sdc
     - SDC
   * - pin_order.cfg
     - Pin order

The timing models list VDD and VSS as input pins without arcs, so the chip's timing netlist can leave them open.

Pins
====

The pin order file, flow/pin_order.cfg, is the source of truth for the order and the edge of every signal pin. The floorplan stage places the pins from it, and the LEF abstract gives the positions that result. The south edge carries, west to east, ``core_clk``, ``core_rst_n``, ``hdr_valid``, ``hdr_ready``, ``hdr_data``, ``ptp_time``, ``verdict_valid`` and ``verdict_data``, 389 pins in the order of the switch core's interface definition. They occupy the east part of the edge, from 1,608 um to 2,137 um, 1.36 um apart. The west edge carries 56 pins, the ring ports beside the south band and the test ports beside channel T. Pins on the south edge are on Metal2 and pins on the west edge on Metal3. The final revision is built from the same file, and its sign-off holds its pins, pin order and outline to the base.

Supply
======

The block's VDD and VSS pins are its TopMetal1 straps. They are 4 um wide and run the full core height, VDD every 150 um and VSS offset from it by 75 um. The chip's TopMetal2 straps cross them and connect with TopVia2 at every crossing of the same net. The block's drop analysis places its feed points at these crossings and assumes TopMetal2 straps of each net every 150 um, 150 feeds on VDD and 140 on VSS carrying some 0.7 mA each (estimate). The block's own share holds for feed pitches up to about 1,430 um (estimate), so the chip's grid can be chosen for the chip's share alone. The chip must not route on TopMetal1 over the block.

The specification's limit is a static drop of 3 % on each rail, and the drops of block and chip add. The block takes 1 % (12 mV at 1.2 V) from its TopMetal1 pins to its farthest cell or macro pin, and the chip takes 2 % (24 mV) from its supply to the crossings. The block's estimate is about 1.3 mV at an estimated workload power of 91 to 109 mW (Chabazite-CLS floorplan, clocking and power, section Power grid). The measured power and drop will be taken from the block's sign-off run in the run records. The limit in the block's sign-off configuration is the specification's 3 %, so the 1 % share is checked against the recorded drop figure, not by the sign-off verdict.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Period, func
     - Period, shift
     - Uncertainty, setup and hold
   * - core_clk
     - south
     - 6.72 ns
     - 20 ns
     - 3 %, 50 ps
   * - ring_clk
     - west
     - 40 ns
     - 20 ns
     - 3 %, 50 ps

The two clocks are asynchronous, and the chip needs no phase or frequency relation between them. Each has its own tree inside the block, and every crossing between them lands on a two-flop synchronizer or on a holding register qualified by one. The insertion delays are in the Liberty model and will be taken from the run records.

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each enters only through its own domain's reset synchronizer and acts on every register of that domain at a clock edge, on assertion and on release, so each domain's clock must run while its reset is low. Each domain can be reset alone. While the core domain is in reset the block takes no header, returns no verdict and answers every ring access with error, and the table contents survive. While the ring domain is in reset the ring output is idle and classification goes on. The exact behaviour, with the number of clock cycles each step takes, is given in the Chabazite-CLS interface, section Resets.

Port timing
===========

The budgets below are the specification's, as the SDC states them. Each is the part of the cycle that the chip may use outside the block, counted from the mean arrival of the clock at the block's port registers. The models' arcs run from the clock pins and include the insertion delay, so the chip's timing through them sees the same budgets. Every minimum delay is 0, so the block holds on a path of zero length outside. The SDC drives every input with ``sg13g2_buf_4`` and loads every output with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, func
     - Output delay, func
   * - hdr_valid, hdr_data
     - core_clk
     - 2.7 ns
     -
   * - hdr_ready
     - core_clk
     -
     - 3.0 ns
   * - ptp_time
     - core_clk
     - 3.4 ns
     -
   * - verdict_valid, verdict_data
     - core_clk
     -
     - 3.0 ns
   * - ring_in_valid, ring_in_data
     - ring_clk
     - 16 ns
     -
   * - ring_out_valid, ring_out_data
     - ring_clk
     -
     - 16 ns
   * - scan_in, scan_out
     - core_clk (0 to 7), ring_clk (8)
     - 8 ns in shift
     - 8 ns in shift

In the shift mode every port has 8 ns in and out. The resets are bounded by one ``core_clk`` period from the pin to their synchronizers and have no hold check. The slack at each port will be taken from the run records.

Test
====

``scan_en`` and ``test_mode`` are static and must be tied low in functional operation. In the shift mode both are high and both clocks run at 20 ns. ``test_mode`` bypasses both reset synchronizers and opens every clock gate. The block has full scan in nine chains, stitched by placement. Chains 0 to 7 (``scan_in[7:0]``, ``scan_out[7:0]``) are clocked by ``core_clk`` and chain 8 by ``ring_clk``. No chain crosses a clock domain or ends on the first stage of a synchronizer. The chain lengths will be taken from the scan stitching report in the run records.

The SRAM macros are not covered by scan, and their BIST ports are tied off inside the block, so the chip cannot reach them through BIST. Every table word can be written and read back over the register ring, which is the only access to the memories for test.

Revisions
=========

The base and the final revision have the same outline, the same pin positions and order, the same supply pins and the same latency. The final revision adds eight flow meters and reports them in verdict bits 44 and 45, which read as zero in the base. Each revision has its own views, and only the timing model, netlist, SPEF and GDS differ between them. The planned depth is ``TREE_DEPTH`` 7, at which every verdict leaves 23 cycles after its header's accept (21 cycles at depth 6). The depth built is given in the run records, and ``BLOCK_ID`` reports it, so software and the chip's verification can check the latency.
