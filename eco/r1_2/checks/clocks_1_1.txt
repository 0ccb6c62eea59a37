FF func insertion clk_h 294.2
FF func insertion clk_q 305.3
FF func insertion clk_smp 315.1
FF func sinks clk_h 4456
FF func sinks clk_q 3915
FF func sinks clk_smp 15309
FF func skew clk_h 18.0
FF func skew clk_q 22.6
FF func skew clk_smp 30.6
SS func insertion clk_h 498.7
SS func insertion clk_q 521.8
SS func insertion clk_smp 523.6
SS func sinks clk_h 4456
SS func sinks clk_q 3915
SS func sinks clk_smp 15309
SS func skew clk_h 33.4
SS func skew clk_q 30.0
SS func skew clk_smp 37.8
TT func insertion clk_h 368.6
TT func insertion clk_q 383.8
TT func insertion clk_smp 391.3
TT func sinks clk_h 4456
TT func sinks clk_q 3915
TT func sinks clk_smp 15309
TT func skew clk_h 23.0
TT func skew clk_q 21.2
TT func skew clk_smp 33.0
