* The misplaced network with the far via resistor moved to a lower node at
* x = 480 um, where it no longer has the known form.
V0 Node_TopMetal1_0_0 0 DC 1.2
V1 Node_TopMetal1_1000000_0 0 DC 1.2
R0 Node_TopMetal1_0_0 Node_TopMetal1_500000_10000 R=0.05
R1 Node_TopMetal1_1000000_0 Node_TopMetal1_500000_495000 R=0.05
R2 Node_TopMetal1_500000_10000 Node_TopMetal1_500000_495000 R=0.04
R3 Node_Metal5_500000_10000 Node_TopMetal1_500000_10000 R=0.1
R4 Node_Metal5_495000_10000 Node_Metal5_500000_10000 R=0.01
R5 Node_Metal5_480000_10000 Node_Metal5_495000_10000 R=0.01
R6 Node_Metal5_480000_10000 Node_TopMetal1_500000_495000 R=0.2
I0 Node_Metal5_495000_10000 0 DC 0.014
.end
