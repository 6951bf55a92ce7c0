# Settings of the top's heads pass (flow/flow.mk, stage heads): the top's own, with the hold
# margin at FF at the heads of the core_clk scan chains that flat timing needs on the closed
# layout. scripts/reference_offset.tcl measured it on repair-r6's final files as 138.5 ps at FF
# (52.5 ps at SS): flat timing counts the scan ports from the register that the constraints take
# for the mean over all the chip's registers, which at FF was a link-clock register of layer 3 at
# 79.4 ps, 59 ps before the flat mean and 131.9 ps before the top's reference, where route-r6
# measured 35.6 ps. With the closing passes' 40 ps, flat shift hold at FF missed by 38.3 ps at
# scan_in[11] on repair-r6. Rounded up to 5 ps.
source [file join [file dirname [info script]] bonaire_hsm.tcl]
set close(scan_in_margin) [list [lindex $close(scan_in_margin) 0] {FF 140}]
