* Two taps feed one load of 14 mA through 0.05 and 0.09 ohm: the taps carry
* 9 and 5 mA, and the load's node lies 0.45 mV under the supply.
V0 Node_TopMetal1_0_0 0 DC 1.2
V1 Node_TopMetal1_1000000_0 0 DC 1.2
R0 Node_TopMetal1_0_0 Node_TopMetal1_500000_0 R=0.05
R1 Node_TopMetal1_1000000_0 Node_TopMetal1_500000_0 R=0.09
I0 Node_TopMetal1_500000_0 0 DC 0.014
.end
