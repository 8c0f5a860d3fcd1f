#!/usr/bin/env python3
"""Write the spare check's cases: a small placed level with two clusters
(good.def), the same with one cluster removed (no_cluster.def) and with one
cell of a cluster removed (broken_cluster.def)."""

import os

CLUSTER = [("inv_2_0", "sg13g2_inv_2"), ("inv_2_1", "sg13g2_inv_2"), ("nand2_1_0", "sg13g2_nand2_1"),
           ("nand2_1_1", "sg13g2_nand2_1"), ("nor2_1_0", "sg13g2_nor2_1"), ("nor2_1_1", "sg13g2_nor2_1"),
           ("a21oi_1", "sg13g2_a21oi_1"), ("o21ai_1", "sg13g2_o21ai_1"), ("mux2_1", "sg13g2_mux2_1"),
           ("xor2_1", "sg13g2_xor2_1"), ("buf_4", "sg13g2_buf_4"), ("sdfrbp_1_0", "sg13g2_sdfrbp_1"),
           ("sdfrbp_1_1", "sg13g2_sdfrbp_1"), ("antennanp_0", "sg13g2_antennanp"),
           ("antennanp_1", "sg13g2_antennanp"), ("tielo_0", "sg13g2_tielo"), ("tielo_1", "sg13g2_tielo"),
           ("tielo_2", "sg13g2_tielo"), ("tielo_3", "sg13g2_tielo"), ("tiehi", "sg13g2_tiehi")]
LOGIC = [("u_a", 20.0, 20.0), ("u_b", 150.0, 60.0), ("u_c", 280.0, 100.0)]


def write(path, clusters, drop=None):
    components = []
    for cluster, (x, y) in clusters:
        for index, (cell, master) in enumerate(CLUSTER):
            name = f"spare_c{cluster:02d}_{cell}"
            if name != drop:
                components.append((name, master, x + 20.16 * (index // 10), y + 3.78 * (index % 10)))
    components += [(name, "sg13g2_nand2_1", x, y) for name, x, y in LOGIC]
    with open(path, "w") as file:
        file.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN case ;\n"
                   "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 300000 150000 ) ;\n")
        file.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y in components:
            file.write(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;\n")
        file.write("END COMPONENTS\nPINS 0 ;\nEND PINS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")


here = os.path.dirname(os.path.abspath(__file__))
write(os.path.join(here, "good.def"), [(0, (60.0, 40.0)), (1, (200.0, 40.0))])
write(os.path.join(here, "no_cluster.def"), [(0, (60.0, 40.0))])
write(os.path.join(here, "broken_cluster.def"), [(0, (60.0, 40.0)), (1, (200.0, 40.0))], drop="spare_c01_mux2_1")
