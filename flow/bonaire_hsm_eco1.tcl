source flow/bonaire_hsm.tcl

# counter clear by write, on the routed top of release 1.2
set eco1(passes) {func:SS func:FF shift:SS shift:FF}
set eco1(move_margin) 10
set eco1(move_gain) 25
