# wire parasitics for placement, clock tree and global routing estimates
# The platform's figures were fitted on small blocks. Against sign-off's slow-corner extraction
# of run eco-45, the global routing estimate read 30 % less wire capacitance in all, and 50 %
# less on nets over 32 fF, so the rule stage's paths read about 1 ns better than at sign-off.
# A least-squares fit of each net's extracted capacitance to its global routing guide length
# by layer (20,780 nets over 20 um, R squared 0.97) gave the capacitances below. Metal5 carries
# the power straps, which is why it is far above the platform's figure. Resistances stay the
# platform's, except the vias, which take the technology LEF's 20 ohm a cut that sign-off uses.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.950E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.420E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.946E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.378E-04

# placement estimate: the fitted capacitances weighted by eco-45's global routing length a layer
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.258E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
