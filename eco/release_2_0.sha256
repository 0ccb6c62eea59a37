134bee64ac666bb663711968da3f95d46a87eb08063bd1e706d1545ccb25cd77  build/r2_0/dfe_lane/pnr/5_final.def
da2bdf54b40672c8acf65010870ff706bb395ac809b0fa80f6912851c7d64237  build/r2_0/panaca_dfe/pnr/5_final.def
