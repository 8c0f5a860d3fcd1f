# Proof of the stage, function unchanged: the spare buffer of cluster c15
# takes over the long wire from the ingress valid register to its four
# loads about 530 um north, and the register keeps its scan neighbour.
disconnect spare_c15_buf_4 A
connect spare_c15_buf_4 A u_ingress.in_valid
net eco_in_valid_far
connect spare_c15_buf_4 X eco_in_valid_far
disconnect _51953_ A2
connect _51953_ A2 eco_in_valid_far
disconnect _51952_ A
connect _51952_ A eco_in_valid_far
disconnect _35024_ A
connect _35024_ A eco_in_valid_far
disconnect _32520_ B
connect _32520_ B eco_in_valid_far
