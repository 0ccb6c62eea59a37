e33c8d7702fda92ce493d4fabd470b2c2580cea4f4dbfc717fd282e4460616dc  build/r1_1/dfe_lane/pnr/5_final.def
