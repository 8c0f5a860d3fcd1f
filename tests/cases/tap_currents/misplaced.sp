* The good network drawn as a strap with one via: the taps still carry 9 and
* 5 mA once the via resistor that the drop analysis puts at a height equal to
* its lower end's x (495 um) is left out. With it the load lies 1.35 mV under
* the supply, and 1.99 mV without it.
V0 Node_TopMetal1_0_0 0 DC 1.2
V1 Node_TopMetal1_1000000_0 0 DC 1.2
R0 Node_TopMetal1_0_0 Node_TopMetal1_500000_10000 R=0.05
R1 Node_TopMetal1_1000000_0 Node_TopMetal1_500000_495000 R=0.05
R2 Node_TopMetal1_500000_10000 Node_TopMetal1_500000_495000 R=0.04
R3 Node_Metal5_500000_10000 Node_TopMetal1_500000_10000 R=0.1
R4 Node_Metal5_495000_10000 Node_Metal5_500000_10000 R=0.01
R5 Node_Metal5_495000_10000 Node_TopMetal1_500000_495000 R=0.2
I0 Node_Metal5_495000_10000 0 DC 0.014
.end
