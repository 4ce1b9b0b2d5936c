set clock_period_ps 938
set macros {fakeram_256x128}
# The slice is a hardened partition, and its macros stay out of the top.
set blackboxes {store_slice fakeregfile_128x64}

# synthesis
# The same Vt plan as the slice: LVT logic, flops and clock, SLVT for repair only.
set synth_vt LVT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set abc_script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}
