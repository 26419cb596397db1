# wire parasitics for placement, clock tree and global routing estimates
# The platform's figures were fitted on small blocks. Against sign-off's slow-corner extraction
# of run eco-45, the global routing estimate read 30 % less wire capacitance in all, and 50 %
# less on nets over 32 fF, so the rule stage's paths read about 1 ns better than at sign-off.
# A least-squares fit of each net's extracted capacitance to its global routing guide length
# by layer (20,780 nets over 20 um, R squared 0.97) gave the capacitances below. Metal5 carries
# the power straps, which is why it is far above the platform's figure. The resistances a layer
# come from the same fit (R squared 0.65) and the vias take the technology LEF's 20 ohm a cut
# that sign-off uses; with the platform's layer resistances and these vias, eco-45's global
# routing read -2.71 ns against sign-off's -2.175 ns, and with the fitted ones -2.31 ns.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 1.3746E-03 -capacitance 1.950E-04
set_layer_rc -layer Metal3 -resistance 0.8380E-03 -capacitance 2.420E-04
set_layer_rc -layer Metal4 -resistance 0.5974E-03 -capacitance 1.946E-04
set_layer_rc -layer Metal5 -resistance 0.6026E-03 -capacitance 2.378E-04

# placement estimate: the fitted capacitances weighted by eco-45's global routing length a layer,
# and the platform's resistance
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.258E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
