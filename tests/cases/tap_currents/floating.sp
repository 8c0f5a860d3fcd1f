* The good network with a load whose node no resistor joins.
V0 Node_TopMetal1_0_0 0 DC 1.2
V1 Node_TopMetal1_1000000_0 0 DC 1.2
R0 Node_TopMetal1_0_0 Node_TopMetal1_500000_0 R=0.05
R1 Node_TopMetal1_1000000_0 Node_TopMetal1_500000_0 R=0.09
I0 Node_TopMetal1_500000_0 0 DC 0.014
I1 Node_TopMetal1_700000_0 0 DC 0.001
.end
