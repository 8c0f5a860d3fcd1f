* A rail of two 0.4 ohm halves joins the two taps' vias of 0.05 and 0.09 ohm
* and draws 14 mA at its middle, 3.28 mV under the supply. Tied under a run of
* pins from the west via to the middle, the load lies 0.65 mV under it.
V0 Node_TopMetal1_0_0 0 DC 1.2
V1 Node_TopMetal1_1000000_0 0 DC 1.2
R0 Node_TopMetal1_0_0 Node_Metal1_0_0 R=0.05
R1 Node_TopMetal1_1000000_0 Node_Metal1_1000000_0 R=0.09
R2 Node_Metal1_0_0 Node_Metal1_500000_0 R=0.4
R3 Node_Metal1_500000_0 Node_Metal1_1000000_0 R=0.4
I0 Node_Metal1_500000_0 0 DC 0.014
.end
