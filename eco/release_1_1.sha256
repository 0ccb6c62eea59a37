e33c8d7702fda92ce493d4fabd470b2c2580cea4f4dbfc717fd282e4460616dc  build/r1_1/dfe_lane/pnr/5_final.def
dfb5343a19db4727a728c172a3a9bfa779eaf1f2a981e4e5fdf35196cf3fa9a2  build/r1_1/dfe_lane/pnr/dfe_lane_1_1.lef
