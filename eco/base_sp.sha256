1b3c07dd8a80d1e89f23a711acd18de21ade2765285ce70ebeeb3b8dbe9a2e0d  build/prach_part_sp/final.def
d0824608f50291f8d941b2f6c9be8b14233f33ea7e3e9d3db80f8cab6a1ebc99  build/prach_part_sp/final.gds
df32d949c64487913057e26089d31551529713c3250e7e4688654afa59dc241b  build/prach_top_sp/final.def
4b3a9b5499da45714cec60f49fe0682266d3a204f5860d67bbcb3780e548497d  build/prach_top_sp/final.gds
