116ef8f5e4a4bce036dc4ea40e066715117cd083baae051222ac409b930c952a  build/dfe_lane/pnr/5_final.def
315a827509bfbb3245c1dfd0c4adcf62bdbdc040848bdc463aeb6755420681cb  build/panaca_dfe/pnr/5_final.def
