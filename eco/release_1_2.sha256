612590893481714bdce79d69712ca82b52b554dfe144eb37063fe24eb33d0699  build/r1_2/dfe_lane/pnr/5_final.def
315a827509bfbb3245c1dfd0c4adcf62bdbdc040848bdc463aeb6755420681cb  build/r1_2/panaca_dfe/pnr/5_final.def
